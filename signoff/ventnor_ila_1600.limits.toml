# Ventnor-ILA 1.6 GHz speed grade: sign-off limits, from the specification. The same limits as the
# 1.4 GHz grade of releases 1.0 to 1.2, with the core clock at 625 ps and the bounds that follow from it.
# Locked: the implementation's settings (files, modes, macros' models, crossings, pending rows, the
# workload power goal) go in signoff/ventnor_ila_1600.toml.
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of about 80,000 placed instances
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power estimates for the static IR drop
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.625

# functional mode clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["in_data*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["in_update"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["peer_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["out_data*"]
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports carry functional data only at their chain ends: half a core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]

# scan shift: tester budgets of 30% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads at every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# trim path throughput: 8 samples every core cycle, 12.8 GS/s
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_core_clk_ns"
min = 12.8

# trim path latency at zero trim
[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline: a rectangle of at most 1.2:1
[[goal]]
figure = "die_aspect_width_height"
value = "die_width_um / die_height_um"
max = 1.2

[[goal]]
figure = "die_aspect_height_width"
value = "die_height_um / die_width_um"
max = 1.2

# compact outline for the chip's derivative: at most 35,000 um2, about 11% below the 209.844 x 187.380 um
# of releases 2.0 to 2.4
[[goal]]
figure = "die_area_um2"
max = 35000.0
