module ila_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  // each port's clock runs only at the edges where the macro samples its enable high
  ila_clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_en),
    .test_en(test_en),
    .gclk(read_clk)
  );

  ila_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_en),
    .test_en(test_en),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}})
  );

  // a read of the address written in the same cycle returns undefined data;
  // case equality keeps the check quiet while the enables are still unknown before reset
  always_ff @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1 && rd_addr === wr_addr));
  end

endmodule
