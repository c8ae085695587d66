module ila_correlator_tb #(
  parameter int LAGS = 48
);

  import ila_pkg::*;

  localparam int PERIOD = 160;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int PARAMS = 13;
  localparam int HIST_START = 600;
  localparam int CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTS = 20;

  // parameter file index
  localparam int P_PERIOD = 0;
  localparam int P_SCALE = 2;
  localparam int P_INT_LENGTH = 3;
  localparam int P_LAG_BASE = 4;
  localparam int P_PEAK = 6;

  // bank check modes
  localparam int MODE_NONE = 0;
  localparam int MODE_STABLE = 1;
  localparam int MODE_FILLING = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [95:0] obs_data = '0;
  logic obs_valid = 1'b0;
  logic enable = 1'b0;
  logic [14:0] lag_base = '0;
  logic [23:0] int_length = 24'd320;
  logic [3:0] scale = '0;
  logic [14:0] ref_lag;
  logic [29:0] ref_window = '0;
  logic [12:0] hist_cycles = '0;
  logic window_busy;
  logic [1:0] bank_full;
  logic [1:0][14:0] bank_lag_base;
  logic [1:0] bank_release = '0;
  logic tbl_rd_req = 1'b0;
  logic tbl_rd_bank = 1'b0;
  logic [7:0] tbl_rd_addr = '0;
  logic tbl_rd_ack;
  logic [127:0] tbl_rd_data;
  logic tbl_rd_valid;

  ila_correlator #(.LAGS(LAGS)) dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .enable(enable),
    .window_write(1'b0),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .ref_lag(ref_lag),
    .ref_window(ref_window),
    .hist_cycles(hist_cycles),
    .window_busy(window_busy),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .bank_release(bank_release),
    .tbl_rd_req(tbl_rd_req),
    .tbl_rd_bank(tbl_rd_bank),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_ack(tbl_rd_ack),
    .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid)
  );

  always #1 clk = ~clk;

  // case files
  logic [95:0] obs_period [PERIOD];
  logic [15:0] ref_period [PERIOD];
  logic [31:0] params_b [PARAMS];
  logic [31:0] params_c1 [PARAMS];
  logic [31:0] params_c2 [PARAMS];
  logic [31:0] bins_b [BINS];
  logic [31:0] bins_c1 [BINS];
  logic [31:0] bins_c2 [BINS];

  initial begin
    $readmemh("tests/cases/stim_b_obs.hex", obs_period);
    $readmemh("tests/cases/stim_b_ref.hex", ref_period);
    $readmemh("tests/cases/window_b_param.hex", params_b);
    $readmemh("tests/cases/window_b_bins.hex", bins_b);
    $readmemh("tests/cases/window_c1_param.hex", params_c1);
    $readmemh("tests/cases/window_c1_bins.hex", bins_c1);
    $readmemh("tests/cases/window_c2_param.hex", params_c2);
    $readmemh("tests/cases/window_c2_bins.hex", bins_c2);
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // observation
  int gap_first [2] = '{-1, -1};

  function automatic logic in_gap(input int n);
    for (int g = 0; g < 2; g++) begin
      if (gap_first[g] >= 0 && n >= gap_first[g] && n < gap_first[g] + PERIOD) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Words in a gap carry junk, so that a lag summing them gets a wrong bin.
  always @(posedge clk) begin
    if (in_gap(cycle)) begin
      obs_data <= {cycle * 32'h9E37_79B1, cycle * 32'h85EB_CA77, cycle * 32'hC2B2_AE3D};
      obs_valid <= 1'b0;
    end else begin
      obs_data <= obs_period[cycle % PERIOD];
      obs_valid <= 1'b1;
    end
  end

  // history played by the testbench
  // Samples before HIST_START come from a hash of their time, so any bin that sums them is wrong.
  function automatic logic [1:0] stale_code(input int s);
    logic [31:0] hash;
    hash = s * 32'h9E37_79B1;
    case (hash[17:16])
      2'd0: return TERN_ZERO;
      2'd1: return TERN_POS;
      default: return TERN_NEG;
    endcase
  endfunction

  function automatic logic [1:0] own_code(input int s);
    int port_cycle;
    int k;
    port_cycle = s >>> 3;
    k = s & 7;
    if (port_cycle < HIST_START) return stale_code(s);
    return ref_period[port_cycle % PERIOD][2 * k +: 2];
  endfunction

  logic [14:0] lag_seen [16];

  always @(posedge clk) begin
    int first;
    logic [29:0] window;
    lag_seen[(cycle + 15) % 16] = ref_lag;
    first = 8 * (cycle - OBS_DELAY) - int'(lag_seen[(cycle + 16 - REF_LATENCY) % 16]) - 7;
    for (int i = 0; i < 15; i++) window[2 * i +: 2] = own_code(first + i);
    ref_window <= window;
    if (cycle > HIST_START + 4096) hist_cycles <= 13'd4096;
    else if (cycle > HIST_START) hist_cycles <= 13'(cycle - HIST_START);
    else hist_cycles <= '0;
  end

  // expected bank contents
  int bank_mode [2] = '{MODE_NONE, MODE_NONE};
  logic [31:0] expect_bins [2][BINS];
  logic [31:0] old_bins [2][BINS];
  logic seen_new [2][BINS];
  int served_filling = 0;
  int wait_cycles = 0;

  task automatic load_expected(input int bank, input int mode, input int which);
    for (int i = 0; i < BINS; i++) begin
      old_bins[bank][i] = expect_bins[bank][i];
      seen_new[bank][i] = 1'b0;
      case (which)
        0: expect_bins[bank][i] = bins_b[i];
        1: expect_bins[bank][i] = bins_c1[i];
        default: expect_bins[bank][i] = bins_c2[i];
      endcase
    end
    bank_mode[bank] = mode;
  endtask

  // table read monitor
  typedef struct {
    int ack_cycle;
    int bank;
    int addr;
    int mode;
  } read_t;

  read_t reads [$];

  function automatic void check_bin(input read_t entry, input int lane, input logic [31:0] got);
    int bin;
    logic [31:0] want;
    bin = 4 * entry.addr + lane;
    want = expect_bins[entry.bank][bin];
    if (entry.mode == MODE_STABLE) begin
      if (got !== want) fail($sformatf("bank %0d bin %0d expected %08h got %08h", entry.bank, bin, want, got));
    end else if (entry.mode == MODE_FILLING) begin
      if (got === want) begin
        seen_new[entry.bank][bin] = 1'b1;
      end else if (got !== old_bins[entry.bank][bin] || seen_new[entry.bank][bin]) begin
        fail($sformatf("bank %0d bin %0d read while filling: got %08h, old %08h, new %08h, new seen %0d",
                       entry.bank, bin, got, old_bins[entry.bank][bin], want, seen_new[entry.bank][bin]));
      end
    end
  endfunction

  always @(posedge clk) begin
    read_t entry;
    if (!rst) begin
      if (tbl_rd_ack && !tbl_rd_req) fail("tbl_rd_ack without a request");
      if (tbl_rd_req && !tbl_rd_ack && bank_mode[tbl_rd_bank] == MODE_FILLING && !bank_full[tbl_rd_bank]) wait_cycles++;
      if (tbl_rd_req && tbl_rd_ack) begin
        entry.ack_cycle = cycle - 1;
        entry.bank = int'(tbl_rd_bank);
        entry.addr = int'(tbl_rd_addr);
        entry.mode = bank_mode[entry.bank];
        if (entry.mode == MODE_FILLING && bank_full[entry.bank]) entry.mode = MODE_STABLE;
        if (entry.mode == MODE_FILLING) served_filling++;
        reads.push_back(entry);
      end
      if (tbl_rd_valid) begin
        if (reads.size() == 0) begin
          fail("tbl_rd_valid without an acknowledged read");
        end else begin
          entry = reads.pop_front();
          if (entry.ack_cycle != cycle - 3)
            fail($sformatf("tbl_rd_valid %0d cycles after tbl_rd_ack", cycle - 1 - entry.ack_cycle));
          for (int lane = 0; lane < 4; lane++) check_bin(entry, lane, tbl_rd_data[32 * lane +: 32]);
        end
      end
      if (reads.size() > 0 && reads[0].ack_cycle < cycle - 3) begin
        fail("no tbl_rd_valid 2 cycles after tbl_rd_ack");
        void'(reads.pop_front());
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

  // sequence helpers
  // The sequence samples outputs at the rising edge and drives inputs at the falling edge, because Verilator
  // runs a nonblocking assignment in an initial block as a blocking one.
  task automatic read_word(input int bank, input int addr);
    @(negedge clk);
    tbl_rd_req = 1'b1;
    tbl_rd_bank = bank[0];
    tbl_rd_addr = 8'(addr);
    do @(posedge clk); while (!tbl_rd_ack);
  endtask

  task automatic end_reads();
    @(negedge clk);
    tbl_rd_req = 1'b0;
  endtask

  task automatic read_bank(input int bank);
    for (int addr = 0; addr < BINS / 4; addr++) read_word(bank, addr);
    end_reads();
    repeat (4) @(posedge clk);
  endtask

  task automatic configure(input logic [31:0] params [PARAMS]);
    if (params[P_PERIOD] != PERIOD) fail("case file period differs from the testbench");
    @(negedge clk);
    lag_base = 15'(params[P_LAG_BASE]);
    int_length = 24'(params[P_INT_LENGTH]);
    scale = 4'(params[P_SCALE]);
  endtask

  task automatic set_enable(input logic value);
    @(negedge clk);
    enable = value;
  endtask

  // Waits for the window to start, then drops enable so that exactly one window runs.
  task automatic start_window(input logic [31:0] params [PARAMS]);
    int start;
    int needed;
    set_enable(1'b1);
    do @(posedge clk); while (!window_busy);
    start = cycle - 1;
    set_enable(1'b0);
    needed = int'(params[P_LAG_BASE]) + PASSES * LAGS + 16;
    if (8 * (start - HIST_START) < needed)
      fail($sformatf("window started with hist_cycles %0d, needs %0d samples", start - HIST_START, needed));
    gap_first[0] = start + params[P_INT_LENGTH] - 80;
    gap_first[1] = start + PERIOD + (PASSES - 1) * (params[P_INT_LENGTH] + LAGS / 8) + params[P_INT_LENGTH] / 2;
    $display("cycle %0d: window started, lag base %0d, gaps at %0d and %0d", start, params[P_LAG_BASE],
             gap_first[0], gap_first[1]);
  endtask

  task automatic finish_window(input int bank, input logic [31:0] params [PARAMS], input int which);
    do @(posedge clk); while (!bank_full[bank]);
    $display("cycle %0d: bank %0d full", cycle - 1, bank);
    if (bank_lag_base[bank] != 15'(params[P_LAG_BASE]))
      fail($sformatf("bank_lag_base[%0d] %0d, expected %0d", bank, bank_lag_base[bank], params[P_LAG_BASE]));
    if (bank_mode[bank] == MODE_FILLING) bank_mode[bank] = MODE_STABLE;
    else load_expected(bank, MODE_STABLE, which);
    repeat (8) @(posedge clk);
    if (window_busy) fail("window_busy still high after the bank filled");
  endtask

  task automatic check_peak(input int bank, input logic [31:0] params [PARAMS]);
    int peak;
    peak = 0;
    for (int i = 1; i < BINS; i++) begin
      if ($signed(expect_bins[bank][i]) > $signed(expect_bins[bank][peak])) peak = i;
    end
    if (peak != int'(params[P_PEAK])) fail($sformatf("case peak %0d, parameter file %0d", peak, params[P_PEAK]));
    if (peak % LAGS != LAGS - 1) $display("note: peak %0d is not in the last lag of a pass at LAGS %0d", peak, LAGS);
  endtask

  task automatic pulse_release(input int bank);
    @(negedge clk);
    bank_release[bank] = 1'b1;
    @(negedge clk);
    bank_release[bank] = 1'b0;
    repeat (2) @(posedge clk);
    if (bank_full[bank]) fail($sformatf("bank_full[%0d] still set after release", bank));
  endtask

  task automatic expect_idle(input int cycles, input string reason);
    repeat (cycles) begin
      @(posedge clk);
      if (window_busy) fail($sformatf("window started while %s", reason));
    end
  endtask

  // sequence
  initial begin
    int addr;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    repeat (3) begin
      @(posedge clk);
      if (bank_full != 2'b00 || window_busy || tbl_rd_ack || tbl_rd_valid) fail("outputs not idle after reset");
    end

    // window 0 into bank 0
    configure(params_b);
    start_window(params_b);
    finish_window(0, params_b, 0);
    check_peak(0, params_b);
    read_bank(0);
    if (bank_full[1]) fail("bank 1 full before its window");

    // window 1 into bank 1, bank 0 read meanwhile
    configure(params_c1);
    start_window(params_c1);
    read_bank(0);
    finish_window(1, params_c1, 1);
    check_peak(1, params_c1);
    read_bank(1);
    if (!bank_full[0]) fail("bank 0 lost its full flag");

    // both banks full, then bank 1 alone released
    configure(params_c2);
    set_enable(1'b1);
    expect_idle(200, "both banks are full");
    pulse_release(1);
    expect_idle(200, "only bank 1 is free and bank 0 is next");

    // window 2 into bank 0, read while it is filled
    load_expected(0, MODE_FILLING, 2);
    pulse_release(0);
    start_window(params_c2);
    addr = 0;
    while (!bank_full[0]) begin
      read_word(0, addr);
      addr = (addr + 1) % (BINS / 4);
    end
    end_reads();
    repeat (4) @(posedge clk);
    finish_window(0, params_c2, 2);
    check_peak(0, params_c2);
    read_bank(0);
    $display("reads served while bank 0 filled: %0d, cycles waited: %0d", served_filling, wait_cycles);
    if (wait_cycles == 0) fail("no read of the bank being filled ever waited");
    if (served_filling == 0) fail("no read of the bank being filled was served");

    repeat (10) @(posedge clk);
    $display("LAGS %0d: %0d errors", LAGS, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
