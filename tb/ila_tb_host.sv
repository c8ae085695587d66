`timescale 1ns/1ps

module ila_tb_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int checks = 0;
  int failures = 0;
  int accesses = 0;
  int ack_limit = 2000;

  // acknowledge timing, in reg_clk edges after the edge that raised or dropped reg_req
  bit timing_checks = 1'b1;
  int rise_limit = 8;
  int fall_limit = 6;
  bit after_core_reset = 1'b0;
  int slowest_rise = 0;
  int slowest_fall = 0;
  longint reg_cycle = 0;

  // reset bookkeeping in reg_clk cycles, as sampled at the edge
  bit in_reset = 1'b1;
  longint reset_low_cycle = 0;
  longint reset_high_cycle = -100;

  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL register port: reg cycle %0d (%0t): %s", reg_cycle, $realtime, what);
    $error("register port check failed");
  endfunction

  // reg_ack must be low from 3 cycles after reg_rst_n is seen low until 2 cycles after it is seen high
  always @(posedge reg_clk) begin
    if (!reg_rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_low_cycle = reg_cycle;
    end else if (reg_rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_high_cycle = reg_cycle;
    end

    if ((in_reset && reg_cycle >= reset_low_cycle + 3) || (!in_reset && reg_cycle <= reset_high_cycle + 2)) begin
      checks++;
      if (reg_ack !== 1'b0) fail("reg_ack is high while the register domain is in reset");
      if (reg_rdata !== '0) fail($sformatf("reg_rdata is %h while the register domain is in reset", reg_rdata));
    end

    if (!in_reset && reg_cycle > reset_high_cycle + 2) begin
      if (reg_ack && !ack_before) begin
        checks++;
        if (!req_before) fail("reg_ack rose without a request");
      end
      // reg_rdata holds its value from one acknowledge to the next
      checks++;
      if (reg_rdata !== rdata_before && !(reg_ack && !ack_before)) begin
        fail($sformatf("reg_rdata changed from %h to %h without a new acknowledge", rdata_before, reg_rdata));
      end
      if (!reg_ack && ack_before) begin
        checks++;
        if (req_before) fail("reg_ack fell while reg_req was still high");
      end
    end

    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
    reg_cycle++;
  end

  // inputs change on the falling edge, half a cycle from where the block samples them
  task automatic start(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    accesses++;
  endtask

  task automatic wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ack_limit) begin
        fail($sformatf("no acknowledge within %0d reg_clk cycles for address %h", ack_limit, reg_addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    // the first access after a core-domain reset may take 5 cycles more
    if (timing_checks && reg_addr != 16'h0044) begin
      if (waited > slowest_rise && !after_core_reset) slowest_rise = waited;
      checks++;
      if (waited > rise_limit + (after_core_reset ? 5 : 0)) begin
        fail($sformatf("reg_ack rises %0d cycles after the request to %h", waited, reg_addr));
      end
    end
    after_core_reset = 1'b0;
  endtask

  // drop the request and wait for the acknowledge to fall
  task automatic finish();
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ack_limit) begin
        fail("reg_ack stays high after the request fell");
        break;
      end
    end while (reg_ack !== 1'b0);
    if (timing_checks) begin
      if (waited > slowest_fall) slowest_fall = waited;
      checks++;
      if (waited > fall_limit) fail($sformatf("reg_ack falls %0d cycles after the request", waited));
    end
  endtask

  // one process performs every whole access, which keeps the simulation model small
  bit request = 1'b0;
  bit request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;

  initial begin
    forever begin
      wait (request);
      start(request_we, request_addr, request_wdata);
      wait_ack(request_rdata);
      finish();
      request = 1'b0;
    end
  end

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    request_we = we;
    request_addr = addr;
    request_wdata = wdata;
    request = 1'b1;
    wait (!request);
    rdata = request_rdata;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, '0, rdata);
  endtask

  // host side of a reg-domain reset: the request is withdrawn, and with it the hold on the write data
  task automatic abandon();
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_wdata = ~reg_wdata;
  endtask

endmodule
