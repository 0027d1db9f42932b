// Root clock gate with its enable flop, which sits beside the gate
module root_clock_gate #(
    parameter bit RESET_OPEN = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic scan_mode,
    output logic gclk,
    output logic enabled
);

    logic enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= RESET_OPEN;
        end else begin
            enable_q <= enable;
        end
    end

    assign enabled = enable_q;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (enable_q),
        .test_enable(scan_mode),
        .gclk       (gclk)
    );

endmodule
