module ila_trim_control_tb;

  localparam int HALF_PERIOD = 5;
  localparam int TRIMS = 1500;
  localparam int SETTLE = 3;
  localparam int CYCLE_LIMIT = 200000;
  localparam int MAX_REPORTS = 20;
  // out_data carries samples from cycle 521 after a reset (Ventnor-ILA interface, Trim path)
  localparam int FILL_CYCLES = 512;
  localparam int FILLED_BY = 521;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic            update = 1'b0;
  logic [11:0]     pend_int = '0;
  logic [7:0]      pend_frac = '0;
  logic            pend_valid = 1'b0;
  logic            trim_taken;
  logic [11:0]     active_int;
  logic [7:0]      active_frac;
  logic [3:0]      read_enable;
  logic [3:0][6:0] read_address;
  logic [3:0]      newer_pair;
  logic            delay_zero;
  logic            delay_one;
  logic [3:0]      write_pair;
  logic [6:0]      write_address;
  logic [2:0]      start;
  logic [7:0]      fraction;
  logic            live;

  ila_trim_control dut (
    .clk(clk),
    .rst(rst),
    .update(update),
    .pend_int(pend_int),
    .pend_frac(pend_frac),
    .pend_valid(pend_valid),
    .trim_taken(trim_taken),
    .active_int(active_int),
    .active_frac(active_frac),
    .read_enable(read_enable),
    .read_address(read_address),
    .newer_pair(newer_pair),
    .delay_zero(delay_zero),
    .delay_one(delay_one),
    .write_pair(write_pair),
    .write_address(write_address),
    .start(start),
    .fraction(fraction),
    .live(live)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int judged [3] = '{0, 0, 0};
  int taken_count = 0;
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

  localparam logic [63:0] RANDOM_BASE = 64'h9E37_79B9_7F4A_7C15;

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

  // reference: the trim in force and the cycles since it last changed or since the reset
  bit checking = 1'b0;
  int since_reset = 0;
  int since_change = 0;
  logic [11:0] model_int = '0;
  logic [7:0] model_frac = '0;
  bit write_seen = 1'b0;
  logic [8:0] last_write = '0;
  bit live_seen = 1'b0;

  // the pair and address of word w
  function automatic logic [1:0] pair_of(input logic [8:0] w);
    return w[1:0];
  endfunction

  function automatic logic [6:0] address_of(input logic [8:0] w);
    return w[8:2];
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      logic [8:0] w_write;
      logic [8:0] newer;
      logic [8:0] older;
      logic [8:0] word_delay;
      logic [3:0] expected_enable;
      int reads;

      check(!$isunknown({trim_taken, active_int, active_frac, read_enable, write_pair, live}),
            "a control output or the trim in force is unknown");
      check(trim_taken === (update && pend_valid),
            $sformatf("trim_taken %b with update %b and pend_valid %b", trim_taken, update, pend_valid));
      check(active_int === model_int && active_frac === model_frac,
            $sformatf("trim in force %0d/%0d, expected %0d/%0d", active_int, active_frac, model_int, model_frac));

      // one word a cycle, in turn over the pairs
      check($countones(write_pair) <= 1, $sformatf("write_pair %b writes more than one pair", write_pair));
      if (since_reset >= SETTLE) begin
        check($countones(write_pair) == 1, $sformatf("write_pair %b, no word written", write_pair));
      end
      for (int p = 0; p < 4; p++) begin
        if (write_pair[p] === 1'b1) begin
          w_write = {write_address, 2'(p)};
          if (write_seen) begin
            check(w_write == last_write + 9'd1, $sformatf("word %0d written after word %0d", w_write, last_write));
          end
          write_seen = 1'b1;
          last_write = w_write;
        end
        // no read meets a write of the same address
        check(!(read_enable[p] === 1'b1 && write_pair[p] === 1'b1 && read_address[p] === write_address),
              $sformatf("pair %0d reads address %0d while it writes it", p, write_address));
      end

      // reads under a steady trim
      if (since_reset >= SETTLE && since_change >= SETTLE && $countones(write_pair) == 1) begin
        word_delay = model_int[11:3];
        newer = last_write + 9'd1 - word_delay;
        older = last_write - word_delay;
        expected_enable = '0;
        reads = (word_delay == 0) ? 0 : (word_delay == 1) ? 1 : 2;
        if (word_delay >= 9'd1) expected_enable[pair_of(older)] = 1'b1;
        if (word_delay >= 9'd2) expected_enable[pair_of(newer)] = 1'b1;
        judged[reads]++;
        check($countones(read_enable) == reads,
              $sformatf("%0d pairs read at a trim of %0d samples, expected %0d (read_enable %b)",
                        $countones(read_enable), model_int, reads, read_enable));
        check(read_enable === expected_enable,
              $sformatf("read_enable %b at a trim of %0d samples with word %0d written, expected %b",
                        read_enable, model_int, last_write, expected_enable));
        if (word_delay >= 9'd1) begin
          check(read_address[pair_of(older)] === address_of(older),
                $sformatf("older word %0d read at address %0d of pair %0d", older, read_address[pair_of(older)],
                          pair_of(older)));
        end
        if (word_delay >= 9'd2) begin
          check(read_address[pair_of(newer)] === address_of(newer),
                $sformatf("newer word %0d read at address %0d of pair %0d", newer, read_address[pair_of(newer)],
                          pair_of(newer)));
        end
      end

      // the buffer is written once in full before the output carries samples
      if (live === 1'b1) live_seen = 1'b1;
      if (since_reset < FILL_CYCLES) check(live === 1'b0, "live before the buffer has been written in full");
      if (since_reset >= FILLED_BY) check(live === 1'b1, "not live once the buffer has been written in full");
      if (live_seen) check(live === 1'b1, "live fell without a reset");

      // the trim in force from the next cycle on
      since_reset++;
      since_change++;
      if (trim_taken === 1'b1) begin
        model_int = pend_int;
        model_frac = pend_frac;
        since_change = 0;
        taken_count++;
      end
    end
  end

  // pending trim as the register file holds it: set by a write, cleared by trim_taken; the strobe is random
  int strobe_percent = 20;
  int write_percent = 10;
  int large_percent = 20;

  function automatic logic [11:0] draw_trim();
    case (below(8))
      0: return 12'(below(8));
      1: return 12'(8 + below(8));
      2: return 12'(16 + below(16));
      3: return 12'(4088 + below(8));
      4: begin
        logic [11:0] edges [8] = '{12'd7, 12'd8, 12'd15, 12'd16, 12'd23, 12'd24, 12'd4095, 12'd0};
        return edges[below(8)];
      end
      default: return chance(large_percent) ? 12'(next_random()) : 12'(below(64));
    endcase
  endfunction

  bit driving = 1'b0;

  always @(posedge clk) begin
    if (rst || !driving) begin
      update <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      update <= chance(strobe_percent);
      if (chance(write_percent)) begin
        pend_valid <= 1'b1;
        pend_int <= draw_trim();
        pend_frac <= 8'(next_random());
      end else if (trim_taken === 1'b1) begin
        pend_valid <= 1'b0;
        // what a pending flag leaves behind is not a trim
        pend_int <= 12'(next_random());
        pend_frac <= 8'(next_random());
      end
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_for(input int n, input string why);
    stage = why;
    rst <= 1'b1;
    checking = 1'b0;
    cycles(n);
    rst <= 1'b0;
    since_reset = 0;
    since_change = 0;
    model_int = '0;
    model_frac = '0;
    write_seen = 1'b0;
    live_seen = 1'b0;
    // from the first cycle after the reset
    checking <= 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    $display("trims %0d", TRIMS);
    // from unknown, a reset of two cycles, the shortest
    reset_for(2, "reset from unknown");
    stage = "filling";
    cycles(FILLED_BY + 10);

    stage = "steady trims";
    driving = 1'b1;
    for (int i = 0; i < TRIMS; i++) begin
      strobe_percent = chance(50) ? 5 : 40;
      cycles(4 + below(30));
    end

    stage = "a strobe every cycle";
    strobe_percent = 100;
    write_percent = 50;
    cycles(500);
    strobe_percent = 20;
    write_percent = 10;

    // resets in the middle of traffic, then again until the buffer is full
    for (int i = 0; i < 6; i++) begin
      cycles(20 + below(50));
      reset_for(2 + below(3), "reset in traffic");
      stage = "traffic after a reset";
      cycles(FILLED_BY + 20);
    end

    $display("checks: %0d, %0d trims taken, steady cycles judged with 0, 1 and 2 pairs read: %0d, %0d, %0d",
             checks, taken_count, judged[0], judged[1], judged[2]);
    if (judged[0] < 1000 || judged[1] < 1000 || judged[2] < 1000) fail("too few steady cycles of some kind");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
