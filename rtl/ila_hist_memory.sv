module ila_hist_memory (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic [11:0]      head,
  input  logic [63:0]      write_data,
  input  logic [7:0]       read_enable,
  input  logic [7:0][6:0]  read_address,
  output logic [7:0][63:0] read_data
);

  import ila_pkg::OBS_DELAY;

  logic [11:0] ahead;
  logic [7:0] write_enable;
  logic [6:0] write_address;

  // a word of four cycles goes into the macros OBS_DELAY cycles after its last cycle, so that they still hold
  // the oldest cycle that a lag of 32,767 reaches. the write is set up a cycle ahead, so that registers
  // drive the macro pins, and ahead is then the first cycle of the word.
  assign ahead = head - 12'(OBS_DELAY) - 12'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        write_enable[m] <= ahead[1:0] == 2'd0 && ahead[4:2] == 3'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= ahead[11:5];
  end

  // consecutive words go to consecutive macros
  for (genvar m = 0; m < 8; m++) begin : g_macro
    ila_ram_1r1w_128x64 u_ram (
      .clk(clk),
      .test_en(test_en),
      .rd_en(read_enable[m]),
      .rd_addr(read_address[m]),
      .rd_data(read_data[m]),
      .wr_en(write_enable[m]),
      .wr_addr(write_address),
      .wr_data(write_data)
    );
  end

endmodule
