// The induction holds with this invariant: after a reset the mutated solver can change latest and earliest
// only while idle, and every scan loads both from the first position before SUBTRACT reads them.
module solver_reset_equiv (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  chip_count_m1,
  input  logic [2:0]  chip_number,
  input  logic [23:0] read_position
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] OWN = 3'd2;
  localparam logic [2:0] RESULT = 3'd4;

  logic [2:0]  chip_a, chip_b, state_a, state_b;
  logic        done_a, done_b, rejected_a, rejected_b;
  logic        valid_a, valid_b, first_a, first_b, wide_a, wide_b;
  logic [11:0] int_a, int_b;
  logic [7:0]  frac_a, frac_b;
  logic [23:0] latest_a, latest_b, earliest_a, earliest_b, position_a, position_b;
  logic [19:0] own_a, own_b;
  reg          started = 1'b0;
  reg          init = 1'b1;

  solver_gold gold (.clk, .rst, .start, .chip_count_m1, .chip_number, .read_chip(chip_a), .read_position,
    .done(done_a), .trim_int(int_a), .trim_frac(frac_a), .rejected(rejected_a), .probe_state(state_a),
    .probe_valid(valid_a), .probe_first(first_a), .probe_latest(latest_a), .probe_earliest(earliest_a),
    .probe_position(position_a), .probe_own_trim(own_a), .probe_too_wide(wide_a));

  solver_gate gate (.clk, .rst, .start, .chip_count_m1, .chip_number, .read_chip(chip_b), .read_position,
    .done(done_b), .trim_int(int_b), .trim_frac(frac_b), .rejected(rejected_b), .probe_state(state_b),
    .probe_valid(valid_b), .probe_first(first_b), .probe_latest(latest_b), .probe_earliest(earliest_b),
    .probe_position(position_b), .probe_own_trim(own_b), .probe_too_wide(wide_b));

  always @(posedge clk) begin
    init <= 1'b0;
    if (init && rst) started <= 1'b1;
  end

  wire range_differs = (latest_a != latest_b) || (earliest_a != earliest_b);
  wire trim_differs = (own_a != own_b) || (wide_a != wide_b);

  always @(*) begin
    if (init) assume (rst);
    if (started) begin
      // outputs
      assert (chip_a == chip_b && done_a == done_b && int_a == int_b && frac_a == frac_b
              && rejected_a == rejected_b);

      // invariant
      assert (state_a == state_b && first_a == first_b && position_a == position_b);
      assert (valid_a == valid_b || (state_a == IDLE && !first_a));
      assert (!range_differs || state_a == IDLE || (state_a == SCAN && chip_a == 3'd0 && !valid_a)
              || (valid_a && first_a && (state_a == SCAN || state_a == OWN)));
      assert (!trim_differs || state_a != RESULT);
      assert (!first_a || valid_a);
    end
  end

endmodule
