// Radix-4 Booth digits of a signed 14-bit coefficient, {neg, two, one} each
module matrix_booth_recode (
    input  logic [13:0] coefficient,
    output logic [20:0] digits
);

    logic [14:0] bits;

    assign bits = {coefficient, 1'b0};

    // Digit 111 comes out as a negated zero, which the constant term corrects
    for (genvar i = 0; i < 7; i++) begin : g_digit
        logic [2:0] group;

        assign group = bits[2*i +: 3];
        assign digits[3*i] = group[1] ^ group[0];
        assign digits[3*i+1] = (group == 3'b100) || (group == 3'b011);
        assign digits[3*i+2] = group[2];
    end

endmodule
