{
  "top": "fex",
  "files": [
    "rtl/fex_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_record.sv",
    "rtl/sram_state.sv",
    "rtl/sram_wheel.sv",
    "rtl/sram_export.sv",
    "rtl/bank_hazard.sv",
    "rtl/bank.sv",
    "rtl/bank_queue.sv",
    "rtl/ingress.sv",
    "rtl/release_port.sv",
    "rtl/wheel.sv",
    "rtl/sweeper.sv",
    "rtl/export_queue.sv",
    "rtl/export_stream.sv",
    "rtl/ahb_slave.sv",
    "rtl/core_registers.sv",
    "rtl/fex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fex_tb",
    "files": [
      "model/fex_model.sv",
      "tb/fex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merges",
      "+test=release",
      "+test=reuse",
      "+test=skewed",
      "+test=wheel",
      "+test=profiles",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fex_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
