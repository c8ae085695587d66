module ila_trim_tree (
  input  logic [15:0] current,
  input  logic [15:0] previous,
  input  logic [7:0]  fraction,
  output logic [23:0] sum,
  output logic [23:2] carry
);

  // (256 - f) x + f p = x + sum of 2^i (f[i] ? p : x), so each fraction bit only picks a tap for its row.
  // rows hold the sample with its sign bit inverted, which adds 2^15 to each. the constant row takes these
  // back modulo 2^24 and adds the rounding 128.
  localparam logic [23:0] ROW_CONSTANT = 24'h800080;

  logic [9:0][23:0] rows;
  logic [15:0]      picked;

  logic [23:0] sum_1a;
  logic [23:1] carry_1a;
  logic [23:0] sum_1b;
  logic [23:1] carry_1b;
  logic [23:0] sum_1c;
  logic [23:1] carry_1c;
  logic [23:0] sum_2a;
  logic [23:1] carry_2a;
  logic [23:0] sum_2b;
  logic [23:1] carry_2b;
  logic [23:0] sum_3;
  logic [23:1] carry_3;
  logic [23:0] sum_4;
  logic [23:1] carry_4;
  logic [23:1] sum_5;

  // partial products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      picked = fraction[i] ? previous : current;
      rows[i] = 24'({~picked[15], picked[14:0]}) << i;
    end
    rows[8] = 24'({~current[15], current[14:0]});
    rows[9] = ROW_CONSTANT;
  end

  // carry-save tree, ten rows to two
  ila_trim_csa u_csa_1a (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum_1a), .carry(carry_1a));
  ila_trim_csa u_csa_1b (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum_1b), .carry(carry_1b));
  ila_trim_csa u_csa_1c (.a(rows[6]), .b(rows[7]), .c(rows[8]), .sum(sum_1c), .carry(carry_1c));

  ila_trim_csa u_csa_2a (.a(sum_1a), .b({carry_1a, 1'b0}), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  ila_trim_csa u_csa_2b (.a({carry_1b, 1'b0}), .b(sum_1c), .c({carry_1c, 1'b0}), .sum(sum_2b), .carry(carry_2b));

  ila_trim_csa u_csa_3 (.a(sum_2a), .b({carry_2a, 1'b0}), .c(sum_2b), .sum(sum_3), .carry(carry_3));

  ila_trim_csa u_csa_4 (.a(sum_3), .b({carry_3, 1'b0}), .c({carry_2b, 1'b0}), .sum(sum_4), .carry(carry_4));

  // bit 0 of the last level has only sum_4 in it, so the last carries start at bit 2
  ila_trim_csa #(.WIDTH(23)) u_csa_5 (.a(sum_4[23:1]), .b(carry_4), .c(rows[9][23:1]), .sum(sum_5), .carry(carry));

  assign sum = {sum_5, sum_4[0]};

endmodule
