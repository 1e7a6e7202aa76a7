# Global routing and repair on its parasitics
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/5_cts.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
source [file join [file dirname [info script]] modes.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Layer capacity
# Signals route on the layers that the technology set-up gives them, M2 to M7.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routing
file delete $report_dir/6_grt_congestion.rpt $report_dir/6_grt_congestion_repair.rpt
global_route -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
write_summary 6_grt_before_repair [list overflow [count_overflow $report_dir/6_grt_congestion.rpt]]

# Repair
# Buffers and new sizes are routed again within the same global route.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Hold is repaired ahead of setup. A setup repair that reached +2 ps was taken back whole because
# it cost hold slack at ends that already missed hold on these wires.
repair_hold $grt_hold_margin
repair_timing -setup -setup_margin $grt_setup_margin
repair_hold $grt_hold_margin
write_hold_report $report_dir/6_grt_hold_buffers.txt
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_repair.rpt
estimate_parasitics -global_routing
read_constraints
check_placement -verbose

# Reports
report_design_area > $report_dir/6_grt_area.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/6_grt_endpoints.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
  > $report_dir/6_grt_paths.rpt
report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 5 > $report_dir/6_grt_hold_paths.rpt
set overflow [count_overflow $report_dir/6_grt_congestion_repair.rpt]
write_summary 6_grt [list overflow $overflow] $grt_setup_margin

write_db $build_dir/6_grt.odb
