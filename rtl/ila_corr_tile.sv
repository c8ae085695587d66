module ila_corr_tile #(
  parameter int INDEX = 0,
  parameter int TILES = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic [95:0]      obs_in,
  input  logic             active_in,
  input  logic             en_in,
  input  logic             first_in,
  input  logic             last_in,
  input  logic [29:0]      reference_in,
  input  logic [3:0][39:0] chain_in,
  output logic [95:0]      obs_out,
  output logic             active_out,
  output logic             en_out,
  output logic             first_out,
  output logic             last_out,
  output logic [29:0]      reference_out,
  output logic [3:0][39:0] chain_out,
  output logic             dump_valid
);

  // Every tile loads its dump registers in the same cycle, once the top tile
  // holds its final sums, and then the chains shift north together. The timer
  // starts when the pass's last word is in this tile, one cycle after the tile
  // below, so the load and valid points depend on the tile index.
  localparam int LOAD_AT = TILES + 1 - INDEX;
  localparam int VALID_FROM = TILES + 2 - INDEX;
  localparam int TIMER_END = 3 * TILES + 1 - INDEX;

  logic gclk;
  logic gate_enable;

  logic [95:0] obs_q;
  logic        active_q;
  logic        en_q;
  logic        first_q;
  logic        last_q;
  logic [29:0] reference_q;
  logic [14:0] plus_q;
  logic [14:0] minus_q;
  logic [14:0] zero_q;
  logic [29:0] reference_delay;
  logic [4:0]  timer;
  logic        dump_load;

  logic [7:0][39:0] lag_sum;
  logic [3:0][39:0] chain_low;
  logic [3:0][39:0] chain_high;

  // Reset is part of the enable so that the synchronous reset reaches the
  // tile's control registers while the tile is otherwise idle.
  assign gate_enable = rst | active_in | active_q | (timer != '0);

  ila_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_en(test_en),
    .gclk(gclk)
  );

  // observation, one tile a cycle
  always_ff @(posedge gclk) begin
    obs_q <= obs_in;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      active_q <= 1'b0;
      en_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      active_q <= active_in;
      en_q <= en_in;
      first_q <= first_in;
      last_q <= last_in;
    end
  end

  // reference window, one tile every two cycles
  always_ff @(posedge gclk) begin
    reference_q <= reference_in;
    reference_delay <= reference_q;
  end

  // products of this tile, decoded and gated by the accumulate-enable
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 15; i++) begin
      plus_q[i] <= en_in & reference_in[2*i+1] & !reference_in[2*i];
      minus_q[i] <= en_in & reference_in[2*i+1] & reference_in[2*i];
      zero_q[i] <= en_in & !reference_in[2*i+1];
    end
  end

  // lags
  for (genvar j = 0; j < 8; j++) begin : g_lag
    ila_corr_lag #(
      .OFFSET(j)
    ) u_lag (
      .clk(gclk),
      .obs(obs_q),
      .plus(plus_q),
      .minus(minus_q),
      .zero(zero_q),
      .clear(first_q),
      .sum(lag_sum[j])
    );
  end

  // dump timer
  always_ff @(posedge gclk) begin
    if (rst) begin
      timer <= '0;
    end else if (last_q) begin
      timer <= 5'd1;
    end else if (timer == 5'(TIMER_END)) begin
      timer <= '0;
    end else if (timer != '0) begin
      timer <= timer + 5'd1;
    end
  end

  assign dump_load = (timer == 5'(LOAD_AT));
  assign dump_valid = (timer >= 5'(VALID_FROM));

  // dump chains, lags c and c + 4 of chain c
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      if (dump_load) begin
        chain_low[c] <= lag_sum[c];
        chain_high[c] <= lag_sum[c+4];
      end else begin
        chain_low[c] <= chain_in[c];
        chain_high[c] <= chain_low[c];
      end
    end
  end

  assign obs_out = obs_q;
  assign active_out = active_q;
  assign en_out = en_q;
  assign first_out = first_q;
  assign last_out = last_q;
  assign reference_out = reference_delay;
  assign chain_out = chain_high;

endmodule
