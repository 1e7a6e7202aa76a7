# Port timing at one corner, of the routed block on its hand-off netlist and parasitics or of its
# Liberty view in a top of its own
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(TIMING_CORNER)
set view $::env(TIMING_VIEW)
set out $::env(TIMING_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir [file dirname $out]

if {$view eq "flat"} {
  set block_spef $handoff_dir/vpt.spef
  source [file join [file dirname [info script]] handoff_block.tcl]
} else {
  # The view is placed in a top with the block's own ports, written from the netlist's declarations.
  set liberty [expr {[info exists ::env(TIMING_LIBERTY)] ? $::env(TIMING_LIBERTY) : "$handoff_dir/vpt_$corner.lib"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $handoff_dir/vpt.lef
  read_liberty $liberty
  set stream [open $handoff_dir/vpt.v]
  set names {}
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range $name;"
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $stream
  set top [file rootname $out]_top.v
  set stream [open $top w]
  puts $stream "module vpt_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  vpt u_vpt ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design vpt_view
}

# Functional constraints without the drivers at the ports, as the views are written
set stream [open constraints/func.sdc]
set lines [split [read $stream] "\n"]
close $stream
set port_sdc [file rootname $out].sdc
set stream [open $port_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built 1
read_sdc $port_sdc

# Arrival and required time of every port, early and late, for a rise and a fall
# report_arrival and report_required print one line per clock edge: (CLOCK EDGE) r MIN:MAX f MIN:MAX.
# Over several lines the worst is kept: the earliest and latest arrival, the latest hold and the
# earliest setup requirement.
proc edge_times {command port} {
  set required [expr {$command eq "report_required"}]
  with_output_to_variable text [list $command -digits 3 $port]
  set clocks {}
  set times [dict create r {--- ---} f {--- ---}]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(?:\((\S+) [\^v]\))?\s*r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_min rise_max fall_min fall_max]} {
      continue
    }
    if {$clock ne ""} {
      lappend clocks $clock
    }
    foreach transition {r f} early [list $rise_min $fall_min] late [list $rise_max $fall_max] {
      lassign [dict get $times $transition] low high
      if {$early ne "---" && ($low eq "---" || ($required ? $early > $low : $early < $low))} {
        set low $early
      }
      if {$late ne "---" && ($high eq "---" || ($required ? $late < $high : $late > $high))} {
        set high $late
      }
      dict set times $transition [list $low $high]
    }
  }
  return [list [lsort -unique $clocks] $times]
}

# The clock ports carry every path of the block, so they are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

report_checks -path_delay min_max -group_path_count 1 -format end
set stream [open $out w]
puts $stream "port,direction,clocks,arrival_min_r,arrival_max_r,arrival_min_f,arrival_max_f,required_min_r,required_max_r,required_min_f,required_max_f"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lassign [edge_times report_arrival $port] arrival_clocks arrival
  lassign [edge_times report_required $port] required_clocks required
  set clocks [lsort -unique [concat $arrival_clocks $required_clocks]]
  set row [list $name [get_property $port direction] [join $clocks " "]]
  foreach times [list $arrival $required] {
    foreach transition {r f} {
      lappend row {*}[dict get $times $transition]
    }
  }
  puts $stream [join $row ,]
}
close $stream
puts "wrote $out: $view at $corner"
