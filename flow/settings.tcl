# Flow settings by stage

# ports
set port_buffer BUFx2_ASAP7_75t_L

# scan
set core_chain_count 16
set fabric_chain 16
# Each chain snakes through its band in this many rows, an even number so that it ends on the
# west edge where its pins are.
set chain_rows 4

# placement
set place_density 0.65
set place_seed 1

# repair
# Repair keeps a tenth of every slew and capacitance limit free, because sign-off times the routed
# wires, which run longer than the estimates, and the ECO's buffers add load.
set slew_margin 10
set cap_margin 10

# A stage's setup margin is what its timing is expected to lose by sign-off, in ps: the stage repairs
# to it, and its WNS less the margin foretells sign-off. Placement times ideal clocks on Steiner wires,
# so the tree's skew and insertion, the detours of routing and the hold buffers are all still to come.
# R18 lost 35 ps from placement to sign-off, and the later stages repair part of that.
set place_setup_margin 20

# clock tree
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_leaf_fanout 20
# Clock gates stand at the leaves of the tree, a copy for each cluster of at most 16 of a gate's
# registers within 15 um. Copies of ICGx1 with 18 or 19 registers had 130 to 150 ps of slew within
# 5 um, and one of 20 without a span reached 682 ps (trial T1), so each copy is the largest plain
# gate, ICGx5 (92 fF, as a BUFx2, at 0.32 um2 against ICGx1's 0.26). Of the clusters tried at the
# clock tree stage before the scan chains were put in order (trials T2 to T5), 16 within 15 um
# needed 3,764 hold buffers there, 20 within 20 um (ICGx4) 5,468, 16 within 20 um 4,237 and 12 within
# 12 um 3,345, the last with 1,828 copies against 1,518.
set clock_gate_leaf_fanout 16
set clock_gate_leaf_span 15
set clock_gate_leaf_cell ICGx5_ASAP7_75t_L
# Port registers must stay within 35.7 ps of the mean arrival, and routing adds to the tree's skew.
set clock_skew_limit 20
set sram_clock_buffer BUFx8_ASAP7_75t_L
# The SRAMs are clocked with the registers, within the tolerance. A buffer input far up the tree costs
# that net about this much per micron of wire, in ps.
set sram_clock_lead 0
set sram_clock_tolerance 10
set sram_wire_cost 0.5
# After the tree, R18 read 14 ps worse than sign-off, because global routing repairs again and the
# routed wires came out no slower than the estimates. The stage repairs to zero, so that it gives no
# slack away.
set cts_setup_margin 0
# Hold is repaired again after global routing, so it gets no margin here.
set cts_hold_margin 0

# global routing
# The pass-through bus takes over half of the M6 tracks across the macro columns, where M6 is the only
# horizontal layer, and M4 carries it between the macros. Both keep their full capacity, since with the
# stock reserve of a quarter the global route overflows there. M2 keeps some back for access to the
# cells' pins. The vertical layers stay near 40% used and keep the stock reserve.
set grt_layer_adjustments {M2 0.15 M3 0.25 M4 0.0 M5 0.25 M6 0.0 M7 0.25}
# Global-route parasitics price each guide with the layer RC fitted to the worst paths' nets, and the
# routed block then read 11.3 ps (R25) and 8.3 ps (R26) under the stage's WNS.
set grt_setup_margin 10
# Hold at FF came out 11.1 ps worse on the routed block than at global route on R26, at port
# registers clocked late in the tree. With the clock gates at the leaves the port registers stand
# nearer the mean arrival, and the routed block read 6.8 ps (R29) and 3.0 ps (R30) under global
# route. The stage repairs to a margin of 9 ps, so that the routed block still meets hold before
# the ECO stage, which then repairs to its own margin.
set grt_hold_margin 9

# detailed routing
# Calls of the router at most, each going on from the wires of the last. On this block the sixth call
# took a route from 33 violations to 2.
set route_calls 6
# Where calls stall, the nets at the markers are routed again from their guides, in rounds at most.
# On R30 the six calls left 97, 79, 83, 58, 42 and 18 violations and four more 16, 15, 14 and 14,
# while one round on the 17 nets at the 18 markers closed the route.
set reroute_rounds 2

# power grid, analyzed at the slow corner's supply in V
set grid_supply 0.63

# engineering change
# The routed block is timed on its own extraction in every scene, and read setup 1.0 ps (R20) and
# 0.8 ps (R24) better than sign-off, so setup aims 2 ps.
set eco_setup_margin 2
# Hold keeps 5 ps beyond the clocks' hold uncertainty for a chip-level flat analysis, which read hold
# inside a block 4 to 6 ps worse than the block alone, and for the SRAMs' inputs, whose timing view is
# typical only. The flow read hold at FF 1.2 ps better than sign-off on R20, so the stage aims 7 ps.
set eco_hold_margin 7
