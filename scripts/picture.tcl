# Layout picture of a DEF
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fake*.lef]] {
  read_lef $lef
}
read_def $def_file

# The supply wires would hide the cells, so they are left out.
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $png_file
