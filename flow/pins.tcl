# Pin placement, sourced by floorplan.tcl once the tracks are made

set die [$block getDieArea]

# Ports by bus, bits in ascending order
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
proc bits {bus} {
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $::buses $bus]] {
    lappend names [lindex $entry 1]
  }
  return $names
}
proc ports_with_prefix {prefix} {
  set names {}
  foreach bus [dict keys $::buses] {
    if {[string match $prefix* $bus]} {
      lappend names {*}[bits $bus]
    }
  }
  return $names
}

# Track origin and step of the pin layers
set tracks {}
foreach layer {M4 M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set lines [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  dict set tracks $layer [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
proc track_step {layer} {
  return [lindex [dict get $::tracks $layer] 1]
}
proc on_track {layer value} {
  lassign [dict get $::tracks $layer] origin step
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Pins are as short as the layer's least area allows, centred that far in from the edge.
proc place_on_edge {edge layer name position} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set length [expr {int(ceil(double([$tech_layer getArea]) / $width / 2)) * 2}]
  switch $edge {
    north { set location [list $position [expr {[$::die yMax] - $length / 2}]] }
    south { set location [list $position [expr {[$::die yMin] + $length / 2}]] }
    west  { set location [list [expr {[$::die xMin] + $length / 2}] $position] }
    east  { set location [list [expr {[$::die xMax] - $length / 2}] $position] }
  }
  set size [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [list $length $width] : [list $width $length]}]
  place_pin -pin_name $name -layer $layer \
    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
    -pin_size [list [microns [lindex $size 0]] [microns [lindex $size 1]]]
}

# Lane slots over the middle of the north and south edges
# Lanes 0 to L/2-1 lie west of the clock and lanes L/2 to L-1 east of it, each in
# a slot of its own that is the same on both edges, so a lane keeps one column.
set lanes [llength [bits rq_valid]]
set request_fields {rq_valid rq_x rq_y rq_view rq_coverage rq_depth}
set write_fields {tw_valid tw_addr tw_coverage tw_depth}
proc lane_bits {fields lane} {
  set names {}
  foreach field $fields {
    set all [bits $field]
    set width [expr {[llength $all] / $::lanes}]
    lappend names {*}[lrange $all [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
  }
  return $names
}
set lane_slots 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_slots [expr {max($lane_slots, [llength [lane_bits $request_fields $lane]], [llength [lane_bits $write_fields $lane]])}]
}
set centre_north {core_rst_n core_clk rq_ready}
set centre_south {tw_ready}
set half [expr {$lanes / 2}]
set slot_pitch [expr {2 * [track_step M5]}]
set slot_count [expr {$lanes * $lane_slots + [llength $centre_north]}]
set clock_slot [expr {$half * $lane_slots + [lsearch $centre_north core_clk]}]
set clock_x [on_track M5 [expr {([$die xMin] + [$die xMax]) / 2}]]
set first_x [expr {$clock_x - $clock_slot * $slot_pitch}]
if {$first_x < $core_x0 || $first_x + $slot_count * $slot_pitch > $core_x1} {
  error "north pins need [microns [expr {$slot_count * $slot_pitch}]] um, more than the core width"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set slot [expr {$lane * $lane_slots + ($lane < $half ? 0 : [llength $centre_north])}]
  foreach name [lane_bits $request_fields $lane] {
    place_on_edge north M5 $name [expr {$first_x + $slot * $slot_pitch}]
    incr slot
  }
  set slot [expr {$lane * $lane_slots + ($lane < $half ? 0 : [llength $centre_north])}]
  foreach name [lane_bits $write_fields $lane] {
    place_on_edge south M5 $name [expr {$first_x + $slot * $slot_pitch}]
    incr slot
  }
}
set slot [expr {$half * $lane_slots}]
foreach name $centre_north {
  place_on_edge north M5 $name [expr {$first_x + $slot * $slot_pitch}]
  incr slot
}
place_on_edge south M5 $centre_south $clock_x

# Pass-through: bit i enters west and leaves east at the same height
# The valid bit takes the middle place, and the data bits spread over the core height.
set through_in [concat [lrange [bits pt_in_data] 0 511] pt_in_valid [lrange [bits pt_in_data] 512 end]]
set through_out [concat [lrange [bits pt_out_data] 0 511] pt_out_valid [lrange [bits pt_out_data] 512 end]]
set through_pitch [expr {double($core_y1 - $core_y0) / [llength $through_in]}]
if {$through_pitch < 2 * [track_step M4]} {
  error "pass-through pins do not fit the core height on M4"
}
set place_index 0
foreach in_name $through_in out_name $through_out {
  set y [on_track M4 [expr {$core_y0 + ($place_index + 0.5) * $through_pitch}]]
  place_on_edge west M4 $in_name $y
  place_on_edge east M4 $out_name $y
  incr place_index
}

# Side interfaces on M6, above the pass-through pins
proc place_group {edge names centre} {
  set pitch [expr {2 * [track_step M6]}]
  set y [on_track M6 [expr {$centre - [llength $names] * $pitch / 2}]]
  foreach name $names {
    place_on_edge $edge M6 $name $y
    incr y $pitch
  }
  return $y
}
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
set l2_names [ports_with_prefix l2_]
set ds_names [ports_with_prefix ds_]
set l2_bottom [expr {$core_mid_y - [llength $l2_names] * [track_step M6]}]
place_group east $l2_names $core_mid_y
place_group east $ds_names [expr {$l2_bottom - ([llength $ds_names] + 8) * [track_step M6]}]

# Registers sit in the south-west, with the scan ports just north of them
set ahb_names [ports_with_prefix ahb_]
set scan_names [ports_with_prefix scan_]
set ahb_centre [expr {$core_y0 + ($core_y1 - $core_y0) / 4}]
set ahb_top [place_group west $ahb_names $ahb_centre]
place_group west $scan_names [expr {$ahb_top + ([llength $scan_names] + 8) * [track_step M6]}]

# Every signal port must have its place now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "port [$bterm getName] has no place"
  }
}
