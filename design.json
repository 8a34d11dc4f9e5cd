{
  "top": "agrigento_chan",
  "files": [
    "rtl/chan_pkg.sv",
    "rtl/agrigento_chan.sv",
    "rtl/chan_axil_bridge.sv",
    "rtl/chan_clock_gate.sv",
    "rtl/chan_delay_buffer.sv",
    "rtl/chan_fft.sv",
    "rtl/chan_fft_butterfly.sv",
    "rtl/chan_fft_stage.sv",
    "rtl/chan_fft_twiddle_diagonal.sv",
    "rtl/chan_fft_twiddle_odd.sv",
    "rtl/chan_fraction.sv",
    "rtl/chan_frame_bus.sv",
    "rtl/chan_input.sv",
    "rtl/chan_model.sv",
    "rtl/chan_output.sv",
    "rtl/chan_pfb.sv",
    "rtl/chan_regs.sv",
    "rtl/chan_reset_sync.sv",
    "rtl/chan_rotator.sv",
    "rtl/chan_sram_1p.sv",
    "rtl/chan_sram_2p.sv",
    "rtl/chan_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axi_clk",
      "period_ns": 17.391,
      "target_ns": 17.391
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agrigento_chan_tb",
    "files": [
      "tb/agrigento_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=segments",
      "+test=hold",
      "+test=regs",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_sweep",
      "+test=reset_both",
      "+test=ratio +axi_period_ns=8.695",
      "+test=ratio +axi_period_ns=12.437",
      "+test=ratio +axi_period_ns=61.3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/agrigento_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/agrigento_chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
