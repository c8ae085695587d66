module ila_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [127:0] hist_data,
  input  logic         hist_valid,
  input  logic [14:0]  threshold,
  input  logic [14:0]  ref_lag,
  output logic [29:0]  ref_window,
  output logic [12:0]  hist_cycles
);

  import ila_pkg::THRESHOLD_RESET;
  import ila_pkg::OBS_DELAY;

  // the macros take a word OBS_DELAY cycles after its last cycle, and the reader finds the younger ones here
  localparam int DEPTH = OBS_DELAY + 4;

  logic [127:0]      tap_word;
  logic              tap_valid;
  logic [14:0]       tap_threshold;
  logic [15:0]       ternary;
  logic [DEPTH-1:0][15:0] recent;
  logic [11:0]       head;

  logic [7:0]        read_enable;
  logic [7:0][6:0]   read_address;
  logic [7:0][63:0]  read_data;

  // tap registers
  always_ff @(posedge clk) begin
    tap_word <= hist_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_threshold <= THRESHOLD_RESET;
    end else begin
      tap_valid <= hist_valid;
      tap_threshold <= threshold;
    end
  end

  // valid history, saturating at 4096 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_cycles <= '0;
    end else if (tap_valid && !hist_cycles[12]) begin
      hist_cycles <= hist_cycles + 13'd1;
    end
  end

  // quantize
  ila_hist_quantizer u_quantizer (
    .samples(tap_word),
    .threshold(tap_threshold),
    .ternary(ternary)
  );

  // newest cycles
  // recent[0] holds the ternary word of the cycle that out_data shows now, and head is its cycle index
  always_ff @(posedge clk) begin
    recent <= {recent[DEPTH-2:0], ternary};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= head + 12'd1;
    end
  end

  // history memory
  ila_hist_memory u_memory (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .head(head),
    .write_data({recent[OBS_DELAY], recent[OBS_DELAY+1], recent[OBS_DELAY+2], recent[OBS_DELAY+3]}),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // reference reader
  ila_hist_reader u_reader (
    .clk(clk),
    .rst(rst),
    .ref_lag(ref_lag),
    .head(head),
    .recent(recent[DEPTH-1:OBS_DELAY-2]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .ref_window(ref_window)
  );

endmodule
