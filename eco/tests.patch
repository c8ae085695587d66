diff -ruN a/tb/ila_corr_pass_tb.sv b/tb/ila_corr_pass_tb.sv
--- a/tb/ila_corr_pass_tb.sv
+++ b/tb/ila_corr_pass_tb.sv
@@ -41,6 +41,7 @@
     .obs_data(obs_data),
     .obs_valid(obs_valid),
     .enable(enable),
+    .window_write(1'b0),
     .lag_base(lag_base),
     .int_length(int_length),
     .scale(scale),
diff -ruN a/tb/ila_corr_start_tb.sv b/tb/ila_corr_start_tb.sv
--- a/tb/ila_corr_start_tb.sv
+++ b/tb/ila_corr_start_tb.sv
@@ -0,0 +1,560 @@
+`timescale 1ns / 1ps
+
+// The window start rule (Ventnor-ILA interface, sections Windows and Unit interfaces): the register file and the
+// correlator's pass control, wired as in the block. A write to CONTROL, LAG_BASE, INT_LENGTH or SCALE is placed
+// in every core cycle from three before a start to three after it, and the start cycle and the values that the
+// window takes are compared with the table of section Windows.
+module ila_corr_start_tb;
+
+  import ila_pkg::*;
+
+  // Inputs change 50 ps after the rising edge, while the clock gate's latch is shut, and outputs are read then
+  // too.
+  localparam realtime HALF_PERIOD = 0.357;
+  localparam realtime DRIVE_DELAY = 0.05;
+  localparam int LAGS = 48;
+  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
+  localparam int DEPTH = PASSES * LAGS + 16;
+  localparam int CYCLE_LIMIT = 2000000;
+  localparam int MAX_REPORTS = 30;
+  localparam int QUIET = 40;
+  localparam int WINDOW_LIMIT = 4000;
+  localparam int NEVER = 32'h7fff_ffff;
+
+  // the configuration before a write, and the values written
+  localparam logic [14:0] OLD_BASE = 15'd640;
+  localparam logic [14:0] NEW_BASE = 15'd200;
+  localparam logic [14:0] FAR_BASE = 15'd1200;
+  localparam logic [23:0] OLD_LENGTH = 24'd70;
+  localparam logic [23:0] NEW_LENGTH = 24'd65;
+  localparam logic [3:0]  OLD_SCALE = 4'd2;
+  localparam logic [3:0]  NEW_SCALE = 4'd7;
+
+  // what a trial writes
+  typedef enum int {
+    CONTROL_CLEAR,
+    CONTROL_KEEP,
+    LAG_BASE_NEW,
+    INT_LENGTH_NEW,
+    SCALE_NEW,
+    LAG_BASE_FAR,
+    OTHER_WRITE,
+    WINDOW_READ
+  } kind_t;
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
+  logic        window_write;
+  logic [11:0] pend_int;
+  logic [7:0]  pend_frac;
+  logic        pend_valid;
+  logic        ind_req;
+  logic [31:0] ind_addr;
+
+  logic [95:0] obs_data = '0;
+  logic        obs_valid = 1'b1;
+  logic [12:0] hist_cycles = 13'd4096;
+  logic        next_bank_full = 1'b1;
+  logic        window_done = 1'b0;
+  logic [14:0] ref_lag;
+  logic        window_busy;
+  logic [14:0] window_base;
+  logic [3:0]  window_scale;
+  logic [23:0] window_length;
+  logic [95:0] tile_obs;
+  logic        tile_active;
+  logic        tile_en;
+  logic        tile_first;
+  logic        tile_last;
+
+  ila_regs u_regs (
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
+    .window_write(window_write),
+    .pend_int(pend_int),
+    .pend_frac(pend_frac),
+    .pend_valid(pend_valid),
+    .trim_taken(1'b0),
+    .active_int(12'd0),
+    .active_frac(8'd0),
+    .filled(1'b1),
+    .window_busy(window_busy),
+    .solved_valid(1'b0),
+    .solved_window(16'd0),
+    .solved_int(12'd0),
+    .solved_frac(8'd0),
+    .solved_rejected(1'b0),
+    .solved_timed_out(1'b0),
+    .window_number(16'd0),
+    .own_position(24'd0),
+    .frame_dropped(1'b0),
+    .ind_req(ind_req),
+    .ind_addr(ind_addr),
+    .ind_ack(1'b0),
+    .ind_data(32'd0)
+  );
+
+  ila_corr_pass #(.LAGS(LAGS)) u_pass (
+    .clk(clk),
+    .rst(rst),
+    .obs_data(obs_data),
+    .obs_valid(obs_valid),
+    .enable(corr_enable),
+    .window_write(window_write),
+    .lag_base(lag_base),
+    .int_length(int_length),
+    .scale(scale),
+    .hist_cycles(hist_cycles),
+    .next_bank_full(next_bank_full),
+    .window_done(window_done),
+    .ref_lag(ref_lag),
+    .window_busy(window_busy),
+    .window_base(window_base),
+    .window_scale(window_scale),
+    .window_length(window_length),
+    .tile_obs(tile_obs),
+    .tile_active(tile_active),
+    .tile_en(tile_en),
+    .tile_first(tile_first),
+    .tile_last(tile_last)
+  );
+
+  always #HALF_PERIOD clk = ~clk;
+
+  int cycle = 0;
+  int errors = 0;
+  int checks = 0;
+  int trials = 0;
+  int held_starts = 0;
+  int no_starts = 0;
+  int windows_completed = 0;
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
+  // stimulus, the same in every simulator
+  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
+
+  function automatic logic [63:0] next_random();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state;
+  endfunction
+
+  // What the bench drives, by cycle: the bank is released from bank_free_from on, and the history either covers
+  // every lag or grows by one cycle a cycle from hist_from on.
+  int bank_free_from = NEVER;
+  bit hist_grows = 1'b0;
+  int hist_from = 0;
+
+  function automatic logic [12:0] hist_at(input int n);
+    if (!hist_grows) return 13'd4096;
+    if (n < hist_from) return 13'd0;
+    if (n - hist_from >= 4096) return 13'd4096;
+    return 13'(n - hist_from);
+  endfunction
+
+  // the first cycle s at or after from in which the history covers base: 8 x hist_cycles of cycle s - 2
+  function automatic int covered_from(input int from, input logic [14:0] base);
+    int s;
+    s = from;
+    while (8 * int'(hist_at(s - 2)) < int'(base) + DEPTH) s++;
+    return s;
+  endfunction
+
+  // windows as the pass control shows them: the start cycle is the cycle before window_busy rises
+  int starts[$];
+  logic [14:0] start_base[$];
+  logic [23:0] start_length[$];
+  logic [3:0]  start_scale[$];
+  bit busy_before = 1'b0;
+  int passes = 0;
+  int words = 0;
+  int done_at = NEVER;
+
+  function automatic void observe();
+    check(!$isunknown({window_busy, tile_en, tile_last, window_write}),
+          $sformatf("unknown output: window_busy %b, tile_en %b, tile_last %b, window_write %b", window_busy,
+                    tile_en, tile_last, window_write));
+    if (rst) begin
+      check(window_busy === 1'b0, "window_busy is high in a reset");
+      busy_before = 1'b0;
+      passes = 0;
+      words = 0;
+      done_at = NEVER;
+      return;
+    end
+    if (window_busy === 1'b1 && !busy_before) begin
+      starts.push_back(cycle - 1);
+      start_base.push_back(window_base);
+      start_length.push_back(window_length);
+      start_scale.push_back(window_scale);
+      passes = 0;
+      words = 0;
+    end
+    if (window_busy === 1'b1) begin
+      // a window keeps the values it started with, and counts that many words a pass
+      check(window_base === start_base[$] && window_length === start_length[$] && window_scale === start_scale[$],
+            $sformatf("window of cycle %0d shows base %0d length %0d scale %0d, started with %0d %0d %0d",
+                      starts[$], window_base, window_length, window_scale, start_base[$], start_length[$],
+                      start_scale[$]));
+      if (tile_en === 1'b1) words++;
+      if (tile_last === 1'b1) begin
+        check(words == int'(start_length[$]), $sformatf("pass %0d of the window of cycle %0d has %0d words, expected %0d",
+                                                       passes, starts[$], words, start_length[$]));
+        words = 0;
+        passes++;
+        if (passes == PASSES) done_at = cycle + 3;
+      end
+    end
+    if (window_busy === 1'b0 && busy_before) begin
+      check(passes == PASSES, $sformatf("the window of cycle %0d ended after %0d of %0d passes", starts[$], passes,
+                                        PASSES));
+      windows_completed++;
+    end
+    busy_before = (window_busy === 1'b1);
+  endfunction
+
+  function automatic void drive();
+    next_bank_full = !(cycle >= bank_free_from);
+    hist_cycles = hist_at(cycle);
+    window_done = (cycle == done_at);
+    obs_data = {next_random(), 32'(next_random())};
+  endfunction
+
+  // one cycle: the edge ends the cycle, then the outputs of the next cycle are read and its inputs driven
+  task automatic tick();
+    @(posedge clk);
+    cycle++;
+    #DRIVE_DELAY;
+    if (cycle > CYCLE_LIMIT) begin
+      $display("ERROR cycle %0d: watchdog", cycle);
+      $display("BENCH FAIL watchdog: %0d failed checks", errors + 1);
+      $error("watchdog");
+      $finish;
+    end
+    observe();
+    drive();
+  endtask
+
+  task automatic idle(input int n);
+    repeat (n) tick();
+  endtask
+
+  task automatic run_to(input int n);
+    while (cycle < n) tick();
+  endtask
+
+  // An access as the core half makes it, performed in the current cycle: the request is held until ack, which is
+  // high in the next cycle, and dropped in the cycle after that.
+  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
+    req = 1'b1;
+    we = write;
+    addr = address;
+    wdata = data;
+    tick();
+    check(ack === 1'b1, $sformatf("no ack in the cycle after an access to %h", address));
+    tick();
+    req = 1'b0;
+    we = 1'(next_random());
+    addr = 16'(next_random());
+    wdata = 32'(next_random());
+  endtask
+
+  task automatic write(input logic [15:0] address, input logic [31:0] data);
+    access(1'b1, address, data);
+  endtask
+
+  // a reset of two cycles; the inputs of the first cycle after it are driven on return
+  task automatic reset_unit();
+    rst = 1'b1;
+    req = 1'b0;
+    bank_free_from = NEVER;
+    hist_grows = 1'b0;
+    idle(2);
+    rst = 1'b0;
+    starts.delete();
+    start_base.delete();
+    start_length.delete();
+    start_scale.delete();
+  endtask
+
+  // the window ends on its own: let it run out
+  task automatic wait_idle();
+    int limit;
+    limit = cycle + WINDOW_LIMIT;
+    while ((window_busy === 1'b1 || cycle <= done_at) && cycle < limit) tick();
+    check(window_busy === 1'b0, $sformatf("a window still runs %0d cycles on", WINDOW_LIMIT));
+  endtask
+
+  function automatic string kind_name(input kind_t kind);
+    case (kind)
+      CONTROL_CLEAR: return "CONTROL clearing corr_enable";
+      CONTROL_KEEP: return "CONTROL keeping corr_enable";
+      LAG_BASE_NEW: return "LAG_BASE";
+      INT_LENGTH_NEW: return "INT_LENGTH";
+      SCALE_NEW: return "SCALE";
+      LAG_BASE_FAR: return "LAG_BASE beyond the history";
+      OTHER_WRITE: return "another register";
+      default: return "a read";
+    endcase
+  endfunction
+
+  // a write of the trial's register, or another access, in the current cycle
+  logic [15:0] others [10] = '{ADDR_THRESHOLD, ADDR_TRIM, ADDR_TIMEOUT, ADDR_CHIP, ADDR_ARM, ADDR_TABLE_ADDR,
+                               ADDR_COUNTERS, ADDR_ID, 16'h0011, 16'h1004};
+  logic [15:0] window_regs [4] = '{ADDR_CONTROL, ADDR_LAG_BASE, ADDR_INT_LENGTH, ADDR_SCALE};
+  int other_index = 0;
+
+  task automatic trial_access(input kind_t kind);
+    case (kind)
+      CONTROL_CLEAR: write(ADDR_CONTROL, 32'h0000_0006);
+      CONTROL_KEEP: write(ADDR_CONTROL, 32'h0000_0003);
+      LAG_BASE_NEW: write(ADDR_LAG_BASE, 32'(NEW_BASE));
+      INT_LENGTH_NEW: write(ADDR_INT_LENGTH, 32'(NEW_LENGTH));
+      SCALE_NEW: write(ADDR_SCALE, 32'(NEW_SCALE));
+      LAG_BASE_FAR: write(ADDR_LAG_BASE, 32'(FAR_BASE));
+      OTHER_WRITE: begin
+        write(others[other_index % 10], 32'hffff_ffff);
+        other_index++;
+      end
+      default: begin
+        access(1'b0, window_regs[other_index % 4], 32'hffff_ffff);
+        other_index++;
+      end
+    endcase
+  endtask
+
+  // One trial: a window would start in s0, when the bank is released (or, with the history growing, when it
+  // covers OLD_BASE), and the access is performed in c = s0 + d.
+  task automatic trial(input kind_t kind, input int d, input bit by_history);
+    int s0;
+    int c;
+    int expected;
+    bit takes_new;
+    logic [14:0] base;
+    logic [23:0] length;
+    logic [3:0] shift;
+    trials++;
+    stage = $sformatf("%s written in s0 %s %0d%s", kind_name(kind), d < 0 ? "-" : "+", d < 0 ? -d : d,
+                      by_history ? ", start set by the history" : "");
+    reset_unit();
+    // with the start set by the history, no history until the plan below
+    hist_grows = by_history;
+    hist_from = NEVER;
+    write(ADDR_LAG_BASE, 32'(OLD_BASE));
+    write(ADDR_INT_LENGTH, 32'(OLD_LENGTH));
+    write(ADDR_SCALE, 32'(OLD_SCALE));
+    write(ADDR_CONTROL, 32'h0000_0001);
+    idle(4);
+    if (by_history) begin
+      // 8 x hist_cycles of cycle s0 - 2 reaches OLD_BASE + DEPTH for s0 = now + 12
+      hist_grows = 1'b1;
+      hist_from = cycle + 10 - (int'(OLD_BASE) + DEPTH + 7) / 8;
+      bank_free_from = cycle;
+      s0 = covered_from(cycle, OLD_BASE);
+      check(s0 == cycle + 12, $sformatf("the bench places s0 in %0d, %0d cycles ahead", s0, s0 - cycle));
+    end else begin
+      s0 = cycle + 12;
+      bank_free_from = s0;
+    end
+    c = s0 + d;
+    run_to(c);
+    trial_access(kind);
+
+    // the table of section Windows
+    base = OLD_BASE;
+    length = OLD_LENGTH;
+    shift = OLD_SCALE;
+    takes_new = d < 0;
+    expected = s0;
+    case (kind)
+      CONTROL_CLEAR: if (d < 0) expected = NEVER;
+      CONTROL_KEEP: if (d < 0 && d > -3) expected = c + 3;
+      LAG_BASE_NEW, INT_LENGTH_NEW, SCALE_NEW: begin
+        if (d < 0 && d > -3) expected = c + 3;
+        if (takes_new && kind == LAG_BASE_NEW) base = NEW_BASE;
+        if (takes_new && kind == INT_LENGTH_NEW) length = NEW_LENGTH;
+        if (takes_new && kind == SCALE_NEW) shift = NEW_SCALE;
+      end
+      LAG_BASE_FAR: begin
+        // held back, then judged again on the new base, whose deepest lag the history covers later
+        if (d < 0) begin
+          base = FAR_BASE;
+          expected = covered_from((c + 3 > s0) ? c + 3 : s0, FAR_BASE);
+        end
+      end
+      default: ;
+    endcase
+
+    if (expected == NEVER) begin
+      run_to(s0 + 3 + QUIET);
+      check(starts.size() == 0, $sformatf("a window started in cycle %0d (s0 %0d, write in %0d), expected none",
+                                          starts.size() > 0 ? starts[0] : 0, s0, c));
+      no_starts++;
+    end else begin
+      run_to(expected + 2);
+      while (starts.size() == 0 && cycle < expected + QUIET) tick();
+      check(starts.size() > 0, $sformatf("no window started (s0 %0d, write in %0d), expected a start in %0d", s0, c,
+                                         expected));
+      if (starts.size() > 0) begin
+        check(starts[0] == expected, $sformatf("the window started in s0 %s %0d, expected s0 %s %0d (write in s0 %s %0d)",
+                                               starts[0] < s0 ? "-" : "+", starts[0] < s0 ? s0 - starts[0] : starts[0] - s0,
+                                               expected < s0 ? "-" : "+", expected < s0 ? s0 - expected : expected - s0,
+                                               d < 0 ? "-" : "+", d < 0 ? -d : d));
+        check(start_base[0] === base && start_length[0] === length && start_scale[0] === shift,
+              $sformatf("the window takes base %0d, length %0d, scale %0d, expected %0d, %0d, %0d", start_base[0],
+                        start_length[0], start_scale[0], base, length, shift));
+        if (expected != s0) held_starts++;
+      end
+      // the window completes, and the next takes the values written in the start cycle or later
+      wait_idle();
+      if (kind == CONTROL_CLEAR) begin
+        run_to(cycle + QUIET);
+        check(starts.size() == 1, "a window started after corr_enable was cleared");
+      end else if (d >= 0 && kind != OTHER_WRITE && kind != WINDOW_READ && kind != CONTROL_KEEP) begin
+        while (starts.size() < 2 && cycle < s0 + WINDOW_LIMIT + QUIET) tick();
+        check(starts.size() == 2, "no next window after the first");
+        if (starts.size() == 2) begin
+          check(start_base[1] === (kind == LAG_BASE_NEW ? NEW_BASE : kind == LAG_BASE_FAR ? FAR_BASE : OLD_BASE) &&
+                start_length[1] === (kind == INT_LENGTH_NEW ? NEW_LENGTH : OLD_LENGTH) &&
+                start_scale[1] === (kind == SCALE_NEW ? NEW_SCALE : OLD_SCALE),
+                $sformatf("the next window takes base %0d, length %0d, scale %0d, not the written value",
+                          start_base[1], start_length[1], start_scale[1]));
+        end
+      end
+    end
+  endtask
+
+  // After a reset no window starts until CONTROL is written, and then three cycles after the write at the
+  // earliest; the write may come in the first cycle after the reset.
+  task automatic after_reset(input bit first_cycle, input bit in_window);
+    int c;
+    trials++;
+    stage = $sformatf("reset%s, CONTROL written %s", in_window ? " in a window" : "",
+                      first_cycle ? "in the first cycle after it" : "later");
+    if (in_window) begin
+      reset_unit();
+      bank_free_from = cycle;
+      write(ADDR_INT_LENGTH, 32'(OLD_LENGTH));
+      write(ADDR_CONTROL, 32'h0000_0001);
+      while (starts.size() == 0 && cycle < CYCLE_LIMIT) tick();
+      idle(300);
+      check(window_busy === 1'b1, "the window before the reset is not running");
+    end
+    rst = 1'b1;
+    req = 1'b0;
+    idle(3);
+    rst = 1'b0;
+    starts.delete();
+    start_base.delete();
+    start_length.delete();
+    start_scale.delete();
+    // the bank is released and the history covers every lag: only CONTROL holds a start back
+    bank_free_from = cycle;
+    hist_grows = 1'b0;
+    if (!first_cycle) begin
+      write(ADDR_LAG_BASE, 32'(NEW_BASE));
+      write(ADDR_SCALE, 32'(NEW_SCALE));
+      idle(QUIET);
+      check(starts.size() == 0, $sformatf("a window started in cycle %0d after a reset, with CONTROL not written",
+                                          starts.size() > 0 ? starts[0] : 0));
+    end
+    c = cycle;
+    write(ADDR_CONTROL, 32'h0000_0001);
+    while (starts.size() == 0 && cycle < c + QUIET) tick();
+    check(starts.size() > 0 && starts[0] == c + 3,
+          $sformatf("after a reset, CONTROL written in cycle %0d: window started in %0d, expected %0d", c,
+                    starts.size() > 0 ? starts[0] : -1, c + 3));
+    if (starts.size() > 0) begin
+      check(start_base[0] === (first_cycle ? 15'd0 : NEW_BASE) && start_length[0] === INT_LENGTH_RESET &&
+            start_scale[0] === (first_cycle ? 4'd0 : NEW_SCALE),
+            $sformatf("after a reset the window takes base %0d, length %0d, scale %0d", start_base[0],
+                      start_length[0], start_scale[0]));
+      held_starts++;
+    end
+    reset_unit();
+  endtask
+
+  initial begin
+    kind_t kinds [6];
+    kinds = '{CONTROL_CLEAR, CONTROL_KEEP, LAG_BASE_NEW, INT_LENGTH_NEW, SCALE_NEW, LAG_BASE_FAR};
+    $display("LAGS %0d, %0d passes a window", LAGS, PASSES);
+    rst = 1'b1;
+    idle(3);
+
+    // Every register of the rule, in every cycle from s0 - 3 to s0 + 3, with the start set by the bank
+    // release; LAG_BASE also with the start set by the history, where the new base is judged again.
+    foreach (kinds[k]) begin
+      for (int d = -3; d <= 3; d++) begin
+        trial(kinds[k], d, kinds[k] == LAG_BASE_FAR);
+      end
+    end
+    for (int d = -3; d <= 3; d++) trial(LAG_BASE_NEW, d, 1'b1);
+
+    // writes elsewhere and reads hold nothing back
+    for (int i = 0; i < 10; i++) trial(OTHER_WRITE, -1 - i % 2, 1'b0);
+    for (int i = 0; i < 4; i++) trial(WINDOW_READ, -1 - i % 2, 1'b0);
+
+    // resets
+    after_reset(1'b1, 1'b0);
+    after_reset(1'b0, 1'b0);
+    after_reset(1'b1, 1'b1);
+    after_reset(1'b0, 1'b1);
+
+    stage = "end";
+    $display("checks: %0d, %0d trials, %0d held starts, %0d without a start, %0d windows completed", checks, trials,
+             held_starts, no_starts, windows_completed);
+    if (held_starts < 17 || no_starts < 3 || windows_completed < 40) fail("too few starts of each kind");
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
diff -ruN a/tb/ila_correlator_tb.sv b/tb/ila_correlator_tb.sv
--- a/tb/ila_correlator_tb.sv
+++ b/tb/ila_correlator_tb.sv
@@ -53,6 +53,7 @@
     .obs_data(obs_data),
     .obs_valid(obs_valid),
     .enable(enable),
+    .window_write(1'b0),
     .lag_base(lag_base),
     .int_length(int_length),
     .scale(scale),
diff -ruN a/tb/ila_regs_tb.sv b/tb/ila_regs_tb.sv
--- a/tb/ila_regs_tb.sv
+++ b/tb/ila_regs_tb.sv
@@ -8,7 +8,7 @@
   // then too.
   localparam realtime HALF_PERIOD = 0.357;
   localparam realtime DRIVE_DELAY = 0.05;
-  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0002;
+  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0003;
   localparam int COUNT_MAX = 65535;
   localparam logic [31:0] CLEAR_DROPPED = 32'h0000_0001;
   localparam logic [31:0] CLEAR_TIMEOUT = 32'h0001_0000;
@@ -40,6 +40,7 @@
   logic [23:0] int_length;
   logic [3:0]  scale;
   logic [31:0] timeout;
+  logic        window_write;
   logic [11:0] pend_int;
   logic [7:0]  pend_frac;
   logic        pend_valid;
@@ -73,6 +74,7 @@
     .int_length(int_length),
     .scale(scale),
     .timeout(timeout),
+    .window_write(window_write),
     .pend_int(pend_int),
     .pend_frac(pend_frac),
     .pend_valid(pend_valid),
@@ -146,6 +148,24 @@
     return below(100) < percent;
   endfunction
 
+  // window_write is high in the cycle in which a write to CONTROL, LAG_BASE, INT_LENGTH or SCALE is performed
+  // (Ventnor-ILA interface, section Unit interfaces), compared in the middle of every cycle
+  bit window_write_expected = 1'b0;
+  int window_writes = 0;
+
+  function automatic bit window_register(input logic [15:0] address);
+    return address == ADDR_CONTROL || address == ADDR_LAG_BASE || address == ADDR_INT_LENGTH || address == ADDR_SCALE;
+  endfunction
+
+  always @(negedge clk) begin
+    checks++;
+    if (window_write !== window_write_expected) begin
+      fail($sformatf("window_write is %b, expected %b (req %b, we %b, addr %h)", window_write, window_write_expected,
+                     req, we, addr));
+    end
+    if (window_write === 1'b1) window_writes++;
+  end
+
   // reference model, by cycle
   int dropped_count = 0;
   int timeout_count = 0;
@@ -303,6 +323,7 @@
     timed_out_at.delete(cycle);
 
     performed = !rst && req && !ack_expected;
+    window_write_expected = performed && we && window_register(addr);
     if (arming) arm_inputs(performed && we, addr, wdata);
     clear_dropped = performed && we && addr == ADDR_COUNTERS && wdata[0];
     clear_timeout = performed && we && addr == ADDR_COUNTERS && wdata[16];
@@ -642,6 +663,31 @@
           int_length === INT_LENGTH_RESET && scale === 4'd0 && timeout === TIMEOUT_RESET && pend_valid === 1'b0 &&
           ind_req === 1'b0, "configuration changed by COUNTERS writes");
 
+    // window_write for a write to every address of the map and to addresses beside them, and for reads of the
+    // four registers
+    stage = "window_write";
+    for (int a = 0; a <= 16'h4c; a += 4) begin
+      logic [15:0] near [4];
+      near = '{16'(a), 16'(a) | 16'h0001, 16'(a) | 16'h0002, 16'(a) | 16'h8000};
+      foreach (near[i]) begin
+        int writes_before;
+        writes_before = window_writes;
+        write(near[i], (i == 0) ? 32'h0 : 32'hffff_ffff);
+        check(window_writes - writes_before == (window_register(near[i]) ? 1 : 0),
+              $sformatf("a write to %h raises window_write in %0d cycles", near[i], window_writes - writes_before));
+      end
+    end
+    write(ADDR_CONTROL, 32'h0);
+    write(ADDR_LAG_BASE, 32'h0);
+    write(ADDR_SCALE, 32'h0);
+    for (int i = 0; i < 3; i++) begin
+      int writes_before;
+      writes_before = window_writes;
+      read((i == 0) ? ADDR_CONTROL : (i == 1) ? ADDR_LAG_BASE : ADDR_SCALE, value);
+      check(window_writes == writes_before, "a read raises window_write");
+    end
+    check(window_writes >= 7, $sformatf("window_write high in %0d cycles only", window_writes));
+
     // pending trims and arming, from a reset
     stage = "arming";
     rst = 1'b1;
diff -ruN a/tb/ventnor_ila_tb.sv b/tb/ventnor_ila_tb.sv
--- a/tb/ventnor_ila_tb.sv
+++ b/tb/ventnor_ila_tb.sv
@@ -13,7 +13,7 @@
   localparam int HISTORY = 4096;
   localparam int REJECT_LIMIT = 4096 * 256;
   localparam int PEERS = 7;
-  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0002;
+  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0003;
 
   string test_name = "workload";
   real period_ns = 0.714;
@@ -1595,6 +1595,203 @@
     expect_active_trim(0, 0, "trim back to zero");
   endtask
 
+  // Window start rule (Ventnor-ILA interface, section Windows). The core cycle in which a write is performed is
+  // found at the ports: a TRIM write of the trim in force (0 with fraction 0, so that out_data does not change)
+  // with a strobe in a chosen cycle leaves no trim pending only if the write was performed in that cycle or
+  // earlier (section Trim update). A write whose reg_req rises in core cycle r is performed in r + write_latency.
+  int write_latency = -1;
+
+  // the core period is rounded to the time precision and drifts against reg_clk, so the core cycle in progress at a
+  // later falling edge of reg_clk is worked out from the last rising core edge
+  realtime core_edge_time = 0.0;
+  realtime core_period_time = 0.0;
+
+  always @(posedge core_clk) begin
+    core_period_time = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  function automatic longint cycle_at(input realtime at);
+    return cycle + longint'($floor((at - core_edge_time) / core_period_time));
+  endfunction
+
+  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, input int strobe_after,
+                             output longint r);
+    logic [31:0] unused;
+    u_host.start(1'b1, addr, data);
+    r = cycle;
+    if (strobe_after > 0) begin
+      while (cycle < r + strobe_after - 1) @(negedge core_clk);
+      strobe_request = 1'b1;
+    end
+    u_host.wait_ack(unused);
+    u_host.finish();
+  endtask
+
+  task automatic measure_write_latency();
+    logic [31:0] status;
+    longint r;
+    write_latency = -1;
+    expect_active_trim(0, 0, "trim in force before the write timing is measured");
+    for (int k = 1; k <= 40 && write_latency < 0; k++) begin
+      timed_write(ADDR_TRIM, 32'h0, k, r);
+      reg_read(ADDR_STATUS, status);
+      if (status[STATUS_PENDING] === 1'b0) write_latency = k;
+    end
+    check(write_latency > 0, "no strobe within 40 cycles of a TRIM request takes the written trim");
+    $display("a write is performed %0d core cycles after reg_req rises", write_latency);
+  endtask
+
+  // One window after a reset, with its start s0 set by the history: out_data carries samples from cycle F on, so
+  // the history covers lag base B from s0 = F + 1 + (B + 1072) / 8 on. The write of addr is performed in
+  // c = s0 + d; a LAG_BASE write lowers the base by data. Returns the base B that sets s0.
+  task automatic start_experiment(input logic [15:0] addr, input logic [31:0] data, input int d, input int length,
+                                  input int shift, output int base);
+    longint first_samples;
+    longint r;
+    longint r_done;
+    longint c;
+    longint s0;
+    int edges;
+    restart_system();
+    first_samples = core_rise + 521 + reset_leave;
+    // reg_req rises on a falling edge of reg_clk, 5 ns apart
+    @(negedge reg_clk);
+    edges = 1;
+    while (cycle_at($realtime + 5.0 * edges) + write_latency < first_samples + 250) edges++;
+    r = cycle_at($realtime + 5.0 * edges);
+    c = r + write_latency;
+    s0 = c - d;
+    base = int'(8 * (s0 - first_samples - 1)) - LAGS * ((1024 + LAGS - 1) / LAGS) - 16;
+    check(base >= 64 && base <= 31680, $sformatf("lag base %0d for a start in cycle %0d", base, s0));
+    configure(0, 1, base, length, shift, 100000, 1'b0);
+    set_correlation(1'b1);
+    check(cycle < r - 16, $sformatf("configuration written by cycle %0d, after the write's request in %0d", cycle, r));
+    while (cycle_at($realtime + 5.0) < r) @(negedge reg_clk);
+    timed_write(addr, (addr == ADDR_LAG_BASE) ? 32'(base) - data : data, 0, r_done);
+    check(r_done == r, $sformatf("the write's request rose in cycle %0d, planned for %0d", r_done, r));
+    $display("history from cycle %0d covers lag base %0d in s0 = %0d, write to %h in c = s0 %0s %0d", first_samples,
+             base, s0, addr, d < 0 ? "-" : "+", d < 0 ? -d : d);
+    if (addr == ADDR_CONTROL) control = data;
+  endtask
+
+  // no window may start: none is busy, none completes
+  task automatic expect_no_window(input string what);
+    logic [31:0] data;
+    longint deadline;
+    deadline = cycle + 5000;
+    while (cycle < deadline) begin
+      reg_read(ADDR_STATUS, data);
+      check(data[STATUS_WINDOW_BUSY] === 1'b0, $sformatf("%s: a window is in progress (STATUS %h)", what, data));
+      if (data[STATUS_WINDOW_BUSY] === 1'b1) break;
+      wait_cycles(200);
+    end
+    reg_expect(ADDR_POSITION, 32'h0, 32'hffff_ffff, $sformatf("%s: no window completed", what));
+    reg_expect(ADDR_SOLVED_TRIM, 32'h0, 32'h8000_0000, $sformatf("%s: no set solved", what));
+  endtask
+
+  // the first window after the reset took lag_base, int_length and scale: its position and bins
+  task automatic expect_window(input string what);
+    compute_reference();
+    expect_solved(0, 20000);
+    pause_correlation();
+    reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, what);
+    check_table(0, 5, 1023, 37, what);
+  endtask
+
+  task automatic window_start_rule();
+    int base;
+    compare_case = 1'b0;
+    new_pattern(32'h57a7_0022);
+    threshold = 1024;
+    obs_lag = 150;
+    obs_phase = 0;
+    obs_mask = '1;
+    obs_on = 1'b1;
+    gap_first.delete();
+    restart_system();
+    measure_write_latency();
+
+    // corr_enable cleared in the two cycles before a start: no window starts
+    for (int d = -2; d <= -1; d++) begin
+      start_experiment(ADDR_CONTROL, control_word(1'b0, 1'b1, 1'b0), d, 64, 0, base);
+      expect_no_window($sformatf("corr_enable cleared in s0 - %0d", -d));
+    end
+    // cleared in the start cycle: the window starts with the values held and completes
+    start_experiment(ADDR_CONTROL, control_word(1'b0, 1'b1, 1'b0), 0, 64, 0, base);
+    expect_window("corr_enable cleared in the start cycle");
+
+    // LAG_BASE, INT_LENGTH and SCALE written in the two cycles before a start: the window takes the written value
+    for (int d = -2; d <= -1; d++) begin
+      start_experiment(ADDR_LAG_BASE, 32'd49, d, 64, 0, base);
+      lag_base = base - 49;
+      expect_window($sformatf("LAG_BASE written in s0 - %0d", -d));
+    end
+    start_experiment(ADDR_INT_LENGTH, 32'd64, -1, 128, 0, base);
+    int_length = 64;
+    expect_window("INT_LENGTH written in s0 - 1");
+    start_experiment(ADDR_INT_LENGTH, 32'd128, -2, 64, 0, base);
+    int_length = 128;
+    expect_window("INT_LENGTH written in s0 - 2");
+    start_experiment(ADDR_SCALE, 32'd3, -2, 64, 0, base);
+    scale = 3;
+    expect_window("SCALE written in s0 - 2");
+    start_experiment(ADDR_SCALE, 32'd5, -1, 64, 1, base);
+    scale = 5;
+    expect_window("SCALE written in s0 - 1");
+
+    // LAG_BASE written in the start cycle: the window keeps the old base, and the next one takes the new
+    start_experiment(ADDR_LAG_BASE, 32'd49, 0, 64, 0, base);
+    compute_reference();
+    expect_solved(0, 20000);
+    pause_correlation();
+    check_table(0, 5, 1023, 37, "window with a LAG_BASE write in its start cycle");
+    lag_base = base - 49;
+    compute_reference();
+    check_table(1, 5, 1023, 37, "the window after a LAG_BASE write in the start cycle of the one before");
+    reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, "the window after a LAG_BASE write");
+  endtask
+
+  // A core reset in a window loses it, and no window starts until CONTROL is written again. A write raised in the
+  // first register cycle after the reset is performed once after it, and the next window takes it, in bank 0
+  // (section Resets, Window starts and resets).
+  task automatic window_reset_rule();
+    logic [31:0] data;
+    restart_system();
+    configure(0, 1, 200, 64, 0, 100000, 1'b0);
+    compute_reference();
+    set_correlation(1'b1);
+    expect_solved(0, 20000);
+    wait_status(STATUS_WINDOW_BUSY, 1'b1, 2000, "the second window starts");
+    wait_cycles(500);
+    core_reset_begin();
+    wait_cycles(20);
+    fork
+      core_reset_end();
+      begin
+        @(posedge core_clk);
+        u_host.start(1'b1, ADDR_LAG_BASE, 32'd333);
+      end
+    join
+    u_host.wait_ack(data);
+    u_host.finish();
+    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_WINDOW_BUSY), "window in progress after a core reset in it");
+    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after a core reset in a window");
+    reg_expect(ADDR_LAG_BASE, 32'd333, 32'hffff_ffff, "LAG_BASE written in the first cycle after a core reset");
+    // the history covers the window long before this, and corr_enable is 0
+    while (cycle < core_rise + 521 + reset_leave + (333 + 1072) / 8 + 100) @(posedge core_clk);
+    expect_no_window("after a core reset in a window, with CONTROL not written");
+    lag_base = 333;
+    int_length = 64;
+    scale = 2;
+    reg_write(ADDR_INT_LENGTH, 32'(int_length));
+    reg_write(ADDR_SCALE, 32'(scale));
+    control = control_word(1'b1, 1'b1, 1'b0);
+    link_quiet = 1'b0;
+    reg_write(ADDR_CONTROL, control);
+    expect_window("first window after a core reset in a window");
+  endtask
+
   task automatic run_window();
     int window;
 
@@ -1665,6 +1862,10 @@
     reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, "position with short gaps");
     quiesce(window);
     check_table(window % 2, 0, 1023, 3, "short gaps");
+
+    // the start rule of release 2.2, and a core reset in a window
+    window_start_rule();
+    window_reset_rule();
   endtask
 
   task automatic run_solver();
