+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/sideband_port.sv
rtl/clock_gate.sv
rtl/config_regs.sv
rtl/config_shadow_register.sv
rtl/config_packet_list.sv
rtl/config_copy_sequence.sv
rtl/config_error_counter.sv
tests/unit/ctrl_config_tb.sv
