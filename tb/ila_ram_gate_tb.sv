`timescale 1ns / 1ps

module ila_ram_gate_tb;

  // Inputs change 50 ps after the rising edge, while the gates' latches are shut, and the checks run
  // 300 ps after it, before the falling edge opens them again.
  localparam realtime HALF_PERIOD = 0.357;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam realtime CHECK_DELAY = 0.3;
  localparam int FILL_CYCLES = 256;
  localparam int TRAFFIC_CYCLES = 20000;
  localparam int CYCLE_LIMIT = FILL_CYCLES + TRAFFIC_CYCLES + 100;
  localparam int MAX_REPORTS = 20;
  localparam int MIN_CHECKS = 200;
  localparam int MIN_TEST_EN_CHANGES = 20;

  // modes of the traffic
  localparam int IDLE = 0;
  localparam int BURST = 1;
  localparam int TOGGLE = 2;
  localparam int ALTERNATE = 3;
  localparam int WRITE_READ = 4;
  localparam int RANDOM = 5;
  localparam int SCAN_IDLE = 6;
  localparam int SCAN_TRAFFIC = 7;
  localparam int SCAN_TOGGLE = 8;
  localparam int MODES = 9;

  logic clk = 1'b0;
  logic test_en = 1'b0;

  logic        rf_rd_en = 1'b0;
  logic [6:0]  rf_rd_addr = '0;
  logic [63:0] rf_rd_data;
  logic        rf_wr_en = 1'b0;
  logic [6:0]  rf_wr_addr = '0;
  logic [63:0] rf_wr_data = '0;

  logic        sram_en = 1'b0;
  logic        sram_wr_en = 1'b0;
  logic [7:0]  sram_addr = '0;
  logic [31:0] sram_wr_data = '0;
  logic [31:0] sram_rd_data;

  ila_ram_1r1w_128x64 u_regfile (
    .clk(clk),
    .test_en(test_en),
    .rd_en(rf_rd_en),
    .rd_addr(rf_rd_addr),
    .rd_data(rf_rd_data),
    .wr_en(rf_wr_en),
    .wr_addr(rf_wr_addr),
    .wr_data(rf_wr_data)
  );

  ila_ram_1rw_256x32 u_sram (
    .clk(clk),
    .test_en(test_en),
    .en(sram_en),
    .wr_en(sram_wr_en),
    .addr(sram_addr),
    .wr_data(sram_wr_data),
    .rd_data(sram_rd_data)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // stimulus, the same in every simulator
  logic [63:0] random_state;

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

  // edges at the macro clock pins
  int read_edges = 0;
  int write_edges = 0;
  int sram_edges = 0;
  realtime read_edge_time;
  realtime write_edge_time;
  realtime sram_edge_time;

  always @(posedge u_regfile.u_macro.rclk) begin
    read_edges++;
    read_edge_time = $realtime;
  end

  always @(posedge u_regfile.u_macro.wclk) begin
    write_edges++;
    write_edge_time = $realtime;
  end

  always @(posedge u_sram.u_macro.clk) begin
    sram_edges++;
    sram_edge_time = $realtime;
  end

  // reference memories on the free-running clock
  logic [63:0] rf_mem [128];
  bit          rf_written [128];
  logic [63:0] rf_expected;
  bit          rf_known = 1'b0;
  logic [31:0] sram_mem [256];
  bit          sram_written [256];
  logic [31:0] sram_expected;
  bit          sram_known = 1'b0;

  // check counts
  int rf_reads_checked = 0;
  int sram_reads_checked = 0;
  int held_checked = 0;
  int read_after_write_checked = 0;
  int read_edges_checked = 0;
  int write_edges_checked = 0;
  int sram_edges_checked = 0;
  int scan_edges_checked = 0;
  int undefined_skipped = 0;
  int test_en_changes = 0;

  task automatic check_edges(input string name, input bit expected, input int count, input int last_count,
                             input realtime edge_time, input realtime clk_time);
    int arrived;
    arrived = count - last_count;
    if (arrived != int'(expected))
      fail($sformatf("%s: %0d rising edges in the cycle, expected %0d", name, arrived, expected));
    else if (expected && edge_time != clk_time)
      fail($sformatf("%s: edge at %0.3f ns, clk rose at %0.3f ns", name, edge_time, clk_time));
  endtask

  always @(posedge clk) begin : check_cycle
    static int last_read_edges = 0;
    static int last_write_edges = 0;
    static int last_sram_edges = 0;
    static int rf_last_write = -1;
    static int sram_last_write = -1;
    static bit last_test_en = 1'b0;
    realtime clk_time;
    bit rf_read;
    bit rf_write;
    bit sram_enabled;
    bit sram_read;
    bit sram_write;
    bit rf_after_write;
    bit sram_after_write;
    bit scan;
    int rf_address;
    int sram_address;

    // inputs as the macros sample them at this edge
    clk_time = $realtime;
    scan = test_en === 1'b1;
    rf_read = rf_rd_en === 1'b1;
    rf_write = rf_wr_en === 1'b1;
    sram_enabled = sram_en === 1'b1;
    sram_read = sram_enabled && sram_wr_en === 1'b0;
    sram_write = sram_enabled && sram_wr_en === 1'b1;
    rf_after_write = rf_read && int'(rf_rd_addr) == rf_last_write;
    sram_after_write = sram_read && int'(sram_addr) == sram_last_write;
    if (scan != last_test_en && (rf_read || rf_write || sram_enabled)) test_en_changes++;
    last_test_en = scan;

    if (rf_read && rf_write && rf_rd_addr == rf_wr_addr) fail("bench drove a read and a write of one address");

    // reference accesses, reads before writes
    if (rf_read) begin
      rf_address = int'(rf_rd_addr);
      rf_expected = rf_mem[rf_address];
      rf_known = rf_written[rf_address];
    end
    if (rf_write) begin
      rf_address = int'(rf_wr_addr);
      rf_mem[rf_address] = rf_wr_data;
      rf_written[rf_address] = 1'b1;
    end
    rf_last_write = rf_write ? int'(rf_wr_addr) : -1;

    sram_address = int'(sram_addr);
    if (sram_read) begin
      sram_expected = sram_mem[sram_address];
      sram_known = sram_written[sram_address];
    end
    if (sram_write) begin
      sram_mem[sram_address] = sram_wr_data;
      sram_written[sram_address] = 1'b1;
      sram_known = 1'b0;
    end
    sram_last_write = sram_write ? sram_address : -1;

    #CHECK_DELAY;

    // one edge at each enabled clk edge, none elsewhere
    check_edges("rclk", rf_read || scan, read_edges, last_read_edges, read_edge_time, clk_time);
    check_edges("wclk", rf_write || scan, write_edges, last_write_edges, write_edge_time, clk_time);
    check_edges("sram clk", sram_enabled || scan, sram_edges, last_sram_edges, sram_edge_time, clk_time);
    last_read_edges = read_edges;
    last_write_edges = write_edges;
    last_sram_edges = sram_edges;
    read_edges_checked++;
    write_edges_checked++;
    sram_edges_checked++;
    if (scan && !(rf_read && rf_write && sram_enabled)) scan_edges_checked++;

    // read data, or the data held since the last read
    if (!rf_known) begin
      undefined_skipped++;
    end else begin
      if (rf_rd_data !== rf_expected)
        fail($sformatf("128x64 %s: rd_data %h, expected %h", rf_read ? "read" : "held", rf_rd_data, rf_expected));
      if (rf_read) rf_reads_checked++;
      else held_checked++;
      if (rf_after_write) read_after_write_checked++;
    end

    if (!sram_known) begin
      undefined_skipped++;
    end else begin
      if (sram_rd_data !== sram_expected)
        fail($sformatf("256x32 %s: rd_data %h, expected %h", sram_read ? "read" : "held", sram_rd_data,
                       sram_expected));
      if (sram_read) sram_reads_checked++;
      else held_checked++;
      if (sram_after_write) read_after_write_checked++;
    end
  end

  // traffic
  int mode = IDLE;
  int mode_left = 0;
  bit phase = 1'b0;

  task automatic pick_mode();
    mode = below(MODES);
    case (mode)
      IDLE: mode_left = 8 + below(57);
      RANDOM, SCAN_TOGGLE: mode_left = 8 + below(41);
      default: mode_left = 4 + below(29);
    endcase
    phase = chance(50);
  endtask

  task automatic drive_cycle();
    logic [6:0] rf_previous_write;
    logic [7:0] sram_previous;
    bit rf_previous_wrote;
    bit sram_previous_wrote;

    rf_previous_write = rf_wr_addr;
    rf_previous_wrote = rf_wr_en;
    sram_previous = sram_addr;
    sram_previous_wrote = sram_en && sram_wr_en;

    if (mode_left == 0) pick_mode();
    mode_left--;
    phase = ~phase;

    rf_rd_addr = 7'(next_random());
    rf_wr_addr = 7'(next_random());
    rf_wr_data = next_random();
    sram_addr = 8'(next_random());
    sram_wr_data = 32'(next_random());

    case (mode)
      IDLE, SCAN_IDLE: begin
        test_en = mode == SCAN_IDLE;
        rf_rd_en = 1'b0;
        rf_wr_en = 1'b0;
        sram_en = 1'b0;
        sram_wr_en = chance(50);
      end
      BURST: begin
        test_en = 1'b0;
        rf_rd_en = 1'b1;
        rf_wr_en = 1'b1;
        sram_en = 1'b1;
        sram_wr_en = chance(50);
      end
      TOGGLE: begin
        test_en = 1'b0;
        rf_rd_en = phase;
        rf_wr_en = phase;
        sram_en = phase;
        sram_wr_en = chance(50);
      end
      ALTERNATE: begin
        test_en = 1'b0;
        rf_rd_en = phase;
        rf_wr_en = ~phase;
        sram_en = 1'b1;
        sram_wr_en = phase;
      end
      WRITE_READ: begin
        test_en = 1'b0;
        rf_wr_en = 1'b1;
        rf_rd_en = rf_previous_wrote;
        rf_rd_addr = rf_previous_write;
        sram_en = 1'b1;
        sram_wr_en = !sram_previous_wrote;
        if (sram_previous_wrote) sram_addr = sram_previous;
      end
      RANDOM, SCAN_TRAFFIC: begin
        test_en = mode == SCAN_TRAFFIC;
        rf_rd_en = chance(50);
        rf_wr_en = chance(50);
        sram_en = chance(50);
        sram_wr_en = chance(50);
      end
      default: begin
        test_en = chance(50);
        rf_rd_en = chance(60);
        rf_wr_en = chance(60);
        sram_en = chance(60);
        sram_wr_en = chance(50);
      end
    endcase

    // the wrapper forbids a read and a write of one address at one edge
    if (rf_rd_en && rf_wr_en && rf_rd_addr == rf_wr_addr) rf_wr_addr = rf_wr_addr + 7'd1;
  endtask

  // sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 64'h1;
    $display("seed %0d", seed);

    // fill both memories, so that most reads can be checked
    for (int address = 0; address < FILL_CYCLES; address++) begin
      @(posedge clk);
      #DRIVE_DELAY;
      rf_rd_en = 1'b0;
      rf_wr_en = address < 128;
      rf_wr_addr = 7'(address);
      rf_wr_data = next_random();
      sram_en = 1'b1;
      sram_wr_en = 1'b1;
      sram_addr = 8'(address);
      sram_wr_data = 32'(next_random());
    end

    repeat (TRAFFIC_CYCLES) begin
      @(posedge clk);
      #DRIVE_DELAY;
      drive_cycle();
    end

    @(posedge clk);
    #DRIVE_DELAY;
    test_en = 1'b0;
    rf_rd_en = 1'b0;
    rf_wr_en = 1'b0;
    sram_en = 1'b0;
    repeat (3) @(posedge clk);
    #(2 * CHECK_DELAY);

    $display("checks: %0d reads of 128x64, %0d reads of 256x32, %0d held, %0d reads after a write",
             rf_reads_checked, sram_reads_checked, held_checked, read_after_write_checked);
    $display("checks: %0d cycles of rclk, %0d of wclk, %0d of the 256x32 clock, %0d of them in scan",
             read_edges_checked, write_edges_checked, sram_edges_checked, scan_edges_checked);
    $display("%0d undefined words skipped, %0d changes of test_en in traffic, %0d errors", undefined_skipped,
             test_en_changes, errors);

    if (rf_reads_checked < MIN_CHECKS) fail("too few reads of 128x64 checked");
    if (sram_reads_checked < MIN_CHECKS) fail("too few reads of 256x32 checked");
    if (held_checked < MIN_CHECKS) fail("too few held words checked");
    if (read_after_write_checked < MIN_CHECKS) fail("too few reads after a write checked");
    if (read_edges_checked < MIN_CHECKS || write_edges_checked < MIN_CHECKS || sram_edges_checked < MIN_CHECKS)
      fail("too few cycles of clock edges checked");
    if (scan_edges_checked < MIN_CHECKS) fail("too few scan cycles checked");
    if (test_en_changes < MIN_TEST_EN_CHANGES) fail("too few changes of test_en in traffic");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
