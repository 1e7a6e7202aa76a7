# laypnr's own options and commands, as procs for the checks and the final stage's extraction

# Extraction keeps its result on a block that still has opens or shorts. The correlation then marks
# its figures as taken on a faulty layout.
proc faulty_extraction_options {} {
  return {-allow_connection_faults}
}

# Runs a script with the log caught and prints the log again. Returns the warnings of laypnr's timer
# that say a query or a constraint found nothing.
proc unmatched_constraints {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message options]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    return -options $options $message
  }
  set codes {0101 0349 0351 0354 0355 0361 0363 0366 0471 0472 0473 3397}
  return [regexp -all -inline -line "^\\\[WARNING STA-(?:[join $codes |])\\\].*$" $log]
}

# Nets that check_wiring finds open by metal alone, and the count of all its faults, dead ends and
# loops included
proc wiring_opens {} {
  utl::redirectStringBegin
  set faults [check_wiring -verbose]
  set log [utl::redirectStringEnd]
  set nets [lsort -unique [lmap {line net} [regexp -all -inline -line {^Open (\S+) } $log] {set net}]]
  return [list $nets $faults]
}

# The router's own checker on one window of the layout, in database units
proc router_drc_window {box file} {
  drt::check_drc -box $box -output_file $file
}
