module count_reached_equiv (
  input logic [31:0] count,
  input logic [31:0] limit
);

  logic reached;

  ila_count_reached u_compare (
    .count(count),
    .limit(limit),
    .reached(reached)
  );

  always_comb begin
    assert (reached == (count >= limit));
  end

endmodule
