module ila_hist_quantizer (
  input  logic [127:0] samples,
  input  logic [14:0]  threshold,
  output logic [15:0]  ternary
);

  logic signed [15:0] upper;
  logic signed [15:0] lower;
  logic [7:0]         above;
  logic [7:0]         below;

  assign upper = $signed({1'b0, threshold});
  assign lower = -upper;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      above[k] = $signed(samples[16 * k +: 16]) > upper;
      below[k] = $signed(samples[16 * k +: 16]) < lower;
      ternary[2 * k +: 2] = {above[k] | below[k], below[k]};
    end
  end

endmodule
