{
  "top": "drx_top",
  "files": [
    "rtl/drx_clock_gate.sv",
    "rtl/drx_clock_mux.sv",
    "rtl/drx_reset_sync.sv",
    "rtl/drx_sync.sv",
    "rtl/drx_sram_1p_256x32.sv",
    "rtl/drx_sram_2p_256x32.sv",
    "rtl/drx_sram_2p_512x32.sv",
    "rtl/drx_adc_capture.sv",
    "rtl/drx_nco.sv",
    "rtl/drx_mixer.sv",
    "rtl/drx_cic.sv",
    "rtl/drx_fir.sv",
    "rtl/drx_compress.sv",
    "rtl/drx_rx.sv",
    "rtl/drx_clock_gen.sv",
    "rtl/drx_reset_ctrl.sv",
    "rtl/drx_psum_add.sv",
    "rtl/drx_link_queue.sv",
    "rtl/drx_covariance.sv",
    "rtl/drx_track_multiplier.sv",
    "rtl/drx_track_rsqrt.sv",
    "rtl/drx_tracker.sv",
    "rtl/drx_bank_writer.sv",
    "rtl/drx_ahb_slave.sv",
    "rtl/drx_regs.sv",
    "rtl/drx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "clk_link",
      "period_ns": 16.0,
      "target_ns": 16.0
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
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drx_tb",
    "files": [
      "tb/drx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deadcoil",
      "+test=sync",
      "+test=covariance",
      "+test=overflow",
      "+test=ahb",
      "+test=rst_core",
      "+test=rst_link",
      "+test=rst_ahb",
      "+test=rst_all +seed=1",
      "+test=early",
      "+test=scan_return"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "drx_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/drx_top/setup.tcl",
    "sdc": [
      "constraints/drx_top_func.sdc",
      "constraints/drx_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
