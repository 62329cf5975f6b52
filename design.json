{
  "top": "aoa",
  "files": [
    "rtl/aoa_pkg.sv",
    "rtl/aoa.sv",
    "rtl/aoa_accumulator.sv",
    "rtl/aoa_calib.sv",
    "rtl/aoa_clock_gate.sv",
    "rtl/aoa_cordic.sv",
    "rtl/aoa_cov_bank.sv",
    "rtl/aoa_cov_sched.sv",
    "rtl/aoa_eig_store.sv",
    "rtl/aoa_jacobi.sv",
    "rtl/aoa_jacobi_matrix.sv",
    "rtl/aoa_jacobi_multiplier.sv",
    "rtl/aoa_jacobi_sort.sv",
    "rtl/aoa_mac_lane.sv",
    "rtl/aoa_music.sv",
    "rtl/aoa_music_peaks.sv",
    "rtl/aoa_music_power.sv",
    "rtl/aoa_reg_core.sv",
    "rtl/aoa_regport.sv",
    "rtl/aoa_reset_sync.sv",
    "rtl/aoa_rpt_out.sv",
    "rtl/aoa_snap_in.sv",
    "rtl/aoa_sram_1024x64.sv",
    "rtl/aoa_sram_256x32.sv",
    "rtl/aoa_sram_512x64.sv",
    "rtl/aoa_sram_64x64.sv",
    "rtl/aoa_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "aoa_tb",
    "files": [
      "tb/aoa_tb_pkg.sv",
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +domain=core +seed=1",
      "+test=resets +domain=port +seed=2",
      "+test=resets +domain=both +seed=3",
      "+test=gaps",
      "+test=halving",
      "+test=handover +seed=4",
      "+test=search",
      "+test=fullscale",
      "+test=backpressure",
      "+test=limits",
      "+test=calhold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aoa_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/aoa_func.sdc"
    ]
  },
  "goal": {
    "figure": "snapshot_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
