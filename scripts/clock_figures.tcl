# Clock arrival at the registers of a routed block, at one corner
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_vts [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT"}]
array set vt_tag {LVT L SLVT SL RVT R}
read_db $::env(CLOCK_DB)

# One corner a session: with several corners loaded, the timing views once took the slow corner's
# delays for the fast one.
define_corners $corner
set kit_corner [string toupper $corner]
foreach vt $flow_vts {
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source [file join [file dirname [info script]] .. flow reports.tcl]

# Arrivals
# Registers are measured as the flow's clock report measures them, midway between early and late
# arrival, without the clock gates. The register files' write clocks are not register clock pins to
# the timer, so every clock pin of a macro is measured here by its arrival properties instead.
proc macro_clock_arrivals {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      if {[lsearch -exact [lmap known [get_property $pin clocks] {get_name $known}] $clock] < 0} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Port delays count from the mean arrival, so the port registers' distance from it is given too.
set port_pins [port_register_pins]
set report [open $::env(CLOCK_OUT) w]
puts $report "corner clock kind sinks min_ps mean_ps max_ps skew_ps port_off_ps"
foreach clock {core_clk fabric_clk} {
  foreach kind {registers srams} {
    if {$kind eq "registers"} {
      set arrivals [register_arrivals $clock $corner]
    } else {
      set arrivals [macro_clock_arrivals $clock]
    }
    if {![dict size $arrivals]} {
      continue
    }
    lassign [spread [dict values $arrivals]] count low mean high
    set port_off -
    if {$kind eq "registers"} {
      set port_off 0.0
      dict for {pin arrival} $arrivals {
        if {[dict exists $port_pins $pin]} {
          set port_off [expr {max($port_off, abs($arrival - $mean))}]
        }
      }
      set port_off [format %.1f $port_off]
    }
    puts $report [format "%s %s %s %d %.1f %.1f %.1f %.1f %s" \
      $corner $clock $kind $count $low $mean $high [expr {$high - $low}] $port_off]
  }
}
close $report
puts "clock figures at $corner in $::env(CLOCK_OUT)"
