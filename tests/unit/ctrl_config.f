rtl/sideband_port.sv
rtl/config_regs.sv
rtl/config_shadow_register.sv
rtl/config_packet_list.sv
rtl/config_copy_sequence.sv
rtl/config_error_counter.sv
tests/unit/ctrl_config_tb.sv
