include = "signoff/ventnor_ila_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 3

# the patched sources, their synthesized netlist and the ECO's layout are all built by make eco
[vars]
results = "build/flow/results/asap7/ventnor_ila/eco1"
synth = "build/eco1/synth/ventnor_ila.v"
start = "build/flow/results/asap7/ventnor_ila/base/6_final.def"

[files]
synth = "$synth"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The start is the routed block of release 1.1 that make rebuilds. netlist and logic are left out because the
# ECO changes the function of the counters and of the ID read, and base_layers because its new cells take
# free sites on the base layers.
# The cells under except are the 23 gates of the counters' and rdata's old cones that drive nothing once the
# new cones are in, and that the netlist change removes; placement counts each removed cell as a change.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_087446_", "_091586_", "_091588_", "_091590_", "_091592_", "_091600_", "_107262_", "_107263_",
  "_107266_", "_107267_", "_107269_", "_107270_", "_107271_", "_107273_", "_107275_", "_107277_", "_107281_",
  "_107282_", "_107284_", "_112589_", "_112591_", "_112600_", "_116581_"]
reason = "a functional ECO: netlist and logic change in the register file's counter and read cones, the new cells take free sites on the base layers, and the old cones' gates that drive nothing are removed"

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

# workload power: at most release 1.1's goal, with the same typical-only macro models
[[goal]]
figure = "power_mw"
max = 142.0

# twice the estimate of the specification, section Functional ECO of release 1.2. Set at 284, 346 and 440 before
# the ECO first ran, with fillers counted in; sign-off counts no fillers, so the cell goals were tightened to
# twice the estimate without them.
[[goal]]
figure = "cells_added"
max = 164

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "nets_rerouted"
max = 440

# Faults in the new logic, planted in the patched copy. The top-level testbench cannot place an event in the
# core cycle of a clear, so the faults at that cycle are caught by the register file bench.
[[fault]]
name = "clear_bits_swapped"
build = "sed -i 's/wdata\\[COUNTERS_CLEAR_DROPPED\\]/wdata[COUNTERS_CLEAR_TIMEOUT]/' build/eco1/src/rtl/ila_regs.sv"
fails = "bench"

[[fault]]
name = "clear_ignored_at_saturation"
build = "sed -i 's/if (dropped_clear) begin/if (dropped_clear \\&\\& dropped_count != 16'\\''hFFFF) begin/' build/eco1/src/rtl/ila_regs.sv"
fails = "bench"

[[fault]]
name = "clear_on_low_address_bits"
build = "sed -i 's/(addr == ADDR_COUNTERS)/(addr[7:0] == ADDR_COUNTERS[7:0])/' build/eco1/src/rtl/ila_regs.sv"
fails = "bench"

[[fault]]
name = "release_1_1_id"
build = "sed -i 's/32'\\''h1A11_0002/32'\\''h1A11_0001/' build/eco1/src/rtl/ila_pkg.sv"
fails = "bench"

[[fault]]
name = "dropped_event_lost_at_clear"
build = "sed -i 's/dropped_count <= {15'\\''d0, frame_dropped};/dropped_count <= 16'\\''d0;/' build/eco1/src/rtl/ila_regs.sv"
command = "make --no-print-directory eco-unit-bench-as-built"
says = "registers: FAIL"

[[fault]]
name = "timeout_event_lost_at_clear"
build = "sed -i 's/timeout_count <= {15'\\''d0, solved_timed_out};/timeout_count <= 16'\\''d0;/' build/eco1/src/rtl/ila_regs.sv"
command = "make --no-print-directory eco-unit-bench-as-built"
says = "registers: FAIL"

