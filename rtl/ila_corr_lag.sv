module ila_corr_lag #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic [95:0] obs,
  input  logic [14:0] plus,
  input  logic [14:0] minus,
  input  logic [14:0] zero,
  input  logic        clear,
  output logic [39:0] sum
);

  // Each accumulated term is offset by +2048, so the accumulator only ever
  // adds a non-negative 16-bit value and its upper half is an incrementer.
  // The bin writer removes 16384 per accumulated word.
  localparam int SPLIT = 20;

  logic [7:0][11:0] term;
  logic [7:0]       carry_in;

  logic [15:0] sum_1, carry_1;
  logic [15:0] sum_2, carry_2;
  logic [15:0] sum_3, carry_3;
  logic [15:0] sum_4, carry_4;
  logic [15:0] sum_5, carry_5;
  logic [15:0] sum_6, carry_6;
  logic [15:0] sum_7, carry_7;

  logic [15:0] tree_sum;
  logic [15:0] tree_carry;

  logic [SPLIT-1:0] low_sum;
  logic [SPLIT-1:0] low_carry;
  logic [SPLIT:0]   low_total;
  logic [39:SPLIT]  high_next;
  logic [39:SPLIT]  high_increment;

  function automatic logic [31:0] compress(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c,
    input logic        fill
  );
    logic [14:0] majority;
    majority = (a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]);
    return {majority, fill, a ^ b ^ c};
  endfunction

  // ternary products
  for (genvar k = 0; k < 8; k++) begin : g_term
    localparam int TAP = k - OFFSET + 7;

    logic [11:0] sample;

    assign sample = obs[12*k +: 12];
    assign term[k][10:0] = ({11{plus[TAP]}} & sample[10:0])
                         | ({11{minus[TAP]}} & ~sample[10:0]);
    assign term[k][11] = (plus[TAP] & !sample[11]) | (minus[TAP] & sample[11]) | zero[TAP];
    assign carry_in[k] = minus[TAP];
  end

  // carry-save tree, negation carries in the free low bits
  assign {carry_1, sum_1} = compress(16'(term[0]), 16'(term[1]), 16'(term[2]), carry_in[0]);
  assign {carry_2, sum_2} = compress(16'(term[3]), 16'(term[4]), 16'(term[5]), carry_in[1]);
  assign {carry_3, sum_3} = compress(16'(term[6]), 16'(term[7]), 16'(carry_in[7]), carry_in[2]);
  assign {carry_4, sum_4} = compress(sum_1, carry_1, sum_2, carry_in[3]);
  assign {carry_5, sum_5} = compress(carry_2, sum_3, carry_3, carry_in[4]);
  assign {carry_6, sum_6} = compress(sum_4, carry_4, sum_5, carry_in[5]);
  assign {carry_7, sum_7} = compress(sum_6, carry_6, carry_5, carry_in[6]);

  always_ff @(posedge clk) begin
    tree_sum <= sum_7;
    tree_carry <= carry_7;
  end

  // low half adds, high half takes its carry
  assign low_sum = sum[SPLIT-1:0] ^ SPLIT'(tree_sum) ^ SPLIT'(tree_carry);
  assign low_carry = (sum[SPLIT-1:0] & SPLIT'(tree_sum))
                   | (sum[SPLIT-1:0] & SPLIT'(tree_carry))
                   | SPLIT'(tree_sum & tree_carry);
  assign low_total = {1'b0, low_sum} + {low_carry, 1'b0};
  assign high_increment = sum[39:SPLIT] + 1'b1;
  assign high_next = low_total[SPLIT] ? high_increment : sum[39:SPLIT];

  // Clear one cycle ahead of the pass's first word, while the word in this
  // stage is a guard word, so that the clear sits after the adder.
  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
    end else begin
      sum <= {high_next, low_total[SPLIT-1:0]};
    end
  end

endmodule
