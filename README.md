# bazaar-vpt

`vpt` is the shadow-map virtual page table and residency addresser of one GPU raster backend. Each
core clock it takes a depth quad on each of its lanes, picks one of 16 clipmap levels from the
quad's distance to its view's origin, looks the virtual page up in eight direct-mapped page-entry
banks, and sends the quad on with a tiled physical address. Misses fetch their page-table entry
from L2 and wait in a 64-quad replay buffer, every quad that leaves marks its 1 KiB tile in a
per-page dirty mask, and a dirty scan streams the masks out at the end of a pass. A 1,024-bit
color write bus passes through in exactly two clocks. The block is built for ASAP7 at 1.4 GHz
(SS, 0.63 V, 100 C) with 27 SRAM macros. The routed block (R20) passes every sign-off group that
has been run on it, but the four groups of the timing audit have not yet finished on the final
constraints, and no whole sign-off run has ended, so it is not signed off yet.

![routed block](runs/vpt_routed.png)

The routed block at five lanes (run R20). The page-entry banks stand in the centre with the replay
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

Figures from sign-off run S7 on layout R20 (commit `2852cc8`, RTL of commit `1c19d1f`) unless a row
says otherwise. S7 ran every group but the four of the timing audit. Run names refer to
`runs/runs.rst`.

| target | required | measured | source |
|---|---|---|---|
| setup WNS, func, SS / TT / FF at 714 ps | 0 or better | +11.4 / +96.1 / +141.2 ps | S7 slack |
| setup WNS, shift, SS / TT / FF at 10 ns | 0 or better | +474.9 / +552.1 / +593.1 ps | S7 slack |
| hold WNS, both modes, SS / TT / FF | 0 or better | +25.5 / +12.1 / +1.1 ps | S7 slack |
| electrical (slew, capacitance, fanout) | the kit's and the SDC's limits | pass | S7 electrical |
| hit throughput | 100 quads per 100 lane-clocks | 100 | S7 bench |
| hit latency | at most 10 clocks | 10 | S7 bench |
| streaming page after its fill | at least 80 | 91 | S7 bench |
| RTL coverage, mutants | sign-off's bars | 99.7% of lines, 99.2% of branches, 93% of mutants (100% in control) | S7 coverage and mutants |
| lanes | 4 to 10, nearest 80,000 placed cells | 5 (82,119 placed cells without taps, R07) | R03 to R07 |
| synthesized cells | at most 110,000 | 74,164 as sign-off counts | S7 size |
| cells of the netlist handed off | at most 160,000 | 101,806 (27 macros, 20,448 flops) | `make slvt-share` on R20 |
| SLVT share | at most 35% of cells | 0% (LVT only) | `make slvt-share` on R20 |
| macros | 27, fixed, R0 or MY | 27 | S7 macros |
| outline | 1.6:1, long side east-west, die at most 38,140 um2 | die 246.942 x 154.440 um (38,137.7 um2), core 242.622 x 150.120 um | `runs/outline.rst`, S7 goals |
| utilization at floorplan | 60% | 60.0% | `runs/outline.rst` |
| layers | signals to M7, supply pins on M9 | signals M2 to M7, supply M1, M2 and M5 to M9 | S7 routing |
| router DRC, DRC, LVS | 0, pass, pass | 0, pass, pass | R20, S7 drc and lvs |
| static IR drop | 3% per rail | VDD 1.91%, VSS 2.29% | S7 ir |
| power on the workload (TT) | reported | 330.1 mW, of which 276.8 mW in the macros | S7 power |
| RC correlation | mean within 3%, no path over 10% | mean 2.10%, 1 of 2,000 paths over 10% (+13.5%, open) | `make rc-correlation` on R20 |
| stage margins | each stage within 20 ps of sign-off | placement -3.3, clock tree -9.7, global route -1.3 ps | `make stage-margins` on R20 and S7 |
| timing audit (constrained, clocks, sdc, exceptions) | pass | not judged on the final constraints yet (open) | S4, S6 |
| sign-off | SIGNOFF PASS in one whole run | not reached: S7 passes all it ran, the audit groups are open | S7 |

## Status

Layout R20 is routed clean at full size, and sign-off run S7 passed every group it ran: slack in
both modes at every corner, electrical, DRC, LVS, equivalence, crossings, drop, power, the bench,
coverage and mutants among them. The setup miss of S2 at `ds_ready` came from the flow timing the
ports against another clock reference than sign-off, and closes with the flow fixed (+22.6 ps on
R18). The VSS drop of S2 fell to 2.29% with a grid of its own over the replay buffer.

What stays open is in `signoff/pending`:

- The groups `constrained`, `clocks`, `sdc` and `exceptions` rest on a timing audit that searches
  the paths of each of the 4,194 ports alone. At about 2.4 s a search it needs five to six hours a
  mode, and `signoff/vpt.toml` sets `patience = 6`. Runs S4 (R18, functional mode) and S6 (R19)
  had not finished when this state was recorded, and no whole run has ended, so
  `runs/signoff.csv` holds the figures of S7's groups only.
- The RC correlation has one of its 2,000 paths over 10% (+13.5%, pessimistic), from an input port
  through two nets whose guides carry 15 to 20% more capacitance than their routed wires. Its mean
  is within the target. Three attempts (placement estimates, a fitted layer RC and the kit's layer RC) are
  recorded in `runs/r18_r19_closure.rst`.
- The hand-off timing views are pessimistic by up to 9 ps at two high-fanout inputs (`tw_ready`
  and `ahb_hresetn`) against the block, beyond the 2 ps tolerance of `make handoff-checks`.

The RTL is frozen at commit `1c19d1f` (see the plan's section on RTL freeze). A later RTL change
needs a reason from a report, a review or a failing test, and a change to the architecture gets a
row in `doc/design_review.rst`, whose findings CR-1 to CR-13 are all answered. The outline at
freeze is recorded in `runs/outline.rst`.

CI runs the bench, coverage and mutants, and the flow at full size through detailed routing with
the route check and the equivalence of the routed netlist. A dry run of CI on a clean clone of
commit 45072d7 passed its 14 steps in 1,629 s, and its routed DEF was identical to R20's.

`make signoff` builds the block to the stage handed off, runs the project's own checks beside a
whole sign-off run with `--record`, and then the stage margins. With the audit it takes six to
seven hours.
