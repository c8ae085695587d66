`timescale 1ns/1ps

module ila_tb_peer (
  input  logic        clk,
  input  logic [2:0]  chip_number,
  input  logic [3:0]  chip_count,
  input  logic        in_reset,
  input  int          stall_percent,
  input  int          timeout,
  input  logic        hold_ready,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  output logic        rx_ready,

  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_last,
  input  logic        tx_ready
);

  import ila_tb_pkg::*;

  longint cycle = 0;

  ila_tb_frame tx_queue[$];
  longint tx_enqueued[$];
  ila_tb_frame tx_frame;
  int tx_index = 0;
  bit tx_repeat = 1'b0;
  longint tx_resume = 0;

  // a header shown once and withdrawn in the presentation for which the receiver raised ready
  ila_tb_frame withdrawn;
  ila_tb_frame replacement;
  int withdraw_step = 0;
  bit withdrawn_taken = 1'b0;
  bit withdrawn_ready = 1'b0;

  logic [63:0] rx_words[$];
  bit rx_due = 1'b0;

  initial begin
    rx_ready = 1'b0;
    tx_valid = 1'b0;
    tx_last = 1'b0;
    tx_data = '0;
  end

  // own window frame
  task automatic emit(input int window, input int position, input int start, input int bin_window);
    ila_tb_frame frame;
    frame = new;
    frame.words.push_back(frame_header(int'(chip_number), 1, window, position, start));
    for (int j = 0; j < 128; j++) begin
      frame.words.push_back({peer_bin(int'(chip_number), bin_window, 2 * j + 1),
                             peer_bin(int'(chip_number), bin_window, 2 * j)});
    end
    tx_queue.push_back(frame);
    tx_enqueued.push_back(cycle);
  endtask

  task automatic withdraw_then(input ila_tb_frame first, input ila_tb_frame second);
    withdrawn = first;
    replacement = second;
    withdrawn_taken = 1'b0;
    withdrawn_ready = 1'b0;
    withdraw_step = 1;
  endtask

  // any word sequence, with last on its final word
  task automatic emit_raw(input ila_tb_frame frame);
    tx_queue.push_back(frame);
    tx_enqueued.push_back(cycle);
  endtask

  function automatic int queued();
    return tx_queue.size() + ((tx_frame != null) ? 1 : 0);
  endfunction

  // receive, store and forward
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      rx_ready <= 1'b0;
      rx_due = 1'b0;
      rx_words.delete();
    end else begin
      if (rx_valid && rx_ready) begin
        rx_words.push_back(rx_data);
        if (rx_last) begin
          receive_frame();
        end
      end
      // ready for one cycle, for the presentation after a taken word of an unfinished frame or after a word
      // presented and not taken, which the sender presents again two cycles later
      rx_ready <= rx_due && !hold_ready && ($urandom_range(99) >= stall_percent);
      rx_due = rx_valid && !(rx_ready && rx_last);
    end
  end

  function automatic void receive_frame();
    ila_tb_frame frame;
    ila_tb_frame copy;
    int source;
    int hop;
    bit good;

    frame = new;
    foreach (rx_words[i]) frame.words.push_back(rx_words[i]);
    rx_words.delete();
    frame.last_cycle = cycle;
    source = frame.source();
    hop = frame.hop();
    good = frame.words.size() == FRAME_WORDS && source < int'(chip_count) && source != int'(chip_number) &&
           hop >= 1 && hop < int'(chip_count);
    if (!good) return;

    if (hop < int'(chip_count) - 1) begin
      copy = new;
      foreach (frame.words[i]) copy.words.push_back(frame.words[i]);
      copy.words[0][60:58] = 3'(hop + 1);
      copy.words[0][7:0] = 8'h00;
      tx_queue.push_back(copy);
      tx_enqueued.push_back(cycle);
    end
  endfunction

  // transmit, oldest first, with junk data in idle cycles. A word is presented for one cycle with valid low in
  // the next, and a word that was not taken is presented again two cycles later.
  always @(posedge clk) begin
    if (in_reset) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_repeat = 1'b0;
      tx_frame = null;
      tx_queue.delete();
      tx_enqueued.delete();
    end else if (withdraw_step == 2) begin
      // the header shown once is not presented again
      withdrawn_taken = tx_ready;
      tx_valid <= 1'b0;
      withdraw_step = 3;
    end else if (withdraw_step == 3) begin
      withdraw_step = 4;
    end else if (withdraw_step == 4) begin
      withdrawn_ready = tx_ready;
      withdraw_step = 5;
    end else if (withdraw_step == 5) begin
      tx_frame = replacement;
      tx_index = 0;
      tx_repeat = 1'b0;
      tx_queue.push_front(withdrawn);
      tx_enqueued.push_front(cycle);
      withdraw_step = 0;
      tx_valid <= 1'b1;
      tx_data <= tx_frame.words[0];
      tx_last <= 1'b0;
    end else if (tx_valid) begin
      if (tx_ready) begin
        if (tx_frame.pause_after.exists(tx_index)) tx_resume = cycle + tx_frame.pause_after[tx_index];
        tx_index++;
        if (tx_index == tx_frame.words.size()) begin
          tx_frame = null;
        end
        tx_repeat = 1'b0;
      end else begin
        tx_repeat = 1'b1;
      end
      tx_valid <= 1'b0;
      tx_data <= {$urandom, $urandom};
      tx_last <= 1'($urandom);
    end else if (withdraw_step == 1 && tx_frame == null) begin
      tx_valid <= 1'b1;
      tx_data <= withdrawn.words[0];
      tx_last <= 1'b0;
      withdraw_step = 2;
    end else begin
      if (tx_frame == null) begin
        while (tx_queue.size() > 0 && timeout > 0 && cycle - tx_enqueued[0] > longint'(timeout)) begin
          void'(tx_queue.pop_front());
          void'(tx_enqueued.pop_front());
        end
        if (tx_queue.size() > 0) begin
          tx_frame = tx_queue.pop_front();
          void'(tx_enqueued.pop_front());
          tx_index = 0;
        end
      end

      if (tx_frame != null && cycle >= tx_resume && (tx_repeat || $urandom_range(99) >= stall_percent)) begin
        tx_valid <= 1'b1;
        tx_data <= tx_frame.words[tx_index];
        tx_last <= (tx_index == tx_frame.words.size() - 1) && !tx_frame.cut;
      end else begin
        tx_data <= {$urandom, $urandom};
        tx_last <= 1'($urandom);
      end
    end
  end

endmodule
