{
  "top": "doppler_gapfill",
  "files": [
    "build/readyclear/eco2/src/rtl/sync_2ff.sv",
    "build/readyclear/eco2/src/rtl/reset_sync.sv",
    "build/readyclear/eco2/src/rtl/clock_gate.sv",
    "build/readyclear/eco2/src/rtl/sram_512x64.sv",
    "build/readyclear/eco2/src/rtl/sram_256x32.sv",
    "build/readyclear/eco2/src/rtl/sram_2p_256x32.sv",
    "build/readyclear/eco2/src/rtl/sram_64x64.sv",
    "build/readyclear/eco2/src/rtl/mac_lane.sv",
    "build/readyclear/eco2/src/rtl/reciprocal.sv",
    "build/readyclear/eco2/src/rtl/forward_extrapolator.sv",
    "build/readyclear/eco2/src/rtl/burg_estimator.sv",
    "build/readyclear/eco2/src/rtl/history_writer.sv",
    "build/readyclear/eco2/src/rtl/partition_sequencer.sv",
    "build/readyclear/eco2/src/rtl/gate_partition.sv",
    "build/readyclear/eco2/src/rtl/stream_input.sv",
    "build/readyclear/eco2/src/rtl/fifo_read_side.sv",
    "build/readyclear/eco2/src/rtl/config_decoder.sv",
    "build/readyclear/eco2/src/rtl/history_arbiter.sv",
    "build/readyclear/eco2/src/rtl/window_rom.sv",
    "build/readyclear/eco2/src/rtl/twiddle_rom.sv",
    "build/readyclear/eco2/src/rtl/radix4_butterfly.sv",
    "build/readyclear/eco2/src/rtl/fft64.sv",
    "build/readyclear/eco2/src/rtl/log_power.sv",
    "build/readyclear/eco2/src/rtl/spectrum_output.sv",
    "build/readyclear/eco2/src/rtl/doppler_gapfill.sv"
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
      "build/readyclear/eco2/src/tb/gapfill_model_pkg.sv",
      "build/readyclear/eco2/src/tb/doppler_gapfill_tb.sv"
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
  "model": "build/readyclear/eco2/src/tb/gapfill_model_pkg.sv",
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
      "constraints/doppler_gapfill.release-2.4.sdc"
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
