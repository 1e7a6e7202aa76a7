# Routed block from its hand-off netlist and parasitics, with the libraries of one corner alone
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_vts [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT"}]
array set vt_tag {LVT L SLVT SL RVT R}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set kit_corner [string toupper $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vts {
  read_lef $platform/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}
source $platform/liberty_suppressions.tcl

read_verilog $handoff_dir/vpt.v
link_design vpt
read_spef $block_spef
