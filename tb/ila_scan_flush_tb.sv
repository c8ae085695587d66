`timescale 1ns / 1ps

module ila_scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 96;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] out_data;
  logic         peer_rx_ready;
  logic [63:0]  peer_tx_data;
  logic         peer_tx_valid;
  logic         peer_tx_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // In scan mode the reset synchronizers are bypassed, so the reset pins held high keep every reset low.
  ventnor_ila u_dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .in_data('0),
    .in_update(1'b0),
    .out_data(out_data),
    .obs_data('0),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain descriptions from the structural trace: length, inversion and clock (0 core_clk, 1 reg_clk, 2 none)
  int length [CHAINS];
  int invert [CHAINS];
  int domain [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int failures = 0;
  int checked = 0;

  function automatic bit arrives(int chain, int delay, int inversion);
    for (int t = delay; t < seen[chain].size(); t++) begin
      if (seen[chain][t] != (sent[chain][t - delay] ^ inversion[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a chain of n flops shows the bit sent before edge t after edge t + n - 1
  task automatic shift(input int clock, input int cycles);
    for (int i = 0; i < CHAINS; i++) begin
      sent[i].delete();
      seen[i].delete();
    end
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][14:0], lfsr[i][15] ^ lfsr[i][13] ^ lfsr[i][12] ^ lfsr[i][10]};
        scan_in[i] = lfsr[i][0];
      end
      #2.5;
      if (clock == 0) core_clk = 1'b1;
      else reg_clk = 1'b1;
      #2.5;
      if (clock == 0) core_clk = 1'b0;
      else reg_clk = 1'b0;
      #0.1;
      for (int i = 0; i < CHAINS; i++) begin
        if (domain[i] == clock || domain[i] > 1) begin
          sent[i].push_back(scan_in[i]);
          seen[i].push_back(scan_out[i]);
        end
      end
      #2.4;
    end
  endtask

  function automatic int measure(int chain);
    for (int delay = 0; delay < seen[chain].size() - MARGIN; delay++) begin
      if (arrives(chain, delay, 0) || arrives(chain, delay, 1)) begin
        return delay + 1;
      end
    end
    return -1;
  endfunction

  task automatic judge(input int clock);
    string clock_name = clock == 0 ? "core_clk" : "reg_clk";
    for (int i = 0; i < CHAINS; i++) begin
      if (domain[i] > 1) begin
        $display("chain %0d: with %s alone the pattern arrives after %0d edges", i, clock_name, measure(i));
      end else if (domain[i] == clock) begin
        checked++;
        if (length[i] > 0 && arrives(i, length[i] - 1, invert[i])) begin
          $display("chain %0d: %0d flops on %s, %s, pattern out after %0d edges", i, length[i], clock_name,
                   invert[i] ? "inverting" : "not inverting", length[i]);
        end else begin
          $display("chain %0d: FAIL, expected %0d flops (%s), measured %0d", i, length[i],
                   invert[i] ? "inverting" : "not inverting", measure(i));
          failures++;
        end
      end
    end
  endtask

  initial begin
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) length[i] = -1;
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), invert[i])) invert[i] = 0;
      if (!$value$plusargs($sformatf("domain%0d=%%d", i), domain[i])) domain[i] = 2;
      if (length[i] > longest) longest = length[i];
      lfsr[i] = 16'(16'hace1 + 16'(i) * 16'h1357);
    end

    // each clock alone, so that a chain mixing the two never passes the pattern
    for (int clock = 0; clock < 2; clock++) begin
      shift(clock, 2 * longest + MARGIN + 64);
      judge(clock);
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (domain[i] > 1) begin
        $display("chain %0d: FAIL, no single clock", i);
        failures++;
      end
    end
    if (failures == 0 && checked == CHAINS) begin
      $display("SCAN FLUSH PASS: %0d chains", checked);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule
