module ila_trim_address (
  input  logic [8:0]      word_index,
  input  logic [8:0]      word_delay,
  output logic [3:0]      read_enable,
  output logic [3:0][6:0] read_address,
  output logic [3:0]      newer_pair,
  output logic            delay_zero,
  output logic            delay_one
);

  logic [8:0] newer_index;
  logic [8:0] older_index;

  assign newer_index = word_index - word_delay;
  assign older_index = word_index + ~word_delay;
  assign delay_zero = word_delay == 9'd0;
  assign delay_one = word_delay == 9'd1;

  // the older word is in the pair below the newer one, at the same address unless it wraps to pair 3,
  // so pairs 0 to 2 take the newer address and pair 3 the older one
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      newer_pair[p] = newer_index[1:0] == 2'(p);
      read_enable[p] = (newer_pair[p] && !delay_zero && !delay_one) || (older_index[1:0] == 2'(p) && !delay_zero);
      read_address[p] = p == 3 ? older_index[8:2] : newer_index[8:2];
    end
  end

endmodule
