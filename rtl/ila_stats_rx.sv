module ila_stats_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_enable,
  input  logic [2:0]  chip_number,
  input  logic [2:0]  chip_count_m1,
  input  logic [31:0] timeout,

  // link from the previous chip
  input  logic [63:0] peer_rx_data,
  input  logic        peer_rx_valid,
  input  logic        peer_rx_last,
  output logic        peer_rx_ready,

  // slots
  input  logic [7:0]  slot_free,
  output logic        claim,
  output logic        release_slot,
  output logic        store,
  output logic [2:0]  frame_chip,
  output logic [2:0]  frame_hop,
  output logic [15:0] frame_window,
  output logic [23:0] frame_position,
  output logic [9:0]  frame_start,
  output logic        frame_dropped,

  // peer window macro of the source
  output logic        window_write,
  output logic [7:0]  window_addr,
  output logic [31:0] window_data
);

  typedef enum logic [1:0] {
    BETWEEN,
    FRAME,
    DRAIN
  } state_t;

  state_t state;

  // pin registers
  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_valid;
  logic        ready_shown;
  logic        taken;
  logic        refused;

  // header in the pin register
  logic [2:0]  seen_source;
  logic [2:0]  seen_hop;
  logic        seen_good;
  logic        accept;

  // frame
  logic [63:8] header;
  logic [7:0]  word_count;
  logic        high_due;
  logic [31:0] high_bin;
  logic [31:0] quiet_cycles;
  logic        stalled;

  always_ff @(posedge clk) begin
    pin_data <= peer_rx_data;
    pin_last <= peer_rx_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      pin_valid <= peer_rx_valid;
      ready_shown <= peer_rx_ready;
    end
  end

  assign taken = pin_valid && ready_shown;
  assign refused = pin_valid && !ready_shown;

  // header checks on the word in the pin register, before it is taken
  assign seen_source = pin_data[63:61];
  assign seen_hop = pin_data[60:58];
  assign seen_good = seen_source != chip_number
                  && seen_source <= chip_count_m1
                  && seen_hop != 3'd0
                  && seen_hop <= chip_count_m1;
  assign accept = link_enable && (!seen_good || slot_free[seen_source]);

  // ready for one cycle, for the presentation two cycles after the word in the pin register
  // between frames a header is looked at first and taken at its next presentation.
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_rx_ready <= 1'b0;
    end else begin
      if (state == BETWEEN && refused) begin
        peer_rx_ready <= accept;
      end else begin
        peer_rx_ready <= (taken && !pin_last) || (state != BETWEEN && refused);
      end
    end
  end

  // frame sequence, two bins a word into the macro of the source
  ila_count_reached u_stall_reached (
    .count(quiet_cycles),
    .limit(timeout),
    .reached(stalled)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BETWEEN;
      claim <= 1'b0;
      release_slot <= 1'b0;
      store <= 1'b0;
      frame_dropped <= 1'b0;
      window_write <= 1'b0;
      high_due <= 1'b0;
      word_count <= '0;
      quiet_cycles <= '0;
    end else begin
      claim <= 1'b0;
      release_slot <= 1'b0;
      store <= 1'b0;
      frame_dropped <= 1'b0;
      window_write <= high_due;
      high_due <= 1'b0;
      if (state == BETWEEN || taken) begin
        quiet_cycles <= '0;
      end else if (!stalled) begin
        quiet_cycles <= quiet_cycles + 32'd1;
      end
      case (state)
        BETWEEN: begin
          // a header whose slot is no longer free was swapped in by the sender, and is drained like a bad one.
          if (taken) begin
            word_count <= '0;
            if (!seen_good || pin_last || !slot_free[seen_source]) begin
              frame_dropped <= 1'b1;
              state <= pin_last ? BETWEEN : DRAIN;
            end else begin
              claim <= 1'b1;
              state <= FRAME;
            end
          end
        end
        FRAME: begin
          if (taken) begin
            if (word_count != 8'd128) begin
              word_count <= word_count + 8'd1;
              window_write <= 1'b1;
              high_due <= 1'b1;
            end
            if (pin_last) begin
              if (word_count == 8'd127) begin
                store <= 1'b1;
              end else begin
                release_slot <= 1'b1;
                frame_dropped <= 1'b1;
              end
              state <= BETWEEN;
            end
          end else if (stalled) begin
            release_slot <= 1'b1;
            frame_dropped <= 1'b1;
            state <= BETWEEN;
          end
        end
        DRAIN: begin
          if ((taken && pin_last) || stalled) begin
            state <= BETWEEN;
          end
        end
        default: begin
          state <= BETWEEN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == BETWEEN && taken) begin
      header <= pin_data[63:8];
    end
    if (state == FRAME && taken) begin
      window_addr <= {word_count[6:0], 1'b0};
      window_data <= pin_data[31:0];
      high_bin <= pin_data[63:32];
    end
    if (high_due) begin
      window_addr <= {window_addr[7:1], 1'b1};
      window_data <= high_bin;
    end
  end

  // header of the frame under way, written into the slot at the claim
  assign frame_chip = header[63:61];
  assign frame_hop = header[60:58];
  assign frame_window = header[57:42];
  assign frame_position = header[41:18];
  assign frame_start = header[17:8];

endmodule
