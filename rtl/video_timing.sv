// Video timing recovery. The aligned symbols are sorted into control, video
// and data-island periods by a two-of-three vote across the channels, HSYNC
// and VSYNC are taken from channel 0, and DE marks the video data period. The
// source's line and frame are measured between frame starts and handed on once
// per frame with timing_load. Registers that load rarely, and the pixels
// while the pixel path is off, sit behind local clock gates. A line that the
// line window closed gets its skipped groups added back, and its width and
// length are compared with the last ones.
module video_timing #(
    parameter int PRESENT_TIMEOUT_BITS = 20
) (
    input  logic         clk,
    input  logic         gate_clk,
    input  logic         gate_enable,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         pixel_enable,
    input  logic [179:0] aligned,
    input  logic [1:0]   avi_format,
    input  logic         line_checked,
    input  logic         skip_load,
    input  logic [11:0]  skip_groups,

    output logic [3:0]   video_de,
    output logic [3:0]   video_sol,
    output logic [3:0]   video_eol,
    output logic [3:0]   video_sof,
    output logic [95:0]  video_pixels,
    output logic [1:0]   video_format,

    output logic [3:0]   island_valid,
    output logic [3:0]   island_ok,
    output logic [3:0]   island_guard,
    output logic [47:0]  island_data,

    output logic         frame_start,
    output logic         timing_load,
    output logic [51:0]  timing,
    output logic         source_present,

    output logic         line_mark,
    output logic         line_end_mark,
    output logic         frame_mark,
    output logic         length_mark,
    output logic         check_miss,
    output logic [13:0]  active_width
);

    localparam logic [2:0] KIND_ERROR = 3'd0;
    localparam logic [2:0] KIND_CONTROL = 3'd1;
    localparam logic [2:0] KIND_VIDEO = 3'd2;
    localparam logic [2:0] KIND_TERC4 = 3'd3;
    localparam logic [2:0] KIND_VIDEO_GUARD = 3'd4;
    localparam logic [2:0] KIND_ISLAND_GUARD = 3'd5;

    // Byte that the island guard-band code decodes to as a data character
    localparam logic [7:0] ISLAND_GUARD_BYTE = 8'h55;

    localparam logic [1:0] PERIOD_NONE = 2'd0;
    localparam logic [1:0] PERIOD_VIDEO = 2'd1;
    localparam logic [1:0] PERIOD_ISLAND = 2'd2;

    localparam logic [13:0] H_MAX = 14'h3FFF;
    localparam logic [11:0] V_MAX = 12'hFFF;
    localparam logic [PRESENT_TIMEOUT_BITS-1:0] IDLE_LAST = {{(PRESENT_TIMEOUT_BITS-1){1'b1}}, 1'b0};

    logic [2:0]  kind [3][4];
    logic [11:0] value [3][4];

    logic [3:0]  control_vote;
    logic [3:0]  guard_vote;
    logic [3:0]  guard_island;
    logic [1:0]  period_in [5];
    logic [3:0]  de_next;
    logic [3:0]  island_next;
    logic [3:0]  sync_always_next;
    logic [3:0]  sync_island_next;
    logic [3:0]  ok_next;
    logic [3:0]  guard_next;
    logic [3:0]  trailing_guard;
    logic [3:0]  error_next;

    logic [1:0]  period;
    logic [3:0]  de_r1;
    logic [3:0]  island_r1;
    logic [3:0]  sync_always_r1;
    logic [3:0]  sync_island_r1;
    logic [1:0]  sync_value_r1 [4];
    logic [95:0] pixels_r1;
    logic [47:0] island_data_r1;
    logic [3:0]  ok_r1;
    logic [3:0]  guard_r1;
    logic [3:0]  error_r1;

    logic [3:0]  sync_valid;
    logic [4:0]  hsync_chain;
    logic [4:0]  vsync_chain;
    logic [3:0]  hsync_rise;
    logic [3:0]  vsync_change;
    logic [3:0]  de_before;
    logic [3:0]  de_after;
    logic [3:0]  line_start;
    logic [3:0]  line_end;
    logic [1:0]  rise_count;

    logic        hsync;
    logic        vsync;
    logic        sync_known;
    logic        armed;
    logic [1:0]  rises;
    logic        blank_error;

    logic        line_start_any;
    logic        frame_start_any;
    logic        line_end_any;
    logic        de_any;
    logic [1:0]  line_lane;
    logic [2:0]  de_count;

    logic [13:0] h_count;
    logic [13:0] line_pixels;
    logic [13:0] line_pixels_next;
    logic [14:0] h_total_sum;
    logic [14:0] h_count_sum;
    logic [14:0] line_pixels_sum;
    logic [13:0] skip_pixels;
    logic [13:0] h_total_new;
    logic        length_load;
    logic        check_miss_next;
    logic [13:0] h_total_last;
    logic [13:0] h_active_last;
    logic [11:0] v_active_count;
    logic [11:0] v_total_count;
    logic [12:0] v_total_sum;
    logic [11:0] v_total_frame;
    logic        line_in_frame;
    logic        frame_error;
    logic        frame_open;
    logic        measured;
    logic [PRESENT_TIMEOUT_BITS-1:0] idle_count;
    logic        expire;

    logic        pixels_clk;
    logic        island_clk;
    logic        line_clk;
    logic        frame_clk;
    logic        line_load;

    // Symbol fields
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            assign kind[channel][lane] = aligned[60*channel + 15*lane + 12 +: 3];
            assign value[channel][lane] = aligned[60*channel + 15*lane +: 12];
        end
    end

    // Period votes
    for (genvar lane = 0; lane < 4; lane++) begin : g_vote
        logic [2:0] is_control;
        logic [2:0] is_guard;

        for (genvar channel = 0; channel < 3; channel++) begin : g_flags
            assign is_control[channel] = (kind[channel][lane] == KIND_CONTROL);
            assign is_guard[channel] = (kind[channel][lane] == KIND_VIDEO_GUARD) | (kind[channel][lane] == KIND_ISLAND_GUARD);
        end

        assign control_vote[lane] = (is_control[0] & is_control[1]) | (is_control[0] & is_control[2]) | (is_control[1] & is_control[2]);
        assign guard_vote[lane] = ~control_vote[lane] & ((is_guard[0] & is_guard[1]) | (is_guard[0] & is_guard[2]) | (is_guard[1] & is_guard[2]));
        assign guard_island[lane] = is_guard[2] ? (kind[2][lane] == KIND_ISLAND_GUARD) : (kind[0][lane] == KIND_ISLAND_GUARD);

        assign ok_next[lane] = (kind[0][lane] == KIND_TERC4) & (kind[1][lane] == KIND_TERC4) & (kind[2][lane] == KIND_TERC4);

        // Guard band characters among the island characters, where the
        // packet receiver neither starts nor continues a packet. A leading
        // guard band character that lost its vote still shows a guard band
        // on one channel. The trailing guard band is no guard position,
        // because the decoders take a guard code as such only after a
        // control token, so it comes as a data character. Its code on
        // channels 1 and 2, 0b0100110011, is the only TMDS data character
        // that decodes to 0x55, so both channels decoding to 0x55 mark it.
        // Any other character that is not TERC4 there is a character error
        // inside a packet, which the packet receiver counts.
        assign trailing_guard[lane] = (kind[1][lane] == KIND_VIDEO) & (value[1][lane][7:0] == ISLAND_GUARD_BYTE)
                                    & (kind[2][lane] == KIND_VIDEO) & (value[2][lane][7:0] == ISLAND_GUARD_BYTE);
        assign guard_next[lane] = (|is_guard) | trailing_guard[lane];

        assign sync_always_next[lane] = is_control[0] | (kind[0][lane] == KIND_ISLAND_GUARD);
        assign sync_island_next[lane] = (kind[0][lane] == KIND_TERC4);
        assign error_next[lane] = (kind[0][lane] == KIND_ERROR) | (kind[1][lane] == KIND_ERROR) | (kind[2][lane] == KIND_ERROR);
    end

    // Period tracking across the four lanes
    always_comb begin
        period_in[0] = period;
        for (int lane = 0; lane < 4; lane++) begin
            de_next[lane] = 1'b0;
            island_next[lane] = 1'b0;
            if (control_vote[lane]) begin
                period_in[lane+1] = PERIOD_NONE;
            end else if (guard_vote[lane]) begin
                period_in[lane+1] = guard_island[lane] ? PERIOD_ISLAND : PERIOD_VIDEO;
            end else begin
                period_in[lane+1] = period_in[lane];
                de_next[lane] = (period_in[lane] == PERIOD_VIDEO);
                island_next[lane] = (period_in[lane] == PERIOD_ISLAND);
            end
        end
    end

    // Stage 1 registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= PERIOD_NONE;
            de_r1 <= '0;
            island_r1 <= '0;
            sync_always_r1 <= '0;
            sync_island_r1 <= '0;
            ok_r1 <= '0;
            guard_r1 <= '0;
            error_r1 <= '0;
        end else begin
            period <= period_in[4];
            de_r1 <= de_next;
            island_r1 <= island_next;
            sync_always_r1 <= sync_always_next;
            sync_island_r1 <= sync_island_next;
            ok_r1 <= ok_next;
            guard_r1 <= guard_next;
            error_r1 <= error_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            sync_value_r1[lane] <= value[0][lane][9:8];
        end
    end

    // Pixels only while the pixel path runs
    clock_gate u_gate_pixels (
        .clk        (gate_clk),
        .enable     (pixel_enable & gate_enable),
        .test_enable(scan_mode),
        .gclk       (pixels_clk)
    );

    always_ff @(posedge pixels_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            pixels_r1[24*lane +: 24] <= {value[2][lane][7:0], value[1][lane][7:0], value[0][lane][7:0]};
        end
    end

    // Island characters
    clock_gate u_gate_island (
        .clk        (gate_clk),
        .enable     ((|island_next) & gate_enable),
        .test_enable(scan_mode),
        .gclk       (island_clk)
    );

    always_ff @(posedge island_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            island_data_r1[12*lane +: 12] <= {value[2][lane][11:8], value[1][lane][11:8], value[0][lane][11:8]};
        end
    end

    assign island_valid = island_r1;
    assign island_ok = ok_r1;
    assign island_guard = guard_r1;
    assign island_data = island_data_r1;

    // Sync recovery
    // Sync levels hold through video periods and through characters that
    // carry none, such as errors and video guard bands.
    assign hsync_chain[0] = hsync;
    assign vsync_chain[0] = vsync;

    for (genvar lane = 0; lane < 4; lane++) begin : g_sync
        assign sync_valid[lane] = sync_always_r1[lane] | (sync_island_r1[lane] & island_r1[lane]);
        assign hsync_chain[lane+1] = sync_valid[lane] ? sync_value_r1[lane][0] : hsync_chain[lane];
        assign vsync_chain[lane+1] = sync_valid[lane] ? sync_value_r1[lane][1] : vsync_chain[lane];
        assign hsync_rise[lane] = sync_known & hsync_chain[lane+1] & ~hsync_chain[lane];
        assign vsync_change[lane] = sync_known & (vsync_chain[lane+1] != vsync_chain[lane]);
    end

    always_comb begin
        rise_count = 2'd0;
        for (int lane = 0; lane < 4; lane++) begin
            rise_count = rise_count + {1'b0, hsync_rise[lane]};
        end
    end

    // Line edges
    // The end of line on lane 3 looks one group ahead, at the first lane of
    // the group now entering stage 1.
    assign de_before = {de_r1[2:0], video_de[3]};
    assign de_after = {de_next[0], de_r1[3:1]};
    assign line_start = de_r1 & ~de_before;
    assign line_end = de_r1 & ~de_after;

    // Stage 2 registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hsync <= 1'b0;
            vsync <= 1'b0;
            sync_known <= 1'b0;
            armed <= 1'b0;
            rises <= 2'd0;
            blank_error <= 1'b0;
            video_de <= '0;
            video_sol <= '0;
            video_eol <= '0;
            video_sof <= '0;
            video_format <= 2'd0;
        end else begin
            hsync <= hsync_chain[4];
            vsync <= vsync_chain[4];
            sync_known <= (sync_known | (|sync_valid)) & ~expire;
            armed <= ((|vsync_change) | (armed & ~(|line_start))) & ~expire;
            rises <= rise_count;
            blank_error <= |(error_r1 & ~de_r1 & ~island_r1);
            video_de <= de_r1;
            video_sol <= line_start;
            video_eol <= line_end;
            video_sof <= line_start & {4{armed}};
            if (armed && (|line_start)) begin
                video_format <= avi_format;
            end
        end
    end

    always_ff @(posedge pixels_clk) begin
        video_pixels <= pixels_r1;
    end

    // Group summary
    assign line_start_any = |video_sol;
    assign frame_start_any = |video_sof;
    assign line_end_any = |video_eol;
    assign de_any = |video_de;

    always_comb begin
        line_lane = 2'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (video_sol[lane]) begin
                line_lane = 2'(lane);
            end
        end
    end

    always_comb begin
        de_count = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            de_count = de_count + {2'd0, video_de[lane]};
        end
    end

    // Line measurement
    // h_total is the distance between the starts of two active lines of one
    // frame, and h_active the DE count of the last line that ended.
    // While the window is closed the line is video data on every lane, so
    // each skipped group adds four pixels to both counts.
    assign skip_pixels = skip_load ? {skip_groups, 2'b00} : 14'd0;
    assign h_total_sum = {1'b0, h_count} + {13'd0, line_lane};
    assign h_count_sum = {1'b0, h_count} + {1'b0, skip_pixels} + 15'd4;
    assign line_pixels_sum = {1'b0, line_pixels} + {1'b0, skip_pixels} + {12'd0, de_count};

    always_comb begin
        if (line_start_any) begin
            line_pixels_next = {11'd0, de_count};
        end else if (line_pixels_sum[14]) begin
            line_pixels_next = H_MAX;
        end else begin
            line_pixels_next = line_pixels_sum[13:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_count <= 14'd0;
            line_pixels <= 14'd0;
        end else begin
            if (line_start_any) begin
                h_count <= 14'd4 - {12'd0, line_lane};
            end else begin
                h_count <= h_count_sum[14] ? H_MAX : h_count_sum[13:0];
            end
            line_pixels <= line_pixels_next;
        end
    end

    // Line and frame counts
    // They load at line and frame marks and at HSYNC rises, so one gate
    // opens for any of those.
    assign line_load = line_start_any | line_end_any | frame_start_any | (rises != 2'd0);

    clock_gate u_gate_line (
        .clk        (gate_clk),
        .enable     (line_load & gate_enable),
        .test_enable(scan_mode),
        .gclk       (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            h_total_last <= 14'd0;
            h_active_last <= 14'd0;
            v_active_count <= 12'd0;
            v_total_count <= 12'd0;
        end else begin
            if (length_load) begin
                h_total_last <= h_total_new;
            end
            if (line_end_any) begin
                h_active_last <= line_pixels_next;
            end

            if (frame_start_any) begin
                v_active_count <= 12'd1;
                v_total_count <= 12'd0;
            end else begin
                if (line_start_any && (v_active_count != V_MAX)) begin
                    v_active_count <= v_active_count + 12'd1;
                end
                v_total_count <= v_total_frame;
            end
        end
    end

    assign length_load = line_start_any & line_in_frame & ~frame_start_any;
    assign h_total_new = h_total_sum[14] ? H_MAX : h_total_sum[13:0];

    // Window check
    // A closed line must end and be followed by the next start exactly where
    // the last open lines did.
    assign check_miss_next = line_checked
                           & ((line_end_any & (line_pixels_next != h_active_last))
                            | (length_load & (h_total_new != h_total_last)));

    assign line_mark = line_start_any;
    assign line_end_mark = line_end_any;
    assign frame_mark = frame_start_any;
    assign length_mark = length_load;
    assign active_width = h_active_last;

    // Frame measurement
    assign v_total_sum = {1'b0, v_total_count} + {11'd0, rises};
    assign v_total_frame = v_total_sum[12] ? V_MAX : v_total_sum[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_in_frame <= 1'b0;
            frame_error <= 1'b0;
            frame_open <= 1'b0;
            measured <= 1'b0;
            frame_start <= 1'b0;
            timing_load <= 1'b0;
            check_miss <= 1'b0;
        end else begin
            check_miss <= check_miss_next;
            frame_start <= frame_start_any;
            timing_load <= frame_start_any & frame_open & ~frame_error;

            // A character error outside video and island data can move a
            // sync edge, and a window miss can hide one, so such a frame
            // gives no timing.
            if (frame_start_any) begin
                frame_error <= 1'b0;
            end else if (blank_error || check_miss_next) begin
                frame_error <= 1'b1;
            end

            if (expire) begin
                line_in_frame <= 1'b0;
                frame_open <= 1'b0;
                measured <= 1'b0;
            end else if (frame_start_any) begin
                line_in_frame <= 1'b1;
                frame_open <= 1'b1;
                measured <= measured | (frame_open & ~frame_error);
            end
        end
    end

    clock_gate u_gate_frame (
        .clk        (gate_clk),
        .enable     (frame_start_any & gate_enable),
        .test_enable(scan_mode),
        .gclk       (frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing <= '0;
        end else begin
            timing <= {v_active_count, v_total_frame, h_active_last, h_total_last};
        end
    end

    // Source watchdog
    // The watchdog fires once, 2^PRESENT_TIMEOUT_BITS - 1 clocks after the last
    // DE, and then holds its count until DE returns.
    assign expire = ~de_any & (idle_count == IDLE_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= '0;
        end else if (de_any) begin
            idle_count <= '0;
        end else if (!(&idle_count)) begin
            idle_count <= idle_count + 1'b1;
        end
    end

    assign source_present = measured;

endmodule
