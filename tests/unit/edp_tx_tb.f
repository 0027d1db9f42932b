+define+FUNCTIONAL
+define+UNIT_DELAY=
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/sync_cell.sv
rtl/far_reset_sync.sv
rtl/async_fifo.sv
rtl/link_pixel_fifo.sv
rtl/clock_gate.sv
rtl/root_clock_gate.sv
rtl/enc_8b10b.sv
rtl/enc_rs_parity.sv
rtl/edp_sdp.sv
rtl/edp_scrambler.sv
rtl/edp_link_buffer.sv
rtl/edp_encoder_8b10b.sv
rtl/edp_framer.sv
rtl/edp_tx.sv
tests/unit/edp_tx_tb.sv
