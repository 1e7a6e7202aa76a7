# Detailed routing
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/6_grt.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
source [file join [file dirname [info script]] modes.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Routing
# A call that stops with violations left goes on from its own wires when called again.
file delete $report_dir/7_route_drc.rpt
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
set markers [count_markers $report_dir/7_route_drc.rpt]
for {set call 2} {$markers && $call <= $route_calls} {incr call} {
  puts "detailed route call $call, from $markers violations"
  detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
  set markers [count_markers $report_dir/7_route_drc.rpt]
}
set markers [reroute_marker_nets $report_dir/7_route_drc.rpt $reroute_rounds]

# The ASAP7 technology LEF has no antenna rules, so this check can find nothing. It stays to show that
# no rule was skipped.
set antenna_violations [check_antennas -report_file $report_dir/7_route_antenna.rpt]
puts "antenna violations: $antenna_violations"

# The extraction below drops the router's patches, so the database is written first.
write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

# A route that leaves violations has shorts and opens that the extraction refuses, so its timing
# waits for the final stage. The route check then fails unless the violations are listed as open.
if {$markers} {
  set summary [open $report_dir/7_route_summary.txt w]
  puts $summary "router_violations $markers"
  puts $summary "cells [llength [$block getInsts]]"
  close $summary
  puts "the router left $markers violations, listed in $report_dir/7_route_drc.rpt"
} else {
  # Timing on extracted parasitics
  # The extraction reaches the timer only through a SPEF file.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/7_route.spef
  read_extracted $build_dir/7_route.spef
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/7_route_endpoints.rpt
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/7_route_paths.rpt
  report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 5 > $report_dir/7_route_hold_paths.rpt
  write_summary 7_route [list router_violations 0 antenna_violations $antenna_violations]
}
