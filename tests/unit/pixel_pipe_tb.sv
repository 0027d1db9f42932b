// Pixel pipe from source select to word packer against a reference model
module pixel_pipe_tb;

    parameter int PIXELS_PER_CYCLE = 4;

    localparam int PPC = PIXELS_PER_CYCLE;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Design under test
    logic                in0_valid = 1'b0;
    logic [100:0]        in0_word = '0;
    logic                in0_ready;
    logic                in1_valid = 1'b0;
    logic [100:0]        in1_word = '0;
    logic                in1_ready;
    logic                select = 1'b0;
    logic                hold_settings = 1'b0;
    logic [125:0]        cfg_matrix;
    logic [41:0]         cfg_offsets;
    logic                cfg_dither;
    logic                load_settings;

    logic                sel_valid;
    logic [PPC*24-1:0]   sel_pixels;
    logic                sel_sof;
    logic                sel_sol;
    logic                sel_eol;
    logic [1:0]          sel_format;
    logic                active_input;
    logic                switched;

    logic                up_valid;
    logic [PPC*36-1:0]   up_comps;
    logic                up_sof;
    logic                up_sol;
    logic                up_eol;
    logic                up_ycbcr;

    logic                mx_valid;
    logic [PPC*36-1:0]   mx_rgb;
    logic                mx_sof;
    logic                mx_sol;
    logic                mx_eol;

    logic                dt_valid;
    logic [PPC*24-1:0]   dt_pixels;
    logic                dt_sof;
    logic                dt_sol;
    logic                dt_eol;

    logic                wr_valid;
    logic [95:0]         wr_data;
    logic                wr_sof;

    source_select #(.PIXELS_PER_CYCLE(PPC)) u_select (
        .clk          (clk),
        .rst_n        (rst_n),
        .select       (select),
        .hold_settings(hold_settings),
        .in0_valid    (in0_valid),
        .in0_word     (in0_word),
        .in0_ready    (in0_ready),
        .in1_valid    (in1_valid),
        .in1_word     (in1_word),
        .in1_ready    (in1_ready),
        .out_valid    (sel_valid),
        .out_pixels   (sel_pixels),
        .out_sof      (sel_sof),
        .out_sol      (sel_sol),
        .out_eol      (sel_eol),
        .out_format   (sel_format),
        .active_input (active_input),
        .switched     (switched),
        .load_settings(load_settings)
    );

    chroma_upsampler #(.PIXELS_PER_CYCLE(PPC)) u_upsampler (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (sel_valid),
        .in_pixels(sel_pixels),
        .in_sof   (sel_sof),
        .in_sol   (sel_sol),
        .in_eol   (sel_eol),
        .in_format(sel_format),
        .out_valid(up_valid),
        .out_comps(up_comps),
        .out_sof  (up_sof),
        .out_sol  (up_sol),
        .out_eol  (up_eol),
        .out_ycbcr(up_ycbcr)
    );

    color_matrix #(.PIXELS_PER_CYCLE(PPC)) u_matrix (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (up_valid),
        .in_comps     (up_comps),
        .in_sof       (up_sof),
        .in_sol       (up_sol),
        .in_eol       (up_eol),
        .in_ycbcr     (up_ycbcr),
        .load_settings(load_settings),
        .coefficients (cfg_matrix),
        .offsets      (cfg_offsets),
        .out_valid    (mx_valid),
        .out_rgb      (mx_rgb),
        .out_sof      (mx_sof),
        .out_sol      (mx_sol),
        .out_eol      (mx_eol)
    );

    dither #(.PIXELS_PER_CYCLE(PPC)) u_dither (
        .clk          (clk),
        .rst_n        (rst_n),
        .load_settings(load_settings),
        .enable       (cfg_dither),
        .in_valid     (mx_valid),
        .in_rgb       (mx_rgb),
        .in_sof       (mx_sof),
        .in_sol       (mx_sol),
        .in_eol       (mx_eol),
        .out_valid    (dt_valid),
        .out_pixels   (dt_pixels),
        .out_sof      (dt_sof),
        .out_sol      (dt_sol),
        .out_eol      (dt_eol)
    );

    word_packer #(.PIXELS_PER_CYCLE(PPC)) u_packer (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (dt_valid),
        .in_pixels(dt_pixels),
        .in_sof   (dt_sof),
        .in_sol   (dt_sol),
        .out_valid(wr_valid),
        .out_data (wr_data),
        .out_sof  (wr_sof)
    );

    // Error lines name the part of the run in which they were seen, and
    // each part prints its first ten
    int    errors = 0;
    int    part_errors = 0;
    string part = "reset";

    task automatic fail(input string message);
        errors++;
        part_errors++;
        if (part_errors <= 10) begin
            $error("%s: %0t: %s", part, $time, message);
        end
    endtask

    task automatic start_part(input string name);
        part = name;
        part_errors = 0;
    endtask

    // Receive FIFO read sides
    logic [100:0] stream0 [$];
    logic [100:0] stream1 [$];
    int           arrived0 = 0;
    int           arrived1 = 0;
    int           arrival_percent = 70;

    always @(negedge clk) begin
        if (arrived0 < stream0.size() && $urandom_range(99) < arrival_percent) begin
            arrived0++;
        end
        if (arrived1 < stream1.size() && $urandom_range(99) < arrival_percent) begin
            arrived1++;
        end
        in0_valid = (arrived0 > 0);
        in0_word = (arrived0 > 0) ? stream0[0] : '0;
        in1_valid = (arrived1 > 0);
        in1_word = (arrived1 > 0) ? stream1[0] : '0;
    end

    always @(posedge clk) begin
        if (in0_valid && in0_ready) begin
            void'(stream0.pop_front());
            arrived0--;
        end
        if (in1_valid && in1_ready) begin
            void'(stream1.pop_front());
            arrived1--;
        end
    end

    // Frames
    task automatic push_frame(input int source, input logic [1:0] format, input int width,
                              input int lines, input int pattern);
        for (int line = 0; line < lines; line++) begin
            for (int w = 0; w < width / 4; w++) begin
                logic [100:0] word;

                word[100:99] = format;
                word[98] = (w == width / 4 - 1);
                word[97] = (w == 0);
                word[96] = (w == 0) && (line == 0);
                for (int p = 0; p < 4; p++) begin
                    logic [23:0] pixel;

                    pixel = 24'($urandom);
                    if (pattern == 1) begin
                        case ($urandom_range(3))
                            0: pixel = 24'h000000;
                            1: pixel = 24'hffffff;
                            2: pixel = {pixel[23:16] | 8'hf0, pixel[15:8], pixel[7:0] | 8'hf0};
                            default: ;
                        endcase
                    end
                    word[24*p +: 24] = pixel;
                end
                if (source == 0) begin
                    stream0.push_back(word);
                end else begin
                    stream1.push_back(word);
                end
            end
        end
    endtask

    // Source select reference
    logic              model_passing = 1'b0;
    logic              model_active = 1'b0;
    logic              model_pending = 1'b0;
    logic [100:0]      model_pending_word;
    logic              expect_valid = 1'b0;
    logic [PPC*24-1:0] expect_pixels;
    logic              expect_sof;
    logic              expect_sol;
    logic              expect_eol;
    logic [1:0]        expect_format;
    logic              expect_switched = 1'b0;
    int                switches_seen = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            logic         word_valid;
            logic [100:0] word;
            logic         ready;
            logic         other_ready;
            logic         continuing;
            logic         second;
            logic         take;

            // Outputs of the previous edge
            if (sel_valid !== expect_valid || switched !== expect_switched
                || active_input !== model_active) begin
                fail($sformatf("source select control: valid %b/%b switched %b/%b active %b/%b",
                               sel_valid, expect_valid, switched, expect_switched,
                               active_input, model_active));
            end else if (sel_valid && ({sel_pixels, sel_sof, sel_sol, sel_eol, sel_format}
                                       !== {expect_pixels, expect_sof, expect_sol, expect_eol, expect_format})) begin
                fail("source select data");
            end
            if (load_settings !== (!hold_settings && ((expect_valid && expect_sof) || !model_passing))) begin
                fail($sformatf("load_settings %b with hold %b, sof %b, passing %b", load_settings,
                               hold_settings, expect_valid && expect_sof, model_passing));
            end
            if (switched) begin
                switches_seen++;
            end

            word_valid = select ? in1_valid : in0_valid;
            word = select ? in1_word : in0_word;
            ready = select ? in1_ready : in0_ready;
            other_ready = select ? in0_ready : in1_ready;
            continuing = model_passing && (model_active == select);
            second = (PPC == 2) && model_pending && continuing;

            if (!other_ready) begin
                fail("input that is not passed is not read");
            end
            if (ready !== !second) begin
                fail($sformatf("ready of the passed input is %b", ready));
            end

            take = word_valid && ready && (continuing || word[96]);
            expect_valid = take || second;
            expect_switched = take && !continuing;
            if (second) begin
                expect_pixels = '0;
                expect_pixels[47:0] = model_pending_word[95:48];
                expect_sof = 1'b0;
                expect_sol = 1'b0;
                expect_eol = model_pending_word[98];
                expect_format = model_pending_word[100:99];
            end else begin
                expect_pixels = word[PPC*24-1:0];
                expect_sof = word[96];
                expect_sol = word[97];
                expect_eol = (PPC == 4) && word[98];
                expect_format = word[100:99];
            end
            model_pending = take;
            model_pending_word = word;
            model_passing = take || continuing;
            if (take) begin
                model_active = select;
            end
        end
    end

    // Pipe reference, with the set of the line being computed
    logic [125:0] ref_matrix;
    logic [41:0]  ref_offsets;
    logic         ref_dither;
    int           clamped_low = 0;
    int           clamped_high = 0;
    int           in_range = 0;

    function automatic logic [11:0] matrix_reference(input int k, input logic [2:0][11:0] x,
                                                     input logic ycbcr);
        longint sum;
        longint result;

        sum = 512;
        for (int j = 0; j < 3; j++) begin
            longint coefficient;

            if (ycbcr) begin
                coefficient = longint'($signed(ref_matrix[14*(3*k+j) +: 14]));
            end else begin
                coefficient = (j == k) ? 1024 : 0;
            end
            sum += coefficient * longint'(x[j]);
        end
        result = (sum >>> 10) + (ycbcr ? longint'($signed(ref_offsets[14*k +: 14])) : 0);
        if (result < 0) begin
            clamped_low++;
            return 12'd0;
        end
        if (result > 4095) begin
            clamped_high++;
            return 12'd4095;
        end
        in_range++;
        return 12'(result);
    endfunction

    function automatic logic [3:0] bayer_reference(input int y, input int x);
        int table_values [16] = '{0, 8, 2, 10, 12, 4, 14, 6, 3, 11, 1, 9, 15, 7, 13, 5};
        return 4'(table_values[4 * (y % 4) + (x % 4)]);
    endfunction

    // Checked points: 0 upsampler, 1 matrix, 2 dither, 3 FIFO word. An entry
    // is the data followed by ycbcr, sof, sol and eol where the point has them.
    localparam int POINTS = 4;
    localparam int ENTRY = ((PPC * 36 > 96) ? PPC * 36 : 96) + 4;

    logic [ENTRY-1:0]  expected [POINTS][$];
    logic [ENTRY-1:0]  actual [POINTS][$];
    int                checked [POINTS] = '{0, 0, 0, 0};
    logic [23:0]       line_pixels [$];
    logic              line_open = 1'b0;
    logic              line_sof;
    logic [1:0]        line_format;
    int                line_y = 0;
    int                lines_checked = 0;
    int                lines_cut = 0;

    // Set that the matrix and the dither hold, and the set of the frame
    // that passes
    logic [125:0]      held_matrix;
    logic [41:0]       held_offsets;
    logic              held_dither;
    logic [125:0]      frame_matrix;
    logic [41:0]       frame_offsets;
    logic              frame_dither;
    logic [125:0]      line_matrix;
    logic [41:0]       line_offsets;
    logic              line_dither;
    int                frames_held = 0;
    int                frames_changed = 0;

    task automatic finish_line(input logic cut);
        int               width;
        logic             ycbcr;
        logic [11:0]      chroma [];
        logic [35:0]      comps [];
        logic [35:0]      rgb [];
        logic [23:0]      result [];

        width = line_pixels.size();
        ycbcr = (line_format != 2'd0);
        ref_matrix = line_matrix;
        ref_offsets = line_offsets;
        ref_dither = line_dither;
        chroma = new[width];
        comps = new[width];
        rgb = new[width];
        result = new[width];
        for (int i = 0; i < width; i++) begin
            chroma[i] = {line_pixels[i][23:16], line_pixels[i][7:4]};
        end

        for (int i = 0; i < width; i++) begin
            logic [23:0]      raw;
            logic [11:0]      left;
            logic [11:0]      right;
            logic [11:0]      between;
            logic [11:0]      luma;

            // Components c2, c1, c0, which are also matrix inputs 0, 1, 2
            raw = line_pixels[i];
            if (line_format == 2'd1) begin
                left = (i > 0) ? chroma[i-1] : chroma[i+1];
                right = (i < width - 1) ? chroma[i+1] : chroma[i-1];
                between = 12'((13'(left) + 13'(right) + 13'd1) >> 1);
                luma = {raw[15:8], raw[3:0]};
                if (i % 2 == 0) begin
                    comps[i] = {between, luma, chroma[i]};
                end else begin
                    comps[i] = {chroma[i], luma, between};
                end
            end else begin
                comps[i] = {raw[23:16], 4'd0, raw[15:8], 4'd0, raw[7:0], 4'd0};
            end

            for (int k = 0; k < 3; k++) begin
                logic [11:0] value;
                int          threshold;
                int          rounded;

                value = matrix_reference(k, {comps[i][11:0], comps[i][23:12], comps[i][35:24]}, ycbcr);
                rgb[i][12*(2-k) +: 12] = value;
                threshold = ref_dither ? int'(bayer_reference(line_y, i)) : 8;
                rounded = (int'(value) + threshold) >> 4;
                result[i][8*(2-k) +: 8] = 8'((rounded > 255) ? 255 : rounded);
            end
        end

        for (int b = 0; b < width / PPC; b++) begin
            logic [2:0]       marks;
            logic [ENTRY-1:0] up_entry;
            logic [ENTRY-1:0] mx_entry;
            logic [ENTRY-1:0] dt_entry;

            marks = {line_sof && (b == 0), b == 0, !cut && (b == width / PPC - 1)};
            up_entry = '0;
            mx_entry = '0;
            dt_entry = '0;
            for (int p = 0; p < PPC; p++) begin
                up_entry[4 + 36*p +: 36] = comps[b*PPC + p];
                mx_entry[4 + 36*p +: 36] = rgb[b*PPC + p];
                dt_entry[4 + 24*p +: 24] = result[b*PPC + p];
            end
            up_entry[3:0] = {ycbcr, marks};
            mx_entry[2:0] = marks;
            dt_entry[2:0] = marks;
            expected[0].push_back(up_entry);
            expected[1].push_back(mx_entry);
            expected[2].push_back(dt_entry);
        end

        for (int w = 0; w < width / 4; w++) begin
            logic [ENTRY-1:0] word_entry;

            word_entry = '0;
            for (int p = 0; p < 4; p++) begin
                word_entry[4 + 24*p +: 24] = result[w*4 + p];
            end
            word_entry[2] = line_sof && (w == 0);
            expected[3].push_back(word_entry);
        end

        line_pixels.delete();
        line_open = 1'b0;
        lines_checked++;
        lines_cut += cut;
    endtask

    always @(posedge clk) begin
        if (rst_n && sel_valid) begin
            if (sel_sol) begin
                if (line_open) begin
                    finish_line(1'b1);
                end
                if (sel_sof) begin
                    if (load_settings) begin
                        frames_changed += ({cfg_matrix, cfg_offsets, cfg_dither}
                                           != {frame_matrix, frame_offsets, frame_dither});
                        frame_matrix = cfg_matrix;
                        frame_offsets = cfg_offsets;
                        frame_dither = cfg_dither;
                    end else begin
                        frames_held++;
                        frame_matrix = held_matrix;
                        frame_offsets = held_offsets;
                        frame_dither = held_dither;
                    end
                end
                line_open = 1'b1;
                line_sof = sel_sof;
                line_format = sel_format;
                line_y = sel_sof ? 0 : line_y + 1;
                line_matrix = frame_matrix;
                line_offsets = frame_offsets;
                line_dither = frame_dither;
            end
            if (!line_open) begin
                fail("beat outside a line");
            end
            for (int p = 0; p < PPC; p++) begin
                line_pixels.push_back(sel_pixels[24*p +: 24]);
            end
            if (sel_eol) begin
                finish_line(1'b0);
            end
        end
        if (rst_n && load_settings) begin
            held_matrix = cfg_matrix;
            held_offsets = cfg_offsets;
            held_dither = cfg_dither;
        end
    end

    // A line's first beats can leave a stage before its last word has passed
    // source select, so outputs queue until the reference has them.
    always @(posedge clk) begin
        logic [ENTRY-1:0] entry;

        if (rst_n && up_valid) begin
            entry = '0;
            entry[PPC*36+3:4] = up_comps;
            entry[3:0] = {up_ycbcr, up_sof, up_sol, up_eol};
            actual[0].push_back(entry);
        end
        if (rst_n && mx_valid) begin
            entry = '0;
            entry[PPC*36+3:4] = mx_rgb;
            entry[2:0] = {mx_sof, mx_sol, mx_eol};
            actual[1].push_back(entry);
        end
        if (rst_n && dt_valid) begin
            entry = '0;
            entry[PPC*24+3:4] = dt_pixels;
            entry[2:0] = {dt_sof, dt_sol, dt_eol};
            actual[2].push_back(entry);
        end
        if (rst_n && wr_valid) begin
            entry = '0;
            entry[99:4] = wr_data;
            entry[2] = wr_sof;
            actual[3].push_back(entry);
        end
        for (int point = 0; point < POINTS; point++) begin
            while (actual[point].size() != 0 && expected[point].size() != 0) begin
                logic [ENTRY-1:0] got;
                logic [ENTRY-1:0] wanted;

                got = actual[point].pop_front();
                wanted = expected[point].pop_front();
                if (got !== wanted) begin
                    fail($sformatf("point %0d entry %0d: got %h, expected %h", point,
                                   checked[point], got, wanted));
                end
                checked[point]++;
            end
        end
    end

    function automatic logic pipe_empty();
        for (int point = 0; point < POINTS; point++) begin
            if (expected[point].size() != 0 || actual[point].size() != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Configuration
    localparam logic [125:0] BT709 = {
        14'(2163), 14'(1192), 14'(0),
        14'(-218), 14'(1192), 14'(-546),
        14'(0), 14'(1192), 14'(1836)
    };
    localparam logic [41:0] BT709_OFFSETS = {14'(-4624), 14'(1230), 14'(-3970)};

    task automatic set_config(input logic [125:0] matrix, input logic [41:0] offsets,
                              input logic dither_enable);
        @(negedge clk);
        cfg_matrix = matrix;
        cfg_offsets = offsets;
        cfg_dither = dither_enable;
        repeat (4) @(posedge clk);
    endtask

    function automatic logic [125:0] random_matrix(input int range);
        logic [125:0] matrix;

        for (int n = 0; n < 9; n++) begin
            matrix[14*n +: 14] = 14'($urandom_range(2 * range) - range);
        end
        return matrix;
    endfunction

    function automatic logic [41:0] random_offsets(input int range);
        logic [41:0] offsets;

        for (int k = 0; k < 3; k++) begin
            offsets[14*k +: 14] = 14'($urandom_range(2 * range) - range);
        end
        return offsets;
    endfunction

    // Waits until the selected input is empty and the pipe has drained
    task automatic drain();
        int idle;

        idle = 0;
        while (idle < 40) begin
            @(posedge clk);
            if ((select ? stream1.size() : stream0.size()) == 0 && pipe_empty()
                && !sel_valid && !up_valid && !mx_valid && !dt_valid) begin
                idle++;
            end else begin
                idle = 0;
            end
        end
    endtask

    task automatic run_frame(input logic [1:0] format, input int width, input int lines,
                             input int pattern);
        push_frame(0, format, width, lines, pattern);
        drain();
    endtask

    // Input 1 carries frames that must never pass while input 0 is selected
    logic background = 1'b0;

    always @(posedge clk) begin
        if (background && stream1.size() < 8) begin
            push_frame(1, 2'($urandom_range(2)), 16, 3, 0);
        end
    end

    // Settings that change at any time, and copies that hold them for 1 to
    // 27 cycles, as the configuration copy does
    logic churn = 1'b0;
    int   churn_wait = 0;
    int   hold_left = 0;

    always @(negedge clk) begin
        if (churn) begin
            if (churn_wait == 0) begin
                cfg_matrix = random_matrix(($urandom_range(1) == 0) ? 1500 : 8191);
                cfg_offsets = random_offsets(600);
                cfg_dither = 1'($urandom);
                churn_wait = $urandom_range(1, 40);
            end else begin
                churn_wait--;
            end
            if (hold_left == 0 && $urandom_range(19) == 0) begin
                hold_left = $urandom_range(1, 27);
            end
            hold_settings = (hold_left != 0);
            hold_left -= (hold_left != 0);
        end else begin
            hold_settings = 1'b0;
            hold_left = 0;
        end
    end

    // Frames of input 0 that follow each other after a vertical blank of at
    // least eight cycles, counted from the last word read
    task automatic run_frames_apart(input int frames);
        for (int n = 0; n < frames; n++) begin
            push_frame(0, 2'($urandom_range(2)), 4 * $urandom_range(2, 8), $urandom_range(2, 4), n % 2);
            while (stream0.size() != 0) begin
                @(posedge clk);
            end
            repeat ($urandom_range(8, 40)) @(posedge clk);
        end
    endtask

    int seed = 1;

    initial begin
        int width;

        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        void'($urandom(seed));

        cfg_matrix = BT709;
        cfg_offsets = BT709_OFFSETS;
        cfg_dither = 1'b1;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        background = 1'b1;

        // The tail of a frame before the first sof is dropped. The settings
        // change from reset on, and the first frame takes the set of its sof.
        start_part("settings_from_reset");
        churn = 1'b1;
        push_frame(0, 2'd2, 16, 3, 0);
        void'(stream0.pop_front());
        run_frames_apart(2);
        churn = 1'b0;
        drain();
        set_config(BT709, BT709_OFFSETS, 1'b1);

        // The reset set with each format
        start_part("formats");
        run_frame(2'd0, 16, 5, 0);
        run_frame(2'd2, 16, 5, 0);
        run_frame(2'd1, 16, 5, 0);
        run_frame(2'd1, 24, 6, 1);
        set_config(BT709, BT709_OFFSETS, 1'b0);
        run_frame(2'd1, 16, 4, 0);
        run_frame(2'd2, 16, 4, 1);
        run_frame(2'd0, 8, 4, 1);

        // Programmed sets, small ones mostly in range, full-size ones clamped
        start_part("random_sets");
        for (int n = 0; n < 24; n++) begin
            int range;

            range = (n % 3 == 0) ? 8191 : (n % 3 == 1) ? 1500 : 400;
            set_config(random_matrix(range), random_offsets((n % 2 == 1) ? 8191 : 512), 1'($urandom));
            width = 4 * $urandom_range(2, 8);
            run_frame(2'($urandom_range(2)), width, 3, (n % 4 == 3) ? 1 : 0);
        end

        // Extreme coefficients
        start_part("extreme_sets");
        set_config({9{14'h1fff}}, {3{14'h1fff}}, 1'b1);
        run_frame(2'd2, 16, 3, 1);
        set_config({9{14'h2000}}, {3{14'h2000}}, 1'b1);
        run_frame(2'd2, 16, 3, 1);
        set_config({9{14'h2000}}, {3{14'h1fff}}, 1'b0);
        run_frame(2'd1, 16, 3, 1);
        set_config({14'h2000, 14'h1fff, 14'h2000, 14'h1fff, 14'h2000, 14'h1fff, 14'h2000,
                    14'h1fff, 14'h2000}, {14'h0, 14'h2000, 14'h1fff}, 1'b0);
        run_frame(2'd2, 16, 3, 1);

        // Half steps, where the rounding constant decides every odd input
        start_part("half_steps");
        set_config({14'(512), 14'(0), 14'(0), 14'(0), 14'(512), 14'(0), 14'(0), 14'(0), 14'(512)},
                   42'd0, 1'b0);
        run_frame(2'd2, 16, 3, 0);
        set_config({14'(-512), 14'(1024), 14'(0), 14'(0), 14'(-512), 14'(1536), 14'(512), 14'(0),
                    14'(-512)}, {14'(100), 14'(2000), 14'(4000)}, 1'b0);
        run_frame(2'd2, 16, 3, 0);

        // Settings changed at any time, frames apart by a blank
        start_part("settings_any_time");
        churn = 1'b1;
        run_frames_apart(60);
        churn = 1'b0;
        drain();

        // Back-to-back frames of all three formats with no gaps
        start_part("back_to_back");
        set_config(random_matrix(1200), random_offsets(600), 1'b1);
        arrival_percent = 100;
        push_frame(0, 2'd1, 16, 3, 0);
        push_frame(0, 2'd2, 12, 3, 0);
        push_frame(0, 2'd0, 20, 2, 0);
        drain();
        arrival_percent = 70;

        // Switches in the middle of frames, and away and back before a sof
        start_part("switches");
        background = 1'b0;
        set_config(random_matrix(1200), random_offsets(600), 1'b1);
        for (int n = 0; n < 12; n++) begin
            for (int f = 0; f < 2; f++) begin
                push_frame(0, 2'($urandom_range(2)), 20, 3, 0);
                push_frame(1, 2'($urandom_range(2)), 16, 4, 0);
            end
            repeat ($urandom_range(8, 40)) @(posedge clk);
            @(negedge clk);
            select = !select;
            if (n % 4 == 3) begin
                repeat ($urandom_range(1, 3)) @(posedge clk);
                @(negedge clk);
                select = !select;
            end
        end
        push_frame(int'(select), 2'd1, 16, 3, 0);
        while (stream0.size() != 0 || stream1.size() != 0) begin
            @(posedge clk);
        end
        drain();

        start_part("end");
        if (!pipe_empty()) begin
            fail("output and reference differ in length");
        end
        if (clamped_low == 0 || clamped_high == 0 || in_range == 0 || switches_seen < 6
            || lines_cut == 0 || frames_held == 0 || frames_changed < 20) begin
            fail("a case was not reached");
        end
        $display("lines %0d (%0d cut), beats %0d, words %0d, matrix outputs in range %0d, low %0d, high %0d, switches %0d",
                 lines_checked, lines_cut, checked[2], checked[3], in_range, clamped_low,
                 clamped_high, switches_seen);
        $display("frames with a new set %0d, frames that started in a copy %0d", frames_changed,
                 frames_held);
        if (errors == 0) begin
            $display("PASS pixel_pipe_tb PIXELS_PER_CYCLE=%0d", PPC);
        end else begin
            $fatal(1, "FAIL pixel_pipe_tb with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (1000000) @(posedge clk);
        $fatal(1, "time-out");
    end

endmodule
