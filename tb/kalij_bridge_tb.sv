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

    localparam logic [11:0] REG_WINDOW = 12'h017;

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
    bit place_at_switch = 1'b0;

    task automatic bring_up(input int target);
        bring_up_to_switch(target);
        if (place_at_switch) place_for_switch(target);
        switch_to(target, 1);
        wait_frames(1, 200_000.0);
        $display("%s: streaming from %0.0f ns, panel frame start %0.2f source lines after the source's",
                 test_name, $realtime, panel_delay_lines(target));
    endtask

    // Bring-up up to the point where the switch to the target is written
    task automatic bring_up_to_switch(input int target);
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
    endtask

    // Switch and wait for its outcome
    logic [31:0] last_irq_status = 32'd0;

    task automatic switch_to(input int target, input bit must_succeed, input bit check_phase_hold = 1'b0);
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
    // Panel geometry, both sources' timing to match it and the nominal line
    // length at input 0's clock
    task automatic set_panel(input int width, input int height, input int h_total, input int v_total,
                             input int setpoint);
        panel_width = width;
        panel_height = height;
        panel_h_total = h_total;
        panel_v_total = v_total;
        setpoint_slots = setpoint;
        set_source_timing(0, h_total, width, v_total, height);
        set_source_timing(1, h_total, width, v_total, height);
        line_nominal = line_length_of(rx0_period, h_total);
    endtask

    task automatic small_panel();
        set_panel(64, 8, 80, 16, 80);
    endtask

    // Small panel with input 0 alone, two frames into streaming
    task automatic bring_up_input0();
        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);
    endtask

    // Self-refresh with the link off, and with the loop still locked if
    // asked
    task automatic enter_self_refresh(input bit locked);
        logic [31:0] lock_bit;
        bit reached;
        lock_bit = locked ? 32'h10 : 32'h0;
        sink_expect(0, 0);
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h7 | lock_bit, lock_bit | 32'(STATE_PSR), 100_000.0, 500.0, reached);
        check(reached && edp_tx_enable == 1'b0,
              $sformatf("self-refresh not reached%s with the link off", locked ? " locked" : ""));
    endtask

    // Whole frames of input 0 on the lanes
    task automatic expect_whole_frames(input string after);
        sink_expect(1, 0);
        wait_frames(3, 100_000.0);
        check(u_sink.last_match[0], $sformatf("frames after %s not whole", after));
    endtask

    task automatic expect_stream_after_core_reset();
        logic [31:0] status;
        expect_whole_frames("the core reset");
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[3] == 1'b0 && status[4] && status[7],
              $sformatf("STATUS %08h after the core reset, expected normal, input 0, locked and streaming", status));
    endtask

    // Workload panel, both sources and the reference
    task automatic set_up_workload(input int setpoint);
        rx0_period = 14.897;
        rx1_period = 14.897;
        wide_fraction = 0.02;
        narrow_fraction = 0.005;
        set_panel(2560, 4, 2720, 6, setpoint);
        load_source(0, 0, "workload_2560x4");
        load_source(1, 0, "workload_2560x4");
        load_reference(0, "workload_2560x4");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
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

        set_up_workload(1088);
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

        // Input 1 is not shown, so its window closes in every line, and it
        // must still measure its frames
        expect_register(REG_SOURCE1_H, 32'h3FFF_3FFF, {2'd0, 14'd2560, 2'd0, 14'd2720}, "SOURCE1_H with input 1 not shown");
        expect_register(REG_SOURCE1_V, 32'h0FFF_0FFF, {4'd0, 12'd4, 4'd0, 12'd6}, "SOURCE1_V with input 1 not shown");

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

        // Both sources kept their timing since reset, input 0 through the
        // idle window and input 1 until its clock stopped, so no line window
        // may have missed
        expect_register(REG_WINDOW, 32'h0003_FFFF, 32'h0, "WINDOW after the idle window");

        // Resume with input 0 stopped too. Link resume then holds the idle
        // pattern for up to three panel frames, long enough for two blanking
        // sequences. Input 0 stops in the closed part of line 1.
        wait_source_line(0, 1);
        wait (u_source0.x >= 1200);
        rx0_running = 1'b0;
        idle_count = u_sink.idle_bs_count;
        write_register(REG_CONTROL, 32'h0);
        wait (u_sink.idle_bs_count >= idle_count + 2 || $realtime > idle_start + 800_000.0);
        check(u_sink.idle_bs_count >= idle_count + 2, "fewer than two idle blanking sequences in link resume");

        // Input 0 restarts with its pixel path on, so its window opens at
        // once in the middle of the closed line. The line must still measure
        // in full, as must the next one.
        rx0_running = 1'b1;
        wait_source_line(0, 3);
        wait_core_cycles(20);
        expect_register(REG_WINDOW, 32'h0003_FFFF, 32'h0, "WINDOW after input 0 restarted in link resume");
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

        // Both streams start a few characters into the PHY's words, so the
        // guard bands and the ends of active video fall in other positions
        // of a receive clock than with the other runs
        u_source0.skew = '{3, 3, 3};
        u_source1.skew = '{2, 2, 2};

        // Input 0's first control token after a line then lies in lane 3.
        // Channel 2 or channel 1 carries a data character there, so only
        // the vote of the other two ends the line.
        u_source0.control_fault = 1'b1;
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
                expect_register(REG_PACKET_ERRORS, 32'h00FF_0000, 32'h0, "FIFO overflows while input 1 was shown");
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

        check_large_phase(0);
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

    // Phase error after the next frame start of the shown input, and when
    // the design sampled the panel for it
    task automatic sample_phase(input int source, output longint error, output realtime sample_time);
        logic [31:0] data;
        wait_source_frame(source);
        #(600);
        read_register(REG_PHASE_ERROR, data);
        error = longint'($signed(data[23:0]));
        if (source == 0) sample_time = u_source0.frame_time + 8.5 * rx0_period + 4.0 * core_period;
        else sample_time = u_source1.frame_time + 8.5 * rx1_period + 4.0 * core_period;
    endtask

    // Phase error at a panel position above 2^19 slots. A panel of 4,000
    // lines (by default) runs with two-slot lines of just over two cycles
    // until line 2,800. The line is then slowed to 4,096 cycles and widened
    // to 4,095 slots, so the next frame start of the input falls near slot
    // 2800 x 4095 without 11 ms of simulated time. Samples taken on two-slot
    // lines stay below 8,000 slots and give the panel position.
    task automatic check_large_phase(input int source = 0, input int lines = 4000, input int target_line = 2800);
        realtime sample_time;
        realtime widen_time;
        longint position;
        longint line;
        longint expected;
        longint error;
        int cycles;

        write_register(REG_PANEL_V, {4'd0, 12'(lines), 4'd0, 12'd8});
        write_register(REG_PANEL_H, {4'd0, 12'd2, 4'd0, 12'd1});
        write_register(REG_LINE_NOMINAL, 32'h0002_0001);
        write_register(REG_SETPOINT, 32'h0);
        write_register(REG_TRIM_RANGE, 32'h0);
        commit_now();

        // A switch restarts the lock loop at the nominal line length
        write_register(REG_SWITCH, 32'(source));
        wait_source_frame(source);
        sample_phase(source, error, sample_time);
        position = (error + 2 * lines) % (2 * lines);
        cycles = int'(($realtime - sample_time) / core_period);
        wait_core_cycles(int'(((2 * target_line - position - cycles) % (2 * lines) + 2 * lines) % (2 * lines)));
        write_register(REG_LINE_NOMINAL, 32'h1000_0000);
        commit_now();
        write_register(REG_SWITCH, 32'(source));

        sample_phase(source, error, sample_time);
        line = ((error + 2 * lines) % (2 * lines)) / 2;
        write_register(REG_PANEL_H, {4'd0, 12'd4095, 4'd0, 12'd1});
        commit_now();
        widen_time = $realtime;
        sample_phase(source, error, sample_time);
        expected = wrap_error(line * 4095 + longint'((sample_time - widen_time) / core_period * 4095.0 / 4096.0),
                              longint'(lines) * 4095);
        $display("%s: phase error %0d of input %0d at panel line %0d, expected %0d", test_name, error, source, line, expected);
        check(line > target_line - 300 && line < target_line + 300 && error > expected - 8190 && error < expected + 8190,
              $sformatf("phase error %0d of input %0d at panel line %0d of 4,095-slot lines, expected %0d",
                        error, source, line, expected));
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
        switch_to(1, 0, 1'b1);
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
        switch_to(1, 0, 1'b1);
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
        realtime fourth_start;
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

        // Resume with the shown input's clock stopped. Link resume waits for
        // it until its fourth panel frame start at the latest, and the video
        // that follows must still be well formed.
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
        $display("fifo_link: normal %0.0f ns after the resume request, third and fourth panel frame starts expected after %0.0f and %0.0f ns",
                 $realtime - resume_time, third_start - resume_time, third_start + frame_ns - resume_time);
        check($realtime >= third_start - 1000.0,
              $sformatf("video %0.0f ns after a resume with the shown source stopped, before the third panel frame start at %0.0f ns",
                        $realtime - resume_time, third_start - resume_time));

        // The fourth panel frame start of link resume is the latest for
        // video. The status poll lags by up to 160 ns, and the locked panel
        // may sit a line off its set point.
        fourth_start = third_start + frame_ns;
        check($realtime <= fourth_start + 500.0,
              $sformatf("video %0.0f ns after a resume with the shown source stopped, after the fourth panel frame start at %0.0f ns",
                        $realtime - resume_time, fourth_start - resume_time));
        check(u_sink.trainings == trained_before + 1, "no training on resume");
        wait_frames(3, 100_000.0);
        rx0_running = 1'b1;
    endtask

    // Next panel frame start of a panel locked to input 0, placed as in
    // fifo_link
    function automatic realtime next_panel_start(input realtime after);
        realtime start;
        start = u_source0.frame_time + 8.5 * rx0_period + 4.0 * core_period
                + setpoint_slots * source_line_ns(0) / 20.0;
        while (start <= after) start += panel_frame_ns();
        return start;
    endfunction

    // Link reset alone for six link clocks, with the lanes and
    // edp_tx_enable read at every clock after the first
    task automatic pulse_link_reset(input string where);
        int dirty;
        dirty = 0;
        @(negedge link_clk);
        link_rst_n = 1'b0;
        repeat (6) begin
            @(negedge link_clk);
            if ({edp_lane0_data, edp_lane1_data, edp_lane2_data, edp_lane3_data} !== 160'd0 || edp_tx_enable !== 1'b0)
                dirty++;
        end
        link_rst_n = 1'b1;
        check(dirty == 0, $sformatf("lanes or edp_tx_enable not zero in %0d of 6 clocks of the link reset %s", dirty, where));
    endtask

    // After a link reset in self-refresh: state kept, link off, link trained
    // cleared and the reset seen, with nothing else raised
    task automatic expect_reset_in_self_refresh(input string where);
        logic [31:0] status;
        logic [31:0] irq_status;
        wait_core_cycles(20);
        read_register(REG_STATUS, status);
        read_register(REG_IRQ_STATUS, irq_status);
        check(status[2:0] == 3'(STATE_PSR) && status[7] == 1'b0 && status[11] == 1'b0,
              $sformatf("STATUS %08h after the link reset %s, expected self-refresh, not streaming, not trained", status, where));
        check(irq_status[7:0] == 8'h10,
              $sformatf("IRQ_STATUS %08h after the link reset %s, expected link reset seen alone", irq_status, where));
        write_register(REG_IRQ_STATUS, 32'hFF);
    endtask

    // 22. Link reset alone in self-refresh, then a resume
    task automatic run_reset_link_psr();
        logic [31:0] status;
        logic [31:0] irq_status;
        realtime start;
        realtime requested;
        realtime resumed;
        int tps1_before;
        int trained_before;
        int frames_before;
        int match_before;
        int bad_before;
        int sink_errors_before;
        bit reached;

        bring_up_input0();
        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);
        tps1_before = u_sink.tps1_starts;
        trained_before = u_sink.trainings;

        // The stream stops at the panel frame start after entry
        wait_source_frame(0);
        wait_source_frame(0);
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_PSR) && status[11],
              $sformatf("STATUS %08h in self-refresh before the link reset, expected link trained", status));

        // Half a frame from the panel frame starts
        start = next_panel_start($realtime) + panel_frame_ns() / 2.0;
        #(start - $realtime);
        $display("reset_link_psr %0t: link reset half a frame after a panel frame start", $time);
        pulse_link_reset("between panel frames");
        expect_reset_in_self_refresh("between panel frames");

        // Across a panel frame start, where the mode is loaded again
        start = next_panel_start($realtime + 1000.0) - 3.0 * link_period;
        #(start - $realtime);
        $display("reset_link_psr %0t: link reset from 3 link clocks before the panel frame start expected at %0.0f ns",
                 $time, start + 3.0 * link_period);
        pulse_link_reset("at a panel frame start");
        expect_reset_in_self_refresh("at a panel frame start");

        wait_source_frame(0);
        wait_source_frame(0);
        check(u_sink.tps1_starts == tps1_before && edp_tx_enable == 1'b0,
              "link came on in self-refresh after the link resets");
        expect_register(REG_STATUS, 32'h0000_0887, 32'(STATE_PSR), "STATUS two frames after the link resets");

        // Resume: TPS1, TPS2, then the new stream from its first frame, with
        // nothing from before the resets
        frames_before = u_sink.frames;
        match_before = u_sink.match_count[0];
        bad_before = u_sink.frames_bad;
        sink_errors_before = u_sink.errors;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h0);
        requested = $realtime;
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 50_000.0, 200.0, reached);
        resumed = $realtime;
        check(reached, "no resume done after the link resets in self-refresh");
        check(u_sink.tps1_starts == tps1_before + 1 && u_sink.trainings == trained_before + 1,
              $sformatf("%0d TPS1 and %0d trainings on the resume, expected one each",
                        u_sink.tps1_starts - tps1_before, u_sink.trainings - trained_before));
        while (u_sink.frames == frames_before && $realtime < resumed + 2.0 * panel_frame_ns()) #(100);
        check(u_sink.frames > frames_before && u_sink.last_match[0],
              $sformatf("first frame after the resume %s", u_sink.frames > frames_before ? "differs from the source" : "missing"));
        $display("reset_link_psr: resume done seen %0.0f ns after CONTROL 0, first frame %0.0f ns from it",
                 resumed - requested, u_sink.frame_start_time - resumed);
        check(u_sink.frame_start_time > resumed - 1000.0 && u_sink.frame_start_time < resumed + 1000.0,
              $sformatf("first whole frame starts %0.0f ns from resume done, expected the frame that video starts with",
                        u_sink.frame_start_time - resumed));
        wait_frames(3, 100_000.0);
        check(u_sink.frames - frames_before == u_sink.match_count[0] - match_before && u_sink.frames_bad == bad_before,
              $sformatf("%0d of %0d frames after the resume equal the source",
                        u_sink.match_count[0] - match_before, u_sink.frames - frames_before));
        check(u_sink.errors == sink_errors_before,
              $sformatf("%0d sink errors after the resume", u_sink.errors - sink_errors_before));
        read_register(REG_STATUS, status);
        read_register(REG_IRQ_STATUS, irq_status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7] && status[11],
              $sformatf("STATUS %08h after the resume, expected normal, locked, streaming and trained", status));
        check(irq_status[7:0] == 8'h20,
              $sformatf("IRQ_STATUS %08h after the resume, expected resume done alone", irq_status));
    endtask

    // 25. Link resume from self-refresh with a TPS1 time of 2^15 core
    // cycles. The run ends about 5 us into TPS1, long before its 328 us.
    task automatic run_train_long();
        logic [31:0] status;
        int tps1_before;
        int trained_before;
        realtime started;

        bring_up_input0();
        enter_self_refresh(1'b1);
        tps1_cycles = 32'h8000;
        write_register(REG_LINK_TRAIN, {16'(tps2_cycles), 16'(tps1_cycles)});
        commit_now();
        u_sink.tps1_expected = link_clocks(tps1_cycles);
        tps1_before = u_sink.tps1_starts;
        trained_before = u_sink.trainings;

        write_register(REG_CONTROL, 32'h0);
        started = $realtime;
        while (u_sink.tps1_starts == tps1_before && $realtime < started + 2.0 * panel_frame_ns()) #(20);
        check(u_sink.tps1_starts == tps1_before + 1, "no TPS1 within two panel frames of the resume request");

        started = $realtime;
        wait_core_cycles(500);
        read_register(REG_STATUS, status);
        $display("train_long: %0d link clocks of TPS1 %0.0f ns after it started, %0d trainings",
                 u_sink.tps1_clocks, $realtime - started, u_sink.trainings - trained_before);
        check(u_sink.training == u_sink.IN_TPS1 && u_sink.trainings == trained_before && edp_tx_enable,
              $sformatf("TPS1 of 32,768 core cycles ended within 500 (%0d link clocks of it seen)", u_sink.tps1_clocks));
        check(status[2:0] == 3'(STATE_RESUME) && status[7] == 1'b0,
              $sformatf("STATUS %08h 500 core cycles into TPS1, expected link resume and not streaming", status));
    endtask

    // Hold the target's clock before the switch so that its next frame start
    // lands on the set point. The last sample and the line length that it
    // gave tell where the panel is. While the clock stands, the panel runs on
    // at that length, and after the switch it runs at the nominal length,
    // which matches the source, so the phase stays as placed until that frame
    // start.
    task automatic place_for_switch(input int target);
        logic [31:0] phase;
        logic [31:0] length;
        real error;
        real slot_ns;
        int frame;
        int hold;

        if ($realtime < source_frame_time(target) + 1000.0) #(1000);
        read_register(REG_PHASE_ERROR, phase);
        read_register(REG_LINE_LENGTH, length);
        frame = panel_v_total * line_slots();
        error = real'($signed(phase[23:0])) + ($realtime - source_frame_time(target) - 300.0) / core_period
                * line_slots() * (65536.0 / real'(length) - 65536.0 / real'(line_nominal));
        hold = ((-int'(error)) % frame + frame) % frame;
        if (error > -3.0 && error < 3.0) hold = 0;
        slot_ns = real'(length) / 65536.0 / line_slots() * core_period;
        $display("%s: phase error %0d slots at line length %08h, %0.1f now, input %0d held for %0d panel slots",
                 test_name, $signed(phase[23:0]), length, error, target, hold);

        if (target == 0) rx0_running = 1'b0;
        else rx1_running = 1'b0;
        #(hold * slot_ns);
        if (target == 0) rx0_running = 1'b1;
        else rx1_running = 1'b1;
    endtask

    // Panel of 256 active lines in 258, so that bit 8 of the active line
    // count, and of Vheight, is set. Lines of 32 active pixels in 48 keep the
    // frame to 46 us. The source is placed on the set point before the switch.
    task automatic run_tall_panel();
        logic [31:0] status;
        logic [31:0] packet_errors;
        logic [31:0] irq_status;

        set_panel(32, 256, 48, 258, 48);
        load_source(0, 0, "rgb_32x256");
        load_reference(0, "rgb_32x256");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        check_reset_switch = 1'b1;
        place_at_switch = 1'b1;
        bring_up(0);

        // A second whole frame and its attributes in the next line
        wait_frames(1, 100_000.0);
        #(2 * source_line_ns(0));
        read_register(REG_STATUS, status);
        read_register(REG_PACKET_ERRORS, packet_errors);
        read_register(REG_IRQ_STATUS, irq_status);
        $display("tall_panel: %0d frames as rgb_32x256, %0d main stream attributes as programmed, STATUS %08h, PACKET_ERRORS %08h",
                 u_sink.match_count[0], u_sink.msa_new_count, status, packet_errors);
        check(u_sink.match_count[0] >= 2 && u_sink.last_match[0], "fewer than two whole frames of 256 lines on the lanes");
        check(u_sink.msa_new_count >= 2,
              $sformatf("%0d main stream attributes with MSA_SIZE %08h after two frames, expected 2",
                        u_sink.msa_new_count, panel_msa(3)));
        check(status[2:0] == 3'(STATE_NORMAL) && status[3] == 1'b0 && status[4] && status[7],
              $sformatf("STATUS %08h on the tall panel, expected normal, input 0, locked and streaming", status));
        check(fifo_counts(packet_errors) == 32'd0 && irq_status[IRQ_OVERFLOW] == 1'b0 && irq_status[IRQ_UNDERFLOW] == 1'b0,
              $sformatf("FIFO errors on the tall panel (PACKET_ERRORS %08h, IRQ_STATUS %08h)", packet_errors, irq_status));
    endtask

    // Phase error of input 1 near slot 11.5 million. The frame of 3,850
    // lines of 4,095 slots has bit 16 clear, and the sample falls near line
    // 2,808, where the position has it set, so the subtraction of the frame
    // needs the carry out of bit 16 of its carry-save row.
    task automatic run_large_phase_input1();
        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(1, 100_000.0);
        core_reset_link_off();
        check_large_phase(1, 3850, 2801);
    endtask

    // A core reset leaves the link off, so later commits are copied at once
    task automatic core_reset_link_off();
        sink_expect(0, 0);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #300;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        #(20_000);
    endtask

    // Loop at the lower edge of the wide window. The nominal length is set
    // about 4,300 LSBs above the source's and the wide range to 1 (256
    // LSBs), so the error drifts down by about two slots every three frames
    // through zero. With a proportional shift of 6 and an integral shift of
    // 0 the estimate walks down from near the upper edge, and the line
    // length passes within 128 LSBs above the lower edge on its way. The
    // nominal length is 96 modulo 128, so the lower edge and the estimate
    // just above it both have bit 6 set, as an odd error gives the
    // proportional term.
    task automatic run_lock_low_edge();
        localparam int FRAMES = 32;
        logic [31:0] data;
        logic [31:0] nominal;
        longint low;
        longint high;
        longint estimate;
        longint proportional;
        longint line_length;
        longint error;
        realtime sample_time;
        int frame_slots;
        int near_edge;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(1, 100_000.0);
        core_reset_link_off();

        // The core reset returned the panel registers to their reset values
        program_panel();
        nominal = ((line_nominal + 32'd4300) & ~32'h7F) | 32'h60;
        low = longint'(nominal) - 256;
        high = longint'(nominal) + 256;
        write_register(REG_LINE_NOMINAL, nominal);
        write_register(REG_LOCK, 32'h00FF_0006);
        write_register(REG_TRIM_RANGE, 32'h0001_0001);
        commit_now();

        // Set point such that the error starts near +12 slots
        sample_phase(0, error, sample_time);
        sample_phase(0, error, sample_time);
        frame_slots = panel_v_total * panel_h_total / 4;
        write_register(REG_SETPOINT, 32'(((setpoint_slots + 12 - int'(error)) % frame_slots + frame_slots) % frame_slots));
        commit_now();
        sample_phase(0, error, sample_time);

        // A switch restarts the loop between two samples
        write_register(REG_SWITCH, 32'h0);
        wait_core_cycles(20);
        read_register(REG_LINE_LENGTH, data);
        check(data == nominal, $sformatf("LINE_LENGTH %08h after the restart, expected the nominal %08h", data, nominal));

        estimate = longint'(nominal);
        near_edge = 0;
        for (int frame = 0; frame < FRAMES; frame++) begin
            sample_phase(0, error, sample_time);
            read_register(REG_LINE_LENGTH, data);
            proportional = error * 64;
            if (estimate + proportional >= low && estimate + proportional <= high) begin
                estimate = estimate + error;
                if (estimate < low) estimate = low;
                if (estimate > high) estimate = high;
            end
            line_length = estimate + proportional;
            if (line_length < low) line_length = low;
            if (line_length > high) line_length = high;
            if (line_length > low && line_length < low + 128) near_edge++;
            $display("lock_low_edge: error %0d, estimate %0d and line length %0d above the lower edge, read %0d",
                     error, estimate - low, line_length - low, longint'(data) - low);
            check(longint'(data) == line_length,
                  $sformatf("LINE_LENGTH %08h after an error of %0d slots, expected %08h (%0d above the lower edge)",
                            data, error, 32'(line_length), line_length - low));
        end
        check(near_edge > 0, "the line length never came within 128 LSBs above the lower edge");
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
        rx1_running = 1'b0;
        enter_self_refresh(1'b0);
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
        // panel's nominal length, and the commit restarts it on the new one
        expect_all(addresses, values, "panel written in the first cycles after a core reset");
        expect_register(REG_CONTROL, 32'h1, 32'h0, "CONTROL after the core reset");

        // The switch to input 0 that follows a core reset resumes whole
        wait_register(REG_IRQ_STATUS, 32'h1, 32'h1, 600_000.0, 1000.0, reached);
        read_register(REG_STATUS, status);
        check(reached, $sformatf("no switch done after the core reset (STATUS %08h)", status));
        expect_stream_after_core_reset();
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

    // Read branch

    // Next time, at least `ahead` from now, at which the panel reaches slot
    // 0 of a line, from input 0's last sample and the line length
    task automatic predict_panel_line(input int line, input realtime ahead, output realtime when);
        logic [31:0] phase;
        logic [31:0] length;
        longint frame_slots;
        longint position;
        longint slots_to_go;
        real slot_ns;
        realtime sample_time;
        int count;

        do begin
            if ($realtime - source_frame_time(0) < 600.0) #(600.0 - ($realtime - source_frame_time(0)));
            count = source_frame_count(0);
            read_register(REG_PHASE_ERROR, phase);
            read_register(REG_LINE_LENGTH, length);
        end while (count != source_frame_count(0));
        sample_time = source_frame_time(0) + 9.0 * rx0_period + 4.0 * core_period;
        frame_slots = longint'(panel_v_total) * line_slots();
        position = ((longint'($signed(phase[23:0])) - setpoint_slots) % frame_slots + frame_slots) % frame_slots;
        slot_ns = real'(length) / 65536.0 * core_period / real'(line_slots());
        slots_to_go = ((longint'(line) * line_slots() - position) % frame_slots + frame_slots) % frame_slots;
        when = sample_time + real'(slots_to_go) * slot_ns;
        while (when < $realtime + ahead) when += real'(frame_slots) * slot_ns;
    endtask

    // CONTROL written so that it is transferred at the edge nearest to a
    // given number of core cycles from a point
    task automatic control_at(input logic [31:0] value, input realtime point, input int offset, output realtime moment);
        realtime start;
        start = point + offset * core_period - 10.0;
        check(start > $realtime, $sformatf("CONTROL %0d at %0d cycles from %0.0f ns already passed", value, offset, point));
        if (start > $realtime) #(start - $realtime);
        write_register(REG_CONTROL, value);
        moment = $realtime;
    endtask

    // Where a CONTROL write goes: a line of the panel frame and core cycles
    // from its slot 0. An exit counts frames from the frame start at which
    // the stream stops.
    typedef struct packed {
        int line;
        int offset;
        int frames;
    } read_point_t;

    int read_rounds = 0;
    realtime read_lane_delay = 0.0;

    // Delay from a frame start of input 0 to the panel's frame on the lanes,
    // within one frame
    task automatic measure_lane_delay();
        real lines;
        lines = panel_delay_lines(0);
        while (lines < 0.0) lines += panel_v_total;
        while (lines >= panel_v_total) lines -= panel_v_total;
        read_lane_delay = lines * source_line_ns(0);
    endtask

    // One return from self-refresh. CONTROL 1 at the entry point, CONTROL 0
    // at the exit point, then the first frame after the return must equal
    // the source, land within a line and leave the sink's checks clean.
    task automatic read_round(input read_point_t entry, input read_point_t exit, input string name);
        realtime point;
        realtime moment;
        realtime stop;
        realtime psr_seen;
        realtime idle_start;
        realtime source_start;
        logic [31:0] status;
        logic [31:0] phase;
        int sink_errors;
        int frames_before;
        int matches_before;
        int bad_before;
        bit reached;

        read_rounds++;
        write_register(REG_IRQ_STATUS, 32'hFF);
        sink_errors = u_sink.errors;
        bad_before = u_sink.frames_bad;

        // Entry
        predict_panel_line(entry.line, 300.0, point);
        control_at(32'h1, point, entry.offset, moment);
        wait_register(REG_STATUS, 32'h7, 32'(STATE_PSR), 4.0 * panel_frame_ns(), 100.0, reached);
        psr_seen = $realtime;
        check(reached, $sformatf("%s: self-refresh not reached after CONTROL 1", name));

        // The stream stops at the first panel frame start in self-refresh
        predict_panel_line(0, 0.0, stop);
        while (stop < psr_seen - 150.0) stop += panel_frame_ns();
        if (exit.line == 0 && exit.frames == 0) point = stop;
        else begin
            predict_panel_line(exit.line, 0.0, point);
            while (point < stop + exit.frames * panel_frame_ns() - 0.5 * panel_frame_ns()) point += panel_frame_ns();
        end

        // Exit
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        frames_before = u_sink.frames;
        matches_before = u_sink.match_count[0];
        control_at(32'h0, point, exit.offset, moment);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 4.0 * panel_frame_ns(), 200.0, reached);
        check(reached, $sformatf("%s: no resume done after CONTROL 0", name));
        wait_frames(1, 3.0 * panel_frame_ns());

        // The first frame of the return
        idle_start = u_sink.last_tps1_time + (u_sink.last_tps1_clocks + u_sink.last_tps2_clocks) * link_period;
        $display("%s: %s, CONTROL 1 at line %0d %0d cycles, CONTROL 0 %0.1f cycles from the predicted line %0d slot 0, first frame %0.0f ns after the idle pattern began",
                 test_name, name, entry.line, entry.offset, (moment + 10.0 - point) / core_period, exit.line,
                 u_sink.frame_start_time - idle_start);
        check(u_sink.frames == frames_before + 1 && u_sink.match_count[0] == matches_before + 1
              && u_sink.frames_bad == bad_before,
              $sformatf("%s: first frame after the return not equal to the source (%0d frames, %0d equal, %0d bad)",
                        name, u_sink.frames - frames_before, u_sink.match_count[0] - matches_before,
                        u_sink.frames_bad - bad_before));
        check(u_sink.errors == sink_errors, $sformatf("%s: %0d sink errors on the lanes", name, u_sink.errors - sink_errors));

        // Video starts at the first panel frame start after a frame start
        // of input 0 in link resume, and the stream must already run there.
        // The source's first frame start after the idle pattern began gives
        // the latest such start, and the delay from it to the lanes is the
        // one measured at bring-up.
        source_start = source_frame_time(0);
        while (source_start - source_frame_ns(0) >= idle_start) source_start -= source_frame_ns(0);
        check(u_sink.frame_start_time < source_start + read_lane_delay + source_line_ns(0),
              $sformatf("%s: first frame on the lanes %0.0f ns after the source frame start that follows the idle pattern, expected %0.0f ns",
                        name, u_sink.frame_start_time - source_start, read_lane_delay));
        read_register(REG_PHASE_ERROR, phase);
        check($signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
              $sformatf("%s: PHASE_ERROR %0d slots after the return, expected within a line", name, $signed(phase[23:0])));
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7],
              $sformatf("%s: STATUS %08h after the return, expected normal, locked and streaming", name, status));
    endtask

    // Training this short ends well inside the four lines by which the
    // source's frame start leads the panel's, so an exit before the
    // source's frame start streams video from the next panel frame start,
    // and the read side's first frame after the gate opens is on the lanes
    localparam int READ_TRAIN_CYCLES = 16;

    localparam read_point_t READ_ENTRIES [9] = '{
        '{3, 0, 0}, '{7, 5, 0}, '{12, 0, 0}, '{8, -1, 0}, '{8, 0, 0}, '{8, 1, 0},
        '{0, -2, 0}, '{0, 0, 0}, '{0, 2, 0}};

    // 22. Returns from self-refresh with the exit in an active line, the
    // last active line, vertical blank and across the frame start at which
    // the stream stops
    localparam int READ_STOP_OFFSETS [9] = '{-4, -2, -1, 0, 1, 2, 3, 5, 8};

    task automatic run_read_frame();
        read_point_t exits [$];
        tps1_cycles = READ_TRAIN_CYCLES;
        tps2_cycles = READ_TRAIN_CYCLES;
        bring_up_input0();
        measure_lane_delay();
        exits.push_back('{3, 0, 0});
        exits.push_back('{7, 5, 0});
        exits.push_back('{12, 0, 0});
        foreach (READ_STOP_OFFSETS[i]) exits.push_back('{0, READ_STOP_OFFSETS[i], 0});
        foreach (exits[i]) begin
            string name;
            if (exits[i].line == 0) name = $sformatf("exit %0d cycles from the stopping frame start", exits[i].offset);
            else name = $sformatf("exit at line %0d %0d cycles", exits[i].line, exits[i].offset);
            read_round(READ_ENTRIES[i % 9], exits[i], name);
        end
        $display("%s: %0d returns", test_name, read_rounds);
    endtask

    // 23. Returns with the read gate closed, the exit swept across the next
    // frame start, where the gate's settle count decides which frame
    // streams first
    localparam int READ_SETTLE_OFFSETS [10] = '{-10, -6, -4, -3, -2, -1, 0, 1, 2, 4};

    task automatic run_read_settle();
        tps1_cycles = READ_TRAIN_CYCLES;
        tps2_cycles = READ_TRAIN_CYCLES;
        bring_up_input0();
        measure_lane_delay();
        foreach (READ_SETTLE_OFFSETS[i]) begin
            read_round(READ_ENTRIES[(i * 4) % 9], '{0, READ_SETTLE_OFFSETS[i], 1},
                       $sformatf("exit %0d cycles from the frame start after the stop", READ_SETTLE_OFFSETS[i]));
        end
        $display("%s: %0d returns", test_name, read_rounds);
    endtask

    // 24. Core reset with the read gate closed, a read in the first cycle
    // after it, then the panel, the switch out of reset and a whole stream
    task automatic run_read_reset();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        logic [31:0] status;
        logic [31:0] phase;
        longint release_cycle;
        bit reached;

        bring_up_input0();
        enter_self_refresh(1'b1);
        repeat (2) wait_source_frame(0);
        wait_source_line(0, 3);

        @(negedge core_clk);
        core_rst_n = 1'b0;
        #300;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_cycle = u_host.cycle;
        u_host.read(REG_STATUS, status);
        $display("%s: read transferred %0d edges after the core reset", test_name, u_host.last_transfer - release_cycle);
        check(u_host.last_transfer - release_cycle <= 4,
              $sformatf("a read in the first cycle after the core reset waited %0d edges", u_host.last_transfer - release_cycle));
        check((status & 32'h0000_0F9F) == 32'(STATE_SOURCE),
              $sformatf("STATUS %08h in the first cycle after the core reset, expected source change to input 0, link off", status));

        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        panel_writes(addresses, values);
        addresses.push_back(REG_COMMIT);
        values.push_back(32'h1);
        burst(addresses, values, "panel registers and COMMIT after a core reset");
        wait_register(REG_COMMIT, 32'h1, 32'h0, 10_000.0, 100.0, reached);
        check(reached, "commit after the core reset not copied at once with the link off");

        wait_register(REG_IRQ_STATUS, 32'h1, 32'h1, 600_000.0, 1000.0, reached);
        read_register(REG_STATUS, status);
        check(reached, $sformatf("no switch done after the core reset (STATUS %08h)", status));
        expect_stream_after_core_reset();
        read_register(REG_PHASE_ERROR, phase);
        check($signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
              $sformatf("PHASE_ERROR %0d slots after the core reset, expected within a line", $signed(phase[23:0])));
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
        set_panel(64, 8, 112, 16, 80);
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
        enter_self_refresh(1'b0);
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

    // Restart probe. A probe bound in from outside the sign-off testbench
    // sets these, so the sign-off runs never read the design's insides.
    bit restart_probe = 1'b0;
    int restart_both = 0;
    longint switch_restart_cycle = 0;
    longint nominal_loaded_cycle = 0;

    // Line length a given fraction away from the source's
    function automatic logic [31:0] nominal_scaled(input real factor);
        return q16((panel_h_total / 4) * rx0_period / core_period * factor);
    endfunction

    // Read LINE_LENGTH, STATUS and PHASE_ERROR right after a copy. No
    // sample of input 0 may fall between the first frame count and the
    // reads, or the loop may have moved since the copy.
    task automatic read_after_copy(input int count_before, input string name,
                                   output logic [31:0] length, output logic [31:0] status, output logic [31:0] phase);
        read_register(REG_LINE_LENGTH, length);
        read_register(REG_STATUS, status);
        read_register(REG_PHASE_ERROR, phase);
        check(source_frame_count(0) == count_before && source_frame_time(0) < $realtime - 1000.0,
              $sformatf("%s: a frame start of input 0 came between the copy and the reads, so they cannot be judged", name));
    endtask

    // After a restart on a new nominal length: LINE_LENGTH holds it, LOCK
    // is low and PHASE_ERROR keeps the last sample. LOCK must then return
    // after lock_frames samples, with the sequencer state unchanged and no
    // switch or failure raised.
    task automatic expect_nominal_restart(input logic [31:0] nominal, input int state, input int count_before,
                                          input logic [31:0] phase_before, input string name);
        logic [31:0] length;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] irq_status;
        realtime limit;
        int frames_seen;

        read_after_copy(count_before, name, length, status, phase);
        check(length == nominal, $sformatf("%s: LINE_LENGTH %08h after the copy, expected the new nominal %08h", name, length, nominal));
        check(!status[4], $sformatf("%s: STATUS %08h after the copy, expected LOCK low", name, status));
        check(phase[23:0] == phase_before[23:0],
              $sformatf("%s: PHASE_ERROR %0d slots after the copy, %0d before it", name,
                        $signed(phase[23:0]), $signed(phase_before[23:0])));

        frames_seen = -1;
        limit = $realtime + 200_000.0;
        while ($realtime < limit) begin
            read_register(REG_STATUS, status);
            if (status[2:0] != 3'(state)) begin
                fail($sformatf("%s: STATUS %08h while the loop relocks, expected state %0d", name, status, state));
                break;
            end
            if (status[4]) begin
                frames_seen = source_frame_count(0) - count_before;
                break;
            end
            #(200);
        end
        $display("%s: %s, PHASE_ERROR %0d slots at the restart, LOCK back after %0d frames of input 0",
                 test_name, name, $signed(phase_before[23:0]), frames_seen);
        check(frames_seen >= lock_frames - 1 && frames_seen <= lock_frames + 2,
              $sformatf("%s: LOCK back after %0d frames of input 0, expected %0d", name, frames_seen, lock_frames));
        read_register(REG_IRQ_STATUS, irq_status);
        check(irq_status[3:0] == 4'd0,
              $sformatf("%s: IRQ_STATUS %08h, a switch or failure started on the new nominal length", name, irq_status));
        read_register(REG_PHASE_ERROR, phase);
        check($signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
              $sformatf("%s: PHASE_ERROR %0d slots after the relock, expected within a line", name, $signed(phase[23:0])));
    endtask

    // A commit without LINE_LENGTH_NOMINAL leaves the loop alone
    task automatic expect_no_restart(input logic [31:0] length_before, input logic [31:0] phase_before,
                                     input int count_before, input string name);
        logic [31:0] length;
        logic [31:0] status;
        logic [31:0] phase;
        read_after_copy(count_before, name, length, status, phase);
        check(status[4] && status[2:0] == 3'(STATE_NORMAL),
              $sformatf("%s: STATUS %08h after the copy, expected normal and locked", name, status));
        check(length == length_before, $sformatf("%s: LINE_LENGTH %08h after the copy, %08h before it", name, length, length_before));
        check(phase[23:0] == phase_before[23:0],
              $sformatf("%s: PHASE_ERROR %0d slots after the copy, %0d before it", name,
                        $signed(phase[23:0]), $signed(phase_before[23:0])));
    endtask

    // Just after a sample of input 0, so that a commit copied at the next
    // vertical-blank start comes before the following one. A locked loop
    // samples an error of 0, so input 0 is first held for three receive
    // clocks, which makes that sample three slots late and still within a
    // line.
    task automatic after_sample(output int count, output logic [31:0] length, output logic [31:0] phase);
        wait_source_frame(0);
        #(1000);
        rx0_running = 1'b0;
        #(3 * rx0_period);
        rx0_running = 1'b1;
        wait_source_frame(0);
        #(600);
        count = source_frame_count(0);
        read_register(REG_LINE_LENGTH, length);
        read_register(REG_PHASE_ERROR, phase);
    endtask

    // Input 0 brought up, then self-refresh with the loop locked and every
    // interrupt cleared
    task automatic bring_up_to_self_refresh();
        bring_up_input0();
        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);
    endtask

    // Nominal commit, copied at once in self-refresh
    task automatic commit_nominal_in_self_refresh(input logic [31:0] nominal);
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        addresses = {REG_LINE_NOMINAL, REG_COMMIT};
        values = {nominal, 32'h1};
        burst(addresses, values, "LINE_LENGTH_NOMINAL and COMMIT in self-refresh");
        wait_core_cycles(10);
    endtask

    // Wait at most two panel frames for a register to show a copy
    task automatic wait_copied(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string name);
        bit reached;
        wait_register(address, mask, value, 2.0 * panel_frame_ns(), 20.0, reached);
        check(reached, $sformatf("%s not copied within two frames", name));
    endtask

    // 18. Core reset, then the panel and its nominal length without a switch
    task automatic run_nominal_reset();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        logic [31:0] status;
        logic [31:0] length;
        logic [31:0] irq_status;
        realtime limit;
        int count_before;
        int frames_seen;
        int frame_limit;
        bit reached;

        bring_up_input0();

        // Self-refresh, then a core reset away from any sample
        enter_self_refresh(1'b0);
        wait_no_samples();
        count_before = source_frame_count(0);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #300;
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // The switch out of reset restarted the loop on the reset nominal
        // length. The panel's own, copied at once, must restart it again.
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        panel_writes(addresses, values);
        addresses.push_back(REG_COMMIT);
        values.push_back(32'h1);
        burst(addresses, values, "panel registers and COMMIT after a core reset");
        wait_register(REG_COMMIT, 32'h1, 32'h0, 10_000.0, 20.0, reached);
        check(reached, "commit after the core reset not copied at once with the link off");
        read_register(REG_LINE_LENGTH, length);
        check(source_frame_count(0) == count_before,
              "a frame start of input 0 came between the core reset and the read of LINE_LENGTH");
        check(length == line_nominal,
              $sformatf("LINE_LENGTH %08h after the panel's commit, expected its nominal %08h", length, line_nominal));

        // No write to SWITCH. The loop slews from any phase at the wide
        // range's rate and must lock long before the lock time-out.
        frame_limit = int'($ceil(0.5 / wide_fraction)) + lock_frames + 6;
        frames_seen = -1;
        limit = $realtime + 400_000.0;
        while ($realtime < limit) begin
            read_register(REG_STATUS, status);
            if (status[4]) begin
                frames_seen = source_frame_count(0) - count_before;
                break;
            end
            #(500);
        end
        $display("nominal_reset: LOCK after %0d frames of input 0 from the core reset", frames_seen);
        check(frames_seen >= 0 && frames_seen <= frame_limit,
              $sformatf("LOCK after %0d frames of input 0 from the core reset, expected at most %0d", frames_seen, frame_limit));
        wait_register(REG_IRQ_STATUS, 32'h1, 32'h1, 200_000.0, 1000.0, reached);
        read_register(REG_IRQ_STATUS, irq_status);
        check(reached && irq_status[IRQ_LOCK_TIMEOUT] == 1'b0 && irq_status[IRQ_SOURCE_TIMEOUT] == 1'b0,
              $sformatf("IRQ_STATUS %08h after the switch out of reset, expected switch done and no time-out", irq_status));
        expect_stream_after_core_reset();
    endtask

    // 19. New nominal lengths while streaming, and commits of the other
    // shadowed registers
    task automatic run_nominal_stream();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        logic [11:0] packet_addresses [3];
        logic [31:0] packet_values [3];
        logic [31:0] length_before;
        logic [31:0] phase_before;
        logic [31:0] nominal;
        logic [31:0] data;
        int count_before;

        bring_up_input0();
        msa_from_panel();
        write_register(REG_IRQ_STATUS, 32'hFF);

        // Sideband: a line 0.5% long, copied at the vertical-blank start
        nominal = nominal_scaled(1.005);
        after_sample(count_before, length_before, phase_before);
        write_register(REG_LINE_NOMINAL, nominal);
        write_register(REG_COMMIT, 32'h1);
        wait_copied(REG_COMMIT, 32'h1, 32'h0, "commit of LINE_LENGTH_NOMINAL");
        expect_nominal_restart(nominal, STATE_NORMAL, count_before, phase_before, "sideband commit while streaming");

        // Packet from input 0: a line 0.5% short
        nominal = nominal_scaled(0.995);
        after_sample(count_before, length_before, phase_before);
        send_write(0, REG_LINE_NOMINAL, nominal);
        wait_copied(REG_LINE_NOMINAL, 32'hFFFF_FFFF, nominal, "LINE_LENGTH_NOMINAL from a packet");
        expect_nominal_restart(nominal, STATE_NORMAL, count_before, phase_before, "packet commit while streaming");
        line_nominal = nominal;

        // Every other shadowed register written with its value and
        // committed from the sideband
        addresses.delete();
        values.delete();
        for (int address = REG_PANEL_H; address <= REG_MSA_MISC; address++) begin
            if (address == REG_LINE_NOMINAL || (address > REG_LINK_TRAIN && address < REG_MATRIX0)
                || (address > REG_PIPE && address < REG_MSA_H)) continue;
            read_register(12'(address), data);
            addresses.push_back(12'(address));
            values.push_back(data);
        end
        wait_frames(lock_frames, 100_000.0);
        after_sample(count_before, length_before, phase_before);
        foreach (addresses[i]) write_register(addresses[i], values[i]);
        write_register(REG_COMMIT, 32'h1);
        wait_copied(REG_COMMIT, 32'h1, 32'h0, "commit of the other shadowed registers");
        expect_no_restart(length_before, phase_before, count_before,
                          $sformatf("sideband commit of %0d other shadowed registers", addresses.size()));

        // Packets from input 0, each with two registers around
        // LINE_LENGTH_NOMINAL and a new MSA_MVID that shows the copy
        for (int k = 0; k < 3; k++) begin
            msa_now[4] = 32'h0012_3400 + 32'(k);
            sink_msa(1'b1);
            case (k)
                0: packet_addresses = '{REG_PANEL_V, REG_SETPOINT, REG_MSA_MVID};
                1: packet_addresses = '{REG_PANEL_H, REG_LOCK, REG_MSA_MVID};
                default: packet_addresses = '{REG_TRIM_RANGE, REG_LINK_TRAIN, REG_MSA_MVID};
            endcase
            for (int j = 0; j < 2; j++) read_register(packet_addresses[j], packet_values[j]);
            packet_values[2] = msa_now[4];
            after_sample(count_before, length_before, phase_before);
            send_config(0, 3, packet_addresses, packet_values, 0, 0);
            wait_copied(REG_MSA_MVID, 32'hFFFF_FFFF, msa_now[4], $sformatf("packet %0d of other shadowed registers", k));
            expect_no_restart(length_before, phase_before, count_before,
                              $sformatf("packet commit of registers %03h and %03h", packet_addresses[0], packet_addresses[1]));

            // The transmitter takes the attributes at the panel frame start
            // after the copy, so the next change waits until the lanes show
            // this one
            wait_frames(2, 100_000.0);
        end

        wait_frames(2, 100_000.0);
        u_sink.msa_either = 1'b0;
        wait_frames(2, 100_000.0);
        check(u_sink.last_match[0] && u_sink.msa_last_new, "frames after the commits not whole with the last MSA_MVID");
        read_register(REG_IRQ_STATUS, data);
        check(data[3:0] == 4'd0, $sformatf("IRQ_STATUS %08h at the end, expected no switch or failure", data));
    endtask

    // 20. A new nominal length in self-refresh, alone and with a switch's
    // restart in the same cycle. The nominal load follows its COMMIT by eight
    // cycles more than the switch's restart follows its SWITCH, so SWITCH
    // eight cycles after COMMIT puts both in one cycle.
    localparam int SWITCH_DELAYS [5] = '{6, 7, 8, 9, 10};

    task automatic run_nominal_switch();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        logic [31:0] status;
        logic [31:0] irq_status;
        logic [31:0] nominal;
        logic [31:0] phase_before;
        int count_before;
        int both_before;
        int both_in_sweep;
        bit reached;

        bring_up_to_self_refresh();

        // A new nominal alone, copied at once
        nominal = nominal_scaled(1.005);
        begin
            logic [31:0] length;
            after_sample(count_before, length, phase_before);
        end
        wait_no_samples();
        commit_nominal_in_self_refresh(nominal);
        expect_nominal_restart(nominal, STATE_PSR, count_before, phase_before, "commit in self-refresh");

        // Switches to input 0 from self-refresh, each with a nominal commit
        // a few cycles before or after the write to SWITCH. CONTROL stays 1,
        // so each switch ends in self-refresh once locked.
        both_in_sweep = 0;
        foreach (SWITCH_DELAYS[i]) begin
            int offset;
            logic [31:0] length;
            logic [31:0] phase;
            offset = SWITCH_DELAYS[i];
            nominal = nominal_scaled((i % 2 == 0) ? 0.995 : 1.005);
            addresses = {REG_LINE_NOMINAL, REG_COMMIT};
            values = {nominal, 32'h1};

            // IRQ_ENABLE takes its own value in the cycles between
            for (int k = 1; k < offset; k++) begin
                addresses.push_back(REG_IRQ_ENABLE);
                values.push_back(32'h0000_00FF);
            end
            addresses.push_back(REG_SWITCH);
            values.push_back(32'h0);
            write_register(REG_IRQ_STATUS, 32'hFF);
            wait_no_samples();
            count_before = source_frame_count(0);
            both_before = restart_both;
            burst(addresses, values, $sformatf("LINE_LENGTH_NOMINAL, COMMIT and SWITCH at offset %0d", offset));
            wait_core_cycles(12);
            read_after_copy(count_before, $sformatf("switch at offset %0d", offset), length, status, phase);
            $display("nominal_switch: SWITCH %0d cycles after COMMIT, %0d same-cycle restarts (switch restart at %0d, nominal loaded at %0d)",
                     offset, restart_both - both_before, switch_restart_cycle, nominal_loaded_cycle);
            both_in_sweep += restart_both - both_before;
            check(length == nominal,
                  $sformatf("LINE_LENGTH %08h after a switch %0d cycles from the nominal commit, expected %08h", length, offset, nominal));
            check(!status[4], $sformatf("STATUS %08h after a switch %0d cycles from the nominal commit, expected LOCK low", status, offset));
            wait_register(REG_IRQ_STATUS, 32'h0F, 32'h01, 200_000.0, 500.0, reached);
            read_register(REG_IRQ_STATUS, irq_status);
            read_register(REG_STATUS, status);
            check(reached && status[4] && status[2:0] == 3'(STATE_PSR),
                  $sformatf("switch %0d cycles from the nominal commit: IRQ_STATUS %08h, STATUS %08h, expected switch done into self-refresh, locked",
                            offset, irq_status, status));
        end
        if (restart_probe) begin
            check(both_in_sweep > 0, "no nominal commit met a switch's restart in one cycle");
        end

        // The last nominal length resumes whole
        line_nominal = nominal;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h0);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 200_000.0, 500.0, reached);
        check(reached, "no resume after the switches");
        expect_whole_frames("the switches");
    endtask

    // 21. A new nominal length in self-refresh, then the resume request,
    // which must wait for LOCK on the new length
    task automatic run_nominal_resume();
        logic [31:0] status;
        logic [31:0] irq_status;
        logic [31:0] nominal;
        realtime limit;
        int count_before;
        int frames_locked;
        int frames_streaming;
        bit reached;

        bring_up_to_self_refresh();

        // A new nominal copied at once, then the resume request. The resume
        // must wait for LOCK on the new length.
        nominal = nominal_scaled(1.005);
        wait_no_samples();
        count_before = source_frame_count(0);
        commit_nominal_in_self_refresh(nominal);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        begin
            logic [31:0] length;
            logic [31:0] phase;
            read_after_copy(count_before, "commit in self-refresh", length, status, phase);
            check(length == nominal, $sformatf("LINE_LENGTH %08h after a commit in self-refresh, expected %08h", length, nominal));
            check(!status[4] && status[2:0] == 3'(STATE_PSR),
                  $sformatf("STATUS %08h after a commit in self-refresh, expected self-refresh with LOCK low", status));
        end
        write_register(REG_CONTROL, 32'h0);
        frames_locked = -1;
        frames_streaming = -1;
        limit = $realtime + 300_000.0;
        while ($realtime < limit && (frames_locked < 0 || frames_streaming < 0)) begin
            read_register(REG_STATUS, status);
            if (status[4] && frames_locked < 0) frames_locked = source_frame_count(0) - count_before;
            if (status[7] && frames_streaming < 0) begin
                frames_streaming = source_frame_count(0) - count_before;
                check(status[4], $sformatf("STATUS %08h, link streaming before LOCK on the new nominal length", status));
            end
            #(200);
        end
        $display("%s: resume after a new nominal, LOCK after %0d frames, streaming after %0d", test_name,
                 frames_locked, frames_streaming);
        check(frames_locked >= lock_frames - 1 && frames_locked <= lock_frames + 2,
              $sformatf("LOCK %0d frames after a commit in self-refresh, expected %0d", frames_locked, lock_frames));
        check(frames_streaming >= frames_locked && frames_locked >= 0,
              $sformatf("link streaming %0d frames after a commit in self-refresh, LOCK after %0d", frames_streaming, frames_locked));
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 100_000.0, 500.0, reached);
        read_register(REG_IRQ_STATUS, irq_status);
        check(reached && irq_status[3:0] == 4'd0,
              $sformatf("IRQ_STATUS %08h after the resume, expected resume done and no switch or failure", irq_status));
        expect_whole_frames("the resume on the new nominal length");
    endtask

    // Poll STATUS after a resume request until LOCK and the link come back.
    // The link must not stream before LOCK. Returns the frames of input 0
    // from count_before to each.
    task automatic wait_lock_and_stream(input int count_before, input realtime timeout, input string name,
                                        output int frames_locked, output int frames_streaming);
        logic [31:0] status;
        realtime limit;
        frames_locked = -1;
        frames_streaming = -1;
        limit = $realtime + timeout;
        while ($realtime < limit && (frames_locked < 0 || frames_streaming < 0)) begin
            read_register(REG_STATUS, status);
            if (status[4] && frames_locked < 0) frames_locked = source_frame_count(0) - count_before;
            if (status[7] && frames_streaming < 0) begin
                frames_streaming = source_frame_count(0) - count_before;
                check(status[4], $sformatf("%s: STATUS %08h, link streaming before LOCK", name, status));
            end
            #(200);
        end
        $display("%s: %s, LOCK after %0d frames of input 0, streaming after %0d", test_name, name,
                 frames_locked, frames_streaming);
        check(frames_locked >= 0 && frames_streaming >= frames_locked,
              $sformatf("%s: link streaming %0d frames of input 0 on, LOCK after %0d", name, frames_streaming, frames_locked));
    endtask

    // Self-refresh held by the relock wait for a number of input 0 frames:
    // state self-refresh, LOCK low, the link off, no interrupt, and CONTROL
    // reading the 0 written
    task automatic expect_held(input int frames, input string name);
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] first_phase;
        logic [31:0] irq_status;
        logic [31:0] control;
        logic [31:0] bad_status;
        int count_before;
        int irq_before;
        int trainings_before;
        int frames_before;
        bit link_seen;

        count_before = source_frame_count(0);
        irq_before = u_host.irq_rises;
        trainings_before = u_sink.tps1_starts;
        frames_before = u_sink.frames;
        bad_status = 32'd0;
        link_seen = 1'b0;
        read_register(REG_PHASE_ERROR, first_phase);
        while (source_frame_count(0) - count_before < frames) begin
            read_register(REG_STATUS, status);
            if (bad_status == 32'd0 && (status[2:0] != 3'(STATE_PSR) || status[4] || status[7] || status[10:8] != 3'd0)) begin
                bad_status = status;
            end
            if (edp_tx_enable !== 1'b0) link_seen = 1'b1;
            #(1000);
        end
        read_register(REG_PHASE_ERROR, phase);
        read_register(REG_IRQ_STATUS, irq_status);
        read_register(REG_CONTROL, control);
        $display("%s: %s, %0d frames of input 0 held, PHASE_ERROR from %0d to %0d slots", test_name, name, frames,
                 $signed(first_phase[23:0]), $signed(phase[23:0]));
        check(bad_status == 32'd0,
              $sformatf("%s: STATUS %08h, expected self-refresh, LOCK low, link off and no failure", name, bad_status));
        check(!link_seen && u_sink.tps1_starts == trainings_before && u_sink.frames == frames_before,
              $sformatf("%s: link on (%0d trainings, %0d frames)", name, u_sink.tps1_starts - trainings_before,
                        u_sink.frames - frames_before));
        check(irq_status == 32'd0 && u_host.irq_rises == irq_before && sb_irq == 1'b0,
              $sformatf("%s: IRQ_STATUS %08h and %0d sb_irq rises, expected none", name, irq_status,
                        u_host.irq_rises - irq_before));
        check(control == 32'd0, $sformatf("%s: CONTROL reads %08h, expected the written 0", name, control));
    endtask

    // 22. A nominal length in self-refresh that input 0 cannot lock to, then
    // the resume request. The panel stays in self-refresh past the lock
    // time-out with no event. A commit of input 0's own length ends the wait,
    // and later a switch to input 1, which runs at the far length.
    task automatic run_relock_never();
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        logic [31:0] far;
        logic [31:0] length;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] irq_status;
        int count_before;
        int frames_locked;
        int frames_streaming;
        bit reached;

        // Input 1 sends lines 15% longer than input 0's, so a nominal length
        // 15% long suits input 1 and lies outside input 0's wide range
        small_panel();
        set_source_timing(1, 92, 64, 16, 8);
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        load_reference(1, "switch_b_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);
        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);

        // Far nominal with a short lock time-out, then the resume request
        far = nominal_scaled(1.15);
        lock_timeout = 4;
        addresses = {REG_LINE_NOMINAL, REG_LOCK, REG_COMMIT};
        values = {far, lock_register(), 32'h1};
        wait_no_samples();
        count_before = source_frame_count(0);
        burst(addresses, values, "far LINE_LENGTH_NOMINAL, LOCK and COMMIT in self-refresh");
        wait_core_cycles(10);
        read_after_copy(count_before, "far nominal in self-refresh", length, status, phase);
        check(length == far, $sformatf("LINE_LENGTH %08h after the far nominal's commit, expected %08h", length, far));
        check(!status[4] && status[2:0] == 3'(STATE_PSR),
              $sformatf("STATUS %08h after the far nominal's commit, expected self-refresh with LOCK low", status));
        write_register(REG_CONTROL, 32'h0);
        expect_held(2 * lock_timeout, "far nominal, CONTROL 0");

        // Input 0's own length ends the wait once the loop locks
        lock_timeout = 64;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        addresses = {REG_LINE_NOMINAL, REG_LOCK, REG_COMMIT};
        values = {line_nominal, lock_register(), 32'h1};
        wait_no_samples();
        count_before = source_frame_count(0);
        burst(addresses, values, "input 0's LINE_LENGTH_NOMINAL and COMMIT in the wait");
        wait_lock_and_stream(count_before, 300_000.0, "input 0's nominal committed in the wait",
                             frames_locked, frames_streaming);
        check(frames_locked >= lock_frames - 1 && frames_locked <= int'($ceil(0.5 / wide_fraction)) + lock_frames + 6,
              $sformatf("LOCK %0d frames after input 0's nominal was committed in the wait", frames_locked));
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 100_000.0, 500.0, reached);
        read_register(REG_IRQ_STATUS, irq_status);
        check(reached && irq_status[3:0] == 4'd0,
              $sformatf("IRQ_STATUS %08h after the wait ended, expected resume done and no switch or failure", irq_status));
        expect_whole_frames("the wait ended on input 0's nominal");

        // The far nominal again, ended by a switch to input 1
        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);
        wait_no_samples();
        commit_nominal_in_self_refresh(far);
        write_register(REG_CONTROL, 32'h0);
        expect_held(2, "far nominal again, CONTROL 0");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 1;
        switch_to(1, 1);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 100_000.0, 500.0, reached);
        read_register(REG_IRQ_STATUS, irq_status);
        check(reached && irq_status[3:0] == 4'h1,
              $sformatf("IRQ_STATUS %08h after the switch in the wait, expected switch done and resume done", irq_status));
        sink_expect(1, 1);
        wait_frames(3, 100_000.0);
        check(u_sink.last_match[1], "frames of input 1 after the switch in the wait not whole");
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[3] && status[4] && status[7],
              $sformatf("STATUS %08h after the switch in the wait, expected normal, input 1, locked and streaming", status));
    endtask

    // 23. A switch to a stopped input started while the relock wait is set.
    // The source time-out returns to self-refresh, and the held request
    // lets the panel resume on input 0 once the loop locks.
    task automatic run_relock_switch_fail();
        logic [31:0] nominal;
        logic [31:0] length;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] irq_status;
        logic [31:0] control;
        int count_before;
        int frames_locked;
        int frames_streaming;
        bit reached;

        bring_up_to_self_refresh();
        rx1_running = 1'b0;

        // Nominal 0.5% long, the resume request, and the switch at once
        nominal = nominal_scaled(1.005);
        wait_no_samples();
        count_before = source_frame_count(0);
        commit_nominal_in_self_refresh(nominal);
        write_register(REG_CONTROL, 32'h0);
        read_after_copy(count_before, "commit in self-refresh", length, status, phase);
        check(length == nominal && !status[4] && status[2:0] == 3'(STATE_PSR),
              $sformatf("LINE_LENGTH %08h, STATUS %08h after the commit and CONTROL 0, expected %08h and self-refresh with LOCK low",
                        length, status, nominal));
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_SWITCH, 32'h1);

        // Source time-out two to three panel frames on
        reached = 1'b0;
        for (int k = 0; k < 400 && !reached; k++) begin
            read_register(REG_IRQ_STATUS, irq_status);
            reached = irq_status[3:0] != 4'd0;
            if (!reached) #(100);
        end
        count_before = source_frame_count(0);
        read_register(REG_STATUS, status);
        read_register(REG_CONTROL, control);
        check(reached && irq_status[3:0] == 4'b0010,
              $sformatf("IRQ_STATUS %08h after the switch to stopped input 1, expected source time-out alone", irq_status));
        check(status[2:0] == 3'(STATE_PSR) && !status[3] && !status[7] && status[10:8] == 3'b001 && edp_tx_enable == 1'b0,
              $sformatf("STATUS %08h after the source time-out, expected self-refresh on input 0 with the link off", status));
        check(control == 32'd0, $sformatf("CONTROL reads %08h after the failed switch, expected the written 0", control));

        // No new request: the panel resumes on input 0 once the loop locks
        wait_lock_and_stream(count_before, 200_000.0, "failed switch in the wait", frames_locked, frames_streaming);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 100_000.0, 500.0, reached);
        read_register(REG_IRQ_STATUS, irq_status);
        check(reached && irq_status[3:0] == 4'b0010,
              $sformatf("IRQ_STATUS %08h after the resume, expected resume done beside the source time-out, no switch done",
                        irq_status));
        expect_whole_frames("the failed switch in the wait");
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && !status[3] && status[4] && status[7] && status[10:8] == 3'b001,
              $sformatf("STATUS %08h after the resume, expected normal, input 0, locked, streaming, source time-out kept", status));
        rx1_running = 1'b1;
    endtask

    // Self-refresh round trip after a far nominal length: lock in the wide
    // range, then whole frames
    task automatic far_nominal_round_trip(input string nominal);
        logic [31:0] status;
        logic [31:0] irq_status;
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        int count_before;
        int frame_limit;
        int frames_locked;
        bit reached;

        enter_self_refresh(1'b0);
        count_before = source_frame_count(0);
        frame_limit = int'($ceil(0.5 / (wide_fraction - 0.06))) + lock_frames + 6;
        frames_locked = -1;
        while (source_frame_count(0) - count_before <= frame_limit) begin
            read_register(REG_STATUS, status);
            if (status[4]) begin
                frames_locked = source_frame_count(0) - count_before;
                break;
            end
            #(500);
        end
        $display("%s: LOCK in self-refresh after %0d frames of input 0", test_name, frames_locked);
        check(frames_locked >= 0, $sformatf("no LOCK within %0d frames of self-refresh on the %s", frame_limit, nominal));
        write_register(REG_IRQ_STATUS, 32'hFF);
        read_register(REG_PACKET_ERRORS, errors_before);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h0);
        wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 100_000.0, 500.0, reached);
        check(reached, "no resume done after the self-refresh round trip");
        expect_whole_frames("the self-refresh round trip");
        read_register(REG_STATUS, status);
        read_register(REG_IRQ_STATUS, irq_status);
        read_register(REG_PACKET_ERRORS, errors_after);
        check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7] && irq_status[7:6] == 2'b00
              && fifo_counts(errors_after) == fifo_counts(errors_before),
              $sformatf("STATUS %08h, IRQ_STATUS %08h, PACKET_ERRORS %08h after the round trip, expected locked streaming without FIFO errors",
                        status, irq_status, errors_after));
    endtask

    // 24. While streaming locked, a nominal length 6% short of input 0's
    // line, committed with a wide range of 12%. The narrow window moves to
    // the new length, input 0 drifts until the alignment FIFO underflows in
    // one frame, and a self-refresh round trip locks it again.
    task automatic run_nominal_far_stream();
        logic [31:0] far;
        logic [31:0] narrow;
        logic [31:0] length;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] phase_before;
        logic [31:0] irq_status;
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] bad_status;
        logic [31:0] bad_length;
        real drift;
        real step;
        int count_before;
        int frames_before;
        int whole_before;
        int torn;
        int samples;
        int underflow_sample;
        int bad_steps;

        bring_up_input0();
        write_register(REG_IRQ_STATUS, 32'hFF);
        read_register(REG_PACKET_ERRORS, errors_before);

        // Far nominal and the wider range in one commit
        far = nominal_scaled(0.94);
        wide_fraction = 0.12;
        narrow = {8'd0, trim_range_value()[15:0], 8'd0};
        after_sample(count_before, length, phase_before);
        write_register(REG_LINE_NOMINAL, far);
        write_register(REG_TRIM_RANGE, trim_range_value());
        write_register(REG_COMMIT, 32'h1);
        wait_copied(REG_COMMIT, 32'h1, 32'h0, "commit of the far nominal while streaming");
        read_after_copy(count_before, "far nominal while streaming", length, status, phase);
        check(length == far && !status[4] && status[2:0] == 3'(STATE_NORMAL) && status[7],
              $sformatf("LINE_LENGTH %08h, STATUS %08h after the far nominal's copy, expected %08h, normal and streaming with LOCK low",
                        length, status, far));

        // One sample a frame. From the second sample the line sits at the
        // top of the narrow window around the new length, and the phase
        // gains a frame's share of the difference from the source's line.
        drift = real'(panel_v_total * line_slots()) * (real'(line_nominal) / real'(far + narrow) - 1.0);
        sink_expect(0, 0);
        frames_before = u_sink.frames;
        whole_before = u_sink.match_count[0];
        bad_status = 32'd0;
        bad_length = 32'd0;
        bad_steps = 0;
        underflow_sample = -1;
        samples = 0;
        while (samples < 12 && (underflow_sample < 0 || samples < underflow_sample + 2)) begin
            wait_source_frame(0);
            #(600);
            samples++;
            read_register(REG_LINE_LENGTH, length);
            read_register(REG_STATUS, status);
            read_register(REG_PHASE_ERROR, phase);
            read_register(REG_IRQ_STATUS, irq_status);
            read_register(REG_PACKET_ERRORS, errors_after);
            $display("%s: sample %0d, PHASE_ERROR %0d slots, LINE_LENGTH %08h, IRQ_STATUS %08h, PACKET_ERRORS %08h, %0d frames, %0d whole",
                     test_name, samples, $signed(phase[23:0]), length, irq_status, errors_after,
                     u_sink.frames - frames_before, u_sink.match_count[0] - whole_before);
            if (bad_status == 32'd0 && (status[4] || status[2:0] != 3'(STATE_NORMAL) || !status[7])) bad_status = status;
            if (bad_length == 32'd0 && samples >= 2 && length != far + narrow) bad_length = length;
            step = real'($signed(phase[23:0]) - $signed(phase_before[23:0]));
            if (samples >= 3 && (step < drift - 2.0 || step > drift + 2.0)) begin
                bad_steps++;
                if (bad_steps == 1) fail($sformatf("PHASE_ERROR moved %0.0f slots in a frame, from %0d to %0d, expected %0.1f",
                                                   step, $signed(phase_before[23:0]), $signed(phase[23:0]), drift));
            end
            phase_before = phase;
            if (underflow_sample < 0 && (irq_status[IRQ_UNDERFLOW] || errors_after[31:24] != errors_before[31:24])) begin
                underflow_sample = samples;
            end
        end
        check(bad_status == 32'd0,
              $sformatf("STATUS %08h while input 0 drifts, expected normal and streaming with LOCK low", bad_status));
        check(bad_length == 32'd0,
              $sformatf("LINE_LENGTH %08h while input 0 drifts, expected the top of the narrow window around the new nominal, %08h",
                        bad_length, far + narrow));
        check(underflow_sample >= 0 && irq_status[IRQ_UNDERFLOW] && errors_after[31:24] > errors_before[31:24]
              && !irq_status[IRQ_OVERFLOW] && errors_after[23:16] == errors_before[23:16],
              $sformatf("IRQ_STATUS %08h, PACKET_ERRORS %08h (%08h before) after the drift, expected underflows alone",
                        irq_status, errors_after, errors_before));

        // The frame in which the panel passed the source is torn, and the
        // frame start of the next one reads whole frames again
        torn = (u_sink.frames - frames_before) - (u_sink.match_count[0] - whole_before);
        $display("%s: first underflow by sample %0d, %0d underflows, %0d of %0d frames torn", test_name, underflow_sample,
                 errors_after[31:24] - errors_before[31:24], torn, u_sink.frames - frames_before);
        check(torn == 1 && errors_after[31:24] - errors_before[31:24] <= 8'(panel_width * panel_height / 4),
              $sformatf("%0d torn frames and %0d underflows, expected one frame with at most a frame of words",
                        torn, errors_after[31:24] - errors_before[31:24]));

        far_nominal_round_trip("far nominal");
    endtask

    // 25. The other direction: a nominal length 6% longer than input 0's
    // line. The panel falls behind, the frame-start read keeps the FIFO
    // within a frame of the writes, so the small panel's frames stay whole
    // and a source frame is left out. A self-refresh round trip locks again.
    task automatic run_nominal_far_long();
        logic [31:0] far;
        logic [31:0] narrow;
        logic [31:0] length;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] phase_before;
        logic [31:0] irq_status;
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] bad_status;
        logic [31:0] bad_length;
        real drift;
        real step;
        int count_before;
        int frames_first;
        int whole_first;
        int sources_first;
        int shown;
        int sent;
        int torn;
        int samples;
        int bad_steps;

        bring_up_input0();
        write_register(REG_IRQ_STATUS, 32'hFF);
        read_register(REG_PACKET_ERRORS, errors_before);

        // Far nominal and the wider range in one commit
        far = nominal_scaled(1.06);
        wide_fraction = 0.12;
        narrow = {8'd0, trim_range_value()[15:0], 8'd0};
        after_sample(count_before, length, phase_before);
        write_register(REG_LINE_NOMINAL, far);
        write_register(REG_TRIM_RANGE, trim_range_value());
        write_register(REG_COMMIT, 32'h1);
        wait_copied(REG_COMMIT, 32'h1, 32'h0, "commit of the long nominal while streaming");
        read_after_copy(count_before, "long nominal while streaming", length, status, phase);
        check(length == far && !status[4] && status[2:0] == 3'(STATE_NORMAL) && status[7],
              $sformatf("LINE_LENGTH %08h, STATUS %08h after the long nominal's copy, expected %08h, normal and streaming with LOCK low",
                        length, status, far));

        // Twelve samples, all before the error wraps. From the second one
        // the line sits at the bottom of the narrow window and the phase
        // loses a frame's share of the difference from the source's line.
        drift = real'(panel_v_total * line_slots()) * (real'(line_nominal) / real'(far - narrow) - 1.0);
        sink_expect(1, 0);
        bad_status = 32'd0;
        bad_length = 32'd0;
        bad_steps = 0;
        samples = 0;
        while (samples < 12) begin
            wait_source_frame(0);
            #(600);
            samples++;
            read_register(REG_LINE_LENGTH, length);
            read_register(REG_STATUS, status);
            read_register(REG_PHASE_ERROR, phase);
            read_register(REG_IRQ_STATUS, irq_status);
            read_register(REG_PACKET_ERRORS, errors_after);
            if (samples == 1) begin
                frames_first = u_sink.frames;
                whole_first = u_sink.match_count[0];
                sources_first = source_frame_count(0);
            end
            $display("%s: sample %0d, PHASE_ERROR %0d slots, LINE_LENGTH %08h, IRQ_STATUS %08h, PACKET_ERRORS %08h, %0d frames sent, %0d shown, %0d whole",
                     test_name, samples, $signed(phase[23:0]), length, irq_status, errors_after,
                     source_frame_count(0) - sources_first, u_sink.frames - frames_first, u_sink.match_count[0] - whole_first);
            if (bad_status == 32'd0 && (status[4] || status[2:0] != 3'(STATE_NORMAL) || !status[7])) bad_status = status;
            if (bad_length == 32'd0 && samples >= 2 && length != far - narrow) bad_length = length;
            step = real'($signed(phase[23:0]) - $signed(phase_before[23:0]));
            if (samples >= 3 && (step < drift - 2.0 || step > drift + 2.0)) begin
                bad_steps++;
                if (bad_steps == 1) fail($sformatf("PHASE_ERROR moved %0.0f slots in a frame, from %0d to %0d, expected %0.1f",
                                                   step, $signed(phase_before[23:0]), $signed(phase[23:0]), drift));
            end
            phase_before = phase;
        end
        check(bad_status == 32'd0,
              $sformatf("STATUS %08h while input 0 drifts, expected normal and streaming with LOCK low", bad_status));
        check(bad_length == 32'd0,
              $sformatf("LINE_LENGTH %08h while input 0 drifts, expected the bottom of the narrow window around the new nominal, %08h",
                        bad_length, far - narrow));
        check(irq_status[7:6] == 2'b00 && fifo_counts(errors_after) == fifo_counts(errors_before),
              $sformatf("IRQ_STATUS %08h, PACKET_ERRORS %08h (%08h before) after the drift, expected no overflow or underflow",
                        irq_status, errors_after, errors_before));

        // Every frame on the lanes whole, one source frame left out
        sent = source_frame_count(0) - sources_first;
        shown = u_sink.frames - frames_first;
        torn = shown - (u_sink.match_count[0] - whole_first);
        $display("%s: %0d frames sent, %0d shown, %0d torn", test_name, sent, shown, torn);
        check(torn == 0 && shown == sent - 1,
              $sformatf("%0d of %0d frames shown torn for %0d frames of input 0, expected all whole and one frame left out",
                        torn, shown, sent));

        far_nominal_round_trip("long nominal");
    endtask

    // Words of a source frame written a given number of source slots after
    // its frame start
    function automatic int words_written(input real lag_slots);
        int slots;
        int line_words;
        slots = int'($floor(lag_slots));
        line_words = panel_width / 4;
        return line_words * (slots / line_slots())
               + ((slots % line_slots() < line_words) ? slots % line_slots() : line_words);
    endfunction

    // Alignment FIFO near full on the workload panel. With a set point of
    // three lines and r slots the FIFO holds about 1,920 + r words while both
    // sides move words. Committed steps of one slot a frame walk that level
    // across 1,921 words, 127 short of full, and no write may be dropped.
    task automatic run_fifo_high_fill();
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        logic [31:0] irq_status;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] length;
        logic [31:0] setpoint;
        int frames_before;
        int bad_before;
        int sink_errors_before;
        int samples;
        int error;
        int fill;
        int fill_before;
        int fill_low;
        int fill_high;
        int largest_step;
        real lag;

        set_up_workload(3 * 680);

        // Input 0 starts three lines into its frame. Its first phase sample
        // then lies within a few slots of this set point, so the switch locks
        // without a slew, and two samples are enough for lock. A lock taken
        // during a slew at the wide window's edge would hold the narrow
        // window's centre at that edge.
        check_reset_switch = 1'b1;
        lock_frames = 2;
        u_source0.y = 3;
        bring_up(0);

        write_register(REG_IRQ_STATUS, 32'h0000_00FF);
        read_register(REG_PACKET_ERRORS, errors_before);
        frames_before = u_sink.frames;
        bad_before = u_sink.frames_bad;
        sink_errors_before = u_sink.errors;

        // One slot a frame, committed after each sample of input 0
        samples = 20;
        fill_low = 4096;
        fill_high = 0;
        fill_before = -1;
        largest_step = 0;
        for (int sample = 0; sample < samples; sample++) begin
            wait_source_frame(0);
            #(600);
            read_register(REG_PHASE_ERROR, phase);
            read_register(REG_LINE_LENGTH, length);
            read_register(REG_SETPOINT, setpoint);
            read_register(REG_STATUS, status);
            error = $signed(phase[23:0]);

            // Source slots from the source frame start to the next panel
            // frame start, at the line length that the sample set
            lag = real'(int'(setpoint[23:0]) - error) * real'(length) / real'(line_nominal);
            fill = words_written(lag);
            $display("%s: sample %0d, SETPOINT %0d, PHASE_ERROR %0d slots, LINE_LENGTH %08h, panel frame start %0.1f slots after the source's, fill %0d words less those in flight",
                     test_name, sample, setpoint[23:0], error, length, lag, fill);
            if (fill < fill_low) fill_low = fill;
            if (fill > fill_high) fill_high = fill;
            if (fill_before >= 0 && fill - fill_before > largest_step) largest_step = fill - fill_before;
            fill_before = fill;

            check(setpoint[23:0] == 24'(setpoint_slots),
                  $sformatf("SETPOINT %0d at sample %0d, expected the committed %0d", setpoint[23:0], sample, setpoint_slots));
            check(status[2:0] == 3'(STATE_NORMAL) && !status[3] && status[4] && status[7],
                  $sformatf("STATUS %08h at set point %0d, expected normal, input 0, locked and streaming", status, setpoint_slots));
            check(error > -line_slots() && error < line_slots(),
                  $sformatf("PHASE_ERROR %0d slots at set point %0d, expected within a line", error, setpoint_slots));

            if (sample < samples - 1) begin
                setpoint_slots++;
                write_register(REG_SETPOINT, 32'(setpoint_slots));
                write_register(REG_COMMIT, 32'h1);
            end
        end

        // No word dropped or read empty, and every frame whole
        read_register(REG_PACKET_ERRORS, errors_after);
        read_register(REG_IRQ_STATUS, irq_status);
        $display("%s: fill from %0d to %0d words less those in flight, at most %0d words a frame; PACKET_ERRORS %08h before, %08h after; %0d frames, %0d not whole",
                 test_name, fill_low, fill_high, largest_step, errors_before, errors_after,
                 u_sink.frames - frames_before, u_sink.frames_bad - bad_before);
        check(fifo_counts(errors_after) == fifo_counts(errors_before),
              $sformatf("PACKET_ERRORS %08h after the sweep, %08h before it, expected no FIFO overflow or underflow",
                        errors_after, errors_before));
        check(irq_status[IRQ_OVERFLOW] == 1'b0 && irq_status[IRQ_UNDERFLOW] == 1'b0,
              $sformatf("IRQ_STATUS %08h after the sweep, expected no FIFO overflow or underflow", irq_status));
        check(u_sink.frames_bad == bad_before && u_sink.errors == sink_errors_before,
              "frames on the lanes differ from input 0 during the sweep");
        check(u_sink.frames - frames_before >= samples - 1,
              $sformatf("%0d frames on the lanes during %0d frames of input 0", u_sink.frames - frames_before, samples));

        // The sweep must have passed the fill across 1,921 words in steps
        // of one or two
        check(fill_low <= 1921 && fill_high >= 1936 && largest_step <= 2,
              $sformatf("fill from %0d to %0d words in steps of up to %0d, expected 1,921 to 1,936 in steps of at most 2",
                        fill_low, fill_high, largest_step));
    endtask

    // Lock after a slew. On a panel of 100 lines of 12 slots the wide
    // window's edge slews the phase by two lines a frame, so the lock count
    // can fill only once the slew has ended, and the narrow window that
    // streaming holds must then keep the source within a line.
    task automatic run_lock_after_slew();
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] length;
        logic [31:0] packet_errors;
        logic [31:0] irq_status;
        int frame_slots;
        int error;
        int first_error;
        int in_line;
        int sample;
        int lock_sample;
        int stream_sample;
        int lock_limit;
        real slew_fraction;
        int frames_before;
        int bad_before;

        wide_fraction = 0.02;
        narrow_fraction = 0.005;
        lock_frames = 4;
        set_panel(32, 98, 48, 100, 48);
        load_source(0, 0, "rgb_32x98");
        load_reference(0, "rgb_32x98");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        check_reset_switch = 1'b1;

        // Input 0 starts 40 lines into its frame, which puts its first
        // sample after the switch about a third of a frame from the set point
        u_source0.y = 40;
        bring_up_to_switch(0);

        // Switch away from any sample
        write_register(REG_IRQ_STATUS, 32'h0000_00FF);
        wait_no_samples();
        write_register(REG_SWITCH, 32'h0);
        frames_before = u_sink.frames;
        bad_before = u_sink.frames_bad;

        // One read after every sample of input 0, from the restart on. Lock
        // must come within ceil(|e| / (w F)) + 3 + lock_frames samples, with
        // w from the programmed wide range.
        frame_slots = panel_v_total * line_slots();
        slew_fraction = real'(trim_range_value() >> 16) * 256.0 / real'(line_nominal);
        in_line = 0;
        lock_sample = -1;
        stream_sample = -1;
        lock_limit = 0;
        for (sample = 1; sample == 1 || sample <= lock_limit + 16; sample++) begin
            wait_source_frame(0);
            #(600);
            read_register(REG_PHASE_ERROR, phase);
            read_register(REG_STATUS, status);
            read_register(REG_LINE_LENGTH, length);
            error = $signed(phase[23:0]);
            in_line = (error > -line_slots() && error < line_slots()) ? in_line + 1 : 0;
            $display("%s: sample %0d, PHASE_ERROR %0d slots, LINE_LENGTH %08h, STATUS %08h",
                     test_name, sample, error, length, status);

            if (sample == 1) begin
                first_error = error;
                lock_limit = int'($ceil(real'(error < 0 ? -error : error) / (slew_fraction * frame_slots))) + 3 + lock_frames;
                check(4 * (error < 0 ? -error : error) >= frame_slots,
                      $sformatf("first sample %0d slots from the set point, less than a quarter of the frame of %0d", error, frame_slots));
            end

            check(status[4] == (in_line >= lock_frames),
                  $sformatf("STATUS %08h at sample %0d with %0d samples in a row within a line, LOCK needs %0d",
                            status, sample, in_line, lock_frames));
            if (status[4] && lock_sample < 0) lock_sample = sample;
            if (lock_sample >= 0) begin
                check(error > -line_slots() && error < line_slots(),
                      $sformatf("PHASE_ERROR %0d slots at sample %0d, %0d samples after lock, expected within a line",
                                error, sample, sample - lock_sample));
            end
            if (stream_sample >= 0) begin
                check(status[2:0] == 3'(STATE_NORMAL) && !status[3] && status[4] && status[7],
                      $sformatf("STATUS %08h at sample %0d, %0d frames into streaming, expected normal, input 0, locked and streaming",
                                status, sample, sample - stream_sample));
            end else if (status[2:0] == 3'(STATE_NORMAL) && status[7]) begin
                stream_sample = sample;
            end

            if (lock_sample < 0 && sample >= lock_limit) break;
            if (stream_sample >= 0 && sample - stream_sample >= 12) break;
        end
        $display("%s: first sample %0d slots (%0.2f of the frame), LOCK at sample %0d of at most %0d, streaming from sample %0d",
                 test_name, first_error, real'(first_error) / real'(frame_slots), lock_sample, lock_limit, stream_sample);
        check(lock_sample > 0 && lock_sample <= lock_limit,
              $sformatf("LOCK at sample %0d from a first error of %0d slots, expected by sample %0d",
                        lock_sample, first_error, lock_limit));
        check(stream_sample > 0 && sample - stream_sample >= 12,
              $sformatf("streaming from sample %0d, %0d frames of it checked, expected 12", stream_sample,
                        stream_sample > 0 ? sample - stream_sample : 0));

        // Whole frames and no FIFO error while streaming
        read_register(REG_PACKET_ERRORS, packet_errors);
        read_register(REG_IRQ_STATUS, irq_status);
        $display("%s: %0d frames on the lanes, %0d not whole, PACKET_ERRORS %08h, IRQ_STATUS %08h", test_name,
                 u_sink.frames - frames_before, u_sink.frames_bad - bad_before, packet_errors, irq_status);
        check(u_sink.frames - frames_before >= 12 && u_sink.frames_bad == bad_before,
              $sformatf("%0d frames on the lanes, %0d of them not equal to rgb_32x98, expected 12 whole",
                        u_sink.frames - frames_before, u_sink.frames_bad - bad_before));
        check(fifo_counts(packet_errors) == 32'd0 && irq_status[IRQ_OVERFLOW] == 1'b0 && irq_status[IRQ_UNDERFLOW] == 1'b0,
              $sformatf("FIFO errors after the slew (PACKET_ERRORS %08h, IRQ_STATUS %08h)", packet_errors, irq_status));
        check(irq_status[IRQ_SWITCH_DONE] && irq_status[3:1] == 3'd0,
              $sformatf("IRQ_STATUS %08h after the slew, expected switch done and no failure", irq_status));
    endtask

    // Receive-path counts

    // Input 1's SOURCE1_H and miss count after the last step
    logic [31:0] input1_timing = 32'd0;
    logic [7:0] input1_misses = 8'd0;

    // Input 1's timing from its next frame start, with the line window
    // closed through the frame before. Both misses of the first line come
    // before line 3. The frame before the change was steady, so SOURCE1_H
    // then holds the timing of the step before.
    task automatic window_step(input int h_total, input int h_active, input string change);
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        logic [31:0] horizontal;
        logic [7:0] expected;

        wait_source_frame(1);
        set_source_timing(1, h_total, h_active, 24, 20);
        read_register(REG_WINDOW, counts_before);
        expected = counts_before[15:8] + 8'd1;
        wait_source_line(1, 3);
        read_register(REG_WINDOW, counts_after);
        read_register(REG_SOURCE1_H, horizontal);
        $display("%s: input 1 to %0d/%0d (%s), WINDOW %08h, %08h before", test_name, h_active, h_total,
                 change, counts_after, counts_before);

        check(counts_after[17:0] == {2'b10, expected, 8'd0},
              $sformatf("WINDOW %08h after %s of input 1 to %0d/%0d, %08h before, expected %08h", counts_after, change,
                        h_active, h_total, counts_before, {14'd0, 2'b10, expected, 8'd0}));
        check(horizontal[29:0] == input1_timing[29:0],
              $sformatf("SOURCE1_H %08h before the change to %0d/%0d, expected %08h", horizontal, h_active, h_total,
                        input1_timing));
        write_register(REG_WINDOW, 32'h0002_0000);
        input1_timing = {2'd0, 14'(h_active), 2'd0, 14'(h_total)};
        input1_misses = counts_after[15:8];
        wait_source_frame(1);
    endtask

    // Line window of input 1, not shown, with 256 active pixels in lines of
    // 384 to 403 characters and 20 of 24 lines. Each step changes the width
    // by 8 pixels, the line by 15 or 16 characters, or both, from a frame
    // start on, so the first line of that frame is closed and differs.
    task automatic run_window_one_miss();
        logic [31:0] window;

        small_panel();
        set_source_timing(1, 384, 256, 24, 20);
        load_source(0, 0, "switch_a_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);

        // Steady source, closed lines without a miss
        wait_measured(1, 256, 20);
        wait_source_frame(1);
        wait_source_line(1, 3);
        read_register(REG_WINDOW, window);
        check(window[17:0] == 18'd0, $sformatf("WINDOW %08h with both sources steady", window));
        input1_timing = {2'd0, 14'd256, 2'd0, 14'd384};

        // Width and length together, up and down, with line lengths of
        // every remainder modulo 4
        for (int step = 0; step < 4; step++) begin
            window_step(400 + step, 264, "width and length up");
            if (step < 3) window_step(385 + step, 256, "width and length down");
        end

        // One of the two alone
        window_step(403, 256, "width alone");
        window_step(387, 256, "length alone");

        // Steady again
        wait_source_frame(1);
        wait_source_line(1, 3);
        read_register(REG_WINDOW, window);
        check(window[17:0] == {2'b00, input1_misses, 8'd0},
              $sformatf("WINDOW %08h a frame after the last change, expected %08h", window, {16'd0, input1_misses, 8'd0}));
        expect_register(REG_SOURCE1_H, 32'h3FFF_3FFF, input1_timing, "SOURCE1_H a frame after the last change");
        check(u_sink.frames_bad == 0, "frames of input 0 not whole while input 1 changed");
    endtask

    // A configuration packet that writes IRQ_ENABLE, with character
    // character_index carrying 0x3FF on channel 1, starting on a lane
    task automatic bad_character_packet(input int index, input int lane, input int character_index);
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        logic [7:0] expected;

        addresses = '{REG_IRQ_ENABLE, 12'd0, 12'd0};
        values = '{32'h0000_000F, 32'd0, 32'd0};
        wait_source_frame(index);
        if (index == 0) u_source0.island_start = 4 + lane;
        else u_source1.island_start = 4 + lane;
        read_register(REG_PACKET_ERRORS, counts_before);
        expected = counts_before[8 * index +: 8] + 8'd1;
        send_config(index, 1, addresses, values, 5, character_index);
        repeat (2) wait_source_frame(index);
        read_register(REG_PACKET_ERRORS, counts_after);
        $display("%s: input %0d, character %0d on lane %0d, PACKET_ERRORS %08h, %08h before", test_name, index,
                 character_index, lane, counts_after, counts_before);

        check(counts_after[8 * index +: 8] == expected && counts_after[8 * (1 - index) +: 8] == counts_before[8 * (1 - index) +: 8],
              $sformatf("PACKET_ERRORS %08h after a packet of input %0d with 0x3FF on channel 1 in character %0d on lane %0d, %08h before, expected input %0d's count %0d",
                        counts_after, index, character_index, lane, counts_before, index, expected));
        expect_register(REG_IRQ_ENABLE, 32'hFF, 32'hFF,
                        $sformatf("IRQ_ENABLE after a packet of input %0d with 0x3FF on channel 1 in character %0d", index,
                                  character_index));
    endtask

    // Packets whose first character is a TMDS data character on channel 1
    // and TERC4 on channels 0 and 2, with channel 0 bit 3 low
    task automatic run_packet_first_char();
        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        for (int index = 0; index < 2; index++) begin
            for (int lane = 0; lane < 4; lane++) bad_character_packet(index, lane, 0);
        end

        // Later characters of the packet
        bad_character_packet(0, 0, 1);
        bad_character_packet(0, 0, 31);
        u_source0.island_start = 4;
        u_source1.island_start = 4;

        // Good packets still apply
        for (int index = 0; index < 2; index++) begin
            wait_source_frame(index);
            send_write(index, REG_IRQ_ENABLE, 32'(8'h30 + index));
            repeat (2) wait_source_frame(index);
            expect_register(REG_IRQ_ENABLE, 32'hFF, 32'(8'h30 + index),
                            $sformatf("IRQ_ENABLE from a good packet of input %0d", index));
        end
        write_register(REG_IRQ_ENABLE, 32'hFF);
        check(u_sink.frames_bad == 0, "video disturbed by packets");
    endtask

    // One island of input 0 with a configuration packet, bad or good, and
    // then a second one cut after a few characters
    task automatic packet_pair(input int lane, input bit first_bad, input int cut, input int counted);
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        logic [7:0] expected;
        logic [31:0] enable;
        bit one_island;
        string first;

        first = first_bad ? "bad" : "good";
        addresses = '{REG_IRQ_ENABLE, 12'd0, 12'd0};
        wait_source_frame(0);
        u_source0.island_start = 4 + lane;
        read_register(REG_PACKET_ERRORS, counts_before);
        expected = counts_before[7:0] + 8'(counted);

        // A bad first packet has bit 9 of subpacket 0 flipped
        values = '{32'h0000_0011, 32'd0, 32'd0};
        send_config(0, 1, addresses, values, first_bad ? 2 : 0, 9);
        values = '{32'h0000_0022, 32'd0, 32'd0};
        send_config(0, 1, addresses, values, 3, cut);
        wait_source_line(0, u_source0.v_active);
        one_island = u_source0.packet_queue.size() == 0 && u_source0.island_length == 10 + 32 + cut + 2;
        check(one_island, $sformatf("the two packets left in different islands (%0d characters)", u_source0.island_length));

        repeat (2) wait_source_frame(0);
        read_register(REG_PACKET_ERRORS, counts_after);
        read_register(REG_IRQ_ENABLE, enable);
        $display("%s: %s packet and one cut to %0d of 32 characters on lane %0d, PACKET_ERRORS %08h, %08h before, IRQ_ENABLE %08h",
                 test_name, first, cut, lane, counts_after, counts_before, enable);

        check(counts_after[15:0] == {counts_before[15:8], expected},
              $sformatf("PACKET_ERRORS %08h after a %s packet and one cut to %0d of 32 characters on lane %0d, %08h before, expected input 0's count %0d",
                        counts_after, first, cut, lane, counts_before, expected));
        check(enable[7:0] == (first_bad ? 8'hFF : 8'h11),
              $sformatf("IRQ_ENABLE %08h after a %s packet and one cut to %0d of 32 characters", enable, first, cut));
        write_register(REG_IRQ_ENABLE, 32'hFF);
    endtask

    // Lines of 112 characters leave room for two packets in an island
    task automatic run_packet_cut_pair();
        set_panel(64, 8, 112, 16, 80);
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_source0.avi_enable = 1'b0;
        u_source1.avi_enable = 1'b0;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        for (int cut = 1; cut <= 2; cut++) begin
            for (int lane = 0; lane < 4; lane++) packet_pair(lane, 1'b1, cut, 2);
        end
        packet_pair(0, 1'b0, 1, 1);
        u_source0.island_start = 4;
        check(u_sink.frames_bad == 0, "video disturbed by packets");
    endtask

    // One island of two configuration packets that write IRQ_ENABLE, one
    // of them with 0x3FF on channels 1 and 2 in its first character. The
    // good one must apply and the bad one add one to its input's count.
    task automatic bad_first_pair(input int index, input int start, input bit second_bad);
        logic [31:0] counts_before;
        logic [31:0] counts_after;
        logic [31:0] enable;
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        logic [7:0] expected;
        logic [7:0] good_value;
        int length;
        int lane;
        bit one_island;
        string which;

        // Lane of the receive word that carries the bad character
        which = second_bad ? "second" : "first";
        lane = (4 + start + 10 + (second_bad ? 32 : 0)) % 4;
        good_value = 8'h10 + 8'(index);
        addresses = '{REG_IRQ_ENABLE, 12'd0, 12'd0};
        write_register(REG_IRQ_ENABLE, 32'h0);
        wait_source_frame(index);
        if (index == 0) u_source0.island_start = 4 + start;
        else u_source1.island_start = 4 + start;
        read_register(REG_PACKET_ERRORS, counts_before);
        expected = counts_before[8 * index +: 8] + 8'd1;

        values = '{second_bad ? 32'(good_value) : 32'h42, 32'd0, 32'd0};
        send_config(index, 1, addresses, values, second_bad ? 0 : 6, 0);
        values = '{second_bad ? 32'h42 : 32'(good_value), 32'd0, 32'd0};
        send_config(index, 1, addresses, values, second_bad ? 6 : 0, 0);
        wait_source_line(index, index == 0 ? u_source0.v_active : u_source1.v_active);
        if (index == 0) begin
            one_island = u_source0.packet_queue.size() == 0;
            length = u_source0.island_length;
        end else begin
            one_island = u_source1.packet_queue.size() == 0;
            length = u_source1.island_length;
        end
        check(one_island && length == 10 + 64 + 2,
              $sformatf("the two packets of input %0d left in different islands (%0d characters)", index, length));

        repeat (2) wait_source_frame(index);
        read_register(REG_PACKET_ERRORS, counts_after);
        read_register(REG_IRQ_ENABLE, enable);
        $display("%s: input %0d, 0x3FF on channels 1 and 2 of the %s packet's first character on lane %0d, PACKET_ERRORS %08h, %08h before, IRQ_ENABLE %08h",
                 test_name, index, which, lane, counts_after, counts_before, enable);

        check(counts_after[8 * index +: 8] == expected && counts_after[8 * (1 - index) +: 8] == counts_before[8 * (1 - index) +: 8],
              $sformatf("PACKET_ERRORS %08h after 0x3FF on channels 1 and 2 of the %s packet's first character, input %0d lane %0d, %08h before, expected input %0d's count %0d",
                        counts_after, which, index, lane, counts_before, index, expected));
        check(enable[7:0] == good_value,
              $sformatf("IRQ_ENABLE %08h after 0x3FF on channels 1 and 2 of the %s packet's first character, input %0d lane %0d, expected %02h",
                        enable, which, index, lane, good_value));
    endtask

    // Lines of 112 characters, so that an island holds two packets. The
    // bad first character starts on each lane, in the first packet of the
    // island and then in the second.
    task automatic run_packet_first_both();
        set_panel(64, 8, 112, 16, 80);
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_source0.avi_enable = 1'b0;
        u_source1.avi_enable = 1'b0;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        for (int index = 0; index < 2; index++) begin
            for (int start = 0; start < 4; start++) bad_first_pair(index, start, 1'b0);
            for (int start = 0; start < 4; start++) bad_first_pair(index, start, 1'b1);
        end
        u_source0.island_start = 4;
        u_source1.island_start = 4;
        write_register(REG_IRQ_ENABLE, 32'hFF);
        check(u_sink.frames_bad == 0, "video disturbed by packets");
    endtask

    // Frames drawn by the bench for the return runs. RGB passes the pipe
    // unchanged, so a drawn frame is its own reference.
    function automatic logic [23:0] drawn_pixel(input int seed, input int index);
        logic [31:0] value;
        value = 32'(index) * 32'h9E37_79B1 + 32'(seed) * 32'h85EB_CA6B;
        value = value ^ (value >> 15);
        return value[23:0];
    endfunction

    task automatic draw_source(input int index, input int bank, input int seed);
        for (int i = 0; i < panel_width * panel_height; i++) begin
            if (index == 0) u_source0.pixels[bank][i] = drawn_pixel(seed, i);
            else u_source1.pixels[bank][i] = drawn_pixel(seed, i);
        end
    endtask

    task automatic draw_reference(input int slot, input int seed);
        for (int i = 0; i < panel_width * panel_height; i++) u_sink.reference_pixels[slot][i] = drawn_pixel(seed, i);
        u_sink.reference_valid[slot] = 1'b1;
    endtask

    // Reference that each line of the last frame on the lanes equals, "-"
    // where none does
    function automatic string frame_lines();
        string lines;
        lines = "";
        for (int y = 0; y < panel_height; y++) begin
            string mark;
            mark = "-";
            for (int r = 3; r >= 0; r--) begin
                bit same;
                same = u_sink.reference_valid[r];
                for (int x = 0; x < panel_width && same; x++) begin
                    if (u_sink.captured[y * panel_width + x] !== u_sink.reference_pixels[r][y * panel_width + x]) same = 1'b0;
                end
                if (same) mark = $sformatf("%0d", r);
            end
            lines = {lines, mark};
        end
        return lines;
    endfunction

    // Poll STATUS once a return from self-refresh has been asked for. The
    // link must stay off until LOCK has read 0 and then 1 again, so that it
    // resumes only on a lock taken after the loop's latest restart. The
    // first frame on the lanes must then equal the sink's reference and
    // land within a line, with resume done and no other event.
    task automatic watch_return(input string name, input realtime timeout);
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] irq_status;
        realtime limit;
        int trainings;
        int frames_before;
        int bad_before;
        int count_before;
        int frames_locked;
        bit low_seen;
        bit relocked;
        bit early;
        bit streaming;

        trainings = u_sink.tps1_starts;
        frames_before = u_sink.frames;
        bad_before = u_sink.frames_bad;
        count_before = source_frame_count(0);
        frames_locked = -1;
        low_seen = 1'b0;
        relocked = 1'b0;
        early = 1'b0;
        streaming = 1'b0;
        limit = $realtime + timeout;
        while (!streaming && $realtime < limit) begin
            read_register(REG_STATUS, status);
            if (!status[4]) begin
                low_seen = 1'b1;
            end else if (low_seen && !relocked) begin
                relocked = 1'b1;
                frames_locked = source_frame_count(0) - count_before;
            end
            if (!relocked && !early && (status[2:0] == 3'(STATE_RESUME) || status[7] || u_sink.tps1_starts != trainings)) begin
                early = 1'b1;
                fail($sformatf("%s: STATUS %08h and %0d trainings before LOCK returned, expected self-refresh with the link off",
                               name, status, u_sink.tps1_starts - trainings));
            end
            streaming = status[2:0] == 3'(STATE_NORMAL) && status[7];
            if (!streaming) #(200);
        end
        check(relocked || early, $sformatf("%s: LOCK not back within %0.0f us (STATUS %08h)", name, timeout / 1000.0, status));
        check(streaming || !relocked, $sformatf("%s: link not streaming within %0.0f us (STATUS %08h)", name, timeout / 1000.0, status));
        if (!streaming) return;

        // First frame of video
        read_register(REG_PHASE_ERROR, phase);
        $display("%s: %s, %s, streaming with STATUS %08h and PHASE_ERROR %0d slots", test_name, name,
                 relocked ? $sformatf("LOCK back after %0d frames of input 0", frames_locked) : "LOCK not back",
                 status, $signed(phase[23:0]));
        wait_frames(1, 3.0 * panel_frame_ns());
        read_register(REG_STATUS, status);
        read_register(REG_PHASE_ERROR, phase);
        read_register(REG_IRQ_STATUS, irq_status);
        check(u_sink.frames > frames_before && u_sink.frames_bad == bad_before && u_sink.last_match[u_sink.expect_reference],
              $sformatf("%s: first frame after the return not equal to the source (%0d frames, %0d bad)", name,
                        u_sink.frames - frames_before, u_sink.frames_bad - bad_before));
        check($signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
              $sformatf("%s: PHASE_ERROR %0d slots at the first frame, expected within a line", name, $signed(phase[23:0])));
        check(status[2:0] == 3'(STATE_NORMAL) && !status[3] && status[4] && status[7],
              $sformatf("%s: STATUS %08h at the first frame, expected normal, input 0, locked and streaming", name, status));
        check(irq_status[IRQ_RESUME_DONE] && irq_status[3:0] == 4'd0 && irq_status[7:6] == 2'd0,
              $sformatf("%s: IRQ_STATUS %08h at the first frame, expected resume done alone", name, irq_status));
    endtask

    // In self-refresh, locked, a nominal length, COMMIT and CONTROL 0 in
    // one burst. Writes of IRQ_ENABLE's own value fill the cycles between
    // the COMMIT and the CONTROL write.
    task automatic return_after_commit(input logic [31:0] nominal, input int delay, input string name);
        logic [11:0] addresses [$];
        logic [31:0] values [$];

        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);
        addresses = {REG_LINE_NOMINAL, REG_COMMIT};
        values = {nominal, 32'h1};
        for (int i = 1; i < delay; i++) begin
            addresses.push_back(REG_IRQ_ENABLE);
            values.push_back(32'h0000_00FF);
        end
        addresses.push_back(REG_CONTROL);
        values.push_back(32'h0);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        burst(addresses, values, name);
        watch_return(name, 300_000.0);
    endtask

    // CONTROL 0 two to ten cycles after the commit of the nominal length
    // already held
    task automatic run_return_commit_same();
        bring_up_input0();
        for (int delay = 2; delay <= 10; delay++) begin
            return_after_commit(line_nominal, delay, $sformatf("same nominal, CONTROL 0 %0d cycles after COMMIT", delay));
        end
    endtask

    // The same with a nominal length 4% above input 0's line, and then back
    // to input 0's own length, for each delay
    task automatic run_return_commit_long();
        bring_up_input0();
        for (int delay = 2; delay <= 10; delay++) begin
            return_after_commit(nominal_scaled(1.04), delay, $sformatf("nominal 4%% long, CONTROL 0 %0d cycles after COMMIT", delay));
            return_after_commit(line_nominal, delay, $sformatf("nominal back, CONTROL 0 %0d cycles after COMMIT", delay));
        end
    endtask

    // One packet from input 0 with a nominal length and then CONTROL 0, so
    // that the immediate write acts at the packet's commit, before the copy
    task automatic run_return_packet();
        logic [11:0] addresses [3];
        logic [31:0] values [3];
        logic [31:0] nominals [3];
        string names [3];

        bring_up_input0();
        nominals[0] = nominal_scaled(1.04);
        nominals[1] = line_nominal;
        nominals[2] = line_nominal;
        names = '{"packet with a nominal 4% long", "packet with the nominal back", "packet with the same nominal"};
        foreach (nominals[i]) begin
            enter_self_refresh(1'b1);
            write_register(REG_IRQ_STATUS, 32'hFF);
            addresses = '{REG_LINE_NOMINAL, REG_CONTROL, 12'd0};
            values = '{nominals[i], 32'h0, 32'h0};
            u_sink.next_check_mode = 1;
            u_sink.next_reference = 0;
            send_config(0, 2, addresses, values, 0, 0);
            watch_return(names[i], 300_000.0);
            expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, $sformatf("CONTROL after the %s", names[i]));
        end
    endtask

    // CONTROL 1, then CONTROL 0 a given number of cycles after it
    task automatic control_pulse(input int delay, input string name);
        longint first;
        write_register(REG_CONTROL, 32'h1);
        first = u_host.last_transfer;
        wait_core_cycles(delay - 2);
        write_register(REG_CONTROL, 32'h0);
        check(u_host.last_transfer - first == longint'(delay),
              $sformatf("%s: CONTROL 0 transferred %0d cycles after CONTROL 1, expected %0d", name,
                        u_host.last_transfer - first, delay));
    endtask

    // A switch to input 1, whose clock runs 25% slow, far outside the wide
    // range. After its lock time-out, CONTROL 1 and then 0 leave the hold,
    // and the panel must resume on input 0 only once the loop has locked
    // on it again. Lock time-outs of 4 to 7 frames, CONTROL 0 from 10 to
    // 210 cycles after CONTROL 1.
    task automatic run_return_after_failure();
        logic [31:0] status;
        bit reached;
        int delay;
        string name;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        rx1_period = 14.8976 * 1.25;
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);

        for (int round = 0; round < 4; round++) begin
            lock_timeout = 4 + round;
            delay = 10 + (200 * round + 1) / 3;
            name = $sformatf("lock time-out of %0d frames, CONTROL 0 %0d cycles after CONTROL 1", lock_timeout, delay);
            write_register(REG_LOCK, lock_register());
            write_register(REG_COMMIT, 32'h1);
            wait_copied(REG_COMMIT, 32'h1, 32'h0, "commit of LOCK while streaming");

            // Failed switch
            sink_expect(0, 0);
            write_register(REG_IRQ_STATUS, 32'hFF);
            write_register(REG_SWITCH, 32'h1);
            wait_register(REG_IRQ_STATUS, 32'h0F, 32'h04, 40.0 * panel_frame_ns(), 500.0, reached);
            check(reached, $sformatf("%s: no lock time-out alone after the switch to input 1", name));
            wait_register(REG_STATUS, 32'h20F, 32'h200 | 32'(STATE_PSR), 1000.0, 50.0, reached);
            read_register(REG_STATUS, status);
            check(reached, $sformatf("%s: STATUS %08h after the lock time-out, expected self-refresh on input 0 with bit 9", name, status));

            // Leave the hold
            write_register(REG_IRQ_STATUS, 32'hFF);
            u_sink.next_check_mode = 1;
            u_sink.next_reference = 0;
            control_pulse(delay, name);
            watch_return(name, 400_000.0);
            expect_register(REG_STATUS, 32'h200, 32'h200, $sformatf("%s: STATUS lock time-out after the return", name));
        end
    endtask

    // While streaming, a nominal length 15% above or 13% below input 0's
    // line, with a wide range of 28%. Three to seven frames later CONTROL 1,
    // and CONTROL 0 as soon as STATUS shows self-refresh. The return must
    // wait for a lock in the wide window around the new length.
    task automatic run_return_far_nominal();
        real factors [5];
        bit reached;
        string name;

        bring_up_input0();
        wide_fraction = 0.28;
        factors = '{1.15, 0.87, 1.15, 0.87, 1.15};
        foreach (factors[i]) begin
            name = $sformatf("nominal %0d%% of input 0's line, CONTROL 1 after %0d frames",
                             int'(100.0 * factors[i]), 3 + i);
            sink_expect(0, 0);
            write_register(REG_LINE_NOMINAL, nominal_scaled(factors[i]));
            write_register(REG_TRIM_RANGE, trim_range_value());
            write_register(REG_COMMIT, 32'h1);
            wait_copied(REG_COMMIT, 32'h1, 32'h0, "commit of the far nominal while streaming");
            repeat (3 + i) wait_source_frame(0);
            enter_self_refresh(1'b0);
            write_register(REG_IRQ_STATUS, 32'hFF);
            u_sink.next_check_mode = 1;
            u_sink.next_reference = 0;
            write_register(REG_CONTROL, 32'h0);
            watch_return(name, 300_000.0);
        end
    endtask

    // In self-refresh both sources change at their frame starts to 80 x 6
    // active pixels in 96 x 13, and the new panel is committed with its
    // nominal length and a wide range of 12%. The old 16-line frame is 23%
    // off the new source, so the panel locks only if panel_v_total follows
    // PANEL_V. No write to SWITCH.
    task automatic run_return_new_panel();
        logic [31:0] status;
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        bit reached;

        small_panel();
        load_source(0, 0, "switch_a_64x8");
        load_source(1, 0, "switch_b_64x8");
        load_reference(0, "switch_a_64x8");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);
        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);

        // New source timing from each source's frame start
        panel_width = 80;
        panel_height = 6;
        fork
            begin
                wait_source_frame(0);
                set_source_timing(0, 96, 80, 13, 6);
                draw_source(0, 0, 21);
            end
            begin
                wait_source_frame(1);
                set_source_timing(1, 96, 80, 13, 6);
                draw_source(1, 0, 22);
            end
        join

        // New panel, one commit
        wide_fraction = 0.12;
        set_panel(80, 6, 96, 13, 72);
        draw_reference(0, 21);
        u_sink.width = panel_width;
        u_sink.height = panel_height;
        u_sink.blank_lines = panel_v_total - panel_height;
        msa_from_panel();
        set_sink_msa(msa_now[0], msa_now[1], msa_now[2], msa_now[3], msa_now[4], msa_now[5], msa_now[6]);
        panel_writes(addresses, values);
        addresses.push_back(REG_COMMIT);
        values.push_back(32'h1);
        burst(addresses, values, "new panel and COMMIT in self-refresh");
        wait_register(REG_COMMIT, 32'h1, 32'h0, 10_000.0, 100.0, reached);
        check(reached, "commit of the new panel not copied at once in self-refresh");

        // Two frames on, the return
        repeat (2) wait_source_frame(0);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        write_register(REG_CONTROL, 32'h0);
        watch_return("new panel of 13 lines", 40.0 * panel_frame_ns());
        expect_whole_frames("the return on the new panel");
        read_register(REG_STATUS, status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7],
              $sformatf("STATUS %08h on the new panel, expected normal, locked and streaming", status));
    endtask

    // Returns with CONTROL 0 at offsets from -30 to +40 core cycles from the
    // clock at which input 0 sends the first active character of a frame,
    // and every fourth cycle from -100 to -32 for a design that starts link
    // resume some cycles after the write. Each source frame around the
    // return has content of its own, and the
    // first frame of video must be the source frame that its panel frame
    // start follows, whole. The training is short, so that the panel frame
    // start four lines after the source's falls in link resume's idle step.
    task automatic run_return_frame_start();
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] irq_status;
        realtime point;
        realtime moment;
        realtime frame_start;
        string lines;
        bit reached;
        int offsets [$];
        int seed;
        int frame;
        int slot;

        tps1_cycles = READ_TRAIN_CYCLES;
        tps2_cycles = READ_TRAIN_CYCLES;
        small_panel();
        seed = 100;
        draw_source(0, 0, seed);
        draw_reference(0, seed);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        bring_up(0);
        wait_frames(2, 100_000.0);
        measure_lane_delay();

        for (int offset = -100; offset < -30; offset += 4) offsets.push_back(offset);
        for (int offset = -30; offset <= 40; offset += 2) offsets.push_back(offset);
        foreach (offsets[i]) begin
            int offset;
            offset = offsets[i];
            enter_self_refresh(1'b1);
            write_register(REG_IRQ_STATUS, 32'hFF);

            // The frame shown before self-refresh is reference 0, the frame
            // at the offset's point reference 1 and the one after it
            // reference 2
            draw_reference(0, seed);
            wait_source_frame(0);
            draw_source(0, 1, seed + 1);
            draw_reference(1, seed + 1);
            stage_source(0, 1, 2'd0);
            frame_start = source_frame_time(0) + source_frame_ns(0);
            point = frame_start + rx0_period;
            fork
                begin
                    wait_source_frame(0);
                    draw_source(0, 0, seed + 2);
                    draw_reference(2, seed + 2);
                    stage_source(0, 0, 2'd0);
                end
            join_none
            u_sink.next_check_mode = 2;
            u_sink.next_reference = 1;
            control_at(32'h0, point, offset, moment);
            wait_register(REG_IRQ_STATUS, 32'h20, 32'h20, 4.0 * panel_frame_ns(), 100.0, reached);
            check(reached, $sformatf("CONTROL 0 at %0d cycles: no resume done", offset));
            wait_frames(1, 3.0 * panel_frame_ns());
            lines = frame_lines();
            seed += 2;

            // Source frame that the first frame on the lanes follows
            frame = int'($floor((u_sink.frame_start_time - read_lane_delay - frame_start) / source_frame_ns(0) + 0.5));
            slot = (frame <= 0) ? 1 : 2;
            read_register(REG_STATUS, status);
            read_register(REG_PHASE_ERROR, phase);
            read_register(REG_IRQ_STATUS, irq_status);
            $display("%s: CONTROL 0 at %0d cycles, first frame %0d source frames on, lines equal to references %s (0 before self-refresh, 1 that frame, 2 the next), STATUS %08h, PHASE_ERROR %0d slots",
                     test_name, offset, frame, lines, status, $signed(phase[23:0]));
            check(frame == 0 || frame == 1,
                  $sformatf("CONTROL 0 at %0d cycles: first frame on the lanes %0d source frames from the point", offset, frame));
            check(u_sink.last_match[slot] && !u_sink.last_match[0],
                  $sformatf("CONTROL 0 at %0d cycles: first frame equal to references %b, expected %0d", offset,
                            u_sink.last_match[2:0], slot));
            check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7]
                  && $signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
                  $sformatf("CONTROL 0 at %0d cycles: STATUS %08h and PHASE_ERROR %0d slots after the return", offset,
                            status, $signed(phase[23:0])));
            check(irq_status[IRQ_RESUME_DONE] && irq_status[3:0] == 4'd0 && irq_status[7:6] == 2'd0,
                  $sformatf("CONTROL 0 at %0d cycles: IRQ_STATUS %08h after the first frame, expected resume done alone",
                            offset, irq_status));
        end
    endtask

    // COMMIT written so that it is transferred a given number of core cycles
    // before a point
    task automatic commit_at(input realtime point, input int lead, output realtime moment);
        realtime start;
        start = point - lead * core_period - 10.0;
        check(start > $realtime, $sformatf("COMMIT %0d cycles before %0.0f ns already passed", lead, point));
        if (start > $realtime) #(start - $realtime);
        write_register(REG_COMMIT, 32'h1);
        moment = $realtime - core_period / 2.0;
    endtask

    // One return in which a nominal length is committed in link resume's
    // idle step, a given number of cycles before the predicted panel frame
    // start that ends it. CONTROL 0 goes 300 cycles ahead of that frame
    // start, so that link resume has trained and the pipe has written the
    // source's frame start by then.
    task automatic commit_in_resume(input logic [31:0] nominal, input int lead, input string name, output bit late);
        logic [31:0] status;
        realtime frame_start;
        realtime moment;
        bit reached;

        enter_self_refresh(1'b1);
        write_register(REG_IRQ_STATUS, 32'hFF);
        write_register(REG_LINE_NOMINAL, nominal);
        write_register(REG_TRIM_RANGE, trim_range_value());
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        predict_panel_line(0, 4000.0, frame_start);
        control_at(32'h0, frame_start, -300, moment);
        commit_at(frame_start, lead, moment);

        // A commit at or after the frame start meets a streaming link and
        // waits for vertical blank, so LOCK still reads 1 here. Any earlier
        // commit has restarted the loop by now.
        wait_core_cycles(70);
        read_register(REG_STATUS, status);
        late = status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7];
        $display("%s: %s, transferred %0.1f cycles before the predicted frame start, STATUS %08h 70 cycles later",
                 test_name, name, (frame_start - moment) / core_period, status);
        if (!late) begin
            watch_return(name, 300_000.0);
            return;
        end

        // The narrow range may not reach the new length with the link on, so
        // the next round's self-refresh takes the relock
        $display("%s: %s, taken while streaming", test_name, name);
        sink_expect(0, 0);
        wait_register(REG_STATUS, 32'h10, 32'h0, 4.0 * panel_frame_ns(), 200.0, reached);
        check(reached, $sformatf("%s: no restart after a commit taken while streaming", name));
    endtask

    // Nominal lengths 4% above input 0's line, or back to the line's own
    // length, committed in link resume from 6 cycles after the predicted
    // panel frame start to 12 before it. The latest lead whose commit was
    // taken while streaming marks the frame start's own cycle. Then 15%
    // above at 1 to 12 cycles before that cycle.
    task automatic run_return_commit_resume();
        string name;
        bit late;
        int boundary;

        tps1_cycles = READ_TRAIN_CYCLES;
        tps2_cycles = READ_TRAIN_CYCLES;
        wide_fraction = 0.28;
        bring_up_input0();

        boundary = -7;
        for (int lead = -6; lead <= 12; lead++) begin
            if (lead % 2) name = $sformatf("nominal back, COMMIT %0d cycles ahead", lead);
            else name = $sformatf("nominal 4%% long, COMMIT %0d cycles ahead", lead);
            commit_in_resume((lead % 2) ? line_nominal : nominal_scaled(1.04), lead, name, late);
            if (late) boundary = lead;
        end
        $display("%s: latest commit taken while streaming %0d cycles ahead of the predicted frame start", test_name,
                 boundary);
        check(boundary >= -6 && boundary <= 2,
              $sformatf("commits taken while streaming up to %0d cycles ahead, expected the frame start from -6 to 2",
                        boundary));

        for (int lead = 1; lead <= 12; lead++) begin
            if (lead % 2) name = $sformatf("nominal 15%% long, COMMIT %0d cycles before the frame start", lead);
            else name = $sformatf("nominal back, COMMIT %0d cycles before the frame start", lead);
            commit_in_resume((lead % 2) ? nominal_scaled(1.15) : line_nominal, boundary + lead, name, late);
            check(!late || lead == 1, $sformatf("%s: taken while streaming", name));
        end
    endtask

    // Return from self-refresh with a configuration packet of input 0 in
    // every source frame, in its own island after active line 1, which
    // writes LINK_TRAIN with the value it holds. In self-refresh SETPOINT
    // is committed and the loop settles for eight frames. CONTROL 0 goes 20
    // cycles after a panel frame start, so the next one (F1) is the first
    // with link resume trained and a source frame start written. Video must
    // come at F1, or at the frame start after it when a copy was busy at F1.
    realtime packet_lead_min = 1.0e9;
    realtime packet_lead_max = -1.0e9;
    int packet_deferred = 0;

    task automatic packet_every_frame_return(input int setpoint);
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] irq_status;
        realtime frame_start;
        realtime moment;
        realtime lead;
        realtime first;
        realtime limit;
        int frames_before;
        int bad_before;
        bit reached;
        bit streaming;
        string name;

        name = $sformatf("SETPOINT %0d", setpoint);

        // The link goes off at the end of the line after the self-refresh
        // packet, which on this source can be a line after STATUS shows
        // self-refresh
        sink_expect(0, 0);
        write_register(REG_CONTROL, 32'h1);
        wait_register(REG_STATUS, 32'h17, 32'h10 | 32'(STATE_PSR), 4.0 * panel_frame_ns(), 500.0, reached);
        limit = $realtime + 2.0 * source_line_ns(0);
        while (edp_tx_enable !== 1'b0 && $realtime < limit) #(10);
        check(reached && edp_tx_enable === 1'b0, {name, ": self-refresh not reached locked with the link off"});

        setpoint_slots = setpoint;
        write_register(REG_SETPOINT, 32'(setpoint));
        write_register(REG_COMMIT, 32'h1);
        wait_copied(REG_COMMIT, 32'h1, 32'h0, {name, " in self-refresh"});
        repeat (8) wait_source_frame(0);
        expect_register(REG_STATUS, 32'h17, 32'h10 | 32'(STATE_PSR), {name, ": STATUS after eight frames to settle"});
        write_register(REG_IRQ_STATUS, 32'hFF);

        // Where the packet's island ends against the panel frame start
        wait_source_line(0, 3);
        predict_panel_line(0, 3000.0, frame_start);
        lead = frame_start - u_source0.frame_packet_time;
        while (lead > source_frame_ns(0) / 2.0) lead -= source_frame_ns(0);
        if (lead < packet_lead_min) packet_lead_min = lead;
        if (lead > packet_lead_max) packet_lead_max = lead;

        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        frames_before = u_sink.frames;
        bad_before = u_sink.frames_bad;
        control_at(32'h0, frame_start, 20, moment);
        first = frame_start + panel_frame_ns();
        limit = first + panel_frame_ns() + 1000.0;
        streaming = 1'b0;
        while (!streaming && $realtime < limit) begin
            read_register(REG_STATUS, status);
            streaming = status[2:0] == 3'(STATE_NORMAL) && status[7];
            if (!streaming) #(100);
        end
        $display("%s: %s, island ends %0.1f cycles before the panel frame start, %s", test_name, name,
                 lead / core_period,
                 streaming ? $sformatf("video %0.1f frames after F1", ($realtime - first) / panel_frame_ns())
                           : $sformatf("no video by the frame start after F1, STATUS %08h", status));
        check(streaming, $sformatf("%s: STATUS %08h by the panel frame start after F1, expected normal and streaming (island ends %0.1f cycles before the frame start)",
                                   name, status, lead / core_period));

        if (streaming && $realtime > first + panel_frame_ns() / 2.0) packet_deferred++;

        // A held return is let go by stopping the packet, so that the next
        // set point starts from normal
        if (!streaming) begin
            u_source0.frame_packet_enable = 1'b0;
            wait_register(REG_STATUS, 32'h87, 32'h80 | 32'(STATE_NORMAL), 3.0 * panel_frame_ns(), 200.0, streaming);
            read_register(REG_STATUS, status);
            $display("%s: %s, with the packet stopped STATUS %08h", test_name, name, status);
            u_source0.frame_packet_enable = 1'b1;
            return;
        end

        wait_frames(1, 2.0 * panel_frame_ns());
        read_register(REG_STATUS, status);
        read_register(REG_PHASE_ERROR, phase);
        read_register(REG_IRQ_STATUS, irq_status);
        check(u_sink.frames > frames_before && u_sink.frames_bad == bad_before && u_sink.last_match[0],
              $sformatf("%s: frames after the return not equal to the source (%0d frames, %0d bad)", name,
                        u_sink.frames - frames_before, u_sink.frames_bad - bad_before));
        check($signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
              $sformatf("%s: PHASE_ERROR %0d slots after the return, expected within a line", name, $signed(phase[23:0])));
        check(status[2:0] == 3'(STATE_NORMAL) && !status[3] && status[4] && status[7],
              $sformatf("%s: STATUS %08h after the return, expected normal, input 0, locked and streaming", name, status));
        check(irq_status[IRQ_RESUME_DONE] && irq_status[3:0] == 4'd0 && irq_status[7:6] == 2'd0,
              $sformatf("%s: IRQ_STATUS %08h after the return, expected resume done alone", name, irq_status));
    endtask

    // Source 256/384 x 20/24 on input 0 with a wide range of 12%. SETPOINT
    // sweeps the packet's commit across the panel frame start.
    task automatic run_return_packet_every_frame();
        logic [43:0] writes [3];

        wide_fraction = 0.12;
        set_panel(256, 20, 384, 24, 150);
        draw_source(0, 0, 33);
        draw_reference(0, 33);
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        place_at_switch = 1'b1;
        bring_up(0);
        wait_frames(2, 200_000.0);

        writes = '{{REG_LINK_TRAIN, 16'(tps2_cycles), 16'(tps1_cycles)}, 44'd0, 44'd0};
        u_source0.frame_packet = config_packet(1, writes);
        u_source0.frame_packet_line = 1;
        u_source0.frame_packet_start = panel_width + 8;
        u_source0.frame_packet_enable = 1'b1;

        for (int setpoint = 150; setpoint <= 207; setpoint += 3) packet_every_frame_return(setpoint);
        $display("%s: islands ending from %0.1f to %0.1f cycles before the panel frame start, video a frame after F1 in %0d returns",
                 test_name, packet_lead_min / core_period, packet_lead_max / core_period, packet_deferred);
        u_source0.frame_packet_enable = 1'b0;
        expect_register(REG_LINK_TRAIN, 32'hFFFF_FFFF, {16'(tps2_cycles), 16'(tps1_cycles)}, "LINK_TRAIN at the end");
    endtask

    // Pipe settings committed while streaming a source of 20 active lines
    // in 24. The receive clocks run at 20 ns, the word rate that the pipe
    // takes at two pixels per cycle, so that build carries the lines too.
    logic [23:0] seam_source [64 * 20];

    // Reference slot from the matrix and dither of a vector's settings
    task automatic seam_reference(input int slot, input string name);
        int coefficients [9];
        int offsets [3];
        load_vector(name, "cfg");
        for (int n = 0; n < 12; n++) begin
            logic [31:0] word;
            word = vector_config[1 + n / 2];
            if (n < 9) coefficients[n] = signed14(word[16 * (n % 2) +: 14]);
            else offsets[n - 9] = signed14(word[16 * (n % 2) +: 14]);
        end
        for (int i = 0; i < 64 * 20; i++) begin
            u_sink.reference_pixels[slot][i] = pipe_pixel(seam_source[i], 1'b1, coefficients, offsets,
                                                          vector_config[7][0], i % 64, i / 64);
        end
        u_sink.reference_valid[slot] = 1'b1;
    endtask

    // Commit a vector's settings while streaming. Every frame on the lanes
    // must equal one reference whole, and the new one must follow.
    task automatic seam_commit(input string name, input int slot, input string where);
        int frames_before;
        int bad_before;
        int count_before;
        logic [31:0] status;
        logic [31:0] phase;
        bit reached;

        read_register(REG_STATUS, status);
        read_register(REG_PHASE_ERROR, phase);
        $display("%s: %s commit with SETPOINT %0d, PHASE_ERROR %0d slots, STATUS %08h", test_name, name,
                 setpoint_slots, $signed(phase[23:0]), status);
        check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7],
              $sformatf("STATUS %08h before the commit %s, expected normal, locked and streaming", status, where));

        sink_expect(2, slot);
        frames_before = u_sink.frames;
        bad_before = u_sink.frames_bad;
        count_before = u_sink.match_count[slot];
        wait_source_frame(0);
        program_pipe(name);
        write_register(REG_COMMIT, 32'h1);
        wait_register(REG_COMMIT, 32'h1, 32'h0, 200_000.0, 1000.0, reached);
        check(reached, $sformatf("the commit of %s %s was never copied", name, where));
        wait_frames(4, 400_000.0);

        $display("%s: %0d frames after the commit %s, %0d not whole, %0d as %s", test_name,
                 u_sink.frames - frames_before, where, u_sink.frames_bad - bad_before,
                 u_sink.match_count[slot] - count_before, name);
        check(u_sink.frames_bad == bad_before,
              $sformatf("%0d of %0d frames after the commit %s equal neither setting whole",
                        u_sink.frames_bad - bad_before, u_sink.frames - frames_before, where));
        check(u_sink.match_count[slot] - count_before >= 2 && u_sink.last_match[slot],
              $sformatf("the settings of %s committed %s not shown whole", name, where));
    endtask

    // The set point starts two lines into the source frame, so the panel's
    // vertical-blank start falls in the source's blank, and then moves to
    // eight lines, where it falls in the source's active line 4
    task automatic run_matrix_setpoint();
        logic [31:0] state;
        logic [31:0] status;
        logic [31:0] phase;
        logic [31:0] packet_errors;
        logic [31:0] irq_status;
        bit reached;

        check_pipe_formulas("ycc444_64x8");
        check_pipe_formulas("ycc444_64x8_alt");
        rx0_period = 20.0;
        rx1_period = 20.0;
        set_panel(64, 20, 80, 24, 40);

        // Random full-range YCbCr 4:4:4 from a fixed seed
        state = 32'h4B42_0004;
        for (int i = 0; i < 64 * 20; i++) begin
            state = state * 32'd1664525 + 32'd1013904223;
            seam_source[i] = state[31:8];
            u_source0.pixels[0][i] = seam_source[i];
        end
        u_source0.avi_format = 2'd2;
        seam_reference(0, "ycc444_64x8");
        seam_reference(1, "ycc444_64x8_alt");
        u_sink.next_check_mode = 1;
        u_sink.next_reference = 0;
        check_reset_switch = 1'b1;
        place_at_switch = 1'b1;
        bring_up(0);
        wait_frames(2, 200_000.0);
        check(u_sink.match_count[0] >= 2 && u_sink.last_match[0], "frames with the reset settings not as the pipe formulas");

        // Set point inside the source's vertical blank
        seam_commit("ycc444_64x8_alt", 1, "with the set point in the source's blank");

        // Set point past the source's vertical blank
        setpoint_slots = 160;
        write_register(REG_SETPOINT, 32'(setpoint_slots));
        write_register(REG_COMMIT, 32'h1);
        wait_register(REG_STATUS, 32'h10, 32'h0, 5 * panel_frame_ns(), 500.0, reached);
        check(reached, "LOCK still set five frames after SETPOINT moved by six lines");
        wait_register(REG_STATUS, 32'h10, 32'h10, 30 * panel_frame_ns(), 2000.0, reached);
        check(reached, "no lock within 30 frames at SETPOINT 160");
        read_register(REG_PHASE_ERROR, phase);
        check($signed(phase[23:0]) > -line_slots() && $signed(phase[23:0]) < line_slots(),
              $sformatf("PHASE_ERROR %0d slots at lock with SETPOINT 160", $signed(phase[23:0])));
        check(u_sink.last_match[1], "frames during the slew to SETPOINT 160 not whole");
        seam_commit("ycc444_64x8", 0, "with the set point past the source's blank");

        read_register(REG_PACKET_ERRORS, packet_errors);
        read_register(REG_IRQ_STATUS, irq_status);
        read_register(REG_STATUS, status);
        check(fifo_counts(packet_errors) == 32'd0 && irq_status[IRQ_OVERFLOW] == 1'b0 && irq_status[IRQ_UNDERFLOW] == 1'b0,
              $sformatf("FIFO errors (PACKET_ERRORS %08h, IRQ_STATUS %08h)", packet_errors, irq_status));
        check(status[2:0] == 3'(STATE_NORMAL) && status[4] && status[7],
              $sformatf("STATUS %08h at the end, expected normal, locked and streaming", status));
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

    // Run dispatch
    // The runs start from initial blocks of their own, a few runs to a
    // block. The simulator inlines every task that a block calls into one
    // coroutine, and with all runs in one block the C++ compiler took more
    // than half an hour on it. The main block waits for every group, and a
    // name that no group knows fails the run.
    logic dispatch_ready = 1'b0;
    logic [5:0] group_done = '0;
    logic [5:0] group_missed = '0;

    initial begin
        wait (dispatch_ready);
        case (test_name)
            "workload": run_workload();
            "switch": run_switch();
            "reset_rx": run_reset_rx();
            "reset_core": run_reset_core();
            "reset_link": run_reset_link();
            "switch_fail": run_switch_fail();
            "formats": run_formats();
            default: group_missed[0] = 1'b1;
        endcase
        group_done[0] = 1'b1;
    end

    initial begin
        wait (dispatch_ready);
        case (test_name)
            "packets": run_packets();
            "matrix_commit": run_matrix_commit();
            "fifo_link": run_fifo_link();
            "phase_range": run_phase_range();
            "requests": run_requests();
            "gate_writes": run_gate_writes();
            "gate_commit": run_gate_commit();
            "relock": run_relock();
            default: group_missed[1] = 1'b1;
        endcase
        group_done[1] = 1'b1;
    end

    initial begin
        wait (dispatch_ready);
        case (test_name)
            "link_gate": run_link_gate();
            "island_gap": run_island_gap();
            "nominal_reset": run_nominal_reset();
            "nominal_stream": run_nominal_stream();
            "nominal_switch": run_nominal_switch();
            "nominal_resume": run_nominal_resume();
            "reset_link_psr": run_reset_link_psr();
            "read_frame": run_read_frame();
            "packet_first_both": run_packet_first_both();
            default: group_missed[2] = 1'b1;
        endcase
        group_done[2] = 1'b1;
    end

    initial begin
        wait (dispatch_ready);
        case (test_name)
            "read_settle": run_read_settle();
            "read_reset": run_read_reset();
            "relock_never": run_relock_never();
            "relock_switch_fail": run_relock_switch_fail();
            "nominal_far_stream": run_nominal_far_stream();
            "nominal_far_long": run_nominal_far_long();
            "train_long": run_train_long();
            "return_packet_every_frame": run_return_packet_every_frame();
            default: group_missed[3] = 1'b1;
        endcase
        group_done[3] = 1'b1;
    end

    initial begin
        wait (dispatch_ready);
        case (test_name)
            "tall_panel": run_tall_panel();
            "large_phase_input1": run_large_phase_input1();
            "lock_low_edge": run_lock_low_edge();
            "fifo_high_fill": run_fifo_high_fill();
            "lock_after_slew": run_lock_after_slew();
            "matrix_setpoint": run_matrix_setpoint();
            "return_commit_same": run_return_commit_same();
            "return_commit_long": run_return_commit_long();
            default: group_missed[4] = 1'b1;
        endcase
        group_done[4] = 1'b1;
    end

    initial begin
        wait (dispatch_ready);
        case (test_name)
            "return_packet": run_return_packet();
            "return_after_failure": run_return_after_failure();
            "return_far_nominal": run_return_far_nominal();
            "return_new_panel": run_return_new_panel();
            "return_frame_start": run_return_frame_start();
            "window_one_miss": run_window_one_miss();
            "packet_first_char": run_packet_first_char();
            "packet_cut_pair": run_packet_cut_pair();
            "return_commit_resume": run_return_commit_resume();
            default: group_missed[5] = 1'b1;
        endcase
        group_done[5] = 1'b1;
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

        dispatch_ready = 1'b1;
        wait (&group_done);
        if (&group_missed) fail({"unknown test ", test_name});

        #(1000);
        errors += u_sink.errors + u_host.errors;
        $display("%s: %0d frames checked, %0d sink errors, %0d sideband errors, %0d bench errors",
                 test_name, u_sink.frames, u_sink.errors, u_host.errors, errors - u_sink.errors - u_host.errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
        $finish;
    end

endmodule
