// Event pulses spaced four clocks apart, so that a pulse crossing sees each one
module hdmi_event_pacer (
    input  logic clk,
    input  logic rst_n,
    input  logic event_in,
    output logic pulse
);

    logic [1:0] pending;
    logic [1:0] hold;
    logic       fire;

    assign fire = (pending != 2'd0) & (hold == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'd0;
            hold <= 2'd0;
            pulse <= 1'b0;
        end else begin
            pulse <= fire;

            if (event_in && !fire && (pending != 2'd3)) begin
                pending <= pending + 2'd1;
            end else if (fire && !event_in) begin
                pending <= pending - 2'd1;
            end

            if (fire) begin
                hold <= 2'd3;
            end else if (hold != 2'd0) begin
                hold <= hold - 2'd1;
            end
        end
    end

endmodule
