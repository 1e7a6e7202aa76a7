# bazaar-vpt

`vpt` is the shadow-map virtual page table and residency addresser of one GPU raster backend. Each
core clock it takes a depth quad on each of its lanes, picks one of 16 clipmap levels from the
quad's distance to its view's origin, looks the virtual page up in eight direct-mapped page-entry
banks, and sends the quad on with a tiled physical address. Misses fetch their page-table entry
from L2 and wait in a 64-quad replay buffer, every quad that leaves marks its 1 KiB tile in a
per-page dirty mask, and a dirty scan streams the masks out at the end of a pass. A 1,024-bit
color write bus passes through in exactly two clocks. The block is built for ASAP7 at 1.4 GHz
(SS, 0.63 V, 100 C) with 27 SRAM macros. Release 1.2 (commit `1017d46`, layout R34) clocks every
register group from copies of its clock gate that stand at the leaves of the clock tree, and puts the
scan chains in the order of their clock leaves. It needs 7,498 hold buffers (508.9 um2) where
release 1.1 needed 15,479 (1,014.1 um2), with more hold margin at FF (+10.8 ps against +6.3 ps).
Its whole sign-off run S22, made by `make signoff` from a clean checkout, ended in SIGNOFF PASS
with 28 groups passed and wrote `runs/signoff.csv`, and the release run S23 that followed it on
the same layout ended in SIGNOFF PASS with 29 groups passed, its figures equal to the record. The
specification's RC correlation target is
still missed on two of its 2,000 paths, so `make signoff` fails on that check and the block is not
counted as signed off.

![layout of release 1.2](runs/vpt_layout.png)

The handed-off layout of release 1.2 (run R34), drawn by `make picture`: the standard cells
coloured by RTL unit and the 27 macros outlined. The page-entry banks (B) stand in the centre with
the replay files (R) east of them, and the dirty-mask banks (D) stand in two columns against the
side strips, where the pass-through's cells run. Requests enter north and translated writes leave
south.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the plan, with pipeline, floorplan, clocking, power and flow |
| `doc/interface.rst` | ports, registers and behaviour, fully enough to verify from |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/flow_data.rst` | the technology set-up, cell lists, RC correlation and stage margins, for the blocks that follow |
| `doc/integration.rst` | outline, pins, macros, layers, clocks, resets, port budgets, power, scan and rate, for chip integration |
| `model/README.rst` | the Murphi models of the miss, fill and replay rules |
| `tb/README.rst` | the testbench and its runs |
| `runs/runs.rst` | every run that decided something, with a record of each |
| `tools/README.rst` | the tools behind synthesis, the router, the simulator and equivalence, with versions |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs two lanes side by side. The
function lane runs the sign-off command's lock, design, bench and coverage groups, then its mutants.
The flow lane runs synthesis with the cell-count check, placement, the clock tree, global and
detailed routing at full size, the early sign-off checks on the synthesized netlist and the placed
layout, the floorplan check, the route check (`make check-route`: constraints that match nothing,
unconstrained endpoints, illegal cells and macros, unconnected supplies, unrouted or open nets, and
router violations or negative slack that `signoff/pending` does not list), the four-state and
scan-shift simulations, the equivalence of the routed netlist with the RTL, and the check that each
of the project's own checks fails on a bad input.

Other targets: `make synth`, `make place` and the later stages to `make final` (the GDS), `make eco`,
`make handoff`, `make handoff-checks` (each hand-off view against the layout),
`make model` (the Murphi models, outside CI), `make check-floorplan`, `make rc-correlation`,
`make stage-margins`, `make check-constraints`, `make signoff-early-final`, `make hold-skew`
(where launch and capture clocks part on the register-to-register hold paths of one stage's
database), `make doc-tables`
(the generated tables of the flow data and the integration notes) and `make picture PICTURE_RUN=NAME`
(`runs/vpt_layout.png`, the handed-off layout with its cells coloured by RTL unit and the run named
in the caption). `python3 scripts/power_shares.py build/signoff/NAME` splits a sign-off run's power
by class of cell (macros, clock gates, clock buffers, hold buffers and the rest).

The project needs the sign-off command `signoff` (configured in `signoff/vpt.toml` with the locked
limits in `signoff/vpt.limits.toml`), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, KLayout's Python module, rumur for `make model`, and the tools listed in
`tools/README.rst`. Only a sign-off run that ends in SIGNOFF PASS signs the block off.

## Targets and results

Figures of release 1.2: layout R34 (commit `1017d46`) and its whole sign-off run S22, which `make
signoff` made from a clean checkout of that commit, unless a row says otherwise. Rows from release
1.1 name S17 (layout R27). Run names refer to `runs/runs.rst`.

| target | required | measured | source |
|---|---|---|---|
| setup WNS, func, SS / TT / FF at 714 ps | 0 or better | +19.0 / +103.5 / +146.4 ps | S22 slack |
| setup WNS, shift, SS / TT / FF at 10 ns | 0 or better | +457.0 / +545.6 / +591.5 ps | S22 slack |
| hold WNS, both modes, SS / TT / FF | 0 or better | +27.0 / +18.3 / +10.8 ps | S22 slack |
| electrical (slew, capacitance, fanout) | the PDK's and the SDC's limits | pass | S22 electrical |
| constraints (constrained, sdc, exceptions) | pass | pass | S22 constrained, sdc and exceptions |
| clocks | pass | pass: port registers at most 16.8 ps off the mean arrival (limit 35.7), clock slew 31.9 ps (limit 60) | S22 clocks |
| hit throughput | 100 quads per 100 lane-clocks | 100 | S22 bench |
| hit latency | at most 10 clocks | 10 | S22 bench |
| streaming page after its fill | at least 80 | 91 | S22 bench |
| RTL coverage, mutants | sign-off's bars | pass | S22 coverage and mutants |
| lanes | 4 to 10, nearest 80,000 placed cells | 5 (82,119 placed cells without taps, R07) | R03 to R07 |
| synthesized cells | at most 110,000 | 74,164 as sign-off counts (the netlist is byte for byte release 1.0's) | S22 size |
| cells of the netlist handed off | at most 160,000 | 96,450 (27 macros, 20,448 flops, 1,518 clock gates) | `make slvt-share` in S22 |
| SLVT share | at most 35% of cells | 0% (LVT only) | `make slvt-share` in S22 |
| hold buffers (release 1.2's target) | at most 7,700 and 510 um2 | 7,498, 508.9 um2 | R34's stage reports |
| macros | 27, fixed, R0 or MY | 27 | S22 macros |
| outline | 1.6:1, long side east-west, die at most 38,140 um2 | die 246.942 x 154.440 um (38,137.7 um2) | floorplan check in S22 |
| utilization at floorplan | 60% | 60.0% (67.2% after placement, taps included) | floorplan check in S22 |
| layers | signals to M7, supply pins on M9 | signals M2 to M7, supply M1, M2 and M5 to M9 | S22 routing |
| router DRC, DRC, LVS | 0, pass, pass | 0, pass, pass | R34, S22 drc and lvs |
| static IR drop | 3% per rail | VDD 1.91%, VSS 2.29% | S22 ir |
| power on the workload (TT) | reported | 331.0 mW (SRAM macros 276.8 mW) | S22 power |
| RC correlation | mean within 3%, no path over 10% | mean 1.54%, 2 of 2,000 paths over 10% (-13.49%, open) | `make rc-correlation` in S22 |
| stage margins | each stage within 20 ps of sign-off | placement -1.1, clock tree -5.6, global route -10.3 ps | `make stage-margins` in S22 |
| hand-off views | each within 2 ps of the block | every port within 1.0 ps | `make handoff-checks` on R34 |
| sign-off | SIGNOFF PASS in one whole run | SIGNOFF PASS, 28 groups passed | S22 |
| release bars | nothing open | SIGNOFF PASS, 29 groups passed, the 17 recorded figures equal | S23 |

## Release 1.2 against release 1.1

| figure | release 1.1 (R27, S17) | release 1.2 (R34, S22) |
|---|---|---|
| hold buffers | 15,479 (1,014.1 um2) | 7,498 (508.9 um2) |
| by type | 10,800 `HB1xp67`, 2,444 `HB2xp67`, 1,437 `HB3xp67`, 745 `HB4xp67`, 24 `BUFx2`, 29 `BUFx3` | 5,321 `HB1xp67`, 560 `HB2xp67`, 490 `HB3xp67`, 1,123 `HB4xp67`, 3 `BUFx2`, 1 `BUFx3` |
| by class: SRAM inputs, scan inputs, data from ports, data between registers, other | 811, 2,436, 2,831, 8,546, 855 | 346, 1,119, 2,032, 3,450, 551 |
| by stage: clock tree, global route, ECO | 6,522, 7,721, 1,236 | 3,147, 3,532, 819 |
| hold at FF, both modes | +6.3 ps | +10.8 ps |
| setup at SS, func | +19.6 ps | +19.0 ps |
| register-to-register hold paths at the clock tree: where the clocks part, skew (medians) | 67.1 ps from the root, 16.0 ps | 118.9 ps, 9.2 ps |
| clock skew at the registers and port registers off the mean arrival (SS), clock slew (TT), sign-off | 43.2, 26.1, 36.8 ps | 34.6, 16.8, 31.9 ps |
| insertion delay at SS, final stage (earliest to latest register) | 292.6 to 336.0 ps | 264.6 to 299.5 ps |
| clock tree cells | 83 `ICGx1` gates, 1,643 tree buffers, 27 SRAM clock buffers | 1,518 `ICGx5` gates and copies, 718 tree buffers, 27 SRAM clock buffers |
| standard cells' power on the workload (TT) | 51.21 mW (S20) | 54.20 mW (S22) |
| of it hold buffers, clock gates, clock buffers | 1.49 (2.9%), 0.14, 13.17 mW | 0.84 (1.6%), 3.91, 13.08 mW |
| power on the workload (TT), all | 328.05 mW | 331.03 mW |
| standard-cell area | 14,859 um2 | 14,715 um2 |
| cells of the netlist handed off | 104,008 | 96,450 |
| RC correlation, mean absolute / worst path | 1.49% / +10.95% (1 over 10%) | 1.54% / -13.49% (2 over 10%) |
| stage margins: placement, clock tree, global route | -1.7, -17.6, -15.5 ps | -1.1, -5.6, -10.3 ps |

The hold buffers are the stage reports' counts around each hold repair. The power shares are
`scripts/power_shares.py` on the sign-off run's per-instance table: S20 is the power group alone on
R27 rebuilt, and its total equals S17's. The record is `runs/r28_r34_release_1_2.rst` (T1 to T5,
R28 to R36 and S20 to S23).

## Status

Release 1.2 moves every clock gate to the leaves of the clock tree: each of the 83 gates is copied
for each cluster of at most 16 of its registers within 15 um, the tree takes the copies as leaves
beside the ungated registers, and neighbouring registers of successive pipeline stages share the
tree down to its last buffer. The scan chains are then put in the order of their clock leaves, the
global-route hold margin is 9 ps, and the router takes up and routes again the nets at its last
markers. Its whole run S22, `make signoff` on a clean checkout with an empty build folder, ended in
SIGNOFF PASS with 28 groups passed (frozen, antenna, rebuilt, levels and faults not applicable, and
record written rather than compared), and `--record` wrote its figures to `runs/signoff.csv`.
Beside it the scan shift through all 17 chains, the four-state runs, the SLVT share, the floorplan
check, the constraint checks and the early run on the final DEF passed, and `make stage-margins`
passed after it; `make signoff` exited with status 2 on the RC correlation, as listed below. The
release run S23, `signoff run signoff/vpt.toml --release` on a fresh build of `68573c4` (S22's
record) whose DEFs are S22's byte for byte, ended in SIGNOFF PASS with 29 groups passed: its record
group found each of the 17 figures of `runs/signoff.csv` unchanged.

What stays open is in `signoff/pending`, with its figure and cause:

- The RC correlation has two of its 2,000 paths over 10% on R34, both where the estimate reads low
  on crowded wires (-13.49% from `u_dirty.u_scan.column_mask[30]` to `hand_mask[30]` across the
  block, and -10.58% in the west strip). Its mean absolute error is 1.54%. The one attempt at the
  routing density in the dirty channels overflowed global route and was stopped. `make signoff`
  fails on this check.

Weaknesses that the review of the changed plan found, met in R34 and left to a later release
(design review KR-06, KR-07 and KR-09):

- Halving leaves 253 copies with one register, whose shorter delay (14.9 against 22.4 ps with 16
  registers at FF) brings some skew back between neighbours. R36, which joins clusters of fewer
  than 8 registers to their neighbours, needs 907 copies, 7,034 hold buffers (484.9 um2) and
  1.3 mW less than R34, and its RC correlation passes (1.51%, worst +8.49%). It was measured
  after S22 had started, and a whole run and a release run on it did not fit in the session, so
  it is not released.
- The gate copies draw 3.9 mW, so the standard cells draw 54.2 mW against release 1.1's 51.2 mW,
  although the hold buffers' share fell from 1.49 to 0.84 mW.
- In the full pass-through columns most copies stand 5 to 19 um outside their clusters, and the
  copies' enables are timed with ideal clocks at placement and repaired at the clock tree stage.

The hand-off timing views now agree with the block within 1.0 ps at every port, so their pending
row is gone.

The RTL is frozen at commit `1c19d1f` (see the plan's section on RTL freeze), and release 1.2
changes no RTL, no constraint and no locked file; the testbench, its reference model and its cases
are locked as of release 1.1 and `signoff lock` passes. A later RTL change needs a reason from a
report, a review or a failing test, and a change to the architecture gets a row in the design
review, whose findings CR-1 to CR-13 and KR-01 to KR-09 are all answered.

A dry run of CI on a clean clone of commit `1017d46` passed its 14 steps in 777 s beside S22's
flow, and its routed DEF is R34's byte for byte (`987ade09`). A second dry run, on `ec0facf` (documents and comments after `1017d46`), passed its 14 steps in
674 s beside S23's flow with the same routed DEF.

`make signoff` builds the block to the stage handed off and runs the project's own checks beside a
whole sign-off run with `--record`, then the stage margins. The timing audit behind the groups
`constrained`, `clocks`, `sdc` and `exceptions` is most of its time, since it searches the paths of
each port alone, once before and once after the exceptions. S22 took 12 minutes of flow and 1 hour
38 minutes of sign-off on this machine, where S17 had taken 16 minutes and 4 hours on another, so
the time depends on the machine. A release run must follow its recording run. Beside the audit,
`make check-constraints` and `make signoff-early-final` give a verdict on the constraints of the
handed-off layout within minutes.

## Release 1.0

Release 1.0 is commit `6549bfb`. Its `make signoff` from a clean checkout (S12) ended in SIGNOFF
PASS with 28 groups passed. The release run S13 on the
same build passed the same 28 groups and failed on one item of `record`, because it was started
beside S12 and read `runs/signoff.csv` before S12's `--record` had added the timing audit's four
figures to it. A release run must follow the recording run. The record of both runs is
`runs/s8_s13_whole_runs.rst`.

## Release 1.1

Release 1.1 is commit `08fc337`. Later commits change documents and records, and one changes the
flow: commit `9fcb209` makes the ECO stage's summary give its setup WNS less the ECO setup margin,
as the earlier stages do, and the ECO stage rerun with it gave R27's DEF, netlist and parasitics
byte for byte. Its recording whole run S17 (`make signoff` at `f390eea`) ended in SIGNOFF PASS and
wrote `runs/signoff.csv`, committed with its record. The release run S19,
`signoff run signoff/vpt.toml --release -j 4 --out build/signoff/release` on a fresh build of
`dff0705` (R27 rebuilt byte for byte), ended in SIGNOFF PASS with 29 groups passed, and its record
group found each figure of `runs/signoff.csv` unchanged. Its figures against release 1.0's are in `runs/r21_r27_release_1_1.rst`.

## Release 1.2

Release 1.2 is commit `1017d46`, layout R34. Later commits change documents, records and a comment
of the clock tree stage. Its recording whole run S22 (`make signoff` at `1017d46`) ended in SIGNOFF
PASS and wrote `runs/signoff.csv`, committed with its record in `68573c4`. The release run S23,
`signoff run signoff/vpt.toml --release -j 4 --out build/signoff/release` on a fresh build of
`68573c4` (R34 rebuilt byte for byte), ended in SIGNOFF PASS with 29 groups passed, and its record
group found each figure of `runs/signoff.csv` unchanged.
