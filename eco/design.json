{
  "top": "frla",
  "files": [
    "rtl/frla_pkg.sv",
    "rtl/frla_sync.sv",
    "rtl/frla_reset_sync.sv",
    "rtl/frla_clock_gate.sv",
    "rtl/frla_sram_256x34.sv",
    "rtl/frla_sram_256x64.sv",
    "rtl/frla_sram_256x32.sv",
    "rtl/frla_sram_64x28.sv",
    "rtl/frla_lane_rx.sv",
    "rtl/frla_elastic_buffer.sv",
    "rtl/frla_decode.sv",
    "rtl/frla_rs_syndrome.sv",
    "rtl/frla_deskew.sv",
    "rtl/frla_rs_locator.sv",
    "rtl/frla_locator_pool.sv",
    "rtl/frla_lane_align.sv",
    "rtl/frla_merge.sv",
    "rtl/frla_repack.sv",
    "rtl/frla_tunnel_out.sv",
    "build/eco1/src/rtl/frla_config.sv",
    "rtl/frla_passthrough.sv",
    "rtl/frla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.0,
      "target_ns": 3.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frla_tb",
    "files": [
      "build/eco1/src/tb/frla_model.sv",
      "build/eco1/src/tb/frla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=three_lane",
      "+test=fec",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=lane_stop",
      "+test=backpressure",
      "+test=config",
      "+test=island",
      "+test=framing",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/frla_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frla_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frl_chars_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}