{
  "top": "doppler_gapfill",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/mac_lane.sv",
    "rtl/reciprocal.sv",
    "rtl/forward_extrapolator.sv",
    "rtl/burg_estimator.sv",
    "rtl/history_writer.sv",
    "rtl/partition_sequencer.sv",
    "rtl/gate_partition.sv",
    "rtl/stream_input.sv",
    "rtl/fifo_read_side.sv",
    "rtl/config_decoder.sv",
    "rtl/history_arbiter.sv",
    "rtl/window_rom.sv",
    "rtl/twiddle_rom.sv",
    "rtl/radix4_butterfly.sv",
    "rtl/fft64.sv",
    "rtl/log_power.sv",
    "rtl/spectrum_output.sv",
    "rtl/doppler_gapfill.sv"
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
      "tb/gapfill_model_pkg.sv",
      "tb/doppler_gapfill_tb.sv"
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
      "+test=configuration"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/gapfill_model_pkg.sv",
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