# Route check of the last routed stage

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set build_dir [setting BUILD_DIR build/vpt]
set database [setting CHECK_DB $build_dir/7_route.odb]
set out_dir [setting CHECK_OUT build/checks/route]
set pending_file [setting CHECK_PENDING signoff/pending]
set func_sdc [setting CHECK_FUNC_SDC constraints/func.sdc]
set shift_sdc [setting CHECK_SHIFT_SDC constraints/shift.sdc]
set fault [setting CHECK_FAULT ""]
file mkdir $out_dir

# The ECO routes again and writes its own report, while the final stage only adds fill to the route.
set stage [file rootname [file tail $database]]
set drc_stage [expr {$stage eq "9_eco" ? "9_eco" : "7_route"}]
set drc_report [setting CHECK_DRC_REPORT $build_dir/reports/${drc_stage}_drc.rpt]

if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
source [file join [file dirname [info script]] .. flow tech.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source $::env(CHECK_OPTIONS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]

# Results
set failures 0
proc report {name state text} {
  puts "$state $name: $text"
  if {$state eq "FAIL"} {
    incr ::failures
  }
}
proc listed {items} {
  set shown [join [lrange $items 0 9] ", "]
  return [expr {[llength $items] > 10 ? "$shown and [expr {[llength $items] - 10}] more" : $shown}]
}
proc verdict {name problems passed {kind ""}} {
  if {[llength $problems]} {
    report $name FAIL "$kind[listed $problems]"
  } else {
    report $name PASS $passed
  }
}

# Open items
# A row of the pending list whose key starts with route_ holds the figure that the check accepts for
# now, then the reason. The figure is a violation count for route_drc and the worst slack in ps for
# the setup and hold rows, for example "route_setup_func_ss -23.7 the crossbar paths still miss".
set pending {}
set bad_rows {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(route_\S+)\s*(\S*)\s*(.*)$} $line -> key figure reason]} {
      continue
    }
    if {![string is double -strict $figure] || $reason eq ""} {
      lappend bad_rows "$key has no figure or no reason"
    }
    dict set pending $key $figure
  }
  close $stream
} else {
  lappend bad_rows "$pending_file does not exist"
}

# A figure passes at zero or better, and is open while a row of the pending list covers it.
set judged {}
proc judge {name measured compare text} {
  set key route_$name
  lappend ::judged $key
  set listed [expr {[dict exists $::pending $key] ? [dict get $::pending $key] : ""}]
  if {[expr "$measured $compare 0"]} {
    report $name PASS "$text[expr {$listed ne "" ? ", so the $key row can go" : ""}]"
  } elseif {[string is double -strict $listed] && [expr "$measured $compare $listed"]} {
    report $name OPEN "$text, within the $key row ($listed)"
  } else {
    report $name FAIL "$text, and no $key row of the pending list covers it"
  }
}

# Seeded faults, to see the checks fail
proc first_cell {} {
  foreach inst [$::block getInsts] {
    set output [$inst findITerm Y]
    if {[[$inst getMaster] getType] eq "CORE" && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$output getNet] getWire] ne "NULL"} {
      return $inst
    }
  }
}
proc first_macro {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
}
switch $fault {
  "" {}
  macro_turned {
    set inst [first_macro]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus $status
    puts "fault: [$inst getName] turned R90"
  }
  macro_moved {
    set inst [first_macro]
    set status [$inst getPlacementStatus]
    set core [$block getCoreArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMin] - [$site getWidth] / 2}] [$core yMin]
    $inst setPlacementStatus $status
    puts "fault: [$inst getName] moved half a site out of the core's corner"
  }
  wire_removed {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "fault: wire of [$net getName] removed"
        break
      }
    }
  }
  cell_moved {
    # The stage's report cannot know of the move, so the router's checker looks at the place.
    set inst [first_cell]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $dbu / 2 + [$site getWidth] / 2}] $y
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    set drc_report $out_dir/cell_moved_drc.rpt
    router_drc_window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] $drc_report
    puts "fault: [$inst getName] moved 1.5 um and half a site east"
  }
  supply_cut {
    set inst [first_cell]
    [$inst findITerm VDD] disconnect
    puts "fault: VDD of [$inst getName] disconnected"
  }
  default {
    error "unknown fault $fault"
  }
}

# Constraints as the layout stages read them
# Every query must find something, and no command may get an empty list, which some commands take as
# the whole design.
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_disable_timing set_driving_cell set_load
  set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout
}
set empty_lists {}
proc refuse_empty {command args} {
  foreach arg $args {
    if {[string trim $arg] eq ""} {
      lappend ::empty_lists "an empty list in $command [string range [join $args] 0 60]"
      break
    }
  }
  uplevel 1 [list ::unchecked_$command {*}$args]
}
foreach command $constraint_commands {
  rename $command ::unchecked_$command
  interp alias {} $command {} refuse_empty $command
}
set modes_script [file join [file dirname [info script]] .. flow modes.tcl]
set read_failed [catch {set unmatched [unmatched_constraints [list source $modes_script]]} read_error]
foreach command $constraint_commands {
  interp alias {} $command {}
  rename ::unchecked_$command $command
}
if {$read_failed} {
  report constraints FAIL "$func_sdc and $shift_sdc do not read: $read_error"
  puts "[incr failures] checks failed on $database"
  exit 1
}
verdict constraints [concat $unmatched $empty_lists] "every query of $func_sdc and $shift_sdc finds something"

# Unconstrained endpoints in both modes
# The check_setup list also holds endpoints that only a set_max_delay from an unclocked input times,
# such as the first stage of the core reset synchronizer. An endpoint that a setup path reaches in
# the mode counts as timed.
proc untimed {names scene} {
  set listed {}
  foreach name $names {
    dict set listed $name 1
  }
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[dict exists $listed $name] && [llength [find_timing_paths -to $pin -path_delay max -scenes $scene]]} {
      dict unset listed $name
    }
  }
  return [dict keys $listed]
}
foreach {mode scene} {func ss shift shift_ss} {
  set_mode $mode
  sta::with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  set pins [lmap line [regexp -all -inline -line {^\s+\S.*$} $text] {string trim $line}]
  set problems [untimed $pins $scene]
  if {[string trim $text] ne "" && ![llength $pins]} {
    lappend problems [string trim $text]
  }
  set timed [expr {[llength $pins] ? ", [llength $pins] of them by a path delay alone" : ""}]
  verdict endpoints_$mode $problems "every endpoint constrained in $mode$timed" "unconstrained in $mode: "
}
set_mode func

# Placement
set problems {}
if {[catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} placement_error]} {
  lappend problems "$placement_error, see $out_dir/placement.rpt"
}
verdict placement $problems "every cell legal"

# Macros: fixed, R0 or MY, on the site grid, inside the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
if {![llength $macros]} {
  lappend problems "no macros found"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend problems "$name not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend problems "$name off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
}
foreach a $macros {
  set box [$a getBBox]
  foreach b [lrange $macros [lsearch $macros $a]+1 end] {
    set other [$b getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
verdict macros $problems "[llength $macros] macros fixed in R0 or MY on the site grid inside the core, none overlapping"

# Supplies: every power and ground pin on VDD or VSS, and each grid joined to all its pins
set floating {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set problems {}
if {[llength $floating]} {
  lappend problems "[llength $floating] supply pins off VDD and VSS: [listed $floating]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} grid_error]} {
    lappend problems "the $net grid is not joined: $grid_error"
  }
}
verdict supply $problems "$supply_pins supply pins on VDD and VSS, both grids joined"

# Wires: every net of two pins or more routed, and no open in its metal
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routing $unrouted "$signal_nets nets routed" "unrouted: "
lassign [wiring_opens] open_nets wiring_faults
verdict opens $open_nets "no net open in its metal ($wiring_faults dead ends and loops)" "open in their metal: "

# Router DRC
if {[file exists $drc_report]} {
  set markers [count_markers $drc_report]
  judge drc $markers <= "$markers violations in $drc_report"
} else {
  report drc FAIL "$drc_report does not exist"
}

# Slack on extracted parasitics
# The stage's own extraction serves when it is newer than the database. Otherwise we extract here,
# with opens and shorts allowed where the route still has them.
set spef [file rootname $database].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[faulty_extraction_options]
  }
  set spef $out_dir/$stage.spef
  write_spef $spef
}
read_extracted $spef
foreach {check side mode scene} {
  setup max func ss hold min func ss hold min func ff
  setup max shift shift_ss hold min shift shift_ss hold min shift shift_ff
} {
  set corner [string range $scene end-1 end]
  set name ${check}_${mode}_$corner
  set slack [sta::worst_slack -$side -scene $scene]
  if {![string is double -strict $slack] || $slack > 1e20} {
    report $name FAIL "no $check path timed in $mode at $corner"
    continue
  }
  set slack [format %.1f $slack]
  judge $name $slack >= "worst $check slack $slack ps in $mode at $corner"
}

# Rows that no check reads are mistakes too.
foreach key [dict keys $pending] {
  if {$key ni $judged} {
    lappend bad_rows "$key names no check"
  }
}
verdict pending $bad_rows "[dict size $pending] route rows in $pending_file, each read"

puts "$failures checks failed on $database"
exit [expr {$failures ? 1 : 0}]
