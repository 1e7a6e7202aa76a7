include = "signoff/vpt.limits.toml"
design = "design.json"
# The timing audit behind the groups constrained, clocks, sdc and exceptions searches the paths of
# each of the 4,194 ports alone, before and after the exceptions, in one thread. That takes three
# to four hours a mode, so every tool is given six times its time-out.
patience = 6

[files]
synth = "build/vpt/synth/vpt.v"
def = "build/vpt/9_eco.def"
gds = "build/vpt/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own behavioural models, since the kit's OR their writes or have other ports
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement and put in the order of their clock leaves once the clock tree stands"

# core reset: two plain flops, then the reset register
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "shift"]
reason = "the core reset pin is asynchronous and enters its two-flop synchronizer, the only load of the pin in both modes"

# fabric to core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_regs.commit_req", "u_registers.u_regs.command_req", "u_registers.u_regs.snapshot_req", "u_registers.u_regs.fabric_up"]
gated_by = ["u_core_reset.rst_q"]
reason = "four-phase requests and the fabric's reset state, each through a two-flop synchronizer that the core reset clears"

# core to fabric handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_control.commit_ack", "u_registers.u_control.reload_req", "u_registers.u_control.command_ack", "u_registers.u_control.snapshot_ack", "u_registers.u_control.core_alive", "u_registers.u_control.core_running", "u_registers.u_control.scan_active"]
reason = "acknowledges and the core's state, each through a two-flop synchronizer"

# data held still by its source while a synchronized request qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_regs.committed"]
to = ["u_registers.u_control.cfg"]
gated_by = ["u_registers.u_control.u_commit_req_sync.q", "u_registers.u_control.u_fabric_up_sync.q"]
reason = "the committed copy stays still while the commit request is up, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_regs.command_code"]
to = ["u_registers.u_control.command_kind"]
gated_by = ["u_registers.u_control.u_command_req_sync.q", "u_registers.u_control.u_fabric_up_sync.q"]
reason = "the command code stays still while the command request is up"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_control.snapshot_count"]
to = ["u_registers.u_regs.counter_value"]
gated_by = ["u_registers.u_regs.u_snapshot_ack_sync.q", "u_registers.u_regs.u_core_alive_sync.q"]
reason = "the snapshot registers stay still from the acknowledge until the next request"

# ports the function does not read
[[allow]]
what = "unread_input"
names = [
  "l2_fill_data[12]", "l2_fill_data[13]", "l2_fill_data[14]", "l2_fill_data[15]",
  "l2_fill_data[16]", "l2_fill_data[17]", "l2_fill_data[18]", "l2_fill_data[19]",
  "l2_fill_data[20]", "l2_fill_data[21]", "l2_fill_data[22]", "l2_fill_data[23]",
  "l2_fill_data[24]", "l2_fill_data[25]", "l2_fill_data[26]", "l2_fill_data[27]",
  "l2_fill_data[28]", "l2_fill_data[29]", "l2_fill_data[30]", "l2_fill_data[31]",
  "l2_fill_data[32]", "l2_fill_data[33]", "l2_fill_data[34]", "l2_fill_data[35]",
  "l2_fill_data[36]", "l2_fill_data[37]", "l2_fill_data[38]", "l2_fill_data[39]",
  "l2_fill_data[40]", "l2_fill_data[41]", "l2_fill_data[42]", "l2_fill_data[43]",
  "l2_fill_data[44]", "l2_fill_data[45]", "l2_fill_data[46]", "l2_fill_data[47]",
  "l2_fill_data[48]", "l2_fill_data[49]", "l2_fill_data[50]", "l2_fill_data[51]",
  "l2_fill_data[52]", "l2_fill_data[53]", "l2_fill_data[54]", "l2_fill_data[55]",
  "l2_fill_data[56]", "l2_fill_data[57]", "l2_fill_data[58]", "l2_fill_data[59]",
  "l2_fill_data[60]", "l2_fill_data[61]", "l2_fill_data[62]", "l2_fill_data[63]",
  "l2_fill_data[76]", "l2_fill_data[77]", "l2_fill_data[78]", "l2_fill_data[79]",
  "l2_fill_data[80]", "l2_fill_data[81]", "l2_fill_data[82]", "l2_fill_data[83]",
  "l2_fill_data[84]", "l2_fill_data[85]", "l2_fill_data[86]", "l2_fill_data[87]",
  "l2_fill_data[88]", "l2_fill_data[89]", "l2_fill_data[90]", "l2_fill_data[91]",
  "l2_fill_data[92]", "l2_fill_data[93]", "l2_fill_data[94]", "l2_fill_data[95]",
  "l2_fill_data[96]", "l2_fill_data[97]", "l2_fill_data[98]", "l2_fill_data[99]",
  "l2_fill_data[100]", "l2_fill_data[101]", "l2_fill_data[102]", "l2_fill_data[103]",
  "l2_fill_data[104]", "l2_fill_data[105]", "l2_fill_data[106]", "l2_fill_data[107]",
  "l2_fill_data[108]", "l2_fill_data[109]", "l2_fill_data[110]", "l2_fill_data[111]",
  "l2_fill_data[112]", "l2_fill_data[113]", "l2_fill_data[114]", "l2_fill_data[115]",
  "l2_fill_data[116]", "l2_fill_data[117]", "l2_fill_data[118]", "l2_fill_data[119]",
  "l2_fill_data[120]", "l2_fill_data[121]", "l2_fill_data[122]", "l2_fill_data[123]",
  "l2_fill_data[124]", "l2_fill_data[125]", "l2_fill_data[126]", "l2_fill_data[127]"
]
reason = "a page-table entry uses its bits 11:0 (physical page and resident); the rest of each 64-bit entry is reserved"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]"]
reason = "the registers are words: the byte address in a word and the transfer size are not decoded, and every transfer is taken as a word"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave answers NONSEQ and SEQ alike"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY, since no register access can fail"
