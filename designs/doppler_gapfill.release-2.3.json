{
  "top": "doppler_gapfill",
  "files": [
    "build/wallblank/eco/src/rtl/sync_2ff.sv",
    "build/wallblank/eco/src/rtl/reset_sync.sv",
    "build/wallblank/eco/src/rtl/clock_gate.sv",
    "build/wallblank/eco/src/rtl/sram_512x64.sv",
    "build/wallblank/eco/src/rtl/sram_256x32.sv",
    "build/wallblank/eco/src/rtl/sram_2p_256x32.sv",
    "build/wallblank/eco/src/rtl/sram_64x64.sv",
    "build/wallblank/eco/src/rtl/mac_lane.sv",
    "build/wallblank/eco/src/rtl/reciprocal.sv",
    "build/wallblank/eco/src/rtl/forward_extrapolator.sv",
    "build/wallblank/eco/src/rtl/burg_estimator.sv",
    "build/wallblank/eco/src/rtl/history_writer.sv",
    "build/wallblank/eco/src/rtl/partition_sequencer.sv",
    "build/wallblank/eco/src/rtl/gate_partition.sv",
    "build/wallblank/eco/src/rtl/stream_input.sv",
    "build/wallblank/eco/src/rtl/fifo_read_side.sv",
    "build/wallblank/eco/src/rtl/config_decoder.sv",
    "build/wallblank/eco/src/rtl/history_arbiter.sv",
    "build/wallblank/eco/src/rtl/window_rom.sv",
    "build/wallblank/eco/src/rtl/twiddle_rom.sv",
    "build/wallblank/eco/src/rtl/radix4_butterfly.sv",
    "build/wallblank/eco/src/rtl/fft64.sv",
    "build/wallblank/eco/src/rtl/log_power.sv",
    "build/wallblank/eco/src/rtl/spectrum_output.sv",
    "build/wallblank/eco/src/rtl/doppler_gapfill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_bf",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bf_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doppler_gapfill_tb",
    "files": [
      "build/wallblank/eco/src/tb/gapfill_model_pkg.sv",
      "build/wallblank/eco/src/tb/doppler_gapfill_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +domain=core",
      "+test=resets +domain=bf",
      "+test=resets +domain=both",
      "+test=backpressure",
      "+test=race",
      "+test=stepping",
      "+test=numerics",
      "+test=short_gap",
      "+test=configuration",
      "+test=wall_bins"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/wallblank/eco/src/tb/gapfill_model_pkg.sv",
  "macros": [
    "gate_partition",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/doppler_gapfill.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
