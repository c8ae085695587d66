module ila_count_reached (
  input  logic [31:0] count,
  input  logic [31:0] limit,
  output logic        reached
);

  logic [3:0] byte_greater;
  logic [3:0] byte_equal;
  logic [1:0] half_greater;
  logic [1:0] half_equal;

  // byte compares
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_greater[b] = count[8*b +: 8] > limit[8*b +: 8];
      byte_equal[b] = count[8*b +: 8] == limit[8*b +: 8];
    end
  end

  // two levels of merging, upper byte first
  assign half_greater[0] = byte_greater[1] | (byte_equal[1] & byte_greater[0]);
  assign half_equal[0] = byte_equal[1] & byte_equal[0];
  assign half_greater[1] = byte_greater[3] | (byte_equal[3] & byte_greater[2]);
  assign half_equal[1] = byte_equal[3] & byte_equal[2];
  assign reached = half_greater[1] | (half_equal[1] & (half_greater[0] | half_equal[0]));

endmodule
