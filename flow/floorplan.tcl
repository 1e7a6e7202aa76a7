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
# The die is 1.6:1, long side east-west, and the core inside its margin holds the
# cells and macros at 60%. Core edges fall on the site and row grid.
set tap_cell TAPCELL_ASAP7_75t_L
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Die to core margin: one step of the common grid of rows, sites and M4 tracks
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc gcd {a b} { return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}] }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
set grid_step [lcm [lcm $site_width $row_height] $m4_pitch]
set margin $grid_step

# With core width w = 1.6 h + 1.2 m, the die (w + 2m) by (h + 2m) is 1.6:1.
set utilization 0.60
set aspect 1.6
set core_target [expr {($cell_area + $macro_area) / $utilization * $dbu * $dbu}]
set width_offset [expr {($aspect - 1) * 2 * $margin}]
set exact_height [expr {(sqrt($width_offset ** 2 + 4 * $aspect * $core_target) - $width_offset) / (2 * $aspect)}]
set core_height [expr {round($exact_height / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $exact_height + $width_offset) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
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
