// Kalij-Bridge testbench of the receive line window
`timescale 1ns / 1ps

module kalij_bridge_window_tb;

    import tb_pkg::*;

    localparam logic [11:0] REG_WINDOW = 12'h017;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic rx0_clk = 1'b0;
    logic rx1_clk = 1'b0;
    logic link_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx0_rst_n = 1'b0;
    logic rx1_rst_n = 1'b0;
    logic link_rst_n = 1'b0;

    realtime core_period = 10.0;
    realtime rx0_period = 14.897;
    realtime rx1_period = 14.897;
    realtime link_period = 14.8148;
    bit rx0_running = 1'b1;
    bit rx1_running = 1'b1;

    // Ports
    logic [39:0] hdmi0_ch0_data;
    logic [39:0] hdmi0_ch1_data;
    logic [39:0] hdmi0_ch2_data;
    logic [39:0] hdmi1_ch0_data;
    logic [39:0] hdmi1_ch1_data;
    logic [39:0] hdmi1_ch2_data;
    logic [39:0] edp_lane0_data;
    logic [39:0] edp_lane1_data;
    logic [39:0] edp_lane2_data;
    logic [39:0] edp_lane3_data;
    logic        edp_tx_enable;
    logic        sb_valid;
    logic        sb_ready;
    logic        sb_write;
    logic [11:0] sb_addr;
    logic [31:0] sb_wdata;
    logic        sb_rvalid;
    logic [31:0] sb_rdata;
    logic        sb_irq;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = 16'd0;
    logic [15:0] scan_out;

    // Bench state
    string test_name = "island_at_end";
    int errors = 0;
    int reports = 0;
    realtime watchdog_ns = 20_000_000.0;
    logic [23:0] vector_data [16384];

    // Inputs whose pixel path the bench knows to be on
    bit pixel_on [2] = '{1'b0, 1'b0};

    // Workload panel: 2,560 x 4 active in 2,720 x 6
    int panel_width = 2560;
    int panel_height = 4;
    int panel_h_total = 2720;
    int panel_v_total = 6;
    int setpoint_slots = 1088;
    int tps1_cycles = 100;
    int tps2_cycles = 100;
    int lock_timeout = 64;
    int lock_frames = 6;
    real wide_fraction = 0.02;
    real narrow_fraction = 0.005;
    logic [31:0] line_nominal = 32'd0;
    logic [31:0] msa_mvid = 32'h0001_2345;
    logic [31:0] msa_nvid = 32'h0000_8000;
    logic [31:0] msa_misc = 32'h0000_0020;

    function automatic realtime high_time(input realtime period);
        return $floor(period * 500.0) / 1000.0;
    endfunction

    initial begin
        #0.3;
        forever begin
            core_clk = 1'b1;
            #(high_time(core_period));
            core_clk = 1'b0;
            #(core_period - high_time(core_period));
        end
    end

    initial begin
        #1.7;
        forever begin
            if (rx0_running) begin
                rx0_clk = 1'b1;
                #(high_time(rx0_period));
                rx0_clk = 1'b0;
                #(rx0_period - high_time(rx0_period));
            end else begin
                #(rx0_period);
            end
        end
    end

    initial begin
        #4.1;
        forever begin
            if (rx1_running) begin
                rx1_clk = 1'b1;
                #(high_time(rx1_period));
                rx1_clk = 1'b0;
                #(rx1_period - high_time(rx1_period));
            end else begin
                #(rx1_period);
            end
        end
    end

    initial begin
        #2.9;
        forever begin
            link_clk = 1'b1;
            #(high_time(link_period));
            link_clk = 1'b0;
            #(link_period - high_time(link_period));
        end
    end

    // Design
    kalij_bridge dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .rx0_clk       (rx0_clk),
        .rx0_rst_n     (rx0_rst_n),
        .hdmi0_ch0_data(hdmi0_ch0_data),
        .hdmi0_ch1_data(hdmi0_ch1_data),
        .hdmi0_ch2_data(hdmi0_ch2_data),
        .rx1_clk       (rx1_clk),
        .rx1_rst_n     (rx1_rst_n),
        .hdmi1_ch0_data(hdmi1_ch0_data),
        .hdmi1_ch1_data(hdmi1_ch1_data),
        .hdmi1_ch2_data(hdmi1_ch2_data),
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .edp_lane0_data(edp_lane0_data),
        .edp_lane1_data(edp_lane1_data),
        .edp_lane2_data(edp_lane2_data),
        .edp_lane3_data(edp_lane3_data),
        .edp_tx_enable (edp_tx_enable),
        .sb_valid      (sb_valid),
        .sb_ready      (sb_ready),
        .sb_write      (sb_write),
        .sb_addr       (sb_addr),
        .sb_wdata      (sb_wdata),
        .sb_rvalid     (sb_rvalid),
        .sb_rdata      (sb_rdata),
        .sb_irq        (sb_irq),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Models
    hdmi_source u_source0 (
        .clk     (rx0_clk),
        .ch0_data(hdmi0_ch0_data),
        .ch1_data(hdmi0_ch1_data),
        .ch2_data(hdmi0_ch2_data)
    );

    hdmi_source u_source1 (
        .clk     (rx1_clk),
        .ch0_data(hdmi1_ch0_data),
        .ch1_data(hdmi1_ch1_data),
        .ch2_data(hdmi1_ch2_data)
    );

    edp_sink u_sink (
        .clk       (link_clk),
        .rst_n     (link_rst_n),
        .lane0_data(edp_lane0_data),
        .lane1_data(edp_lane1_data),
        .lane2_data(edp_lane2_data),
        .lane3_data(edp_lane3_data),
        .tx_enable (edp_tx_enable)
    );

    sideband_host u_host (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .sb_valid (sb_valid),
        .sb_ready (sb_ready),
        .sb_write (sb_write),
        .sb_addr  (sb_addr),
        .sb_wdata (sb_wdata),
        .sb_rvalid(sb_rvalid),
        .sb_rdata (sb_rdata),
        .sb_irq   (sb_irq)
    );

    // Checks and register access
    function automatic void fail(input string message);
        errors++;
        if (reports < 40) $display("BENCH FAIL %s at %0t: %s", test_name, $time, message);
        reports++;
    endfunction

    function automatic void check(input bit condition, input string message);
        if (!condition) fail(message);
    endfunction

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        u_host.write(address, data);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        u_host.read(address, data);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string name);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
        end
    endtask

    task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input realtime timeout, input realtime interval, output bit reached);
        logic [31:0] data;
        realtime limit;
        limit = $realtime + timeout;
        reached = 1'b0;
        while ($realtime < limit) begin
            read_register(address, data);
            if ((data & mask) == value) begin
                reached = 1'b1;
                return;
            end
            #(interval);
        end
    endtask

    // Vectors
    task automatic load_vector(input string name);
        string path;
        int descriptor;
        path = {"tb/vectors/", name, ".src.hex"};
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fail({"missing vector file ", path});
            return;
        end
        $fclose(descriptor);
        for (int i = 0; i < 16384; i++) vector_data[i] = 24'd0;
        $readmemh(path, vector_data);
    endtask

    // Both sources send the workload frame, input 1 with every bit
    // inverted so that the lanes tell the inputs apart. The frames are RGB,
    // which the pipe passes as they are.
    task automatic load_workload();
        int coefficients [9];
        int offsets [3];
        coefficients = '{1024, 0, 0, 0, 1024, 0, 0, 0, 1024};
        offsets = '{0, 0, 0};
        load_vector("workload_2560x4");
        for (int i = 0; i < 16384; i++) begin
            u_source0.pixels[0][i] = vector_data[i];
            u_source1.pixels[0][i] = ~vector_data[i];
        end
        for (int i = 0; i < panel_width * panel_height; i++) begin
            u_sink.reference_pixels[0][i] = pipe_pixel(vector_data[i], 1'b0, coefficients, offsets, 1'b1,
                                                       i % panel_width, i / panel_width);
            u_sink.reference_pixels[1][i] = pipe_pixel(~vector_data[i], 1'b0, coefficients, offsets, 1'b1,
                                                       i % panel_width, i / panel_width);
        end
        u_sink.reference_valid[0] = 1'b1;
        u_sink.reference_valid[1] = 1'b1;
    endtask

    task automatic set_source_timing(input int index, input int h_total, input int h_active,
                                     input int v_total, input int v_active);
        int blank;
        blank = h_total - h_active;
        if (index == 0) begin
            u_source0.h_total = h_total;
            u_source0.h_active = h_active;
            u_source0.v_total = v_total;
            u_source0.v_active = v_active;
            u_source0.hsync_start = h_active + blank * 3 / 10;
            u_source0.hsync_width = blank / 5;
            u_source0.vsync_line = (v_total - v_active > 2) ? v_active + 1 : v_active;
            u_source0.vsync_lines = 1;
        end else begin
            u_source1.h_total = h_total;
            u_source1.h_active = h_active;
            u_source1.v_total = v_total;
            u_source1.v_active = v_active;
            u_source1.hsync_start = h_active + blank * 3 / 10;
            u_source1.hsync_width = blank / 5;
            u_source1.vsync_line = (v_total - v_active > 2) ? v_active + 1 : v_active;
            u_source1.vsync_lines = 1;
        end
    endtask

    function automatic logic [31:0] trim_range_value();
        real nominal;
        int wide;
        int narrow;
        nominal = real'(line_nominal);
        wide = int'(nominal * wide_fraction / 256.0 + 0.5);
        narrow = int'(nominal * narrow_fraction / 256.0 + 0.5);
        if (narrow < 1) narrow = 1;
        return {16'(wide), 16'(narrow)};
    endfunction

    // Loop gains as the locked bench sets them
    function automatic logic [31:0] lock_register();
        real cycles;
        real ratio;
        int kp;
        cycles = real'(line_nominal) / 65536.0;
        ratio = 65536.0 * cycles / real'(panel_v_total * (panel_h_total / 4));
        kp = int'($floor($ln(ratio) / $ln(2.0) + 0.5));
        if (kp > 15) kp = 15;
        if (kp < 1) kp = 1;
        return {8'd0, 8'(lock_frames), 8'(lock_timeout), 4'(kp - 1), 4'(kp)};
    endfunction

    function automatic int link_clocks(input int core_cycles);
        return int'(core_cycles * core_period / link_period + 0.5);
    endfunction

    task automatic set_sink_msa(input logic [31:0] msa_h, input logic [31:0] msa_v, input logic [31:0] msa_sync,
                                input logic [31:0] msa_size);
        logic [7:0] common [3];
        common = '{msa_mvid[23:16], msa_mvid[15:8], msa_mvid[7:0]};
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 3; i++) u_sink.msa_expected[l][i] = common[i];
        end
        u_sink.msa_expected[0][3] = msa_h[15:8];
        u_sink.msa_expected[0][4] = msa_h[7:0];
        u_sink.msa_expected[0][5] = msa_v[15:8];
        u_sink.msa_expected[0][6] = msa_v[7:0];
        u_sink.msa_expected[0][7] = msa_sync[15:8];
        u_sink.msa_expected[0][8] = msa_sync[7:0];
        u_sink.msa_expected[1][3] = msa_h[31:24];
        u_sink.msa_expected[1][4] = msa_h[23:16];
        u_sink.msa_expected[1][5] = msa_v[31:24];
        u_sink.msa_expected[1][6] = msa_v[23:16];
        u_sink.msa_expected[1][7] = msa_sync[31:24];
        u_sink.msa_expected[1][8] = msa_sync[23:16];
        u_sink.msa_expected[2][3] = msa_size[15:8];
        u_sink.msa_expected[2][4] = msa_size[7:0];
        u_sink.msa_expected[2][5] = msa_size[31:24];
        u_sink.msa_expected[2][6] = msa_size[23:16];
        u_sink.msa_expected[2][7] = 8'h00;
        u_sink.msa_expected[2][8] = 8'h00;
        u_sink.msa_expected[3][3] = msa_nvid[23:16];
        u_sink.msa_expected[3][4] = msa_nvid[15:8];
        u_sink.msa_expected[3][5] = msa_nvid[7:0];
        u_sink.msa_expected[3][6] = msa_misc[7:0];
        u_sink.msa_expected[3][7] = msa_misc[15:8];
        u_sink.msa_expected[3][8] = 8'h00;
    endtask

    task automatic program_panel();
        logic [31:0] msa_h;
        logic [31:0] msa_v;
        logic [31:0] msa_sync;
        logic [31:0] msa_size;
        msa_h = {16'(panel_h_total - panel_width), 16'(panel_h_total)};
        msa_v = {16'(panel_v_total - panel_height), 16'(panel_v_total)};
        msa_sync = {1'b1, 15'd1, 1'b1, 15'((panel_h_total - panel_width) / 5)};
        msa_size = {16'(panel_height), 16'(panel_width)};

        write_register(REG_PANEL_H, {4'd0, 12'(panel_h_total / 4), 4'd0, 12'(panel_width / 4)});
        write_register(REG_PANEL_V, {4'd0, 12'(panel_v_total), 4'd0, 12'(panel_height)});
        write_register(REG_LINE_NOMINAL, line_nominal);
        write_register(REG_SETPOINT, 32'(setpoint_slots));
        write_register(REG_LOCK, lock_register());
        write_register(REG_TRIM_RANGE, trim_range_value());
        write_register(REG_LINK_TRAIN, {16'(tps2_cycles), 16'(tps1_cycles)});
        write_register(REG_MSA_H, msa_h);
        write_register(REG_MSA_V, msa_v);
        write_register(REG_MSA_SYNC, msa_sync);
        write_register(REG_MSA_SIZE, msa_size);
        write_register(REG_MSA_MVID, msa_mvid);
        write_register(REG_MSA_NVID, msa_nvid);
        write_register(REG_MSA_MISC, msa_misc);
        set_sink_msa(msa_h, msa_v, msa_sync, msa_size);
    endtask

    task automatic release_resets();
        #200;
        @(negedge rx0_clk);
        rx0_rst_n = 1'b1;
        @(negedge rx1_clk);
        rx1_rst_n = 1'b1;
        @(negedge link_clk);
        link_rst_n = 1'b1;
        #37;
        @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    // Both sources with the workload's timing at 14.897 ns
    task automatic workload_setup();
        set_source_timing(0, panel_h_total, panel_width, panel_v_total, panel_height);
        set_source_timing(1, panel_h_total, panel_width, panel_v_total, panel_height);
        line_nominal = q16((panel_h_total / 4) * rx0_period / core_period);
        load_workload();
    endtask

    // Program the panel, let the switch out of reset time out with the
    // sources silent, then start them and switch to the target
    task automatic bring_up(input int target);
        bit reached;
        logic [31:0] status;

        u_sink.next_check_mode = -1;
        u_sink.tps1_expected = link_clocks(tps1_cycles);
        u_sink.tps2_expected = link_clocks(tps2_cycles);
        u_sink.width = panel_width;
        u_sink.height = panel_height;
        u_sink.blank_lines = panel_v_total - panel_height;
        release_resets();
        write_register(REG_IRQ_ENABLE, 32'h0000_00FF);
        program_panel();
        write_register(REG_COMMIT, 32'h1);
        wait_register(REG_COMMIT, 32'h1, 32'h0, 100_000.0, 500.0, reached);
        check(reached, "the bring-up commit was not applied with the link off");
        wait_register(REG_STATUS, 32'h0000_0107, 32'h0000_0100 | 32'(STATE_PSR), 1_000_000.0, 2000.0, reached);
        read_register(REG_STATUS, status);
        check(reached, $sformatf("STATUS %08h with the sources silent since reset, expected self-refresh and source time-out", status));

        u_source0.video_enable = 1'b1;
        u_source1.video_enable = 1'b1;
        wait_measured(target);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = target;
        switch_to(target);
        wait_frames(1, 200_000.0);
        pixel_on[target] = 1'b1;
        $display("%s: streaming from input %0d at %0.0f ns", test_name, target, $realtime);
    endtask

    // Switch and wait for switch done or a failure
    logic [31:0] last_irq_status = 32'd0;

    task automatic switch_to(input int target);
        realtime limit;
        bit reached;
        write_register(REG_IRQ_STATUS, 32'h0000_00FF);
        write_register(REG_SWITCH, 32'(target));
        limit = $realtime + 1_500_000.0;
        reached = 1'b0;
        while (!reached && $realtime < limit) begin
            #(500);
            read_register(REG_IRQ_STATUS, last_irq_status);
            reached = last_irq_status[3:0] != 4'd0;
        end
        check(last_irq_status[IRQ_SWITCH_DONE] == 1'b1,
              $sformatf("switch to input %0d not done (IRQ_STATUS %08h)", target, last_irq_status));
    endtask

    task automatic wait_measured(input int index);
        logic [31:0] horizontal;
        logic [31:0] vertical;
        realtime limit;
        limit = $realtime + 500_000.0;
        forever begin
            read_register(index == 0 ? REG_SOURCE0_H : REG_SOURCE1_H, horizontal);
            read_register(index == 0 ? REG_SOURCE0_V : REG_SOURCE1_V, vertical);
            if (horizontal[29:16] == 14'(panel_width) && vertical[27:16] == 12'(panel_height)) break;
            if ($realtime > limit) begin
                fail($sformatf("input %0d measured as H %08h V %08h", index, horizontal, vertical));
                break;
            end
            #(2000);
        end
    endtask

    task automatic wait_frames(input int count, input realtime timeout);
        int target;
        realtime limit;
        target = u_sink.frames + count;
        limit = $realtime + timeout;
        while (u_sink.frames < target && $realtime < limit) #(200);
        check(u_sink.frames >= target, $sformatf("only %0d of %0d frames reached the lanes",
                                                 u_sink.frames - target + count, count));
    endtask

    task automatic wait_source_frame(input int index);
        int count;
        count = source_frame_count(index);
        if (index == 0) wait (u_source0.frame_count != count);
        else wait (u_source1.frame_count != count);
    endtask

    function automatic int source_frame_count(input int index);
        return (index == 0) ? u_source0.frame_count : u_source1.frame_count;
    endfunction

    // Wait at a falling receive edge until the source has sent a part of an
    // active line, then 1 ns more so that the monitor has run at that edge
    task automatic wait_source_point(input int index, input int line, input int character);
        forever begin
            if (index == 0) @(negedge rx0_clk);
            else @(negedge rx1_clk);
            if (index == 0 && u_source0.frame_video && u_source0.y == line && u_source0.x >= character) break;
            if (index == 1 && u_source1.frame_video && u_source1.y == line && u_source1.x >= character) break;
        end
        #1;
    endtask

    function automatic void set_line_total(input int index, input int total);
        if (index == 0) u_source0.h_total = total;
        else u_source1.h_total = total;
    endfunction

    // Window gate enable flops
    // Synthesis keeps each enable register as one flop named after it, so on
    // the netlist (GATE_NETLIST defined) the flop's output pin is read.
`ifdef GATE_NETLIST
    `define RX0_WINDOW_ENABLE dut.\u_gate_rx0_window.enable_q$_DFF_PP1_ .Q
    `define RX1_WINDOW_ENABLE dut.\u_gate_rx1_window.enable_q$_DFF_PP1_ .Q
    `define RX0_PIXEL_ENABLE dut.\u_gate_rx0_pixel.enable_q$_DFF_PP0_ .Q
    `define RX1_PIXEL_ENABLE dut.\u_gate_rx1_pixel.enable_q$_DFF_PP0_ .Q
`else
    `define RX0_WINDOW_ENABLE dut.u_gate_rx0_window.enable_q
    `define RX1_WINDOW_ENABLE dut.u_gate_rx1_window.enable_q
    `define RX0_PIXEL_ENABLE dut.u_gate_rx0_pixel.enable_q
    `define RX1_PIXEL_ENABLE dut.u_gate_rx1_pixel.enable_q
`endif

    function automatic logic window_enable(input int index);
        return (index == 0) ? `RX0_WINDOW_ENABLE : `RX1_WINDOW_ENABLE;
    endfunction

    function automatic logic pixel_enable(input int index);
        return (index == 0) ? `RX0_PIXEL_ENABLE : `RX1_PIXEL_ENABLE;
    endfunction

    // Line window monitor
    // At every falling receive edge the window gate's enable is compared
    // with the character that the source will send next. The receiver lags
    // the source by up to eight groups, so a window closed from group 4 to
    // group W - 16 of a line must show as closed only while the source is
    // between character 16 and the end of active video of an active line.
    typedef struct {
        int      index;
        int      frame;
        int      line;
        bit      closed;
        realtime start;
    } line_record_t;

    line_record_t line_log [$];
    bit monitor_on [2] = '{1'b0, 1'b0};
    bit window_log = 1'b0;
    int reset_edges [2] = '{0, 0};
    int closures [2] = '{0, 0};
    int rx_edges [2] = '{0, 0};
    logic last_enable [2] = '{1'b1, 1'b1};
    int line_frame [2] = '{-1, -1};
    int line_number [2] = '{-1, -1};
    bit line_active [2] = '{1'b0, 1'b0};
    bit line_closed [2] = '{1'b0, 1'b0};
    bit line_failed [2] = '{1'b0, 1'b0};
    realtime line_start [2] = '{0.0, 0.0};

    function automatic void observe(input int index);
        logic enable;
        logic reset_n;
        int x;
        int y;
        int frame;
        bit video;
        int h_active;
        int v_active;
        bit active;
        string place;

        enable = window_enable(index);
        reset_n = (index == 0) ? rx0_rst_n : rx1_rst_n;
        x = (index == 0) ? u_source0.x : u_source1.x;
        y = (index == 0) ? u_source0.y : u_source1.y;
        frame = (index == 0) ? u_source0.frame_count : u_source1.frame_count;
        video = (index == 0) ? u_source0.frame_video : u_source1.frame_video;
        h_active = (index == 0) ? u_source0.h_active : u_source1.h_active;
        v_active = (index == 0) ? u_source0.v_active : u_source1.v_active;

        // One record per active line of the source
        if (frame != line_frame[index] || y != line_number[index]) begin
            if (line_active[index]) begin
                line_log.push_back('{index, line_frame[index], line_number[index], line_closed[index], line_start[index]});
                if (window_log) $display("window %0d: frame %0d line %0d %s", index, line_frame[index], line_number[index],
                                         window_state(int'(line_closed[index])));
            end
            line_frame[index] = frame;
            line_number[index] = y;
            line_active[index] = video && y < v_active;
            line_closed[index] = 1'b0;
            line_failed[index] = 1'b0;
            line_start[index] = $realtime;
        end

        // The reset clears the enable flop, and the reset synchronizer
        // holds it for two more edges
        if (reset_n !== 1'b1) begin
            reset_edges[index] = 0;
            last_enable[index] = enable;
            return;
        end
        if (reset_edges[index] < 1000) reset_edges[index]++;
        if (reset_edges[index] <= 6) begin
            last_enable[index] = enable;
            return;
        end

        active = video && y < v_active && x >= 16 && x < h_active;
        place = (video && y < v_active) ? "outside active video" : "in a blanking line";
        if (window_log && enable !== last_enable[index]) begin
            $display("window %0d %s at %0t: source frame %0d line %0d character %0d", index,
                     window_state(int'(enable === 1'b0)), $time, frame, y, x);
        end
        if (enable === 1'b0) begin
            if (last_enable[index] === 1'b1) closures[index]++;
            line_closed[index] = 1'b1;
            // One failure a line at most
            if (monitor_on[index] && !active && !line_failed[index]) begin
                fail($sformatf("window of input %0d closed at source line %0d character %0d, %s", index, y, x, place));
                line_failed[index] = 1'b1;
            end
            if (monitor_on[index] && pixel_on[index] && !line_failed[index]) begin
                fail($sformatf("window of input %0d closed while its pixel path is on (source line %0d character %0d)",
                               index, y, x));
                line_failed[index] = 1'b1;
            end
        end else if (enable !== 1'b1 && monitor_on[index]) begin
            fail($sformatf("window enable of input %0d unknown", index));
        end
        last_enable[index] = enable;
    endfunction

    always @(negedge rx0_clk) observe(0);
    always @(negedge rx1_clk) observe(1);
    always @(posedge rx0_clk) rx_edges[0]++;
    always @(posedge rx1_clk) rx_edges[1]++;

    // A logged line, or -1 when the source has not sent it
    function automatic int line_closed_at(input int index, input int frame, input int line);
        foreach (line_log[i]) begin
            if (line_log[i].index == index && line_log[i].frame == frame && line_log[i].line == line) begin
                return int'(line_log[i].closed);
            end
        end
        return -1;
    endfunction

    function automatic string window_state(input int closed);
        string name;
        if (closed < 0) name = "not logged";
        else if (closed == 1) name = "closed";
        else name = "open";
        return name;
    endfunction

    task automatic expect_line(input int index, input int frame, input int line, input bit closed, input string why);
        int seen;
        seen = line_closed_at(index, frame, line);
        check(seen == int'(closed),
              $sformatf("input %0d frame %0d line %0d: window %s, expected %s (%s)", index, frame, line,
                        window_state(seen), window_state(int'(closed)), why));
    endtask

    // Every active line logged in a time span must have closed
    task automatic expect_closing(input int index, input realtime from, input int least, input string why);
        int lines;
        int closed;
        lines = 0;
        closed = 0;
        foreach (line_log[i]) begin
            if (line_log[i].index != index || line_log[i].start < from) continue;
            lines++;
            if (line_log[i].closed) closed++;
        end
        check(lines >= least && closed == lines,
              $sformatf("input %0d: window closed on %0d of %0d active lines since %0.0f ns, expected all and at least %0d (%s)",
                        index, closed, lines, from, least, why));
    endtask

    // Configuration packets
    function automatic packet_t make_config(input int count, input logic [11:0] address [3], input logic [31:0] data [3]);
        logic [43:0] writes [3];
        for (int k = 0; k < 3; k++) writes[k] = {address[k], data[k]};
        return config_packet(count, writes);
    endfunction

    task automatic send_write(input int index, input logic [11:0] address, input logic [31:0] data);
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        addresses = '{address, 12'd0, 12'd0};
        values = '{data, 32'd0, 32'd0};
        if (index == 0) u_source0.send_packet(make_config(1, addresses, values));
        else u_source1.send_packet(make_config(1, addresses, values));
    endtask

    // Data island in the blanking of the active line that input 0's source
    // is sending. The source builds islands in vertical blank only, so its
    // own island task is run here with the active lines hidden from it,
    // and the island goes out at island_start of this line.
    task automatic island_in_line(input packet_t packet);
        int lines;
        lines = u_source0.v_active;
        u_source0.packet_queue.push_back(packet);
        u_source0.v_active = -1;
        u_source0.build_island();
        u_source0.v_active = lines;
        check(u_source0.island_length == 8 + 2 + 32 + 2 && u_source0.packet_queue.size() == 0,
              $sformatf("island of %0d characters built in line %0d", u_source0.island_length, u_source0.y));
    endtask

    // Self-refresh with the link off
    task automatic enter_self_refresh(input int shown);
        bit reached;
        int sdp_before;
        sdp_before = u_sink.sdp_count;
        pixel_on[shown] = 1'b0;
        u_sink.check_mode = 0;
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 600_000.0, 2000.0, reached);
        check(reached, "self-refresh not reached");
        check(u_sink.sdp_count > sdp_before, "no self-refresh packet before the link went off");
        wait (edp_tx_enable == 1'b0);
    endtask

    // Whole frames of one reference after a resume
    task automatic expect_video(input int reference, input int count, input string name);
        int matched;
        int bad;
        int sink_errors;
        logic [31:0] status;
        logic [31:0] phase;
        matched = u_sink.match_count[reference];
        bad = u_sink.frames_bad;
        sink_errors = u_sink.errors;
        wait_frames(count, 600_000.0);
        check(u_sink.match_count[reference] >= matched + count && u_sink.frames_bad == bad && u_sink.errors == sink_errors,
              $sformatf("%s: %0d of %0d frames equal the frame of input %0d, %0d bad frames, %0d sink errors",
                        name, u_sink.match_count[reference] - matched, count, reference, u_sink.frames_bad - bad,
                        u_sink.errors - sink_errors));
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[3] == reference[0] && status[7],
              $sformatf("%s: STATUS %08h, expected normal and streaming from input %0d", name, status, reference));
        read_register(REG_PHASE_ERROR, phase);
        check($signed(phase[23:0]) > -24'sd680 && $signed(phase[23:0]) < 24'sd680,
              $sformatf("%s: phase error %0d slots, expected within one line", name, $signed(phase[23:0])));
    endtask

    // After the pixel enable rises the window must open at once. A return
    // first waits for lock and then for the pipe to drain, so the enable
    // rises about 1 us after the request.
    task automatic expect_open_soon(input int index, input string name);
        realtime from;
        from = $realtime;
        while (pixel_enable(index) !== 1'b1 && $realtime - from < 200_000.0) #(10);
        check(pixel_enable(index) === 1'b1, $sformatf("%s: pixel path of input %0d not switched on within 200 us",
                                                      name, index));
        #(300);
        check(window_enable(index) === 1'b1, $sformatf("%s: window of input %0d still closed 300 ns after its pixel path was switched on",
                                                       name, index));
        pixel_on[index] = 1'b1;
    endtask

    task automatic expect_window(input logic [31:0] expected, input string name);
        expect_register(REG_WINDOW, 32'h0003_FFFF, expected, {"WINDOW ", name});
    endtask

    // 1. Configuration packets right after active video in self-refresh
    task automatic run_island_at_end();
        logic [11:0] addresses [4];
        logic [31:0] values [4];
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        realtime from;
        int frame;
        int sent;

        u_source0.avi_enable = 1'b0;
        u_source1.avi_enable = 1'b0;
        workload_setup();
        bring_up(0);
        enter_self_refresh(0);
        wait_source_frame(0);
        from = $realtime;
        repeat (2) wait_source_frame(0);
        expect_closing(0, from, 8, "self-refresh, input 0 live");
        expect_closing(1, from, 6, "self-refresh, input 1 not shown");
        expect_window(32'h0, "before the islands");
        read_register(REG_PACKET_ERRORS, errors_before);

        // The earliest island after active video: four control characters
        // and the eight-character preamble, the shortest control period
        u_source0.island_start = panel_width + 4;
        addresses = '{REG_MSA_MVID, REG_MSA_NVID, REG_MSA_MISC, REG_MSA_SYNC};
        values = '{32'h0031_4159, 32'h0000_8123, 32'h0000_5A21, 32'h8003_0011};
        sent = u_source0.packets_sent;
        wait_source_frame(0);
        frame = u_source0.frame_count;
        for (int line = 0; line < panel_height; line++) begin
            logic [11:0] address [3];
            logic [31:0] data [3];
            address = '{addresses[line], 12'd0, 12'd0};
            data = '{values[line], 32'd0, 32'd0};
            wait_source_point(0, line, 600);
            island_in_line(make_config(1, address, data));
        end
        wait_source_frame(0);
        wait_source_point(0, 1, 0);
        check(u_source0.packets_sent == sent + panel_height, "islands not sent");
        for (int line = 0; line < panel_height; line++) begin
            expect_register(addresses[line], 32'hFFFF_FFFF, values[line],
                            $sformatf("register %03h from the island after active line %0d", addresses[line], line));
            expect_line(0, frame, line, 1'b1, "island after the line");
        end
        expect_line(0, frame + 1, 0, 1'b1, "line after the islands");
        read_register(REG_PACKET_ERRORS, errors_after);
        check(errors_after[15:0] == errors_before[15:0],
              $sformatf("packets counted as dropped (PACKET_ERRORS %08h, %08h before)", errors_after, errors_before));
        expect_window(32'h0, "after the islands at the end of active video");
        u_source0.island_start = 4;

        wait_source_frame(0);
        from = $realtime;
        repeat (2) wait_source_frame(0);
        expect_closing(0, from, 8, "after the islands");
        expect_window(32'h0, "at the end");
    endtask

    // 2. Line length changes in self-refresh
    task automatic run_line_change();
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        logic [31:0] timing;
        realtime from;
        int frame;

        workload_setup();
        bring_up(0);
        enter_self_refresh(0);
        wait_source_frame(0);
        from = $realtime;
        repeat (2) wait_source_frame(0);
        expect_closing(0, from, 8, "self-refresh before the change");
        expect_window(32'h0, "before the change");
        expect_register(REG_SOURCE0_H, 32'h3FFF_3FFF, {2'd0, 14'(panel_width), 2'd0, 14'(panel_h_total)}, "SOURCE0_H before the change");

        // Longer lines from line 0 on. Line 1 starts late, which is the miss,
        // and the window is held open to the next frame start.
        wait_source_frame(0);
        frame = u_source0.frame_count;
        wait_source_point(0, 0, 1000);
        set_line_total(0, panel_h_total + 8);
        wait_source_frame(0);
        expect_line(0, frame, 0, 1'b1, "line before the miss");
        for (int line = 1; line < panel_height; line++) expect_line(0, frame, line, 1'b0, "held open after the miss");
        wait_source_point(0, 2, 0);
        expect_register(REG_SOURCE0_H, 32'h3FFF_3FFF, {2'd0, 14'(panel_width), 2'd0, 14'(panel_h_total)},
                        "SOURCE0_H after the frame of the miss");
        expect_window(32'h0001_0001, "after the first miss");
        wait_source_frame(0);
        for (int line = 1; line < panel_height; line++) expect_line(0, frame + 1, line, 1'b1, "measured again");
        wait_source_point(0, 1, 0);
        expect_register(REG_SOURCE0_H, 32'h3FFF_3FFF, {2'd0, 14'(panel_width), 2'd0, 14'(panel_h_total + 8)},
                        "SOURCE0_H after a frame of longer lines");

        // A packet after the change is received. Its write of WINDOW must
        // not clear the sticky bit.
        addresses = '{REG_WINDOW, REG_MSA_MVID, 12'd0};
        values = '{32'h0003_0000, 32'h0027_1828, 32'd0};
        u_source0.send_packet(make_config(2, addresses, values));
        repeat (2) wait_source_frame(0);
        expect_register(REG_MSA_MVID, 32'hFFFF_FFFF, values[1], "MSA_MVID from a packet after the line change");
        expect_window(32'h0001_0001, "after a packet wrote 1 to the miss bits");

        // Cleared by the sideband, and not set again while the line holds
        write_register(REG_WINDOW, 32'h0001_0000);
        expect_window(32'h0000_0001, "after clearing the miss bit");
        from = $realtime;
        repeat (2) wait_source_frame(0);
        expect_window(32'h0000_0001, "two frames after clearing");
        expect_closing(0, from, 4, "steady longer lines");

        // Back to the old length from line 2. Line 3 starts early, so only
        // line 3 is held open, and line 0 of the next frame stays open
        // because no line length has been measured since the miss.
        wait_source_frame(0);
        frame = u_source0.frame_count;
        wait_source_point(0, 2, 1000);
        set_line_total(0, panel_h_total);
        wait_source_frame(0);
        expect_line(0, frame, 2, 1'b1, "line before the second miss");
        expect_line(0, frame, 3, 1'b0, "held open after the second miss");
        expect_window(32'h0001_0002, "after the second miss");
        wait_source_frame(0);
        expect_line(0, frame + 1, 0, 1'b0, "no line length measured since the miss");
        for (int line = 1; line < panel_height; line++) expect_line(0, frame + 1, line, 1'b1, "measured again");
        wait_source_point(0, 1, 0);
        read_register(REG_SOURCE0_H, timing);
        check(timing[13:0] == 14'(panel_h_total) && timing[29:16] == 14'(panel_width),
              $sformatf("SOURCE0_H %08h after the line returned to %0d", timing, panel_h_total));
        expect_register(REG_WINDOW, 32'h0000_FF00, 32'h0, "WINDOW input 1 count");
    endtask

    // 3. Resume after a miss, with the source's frame unchanged
    task automatic run_miss_resume();
        realtime from;
        int frame;
        bit reached;

        workload_setup();
        bring_up(0);
        enter_self_refresh(0);
        wait_source_frame(0);
        from = $realtime;
        repeat (2) wait_source_frame(0);
        expect_closing(0, from, 8, "self-refresh before the miss");

        // Line 0 four characters long and line 1 four short, so the frame
        // and its phase stay as they were. Line 1 starts late, which is the
        // miss, and lines 2 and 3 are measured open at the usual length.
        wait_source_frame(0);
        frame = u_source0.frame_count;
        wait_source_point(0, 0, 1000);
        set_line_total(0, panel_h_total + 4);
        wait_source_point(0, 1, 1000);
        set_line_total(0, panel_h_total - 4);
        wait_source_point(0, 2, 1000);
        set_line_total(0, panel_h_total);
        wait_source_frame(0);
        expect_line(0, frame, 0, 1'b1, "line before the miss");
        for (int line = 1; line < panel_height; line++) expect_line(0, frame, line, 1'b0, "held open after the miss");
        expect_window(32'h0001_0001, "after one miss");
        wait_source_frame(0);
        for (int line = 1; line < panel_height; line++) expect_line(0, frame + 1, line, 1'b1, "measured again");

        // Resume written while the window is closed
        write_register(REG_IRQ_STATUS, 32'hFF);
        wait_source_frame(0);
        wait_source_point(0, 1, 400);
        check(window_enable(0) === 1'b0, "window of input 0 open in the middle of line 1 before the resume");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h0);
        expect_open_soon(0, "resume");
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 600_000.0, 1000.0, reached);
        check(reached, "no resume done after the miss");
        expect_video(0, 3, "resume after a miss");
        expect_window(32'h0001_0001, "after the resume");
    endtask

    // 4. Receive reset while the window is closed
    task automatic run_reset_closed();
        logic [31:0] window_before;
        logic [31:0] window_after;
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] status;
        int frame;
        int edges;
        bit reached;
        realtime from;

        workload_setup();
        bring_up(0);
        enter_self_refresh(0);
        wait_source_frame(0);
        from = $realtime;
        repeat (2) wait_source_frame(0);
        expect_closing(0, from, 8, "self-refresh before the reset");
        read_register(REG_WINDOW, window_before);
        read_register(REG_PACKET_ERRORS, errors_before);

        // Six receive clocks of reset in the closed part of line 1
        wait_source_frame(0);
        frame = u_source0.frame_count;
        wait_source_point(0, 1, 400);
        check(window_enable(0) === 1'b0, "window of input 0 open in the middle of line 1 before the reset");
        @(negedge rx0_clk);
        rx0_rst_n = 1'b0;
        repeat (6) @(negedge rx0_clk);
        rx0_rst_n = 1'b1;
        send_write(0, REG_MSA_MVID, 32'h0016_1803);

        // Two edges of the reset synchronizer and one of the enable flop
        edges = 0;
        while (window_enable(0) !== 1'b1 && edges < 8) begin
            @(posedge rx0_clk);
            edges++;
            #1;
        end
        $display("reset_closed: window open %0d receive edges after the reset pin was released", edges);
        check(window_enable(0) === 1'b1 && edges <= 4,
              $sformatf("window of input 0 not open %0d edges after its receive reset", edges));
        read_register(REG_STATUS, status);
        check(status[5] == 1'b0, "input 0 still present right after its reset");

        // Line 2 is the first line start after the reset, so it runs open.
        // Whether line 3 may close is left to the design, because a line
        // length is measured within a frame and no frame start has been
        // seen since the reset.
        wait_source_frame(0);
        expect_line(0, frame, 2, 1'b0, "first line after the receive reset");
        wait_source_point(0, 1, 0);
        $display("reset_closed: window on line 3 after the reset %s, on line 0 of the next frame %s",
                 window_state(line_closed_at(0, frame, 3)), window_state(line_closed_at(0, frame + 1, 0)));
        expect_register(REG_MSA_MVID, 32'hFFFF_FFFF, 32'h0016_1803, "MSA_MVID from the first island after the receive reset");
        read_register(REG_PACKET_ERRORS, errors_after);
        check(errors_after[7:0] == errors_before[7:0],
              $sformatf("packet of input 0 dropped after its reset (PACKET_ERRORS %08h, %08h before)", errors_after, errors_before));
        read_register(REG_WINDOW, window_after);
        check(window_after == window_before, $sformatf("WINDOW %08h after the receive reset, %08h before", window_after, window_before));
        check(window_before[17:0] == 18'h0, $sformatf("WINDOW %08h before the receive reset", window_before));
        wait_source_frame(0);
        for (int line = 1; line < panel_height; line++) expect_line(0, frame + 1, line, 1'b1, "frame after the receive reset");
        wait_register(REG_STATUS, 32'h20, 32'h20, 300_000.0, 2000.0, reached);
        check(reached, "input 0 not present again after its receive reset");
        expect_window(32'h0, "at the end");
    endtask

    // 5. Switch to input 1 out of self-refresh and back
    task automatic run_switch_back();
        realtime from;

        workload_setup();
        bring_up(0);
        from = $realtime;
        repeat (2) wait_source_frame(1);
        expect_closing(1, from, 4, "input 1 not selected while input 0 streams");
        expect_video(0, 1, "input 0 after bring-up");

        for (int round = 0; round < 2; round++) begin
            int shown;
            int target;
            shown = round;
            target = 1 - round;
            enter_self_refresh(shown);
            wait_source_frame(shown);
            from = $realtime;
            repeat (2) wait_source_frame(shown);
            expect_closing(0, from, 6, $sformatf("self-refresh with input %0d shown", shown));
            expect_closing(1, from, 6, $sformatf("self-refresh with input %0d shown", shown));
            expect_window(32'h0, $sformatf("in self-refresh with input %0d shown", shown));

            // The switch starts in self-refresh and completes to video,
            // because the request is withdrawn before phase lock ends
            u_sink.next_check_mode = 1;
            u_sink.next_reference = target;
            write_register(REG_IRQ_STATUS, 32'hFF);
            write_register(REG_SWITCH, 32'(target));
            write_register(REG_CONTROL, 32'h0);
            expect_open_soon(target, $sformatf("switch to input %0d", target));
            switch_wait(target);
            expect_video(target, 3, $sformatf("switch to input %0d", target));
            from = $realtime;
            repeat (2) wait_source_frame(shown);
            expect_closing(shown, from, 4, $sformatf("input %0d not selected while input %0d streams", shown, target));
        end
        expect_window(32'h0, "at the end");
    endtask

    task automatic switch_wait(input int target);
        realtime limit;
        limit = $realtime + 1_500_000.0;
        last_irq_status = 32'd0;
        while (last_irq_status[3:0] == 4'd0 && $realtime < limit) begin
            #(1000);
            read_register(REG_IRQ_STATUS, last_irq_status);
        end
        check(last_irq_status[IRQ_SWITCH_DONE] == 1'b1,
              $sformatf("switch to input %0d not done (IRQ_STATUS %08h)", target, last_irq_status));
    endtask

    // 6. Input 1 live in self-refresh with input 0 stopped, for the power run
    task automatic run_input1_idle();
        realtime full_start;
        realtime full_end;
        realtime idle_start;
        int edges_before;
        int closures_before;

        workload_setup();
        bring_up(1);

        wait_frames(1, 400_000.0);
        wait_source_frame(1);
        full_start = $realtime;
        expect_video(1, 6, "input 1 streaming");
        wait_frames(1, 200_000.0);
        full_end = $realtime;
        $display("FIGURE full_start_ns %0.0f", full_start);
        $display("FIGURE full_end_ns %0.0f", full_end);

        rx0_running = 1'b0;
        enter_self_refresh(1);
        wait_source_frame(1);
        idle_start = $realtime;
        edges_before = rx_edges[0];
        closures_before = closures[1];
        repeat (3) wait_source_frame(1);
        $display("FIGURE idle_start_ns %0.0f", idle_start);
        $display("FIGURE idle_end_ns %0.0f", $realtime);
        check(edp_tx_enable == 1'b0, "link on in self-refresh");
        check(rx_edges[0] == edges_before, "input 0 clocked in the idle window");
        expect_closing(1, idle_start, 3 * panel_height, "idle window");
        check(closures[1] - closures_before >= 3 * panel_height,
              $sformatf("window of input 1 closed %0d times in three frames", closures[1] - closures_before));
        expect_register(REG_STATUS, 32'h7, 32'(STATE_PSR), "STATUS state in self-refresh");
        expect_window(32'h0, "after the idle window");
    endtask

    // Watchdog
    initial begin
        #1;
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0t", test_name, $time);
        $finish;
    end

    initial begin
        real period;
        if ($value$plusargs("test=%s", test_name)) ;
        if ($value$plusargs("period_ns=%f", period)) core_period = period;
        if ($value$plusargs("watchdog_ns=%f", period)) watchdog_ns = period;
        window_log = $test$plusargs("window_log");
        u_host.half_period = core_period / 2.0;
        $display("kalij_bridge_window_tb: test %s, core_clk %0.3f ns", test_name, core_period);

        monitor_on = '{1'b1, 1'b1};
        case (test_name)
            "island_at_end": run_island_at_end();
            "line_change": run_line_change();
            "miss_resume": run_miss_resume();
            "reset_closed": run_reset_closed();
            "switch_back": run_switch_back();
            "input1_idle": run_input1_idle();
            default: fail({"unknown test ", test_name});
        endcase

        #(1000);
        errors += u_sink.errors + u_host.errors;
        $display("%s: %0d frames checked, %0d window closures (%0d, %0d), %0d sink errors, %0d sideband errors, %0d bench errors",
                 test_name, u_sink.frames, closures[0] + closures[1], closures[0], closures[1], u_sink.errors, u_host.errors,
                 errors - u_sink.errors - u_host.errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
        $finish;
    end

endmodule
