module ila_trim_control (
  input  logic            clk,
  input  logic            rst,
  input  logic            update,
  input  logic [11:0]     pend_int,
  input  logic [7:0]      pend_frac,
  input  logic            pend_valid,
  output logic            trim_taken,
  output logic [11:0]     active_int,
  output logic [7:0]      active_frac,
  output logic [3:0]      read_enable,
  output logic [3:0][6:0] read_address,
  output logic [3:0]      newer_pair,
  output logic            delay_zero,
  output logic            delay_one,
  output logic [3:0]      write_pair,
  output logic [6:0]      write_address,
  output logic [2:0]      start,
  output logic [7:0]      fraction,
  output logic            live
);

  logic [8:0]      word_index;
  logic [8:0]      write_index;
  logic            wrapped;
  logic            primed;

  logic [7:0]      trim_frac;
  logic [2:0]      trim_start;

  logic [3:0]      pend_enable;
  logic [3:0][6:0] pend_address;
  logic [3:0]      pend_pair;
  logic            pend_zero;
  logic            pend_one;
  logic [3:0]      active_enable;
  logic [3:0][6:0] active_address;
  logic [3:0]      active_pair;
  logic            active_zero;
  logic            active_one;

  // strobe and active trim
  assign trim_taken = update & pend_valid;
  assign trim_frac = trim_taken ? pend_frac : active_frac;
  assign trim_start = trim_taken ? ~pend_int[2:0] : ~active_int[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_int <= '0;
      active_frac <= '0;
    end else if (trim_taken) begin
      active_int <= pend_int;
      active_frac <= pend_frac;
    end
  end

  // word counter
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      wrapped <= 1'b0;
      primed <= 1'b0;
    end else begin
      word_index <= word_index + 9'd1;
      wrapped <= wrapped | (&word_index);
      primed <= primed | wrapped;
    end
  end

  // set up a cycle ahead for the write register, which holds word word_index - 2
  assign write_index = word_index - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        write_pair[p] <= write_index[1:0] == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_index[8:2];
  end

  // source words
  // both trims are decoded, and the strobe picks one at the end because pend_valid arrives late
  ila_trim_address u_pend (
    .word_index(word_index),
    .word_delay(pend_int[11:3]),
    .read_enable(pend_enable),
    .read_address(pend_address),
    .newer_pair(pend_pair),
    .delay_zero(pend_zero),
    .delay_one(pend_one)
  );

  ila_trim_address u_active (
    .word_index(word_index),
    .word_delay(active_int[11:3]),
    .read_enable(active_enable),
    .read_address(active_address),
    .newer_pair(active_pair),
    .delay_zero(active_zero),
    .delay_one(active_one)
  );

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      live <= 1'b0;
    end else begin
      read_enable <= trim_taken ? pend_enable : active_enable;
      live <= primed;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= trim_taken ? pend_address : active_address;
    newer_pair <= trim_taken ? pend_pair : active_pair;
    delay_zero <= trim_taken ? pend_zero : active_zero;
    delay_one <= trim_taken ? pend_one : active_one;
    start <= trim_start;
    fraction <= trim_frac;
  end

endmodule
