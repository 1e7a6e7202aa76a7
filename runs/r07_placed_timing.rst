R07: placement at five lanes after the RTL's timing fixes
=========================================================

R04 placed five lanes at -73.0 ps. Its worst paths were spread over the pipeline and the dirty unit,
each a case of too much logic between a port or a wide register and its first flop::

   u_pipe  S0 -> S1          origin select by view and a 24-bit subtract in one stage
   u_pipe  l2_fill_id        fill id decoded against the miss table in the clock it arrives
   u_pipe  tw_ready          the port's ready through nine gates into the ready prediction
   u_pipe  replay length     list length to the next head in 18 cells
   u_dirty ds_ready          the port's ready into the scan's word select
   u_dirty scan state        one state register driving the pins of all sixteen dirty banks

We moved the logic behind the ports into the clock after a plain input register, split S1 to S3
differently (see the plan, Lookup pipeline), summed the per-clock counts a clock later, picked the
next replay a clock ahead, and gave each column of dirty banks its own input registers. Hit
latency stays ten clocks.

=======  =========  ========  ==========  ======================  =================
run      WNS (ps)   TNS (ns)  hold (ps)   cells (synth / placed)  placed cells, no
                                                                  taps
=======  =========  ========  ==========  ======================  =================
R04      -73.0      -2.7      -12.9       69,916 / 90,650         82,662
R07      +30.9      0.0       -12.0       70,952 / 90,128         82,119
=======  =========  ========  ==========  ======================  =================

The hold figures are with ideal clocks, before the tree, and are the SRAMs' 50 ps input hold. The
fixes cost about 1,000 synthesized cells. The trial target of -36 ps is met with 67 ps to spare.
