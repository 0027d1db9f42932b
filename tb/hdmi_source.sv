// HDMI 1.4 source model, four TMDS characters per channel per clock
module hdmi_source (
    input  logic        clk,
    output logic [39:0] ch0_data,
    output logic [39:0] ch1_data,
    output logic [39:0] ch2_data
);

    import tb_pkg::*;

    localparam int MAX_PIXELS = 16384;
    localparam int MAX_ISLAND = 8 + 2 + 32 * 18 + 2;

    // Timing, in characters and lines
    int h_total = 80;
    int h_active = 64;
    int v_total = 12;
    int v_active = 8;
    int hsync_start = 66;
    int hsync_width = 4;
    int vsync_line = 9;
    int vsync_lines = 2;
    int island_start = 4;
    int island_split = 0;

    // Packet repeated in every frame, in an island of its own that starts
    // at a given character of one active line's horizontal blank, and the
    // time at which that island's last character went out
    bit frame_packet_enable = 1'b0;
    packet_t frame_packet = '0;
    int frame_packet_line = 1;
    int frame_packet_start = 0;
    realtime frame_packet_time = 0.0;

    // Launch: a PHY changes its data shortly after the rising edge at the
    // pin. The falling-edge launch of the first bench is kept as an option.
    bit launch_at_rise = 1'b1;
    realtime launch_ns = 0.3;

    // Content
    bit video_enable = 1'b0;
    bit avi_enable = 1'b1;
    logic [1:0] avi_format = 2'd0;
    logic [23:0] pixels [2][MAX_PIXELS] = '{default: '{default: 24'd0}};
    int shown_bank = 0;
    bit staged = 1'b0;
    int staged_bank = 0;
    logic [1:0] staged_format = 2'd0;
    bit swap_at_frame = 1'b0;
    int skew [3] = '{0, 0, 0};
    packet_t packet_queue [$];

    // Observation
    int frame_count = 0;
    realtime frame_time = 0.0;
    realtime first_frame_time = 0.0;
    int packets_sent = 0;
    bit frame_video = 1'b0;
    int frame_format = 0;

    // Generator state
    int x = 0;
    int y = 0;
    int disparity [3] = '{0, 0, 0};
    logic [9:0] history [3][8];
    int island_length = 0;
    logic [3:0] island_ch0 [MAX_ISLAND];
    logic [3:0] island_ch1 [MAX_ISLAND];
    logic [3:0] island_ch2 [MAX_ISLAND];
    logic [1:0] island_kind [MAX_ISLAND];
    int island_at = 4;
    bit guard_fault = 1'b0;
    int bad_character = -1;
    bit bad_both = 1'b0;
    bit frame_island = 1'b0;

    // A TMDS data character in place of the first control token after each
    // active line, as a bit error would leave it, on channel 2 after even
    // lines and on channel 1 after odd ones. The other two channels still
    // make that position a control position by their vote.
    bit control_fault = 1'b0;

    initial begin
        ch0_data = 40'd0;
        ch1_data = 40'd0;
        ch2_data = 40'd0;
        for (int c = 0; c < 3; c++) begin
            for (int k = 0; k < 8; k++) history[c][k] = CONTROL_TOKEN[0];
        end
        for (int i = 0; i < MAX_ISLAND; i++) begin
            island_ch0[i] = 4'd0;
            island_ch1[i] = 4'd0;
            island_ch2[i] = 4'd0;
            island_kind[i] = 2'd0;
        end
    end

    task automatic send_packet(input packet_t packet);
        packet_queue.push_back(packet);
    endtask

    // New content from the next frame start on. The AVI InfoFrame of the
    // blank before it carries the new format.
    task automatic stage_frame(input int bank, input logic [1:0] format);
        staged_bank = bank;
        staged_format = format;
        staged = 1'b1;
    endtask

    function automatic bit vsync_at(input int line);
        return line >= vsync_line && line < vsync_line + vsync_lines;
    endfunction

    function automatic bit hsync_at(input int position);
        return position >= hsync_start && position < hsync_start + hsync_width;
    endfunction

    // Data island of the current blank line
    task automatic build_island();
        packet_t packets [$];
        int room;
        int position;
        int length;
        logic [31:0] header_bits;
        logic [3:0][63:0] subpacket_bits;
        int first;

        island_length = 0;
        island_at = island_start;
        guard_fault = 1'b0;
        bad_character = -1;
        bad_both = 1'b0;
        frame_island = 1'b0;
        if (!video_enable) return;

        if (y < v_active) begin
            if (!frame_packet_enable || y != frame_packet_line) return;
            island_at = frame_packet_start;
            frame_island = 1'b1;
            packets.push_back(frame_packet);
        end else begin
            room = h_total - island_start - 12 - 14;
            if (island_split > 0) room -= 16;
            if (y == v_active && avi_enable) packets.push_back(avi_packet(avi_format));
            // A cut packet ends its island
            while (packet_queue.size() > 0 && (packets.size() + 1) * 32 <= room && packets.size() < 18) begin
                packets.push_back(packet_queue.pop_front());
                if (packets[$].error_kind == 8'd3) break;
            end
            if (packets.size() == 0) return;
        end

        // With island_split set, a second island starts after that many
        // packets, behind the shortest control period (four control
        // characters and the preamble)
        position = 0;
        foreach (packets[p]) begin
            if (p == 0 || (island_split > 0 && p == island_split)) begin
                if (p != 0) begin
                    island_kind[position] = 2'd2;
                    island_kind[position + 1] = 2'd2;
                    for (int i = 2; i < 6; i++) island_kind[position + i] = 2'd0;
                    position += 6;
                end
                first = p;
                for (int i = 0; i < 8; i++) island_kind[position + i] = 2'd1;
                island_kind[position + 8] = 2'd2;
                island_kind[position + 9] = 2'd2;
                position += 10;
            end
            header_bits = {bch_header(packets[p].header), packets[p].header};
            for (int k = 0; k < 4; k++) begin
                subpacket_bits[k] = {bch_subpacket(packets[p].subpacket[k]), packets[p].subpacket[k]};
            end
            length = 32;
            case (packets[p].error_kind)
                8'd1: header_bits[packets[p].error_bit % 32] ^= 1'b1;
                8'd2: subpacket_bits[packets[p].error_bit[7:6]][packets[p].error_bit[5:0]] ^= 1'b1;
                8'd3: length = packets[p].error_bit;
                8'd4: guard_fault = 1'b1;
                8'd5: bad_character = position + int'(packets[p].error_bit);
                8'd6: begin
                    bad_character = position + int'(packets[p].error_bit);
                    bad_both = 1'b1;
                end
                default: ;
            endcase
            for (int i = 0; i < length; i++) begin
                island_kind[position + i] = 2'd3;
                island_ch0[position + i] = {(p != first || i != 0), header_bits[i], 2'b00};
                for (int k = 0; k < 4; k++) begin
                    island_ch1[position + i][k] = subpacket_bits[k][2 * i];
                    island_ch2[position + i][k] = subpacket_bits[k][2 * i + 1];
                end
            end
            position += length;
            packets_sent++;
        end
        island_kind[position] = 2'd2;
        island_kind[position + 1] = 2'd2;
        island_length = position + 2;
    endtask

    // One character on each channel, {ch2, ch1, ch0}
    function automatic logic [29:0] next_character();
        logic [9:0] character [3];
        int next_line;
        bit active_line;
        bit next_active;
        logic hsync;
        logic vsync;
        logic [23:0] pixel;
        logic [41:0] encoded;
        int island_index;

        next_line = (y + 1 >= v_total) ? 0 : y + 1;
        active_line = frame_video && y < v_active;
        next_active = (next_line == 0 ? video_enable : frame_video) && next_line < v_active;
        hsync = hsync_at(x);
        vsync = vsync_at(y);
        island_index = x - island_at;

        if (active_line && x < h_active) begin
            pixel = pixels[shown_bank][y * h_active + x];
            for (int c = 0; c < 3; c++) begin
                encoded = tmds_encode(pixel[8 * c +: 8], disparity[c]);
                character[c] = encoded[9:0];
                disparity[c] = int'(encoded[41:10]);
            end
        end else begin
            for (int c = 0; c < 3; c++) disparity[c] = 0;
            character[0] = CONTROL_TOKEN[{vsync, hsync}];
            character[1] = CONTROL_TOKEN[0];
            character[2] = CONTROL_TOKEN[0];
            if (next_active && x >= h_total - 10 && x < h_total - 2) begin
                character[1] = CONTROL_TOKEN[1];
            end else if (next_active && x >= h_total - 2) begin
                character[0] = VIDEO_GUARD[0];
                character[1] = VIDEO_GUARD[1];
                character[2] = VIDEO_GUARD[2];
            end else if (island_index >= 0 && island_index < island_length) begin
                case (island_kind[island_index])
                    2'd0: ;
                    2'd1: begin
                        character[1] = CONTROL_TOKEN[1];
                        character[2] = CONTROL_TOKEN[1];
                    end
                    2'd2: begin
                        character[0] = TERC4_CODE[{2'b11, vsync, hsync}];
                        character[1] = ISLAND_GUARD;
                        character[2] = ISLAND_GUARD;
                        if (guard_fault && island_index < 10) begin
                            character[1] = TERC4_CODE[0];
                            if (island_index == 9) character[0] = TERC4_CODE[{2'b01, vsync, hsync}];
                        end
                    end
                    default: begin
                        character[0] = TERC4_CODE[{island_ch0[island_index][3:2], vsync, hsync}];
                        character[1] = TERC4_CODE[island_ch1[island_index]];
                        character[2] = TERC4_CODE[island_ch2[island_index]];
                        if (island_index == bad_character) begin
                            character[1] = 10'h3FF;
                            if (bad_both) character[2] = 10'h3FF;
                        end
                    end
                endcase
                if (frame_island && island_index == island_length - 1) frame_packet_time = $realtime;
            end
            if (control_fault && active_line && x == h_active) begin
                encoded = tmds_encode(8'h5A, 0);
                character[(y % 2 == 0) ? 2 : 1] = encoded[9:0];
            end
        end
        return {character[2], character[1], character[0]};
    endfunction

    // Position after each character, with the frame and line events
    task automatic advance();
        x++;
        if (x >= h_total) begin
            x = 0;
            y++;
            if (y >= v_total) y = 0;
            if (y == 0) begin
                if (swap_at_frame) begin
                    shown_bank = staged_bank;
                    swap_at_frame = 1'b0;
                end
                frame_video = video_enable;
                if (frame_video) begin
                    frame_count++;
                    frame_time = $realtime;
                    if (frame_count == 1) first_frame_time = frame_time;
                    frame_format = int'(avi_format);
                end
            end
            if (y == v_active && staged) begin
                avi_format = staged_format;
                swap_at_frame = 1'b1;
                staged = 1'b0;
            end
            build_island();
        end
    endtask

    // Four characters a clock, channel c delayed by skew[c]
    task automatic next_word(output logic [39:0] lane [3]);
        logic [29:0] characters;
        logic [9:0] delayed;
        for (int i = 0; i < 4; i++) begin
            characters = next_character();
            advance();
            for (int c = 0; c < 3; c++) begin
                delayed = (skew[c] == 0) ? characters[10 * c +: 10] : history[c][skew[c] - 1];
                for (int k = 7; k > 0; k--) history[c][k] = history[c][k - 1];
                history[c][0] = characters[10 * c +: 10];
                lane[c][10 * i +: 10] = delayed;
            end
        end
    endtask

    always @(posedge clk) begin
        logic [39:0] lane [3];
        if (launch_at_rise) begin
            next_word(lane);
            #(launch_ns);
            ch0_data = lane[0];
            ch1_data = lane[1];
            ch2_data = lane[2];
        end
    end

    always @(negedge clk) begin
        logic [39:0] lane [3];
        if (!launch_at_rise) begin
            next_word(lane);
            ch0_data <= lane[0];
            ch1_data <= lane[1];
            ch2_data <= lane[2];
        end
    end

endmodule
