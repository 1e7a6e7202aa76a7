# Views of the finished block for the chip level: abstract, netlist, parasitics and constraints
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
set handoff_dir $::env(HANDOFF_DIR)
set stage $::env(HANDOFF_STAGE)
read_db $build_dir/$stage.odb
source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] settings.tcl]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
source [file join [file dirname [info script]] modes.tcl]
file mkdir $handoff_dir

# Every layer that the block routes on is blocked over the whole die, over the pins too.
write_abstract_lef -bloat_occupied_layers $handoff_dir/vpt.lef

# Fill, decap and taps have no function, so they are left out of the netlist.
set physical_only $filler_cells
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/vpt.v

file copy -force $build_dir/$stage.spef $handoff_dir/vpt.spef

# Constraints by mode, with the port delays counted from this layout's mean clock arrival
write_sdc -mode func $handoff_dir/vpt_func.sdc
write_sdc -mode shift $handoff_dir/vpt_shift.sdc
