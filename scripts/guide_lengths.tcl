# Length on each layer and via count of every signal net as the global-route estimate charges them

# The estimate lays its own route through each net's guides, and charges capacitance and resistance
# on different lengths, neither of which the guide boxes give. So the lengths are read from the
# estimate itself: each pass prices a single layer at 1 fF and 1 kohm per um, or a single cut layer
# at 1 kohm per cut. A last pass on the PDK's values lets the fit check that they rebuild it.
read_db $::env(RC_GRT_DB)
source [file join [file dirname [info script]] .. flow tech.tcl]
set ::clock_tree_built 1
set scene [sta::find_scene ss]
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set all_vias {V1 V2 V3 V4 V5 V6 V7 V8}

# signal nets with guides
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isSpecial] && [llength [$db_net getGuides]]} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  error "no signal net with guides in $::env(RC_GRT_DB)"
}

proc price {} {
  estimate_parasitics -global_routing
  set values {}
  foreach net $::nets {
    lappend values [expr {1e15 * [$net wire_capacitance $::scene max]}] \
      [expr {1e-3 * [rsz::sum_parasitic_network_resist $net]}]
  }
  return $values
}

# one layer a pass, then one cut layer a pass
set passes {}
foreach priced [concat $layers $vias] {
  foreach layer $all_layers {
    set value [expr {$layer eq $priced ? 1 : 0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach via $all_vias {
    set_layer_rc -via $via -resistance [expr {$via eq $priced ? 1 : 0}]
  }
  lappend passes [price]
}

# the PDK's values
source $platform/setRC.tcl
lappend passes [price]

set csv [open $::env(RC_LENGTHS) w]
set resistance_columns [lmap layer $layers {string cat $layer _r}]
puts $csv "net,[join $layers ,],[join $resistance_columns ,],[join $vias ,],wire_c_ff,resistance_kohm"
set position 0
foreach net $nets {
  set row [list [get_full_name $net]]
  foreach pass [lrange $passes 0 [llength $layers]-1] {
    lappend row [format %.4f [lindex $pass $position]]
  }
  foreach pass [lrange $passes 0 [llength $layers]-1] {
    lappend row [format %.4f [lindex $pass $position+1]]
  }
  foreach pass [lrange $passes [llength $layers] end-1] {
    lappend row [format %.0f [lindex $pass $position+1]]
  }
  lappend row [format %.5f [lindex $passes end $position]] [format %.6f [lindex $passes end $position+1]]
  puts $csv [join $row ,]
  incr position 2
}
close $csv
puts "guide lengths: [llength $nets] signal nets in $::env(RC_LENGTHS)"
