{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/rxdsp_tables_pkg.sv",
    "rtl/tile_field.sv",
    "rtl/tile_mimo.sv",
    "rtl/tile_metric.sv",
    "rtl/tile_hold.sv",
    "rtl/tile_rotate.sv",
    "rtl/lane_tile.sv",
    "rtl/axi_port.sv",
    "rtl/reg_file.sv",
    "rtl/rxdsp.sv",
    "rtl/top_broadcast.sv",
    "rtl/top_count.sv",
    "rtl/top_egress.sv",
    "rtl/top_field_wrap.sv",
    "rtl/top_flow.sv",
    "rtl/top_half_sum.sv",
    "rtl/top_ingress.sv",
    "rtl/top_lane_sum.sv",
    "rtl/top_pair_sum.sv",
    "rtl/top_phase.sv",
    "rtl/top_regs.sv",
    "rtl/top_relay.sv",
    "rtl/top_reset.sv",
    "rtl/top_reset_region.sv",
    "rtl/top_window.sv",
    "rtl/window_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall_w4",
      "+test=stall_w16",
      "+test=window",
      "+test=axi_reset",
      "+test=ignore_ready",
      "+test=drift",
      "+test=taps",
      "+test=saturate",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxdsp_model.py",
  "macros": [
    "fakeregfile_32x46",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/rxdsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Implementation of a Digital Demodulator \"as a Whole\" of Coded Phase-Shift Keyed Signals",
      "Controllable Current and Voltage Power Sources"
    ]
  }
}
