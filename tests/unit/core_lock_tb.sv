// Closed-loop test of panel timing, phase compare and phase lock
// The panel is shortened to 68 slots by 52 lines at 101.3035 cycles a line.
// Its loop gain per frame equals that of the 2560x1600 panel at kp_shift 6
// and ki_shift 5, so kp_shift 11 and ki_shift 10 give the same dynamics in
// frames. The source is a frame-start pulse generator.
`timescale 1ns/1ps

module core_lock_tb;

    localparam int          TOTAL_SLOTS = 68;
    localparam int          ACTIVE_SLOTS = 64;
    localparam int          TOTAL_LINES = 52;
    localparam int          ACTIVE_LINES = 48;
    localparam logic [31:0] NOMINAL = 32'h0065_4db2;
    localparam real         PANEL_FRAME = 52.0 * 6639026.0 / 65536.0;
    localparam int          SETPOINT = 100;
    localparam int          WIDE_RANGE = 519;
    localparam int          NARROW_RANGE = 26;
    localparam int          LOCK_FRAMES = 4;

    logic        clk;
    logic        rst_n;
    logic        source_frame_start;
    logic [11:0] line;
    logic [11:0] slot;
    logic        frame_start;
    logic        vblank;
    logic        vblank_start;
    logic        rd_req;
    logic        rd_frame_start;
    logic        lf_valid;
    logic [99:0] lf_word;
    logic        error_valid;
    logic [23:0] error;
    logic [23:0] frame_period;
    logic [31:0] line_length;
    logic        locked;
    logic [23:0] last_error;
    logic        wide;
    logic        restart;

    int errors;
    int checks;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    panel_timing u_panel (
        .clk           (clk),
        .read_clk      (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .h_active_slots(12'(ACTIVE_SLOTS)),
        .h_total_slots (12'(TOTAL_SLOTS)),
        .v_active      (12'(ACTIVE_LINES)),
        .v_total       (12'(TOTAL_LINES)),
        .line_length   (line_length),
        .stream_enable (1'b0),
        .line          (line),
        .slot          (slot),
        .frame_start   (frame_start),
        .vblank        (vblank),
        .vblank_start  (vblank_start),
        .rd_req        (rd_req),
        .rd_frame_start(rd_frame_start),
        .rd_valid      (1'b0),
        .rd_data       (96'h0),
        .lf_valid      (lf_valid),
        .lf_word       (lf_word),
        .lf_ready      (1'b1)
    );

    phase_compare u_compare (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .source_frame_start(source_frame_start),
        .panel_line        (line),
        .panel_slot        (slot),
        .h_total_slots     (12'(TOTAL_SLOTS)),
        .v_total           (12'(TOTAL_LINES)),
        .setpoint          (24'(SETPOINT)),
        .error_valid       (error_valid),
        .error             (error),
        .frame_period      (frame_period)
    );

    phase_lock u_lock (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .error_valid        (error_valid),
        .error              (error),
        .h_total_slots      (12'(TOTAL_SLOTS)),
        .line_length_nominal(NOMINAL),
        .wide               (wide),
        .restart            (restart),
        .kp_shift           (4'd11),
        .ki_shift           (4'd10),
        .narrow_range       (16'(NARROW_RANGE)),
        .wide_range         (16'(WIDE_RANGE)),
        .lock_frames        (8'(LOCK_FRAMES)),
        .line_length        (line_length),
        .locked             (locked),
        .last_error         (last_error)
    );

    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Source and checks
    int          source_period;
    int          source_countdown;
    logic        source_on;
    longint      cycle;
    longint      last_sample_cycle;
    int          samples;
    int          near_samples;
    int          expected_error;
    logic        expected_pending;
    int          pulses;
    logic [31:0] previous_length;
    logic [31:0] previous_copy;
    logic        narrow_check;
    logic [31:0] held_length;
    logic [11:0] line_before;
    logic [11:0] slot_before;
    int          running_cycles;
    logic [23:0] sampled_error;
    longint      pulse_cycle;

    function automatic int wrapped_error(input int line_seen, input int slot_seen);
        int frame_slots;
        int raw;
        frame_slots = TOTAL_LINES * TOTAL_SLOTS;
        raw = line_seen * TOTAL_SLOTS + slot_seen - (frame_slots - SETPOINT);
        if (2 * raw >= frame_slots) begin
            raw -= frame_slots;
        end else if (2 * raw < -frame_slots) begin
            raw += frame_slots;
        end
        return raw;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (!rst_n || !source_on) begin
            source_frame_start <= 1'b0;
        end else if (source_countdown == 0) begin
            source_frame_start <= 1'b1;
            source_countdown = source_period - 1;
        end else begin
            source_frame_start <= 1'b0;
            source_countdown--;
        end
    end

    // The checks run at the falling edge, after the rising edge that took
    // source_frame_start, so they use the counters of the edge before.
    always @(negedge clk) begin
        if (!rst_n) begin
            running_cycles = 0;
        end else begin
            running_cycles++;

            // Phase compare against the counters seen at the pulse
            if (source_frame_start) begin
                pulses++;
                expected_error = wrapped_error(int'(line_before), int'(slot_before));
                expected_pending = 1'b1;
                pulse_cycle = cycle - 1;
                if (pulses > 2) begin
                    checks++;
                    if (frame_period != 24'(source_period)) begin
                        fail($sformatf("frame period %0d, source period %0d", frame_period, source_period));
                    end
                end
            end
            if (error_valid) begin
                checks++;
                samples++;
                last_sample_cycle = cycle;
                if (!expected_pending || $signed(error) != expected_error) begin
                    fail($sformatf("phase error %0d, expected %0d", $signed(error), expected_error));
                end
                expected_pending = 1'b0;
                sampled_error = error;
                checks++;
                if (cycle - pulse_cycle != 15) begin
                    fail($sformatf("phase error %0d cycles after the frame start", cycle - pulse_cycle));
                end
                if ($signed(error) < TOTAL_SLOTS && $signed(error) > -TOTAL_SLOTS) begin
                    near_samples++;
                end else begin
                    near_samples = 0;
                end
            end

            // Line length settles within three cycles of a sample, and the
            // panel's copy one cycle later
            if (line_length != previous_length && samples > 0 && (cycle - last_sample_cycle) > 3) begin
                fail($sformatf("line length changed %0d cycles after the sample", cycle - last_sample_cycle));
            end
            if (u_panel.length_q != previous_copy && samples > 0 && (cycle - last_sample_cycle) > 4) begin
                fail($sformatf("panel line length changed %0d cycles after the sample", cycle - last_sample_cycle));
            end
            previous_length = line_length;
            previous_copy = u_panel.length_q;

            // Lock follows four samples within a line
            if ((cycle - last_sample_cycle) == 5 && samples > 0) begin
                checks += 2;
                if (last_error != sampled_error) begin
                    fail($sformatf("last error %0d, sample %0d", $signed(last_error), $signed(sampled_error)));
                end
                if (locked != (near_samples >= LOCK_FRAMES)) begin
                    fail($sformatf("locked %b after %0d samples within a line", locked, near_samples));
                end
            end

            // Wide range
            if (wide && running_cycles > 2) begin
                checks++;
                if (line_length > NOMINAL + WIDE_RANGE * 256 || line_length < NOMINAL - WIDE_RANGE * 256) begin
                    fail($sformatf("line length %0d outside the wide range", line_length));
                end
            end
            if (narrow_check) begin
                checks++;
                if (line_length > held_length + NARROW_RANGE * 256 || line_length < held_length - NARROW_RANGE * 256) begin
                    fail($sformatf("line length %0d outside the narrow range around %0d", line_length, held_length));
                end
            end
        end
        line_before = line;
        slot_before = slot;
    end

    // One source: rate as a ratio of the panel frame, first frame start at
    // a phase of the panel frame. Returns the samples taken to lock.
    task automatic run_source(input real ratio, input real phase, input int frame_limit, output int lock_samples);
        rst_n = 1'b0;
        source_on = 1'b0;
        wide = 1'b1;
        restart = 1'b0;
        narrow_check = 1'b0;
        samples = 0;
        near_samples = 0;
        pulses = 0;
        expected_pending = 1'b0;
        last_sample_cycle = 0;
        source_period = int'(PANEL_FRAME * ratio);
        source_countdown = int'(PANEL_FRAME * phase);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        source_on = 1'b1;
        lock_samples = -1;
        while (samples < frame_limit && lock_samples < 0) begin
            @(negedge clk);
            if (locked) begin
                lock_samples = samples;
            end
        end
    endtask

    task automatic lock_case(input real ratio, input real phase);
        int   lock_samples;
        int   limit;
        real  slew;

        // Worst case: half a frame at the edge of the range, plus settling
        slew = 0.02 - ((ratio > 1.0) ? (ratio - 1.0) : (1.0 - ratio));
        limit = int'(0.5 / slew) + 12;
        run_source(ratio, phase, limit, lock_samples);
        checks++;
        if (lock_samples < 0) begin
            fail($sformatf("source at %.3f of the panel rate, phase %.2f: no lock in %0d frames", ratio, phase, limit));
        end else begin
            $display("core_lock_tb: source %.3f, phase %.2f: locked after %0d frames (limit %0d), line length %0d",
                     ratio, phase, lock_samples, limit, line_length);
        end
    endtask

    // A source 1% slow locks in the wide range, then the narrow range is
    // centred on the held line length and the lock is kept. A further step
    // of 0.5% in the source rate must then leave the line length clamped at
    // the edge of the narrow range.
    task automatic narrow_case();
        int          lock_samples;
        int          start;
        logic [31:0] highest;
        run_source(1.01, 0.3, 80, lock_samples);
        checks++;
        if (lock_samples < 0) begin
            fail("no lock before the narrow range");
        end
        @(negedge clk);
        held_length = line_length;
        wide = 1'b0;
        @(negedge clk);
        @(negedge clk);
        narrow_check = 1'b1;
        start = samples;
        while (samples < start + 30) begin
            @(negedge clk);
            checks++;
            if (!locked) begin
                fail("lock lost in the narrow range");
                break;
            end
        end
        $display("core_lock_tb: source 1.010 held lock for 30 frames in the narrow range around %0d (nominal %0d)",
                 held_length, NOMINAL);

        source_period = int'(PANEL_FRAME * 1.015);
        pulses = 1;
        start = samples;
        highest = '0;
        while (samples < start + 15) begin
            @(negedge clk);
            highest = (line_length > highest) ? line_length : highest;
        end
        checks++;
        if (highest != held_length + NARROW_RANGE * 256) begin
            fail($sformatf("highest line length %0d after the step, edge of the narrow range %0d",
                           highest, held_length + NARROW_RANGE * 256));
        end
        narrow_check = 1'b0;
    endtask

    // Restart returns the nominal line length and clears the lock, and the
    // loop locks again from there.
    task automatic restart_case();
        int lock_samples;
        int start;
        run_source(0.99, 0.2, 60, lock_samples);
        checks++;
        if (lock_samples < 0) begin
            fail("no lock before the restart");
        end
        repeat (20) @(negedge clk);
        restart = 1'b1;
        near_samples = 0;
        last_sample_cycle = cycle;
        @(negedge clk);
        restart = 1'b0;
        checks += 2;
        if (line_length != NOMINAL) begin
            fail($sformatf("line length %0d after restart", line_length));
        end
        @(negedge clk);
        if (locked) begin
            fail("locked after restart");
        end
        start = samples;
        while (!locked && samples < start + 40) begin
            @(negedge clk);
        end
        checks++;
        if (!locked) begin
            fail("no lock after the restart");
        end else begin
            $display("core_lock_tb: source 0.990 locked again %0d frames after a restart", samples - start);
        end
    endtask

    // Gated clock edges
    int filter_edges = 0;
    int storage_edges = 0;

    always @(posedge u_lock.filter_clk) filter_edges++;
    always @(posedge u_compare.storage_clk) storage_edges++;

    // Switch from a locked source to another and back. Each switch restarts
    // the loop in the cycle of the change, as source change does, so the
    // filter must start from the nominal length with a cleared lock count
    // and never run on the other source's state. Between samples the gated
    // clocks must stand still.
    task automatic switch_to(input real ratio, input real phase, input string name);
        int start;
        @(negedge clk);
        source_period = int'(PANEL_FRAME * ratio);
        source_countdown = int'(PANEL_FRAME * phase);
        pulses = 1;
        restart = 1'b1;
        near_samples = 0;
        last_sample_cycle = cycle;
        @(negedge clk);
        restart = 1'b0;
        checks += 2;
        if (line_length != NOMINAL || u_lock.estimate != 34'(NOMINAL)) begin
            fail($sformatf("line length %0d, estimate %0d after switching to %s", line_length, u_lock.estimate, name));
        end
        @(negedge clk);
        if (locked || u_lock.lock_count != 0) begin
            fail($sformatf("lock count %0d after switching to %s", u_lock.lock_count, name));
        end
        start = samples;
        while (!locked && samples < start + 70) begin
            @(negedge clk);
        end
        checks++;
        if (!locked) begin
            fail($sformatf("no lock on %s after the switch", name));
        end else begin
            $display("core_lock_tb: switched to %s, locked after %0d frames, line length %0d", name, samples - start, line_length);
        end
    endtask

    task automatic switch_case();
        int lock_samples;
        int start;
        int filter_before;
        int storage_before;
        run_source(1.01, 0.3, 80, lock_samples);
        checks++;
        if (lock_samples < 0) begin
            fail("source 1.010 did not lock before the switch");
        end

        // Edges over ten whole sample periods
        start = samples;
        while (samples == start) @(negedge clk);
        filter_before = filter_edges;
        storage_before = storage_edges;
        start = samples;
        while (samples < start + 10) @(negedge clk);
        checks += 2;
        if (filter_edges - filter_before != 30) begin
            fail($sformatf("%0d filter clock edges over ten samples, expected 30", filter_edges - filter_before));
        end
        if (storage_edges - storage_before != 150) begin
            fail($sformatf("%0d compare storage edges over ten samples, expected 150", storage_edges - storage_before));
        end
        $display("core_lock_tb: %0d filter and %0d compare storage edges over ten samples",
                 filter_edges - filter_before, storage_edges - storage_before);

        switch_to(0.99, 0.6, "source 0.990");
        switch_to(1.01, 0.2, "source 1.010");

        // Reset between samples, with both gates closed
        repeat (200) @(negedge clk);
        checks++;
        if (u_lock.filter_load || u_compare.u_gate_storage.enable) begin
            fail("a gate open between samples");
        end
        rst_n = 1'b0;
        source_on = 1'b0;
        @(negedge clk);
        checks++;
        if (line_length != 0 || locked || last_error != 0 || error != 0 || frame_period != 0) begin
            fail($sformatf("reset with the gates closed: line length %0d, locked %b, last error %0d, error %0d, period %0d",
                           line_length, locked, last_error, error, frame_period));
        end
        @(negedge clk);
        rst_n = 1'b1;
        samples = 0;
        pulses = 0;
        expected_pending = 1'b0;
        last_sample_cycle = 0;
        near_samples = 0;
        @(negedge clk);
        @(negedge clk);
        checks++;
        if (line_length != NOMINAL) begin
            fail($sformatf("line length %0d after the reset", line_length));
        end
    endtask

    // A source 3% slow is outside the wide range and never locks
    task automatic range_case();
        int lock_samples;
        run_source(1.03, 0.3, 120, lock_samples);
        checks++;
        if (lock_samples >= 0) begin
            fail("a source 3% slow locked");
        end else begin
            $display("core_lock_tb: source 1.030 did not lock in 120 frames, line length %0d (limit %0d)",
                     line_length, NOMINAL + WIDE_RANGE * 256);
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        cycle = 0;
        rst_n = 1'b0;
        source_on = 1'b0;
        wide = 1'b1;
        restart = 1'b0;
        narrow_check = 1'b0;

        lock_case(1.000, 0.50);
        lock_case(1.000, 0.10);
        lock_case(1.000, 0.90);
        lock_case(0.985, 0.30);
        lock_case(0.990, 0.45);
        lock_case(1.010, 0.75);
        lock_case(1.010, 0.40);
        lock_case(1.019, 0.90);
        narrow_case();
        restart_case();
        switch_case();
        range_case();

        $display("core_lock_tb: %0d checks, %0d errors", checks, errors);
        if (errors != 0) begin
            $error("core_lock_tb FAILED");
        end else begin
            $display("core_lock_tb PASSED");
        end
        $finish;
    end

endmodule
