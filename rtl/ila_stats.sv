module ila_stats #(
  // the engine does not depend on LAGS.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LAGS = 48
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  // configuration
  input  logic              link_enable,
  input  logic [2:0]        chip_number,
  input  logic [2:0]        chip_count_m1,
  input  logic [31:0]       timeout,

  // correlator banks
  input  logic [1:0]        bank_full,
  input  logic [1:0][14:0]  bank_lag_base,
  output logic [1:0]        bank_release,
  output logic              tbl_rd_req,
  output logic              tbl_rd_bank,
  output logic [7:0]        tbl_rd_addr,
  input  logic              tbl_rd_ack,
  input  logic [127:0]      tbl_rd_data,
  input  logic              tbl_rd_valid,

  // peer links
  input  logic [63:0]       peer_rx_data,
  input  logic              peer_rx_valid,
  input  logic              peer_rx_last,
  output logic              peer_rx_ready,
  output logic [63:0]       peer_tx_data,
  output logic              peer_tx_valid,
  output logic              peer_tx_last,
  input  logic              peer_tx_ready,

  // solver results
  output logic              solved_valid,
  output logic [15:0]       solved_window,
  output logic [11:0]       solved_int,
  output logic [7:0]        solved_frac,
  output logic              solved_rejected,
  output logic              solved_timed_out,
  output logic [15:0]       window_number,
  output logic [23:0]       own_position,
  output logic              frame_dropped,

  // indirect reads
  input  logic              ind_req,
  input  logic [31:0]       ind_addr,
  output logic              ind_ack,
  output logic [31:0]       ind_data
);

  // bank engine
  logic         engine_clk;
  logic         engine_enable;
  logic         bank_clock_enable;
  logic         table_req;
  logic         table_bank;
  logic [7:0]   table_addr;
  logic         table_ack;
  logic         table_valid;
  logic         own_slot_free;
  logic         own_write;
  logic [7:0]   own_addr;
  logic [31:0]  own_data;
  logic         own_ready;
  logic         own_taken;
  logic [9:0]   own_start;

  // receiver
  logic [7:0]   slot_free;
  logic         rx_claim;
  logic         rx_release;
  logic         rx_store;
  logic [2:0]   rx_chip;
  logic [2:0]   rx_hop;
  logic [15:0]  rx_window;
  logic [23:0]  rx_position;
  logic [9:0]   rx_start;
  logic         rx_write;
  logic [7:0]   rx_addr;
  logic [31:0]  rx_data;

  // transmitter
  logic         send_valid;
  logic [2:0]   send_chip;
  logic [2:0]   send_hop;
  logic [15:0]  send_window;
  logic [23:0]  send_position;
  logic [9:0]   send_start;
  logic         send_take;
  logic         send_done;
  logic         send_withdraw;
  logic         send_older;
  logic [2:0]   tx_chip;
  logic         tx_read;
  logic [7:0]   tx_addr;
  logic [31:0]  tx_data;

  // solver
  logic         solve_start;
  logic [2:0]   solve_chip;
  logic [23:0]  solve_position;
  logic         solve_done;
  logic [11:0]  solve_int;
  logic [7:0]   solve_frac;
  logic         solve_rejected;

  // indirect peer reads
  logic         peer_req;
  logic [2:0]   peer_chip;
  logic [7:0]   peer_addr;
  logic         peer_grant;
  logic [31:0]  peer_data;

  // peer window macros
  logic [7:0]       macro_en;
  logic [7:0]       macro_we;
  logic [7:0][7:0]  macro_addr;
  logic [7:0][31:0] macro_wdata;
  logic [7:0][31:0] macro_rdata;
  logic [7:0]       own_select;
  logic [7:0]       rx_select;
  logic [7:0]       tx_select;
  logic [7:0]       peer_select;
  logic [7:0]       own_hit;
  logic [7:0]       rx_hit;
  logic [7:0]       tx_hit;
  logic [7:0]       engine_use;

  // engine clock, stopped between banks
  assign engine_enable = rst || bank_clock_enable;

  ila_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_en(test_en),
    .gclk(engine_clk)
  );

  ila_stats_bank u_bank (
    .clk(engine_clk),
    .rst(rst),
    .bank_full(bank_full),
    .bank_lag_base(bank_lag_base),
    .bank_release(bank_release),
    .tbl_rd_req(tbl_rd_req),
    .tbl_rd_bank(tbl_rd_bank),
    .tbl_rd_addr(tbl_rd_addr),
    .tbl_rd_ack(tbl_rd_ack),
    .tbl_rd_data(tbl_rd_data),
    .tbl_rd_valid(tbl_rd_valid),
    .ind_table_req(table_req),
    .ind_table_bank(table_bank),
    .ind_table_addr(table_addr),
    .ind_table_ack(table_ack),
    .ind_table_valid(table_valid),
    .own_slot_free(own_slot_free),
    .window_write(own_write),
    .window_addr(own_addr),
    .window_data(own_data),
    .own_ready(own_ready),
    .own_taken(own_taken),
    .own_position(own_position),
    .own_start(own_start),
    .clock_enable(bank_clock_enable)
  );

  ila_stats_rx u_rx (
    .clk(clk),
    .rst(rst),
    .link_enable(link_enable),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .timeout(timeout),
    .peer_rx_data(peer_rx_data),
    .peer_rx_valid(peer_rx_valid),
    .peer_rx_last(peer_rx_last),
    .peer_rx_ready(peer_rx_ready),
    .slot_free(slot_free),
    .claim(rx_claim),
    .release_slot(rx_release),
    .store(rx_store),
    .frame_chip(rx_chip),
    .frame_hop(rx_hop),
    .frame_window(rx_window),
    .frame_position(rx_position),
    .frame_start(rx_start),
    .frame_dropped(frame_dropped),
    .window_write(rx_write),
    .window_addr(rx_addr),
    .window_data(rx_data)
  );

  ila_stats_tx u_tx (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .link_enable(link_enable),
    .timeout(timeout),
    .send_valid(send_valid),
    .send_chip(send_chip),
    .send_hop(send_hop),
    .send_window(send_window),
    .send_position(send_position),
    .send_start(send_start),
    .send_take(send_take),
    .send_done(send_done),
    .send_withdraw(send_withdraw),
    .frame_chip(tx_chip),
    .send_older(send_older),
    .window_read(tx_read),
    .window_addr(tx_addr),
    .window_data(tx_data),
    .peer_tx_data(peer_tx_data),
    .peer_tx_valid(peer_tx_valid),
    .peer_tx_last(peer_tx_last),
    .peer_tx_ready(peer_tx_ready)
  );

  ila_stats_slots u_slots (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .chip_number(chip_number),
    .chip_count_m1(chip_count_m1),
    .timeout(timeout),
    .own_ready(own_ready),
    .own_position(own_position),
    .own_start(own_start),
    .own_taken(own_taken),
    .own_slot_free(own_slot_free),
    .slot_free(slot_free),
    .claim(rx_claim),
    .release_slot(rx_release),
    .store(rx_store),
    .frame_chip(rx_chip),
    .frame_hop(rx_hop),
    .frame_window(rx_window),
    .frame_position(rx_position),
    .frame_start(rx_start),
    .send_valid(send_valid),
    .send_chip(send_chip),
    .send_hop(send_hop),
    .send_window(send_window),
    .send_position(send_position),
    .send_start(send_start),
    .send_take(send_take),
    .send_done(send_done),
    .send_withdraw(send_withdraw),
    .sending_chip(tx_chip),
    .send_older(send_older),
    .solve_start(solve_start),
    .solve_chip(solve_chip),
    .solve_position(solve_position),
    .solve_done(solve_done),
    .solve_int(solve_int),
    .solve_frac(solve_frac),
    .solve_rejected(solve_rejected),
    .solved_valid(solved_valid),
    .solved_window(solved_window),
    .solved_int(solved_int),
    .solved_frac(solved_frac),
    .solved_rejected(solved_rejected),
    .solved_timed_out(solved_timed_out),
    .window_number(window_number)
  );

  ila_stats_solver u_solver (
    .clk(clk),
    .rst(rst),
    .start(solve_start),
    .chip_count_m1(chip_count_m1),
    .chip_number(chip_number),
    .read_chip(solve_chip),
    .read_position(solve_position),
    .done(solve_done),
    .trim_int(solve_int),
    .trim_frac(solve_frac),
    .rejected(solve_rejected)
  );

  ila_stats_indirect u_indirect (
    .clk(clk),
    .rst(rst),
    .ind_req(ind_req),
    .ind_addr(ind_addr),
    .ind_ack(ind_ack),
    .ind_data(ind_data),
    .table_req(table_req),
    .table_bank(table_bank),
    .table_addr(table_addr),
    .table_ack(table_ack),
    .table_valid(table_valid),
    .table_data(tbl_rd_data),
    .peer_req(peer_req),
    .peer_chip(peer_chip),
    .peer_addr(peer_addr),
    .peer_grant(peer_grant),
    .peer_data(peer_data)
  );

  // macro selects
  // these are registered, because the chip numbers behind them hold for a frame or longer.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      own_select[m] <= (chip_number == 3'(m));
      rx_select[m] <= (rx_chip == 3'(m));
      tx_select[m] <= (tx_chip == 3'(m));
      peer_select[m] <= (peer_chip == 3'(m));
    end
  end

  // peer window ports
  assign own_hit = own_select & {8{own_write}};
  assign rx_hit = rx_select & {8{rx_write}};
  assign tx_hit = tx_select & {8{tx_read}};
  assign engine_use = own_hit | rx_hit | tx_hit;

  // at most one engine uses a macro in a cycle, because a slot is written only while free and read only while held.
  // an indirect read takes a cycle in which no engine uses the macro.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_en[m] = engine_use[m] || (peer_req && peer_select[m]);
      macro_we[m] = own_hit[m] || rx_hit[m];
      macro_addr[m] = ({8{own_hit[m]}} & own_addr)
                    | ({8{rx_hit[m]}} & rx_addr)
                    | ({8{tx_hit[m]}} & tx_addr)
                    | ({8{!engine_use[m]}} & peer_addr);
      macro_wdata[m] = own_hit[m] ? own_data : rx_data;
    end
  end

  assign peer_grant = peer_req && ((engine_use & peer_select) == 8'd0);
  assign peer_data = macro_rdata[peer_chip];
  assign tx_data = macro_rdata[tx_chip];

  for (genvar m = 0; m < 8; m++) begin : g_window
    ila_ram_1rw_256x32 u_window (
      .clk(clk),
      .test_en(test_en),
      .en(macro_en[m]),
      .wr_en(macro_we[m]),
      .addr(macro_addr[m]),
      .wr_data(macro_wdata[m]),
      .rd_data(macro_rdata[m])
    );
  end

endmodule
