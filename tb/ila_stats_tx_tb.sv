module ila_stats_tx_tb;

  localparam int HALF_PERIOD = 5;
  localparam int BINS = 256;
  localparam int LAST_WORD = 128;
  localparam int CYCLE_LIMIT = 200000;
  localparam int MAX_REPORTS = 20;
  localparam int STEP_LIMIT = 5000;
  localparam int DONE_LIMIT = 4;
  localparam int LONG_TIMEOUT = 1000;
  localparam int FRAME_CYCLES = 256;
  localparam int WORD_SPACING = 2;

  // a ready_percent of RECEIVER makes the next chip behave as its receiver does: ready for the presentation two
  // cycles after each word it has seen, so every word after a taken one is taken at its first presentation
  localparam int RECEIVER = -1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;

  logic        link_enable = 1'b1;
  logic [31:0] timeout = 32'(LONG_TIMEOUT);
  logic        offering = 1'b0;
  logic        send_valid;
  logic [2:0]  send_chip = '0;
  logic [2:0]  send_hop = '0;
  logic [15:0] send_window = '0;
  logic [23:0] send_position = '0;
  logic [9:0]  send_start = '0;
  logic        send_take;
  logic        send_done;
  logic        send_withdraw;
  logic        send_older = 1'b0;
  logic [2:0]  frame_chip;
  logic        window_read;
  logic [7:0]  window_addr;
  logic [31:0] window_data = '0;
  logic [63:0] peer_tx_data;
  logic        peer_tx_valid;
  logic        peer_tx_last;
  logic        peer_tx_ready = 1'b0;

  ila_stats_tx dut (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .link_enable(link_enable),
    .timeout(timeout),
    .send_valid(send_valid),
    .send_chip(send_chip),
    .send_hop(send_hop),
    .send_window(send_window),
    .send_position(send_position),
    .send_start(send_start),
    .send_take(send_take),
    .send_done(send_done),
    .send_withdraw(send_withdraw),
    .frame_chip(frame_chip),
    .send_older(send_older),
    .window_read(window_read),
    .window_addr(window_addr),
    .window_data(window_data),
    .peer_tx_data(peer_tx_data),
    .peer_tx_valid(peer_tx_valid),
    .peer_tx_last(peer_tx_last),
    .peer_tx_ready(peer_tx_ready)
  );

  always #HALF_PERIOD clk = ~clk;

  // the slots drop an offer in the cycle of its take
  assign send_valid = offering && !send_take;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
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

  typedef struct packed {
    logic [2:0]  chip;
    logic [2:0]  hop;
    logic [15:0] window;
    logic [23:0] position;
    logic [9:0]  start;
  } header_t;

  // a frame as offered, with the link's behaviour while it is sent
  typedef struct {
    header_t header;
    int      limit;
    int      ready_percent;
    int      withhold_from;
    int      rewrite_wait;
    logic [31:0] rewrite_value;
    int      refuse_header;
    int      older_from;
  } plan_t;

  function automatic plan_t make_plan(input int limit, input int ready_percent, input int withhold_from);
    plan_t p;
    logic [63:0] draw;
    draw = next_random();
    p.header = {draw[2:0], draw[5:3], draw[21:6], draw[45:22], draw[55:46]};
    p.limit = limit;
    p.ready_percent = ready_percent;
    p.withhold_from = withhold_from;
    p.rewrite_wait = -1;
    p.rewrite_value = '0;
    p.refuse_header = 0;
    p.older_from = -1;
    return p;
  endfunction

  // the slots, the peer window macro and the next chip

  plan_t offered;
  plan_t frame;
  bit frame_open = 1'b0;
  bit frame_complete = 1'b0;
  logic [31:0] frame_bins [BINS];
  int taken_words = 0;
  int reads = 0;
  int progress_cycle = 0;
  int done_cycle = 0;
  int done_wait = 0;
  bit expect_take = 1'b0;

  int takes = 0;
  int frames_sent = 0;
  int frames_discarded = 0;
  int frames_cut = 0;
  int words_taken = 0;
  int taken_cycle = 0;
  int header_cycle = 0;
  bit next_awaited = 1'b0;
  bit word_seen = 1'b0;
  int frames_paced = 0;
  int frames_withdrawn = 0;
  int header_refusals = 0;
  int withdraw_judged = -1;

  function automatic logic [63:0] frame_word(input int index);
    if (index == 0) begin
      return {frame.header.chip, frame.header.hop + 3'd1, frame.header.window, frame.header.position,
              frame.header.start, 8'd0};
    end
    return {frame_bins[2 * index - 1], frame_bins[2 * index - 2]};
  endfunction

  task automatic randomize_offer_fields();
    logic [63:0] draw;
    draw = next_random();
    {send_chip, send_hop, send_window, send_position, send_start} <= draw[55:0];
  endtask

  always @(posedge clk) begin
    logic [63:0] draw;
    bit ready;
    if (rst) begin
      // a frame under way is lost with the reset
      if (frame_open) frames_cut++;
      frame_open = 1'b0;
      frame_complete = 1'b0;
    end else begin
      check(send_take === expect_take, $sformatf("send_take %b, expected %b", send_take, expect_take));

      // take
      if (send_take === 1'b1) begin
        takes++;
        check(offering === 1'b1 && !frame_open, $sformatf("frame taken with offer %b, frame open %b", offering,
                                                          frame_open));
        check(frame_chip === offered.header.chip, $sformatf("frame_chip %0d at the take of a frame of chip %0d",
                                                           frame_chip, offered.header.chip));
        frame = offered;
        frame_open = 1'b1;
        frame_complete = 1'b0;
        taken_words = 0;
        header_refusals = 0;
        reads = 0;
        if (frame.older_from == 0) send_older <= 1'b1;
        progress_cycle = cycle;
        for (int b = 0; b < BINS; b++) begin
          draw = next_random();
          frame_bins[b] = draw[63:32];
        end
        offering <= 1'b0;
        randomize_offer_fields();
      end

      // macro reads, in address order from 0
      if (window_read === 1'b1) begin
        check(frame_open && !frame_complete && int'(window_addr) == reads,
              $sformatf("read of address %0d, frame open %b, %0d reads before", window_addr, frame_open, reads));
        check(withdraw_judged < 0 || cycle <= withdraw_judged,
              $sformatf("read of address %0d %0d cycles after the header was withdrawn", window_addr,
                        cycle - withdraw_judged));
        reads++;
      end

      // link words
      if (peer_tx_valid === 1'b1) begin
        check(withdraw_judged < 0 || cycle <= withdraw_judged,
              $sformatf("word presented %0d cycles after the header was withdrawn", cycle - withdraw_judged));
        if (!frame_open || frame_complete) begin
          fail($sformatf("word %h shown with no frame to send", peer_tx_data));
        end else begin
          if (frame.ready_percent == RECEIVER && next_awaited) begin
            check(cycle - taken_cycle == WORD_SPACING,
                  $sformatf("word %0d presented %0d cycles after word %0d was taken, expected %0d", taken_words,
                            cycle - taken_cycle, taken_words - 1, WORD_SPACING));
          end
          next_awaited = 1'b0;
          check(peer_tx_data === frame_word(taken_words),
                $sformatf("word %0d of the frame of chip %0d window %0d is %h, expected %h", taken_words,
                          frame.header.chip, frame.header.window, peer_tx_data, frame_word(taken_words)));
          check(peer_tx_last === (taken_words == LAST_WORD),
                $sformatf("peer_tx_last %b on word %0d", peer_tx_last, taken_words));
          if (peer_tx_ready !== 1'b1 && taken_words == 0) header_refusals++;
          if (peer_tx_ready === 1'b1) begin
            words_taken++;
            progress_cycle = cycle;
            taken_cycle = cycle;
            next_awaited = (taken_words != LAST_WORD);
            if (taken_words == 0) header_cycle = cycle;
            if (taken_words == LAST_WORD) begin
              frame_complete = 1'b1;
              done_wait = 0;
              if (frame.ready_percent == RECEIVER) begin
                frames_paced++;
                check(cycle - header_cycle == FRAME_CYCLES,
                      $sformatf("last word taken %0d cycles after the header, expected %0d", cycle - header_cycle,
                                FRAME_CYCLES));
              end
            end
            taken_words++;
            if (frame.older_from > 0 && taken_words == frame.older_from) send_older <= 1'b1;
          end
        end
      end

      // withdrawal
      if (send_withdraw === 1'b1) begin
        send_older <= 1'b0;
        if (!frame_open) begin
          fail("send_withdraw with no frame open");
        end else begin
          frames_withdrawn++;
          check(!frame_complete && taken_words == 0 && frame.older_from == 0,
                $sformatf("frame withdrawn after %0d words taken, send_older from word %0d", taken_words,
                          frame.older_from));
        end
        frame_open = 1'b0;
        frame_complete = 1'b0;
      end

      // done
      if (send_done === 1'b1) begin
        done_cycle = cycle;
        send_older <= 1'b0;
        if (!frame_open) begin
          fail("send_done with no frame open");
        end else if (frame_complete) begin
          frames_sent++;
          check(frame.withhold_from < 0, "a frame that the link refused was sent whole");
          check(reads == BINS, $sformatf("%0d bins read for a frame", reads));
        end else begin
          frames_discarded++;
          check(frame.withhold_from >= 0 && taken_words >= frame.withhold_from,
                $sformatf("frame of chip %0d discarded after %0d words, the link took every word shown",
                          frame.header.chip, taken_words));
          if (frame.rewrite_wait < 0) begin
            check(cycle - progress_cycle >= frame.limit + 2 && cycle - progress_cycle <= frame.limit + 8,
                  $sformatf("frame discarded %0d cycles after the last word taken, timeout %0d",
                            cycle - progress_cycle, frame.limit));
          end
        end
        frame_open = 1'b0;
        frame_complete = 1'b0;
      end else if (frame_complete) begin
        done_wait++;
        check(done_wait <= DONE_LIMIT, "no send_done after the last word");
      end
    end

    // macro output, valid in the cycle after a read and random in any other
    draw = next_random();
    window_data <= (window_read === 1'b1) ? frame_bins[window_addr] : draw[31:0];

    ready = below(100) < (frame_open ? frame.ready_percent : 70);
    if (frame_open && frame.ready_percent == RECEIVER) ready = word_seen;
    if (frame_open && frame.withhold_from >= 0 && taken_words >= frame.withhold_from) ready = 1'b0;
    if (frame_open && taken_words == 0 && header_refusals < frame.refuse_header) ready = 1'b0;
    peer_tx_ready <= ready;
    word_seen = !rst && peer_tx_valid === 1'b1 && !(peer_tx_ready === 1'b1 && peer_tx_last === 1'b1);
  end

  // reference discard
  // A frame's wait counts from 0 in the cycle of send_take, and again from two cycles after each word taken at the
  // pins. A word refused at the pins is judged in the next cycle. With the wait at least TIMEOUT the frame is
  // discarded, so the word is not presented again and send_done follows two cycles later, and otherwise the word is
  // presented in the cycle after the judgement. A refused header that is not discarded is withdrawn instead when
  // send_older is high in the cycle of the judgement: nothing is presented in the next cycle, and send_withdraw
  // follows two cycles later.
  localparam int DISCARD_DELAY = 2;
  localparam int WITHDRAW_DELAY = 2;

  plan_t running;
  bit waiting = 1'b0;
  bit judged = 1'b0;
  int wait_from = 0;
  int present_due = -1;
  int discard_due = -1;
  int discard_wait = 0;
  logic [31:0] discard_limit;
  int rewrite_cycle = -1;
  bit header_waiting = 1'b0;
  int withdraw_due = -1;
  int refused_under_older = 0;

  always @(posedge clk) begin
    if (rst) begin
      waiting = 1'b0;
      judged = 1'b0;
      present_due = -1;
      discard_due = -1;
      withdraw_due = -1;
      withdraw_judged = -1;
    end else begin
      // outputs against the reference
      if (cycle == present_due) begin
        check(peer_tx_valid === 1'b1, $sformatf("refused word %0d not presented again, wait %0d under TIMEOUT %h",
                                                taken_words, cycle - 1 - wait_from, timeout));
      end
      if (cycle == discard_due - 1) begin
        check(peer_tx_valid !== 1'b1, $sformatf("word presented after the discard at wait %0d under TIMEOUT %h",
                                                discard_wait, discard_limit));
      end
      if (cycle == discard_due) begin
        check(send_done === 1'b1, $sformatf("frame not discarded at wait %0d under TIMEOUT %h", discard_wait,
                                            discard_limit));
      end else if (waiting) begin
        check(send_done !== 1'b1, $sformatf("frame discarded at wait %0d, TIMEOUT %h",
                                            cycle - DISCARD_DELAY - wait_from, timeout));
      end
      if (cycle == withdraw_due - 1) begin
        check(peer_tx_valid !== 1'b1, "header presented again after it was refused with send_older high");
      end
      if (cycle == withdraw_due) begin
        check(send_withdraw === 1'b1 && send_done !== 1'b1,
              $sformatf("header refused with send_older high, send_withdraw %b and send_done %b", send_withdraw,
                        send_done));
      end else begin
        check(send_withdraw !== 1'b1,
              $sformatf("send_withdraw with %0d words taken and no header refused under send_older", taken_words));
      end

      // judgement of the word refused in the cycle before
      if (judged) begin
        if (32'(cycle - wait_from) >= timeout) begin
          discard_due = cycle + DISCARD_DELAY;
          discard_wait = cycle - wait_from;
          discard_limit = timeout;
          waiting = 1'b0;
        end else if (header_waiting && send_older === 1'b1) begin
          withdraw_due = cycle + WITHDRAW_DELAY;
          withdraw_judged = cycle;
          waiting = 1'b0;
        end else begin
          if (send_older === 1'b1) refused_under_older++;
          present_due = cycle + 1;
        end
      end
      judged = waiting && peer_tx_valid === 1'b1 && peer_tx_ready !== 1'b1;

      // wait
      if (send_take === 1'b1) begin
        running = offered;
        timeout <= 32'(running.limit);
        waiting = 1'b1;
        header_waiting = 1'b1;
        wait_from = cycle;
        withdraw_judged = -1;
      end
      if (waiting && peer_tx_valid === 1'b1 && peer_tx_ready === 1'b1) begin
        header_waiting = 1'b0;
        wait_from = cycle + 2;
        if (peer_tx_last === 1'b1) waiting = 1'b0;
      end

      // TIMEOUT written for the judgement in the next cycle
      if (judged && running.rewrite_wait >= 0 && cycle + 1 - wait_from == running.rewrite_wait) begin
        timeout <= running.rewrite_value;
        rewrite_cycle = cycle + 1;
        running.rewrite_wait = -1;
      end
    end
  end

  // gated clock of the frame buffer
  // The state is followed from the ports, a frame being open from its send_take to the cycle before its
  // send_done. An edge taken at the rise of clk is judged at the fall against the cycle before the rise.
  int frame_edges = 0;
  int edges_judged = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int scan_cycles = 0;
  int offers = 0;
  int offer_edges = 0;
  int last_bins = 0;
  int last_bin_edges = 0;
  int finish_returns = 0;
  int finish_edges = 0;

  always @(posedge dut.frame_clk) frame_edges++;

  bit busy_before = 1'b0;
  bit due = 1'b0;
  logic [7:0] due_addr = '0;

  bit edge_scan;
  bit edge_reset;
  bit edge_allowed;
  bit edge_offer;
  bit edge_due;
  logic [7:0] edge_addr;
  bit edge_last_bin;

  always @(posedge clk) begin
    bit busy;
    busy = (send_take === 1'b1 || busy_before) && send_done !== 1'b1 && send_withdraw !== 1'b1;
    edge_scan = test_en;
    edge_reset = rst;
    edge_allowed = !rst && (busy || send_valid === 1'b1);
    edge_offer = !rst && !busy && send_valid === 1'b1;
    edge_due = !rst && due;
    edge_addr = due_addr;
    edge_last_bin = edge_due && edge_addr == 8'd255;
    expect_take <= edge_offer;

    busy_before = !rst && busy;
    due = !rst && window_read === 1'b1;
    due_addr = window_addr;
  end

  always @(negedge clk) begin
    int seen;
    seen = frame_edges - edges_judged;
    edges_judged = frame_edges;
    if (edge_scan) begin
      scan_cycles++;
      scan_edges += seen;
      if (seen != 1) fail($sformatf("%0d frame clock edges in a scan shift cycle, expected 1", seen));
    end else begin
      if (edge_reset) reset_edges += seen;
      if (seen > 1) fail($sformatf("%0d frame clock edges in one cycle", seen));
      if (seen > 0 && !edge_allowed) fail($sformatf("frame clock edge with rst %b, in IDLE and no offer", edge_reset));
      if (edge_offer) begin
        offers++;
        offer_edges += seen;
        if (seen == 0) fail("no frame clock edge for the header in the cycle of the offer");
      end
      if (edge_due && seen == 0) fail($sformatf("no frame clock edge for the bin read from address %0d", edge_addr));
      if (edge_last_bin) begin
        last_bins++;
        last_bin_edges += seen;
      end
      // send_done follows FINISH, so a read returning now returned in FINISH
      if (edge_due && send_done === 1'b1) begin
        finish_returns++;
        finish_edges += seen;
      end
    end
  end

  // sequence

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // offers a frame and waits for its take
  task automatic offer(input plan_t p);
    offered = p;
    {send_chip, send_hop, send_window, send_position, send_start} <= p.header;
    offering <= 1'b1;
    @(posedge clk);
    for (int waited = 0; offering === 1'b1 && waited < STEP_LIMIT; waited++) @(posedge clk);
    check(offering === 1'b0, "offer not taken");
  endtask

  task automatic wait_done();
    for (int waited = 0; frame_open && waited < STEP_LIMIT; waited++) @(posedge clk);
    check(!frame_open, "frame not done");
  endtask

  task automatic send(input plan_t p, input int gap);
    offer(p);
    wait_done();
    cycles(gap);
  endtask

  // A frame whose link refuses every word from withhold_from on, under TIMEOUT first from the take and second from
  // the judgement at wait at on (at below 0 for none). It must be discarded at wait expected.
  task automatic discard_case(input string name, input int withhold_from, input logic [31:0] first, input int at,
                              input logic [31:0] second, input int expected);
    plan_t p;
    stage = name;
    p = make_plan(int'(first), 100, withhold_from);
    p.rewrite_wait = at;
    p.rewrite_value = second;
    rewrite_cycle = -1;
    offer(p);
    for (int waited = 0; frame_open && waited < expected + STEP_LIMIT; waited++) @(posedge clk);
    check(!frame_open, "frame not done");
    check(at < 0 || rewrite_cycle >= 0, $sformatf("no refused word judged at wait %0d for the TIMEOUT write", at));
    check(done_cycle - DISCARD_DELAY - wait_from == expected,
          $sformatf("frame discarded at wait %0d, expected %0d", done_cycle - DISCARD_DELAY - wait_from, expected));
    cycles(3);
  endtask

  // A header refused once while send_older is high is withdrawn. The older frame is offered either after the
  // withdrawal or standing through it, so that it is taken in the first cycle the sender is idle, and the withdrawn
  // frame is offered again after it.
  task automatic withdraw_case(input string name, input int limit, input bit standing);
    plan_t p;
    plan_t older;
    int withdrawn_before;
    stage = name;
    withdrawn_before = frames_withdrawn;
    p = make_plan(limit, 100, -1);
    p.refuse_header = 1;
    p.older_from = 0;
    older = make_plan(LONG_TIMEOUT, 70, -1);
    offer(p);
    if (standing) begin
      offered = older;
      {send_chip, send_hop, send_window, send_position, send_start} <= older.header;
      offering <= 1'b1;
      @(posedge clk);
      for (int waited = 0; offering === 1'b1 && waited < STEP_LIMIT; waited++) @(posedge clk);
      check(offering === 1'b0, "older frame not taken");
      check(frames_withdrawn == withdrawn_before + 1, "older frame taken with no withdrawal");
      wait_done();
      cycles(3);
    end else begin
      wait_done();
      check(frames_withdrawn == withdrawn_before + 1, $sformatf("header with limit %0d not withdrawn", limit));
      cycles(2);
      send(older, 3);
    end
    p.refuse_header = 0;
    p.older_from = -1;
    p.limit = LONG_TIMEOUT;
    send(p, 3);
  endtask

  task automatic reset_for(input int n);
    rst <= 1'b1;
    cycles(n);
    rst <= 1'b0;
  endtask

  task automatic scan_shift(input int n, input logic in_reset);
    stage = "scan shift";
    rst <= in_reset;
    test_en <= 1'b1;
    cycles(n);
    test_en <= 1'b0;
    rst <= 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    randomize_offer_fields();
    reset_for(3);
    cycles(4);

    stage = "frames";
    for (int i = 0; i < 4; i++) send(make_plan(LONG_TIMEOUT, 70, -1), below(6));

    // the next offer stands while a frame is on the link, so the sender takes it in the cycle of send_done
    stage = "frames back to back";
    for (int i = 0; i < 4; i++) offer(make_plan(LONG_TIMEOUT, 70, -1));
    wait_done();
    cycles(3);

    stage = "slow link";
    send(make_plan(LONG_TIMEOUT, 15, -1), 3);

    // A header refused under a short timeout is discarded while the first reads are in flight, so that up to a
    // timeout of 6 a read issued in the cycle of the discard returns in FINISH.
    stage = "discards at the header";
    for (int limit = 0; limit <= 8; limit++) send(make_plan(limit, 100, 0), below(4));

    stage = "discards in a frame";
    send(make_plan(1, 100, 40), 3);
    send(make_plan(30, 100, 100), 3);
    send(make_plan(LONG_TIMEOUT, 70, -1), 3);

    // the reset cuts a frame, and the next offer stands through the reset
    stage = "reset during a frame";
    offer(make_plan(LONG_TIMEOUT, 70, -1));
    cycles(60);
    offered = make_plan(LONG_TIMEOUT, 70, -1);
    {send_chip, send_hop, send_window, send_position, send_start} <= offered.header;
    offering <= 1'b1;
    reset_for(4);
    stage = "frames after a reset";
    for (int waited = 0; offering === 1'b1 && waited < STEP_LIMIT; waited++) @(posedge clk);
    wait_done();
    cycles(3);

    scan_shift(4, 1'b1);
    scan_shift(4, 1'b0);
    stage = "frames after scan shift";
    cycles(2);
    send(make_plan(LONG_TIMEOUT, 70, -1), 3);
    send(make_plan(LONG_TIMEOUT, 50, -1), 3);

    // TIMEOUT written while a word waits. A header is judged at even waits and a bin word at odd ones.
    discard_case("TIMEOUT lowered below the wait", 20, LONG_TIMEOUT, 101, 'h40, 101);
    discard_case("TIMEOUT lowered to the wait", 0, 'hffff_ffff, 'h100, 'h100, 'h100);
    discard_case("TIMEOUT raised at the old value", 50, 'hff, 'hff, 'h101, 'h101);
    discard_case("TIMEOUT of 0x100", 0, 'h100, -1, 'h0, 'h100);
    discard_case("TIMEOUT above 2^24 lowered to the wait", 10, 'h0100_0001, 'h201, 'h201, 'h201);
    discard_case("TIMEOUT 0x00ffffff lowered to the wait of the last word", 128, 'h00ff_ffff, 'h2ff, 'h2ff, 'h2ff);
    discard_case("TIMEOUT raised at the old value 0xfffe", 0, 'hfffe, 'hfffe, 'h1_0000, 'h1_0000);
    stage = "frames after discards";
    send(make_plan(LONG_TIMEOUT, 70, -1), 3);

    stage = "frames to a receiving chip";
    for (int i = 0; i < 3; i++) send(make_plan(LONG_TIMEOUT, RECEIVER, -1), below(6));
    for (int i = 0; i < 3; i++) offer(make_plan(LONG_TIMEOUT, RECEIVER, -1));
    wait_done();
    cycles(3);

    // withdrawals
    withdraw_case("header withdrawn, older frame offered after", LONG_TIMEOUT, 1'b0);
    withdraw_case("header withdrawn, older frame offered through it", LONG_TIMEOUT, 1'b1);
    withdraw_case("header withdrawn at wait 2 under TIMEOUT 3", 3, 1'b1);

    stage = "older frame waiting during the bins";
    begin
      plan_t p;
      int withdrawn_before;
      int refused_before;
      withdrawn_before = frames_withdrawn;
      refused_before = refused_under_older;
      p = make_plan(LONG_TIMEOUT, 50, -1);
      p.older_from = 3;
      send(p, 3);
      check(frames_withdrawn == withdrawn_before && refused_under_older > refused_before,
            $sformatf("%0d withdrawals, %0d bin words refused under send_older", frames_withdrawn - withdrawn_before,
                      refused_under_older - refused_before));
    end

    // The first judgement of a header comes at wait 2, so up to a TIMEOUT of 2 the discard comes first
    stage = "discard before a withdrawal";
    for (int limit = 0; limit <= 2; limit++) begin
      plan_t p;
      int withdrawn_before;
      int discarded_before;
      withdrawn_before = frames_withdrawn;
      discarded_before = frames_discarded;
      p = make_plan(limit, 100, 0);
      p.older_from = 0;
      send(p, 3);
      check(frames_withdrawn == withdrawn_before && frames_discarded == discarded_before + 1,
            $sformatf("header refused under TIMEOUT %0d with send_older high: %0d withdrawn, %0d discarded", limit,
                      frames_withdrawn - withdrawn_before, frames_discarded - discarded_before));
    end

    stage = "header refused with no older frame";
    for (int refusals = 1; refusals <= 2; refusals++) begin
      plan_t p;
      p = make_plan(LONG_TIMEOUT, 100, -1);
      p.refuse_header = refusals;
      send(p, 3);
      check(header_refusals == refusals, $sformatf("header refused %0d times, expected %0d", header_refusals,
                                                   refusals));
    end

    check(frames_sent == 29 && frames_discarded == 21 && frames_cut == 1 && frames_withdrawn == 3,
          $sformatf("%0d frames sent, %0d discarded, %0d cut and %0d withdrawn, expected 29, 21, 1 and 3",
                    frames_sent, frames_discarded, frames_cut, frames_withdrawn));
    check(frames_paced == 6, $sformatf("%0d frames to a receiving chip complete, expected 6", frames_paced));
    check(reset_edges == 0, $sformatf("%0d frame clock edges while rst was high", reset_edges));
    check(scan_edges == scan_cycles && scan_cycles == 8,
          $sformatf("%0d frame clock edges in %0d scan shift cycles", scan_edges, scan_cycles));
    check(offers == takes && offer_edges == offers, $sformatf("%0d offers clocked of %0d, %0d takes", offer_edges,
                                                              offers, takes));
    check(last_bin_edges == last_bins && last_bins >= frames_sent,
          $sformatf("%0d last bins clocked of %0d, %0d frames sent", last_bin_edges, last_bins, frames_sent));
    check(finish_returns >= 7 && finish_edges == finish_returns,
          $sformatf("%0d reads returned in FINISH, %0d clocked", finish_returns, finish_edges));
    $display("gated clock: %0d edges, %0d of %0d offers, %0d of %0d last bins, %0d of %0d reads returned in FINISH",
             frame_edges, offer_edges, offers, last_bin_edges, last_bins, finish_edges, finish_returns);
    $display("gated clock: %0d edges in reset, %0d in %0d scan shift cycles", reset_edges, scan_edges, scan_cycles);
    $display("checks: %0d, %0d frames sent, %0d discarded, %0d cut by a reset, %0d words taken, %0d cycles", checks,
             frames_sent, frames_discarded, frames_cut, words_taken, cycle);
    $display("checks: %0d frames to a receiving chip with word spacing and frame length checked", frames_paced);
    $display("checks: %0d headers withdrawn, %0d bin words refused under send_older", frames_withdrawn,
             refused_under_older);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
