module ila_trim_interpolator (
  input  logic             clk,
  input  logic             rst,
  input  logic [8:0][15:0] taps,
  input  logic [7:0]       fraction,
  input  logic             live,
  output logic [127:0]     trimmed,
  output logic             trimmed_live
);

  logic [7:0][7:0]  tree_fraction;
  logic [7:0][23:0] tree_sum;
  logic [7:0][23:2] tree_carry;
  logic [7:0][23:2] partial_sum;
  logic [7:0][23:2] partial_carry;
  logic             partial_live;
  logic [7:0][15:0] rounded;

  // a copy of the fraction for each tree, since each bit selects 16 bits of every row
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      tree_fraction[k] <= fraction;
    end
  end

  // stage 6: product trees
  for (genvar k = 0; k < 8; k++) begin : g_tree
    ila_trim_tree u_tree (
      .current(taps[k + 1]),
      .previous(taps[k]),
      .fraction(tree_fraction[k]),
      .sum(tree_sum[k]),
      .carry(tree_carry[k])
    );
  end

  // the carry word has no bits 1 and 0, so the sum's bits 1 and 0 never reach bit 8
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      partial_sum[k] <= tree_sum[k][23:2];
    end
    partial_carry <= tree_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_live <= 1'b0;
    end else begin
      partial_live <= live;
    end
  end

  // stage 7: carry-propagate add, keep bits 23 to 8
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rounded[k] = 16'((partial_sum[k] + partial_carry[k]) >> 6);
    end
  end

  // the word stays zero until the buffer holds real samples
  always_ff @(posedge clk) begin
    if (rst || !partial_live) begin
      trimmed <= '0;
    end else begin
      trimmed <= rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trimmed_live <= 1'b0;
    end else begin
      trimmed_live <= partial_live;
    end
  end

endmodule
