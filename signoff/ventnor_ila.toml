include = "signoff/ventnor_ila.limits.toml"
design = "design.json"
patience = 3

# a copy of a run's results can be judged with -D results=FOLDER -D synth=NETLIST
[vars]
results = "build/flow/results/asap7/ventnor_ila/base"
synth = "build/flow/synth/ventnor_ila.v"

[files]
synth = "$synth"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ventnor_ila_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ventnor_ila_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the ports stand in the RTL with scan_out tied low"

# resets: each pin enters its own two-stage synchronizer; shift mode only shifts the chains and is not searched
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "core_rst_n is asynchronous to core_clk and enters only the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.stage"]
modes = ["func"]
reason = "reg_rst_n is asynchronous to reg_clk and enters only the two-stage reset synchronizer"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_reg_half.request", "u_bridge.u_core_half.done"]
reason = "the request and acknowledge levels of the four-phase bridge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_reg_half.hold_we", "u_bridge.u_reg_half.hold_addr", "u_bridge.u_reg_half.hold_wdata"]
to = ["u_bridge.u_core_half.core_we", "u_bridge.u_core_half.core_addr", "u_bridge.u_core_half.core_wdata"]
reason = "held from the rise of the request level until the access ends, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core_half.done_rdata"]
to = ["u_bridge.u_reg_half.reg_rdata"]
reason = "held while the acknowledge level is high, and taken only once the synchronized acknowledge is seen"

# workload power with the memory clocks gated: the specification's expected figure, set before the first
# layout of the change; the memory part rests on typical-only models, so it is an estimate
[[goal]]
figure = "power_mw"
max = 142.0
