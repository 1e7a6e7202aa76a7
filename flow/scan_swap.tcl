# Scan flop swap: every plain flop but the synchronizers becomes an SDFH of the same drive
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/2_pdn.odb
source [file join [file dirname [info script]] tech.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer flops stay plain and out of the chains.
set stream [open $build_dir/synth/sync_instances.txt]
set sync_prefixes {}
foreach name [split [string trim [read $stream]] "\n"] {
  lappend sync_prefixes "$name."
}
close $stream

set sync_flops {}
proc in_synchronizer {name} {
  set plain [string map {\\ {}} $name]
  foreach prefix $::sync_prefixes {
    if {[string first $prefix $plain] == 0} {
      dict incr ::sync_flops $prefix
      return 1
    }
  }
  return 0
}

# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, so odb cannot swap the master in place.
# Each flop is made again under its own name, place and nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> size]} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH$size]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFH$size for $name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain"
foreach prefix $sync_prefixes {
  if {![dict exists $sync_flops $prefix]} {
    error "synchronizer [string trimright $prefix .] has no flop in the netlist"
  }
}

# supplies of the new instances
global_connect

write_db $build_dir/3_scan.odb
