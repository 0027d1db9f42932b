// Packet parity byte: Reed-Solomon over GF(16), generator (x + 1)(x + alpha)
module enc_rs_parity #(
    parameter int BYTES = 4
) (
    input  logic [8*BYTES-1:0] message,
    output logic [7:0]         parity
);

    // Multiply by alpha, field polynomial x^4 + x + 1
    function automatic logic [3:0] times_alpha(input logic [3:0] value);
        times_alpha = {value[2:0], 1'b0} ^ (value[3] ? 4'b0011 : 4'b0000);
    endfunction

    // Divide by x^2 + alpha^4 x + alpha, first byte first, low nibble first
    always_comb begin
        logic [3:0] remainder_high;
        logic [3:0] remainder_low;
        logic [3:0] feedback;

        remainder_high = 4'h0;
        remainder_low = 4'h0;
        for (int i = 0; i < 2 * BYTES; i++) begin
            feedback = message[4*i +: 4] ^ remainder_high;
            remainder_high = remainder_low ^ times_alpha(feedback) ^ feedback;
            remainder_low = times_alpha(feedback);
        end
        parity = {remainder_low, remainder_high};
    end

endmodule
