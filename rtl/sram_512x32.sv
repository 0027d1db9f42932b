// 512x32 two-port SRAM: port 0 writes, port 1 reads. Read data follows the
// falling edge of the read clock, so a capture register must sit beside it.
module sram_512x32 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic [31:0] unused_port0_data;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (write_clk),
        .csb0  (~write_enable),
        .web0  (~write_enable),
        .wmask0(4'hf),
        .addr0 (write_addr),
        .din0  (write_data),
        .dout0 (unused_port0_data),
        .clk1  (read_clk),
        .csb1  (~read_enable),
        .addr1 (read_addr),
        .dout1 (read_data)
    );

endmodule
