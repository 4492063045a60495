{
  "top": "bbrx",
  "files": [
    "rtl/adc_detector.sv",
    "rtl/adc_front.sv",
    "rtl/chan_est.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/dd_update.sv",
    "rtl/demapper.sv",
    "rtl/equalizer.sv",
    "rtl/fft128.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_first_stage.sv",
    "rtl/fft_rotator.sv",
    "rtl/fft_rotator_w8.sv",
    "rtl/fft_saturate.sv",
    "rtl/llr_out.sv",
    "rtl/pilot_track.sv",
    "rtl/reg_adc_side.sv",
    "rtl/reg_channel.sv",
    "rtl/reg_core_side.sv",
    "rtl/reg_port.sv",
    "rtl/reset_partner.sv",
    "rtl/reset_sync.sv",
    "rtl/rfft_split.sv",
    "rtl/smp_cdc.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/toggle_sync.sv",
    "rtl/bbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_adc",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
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
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": [
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers,low_level",
      "+test=reset_adc,slip_reset",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_cfg_capture",
      "+test=overflow",
      "+test=back_to_back,profiles,follow_on",
      "+test=tracking",
      "+test=slip_short,slip_long",
      "+test=floor",
      "+test=core_slow_recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OFDM Transceiver System Design over Multipath Frequency-Selective Fading Channel Using Joint Carrier Synchronization and Channel Equalization Algorithm and Its CORDIC-Based VLSI Architecture Design",
      "A DoF-Based Spectral Detector and A Baseband Processor for Multiuser MIMO-OFDMA Based Cognitive Radio Systems",
      "Enhanced PAPR Reduction and Channel Estimation Techniques in Multi-Carrier Wireless Communication System"
    ]
  }
}
