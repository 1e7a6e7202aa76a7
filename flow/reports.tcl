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

# Names of all instances, to find the cells that a repair adds
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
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

# Buffers added since the names were taken, counted by the pin that their chain ends on: an SRAM
# input, a scan input, the data input of a register fed from a port, or any other.
proc write_hold_report {file before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added $inst 1
    }
  }
  set counts [dict create sram 0 scan_in 0 port_data 0 register_data 0 other 0]
  set sram_pins 0
  foreach inst [dict keys $added] {
    # Setup repair in the same stage can add gates of other kinds, which are not counted here.
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [dict exists $added [$iterm getInst]]} {
        continue
      }
      set iterm
    }]
    if {![llength $loads]} {
      continue
    }

    # back along the chain to the net that feeds it
    set length 0
    set current $inst
    while 1 {
      incr length
      set net [[$current findITerm A] getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![dict exists $added [$driver getInst]] ||
          [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set current [$driver getInst]
    }

    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      set kind sram
      incr sram_pins
    } elseif {[$master isSequential] && [[$load getMTerm] getName] eq "SI"} {
      set kind scan_in
    } elseif {[$master isSequential] && [from_port $net]} {
      set kind port_data
    } elseif {[$master isSequential]} {
      set kind register_data
    } else {
      set kind other
    }
    dict incr counts $kind $length
  }
  set report [open $file w]
  puts $report "hold_buffers [dict size $added]"
  dict for {kind count} $counts {
    puts $report "hold_buffers_$kind $count"
  }
  puts $report "sram_pins_buffered $sram_pins"
  close $report
}
