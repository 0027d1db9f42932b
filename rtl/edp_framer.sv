// Plans the four symbols of every lane for each link clock. Training and
// idle patterns come from counters. In video the framer packs the pixel
// words of the link buffer into 64-symbol transfer units, each carrying the
// words held at its first clock followed by fill. It closes every line with
// a blanking sequence and sends the main stream attributes and the
// self-refresh packet in vertical blank.
module edp_framer (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [1:0]            run_tag,
    input  logic [2:0]            link_mode,
    input  logic [191:0]          msa,
    input  logic [99:0]           head_word,
    input  logic [99:0]           next_word,
    input  logic [4:0]            held_words,
    input  logic                  sof_stored,
    output logic [1:0]            framer_tag,
    output logic                  buffer_clear,
    output logic [1:0]            pop_count,
    output logic                  store_enable,
    output logic                  store_any,
    output logic                  scrambler_hold,
    output logic                  scrambler_restart,
    output logic                  plan_valid,
    output logic [1:0]            plan_tag,
    output logic                  plan_packet_end,
    output logic [3:0]            plan_scramble,
    output logic [3:0][3:0][8:0]  plan_symbol
);

    // Symbols as {K, byte}
    localparam logic [8:0] SYMBOL_BS = {1'b1, 8'hBC};
    localparam logic [8:0] SYMBOL_SR = {1'b1, 8'h1C};
    localparam logic [8:0] SYMBOL_BE = {1'b1, 8'hFB};
    localparam logic [8:0] SYMBOL_FS = {1'b1, 8'hFE};
    localparam logic [8:0] SYMBOL_FE = {1'b1, 8'hF7};
    localparam logic [8:0] SYMBOL_SS = {1'b1, 8'h5C};
    localparam logic [8:0] SYMBOL_SE = {1'b1, 8'hFD};
    localparam logic [8:0] SYMBOL_FILL = {1'b0, 8'h00};
    localparam logic [8:0] SYMBOL_D10_2 = {1'b0, 8'h4A};
    localparam logic [8:0] SYMBOL_D11_6 = {1'b0, 8'hCB};

    localparam logic [7:0] VBID_IDLE = 8'h19;
    localparam logic [7:0] VBID_ACTIVE = 8'h10;
    localparam logic [7:0] VBID_BLANK = 8'h11;

    typedef enum logic [2:0] {
        CLASS_OFF,
        CLASS_TPS1,
        CLASS_TPS2,
        CLASS_IDLE,
        CLASS_VIDEO
    } mode_class_t;

    typedef enum logic [3:0] {
        VIDEO_START,
        VIDEO_GAP,
        VIDEO_UNIT,
        VIDEO_LINE_END,
        VIDEO_MSA0,
        VIDEO_MSA1,
        VIDEO_MSA2,
        VIDEO_SDP0,
        VIDEO_SDP1,
        VIDEO_SDP2,
        VIDEO_PARKED,
        VIDEO_OFF
    } video_state_t;

    function automatic mode_class_t mode_class(input logic [2:0] mode);
        case (mode)
            3'd1:       mode_class = CLASS_TPS1;
            3'd2:       mode_class = CLASS_TPS2;
            3'd3:       mode_class = CLASS_IDLE;
            3'd4, 3'd5: mode_class = CLASS_VIDEO;
            default:    mode_class = CLASS_OFF;
        endcase
    endfunction

    // Symbol s of the two oldest words on a lane, R, G, B of each in turn
    function automatic logic [7:0] data_symbol(input logic [99:0] head, input logic [99:0] next, input int lane,
                                               input logic [2:0] index);
        case (index)
            3'd0:    data_symbol = head[24 * lane + 16 +: 8];
            3'd1:    data_symbol = head[24 * lane + 8 +: 8];
            3'd2:    data_symbol = head[24 * lane +: 8];
            3'd3:    data_symbol = next[24 * lane + 16 +: 8];
            3'd4:    data_symbol = next[24 * lane + 8 +: 8];
            default: data_symbol = next[24 * lane +: 8];
        endcase
    endfunction

    function automatic logic [8:0] pattern_symbol(input logic [2:0] clock, input int position);
        int index;
        index = (4 * int'(clock) + position) % 10;
        if (index == 0 || index == 2) begin
            pattern_symbol = SYMBOL_BS;
        end else if (index == 1 || index == 3) begin
            pattern_symbol = SYMBOL_D11_6;
        end else begin
            pattern_symbol = SYMBOL_D10_2;
        end
    endfunction

    // Registered state
    mode_class_t  class_last;
    video_state_t state;
    logic [3:0]   unit_clock;
    logic [4:0]   unit_words;
    logic         unit_data;
    logic [1:0]   phase;
    logic         line_first;
    logic [15:0]  line_index;
    logic         last_line;
    logic         sdp_due;
    logic         sdp_done;
    logic [10:0]  idle_count;
    logic [2:0]   pattern_phase;
    logic [8:0]   bs_count;
    logic         accepting;

    // Next state
    video_state_t state_next;
    logic [3:0]   unit_clock_next;
    logic [4:0]   unit_words_next;
    logic         unit_data_next;
    logic [1:0]   phase_next;
    logic         line_first_next;
    logic [15:0]  line_index_next;
    logic         last_line_next;
    logic         sdp_due_next;
    logic         sdp_scheduled;
    logic [10:0]  idle_count_next;
    logic [2:0]   pattern_phase_next;
    logic [8:0]   bs_count_next;

    // This clock
    mode_class_t          class_now;
    logic                 run_start;
    logic                 mode_start;
    logic                 keep_buffer;
    logic [5:0]           idle_full_count;
    video_state_t         state_now;
    logic                 blanking;
    logic [7:0]           vbid;
    logic [7:0]           mvid_low;
    logic                 sdp_request;
    logic                 head_present;
    logic                 head_marker;
    logic                 head_line_start;
    logic [3:0][3:0][8:0] symbol;
    logic [2:0]           pattern_clock;
    logic                 valid;
    logic                 packet_end;
    logic [3:0][8:0][7:0] msa_byte;
    logic [3:0][6:0][7:0] sdp_byte;
    logic [15:0]          line_index_start;

    // Transfer unit terms
    logic       unit_start;
    logic [4:0] words_now;
    logic       data_now;
    logic [1:0] phase_now;
    logic       cut;
    logic       head_ok;
    logic       next_ok;
    logic       next_done;
    logic [2:0] data_count;
    logic       line_end;
    logic       fill_first;

    edp_sdp u_sdp (
        .packet_byte(sdp_byte)
    );

    // Main stream attributes, nine bytes a lane after Mvid
    for (genvar lane = 0; lane < 4; lane++) begin : g_msa_mvid
        assign msa_byte[lane][0] = msa[151:144];
        assign msa_byte[lane][1] = msa[143:136];
        assign msa_byte[lane][2] = msa[135:128];
    end

    assign msa_byte[0][3] = msa[15:8];
    assign msa_byte[0][4] = msa[7:0];
    assign msa_byte[0][5] = msa[47:40];
    assign msa_byte[0][6] = msa[39:32];
    assign msa_byte[0][7] = msa[79:72];
    assign msa_byte[0][8] = msa[71:64];

    assign msa_byte[1][3] = msa[31:24];
    assign msa_byte[1][4] = msa[23:16];
    assign msa_byte[1][5] = msa[63:56];
    assign msa_byte[1][6] = msa[55:48];
    assign msa_byte[1][7] = msa[95:88];
    assign msa_byte[1][8] = msa[87:80];

    assign msa_byte[2][3] = msa[111:104];
    assign msa_byte[2][4] = msa[103:96];
    assign msa_byte[2][5] = msa[127:120];
    assign msa_byte[2][6] = msa[119:112];
    assign msa_byte[2][7] = 8'h00;
    assign msa_byte[2][8] = 8'h00;

    assign msa_byte[3][3] = msa[175:168];
    assign msa_byte[3][4] = msa[167:160];
    assign msa_byte[3][5] = msa[159:152];
    assign msa_byte[3][6] = msa[183:176];
    assign msa_byte[3][7] = msa[191:184];
    assign msa_byte[3][8] = 8'h00;

    // Run and mode changes
    assign class_now = mode_class(link_mode);
    assign run_start = (run_tag != framer_tag);
    assign mode_start = run_start || (class_now != class_last);
    assign keep_buffer = !run_start && (class_now == CLASS_VIDEO) && (class_last == CLASS_IDLE);
    assign state_now = mode_start ? VIDEO_START : state;
    assign sdp_request = (link_mode == 3'd5) && !sdp_done;
    assign mvid_low = msa[135:128];

    // Head of the buffer, flags valid only when a word is held
    assign head_present = (held_words != 5'd0);
    assign head_marker = head_present && head_word[99];
    assign head_line_start = head_present && !head_word[99] && (head_word[97] || head_word[96]);
    assign line_index_start = head_word[96] ? 16'd0 : line_index + 16'd1;

    always_comb begin
        symbol = {16{SYMBOL_FILL}};
        valid = 1'b1;
        packet_end = 1'b0;
        blanking = 1'b0;
        vbid = VBID_BLANK;
        pop_count = 2'd0;
        buffer_clear = mode_start && !keep_buffer;
        store_enable = 1'b0;
        scrambler_hold = 1'b0;
        scrambler_restart = 1'b0;
        sdp_scheduled = 1'b0;

        state_next = state_now;
        unit_clock_next = unit_clock;
        unit_words_next = unit_words;
        unit_data_next = unit_data;
        phase_next = phase;
        line_first_next = line_first;
        line_index_next = line_index;
        last_line_next = last_line;
        sdp_due_next = sdp_due;
        idle_count_next = mode_start ? 11'd1 : idle_count + 11'd1;
        pattern_phase_next = 3'd0;
        pattern_clock = 3'd0;
        bs_count_next = run_start ? 9'd0 : bs_count;

        unit_start = 1'b0;
        words_now = 5'd0;
        data_now = 1'b0;
        phase_now = 2'd0;
        cut = 1'b0;
        head_ok = 1'b0;
        next_ok = 1'b0;
        next_done = 1'b0;
        data_count = 3'd0;
        line_end = 1'b0;
        fill_first = 1'b0;

        case (class_now)
            CLASS_TPS1: begin
                symbol = {16{SYMBOL_D10_2}};
                scrambler_hold = 1'b1;
                buffer_clear = 1'b1;
                bs_count_next = 9'd0;
            end

            // K28.5, D11.6, K28.5, D11.6, six D10.2, over five clocks
            CLASS_TPS2: begin
                pattern_clock = mode_start ? 3'd0 : pattern_phase;
                pattern_phase_next = (pattern_clock == 3'd4) ? 3'd0 : pattern_clock + 3'd1;
                for (int position = 0; position < 4; position++) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        symbol[lane][position] = pattern_symbol(pattern_clock, position);
                    end
                end
                scrambler_hold = 1'b1;
                buffer_clear = 1'b1;
                bs_count_next = 9'd0;
            end

            CLASS_IDLE: begin
                // The stream may run for several frames before video starts.
                // A buffer that stays full in idle for longer than the video
                // mode takes to follow its frame start holds a frame that has
                // gone, so it is emptied and waits for the next sof, and the
                // link FIFO stops backing up into the panel.
                if (idle_full_count == 6'd40) begin
                    buffer_clear = 1'b1;
                end
                store_enable = !buffer_clear;
                if (mode_start || idle_count == 11'd0) begin
                    blanking = 1'b1;
                    vbid = VBID_IDLE;
                end
            end

            CLASS_VIDEO: begin
                store_enable = !buffer_clear;
                case (state_now)
                    VIDEO_START: begin
                        blanking = 1'b1;
                        sdp_due_next = 1'b0;
                        state_next = VIDEO_GAP;
                    end

                    // Between lines a marker starts a blank line and a pixel word an active one
                    VIDEO_GAP: begin
                        if (head_marker) begin
                            blanking = 1'b1;
                            pop_count = 2'd1;
                            sdp_due_next = sdp_request;
                            sdp_scheduled = sdp_request;
                            if (head_word[96]) begin
                                state_next = VIDEO_MSA0;
                            end else if (sdp_request) begin
                                state_next = VIDEO_SDP0;
                            end
                        end else if (head_present) begin
                            for (int lane = 0; lane < 4; lane++) begin
                                symbol[lane][3] = SYMBOL_BE;
                            end
                            line_first_next = 1'b1;
                            line_index_next = line_index_start;
                            last_line_next = ({1'b0, line_index_start} + 17'd1) >= {1'b0, msa[127:112]};
                            unit_clock_next = 4'd0;
                            state_next = VIDEO_UNIT;
                        end
                    end

                    VIDEO_LINE_END: begin
                        blanking = 1'b1;
                        vbid = last_line ? VBID_BLANK : VBID_ACTIVE;
                        state_next = VIDEO_GAP;
                    end

                    VIDEO_UNIT: begin
                        unit_start = (unit_clock == 4'd0);
                        words_now = unit_start ? held_words : unit_words;
                        data_now = unit_start || unit_data;
                        phase_now = unit_start ? 2'd0 : phase;

                        // A line without its eol is closed when the next line or a marker turns up
                        cut = unit_start && (head_marker || (head_line_start && !line_first));

                        if (cut) begin
                            blanking = 1'b1;
                            vbid = last_line ? VBID_BLANK : VBID_ACTIVE;
                            state_next = VIDEO_GAP;
                        end else begin
                            head_ok = data_now && (words_now != 5'd0) && !head_word[99]
                                    && (!(head_word[97] || head_word[96]) || line_first || (phase_now != 2'd0));
                            next_ok = head_ok && !head_word[98] && (words_now >= 5'd2) && !next_word[99]
                                    && !next_word[97] && !next_word[96];
                            next_done = next_ok && (phase_now == 2'd2);
                            data_count = !head_ok ? 3'd0 : next_ok ? 3'd4 : 3'd3 - {1'b0, phase_now};
                            line_end = head_ok && (head_word[98] || (next_done && next_word[98]));
                            fill_first = data_now && !next_ok;
                            pop_count = {next_done, head_ok && !next_done};

                            for (int position = 0; position < 4; position++) begin
                                for (int lane = 0; lane < 4; lane++) begin
                                    if (3'(position) < data_count) begin
                                        symbol[lane][position] = {1'b0, data_symbol(head_word, next_word, lane, 3'(phase_now) + 3'(position))};
                                    end else if (line_end) begin
                                        if (position == 3) begin
                                            symbol[lane][position] = SYMBOL_FE;
                                        end else if (3'(position) == data_count) begin
                                            symbol[lane][position] = SYMBOL_FS;
                                        end
                                    end else if (unit_clock == 4'd15 && position == 3) begin
                                        symbol[lane][position] = SYMBOL_FE;
                                    end else if (fill_first && 3'(position) == data_count) begin
                                        symbol[lane][position] = SYMBOL_FS;
                                    end
                                end
                            end

                            line_first_next = line_first && !head_ok;
                            unit_words_next = words_now - 5'(pop_count);
                            unit_data_next = next_ok;
                            phase_next = !next_ok ? 2'd0 : (phase_now == 2'd2) ? 2'd0 : phase_now + 2'd1;
                            unit_clock_next = unit_clock + 4'd1;
                            if (line_end) begin
                                state_next = VIDEO_LINE_END;
                            end
                        end
                    end

                    VIDEO_MSA0: begin
                        for (int lane = 0; lane < 4; lane++) begin
                            symbol[lane] = {{1'b0, msa_byte[lane][1]}, {1'b0, msa_byte[lane][0]}, SYMBOL_SS, SYMBOL_SS};
                        end
                        state_next = VIDEO_MSA1;
                    end

                    VIDEO_MSA1: begin
                        for (int lane = 0; lane < 4; lane++) begin
                            symbol[lane] = {{1'b0, msa_byte[lane][5]}, {1'b0, msa_byte[lane][4]},
                                            {1'b0, msa_byte[lane][3]}, {1'b0, msa_byte[lane][2]}};
                        end
                        state_next = VIDEO_MSA2;
                    end

                    VIDEO_MSA2: begin
                        for (int lane = 0; lane < 4; lane++) begin
                            symbol[lane] = {SYMBOL_SE, {1'b0, msa_byte[lane][8]}, {1'b0, msa_byte[lane][7]},
                                            {1'b0, msa_byte[lane][6]}};
                        end
                        state_next = sdp_due ? VIDEO_SDP0 : VIDEO_GAP;
                    end

                    VIDEO_SDP0: begin
                        for (int lane = 0; lane < 4; lane++) begin
                            symbol[lane] = {{1'b0, sdp_byte[lane][1]}, {1'b0, sdp_byte[lane][0]}, SYMBOL_SS, SYMBOL_SS};
                        end
                        state_next = VIDEO_SDP1;
                    end

                    VIDEO_SDP1: begin
                        for (int lane = 0; lane < 4; lane++) begin
                            symbol[lane] = {{1'b0, sdp_byte[lane][5]}, {1'b0, sdp_byte[lane][4]},
                                            {1'b0, sdp_byte[lane][3]}, {1'b0, sdp_byte[lane][2]}};
                        end
                        state_next = VIDEO_SDP2;
                    end

                    VIDEO_SDP2: begin
                        for (int lane = 0; lane < 4; lane++) begin
                            symbol[lane] = {SYMBOL_FILL, SYMBOL_FILL, SYMBOL_SE, {1'b0, sdp_byte[lane][6]}};
                        end
                        packet_end = 1'b1;
                        state_next = VIDEO_PARKED;
                    end

                    // After the packet the link stays on with fill until the next line would start
                    VIDEO_PARKED: begin
                        if (head_present) begin
                            valid = 1'b0;
                            buffer_clear = 1'b1;
                            store_enable = 1'b0;
                            scrambler_hold = 1'b1;
                            state_next = VIDEO_OFF;
                        end
                    end

                    default: begin
                        valid = 1'b0;
                        buffer_clear = 1'b1;
                        store_enable = 1'b0;
                        scrambler_hold = 1'b1;
                    end
                endcase
            end

            default: begin
                valid = 1'b0;
                scrambler_hold = 1'b1;
                buffer_clear = 1'b1;
                bs_count_next = 9'd0;
            end
        endcase

        // Blanking sequence: BS or SR, VB-ID, Mvid[7:0], Maud
        if (blanking) begin
            for (int lane = 0; lane < 4; lane++) begin
                symbol[lane][0] = (bs_count_next == 9'd511) ? SYMBOL_SR : SYMBOL_BS;
                symbol[lane][1] = {1'b0, vbid};
                symbol[lane][2] = {1'b0, (class_now == CLASS_VIDEO) ? mvid_low : 8'h00};
                symbol[lane][3] = SYMBOL_FILL;
            end
            scrambler_restart = (bs_count_next == 9'd511);
            bs_count_next = bs_count_next + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framer_tag <= 2'd0;
            class_last <= CLASS_OFF;
            state <= VIDEO_OFF;
            unit_clock <= 4'd0;
            unit_words <= 5'd0;
            unit_data <= 1'b0;
            phase <= 2'd0;
            line_first <= 1'b0;
            line_index <= 16'd0;
            last_line <= 1'b0;
            sdp_due <= 1'b0;
            sdp_done <= 1'b0;
            idle_count <= 11'd0;
            idle_full_count <= 6'd0;
            pattern_phase <= 3'd0;
            bs_count <= 9'd0;
            accepting <= 1'b0;
            plan_valid <= 1'b0;
            plan_tag <= 2'd0;
            plan_packet_end <= 1'b0;
        end else begin
            framer_tag <= run_tag;
            class_last <= class_now;
            state <= state_next;
            unit_clock <= unit_clock_next;
            unit_words <= unit_words_next;
            unit_data <= unit_data_next;
            phase <= phase_next;
            line_first <= line_first_next;
            line_index <= line_index_next;
            last_line <= last_line_next;
            sdp_due <= sdp_due_next;
            sdp_done <= (link_mode == 3'd5) && (sdp_done || sdp_scheduled);
            idle_count <= idle_count_next;
            if ((class_now == CLASS_IDLE) && (held_words == 5'd21) && (idle_full_count != 6'd40)) begin
                idle_full_count <= idle_full_count + 6'd1;
            end else if (held_words != 5'd21) begin
                idle_full_count <= 6'd0;
            end
            pattern_phase <= pattern_phase_next;
            bs_count <= bs_count_next;
            accepting <= !buffer_clear && (accepting || sof_stored);
            plan_valid <= valid;
            plan_tag <= run_tag;
            plan_packet_end <= packet_end;
        end
    end

    // Data symbols are scrambled in idle and video, control symbols never
    always_ff @(posedge clk) begin
        plan_symbol <= symbol;
        for (int position = 0; position < 4; position++) begin
            plan_scramble[position] <= ((class_now == CLASS_IDLE) || (class_now == CLASS_VIDEO)) && !symbol[0][position][8];
        end
    end

    assign store_any = accepting;

endmodule
