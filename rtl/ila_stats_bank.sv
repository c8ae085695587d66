module ila_stats_bank (
  input  logic              clk,
  input  logic              rst,

  // correlator banks
  input  logic [1:0]        bank_full,
  input  logic [1:0][14:0]  bank_lag_base,
  output logic [1:0]        bank_release,

  // correlator table port
  output logic              tbl_rd_req,
  output logic              tbl_rd_bank,
  output logic [7:0]        tbl_rd_addr,
  input  logic              tbl_rd_ack,
  input  logic [127:0]      tbl_rd_data,
  input  logic              tbl_rd_valid,

  // indirect bin table reads
  input  logic              ind_table_req,
  input  logic              ind_table_bank,
  input  logic [7:0]        ind_table_addr,
  output logic              ind_table_ack,
  output logic              ind_table_valid,

  // own window into the peer window macro
  input  logic              own_slot_free,
  output logic              window_write,
  output logic [7:0]        window_addr,
  output logic [31:0]       window_data,

  // result
  output logic              own_ready,
  input  logic              own_taken,
  output logic [23:0]       own_position,
  output logic [9:0]        own_start,
  output logic              clock_enable
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    WAIT_SLOT,
    EXTRACT,
    FIT,
    DIVIDE,
    PLACE,
    DONE
  } state_t;

  state_t state;

  logic        busy;
  logic        bank;
  logic        next_bank;
  logic [14:0] lag_base;

  // table port
  logic        port_indirect;
  logic        port_acked;
  logic        engine_acked;
  logic        indirect_acked;
  logic        engine_current;
  logic        indirect_after_ack;
  logic        engine_after_ack;
  logic        indirect_idle;
  logic        engine_idle;
  logic [10:0] request_after_ack;
  logic [10:0] request_held;
  logic [7:0]  request_addr;
  logic [7:0]  request_addr_next;
  logic [8:0]  requests_left;
  logic        left_over_one;
  logic        left_over_zero;
  logic [1:0]  pace;
  logic        tag_first;
  logic        tag_second;
  logic        data_valid;
  logic [127:0] data;

  // search
  logic        pair_valid;
  logic [7:0]  pair_word;
  logic [7:0]  arrived;
  logic [31:0] low_value;
  logic        low_lane;
  logic [31:0] high_value;
  logic        high_lane;
  logic        word_valid;
  logic [9:0]  word_index;
  logic [31:0] word_value;
  logic [8:0]  compared;
  logic [9:0]  peak_index;
  logic [31:0] peak_value;

  // extraction
  logic [9:0]  start;
  logic [9:0]  start_calc;
  logic [7:0]  last_addr;
  logic [127:0] table_word;
  logic [7:0]  word_addr;
  logic [7:0]  arrived_word;
  logic [2:0]  lanes_left;
  logic [1:0]  lane;
  logic [31:0] lane_bin;
  logic [9:0]  bin_index;
  logic [9:0]  offset;
  logic        in_window;
  logic        last_word_done;
  logic [31:0] minus_bin;
  logic [31:0] plus_bin;

  // fit
  logic [1:0]  fit_step;
  logic [32:0] rise;
  logic [32:0] fall;
  logic [32:0] slope_up;
  logic [32:0] slope_down;
  logic [33:0] curvature;
  logic        slope_negative;
  logic [32:0] slope_magnitude;
  logic        flat;
  logic        divide_start;
  logic        divide_done;
  logic [7:0]  quotient;
  logic [8:0]  delta;
  logic [15:0] peak_lag;

  assign busy = (state != IDLE);
  assign own_ready = (state == DONE);

  // the clock also runs while an indirect read uses the table port.
  assign clock_enable = busy || bank_full[next_bank] || ind_table_req || tbl_rd_req
                     || tag_first || tag_second || ind_table_ack;

  // window start, clamp(peak - 128, 0, 768)
  always_comb begin
    if (peak_index < 10'd128) begin
      start_calc = 10'd0;
    end else if (peak_index > 10'd896) begin
      start_calc = 10'd768;
    end else begin
      start_calc = peak_index - 10'd128;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      next_bank <= 1'b0;
      bank <= 1'b0;
      bank_release <= '0;
      divide_start <= 1'b0;
      fit_step <= '0;
    end else begin
      bank_release <= '0;
      divide_start <= 1'b0;
      case (state)
        IDLE: begin
          if (bank_full[next_bank]) begin
            bank <= next_bank;
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (compared == 9'd256) begin
            state <= WAIT_SLOT;
          end
        end
        WAIT_SLOT: begin
          if (own_slot_free) begin
            state <= EXTRACT;
          end
        end
        EXTRACT: begin
          if (last_word_done) begin
            bank_release[bank] <= 1'b1;
            next_bank <= !bank;
            fit_step <= '0;
            state <= FIT;
          end
        end
        FIT: begin
          fit_step <= fit_step + 2'd1;
          if (fit_step == 2'd1) begin
            divide_start <= 1'b1;
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            state <= PLACE;
          end
        end
        PLACE: begin
          state <= DONE;
        end
        DONE: begin
          if (own_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && bank_full[next_bank]) begin
      lag_base <= bank_lag_base[next_bank];
    end
  end

  // table port
  // the request is registered, because the correlator acknowledges it in the same cycle. the acknowledge arrives
  // late, so it only chooses between the next requests made for either outcome. an indirect read goes first.
  assign port_acked = tbl_rd_req && tbl_rd_ack;
  assign engine_acked = port_acked && !port_indirect;
  assign indirect_acked = port_acked && port_indirect;
  assign engine_current = tbl_rd_req && !port_indirect;

  always_comb begin
    indirect_after_ack = ind_table_req && !(tbl_rd_req && port_indirect) && !ind_table_ack;
    engine_after_ack = ((state == SEARCH) && (engine_current ? left_over_one : left_over_zero))
                    || ((state == EXTRACT) && !engine_current && pace <= 2'd1 && left_over_zero);
    if (indirect_after_ack) begin
      request_after_ack = {1'b1, ind_table_bank, ind_table_addr, 1'b1};
    end else if (engine_after_ack) begin
      request_after_ack = {1'b1, bank, engine_current ? request_addr_next : request_addr, 1'b0};
    end else begin
      request_after_ack = {1'b0, tbl_rd_bank, tbl_rd_addr, 1'b0};
    end

    indirect_idle = ind_table_req && !ind_table_ack;
    engine_idle = left_over_zero && ((state == SEARCH) || (state == EXTRACT && pace <= 2'd1));
    if (tbl_rd_req) begin
      request_held = {1'b1, tbl_rd_bank, tbl_rd_addr, port_indirect};
    end else if (indirect_idle) begin
      request_held = {1'b1, ind_table_bank, ind_table_addr, 1'b1};
    end else if (engine_idle) begin
      request_held = {1'b1, bank, request_addr, 1'b0};
    end else begin
      request_held = {1'b0, tbl_rd_bank, tbl_rd_addr, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_rd_req <= 1'b0;
      tbl_rd_bank <= 1'b0;
      tbl_rd_addr <= '0;
      port_indirect <= 1'b0;
      ind_table_ack <= 1'b0;
      tag_first <= 1'b0;
      tag_second <= 1'b0;
      request_addr <= '0;
      request_addr_next <= '0;
      requests_left <= '0;
      left_over_one <= 1'b0;
      left_over_zero <= 1'b0;
      pace <= '0;
      last_addr <= '0;
    end else begin
      ind_table_ack <= indirect_acked;
      tag_first <= indirect_acked;
      tag_second <= tag_first;

      // engine requests, one every four cycles in the extraction
      if (engine_acked) begin
        request_addr <= request_addr_next;
        request_addr_next <= request_addr_next + 8'd1;
        requests_left <= requests_left - 9'd1;
        left_over_one <= (requests_left > 9'd2);
        left_over_zero <= (requests_left > 9'd1);
      end
      if (engine_acked && state == EXTRACT) begin
        pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      if (state == IDLE && bank_full[next_bank]) begin
        request_addr <= '0;
        request_addr_next <= 8'd1;
        requests_left <= 9'd256;
        left_over_one <= 1'b1;
        left_over_zero <= 1'b1;
      end
      if (state == WAIT_SLOT && own_slot_free) begin
        request_addr <= start_calc[9:2];
        request_addr_next <= start_calc[9:2] + 8'd1;
        requests_left <= 9'd64 + {8'd0, start_calc[1:0] != 2'd0};
        left_over_one <= 1'b1;
        left_over_zero <= 1'b1;
        last_addr <= start_calc[9:2] + 8'd63 + {7'd0, start_calc[1:0] != 2'd0};
        pace <= '0;
      end

      if (port_acked) begin
        {tbl_rd_req, tbl_rd_bank, tbl_rd_addr, port_indirect} <= request_after_ack;
      end else begin
        {tbl_rd_req, tbl_rd_bank, tbl_rd_addr, port_indirect} <= request_held;
      end
    end
  end

  assign ind_table_valid = tbl_rd_valid && tag_second;

  // table data register
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= tbl_rd_valid && !tag_second;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_rd_valid && !tag_second) begin
      data <= tbl_rd_data;
    end
  end

  // lane pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      arrived <= '0;
    end else begin
      pair_valid <= (state == SEARCH) && data_valid;
      if (state == IDLE) begin
        arrived <= '0;
      end else if ((state == SEARCH) && data_valid) begin
        arrived <= arrived + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      pair_word <= arrived;
      if ($signed(data[63:32]) > $signed(data[31:0])) begin
        low_value <= data[63:32];
        low_lane <= 1'b1;
      end else begin
        low_value <= data[31:0];
        low_lane <= 1'b0;
      end
      if ($signed(data[127:96]) > $signed(data[95:64])) begin
        high_value <= data[127:96];
        high_lane <= 1'b1;
      end else begin
        high_value <= data[95:64];
        high_lane <= 1'b0;
      end
    end
  end

  // best of the word
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if ($signed(high_value) > $signed(low_value)) begin
        word_value <= high_value;
        word_index <= {pair_word, 1'b1, high_lane};
      end else begin
        word_value <= low_value;
        word_index <= {pair_word, 1'b0, low_lane};
      end
    end
  end

  // running peak
  // a later word replaces the peak only when it is strictly larger, which keeps the lowest index on a tie.
  always_ff @(posedge clk) begin
    if (rst) begin
      compared <= '0;
    end else if (state == IDLE) begin
      compared <= '0;
    end else if (word_valid) begin
      compared <= compared + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (compared == 9'd0 || $signed(word_value) > $signed(peak_value)) begin
        peak_value <= word_value;
        peak_index <= word_index;
      end
    end
  end

  // extraction, one bin a cycle
  // a word arrives in the cycle that writes the last lane of the word before, and both happen.
  assign lane_bin = table_word[32*lane +: 32];
  assign bin_index = {word_addr, lane};
  assign offset = bin_index - start;
  assign in_window = (bin_index >= start) && (offset < 10'd256);
  assign last_word_done = (lanes_left == 3'd1) && (word_addr == last_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_left <= '0;
      lane <= '0;
      window_write <= 1'b0;
    end else begin
      window_write <= (lanes_left != 3'd0) && in_window;
      if (state == EXTRACT && data_valid) begin
        lanes_left <= 3'd4;
        lane <= '0;
      end else if (lanes_left != 3'd0) begin
        lanes_left <= lanes_left - 3'd1;
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_SLOT) begin
      start <= start_calc;
      arrived_word <= start_calc[9:2];
    end else if (state == EXTRACT && data_valid) begin
      table_word <= data;
      word_addr <= arrived_word;
      arrived_word <= arrived_word + 8'd1;
    end
    if (lanes_left != 3'd0) begin
      window_addr <= offset[7:0];
      window_data <= lane_bin;
      if (bin_index == peak_index - 10'd1) begin
        minus_bin <= lane_bin;
      end
      if (bin_index == peak_index + 10'd1) begin
        plus_bin <= lane_bin;
      end
    end
  end

  // parabolic fit
  // both differences from the peak are non-negative, because the peak is the largest bin.
  always_ff @(posedge clk) begin
    if (state == FIT && fit_step == 2'd0) begin
      rise <= {peak_value[31], peak_value} - {minus_bin[31], minus_bin};
      fall <= {peak_value[31], peak_value} - {plus_bin[31], plus_bin};
      slope_up <= {plus_bin[31], plus_bin} - {minus_bin[31], minus_bin};
      slope_down <= {minus_bin[31], minus_bin} - {plus_bin[31], plus_bin};
    end
    if (state == FIT && fit_step == 2'd1) begin
      curvature <= {1'b0, rise} + {1'b0, fall};
      slope_negative <= slope_up[32];
      if (slope_up[32]) begin
        slope_magnitude <= slope_down;
      end else begin
        slope_magnitude <= slope_up;
      end
      flat <= (peak_index == 10'd0) || (peak_index == 10'd1023) || (rise == 33'd0 && fall == 33'd0);
    end
  end

  ila_stats_divider u_divider (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .dividend(slope_magnitude),
    .divisor(curvature),
    .done(divide_done),
    .quotient(quotient)
  );

  // position in 1/256 sample
  assign peak_lag = {1'b0, lag_base} + {6'd0, peak_index};

  always_ff @(posedge clk) begin
    if (state == DIVIDE && divide_done) begin
      if (flat) begin
        delta <= '0;
      end else if (slope_negative) begin
        delta <= -{1'b0, quotient};
      end else begin
        delta <= {1'b0, quotient};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_position <= '0;
      own_start <= '0;
    end else if (state == PLACE) begin
      own_position <= {peak_lag, 8'd0} + {{15{delta[8]}}, delta};
      own_start <= start;
    end
  end

endmodule
