# Clock trees, SRAM clocks and repair after the tree
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/4_place.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source $::env(LAYOUT_OPTIONS)
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
read_sdc $func_sdc

set report_dir $build_dir/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the 46 SRAM clock pins on a tree of their own, clocked far from the
# flops, so they are taken off core_clk here and get leaves of the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set ports [lsort -unique [lmap port [get_lib_pins -of_objects [get_lib_cells */[$master getName]] \
    -filter "is_clock==1"] {get_property $port name}]]
  foreach port $ports {
    set iterm [$inst findITerm $port]
    if {[[$iterm getNet] getName] ne "core_clk"} {
      error "[$inst getName]/$port is not on core_clk"
    }
    dict lappend sram_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength [concat {*}[dict values $sram_clock_pins]]]"

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gates as leaves
# Each pipeline stage has one clock gate per lane, whose 147 to 209 registers spread over up to 120
# by 130 um (lane 4's S0 to S3), and placement put each gate beside its enable logic, not its
# registers. The tree of R27 therefore reached the gates 176 ps (SS) before their last registers and
# built a tree of its own below each gate. On the register-to-register paths that needed hold
# buffers the launch and capture clocks parted a median 40.9 ps (FF) from the root, where the
# derates and the skew between two gate trees cost about 20 ps (make hold-skew). Each gate is copied
# for every cluster of its registers, cut by halving the longer side until each holds at most the
# leaf fanout within the span, and each copy is placed at its cluster's centre. The tree takes the
# copies as leaves beside the ungated registers, so that neighbouring registers of successive stages
# share the tree down to its last buffer. Each copy takes the gate's clock, enable and test enable,
# so every register is gated as before.
proc split_sinks {sinks size span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && max($dx, $dy) <= $span)} {
    return [list $sinks]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {round(double($count) * (($parts + 1) / 2) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 $first-1] $size $span] \
    [split_sinks [lrange $sorted $first end] $size $span]]
}

set leaf_master [$db findMaster $clock_gate_leaf_cell]
set leaf_span [ord::microns_to_dbu $clock_gate_leaf_span]
set leaf_gates {}
set gate_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gate_count
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  # a copy drives its registers itself, so the gate takes the leaf cell
  $gate swapMaster $leaf_master
  set copy 0
  foreach cluster [split_sinks $sinks $clock_gate_leaf_fanout $leaf_span] {
    if {$copy == 0} {
      set leaf $gate
    } else {
      set leaf [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf_$copy"]
      foreach pin {CLK ENA SE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf_$copy"]
      $net setSigType CLOCK
      [$leaf findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lmap sink $cluster {lindex $sink 0}]
    set ys [lmap sink $cluster {lindex $sink 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$leaf_master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$leaf_master getHeight] / 2}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend leaf_gates [$leaf getName]
    incr copy
  }
}
puts "clock gates: $gate_count, leaf gates after copying: [llength $leaf_gates]"
global_connect
detailed_placement
mark_leaf_gates $leaf_gates

# Trees
# The core tree starts at core_clk in the middle of the north edge, and the fabric tree at ahb_hclk
# in the west strip. The technology set-up estimates clock wires as M5.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -sink_clustering_size $clock_leaf_fanout {*}[tree_options]

# Modes
# From here on both modes are timed at both corners, so that hold repair in one cannot break the other.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# SRAM leaves
# One SRAM clock pin loads a net as much as 50 flop clock pins, so each SRAM gets a clock buffer of its
# own beside its pins. The buffer hangs on the ungated net of the core tree, near the SRAM, whose
# arrival plus one leaf stage comes nearest to the registers' mean arrival less the lead in the
# settings. Arrivals are the slow corner's.
proc from_core_clock {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_cells} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}


proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# ungated nets of the core tree, and the delay of a leaf stage below them
set tree_nets {}
set stage_delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_cells} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![from_core_clock $output]} {
    continue
  }
  lassign [center $inst] x y
  set name [$inst getName]
  lappend tree_nets [list $x $y $output [arrival $name/Y]]
  set parent [driver_of [[$inst findITerm A] getNet]]
  if {$parent eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDFH* [[$load getMaster] getName]]} {
      set input_arrival [arrival [[$parent getInst] getName]/Y]
      lappend stage_delays [expr {[arrival [$load getName]/CLK] - $input_arrival}]
      break
    }
  }
}
set register_arrivals [lmap pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency] || $latency < 0} {
    continue
  }
  set latency
}]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set stage_delay [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
set target [expr {$register_mean - $sram_clock_lead - $stage_delay}]
puts [format "registers' mean arrival %.1f ps, leaf stage %.1f ps, SRAM buffers hang on nets near %.1f ps" \
  $register_mean $stage_delay $target]

proc nearest_tree_net {x y target} {
  set best ""
  set best_cost Inf
  foreach tree_net $::tree_nets {
    lassign $tree_net net_x net_y net net_arrival
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / [ord::microns_to_dbu 1.0]}]
    set cost [expr {abs($net_arrival - $target) + $::sram_wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tree_net
    }
  }
  return $best
}

set sram_buffer_master [$db findMaster $sram_clock_buffer]
set gap [ord::microns_to_dbu 1.0]
set sram_buffers {}
set index 0
dict for {inst iterms} $sram_clock_pins {
  lassign [center [lindex $iterms 0]] x y
  set tree_net [nearest_tree_net $x $y $target]
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tree_net 2]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend sram_buffers [list $buffer $inst $tree_net]

  # beside the pins, outside the macro
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# An SRAM buffer drives more than a leaf does, so each one that lands off the mean by over the
# tolerance moves once to a net that makes up the difference.
estimate_parasitics -placement
set moved 0
foreach entry $sram_buffers {
  lassign $entry buffer inst tree_net
  set pin [[lindex [dict get $sram_clock_pins $inst] 0] getMTerm]
  set late [expr {[arrival [$inst getName]/[$pin getName]] - ($register_mean - $sram_clock_lead)}]
  if {abs($late) > $sram_clock_tolerance} {
    lassign [center $buffer] x y
    set better [nearest_tree_net $x $y [expr {[lindex $tree_net 3] - $late}]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $better 2]
    incr moved
  }
  $buffer setDoNotTouch 1
}
puts "SRAM clock buffers: $index, $moved of them moved to an earlier or later net"
global_connect

# Scan chains by clock leaf
# The chains were stitched by location before the tree stood, so one flop often shifted into a flop of
# another leaf, whose clock path parted from its own high in the tree, and the scan path needed hold
# buffers. Each chain keeps its flops, its length and its scan ports, and its flops are put in the
# order of the leaf cells that clock them (tree buffers and gate copies): the leaves are walked in rows
# that turn at the east end, as at placement, and the flops of one leaf shift one into the next. The
# chain file is written again in the new order, for the shift check.
proc snake {items rows} {
  set items [lsort -integer -index 1 $items]
  set count [llength $items]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer -index 0 $direction [lrange $items $first $last]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc leaf_runs {flops rows} {
  set groups {}
  foreach flop $flops {
    lassign [center $flop] x y
    set leaf [driver_of [[$flop findITerm CLK] getNet]]
    dict lappend groups [expr {$leaf eq "NULL" ? "" : [[$leaf getInst] getName]}] [list $x $y $flop]
  }
  set items {}
  dict for {leaf members} $groups {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set count [llength $members]
    lappend items [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
      [snake $members 1]]
  }
  return [concat {*}[snake $items $rows]]
}

# a cell that only fed a scan input before the chains were put in order
proc remove_if_unloaded {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  incr ::removed
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input ne "NULL"} {
    set driver [driver_of $input]
    if {$driver ne "NULL"} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

set chain_file [open $build_dir/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set chain_file [open $build_dir/scan_chains.txt w]
set removed 0
foreach line $chain_lines {
  # names hold backslashes, so the line is split on its spaces rather than read as a list
  set fields [split $line " "]
  lassign $fields _ chain clock length
  set flops [lmap name [lrange $fields 4 end] {$block findInst $name}]
  if {[llength $flops] != $length || "NULL" in $flops} {
    error "scan chain $chain does not match the placed design"
  }
  set order [leaf_runs $flops $chain_rows]
  set old_drivers {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    set driver [driver_of [$si getNet]]
    $si disconnect
    if {$driver ne "NULL"} {
      lappend old_drivers [[$driver getInst] getName]
    }
  }
  # the buffer at the scan output is held against repair, and let go while its input moves
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  $out_buffer setDoNotTouch 0
  set out_pin [$out_buffer findITerm A]
  set driver [driver_of [$out_pin getNet]]
  $out_pin disconnect
  if {$driver ne "NULL"} {
    lappend old_drivers [[$driver getInst] getName]
  }
  set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $out_pin connect $previous
  $out_buffer setDoNotTouch 1
  foreach name [lsort -unique $old_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      remove_if_unloaded $inst
    }
  }
  puts $chain_file "chain $chain $clock $length [join [lmap flop $order {$flop getName}]]"
}
close $chain_file
puts "scan chains put in order of their clock leaves; cells that fed only scan inputs removed: $removed"

# Repair
estimate_parasitics -placement
read_constraints
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin

# Hold
# Both modes are repaired at once, and the repair keeps setup in both. The buffers are counted by the
# kind of pin that they serve, since the SRAMs' 50 ps of hold at every input is one of their causes.
repair_hold $cts_hold_margin
write_hold_report $report_dir/5_cts_hold_buffers.txt

# legal placement
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area > $report_dir/5_cts_area.rpt
file delete $report_dir/5_cts_skew.rpt
foreach scene {ss ff} {
  report_clock_skew -scenes $scene >> $report_dir/5_cts_skew.rpt
  report_clock_latency -scenes $scene >> $report_dir/5_cts_skew.rpt
}
set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
write_clock_report $report_dir/5_cts_clock.txt $port_skew_limit {ss ff}
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $report_dir/5_cts_endpoints.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
  > $report_dir/5_cts_paths.rpt
report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 5 > $report_dir/5_cts_hold_paths.rpt
write_summary 5_cts {} $cts_setup_margin

write_db $build_dir/5_cts.odb
