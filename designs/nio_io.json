{
  "top": "nio_io",
  "files": [
    "rtl/common/nio_pkg.sv",
    "rtl/common/nio_clock_gate.sv",
    "rtl/common/nio_clock_switch.sv",
    "rtl/common/nio_march.sv",
    "rtl/common/nio_reset_sync.sv",
    "rtl/common/nio_sync2.sv",
    "rtl/common/nio_toggle_sync.sv",
    "rtl/io/nio_fifo_bank.sv",
    "rtl/io/nio_io.sv",
    "rtl/io/nio_io_event.sv",
    "rtl/io/nio_io_flush.sv",
    "rtl/io/nio_io_gearbox.sv",
    "rtl/io/nio_io_mbist.sv",
    "rtl/io/nio_io_rd_core.sv",
    "rtl/io/nio_io_rx.sv",
    "rtl/io/nio_io_tx.sv",
    "rtl/io/nio_io_wr_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "wstb_clk",
      "period_ns": 2.2222,
      "target_ns": 2.2222
    },
    {
      "port": "rden_clk",
      "period_ns": 2.2222,
      "target_ns": 2.2222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wstb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rden_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nio_tb",
    "files": [
      "rtl/slice/nio_cache_bank.sv",
      "rtl/slice/nio_pb_port.sv",
      "rtl/slice/nio_repair_load.sv",
      "rtl/slice/nio_repair_map.sv",
      "rtl/slice/nio_skip_read.sv",
      "rtl/slice/nio_skip_write.sv",
      "rtl/slice/nio_slice.sv",
      "rtl/slice/nio_slice_ctrl.sv",
      "rtl/top/nio_ahb_regs.sv",
      "rtl/top/nio_crossbar.sv",
      "rtl/top/nio_mbist_manager.sv",
      "rtl/top/nio_revision.sv",
      "rtl/top/nio_sequencer.sv",
      "rtl/top/nio_spine_station.sv",
      "rtl/top/nio_test_clock_select.sv",
      "rtl/top/nio_top.sv",
      "models/nio_macro_fault_pkg.sv",
      "models/nio_select_cells.v",
      "tb/nio_tb_pkg.sv",
      "tb/nio_model_pkg.sv",
      "tb/nio_tb_page_buffer.sv",
      "tb/nio_tb_phy.sv",
      "tb/nio_tb_ahb.sv",
      "tb/nio_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=ends",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=training",
      "+test=repair",
      "+test=errors",
      "+test=ports",
      "+test=ports_io"
    ],
    "instance": "dut.u_io"
  },
  "spec": "doc/plan.rst",
  "model": "tb/nio_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nio_io/config.mk",
    "sdc": [
      "constraints/nio_io/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
