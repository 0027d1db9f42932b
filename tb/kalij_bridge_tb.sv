// Kalij-Bridge top-level testbench
`timescale 1ns / 1ps

module kalij_bridge_tb;

    import tb_pkg::*;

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
    realtime rx0_period = 14.8976;
    realtime rx1_period = 14.8976;
    realtime link_period = 14.8148;
    bit rx0_running = 1'b1;
    bit rx1_running = 1'b1;
    bit core_running = 1'b1;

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
    string test_name = "workload";
    int errors = 0;
    int reports = 0;
    realtime watchdog_ns = 60_000_000.0;
    logic [23:0] vector_data [16384];
    logic [31:0] vector_config [8];

    // Panel of the run: pixels and lines
    int panel_width = 64;
    int panel_height = 8;
    int panel_h_total = 80;
    int panel_v_total = 16;
    int setpoint_slots = 80;
    int tps1_cycles = 100;
    int tps2_cycles = 100;
    int lock_timeout = 64;
    int lock_frames = 6;
    real wide_fraction = 0.06;
    real narrow_fraction = 0.02;
    logic [31:0] line_nominal = 32'd0;
    logic [31:0] msa_mvid = 32'h0001_2345;
    logic [31:0] msa_nvid = 32'h0000_8000;
    logic [31:0] msa_misc = 32'h0000_0020;

    function automatic realtime high_time(input realtime period);
        return $floor(period * 500.0) / 1000.0;
    endfunction

    // Receive clock duty cycle, 45 to 55%
    real rx_duty_pct = 50.0;
    bit rx_duty_given = 1'b0;

    function automatic realtime rx_high_time(input realtime period);
        return $floor(period * rx_duty_pct * 10.0) / 1000.0;
    endfunction

    initial begin
        #0.3;
        forever begin
            if (core_running) begin
                core_clk = 1'b1;
                #(high_time(core_period));
                core_clk = 1'b0;
                #(core_period - high_time(core_period));
            end else begin
                #(core_period);
            end
        end
    end

    initial begin
        #1.7;
        forever begin
            if (rx0_running) begin
                rx0_clk = 1'b1;
                #(rx_high_time(rx0_period));
                rx0_clk = 1'b0;
                #(rx0_period - rx_high_time(rx0_period));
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
                #(rx_high_time(rx1_period));
                rx1_clk = 1'b0;
                #(rx1_period - rx_high_time(rx1_period));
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
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .sb_valid(sb_valid),
        .sb_ready(sb_ready),
        .sb_write(sb_write),
        .sb_addr (sb_addr),
        .sb_wdata(sb_wdata),
        .sb_rvalid(sb_rvalid),
        .sb_rdata(sb_rdata),
        .sb_irq  (sb_irq)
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

    task automatic wait_core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Poll a register until it shows a value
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
    task automatic load_vector(input string name, input string kind);
        string path;
        int descriptor;
        path = {"tb/vectors/", name, ".", kind, ".hex"};
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            fail({"missing vector file ", path});
            return;
        end
        $fclose(descriptor);
        for (int i = 0; i < 16384; i++) vector_data[i] = 24'd0;
        if (kind == "cfg") begin
            for (int i = 0; i < 8; i++) vector_config[i] = 32'd0;
            $readmemh(path, vector_config);
        end else begin
            $readmemh(path, vector_data);
        end
    endtask

    task automatic load_source(input int index, input int bank, input string name);
        load_vector(name, "src");
        for (int i = 0; i < 16384; i++) begin
            if (index == 0) u_source0.pixels[bank][i] = vector_data[i];
            else u_source1.pixels[bank][i] = vector_data[i];
        end
    endtask

    task automatic load_reference(input int slot, input string name);
        load_vector(name, "exp");
        for (int i = 0; i < 16384; i++) u_sink.reference_pixels[slot][i] = vector_data[i];
        u_sink.reference_valid[slot] = 1'b1;
    endtask

    // Geometry of both sources and the panel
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

    function automatic logic [31:0] line_length_of(input realtime rx_period, input int h_total);
        return q16((h_total / 4) * rx_period / core_period);
    endfunction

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

    // Loop gains, kp_shift = round(log2(65536 L / (v_total x h_total_slots)))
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
                                input logic [31:0] msa_size, input logic [31:0] mvid, input logic [31:0] nvid,
                                input logic [31:0] misc);
        logic [7:0] common [3];
        common = '{mvid[23:16], mvid[15:8], mvid[7:0]};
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
        u_sink.msa_expected[3][3] = nvid[23:16];
        u_sink.msa_expected[3][4] = nvid[15:8];
        u_sink.msa_expected[3][5] = nvid[7:0];
        u_sink.msa_expected[3][6] = misc[7:0];
        u_sink.msa_expected[3][7] = misc[15:8];
        u_sink.msa_expected[3][8] = 8'h00;
    endtask

    // Register values of the run's panel, with the sink set to match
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
        set_sink_msa(msa_h, msa_v, msa_sync, msa_size, msa_mvid, msa_nvid, msa_misc);
    endtask

    task automatic program_pipe(input string name);
        load_vector(name, "cfg");
        for (int i = 0; i < 6; i++) write_register(REG_MATRIX0 + 12'(i), vector_config[1 + i]);
        write_register(REG_PIPE, vector_config[7]);
    endtask

    // Resets at the start of a run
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

    // Reset values and register access rules
    task automatic check_reset_values();
        expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4B42_0001, "ID");
        expect_register(REG_PANEL_H, 32'hFFFF_FFFF, 32'h02A8_0280, "PANEL_H");
        expect_register(REG_PANEL_V, 32'hFFFF_FFFF, 32'h066E_0640, "PANEL_V");
        expect_register(REG_LINE_NOMINAL, 32'hFFFF_FFFF, 32'h03F5_090F, "LINE_LENGTH_NOMINAL");
        expect_register(REG_LINE_LENGTH, 32'hFFFF_FFFF, 32'h03F5_090F, "LINE_LENGTH");
        expect_register(REG_SETPOINT, 32'hFFFF_FFFF, 32'h0000_0440, "SETPOINT");
        expect_register(REG_TRIM_RANGE, 32'hFFFF_FFFF, 32'h1443_0103, "TRIM_RANGE");
        expect_register(REG_LINK_TRAIN, 32'hFFFF_FFFF, 32'h03E8_03E8, "LINK_TRAIN");
        expect_register(REG_MATRIX0, 32'h3FFF_3FFF, {2'd0, 14'(1192), 2'd0, 14'(1836)}, "MATRIX0");
        expect_register(REG_MATRIX0 + 12'd4, 32'h3FFF_3FFF, {2'd0, 14'(-3970), 2'd0, 14'(2163)}, "MATRIX4");
        expect_register(REG_PIPE, 32'h0000_0001, 32'h0000_0001, "PIPE");
        expect_register(REG_MSA_H, 32'hFFFF_FFFF, 32'h0070_0AA0, "MSA_H");
        expect_register(REG_MSA_MVID, 32'hFFFF_FFFF, 32'h0000_7F4A, "MSA_MVID");
        expect_register(REG_MSA_MISC, 32'hFFFF_FFFF, 32'h0000_0020, "MSA_MISC");
        expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
        expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
        expect_register(REG_PACKET_ERRORS, 32'hFFFF_FFFF, 32'h0, "PACKET_ERRORS");
        expect_register(REG_COMMIT, 32'h1, 32'h0, "COMMIT");
        expect_register(REG_STATUS, 32'h0000_0008, 32'h0, "STATUS input shown");
    endtask

    // Bring-up: program the run's panel, wait for the vertical blank that
    // applies it, start the sources and switch to the target input
    bit check_reset_switch = 1'b0;

    task automatic bring_up(input int target);
        bit reached;
        logic [31:0] status;
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        int mode;
        int reference;

        mode = u_sink.next_check_mode;
        reference = u_sink.next_reference;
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

        // With the link off the commit is copied at once. The receive
        // clocks stop while the bench waits for it.
        #500;
        rx0_running = 1'b0;
        rx1_running = 1'b0;
        wait_register(REG_COMMIT, 32'h1, 32'h0, 25_000_000.0, 20_000.0, reached);
        check(reached, "the sideband commit was never applied at a vertical blank");
        rx0_running = 1'b1;
        rx1_running = 1'b1;

        // Each register holds its own value, which a pending value loaded by
        // the writes to the other registers would not
        panel_writes(addresses, values);
        expect_all(addresses, values, "panel after the bring-up commit");

        // The switch to input 0 out of reset meets no source. It times out
        // at the third panel frame start, and the first of these ends the
        // long frame that began at reset.
        if (check_reset_switch) begin
            wait_register(REG_STATUS, 32'h0000_0107, 32'h0000_0100 | 32'(STATE_PSR), 1_000_000.0, 2000.0, reached);
            read_register(REG_STATUS, status);
            check(reached, $sformatf("STATUS %08h with input 0 silent since reset, expected self-refresh and source time-out", status));
        end else begin
            #(6 * panel_v_total * source_line_ns(0));
        end
        check(edp_tx_enable == 1'b0, "link on before any source was shown");

        u_source0.video_enable = 1'b1;
        u_source1.video_enable = 1'b1;
        wait_measured(target, target == 0 ? u_source0.h_active : u_source1.h_active,
                      target == 0 ? u_source0.v_active : u_source1.v_active);

        // A switch request in link resume would be held, so let a switch
        // that is already ending finish first
        do begin
            read_register(REG_STATUS, status);
        end while (status[2:0] == 3'(STATE_RESUME) || status[2:0] == 3'(STATE_PSR_ENTRY));
        u_sink.next_check_mode = mode;
        u_sink.next_reference = reference;
        switch_to(target, 1);
        wait_frames(1, 200_000.0);
        $display("%s: streaming from %0.0f ns, panel frame start %0.2f source lines after the source's",
                 test_name, $realtime, panel_delay_lines(target));
    endtask

    // Switch and wait for its outcome
    logic [31:0] last_irq_status = 32'd0;
    bit check_phase_hold = 1'b0;

    task automatic switch_to(input int target, input bit must_succeed);
        bit reached;
        realtime limit;
        logic [31:0] phase_before;
        logic [31:0] phase_after;
        write_register(REG_IRQ_STATUS, 32'h0000_00FF);

        // PHASE_ERROR keeps the earlier input's last sample until the
        // target's first. From self-refresh the loop restarts a few cycles
        // after the write, so the write is placed where no sample of either
        // input falls, and the value is read on both sides of it.
        if (check_phase_hold) begin
            wait_no_samples();
            read_register(REG_PHASE_ERROR, phase_before);
        end
        write_register(REG_SWITCH, 32'(target));
        if (check_phase_hold) begin
            wait_core_cycles(20);
            read_register(REG_PHASE_ERROR, phase_after);
            check(phase_after[23:0] == phase_before[23:0],
                  $sformatf("PHASE_ERROR %0d slots after the switch to input %0d restarted the loop, %0d before it",
                            $signed(phase_after[23:0]), target, $signed(phase_before[23:0])));
        end
        limit = $realtime + 1_500_000.0;
        reached = 1'b0;
        while (!reached && $realtime < limit) begin
            #(500);
            read_register(REG_IRQ_STATUS, last_irq_status);
            reached = last_irq_status[3:0] != 4'd0;
        end
        reached = last_irq_status[IRQ_SWITCH_DONE];
        if (must_succeed && !reached) begin
            logic [31:0] horizontal;
            logic [31:0] vertical;
            logic [31:0] status;
            read_register(target == 0 ? REG_SOURCE0_H : REG_SOURCE1_H, horizontal);
            read_register(target == 0 ? REG_SOURCE0_V : REG_SOURCE1_V, vertical);
            read_register(REG_STATUS, status);
            fail($sformatf("switch to input %0d not done (IRQ_STATUS %08h, STATUS %08h, source H %08h V %08h)",
                           target, last_irq_status, status, horizontal, vertical));
        end
    endtask

    // Wait for a point at least 1 us from every frame start of a running
    // source, so that no phase sample lands in the next few hundred ns
    task automatic wait_no_samples();
        realtime limit;
        bit quiet;
        limit = $realtime + 50_000.0;
        do begin
            quiet = 1'b1;
            for (int index = 0; index < 2; index++) begin
                realtime since;
                realtime period;
                if (!((index == 0) ? rx0_running : rx1_running) || source_frame_count(index) == 0) continue;
                period = source_frame_ns(index);
                since = $realtime - source_frame_time(index);
                while (since >= period) since -= period;
                if (since < 1000.0 || since > period - 1000.0) quiet = 1'b0;
            end
            if (!quiet) #(50);
        end while (!quiet && $realtime < limit);
        check(quiet, "no point without phase samples for a switch");
    endtask

    // Wait until an input's measured timing shows the given active lines
    task automatic wait_measured(input int index, input int h_active, input int v_active);
        logic [31:0] horizontal;
        logic [31:0] vertical;
        realtime limit;
        limit = $realtime + 300_000.0;
        forever begin
            read_register(index == 0 ? REG_SOURCE0_H : REG_SOURCE1_H, horizontal);
            read_register(index == 0 ? REG_SOURCE0_V : REG_SOURCE1_V, vertical);
            if (horizontal[29:16] == 14'(h_active) && vertical[27:16] == 12'(v_active)) break;
            if ($realtime > limit) begin
                fail($sformatf("input %0d measured as H %08h V %08h, expected %0d x %0d active", index,
                               horizontal, vertical, h_active, v_active));
                break;
            end
            #(2000);
        end
    endtask

    // Panel frame start behind the source frame start, in source lines
    function automatic real panel_delay_lines(input int index);
        realtime source_time;
        source_time = (index == 0) ? u_source0.frame_time : u_source1.frame_time;
        return (u_sink.frame_start_time - source_time) / source_line_ns(index);
    endfunction

    // Wait for whole frames on the lanes
    task automatic wait_frames(input int count, input realtime timeout);
        int target;
        realtime limit;
        target = u_sink.frames + count;
        limit = $realtime + timeout;
        while (u_sink.frames < target && $realtime < limit) #(200);
        check(u_sink.frames >= target, $sformatf("only %0d of %0d frames reached the lanes", u_sink.frames - target + count, count));
    endtask

    task automatic wait_source_frame(input int index);
        int count;
        count = (index == 0) ? u_source0.frame_count : u_source1.frame_count;
        if (index == 0) wait (u_source0.frame_count != count);
        else wait (u_source1.frame_count != count);
    endtask

    task automatic wait_source_line(input int index, input int line);
        if (index == 0) wait (u_source0.y == line);
        else wait (u_source1.y == line);
    endtask

    function automatic realtime source_line_ns(input int index);
        return (index == 0) ? u_source0.h_total / 4 * rx0_period : u_source1.h_total / 4 * rx1_period;
    endfunction

    task automatic sink_expect(input int mode, input int reference);
        u_sink.check_mode = mode;
        u_sink.expect_reference = reference;
    endtask

    function automatic logic [31:0] fifo_counts(input logic [31:0] packet_errors);
        return packet_errors & 32'hFFFF_0000;
    endfunction

    // Small panel of most runs
    task automatic small_panel();
        panel_width = 64;
        panel_height = 8;
        panel_h_total = 80;
        panel_v_total = 16;
        setpoint_slots = 80;
        set_source_timing(0, 80, 64, 16, 8);
        set_source_timing(1, 80, 64, 16, 8);
        line_nominal = line_length_of(rx0_period, 80);
    endtask

    // 1. Sustained workload
    task automatic run_workload();
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] irq_status;
        int frames_before;
        int bad_before;
        int sink_errors_before;
        int errors_at_window;
        int first_frame;
        int last_frame;
        realtime first_time;
        realtime last_time;
        realtime full_start;
        realtime full_end;
        realtime idle_start;
        int idle_count;
        real rate;
        bit reached;

        rx0_period = 14.897;
        rx1_period = 14.897;
        panel_width = 2560;
        panel_height = 4;
        panel_h_total = 2720;
        panel_v_total = 6;
        setpoint_slots = 1088;
        wide_fraction = 0.02;
        narrow_fraction = 0.005;
        set_source_timing(0, 2720, 2560, 6, 4);
        set_source_timing(1, 2720, 2560, 6, 4);
        line_nominal = line_length_of(rx0_period, 2720);
        load_source(0, 0, "workload_2560x4");
        load_source(1, 0, "workload_2560x4");
        load_reference(0, "workload_2560x4");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);

        // Stream whole frames and measure the carried source pixel clock
        wait_frames(1, 400_000.0);
        write_register(REG_IRQ_STATUS, 32'h0000_00FF);
        read_register(REG_PACKET_ERRORS, errors_before);
        frames_before = u_sink.frames;
        bad_before = u_sink.frames_bad;
        sink_errors_before = u_sink.errors;
        errors_at_window = errors;
        wait_source_frame(0);
        full_start = $realtime;
        first_frame = u_source0.frame_count;
        first_time = u_source0.frame_time;
        wait_frames(6, 800_000.0);
        last_frame = u_source0.frame_count;
        last_time = u_source0.frame_time;
        wait_frames(1, 200_000.0);
        full_end = $realtime;
        read_register(REG_PACKET_ERRORS, errors_after);
        read_register(REG_IRQ_STATUS, irq_status);
        check(u_sink.frames_bad == bad_before && u_sink.errors == sink_errors_before, "frames on the lanes differ from the expectation");
        check(fifo_counts(errors_after) == 32'd0,
              $sformatf("FIFO overflow or underflow counted (PACKET_ERRORS %08h before the window, %08h after)", errors_before, errors_after));
        check(irq_status[IRQ_OVERFLOW] == 1'b0 && irq_status[IRQ_UNDERFLOW] == 1'b0,
              $sformatf("FIFO IRQ while streaming (IRQ_STATUS %08h)", irq_status));
        check(u_sink.frames - frames_before >= 7, "too few whole frames in the window");
        $display("workload: PACKET_ERRORS %08h after bring-up, %08h at the end of the window", errors_before, errors_after);
        rate = real'(2720 * 6 * (last_frame - first_frame)) / ((last_time - first_time) / 1000.0);
        if (errors == errors_at_window && u_sink.errors == sink_errors_before && last_frame > first_frame) begin
            $display("FIGURE mpixels_per_s %0.2f", rate);
        end else begin
            fail($sformatf("throughput not shown: %0.2f Mpixel/s carried, with errors in the window", rate));
        end
        check(rate >= 268.5, $sformatf("carried %0.2f Mpixel/s, below 268.5", rate));
        $display("FIGURE full_start_ns %0.0f", full_start);
        $display("FIGURE full_end_ns %0.0f", full_end);

        // Self-refresh with input 0 live and input 1 stopped
        rx1_running = 1'b0;
        sink_expect(0, 0);
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 600_000.0, 2000.0, reached);
        check(reached, "self-refresh not reached");
        check(u_sink.sdp_count > 0, "no self-refresh packet before the link went off");
        wait (edp_tx_enable == 1'b0);
        wait_source_frame(0);
        idle_start = $realtime;
        repeat (3) wait_source_frame(0);
        $display("FIGURE idle_start_ns %0.0f", idle_start);
        $display("FIGURE idle_end_ns %0.0f", $realtime);
        check(edp_tx_enable == 1'b0, "link on in self-refresh");
        expect_register(REG_STATUS, 32'h7, 32'(STATE_PSR), "STATUS state in self-refresh");

        // Resume with input 0 stopped too. Link resume then holds the idle
        // pattern for up to three panel frames, long enough for two blanking
        // sequences.
        rx0_running = 1'b0;
        idle_count = u_sink.idle_bs_count;
        write_register(REG_CONTROL, 32'h0);
        wait (u_sink.idle_bs_count >= idle_count + 2 || $realtime > idle_start + 800_000.0);
        check(u_sink.idle_bs_count >= idle_count + 2, "fewer than two idle blanking sequences in link resume");
    endtask

    // 2. Source switch through self-refresh
    task automatic run_switch();
        int sdp_before;
        int off_before;
        int tps1_before;
        int trained_before;
        int irq_before;
        real delay;
        logic [31:0] status;
        logic [31:0] phase;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        load_reference(1, "switch_b_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(3, 100_000.0);
        check(u_sink.match_count[0] >= 3, "input 0 frames not shown whole");

        for (int round = 0; round < 2; round++) begin
            int target;
            target = (round == 0) ? 1 : 0;
            sdp_before = u_sink.sdp_count;
            off_before = u_sink.off_count;
            tps1_before = u_sink.tps1_starts;
            trained_before = u_sink.trainings;
            irq_before = u_host.irq_rises;
            sink_expect(2, target);
            u_sink.next_check_mode = 1;
            u_sink.next_reference = target;
            switch_to(target, 1);
            check(u_host.irq_rises > irq_before, "sb_irq did not rise for switch done");
            check(u_sink.sdp_count == sdp_before + 1, "switch without one self-refresh packet");
            check(u_sink.off_count == off_before + 1, "link did not go off during the switch");
            check(u_sink.tps1_starts == tps1_before + 1 && u_sink.trainings == trained_before + 1,
                  "resume without TPS1 and TPS2");
            check(u_sink.last_sdp_time < u_sink.last_off_time && u_sink.last_off_time < u_sink.last_tps1_time,
                  "self-refresh packet, link off and TPS1 out of order");

            // A packet on input 0 while input 1 is shown
            if (target == 1) send_write(0, REG_IRQ_ENABLE, 32'h0000_007F);
            wait_frames(1, 100_000.0);
            delay = panel_delay_lines(target);
            if (delay < 0.0) delay = delay + real'(panel_v_total);
            check(delay > real'(setpoint_slots) / 20.0 - 1.0 && delay < real'(setpoint_slots) / 20.0 + 2.5,
                  $sformatf("first frame after the switch starts %0.2f source lines after the source's, set point %0.1f lines",
                            delay, real'(setpoint_slots) / 20.0));
            wait_frames(2, 100_000.0);
            if (target == 1) begin
                expect_register(REG_IRQ_ENABLE, 32'hFF, 32'h7F, "IRQ_ENABLE written by a packet of input 0 while input 1 was shown");
                write_register(REG_IRQ_ENABLE, 32'hFF);
            end
            read_register(REG_STATUS, status);
            check(status[2:0] == 3'(STATE_NORMAL) && status[3] == target[0] && status[4] && status[7],
                  $sformatf("STATUS %08h after the switch to input %0d", status, target));
            read_register(REG_PHASE_ERROR, phase);
            check($signed(phase[23:0]) < 24'sd20 && $signed(phase[23:0]) > -24'sd20,
                  $sformatf("phase error %0d slots after resume, expected within one line", $signed(phase[23:0])));
            write_register(REG_IRQ_STATUS, 32'h1);
            expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS switch done after clearing");
            wait_core_cycles(2);
            check(sb_irq == 1'b0 || last_irq_status[7:1] != 0, "sb_irq still high after clearing");
        end
    endtask

    // 3. Receive reset alone
    task automatic run_reset_rx();
        int frames_at_reset;
        logic [31:0] status;
        bit reached;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        // Reset of the input not shown
        wait_source_line(1, 3);
        @(negedge rx1_clk);
        rx1_rst_n = 1'b0;
        repeat (6) @(negedge rx1_clk);
        rx1_rst_n = 1'b1;
        read_register(REG_STATUS, status);
        check(status[6] == 1'b0, "input 1 still present right after its reset");
        wait_frames(3, 100_000.0);

        // Reset of the input shown, mid-line
        wait_source_line(0, 3);
        repeat (7) @(negedge rx0_clk);
        sink_expect(0, 0);
        frames_at_reset = u_sink.frames;
        rx0_rst_n = 1'b0;
        repeat (6) @(negedge rx0_clk);
        rx0_rst_n = 1'b1;
        read_register(REG_STATUS, status);
        check(status[5] == 1'b0, "input 0 still present right after its reset");
        check(status[2:0] == 3'(STATE_NORMAL), "sequencer left normal on a receive reset");
        wait (u_sink.frames >= frames_at_reset + 1);
        sink_expect(1, 0);
        wait_frames(3, 100_000.0);
        check(u_sink.match_count[0] >= 5, "frames after the receive reset not whole and in place");
        wait_register(REG_STATUS, 32'h20, 32'h20, 100_000.0, 1000.0, reached);
        check(reached, "input 0 not present again after a full frame");
    endtask

    // 4. Core reset alone
    task automatic run_reset_core();
        logic [31:0] data;
        longint release_cycle;
        int off_before;
        int trained_before;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        wait_source_line(0, 4);
        off_before = u_sink.off_count;
        trained_before = u_sink.trainings;
        sink_expect(0, 0);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #300;
        check(u_sink.off_count > off_before, "edp_tx_enable still high after 300 ns of core reset");

        // A read in the first cycle after release. The reset synchronizer
        // takes two edges, sb_ready rises at the third and the read is
        // transferred at the fourth.
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = u_host.cycle;
        u_host.read(REG_ID, data);
        check(data == 32'h4B42_0001, $sformatf("ID read in the first cycle after reset returns %08h", data));
        $display("reset_core: request transferred %0d edges after release", u_host.last_transfer - release_cycle);
        check(u_host.last_transfer - release_cycle <= 4,
              $sformatf("request in the first cycle after core reset waited %0d edges", u_host.last_transfer - release_cycle));

        // Reset values, and the switch to input 0 that follows a core reset
        check_reset_values();
        expect_register(REG_STATUS, 32'h0000_0F97, 32'(STATE_SOURCE), "STATUS after core reset");
        #(20_000);
        check(edp_tx_enable == 1'b0 && u_sink.off_count == off_before + 1 && u_sink.trainings == trained_before,
              "link not off after a core reset (the reset panel cannot be locked yet)");

        // Both bit patterns through every field of every shadowed register.
        // The link is off, so each commit is copied at once.
        for (int pattern = 0; pattern < 2; pattern++) begin
            logic [31:0] value;
            value = (pattern == 0) ? 32'h5555_5555 : 32'hAAAA_AAAA;
            foreach (SHADOWED_ADDRESS[r]) write_register(SHADOWED_ADDRESS[r], value);

            // The first register is written once more, last and with the
            // other pattern. A register whose pending value follows the
            // other registers' writes instead of its own then shows it in
            // every bit.
            write_register(SHADOWED_ADDRESS[0], ~value);
            commit_now();
            foreach (SHADOWED_ADDRESS[r]) begin
                expect_register(SHADOWED_ADDRESS[r], SHADOWED_MASK[r], (r == 0) ? ~value : value,
                                $sformatf("shadowed register %03h after a commit of %08h", SHADOWED_ADDRESS[r],
                                          (r == 0) ? ~value : value));
            end
        end

        check_large_phase();
    endtask

    // Commit with the link off, copied at once
    task automatic commit_now();
        bit reached;
        write_register(REG_COMMIT, 32'h1);
        wait_register(REG_COMMIT, 32'h1, 32'h0, 10_000.0, 100.0, reached);
        check(reached, "commit with the link off not copied at once");
    endtask

    // Error of a panel position with set point 0, wrapped into half a frame
    function automatic int wrap_error(input longint position, input longint frame);
        longint error;
        error = position - frame;
        if (2 * error >= frame) error -= frame;
        if (2 * error < -frame) error += frame;
        return int'(error);
    endfunction

    // Phase error after the next frame start of input 0, and when the
    // design sampled the panel for it
    task automatic sample_phase(output longint error, output realtime sample_time);
        logic [31:0] data;
        wait_source_frame(0);
        #(600);
        read_register(REG_PHASE_ERROR, data);
        error = longint'($signed(data[23:0]));
        sample_time = u_source0.frame_time + 8.5 * rx0_period + 4.0 * core_period;
    endtask

    // Phase error at a panel position above 2^19 slots. A panel of 4,000
    // lines runs with two-slot lines of just over two cycles until line
    // 2,800. The line is then slowed to 4,096 cycles and widened to 4,095
    // slots, so the next frame start of input 0 falls near slot 2800 x 4095
    // without 11 ms of simulated time. Samples taken on two-slot lines stay
    // below 8,000 slots and give the panel position.
    task automatic check_large_phase();
        localparam int LINES = 4000;
        localparam int TARGET_LINE = 2800;
        realtime sample_time;
        realtime widen_time;
        longint position;
        longint line;
        longint expected;
        longint error;
        int cycles;

        write_register(REG_PANEL_V, {4'd0, 12'(LINES), 4'd0, 12'd8});
        write_register(REG_PANEL_H, {4'd0, 12'd2, 4'd0, 12'd1});
        write_register(REG_LINE_NOMINAL, 32'h0002_0001);
        write_register(REG_SETPOINT, 32'h0);
        write_register(REG_TRIM_RANGE, 32'h0);
        commit_now();

        // A switch restarts the lock loop at the nominal line length
        write_register(REG_SWITCH, 32'h0);
        wait_source_frame(0);
        sample_phase(error, sample_time);
        position = (error + 2 * LINES) % (2 * LINES);
        cycles = int'(($realtime - sample_time) / core_period);
        wait_core_cycles(int'(((2 * TARGET_LINE - position - cycles) % (2 * LINES) + 2 * LINES) % (2 * LINES)));
        write_register(REG_LINE_NOMINAL, 32'h1000_0000);
        commit_now();
        write_register(REG_SWITCH, 32'h0);

        sample_phase(error, sample_time);
        line = ((error + 2 * LINES) % (2 * LINES)) / 2;
        write_register(REG_PANEL_H, {4'd0, 12'd4095, 4'd0, 12'd1});
        commit_now();
        widen_time = $realtime;
        sample_phase(error, sample_time);
        expected = wrap_error(line * 4095 + longint'((sample_time - widen_time) / core_period * 4095.0 / 4096.0),
                              longint'(LINES) * 4095);
        $display("reset_core: phase error %0d at panel line %0d, expected %0d", error, line, expected);
        check(line > 2500 && line < 3100 && error > expected - 8190 && error < expected + 8190,
              $sformatf("phase error %0d at panel line %0d of 4,095-slot lines, expected %0d", error, line, expected));
    endtask

    // 5. Link reset alone
    task automatic run_reset_link();
        int trained_before;
        int frames_before;
        logic [31:0] status;
        logic [31:0] irq_status;
        bit reached;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);
        write_register(REG_IRQ_STATUS, 32'hFF);
        read_register(REG_STATUS, status);
        check(status[11] == 1'b1, "STATUS link trained not set while streaming");

        // Mid-line reset
        wait (u_sink.active_line);
        trained_before = u_sink.trainings;
        @(negedge link_clk);
        link_rst_n = 1'b0;
        repeat (6) @(negedge link_clk);
        link_rst_n = 1'b1;
        read_register(REG_STATUS, status);
        check(status[11] == 1'b0, "STATUS link trained still set after a link reset");
        wait (u_sink.trainings > trained_before || $realtime > u_sink.last_off_time + 200_000.0);
        check(u_sink.trainings > trained_before, "link not trained again after its reset");
        frames_before = u_sink.frames;
        wait_frames(3, 100_000.0);
        check(u_sink.match_count[0] >= 5, "frames after the link reset not whole");
        read_register(REG_IRQ_STATUS, irq_status);
        check(irq_status[IRQ_LINK_RESET] && irq_status[IRQ_RESUME_DONE],
              $sformatf("IRQ_STATUS %08h after a link reset, expected link reset seen and resume done", irq_status));
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[11], $sformatf("STATUS %08h after the link came back", status));
    endtask

    // 6. Switch failures and recovery
    task automatic run_switch_fail();
        logic [31:0] status;
        bit reached;

        small_panel();
        lock_timeout = 40;
        check_reset_switch = 1'b1;
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        fork
            begin
                #400;
                rx1_running = 1'b0;
            end
        join_none
        bring_up(0);
        rx1_running = 1'b0;
        wait_frames(2, 100_000.0);

        // Switch to a stopped input
        sink_expect(0, 0);
        switch_to(1, 0);
        check(last_irq_status[IRQ_SOURCE_TIMEOUT] && !last_irq_status[IRQ_SWITCH_DONE],
              $sformatf("IRQ_STATUS %08h after a switch to a stopped input, expected source time-out", last_irq_status));
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached, "not back in self-refresh after the source time-out");
        expect_register(REG_STATUS, 32'h8, 32'h0, "STATUS input shown after the source time-out");
        expect_register(REG_STATUS, 32'h100, 32'h100, "STATUS source time-out");
        check(sb_irq == 1'b1, "sb_irq low with source time-out pending");
        check(edp_tx_enable == 1'b0, "link on in self-refresh after a time-out");

        // Switch to another active size
        set_source_timing(1, 80, 64, 16, 6);
        rx1_running = 1'b1;
        wait_register(REG_STATUS, 32'h40, 32'h40, 200_000.0, 1000.0, reached);
        check(reached, "input 1 not present with 64 x 6 active");
        wait_measured(1, 64, 6);
        check_phase_hold = 1'b1;
        switch_to(1, 0);
        check_phase_hold = 1'b0;
        check(last_irq_status[IRQ_UNSUPPORTED] && !last_irq_status[IRQ_SWITCH_DONE],
              $sformatf("IRQ_STATUS %08h after a switch to a 64 x 6 source, expected unsupported", last_irq_status));
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached, "not back in self-refresh after an unsupported source");
        expect_register(REG_STATUS, 32'h8, 32'h0, "STATUS input shown after an unsupported source");
        expect_register(REG_STATUS, 32'h400, 32'h400, "STATUS unsupported source");

        // Switch to a frame rate outside the wide range
        set_source_timing(1, 80, 64, 16, 8);
        rx1_period = 14.8976 * (1.0 + 3.0 * wide_fraction);
        wait_measured(1, 64, 8);
        check_phase_hold = 1'b1;
        switch_to(1, 0);
        check_phase_hold = 1'b0;
        check(last_irq_status[IRQ_LOCK_TIMEOUT] && !last_irq_status[IRQ_SWITCH_DONE],
              $sformatf("IRQ_STATUS %08h after a switch to a source %0.0f%% slow, expected lock time-out",
                        last_irq_status, 300.0 * wide_fraction));
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached, "not back in self-refresh after the lock time-out");
        expect_register(REG_STATUS, 32'h8, 32'h0, "STATUS input shown after the lock time-out");
        expect_register(REG_STATUS, 32'h200, 32'h200, "STATUS lock time-out");

        // Back to the live input
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        switch_to(0, 1);
        wait_frames(3, 100_000.0);
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[3] == 1'b0, $sformatf("STATUS %08h after returning to input 0", status));
    endtask

    // Stage a new source frame and its format from the next frame start
    task automatic stage_source(input int index, input int bank, input logic [1:0] format);
        if (index == 0) u_source0.stage_frame(bank, format);
        else u_source1.stage_frame(bank, format);
    endtask

    // 7. Colour formats against the model
    task automatic run_formats();
        check_pipe_formulas("ycc444_64x8");
        check_pipe_formulas("ycc444_64x8_alt");
        small_panel();
        load_source(0, 0, "rgb_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "rgb_64x8");
        load_reference(1, "ycc444_64x8");
        load_reference(2, "ycc422_64x8");
        load_reference(3, "ycc444_64x8_alt");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        program_pipe("rgb_64x8");
        write_register(REG_COMMIT, 32'h1);
        wait_frames(3, 100_000.0);
        check(u_sink.match_count[0] >= 3, "RGB frames not as expected");

        // YCbCr 4:4:4, then 4:2:2, each announced by an AVI InfoFrame
        sink_expect(2, 1);
        load_source(0, 1, "ycc444_64x8");
        wait_source_frame(0);
        stage_source(0, 1, 2'd2);
        wait_frames(4, 100_000.0);
        check(u_sink.match_count[1] >= 2 && u_sink.last_match[1], "YCbCr 4:4:4 frames not as the model");

        sink_expect(2, 2);
        load_source(0, 0, "ycc422_64x8");
        wait_source_frame(0);
        stage_source(0, 0, 2'd1);
        wait_frames(4, 100_000.0);
        check(u_sink.match_count[2] >= 2 && u_sink.last_match[2], "YCbCr 4:2:2 frames not as the model");

        // Alternative matrix, committed in the frame before the new content
        sink_expect(2, 3);
        load_source(0, 1, "ycc444_64x8_alt");
        wait_source_frame(0);
        stage_source(0, 1, 2'd2);
        program_pipe("ycc444_64x8_alt");
        write_register(REG_COMMIT, 32'h1);
        wait_frames(4, 100_000.0);
        check(u_sink.match_count[3] >= 2 && u_sink.last_match[3], "frames with the alternative matrix not as the model");

        // Eight coefficient sets on the same source. Coefficient n of set s
        // repeats the three bits of (s + 3n) mod 8, so over the eight sets
        // every Booth digit of every coefficient takes all eight bit triples.
        // The offsets centre each output for components near 2040.
        load_vector("ycc444_64x8_alt", "src");
        for (int set = 0; set < 8; set++) begin
            int coefficients [9];
            int offsets [3];
            int slot;
            int count_before;
            for (int n = 0; n < 9; n++) begin
                logic [13:0] bits;
                for (int m = 0; m < 14; m++) bits[m] = 1'(((set + 3 * n) % 8) >> (m % 3));
                coefficients[n] = signed14(bits);
            end
            for (int k = 0; k < 3; k++) begin
                offsets[k] = 2048 - ((coefficients[3 * k] + coefficients[3 * k + 1] + coefficients[3 * k + 2]) * 2040 >>> 10);
                if (offsets[k] < -8192) offsets[k] = -8192;
                if (offsets[k] > 8191) offsets[k] = 8191;
            end
            slot = set % 2;
            for (int i = 0; i < 64 * 8; i++) begin
                u_sink.reference_pixels[slot][i] = pipe_pixel(vector_data[i], 1'b1, coefficients, offsets, 1'b1, i % 64, i / 64);
            end
            count_before = u_sink.match_count[slot];
            sink_expect(2, slot);
            for (int r = 0; r < 6; r++) write_register(REG_MATRIX0 + 12'(r), matrix_word(coefficients, offsets, r));
            write_register(REG_PIPE, 32'h1);
            write_register(REG_COMMIT, 32'h1);
            wait_frames(3, 100_000.0);
            check(u_sink.match_count[slot] > count_before && u_sink.last_match[slot],
                  $sformatf("frames with coefficient set %0d not as the pipe formulas", set));
        end
    endtask

    // The bench's pipe formulas must reproduce a 4:4:4 vector of the model
    task automatic check_pipe_formulas(input string name);
        logic [23:0] source [512];
        int coefficients [9];
        int offsets [3];
        int wrong;
        load_vector(name, "cfg");
        for (int n = 0; n < 12; n++) begin
            logic [31:0] word;
            word = vector_config[1 + n / 2];
            if (n < 9) coefficients[n] = signed14(word[16 * (n % 2) +: 14]);
            else offsets[n - 9] = signed14(word[16 * (n % 2) +: 14]);
        end
        load_vector(name, "src");
        for (int i = 0; i < 512; i++) source[i] = vector_data[i];
        load_vector(name, "exp");
        wrong = 0;
        for (int i = 0; i < 512; i++) begin
            if (pipe_pixel(source[i], 1'b1, coefficients, offsets, vector_config[7][0], i % 64, i / 64) !== vector_data[i]) wrong++;
        end
        check(wrong == 0, $sformatf("the bench's pipe formulas differ from %s in %0d pixels", name, wrong));
    endtask

    // Configuration packet helpers
    task automatic send_config(input int index, input int count, input logic [11:0] address [3],
                               input logic [31:0] data [3], input int error_kind, input int error_bit);
        logic [43:0] writes [3];
        packet_t packet;
        for (int k = 0; k < 3; k++) writes[k] = {address[k], data[k]};
        packet = config_packet(count, writes);
        packet.error_kind = 8'(error_kind);
        packet.error_bit = 8'(error_bit);
        if (index == 0) u_source0.send_packet(packet);
        else u_source1.send_packet(packet);
    endtask

    task automatic send_write(input int index, input logic [11:0] address, input logic [31:0] data);
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        addresses = '{address, 12'd0, 12'd0};
        values = '{data, 32'd0, 32'd0};
        send_config(index, 1, addresses, values, 0, 0);
    endtask

    // 8. Packets
    task automatic run_packets();
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] data;
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        packet_t packet;
        logic [7:0] payload [28];

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        u_source0.avi_enable = 1'b0;
        u_source1.avi_enable = 1'b0;
        bring_up(0);
        wait_frames(2, 100_000.0);
        read_register(REG_PACKET_ERRORS, errors_before);

        // Valid packets from both inputs, three writes in one packet
        addresses = '{REG_MATRIX0, REG_MATRIX0 + 12'd1, REG_MATRIX0 + 12'd2};
        values = '{32'h0111_0222, 32'h0333_0444, 32'h0555_0666};
        send_config(0, 3, addresses, values, 0, 0);
        send_write(1, REG_MATRIX0 + 12'd3, 32'h0777_0888);
        repeat (2) wait_source_frame(0);
        wait_source_frame(1);
        wait_source_frame(0);
        expect_register(REG_MATRIX0, 32'h3FFF_3FFF, 32'h0111_0222, "MATRIX0 after a packet from input 0");
        expect_register(REG_MATRIX0 + 12'd1, 32'h3FFF_3FFF, 32'h0333_0444, "MATRIX1 after a packet from input 0");
        expect_register(REG_MATRIX0 + 12'd2, 32'h3FFF_3FFF, 32'h0555_0666, "MATRIX2 after a packet from input 0");
        expect_register(REG_MATRIX0 + 12'd3, 32'h3FFF_3FFF, 32'h0777_0888, "MATRIX3 after a packet from input 1");

        // Bad packets, dropped and counted
        addresses = '{REG_MATRIX0 + 12'd4, 12'd0, 12'd0};
        values = '{32'h0BAD_0BAD, 32'd0, 32'd0};
        send_config(0, 1, addresses, values, 1, 5);
        send_config(0, 1, addresses, values, 2, 8'h40 | 8'd9);
        send_config(0, 1, addresses, values, 2, 8'hC0 | 8'd50);
        send_config(0, 0, addresses, values, 0, 0);
        send_config(0, 4, addresses, values, 0, 0);
        send_config(1, 1, addresses, values, 1, 30);
        packet = config_packet(1, '{{REG_MATRIX0 + 12'd4, 32'h0BAD_0BAD}, 44'd0, 44'd0});
        packet.subpacket[0][7:0] = packet.subpacket[0][7:0] + 8'd1;
        u_source1.send_packet(packet);

        // Foreign identifier and InfoFrame type
        packet = config_packet(1, '{{REG_MATRIX0 + 12'd4, 32'h0BAD_0BAD}, 44'd0, 44'd0});
        packet.subpacket[0][15:8] = 8'h43;
        packet.subpacket[0][7:0] = packet.subpacket[0][7:0] - 8'd1;
        u_source0.send_packet(packet);
        for (int i = 0; i < 28; i++) payload[i] = 8'h00;
        u_source0.send_packet(make_infoframe(24'h19_01_83, payload));
        repeat (5) wait_source_frame(0);
        read_register(REG_PACKET_ERRORS, errors_after);
        check(errors_after[7:0] == errors_before[7:0] + 8'd5,
              $sformatf("input 0 dropped packets %0d, expected %0d", errors_after[7:0], errors_before[7:0] + 8'd5));
        check(errors_after[15:8] == errors_before[15:8] + 8'd2,
              $sformatf("input 1 dropped packets %0d, expected %0d", errors_after[15:8], errors_before[15:8] + 8'd2));
        expect_register(REG_MATRIX0 + 12'd4, 32'h3FFF_3FFF, {2'd0, 14'(-3970), 2'd0, 14'(2163)}, "MATRIX4 after bad packets");

        // An immediate register from a packet
        send_write(1, REG_IRQ_ENABLE, 32'h0000_000F);
        repeat (2) wait_source_frame(1);
        expect_register(REG_IRQ_ENABLE, 32'hFF, 32'h0F, "IRQ_ENABLE written by a packet");
        write_register(REG_IRQ_ENABLE, 32'hFF);

        // Later commit wins, packet last
        wait_source_frame(0);
        write_register(REG_MATRIX0 + 12'd5, 32'h0123_0456);
        write_register(REG_COMMIT, 32'h1);
        send_write(0, REG_MATRIX0 + 12'd5, 32'h0654_0321);
        repeat (2) wait_source_frame(0);
        expect_register(REG_MATRIX0 + 12'd5, 32'h3FFF_3FFF, 32'h0654_0321, "MATRIX5, packet committed after the sideband");

        // Later commit wins, sideband last
        wait_source_frame(0);
        send_write(0, REG_MATRIX0 + 12'd5, 32'h0AAA_0555);
        wait_source_line(0, 10);
        write_register(REG_MATRIX0 + 12'd5, 32'h0555_0AAA);
        write_register(REG_COMMIT, 32'h1);
        repeat (2) wait_source_frame(0);
        expect_register(REG_MATRIX0 + 12'd5, 32'h3FFF_3FFF, 32'h0555_0AAA, "MATRIX5, sideband committed after the packet");

        // A packet's commit leaves the sideband's uncommitted change pending
        wait_source_frame(0);
        write_register(REG_MATRIX0 + 12'd4, 32'h0DEF_0ABC);
        send_write(0, REG_MATRIX0, 32'h0999_0888);
        repeat (2) wait_source_frame(0);
        expect_register(REG_MATRIX0, 32'h3FFF_3FFF, 32'h0999_0888, "MATRIX0 from the packet");
        expect_register(REG_MATRIX0 + 12'd4, 32'h3FFF_3FFF, {2'd0, 14'(-3970), 2'd0, 14'(2163)},
                        "MATRIX4 applied by a packet's commit while the sideband had not committed");
        write_register(REG_COMMIT, 32'h1);
        repeat (2) wait_source_frame(0);
        expect_register(REG_MATRIX0 + 12'd4, 32'h3FFF_3FFF, 32'h0DEF_0ABC, "MATRIX4 after the sideband commit");

        // Second packet waits for the next copy
        wait_source_frame(0);
        send_write(0, REG_MATRIX0 + 12'd1, 32'h0101_0101);
        send_write(0, REG_MATRIX0 + 12'd1, 32'h0202_0202);
        wait_source_frame(0);
        wait_source_line(0, 4);
        expect_register(REG_MATRIX0 + 12'd1, 32'h3FFF_3FFF, 32'h0101_0101, "MATRIX1 after the first of two packets");
        wait_source_frame(0);
        wait_source_line(0, 4);
        expect_register(REG_MATRIX0 + 12'd1, 32'h3FFF_3FFF, 32'h0202_0202, "MATRIX1 after the second of two packets");

        // A packet cut after 20 characters by the end of its island
        read_register(REG_PACKET_ERRORS, errors_before);
        addresses = '{REG_MATRIX0 + 12'd2, 12'd0, 12'd0};
        values = '{32'h0BAD_0BAD, 32'd0, 32'd0};
        send_config(0, 1, addresses, values, 3, 20);
        repeat (2) wait_source_frame(0);
        read_register(REG_PACKET_ERRORS, errors_after);
        check(errors_after[7:0] == errors_before[7:0] + 8'd1,
              $sformatf("input 0 dropped packets %0d after a cut packet, expected %0d", errors_after[7:0], errors_before[7:0] + 8'd1));
        expect_register(REG_MATRIX0 + 12'd2, 32'h3FFF_3FFF, 32'h0555_0666, "MATRIX2 after a cut packet");

        // Islands whose guard band is whole on channels 0 and 2 only, in the
        // first character, which falls on each of the four lanes in turn
        for (int lane = 0; lane < 4; lane++) begin
            wait_source_frame(0);
            u_source0.island_start = 4 + lane;
            values = '{32'h0246_0135 + 32'h0101_0101 * lane, 32'd0, 32'd0};
            send_config(0, 1, addresses, values, 4, 0);
            repeat (2) wait_source_frame(0);
            expect_register(REG_MATRIX0 + 12'd2, 32'h3FFF_3FFF, values[0],
                            $sformatf("MATRIX2 from an island with a one-character guard band on lane %0d", lane));
        end
        u_source0.island_start = 4;

        // Three writes a packet from input 1, the packet starting on each of
        // the four lanes in turn
        for (int lane = 0; lane < 4; lane++) begin
            wait_source_frame(1);
            u_source1.island_start = 4 + lane;
            addresses = '{REG_MATRIX0 + 12'd3, REG_MATRIX0 + 12'd4, REG_MATRIX0 + 12'd5};
            for (int k = 0; k < 3; k++) values[k] = 32'h9E37_79B9 * (4 * lane + k + 1);
            send_config(1, 3, addresses, values, 0, 0);
            repeat (2) wait_source_frame(1);
            for (int k = 0; k < 3; k++) begin
                expect_register(addresses[k], 32'h3FFF_3FFF, values[k],
                                $sformatf("MATRIX%0d from a packet of input 1 starting %0d characters later", 3 + k, lane));
            end
        end
        u_source1.island_start = 4;
        check(u_sink.frames_bad == 0, "video disturbed by packets");
    endtask

    // 9. Matrix update straddling a vertical blank
    task automatic run_matrix_commit();
        logic [31:0] matrix_before;
        logic [31:0] data;
        int ref0_before;
        int frames_at_commit;

        small_panel();
        load_source(0, 0, "ycc444_64x8");
        load_source(0, 1, "ycc444_64x8_alt");
        load_source(1, 0, "switch_b_64x8");
        u_source0.avi_format = 2'd2;
        load_reference(0, "ycc444_64x8");
        load_reference(1, "ycc444_64x8_alt");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);
        check(u_sink.match_count[0] >= 2, "YCbCr frames with the reset matrix not as the model");

        // First half before a vertical blank, no commit
        load_vector("ycc444_64x8_alt", "cfg");
        read_register(REG_MATRIX0, matrix_before);
        wait_source_frame(0);
        for (int i = 0; i < 3; i++) write_register(REG_MATRIX0 + 12'(i), vector_config[1 + i]);
        expect_register(REG_MATRIX0, 32'hFFFF_FFFF, matrix_before, "MATRIX0 read returns the active value");
        sink_expect(2, 1);
        ref0_before = u_sink.match_count[0];
        wait_source_frame(0);

        // Second half and the commit in the frame before the new content
        stage_source(0, 1, 2'd2);
        for (int i = 3; i < 6; i++) write_register(REG_MATRIX0 + 12'(i), vector_config[1 + i]);
        write_register(REG_PIPE, vector_config[7]);
        write_register(REG_COMMIT, 32'h1);
        frames_at_commit = u_sink.frames;
        expect_register(REG_COMMIT, 32'h1, 32'h1, "COMMIT pending after the commit");

        // Shadowed writes after the commit wait for the copy. The first is
        // held inside the port and the next one at sb_ready.
        write_register(REG_MATRIX0, 32'h0001_0001);
        write_register(REG_MATRIX0 + 12'd1, 32'h0002_0002);
        $display("matrix_commit: second shadowed write after the commit waited %0d cycles", u_host.ready_wait);
        check(u_host.ready_wait > 10, "shadowed writes after a commit did not wait for the copy");
        expect_register(REG_COMMIT, 32'h1, 32'h0, "COMMIT pending after the copy");
        expect_register(REG_MATRIX0 + 12'd5, 32'hFFFF_FFFF, vector_config[6], "MATRIX5 after the copy");
        expect_register(REG_MATRIX0, 32'hFFFF_FFFF, vector_config[1], "MATRIX0 after the copy (the later write must stay pending)");
        expect_register(REG_MATRIX0 + 12'd1, 32'hFFFF_FFFF, vector_config[2], "MATRIX1 after the copy (the later write must stay pending)");

        wait_frames(4, 100_000.0);
        check(u_sink.match_count[0] > ref0_before, "the frame after the half-written update was not shown with the old matrix");
        check(u_sink.match_count[1] >= 2 && u_sink.last_match[1], "the new matrix was not applied whole");
    endtask

    // 10. FIFO flags and link training details
    task automatic run_fifo_link();
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] irq_status;
        int idle_before;
        int trained_before;
        realtime resume_time;
        realtime frame_ns;
        realtime third_start;
        bit reached;

        small_panel();
        frame_ns = 16 * source_line_ns(0);
        tps1_cycles = 150;
        tps2_cycles = 240;
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        check(u_sink.last_tps1_clocks >= link_clocks(150) - 8 && u_sink.last_tps1_clocks <= link_clocks(150) + 8,
              $sformatf("TPS1 of %0d link clocks for 150 core cycles", u_sink.last_tps1_clocks));
        check(u_sink.last_tps2_clocks >= link_clocks(240) - 8 && u_sink.last_tps2_clocks <= link_clocks(240) + 8,
              $sformatf("TPS2 of %0d link clocks for 240 core cycles", u_sink.last_tps2_clocks));

        // Source stopped for ten lines mid-frame: the reader runs dry
        $display("fifo_link %0t: source stop", $time);
        write_register(REG_IRQ_ENABLE, 32'h0);
        write_register(REG_IRQ_STATUS, 32'hFF);
        read_register(REG_PACKET_ERRORS, errors_before);
        sink_expect(0, 0);
        wait_source_line(0, 2);
        rx0_running = 1'b0;
        #(10 * source_line_ns(0));
        rx0_running = 1'b1;
        repeat (2) wait_source_frame(0);
        read_register(REG_PACKET_ERRORS, errors_after);
        read_register(REG_IRQ_STATUS, irq_status);
        check(errors_after[31:24] > errors_before[31:24], $sformatf("no underflow counted (PACKET_ERRORS %08h)", errors_after));
        check(irq_status[IRQ_UNDERFLOW], $sformatf("no underflow IRQ (IRQ_STATUS %08h)", irq_status));
        check(sb_irq == 1'b0, "sb_irq high with IRQ_ENABLE clear");
        write_register(REG_IRQ_ENABLE, 32'h80);
        wait_core_cycles(3);
        check(sb_irq == 1'b1, "sb_irq low with underflow pending and enabled");
        write_register(REG_IRQ_STATUS, 32'h80);
        wait_core_cycles(3);
        check(sb_irq == 1'b0, "sb_irq high after the underflow bit was cleared");

        // Core clock at 40 ns for four source lines: the receive FIFO overflows
        $display("fifo_link %0t: core clock at 40 ns", $time);
        write_register(REG_IRQ_ENABLE, 32'h40);
        write_register(REG_IRQ_STATUS, 32'hFF);
        read_register(REG_PACKET_ERRORS, errors_before);
        wait_source_line(0, 1);
        core_period = 40.0;
        u_host.half_period = 20.0;
        wait_source_line(0, 5);
        core_period = 10.0;
        u_host.half_period = 5.0;
        repeat (2) wait_source_frame(0);
        read_register(REG_PACKET_ERRORS, errors_after);
        read_register(REG_IRQ_STATUS, irq_status);
        check(errors_after[23:16] > errors_before[23:16], $sformatf("no overflow counted (PACKET_ERRORS %08h)", errors_after));
        check(irq_status[IRQ_OVERFLOW], $sformatf("no overflow IRQ (IRQ_STATUS %08h)", irq_status));
        check(sb_irq == 1'b1, "sb_irq low with overflow pending and enabled");

        // Relock through a switch to the same input, then stream past the
        // 512th blanking sequence since training, which must be an SR
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        sink_expect(0, 0);
        switch_to(0, 1);
        check(u_sink.last_tps2_clocks >= link_clocks(240) - 8 && u_sink.last_tps2_clocks <= link_clocks(240) + 8,
              $sformatf("TPS2 of %0d link clocks on resume", u_sink.last_tps2_clocks));
        wait_frames(34, 400_000.0);
        check(u_sink.sr_count >= 1, "no SR in the first 512 blanking sequences after training");
        check(u_sink.match_count[0] >= 30, "frames not whole after the resume");

        // Resume with the shown input's clock stopped. Link resume waits at
        // most three panel frames for it, and the video that follows must
        // still be well formed.
        $display("fifo_link %0t: resume with the source held", $time);
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached, "self-refresh not reached");
        sink_expect(0, 0);
        wait_source_line(0, 10);
        rx0_running = 1'b0;
        trained_before = u_sink.trainings;
        write_register(REG_CONTROL, 32'h0);
        resume_time = $realtime;
        wait_register(REG_STATUS, 32'h7, 32'(STATE_NORMAL), 100_000.0, 100.0, reached);
        check(reached, "no video within three panel frames of link resume with the source stopped");

        // Without a frame start of the shown input, link resume holds the
        // idle pattern until its third panel frame start. The locked panel
        // starts its frames the set point after the source's, which the
        // design sees eight receive clocks and a pulse crossing late.
        third_start = u_source0.frame_time + 8.5 * rx0_period + 4.0 * core_period
                      + setpoint_slots * source_line_ns(0) / 20.0;
        while (third_start <= resume_time) third_start += frame_ns;
        third_start += 2.0 * frame_ns;
        $display("fifo_link: normal %0.0f ns after the resume request, third panel frame start expected after %0.0f ns",
                 $realtime - resume_time, third_start - resume_time);
        check($realtime >= third_start - 1000.0,
              $sformatf("video %0.0f ns after a resume with the shown source stopped, before the third panel frame start at %0.0f ns",
                        $realtime - resume_time, third_start - resume_time));
        check(u_sink.trainings == trained_before + 1, "no training on resume");
        wait_frames(3, 100_000.0);
        rx0_running = 1'b1;
    endtask

    // 11. Lock at both ends of the wide range, and a different line count
    task automatic run_phase_range();
        real offset;
        logic [31:0] status;
        logic [31:0] phase;
        bit reached;

        small_panel();
        offset = 0.75 * wide_fraction;
        line_nominal = q16(20.0 * 14.8976 * (1.0 + offset) / core_period);
        rx1_period = 14.8976 * (1.0 + offset) * (1.0 + offset);
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        load_reference(1, "switch_b_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);

        // The narrow range is centred on the length held at resume, so the
        // loop stays locked although the source is outside it from nominal
        wait_frames(12, 200_000.0);
        check(u_sink.match_count[0] >= 12, "source at the fast end of the range not streamed whole");
        read_register(REG_STATUS, status);
        read_register(REG_PHASE_ERROR, phase);
        check(status[4] && $signed(phase[23:0]) < 24'sd20 && $signed(phase[23:0]) > -24'sd20,
              $sformatf("lock lost while streaming a source %0.1f%% fast (STATUS %08h, phase error %0d)",
                        100.0 * offset, status, $signed(phase[23:0])));

        u_sink.next_check_mode = 1;
        u_sink.next_reference = 1;
        sink_expect(2, 1);
        switch_to(1, 1);
        wait_frames(12, 200_000.0);
        check(u_sink.match_count[1] >= 12, "source at the slow end of the range not streamed whole");
        read_register(REG_STATUS, status);
        read_register(REG_PHASE_ERROR, phase);
        check(status[4] && $signed(phase[23:0]) < 24'sd20 && $signed(phase[23:0]) > -24'sd20,
              $sformatf("lock lost while streaming a source %0.1f%% slow (STATUS %08h, phase error %0d)",
                        100.0 * offset, status, $signed(phase[23:0])));

        // Source 0 with 18 total lines: the panel takes its count before lock
        set_source_timing(0, 80, 64, 18, 8);
        repeat (3) wait_source_frame(0);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        sink_expect(2, 0);
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_SWITCH, 32'h0);
        u_sink.next_blank_lines = 10;
        fork
            begin
                logic [31:0] polled;
                bit seen;
                seen = 1'b0;
                forever begin
                    read_register(REG_STATUS, polled);
                    if (polled[2:0] == 3'(STATE_NORMAL) && polled[3] == 1'b0) break;
                    if (polled[4] && polled[2:0] == 3'(STATE_SOURCE) && seen) fail("locked reported in source change");
                    seen = polled[4] && polled[2:0] == 3'(STATE_SOURCE);
                end
            end
            #(1_500_000);
        join_any
        disable fork;
        wait_frames(6, 200_000.0);
        check(u_sink.last_match[0], "source with 18 total lines not streamed whole");
        read_register(REG_STATUS, status);
        check(status[4] && status[2:0] == 3'(STATE_NORMAL), $sformatf("STATUS %08h with the 18-line source", status));
    endtask

    // 12. Self-refresh requests, requests during a switch, skew and register rules
    localparam int REQUEST_SKEWS [4][3] = '{'{1, 0, 5}, '{2, 6, 0}, '{0, 0, 0}, '{7, 0, 4}};

    task automatic run_requests();
        logic [31:0] data;
        logic [31:0] status;
        bit reached;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        load_reference(1, "switch_b_64x8");
        u_source0.skew = '{7, 0, 4};
        u_source1.skew = '{0, 3, 7};
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        // New skews in vertical blank. The latest channel sets the lane of
        // the video guard band's second character, 2 so far, then 0, 1, 3
        // and 2 again. The picture changes with each skew, so that a stale
        // FIFO cannot pass for a whole frame.
        load_source(0, 1, "switch_b_64x8");
        foreach (REQUEST_SKEWS[i]) begin
            int picture;
            int whole_before;
            picture = (i + 1) % 2;
            wait_source_line(0, 12);
            u_source0.skew = REQUEST_SKEWS[i];
            stage_source(0, picture, 2'd0);
            sink_expect(2, picture);
            whole_before = u_sink.match_count[picture];
            wait_frames(4, 100_000.0);
            check(u_sink.match_count[picture] > whole_before && u_sink.last_match[picture],
                  $sformatf("new input 0 frames not whole after its skew changed to %0d, %0d, %0d",
                            REQUEST_SKEWS[i][0], REQUEST_SKEWS[i][1], REQUEST_SKEWS[i][2]));
        end

        // Register access rules
        expect_register(12'h017, 32'hFFFF_FFFF, 32'h0, "unused address 0x017");
        expect_register(12'hFFF, 32'hFFFF_FFFF, 32'h0, "unused address 0xFFF");
        write_register(12'h040, 32'hFFFF_FFFF);
        expect_register(12'h040, 32'hFFFF_FFFF, 32'h0, "unused address 0x040 after a write");
        write_register(REG_ID, 32'h0);
        expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4B42_0001, "ID after a write");
        expect_register(REG_SWITCH, 32'hFFFF_FFFF, 32'h0, "SWITCH read");
        write_register(REG_IRQ_STATUS, 32'hFF);
        expect_register(REG_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after write-one-to-clear");

        // Self-refresh request and resume
        sink_expect(2, 0);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h1);
        expect_register(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached && edp_tx_enable == 1'b0, "self-refresh request did not turn the link off");
        repeat (3) wait_source_frame(0);
        write_register(REG_CONTROL, 32'h0);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 200_000.0, 500.0, reached);
        check(reached, "no resume done IRQ");
        wait_frames(3, 100_000.0);

        // A second switch request in source change restarts with the new target
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_SWITCH, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_SOURCE), 100_000.0, 100.0, reached);
        check(reached, "source change not seen");
        write_register(REG_SWITCH, 32'h0);
        wait_register(REG_IRQ_STATUS, 32'h1, 32'h1, 500_000.0, 500.0, reached);
        check(reached, "switch with a restarted target not done");
        read_register(REG_STATUS, status);
        check(status[3] == 1'b0, "a switch request in source change did not change the target");
        wait_frames(2, 100_000.0);

        // A self-refresh request during a switch: the switch ends in self-refresh
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 1;
        sink_expect(2, 1);
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_SWITCH, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_SOURCE), 100_000.0, 100.0, reached);
        write_register(REG_CONTROL, 32'h1);
        #(100_000);
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_PSR) && edp_tx_enable == 1'b0,
              $sformatf("STATUS %08h with self-refresh requested during a switch", status));
        write_register(REG_CONTROL, 32'h0);
        wait_register(REG_STATUS, 32'hF, 32'h8 | 32'(STATE_NORMAL), 300_000.0, 500.0, reached);
        check(reached, "input 1 not shown after self-refresh ended");
        wait_frames(3, 100_000.0);
        check(u_sink.last_match[1], "input 1 frames with channel skew not whole");
    endtask

    // Helpers of the clock-gating runs
    function automatic void run_duty(input real percent);
        if (!rx_duty_given) rx_duty_pct = percent;
    endfunction

    function automatic int source_frame_count(input int index);
        return (index == 0) ? u_source0.frame_count : u_source1.frame_count;
    endfunction

    function automatic realtime source_frame_time(input int index);
        return (index == 0) ? u_source0.frame_time : u_source1.frame_time;
    endfunction

    function automatic realtime source_frame_ns(input int index);
        return ((index == 0) ? u_source0.v_total : u_source1.v_total) * source_line_ns(index);
    endfunction

    function automatic realtime panel_frame_ns();
        return panel_v_total * source_line_ns(0);
    endfunction

    function automatic int line_slots();
        return panel_h_total / 4;
    endfunction

    // Hold a source's clock so that its frame start follows the other
    // source's by the given number of lines
    task automatic place_source(input int index, input int other, input real lag_lines);
        realtime pause;
        wait_source_frame(other);
        wait_source_frame(index);
        pause = lag_lines * source_line_ns(index) - (source_frame_time(index) - source_frame_time(other));
        while (pause < 0.0) pause += source_frame_ns(index);
        while (pause >= source_frame_ns(index)) pause -= source_frame_ns(index);
        if (index == 0) rx0_running = 1'b0;
        else rx1_running = 1'b0;
        #(pause);
        if (index == 0) rx0_running = 1'b1;
        else rx1_running = 1'b1;
    endtask

    // Main stream attributes as program_panel writes them, in register order
    // (MSA_H, MSA_V, MSA_SYNC, MSA_SIZE, MSA_MVID, MSA_NVID, MSA_MISC)
    function automatic logic [31:0] panel_msa(input int index);
        case (index)
            0: return {16'(panel_h_total - panel_width), 16'(panel_h_total)};
            1: return {16'(panel_v_total - panel_height), 16'(panel_v_total)};
            2: return {1'b1, 15'd1, 1'b1, 15'((panel_h_total - panel_width) / 5)};
            3: return {16'(panel_height), 16'(panel_width)};
            4: return msa_mvid;
            5: return msa_nvid;
            default: return msa_misc;
        endcase
    endfunction

    logic [31:0] msa_now [7];

    task automatic msa_from_panel();
        for (int i = 0; i < 7; i++) msa_now[i] = panel_msa(i);
    endtask

    // New attributes for the sink. With either set, the sink also takes the
    // ones it expected so far, because the change reaches the lanes at a
    // vertical blank that the ports cannot time.
    task automatic sink_msa(input bit either);
        u_sink.msa_previous = u_sink.msa_expected;
        u_sink.msa_either = either;
        set_sink_msa(msa_now[0], msa_now[1], msa_now[2], msa_now[3], msa_now[4], msa_now[5], msa_now[6]);
    endtask

    // Every register of program_panel, for one burst
    task automatic panel_writes(output logic [11:0] addresses [$], output logic [31:0] values [$]);
        addresses.delete();
        values.delete();
        addresses.push_back(REG_PANEL_H);
        values.push_back({4'd0, 12'(panel_h_total / 4), 4'd0, 12'(panel_width / 4)});
        addresses.push_back(REG_PANEL_V);
        values.push_back({4'd0, 12'(panel_v_total), 4'd0, 12'(panel_height)});
        addresses.push_back(REG_LINE_NOMINAL);
        values.push_back(line_nominal);
        addresses.push_back(REG_SETPOINT);
        values.push_back(32'(setpoint_slots));
        addresses.push_back(REG_LOCK);
        values.push_back(lock_register());
        addresses.push_back(REG_TRIM_RANGE);
        values.push_back(trim_range_value());
        addresses.push_back(REG_LINK_TRAIN);
        values.push_back({16'(tps2_cycles), 16'(tps1_cycles)});
        for (int i = 0; i < 7; i++) begin
            addresses.push_back(REG_MSA_H + 12'(i));
            values.push_back(panel_msa(i));
        end
    endtask

    // Burst of writes in consecutive cycles, then a check that no write waited
    task automatic burst(input logic [11:0] addresses [$], input logic [31:0] values [$], input string name);
        u_host.write_burst(addresses, values);
        check(u_host.last_transfer - u_host.burst_first == longint'(addresses.size() - 1),
              $sformatf("%s: %0d writes took %0d cycles, expected consecutive cycles", name, addresses.size(),
                        u_host.last_transfer - u_host.burst_first + 1));
    endtask

    task automatic expect_all(input logic [11:0] addresses [$], input logic [31:0] values [$], input string name);
        foreach (addresses[i]) begin
            if (addresses[i] == REG_COMMIT) continue;
            expect_register(addresses[i], 32'hFFFF_FFFF, values[i], $sformatf("%s, register %03h", name, addresses[i]));
        end
    endtask

    // Panel frame start behind the shown source, corrected by the phase
    // error that the design reports for that frame, in source lines. A
    // locked panel gives the same figure for either input.
    task automatic landing(input int index, output real corrected, output int error);
        logic [31:0] phase;
        real delay;
        wait_frames(1, 100_000.0);
        delay = panel_delay_lines(index);
        read_register(REG_PHASE_ERROR, phase);
        error = int'($signed(phase[23:0]));
        while (delay < -0.5 * panel_v_total) delay += panel_v_total;
        while (delay >= 0.5 * panel_v_total) delay -= panel_v_total;
        corrected = delay + real'(error) / real'(line_slots());
    endtask

    task automatic check_landing(input int index, input real reference, input string name);
        real corrected;
        int error;
        landing(index, corrected, error);
        $display("%s: input %0d lands %0.2f lines behind its source with phase error %0d slots, %0.2f corrected (%0.2f before)",
                 test_name, index, panel_delay_lines(index), error, corrected, reference);
        check(error > -line_slots() && error < line_slots(),
              $sformatf("%s: phase error %0d slots, expected within one line", name, error));
        check(corrected > reference - 1.0 && corrected < reference + 1.0,
              $sformatf("%s: panel frame %0.2f lines behind the source after correction, %0.2f on the first input",
                        name, corrected, reference));
    endtask

    // 13. Sideband writes in consecutive cycles to gated registers
    task automatic run_gate_writes();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        bit reached;
        int count_before;

        run_duty(45.0);
        small_panel();
        load_source(0, 0, "ycc444_64x8");
        load_source(0, 1, "ycc444_64x8_alt");
        load_source(1, 0, "switch_b_64x8");
        u_source0.avi_format = 2'd2;
        load_reference(0, "ycc444_64x8");
        load_reference(1, "ycc444_64x8_alt");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        msa_from_panel();
        wait_frames(2, 100_000.0);

        // Two registers and the commit in three cycles
        msa_now[4] = 32'h00A5_5A3C;
        msa_now[6] = 32'h0000_C381;
        sink_msa(1'b1);
        count_before = u_sink.msa_new_count;
        addresses = {REG_MSA_MVID, REG_MSA_MISC, REG_COMMIT};
        values = {msa_now[4], msa_now[6], 32'h1};
        burst(addresses, values, "MSA_MVID, MSA_MISC and COMMIT");
        wait_register(REG_COMMIT, 32'h1, 32'h0, 20_000.0, 200.0, reached);
        check(reached, "commit after two back-to-back writes not applied within a frame");
        expect_all(addresses, values, "back-to-back writes to MSA_MVID and MSA_MISC");
        wait_frames(2, 100_000.0);
        u_sink.msa_either = 1'b0;
        wait_frames(1, 100_000.0);
        check(u_sink.msa_new_count > count_before && u_sink.msa_last_new,
              "main stream attributes on the lanes do not carry MSA_MVID and MSA_MISC of the burst");

        // Four registers in the other order of the map
        msa_now[5] = 32'h0000_7E81;
        msa_now[0] = 32'h1234_0050;
        msa_now[1] = 32'h0909_0F10;
        msa_now[2] = 32'h8003_0204;
        sink_msa(1'b1);
        count_before = u_sink.msa_new_count;
        addresses = {REG_MSA_NVID, REG_MSA_SYNC, REG_MSA_V, REG_MSA_H, REG_COMMIT};
        values = {msa_now[5], msa_now[2], msa_now[1], msa_now[0], 32'h1};
        burst(addresses, values, "MSA_NVID, MSA_SYNC, MSA_V, MSA_H and COMMIT");
        wait_register(REG_COMMIT, 32'h1, 32'h0, 20_000.0, 200.0, reached);
        check(reached, "commit after four back-to-back writes not applied within a frame");
        expect_all(addresses, values, "back-to-back writes to four MSA registers");
        wait_frames(2, 100_000.0);
        u_sink.msa_either = 1'b0;
        wait_frames(1, 100_000.0);
        check(u_sink.msa_new_count > count_before && u_sink.msa_last_new,
              "main stream attributes on the lanes do not carry the four registers of the burst");

        // The whole alternative matrix, dither and the commit in eight
        // cycles, in the frame before the content that needs them
        load_vector("ycc444_64x8_alt", "cfg");
        addresses.delete();
        values.delete();
        for (int i = 0; i < 6; i++) begin
            addresses.push_back(REG_MATRIX0 + 12'(i));
            values.push_back(vector_config[1 + i]);
        end
        addresses.push_back(REG_PIPE);
        values.push_back(vector_config[7]);
        addresses.push_back(REG_COMMIT);
        values.push_back(32'h1);
        sink_expect(2, 1);
        wait_source_frame(0);
        stage_source(0, 1, 2'd2);
        burst(addresses, values, "MATRIX0 to MATRIX5, PIPE and COMMIT");
        wait_register(REG_COMMIT, 32'h1, 32'h0, 20_000.0, 200.0, reached);
        check(reached, "commit after the matrix burst not applied within a frame");
        foreach (addresses[i]) begin
            if (addresses[i] == REG_COMMIT) continue;
            expect_register(addresses[i], addresses[i] == REG_PIPE ? 32'h1 : 32'h3FFF_3FFF, values[i],
                            $sformatf("register %03h after the matrix burst", addresses[i]));
        end
        wait_frames(4, 100_000.0);
        check(u_sink.match_count[1] >= 2 && u_sink.last_match[1], "frames after the matrix burst not as the model");
    endtask

    // Next vertical-blank start of the panel, from the phase error of the
    // shown input's last sample and the line length
    task automatic predict_vblank(input int index, output realtime when);
        logic [31:0] phase;
        logic [31:0] length;
        longint frame_slots;
        longint position;
        longint slots_to_go;
        real slot_ns;
        realtime sample_time;

        wait_source_frame(index);
        sample_time = source_frame_time(index) + 9.0 * (index == 0 ? rx0_period : rx1_period) + 4.0 * core_period;
        #(600);
        read_register(REG_PHASE_ERROR, phase);
        read_register(REG_LINE_LENGTH, length);
        frame_slots = longint'(panel_v_total) * line_slots();
        position = ((longint'($signed(phase[23:0])) + frame_slots - setpoint_slots) % frame_slots + frame_slots) % frame_slots;
        slot_ns = real'(length) / 65536.0 * core_period / real'(line_slots());
        slots_to_go = ((longint'(panel_height) * line_slots() - position) % frame_slots + frame_slots) % frame_slots;
        when = sample_time + real'(slots_to_go) * slot_ns;
        while (when < $realtime + 1000.0) when += real'(frame_slots) * slot_ns;
    endtask

    // 14. Commits at the vertical-blank start with a held write, and a core
    // reset with every gate closed
    localparam int COMMIT_OFFSETS [13] = '{-12, -8, -5, -3, -2, -1, 0, 1, 2, 3, 5, 8, 12};

    task automatic run_gate_commit();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        logic [31:0] status;
        longint release_cycle;
        realtime vblank;
        realtime copied_time;
        int early;
        int late;
        bit reached;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        msa_from_panel();
        wait_frames(2, 100_000.0);

        // A commit swept across the vertical-blank start, one cycle apart
        // near it. The shadowed write after it is held until the copy ends
        // and must then stay pending.
        early = 0;
        late = 0;
        foreach (COMMIT_OFFSETS[i]) begin
            logic [31:0] mvid;
            logic [31:0] misc;
            mvid = 32'h0010_0001 + 32'h0003_0107 * i;
            misc = 32'h0000_2001 + 32'h0000_0102 * i;
            predict_vblank(0, vblank);
            msa_now[4] = mvid;
            sink_msa(1'b1);
            write_register(REG_MSA_MVID, mvid);
            #(vblank + COMMIT_OFFSETS[i] * core_period - 10.0 - $realtime);
            write_register(REG_COMMIT, 32'h1);
            write_register(REG_MSA_MISC, misc);

            // The port queues the held write at once, so the end of the copy
            // shows only when COMMIT reads 0
            wait_register(REG_COMMIT, 32'h1, 32'h0, 2.0 * panel_frame_ns(), 100.0, reached);
            copied_time = $realtime;
            check(reached, $sformatf("commit %0d cycles from the vertical-blank start still pending after two frames",
                                     COMMIT_OFFSETS[i]));
            if (copied_time - vblank < 0.5 * panel_frame_ns()) early++;
            else late++;
            $display("gate_commit: commit %0d cycles from the predicted vertical-blank start, copy done %0.0f ns after it",
                     COMMIT_OFFSETS[i], copied_time - vblank);
            check(copied_time - vblank < panel_frame_ns() + 1000.0,
                  $sformatf("commit %0d cycles from the vertical-blank start copied %0.0f ns after it",
                            COMMIT_OFFSETS[i], copied_time - vblank));
            expect_register(REG_MSA_MVID, 32'hFFFF_FFFF, mvid, $sformatf("MSA_MVID committed at offset %0d", COMMIT_OFFSETS[i]));
            expect_register(REG_MSA_MISC, 32'hFFFF_FFFF, msa_now[6],
                            $sformatf("MSA_MISC written after the commit at offset %0d (must stay pending)", COMMIT_OFFSETS[i]));

            // The transmitter takes the attributes at the panel frame start
            // after the copy, so the sink keeps the old MSA_MVID until then
            wait_frames(1, 100_000.0);

            // Its own commit applies it at the next vertical blank
            msa_now[6] = misc;
            sink_msa(1'b1);
            write_register(REG_COMMIT, 32'h1);
            wait_register(REG_COMMIT, 32'h1, 32'h0, 2.0 * panel_frame_ns(), 200.0, reached);
            check(reached, "commit of the held write not applied within a frame");
            expect_register(REG_MSA_MISC, 32'hFFFF_FFFF, misc, $sformatf("MSA_MISC after its own commit, offset %0d", COMMIT_OFFSETS[i]));
        end
        check(early > 0 && late > 0,
              $sformatf("the commits did not straddle the vertical-blank start (%0d before, %0d after)", early, late));
        wait_frames(2, 100_000.0);
        u_sink.msa_either = 1'b0;
        wait_frames(1, 100_000.0);
        check(u_sink.msa_last_new, "main stream attributes on the lanes differ from the last committed MSA_MVID and MSA_MISC");

        // Self-refresh with input 1 stopped: pipe, read, pixel and link
        // gates closed
        sink_expect(0, 0);
        rx1_running = 1'b0;
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached && edp_tx_enable == 1'b0, "self-refresh not reached with the link off");
        repeat (2) wait_source_frame(0);

        // Core reset, then the whole panel and a commit from the first cycle
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #300;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = u_host.cycle;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        msa_from_panel();
        sink_msa(1'b0);
        panel_writes(addresses, values);
        addresses.push_back(REG_COMMIT);
        values.push_back(32'h1);
        burst(addresses, values, "panel registers and COMMIT after a core reset");
        $display("gate_commit: first write transferred %0d edges after the core reset", u_host.burst_first - release_cycle);
        check(u_host.burst_first - release_cycle <= 4,
              $sformatf("a write in the first cycle after the core reset waited %0d edges", u_host.burst_first - release_cycle));
        wait_register(REG_COMMIT, 32'h1, 32'h0, 10_000.0, 100.0, reached);
        check(reached, "commit after the core reset not copied at once with the link off");

        // The switch out of reset restarted the lock loop on the reset
        // panel's nominal length, and the loop takes a new nominal only at a
        // restart. A second switch to input 0 restarts it, or the line
        // length stays at the window's upper edge and the lock times out.
        write_register(REG_SWITCH, 32'h0);
        expect_all(addresses, values, "panel written in the first cycles after a core reset");
        expect_register(REG_CONTROL, 32'h1, 32'h0, "CONTROL after the core reset");

        // The switch to input 0 that follows a core reset resumes whole
        wait_register(REG_IRQ_STATUS, 32'h1, 32'h1, 600_000.0, 1000.0, reached);
        read_register(REG_STATUS, status);
        check(reached, $sformatf("no switch done after the core reset (STATUS %08h)", status));
        sink_expect(1, 0);
        wait_frames(3, 100_000.0);
        check(u_sink.last_match[0], "frames after the core reset not whole");
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[3] == 1'b0 && status[4] && status[7],
              $sformatf("STATUS %08h after the core reset, expected normal, input 0, locked and streaming", status));
        rx1_running = 1'b1;
    endtask

    // Switch with the lock watched. Counts the target's frame starts from
    // source change to the first locked reading, and reads the line length
    // before the target's first sample, which must be the nominal one.
    task automatic switch_watching_lock(input int target, output int frames_seen);
        logic [31:0] status;
        logic [31:0] length;
        realtime limit;
        realtime seen_time;
        int start_count;
        bit reached;

        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_SWITCH, 32'(target));
        limit = $realtime + 200_000.0;
        do begin
            read_register(REG_STATUS, status);
        end while (status[2:0] != 3'(STATE_SOURCE) && status[2:0] != 3'(STATE_LOCK) && $realtime < limit);
        check(status[2:0] == 3'(STATE_SOURCE), $sformatf("STATUS %08h, source change not seen after a switch", status));
        seen_time = $realtime;
        start_count = source_frame_count(target);

        // The restart at source change sets the nominal length
        read_register(REG_LINE_LENGTH, length);
        if (source_frame_count(target) == start_count && source_frame_time(target) < seen_time - 600.0) begin
            check(length == line_nominal, $sformatf("LINE_LENGTH %08h in source change before a sample of input %0d, expected the nominal %08h",
                                                    length, target, line_nominal));
        end else begin
            $display("%s: line length not judged, a frame start of input %0d came too close to source change", test_name, target);
        end

        // The loop drops its lock within a cycle of the restart
        wait_core_cycles(10);
        frames_seen = -1;
        limit = $realtime + 400_000.0;
        while ($realtime < limit) begin
            read_register(REG_STATUS, status);
            if (status[4]) begin
                frames_seen = source_frame_count(target) - start_count;
                break;
            end
        end
        check(frames_seen >= 0, $sformatf("input %0d never locked after the switch", target));
        wait_register(REG_IRQ_STATUS, 32'h1, 32'h1, 400_000.0, 500.0, reached);
        read_register(REG_STATUS, status);
        check(reached, $sformatf("switch to input %0d not done (STATUS %08h)", target, status));
    endtask

    // 15. Relock on the other input and back
    task automatic run_relock();
        real reference;
        int error;
        int frames_seen;
        int limit;

        run_duty(45.0);
        small_panel();
        rx1_period = 14.8976 * 1.003;
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        load_reference(1, "switch_b_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(4, 100_000.0);
        landing(0, reference, error);
        $display("relock: input 0 lands %0.2f lines behind its source after correction, phase error %0d", reference, error);

        // Input 1 a third of a line behind input 0, so within a line from its
        // first sample. The lock count must start again from zero.
        place_source(1, 0, 0.3);
        sink_expect(2, 1);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 1;
        switch_watching_lock(1, frames_seen);
        $display("relock: input 1 locked after %0d of its frames", frames_seen);
        check(frames_seen >= lock_frames - 1 && frames_seen <= lock_frames + 2,
              $sformatf("input 1, in phase with input 0, locked after %0d of its frames, expected %0d", frames_seen, lock_frames));
        check_landing(1, reference, "relock on input 1");
        wait_frames(2, 100_000.0);
        check(u_sink.match_count[1] >= 3 && u_sink.last_match[1], "input 1 frames not whole after the relock");

        // Input 0 half a frame away from input 1: the lock slews from that
        // phase, at most 6% of a frame each frame
        place_source(0, 1, 0.5 * panel_v_total);
        sink_expect(2, 0);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        switch_watching_lock(0, frames_seen);
        limit = int'($ceil(0.5 / wide_fraction)) + lock_frames + 6;
        $display("relock: input 0 locked after %0d of its frames from half a frame away", frames_seen);
        check(frames_seen >= lock_frames - 1 && frames_seen <= limit,
              $sformatf("input 0, half a frame away, locked after %0d of its frames, expected %0d to %0d",
                        frames_seen, lock_frames, limit));
        check_landing(0, reference, "relock on input 0");
        wait_frames(2, 100_000.0);
        check(u_sink.last_match[0], "input 0 frames not whole after the relock");
    endtask

    // 16. Self-refresh with the link gated, a link reset in it, and a
    // trained resume
    task automatic run_link_gate();
        logic [31:0] status;
        logic [31:0] irq_status;
        real reference;
        int error;
        int tps1_before;
        int trained_before;
        int match_before;
        int bad_before;
        bit reached;

        run_duty(55.0);
        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        u_sink.keep_disparity = 1'b1;
        bring_up(0);
        wait_frames(2, 100_000.0);
        landing(0, reference, error);

        rx1_running = 1'b0;
        sink_expect(0, 0);
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached, "self-refresh not reached");
        wait (edp_tx_enable == 1'b0);
        tps1_before = u_sink.tps1_starts;
        trained_before = u_sink.trainings;

        // Twenty source frames with the link off, a link reset after eight
        repeat (8) wait_source_frame(0);
        @(negedge link_clk);
        link_rst_n = 1'b0;
        repeat (6) @(negedge link_clk);
        link_rst_n = 1'b1;
        wait_core_cycles(20);
        read_register(REG_STATUS, status);
        read_register(REG_IRQ_STATUS, irq_status);
        check(status[2:0] == 3'(STATE_PSR) && status[11] == 1'b0,
              $sformatf("STATUS %08h after a link reset in self-refresh, expected self-refresh, not trained", status));
        check(irq_status[IRQ_LINK_RESET], $sformatf("IRQ_STATUS %08h, link reset in self-refresh not seen", irq_status));
        repeat (12) wait_source_frame(0);
        check(u_sink.tps1_starts == tps1_before && u_sink.link_on == 1'b0 && edp_tx_enable == 1'b0,
              "link came on in self-refresh");
        expect_register(REG_STATUS, 32'h7, 32'(STATE_PSR), "STATUS state after twenty frames of self-refresh");

        // Resume: TPS1, TPS2, then video equal to the model
        match_before = u_sink.match_count[0];
        bad_before = u_sink.frames_bad;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h0);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 200_000.0, 500.0, reached);
        check(reached, "no resume done after the gated self-refresh");
        check(u_sink.tps1_starts == tps1_before + 1 && u_sink.trainings == trained_before + 1,
              "resume without exactly one TPS1 and TPS2");
        check(u_sink.last_tps1_time > u_sink.last_off_time, "TPS1 before the link went off");
        check_landing(0, reference, "resume after the gated self-refresh");
        wait_frames(3, 100_000.0);
        check(u_sink.match_count[0] >= match_before + 4 && u_sink.frames_bad == bad_before,
              "frames after the gated self-refresh not equal to the model");
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[11], $sformatf("STATUS %08h after the resume", status));
        rx1_running = 1'b1;
    endtask

    // 17. Packets on the live input in self-refresh
    task automatic run_island_gap();
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] train;
        logic [11:0] pair_address [4];
        logic [31:0] pair_value [4];
        int sent_before;
        bit reached;

        run_duty(55.0);
        small_panel();
        panel_h_total = 112;
        set_source_timing(0, 112, 64, 16, 8);
        set_source_timing(1, 112, 64, 16, 8);
        line_nominal = line_length_of(rx0_period, 112);
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_source0.avi_enable = 1'b0;
        u_source1.avi_enable = 1'b0;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        msa_from_panel();
        wait_frames(2, 100_000.0);
        read_register(REG_PACKET_ERRORS, errors_before);

        // Self-refresh with input 0 live and no data island for twelve frames
        rx1_running = 1'b0;
        sink_expect(0, 0);
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached && edp_tx_enable == 1'b0, "self-refresh not reached with the link off");
        sent_before = u_source0.packets_sent;
        repeat (12) wait_source_frame(0);
        check(u_source0.packets_sent == sent_before, "a data island went out during the gap");

        // First packet after the gap, applied at once with the link off
        msa_now[4] = 32'h0031_4159;
        msa_now[5] = 32'h0000_8001;
        msa_now[6] = 32'h0000_4321;
        addresses = '{REG_MSA_MVID, REG_MSA_NVID, REG_MSA_MISC};
        values = '{msa_now[4], msa_now[5], msa_now[6]};
        send_config(0, 3, addresses, values, 0, 0);
        repeat (2) wait_source_frame(0);
        for (int k = 0; k < 3; k++) begin
            expect_register(addresses[k], 32'hFFFF_FFFF, values[k],
                            $sformatf("register %03h from the first packet after twelve frames without islands", addresses[k]));
        end

        // Two islands a line, the shortest control period apart, on two
        // lines in a row
        u_source0.island_split = 1;
        msa_now[0] = 32'h0030_0070;
        msa_now[1] = 32'h0007_0011;
        msa_now[2] = 32'h8002_0003;
        tps1_cycles = 130;
        tps2_cycles = 170;
        train = {16'(tps2_cycles), 16'(tps1_cycles)};
        pair_address = '{REG_MSA_H, REG_MSA_V, REG_MSA_SYNC, REG_LINK_TRAIN};
        pair_value = '{msa_now[0], msa_now[1], msa_now[2], train};
        wait_source_frame(0);
        for (int k = 0; k < 4; k++) send_write(0, pair_address[k], pair_value[k]);
        repeat (2) wait_source_frame(0);
        for (int k = 0; k < 4; k++) begin
            expect_register(pair_address[k], 32'hFFFF_FFFF, pair_value[k],
                            $sformatf("register %03h from back-to-back islands", pair_address[k]));
        end
        read_register(REG_PACKET_ERRORS, errors_after);
        check(errors_after[15:0] == errors_before[15:0],
              $sformatf("packets counted as dropped on the live input (PACKET_ERRORS %08h, %08h before)", errors_after, errors_before));
        u_source0.island_split = 0;

        // Resume with the new training times and attributes on the lanes
        u_sink.tps1_expected = link_clocks(tps1_cycles);
        u_sink.tps2_expected = link_clocks(tps2_cycles);
        sink_msa(1'b0);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_CONTROL, 32'h0);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 200_000.0, 500.0, reached);
        check(reached, "no resume done after the packets in self-refresh");
        wait_frames(3, 100_000.0);
        check(u_sink.last_match[0] && u_sink.msa_last_new, "frames or attributes after the resume not as written by the packets");
        rx1_running = 1'b1;
    endtask

    // Sequencer state changes, for debugging a run
    initial begin
        logic [31:0] status;
        logic [31:0] previous;
        previous = 32'hFFFF_FFFF;
        if ($test$plusargs("status_log")) begin
            wait (core_rst_n == 1'b1);
            forever begin
                #(1000);
                if (core_rst_n !== 1'b1) continue;
                read_register(REG_STATUS, status);
                if (status != previous) $display("status %0t: %08h (state %0d, input %0d, locked %0d, link %0d)",
                                                 $time, status, status[2:0], status[3], status[4], edp_tx_enable);
                previous = status;
            end
        end
    end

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
        if ($value$plusargs("rx_duty_pct=%f", period)) begin
            rx_duty_pct = period;
            rx_duty_given = 1'b1;
        end
        if ($value$plusargs("rx_launch_ns=%f", period)) begin
            u_source0.launch_ns = period;
            u_source1.launch_ns = period;
        end
        if ($test$plusargs("rx_launch_falling")) begin
            u_source0.launch_at_rise = 1'b0;
            u_source1.launch_at_rise = 1'b0;
        end
        u_host.half_period = core_period / 2.0;
        $display("kalij_bridge_tb: test %s, core_clk %0.3f ns, receive clock duty %0.1f%%, HDMI data %s",
                 test_name, core_period, rx_duty_pct,
                 u_source0.launch_at_rise ? $sformatf("%0.2f ns after the rising edge", u_source0.launch_ns) : "at the falling edge");

        case (test_name)
            "workload": run_workload();
            "switch": run_switch();
            "reset_rx": run_reset_rx();
            "reset_core": run_reset_core();
            "reset_link": run_reset_link();
            "switch_fail": run_switch_fail();
            "formats": run_formats();
            "packets": run_packets();
            "matrix_commit": run_matrix_commit();
            "fifo_link": run_fifo_link();
            "phase_range": run_phase_range();
            "requests": run_requests();
            "gate_writes": run_gate_writes();
            "gate_commit": run_gate_commit();
            "relock": run_relock();
            "link_gate": run_link_gate();
            "island_gap": run_island_gap();
            default: fail({"unknown test ", test_name});
        endcase

        #(1000);
        errors += u_sink.errors + u_host.errors;
        $display("%s: %0d frames checked, %0d sink errors, %0d sideband errors, %0d bench errors",
                 test_name, u_sink.frames, u_sink.errors, u_host.errors, errors - u_sink.errors - u_host.errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
        $finish;
    end

endmodule
