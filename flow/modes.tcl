# Functional and shift modes at both corners, once the clock tree stands

# The first mode takes over the corners that the technology set-up made, and its constraints are
# read again, so that port delays count from the mean arrival at the registers.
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
