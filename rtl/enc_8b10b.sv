// 8b/10b code of one symbol for either running disparity
module enc_8b10b (
    input  logic       control,
    input  logic [7:0] data,
    output logic [9:0] code_negative,
    output logic [9:0] code_positive,
    output logic       flip
);

    logic [4:0] low;
    logic [2:0] high;
    logic       control28;
    logic [5:0] six_negative;
    logic       six_disparate;
    logic       six_paired;
    logic [3:0] four_negative;
    logic       four_disparate;
    logic       four_paired;
    logic       alternate_if_negative;
    logic       alternate_if_positive;

    assign low = data[4:0];
    assign high = data[7:5];
    assign control28 = control && (low == 5'd28);

    // 5b/6b, written abcdei for a negative running disparity
    always_comb begin
        six_disparate = 1'b1;
        case (low)
            5'd0:    six_negative = 6'b100111;
            5'd1:    six_negative = 6'b011101;
            5'd2:    six_negative = 6'b101101;
            5'd4:    six_negative = 6'b110101;
            5'd8:    six_negative = 6'b111001;
            5'd15:   six_negative = 6'b010111;
            5'd16:   six_negative = 6'b011011;
            5'd23:   six_negative = 6'b111010;
            5'd24:   six_negative = 6'b110011;
            5'd27:   six_negative = 6'b110110;
            5'd29:   six_negative = 6'b101110;
            5'd30:   six_negative = 6'b011110;
            5'd31:   six_negative = 6'b101011;
            default: begin
                six_disparate = 1'b0;
                case (low)
                    5'd3:    six_negative = 6'b110001;
                    5'd5:    six_negative = 6'b101001;
                    5'd6:    six_negative = 6'b011001;
                    5'd7:    six_negative = 6'b111000;
                    5'd9:    six_negative = 6'b100101;
                    5'd10:   six_negative = 6'b010101;
                    5'd11:   six_negative = 6'b110100;
                    5'd12:   six_negative = 6'b001101;
                    5'd13:   six_negative = 6'b101100;
                    5'd14:   six_negative = 6'b011100;
                    5'd17:   six_negative = 6'b100011;
                    5'd18:   six_negative = 6'b010011;
                    5'd19:   six_negative = 6'b110010;
                    5'd20:   six_negative = 6'b001011;
                    5'd21:   six_negative = 6'b101010;
                    5'd22:   six_negative = 6'b011010;
                    5'd25:   six_negative = 6'b100110;
                    5'd26:   six_negative = 6'b010110;
                    default: six_negative = 6'b001110;
                endcase
                if (control28) begin
                    six_negative = 6'b001111;
                    six_disparate = 1'b1;
                end
            end
        endcase
    end

    // D.7 is balanced but still has two forms
    assign six_paired = six_disparate || (!control && (low == 5'd7));

    // 3b/4b, written fghj for a negative running disparity
    always_comb begin
        case (high)
            3'd0:    four_negative = 4'b1011;
            3'd1:    four_negative = 4'b1001;
            3'd2:    four_negative = 4'b0101;
            3'd3:    four_negative = 4'b1100;
            3'd4:    four_negative = 4'b1101;
            3'd5:    four_negative = 4'b1010;
            3'd6:    four_negative = 4'b0110;
            default: four_negative = 4'b1110;
        endcase
    end

    assign four_disparate = (high == 3'd0) || (high == 3'd4) || (high == 3'd7);
    assign four_paired = four_disparate || (high == 3'd3);
    assign alternate_if_negative = (low == 5'd17) || (low == 5'd18) || (low == 5'd20);
    assign alternate_if_positive = (low == 5'd11) || (low == 5'd13) || (low == 5'd14);

    assign flip = six_disparate ^ four_disparate;

    function automatic logic [9:0] encode(
        input logic       positive,
        input logic [5:0] six_table,
        input logic [3:0] four_table,
        input logic [2:0] high_bits,
        input logic       is_control,
        input logic       is_control28,
        input logic       disparate,
        input logic       paired,
        input logic       alternate_negative,
        input logic       alternate_positive,
        input logic       four_is_paired
    );
        logic [5:0] six;
        logic [3:0] four;
        logic       middle_positive;
        logic       use_alternate;
        logic       invert_four;

        six = (positive && paired) ? ~six_table : six_table;
        middle_positive = positive ^ disparate;

        use_alternate = (high_bits == 3'd7) && (is_control || (middle_positive ? alternate_positive : alternate_negative));
        four = use_alternate ? 4'b0111 : four_table;

        // K28.y turns the balanced 3b/4b codes around so that the comma stays unique
        if (four_is_paired) begin
            invert_four = middle_positive;
        end else begin
            invert_four = is_control28 && !middle_positive;
        end
        if (invert_four) begin
            four = ~four;
        end

        // Tables are written first bit first, reverse them into {j,h,g,f,i,e,d,c,b,a}
        encode = {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    endfunction

    assign code_negative = encode(1'b0, six_negative, four_negative, high, control, control28, six_disparate, six_paired,
                                  alternate_if_negative, alternate_if_positive, four_paired);
    assign code_positive = encode(1'b1, six_negative, four_negative, high, control, control28, six_disparate, six_paired,
                                  alternate_if_negative, alternate_if_positive, four_paired);

endmodule
