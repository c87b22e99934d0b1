{
  "top": "thurso_spm",
  "files": [
    "rtl/spm_sync.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_sram_512x32.sv",
    "rtl/spm_sram_256x64.sv",
    "rtl/spm_sram_256x32.sv",
    "rtl/spm_ring.sv",
    "rtl/spm_regs.sv",
    "rtl/spm_refill.sv",
    "rtl/spm_control.sv",
    "rtl/spm_passthrough.sv",
    "rtl/spm_frame.sv",
    "rtl/spm_eddy.sv",
    "rtl/spm_slice_phase.sv",
    "rtl/spm_phasor.sv",
    "rtl/spm_lane.sv",
    "rtl/thurso_spm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thurso_spm_tb",
    "files": [
      "tb/thurso_spm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=group",
      "+test=reset_ring",
      "+test=reset_core",
      "+test=refill_reset",
      "+test=reset_window",
      "+test=passthrough,ring_timing,freq,registers,scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/thurso_spm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
