module ila_ram_1rw_256x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic macro_clk;

  // the clock runs only at the edges where the macro samples its enable high
  ila_clock_gate u_gate (
    .clk(clk),
    .enable(en),
    .test_en(test_en),
    .gclk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clk),
    .ce_in(en),
    .we_in(wr_en),
    .addr_in(addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
