R10 to R16: towards a clean detailed route
==========================================

R08 left about 3,700 router violations over the east column of dirty banks, where M6 is the only
horizontal layer and carried both the pass-through and the dirty scan's 512 read bits. These runs
took the block from there to the routed layout that sign-off ran on. Each one changed only what the
run before it pointed at, and the table gives the figures of each stage (slack in ps at SS in ``func``
before the stage margin). T1, T2 and T3 ran in a second checkout with one change each, named in the
text. R14 is commit 4223471 with the repair order of 5d47c6d.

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
R16     see below
======  ========  =========  ===========  ===========  ========  ============================

R10 was the first route after the dirty scan began to pick each column's mask beside the column.
The M6 crossing of the east column fell from about 1,860 nets to what the pass-through and the L2
and scan ports need, and the violations moved to the replay buffer, whose three parts stood edge to
edge and closed M2 and M4 over 84 um next to the miss table. Its clock tree missed by 37 ps at
fifteen clock gates whose enables come from ``tw_ready`` and ``ds_ready``: a gate is clocked about
160 ps ahead of its registers, so those registers now hold with a mux instead.

T1 opened half a channel between the replay parts, and the violations went back over the east
column (M6 shorts). The cure in R11 was to stand the two southern pairs of each dirty column on the
core's south edge and hang the two northern pairs from its north edge, which opens a band of
11.8 um at mid-height where M2 and M4 cross the columns. R11 routed to 2 violations.

R12 carried the RTL fixes of CR-10 and CR-11 through the same flow and ended at 296 violations,
again M6 shorts over the north of the east column. Counting the nets that cross that column showed
about 1,870 M6 wires over 2,150 tracks, less the straps. The M6 straps were then narrowed from
0.288 to 0.16 um, the narrowest wide width that the rules allow (T2), and T2 reached 33 violations
in three router calls and 2 in six. The route stage now makes up to six calls.

T2 also showed the dirty scan's column pick at -90 ps at global route: the walk's decision reached
the far column in the same clock as the pick. From R13 on, the pick and the send take turns. R13's
global-route repair first reached -110 ps, because a setup repair that had reached +2 ps was taken
back whole for the hold slack it cost; the stage now repairs hold before setup.

R13 and R14 (the same placement) then stuck at about 500 to 650 violations on M4, all at the pins
of the east column's R0 bank. Its pins, 24 nm squares at the macro's edge, stood exactly half an M5
track off, since the outline had grown by 1.8 um and the column moved with the east edge. R15 put
every macro in one phase of the sites against the M5 tracks, which moved the MY banks to 2 nm off a
track, and the violations went to their pins instead (3,160). The floorplan now places each macro
at a pin offset that every earlier run routed cleanly: 6 or 18 nm for R0 and 10, 20 or 38 nm for
MY, measured from the pin edge to the next M5 track below it.

Clock tree and hold, R13: insertion 277 to 299 ps at SS with 22 ps of skew and 41.7 ps of clock
slew at a register; 8,549 hold buffers after the tree (636 at SRAM pins, 778 on scan inputs, 4,318
on port data, 2,286 between registers), down from 12,419 in R08, because each clock gate's flops now
form one run of their scan chain.

Not checked in these runs: timing on extracted parasitics (none of R12 to R15 extracted, since the
router left shorts), and the layout's DRC and LVS, which sign-off runs.
