// Unit testbench of the eDP transmitter, with the link FIFO and the transmit clock gate
`timescale 1ns / 1ps

module edp_tx_tb;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic link_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;

    always #5.0 core_clk = ~core_clk;
    always #7.4074 link_clk = ~link_clk;

    // Main stream attributes, Vheight set per test
    logic [15:0] msa_vheight = 16'd4;
    logic [191:0] msa;

    assign msa = {8'h5A, 8'h21, 24'h008000, 24'h0123AB, msa_vheight, 16'h0A00, 1'b1, 15'h0006, 1'b0, 15'h0020,
                  16'h002B, 16'h066E, 16'h0070, 16'h0AA0};

    int tps1_count = 0;

    // Device under test
    logic [2:0]  link_mode = 3'd0;
    logic [2:0]  link_mode_request = 3'd0;

    // The mode arrives from a link-clock register, as from its crossing in the block
    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_mode <= 3'd0;
        end else begin
            link_mode <= link_mode_request;
        end
    end
    logic        tx_clk;
    logic        fifo_wr_valid = 1'b0;
    logic [99:0] fifo_wr_data = '0;
    logic        fifo_wr_ready;
    logic        lf_valid;
    logic [99:0] lf_word;
    logic        lf_ready;
    logic [39:0] lane_data [4];
    logic        tx_enable;
    logic        sdp_sent;

    root_clock_gate u_gate (
        .clk      (link_clk),
        .rst_n    (link_rst_n),
        .enable   (link_mode != 3'd0),
        .scan_mode(1'b0),
        .gclk     (tx_clk)
    );

    link_pixel_fifo u_fifo (
        .test_enable   (1'b0),
        .wr_clk        (core_clk),
        .wr_ungated_clk(core_clk),
        .wr_rst_n      (core_rst_n),
        .wr_valid      (fifo_wr_valid),
        .wr_data       (fifo_wr_data),
        .wr_ready      (fifo_wr_ready),
        .rd_clk        (link_clk),
        .rd_rst_n      (link_rst_n),
        .rd_valid      (lf_valid),
        .rd_data       (lf_word),
        .rd_ready      (lf_ready)
    );

    edp_tx dut (
        .clk       (link_clk),
        .tx_clk    (tx_clk),
        .rst_n     (link_rst_n),
        .link_mode (link_mode),
        .msa       (msa),
        .lf_valid  (lf_valid),
        .lf_word   (lf_word),
        .lf_ready  (lf_ready),
        .lane0_data(lane_data[0]),
        .lane1_data(lane_data[1]),
        .lane2_data(lane_data[2]),
        .lane3_data(lane_data[3]),
        .tx_enable (tx_enable),
        .sdp_sent  (sdp_sent)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $error("%0t: %s", $time, message);
    endtask

    // Panel timing model on the core clock: a Q16.16 line-length accumulator
    // advances the slot counter, each active slot writes a pixel word and
    // each vertical-blank line starts with a marker.
    typedef struct {
        logic        marker;
        logic        first;
        logic        sof;
        logic        sol;
        logic        eol;
        logic [95:0] pixels;
    } entry_t;

    entry_t      expected [$];
    int          h_total = 20;
    int          h_active = 16;
    int          v_total = 7;
    int          v_active = 4;
    logic [31:0] line_length = 32'd1952645;
    logic [31:0] accumulator = '0;
    int          slot = 0;
    int          line = 0;
    logic        stream_request = 1'b0;
    logic        stream_now = 1'b0;
    logic        stream_mid_frame = 1'b0;
    logic        drop_allowed = 1'b0;
    int          word_count = 0;
    int          dropped = 0;
    logic        panel_frame_start = 1'b0;

    function automatic logic [95:0] pixel_word(input int n);
        logic [31:0] a;
        a = n * 32'h9E3779B1;
        pixel_word = {a ^ 32'h5BD1E995, a * 32'h85EBCA6B, a + 32'h7F4A7C15};
    endfunction

    always @(posedge core_clk) begin
        logic [32:0] sum;
        logic [32:0] difference;
        logic        advance;
        entry_t      entry;
        logic        write;

        write = 1'b0;
        panel_frame_start <= 1'b0;
        if (!core_rst_n) begin
            accumulator <= '0;
            slot = 0;
            line = 0;
            stream_now = 1'b0;
            fifo_wr_valid <= 1'b0;
        end else begin
            sum = {1'b0, accumulator} + {1'b0, h_total[15:0], 16'h0000};
            difference = sum - {1'b0, line_length};
            advance = !difference[32];
            accumulator <= advance ? difference[31:0] : sum[31:0];
            if (advance) begin
                slot++;
                if (slot == h_total) begin
                    slot = 0;
                    line++;
                    if (line == v_total) begin
                        line = 0;
                    end
                end
                if (slot == 0 && line == 0) begin
                    panel_frame_start <= 1'b1;
                    stream_now = stream_request;
                end
                if (stream_mid_frame) begin
                    stream_now = stream_request;
                end
                if (stream_now) begin
                    if (line < v_active && slot < h_active) begin
                        entry.marker = 1'b0;
                        entry.first = 1'b0;
                        entry.sof = (line == 0 && slot == 0);
                        entry.sol = (slot == 0);
                        entry.eol = (slot == h_active - 1);
                        entry.pixels = pixel_word(word_count);
                        word_count++;
                        write = 1'b1;
                    end else if (line >= v_active && slot == 0) begin
                        entry.marker = 1'b1;
                        entry.first = (line == v_active);
                        entry.sof = 1'b0;
                        entry.sol = 1'b0;
                        entry.eol = 1'b0;
                        entry.pixels = '0;
                        write = 1'b1;
                    end
                end
            end
            fifo_wr_valid <= write;
            if (write) begin
                fifo_wr_data <= entry.marker ? {1'b1, 2'b00, entry.first, 96'd0}
                                             : {1'b0, entry.eol, entry.sol, entry.sof, entry.pixels};
                expected.push_back(entry);
            end
        end
    end

    // Link FIFO level, writes minus reads, seen from the core side
    longint fifo_writes = 0;
    longint fifo_reads = 0;
    longint fifo_level_max = 0;
    int     fifo_seen_max = 0;
    int     buffer_max = 0;

    always @(posedge core_clk) begin
        if (fifo_wr_valid) begin
            if (fifo_wr_ready) begin
                fifo_writes++;
            end else begin
                dropped++;
                if (!drop_allowed) begin
                    fail("link FIFO full at a write");
                end
            end
        end
    end

    always @(posedge link_clk) begin
        if (lf_valid && lf_ready) begin
            fifo_reads++;
        end
    end

    // The write side judges full from the read pointer it has synchronized
    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    always @(negedge core_clk) begin
        logic [4:0] seen;
        if (fifo_writes - fifo_reads > fifo_level_max) begin
            fifo_level_max = fifo_writes - fifo_reads;
        end
        seen = u_fifo.u_fifo.wr_bin - gray_to_binary(u_fifo.u_fifo.wr_rd_gray);
        if (int'(seen) > fifo_seen_max) begin
            fifo_seen_max = int'(seen);
        end
    end

    always @(negedge link_clk) begin
        if (int'(dut.held_words) > buffer_max) begin
            buffer_max = int'(dut.held_words);
        end
    end

    // 8b/10b decoding with disparity check, written from the code tables
    logic [3:0] disparity_positive = 4'd0;

    function automatic int ones(input logic [5:0] bits, input int width);
        int count;
        count = 0;
        for (int i = 0; i < width; i++) begin
            count += int'(bits[i]);
        end
        return count;
    endfunction

    function automatic int decode_six(input logic [5:0] abcdei);
        case (abcdei)
            6'b100111, 6'b011000: return 0;
            6'b011101, 6'b100010: return 1;
            6'b101101, 6'b010010: return 2;
            6'b110001: return 3;
            6'b110101, 6'b001010: return 4;
            6'b101001: return 5;
            6'b011001: return 6;
            6'b111000, 6'b000111: return 7;
            6'b111001, 6'b000110: return 8;
            6'b100101: return 9;
            6'b010101: return 10;
            6'b110100: return 11;
            6'b001101: return 12;
            6'b101100: return 13;
            6'b011100: return 14;
            6'b010111, 6'b101000: return 15;
            6'b011011, 6'b100100: return 16;
            6'b100011: return 17;
            6'b010011: return 18;
            6'b110010: return 19;
            6'b001011: return 20;
            6'b101010: return 21;
            6'b011010: return 22;
            6'b111010, 6'b000101: return 23;
            6'b110011, 6'b001100: return 24;
            6'b100110: return 25;
            6'b010110: return 26;
            6'b110110, 6'b001001: return 27;
            6'b001110: return 28;
            6'b101110, 6'b010001: return 29;
            6'b011110, 6'b100001: return 30;
            6'b101011, 6'b010100: return 31;
            6'b001111, 6'b110000: return 128 + 28;
            default: return -1;
        endcase
    endfunction

    function automatic int decode_four(input logic [3:0] fghj);
        case (fghj)
            4'b1011, 4'b0100: return 0;
            4'b1001: return 1;
            4'b0101: return 2;
            4'b1100, 4'b0011: return 3;
            4'b1101, 4'b0010: return 4;
            4'b1010: return 5;
            4'b0110: return 6;
            4'b1110, 4'b0001: return 7;
            4'b0111, 4'b1000: return 8 + 7;
            default: return -1;
        endcase
    endfunction

    // Returns {valid, K, byte} and steps the lane's running disparity
    task automatic decode_symbol(input int lane, input logic [9:0] code, output logic ok, output logic [8:0] symbol);
        logic [5:0] six;
        logic [3:0] four;
        int         x;
        int         y;
        logic       positive;
        logic       control;

        ok = 1'b1;
        six = {code[0], code[1], code[2], code[3], code[4], code[5]};
        four = {code[6], code[7], code[8], code[9]};
        positive = disparity_positive[lane];

        case (ones(six, 6))
            3: begin
                if ((six == 6'b111000 && positive) || (six == 6'b000111 && !positive)) begin
                    ok = 1'b0;
                end
            end
            4: begin
                if (positive) begin
                    ok = 1'b0;
                end
                positive = 1'b1;
            end
            2: begin
                if (!positive) begin
                    ok = 1'b0;
                end
                positive = 1'b0;
            end
            default: ok = 1'b0;
        endcase
        case (ones({2'b00, four}, 4))
            2: begin
                if ((four == 4'b1100 && positive) || (four == 4'b0011 && !positive)) begin
                    ok = 1'b0;
                end
            end
            3: begin
                if (positive) begin
                    ok = 1'b0;
                end
                positive = 1'b1;
            end
            1: begin
                if (!positive) begin
                    ok = 1'b0;
                end
                positive = 1'b0;
            end
            default: ok = 1'b0;
        endcase
        disparity_positive[lane] = positive;

        x = decode_six(six);
        y = decode_four(four);
        control = 1'b0;
        if (x < 0 || y < 0) begin
            ok = 1'b0;
            x = 0;
            y = 0;
        end else if (x >= 128) begin
            control = 1'b1;
            x = x - 128;
            if (six == 6'b110000) begin
                y = decode_four(~four);
            end else begin
                y = decode_four(four);
            end
            y = y % 8;
        end else if (y >= 8) begin
            y = y - 8;
            if (x == 23 || x == 27 || x == 29 || x == 30) begin
                control = 1'b1;
            end else if (!((x == 17 || x == 18 || x == 20) && four == 4'b0111)
                         && !((x == 11 || x == 13 || x == 14) && four == 4'b1000)) begin
                ok = 1'b0;
            end
        end else if (y == 7 && ((x == 17 || x == 18 || x == 20) && four == 4'b1110
                                || (x == 11 || x == 13 || x == 14) && four == 4'b0001)) begin
            ok = 1'b0;
        end
        symbol = {control, 3'(y), 5'(x)};
    endtask

    // Descrambler: one register for all lanes, as the lanes never differ in control positions
    logic [15:0] lfsr = 16'hFFFF;

    function automatic logic [7:0] key_of(input logic [15:0] state);
        logic [15:0] value;
        logic [7:0]  bits;
        value = state;
        for (int i = 0; i < 8; i++) begin
            bits[i] = value[15];
            value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
        end
        return bits;
    endfunction

    function automatic logic [15:0] step_eight(input logic [15:0] state);
        logic [15:0] value;
        value = state;
        for (int i = 0; i < 8; i++) begin
            value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
        end
        return value;
    endfunction

    // Packet parity check by syndromes: the nibbles of a codeword, each byte
    // low nibble first, must give zero at x = 1 and at x = alpha.
    function automatic logic [3:0] alpha_times(input logic [3:0] value);
        return {value[2:0], 1'b0} ^ (value[3] ? 4'b0011 : 4'b0000);
    endfunction

    function automatic logic codeword_ok(input logic [7:0] bytes [$]);
        logic [3:0] at_one;
        logic [3:0] at_alpha;
        at_one = 4'h0;
        at_alpha = 4'h0;
        foreach (bytes[i]) begin
            at_one ^= bytes[i][3:0];
            at_alpha = alpha_times(at_alpha) ^ bytes[i][3:0];
            at_one ^= bytes[i][7:4];
            at_alpha = alpha_times(at_alpha) ^ bytes[i][7:4];
        end
        return (at_one == 4'h0) && (at_alpha == 4'h0);
    endfunction

    // Control codes
    localparam logic [8:0] K_BS = 9'h1BC;
    localparam logic [8:0] K_SR = 9'h11C;
    localparam logic [8:0] K_BE = 9'h1FB;
    localparam logic [8:0] K_FS = 9'h1FE;
    localparam logic [8:0] K_FE = 9'h1F7;
    localparam logic [8:0] K_SS = 9'h15C;
    localparam logic [8:0] K_SE = 9'h1FD;

    // Stream checker state
    typedef enum {
        PARSE_START,
        PARSE_BLANKING,
        PARSE_GAP,
        PARSE_UNIT,
        PARSE_TAIL,
        PARSE_PACKET,
        PARSE_PARKED
    } parse_t;

    int         cycle = 0;
    logic [2:0] mode_history [8];
    int         last_sent_mode = 0;
    int         pattern_clock = 0;
    int         idle_clock = 0;
    int         bs_total = 0;
    int         sr_seen = 0;
    parse_t     parse = PARSE_START;
    int         blanking_index = 0;
    logic [7:0] vbid_expected = 8'h00;
    logic       skip_to_sof = 1'b1;
    int         unit_position = 0;
    int         unit_data = 0;
    logic       unit_fill = 1'b0;
    logic [7:0] line_bytes [4][$];
    int         line_index = 0;
    logic       last_line = 1'b0;
    logic       msa_expected = 1'b0;
    logic       sdp_expected = 1'b0;
    logic       sdp_done = 1'b0;
    logic       packet_is_sdp = 1'b0;
    int         packet_index = 0;
    logic [7:0] packet_bytes [4][$];
    logic       packet_next = 1'b0;
    int         sdp_sent_due = -1;
    int         lines_checked = 0;
    int         words_checked = 0;
    int         blank_lines = 0;
    int         msa_count = 0;
    int         sdp_count = 0;
    int         units = 0;
    longint     unit_data_total = 0;
    int         unit_data_min = 64;
    int         unit_data_max = 0;
    int         parked_off = 0;
    int         skipped = 0;

    function automatic logic [7:0] msa_lane_byte(input int lane, input int index);
        logic [7:0] table_bytes [4][9];
        logic [23:0] mvid;
        mvid = msa[151:128];
        for (int k = 0; k < 4; k++) begin
            table_bytes[k][0] = mvid[23:16];
            table_bytes[k][1] = mvid[15:8];
            table_bytes[k][2] = mvid[7:0];
        end
        table_bytes[0][3] = msa[15:8];
        table_bytes[0][4] = msa[7:0];
        table_bytes[0][5] = msa[47:40];
        table_bytes[0][6] = msa[39:32];
        table_bytes[0][7] = {msa[79], msa[78:72]};
        table_bytes[0][8] = msa[71:64];
        table_bytes[1][3] = msa[31:24];
        table_bytes[1][4] = msa[23:16];
        table_bytes[1][5] = msa[63:56];
        table_bytes[1][6] = msa[55:48];
        table_bytes[1][7] = {msa[95], msa[94:88]};
        table_bytes[1][8] = msa[87:80];
        table_bytes[2][3] = msa[111:104];
        table_bytes[2][4] = msa[103:96];
        table_bytes[2][5] = msa[127:120];
        table_bytes[2][6] = msa[119:112];
        table_bytes[2][7] = 8'h00;
        table_bytes[2][8] = 8'h00;
        table_bytes[3][3] = msa[175:168];
        table_bytes[3][4] = msa[167:160];
        table_bytes[3][5] = msa[159:152];
        table_bytes[3][6] = msa[183:176];
        table_bytes[3][7] = msa[191:184];
        table_bytes[3][8] = 8'h00;
        return table_bytes[lane][index];
    endfunction

    task automatic begin_blanking(input logic [7:0] vbid);
        bs_total++;
        blanking_index = 1;
        vbid_expected = vbid;
        parse = PARSE_BLANKING;
    endtask

    task automatic check_blanking_start(input logic [8:0] symbol);
        if (symbol != K_BS && symbol != K_SR) begin
            fail($sformatf("blanking sequence expected, got %h", symbol));
        end
        if ((bs_total % 512 == 511) != (symbol == K_SR)) begin
            fail($sformatf("SR expected on blanking sequence %0d only, got %h", bs_total + 1, symbol));
        end
        if (symbol == K_SR) begin
            sr_seen++;
        end
    endtask

    // A completed line: rebuild its words and compare with what was written
    task automatic finish_line();
        int count;
        count = line_bytes[0].size();
        for (int lane = 1; lane < 4; lane++) begin
            if (line_bytes[lane].size() != count) begin
                fail("lanes carry different numbers of data symbols");
            end
        end
        if (count % 3 != 0 || count == 0) begin
            fail($sformatf("line of %0d symbols a lane", count));
        end
        for (int word = 0; word < count / 3; word++) begin
            logic [95:0] pixels;
            entry_t      entry;
            for (int lane = 0; lane < 4; lane++) begin
                pixels[24 * lane +: 24] = {line_bytes[lane][3 * word], line_bytes[lane][3 * word + 1],
                                           line_bytes[lane][3 * word + 2]};
            end
            if (expected.size() == 0) begin
                fail("pixels sent that were never written");
                break;
            end
            entry = expected.pop_front();
            if (entry.marker || entry.pixels !== pixels) begin
                fail($sformatf("line %0d word %0d differs: got %h expected %h", line_index, word, pixels,
                               entry.pixels));
            end
            if ((word == 0) != entry.sol || (word == count / 3 - 1) != entry.eol) begin
                fail($sformatf("line %0d word %0d breaks the line structure", line_index, word));
            end
            if (word == 0) begin
                line_index = entry.sof ? 0 : line_index + 1;
            end
            words_checked++;
        end
        last_line = (line_index + 1 >= int'(msa_vheight));
        lines_checked++;
        for (int lane = 0; lane < 4; lane++) begin
            line_bytes[lane].delete();
        end
    endtask

    task automatic finish_unit();
        units++;
        unit_data_total += unit_data;
        if (unit_data < unit_data_min) begin
            unit_data_min = unit_data;
        end
        if (unit_data > unit_data_max) begin
            unit_data_max = unit_data;
        end
        if (unit_data % 3 != 0 || unit_data > 63) begin
            fail($sformatf("transfer unit with %0d data symbols", unit_data));
        end
    endtask

    // One symbol position of all lanes in video
    task automatic parse_video(input int position, input logic [8:0] symbol [4], input int mode);
        logic       control;
        logic       same;
        logic [8:0] code;

        control = symbol[0][8];
        code = symbol[0];
        same = 1'b1;
        for (int lane = 1; lane < 4; lane++) begin
            if (symbol[lane][8] != control || (control && symbol[lane] != code)) begin
                same = 1'b0;
            end
        end
        if (!same) begin
            fail("lanes disagree on a control position");
        end

        case (parse)
            PARSE_START: begin
                if (position != 0) begin
                    fail("video start off the clock boundary");
                end
                check_blanking_start(code);
                begin_blanking(8'h11);
            end

            PARSE_BLANKING: begin
                for (int lane = 0; lane < 4; lane++) begin
                    logic [8:0] want;
                    want = (blanking_index == 1) ? {1'b0, vbid_expected}
                         : (blanking_index == 2) ? {1'b0, msa[135:128]} : 9'h000;
                    if (symbol[lane] != want) begin
                        fail($sformatf("blanking symbol %0d is %h, expected %h", blanking_index, symbol[lane], want));
                    end
                end
                blanking_index++;
                if (blanking_index == 4) begin
                    parse = PARSE_GAP;
                    packet_next = msa_expected || sdp_expected;
                end
            end

            PARSE_GAP: begin
                if (packet_next && position == 0) begin
                    if (code != K_SS) begin
                        fail("packet expected after the blanking sequence");
                    end
                    packet_next = 1'b0;
                    packet_is_sdp = !msa_expected;
                    packet_index = 1;
                    for (int lane = 0; lane < 4; lane++) begin
                        packet_bytes[lane].delete();
                    end
                    parse = PARSE_PACKET;
                end else if (!control) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        if (symbol[lane] != 9'h000) begin
                            fail("blanking fill is not zero");
                        end
                    end
                end else if (code == K_BE && position == 3) begin
                    if (skip_to_sof) begin
                        skipped = 0;
                        while (expected.size() != 0 && !(expected[0].sof && !expected[0].marker)) begin
                            void'(expected.pop_front());
                            skipped++;
                        end
                        skip_to_sof = 1'b0;
                    end
                    unit_position = 0;
                    unit_data = 0;
                    unit_fill = 1'b0;
                    parse = PARSE_UNIT;
                end else if ((code == K_BS || code == K_SR) && position == 0) begin
                    entry_t entry;
                    if (skip_to_sof) begin
                        fail("blank line before the first line of the frame");
                    end
                    if (expected.size() == 0 || !expected[0].marker) begin
                        fail("blank line without a marker");
                        entry.first = 1'b0;
                    end else begin
                        entry = expected.pop_front();
                    end
                    blank_lines++;
                    msa_expected = entry.first;
                    sdp_expected = (mode == 5) && !sdp_done;
                    check_blanking_start(code);
                    begin_blanking(8'h11);
                end else begin
                    fail($sformatf("control %h at position %0d between lines", code, position));
                end
            end

            PARSE_UNIT: begin
                if (unit_position == 0 && position == 0 && (code == K_BS || code == K_SR) && !unit_fill) begin
                    // The line ended with the transfer unit or the clock
                    finish_line();
                    check_blanking_start(code);
                    begin_blanking(last_line ? 8'h11 : 8'h10);
                end else if (!unit_fill && !control) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        line_bytes[lane].push_back(symbol[lane][7:0]);
                    end
                    unit_data++;
                    unit_position++;
                end else if (unit_fill && !control) begin
                    if (code != 9'h000) begin
                        fail("fill data is not zero");
                    end
                    unit_position++;
                end else if (code == K_FS && !unit_fill && unit_position <= 62) begin
                    unit_fill = 1'b1;
                    unit_position++;
                end else if (code == K_FE) begin
                    if (unit_position == 63) begin
                        finish_unit();
                        unit_position = 0;
                        unit_data = 0;
                        unit_fill = 1'b0;
                    end else if (position == 3) begin
                        finish_unit();
                        parse = PARSE_TAIL;
                    end else begin
                        fail($sformatf("FE at unit position %0d, clock position %0d", unit_position, position));
                    end
                end else if ((code == K_BS || code == K_SR) && position == 0 && !unit_fill && unit_position % 4 == 0) begin
                    finish_unit();
                    finish_line();
                    check_blanking_start(code);
                    begin_blanking(last_line ? 8'h11 : 8'h10);
                end else begin
                    fail($sformatf("control %h at unit position %0d", code, unit_position));
                end
                if (unit_position == 64) begin
                    fail("transfer unit longer than 64 symbols");
                    unit_position = 0;
                end
            end

            PARSE_TAIL: begin
                if (position != 0 || (code != K_BS && code != K_SR)) begin
                    fail("line end not followed by a blanking sequence");
                end
                finish_line();
                check_blanking_start(code);
                begin_blanking(last_line ? 8'h11 : 8'h10);
            end

            PARSE_PACKET: begin
                if (packet_index == 1) begin
                    if (code != K_SS) begin
                        fail("second SS missing");
                    end
                    packet_index++;
                end else if (code == K_SE) begin
                    if (packet_is_sdp) begin
                        if (packet_bytes[0].size() != 7) begin
                            fail("SDP of the wrong length");
                        end else begin
                            for (int lane = 0; lane < 4; lane++) begin
                                logic [7:0] header [$];
                                logic [7:0] group [$];
                                for (int j = 0; j < 2; j++) begin
                                    header.push_back(packet_bytes[lane][j]);
                                end
                                for (int j = 2; j < 7; j++) begin
                                    group.push_back(packet_bytes[lane][j]);
                                end
                                if (header[0] != (lane == 0 ? 8'h00 : lane == 1 ? 8'h07 : lane == 2 ? 8'h02 : 8'h08)) begin
                                    fail("SDP header byte");
                                end
                                for (int j = 0; j < 4; j++) begin
                                    if (group[j] != ((lane == 0 && j == 0) ? 8'h01 : 8'h00)) begin
                                        fail("SDP data byte");
                                    end
                                end
                                if (!codeword_ok(header) || !codeword_ok(group)) begin
                                    fail($sformatf("SDP parity on lane %0d", lane));
                                end
                            end
                        end
                        if (position != 1) begin
                            fail("SDP SE out of place");
                        end
                        sdp_count++;
                        sdp_done = 1'b1;
                        sdp_expected = 1'b0;
                        sdp_sent_due = cycle + 1;
                        parse = PARSE_PARKED;
                    end else begin
                        if (packet_bytes[0].size() != 9 || position != 3) begin
                            fail("MSA of the wrong length");
                        end else begin
                            for (int lane = 0; lane < 4; lane++) begin
                                for (int j = 0; j < 9; j++) begin
                                    if (packet_bytes[lane][j] != msa_lane_byte(lane, j)) begin
                                        fail($sformatf("MSA lane %0d byte %0d", lane, j));
                                    end
                                end
                            end
                        end
                        msa_count++;
                        msa_expected = 1'b0;
                        parse = PARSE_GAP;
                        packet_next = sdp_expected;
                    end
                end else if (control) begin
                    fail("control inside a packet");
                end else begin
                    for (int lane = 0; lane < 4; lane++) begin
                        packet_bytes[lane].push_back(symbol[lane][7:0]);
                    end
                end
            end

            PARSE_PARKED: begin
                if (code != 9'h000) begin
                    fail("only fill may follow the self-refresh packet");
                end
            end

            default: begin
            end
        endcase
    endtask

    // Monitor: lanes are sampled between edges
    always @(negedge link_clk) begin
        logic [2:0] mode_sent;
        logic [2:0] mode_before;
        logic       ok;
        logic [8:0] raw [4][4];
        logic [8:0] plain [4];

        mode_history[cycle % 8] = link_mode;
        mode_sent = (cycle >= 3) ? mode_history[(cycle - 3) % 8] : 3'd0;
        mode_before = (cycle >= 1) ? mode_history[(cycle - 1) % 8] : 3'd0;

        if (sdp_sent !== (cycle == sdp_sent_due)) begin
            fail("sdp_sent is not one pulse in the clock after SE");
        end

        if (!link_rst_n) begin
            if (tx_enable !== 1'b0 || lane_data[0] !== '0 || lane_data[1] !== '0 || lane_data[2] !== '0
                || lane_data[3] !== '0 || sdp_sent !== 1'b0) begin
                fail("outputs not cleared in reset");
            end
            disparity_positive = 4'd0;
            lfsr = 16'hFFFF;
            last_sent_mode = 0;
        end else if (tx_enable !== 1'b1) begin
            if (tx_enable !== 1'b0 || lane_data[0] !== '0 || lane_data[1] !== '0 || lane_data[2] !== '0
                || lane_data[3] !== '0) begin
                fail("lanes not zero while the link is off");
            end
            if (mode_sent != 3'd0 && mode_before != 3'd0 && cycle >= 4 && mode_history[(cycle - 4) % 8] != 3'd0
                && parse != PARSE_PARKED) begin
                fail("link off while a mode is on");
            end
            if (parse == PARSE_PARKED) begin
                parked_off++;
            end
        end else begin
            if (mode_before == 3'd0) begin
                fail("link on in mode off");
            end
            for (int lane = 0; lane < 4; lane++) begin
                for (int position = 0; position < 4; position++) begin
                    decode_symbol(lane, lane_data[lane][10 * position +: 10], ok, raw[lane][position]);
                    if (!ok) begin
                        fail($sformatf("bad code or disparity on lane %0d: %b", lane, lane_data[lane][10 * position +: 10]));
                    end
                end
            end

            case (mode_sent)
                3'd1: begin
                    for (int lane = 0; lane < 4; lane++) begin
                        for (int position = 0; position < 4; position++) begin
                            if (raw[lane][position] != 9'h04A) begin
                                fail("TPS1 symbol is not D10.2");
                            end
                        end
                    end
                    lfsr = 16'hFFFF;
                    bs_total = 0;
                    parse = PARSE_START;
                    tps1_count++;
                end

                3'd2: begin
                    if (last_sent_mode != 2) begin
                        pattern_clock = 0;
                    end
                    for (int position = 0; position < 4; position++) begin
                        int index;
                        logic [8:0] want;
                        index = (4 * pattern_clock + position) % 10;
                        want = (index == 0 || index == 2) ? K_BS : (index == 1 || index == 3) ? 9'h0CB : 9'h04A;
                        for (int lane = 0; lane < 4; lane++) begin
                            if (raw[lane][position] != want) begin
                                fail($sformatf("TPS2 symbol %0d is %h", index, raw[lane][position]));
                            end
                        end
                    end
                    pattern_clock++;
                    lfsr = 16'hFFFF;
                    bs_total = 0;
                    parse = PARSE_START;
                end

                default: begin
                    if (mode_sent == 3'd3 && last_sent_mode != 3) begin
                        idle_clock = 0;
                    end
                    if ((mode_sent == 3'd4 || mode_sent == 3'd5) && last_sent_mode != 4 && last_sent_mode != 5) begin
                        parse = PARSE_START;
                        skip_to_sof = 1'b1;
                        msa_expected = 1'b0;
                        sdp_expected = 1'b0;
                        sdp_done = 1'b0;
                        packet_next = 1'b0;
                        for (int lane = 0; lane < 4; lane++) begin
                            line_bytes[lane].delete();
                        end
                    end
                    if (mode_sent == 3'd4) begin
                        sdp_done = 1'b0;
                    end
                    for (int position = 0; position < 4; position++) begin
                        logic [7:0] key;
                        key = key_of(lfsr);
                        for (int lane = 0; lane < 4; lane++) begin
                            plain[lane] = raw[lane][position][8] ? raw[lane][position]
                                        : {1'b0, raw[lane][position][7:0] ^ key};
                        end
                        if (raw[0][position] == K_SR) begin
                            lfsr = 16'hFFFF;
                        end else begin
                            lfsr = step_eight(lfsr);
                        end

                        if (mode_sent == 3'd3) begin
                            logic [8:0] want;
                            if (idle_clock % 2048 == 0) begin
                                if (position == 0) begin
                                    check_blanking_start(plain[0]);
                                    bs_total++;
                                end
                                want = (position == 0) ? plain[0] : (position == 1) ? 9'h019 : 9'h000;
                            end else begin
                                want = 9'h000;
                            end
                            for (int lane = 0; lane < 4; lane++) begin
                                if (plain[lane] != want) begin
                                    fail($sformatf("idle symbol %h at clock %0d", plain[lane], idle_clock));
                                end
                            end
                        end else if (mode_sent == 3'd4 || mode_sent == 3'd5) begin
                            parse_video(position, plain, int'(mode_sent));
                        end else begin
                            fail("link on in an unused mode");
                        end
                    end
                    idle_clock++;
                end
            endcase
            last_sent_mode = int'(mode_sent);
        end
        cycle++;
    end

    // Transmit clock edges
    int tx_edges = 0;
    int tps1_before;

    always @(posedge tx_clk) tx_edges++;

    // Sequencing helpers
    task automatic link_cycles(input int count);
        repeat (count) @(posedge link_clk);
    endtask

    task automatic set_mode(input logic [2:0] mode);
        @(posedge link_clk);
        link_mode_request = mode;
    endtask

    task automatic wait_frame_start();
        @(posedge panel_frame_start);
        @(posedge core_clk);
    endtask

    // The stream stops at a frame start; what it wrote after the link went off is never sent
    task automatic stream_off();
        stream_request = 1'b0;
        wait_frame_start();
        link_cycles(20);
        expected.delete();
    endtask

    task automatic train();
        set_mode(3'd1);
        link_cycles(40);
        set_mode(3'd2);
        link_cycles(47);
        set_mode(3'd3);
    endtask

    task automatic report_figures(input string name);
        $display("%s: lines %0d, words %0d, blank lines %0d, MSA %0d, SDP %0d, SR %0d, units %0d (data a unit %0d to %0d, mean %0.1f)",
                 name, lines_checked, words_checked, blank_lines, msa_count, sdp_count, sr_seen, units,
                 unit_data_min, unit_data_max, units == 0 ? 0.0 : real'(unit_data_total) / units);
        $display("%s: link FIFO holds at most %0d of 16 (%0d as its write side sees it), transmitter buffer at most %0d of 21, words dropped %0d",
                 name, fifo_level_max, fifo_seen_max, buffer_max, dropped);
    endtask

    task automatic clear_figures();
        lines_checked = 0;
        words_checked = 0;
        blank_lines = 0;
        msa_count = 0;
        sdp_count = 0;
        sr_seen = 0;
        units = 0;
        unit_data_total = 0;
        unit_data_min = 64;
        unit_data_max = 0;
        fifo_level_max = 0;
        fifo_seen_max = 0;
        buffer_max = 0;
    endtask

    initial begin
        int lines_before;

        // Reset
        link_cycles(5);
        if (tx_enable !== 1'b0 || lane_data[0] !== '0 || sdp_sent !== 1'b0) begin
            fail("outputs not cleared in reset");
        end
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        link_cycles(10);
        if (tx_enable !== 1'b0 || lane_data[0] !== '0 || lane_data[3] !== '0) begin
            fail("outputs not zero after reset in mode off");
        end

        // Training stopped and started again, with TPS1 left in the pipeline
        set_mode(3'd1);
        link_cycles(20);
        set_mode(3'd0);
        link_cycles(10);

        // Training, idle for two idle blanking sequences, then video. The
        // stream starts at a frame start and the mode follows a few clocks
        // after the first word, so the sof word waits in idle.
        train();
        link_cycles(2100);
        if (bs_total != 2) begin
            fail($sformatf("%0d idle blanking sequences, expected 2", bs_total));
        end
        stream_request = 1'b1;
        wait_frame_start();
        link_cycles(12);
        set_mode(3'd4);

        // Short lines until blanking sequence 1024 has passed, so two SRs
        wait (lines_checked == 1);
        if (skipped != 0) begin
            fail("words lost at the change from idle to video");
        end
        wait (bs_total >= 1030);
        link_cycles(20);
        if (sr_seen != 2) begin
            fail($sformatf("%0d SRs seen, expected 2", sr_seen));
        end
        report_figures("short lines");
        clear_figures();

        // Self-refresh entry: packet in the next blank line, then link off
        lines_before = blank_lines;
        set_mode(3'd5);
        wait (sdp_sent === 1'b1);
        if (blank_lines > lines_before + 2) begin
            fail("packet not in the next blank line");
        end
        link_cycles(15);
        set_mode(3'd0);
        stream_off();

        // Resume with the mode ahead of the frame: words of the frame in
        // progress come in before the sof and are dropped
        train();
        link_cycles(100);
        set_mode(3'd4);
        stream_mid_frame = 1'b1;
        stream_request = 1'b1;
        link_cycles(10);
        stream_mid_frame = 1'b0;
        lines_before = lines_checked;
        wait (lines_checked >= lines_before + 12);
        if (skipped == 0) begin
            fail("words ahead of the sof were not dropped");
        end

        // Mode 5 in the first line of a frame, so the packet follows the MSA,
        // then the link parks at the next line
        wait (parse == PARSE_UNIT && line_index == v_active - 1);
        set_mode(3'd5);
        wait (sdp_sent === 1'b1);
        if (msa_count == 0) begin
            fail("no MSA");
        end
        wait (tx_enable === 1'b0);
        link_cycles(30);
        set_mode(3'd0);
        stream_off();

        // Link reset in mid-line
        train();
        link_cycles(100);
        stream_request = 1'b1;
        wait_frame_start();
        set_mode(3'd4);
        lines_before = lines_checked;
        wait (lines_checked >= lines_before + 5);
        link_cycles(7);
        drop_allowed = 1'b1;
        #3.1;
        link_rst_n = 1'b0;
        #0.1;
        if (tx_enable !== 1'b0 || lane_data[0] !== '0 || lane_data[2] !== '0) begin
            fail("outputs not cleared at once by the link reset");
        end
        link_mode_request = 3'd0;
        link_cycles(6);
        fifo_reads = fifo_writes;
        link_rst_n = 1'b1;
        stream_off();
        train();
        link_cycles(50);
        stream_request = 1'b1;
        wait_frame_start();
        set_mode(3'd4);
        lines_before = lines_checked;
        wait (lines_checked >= lines_before + 10);
        drop_allowed = 1'b0;
        report_figures("resume, park and link reset");

        // Off straight from video in mid-line, so the stopped pipeline holds a
        // clock that must never be sent. Back again with video late after the
        // frame start, so the buffer fills in idle and the first transfer
        // units reach their limit of 21 words, which lines of 40 words allow.
        set_mode(3'd0);
        stream_off();
        clear_figures();
        h_total = 50;
        h_active = 40;
        line_length = 32'd4881627;
        train();
        link_cycles(50);
        stream_request = 1'b1;
        wait_frame_start();
        link_cycles(26);
        set_mode(3'd4);
        lines_before = lines_checked;
        wait (lines_checked >= lines_before + 6);
        if (skipped != 0) begin
            fail("words lost while video was late");
        end
        if (unit_data_max != 63) begin
            fail("no transfer unit reached 21 words");
        end
        report_figures("late video");

        // Rated rate: 2560-pixel lines of 640 words in 680 slots at 268.5 Mpixel/s
        set_mode(3'd0);
        stream_off();

        // Gated transmitter: with the link off the transmit clock stands
        // still and the lanes hold zero, also through a link reset. The
        // first clocks after the gate opens must carry TPS1 from symbol 0,
        // which the lane checks see.
        tx_edges = 0;
        link_cycles(300);
        if (tx_edges != 0 || tx_enable !== 1'b0 || lane_data[0] !== '0 || lane_data[3] !== '0) begin
            fail($sformatf("link off: %0d transmit clock edges, tx_enable %b", tx_edges, tx_enable));
        end
        @(negedge link_clk);
        link_rst_n = 1'b0;
        link_cycles(4);
        @(negedge link_clk);
        link_rst_n = 1'b1;
        fifo_reads = fifo_writes;
        link_cycles(50);
        if (tx_edges != 0 || tx_enable !== 1'b0 || lane_data[1] !== '0 || lane_data[2] !== '0) begin
            fail($sformatf("link reset while off: %0d transmit clock edges, tx_enable %b", tx_edges, tx_enable));
        end
        tps1_before = tps1_count;
        train();
        link_cycles(30);
        if (tps1_count == tps1_before) begin
            fail("no TPS1 after the gate opened");
        end
        set_mode(3'd0);
        link_cycles(10);
        tx_edges = 0;
        link_cycles(50);
        if (tx_edges != 0 || tx_enable !== 1'b0) begin
            fail($sformatf("%0d transmit clock edges after training stopped", tx_edges));
        end
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        expected.delete();
        link_cycles(4);
        h_total = 680;
        h_active = 640;
        v_total = 8;
        v_active = 6;
        line_length = 32'h03F5_090F;
        msa_vheight = 16'd6;
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        link_cycles(10);
        fifo_reads = fifo_writes;
        clear_figures();
        train();
        link_cycles(100);
        stream_request = 1'b1;
        wait_frame_start();
        set_mode(3'd4);
        lines_before = lines_checked;
        wait (lines_checked == lines_before + 1);
        if (skipped != 0) begin
            fail("words lost at the start of video");
        end
        wait (lines_checked >= lines_before + 18 && msa_count >= 3);
        link_cycles(20);
        report_figures("rated rate");
        if (fifo_level_max >= 16 || fifo_seen_max >= 16) begin
            fail("link FIFO reached full at the rated rate");
        end
        if (msa_count != 3) begin
            fail($sformatf("%0d MSAs in three frames", msa_count));
        end

        if (parked_off == 0) begin
            fail("link never parked after the packet");
        end
        if (errors == 0) begin
            $display("edp_tx_tb: PASS");
        end else begin
            $display("edp_tx_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #30ms;
        fail("time-out");
        $finish;
    end

endmodule
