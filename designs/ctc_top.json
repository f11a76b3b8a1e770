{
  "top": "ctc_top",
  "files": [
    "rtl/ctc_pkg.sv",
    "rtl/ctc_a_stage.sv",
    "rtl/ctc_b_stage.sv",
    "rtl/ctc_buffer.sv",
    "rtl/ctc_clk_reset.sv",
    "rtl/ctc_clock_gate.sv",
    "rtl/ctc_csr_port.sv",
    "rtl/ctc_feeder.sv",
    "rtl/ctc_load_port.sv",
    "rtl/ctc_presum.sv",
    "rtl/ctc_reset_decode.sv",
    "rtl/ctc_registers.sv",
    "rtl/ctc_result_path.sv",
    "rtl/ctc_sequencer.sv",
    "rtl/ctc_sram_256x128.sv",
    "rtl/ctc_sram_256x64.sv",
    "rtl/ctc_sync.sv",
    "rtl/ctc_tile.sv",
    "rtl/ctc_tile_accumulate.sv",
    "rtl/ctc_tile_align.sv",
    "rtl/ctc_tile_drain.sv",
    "rtl/ctc_tile_exponent.sv",
    "rtl/ctc_tile_lane.sv",
    "rtl/ctc_tile_multiplier.sv",
    "rtl/ctc_tile_tree.sv",
    "rtl/ctc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ctc_top_tb",
    "files": [
      "tb/ctc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=specials",
      "+test=shapes",
      "+test=k4",
      "+test=k32",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=power_up_cfg_idle",
      "+test=backpressure",
      "+test=bank_hazards",
      "+test=order",
      "+test=loader_rule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ctc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctc_top/config.mk",
    "sdc": [
      "constraints/ctc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
