{
  "top": "nio_top",
  "files": [
    "build/refused/rtl/common/nio_pkg.sv",
    "build/refused/rtl/common/nio_clock_gate.sv",
    "build/refused/rtl/common/nio_clock_switch.sv",
    "build/refused/rtl/common/nio_march.sv",
    "build/refused/rtl/common/nio_reset_sync.sv",
    "build/refused/rtl/common/nio_sync2.sv",
    "build/refused/rtl/common/nio_toggle_sync.sv",
    "build/refused/rtl/slice/nio_cache_bank.sv",
    "build/refused/rtl/slice/nio_pb_port.sv",
    "build/refused/rtl/slice/nio_repair_load.sv",
    "build/refused/rtl/slice/nio_repair_map.sv",
    "build/refused/rtl/slice/nio_skip_read.sv",
    "build/refused/rtl/slice/nio_skip_write.sv",
    "build/refused/rtl/slice/nio_slice.sv",
    "build/refused/rtl/slice/nio_slice_ctrl.sv",
    "build/refused/rtl/io/nio_fifo_bank.sv",
    "build/refused/rtl/io/nio_io.sv",
    "build/refused/rtl/io/nio_io_event.sv",
    "build/refused/rtl/io/nio_io_flush.sv",
    "build/refused/rtl/io/nio_io_gearbox.sv",
    "build/refused/rtl/io/nio_io_mbist.sv",
    "build/refused/rtl/io/nio_io_rd_core.sv",
    "build/refused/rtl/io/nio_io_rx.sv",
    "build/refused/rtl/io/nio_io_tx.sv",
    "build/refused/rtl/io/nio_io_wr_core.sv",
    "build/refused/rtl/top/nio_ahb_regs.sv",
    "build/refused/rtl/top/nio_crossbar.sv",
    "build/refused/rtl/top/nio_mbist_manager.sv",
    "build/refused/rtl/top/nio_revision.sv",
    "build/refused/rtl/top/nio_sequencer.sv",
    "build/refused/rtl/top/nio_spine_station.sv",
    "build/refused/rtl/top/nio_test_clock_select.sv",
    "build/refused/rtl/top/nio_top.sv"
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
    },
    {
      "port": "ahb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    },
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nio_tb",
    "files": [
      "models/nio_macro_fault_pkg.sv",
      "build/refused/tb/nio_tb_pkg.sv",
      "build/refused/tb/nio_model_pkg.sv",
      "build/refused/tb/nio_tb_page_buffer.sv",
      "build/refused/tb/nio_tb_phy.sv",
      "build/refused/tb/nio_tb_ahb.sv",
      "build/refused/tb/nio_tb.sv"
    ],
    "inc": [],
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
      "+test=refused"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/refused/tb/nio_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "nio_slice",
    "nio_io"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/refused/config.mk",
    "sdc": [
      "constraints/nio_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
