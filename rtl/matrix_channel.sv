// One output component of one pixel: three Booth products and a constant term
// summed, shifted right by 10 and clamped to 0..4095. The 21 partial product
// rows pass four carry-save levels in the first stage. The constant joins the
// five rows left in the second stage, which takes three more levels. The
// carry-propagate add is split: the third stage adds the low 14 bits and both
// candidate upper sums, and the fourth picks one by the low carry and clamps.
module matrix_channel (
    input  logic             clk,
    input  logic [2:0][11:0] operands,
    input  logic [2:0][20:0] digits,
    input  logic [27:0]      constant_term,
    output logic [11:0]      result
);

    // Partial products, magnitude xor neg. The missing +1 of each negative
    // row and the sign bits are folded into the constant term.
    function automatic logic [12:0] booth_row(input logic [11:0] operand, input logic [2:0] digit);
        logic [12:0] single;
        logic [12:0] double;

        single = {1'b0, operand} & {13{digit[0]}};
        double = {operand, 1'b0} & {13{digit[1]}};
        return (single | double) ^ {13{digit[2]}};
    endfunction

    logic [20:0][27:0] level0;

    for (genvar i = 0; i < 7; i++) begin : g_digit
        for (genvar j = 0; j < 3; j++) begin : g_product
            assign level0[3*i+j] = 28'(booth_row(operands[j], digits[j][3*i +: 3])) << (2 * i);
        end
    end

    // Stage 1: four carry-save levels
    logic [13:0][27:0] level1;
    logic [9:0][27:0]  level2;
    logic [6:0][27:0]  level3;
    logic [4:0][27:0]  level4;

    matrix_csa_level #(.ROWS(21)) u_level1 (.rows_in(level0), .rows_out(level1));
    matrix_csa_level #(.ROWS(14)) u_level2 (.rows_in(level1), .rows_out(level2));
    matrix_csa_level #(.ROWS(10)) u_level3 (.rows_in(level2), .rows_out(level3));
    matrix_csa_level #(.ROWS(7))  u_level4 (.rows_in(level3), .rows_out(level4));

    // Only the columns that can be nonzero are registered. The ranges follow
    // from the row positions above and the grouping of matrix_csa_level.
    localparam int STAGE1_LSB [5] = '{0, 4, 7, 10, 13};
    localparam int STAGE1_MSB [5] = '{20, 18, 24, 25, 25};

    logic [5:0][27:0] stage1;

    for (genvar r = 0; r < 5; r++) begin : g_stage1
        localparam int LSB = STAGE1_LSB[r];
        localparam int MSB = STAGE1_MSB[r];

        logic [MSB:LSB] columns_q;

        always_ff @(posedge clk) begin
            columns_q <= level4[r][MSB:LSB];
        end

        assign stage1[r] = 28'(columns_q) << LSB;
    end

    // Stage 2: the constant and three carry-save levels
    logic [3:0][27:0] level5;
    logic [2:0][27:0] level6;
    logic [1:0][27:0] level7;
    logic [27:2]      sum_row;
    logic [27:2]      carry_row;

    assign stage1[5] = constant_term;

    matrix_csa_level #(.ROWS(6)) u_level5 (.rows_in(stage1), .rows_out(level5));
    matrix_csa_level #(.ROWS(4)) u_level6 (.rows_in(level5), .rows_out(level6));
    matrix_csa_level #(.ROWS(3)) u_level7 (.rows_in(level6), .rows_out(level7));

    always_ff @(posedge clk) begin
        sum_row <= level7[0][27:2];
        carry_row <= level7[1][27:2];
    end

    // Stage 3: low add and both upper sums
    logic [4:0]  low_sum;
    logic [13:0] high_sum;
    logic [13:1] high_sum_plus;
    logic [3:0]  low_bits;
    logic        low_carry;
    logic [7:0]  high_bits;
    logic [7:1]  high_bits_plus;
    logic        negative;
    logic        negative_plus;
    logic        over;
    logic        over_plus;

    // Bits 1:0 of the sum row meet no other bit, so they cannot carry. Only
    // bits 13:10 and the carry out of the low add are kept.
    assign low_sum = 5'(({1'b0, sum_row[13:2]} + {1'b0, carry_row[13:2]}) >> 8);
    assign high_sum = sum_row[27:14] + carry_row[27:14];
    assign high_sum_plus = 13'((sum_row[27:14] + carry_row[27:14] + 14'd1) >> 1);

    always_ff @(posedge clk) begin
        low_bits <= low_sum[3:0];
        low_carry <= low_sum[4];
        high_bits <= high_sum[7:0];
        high_bits_plus <= high_sum_plus[7:1];
        negative <= high_sum[13];
        negative_plus <= high_sum_plus[13];
        over <= !high_sum[13] && (high_sum[12:8] != 5'd0);
        over_plus <= !high_sum_plus[13] && (high_sum_plus[12:8] != 5'd0);
    end

    // Stage 4: carry select and clamp. Bit 0 of the upper sum plus one is the
    // inverse of bit 0 of the upper sum, so it has no register.
    always_ff @(posedge clk) begin
        if (low_carry ? negative_plus : negative) begin
            result <= 12'd0;
        end else if (low_carry ? over_plus : over) begin
            result <= 12'd4095;
        end else begin
            result <= {low_carry ? {high_bits_plus, !high_bits[0]} : high_bits, low_bits};
        end
    end

endmodule
