{
  "top": "cqe",
  "files": [
    "rtl/cqe_pkg.sv",
    "rtl/cqe_async_fifo.sv",
    "rtl/cqe_backend.sv",
    "rtl/cqe_clock_gate.sv",
    "rtl/cqe_clock_mux.sv",
    "rtl/cqe_clocks.sv",
    "rtl/cqe_complete.sv",
    "rtl/cqe_context.sv",
    "rtl/cqe_mode.sv",
    "rtl/cqe_nvme.sv",
    "rtl/cqe_order.sv",
    "rtl/cqe_pointer.sv",
    "rtl/cqe_ram_256x64.sv",
    "rtl/cqe_ram_rf128x64.sv",
    "rtl/cqe_ram_rf64x64.sv",
    "rtl/cqe_regs.sv",
    "rtl/cqe_reset_sync.sv",
    "rtl/cqe_sd.sv",
    "rtl/cqe_sd_cmd.sv",
    "rtl/cqe_sd_dat.sv",
    "rtl/cqe_sdlink.sv",
    "rtl/cqe_sync.sv",
    "rtl/cqe_tx_gate.sv",
    "rtl/sdphy.sv",
    "rtl/cqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "sd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqe_tb",
    "files": [
      "tb/sd_host_pkg.sv",
      "tb/cqe_ref_model.sv",
      "tb/cqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=overlap",
      "+test=table_full",
      "+test=sd_queue",
      "+test=sd_errors",
      "+test=mode_switch",
      "+test=abort",
      "+test=backpressure",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cqe_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "sdphy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cqe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_task_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}