module ila_stats_ring_tb;

  localparam int HALF_PERIOD = 5;
  localparam int MAX_CHIPS = 5;
  localparam int MAX_REPORTS = 40;
  localparam int CYCLE_LIMIT = 400000;

  // correlator at 48 lags and length 64
  localparam int LAGS = 48;
  localparam int INT_LENGTH = 64;
  localparam int BINS = 1024;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int GROUPS = LAGS / 4;
  localparam int WINDOW_PERIOD = PASSES * INT_LENGTH;
  localparam int FIRST_SAMPLES = 521;
  localparam int LAG_BASE = 2000;
  localparam int LAG_STEP = 40;

  // register file
  localparam int REGISTER_WAIT = 32;
  localparam int WRITE_GAP = 6;
  localparam logic [31:0] TIMEOUT_RESET = 32'd1048576;

  // links
  localparam int LAST_WORD = 128;
  localparam int FRAME_CYCLES = 256;
  localparam int LINK_REPORTS = 2;

  // recovery
  localparam int RECOVERY_WINDOWS = 2;
  localparam int STEADY_WINDOWS = 10;
  localparam int FAULT_WINDOW = 40;
  localparam int RESTART_WINDOWS = 3;
  localparam int START_SPACING = 22120;
  localparam int SHOWN_CLOSES = 24;

  logic clk = 1'b0;

  logic              rst [MAX_CHIPS];
  logic              link_enable [MAX_CHIPS];
  logic              corr_enable [MAX_CHIPS];
  logic [2:0]        chip_number [MAX_CHIPS];
  logic [2:0]        chip_count_m1 [MAX_CHIPS];
  logic [31:0]       timeout [MAX_CHIPS];
  logic [1:0]        bank_full [MAX_CHIPS];
  logic [1:0][14:0]  bank_lag_base [MAX_CHIPS];
  logic [1:0]        bank_release [MAX_CHIPS];
  logic              tbl_rd_req [MAX_CHIPS];
  logic              tbl_rd_bank [MAX_CHIPS];
  logic [7:0]        tbl_rd_addr [MAX_CHIPS];
  logic              tbl_rd_ack [MAX_CHIPS];
  logic [127:0]      tbl_rd_data [MAX_CHIPS];
  logic              tbl_rd_valid [MAX_CHIPS];
  logic [63:0]       rx_data [MAX_CHIPS];
  logic              rx_valid [MAX_CHIPS];
  logic              rx_last [MAX_CHIPS];
  logic              rx_ready [MAX_CHIPS];
  logic [63:0]       tx_data [MAX_CHIPS];
  logic              tx_valid [MAX_CHIPS];
  logic              tx_last [MAX_CHIPS];
  logic              tx_ready [MAX_CHIPS];
  logic              solved_valid [MAX_CHIPS];
  logic [15:0]       solved_window [MAX_CHIPS];
  logic [11:0]       solved_int [MAX_CHIPS];
  logic [7:0]        solved_frac [MAX_CHIPS];
  logic              solved_rejected [MAX_CHIPS];
  logic              solved_timed_out [MAX_CHIPS];
  logic [15:0]       window_number [MAX_CHIPS];
  logic [23:0]       own_position [MAX_CHIPS];
  logic              frame_dropped [MAX_CHIPS];
  logic              own_taken [MAX_CHIPS];
  logic              withdrawn [MAX_CHIPS];
  logic              behind [MAX_CHIPS];
  logic              closed_behind [MAX_CHIPS];
  logic              advanced [MAX_CHIPS];
  logic              ind_ack [MAX_CHIPS];
  logic [31:0]       ind_data [MAX_CHIPS];

  int chips = 3;

  for (genvar c = 0; c < MAX_CHIPS; c++) begin : g_chip
    ila_stats #(
      .LAGS(LAGS)
    ) dut (
      .clk(clk),
      .rst(rst[c]),
      .test_en(1'b0),
      .link_enable(link_enable[c]),
      .chip_number(chip_number[c]),
      .chip_count_m1(chip_count_m1[c]),
      .timeout(timeout[c]),
      .bank_full(bank_full[c]),
      .bank_lag_base(bank_lag_base[c]),
      .bank_release(bank_release[c]),
      .tbl_rd_req(tbl_rd_req[c]),
      .tbl_rd_bank(tbl_rd_bank[c]),
      .tbl_rd_addr(tbl_rd_addr[c]),
      .tbl_rd_ack(tbl_rd_ack[c]),
      .tbl_rd_data(tbl_rd_data[c]),
      .tbl_rd_valid(tbl_rd_valid[c]),
      .peer_rx_data(rx_data[c]),
      .peer_rx_valid(rx_valid[c]),
      .peer_rx_last(rx_last[c]),
      .peer_rx_ready(rx_ready[c]),
      .peer_tx_data(tx_data[c]),
      .peer_tx_valid(tx_valid[c]),
      .peer_tx_last(tx_last[c]),
      .peer_tx_ready(tx_ready[c]),
      .solved_valid(solved_valid[c]),
      .solved_window(solved_window[c]),
      .solved_int(solved_int[c]),
      .solved_frac(solved_frac[c]),
      .solved_rejected(solved_rejected[c]),
      .solved_timed_out(solved_timed_out[c]),
      .window_number(window_number[c]),
      .own_position(own_position[c]),
      .frame_dropped(frame_dropped[c]),
      .ind_req(1'b0),
      .ind_addr(32'd0),
      .ind_ack(ind_ack[c]),
      .ind_data(ind_data[c])
    );

    assign own_taken[c] = dut.own_taken;
    assign withdrawn[c] = dut.send_withdraw;
    assign behind[c] = dut.u_slots.behind;
    assign closed_behind[c] = dut.u_slots.close_timed_out && dut.u_slots.behind;
    assign advanced[c] = dut.u_slots.advance;

    // chip c takes from chip c - 1 and sends to chip c + 1
    assign rx_data[c] = tx_data[(c + chips - 1) % chips];
    assign rx_valid[c] = tx_valid[(c + chips - 1) % chips];
    assign rx_last[c] = tx_last[(c + chips - 1) % chips];
    assign tx_ready[c] = rx_ready[(c + 1) % chips];
  end

  always #HALF_PERIOD clk = ~clk;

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

  localparam logic [63:0] RANDOM_BASE = 64'h3C6E_F372_FE94_F82B;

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

  // correlator banks
  // Windows fill the two banks in turn from reset. A window starts once corr_enable is set, the bank to be filled
  // has been released and the history covers the deepest lag, and its bank is full one window period later.

  logic [31:0] table_bins [MAX_CHIPS][2][BINS];
  logic [23:0] bank_positions [MAX_CHIPS][$];
  bit          filling [MAX_CHIPS];
  bit          fill_bank [MAX_CHIPS];
  int          fill_cycles [MAX_CHIPS];
  int          history_at [MAX_CHIPS];
  logic        bin_writes [MAX_CHIPS];
  logic        bin_write_bank [MAX_CHIPS];
  bit          read_due [MAX_CHIPS];
  logic [127:0] read_word [MAX_CHIPS];
  int          banks_filled [MAX_CHIPS];

  function automatic int lag_base_of(input int chip);
    return LAG_BASE + LAG_STEP * chip;
  endfunction

  function automatic int history_cycles(input int chip);
    return FIRST_SAMPLES + (lag_base_of(chip) + PASSES * LAGS + 16 + 7) / 8 + 2;
  endfunction

  // a bank with one peak, and the position that the engine must find for it
  function automatic logic [23:0] fill(input int chip, input bit bank);
    longint y0;
    longint ym;
    longint yp;
    longint n;
    longint d;
    int peak;
    int delta;
    for (int i = 0; i < BINS; i++) table_bins[chip][bank][i] = 32'(below(200000)) - 32'd100000;
    peak = below(BINS);
    table_bins[chip][bank][peak] = 32'd1000000 + 32'(below(1000));
    y0 = longint'($signed(table_bins[chip][bank][peak]));
    ym = (peak > 0) ? longint'($signed(table_bins[chip][bank][peak - 1])) : 0;
    yp = (peak < BINS - 1) ? longint'($signed(table_bins[chip][bank][peak + 1])) : 0;
    n = yp - ym;
    d = 2 * y0 - ym - yp;
    if (peak == 0 || peak == BINS - 1 || d == 0) begin
      delta = 0;
    end else begin
      delta = int'((128 * ((n < 0) ? -n : n)) / d);
      if (n < 0) delta = -delta;
    end
    return 24'((lag_base_of(chip) + peak) * 256 + delta);
  endfunction

  function automatic logic [127:0] table_word(input int chip, input logic bank, input logic [7:0] address);
    return {table_bins[chip][bank][{address, 2'd3}], table_bins[chip][bank][{address, 2'd2}],
            table_bins[chip][bank][{address, 2'd1}], table_bins[chip][bank][{address, 2'd0}]};
  endfunction

  // a read of the bank being written waits while the bin writer uses its macros
  for (genvar c = 0; c < MAX_CHIPS; c++) begin : g_port
    assign tbl_rd_ack[c] = tbl_rd_req[c] && !(bin_writes[c] && bin_write_bank[c] == tbl_rd_bank[c]);
  end

  always @(posedge clk) begin
    for (int c = 0; c < MAX_CHIPS; c++) begin
      // table read port, data two cycles after the acknowledge
      tbl_rd_valid[c] <= read_due[c];
      tbl_rd_data[c] <= read_due[c] ? read_word[c] : {next_random(), next_random()};
      read_due[c] = !rst[c] && tbl_rd_ack[c] === 1'b1;
      if (read_due[c]) read_word[c] = table_word(c, tbl_rd_bank[c], tbl_rd_addr[c]);

      if (rst[c]) begin
        filling[c] = 1'b0;
        fill_bank[c] = 1'b0;
        history_at[c] = cycle + history_cycles(c);
        bank_positions[c].delete();
        bank_full[c] <= '0;
        bin_writes[c] <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (bank_release[c][b] === 1'b1) bank_full[c][b] <= 1'b0;
        end
        if (filling[c]) begin
          fill_cycles[c]++;
          if (fill_cycles[c] == WINDOW_PERIOD) begin
            bank_positions[c].push_back(fill(c, fill_bank[c]));
            bank_full[c][fill_bank[c]] <= 1'b1;
            bank_lag_base[c][fill_bank[c]] <= 15'(lag_base_of(c));
            banks_filled[c]++;
            fill_bank[c] = !fill_bank[c];
            filling[c] = 1'b0;
          end
        end
        // the bins of a pass are written at its end, four a cycle
        bin_writes[c] <= filling[c] && (fill_cycles[c] % INT_LENGTH) >= INT_LENGTH - GROUPS;
        bin_write_bank[c] <= fill_bank[c];
        if (!filling[c] && corr_enable[c] && bank_full[c][fill_bank[c]] !== 1'b1 && cycle >= history_at[c]) begin
          filling[c] = 1'b1;
          fill_cycles[c] = 0;
        end
      end
    end
  end

  // own frames and solved sets
  // The position of each own frame is taken from the bank that it came from, and a solved set is compared with the
  // own positions that the configured chips sent for its window.

  typedef struct {
    int cycle;
    int window;
    bit solved;
  } close_t;

  close_t closes [MAX_CHIPS][$];
  logic [23:0] sent_positions [int];
  int frames_dropped [MAX_CHIPS];
  int sets_checked = 0;
  bit closed_now = 1'b0;

  function automatic int position_key(input int chip, input int window);
    return chip * 65536 + window;
  endfunction

  always @(posedge clk) begin
    logic [23:0] latest;
    logic [23:0] trim;
    bit known;
    for (int c = 0; c < chips; c++) begin
      if (!rst[c]) begin
        if (own_taken[c] === 1'b1) begin
          if (bank_positions[c].size() == 0) begin
            fail($sformatf("chip %0d took an own frame with no full bank", c));
          end else begin
            check(own_position[c] === bank_positions[c][0],
                  $sformatf("chip %0d own position %0d for window %0d, expected %0d", c, own_position[c],
                            window_number[c], bank_positions[c][0]));
            sent_positions[position_key(c, int'(window_number[c]))] = bank_positions[c].pop_front();
          end
        end
        if (frame_dropped[c] === 1'b1) frames_dropped[c]++;
        if (solved_valid[c] === 1'b1 || solved_timed_out[c] === 1'b1) begin
          check(!(solved_valid[c] === 1'b1 && solved_timed_out[c] === 1'b1),
                $sformatf("chip %0d window %0d both solved and timed out", c, solved_window[c]));
          closes[c].push_back('{cycle, int'(solved_window[c]), solved_valid[c] === 1'b1});
          closed_now = 1'b1;
        end
        if (solved_valid[c] === 1'b1) begin
          latest = '0;
          known = 1'b1;
          for (int d = 0; d < chips; d++) begin
            if (!sent_positions.exists(position_key(d, int'(solved_window[c])))) begin
              known = 1'b0;
            end else if (sent_positions[position_key(d, int'(solved_window[c]))] > latest) begin
              latest = sent_positions[position_key(d, int'(solved_window[c]))];
            end
          end
          if (!known) begin
            fail($sformatf("chip %0d solved window %0d, which a chip has sent no own frame of", c,
                           solved_window[c]));
          end else begin
            sets_checked++;
            trim = latest - sent_positions[position_key(c, int'(solved_window[c]))];
            check(solved_rejected[c] === 1'b0 && solved_int[c] === trim[19:8] && solved_frac[c] === trim[7:0],
                  $sformatf("chip %0d window %0d trim %0d/%0d rejected %b, expected %0d/%0d", c, solved_window[c],
                            solved_int[c], solved_frac[c], solved_rejected[c], trim[19:8], trim[7:0]));
          end
        end
      end
    end
  end

  // link monitor
  // A frame whose header is taken while both ends run must have its last word taken 256 cycles later. A reset of
  // the sender cuts its frame and a reset of the receiver restarts it, and such a frame is not timed.

  int link_index [MAX_CHIPS];
  int header_cycle [MAX_CHIPS];
  bit link_live [MAX_CHIPS];
  bit link_reported [MAX_CHIPS];
  int link_faults [MAX_CHIPS];
  int frames_timed [MAX_CHIPS];
  int refused_words [MAX_CHIPS];

  function automatic void link_fault(input int chip, input string message);
    link_faults[chip]++;
    if (link_faults[chip] <= LINK_REPORTS) fail(message);
  endfunction

  always @(posedge clk) begin
    int next;
    bit taken;
    bit refused;
    for (int c = 0; c < chips; c++) begin
      next = (c + 1) % chips;
      taken = tx_valid[c] === 1'b1 && rx_ready[next] === 1'b1;
      refused = tx_valid[c] === 1'b1 && rx_ready[next] !== 1'b1;
      if (rst[c] || rst[next]) begin
        if (link_index[c] != 0) link_live[c] = 1'b0;
        if (rst[next]) link_index[c] = 0;
      end else begin
        if (refused && link_index[c] > 0 && link_live[c]) begin
          refused_words[c]++;
          if (!link_reported[c]) begin
            link_fault(c, $sformatf("link %0d to %0d refused word %0d, %0d cycles after the header", c, next,
                                    link_index[c], cycle - header_cycle[c]));
            link_reported[c] = 1'b1;
          end
        end
        if (taken) begin
          if (link_index[c] == 0) begin
            header_cycle[c] = cycle;
            link_live[c] = 1'b1;
            link_reported[c] = 1'b0;
          end
          if (tx_last[c] === 1'b1) begin
            if (link_live[c] && link_index[c] == LAST_WORD) begin
              frames_timed[c]++;
              if (cycle - header_cycle[c] != FRAME_CYCLES) begin
                link_fault(c, $sformatf("link %0d to %0d took the last word %0d cycles after the header, expected %0d",
                                        c, next, cycle - header_cycle[c], FRAME_CYCLES));
              end
            end
            link_index[c] = 0;
          end else begin
            link_index[c]++;
          end
        end
      end
    end
  end

  // switches to an older frame and catch-up steps, in the phases start, fault and recovery
  localparam int START = 0;
  localparam int FAULT = 1;
  localparam int RECOVERY = 2;

  int phase = START;
  int switches [MAX_CHIPS][3];
  int behind_closes [MAX_CHIPS][3];
  int advances [MAX_CHIPS][3];

  always @(posedge clk) begin
    for (int c = 0; c < chips; c++) begin
      if (!rst[c]) begin
        if (withdrawn[c] === 1'b1) switches[c][phase]++;
        if (closed_behind[c] === 1'b1) behind_closes[c][phase]++;
        if (advanced[c] === 1'b1) advances[c][phase]++;
      end
    end
  end

  // recovery
  // From a start, the first window that every chip solves is the common window. Each chip must close at most
  // RECOVERY_WINDOWS windows without a set, and from the common window on solve every window in turn.

  int common_window;
  int recovery_cycles;
  int without_set [MAX_CHIPS];
  int in_order [MAX_CHIPS];
  bit out_of_order [MAX_CHIPS];

  function automatic int solved_at(input int chip, input int from, input int window);
    for (int k = 0; k < closes[chip].size(); k++) begin
      if (closes[chip][k].cycle >= from && closes[chip][k].solved && closes[chip][k].window == window) return k;
    end
    return -1;
  endfunction

  function automatic void analyse(input int from);
    int first;
    int expected;
    common_window = -1;
    recovery_cycles = -1;
    for (int c = 0; c < chips; c++) begin
      without_set[c] = 0;
      in_order[c] = 0;
      out_of_order[c] = 1'b0;
      for (int k = 0; k < closes[c].size(); k++) begin
        if (closes[c][k].cycle >= from && !closes[c][k].solved) without_set[c]++;
      end
    end

    for (int k = 0; k < closes[0].size(); k++) begin
      bit everywhere;
      int last_cycle;
      if (closes[0][k].cycle < from || !closes[0][k].solved) continue;
      everywhere = 1'b1;
      last_cycle = closes[0][k].cycle;
      for (int c = 1; c < chips; c++) begin
        first = solved_at(c, from, closes[0][k].window);
        if (first < 0) begin
          everywhere = 1'b0;
        end else if (closes[c][first].cycle > last_cycle) begin
          last_cycle = closes[c][first].cycle;
        end
      end
      if (everywhere) begin
        common_window = closes[0][k].window;
        recovery_cycles = last_cycle - from;
        break;
      end
    end
    if (common_window < 0) return;

    for (int c = 0; c < chips; c++) begin
      first = solved_at(c, from, common_window);
      expected = common_window;
      for (int k = first; k < closes[c].size(); k++) begin
        if (!closes[c][k].solved || closes[c][k].window != expected) begin
          out_of_order[c] = 1'b1;
          break;
        end
        in_order[c]++;
        expected++;
      end
    end
  endfunction

  function automatic bit settled();
    if (common_window < 0) return 1'b0;
    for (int c = 0; c < chips; c++) begin
      if (out_of_order[c]) return 1'b1;
    end
    for (int c = 0; c < chips; c++) begin
      if (in_order[c] < STEADY_WINDOWS + 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string close_list(input int chip, input int from);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int k = 0; k < closes[chip].size(); k++) begin
      if (closes[chip][k].cycle < from) continue;
      if (shown == SHOWN_CLOSES) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %0d%s", closes[chip][k].window, closes[chip][k].solved ? "" : "t")};
      shown++;
    end
    return text;
  endfunction

  task automatic judge(input string name, input int from);
    analyse(from);
    if (common_window < 0) begin
      $display("%s: no window solved by every chip in %0d cycles", name, cycle - from);
    end else begin
      $display("%s: window %0d first solved by every chip, %0d cycles after the start", name, common_window,
               recovery_cycles);
    end
    for (int c = 0; c < chips; c++) begin
      $display("%s: chip %0d closed %0d windows without a set, then %0d solved in order; closes (t timed out):%s",
               name, c, without_set[c], in_order[c], close_list(c, from));
    end
    check(common_window >= 0, "no window solved by every chip");
    for (int c = 0; c < chips; c++) begin
      check(without_set[c] <= RECOVERY_WINDOWS,
            $sformatf("chip %0d closed %0d windows without a set, at most %0d allowed", c, without_set[c],
                      RECOVERY_WINDOWS));
      check(common_window < 0 || !out_of_order[c],
            $sformatf("chip %0d missed a window after window %0d", c, common_window + in_order[c] - 1));
      check(common_window < 0 || in_order[c] >= STEADY_WINDOWS + 1,
            $sformatf("chip %0d solved %0d windows in order from window %0d, expected %0d", c, in_order[c],
                      common_window, STEADY_WINDOWS + 1));
    end
  endtask

  // waits for the chips to settle after a start, at most limit cycles
  task automatic observe(input int from, input int limit);
    closed_now = 1'b0;
    while (cycle < from + limit) begin
      @(posedge clk);
      if (closed_now) begin
        closed_now = 1'b0;
        analyse(from);
        if (settled()) break;
      end
    end
  endtask

  // configuration, as the register file applies it

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hold_reset(input int chip);
    rst[chip] <= 1'b1;
    link_enable[chip] <= 1'b0;
    corr_enable[chip] <= 1'b0;
    chip_number[chip] <= '0;
    chip_count_m1[chip] <= '0;
    timeout[chip] <= TIMEOUT_RESET;
  endtask

  // TIMEOUT and CHIP are written after the core half's wait, and CONTROL = 7 at enable
  task automatic configure(input int chip, input logic [31:0] value);
    timeout[chip] <= value;
    cycles(WRITE_GAP);
    chip_number[chip] <= 3'(chip);
    chip_count_m1[chip] <= 3'(chips - 1);
    cycles(WRITE_GAP);
  endtask

  task automatic enable(input int chip);
    link_enable[chip] <= 1'b1;
    corr_enable[chip] <= 1'b1;
  endtask

  task automatic restart(input int chip, input logic [31:0] value);
    hold_reset(chip);
    cycles(4);
    rst[chip] <= 1'b0;
    cycles(REGISTER_WAIT);
    configure(chip, value);
    enable(chip);
  endtask

  // waits until every chip has closed window, or for at most limit cycles
  task automatic wait_window(input int window, input int from, input int limit);
    bit reached;
    reached = 1'b0;
    while (!reached && cycle < from + limit) begin
      @(posedge clk);
      reached = 1'b1;
      for (int c = 0; c < chips; c++) begin
        if (closes[c].size() == 0 || closes[c][$].cycle < from || closes[c][$].window < window) reached = 1'b0;
      end
    end
    check(reached, $sformatf("window %0d not closed by every chip within %0d cycles", window, limit));
  endtask

  task automatic wait_closes(input int chip, input int count, input int from, input int limit);
    int seen;
    seen = 0;
    while (seen < count && cycle < from + limit) begin
      @(posedge clk);
      seen = 0;
      for (int k = 0; k < closes[chip].size(); k++) begin
        if (closes[chip][k].cycle >= from) seen++;
      end
    end
    check(seen >= count, $sformatf("chip %0d closed %0d windows in %0d cycles, expected %0d", chip, seen, limit,
                                   count));
  endtask

  // Case A: three chips solve to window 40, then chip 0 stops (a core reset, or link_enable cleared), chip 1 is reset
  // and numbers its own windows alone, and chip 0 comes back.
  task automatic chip_comes_back(input bit by_link, input logic [31:0] value, output int last_start);
    int from;
    int offset [MAX_CHIPS];
    chips = 3;
    for (int c = 0; c < MAX_CHIPS; c++) hold_reset(c);
    cycles(4);
    for (int c = 0; c < chips; c++) rst[c] <= 1'b0;
    cycles(REGISTER_WAIT);
    for (int c = 0; c < chips; c++) configure(c, value);
    for (int c = 0; c < chips; c++) offset[c] = below(64);
    from = cycle;
    for (int step = 0; step < 64; step++) begin
      for (int c = 0; c < chips; c++) begin
        if (offset[c] == step) enable(c);
      end
      @(posedge clk);
    end

    stage = "ring";
    wait_window(FAULT_WINDOW, from, 2 * int'(value) + (FAULT_WINDOW + 8) * WINDOW_PERIOD);
    judge("start", from);

    phase = FAULT;
    stage = by_link ? "chip 0 link disabled" : "chip 0 in reset";
    if (by_link) begin
      link_enable[0] <= 1'b0;
    end else begin
      hold_reset(0);
    end
    cycles(WINDOW_PERIOD + below(WINDOW_PERIOD));

    stage = "chip 1 restarted alone";
    from = cycle;
    restart(1, value);
    wait_closes(1, RESTART_WINDOWS, from, (RESTART_WINDOWS + 2) * (int'(value) + WINDOW_PERIOD));
    $display("chip 1 alone: closes (t timed out):%s", close_list(1, from));
    cycles(below(WINDOW_PERIOD));

    stage = "chip 0 back";
    if (by_link) begin
      link_enable[0] <= 1'b1;
    end else begin
      rst[0] <= 1'b0;
      cycles(REGISTER_WAIT);
      configure(0, value);
      enable(0);
    end
    last_start = cycle;
  endtask

  // Case B: five chips configured together and enabled one by one, START_SPACING cycles apart
  task automatic staggered_start(input logic [31:0] value, output int last_start);
    chips = 5;
    for (int c = 0; c < MAX_CHIPS; c++) hold_reset(c);
    cycles(4);
    for (int c = 0; c < chips; c++) rst[c] <= 1'b0;
    cycles(REGISTER_WAIT);
    for (int c = 0; c < chips; c++) configure(c, value);
    stage = "staggered start";
    for (int c = 0; c < chips; c++) begin
      if (c > 0) cycles(START_SPACING - 1);
      enable(c);
      @(posedge clk);
    end
    last_start = cycle - 1;
  endtask

  initial begin
    int seed;
    string run;
    logic [31:0] value;
    int last_start;
    int limit;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", run)) run = "reset";
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d, case %s", seed, run);
    for (int c = 0; c < MAX_CHIPS; c++) begin
      hold_reset(c);
      bank_lag_base[c] = '0;
      filling[c] = 1'b0;
      read_due[c] = 1'b0;
    end
    cycles(2);

    case (run)
      "reset", "link": begin
        value = 32'd8128;
        chip_comes_back(run == "link", value, last_start);
      end
      "staggered": begin
        value = 32'd11272;
        staggered_start(value, last_start);
      end
      default: begin
        $display("BENCH FAIL: no case %s (reset, link or staggered)", run);
        $error("no case %s", run);
        $finish;
      end
    endcase

    stage = "recovery";
    $display("chips: %0d, TIMEOUT %0d, window period %0d, last start in cycle %0d", chips, value, WINDOW_PERIOD,
             last_start);
    phase = RECOVERY;
    limit = 8 * int'(value) + (STEADY_WINDOWS + 4) * WINDOW_PERIOD;
    observe(last_start, limit);
    judge("recovery", last_start);
    $display("recovery: switches and catch-up steps at the start, in the fault and from the last start");
    for (int c = 0; c < chips; c++) begin
      $display("recovery: chip %0d switches %0d/%0d/%0d, catch-up steps %0d/%0d/%0d, closes %0d/%0d/%0d",
               c, switches[c][START], switches[c][FAULT], switches[c][RECOVERY],
               behind_closes[c][START] + advances[c][START], behind_closes[c][FAULT] + advances[c][FAULT],
               behind_closes[c][RECOVERY] + advances[c][RECOVERY], behind_closes[c][START], behind_closes[c][FAULT],
               behind_closes[c][RECOVERY]);
    end

    for (int c = 0; c < chips; c++) begin
      check(link_faults[c] == 0, $sformatf("link %0d: %0d faults, %0d bin words refused", c, link_faults[c],
                                           refused_words[c]));
      check(frames_timed[c] >= (chips - 1) * STEADY_WINDOWS,
            $sformatf("link %0d: %0d frames timed, expected %0d or more", c, frames_timed[c],
                      (chips - 1) * STEADY_WINDOWS));
      $display("link %0d: %0d frames timed, %0d faults, %0d bin words refused", c, frames_timed[c], link_faults[c],
               refused_words[c]);
      $display("chip %0d: %0d banks filled, %0d frames dropped", c, banks_filled[c], frames_dropped[c]);
    end
    check(sets_checked > 0, "no solved set checked");
    $display("checks: %0d, %0d solved sets checked, %0d cycles", checks, sets_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
