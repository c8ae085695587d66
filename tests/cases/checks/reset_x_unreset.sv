module ventnor_ila (
  input core_clk, input core_rst_n, input reg_clk, input reg_rst_n,
  input [127:0] in_data, input in_update, output logic [127:0] out_data,
  input [95:0] obs_data, input obs_valid,
  input [63:0] peer_rx_data, input peer_rx_valid, input peer_rx_last, output logic peer_rx_ready,
  output [63:0] peer_tx_data, output logic peer_tx_valid, output peer_tx_last, input peer_tx_ready,
  input reg_req, input reg_we, input [15:0] reg_addr, input [31:0] reg_wdata, output logic reg_ack, output [31:0] reg_rdata,
  input scan_en, input scan_mode, input [15:0] scan_in, output [15:0] scan_out
);
  logic core_rst;
  logic reg_rst;
  assign core_rst = ~core_rst_n;
  assign reg_rst = ~reg_rst_n;
  assign peer_tx_data = 64'b0;
  assign peer_tx_last = 1'b0;
  assign reg_rdata = 32'b0;
  assign scan_out = 16'b0;

  always_ff @(posedge core_clk) begin
    out_data <= 128'b0;
    peer_rx_ready <= 1'b1;
    peer_tx_valid <= peer_tx_valid | obs_valid;
    if (core_rst) out_data <= 128'b0;
    if (core_rst) peer_rx_ready <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) reg_ack <= 1'b0;
    else reg_ack <= reg_req;
  end
endmodule
