module ila_corr_pass #(
  parameter int LAGS = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [95:0] obs_data,
  input  logic        obs_valid,
  input  logic        enable,
  input  logic        window_write,
  input  logic [14:0] lag_base,
  input  logic [23:0] int_length,
  input  logic [3:0]  scale,
  input  logic [12:0] hist_cycles,
  input  logic        next_bank_full,
  input  logic        window_done,
  output logic [14:0] ref_lag,
  output logic        window_busy,
  output logic [14:0] window_base,
  output logic [3:0]  window_scale,
  output logic [23:0] window_length,
  output logic [95:0] tile_obs,
  output logic        tile_active,
  output logic        tile_en,
  output logic        tile_first,
  output logic        tile_last
);

  import ila_pkg::*;

  localparam int TILES = LAGS / 8;
  localparam int PASSES = (BINS + LAGS - 1) / LAGS;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam logic [15:0] WINDOW_DEPTH = 16'(PASSES * LAGS + 16);

  // The pass control handles each word REF_LATENCY + 1 cycles before
  // ref_window carries that word's reference, so a ref_lag registered while
  // it handles a word first applies to that word.
  localparam int LEAD_STAGES = OBS_DELAY - REF_LATENCY - 1;
  localparam int TRAIL_STAGES = REF_LATENCY + 1;

  typedef enum logic [2:0] {
    IDLE,
    SWITCH,
    GUARD,
    ACCUMULATE,
    DRAIN
  } pass_state_t;

  pass_state_t state;

  logic [95:0] lead_data [LEAD_STAGES];
  logic        lead_valid [LEAD_STAGES];
  logic [95:0] trail_data [TRAIL_STAGES];
  logic        trail_active [TRAIL_STAGES];
  logic        trail_en [TRAIL_STAGES];
  logic        trail_first [TRAIL_STAGES];
  logic        trail_last [TRAIL_STAGES];

  logic        enable_q;
  logic        window_write_q;
  logic [14:0] base_q;
  logic [12:0] hist_q;
  logic [23:0] length_q;
  logic [3:0]  scale_q;
  logic        enable_checked;
  logic [14:0] base_checked;
  logic        history_ok;
  logic [23:0] length_checked;
  logic [3:0]  scale_checked;

  logic [14:0]          next_lag;
  logic [PASS_BITS-1:0] pass;
  logic [23:0]          remaining;
  logic [3:0]           guard;
  logic                 first_pending;

  logic start;
  logic slot_valid;
  logic slot_active;
  logic slot_en;
  logic slot_first;
  logic slot_last;

  // pin registers and lead stages
  always_ff @(posedge clk) begin
    lead_data[0] <= obs_data;
    for (int s = 1; s < LEAD_STAGES; s++) begin
      lead_data[s] <= lead_data[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < LEAD_STAGES; s++) begin
        lead_valid[s] <= 1'b0;
      end
    end else begin
      lead_valid[0] <= obs_valid;
      for (int s = 1; s < LEAD_STAGES; s++) begin
        lead_valid[s] <= lead_valid[s-1];
      end
    end
  end

  // A write to CONTROL, LAG_BASE, INT_LENGTH or SCALE in either of the two cycles before a start would
  // leave the checked copies older than the registers, so the enable is held off for those cycles.
  // The write stage has no reset: the write strobe is low throughout a reset.
  always_ff @(posedge clk) begin
    window_write_q <= window_write;
  end

  // configuration, two stages with the history check
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      base_q <= '0;
      hist_q <= '0;
      length_q <= '0;
      scale_q <= '0;
      enable_checked <= 1'b0;
      base_checked <= '0;
      history_ok <= 1'b0;
      length_checked <= '0;
      scale_checked <= '0;
    end else begin
      enable_q <= enable;
      base_q <= lag_base;
      hist_q <= hist_cycles;
      length_q <= int_length;
      scale_q <= scale;
      enable_checked <= enable_q & ~window_write & ~window_write_q;
      base_checked <= base_q;
      history_ok <= {hist_q, 3'b000} >= 16'(base_q) + WINDOW_DEPTH;
      length_checked <= length_q;
      scale_checked <= scale_q;
    end
  end

  assign start = (state == IDLE) && enable_checked && !next_bank_full && history_ok;

  // slot flags
  assign slot_valid = lead_valid[LEAD_STAGES-1];
  assign slot_active = (state == SWITCH) || (state == GUARD) || (state == ACCUMULATE);
  assign slot_en = (state == ACCUMULATE) && slot_valid;
  assign slot_first = slot_en && first_pending;
  assign slot_last = slot_en && (remaining[23:1] == '0);

  // pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ref_lag <= '0;
      window_base <= '0;
      window_scale <= '0;
      window_length <= '0;
      next_lag <= '0;
      pass <= '0;
      remaining <= '0;
      guard <= '0;
      first_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            window_base <= base_checked;
            window_scale <= scale_checked;
            window_length <= length_checked;
            next_lag <= base_checked;
            pass <= '0;
            state <= SWITCH;
          end
        end

        SWITCH: begin
          ref_lag <= next_lag;
          next_lag <= next_lag + 15'(LAGS);
          remaining <= window_length;
          guard <= 4'(TILES - 1);
          state <= GUARD;
        end

        GUARD: begin
          guard <= guard - 4'd1;
          if (guard == 4'd1) begin
            first_pending <= 1'b1;
            state <= ACCUMULATE;
          end
        end

        ACCUMULATE: begin
          if (slot_en) begin
            remaining <= remaining - 24'd1;
            first_pending <= 1'b0;
          end
          if (slot_last) begin
            if (pass == PASS_BITS'(PASSES - 1)) begin
              state <= DRAIN;
            end else begin
              pass <= pass + 1'b1;
              state <= SWITCH;
            end
          end
        end

        DRAIN: begin
          if (window_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign window_busy = (state != IDLE);

  // trail stages to tile 0
  always_ff @(posedge clk) begin
    trail_data[0] <= lead_data[LEAD_STAGES-1];
    for (int s = 1; s < TRAIL_STAGES; s++) begin
      trail_data[s] <= trail_data[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < TRAIL_STAGES; s++) begin
        trail_active[s] <= 1'b0;
        trail_en[s] <= 1'b0;
        trail_first[s] <= 1'b0;
        trail_last[s] <= 1'b0;
      end
    end else begin
      trail_active[0] <= slot_active;
      trail_en[0] <= slot_en;
      trail_first[0] <= slot_first;
      trail_last[0] <= slot_last;
      for (int s = 1; s < TRAIL_STAGES; s++) begin
        trail_active[s] <= trail_active[s-1];
        trail_en[s] <= trail_en[s-1];
        trail_first[s] <= trail_first[s-1];
        trail_last[s] <= trail_last[s-1];
      end
    end
  end

  assign tile_obs = trail_data[TRAIL_STAGES-1];
  assign tile_active = trail_active[TRAIL_STAGES-1];
  assign tile_en = trail_en[TRAIL_STAGES-1];
  assign tile_first = trail_first[TRAIL_STAGES-1];
  assign tile_last = trail_last[TRAIL_STAGES-1];

endmodule
