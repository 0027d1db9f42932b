// One shadowed register: the sideband's pending value with its changed flag,
// and the active value that the vertical-blank copy loads. The pending and
// active values take the gated clocks of their sets.
module config_shadow_register #(
    parameter logic [31:0] MASK        = 32'hFFFF_FFFF,
    parameter logic [31:0] RESET_VALUE = 32'h0000_0000
) (
    input  logic        clk,
    input  logic        pending_clk,
    input  logic        value_clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [31:0] write_data,
    input  logic        clear_changed,
    input  logic        apply,
    input  logic [31:0] apply_data,
    output logic        changed,
    output logic [31:0] pending,
    output logic [31:0] value
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed <= 1'b0;
        end else if (write) begin
            changed <= 1'b1;
        end else if (clear_changed) begin
            changed <= 1'b0;
        end
    end

    // Flops only for the bits that the mask implements
    for (genvar i = 0; i < 32; i++) begin : g_bit
        if (MASK[i]) begin : g_used
            always_ff @(posedge pending_clk) begin
                if (write) begin
                    pending[i] <= write_data[i];
                end
            end

            always_ff @(posedge value_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value[i] <= RESET_VALUE[i];
                end else if (apply) begin
                    value[i] <= apply_data[i];
                end
            end
        end else begin : g_unused
            logic unused_data;

            assign unused_data = ^{write_data[i], apply_data[i]};
            assign pending[i] = 1'b0;
            assign value[i] = 1'b0;
        end
    end

endmodule
