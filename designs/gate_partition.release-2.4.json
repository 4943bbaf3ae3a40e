{
  "top": "gate_partition",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/mac_lane.sv",
    "rtl/reciprocal.sv",
    "rtl/forward_extrapolator.sv",
    "rtl/burg_estimator.sv",
    "rtl/history_writer.sv",
    "rtl/partition_sequencer.sv",
    "rtl/gate_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "doppler_gapfill_tb",
    "files": [
      "build/readyclear/eco2/src/rtl/sram_64x64.sv",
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
      "build/readyclear/eco2/src/rtl/doppler_gapfill.sv",
      "build/readyclear/eco2/src/tb/gapfill_model_pkg.sv",
      "build/readyclear/eco2/src/tb/doppler_gapfill_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
  "model": "build/readyclear/eco2/src/tb/gapfill_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gate_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
