+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
rtl/panel_timing.sv
tests/unit/core_panel_tb.sv
