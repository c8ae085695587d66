module ila_trim_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [127:0] in_data,
  input  logic         in_update,
  input  logic [11:0]  pend_int,
  input  logic [7:0]   pend_frac,
  input  logic         pend_valid,
  output logic         trim_taken,
  output logic [11:0]  active_int,
  output logic [7:0]   active_frac,
  output logic         filled,
  output logic [127:0] hist_data,
  output logic         hist_valid,
  output logic [127:0] out_data
);

  logic [127:0]      input_word;
  logic              update;

  logic [3:0]        read_enable;
  logic [3:0][6:0]   read_address;
  logic [3:0]        newer_pair;
  logic              delay_zero;
  logic              delay_one;
  logic [3:0]        write_pair;
  logic [6:0]        write_address;
  logic [2:0]        start_s2;
  logic [7:0]        fraction_s2;
  logic              live_s2;

  logic [2:0]        start_s3;
  logic [2:0]        start_s4;
  logic [7:0]        fraction_s3;
  logic [7:0]        fraction_s4;
  logic [5:3]        live;

  logic [127:0]      newer_word;
  logic [127:0]      older_word;
  logic [8:0][15:0]  taps;
  logic [127:0]      trimmed;
  logic [127:0]      transport;
  logic              transport_live;

  // west edge inputs
  always_ff @(posedge clk) begin
    input_word <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
    end else begin
      update <= in_update;
    end
  end

  // stage 1: trim control and read addresses
  ila_trim_control u_control (
    .clk(clk),
    .rst(rst),
    .update(update),
    .pend_int(pend_int),
    .pend_frac(pend_frac),
    .pend_valid(pend_valid),
    .trim_taken(trim_taken),
    .active_int(active_int),
    .active_frac(active_frac),
    .read_enable(read_enable),
    .read_address(read_address),
    .newer_pair(newer_pair),
    .delay_zero(delay_zero),
    .delay_one(delay_one),
    .write_pair(write_pair),
    .write_address(write_address),
    .start(start_s2),
    .fraction(fraction_s2),
    .live(live_s2)
  );

  // stages 2 to 4: alignment buffer
  ila_trim_buffer u_buffer (
    .clk(clk),
    .test_en(test_en),
    .input_word(input_word),
    .read_enable(read_enable),
    .read_address(read_address),
    .newer_pair(newer_pair),
    .delay_zero(delay_zero),
    .delay_one(delay_one),
    .write_pair(write_pair),
    .write_address(write_address),
    .newer_word(newer_word),
    .older_word(older_word)
  );

  // trim travelling with the word
  always_ff @(posedge clk) begin
    start_s3 <= start_s2;
    start_s4 <= start_s3;
    fraction_s3 <= fraction_s2;
    fraction_s4 <= fraction_s3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else begin
      live <= {live[4:3], live_s2};
    end
  end

  // stage 5: rotate
  ila_trim_rotator u_rotator (
    .clk(clk),
    .newer_word(newer_word),
    .older_word(older_word),
    .start(start_s4),
    .taps(taps)
  );

  // stages 6 and 7: interpolate
  ila_trim_interpolator u_interpolator (
    .clk(clk),
    .rst(rst),
    .taps(taps),
    .fraction(fraction_s4),
    .live(live[5]),
    .trimmed(trimmed),
    .trimmed_live(hist_valid)
  );

  assign hist_data = trimmed;

  // stages 8 and 9: transport and east edge outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      transport <= '0;
      transport_live <= 1'b0;
      out_data <= '0;
      filled <= 1'b0;
    end else begin
      transport <= trimmed;
      transport_live <= hist_valid;
      out_data <= transport;
      filled <= transport_live;
    end
  end

endmodule
