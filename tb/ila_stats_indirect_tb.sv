module ila_stats_indirect_tb;

  localparam int HALF_PERIOD = 5;
  localparam int READS = 4000;
  localparam int READ_LIMIT = 400;
  localparam int CYCLE_LIMIT = 200000;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         ind_req = 1'b0;
  logic [31:0]  ind_addr = '0;
  logic         ind_ack;
  logic [31:0]  ind_data;
  logic         table_req;
  logic         table_bank;
  logic [7:0]   table_addr;
  logic         table_ack = 1'b0;
  logic         table_valid = 1'b0;
  logic [127:0] table_data = '0;
  logic         peer_req;
  logic [2:0]   peer_chip;
  logic [7:0]   peer_addr;
  logic         peer_grant;
  logic [31:0]  peer_data;

  ila_stats_indirect dut (
    .clk(clk),
    .rst(rst),
    .ind_req(ind_req),
    .ind_addr(ind_addr),
    .ind_ack(ind_ack),
    .ind_data(ind_data),
    .table_req(table_req),
    .table_bank(table_bank),
    .table_addr(table_addr),
    .table_ack(table_ack),
    .table_valid(table_valid),
    .table_data(table_data),
    .peer_req(peer_req),
    .peer_chip(peer_chip),
    .peer_addr(peer_addr),
    .peer_grant(peer_grant),
    .peer_data(peer_data)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int table_reads = 0;
  int peer_reads = 0;
  int peer_waits = 0;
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

  // stimulus, the same in every simulator
  localparam logic [63:0] RANDOM_BASE = 64'h2545_F491_4F6C_DD1D;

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

  // contents: a bin is a hash of where it lies, so that a bin from the wrong place differs
  function automatic logic [31:0] table_bin(input logic bank, input logic [9:0] bin);
    logic [31:0] h;
    h = {21'd0, bank, bin} * 32'h9E37_79B1 + 32'h7F4A_7C15;
    return h ^ (h >> 15);
  endfunction

  function automatic logic [31:0] peer_bin(input logic [2:0] chip, input logic [7:0] bin);
    logic [31:0] h;
    h = {21'd0, chip, bin} * 32'h85EB_CA77 + 32'hC2B2_AE3D;
    return h ^ (h >> 13);
  endfunction

  // bin table port of the bank engine
  int table_busy_percent = 40;
  int valid_countdown = 0;
  logic [127:0] valid_word = '0;

  always @(posedge clk) begin
    table_ack <= 1'b0;
    table_valid <= 1'b0;
    table_data <= {next_random(), next_random()};
    if (rst) begin
      valid_countdown = 0;
    end else begin
      if (valid_countdown > 0) begin
        valid_countdown--;
        if (valid_countdown == 0) begin
          table_valid <= 1'b1;
          table_data <= valid_word;
        end
      end
      // one access a cycle; table_ack is high in the cycle after the one in which the port takes the request,
      // so a request seen high here is answered in the next cycle
      if (table_req === 1'b1 && !table_ack && valid_countdown == 0 && !chance(table_busy_percent)) begin
        table_ack <= 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          valid_word[32*lane +: 32] = table_bin(table_bank, {table_addr, 2'(lane)});
        end
        valid_countdown = 1 + below(3);
      end
    end
  end

  // peer window macros behind a registered select; an engine that uses a macro changes its read data
  logic [7:0] engine_use = '0;
  logic [2:0] select_q = '0;
  logic [31:0] macro_data [8];
  int engine_percent = 30;

  assign peer_grant = peer_req && !engine_use[select_q];
  assign peer_data = macro_data[peer_chip];

  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (engine_use[m]) begin
        macro_data[m] <= 32'(next_random());
      end
    end
    if (peer_grant === 1'b1) begin
      macro_data[select_q] <= peer_bin(select_q, peer_addr);
    end
    select_q <= peer_chip;
    for (int m = 0; m < 8; m++) begin
      engine_use[m] <= chance(engine_percent);
    end
  end

  // reads as the register file makes them: the level is held until the acknowledge and dropped in the cycle
  // after it, and the next read comes no sooner than the cycle after that
  bit outstanding = 1'b0;
  bit is_peer = 1'b0;
  bit table_done = 1'b0;
  bit peer_done = 1'b0;
  logic [31:0] expected = '0;
  logic [31:0] request_addr = '0;
  int waited = 0;

  task automatic start_read(input bit peer);
    logic [31:0] address;
    address = 32'(next_random());
    address[24] = peer;
    ind_addr <= address;
    ind_req <= 1'b1;
    request_addr = address;
    outstanding = 1'b1;
    is_peer = peer;
    table_done = 1'b0;
    peer_done = 1'b0;
    waited = 0;
    if (peer) begin
      expected = peer_bin(address[18:16], address[7:0]);
      peer_reads++;
    end else begin
      expected = table_bin(address[12], address[9:0]);
      table_reads++;
    end
  endtask

  // checks, on the values of the cycle that the edge ends
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      check(!$isunknown({ind_ack, table_req, peer_req}), "a control output is unknown");
      if (!outstanding) begin
        check(ind_ack === 1'b0, "ind_ack without a read");
        check(table_req === 1'b0, "table_req high with no table read waiting");
        check(peer_req === 1'b0, "peer_req high with no peer read waiting, an access that no read asked for");
      end else begin
        waited++;
        if (waited > READ_LIMIT) fail($sformatf("no ind_ack within %0d cycles for address %h", READ_LIMIT,
                                                request_addr));
        if (table_req === 1'b1) begin
          check(!is_peer && !table_done, "table_req high for a read that does not wait for the table port");
          check(table_bank === request_addr[12] && table_addr === request_addr[9:2],
                $sformatf("table request for bank %0d word %0d, expected bank %0d word %0d", table_bank,
                          table_addr, request_addr[12], request_addr[9:2]));
        end
        if (table_ack === 1'b1 && table_req === 1'b1) table_done = 1'b1;
        if (peer_req === 1'b1) begin
          check(is_peer && !peer_done, "peer_req high for a read that does not wait for a peer window");
          check(peer_chip === request_addr[18:16] && peer_addr === request_addr[7:0],
                $sformatf("peer request for chip %0d bin %0d, expected chip %0d bin %0d", peer_chip, peer_addr,
                          request_addr[18:16], request_addr[7:0]));
          if (select_q !== peer_chip) fail("peer_req raised before the macro select has followed peer_chip");
          if (peer_grant === 1'b1) peer_done = 1'b1;
          else peer_waits++;
        end
        if (ind_ack === 1'b1) begin
          check(ind_data === expected, $sformatf("read of %h gives %h, expected %h", request_addr, ind_data,
                                                 expected));
          check(is_peer ? peer_done : table_done, "ind_ack before the read had its access");
          outstanding = 1'b0;
          ind_req <= 1'b0;
        end
      end
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // reset from unknown or in the middle of reads; the register file's request is reset with it
  task automatic reset_for(input int n, input string why);
    stage = why;
    rst <= 1'b1;
    ind_req <= 1'b0;
    outstanding = 1'b0;
    checking = 1'b0;
    cycles(n);
    rst <= 1'b0;
    // from the first cycle after the reset
    checking <= 1'b1;
  endtask

  task automatic traffic(input int reads, input int peer_percent);
    for (int i = 0; i < reads; i++) begin
      start_read(chance(peer_percent));
      @(posedge clk);
      while (outstanding) @(posedge clk);
      // ind_req falls in the cycle after ind_ack, and rises again no sooner than the cycle after that
      cycles(1 + below(4));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    $display("reads %0d", READS);
    // the unit starts from unknown, and a reset of two cycles, the shortest, makes it known
    reset_for(2, "reset from unknown");
    cycles(4);

    stage = "table and peer reads";
    traffic(READS / 2, 50);

    stage = "reads with the ports always free";
    table_busy_percent = 0;
    engine_percent = 0;
    traffic(READS / 8, 50);

    stage = "reads with busy ports";
    table_busy_percent = 85;
    engine_percent = 80;
    traffic(READS / 8, 50);
    table_busy_percent = 40;
    engine_percent = 30;

    // a reset in the middle of a read of either kind
    for (int i = 0; i < 40; i++) begin
      stage = "reset in the middle of a read";
      start_read(chance(50));
      cycles(1 + below(6));
      reset_for(2 + below(2), "reset in the middle of a read");
      cycles(3);
      stage = "reads after a reset";
      traffic(4, 50);
    end

    stage = "reads after the resets";
    traffic(READS / 4, 50);
    cycles(4);

    $display("checks: %0d, %0d table reads, %0d peer reads, %0d cycles of peer_req waiting for a grant",
             checks, table_reads, peer_reads, peer_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
