`timescale 1ns/1ps

module ventnor_ila_tb;

  import ila_pkg::*;
  import ila_tb_pkg::*;

  // planned correlator size, used only to place a peak in the last tile
  localparam int LAGS = 48;
  localparam int OWN_WORDS = 64;
  localparam int CASE_WORDS = 160;
  localparam int MAX_SAMPLES = 8 * CASE_WORDS;
  localparam int HISTORY = 4096;
  localparam int REJECT_LIMIT = 4096 * 256;
  localparam int PEERS = 7;
  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0003;

  string test_name = "workload";
  real period_ns = 0.714;
  longint watchdog_ns = 1000000;
  int checks = 0;
  int failures = 0;
  longint cycle = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [127:0] in_data = '0;
  logic         in_update = 1'b0;
  logic [127:0] out_data;
  logic [95:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic [63:0]  peer_rx_data;
  logic         peer_rx_valid;
  logic         peer_rx_last;
  logic         peer_rx_ready;
  logic [63:0]  peer_tx_data;
  logic         peer_tx_valid;
  logic         peer_tx_last;
  logic         peer_tx_ready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ventnor_ila dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_data(in_data),
    .in_update(in_update),
    .out_data(out_data),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .peer_rx_data(peer_rx_data),
    .peer_rx_valid(peer_rx_valid),
    .peer_rx_last(peer_rx_last),
    .peer_rx_ready(peer_rx_ready),
    .peer_tx_data(peer_tx_data),
    .peer_tx_valid(peer_tx_valid),
    .peer_tx_last(peer_tx_last),
    .peer_tx_ready(peer_tx_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ila_tb_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // register clock, 200 MHz, started off the core edges
  initial begin
    #1.13;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // failures and checks
  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, what);
    $error("%s", what);
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) fail(what);
  endfunction

  // bench peers: peer p is chip (dut_chip + 1 + p) mod ring_count

  int ring_count = 1;
  int dut_chip = 0;

  logic [63:0] p_rx_data [PEERS];
  logic        p_rx_valid [PEERS];
  logic        p_rx_last [PEERS];
  logic        p_rx_ready [PEERS];
  logic [63:0] p_tx_data [PEERS];
  logic        p_tx_valid [PEERS];
  logic        p_tx_last [PEERS];
  logic        p_tx_ready [PEERS];
  logic [2:0]  p_chip [PEERS];
  logic        p_reset [PEERS];
  int          p_stall [PEERS];
  int          p_timeout [PEERS];
  logic        p_hold [PEERS];

  initial begin
    for (int p = 0; p < PEERS; p++) begin
      p_reset[p] = 1'b0;
      p_stall[p] = 0;
      p_timeout[p] = 0;
      p_hold[p] = 1'b0;
    end
  end

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      p_chip[p] = 3'((dut_chip + 1 + p) % ring_count);
      if (p == 0) begin
        p_rx_data[p] = peer_tx_data;
        p_rx_valid[p] = peer_tx_valid && ring_count > 1;
        p_rx_last[p] = peer_tx_last;
      end else begin
        p_rx_data[p] = p_tx_data[p - 1];
        p_rx_valid[p] = p_tx_valid[p - 1] && p < ring_count - 1;
        p_rx_last[p] = p_tx_last[p - 1];
      end
      if (p == ring_count - 2) begin
        p_tx_ready[p] = peer_rx_ready;
      end else if (p < PEERS - 1) begin
        p_tx_ready[p] = p_rx_ready[p + 1];
      end else begin
        p_tx_ready[p] = 1'b0;
      end
    end
    if (ring_count > 1) begin
      peer_rx_data = p_tx_data[ring_count - 2];
      peer_rx_valid = p_tx_valid[ring_count - 2];
      peer_rx_last = p_tx_last[ring_count - 2];
      peer_tx_ready = p_rx_ready[0];
    end else begin
      // a lone chip has no link, so anything it sends is taken and seen
      peer_rx_data = '0;
      peer_rx_valid = 1'b0;
      peer_rx_last = 1'b0;
      peer_tx_ready = 1'b1;
    end
  end

  for (genvar p = 0; p < PEERS; p++) begin : g_peer
    ila_tb_peer u_peer (
      .clk(core_clk),
      .chip_number(p_chip[p]),
      .chip_count(4'(ring_count)),
      .in_reset(p_reset[p]),
      .stall_percent(p_stall[p]),
      .timeout(p_timeout[p]),
      .hold_ready(p_hold[p]),
      .rx_data(p_rx_data[p]),
      .rx_valid(p_rx_valid[p]),
      .rx_last(p_rx_last[p]),
      .rx_ready(p_rx_ready[p]),
      .tx_data(p_tx_data[p]),
      .tx_valid(p_tx_valid[p]),
      .tx_last(p_tx_last[p]),
      .tx_ready(p_tx_ready[p])
    );
  end

  task automatic peer_emit(input int p, input int window, input int position, input int start, input int bin_window);
    case (p)
      0: g_peer[0].u_peer.emit(window, position, start, bin_window);
      1: g_peer[1].u_peer.emit(window, position, start, bin_window);
      2: g_peer[2].u_peer.emit(window, position, start, bin_window);
      3: g_peer[3].u_peer.emit(window, position, start, bin_window);
      4: g_peer[4].u_peer.emit(window, position, start, bin_window);
      5: g_peer[5].u_peer.emit(window, position, start, bin_window);
      default: g_peer[6].u_peer.emit(window, position, start, bin_window);
    endcase
  endtask

  task automatic peer_emit_raw(input int p, input ila_tb_frame frame);
    case (p)
      0: g_peer[0].u_peer.emit_raw(frame);
      1: g_peer[1].u_peer.emit_raw(frame);
      2: g_peer[2].u_peer.emit_raw(frame);
      3: g_peer[3].u_peer.emit_raw(frame);
      4: g_peer[4].u_peer.emit_raw(frame);
      5: g_peer[5].u_peer.emit_raw(frame);
      default: g_peer[6].u_peer.emit_raw(frame);
    endcase
  endtask

  // stimulus

  // periodic input of period_words cycles, from a case file or from the mixer
  bit periodic = 1'b1;
  int period_words = OWN_WORDS;
  logic [15:0] pattern [MAX_SAMPLES];
  logic [31:0] stimulus_seed = 32'h5eed_0001;

  // observation: a case file's samples, or the expected output through a two-tap channel
  bit obs_on = 1'b0;
  bit obs_from_case = 1'b0;
  logic [11:0] case_obs [MAX_SAMPLES];
  int obs_lag = 100;
  int obs_phase = 0;
  logic [63:0] obs_mask = '1;
  longint gap_first[$];
  int gap_length = 0;
  int strobe_spacing = 0;

  // case files
  logic [127:0] case_input_words [CASE_WORDS];
  logic [95:0] case_obs_words [CASE_WORDS];
  logic [15:0] case_ref_words [CASE_WORDS];
  logic [31:0] case_param [13];
  logic [31:0] case_bins [1024];

  function automatic int period_samples();
    return 8 * period_words;
  endfunction

  function automatic int wrap(input longint s);
    return int'(((s % period_samples()) + period_samples()) % period_samples());
  endfunction

  function automatic int xval(input longint s);
    logic [31:0] hashed;
    if (s < 0) return 0;
    if (periodic) return int'($signed(pattern[int'(s % period_samples())]));
    hashed = mix(32'(s) ^ stimulus_seed);
    return int'($signed(hashed[15:0]));
  endfunction

  function automatic logic [127:0] input_word(input longint t);
    logic [127:0] word;
    for (int k = 0; k < 8; k++) begin
      word[16 * k +: 16] = 16'(xval(8 * t + k));
    end
    return word;
  endfunction

  // input samples as driven, so that a change of stimulus is seen only where it was driven
  logic [127:0] input_history [HISTORY];

  function automatic int driven_sample(input longint s);
    if (s < 0) return 0;
    return int'($signed(input_history[int'((s >>> 3) % HISTORY)][16 * int'(s % 8) +: 16]));
  endfunction

  // trim path formula
  function automatic int trimmed_sample(input longint s, input int trim_int, input int trim_frac);
    longint a;
    longint b;
    a = driven_sample(s - 72 - trim_int);
    b = driven_sample(s - 73 - trim_int);
    return int'(((256 - trim_frac) * a + trim_frac * b + 128) >>> 8);
  endfunction

  function automatic logic [127:0] trimmed_word(input longint t, input int trim_int, input int trim_frac);
    logic [127:0] word;
    for (int k = 0; k < 8; k++) begin
      word[16 * k +: 16] = 16'(trimmed_sample(8 * t + k, trim_int, trim_frac));
    end
    return word;
  endfunction

  // trim model and output check

  int active_int = 0;
  int active_frac = 0;
  bit pending_valid = 1'b0;
  int pending_int = 0;
  int pending_frac = 0;
  longint switch_cycle[$];
  int switch_int[$];
  int switch_frac[$];
  bit strobe_request = 1'b0;
  int strobes = 0;

  logic [127:0] expected_out [HISTORY];
  bit filled = 1'b0;
  longint fill_delay = -1;

  // core reset as seen at the port, in port cycles
  bit core_low = 1'b1;
  longint core_fall = 0;
  longint core_rise = -1;
  logic reg_ack_core_before = 1'b0;

  // sustained-throughput and latency measurement
  bit stretch_on = 1'b0;
  longint stretch_cycles = 0;
  longint stretch_samples = 0;
  bit latency_on = 1'b0;
  int latency_guess = -1;
  int latency_run = 0;
  int latency_cycles = -1;

  // ports show their reset values from 3 cycles after the pin is seen low until 2 cycles after it is seen high.
  // In scan mode the pin bypasses the synchronizer, so both delays are 2 cycles shorter.
  int reset_enter = 3;
  int reset_leave = 2;

  function automatic bit core_in_reset(input longint t);
    if (t < core_fall + reset_enter) return 1'b0;
    return core_low || t <= core_rise + reset_leave;
  endfunction

  function automatic int sample_of(input logic [127:0] word, input int k);
    return int'($signed(word[16 * k +: 16]));
  endfunction

  // output sample at out_data time s, from the expected words
  function automatic int expected_sample(input longint s);
    if (s < 0) return 0;
    return sample_of(expected_out[int'((s >>> 3) % HISTORY)], int'(s % 8));
  endfunction

  function automatic logic [11:0] obs_sample(input longint s);
    longint a;
    longint b;
    if (obs_from_case) return case_obs[wrap(s - active_int)];
    a = expected_sample(s - obs_lag);
    b = expected_sample(s - obs_lag - 1);
    return 12'(((256 - obs_phase) * a + obs_phase * b) >>> 12);
  endfunction

  always @(posedge core_clk) begin : tick
    logic [127:0] expected;
    logic [95:0] obs_word;
    longint t;
    longint u;
    bit valid;
    t = cycle;

    // trim in force for output word t
    while (switch_cycle.size() > 0 && switch_cycle[0] <= t) begin
      active_int = switch_int.pop_front();
      active_frac = switch_frac.pop_front();
      void'(switch_cycle.pop_front());
    end

    if (core_in_reset(t)) begin
      filled = 1'b0;
      active_int = 0;
      active_frac = 0;
      pending_valid = 1'b0;
      switch_cycle.delete();
      switch_int.delete();
      switch_frac.delete();
      if (t >= 3) begin
        checks++;
        if (out_data !== '0) fail($sformatf("out_data is %h while the core domain is in reset", out_data));
      end
      expected = '0;
    end else if (!filled) begin
      if (out_data !== '0 && t >= 3) begin
        filled = 1'b1;
        fill_delay = t - core_rise;
        $display("out_data carries samples from cycle %0d, %0d cycles after core_rst_n rose", t, fill_delay);
        check(fill_delay == 521 + reset_leave,
              $sformatf("out_data carries samples from cycle %0d after the reset, expected 521",
                        fill_delay - reset_leave));
      end
    end

    if (filled) begin
      expected = trimmed_word(t, active_int, active_frac);
      checks++;
      if (out_data !== expected) begin
        for (int k = 0; k < 8; k++) begin
          if (out_data[16 * k +: 16] !== expected[16 * k +: 16]) begin
            fail($sformatf("out_data sample %0d (time %0d) is %0d, expected %0d with trim %0d/%0d", k, 8 * t + k,
                           $signed(out_data[16 * k +: 16]), $signed(expected[16 * k +: 16]), active_int,
                           active_frac));
            break;
          end
        end
      end
    end else if (!core_in_reset(t)) begin
      expected = '0;
      if (t >= 3) begin
        checks++;
        if (out_data !== '0) fail($sformatf("out_data is %h before the buffer is filled", out_data));
      end
    end
    expected_out[int'(t % HISTORY)] = expected;

    if (stretch_on) begin
      stretch_cycles++;
      if (filled && out_data === expected) stretch_samples += 8;
    end

    if (latency_on && filled && active_int == 0 && active_frac == 0) begin
      int found;
      found = -1;
      for (int k = 0; k <= 20; k++) begin
        if (out_data === input_history[int'((t - k) % HISTORY)]) begin
          found = k;
          break;
        end
      end
      if (found >= 0 && found == latency_guess) begin
        latency_run++;
      end else begin
        latency_guess = found;
        latency_run = 0;
      end
      if (latency_run >= 32) begin
        latency_cycles = latency_guess;
        latency_on = 1'b0;
      end
    end

    // ports that accept nothing while the core domain is in reset
    if (core_in_reset(t)) begin
      checks++;
      if (peer_rx_ready !== 1'b0) fail("peer_rx_ready is high while the core domain is in reset");
      if (peer_tx_valid !== 1'b0) fail("peer_tx_valid is high while the core domain is in reset");
      if (t >= core_fall + 40 && reg_ack === 1'b1 && reg_ack_core_before === 1'b0) begin
        fail("reg_ack rose while the core domain is in reset");
      end
    end
    reg_ack_core_before = reg_ack;

    // inputs of cycle t + 1
    u = t + 1;
    input_history[int'(u % HISTORY)] = input_word(u);
    in_data <= input_history[int'(u % HISTORY)];
    if (strobe_request || (strobe_spacing > 0 && !pending_valid && $urandom_range(strobe_spacing - 1) == 0)) begin
      in_update <= 1'b1;
      strobe_request = 1'b0;
      strobes++;
      if (pending_valid) begin
        switch_cycle.push_back(u + 9);
        switch_int.push_back(pending_int);
        switch_frac.push_back(pending_frac);
        pending_valid = 1'b0;
      end
    end else begin
      in_update <= 1'b0;
    end

    valid = obs_on && obs_mask[int'(u % OWN_WORDS)];
    foreach (gap_first[i]) begin
      if (u >= gap_first[i] && u < gap_first[i] + gap_length) valid = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      obs_word[12 * k +: 12] = valid ? obs_sample(8 * u + k) : 12'($urandom);
    end
    obs_data <= obs_word;
    obs_valid <= valid;

    cycle <= cycle + 1;
  end

  // reference correlation for a stationary periodic stimulus

  int ref_bins [1024];
  int ref_peak = 0;
  int ref_delta = 0;
  int ref_position = 0;
  int ref_start = 0;
  int threshold = 1024;
  int lag_base = 0;
  int int_length = 64;
  int scale = 0;

  function automatic void compute_reference();
    int out_period [MAX_SAMPLES];
    int obs_period [MAX_SAMPLES];
    int ternary [MAX_SAMPLES];
    int samples;
    int valid_words;
    int repeats;
    longint sum;
    longint shifted;
    longint best;
    longint y0;
    longint ym;
    longint yp;
    longint n;
    longint d;

    samples = period_samples();
    for (int s = 0; s < samples; s++) begin
      out_period[s] = int'(((256 - active_frac) * longint'($signed(pattern[wrap(s - 72 - active_int)])) +
                            active_frac * longint'($signed(pattern[wrap(s - 73 - active_int)])) + 128) >>> 8);
    end
    for (int s = 0; s < samples; s++) begin
      if (obs_from_case) begin
        obs_period[s] = int'($signed(case_obs[wrap(s - active_int)]));
      end else begin
        obs_period[s] = int'(((256 - obs_phase) * longint'(out_period[wrap(s - obs_lag)]) +
                              obs_phase * longint'(out_period[wrap(s - obs_lag - 1)])) >>> 12);
      end
      ternary[s] = out_period[s] > threshold ? 1 : (out_period[s] < -threshold ? -1 : 0);
    end

    // a case stimulus has gaps of whole periods, and the mixer stimulus masks cycles of its period
    valid_words = obs_from_case ? period_words : $countones(obs_mask);
    repeats = int_length / valid_words;
    if (repeats * valid_words != int_length) begin
      fail($sformatf("integration length %0d is not a whole number of stimulus periods", int_length));
    end

    for (int b = 0; b < 1024; b++) begin
      sum = 0;
      for (int r = 0; r < period_words; r++) begin
        if (obs_from_case || obs_mask[r % OWN_WORDS]) begin
          for (int k = 0; k < 8; k++) begin
            sum += obs_period[8 * r + k] * ternary[wrap(8 * r + k - lag_base - b)];
          end
        end
      end
      sum = sum * repeats;
      shifted = sum >>> scale;
      if (shifted > 64'sh7fff_ffff) shifted = 64'sh7fff_ffff;
      if (shifted < -64'sh8000_0000) shifted = -64'sh8000_0000;
      ref_bins[b] = int'(shifted);
    end

    best = ref_bins[0];
    ref_peak = 0;
    for (int b = 1; b < 1024; b++) begin
      if (ref_bins[b] > best) begin
        best = ref_bins[b];
        ref_peak = b;
      end
    end
    ref_delta = 0;
    if (ref_peak > 0 && ref_peak < 1023) begin
      y0 = ref_bins[ref_peak];
      ym = ref_bins[ref_peak - 1];
      yp = ref_bins[ref_peak + 1];
      n = yp - ym;
      d = 2 * y0 - ym - yp;
      if (d != 0) begin
        ref_delta = int'((128 * (n < 0 ? -n : n)) / d);
        if (n < 0) ref_delta = -ref_delta;
      end
    end
    ref_position = (lag_base + ref_peak) * 256 + ref_delta;
    ref_start = ref_peak - 128;
    if (ref_start < 0) ref_start = 0;
    if (ref_start > 768) ref_start = 768;
    $display("reference: lag base %0d, peak bin %0d (%0d), fraction %0d, position %0d, window start %0d",
             lag_base, ref_peak, ref_bins[ref_peak], ref_delta, ref_position, ref_start);
  endfunction

  function automatic logic [31:0] window_bin(input int i);
    return ref_bins[ref_start + i];
  endfunction

  // link monitors: every frame into and out of the dut

  ila_tb_frame rx_building;
  ila_tb_frame tx_building;
  ila_tb_frame rx_frames[$];
  int rx_good = 0;
  int rx_bad = 0;
  int tx_frame_count = 0;
  int tx_word_count = 0;
  int own_frame_count = 0;
  int forwarded_count = 0;
  bit allow_tx_discard = 1'b0;
  int tx_discards = 0;
  longint rx_taken_cycle = -10;
  longint tx_taken_cycle = -10;
  longint rx_word_cycle = -10;
  logic [63:0] held_header = '0;
  longint header_taken_cycle = -1;
  longint untaken_cycle = -10;
  longint word_shown_cycle = 0;
  logic [63:0] untaken_data = '0;
  logic untaken_last = 1'b0;
  logic rx_ready_before = 1'b0;
  longint dut_timeout = 1048576;
  bit link_quiet = 1'b1;
  logic tx_valid_before = 1'b0;

  logic [31:0] control = '0;
  bit own_expect_valid = 1'b0;
  int next_own_window = 0;
  bit adopt_window = 1'b0;
  bit allow_own_skip = 1'b0;
  bit check_order = 1'b1;
  int first_rx_window = -1;
  int last_own_window = -1;
  longint last_own_cycle = -1;
  longint window_period = 0;
  int own_position_of [int];
  int emitted_position [int];
  longint own_frame_cycle [int];

  // peer emission: triggered by the dut's own frame, or by a timer while the dut is silent
  bit peers_follow = 1'b1;
  int peer_delay = -1;
  int peer_offset [8];
  bit peer_skip [int];
  bit peer_scheduled [int];
  int peer_bin_mask = 32'hffff;
  longint emit_at[$];
  int emit_peer[$];
  int emit_window[$];
  bit timer_on = 1'b0;
  longint timer_next = 0;
  longint timer_period = 2000;
  int timer_window = 0;

  function automatic int key(input int window, input int chip);
    return window * 8 + chip;
  endfunction

  function automatic int peer_start(input int chip, input int window);
    return (chip * 97 + window * 13) % 769;
  endfunction

  function automatic void schedule_peers(input int window, input longint base);
    for (int p = 0; p < ring_count - 1; p++) begin
      int chip;
      chip = int'(p_chip[p]);
      if (peer_skip.exists(key(window, chip)) || peer_scheduled.exists(key(window, chip))) continue;
      peer_scheduled[key(window, chip)] = 1'b1;
      emit_at.push_back(base + ((peer_delay < 0) ? $urandom_range(0, 60) : peer_delay));
      emit_peer.push_back(p);
      emit_window.push_back(window);
    end
  endfunction

  function automatic ila_tb_frame copy_frame(input ila_tb_frame frame);
    ila_tb_frame copy;
    copy = new;
    foreach (frame.words[i]) copy.words.push_back(frame.words[i]);
    return copy;
  endfunction

  function automatic void own_frame(input ila_tb_frame frame);
    int window;
    window = frame.window();
    own_frame_count++;
    check(frame.hop() == 1, $sformatf("own frame of window %0d leaves with hop count %0d", window, frame.hop()));

    if (adopt_window && first_rx_window >= 0) begin
      check(window == ((first_rx_window + 1) & 16'hffff),
            $sformatf("first own window after reset is numbered %0d, the first header received was window %0d",
                      window, first_rx_window));
    end else if (allow_own_skip) begin
      check(window >= next_own_window && window < next_own_window + 8,
            $sformatf("own frame of window %0d, expected window %0d or a later one", window, next_own_window));
    end else begin
      check(window == next_own_window, $sformatf("own frame of window %0d, expected window %0d", window,
                                                 next_own_window));
    end
    adopt_window = 1'b0;
    next_own_window = window + 1;

    if (own_expect_valid) begin
      check(frame.position() == ref_position,
            $sformatf("own frame of window %0d has position %0d, expected %0d", window, frame.position(),
                      ref_position));
      check(frame.start() == ref_start,
            $sformatf("own frame of window %0d has window start %0d, expected %0d", window, frame.start(),
                      ref_start));
      for (int j = 1; j < FRAME_WORDS; j++) begin
        checks++;
        if (frame.words[j] !== {window_bin(2 * j - 1), window_bin(2 * j - 2)}) begin
          fail($sformatf("own frame of window %0d word %0d is %h, expected bins %0d and %0d (bins %0d, %0d)",
                         window, j, frame.words[j], $signed(window_bin(2 * j - 1)), $signed(window_bin(2 * j - 2)),
                         ref_start + 2 * j - 1, ref_start + 2 * j - 2));
          break;
        end
      end
    end

    // frames of earlier windows that were held must have left first
    if (check_order) begin
      foreach (rx_frames[i]) begin
        if (rx_frames[i].forwardable && !rx_frames[i].forwarded && rx_frames[i].window() < window &&
            rx_frames[i].last_cycle + 4 < frame.first_cycle) begin
          fail($sformatf("own frame of window %0d leaves before the held frame of chip %0d, window %0d",
                         window, rx_frames[i].source(), rx_frames[i].window()));
        end
      end
    end

    own_position_of[window] = frame.position();
    own_frame_cycle[window] = frame.first_cycle;
    if (last_own_cycle >= 0) window_period = frame.first_cycle - last_own_cycle;
    last_own_cycle = frame.first_cycle;
    last_own_window = window;
    timer_on = 1'b0;
    if (peers_follow) schedule_peers(window, frame.first_cycle);
  endfunction

  function automatic void forwarded_frame(input ila_tb_frame frame);
    ila_tb_frame original;
    logic [63:0] header;
    int found;
    found = -1;
    foreach (rx_frames[i]) begin
      if (rx_frames[i].forwardable && !rx_frames[i].forwarded && rx_frames[i].source() == frame.source() &&
          rx_frames[i].window() == frame.window()) begin
        found = i;
        break;
      end
    end
    checks++;
    if (found < 0) begin
      fail($sformatf("dut sends a frame of chip %0d, window %0d, hop %0d that it did not receive for forwarding",
                     frame.source(), frame.window(), frame.hop()));
      return;
    end
    original = rx_frames[found];
    original.forwarded = 1'b1;
    forwarded_count++;
    header = original.words[0];
    header[60:58] = header[60:58] + 3'd1;
    header[7:0] = 8'h00;
    check(frame.words[0] === header, $sformatf("forwarded header %h, expected %h", frame.words[0], header));
    check(frame.first_cycle > original.last_cycle,
          $sformatf("frame of chip %0d, window %0d is forwarded before it was received in full", frame.source(),
                    frame.window()));
    for (int j = 1; j < FRAME_WORDS; j++) begin
      checks++;
      if (frame.words[j] !== original.words[j]) begin
        fail($sformatf("forwarded frame of chip %0d, window %0d, word %0d is %h, received %h", frame.source(),
                       frame.window(), j, frame.words[j], original.words[j]));
        break;
      end
    end
  endfunction

  function automatic void sent_frame(input ila_tb_frame frame);
    tx_frame_count++;
    check(frame.words.size() == FRAME_WORDS,
          $sformatf("dut sends a frame of %0d words (header %h)", frame.words.size(), frame.words[0]));
    if (frame.words.size() != FRAME_WORDS) return;
    check(frame.words[0][7:0] == 8'h00, $sformatf("frame header %h has nonzero bits [7:0]", frame.words[0]));
    check(frame.source() < ring_count, $sformatf("frame header %h names chip %0d of %0d", frame.words[0],
                                                 frame.source(), ring_count));
    check(frame.hop() >= 1 && frame.hop() < ring_count,
          $sformatf("frame header %h has hop count %0d in a ring of %0d", frame.words[0], frame.hop(), ring_count));
    if (frame.source() == dut_chip) own_frame(frame);
    else forwarded_frame(frame);
  endfunction

  function automatic void received_frame(input ila_tb_frame frame);
    int source;
    int hop;
    source = frame.source();
    hop = frame.hop();
    frame.good = frame.words.size() == FRAME_WORDS && source < ring_count && source != dut_chip && hop >= 1 &&
                 hop < ring_count;
    frame.forwardable = frame.good && hop < ring_count - 1;
    if (frame.good) begin
      rx_good++;
      if (adopt_window && first_rx_window < 0) first_rx_window = frame.window();
    end else begin
      rx_bad++;
    end
    rx_frames.push_back(frame);
  endfunction

  // +trace_from=N prints the link ports from cycle N on
  longint trace_from = -1;

  always @(posedge core_clk) begin : link_monitor
    longint t;
    t = cycle;
    if (trace_from >= 0 && t >= trace_from && t < trace_from + 400) begin
      $display("%0d rx %b%b%b %h  tx %b%b%b %h", t, peer_rx_valid, peer_rx_ready, peer_rx_last, peer_rx_data,
               peer_tx_valid, peer_tx_ready, peer_tx_last, peer_tx_data);
    end
    // from a random power-on state the links carry nothing defined until the first reset has acted
    if (core_in_reset(t) || t < reset_enter) begin
      rx_building = null;
      tx_building = null;
    end else begin
      // a frame that stops for TIMEOUT cycles is abandoned by the receiver
      if (rx_building != null && t - rx_word_cycle > dut_timeout) begin
        rx_building.last_cycle = rx_word_cycle;
        received_frame(rx_building);
        rx_building = null;
      end

      if (peer_rx_ready && rx_ready_before && !core_in_reset(t - 1)) begin
        fail("peer_rx_ready is high in two consecutive cycles");
      end
      if (peer_rx_valid && peer_rx_ready) begin
        check(t >= rx_taken_cycle + 2, "the receiver takes link words in consecutive cycles");
        rx_taken_cycle = t;
        rx_word_cycle = t;
        if (rx_building == null) begin
          rx_building = new;
          rx_building.first_cycle = t;
          if (peer_rx_data === held_header) header_taken_cycle = t;
        end
        rx_building.words.push_back(peer_rx_data);
        if (peer_rx_last) begin
          rx_building.last_cycle = t;
          received_frame(rx_building);
          rx_building = null;
        end
      end

      // a word is presented for one cycle, and a word not taken is presented again two cycles later unless its
      // frame is discarded
      if (peer_tx_valid && tx_valid_before && !core_in_reset(t - 1)) begin
        fail("peer_tx_valid is high in two consecutive cycles");
      end
      if (untaken_cycle == t - 2 && !core_in_reset(t - 2)) begin
        checks++;
        if (peer_tx_valid !== 1'b1) begin
          if (!allow_tx_discard) fail($sformatf("word %h not taken in cycle %0d is not presented again",
                                                untaken_data, untaken_cycle));
          check(t - word_shown_cycle >= dut_timeout - 8,
                $sformatf("frame discarded after its word waited %0d cycles, TIMEOUT is %0d", t - word_shown_cycle,
                          dut_timeout));
          tx_discards++;
          if (tx_building != null) begin
            tx_building.last_cycle = t;
            tx_building = null;
          end
        end else if (peer_tx_data !== untaken_data || peer_tx_last !== untaken_last) begin
          fail($sformatf("word %h not taken in cycle %0d is replaced by %h", untaken_data, untaken_cycle,
                         peer_tx_data));
        end
      end
      if (peer_tx_valid && untaken_cycle != t - 2) word_shown_cycle = t;
      if (peer_tx_valid && !peer_tx_ready) begin
        untaken_cycle = t;
        untaken_data = peer_tx_data;
        untaken_last = peer_tx_last;
      end
      if (link_quiet && t >= 3) begin
        checks++;
        if (peer_rx_ready !== 1'b0 && rx_building == null) fail("peer_rx_ready is high with the link disabled");
        if (peer_tx_valid !== 1'b0 && tx_building == null) fail("peer_tx_valid is high with the link disabled");
      end
      if (peer_tx_valid && peer_tx_ready) begin
        check(t >= tx_taken_cycle + 2, "the transmitter sends link words in consecutive cycles");
        tx_taken_cycle = t;
        tx_word_count++;
        if (tx_building == null) begin
          tx_building = new;
          tx_building.first_cycle = t;
        end
        tx_building.words.push_back(peer_tx_data);
        if (peer_tx_last || tx_building.words.size() > FRAME_WORDS) begin
          tx_building.last_cycle = t;
          sent_frame(tx_building);
          tx_building = null;
        end
      end
    end
    tx_valid_before = peer_tx_valid;
    rx_ready_before = peer_rx_ready;

    // peer frames that are due
    for (int i = 0; i < emit_at.size(); i++) begin
      if (emit_at[i] <= t) begin
        int p;
        int chip;
        int window;
        int position;
        p = emit_peer[i];
        window = emit_window[i];
        chip = int'(p_chip[p]);
        position = (own_position_of.exists(window) ? own_position_of[window] : ref_position) + peer_offset[chip];
        check(position >= 0 && position < (1 << 24), $sformatf("bench peer %0d would send position %0d", chip,
                                                              position));
        emitted_position[key(window, chip)] = position;
        peer_emit(p, window, position, peer_start(chip, window), window & peer_bin_mask);
        emit_at.delete(i);
        emit_peer.delete(i);
        emit_window.delete(i);
        i--;
      end
    end
    if (timer_on && t >= timer_next) begin
      schedule_peers(timer_window, t);
      timer_window++;
      timer_next = t + timer_period;
    end
  end

  function automatic int peer_queued(input int p);
    case (p)
      0: return g_peer[0].u_peer.queued();
      1: return g_peer[1].u_peer.queued();
      2: return g_peer[2].u_peer.queued();
      3: return g_peer[3].u_peer.queued();
      4: return g_peer[4].u_peer.queued();
      5: return g_peer[5].u_peer.queued();
      default: return g_peer[6].u_peer.queued();
    endcase
  endfunction

  // with no window running, every frame on the ring reaches its last hop
  task automatic drain_ring(input int limit);
    longint deadline;
    int queued;
    deadline = cycle + limit;
    do begin
      wait_cycles(50);
      queued = emit_at.size();
      for (int p = 0; p < ring_count - 1; p++) queued += peer_queued(p);
    end while ((queued > 0 || cycle < rx_taken_cycle + 4 * FRAME_WORDS || cycle < tx_taken_cycle + 4 * FRAME_WORDS)
               && cycle < deadline);
    check(unforwarded() == 0, "received frames were never forwarded");
  endtask

  // the dut has received a good frame of this chip and window
  function automatic bit received_from(input int chip, input int window);
    foreach (rx_frames[i]) begin
      if (rx_frames[i].good && rx_frames[i].source() == chip && rx_frames[i].window() == window) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a peer frame built as the peers build their own
  function automatic ila_tb_frame peer_frame(input int chip, input int hop, input int window, input int position);
    ila_tb_frame frame;
    frame = new;
    frame.words.push_back(frame_header(chip, hop, window, position, peer_start(chip, window)));
    for (int j = 0; j < 128; j++) begin
      frame.words.push_back({peer_bin(chip, window & peer_bin_mask, 2 * j + 1),
                             peer_bin(chip, window & peer_bin_mask, 2 * j)});
    end
    return frame;
  endfunction

  function automatic int words_in(input ila_tb_frame frame);
    if (frame == null) return 0;
    return frame.words.size();
  endfunction

  // frames that the dut had to forward and has not
  function automatic int unforwarded();
    int count;
    count = 0;
    foreach (rx_frames[i]) begin
      if (rx_frames[i].forwardable && !rx_frames[i].forwarded) begin
        count++;
        $display("not forwarded: frame of chip %0d, window %0d, hop %0d, received in cycles %0d to %0d",
                 rx_frames[i].source(), rx_frames[i].window(), rx_frames[i].hop(), rx_frames[i].first_cycle,
                 rx_frames[i].last_cycle);
      end
    end
    return count;
  endfunction

  // test helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    u_host.write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    u_host.read(addr, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic set_timeout(input int cycles);
    reg_write(ADDR_TIMEOUT, 32'(cycles));
    dut_timeout = cycles;
  endtask

  task automatic strobe();
    @(negedge core_clk);
    strobe_request = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
  endtask

  // strobes in two consecutive cycles
  task automatic strobe_pair();
    @(negedge core_clk);
    strobe_request = 1'b1;
    @(negedge core_clk);
    strobe_request = 1'b1;
    @(negedge core_clk);
  endtask

  // the value that a TRIM write leaves pending
  task automatic host_trim(input int trim_int, input int trim_frac);
    reg_write(ADDR_TRIM, {8'h00, 8'(trim_frac), 4'h0, 12'(trim_int)});
    @(negedge core_clk);
    pending_valid = 1'b1;
    pending_int = trim_int;
    pending_frac = trim_frac;
  endtask

  task automatic expect_active_trim(input int trim_int, input int trim_frac, input string what);
    reg_expect(ADDR_ACTIVE_TRIM, {8'h00, 8'(trim_frac), 4'h0, 12'(trim_int)}, 32'h00ff_0fff, what);
  endtask

  task automatic apply_trim(input int trim_int, input int trim_frac);
    host_trim(trim_int, trim_frac);
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_PENDING), 32'(1 << STATUS_PENDING), "TRIM write leaves a trim pending");
    wait_cycles($urandom_range(3, 20));
    strobe();
    wait_cycles(12);
    expect_active_trim(trim_int, trim_frac, "trim in force after the strobe");
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_PENDING), "strobe takes the pending trim");
  endtask

  // Test code drives inputs on falling edges. core_fall and core_rise are the first cycles that end with the
  // pin at its new value.
  task automatic power_on();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_low = 1'b1;
    core_fall = 0;
    repeat (10) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise = cycle;
    core_low = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_low = 1'b1;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise = cycle;
    core_low = 1'b0;
    own_expect_valid = 1'b0;
    next_own_window = 0;
    last_own_cycle = -1;
    control = '0;
    link_quiet = 1'b1;
    dut_timeout = TIMEOUT_RESET;
    u_host.after_core_reset = 1'b1;
    wait_cycles(3);

    // frames held by the dut are lost with its reset
    foreach (rx_frames[i]) rx_frames[i].forwardable = 1'b0;
  endtask

  // window rate of the peers: as measured, else from the pass count at the planned size
  function automatic longint peer_window_period();
    if (window_period > 0) return window_period;
    return longint'((1024 + LAGS - 1) / LAGS * (int_length + LAGS / 8) + 600);
  endfunction

  // the peers go on at their window rate while the dut is away from the ring
  function automatic void start_peer_timer();
    timer_period = peer_window_period();
    timer_window = last_own_window + 1;
    timer_next = (last_own_cycle >= 0) ? last_own_cycle + timer_period : cycle + timer_period;
    timer_on = 1'b1;
  endfunction

  task automatic reset_in_ring(input int hold);
    start_peer_timer();
    core_reset_begin();
    wait_cycles(hold);
    core_reset_end();
    adopt_window = 1'b1;
    first_rx_window = -1;
    wait_cycles(40);
  endtask

  // the whole ring starts again, for a new configuration
  task automatic restart_system();
    core_reset_begin();
    for (int p = 0; p < PEERS; p++) p_reset[p] = 1'b1;
    wait_cycles(40);
    rx_frames.delete();
    emitted_position.delete();
    own_position_of.delete();
    own_frame_cycle.delete();
    peer_scheduled.delete();
    peer_skip.delete();
    emit_at.delete();
    emit_peer.delete();
    emit_window.delete();
    timer_on = 1'b0;
    last_own_window = -1;
    window_period = 0;
    for (int p = 0; p < PEERS; p++) p_reset[p] = 1'b0;
    core_reset_end();
    adopt_window = 1'b0;
    wait_cycles(40);
  endtask

  function automatic logic [31:0] chip_word(input int chip, input int count);
    return {25'h0, 3'(count - 1), 1'b0, 3'(chip)};
  endfunction

  function automatic logic [31:0] control_word(input bit corr, input bit link, input bit solver);
    return {29'h0, solver, link, corr};
  endfunction

  task automatic configure(input int chip, input int count, input int base, input int length, input int shift,
                           input int cycles, input bit solver);
    ring_count = count;
    dut_chip = chip;
    lag_base = base;
    int_length = length;
    scale = shift;
    reg_write(ADDR_CHIP, chip_word(chip, count));
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    reg_write(ADDR_LAG_BASE, 32'(base));
    reg_write(ADDR_INT_LENGTH, 32'(length));
    reg_write(ADDR_SCALE, 32'(shift));
    set_timeout(cycles);
    control = control_word(1'b0, 1'b1, solver);
    link_quiet = 1'b0;
    reg_write(ADDR_CONTROL, control);
  endtask

  task automatic set_correlation(input bit on);
    control[0] = on;
    reg_write(ADDR_CONTROL, control);
  endtask

  task automatic wait_status(input int index, input bit value, input int limit, input string what);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + limit;
    do begin
      reg_read(ADDR_STATUS, data);
      if (cycle > deadline) begin
        fail($sformatf("%s: STATUS bit %0d stays %0d for %0d cycles (STATUS %h)", what, index, !value, limit,
                       data));
        return;
      end
    end while (data[index] !== value);
    checks++;
  endtask

  task automatic wait_filled();
    longint deadline;
    deadline = cycle + 2000;
    while (!filled && cycle < deadline) @(posedge core_clk);
    check(filled, "out_data never carries samples after reset");
  endtask

  // stop starting windows, and let a running one end
  task automatic pause_correlation();
    set_correlation(1'b0);
    wait_status(STATUS_WINDOW_BUSY, 1'b0, 20000, "window in progress completes");
  endtask

  // output and observation are stationary again once the deepest lag has passed
  task automatic settle();
    wait_cycles(12 + (lag_base + obs_lag + 1100) / 8 + 16);
  endtask

  // stop windows, let the engine finish and read the last solved window
  task automatic quiesce(output int last_solved);
    logic [31:0] data;
    pause_correlation();
    wait_cycles(2500);
    reg_read(ADDR_WINDOW, data);
    last_solved = int'(data[31:16]);
  endtask

  task automatic wait_own_frames(input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (own_frame_count < count && cycle < deadline) @(posedge core_clk);
    check(own_frame_count >= count, $sformatf("only %0d own frames within %0d cycles, expected %0d",
                                              own_frame_count, limit, count));
  endtask

  // expected result of a set, from the positions in its headers
  function automatic void expected_solution(input int window, output bit rejected, output int trim_int,
                                            output int trim_frac);
    longint own;
    longint latest;
    longint earliest;
    longint trim;
    own = own_position_of.exists(window) ? own_position_of[window] : ref_position;
    latest = own;
    earliest = own;
    for (int chip = 0; chip < ring_count; chip++) begin
      if (chip != dut_chip && emitted_position.exists(key(window, chip))) begin
        if (emitted_position[key(window, chip)] > latest) latest = emitted_position[key(window, chip)];
        if (emitted_position[key(window, chip)] < earliest) earliest = emitted_position[key(window, chip)];
      end
    end
    trim = latest - own;
    rejected = latest - earliest >= REJECT_LIMIT;
    trim_int = int'(trim >> 8);
    trim_frac = int'(trim & 255);
  endfunction

  task automatic wait_solved(input int window, input int limit, output logic [31:0] solved);
    logic [31:0] numbers;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      reg_read(ADDR_WINDOW, numbers);
      reg_read(ADDR_SOLVED_TRIM, solved);
      if (solved[31] && numbers[31:16] == 16'(window)) break;
      if (cycle > deadline) begin
        fail($sformatf("window %0d is not solved within %0d cycles (WINDOW %h, SOLVED_TRIM %h)", window, limit,
                       numbers, solved));
        break;
      end
    end
  endtask

  task automatic expect_solved(input int window, input int limit);
    logic [31:0] solved;
    bit rejected;
    int trim_int;
    int trim_frac;
    wait_solved(window, limit, solved);
    expected_solution(window, rejected, trim_int, trim_frac);
    check(solved[30] == rejected, $sformatf("window %0d solved with rejected = %0d, expected %0d (SOLVED_TRIM %h)",
                                            window, solved[30], rejected, solved));
    if (!rejected) begin
      check(solved[11:0] == 12'(trim_int) && solved[23:16] == 8'(trim_frac),
            $sformatf("window %0d solved trim %0d/%0d, expected %0d/%0d", window, solved[11:0], solved[23:16],
                      trim_int, trim_frac));
    end
  endtask

  // the armed set of a solved window, pending now, is taken by a strobe
  task automatic take_armed(input int window);
    bit rejected;
    int trim_int;
    int trim_frac;
    expected_solution(window, rejected, trim_int, trim_frac);
    @(negedge core_clk);
    pending_valid = 1'b1;
    pending_int = trim_int;
    pending_frac = trim_frac;
    strobe();
    wait_cycles(12);
    expect_active_trim(trim_int, trim_frac, $sformatf("armed set of window %0d in force", window));
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_PENDING | 1 << STATUS_ARMED), "strobe takes the armed set");
  endtask

  // after a reset in the ring, one of the next own windows is solved, with the right trim
  task automatic expect_rejoin(input int frames_before, input int windows, input int solved_before);
    int solved;
    bit rejected;
    int trim_int;
    int trim_frac;
    logic [31:0] numbers;
    logic [31:0] result;
    solved = -1;
    for (int i = 0; i < windows && solved < 0; i++) begin
      wait_own_frames(frames_before + 1 + i, 20000);
      wait_cycles(int'(peer_window_period()) - 100);
      reg_read(ADDR_WINDOW, numbers);
      reg_read(ADDR_SOLVED_TRIM, result);
      if (result[31] && int'(numbers[31:16]) != solved_before) solved = int'(numbers[31:16]);
    end
    check(solved >= 0, $sformatf("no set is solved within %0d own windows after the reset", windows));
    if (solved >= 0) begin
      expected_solution(solved, rejected, trim_int, trim_frac);
      check(result[11:0] == 12'(trim_int) && result[23:16] == 8'(trim_frac) && !result[30],
            $sformatf("window %0d after the reset solved %h, expected %0d/%0d", solved, result, trim_int,
                      trim_frac));
      $display("first set solved after the reset: window %0d, own frame %0d after it", solved,
               own_frame_count - frames_before);
    end
  endtask

  task automatic table_read(input bit select, input int chip, input int bank, input int bin,
                            output logic [31:0] data);
    reg_write(ADDR_TABLE_ADDR, {7'h0, select, 5'h0, 3'(chip), 3'h0, 1'(bank), 2'h0, 10'(bin)});
    reg_read(ADDR_TABLE_DATA, data);
  endtask

  // bins of a bank against the case file when the window is a case, else against the bench reference
  bit compare_case = 1'b0;

  task automatic check_table(input int bank, input int first, input int last, input int step, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    for (int b = first; b <= last; b += step) begin
      table_read(1'b0, 0, bank, b, data);
      expected = compare_case ? case_bins[b] : ref_bins[b];
      check(data === expected, $sformatf("%s: bank %0d bin %0d reads %0d, expected %0d", what, bank, b,
                                         $signed(data), $signed(expected)));
    end
  endtask

  function automatic void new_pattern(input logic [31:0] seed);
    logic [31:0] hashed;
    stimulus_seed = seed;
    periodic = 1'b1;
    period_words = OWN_WORDS;
    obs_from_case = 1'b0;
    for (int s = 0; s < period_samples(); s++) begin
      hashed = mix(seed + 32'(s));
      pattern[s] = hashed[15:0];
    end
  endfunction

  // a stimulus of tests/cases, and the parameters and bins of one of its windows
  task automatic load_case(input string stimulus, input string window);
    $readmemh({"tests/cases/stim_", stimulus, "_input.hex"}, case_input_words);
    $readmemh({"tests/cases/stim_", stimulus, "_obs.hex"}, case_obs_words);
    $readmemh({"tests/cases/stim_", stimulus, "_ref.hex"}, case_ref_words);
    $readmemh({"tests/cases/window_", window, "_param.hex"}, case_param);
    $readmemh({"tests/cases/window_", window, "_bins.hex"}, case_bins);
    check(case_param[0] == CASE_WORDS, $sformatf("case %s has a period of %0d cycles", window, case_param[0]));
    periodic = 1'b1;
    period_words = CASE_WORDS;
    obs_from_case = 1'b1;
    for (int t = 0; t < CASE_WORDS; t++) begin
      for (int k = 0; k < 8; k++) begin
        pattern[8 * t + k] = case_input_words[t][16 * k +: 16];
        case_obs[8 * t + k] = case_obs_words[t][12 * k +: 12];
      end
    end
    threshold = int'(case_param[1]);
    scale = int'(case_param[2]);
    int_length = int'(case_param[3]);
    lag_base = int'(case_param[4]);
  endtask

  // the bench's own reference must agree with the model on a case
  task automatic check_reference_against_case(input string window);
    int mismatches;
    logic [15:0] word;
    compute_reference();
    mismatches = 0;
    for (int b = 0; b < 1024; b++) begin
      if (ref_bins[b] != int'($signed(case_bins[b]))) mismatches++;
    end
    check(mismatches == 0, $sformatf("bench reference differs from case %s in %0d bins", window, mismatches));
    check(ref_peak == int'(case_param[6]) && ref_start == int'(case_param[7]) &&
          ref_position == int'(case_param[8]),
          $sformatf("bench reference gives peak %0d, start %0d, position %0d; case %s gives %0d, %0d, %0d", ref_peak,
                    ref_start, ref_position, window, case_param[6], case_param[7], case_param[8]));

    // ternary own output at zero trim, word n against line n
    mismatches = 0;
    for (int n = 0; n < CASE_WORDS; n++) begin
      for (int k = 0; k < 8; k++) begin
        int y;
        y = int'($signed(pattern[wrap(8 * n + k - 72)]));
        word[2 * k +: 2] = y > threshold ? TERN_POS : (y < -threshold ? TERN_NEG : TERN_ZERO);
      end
      if (word != case_ref_words[n]) mismatches++;
    end
    check(mismatches == 0, $sformatf("ternary output differs from case %s in %0d words", window, mismatches));
  endtask

  task automatic start_ring_test(input int chip, input int count, input int base, input int length, input int shift,
                                 input int cycles, input bit solver);
    if (obs_from_case || !periodic) new_pattern(32'h5eed_0001);
    compare_case = 1'b0;
    obs_on = 1'b1;
    configure(chip, count, base, length, shift, cycles, solver);
    compute_reference();
    own_expect_valid = 1'b1;
  endtask

  // a ring with the stimulus and window settings of a case
  task automatic start_case_test(input string stimulus, input string window, input int chip, input int count,
                                 input int cycles, input bit solver);
    load_case(stimulus, window);
    obs_on = 1'b1;
    configure(chip, count, lag_base, int_length, scale, cycles, solver);
    compute_reference();
    own_expect_valid = 1'b1;
    compare_case = 1'b1;
  endtask

  // the peers of a fresh ring are already counting windows, so a header of theirs reaches the chip before
  // its first own window, which is then numbered one after it
  int first_window = 0;
  bit announce_start = 1'b1;
  int announce_window = 0;

  task automatic begin_windows();
    if (ring_count > 1 && !adopt_window && announce_start) begin
      adopt_window = 1'b1;
      first_rx_window = -1;
      timer_window = announce_window;
      timer_period = 1000000;
      timer_next = cycle + 100;
      timer_on = 1'b1;
    end
    set_correlation(1'b1);
    first_window = 0;
    if (ring_count > 1) begin
      wait_own_frames(own_frame_count + 1, 40000);
      first_window = last_own_window;
    end
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] data;
    int window;
    peer_offset[2] = 2 * 256;
    peer_offset[0] = -50 * 256;
    for (int p = 0; p < PEERS; p++) p_stall[p] = 20;
    start_case_test("a", "a", 1, 3, 30000, 1'b1);
    fork
      begin_windows();
      begin
        wait_filled();
        stretch_on = 1'b1;
        latency_on = 1'b1;
      end
    join

    // the first window is armed ahead, so its set is armed on arrival
    reg_write(ADDR_ARM, 32'(first_window));
    expect_solved(first_window, 20000);
    wait_status(STATUS_PENDING, 1'b1, 2000, "solved set of the armed window is pending");
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_ARMED), 32'(1 << STATUS_ARMED), "armed set held");
    check(latency_cycles >= 0, "no zero-trim latency measured");
    pause_correlation();
    take_armed(first_window);
    check(active_int == 2 && active_frac == 0, "set of the first window does not give the planned trim");
    compute_reference();
    settle();
    set_correlation(1'b1);

    // strobes with nothing pending, and reads that meet the engine
    reg_write(ADDR_ARM, 32'hffff);
    strobe_spacing = 29;
    expect_solved(first_window + 1, 20000);
    expect_solved(first_window + 2, 20000);
    for (int i = 0; i < 6; i++) begin
      int bin;
      bin = $urandom_range(1023);
      table_read(1'b0, 0, i % 2, bin, data);
      check(data === ref_bins[bin], $sformatf("bank %0d bin %0d reads %0d, expected %0d", i % 2, bin,
                                              $signed(data), ref_bins[bin]));
      bin = $urandom_range(255);
      table_read(1'b1, dut_chip, 0, bin, data);
      check(data === window_bin(bin), $sformatf("own peer window bin %0d reads %0d, expected %0d", bin,
                                                $signed(data), $signed(window_bin(bin))));
    end
    strobe_spacing = 0;
    wait_cycles(4);

    // ARM written with the last solved window loads it at once
    reg_read(ADDR_WINDOW, data);
    window = int'(data[31:16]);
    reg_write(ADDR_ARM, 32'(window));
    wait_status(STATUS_PENDING, 1'b1, 400, "ARM written with the last solved window");
    take_armed(window);

    // armed ahead
    window = last_own_window + 2;
    reg_write(ADDR_ARM, 32'(window));
    expect_solved(window, 25000);
    wait_status(STATUS_PENDING, 1'b1, 400, "armed window ahead is loaded when solved");
    take_armed(window);
    check(active_int == 2 && active_frac == 0, "trim moved with an unchanged skew");
    reg_expect(ADDR_COUNTERS, 32'h0, 32'hffff_ffff, "no frame dropped and no window timed out");
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0700, "no sticky error");
    stretch_on = 1'b0;

    pause_correlation();
    drain_ring(20000);
    check(latency_cycles == 9, $sformatf("zero-trim latency is %0d cycles, expected 9", latency_cycles));
    $display("FIGURE samples_per_cycle %0.3f", real'(stretch_samples) / real'(stretch_cycles));
    $display("FIGURE latency_cycles %0d", latency_cycles);
  endtask

  task automatic run_trims();
    periodic = 1'b0;
    obs_on = 1'b0;
    configure(0, 1, 0, 64, 0, 100000, 1'b0);
    wait_filled();
    wait_cycles(40);
    apply_trim(1, 0);
    wait_cycles(30);
    apply_trim(7, 0);
    apply_trim(8, 0);
    apply_trim(4095, 0);
    wait_cycles(30);
    apply_trim(0, 1);
    apply_trim(3, 128);
    apply_trim(100, 255);
    apply_trim(2047, 77);
    for (int trim = 4088; trim <= 4095; trim++) begin
      apply_trim(trim, 128);
      wait_cycles(16);
    end
    reg_expect(ADDR_TRIM, 32'h0080_0fff, 32'hffff_ffff, "TRIM reads back the last write");

    // a write while a trim is pending replaces it
    host_trim(12, 34);
    host_trim(56, 78);
    strobe();
    wait_cycles(12);
    expect_active_trim(56, 78, "second TRIM write before the strobe");

    // strobes with nothing pending change nothing
    strobe();
    wait_cycles(20);
    expect_active_trim(56, 78, "strobe with nothing pending");
    host_trim(9, 200);
    strobe();
    strobe();
    wait_cycles(20);
    expect_active_trim(9, 200, "second strobe with nothing pending");
    host_trim(300, 5);
    strobe_pair();
    wait_cycles(20);
    expect_active_trim(300, 5, "strobes in consecutive cycles");

    // a strobe takes only from the selected source and leaves the other one pending
    host_trim(1234, 56);
    control[2] = 1'b1;
    reg_write(ADDR_CONTROL, control);
    @(negedge core_clk);
    pending_valid = 1'b0;
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_PENDING), "solver source has nothing pending");
    strobe();
    wait_cycles(20);
    expect_active_trim(300, 5, "strobe with a host trim pending and the solver selected");
    control[2] = 1'b0;
    reg_write(ADDR_CONTROL, control);
    @(negedge core_clk);
    pending_valid = 1'b1;
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_PENDING), 32'(1 << STATUS_PENDING), "host trim still pending");
    strobe();
    wait_cycles(20);
    expect_active_trim(1234, 56, "host trim left pending by a strobe for the solver");

    // random strobes, then back to zero
    strobe_spacing = 7;
    wait_cycles(200);
    strobe_spacing = 0;
    wait_cycles(4);
    apply_trim(4095, 255);
    wait_cycles(40);
    apply_trim(0, 0);
    wait_cycles(40);
    expect_active_trim(0, 0, "trim back to zero");
  endtask

  // Window start rule (Ventnor-ILA interface, section Windows). The core cycle in which a write is performed is
  // found at the ports: a TRIM write of the trim in force (0 with fraction 0, so that out_data does not change)
  // with a strobe in a chosen cycle leaves no trim pending only if the write was performed in that cycle or
  // earlier (section Trim update). A write whose reg_req rises in core cycle r is performed in r + write_latency.
  int write_latency = -1;

  // the core period is rounded to the time precision and drifts against reg_clk, so the core cycle in progress at a
  // later falling edge of reg_clk is worked out from the last rising core edge
  realtime core_edge_time = 0.0;
  realtime core_period_time = 0.0;

  always @(posedge core_clk) begin
    core_period_time = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  function automatic longint cycle_at(input realtime at);
    return cycle + longint'($floor((at - core_edge_time) / core_period_time));
  endfunction

  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, input int strobe_after,
                             output longint r);
    logic [31:0] unused;
    u_host.start(1'b1, addr, data);
    r = cycle;
    if (strobe_after > 0) begin
      while (cycle < r + strobe_after - 1) @(negedge core_clk);
      strobe_request = 1'b1;
    end
    u_host.wait_ack(unused);
    u_host.finish();
  endtask

  task automatic measure_write_latency();
    logic [31:0] status;
    longint r;
    write_latency = -1;
    expect_active_trim(0, 0, "trim in force before the write timing is measured");
    for (int k = 1; k <= 40 && write_latency < 0; k++) begin
      timed_write(ADDR_TRIM, 32'h0, k, r);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_PENDING] === 1'b0) write_latency = k;
    end
    check(write_latency > 0, "no strobe within 40 cycles of a TRIM request takes the written trim");
    $display("a write is performed %0d core cycles after reg_req rises", write_latency);
  endtask

  // One window after a reset, with its start s0 set by the history: out_data carries samples from cycle F on, so
  // the history covers lag base B from s0 = F + 1 + (B + 1072) / 8 on. The write of addr is performed in
  // c = s0 + d; a LAG_BASE write lowers the base by data. Returns the base B that sets s0.
  task automatic start_experiment(input logic [15:0] addr, input logic [31:0] data, input int d, input int length,
                                  input int shift, output int base);
    longint first_samples;
    longint r;
    longint r_done;
    longint c;
    longint s0;
    int edges;
    restart_system();
    first_samples = core_rise + 521 + reset_leave;
    // reg_req rises on a falling edge of reg_clk, 5 ns apart
    @(negedge reg_clk);
    edges = 1;
    while (cycle_at($realtime + 5.0 * edges) + write_latency < first_samples + 250) edges++;
    r = cycle_at($realtime + 5.0 * edges);
    c = r + write_latency;
    s0 = c - d;
    base = int'(8 * (s0 - first_samples - 1)) - LAGS * ((1024 + LAGS - 1) / LAGS) - 16;
    check(base >= 64 && base <= 31680, $sformatf("lag base %0d for a start in cycle %0d", base, s0));
    configure(0, 1, base, length, shift, 100000, 1'b0);
    set_correlation(1'b1);
    check(cycle < r - 16, $sformatf("configuration written by cycle %0d, after the write's request in %0d", cycle, r));
    while (cycle_at($realtime + 5.0) < r) @(negedge reg_clk);
    timed_write(addr, (addr == ADDR_LAG_BASE) ? 32'(base) - data : data, 0, r_done);
    check(r_done == r, $sformatf("the write's request rose in cycle %0d, planned for %0d", r_done, r));
    $display("history from cycle %0d covers lag base %0d in s0 = %0d, write to %h in c = s0 %0s %0d", first_samples,
             base, s0, addr, d < 0 ? "-" : "+", d < 0 ? -d : d);
    if (addr == ADDR_CONTROL) control = data;
  endtask

  // no window may start: none is busy, none completes
  task automatic expect_no_window(input string what);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + 5000;
    while (cycle < deadline) begin
      reg_read(ADDR_STATUS, data);
      check(data[STATUS_WINDOW_BUSY] === 1'b0, $sformatf("%s: a window is in progress (STATUS %h)", what, data));
      if (data[STATUS_WINDOW_BUSY] === 1'b1) break;
      wait_cycles(200);
    end
    reg_expect(ADDR_POSITION, 32'h0, 32'hffff_ffff, $sformatf("%s: no window completed", what));
    reg_expect(ADDR_SOLVED_TRIM, 32'h0, 32'h8000_0000, $sformatf("%s: no set solved", what));
  endtask

  // the first window after the reset took lag_base, int_length and scale: its position and bins
  task automatic expect_window(input string what);
    compute_reference();
    expect_solved(0, 20000);
    pause_correlation();
    reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, what);
    check_table(0, 5, 1023, 37, what);
  endtask

  task automatic window_start_rule();
    int base;
    compare_case = 1'b0;
    new_pattern(32'h57a7_0022);
    threshold = 1024;
    obs_lag = 150;
    obs_phase = 0;
    obs_mask = '1;
    obs_on = 1'b1;
    gap_first.delete();
    restart_system();
    measure_write_latency();

    // corr_enable cleared in the two cycles before a start: no window starts
    for (int d = -2; d <= -1; d++) begin
      start_experiment(ADDR_CONTROL, control_word(1'b0, 1'b1, 1'b0), d, 64, 0, base);
      expect_no_window($sformatf("corr_enable cleared in s0 - %0d", -d));
    end
    // cleared in the start cycle: the window starts with the values held and completes
    start_experiment(ADDR_CONTROL, control_word(1'b0, 1'b1, 1'b0), 0, 64, 0, base);
    expect_window("corr_enable cleared in the start cycle");

    // LAG_BASE, INT_LENGTH and SCALE written in the two cycles before a start: the window takes the written value
    for (int d = -2; d <= -1; d++) begin
      start_experiment(ADDR_LAG_BASE, 32'd49, d, 64, 0, base);
      lag_base = base - 49;
      expect_window($sformatf("LAG_BASE written in s0 - %0d", -d));
    end
    start_experiment(ADDR_INT_LENGTH, 32'd64, -1, 128, 0, base);
    int_length = 64;
    expect_window("INT_LENGTH written in s0 - 1");
    start_experiment(ADDR_INT_LENGTH, 32'd128, -2, 64, 0, base);
    int_length = 128;
    expect_window("INT_LENGTH written in s0 - 2");
    start_experiment(ADDR_SCALE, 32'd3, -2, 64, 0, base);
    scale = 3;
    expect_window("SCALE written in s0 - 2");
    start_experiment(ADDR_SCALE, 32'd5, -1, 64, 1, base);
    scale = 5;
    expect_window("SCALE written in s0 - 1");

    // LAG_BASE written in the start cycle: the window keeps the old base, and the next one takes the new
    start_experiment(ADDR_LAG_BASE, 32'd49, 0, 64, 0, base);
    compute_reference();
    expect_solved(0, 20000);
    pause_correlation();
    check_table(0, 5, 1023, 37, "window with a LAG_BASE write in its start cycle");
    lag_base = base - 49;
    compute_reference();
    check_table(1, 5, 1023, 37, "the window after a LAG_BASE write in the start cycle of the one before");
    reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, "the window after a LAG_BASE write");
  endtask

  // A core reset in a window loses it, and no window starts until CONTROL is written again. A write raised in the
  // first register cycle after the reset is performed once after it, and the next window takes it, in bank 0
  // (section Resets, Window starts and resets).
  task automatic window_reset_rule();
    logic [31:0] data;
    restart_system();
    configure(0, 1, 200, 64, 0, 100000, 1'b0);
    compute_reference();
    set_correlation(1'b1);
    expect_solved(0, 20000);
    wait_status(STATUS_WINDOW_BUSY, 1'b1, 2000, "the second window starts");
    wait_cycles(500);
    core_reset_begin();
    wait_cycles(20);
    fork
      core_reset_end();
      begin
        @(posedge core_clk);
        u_host.start(1'b1, ADDR_LAG_BASE, 32'd333);
      end
    join
    u_host.wait_ack(data);
    u_host.finish();
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_WINDOW_BUSY), "window in progress after a core reset in it");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after a core reset in a window");
    reg_expect(ADDR_LAG_BASE, 32'd333, 32'hffff_ffff, "LAG_BASE written in the first cycle after a core reset");
    // the history covers the window long before this, and corr_enable is 0
    while (cycle < core_rise + 521 + reset_leave + (333 + 1072) / 8 + 100) @(posedge core_clk);
    expect_no_window("after a core reset in a window, with CONTROL not written");
    lag_base = 333;
    int_length = 64;
    scale = 2;
    reg_write(ADDR_INT_LENGTH, 32'(int_length));
    reg_write(ADDR_SCALE, 32'(scale));
    control = control_word(1'b1, 1'b1, 1'b0);
    link_quiet = 1'b0;
    reg_write(ADDR_CONTROL, control);
    expect_window("first window after a core reset in a window");
  endtask

  task automatic run_window();
    int window;

    // the bench reference reproduces the model on every case
    load_case("b", "b");
    check_reference_against_case("b");
    load_case("b", "c1");
    check_reference_against_case("c1");
    load_case("b", "c2");
    check_reference_against_case("c2");
    load_case("a", "a");
    check_reference_against_case("a");

    // first window from reset, true position 100
    start_case_test("a", "a", 0, 1, 100000, 1'b0);
    check(case_param[6] == 32'd100, "case a does not place its peak at 100");
    begin_windows();
    expect_solved(0, 20000);
    reg_expect(ADDR_POSITION, case_param[8], 32'h00ff_ffff, "position of the first window from reset");
    quiesce(window);
    check_table(0, 0, 1023, 1, "first window from reset");

    // first window after a reset, peak in the last tile, two whole-period gaps with junk data
    restart_system();
    start_case_test("b", "b", 0, 1, 100000, 1'b0);
    check(int'(case_param[6]) % LAGS == LAGS - 1, "case b does not place its peak in the last tile");
    gap_length = int'(case_param[12]);
    for (int g = 0; g < int'(case_param[9]); g++) gap_first.push_back(core_rise + 2 + longint'(case_param[10 + g]));
    begin_windows();
    expect_solved(0, 30000);
    reg_expect(ADDR_POSITION, case_param[8], 32'h00ff_ffff, "position with gaps in the observation");
    quiesce(window);
    check_table(0, 0, 1023, 1, "window with gaps");
    gap_first.delete();

    // new settings between windows: shortest case length and the largest scale
    start_case_test("b", "c1", 0, 1, 100000, 1'b0);
    settle();
    set_correlation(1'b1);
    wait_status(STATUS_WINDOW_BUSY, 1'b1, 400, "window starts once enabled");
    expect_solved(window + 1, 20000);
    reg_expect(ADDR_POSITION, case_param[8], 32'h00ff_ffff, "position of case c1");
    quiesce(window);
    check_table(window % 2, 0, 1023, 1, "window with scale 8");

    // gaps of single cycles in every period, with junk data in each
    compare_case = 1'b0;
    new_pattern(32'h0b5e_0003);
    threshold = 1024;
    lag_base = 0;
    obs_lag = 300;
    obs_phase = 64;
    scale = 1;
    obs_mask = '1;
    obs_mask[3] = 1'b0;
    obs_mask[17] = 1'b0;
    obs_mask[18] = 1'b0;
    obs_mask[40] = 1'b0;
    int_length = 120;
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    reg_write(ADDR_LAG_BASE, 32'(lag_base));
    reg_write(ADDR_SCALE, 32'(scale));
    reg_write(ADDR_INT_LENGTH, 32'(int_length));
    compute_reference();
    settle();
    set_correlation(1'b1);
    expect_solved(window + 1, 20000);
    reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, "position with short gaps");
    quiesce(window);
    check_table(window % 2, 0, 1023, 3, "short gaps");

    // the start rule of release 2.2, and a core reset in a window
    window_start_rule();
    window_reset_rule();
  endtask

  task automatic run_solver();
    int window;
    bit rejected;
    int trim_int;
    int trim_frac;
    int rejected_sets;

    // five windows with a fixed skew, from a nonzero starting trim
    peer_offset[1] = 3 * 256;
    peer_offset[2] = 1 * 256;
    start_case_test("b", "c1", 0, 3, 20000, 1'b0);
    apply_trim(5, 0);
    control[2] = 1'b1;
    begin_windows();
    reg_write(ADDR_ARM, 32'(first_window));
    expect_solved(first_window, 12000);
    wait_status(STATUS_PENDING, 1'b1, 2000, "armed set of the first window");
    pause_correlation();
    take_armed(first_window);
    check(active_int == 3 && active_frac == 0, "set of the first window does not give 3 samples");
    settle();
    set_correlation(1'b1);
    for (window = first_window + 1; window < first_window + 5; window++) begin
      reg_write(ADDR_ARM, 32'(window));
      expect_solved(window, 12000);
      wait_status(STATUS_PENDING, 1'b1, 2000, "armed set");
      take_armed(window);
      check(active_int == 3 && active_frac == 0, "trim moves under a fixed skew");
    end

    // a set that needs 4,200 samples
    peer_offset[1] = 4200 * 256;
    rejected_sets = 0;
    for (window = first_window + 5; window < first_window + 8; window++) begin
      reg_write(ADDR_ARM, 32'(window));
      expect_solved(window, 12000);
      expected_solution(window, rejected, trim_int, trim_frac);
      if (!rejected) begin
        wait_status(STATUS_PENDING, 1'b1, 2000, "armed set");
        take_armed(window);
      end else begin
        rejected_sets++;
        reg_expect(ADDR_STATUS, 32'(1 << STATUS_REJECTED), 32'(1 << STATUS_REJECTED | 1 << STATUS_PENDING),
                   "rejected set is flagged and not armed");
        strobe();
        wait_cycles(12);
        expect_active_trim(3, 0, "a rejected set leaves the trim");
        reg_write(ADDR_ARM, 32'(window));
        reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_PENDING | 1 << STATUS_ARMED),
                   "ARM written with a rejected window loads nothing");
        reg_write(ADDR_STATUS, 32'(1 << STATUS_REJECTED));
        reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_REJECTED), "rejected flag clears when written with 1");
      end
    end
    check(rejected_sets > 0, "no set needing 4,200 samples was solved");

    // an armed window that is never reached loads nothing
    peer_offset[1] = 3 * 256;
    reg_write(ADDR_ARM, 32'(last_own_window + 40));
    expect_solved(last_own_window + 1, 12000);
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_PENDING | 1 << STATUS_ARMED), "no armed set for another window");

    // two chips with different lag bases
    restart_system();
    obs_lag = 2500;
    obs_phase = 0;
    peer_offset[0] = -2000 * 256;
    start_ring_test(1, 2, 2000, 64, 0, 20000, 1'b1);
    reg_write(ADDR_ARM, 32'hffff);
    begin_windows();
    wait_filled();
    expect_solved(first_window, 14000);
    expect_solved(first_window + 1, 8000);
    quiesce(window);

    lag_base = 0;
    obs_lag = 500;
    peer_offset[0] = 2000 * 256;
    reg_write(ADDR_LAG_BASE, 32'(lag_base));
    compute_reference();
    settle();
    reg_write(ADDR_ARM, 32'(window + 1));
    set_correlation(1'b1);
    expect_solved(window + 1, 14000);
    wait_status(STATUS_PENDING, 1'b1, 2000, "armed set with a 2,000-sample trim");
    pause_correlation();
    expected_solution(window + 1, rejected, trim_int, trim_frac);
    check(trim_int == 2000 && trim_frac == 0, $sformatf("set of chips 2,000 samples apart gives %0d/%0d", trim_int,
                                                        trim_frac));
    take_armed(window + 1);

    // the latest chip rejects a set that spreads over 4,096 samples too
    quiesce(window);
    lag_base = 6000;
    obs_lag = 6500;
    peer_offset[0] = -4200 * 256;
    reg_write(ADDR_LAG_BASE, 32'(lag_base));
    compute_reference();
    settle();
    reg_write(ADDR_ARM, 32'(window + 1));
    set_correlation(1'b1);
    expect_solved(window + 1, 14000);
    reg_expect(ADDR_SOLVED_TRIM, 32'hc000_0000, 32'hc000_0000, "set rejected on the latest chip");
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_REJECTED), 32'(1 << STATUS_REJECTED | 1 << STATUS_PENDING),
               "rejected set on the latest chip is flagged and not armed");
  endtask

  // TABLE_DATA reads of the bank that a window fills, many of them meeting the bin writer. A read gives the bin of
  // the earlier window until the pass is written, then the new one, so the scale changes between them.
  task automatic read_filling_bank();
    int window;
    int bin;
    int best;
    int reads;
    int after;
    int old_bins [1024];
    bit seen_new;
    logic [31:0] data;
    quiesce(window);
    old_bins = ref_bins;
    scale = 3;
    reg_write(ADDR_SCALE, 32'(scale));
    compute_reference();

    // a bin of a middle pass, far from zero in both windows
    bin = -1;
    best = 0;
    for (int b = 400; b < 700; b++) begin
      int size;
      size = (ref_bins[b] < 0) ? -ref_bins[b] : ref_bins[b];
      if (old_bins[b] != ref_bins[b] && size > best) begin
        best = size;
        bin = b;
      end
    end
    check(best > 8, "no bin of the middle passes is far from zero");

    for (int w = window + 1; w <= window + 2; w++) begin
      reg_write(ADDR_TABLE_ADDR, {19'h0, 1'(w % 2), 2'h0, 10'(bin)});
      if (w == window + 1) set_correlation(1'b1);
      seen_new = 1'b0;
      reads = 0;
      after = 0;
      while (after < 16 && reads < 200) begin
        reg_read(ADDR_TABLE_DATA, data);
        reads++;
        if (seen_new) begin
          after++;
          check(data === ref_bins[bin], $sformatf("window %0d: bank %0d bin %0d reads %0d after the new bin %0d",
                                                  w, w % 2, bin, $signed(data), ref_bins[bin]));
        end else begin
          check(data === old_bins[bin] || data === ref_bins[bin],
                $sformatf("window %0d: bank %0d bin %0d reads %0d while filled, expected %0d or %0d", w, w % 2, bin,
                          $signed(data), old_bins[bin], ref_bins[bin]));
        end
        if (data === ref_bins[bin]) seen_new = 1'b1;
      end
      check(seen_new, $sformatf("window %0d: bank %0d bin %0d never shows the new window", w, w % 2, bin));
      $display("window %0d: %0d TABLE_DATA reads of bank %0d bin %0d while it was filled", w, reads, w % 2, bin);
    end
    pause_correlation();
  endtask

  task automatic run_ring1();
    logic [31:0] data;
    obs_lag = 200;
    obs_phase = 0;
    start_ring_test(0, 1, 0, 64, 0, 20000, 1'b1);
    begin_windows();
    for (int window = 0; window < 3; window++) begin
      expect_solved(window, 14000);
    end
    reg_expect(ADDR_POSITION, 32'(ref_position), 32'h00ff_ffff, "position of a lone chip");
    read_filling_bank();
    check(tx_word_count == 0, $sformatf("a lone chip sent %0d link words", tx_word_count));

    // two chips, the first own window numbered after a header with bit 12 of its window number set
    restart_system();
    peer_offset[0] = 17 * 256;
    start_ring_test(1, 2, 0, 64, 0, 20000, 1'b1);
    announce_window = 16'h5a3c;
    begin_windows();
    announce_window = 0;
    check(first_window == 16'h5a3d, $sformatf("first own window is numbered %h after a header of window 5a3c",
                                              first_window));
    reg_read(ADDR_WINDOW, data);
    check(data[15:0] == 16'(first_window) || data[15:0] == 16'(first_window + 1),
          $sformatf("WINDOW %h after the first own frame of window %h", data, first_window));
    reg_write(ADDR_ARM, 32'(first_window));
    expect_solved(first_window, 14000);
    wait_status(STATUS_PENDING, 1'b1, 2000, "armed set of the first window");
    pause_correlation();
    take_armed(first_window);
    check(active_int == 17 && active_frac == 0, "trim in a ring of two");
    settle();
    set_correlation(1'b1);
    expect_solved(last_own_window + 1, 8000);
    expect_solved(last_own_window + 1, 8000);
    pause_correlation();
    drain_ring(20000);

    // a ring that starts together: no header arrives, so the first window is numbered 0 after TIMEOUT
    restart_system();
    peer_offset[0] = 5 * 256;
    start_ring_test(1, 2, 0, 64, 0, 3000, 1'b1);
    announce_start = 1'b0;
    begin_windows();
    check(first_window == 0, $sformatf("first window of a ring that starts together is numbered %0d",
                                       first_window));
    expect_solved(first_window, 8000);
    expect_solved(first_window + 1, 8000);
  endtask

  task automatic run_ring3();
    int window;
    int released;
    logic [31:0] data;
    logic [31:0] numbers;
    logic [31:0] counters;
    obs_lag = 333;
    obs_phase = 128;
    peer_offset[2] = 5 * 256;
    peer_offset[0] = -20 * 256;
    for (int p = 0; p < PEERS; p++) begin
      p_stall[p] = 30;
      p_timeout[p] = 6000;
    end
    start_ring_test(1, 3, 0, 64, 0, 6000, 1'b0);
    begin_windows();
    for (window = first_window; window < first_window + 3; window++) begin
      expect_solved(window, 14000);
    end

    // the dut is held in core reset for three windows from mid-frame
    while (words_in(tx_building) < 20) @(posedge core_clk);
    do @(negedge core_clk); while (peer_tx_valid !== 1'b1);
    reset_in_ring(3 * int'(peer_window_period()));
    released = own_frame_count;
    start_ring_test(1, 3, 0, 64, 0, 6000, 1'b1);
    begin_windows();

    // all chips agree again within two windows of the release
    expect_rejoin(released, 3, -1);

    // a live trim from the solver
    pause_correlation();
    reg_read(ADDR_WINDOW, data);
    reg_write(ADDR_ARM, {16'h0, data[31:16]});
    wait_status(STATUS_PENDING, 1'b1, 400, "ARM written with the last solved window");
    take_armed(int'(data[31:16]));
    check(active_int == 5 && active_frac == 0, "live trim of the ring of three");
    settle();
    set_correlation(1'b1);

    // the chip that feeds the dut is held in reset for three windows from mid-frame: its sets time out,
    // nothing is armed and the live trim stays
    set_timeout(2000);
    reg_write(ADDR_ARM, 32'(last_own_window + 2));
    reg_read(ADDR_COUNTERS, counters);
    reg_read(ADDR_WINDOW, data);
    while (words_in(rx_building) < 20) @(posedge core_clk);
    @(negedge core_clk);
    p_reset[ring_count - 2] = 1'b1;
    wait_cycles(3 * int'(peer_window_period()));
    reg_read(ADDR_WINDOW, numbers);
    check(numbers[31:16] == data[31:16], $sformatf("window %0d is solved while a peer is in reset", numbers[31:16]));
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_TIMEOUT), 32'(1 << STATUS_TIMEOUT | 1 << STATUS_PENDING |
               1 << STATUS_ARMED), "timed-out windows arm nothing");
    expect_active_trim(5, 0, "live trim while a peer is in reset");
    @(negedge core_clk);
    p_reset[ring_count - 2] = 1'b0;

    // the windows of the reset have timed out by TIMEOUT after it, and the cut frame counts once
    wait_cycles(2100);
    reg_read(ADDR_COUNTERS, numbers);
    check(numbers[31:16] >= counters[31:16] + 16'd2,
          $sformatf("COUNTERS goes from %h to %h with a peer in reset for three windows", counters, numbers));
    check(numbers[15:0] == counters[15:0] + 16'd1,
          $sformatf("COUNTERS goes from %h to %h for one frame cut by a reset", counters, numbers));
    released = own_frame_count;
    expect_rejoin(released, 3, int'(data[31:16]));
    expect_active_trim(5, 0, "live trim after the peer is back");
  endtask

  task automatic run_ring8();
    for (int chip = 0; chip < 8; chip++) peer_offset[chip] = ((chip * 5) % 11 - 6) * 256;
    peer_offset[3] = 9 * 256;
    for (int p = 0; p < PEERS; p++) begin
      p_stall[p] = 10;
      p_timeout[p] = 40000;
    end
    obs_lag = 411;
    obs_phase = 17;
    start_ring_test(5, 8, 0, 64, 0, 32768, 1'b0);
    peer_delay = 0;
    begin_windows();
    for (int window = first_window; window < first_window + 3; window++) begin
      expect_solved(window, 20000);
    end

    // peers 0.9 of a window late
    peer_delay = int'(peer_window_period() * 9 / 10);
    $display("peer frames follow the own frame by %0d cycles", peer_delay);
    for (int window = first_window + 3; window < first_window + 6; window++) begin
      expect_solved(window, 20000);
    end
    reg_expect(ADDR_COUNTERS, 32'h0, 32'hffff_ffff, "no frame dropped and no window timed out");
    pause_correlation();
    drain_ring(30000);
    check_peer_windows();
  endtask

  // every slot holds the last frame of its chip, read back with bins that show each data bit as 0 and as 1
  task automatic check_peer_windows();
    logic [31:0] expected [256];
    logic [31:0] data;
    logic [31:0] need_one;
    logic [31:0] need_zero;
    int latest;
    int reads;
    for (int chip = 0; chip < ring_count; chip++) begin
      if (chip == dut_chip) begin
        for (int i = 0; i < 256; i++) expected[i] = window_bin(i);
      end else begin
        latest = -1;
        foreach (rx_frames[i]) begin
          if (rx_frames[i].good && rx_frames[i].source() == chip) latest = i;
        end
        check(latest >= 0, $sformatf("no frame of chip %0d was received", chip));
        if (latest < 0) continue;
        for (int j = 1; j < FRAME_WORDS; j++) begin
          expected[2 * j - 2] = rx_frames[latest].words[j][31:0];
          expected[2 * j - 1] = rx_frames[latest].words[j][63:32];
        end
      end

      need_one = '1;
      need_zero = '1;
      reads = 0;
      for (int i = 0; i < 256 && (need_one | need_zero) != 0; i++) begin
        if (((expected[i] & need_one) | (~expected[i] & need_zero)) == 0) continue;
        need_one &= ~expected[i];
        need_zero &= expected[i];
        table_read(1'b1, chip, 0, i, data);
        reads++;
        check(data === expected[i], $sformatf("peer window of chip %0d bin %0d reads %h, expected %h", chip, i, data,
                                              expected[i]));
      end
      $display("peer window of chip %0d: %0d reads, bits never 1: %h, never 0: %h", chip, reads, need_one,
               need_zero);
    end
  endtask

  function automatic ila_tb_frame bad_frame(input int source, input int hop, input int window, input int length);
    ila_tb_frame frame;
    frame = new;
    frame.words.push_back(frame_header(source, hop, window, 1234, 5));
    for (int j = 1; j < length; j++) frame.words.push_back({$urandom, $urandom});
    return frame;
  endfunction

  task automatic inject_bad(input ila_tb_frame frame, inout int dropped, input string what, input int cycles = 400);
    peer_emit_raw(ring_count - 2, frame);
    dropped++;
    wait_cycles(cycles);
    reg_expect(ADDR_COUNTERS, 32'(dropped), 32'h0000_ffff, what);
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_DROPPED), 32'(1 << STATUS_DROPPED), what);
    reg_write(ADDR_STATUS, 32'(1 << STATUS_DROPPED));
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_DROPPED), "dropped flag clears when written with 1");
  endtask

  task automatic run_frames();
    int count_steps [3] = '{65534, 65535, 65537};
    int dropped;
    int window;
    logic [31:0] data;
    ila_tb_frame late;
    obs_lag = 180;
    obs_phase = 10;
    peer_offset[1] = 4 * 256;
    peer_offset[2] = -2 * 256;
    start_ring_test(0, 3, 0, 64, 0, 2500, 1'b0);
    begin_windows();
    expect_solved(first_window, 14000);
    pause_correlation();
    wait_cycles(1500);

    // bad frames are dropped and counted, and never forwarded
    dropped = 0;
    inject_bad(bad_frame(2, 1, 60, 100), dropped, "short frame");
    inject_bad(bad_frame(2, 1, 60, 140), dropped, "long frame");
    inject_bad(bad_frame(0, 1, 60, FRAME_WORDS), dropped, "frame with the own chip number");
    inject_bad(bad_frame(5, 1, 60, FRAME_WORDS), dropped, "frame from a chip outside the ring");
    inject_bad(bad_frame(2, 0, 60, FRAME_WORDS), dropped, "frame with hop count 0");
    inject_bad(bad_frame(1, 3, 60, FRAME_WORDS), dropped, "frame with hop count equal to the chip count");

    // a frame that stops is abandoned after TIMEOUT cycles without a word, and the next one is taken whole
    late = peer_frame(2, 1, first_window, ref_position);
    late.words = late.words[0:39];
    late.cut = 1'b1;
    inject_bad(late, dropped, "frame stopped for TIMEOUT cycles", int'(dut_timeout) + 400);
    peer_emit_raw(1, peer_frame(2, 1, first_window, ref_position + 1));
    wait_cycles(4 * FRAME_WORDS + 200);
    check(unforwarded() == 0, "frame after an abandoned one is not forwarded");
    reg_expect(ADDR_COUNTERS, 32'(dropped), 32'h0000_ffff, "frame after an abandoned one");

    // words that each come within TIMEOUT of the last, over three times TIMEOUT in all
    late = peer_frame(2, 1, first_window, ref_position + 2);
    late.pause_after[0] = int'(dut_timeout) - 200;
    late.pause_after[64] = int'(dut_timeout) - 200;
    late.pause_after[127] = int'(dut_timeout) - 200;
    peer_emit_raw(1, late);
    wait_cycles(3 * int'(dut_timeout) + 4 * FRAME_WORDS + 200);
    check(unforwarded() == 0, "slow frame is not forwarded");
    reg_expect(ADDR_COUNTERS, 32'(dropped), 32'h0000_ffff, "slow frame");
    set_correlation(1'b1);
    expect_solved(last_own_window + 1, 14000);

    // a missing peer: the set times out and no trim is applied
    window = last_own_window + 2;
    peer_skip[key(window, 1)] = 1'b1;
    wait_own_frames(own_frame_count + 2, 8000);
    wait_cycles(2600);
    reg_expect(ADDR_COUNTERS, 32'(dropped) | 32'h0001_0000, 32'hffff_ffff, "timed-out window is counted");
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_TIMEOUT), 32'(1 << STATUS_TIMEOUT), "timeout flag");
    reg_read(ADDR_WINDOW, data);
    check(data[31:16] != 16'(window), $sformatf("window %0d is solved without the frame of chip 1", window));
    reg_write(ADDR_STATUS, 32'(1 << STATUS_TIMEOUT));
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_TIMEOUT), "timeout flag clears when written with 1");

    // late frames of the closed window, and a restarted peer that numbers from 0: forwarded or freed, never
    // solved and never counted. Header bits [7:0] of a received frame are ignored, and sent as zero.
    late = peer_frame(2, 1, window, ref_position);
    late.words[0][7:0] = 8'h5a;
    peer_emit_raw(1, late);
    peer_emit(0, window, ref_position + 256, 3, window);
    peer_emit(1, 0, ref_position, 7, 0);
    peer_emit(1, 1, ref_position, 7, 1);
    wait_cycles(1800);
    reg_read(ADDR_WINDOW, data);
    check(data[31:16] != 16'(window) && data[31:16] > 16'd1,
          $sformatf("WINDOW %h: a closed window is solved by a late frame", data));
    reg_expect(ADDR_COUNTERS, 32'(dropped) | 32'h0001_0000, 32'hffff_ffff, "late frames are not dropped");
    expect_solved(last_own_window + 1, 14000);

    // a frame that waits at the transmitter past the timeout is discarded
    allow_own_skip = 1'b1;
    allow_tx_discard = 1'b1;
    check_order = 1'b0;
    while (!(peer_tx_valid && peer_tx_ready && peer_tx_last)) @(posedge core_clk);
    @(negedge core_clk);
    p_hold[0] = 1'b1;
    wait_cycles(2500 + 2 * int'(peer_window_period()) + 1000);
    p_hold[0] = 1'b0;
    window = last_own_window;
    wait_own_frames(own_frame_count + 1, 8000);
    check(last_own_window > window + 1, $sformatf("own frame of window %0d leaves after waiting past the timeout",
                                                  window + 1));
    check(tx_discards > 0, "no frame was discarded at the transmitter");
    allow_own_skip = 1'b0;
    allow_tx_discard = 1'b0;
    expect_solved(last_own_window + 1, 14000);

    // a late frame whose last word meets the timeout of its window, over eight TIMEOUT values
    for (int k = 0; k < 8; k++) begin
      set_timeout(900 + 257 + k);
      window = last_own_window + 2;
      peer_skip[key(window, 2)] = 1'b1;
      while (!own_frame_cycle.exists(window)) @(posedge core_clk);
      while (cycle < own_frame_cycle[window] + 900) @(posedge core_clk);
      emitted_position[key(window, 2)] = own_position_of[window] + peer_offset[2];
      peer_emit(1, window, emitted_position[key(window, 2)], peer_start(2, window), window);
      expect_solved(window + 1, 14000);
    end
    reg_read(ADDR_COUNTERS, data);
    check(data[15:0] == 16'(dropped), $sformatf("COUNTERS %h: late frames are counted as dropped", data));

    // a header withdrawn in the presentation for which ready was raised, then a header whose slot is held
    set_timeout(2500);
    window = last_own_window + 2;
    peer_skip[key(window, 2)] = 1'b1;
    peer_skip[key(window + 1, 1)] = 1'b1;
    while (!own_frame_cycle.exists(window)) @(posedge core_clk);
    while (!received_from(1, window) || peer_queued(1) > 0) @(posedge core_clk);
    emitted_position[key(window, 2)] = own_position_of[window] + peer_offset[2];
    emitted_position[key(window + 1, 1)] = own_position_of[window] + peer_offset[1];
    held_header = frame_header(1, 2, window + 1, emitted_position[key(window + 1, 1)], peer_start(1, window + 1));
    g_peer[1].u_peer.withdraw_then(peer_frame(2, 1, window, emitted_position[key(window, 2)]),
                                   peer_frame(1, 2, window + 1, emitted_position[key(window + 1, 1)]));
    while (!received_from(1, window + 1)) @(posedge core_clk);
    check(!g_peer[1].u_peer.withdrawn_taken, "a header is taken at its first presentation between frames");
    check(g_peer[1].u_peer.withdrawn_ready, "ready is not raised for the presentation after a header was seen");
    check(header_taken_cycle >= own_frame_cycle[window] + 2500 - 40,
          $sformatf("header for a held slot taken in cycle %0d, before window %0d could close", header_taken_cycle,
                    window));
    expect_solved(window + 1, 14000);

    // the dropped-frame count stops at 65,535, with frames of a lone header word
    pause_correlation();
    while (emit_at.size() > 0 || peer_queued(0) > 0 || peer_queued(1) > 0) wait_cycles(100);
    wait_cycles(4 * FRAME_WORDS);
    reg_read(ADDR_COUNTERS, data);
    dropped = int'(data[15:0]);
    foreach (count_steps[i]) begin
      while (dropped < count_steps[i]) begin
        peer_emit_raw(1, bad_frame(5, 1, 60, 1));
        dropped++;
      end
      while (peer_queued(1) > 0) wait_cycles(100);
      wait_cycles(40);
      reg_expect(ADDR_COUNTERS, 32'((dropped > 65535) ? 65535 : dropped), 32'h0000_ffff,
                 $sformatf("dropped-frame count after %0d dropped frames", dropped));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [15:0] rw_addr [11];
    logic [31:0] rw_mask [11];
    logic [31:0] rw_reset [11];
    rw_addr = '{ADDR_CONTROL, ADDR_CHIP, ADDR_THRESHOLD, ADDR_LAG_BASE, ADDR_INT_LENGTH, ADDR_SCALE, ADDR_TIMEOUT,
                ADDR_TRIM, ADDR_ARM, ADDR_TABLE_ADDR, ADDR_ID};
    rw_mask = '{32'h0000_0007, 32'h0000_0077, 32'h0000_7fff, 32'h0000_7fff, 32'h00ff_ffff, 32'h0000_000f,
                32'hffff_ffff, 32'h00ff_0fff, 32'h0000_ffff, 32'h0107_13ff, 32'h0};
    rw_reset = '{32'h0, 32'h0, 32'(THRESHOLD_RESET), 32'h0, 32'(INT_LENGTH_RESET), 32'h0, TIMEOUT_RESET, 32'h0, 32'h0,
                 32'h0, EXPECTED_ID};

    // reset values
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "reset value before the buffer is filled");
    foreach (rw_addr[i]) reg_expect(rw_addr[i], rw_reset[i], 32'hffff_ffff, "reset value");
    reg_expect(ADDR_ACTIVE_TRIM, 32'h0, 32'hffff_ffff, "reset value");
    reg_expect(ADDR_WINDOW, 32'h0, 32'hffff_ffff, "reset value");
    reg_expect(ADDR_SOLVED_TRIM, 32'h0, 32'hffff_ffff, "reset value");
    reg_expect(ADDR_POSITION, 32'h0, 32'hffff_ffff, "reset value");
    reg_expect(ADDR_COUNTERS, 32'h0, 32'hffff_ffff, "reset value");

    // read back, with unused bits at zero
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_addr[i]) begin
        logic [31:0] value;
        if (rw_addr[i] == ADDR_CONTROL || rw_addr[i] == ADDR_LAG_BASE || rw_addr[i] == ADDR_INT_LENGTH ||
            rw_addr[i] == ADDR_SCALE) continue;
        value = (pass == 0) ? 32'hffff_ffff : (pass == 1) ? 32'h5555_5555 : 32'haaaa_aaaa;
        reg_write(rw_addr[i], value);
        reg_expect(rw_addr[i], (rw_addr[i] == ADDR_ID) ? EXPECTED_ID : value & rw_mask[i], 32'hffff_ffff,
                   "write and read back");
      end
    end
    reg_write(ADDR_TRIM, 32'h0);
    reg_write(ADDR_CHIP, 32'h0);
    set_timeout(100000);
    link_quiet = 1'b0;
    reg_write(ADDR_CONTROL, 32'hffff_fffa);
    reg_expect(ADDR_CONTROL, 32'h2, 32'hffff_ffff, "CONTROL read back");
    reg_write(ADDR_CONTROL, 32'h4);
    reg_expect(ADDR_CONTROL, 32'h4, 32'hffff_ffff, "CONTROL read back");
    reg_write(ADDR_CONTROL, 32'h0);
    link_quiet = 1'b1;

    // saturating fields
    reg_write(ADDR_LAG_BASE, 32'd31680);
    reg_expect(ADDR_LAG_BASE, 32'd31680, 32'hffff_ffff, "LAG_BASE at its limit");
    reg_write(ADDR_LAG_BASE, 32'd31681);
    reg_expect(ADDR_LAG_BASE, 32'd31680, 32'hffff_ffff, "LAG_BASE above its limit");
    reg_write(ADDR_LAG_BASE, 32'd32767);
    reg_expect(ADDR_LAG_BASE, 32'd31680, 32'hffff_ffff, "LAG_BASE above its limit");
    reg_write(ADDR_LAG_BASE, 32'd12345);
    reg_expect(ADDR_LAG_BASE, 32'd12345, 32'hffff_ffff, "LAG_BASE below its limit");
    reg_write(ADDR_INT_LENGTH, 32'd63);
    reg_expect(ADDR_INT_LENGTH, 32'd64, 32'hffff_ffff, "INT_LENGTH below its minimum");
    reg_write(ADDR_INT_LENGTH, 32'd0);
    reg_expect(ADDR_INT_LENGTH, 32'd64, 32'hffff_ffff, "INT_LENGTH below its minimum");
    reg_write(ADDR_INT_LENGTH, 32'd65);
    reg_expect(ADDR_INT_LENGTH, 32'd65, 32'hffff_ffff, "INT_LENGTH above its minimum");
    reg_write(ADDR_INT_LENGTH, 32'h00ff_ffff);
    reg_expect(ADDR_INT_LENGTH, 32'h00ff_ffff, 32'hffff_ffff, "INT_LENGTH at its widest");
    reg_write(ADDR_SCALE, 32'd9);
    reg_expect(ADDR_SCALE, 32'd8, 32'hffff_ffff, "SCALE above 8");
    reg_write(ADDR_SCALE, 32'd15);
    reg_expect(ADDR_SCALE, 32'd8, 32'hffff_ffff, "SCALE above 8");
    reg_write(ADDR_SCALE, 32'd8);
    reg_expect(ADDR_SCALE, 32'd8, 32'hffff_ffff, "SCALE at 8");
    reg_write(ADDR_SCALE, 32'd7);
    reg_expect(ADDR_SCALE, 32'd7, 32'hffff_ffff, "SCALE below 8");

    // read-only registers and other addresses
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_ACTIVE_TRIM, 32'hffff_ffff);
    reg_write(ADDR_WINDOW, 32'hffff_ffff);
    reg_write(ADDR_SOLVED_TRIM, 32'hffff_ffff);
    reg_write(ADDR_POSITION, 32'hffff_ffff);
    reg_write(ADDR_COUNTERS, 32'hffff_ffff);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_ID, EXPECTED_ID, 32'hffff_ffff, "ID after a write");
    reg_expect(ADDR_ACTIVE_TRIM, 32'h0, 32'hffff_ffff, "ACTIVE_TRIM after a write");
    reg_expect(ADDR_WINDOW, 32'h0, 32'hffff_ffff, "WINDOW after a write");
    reg_expect(ADDR_SOLVED_TRIM, 32'h0, 32'hffff_ffff, "SOLVED_TRIM after a write");
    reg_expect(ADDR_POSITION, 32'h0, 32'hffff_ffff, "POSITION after a write");
    reg_expect(ADDR_COUNTERS, 32'h0, 32'hffff_ffff, "COUNTERS after a write");
    reg_write(ADDR_THRESHOLD, 32'd777);
    foreach (rw_addr[i]) begin
      logic [15:0] other;
      other = rw_addr[i] | 16'h1000;
      reg_write(other, 32'hffff_ffff);
      reg_expect(other, 32'h0, 32'hffff_ffff, "address outside the map");
    end
    reg_write(16'h0048, 32'hffff_ffff);
    reg_expect(16'h0048, 32'h0, 32'hffff_ffff, "address outside the map");
    reg_write(16'hfffc, 32'hffff_ffff);
    reg_expect(16'hfffc, 32'h0, 32'hffff_ffff, "address outside the map");
    reg_expect(ADDR_THRESHOLD, 32'd777, 32'hffff_ffff, "THRESHOLD after writes elsewhere");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writes elsewhere");
    reg_write(ADDR_THRESHOLD, 32'(threshold));

    // host trim pending and taken
    wait_filled();
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_FILLED), 32'(1 << STATUS_FILLED), "filled once out_data carries samples");
    periodic = 1'b1;
    apply_trim(6, 3);
    apply_trim(0, 0);

    // a ring of two with table and peer-window reads against the running engine
    obs_lag = 260;
    obs_phase = 0;
    peer_bin_mask = 0;
    peer_offset[1] = 4200 * 256;
    start_ring_test(0, 2, 0, 64, 0, 3000, 1'b0);
    begin_windows();
    expect_solved(first_window, 14000);
    reg_expect(ADDR_STATUS, 32'(1 << STATUS_REJECTED), 32'(1 << STATUS_REJECTED), "rejected flag");
    reg_expect(ADDR_SOLVED_TRIM, 32'hc000_0000, 32'hc000_0000, "rejected set");
    reg_expect(ADDR_POSITION, 32'(ref_position), 32'hffff_ffff, "POSITION");
    expect_solved(first_window + 1, 8000);
    for (int i = 0; i < 24; i++) begin
      int bin;
      bin = $urandom_range(1023);
      table_read(1'b0, 0, i % 2, bin, data);
      check(data === ref_bins[bin], $sformatf("bank %0d bin %0d reads %0d, expected %0d", i % 2, bin,
                                              $signed(data), ref_bins[bin]));
      bin = $urandom_range(255);
      table_read(1'b1, 0, 0, bin, data);
      check(data === window_bin(bin), $sformatf("own peer window bin %0d reads %0d, expected %0d", bin,
                                                $signed(data), $signed(window_bin(bin))));
      table_read(1'b1, 1, 0, bin, data);
      check(data === peer_bin(1, 0, bin), $sformatf("peer window of chip 1 bin %0d reads %h, expected %h", bin,
                                                    data, peer_bin(1, 0, bin)));
    end
    reg_read(ADDR_WINDOW, data);
    check(data[15:0] >= data[31:16], $sformatf("WINDOW %h: current window behind the last solved one", data));

    // a timed-out window and a dropped frame
    peer_skip[key(last_own_window + 2, 1)] = 1'b1;
    peer_emit_raw(0, bad_frame(1, 1, 9, 50));
    wait_own_frames(own_frame_count + 2, 8000);
    wait_cycles(3200);
    reg_read(ADDR_COUNTERS, data);
    check(data[15:0] == 16'd1 && data[31:16] >= 16'd1, $sformatf("COUNTERS %h after one dropped frame and a timeout",
                                                                data));
    reg_expect(ADDR_STATUS, 32'h0000_0700, 32'h0000_0700, "sticky flags");
    reg_write(ADDR_STATUS, 32'(1 << STATUS_TIMEOUT));
    reg_expect(ADDR_STATUS, 32'h0000_0600, 32'h0000_0700, "timeout flag alone clears");
    reg_write(ADDR_STATUS, 32'(1 << STATUS_DROPPED));
    reg_expect(ADDR_STATUS, 32'h0000_0200, 32'h0000_0700, "dropped flag alone clears");
    reg_write(ADDR_STATUS, 32'(1 << STATUS_REJECTED));
    reg_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0700, "rejected flag clears");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] held;
    obs_lag = 150;
    obs_phase = 0;
    peer_offset[1] = 3 * 256;
    peer_offset[2] = -5 * 256;
    for (int p = 0; p < PEERS; p++) p_timeout[p] = 4000;
    start_ring_test(0, 3, 0, 64, 0, 4000, 1'b0);
    begin_windows();
    expect_solved(first_window, 14000);

    // reset in mid-frame, with a request raised during the reset. The pin falls one cycle after a word is shown,
    // so the first cycle in reset is one in which the transmitter would show the next word.
    while (words_in(tx_building) < 30) @(posedge core_clk);
    do @(negedge core_clk); while (peer_tx_valid !== 1'b1);
    start_peer_timer();
    core_reset_begin();
    wait_cycles(10);
    u_host.start(1'b1, ADDR_THRESHOLD, 32'd555);
    wait_cycles(120);
    check(reg_ack === 1'b0, "request acknowledged while the core domain is in reset");
    core_reset_end();

    // the acknowledge bound holds only for a request raised out of reset
    u_host.timing_checks = 1'b0;
    u_host.wait_ack(data);
    u_host.timing_checks = 1'b1;
    u_host.finish();
    reg_expect(ADDR_THRESHOLD, 32'd555, 32'hffff_ffff, "write that waited through the reset");
    reg_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after the reset");

    // reset while reg_ack is high and reg_req still held: nothing changes, nothing repeats
    reg_write(ADDR_TRIM, 32'h0);
    u_host.start(1'b1, ADDR_TRIM, 32'h0011_0022);
    u_host.wait_ack(held);
    core_reset_begin();
    for (int i = 0; i < 60; i++) begin
      @(posedge core_clk);
      checks++;
      if (reg_ack !== 1'b1) fail("reg_ack fell during a core reset while reg_req was held");
    end
    core_reset_end();
    wait_cycles(60);
    check(reg_ack === 1'b1, "reg_ack fell after the core reset while reg_req was held");
    u_host.finish();
    reg_expect(ADDR_TRIM, 32'h0, 32'hffff_ffff, "write held through a core reset is not repeated");
    reg_expect(ADDR_STATUS, 32'h0, 32'(1 << STATUS_PENDING), "no trim pending after the reset");

    u_host.start(1'b0, ADDR_ID, 32'h0);
    u_host.wait_ack(held);
    check(held === EXPECTED_ID, $sformatf("ID reads %h", held));
    core_reset_begin();
    wait_cycles(50);
    core_reset_end();
    wait_cycles(50);
    check(reg_ack === 1'b1 && reg_rdata === EXPECTED_ID, "read held through a core reset changed");
    u_host.finish();

    // an access in the first register cycle after the reset ends
    core_reset_begin();
    wait_cycles(50);
    fork
      core_reset_end();
      begin
        @(posedge core_clk);
        u_host.start(1'b1, ADDR_THRESHOLD, 32'd1234);
      end
    join
    u_host.wait_ack(data);
    u_host.finish();
    reg_expect(ADDR_THRESHOLD, 32'd1234, 32'hffff_ffff, "write in the first cycle after the reset");
    reg_write(ADDR_THRESHOLD, 32'(threshold));

    // the ring comes back
    adopt_window = 1'b1;
    first_rx_window = -1;
    start_ring_test(0, 3, 0, 64, 0, 4000, 1'b0);
    begin_windows();
    expect_rejoin(own_frame_count - 1, 4, -1);
    expect_solved(last_own_window + 1, 10000);
    pause_correlation();
    drain_ring(20000);
    scan_mode_resets();
  endtask

  // in scan mode the reset pins act on the domains at once, with scan_en low the block works as usual
  task automatic scan_mode_resets();
    logic [31:0] data;
    @(negedge core_clk);
    scan_mode = 1'b1;
    reset_enter = 1;
    reset_leave = 0;
    wait_cycles(40);
    reg_expect(ADDR_THRESHOLD, 32'(threshold), 32'hffff_ffff, "THRESHOLD in scan mode");

    // core pulse: out_data is zero from the first edge that sees the pin low, and fills 521 cycles after the rise
    core_reset_begin();
    wait_cycles(4);
    core_reset_end();
    check(!filled, "out_data still carries samples after a core reset in scan mode");
    wait_filled();
    reg_expect(ADDR_THRESHOLD, 32'(THRESHOLD_RESET), 32'hffff_ffff, "THRESHOLD after a core reset in scan mode");

    // register pulse while reg_ack is high: cleared at the first edge that sees the pin low
    u_host.start(1'b0, ADDR_ID, 32'h0);
    u_host.wait_ack(data);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    u_host.abandon();
    check(reg_ack === 1'b0 && reg_rdata === 32'h0,
          $sformatf("register reset in scan mode leaves reg_ack %b and reg_rdata %h after its first edge", reg_ack,
                    reg_rdata));
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_expect(ADDR_ID, EXPECTED_ID, 32'hffff_ffff, "ID after a register reset in scan mode");

    @(negedge core_clk);
    scan_mode = 1'b0;
    reset_enter = 3;
    reset_leave = 2;
    wait_cycles(40);
    reg_expect(ADDR_ID, EXPECTED_ID, 32'hffff_ffff, "ID after scan mode");
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    int chip;
    longint restored;
    ila_tb_frame frame;
    int solved_before;
    obs_lag = 150;
    obs_phase = 0;
    peer_offset[1] = 3 * 256;
    peer_offset[2] = -5 * 256;
    start_ring_test(0, 3, 0, 64, 0, 8000, 1'b0);
    apply_trim(11, 22);
    compute_reference();
    begin_windows();
    expect_solved(first_window, 14000);

    // reset the register domain with a request in flight
    u_host.start(1'b0, ADDR_STATUS, 32'h0);
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    u_host.abandon();
    solved_before = own_frame_count;
    repeat (8) @(posedge reg_clk);
    wait_own_frames(solved_before + 1, 8000);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // served once the core half has finished the access in flight, so later than the usual bound
    u_host.start(1'b0, ADDR_ID, 32'h0);
    u_host.timing_checks = 1'b0;
    u_host.wait_ack(data);
    u_host.timing_checks = 1'b1;
    u_host.finish();
    check(data === EXPECTED_ID, $sformatf("read in the first cycle after the reset gives %h", data));

    // the core domain kept its state and went on
    expect_active_trim(11, 22, "trim after a register-domain reset");
    reg_expect(ADDR_CONTROL, control, 32'hffff_ffff, "CONTROL after a register-domain reset");
    reg_expect(ADDR_CHIP, chip_word(0, 3), 32'hffff_ffff, "CHIP after a register-domain reset");
    expect_solved(last_own_window, 8000);

    // a reset while reg_ack is high
    u_host.start(1'b0, ADDR_ID, 32'h0);
    u_host.wait_ack(data);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    u_host.abandon();
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    own_expect_valid = 1'b0;
    u_host.timing_checks = 1'b0;
    u_host.write(ADDR_THRESHOLD, 32'd999);
    u_host.timing_checks = 1'b1;
    reg_expect(ADDR_THRESHOLD, 32'd999, 32'hffff_ffff, "write after a register-domain reset");
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    restored = cycle;
    expect_solved(last_own_window + 1, 10000);

    // own frames are compared again from the first window that started after THRESHOLD was restored
    while (last_own_cycle < restored + 2500) @(posedge core_clk);
    own_expect_valid = 1'b1;

    // a reset while a TABLE_DATA read waits for the frame that arrives into its slot
    while (words_in(rx_building) < 4) @(posedge core_clk);
    frame = rx_building;
    chip = frame.source();
    reg_write(ADDR_TABLE_ADDR, {7'h0, 1'b1, 5'h0, 3'(chip), 16'h0005});
    check(words_in(rx_building) > 0 && words_in(rx_building) < 100, "frame ends before the TABLE_DATA read");
    u_host.start(1'b0, ADDR_TABLE_DATA, 32'h0);
    repeat (4) @(posedge reg_clk);
    check(reg_ack === 1'b0, "TABLE_DATA read of a slot that is being received does not wait");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    u_host.abandon();
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    u_host.timing_checks = 1'b0;
    u_host.write(ADDR_ARM, 32'h0000_beef);
    u_host.timing_checks = 1'b1;
    reg_expect(ADDR_ARM, 32'h0000_beef, 32'hffff_ffff, "write after a reset that met a waiting TABLE_DATA read");
    while (rx_building == frame) @(posedge core_clk);
    table_read(1'b1, chip, 0, 5, data);
    check(data === frame.words[3][63:32], $sformatf("peer window of chip %0d bin 5 reads %h after the reset, expected %h",
                                                    chip, data, frame.words[3][63:32]));

    // A register reset as the core half ends its quiet time after a core reset. The write in flight is performed
    // once with its own data or not at all, and the host drives other data once the request is withdrawn. The
    // reset is moved against the quiet time in steps of a core cycle.
    pause_correlation();
    drain_ring(20000);
    for (int step = 0; step < 8; step++) begin
      core_reset_begin();
      wait_cycles(10);
      @(posedge reg_clk);
      fork
        begin
          repeat (step) @(negedge core_clk);
          fork
            core_reset_end();
            u_host.start(1'b1, ADDR_THRESHOLD, 32'(100 + step));
          join
        end
        begin
          repeat (3) @(negedge reg_clk);
          reg_rst_n = 1'b0;
          u_host.abandon();
        end
      join
      repeat (6) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      wait_cycles(60);
      u_host.timing_checks = 1'b0;
      reg_read(ADDR_THRESHOLD, data);
      u_host.timing_checks = 1'b1;
      check(data == 32'(100 + step) || data == 32'(THRESHOLD_RESET),
            $sformatf("THRESHOLD reads %0d after a write of %0d met a register reset", data, 100 + step));
      $display("register reset %0d core cycles later: the write was %0s", step,
               (data == 32'(THRESHOLD_RESET)) ? "dropped" : "performed");
    end
  endtask

  // COUNTERS as the dut must show it: bad frames taken since the last clear of the field or core reset, and
  // timed-out windows
  int bad_base = 0;
  int timed_out = 0;

  function automatic logic [31:0] expected_counters();
    int dropped;
    dropped = rx_bad - bad_base;
    if (dropped > 65535) dropped = 65535;
    return {16'(timed_out), 16'(dropped)};
  endfunction

  // a read with every write data bit at 1, which a read must ignore
  task automatic expect_counters(input string what);
    logic [31:0] data;
    u_host.access(1'b0, ADDR_COUNTERS, 32'hffff_ffff, data);
    check(data === expected_counters(), $sformatf("%s: COUNTERS reads %h, expected %h", what, data,
                                                 expected_counters()));
  endtask

  // lone header words from a chip outside the ring, each dropped as soon as it is taken
  task automatic drop_frames(input int count);
    int target;
    longint deadline;
    target = rx_bad + count;
    for (int i = 0; i < count; i++) peer_emit_raw(ring_count - 2, bad_frame(5, 1, 60, 1));
    deadline = cycle + 4000 + 8 * count;
    while (rx_bad < target && cycle < deadline) @(posedge core_clk);
    check(rx_bad >= target, $sformatf("%0d of %0d bad frames not taken", target - rx_bad, count));
    wait_cycles(40);
  endtask

  // Clears are written only while no event is near, so that each field's result is exact. Dropped frames are
  // all taken 40 cycles before, and a timeout is due at least a window later.
  task automatic clear_counters(input logic [31:0] data);
    int taken;
    taken = rx_bad;
    reg_write(ADDR_COUNTERS, data);
    check(rx_bad == taken, "bench took a bad frame while a clear was written");
    if (data[0]) bad_base = rx_bad;
    if (data[16]) timed_out = 0;
  endtask

  // the set of the window after next will lack the frame of chip 1
  function automatic int skip_window();
    int window;
    window = last_own_window + 2;
    peer_skip[key(window, 1)] = 1'b1;
    return window;
  endfunction

  task automatic wait_timeout(input int window);
    longint deadline;
    deadline = cycle + 20000;
    while (!own_frame_cycle.exists(window) && cycle < deadline) @(posedge core_clk);
    check(own_frame_cycle.exists(window), $sformatf("no own frame of window %0d", window));
    if (!own_frame_cycle.exists(window)) return;
    while (cycle < own_frame_cycle[window] + dut_timeout + 400) @(posedge core_clk);
    timed_out++;
  endtask

  task automatic enable_link();
    reg_write(ADDR_CHIP, chip_word(dut_chip, ring_count));
    control = control_word(1'b0, 1'b1, 1'b0);
    link_quiet = 1'b0;
    reg_write(ADDR_CONTROL, control);
  endtask

  task automatic run_counters();
    logic [31:0] data;
    logic [31:0] clear;
    logic [31:0] kept;
    logic [31:0] cleared;
    int window;
    int taken;
    int performed;
    obs_lag = 180;
    obs_phase = 10;
    peer_offset[1] = 4 * 256;
    peer_offset[2] = -2 * 256;
    start_ring_test(0, 3, 0, 64, 0, 2500, 1'b0);
    begin_windows();
    expect_solved(first_window, 14000);

    // One field alone, in traffic, with the other field's bit at 0 and every other bit at 1. The frame dropped
    // between the read and the clear is cleared without being read.
    window = skip_window();
    drop_frames(3);
    expect_counters("three dropped frames");
    drop_frames(1);
    clear_counters(32'hfffe_ffff);
    expect_counters("dropped frames cleared while a window times out");
    drop_frames(2);
    wait_timeout(window);
    expect_counters("timed-out window after a clear of the dropped frames");
    clear_counters(32'hffff_fffe);
    expect_counters("timed-out windows cleared");

    // neither bit, ones at addresses that share bits with COUNTERS, then both bits
    window = skip_window();
    drop_frames(1);
    wait_timeout(window);
    expect_counters("second timed-out window");
    clear_counters(32'hfffe_fffe);
    clear_counters(32'h0000_0000);
    reg_write(16'h013c, 32'hffff_ffff);
    reg_write(16'h003e, 32'hffff_ffff);
    expect_counters("writes that clear nothing");
    clear_counters(32'h0001_0001);
    expect_counters("both fields cleared");
    drop_frames(2);
    expect_counters("dropped frames after both fields were cleared");

    // the dropped-frame field at 65,535 is cleared alone, with a timed-out window held in the other field
    window = skip_window();
    wait_timeout(window);
    quiesce(window);
    while (emit_at.size() > 0 || peer_queued(0) > 0 || peer_queued(1) > 0) wait_cycles(100);
    wait_cycles(4 * FRAME_WORDS);
    drop_frames(65535 + 2 - (rx_bad - bad_base));
    expect_counters("dropped frames past 65,535");
    clear_counters(32'h8000_0001);
    expect_counters("dropped-frame field cleared at 65,535");
    drop_frames(1);
    expect_counters("dropped frame after a clear at 65,535");

    // Register-port resets with a clear in flight, the pin falling with reg_req or up to 7 reg_clk cycles
    // later. The clear is performed or not, for both of its fields alike, and a frame dropped during the reset
    // counts in either case. On odd steps the first access after the reset is a clear, which must be performed.
    set_correlation(1'b1);
    expect_solved(last_own_window + 1, 14000);
    performed = 0;
    for (int step = 0; step < 8; step++) begin
      drop_frames(2);
      taken = rx_bad;
      clear = (step == 0 || step >= 6) ? 32'h0001_0001 : (mix(32'(step)) | 32'h0000_0001) & 32'hfffe_ffff;
      u_host.start(1'b1, ADDR_COUNTERS, clear);
      if (step > 0) begin
        repeat (step - 1) @(posedge reg_clk);
        @(negedge reg_clk);
      end
      reg_rst_n = 1'b0;
      u_host.abandon();
      repeat (8) @(posedge reg_clk);
      drop_frames(1);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (2) @(posedge reg_clk);

      kept = expected_counters();
      cleared = {clear[16] ? 16'h0 : 16'(timed_out), 16'(rx_bad - taken)};
      u_host.timing_checks = 1'b0;
      if (step % 2 == 1) begin
        u_host.write(ADDR_COUNTERS, {15'h0, clear[16], 15'h0, 1'b1});
        u_host.timing_checks = 1'b1;
        bad_base = rx_bad;
        if (clear[16]) timed_out = 0;
        expect_counters($sformatf("clear written in the first cycle after a register reset, step %0d", step));
      end else begin
        u_host.access(1'b0, ADDR_COUNTERS, 32'hffff_ffff, data);
        u_host.timing_checks = 1'b1;
        check(data === kept || data === cleared,
              $sformatf("COUNTERS reads %h after a clear of %h met a register reset, expected %h or %h", data,
                        clear, kept, cleared));
        if (data === cleared) begin
          performed++;
          bad_base = taken;
          if (clear[16]) timed_out = 0;
        end
        $display("register reset %0d reg_clk cycles into a clear: the clear was %0s", step,
                 (data === cleared) ? "performed" : "dropped");
      end
      drop_frames(1);
      expect_counters($sformatf("dropped frame after a register reset, step %0d", step));
    end
    $display("%0d of the 4 clears read back after a register reset were performed", performed);

    // Core resets with a clear in flight, the first in the middle of windows and frames. The reset clears both
    // fields whether the clear was performed before it or waits through it, and the link stays off until it
    // is written, so the remainder of a frame cut by the reset is counted only after that.
    for (int step = 0; step < 4; step++) begin
      if (step > 0) enable_link();
      drop_frames(2);
      expect_counters($sformatf("dropped frames before core reset %0d", step));
      for (int i = 0; i < 3; i++) peer_emit_raw(ring_count - 2, bad_frame(5, 1, 60, 1));
      clear = (step % 2 == 0) ? 32'h0000_0001 : 32'h0001_0001;
      u_host.start(1'b1, ADDR_COUNTERS, clear);
      repeat (2 * step) @(posedge reg_clk);
      core_reset_begin();
      wait_cycles(60);
      core_reset_end();
      bad_base = rx_bad;
      timed_out = 0;
      wait_cycles(40);
      u_host.timing_checks = 1'b0;
      u_host.wait_ack(data);
      u_host.timing_checks = 1'b1;
      u_host.finish();
      expect_counters($sformatf("core reset %0d reg_clk cycles into a clear", 2 * step));
      enable_link();
      while (peer_queued(ring_count - 2) > 0) wait_cycles(100);
      wait_cycles(4 * FRAME_WORDS);
      expect_counters($sformatf("frames taken after core reset %0d", step));
    end

    // a clear raised in the first reg_clk cycle after a core reset
    drop_frames(2);
    core_reset_begin();
    wait_cycles(60);
    fork
      core_reset_end();
      begin
        // the domain leaves reset at the second edge that samples the pin high
        repeat (2) @(posedge core_clk);
        u_host.start(1'b1, ADDR_COUNTERS, 32'h0001_0001);
      end
    join
    bad_base = rx_bad;
    timed_out = 0;
    u_host.wait_ack(data);
    u_host.finish();
    expect_counters("clear written in the first cycle after a core reset");
    enable_link();
    drop_frames(2);
    expect_counters("dropped frames after a clear that followed a core reset");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    new_pattern(32'h5eed_0001);
    for (int chip = 0; chip < 8; chip++) peer_offset[chip] = -(chip + 1) * 256 * 3;
    power_on();
    case (test_name)
      "workload": run_workload();
      "trims": run_trims();
      "window": run_window();
      "solver": run_solver();
      "ring1": run_ring1();
      "ring3": run_ring3();
      "ring8": run_ring8();
      "frames": run_frames();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = checks + u_host.checks;
    $display("checks %0d (testbench %0d, register port %0d), cycles %0d, strobes %0d", total, checks, u_host.checks,
             cycle, strobes);
    $display("frames: %0d own, %0d sent, %0d forwarded, %0d received good and %0d bad", own_frame_count,
             tx_frame_count, forwarded_count, rx_good, rx_bad);
    $display("reg_ack rose at most %0d and fell at most %0d reg_clk edges after the request changed",
             u_host.slowest_rise, u_host.slowest_fall);
    if (total == 0) begin
      fail("the run made no checks");
    end

    // a simulator that goes on after $error must not end the log on a pass
    if (failures + u_host.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures + u_host.failures);
    end
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    $finish;
  end

endmodule
