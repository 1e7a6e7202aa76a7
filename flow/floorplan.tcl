# Floorplan: outline, macros, pins, rows and taps
source [file join [file dirname [info script]] tech.tcl]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_verilog $build_dir/synth/vpt.v
link_design vpt

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# Measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Outline
# The outline was fixed at RTL freeze (die 246.942 x 154.440 um, 1.6:1, 60% of the core at the
# floorplan of the frozen netlist), so it stays put whatever a later netlist needs. The core sits
# one grid step (2.16 um, common to rows, sites and M4 tracks) inside the die.
set tap_cell TAPCELL_ASAP7_75t_L
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc gcd {a b} { return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}] }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
set grid_step [lcm [lcm $site_width $row_height] $m4_pitch]
set die_width [dbu 246.942]
set die_height [dbu 154.440]
set margin $grid_step
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {$margin != [dbu 2.160] || $core_width % $site_width || $core_height % $row_height} {
  error "core [microns $core_width] x [microns $core_height] um is off the site grid"
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
puts [format "die %s x %s um, core %s x %s um, utilization %.1f%%" \
  [microns $die_width] [microns $die_height] [microns $core_width] [microns $core_height] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# Macros
source [file join [file dirname [info script]] macros.tcl]

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Rows and taps
# Every row piece must get a tap of its own. The stock step caps both ends of each
# piece, and we add one in the middle of any piece that still has none.
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [microns $macro_halo] -halo_width_y [microns $macro_halo]

set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set extra_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $site_width * $site_width}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] "TAP_ROW_[$row getName]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr extra_taps
  }
}
puts "extra taps in row pieces without one: $extra_taps"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
