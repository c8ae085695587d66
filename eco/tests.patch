diff -ruN a/tb/ila_regs_tb.sv b/tb/ila_regs_tb.sv
--- a/tb/ila_regs_tb.sv
+++ b/tb/ila_regs_tb.sv
@@ -0,0 +1,494 @@
+`timescale 1ns / 1ps
+
+module ila_regs_tb;
+
+  import ila_pkg::*;
+
+  // Inputs change 50 ps after the rising edge, while the clock gate's latch is shut, and outputs are read
+  // then too.
+  localparam realtime HALF_PERIOD = 0.357;
+  localparam realtime DRIVE_DELAY = 0.05;
+  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0002;
+  localparam int COUNT_MAX = 65535;
+  localparam logic [31:0] CLEAR_DROPPED = 32'h0000_0001;
+  localparam logic [31:0] CLEAR_TIMEOUT = 32'h0001_0000;
+  localparam logic [31:0] CLEAR_BOTH = 32'h0001_0001;
+  localparam logic [31:0] OTHER_BITS = 32'hfffe_fffe;
+  localparam int ACK_LIMIT = 8;
+  localparam int RANDOM_ACCESSES = 12000;
+  localparam int CYCLE_LIMIT = 600000;
+  localparam int MAX_REPORTS = 20;
+  localparam int MIN_CLEAR_EVENTS = 200;
+  localparam int MIN_READS = 2000;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+
+  logic        req = 1'b0;
+  logic        we = 1'b0;
+  logic [15:0] addr = '0;
+  logic [31:0] wdata = '0;
+  logic        ack;
+  logic [31:0] rdata;
+
+  logic        corr_enable;
+  logic        link_enable;
+  logic [2:0]  chip_number;
+  logic [2:0]  chip_count_m1;
+  logic [14:0] threshold;
+  logic [14:0] lag_base;
+  logic [23:0] int_length;
+  logic [3:0]  scale;
+  logic [31:0] timeout;
+  logic [11:0] pend_int;
+  logic [7:0]  pend_frac;
+  logic        pend_valid;
+  logic        frame_dropped = 1'b0;
+  logic        solved_timed_out = 1'b0;
+  logic        ind_req;
+  logic [31:0] ind_addr;
+
+  ila_regs dut (
+    .clk(clk),
+    .rst(rst),
+    .test_en(1'b0),
+    .req(req),
+    .we(we),
+    .addr(addr),
+    .wdata(wdata),
+    .ack(ack),
+    .rdata(rdata),
+    .corr_enable(corr_enable),
+    .link_enable(link_enable),
+    .chip_number(chip_number),
+    .chip_count_m1(chip_count_m1),
+    .threshold(threshold),
+    .lag_base(lag_base),
+    .int_length(int_length),
+    .scale(scale),
+    .timeout(timeout),
+    .pend_int(pend_int),
+    .pend_frac(pend_frac),
+    .pend_valid(pend_valid),
+    .trim_taken(1'b0),
+    .active_int(12'd0),
+    .active_frac(8'd0),
+    .filled(1'b0),
+    .window_busy(1'b0),
+    .solved_valid(1'b0),
+    .solved_window(16'd0),
+    .solved_int(12'd0),
+    .solved_frac(8'd0),
+    .solved_rejected(1'b0),
+    .solved_timed_out(solved_timed_out),
+    .window_number(16'd0),
+    .own_position(24'd0),
+    .frame_dropped(frame_dropped),
+    .ind_req(ind_req),
+    .ind_addr(ind_addr),
+    .ind_ack(1'b0),
+    .ind_data(32'd0)
+  );
+
+  always #HALF_PERIOD clk = ~clk;
+
+  int cycle = 0;
+  int errors = 0;
+  int checks = 0;
+  int reads_checked = 0;
+  int clears = 0;
+  int clear_events = 0;
+  int saturated_clears = 0;
+
+  string stage = "reset";
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d, %s: %s", cycle, stage, message);
+  endfunction
+
+  function automatic void check(input bit ok, input string message);
+    checks++;
+    if (!ok) fail(message);
+  endfunction
+
+  // watchdog
+  always @(posedge clk) begin
+    if (cycle > CYCLE_LIMIT) begin
+      $display("ERROR cycle %0d: watchdog", cycle);
+      $display("BENCH FAIL watchdog: %0d failed checks", errors + 1);
+      $error("watchdog");
+      $finish;
+    end
+  end
+
+  // stimulus, the same in every simulator
+  logic [63:0] random_state;
+
+  function automatic logic [63:0] next_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state;
+  endfunction
+
+  function automatic int below(input int limit);
+    return int'(next_random() % 64'(limit));
+  endfunction
+
+  function automatic bit chance(input int percent);
+    return below(100) < percent;
+  endfunction
+
+  // reference model, by cycle
+  int dropped_count = 0;
+  int timeout_count = 0;
+  bit ack_expected = 1'b0;
+  bit read_done = 1'b0;
+  logic [31:0] read_expected = '0;
+
+  // events by cycle, as scheduled by a test, and random ones in traffic
+  bit dropped_at [int];
+  bit timed_out_at [int];
+  int dropped_percent = 0;
+  int timed_out_percent = 0;
+
+  function automatic logic [31:0] counters();
+    return {16'(timeout_count), 16'(dropped_count)};
+  endfunction
+
+  function automatic logic [31:0] read_value(input logic [15:0] address);
+    if (address == ADDR_ID) return EXPECTED_ID;
+    if (address == ADDR_COUNTERS) return counters();
+    return 32'h0;
+  endfunction
+
+  // one cycle: events are driven, the edge ends the cycle, and the outputs of the next cycle are compared
+  task automatic tick();
+    bit performed;
+    bit clear_dropped;
+    bit clear_timeout;
+    bit random_dropped;
+    bit random_timed_out;
+
+    // drawn every cycle, so that both simulators draw the same sequence
+    random_dropped = chance(dropped_percent);
+    random_timed_out = chance(timed_out_percent);
+    frame_dropped = dropped_at.exists(cycle) || random_dropped;
+    solved_timed_out = timed_out_at.exists(cycle) || random_timed_out;
+    dropped_at.delete(cycle);
+    timed_out_at.delete(cycle);
+
+    performed = !rst && req && !ack_expected;
+    clear_dropped = performed && we && addr == ADDR_COUNTERS && wdata[0];
+    clear_timeout = performed && we && addr == ADDR_COUNTERS && wdata[16];
+    if (performed && !we) read_expected = read_value(addr);
+    if (clear_dropped || clear_timeout) begin
+      clears++;
+      if ((clear_dropped && frame_dropped) || (clear_timeout && solved_timed_out)) clear_events++;
+      if ((clear_dropped && dropped_count == COUNT_MAX) || (clear_timeout && timeout_count == COUNT_MAX)) begin
+        saturated_clears++;
+      end
+    end
+
+    @(posedge clk);
+    if (rst) begin
+      dropped_count = 0;
+      timeout_count = 0;
+      ack_expected = 1'b0;
+      read_done = 1'b0;
+    end else begin
+      // a clear comes first, and an event of its cycle is counted after it
+      if (clear_dropped) dropped_count = 0;
+      if (clear_timeout) timeout_count = 0;
+      if (frame_dropped && dropped_count < COUNT_MAX) dropped_count++;
+      if (solved_timed_out && timeout_count < COUNT_MAX) timeout_count++;
+      ack_expected = performed;
+      read_done = performed && !we;
+    end
+    cycle++;
+
+    #DRIVE_DELAY;
+    frame_dropped = 1'b0;
+    solved_timed_out = 1'b0;
+    checks++;
+    if (ack !== ack_expected) fail($sformatf("ack is %b, expected %b", ack, ack_expected));
+    if (read_done) begin
+      reads_checked++;
+      checks++;
+      if (rdata !== read_expected) begin
+        fail($sformatf("read of %h gives %h, expected %h", addr, rdata, read_expected));
+      end
+    end
+  endtask
+
+  // An access as the core half makes it: the request is held with its bus until ack, dropped in the cycle
+  // after ack, and raised again no earlier than the cycle after that. The access is performed in the cycle
+  // in which this task is called.
+  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
+                        output logic [31:0] value);
+    int waited;
+    req = 1'b1;
+    we = write;
+    addr = address;
+    wdata = data;
+    waited = 0;
+    do begin
+      tick();
+      waited++;
+    end while (ack !== 1'b1 && waited < ACK_LIMIT);
+    check(ack === 1'b1, $sformatf("no ack within %0d cycles for address %h", ACK_LIMIT, address));
+    value = rdata;
+    tick();
+    req = 1'b0;
+    we = 1'(next_random());
+    addr = 16'(next_random());
+    wdata = 32'(next_random());
+    tick();
+  endtask
+
+  task automatic write(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    access(1'b1, address, data, unused);
+  endtask
+
+  task automatic read(input logic [15:0] address, output logic [31:0] value);
+    access(1'b0, address, 32'(next_random()), value);
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) tick();
+  endtask
+
+  // the read is compared with the model in tick, and here with the value that the test works out itself
+  task automatic expect_counters(input int dropped, input int timed_out, input string what);
+    logic [31:0] value;
+    read(ADDR_COUNTERS, value);
+    check(value === {16'(timed_out), 16'(dropped)},
+          $sformatf("%s: COUNTERS reads %h, expected %h", what, value, {16'(timed_out), 16'(dropped)}));
+  endtask
+
+  task automatic count_events(input int dropped, input int timed_out);
+    int cycles;
+    cycles = (dropped > timed_out) ? dropped : timed_out;
+    for (int i = 0; i < cycles; i++) begin
+      if (i < dropped) dropped_at[cycle] = 1'b1;
+      if (i < timed_out) timed_out_at[cycle] = 1'b1;
+      tick();
+    end
+  endtask
+
+  // A clear written in cycle c, with events of each field in the cycles given by bits [2:0] = c - 1, c and
+  // c + 1. The write request is raised in cycle c, so the task starts one idle cycle earlier.
+  task automatic clear_at(input logic [31:0] data, input bit [2:0] dropped, input bit [2:0] timed_out);
+    if (dropped[0]) dropped_at[cycle] = 1'b1;
+    if (timed_out[0]) timed_out_at[cycle] = 1'b1;
+    if (dropped[1]) dropped_at[cycle + 1] = 1'b1;
+    if (timed_out[1]) timed_out_at[cycle + 1] = 1'b1;
+    if (dropped[2]) dropped_at[cycle + 2] = 1'b1;
+    if (timed_out[2]) timed_out_at[cycle + 2] = 1'b1;
+    tick();
+    write(ADDR_COUNTERS, data);
+  endtask
+
+  // both fields to 65,535 and past it
+  task automatic saturate();
+    for (int i = 0; i < COUNT_MAX + 20; i++) begin
+      dropped_at[cycle] = 1'b1;
+      timed_out_at[cycle] = 1'b1;
+      tick();
+    end
+    expect_counters(COUNT_MAX, COUNT_MAX, "both fields after 65,555 events");
+  endtask
+
+  // random accesses and events against the model
+  task automatic traffic(input int accesses);
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [15:0] others [6] = '{16'h013c, 16'h003d, 16'h003e, 16'h803c, ADDR_ID, ADDR_STATUS};
+    for (int i = 0; i < accesses; i++) begin
+      if (below(16) == 0) begin
+        case (below(4))
+          0: begin dropped_percent = 0; timed_out_percent = 0; end
+          1: begin dropped_percent = 5; timed_out_percent = 3; end
+          2: begin dropped_percent = 50; timed_out_percent = 50; end
+          default: begin dropped_percent = 100; timed_out_percent = 90; end
+        endcase
+      end
+      idle(below(3));
+      data = 32'(next_random());
+      case (below(8))
+        0, 1, 2: read(ADDR_COUNTERS, value);
+        3: read(others[below(5)], value);
+        4: write(others[below(6)], data | CLEAR_BOTH);
+        default: begin
+          // events in the cycle of the clear more often than by chance
+          if (chance(40)) dropped_at[cycle] = 1'b1;
+          if (chance(40)) timed_out_at[cycle] = 1'b1;
+          write(ADDR_COUNTERS, data);
+        end
+      endcase
+    end
+    dropped_percent = 0;
+    timed_out_percent = 0;
+  endtask
+
+  // sequence
+  initial begin
+    int seed;
+    logic [31:0] value;
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
+    if (random_state == 0) random_state = 64'h1;
+    $display("seed %0d", seed);
+
+    rst = 1'b1;
+    idle(4);
+    rst = 1'b0;
+    idle(2);
+
+    // identification and reset values
+    stage = "identification";
+    read(ADDR_ID, value);
+    check(value === EXPECTED_ID, $sformatf("ID reads %h, expected %h", value, EXPECTED_ID));
+    write(ADDR_ID, 32'h0);
+    read(ADDR_ID, value);
+    check(value === EXPECTED_ID, $sformatf("ID reads %h after a write", value));
+    expect_counters(0, 0, "reset value");
+
+    // counting, and writes that name neither field
+    stage = "writes that name neither field";
+    count_events(5, 3);
+    expect_counters(5, 3, "events counted");
+    write(ADDR_COUNTERS, OTHER_BITS);
+    expect_counters(5, 3, "write of the other bits");
+    write(ADDR_COUNTERS, 32'h0);
+    expect_counters(5, 3, "write of zero");
+    clear_at(OTHER_BITS, 3'b010, 3'b010);
+    expect_counters(6, 4, "write of the other bits with events in its cycle");
+
+    // a read never clears
+    expect_counters(6, 4, "second read");
+
+    // an event in the clear cycle of its field is counted after the clear
+    stage = "event in the clear cycle";
+    clear_at(CLEAR_DROPPED, 3'b010, 3'b000);
+    expect_counters(1, 4, "dropped-frame event in the cycle of its clear");
+    count_events(2, 0);
+    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b010);
+    expect_counters(3, 1, "timeout event in the cycle of its clear");
+
+    // events in the cycles around a clear
+    stage = "events around a clear";
+    count_events(4, 4);
+    clear_at(CLEAR_DROPPED, 3'b001, 3'b000);
+    expect_counters(0, 5, "dropped-frame event in the cycle before its clear");
+    clear_at(CLEAR_DROPPED, 3'b100, 3'b000);
+    expect_counters(1, 5, "dropped-frame event in the cycle after its clear");
+    clear_at(CLEAR_DROPPED, 3'b111, 3'b000);
+    expect_counters(2, 5, "dropped-frame events before, in and after the cycle of its clear");
+    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b001);
+    expect_counters(2, 0, "timeout event in the cycle before its clear");
+    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b100);
+    expect_counters(2, 1, "timeout event in the cycle after its clear");
+    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b111);
+    expect_counters(2, 2, "timeout events before, in and after the cycle of its clear");
+
+    // both fields together
+    stage = "both fields cleared";
+    count_events(7, 9);
+    clear_at(CLEAR_BOTH, 3'b000, 3'b000);
+    expect_counters(0, 0, "both fields cleared");
+    count_events(3, 2);
+    clear_at(CLEAR_BOTH, 3'b010, 3'b010);
+    expect_counters(1, 1, "both fields cleared with an event of each in the clear cycle");
+    clear_at(32'hffff_ffff, 3'b011, 3'b110);
+    expect_counters(1, 2, "both fields cleared by a write of all ones");
+    clear_at(CLEAR_BOTH, 3'b010, 3'b000);
+    expect_counters(1, 0, "both fields cleared with a dropped-frame event in the clear cycle");
+
+    // one field cleared while the other counts, and the other field's bit ignored
+    stage = "one field cleared";
+    count_events(6, 6);
+    clear_at(32'hfffe_ffff, 3'b000, 3'b010);
+    expect_counters(0, 7, "dropped-frame clear while a timeout is counted");
+    count_events(3, 0);
+    clear_at(32'hffff_fffe, 3'b111, 3'b000);
+    expect_counters(6, 0, "timeout clear while dropped frames are counted");
+    clear_at(32'h0001_8002, 3'b010, 3'b010);
+    expect_counters(7, 1, "timeout clear with a timeout and a dropped frame in its cycle");
+
+    // only COUNTERS itself is cleared by a write
+    stage = "writes elsewhere";
+    write(16'h013c, 32'hffff_ffff);
+    write(16'h003d, 32'hffff_ffff);
+    write(16'h003e, 32'hffff_ffff);
+    write(16'h803c, 32'hffff_ffff);
+    write(ADDR_STATUS, 32'hffff_ffff);
+    write(ADDR_ID, 32'hffff_ffff);
+    write(ADDR_POSITION, 32'hffff_ffff);
+    expect_counters(7, 1, "writes of ones elsewhere");
+    read(16'h013c, value);
+    expect_counters(7, 1, "read of another address");
+
+    // saturation, and clears at 65,535
+    stage = "saturation";
+    saturate();
+    count_events(10, 10);
+    expect_counters(COUNT_MAX, COUNT_MAX, "events at 65,535");
+    clear_at(CLEAR_DROPPED, 3'b000, 3'b010);
+    expect_counters(0, COUNT_MAX, "dropped-frame clear at 65,535 with a timeout at 65,535 in its cycle");
+    clear_at(CLEAR_TIMEOUT, 3'b010, 3'b010);
+    expect_counters(1, 1, "timeout clear at 65,535 with an event of each field in its cycle");
+    saturate();
+    clear_at(CLEAR_BOTH, 3'b011, 3'b011);
+    expect_counters(1, 1, "both fields cleared at 65,535 with events before and in the clear cycle");
+    saturate();
+    clear_at(CLEAR_BOTH, 3'b000, 3'b000);
+    expect_counters(0, 0, "both fields cleared at 65,535");
+    saturate();
+    clear_at(OTHER_BITS, 3'b010, 3'b010);
+    expect_counters(COUNT_MAX, COUNT_MAX, "write of the other bits at 65,535");
+    clear_at(CLEAR_DROPPED, 3'b110, 3'b000);
+    expect_counters(2, COUNT_MAX, "dropped-frame clear at 65,535 with events in and after its cycle");
+
+    // a reset clears both fields, and events in it are not counted
+    stage = "reset";
+    count_events(3, 0);
+    rst = 1'b1;
+    count_events(2, 2);
+    rst = 1'b0;
+    expect_counters(0, 0, "after a reset");
+    clear_at(CLEAR_BOTH, 3'b110, 3'b000);
+    expect_counters(2, 0, "clear after a reset");
+
+    // random traffic, the second half from 65,535 in both fields
+    stage = "random traffic";
+    traffic(RANDOM_ACCESSES / 2);
+    saturate();
+    traffic(RANDOM_ACCESSES / 2);
+
+    // nothing else was written, so the configuration keeps its reset values
+    stage = "configuration";
+    idle(4);
+    check(corr_enable === 1'b0 && link_enable === 1'b0 && chip_number === 3'd0 &&
+          chip_count_m1 === CHIP_COUNT_M1_RESET && threshold === THRESHOLD_RESET && lag_base === 15'd0 &&
+          int_length === INT_LENGTH_RESET && scale === 4'd0 && timeout === TIMEOUT_RESET && pend_valid === 1'b0 &&
+          ind_req === 1'b0, "configuration changed by COUNTERS writes");
+
+    $display("checks: %0d, %0d reads compared, %0d clears, %0d of them with an event of a cleared field in their cycle",
+             checks, reads_checked, clears, clear_events);
+    $display("%0d clears of a field at 65,535, %0d cycles, %0d errors", saturated_clears, cycle, errors);
+    if (reads_checked < MIN_READS) fail("too few reads compared");
+    if (clear_events < MIN_CLEAR_EVENTS) fail("too few clears with an event in their cycle");
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d failed checks", errors);
+      $error("%0d failed checks", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/ventnor_ila_tb.sv b/tb/ventnor_ila_tb.sv
--- a/tb/ventnor_ila_tb.sv
+++ b/tb/ventnor_ila_tb.sv
@@ -13,6 +13,7 @@
   localparam int HISTORY = 4096;
   localparam int REJECT_LIMIT = 4096 * 256;
   localparam int PEERS = 7;
+  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0002;
 
   string test_name = "workload";
   real period_ns = 0.714;
@@ -2191,7 +2192,7 @@
     rw_mask = '{32'h0000_0007, 32'h0000_0077, 32'h0000_7fff, 32'h0000_7fff, 32'h00ff_ffff, 32'h0000_000f,
                 32'hffff_ffff, 32'h00ff_0fff, 32'h0000_ffff, 32'h0107_13ff, 32'h0};
     rw_reset = '{32'h0, 32'h0, 32'(THRESHOLD_RESET), 32'h0, 32'(INT_LENGTH_RESET), 32'h0, TIMEOUT_RESET, 32'h0, 32'h0,
-                 32'h0, ID_VALUE};
+                 32'h0, EXPECTED_ID};
 
     // reset values
     reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "reset value before the buffer is filled");
@@ -2210,7 +2211,7 @@
             rw_addr[i] == ADDR_SCALE) continue;
         value = (pass == 0) ? 32'hffff_ffff : (pass == 1) ? 32'h5555_5555 : 32'haaaa_aaaa;
         reg_write(rw_addr[i], value);
-        reg_expect(rw_addr[i], (rw_addr[i] == ADDR_ID) ? ID_VALUE : value & rw_mask[i], 32'hffff_ffff,
+        reg_expect(rw_addr[i], (rw_addr[i] == ADDR_ID) ? EXPECTED_ID : value & rw_mask[i], 32'hffff_ffff,
                    "write and read back");
       end
     end
@@ -2259,7 +2260,7 @@
     reg_write(ADDR_POSITION, 32'hffff_ffff);
     reg_write(ADDR_COUNTERS, 32'hffff_ffff);
     reg_write(ADDR_STATUS, 32'hffff_ffff);
-    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
+    reg_expect(ADDR_ID, EXPECTED_ID, 32'hffff_ffff, "ID after a write");
     reg_expect(ADDR_ACTIVE_TRIM, 32'h0, 32'hffff_ffff, "ACTIVE_TRIM after a write");
     reg_expect(ADDR_WINDOW, 32'h0, 32'hffff_ffff, "WINDOW after a write");
     reg_expect(ADDR_SOLVED_TRIM, 32'h0, 32'hffff_ffff, "SOLVED_TRIM after a write");
@@ -2384,12 +2385,12 @@
 
     u_host.start(1'b0, ADDR_ID, 32'h0);
     u_host.wait_ack(held);
-    check(held === ID_VALUE, $sformatf("ID reads %h", held));
+    check(held === EXPECTED_ID, $sformatf("ID reads %h", held));
     core_reset_begin();
     wait_cycles(50);
     core_reset_end();
     wait_cycles(50);
-    check(reg_ack === 1'b1 && reg_rdata === ID_VALUE, "read held through a core reset changed");
+    check(reg_ack === 1'b1 && reg_rdata === EXPECTED_ID, "read held through a core reset changed");
     u_host.finish();
 
     // an access in the first register cycle after the reset ends
@@ -2448,14 +2449,14 @@
                     reg_rdata));
     @(negedge reg_clk);
     reg_rst_n = 1'b1;
-    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a register reset in scan mode");
+    reg_expect(ADDR_ID, EXPECTED_ID, 32'hffff_ffff, "ID after a register reset in scan mode");
 
     @(negedge core_clk);
     scan_mode = 1'b0;
     reset_enter = 3;
     reset_leave = 2;
     wait_cycles(40);
-    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after scan mode");
+    reg_expect(ADDR_ID, EXPECTED_ID, 32'hffff_ffff, "ID after scan mode");
   endtask
 
   task automatic run_reg_reset();
@@ -2492,7 +2493,7 @@
     u_host.wait_ack(data);
     u_host.timing_checks = 1'b1;
     u_host.finish();
-    check(data === ID_VALUE, $sformatf("read in the first cycle after the reset gives %h", data));
+    check(data === EXPECTED_ID, $sformatf("read in the first cycle after the reset gives %h", data));
 
     // the core domain kept its state and went on
     expect_active_trim(11, 22, "trim after a register-domain reset");
@@ -2585,6 +2586,233 @@
     end
   endtask
 
+  // COUNTERS as the dut must show it: bad frames taken since the last clear of the field or core reset, and
+  // timed-out windows
+  int bad_base = 0;
+  int timed_out = 0;
+
+  function automatic logic [31:0] expected_counters();
+    int dropped;
+    dropped = rx_bad - bad_base;
+    if (dropped > 65535) dropped = 65535;
+    return {16'(timed_out), 16'(dropped)};
+  endfunction
+
+  // a read with every write data bit at 1, which a read must ignore
+  task automatic expect_counters(input string what);
+    logic [31:0] data;
+    u_host.access(1'b0, ADDR_COUNTERS, 32'hffff_ffff, data);
+    check(data === expected_counters(), $sformatf("%s: COUNTERS reads %h, expected %h", what, data,
+                                                 expected_counters()));
+  endtask
+
+  // lone header words from a chip outside the ring, each dropped as soon as it is taken
+  task automatic drop_frames(input int count);
+    int target;
+    longint deadline;
+    target = rx_bad + count;
+    for (int i = 0; i < count; i++) peer_emit_raw(ring_count - 2, bad_frame(5, 1, 60, 1));
+    deadline = cycle + 4000 + 8 * count;
+    while (rx_bad < target && cycle < deadline) @(posedge core_clk);
+    check(rx_bad >= target, $sformatf("%0d of %0d bad frames not taken", target - rx_bad, count));
+    wait_cycles(40);
+  endtask
+
+  // Clears are written only while no event is near, so that each field's result is exact. Dropped frames are
+  // all taken 40 cycles before, and a timeout is due at least a window later.
+  task automatic clear_counters(input logic [31:0] data);
+    int taken;
+    taken = rx_bad;
+    reg_write(ADDR_COUNTERS, data);
+    check(rx_bad == taken, "bench took a bad frame while a clear was written");
+    if (data[0]) bad_base = rx_bad;
+    if (data[16]) timed_out = 0;
+  endtask
+
+  // the set of the window after next will lack the frame of chip 1
+  function automatic int skip_window();
+    int window;
+    window = last_own_window + 2;
+    peer_skip[key(window, 1)] = 1'b1;
+    return window;
+  endfunction
+
+  task automatic wait_timeout(input int window);
+    longint deadline;
+    deadline = cycle + 20000;
+    while (!own_frame_cycle.exists(window) && cycle < deadline) @(posedge core_clk);
+    check(own_frame_cycle.exists(window), $sformatf("no own frame of window %0d", window));
+    if (!own_frame_cycle.exists(window)) return;
+    while (cycle < own_frame_cycle[window] + dut_timeout + 400) @(posedge core_clk);
+    timed_out++;
+  endtask
+
+  task automatic enable_link();
+    reg_write(ADDR_CHIP, chip_word(dut_chip, ring_count));
+    control = control_word(1'b0, 1'b1, 1'b0);
+    link_quiet = 1'b0;
+    reg_write(ADDR_CONTROL, control);
+  endtask
+
+  task automatic run_counters();
+    logic [31:0] data;
+    logic [31:0] clear;
+    logic [31:0] kept;
+    logic [31:0] cleared;
+    int window;
+    int taken;
+    int performed;
+    obs_lag = 180;
+    obs_phase = 10;
+    peer_offset[1] = 4 * 256;
+    peer_offset[2] = -2 * 256;
+    start_ring_test(0, 3, 0, 64, 0, 2500, 1'b0);
+    begin_windows();
+    expect_solved(first_window, 14000);
+
+    // One field alone, in traffic, with the other field's bit at 0 and every other bit at 1. The frame dropped
+    // between the read and the clear is cleared without being read.
+    window = skip_window();
+    drop_frames(3);
+    expect_counters("three dropped frames");
+    drop_frames(1);
+    clear_counters(32'hfffe_ffff);
+    expect_counters("dropped frames cleared while a window times out");
+    drop_frames(2);
+    wait_timeout(window);
+    expect_counters("timed-out window after a clear of the dropped frames");
+    clear_counters(32'hffff_fffe);
+    expect_counters("timed-out windows cleared");
+
+    // neither bit, ones at addresses that share bits with COUNTERS, then both bits
+    window = skip_window();
+    drop_frames(1);
+    wait_timeout(window);
+    expect_counters("second timed-out window");
+    clear_counters(32'hfffe_fffe);
+    clear_counters(32'h0000_0000);
+    reg_write(16'h013c, 32'hffff_ffff);
+    reg_write(16'h003e, 32'hffff_ffff);
+    expect_counters("writes that clear nothing");
+    clear_counters(32'h0001_0001);
+    expect_counters("both fields cleared");
+    drop_frames(2);
+    expect_counters("dropped frames after both fields were cleared");
+
+    // the dropped-frame field at 65,535 is cleared alone, with a timed-out window held in the other field
+    window = skip_window();
+    wait_timeout(window);
+    quiesce(window);
+    while (emit_at.size() > 0 || peer_queued(0) > 0 || peer_queued(1) > 0) wait_cycles(100);
+    wait_cycles(4 * FRAME_WORDS);
+    drop_frames(65535 + 2 - (rx_bad - bad_base));
+    expect_counters("dropped frames past 65,535");
+    clear_counters(32'h8000_0001);
+    expect_counters("dropped-frame field cleared at 65,535");
+    drop_frames(1);
+    expect_counters("dropped frame after a clear at 65,535");
+
+    // Register-port resets with a clear in flight, the pin falling with reg_req or up to 7 reg_clk cycles
+    // later. The clear is performed or not, for both of its fields alike, and a frame dropped during the reset
+    // counts in either case. On odd steps the first access after the reset is a clear, which must be performed.
+    set_correlation(1'b1);
+    expect_solved(last_own_window + 1, 14000);
+    performed = 0;
+    for (int step = 0; step < 8; step++) begin
+      drop_frames(2);
+      taken = rx_bad;
+      clear = (step == 0 || step >= 6) ? 32'h0001_0001 : (mix(32'(step)) | 32'h0000_0001) & 32'hfffe_ffff;
+      u_host.start(1'b1, ADDR_COUNTERS, clear);
+      if (step > 0) begin
+        repeat (step - 1) @(posedge reg_clk);
+        @(negedge reg_clk);
+      end
+      reg_rst_n = 1'b0;
+      u_host.abandon();
+      repeat (8) @(posedge reg_clk);
+      drop_frames(1);
+      @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      repeat (2) @(posedge reg_clk);
+
+      kept = expected_counters();
+      cleared = {clear[16] ? 16'h0 : 16'(timed_out), 16'(rx_bad - taken)};
+      u_host.timing_checks = 1'b0;
+      if (step % 2 == 1) begin
+        u_host.write(ADDR_COUNTERS, {15'h0, clear[16], 15'h0, 1'b1});
+        u_host.timing_checks = 1'b1;
+        bad_base = rx_bad;
+        if (clear[16]) timed_out = 0;
+        expect_counters($sformatf("clear written in the first cycle after a register reset, step %0d", step));
+      end else begin
+        u_host.access(1'b0, ADDR_COUNTERS, 32'hffff_ffff, data);
+        u_host.timing_checks = 1'b1;
+        check(data === kept || data === cleared,
+              $sformatf("COUNTERS reads %h after a clear of %h met a register reset, expected %h or %h", data,
+                        clear, kept, cleared));
+        if (data === cleared) begin
+          performed++;
+          bad_base = taken;
+          if (clear[16]) timed_out = 0;
+        end
+        $display("register reset %0d reg_clk cycles into a clear: the clear was %0s", step,
+                 (data === cleared) ? "performed" : "dropped");
+      end
+      drop_frames(1);
+      expect_counters($sformatf("dropped frame after a register reset, step %0d", step));
+    end
+    $display("%0d of the 4 clears read back after a register reset were performed", performed);
+
+    // Core resets with a clear in flight, the first in the middle of windows and frames. The reset clears both
+    // fields whether the clear was performed before it or waits through it, and the link stays off until it
+    // is written, so the remainder of a frame cut by the reset is counted only after that.
+    for (int step = 0; step < 4; step++) begin
+      if (step > 0) enable_link();
+      drop_frames(2);
+      expect_counters($sformatf("dropped frames before core reset %0d", step));
+      for (int i = 0; i < 3; i++) peer_emit_raw(ring_count - 2, bad_frame(5, 1, 60, 1));
+      clear = (step % 2 == 0) ? 32'h0000_0001 : 32'h0001_0001;
+      u_host.start(1'b1, ADDR_COUNTERS, clear);
+      repeat (2 * step) @(posedge reg_clk);
+      core_reset_begin();
+      wait_cycles(60);
+      core_reset_end();
+      bad_base = rx_bad;
+      timed_out = 0;
+      wait_cycles(40);
+      u_host.timing_checks = 1'b0;
+      u_host.wait_ack(data);
+      u_host.timing_checks = 1'b1;
+      u_host.finish();
+      expect_counters($sformatf("core reset %0d reg_clk cycles into a clear", 2 * step));
+      enable_link();
+      while (peer_queued(ring_count - 2) > 0) wait_cycles(100);
+      wait_cycles(4 * FRAME_WORDS);
+      expect_counters($sformatf("frames taken after core reset %0d", step));
+    end
+
+    // a clear raised in the first reg_clk cycle after a core reset
+    drop_frames(2);
+    core_reset_begin();
+    wait_cycles(60);
+    fork
+      core_reset_end();
+      begin
+        // the domain leaves reset at the second edge that samples the pin high
+        repeat (2) @(posedge core_clk);
+        u_host.start(1'b1, ADDR_COUNTERS, 32'h0001_0001);
+      end
+    join
+    bad_base = rx_bad;
+    timed_out = 0;
+    u_host.wait_ack(data);
+    u_host.finish();
+    expect_counters("clear written in the first cycle after a core reset");
+    enable_link();
+    drop_frames(2);
+    expect_counters("dropped frames after a clear that followed a core reset");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
@@ -2604,6 +2832,7 @@
       "registers": run_registers();
       "core_reset": run_core_reset();
       "reg_reset": run_reg_reset();
+      "counters": run_counters();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
