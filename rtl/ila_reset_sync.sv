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

  // in scan the pin drives the reset directly, so that the tester controls it.
  // The select is a kit cell so that synthesis keeps scan_mode gating the pin's term: a merged
  // form left a consensus term through which the pin reached every register with scan_mode at 0.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(~rst_n),
    .B1(~scan_mode),
    .B2(~rst_n_sync),
    .Y(rst)
  );

endmodule
