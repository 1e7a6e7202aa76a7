# Power grid
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpt"}]
read_db $build_dir/1_floorplan.odb
source [file join [file dirname [info script]] tech.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, a fine M5/M6 mesh over logic and macros, and a coarse
# M7/M8/M9 mesh. M8 and M9 carry power only, and the M9 straps are the block's
# supply pins. Every pair of straps starts with VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only layer across the dirty columns for the pass-through and every other east-west
# wire, so its straps take the narrowest of the rule's wide widths.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's default via arrays above M6 break the cut spacing rule (V6) and the
# stream-out of wide M8/M9 vias, so these two pairs get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 stripes across the whole macro. Each macro gets its own
# M5 straps, because the core's 5.4 um pitch can leave an 8.36 um wide register
# file with one strap per net, or none that a via fits on. A halo would cut the
# core straps short of the first rails beside the macro, so there is none.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Replay buffer
# The three replay files draw the most current per area in the block, and the core M7 pitch
# leaves each of them one VDD strap and no VSS strap overhead, which would send their ground
# current along the thin M6 straps. They get two M7 straps per net of their own. The kit's
# bar-cut via for 0.288 um M7 is left out, so that V6 has the same square cuts at 0.078 um as the
# core grid.
define_pdn_grid -name replay -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo 0
add_pdn_stripe -grid replay -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid replay -layer M7 -width 0.288 -pitch 4.32 -offset 1.0 -snap_to_grid
add_pdn_connect -grid replay -layers {M4 M5}
add_pdn_connect -grid replay -layers {M5 M6}
add_pdn_connect -grid replay -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid replay -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
