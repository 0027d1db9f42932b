// Shared constants and codecs of the Kalij-Bridge testbench
package tb_pkg;

    // Register map
    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_CONTROL         = 12'h001;
    localparam logic [11:0] REG_SWITCH          = 12'h002;
    localparam logic [11:0] REG_STATUS          = 12'h003;
    localparam logic [11:0] REG_IRQ_STATUS      = 12'h004;
    localparam logic [11:0] REG_IRQ_ENABLE      = 12'h005;
    localparam logic [11:0] REG_PACKET_ERRORS   = 12'h006;
    localparam logic [11:0] REG_PHASE_ERROR     = 12'h007;
    localparam logic [11:0] REG_SOURCE0_H       = 12'h008;
    localparam logic [11:0] REG_SOURCE0_V       = 12'h009;
    localparam logic [11:0] REG_SOURCE1_H       = 12'h00A;
    localparam logic [11:0] REG_SOURCE1_V       = 12'h00B;
    localparam logic [11:0] REG_SOURCE0_PERIOD  = 12'h00C;
    localparam logic [11:0] REG_SOURCE1_PERIOD  = 12'h00D;
    localparam logic [11:0] REG_LINE_LENGTH     = 12'h00E;
    localparam logic [11:0] REG_COMMIT          = 12'h00F;
    localparam logic [11:0] REG_PANEL_H         = 12'h010;
    localparam logic [11:0] REG_PANEL_V         = 12'h011;
    localparam logic [11:0] REG_LINE_NOMINAL    = 12'h012;
    localparam logic [11:0] REG_SETPOINT        = 12'h013;
    localparam logic [11:0] REG_LOCK            = 12'h014;
    localparam logic [11:0] REG_TRIM_RANGE      = 12'h015;
    localparam logic [11:0] REG_LINK_TRAIN      = 12'h016;
    localparam logic [11:0] REG_MATRIX0         = 12'h020;
    localparam logic [11:0] REG_PIPE            = 12'h026;
    localparam logic [11:0] REG_MSA_H           = 12'h030;
    localparam logic [11:0] REG_MSA_V           = 12'h031;
    localparam logic [11:0] REG_MSA_SYNC        = 12'h032;
    localparam logic [11:0] REG_MSA_SIZE        = 12'h033;
    localparam logic [11:0] REG_MSA_MVID        = 12'h034;
    localparam logic [11:0] REG_MSA_NVID        = 12'h035;
    localparam logic [11:0] REG_MSA_MISC        = 12'h036;

    // Shadowed registers and the bits their fields define
    localparam logic [11:0] SHADOWED_ADDRESS [21] = '{
        12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016,
        12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026,
        12'h030, 12'h031, 12'h032, 12'h033, 12'h034, 12'h035, 12'h036
    };
    localparam logic [31:0] SHADOWED_MASK [21] = '{
        32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
        32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h0000_0001,
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF
    };

    // IRQ_STATUS bits
    localparam int IRQ_SWITCH_DONE    = 0;
    localparam int IRQ_SOURCE_TIMEOUT = 1;
    localparam int IRQ_LOCK_TIMEOUT   = 2;
    localparam int IRQ_UNSUPPORTED    = 3;
    localparam int IRQ_LINK_RESET     = 4;
    localparam int IRQ_RESUME_DONE    = 5;
    localparam int IRQ_OVERFLOW       = 6;
    localparam int IRQ_UNDERFLOW      = 7;

    // Sequencer states in STATUS[2:0]
    localparam int STATE_NORMAL       = 0;
    localparam int STATE_PSR_ENTRY    = 1;
    localparam int STATE_PSR          = 2;
    localparam int STATE_SOURCE       = 3;
    localparam int STATE_LOCK         = 4;
    localparam int STATE_RESUME       = 5;

    // TMDS control tokens, indexed by {C1, C0}
    localparam logic [9:0] CONTROL_TOKEN [4] = '{
        10'b1101010100, 10'b0010101011, 10'b0101010100, 10'b1010101011
    };

    localparam logic [9:0] TERC4_CODE [16] = '{
        10'b1010011100, 10'b1001100011, 10'b1011100100, 10'b1011100010,
        10'b0101110001, 10'b0100011110, 10'b0110001110, 10'b0100111100,
        10'b1011001100, 10'b0100111001, 10'b0110011100, 10'b1011000110,
        10'b1010001110, 10'b1001110001, 10'b0101100011, 10'b1011000011
    };

    localparam logic [9:0] VIDEO_GUARD [3] = '{
        10'b1011001100, 10'b0100110011, 10'b1011001100
    };
    localparam logic [9:0] ISLAND_GUARD = 10'b0100110011;

    // TMDS video character and the new running disparity
    function automatic logic [41:0] tmds_encode(input logic [7:0] data, input int disparity);
        logic [8:0] q_m;
        int ones_data;
        int ones;
        int zeros;
        int balance;
        logic [9:0] q_out;

        balance = disparity;
        ones_data = $countones(data);
        q_m[0] = data[0];
        if (ones_data > 4 || (ones_data == 4 && data[0] == 1'b0)) begin
            for (int i = 1; i < 8; i++) q_m[i] = ~(q_m[i-1] ^ data[i]);
            q_m[8] = 1'b0;
        end else begin
            for (int i = 1; i < 8; i++) q_m[i] = q_m[i-1] ^ data[i];
            q_m[8] = 1'b1;
        end

        ones = $countones(q_m[7:0]);
        zeros = 8 - ones;
        if (balance == 0 || ones == zeros) begin
            q_out[9] = ~q_m[8];
            q_out[8] = q_m[8];
            q_out[7:0] = q_m[8] ? q_m[7:0] : ~q_m[7:0];
            if (q_m[8] == 1'b0) balance = balance + zeros - ones;
            else balance = balance + ones - zeros;
        end else if ((balance > 0 && ones > zeros) || (balance < 0 && zeros > ones)) begin
            q_out[9] = 1'b1;
            q_out[8] = q_m[8];
            q_out[7:0] = ~q_m[7:0];
            balance = balance + 2 * int'(q_m[8]) + zeros - ones;
        end else begin
            q_out[9] = 1'b0;
            q_out[8] = q_m[8];
            q_out[7:0] = q_m[7:0];
            balance = balance - 2 * int'(~q_m[8]) + ones - zeros;
        end
        return {32'(balance), q_out};
    endfunction

    // BCH parity, generator 1 + x^6 + x^7 + x^8, first bit on the wire first
    function automatic logic [7:0] bch_step(input logic [7:0] parity, input logic bit_in);
        return (parity >> 1) ^ ((parity[0] ^ bit_in) ? 8'h83 : 8'h00);
    endfunction

    function automatic logic [7:0] bch_header(input logic [23:0] header);
        logic [7:0] parity = 8'h00;
        for (int i = 0; i < 24; i++) parity = bch_step(parity, header[i]);
        return parity;
    endfunction

    function automatic logic [7:0] bch_subpacket(input logic [55:0] subpacket);
        logic [7:0] parity = 8'h00;
        for (int i = 0; i < 56; i++) parity = bch_step(parity, subpacket[i]);
        return parity;
    endfunction

    // 8b/10b codes for negative running disparity, written abcdei and fghj
    // with a and f as the literal's MSB
    localparam logic [5:0] CODE6 [32] = '{
        6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
        6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
        6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
        6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
    };
    localparam logic [3:0] CODE4 [8] = '{
        4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
    };

    // Control symbols as {K, code}
    localparam logic [8:0] K28_0 = {1'b1, 8'h1C};
    localparam logic [8:0] K28_2 = {1'b1, 8'h5C};
    localparam logic [8:0] K28_5 = {1'b1, 8'hBC};
    localparam logic [8:0] K23_7 = {1'b1, 8'hF7};
    localparam logic [8:0] K27_7 = {1'b1, 8'hFB};
    localparam logic [8:0] K29_7 = {1'b1, 8'hFD};
    localparam logic [8:0] K30_7 = {1'b1, 8'hFE};
    localparam logic [8:0] SYM_BS = K28_5;
    localparam logic [8:0] SYM_SR = K28_0;
    localparam logic [8:0] SYM_BE = K27_7;
    localparam logic [8:0] SYM_FS = K30_7;
    localparam logic [8:0] SYM_FE = K23_7;
    localparam logic [8:0] SYM_SS = K28_2;
    localparam logic [8:0] SYM_SE = K29_7;
    localparam logic [8:0] D10_2 = {1'b0, 8'h4A};
    localparam logic [8:0] D11_6 = {1'b0, 8'hCB};

    function automatic logic [5:0] reverse6(input logic [5:0] value);
        return {value[0], value[1], value[2], value[3], value[4], value[5]};
    endfunction

    function automatic logic [3:0] reverse4(input logic [3:0] value);
        return {value[0], value[1], value[2], value[3]};
    endfunction

    // Symbol {j,h,g,f,i,e,d,c,b,a} of a byte or control code at a running
    // disparity (1 positive), 0 for an unused control code
    function automatic logic [9:0] encode_8b10b(input logic [8:0] value, input logic disparity);
        logic [4:0] x;
        logic [2:0] y;
        logic [5:0] code6;
        logic [3:0] code4;
        logic rd;
        logic [9:0] symbol;

        x = value[4:0];
        y = value[7:5];
        if (value[8]) begin
            case (value[7:0])
                8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC: code6 = 6'b001111;
                8'hF7: code6 = 6'b111010;
                8'hFB: code6 = 6'b110110;
                8'hFD: code6 = 6'b101110;
                8'hFE: code6 = 6'b011110;
                default: return 10'd0;
            endcase
            case (y)
                3'd0: code4 = 4'b0100;
                3'd1: code4 = 4'b1001;
                3'd2: code4 = 4'b0101;
                3'd3: code4 = 4'b0011;
                3'd4: code4 = 4'b0010;
                3'd5: code4 = 4'b1010;
                3'd6: code4 = 4'b0110;
                default: code4 = 4'b1000;
            endcase
            symbol = {reverse4(code4), reverse6(code6)};
            return disparity ? ~symbol : symbol;
        end

        rd = disparity;
        code6 = CODE6[x];
        if (rd && ($countones(code6) != 3 || x == 5'd7)) code6 = ~code6;
        if ($countones(code6) != 3) rd = ~rd;

        code4 = CODE4[y];
        if (y == 3'd7 && ((!rd && (x == 17 || x == 18 || x == 20)) ||
                          (rd && (x == 11 || x == 13 || x == 14)))) begin
            code4 = 4'b0111;
        end
        if (rd && ($countones(code4) != 2 || y == 3'd3)) code4 = ~code4;
        return {reverse4(code4), reverse6(code6)};
    endfunction

    // eDP scrambler key of one symbol, and the register eight steps on
    function automatic logic [7:0] scrambler_mask(input logic [15:0] state);
        logic [7:0] mask;
        logic [15:0] lfsr;
        lfsr = state;
        for (int i = 0; i < 8; i++) begin
            mask[i] = lfsr[15];
            lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
        end
        return mask;
    endfunction

    function automatic logic [15:0] scrambler_next(input logic [15:0] state);
        logic [15:0] lfsr;
        lfsr = state;
        for (int i = 0; i < 8; i++) lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
        return lfsr;
    endfunction

    // Packet parity over GF(16) with x^4 + x + 1 and generator x^2 + 3x + 2.
    // Bytes go low nibble first, and the first byte on the wire is
    // bytes[8*(count-1)+7 -: 8].
    function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
        logic [6:0] product;
        product = 7'd0;
        for (int i = 0; i < 4; i++) if (b[i]) product = product ^ (7'(a) << i);
        for (int i = 6; i > 3; i--) if (product[i]) product = product ^ (7'b0010011 << (i - 4));
        return product[3:0];
    endfunction

    function automatic logic [7:0] rs_parity(input int count, input logic [31:0] bytes);
        logic [3:0] high;
        logic [3:0] low;
        logic [3:0] feedback;
        logic [7:0] message;
        high = 4'd0;
        low = 4'd0;
        for (int i = count - 1; i >= 0; i--) begin
            message = bytes[8 * i +: 8];
            for (int n = 0; n < 2; n++) begin
                feedback = (n == 0 ? message[3:0] : message[7:4]) ^ high;
                high = low ^ gf16_multiply(feedback, 4'h3);
                low = gf16_multiply(feedback, 4'h2);
            end
        end
        return {low, high};
    endfunction

    // Data island packet as sent. Error kinds 1 and 2 flip header or
    // subpacket bit error_bit after the parity, and 3 cuts the packet after
    // error_bit characters and ends its island there. Kind 4 replaces
    // channel 1's leading guard band and channel 0's second guard character
    // of the packet's island by other TERC4 codes, so the island opens on
    // the first guard character of channels 0 and 2 alone. Kind 5 sends
    // 0x3FF, a TMDS data character that is no TERC4 code, on channel 1 in
    // character error_bit of the packet, and kind 6 on channels 1 and 2.
    typedef struct packed {
        logic [7:0]       error_kind;
        logic [7:0]       error_bit;
        logic [3:0][55:0] subpacket;
        logic [23:0]      header;
    } packet_t;

    // InfoFrames with their checksum
    function automatic packet_t make_infoframe(input logic [23:0] header, input logic [7:0] payload [28]);
        packet_t packet;
        logic [7:0] sum;
        packet = '0;
        packet.header = header;
        sum = header[7:0] + header[15:8] + header[23:16];
        for (int i = 1; i < 28; i++) sum = sum + payload[i];
        payload[0] = 8'(-sum);
        for (int i = 0; i < 28; i++) packet.subpacket[i / 7][8 * (i % 7) +: 8] = payload[i];
        return packet;
    endfunction

    function automatic packet_t avi_packet(input logic [1:0] format);
        logic [7:0] payload [28];
        for (int i = 0; i < 28; i++) payload[i] = 8'h00;
        payload[1] = {1'b0, format, 5'b00000};
        return make_infoframe(24'h0D_02_82, payload);
    endfunction

    // Configuration packet with up to three writes of {address, data}
    function automatic packet_t config_packet(input int count, input logic [43:0] writes [3]);
        logic [7:0] payload [28];
        for (int i = 0; i < 28; i++) payload[i] = 8'h00;
        payload[1] = 8'h42;
        payload[2] = 8'h4A;
        payload[3] = 8'h4B;
        payload[4] = 8'(count);
        for (int k = 0; k < 3; k++) begin
            if (k < count) begin
                payload[5 + 6 * k] = writes[k][39:32];
                payload[6 + 6 * k] = {4'd0, writes[k][43:40]};
                payload[7 + 6 * k] = writes[k][7:0];
                payload[8 + 6 * k] = writes[k][15:8];
                payload[9 + 6 * k] = writes[k][23:16];
                payload[10 + 6 * k] = writes[k][31:24];
            end
        end
        return make_infoframe(24'h1B_01_81, payload);
    endfunction

    // Pixel pipe for RGB and YCbCr 4:4:4, from the formulas of the
    // specification (Pixel pipe). Coefficients are C00 to C22, offsets R, G, B.
    localparam int BAYER [4][4] = '{'{0, 8, 2, 10}, '{12, 4, 14, 6}, '{3, 11, 1, 9}, '{15, 7, 13, 5}};

    function automatic logic [23:0] pipe_pixel(input logic [23:0] raw, input bit ycbcr, input int coefficients [9],
                                               input int offsets [3], input bit dither, input int x, input int y);
        int component [3];
        int value;
        longint total;
        logic [23:0] pixel;
        for (int c = 0; c < 3; c++) component[c] = 16 * int'(raw[23 - 8 * c -: 8]);
        for (int k = 0; k < 3; k++) begin
            value = component[k];
            if (ycbcr) begin
                total = 512;
                for (int j = 0; j < 3; j++) total += longint'(coefficients[3 * k + j]) * longint'(component[j]);
                value = int'(total >>> 10) + offsets[k];
            end
            if (value < 0) value = 0;
            if (value > 4095) value = 4095;
            value = (value + (dither ? BAYER[y % 4][x % 4] : 8)) >> 4;
            pixel[23 - 8 * k -: 8] = 8'(value > 255 ? 255 : value);
        end
        return pixel;
    endfunction

    function automatic int signed14(input logic [13:0] field);
        return int'($signed(field));
    endfunction

    // MATRIX0 to MATRIX5 hold two 14-bit fields each, C00 first
    function automatic logic [31:0] matrix_word(input int coefficients [9], input int offsets [3], input int index);
        int fields [12];
        for (int n = 0; n < 9; n++) fields[n] = coefficients[n];
        for (int n = 0; n < 3; n++) fields[9 + n] = offsets[n];
        return {2'd0, 14'(fields[2 * index + 1]), 2'd0, 14'(fields[2 * index])};
    endfunction

    // Q16.16 from cycles
    function automatic logic [31:0] q16(input real cycles);
        return 32'(longint'(cycles * 65536.0 + 0.5));
    endfunction

endpackage
