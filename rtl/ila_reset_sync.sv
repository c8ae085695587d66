module ila_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  ila_sync #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  // in scan the pin drives the reset directly, so that the tester controls it
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
