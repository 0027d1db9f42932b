// Held-value crossing: the source holds the bus and sends an event after each
// load; the destination copies the bus when the event arrives. With GATED set
// both held registers are clocked only in the cycles that load them.
module bus_sync #(
    parameter int WIDTH = 8,
    parameter bit GATED = 1'b1
) (
    input  logic             test_enable,
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_load,
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_update
);

    logic [WIDTH-1:0] src_held;
    logic             dst_event;
    logic             dst_far_in_reset;
    logic             src_held_clk;
    logic             dst_held_clk;

    // Held register clocks
    if (GATED) begin : g_gated
        clock_gate u_gate_source (
            .clk        (src_clk),
            .enable     (src_load || !src_rst_n),
            .test_enable(test_enable),
            .gclk       (src_held_clk)
        );

        clock_gate u_gate_destination (
            .clk        (dst_clk),
            .enable     (dst_event || dst_far_in_reset || !dst_rst_n),
            .test_enable(test_enable),
            .gclk       (dst_held_clk)
        );
    end else begin : g_ungated
        logic unused_test_enable;

        assign unused_test_enable = test_enable;
        assign src_held_clk = src_clk;
        assign dst_held_clk = dst_clk;
    end

    always_ff @(posedge src_held_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            src_held <= '0;
        end else if (src_load) begin
            src_held <= src_data;
        end
    end

    pulse_sync u_event (
        .src_clk  (src_clk),
        .src_rst_n(src_rst_n),
        .src_pulse(src_load),
        .dst_clk  (dst_clk),
        .dst_rst_n(dst_rst_n),
        .dst_pulse(dst_event)
    );

    // A reset of the source side returns the copy to its reset value, so a
    // mode or setting never outlives the logic that chose it
    far_reset_sync u_dst_far (
        .clk         (dst_clk),
        .rst_n       (dst_rst_n),
        .far_rst_n   (src_rst_n),
        .far_in_reset(dst_far_in_reset)
    );

    // The held bus has been stable for at least three destination cycles
    // when the event arrives, because the source loads it with the toggle.
    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_update <= 1'b0;
        end else if (dst_far_in_reset) begin
            dst_update <= 1'b0;
        end else begin
            dst_update <= dst_event;
        end
    end

    always_ff @(posedge dst_held_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_data <= '0;
        end else if (dst_far_in_reset) begin
            dst_data <= '0;
        end else if (dst_event) begin
            dst_data <= src_held;
        end
    end

endmodule
