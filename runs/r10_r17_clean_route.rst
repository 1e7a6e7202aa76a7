R10 to R17 and S2: a clean detailed route and its sign-off
==========================================================

R08 left about 3,700 router violations over the east column of dirty banks, where M6 is the only
horizontal layer and carried both the pass-through and the dirty scan's 512 read bits. These runs
took the block from there to the routed layout that sign-off ran on. Each one changed only what the
run before it pointed at, and the table gives the figures of each stage (slack in ps at SS in ``func``
before the stage margin). T1 and T2 ran in a second checkout with one change each, named in the text.
R14 is commit 4223471 with the repair order of 5d47c6d, and R16 is commit 5662625 without its
slivers.

======  ========  =========  ===========  ===========  ========  ============================
run     commit    placed     clock tree   global rt.   overflow  router violations (calls)
======  ========  =========  ===========  ===========  ========  ============================
R10     4be1092   +47.9      -37.3        -11.1        200       91 (1), over the replay column
T1      trial     n/a        +15.7        +25.0        6         1,900, 467, 327 (3)
R11     150744f   +27.7      +1.0         +19.8        1         739, 335, 2 (3)
R12     0249282   +17.1      +1.2         +6.3         30        858, 322, 296 (3)
T2      trial     +19.7      +0.7         -71.2        22        79, 48, 33, 33, 29, 2 (6)
R13     1c19d1f   +27.4      +12.3        +23.1        10        604 to 503 (6)
R14     4223471+  +27.4      +12.3        +22.5        5         768 to 652 (6)
R15     5d47c6d   +34.1      +5.1         +16.0        0         3,604 to 3,160 (6)
R16     5662625-  +40.2      +7.2         +16.3        0         1,378, 428, 286, 54, 2, 2 (6)
R17     5662625   +33.6      +13.8        +30.8        0         1,430, 518, 57, 0 (4)
======  ========  =========  ===========  ===========  ========  ============================

R10 was the first route after the dirty scan began to pick each column's mask beside the column.
The M6 crossing of the east column fell from about 1,860 nets to what the pass-through and the L2
and scan ports need, and the violations moved to the replay buffer, whose three parts sat edge to
edge and closed M2 and M4 over 84 um next to the miss table. Its clock tree missed by 37 ps at
fifteen clock gates whose enables come from ``tw_ready`` and ``ds_ready``. A gate is clocked about
160 ps ahead of its registers, so those registers now hold with a mux instead.

T1 opened half a channel between the replay parts, and the violations went back over the east column
(M6 shorts). The cure in R11 was to place the two southern pairs of each dirty column against the
core's south edge and the two northern pairs against its north edge, which opens a band of 11.8 um
at mid-height where M2 and M4 cross the columns. R11 routed to 2 violations.

R12 carried the RTL fixes of CR-10 and CR-11 through the same flow and ended at 296 violations,
again M6 shorts over the north of the east column. Counting the nets that cross that column showed
about 1,870 M6 wires over 2,150 tracks, less the straps. The M6 straps were then narrowed from
0.288 to 0.16 um, the narrowest wide width that the rules allow (T2), and T2 reached 33 violations
in three router calls and 2 in six. The route stage now makes up to six calls.

T2 also showed the dirty scan's column pick at -90 ps at global route, because the walk's decision
reached the far column in the same clock as the pick. From R13 on, the pick and the send take turns.
R13's global-route repair first reached -110 ps, because a setup repair that had reached +2 ps was
taken back whole for the hold slack it cost. The stage now repairs hold before setup.

R13 and R14 (the same placement) then stuck at about 500 to 650 violations on M4, all at the pins
of the east column's R0 bank. Its pins, 24 nm squares at the macro's edge, sat exactly half an M5
track off, since the outline had grown by 1.8 um and the column moved with the east edge. R15 put
every macro in one phase of the sites against the M5 tracks, which moved the MY banks to 2 nm off a
track, and the violations went to their pins instead (3,160). The floorplan now places each macro
at a pin offset that every earlier run routed cleanly: 6 or 18 nm for R0 and 10, 20 or 38 nm for
MY, measured from the pin edge to the next M5 track below it.

R16 placed every macro so and routed to 2 violations, both M4 spacing between the two middle
columns of page-entry banks. Edge to edge they were 20 nm apart once each took its pin offset, and
their supply pins on M4 came too close. R17 places them one period of the offset (0.452 um) apart,
does the same between the cluster and the replay column, and blocks both slivers for cells. It
routed clean in four calls, with setup at -0.7 ps and hold at -2.4 ps at FF on the flow's own
extraction (one extraction for all corners).

S2 is the sign-off command's whole run on R17 (every group, both modes, every corner), which took
about 80 minutes with CI running beside it. Lines from its report::

   PASS  lock, size, placement, structure, design, grid, crossings, lvs, equiv, parasitics,
         electrical, rtl, corners, coverage, bench, macros, power, routing
   FAIL  slack   setup/func/SS: -0.002985 ns (at least 0), ds_ready to
                 u_dirty.u_scan.ds_mask[57]$_DFFE_PP_/D; 10 of 43665 endpoints miss, by 0.0154 ns in all
   FAIL  ir      drop/VSS: 3.0277 % (at most 3), 21.2 mV at u_pipe.u_replay.g_part[1].u_rf.u_regfile

   ERROR constrained, clocks   openroad had not finished after 60 minutes (the timing audit
                               of func and shift at SS)

The two groups that time out rest on one timing audit of every path, which ran single-threaded for
over an hour in each mode at 111,000 cells. The configuration now sets ``patience = 3``. A run of
those two groups with it had not ended when this record was written.

The setup miss is the port ``ds_ready``, at its budget of 55% of the period, into the load enables
of the scan's 75 output registers. The drop grew with the narrower M6 straps (the flow's own
analysis at the slow corner read 3.1% on VDD and 3.4% on VSS against 2.2% in R08). Both are open
in ``signoff/pending``.

The ECO stage then ran on R17 with sign-off's parasitics of each corner (R17-ECO). It found no setup
miss, because its timing of the port differs from sign-off's, and one hold miss of -4.5 ps at FF
that sign-off does not see, for which it added 850 hold buffers and routed clean again. Its result
(``9_eco``) was not signed off and is not the hand-off layout.

Against S2, ``make stage-margins`` read placement at +33.6 ps, the clock tree at +13.8 ps and
global routing at +30.8 ps, against sign-off's -3.0 ps, so on this layout every stage was 17 to
37 ps optimistic, where R08 had global routing 20 to 25 ps pessimistic. The check fails, and the
margins are listed as open until they are derived again.

On R17, ``make rc-correlation`` found that over the 2,000 worst paths the placement-style wire
RC reads a mean error of -0.38% and a mean absolute error of 1.40% against the extraction, within
3%, but six paths are over 10%, the worst -14.9% (a 554 ps path from the output stage into the
miss table that the estimate puts at 471 ps). The layer RC was not fitted again to this layout.

In R13 the clock tree had an insertion of 277 to 299 ps at SS with 22 ps of skew and 41.7 ps of
clock slew at a register. The tree left 8,549 hold buffers (636 at SRAM pins, 778 on scan inputs,
4,318 on port data, 2,286 between registers), down from 12,419 in R08, because each clock gate's
flops now form one run of their scan chain.

S2 ended in SIGNOFF FAIL with 22 groups passed. The ``record`` group failed because
``runs/signoff.csv`` has no row yet, since the run was made without ``--record``. Timing on
extracted parasitics was not checked for R12 to R15, which the router left with shorts. The hand-off
views were written from R17 (``make handoff``), one session a corner, and were read only for their
clock-to-output spread (an output at 452, 330 and 261 ps at SS, TT and FF).
