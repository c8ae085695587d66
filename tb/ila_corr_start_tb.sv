`timescale 1ns / 1ps

// The window start rule (Ventnor-ILA interface, sections Windows and Unit interfaces): the register file and the
// correlator's pass control, wired as in the block. A write to CONTROL, LAG_BASE, INT_LENGTH or SCALE is placed
// in every core cycle from three before a start to three after it, and the start cycle and the values that the
// window takes are compared with the table of section Windows.
module ila_corr_start_tb;

  import ila_pkg::*;

  // Inputs change 50 ps after the rising edge, while the clock gate's latch is shut, and outputs are read then
  // too.
  localparam realtime HALF_PERIOD = 0.357;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam int LAGS = 48;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int DEPTH = PASSES * LAGS + 16;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int MAX_REPORTS = 30;
  localparam int QUIET = 40;
  localparam int WINDOW_LIMIT = 4000;
  localparam int NEVER = 32'h7fff_ffff;

  // the configuration before a write, and the values written
  localparam logic [14:0] OLD_BASE = 15'd640;
  localparam logic [14:0] NEW_BASE = 15'd200;
  localparam logic [14:0] FAR_BASE = 15'd1200;
  localparam logic [23:0] OLD_LENGTH = 24'd70;
  localparam logic [23:0] NEW_LENGTH = 24'd65;
  localparam logic [3:0]  OLD_SCALE = 4'd2;
  localparam logic [3:0]  NEW_SCALE = 4'd7;

  // what a trial writes
  typedef enum int {
    CONTROL_CLEAR,
    CONTROL_KEEP,
    LAG_BASE_NEW,
    INT_LENGTH_NEW,
    SCALE_NEW,
    LAG_BASE_FAR,
    OTHER_WRITE,
    WINDOW_READ
  } kind_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack;
  logic [31:0] rdata;

  logic        corr_enable;
  logic        link_enable;
  logic [2:0]  chip_number;
  logic [2:0]  chip_count_m1;
  logic [14:0] threshold;
  logic [14:0] lag_base;
  logic [23:0] int_length;
  logic [3:0]  scale;
  logic [31:0] timeout;
  logic        window_write;
  logic [11:0] pend_int;
  logic [7:0]  pend_frac;
  logic        pend_valid;
  logic        ind_req;
  logic [31:0] ind_addr;

  logic [95:0] obs_data = '0;
  logic        obs_valid = 1'b1;
  logic [12:0] hist_cycles = 13'd4096;
  logic        next_bank_full = 1'b1;
  logic        window_done = 1'b0;
  logic [14:0] ref_lag;
  logic        window_busy;
  logic [14:0] window_base;
  logic [3:0]  window_scale;
  logic [23:0] window_length;
  logic [95:0] tile_obs;
  logic        tile_active;
  logic        tile_en;
  logic        tile_first;
  logic        tile_last;

  ila_regs u_regs (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .req(req),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .ack(ack),
    .rdata(rdata),
    .corr_enable(corr_enable),
    .link_enable(link_enable),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .threshold(threshold),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .timeout(timeout),
    .window_write(window_write),
    .pend_int(pend_int),
    .pend_frac(pend_frac),
    .pend_valid(pend_valid),
    .trim_taken(1'b0),
    .active_int(12'd0),
    .active_frac(8'd0),
    .filled(1'b1),
    .window_busy(window_busy),
    .solved_valid(1'b0),
    .solved_window(16'd0),
    .solved_int(12'd0),
    .solved_frac(8'd0),
    .solved_rejected(1'b0),
    .solved_timed_out(1'b0),
    .window_number(16'd0),
    .own_position(24'd0),
    .frame_dropped(1'b0),
    .ind_req(ind_req),
    .ind_addr(ind_addr),
    .ind_ack(1'b0),
    .ind_data(32'd0)
  );

  ila_corr_pass #(.LAGS(LAGS)) u_pass (
    .clk(clk),
    .rst(rst),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .enable(corr_enable),
    .window_write(window_write),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .hist_cycles(hist_cycles),
    .next_bank_full(next_bank_full),
    .window_done(window_done),
    .ref_lag(ref_lag),
    .window_busy(window_busy),
    .window_base(window_base),
    .window_scale(window_scale),
    .window_length(window_length),
    .tile_obs(tile_obs),
    .tile_active(tile_active),
    .tile_en(tile_en),
    .tile_first(tile_first),
    .tile_last(tile_last)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int trials = 0;
  int held_starts = 0;
  int no_starts = 0;
  int windows_completed = 0;
  string stage = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d, %s: %s", cycle, stage, message);
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // stimulus, the same in every simulator
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // What the bench drives, by cycle: the bank is released from bank_free_from on, and the history either covers
  // every lag or grows by one cycle a cycle from hist_from on.
  int bank_free_from = NEVER;
  bit hist_grows = 1'b0;
  int hist_from = 0;

  function automatic logic [12:0] hist_at(input int n);
    if (!hist_grows) return 13'd4096;
    if (n < hist_from) return 13'd0;
    if (n - hist_from >= 4096) return 13'd4096;
    return 13'(n - hist_from);
  endfunction

  // the first cycle s at or after from in which the history covers base: 8 x hist_cycles of cycle s - 2
  function automatic int covered_from(input int from, input logic [14:0] base);
    int s;
    s = from;
    while (8 * int'(hist_at(s - 2)) < int'(base) + DEPTH) s++;
    return s;
  endfunction

  // windows as the pass control shows them: the start cycle is the cycle before window_busy rises
  int starts[$];
  logic [14:0] start_base[$];
  logic [23:0] start_length[$];
  logic [3:0]  start_scale[$];
  bit busy_before = 1'b0;
  int passes = 0;
  int words = 0;
  int done_at = NEVER;

  function automatic void observe();
    check(!$isunknown({window_busy, tile_en, tile_last, window_write}),
          $sformatf("unknown output: window_busy %b, tile_en %b, tile_last %b, window_write %b", window_busy,
                    tile_en, tile_last, window_write));
    if (rst) begin
      check(window_busy === 1'b0, "window_busy is high in a reset");
      busy_before = 1'b0;
      passes = 0;
      words = 0;
      done_at = NEVER;
      return;
    end
    if (window_busy === 1'b1 && !busy_before) begin
      starts.push_back(cycle - 1);
      start_base.push_back(window_base);
      start_length.push_back(window_length);
      start_scale.push_back(window_scale);
      passes = 0;
      words = 0;
    end
    if (window_busy === 1'b1) begin
      // a window keeps the values it started with, and counts that many words a pass
      check(window_base === start_base[$] && window_length === start_length[$] && window_scale === start_scale[$],
            $sformatf("window of cycle %0d shows base %0d length %0d scale %0d, started with %0d %0d %0d",
                      starts[$], window_base, window_length, window_scale, start_base[$], start_length[$],
                      start_scale[$]));
      if (tile_en === 1'b1) words++;
      if (tile_last === 1'b1) begin
        check(words == int'(start_length[$]), $sformatf("pass %0d of the window of cycle %0d has %0d words, expected %0d",
                                                       passes, starts[$], words, start_length[$]));
        words = 0;
        passes++;
        if (passes == PASSES) done_at = cycle + 3;
      end
    end
    if (window_busy === 1'b0 && busy_before) begin
      check(passes == PASSES, $sformatf("the window of cycle %0d ended after %0d of %0d passes", starts[$], passes,
                                        PASSES));
      windows_completed++;
    end
    busy_before = (window_busy === 1'b1);
  endfunction

  function automatic void drive();
    next_bank_full = !(cycle >= bank_free_from);
    hist_cycles = hist_at(cycle);
    window_done = (cycle == done_at);
    obs_data = {next_random(), 32'(next_random())};
  endfunction

  // one cycle: the edge ends the cycle, then the outputs of the next cycle are read and its inputs driven
  task automatic tick();
    @(posedge clk);
    cycle++;
    #DRIVE_DELAY;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog: %0d failed checks", errors + 1);
      $error("watchdog");
      $finish;
    end
    observe();
    drive();
  endtask

  task automatic idle(input int n);
    repeat (n) tick();
  endtask

  task automatic run_to(input int n);
    while (cycle < n) tick();
  endtask

  // An access as the core half makes it, performed in the current cycle: the request is held until ack, which is
  // high in the next cycle, and dropped in the cycle after that.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    req = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    tick();
    check(ack === 1'b1, $sformatf("no ack in the cycle after an access to %h", address));
    tick();
    req = 1'b0;
    we = 1'(next_random());
    addr = 16'(next_random());
    wdata = 32'(next_random());
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  // a reset of two cycles; the inputs of the first cycle after it are driven on return
  task automatic reset_unit();
    rst = 1'b1;
    req = 1'b0;
    bank_free_from = NEVER;
    hist_grows = 1'b0;
    idle(2);
    rst = 1'b0;
    starts.delete();
    start_base.delete();
    start_length.delete();
    start_scale.delete();
  endtask

  // the window ends on its own: let it run out
  task automatic wait_idle();
    int limit;
    limit = cycle + WINDOW_LIMIT;
    while ((window_busy === 1'b1 || cycle <= done_at) && cycle < limit) tick();
    check(window_busy === 1'b0, $sformatf("a window still runs %0d cycles on", WINDOW_LIMIT));
  endtask

  function automatic string kind_name(input kind_t kind);
    case (kind)
      CONTROL_CLEAR: return "CONTROL clearing corr_enable";
      CONTROL_KEEP: return "CONTROL keeping corr_enable";
      LAG_BASE_NEW: return "LAG_BASE";
      INT_LENGTH_NEW: return "INT_LENGTH";
      SCALE_NEW: return "SCALE";
      LAG_BASE_FAR: return "LAG_BASE beyond the history";
      OTHER_WRITE: return "another register";
      default: return "a read";
    endcase
  endfunction

  // a write of the trial's register, or another access, in the current cycle
  logic [15:0] others [10] = '{ADDR_THRESHOLD, ADDR_TRIM, ADDR_TIMEOUT, ADDR_CHIP, ADDR_ARM, ADDR_TABLE_ADDR,
                               ADDR_COUNTERS, ADDR_ID, 16'h0011, 16'h1004};
  logic [15:0] window_regs [4] = '{ADDR_CONTROL, ADDR_LAG_BASE, ADDR_INT_LENGTH, ADDR_SCALE};
  int other_index = 0;

  task automatic trial_access(input kind_t kind);
    case (kind)
      CONTROL_CLEAR: write(ADDR_CONTROL, 32'h0000_0006);
      CONTROL_KEEP: write(ADDR_CONTROL, 32'h0000_0003);
      LAG_BASE_NEW: write(ADDR_LAG_BASE, 32'(NEW_BASE));
      INT_LENGTH_NEW: write(ADDR_INT_LENGTH, 32'(NEW_LENGTH));
      SCALE_NEW: write(ADDR_SCALE, 32'(NEW_SCALE));
      LAG_BASE_FAR: write(ADDR_LAG_BASE, 32'(FAR_BASE));
      OTHER_WRITE: begin
        write(others[other_index % 10], 32'hffff_ffff);
        other_index++;
      end
      default: begin
        access(1'b0, window_regs[other_index % 4], 32'hffff_ffff);
        other_index++;
      end
    endcase
  endtask

  // One trial: a window would start in s0, when the bank is released (or, with the history growing, when it
  // covers OLD_BASE), and the access is performed in c = s0 + d.
  task automatic trial(input kind_t kind, input int d, input bit by_history);
    int s0;
    int c;
    int expected;
    bit takes_new;
    logic [14:0] base;
    logic [23:0] length;
    logic [3:0] shift;
    trials++;
    stage = $sformatf("%s written in s0 %s %0d%s", kind_name(kind), d < 0 ? "-" : "+", d < 0 ? -d : d,
                      by_history ? ", start set by the history" : "");
    reset_unit();
    // with the start set by the history, no history until the plan below
    hist_grows = by_history;
    hist_from = NEVER;
    write(ADDR_LAG_BASE, 32'(OLD_BASE));
    write(ADDR_INT_LENGTH, 32'(OLD_LENGTH));
    write(ADDR_SCALE, 32'(OLD_SCALE));
    write(ADDR_CONTROL, 32'h0000_0001);
    idle(4);
    if (by_history) begin
      // 8 x hist_cycles of cycle s0 - 2 reaches OLD_BASE + DEPTH for s0 = now + 12
      hist_grows = 1'b1;
      hist_from = cycle + 10 - (int'(OLD_BASE) + DEPTH + 7) / 8;
      bank_free_from = cycle;
      s0 = covered_from(cycle, OLD_BASE);
      check(s0 == cycle + 12, $sformatf("the bench places s0 in %0d, %0d cycles ahead", s0, s0 - cycle));
    end else begin
      s0 = cycle + 12;
      bank_free_from = s0;
    end
    c = s0 + d;
    run_to(c);
    trial_access(kind);

    // the table of section Windows
    base = OLD_BASE;
    length = OLD_LENGTH;
    shift = OLD_SCALE;
    takes_new = d < 0;
    expected = s0;
    case (kind)
      CONTROL_CLEAR: if (d < 0) expected = NEVER;
      CONTROL_KEEP: if (d < 0 && d > -3) expected = c + 3;
      LAG_BASE_NEW, INT_LENGTH_NEW, SCALE_NEW: begin
        if (d < 0 && d > -3) expected = c + 3;
        if (takes_new && kind == LAG_BASE_NEW) base = NEW_BASE;
        if (takes_new && kind == INT_LENGTH_NEW) length = NEW_LENGTH;
        if (takes_new && kind == SCALE_NEW) shift = NEW_SCALE;
      end
      LAG_BASE_FAR: begin
        // held back, then judged again on the new base, whose deepest lag the history covers later
        if (d < 0) begin
          base = FAR_BASE;
          expected = covered_from((c + 3 > s0) ? c + 3 : s0, FAR_BASE);
        end
      end
      default: ;
    endcase

    if (expected == NEVER) begin
      run_to(s0 + 3 + QUIET);
      check(starts.size() == 0, $sformatf("a window started in cycle %0d (s0 %0d, write in %0d), expected none",
                                          starts.size() > 0 ? starts[0] : 0, s0, c));
      no_starts++;
    end else begin
      run_to(expected + 2);
      while (starts.size() == 0 && cycle < expected + QUIET) tick();
      check(starts.size() > 0, $sformatf("no window started (s0 %0d, write in %0d), expected a start in %0d", s0, c,
                                         expected));
      if (starts.size() > 0) begin
        check(starts[0] == expected, $sformatf("the window started in s0 %s %0d, expected s0 %s %0d (write in s0 %s %0d)",
                                               starts[0] < s0 ? "-" : "+", starts[0] < s0 ? s0 - starts[0] : starts[0] - s0,
                                               expected < s0 ? "-" : "+", expected < s0 ? s0 - expected : expected - s0,
                                               d < 0 ? "-" : "+", d < 0 ? -d : d));
        check(start_base[0] === base && start_length[0] === length && start_scale[0] === shift,
              $sformatf("the window takes base %0d, length %0d, scale %0d, expected %0d, %0d, %0d", start_base[0],
                        start_length[0], start_scale[0], base, length, shift));
        if (expected != s0) held_starts++;
      end
      // the window completes, and the next takes the values written in the start cycle or later
      wait_idle();
      if (kind == CONTROL_CLEAR) begin
        run_to(cycle + QUIET);
        check(starts.size() == 1, "a window started after corr_enable was cleared");
      end else if (d >= 0 && kind != OTHER_WRITE && kind != WINDOW_READ && kind != CONTROL_KEEP) begin
        while (starts.size() < 2 && cycle < s0 + WINDOW_LIMIT + QUIET) tick();
        check(starts.size() == 2, "no next window after the first");
        if (starts.size() == 2) begin
          check(start_base[1] === (kind == LAG_BASE_NEW ? NEW_BASE : kind == LAG_BASE_FAR ? FAR_BASE : OLD_BASE) &&
                start_length[1] === (kind == INT_LENGTH_NEW ? NEW_LENGTH : OLD_LENGTH) &&
                start_scale[1] === (kind == SCALE_NEW ? NEW_SCALE : OLD_SCALE),
                $sformatf("the next window takes base %0d, length %0d, scale %0d, not the written value",
                          start_base[1], start_length[1], start_scale[1]));
        end
      end
    end
  endtask

  // After a reset no window starts until CONTROL is written, and then three cycles after the write at the
  // earliest; the write may come in the first cycle after the reset.
  task automatic after_reset(input bit first_cycle, input bit in_window);
    int c;
    trials++;
    stage = $sformatf("reset%s, CONTROL written %s", in_window ? " in a window" : "",
                      first_cycle ? "in the first cycle after it" : "later");
    if (in_window) begin
      reset_unit();
      bank_free_from = cycle;
      write(ADDR_INT_LENGTH, 32'(OLD_LENGTH));
      write(ADDR_CONTROL, 32'h0000_0001);
      while (starts.size() == 0 && cycle < CYCLE_LIMIT) tick();
      idle(300);
      check(window_busy === 1'b1, "the window before the reset is not running");
    end
    rst = 1'b1;
    req = 1'b0;
    idle(3);
    rst = 1'b0;
    starts.delete();
    start_base.delete();
    start_length.delete();
    start_scale.delete();
    // the bank is released and the history covers every lag: only CONTROL holds a start back
    bank_free_from = cycle;
    hist_grows = 1'b0;
    if (!first_cycle) begin
      write(ADDR_LAG_BASE, 32'(NEW_BASE));
      write(ADDR_SCALE, 32'(NEW_SCALE));
      idle(QUIET);
      check(starts.size() == 0, $sformatf("a window started in cycle %0d after a reset, with CONTROL not written",
                                          starts.size() > 0 ? starts[0] : 0));
    end
    c = cycle;
    write(ADDR_CONTROL, 32'h0000_0001);
    while (starts.size() == 0 && cycle < c + QUIET) tick();
    check(starts.size() > 0 && starts[0] == c + 3,
          $sformatf("after a reset, CONTROL written in cycle %0d: window started in %0d, expected %0d", c,
                    starts.size() > 0 ? starts[0] : -1, c + 3));
    if (starts.size() > 0) begin
      check(start_base[0] === (first_cycle ? 15'd0 : NEW_BASE) && start_length[0] === INT_LENGTH_RESET &&
            start_scale[0] === (first_cycle ? 4'd0 : NEW_SCALE),
            $sformatf("after a reset the window takes base %0d, length %0d, scale %0d", start_base[0],
                      start_length[0], start_scale[0]));
      held_starts++;
    end
    reset_unit();
  endtask

  initial begin
    kind_t kinds [6];
    kinds = '{CONTROL_CLEAR, CONTROL_KEEP, LAG_BASE_NEW, INT_LENGTH_NEW, SCALE_NEW, LAG_BASE_FAR};
    $display("LAGS %0d, %0d passes a window", LAGS, PASSES);
    rst = 1'b1;
    idle(3);

    // Every register of the rule, in every cycle from s0 - 3 to s0 + 3, with the start set by the bank
    // release; LAG_BASE also with the start set by the history, where the new base is judged again.
    foreach (kinds[k]) begin
      for (int d = -3; d <= 3; d++) begin
        trial(kinds[k], d, kinds[k] == LAG_BASE_FAR);
      end
    end
    for (int d = -3; d <= 3; d++) trial(LAG_BASE_NEW, d, 1'b1);

    // writes elsewhere and reads hold nothing back
    for (int i = 0; i < 10; i++) trial(OTHER_WRITE, -1 - i % 2, 1'b0);
    for (int i = 0; i < 4; i++) trial(WINDOW_READ, -1 - i % 2, 1'b0);

    // resets
    after_reset(1'b1, 1'b0);
    after_reset(1'b0, 1'b0);
    after_reset(1'b1, 1'b1);
    after_reset(1'b0, 1'b1);

    stage = "end";
    $display("checks: %0d, %0d trials, %0d held starts, %0d without a start, %0d windows completed", checks, trials,
             held_starts, no_starts, windows_completed);
    if (held_starts < 17 || no_starts < 3 || windows_completed < 40) fail("too few starts of each kind");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
