# Timing repair on the routed block, as one round of placement and routing changes
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/8_final.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
source [file join [file dirname [info script]] modes.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Parasitics
# The final stage's extraction serves, since this session extracts nothing before routing: the
# extraction drops the router's patches.
read_extracted $build_dir/8_final.spef
write_summary 9_eco_before

# Repair
# Cells that the repair leaves alone are locked, so that legalizing moves only the new, resized and
# moved ones, and the nets of those are routed again.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
write_hold_report $report_dir/9_eco_hold_buffers.txt

set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $changed] new, resized or moved"

# Wires of every net that meets a changed cell are taken up, and the router joins them again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# A call that stops with violations left goes on from its own wires, as in the routing stage.
file delete $report_dir/9_eco_drc.rpt
detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
set markers [count_markers $report_dir/9_eco_drc.rpt]
for {set call 2} {$markers && $call <= $route_calls} {incr call} {
  puts "detailed route call $call, from $markers violations"
  detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
  set markers [count_markers $report_dir/9_eco_drc.rpt]
}
set markers [reroute_marker_nets $report_dir/9_eco_drc.rpt $reroute_rounds]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# The extraction below drops the router's patches, so the views are written first.
write_db $build_dir/9_eco.odb
write_def $build_dir/9_eco.def
write_verilog $build_dir/9_eco.v

# A route that leaves violations has shorts and opens that the extraction refuses, so it stops here.
set markers [count_markers $report_dir/9_eco_drc.rpt]
if {$markers} {
  set summary [open $report_dir/9_eco_summary.txt w]
  puts $summary "router_violations $markers"
  puts $summary "eco_cells [llength $changed]"
  close $summary
  error "the router left $markers violations, listed in $report_dir/9_eco_drc.rpt"
}

# Timing on extracted parasitics
# The extraction reaches the timer only through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
read_extracted $build_dir/9_eco.spef
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/9_eco_endpoints.rpt
report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 5 > $report_dir/9_eco_hold_paths.rpt
write_summary 9_eco [list eco_cells [llength $changed] rerouted_nets [dict size $touched] router_violations 0] \
  $eco_setup_margin
