{
  "top": "flumendosa",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/segment_ram.sv",
    "rtl/staging_ram.sv",
    "rtl/ingress_aligner.sv",
    "rtl/format_decoder.sv",
    "rtl/scatter_network.sv",
    "rtl/staging_banks.sv",
    "rtl/recompressor.sv",
    "rtl/reg_port.sv",
    "rtl/flumendosa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "flumendosa_tb",
    "files": [
      "tb/flumendosa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring_full",
      "+test=core_reset",
      "+test=reg_crossing",
      "+test=malformed",
      "+test=spanning",
      "+test=reset_edges",
      "+test=min_reset",
      "+test=read_latency",
      "+test=stress",
      "+test=early_close",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flumendosa_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
