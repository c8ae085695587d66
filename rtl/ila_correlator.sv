module ila_correlator #(
  parameter int LAGS = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic [95:0]      obs_data,
  input  logic             obs_valid,
  input  logic             enable,
  input  logic             window_write,
  input  logic [14:0]      lag_base,
  input  logic [23:0]      int_length,
  input  logic [3:0]       scale,
  output logic [14:0]      ref_lag,
  input  logic [29:0]      ref_window,
  input  logic [12:0]      hist_cycles,
  output logic             window_busy,
  output logic [1:0]       bank_full,
  output logic [1:0][14:0] bank_lag_base,
  input  logic [1:0]       bank_release,
  input  logic             tbl_rd_req,
  input  logic             tbl_rd_bank,
  input  logic [7:0]       tbl_rd_addr,
  output logic             tbl_rd_ack,
  output logic [127:0]     tbl_rd_data,
  output logic             tbl_rd_valid
);

  localparam int TILES = LAGS / 8;

  logic [95:0]      tile_obs [TILES+1];
  logic             tile_active [TILES+1];
  logic             tile_en [TILES+1];
  logic             tile_first [TILES+1];
  logic             tile_last [TILES+1];
  logic [29:0]      tile_reference [TILES+1];
  logic [3:0][39:0] tile_chain [TILES+1];
  logic [TILES-1:0] tile_dump_valid;

  logic [14:0] window_base;
  logic [3:0]  window_scale;
  logic [23:0] window_length;
  logic        next_bank_full;
  logic        window_done;

  logic             write_valid;
  logic             write_bank;
  logic [7:0]       write_word;
  logic [3:0][31:0] write_data;

  // pass control at the observation pins
  ila_corr_pass #(
    .LAGS(LAGS)
  ) u_pass (
    .clk(clk),
    .rst(rst),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .enable(enable),
    .window_write(window_write),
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
    .tile_obs(tile_obs[0]),
    .tile_active(tile_active[0]),
    .tile_en(tile_en[0]),
    .tile_first(tile_first[0]),
    .tile_last(tile_last[0])
  );

  assign tile_reference[0] = ref_window;
  assign tile_chain[0] = '0;

  // tiles, south to north
  for (genvar g = 0; g < TILES; g++) begin : g_tile
    ila_corr_tile #(
      .INDEX(g),
      .TILES(TILES)
    ) u_tile (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .obs_in(tile_obs[g]),
      .active_in(tile_active[g]),
      .en_in(tile_en[g]),
      .first_in(tile_first[g]),
      .last_in(tile_last[g]),
      .reference_in(tile_reference[g]),
      .chain_in(tile_chain[g]),
      .obs_out(tile_obs[g+1]),
      .active_out(tile_active[g+1]),
      .en_out(tile_en[g+1]),
      .first_out(tile_first[g+1]),
      .last_out(tile_last[g+1]),
      .reference_out(tile_reference[g+1]),
      .chain_out(tile_chain[g+1]),
      .dump_valid(tile_dump_valid[g])
    );
  end

  // bin writer and banks
  ila_corr_writer #(
    .LAGS(LAGS)
  ) u_writer (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .dump_valid(tile_dump_valid[TILES-1]),
    .dump_data(tile_chain[TILES]),
    .scale(window_scale),
    .window_length(window_length),
    .window_base(window_base),
    .bank_release(bank_release),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .next_bank_full(next_bank_full),
    .window_done(window_done),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data)
  );

  // bin tables and read port
  ila_corr_tables u_tables (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(write_data),
    .tbl_rd_req(tbl_rd_req),
    .tbl_rd_bank(tbl_rd_bank),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_ack(tbl_rd_ack),
    .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid)
  );

endmodule
