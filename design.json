{
  "top": "crieff_sd",
  "files": [
    "rtl/sd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sd_input.sv",
    "rtl/sd_vector_buffer.sv",
    "rtl/sd_factor_store.sv",
    "rtl/sd_config.sv",
    "rtl/sd_frame_control.sv",
    "rtl/sd_rotation.sv",
    "rtl/sd_list.sv",
    "rtl/sd_engine.sv",
    "rtl/sd_llr.sv",
    "rtl/sd_output.sv",
    "rtl/crieff_sd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_crieff_sd",
    "files": [
      "model/sd_model_pkg.sv",
      "tb/sd_stimulus_pkg.sv",
      "tb/tb_crieff_sd.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=settings +seed=2",
      "+test=r12_zero +seed=3",
      "+test=table +seed=4",
      "+test=late_factors +seed=5",
      "+test=framing +seed=6",
      "+test=edges +seed=7",
      "+test=radius_zero +seed=8",
      "+test=reset +seed=9",
      "+test=access_rate +seed=10",
      "+test=scan_clock +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
