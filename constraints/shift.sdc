# Scan shift mode of vpt, in ps and fF as the ASAP7 Liberty is

set shift_period 10000
set core_period 714
set fabric_period 1250

# core clock, from the tester
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock, from the tester
create_clock -name fabric_clk -period $shift_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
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

# Test mode is on for the whole of shift: the core reset is held off and the clock gates pass
# the clock. The scan enable stays a timed input, since it must toggle between shifts.
set_case_analysis 1 [get_ports scan_mode]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set budget [expr {0.50 * $shift_period}]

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

# core reset, into its synchronizer only
port_budget $core $budget core_rst_n

# raster requests, translated writes, L2, dirty scan and pass-through
port_budget $core $budget {rq_* tw_* l2_* ds_* pt_*}

# AHB-Lite slave, west
port_budget $fabric $budget {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hrdata* ahb_hresp}

# scan, west (chain 16 runs on the fabric clock)
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core $budget [concat scan_en scan_mode $core_chains]
port_budget $fabric $budget {scan_in[16] scan_out[16]}

# crossings
# The bounds name the registers of each clock rather than the clocks. Named by clock, they would
# also take in the scan enable, which is timed against the core clock and reaches the fabric chain's
# flops, and which must keep its own setup and hold checks there.
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]

# The functional crossings stay asynchronous in shift: no chain crosses between the clocks, so we keep
# the functional bound of one core period on them and drop hold.
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $fabric_registers
# Hold between the two tester clocks has no meaning for the crossings, see the bound above.
set_false_path -hold -from $core_registers -to $fabric_registers
# Fabric to core, bounded as above for the same reason.
set_max_delay $core_period -ignore_clock_latency -from $fabric_registers -to $core_registers
# Hold between the two tester clocks has no meaning for the crossings, see the bound above.
set_false_path -hold -from $fabric_registers -to $core_registers
