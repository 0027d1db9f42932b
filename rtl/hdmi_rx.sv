// HDMI 1.4 receive path for one input. The port registers feed one TMDS
// decoder per channel, the deskew aligns the three channels, and video timing
// splits the stream into pixels for the packer and island characters for the
// packet receiver. Only the packer runs on the gated pixel clock. While the
// pixel path is off, channels 1 and 2 stop decoding inside video data, and the
// line window stops the whole receiver through most of each active line. Only
// the window control runs on the ungated clock. The local gates inside hang
// on the ungated clock too, with the window in their enables, so that no
// flop sits behind two gates.
module hdmi_rx #(
    parameter int PRESENT_TIMEOUT_BITS = 20
) (
    input  logic         clk,
    input  logic         window_clk,
    input  logic         window_edge,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         pixel_enable,
    input  logic         pixel_clk,
    input  logic [39:0]  ch0_data,
    input  logic [39:0]  ch1_data,
    input  logic [39:0]  ch2_data,
    output logic         pix_valid,
    output logic [100:0] pix_word,
    input  logic         pix_ready,
    output logic         pixel_overflow,
    output logic         frame_start,
    output logic         cfg_valid,
    output logic [44:0]  cfg_word,
    input  logic         cfg_ready,
    output logic         packet_error,
    output logic         timing_load,
    output logic [51:0]  timing,
    output logic         source_present,
    output logic         window_open,
    output logic         window_miss
);

    localparam logic [3:0] QUIET_GROUPS = 4'd12;

    logic [39:0]  port_fall_ch0;
    logic [39:0]  port_fall_ch1;
    logic [39:0]  port_fall_ch2;
    logic [39:0]  port_ch0;
    logic [39:0]  port_ch1;
    logic [39:0]  port_ch2;

    logic [3:0]   control0;
    logic [3:0]   control1;
    logic [3:0]   control2;
    logic         control_seen;
    logic [3:0]   quiet_count;
    logic         in_video;
    logic         decode_enable;
    logic         value_clk;
    logic         stage_a_decoded;
    logic [1:0]   pixel_settle;
    logic [3:0]   packer_sof;

    logic [3:0]   lead0;
    logic [3:0]   lead1;
    logic [3:0]   lead2;
    logic [59:0]  symbols0;
    logic [59:0]  symbols1;
    logic [59:0]  symbols2;
    logic [179:0] aligned;

    logic [3:0]   video_de;
    logic [3:0]   video_sol;
    logic [3:0]   video_eol;
    logic [3:0]   video_sof;
    logic [95:0]  video_pixels;
    logic [1:0]   video_format;
    logic [3:0]   island_valid;
    logic [3:0]   island_ok;
    logic [3:0]   island_guard;
    logic [47:0]  island_data;
    logic [1:0]   avi_format;

    logic         timing_frame_start;
    logic         timing_loaded;
    logic         packet_failed;
    logic         packet_cfg_valid;
    logic         line_mark;
    logic         line_end_mark;
    logic         frame_mark;
    logic         length_mark;
    logic         check_miss;
    logic [13:0]  active_width;
    logic         line_checked;
    logic         skip_load;
    logic [11:0]  skip_groups;

    // Port registers
    // The PHY launches against the clock pin, so the data is taken on the
    // falling edge and moved to the rising edge with no logic between.
    always_ff @(negedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_fall_ch0 <= '0;
            port_fall_ch1 <= '0;
            port_fall_ch2 <= '0;
        end else begin
            port_fall_ch0 <= ch0_data;
            port_fall_ch1 <= ch1_data;
            port_fall_ch2 <= ch2_data;
        end
    end

    always_ff @(posedge window_clk) begin
        port_ch0 <= port_fall_ch0;
        port_ch1 <= port_fall_ch1;
        port_ch2 <= port_fall_ch2;
    end

    // Decode window of channels 1 and 2
    // Inside video data only the pixels need the decoded values, so with the
    // pixel path off the values stop once aligned DE is seen and no control
    // token has reached the port register for QUIET_GROUPS clocks. That span
    // covers the pipeline up to video_de and the largest deskew, so nothing
    // before the stop can still open a period. The next control token on
    // either channel restarts decoding in its own clock.
    assign control_seen = (|control1) | (|control2);

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= 4'd0;
            in_video <= 1'b0;
        end else begin
            if (control_seen) begin
                quiet_count <= 4'd0;
            end else if (quiet_count != QUIET_GROUPS) begin
                quiet_count <= quiet_count + 4'd1;
            end
            in_video <= ~control_seen & (in_video | ((quiet_count == QUIET_GROUPS) & (|video_de)));
        end
    end

    assign decode_enable = pixel_enable | control_seen | ~in_video;

    // The decoder values, the deskew history and its outputs of channels 1
    // and 2 stop together. Groups that pass while they stop are video data,
    // and their values are never used.
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_decoded <= 1'b1;
        end else begin
            stage_a_decoded <= decode_enable;
        end
    end

    clock_gate u_gate_decode (
        .clk        (clk),
        .enable     (decode_enable & window_edge),
        .test_enable(scan_mode),
        .gclk       (value_clk)
    );

    // Decoders
    tmds_decoder #(
        .CHANNEL(0)
    ) u_decode0 (
        .clk            (window_clk),
        .value_clk      (window_clk),
        .rst_n          (rst_n),
        .characters     (port_ch0),
        .stage_a_decoded(1'b1),
        .control        (control0),
        .lead           (lead0),
        .symbols        (symbols0)
    );

    tmds_decoder #(
        .CHANNEL(1)
    ) u_decode1 (
        .clk            (window_clk),
        .value_clk      (value_clk),
        .rst_n          (rst_n),
        .characters     (port_ch1),
        .stage_a_decoded(stage_a_decoded),
        .control        (control1),
        .lead           (lead1),
        .symbols        (symbols1)
    );

    tmds_decoder #(
        .CHANNEL(2)
    ) u_decode2 (
        .clk            (window_clk),
        .value_clk      (value_clk),
        .rst_n          (rst_n),
        .characters     (port_ch2),
        .stage_a_decoded(stage_a_decoded),
        .control        (control2),
        .lead           (lead2),
        .symbols        (symbols2)
    );

    // Deskew
    channel_deskew u_deskew (
        .clk      (window_clk),
        .value_clk(value_clk),
        .rst_n    (rst_n),
        .lead     ({lead2, lead1, lead0}),
        .symbols  ({symbols2, symbols1, symbols0}),
        .aligned  (aligned)
    );

    // Timing and periods
    video_timing #(
        .PRESENT_TIMEOUT_BITS(PRESENT_TIMEOUT_BITS)
    ) u_timing (
        .clk           (window_clk),
        .gate_clk      (clk),
        .gate_enable   (window_edge),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .pixel_enable  (pixel_enable),
        .aligned       (aligned),
        .avi_format    (avi_format),
        .line_checked  (line_checked),
        .skip_load     (skip_load),
        .skip_groups   (skip_groups),
        .video_de      (video_de),
        .video_sol     (video_sol),
        .video_eol     (video_eol),
        .video_sof     (video_sof),
        .video_pixels  (video_pixels),
        .video_format  (video_format),
        .island_valid  (island_valid),
        .island_ok     (island_ok),
        .island_guard  (island_guard),
        .island_data   (island_data),
        .frame_start   (timing_frame_start),
        .timing_load   (timing_loaded),
        .timing        (timing),
        .source_present(source_present),
        .line_mark     (line_mark),
        .line_end_mark (line_end_mark),
        .frame_mark    (frame_mark),
        .length_mark   (length_mark),
        .check_miss    (check_miss),
        .active_width  (active_width)
    );

    // Packets
    packet_receiver u_packets (
        .clk         (window_clk),
        .gate_clk    (clk),
        .gate_enable (window_edge),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .island_valid(island_valid),
        .island_ok   (island_ok),
        .island_guard(island_guard),
        .island_data (island_data),
        .avi_format  (avi_format),
        .cfg_valid   (packet_cfg_valid),
        .cfg_word    (cfg_word),
        .cfg_ready   (cfg_ready),
        .packet_error(packet_failed)
    );

    // Outputs to the crossings
    // The crossings run on the ungated clock, so a pulse or a request from
    // the receiver counts only at an edge at which the receiver is clocked.
    assign frame_start = timing_frame_start & window_edge;
    assign timing_load = timing_loaded & window_edge;
    assign packet_error = packet_failed & window_edge;
    assign cfg_valid = packet_cfg_valid & window_edge;

    // Line window
    rx_line_window u_window (
        .clk          (clk),
        .rst_n        (rst_n),
        .pixel_enable (pixel_enable),
        .window_edge  (window_edge),
        .line_mark    (line_mark),
        .line_end_mark(line_end_mark),
        .frame_mark   (frame_mark),
        .length_mark  (length_mark),
        .check_miss   (check_miss),
        .active_width (active_width),
        .window_open  (window_open),
        .line_checked (line_checked),
        .skip_load    (skip_load),
        .skip_groups  (skip_groups),
        .window_miss  (window_miss)
    );

    // Pixel words
    // The pixels reach stage 2 two clocks after the pixel enable rises, when
    // the packer has just seen its first edge, so a frame start in that clock
    // is held back and the packer starts at the next one.
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_settle <= 2'b00;
        end else begin
            pixel_settle <= {pixel_settle[0], pixel_enable};
        end
    end

    assign packer_sof = video_sof & {4{pixel_settle[1]}};

    pixel_packer u_packer (
        .clk           (window_clk),
        .pixel_clk     (pixel_clk),
        .rst_n         (rst_n),
        .video_de      (video_de),
        .video_sol     (video_sol),
        .video_eol     (video_eol),
        .video_sof     (packer_sof),
        .video_pixels  (video_pixels),
        .video_format  (video_format),
        .pix_valid     (pix_valid),
        .pix_word      (pix_word),
        .pix_ready     (pix_ready),
        .pixel_overflow(pixel_overflow)
    );

endmodule
