module ila_stats_indirect (
  input  logic         clk,
  input  logic         rst,

  // register file
  input  logic         ind_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ind_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ind_ack,
  output logic [31:0]  ind_data,

  // bin tables, through the table port of the bank engine
  output logic         table_req,
  output logic         table_bank,
  output logic [7:0]   table_addr,
  input  logic         table_ack,
  input  logic         table_valid,
  input  logic [127:0] table_data,

  // peer window macros
  output logic         peer_req,
  output logic [2:0]   peer_chip,
  output logic [7:0]   peer_addr,
  input  logic         peer_grant,
  input  logic [31:0]  peer_data
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_DATA,
    PEER_SELECT,
    PEER_WAIT,
    PEER_DATA,
    HOLD
  } state_t;

  state_t state;

  logic [1:0] lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      table_req <= 1'b0;
      peer_req <= 1'b0;
      ind_ack <= 1'b0;
      ind_data <= '0;
    end else begin
      ind_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (ind_req) begin
            if (ind_addr[24]) begin
              state <= PEER_SELECT;
            end else begin
              table_req <= 1'b1;
              state <= TABLE_WAIT;
            end
          end
        end
        TABLE_WAIT: begin
          if (table_ack) begin
            table_req <= 1'b0;
            state <= TABLE_DATA;
          end
        end
        TABLE_DATA: begin
          if (table_valid) begin
            ind_data <= table_data[32*lane +: 32];
            ind_ack <= 1'b1;
            state <= HOLD;
          end
        end
        PEER_SELECT: begin
          // wait a cycle for the registered macro select.
          peer_req <= 1'b1;
          state <= PEER_WAIT;
        end
        PEER_WAIT: begin
          if (peer_grant) begin
            peer_req <= 1'b0;
            state <= PEER_DATA;
          end
        end
        PEER_DATA: begin
          ind_data <= peer_data;
          ind_ack <= 1'b1;
          state <= HOLD;
        end
        HOLD: begin
          // the register file drops its request at the edge that ends the acknowledge.
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && ind_req) begin
      table_bank <= ind_addr[12];
      table_addr <= ind_addr[9:2];
      lane <= ind_addr[1:0];
      peer_chip <= ind_addr[18:16];
      peer_addr <= ind_addr[7:0];
    end
  end

endmodule
