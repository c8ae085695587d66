module ventnor_ila #(
  parameter int LAGS = 48
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // trim path
  input  logic [127:0] in_data,
  input  logic         in_update,
  output logic [127:0] out_data,

  // observation
  input  logic [95:0]  obs_data,
  input  logic         obs_valid,

  // peer links
  input  logic [63:0]  peer_rx_data,
  input  logic         peer_rx_valid,
  input  logic         peer_rx_last,
  output logic         peer_rx_ready,
  output logic [63:0]  peer_tx_data,
  output logic         peer_tx_valid,
  output logic         peer_tx_last,
  input  logic         peer_tx_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import ila_pkg::*;

  logic core_rst;
  logic reg_rst;

  // trim control
  logic [11:0] pend_int;
  logic [7:0]  pend_frac;
  logic        pend_valid;
  logic        trim_taken;
  logic [11:0] active_int;
  logic [7:0]  active_frac;
  logic        filled;

  // history tap and reference
  logic [127:0] hist_data;
  logic         hist_valid;
  logic [14:0]  threshold;
  logic [14:0]  ref_lag;
  logic [29:0]  ref_window;
  logic [12:0]  hist_cycles;

  // correlator configuration and banks
  logic         corr_enable;
  logic         window_write;
  logic [14:0]  lag_base;
  logic [23:0]  int_length;
  logic [3:0]   scale;
  logic         window_busy;
  logic [1:0]   bank_full;
  logic [1:0][14:0] bank_lag_base;
  logic [1:0]   bank_release;
  logic         tbl_rd_req;
  logic         tbl_rd_bank;
  logic [7:0]   tbl_rd_addr;
  logic         tbl_rd_ack;
  logic [127:0] tbl_rd_data;
  logic         tbl_rd_valid;

  // statistics engine
  logic         link_enable;
  logic [2:0]   chip_number;
  logic [2:0]   chip_count_m1;
  logic [31:0]  timeout;
  logic         solved_valid;
  logic [15:0]  solved_window;
  logic [11:0]  solved_int;
  logic [7:0]   solved_frac;
  logic         solved_rejected;
  logic         solved_timed_out;
  logic [15:0]  window_number;
  logic [23:0]  own_position;
  logic         frame_dropped;
  logic         ind_req;
  logic [31:0]  ind_addr;
  logic         ind_ack;
  logic [31:0]  ind_data;

  // register bridge
  logic         core_req;
  logic         core_we;
  logic [15:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  // resets
  ila_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  ila_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst(reg_rst)
  );

  // units
  ila_trim_path u_trim (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .in_data(in_data),
    .in_update(in_update),
    .pend_int(pend_int),
    .pend_frac(pend_frac),
    .pend_valid(pend_valid),
    .trim_taken(trim_taken),
    .active_int(active_int),
    .active_frac(active_frac),
    .filled(filled),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .out_data(out_data)
  );

  ila_history u_history (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .threshold(threshold),
    .ref_lag(ref_lag),
    .ref_window(ref_window),
    .hist_cycles(hist_cycles)
  );

  ila_correlator #(.LAGS(LAGS)) u_correlator (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .enable(corr_enable),
    .window_write(window_write),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .ref_lag(ref_lag),
    .ref_window(ref_window),
    .hist_cycles(hist_cycles),
    .window_busy(window_busy),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .bank_release(bank_release),
    .tbl_rd_req(tbl_rd_req),
    .tbl_rd_bank(tbl_rd_bank),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_ack(tbl_rd_ack),
    .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid)
  );

  ila_stats #(.LAGS(LAGS)) u_stats (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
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

  ila_reg_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  ila_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .test_en(scan_en),
    .req(core_req),
    .we(core_we),
    .addr(core_addr),
    .wdata(core_wdata),
    .ack(core_ack),
    .rdata(core_rdata),
    .corr_enable(corr_enable),
    .link_enable(link_enable),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .threshold(threshold),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .timeout(timeout),
    .window_write(window_write),
    .pend_int(pend_int),
    .pend_frac(pend_frac),
    .pend_valid(pend_valid),
    .trim_taken(trim_taken),
    .active_int(active_int),
    .active_frac(active_frac),
    .filled(filled),
    .window_busy(window_busy),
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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
