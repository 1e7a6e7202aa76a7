R28 to R34: the layouts of release 1.2
======================================

Release 1.2 changes no function and no constraint. It removes most of release 1.1's hold buffers
at their causes in the clock tree: the clock gates now stand at the leaves of the tree, the scan
chains are put in the order of their clock leaves once the tree stands, and the global-route hold
margin is set again from what the routed block reads. Each run below was built by ``make eco`` (or a
stage of it) on R27's placement, which every run rebuilt byte for byte, with the thread counts of the
flow. Trials T1 to T5 are the clock tree stage alone on that placement, each in a folder of its own.

===  ================================================  ==========  =============================================
run  change against R27                                stage       outcome
===  ================================================  ==========  =============================================
T1   each gate copied per cluster of 20 registers,     clock tree  588 copies, slew up to 682 ps at a register,
     copies ``ICGx1``                                              8,495 hold buffers
T2   clusters of 20 within 20 um, ``ICGx4``            clock tree  1,267 copies, 5,468 hold buffers (409 um2)
T3   clusters of 16 within 15 um, ``ICGx5``            clock tree  1,518 copies, 3,764 hold buffers (290 um2)
T4   clusters of 16 within 20 um, ``ICGx5``            clock tree  1,353 copies, 4,237 hold buffers (322 um2)
T5   clusters of 12 within 12 um, ``ICGx5``            clock tree  1,828 copies, 3,345 hold buffers (262 um2)
R28  T3's tree                                         ECO         clean; 10,893 hold buffers (716 um2)
R29  R28 with the scan chains in the order of their    ECO         7,572 hold buffers (515 um2); router left 25
     clock leaves                                                  violations, the ECO stage's calls closed them
R30  R29 with a global-route hold margin of 9 ps       ECO         7,492 hold buffers (509 um2); router left 18
                                                                   violations, closed by the ECO stage
R31  R30 with T5's clusters                            clock tree  3,088 hold buffers (245 um2) with 1,828 copies;
                                                                   stopped
R32  R30 with copies of the pipeline's gates only      global rt.  7,713 hold buffers before the ECO stage;
                                                                   stopped
R33  R30 with copies of the pipeline's and the         clock tree  4,386 hold buffers; stopped
     pass-through's gates only
R34  R30 with the nets at the router's last markers    ECO         clean before and after the ECO stage; 7,498
     routed again                                                  hold buffers (508.9 um2)
R35  R34 with copies sized by their load (``ICGx1``    global rt.  3,429 and 3,949 hold buffers at the clock tree
     up to 4 registers, ``ICGx2`` up to 8)                         and global route; stopped
R36  R34 with clusters under 8 registers joined to     ECO         907 copies; clean; 7,034 hold buffers
     the nearest of their gate (16 within 20 um)                   (484.9 um2); not released
===  ================================================  ==========  =============================================

Where the hold between registers came from
------------------------------------------

Each pipeline stage has one clock gate per lane, and a stage's 150 to 210 registers spread over up to
120 by 130 um (lane 4's S0 to S3, from the placed database). Placement put each gate beside its
enable logic rather than its registers. R27's tree therefore reached the gates 176 ps (SS) before
their last registers (the tree builder's message), built a tree of its own below each gate, and the
tree of one stage's gate parted from the next stage's near the root. ``make hold-skew`` on R27's
clock tree database (all register-to-register hold paths at FF under 30 ps, and every pair that got
hold buffers) gives 6,923 pairs, parting a median 67.1 ps from the root, with a median skew of
16.0 ps as the hold check sees it (late capture less early launch less the common-path credit).
The 2,484 pairs that the clock tree stage buffered parted a median 40.9 ps from the root, with
19.7 ps of skew.

The clock tree stage now copies every gate once for each cluster of at most 16 of its registers
within 15 um, cut by halving the longer side, places each copy at its cluster's centre and hands the
copies to the tree builder as leaves. The copies take the gate's clock, enable and test enable, and
are ``ICGx5``: copies of ``ICGx1`` with 18 or 19 registers had 130 to 150 ps of slew within 5 um
(T1). Registers of successive stages that stand side by side then share the tree down to its last
buffer. On R34 (whose clock tree stage is R30's byte for byte) the same measure gives 6,124 pairs,
parting a median 118.9 ps from the root, with 9.2 ps of skew, and the clock tree stage buffered 373
of them:

==================================================  ==================  ==================
Pairs of the largest groups, clock tree stage       R27                 R34
(pairs, buffered, median part and skew in ps)
==================================================  ==================  ==================
``g_front`` S3 to ``u_coalesce`` S4                 809, 528, 64.5,     797, 87, 118.9,
                                                    20.7                8.9
``g_front`` S0 to S1                                782, 382, 90.1,     735, 50, 117.9,
                                                    17.2                8.1
``u_coalesce`` S4 to ``g_lane`` S5                  688, 337, 64.5,     681, 24, 119.0,
                                                    15.1                8.9
``g_lane`` S5 to S6                                 717, 313, 64.5,     695, 53, 118.9,
                                                    17.3                9.4
``g_front`` S1 to S2                                730, 277, 93.7,     692, 17, 117.9,
                                                    14.9                9.0
``g_lane`` S6 to S7                                 675, 246, 91.3,     667, 66, 119.1,
                                                    13.5                9.5
``g_front`` S2 to S3                                626, 233, 88.9,     653, 67, 118.9,
                                                    13.2                10.0
all register-to-register pairs                      6,923, 2,484,       6,124, 373, 118.9,
                                                    67.1, 16.0          9.2
hold buffers on them, clock tree stage              2,496               373
hold buffers on them, both stages before routing    5,751               1,720
==================================================  ==================  ==================

The last row is ``make hold-skew HOLD_STAGE=6_grt``, whose database holds the buffers of both
stages. The pairs that still need buffers at the clock tree stage part as early as before (41.5 ps)
with 19.0 ps of skew: their registers stand under leaves on different branches.

Of the trees tried, copies of 12 within 12 um (T5, R31) saved 59 more buffers at the clock tree
stage than 16 within 15 um but needed 310 more copies (99 um2 of gates). Trees that kept some gates
with trees of their own below them needed more buffers everywhere, because those gates' deeper
branches set the balance of the whole tree: copies of the pipeline's gates alone (R32) 3,920 at the
clock tree stage and 7,713 before the ECO stage, and of the pipeline's and the pass-through's (R33)
4,386 at the clock tree stage, against R30's 3,147 and 6,679. Every gate is therefore copied.

Scan chains by clock leaf
-------------------------

At T3 the scan inputs needed 958 hold buffers at the clock tree stage against 690 in R27, because
the chains, stitched by location at placement and grouped by gate, now crossed from one gate copy to
the next every few flops. Once the tree stands, the stage now puts each chain's flops in the order
of the leaves that clock them, the leaves walked in rows that turn at the east end as at placement,
so that one flop shifts into the next on the same leaf. Chain count, lengths and scan ports stay
(the first and last flops of 16 chains change), the chain file is written again for the shift check, and the buffers that repair had put on the old
scan paths (139 cells) are removed. At the clock tree stage the scan inputs then needed 329
buffers (R29), and over the three stages 1,119 (R34) against R27's 2,436.

Port registers and the global-route hold margin
-----------------------------------------------

With the gates at the leaves, the port registers stand nearer the mean arrival from which the port
delays count: at most 17.9 ps off it at SS on R34's final stage against 26.1 ps in S17 (the flow's
clock report). The port data needed 1,800 buffers at the clock tree stage against 2,723. What is
left is set by the constraints rather than by the tree. On R28's routed block the worst port end,
``rq_view[10]`` into lane 3's S0, needs 25.5 ps: the check counts 13.7 ps between the port's launch
at the mean arrival and the register's late capture clock, most of it the 5% derates on a clock path
of about 165 ps at FF, and adds the 8 ps uncertainty and 3.8 ps of library hold, against 31.6 ps
through the port and its buffer. No tree was tried that clocks the port registers earlier than the
mean, since the port budgets count from it.

Global route had repaired hold to 13 ps since R27, because on R26 the routed block read 11.1 ps
worse than global route at port registers clocked late. On R29 it read 6.8 ps worse (13.0 against
6.2 ps at FF), and with a margin of 9 ps (R30) 3.0 ps worse (9.0 against 6.0 ps). The margin is
now 9 ps, so that the routed block still meets hold before the ECO stage, which repairs to 7 ps.
It saved 266 buffers at global route, and the ECO stage added 186 more than at 13 ps.

SRAM inputs and the rest
------------------------

The SRAM inputs needed 346 buffers over the three stages (R34) against 811 in R27. Nothing was done
at the SRAMs themselves: their clock buffers still hang on the tree nets nearest the registers' mean
arrival, and with the shallower tree the SRAMs' arrival at FF averages 167.8 ps against the
registers' 168.5 ps (158.5 to 180.6 ps), so their 50 ps of hold is met with fewer buffers. The
other ends (enables of the gates and cells that are not registers) needed 551 against 855: the
copies' enables are clocked at the leaves, later than R27's gates, which costs hold there, and that
class grew at the clock tree stage (359 against 213) while it fell at global route (189 against 634).

The route's last markers
------------------------

R29 and R30 routed with 25 and 18 violations left after the six calls of the routing stage, which
the ECO stage's calls then closed. On R30 the calls went 97, 79, 83, 58, 42 and 18, and four more
calls on the same database 16, 15, 14 and 14. Taking up the wires of the 17 nets at the 18 markers
and routing them again from their guides closed the route in one call of 24 s. The routing and ECO
stages now do so, in two rounds at most, where their calls leave markers. R34 is R30 with that
change: the clock tree and global-route stages are R30's byte for byte, the route closed in the
first round, and its routed block reads setup +18.0 ps and hold +5.9 ps at FF.

R34: the layout of release 1.2
------------------------------

R34 is commit ``41ac952`` built by ``make eco``. Global route read setup +8.7 ps (18.7 ps as timed,
less its 10 ps margin) and hold +9.0 ps at FF with an overflow of 4. The routed block read setup
+18.0 ps and hold +5.9 ps at FF with no router violation. The ECO stage added 819 hold buffers (all
``HB1xp67``), routed clean and read setup +15.9 ps (17.9 ps as timed, less 2 ps) and hold +11.2 ps
at FF.

==========================  ===========  ===========  ===========  ===========  ===========
Hold buffers                clock tree   global rt.   ECO          R34          R27
==========================  ===========  ===========  ===========  ===========  ===========
``HB1xp67``                 1,113        3,389        819          5,321        10,800
``HB2xp67``                 431          129          0            560          2,444
``HB3xp67``                 479          11           0            490          1,437
``HB4xp67``                 1,123        0            0            1,123        745
``BUFx2``                   1            2            0            3            24
``BUFx3``                   0            1            0            1            29
SRAM inputs                 175          163          8            346          811
scan inputs                 329          528          262          1,119        2,436
data from ports             1,800        228          4            2,032        2,831
data between registers      484          2,424        542          3,450        8,546
other ends                  359          189          3            551          855
buffers                     3,147        3,532        819          7,498        15,479
area (um2)                  252.9        208.3        47.8         508.9        1,014.1
==========================  ===========  ===========  ===========  ===========  ===========

The figures are the stage reports' counts around each hold repair, as in release 1.1's table. The
targets were at most 7,700 buffers and 510 um2: R34 has 7,498 and 508.9 um2.

The clock tree has 1,518 gates (83 gates and their copies, 487 um2 of ``ICGx5``) and 718 tree
buffers on the core and fabric clocks, beside the 27 SRAM clock buffers, where R27 had 83 ``ICGx1``
gates (22 um2) and 1,643 tree buffers. On the final stage the registers' latency at SS runs from
264.6 to 299.5 ps (skew 34.9 ps, port registers at most 17.9 ps off the mean) against R27's 292.6
to 336.0 ps (43.4 ps, 26.0 ps), and at FF from 154.2 to 178.9 ps against 167.1 to 196.9 ps.

S20 and S21: power of release 1.1 and timing of R34
---------------------------------------------------

S20 is ``signoff run signoff/vpt.toml --only power -j 1 --out build/signoff/power_r27`` on R27,
rebuilt byte for byte on this machine (routed DEF ``2140673b``). Its figure is S17's, 328.05 mW, and
``scripts/power_shares.py`` splits its per-instance table by class. S21 is ``--only slack,electrical``
on R34, in its own output folder, before the whole run. Both groups passed, and its worst slacks in
ps are:

=====  =========  =========  =========  =========  =========  =========
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
=====  =========  =========  =========  =========  =========  =========
func   +19.0      +103.5     +146.4     +27.0      +18.3      +10.8
shift  +457.0     +545.6     +591.5     +27.0      +18.3      +10.8
=====  =========  =========  =========  =========  =========  =========

Against S17 (+19.6 ps setup at SS, +6.3 ps hold at FF) setup at SS is 0.5 ps less and hold at FF
4.5 ps more. The worst setup path at SS runs from ``l2_fill_valid`` to
``u_pipe.u_l2_link.beat_halves[4]``: the port's input delay counts from a register of mean arrival
(306.7 ps late at SS), the capturing register's clock arrives at 267.0 ps early, and the path carries
the two hold buffers (``HB2xp67`` and ``HB1xp67``, 70.4 ps) that the port's hold asks. The same family
of paths from ``l2_fill_valid`` led R27's RC correlation, and R27's ECO stage had read its worst end
in the dirty scan (``skid_mask[60]``), where R34's reads ``beat_halves[4]``.

After the review: R35 and R36
-----------------------------

The review of the changed plan (design review KR-05 to KR-09) found that halving leaves many small
copies, whose shorter delay brings some skew back between neighbours. Two runs followed, on R34's
flow, while S22 ran on R34. R35 gave the copies of up to 4 registers an ``ICGx1`` and those of up to
8 an ``ICGx2``, and needed more hold buffers at the clock tree and global route (3,429 and 3,949
against 3,147 and 3,532), so it was stopped. R36 joins each cluster of fewer than 8 registers to the
nearest cluster of its gate that stays within 16 registers and 20 um. It has 907 copies against
1,518, its register skew at SS after the tree is 23.4 ps against 24.9 ps, and it needs 7,034 hold
buffers (3,267, 3,014 and 753 by stage) of 484.9 um2. Its ECO stage read setup +21.3 ps and hold
+9.6 ps at FF with a clean route, and a sign-off run of its power and slack groups alone (``--only
power,slack -j 1`` in its own folder) read 329.73 mW, setup +23.8 ps and hold +9.5 ps. R36 came
after S22 had started on R34, and a whole run and a release run on it did not fit in the session, so
release 1.2 is R34, and R36's change is left to the next release.

S22: the recording whole run of release 1.2
-------------------------------------------

S22 is ``make signoff`` at commit ``1017d46`` on a fresh clone with an empty build folder, started at
16:12 with a dry run of CI beside it for its first 15 minutes. The flow rebuilt R34 by 16:24; its
routed DEF (``987ade09``) and ECO DEF (``e374c0d2``) are R34's byte for byte. The sign-off command
ran from 16:24 to 18:02 (5,894 s) and ended in SIGNOFF PASS::

   PASS  equiv        6 of 6 items passed, 323 s
   PASS  rtl          6 of 6 items passed, 718 s
   PASS  slack        36 of 36 items passed, 1032 s
   PASS  power        4 of 4 items passed, 1058 s
   PASS  bench        16 of 16 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1520 s
   PASS  gatesim      24 of 24 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 2453 s
   PASS  mutants      2 of 2 items passed, 2650 s
   PASS  exceptions   3 of 3 items passed, 5889 s
   PASS  clocks       16 of 16 items passed, 5889 s
   PASS  constrained  19 of 19 items passed, 5889 s
   PASS  sdc          21 of 21 items passed, 5894 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lock, size, placement, structure, grid, design, crossings, lvs, parasitics, electrical, corners,
macros, coverage, routing and goals passed too.) The equivalence, structure and gate-level groups
passed with the 1,435 gate copies. The mutants group passed with the survivors 10 and 16 that
``m02_mutants.rst`` lists. ``--record`` rewrote ``runs/signoff.csv``.

S22's figures against S17's (release 1.1):

=================================================  ==================  ==================
Figure                                             S17 (R27)           S22 (R34)
=================================================  ==================  ==================
setup, func, SS / TT / FF (ps)                     +19.6 / +100.5 /    +19.0 / +103.5 /
                                                   +145.2              +146.4
setup, shift, SS / TT / FF (ps)                    +462.5 / +543.4 /   +457.0 / +545.6 /
                                                   +587.1              +591.5
hold, both modes, SS / TT / FF (ps)                +32.6 / +19.5 /     +27.0 / +18.3 /
                                                   +6.3                +10.8
power on the workload, TT (mW)                     328.0               331.0
of it the SRAM macros, the clock tree (mW)         276.8, 13.3 (S20)   276.8, 17.0
static drop, VDD / VSS (%)                         1.91 / 2.29         1.91 / 2.29
clock skew at the registers (ps)                   43.2                34.6
port registers off the mean arrival, SS (ps)       26.1                16.8 (limit 35.7)
clock slew, TT (ps)                                36.8                31.9 (limit 60)
standard-cell area (um2)                           14,859.3            14,715.3
cells of the netlist handed off                    104,008             96,450
wire length (m)                                    1.166               1.148
timed endpoints, exceptions, excepted endpoints    111,917, 13, 2,486  116,222, 13, 2,486
=================================================  ==================  ==================

The timed endpoints grew by the enables of the gate copies. ``scripts/power_shares.py`` on the power
groups' per-instance tables (S20 for R27, S22 for R34), in mW:

==================  ===================  ===================
Class               R27 (S20)            R34 (S22)
==================  ===================  ===================
clock gates         83, 0.14             1,518, 3.91
clock buffers       1,670, 13.17         745, 13.08
hold buffers        15,856, 1.49 (2.9%)  7,599, 0.84 (1.6%)
other cells         36.42                36.36
standard cells      51.21                54.20
all, as stated      328.05               331.03
==================  ===================  ===================

The class counts cells by name and kind, and holds 377 (R27) and 101 (R34) more hold buffers than
the stage reports count. Where they come from was not traced.
The hold buffers' power fell by 0.65 mW, and the gate copies, each clocked every cycle, added
3.77 mW, so the standard cells draw 3.0 mW (5.8%) more than in release 1.1. R36's merged clusters
(907 copies) read 52.89 mW, 1.31 mW less than R34.

The project's own checks beside S22::

   scan_shift: all 17 chains shift at their length and polarity
   four_state: no control output unknown after either reset (RTL and gates)
   Vt share                    cells 96450, vt_LVT 96423 100.0%, vt_SLVT 0 0.0%
   floorplan check             0 checks failed (die 246.94 x 154.44 um, utilization 60.0%, 67.2% with taps)
   constraints, func and shift PASS
   early sign-off, final DEF   SIGNOFF PARTIAL, exceptions, constrained and sdc passed in 468 s
   rc_correlation: FAIL        mean absolute error 1.54%, worst -13.49% (column_mask[30] to hand_mask[30])
   stage_margins: PASS         placement -1.1, clock tree -5.6, global route -10.3 ps from sign-off's +19.0 ps

``make signoff`` exited with status 2, on the RC correlation alone, as ``signoff/pending`` lists.
The whole target took 1 hour 53 minutes. ``make doc-tables TABLE_RUN=R34 TABLE_SIGNOFF_RUN=S22`` on
S22's build regenerated the tables of the flow data and the integration notes.

The RC correlation on the new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R34 the mean error is +1.16%, the mean absolute error 1.54%, and two of the 2,000 paths fall
beyond -10%, both at the crowded end where the estimate reads low: ``u_dirty.u_scan.column_mask[30]``
to ``hand_mask[30]`` (-13.49%, 462.8 ps extracted and 400.4 ps estimated), which runs from the west
dirty channel (x = 34.7 um) across the block to the east strip (x = 217.2 um), and
``u_pass_through.g_slice[6].west_data[44]`` to ``scan_out[11]`` (-10.58%, 166.6 and 148.9 ps) in the
west strip. The one attempt at the routing density there cut global route's capacity on M2 to M7
in the two channels between the dirty banks' columns (x = 24.6 to 38.6 um and 208.2 to 222.3 um,
found from the macros), by 0.3 and then by 0.1 of it. Global route then overflowed by 4,336 and
4,824 (R34: 4), since the pass-through bus must cross both channels on M4 and M6, and the attempt
was stopped there. The pending row now gives R34's figures.

``make rc-correlation`` on R30's build (whose route had 18 violations, so its extraction is marked
faulty) gave the same two paths (-13.54% at worst, mean absolute 1.55%). On R36's build it passed:
mean absolute error 1.51%, worst path +8.49% (``pt_in_valid`` to a copy's enable in the west
strip), none over 10%. R34's two failing paths are not among R36's 2,000 worst, and R36's most
negative path reads -6.17% (in the dirty scan). Why the crowded end moved was not traced, and one
passing layout does not show that the window holds, but it is one more reason to take R36's change
in the next release. ``make handoff-checks`` on R34 passed
every check, and the views' row was removed (``runs/handoff_views.rst``).

S23: the release run of release 1.2
-----------------------------------

S23 is ``signoff run signoff/vpt.toml --release -j 4 --out build/signoff/release`` on a fresh clone
of commit ``68573c4`` (S22's ``runs/signoff.csv`` and records), after ``make eco`` had rebuilt R34
from 18:05 to 18:16 with an empty build folder; its routed DEF (``987ade09``) and ECO DEF
(``e374c0d2``) are S22's byte for byte. A dry run of CI ran beside its flow and the first five minutes of its sign-off. The
sign-off command ran from 18:16 to 19:53 (5,809 s) and ended in SIGNOFF PASS with 29 groups passed::

   PASS  slack        36 of 36 items passed, 694 s
   PASS  bench        16 of 16 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 2292 s
   PASS  drc          3 of 3 items passed, 2358 s
   PASS  mutants      2 of 2 items passed, 2569 s
   PASS  exceptions   3 of 3 items passed, 5804 s
   PASS  clocks       16 of 16 items passed, 5806 s
   PASS  constrained  19 of 19 items passed, 5806 s
   PASS  sdc          21 of 21 items passed, 5809 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(lock, size, placement, structure, grid, design, crossings, lvs, rtl, equiv, macros, parasitics,
electrical, corners, coverage, power, ir and routing passed too.) The report marks it as a release
run with nothing left out. The record group compared the run's figures with ``runs/signoff.csv``
as S22 wrote it: no figure was missing on either side, and each of the 17 figures equals the
recorded one within the tolerance that the report gives.

Not run in this release: a whole run and a release run on R36, and the RC correlation on R28 and
R29 (R29's build was later reused, and R28's was overwritten by R29).
