+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
rtl/hdmi_event_pacer.sv
rtl/tmds_decoder.sv
rtl/channel_deskew.sv
rtl/video_timing.sv
rtl/packet_receiver.sv
rtl/pixel_packer.sv
rtl/rx_line_window.sv
rtl/hdmi_rx.sv
tests/unit/hdmi_rx_tb.sv
