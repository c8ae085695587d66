module ila_trim_buffer (
  input  logic            clk,
  input  logic            test_en,
  input  logic [127:0]    input_word,
  input  logic [3:0]      read_enable,
  input  logic [3:0][6:0] read_address,
  input  logic [3:0]      newer_pair,
  input  logic            delay_zero,
  input  logic            delay_one,
  input  logic [3:0]      write_pair,
  input  logic [6:0]      write_address,
  output logic [127:0]    newer_word,
  output logic [127:0]    older_word
);

  logic [127:0]      first_word;
  logic [127:0]      write_word;
  logic [127:0]      bypass_word;
  logic [3:0][127:0] pair_data;

  logic [3:0]        newer_pair_s3;
  logic [3:0]        older_pair_s3;
  logic              delay_zero_s3;
  logic              delay_one_s3;
  logic [127:0]      newer_macro;
  logic [127:0]      older_macro;

  // write registers
  // a word goes into its pair one cycle late, from write_word, so that no pair reads the address it writes.
  // the word in write_word and the one written just before it are read from the registers instead.
  always_ff @(posedge clk) begin
    first_word <= input_word;
    write_word <= first_word;
    bypass_word <= write_word;
  end

  // macros, two to a pair
  for (genvar m = 0; m < 8; m++) begin : g_macro
    ila_ram_1r1w_128x64 u_ram (
      .clk(clk),
      .test_en(test_en),
      .rd_en(read_enable[m / 2]),
      .rd_addr(read_address[m / 2]),
      .rd_data(pair_data[m / 2][64 * (m % 2) +: 64]),
      .wr_en(write_pair[m / 2]),
      .wr_addr(write_address),
      .wr_data(write_word[64 * (m % 2) +: 64])
    );
  end

  // stage 3 selects
  always_ff @(posedge clk) begin
    newer_pair_s3 <= newer_pair;
    older_pair_s3 <= {newer_pair[0], newer_pair[3:1]};
    delay_zero_s3 <= delay_zero;
    delay_one_s3 <= delay_one;
  end

  always_comb begin
    newer_macro = '0;
    older_macro = '0;
    for (int p = 0; p < 4; p++) begin
      newer_macro = newer_macro | (pair_data[p] & {128{newer_pair_s3[p]}});
      older_macro = older_macro | (pair_data[p] & {128{older_pair_s3[p]}});
    end
  end

  // stage 4: read data and bypass select
  always_ff @(posedge clk) begin
    if (delay_zero_s3) begin
      newer_word <= write_word;
      older_word <= bypass_word;
    end else if (delay_one_s3) begin
      newer_word <= bypass_word;
      older_word <= older_macro;
    end else begin
      newer_word <= newer_macro;
      older_word <= older_macro;
    end
  end

endmodule
