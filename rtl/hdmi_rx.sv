// HDMI 1.4 receive path for one input. The port registers feed one TMDS
// decoder per channel, the deskew aligns the three channels, and video timing
// splits the stream into pixels for the packer and island characters for the
// packet receiver. Only the packer runs on the gated pixel clock.
module hdmi_rx #(
    parameter int PRESENT_TIMEOUT_BITS = 20
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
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
    output logic         source_present
);

    logic [39:0]  port_fall_ch0;
    logic [39:0]  port_fall_ch1;
    logic [39:0]  port_fall_ch2;
    logic [39:0]  port_ch0;
    logic [39:0]  port_ch1;
    logic [39:0]  port_ch2;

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
    logic [47:0]  island_data;
    logic [1:0]   avi_format;

    // Port registers
    // The PHY launches against the clock pin, so the data is taken on the
    // falling edge and moved to the rising edge with no logic between.
    always_ff @(negedge clk or negedge rst_n) begin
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

    always_ff @(posedge clk) begin
        port_ch0 <= port_fall_ch0;
        port_ch1 <= port_fall_ch1;
        port_ch2 <= port_fall_ch2;
    end

    // Decoders
    tmds_decoder #(
        .CHANNEL(0)
    ) u_decode0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .characters(port_ch0),
        .lead      (lead0),
        .symbols   (symbols0)
    );

    tmds_decoder #(
        .CHANNEL(1)
    ) u_decode1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .characters(port_ch1),
        .lead      (lead1),
        .symbols   (symbols1)
    );

    tmds_decoder #(
        .CHANNEL(2)
    ) u_decode2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .characters(port_ch2),
        .lead      (lead2),
        .symbols   (symbols2)
    );

    // Deskew
    channel_deskew u_deskew (
        .clk    (clk),
        .rst_n  (rst_n),
        .lead   ({lead2, lead1, lead0}),
        .symbols({symbols2, symbols1, symbols0}),
        .aligned(aligned)
    );

    // Timing and periods
    video_timing #(
        .PRESENT_TIMEOUT_BITS(PRESENT_TIMEOUT_BITS)
    ) u_timing (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .aligned       (aligned),
        .avi_format    (avi_format),
        .video_de      (video_de),
        .video_sol     (video_sol),
        .video_eol     (video_eol),
        .video_sof     (video_sof),
        .video_pixels  (video_pixels),
        .video_format  (video_format),
        .island_valid  (island_valid),
        .island_ok     (island_ok),
        .island_data   (island_data),
        .frame_start   (frame_start),
        .timing_load   (timing_load),
        .timing        (timing),
        .source_present(source_present)
    );

    // Packets
    packet_receiver u_packets (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .island_valid(island_valid),
        .island_ok   (island_ok),
        .island_data (island_data),
        .avi_format  (avi_format),
        .cfg_valid   (cfg_valid),
        .cfg_word    (cfg_word),
        .cfg_ready   (cfg_ready),
        .packet_error(packet_error)
    );

    // Pixel words
    pixel_packer u_packer (
        .clk           (clk),
        .pixel_clk     (pixel_clk),
        .rst_n         (rst_n),
        .video_de      (video_de),
        .video_sol     (video_sol),
        .video_eol     (video_eol),
        .video_sof     (video_sof),
        .video_pixels  (video_pixels),
        .video_format  (video_format),
        .pix_valid     (pix_valid),
        .pix_word      (pix_word),
        .pix_ready     (pix_ready),
        .pixel_overflow(pixel_overflow)
    );

endmodule
