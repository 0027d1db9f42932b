// Unit testbench of the HDMI receive path against a small TMDS source
`timescale 1ns / 1ps

module hdmi_rx_tb;

    // Source format
    localparam int H_TOTAL = 253;
    localparam int H_ACTIVE = 118;
    localparam int V_TOTAL = 8;
    localparam int V_ACTIVE = 4;
    localparam int ISLAND_START = 16;
    localparam int EARLY_ISLAND_START = 3;
    localparam int SECOND_ISLAND_GAP = 4;
    localparam int VIDEO_PREAMBLE = 124;
    localparam int HSYNC_START = 30;
    localparam int HSYNC_END = 62;
    localparam int WORDS_PER_LINE = (H_ACTIVE + 3) / 4;
    localparam int CLOCKS_PER_FRAME = H_TOTAL * V_TOTAL / 4;
    localparam int FRAMES = 21;
    localparam int GAP_FRAME = 8;
    localparam int GAP_CLOCKS = 1400;
    localparam int TIMEOUT_BITS = 10;
    localparam logic [51:0] TIMING_EXPECTED = {12'd4, 12'd8, 14'd118, 14'd253};

    // PHY timing at the pin: data valid from 6.7 ns after a rising edge until
    // the next one, other data before. The receive clock reaches the port
    // registers 2 ns after the pin, so a rising-edge capture would see the
    // other data.
    localparam realtime CLOCK_PERIOD_NS = 14.8976;
    localparam realtime INSERTION_NS = 2.0;
    localparam realtime VALID_NS = 6.7;
    localparam realtime CHANGE_NS = 0.1;

    // Pixel path off (self-refresh) for frames 12 to 16, back mid-line in
    // frame 17 while channels 1 and 2 are not decoded, off again after frame
    // 18 and back one clock before the frame start of frame 19
    localparam int OFF_FIRST_FRAME = 12;
    localparam int RETURN_FRAME = 17;
    localparam int RETURN_DELAY = 76;
    localparam int SECOND_OFF_FRAME = 19;
    localparam int OFF_RESET_FRAME = 14;
    localparam int OFF_RESET_DELAY = 76;
    localparam int DECODE_OFF_MIN = 300;

    // An invalid character (balanced q_m with bit 9 equal to bit 8), which
    // decodes to 0xEF, sent once in a blank line and once as a pixel
    localparam logic [9:0] INVALID_CODE = 10'b0000001111;
    localparam int BLANK_ERROR_FRAME = 9;
    localparam int BLANK_ERROR_LINE = 6;
    localparam int BLANK_ERROR_X = 70;
    localparam int PIXEL_ERROR_FRAME = 10;
    localparam int PIXEL_ERROR_LINE = 5;
    localparam int PIXEL_ERROR_X = 7;

    // Expected totals
    localparam int ERRORS_EXPECTED = 7;
    localparam int RELEASE_AFTER_ERRORS = 5;
    localparam int OVERFLOWS_EXPECTED = 3;
    localparam int LOADS_EXPECTED = 16;
    localparam int FRAME_STARTS_EXPECTED = 21;
    localparam int PRESENT_DROPS_EXPECTED = 1;

    // Clocks and reset
    logic clk;
    logic rst_n;
    logic pixel_enable;
    logic pixel_enable_latched;
    logic pixel_clk;

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        pixel_enable = 1'b1;
    end

    always #(CLOCK_PERIOD_NS / 2) clk = ~clk;

    always_latch begin
        if (!clk) begin
            pixel_enable_latched = pixel_enable;
        end
    end

    assign pixel_clk = clk & pixel_enable_latched;

    // Device under test
    logic [39:0]  ch0_data;
    logic [39:0]  ch1_data;
    logic [39:0]  ch2_data;
    logic         pix_valid;
    logic [100:0] pix_word;
    logic         pix_ready;
    logic         pixel_overflow;
    logic         frame_start;
    logic         cfg_valid;
    logic [44:0]  cfg_word;
    logic         cfg_ready;
    logic         packet_error;
    logic         timing_load;
    logic [51:0]  timing;
    logic         source_present;

    hdmi_rx #(
        .PRESENT_TIMEOUT_BITS(TIMEOUT_BITS)
    ) dut (
        .clk           (clk),
        .window_clk    (clk),
        .window_edge   (1'b1),
        .rst_n         (rst_n),
        .scan_mode     (1'b0),
        .pixel_enable  (pixel_enable),
        .pixel_clk     (pixel_clk),
        .ch0_data      (ch0_data),
        .ch1_data      (ch1_data),
        .ch2_data      (ch2_data),
        .pix_valid     (pix_valid),
        .pix_word      (pix_word),
        .pix_ready     (pix_ready),
        .pixel_overflow(pixel_overflow),
        .frame_start   (frame_start),
        .cfg_valid     (cfg_valid),
        .cfg_word      (cfg_word),
        .cfg_ready     (cfg_ready),
        .packet_error  (packet_error),
        .timing_load   (timing_load),
        .timing        (timing),
        .source_present(source_present),
        .window_open   (),
        .window_miss   ()
    );

    // Character streams, one per channel, with the channel skew built in
    logic [9:0] stream0 [$];
    logic [9:0] stream1 [$];
    logic [9:0] stream2 [$];
    int         disparity [3];
    int         drop_channel1;

    logic [100:0] expected_words [$];
    int           expected_frame [$];
    logic [44:0]  expected_cfg [$];

    // Scenario position markers (frame, line, word) for the output-side events
    localparam int STALL_FRAME = 2;
    localparam int STALL_LINE = 6;
    localparam int STALL_WORD = 3;
    localparam int GATE_FRAME = 4;
    localparam int GATE_LINE = 5;
    localparam int GATE_WORD = 5;
    localparam int RESET_FRAME = 6;
    localparam int RESET_LINE = 5;
    localparam int RESET_WORD = 3;

    // Codes
    function automatic logic [9:0] control_code(input logic [1:0] value);
        case (value)
            2'd0: control_code = 10'b1101010100;
            2'd1: control_code = 10'b0010101011;
            2'd2: control_code = 10'b0101010100;
            default: control_code = 10'b1010101011;
        endcase
    endfunction

    function automatic logic [9:0] terc4_code(input logic [3:0] value);
        case (value)
            4'h0: terc4_code = 10'b1010011100;
            4'h1: terc4_code = 10'b1001100011;
            4'h2: terc4_code = 10'b1011100100;
            4'h3: terc4_code = 10'b1011100010;
            4'h4: terc4_code = 10'b0101110001;
            4'h5: terc4_code = 10'b0100011110;
            4'h6: terc4_code = 10'b0110001110;
            4'h7: terc4_code = 10'b0100111100;
            4'h8: terc4_code = 10'b1011001100;
            4'h9: terc4_code = 10'b0100111001;
            4'hA: terc4_code = 10'b0110011100;
            4'hB: terc4_code = 10'b1011000110;
            4'hC: terc4_code = 10'b1010001110;
            4'hD: terc4_code = 10'b1001110001;
            4'hE: terc4_code = 10'b0101100011;
            default: terc4_code = 10'b1011000011;
        endcase
    endfunction

    function automatic int ones8(input logic [7:0] value);
        ones8 = 0;
        for (int index = 0; index < 8; index++) begin
            ones8 = ones8 + int'(value[index]);
        end
    endfunction

    // DVI encoder with running disparity
    function automatic logic [9:0] tmds_encode(input logic [7:0] data, input int count_in, output int count_out);
        logic [8:0] q_m;
        int ones;
        int zeros;
        logic [9:0] code;

        if ((ones8(data) > 4) || ((ones8(data) == 4) && !data[0])) begin
            q_m[0] = data[0];
            for (int index = 1; index < 8; index++) begin
                q_m[index] = ~(q_m[index-1] ^ data[index]);
            end
            q_m[8] = 1'b0;
        end else begin
            q_m[0] = data[0];
            for (int index = 1; index < 8; index++) begin
                q_m[index] = q_m[index-1] ^ data[index];
            end
            q_m[8] = 1'b1;
        end

        ones = ones8(q_m[7:0]);
        zeros = 8 - ones;
        if ((count_in == 0) || (ones == zeros)) begin
            code = {~q_m[8], q_m[8], q_m[8] ? q_m[7:0] : ~q_m[7:0]};
            count_out = q_m[8] ? count_in + ones - zeros : count_in + zeros - ones;
        end else if (((count_in > 0) && (ones > zeros)) || ((count_in < 0) && (zeros > ones))) begin
            code = {1'b1, q_m[8], ~q_m[7:0]};
            count_out = count_in + (q_m[8] ? 2 : 0) + zeros - ones;
        end else begin
            code = {1'b0, q_m[8], q_m[7:0]};
            count_out = count_in - (q_m[8] ? 0 : 2) + ones - zeros;
        end
        tmds_encode = code;
    endfunction

    function automatic logic [7:0] bch_parity(input logic [55:0] data, input int length);
        logic [7:0] state;
        state = 8'd0;
        for (int index = 0; index < length; index++) begin
            state = (state >> 1) ^ ((state[0] ^ data[index]) ? 8'h83 : 8'h00);
        end
        bch_parity = state;
    endfunction

    // Pixel values, with some bytes that decode from TERC4 and guard codes
    function automatic logic [23:0] pixel_value(input int frame, input int line, input int x);
        logic [7:0] red;
        logic [7:0] green;
        logic [7:0] blue;
        red = 8'(frame * 53 + line * 31 + x * 7);
        green = 8'(x * 13 + line * 5) ^ 8'h5A;
        blue = 8'(frame + x * x + line * 3);
        if (x % 9 == 2) begin
            blue = 8'hAB;
        end
        if (x % 7 == 4) begin
            green = 8'h5B;
        end
        if (x % 11 == 1) begin
            red = 8'h93;
        end
        pixel_value = {red, green, blue};
    endfunction

    function automatic logic [23:0] received_pixel(input int frame, input int line, input int x);
        received_pixel = pixel_value(frame, line, x);
        if (frame == PIXEL_ERROR_FRAME && line == PIXEL_ERROR_LINE && x == PIXEL_ERROR_X) begin
            received_pixel[7:0] = 8'hEF;
        end
    endfunction

    // Character emission
    task automatic push(input logic [9:0] code0, input logic [9:0] code1, input logic [9:0] code2);
        stream0.push_back(code0);
        if (drop_channel1 > 0) begin
            drop_channel1 = drop_channel1 - 1;
        end else begin
            stream1.push_back(code1);
        end
        stream2.push_back(code2);
    endtask

    function automatic logic hsync_at(input int x);
        hsync_at = (x >= HSYNC_START) && (x < HSYNC_END);
    endfunction

    // VSYNC is active low from line 1 to line 3, changing at the HSYNC start
    function automatic logic vsync_at(input int line, input int x);
        int position;
        position = line * H_TOTAL + x;
        vsync_at = !((position >= H_TOTAL + HSYNC_START) && (position < 3 * H_TOTAL + HSYNC_START));
    endfunction

    task automatic emit_control(input int line, input int x, input logic [1:0] control1, input logic [1:0] control2);
        for (int channel = 0; channel < 3; channel++) begin
            disparity[channel] = 0;
        end
        push(control_code({vsync_at(line, x), hsync_at(x)}), control_code(control1), control_code(control2));
    endtask

    task automatic emit_island_guard(input int line, input int x);
        push(terc4_code({2'b11, vsync_at(line, x), hsync_at(x)}), 10'b0100110011, 10'b0100110011);
    endtask

    // Packet under construction
    logic [23:0]  packet_header;
    logic [223:0] packet_body;

    task automatic packet_clear(input logic [7:0] hb0, input logic [7:0] hb1, input logic [7:0] hb2);
        packet_header = {hb2, hb1, hb0};
        packet_body = '0;
    endtask

    task automatic packet_byte(input int index, input logic [7:0] value);
        packet_body[8*index +: 8] = value;
    endtask

    task automatic packet_checksum();
        logic [7:0] sum;
        sum = packet_header[7:0] + packet_header[15:8] + packet_header[23:16];
        for (int index = 1; index < 28; index++) begin
            sum = sum + packet_body[8*index +: 8];
        end
        packet_body[7:0] = 8'd0 - sum;
    endtask

    task automatic packet_avi(input logic [1:0] format);
        packet_clear(8'h82, 8'h02, 8'h0D);
        packet_byte(1, {1'b0, format, 5'b00000});
        packet_byte(2, 8'h08);
        packet_checksum();
    endtask

    task automatic packet_config(input int count, input logic [11:0] address [3], input logic [31:0] data [3]);
        packet_clear(8'h81, 8'h01, 8'h1B);
        packet_byte(1, 8'h42);
        packet_byte(2, 8'h4A);
        packet_byte(3, 8'h4B);
        packet_byte(4, 8'(count));
        for (int index = 0; index < count && index < 3; index++) begin
            packet_byte(5 + 6 * index, address[index][7:0]);
            packet_byte(6 + 6 * index, {4'd0, address[index][11:8]});
            packet_byte(7 + 6 * index, data[index][7:0]);
            packet_byte(8 + 6 * index, data[index][15:8]);
            packet_byte(9 + 6 * index, data[index][23:16]);
            packet_byte(10 + 6 * index, data[index][31:24]);
        end
        packet_checksum();
    endtask

    // Sends the packet under construction: flip_header and flip_sub corrupt
    // one bit after the parity is formed, cut ends it early, and first_low
    // clears channel 0 bit 3 on its first character.
    task automatic emit_packet(input int line, inout int x, input int flip_header, input int flip_sub, input int cut,
                               input logic first_low);
        logic [31:0] header_bits;
        logic [63:0] sub_bits [4];
        logic [55:0] sub_data;

        header_bits = {bch_parity({32'd0, packet_header}, 24), packet_header};
        for (int sub = 0; sub < 4; sub++) begin
            sub_data = packet_body[56*sub +: 56];
            sub_bits[sub] = {bch_parity(sub_data, 56), sub_data};
        end
        if (flip_header >= 0) begin
            header_bits[flip_header] = ~header_bits[flip_header];
        end
        if (flip_sub >= 0) begin
            sub_bits[flip_sub / 64][flip_sub % 64] = ~sub_bits[flip_sub / 64][flip_sub % 64];
        end

        for (int index = 0; index < cut; index++) begin
            logic [3:0] nibble0;
            logic [3:0] nibble1;
            logic [3:0] nibble2;
            nibble0 = {!(first_low && (index == 0)), header_bits[index], vsync_at(line, x), hsync_at(x)};
            for (int sub = 0; sub < 4; sub++) begin
                nibble1[sub] = sub_bits[sub][2*index];
                nibble2[sub] = sub_bits[sub][2*index+1];
            end
            push(terc4_code(nibble0), terc4_code(nibble1), terc4_code(nibble2));
            x = x + 1;
        end
    endtask

    // Island contents of the scenario
    task automatic emit_island_packets(input int frame, input int line, inout int x);
        logic [11:0] address [3];
        logic [31:0] data [3];

        if (frame == 0 && line == 0) begin
            packet_avi(2'd1);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            packet_clear(8'h00, 8'h00, 8'h00);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 0 && line == 1) begin
            address = '{12'h010, 12'hABC, 12'h000};
            data = '{32'h11223344, 32'hDEADBEEF, 32'h0};
            packet_config(2, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b0, 12'h010, 32'h11223344});
            expected_cfg.push_back({1'b1, 12'hABC, 32'hDEADBEEF});
        end else if (frame == 0 && line == 2) begin
            packet_avi(2'd2);
            emit_packet(line, x, 5, -1, 32, 1'b1);
            packet_clear(8'h81, 8'h01, 8'h1B);
            packet_byte(1, 8'h03);
            packet_byte(2, 8'h0C);
            packet_byte(3, 8'h00);
            packet_byte(4, 8'h01);
            packet_checksum();
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 0 && line == 3) begin
            address = '{12'h020, 12'h0, 12'h0};
            data = '{32'h1, 32'h0, 32'h0};
            packet_config(0, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            packet_avi(2'd0);
            packet_byte(0, packet_body[7:0] + 8'd1);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 0 && line == 5) begin
            packet_clear(8'h00, 8'h00, 8'h00);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            emit_packet(line, x, -1, 2 * 64 + 17, 32, 1'b1);
        end else if (frame == 1 && line == 0) begin
            packet_avi(2'd2);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            packet_clear(8'h00, 8'h00, 8'h00);
            emit_packet(line, x, -1, -1, 32, 1'b0);
        end else if (frame == 1 && line == 1) begin
            address = '{12'h100, 12'h104, 12'hFFF};
            data = '{32'h00000001, 32'hCAFEF00D, 32'h80000000};
            packet_config(3, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b0, 12'h100, 32'h00000001});
            expected_cfg.push_back({1'b0, 12'h104, 32'hCAFEF00D});
            expected_cfg.push_back({1'b1, 12'hFFF, 32'h80000000});
        end else if (frame == 1 && line == 2) begin
            address = '{12'h200, 12'h0, 12'h0};
            data = '{32'h12345678, 32'h0, 32'h0};
            packet_config(1, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 2 && line == 0) begin
            packet_avi(2'd0);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 2 && line == 2) begin
            packet_clear(8'h00, 8'h00, 8'h00);
            emit_packet(line, x, -1, -1, 20, 1'b1);
        end else if (frame == 2 && line == 5) begin
            packet_avi(2'd2);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 3 && line == 0) begin
            packet_avi(2'd1);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 4 && line == 0) begin
            packet_avi(2'd2);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 5 && line == 0) begin
            packet_avi(2'd3);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 6 && line == 0) begin
            packet_avi(2'd1);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 7 && line == 1) begin
            address = '{12'h3A5, 12'h0, 12'h0};
            data = '{32'h0BADC0DE, 32'h0, 32'h0};
            packet_config(1, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b1, 12'h3A5, 32'h0BADC0DE});
        end else if (frame == 8 && line == 0) begin
            packet_avi(2'd2);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame == 9 && line == 0) begin
            // First island after the long gap
            address = '{12'h051, 12'h0, 12'h0};
            data = '{32'hA5A50001, 32'h0, 32'h0};
            packet_config(1, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b1, 12'h051, 32'hA5A50001});
        end else if (frame == 11 && line == 1) begin
            address = '{12'h061, 12'h0, 12'h0};
            data = '{32'h00C0FFEE, 32'h0, 32'h0};
            packet_config(1, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b1, 12'h061, 32'h00C0FFEE});
        end else if (frame == 12 && line == 1) begin
            // Pixel path off from here
            address = '{12'h071, 12'h072, 12'h0};
            data = '{32'h71717171, 32'h72727272, 32'h0};
            packet_config(2, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b0, 12'h071, 32'h71717171});
            expected_cfg.push_back({1'b1, 12'h072, 32'h72727272});
        end else if (frame == 13 && line == 2) begin
            address = '{12'h081, 12'h0, 12'h0};
            data = '{32'h81818181, 32'h0, 32'h0};
            packet_config(1, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b1, 12'h081, 32'h81818181});
        end else if (frame == 13 && line == 5) begin
            // Island right after the video period of line 4
            address = '{12'h0C1, 12'h0, 12'h0};
            data = '{32'hC1C1C1C1, 32'h0, 32'h0};
            packet_config(1, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b1, 12'h0C1, 32'hC1C1C1C1});
        end else if (frame == 14 && line == 1) begin
            packet_avi(2'd2);
            emit_packet(line, x, -1, 3 * 64 + 40, 32, 1'b1);
        end else if (frame == 15 && line == 0) begin
            // First configuration packet after the reset with the gates closed
            address = '{12'h091, 12'h092, 12'h093};
            data = '{32'h91919191, 32'h92929292, 32'h93939393};
            packet_config(3, address, data);
            emit_packet(line, x, -1, -1, 32, 1'b1);
            expected_cfg.push_back({1'b0, 12'h091, 32'h91919191});
            expected_cfg.push_back({1'b0, 12'h092, 32'h92929292});
            expected_cfg.push_back({1'b1, 12'h093, 32'h93939393});
        end else if (frame == 16 && line == 0) begin
            // The reset set the format to RGB
            packet_avi(2'd2);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end else if (frame >= 9 && line == 0) begin
            packet_clear(8'h00, 8'h00, 8'h00);
            emit_packet(line, x, -1, -1, 32, 1'b1);
        end
    endtask

    function automatic logic has_island(input int frame, input int line);
        has_island = (frame == 0 && line <= 3) || (frame == 0 && line == 5) || (frame == 1 && line <= 2) ||
                     (frame == 2 && (line == 0 || line == 2 || line == 5)) || (frame >= 3 && frame <= 6 && line == 0) ||
                     (frame == 7 && line == 1) || (frame >= 8 && line == 0) || (frame == 11 && line == 1) ||
                     (frame == 12 && line == 1) || (frame == 13 && (line == 2 || line == 5)) ||
                     (frame == 14 && line == 1);
    endfunction

    // One island follows the video period of the line before after the
    // shortest control period, 12 characters with the preamble
    function automatic int island_start(input int frame, input int line);
        island_start = (frame == 13 && line == 5) ? EARLY_ISLAND_START : ISLAND_START;
    endfunction

    // A second island four control characters and a preamble after the first
    function automatic logic has_second_island(input int frame, input int line);
        has_second_island = (frame == 11 && line == 1) || (frame == 13 && line == 2);
    endfunction

    task automatic emit_second_island_packets(input int frame, input int line, inout int x);
        logic [11:0] address [3];
        logic [31:0] data [3];

        address = '{12'h0A0 + 12'(frame), 12'h0, 12'h0};
        data = '{32'hB0B00000 + 32'(frame), 32'h0, 32'h0};
        packet_config(1, address, data);
        emit_packet(line, x, -1, -1, 32, 1'b1);
        expected_cfg.push_back({1'b1, address[0], data[0]});
    endtask

    // Pixel words are expected only from frames that the packer starts on
    function automatic logic words_expected(input int frame);
        words_expected = !((frame >= OFF_FIRST_FRAME && frame <= RETURN_FRAME) || frame == SECOND_OFF_FRAME);
    endfunction

    function automatic logic [1:0] frame_format(input int frame);
        case (frame)
            0: frame_format = 2'd1;
            1: frame_format = 2'd2;
            2: frame_format = 2'd0;
            3: frame_format = 2'd1;
            4: frame_format = 2'd2;
            5: frame_format = 2'd2;
            6: frame_format = 2'd1;
            7: frame_format = 2'd0;
            default: frame_format = 2'd2;
        endcase
    endfunction

    task automatic emit_line(input int frame, input int line);
        int x;
        x = 0;

        // Skew changes: channel 1 loses four control characters, and later
        // channel 0 falls seven behind channel 1, so that channels 1 and 2
        // lead the deskew by as much as it takes
        if (frame == 3 && line == 0) begin
            drop_channel1 = 4;
        end
        if (frame == 13 && line == 0) begin
            for (int index = 0; index < 7; index++) begin
                stream0.push_back(control_code({vsync_at(line, 0), hsync_at(0)}));
            end
        end

        while (x < island_start(frame, line)) begin
            emit_control(line, x, 2'd0, 2'd0);
            x = x + 1;
        end

        if (has_island(frame, line)) begin
            for (int index = 0; index < 8; index++) begin
                emit_control(line, x, 2'd1, 2'd1);
                x = x + 1;
            end
            for (int index = 0; index < 2; index++) begin
                emit_island_guard(line, x);
                x = x + 1;
            end
            emit_island_packets(frame, line, x);
            for (int index = 0; index < 2; index++) begin
                emit_island_guard(line, x);
                x = x + 1;
            end
        end

        if (has_second_island(frame, line)) begin
            for (int index = 0; index < SECOND_ISLAND_GAP; index++) begin
                emit_control(line, x, 2'd0, 2'd0);
                x = x + 1;
            end
            for (int index = 0; index < 8; index++) begin
                emit_control(line, x, 2'd1, 2'd1);
                x = x + 1;
            end
            for (int index = 0; index < 2; index++) begin
                emit_island_guard(line, x);
                x = x + 1;
            end
            emit_second_island_packets(frame, line, x);
            for (int index = 0; index < 2; index++) begin
                emit_island_guard(line, x);
                x = x + 1;
            end
        end

        while (x < VIDEO_PREAMBLE) begin
            if (frame == BLANK_ERROR_FRAME && line == BLANK_ERROR_LINE && x == BLANK_ERROR_X) begin
                push(control_code({vsync_at(line, x), hsync_at(x)}), control_code(2'd0), INVALID_CODE);
            end else begin
                emit_control(line, x, 2'd0, 2'd0);
            end
            x = x + 1;
        end

        if (line >= V_TOTAL - V_ACTIVE) begin
            for (int index = 0; index < 8; index++) begin
                emit_control(line, x, 2'd1, 2'd0);
                x = x + 1;
            end
            push(10'b1011001100, 10'b0100110011, 10'b1011001100);
            push(10'b1011001100, 10'b0100110011, 10'b1011001100);
            x = x + 2;
            for (int pixel = 0; pixel < H_ACTIVE; pixel++) begin
                logic [23:0] value;
                logic [9:0] codes [3];
                value = pixel_value(frame, line, pixel);
                for (int channel = 0; channel < 3; channel++) begin
                    int count_out;
                    codes[channel] = tmds_encode(value[8*channel +: 8], disparity[channel], count_out);
                    disparity[channel] = count_out;
                end
                if (frame == PIXEL_ERROR_FRAME && line == PIXEL_ERROR_LINE && pixel == PIXEL_ERROR_X) begin
                    codes[0] = INVALID_CODE;
                end
                push(codes[0], codes[1], codes[2]);
                x = x + 1;
            end
            for (int word = 0; word < WORDS_PER_LINE && words_expected(frame); word++) begin
                logic [95:0] pixels;
                for (int slot = 0; slot < 4; slot++) begin
                    int pixel;
                    pixel = 4 * word + slot;
                    pixels[24*slot +: 24] = (pixel < H_ACTIVE) ? received_pixel(frame, line, pixel) : 24'd0;
                end
                expected_words.push_back({frame_format(frame), word == WORDS_PER_LINE - 1, word == 0,
                                          (word == 0) && (line == V_TOTAL - V_ACTIVE), pixels});
                expected_frame.push_back(frame);
            end
        end

        while (x < H_TOTAL) begin
            emit_control(line, x, 2'd0, 2'd0);
            x = x + 1;
        end
    endtask

    task automatic build_streams();
        drop_channel1 = 0;

        // Initial skew: channel 1 five characters late, channel 2 two
        for (int index = 0; index < 64; index++) begin
            emit_control(0, 0, 2'd0, 2'd0);
        end
        for (int index = 0; index < 5; index++) begin
            stream1.push_front(control_code(2'd0));
        end
        for (int index = 0; index < 2; index++) begin
            stream2.push_front(control_code(2'd0));
        end

        for (int frame = 0; frame < FRAMES; frame++) begin
            for (int line = 0; line < V_TOTAL; line++) begin
                emit_line(frame, line);
            end
            if (frame == GAP_FRAME) begin
                for (int index = 0; index < 4 * GAP_CLOCKS; index++) begin
                    emit_control(0, 0, 2'd0, 2'd0);
                end
            end
        end
    endtask

    // Drive four characters a clock
    int clock_index;

    function automatic logic [9:0] stream_at(input int channel, input int index);
        logic [9:0] idle;
        idle = (channel == 0) ? control_code(2'd2) : control_code(2'd0);
        case (channel)
            0: stream_at = (index < stream0.size()) ? stream0[index] : idle;
            1: stream_at = (index < stream1.size()) ? stream1[index] : idle;
            default: stream_at = (index < stream2.size()) ? stream2[index] : idle;
        endcase
    endfunction

    // Times are counted from the rising edge at the port registers, which
    // comes INSERTION_NS after the one at the pin.
    logic [39:0] valid_word [3];
    int          alignment_errors;
    logic [2:0]  reset_history;

    always @(posedge clk) begin
        reset_history <= {reset_history[1:0], rst_n};

        // The port register must hold the word that was valid before this edge
        #(CHANGE_NS);
        if ((&reset_history) && ({dut.port_ch2, dut.port_ch1, dut.port_ch0} !== {valid_word[2], valid_word[1], valid_word[0]})) begin
            if (alignment_errors < 5) begin
                $error("port registers hold %h, expected the word valid before the edge, %h",
                       {dut.port_ch2, dut.port_ch1, dut.port_ch0}, {valid_word[2], valid_word[1], valid_word[0]});
            end
            alignment_errors++;
        end

        #(VALID_NS - INSERTION_NS - CHANGE_NS);
        for (int lane = 0; lane < 4; lane++) begin
            valid_word[0][10*lane +: 10] = stream_at(0, 4 * clock_index + lane);
            valid_word[1][10*lane +: 10] = stream_at(1, 4 * clock_index + lane);
            valid_word[2][10*lane +: 10] = stream_at(2, 4 * clock_index + lane);
        end
        ch0_data = valid_word[0];
        ch1_data = valid_word[1];
        ch2_data = valid_word[2];
        clock_index = clock_index + 1;

        #(CLOCK_PERIOD_NS - VALID_NS + CHANGE_NS);
        ch0_data = {$urandom, $urandom};
        ch1_data = {$urandom, $urandom};
        ch2_data = {$urandom, $urandom};
    end

    // Checks on the receive clock
    int errors;
    int cfg_index;
    int error_pulses;
    int overflow_pulses;
    int loads;
    int loads_since_reset;
    int frame_starts;
    int present_drops;
    logic present_last;
    logic reset_event;
    int   last_error_clock;
    int   last_overflow_clock;
    int   pixel_clocks;
    int   decode_off_clocks;

    initial begin
        cfg_ready = 1'b1;
    end

    always @(posedge clk) begin
        if (cfg_valid && cfg_ready) begin
            if (cfg_index >= expected_cfg.size()) begin
                $error("unexpected configuration write %h", cfg_word);
                errors++;
            end else if (cfg_word !== expected_cfg[cfg_index]) begin
                $error("configuration write %0d is %h, expected %h", cfg_index, cfg_word, expected_cfg[cfg_index]);
                errors++;
            end
            cfg_index++;
        end

        if (packet_error) begin
            error_pulses++;
            if (clock_index - last_error_clock < 4) begin
                $error("packet_error pulses %0d clocks apart", clock_index - last_error_clock);
                errors++;
            end
            last_error_clock = clock_index;
        end

        // Hold the writes from frame 0's first pixel, so the packet of frame 1
        // line 2 meets the three writes of line 1 still waiting
        if (frame_start) begin
            frame_starts++;
            if (frame_starts == 1) begin
                cfg_ready <= 1'b0;
            end

            // Pixel path back mid-line while channels 1 and 2 are not decoded
            if (frame_starts == RETURN_FRAME + 1) begin
                fork
                    begin
                        repeat (RETURN_DELAY) @(negedge clk);
                        if (dut.in_video !== 1'b1 || dut.decode_enable !== 1'b0) begin
                            $error("decoding of channels 1 and 2 had not stopped when the pixel path returned");
                            errors++;
                        end
                        pixel_enable = 1'b1;
                    end
                join_none
            end

            // Reset with the decode and packet gates closed
            if (frame_starts == OFF_RESET_FRAME + 1) begin
                fork
                    begin
                        repeat (OFF_RESET_DELAY) @(negedge clk);
                        if (dut.decode_enable !== 1'b0 || dut.u_packets.chunk_load !== 1'b0 ||
                            dut.u_packets.taken !== 1'b0 || dut.island_valid !== 4'd0) begin
                            $error("gates not closed at the reset of frame %0d", OFF_RESET_FRAME);
                            errors++;
                        end
                        reset_event = 1'b1;
                        rst_n = 1'b0;
                        repeat (4) @(negedge clk);
                        rst_n = 1'b1;
                        loads_since_reset = 0;
                        @(negedge clk);
                        reset_event = 1'b0;
                    end
                join_none
            end

            // Pixel path back so that the packer's first edge meets a frame
            // start, which must wait for the pixels and be skipped
            if (frame_starts == SECOND_OFF_FRAME) begin
                fork
                    begin
                        repeat (CLOCKS_PER_FRAME - 3) @(posedge clk);
                        @(negedge clk);
                        pixel_enable = 1'b1;
                        @(negedge clk);
                        if (dut.video_sof === 4'd0) begin
                            $error("the frame start missed the first pixel clock after the pixel path returned");
                            errors++;
                        end
                    end
                join_none
            end
        end

        if (rst_n && pixel_enable && (dut.decode_enable !== 1'b1)) begin
            $error("channels 1 and 2 not decoded while the pixel path runs");
            errors++;
        end
        if (rst_n && !dut.decode_enable) begin
            decode_off_clocks++;
        end

        if (timing_load) begin
            loads++;
            loads_since_reset++;
            if (timing !== TIMING_EXPECTED) begin
                $error("timing %h, expected %h", timing, TIMING_EXPECTED);
                errors++;
            end
            if (source_present !== 1'b1) begin
                $error("source_present low at a timing load");
                errors++;
            end
        end

        if (rst_n && $isunknown({pix_valid, pixel_overflow, frame_start, cfg_valid, packet_error, timing_load, timing,
                                 source_present})) begin
            $error("control output unknown after reset");
            errors++;
        end

        if (rst_n && (loads_since_reset == 0) && (source_present !== 1'b0)) begin
            $error("source_present high before a full frame was measured");
            errors++;
        end

        if (present_last && !source_present && !reset_event) begin
            present_drops++;
        end
        present_last <= source_present;
    end

    // Release the writes once the dropped packet has been reported
    always @(posedge clk) begin
        if (!cfg_ready && (error_pulses == RELEASE_AFTER_ERRORS)) begin
            repeat (8) @(posedge clk);
            cfg_ready <= 1'b1;
        end
    end

    always @(posedge pixel_clk) begin
        pixel_clocks++;
        if (pixel_overflow) begin
            overflow_pulses++;
            if (pixel_clocks - last_overflow_clock < 4) begin
                $error("pixel_overflow pulses %0d pixel clocks apart", pixel_clocks - last_overflow_clock);
                errors++;
            end
            last_overflow_clock = pixel_clocks;
        end
    end

    // Pixel words
    int   word_index;
    int   last_frame;
    logic skip_to_frame;
    int   stall_count;
    logic stall_done;
    logic gate_done;
    logic reset_done;

    initial begin
        pix_ready = 1'b1;
    end

    function automatic int line_of(input int index);
        line_of = (index / WORDS_PER_LINE) % V_ACTIVE + V_TOTAL - V_ACTIVE;
    endfunction

    function automatic int word_of(input int index);
        word_of = index % WORDS_PER_LINE;
    endfunction

    always @(posedge pixel_clk) begin
        if (pix_valid) begin
            if (skip_to_frame) begin
                while (word_index < expected_words.size() && expected_frame[word_index] <= last_frame) begin
                    word_index++;
                end
                skip_to_frame <= 1'b0;
            end

            if (word_index >= expected_words.size()) begin
                $error("unexpected pixel word %h", pix_word);
                errors++;
            end else begin
                if (pix_word !== expected_words[word_index]) begin
                    $error("word %0d (frame %0d line %0d word %0d) is %h, expected %h", word_index,
                           expected_frame[word_index], line_of(word_index), word_of(word_index), pix_word,
                           expected_words[word_index]);
                    errors++;
                end

                // Scenario events keyed on the word just seen
                if (pix_ready && !stall_done && expected_frame[word_index] == STALL_FRAME &&
                    line_of(word_index) == STALL_LINE && word_of(word_index) == STALL_WORD) begin
                    stall_done <= 1'b1;
                    stall_count <= OVERFLOWS_EXPECTED;
                    pix_ready <= 1'b0;
                end
                if (!gate_done && expected_frame[word_index] == GATE_FRAME && line_of(word_index) == GATE_LINE &&
                    word_of(word_index) == GATE_WORD) begin
                    gate_done <= 1'b1;
                    skip_to_frame <= 1'b1;
                    fork
                        begin
                            @(negedge clk);
                            pixel_enable = 1'b0;
                            repeat (20) @(negedge clk);
                            pixel_enable = 1'b1;
                        end
                    join_none
                end
                if (!reset_done && expected_frame[word_index] == RESET_FRAME && line_of(word_index) == RESET_LINE &&
                    word_of(word_index) == RESET_WORD) begin
                    reset_done <= 1'b1;
                    skip_to_frame <= 1'b1;
                    fork
                        begin
                            @(negedge clk);
                            reset_event = 1'b1;
                            rst_n = 1'b0;
                            repeat (4) @(negedge clk);
                            rst_n = 1'b1;
                            loads_since_reset = 0;
                            @(negedge clk);
                            reset_event = 1'b0;
                        end
                    join_none
                end

                // Pixel path off after the last word of frames 11 and 18
                if ((expected_frame[word_index] == OFF_FIRST_FRAME - 1 ||
                     expected_frame[word_index] == SECOND_OFF_FRAME - 1) &&
                    line_of(word_index) == V_TOTAL - 1 && word_of(word_index) == WORDS_PER_LINE - 1) begin
                    fork
                        begin
                            @(negedge clk);
                            pixel_enable = 1'b0;
                        end
                    join_none
                end

                last_frame <= expected_frame[word_index];
                word_index++;
            end
        end

        if (stall_count > 0) begin
            stall_count <= stall_count - 1;
            if (stall_count == 1) begin
                pix_ready <= 1'b1;
            end
        end
    end

    // Test sequence
    initial begin
        errors = 0;
        cfg_index = 0;
        error_pulses = 0;
        overflow_pulses = 0;
        loads = 0;
        loads_since_reset = 0;
        frame_starts = 0;
        present_drops = 0;
        present_last = 1'b0;
        reset_event = 1'b0;
        last_error_clock = -100;
        last_overflow_clock = -100;
        pixel_clocks = 0;
        decode_off_clocks = 0;
        alignment_errors = 0;
        reset_history = '0;
        valid_word = '{default: '0};
        word_index = 0;
        last_frame = -1;
        skip_to_frame = 1'b0;
        stall_count = 0;
        stall_done = 1'b0;
        gate_done = 1'b0;
        reset_done = 1'b0;
        clock_index = 0;
        ch0_data = '0;
        ch1_data = '0;
        ch2_data = '0;

        build_streams();
        $display("stream: %0d characters on channel 0, %0d expected words, %0d expected writes", stream0.size(),
                 expected_words.size(), expected_cfg.size());

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        while (clock_index < stream0.size() / 4 + 64) begin
            @(posedge clk);
        end

        // Final tallies
        if (word_index != expected_words.size()) begin
            $error("%0d of %0d pixel words seen", word_index, expected_words.size());
            errors++;
        end
        if (cfg_index != expected_cfg.size()) begin
            $error("%0d of %0d configuration writes seen", cfg_index, expected_cfg.size());
            errors++;
        end
        if (error_pulses != ERRORS_EXPECTED) begin
            $error("%0d packet errors, expected %0d", error_pulses, ERRORS_EXPECTED);
            errors++;
        end
        if (overflow_pulses != OVERFLOWS_EXPECTED) begin
            $error("%0d overflow pulses, expected %0d", overflow_pulses, OVERFLOWS_EXPECTED);
            errors++;
        end
        if (loads != LOADS_EXPECTED) begin
            $error("%0d timing loads, expected %0d", loads, LOADS_EXPECTED);
            errors++;
        end
        if (frame_starts != FRAME_STARTS_EXPECTED) begin
            $error("%0d frame starts, expected %0d", frame_starts, FRAME_STARTS_EXPECTED);
            errors++;
        end
        if (alignment_errors != 0) begin
            $error("port registers off the PHY word at %0d clocks", alignment_errors);
            errors++;
        end
        if (decode_off_clocks < DECODE_OFF_MIN) begin
            $error("channels 1 and 2 undecoded for %0d clocks, expected at least %0d", decode_off_clocks,
                   DECODE_OFF_MIN);
            errors++;
        end
        if (present_drops != PRESENT_DROPS_EXPECTED) begin
            $error("source_present fell %0d times without reset, expected %0d", present_drops,
                   PRESENT_DROPS_EXPECTED);
            errors++;
        end

        $display("words %0d, writes %0d, packet errors %0d, overflows %0d, timing loads %0d, frame starts %0d",
                 word_index, cfg_index, error_pulses, overflow_pulses, loads, frame_starts);
        $display("channels 1 and 2 undecoded for %0d clocks", decode_off_clocks);
        if (errors == 0) begin
            $display("PASS hdmi_rx_tb");
        end else begin
            $display("FAIL hdmi_rx_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
