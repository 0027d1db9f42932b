// eDP sink model with 8b/10b, descrambler, training, framing and pixel capture
module edp_sink (
    input logic        clk,
    input logic        rst_n,
    input logic [39:0] lane0_data,
    input logic [39:0] lane1_data,
    input logic [39:0] lane2_data,
    input logic [39:0] lane3_data,
    input logic        tx_enable
);

    import tb_pkg::*;

    localparam int MAX_PIXELS = 16384;
    localparam int REFERENCES = 4;
    localparam int REPORT_LIMIT = 12;

    typedef enum int {UNTRAINED, IN_TPS1, IN_TPS2, TRAINED} training_t;
    typedef enum int {P_FILL, P_BLANK, P_ACTIVE, P_LINE_END, P_PACKET, P_RESYNC} parse_t;
    typedef enum int {AFTER_NOTHING, AFTER_ACTIVE_PIXELS, AFTER_ACTIVE_BLANK, AFTER_BLANK_LINE, AFTER_IDLE} context_t;

    // Panel and checks, set by the test
    int width = 64;
    int height = 8;
    int blank_lines = 4;
    logic [7:0] msa_expected [4][9];
    logic [7:0] msa_previous [4][9];
    bit msa_either = 1'b0;
    bit keep_disparity = 1'b0;
    int tps1_expected = 0;
    int tps2_expected = 0;
    int train_tolerance = 8;
    int check_mode = 0;
    int expect_reference = 0;
    int next_check_mode = -1;
    int next_reference = 0;
    bit reference_valid [REFERENCES] = '{0, 0, 0, 0};
    logic [23:0] reference_pixels [REFERENCES][MAX_PIXELS] = '{default: '{default: 24'd0}};

    // Records
    int errors = 0;
    int reports = 0;
    int frames = 0;
    int frames_bad = 0;
    int last_match = 0;
    int match_count [REFERENCES] = '{0, 0, 0, 0};
    int tps1_starts = 0;
    int trainings = 0;
    int sdp_count = 0;
    int off_count = 0;
    int idle_bs_count = 0;
    int sr_count = 0;
    int msa_count = 0;
    int msa_new_count = 0;
    bit msa_last_new = 1'b0;
    int tps1_clocks = 0;
    int tps2_clocks = 0;
    int last_tps1_clocks = 0;
    int last_tps2_clocks = 0;
    realtime last_off_time = 0.0;
    realtime last_sdp_time = 0.0;
    realtime last_tps1_time = 0.0;
    realtime frame_start_time = 0.0;
    bit link_on = 1'b0;
    bit active_line = 1'b0;
    int debug_clocks = 0;
    bit frame_log = 1'b0;
    realtime debug_from = 0.0;
    realtime debug_to = 0.0;

    // Decoder state
    logic [9:0] decode_table [2][1024];
    logic rd [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit rd_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    bit armed = 1'b0;
    int reset_clocks = 0;
    training_t training = UNTRAINED;
    int tps2_phase = 0;
    bit untrained_reported = 1'b0;
    logic [15:0] lfsr = 16'hFFFF;

    // Parser state
    parse_t state = P_FILL;
    context_t line_context = AFTER_NOTHING;
    longint clock_count = 0;
    int blank_position = 0;
    bit blank_of_active = 1'b0;
    logic [7:0] blank_bytes [4][3];
    longint blank_clock = -10;
    longint packet_end_clock = -10;
    bit msa_due = 1'b0;
    bit msa_in_frame = 1'b0;
    bit sdp_pending_off = 1'b0;
    int packet_symbols = 0;
    logic [7:0] packet_bytes [4][12];
    bit must_bs = 1'b0;
    longint idle_bs_clock = -1;
    int bs_since_sr = -1;
    int blanking_since_training = 0;
    int line_index = 0;
    bit frame_open = 1'b0;
    bit frame_allowed = 1'b0;
    bit after_resync = 1'b0;
    int next_blank_lines = -1;
    int vblank_count = 0;
    bit vblank_counting = 1'b0;
    int tu_position = 0;
    bit in_fill = 1'b0;
    int component = 0;
    int pixel_group = 0;
    logic [7:0] component_bytes [4][3];
    logic [23:0] captured [MAX_PIXELS];

    initial begin
        frame_log = $test$plusargs("frame_log");
        if ($value$plusargs("sink_from=%f", debug_from)) ;
        if ($value$plusargs("sink_to=%f", debug_to)) ;
        for (int r = 0; r < 2; r++) begin
            for (int s = 0; s < 1024; s++) decode_table[r][s] = 10'd0;
        end
        for (int r = 0; r < 2; r++) begin
            for (int v = 0; v < 512; v++) begin
                logic [9:0] symbol;
                symbol = encode_8b10b(9'(v), r[0]);
                if (v < 256 || symbol != 10'd0) decode_table[r][symbol] = {1'b1, 9'(v)};
            end
        end
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 9; i++) msa_expected[l][i] = 8'h00;
            for (int i = 0; i < 9; i++) msa_previous[l][i] = 8'h00;
            for (int i = 0; i < 12; i++) packet_bytes[l][i] = 8'h00;
            for (int i = 0; i < 3; i++) begin
                blank_bytes[l][i] = 8'h00;
                component_bytes[l][i] = 8'h00;
            end
        end
        for (int i = 0; i < MAX_PIXELS; i++) captured[i] = 24'd0;
    end

    function automatic void fail(input string message);
        errors++;
        if (reports < REPORT_LIMIT) $display("BENCH FAIL sink at %0t: %s", $time, message);
        reports++;
    endfunction

    // Decode to {valid, K, byte} with a running disparity check
    function automatic logic [9:0] decode(input int lane, input logic [9:0] symbol);
        logic [9:0] entry;
        logic [9:0] negative;
        logic [9:0] positive;
        int ones;

        negative = decode_table[0][symbol];
        positive = decode_table[1][symbol];
        if (rd_known[lane]) begin
            entry = rd[lane] ? positive : negative;
            if (!entry[9]) begin
                fail($sformatf("lane %0d symbol %03h invalid at running disparity %s", lane, symbol,
                               rd[lane] ? "+" : "-"));
                rd_known[lane] = 1'b0;
                entry = negative[9] ? negative : positive;
            end
        end else begin
            entry = negative[9] ? negative : positive;
            if (!entry[9]) fail($sformatf("lane %0d symbol %03h is no 8b/10b code", lane, symbol));
            if (negative[9] && !positive[9]) begin
                rd[lane] = 1'b0;
                rd_known[lane] = 1'b1;
            end else if (positive[9] && !negative[9]) begin
                rd[lane] = 1'b1;
                rd_known[lane] = 1'b1;
            end
        end
        ones = $countones(symbol);
        if (ones > 5) begin
            rd[lane] = 1'b1;
            rd_known[lane] = 1'b1;
        end else if (ones < 5) begin
            rd[lane] = 1'b0;
            rd_known[lane] = 1'b1;
        end
        return entry;
    endfunction

    function automatic logic [8:0] tps2_symbol(input int position);
        if (position == 0 || position == 2) return K28_5;
        if (position == 1 || position == 3) return D11_6;
        return D10_2;
    endfunction

    // Training and stream hooks
    function automatic void drop_frame();
        frame_open = 1'b0;
        vblank_counting = 1'b0;
        msa_due = 1'b0;
    endfunction

    function automatic void lose_link();
        training = UNTRAINED;
        active_line = 1'b0;
        untrained_reported = 1'b0;
        state = P_FILL;
        line_context = AFTER_NOTHING;
        must_bs = 1'b0;
        idle_bs_clock = -1;
        bs_since_sr = -1;
        drop_frame();
    endfunction

    function automatic void start_tps1();
        if (training == TRAINED) drop_frame();
        blanking_since_training = 0;
        training = IN_TPS1;
        tps1_starts++;
        tps1_clocks = 1;
        last_tps1_time = $realtime;
        lfsr = 16'hFFFF;
        state = P_FILL;
        line_context = AFTER_NOTHING;
        must_bs = 1'b0;
    endfunction

    function automatic bit close_enough(input int seen, input int expected);
        return expected == 0 || (seen >= expected - train_tolerance && seen <= expected + train_tolerance);
    endfunction

    // Broken stream, reported once until the next BS
    function automatic void resync(input string message);
        fail(message);
        drop_frame();
        frames_bad++;
        state = P_RESYNC;
        active_line = 1'b0;
        line_context = AFTER_NOTHING;
        frame_allowed = 1'b0;
        after_resync = 1'b1;
        must_bs = 1'b0;
    endfunction

    function automatic void finish_frame();
        int mismatches;
        int first_bad;
        int match;
        match = 0;
        mismatches = 0;
        first_bad = -1;
        for (int r = 0; r < REFERENCES; r++) begin
            bit same;
            if (!reference_valid[r]) continue;
            same = 1'b1;
            for (int i = 0; i < width * height; i++) begin
                if (captured[i] !== reference_pixels[r][i]) begin
                    same = 1'b0;
                    if (r == expect_reference) begin
                        mismatches++;
                        if (first_bad < 0) first_bad = i;
                    end
                end
            end
            if (same) begin
                match |= 1 << r;
                match_count[r]++;
            end
        end
        frames++;
        if (frame_log) begin
            $display("sink frame %0d at %0t: match %b, %0d pixels differ from reference %0d, first at %0d: %06h for %06h",
                     frames, $time, match[3:0], mismatches, expect_reference, first_bad,
                     first_bad >= 0 ? captured[first_bad] : 24'd0, first_bad >= 0 ? reference_pixels[expect_reference][first_bad] : 24'd0);
        end
        last_match = match;
        if (check_mode == 1 && !match[expect_reference]) begin
            frames_bad++;
            fail($sformatf("frame %0d differs from reference %0d in %0d pixels, first at line %0d pixel %0d: expected %06h, seen %06h",
                           frames, expect_reference, mismatches, first_bad / width, first_bad % width,
                           reference_pixels[expect_reference][first_bad], captured[first_bad]));
        end else if (check_mode == 2 && match == 0) begin
            frames_bad++;
            fail($sformatf("frame %0d matches no reference frame whole (torn or displaced); %0d pixels differ from reference %0d, first at line %0d pixel %0d",
                           frames, mismatches, expect_reference, first_bad / width, first_bad % width));
        end
        frame_open = 1'b0;
        vblank_counting = 1'b1;
        vblank_count = 0;
        msa_in_frame = 1'b0;
    endfunction

    function automatic void start_line();
        if (line_context == AFTER_ACTIVE_BLANK && frame_open) begin
            line_index++;
        end else if (!frame_allowed) begin
            frame_open = 1'b0;
        end else begin
            if (vblank_counting && line_context == AFTER_BLANK_LINE && vblank_count != blank_lines) begin
                fail($sformatf("%0d vertical-blank lines between frames, expected %0d", vblank_count, blank_lines));
            end
            if (vblank_counting && line_context == AFTER_BLANK_LINE && !msa_in_frame) begin
                fail("no main stream attributes in the vertical blank");
            end
            line_index = 0;
            frame_open = 1'b1;
            frame_start_time = $realtime;
            vblank_counting = 1'b0;
        end
        if (line_index >= height) begin
            fail($sformatf("active line %0d beyond the panel's %0d lines", line_index, height));
            frame_open = 1'b0;
        end
        state = P_ACTIVE;
        active_line = 1'b1;
        tu_position = -1;
        in_fill = 1'b0;
        component = 0;
        pixel_group = 0;
    endfunction

    function automatic void end_blanking_sequence();
        logic [7:0] vbid;
        logic [7:0] mvid;
        logic [7:0] maud;
        vbid = blank_bytes[0][0];
        mvid = blank_bytes[0][1];
        maud = blank_bytes[0][2];
        for (int l = 1; l < 4; l++) begin
            for (int i = 0; i < 3; i++) begin
                if (blank_bytes[l][i] !== blank_bytes[0][i]) begin
                    fail($sformatf("blanking sequence byte %0d differs between lane 0 and lane %0d", i, l));
                end
            end
        end
        state = P_FILL;
        if (after_resync) begin
            after_resync = 1'b0;
            line_context = vbid[0] ? AFTER_BLANK_LINE : AFTER_ACTIVE_BLANK;
            return;
        end
        if (vbid[3]) begin
            if (vbid !== 8'h19 || mvid !== 8'h00 || maud !== 8'h00) begin
                fail($sformatf("idle blanking sequence %02h %02h %02h, expected 19 00 00", vbid, mvid, maud));
            end
            if (blank_of_active) fail("idle pattern straight after active pixels");
            if (idle_bs_clock >= 0 && line_context == AFTER_IDLE && clock_count - 1 - idle_bs_clock != 2048) begin
                fail($sformatf("idle blanking sequences %0d clocks apart, expected 2048", clock_count - 1 - idle_bs_clock));
            end
            idle_bs_clock = clock_count - 1;
            idle_bs_count++;
            drop_frame();
            line_context = AFTER_IDLE;
            frame_allowed = 1'b1;
            return;
        end
        if (vbid[7:1] !== 7'b0001000) fail($sformatf("VB-ID %02h in video", vbid));
        if (mvid !== msa_expected[0][2] && !(msa_either && mvid === msa_previous[0][2])) begin
            fail($sformatf("Mvid[7:0] %02h in blanking, expected %02h", mvid, msa_expected[0][2]));
        end
        if (maud !== 8'h00) fail($sformatf("Maud %02h, expected 00", maud));
        if (blank_of_active) begin
            if (frame_open && vbid[0] !== (line_index == height - 1)) begin
                fail($sformatf("VB-ID bit 0 is %0d after active line %0d of %0d", vbid[0], line_index, height));
            end
            line_context = AFTER_ACTIVE_BLANK;
            if (frame_open && line_index == height - 1) begin
                finish_frame();
                msa_due = 1'b1;
            end else if (!frame_open && vbid[0]) begin
                msa_due = 1'b1;
            end
        end else begin
            if (!vbid[0]) fail("VB-ID bit 0 is 0 in a vertical-blank line");
            if (frame_open) begin
                fail($sformatf("vertical-blank line after %0d of %0d active lines", line_index + 1, height));
                drop_frame();
            end
            if (vblank_counting) vblank_count++;
            line_context = AFTER_BLANK_LINE;
            frame_allowed = 1'b1;
            if (!msa_due && vblank_counting && vblank_count == 1) fail("first vertical-blank line not marked");
        end
    endfunction

    function automatic bit msa_matches(input logic [7:0] expected [4][9]);
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 9; i++) begin
                if (packet_bytes[l][i] !== expected[l][i]) return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void end_packet();
        int symbols;
        symbols = packet_symbols;
        if (symbols == 9) begin
            msa_in_frame = 1'b1;
            if (vblank_counting && (!msa_due || line_context != AFTER_BLANK_LINE || vblank_count != 1)) begin
                fail("main stream attributes outside the first vertical-blank line");
            end
            // While a register change is on its way, the old attributes pass too
            msa_count++;
            msa_last_new = msa_matches(msa_expected);
            if (msa_last_new) begin
                msa_new_count++;
            end else if (!(msa_either && msa_matches(msa_previous))) begin
                for (int l = 0; l < 4; l++) begin
                    for (int i = 0; i < 9; i++) begin
                        if (packet_bytes[l][i] !== msa_expected[l][i]) begin
                            fail($sformatf("MSA lane %0d byte %0d is %02h, expected %02h", l, i, packet_bytes[l][i],
                                           msa_expected[l][i]));
                        end
                    end
                end
            end
            msa_due = 1'b0;
        end else if (symbols == 7) begin
            logic [7:0] header [4];
            header = '{8'h00, 8'h07, 8'h02, 8'h08};
            sdp_count++;
            last_sdp_time = $realtime;
            sdp_pending_off = 1'b1;
            if (msa_due) fail("self-refresh packet before the main stream attributes");
            if (line_context != AFTER_BLANK_LINE) fail("self-refresh packet outside a vertical-blank line");
            for (int l = 0; l < 4; l++) begin
                if (packet_bytes[l][0] !== header[l]) begin
                    fail($sformatf("SDP HB%0d is %02h, expected %02h", l, packet_bytes[l][0], header[l]));
                end
                if (packet_bytes[l][1] !== rs_parity(1, {24'd0, packet_bytes[l][0]})) begin
                    fail($sformatf("SDP header parity on lane %0d is %02h, expected %02h", l, packet_bytes[l][1],
                                   rs_parity(1, {24'd0, packet_bytes[l][0]})));
                end
                if (packet_bytes[l][6] !== rs_parity(4, {packet_bytes[l][2], packet_bytes[l][3], packet_bytes[l][4], packet_bytes[l][5]})) begin
                    fail($sformatf("SDP data parity on lane %0d is %02h, expected %02h", l, packet_bytes[l][6],
                                   rs_parity(4, {packet_bytes[l][2], packet_bytes[l][3], packet_bytes[l][4], packet_bytes[l][5]})));
                end
                for (int j = 0; j < 4; j++) begin
                    logic [7:0] expected;
                    expected = (l == 0 && j == 0) ? 8'h01 : 8'h00;
                    if (packet_bytes[l][2 + j] !== expected) begin
                        fail($sformatf("SDP DB%0d is %02h, expected %02h", 4 * j + l, packet_bytes[l][2 + j], expected));
                    end
                end
            end
        end else begin
            fail($sformatf("secondary packet with %0d data symbols per lane", symbols));
        end
        packet_end_clock = clock_count;
        state = P_FILL;
    endfunction

    function automatic void store_pixels();
        for (int l = 0; l < 4; l++) begin
            int x_position;
            x_position = 4 * pixel_group + l;
            if (frame_open && line_index < height) begin
                captured[line_index * width + x_position] = {component_bytes[l][0], component_bytes[l][1], component_bytes[l][2]};
            end
        end
        pixel_group++;
    endfunction

    // One symbol position across the four lanes
    function automatic void parse_symbol(input int position, input logic [8:0] value [4]);
        bit control;
        logic [7:0] mask;
        logic [7:0] data [4];
        logic [8:0] code;

        control = value[0][8];
        code = value[0];
        for (int l = 1; l < 4; l++) begin
            if (value[l][8] !== control || (control && value[l] !== code)) begin
                fail($sformatf("lanes disagree at symbol %0d: lane 0 %03h, lane %0d %03h", position, value[0], l, value[l]));
            end
        end

        if (control && code == SYM_SR) begin
            lfsr = 16'hFFFF;
            mask = 8'h00;
        end else begin
            mask = scrambler_mask(lfsr);
            lfsr = scrambler_next(lfsr);
        end
        for (int l = 0; l < 4; l++) data[l] = value[l][7:0] ^ mask;

        if (tu_position >= 0 && state == P_ACTIVE) tu_position++;
        if (state == P_ACTIVE && tu_position < 0) tu_position = 0;

        if (must_bs && !(control && (code == SYM_BS || code == SYM_SR))) begin
            resync($sformatf("line %0d longer than %0d pixels, or no blanking sequence after it", line_index, width));
            return;
        end
        must_bs = 1'b0;

        if (state == P_RESYNC) begin
            if (!(control && (code == SYM_BS || code == SYM_SR) && position == 0)) return;
            state = P_FILL;
        end

        case (state)
            P_FILL: begin
                if (!control) begin
                    for (int l = 0; l < 4; l++) begin
                        if (data[l] !== 8'h00) begin
                            resync($sformatf("fill data %02h on lane %0d (scrambler out of step or stray data)", data[l], l));
                            break;
                        end
                    end
                end else if (code == SYM_BS || code == SYM_SR) begin
                    if (position != 0) fail($sformatf("BS or SR at symbol %0d", position));
                    if (sdp_pending_off) fail("link still on at the line after the self-refresh packet");
                    if (code == SYM_SR) begin
                        sr_count++;
                        if (bs_since_sr >= 0 && bs_since_sr != 511) fail($sformatf("SR after %0d BS, expected 511", bs_since_sr));
                        bs_since_sr = 0;
                    end else if (bs_since_sr >= 0) begin
                        bs_since_sr++;
                    end
                    if (code == SYM_SR) begin
                        blanking_since_training = 0;
                    end else begin
                        blanking_since_training++;
                        if (blanking_since_training == 600) fail("no SR among 600 blanking sequences");
                    end
                    blank_of_active = (line_context == AFTER_ACTIVE_PIXELS);
                    state = P_BLANK;
                    blank_position = 0;
                    blank_clock = clock_count;
                end else if (code == SYM_BE) begin
                    if (position != 3) fail($sformatf("BE at symbol %0d", position));
                    if (line_context == AFTER_ACTIVE_PIXELS) fail("BE before the blanking sequence of the last line");
                    start_line();
                end else if (code == SYM_SS) begin
                    if (position != 0) fail($sformatf("SS at symbol %0d", position));
                    if (clock_count != blank_clock + 1 && clock_count != packet_end_clock + 1) begin
                        fail("secondary packet not at the clock after the blanking sequence or the previous packet");
                    end
                    if (line_context == AFTER_IDLE) fail("secondary packet in the idle pattern");
                    state = P_PACKET;
                    packet_symbols = -1;
                end else begin
                    fail($sformatf("control symbol %03h in blanking fill", code));
                end
            end

            P_BLANK: begin
                if (control) begin
                    fail($sformatf("control symbol %03h inside the blanking sequence", code));
                    state = P_FILL;
                end else begin
                    for (int l = 0; l < 4; l++) blank_bytes[l][blank_position] = data[l];
                    blank_position++;
                    if (blank_position == 3) end_blanking_sequence();
                end
            end

            P_PACKET: begin
                if (packet_symbols < 0) begin
                    if (!(control && code == SYM_SS)) fail("secondary packet starts with a single SS");
                    packet_symbols = 0;
                end else if (control && code == SYM_SE) begin
                    end_packet();
                end else if (control) begin
                    fail($sformatf("control symbol %03h inside a secondary packet", code));
                    state = P_FILL;
                end else if (packet_symbols < 12) begin
                    for (int l = 0; l < 4; l++) packet_bytes[l][packet_symbols] = data[l];
                    packet_symbols++;
                end else begin
                    fail("secondary packet without SE");
                    state = P_FILL;
                end
            end

            P_ACTIVE, P_LINE_END: begin
                if (!control) begin
                    if (in_fill || state == P_LINE_END) begin
                        if (state == P_LINE_END && !in_fill) fail("pixel data after the last pixel of a line");
                        for (int l = 0; l < 4; l++) begin
                            if (data[l] !== 8'h00) begin
                                fail($sformatf("transfer-unit fill data %02h on lane %0d", data[l], l));
                                break;
                            end
                        end
                    end else begin
                        if (tu_position == 63) fail("transfer unit of 64 symbols without fill");
                        for (int l = 0; l < 4; l++) component_bytes[l][component] = data[l];
                        component++;
                        if (component == 3) begin
                            component = 0;
                            store_pixels();
                            if (pixel_group == width / 4) begin
                                state = P_LINE_END;
                                if (position == 3) begin
                                    state = P_FILL;
                                    line_context = AFTER_ACTIVE_PIXELS;
                                    active_line = 1'b0;
                                    must_bs = 1'b1;
                                end
                            end
                        end
                    end
                end else if (code == SYM_FS) begin
                    if (in_fill) fail("FS inside fill");
                    if (component != 0) fail("fill starts inside a pixel");
                    in_fill = 1'b1;
                end else if (code == SYM_FE) begin
                    if (component != 0) fail("fill ends inside a pixel");
                    if (state == P_ACTIVE && tu_position != 63) begin
                        resync($sformatf("transfer unit of line %0d ends at symbol %0d, expected 63 (%0d of %0d pixels sent)",
                                         line_index, tu_position, 4 * pixel_group, width));
                        return;
                    end
                    if (state == P_LINE_END && position != 3) fail("fill after the last pixel ends before the clock does");
                    in_fill = 1'b0;
                end else if ((code == SYM_BS || code == SYM_SR) && state == P_ACTIVE && !in_fill) begin
                    resync($sformatf("line %0d ends after %0d of %0d pixels", line_index, 4 * pixel_group, width));
                    return;
                end else begin
                    resync($sformatf("control symbol %03h inside active line %0d after %0d pixels", code, line_index, 4 * pixel_group));
                    return;
                end
                if (state == P_ACTIVE && tu_position == 63) tu_position = -1;
                if (state == P_ACTIVE && tu_position < 0 && in_fill) fail("fill runs past the end of a transfer unit");
                if (state == P_LINE_END && position == 3) begin
                    if (in_fill) fail("fill after the last pixel not closed by FE");
                    in_fill = 1'b0;
                    state = P_FILL;
                    line_context = AFTER_ACTIVE_PIXELS;
                    active_line = 1'b0;
                    must_bs = 1'b1;
                end
            end

            default: ;
        endcase
    endfunction

    // One link clock
    task automatic take_clock();
        logic [9:0] entry;
        logic [8:0] symbols [4][4];
        logic [8:0] column [4];
        logic [39:0] lanes [4];
        bit is_tps1;
        bit is_tps2;

        lanes[0] = lane0_data;
        lanes[1] = lane1_data;
        lanes[2] = lane2_data;
        lanes[3] = lane3_data;
        clock_count++;

        if (!tx_enable) begin
            if ({lanes[0], lanes[1], lanes[2], lanes[3]} !== 160'd0) fail("lanes not zero while edp_tx_enable is low");
            if (link_on) begin
                off_count++;
                last_off_time = $realtime;
            end
            if (link_on && !keep_disparity) begin
                for (int l = 0; l < 4; l++) rd_known[l] = 1'b0;
            end
            link_on = 1'b0;
            sdp_pending_off = 1'b0;
            lose_link();
            return;
        end
        link_on = 1'b1;

        for (int l = 0; l < 4; l++) begin
            for (int s = 0; s < 4; s++) begin
                entry = decode(l, lanes[l][10 * s +: 10]);
                symbols[l][s] = entry[8:0];
            end
        end

        is_tps1 = 1'b1;
        is_tps2 = 1'b1;
        for (int l = 0; l < 4; l++) begin
            for (int s = 0; s < 4; s++) begin
                if (symbols[l][s] != D10_2) is_tps1 = 1'b0;
                if (symbols[l][s] != tps2_symbol((tps2_phase + s) % 10)) is_tps2 = 1'b0;
            end
        end

        case (training)
            UNTRAINED: begin
                if (is_tps1) begin
                    start_tps1();
                end else begin
                    if (!untrained_reported) fail("link sends a stream to an untrained receiver (TPS1 and TPS2 must come first)");
                    untrained_reported = 1'b1;
                end
                return;
            end
            IN_TPS1: begin
                if (is_tps1) begin
                    tps1_clocks++;
                    return;
                end
                tps2_phase = 0;
                is_tps2 = 1'b1;
                for (int l = 0; l < 4; l++) begin
                    for (int s = 0; s < 4; s++) begin
                        if (symbols[l][s] != tps2_symbol(s)) is_tps2 = 1'b0;
                    end
                end
                last_tps1_clocks = tps1_clocks;
                if (!is_tps2) begin
                    fail("TPS1 not followed by TPS2");
                    lose_link();
                    return;
                end
                if (!close_enough(tps1_clocks, tps1_expected)) begin
                    fail($sformatf("TPS1 lasted %0d link clocks, expected %0d", tps1_clocks, tps1_expected));
                end
                training = IN_TPS2;
                tps2_clocks = 1;
                tps2_phase = 4;
                return;
            end
            IN_TPS2: begin
                if (is_tps2) begin
                    tps2_clocks++;
                    tps2_phase = (tps2_phase + 4) % 10;
                    return;
                end
                if (is_tps1) begin
                    start_tps1();
                    return;
                end
                last_tps2_clocks = tps2_clocks;
                if (!close_enough(tps2_clocks, tps2_expected)) begin
                    fail($sformatf("TPS2 lasted %0d link clocks, expected %0d", tps2_clocks, tps2_expected));
                end
                training = TRAINED;
                trainings++;
                if (next_check_mode >= 0) begin
                    check_mode = next_check_mode;
                    expect_reference = next_reference;
                    next_check_mode = -1;
                end
                if (next_blank_lines >= 0) begin
                    blank_lines = next_blank_lines;
                    next_blank_lines = -1;
                end
                frame_allowed = 1'b1;
                after_resync = 1'b0;
                lfsr = 16'hFFFF;
                state = P_FILL;
                line_context = AFTER_NOTHING;
            end
            default: begin
                if (is_tps1) begin
                    start_tps1();
                    return;
                end
            end
        endcase

        if ($realtime >= debug_from && $realtime <= debug_to) debug_clocks = 1;
        if (debug_clocks > 0) begin
            debug_clocks--;
            $display("sink %0t state %0d tu %0d lfsr %04h lane0 %03h %03h %03h %03h lane1 %03h %03h %03h %03h", $time, state, tu_position, lfsr,
                     symbols[0][0], symbols[0][1], symbols[0][2], symbols[0][3],
                     symbols[1][0], symbols[1][1], symbols[1][2], symbols[1][3]);
        end
        for (int s = 0; s < 4; s++) begin
            for (int l = 0; l < 4; l++) column[l] = symbols[l][s];
            parse_symbol(s, column);
        end
    endtask

    always @(negedge clk) begin
        if (!rst_n) begin
            armed = 1'b1;
            reset_clocks++;
            if (reset_clocks >= 2 && ({lane0_data, lane1_data, lane2_data, lane3_data} !== 160'd0 || tx_enable !== 1'b0)) begin
                fail("eDP outputs not zero in link reset");
            end
            for (int l = 0; l < 4; l++) begin
                rd[l] = 1'b0;
                rd_known[l] = 1'b1;
            end
            if (link_on) begin
                off_count++;
                last_off_time = $realtime;
            end
            link_on = 1'b0;
            sdp_pending_off = 1'b0;
            lose_link();
        end else if (armed) begin
            reset_clocks = 0;
            take_clock();
        end
    end

endmodule
