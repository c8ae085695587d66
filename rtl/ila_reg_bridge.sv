module ila_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done;
  logic [31:0] done_rdata;

  ila_bridge_reg_half u_reg_half (
    .clk(reg_clk),
    .rst(reg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .done(done),
    .done_rdata(done_rdata)
  );

  ila_bridge_core_half u_core_half (
    .clk(core_clk),
    .rst(core_rst),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .done(done),
    .done_rdata(done_rdata),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

endmodule
