# Synthesis of vpt with gatesyn: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 8}]
set vts [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]
set cells_dir [expr {[info exists ::env(CELLS_DIR)] ? $::env(CELLS_DIR) : "build/vpt/cells"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Slow corner Liberty, the primary flavour first since the first file sets the units
array set vt_tag {LVT L SLVT SL RVT R}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, their views are in ns
set macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# cell lists
set stream [open $cells_dir/dont_use.txt]
set_dont_use -quiet [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $cells_dir/tie.txt]
set ties [split [string trim [read $stream]] "\n"]
close $stream
set_tie_cells -high [lindex $ties 0] -low [lindex $ties 1]

# wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# design
read_slang -top vpt -G LANES=$lanes $rtl_files

# Registers keep their names and stay even when constant or equal, and hold the source's value,
# so the sign-off check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The synchronizers stay modules, so layout can tell their flops from the rest.
set_keep_hierarchy vpt_sync2
# The reset's test bypass stays a mux of its own. Merged into the logic of every flop, it left
# paths from the reset pin that case analysis on scan_mode could no longer cut.
set_keep_hierarchy vpt_core_reset

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Our clock gates stay as instantiated, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

set sync_names {}
foreach instance [get_cells -hierarchical -filter {ref_name =~ vpt_sync2*}] {
  lappend sync_names [string map {/ .} [get_full_name $instance]]
}

synthesize

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt

write_netlist -flat $out_dir/vpt.v

# synchronizer instances by their names in the flat netlist, whose flops stay out of the scan chains
set stream [open $out_dir/sync_instances.txt w]
foreach name $sync_names {
  puts $stream $name
}
close $stream
