module ila_hist_reader (
  input  logic             clk,
  input  logic             rst,
  input  logic [14:0]      ref_lag,
  input  logic [11:0]      head,
  input  logic [5:0][15:0] recent,
  output logic [7:0]       read_enable,
  output logic [7:0][6:0]  read_address,
  input  logic [7:0][63:0] read_data,
  output logic [29:0]      ref_window
);

  import ila_pkg::OBS_DELAY;

  logic [14:0]      lag;

  logic [11:0]      cycle_delay;
  logic [11:0]      first_cycle;
  logic [1:0]       position;
  logic [9:0]       first_word;
  logic [9:0]       second_word;
  logic [12:0]      reach;
  logic             first_stable;
  logic             second_stable;
  logic [7:0]       first_hit;
  logic [7:0]       second_hit;
  logic [2:0][2:0]  place;
  logic [2:0]       from_macro;
  logic [2:0][2:0]  macro_pick;
  logic [2:0][2:0]  recent_pick;

  logic [2:0]       from_macro_read;
  logic [2:0][2:0]  macro_pick_read;
  logic [2:0][1:0]  slot_pick_read;
  logic [2:0][2:0]  recent_pick_read;
  logic [2:0]       shift_read;
  logic [47:0]      bypass_next;

  logic [2:0]       from_macro_select;
  logic [2:0][2:0]  macro_pick_select;
  logic [2:0][1:0]  slot_pick_select;
  logic [47:4]      bypass_select;
  logic [2:0][15:0] bypass_value;
  logic [2:0]       shift_select;
  logic [2:0][15:0] cycle_value;
  logic [47:0]      joined;

  // lag register
  always_ff @(posedge clk) begin
    if (rst) begin
      lag <= '0;
    end else begin
      lag <= ref_lag;
    end
  end

  // the window lies in cycles first_cycle to first_cycle + 2, so in two consecutive words and two macros.
  // a word is read only once it is in its macro and not being written, which takes reach = cycle_delay +
  // position of 4 for the first word and 8 for the second. younger cycles come from the recent registers.
  assign cycle_delay = lag[14:3];
  assign first_cycle = head - 12'(OBS_DELAY - 1) - cycle_delay;
  assign position = first_cycle[1:0];
  assign first_word = first_cycle[11:2];
  assign second_word = first_word + 10'd1;
  assign reach = 13'(cycle_delay) + 13'(position);
  assign first_stable = reach >= 13'd4;
  assign second_stable = reach >= 13'd8;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      first_hit[m] = first_stable && first_word[2:0] == 3'(m);
      second_hit[m] = second_stable && position[1] && second_word[2:0] == 3'(m);
    end
    for (int i = 0; i < 3; i++) begin
      place[i] = 3'(position) + 3'(i);
      from_macro[i] = place[i][2] ? second_stable : first_stable;
      macro_pick[i] = place[i][2] ? second_word[2:0] : first_word[2:0];
      recent_pick[i] = cycle_delay[2:0] + 3'(2 - i);
    end
  end

  // read cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      read_enable <= first_hit | second_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      read_address[m] <= first_hit[m] ? first_word[9:3] : second_word[9:3];
    end
    for (int i = 0; i < 3; i++) begin
      slot_pick_read[i] <= place[i][1:0];
    end
    from_macro_read <= from_macro;
    macro_pick_read <= macro_pick;
    recent_pick_read <= recent_pick;
    shift_read <= lag[2:0];
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      bypass_next[16 * i +: 16] = '0;
      for (int j = 0; j < 6; j++) begin
        bypass_next[16 * i +: 16] = bypass_next[16 * i +: 16] | (recent[j] & {16{recent_pick_read[i] == 3'(j)}});
      end
    end
  end

  // select cycle
  always_ff @(posedge clk) begin
    from_macro_select <= from_macro_read;
    macro_pick_select <= macro_pick_read;
    slot_pick_select <= slot_pick_read;
    bypass_select <= bypass_next[47:4];
    shift_select <= shift_read;
  end

  // the window starts at bit 4 or above, so bits 3 to 0 of the oldest cycle are never read
  assign bypass_value = {bypass_select, 4'b0000};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cycle_value[i] = from_macro_select[i] ? read_data[macro_pick_select[i]][16 * slot_pick_select[i] +: 16] : bypass_value[i];
    end
  end

  // window sample i is sample 9 - lag[2:0] + i of the three cycles
  assign joined = cycle_value;

  always_ff @(posedge clk) begin
    ref_window <= joined[2 * (4'd9 - 4'(shift_select)) +: 30];
  end

endmodule
