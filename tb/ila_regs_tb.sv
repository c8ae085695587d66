`timescale 1ns / 1ps

module ila_regs_tb;

  import ila_pkg::*;

  // Inputs change 50 ps after the rising edge, while the clock gate's latch is shut, and outputs are read
  // then too.
  localparam realtime HALF_PERIOD = 0.357;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam logic [31:0] EXPECTED_ID = 32'h1A11_0003;
  localparam int COUNT_MAX = 65535;
  localparam logic [31:0] CLEAR_DROPPED = 32'h0000_0001;
  localparam logic [31:0] CLEAR_TIMEOUT = 32'h0001_0000;
  localparam logic [31:0] CLEAR_BOTH = 32'h0001_0001;
  localparam logic [31:0] OTHER_BITS = 32'hfffe_fffe;
  localparam int ACK_LIMIT = 8;
  localparam int RANDOM_ACCESSES = 12000;
  localparam int CYCLE_LIMIT = 600000;
  localparam int MAX_REPORTS = 20;
  localparam int MIN_CLEAR_EVENTS = 200;
  localparam int MIN_READS = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack;
  logic [31:0] rdata;

  logic        corr_enable;
  logic        link_enable;
  logic [2:0]  chip_number;
  logic [2:0]  chip_count_m1;
  logic [14:0] threshold;
  logic [14:0] lag_base;
  logic [23:0] int_length;
  logic [3:0]  scale;
  logic [31:0] timeout;
  logic        window_write;
  logic [11:0] pend_int;
  logic [7:0]  pend_frac;
  logic        pend_valid;
  logic        frame_dropped = 1'b0;
  logic        solved_timed_out = 1'b0;
  logic        trim_taken = 1'b0;
  logic        solved_valid = 1'b0;
  logic [15:0] solved_window = '0;
  logic [11:0] solved_int = '0;
  logic [7:0]  solved_frac = '0;
  logic        solved_rejected = 1'b0;
  logic        ind_req;
  logic [31:0] ind_addr;

  ila_regs dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .req(req),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .ack(ack),
    .rdata(rdata),
    .corr_enable(corr_enable),
    .link_enable(link_enable),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .threshold(threshold),
    .lag_base(lag_base),
    .int_length(int_length),
    .scale(scale),
    .timeout(timeout),
    .window_write(window_write),
    .pend_int(pend_int),
    .pend_frac(pend_frac),
    .pend_valid(pend_valid),
    .trim_taken(trim_taken),
    .active_int(12'd0),
    .active_frac(8'd0),
    .filled(1'b0),
    .window_busy(1'b0),
    .solved_valid(solved_valid),
    .solved_window(solved_window),
    .solved_int(solved_int),
    .solved_frac(solved_frac),
    .solved_rejected(solved_rejected),
    .solved_timed_out(solved_timed_out),
    .window_number(16'd0),
    .own_position(24'd0),
    .frame_dropped(frame_dropped),
    .ind_req(ind_req),
    .ind_addr(ind_addr),
    .ind_ack(1'b0),
    .ind_data(32'd0)
  );

  always #HALF_PERIOD clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int reads_checked = 0;
  int clears = 0;
  int clear_events = 0;
  int saturated_clears = 0;

  string stage = "reset";

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d, %s: %s", cycle, stage, message);
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog: %0d failed checks", errors + 1);
      $error("watchdog");
      $finish;
    end
  end

  // stimulus, the same in every simulator
  logic [63:0] random_state;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // window_write is high in the cycle in which a write to CONTROL, LAG_BASE, INT_LENGTH or SCALE is performed
  // (Ventnor-ILA interface, section Unit interfaces), compared in the middle of every cycle
  bit window_write_expected = 1'b0;
  int window_writes = 0;

  function automatic bit window_register(input logic [15:0] address);
    return address == ADDR_CONTROL || address == ADDR_LAG_BASE || address == ADDR_INT_LENGTH || address == ADDR_SCALE;
  endfunction

  always @(negedge clk) begin
    checks++;
    if (window_write !== window_write_expected) begin
      fail($sformatf("window_write is %b, expected %b (req %b, we %b, addr %h)", window_write, window_write_expected,
                     req, we, addr));
    end
    if (window_write === 1'b1) window_writes++;
  end

  // reference model, by cycle
  int dropped_count = 0;
  int timeout_count = 0;
  bit ack_expected = 1'b0;
  bit read_done = 1'b0;
  logic [31:0] read_expected = '0;

  // events by cycle, as scheduled by a test, and random ones in traffic
  bit dropped_at [int];
  bit timed_out_at [int];
  int dropped_percent = 0;
  int timed_out_percent = 0;

  function automatic logic [31:0] counters();
    return {16'(timeout_count), 16'(dropped_count)};
  endfunction

  function automatic logic [31:0] read_value(input logic [15:0] address);
    if (address == ADDR_ID) return EXPECTED_ID;
    if (address == ADDR_COUNTERS) return counters();
    return 32'h0;
  endfunction

  // Pending trims and arming (Ventnor-ILA interface, Trim update and Requests that meet), cycle by cycle:
  // pend_valid, pend_int and pend_frac against a model of the host trim, the armed set and the last solved set.
  // Solved sets and strobes come at random in any cycle, an access's own cycles included, or where a test places
  // them; trim_taken is the trim path's, high in a strobe's cycle while pend_valid is high.
  bit arming = 1'b0;
  int solved_percent = 0;
  int strobe_percent = 0;
  int window_span = 4;
  bit solve_next = 1'b0;
  logic [15:0] solve_next_window = '0;
  bit solve_next_rejected = 1'b0;
  bit strobe_next = 1'b0;
  int arms_by_write = 0;
  int arms_by_set = 0;
  int arms_replaced = 0;
  int strobes_taken = 0;
  int pending_checks = 0;

  typedef struct {
    bit source;
    bit host_pending;
    logic [11:0] trim_int;
    logic [7:0] trim_frac;
    bit armed;
    logic [11:0] armed_int;
    logic [7:0] armed_frac;
    bit last_valid;
    bit last_rejected;
    logic [15:0] last_window;
    logic [11:0] last_int;
    logic [7:0] last_frac;
    logic [15:0] arm_window;
  } trims_t;

  trims_t trims = '{default: 0};
  trims_t trims_next = '{default: 0};

  // the inputs of this cycle and the state they lead to, worked out before the edge that ends the cycle
  function automatic void arm_inputs(input bit write_now, input logic [15:0] address, input logic [31:0] data);
    bit arm_write;
    logic [15:0] arm_value;
    if (solve_next || chance(solved_percent)) begin
      solved_valid = 1'b1;
      solved_window = solve_next ? solve_next_window : 16'(below(window_span));
      solved_int = 12'(next_random());
      solved_frac = 8'(next_random());
      solved_rejected = solve_next ? solve_next_rejected : chance(20);
    end
    trim_taken = (strobe_next || chance(strobe_percent)) && pend_valid === 1'b1;
    solve_next = 1'b0;
    strobe_next = 1'b0;

    trims_next = trims;
    arm_write = write_now && address == ADDR_ARM;
    arm_value = arm_write ? data[15:0] : trims.arm_window;
    if (arm_write) trims_next.arm_window = data[15:0];
    if (write_now && address == ADDR_CONTROL) trims_next.source = data[2];
    // the strobe takes from the source selected before a write of the cycle
    if (write_now && address == ADDR_TRIM) begin
      trims_next.host_pending = 1'b1;
      trims_next.trim_int = data[11:0];
      trims_next.trim_frac = data[23:16];
    end else if (trim_taken && !trims.source) begin
      trims_next.host_pending = 1'b0;
    end
    // a set arriving with an ARM write is the last solved set, compared with the written value
    if (solved_valid && !solved_rejected && solved_window == arm_value) begin
      trims_next.armed = 1'b1;
      trims_next.armed_int = solved_int;
      trims_next.armed_frac = solved_frac;
      arms_by_set++;
      if (trims.armed) arms_replaced++;
    end else if (arm_write && !solved_valid && trims.last_valid && !trims.last_rejected
                 && data[15:0] == trims.last_window) begin
      trims_next.armed = 1'b1;
      trims_next.armed_int = trims.last_int;
      trims_next.armed_frac = trims.last_frac;
      arms_by_write++;
    end else if (trim_taken && trims.source) begin
      trims_next.armed = 1'b0;
    end
    if (trim_taken) strobes_taken++;
    if (solved_valid) begin
      trims_next.last_valid = 1'b1;
      trims_next.last_rejected = solved_rejected;
      trims_next.last_window = solved_window;
      trims_next.last_int = solved_int;
      trims_next.last_frac = solved_frac;
    end
  endfunction

  function automatic void arm_edge();
    if (rst) trims = '{default: 0};
    else trims = trims_next;
  endfunction

  function automatic void arm_compare();
    bit valid;
    logic [11:0] value_int;
    logic [7:0] value_frac;
    valid = trims.source ? trims.armed : trims.host_pending;
    value_int = trims.source ? trims.armed_int : trims.trim_int;
    value_frac = trims.source ? trims.armed_frac : trims.trim_frac;
    checks++;
    if (pend_valid !== valid) begin
      fail($sformatf("pend_valid is %b, expected %b (source %0d, armed %b, host pending %b)", pend_valid, valid,
                     trims.source, trims.armed, trims.host_pending));
    end else if (valid) begin
      pending_checks++;
      checks++;
      if (pend_int !== value_int || pend_frac !== value_frac) begin
        fail($sformatf("pending trim %0d/%0d, expected %0d/%0d from the %s", pend_int, pend_frac, value_int,
                       value_frac, trims.source ? "armed set" : "host"));
      end
    end
  endfunction

  // one cycle: events are driven, the edge ends the cycle, and the outputs of the next cycle are compared
  task automatic tick();
    bit performed;
    bit clear_dropped;
    bit clear_timeout;
    bit random_dropped;
    bit random_timed_out;

    // drawn every cycle, so that both simulators draw the same sequence
    random_dropped = chance(dropped_percent);
    random_timed_out = chance(timed_out_percent);
    frame_dropped = dropped_at.exists(cycle) || random_dropped;
    solved_timed_out = timed_out_at.exists(cycle) || random_timed_out;
    dropped_at.delete(cycle);
    timed_out_at.delete(cycle);

    performed = !rst && req && !ack_expected;
    window_write_expected = performed && we && window_register(addr);
    if (arming) arm_inputs(performed && we, addr, wdata);
    clear_dropped = performed && we && addr == ADDR_COUNTERS && wdata[0];
    clear_timeout = performed && we && addr == ADDR_COUNTERS && wdata[16];
    if (performed && !we) read_expected = read_value(addr);
    if (clear_dropped || clear_timeout) begin
      clears++;
      if ((clear_dropped && frame_dropped) || (clear_timeout && solved_timed_out)) clear_events++;
      if ((clear_dropped && dropped_count == COUNT_MAX) || (clear_timeout && timeout_count == COUNT_MAX)) begin
        saturated_clears++;
      end
    end

    @(posedge clk);
    if (rst) begin
      dropped_count = 0;
      timeout_count = 0;
      ack_expected = 1'b0;
      read_done = 1'b0;
    end else begin
      // a clear comes first, and an event of its cycle is counted after it
      if (clear_dropped) dropped_count = 0;
      if (clear_timeout) timeout_count = 0;
      if (frame_dropped && dropped_count < COUNT_MAX) dropped_count++;
      if (solved_timed_out && timeout_count < COUNT_MAX) timeout_count++;
      ack_expected = performed;
      read_done = performed && !we;
    end
    if (arming) arm_edge();
    cycle++;

    #DRIVE_DELAY;
    frame_dropped = 1'b0;
    solved_timed_out = 1'b0;
    solved_valid = 1'b0;
    trim_taken = 1'b0;
    if (arming) arm_compare();
    checks++;
    if (ack !== ack_expected) fail($sformatf("ack is %b, expected %b", ack, ack_expected));
    if (read_done) begin
      reads_checked++;
      checks++;
      if (rdata !== read_expected) begin
        fail($sformatf("read of %h gives %h, expected %h", addr, rdata, read_expected));
      end
    end
  endtask

  // An access as the core half makes it: the request is held with its bus until ack, dropped in the cycle
  // after ack, and raised again no earlier than the cycle after that. The access is performed in the cycle
  // in which this task is called.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    req = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (ack !== 1'b1 && waited < ACK_LIMIT);
    check(ack === 1'b1, $sformatf("no ack within %0d cycles for address %h", ACK_LIMIT, address));
    value = rdata;
    tick();
    req = 1'b0;
    we = 1'(next_random());
    addr = 16'(next_random());
    wdata = 32'(next_random());
    tick();
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 32'(next_random()), value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // the read is compared with the model in tick, and here with the value that the test works out itself
  task automatic expect_counters(input int dropped, input int timed_out, input string what);
    logic [31:0] value;
    read(ADDR_COUNTERS, value);
    check(value === {16'(timed_out), 16'(dropped)},
          $sformatf("%s: COUNTERS reads %h, expected %h", what, value, {16'(timed_out), 16'(dropped)}));
  endtask

  task automatic count_events(input int dropped, input int timed_out);
    int cycles;
    cycles = (dropped > timed_out) ? dropped : timed_out;
    for (int i = 0; i < cycles; i++) begin
      if (i < dropped) dropped_at[cycle] = 1'b1;
      if (i < timed_out) timed_out_at[cycle] = 1'b1;
      tick();
    end
  endtask

  // A clear written in cycle c, with events of each field in the cycles given by bits [2:0] = c - 1, c and
  // c + 1. The write request is raised in cycle c, so the task starts one idle cycle earlier.
  task automatic clear_at(input logic [31:0] data, input bit [2:0] dropped, input bit [2:0] timed_out);
    if (dropped[0]) dropped_at[cycle] = 1'b1;
    if (timed_out[0]) timed_out_at[cycle] = 1'b1;
    if (dropped[1]) dropped_at[cycle + 1] = 1'b1;
    if (timed_out[1]) timed_out_at[cycle + 1] = 1'b1;
    if (dropped[2]) dropped_at[cycle + 2] = 1'b1;
    if (timed_out[2]) timed_out_at[cycle + 2] = 1'b1;
    tick();
    write(ADDR_COUNTERS, data);
  endtask

  // both fields to 65,535 and past it
  task automatic saturate();
    for (int i = 0; i < COUNT_MAX + 20; i++) begin
      dropped_at[cycle] = 1'b1;
      timed_out_at[cycle] = 1'b1;
      tick();
    end
    expect_counters(COUNT_MAX, COUNT_MAX, "both fields after 65,555 events");
  endtask

  // random accesses and events against the model
  task automatic traffic(input int accesses);
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] others [6] = '{16'h013c, 16'h003d, 16'h003e, 16'h803c, ADDR_ID, ADDR_STATUS};
    for (int i = 0; i < accesses; i++) begin
      if (below(16) == 0) begin
        case (below(4))
          0: begin dropped_percent = 0; timed_out_percent = 0; end
          1: begin dropped_percent = 5; timed_out_percent = 3; end
          2: begin dropped_percent = 50; timed_out_percent = 50; end
          default: begin dropped_percent = 100; timed_out_percent = 90; end
        endcase
      end
      idle(below(3));
      data = 32'(next_random());
      case (below(8))
        0, 1, 2: read(ADDR_COUNTERS, value);
        3: read(others[below(5)], value);
        4: write(others[below(6)], data | CLEAR_BOTH);
        default: begin
          // events in the cycle of the clear more often than by chance
          if (chance(40)) dropped_at[cycle] = 1'b1;
          if (chance(40)) timed_out_at[cycle] = 1'b1;
          write(ADDR_COUNTERS, data);
        end
      endcase
    end
    dropped_percent = 0;
    timed_out_percent = 0;
  endtask

  // a set solved, or a strobe, in the cycle of the next tick, which may be an access's own cycle
  task automatic solve_in_next(input logic [15:0] window, input bit rejected);
    solve_next = 1'b1;
    solve_next_window = window;
    solve_next_rejected = rejected;
  endtask

  task automatic solve_now(input logic [15:0] window, input bit rejected);
    solve_in_next(window, rejected);
    tick();
  endtask

  task automatic strobe();
    strobe_next = 1'b1;
    tick();
  endtask

  // random writes of ARM, TRIM and CONTROL among solved sets and strobes
  task automatic arm_traffic(input int accesses);
    logic [31:0] data;
    for (int i = 0; i < accesses; i++) begin
      idle(below(6));
      data = 32'(next_random());
      case (below(8))
        0, 1, 2: begin
          // the last solved window, one near it, or any
          if (chance(50)) data[15:0] = trims.last_window;
          else if (chance(80)) data[15:0] = 16'(below(window_span));
          if (chance(15)) solve_in_next(16'(below(window_span)), chance(20));
          write(ADDR_ARM, data);
        end
        3, 4: write(ADDR_TRIM, data);
        5: write(ADDR_CONTROL, data);
        default: idle(below(20));
      endcase
    end
  endtask

  // sequence
  initial begin
    int seed;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 64'h1;
    $display("seed %0d", seed);

    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    idle(2);

    // identification and reset values
    stage = "identification";
    read(ADDR_ID, value);
    check(value === EXPECTED_ID, $sformatf("ID reads %h, expected %h", value, EXPECTED_ID));
    write(ADDR_ID, 32'h0);
    read(ADDR_ID, value);
    check(value === EXPECTED_ID, $sformatf("ID reads %h after a write", value));
    expect_counters(0, 0, "reset value");

    // counting, and writes that name neither field
    stage = "writes that name neither field";
    count_events(5, 3);
    expect_counters(5, 3, "events counted");
    write(ADDR_COUNTERS, OTHER_BITS);
    expect_counters(5, 3, "write of the other bits");
    write(ADDR_COUNTERS, 32'h0);
    expect_counters(5, 3, "write of zero");
    clear_at(OTHER_BITS, 3'b010, 3'b010);
    expect_counters(6, 4, "write of the other bits with events in its cycle");

    // a read never clears
    expect_counters(6, 4, "second read");

    // an event in the clear cycle of its field is counted after the clear
    stage = "event in the clear cycle";
    clear_at(CLEAR_DROPPED, 3'b010, 3'b000);
    expect_counters(1, 4, "dropped-frame event in the cycle of its clear");
    count_events(2, 0);
    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b010);
    expect_counters(3, 1, "timeout event in the cycle of its clear");

    // events in the cycles around a clear
    stage = "events around a clear";
    count_events(4, 4);
    clear_at(CLEAR_DROPPED, 3'b001, 3'b000);
    expect_counters(0, 5, "dropped-frame event in the cycle before its clear");
    clear_at(CLEAR_DROPPED, 3'b100, 3'b000);
    expect_counters(1, 5, "dropped-frame event in the cycle after its clear");
    clear_at(CLEAR_DROPPED, 3'b111, 3'b000);
    expect_counters(2, 5, "dropped-frame events before, in and after the cycle of its clear");
    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b001);
    expect_counters(2, 0, "timeout event in the cycle before its clear");
    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b100);
    expect_counters(2, 1, "timeout event in the cycle after its clear");
    clear_at(CLEAR_TIMEOUT, 3'b000, 3'b111);
    expect_counters(2, 2, "timeout events before, in and after the cycle of its clear");

    // both fields together
    stage = "both fields cleared";
    count_events(7, 9);
    clear_at(CLEAR_BOTH, 3'b000, 3'b000);
    expect_counters(0, 0, "both fields cleared");
    count_events(3, 2);
    clear_at(CLEAR_BOTH, 3'b010, 3'b010);
    expect_counters(1, 1, "both fields cleared with an event of each in the clear cycle");
    clear_at(32'hffff_ffff, 3'b011, 3'b110);
    expect_counters(1, 2, "both fields cleared by a write of all ones");
    clear_at(CLEAR_BOTH, 3'b010, 3'b000);
    expect_counters(1, 0, "both fields cleared with a dropped-frame event in the clear cycle");

    // one field cleared while the other counts, and the other field's bit ignored
    stage = "one field cleared";
    count_events(6, 6);
    clear_at(32'hfffe_ffff, 3'b000, 3'b010);
    expect_counters(0, 7, "dropped-frame clear while a timeout is counted");
    count_events(3, 0);
    clear_at(32'hffff_fffe, 3'b111, 3'b000);
    expect_counters(6, 0, "timeout clear while dropped frames are counted");
    clear_at(32'h0001_8002, 3'b010, 3'b010);
    expect_counters(7, 1, "timeout clear with a timeout and a dropped frame in its cycle");

    // only COUNTERS itself is cleared by a write
    stage = "writes elsewhere";
    write(16'h013c, 32'hffff_ffff);
    write(16'h003d, 32'hffff_ffff);
    write(16'h003e, 32'hffff_ffff);
    write(16'h803c, 32'hffff_ffff);
    write(ADDR_STATUS, 32'hffff_ffff);
    write(ADDR_ID, 32'hffff_ffff);
    write(ADDR_POSITION, 32'hffff_ffff);
    expect_counters(7, 1, "writes of ones elsewhere");
    read(16'h013c, value);
    expect_counters(7, 1, "read of another address");

    // saturation, and clears at 65,535
    stage = "saturation";
    saturate();
    count_events(10, 10);
    expect_counters(COUNT_MAX, COUNT_MAX, "events at 65,535");
    clear_at(CLEAR_DROPPED, 3'b000, 3'b010);
    expect_counters(0, COUNT_MAX, "dropped-frame clear at 65,535 with a timeout at 65,535 in its cycle");
    clear_at(CLEAR_TIMEOUT, 3'b010, 3'b010);
    expect_counters(1, 1, "timeout clear at 65,535 with an event of each field in its cycle");
    saturate();
    clear_at(CLEAR_BOTH, 3'b011, 3'b011);
    expect_counters(1, 1, "both fields cleared at 65,535 with events before and in the clear cycle");
    saturate();
    clear_at(CLEAR_BOTH, 3'b000, 3'b000);
    expect_counters(0, 0, "both fields cleared at 65,535");
    saturate();
    clear_at(OTHER_BITS, 3'b010, 3'b010);
    expect_counters(COUNT_MAX, COUNT_MAX, "write of the other bits at 65,535");
    clear_at(CLEAR_DROPPED, 3'b110, 3'b000);
    expect_counters(2, COUNT_MAX, "dropped-frame clear at 65,535 with events in and after its cycle");

    // a reset clears both fields, and events in it are not counted
    stage = "reset";
    count_events(3, 0);
    rst = 1'b1;
    count_events(2, 2);
    rst = 1'b0;
    expect_counters(0, 0, "after a reset");
    clear_at(CLEAR_BOTH, 3'b110, 3'b000);
    expect_counters(2, 0, "clear after a reset");

    // random traffic, the second half from 65,535 in both fields
    stage = "random traffic";
    traffic(RANDOM_ACCESSES / 2);
    saturate();
    traffic(RANDOM_ACCESSES / 2);

    // nothing else was written, so the configuration keeps its reset values
    stage = "configuration";
    idle(4);
    check(corr_enable === 1'b0 && link_enable === 1'b0 && chip_number === 3'd0 &&
          chip_count_m1 === CHIP_COUNT_M1_RESET && threshold === THRESHOLD_RESET && lag_base === 15'd0 &&
          int_length === INT_LENGTH_RESET && scale === 4'd0 && timeout === TIMEOUT_RESET && pend_valid === 1'b0 &&
          ind_req === 1'b0, "configuration changed by COUNTERS writes");

    // window_write for a write to every address of the map and to addresses beside them, and for reads of the
    // four registers
    stage = "window_write";
    for (int a = 0; a <= 16'h4c; a += 4) begin
      logic [15:0] near [4];
      near = '{16'(a), 16'(a) | 16'h0001, 16'(a) | 16'h0002, 16'(a) | 16'h8000};
      foreach (near[i]) begin
        int writes_before;
        writes_before = window_writes;
        write(near[i], (i == 0) ? 32'h0 : 32'hffff_ffff);
        check(window_writes - writes_before == (window_register(near[i]) ? 1 : 0),
              $sformatf("a write to %h raises window_write in %0d cycles", near[i], window_writes - writes_before));
      end
    end
    write(ADDR_CONTROL, 32'h0);
    write(ADDR_LAG_BASE, 32'h0);
    write(ADDR_SCALE, 32'h0);
    for (int i = 0; i < 3; i++) begin
      int writes_before;
      writes_before = window_writes;
      read((i == 0) ? ADDR_CONTROL : (i == 1) ? ADDR_LAG_BASE : ADDR_SCALE, value);
      check(window_writes == writes_before, "a read raises window_write");
    end
    check(window_writes >= 7, $sformatf("window_write high in %0d cycles only", window_writes));

    // pending trims and arming, from a reset
    stage = "arming";
    rst = 1'b1;
    idle(2);
    rst = 1'b0;
    arming = 1'b1;
    idle(2);
    write(ADDR_CONTROL, 32'h0000_0004);
    stage = "a set armed on arrival";
    solve_now(16'd0, 1'b0);
    idle(3);
    stage = "a set of another window arrives while one is armed";
    solve_now(16'd1, 1'b0);
    idle(3);
    solve_now(16'd7, 1'b1);
    idle(3);
    stage = "strobe";
    strobe();
    idle(3);
    stage = "ARM written with the last solved window";
    solve_now(16'd1, 1'b0);
    idle(2);
    write(ADDR_ARM, 32'h0000_0001);
    idle(2);
    strobe();
    idle(2);
    stage = "ARM written again after the set was applied";
    write(ADDR_ARM, 32'h0000_0001);
    idle(2);
    stage = "ARM written in the cycle of a set";
    solve_in_next(16'd3, 1'b0);
    write(ADDR_ARM, 32'h0000_0003);
    strobe();
    solve_in_next(16'd5, 1'b0);
    write(ADDR_ARM, 32'h0000_0003);
    idle(2);
    stage = "a rejected set and an ARM write of its window";
    solve_now(16'd6, 1'b1);
    write(ADDR_ARM, 32'h0000_0006);
    idle(2);
    stage = "host trims";
    write(ADDR_CONTROL, 32'h0);
    write(ADDR_TRIM, 32'h00a5_0123);
    strobe();
    write(ADDR_TRIM, 32'h005a_0321);
    write(ADDR_CONTROL, 32'h0000_0004);
    idle(2);
    write(ADDR_CONTROL, 32'h0);
    idle(2);

    stage = "arming in random traffic";
    window_span = 3;
    solved_percent = 3;
    strobe_percent = 4;
    for (int i = 0; i < 8; i++) begin
      arm_traffic(300);
      rst = 1'b1;
      idle(2);
      rst = 1'b0;
      idle(2);
    end
    solved_percent = 0;
    strobe_percent = 0;
    idle(4);
    $display("arming checks: %0d pending trims compared, %0d sets armed on arrival (%0d replacing one)", pending_checks,
             arms_by_set, arms_replaced);
    $display("%0d sets armed by ARM writes, %0d strobes taken", arms_by_write, strobes_taken);
    if (arms_by_set < 100 || arms_by_write < 100 || arms_replaced < 20 || strobes_taken < 100) begin
      fail("too few arming events");
    end

    $display("checks: %0d, %0d reads compared, %0d clears, %0d of them with an event of a cleared field in their cycle",
             checks, reads_checked, clears, clear_events);
    $display("%0d clears of a field at 65,535, %0d cycles, %0d errors", saturated_clears, cycle, errors);
    if (reads_checked < MIN_READS) fail("too few reads compared");
    if (clear_events < MIN_CLEAR_EVENTS) fail("too few clears with an event in their cycle");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
