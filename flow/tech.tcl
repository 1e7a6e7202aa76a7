# ASAP7 set-up for every layout stage, read from the installed platform

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
set cells_dir $build_dir/cells
set flow_vts [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT"}]
array set vt_tag {LVT L SLVT SL RVT R}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# technology, cell and macro views, unless a stage database brought them
if {![ord::db_has_tech]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flow_vts {
    read_lef $platform/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# corners: slow for setup, fast for hold
define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach vt $flow_vts {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }

  # The macros have a typical view only, so it serves both corners.
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
source $platform/liberty_suppressions.tcl

# wire RC before routing
# The layer RC comes from a fit to the extraction of this block's worst paths (make layer-rc).
source $platform/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
# The tree is routed on M4 and up, so clock nets are estimated as M5 wire, not the platform's mean.
set_wire_rc -clock -layer M5
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals route on M2 to M7: M1 holds the cells' pins and rails, M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set block [ord::get_db_block]
if {$block ne "NULL" && [llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# cell lists
proc read_cell_list {name} {
  set stream [open $::cells_dir/$name.txt]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}
set_dont_use [get_lib_cells -quiet [read_cell_list dont_use]]
set clock_cells [read_cell_list clock]
set hold_cells [read_cell_list hold]
set tie_cells [read_cell_list tie]
set filler_cells [read_cell_list filler]

# Hold repair adds buffers from the hold list alone. Every other buffer is barred while it runs, and a
# listed cell that the platform bars is allowed for that time. The names of the added cells are kept
# in hold_added for the stage's hold report.
set hold_added {}
proc repair_hold {margin} {
  set barred {}
  set allowed {}
  set found 0
  foreach cell [get_lib_cells *] {
    set listed [expr {[get_property $cell name] in $::hold_cells}]
    incr found $listed
    if {[get_property $cell is_buffer] && !$listed && ![get_property $cell dont_use]} {
      lappend barred $cell
    } elseif {$listed && [get_property $cell dont_use]} {
      lappend allowed $cell
    }
  }
  if {!$found} {
    error "no cell of the hold list is in the libraries"
  }
  set_dont_use $barred
  if {[llength $allowed]} {
    unset_dont_use $allowed
  }
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $margin
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::hold_added [$inst getName]
    }
  }
  unset_dont_use $barred
  if {[llength $allowed]} {
    set_dont_use $allowed
  }
}
