{
  "top": "rv40_recon",
  "files": [
    "rtl/rv40_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/apb_registers.sv",
    "rtl/mb_sequencer.sv",
    "rtl/syntax_input.sv",
    "rtl/reference_input.sv",
    "rtl/transform_butterfly.sv",
    "rtl/inverse_transform.sv",
    "rtl/interp_six_tap.sv",
    "rtl/interp_luma.sv",
    "rtl/interp_chroma.sv",
    "rtl/interp_output.sv",
    "rtl/interpolator.sv",
    "rtl/intra_luma4x4.sv",
    "rtl/intra_whole.sv",
    "rtl/intra_predictor.sv",
    "rtl/reconstruct.sv",
    "rtl/deblock_gated_register.sv",
    "rtl/deblock_qp_table.sv",
    "rtl/deblock_edge_filter.sv",
    "rtl/deblock_step_decoder.sv",
    "rtl/deblocking_filter.sv",
    "rtl/pixel_output.sv",
    "rtl/rv40_recon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rv40_recon_tb",
    "files": [
      "tb/rv40_recon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=intra",
      "+test=inter",
      "+test=bidir",
      "+test=wide",
      "+test=stall",
      "+test=apb",
      "+test=malformed",
      "+test=size_error",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/picture.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rv40_recon_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
