// Event crossing: a toggle at the source, three flops and an edge detector at
// the destination. Either side's reset clears both sides.
module pulse_sync (
    input  logic src_clk,
    input  logic src_rst_n,
    input  logic src_pulse,
    input  logic dst_clk,
    input  logic dst_rst_n,
    output logic dst_pulse
);

    logic src_toggle;
    logic src_far_in_reset;
    logic dst_far_in_reset;
    logic dst_stage3;
    logic dst_seen;
    logic [0:0] dst_sync;

    // Source toggle
    far_reset_sync u_src_far (
        .clk         (src_clk),
        .rst_n       (src_rst_n),
        .far_rst_n   (dst_rst_n),
        .far_in_reset(src_far_in_reset)
    );

    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            src_toggle <= 1'b0;
        end else if (src_far_in_reset) begin
            src_toggle <= 1'b0;
        end else if (src_pulse) begin
            src_toggle <= ~src_toggle;
        end
    end

    // Destination synchronizer and edge detector
    far_reset_sync u_dst_far (
        .clk         (dst_clk),
        .rst_n       (dst_rst_n),
        .far_rst_n   (src_rst_n),
        .far_in_reset(dst_far_in_reset)
    );

    sync_cell #(
        .WIDTH(1)
    ) u_sync (
        .clk  (dst_clk),
        .rst_n(dst_rst_n),
        .d    (src_toggle),
        .q    (dst_sync)
    );

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            dst_stage3 <= 1'b0;
            dst_seen <= 1'b0;
        end else if (dst_far_in_reset) begin
            dst_stage3 <= 1'b0;
            dst_seen <= 1'b0;
        end else begin
            dst_stage3 <= dst_sync[0];
            dst_seen <= dst_stage3;
        end
    end

    assign dst_pulse = (dst_stage3 ^ dst_seen) & ~dst_far_in_reset;

endmodule
