// Event pulses spaced four clocks apart, so that a pulse crossing sees each one
module hdmi_event_pacer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] events,
    output logic       pulse
);

    logic [1:0] pending;
    logic [2:0] pending_sum;
    logic [1:0] hold;
    logic       fire;

    assign fire = (pending != 2'd0) & (hold == 2'd0);

    // Up to two events a clock, kept to three
    assign pending_sum = {1'b0, pending} + {1'b0, events} - {2'd0, fire};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'd0;
            hold <= 2'd0;
            pulse <= 1'b0;
        end else begin
            pulse <= fire;
            pending <= pending_sum[2] ? 2'd3 : pending_sum[1:0];

            if (fire) begin
                hold <= 2'd3;
            end else if (hold != 2'd0) begin
                hold <= hold - 2'd1;
            end
        end
    end

endmodule
