// TMDS decoder for one channel, four characters per clock, bit 0 first on the
// wire. Stage A matches control tokens, TERC4 codes and guard-band codes and
// undoes the transition coding, and stage B gives each character its kind.
// The lead flags (a guard-band code right after a control token) come straight
// from the port register, two clocks ahead of the symbols, for the deskew.
// Control and guard matching and the kinds run on clk. The TERC4 and data
// decoding, and the values it gives, run on value_clk, and while stage A
// holds characters that were not decoded every other character is video.
module tmds_decoder #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        value_clk,
    input  logic        rst_n,
    input  logic [39:0] characters,
    input  logic        stage_a_decoded,
    output logic [3:0]  control,
    output logic [3:0]  lead,
    output logic [59:0] symbols
);

    localparam logic [2:0] KIND_ERROR = 3'd0;
    localparam logic [2:0] KIND_CONTROL = 3'd1;
    localparam logic [2:0] KIND_VIDEO = 3'd2;
    localparam logic [2:0] KIND_TERC4 = 3'd3;
    localparam logic [2:0] KIND_VIDEO_GUARD = 3'd4;
    localparam logic [2:0] KIND_ISLAND_GUARD = 3'd5;

    // Channel 1 uses one code for both guard bands, so it always reports a
    // video guard band and the period type is taken from channels 0 and 2.
    localparam logic [9:0] VIDEO_GUARD_CODE = (CHANNEL == 1) ? 10'b0100110011 : 10'b1011001100;
    localparam logic [9:0] ISLAND_GUARD_CODE = 10'b0100110011;

    logic [3:0] match_control;
    logic [1:0] match_control_value [4];
    logic [3:0] match_terc4;
    logic [3:0] match_terc4_value [4];
    logic [3:0] match_guard;
    logic [3:0] match_guard_island;
    logic [7:0] decoded [4];
    logic [3:0] character_valid;

    logic [3:0] a_control;
    logic [1:0] a_control_value [4];
    logic [3:0] a_terc4;
    logic [3:0] a_terc4_value [4];
    logic [3:0] a_guard;
    logic [3:0] a_guard_island;
    logic [3:0] a_lead;
    logic [3:0] a_valid;
    logic [7:0] a_byte [4];

    logic       b_last_lead;
    logic [3:0] guard_position;
    logic [2:0] b_kind [4];
    logic [11:0] b_value [4];

    // Stage A matches
    for (genvar lane = 0; lane < 4; lane++) begin : g_match
        logic [9:0] character;
        logic [3:0] ones;
        logic [3:0] raw_ones;
        logic       xor_expected;
        logic       balanced;

        assign character = characters[10*lane +: 10];

        always_comb begin
            match_control[lane] = 1'b1;
            match_control_value[lane] = 2'd0;
            case (character)
                10'b1101010100: match_control_value[lane] = 2'd0;
                10'b0010101011: match_control_value[lane] = 2'd1;
                10'b0101010100: match_control_value[lane] = 2'd2;
                10'b1010101011: match_control_value[lane] = 2'd3;
                default:        match_control[lane] = 1'b0;
            endcase
        end

        always_comb begin
            match_terc4[lane] = 1'b1;
            match_terc4_value[lane] = 4'h0;
            case (character)
                10'b1010011100: match_terc4_value[lane] = 4'h0;
                10'b1001100011: match_terc4_value[lane] = 4'h1;
                10'b1011100100: match_terc4_value[lane] = 4'h2;
                10'b1011100010: match_terc4_value[lane] = 4'h3;
                10'b0101110001: match_terc4_value[lane] = 4'h4;
                10'b0100011110: match_terc4_value[lane] = 4'h5;
                10'b0110001110: match_terc4_value[lane] = 4'h6;
                10'b0100111100: match_terc4_value[lane] = 4'h7;
                10'b1011001100: match_terc4_value[lane] = 4'h8;
                10'b0100111001: match_terc4_value[lane] = 4'h9;
                10'b0110011100: match_terc4_value[lane] = 4'hA;
                10'b1011000110: match_terc4_value[lane] = 4'hB;
                10'b1010001110: match_terc4_value[lane] = 4'hC;
                10'b1001110001: match_terc4_value[lane] = 4'hD;
                10'b0101100011: match_terc4_value[lane] = 4'hE;
                10'b1011000011: match_terc4_value[lane] = 4'hF;
                default:        match_terc4[lane] = 1'b0;
            endcase
        end

        // Channel 0 carries its island guard band as TERC4 0xC to 0xF
        if (CHANNEL == 0) begin : g_island_terc4
            assign match_guard_island[lane] = match_terc4[lane] & (match_terc4_value[lane][3:2] == 2'b11);
        end else if (CHANNEL == 2) begin : g_island_code
            assign match_guard_island[lane] = (character == ISLAND_GUARD_CODE);
        end else begin : g_island_none
            assign match_guard_island[lane] = 1'b0;
        end

        assign match_guard[lane] = (character == VIDEO_GUARD_CODE) | match_guard_island[lane];

        // Transition decoding
        assign decoded[lane][0] = character[0] ^ character[9];
        for (genvar bit_index = 1; bit_index < 8; bit_index++) begin : g_bit
            assign decoded[lane][bit_index] = character[bit_index] ^ character[bit_index-1] ^ ~character[8];
        end

        // Data character check
        // A character is valid video when bit 8 is the encoder's own choice
        // for the decoded byte, and a balanced q_m carries bit 9 = ~bit 8.
        always_comb begin
            ones = 4'd0;
            raw_ones = 4'd0;
            for (int index = 0; index < 8; index++) begin
                ones = ones + {3'd0, decoded[lane][index]};
                raw_ones = raw_ones + {3'd0, character[index]};
            end
        end

        assign xor_expected = (ones < 4'd4) | ((ones == 4'd4) & decoded[lane][0]);
        assign balanced = (raw_ones == 4'd4);
        assign character_valid[lane] = (character[8] == xor_expected) & (~balanced | (character[9] != character[8]));
    end

    assign control = match_control;

    // Lead flags
    assign lead[0] = match_guard[0] & a_control[3];
    assign lead[1] = match_guard[1] & match_control[0];
    assign lead[2] = match_guard[2] & match_control[1];
    assign lead[3] = match_guard[3] & match_control[2];

    // Stage A registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_control <= '0;
            a_guard <= '0;
            a_guard_island <= '0;
            a_lead <= '0;
        end else begin
            a_control <= match_control;
            a_guard <= match_guard;
            a_guard_island <= match_guard_island;
            a_lead <= lead;
        end
    end

    always_ff @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_terc4 <= '0;
            a_valid <= '0;
        end else begin
            a_terc4 <= match_terc4;
            a_valid <= character_valid;
        end
    end

    always_ff @(posedge value_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            a_control_value[lane] <= match_control_value[lane];
            a_terc4_value[lane] <= match_terc4_value[lane];
            a_byte[lane] <= decoded[lane];
        end
    end

    // Stage B classification
    // A guard-band code counts as a guard band only as the first or second
    // character after a control character.
    assign guard_position[0] = a_lead[0] | (a_guard[0] & b_last_lead);
    assign guard_position[1] = a_lead[1] | (a_guard[1] & a_lead[0]);
    assign guard_position[2] = a_lead[2] | (a_guard[2] & a_lead[1]);
    assign guard_position[3] = a_lead[3] | (a_guard[3] & a_lead[2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_last_lead <= 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                b_kind[lane] <= KIND_ERROR;
            end
        end else begin
            b_last_lead <= a_lead[3];
            for (int lane = 0; lane < 4; lane++) begin
                if (a_control[lane]) begin
                    b_kind[lane] <= KIND_CONTROL;
                end else if (guard_position[lane]) begin
                    b_kind[lane] <= a_guard_island[lane] ? KIND_ISLAND_GUARD : KIND_VIDEO_GUARD;
                end else if (!stage_a_decoded) begin
                    b_kind[lane] <= KIND_VIDEO;
                end else if (a_terc4[lane]) begin
                    b_kind[lane] <= KIND_TERC4;
                end else if (a_valid[lane]) begin
                    b_kind[lane] <= KIND_VIDEO;
                end else begin
                    b_kind[lane] <= KIND_ERROR;
                end
            end
        end
    end

    always_ff @(posedge value_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            b_value[lane][7:0] <= a_byte[lane];
            b_value[lane][11:8] <= a_control[lane] ? {2'b00, a_control_value[lane]} : a_terc4_value[lane];
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_out
        assign symbols[15*lane +: 15] = {b_kind[lane], b_value[lane]};
    end

endmodule
