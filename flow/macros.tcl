# Macro placement, sourced by floorplan.tcl

# Find macros by master, in the order of the indices in their names
proc find_macros {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -command compare_indices $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc compare_indices {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq "" || $y eq ""} {
      return [expr {$x eq "" ? -1 : 1}]
    }
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

set page_banks [find_macros fakeram_256x64]
set replay_parts [find_macros fakeregfile_64x64]
set dirty_banks [find_macros fakeregfile_128x64]
if {[llength $page_banks] != 8 || [llength $replay_parts] != 3 || [llength $dirty_banks] != 16} {
  error "expected 8 page-entry banks, 3 replay macros and 16 dirty banks"
}

proc snap_down {value step {origin 0}} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}
proc snap_up {value step {origin 0}} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

# Pins of every macro are on its west edge, so MY turns them to the east.
# Each pair is placed MY then R0 with one channel between them.
# A macro's pins are 24 nm squares on M4 at its edge, and sites and M5 tracks meet only every eight
# sites, so where a pin edge falls against the M5 tracks varies with the macro's site. We place each
# macro where its pin edge lies at an offset from the tracks at which the router reached every pin
# on earlier runs: 6 or 18 nm for R0, and 10, 20 or 38 nm for MY. At 24 nm (R0) and at 2 nm (MY)
# it left hundreds of violations at the pins. Positions move away from their neighbours, so no
# channel narrows.
proc on_pin_phase {inst x orient direction} {
  set good [expr {$orient eq "R0" ? {6 18} : {10 20 38}}]
  set width [[$inst getMaster] getWidth]
  set pitch [$::m5_layer getPitch]
  set origin [lindex [[$::block findTrackGrid $::m5_layer] getGridX] 0]
  for {set step 0} {$step < 8} {incr step} {
    set candidate [expr {$direction eq "down" ? $x - $step * $::site_width : $x + $step * $::site_width}]
    set edge [expr {$orient eq "R0" ? $candidate : $candidate + $width}]
    if {(($edge - $origin) % $pitch) in $good} {
      return $candidate
    }
  }
  error "[$inst getName]: no site puts its pins at a good offset to the M5 tracks"
}

proc place_at {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "$name moved to ([microns [$box xMin]], [microns [$box yMin]])"
  }
}

set channel [snap_up [dbu 14.0] $site_width]
set strip $channel
set macro_halo [dbu 1.08]
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

# Macro x on the site grid, y on rows that are also M4 tracks for the pins
proc snap_x {value {direction down}} {
  return [snap_$direction $value $::site_width $::core_x0]
}
proc snap_y {value {direction down}} {
  return [snap_$direction $value $::grid_step]
}

# Page-entry cluster: two rows of four, with the replay column against its east side
set bank_width [[[lindex $page_banks 0] getMaster] getWidth]
set bank_height [[[lindex $page_banks 0] getMaster] getHeight]
set replay_width [[[lindex $replay_parts 0] getMaster] getWidth]
set replay_height [[[lindex $replay_parts 0] getMaster] getHeight]
set group_width [expr {4 * $bank_width + 2 * $channel + $replay_width}]
set m5_layer [[ord::get_db_tech] findLayer M5]
set bank [lindex $page_banks 0]
set column_x [list [on_pin_phase $bank [snap_x [expr {$core_mid_x - $group_width / 2}]] MY down]]
# The two middle columns share no channel. Edge to edge they stood 20 nm apart once their pins took
# their phase, which broke the M4 spacing between the banks' supply pins, so they stand one period
# of the phase apart with the sliver between them blocked.
set pair_gap [dbu 0.1]
foreach gap [list $channel $pair_gap $channel] orient {R0 MY R0} {
  set previous [lindex $column_x end]
  lappend column_x [on_pin_phase $bank [snap_x [expr {$previous + $bank_width + $gap}] up] $orient up]
}
set replay_x [on_pin_phase [lindex $replay_parts 0] [snap_x [expr {[lindex $column_x 3] + $bank_width}] up] MY up]
set bank_pitch [snap_y $bank_height up]
set cluster_y [snap_y [expr {$core_mid_y - ($bank_pitch + $bank_height) / 2}]]
set cluster_top [expr {$cluster_y + $bank_pitch + $bank_height}]

set index 0
foreach inst $page_banks {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set y [expr {$cluster_y + (1 - $row) * $bank_pitch}]
  place_at $inst [lindex $column_x $column] $y [expr {$column % 2 ? "R0" : "MY"}]
  incr index
}

set sliver [odb::dbBlockage_create $block [expr {[lindex $column_x 1] + $bank_width}] $cluster_y \
  [lindex $column_x 2] $cluster_top]
puts "gap between the middle columns: [microns [expr {[lindex $column_x 2] - [lindex $column_x 1] - $bank_width}]] um"

# Replay buffer faces east, towards the miss table and the L2 port. Its parts stand half a channel
# apart, since stacked edge to edge they closed M2 and M4 over 84 um and the router left its
# violations over the column.
set replay_pitch [snap_y [expr {$replay_height + $channel / 2}] up]
set replay_y [snap_y [expr {$core_mid_y - (2 * $replay_pitch + $replay_height) / 2}]]
set index 0
foreach inst $replay_parts {
  place_at $inst $replay_x [expr {$replay_y + (2 - $index) * $replay_pitch}] MY
  incr index
}
set replay_top [expr {$replay_y + 2 * $replay_pitch + $replay_height}]
set sliver [odb::dbBlockage_create $block [expr {[lindex $column_x 3] + $bank_width}] \
  [expr {min($cluster_y, $replay_y)}] $replay_x [expr {max($cluster_top, $replay_top)}]]

# Dirty banks: 0 to 7 in the west column, 8 to 15 in the east, in pairs from north to south
set dirty_width [[[lindex $dirty_banks 0] getMaster] getWidth]
set dirty_height [[[lindex $dirty_banks 0] getMaster] getHeight]
set dirty_pitch [snap_y $dirty_height up]
# The two southern pairs stand on the core's south edge and the two northern pairs hang from its
# north edge, which leaves one band at mid-height where M2 and M4 cross the columns. Stacked
# evenly, the columns left M6 alone to carry the pass-through and every other east-west wire.
set dirty_south [snap_y $core_y0 up]
set dirty_north [snap_y [expr {$core_y1 - $dirty_height - $dirty_pitch}]]
set dirty_bank [lindex $dirty_banks 0]
set west_x0 [on_pin_phase $dirty_bank [snap_x [expr {$core_x0 + $strip}] up] MY up]
set west_x1 [on_pin_phase $dirty_bank [snap_x [expr {$west_x0 + $dirty_width + $channel}] up] R0 up]
set east_x1 [on_pin_phase $dirty_bank [snap_x [expr {$core_x1 - $strip - $dirty_width}]] R0 down]
set east_x0 [on_pin_phase $dirty_bank [snap_x [expr {$east_x1 - $channel - $dirty_width}]] MY down]
set index 0
foreach inst $dirty_banks {
  set pair [expr {($index % 8) / 2}]
  set y [expr {$pair < 2 ? $dirty_north + (1 - $pair) * $dirty_pitch : $dirty_south + (3 - $pair) * $dirty_pitch}]
  if {$index < 8} {
    set x [expr {$index % 2 ? $west_x1 : $west_x0}]
  } else {
    set x [expr {$index % 2 ? $east_x1 : $east_x0}]
  }
  place_at $inst $x $y [expr {$index % 2 ? "R0" : "MY"}]
  incr index
}

# Side gaps between the dirty columns and the cluster hold lane logic and the miss table
set west_gap [expr {[lindex $column_x 0] - $west_x1 - $dirty_width}]
set east_gap [expr {$east_x0 - $replay_x - $replay_width}]
puts "side gaps: west [microns $west_gap] um, east [microns $east_gap] um"
if {$west_gap < $channel || $east_gap < $channel} {
  error "side gaps under [microns $channel] um: the core is too narrow for the macro columns"
}
set dirty_band [expr {$dirty_north - $dirty_south - $dirty_pitch - $dirty_height}]
puts "band across the dirty columns: [microns $dirty_band] um"
if {$dirty_band < 0 || $dirty_north + $dirty_pitch + $dirty_height > $core_y1} {
  error "dirty columns do not fit the core height"
}
