module ila_stats_slots_tb;

  localparam int HALF_PERIOD = 5;
  localparam int CHIP = 1;
  localparam int COUNT = 3;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int MAX_REPORTS = 20;
  localparam int STEP_LIMIT = 2000;
  localparam logic [31:0] TIMEOUT = 32'd100000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;

  logic [2:0]  chip_number = 3'(CHIP);
  logic [2:0]  chip_count_m1 = 3'(COUNT - 1);
  logic [31:0] timeout = TIMEOUT;
  logic        own_ready = 1'b0;
  logic [23:0] own_position = '0;
  logic [9:0]  own_start = '0;
  logic        own_taken;
  logic        own_slot_free;
  logic [7:0]  slot_free;
  logic        claim = 1'b0;
  logic        release_slot = 1'b0;
  logic        store = 1'b0;
  logic [2:0]  frame_chip = '0;
  logic [2:0]  frame_hop = '0;
  logic [15:0] frame_window = '0;
  logic [23:0] frame_position = '0;
  logic [9:0]  frame_start = '0;
  logic        send_valid;
  logic [2:0]  send_chip;
  logic [2:0]  send_hop;
  logic [15:0] send_window;
  logic [23:0] send_position;
  logic [9:0]  send_start;
  logic        send_take = 1'b0;
  logic        send_done = 1'b0;
  logic        send_withdraw = 1'b0;
  logic [2:0]  sending_chip = '0;
  logic        send_older;
  logic        solve_start;
  logic [2:0]  solve_chip = '0;
  logic [23:0] solve_position;
  logic        solve_done = 1'b0;
  logic [11:0] solve_int = '0;
  logic [7:0]  solve_frac = '0;
  logic        solve_rejected = 1'b0;
  logic        solved_valid;
  logic [15:0] solved_window;
  logic [11:0] solved_int;
  logic [7:0]  solved_frac;
  logic        solved_rejected;
  logic        solved_timed_out;
  logic [15:0] window_number;

  ila_stats_slots dut (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .timeout(timeout),
    .own_ready(own_ready),
    .own_position(own_position),
    .own_start(own_start),
    .own_taken(own_taken),
    .own_slot_free(own_slot_free),
    .slot_free(slot_free),
    .claim(claim),
    .release_slot(release_slot),
    .store(store),
    .frame_chip(frame_chip),
    .frame_hop(frame_hop),
    .frame_window(frame_window),
    .frame_position(frame_position),
    .frame_start(frame_start),
    .send_valid(send_valid),
    .send_chip(send_chip),
    .send_hop(send_hop),
    .send_window(send_window),
    .send_position(send_position),
    .send_start(send_start),
    .send_take(send_take),
    .send_done(send_done),
    .send_withdraw(send_withdraw),
    .sending_chip(sending_chip),
    .send_older(send_older),
    .solve_start(solve_start),
    .solve_chip(solve_chip),
    .solve_position(solve_position),
    .solve_done(solve_done),
    .solve_int(solve_int),
    .solve_frac(solve_frac),
    .solve_rejected(solve_rejected),
    .solved_valid(solved_valid),
    .solved_window(solved_window),
    .solved_int(solved_int),
    .solved_frac(solved_frac),
    .solved_rejected(solved_rejected),
    .solved_timed_out(solved_timed_out),
    .window_number(window_number)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int solved_count = 0;
  int sent_count = 0;
  int resets = 0;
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

  localparam logic [63:0] RANDOM_BASE = 64'hBF58_476D_1CE4_E5B9;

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

  // a header, as the receiver and the transmitter see it
  typedef struct packed {
    logic [2:0]  chip;
    logic [2:0]  hop;
    logic [15:0] window;
    logic [23:0] position;
    logic [9:0]  start;
  } header_t;

  function automatic header_t make_header(input int chip, input int hop, input int window);
    header_t h;
    h.chip = 3'(chip);
    h.hop = 3'(hop);
    h.window = 16'(window);
    h.position = 24'(32'd200000 + 32'(below(60000)));
    h.start = 10'(below(769));
    return h;
  endfunction

  // the positions of the windows' sets, as the headers carry them
  logic [23:0] position_of [int];

  // frames expected at the transmitter, each once, by {window, chip}, and those that must not leave
  header_t expected_send [int];
  bit never_send [int];

  function automatic int key(input logic [15:0] window, input logic [2:0] chip);
    return int'(window) * 8 + int'(chip);
  endfunction

  // checks that need no scenario
  bit checking = 1'b0;
  bit after_reset = 1'b0;
  int since_reset = 0;
  int solved_window_expected = -1;
  logic [11:0] expected_int;
  logic [7:0] expected_frac;
  logic expected_rejected;

  always @(posedge clk) begin
    if (checking) begin
      check(!$isunknown({own_taken, own_slot_free, slot_free, send_valid, solve_start, solved_valid,
                         solved_timed_out}), "a control output is unknown");
      if (after_reset && since_reset < 2) begin
        check(slot_free === 8'hff && own_slot_free === 1'b1,
              $sformatf("%0d cycles after a reset, slot_free %b and own_slot_free %b, expected every slot free",
                        since_reset, slot_free, own_slot_free));
        check(send_valid === 1'b0 && solve_start === 1'b0 && solved_valid === 1'b0 && solved_timed_out === 1'b0
              && own_taken === 1'b0,
              $sformatf("%0d cycles after reset: send_valid %b, solve_start %b, solved %b, timed out %b, own_taken %b",
                        since_reset, send_valid, solve_start, solved_valid, solved_timed_out, own_taken));
        check(window_number === 16'd0, $sformatf("window number %h after a reset", window_number));
      end
      since_reset++;

      // The own slot is released a cycle after a window closes at the earliest, because the comparisons trail the
      // change of number by a cycle.
      if (solved_valid === 1'b1 || solved_timed_out === 1'b1) begin
        check(own_slot_free === 1'b0, $sformatf("own slot free in the cycle in which window %0d closed",
                                                solved_window));
      end
      if (solved_valid === 1'b1) begin
        solved_count++;
        check(int'(solved_window) == solved_window_expected,
              $sformatf("window %0d solved, expected %0d", solved_window, solved_window_expected));
        check(solved_int === expected_int && solved_frac === expected_frac && solved_rejected === expected_rejected,
              $sformatf("solved %0d/%0d rejected %b, expected %0d/%0d %b", solved_int, solved_frac,
                        solved_rejected, expected_int, expected_frac, expected_rejected));
      end
    end
  end

  // reference time-outs, counted at the ports
  // A window counts from 0 in the cycle in which own_taken is high, and solved_timed_out follows two cycles after the
  // first cycle whose count is at least TIMEOUT. The wait for a window number counts from the first cycle after a
  // reset with own_ready high, and the own frame is taken three cycles after the wait reaches TIMEOUT. The cases keep
  // the slots idle around a time-out, because a slot change in the cycles before it holds it back.
  localparam int TIMED_OUT_DELAY = 2;
  localparam int NUMBER_DELAY = 3;

  // catch-up and the transmit order
  // A frame of a newer window stored while the own window is open and its set incomplete closes that window
  // CATCH_UP_DELAY cycles after the store, once the table has been quiet for three cycles. Each further step takes
  // STEP_CYCLES, one more for each frame taken by the transmitter on the way. send_older follows a change of the
  // slots by OLDER_DELAY cycles.
  localparam int CATCH_UP_DELAY = 5;
  localparam int STEP_CYCLES = 4;
  localparam int OLDER_DELAY = 3;

  bit window_open = 1'b0;
  int window_from = 0;
  logic [15:0] open_window = '0;
  int timed_out_due = -1;
  logic [31:0] timed_out_limit;
  int timed_out_count = 0;
  bit numbering = 1'b1;
  int number_from = -1;
  int number_due = -1;

  bit          model_held [8];
  bit          model_pending [8];
  bit          model_sending [8];
  logic [15:0] model_window [8];
  logic [15:0] model_base = '0;
  bit          model_solving = 1'b0;
  int catch_up_due = -1;
  logic [15:0] catch_up_window;
  int catch_up_closes = 0;
  int catch_up_steps = 0;
  int walk_steps = 0;
  int walk_until = -1;
  int last_store_cycle = -1;
  bit older_expected = 1'b0;
  logic [28:0] older_inputs = '0;
  int older_settled = 0;
  int older_high_checks = 0;
  int older_low_checks = 0;

  // serial distance of a frame of window v from chip from the open window. A frame 16384 to 49152 windows ahead is
  // far, and then newer only from a lower chip number.
  function automatic int serial_distance(input logic [15:0] v, input logic [2:0] chip);
    logic [15:0] d;
    d = v - model_base;
    if (d >= 16'h4000 && d <= 16'hc000) return (int'(chip) < CHIP) ? 32768 : -32768;
    return int'($signed(d));
  endfunction

  // the transmit order clamps the distance to 16 windows either side of the open one
  function automatic int order_of(input int slot);
    int d;
    d = serial_distance(model_window[slot], 3'(slot));
    return (d > 15) ? 15 : (d < -16) ? -16 : d;
  endfunction

  function automatic bit newer_held();
    for (int s = 0; s < 8; s++) begin
      if (model_held[s] && s != CHIP && serial_distance(model_window[s], 3'(s)) > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit set_complete();
    for (int s = 0; s < COUNT; s++) begin
      if (!model_held[s] || model_window[s] != model_base) return 1'b0;
    end
    return 1'b1;
  endfunction

  // one step a window number until no held frame of another chip is newer. Frames held on both sides of the range
  // can keep a chip behind for good, so the walk stops after a full turn of the numbers.
  function automatic void walk();
    walk_steps = 0;
    while (newer_held()) begin
      model_base++;
      walk_steps++;
      if (walk_steps == 65536) begin
        fail("catch-up with no end, frames held on both sides of the window number");
        break;
      end
    end
    catch_up_steps += walk_steps;
    if (walk_steps > 0) walk_until = cycle + STEP_CYCLES * (walk_steps + 2);
  endfunction

  always @(posedge clk) begin
    bit walk_due;
    logic [7:0] eligible;
    logic [28:0] inputs;
    if (rst) begin
      window_open = 1'b0;
      timed_out_due = -1;
      numbering = 1'b1;
      number_from = -1;
      number_due = -1;
      model_base = '0;
      model_solving = 1'b0;
      catch_up_due = -1;
      for (int s = 0; s < 8; s++) begin
        model_held[s] = 1'b0;
        model_pending[s] = 1'b0;
        model_sending[s] = 1'b0;
      end
    end else begin
      // outputs against the reference
      if (checking) begin
        if (timed_out_due == cycle) begin
          check(solved_timed_out === 1'b1 && solved_window === open_window,
                $sformatf("window %0d not timed out at count %0d under TIMEOUT %h, solved_timed_out %b window %0d",
                          open_window, cycle - window_from - TIMED_OUT_DELAY, timed_out_limit, solved_timed_out,
                          solved_window));
        end else if (catch_up_due == cycle) begin
          check(solved_timed_out === 1'b1 && solved_window === catch_up_window,
                $sformatf("window %0d not closed %0d cycles after a newer frame was stored, timed out %b window %0d",
                          catch_up_window, CATCH_UP_DELAY, solved_timed_out, solved_window));
        end else begin
          check(solved_timed_out !== 1'b1,
                $sformatf("window timed out at count %0d, TIMEOUT %h", cycle - window_from - TIMED_OUT_DELAY,
                          timeout));
        end
        if (number_due >= 0) begin
          check(own_taken === (cycle == number_due) && (cycle != number_due || window_number === 16'd0),
                $sformatf("own_taken %b window %0d at wait %0d, the wait for a number ended at wait %0d",
                          own_taken, window_number, cycle - number_from, number_due - number_from - NUMBER_DELAY));
        end else if (numbering) begin
          check(own_taken !== 1'b1, $sformatf("own frame taken at wait %0d with no window number, TIMEOUT %h",
                                              cycle - number_from, timeout));
        end
        if (own_taken === 1'b1) begin
          check(window_number === model_base, $sformatf("own frame numbered %0d, expected %0d", window_number,
                                                        model_base));
        end
      end
      if (solved_timed_out === 1'b1) timed_out_count++;
      if (timed_out_due == cycle || solved_timed_out === 1'b1 || solved_valid === 1'b1) begin
        window_open = 1'b0;
        timed_out_due = -1;
      end
      if (catch_up_due == cycle || solved_timed_out === 1'b1) catch_up_due = -1;
      if (number_due == cycle) number_due = -1;

      // window count
      if (own_taken === 1'b1) begin
        window_open = 1'b1;
        window_from = cycle;
        open_window = window_number;
      end
      if (window_open && timed_out_due < 0 && 32'(cycle - window_from) >= timeout) begin
        timed_out_due = cycle + TIMED_OUT_DELAY;
        timed_out_limit = timeout;
      end

      // slots
      walk_due = 1'b0;
      if (claim === 1'b1) begin
        model_window[frame_chip] = frame_window;
        model_pending[frame_chip] = int'(frame_hop) < COUNT - 1;
        model_held[frame_chip] = 1'b0;
        model_sending[frame_chip] = 1'b0;
      end
      if (store === 1'b1) begin
        model_held[frame_chip] = 1'b1;
        last_store_cycle = cycle;
        if (numbering) begin
          model_base = frame_window + 16'd1;
        end else if (serial_distance(frame_window, frame_chip) > 0 && catch_up_due < 0) begin
          // with the set complete the solver closes the window first
          if (window_open && !model_solving && !set_complete()) begin
            catch_up_due = cycle + CATCH_UP_DELAY;
            catch_up_window = model_base;
            catch_up_closes++;
            catch_up_steps++;
          end else if (!window_open) begin
            walk_due = 1'b1;
          end
        end
      end
      if (own_taken === 1'b1) begin
        model_held[CHIP] = 1'b1;
        model_pending[CHIP] = COUNT > 1;
        model_sending[CHIP] = 1'b0;
        model_window[CHIP] = model_base;
      end
      if (send_take === 1'b1) begin
        model_pending[sending_chip] = 1'b0;
        model_sending[sending_chip] = 1'b1;
      end
      if (send_done === 1'b1) model_sending[sending_chip] = 1'b0;
      if (send_withdraw === 1'b1) begin
        model_pending[sending_chip] = 1'b1;
        model_sending[sending_chip] = 1'b0;
      end
      if (solve_start === 1'b1) model_solving = 1'b1;
      if (solved_valid === 1'b1 || solved_timed_out === 1'b1) begin
        model_solving = 1'b0;
        model_base = solved_window + 16'd1;
        walk_due = 1'b1;
      end
      for (int s = 0; s < 8; s++) begin
        if (model_held[s] && !model_pending[s] && !model_sending[s]
            && (serial_distance(model_window[s], 3'(s)) < 0 || (s == CHIP && !window_open))) begin
          model_held[s] = 1'b0;
        end
      end
      if (walk_due) walk();

      // send_older, against the frame under way, once the slots have been unchanged for OLDER_DELAY cycles
      older_expected = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (model_sending[sending_chip] && model_held[s] && model_pending[s]
            && order_of(s) < order_of(sending_chip)) begin
          older_expected = 1'b1;
        end
      end
      for (int s = 0; s < 8; s++) eligible[s] = model_held[s] && model_pending[s];
      inputs = {older_expected, model_sending[sending_chip], sending_chip, model_base, eligible};
      older_settled = (inputs == older_inputs) ? older_settled + 1 : 0;
      older_inputs = inputs;
      if (checking && model_sending[sending_chip] && older_settled >= OLDER_DELAY && cycle > walk_until) begin
        if (older_expected) older_high_checks++;
        else older_low_checks++;
        check(send_older === older_expected,
              $sformatf("send_older %b while chip %0d window %0d is sent, expected %b", send_older, sending_chip,
                        model_window[sending_chip], older_expected));
      end

      // wait for a window number
      if (numbering && store === 1'b1) begin
        numbering = 1'b0;
      end else if (numbering && own_ready === 1'b1) begin
        if (number_from < 0) number_from = cycle;
        if (32'(cycle - number_from) >= timeout) begin
          number_due = cycle + NUMBER_DELAY;
          numbering = 1'b0;
        end
      end
    end
  end

  // transmitter: takes an offered frame, and it leaves a few cycles later
  // With tx_hold set the frame stays under way, and tx_withdraw hands it back to the slots as the sender does when
  // its header was refused and an older frame waits.
  bit tx_busy = 1'b0;
  int tx_countdown = 0;
  bit tx_hold = 1'b0;
  bit tx_withdraw = 1'b0;
  bit tx_expected = 1'b0;
  header_t tx_frame;
  int tx_key;
  int take_order [$];
  int withdrawn_count = 0;

  always @(posedge clk) begin
    send_take <= 1'b0;
    send_done <= 1'b0;
    send_withdraw <= 1'b0;
    if (rst) begin
      tx_busy = 1'b0;
      tx_withdraw = 1'b0;
    end else if (tx_busy && tx_withdraw) begin
      send_withdraw <= 1'b1;
      tx_busy = 1'b0;
      tx_withdraw = 1'b0;
      withdrawn_count++;
      if (tx_expected) expected_send[tx_key] = tx_frame;
    end else if (tx_busy) begin
      if (!tx_hold) tx_countdown--;
      if (tx_countdown == 0) begin
        send_done <= 1'b1;
        tx_busy = 1'b0;
      end
    end else if (send_valid === 1'b1 && !send_take) begin
      int k;
      k = key(send_window, send_chip);
      send_take <= 1'b1;
      sending_chip <= send_chip;
      sent_count++;
      take_order.push_back(k);
      tx_key = k;
      tx_expected = 1'b0;
      if (checking) begin
        if (never_send.exists(k)) begin
          fail($sformatf("frame of chip %0d window %0d forwarded with hop %0d, which needs no forwarding",
                         send_chip, send_window, send_hop));
        end else if (!expected_send.exists(k)) begin
          fail($sformatf("frame of chip %0d window %0d sent, not expected or sent before", send_chip, send_window));
        end else begin
          header_t e;
          e = expected_send[k];
          tx_frame = e;
          tx_expected = 1'b1;
          check(send_hop === e.hop && send_position === e.position && send_start === e.start,
                $sformatf("frame of chip %0d window %0d sent with hop %0d position %0d start %0d, expected %0d %0d %0d",
                          send_chip, send_window, send_hop, send_position, send_start, e.hop, e.position,
                          e.start));
          expected_send.delete(k);
        end
      end
      tx_busy = 1'b1;
      tx_countdown = 4 + below(20);
    end
  end

  // solver: reads chips 0 to count - 1, then its own, and answers solve_wait cycles after the last read
  bit solving = 1'b0;
  int solve_step = 0;
  int solve_wait = 0;
  int answer_wait = 0;
  logic [23:0] latest;
  logic [23:0] earliest;
  logic [23:0] own;

  always @(posedge clk) begin
    solve_done <= 1'b0;
    if (rst) begin
      solving = 1'b0;
    end else if (solving) begin
      // the position of the chip read in this cycle
      if (solve_step < COUNT) begin
        logic [23:0] p;
        p = solve_position;
        if (checking && position_of.exists(key(16'(solved_window_expected), solve_chip))) begin
          check(p === position_of[key(16'(solved_window_expected), solve_chip)],
                $sformatf("solver reads position %0d for chip %0d, expected %0d", p, solve_chip,
                          position_of[key(16'(solved_window_expected), solve_chip)]));
        end
        if (solve_step == 0 || p > latest) latest = p;
        if (solve_step == 0 || p < earliest) earliest = p;
        if (int'(solve_chip) == CHIP) own = p;
        solve_step++;
        if (solve_step < COUNT) begin
          solve_chip <= 3'(solve_step);
        end else begin
          logic [23:0] trim;
          trim = latest - own;
          expected_rejected = (latest - earliest) > 24'hfffff;
          expected_int = expected_rejected ? 12'd0 : trim[19:8];
          expected_frac = expected_rejected ? 8'd0 : trim[7:0];
          answer_wait = solve_wait;
        end
      end else begin
        answer_wait--;
      end
      if (solve_step == COUNT && answer_wait == 0) begin
        solve_int <= expected_int;
        solve_frac <= expected_frac;
        solve_rejected <= expected_rejected;
        solve_done <= 1'b1;
        solving = 1'b0;
      end
    end else if (solve_start === 1'b1) begin
      solving = 1'b1;
      solve_step = 0;
      solve_chip <= 3'd0;
    end
  end

  // gated clock of the headers
  // An edge is taken at the rise of clk and judged at the fall, against the claim and reset that stood before the
  // rise and own_taken after it, which is high exactly when the slots took the own frame in the cycle before.
  int header_edges = 0;
  int edges_judged = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int scan_cycles = 0;
  int claim_edges = 0;
  int own_edges = 0;
  int first_claims = 0;

  always @(posedge dut.header_clk) header_edges++;

  bit edge_scan;
  bit edge_reset;
  bit edge_claim;
  bit edge_first;
  bit reset_before = 1'b1;

  always @(posedge clk) begin
    edge_scan = test_en;
    edge_reset = rst;
    edge_claim = claim;
    edge_first = !rst && reset_before && claim;
    reset_before = rst;
  end

  always @(negedge clk) begin
    int seen;
    bit own;
    bit allowed;
    seen = header_edges - edges_judged;
    edges_judged = header_edges;
    own = !edge_reset && own_taken === 1'b1;
    allowed = !edge_reset && (edge_claim || own);
    if (edge_scan) begin
      scan_cycles++;
      scan_edges += seen;
      if (seen != 1) fail($sformatf("%0d header clock edges in a scan shift cycle, expected 1", seen));
    end else begin
      if (edge_reset) reset_edges += seen;
      if (seen > 1) fail($sformatf("%0d header clock edges in one cycle", seen));
      if (seen > 0 && !allowed) fail($sformatf("header clock edge with rst %b, no claim and no own take", edge_reset));
      if (seen == 0 && edge_claim && !edge_reset) fail("no header clock edge for a claim");
      if (seen == 0 && own) fail("no header clock edge for the own take");
      if (edge_claim && !edge_reset) claim_edges += seen;
      if (own) own_edges += seen;
      if (edge_first) first_claims += seen;
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // a frame received: taken once its slot is free, claimed, stored at its last word
  task automatic receive(input header_t h, input int words);
    int waited = 0;
    while (slot_free[h.chip] !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > STEP_LIMIT) begin
        fail($sformatf("slot %0d never free for the frame of window %0d", h.chip, h.window));
        return;
      end
    end
    {frame_chip, frame_hop, frame_window, frame_position, frame_start} <= h;
    claim <= 1'b1;
    position_of[key(h.window, h.chip)] = h.position;
    if (int'(h.hop) < COUNT - 1) begin
      header_t forwarded;
      forwarded = h;
      expected_send[key(h.window, h.chip)] = forwarded;
      never_send.delete(key(h.window, h.chip));
    end else begin
      never_send[key(h.window, h.chip)] = 1'b1;
    end
    @(posedge clk);
    claim <= 1'b0;
    cycles(words);
    store <= 1'b1;
    @(posedge clk);
    store <= 1'b0;
  endtask

  // the own window from the bank engine
  int own_taken_cycle = -1;

  task automatic own_frame(input int window, input int limit = STEP_LIMIT);
    header_t h;
    h = make_header(CHIP, 0, window);
    own_position <= h.position;
    own_start <= h.start;
    own_ready <= 1'b1;
    position_of[key(16'(window), 3'(CHIP))] = h.position;
    expected_send[key(16'(window), 3'(CHIP))] = h;
    @(posedge clk);
    for (int waited = 0; own_taken !== 1'b1 && waited < limit; waited++) @(posedge clk);
    own_taken_cycle = cycle;
    own_ready <= 1'b0;
    check(own_taken === 1'b1, "own frame not taken");
    @(posedge clk);
    check(window_number === 16'(window), $sformatf("own window numbered %0d, expected %0d", window_number, window));
  endtask

  // a window: chip 0's frame comes straight from chip 0 (hop 1) and chip 2's through it (hop 2)
  task automatic window(input int w);
    solved_window_expected = w;
    fork
      own_frame(w);
      begin
        cycles(below(30));
        receive(make_header(0, 1, w), 10 + below(20));
        cycles(below(10));
        receive(make_header(2, 2, w), 10 + below(20));
      end
    join
    solved(w);
  endtask

  task automatic wait_sent();
    while (tx_busy || send_valid === 1'b1) @(posedge clk);
    cycles(4);
  endtask

  // the set of window w is solved, and every frame of the window leaves, so closing it frees every slot
  task automatic solved(input int w);
    for (int waited = 0; solved_valid !== 1'b1 && waited < STEP_LIMIT; waited++) @(posedge clk);
    check(solved_valid === 1'b1, $sformatf("window %0d not solved", w));
    @(posedge clk);
    wait_sent();
    check(slot_free === 8'hff, $sformatf("slot_free %b after window %0d closed and its frames left", slot_free, w));
    check(expected_send.size() == 0, $sformatf("%0d frames of window %0d not sent", expected_send.size(), w));
  endtask

  task automatic reset_for(input int n, input string why);
    stage = why;
    rst <= 1'b1;
    claim <= 1'b0;
    store <= 1'b0;
    own_ready <= 1'b0;
    checking = 1'b0;
    cycles(n);
    rst <= 1'b0;
    expected_send.delete();
    never_send.delete();
    since_reset = 0;
    after_reset = 1'b1;
    resets++;
    checking <= 1'b1;
  endtask

  // A claim rises with the reset and a new header is offered in every cycle of it, none of which may reach the
  // headers. The first frame after it is claimed at once, so its slot is taken in the second cycle and the slot
  // check of the first two cycles after a reset is made here for the first cycle alone.
  task automatic reset_under_claims(input int n);
    stage = "claims through a reset";
    rst <= 1'b1;
    store <= 1'b0;
    own_ready <= 1'b0;
    checking = 1'b0;
    for (int i = 0; i < n; i++) begin
      {frame_chip, frame_hop, frame_window, frame_position, frame_start} <= make_header(i % COUNT, 1, 999);
      claim <= 1'b1;
      @(posedge clk);
    end
    claim <= 1'b0;
    rst <= 1'b0;
    expected_send.delete();
    never_send.delete();
    after_reset = 1'b0;
    resets++;
    checking <= 1'b1;
  endtask

  task automatic scan_shift(input int n, input logic in_reset);
    stage = "scan shift";
    rst <= in_reset;
    test_en <= 1'b1;
    checking = 1'b0;
    cycles(n);
    test_en <= 1'b0;
  endtask

  // after a reset the first frame stored gives the window number, and is forwarded like a frame of a closed window
  task automatic resync(input int w);
    receive(make_header(0, 1, w - 1), 10 + below(20));
    while (tx_busy || send_valid === 1'b1 || expected_send.size() != 0) @(posedge clk);
    cycles(4);
  endtask

  // TIMEOUT as the unit sees it from cycle at on
  task automatic write_timeout(input int at, input logic [31:0] value);
    while (cycle < at - 1) @(posedge clk);
    check(cycle == at - 1, $sformatf("TIMEOUT write meant for cycle %0d made in cycle %0d", at, cycle + 1));
    timeout <= value;
  endtask

  // waits for the time-out of the open window and for its frames to leave
  task automatic wait_timed_out(input int w, input int expected);
    int due;
    due = own_taken_cycle + expected + TIMED_OUT_DELAY;
    while (solved_timed_out !== 1'b1 && cycle < due + 8) @(posedge clk);
    check(solved_timed_out === 1'b1 && cycle == due,
          $sformatf("window %0d timed out at count %0d, expected %0d", w, cycle - own_taken_cycle - TIMED_OUT_DELAY,
                    expected));
    @(posedge clk);
    while (tx_busy || send_valid === 1'b1) @(posedge clk);
    cycles(4);
    check(slot_free === 8'hff, $sformatf("slot_free %b after window %0d timed out and its frames left", slot_free, w));
    check(expected_send.size() == 0, $sformatf("%0d frames of window %0d not sent", expected_send.size(), w));
  endtask

  // An open window whose set stays incomplete, under TIMEOUT first from before the take and second from count at
  // on (at below 0 for none). It must time out at count expected.
  task automatic window_timeout(input string name, input int w, input logic [31:0] first, input int at,
                                input logic [31:0] second, input int expected, input bit with_peer);
    stage = name;
    solved_window_expected = -1;
    timeout <= first;
    @(posedge clk);
    own_frame(w);
    if (with_peer) receive(make_header(0, 1, w), 10 + below(20));
    if (at >= 0) write_timeout(own_taken_cycle + at, second);
    wait_timed_out(w, expected);
  endtask

  // no frame arrives after a reset, so the own window is numbered 0 when the wait reaches TIMEOUT, and then times out
  task automatic number_timeout(input string name, input logic [31:0] first, input int at, input logic [31:0] second,
                                input int expected);
    int ready_from;
    reset_for(2, name);
    timeout <= first;
    solved_window_expected = -1;
    ready_from = cycle + 1;
    fork
      own_frame(0);
      write_timeout(ready_from + at, second);
    join
    check(own_taken_cycle == ready_from + expected + NUMBER_DELAY,
          $sformatf("own frame taken at wait %0d, expected the number wait to end at %0d",
                    own_taken_cycle - ready_from - NUMBER_DELAY, expected));
    wait_timed_out(0, int'(second));
  endtask

  // The own frame is taken OWN_DELAY cycles after the last catch-up step, a cycle later for each frame that the
  // transmitter takes on the way.
  localparam int OWN_DELAY = 3;

  function automatic void check_own_after(input int steps, input int store_at);
    int earliest;
    earliest = store_at + STEP_CYCLES * steps + OWN_DELAY;
    check(own_taken_cycle >= earliest && own_taken_cycle <= earliest + STEP_CYCLES,
          $sformatf("own frame taken %0d cycles after the store, expected %0d to %0d for %0d steps",
                    own_taken_cycle - store_at, earliest - store_at, earliest - store_at + STEP_CYCLES, steps));
  endfunction

  // A frame of window w + 1 stored while window w is open closes w as timed out, and the own frame takes w + 1
  task automatic newer_with_window_open(input int w);
    int closed_before;
    stage = "newer frame, window open";
    solved_window_expected = -1;
    closed_before = timed_out_count;
    own_frame(w);
    wait_sent();
    receive(make_header(0, 1, w + 1), 10 + below(20));
    cycles(CATCH_UP_DELAY + 2);
    check(timed_out_count == closed_before + 1,
          $sformatf("%0d windows timed out after the store, expected 1", timed_out_count - closed_before));
    solved_window_expected = w + 1;
    own_frame(w + 1);
    receive(make_header(2, 2, w + 1), 10 + below(20));
    solved(w + 1);
  endtask

  // With no window open, a frame of window w + 3 advances the number three times with no report. The own frame
  // becomes ready while that frame is being received, and must wait for the catch-up.
  task automatic newer_without_window(input int w);
    int closed_before;
    int store_at;
    stage = "newer frame, no window open";
    solved_window_expected = -1;
    closed_before = timed_out_count;
    fork
      receive(make_header(0, 1, w + 3), 40);
      begin
        cycles(6);
        own_frame(w + 3);
      end
    join
    store_at = last_store_cycle;
    check(timed_out_count == closed_before, "a window was reported during the advance");
    check_own_after(3, store_at);
    solved_window_expected = w + 3;
    receive(make_header(2, 2, w + 3), 10 + below(20));
    solved(w + 3);
  endtask

  // A newer frame stored while the solver reads a complete set leaves the solve to finish. Every configured slot is
  // in the set then, so the frame is driven into the slot of chip 4, which the receiver never claims at a count of 3.
  task automatic newer_while_solving(input int w);
    int store_at;
    stage = "newer frame, set complete";
    solved_window_expected = w;
    solve_wait = 40;
    fork
      own_frame(w);
      begin
        receive(make_header(0, 1, w), 10 + below(20));
        receive(make_header(2, 2, w), 10 + below(20));
      end
    join
    for (int waited = 0; !solving && waited < STEP_LIMIT; waited++) @(posedge clk);
    receive(make_header(4, 2, w + 1), 10);
    cycles(1);
    store_at = last_store_cycle;
    for (int waited = 0; solved_valid !== 1'b1 && waited < STEP_LIMIT; waited++) @(posedge clk);
    check(solved_valid === 1'b1 && cycle > store_at + CATCH_UP_DELAY,
          $sformatf("window %0d solved %0d cycles after the newer frame was stored", w, cycle - store_at));
    solve_wait = 0;
    wait_sent();
    window(w + 1);
  endtask

  // The own frame of window d is held under way. A frame of d from chip 0 is not older, so send_older stays low;
  // one of d - 1 from chip 2 raises it, the own frame is withdrawn and goes again after both.
  task automatic withdrawal(input int d);
    int store_at;
    int expected_order [$];
    stage = "frame withdrawn for an older one";
    solved_window_expected = d;
    tx_hold = 1'b1;
    own_frame(d);
    for (int waited = 0; !(tx_busy && sending_chip == 3'(CHIP)) && waited < STEP_LIMIT; waited++) @(posedge clk);
    take_order.delete();
    receive(make_header(0, 1, d), 10 + below(10));
    cycles(OLDER_DELAY + 4);
    check(send_older === 1'b0, "send_older raised by a frame of the window under way");
    receive(make_header(2, 1, d - 1), 10 + below(10));
    cycles(1);
    store_at = last_store_cycle;
    while (send_older !== 1'b1 && cycle < store_at + 4 * OLDER_DELAY) @(posedge clk);
    check(send_older === 1'b1 && cycle == store_at + OLDER_DELAY,
          $sformatf("send_older %b %0d cycles after a frame of window %0d was stored, expected high after %0d",
                    send_older, cycle - store_at, d - 1, OLDER_DELAY));
    cycles(4);
    tx_withdraw = 1'b1;
    tx_hold = 1'b0;
    for (int waited = 0; send_withdraw !== 1'b1 && waited < STEP_LIMIT; waited++) @(posedge clk);
    cycles(2);
    check(own_slot_free === 1'b0, "own slot free after its frame was withdrawn");
    receive(make_header(2, 2, d), 10 + below(20));
    solved(d);
    expected_order = '{key(16'(d - 1), 3'd2), key(16'(d), 3'd0), key(16'(d), 3'(CHIP))};
    check(take_order == expected_order,
          $sformatf("frames taken after the withdrawal %p, expected %p", take_order, expected_order));
  endtask

  // A frame half the range ahead is newer from chip 0 and older from chip 2
  task automatic half_range(input int b);
    int c;
    int store_at;
    stage = "half the range ahead, lower chip";
    solved_window_expected = -1;
    own_frame(b);
    wait_sent();
    receive(make_header(0, 1, b + 32768), 10 + below(20));
    cycles(1);
    store_at = last_store_cycle;
    solved_window_expected = b + 32768;
    own_frame(b + 32768, STEP_CYCLES * 32768 + STEP_LIMIT);
    check_own_after(32768, store_at);
    receive(make_header(2, 2, b + 32768), 10 + below(20));
    solved(b + 32768);

    c = b + 32769;
    stage = "half the range ahead, higher chip";
    solved_window_expected = c;
    own_frame(c);
    wait_sent();
    receive(make_header(2, 1, c + 32768), 10 + below(20));
    for (int waited = 0; !(send_done === 1'b1 && sending_chip == 3'd2) && waited < STEP_LIMIT; waited++) begin
      check(slot_free[2] === 1'b0, "slot of the frame half the range ahead free before it was forwarded");
      @(posedge clk);
    end
    @(posedge clk);
    check(slot_free[2] === 1'b1, "slot of the frame half the range ahead not freed once forwarded");
    receive(make_header(0, 1, c), 10 + below(20));
    receive(make_header(2, 2, c), 10 + below(20));
    solved(c);
  endtask

  // far frames and the own slot
  // With the own frame under way the transmitter takes nothing else, so a step may take STEP_CYCLES_MAX cycles.
  localparam int STEP_CYCLES_MAX = 5;

  // slot table latency from the forward of the held own frame to the take of the next
  localparam int OWN_TAKE_DELAY = 2;

  function automatic int wrapped(input int w);
    return w & 32'hffff;
  endfunction

  // the hop count of a frame of chip as it reaches this one
  function automatic int hop_from(input int chip);
    return (CHIP - chip + COUNT) % COUNT;
  endfunction

  task automatic wait_own_under_way();
    for (int waited = 0; !(tx_busy && sending_chip == 3'(CHIP)) && waited < STEP_LIMIT; waited++) @(posedge clk);
    check(tx_busy && sending_chip == 3'(CHIP), "own frame not taken by the transmitter");
  endtask

  task automatic hold_own(input int n);
    repeat (n) begin
      @(posedge clk);
      check(own_slot_free === 1'b0, "own slot free while its frame is under way");
    end
  endtask

  // the own frame under way leaves, and its slot is free in the next cycle
  task automatic release_own(output int done_at);
    tx_hold = 1'b0;
    for (int waited = 0; !(send_done === 1'b1 && sending_chip == 3'(CHIP)) && waited < STEP_LIMIT; waited++) begin
      check(own_slot_free === 1'b0, "own slot free before its frame was forwarded");
      @(posedge clk);
    end
    done_at = cycle;
    @(posedge clk);
    check(own_slot_free === 1'b1, "own slot not freed once its frame was forwarded");
  endtask

  // the next own frame is ready before the held one leaves, and is taken OWN_TAKE_DELAY cycles after it leaves
  task automatic own_after_release(input int w);
    int done_at;
    fork
      own_frame(w);
      release_own(done_at);
    join
    check(own_taken_cycle == done_at + OWN_TAKE_DELAY,
          $sformatf("own frame of window %0d taken %0d cycles after the held one was forwarded, expected %0d",
                    wrapped(w), own_taken_cycle - done_at, OWN_TAKE_DELAY));
  endtask

  function automatic void check_closed(input int closed_before, input int w, input int v);
    check(timed_out_count == closed_before + 1,
          $sformatf("%0d windows timed out %0d cycles after the frame of window %0d from chip 0, expected window %0d",
                    timed_out_count - closed_before, CATCH_UP_DELAY + 2, wrapped(v), wrapped(w)));
  endfunction

  // The own frame of b is held under way when chip 0's frame of b + 32769 arrives. That frame is far and from the
  // lower chip, so b closes at once and the chip catches up to it, and the own frame of b frees once forwarded.
  task automatic far_from_lower_chip(input int b);
    int closed_before;
    int v;
    stage = "far frame from the lower chip, own frame held";
    solved_window_expected = -1;
    closed_before = timed_out_count;
    v = wrapped(b + 32769);
    tx_hold = 1'b1;
    own_frame(b);
    wait_own_under_way();
    receive(make_header(0, 1, v), 10 + below(20));
    cycles(CATCH_UP_DELAY + 2);
    check_closed(closed_before, b, v);
    hold_own(STEP_CYCLES_MAX * 32768);
    solved_window_expected = v;
    own_after_release(v);
    receive(make_header(2, 2, v), 10 + below(20));
    solved(v);
  endtask

  // The own frame of b stays under way while two far frames of chip 0 carry the number to b + 32768 and then to
  // b - short, with chip 2's frame of b + 32768 + BRIDGE in between to free chip 0's slot. Chip 0's frames carry the
  // last hop here, because forwarding them would need the transmitter that the own frame holds. The own frame never
  // makes the chip behind, so the number stays short of it, and once forwarded the next own frame takes b - short.
  localparam int BRIDGE = 16;

  task automatic own_held_far(input string name, input int b, input int short);
    int closed_before;
    int target;
    stage = name;
    solved_window_expected = -1;
    closed_before = timed_out_count;
    target = wrapped(b + 65536 - short);
    tx_hold = 1'b1;
    own_frame(b);
    wait_own_under_way();
    receive(make_header(0, 2, b + 32768), 10 + below(20));
    cycles(CATCH_UP_DELAY + 2);
    check_closed(closed_before, b, b + 32768);
    hold_own(STEP_CYCLES_MAX * 32768);
    receive(make_header(2, 2, b + 32768 + BRIDGE), 10 + below(20));
    hold_own(STEP_CYCLES_MAX * BRIDGE + 8);
    receive(make_header(0, 2, target), 10 + below(20));

    // long enough for a wrong advance up to the own frame as well
    hold_own(STEP_CYCLES_MAX * (32768 - BRIDGE) + 8);
    check(timed_out_count == closed_before + 1, "a window reported while no window was open");
    solved_window_expected = target;
    own_after_release(target);
    receive(make_header(2, 2, target), 10 + below(20));
    solved(target);
  endtask

  // a frame d windows ahead of the open window b that is newer closes b and the chip catches up to it
  task automatic edge_newer(input string name, input int b, input int chip, input int d);
    int closed_before;
    int store_at;
    int v;
    stage = name;
    solved_window_expected = -1;
    closed_before = timed_out_count;
    own_frame(b);
    wait_sent();
    v = wrapped(b + d);
    receive(make_header(chip, hop_from(chip), v), 10 + below(20));
    cycles(1);
    store_at = last_store_cycle;
    cycles(CATCH_UP_DELAY + 1);
    check(timed_out_count == closed_before + 1,
          $sformatf("%0d windows timed out after chip %0d's frame %0d windows ahead, expected 1",
                    timed_out_count - closed_before, chip, d));
    solved_window_expected = v;
    own_frame(v, STEP_CYCLES * d + STEP_LIMIT);
    check_own_after(d, store_at);
    receive(make_header(2 - chip, hop_from(2 - chip), v), 10 + below(20));
    solved(v);
  endtask

  // A frame d windows ahead of the open window b that is older ranks behind the own frame under way, so send_older
  // rises. It is held until forwarded, then freed, and b stays open for its set. Hop 1 makes even chip 2's frame
  // wait for the transmitter.
  task automatic edge_older(input string name, input int b, input int chip, input int d);
    int closed_before;
    int store_at;
    stage = name;
    solved_window_expected = b;
    closed_before = timed_out_count;
    tx_hold = 1'b1;
    own_frame(b);
    wait_own_under_way();
    receive(make_header(chip, 1, b + d), 10 + below(20));
    cycles(1);
    store_at = last_store_cycle;
    while (send_older !== 1'b1 && cycle < store_at + 4 * OLDER_DELAY) @(posedge clk);
    check(send_older === 1'b1 && cycle == store_at + OLDER_DELAY,
          $sformatf("send_older %b %0d cycles after chip %0d's frame %0d windows ahead was stored, expected at %0d",
                    send_older, cycle - store_at, chip, d, OLDER_DELAY));
    tx_hold = 1'b0;

    for (int waited = 0; !(send_done === 1'b1 && sending_chip == 3'(chip)) && waited < STEP_LIMIT; waited++) begin
      check(slot_free[chip] === 1'b0,
            $sformatf("slot of chip %0d's frame %0d windows ahead free before it was forwarded", chip, d));
      @(posedge clk);
    end
    @(posedge clk);
    check(slot_free[chip] === 1'b1, $sformatf("slot of chip %0d's frame %0d windows ahead not freed once forwarded",
                                              chip, d));
    check(timed_out_count == closed_before,
          $sformatf("window %0d closed by chip %0d's older frame %0d windows ahead", b, chip, d));
    receive(make_header(0, 1, b), 10 + below(20));
    receive(make_header(2, 2, b), 10 + below(20));
    solved(b);
  endtask

  initial begin
    int w;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    $display("chip %0d of %0d", CHIP, COUNT);
    reset_for(2, "reset from unknown");
    cycles(6);

    stage = "windows";
    w = 5;
    resync(w);
    for (int i = 0; i < 6; i++) begin
      window(w);
      w++;
    end

    // resets with frames held, under way and waiting to be sent
    for (int i = 0; i < 16; i++) begin
      stage = "frames before a reset";
      fork
        window(w);
        cycles(20 + below(160));
      join_any
      disable fork;
      reset_for(2 + (i % 4 == 3 ? 1 : 0), "reset with frames in the slots");
      cycles(6);
      stage = "windows after a reset";
      w = 100 + 10 * i;
      resync(w);
      window(w);
      w++;
    end

    // scan shift in reset and out of it, then a reset under claims and a claim in its first cycle after
    scan_shift(4, 1'b1);
    scan_shift(4, 1'b0);
    w = 300;
    reset_under_claims(5);
    stage = "claim in the first cycle after a reset";
    fork
      resync(w);
      begin
        @(posedge clk);
        check(slot_free === 8'hff && send_valid === 1'b0 && solve_start === 1'b0 && own_taken === 1'b0
              && window_number === 16'd0,
              $sformatf("slot_free %b, send_valid %b, solve_start %b, own_taken %b and window number %0d",
                        slot_free, send_valid, solve_start, own_taken, window_number));
      end
    join
    stage = "windows after a reset";
    window(w);
    w++;

    // TIMEOUT written while a window is open
    window_timeout("TIMEOUT lowered below the count", w, TIMEOUT, 'h1f0, 'h123, 'h1f0, 1'b1);
    window_timeout("TIMEOUT lowered to the count", w + 1, 'hffff_ffff, 'h100, 'h100, 'h100, 1'b0);
    window_timeout("TIMEOUT raised at the old value", w + 2, 'hff, 'hff, 'h100, 'h100, 1'b0);
    window_timeout("TIMEOUT of 0x100", w + 3, 'h100, -1, 'h0, 'h100, 1'b0);
    window_timeout("TIMEOUT above 2^24 lowered to the count", w + 4, 'h0100_0010, 'h200, 'h200, 'h200, 1'b0);
    window_timeout("TIMEOUT 0x00ffffff lowered to one above the count", w + 5, 'h00ff_ffff, 'h2ff, 'h300, 'h300, 1'b0);
    window_timeout("TIMEOUT raised at the old value 0xffff", w + 6, 'hffff, 'hffff, 'h1_0000, 'h1_0000, 1'b0);
    stage = "windows after time-outs";
    timeout <= TIMEOUT;
    window(w + 7);

    // catch-up, the transmit order and the withdrawal
    w = w + 8;
    newer_with_window_open(w);
    newer_without_window(w + 2);
    newer_while_solving(w + 6);
    withdrawal(w + 8);
    half_range(w + 9);

    // far frames and the own slot
    reset_for(2, "reset before the far frames");
    cycles(6);
    stage = "windows after a reset";
    w = 2000;
    resync(w);
    far_from_lower_chip(w);
    w = wrapped(w + 32770);
    own_held_far("own frame held at the window number", w, 0);
    w = wrapped(w + 1);
    own_held_far("own frame held ahead of the window number", w, 1000);
    w = wrapped(w + 65536 - 1000 + 1);

    // edges of the far range
    edge_newer("a quarter of the range less one ahead, lower chip", w, 0, 16383);
    w = wrapped(w + 16384);
    edge_newer("a quarter of the range less one ahead, higher chip", w, 2, 16383);
    w = wrapped(w + 16384);
    edge_newer("a quarter of the range ahead, lower chip", w, 0, 16384);
    w = wrapped(w + 16385);
    edge_older("a quarter of the range ahead, higher chip", w, 2, 16384);
    w = wrapped(w + 1);
    edge_newer("three quarters of the range ahead, lower chip", w, 0, 49152);
    w = wrapped(w + 49153);
    edge_older("three quarters of the range ahead, higher chip", w, 2, 49152);
    w = wrapped(w + 1);
    edge_older("three quarters of the range and one ahead, lower chip", w, 0, 49153);
    w = wrapped(w + 1);
    edge_older("three quarters of the range and one ahead, higher chip", w, 2, 49153);

    // TIMEOUT written during the wait for a window number
    number_timeout("number wait, TIMEOUT lowered below the wait", 'h0100_0000, 'h150, 'h140, 'h150);
    number_timeout("number wait, TIMEOUT lowered to the wait", 'hffff_ffff, 'h200, 'h200, 'h200);
    number_timeout("number wait, TIMEOUT raised at the old value", 'hff, 'hff, 'h100, 'h100);

    check(reset_edges == 0, $sformatf("%0d header clock edges while rst was high", reset_edges));
    check(scan_edges == scan_cycles && scan_cycles == 8,
          $sformatf("%0d header clock edges in %0d scan shift cycles", scan_edges, scan_cycles));
    check(first_claims == 1, $sformatf("%0d claims in the first cycle after a reset clocked", first_claims));
    check(claim_edges > 0 && own_edges > 0, "no claim or no own take clocked");
    $display("gated clock: %0d edges, %0d claims, %0d own takes, %0d claims in the first cycle after a reset",
             header_edges, claim_edges, own_edges, first_claims);
    $display("gated clock: %0d edges in reset, %0d in %0d scan shift cycles", reset_edges, scan_edges, scan_cycles);
    check(catch_up_closes == 9 && timed_out_count == 10 + catch_up_closes,
          $sformatf("%0d windows timed out, %0d of them behind a newer frame, expected 19 and 9", timed_out_count,
                    catch_up_closes));
    check(withdrawn_count == 1 && older_high_checks > 0 && older_low_checks > 0,
          $sformatf("%0d frames withdrawn, send_older checked %0d cycles high and %0d low", withdrawn_count,
                    older_high_checks, older_low_checks));
    $display("checks: %0d, %0d sets solved, %0d windows timed out, %0d frames sent, %0d resets, %0d cycles", checks,
             solved_count, timed_out_count, sent_count, resets, cycle);
    $display("checks: %0d catch-up steps, %0d of them windows closed; send_older checked %0d cycles high, %0d low",
             catch_up_steps, catch_up_closes, older_high_checks, older_low_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
