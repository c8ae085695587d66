module ila_bridge_core_half (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        hold_we,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        done,
  output logic [31:0] done_rdata,

  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    QUIET,
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t     state;
  logic [4:0] quiet_count;
  logic       request_sync;
  logic       dropped;

  ila_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // held bus, taken once the synchronized request is up
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      core_we <= hold_we;
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUSY && core_ack) begin
      done_rdata <= core_rdata;
    end
  end

  // handshake
  // After a reset the half ignores the request level for 32 cycles (20 ns at
  // 625 ps, over three reg_clk periods). An acknowledge raised just before the reset
  // may still be seen by the reg_clk half, which then samples done_rdata, and
  // done_rdata must not change under it. By the end of the wait that sample
  // has been taken and its request has fallen, so the access is not repeated.
  // A request that falls while the register file is busy is finished without
  // an acknowledge, because the reg_clk half was reset and waits for none.
  // This holds even if a new request is up by then, since a slow TABLE_DATA
  // read can outlast a reset of the reg_clk half.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= QUIET;
      quiet_count <= 5'd0;
      core_req <= 1'b0;
      done <= 1'b0;
      dropped <= 1'b0;
    end else begin
      case (state)
        QUIET: begin
          quiet_count <= quiet_count + 5'd1;
          if (quiet_count == 5'd31) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            core_req <= 1'b1;
            dropped <= 1'b0;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (core_ack) begin
            core_req <= 1'b0;
            done <= request_sync & ~dropped;
            state <= (request_sync && !dropped) ? DONE : IDLE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            done <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
