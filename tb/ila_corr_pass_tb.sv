module ila_corr_pass_tb;

  import ila_pkg::*;

  localparam int LAGS = 48;
  localparam int TILES = LAGS / 8;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int HALF_PERIOD = 5;
  localparam int CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTS = 20;
  localparam int HISTORY = 4096;
  localparam int START_WITHIN = 6;
  localparam int KEEP = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [95:0] obs_data = '0;
  logic        obs_valid = 1'b0;
  logic        enable = 1'b0;
  logic [14:0] lag_base = '0;
  logic [23:0] int_length = 24'd64;
  logic [3:0]  scale = '0;
  logic [12:0] hist_cycles = '0;
  logic        next_bank_full = 1'b0;
  logic        window_done = 1'b0;
  logic [14:0] ref_lag;
  logic        window_busy;
  logic [14:0] window_base;
  logic [3:0]  window_scale;
  logic [23:0] window_length;
  logic [95:0] tile_obs;
  logic        tile_active;
  logic        tile_en;
  logic        tile_first;
  logic        tile_last;

  ila_corr_pass #(.LAGS(LAGS)) dut (
    .clk(clk),
    .rst(rst),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .enable(enable),
    .window_write(1'b0),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .hist_cycles(hist_cycles),
    .next_bank_full(next_bank_full),
    .window_done(window_done),
    .ref_lag(ref_lag),
    .window_busy(window_busy),
    .window_base(window_base),
    .window_scale(window_scale),
    .window_length(window_length),
    .tile_obs(tile_obs),
    .tile_active(tile_active),
    .tile_en(tile_en),
    .tile_first(tile_first),
    .tile_last(tile_last)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int windows = 0;
  int passes_done = 0;
  int resets = 0;
  string stage = "reset";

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

  localparam logic [63:0] RANDOM_BASE = 64'hD1B5_4A32_D192_ED03;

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

  // port history by cycle
  logic [95:0] obs_at [int];
  bit valid_at [int];
  logic [14:0] lag_at [int];
  bit ready_at [int];
  bit enabled_at [int];
  bit full_at [int];

  // what the bench drives
  int valid_percent = 85;
  bit environment_on = 1'b0;
  bit history_grows = 1'b1;
  int done_countdown = 0;
  int full_percent = 0;

  function automatic bit history_covers(input logic [14:0] base, input logic [12:0] history);
    return 8 * int'(history) >= int'(base) + PASSES * LAGS + 16;
  endfunction

  always @(posedge clk) begin
    logic [95:0] word;
    cycle <= cycle + 1;
    // the values of the cycle that this edge ends
    obs_at[cycle] = obs_data;
    valid_at[cycle] = obs_valid;
    lag_at[cycle] = ref_lag;
    ready_at[cycle] = (enable === 1'b1) && (next_bank_full === 1'b0) && history_covers(lag_base, hist_cycles);
    enabled_at[cycle] = (enable === 1'b1) && history_covers(lag_base, hist_cycles);
    full_at[cycle] = (next_bank_full !== 1'b0);
    if (obs_at.exists(cycle - KEEP)) begin
      obs_at.delete(cycle - KEEP);
      valid_at.delete(cycle - KEEP);
      lag_at.delete(cycle - KEEP);
      ready_at.delete(cycle - KEEP);
      enabled_at.delete(cycle - KEEP);
      full_at.delete(cycle - KEEP);
    end

    word = {next_random(), next_random()};
    obs_data <= word[95:0];
    obs_valid <= chance(valid_percent);
    if (rst) begin
      hist_cycles <= '0;
      window_done <= 1'b0;
      done_countdown = 0;
    end else begin
      if (history_grows && hist_cycles < 13'(HISTORY) && chance(50)) hist_cycles <= hist_cycles + 13'd1;
      window_done <= 1'b0;
      if (done_countdown > 0) begin
        done_countdown--;
        if (done_countdown == 0) window_done <= 1'b1;
      end
    end
    if (environment_on && !rst) next_bank_full <= chance(full_percent);
  end

  // the window in progress
  bit in_window = 1'b0;
  logic [14:0] w_base;
  logic [23:0] w_length;
  logic [3:0] w_scale;
  int pass = 0;
  int words = 0;
  bit in_pass = 1'b0;
  bit passes_over = 1'b0;
  int idle_ready = 0;

  // after a reset, nothing of the lost window may show until a new window starts
  bit checking = 1'b0;
  bit after_reset = 1'b0;
  int since_reset = 0;

  always @(posedge clk) begin
    if (checking) begin
      check(!$isunknown({window_busy, tile_active, tile_en, tile_first, tile_last}),
            $sformatf("a control output is unknown (busy %b, active %b, en %b, first %b, last %b)", window_busy,
                      tile_active, tile_en, tile_first, tile_last));
      if (after_reset) begin
        if (window_busy === 1'b1) begin
          after_reset = 1'b0;
        end else begin
          check(tile_active === 1'b0 && tile_en === 1'b0 && tile_first === 1'b0 && tile_last === 1'b0,
                $sformatf("%0d cycles after a reset, before any window: tile active %b, en %b, first %b, last %b",
                          since_reset, tile_active, tile_en, tile_first, tile_last));
          check(ref_lag === 15'd0, $sformatf("ref_lag %0d after a reset, expected 0", ref_lag));
        end
      end
      since_reset++;

      // flags go together
      if (tile_en === 1'b1) check(tile_active === 1'b1, "tile_en without tile_active: a working tile unclocked");
      if (tile_first === 1'b1 || tile_last === 1'b1) check(tile_en === 1'b1, "tile_first or tile_last without tile_en");

      // the word of port cycle t is at tile 0 in cycle t + 8
      if (since_reset > OBS_DELAY && obs_at.exists(cycle - OBS_DELAY)) begin
        check(tile_obs === obs_at[cycle - OBS_DELAY],
              $sformatf("tile_obs is not the word of port cycle %0d", cycle - OBS_DELAY));
      end

      // window start
      if (!in_window && window_busy === 1'b1) begin
        // the enable and the history may be sampled a few cycles ahead of the start, the bank's state not
        bit enabled;
        enabled = 1'b0;
        for (int k = 1; k <= 4; k++) begin
          if (enabled_at.exists(cycle - k) && enabled_at[cycle - k]) enabled = 1'b1;
        end
        check(enabled, "a window started without the enable and the history in the cycles before");
        check(full_at.exists(cycle - 1) && !full_at[cycle - 1], "a window started while the next bank was full");
        in_window = 1'b1;
        w_base = lag_base;
        w_length = int_length;
        w_scale = scale;
        pass = 0;
        words = 0;
        in_pass = 1'b0;
        passes_over = 1'b0;
        windows++;
      end
      if (!in_window) begin
        check(tile_en === 1'b0, "tile_en outside a window");
        if (ready_at.exists(cycle - 1) && ready_at[cycle - 1]) idle_ready++;
        else idle_ready = 0;
        check(idle_ready <= START_WITHIN, "no window started while one could");
      end else begin
        check(window_base === w_base && window_length === w_length && window_scale === w_scale,
              $sformatf("window keeps base %0d length %0d scale %0d, expected %0d %0d %0d", window_base,
                        window_length, window_scale, w_base, w_length, w_scale));
        // passes
        if (tile_en === 1'b1) begin
          check(!passes_over, "a word counted after the last pass");
          check(valid_at.exists(cycle - OBS_DELAY) && valid_at[cycle - OBS_DELAY],
                "a word with obs_valid low counted");
          check(tile_first === !in_pass, $sformatf("tile_first %b on word %0d of pass %0d", tile_first, words, pass));
          for (int g = 0; g < TILES; g++) begin
            int when;
            when = cycle - REF_LATENCY - g;
            if (lag_at.exists(when)) begin
              check(lag_at[when] === 15'(int'(w_base) + pass * LAGS),
                    $sformatf("word %0d of pass %0d meets at tile %0d the ref_lag %0d of cycle %0d, expected %0d",
                              words, pass, g, lag_at[when], when, int'(w_base) + pass * LAGS));
            end
          end
          in_pass = 1'b1;
          words++;
          check(tile_last === (words == int'(w_length)),
                $sformatf("tile_last %b on word %0d of %0d of pass %0d", tile_last, words, w_length, pass));
          if (tile_last === 1'b1) begin
            in_pass = 1'b0;
            words = 0;
            pass++;
            passes_done++;
            if (pass == PASSES) begin
              passes_over = 1'b1;
              // the writer dumps the last pass and fills the bank
              done_countdown = 5 + below(30);
            end
          end
        end else if (in_pass && valid_at.exists(cycle - OBS_DELAY) && valid_at[cycle - OBS_DELAY]) begin
          fail($sformatf("a valid word skipped inside pass %0d", pass));
        end
        if (window_busy === 1'b0) begin
          check(passes_over, $sformatf("window ended after %0d passes", pass));
          in_window = 1'b0;
          idle_ready = 0;
        end
      end
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // the register file and the history are reset with the unit, so the enable falls and the history restarts
  task automatic reset_for(input int n, input string why);
    stage = why;
    rst <= 1'b1;
    enable <= 1'b0;
    lag_base <= '0;
    int_length <= 24'd1024;
    scale <= '0;
    checking = 1'b0;
    cycles(n);
    rst <= 1'b0;
    in_window = 1'b0;
    after_reset = 1'b1;
    since_reset = 0;
    idle_ready = 0;
    resets++;
    // from the first cycle after the reset
    checking <= 1'b1;
  endtask

  task automatic configure();
    lag_base <= chance(30) ? 15'(below(200)) : 15'(below(64) * 64);
    // the register file stores at least 64
    int_length <= chance(50) ? 24'(64 + below(40)) : 24'(INT_LENGTH_MIN);
    scale <= 4'(below(9));
  endtask

  // one window: configure while idle, enable, change the configuration early in the window
  task automatic one_window();
    configure();
    cycles(8);
    enable <= 1'b1;
    while (window_busy !== 1'b1) @(posedge clk);
    cycles(5 + below(20));
    configure();
    if (chance(30)) enable <= 1'b0;
    while (window_busy === 1'b1) @(posedge clk);
    enable <= 1'b0;
    cycles(6);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = RANDOM_BASE ^ (64'(unsigned'(seed - 1)) * 64'hBF58_476D_1CE4_E5B9);
    $display("seed %0d", seed);
    $display("LAGS %0d, %0d passes a window", LAGS, PASSES);
    // from unknown, a reset of two cycles, the shortest
    reset_for(2, "reset from unknown");
    environment_on = 1'b1;

    stage = "history too short";
    history_grows = 1'b0;
    lag_base <= '0;
    int_length <= 24'd64;
    enable <= 1'b1;
    cycles(40);
    check(window_busy === 1'b0, "a window started without history");
    history_grows = 1'b1;
    enable <= 1'b0;

    stage = "windows";
    for (int i = 0; i < 6; i++) one_window();

    stage = "windows with the bank full at times";
    full_percent = 30;
    for (int i = 0; i < 3; i++) one_window();
    full_percent = 0;

    // resets in the middle of a pass or between passes
    for (int i = 0; i < 12; i++) begin
      stage = "traffic before a reset";
      configure();
      cycles(8);
      enable <= 1'b1;
      while (window_busy !== 1'b1) @(posedge clk);
      cycles(below(600));
      reset_for(2 + (i % 3 == 2 ? 1 : 0), "reset in a window");
      stage = "after a reset in a window";
      cycles(30);
      one_window();
    end

    $display("checks: %0d, %0d windows, %0d passes, %0d resets", checks, windows, passes_done, resets);
    if (windows < 20) fail("too few windows");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
