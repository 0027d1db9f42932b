// Unit testbench for sideband_port and config_regs: read latency, reset
// values, RW1C, immediate registers, counters and the commit rules.
module ctrl_config_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Pins and inputs, as the design sees them
    logic         sb_valid = 1'b0;
    logic         sb_ready;
    logic         sb_write = 1'b0;
    logic [11:0]  sb_addr = '0;
    logic [31:0]  sb_wdata = '0;
    logic         sb_rvalid;
    logic [31:0]  sb_rdata;
    logic         sb_irq;

    logic         req_valid;
    logic         req_ready;
    logic         req_write;
    logic [11:0]  req_addr;
    logic [31:0]  req_wdata;
    logic         resp_valid;
    logic [31:0]  resp_rdata;
    logic         irq;

    logic         cfg0_valid = 1'b0;
    logic [44:0]  cfg0_word = '0;
    logic         cfg0_ready;
    logic         cfg1_valid = 1'b0;
    logic [44:0]  cfg1_word = '0;
    logic         cfg1_ready;
    logic         vblank_start = 1'b0;
    logic [1:0]   source_in_reset = 2'b00;

    logic [2:0]   seq_state = 3'd2;
    logic [15:0]  seq_status = 16'h0000;
    logic [5:0]   seq_events = 6'd0;
    logic         active_input = 1'b0;
    logic [1:0]   source_present = 2'b00;
    logic [1:0]   packet_error = 2'b00;
    logic [1:0]   pixel_overflow = 2'b00;
    logic [1:0]   fifo_errors = 2'b00;
    logic [23:0]  phase_error = 24'h000000;
    logic [31:0]  line_length = 32'h03F5_090F;
    logic [51:0]  source0_timing = '0;
    logic [51:0]  source1_timing = '0;
    logic [23:0]  source0_period = '0;
    logic [23:0]  source1_period = '0;

    // The same inputs as the tasks set them, packet words apart
    typedef struct packed {
        logic         rst_n;
        logic         sb_valid;
        logic         sb_write;
        logic [11:0]  sb_addr;
        logic [31:0]  sb_wdata;
        logic         vblank_start;
        logic [1:0]   source_in_reset;
        logic [2:0]   seq_state;
        logic [15:0]  seq_status;
        logic [5:0]   seq_events;
        logic         active_input;
        logic [1:0]   source_present;
        logic [1:0]   packet_error;
        logic [1:0]   pixel_overflow;
        logic [1:0]   fifo_errors;
        logic [23:0]  phase_error;
        logic [31:0]  line_length;
        logic [51:0]  source0_timing;
        logic [51:0]  source1_timing;
        logic [23:0]  source0_period;
        logic [23:0]  source1_period;
    } inputs_t;

    inputs_t stimulus = '{seq_state: 3'd2, line_length: 32'h03F5_090F, default: '0};

    logic [11:0]  h_active_slots;
    logic [11:0]  h_total_slots;
    logic [11:0]  v_active;
    logic [11:0]  v_total;
    logic [31:0]  line_length_nominal;
    logic [23:0]  setpoint;
    logic [3:0]   kp_shift;
    logic [3:0]   ki_shift;
    logic [7:0]   lock_timeout;
    logic [7:0]   lock_frames;
    logic [15:0]  narrow_range;
    logic [15:0]  wide_range;
    logic [15:0]  tps1_cycles;
    logic [15:0]  tps2_cycles;
    logic [125:0] matrix;
    logic [41:0]  offsets;
    logic         dither_enable;
    logic [191:0] msa;
    logic         psr_request;
    logic         switch_request;
    logic         switch_target;

    sideband_port u_sideband (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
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

    config_regs u_config (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_mode          (1'b0),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .resp_valid         (resp_valid),
        .resp_rdata         (resp_rdata),
        .cfg0_valid         (cfg0_valid),
        .cfg0_word          (cfg0_word),
        .cfg0_ready         (cfg0_ready),
        .cfg1_valid         (cfg1_valid),
        .cfg1_word          (cfg1_word),
        .cfg1_ready         (cfg1_ready),
        .vblank_start       (vblank_start),
        .seq_state          (seq_state),
        .seq_status         (seq_status),
        .seq_events         (seq_events),
        .active_input       (active_input),
        .source_present     (source_present),
        .source_in_reset    (source_in_reset),
        .window_miss        (2'b00),
        .packet_error       (packet_error),
        .pixel_overflow     (pixel_overflow),
        .fifo_errors        (fifo_errors),
        .phase_error        (phase_error),
        .line_length        (line_length),
        .source0_timing     (source0_timing),
        .source1_timing     (source1_timing),
        .source0_period     (source0_period),
        .source1_period     (source1_period),
        .h_active_slots     (h_active_slots),
        .h_total_slots      (h_total_slots),
        .v_active           (v_active),
        .v_total            (v_total),
        .line_length_nominal(line_length_nominal),
        .setpoint           (setpoint),
        .kp_shift           (kp_shift),
        .ki_shift           (ki_shift),
        .lock_timeout       (lock_timeout),
        .lock_frames        (lock_frames),
        .narrow_range       (narrow_range),
        .wide_range         (wide_range),
        .tps1_cycles        (tps1_cycles),
        .tps2_cycles        (tps2_cycles),
        .matrix             (matrix),
        .offsets            (offsets),
        .dither_enable      (dither_enable),
        .msa                (msa),
        .psr_request        (psr_request),
        .switch_request     (switch_request),
        .switch_target      (switch_target),
        .irq                (irq)
    );

    // Register addresses
    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] CONTROL       = 12'h001;
    localparam logic [11:0] SWITCH        = 12'h002;
    localparam logic [11:0] STATUS        = 12'h003;
    localparam logic [11:0] IRQ_STATUS    = 12'h004;
    localparam logic [11:0] IRQ_ENABLE    = 12'h005;
    localparam logic [11:0] PACKET_ERRORS = 12'h006;
    localparam logic [11:0] PHASE_ERROR   = 12'h007;
    localparam logic [11:0] SOURCE0_H     = 12'h008;
    localparam logic [11:0] SOURCE0_V     = 12'h009;
    localparam logic [11:0] SOURCE1_H     = 12'h00A;
    localparam logic [11:0] SOURCE1_V     = 12'h00B;
    localparam logic [11:0] SOURCE0_PERIOD = 12'h00C;
    localparam logic [11:0] SOURCE1_PERIOD = 12'h00D;
    localparam logic [11:0] LINE_LENGTH   = 12'h00E;
    localparam logic [11:0] COMMIT        = 12'h00F;
    localparam logic [11:0] PANEL_H       = 12'h010;
    localparam logic [11:0] PANEL_V       = 12'h011;
    localparam logic [11:0] LINE_NOMINAL  = 12'h012;
    localparam logic [11:0] SETPOINT      = 12'h013;
    localparam logic [11:0] LOCK          = 12'h014;
    localparam logic [11:0] TRIM_RANGE    = 12'h015;
    localparam logic [11:0] MATRIX0       = 12'h020;
    localparam logic [11:0] MATRIX1       = 12'h021;
    localparam logic [11:0] MATRIX2       = 12'h022;
    localparam logic [11:0] MATRIX4       = 12'h024;
    localparam logic [11:0] MATRIX5       = 12'h025;
    localparam logic [11:0] PIPE          = 12'h026;
    localparam logic [11:0] MSA_H         = 12'h030;
    localparam logic [11:0] MSA_MISC      = 12'h036;

    // Copy sequence length after a vertical-blank start, with margin
    localparam int COPY_WAIT = 32;

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
        if (got !== expected) begin
            $error("%s: got %h, expected %h (cycle %0d)", what, got, expected, cycle);
            errors++;
        end
    endtask

    // Read latency monitor: every read accepted at edge N answers in the
    // cycle after edge N+3, and sb_rdata is 0 outside a response
    int accept_edges [$];
    int reads_checked = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (sb_rvalid) begin
                if (accept_edges.size() == 0 || accept_edges[0] != cycle - 4) begin
                    $error("sb_rvalid without a read accepted four edges before (cycle %0d)", cycle);
                    errors++;
                end
                if (accept_edges.size() != 0) begin
                    void'(accept_edges.pop_front());
                end
                reads_checked++;
            end else begin
                if (accept_edges.size() != 0 && accept_edges[0] == cycle - 4) begin
                    $error("read accepted at cycle %0d got no response", accept_edges[0]);
                    errors++;
                    void'(accept_edges.pop_front());
                end
                if (sb_rdata !== 32'h0) begin
                    $error("sb_rdata %h while sb_rvalid is low", sb_rdata);
                    errors++;
                end
            end
            if (sb_valid && sb_ready && !sb_write) begin
                accept_edges.push_back(cycle);
            end
        end
    end

    // Sideband requests
    task automatic sb_request(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = write;
        stimulus.sb_addr = address;
        stimulus.sb_wdata = data;
        do begin
            @(posedge clk);
        end while (!sb_ready);
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.sb_write = 1'b0;
    endtask

    task automatic sb_write_reg(input logic [11:0] address, input logic [31:0] data);
        sb_request(1'b1, address, data);
    endtask

    task automatic sb_read_reg(input logic [11:0] address, output logic [31:0] data);
        sb_request(1'b0, address, 32'h0);
        while (!sb_rvalid) begin
            @(posedge clk);
            #1;
        end
        data = sb_rdata;
    endtask

    task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;
        sb_read_reg(address, data);
        check($sformatf("register %h", address), data, expected);
    endtask

    // Packet FIFOs: a word leaves when the model releases it and ready is high
    logic [44:0] input0_fifo [$];
    logic [44:0] input1_fifo [$];
    logic        fifo_hold = 1'b0;

    // Pops are decided at the edge and applied just after it, so a wait for
    // an empty FIFO at that edge still counts the word
    always @(posedge clk) begin
        automatic logic pop0 = cfg0_valid && cfg0_ready;
        automatic logic pop1 = cfg1_valid && cfg1_ready;
        #1;
        if (pop0) begin
            void'(input0_fifo.pop_front());
        end
        if (pop1) begin
            void'(input1_fifo.pop_front());
        end
    end

    // Input driver
    // Every input changes here, 1 ns after a falling edge. The clock gate of
    // a packet list closes its latch at the rising edge, so a word that
    // changed in that time step could load the list's valid flops and miss
    // its entry flops.
    always @(negedge clk) begin
        #1;
        rst_n <= stimulus.rst_n;
        sb_valid <= stimulus.sb_valid;
        sb_write <= stimulus.sb_write;
        sb_addr <= stimulus.sb_addr;
        sb_wdata <= stimulus.sb_wdata;
        cfg0_valid <= !fifo_hold && (input0_fifo.size() != 0);
        cfg0_word <= (input0_fifo.size() != 0) ? input0_fifo[0] : 45'd0;
        cfg1_valid <= !fifo_hold && (input1_fifo.size() != 0);
        cfg1_word <= (input1_fifo.size() != 0) ? input1_fifo[0] : 45'd0;
        vblank_start <= stimulus.vblank_start;
        source_in_reset <= stimulus.source_in_reset;
        seq_state <= stimulus.seq_state;
        seq_status <= stimulus.seq_status;
        seq_events <= stimulus.seq_events;
        active_input <= stimulus.active_input;
        source_present <= stimulus.source_present;
        packet_error <= stimulus.packet_error;
        pixel_overflow <= stimulus.pixel_overflow;
        fifo_errors <= stimulus.fifo_errors;
        phase_error <= stimulus.phase_error;
        line_length <= stimulus.line_length;
        source0_timing <= stimulus.source0_timing;
        source1_timing <= stimulus.source1_timing;
        source0_period <= stimulus.source0_period;
        source1_period <= stimulus.source1_period;
    end

    task automatic packet_word(input int source, input logic last, input logic [11:0] address,
                               input logic [31:0] data);
        if (source == 0) begin
            input0_fifo.push_back({last, address, data});
        end else begin
            input1_fifo.push_back({last, address, data});
        end
    endtask

    task automatic wait_fifos_empty();
        while (input0_fifo.size() != 0 || input1_fifo.size() != 0) begin
            @(posedge clk);
        end
        @(posedge clk);
    endtask

    task automatic pulse_vblank();
        @(negedge clk);
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (COPY_WAIT) @(posedge clk);
    endtask

    // Reset values
    typedef struct {
        logic [11:0] address;
        logic [31:0] value;
    } register_value_t;

    register_value_t reset_table [] = '{
        '{12'h000, 32'h4B42_0001}, '{12'h001, 32'h0000_0000}, '{12'h002, 32'h0000_0000},
        '{12'h004, 32'h0000_0000}, '{12'h005, 32'h0000_0000}, '{12'h006, 32'h0000_0000},
        '{12'h00E, 32'h03F5_090F}, '{12'h00F, 32'h0000_0000},
        '{12'h010, 32'h02A8_0280}, '{12'h011, 32'h066E_0640}, '{12'h012, 32'h03F5_090F},
        '{12'h013, 32'h0000_0440}, '{12'h014, 32'h0004_4056}, '{12'h015, 32'h1443_0103},
        '{12'h016, 32'h03E8_03E8},
        '{12'h020, 32'h04A8_072C}, '{12'h021, 32'h3DDE_0000}, '{12'h022, 32'h3F26_04A8},
        '{12'h023, 32'h04A8_0000}, '{12'h024, 32'h307E_0873}, '{12'h025, 32'h2DF0_04CE},
        '{12'h026, 32'h0000_0001},
        '{12'h030, 32'h0070_0AA0}, '{12'h031, 32'h002B_066E}, '{12'h032, 32'h8006_0020},
        '{12'h033, 32'h0640_0A00}, '{12'h034, 32'h0000_7F4A}, '{12'h035, 32'h0000_8000},
        '{12'h036, 32'h0000_0020},
        '{12'h017, 32'h0000_0000}, '{12'h03F, 32'h0000_0000}, '{12'h410, 32'h0000_0000}
    };

    // Checks of the active-set outputs against register fields
    task automatic check_outputs();
        logic [31:0] data;
        sb_read_reg(PANEL_H, data);
        check("h_active_slots", {20'd0, h_active_slots}, {20'd0, data[11:0]});
        check("h_total_slots", {20'd0, h_total_slots}, {20'd0, data[27:16]});
        sb_read_reg(PANEL_V, data);
        check("v_active", {20'd0, v_active}, {20'd0, data[11:0]});
        check("v_total", {20'd0, v_total}, {20'd0, data[27:16]});
        sb_read_reg(LOCK, data);
        check("lock fields", {8'd0, kp_shift, ki_shift, lock_timeout, lock_frames},
              {8'd0, data[3:0], data[7:4], data[15:8], data[23:16]});
        for (int n = 0; n < 12; n++) begin
            logic [13:0] field;
            sb_read_reg(MATRIX0 + 12'(n / 2), data);
            field = (n % 2 == 0) ? data[13:0] : data[29:16];
            if (n < 9) begin
                check($sformatf("coefficient %0d", n), {18'd0, matrix[14*n+:14]}, {18'd0, field});
            end else begin
                check($sformatf("offset %0d", n - 9), {18'd0, offsets[14*(n-9)+:14]}, {18'd0, field});
            end
        end
        sb_read_reg(PIPE, data);
        check("dither_enable", {31'd0, dither_enable}, data);
        for (int k = 0; k < 4; k++) begin
            sb_read_reg(MSA_H + 12'(k), data);
            check($sformatf("msa word %0d", k), msa[32*k+:32], data);
        end
        sb_read_reg(MSA_H + 12'd4, data);
        check("msa Mvid", {8'd0, msa[151:128]}, data);
        sb_read_reg(MSA_H + 12'd5, data);
        check("msa Nvid", {8'd0, msa[175:152]}, data);
        sb_read_reg(MSA_MISC, data);
        check("msa MISC", {16'd0, msa[191:176]}, data);
    endtask

    // Edges of the gated clocks
    int pending_edges = 0;
    int value_edges = 0;
    int read_edges = 0;
    int list_edges = 0;

    int queue_edges = 0;
    int rdata_edges = 0;

    always @(posedge u_sideband.queue_clk) queue_edges++;
    always @(posedge u_sideband.rdata_clk) rdata_edges++;
    always @(posedge u_config.pending_clk) pending_edges++;
    always @(posedge u_config.value_clk) value_edges++;
    always @(posedge u_config.read_clk) read_edges++;
    always @(posedge u_config.u_input0_list.entry_clk) list_edges++;
    always @(posedge u_config.u_input1_list.entry_clk) list_edges++;

    task automatic clear_gate_edges();
        queue_edges = 0;
        rdata_edges = 0;
        pending_edges = 0;
        value_edges = 0;
        read_edges = 0;
        list_edges = 0;
    endtask

    // Requests where they reach the register block, by edge
    int          sideband_write_edge [logic [11:0]];
    int          sideband_read_edge [logic [11:0]];
    int          input0_write_edge [logic [11:0]];
    int          input1_write_edge [logic [11:0]];
    int          input0_commit_edge = -1;
    int          input1_commit_edge = -1;
    int          vblank_edge = -1;
    int          reset0_edge = -1;
    int          commit_copying_edge = -1;
    int          read_apply_edges = 0;
    int          irq_meet_edges = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (req_valid && req_write && req_ready) begin
                sideband_write_edge[req_addr] = cycle;
            end
            if (req_valid && !req_write) begin
                sideband_read_edge[req_addr] = cycle;
            end
            if (cfg0_valid && cfg0_ready) begin
                input0_write_edge[cfg0_word[43:32]] = cycle;
                if (cfg0_word[44]) begin
                    input0_commit_edge = cycle;
                end
            end
            if (cfg1_valid && cfg1_ready) begin
                input1_write_edge[cfg1_word[43:32]] = cycle;
                if (cfg1_word[44]) begin
                    input1_commit_edge = cycle;
                    if (u_config.copying && !u_config.copy_set[2]) begin
                        commit_copying_edge = cycle;
                    end
                end
            end
            if (vblank_start) begin
                vblank_edge = cycle;
            end
            if (source_in_reset[0] && reset0_edge < 0) begin
                reset0_edge = cycle;
            end

            // A read selects its data in the edge that a copy step loads
            // the same register
            if (u_config.read_valid && u_config.apply_valid
                && ((u_config.apply_index == 5'd0 && u_config.read_index == 6'h10)
                    || (u_config.apply_index == 5'd20 && u_config.read_index == 6'h36))) begin
                read_apply_edges++;
            end
            if ((u_config.irq_set & u_config.irq_clear) == 8'hFF) begin
                irq_meet_edges++;
            end
        end
    end

    function automatic int edge_of(ref int edges [logic [11:0]], input logic [11:0] address);
        return edges.exists(address) ? edges[address] : -1;
    endfunction

    // Both requests at one edge, after the run started
    int meet_from = 0;

    task automatic check_same_edge(input string what, input int first, input int second);
        if (first < meet_from || first != second) begin
            $error("%s: edges %0d and %0d, expected one edge after %0d (cycle %0d)", what, first, second,
                   meet_from, cycle);
            errors++;
        end
    endtask

    task automatic expect_in(input string run, input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        sb_read_reg(address, value);
        check($sformatf("%s: register %h", run, address), value, expected);
    endtask

    // A sideband request at the pins reaches the block at the second edge,
    // so the held packet words are released one cycle later to meet it
    task automatic sideband_meets_packets(input logic write, input logic [11:0] address,
                                          input logic [31:0] value);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = write;
        stimulus.sb_addr = address;
        stimulus.sb_wdata = value;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.sb_write = 1'b0;
        fifo_hold = 1'b0;
        repeat (3) @(posedge clk);
    endtask

    // A word queued at the next falling edge, taken at the rising edge after
    task automatic packet_word_now(input int source, input logic last, input logic [11:0] address,
                                   input logic [31:0] data);
        @(negedge clk);
        packet_word(source, last, address, data);
    endtask

    task automatic release_packets();
        @(negedge clk);
        fifo_hold = 1'b0;
        wait_fifos_empty();
    endtask

    // Sideband and packet writes to one shadowed register in one cycle
    task automatic meet_shadowed_writes();
        string run = "meet_shadowed_writes";
        meet_from = cycle;

        // All three write MATRIX4 at one edge, then commit as input 0, the
        // sideband, input 1: input 1 committed last and wins
        fifo_hold = 1'b1;
        packet_word(0, 1'b0, MATRIX4, 32'h0000_0A0A);
        packet_word(1, 1'b0, MATRIX4, 32'h0000_0B0B);
        sideband_meets_packets(1'b1, MATRIX4, 32'h0000_0C0C);
        wait_fifos_empty();
        check_same_edge({run, ": sideband and input 0 write"}, edge_of(sideband_write_edge, MATRIX4),
                        edge_of(input0_write_edge, MATRIX4));
        check_same_edge({run, ": sideband and input 1 write"}, edge_of(sideband_write_edge, MATRIX4),
                        edge_of(input1_write_edge, MATRIX4));
        expect_in(run, MATRIX4, 32'h307E_0873);
        packet_word_now(0, 1'b1, PIPE, 32'h1);
        wait_fifos_empty();
        sb_write_reg(COMMIT, 32'h1);
        packet_word_now(1, 1'b1, PIPE, 32'h1);
        wait_fifos_empty();
        pulse_vblank();
        expect_in(run, MATRIX4, 32'h0000_0B0B);

        // Again, committed as input 1, input 0, the sideband
        meet_from = cycle;
        fifo_hold = 1'b1;
        packet_word(0, 1'b0, MATRIX4, 32'h0000_0D0D);
        packet_word(1, 1'b0, MATRIX4, 32'h0000_0E0E);
        sideband_meets_packets(1'b1, MATRIX4, 32'h0000_0F0F);
        wait_fifos_empty();
        check_same_edge({run, ": second sideband and input 0 write"}, edge_of(sideband_write_edge, MATRIX4),
                        edge_of(input0_write_edge, MATRIX4));
        check_same_edge({run, ": second sideband and input 1 write"}, edge_of(sideband_write_edge, MATRIX4),
                        edge_of(input1_write_edge, MATRIX4));
        packet_word_now(1, 1'b1, PIPE, 32'h1);
        wait_fifos_empty();
        packet_word_now(0, 1'b1, PIPE, 32'h1);
        wait_fifos_empty();
        sb_write_reg(COMMIT, 32'h1);
        pulse_vblank();
        expect_in(run, MATRIX4, 32'h0000_0F0F);

        // Three commits at one edge: input 1 wins over input 0 and the
        // sideband
        meet_from = cycle;
        sb_write_reg(MATRIX4, 32'h0000_1010);
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, MATRIX4, 32'h0000_1111);
        packet_word(1, 1'b1, MATRIX4, 32'h0000_1212);
        sideband_meets_packets(1'b1, COMMIT, 32'h1);
        wait_fifos_empty();
        check_same_edge({run, ": sideband and input 0 commit"}, edge_of(sideband_write_edge, COMMIT),
                        input0_commit_edge);
        check_same_edge({run, ": sideband and input 1 commit"}, edge_of(sideband_write_edge, COMMIT),
                        input1_commit_edge);
        pulse_vblank();
        expect_in(run, MATRIX4, 32'h0000_1212);

        // Two commits at one edge: input 0 wins over the sideband
        meet_from = cycle;
        sb_write_reg(MATRIX4, 32'h0000_1313);
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, MATRIX4, 32'h0000_1414);
        sideband_meets_packets(1'b1, COMMIT, 32'h1);
        wait_fifos_empty();
        check_same_edge({run, ": sideband and input 0 commit alone"}, edge_of(sideband_write_edge, COMMIT),
                        input0_commit_edge);
        pulse_vblank();
        expect_in(run, MATRIX4, 32'h0000_1414);
        expect_in(run, COMMIT, 32'h0);
    endtask

    // Sideband and packet writes to one immediate register in one cycle
    task automatic meet_immediate_writes();
        string run = "meet_immediate_writes";

        // All three write IRQ_ENABLE: the sideband wins
        meet_from = cycle;
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, IRQ_ENABLE, 32'h0000_0011);
        packet_word(1, 1'b1, IRQ_ENABLE, 32'h0000_0022);
        sideband_meets_packets(1'b1, IRQ_ENABLE, 32'h0000_0033);
        wait_fifos_empty();
        check_same_edge({run, ": sideband and input 0 IRQ_ENABLE"}, edge_of(sideband_write_edge, IRQ_ENABLE),
                        edge_of(input0_write_edge, IRQ_ENABLE));
        check_same_edge({run, ": sideband and input 1 IRQ_ENABLE"}, edge_of(sideband_write_edge, IRQ_ENABLE),
                        edge_of(input1_write_edge, IRQ_ENABLE));
        repeat (4) @(posedge clk);
        expect_in(run, IRQ_ENABLE, 32'h0000_0033);

        // The packets alone: input 1 wins over input 0
        meet_from = cycle;
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, IRQ_ENABLE, 32'h0000_0044);
        packet_word(1, 1'b1, IRQ_ENABLE, 32'h0000_0055);
        release_packets();
        check_same_edge({run, ": input 0 and input 1 IRQ_ENABLE"}, edge_of(input0_write_edge, IRQ_ENABLE),
                        edge_of(input1_write_edge, IRQ_ENABLE));
        repeat (4) @(posedge clk);
        expect_in(run, IRQ_ENABLE, 32'h0000_0055);

        // CONTROL from 1: the sideband's 0 wins over both packets' 1, then
        // input 1's 0 over input 0's 1
        sb_write_reg(CONTROL, 32'h1);
        meet_from = cycle;
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, CONTROL, 32'h1);
        packet_word(1, 1'b1, CONTROL, 32'h1);
        sideband_meets_packets(1'b1, CONTROL, 32'h0);
        wait_fifos_empty();
        check_same_edge({run, ": sideband and input 1 CONTROL"}, edge_of(sideband_write_edge, CONTROL),
                        edge_of(input1_write_edge, CONTROL));
        repeat (4) @(posedge clk);
        check({run, ": psr_request after the sideband's 0"}, {31'd0, psr_request}, 32'd0);
        sb_write_reg(CONTROL, 32'h1);
        meet_from = cycle;
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, CONTROL, 32'h1);
        packet_word(1, 1'b1, CONTROL, 32'h0);
        release_packets();
        check_same_edge({run, ": input 0 and input 1 CONTROL"}, edge_of(input0_write_edge, CONTROL),
                        edge_of(input1_write_edge, CONTROL));
        repeat (4) @(posedge clk);
        check({run, ": psr_request after input 1's 0"}, {31'd0, psr_request}, 32'd0);
        expect_in(run, CONTROL, 32'h0);
        sb_write_reg(IRQ_ENABLE, 32'h0);
    endtask

    // A commit in the cycle of the vertical-blank start, and one during the
    // copy by a writer not in it
    task automatic meet_commit_vblank();
        string run = "meet_commit_vblank";

        // Three commits at the vertical-blank start: none is copied there
        meet_from = cycle;
        sb_write_reg(PANEL_H, 32'h0123_0111);
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, PANEL_V, 32'h0234_0222);
        packet_word(1, 1'b1, LOCK, 32'h0003_2154);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = COMMIT;
        stimulus.sb_wdata = 32'h1;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.sb_write = 1'b0;
        fifo_hold = 1'b0;
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (COPY_WAIT) @(posedge clk);
        check_same_edge({run, ": sideband commit and vertical-blank start"}, edge_of(sideband_write_edge, COMMIT),
                        vblank_edge);
        check_same_edge({run, ": input 0 commit and vertical-blank start"}, input0_commit_edge, vblank_edge);
        check_same_edge({run, ": input 1 commit and vertical-blank start"}, input1_commit_edge, vblank_edge);
        expect_in(run, PANEL_H, 32'h02A8_0280);
        expect_in(run, PANEL_V, 32'h066E_0640);
        expect_in(run, LOCK, 32'h0004_4056);
        expect_in(run, COMMIT, 32'h1);
        pulse_vblank();
        expect_in(run, PANEL_H, 32'h0123_0111);
        expect_in(run, PANEL_V, 32'h0234_0222);
        expect_in(run, LOCK, 32'h0003_2154);

        // Input 1 commits while the sideband's copy runs: next copy
        meet_from = cycle;
        sb_write_reg(MATRIX0, 32'h0505_0505);
        sb_write_reg(COMMIT, 32'h1);
        fifo_hold = 1'b1;
        packet_word(1, 1'b1, MATRIX1, 32'h0606_0606);
        @(negedge clk);
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (4) @(negedge clk);
        fifo_hold = 1'b0;
        repeat (COPY_WAIT) @(posedge clk);
        check_same_edge({run, ": input 1 commit during the copy"}, commit_copying_edge, input1_commit_edge);
        expect_in(run, MATRIX0, 32'h0505_0505);
        expect_in(run, MATRIX1, 32'h3DDE_0000);
        pulse_vblank();
        expect_in(run, MATRIX1, 32'h0606_0606);
    endtask

    // Copy flags for the sequencer: copy_busy for every committed writer,
    // nominal_busy only for one that holds a LINE_LENGTH_NOMINAL write, from
    // the cycle after its commit until the copy ends. The strobe of the
    // nominal length comes while nominal_busy is high or in the cycle it
    // falls.
    int nominal_strobe_cycle = -1;
    int nominal_fall_cycle = -1;
    logic nominal_busy_seen = 1'b0;

    always @(posedge clk) begin
        if (u_config.line_length_loaded) begin
            nominal_strobe_cycle <= cycle;
        end
        if (nominal_busy_seen && !u_config.nominal_busy) begin
            nominal_fall_cycle <= cycle;
        end
        nominal_busy_seen <= u_config.nominal_busy;
    end

    task automatic expect_flags(input string what, input logic copy_busy, input logic nominal_busy);
        @(negedge clk);
        check({what, ": copy_busy"}, {31'd0, u_config.copy_busy}, {31'd0, copy_busy});
        check({what, ": nominal_busy"}, {31'd0, u_config.nominal_busy}, {31'd0, nominal_busy});
    endtask

    task automatic copy_nominal_flags();
        string run = "copy_nominal_flags";
        logic [15:0] status_before;

        status_before = stimulus.seq_status;
        stimulus.seq_status = status_before | 16'h0080;
        repeat (2) @(posedge clk);
        expect_flags({run, ": idle"}, 1'b0, 1'b0);

        // Sideband commit without a nominal length
        sb_write_reg(PANEL_H, 32'h0222_0200);
        sb_write_reg(COMMIT, 32'h1);
        expect_flags({run, ": sideband PANEL_H committed"}, 1'b1, 1'b0);
        pulse_vblank();
        expect_flags({run, ": sideband PANEL_H copied"}, 1'b0, 1'b0);

        // Sideband commit with one, busy through the copy
        nominal_strobe_cycle = -1;
        sb_write_reg(LINE_NOMINAL, 32'h03F5_1000);
        sb_write_reg(PANEL_H, 32'h02A8_0280);
        sb_write_reg(COMMIT, 32'h1);
        expect_flags({run, ": sideband nominal committed"}, 1'b1, 1'b1);
        @(negedge clk);
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (4) @(negedge clk);
        expect_flags({run, ": sideband nominal copying"}, 1'b1, 1'b1);
        repeat (COPY_WAIT) @(posedge clk);
        expect_flags({run, ": sideband nominal copied"}, 1'b0, 1'b0);
        check({run, ": nominal length applied"}, line_length_nominal, 32'h03F5_1000);
        check({run, ": strobe no later than the fall"}, {31'd0, nominal_strobe_cycle >= 0 && nominal_strobe_cycle <= nominal_fall_cycle}, 32'd1);

        // A nominal length written but not committed stays out of another
        // writer's copy
        sb_write_reg(LINE_NOMINAL, 32'h03F5_090F);
        packet_word(0, 1'b1, PANEL_V, 32'h066E_0640);
        wait_fifos_empty();
        expect_flags({run, ": input 0 PANEL_V committed, sideband nominal pending"}, 1'b1, 1'b0);
        pulse_vblank();
        expect_flags({run, ": input 0 PANEL_V copied"}, 1'b0, 1'b0);
        sb_write_reg(COMMIT, 32'h1);
        expect_flags({run, ": sideband nominal committed after"}, 1'b1, 1'b1);
        pulse_vblank();
        expect_flags({run, ": sideband nominal copied after"}, 1'b0, 1'b0);

        // Packet inputs, with the nominal length in any entry
        for (int entry = 0; entry < 3; entry++) begin
            for (int source = 0; source < 2; source++) begin
                for (int k = 0; k < 3; k++) begin
                    packet_word(source, k == 2, (k == entry) ? LINE_NOMINAL : MATRIX0,
                                (k == entry) ? 32'h03F5_090F : 32'h04A8_072C);
                end
                wait_fifos_empty();
                expect_flags($sformatf("%s: input %0d nominal in write %0d committed", run, source, entry), 1'b1, 1'b1);
                pulse_vblank();
                expect_flags($sformatf("%s: input %0d nominal in write %0d copied", run, source, entry), 1'b0, 1'b0);
            end
        end
        packet_word(1, 1'b1, PANEL_V, 32'h066E_0640);
        wait_fifos_empty();
        expect_flags({run, ": input 1 PANEL_V committed"}, 1'b1, 1'b0);
        pulse_vblank();
        expect_flags({run, ": input 1 PANEL_V copied"}, 1'b0, 1'b0);

        stimulus.seq_status = status_before;
    endtask

    // Reads of a shadowed register in every cycle of its copy
    logic        collect_reads = 1'b0;
    logic [31:0] collected [$];

    always @(posedge clk) begin
        if (collect_reads && sb_rvalid) begin
            collected.push_back(sb_rdata);
        end
    end

    task automatic reads_across_copy(input string run, input logic [11:0] address, input logic [31:0] old_value,
                                     input logic [31:0] new_value);
        int olds;
        int news;
        logic seen_new;
        collected.delete();
        collect_reads = 1'b1;
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b0;
        stimulus.sb_addr = address;
        repeat (3) @(negedge clk);
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (30) @(negedge clk);
        stimulus.sb_valid = 1'b0;
        repeat (6) @(posedge clk);
        collect_reads = 1'b0;
        olds = 0;
        news = 0;
        seen_new = 1'b0;
        foreach (collected[i]) begin
            if (collected[i] === old_value && !seen_new) begin
                olds++;
            end else if (collected[i] === new_value) begin
                news++;
                seen_new = 1'b1;
            end else begin
                check($sformatf("%s: read %0d of %h during the copy", run, i, address), collected[i], new_value);
            end
        end
        check({run, ": reads answered"}, collected.size(), 34);
        check({run, ": reads before the copy"}, {31'd0, olds >= 4}, 32'd1);
        check({run, ": reads after the copy"}, {31'd0, news >= 4}, 32'd1);
    endtask

    task automatic meet_read_copy();
        string run = "meet_read_copy";
        meet_from = cycle;
        read_apply_edges = 0;
        sb_write_reg(PANEL_H, 32'h0321_0123);
        sb_write_reg(MSA_MISC, 32'h0000_1357);
        sb_write_reg(COMMIT, 32'h1);
        reads_across_copy(run, PANEL_H, 32'h0123_0111, 32'h0321_0123);
        check({run, ": read meets the first copy step"}, read_apply_edges, 1);
        sb_write_reg(PANEL_H, 32'h0123_0111);
        sb_write_reg(MSA_MISC, 32'h0000_2468);
        sb_write_reg(COMMIT, 32'h1);
        reads_across_copy(run, MSA_MISC, 32'h0000_1357, 32'h0000_2468);
        check({run, ": read meets the last copy step"}, read_apply_edges, 2);
        expect_in(run, PANEL_H, 32'h0123_0111);
    endtask

    // A receive reset of input 0 in the cycle that takes the third word of
    // a packet
    task automatic meet_receive_reset();
        string run = "meet_receive_reset";
        meet_from = cycle;
        reset0_edge = -1;
        fifo_hold = 1'b1;
        packet_word(0, 1'b0, MATRIX0, 32'h0707_0707);
        packet_word(0, 1'b0, CONTROL, 32'h1);
        packet_word(0, 1'b0, MATRIX2, 32'h0808_0808);
        @(negedge clk);
        fifo_hold = 1'b0;
        repeat (2) @(negedge clk);
        stimulus.source_in_reset[0] = 1'b1;
        repeat (4) @(negedge clk);
        stimulus.source_in_reset[0] = 1'b0;
        wait_fifos_empty();
        check_same_edge({run, ": reset and the packet's third word"}, reset0_edge,
                        edge_of(input0_write_edge, MATRIX2));
        check({run, ": immediate write kept"}, {31'd0, psr_request}, 32'd1);

        // The next packet commits its own write only
        packet_word_now(0, 1'b1, MATRIX5, 32'h0909_0909);
        wait_fifos_empty();
        pulse_vblank();
        expect_in(run, MATRIX0, 32'h0505_0505);
        expect_in(run, MATRIX2, 32'h3F26_04A8);
        expect_in(run, MATRIX5, 32'h0909_0909);
        expect_in(run, CONTROL, 32'h1);
        sb_write_reg(CONTROL, 32'h0);
    endtask

    // Sideband writes of 1 to every IRQ_STATUS bit in the cycle that every
    // event fires
    task automatic meet_irq_clear();
        string run = "meet_irq_clear";
        sb_write_reg(IRQ_STATUS, 32'hFF);
        expect_in(run, IRQ_STATUS, 32'h0);
        irq_meet_edges = 0;
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = IRQ_STATUS;
        stimulus.sb_wdata = 32'hFF;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.sb_write = 1'b0;
        stimulus.seq_events = 6'h3F;
        stimulus.fifo_errors = 2'b11;
        @(negedge clk);
        stimulus.seq_events = 6'h00;
        stimulus.fifo_errors = 2'b00;
        check({run, ": clear and events at one edge"}, irq_meet_edges, 1);
        expect_in(run, IRQ_STATUS, 32'hFF);
        sb_write_reg(IRQ_STATUS, 32'hFF);
        expect_in(run, IRQ_STATUS, 32'h0);
    endtask

    // A write and a read of one register at consecutive edges of the port
    task automatic write_then_read(input logic [11:0] address, input logic [31:0] value,
                                   output logic [31:0] answer);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = address;
        stimulus.sb_wdata = value;
        @(negedge clk);
        stimulus.sb_write = 1'b0;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        while (!sb_rvalid) begin
            @(posedge clk);
            #1;
        end
        answer = sb_rdata;
    endtask

    task automatic meet_read_after_write();
        string run = "meet_read_after_write";
        logic [31:0] answer;
        meet_from = cycle;
        write_then_read(IRQ_ENABLE, 32'h0000_0096, answer);
        check_same_edge({run, ": IRQ_ENABLE read in the cycle after the write"},
                        edge_of(sideband_write_edge, IRQ_ENABLE) + 1, edge_of(sideband_read_edge, IRQ_ENABLE));
        check({run, ": IRQ_ENABLE read after the write"}, answer, 32'h0000_0096);
        write_then_read(MATRIX1, 32'h0A0A_0A0A, answer);
        check_same_edge({run, ": MATRIX1 read in the cycle after the write"},
                        edge_of(sideband_write_edge, MATRIX1) + 1, edge_of(sideband_read_edge, MATRIX1));
        check({run, ": MATRIX1 read after the write"}, answer, 32'h0606_0606);
        sb_write_reg(IRQ_ENABLE, 32'h0);
        sb_write_reg(MATRIX1, 32'h0606_0606);
    endtask

    // A write presented from the cycle that the reset ends: taken at the
    // first edge that sees sb_ready high, one cycle after the release
    task automatic meet_reset_access();
        string run = "meet_reset_access";
        logic ready;
        int   edges;
        @(negedge clk);
        stimulus.rst_n = 1'b0;
        repeat (3) @(negedge clk);
        stimulus.rst_n = 1'b1;
        meet_from = cycle;
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = IRQ_ENABLE;
        stimulus.sb_wdata = 32'h0000_005A;
        edges = 0;
        do begin
            ready = sb_ready;
            @(posedge clk);
            edges++;
            @(negedge clk);
        end while (!ready && edges < 10);
        stimulus.sb_valid = 1'b0;
        stimulus.sb_write = 1'b0;
        check({run, ": edges from the release to the accepting edge"}, edges, 2);
        repeat (2) @(posedge clk);
        check_same_edge({run, ": write reaches the registers after the accepting edge"},
                        edge_of(sideband_write_edge, IRQ_ENABLE), meet_from + 2);
        expect_in(run, IRQ_ENABLE, 32'h0000_005A);
        sb_write_reg(IRQ_ENABLE, 32'h0);
    endtask

    logic [31:0] data;
    int          ready_low_cycles;

    initial begin
        // Reset: sb_ready low in reset and high at the first edge after
        repeat (5) @(posedge clk);
        check("sb_ready in reset", {31'd0, sb_ready}, 32'd0);
        @(negedge clk);
        stimulus.rst_n = 1'b1;
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b0;
        stimulus.sb_addr = ID;
        @(posedge clk);
        #1;
        check("sb_ready one edge after reset", {31'd0, sb_ready}, 32'd1);
        @(posedge clk);
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        repeat (4) @(posedge clk);

        // Reset values
        foreach (reset_table[i]) begin
            expect_reg(reset_table[i].address, reset_table[i].value);
        end
        check_outputs();

        // Back-to-back reads keep the fixed latency
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b0;
        for (int i = 0; i < 6; i++) begin
            stimulus.sb_addr = (i % 2 == 0) ? ID : PANEL_H;
            @(negedge clk);
        end
        stimulus.sb_valid = 1'b0;
        repeat (6) @(posedge clk);

        // Status read-back
        stimulus.seq_state = 3'd4;
        stimulus.seq_status = 16'h0A90;
        stimulus.active_input = 1'b1;
        stimulus.source_present = 2'b10;
        stimulus.phase_error = 24'hFFFF_F0;
        stimulus.source0_timing = {12'd1600, 12'd1646, 14'd2560, 14'd2720};
        stimulus.source1_timing = {12'd1080, 12'd1125, 14'd1920, 14'd2200};
        stimulus.source0_period = 24'h196E6A;
        stimulus.source1_period = 24'hFFFFFF;
        stimulus.line_length = 32'h03F5_1234;
        expect_reg(STATUS, 32'h0000_0ADC);
        expect_reg(PHASE_ERROR, 32'h00FF_FFF0);
        expect_reg(SOURCE0_H, {2'd0, 14'd2560, 2'd0, 14'd2720});
        expect_reg(SOURCE0_V, {4'd0, 12'd1600, 4'd0, 12'd1646});
        expect_reg(SOURCE1_H, {2'd0, 14'd1920, 2'd0, 14'd2200});
        expect_reg(SOURCE1_V, {4'd0, 12'd1080, 4'd0, 12'd1125});
        expect_reg(SOURCE0_PERIOD, 32'h0019_6E6A);
        expect_reg(SOURCE1_PERIOD, 32'h00FF_FFFF);
        expect_reg(LINE_LENGTH, 32'h03F5_1234);

        // Immediate registers
        sb_write_reg(CONTROL, 32'h0000_0001);
        @(posedge clk);
        #1;
        check("psr_request", {31'd0, psr_request}, 32'd1);
        expect_reg(CONTROL, 32'h0000_0001);
        fork
            sb_write_reg(SWITCH, 32'h0000_0001);
            begin
                automatic int pulses = 0;
                repeat (6) begin
                    @(posedge clk);
                    #1;
                    if (switch_request) begin
                        pulses++;
                        check("switch_target", {31'd0, switch_target}, 32'd1);
                    end
                end
                check("switch_request pulses", pulses, 1);
            end
        join
        expect_reg(SWITCH, 32'h0);

        // A packet writes immediate registers at once; IRQ_STATUS and COMMIT
        // from a packet are ignored
        packet_word(0, 1'b0, CONTROL, 32'h0);
        packet_word(0, 1'b0, IRQ_ENABLE, 32'h0000_00A5);
        packet_word(0, 1'b1, COMMIT, 32'h1);
        wait_fifos_empty();
        check("psr_request from packet", {31'd0, psr_request}, 32'd0);
        expect_reg(IRQ_ENABLE, 32'h0000_00A5);
        expect_reg(COMMIT, 32'h0);

        // Sideband and packet write CONTROL in one cycle: the sideband wins
        fifo_hold = 1'b1;
        packet_word(1, 1'b1, CONTROL, 32'h0);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = CONTROL;
        stimulus.sb_wdata = 32'h1;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        fifo_hold = 1'b0;
        repeat (3) @(posedge clk);
        check("sideband wins CONTROL", {31'd0, psr_request}, 32'd1);

        // IRQ_STATUS: set by events, cleared by writing 1, events win
        sb_write_reg(IRQ_ENABLE, 32'h0000_0000);
        @(negedge clk);
        stimulus.seq_events = 6'b10_0101;
        @(negedge clk);
        stimulus.seq_events = 6'd0;
        stimulus.pixel_overflow = 2'b10;
        @(negedge clk);
        stimulus.pixel_overflow = 2'b00;
        stimulus.fifo_errors = 2'b10;
        @(negedge clk);
        stimulus.fifo_errors = 2'b00;
        expect_reg(IRQ_STATUS, 32'h0000_00E5);
        check("sb_irq with no enable", {31'd0, sb_irq}, 32'd0);
        sb_write_reg(IRQ_ENABLE, 32'h0000_0004);
        repeat (3) @(posedge clk);
        check("sb_irq enabled", {31'd0, sb_irq}, 32'd1);
        sb_write_reg(IRQ_STATUS, 32'h0000_0044);
        repeat (3) @(posedge clk);
        check("sb_irq after clear", {31'd0, sb_irq}, 32'd0);
        expect_reg(IRQ_STATUS, 32'h0000_00A1);
        // A clear and a set of one bit in the same cycle leave it set
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = IRQ_STATUS;
        stimulus.sb_wdata = 32'h0000_0001;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.seq_events = 6'b00_0001;
        @(negedge clk);
        stimulus.seq_events = 6'd0;
        expect_reg(IRQ_STATUS, 32'h0000_00A1);
        sb_write_reg(IRQ_STATUS, 32'hFFFF_FFFF);
        expect_reg(IRQ_STATUS, 32'h0);

        // Saturating counters, three overflow sources at once count three
        @(negedge clk);
        stimulus.fifo_errors = 2'b01;
        stimulus.pixel_overflow = 2'b11;
        @(negedge clk);
        stimulus.fifo_errors = 2'b00;
        stimulus.pixel_overflow = 2'b00;
        expect_reg(PACKET_ERRORS, {8'd1, 8'd4, 8'd0, 8'd0});
        for (int i = 0; i < 300; i++) begin
            @(negedge clk);
            stimulus.packet_error = 2'b01;
            stimulus.fifo_errors = 2'b10;
            @(negedge clk);
            stimulus.packet_error = (i < 20) ? 2'b10 : 2'b00;
            stimulus.fifo_errors = 2'b00;
        end
        stimulus.packet_error = 2'b00;
        expect_reg(PACKET_ERRORS, {8'd255, 8'd4, 8'd20, 8'd255});

        // Unused addresses: writes ignored, reads 0
        sb_write_reg(12'h017, 32'hFFFF_FFFF);
        sb_write_reg(12'h810, 32'hFFFF_FFFF);
        expect_reg(12'h017, 32'h0);
        expect_reg(PANEL_H, 32'h02A8_0280);

        // Shadowed write: read returns the active value until the copy
        sb_write_reg(MATRIX0, 32'h1111_2222);
        expect_reg(MATRIX0, 32'h04A8_072C);
        pulse_vblank();
        expect_reg(MATRIX0, 32'h04A8_072C);
        sb_write_reg(COMMIT, 32'h1);
        expect_reg(COMMIT, 32'h1);
        expect_reg(MATRIX0, 32'h04A8_072C);
        pulse_vblank();
        expect_reg(MATRIX0, 32'h1111_2222);
        expect_reg(COMMIT, 32'h0);

        // Two writers: the sideband's half-written matrix stays out of a
        // packet's commit
        sb_write_reg(MATRIX0, 32'h0101_0101);
        sb_write_reg(MATRIX1, 32'h0202_0202);
        packet_word(0, 1'b0, MATRIX2, 32'h0303_0303);
        packet_word(0, 1'b1, MATRIX0, 32'h0404_0404);
        wait_fifos_empty();
        pulse_vblank();
        expect_reg(MATRIX0, 32'h0404_0404);
        expect_reg(MATRIX1, 32'h3DDE_0000);
        expect_reg(MATRIX2, 32'h0303_0303);
        // The sideband commits later, so its MATRIX0 wins at the next copy
        sb_write_reg(COMMIT, 32'h1);
        pulse_vblank();
        expect_reg(MATRIX0, 32'h0101_0101);
        expect_reg(MATRIX1, 32'h0202_0202);
        expect_reg(MATRIX2, 32'h0303_0303);

        // Later commit wins: the sideband before input 1
        sb_write_reg(MATRIX4, 32'h0005_0005);
        sb_write_reg(COMMIT, 32'h1);
        packet_word(1, 1'b1, MATRIX4, 32'h0006_0006);
        wait_fifos_empty();
        pulse_vblank();
        expect_reg(MATRIX4, 32'h0006_0006);
        // Input 0 before the sideband; input 0's other register still lands
        packet_word(0, 1'b0, MATRIX0 + 12'd3, 32'h000D_000D);
        packet_word(0, 1'b1, MATRIX4, 32'h0007_0007);
        wait_fifos_empty();
        sb_write_reg(MATRIX4, 32'h0008_0008);
        sb_write_reg(COMMIT, 32'h1);
        pulse_vblank();
        expect_reg(MATRIX4, 32'h0008_0008);
        expect_reg(MATRIX0 + 12'd3, 32'h000D_000D);

        // Commits in one cycle: input 1 over input 0
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, MATRIX5, 32'h0009_0009);
        packet_word(1, 1'b1, MATRIX5, 32'h000A_000A);
        @(negedge clk);
        fifo_hold = 1'b0;
        wait_fifos_empty();
        pulse_vblank();
        expect_reg(MATRIX5, 32'h000A_000A);
        // Input 0 over the sideband: the sideband's commit meets input 0's
        // last word in the cycle after the accepting edge
        sb_write_reg(MATRIX5, 32'h000B_000B);
        fifo_hold = 1'b1;
        packet_word(0, 1'b1, MATRIX5, 32'h000C_000C);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = COMMIT;
        stimulus.sb_wdata = 32'h1;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        fifo_hold = 1'b0;
        wait_fifos_empty();
        pulse_vblank();
        expect_reg(MATRIX5, 32'h000C_000C);

        // Commit in the cycle of the vertical-blank start: next copy
        fifo_hold = 1'b1;
        packet_word(1, 1'b1, PIPE, 32'h0);
        @(negedge clk);
        fifo_hold = 1'b0;
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (COPY_WAIT) @(posedge clk);
        expect_reg(PIPE, 32'h1);
        check("input 1 fifo drained", input1_fifo.size(), 0);
        pulse_vblank();
        expect_reg(PIPE, 32'h0);
        // The same for the sideband: its commit reaches the registers in
        // the cycle after the accepting edge
        sb_write_reg(PIPE, 32'h1);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = COMMIT;
        stimulus.sb_wdata = 32'h1;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.vblank_start = 1'b1;
        @(negedge clk);
        stimulus.vblank_start = 1'b0;
        repeat (COPY_WAIT) @(posedge clk);
        expect_reg(PIPE, 32'h0);
        expect_reg(COMMIT, 32'h1);
        pulse_vblank();
        expect_reg(PIPE, 32'h1);

        // Writes after a commit wait until the copy. The sideband: a read
        // right behind the held write is still answered on time, then
        // sb_ready stays low until the copy.
        sb_write_reg(PANEL_H, 32'h0100_00F0);
        sb_write_reg(COMMIT, 32'h1);
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = PANEL_H;
        stimulus.sb_wdata = 32'h0200_01E0;
        do begin
            @(posedge clk);
        end while (!sb_ready);
        @(negedge clk);
        stimulus.sb_write = 1'b0;
        stimulus.sb_addr = ID;
        do begin
            @(posedge clk);
        end while (!sb_ready);
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        repeat (3) @(posedge clk);
        ready_low_cycles = 0;
        for (int i = 0; i < 40; i++) begin
            @(posedge clk);
            if (!sb_ready) begin
                ready_low_cycles++;
            end
        end
        check("sb_ready low while a write waits", ready_low_cycles, 40);
        pulse_vblank();
        check("sb_ready after the copy", {31'd0, sb_ready}, 32'd1);
        expect_reg(PANEL_H, 32'h0100_00F0);
        expect_reg(COMMIT, 32'h0);
        sb_write_reg(COMMIT, 32'h1);
        pulse_vblank();
        expect_reg(PANEL_H, 32'h0200_01E0);
        // Packets: the next packet waits in its FIFO
        packet_word(0, 1'b1, PANEL_V, 32'h0100_00A0);
        packet_word(0, 1'b1, PANEL_V, 32'h0200_00B0);
        repeat (10) @(posedge clk);
        check("second packet waits", input0_fifo.size(), 1);
        check("cfg0_ready low", {31'd0, cfg0_ready}, 32'd0);
        pulse_vblank();
        expect_reg(PANEL_V, 32'h0100_00A0);
        check("second packet taken after the copy", input0_fifo.size(), 0);
        pulse_vblank();
        expect_reg(PANEL_V, 32'h0200_00B0);

        // A commit with nothing changed is not pending
        sb_write_reg(COMMIT, 32'h1);
        expect_reg(COMMIT, 32'h0);

        check_outputs();

        // Clock gates
        // Every gated clock stands still while nothing is written or read
        repeat (4) @(posedge clk);
        clear_gate_edges();
        repeat (100) @(posedge clk);
        check("pending edges when idle", pending_edges, 0);
        check("active edges when idle", value_edges, 0);
        check("read edges when idle", read_edges, 0);
        check("list edges when idle", list_edges, 0);
        check("queue edges when idle", queue_edges, 0);
        check("read data edges when idle", rdata_edges, 0);

        // The first read after a long idle, with its data back to 0 after
        clear_gate_edges();
        expect_reg(PANEL_V, 32'h0200_00B0);
        repeat (4) @(posedge clk);
        check("read edges for one read", read_edges, 3);
        check("read data edges for one read", rdata_edges, 2);
        check("queue edges for one read", queue_edges, 0);

        // Back-to-back writes to two registers, one accepting edge apart,
        // each loaded with its own data
        clear_gate_edges();
        @(negedge clk);
        stimulus.sb_valid = 1'b1;
        stimulus.sb_write = 1'b1;
        stimulus.sb_addr = SETPOINT;
        stimulus.sb_wdata = 32'h0000_0A5A;
        @(negedge clk);
        stimulus.sb_addr = TRIM_RANGE;
        stimulus.sb_wdata = 32'h2222_0111;
        @(negedge clk);
        stimulus.sb_valid = 1'b0;
        stimulus.sb_write = 1'b0;
        repeat (4) @(posedge clk);
        check("pending edges for two writes", pending_edges, 2);
        check("queue edges for two writes", queue_edges, 2);
        sb_write_reg(COMMIT, 32'h1);
        clear_gate_edges();
        pulse_vblank();
        check("active edges for two copied writes", value_edges, 2);
        expect_reg(SETPOINT, 32'h0000_0A5A);
        expect_reg(TRIM_RANGE, 32'h2222_0111);
        check("setpoint output", {8'd0, setpoint}, 32'h0000_0A5A);
        check("ranges", {wide_range, narrow_range}, 32'h2222_0111);

        // A packet commit copied while a sideband write is pending: only
        // the packet's register loads, and the sideband's waits for its own
        // commit
        sb_write_reg(PANEL_V, 32'h0333_0222);
        packet_word(1, 1'b0, MATRIX0, 32'h0123_0456);
        packet_word(1, 1'b1, MATRIX1, 32'h0789_0ABC);
        wait_fifos_empty();
        check("list edges for two packet writes", list_edges, 2);
        clear_gate_edges();
        pulse_vblank();
        check("active edges for the packet's copy", value_edges, 2);
        expect_reg(MATRIX0, 32'h0123_0456);
        expect_reg(MATRIX1, 32'h0789_0ABC);
        expect_reg(PANEL_V, 32'h0200_00B0);
        sb_write_reg(COMMIT, 32'h1);
        pulse_vblank();
        expect_reg(PANEL_V, 32'h0333_0222);

        // Reset while every gate is closed returns the active set to its
        // reset values and drops the pending changes
        sb_write_reg(PANEL_H, 32'h0444_0333);
        repeat (20) @(posedge clk);
        @(negedge clk);
        stimulus.rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        stimulus.rst_n = 1'b1;
        repeat (4) @(posedge clk);
        foreach (reset_table[i]) begin
            if (reset_table[i].address >= 12'h010 && reset_table[i].address <= 12'h036) begin
                expect_reg(reset_table[i].address, reset_table[i].value);
            end
        end
        sb_write_reg(COMMIT, 32'h1);
        expect_reg(COMMIT, 32'h0);
        pulse_vblank();
        expect_reg(PANEL_H, 32'h02A8_0280);

        // Requests that meet in one cycle
        meet_shadowed_writes();
        meet_immediate_writes();
        meet_commit_vblank();
        meet_read_copy();
        meet_receive_reset();
        meet_irq_clear();
        meet_read_after_write();
        meet_reset_access();
        copy_nominal_flags();

        repeat (10) @(posedge clk);
        check("every read answered", accept_edges.size(), 0);
        if (errors == 0) begin
            $display("ctrl_config_tb PASS (%0d reads checked)", reads_checked);
        end else begin
            $error("ctrl_config_tb FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (200000) @(posedge clk);
        $error("ctrl_config_tb timed out");
        $finish;
    end

endmodule
