{
  "top": "srch",
  "files": [
    "rtl/srch_pkg.sv",
    "rtl/srch.sv",
    "rtl/srch_capture.sv",
    "rtl/srch_clock_gate.sv",
    "rtl/srch_codegen.sv",
    "rtl/srch_corr.sv",
    "rtl/srch_corr_array.sv",
    "rtl/srch_delay_line.sv",
    "rtl/srch_dsp_tx.sv",
    "rtl/srch_ecio.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_parser.sv",
    "rtl/srch_rank.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_seq.sv",
    "rtl/srch_snapshot.sv",
    "rtl/srch_sram_512x32.sv",
    "rtl/srch_sram_512x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "srch_tb",
    "files": [
      "model/srch_model.sv",
      "tb/srch_tb.sv"
    ],
    "inc": [],
    "defines": {
      "FROZEN_RELEASE": 1
    },
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=reset",
      "+test=cells",
      "+test=window",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep",
      "+test=resync",
      "+test=profile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srch_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
