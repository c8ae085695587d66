module ila_stats_tb;

  localparam int HALF_PERIOD = 5;
  localparam int STEP_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTS = 20;
  localparam int FRAME_WORDS = 129;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic              link_enable = 1'b0;
  logic [2:0]        chip_number = '0;
  logic [2:0]        chip_count_m1 = '0;
  logic [31:0]       timeout = 32'd1048576;
  logic [1:0]        bank_full = '0;
  logic [1:0][14:0]  bank_lag_base = '0;
  logic [1:0]        bank_release;
  logic              tbl_rd_req;
  logic              tbl_rd_bank;
  logic [7:0]        tbl_rd_addr;
  logic              tbl_rd_ack;
  logic [127:0]      tbl_rd_data = '0;
  logic              tbl_rd_valid = 1'b0;
  logic [63:0]       peer_rx_data = '0;
  logic              peer_rx_valid = 1'b0;
  logic              peer_rx_last = 1'b0;
  logic              peer_rx_ready;
  logic [63:0]       peer_tx_data;
  logic              peer_tx_valid;
  logic              peer_tx_last;
  logic              peer_tx_ready = 1'b0;
  logic              solved_valid;
  logic [15:0]       solved_window;
  logic [11:0]       solved_int;
  logic [7:0]        solved_frac;
  logic              solved_rejected;
  logic              solved_timed_out;
  logic [15:0]       window_number;
  logic [23:0]       own_position;
  logic              frame_dropped;
  logic              ind_req = 1'b0;
  logic [31:0]       ind_addr = '0;
  logic              ind_ack;
  logic [31:0]       ind_data;

  ila_stats dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .link_enable(link_enable),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .timeout(timeout),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .bank_release(bank_release),
    .tbl_rd_req(tbl_rd_req),
    .tbl_rd_bank(tbl_rd_bank),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_ack(tbl_rd_ack),
    .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid),
    .peer_rx_data(peer_rx_data),
    .peer_rx_valid(peer_rx_valid),
    .peer_rx_last(peer_rx_last),
    .peer_rx_ready(peer_rx_ready),
    .peer_tx_data(peer_tx_data),
    .peer_tx_valid(peer_tx_valid),
    .peer_tx_last(peer_tx_last),
    .peer_tx_ready(peer_tx_ready),
    .solved_valid(solved_valid),
    .solved_window(solved_window),
    .solved_int(solved_int),
    .solved_frac(solved_frac),
    .solved_rejected(solved_rejected),
    .solved_timed_out(solved_timed_out),
    .window_number(window_number),
    .own_position(own_position),
    .frame_dropped(frame_dropped),
    .ind_req(ind_req),
    .ind_addr(ind_addr),
    .ind_ack(ind_ack),
    .ind_data(ind_data)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int frames_cut = 0;
  int sets_solved = 0;
  int indirect_reads = 0;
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

  localparam logic [63:0] RANDOM_BASE = 64'h6A09_E667_F3BC_C908;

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

  // ---- bin tables and the table read port

  logic [31:0] table_bins [2][1024];
  int stall_percent = 20;
  logic writer_busy = 1'b0;
  logic pipe_valid = 1'b0;
  logic [127:0] pipe_data;

  assign tbl_rd_ack = tbl_rd_req && !writer_busy;

  function automatic logic [127:0] table_word(input logic bank, input logic [7:0] address);
    return {table_bins[bank][{address, 2'd3}], table_bins[bank][{address, 2'd2}], table_bins[bank][{address, 2'd1}],
            table_bins[bank][{address, 2'd0}]};
  endfunction

  always @(posedge clk) begin
    writer_busy <= chance(stall_percent);
    tbl_rd_valid <= pipe_valid;
    tbl_rd_data <= pipe_valid ? pipe_data : {next_random(), next_random()};
    pipe_valid <= (tbl_rd_ack === 1'b1);
    pipe_data <= (tbl_rd_ack === 1'b1) ? table_word(tbl_rd_bank, tbl_rd_addr) : '0;
    for (int k = 0; k < 2; k++) begin
      if (bank_release[k] === 1'b1) bank_full[k] <= 1'b0;
    end
  end

  // a bank with one peak, and what the engine makes of it
  int peak;
  int start;
  logic [23:0] position;

  task automatic fill(input logic bank, input logic [14:0] lag_base);
    longint y0;
    longint ym;
    longint yp;
    longint n;
    longint d;
    int delta;
    for (int i = 0; i < 1024; i++) table_bins[bank][i] = 32'(below(200000)) - 32'd100000;
    peak = below(1024);
    table_bins[bank][peak] = 32'd1000000 + 32'(below(1000));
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
  endtask

  // ---- frames

  typedef struct {
    logic [2:0] chip;
    logic [2:0] hop;
    logic [15:0] window;
    logic [23:0] position;
    logic [9:0] start;
    logic [31:0] window_bins [256];
    int words;
  } frame_t;

  function automatic logic [63:0] frame_word(input frame_t f, input int j);
    if (j == 0) return {f.chip, f.hop, f.window, f.position, f.start, 8'd0};
    return {f.window_bins[2 * (j - 1) + 1], f.window_bins[2 * (j - 1)]};
  endfunction

  // the contents of each slot, as the chip must hold them
  logic [31:0] slot_bins [8][256];
  bit slot_known [8];

  // ---- the previous chip: a word is shown for one cycle with valid low in the next, and shown again if not taken

  frame_t rx_queue [$];
  frame_t rx_frame;
  bit rx_busy = 1'b0;
  int rx_index = 0;

  always @(posedge clk) begin
    if (rst) begin
      peer_rx_valid <= 1'b0;
      rx_busy = 1'b0;
    end else if (peer_rx_valid) begin
      // the cycle after a presentation
      peer_rx_valid <= 1'b0;
      if (peer_rx_ready === 1'b1) begin
        rx_index++;
        if (rx_index == FRAME_WORDS) begin
          rx_busy = 1'b0;
          frames_sent++;
        end else if (rx_index == rx_frame.words) begin
          // the previous chip stops in the middle of the frame, as its reset would
          rx_busy = 1'b0;
          frames_cut++;
        end
      end
    end else begin
      if (!rx_busy && rx_queue.size() > 0) begin
        rx_frame = rx_queue.pop_front();
        rx_busy = 1'b1;
        rx_index = 0;
      end
      if (rx_busy) begin
        peer_rx_valid <= 1'b1;
        peer_rx_data <= frame_word(rx_frame, rx_index);
        peer_rx_last <= (rx_index == FRAME_WORDS - 1);
      end else begin
        peer_rx_data <= {next_random()};
        peer_rx_last <= 1'b0;
      end
    end
  end

  // ---- the next chip: takes a word shown while its ready is high

  int tx_ready_percent = 70;
  frame_t tx_expected [int];
  bit tx_never [int];
  logic [63:0] tx_words [$];

  function automatic int key(input logic [2:0] chip, input logic [15:0] window);
    return int'(window) * 8 + int'(chip);
  endfunction

  always @(posedge clk) begin
    peer_tx_ready <= chance(tx_ready_percent);
    if (!rst && peer_tx_valid === 1'b1 && peer_tx_ready === 1'b1) begin
      tx_words.push_back(peer_tx_data);
      if (peer_tx_last === 1'b1) begin
        check_sent(tx_words);
        tx_words.delete();
      end
    end
    if (rst) tx_words.delete();
  end

  function automatic void check_sent(input logic [63:0] words [$]);
    logic [2:0] chip;
    logic [15:0] window;
    int k;
    frame_t e;
    frames_received++;
    chip = words[0][63:61];
    window = words[0][57:42];
    k = key(chip, window);
    if (words.size() != FRAME_WORDS) begin
      fail($sformatf("frame of chip %0d window %0d sent with %0d words", chip, window, words.size()));
      return;
    end
    if (tx_never.exists(k)) begin
      fail($sformatf("frame of chip %0d window %0d forwarded, its hop count needs none", chip, window));
      return;
    end
    if (!tx_expected.exists(k)) begin
      fail($sformatf("frame of chip %0d window %0d sent, not expected or sent before", chip, window));
      return;
    end
    e = tx_expected[k];
    tx_expected.delete(k);
    check(words[0] === frame_word(e, 0),
          $sformatf("header of chip %0d window %0d is %h, expected %h", chip, window, words[0], frame_word(e, 0)));
    for (int j = 1; j < FRAME_WORDS; j++) begin
      if (words[j] !== frame_word(e, j)) begin
        fail($sformatf("word %0d of the frame of chip %0d window %0d is %h, expected %h (bins %0d and %0d)", j,
                       chip, window, words[j], frame_word(e, j), 2 * (j - 1), 2 * (j - 1) + 1));
        break;
      end
    end
  endfunction

  // ---- events that must not happen

  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      check(!$isunknown({peer_rx_ready, peer_tx_valid, solved_valid, solved_timed_out, frame_dropped, ind_ack,
                         bank_release}), "a control output is unknown");
      if (solved_timed_out === 1'b1) fail("a window timed out");
    end
  end

  // reference abandon
  // A frame's idle count starts at 0 two cycles after each of its words is taken at the pins. The receiver abandons
  // the frame in the first cycle whose idle count is at least TIMEOUT, and frame_dropped pulses in the next. Every
  // frame sent here is good, so frame_dropped pulses for nothing else.
  localparam int DROPPED_DELAY = 1;

  bit under_way = 1'b0;
  int idle_from = 0;
  int dropped_due = -1;
  int dropped_idle = 0;
  logic [31:0] dropped_limit;
  int frames_abandoned = 0;

  always @(posedge clk) begin
    if (rst) begin
      under_way = 1'b0;
      dropped_due = -1;
    end else begin
      if (checking) begin
        if (cycle == dropped_due) begin
          check(frame_dropped === 1'b1, $sformatf("frame not abandoned at idle count %0d under TIMEOUT %h",
                                                  dropped_idle, dropped_limit));
        end else begin
          check(frame_dropped !== 1'b1, $sformatf("frame dropped at idle count %0d, TIMEOUT %h, frame under way %b",
                                                  cycle - DROPPED_DELAY - idle_from, timeout, under_way));
        end
      end
      if (frame_dropped === 1'b1) frames_abandoned++;
      if (under_way && cycle >= idle_from && 32'(cycle - idle_from) >= timeout) begin
        dropped_due = cycle + DROPPED_DELAY;
        dropped_idle = cycle - idle_from;
        dropped_limit = timeout;
        under_way = 1'b0;
      end
      if (peer_rx_valid === 1'b1 && peer_rx_ready === 1'b1) begin
        under_way = (peer_rx_last !== 1'b1);
        idle_from = cycle + 2;
      end
    end
  end

  // ---- indirect reads, as the register file makes them

  task automatic indirect(input logic [31:0] address, output logic [31:0] value);
    int waited = 0;
    ind_addr <= address;
    ind_req <= 1'b1;
    @(posedge clk);
    while (ind_ack !== 1'b1 && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(ind_ack === 1'b1, $sformatf("indirect read of %h not acknowledged", address));
    value = ind_data;
    ind_req <= 1'b0;
    indirect_reads++;
    @(posedge clk);
  endtask

  task automatic read_slot(input int chip, input int count);
    logic [31:0] value;
    logic [31:0] address;
    int bin;
    for (int i = 0; i < count; i++) begin
      bin = (count == 256) ? i : below(256);
      address = 32'(1 << 24) | (32'(chip) << 16) | 32'(bin);
      // bits that a peer-window read ignores
      address[12] = 1'(below(2));
      address[9:8] = 2'(below(4));
      indirect(address, value);
      check(value === slot_bins[chip][bin],
            $sformatf("peer window %0d bin %0d reads %h, expected %h", chip, bin, value, slot_bins[chip][bin]));
    end
  endtask

  task automatic read_table(input int bank, input int count);
    logic [31:0] value;
    logic [31:0] address;
    int bin;
    for (int i = 0; i < count; i++) begin
      bin = below(1024);
      address = (32'(bank) << 12) | 32'(bin);
      address[18:16] = 3'(below(8));
      indirect(address, value);
      check(value === table_bins[bank][bin],
            $sformatf("bank %0d bin %0d reads %h, expected %h", bank, bin, value, table_bins[bank][bin]));
    end
  endtask

  // ---- scenario

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic frame_t peer_frame(input int chip, input int hop, input logic [15:0] window,
                                        input logic [23:0] near);
    frame_t f;
    f.chip = 3'(chip);
    f.hop = 3'(hop);
    f.window = window;
    f.position = near + 24'(below(200000)) - 24'd100000;
    f.start = 10'(below(769));
    for (int i = 0; i < 256; i++) f.window_bins[i] = 32'(next_random());
    f.words = FRAME_WORDS;
    return f;
  endfunction

  // a frame from the previous chip; it is stored, and forwarded while its hop count is below count - 1
  task automatic send_frame(input frame_t f, input int count);
    frame_t forwarded;
    rx_queue.push_back(f);
    if (int'(f.hop) < count - 1) begin
      forwarded = f;
      forwarded.hop = f.hop + 3'd1;
      tx_expected[key(f.chip, f.window)] = forwarded;
    end else begin
      tx_never[key(f.chip, f.window)] = 1'b1;
    end
  endtask

  task automatic wait_until_sent();
    int waited = 0;
    while ((rx_busy || rx_queue.size() > 0) && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(!rx_busy && rx_queue.size() == 0, "the previous chip's frames not taken");
  endtask

  // reset, and the chip configured while the links are off
  task automatic configure(input int chip, input int count);
    checking = 1'b0;
    rst <= 1'b1;
    link_enable <= 1'b0;
    bank_full <= '0;
    cycles(2);
    rst <= 1'b0;
    chip_number <= 3'(chip);
    chip_count_m1 <= 3'(count - 1);
    tx_expected.delete();
    tx_never.delete();
    for (int c = 0; c < 8; c++) slot_known[c] = 1'b0;
    checking <= 1'b1;
    cycles(4);
    link_enable <= 1'b1;
    cycles(4);
  endtask

  task automatic ring(input int chip, input int count, input logic [15:0] first_window, input int windows);
    logic [15:0] w;
    logic bank;
    logic [14:0] base;
    logic [23:0] positions [8];
    logic [23:0] latest;
    logic [23:0] earliest;
    logic [23:0] trim;
    frame_t f;
    int waited;
    stage = $sformatf("chip %0d of %0d", chip, count);
    $display("%s", stage);

    configure(chip, count);

    // the first frame stored gives the window number
    if (count > 1) begin
      f = peer_frame((chip + count - 1) % count, 1, first_window - 16'd1, 24'd3000000);
      send_frame(f, count);
      wait_until_sent();
    end
    w = (count > 1) ? first_window : 16'd0;

    bank = 1'b0;
    for (int i = 0; i < windows; i++) begin
      stage = $sformatf("chip %0d of %0d, window %0d", chip, count, w);
      base = 15'(2000 + below(20000));
      fill(bank, base);
      bank_lag_base[bank] <= base;
      bank_full[bank] <= 1'b1;
      positions[chip] = position;
      f.chip = 3'(chip);
      f.hop = 3'd1;
      f.window = w;
      f.position = position;
      f.start = 10'(start);
      for (int b = 0; b < 256; b++) f.window_bins[b] = table_bins[bank][start + b];
      slot_bins[chip] = f.window_bins;
      slot_known[chip] = 1'b1;
      if (count > 1) tx_expected[key(f.chip, f.window)] = f;
      // the other chips' frames arrive through the previous chip, nearest first
      for (int hop = 1; hop < count; hop++) begin
        int source;
        source = (chip + count - hop) % count;
        f = peer_frame(source, hop, w, position);
        // one window in four is spread too wide
        if (i == 1 && hop == count - 1) f.position = position + 24'h10_0000 + 24'(below(1000));
        positions[source] = f.position;
        slot_bins[source] = f.window_bins;
        slot_known[source] = 1'b1;
        send_frame(f, count);
      end
      latest = positions[0];
      earliest = positions[0];
      for (int c = 1; c < count; c++) begin
        if (positions[c] > latest) latest = positions[c];
        if (positions[c] < earliest) earliest = positions[c];
      end
      trim = latest - positions[chip];

      waited = 0;
      while (solved_valid !== 1'b1 && waited < STEP_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      check(solved_valid === 1'b1, "no set solved");
      check(solved_window === w, $sformatf("set of window %0d solved, expected %0d", solved_window, w));
      check(window_number === w, $sformatf("own window number %0d, expected %0d", window_number, w));
      check(own_position === positions[chip], $sformatf("own position %0d, expected %0d", own_position,
                                                        positions[chip]));
      if (latest - earliest >= 24'h10_0000) begin
        check(solved_rejected === 1'b1, $sformatf("spread %0d not rejected", latest - earliest));
      end else begin
        check(solved_rejected === 1'b0 && solved_int === trim[19:8] && solved_frac === trim[7:0],
              $sformatf("trim %0d/%0d rejected %b, expected %0d/%0d", solved_int, solved_frac, solved_rejected,
                        trim[19:8], trim[7:0]));
      end
      sets_solved++;
      @(posedge clk);

      // every frame has left before the slots are read
      wait_until_sent();
      waited = 0;
      while (tx_expected.size() != 0 && waited < STEP_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      check(tx_expected.size() == 0, $sformatf("%0d frames not sent", tx_expected.size()));
      cycles(10);
      read_slot(chip, 256);
      for (int c = 0; c < count; c++) begin
        if (c != chip) read_slot(c, 8);
      end
      read_table(bank, 8);
      bank = !bank;
      w++;
    end
    cycles(20);
  endtask

  // TIMEOUT as the engine sees it from cycle at on
  task automatic write_timeout(input int at, input logic [31:0] value);
    while (cycle < at - 1) @(posedge clk);
    check(cycle == at - 1, $sformatf("TIMEOUT write meant for cycle %0d made in cycle %0d", at, cycle + 1));
    timeout <= value;
  endtask

  // A frame from the previous chip that stops after a few words, under TIMEOUT first and then second from idle count
  // at on. It must be abandoned at idle count expected.
  task automatic abandon(input string name, input logic [31:0] first, input int at, input logic [31:0] second,
                         input int expected);
    frame_t f;
    stage = name;
    timeout <= first;
    f = peer_frame(0, 1, 16'(below(65536)), 24'd3000000);
    f.words = 2 + below(100);
    rx_queue.push_back(f);
    wait_until_sent();
    @(posedge clk);
    write_timeout(idle_from + at, second);
    while (frame_dropped !== 1'b1 && cycle < idle_from + expected + DROPPED_DELAY + 8) @(posedge clk);
    check(frame_dropped === 1'b1 && cycle - DROPPED_DELAY - idle_from == expected,
          $sformatf("frame abandoned after %0d words at idle count %0d, expected %0d", f.words,
                    cycle - DROPPED_DELAY - idle_from, expected));
    cycles(4);
  endtask

  task automatic abandons();
    frame_t f;
    configure(1, 3);
    abandon("TIMEOUT lowered below the idle count", 'hffff_ffff, 'h180, 'h100, 'h180);
    abandon("TIMEOUT lowered to the idle count", 'h0100_0000, 'h100, 'h100, 'h100);
    abandon("TIMEOUT raised at the old value", 'hff, 'hff, 'h100, 'h100);
    abandon("TIMEOUT 0x00ffffff lowered to one above the idle count", 'h00ff_ffff, 'h2ff, 'h300, 'h300);

    // the slot is free again, and a whole frame is stored and forwarded
    stage = "frame after the abandoned ones";
    timeout <= 32'd1048576;
    f = peer_frame(0, 1, 16'h0200, 24'd3000000);
    send_frame(f, 3);
    wait_until_sent();
    for (int waited = 0; tx_expected.size() != 0 && waited < STEP_LIMIT; waited++) @(posedge clk);
    check(tx_expected.size() == 0, "frame after the abandoned ones not forwarded");
    check(frames_abandoned == 4 && frames_cut == 4, $sformatf("%0d frames abandoned of %0d cut, expected 4",
                                                              frames_abandoned, frames_cut));
    cycles(20);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    cycles(2);
    rst <= 1'b0;
    ring(2, 3, 16'h1234, 3);
    ring(6, 8, 16'hfffe, 3);
    ring(0, 1, 16'd0, 2);
    ring(3, 4, 16'h0100, 2);
    abandons();
    $display("checks: %0d, %0d frames sent to the next chip, %0d taken from the previous, %0d sets solved",
             checks, frames_received, frames_sent, sets_solved);
    $display("%0d frames cut by the previous chip, %0d abandoned", frames_cut, frames_abandoned);
    $display("%0d indirect reads", indirect_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
