# Stage reports shared by the stages after placement

# WNS and TNS by corner and mode, in the form of the placement summary. A stage that repairs to a
# setup margin gives its WNS less that margin, which is what it foretells for sign-off, and the WNS as
# timed beside it.
proc write_summary {stage {extra {}} {setup_margin 0}} {
  set summary [open $::report_dir/${stage}_summary.txt w]
  foreach {key side scene} {
    setup_wns_ps max ss setup_tns_ps max ss hold_wns_ps min ss hold_tns_ps min ss
    hold_ff_wns_ps min ff hold_ff_tns_ps min ff
    shift_hold_wns_ps min shift_ss shift_hold_ff_wns_ps min shift_ff
  } {
    if {$scene ni [lmap known [get_scenes] {get_property $known name}]} {
      continue
    }
    if {[string match *wns* $key]} {
      set value [sta::worst_slack -$side -scene $scene]
    } else {
      set value [sta::total_negative_slack -$side -scene $scene]
    }
    if {$key eq "setup_wns_ps" && $setup_margin != 0} {
      puts $summary "setup_wns_ps [format %.1f [expr {$value - $setup_margin}]]"
      puts $summary "setup_wns_timed_ps [format %.1f $value]"
      puts $summary "setup_margin_ps $setup_margin"
      continue
    }
    puts $summary "$key [format %.1f $value]"
  }
  puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
  foreach {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary
}

# Overflow of the global route, summed over the gcell edges of its congestion report
proc count_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set total 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
    incr total $tracks
  }
  close $stream
  return $total
}

# Markers in a report of the router's checker
proc count_markers {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Calls of the router that go on from their own wires can stall on a few markers. The wires of the
# signal nets that a marker names are then taken up and routed again from their guides, at most
# rounds times. Returns the count of markers left.
proc reroute_marker_nets {file rounds} {
  set markers [count_markers $file]
  for {set round 1} {$markers && $round <= $rounds} {incr round} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    puts "route round $round: the wires of [dict size $nets] nets at $markers violations taken up"
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $file -verbose 1
    set markers [count_markers $file]
  }
  return $markers
}

# Clock arrival at each register, midway between early and late, as sign-off measures it. Clock
# gates are left out, and macros are measured apart from the registers.
proc register_arrivals {clock scene {macros 0}} {
  set found {}
  set head "($clock ^) r "
  set clock [get_clocks $clock]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] != $macros || [string match ICG* [$master getName]]} {
      continue
    }
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [expr {[string first $head $text] + [string length $head]}]
    if {$at >= [string length $head] && [scan [string range $text $at end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Clock pins of the registers that ports reach or that drive ports
proc port_register_pins {} {
  set pins {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs [lmap port [get_ports -quiet -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [regexp {^scan_(en|mode|in)} $name]} {
      continue
    }
    set port
  }]
  foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return $pins
}

# count, least, mean and greatest of a list of numbers
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Insertion delay, skew, spread of the port registers and clock slew of every clock and scene
proc write_clock_report {file limit scenes} {
  set report [open $file w]
  set ports [port_register_pins]
  set worst 0.0
  set columns {clock scene sinks min_ps mean_ps max_ps skew_ps port_off_ps}
  puts $report [format "%-10s %-9s %8s %8s %8s %8s %8s %10s" {*}$columns]
  foreach clock {core_clk fabric_clk} {
    foreach scene $scenes {
      set arrivals [register_arrivals $clock $scene]
      lassign [spread [dict values $arrivals]] count low mean high
      set off 0.0
      set off_pin ""
      dict for {pin latency} $arrivals {
        if {[dict exists $ports $pin] && abs($latency - $mean) > $off} {
          set off [expr {abs($latency - $mean)}]
          set off_pin $pin
        }
      }
      set worst [expr {max($worst, $off)}]
      puts $report [format "%-10s %-9s %8d %8.1f %8.1f %8.1f %8.1f %10.1f  %s" \
        $clock $scene $count $low $mean $high [expr {$high - $low}] $off $off_pin]

      set macro_arrivals [register_arrivals $clock $scene 1]
      if {[dict size $macro_arrivals]} {
        lassign [spread [dict values $macro_arrivals]] count low mean high
        puts $report [format "%-10s %-9s %8d %8.1f %8.1f %8.1f %8.1f" \
          "  SRAMs" $scene $count $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  puts $report [format "port registers: %d, farthest from the mean %.1f ps, limit %.1f ps" \
    [dict size $ports] $worst $limit]
  lassign [clock_pin_slew] slew slew_pin
  puts $report [format "largest clock slew at a register: %.1f ps at %s" $slew $slew_pin]
  close $report
  return $worst
}

# Largest clock slew at a register clock pin over the loaded corners. The slow corner gives it, and it
# bounds the slew at the typical corner that sign-off holds to its limit.
proc clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True of a net that a port drives, directly or through the port's own buffer
proc from_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]}]
}

# Hold buffers that the stage's repairs added and that still stand, each counted once by the pin that
# its chain of hold buffers ends on (an SRAM input, a scan input, the data input of a register fed
# from a port, that of any other register, or another gate), so that the rows add up to the total.
# Each master gets its count and area.
proc write_hold_report {file} {
  set block [ord::get_db_block]
  set buffers {}
  foreach name $::hold_added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set buffers $inst 1
    }
  }
  set counts [dict create sram 0 scan_in 0 port_data 0 register_data 0 other 0]
  set masters {}
  set areas {}
  set sram_pins {}
  dict for {inst _} $buffers {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    dict incr masters [$master getName]
    dict set areas [$master getName] $area

    # forward along the chain to the first load that is not a hold buffer
    set current $inst
    set load NULL
    set steps 0
    while {$load eq "NULL" && [incr steps] < 1000} {
      set net [[$current findITerm Y] getNet]
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $buffers [$iterm getInst]]} {
          set next [$iterm getInst]
        } else {
          set load $iterm
          break
        }
      }
      if {$load eq "NULL" && ($next eq "NULL" || $next eq $inst)} {
        break
      }
      set current $next
    }
    # the net that feeds the chain
    set first $inst
    while 1 {
      set driver [driver_of [[$first findITerm A] getNet]]
      if {$driver eq "NULL" || ![dict exists $buffers [$driver getInst]] || [$driver getInst] eq $inst} {
        break
      }
      set first [$driver getInst]
    }
    set source [[$first findITerm A] getNet]

    if {$load eq "NULL"} {
      set kind other
    } else {
      set load_master [[$load getInst] getMaster]
      if {[$load_master isBlock]} {
        set kind sram
        dict set sram_pins [$load getInst]/[[$load getMTerm] getName] 1
      } elseif {[$load_master isSequential] && [[$load getMTerm] getName] eq "SI"} {
        set kind scan_in
      } elseif {[$load_master isSequential] && [from_port $source]} {
        set kind port_data
      } elseif {[$load_master isSequential]} {
        set kind register_data
      } else {
        set kind other
      }
    }
    dict incr counts $kind
  }
  set report [open $file w]
  puts $report "hold_buffers [dict size $buffers]"
  dict for {kind count} $counts {
    puts $report "hold_buffers_$kind $count"
  }
  puts $report "sram_pins_buffered [dict size $sram_pins]"
  set total_area 0.0
  foreach name [lsort [dict keys $masters]] {
    set area [expr {[dict get $masters $name] * [dict get $areas $name]}]
    set total_area [expr {$total_area + $area}]
    puts $report "hold_cells $name [dict get $masters $name] [format %.2f $area]"
  }
  puts $report "hold_area_um2 [format %.2f $total_area]"
  close $report
}
