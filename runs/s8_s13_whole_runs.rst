S8 to S13: whole sign-off runs from a clean checkout
====================================================

From S8 on, sign-off runs only as ``make signoff`` on a fresh clone with an empty build folder, so
each run rebuilds the block from its committed files, runs the project's own checks beside the
sign-off command, and judges the database that is handed off (the ECO stage ``9_eco``). Each
whole run was paired with a ``--release`` run on the same build, in its own output folder.

===  ===========  =========  ================================================================================
run  commit       kind       outcome
===  ===========  =========  ================================================================================
S8   ``9ab02d0``  whole run  ended by the machine's shutdown without a verdict, after 23 groups passed
S9   ``9ab02d0``  release    ended by the same shutdown without a verdict, every group up to drc passed
S10  ``6549bfb``  whole run  ended by the same shutdown during the timing audit
S11  ``6549bfb``  release    ended by the same shutdown during the timing audit
S12  ``6549bfb``  whole run  SIGNOFF PASS with 28 groups passed, and make signoff fails on the RC correlation
S13  ``6549bfb``  release    SIGNOFF FAIL on one item of record, with 28 groups passed
===  ===========  =========  ================================================================================

The build is repeatable
-----------------------

In S8 and S10 the flow rebuilt the block from a clean clone in 13 and 18 minutes, and the routed
DEF and the ECO stage's DEF were byte for byte those of R20. The figures of R20 and S7 therefore
describe the layout that these runs judge.

S8 and the time-out of the timing audit
---------------------------------------

The groups ``constrained``, ``clocks``, ``sdc`` and ``exceptions`` rest on a timing audit that
searches the paths of each of the 4,194 ports alone, once before and once after the exceptions, in
one thread. Commit ``9010500`` took search times of 1.9 s in the functional mode and 3.5 s in the
shift mode from run S4, projected 4.5 and 8 hours a mode, cut ``patience`` to 1.5 and listed the
four groups as a fault of the sign-off command. Those times had been read while other runs shared
the machine, and the projection was wrong. In S8, with only its own run and checks on the machine,
the audit covered 2,702 ports of its first pass in 55 minutes in the functional mode (1.22 s a
search) and 2,429 in 51.5 minutes in the shift mode (1.27 s). Two passes over 4,194 ports then take
about 2.9 hours a mode, and the modes run side by side. Commit ``6549bfb`` set ``patience`` back to 6
and took the four rows off the pending list again, since the sign-off command can judge them within
a whole run.

Before the shutdown S8 had passed the groups lock, size, placement, structure, design, grid,
crossings, rtl, lvs, equiv, parasitics, electrical, slack, corners, coverage, macros, bench, power,
routing, ir, gatesim, drc (82 minutes) and mutants (89 minutes), with frozen, rebuilt and antenna not
applicable. Its audit was still in its time-out window of 90 minutes when the machine was shut down,
and no verdict line was read. The run's folder was lost with the machine.

Beside it the project's own checks passed: the scan shift through all 17 chains, the four-state
simulation, the SLVT share (0% of 101,806 cells), the floorplan check, the constraint check of both
modes (``make check-constraints``) and the early sign-off run on the handed-off layout
(``make signoff-early-final``, ``SIGNOFF PARTIAL`` with sdc, constrained and exceptions passed, in
9 minutes alone and 15 with S8 beside it). The RC correlation failed as on R20 (mean absolute
error 2.10%, one path at +13.5%), which is its pending row.

Runs S10 and S11
----------------

S10 and S11 were ``make signoff`` and ``--release`` at commit ``6549bfb``, started on a fresh clone.
The flow finished in 18 minutes with the ECO DEF identical to R20's, and both runs were in their
timing audits when the machine was shut down. Neither left a verdict.

A dry run of CI on a clean clone of commit ``742e8c0`` (empty HOME, as ``.ci/run`` runs it) passed
its 14 steps in 1,592 s.

S12 and S13
-----------

S12 is ``make signoff`` at commit ``6549bfb`` on a fresh clone with an empty build folder, started
at 10:13, and S13 is ``signoff run signoff/vpt.toml --release -j 4`` on the same build in its own
output folder, started once the GDS was written. The flow took 16 minutes. Its figures equal R20's
to the last digit, as do sign-off's slack, drop and power against S7, and a second clone of the
same commit built for the hand-off checks wrote the same ECO DEF byte for byte.

S12 ended after 4 hours 7 minutes, 3 hours 51 minutes of it in the sign-off command::

   PASS  slack        36 of 36 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 4877 s
   PASS  mutants      2 of 2 items passed, 5285 s
   PASS  exceptions   3 of 3 items passed, 13861 s
   PASS  clocks       16 of 16 items passed, 13864 s
   PASS  constrained  19 of 19 items passed, 13864 s
   PASS  sdc          21 of 21 items passed, 13874 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of S7 on R20 (setup +11.4 ps at SS, hold +1.1 ps at FF, VDD 1.91% and VSS
2.29% of drop, 330.1 mW on the workload at TT), and ``--record`` wrote ``runs/signoff.csv`` with
the audit's four figures added (111,917 timed endpoints, 13 exceptions over 2,486 endpoints, the
longest bound 0.714 ns). ``make signoff`` exited non-zero, because the project's RC correlation
check failed on its one path, as listed in ``signoff/pending``.

The project's own checks beside S12::

   scan_shift: all 17 chains shift at their length and polarity
   four_state: no control output unknown after either reset (RTL and gates)
   Vt share                    cells 101806, vt_LVT 101779 100.0%, vt_SLVT 0 0.0%
   floorplan check             0 checks failed (die 246.94 x 154.44 um, utilization 60.0%)
   constraints, func and shift PASS (unconstrained endpoints 0, inputs without a delay 0)
   early sign-off, final DEF   SIGNOFF PARTIAL, exceptions, constrained and sdc passed in 14 minutes
   rc_correlation: FAIL        mean absolute error 2.10%, worst +13.50% (rq_valid[4] to a clock-gate enable)
   stage_margins: PASS         placement -3.3, clock tree -9.7, global route -1.3 ps from sign-off's +11.4 ps

The timing audit searched 4,081 ports in each mode, before and after the exceptions. Beside S13's
audit and the other groups, a search took about 1.6 s in the first pass of the functional mode,
0.9 s in its second pass, and about 2.9 s in the second pass of the shift mode, whose crossings are
bounded by lists of registers.

S13 passed 28 groups, the four of the timing audit among them, and failed on one item of
``record``::

   PASS  exceptions   3 of 3 items passed, 13016 s
   PASS  clocks       16 of 16 items passed, 13017 s
   PASS  constrained  19 of 19 items passed, 13018 s
   PASS  sdc          21 of 21 items passed, 13022 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL vpt (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The four figures are the audit's own. The ``runs/signoff.csv`` of commit ``6549bfb`` was written by
S7, which left the audit out, and S13 was started beside S12 rather than after it, so it read that
file before S12's ``--record`` had added them. This is an error in the order of the two runs, not
in the block. The release run must follow the recording run. No second release run was started,
because it takes three and a half hours.

After S12 a dry run of CI on a clean clone of commit ``c456110``, which changes only documents,
comments and the pending list's wording against ``6549bfb``, passed its 14 steps in 1,738 s, and
its routed DEF was byte for byte S12's. A second dry run at ``5a3fe69``, which adds this record,
passed in 1,636 s with the same DEF.

Not run: a second release run after S12, and the hand-off checks on S12's own build folder. The
hand-off checks ran on a second clone of ``6549bfb`` whose ECO DEF is byte for byte S12's.
