{
  "top": "utx",
  "files": [
    "rtl/utx_sync2.v",
    "rtl/utx_reset_sync.v",
    "rtl/utx_clock_gate.v",
    "rtl/utx_macro_clock_gate.v",
    "rtl/utx_clock_mux.v",
    "rtl/utx_event_sync.v",
    "rtl/utx_revision_tie.v",
    "rtl/utx_ahb_regs.v",
    "rtl/utx_core_regs.v",
    "rtl/utx_acc_ram.v",
    "rtl/utx_enc_acc_port.v",
    "rtl/utx_enc_column.v",
    "rtl/utx_enc_control.v",
    "rtl/utx_enc_rmw.v",
    "rtl/utx_enc_rotator.v",
    "rtl/utx_enc_sched.v",
    "rtl/utx_enc_table.v",
    "rtl/utx_table_ram.v",
    "rtl/utx_encoder.v",
    "rtl/utx_buffer_ctrl.v",
    "rtl/utx_env_queue.v",
    "rtl/utx_grant_capacity.v",
    "rtl/utx_grant_sched.v",
    "rtl/utx_idle_del.v",
    "rtl/utx_packer.v",
    "rtl/utx_splitter.v",
    "rtl/utx_stage_ram.v",
    "rtl/utx_stage_port.v",
    "rtl/utx_timebase.v",
    "rtl/utx_ingress.v",
    "rtl/utx_async_fifo.v",
    "rtl/utx_framer.v",
    "rtl/utx_gearbox.v",
    "rtl/utx_scrambler.v",
    "rtl/utx_lane_path.v",
    "rtl/utx_occ.v",
    "rtl/utx_wake.v",
    "rtl/utx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "pma_clk",
      "period_ns": 1.241212,
      "target_ns": 1.241212
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pma_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "utx_tb",
    "files": [
      "tb/utx_tb_pkg.sv",
      "tb/utx_tb_ahb.sv",
      "tb/utx_tb_mac.sv",
      "tb/utx_tb_grant.sv",
      "tb/utx_tb_lane.sv",
      "tb/utx_tb_rx.sv",
      "tb/utx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=short_bursts",
      "+test=overlap",
      "+test=wake",
      "+test=core_reset",
      "+test=pma_reset",
      "+test=ahb_reset",
      "+test=table",
      "+test=grant_errors",
      "+test=line_rate",
      "+test=capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
