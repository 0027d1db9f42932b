rtl/hdmi_event_pacer.sv
rtl/tmds_decoder.sv
rtl/channel_deskew.sv
rtl/video_timing.sv
rtl/packet_receiver.sv
rtl/pixel_packer.sv
rtl/hdmi_rx.sv
tests/unit/hdmi_rx_tb.sv
