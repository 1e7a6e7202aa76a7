# Constraint coverage of one mode on the handed-off database, at the slow corner
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
set stage [expr {[info exists ::env(CHECK_DB_STAGE)] ? $::env(CHECK_DB_STAGE) : $::env(HANDOFF_STAGE)}]
set mode $::env(CHECK_MODE)
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
read_db $build_dir/$stage.odb
source flow/tech.tcl

set ::clock_tree_built 1
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "/tmp"}]
file mkdir $out_dir
set sdc constraints/$mode.sdc
if {$fault eq "no_port_delay"} {
  # the dirty scan's ports left out of the port budgets
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set sdc $out_dir/no_port_delay_$mode.sdc
  set stream [open $sdc w]
  puts -nonewline $stream [string map [list "{l2_* ds_*}" "{l2_*}"] $text]
  close $stream
}
read_sdc $sdc

set failures 0
proc report {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

# Known items. The core reset pin is asynchronous in the functional mode and enters only the first
# stage of its two-flop synchronizer, where set_max_delay bounds it. The shift mode gives the pin a
# delay like every other port.
array set allowed {
  func,inputs {core_rst_n}
  func,endpoints {u_core_reset.u_sync.first_stage*/D}
}

# clock periods and setup uncertainties in ps, by mode
array set periods {func,core_clk 714 func,fabric_clk 1250 shift,core_clk 10000 shift,fabric_clk 10000}
array set setup_uncertainty {func,core_clk 21.5 func,fabric_clk 37.5 shift,core_clk 300 shift,fabric_clk 300}
set names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
report [expr {$names eq {core_clk fabric_clk}}] "$mode: clocks are core_clk and fabric_clk ($names)"
# The uncertainties are read back from the constraints as the timer holds them.
set written $out_dir/constraints_$mode.sdc
write_sdc $written
set stream [open $written]
set held [read $stream]
close $stream
foreach name {core_clk fabric_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    continue
  }
  set period [get_property $clock period]
  report [expr {abs($period - $periods($mode,$name)) < 0.01}] "$mode: $name period $period ps"
  foreach {side expected} [list setup $setup_uncertainty($mode,$name) hold 8] {
    set value ""
    regexp -line "^set_clock_uncertainty -$side (\\S+) $name\$" $held -> value
    report [expr {$value ne "" && abs($value - $expected) < 0.01}] "$mode: $name $side uncertainty '$value' ps"
  }
}

# The timer's own findings, one list each: a heading with the count, then one object a line
foreach {kind key flag} {
  "unconstrained endpoints" endpoints -unconstrained_endpoints
  "registers without a clock" clocks -no_clock
  "registers with more than one clock" multiple -multiple_clock
  "inputs without a delay" inputs -no_input_delay
  "loops" loops -loops
  "generated clocks without a source" generated -generated_clocks
} {
  with_output_to_variable text { check_setup -verbose $flag }
  set count 0
  set items {}
  set unread {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> found]} {
      incr count $found
    } elseif {$count > 0} {
      lappend items $line
    } else {
      lappend unread $line
    }
  }
  # an unread line or a count that the list does not match is never a pass
  if {[llength $unread] || [llength $items] != $count} {
    report 0 "$mode: $kind: output not understood ($count counted, [llength $items] listed): [lindex [concat $unread $items] 0]"
    continue
  }
  set patterns [expr {[info exists allowed($mode,$key)] ? $allowed($mode,$key) : {}}]
  set known 0
  foreach item $items {
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $item]} {
        set listed 1
      }
    }
    incr known $listed
    puts "  [expr {$listed ? "known" : "new"}]: $item"
  }
  report [expr {$count == $known}] "$mode: $kind: [expr {$count - $known}] ([llength $items] listed, $known known)"
}

if {$failures} {
  puts "FAIL: $failures of the constraint checks failed in $mode"
  exit 1
}
puts "PASS: constraints of $mode"
