module ila_bridge_reg_half (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    HOLD
  } state_t;

  state_t      state;
  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;
  logic        done_sync;
  logic        begin_access;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_pin <= reg_we;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  ila_sync #(.WIDTH(1), .STAGES(2)) u_done_sync (
    .clk(clk),
    .d(done),
    .q(done_sync)
  );

  // A new request waits for the core half's acknowledge to be low. After a
  // reset of this half alone, an acknowledge that was up falls within three
  // core cycles, well inside one reg_clk period, so no stale one can follow.
  assign begin_access = (state == IDLE) & req_pin & ~done_sync;

  // The held bus is loaded one cycle before the request level rises, so that
  // it is stable before the core half can see the level.
  always_ff @(posedge clk) begin
    if (begin_access) begin
      hold_we <= we_pin;
      hold_addr <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_access) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          request <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (done_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= done_rdata;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!req_pin && !done_sync) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
