module ila_stats_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        link_enable,
  input  logic [31:0] timeout,

  // frame chosen by the slots
  input  logic        send_valid,
  input  logic [2:0]  send_chip,
  input  logic [2:0]  send_hop,
  input  logic [15:0] send_window,
  input  logic [23:0] send_position,
  input  logic [9:0]  send_start,
  output logic        send_take,
  output logic        send_done,
  output logic        send_withdraw,
  output logic [2:0]  frame_chip,
  input  logic        send_older,

  // peer window macro of the frame
  output logic        window_read,
  output logic [7:0]  window_addr,
  input  logic [31:0] window_data,

  // link to the next chip
  output logic [63:0] peer_tx_data,
  output logic        peer_tx_valid,
  output logic        peer_tx_last,
  input  logic        peer_tx_ready
);

  localparam logic [1:0] DEPTH = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    FINISH,
    WITHDRAW
  } state_t;

  state_t state;

  // pin registers
  logic        ready_pin;

  // macro reader
  logic        reading;
  logic [7:0]  read_addr;
  logic        issue;
  logic        data_due;
  logic        data_high;
  logic [31:0] low_bin;
  logic [1:0]  reserved;
  logic [63:0] words [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic        push;
  logic        pop;

  // output
  logic [63:8] header_word;
  logic [7:0]  next_index;
  logic        holding;
  logic        valid_shown;
  logic        taken;
  logic        refused;
  logic        word_ready;
  logic        load;
  logic        present;
  logic        allowed;
  logic [31:0] elapsed;
  logic        expired;
  logic        give_up;
  logic        withdraw;
  logic        take_frame;

  logic        frame_enable;
  logic        frame_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pin <= 1'b0;
    end else begin
      ready_pin <= peer_tx_ready;
    end
  end

  // The reads start in the cycle of the take, not on send_take, so that the first bin word is buffered in time for the
  // presentation two cycles after the header is taken.
  assign take_frame = (state == IDLE) && send_valid;

  // macro reader, up to three words ahead
  assign issue = reading && (read_addr[0] || reserved < DEPTH);
  assign push = data_due && data_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_addr <= '0;
      window_read <= 1'b0;
      window_addr <= '0;
      data_due <= 1'b0;
      data_high <= 1'b0;
      reserved <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      window_read <= issue && !give_up && !withdraw;
      data_due <= window_read;
      data_high <= window_addr[0];
      if (issue) begin
        window_addr <= read_addr;
        read_addr <= read_addr + 8'd1;
        if (read_addr == 8'd255) begin
          reading <= 1'b0;
        end
      end
      reserved <= reserved + {1'b0, issue && !read_addr[0]} - {1'b0, pop};
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (take_frame) begin
        reading <= 1'b1;
        read_addr <= '0;
        reserved <= '0;
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end
      if (give_up || withdraw) begin
        reading <= 1'b0;
      end
    end
  end

  // The frame buffer loads only from the offer of a frame to its FINISH or WITHDRAW cycle: the header in IDLE with
  // send_valid, the bins under data_due, whose reads return by that last cycle.
  assign frame_enable = ((state != IDLE) | send_valid) & ~rst;

  ila_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_enable),
    .test_en(test_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (data_due && !data_high) begin
      low_bin <= window_data;
    end
    if (push) begin
      words[write_pointer] <= {window_data, low_bin};
    end
  end

  // link words
  // a word is shown for one cycle, and its fate is read from the ready pin register in the next. a word that was not
  // taken is shown again two cycles after, unless its wait has passed the timeout, and then the frame is discarded.
  assign taken = valid_shown && ready_pin;
  assign refused = valid_shown && !ready_pin;
  assign word_ready = (next_index == 8'd0) || (count != 2'd0);
  ila_count_reached u_wait_reached (
    .count(elapsed),
    .limit(timeout),
    .reached(expired)
  );
  assign give_up = (state == SEND) && !peer_tx_valid && expired && (refused || (!valid_shown && holding));

  // A refused header gives way to a pending frame of an older window, which the next chip may need to complete that
  // window. The link stays idle at the next presentation, so the ready raised for the refused header falls on no
  // word. A discard at the timeout takes precedence, and a header that link_enable holds back is not refused.
  assign withdraw = (state == SEND) && refused && (next_index == 8'd1) && send_older && !give_up;

  assign load = (state == SEND) && !peer_tx_valid && !give_up && !withdraw && (taken || !holding)
             && !(taken && peer_tx_last) && (next_index <= 8'd128) && word_ready;
  assign pop = load && (next_index != 8'd0);
  assign allowed = link_enable || next_index > 8'd1;

  always_comb begin
    present = 1'b0;
    if (state == SEND && !peer_tx_valid && !give_up && !withdraw) begin
      if (load) begin
        present = link_enable || next_index != 8'd0;
      end else if (holding && !taken) begin
        present = allowed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      send_take <= 1'b0;
      send_done <= 1'b0;
      send_withdraw <= 1'b0;
      peer_tx_valid <= 1'b0;
      peer_tx_last <= 1'b0;
      valid_shown <= 1'b0;
      holding <= 1'b0;
      next_index <= '0;
      elapsed <= '0;
      frame_chip <= '0;
    end else begin
      send_take <= 1'b0;
      send_done <= 1'b0;
      send_withdraw <= 1'b0;
      valid_shown <= peer_tx_valid;
      peer_tx_valid <= present;
      if (taken || state == IDLE) begin
        elapsed <= '0;
      end else if (!expired) begin
        elapsed <= elapsed + 32'd1;
      end
      case (state)
        IDLE: begin
          if (take_frame) begin
            send_take <= 1'b1;
            frame_chip <= send_chip;
            next_index <= '0;
            holding <= 1'b0;
            state <= SEND;
          end
        end
        SEND: begin
          if (taken) begin
            holding <= 1'b0;
            if (peer_tx_last) begin
              state <= FINISH;
            end
          end
          if (load) begin
            holding <= 1'b1;
            next_index <= next_index + 8'd1;
            peer_tx_last <= (next_index == 8'd128);
          end
          if (give_up) begin
            holding <= 1'b0;
            state <= FINISH;
          end
          if (withdraw) begin
            holding <= 1'b0;
            state <= WITHDRAW;
          end
        end
        FINISH: begin
          send_done <= 1'b1;
          peer_tx_last <= 1'b0;
          state <= IDLE;
        end
        // like FINISH, so that no read of the withdrawn frame returns after the next take
        WITHDRAW: begin
          send_withdraw <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge frame_clk) begin
    if (take_frame) begin
      header_word <= {send_chip, send_hop + 3'd1, send_window, send_position, send_start};
    end
  end

  // link data pins stay on the free clock
  always_ff @(posedge clk) begin
    if (load) begin
      if (next_index == 8'd0) begin
        peer_tx_data <= {header_word, 8'd0};
      end else begin
        peer_tx_data <= words[read_pointer];
      end
    end
  end

endmodule
