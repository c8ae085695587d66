module ila_corr_writer #(
  parameter int LAGS = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             dump_valid,
  input  logic [3:0][39:0] dump_data,
  input  logic [3:0]       scale,
  input  logic [23:0]      window_length,
  input  logic [14:0]      window_base,
  input  logic [1:0]       bank_release,
  output logic [1:0]       bank_full,
  output logic [1:0][14:0] bank_lag_base,
  output logic             next_bank_full,
  output logic             window_done,
  output logic             write_valid,
  output logic             write_bank,
  output logic [7:0]       write_word,
  output logic [3:0][31:0] write_data
);

  import ila_pkg::*;

  localparam int GROUPS = LAGS / 4;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PASS_BITS = $clog2(PASSES);

  // The chains deliver a pass from its highest four lags down, so the word
  // address counts down within a pass and jumps to the top of the next one.
  localparam logic [8:0] FIRST_WORD = 9'(GROUPS - 1);
  localparam logic [8:0] NEXT_PASS_STEP = 9'(2 * GROUPS - 1);

  logic                  capture_valid;
  logic [3:0][39:0]      capture_data;
  logic [GROUP_BITS-1:0] group;
  logic [PASS_BITS-1:0]  pass;
  logic [8:0]            word;
  logic                  group_last;
  logic                  pass_last;

  logic             offset_valid;
  logic             offset_final;
  logic [7:0]       offset_word;
  logic [3:0][39:0] offset_data;
  logic [39:0]      word_offset;

  logic write_final;
  logic next_bank;

  logic data_enable;
  logic data_clk;

  function automatic logic [31:0] saturate(input logic [39:0] value);
    if (value[39:31] == '0 || value[39:31] == '1) begin
      return value[31:0];
    end else if (value[39]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7fff_ffff;
    end
  endfunction

  // The data stages are read only under their valid flags, so they take an edge only after a cycle in which
  // the stage before holds valid data, and never in reset.
  assign data_enable = (dump_valid | capture_valid | offset_valid) & ~rst;

  ila_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_en(test_en),
    .gclk(data_clk)
  );

  // chain outputs
  always_ff @(posedge data_clk) begin
    capture_data <= dump_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dump_valid;
    end
  end

  // bin address
  assign group_last = (group == GROUP_BITS'(GROUPS - 1));
  assign pass_last = (pass == PASS_BITS'(PASSES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      group <= '0;
      pass <= '0;
      word <= FIRST_WORD;
    end else if (capture_valid) begin
      if (!group_last) begin
        group <= group + 1'b1;
        word <= word - 9'd1;
      end else if (!pass_last) begin
        group <= '0;
        pass <= pass + 1'b1;
        word <= word + NEXT_PASS_STEP;
      end else begin
        group <= '0;
        pass <= '0;
        word <= FIRST_WORD;
      end
    end
  end

  // remove the term offset, 16384 for every accumulated word
  assign word_offset = {2'b00, window_length, 14'd0};

  always_ff @(posedge data_clk) begin
    for (int c = 0; c < 4; c++) begin
      offset_data[c] <= capture_data[c] - word_offset;
    end
    offset_word <= word[7:0];
  end

  // bins 1024 and up of the last pass are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
      offset_final <= 1'b0;
    end else begin
      offset_valid <= capture_valid && !word[8];
      offset_final <= capture_valid && group_last && pass_last;
    end
  end

  // scale and saturate
  always_ff @(posedge data_clk) begin
    for (int c = 0; c < 4; c++) begin
      write_data[c] <= saturate($signed(offset_data[c]) >>> scale);
    end
    write_word <= offset_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      write_valid <= offset_valid;
      write_final <= offset_final;
    end
  end

  assign window_done = write_valid && write_final;

  // banks
  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 1'b0;
      bank_full <= '0;
      bank_lag_base <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (window_done && next_bank == b[0]) begin
          bank_full[b] <= 1'b1;
          bank_lag_base[b] <= window_base;
        end else if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end
      end
      if (window_done) begin
        next_bank <= !next_bank;
      end
    end
  end

  assign next_bank_full = bank_full[next_bank];
  assign write_bank = next_bank;

endmodule
