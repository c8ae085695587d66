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

# Release 3.0 lays out release 2.4's design in a smaller outline. Its workload power and its routed
# standard-cell area stay at most release 2.4's own figures, set before the first layout of the outline.
# The memory part of the power rests on typical-only models, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 146.22

[[goal]]
figure = "cell_area_um2"
max = 11304.5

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
name = "release_2_1_id"
build = "sed -i 's/32'\\''h1A11_0003/32'\\''h1A11_0002/' rtl/ila_pkg.sv"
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

# Planted faults for the survivors of the mutant draws with seeds 2 and 3, each caught by a unit bench. The
# solver's lost position_valid reset has none: no output depends on it.

# an indirect peer-window read leaves its request up after the grant, so the macro is read in every idle cycle
[[fault]]
name = "indirect_peer_request_inverted"
build = "sed -i '/if (peer_grant) begin/{n;s/peer_req <= 1'\\''b0;/peer_req <= 1'\\''b1;/}' rtl/ila_stats_indirect.sv"
command = "make --no-print-directory unit-bench-indirect"
says = "indirect: FAIL"

# the own window goes into the peer window of chip_number with bit 1 at 0
[[fault]]
name = "own_select_chip_bit1_stuck_0"
build = "sed -i 's/own_select\\[m\\] <= (chip_number == 3'\\''(m));/own_select[m] <= ({chip_number[2], 1'\\''b0, chip_number[0]} == 3'\\''(m));/' rtl/ila_stats.sv"
command = "make --no-print-directory unit-bench-stats"
says = "stats: FAIL"

# pair 1 of the alignment buffer is read in every cycle
[[fault]]
name = "trim_read_enable_1_stuck_1"
build = "sed -i 's/read_enable <= trim_taken ? pend_enable : active_enable;/read_enable <= (trim_taken ? pend_enable : active_enable) | 4'\\''b0010;/' rtl/ila_trim_control.sv"
command = "make --no-print-directory unit-bench-trim-control"
says = "trim-control: FAIL"

# the 128 place of the parabolic offset is lost, so a peak that ties with its right neighbour gets delta 0
[[fault]]
name = "divider_quotient_bit7_stuck_0"
build = "sed -i 's/quotient <= {quotient\\[6:0\\], fits};/quotient <= {1'\\''b0, quotient[5:0], fits};/' rtl/ila_stats_divider.sv"
command = "make --no-print-directory unit-bench-bank"
says = "bank: FAIL"

# the armed fraction follows the last solved set in every cycle without an arriving armed set: pend_frac, its
# only reader, takes a register with that next state
[[fault]]
name = "armed_frac_follows_last_set"
build = "sed -i 's/assign pend_frac = trim_source ? armed_frac : trim_frac;/logic [7:0] armed_frac_stuck; always_ff @(posedge clk) begin if (rst) armed_frac_stuck <= 8'\\''d0; else if (solved_load) armed_frac_stuck <= solved_frac; else armed_frac_stuck <= last_frac; end assign pend_frac = trim_source ? armed_frac_stuck : trim_frac;/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-registers"
says = "registers: FAIL"

# an ARM write arms nothing in its own cycle, and an idle cycle with ARM on the held address bus arms again
[[fault]]
name = "arm_write_inverted"
build = "sed -i 's/assign arm_write = write & (addr == ADDR_ARM);/assign arm_write = ~write \\& (addr == ADDR_ARM);/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-registers"
says = "registers: FAIL"

# the slot states keep their values through a reset, leaving only their closing
[[fault]]
name = "slot_state_reset_lost"
build = "sed -i '/if (rst) begin/,/end else begin/s/state\\[s\\] <= FREE;/state[s] <= closed[s] ? FREE : state[s];/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"

# the peak search asks for its next word only a cycle after an acknowledge, two cycles a word
[[fault]]
name = "search_request_after_ack_idle"
build = "sed -i 's/engine_after_ack = ((state == SEARCH)/engine_after_ack = ((state == IDLE)/' rtl/ila_stats_bank.sv"
command = "make --no-print-directory unit-bench-bank"
says = "bank: FAIL"

# the pass flags of tile 0 keep shifting through a reset, so a lost window's tile_active reaches tile 0 after it
[[fault]]
name = "trail_active_reset_lost"
build = "sed -i 's/trail_active\\[s\\] <= 1'\\''b0;/trail_active[s] <= (s == 0) ? 1'\\''b0 : trail_active[(s == 0) ? 0 : s - 1];/' rtl/ila_corr_pass.sv"
command = "make --no-print-directory unit-bench-corr-pass"
says = "corr-pass: FAIL"

# Faults in the window start logic of release 2.2, each caught by the top-level testbench's window run or,
# where that cannot place the write, by the window start bench or the register file bench.

# the held-back start forgets the write of the cycle before
[[fault]]
name = "window_write_stage_dropped"
build = "sed -i 's/enable_checked <= enable_q & ~window_write & ~window_write_q;/enable_checked <= enable_q \\& ~window_write;/' rtl/ila_corr_pass.sv"
fails = "bench"

# the held-back start forgets the write of its own cycle
[[fault]]
name = "window_write_now_dropped"
build = "sed -i 's/enable_checked <= enable_q & ~window_write & ~window_write_q;/enable_checked <= enable_q \\& ~window_write_q;/' rtl/ila_corr_pass.sv"
fails = "bench"

# a SCALE write does not hold back a start
[[fault]]
name = "window_write_scale_missing"
build = "sed -i 's/(addr == ADDR_SCALE));/1'\\''b0);/' rtl/ila_regs.sv"
fails = "bench"

# the pass control never sees a write
[[fault]]
name = "window_write_unwired"
build = "sed -i \"s/\\.window_write(window_write),/.window_write(1'b0),/\" rtl/ila_correlator.sv"
fails = "bench"

# a THRESHOLD write holds back a start
[[fault]]
name = "window_write_threshold_extra"
build = "sed -i 's/(addr == ADDR_CONTROL) | (addr == ADDR_LAG_BASE)/(addr == ADDR_CONTROL) | (addr == ADDR_THRESHOLD) | (addr == ADDR_LAG_BASE)/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-registers"
says = "registers: FAIL"

# a read of the four registers holds back a start
[[fault]]
name = "window_write_on_reads"
build = "sed -i 's/assign window_write = write &/assign window_write = start \\&/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-corr-start"
says = "corr-start: FAIL"

# CONTROL decoded on the low address byte alone
[[fault]]
name = "window_write_control_low_byte"
build = "sed -i 's/((addr == ADDR_CONTROL) |/((addr[7:0] == ADDR_CONTROL[7:0]) |/' rtl/ila_regs.sv"
command = "make --no-print-directory unit-bench-registers"
says = "registers: FAIL"

# Faults in the clock gates of release 2.3's idle register groups. An enable stuck at 0 leaves its registers
# unloaded, which the top-level testbench sees. One stuck at 1 changes only the power, so the unit bench of the
# group, which counts the gated clock's edges, catches it.

# the bin writer's data stages are clocked in every cycle, reset and idle included
[[fault]]
name = "writer_data_enable_stuck_1"
build = "sed -i 's/assign data_enable = .*;/assign data_enable = 1'\\''b1;/' rtl/ila_corr_writer.sv"
command = "make --no-print-directory unit-bench-writer"
says = "writer: FAIL"

# the bin writer's data stages never take a dump word
[[fault]]
name = "writer_data_enable_stuck_0"
build = "sed -i 's/assign data_enable = .*;/assign data_enable = 1'\\''b0;/' rtl/ila_corr_writer.sv"
fails = "bench"

# the frame sender's header and bin buffer are clocked in every cycle, reset and IDLE included
[[fault]]
name = "sender_frame_enable_stuck_1"
build = "sed -i 's/assign frame_enable = .*;/assign frame_enable = 1'\\''b1;/' rtl/ila_stats_tx.sv"
command = "make --no-print-directory unit-bench-sender"
says = "sender: FAIL"

# the frame sender never loads a header or a bin
[[fault]]
name = "sender_frame_enable_stuck_0"
build = "sed -i 's/assign frame_enable = .*;/assign frame_enable = 1'\\''b0;/' rtl/ila_stats_tx.sv"
fails = "bench"

# the slot headers are clocked in every cycle, reset included
[[fault]]
name = "slot_header_enable_stuck_1"
build = "sed -i 's/assign header_enable = .*;/assign header_enable = 1'\\''b1;/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"

# the slot headers never take the own frame or a claimed one
[[fault]]
name = "slot_header_enable_stuck_0"
build = "sed -i 's/assign header_enable = .*;/assign header_enable = 1'\\''b0;/' rtl/ila_stats_slots.sv"
fails = "bench"

# the TIMEOUT compare loses its equal case below the top half, so a count that reaches TIMEOUT exactly in
# its low bytes times out a cycle late
[[fault]]
name = "count_reached_strict"
build = "sed -i 's/(half_greater\\[0\\] | half_equal\\[0\\])/half_greater[0]/' rtl/ila_count_reached.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"

# the sender starts the peer window reads a cycle after it takes the frame, so word 1 follows the taken header by
# three cycles
[[fault]]
name = "sender_reads_after_take"
build = "sed -i '/macro reader, up to three words ahead/,/frame buffer loads/ s/if (take_frame) begin/if (send_take) begin/' rtl/ila_stats_tx.sv"
command = "make --no-print-directory unit-bench-sender"
says = "sender: FAIL"

# a chip that holds a frame of a newer window never catches up
[[fault]]
name = "catch_up_never"
build = "sed -i 's/behind <= synced && ahead_held != 8'\\''d0;/behind <= 1'\\''b0;/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-ring"
says = "ring: FAIL"

# a refused header never gives way to a frame of an older window
[[fault]]
name = "switch_never"
build = "sed -i 's/send_older <= pick_valid && .*;/send_older <= 1'\\''b0;/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-ring"
says = "ring: FAIL"

# a frame a quarter of the range or more away counts as newer from a higher chip number instead of a lower one
[[fault]]
name = "far_to_higher_chip"
build = "sed -i 's/return far_from_base(distance) ? lower_chip :/return far_from_base(distance) ? !lower_chip :/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"

# of the far frames only one exactly half the range away is decided by chip number
[[fault]]
name = "far_tie_only"
build = "sed -i 's/return far_from_base(distance) ? lower_chip : .*;/return (!distance[15] \\&\\& distance != 16'\\''d0) || (distance == 16'\\''h8000 \\&\\& lower_chip);/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"

# the own slot frees only once its window is older
[[fault]]
name = "own_slot_until_older"
build = "sed -i 's/&& (older\\[s\\] || (3'\\''(s) == chip_number && !opened && !base_moved));/\\&\\& older[s];/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"

# the own slot counts for catching up
[[fault]]
name = "own_slot_catches_up"
build = "sed -i 's/ahead_held\\[s\\] = (state\\[s\\] == HELD) && newer\\[s\\] && 3'\\''(s) != chip_number;/ahead_held[s] = (state[s] == HELD) \\&\\& newer[s];/' rtl/ila_stats_slots.sv"
command = "make --no-print-directory unit-bench-slots"
says = "slots: FAIL"
