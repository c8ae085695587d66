module ila_stats_slots (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic [2:0]       chip_number,
  input  logic [2:0]       chip_count_m1,
  input  logic [31:0]      timeout,

  // own window
  input  logic             own_ready,
  input  logic [23:0]      own_position,
  input  logic [9:0]       own_start,
  output logic             own_taken,
  output logic             own_slot_free,

  // receiver
  output logic [7:0]       slot_free,
  input  logic             claim,
  input  logic             release_slot,
  input  logic             store,
  input  logic [2:0]       frame_chip,
  input  logic [2:0]       frame_hop,
  input  logic [15:0]      frame_window,
  input  logic [23:0]      frame_position,
  input  logic [9:0]       frame_start,

  // transmitter
  output logic             send_valid,
  output logic [2:0]       send_chip,
  output logic [2:0]       send_hop,
  output logic [15:0]      send_window,
  output logic [23:0]      send_position,
  output logic [9:0]       send_start,
  input  logic             send_take,
  input  logic             send_done,
  input  logic             send_withdraw,
  input  logic [2:0]       sending_chip,
  output logic             send_older,

  // solver
  output logic             solve_start,
  input  logic [2:0]       solve_chip,
  output logic [23:0]      solve_position,
  input  logic             solve_done,
  input  logic [11:0]      solve_int,
  input  logic [7:0]       solve_frac,
  input  logic             solve_rejected,

  // results
  output logic             solved_valid,
  output logic [15:0]      solved_window,
  output logic [11:0]      solved_int,
  output logic [7:0]       solved_frac,
  output logic             solved_rejected,
  output logic             solved_timed_out,
  output logic [15:0]      window_number
);

  typedef enum logic [1:0] {
    FREE,
    RECEIVING,
    HELD
  } slot_state_t;

  slot_state_t       state [8];
  logic [7:0]        pending;
  logic [7:0]        sending;
  logic [7:0]        older;
  logic [7:0]        newer;
  logic [7:0]        ahead;
  logic [7:0]        ahead_held;
  logic [7:0]        closed;
  logic [2:0]        hop [8];
  logic [15:0]       window [8];
  logic [23:0]       position [8];
  logic [9:0]        start [8];

  logic [15:0]       base;
  logic              opened;
  logic              synced;
  logic              solving;
  logic [31:0]       window_timer;
  logic [31:0]       sync_timer;
  logic              window_expired;
  logic              sync_expired;
  logic              take_own;
  logic              behind;
  logic              advance;
  logic              base_moved;
  logic [15:0]       claim_distance;
  logic              claim_newer;
  logic [7:0]        far_newer;
  logic              close_solved;
  logic              close_timed_out;
  logic [7:0]        configured;
  logic [7:0]        in_set;
  logic [7:0]        at_base;
  logic              complete;
  logic [7:0]        eligible;
  logic [15:0]       distance [8];
  logic [4:0]        age [8];
  logic [1:0]        quiet;
  logic              changed;
  logic              window_reached;
  logic              sync_reached;

  logic              header_enable;
  logic              header_clk;

  // oldest pending frame
  logic              pick_valid_1 [4];
  logic [2:0]        pick_chip_1 [4];
  logic [4:0]        pick_age_1 [4];
  logic              pick_valid_2 [2];
  logic [2:0]        pick_chip_2 [2];
  logic [4:0]        pick_age_2 [2];
  logic              pick_valid;
  logic [2:0]        pick_chip;
  logic [4:0]        pick_age;
  logic              chosen_valid;

  // A held slot is free again once forwarded, when its window is older than the open one. The own slot is also
  // free then while no window is open and the comparisons have settled, since its frame is of a window that this
  // chip numbered itself.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      closed[s] = (state[s] == HELD) && !pending[s] && !sending[s]
               && (older[s] || (3'(s) == chip_number && !opened && !base_moved));
      slot_free[s] = (state[s] == FREE) || closed[s];
      configured[s] = (3'(s) <= chip_count_m1);
    end
  end

  assign own_slot_free = slot_free[chip_number];

  // Serial order of window numbers. A frame a quarter of the range or more away either way (far) is newer only from
  // a lower chip number, so that of two chips that far apart exactly one catches up, and chips any distance apart
  // settle on one count.
  function automatic logic far_from_base(input logic [15:0] distance);
    return (distance[15:14] == 2'b01) || (distance[15:14] == 2'b10) || (distance == 16'hc000);
  endfunction

  function automatic logic newer_than_base(input logic [15:0] distance, input logic lower_chip);
    return far_from_base(distance) ? lower_chip : (distance[15:14] == 2'b00 && distance != 16'd0);
  endfunction

  // own frame, once the window number is known and no slot of another chip holds a newer one
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ahead[s] = (state[s] != FREE) && newer[s] && 3'(s) != chip_number;
      ahead_held[s] = (state[s] == HELD) && newer[s] && 3'(s) != chip_number;
    end
  end

  // The comparisons trail a change of base by a cycle, so the own frame is not taken in the cycle after one.
  assign take_own = own_ready && !own_taken && slot_free[chip_number] && !opened
                 && (synced || chip_count_m1 == 3'd0) && ahead == 8'd0 && !base_moved;

  ila_count_reached u_window_reached (
    .count(window_timer),
    .limit(timeout),
    .reached(window_reached)
  );

  ila_count_reached u_sync_reached (
    .count(sync_timer),
    .limit(timeout),
    .reached(sync_reached)
  );

  // window close
  // A chip behind a newer window closes its open window as a timeout, or without one advances the number by one
  // with no report. The quiet wait after each step lets the comparisons settle, and a complete set is left to the
  // solver, because the registered complete trails the set by a cycle.
  assign close_solved = solve_done;
  assign close_timed_out = opened && !solving && !solve_start && !complete && quiet == 2'd0
                        && (window_expired || (behind && !(&in_set)));
  assign advance = !opened && behind && quiet == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      opened <= 1'b0;
      synced <= 1'b0;
      solving <= 1'b0;
      solve_start <= 1'b0;
      window_expired <= 1'b0;
      sync_expired <= 1'b0;
      own_taken <= 1'b0;
      window_timer <= '0;
      sync_timer <= '0;
      solved_valid <= 1'b0;
      solved_timed_out <= 1'b0;
      solved_window <= '0;
      solved_int <= '0;
      solved_frac <= '0;
      solved_rejected <= 1'b0;
      window_number <= '0;
      pending <= '0;
      sending <= '0;
      behind <= 1'b0;
      base_moved <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        state[s] <= FREE;
      end
    end else begin
      own_taken <= 1'b0;
      solve_start <= 1'b0;
      solved_valid <= 1'b0;
      solved_timed_out <= 1'b0;

      // window numbering after reset
      if (!synced) begin
        if (own_ready && !sync_expired) begin
          sync_timer <= sync_timer + 32'd1;
        end
        if (store) begin
          synced <= 1'b1;
          base <= frame_window + 16'd1;
        end else if (sync_expired || take_own) begin
          synced <= 1'b1;
        end
      end

      if (!opened) begin
        window_timer <= '0;
      end else if (!window_expired) begin
        window_timer <= window_timer + 32'd1;
      end
      window_expired <= opened && window_reached;
      sync_expired <= !synced && own_ready && sync_reached;

      // the state goes back to free, so that a window number that wraps cannot hold a slot
      for (int s = 0; s < 8; s++) begin
        if (closed[s]) begin
          state[s] <= FREE;
        end
      end

      // own frame
      if (take_own) begin
        own_taken <= 1'b1;
        window_number <= base;
        opened <= 1'b1;
        state[chip_number] <= HELD;
        pending[chip_number] <= (chip_count_m1 != 3'd0);
        sending[chip_number] <= 1'b0;
      end

      // receiver
      if (claim) begin
        state[frame_chip] <= RECEIVING;
        pending[frame_chip] <= (frame_hop < chip_count_m1);
        sending[frame_chip] <= 1'b0;
      end
      if (release_slot) begin
        state[frame_chip] <= FREE;
      end
      if (store) begin
        state[frame_chip] <= HELD;
      end

      // transmitter
      if (send_take) begin
        pending[send_chip] <= 1'b0;
        sending[send_chip] <= 1'b1;
      end
      if (send_done) begin
        sending[sending_chip] <= 1'b0;
      end
      if (send_withdraw) begin
        pending[sending_chip] <= 1'b1;
        sending[sending_chip] <= 1'b0;
      end

      // solver
      if (opened && complete && !solving && !solve_start) begin
        solve_start <= 1'b1;
        solving <= 1'b1;
      end

      if (close_solved) begin
        solving <= 1'b0;
        solved_valid <= 1'b1;
        solved_window <= base;
        solved_int <= solve_int;
        solved_frac <= solve_frac;
        solved_rejected <= solve_rejected;
      end

      if (close_timed_out) begin
        solved_timed_out <= 1'b1;
        solved_window <= base;
      end

      // the solver closes the window only after its last header read
      if (close_solved || close_timed_out || advance) begin
        opened <= 1'b0;
        base <= base + 16'd1;
      end
      base_moved <= close_solved || close_timed_out || advance || (store && !synced);

      // catch-up
      behind <= synced && ahead_held != 8'd0;
    end
  end

  // headers, clocked only by a slot load
  assign header_enable = (take_own | claim) & ~rst;

  ila_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_enable),
    .test_en(test_en),
    .gclk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (take_own) begin
      hop[chip_number] <= '0;
      window[chip_number] <= base;
      position[chip_number] <= own_position;
      start[chip_number] <= own_start;
    end
    if (claim) begin
      hop[frame_chip] <= frame_hop;
      window[frame_chip] <= frame_window;
      position[frame_chip] <= frame_position;
      start[frame_chip] <= frame_start;
    end
  end

  // set of the open window
  always_ff @(posedge clk) begin
    if (rst) begin
      in_set <= '0;
      complete <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        in_set[s] <= !configured[s] || (state[s] == HELD && at_base[s]);
      end
      complete <= (&in_set) && !changed && quiet == 2'd0;
    end
  end

  assign solve_position = position[solve_chip];

  // transmit order, oldest window first
  assign changed = take_own || claim || store || send_take || send_withdraw || close_solved || close_timed_out
                || advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 2'd3;
      eligible <= '0;
    end else begin
      if (changed) begin
        quiet <= 2'd3;
      end else if (quiet != 2'd0) begin
        quiet <= quiet - 2'd1;
      end
      for (int s = 0; s < 8; s++) begin
        eligible[s] <= (state[s] == HELD) && pending[s];
      end
    end
  end

  // window distance, saturated at 16 windows either way
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      distance[s] = window[s] - base;
      far_newer[s] = far_from_base(distance[s]) && (3'(s) < chip_number);
    end
  end

  assign claim_distance = frame_window - base;
  assign claim_newer = newer_than_base(claim_distance, frame_chip < chip_number);

  // The comparison with the open window is registered, and a slot whose header is written is not older. Whether it
  // is newer is taken from the header being written, and the frame that sets the number after reset is not newer.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      at_base[s] <= (distance[s] == 16'd0);
      older[s] <= (distance[s] != 16'd0) && !newer_than_base(distance[s], 3'(s) < chip_number);
      newer[s] <= newer_than_base(distance[s], 3'(s) < chip_number);
      if ((take_own && chip_number == 3'(s)) || (claim && frame_chip == 3'(s))) begin
        older[s] <= 1'b0;
        at_base[s] <= 1'b0;
      end
      if (take_own && chip_number == 3'(s)) begin
        newer[s] <= 1'b0;
      end
      if (claim && frame_chip == 3'(s)) begin
        newer[s] <= claim_newer;
      end
      if (store && !synced && frame_chip == 3'(s)) begin
        newer[s] <= 1'b0;
      end
      if ((!distance[s][15] && distance[s][14:4] != 11'd0 && !far_from_base(distance[s])) || far_newer[s]) begin
        age[s] <= 5'b01111;
      end else if ((distance[s][15] && distance[s][14:4] != 11'h7ff) || far_from_base(distance[s])) begin
        age[s] <= 5'b10000;
      end else begin
        age[s] <= distance[s][4:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (eligible[2*i] && (!eligible[2*i+1] || $signed(age[2*i]) <= $signed(age[2*i+1]))) begin
        pick_valid_1[i] = 1'b1;
        pick_chip_1[i] = 3'(2*i);
        pick_age_1[i] = age[2*i];
      end else begin
        pick_valid_1[i] = eligible[2*i+1];
        pick_chip_1[i] = 3'(2*i+1);
        pick_age_1[i] = age[2*i+1];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (pick_valid_1[2*i] && (!pick_valid_1[2*i+1] || $signed(pick_age_1[2*i]) <= $signed(pick_age_1[2*i+1]))) begin
        pick_valid_2[i] = 1'b1;
        pick_chip_2[i] = pick_chip_1[2*i];
        pick_age_2[i] = pick_age_1[2*i];
      end else begin
        pick_valid_2[i] = pick_valid_1[2*i+1];
        pick_chip_2[i] = pick_chip_1[2*i+1];
        pick_age_2[i] = pick_age_1[2*i+1];
      end
    end
    if (pick_valid_2[0] && (!pick_valid_2[1] || $signed(pick_age_2[0]) <= $signed(pick_age_2[1]))) begin
      pick_valid = 1'b1;
      pick_chip = pick_chip_2[0];
      pick_age = pick_age_2[0];
    end else begin
      pick_valid = pick_valid_2[1];
      pick_chip = pick_chip_2[1];
      pick_age = pick_age_2[1];
    end
  end

  // The frame under way stays eligible for a cycle after its take, and the strict compare keeps it from counting as
  // an older pending frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
      send_chip <= '0;
      send_older <= 1'b0;
    end else begin
      chosen_valid <= pick_valid;
      send_chip <= pick_chip;
      send_older <= pick_valid && $signed(pick_age) < $signed(age[sending_chip]);
    end
  end

  // the choice trails the slot state by two cycles, so it is offered only after three quiet cycles.
  assign send_valid = chosen_valid && (quiet == 2'd0) && !send_take;
  assign send_hop = hop[send_chip];
  assign send_window = window[send_chip];
  assign send_position = position[send_chip];
  assign send_start = start[send_chip];

endmodule
