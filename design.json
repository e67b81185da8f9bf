{
  "top": "lce_top",
  "files": [
    "rtl/lce_sync.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_sram_512x64.sv",
    "rtl/lce_apb_regs.sv",
    "rtl/lce_cdc_bridge.sv",
    "rtl/lce_line_store.sv",
    "rtl/lce_input.sv",
    "rtl/lce_predictor.sv",
    "rtl/lce_rice_lengths.sv",
    "rtl/lce_palette_match.sv",
    "rtl/lce_palette_history.sv",
    "rtl/lce_rice_codes.sv",
    "rtl/lce_code_builder.sv",
    "rtl/lce_code_merge.sv",
    "rtl/lce_engine.sv",
    "rtl/lce_packer.sv",
    "rtl/lce_rate_buffer.sv",
    "rtl/lce_crc32.sv",
    "rtl/lce_merger.sv",
    "rtl/lce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.936,
      "target_ns": 7.936
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_macro_pins_pkg.sv",
      "tb/lce_bench_if.sv",
      "tb/lce_tb_pkg.sv",
      "tb/lce_bench_pkg.sv",
      "tb/lce_harness.sv",
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_access",
      "+test=reset_min",
      "+test=backpressure",
      "+test=widths +wmin=128",
      "+test=back_to_back",
      "+test=edges",
      "+test=markers,palette",
      "+test=cases",
      "+test=random +seed=7",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lce_140.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
