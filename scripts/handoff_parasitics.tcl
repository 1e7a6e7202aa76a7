# Parasitics of the hand-off netlist: every net with a driver and a load must be annotated
set handoff_dir $::env(HANDOFF_DIR)
set block_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$handoff_dir/vpt.spef"}]
set corner ss
source [file join [file dirname [info script]] handoff_block.tcl]

set unannotated ?
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts $text
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial

# unannotated drivers whose nets reach an input pin or an output port
set loaded {}
foreach line [split $text "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set driver [get_pins -quiet [string trim $line]]
  if {$driver eq ""} {
    set driver [get_ports -quiet [string trim $line]]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net eq ""} {
    lappend loaded "[string trim $line] (not found)"
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports]} {
    lappend loaded "[get_full_name $net] ([llength $loads] pins, [llength $ports] ports)"
  }
}

set failures 0
proc report {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}
set partial [expr {[info exists partial] ? $partial : "?"}]
report [string is integer -strict $unannotated] "annotation report read"
report [expr {![llength $loaded]}] \
  "[llength $loaded] unannotated nets with a load, of $unannotated unannotated drivers: [lrange $loaded 0 4]"
report [expr {$partial eq "0"}] "$partial drivers annotated in part"
puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
