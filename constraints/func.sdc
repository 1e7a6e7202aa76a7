# Functional mode of vpt, in ps and fF as the ASAP7 Liberty is

set core_period 714
set fabric_period 1250

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 37.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]

# Test control is held off in functional mode: scan muxes pass D, clock gates follow their enable.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is low outside shift; its buffer tree is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

proc port_budget {arrival budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

# raster requests, north
port_budget $core [expr {0.40 * $core_period}] rq_*

# translated writes, south
port_budget $core [expr {0.40 * $core_period}] tw_*

# L2 miss and fill, dirty scan, east
port_budget $core [expr {0.55 * $core_period}] {l2_* ds_*}

# color write pass-through, west to east
port_budget $core [expr {0.50 * $core_period}] pt_*

# AHB-Lite slave, west
port_budget $fabric [expr {0.50 * $fabric_period}] {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hrdata* ahb_hresp}

# scan, west (chain 16 runs on the fabric clock)
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core [expr {0.50 * $core_period}] [concat scan_en scan_mode $core_chains]
port_budget $fabric [expr {0.50 * $fabric_period}] {scan_in[16] scan_out[16]}

# crossings
# The bounds name the two clocks rather than their registers, which covers the same register paths
# and keeps the timer from matching every path against lists of tens of thousands of pins.
set core_clock [get_clocks core_clk]
set fabric_clock [get_clocks fabric_clk]

# The core and fabric clocks are asynchronous. Every crossing goes through a two-flop synchronizer, or
# carries data that a synchronized request qualifies, so we bound it to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $fabric_clock
# Hold between the asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from $core_clock -to $fabric_clock
# Fabric to core, bounded as above for the same reason.
set_max_delay $core_period -ignore_clock_latency -from $fabric_clock -to $core_clock
# Hold between the asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from $fabric_clock -to $core_clock

# The core reset is asynchronous at the pin and enters only the first stage of the core's reset
# synchronizer, which needs a bound of one core period. The ? stands for the hierarchy separator,
# a / in synthesis and a . in the flat netlist.
set core_reset_sync [get_cells u_core_reset?u_sync?first_stage*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# No hold on the asynchronous reset pin, see the bound above.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
