module ila_stats_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [32:0] dividend,
  input  logic [33:0] divisor,
  output logic        done,
  output logic [7:0]  quotient
);

  logic [34:0] remainder;
  logic [33:0] divisor_q;
  logic [3:0]  steps;
  logic        running;
  logic [34:0] difference;
  logic        fits;

  // one quotient bit a step, 128 place first
  assign difference = remainder - {1'b0, divisor_q};
  assign fits = !difference[34];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        steps <= '0;
      end else if (running) begin
        steps <= steps + 4'd1;
        if (steps == 4'd7) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, dividend};
      divisor_q <= divisor;
      quotient <= '0;
    end else if (running) begin
      quotient <= {quotient[6:0], fits};
      if (fits) begin
        remainder <= {difference[33:0], 1'b0};
      end else begin
        remainder <= {remainder[33:0], 1'b0};
      end
    end
  end

endmodule
