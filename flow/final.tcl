# Fill, supply connections, final views and reports
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/7_route.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
source [file join [file dirname [info script]] modes.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Views
# The extraction below drops the router's patches, so the views are written first.
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v

# Timing on extracted parasitics
# The extraction reaches the timer only through a SPEF file. A route that the router left with
# violations is extracted with its shorts allowed, so that the block still reaches its GDS and
# sign-off, and its timing is then only indicative.
source $::env(CHECK_OPTIONS)
set route_markers [count_markers $report_dir/7_route_drc.rpt]
if {$route_markers} {
  puts "extracting a route with $route_markers violations"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[faulty_extraction_options]
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $build_dir/8_final.spef
read_extracted $build_dir/8_final.spef
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/8_final_endpoints.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
  > $report_dir/8_final_paths.rpt
report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 5 > $report_dir/8_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_final_electrical.rpt
set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
write_clock_report $report_dir/8_final_clock.txt $port_skew_limit {ss ff}
write_summary 8_final

# Power grid
# The drop is analyzed at the slow corner, whose leakage is several times the typical one, with the
# block's M9 straps as its supply pins, each of them fed by the chip grid. M8 and M9 get their
# resistance from the technology set-up, since the kit gives them none.
set_pdnsim_net_voltage -net VDD -voltage $grid_supply
set_pdnsim_net_voltage -net VSS -voltage 0
set drops {}
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner ss -source_type FULL -voltage_file $report_dir/8_final_ir_$net.csv
  set stream [open $report_dir/8_final_ir_$net.csv]
  gets $stream
  set worst 0.0
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $grid_supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  lappend drops ir_drop_${net}_pct [format %.2f [expr {100 * $worst / $grid_supply}]]
}
set report [open $report_dir/8_final_ir.txt w]
foreach {key value} $drops {
  puts $report "$key $value"
}
close $report
