// Panel self-refresh sequencer. It holds the panel in self-refresh across a
// source switch: the link sends the self-refresh packet and goes off, the
// pipe takes the new input, the lock loop brings the source within a line of
// the panel, and the link is trained again and resumes video at a panel frame
// start. A return from self-refresh waits the same way for the loop to lock
// on the input shown. It also drives the core and receive clock gates and
// reports status and events to the registers.
module psr_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    // Requests
    input  logic        psr_request,
    input  logic        switch_request,
    input  logic        switch_target,

    // Sources
    input  logic [1:0]  source_present,
    input  logic [1:0]  source_frame_start,
    input  logic [1:0]  source_timing_update,
    input  logic [51:0] source0_timing,
    input  logic [51:0] source1_timing,

    // Configuration
    input  logic [11:0] h_active_slots,
    input  logic [11:0] v_active,
    input  logic [11:0] v_total_config,
    input  logic [7:0]  lock_timeout,
    input  logic [15:0] tps1_cycles,
    input  logic [15:0] tps2_cycles,
    input  logic        copy_busy,
    input  logic        nominal_busy,

    // Panel, lock loop, link and pipe
    input  logic        panel_frame_start,
    input  logic        panel_vblank_start,
    input  logic        locked,
    input  logic        nominal_loaded,
    input  logic        link_in_reset,
    input  logic        sdp_sent,
    input  logic        select_switched,
    input  logic        fifo_sof,

    // Controls
    output logic        select_input,
    output logic        pipe_enable,
    output logic        read_enable,
    output logic [1:0]  rx_pixel_enable,
    output logic        stream_enable,
    output logic        wide_range,
    output logic        lock_restart,
    output logic [11:0] panel_v_total,
    output logic [2:0]  link_mode,
    output logic        link_mode_load,
    output logic        shown_input,

    // Status
    output logic [2:0]  state,
    output logic [15:0] status,
    output logic [5:0]  events
);

    localparam logic [2:0] NORMAL        = 3'd0;
    localparam logic [2:0] PSR_ENTRY     = 3'd1;
    localparam logic [2:0] SELF_REFRESH  = 3'd2;
    localparam logic [2:0] SOURCE_CHANGE = 3'd3;
    localparam logic [2:0] PHASE_LOCK    = 3'd4;
    localparam logic [2:0] LINK_RESUME   = 3'd5;

    localparam logic [2:0] LINK_OFF       = 3'd0;
    localparam logic [2:0] LINK_VIDEO     = 3'd4;
    localparam logic [2:0] LINK_VIDEO_SDP = 3'd5;

    // Link resume steps, numbered as the link mode each one sends
    localparam logic [1:0] STEP_WAIT = 2'd0;
    localparam logic [1:0] STEP_TPS1 = 2'd1;
    localparam logic [1:0] STEP_TPS2 = 2'd2;
    localparam logic [1:0] STEP_IDLE = 2'd3;

    // Two link-mode loads must be at least eight core cycles apart, because
    // the toggle crossing to link_clk takes one event per four link cycles.
    localparam logic [2:0] LOAD_SPACING = 3'd7;

    // Measured timing of each input
    logic [1:0] timing_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing_valid <= 2'b00;
        end else begin
            timing_valid <= source_present & (timing_valid | source_timing_update);
        end
    end

    // Target checks, registered for each input. They follow a timing update
    // in the same cycle as timing_valid does, so the two always agree.
    logic [1:0]  supported;
    logic [1:0]  v_total_equal;
    logic        target_measured;
    logic        target_frame;
    logic        target_supported;
    logic        target_v_total_equal;
    logic [11:0] target_v_total;
    logic        unused_timing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            supported <= 2'b00;
            v_total_equal <= 2'b00;
        end else begin
            supported[0] <= (source0_timing[27:14] == {h_active_slots, 2'b00})
                            && (source0_timing[51:40] == v_active);
            supported[1] <= (source1_timing[27:14] == {h_active_slots, 2'b00})
                            && (source1_timing[51:40] == v_active);
            v_total_equal[0] <= (source0_timing[39:28] == panel_v_total);
            v_total_equal[1] <= (source1_timing[39:28] == panel_v_total);
        end
    end

    assign target_measured = timing_valid[select_input];
    assign target_frame = source_frame_start[select_input];
    assign target_supported = supported[select_input];
    assign target_v_total_equal = v_total_equal[select_input];
    assign target_v_total = select_input ? source1_timing[39:28] : source0_timing[39:28];

    // Total pixels and the panel's own vertical blank play no part here
    assign unused_timing = ^{source0_timing[13:0], source1_timing[13:0], panel_vblank_start};

    // Input that the pipe passes
    logic select_previous;
    logic switched_seen;
    logic pipe_input;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_previous <= 1'b0;
            switched_seen <= 1'b0;
            pipe_input <= 1'b0;
        end else begin
            select_previous <= select_input;
            switched_seen <= select_switched;
            if (select_switched && !switched_seen) begin
                pipe_input <= select_previous;
            end
        end
    end

    // State registers
    logic        starting;
    logic [1:0]  step;
    logic        switch_pending;
    logic        pending_target;
    logic        hold;
    logic        return_kept;
    logic        switch_resume;
    logic [7:0]  frame_count;
    logic        target_seen;
    logic        loaded;
    logic        fresh_frame;
    logic [15:0] train_count;
    logic        from_source;
    logic        saved_input;
    logic        saved_from_source;
    logic [11:0] saved_v_total;
    logic        link_in_reset_seen;

    // Lock on the input shown since the loop's latest restart. locked falls
    // only in the cycle after a restart, so the restart's own cycle is
    // masked here.
    logic lock_current;

    assign lock_current = locked && !lock_restart && !nominal_loaded;

    // Return from self-refresh
    // CONTROL bit 0 at 0 asks for it unless a failed switch holds the panel.
    // It starts once the loop has been locked for 64 cycles in a row with the
    // return asked for. A commit made just before the CONTROL write is
    // copied and restarts the loop up to 56 cycles after it, and the wait
    // lets that restart land while the link is still off.
    localparam logic [5:0] RESUME_SETTLE = 6'd63;

    logic       return_asked;
    logic       resume_ready;
    logic [5:0] settle_count;

    // End of link resume
    // A panel frame start in link resume's last step ends it once the pipe
    // has written a source frame start, or once three frames have passed
    // with the input gone. A configuration copy that loads no nominal length
    // defers that end by one frame start at most, so a packet that commits
    // in every source frame at the same phase cannot keep video off.
    logic       resume_frame;
    logic       copy_deferred;

    assign resume_frame = panel_frame_start
                          && (fresh_frame || !source_present[select_input] || (frame_count >= 8'd3));

    assign return_asked = !psr_request && !hold;
    assign resume_ready = return_asked && lock_current && (settle_count == RESUME_SETTLE);

    // Next state
    logic [2:0]  state_next;
    logic [1:0]  step_next;
    logic        enter_resume;
    logic        enter_source_change;
    logic        enter_phase_lock;
    logic        load_v_total;
    logic        source_timeout;
    logic        unsupported;
    logic        lock_failed;
    logic        lock_done;
    logic        resume_done;
    logic        fail;
    logic        lock_timeout_frame;

    assign lock_timeout_frame = (frame_count + 8'd1 == lock_timeout);

    always_comb begin
        state_next = state;
        step_next = step;
        enter_resume = 1'b0;
        enter_source_change = 1'b0;
        enter_phase_lock = 1'b0;
        load_v_total = 1'b0;
        source_timeout = 1'b0;
        unsupported = 1'b0;
        lock_failed = 1'b0;
        lock_done = 1'b0;
        resume_done = 1'b0;

        case (state)
            NORMAL: begin
                if (starting || link_in_reset) begin
                    enter_resume = 1'b1;
                end else if (psr_request || switch_pending) begin
                    state_next = PSR_ENTRY;
                end
            end

            PSR_ENTRY: begin
                if (link_in_reset) begin
                    enter_resume = 1'b1;
                end else if (sdp_sent) begin
                    state_next = SELF_REFRESH;
                end
            end

            SELF_REFRESH: begin
                if (switch_pending) begin
                    enter_source_change = 1'b1;
                end else if (resume_ready) begin
                    enter_resume = 1'b1;
                end
            end

            SOURCE_CHANGE: begin
                if (switch_pending) begin
                    enter_source_change = 1'b1;
                end else if (panel_frame_start && !loaded && target_measured && !target_supported) begin
                    unsupported = 1'b1;
                end else begin
                    load_v_total = panel_frame_start && !loaded && target_measured;
                    if (panel_frame_start && (frame_count == 8'd2)
                        && !((loaded || load_v_total) && (target_seen || target_frame))) begin
                        source_timeout = 1'b1;
                    end else if (loaded && target_seen) begin
                        enter_phase_lock = 1'b1;
                    end
                end
            end

            PHASE_LOCK: begin
                if (switch_pending) begin
                    enter_source_change = 1'b1;
                end else if (lock_current && target_seen && target_measured && target_v_total_equal
                             && (pipe_input == select_input)) begin
                    lock_done = 1'b1;
                    if (psr_request) begin
                        state_next = SELF_REFRESH;
                    end else begin
                        enter_resume = 1'b1;
                    end
                end else if (panel_frame_start && lock_timeout_frame) begin
                    lock_failed = 1'b1;
                end
            end

            LINK_RESUME: begin
                if (!lock_current) begin
                    // A restart or a lost lock takes the link off again
                    state_next = SELF_REFRESH;
                end else if (link_in_reset) begin
                    step_next = STEP_WAIT;
                end else begin
                    case (step)
                        STEP_WAIT: begin
                            step_next = STEP_TPS1;
                        end
                        STEP_TPS1: begin
                            if (train_count <= 16'd1) begin
                                step_next = STEP_TPS2;
                            end
                        end
                        STEP_TPS2: begin
                            if (train_count <= 16'd1) begin
                                step_next = STEP_IDLE;
                            end
                        end
                        default: begin
                            // A receive clock that stopped leaves its present
                            // flag stale, so the wait ends after three frames.
                            // A copy that loads a nominal length holds every
                            // frame start, because its restart can land after
                            // it and must find the link still off. Any other
                            // copy holds one frame start at most.
                            if (resume_frame && !nominal_busy && (!copy_busy || copy_deferred)) begin
                                state_next = NORMAL;
                                resume_done = 1'b1;
                            end
                        end
                    endcase
                end
            end

            default: begin
                enter_resume = 1'b1;
            end
        endcase

        fail = source_timeout || unsupported || lock_failed;

        if (enter_resume) begin
            state_next = LINK_RESUME;
            step_next = STEP_WAIT;
        end
        if (enter_source_change) begin
            state_next = SOURCE_CHANGE;
        end
        if (enter_phase_lock) begin
            state_next = PHASE_LOCK;
        end
        if (fail) begin
            state_next = SELF_REFRESH;
        end
    end

    // Lock held for the return
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 6'd0;
        end else if ((state != SELF_REFRESH) || !return_asked || !lock_current) begin
            settle_count <= 6'd0;
        end else if (settle_count != RESUME_SETTLE) begin
            settle_count <= settle_count + 6'd1;
        end
    end

    // Frame starts written into the alignment FIFO
    // The packer's outputs hold while pipe_clk is stopped, so its sof word
    // counts only in a cycle whose closing edge the pipe gate passes. That
    // is the cycle after pipe_enable, as for the gate's own enable flop.
    // Words left in the receive FIFO and the pipe when it stopped, a frame's
    // sof among them, come out in the first cycles after it opens again. The
    // receive pixel gate therefore opens only after the pipe has run for 32
    // cycles, which drains 8 receive words at two pixels per cycle and the
    // pipe, and only an sof written from then on counts.
    localparam logic [4:0] PIPE_DRAIN = 5'd31;

    logic       pipe_clocked;
    logic [4:0] drain_count;
    logic       pipe_drained;
    logic       frame_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_clocked <= 1'b0;
            drain_count <= 5'd0;
        end else begin
            pipe_clocked <= pipe_enable;
            if (!pipe_clocked) begin
                drain_count <= 5'd0;
            end else if (drain_count != PIPE_DRAIN) begin
                drain_count <= drain_count + 5'd1;
            end
        end
    end

    assign pipe_drained = pipe_clocked && (drain_count == PIPE_DRAIN);
    assign frame_written = fifo_sof && pipe_drained;

    // Sequence registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // Out of reset the sequencer switches to input 0 as from
            // self-refresh, so the link resumes only at a locked phase
            state <= SELF_REFRESH;
            step <= STEP_WAIT;
            starting <= 1'b1;
            switch_pending <= 1'b1;
            pending_target <= 1'b0;
            hold <= 1'b0;
            return_kept <= 1'b0;
            switch_resume <= 1'b0;
            frame_count <= 8'd0;
            target_seen <= 1'b0;
            loaded <= 1'b0;
            fresh_frame <= 1'b0;
            copy_deferred <= 1'b0;
            train_count <= 16'd0;
            select_input <= 1'b0;
            saved_input <= 1'b0;
        end else begin
            state <= state_next;
            step <= step_next;
            starting <= 1'b0;

            // Switch requests wait here until self-refresh or a restart
            switch_pending <= switch_request || (switch_pending && !enter_source_change);
            if (switch_request) begin
                pending_target <= switch_target;
            end

            // After a failed switch the panel stays in self-refresh until
            // the next switch, or until CONTROL asks for self-refresh again.
            // A return that was already asked for when the switch started
            // is kept, and the panel resumes once the loop locks.
            if (enter_resume || psr_request) begin
                return_kept <= 1'b0;
            end else if ((state == SELF_REFRESH) && !switch_pending && return_asked) begin
                return_kept <= 1'b1;
            end

            if (fail) begin
                hold <= !return_kept;
            end else if (switch_request || psr_request) begin
                hold <= 1'b0;
            end

            if (lock_done && !psr_request) begin
                switch_resume <= 1'b1;
            end else if (resume_done) begin
                switch_resume <= 1'b0;
            end

            // Input selection, back to the input shown after a failure
            if (enter_source_change) begin
                select_input <= pending_target;
                if (state == SELF_REFRESH) begin
                    saved_input <= select_input;
                end
            end else if (fail) begin
                select_input <= saved_input;
            end

            // Panel frames and target frames in source change and phase lock
            if (enter_source_change || enter_phase_lock || enter_resume) begin
                frame_count <= 8'd0;
                target_seen <= 1'b0;
            end else begin
                if (panel_frame_start) begin
                    frame_count <= frame_count + 8'd1;
                end
                if (target_frame) begin
                    target_seen <= 1'b1;
                end
            end

            if (enter_source_change) begin
                loaded <= 1'b0;
            end else if (load_v_total) begin
                loaded <= 1'b1;
            end

            // Training times and a frame start written since link resume
            // began
            if (enter_resume) begin
                fresh_frame <= 1'b0;
            end else if (frame_written) begin
                fresh_frame <= 1'b1;
            end

            if (enter_resume) begin
                copy_deferred <= 1'b0;
            end else if ((state == LINK_RESUME) && (step == STEP_IDLE) && resume_frame && copy_busy) begin
                copy_deferred <= 1'b1;
            end

            if (state == LINK_RESUME && step == STEP_WAIT) begin
                train_count <= tps1_cycles;
            end else if (state == LINK_RESUME && step == STEP_TPS1 && train_count <= 16'd1) begin
                train_count <= tps2_cycles;
            end else if (train_count != 16'd0) begin
                train_count <= train_count - 16'd1;
            end
        end
    end

    // Panel total lines: from PANEL_V, except from a switch's load of the
    // target's measured total until the next committed nominal line length,
    // and changed only at a panel frame start while the link sends video
    logic [11:0] panel_v_total_next;
    logic        from_source_next;

    always_comb begin
        panel_v_total_next = panel_v_total;
        from_source_next = from_source;
        if (fail) begin
            panel_v_total_next = saved_v_total;
            from_source_next = saved_from_source;
        end else if (load_v_total) begin
            panel_v_total_next = target_v_total;
            from_source_next = 1'b1;
        end

        if (nominal_loaded && !load_v_total) begin
            from_source_next = 1'b0;
        end

        // Without video on the link a new frame length applies at once
        if (!fail && !load_v_total && !from_source_next && (starting || panel_frame_start || !link_mode[2])) begin
            panel_v_total_next = v_total_config;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            panel_v_total <= 12'd0;
            from_source <= 1'b0;
            saved_v_total <= 12'd0;
            saved_from_source <= 1'b0;
        end else begin
            panel_v_total <= panel_v_total_next;
            from_source <= from_source_next;
            if (enter_source_change && (state == SELF_REFRESH)) begin
                saved_v_total <= panel_v_total_next;
                saved_from_source <= from_source_next;
            end else if (nominal_loaded) begin
                saved_from_source <= 1'b0;
            end
        end
    end

    // Gates, stream and lock loop controls. The stream starts only once
    // the read gate's enable has passed its flop and latch.
    logic [2:0] read_enable_delay;
    logic       read_settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable_delay <= 3'b000;
        end else begin
            read_enable_delay <= {read_enable_delay[1:0], read_enable};
        end
    end

    assign read_settled = &read_enable_delay;

    logic       pipe_enable_next;
    logic       stream_enable_next;
    logic       select_next;
    logic [2:0] link_mode_next;

    always_comb begin
        select_next = select_input;
        if (enter_source_change) begin
            select_next = pending_target;
        end else if (fail) begin
            select_next = saved_input;
        end

        pipe_enable_next = (state_next != SELF_REFRESH) || switch_request || switch_pending;

        // The panel keeps reading the FIFO through source change and phase
        // lock, so its fill settles at the set point before the link
        // resumes; the transmitter drops the words while it sends no video.
        stream_enable_next = stream_enable;
        if (panel_frame_start) begin
            stream_enable_next = (state_next != SELF_REFRESH) && read_settled;
        end

        case (state_next)
            NORMAL:        link_mode_next = LINK_VIDEO;
            PSR_ENTRY:     link_mode_next = LINK_VIDEO_SDP;
            LINK_RESUME:   link_mode_next = {1'b0, step_next};
            default:       link_mode_next = LINK_OFF;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_enable <= 1'b0;
            read_enable <= 1'b0;
            rx_pixel_enable <= 2'b00;
            stream_enable <= 1'b0;
            wide_range <= 1'b0;
            lock_restart <= 1'b0;
            link_mode <= LINK_OFF;
        end else begin
            pipe_enable <= pipe_enable_next;
            rx_pixel_enable <= {pipe_enable_next && pipe_drained && select_next,
                                pipe_enable_next && pipe_drained && !select_next};
            stream_enable <= stream_enable_next;
            // The read gate stays open while the stream runs, so no read is
            // issued into a stopped branch
            read_enable <= (state_next != SELF_REFRESH) || stream_enable_next;
            wide_range <= (state_next == SELF_REFRESH) || (state_next == SOURCE_CHANGE)
                          || (state_next == PHASE_LOCK);
            lock_restart <= enter_source_change || fail;
            link_mode <= link_mode_next;
        end
    end

    // The input on the panel: the one the link streamed last, so a failed
    // switch leaves it at the input whose frame the panel still refreshes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shown_input <= 1'b0;
        end else if (link_mode_next[2]) begin
            shown_input <= select_next;
        end
    end

    // Link mode loads: at every change and every panel frame start, spaced
    logic [2:0] load_guard;
    logic       load_deferred;
    logic       load_wanted;
    logic       load_now;

    assign load_wanted = (link_mode_next != link_mode) || panel_frame_start || load_deferred;
    assign load_now = load_wanted && (load_guard == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_mode_load <= 1'b0;
            load_guard <= 3'd0;
            load_deferred <= 1'b0;
        end else begin
            link_mode_load <= load_now;
            load_deferred <= load_wanted && !load_now;
            if (load_now) begin
                load_guard <= LOAD_SPACING;
            end else if (load_guard != 3'd0) begin
                load_guard <= load_guard - 3'd1;
            end
        end
    end

    // Status flags and events
    logic source_timeout_flag;
    logic lock_timeout_flag;
    logic unsupported_flag;
    logic trained;
    logic link_reset_event;
    logic switch_done;

    // The far reset reads as asserted for two cycles after a core reset, so
    // the edge detector starts high to keep that from counting as an event
    assign link_reset_event = link_in_reset && !link_in_reset_seen;
    assign switch_done = (lock_done && psr_request) || (resume_done && switch_resume);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_in_reset_seen <= 1'b1;
            source_timeout_flag <= 1'b0;
            lock_timeout_flag <= 1'b0;
            unsupported_flag <= 1'b0;
            trained <= 1'b0;
            events <= 6'd0;
        end else begin
            link_in_reset_seen <= link_in_reset;

            if (enter_source_change) begin
                source_timeout_flag <= 1'b0;
                lock_timeout_flag <= 1'b0;
                unsupported_flag <= 1'b0;
            end else begin
                source_timeout_flag <= source_timeout_flag || source_timeout;
                lock_timeout_flag <= lock_timeout_flag || lock_failed;
                unsupported_flag <= unsupported_flag || unsupported;
            end

            if (link_in_reset) begin
                trained <= 1'b0;
            end else if (state == LINK_RESUME && step == STEP_TPS2 && step_next == STEP_IDLE) begin
                trained <= 1'b1;
            end

            events <= {resume_done, link_reset_event, unsupported, lock_failed,
                       source_timeout, switch_done};
        end
    end

    assign status = {4'd0, trained, unsupported_flag, lock_timeout_flag, source_timeout_flag,
                     link_mode[2], 2'd0, locked, 4'd0};

endmodule
