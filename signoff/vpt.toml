include = "signoff/vpt.limits.toml"
design = "design.json"

[files]
synth = "build/vpt/synth/vpt.v"
def = "build/vpt/8_final.def"
gds = "build/vpt/8_final.gds"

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
reason = "the chains are stitched by location after global placement"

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
