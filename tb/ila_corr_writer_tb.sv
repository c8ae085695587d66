module ila_corr_writer_tb #(
  parameter int LAGS = 48
);

  import ila_pkg::*;

  localparam int GROUPS = LAGS / 4;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int WORDS = BINS / 4;
  localparam int WINDOWS = 13;
  localparam int MAX_LATENCY = 3;
  localparam int MAX_REPORTS = 20;
  localparam int CYCLE_LIMIT = 10000 * PASSES;
  localparam int LONGEST_SPACED = 4095;

  localparam longint BIN_MAX = 64'sh7fff_ffff;
  localparam longint BIN_MIN = -64'sh8000_0000;
  localparam longint SUM_MAX = 64'sh7f_ffff_ffff;
  localparam longint SUM_MIN = -64'sh80_0000_0000;
  localparam longint WORD_OFFSET = 16384;

  // windows: SCALE, INT_LENGTH and lag base
  localparam int PLAN_SCALE [WINDOWS] = '{0, 8, 0, 8, 1, 2, 3, 4, 5, 6, 7, 0, 8};
  localparam int PLAN_LENGTH [WINDOWS] = '{64, 64, 1024, 4095, 65, 100, 127, 200, 64, 333, 1000, 16777215, 16777215};
  localparam int PLAN_BASE [WINDOWS] = '{0, 31680, 1003, 12345, 1, 64, 2047, 4096, 8191, 16384, 31616, 7, 31679};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;

  logic             dump_valid = 1'b0;
  logic             dump_kept = 1'b0;
  logic             dump_last = 1'b0;
  logic [3:0][39:0] dump_data = '0;
  logic [3:0]       scale = '0;
  logic [23:0]      window_length = 24'd64;
  logic [14:0]      window_base = '0;
  logic [1:0]       bank_release = '0;
  logic [1:0]       bank_full;
  logic [1:0][14:0] bank_lag_base;
  logic             next_bank_full;
  logic             window_done;
  logic             write_valid;
  logic             write_bank;
  logic [7:0]       write_word;
  logic [3:0][31:0] write_data;

  ila_corr_writer #(.LAGS(LAGS)) dut (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .scale(scale),
    .window_length(window_length),
    .window_base(window_base),
    .bank_release(bank_release),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .next_bank_full(next_bank_full),
    .window_done(window_done),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data)
  );

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // stimulus, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // reference bin: the 40-bit sum shifted right arithmetically by SCALE, saturated to signed 32 bits
  function automatic longint bin_value(input longint sum, input int shift);
    longint shifted;
    shifted = sum >>> shift;
    if (shifted > BIN_MAX) return BIN_MAX;
    if (shifted < BIN_MIN) return BIN_MIN;
    return shifted;
  endfunction

  // A dump word is the lag's sum with every product term offset by +2048, so it carries 16384 more for
  // each word of the pass. The writer takes the offset off with window_length.
  function automatic logic [39:0] dump_word(input longint sum, input int length);
    return 40'(sum + WORD_OFFSET * longint'(length));
  endfunction

  function automatic longint clip_sum(input longint sum);
    if (sum > SUM_MAX) return SUM_MAX;
    if (sum < SUM_MIN) return SUM_MIN;
    return sum;
  endfunction

  // sums of one window, the surplus lags of the last pass included
  longint sums [PASSES * LAGS];
  longint edges [$];

  function automatic void add_edge(input longint value);
    if (value <= SUM_MAX && value >= SUM_MIN) edges.push_back(value);
  endfunction

  // Values on both sides of each limit. At SCALE 8 the limits are the ends of the 40-bit range, so nothing
  // lies outside them.
  task automatic fill_sums(input int shift);
    longint high;
    longint step;
    logic [63:0] draw;
    longint value;
    int bits;
    high = 64'sd1 <<< (31 + shift);
    step = 64'sd1 <<< shift;
    edges.delete();
    add_edge(0);
    add_edge(1);
    add_edge(-1);
    add_edge(step - 1);
    add_edge(-step + 1);
    add_edge(-step);
    add_edge(-step - 1);
    add_edge(BIN_MAX);
    add_edge(BIN_MAX + 1);
    add_edge(BIN_MIN);
    add_edge(BIN_MIN - 1);
    add_edge(high - step - 1);
    add_edge(high - step);
    add_edge(high - 1);
    add_edge(high);
    add_edge(high + 1);
    add_edge(2 * high);
    add_edge(3 * high);
    add_edge(-high + step);
    add_edge(-high + 1);
    add_edge(-high);
    add_edge(-high - 1);
    add_edge(-high - step);
    add_edge(-2 * high);
    add_edge(-2 * high - 1);
    add_edge(SUM_MAX);
    add_edge(SUM_MAX - step);
    add_edge(SUM_MIN);
    add_edge(SUM_MIN + step);

    // every edge value in every lane, then random values
    for (int bin = 0; bin < PASSES * LAGS; bin++) begin
      if (bin / 4 < edges.size()) begin
        sums[bin] = edges[(bin / 4 + bin % 4) % edges.size()];
        continue;
      end
      draw = next_random();
      case (draw[2:0])
        3'd0, 3'd1, 3'd2: begin
          value = longint'($signed(draw[63:48])) <<< (shift > 0 ? shift - 1 : 0);
          value = clip_sum((draw[3] ? -high : high) + value);
        end
        3'd3, 3'd4, 3'd5: begin
          bits = int'(draw[15:8]) % 40;
          value = longint'(draw[63:24]) & ((longint'(1) << bits) - 1);
          if (draw[4]) value = -value;
        end
        default: value = longint'($signed(draw[63:24]));
      endcase
      sums[bin] = value;
    end
  endtask

  // expected writes, in dump order
  typedef struct {
    int cycle;
    int window;
    int shift;
    int bank;
    int word;
    logic [14:0] base;
    logic last;
    logic [3:0][63:0] sums;
    logic [3:0][31:0] data;
  } write_t;

  write_t expected [$];
  int latency = -1;
  int words_checked = 0;
  int saturated_high [9] = '{default: 0};
  int saturated_low [9] = '{default: 0};

  function automatic void check_write(input write_t entry);
    int delay;
    delay = cycle - entry.cycle;
    words_checked++;
    if (latency < 0) latency = delay;
    if (delay != latency || delay > MAX_LATENCY)
      fail($sformatf("window %0d word %0d written %0d cycles after its dump word, the first word after %0d",
                     entry.window, entry.word, delay, latency));
    if (write_bank !== entry.bank[0])
      fail($sformatf("window %0d word %0d written to bank %b, expected %0d", entry.window, entry.word, write_bank,
                     entry.bank));
    if (write_word !== entry.word[7:0])
      fail($sformatf("window %0d: word %0d written as %0d", entry.window, entry.word, write_word));
    for (int lane = 0; lane < 4; lane++) begin
      if (write_data[lane] !== entry.data[lane])
        fail($sformatf("window %0d scale %0d bin %0d: sum %0d gives %08h, written %08h", entry.window,
                       entry.shift, 4 * entry.word + lane, $signed(entry.sums[lane]), entry.data[lane],
                       write_data[lane]));
    end
  endfunction

  // bank state as the interface defines it
  logic [1:0]       full_model = '0;
  logic [1:0][14:0] base_model = '0;

  always @(posedge clk) begin
    write_t entry;
    if (!rst) begin
      if ($isunknown({write_valid, bank_full})) fail("write_valid or bank_full unknown");
      if (bank_full !== full_model) fail($sformatf("bank_full %b, expected %b", bank_full, full_model));
      for (int bank = 0; bank < 2; bank++) begin
        if (full_model[bank] && bank_lag_base[bank] !== base_model[bank])
          fail($sformatf("bank_lag_base[%0d] %0d, expected %0d", bank, bank_lag_base[bank], base_model[bank]));
      end

      if (write_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("write of bank %b word %0d with no dump word pending", write_bank, write_word));
        end else begin
          entry = expected.pop_front();
          check_write(entry);
          if (entry.last) begin
            full_model[entry.bank] <= 1'b1;
            base_model[entry.bank] <= entry.base;
          end
        end
      end
      if (expected.size() > 0 && cycle - expected[0].cycle >= MAX_LATENCY) begin
        fail($sformatf("window %0d word %0d not written %0d cycles after its dump word", expected[0].window,
                       expected[0].word, cycle - expected[0].cycle));
        void'(expected.pop_front());
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (bank_release[bank]) full_model[bank] <= 1'b0;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // gated clock of the data stages
  // The valid flags are followed from the dump port alone. An edge is taken at the rise of clk and judged at the
  // fall, once the gate's output has settled, against the flags that stood before the rise.
  int data_edges = 0;
  int edges_judged = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int first_words = 0;
  int first_edges = 0;
  int last_words = 0;
  int last_edges = 0;

  always @(posedge dut.data_clk) data_edges++;

  logic dump_before = 1'b0;
  logic capture_flag = 1'b0;
  logic capture_kept = 1'b0;
  logic capture_last = 1'b0;
  logic offset_flag = 1'b0;
  logic offset_last = 1'b0;

  bit edge_scan;
  bit edge_reset;
  bit edge_allowed;
  bit edge_first;
  bit edge_last;

  always @(posedge clk) begin
    edge_scan = test_en;
    edge_reset = rst;
    edge_allowed = !rst && (dump_valid || capture_flag || offset_flag);
    edge_first = !rst && dump_valid && !dump_before;
    edge_last = !rst && offset_flag && offset_last;

    dump_before <= dump_valid;
    capture_flag <= !rst && dump_valid;
    capture_kept <= dump_kept;
    capture_last <= dump_last;
    offset_flag <= !rst && capture_flag && capture_kept;
    offset_last <= capture_last;
  end

  always @(negedge clk) begin
    int seen;
    seen = data_edges - edges_judged;
    edges_judged = data_edges;
    if (edge_scan) begin
      scan_edges += seen;
      if (seen != 1) fail($sformatf("%0d gated edges in a scan shift cycle, expected 1", seen));
    end else begin
      if (edge_reset) reset_edges += seen;
      if (seen > 1) fail($sformatf("%0d gated edges in one cycle", seen));
      if (seen > 0 && !edge_allowed)
        fail($sformatf("gated edge with rst %b and no dump, capture or offset valid", edge_reset));
      if (seen == 0 && edge_allowed) fail("no gated edge after a cycle with a valid data stage");
      if (edge_first) begin
        first_words++;
        first_edges += seen;
        if (seen == 0) fail("no gated edge for the first word of a pass");
      end
      if (edge_last) begin
        last_words++;
        last_edges += seen;
        if (seen == 0) fail("no gated edge for the offset stage of the last word of a window");
      end
    end
  end

  // sequence helpers
  // Inputs change at the falling edge, because Verilator runs a nonblocking assignment in an initial block
  // as a blocking one.
  task automatic idle_cycle();
    logic [63:0] draw;
    dump_valid = 1'b0;
    dump_kept = 1'b0;
    dump_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      draw = next_random();
      dump_data[lane] = draw[63:24];
    end
    @(negedge clk);
  endtask

  // Passes are spaced by LAGS/8 + INT_LENGTH cycles, the closest that the array delivers them. The two
  // windows at the largest INT_LENGTH keep the spacing of the shortest, because the writer sees only the
  // dump words and the real spacing would take 370 million cycles.
  task automatic run_window(input int window);
    int shift;
    int length;
    int spacing;
    int word;
    write_t entry;
    shift = PLAN_SCALE[window];
    length = PLAN_LENGTH[window];
    spacing = LAGS / 8 + (length > LONGEST_SPACED ? INT_LENGTH_MIN : length);
    fill_sums(shift);
    scale = 4'(shift);
    window_length = 24'(length);
    window_base = 15'(PLAN_BASE[window]);
    $display("cycle %0d: window %0d into bank %0d, scale %0d, INT_LENGTH %0d, lag base %0d", cycle, window,
             window % 2, shift, length, PLAN_BASE[window]);

    // highest four lags of a pass first
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int group = 0; group < GROUPS; group++) begin
        word = pass * GROUPS + GROUPS - 1 - group;
        entry.cycle = cycle;
        entry.window = window;
        entry.shift = shift;
        entry.bank = window % 2;
        entry.word = word;
        entry.base = 15'(PLAN_BASE[window]);
        entry.last = (pass == PASSES - 1) && (group == GROUPS - 1);
        dump_valid = 1'b1;
        dump_kept = (word < WORDS);
        dump_last = entry.last;
        for (int lane = 0; lane < 4; lane++) begin
          dump_data[lane] = dump_word(sums[4 * word + lane], length);
          entry.sums[lane] = 64'(sums[4 * word + lane]);
          entry.data[lane] = 32'(bin_value(sums[4 * word + lane], shift));
          if (word < WORDS) begin
            if (bin_value(sums[4 * word + lane], shift) != sums[4 * word + lane] >>> shift) begin
              if (sums[4 * word + lane] > 0) saturated_high[shift]++;
              else saturated_low[shift]++;
            end
          end
        end
        if (word < WORDS) expected.push_back(entry);
        @(negedge clk);
      end
      repeat (spacing - GROUPS) idle_cycle();
    end

    while (expected.size() > 0) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  // The reset rises two words into a dump and the dump goes on under it, so that all three valid flags stand in
  // its first cycle. None of these words is written.
  task automatic reset_during_dump();
    logic [63:0] draw;
    $display("cycle %0d: reset during a dump", cycle);
    for (int step = 0; step < 10; step++) begin
      if (step == 2) rst = 1'b1;
      dump_valid = (step < 7);
      dump_kept = dump_valid;
      dump_last = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        draw = next_random();
        dump_data[lane] = draw[63:24];
      end
      @(negedge clk);
    end
  endtask

  task automatic scan_shift(input int cycles, input logic in_reset);
    $display("cycle %0d: scan shift for %0d cycles, rst %b", cycle, cycles, in_reset);
    rst = in_reset;
    test_en = 1'b1;
    repeat (cycles) idle_cycle();
    test_en = 1'b0;
  endtask

  task automatic release_bank(input int bank);
    bank_release[bank] = 1'b1;
    @(negedge clk);
    bank_release[bank] = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // sequence
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) begin
      @(posedge clk);
      if (bank_full !== 2'b00 || write_valid !== 1'b0) fail("outputs not idle after reset");
    end
    @(negedge clk);

    // Each window fills the bank that its predecessor left free, so that both banks are full in between.
    for (int window = 0; window < WINDOWS; window++) begin
      run_window(window);
      if (window > 0) release_bank((window + 1) % 2);
    end
    release_bank((WINDOWS - 1) % 2);
    repeat (8) @(negedge clk);

    // the gate in reset and in scan shift, then a window from reset into bank 0
    reset_during_dump();
    scan_shift(4, 1'b1);
    scan_shift(4, 1'b0);
    repeat (2) idle_cycle();
    run_window(0);
    release_bank(0);
    repeat (8) @(negedge clk);

    for (int shift = 0; shift <= 8; shift++) begin
      if (saturated_high[shift] + saturated_low[shift] > 0)
        $display("scale %0d: %0d bins saturated high, %0d low", shift, saturated_high[shift], saturated_low[shift]);
    end
    if (saturated_high[0] == 0 || saturated_low[0] == 0) fail("scale 0 never saturated both ways");
    if (words_checked != (WINDOWS + 1) * WORDS)
      fail($sformatf("%0d words written, expected %0d", words_checked, (WINDOWS + 1) * WORDS));
    if (reset_edges != 0) fail($sformatf("%0d gated edges while rst was high", reset_edges));
    if (scan_edges != 8) fail($sformatf("%0d gated edges in 8 scan shift cycles", scan_edges));
    if (first_words < (WINDOWS + 1) * PASSES || last_words != WINDOWS + 1)
      fail($sformatf("%0d first words of a pass and %0d last words of a window seen", first_words, last_words));
    $display("gated clock: %0d edges, %0d of %0d first words of a pass, %0d of %0d last words of a window", data_edges,
             first_edges, first_words, last_edges, last_words);
    $display("gated clock: %0d edges in reset, %0d in scan shift", reset_edges, scan_edges);
    $display("LAGS %0d: %0d words checked in %0d windows, latency %0d cycles, %0d errors", LAGS, words_checked,
             WINDOWS + 1, latency, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
