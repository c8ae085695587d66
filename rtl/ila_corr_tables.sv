module ila_corr_tables (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              write_valid,
  input  logic              write_bank,
  input  logic [7:0]        write_word,
  input  logic [3:0][31:0]  write_data,
  input  logic              tbl_rd_req,
  input  logic              tbl_rd_bank,
  input  logic [7:0]        tbl_rd_addr,
  output logic              tbl_rd_ack,
  output logic [127:0]      tbl_rd_data,
  output logic              tbl_rd_valid
);

  logic              read_issued;
  logic              read_bank;
  logic [7:0][31:0]  macro_data;
  logic [127:0]      read_word;

  // a read of the bank under write waits for a cycle without a write
  assign tbl_rd_ack = tbl_rd_req && !(write_valid && write_bank == tbl_rd_bank);

  // bank b is macros 4b to 4b + 3, bin i in macro 4b + (i mod 4)
  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic BANK = (m >= 4);

    logic writing;
    logic reading;

    assign writing = write_valid && write_bank == BANK;
    assign reading = tbl_rd_ack && tbl_rd_bank == BANK;

    ila_ram_1rw_256x32 u_ram (
      .clk(clk),
      .test_en(test_en),
      .en(writing || reading),
      .wr_en(writing),
      .addr(writing ? write_word : tbl_rd_addr),
      .wr_data(write_data[m%4]),
      .rd_data(macro_data[m])
    );
  end

  assign read_word = read_bank ? macro_data[7:4] : macro_data[3:0];

  // read data two cycles after the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_bank <= 1'b0;
      tbl_rd_valid <= 1'b0;
      tbl_rd_data <= '0;
    end else begin
      read_issued <= tbl_rd_ack;
      read_bank <= tbl_rd_bank;
      tbl_rd_valid <= read_issued;
      if (read_issued) begin
        tbl_rd_data <= read_word;
      end
    end
  end

endmodule
