# bazaar-vpt

`vpt` is the shadow-map virtual page table and residency addresser of one GPU raster backend. Each
core clock it takes a depth quad on each of its lanes, picks one of 16 clipmap levels from the
quad's distance to its view's origin, looks the virtual page up in eight direct-mapped page-entry
banks, and sends the quad on with a tiled physical address. Misses fetch their page-table entry
from L2 and wait in a 64-quad replay buffer, every quad that leaves marks its 1 KiB tile in a
per-page dirty mask, and a dirty scan streams the masks out at the end of a pass. A 1,024-bit
color write bus passes through in exactly two clocks. The block is built for ASAP7 at 1.4 GHz
(SS, 0.63 V, 100 C) with 27 SRAM macros. It is routed and has been through a full sign-off run,
which leaves one open item (a setup miss of 3 ps), so it is not signed off yet.

![routed block](runs/vpt_routed.png)

The routed block at five lanes (run R17). The page-entry banks stand in the centre with the replay
buffer east of them, and the dirty-mask banks stand in two columns against the side strips, with a
band at mid-height where M2 and M4 cross them. Requests enter north and translated writes leave
south. The placed block, with the macros easier to see, is in `runs/vpt_placed.png` (run R07).

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification with pipeline, floorplan, clocking, power and flow |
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
`make handoff`, `make handoff-checks` (each hand-off view against the layout, `runs/handoff_views.rst`),
`make model` (the Murphi models, outside CI), `make check-floorplan`, `make rc-correlation`,
`make stage-margins` and `make doc-tables` (the generated tables of the two documents above, see
`doc/flow_data.rst`).

The project needs the sign-off command `signoff` (configured in `signoff/vpt.toml` with the locked
limits in `signoff/vpt.limits.toml`), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, KLayout's Python module, rumur for `make model`, and the tools listed in
`tools/README.rst`. Only a sign-off run that ends in SIGNOFF PASS signs the block off.

## Targets and results

Figures from sign-off run S2 on layout R17 (commit `5662625`, RTL of commit `1c19d1f`) unless a row
says otherwise; run names refer to `runs/runs.rst`.

| target | required | measured | source |
|---|---|---|---|
| hit throughput | 100 quads per 100 lane-clocks | 100 | bench run workload, S2 |
| hit latency | at most 10 clocks | 10 | bench runs, S2 |
| streaming page after its fill | at least 80 | 91 | bench run hot_page, S2 |
| RTL coverage | 90% of lines and branches | passes | S2 coverage |
| mutants | sign-off's bars (26 of 30, 14 of 20 in control) | 28 of 30, 20 of 20 | CI, `runs/m02_mutants.rst` |
| lanes | 4 to 10, nearest 80,000 placed cells | 5 (82,119 placed cells without taps, R07) | R03 to R07 |
| synthesized cells | at most 110,000 | 74,006 (73,721 as sign-off counts) | R17, S2 size |
| placed WNS at SS, func, 714 ps | no worse than -36 ps at placement | +33.6 ps | R17 |
| utilization at floorplan | 60% | 60.0% | `runs/outline.rst` |
| outline | 1.6:1, long side east-west | core 242.622 x 150.120 um (36,422.4 um2), die 246.942 x 154.440 um | `runs/outline.rst` |
| SLVT share | at most 35% of cells | 0% (LVT only) | synthesis |
| router DRC | 0 | 0 (router), routing and DRC groups of S2 | R17, S2 |
| routed setup WNS, SS, func | 0 | -3.0 ps at 10 endpoints (open) | S2 slack |
| routed hold | 0 | met at every corner in both modes | S2 slack |
| static IR drop | 3% per rail | VDD passes, VSS 3.03% (open) | S2 ir |
| LVS, equivalence, crossings, electrical | pass | pass | S2 |
| RC correlation | mean within 3%, none over 10% | mean 1.40%, 6 of 2,000 paths over 10% (open) | `make rc-correlation` on R17 |
| stage margins | each stage foretells sign-off | placement +36.6 ps, tree +16.8 ps, global route +33.8 ps off (open) | `make stage-margins` on R17 and S2 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 groups pass; slack and ir fail; four groups timed out; no record yet | S2 |

## Status

The block is routed clean at full size (run R17) and has been through a whole sign-off run in both
modes and at every corner (S2). Four of its groups (`constrained`, `clocks`, `sdc` and `exceptions`) were not
judged, because the timing audit behind them had not finished within the stock hour; the
configuration now triples the time-outs, and they stay open in `signoff/pending` until a run ends
them, as does `record`, since `runs/signoff.csv` is written only by a run with `--record`. Two items
fail and stay open with their figures: a setup miss of 3.0 ps at SS from `ds_ready` into the dirty scan's output registers, and a
static drop of 3.03% on VSS at the replay buffer, which came with narrowing the M6 straps to free
routing tracks across the dirty columns. The route check of CI lists the flow's own small slack
misses of the same layout, and the RC correlation check lists six paths over 10%.

The RTL is frozen at commit `1c19d1f` (see the plan's section on RTL freeze). A later RTL change
needs a reason from a report, a review or a failing test, and a change to the architecture gets a
row in `doc/design_review.rst`, whose findings CR-1 to CR-13 are all answered. The outline at
freeze is recorded in `runs/outline.rst`.

CI runs the bench, coverage and mutants, and the flow at full size through detailed routing with
the route check and the equivalence of the routed netlist (14 steps in about 25 minutes on this
machine).
