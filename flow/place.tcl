# Placement: global placement, scan chains by location, repair, legal placement
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/3_scan.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc constraints/func.sdc

set report_dir $build_dir/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]

# Port buffers
# Every port that switches is driven or received by a buffer of its own. Repair would otherwise
# swap some of them for inverters or fold them into longer chains, so they are marked dont_touch.
buffer_ports -buffer_cell $port_buffer
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers held: $held"

# Pass-through columns
# The first flop stage of the pass-through stands in the west strip and the second in the east strip,
# beside their pins with their port buffers, so the bus crosses the macro field once, between the
# two stages. The strips lie between the core edge and the outer macro columns, and the cells are
# found from the ports.
proc through_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend found $inst {*}[through_buffers [[$inst findITerm Y] getNet] forward]
      } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
        lappend found $inst
      }
    } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
      if {[regexp {^(BUF|INV)} $master]} {
        lappend found $inst {*}[through_buffers [[$inst findITerm A] getNet] backward]
      } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set halo [ord::microns_to_dbu 1.0]
set west_region [odb::dbRegion_create $block pass_through_west]
odb::dbBox_create $west_region [$core xMin] [$core yMin] [expr {$west_edge - $halo}] [$core yMax]
set east_region [odb::dbRegion_create $block pass_through_east]
odb::dbBox_create $east_region [expr {$east_edge + $halo}] [$core yMin] [$core xMax] [$core yMax]

set west_flops {}
set east_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pt_in_* $name]} {
    lappend west_flops {*}[through_buffers [$bterm getNet] forward]
  } elseif {[string match pt_out_* $name]} {
    lappend east_flops {*}[through_buffers [$bterm getNet] backward]
  }
}
set west_flops [lsort -unique $west_flops]
set east_flops [lsort -unique $east_flops]
if {![llength $west_flops] || ![llength $east_flops]} {
  error "no pass-through flops found behind the pt_in_ and pt_out_ ports"
}
foreach inst $west_flops {
  $west_region addInst $inst
}
foreach inst $east_flops {
  $east_region addInst $inst
}
puts "pass-through: [llength $west_flops] cells in the west strip, [llength $east_flops] in the east strip"

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Scan chains
# Chains 0 to 15 share the core flops in bands of equal count, from south to north in the order of
# their pins on the west edge. Each band is walked in rows that turn at the east end, so a chain
# starts and ends near its pins. Chain 16 walks the fabric flops the same way.

proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source eq "" && [$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set source [clock_source [[$driver findITerm $input] getNet]]
    }
  }
  dict set ::clock_sources $net $source
  return $source
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in rows of equal count, each row walked away from the west edge and back
proc snake {flops rows} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer -index 0 $direction [lrange $flops $first $last]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

# Flops behind one clock gate shift as one run of the chain, placed in the walk at their centre, so
# that few scan paths cross from one gated branch of the tree to another and need hold buffers.
proc gate_runs {flops rows} {
  set groups {}
  foreach flop $flops {
    set net [[[lindex $flop 2] findITerm CLK] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [[$iterm getInst] getName]
      }
    }
    dict lappend groups $gate $flop
  }
  set items {}
  dict for {gate members} $groups {
    if {$gate eq "" || [llength $members] == 1} {
      lappend items {*}$members
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $members]
    lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [snake $members 1]]
  }
  return [concat {*}[snake $items $rows]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

proc place_beside {inst object} {
  lassign [center $object] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set clock_sources {}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  switch -- $source {
    core_clk { lappend core_flops [list $x $y $inst] }
    ahb_hclk { lappend fabric_flops [list $x $y $inst] }
    default { error "scan flop [$inst getName] is clocked from '$source'" }
  }
}

# bands of core flops, matched to the chains' pins from south to north
set chain_pins {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  lassign [center [$block findBTerm "scan_in\[$chain\]"]] x y
  lappend chain_pins [list $chain $y]
}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set band 0
set chains {}
foreach entry [lsort -integer -index 1 $chain_pins] {
  set first [expr {$band * $count / $core_chain_count}]
  set last [expr {($band + 1) * $count / $core_chain_count - 1}]
  dict set chains [lindex $entry 0] [gate_runs [lrange $core_flops $first $last] $chain_rows]
  incr band
}
dict set chains $fabric_chain [gate_runs $fabric_flops $chain_rows]

set buffer_master [$db findMaster $port_buffer]
set scan_en_net [[$block findBTerm scan_en] getNet]
set chain_file [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]

  # scan in, through a buffer at the pin
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [net_of [$buffer findITerm Y] "scan_chain_${chain}_in"]
  place_beside $buffer $in_port
  $buffer setDoNotTouch 1

  # flops, each shifting the inverted state of the one before
  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_en_net
    set previous [net_of [$flop findITerm QN] "scan_chain_${chain}_$index"]
    incr index
  }

  # scan out, through a buffer at the pin, in place of the tie that the netlist has there
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer $out_port
  $buffer setDoNotTouch 1

  set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  puts $chain_file "chain $chain $clock [llength $flops] [join [lmap flop $flops {$flop getName}]]"
  puts "scan chain $chain on $clock: [llength $flops] flops"
}
close $chain_file

# The scan enable is held by case analysis in this mode, so its net is buffered only on request.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# supplies of the chain buffers
global_connect

# legal placement
detailed_placement

# Setup repair on placed wires, so the clock tree starts from a placement that meets timing.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_design_area > $report_dir/4_place_area.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $report_dir/4_place_endpoints.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  > $report_dir/4_place_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/4_place_hold_paths.rpt
set summary [open $report_dir/4_place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack -max] - $place_setup_margin}]]"
puts $summary "setup_wns_timed_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_margin_ps $place_setup_margin"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
puts $summary "cells [llength [$block getInsts]]"
close $summary

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
