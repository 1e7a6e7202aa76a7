R18, R19 and S3 to S5: closing the sign-off misses of S2
========================================================

Sign-off run S2 on layout R17 left a setup miss of 3.0 ps at SS from ``ds_ready``, a static drop of
3.03% on VSS, four groups that the timing audit never reached, and no record row. R18 and R19 took
the flow from there. Figures are in ps at SS in ``func`` unless a column says otherwise. "timed" is
the stage's own WNS, before its margin is taken off.

======  ========  =======  ==========  ==========  ===========  ============  ========  ==============
run     commit    placed   clock tree  global rt.  routed       ECO (hold     overflow  flow IR VDD /
                  (timed)  (timed)     (timed)     (hold FF)    FF)                     VSS (0.63 V)
======  ========  =======  ==========  ==========  ===========  ============  ========  ==============
R17     5662625   +33.6    +13.8       +10.8       -0.8 (-2.4)  n/a           0         3.11% / 3.41%
R18     ff5c97b   +50.6    +1.5        -4.5        +13.8 (0.0)  +13.8 (+6.6)  1         2.80% / 3.26%
R19     cf71725   +28.1    +9.1        +3.9        +4.1 (-2.2)  +4.1 (+7.6)   16        2.84% / 2.92%
R20     2852cc8   +28.1    +1.7        +10.1       +11.1        +12.4 (+2.3)  12        2.74% / 3.07%
                                                   (-0.7)
======  ========  =======  ==========  ==========  ===========  ============  ========  ==============

Each routed with 0 router violations. R18's stage stamps match commit ff5c97b (it was started from
the working copy that became c151564 to ff5c97b), R19 is commit cf71725, and R20 is commit 2852cc8,
whose placement is R19's. CI's clean build of commit 45072d7 routed to a DEF identical to R20's.

Port timing in the flow
-----------------------

The ``ds_ready`` miss was a flow fault, not a path that cannot close. The port delays count from the
mean clock arrival at the registers, which the constraints take from the parasitics at hand, but
the stages read the constraints once, before the parasitics of global routing or extraction. The
flow therefore timed ``ds_ready`` against another reference than sign-off, and neither the
global-route repair nor the ECO saw the miss. The routed block's SPEF was also read without a
scene, which left the fast corner on estimates (the -2.4 ps hold miss at FF that sign-off never
saw). Every stage after the tree now reads both modes' constraints again whenever new parasitics
come in, and the extraction is read into every scene.

On R18 the flow and sign-off (S3) then agree::

   endpoint                                      flow ECO stage   sign-off S3
   u_dirty.u_scan.skid_mask[20] (from ds_ready)  +21.84           +22.6
   u_pipe.u_l2_link.beat_halves[1] (worst)       +13.80           +15.8
   hold, worst at FF                             +6.6             +6.2

The ``ds_ready`` path is timed 0.8 ps apart and closes with 22.6 ps to spare, without an RTL change.

Layer RC and the RC correlation
-------------------------------

The correlation now compares the extraction with the global-route stage's own estimates, which
price each guide with the layer RC, since that is the RC used before routing. R18 was built with a
least-squares fit of the layer RC to R17's routed nets (20 to 40% more capacitance per um than the
PDK's values). On R18's route that fit read the 2,000 worst paths 5.3% pessimistic with 38 paths over
10%, and the PDK's values 2.2% pessimistic with one path over 10%. The fit charges routed length,
and the estimates charge guides, which are longer. ``make layer-rc`` now places the layer RC between
the PDK's values and the fit by trials of the estimates, and on R18 the best step was 0, so R19 uses
the PDK's values. R18's global-route stage, on the fit, read 18 ps below its own routed result.

The one path over 10% on R18 (``u_check.matched`` to ``u_miss_table.vpage[253]``, 510 ps extracted,
453 ps estimated) loses most of it on a single net, an ``AOI21x1`` output that the router laid at
14.7 fF against 7.5 fF in its guide, which doubles that stage's slew to 188 ps. No layer RC follows
a detour of that size.

Static drop
-----------

S2's VSS drop sat on the middle replay file. The core M7 pitch of 10.8 um puts one VDD strap over
each 8.4 um replay file and no VSS strap, so the files' ground current ran up to 6 um along the
0.16 um M6 straps to the nearest VSS strap on M7. R19 gives the three files a macro grid of their
own with two M7 straps a net over each (0.288 um at a 4.32 um pitch). The flow's drop at the files
fell to about 14.5 mV, and the block's worst to 2.84% (VDD) and 2.92% (VSS) at 0.63 V, against 3.11%
and 3.41% on R17. The straps cost M7 tracks over the replay column, and global routing overflowed
on 16 gcell edges of one track each (8 on M7), which the detailed route cleared.

The timing audit
----------------

The groups ``constrained``, ``clocks``, ``sdc`` and ``exceptions`` rest on a timing audit that
searches the paths from or to each port alone, once before and once after the path exceptions. In
S2 it had covered 1,221 of the 4,194 signal ports in its hour. Timed alone in a session of our own
on S2's database, one such search took 2.4 s, about the same for a port with one load as for
``ds_ready``, and 2.3 s for four ports at once, so the time goes into the search itself rather than
into the ports' fan-out::

   search from                       crossings bound by register lists   no crossing bounds
   pt_in_data[96] (one load)         3.1 s                                2.4 s
   ds_ready (75 registers)           3.2 s                                2.6 s
   tw_ready                          5.0 s                                3.2 s

The crossings are now bounded by their two clocks, which covers the same register paths without
the lists. At 2.4 s a search, two passes over 4,194 ports take five to six hours a mode, so
``patience`` is 6. S4 ran the four groups alone on R18, and S5 is the whole run of ``make signoff``
on R19.

The scan enable in shift
------------------------

With the crossings bounded by the two clocks, the shift mode's bound also took in ``scan_en``,
which is timed against the core clock and reaches the fabric chain's flops. S3 read -5.1 ns of setup
there (a 714 ps bound on a port with 5 ns of input delay), and the route check of R19 read -4.8 ns,
after every stage of R19 had tried to repair it. The shift mode now bounds its crossings by the
registers of each clock again, as before S2, while the functional mode, which holds ``scan_en`` at
0, keeps the clocks. No core-clocked input reaches a fabric register in that mode (S4's timing
reports list only ``scan_in[16]``, a fabric-clocked port). R20 reran the flow from the tree with the
fixed constraints.

Sign-off runs
-------------

S3 ran ``slack``, ``electrical`` and ``clocks`` on R18 and was stopped once its timing reports were
written, because ``clocks`` waits on the audit. Its figures above come from those reports.

S4 runs the four groups of the audit on R18. Its shift-mode audit was stopped once the scan enable
fault above was known, and its functional audit had covered 2,811 ports of the first pass after
88 minutes. S6 runs the same groups on R19 with the fixed constraints, in both modes. S5 was
``make signoff`` on R19 from a clean clone, stopped within minutes for the same fault.

S7 ran every group but the four of the audit on R20 with ``--record``, which wrote
``runs/signoff.csv``. Its verdict and figures are in the table below.

S7 ends ``SIGNOFF PARTIAL vpt (not signed off): 24 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record; not run: clocks, sdc, constrained, exceptions``::

   setup, func      SS +11.4 ps   TT +96.1 ps   FF +141.2 ps   (l2_fill_valid into the L2 link's beat registers)
   setup, shift     SS +474.9 ps  TT +552.1 ps  FF +593.1 ps
   hold, both       SS +25.5 ps   TT +12.1 ps   FF +1.1 ps
   ir               VDD 1.91% (13.4 mV, middle replay file), VSS 2.29% (16.0 mV, east dirty bank 9)
   power            330.1 mW on the workload at TT, 276.8 mW of it in the macros

The flow's ECO stage timed the same layout at +12.4 ps of setup and +2.3 ps of hold at FF, 1.0 and
1.2 ps from sign-off. ``make stage-margins`` on R20 and S7 passes, with placement, the clock tree and
global routing at -3.3, -9.7 and -1.3 ps from sign-off's WNS.

On R20 the RC correlation first read a mean absolute error of 2.34% with 3 of 2,000 paths over 10%.
Its sessions, like the stages before R18, read the constraints before the parasitics, so the port
delays counted from another clock reference and the port paths were ranked wrongly among the 2,000.
Read again after the parasitics, the correlation reads a mean absolute error of 2.10% (mean +1.9%)
with 1 path over 10%, ``rq_valid[4]`` into a clock-gate enable (99.2 ps extracted and 112.7 ps
estimated, +13.5%). Along that path both nets carry 15 to 20% more capacitance in their guides than
in their routed wires (13.4 and 13.8 fF against 11.8 and 11.4 fF). The errors run from -4.8% to
+13.5%, so no single layer RC brings every path within 10%, and the item stays open.

``make handoff-checks`` on R20 passes the abstract, the netlist's equivalence and the parasitics,
and fails the timing views at two high-fanout inputs, whose setup arcs are pessimistic by 7.6 ps
(``ahb_hresetn``, SS) and 6.9, 9.2 and 2.7 ps (``tw_ready``, SS, TT, FF). Every other port is within
0.7 ps.

No whole sign-off run was made. The four groups of the audit have not finished on the final
constraints. The hold list of the cell lists is still not given to the hold repair.
