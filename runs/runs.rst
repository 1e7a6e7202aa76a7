Runs
====

One row per run that decided something. Slack is at the slow corner (SS) in ``func``, hold at the fast
corner (FF) before the clock tree is built, so hold figures at placement are with ideal clocks.
Cells are synthesized cells and placed instances (taps, port buffers and repair buffers included).

======  ==========  =====  =========  ========  =========  ========  =====  =======================  ==========
run     stage       lanes  WNS (ps)   TNS (ns)  hold (ps)  overflow  DRC    cells (synth / placed)   area (um2)
======  ==========  =====  =========  ========  =========  ========  =====  =======================  ==========
R01     placement   8      -62.5      -18.9     -11.2      n/a       n/a    92,319 / 118,003         28,433
R02     placement   8      -21.6      -1.8      -5.5       n/a       n/a    93,133 / 120,139         28,545
R03     placement   4      -36.7      -1.1      -12.3      n/a       n/a    62,478 / 81,748          22,465
R04     placement   5      -73.0      -2.7      -12.9      n/a       n/a    69,916 / 90,650          23,871
R05     placement   6      -13.8      -0.1      -12.9      n/a       n/a    77,076 / 98,436          25,251
R06     placement   7      -55.0      -5.3      -10.8      n/a       n/a    84,521 / 107,369         26,628
R07     placement   5      +30.9      0.0       -12.0      n/a       n/a    70,952 / 90,128          24,044
R08     clock tree  5      -47.1      -0.2      +0.3       n/a       n/a    70,952 / 104,561         n/a
R08     global rt.  5      -69.0      -1.8      +0.4       29        n/a    70,952 / 108,173         n/a
R08     det. route  5      -47.2      -0.3      +0.3       n/a       3,736  70,952 / 112,000         n/a
R09     placement   5      +25.4      0.0       -13.7      n/a       n/a    70,907 / 90,614          24,059
R10     det. route  5      -11.1 (g)  -1.0      n/a        200       91     71,333 / 106,595         n/a
R11     det. route  5      +19.8 (g)  0.0       +2.3       1         2      74,212 / 108,959         n/a
R12     det. route  5      +6.3 (g)   -0.3      n/a        30        296    74,212 / 109,983         n/a
R13     det. route  5      +23.1 (g)  0.0       n/a        10        503    74,006 / n/a             n/a
R14     det. route  5      +22.5 (g)  0.0       n/a        5         652    74,006 / n/a             n/a
R15     det. route  5      +16.0 (g)  0.0       n/a        0         3,160  74,006 / n/a             n/a
R16     final       5      -14.2      -0.2      +1.2       0         2      74,006 / 201,926 (f)     n/a
R17     final       5      -0.8       -0.0      -2.4       0         0      74,006 / 111,526         n/a
S2      sign-off    5      -3.0       -0.0      met        n/a       0      73,721 / 111,526         n/a
R18     ECO         5      +13.8      0.0       +6.6       1         0      74,006 / 114,608         n/a
S3      sign-off    5      +15.8      0.0       +6.2       n/a       n/a    n/a                      n/a
R18-ir  final       5      +6.7       0.0       +4.5       0         0      74,006 / 110,146         n/a
R19     ECO         5      +4.1       0.0       +7.6       16        0      74,006 / 109,784         n/a
R20     ECO         5      +12.4      0.0       +2.3       12        0      74,006 / 109,231         n/a
S7      sign-off    5      +11.4      0.0       +1.1       n/a       0      73,721 / 101,806         n/a
S8      sign-off    5      n/a        n/a       n/a        n/a       0      n/a                      n/a
S12     sign-off    5      +11.4      0.0       +1.1       n/a       0      73,846 / 101,806         n/a
S13     release     5      +11.4      0.0       +1.1       n/a       0      73,846 / 101,806         n/a
R21     global rt.  5      +13.3      0.0       +8.4       6         n/a    74,006 / 114,239         n/a
R22     det. route  5      +13.1      0.0       +6.6       9         33e    74,006 / 107,824         n/a
R23     det. route  5      n/a        n/a       n/a        n/a       111    74,006 / n/a             n/a
R24     ECO         5      +13.2      0.0       +8.4       12        0      74,006 / 107,804         n/a
S14     sign-off    5      +12.4      0.0       +6.2       n/a       n/a    n/a                      n/a
S15     sign-off    5      n/a        n/a       n/a        n/a       0      n/a                      n/a
R25     ECO         5      +6.6       n/a       +7.1       2         0      74,006 / n/a             n/a
R26     ECO         5      +12.2      0.0       +9.3       6         0      74,006 / 109,339         n/a
R27     ECO         5      +15.9      0.0       +8.6       2         0      74,006 / 110,854         n/a
S16     sign-off    5      +19.6      0.0       +6.3       n/a       0      n/a / 104,008            n/a
S17     sign-off    5      +19.6      0.0       +6.3       n/a       0      73,846 / 104,008         n/a
S18     release     5      n/a        n/a       n/a        n/a       0      n/a                      n/a
S19     release     5      +19.6      0.0       +6.3       n/a       0      73,846 / 104,008         n/a
R28     ECO         5      +15.3      0.0       +11.3      4         0      74,006 / 107,110         n/a
R29     ECO         5      +22.6      0.0       +12.3      3         0      74,006 / 104,142         n/a
R30     ECO         5      +15.9      0.0       +11.2      4         0      74,006 / 103,727         n/a
R31     clock tree  5      +6.4       0.0       +3.0       n/a       n/a    74,006 / 99,938          n/a
R32     global rt.  5      +6.7       0.0       +9.0       6         n/a    74,006 / 104,730         n/a
R33     clock tree  5      +11.0      0.0       +5.4       n/a       n/a    74,006 / 101,244         n/a
S20     sign-off    5      n/a        n/a       n/a        n/a       n/a    n/a                      n/a
S21     sign-off    5      +19.0      0.0       +10.8      n/a       n/a    n/a                      n/a
R34     ECO         5      +15.9      0.0       +11.2      4         0      74,006 / 103,727         n/a
R35     global rt.  5      +6.9       0.0       +9.0       4         n/a    74,006 / 104,872         n/a
R36     ECO         5      +21.3      0.0       +9.6       1         0      74,006 / 102,739         n/a
S22     sign-off    5      +19.0      0.0       +10.8      n/a       0      73,846 / 96,450          n/a
S23     release     5      +19.0      0.0       +10.8      n/a       0      73,846 / 96,450          n/a
======  ==========  =====  =========  ========  =========  ========  =====  =======================  ==========

R08 ran on a working copy of the RTL between commits 441937e and b04bfc2, with the pass-through's
port buffers held in the side strips; hold after the tree is at the fast corner with propagated
clocks. R09 is ``make place`` at commit 6e37cc6, with the strip fix.

From R10 on, (g) marks slack at global route before the stage margin, where no clean extraction
was possible; R16's slack is on the final stage's extraction with its two shorts allowed, and its
placed count (f) includes fill. Hold is at FF after the tree.

S2 is the sign-off command's whole run on R17 (its hold is met at every corner). From R18 on the
flow's slack is on its own extraction at the ECO stage (the final stage for R18-ir), hold is at FF,
the overflow is the global route's, and the placed count is the routed block's before fill and the
ECO. S3 ran the slack, electrical and clock groups on R18 and was stopped once its timing reports
were written. R18-ir is a trial of the replay grid on the earlier flow (commit 2335134), whose
sign-off ir group read 2.28% on VSS and 1.91% on VDD. S4 runs the four groups of the timing audit on
R18 and S6 on R19. S5 was ``make signoff`` on R19, stopped within minutes once the route check had
shown the shift-mode fault of the scan enable that R20 fixes. S7 ran every group but the four of
the timing audit on R20, with ``--record``, and its cell count is that of the netlist handed off.
S8 was ``make signoff`` on a clean checkout and ended without a verdict when the machine was shut
down, after 23 groups had passed. S12 is the first whole run from ``make signoff`` on a clean
checkout to end, and S13 the release run on the same build. Their layout is R20 rebuilt.

R21 to R27 are the layouts of release 1.1. R21 stopped after global routing, R22's figures are
its routed block's, and e marks the violations that its ECO stage's router left. R23 and R25 were
built from R20's flow with two steps of the new layer RC, and R23's router left 111 violations.
S14 ran the slack and electrical groups on R24, and S15 its drc group. S16 is ``make signoff`` on a
clean checkout of release 1.1, whose layout is R27 rebuilt. Its timing audit was still running when
release 1.1 was landed, so it has no verdict. Its slack is from its slack group, and its cell
count is that of the netlist handed off. S17 is ``make signoff`` on a clean checkout of ``f390eea``
(release 1.1 with documents only changed), its layout R27 rebuilt byte for byte; it ended in
SIGNOFF PASS and wrote ``runs/signoff.csv``.
S18 was the release run on a fresh clone of ``057eadb`` (R27 rebuilt byte for byte), ended without
a verdict by a shutdown of the machine during its timing audit; every group that had ended by then
had passed, and its DRC figure is that of its drc group. S19 is the release run on a fresh clone of ``dff0705``,
R27 rebuilt byte for byte once more: it ended in SIGNOFF PASS with 29 groups passed, its record
group among them, every figure equal to S17's.

R28 to R34 are the layouts of release 1.2, each built on R27's placement, and the trials T1 to T5 of
the clock tree stage alone are in their record. R31 and R33 stopped after the clock tree stage, R32
after global routing and R35 during routing. R35 and R36 followed the review of the changed plan
(design review KR-06), and R36 was not released. R29's and R30's routers left 25 and 18 violations, which their ECO stages'
calls closed; R34 routed clean before the ECO stage. S20 ran the power group alone on R27 rebuilt,
for the shares of release 1.1's power, and S21 the slack and electrical groups on R34. S22 is
``make signoff`` on a clean checkout of ``1017d46`` (release 1.2), its layout R34 rebuilt byte for
byte; it ended in SIGNOFF PASS and wrote ``runs/signoff.csv``, and its cell count is that of the
netlist handed off. S23 is the release run on a fresh clone of ``68573c4`` (S22's record), R34
rebuilt byte for byte: it ended in SIGNOFF PASS with 29 groups passed, every recorded figure equal
to S22's.

Records:
``r10_r17_clean_route.rst`` (R10 to R17, the trials between them and S2), ``outline.rst``,
``r01_r02_adder_cells.rst`` (R01, R02), ``r03_r06_lane_count.rst`` (R03 to R06),
``r07_placed_timing.rst`` (R07), ``r08_first_route.rst`` (R08, R09 and the first sign-off run S1) and
``handoff_views.rst`` (the checks of the hand-off views on R18, and the cause of their two
pessimistic ports on S12's layout), ``r18_r19_closure.rst`` (R18 to R20 and S3 to S7),
``s8_s13_whole_runs.rst`` (S8 to S13), ``r21_r27_release_1_1.rst`` (R21 to R27 and S14 to S19),
``r28_r34_release_1_2.rst`` (T1 to T5, R28 to R34 and S20 onwards) and ``m01_mutant_bench.rst`` and
``m02_mutants.rst`` (the mutant runs).
