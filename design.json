{
  "top": "sccc_decoder",
  "files": [
    "rtl/sccc_sync.sv",
    "rtl/sccc_reset_sync.sv",
    "rtl/sccc_clock_gate.sv",
    "rtl/sccc_sram_512x64.sv",
    "rtl/sccc_sram_512x32.sv",
    "rtl/sccc_sram_256x64.sv",
    "rtl/sccc_sram_64x64.sv",
    "rtl/sccc_ahb_regs.sv",
    "rtl/sccc_sample_in.sv",
    "rtl/sccc_output.sv",
    "rtl/sccc_interleaver.sv",
    "rtl/sccc_tables_pkg.sv",
    "rtl/sccc_bmu.sv",
    "rtl/sccc_acs.sv",
    "rtl/sccc_acs_array.sv",
    "rtl/sccc_inner_llr.sv",
    "rtl/sccc_inner_siso.sv",
    "rtl/sccc_outer_siso.sv",
    "rtl/sccc_controller.sv",
    "rtl/sccc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sccc_tb",
    "files": [
      "tb/sccc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=noisy",
      "+test=backpressure +seed=1",
      "+test=drop",
      "+test=short",
      "+test=aba",
      "+test=enable",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sccc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sccc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
