R21 to R27: the layouts of release 1.1
======================================

Release 1.1 changes no function. Its layouts apply the hold list to every hold repair, keep a hold
margin at FF for a chip-level analysis, and time the stages before routing on a layer RC fitted to
what the global-route estimate charges. Each run below was built by ``make eco`` (or a stage of it)
from the working tree of the commit that follows it, with the thread counts of the flow.

===  ================================================  ==========  =============================================
run  change against the run before                     stage       outcome
===  ================================================  ==========  =============================================
R21  hold list applied as it stood (``BUFx2``),        global rt.  11,562 and 6,490 hold buffers (1,316 um2) at
     hold margins 7 ps at global route and ECO                     the clock tree and global route; stopped
R22  hold list of the delay cells ``HB1xp67`` to       ECO         5,689 and 6,043 buffers (787 um2); the ECO
     ``HB4xp67`` and ``BUFx2``                                     added 1,545 and its one router call left 33
                                                                   violations
R23  layer RC at step 1.45 of the new fit, on R20's    ECO         router left 111 violations; three paths past
     flow                                                          -10% in the correlation
R24  R22 with a global-route hold margin of 10 ps and  ECO         clean; setup +13.2 ps, hold at FF +8.4 ps
     the router called again after the ECO
R25  layer RC at step 1.17, on R20's flow              ECO         clean; correlation passes (1.73%, none over
                                                                   10%); setup +6.6 ps after the ECO
R26  R24 and R25 together                              ECO         clean; setup +12.2 ps and hold +9.3 ps after
                                                                   the ECO, but -4.0 and -1.1 ps on the routed
                                                                   block before it
R27  global-route margins of 10 ps (setup) and 13 ps   ECO         clean; routed block setup +15.9 ps and hold
     (hold), ECO setup margin 2 ps                                 +4.8 ps, after the ECO +15.9 and +8.6 ps;
                                                                   correlation fails on one path (+10.95%)
===  ================================================  ==========  =============================================

S14 and S15 are sign-off runs on R24 with ``--only slack,electrical`` and ``--only drc``, each in
its own output folder.

The hold list
-------------

Until 1.0 the technology set-up read the hold list (``BUFx2``) but no stage passed it to the hold
repair, which chose ``BUFx2``, ``BUFx4`` and ``BUFx3`` on its own. ``repair_hold`` in
``flow/tech.tcl`` now bars every buffer outside the list while a hold repair runs. With ``BUFx2``
alone (R21) the clock tree stage added 11,562 buffers (843 um2), against 8,963 in R20, since a
``BUFx2`` gives less delay than the ``BUFx4`` that it replaced on the longer chains. The kit's
delay cells give more delay for their area, and the platform bars them with every other cell whose
drive is below 1. With ``HB1xp67`` to ``HB4xp67`` and ``BUFx2`` in the list (R22), the clock tree stage added
5,689 buffers (415 um2) and global route 6,043 (372 um2):

==========================  ==========  ==========  ==========
Hold buffers                R20         R21         R22
==========================  ==========  ==========  ==========
clock tree                  8,963       11,562      5,689
global route                4,256       6,490       6,043
area of both (um2)          n/a         1,316       787
==========================  ==========  ==========  ==========

R20's figures are its hold repairs' own counts (the two stages' logs). R20's stage reports give no
area. Its ECO netlist has 14,092 cells named as hold buffers over all three stages, 8,763
``BUFx2``, 5,311 ``BUFx4`` and 18 ``BUFx3``, 1,182 um2 in all.

Sign-off's ``drc`` group passed on R24 with its delay cells (S15, 3 of 3 items, 1,736 s), and
``electrical`` passed 13 of 13 items (S14).

Hold margin at FF
-----------------

The ECO stage now repairs hold to 7 ps at FF: 5 ps beyond the hold uncertainty for a chip-level
flat analysis, as the reason in ``flow/settings.tcl`` says, and 2 ps for the flow reading hold better
than sign-off (1.2 ps on R20). In R22 the global route stage repaired hold to 7 ps as well. The
routed block read +6.6 ps at FF, and the ECO stage then added 1,545 buffers for the ends between
0 and 7 ps. Its router stopped after one call with 33 violations over the east dirty column
(shorts and spacing on M4 to M6 near x = 208 um).

R24 raised the global-route margin to 10 ps and lets the ECO stage call the router again from its
own wires, up to the same six calls as the routing stage. The routed block read +4.3 ps at FF, the
ECO stage added 1,409 buffers (all but two ``HB1xp67``) and routed clean, and its timing read setup
+13.2 ps and hold +8.4 ps at FF. S14 on R24 read setup +12.4 ps at SS and hold +6.2 ps, the worst
over both modes and every corner, so sign-off kept the 5 ps.

RC correlation, fifth attempt
-----------------------------

The four earlier attempts fitted the layer RC to each net's routed length, while the estimate before
routing charges its own lengths. Measured on R20 by pricing one layer at a time
(``scripts/guide_lengths.tcl``), the estimate charges capacitance on 19% more length than was
routed and resistance on about the routed length, and these lengths rebuild it to within 6e-5 fF
and 0.016 kohm on every one of 102,930 nets. The fit now uses those lengths and only the 5,706 nets
of the 2,000 compared paths, on which the PDK's values read 4.8% high in capacitance and 8.7% high
in resistance. A first fit on all nets was worse (mean +3.08%, 9 paths over 10%). The step range now
runs from -1 to 2, below the PDK's values too. Steps below 0 only made the paths more pessimistic
(at -1, 4 paths over 10%, worst +16.75%, by the linear model).

Trials on R20's route (each a real trial of the global-route estimates):

=============  ========  ========  ===========  =================
Step           Mean      Mean abs  Over 10%     Worst
=============  ========  ========  ===========  =================
0 (PDK)        +1.90%    2.10%     1            +13.50%
1.00 (fit)     +1.39%    1.66%     1            +10.26%
1.17           +1.30%    1.60%     0            +9.70%
1.45           +1.16%    1.50%     0            +8.81%
=============  ========  ========  ===========  =================

Chosen on R20 alone, the widest-margin step was 1.45. R23, built with it, was routed with 111
violations, and on its extraction (taken with the faults allowed) three paths fell past -10%
(worst -12.0%): long buffered nets in ``u_dirty.u_scan`` and ``u_pipe`` extracted 15 to 27% above
their estimate. With the trials of both routes, only steps from 1.10 to 1.20 keep every path
within 10% on both, and the generator writes 1.17. R25, built on it from R20's flow, routed clean
and passed the correlation: mean +1.50%, mean absolute 1.73%, worst -9.76%
(``l2_req_addr[8]``, 113.8 ps extracted and 102.7 ps estimated), none over 10%. Its setup after the
ECO was +6.6 ps against R20's +12.4 ps, and global route read 11.3 ps above the routed WNS, where
R20's read 1.0 ps below it.

The margin is thin. On any one route the errors span about 17 points of the 20-point window. Long
top-layer wires in open space, such as ``rq_valid[4]``'s, want less capacitance per um, and the
buffered nets in the crowded dirty-scan area, which extract at up to 0.23 fF per routed um, want
more. No one value per layer follows both.

R26: both together
------------------

R26 joins R24 and R25. After the ECO it read setup +12.2 ps and hold +9.3 ps at FF with a clean
route, but the routed block before the ECO read setup -4.0 ps (one end) and hold -1.1 ps at FF.
Global route had read +4.3 ps and +10.0 ps. The hold ends are port registers: ``rq_x[103]`` into
``u_pipe.g_front[4].u_lane.u_s0.q[166]``, whose clock arrives at 204.5 ps against the mean of
171.6 ps from which the port's delay counts, so the routed block lost 11.1 ps of hold there against
global route. R27 raises the global-route margins to 10 ps for setup and 13 ps for hold, so that
the routed block meets both before the ECO, and the ECO's setup margin to 2 ps, since the flow read
setup 1.0 ps (R20) and 0.8 ps (R24) better than sign-off.

R27: the layout of release 1.1
------------------------------

R27 is commit ``08fc337`` built by ``make eco``. Global route read setup +4.1 ps (14.1 ps as timed,
less its 10 ps margin) and hold +12.9 ps at FF, with an overflow of 2. The routed block read setup
+15.9 ps and hold +4.8 ps at FF with no router violation, so it meets both before the ECO stage. The
ECO stage added 1,236 hold buffers (all ``HB1xp67``), routed clean and read setup +15.9 ps and hold
+8.6 ps at FF.

==========================  ===========  ===========  ===========  ===========
Hold buffers                clock tree   global rt.   ECO          all
==========================  ===========  ===========  ===========  ===========
``HB1xp67``                 2,902        6,662        1,236        10,800
``HB2xp67``                 1,594        850          0            2,444
``HB3xp67``                 1,313        124          0            1,437
``HB4xp67``                 697          48           0            745
``BUFx2``                   16           8            0            24
``BUFx3``                   0            29           0            29
buffers                     6,522        7,721        1,236        15,479
area (um2)                  472.6        469.4        72.1         1,014.1
==========================  ===========  ===========  ===========  ===========

Against R20's 14,092 hold buffers of 1,182 um2 with no margin, R27 has 15,479 of 1,014 um2 with a
margin of 7 ps at FF.

The RC correlation on R27's route fails on one path: mean +1.20%, mean absolute 1.49%, worst
+10.95% (``l2_fill_valid`` to ``u_pipe.u_l2_link.beat_waiting[13]``, 182.9 ps extracted and
202.9 ps estimated). Four of that path's nets carry 16 to 51% more capacitance in the estimate than
in the extraction (8.2, 4.6, 4.2 and 1.9 fF against 7.1, 3.7, 3.3 and 1.2 fF), while their
resistance agrees to within 7%. These are the lone wires that want less capacitance per um, the
opposite end of the spread from the crowded dirty-scan nets. The errors span 17.5 points on R20
(at the written step), 17.4 on R25, 14.8 on R26 and 18.9 on R27, against a window of 20, so which
path falls outside changes with the layout, and R27 has one. An estimate that reads the extraction rules instead of the layer RC,
tried once on R27's global route, read worse: mean +2.13%, mean absolute 2.23%, 2 paths over 10%.

Where the hold between registers comes from
-------------------------------------------

R20's hold repairs added 6,216 buffers on data between registers (with the count that adds up,
below). Their ends were timed at FF on R20's clock tree and global-route databases with placement
parasitics. Nearly all run between successive stages of the lane pipelines in ``u_pipe``, each stage
behind its own clock gate: at the clock tree stage both registers sit behind clock gates in 2,623
of 2,626 paths, always two different gates. The largest pairs are ``u_coalesce`` stage 4 to
stage 5 (518 ends) and stage 5 to stage 6 (405), and the four front stages (320 to 374 ends each).
The capture clock arrives a median 9.6 ps after the launch clock (6 to 14 ps for the middle 80%).
The clock derates add about 18 ps, and the common path gives back only 7.3 ps, because the two
gates' branches part about 70 ps from the root. The hold check thus sees about 20 ps of skew plus
the 8 ps of uncertainty on paths that go straight from one flop to the next. All are core clock to
core clock, and none involves the fabric clock or the SRAM leaf buffers. A next release can work at
that cause by clocking successive stages' gates from one branch.

The old hold buffer count
-------------------------

The 1.0 table's rows did not add up to its totals (8,968 against 8,963 at the clock tree, 4,520
against 4,867 at global route). The count was run again on R20's databases and reproduced both
reports byte for byte. At the clock tree, the 5 extra are buffers shared by two chains and counted
in both. At global route the names were taken before the setup repair that runs between the two
hold repairs, so the total held that repair's 611 rebuilt gates: 365 of them fell in no row, and
the rows counted 18 cells twice. A cell driving only an output port, the second cause that the
notes named, accounted for none. R20's hold repairs thus added 8,963 and 4,256 buffers, 13,219 in
all, not 13,830. The stages now take the names around each hold repair alone and count each buffer
once, by the first load past its chain, so the rows add up by construction. Run on R20's databases,
that count gives 597, 637, 4,313, 2,880 and 536 at the clock tree and 243, 250, 137, 3,336 and 290 at
global route (SRAM inputs, scan inputs, data from ports, data between registers, other ends).

S16: the whole run on R27
-------------------------

S16 is ``make signoff`` at commit ``08fc337`` on a fresh clone with an empty build folder, started at
20:14. The flow rebuilt R27 in 20 minutes, and its routed DEF and ECO DEF are byte for byte those of
R27. The sign-off command started at 20:34. By 23:19 it had passed 23 groups, with rebuilt, frozen
and antenna not applicable::

   PASS  lvs          7 of 7 items passed, 562 s
   PASS  equiv        6 of 6 items passed, 870 s
   PASS  coverage     3 of 3 items passed, 1192 s
   PASS  electrical   13 of 13 items passed, 1376 s
   PASS  slack        36 of 36 items passed, 1381 s
   PASS  bench        16 of 16 items passed, 2270 s
   PASS  power        4 of 4 items passed, 2970 s
   PASS  ir           2 of 2 items passed, 3551 s
   PASS  routing      6 of 6 items passed, 3647 s
   PASS  gatesim      24 of 24 items passed, 4432 s
   PASS  drc          3 of 3 items passed, 5330 s
   PASS  mutants      2 of 2 items passed, 5677 s

(lock, size, structure, placement, design, grid, crossings, rtl, parasitics, corners and macros
passed too.) The timing audit behind exceptions, clocks, constrained and sdc was then in its second
pass: 2,482 of 4,081 ports in the functional mode, at about 22 ports a minute, and 825 of 4,084 in
the shift mode, at about 21 a minute (2.9 s a search, as in S12). The shift mode thus needed about
two and a half hours more, past the time at which release 1.1 was landed, so S16 gave no verdict,
``--record`` did not rewrite ``runs/signoff.csv``, and the release run was not started.

Sign-off's worst slack by mode and corner, read from the endpoint tables of S16's slack group (the
same tables gave S12's figures to the last digit), in ps:

=====  =========  =========  =========  =========  =========  =========
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
=====  =========  =========  =========  =========  =========  =========
func   +19.6      +100.5     +145.2     +32.6      +19.5      +6.3
shift  +462.5     +543.4     +587.1     +32.6      +19.5      +6.3
=====  =========  =========  =========  =========  =========  =========

Hold at FF keeps 6.3 ps beyond the uncertainty, above the 5 ps that release 1.1 aims for, while the
ECO stage had read 8.6 ps, so the flow read hold 2.3 ps better than sign-off here. Setup at SS is
+19.6 ps against S12's +11.4 ps. The drop is 1.91% on VDD and 2.29% on VSS, as in S12. The power
group's per-instance table puts the standard cells at 51.2 mW on the workload at TT, against
53.3 mW in S12's, and the macros at the same 176.8 mW. The total that the report states was not yet
written.

The project's own checks beside S16::

   scan_shift: all 17 chains shift at their length and polarity
   four_state: no control output unknown after either reset (RTL and gates)
   Vt share                    cells 104008, vt_LVT 103981 100.0%, vt_SLVT 0 0.0%
   floorplan check             0 checks failed (die 246.94 x 154.44 um, utilization 60.0%, 67.2% with taps)
   constraints, func and shift PASS
   early sign-off, final DEF   SIGNOFF PARTIAL, exceptions, constrained and sdc passed in 16 minutes
   rc_correlation: FAIL        mean absolute error 1.49%, worst +10.95% (l2_fill_valid to beat_waiting[13])

The stage margins run after the sign-off command and were not reached. Against the slack group's
+19.6 ps, placement, the clock tree and global route read +17.9, +2.0 and +4.1 ps, within the 20 ps
of the plan.

A dry run of CI on a clean clone of commit ``62823a6`` (``08fc337`` and R27's record) passed its 14
steps in 1,393 s beside S16's flow, and its routed DEF is byte for byte S16's. A second one at
``c349610``, which adds this record, passed in 1,263 s beside S16's audit with the same DEF.

Not run: S16's verdict, the clocks group (which only the whole run's audit gives; the early run
leaves it out), ``make stage-margins``, the release run, and the generated tables of power, clocks,
margins and pins, which need S16's report.

S17: the recording whole run of release 1.1
-------------------------------------------

S17 is ``make signoff`` at commit ``f390eea`` (``08fc337`` with documents and records only changed)
on a fresh clone with an empty build folder, started at 00:03 with nothing else running on the
machine. The flow rebuilt R27 in 16 minutes; its routed DEF (``2140673b``) and ECO DEF
(``b5a2c84c``) are byte for byte those of R27 and S16. The sign-off command ran from 00:19 to 04:19
(14,423 s) and ended in SIGNOFF PASS::

   PASS  slack        36 of 36 items passed, 1672 s
   PASS  bench        16 of 16 items passed, 1751 s
   PASS  routing      6 of 6 items passed, 2844 s
   PASS  gatesim      24 of 24 items passed, 4359 s
   PASS  drc          3 of 3 items passed, 4638 s
   PASS  mutants      2 of 2 items passed, 4967 s
   PASS  exceptions   3 of 3 items passed, 14413 s
   PASS  clocks       16 of 16 items passed, 14415 s
   PASS  constrained  19 of 19 items passed, 14415 s
   PASS  sdc          21 of 21 items passed, 14423 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lock, size, placement, structure, design, grid, crossings, equiv, lvs, rtl, coverage,
parasitics, electrical, corners, macros, power, ir and goals passed too.) The mutants group
passed with the two survivors that ``m02_mutants.rst`` lists (10 and 16), as before. The timing
audit ran from 00:46 to 04:19 and searched 4,081 ports in the functional mode and 4,084 in the shift
mode, before and after the exceptions; in the shift mode's second pass the pass-through's inputs
took about 3.3 s a search, and its outputs far less.

S17's figures against S12's (release 1.0) from the two reports:

=================================================  ==================  ==================
Figure                                             S12 (R20)           S17 (R27)
=================================================  ==================  ==================
setup, func, SS / TT / FF (ps)                     +11.4 / +96.1 /     +19.6 / +100.5 /
                                                   +141.2              +145.2
setup, shift, SS / TT / FF (ps)                    +474.9 / +552.1 /   +462.5 / +543.4 /
                                                   +593.1              +587.1
hold, both modes, SS / TT / FF (ps)                +25.5 / +12.1 /     +32.6 / +19.5 /
                                                   +1.1                +6.3
power on the workload, TT (mW)                     330.1               328.0
of it the SRAM macros (mW)                         276.8               276.8
static drop, VDD / VSS (%)                         1.91 / 2.29         1.91 / 2.29
clock skew at the registers (ps)                   29.8                43.2
port registers off the mean arrival, SS (ps)       17.7                26.1 (limit 35.7)
clock slew (ps)                                    30.4                36.8 (limit 60)
standard-cell area (um2)                           14,969.9            14,859.3
placed cells                                       101,779             103,981
wire length (m)                                    1.165               1.166
timed endpoints, exceptions, excepted endpoints    111,917, 13, 2,486  111,917, 13, 2,486
=================================================  ==================  ==================

The slack figures equal those that S16's slack group gave for the same layout. The clock tree of
R27 is built on the new layer RC and reads 13 ps more skew at SS than R20's; the clocks group,
which bounds the port registers' distance from the mean arrival and the clock slew, passed. The generated clock table of the integration notes now gives R27's arrivals.

``--record`` rewrote ``runs/signoff.csv``: cell area, hold and setup slack, power and wire length
changed against release 1.0's, the audit's four figures are the same.

The project's own checks beside S17::

   scan_shift: all 17 chains shift at their length and polarity
   four_state: no control output unknown after either reset (RTL and gates)
   Vt share                    cells 104008, vt_LVT 103981 100.0%, vt_SLVT 0 0.0%
   floorplan check             0 checks failed (die 246.94 x 154.44 um, utilization 60.0%, 67.2% with taps)
   constraints, func and shift PASS
   early sign-off, final DEF   SIGNOFF PARTIAL, exceptions, constrained and sdc passed in 16 minutes
   rc_correlation: FAIL        mean absolute error 1.49%, worst +10.95% (l2_fill_valid to beat_waiting[13])
   stage_margins: PASS         placement -1.7, clock tree -17.6, global route -15.5 ps from sign-off's +19.6 ps

``make signoff`` exited with status 2, on the RC correlation alone, as ``signoff/pending`` lists.
The whole target took 4 hours 16 minutes.

``make doc-tables TABLE_RUN=R27 TABLE_SIGNOFF_RUN=S17`` on S17's build regenerated the tables of
clocks, power, margins, pins, supply pins, outline, macros and scan. The margins table marks the ECO
stage's setup margin ``2 (run: 0)``: the ECO stage repairs setup to 2 ps, but writes its summary's
setup WNS as timed (15.9 ps) rather than less the margin as the stages before routing do, so the
table's check of the margin has nothing to compare there. This is a gap in the ECO stage's summary,
not in its repair, and is left for the next change to the flow.

A dry run of CI on a clean clone of commit ``6f88af4`` (S17's ``runs/signoff.csv`` and the
regenerated tables) passed its 14 steps in 1,275 s after S17 had ended, and its routed DEF is byte
for byte S17's.

Not run: the release run. It must follow this recording run and takes about four hours, which did
not fit in the session after S17 ended.

S18 and S19: the release runs of release 1.1
--------------------------------------------

S18 was ``signoff run signoff/vpt.toml --release -j 4 --out build/signoff/release`` on a fresh
clone of commit ``057eadb`` (S17's ``runs/signoff.csv`` and records), whose rebuilt routed DEF
(``2140673b``) and ECO DEF (``b5a2c84c``) are S17's byte for byte. It started at 05:30, and a dry
run of CI ran beside it for part of its time. By 09:03 every group that it had ended had
passed, among them slack (1,887 s), bench, routing (3,475 s), gatesim (4,930 s), drc (5,209 s),
mutants (5,548 s, with the survivors 10 and 16 as before), rtl and coverage, and the timing audit
had finished the functional mode's second pass and reached 2,501 of 4,084 ports in the shift
mode's. The machine was then shut down, and S18 ended without a verdict.

S19 is the same command on a fresh clone of commit ``dff0705`` (S17's records, with the ECO
summary's change below), with an empty build folder and nothing else running on the machine. The
flow rebuilt R27 from 09:42 to 09:50; its routed DEF (``2140673b``) and ECO DEF (``b5a2c84c``) are
again S17's byte for byte. The sign-off command ran from 09:50 to 11:30 (6,022 s) and ended in
SIGNOFF PASS with 29 groups passed::

   PASS  slack        36 of 36 items passed, 731 s
   PASS  bench        16 of 16 items passed, 1454 s
   PASS  gatesim      24 of 24 items passed, 2240 s
   PASS  drc          3 of 3 items passed, 2311 s
   PASS  mutants      2 of 2 items passed, 2555 s
   PASS  exceptions   3 of 3 items passed, 6009 s
   PASS  clocks       16 of 16 items passed, 6010 s
   PASS  constrained  19 of 19 items passed, 6010 s
   PASS  sdc          21 of 21 items passed, 6014 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(lock, size, placement, structure, grid, design, equiv, lvs, crossings, rtl, parasitics,
electrical, corners, coverage, macros, power, ir and routing passed too.) The report marks the run
as a release run with no check left out. The mutants group passed with the survivors 10 and 16 that
``m02_mutants.rst`` lists. The record group compared the run's figures with ``runs/signoff.csv`` as
S17 wrote it: no figure was missing on either side, and each of the 17 figures equals the recorded
one (setup +19.55 ps and hold +6.34 ps, power 328.05 mW, cell area 14,859 um2, wire length
1.1662 m, 74,164 synthesized cells, 111,920 timed endpoints, 13 exceptions and 2,486 excepted
endpoints among them), inside the tolerance that the report gives for each. Setup and hold at every
corner and in both modes, the drop (2.29% on VSS), the skews and the clock slew in its report are
S17's too.

S19 took 1 hour 40 minutes of sign-off and 8 minutes of flow, against S17's 4 hours 0 minutes and
16 minutes on the same layout, and its slack group ended at 731 s against 1,672 s. No figure
differs, so the difference is the speed of the machine that ran it.

The ECO stage's summary
~~~~~~~~~~~~~~~~~~~~~~~

Commit ``9fcb209`` closes the gap that S17's record left in the ECO stage's summary: ``flow/eco.tcl``
now writes the summary's setup WNS less the ECO setup margin of 2 ps, as the stages before routing
do, and the timed figure beside it. The ECO stage rerun on S17's build gave its DEF, netlist and
parasitics byte for byte (the GDS differs only in the date stamps of its structures), and the
summary reads 13.9 ps less the margin (15.9 ps timed). Commit ``dff0705`` regenerated the margins
table's ECO row from it with ``scripts/margin_table.py`` against S17's report: margin 2 ps, stage
+13.9 ps against sign-off's +19.6 ps, -5.7 ps off. ``make stage-margins`` reads only placement,
the clock tree, global route and the final stage, so its verdict is unchanged.

A dry run of CI on a clean clone of ``dff0705`` passed its 14 steps in 1,425 s beside S18, and its
routed DEF is S17's byte for byte.
A dry run of CI on a clean clone of ``bb2f35c``, the commit that records S19, passed its 14 steps in
537 s on S19's machine, alone on it, and its routed DEF is again S17's byte for byte.
