module ila_trim_rotator (
  input  logic             clk,
  input  logic [127:0]     newer_word,
  input  logic [127:0]     older_word,
  input  logic [2:0]       start,
  output logic [8:0][15:0] taps
);

  logic [15:0][15:0] joined;
  logic [8:0][15:0]  selected;

  // the older word holds samples 0 to 7 of the joined pair
  assign joined = {newer_word, older_word};

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      selected[m] = joined[4'(start) + 4'(m)];
    end
  end

  always_ff @(posedge clk) begin
    taps <= selected;
  end

endmodule
