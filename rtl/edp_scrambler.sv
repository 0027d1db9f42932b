// Scrambler key for the four symbols of a link clock, common to all lanes.
// The register advances eight steps a symbol and 32 a clock. An SR in symbol
// 0 restarts it from 0xFFFF for symbol 1, and training holds it at 0xFFFF.
module edp_scrambler (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            hold,
    input  logic            restart,
    output logic [3:0][7:0] key
);

    logic [15:0]     lfsr;
    logic [15:0]     lfsr_next;
    logic [3:0][7:0] key_next;

    function automatic logic [15:0] advance(input logic [15:0] state, input int steps);
        logic [15:0] value;
        value = state;
        for (int i = 0; i < steps; i++) begin
            value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
        end
        advance = value;
    endfunction

    function automatic logic [7:0] key_byte(input logic [15:0] state);
        logic [15:0] value;
        logic [7:0]  bits;
        value = state;
        for (int i = 0; i < 8; i++) begin
            bits[i] = value[15];
            value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
        end
        key_byte = bits;
    endfunction

    // The restart case only uses constants
    always_comb begin
        if (restart) begin
            key_next[0] = 8'h00;
            for (int j = 1; j < 4; j++) begin
                key_next[j] = key_byte(advance(16'hFFFF, 8 * (j - 1)));
            end
            lfsr_next = advance(16'hFFFF, 24);
        end else begin
            for (int j = 0; j < 4; j++) begin
                key_next[j] = key_byte(advance(lfsr, 8 * j));
            end
            lfsr_next = advance(lfsr, 32);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= 16'hFFFF;
        end else if (hold) begin
            lfsr <= 16'hFFFF;
        end else begin
            lfsr <= lfsr_next;
        end
    end

    always_ff @(posedge clk) begin
        key <= key_next;
    end

endmodule
