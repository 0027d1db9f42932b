// Brings the other domain's reset in as a level, synchronized at both edges
module far_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic far_rst_n,
    output logic far_in_reset
);

    logic far_rst_n_sync;

    // Two stages, one fewer than the data synchronizers, so the clear never
    // arrives after a pointer or toggle that the far reset disturbed.
    sync_cell #(
        .WIDTH(1)
    ) u_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (far_rst_n),
        .q    (far_rst_n_sync)
    );

    assign far_in_reset = ~far_rst_n_sync;

endmodule
