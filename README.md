# bazaar-vpt

`vpt` is the shadow-map virtual page table and residency addresser of one GPU raster backend. Each
core clock it takes a depth quad on each of its lanes, picks one of 16 clipmap levels from the
quad's distance to its view's origin, looks the virtual page up in eight direct-mapped page-entry
banks, and sends the quad on with a tiled physical address. Misses fetch their page-table entry
from L2 and wait in a 64-quad replay buffer, every quad that leaves marks its 1 KiB tile in a
per-page dirty mask, and a dirty scan streams the masks out at the end of a pass. A 1,024-bit
color write bus passes through in exactly two clocks. The block is built for ASAP7 at 1.4 GHz
(SS, 0.63 V, 100 C) with 27 SRAM macros. Release 1.1 (commit `08fc337`, layout R27) keeps 7 ps
of hold margin at FF for a chip-level analysis, takes its hold buffers from the technology set-up's
hold list, and times the stages before routing on a layer RC fitted to what the global-route
estimate charges. Its whole sign-off run S17, made by `make signoff` from a clean checkout, ended
in SIGNOFF PASS with 28 groups passed and wrote `runs/signoff.csv`, and the release run S19 that
followed it on the same layout ended in SIGNOFF PASS with 29 groups passed, its figures equal to
the record. The specification's RC correlation target is still missed on one of its 2,000 paths,
so `make signoff` fails on that check and the block is not counted as signed off, and the hand-off
timing views are pessimistic at two ports.

![layout of release 1.1](runs/vpt_layout.png)

The handed-off layout of release 1.1 (run R27), drawn by `make picture`: the standard cells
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
`make stage-margins`, `make check-constraints`, `make signoff-early-final`, `make doc-tables`
(the generated tables of the flow data and the integration notes) and `make picture PICTURE_RUN=NAME`
(`runs/vpt_layout.png`, the handed-off layout with its cells coloured by RTL unit and the run named
in the caption).

The project needs the sign-off command `signoff` (configured in `signoff/vpt.toml` with the locked
limits in `signoff/vpt.limits.toml`), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, KLayout's Python module, rumur for `make model`, and the tools listed in
`tools/README.rst`. Only a sign-off run that ends in SIGNOFF PASS signs the block off.

## Targets and results

Figures of release 1.1: layout R27 (commit `08fc337`) and its whole sign-off run S17, which `make
signoff` made from a clean checkout of commit `f390eea` (documents only after `08fc337`) and whose
layout is R27 byte for byte, unless a row says otherwise. Rows from release 1.0 name S12 (layout
R20). Run names refer to `runs/runs.rst`.

| target | required | measured | source |
|---|---|---|---|
| setup WNS, func, SS / TT / FF at 714 ps | 0 or better | +19.6 / +100.5 / +145.2 ps | S17 slack |
| setup WNS, shift, SS / TT / FF at 10 ns | 0 or better | +462.5 / +543.4 / +587.1 ps | S17 slack |
| hold WNS, both modes, SS / TT / FF | 0 or better | +32.6 / +19.5 / +6.3 ps | S17 slack |
| electrical (slew, capacitance, fanout) | the PDK's and the SDC's limits | pass | S17 electrical |
| constraints (constrained, sdc, exceptions) | pass | pass | S17 constrained, sdc and exceptions |
| clocks | pass | pass: port registers at most 26.1 ps off the mean arrival (limit 35.7), clock slew 36.8 ps (limit 60) | S17 clocks |
| hit throughput | 100 quads per 100 lane-clocks | 100 | S17 bench |
| hit latency | at most 10 clocks | 10 | S17 bench |
| streaming page after its fill | at least 80 | 91 | S17 bench |
| RTL coverage, mutants | sign-off's bars | pass | S17 coverage and mutants |
| lanes | 4 to 10, nearest 80,000 placed cells | 5 (82,119 placed cells without taps, R07) | R03 to R07 |
| synthesized cells | at most 110,000 | 74,164 as sign-off counts (the netlist is byte for byte release 1.0's) | S17 size |
| cells of the netlist handed off | at most 160,000 | 104,008 (27 macros, 20,448 flops) | `make slvt-share` in S17 |
| SLVT share | at most 35% of cells | 0% (LVT only) | `make slvt-share` in S17 |
| macros | 27, fixed, R0 or MY | 27 | S17 macros |
| outline | 1.6:1, long side east-west, die at most 38,140 um2 | die 246.942 x 154.440 um (38,137.7 um2) | floorplan check in S17 |
| utilization at floorplan | 60% | 60.0% (67.2% after placement, taps included) | floorplan check in S17 |
| layers | signals to M7, supply pins on M9 | signals M2 to M7, supply M1, M2 and M5 to M9 | S17 routing |
| router DRC, DRC, LVS | 0, pass, pass | 0, pass, pass | R27, S17 drc and lvs |
| static IR drop | 3% per rail | VDD 1.91%, VSS 2.29% | S17 ir |
| power on the workload (TT) | reported | 328.0 mW (SRAM macros 276.8 mW) | S17 power |
| RC correlation | mean within 3%, no path over 10% | mean 1.49%, 1 of 2,000 paths over 10% (+10.95%, open) | `make rc-correlation` in S17 |
| stage margins | each stage within 20 ps of sign-off | placement -1.7, clock tree -17.6, global route -15.5 ps | `make stage-margins` in S17 |
| hand-off views | each within 2 ps of the block | 2 ports over (up to 14.1 ps pessimistic, open) | `make handoff-checks` on R27 |
| sign-off | SIGNOFF PASS in one whole run | SIGNOFF PASS, 28 groups passed | S17 |
| release bars | nothing open | SIGNOFF PASS, 29 groups passed, the 17 recorded figures equal | S19 |

## Release 1.1 against release 1.0

| figure | release 1.0 (R20, S12) | release 1.1 (R27, S17) |
|---|---|---|
| hold at FF, both modes | +1.1 ps | +6.3 ps |
| hold repair's margin at FF | 0 ps | 7 ps in the ECO stage, 13 ps at global route |
| hold buffers | 14,092: 8,763 `BUFx2`, 5,311 `BUFx4`, 18 `BUFx3` | 15,479: 10,800 `HB1xp67`, 2,444 `HB2xp67`, 1,437 `HB3xp67`, 745 `HB4xp67`, 24 `BUFx2`, 29 `BUFx3` |
| area of the hold buffers | 1,182 um2 | 1,014 um2 |
| RC correlation, mean absolute / worst path | 2.10% / +13.5% | 1.49% / +10.95% |
| setup at SS, func | +11.4 ps | +19.6 ps |
| clock skew, port registers off the mean arrival, clock slew (sign-off) | 29.8, 17.7, 30.4 ps | 43.2, 26.1, 36.8 ps |
| cells of the netlist handed off | 101,806 | 104,008 |
| static drop, VDD / VSS | 1.91% / 2.29% | 1.91% / 2.29% |
| power on the workload (TT) | 330.1 mW | 328.0 mW (the SRAM macros 276.8 mW in both) |

Release 1.0's hold buffers are counted by name in its ECO netlist, and release 1.1's by the stage
reports, which count the same cells. The records are `runs/r21_r27_release_1_1.rst` (R21 to R27
and S14 to S19) and `runs/handoff_views.rst`.

## Status

Release 1.1 takes every hold buffer from the hold list, now the kit's delay cells and `BUFx2`,
repairs hold at FF to 7 ps for a chip-level flat analysis, and fits the layer RC to what the
global-route estimate charges. Its whole run S17, `make signoff` on a clean checkout with an empty
build folder, ended in SIGNOFF PASS with 28 groups passed (frozen, antenna, rebuilt, levels and faults
not applicable, and record written rather than compared), and `--record` wrote its figures to
`runs/signoff.csv`. Beside it the scan shift through all 17 chains, the four-state runs, the SLVT
share, the floorplan check, the constraint checks and the early run on the final DEF passed, and
`make stage-margins` passed after it; `make signoff` exited with status 2 on the RC correlation's
one path, as listed below. The release run S19, `signoff run signoff/vpt.toml --release` on a
fresh build of commit `dff0705` whose DEFs are S17's byte for byte, ended in SIGNOFF PASS with 29
groups passed: its record group found each of the 17 figures of `runs/signoff.csv` unchanged. An
earlier release run, S18, was ended by a shutdown of the machine during its timing audit, without a
verdict.

What stays open is in `signoff/pending`, with its figure and cause:

- The RC correlation has one of its 2,000 paths over 10% on R27 (+10.95%, pessimistic, from
  `l2_fill_valid` to `u_pipe.u_l2_link.beat_waiting[13]`). Its mean absolute error is 1.49%. The
  fifth attempt fits the layer RC on the lengths that the estimate charges, and it passed on R25 and
  R26, but the path errors span 15 to 19 points of the 20-point window on every layout, so which path
  falls outside changes with the layout. `make signoff` fails on this check.
- The hand-off timing views are pessimistic at `tw_ready` (14.1, 9.8 and 4.0 ps at SS, TT and FF on
  R27) and `ahb_hresetn` (8.9 and 5.2 ps). Writing a view, the timer counts every input of a gate
  that the port reaches as switching together, while it counts only inputs on one net when it times
  the block. Both ports fan out through logic that meets again at an `AND5` and a `NOR2`. Sign-off's
  timing of the paths through those two gates leaves at least 41.0 ps of setup and 76.1 ps of hold
  on R27, well beyond the 6 ps by which the block's own timing can be optimistic there.

The RTL is frozen at commit `1c19d1f` (see the plan's section on RTL freeze); release 1.1 changed
only comments in two of its files, and synthesis gives the same netlist byte for byte. A later RTL
change needs a reason from a report, a review or a failing test, and a change to the architecture
gets a row in the design review, whose findings CR-1 to CR-13 are all answered.

Dry runs of CI on clean clones of commits `62823a6`, `c349610`, `6f88af4` (S17's
`runs/signoff.csv` and tables), `dff0705` (the ECO summary's change) and `bb2f35c` (S19's record)
passed their 14 steps in 1,393 s, 1,263 s, 1,275 s, 1,425 s and 537 s, and each routed DEF was
identical to S16's and S17's.

`make signoff` builds the block to the stage handed off and runs the project's own checks beside a
whole sign-off run with `--record`, then the stage margins. The timing audit behind the groups
`constrained`, `clocks`, `sdc` and `exceptions` is most of its time, since it searches the paths of
each port alone (4,081 in each mode), once before and once after the exceptions; in S17's shift
mode the second pass took about 3.3 s a search over the pass-through's inputs. On this machine S12 took 4 hours 7 minutes and S17,
alone on the machine, 4 hours 16 minutes (16 minutes of flow and 4 hours 0 minutes of sign-off, of
which the audit was 3 hours 33 minutes). The release run S19 on the same layout took 8 minutes of
flow and 1 hour 40 minutes of sign-off on the machine that ran it, with every figure equal to
S17's, so the time depends on the machine. A release run must follow its recording run. Beside the audit, `make check-constraints` and `make signoff-early-final` give
a verdict on the constraints of the handed-off layout within minutes.

## Release 1.0

Release 1.0 is commit `6549bfb`. Its `make signoff` from a clean checkout (S12) ended in SIGNOFF
PASS with 28 groups passed, and its figures stand in the table above. The release run S13 on the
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
group found each figure of `runs/signoff.csv` unchanged.
