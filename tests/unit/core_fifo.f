rtl/sram_512x32.sv
rtl/alignment_fifo.sv
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/core_fifo_tb.sv
