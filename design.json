{
  "top": "savona_rx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p64x64.sv",
    "rtl/sram_2p256x32.sv",
    "rtl/link_reset.sv",
    "rtl/adc_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/corr.sv",
    "rtl/corr_distance.sv",
    "rtl/corr_popcount.sv",
    "rtl/disc.sv",
    "rtl/disc_booth_multiply.sv",
    "rtl/disc_cordic.sv",
    "rtl/disc_cordic_start.sv",
    "rtl/disc_csa_tree.sv",
    "rtl/disc_energy.sv",
    "rtl/disc_lag_product.sv",
    "rtl/disc_normalize.sv",
    "rtl/disc_slicer.sv",
    "rtl/fft128.sv",
    "rtl/fft_ram_stage.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_45.sv",
    "rtl/packer.sv",
    "rtl/ring_if.sv",
    "rtl/tracker.sv",
    "rtl/savona_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "adc_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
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
      "port": "adc_rst_n",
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
    "top": "savona_rx_tb",
    "files": [
      "tb/savona_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_ring",
      "+test=ring_nodes",
      "+test=backpressure",
      "+test=dc_offset",
      "+test=gap_mask",
      "+test=offset_interferer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/savona_rx_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation and Evaluation of a Multiband OFDM Ultra Wide Band System"
    ]
  }
}
