+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/far_reset_sync.sv
rtl/pulse_sync.sv
rtl/async_fifo.sv
rtl/rx_pixel_fifo.sv
rtl/clock_gate.sv
rtl/root_clock_gate.sv
tests/unit/rx_fifo_tb.sv
