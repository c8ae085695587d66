`timescale 1ns / 1ps

module ila_reset_x_tb;

  localparam real CORE_HALF_NS = 0.357;
  localparam real REG_HALF_NS = 2.5;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 96;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [127:0] in_data = '0;
  logic [95:0]  obs_data = '0;
  logic [127:0] out_data;
  logic         peer_rx_ready;
  logic [63:0]  peer_tx_data;
  logic         peer_tx_valid;
  logic         peer_tx_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  ventnor_ila u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_data(in_data),
    .in_update(1'b0),
    .out_data(out_data),
    .obs_data(obs_data),
    .obs_valid(1'b0),
    .peer_rx_data('0),
    .peer_rx_valid(1'b0),
    .peer_rx_last(1'b0),
    .peer_rx_ready(peer_rx_ready),
    .peer_tx_data(peer_tx_data),
    .peer_tx_valid(peer_tx_valid),
    .peer_tx_last(peer_tx_last),
    .peer_tx_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  // known, changing samples, so that only the reset decides whether an output is known
  always @(posedge core_clk) begin
    in_data <= {in_data[126:0], in_data[127] ^ in_data[125] ^ in_data[100] ^ in_data[98] ^ 1'b1};
    obs_data <= {obs_data[94:0], obs_data[95] ^ obs_data[93] ^ obs_data[48] ^ obs_data[46] ^ 1'b1};
  end

  string phase = "";
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int errors = 0;
  int samples = 0;

  always @(negedge core_clk) begin
    if (core_watch) begin
      samples++;
      if ($isunknown({peer_rx_ready, peer_tx_valid, peer_tx_last})) begin
        errors++;
        $error("%s: peer_rx_ready %b peer_tx_valid %b peer_tx_last %b at %0.3f ns", phase, peer_rx_ready, peer_tx_valid,
               peer_tx_last, $realtime);
      end
      if (out_data !== '0) begin
        errors++;
        $error("%s: out_data %h at %0.3f ns", phase, out_data, $realtime);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      samples++;
      if ($isunknown(reg_ack)) begin
        errors++;
        $error("%s: reg_ack %b at %0.3f ns", phase, reg_ack, $realtime);
      end
    end
  end

  // watching starts once the reset has passed its synchronizer, and ends with the next reset
  task automatic core_reset();
    core_watch = 1'b0;
    core_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_watch = 1'b1;
    repeat (2 * SETTLE_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
  endtask

  task automatic reg_reset();
    reg_watch = 1'b0;
    reg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    reg_watch = 1'b1;
    repeat (2 * SETTLE_CYCLES) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (WATCH_CYCLES / 8) @(posedge reg_clk);
  endtask

  initial begin
    phase = "both resets";
    fork
      core_reset();
      reg_reset();
    join

    phase = "core reset alone";
    core_reset();

    phase = "reg reset alone";
    reg_reset();

    if (errors == 0 && samples > 0) begin
      $display("RESET X PASS: %0d samples", samples);
    end else begin
      $display("RESET X FAIL: %0d unknown or nonzero outputs", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $error("watchdog");
    $finish;
  end

endmodule
