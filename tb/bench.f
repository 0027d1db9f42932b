tb/tb_pkg.sv
tb/hdmi_source.sv
tb/edp_sink.sv
tb/sideband_host.sv
tb/kalij_bridge_tb.sv
