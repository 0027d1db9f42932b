// Panel timing unit testbench
`timescale 1ns/1ps

module core_panel_tb;

    // 2560x1600 reduced blanking: 2720 pixels at 268.5 Mpixel/s on a 100 MHz core
    localparam logic [31:0] PANEL_LENGTH = 32'h03f5_090f;

    logic        clk;
    logic        rst_n;
    logic [11:0] h_active_slots;
    logic [11:0] h_total_slots;
    logic [11:0] v_active;
    logic [11:0] v_total;
    logic [31:0] line_length;
    logic        stream_enable;
    logic [11:0] line;
    logic [11:0] slot;
    logic        frame_start;
    logic        vblank;
    logic        vblank_start;
    logic        rd_req;
    logic        rd_frame_start;
    logic        rd_valid;
    logic [95:0] rd_data;
    logic        lf_valid;
    logic [99:0] lf_word;
    logic        lf_ready;

    int errors;
    int checks;
    longint cycle;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    panel_timing dut (
        .clk           (clk),
        .read_clk      (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .h_active_slots(h_active_slots),
        .h_total_slots (h_total_slots),
        .v_active      (v_active),
        .v_total       (v_total),
        .line_length   (line_length),
        .stream_enable (stream_enable),
        .line          (line),
        .slot          (slot),
        .frame_start   (frame_start),
        .vblank        (vblank),
        .vblank_start  (vblank_start),
        .rd_req        (rd_req),
        .rd_frame_start(rd_frame_start),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .lf_valid      (lf_valid),
        .lf_word       (lf_word),
        .lf_ready      (lf_ready)
    );

    task automatic check(input string what, input longint seen, input longint wanted);
        checks++;
        if (seen != wanted) begin
            errors++;
            $error("%s: %0d, expected %0d", what, seen, wanted);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // FIFO stand-in: every read returns its sequence number three cycles later
    logic [2:0]  reply_valid;
    logic [31:0] reply_count;
    logic [31:0] reply_data [3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid <= '0;
            reply_count <= '0;
        end else begin
            reply_valid <= {reply_valid[1:0], rd_req};
            reply_data[0] <= reply_count;
            reply_data[1] <= reply_data[0];
            reply_data[2] <= reply_data[1];
            if (rd_req) begin
                reply_count <= reply_count + 32'd1;
            end
        end
    end

    assign rd_valid = reply_valid[2];
    assign rd_data = {64'h0, reply_data[2]};

    task automatic restart(input int total, input int active, input int lines, input int active_lines,
                           input logic [31:0] length);
        rst_n = 1'b0;
        h_total_slots = 12'(total);
        h_active_slots = 12'(active);
        v_total = 12'(lines);
        v_active = 12'(active_lines);
        line_length = length;
        stream_enable = 1'b0;
        lf_ready = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Slot rate for a fractional line length
    // With step = h_total_slots << 16 and an accumulator that starts at 0,
    // slot advance k falls on accumulating cycle ceil(k * L / step), which
    // is checked exactly for three lines. Line periods over 200 lines must
    // be 1013 or 1014 cycles and add up to 200 * L within one cycle.
    task automatic rate_case();
        longint step;
        longint first_change;
        longint advances;
        longint line_begin;
        longint line_cycles;
        longint shortest;
        longint longest;
        longint total_cycles;
        longint expected_total;
        logic [11:0] last_slot;
        logic [11:0] last_line;
        restart(680, 640, 4, 2, PANEL_LENGTH);
        step = longint'(680) << 16;
        advances = 0;
        first_change = -1;
        last_slot = 0;
        last_line = 0;
        line_begin = -1;
        shortest = 1 << 30;
        longest = 0;
        total_cycles = 0;
        while (advances < 3 * 680) begin
            @(negedge clk);
            if (slot != last_slot) begin
                advances++;
                if (first_change < 0) begin
                    first_change = cycle - ((longint'(PANEL_LENGTH) + step - 1) / step);
                end
                check("slot advance cycle", cycle - first_change,
                      (advances * longint'(PANEL_LENGTH) + step - 1) / step);
                last_slot = slot;
            end
        end
        last_line = line;
        for (int lines = 0; lines <= 200;) begin
            @(negedge clk);
            if (line != last_line) begin
                if (line_begin >= 0) begin
                    line_cycles = cycle - line_begin;
                    shortest = (line_cycles < shortest) ? line_cycles : shortest;
                    longest = (line_cycles > longest) ? line_cycles : longest;
                    total_cycles += line_cycles;
                    lines++;
                end
                line_begin = cycle;
                last_line = line;
            end
        end
        check("shortest line", shortest, 1013);
        check("longest line", longest, 1014);
        expected_total = (201 * longint'(PANEL_LENGTH)) >> 16;
        checks++;
        if ((total_cycles - expected_total) > 1 || (expected_total - total_cycles) > 1) begin
            errors++;
            $error("201 lines took %0d cycles, expected %0d", total_cycles, expected_total);
        end
        $display("core_panel_tb: 201 lines in %0d cycles (%.4f a line, L = %.4f)", total_cycles,
                 real'(total_cycles) / 201.0, real'(PANEL_LENGTH) / 65536.0);
    endtask

    // Reads, marks and link FIFO words on a small panel
    // 12 slots (8 active), 7 lines (4 active), 18.75 cycles a line. As the
    // sequencer does, a register loads stream_enable on frame_start: on at
    // frame 2 and off at frame 5, so frames 2, 3 and 4 are streamed whole.
    // Short changes in the middle of frames 3 and 6 must have no effect.
    int          frame_count;
    int          read_count;
    int          frame_read_count;
    int          vblank_start_count;
    int          pixel_words;
    int          marker_words;
    int          stream_errors;
    logic [99:0] expected_words [$];
    logic [7:0]  read_history;
    logic [11:0] previous_line;
    logic [11:0] previous_slot;
    logic [11:0] line_history [4];
    logic [11:0] slot_history [4];
    logic        sequencer_on;

    always @(posedge clk) begin
        if (sequencer_on && frame_start) begin
            stream_enable <= (frame_count >= 2) && (frame_count <= 4);
        end
    end

    task automatic stream_case();
        logic [99:0] word;
        restart(12, 8, 7, 4, 32'd1228800);
        expected_words.delete();
        for (int frame = 0; frame < 3; frame++) begin
            for (int row = 0; row < 4; row++) begin
                for (int column = 0; column < 8; column++) begin
                    word = '0;
                    word[31:0] = 32'(32 * frame + 8 * row + column);
                    word[96] = (row == 0) && (column == 0);
                    word[97] = (column == 0);
                    word[98] = (column == 7);
                    expected_words.push_back(word);
                end
            end
            for (int row = 4; row < 7; row++) begin
                word = '0;
                word[99] = 1'b1;
                word[96] = (row == 4);
                expected_words.push_back(word);
            end
        end
        frame_count = 0;
        read_count = 0;
        frame_read_count = 0;
        vblank_start_count = 0;
        pixel_words = 0;
        marker_words = 0;
        stream_errors = 0;
        read_history = '0;
        for (int age = 0; age < 4; age++) begin
            line_history[age] = '0;
            slot_history[age] = '0;
        end
        sequencer_on = 1'b1;

        // frame_start and vblank follow the counters by one cycle, rd_req by
        // three
        while (frame_count < 7) begin
            for (int age = 3; age > 0; age--) begin
                line_history[age] = line_history[age - 1];
                slot_history[age] = slot_history[age - 1];
            end
            line_history[0] = line;
            slot_history[0] = slot;
            previous_line = line;
            previous_slot = slot;
            @(negedge clk);
            read_history = {read_history[6:0], rd_req};
            if (frame_start) begin
                frame_count++;
                check("line at frame start", previous_line, 0);
                check("slot at frame start", previous_slot, 0);
            end
            if (frame_count == 3 && line == 2 && slot == 5) begin
                stream_enable = 1'b0;
            end
            if (frame_count == 3 && line == 2 && slot == 7) begin
                stream_enable = 1'b1;
            end
            if (frame_count == 6 && line == 1 && slot == 3) begin
                stream_enable = 1'b1;
            end
            if (frame_count == 6 && line == 1 && slot == 6) begin
                stream_enable = 1'b0;
            end
            if (vblank_start) begin
                vblank_start_count++;
                check("line at vblank start", previous_line, 4);
                check("slot at vblank start", previous_slot, 0);
            end
            checks++;
            if (vblank !== (previous_line >= 4)) begin
                errors++;
                $error("vblank %b on line %0d", vblank, previous_line);
            end
            if (rd_req) begin
                read_count++;
                checks++;
                if (line_history[2] >= 4 || slot_history[2] >= 8) begin
                    errors++;
                    $error("read at line %0d slot %0d", line_history[2], slot_history[2]);
                end
                if (frame_count < 2 || frame_count > 4) begin
                    errors++;
                    $error("read in frame %0d, which is not streamed", frame_count);
                end
            end
            if (rd_frame_start) begin
                frame_read_count++;
                check("line of the frame-start read", line_history[2], 0);
                check("slot of the frame-start read", slot_history[2], 0);
            end
            if (lf_valid) begin
                if (!lf_word[99]) begin
                    pixel_words++;
                    checks++;
                    if (!read_history[4]) begin
                        errors++;
                        $error("pixel word without a read four cycles before");
                    end
                end else begin
                    marker_words++;
                end
                checks++;
                if (expected_words.size() == 0) begin
                    errors++;
                    $error("link FIFO word %h beyond the expected stream", lf_word);
                end else begin
                    word = expected_words.pop_front();
                    if (lf_word !== word) begin
                        errors++;
                        stream_errors++;
                        $error("link FIFO word %h, expected %h", lf_word, word);
                    end
                end
            end
        end
        check("reads", read_count, 96);
        check("frame-start reads", frame_read_count, 3);
        check("pixel words", pixel_words, 96);
        check("blank-line markers", marker_words, 9);
        check("words left over", expected_words.size(), 0);
        check("vblank starts", vblank_start_count, 7);
        sequencer_on = 1'b0;
    endtask

    // Gated clocks: the settings copies are clocked only when a setting
    // changes, the link FIFO word only while the stream sends
    int settings_edges = 0;
    int word_edges = 0;
    int words_sent = 0;

    always @(posedge dut.settings_clk) settings_edges++;
    always @(posedge dut.word_clk) word_edges++;
    always @(posedge clk) if (lf_valid) words_sent++;

    task automatic gate_case();
        restart(680, 640, 8, 6, PANEL_LENGTH);
        repeat (4) @(negedge clk);
        settings_edges = 0;
        word_edges = 0;
        repeat (3000) @(negedge clk);
        check("settings clock edges with the settings still", settings_edges, 0);
        check("word clock edges with the stream off", word_edges, 0);

        // A new line length and a new frame height each load at the next edge
        line_length = PANEL_LENGTH + 32'd4096;
        @(negedge clk);
        check("panel length copy", longint'(dut.length_q), longint'(PANEL_LENGTH + 32'd4096));
        v_total = 12'd10;
        @(negedge clk);
        check("last line copy", longint'(dut.last_line_q), 9);
        repeat (10) @(negedge clk);
        check("settings clock edges for two changes", settings_edges, 2);

        // Reset with the gate closed returns the copies to 0 and then
        // loads them again
        rst_n = 1'b0;
        @(negedge clk);
        check("length copy in reset", longint'(dut.length_q), 0);
        rst_n = 1'b1;
        @(negedge clk);
        check("length copy after reset", longint'(dut.length_q), longint'(PANEL_LENGTH + 32'd4096));
        check("last slot copy after reset", longint'(dut.last_slot_q), 679);
    endtask

    initial begin
        errors = 0;
        checks = 0;
        cycle = 0;
        rst_n = 1'b0;
        sequencer_on = 1'b0;
        frame_count = 0;

        words_sent = 0;
        word_edges = 0;
        rate_case();
        stream_case();
        check("word clock edges no fewer than words sent", longint'(word_edges >= words_sent), 1);
        check("word clock edges beyond the words sent", longint'(word_edges - words_sent), 0);
        gate_case();

        $display("core_panel_tb: %0d checks, %0d errors", checks, errors);
        if (errors != 0) begin
            $error("core_panel_tb FAILED");
        end else begin
            $display("core_panel_tb PASSED");
        end
        $finish;
    end

endmodule
