# Worst setup paths at the slow corner in func, timed on extracted or on estimated parasitics
# The estimates are those of the global-route stage: its database holds the same netlist as the
# routed one, and its guides are priced with the layer RC of the technology set-up, or of a trial.
set out_dir $::env(RC_OUT)
set path_count 2000
read_db [expr {$::env(RC_PARASITICS) eq "extracted" ? $::env(RC_DB) : $::env(RC_GRT_DB)}]
source [file join [file dirname [info script]] .. flow tech.tcl]
source $::env(CHECK_OPTIONS)
if {[info exists ::env(RC_TRIAL)]} {
  source $::env(RC_TRIAL)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
file mkdir $out_dir

# A path's delay runs from the arrival at its startpoint to that at its endpoint, so the clock tree
# on either side does not enter it.
proc path_delay {path_end} {
  set points [$path_end points]
  return [expr {1e12 * ([[lindex $points end] arrival] - [[lindex $points 0] arrival])}]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  return [expr {[llength $found] ? $found : [get_ports -quiet $name]}]
}

proc path_pins {path_end} {
  return [join [lmap point [$path_end points] {get_full_name [$point pin]}] " "]
}

# Each kind of parasitics gets a session of its own, since estimates made after a SPEF was read kept
# part of it. The extracted session picks the paths, and the estimated one times the same pairs of pins.
if {$::env(RC_PARASITICS) eq "extracted"} {
  # Extraction refuses a block with opens or shorts. It is then run again with them allowed, and the
  # figures are marked as taken on a faulty layout.
  set faults 0
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}]} {
    set faults 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[faulty_extraction_options]
  }
  write_spef $out_dir/routed.spef
  write_def $out_dir/routed.def
  read_spef -corner ss $out_dir/routed.spef
  # The port delays count from the mean clock arrival, which moves with the parasitics.
  read_sdc constraints/func.sdc

  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $path_count -endpoint_path_count 1]
  set ends [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
  if {[llength $ends] < $path_count} {
    error "only [llength $ends] setup paths found, $path_count wanted"
  }
  set csv [open $out_dir/extracted.csv w]
  puts $csv "startpoint,endpoint,extracted_ps,slack_ps,faults,pins"
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
    set points [$path_end points]
    puts $csv [format "%s,%s,%.2f,%.2f,%d,%s" [get_full_name [[lindex $points 0] pin]] \
      [get_full_name [[lindex $points end] pin]] [path_delay $path_end] [expr {1e12 * [$path_end slack]}] \
      $faults [path_pins $path_end]]
  }
  close $csv
  puts "rc correlation: $path_count paths on extracted parasitics in $out_dir/extracted.csv"
  exit
}

# the same pairs of pins on the global-route estimates
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
set input [open $out_dir/extracted.csv]
gets $input
set csv [open $out_dir/paths.csv w]
puts $csv "startpoint,endpoint,extracted_ps,estimated_ps,slack_ps,faults,same_pins"
while {[gets $input line] >= 0} {
  lassign [split $line ,] start end extracted slack faults pins
  set again [find_timing_paths -from [pin_or_port $start] -to [pin_or_port $end] -path_delay max -corner ss]
  if {![llength $again]} {
    error "no path from $start to $end on the estimates"
  }
  set path_end [lindex $again 0]
  puts $csv [format "%s,%s,%s,%.2f,%s,%s,%d" $start $end $extracted [path_delay $path_end] $slack $faults \
    [expr {[path_pins $path_end] eq $pins}]]
}
close $input
close $csv
puts "rc correlation: paths timed on global-route estimates in $out_dir/paths.csv"
