# Functional and shift modes at both corners, once the clock tree stands

# The first mode takes over the corners that the technology set-up made.
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
set_mode shift
foreach corner {ss ff} {
  set libraries [lmap library [get_libs *_[string toupper $corner]_*] {get_property $library name}]
  define_scene shift_$corner -mode shift -liberty [concat $libraries $macro_masters]
}
read_sdc $shift_sdc
set_mode func

# Port delays count from the mean clock arrival at the registers, which the constraints take from
# the parasitics at hand. They are read again whenever new parasitics come in, so that the stages and
# sign-off time the ports alike.
proc read_constraints {} {
  set_mode func
  read_sdc $::func_sdc
  set_mode shift
  read_sdc $::shift_sdc
  set_mode func
}

# Extracted parasitics go to every scene. ASAP7 has one set of RC rules, so the slow and the fast
# corner read the same file, and one read without a scene left the fast corner unannotated.
proc read_extracted {file} {
  foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $file
  }
  read_constraints
}
