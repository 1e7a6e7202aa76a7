R03 to R06: the lane count
==========================

The plan sets the lane count to come nearest 80,000 placed cells once the first synthesis is known.
We synthesized and placed the same RTL at four to seven lanes (R03 to R06) and set them beside R02.
Placed cells here leave out the tap cells, as sign-off's placed-cell figure does.

=====  ==============  ===============  ======  ============  ==========
lanes  synthesized     placed (all)     taps    placed cells  WNS (ps)
=====  ==============  ===============  ======  ============  ==========
4      62,478          81,748           7,872   73,876        -36.7
5      69,916          90,650           7,988   82,662        -73.0
6      77,076          98,436           8,224   90,212        -13.8
7      84,521          107,369          about   about 99,000  -55.0
                                        8,400
8      93,133          120,139          8,905   111,234       -21.6
=====  ==============  ===============  ======  ============  ==========

Each lane costs about 7,700 synthesized and 9,000 placed cells. Five lanes come nearest 80,000,
so ``LANES`` is 5. The clock tree and the SRAMs' hold buffers will add to the placed count, which
the next runs record. The spread of WNS between lane counts (-73 to -14 ps) comes from the paths of
R02 landing differently after placement, not from the lane count itself, so it did not weigh in
the choice. The tap count is high for the area because every short row between macros gets its own
taps.
