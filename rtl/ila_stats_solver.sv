module ila_stats_solver (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  chip_count_m1,
  input  logic [2:0]  chip_number,

  // header positions
  output logic [2:0]  read_chip,
  input  logic [23:0] read_position,

  output logic        done,
  output logic [11:0] trim_int,
  output logic [7:0]  trim_frac,
  output logic        rejected
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    OWN,
    SUBTRACT,
    RESULT
  } state_t;

  state_t state;

  logic [23:0] position;
  logic        position_first;
  logic        position_valid;
  logic [23:0] latest;
  logic [23:0] earliest;
  logic [19:0] own_trim;
  logic        too_wide;
  logic [23:0] spread;

  assign spread = latest - earliest;

  // largest and smallest position, then own
  // the spread of the set decides the rejection, so that every chip rejects the same sets.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_chip <= '0;
      position_valid <= 1'b0;
      position_first <= 1'b0;
      done <= 1'b0;
      trim_int <= '0;
      trim_frac <= '0;
      rejected <= 1'b0;
    end else begin
      done <= 1'b0;
      position_valid <= (state == SCAN);
      position_first <= (state == SCAN) && (read_chip == 3'd0);
      case (state)
        IDLE: begin
          if (start) begin
            read_chip <= '0;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (read_chip == chip_count_m1) begin
            read_chip <= chip_number;
            state <= OWN;
          end else begin
            read_chip <= read_chip + 3'd1;
          end
        end
        OWN: begin
          state <= SUBTRACT;
        end
        SUBTRACT: begin
          state <= RESULT;
        end
        RESULT: begin
          done <= 1'b1;
          rejected <= too_wide;
          if (too_wide) begin
            trim_int <= '0;
            trim_frac <= '0;
          end else begin
            trim_int <= own_trim[19:8];
            trim_frac <= own_trim[7:0];
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    position <= read_position;
    if (position_valid) begin
      if (position_first || position > latest) begin
        latest <= position;
      end
      if (position_first || position < earliest) begin
        earliest <= position;
      end
    end
    if (state == SUBTRACT) begin
      own_trim <= latest[19:0] - position[19:0];
      too_wide <= (spread > 24'hfffff);
    end
  end

endmodule
