{
  registers {
    u_stream_input/s_axis_tready {
      added 0
      cell sg13g2_dfrbpq_1
      instance u_stream_input/s_axis_tready
      pins {RESET_B ready_clear_n}
      pins_changed {RESET_B}
    }
  }
  cells {
    2_ready_clear {
      cell sg13g2_and2_1
      pins {A bf_rst_n B core_rst_n X ready_clear_n}
    }
  }
  boundary {
    bf_rst_n {kind register_input candidates {{name u_stream_input/u_own_reset_seen/stage pin D}}}
    core_rst_n {kind register_input candidates {{name u_stream_input/u_core_reset_seen/stage pin D}}}
  }
}
