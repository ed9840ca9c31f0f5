{
  "top": "lsu",
  "files": [
    "rtl/lsu_ecc_pkg.sv",
    "rtl/lsu_ecc_enc.sv",
    "rtl/lsu_ecc_dec.sv",
    "rtl/lsu_sram_256x48.sv",
    "rtl/lsu_sram_64x64.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_reset_sync.sv",
    "rtl/lsu_store_buffer.sv",
    "rtl/lsu_data_array.sv",
    "rtl/lsu_tag_array.sv",
    "rtl/lsu_tcm.sv",
    "rtl/lsu_pipe.sv",
    "rtl/lsu_lockstep.sv",
    "rtl/lsu_shadow_resp.sv",
    "rtl/lsu_miss.sv",
    "rtl/lsu_axi_master.sv",
    "rtl/lsu_bg_check.sv",
    "rtl/lsu_apb_regs.sv",
    "rtl/lsu_fault.sv",
    "rtl/lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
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
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "model/lsu_ref_pkg.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "defines": [
      "LSU_TCM_PIN_SKEW=0.3"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lockstep +seed=3",
      "+test=axi_errors +seed=4",
      "+test=ecc +seed=5",
      "+test=tcm +seed=6",
      "+test=apb +seed=7",
      "+test=bgcheck +seed=8",
      "+test=reset +seed=9",
      "+test=reset_cdc +seed=10",
      "+test=cases +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsu_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Quick Error Detection Tests with Fast Runtimes for Effective Post-Silicon Validation and Debug, Section 2.4"
    ]
  }
}
