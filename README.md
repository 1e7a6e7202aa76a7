# bazaar-vpt

`vpt` is the shadow-map virtual page table and residency addresser of one GPU raster backend. Each
core clock it takes a depth quad on each of its lanes, picks one of 16 clipmap levels from the
quad's distance to its view's origin, looks the virtual page up in eight direct-mapped page-entry
banks, and sends the quad on with a tiled physical address. Misses fetch their page-table entry
from L2 and wait in a 64-quad replay buffer, every quad that leaves marks its 1 KiB tile in a
per-page dirty mask, and a dirty scan streams the masks out at the end of a pass. A 1,024-bit
color write bus passes through in exactly two clocks. The block is built for ASAP7 at 1.4 GHz
(SS, 0.63 V, 100 C) with 27 SRAM macros, and it is not signed off yet.

![placed block](runs/vpt_placed.png)

The placed block at five lanes (run R07): page-entry banks in the centre, replay buffer east of
them, dirty-mask banks in two columns against the side strips, requests entering north and
translated writes leaving south.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification with pipeline, floorplan, clocking, power and flow |
| `doc/interface.rst` | ports, registers and behaviour, fully enough to verify from |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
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
`make handoff`, `make model` (the Murphi models, outside CI), `make check-floorplan`, `make rc-correlation`
and `make stage-margins`.

The project needs the sign-off command `signoff` (configured in `signoff/vpt.toml` with the locked
limits in `signoff/vpt.limits.toml`), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, KLayout's Python module, rumur for `make model`, and the tools listed in
`tools/README.rst`. Only a sign-off run that ends in SIGNOFF PASS signs the block off.

## Targets and results

Figures from commit `6e37cc6` unless a row says otherwise; run names refer to `runs/runs.rst`.

| target | required | measured | source |
|---|---|---|---|
| hit throughput | 100 quads per 100 lane-clocks | 100 | bench run workload |
| hit latency | at most 10 clocks | 10 | bench runs |
| streaming page after its fill | at least 80 | 91 | bench run hot_page |
| RTL coverage | 90% of lines and branches | passes | sign-off coverage, run S1 |
| lanes | 4 to 10, nearest 80,000 placed cells | 5 (82,119 placed cells without taps, R07) | R03 to R07 |
| synthesized cells | at most 110,000 (one sign-off run) | 70,907 | R09 |
| placed WNS at SS, func, 714 ps | no worse than -36 ps at this stage | +25.4 ps | R09 |
| utilization at floorplan | 60% | 60.0% | floorplan check |
| outline | 1.6:1, long side east-west | 244.9 x 153.1 um core, 1.600 | floorplan check |
| SLVT share | at most 35% of cells | 0% (LVT only) | synthesis |
| port-register skew | within 35.7 ps of the mean | 11.5 ps after the tree, 26.6 ps routed | R08 |
| clock slew at registers | under 60 ps at the typical corner | 38.3 ps at SS | R08 |
| static IR drop | 3% per rail | 2.2% at the slow supply; S1 passes | R08, S1 |
| routed setup WNS | 0 | -47.4 ps | S1 (older RTL, unclean route) |
| router DRC | 0 | 3,736 violations | R08 |
| RC correlation | mean within 3%, none over 10% | not measured on a clean route | |
| stage margins | each stage within 20 ps of sign-off | not measured on a clean route | |
| sign-off | SIGNOFF PASS | not reached | |

## Status

The block is not signed off. The RTL, the testbench (twelve runs, all passing), the protocol models
and the flow through placement are complete, and placement meets timing at 714 ps. Detailed routing
does not yet come out clean: M6 over the east column of dirty banks is full, because the
pass-through bus and the dirty scan's gathering of the west banks' read data both cross it (see
`runs/r08_first_route.rst`). RTL freeze has not been declared.

Open items are listed in `signoff/pending` (the mutant check, which cannot yet judge because the
no-mutant run of `core_reset` fails on the RTL as Yosys reads it) and in `doc/design_review.rst`
(two findings on the AHB side, CR-8 and CR-9, are still to be fixed). CI runs the flow to placement,
not yet through routing.
