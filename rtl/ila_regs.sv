module ila_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        req,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        corr_enable,
  output logic        link_enable,
  output logic [2:0]  chip_number,
  output logic [2:0]  chip_count_m1,
  output logic [14:0] threshold,
  output logic [14:0] lag_base,
  output logic [23:0] int_length,
  output logic [3:0]  scale,
  output logic [31:0] timeout,
  output logic        window_write,

  output logic [11:0] pend_int,
  output logic [7:0]  pend_frac,
  output logic        pend_valid,
  input  logic        trim_taken,
  input  logic [11:0] active_int,
  input  logic [7:0]  active_frac,
  input  logic        filled,
  input  logic        window_busy,

  input  logic        solved_valid,
  input  logic [15:0] solved_window,
  input  logic [11:0] solved_int,
  input  logic [7:0]  solved_frac,
  input  logic        solved_rejected,
  input  logic        solved_timed_out,
  input  logic [15:0] window_number,
  input  logic [23:0] own_position,
  input  logic        frame_dropped,

  output logic        ind_req,
  output logic [31:0] ind_addr,
  input  logic        ind_ack,
  input  logic [31:0] ind_data
);

  import ila_pkg::*;

  logic        busy;
  logic        start;
  logic        write;
  logic        table_read;
  logic [31:0] read_value;

  logic        config_clk;
  logic        trim_source;
  logic [11:0] trim_int;
  logic [7:0]  trim_frac;
  logic [15:0] arm_window;
  logic [9:0]  table_bin;
  logic        table_bank;
  logic [2:0]  table_chip;
  logic        table_select;

  logic        host_pending;
  logic        armed_valid;
  logic [11:0] armed_int;
  logic [7:0]  armed_frac;
  logic        solved_load;
  logic        arm_write;
  logic [15:0] arm_value;
  logic        arm_load;

  logic        last_valid;
  logic        last_rejected;
  logic [15:0] last_window;
  logic [11:0] last_int;
  logic [7:0]  last_frac;

  logic        sticky_timeout;
  logic        sticky_rejected;
  logic        sticky_dropped;
  logic [15:0] dropped_count;
  logic [15:0] timeout_count;
  logic        counters_write;
  logic        dropped_clear;
  logic        timeout_clear;

  // access decode
  assign start = req & ~ack & ~busy;
  assign write = start & we;
  assign table_read = start & ~we & (addr == ADDR_TABLE_DATA);
  assign window_write = write & ((addr == ADDR_CONTROL) | (addr == ADDR_LAG_BASE) | (addr == ADDR_INT_LENGTH) |
                                 (addr == ADDR_SCALE));

  // configuration, clocked only for writes and reset
  ila_clock_gate u_config_gate (
    .clk(clk),
    .enable(rst | write),
    .test_en(test_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      corr_enable <= 1'b0;
      link_enable <= 1'b0;
      trim_source <= 1'b0;
      chip_number <= 3'd0;
      chip_count_m1 <= CHIP_COUNT_M1_RESET;
      threshold <= THRESHOLD_RESET;
      lag_base <= 15'd0;
      int_length <= INT_LENGTH_RESET;
      scale <= 4'd0;
      timeout <= TIMEOUT_RESET;
      trim_int <= 12'd0;
      trim_frac <= 8'd0;
      arm_window <= 16'd0;
      table_bin <= 10'd0;
      table_bank <= 1'b0;
      table_chip <= 3'd0;
      table_select <= 1'b0;
    end else if (write) begin
      case (addr)
        ADDR_CONTROL: begin
          corr_enable <= wdata[0];
          link_enable <= wdata[1];
          trim_source <= wdata[2];
        end
        ADDR_CHIP: begin
          chip_number <= wdata[2:0];
          chip_count_m1 <= wdata[6:4];
        end
        ADDR_THRESHOLD: threshold <= wdata[14:0];
        ADDR_LAG_BASE: lag_base <= (wdata[14:0] > 15'(LAG_BASE_MAX)) ? 15'(LAG_BASE_MAX) : wdata[14:0];
        ADDR_INT_LENGTH: int_length <= (wdata[23:0] < 24'(INT_LENGTH_MIN)) ? 24'(INT_LENGTH_MIN) : wdata[23:0];
        ADDR_SCALE: scale <= (wdata[3:0] > 4'd8) ? 4'd8 : wdata[3:0];
        ADDR_TIMEOUT: timeout <= wdata;
        ADDR_TRIM: begin
          trim_int <= wdata[11:0];
          trim_frac <= wdata[23:16];
        end
        ADDR_ARM: arm_window <= wdata[15:0];
        ADDR_TABLE_ADDR: begin
          table_bin <= wdata[9:0];
          table_bank <= wdata[12];
          table_chip <= wdata[18:16];
          table_select <= wdata[24];
        end
        default: ;
      endcase
    end
  end

  // last solved set
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_rejected <= 1'b0;
      last_window <= 16'd0;
      last_int <= 12'd0;
      last_frac <= 8'd0;
    end else if (solved_valid) begin
      last_valid <= 1'b1;
      last_rejected <= solved_rejected;
      last_window <= solved_window;
      last_int <= solved_int;
      last_frac <= solved_frac;
    end
  end

  // pending trims
  // a set that arrives in the cycle of an ARM write is the last solved set by then,
  // so it is compared with the value being written and the older set is not armed
  assign arm_write = write & (addr == ADDR_ARM);
  assign arm_value = arm_write ? wdata[15:0] : arm_window;
  assign solved_load = solved_valid & ~solved_rejected & (solved_window == arm_value);
  assign arm_load = arm_write & ~solved_valid & last_valid & ~last_rejected & (wdata[15:0] == last_window);

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
    end else if (write && addr == ADDR_TRIM) begin
      host_pending <= 1'b1;
    end else if (trim_taken && !trim_source) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_valid <= 1'b0;
      armed_int <= 12'd0;
      armed_frac <= 8'd0;
    end else if (solved_load) begin
      armed_valid <= 1'b1;
      armed_int <= solved_int;
      armed_frac <= solved_frac;
    end else if (arm_load) begin
      armed_valid <= 1'b1;
      armed_int <= last_int;
      armed_frac <= last_frac;
    end else if (trim_taken && trim_source) begin
      armed_valid <= 1'b0;
    end
  end

  assign pend_valid = trim_source ? armed_valid : host_pending;
  assign pend_int = trim_source ? armed_int : trim_int;
  assign pend_frac = trim_source ? armed_frac : trim_frac;

  // status and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_timeout <= 1'b0;
      sticky_rejected <= 1'b0;
      sticky_dropped <= 1'b0;
    end else begin
      if (solved_timed_out) begin
        sticky_timeout <= 1'b1;
      end else if (write && addr == ADDR_STATUS && wdata[STATUS_TIMEOUT]) begin
        sticky_timeout <= 1'b0;
      end
      if (solved_valid && solved_rejected) begin
        sticky_rejected <= 1'b1;
      end else if (write && addr == ADDR_STATUS && wdata[STATUS_REJECTED]) begin
        sticky_rejected <= 1'b0;
      end
      if (frame_dropped) begin
        sticky_dropped <= 1'b1;
      end else if (write && addr == ADDR_STATUS && wdata[STATUS_DROPPED]) begin
        sticky_dropped <= 1'b0;
      end
    end
  end

  // an event in the cycle of its field's clear is counted after the clear
  assign counters_write = write & (addr == ADDR_COUNTERS);
  assign dropped_clear = counters_write & wdata[COUNTERS_CLEAR_DROPPED];
  assign timeout_clear = counters_write & wdata[COUNTERS_CLEAR_TIMEOUT];

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= 16'd0;
      timeout_count <= 16'd0;
    end else begin
      if (dropped_clear) begin
        dropped_count <= {15'd0, frame_dropped};
      end else if (frame_dropped && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (timeout_clear) begin
        timeout_count <= {15'd0, solved_timed_out};
      end else if (solved_timed_out && timeout_count != 16'hFFFF) begin
        timeout_count <= timeout_count + 16'd1;
      end
    end
  end

  // read values
  always_comb begin
    read_value = 32'd0;
    case (addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value[2:0] = {trim_source, link_enable, corr_enable};
      ADDR_CHIP: read_value[6:0] = {chip_count_m1, 1'b0, chip_number};
      ADDR_THRESHOLD: read_value[14:0] = threshold;
      ADDR_LAG_BASE: read_value[14:0] = lag_base;
      ADDR_INT_LENGTH: read_value[23:0] = int_length;
      ADDR_SCALE: read_value[3:0] = scale;
      ADDR_TIMEOUT: read_value = timeout;
      ADDR_TRIM: read_value[23:0] = {trim_frac, 4'd0, trim_int};
      ADDR_ARM: read_value[15:0] = arm_window;
      ADDR_ACTIVE_TRIM: read_value[23:0] = {active_frac, 4'd0, active_int};
      ADDR_STATUS: begin
        read_value[STATUS_FILLED] = filled;
        read_value[STATUS_WINDOW_BUSY] = window_busy;
        read_value[STATUS_PENDING] = pend_valid;
        read_value[STATUS_ARMED] = armed_valid;
        read_value[STATUS_TIMEOUT] = sticky_timeout;
        read_value[STATUS_REJECTED] = sticky_rejected;
        read_value[STATUS_DROPPED] = sticky_dropped;
      end
      ADDR_WINDOW: read_value = {last_window, window_number};
      ADDR_SOLVED_TRIM: read_value = {last_valid, last_rejected, 6'd0, last_frac, 4'd0, last_int};
      ADDR_POSITION: read_value[23:0] = own_position;
      ADDR_COUNTERS: read_value = {timeout_count, dropped_count};
      ADDR_TABLE_ADDR: read_value = ind_addr;
      default: read_value = 32'd0;
    endcase
  end

  assign ind_addr = {7'd0, table_select, 5'd0, table_chip, 3'd0, table_bank, 2'd0, table_bin};

  // acknowledge, with TABLE_DATA waiting for the indirect read
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (table_read) begin
        busy <= 1'b1;
      end else if (ind_ack) begin
        busy <= 1'b0;
      end
      ack <= (start & ~table_read) | (busy & ind_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= 32'd0;
    end else if (busy && ind_ack) begin
      rdata <= ind_data;
    end else if (start && !table_read) begin
      rdata <= we ? 32'd0 : read_value;
    end
  end

  assign ind_req = busy;

endmodule
