{
  "top": "ventnor_ila",
  "files": [
    "rtl/ila_pkg.sv",
    "rtl/ila_bridge_core_half.sv",
    "rtl/ila_bridge_reg_half.sv",
    "rtl/ila_clock_gate.sv",
    "rtl/ila_corr_lag.sv",
    "rtl/ila_corr_pass.sv",
    "rtl/ila_corr_tables.sv",
    "rtl/ila_corr_tile.sv",
    "rtl/ila_corr_writer.sv",
    "rtl/ila_correlator.sv",
    "rtl/ila_count_reached.sv",
    "rtl/ila_hist_memory.sv",
    "rtl/ila_hist_quantizer.sv",
    "rtl/ila_hist_reader.sv",
    "rtl/ila_history.sv",
    "rtl/ila_ram_1r1w_128x64.sv",
    "rtl/ila_ram_1rw_256x32.sv",
    "rtl/ila_reg_bridge.sv",
    "rtl/ila_regs.sv",
    "rtl/ila_reset_sync.sv",
    "rtl/ila_stats.sv",
    "rtl/ila_stats_bank.sv",
    "rtl/ila_stats_divider.sv",
    "rtl/ila_stats_indirect.sv",
    "rtl/ila_stats_rx.sv",
    "rtl/ila_stats_slots.sv",
    "rtl/ila_stats_solver.sv",
    "rtl/ila_stats_tx.sv",
    "rtl/ila_sync.sv",
    "rtl/ila_trim_address.sv",
    "rtl/ila_trim_buffer.sv",
    "rtl/ila_trim_control.sv",
    "rtl/ila_trim_csa.sv",
    "rtl/ila_trim_interpolator.sv",
    "rtl/ila_trim_path.sv",
    "rtl/ila_trim_rotator.sv",
    "rtl/ila_trim_tree.sv",
    "rtl/ventnor_ila.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ventnor_ila_tb",
    "files": [
      "tb/models/AO22x1_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ila_tb_pkg.sv",
      "tb/ila_tb_host.sv",
      "tb/ila_tb_peer.sv",
      "tb/ventnor_ila_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trims",
      "+test=window",
      "+test=solver",
      "+test=ring1",
      "+test=ring3",
      "+test=ring8",
      "+test=frames",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ila_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ventnor_ila_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
