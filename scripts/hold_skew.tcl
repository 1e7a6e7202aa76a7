# Where launch and capture clocks part on the register-to-register hold paths of the core clock
#
# Reads a stage database (HOLD_DB) after the clock tree and times it at FF with placement parasitics.
# Its pairs of registers are those of every worst hold path at FF with less than HOLD_SLACK ps (30)
# that runs from a register straight to a register's data input, and those of every chain of hold
# buffers (the cells that hold repair names hold*, and the kit's delay cells HB1xp67 to HB4xp67, which
# no other repair uses), followed from the register that drives it, back through buffers and
# inverters, to the data inputs that it ends on. For each pair it walks both clock pins up the tree to
# the last cell that they share, and writes the arrival there, the skew that the hold check sees
# (late capture clock less early launch clock less the common-path credit) and the hold buffers on the
# chain (counted once, with the first end of a chain that serves several). HOLD_OUT gets one line per
# pair and a summary by groups of registers (bit and lane indices taken out). Pairs with a register on
# the fabric clock are counted and left out.
# Usage: make hold-skew HOLD_STAGE=5_cts (the file is build/checks/vpt/hold_skew_5_cts.txt)
read_db $::env(HOLD_DB)
source flow/tech.tcl
source flow/settings.tcl
source flow/reports.tcl
source $::env(LAYOUT_OPTIONS)
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
read_sdc $func_sdc
source flow/modes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [expr {[string match HB*xp67_* [[$inst getMaster] getName]] || [regexp {^hold[0-9]+$} [$inst getName]]}]
}

# early and late rise arrival of a pin at FF, in ps
proc arrivals {pin_name} {
  sta::with_output_to_variable text {report_arrival -scene ff -digits 3 [get_pins $pin_name]}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival at $pin_name"
  }
  return [list $early $late]
}

# driver pins from a clock pin up to the clock port, nearest first, and the port's name last
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    lappend path $driver
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  lappend path [[lindex [$net getBTerms] 0] getName]
  return $path
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register groups: the instance's module path with its indices taken out
proc group_of {inst} {
  set name [$inst getName]
  set cut [string last . $name]
  set module [string range $name 0 [expr {$cut - 1}]]
  return [regsub -all {\\\[[0-9]+\\\]} $module {[*]}]
}

set pairs [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  # the chain from its first buffer, along every branch, to the loads past it
  set buffers 0
  set loads {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach buffer $front {
      incr buffers
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$iterm getInst]]} {
          lappend next [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  # back through buffers and inverters (the scan flops have only QN) to the register that launches the data
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set launch [[$driver getInst] findITerm CLK]
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    set capture [[$load getInst] findITerm CLK]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      continue
    }
    # a chain that serves several ends is counted once, with its first
    set key [list $launch $capture]
    dict set pairs $key [expr {([dict exists $pairs $key] ? [dict get $pairs $key] : 0) + $buffers}]
    set buffers 0
  }
}

# the worst hold path of each end at FF, where it runs from a register to a register
set slack_limit [expr {[info exists ::env(HOLD_SLACK)] ? $::env(HOLD_SLACK) : 30}]
set path_ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_limit]
set path_count 0
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  # a path starts at the output of its register and ends at a pin of the capturing one
  set launch_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
  set capture_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
  set launch_master [$launch_inst getMaster]
  set capture_master [$capture_inst getMaster]
  if {[$launch_master isBlock] || ![$launch_master isSequential] || [$capture_master isBlock] || \
    ![$capture_master isSequential] || [get_property $end lib_pin_name] ne "D"} {
    continue
  }
  set key [list [$launch_inst findITerm CLK] [$capture_inst findITerm CLK]]
  if {![dict exists $pairs $key]} {
    dict set pairs $key 0
  }
  incr path_count
}
puts "hold paths from register to register under $slack_limit ps: $path_count"

set out [open $::env(HOLD_OUT) w]
puts $out [format "%-8s %-8s %-8s %-7s %s" part_ps skew_ps depth buffers "launch -> capture"]
set groups {}
set all_parts {}
set all_skews {}
set other_clocks 0
dict for {pair buffers} $pairs {
  lassign $pair launch capture
  set launch_path [clock_path $launch]
  set capture_path [clock_path $capture]
  if {[lindex $launch_path end] ne "core_clk" || [lindex $capture_path end] ne "core_clk"} {
    incr other_clocks
    continue
  }
  set launch_path [lrange $launch_path 0 end-1]
  set capture_path [lrange $capture_path 0 end-1]
  set common NULL
  set depth 0
  foreach a [lreverse $launch_path] b [lreverse $capture_path] {
    if {$a eq "" || $b eq "" || $a ne $b} {
      break
    }
    set common $a
    incr depth
  }
  lassign [arrivals [pin_name $launch]] launch_early launch_late
  lassign [arrivals [pin_name $capture]] capture_early capture_late
  if {$common eq "NULL"} {
    set part_early 0.0
    set part_late 0.0
  } else {
    lassign [arrivals [pin_name $common]] part_early part_late
  }
  set part [expr {($part_early + $part_late) / 2}]
  set skew [expr {$capture_late - $launch_early - ($part_late - $part_early)}]
  set group "[group_of [$launch getInst]] -> [group_of [$capture getInst]]"
  dict lappend groups $group [list $part $skew $buffers]
  lappend all_parts $part
  lappend all_skews $skew
  puts $out [format "%8.1f %8.1f %8d %7d %s -> %s" $part $skew $depth $buffers \
    [[$launch getInst] getName] [[$capture getInst] getName]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts $out ""
puts $out [format "%-6s %-8s %-8s %-10s %-10s %s" pairs buffered buffers part_med skew_med group]
set rows {}
dict for {group entries} $groups {
  set parts [lmap entry $entries {lindex $entry 0}]
  set skews [lmap entry $entries {lindex $entry 1}]
  set counts [lmap entry $entries {lindex $entry 2}]
  set buffered [llength [lsearch -all -integer -not $counts 0]]
  lappend rows [list [llength $entries] $buffered [tcl::mathop::+ {*}$counts] [median $parts] [median $skews] $group]
}
set all_buffers 0
set all_buffered 0
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $out [format "%6d %8d %8d %10.1f %10.1f %s" {*}$row]
  incr all_buffers [lindex $row 2]
  incr all_buffered [lindex $row 1]
}
if {![llength $all_parts]} {
  error "no register-to-register pair found"
}
puts $out [format "all %d pairs (%d with hold buffers, %d buffers): part %.1f ps, skew %.1f ps (medians); %d pairs on the fabric clock left out" \
  [llength $all_parts] $all_buffered $all_buffers [median $all_parts] [median $all_skews] $other_clocks]
close $out
