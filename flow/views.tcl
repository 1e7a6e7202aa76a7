# Liberty timing view of the finished block at one corner
# Each corner is written in a session of its own: with several corners loaded, the fast view took the
# slow corner's clock-to-output, which hides hold misses at the chip level.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_vts [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT"}]
array set vt_tag {LVT L SLVT SL RVT R}
read_db $build_dir/$::env(HANDOFF_STAGE).odb

# libraries of this corner alone
set kit_corner [string toupper $corner]
foreach vt $flow_vts {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_spef $handoff_dir/vpt.spef

# Functional constraints without the drivers at the ports. A driving cell there would be counted into
# every arc of the view, and the chip level adds its own driver again.
set stream [open constraints/func.sdc]
set lines [split [read $stream] "\n"]
close $stream
set view_sdc $handoff_dir/vpt_view_$corner.sdc
set stream [open $view_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

write_timing_model -library_name vpt_$corner -cell_name vpt $handoff_dir/vpt_$corner.lib
