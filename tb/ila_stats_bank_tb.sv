module ila_stats_bank_tb;

  localparam int HALF_PERIOD = 5;
  localparam int WINDOWS = 80;
  localparam int SEARCH_SLACK = 8;
  localparam int BANK_CYCLES = 600;
  localparam int STEP_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic engine_clk;

  logic [1:0]        bank_full = '0;
  logic [1:0][14:0]  bank_lag_base = '0;
  logic [1:0]        bank_release;
  logic              tbl_rd_req;
  logic              tbl_rd_bank;
  logic [7:0]        tbl_rd_addr;
  logic              tbl_rd_ack;
  logic [127:0]      tbl_rd_data = '0;
  logic              tbl_rd_valid = 1'b0;
  logic              ind_table_req = 1'b0;
  logic              ind_table_bank = 1'b0;
  logic [7:0]        ind_table_addr = '0;
  logic              ind_table_ack;
  logic              ind_table_valid;
  logic              own_slot_free = 1'b1;
  logic              window_write;
  logic [7:0]        window_addr;
  logic [31:0]       window_data;
  logic              own_ready;
  logic              own_taken = 1'b0;
  logic [23:0]       own_position;
  logic [9:0]        own_start;
  logic              clock_enable;

  // the engine's clock runs in reset and while the engine asks for it
  ila_clock_gate u_gate (
    .clk(clk),
    .enable(rst || clock_enable),
    .test_en(1'b0),
    .gclk(engine_clk)
  );

  ila_stats_bank dut (
    .clk(engine_clk),
    .rst(rst),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .bank_release(bank_release),
    .tbl_rd_req(tbl_rd_req),
    .tbl_rd_bank(tbl_rd_bank),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_ack(tbl_rd_ack),
    .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid),
    .ind_table_req(ind_table_req),
    .ind_table_bank(ind_table_bank),
    .ind_table_addr(ind_table_addr),
    .ind_table_ack(ind_table_ack),
    .ind_table_valid(ind_table_valid),
    .own_slot_free(own_slot_free),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_data(window_data),
    .own_ready(own_ready),
    .own_taken(own_taken),
    .own_position(own_position),
    .own_start(own_start),
    .clock_enable(clock_enable)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int windows_done = 0;
  int timed_windows = 0;
  int indirect_reads = 0;
  int full_deltas = 0;
  string stage = "reset";

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d, %s: %s", cycle, stage, message);
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog: %0d failed checks", errors + 1);
      $error("watchdog");
      $finish;
    end
  end

  localparam logic [63:0] RANDOM_BASE = 64'h94D0_49BB_1331_11EB;

  logic [63:0] random_state = RANDOM_BASE;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // bin tables and the table read port
  logic [31:0] table_bins [2][1024];
  int stall_percent = 0;
  logic pipe_valid = 1'b0;
  logic [127:0] pipe_data;

  // the correlator acknowledges in the cycle of the request, unless its writer uses the macros
  logic writer_busy = 1'b0;
  assign tbl_rd_ack = tbl_rd_req && !writer_busy;

  function automatic logic [127:0] table_word(input logic bank, input logic [7:0] address);
    return {table_bins[bank][{address, 2'd3}], table_bins[bank][{address, 2'd2}], table_bins[bank][{address, 2'd1}],
            table_bins[bank][{address, 2'd0}]};
  endfunction

  // port accesses of the search, by cycle, for the timing check
  int acks_since_full = 0;
  int first_ack_cycle = -1;
  int search_done_cycle = -1;

  always @(posedge clk) begin
    writer_busy <= chance(stall_percent);
    tbl_rd_valid <= pipe_valid;
    tbl_rd_data <= pipe_valid ? pipe_data : {next_random(), next_random()};
    pipe_valid <= (tbl_rd_ack === 1'b1);
    pipe_data <= (tbl_rd_ack === 1'b1) ? table_word(tbl_rd_bank, tbl_rd_addr) : '0;
    if (tbl_rd_ack === 1'b1) begin
      acks_since_full++;
      if (acks_since_full == 1) first_ack_cycle = cycle;
      if (acks_since_full == 256) search_done_cycle = cycle;
    end
  end

  // the expected result of a bank
  int peak;
  int start;
  int delta;
  logic [23:0] position;

  function automatic void expect_bank(input logic bank, input logic [14:0] lag_base);
    longint y0;
    longint ym;
    longint yp;
    longint n;
    longint d;
    peak = 0;
    for (int i = 1; i < 1024; i++) begin
      if ($signed(table_bins[bank][i]) > $signed(table_bins[bank][peak])) peak = i;
    end
    start = (peak < 128) ? 0 : (peak > 896) ? 768 : peak - 128;
    y0 = longint'($signed(table_bins[bank][peak]));
    ym = (peak > 0) ? longint'($signed(table_bins[bank][peak - 1])) : 0;
    yp = (peak < 1023) ? longint'($signed(table_bins[bank][peak + 1])) : 0;
    n = yp - ym;
    d = 2 * y0 - ym - yp;
    if (peak == 0 || peak == 1023 || d == 0) begin
      delta = 0;
    end else begin
      delta = int'((128 * ((n < 0) ? -n : n)) / d);
      if (n < 0) delta = -delta;
    end
    position = 24'((int'(lag_base) + peak) * 256 + delta);
  endfunction

  // windows: the kind of bank to fill
  function automatic logic [31:0] random_bin(input int kind);
    case (kind)
      0: return 32'(next_random()) & 32'h8fff_ffff;
      1: return 32'(below(2000)) - 32'd1000;
      default: return 32'h8000_0000 + 32'(below(100));
    endcase
  endfunction

  task automatic fill(input logic bank, input int kind);
    int p;
    int shape;
    for (int i = 0; i < 1024; i++) table_bins[bank][i] = random_bin(kind % 3);
    p = below(1024);
    shape = below(12);
    case (shape)
      0: p = 0;
      1: p = 1023;
      2: p = 127 + below(3);
      3: p = 895 + below(4);
      default: ;
    endcase
    // a peak above every other bin, with neighbours as the shape asks
    table_bins[bank][p] = 32'h7000_0000 + 32'(below(1000));
    if (shape == 4 && p < 1023) table_bins[bank][p + 1] = table_bins[bank][p];
    if (shape == 5 && p > 0) table_bins[bank][p - 1] = table_bins[bank][p] - 32'd1;
    if (shape == 6) begin
      table_bins[bank][p] = 32'h7fff_ffff;
      if (p > 0) table_bins[bank][p - 1] = 32'h8000_0000;
      if (p < 1023) table_bins[bank][p + 1] = 32'h7fff_fffe;
    end
    if (shape == 7) begin
      table_bins[bank][p] = 32'h7fff_ffff;
      if (p > 0) table_bins[bank][p - 1] = 32'h8000_0000;
      if (p < 1023) table_bins[bank][p + 1] = 32'h8000_0000;
    end
    if (shape == 8 && p < 1022) begin
      // the peak ties with its right neighbour and a later bin: the lowest index wins
      table_bins[bank][p + 1] = table_bins[bank][p];
      table_bins[bank][1023] = table_bins[bank][p];
    end
    if (shape == 9 && p > 0) table_bins[bank][p - 1] = table_bins[bank][p] - 32'd5;
    if (shape == 9 && p < 1023) table_bins[bank][p + 1] = table_bins[bank][p] - 32'd5;
  endtask

  // the own slot and the slot table
  logic [31:0] slot [256];
  bit slot_written [256];
  int slot_free_percent = 100;

  always @(posedge clk) begin
    own_slot_free <= chance(slot_free_percent);
    if (window_write === 1'b1) begin
      if (slot_written[window_addr]) fail($sformatf("own slot bin %0d written twice", window_addr));
      slot[window_addr] = window_data;
      slot_written[window_addr] = 1'b1;
    end
  end

  // indirect reads of TABLE_DATA on the shared port
  int indirect_percent = 0;
  bit indirect_busy = 1'b0;
  bit indirect_acked = 1'b0;
  logic [127:0] indirect_expected;
  int indirect_waited = 0;

  always @(posedge clk) begin
    if (rst) begin
      ind_table_req <= 1'b0;
      indirect_busy = 1'b0;
    end else if (!indirect_busy) begin
      if (chance(indirect_percent)) begin
        ind_table_req <= 1'b1;
        ind_table_bank <= 1'(below(2));
        ind_table_addr <= 8'(below(256));
        indirect_busy = 1'b1;
        indirect_acked = 1'b0;
        indirect_waited = 0;
      end
    end else begin
      indirect_waited++;
      if (indirect_waited > 600) begin
        fail("indirect read not served within 600 cycles");
        indirect_busy = 1'b0;
        ind_table_req <= 1'b0;
      end
      if (ind_table_ack === 1'b1) begin
        check(!indirect_acked, "indirect read acknowledged twice");
        indirect_acked = 1'b1;
        ind_table_req <= 1'b0;
        indirect_expected = table_word(ind_table_bank, ind_table_addr);
      end
      if (ind_table_valid === 1'b1) begin
        check(indirect_acked, "indirect data before the acknowledge");
        check(tbl_rd_data === indirect_expected,
              $sformatf("indirect read of bank %0d word %0d gives %h, expected %h", ind_table_bank, ind_table_addr,
                        tbl_rd_data, indirect_expected));
        indirect_busy = 1'b0;
        indirect_reads++;
      end
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // one bank from full to taken
  logic next_bank = 1'b0;

  task automatic one_bank(input int kind, input bit timed);
    logic [14:0] base;
    int full_cycle;
    int waited;
    bit released;
    // an indirect read in flight is served from the contents it was asked for
    while (indirect_busy) @(posedge clk);
    fill(next_bank, kind);
    base = chance(20) ? 15'd31680 : 15'(below(31681));
    expect_bank(next_bank, base);
    if (delta == 128 || delta == -128) full_deltas++;
    for (int i = 0; i < 256; i++) slot_written[i] = 1'b0;
    bank_lag_base[next_bank] <= base;
    bank_full[next_bank] <= 1'b1;
    @(posedge clk);
    full_cycle = cycle;
    acks_since_full = 0;
    first_ack_cycle = -1;
    search_done_cycle = -1;
    released = 1'b0;
    waited = 0;
    while (own_ready !== 1'b1 && waited < STEP_LIMIT) begin
      if (bank_release[!next_bank] === 1'b1) fail("the other bank released");
      if (bank_release[next_bank] === 1'b1) begin
        check(!released, "bank released twice");
        released = 1'b1;
        bank_full[next_bank] <= 1'b0;
      end
      @(posedge clk);
      waited++;
    end
    check(own_ready === 1'b1, "own window never ready");
    check(released, "bank not released before the own window was ready");
    if (timed) begin
      timed_windows++;
      check(search_done_cycle - first_ack_cycle < 256 + SEARCH_SLACK,
            $sformatf("the 256 search reads took %0d cycles with the port free, four bins a cycle needs 256",
                      search_done_cycle - first_ack_cycle + 1));
      check(cycle - full_cycle <= BANK_CYCLES,
            $sformatf("own window ready %0d cycles after the bank was full, at most %0d with the port free",
                      cycle - full_cycle, BANK_CYCLES));
    end
    check(own_position === position && own_start === 10'(start),
          $sformatf("peak %0d (delta %0d): position %0d start %0d, expected %0d %0d", peak, delta, own_position,
                    own_start, position, start));
    for (int i = 0; i < 256; i++) begin
      if (!slot_written[i]) begin
        fail($sformatf("own slot bin %0d not written", i));
        break;
      end
      if (slot[i] !== table_bins[next_bank][start + i]) begin
        fail($sformatf("own slot bin %0d holds %h, expected table bin %0d, %h", i, slot[i], start + i,
                       table_bins[next_bank][start + i]));
        break;
      end
    end
    cycles(below(20));
    own_taken <= 1'b1;
    @(posedge clk);
    own_taken <= 1'b0;
    next_bank = !next_bank;
    windows_done++;
    cycles(2 + below(10));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    $display("windows %0d", WINDOWS);
    // a reset of two cycles from unknown
    cycles(2);
    rst <= 1'b0;
    cycles(4);
    check(bank_release === 2'b00 && own_ready === 1'b0 && tbl_rd_req === 1'b0 && window_write === 1'b0 &&
          own_position === 24'd0, "outputs after reset");

    stage = "banks with the port free";
    for (int i = 0; i < WINDOWS / 2; i++) one_bank(i, 1'b1);

    stage = "banks with a busy port, a busy own slot and indirect reads";
    stall_percent = 30;
    slot_free_percent = 60;
    indirect_percent = 10;
    for (int i = 0; i < WINDOWS / 2; i++) one_bank(i, 1'b0);
    indirect_percent = 0;
    cycles(100);

    $display("checks: %0d, %0d banks, %0d timed, %0d with delta +-128, %0d indirect reads", checks, windows_done,
             timed_windows, full_deltas, indirect_reads);
    if (full_deltas < 4) fail("too few windows with delta +-128");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
