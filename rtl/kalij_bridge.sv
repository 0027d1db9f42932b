// Kalij-Bridge top: two HDMI receive paths, pixel pipe, alignment FIFO,
// panel timing with vertical phase lock, and the eDP transmitter.
module kalij_bridge #(
    parameter int PIXELS_PER_CYCLE = 4
) (
    // Core clock
    input  logic        core_clk,
    input  logic        core_rst_n,

    // HDMI 0
    input  logic        rx0_clk,
    input  logic        rx0_rst_n,
    input  logic [39:0] hdmi0_ch0_data,
    input  logic [39:0] hdmi0_ch1_data,
    input  logic [39:0] hdmi0_ch2_data,

    // HDMI 1
    input  logic        rx1_clk,
    input  logic        rx1_rst_n,
    input  logic [39:0] hdmi1_ch0_data,
    input  logic [39:0] hdmi1_ch1_data,
    input  logic [39:0] hdmi1_ch2_data,

    // eDP
    input  logic        link_clk,
    input  logic        link_rst_n,
    output logic [39:0] edp_lane0_data,
    output logic [39:0] edp_lane1_data,
    output logic [39:0] edp_lane2_data,
    output logic [39:0] edp_lane3_data,
    output logic        edp_tx_enable,

    // Sideband
    input  logic        sb_valid,
    output logic        sb_ready,
    input  logic        sb_write,
    input  logic [11:0] sb_addr,
    input  logic [31:0] sb_wdata,
    output logic        sb_rvalid,
    output logic [31:0] sb_rdata,
    output logic        sb_irq,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int PPC = PIXELS_PER_CYCLE;

    // Resets
    logic core_rst_sync_n;
    logic rx0_rst_sync_n;
    logic rx1_rst_sync_n;
    logic link_rst_sync_n;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_rst_sync_n)
    );

    reset_sync u_rx0_reset (
        .clk      (rx0_clk),
        .rst_n    (rx0_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(rx0_rst_sync_n)
    );

    reset_sync u_rx1_reset (
        .clk      (rx1_clk),
        .rst_n    (rx1_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(rx1_rst_sync_n)
    );

    reset_sync u_link_reset (
        .clk      (link_clk),
        .rst_n    (link_rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(link_rst_sync_n)
    );

    // Core clock branches
    logic pipe_enable;
    logic read_enable;
    logic pipe_clk;
    logic read_clk;

    root_clock_gate u_gate_pipe (
        .clk      (core_clk),
        .rst_n    (core_rst_sync_n),
        .enable   (pipe_enable),
        .scan_mode(scan_mode),
        .gclk     (pipe_clk),
        .enabled  ()
    );

    root_clock_gate u_gate_read (
        .clk      (core_clk),
        .rst_n    (core_rst_sync_n),
        .enable   (read_enable),
        .scan_mode(scan_mode),
        .gclk     (read_clk),
        .enabled  ()
    );

    // Receive paths
    logic [1:0]  rx_pixel_enable;
    logic [1:0]  rx_pixel_enable_sync;
    logic        rx0_pixel_clk;
    logic        rx1_pixel_clk;
    logic        rx0_pixel_edge;
    logic        rx1_pixel_edge;
    logic        rx0_window_clk;
    logic        rx1_window_clk;
    logic        rx0_window_open;
    logic        rx1_window_open;
    logic        rx0_window_edge;
    logic        rx1_window_edge;
    logic        rx0_window_miss;
    logic        rx1_window_miss;

    logic        rx0_pix_valid;
    logic [100:0] rx0_pix_word;
    logic        rx0_pix_ready;
    logic        rx0_pixel_overflow;
    logic        rx0_frame_start;
    logic        rx0_cfg_valid;
    logic [44:0] rx0_cfg_word;
    logic        rx0_cfg_ready;
    logic        rx0_packet_error;
    logic        rx0_timing_load;
    logic [51:0] rx0_timing;
    logic        rx0_source_present;

    logic        rx1_pix_valid;
    logic [100:0] rx1_pix_word;
    logic        rx1_pix_ready;
    logic        rx1_pixel_overflow;
    logic        rx1_frame_start;
    logic        rx1_cfg_valid;
    logic [44:0] rx1_cfg_word;
    logic        rx1_cfg_ready;
    logic        rx1_packet_error;
    logic        rx1_timing_load;
    logic [51:0] rx1_timing;
    logic        rx1_source_present;

    sync_cell #(
        .WIDTH(1)
    ) u_rx0_enable_sync (
        .clk  (rx0_clk),
        .rst_n(rx0_rst_sync_n),
        .d    (rx_pixel_enable[0]),
        .q    (rx_pixel_enable_sync[0])
    );

    sync_cell #(
        .WIDTH(1)
    ) u_rx1_enable_sync (
        .clk  (rx1_clk),
        .rst_n(rx1_rst_sync_n),
        .d    (rx_pixel_enable[1]),
        .q    (rx_pixel_enable_sync[1])
    );

    root_clock_gate u_gate_rx0_pixel (
        .clk      (rx0_clk),
        .rst_n    (rx0_rst_sync_n),
        .enable   (rx_pixel_enable_sync[0]),
        .scan_mode(scan_mode),
        .gclk     (rx0_pixel_clk),
        .enabled  (rx0_pixel_edge)
    );

    root_clock_gate u_gate_rx1_pixel (
        .clk      (rx1_clk),
        .rst_n    (rx1_rst_sync_n),
        .enable   (rx_pixel_enable_sync[1]),
        .scan_mode(scan_mode),
        .gclk     (rx1_pixel_clk),
        .enabled  (rx1_pixel_edge)
    );

    // Line windows
    // Each gate stops its receiver through most of an active line while the
    // input's pixels are not used, and its enable flop tells the receiver's
    // outputs at which edges the receiver is clocked. The gate is open in
    // reset, so the receiver's registers without a reset take known values
    // from those with one before the reset ends.
    root_clock_gate #(
        .RESET_OPEN(1'b1)
    ) u_gate_rx0_window (
        .clk      (rx0_clk),
        .rst_n    (rx0_rst_sync_n),
        .enable   (rx0_window_open),
        .scan_mode(scan_mode),
        .gclk     (rx0_window_clk),
        .enabled  (rx0_window_edge)
    );

    root_clock_gate #(
        .RESET_OPEN(1'b1)
    ) u_gate_rx1_window (
        .clk      (rx1_clk),
        .rst_n    (rx1_rst_sync_n),
        .enable   (rx1_window_open),
        .scan_mode(scan_mode),
        .gclk     (rx1_window_clk),
        .enabled  (rx1_window_edge)
    );

    hdmi_rx u_rx0 (
        .clk           (rx0_clk),
        .window_clk    (rx0_window_clk),
        .window_edge   (rx0_window_edge),
        .rst_n         (rx0_rst_sync_n),
        .scan_mode     (scan_mode),
        .pixel_enable  (rx_pixel_enable_sync[0]),
        .pixel_clk     (rx0_pixel_clk),
        .ch0_data      (hdmi0_ch0_data),
        .ch1_data      (hdmi0_ch1_data),
        .ch2_data      (hdmi0_ch2_data),
        .pix_valid     (rx0_pix_valid),
        .pix_word      (rx0_pix_word),
        .pix_ready     (rx0_pix_ready),
        .pixel_overflow(rx0_pixel_overflow),
        .frame_start   (rx0_frame_start),
        .cfg_valid     (rx0_cfg_valid),
        .cfg_word      (rx0_cfg_word),
        .cfg_ready     (rx0_cfg_ready),
        .packet_error  (rx0_packet_error),
        .timing_load   (rx0_timing_load),
        .timing        (rx0_timing),
        .source_present(rx0_source_present),
        .window_open   (rx0_window_open),
        .window_miss   (rx0_window_miss)
    );

    hdmi_rx u_rx1 (
        .clk           (rx1_clk),
        .window_clk    (rx1_window_clk),
        .window_edge   (rx1_window_edge),
        .rst_n         (rx1_rst_sync_n),
        .scan_mode     (scan_mode),
        .pixel_enable  (rx_pixel_enable_sync[1]),
        .pixel_clk     (rx1_pixel_clk),
        .ch0_data      (hdmi1_ch0_data),
        .ch1_data      (hdmi1_ch1_data),
        .ch2_data      (hdmi1_ch2_data),
        .pix_valid     (rx1_pix_valid),
        .pix_word      (rx1_pix_word),
        .pix_ready     (rx1_pix_ready),
        .pixel_overflow(rx1_pixel_overflow),
        .frame_start   (rx1_frame_start),
        .cfg_valid     (rx1_cfg_valid),
        .cfg_word      (rx1_cfg_word),
        .cfg_ready     (rx1_cfg_ready),
        .packet_error  (rx1_packet_error),
        .timing_load   (rx1_timing_load),
        .timing        (rx1_timing),
        .source_present(rx1_source_present),
        .window_open   (rx1_window_open),
        .window_miss   (rx1_window_miss)
    );

    // Receive to core crossings
    logic         in0_valid;
    logic [100:0] in0_word;
    logic         in0_ready;
    logic         in1_valid;
    logic [100:0] in1_word;
    logic         in1_ready;

    rx_pixel_fifo u_rx0_fifo (
        .test_enable   (scan_mode),
        .wr_clk        (rx0_pixel_clk),
        .wr_ungated_clk(rx0_clk),
        .wr_rst_n      (rx0_rst_sync_n),
        .wr_valid      (rx0_pix_valid),
        .wr_data       (rx0_pix_word),
        .wr_ready      (rx0_pix_ready),
        .rd_clk        (pipe_clk),
        .rd_ungated_clk(core_clk),
        .rd_rst_n      (core_rst_sync_n),
        .rd_valid      (in0_valid),
        .rd_data       (in0_word),
        .rd_ready      (in0_ready)
    );

    rx_pixel_fifo u_rx1_fifo (
        .test_enable   (scan_mode),
        .wr_clk        (rx1_pixel_clk),
        .wr_ungated_clk(rx1_clk),
        .wr_rst_n      (rx1_rst_sync_n),
        .wr_valid      (rx1_pix_valid),
        .wr_data       (rx1_pix_word),
        .wr_ready      (rx1_pix_ready),
        .rd_clk        (pipe_clk),
        .rd_ungated_clk(core_clk),
        .rd_rst_n      (core_rst_sync_n),
        .rd_valid      (in1_valid),
        .rd_data       (in1_word),
        .rd_ready      (in1_ready)
    );

    logic        cfg0_valid;
    logic [44:0] cfg0_word;
    logic        cfg0_ready;
    logic        cfg1_valid;
    logic [44:0] cfg1_word;
    logic        cfg1_ready;

    async_fifo #(
        .WIDTH       (45),
        .ADDR_BITS   (2),
        .STORAGE_GATE(1'b1)
    ) u_rx0_cfg_fifo (
        .test_enable   (scan_mode),
        .wr_clk        (rx0_clk),
        .wr_ungated_clk(rx0_clk),
        .wr_rst_n      (rx0_rst_sync_n),
        .wr_valid      (rx0_cfg_valid),
        .wr_data       (rx0_cfg_word),
        .wr_ready      (rx0_cfg_ready),
        .rd_clk        (core_clk),
        .rd_ungated_clk(core_clk),
        .rd_rst_n      (core_rst_sync_n),
        .rd_valid      (cfg0_valid),
        .rd_data       (cfg0_word),
        .rd_ready      (cfg0_ready)
    );

    async_fifo #(
        .WIDTH       (45),
        .ADDR_BITS   (2),
        .STORAGE_GATE(1'b1)
    ) u_rx1_cfg_fifo (
        .test_enable   (scan_mode),
        .wr_clk        (rx1_clk),
        .wr_ungated_clk(rx1_clk),
        .wr_rst_n      (rx1_rst_sync_n),
        .wr_valid      (rx1_cfg_valid),
        .wr_data       (rx1_cfg_word),
        .wr_ready      (rx1_cfg_ready),
        .rd_clk        (core_clk),
        .rd_ungated_clk(core_clk),
        .rd_rst_n      (core_rst_sync_n),
        .rd_valid      (cfg1_valid),
        .rd_data       (cfg1_word),
        .rd_ready      (cfg1_ready)
    );

    logic [1:0]  source_frame_start;
    logic [1:0]  source_packet_error;
    logic [1:0]  source_pixel_overflow;
    logic [1:0]  source_timing_update;
    logic [51:0] source0_timing;
    logic [51:0] source1_timing;
    logic [1:0]  source_present;

    pulse_sync u_rx0_frame_sync (
        .src_clk  (rx0_clk),
        .src_rst_n(rx0_rst_sync_n),
        .src_pulse(rx0_frame_start),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_frame_start[0])
    );

    pulse_sync u_rx1_frame_sync (
        .src_clk  (rx1_clk),
        .src_rst_n(rx1_rst_sync_n),
        .src_pulse(rx1_frame_start),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_frame_start[1])
    );

    pulse_sync u_rx0_error_sync (
        .src_clk  (rx0_clk),
        .src_rst_n(rx0_rst_sync_n),
        .src_pulse(rx0_packet_error),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_packet_error[0])
    );

    pulse_sync u_rx1_error_sync (
        .src_clk  (rx1_clk),
        .src_rst_n(rx1_rst_sync_n),
        .src_pulse(rx1_packet_error),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_packet_error[1])
    );

    logic [1:0]  source_window_miss;

    pulse_sync u_rx0_miss_sync (
        .src_clk  (rx0_clk),
        .src_rst_n(rx0_rst_sync_n),
        .src_pulse(rx0_window_miss),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_window_miss[0])
    );

    pulse_sync u_rx1_miss_sync (
        .src_clk  (rx1_clk),
        .src_rst_n(rx1_rst_sync_n),
        .src_pulse(rx1_window_miss),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_window_miss[1])
    );

    // The overflow toggles sit on the ungated receive clocks, so a core reset
    // clears them while the pixel path is off. A pacer pulse counts only at
    // an edge that the pixel gate passes, which its enable flop tells.
    pulse_sync u_rx0_overflow_sync (
        .src_clk  (rx0_clk),
        .src_rst_n(rx0_rst_sync_n),
        .src_pulse(rx0_pixel_overflow & rx0_pixel_edge),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_pixel_overflow[0])
    );

    pulse_sync u_rx1_overflow_sync (
        .src_clk  (rx1_clk),
        .src_rst_n(rx1_rst_sync_n),
        .src_pulse(rx1_pixel_overflow & rx1_pixel_edge),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(source_pixel_overflow[1])
    );

    bus_sync #(
        .WIDTH(52)
    ) u_rx0_timing_sync (
        .test_enable(scan_mode),
        .src_clk    (rx0_clk),
        .src_rst_n  (rx0_rst_sync_n),
        .src_load   (rx0_timing_load),
        .src_data   (rx0_timing),
        .dst_clk    (core_clk),
        .dst_rst_n  (core_rst_sync_n),
        .dst_data   (source0_timing),
        .dst_update (source_timing_update[0])
    );

    bus_sync #(
        .WIDTH(52)
    ) u_rx1_timing_sync (
        .test_enable(scan_mode),
        .src_clk    (rx1_clk),
        .src_rst_n  (rx1_rst_sync_n),
        .src_load   (rx1_timing_load),
        .src_data   (rx1_timing),
        .dst_clk    (core_clk),
        .dst_rst_n  (core_rst_sync_n),
        .dst_data   (source1_timing),
        .dst_update (source_timing_update[1])
    );

    sync_cell #(
        .WIDTH(2)
    ) u_present_sync (
        .clk  (core_clk),
        .rst_n(core_rst_sync_n),
        .d    ({rx1_source_present, rx0_source_present}),
        .q    (source_present)
    );

    logic [1:0]  source_in_reset;

    far_reset_sync u_rx0_reset_seen (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .far_rst_n   (rx0_rst_sync_n),
        .far_in_reset(source_in_reset[0])
    );

    far_reset_sync u_rx1_reset_seen (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .far_rst_n   (rx1_rst_sync_n),
        .far_in_reset(source_in_reset[1])
    );

    // Configuration and sideband
    logic        req_valid;
    logic        req_ready;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic        resp_valid;
    logic [31:0] resp_rdata;
    logic        irq;

    sideband_port u_sideband (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .scan_mode (scan_mode),
        .sb_valid  (sb_valid),
        .sb_ready  (sb_ready),
        .sb_write  (sb_write),
        .sb_addr   (sb_addr),
        .sb_wdata  (sb_wdata),
        .sb_rvalid (sb_rvalid),
        .sb_rdata  (sb_rdata),
        .sb_irq    (sb_irq),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .resp_valid(resp_valid),
        .resp_rdata(resp_rdata),
        .irq       (irq)
    );

    logic         panel_vblank_start;
    logic [11:0]  cfg_h_active_slots;
    logic [11:0]  cfg_h_total_slots;
    logic [11:0]  cfg_v_active;
    logic [11:0]  cfg_v_total;
    logic [31:0]  cfg_line_length;
    logic         cfg_line_length_loaded;
    logic [23:0]  cfg_setpoint;
    logic [3:0]   cfg_kp_shift;
    logic [3:0]   cfg_ki_shift;
    logic [7:0]   cfg_lock_timeout;
    logic [7:0]   cfg_lock_frames;
    logic [15:0]  cfg_narrow_range;
    logic [15:0]  cfg_wide_range;
    logic [15:0]  cfg_tps1_cycles;
    logic [15:0]  cfg_tps2_cycles;
    logic [125:0] cfg_matrix;
    logic [41:0]  cfg_offsets;
    logic         cfg_dither;
    logic [191:0] cfg_msa;
    logic         cfg_copying;
    logic         cfg_copy_busy;
    logic         cfg_nominal_busy;
    logic         psr_request;
    logic         switch_request;
    logic         switch_target;

    logic [2:0]   seq_state;
    logic [15:0]  seq_status;
    logic [5:0]   seq_events;
    logic         active_input;
    logic         shown_input;
    logic [1:0]   fifo_errors;
    logic [23:0]  phase_error_selected;
    logic [31:0]  line_length;
    logic [23:0]  source0_period;
    logic [23:0]  source1_period;

    config_regs u_config (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_mode        (scan_mode),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .resp_valid       (resp_valid),
        .resp_rdata       (resp_rdata),
        .cfg0_valid       (cfg0_valid),
        .cfg0_word        (cfg0_word),
        .cfg0_ready       (cfg0_ready),
        .cfg1_valid       (cfg1_valid),
        .cfg1_word        (cfg1_word),
        .cfg1_ready       (cfg1_ready),
        .vblank_start     (panel_vblank_start),
        .seq_state        (seq_state),
        .seq_status       (seq_status),
        .seq_events       (seq_events),
        .active_input     (shown_input),
        .source_present   (source_present),
        .source_in_reset  (source_in_reset),
        .packet_error     (source_packet_error),
        .pixel_overflow   (source_pixel_overflow),
        .window_miss      (source_window_miss),
        .fifo_errors      (fifo_errors),
        .phase_error      (phase_error_selected),
        .line_length      (line_length),
        .source0_timing   (source0_timing),
        .source1_timing   (source1_timing),
        .source0_period   (source0_period),
        .source1_period   (source1_period),
        .h_active_slots   (cfg_h_active_slots),
        .h_total_slots    (cfg_h_total_slots),
        .v_active         (cfg_v_active),
        .v_total          (cfg_v_total),
        .line_length_nominal(cfg_line_length),
        .line_length_loaded(cfg_line_length_loaded),
        .setpoint         (cfg_setpoint),
        .kp_shift         (cfg_kp_shift),
        .ki_shift         (cfg_ki_shift),
        .lock_timeout     (cfg_lock_timeout),
        .lock_frames      (cfg_lock_frames),
        .narrow_range     (cfg_narrow_range),
        .wide_range       (cfg_wide_range),
        .tps1_cycles      (cfg_tps1_cycles),
        .tps2_cycles      (cfg_tps2_cycles),
        .matrix           (cfg_matrix),
        .offsets          (cfg_offsets),
        .dither_enable    (cfg_dither),
        .msa              (cfg_msa),
        .copying          (cfg_copying),
        .copy_busy        (cfg_copy_busy),
        .nominal_busy     (cfg_nominal_busy),
        .psr_request      (psr_request),
        .switch_request   (switch_request),
        .switch_target    (switch_target),
        .irq              (irq)
    );

    // Source select and pixel pipe
    logic                 sel_valid;
    logic [PPC*24-1:0]    sel_pixels;
    logic                 sel_sof;
    logic                 sel_sol;
    logic                 sel_eol;
    logic [1:0]           sel_format;
    logic                 select_input;
    logic                 select_switched;
    logic                 pipe_load_settings;

    source_select #(
        .PIXELS_PER_CYCLE(PPC)
    ) u_select (
        .clk          (pipe_clk),
        .rst_n        (core_rst_sync_n),
        .select       (select_input),
        .hold_settings(cfg_copying),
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
        .switched     (select_switched),
        .load_settings(pipe_load_settings)
    );

    logic                 up_valid;
    logic [PPC*36-1:0]    up_comps;
    logic                 up_sof;
    logic                 up_sol;
    logic                 up_eol;
    logic                 up_ycbcr;

    chroma_upsampler #(
        .PIXELS_PER_CYCLE(PPC)
    ) u_upsampler (
        .clk       (pipe_clk),
        .rst_n     (core_rst_sync_n),
        .in_valid  (sel_valid),
        .in_pixels (sel_pixels),
        .in_sof    (sel_sof),
        .in_sol    (sel_sol),
        .in_eol    (sel_eol),
        .in_format (sel_format),
        .out_valid (up_valid),
        .out_comps (up_comps),
        .out_sof   (up_sof),
        .out_sol   (up_sol),
        .out_eol   (up_eol),
        .out_ycbcr (up_ycbcr)
    );

    logic                 mx_valid;
    logic [PPC*36-1:0]    mx_rgb;
    logic                 mx_sof;
    logic                 mx_sol;
    logic                 mx_eol;

    color_matrix #(
        .PIXELS_PER_CYCLE(PPC)
    ) u_matrix (
        .clk          (pipe_clk),
        .rst_n        (core_rst_sync_n),
        .in_valid     (up_valid),
        .in_comps     (up_comps),
        .in_sof       (up_sof),
        .in_sol       (up_sol),
        .in_eol       (up_eol),
        .in_ycbcr     (up_ycbcr),
        .load_settings(pipe_load_settings),
        .coefficients (cfg_matrix),
        .offsets      (cfg_offsets),
        .out_valid    (mx_valid),
        .out_rgb      (mx_rgb),
        .out_sof      (mx_sof),
        .out_sol      (mx_sol),
        .out_eol      (mx_eol)
    );

    logic                 dt_valid;
    logic [PPC*24-1:0]    dt_pixels;
    logic                 dt_sof;
    logic                 dt_sol;
    logic                 dt_eol;

    dither #(
        .PIXELS_PER_CYCLE(PPC)
    ) u_dither (
        .clk          (pipe_clk),
        .rst_n        (core_rst_sync_n),
        .load_settings(pipe_load_settings),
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

    logic        wr_valid;
    logic [95:0] wr_data;
    logic        wr_sof;

    word_packer #(
        .PIXELS_PER_CYCLE(PPC)
    ) u_packer (
        .clk       (pipe_clk),
        .rst_n     (core_rst_sync_n),
        .in_valid  (dt_valid),
        .in_pixels (dt_pixels),
        .in_sof    (dt_sof),
        .in_sol    (dt_sol),
        .out_valid (wr_valid),
        .out_data  (wr_data),
        .out_sof   (wr_sof)
    );

    // Alignment FIFO
    logic        rd_req;
    logic        rd_frame_start;
    logic        rd_valid;
    logic [95:0] rd_data;
    logic [11:0] fifo_fill;

    alignment_fifo u_fifo (
        .write_clk     (pipe_clk),
        .read_clk      (read_clk),
        .rst_n         (core_rst_sync_n),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .wr_sof        (wr_sof),
        .rd_req        (rd_req),
        .rd_frame_start(rd_frame_start),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .overflow      (fifo_errors[0]),
        .underflow     (fifo_errors[1]),
        .fill          (fifo_fill)
    );

    // Panel timing and link FIFO
    logic [11:0] panel_line;
    logic [11:0] panel_slot;
    logic        panel_frame_start;
    logic        panel_vblank;
    logic [11:0] panel_v_total;
    logic        stream_enable;
    logic        lf_valid;
    logic [99:0] lf_word;
    logic        lf_ready;

    panel_timing u_panel (
        .clk           (core_clk),
        .read_clk      (read_clk),
        .rst_n         (core_rst_sync_n),
        .test_enable   (scan_mode),
        .h_active_slots(cfg_h_active_slots),
        .h_total_slots (cfg_h_total_slots),
        .v_active      (cfg_v_active),
        .v_total       (panel_v_total),
        .line_length   (line_length),
        .stream_enable (stream_enable),
        .line          (panel_line),
        .slot          (panel_slot),
        .frame_start   (panel_frame_start),
        .vblank        (panel_vblank),
        .vblank_start  (panel_vblank_start),
        .rd_req        (rd_req),
        .rd_frame_start(rd_frame_start),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .lf_valid      (lf_valid),
        .lf_word       (lf_word),
        .lf_ready      (lf_ready)
    );

    logic        link_lf_valid;
    logic [99:0] link_lf_word;
    logic        link_lf_ready;

    link_pixel_fifo u_link_fifo (
        .test_enable   (scan_mode),
        .wr_clk        (read_clk),
        .wr_ungated_clk(core_clk),
        .wr_rst_n      (core_rst_sync_n),
        .wr_valid      (lf_valid),
        .wr_data       (lf_word),
        .wr_ready      (lf_ready),
        .rd_clk        (link_clk),
        .rd_rst_n      (link_rst_sync_n),
        .rd_valid      (link_lf_valid),
        .rd_data       (link_lf_word),
        .rd_ready      (link_lf_ready)
    );

    // Phase compare and lock
    logic        error0_valid;
    logic [23:0] error0;
    logic        error1_valid;
    logic [23:0] error1;
    logic        locked;
    logic        wide_range;
    logic        lock_restart;
    logic        loop_restart;

    // The loop restarts on the sequencer's restart and in the cycle after a
    // commit loads a new nominal line length; the two in one cycle give one
    // restart
    assign loop_restart = lock_restart || cfg_line_length_loaded;

    phase_compare u_compare0 (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .test_enable       (scan_mode),
        .source_frame_start(source_frame_start[0]),
        .panel_line        (panel_line),
        .panel_slot        (panel_slot),
        .h_total_slots     (cfg_h_total_slots),
        .v_total           (panel_v_total),
        .setpoint          (cfg_setpoint),
        .error_valid       (error0_valid),
        .error             (error0),
        .frame_period      (source0_period)
    );

    phase_compare u_compare1 (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .test_enable       (scan_mode),
        .source_frame_start(source_frame_start[1]),
        .panel_line        (panel_line),
        .panel_slot        (panel_slot),
        .h_total_slots     (cfg_h_total_slots),
        .v_total           (panel_v_total),
        .setpoint          (cfg_setpoint),
        .error_valid       (error1_valid),
        .error             (error1),
        .frame_period      (source1_period)
    );

    phase_lock u_lock (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .test_enable        (scan_mode),
        .error_valid        (select_input ? error1_valid : error0_valid),
        .error              (select_input ? error1 : error0),
        .h_total_slots      (cfg_h_total_slots),
        .line_length_nominal(cfg_line_length),
        .wide               (wide_range),
        .restart            (loop_restart),
        .kp_shift           (cfg_kp_shift),
        .ki_shift           (cfg_ki_shift),
        .narrow_range       (cfg_narrow_range),
        .wide_range         (cfg_wide_range),
        .lock_frames        (cfg_lock_frames),
        .line_length        (line_length),
        .locked             (locked),
        .last_error         (phase_error_selected)
    );

    // Sequencer
    logic       link_far_in_reset;
    logic       sdp_sent;
    logic [2:0] link_mode;
    logic       link_mode_load;

    far_reset_sync u_link_reset_seen (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .far_rst_n   (link_rst_sync_n),
        .far_in_reset(link_far_in_reset)
    );

    psr_sequencer u_sequencer (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .psr_request       (psr_request),
        .switch_request    (switch_request),
        .switch_target     (switch_target),
        .source_present    (source_present),
        .source_frame_start(source_frame_start),
        .source_timing_update(source_timing_update),
        .source0_timing    (source0_timing),
        .source1_timing    (source1_timing),
        .h_active_slots    (cfg_h_active_slots),
        .v_active          (cfg_v_active),
        .v_total_config    (cfg_v_total),
        .lock_timeout      (cfg_lock_timeout),
        .tps1_cycles       (cfg_tps1_cycles),
        .tps2_cycles       (cfg_tps2_cycles),
        .copy_busy         (cfg_copy_busy),
        .nominal_busy      (cfg_nominal_busy),
        .panel_frame_start (panel_frame_start),
        .panel_vblank_start(panel_vblank_start),
        .locked            (locked),
        .nominal_loaded    (cfg_line_length_loaded),
        .link_in_reset     (link_far_in_reset),
        .sdp_sent          (sdp_sent),
        .select_switched   (select_switched),
        .fifo_sof          (wr_valid && wr_sof),
        .select_input      (select_input),
        .pipe_enable       (pipe_enable),
        .read_enable       (read_enable),
        .rx_pixel_enable   (rx_pixel_enable),
        .stream_enable     (stream_enable),
        .wide_range        (wide_range),
        .lock_restart      (lock_restart),
        .panel_v_total     (panel_v_total),
        .link_mode         (link_mode),
        .link_mode_load    (link_mode_load),
        .shown_input       (shown_input),
        .state             (seq_state),
        .status            (seq_status),
        .events            (seq_events)
    );

    // Core to link controls
    logic [2:0]   link_mode_link;
    logic         link_mode_update;
    logic [191:0] msa_link;
    logic         msa_update;
    logic         sdp_sent_link;
    logic         tx_enable_gate;
    logic         tx_clk;

    bus_sync #(
        .WIDTH(3),
        .GATED(1'b0)
    ) u_mode_sync (
        .test_enable(scan_mode),
        .src_clk    (core_clk),
        .src_rst_n  (core_rst_sync_n),
        .src_load   (link_mode_load),
        .src_data   (link_mode),
        .dst_clk    (link_clk),
        .dst_rst_n  (link_rst_sync_n),
        .dst_data   (link_mode_link),
        .dst_update (link_mode_update)
    );

    bus_sync #(
        .WIDTH(192)
    ) u_msa_sync (
        .test_enable(scan_mode),
        .src_clk    (core_clk),
        .src_rst_n  (core_rst_sync_n),
        .src_load   (panel_frame_start),
        .src_data   (cfg_msa),
        .dst_clk    (link_clk),
        .dst_rst_n  (link_rst_sync_n),
        .dst_data   (msa_link),
        .dst_update (msa_update)
    );

    pulse_sync u_sdp_sync (
        .src_clk  (link_clk),
        .src_rst_n(link_rst_sync_n),
        .src_pulse(sdp_sent_link),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(sdp_sent)
    );

    // eDP transmitter
    assign tx_enable_gate = (link_mode_link != 3'd0);

    root_clock_gate u_gate_tx (
        .clk      (link_clk),
        .rst_n    (link_rst_sync_n),
        .enable   (tx_enable_gate),
        .scan_mode(scan_mode),
        .gclk     (tx_clk),
        .enabled  ()
    );

    edp_tx u_tx (
        .clk        (link_clk),
        .tx_clk     (tx_clk),
        .rst_n      (link_rst_sync_n),
        .link_mode  (link_mode_link),
        .msa        (msa_link),
        .lf_valid   (link_lf_valid),
        .lf_word    (link_lf_word),
        .lf_ready   (link_lf_ready),
        .lane0_data (edp_lane0_data),
        .lane1_data (edp_lane1_data),
        .lane2_data (edp_lane2_data),
        .lane3_data (edp_lane3_data),
        .tx_enable  (edp_tx_enable),
        .sdp_sent   (sdp_sent_link)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'h0000;

endmodule
