include = "signoff/ventnor_ila_1600.limits.toml"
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

# Workload power of the grade, set before its first layout: release 1.2's 141.0 mW scaled by 714/625 gives
# 161.1 mW, and the registers that the grade may add (at most 1,000, at 5 uW each with their clock and
# logic) bring it to 166.0 mW. The memory part rests on typical-only models, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 166.0

# Faults in the counter clear logic of release 1.2, which the default mutant draw does not reach. The
# top-level testbench cannot place an event in the core cycle of a clear, so the faults at that cycle are
# caught by the register file bench.
[[fault]]
name = "clear_bits_swapped"
build = "sed -i 's/wdata\\[COUNTERS_CLEAR_DROPPED\\]/wdata[COUNTERS_CLEAR_TIMEOUT]/' rtl/ila_regs.sv"
fails = "bench"

[[fault]]
name = "clear_ignored_at_saturation"
build = "sed -i 's/if (dropped_clear) begin/if (dropped_clear \\&\\& dropped_count != 16'\\''hFFFF) begin/' rtl/ila_regs.sv"
fails = "bench"

[[fault]]
name = "clear_on_low_address_bits"
build = "sed -i 's/(addr == ADDR_COUNTERS)/(addr[7:0] == ADDR_COUNTERS[7:0])/' rtl/ila_regs.sv"
fails = "bench"

[[fault]]
name = "release_1_1_id"
build = "sed -i 's/32'\\''h1A11_0002/32'\\''h1A11_0001/' rtl/ila_pkg.sv"
fails = "bench"

[[fault]]
name = "dropped_event_lost_at_clear"
build = "sed -i 's/dropped_count <= {15'\\''d0, frame_dropped};/dropped_count <= 16'\\''d0;/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-registers"
says = "registers: FAIL"

[[fault]]
name = "timeout_event_lost_at_clear"
build = "sed -i 's/timeout_count <= {15'\\''d0, solved_timed_out};/timeout_count <= 16'\\''d0;/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-registers"
says = "registers: FAIL"
