package ila_pkg;

  // sizes
  localparam int SAMPLES = 8;
  localparam int SAMPLE_BITS = 16;
  localparam int OBS_BITS = 12;
  localparam int TRIM_INT_BITS = 12;
  localparam int TRIM_FRAC_BITS = 8;
  localparam int LAG_BITS = 15;
  localparam int LAG_BASE_MAX = 31680;
  localparam int BINS = 1024;
  localparam int WINDOW_BINS = 256;
  localparam int ACC_BITS = 40;
  localparam int BIN_BITS = 32;
  localparam int INT_LENGTH_MIN = 64;
  localparam int POSITION_BITS = 24;
  localparam int WINDOW_NUMBER_BITS = 16;

  // observation to tile 0, and reference read latency, in core cycles
  localparam int OBS_DELAY = 8;
  localparam int REF_LATENCY = 4;

  // ternary sample code: {nonzero, negative}
  localparam logic [1:0] TERN_ZERO = 2'b00;
  localparam logic [1:0] TERN_POS = 2'b10;
  localparam logic [1:0] TERN_NEG = 2'b11;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_CHIP = 16'h0008;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_LAG_BASE = 16'h0010;
  localparam logic [15:0] ADDR_INT_LENGTH = 16'h0014;
  localparam logic [15:0] ADDR_SCALE = 16'h0018;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h001C;
  localparam logic [15:0] ADDR_TRIM = 16'h0020;
  localparam logic [15:0] ADDR_ARM = 16'h0024;
  localparam logic [15:0] ADDR_ACTIVE_TRIM = 16'h0028;
  localparam logic [15:0] ADDR_STATUS = 16'h002C;
  localparam logic [15:0] ADDR_WINDOW = 16'h0030;
  localparam logic [15:0] ADDR_SOLVED_TRIM = 16'h0034;
  localparam logic [15:0] ADDR_POSITION = 16'h0038;
  localparam logic [15:0] ADDR_COUNTERS = 16'h003C;
  localparam logic [15:0] ADDR_TABLE_ADDR = 16'h0040;
  localparam logic [15:0] ADDR_TABLE_DATA = 16'h0044;

  localparam logic [31:0] ID_VALUE = 32'h1A11_0003;

  // reset values
  localparam logic [2:0] CHIP_COUNT_M1_RESET = 3'd0;
  localparam logic [14:0] THRESHOLD_RESET = 15'd1024;
  localparam logic [23:0] INT_LENGTH_RESET = 24'd1024;
  localparam logic [31:0] TIMEOUT_RESET = 32'd1048576;

  // status bits
  localparam int STATUS_FILLED = 0;
  localparam int STATUS_WINDOW_BUSY = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_ARMED = 3;
  localparam int STATUS_TIMEOUT = 8;
  localparam int STATUS_REJECTED = 9;
  localparam int STATUS_DROPPED = 10;

  // counter clear bits
  localparam int COUNTERS_CLEAR_DROPPED = 0;
  localparam int COUNTERS_CLEAR_TIMEOUT = 16;

endpackage
