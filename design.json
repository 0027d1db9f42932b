{
  "top": "kalij_bridge",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/far_reset_sync.sv",
    "rtl/pulse_sync.sv",
    "rtl/bus_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/rx_pixel_fifo.sv",
    "rtl/link_pixel_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/root_clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/alignment_fifo.sv",
    "rtl/channel_deskew.sv",
    "rtl/chroma_upsampler.sv",
    "rtl/color_matrix.sv",
    "rtl/config_copy_sequence.sv",
    "rtl/config_error_counter.sv",
    "rtl/config_packet_list.sv",
    "rtl/config_regs.sv",
    "rtl/config_shadow_register.sv",
    "rtl/dither.sv",
    "rtl/edp_encoder_8b10b.sv",
    "rtl/edp_framer.sv",
    "rtl/edp_link_buffer.sv",
    "rtl/edp_scrambler.sv",
    "rtl/edp_sdp.sv",
    "rtl/edp_tx.sv",
    "rtl/enc_8b10b.sv",
    "rtl/enc_rs_parity.sv",
    "rtl/hdmi_event_pacer.sv",
    "rtl/rx_line_window.sv",
    "rtl/hdmi_rx.sv",
    "rtl/matrix_booth_recode.sv",
    "rtl/matrix_channel.sv",
    "rtl/matrix_csa_level.sv",
    "rtl/packet_receiver.sv",
    "rtl/panel_timing.sv",
    "rtl/phase_compare.sv",
    "rtl/phase_lock.sv",
    "rtl/pixel_packer.sv",
    "rtl/psr_sequencer.sv",
    "rtl/sideband_port.sv",
    "rtl/source_select.sv",
    "rtl/tmds_decoder.sv",
    "rtl/video_timing.sv",
    "rtl/word_packer.sv",
    "rtl/kalij_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 14.8976,
      "target_ns": 14.8976
    },
    {
      "port": "rx1_clk",
      "period_ns": 14.8976,
      "target_ns": 14.8976
    },
    {
      "port": "link_clk",
      "period_ns": 14.8148,
      "target_ns": 14.8148
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kalij_bridge_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/hdmi_source.sv",
      "tb/edp_sink.sv",
      "tb/sideband_host.sv",
      "tb/kalij_bridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_link",
      "+test=switch_fail",
      "+test=formats",
      "+test=packets",
      "+test=matrix_commit",
      "+test=fifo_link",
      "+test=phase_range",
      "+test=requests"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pixel_pipe.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
