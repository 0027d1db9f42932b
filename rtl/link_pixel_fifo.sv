// Core clock to link clock pixel words
module link_pixel_fifo (
    input  logic        test_enable,
    input  logic        wr_clk,
    input  logic        wr_ungated_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [99:0] wr_data,
    output logic        wr_ready,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        rd_valid,
    output logic [99:0] rd_data,
    input  logic        rd_ready
);

    async_fifo #(
        .WIDTH    (100),
        .ADDR_BITS(4)
    ) u_fifo (
        .test_enable   (test_enable),
        .wr_clk        (wr_clk),
        .wr_ungated_clk(wr_ungated_clk),
        .wr_rst_n      (wr_rst_n),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .wr_ready      (wr_ready),
        .rd_clk        (rd_clk),
        .rd_ungated_clk(rd_clk),
        .rd_rst_n      (rd_rst_n),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_ready      (rd_ready)
    );

endmodule
