# Floorplan and scan check of a stage database
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

set failures 0
proc report {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Seeded faults, to see the check fail
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch $fault {
  "" {}
  macro_r90 {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin_edge {
    set pin [lindex [[$block findBTerm {rq_valid[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {[[$block getDieArea] xMin] + 20 * $dbu}]
    set y [expr {[[$block getDieArea] yMin] + [$box getDY] / 2}]
    place_pin -pin_name {rq_valid[0]} -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  die_grown {
    set die [$block getDieArea]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2160}] [$die yMax]]
  }
  chain_fork {
    # rewired below, once the chain tracer exists, because port buffers sit in front of the chains
  }
  default { error "unknown fault $fault" }
}

# Instances by kind
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend taps $inst
  } elseif {![$inst isPhysicalOnly] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}
set placed 0
foreach inst $cells {
  if {[$inst isPlaced]} {
    incr placed
  }
}
set cells_placed [expr {[llength $cells] > 0 && $placed == [llength $cells]}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at the floorplan
proc area {insts} {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sum [expr {$sum + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$sum / $::dbu / $::dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area [area $macros]
set cell_area [area $cells]
set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area]
set floorplan_area [expr {$recorded eq "NULL" ? $cell_area : [$recorded getValue]}]
set utilization [expr {100 * ($floorplan_area + $macro_area) / $core_area}]
set now [expr {100 * ($cell_area + $macro_area + [area $taps]) / $core_area}]
report [expr {abs($utilization - 60) <= 2}] [format "utilization %.1f%% at floorplan (60 +/- 2), %.1f%% now with taps" $utilization $now]

# Outline, fixed at RTL freeze
report [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round(246.942 * $dbu) && [$die dy] == round(154.440 * $dbu)}] \
  [format "die %s x %s um (246.942 x 154.440 as fixed at RTL freeze)" [microns [$die dx]] [microns [$die dy]]]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect - 1.6) <= 0.05}] [format "outline %s x %s um, aspect %.3f (1.6 +/- 0.05, long side east-west)" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

# Macros
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  if {![$inst isFixed] || ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend wrong "[$inst getName] off the placement grid or not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
}
foreach a $macros {
  foreach b [lrange $macros [expr {[lsearch $macros $a] + 1}] end] {
    if {[overlaps [corners [$a getBBox]] [corners [$b getBBox]]]} {
      lappend wrong "[$a getName] overlaps [$b getName]"
    }
  }
}
report [expr {[llength $macros] == 27 && ![llength $wrong]}] \
  "macros: [llength $macros] fixed on the site grid, R0 or MY, no overlaps[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"

# Channels between macros, and between macros and the core edge
# A piece of row narrower than the rule must hold a tap of its own.
set tapped {}
foreach inst $taps {
  dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
proc has_tap {row} {
  set box [$row getBBox]
  if {[dict exists $::tapped [$box yMin]]} {
    foreach x [dict get $::tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        return 1
      }
    }
  }
  return 0
}
set untapped 0
foreach row [$block getRows] {
  if {![has_tap $row]} {
    incr untapped
  }
}
set minimum [expr {14 * $dbu}]
set channels {}
set narrow {}
foreach a $macros {
  set box [$a getBBox]
  set east [$core xMax]
  foreach b $macros {
    set other [$b getBBox]
    if {[$other xMin] >= [$box xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      set east [expr {min($east, [$other xMin])}]
    }
  }
  set west [$core xMin]
  foreach b $macros {
    set other [$b getBBox]
    if {[$other xMax] <= [$box xMin] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      set west [expr {max($west, [$other xMax])}]
    }
  }
  foreach {x0 x1} [list $west [$box xMin] [$box xMax] $east] {
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1 && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
        lappend rows $row
      }
    }
    if {![llength $rows]} {
      continue
    }
    dict set channels "$x0 $x1 [[[lindex $rows 0] getBBox] yMin]" [expr {$x1 - $x0}]
    if {$x1 - $x0 < $minimum} {
      foreach row $rows {
        if {![has_tap $row]} {
          lappend narrow "[microns $x0]-[microns $x1] um at y [microns [[$row getBBox] yMin]]"
          break
        }
      }
    }
  }
}
set narrowest [tcl::mathfunc::min {*}[dict values $channels]]
report [expr {[dict size $channels] > 0 && ![llength $narrow]}] \
  "channels: [dict size $channels] beside macros hold cells, narrowest [microns $narrowest] um, each 14 um or more or tapped[expr {[llength $narrow] ? ": untapped [join $narrow {, }]" : ""}]"
report [expr {$untapped == 0}] "taps: $untapped of [llength [$block getRows]] row pieces without a tap"

# Keep-outs: rows stay clear of every macro
set halo [expr {$dbu * 1}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keep]} {
      lappend crowded [$inst getName]
      break
    }
  }
}
report [expr {[llength $macros] && ![llength $crowded]}] \
  "keep-outs: rows 1 um or more from every macro[expr {[llength $crowded] ? ": [join $crowded {, }]" : ""}]"

# Pins by edge
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc edge_of {box} {
  if {$box eq ""} { return none }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}
set sides {rq_ north tw_ south l2_ east ds_ east pt_out_ east pt_in_ west ahb_ west scan_ west core_clk north core_rst_n north}
set misplaced {}
set checked 0
set layers {}
set top_signal_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box ne ""} {
    set layer [$box getTechLayer]
    dict set layers [$layer getName] 1
    set top_signal_layer [expr {max($top_signal_layer, [$layer getRoutingLevel])}]
  }
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      incr checked
      if {[edge_of $box] ne $side} {
        lappend misplaced "$name [edge_of $box]"
      }
    }
  }
}
report [expr {![llength $misplaced]}] \
  "pin sides: $checked pins (rq_ and core_clk north, tw_ south, l2_ ds_ pt_out_ east, pt_in_ ahb_ scan_ west)[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"

# Lane order and the clock at the centre of the north edge
set lanes [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rq_valid\[*}]]
set order_ok [expr {$lanes > 0}]
foreach prefix {rq_ tw_} {
  set sums [lrepeat $lanes 0.0]
  set counts [lrepeat $lanes 0]
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && [string match $prefix* $bus]} {
      dict incr widths $bus
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && [dict exists $widths $bus]
        && [dict get $widths $bus] % $lanes == 0} {
      set lane [expr {$bit / ([dict get $widths $bus] / $lanes)}]
      lset sums $lane [expr {[lindex $sums $lane] + [[pin_box [$bterm getName]] xCenter]}]
      lset counts $lane [expr {[lindex $counts $lane] + 1}]
    }
  }
  set previous -1
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set mean [expr {[lindex $sums $lane] / max(1, [lindex $counts $lane])}]
    if {$mean <= $previous} {
      set order_ok 0
    }
    set previous $mean
  }
}
set clock_offset [expr {abs([[pin_box core_clk] xCenter] - [$die xCenter])}]
report [expr {$order_ok && $clock_offset <= $dbu}] \
  "lane order: rq_ and tw_ lanes 0 to [expr {$lanes - 1}] west to east, core_clk [microns $clock_offset] um from the centre"

# Pass-through pins at equal height, spread over the core
set uneven {}
set low [$die yMax]
set high [$die yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_in_* $name]} {
    continue
  }
  set in_box [pin_box $name]
  set out_box [pin_box [string map {pt_in_ pt_out_} $name]]
  if {$in_box eq "" || $out_box eq "" || [$in_box yCenter] != [$out_box yCenter]} {
    lappend uneven $name
  } else {
    set low [expr {min($low, [$in_box yCenter])}]
    set high [expr {max($high, [$in_box yCenter])}]
  }
}
set spread [expr {double($high - $low) / [$core dy]}]
report [expr {![llength $uneven] && $spread >= 0.95}] \
  [format "pass-through: pt_in_ and pt_out_ bits at equal heights over %.0f%% of the core height%s" [expr {100 * $spread}] \
    [expr {[llength $uneven] ? ": [join [lrange $uneven 0 9] {, }]" : ""}]]

# Routing layers
set top_setting [$block getMaxRoutingLayer]
set bottom_setting [$block getMinRoutingLayer]
set layer_ok [expr {$top_setting > 0 && $top_setting <= 7 && $bottom_setting >= 1 && $top_signal_layer <= 7}]
report $layer_ok "routing layers: signals set to levels $bottom_setting to $top_setting (M1 to M7), pins on [join [lsort [dict keys $layers]] { }]"

# Supply pins
set supply {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend supply "$net_name has no grid"
    continue
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend supply "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {!$pins} {
    lappend supply "$net_name has no pins"
  }
}
report [expr {![llength $supply]}] "supply pins: VDD and VSS on M9 straps[expr {[llength $supply] ? ": [join [lsort -unique $supply] {, }]" : ""}]"

# Scan chains, once the cells are placed and stitched
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Next chain element after a net: the scan input that it reaches through
# buffers and inverters, or the chain's scan output
proc chain_next {net scan_out} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Chain 3's first flop moves onto chain 4's input net, which forks chain 4 and cuts chain 3.
if {$fault eq "chain_fork"} {
  set first [lindex [chain_next [[$block findBTerm {scan_in[3]}] getNet] {scan_out[3]}] 0]
  set other [lindex [chain_next [[$block findBTerm {scan_in[4]}] getNet] {scan_out[4]}] 0]
  set other_net [$other getNet]
  $first disconnect
  $first connect $other_net
}

if {!$cells_placed} {
  puts "SKIP scan chains: cells are not placed yet"
} else {
  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set broken {}
  set visited 0
  for {set chain 0} {$chain < 17} {incr chain} {
    set expected [expr {$chain == 16 ? "ahb_hclk" : "core_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    while {1} {
      if {$net eq "NULL"} {
        lappend broken "chain $chain has no net after $length flops"
        break
      }
      set next [chain_next $net "scan_out\[$chain\]"]
      if {[llength $next] != 1} {
        lappend broken "chain $chain forks or stops after $length flops"
        break
      }
      if {$next eq "port"} {
        break
      }
      set inst [$next getInst]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend broken "chain $chain passes [$inst getName]"
        break
      }
      if {[clock_root [$inst findITerm CLK]] ne $expected} {
        lappend broken "chain $chain flop [$inst getName] is not on $expected"
        break
      }
      incr length
      if {$length > $scan_flops} {
        lappend broken "chain $chain loops"
        break
      }
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    incr visited $length
  }
  if {$visited != $scan_flops} {
    lappend broken "[expr {$scan_flops - $visited}] of $scan_flops scan flops on no chain"
  }
  report [expr {![llength $broken]}] \
    "scan chains: 17 of SDFH only, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], chain 16 on ahb_hclk[expr {[llength $broken] ? ": [join [lrange $broken 0 9] {, }]" : ""}]"
}

puts "$failures checks failed on $database"
exit [expr {$failures ? 1 : 0}]
