{
  "top": "zeballos_cwe",
  "files": [
    "rtl/cwe_clock_gate.sv",
    "rtl/cwe_region_gate.sv",
    "rtl/cwe_sync.sv",
    "rtl/cwe_reset_sync.sv",
    "rtl/cwe_cdc_handshake.sv",
    "rtl/cwe_sram_64x64.sv",
    "rtl/cwe_sram_256x64.sv",
    "rtl/cwe_mbist_collar.sv",
    "rtl/cwe_mbist.sv",
    "rtl/cwe_ahb_regs.sv",
    "rtl/cwe_sample_port.sv",
    "rtl/cwe_stream_port.sv",
    "rtl/cwe_tile_store.sv",
    "rtl/cwe_operands.sv",
    "rtl/cwe_row_buffer.sv",
    "rtl/cwe_prefix_adder.sv",
    "rtl/cwe_combine_adder.sv",
    "rtl/cwe_magnitude.sv",
    "rtl/cwe_rsqrt.sv",
    "rtl/cwe_lane.sv",
    "rtl/cwe_pixel_norm.sv",
    "rtl/cwe_weight_port.sv",
    "rtl/cwe_region_control.sv",
    "rtl/cwe_sequencer.sv",
    "rtl/zeballos_cwe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zeballos_cwe_tb",
    "files": [
      "tb/zeballos_cwe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nominal +seed=1",
      "+test=low_noise+full_scale+zero_sensitivity+noise_spread +seed=1",
      "+test=pivot +seed=1",
      "+test=abort +seed=2",
      "+test=tlast +seed=3",
      "+test=resets +seed=4",
      "+test=bist +seed=1",
      "+test=resets +seed=5",
      "+test=prescan_in_pixels +seed=1",
      "+test=prescan_in_emit +seed=1",
      "+test=failed_pivot_stream+bist_kept_tiles+zero_norm_hresetn +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zeballos_cwe.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
