// Unit testbench for psr_sequencer with behavioural panel, sources, lock
// loop, transmitter, source select and pipe around it.
module ctrl_sequencer_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    localparam logic [2:0] NORMAL        = 3'd0;
    localparam logic [2:0] PSR_ENTRY     = 3'd1;
    localparam logic [2:0] SELF_REFRESH  = 3'd2;
    localparam logic [2:0] SOURCE_CHANGE = 3'd3;
    localparam logic [2:0] PHASE_LOCK    = 3'd4;
    localparam logic [2:0] LINK_RESUME   = 3'd5;

    localparam int EVENT_SWITCH_DONE    = 0;
    localparam int EVENT_SOURCE_TIMEOUT = 1;
    localparam int EVENT_LOCK_TIMEOUT   = 2;
    localparam int EVENT_UNSUPPORTED    = 3;
    localparam int EVENT_LINK_RESET     = 4;
    localparam int EVENT_RESUME_DONE    = 5;

    // Short frames keep the run short; the sequencer counts frames, not lines
    localparam int PANEL_FRAME  = 300;
    localparam int PANEL_VBLANK = 250;
    localparam int TPS_CYCLES   = 20;
    localparam int LOCK_FRAMES  = 3;

    // A return starts after 64 cycles of lock with the request at 0
    localparam int RETURN_CYCLES = 66;

    logic        psr_request = 1'b0;
    logic        switch_request = 1'b0;
    logic        switch_target = 1'b0;
    logic [1:0]  source_present;
    logic [1:0]  source_frame_start;
    logic [1:0]  source_timing_update;
    logic [51:0] source0_timing;
    logic [51:0] source1_timing;
    logic [11:0] h_active_slots = 12'd640;
    logic [11:0] v_active = 12'd1600;
    logic [11:0] v_total_config = 12'd1646;
    logic [7:0]  lock_timeout = 8'd6;
    logic [15:0] tps1_cycles = 16'(TPS_CYCLES);
    logic [15:0] tps2_cycles = 16'(TPS_CYCLES);
    logic        copy_busy = 1'b0;
    logic        nominal_busy = 1'b0;
    logic        panel_frame_start;
    logic        panel_vblank_start;
    logic        locked;
    logic        nominal_loaded = 1'b0;
    logic        link_in_reset;
    logic        sdp_sent;
    logic        select_switched;
    logic        fifo_sof;

    logic        select_input;
    logic        pipe_enable;
    logic        read_enable;
    logic [1:0]  rx_pixel_enable;
    logic        stream_enable;
    logic        wide_range;
    logic        lock_restart;
    logic [11:0] panel_v_total;
    logic [2:0]  link_mode;
    logic        link_mode_load;
    logic [2:0]  state;
    logic [15:0] status;
    logic [5:0]  events;

    psr_sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .psr_request         (psr_request),
        .switch_request      (switch_request),
        .switch_target       (switch_target),
        .source_present      (source_present),
        .source_frame_start  (source_frame_start),
        .source_timing_update(source_timing_update),
        .source0_timing      (source0_timing),
        .source1_timing      (source1_timing),
        .h_active_slots      (h_active_slots),
        .v_active            (v_active),
        .v_total_config      (v_total_config),
        .lock_timeout        (lock_timeout),
        .tps1_cycles         (tps1_cycles),
        .tps2_cycles         (tps2_cycles),
        .copy_busy           (copy_busy),
        .nominal_busy        (nominal_busy),
        .panel_frame_start   (panel_frame_start),
        .panel_vblank_start  (panel_vblank_start),
        .locked              (locked),
        .nominal_loaded      (nominal_loaded),
        .link_in_reset       (link_in_reset),
        .sdp_sent            (sdp_sent),
        .select_switched     (select_switched),
        .fifo_sof            (fifo_sof),
        .select_input        (select_input),
        .pipe_enable         (pipe_enable),
        .read_enable         (read_enable),
        .rx_pixel_enable     (rx_pixel_enable),
        .stream_enable       (stream_enable),
        .wide_range          (wide_range),
        .lock_restart        (lock_restart),
        .panel_v_total       (panel_v_total),
        .link_mode           (link_mode),
        .link_mode_load      (link_mode_load),
        .state               (state),
        .status              (status),
        .events              (events)
    );

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input string what, input int got, input int expected);
        if (got != expected) begin
            $error("%s: got %0d, expected %0d (cycle %0d)", what, got, expected, cycle);
            errors++;
        end
    endtask

    // Panel timing
    int panel_count = 0;

    always @(posedge clk) begin
        panel_count <= (panel_count == PANEL_FRAME - 1) ? 0 : panel_count + 1;
    end

    assign panel_frame_start = rst_n && (panel_count == 0);
    assign panel_vblank_start = rst_n && (panel_count == PANEL_VBLANK);

    // Sources: each runs a frame of its own period while it is running, and
    // its timing arrives with every frame start
    logic [1:0]  source_running = 2'b11;
    int          source_period [2] = '{PANEL_FRAME + 3, PANEL_FRAME - 2};
    int          source_count [2] = '{17, 140};
    logic [51:0] timing_set [2];
    logic [1:0]  lockable = 2'b11;

    // A realigned source starts its frames realign_offset cycles after the
    // panel's
    logic [1:0]  realign = 2'b00;
    int          realign_offset = 20;

    always @(posedge clk) begin
        for (int n = 0; n < 2; n++) begin
            if (realign[n] && panel_count == 0) begin
                source_count[n] <= source_period[n] - realign_offset;
            end else if (source_running[n]) begin
                source_count[n] <= (source_count[n] >= source_period[n] - 1) ? 0 : source_count[n] + 1;
            end
        end
    end

    for (genvar n = 0; n < 2; n++) begin : g_source
        assign source_frame_start[n] = source_running[n] && (source_count[n] == 0);
        assign source_timing_update[n] = source_running[n] && (source_count[n] == 0);
    end

    assign source_present = source_running;
    assign source0_timing = timing_set[0];
    assign source1_timing = timing_set[1];

    function automatic logic [51:0] timing(input int h_total, input int h_active, input int v_total,
                                            input int v_active_lines);
        return {12'(v_active_lines), 12'(v_total), 14'(h_active), 14'(h_total)};
    endfunction

    // Lock loop: locks after a few frame starts of a lockable input, and
    // restarts on the sequencer's restart and on a new nominal length
    int lock_count = 0;

    always @(posedge clk) begin
        if (lock_restart || nominal_loaded) begin
            lock_count <= 0;
        end else if (source_frame_start[select_input] && lockable[select_input]) begin
            lock_count <= lock_count + 1;
        end else if (!lockable[select_input]) begin
            lock_count <= 0;
        end
    end

    assign locked = (lock_count >= LOCK_FRAMES) && lockable[select_input];

    // Transmitter: sends the self-refresh packet in the first vertical blank
    // after it has mode 5, unless the link is in reset
    logic sdp_armed = 1'b0;
    logic link_reset_drive = 1'b0;
    logic sdp_sent_drive = 1'b0;
    int   startup = 0;

    always @(posedge clk) begin
        if (link_mode_load) begin
            sdp_armed <= (link_mode == 3'd5);
        end
        sdp_sent_drive <= 1'b0;
        if (sdp_armed && panel_vblank_start && !link_in_reset) begin
            sdp_sent_drive <= 1'b1;
            sdp_armed <= 1'b0;
        end
        if (rst_n && startup < 3) begin
            startup <= startup + 1;
        end
    end

    assign sdp_sent = sdp_sent_drive;

    // The far-reset synchronizer reads as in reset for two cycles after a
    // core reset
    assign link_in_reset = link_reset_drive || (rst_n && startup < 2);

    // Source select: starts passing the selected input at its frame start
    logic pipe_passing = 1'b0;
    logic pipe_active = 1'b0;
    logic switched_drive = 1'b0;

    always @(posedge clk) begin
        switched_drive <= 1'b0;
        if (pipe_enable) begin
            if (pipe_passing && pipe_active != select_input) begin
                pipe_passing <= 1'b0;
            end else if (!pipe_passing && source_frame_start[select_input]) begin
                pipe_passing <= 1'b1;
                pipe_active <= select_input;
                switched_drive <= 1'b1;
            end
        end
    end

    assign select_switched = switched_drive;

    // Pipe: the sof word of a selected frame that starts while its pixel
    // gate is open reaches the alignment FIFO a number of pipe cycles after
    // its frame start, and the stages hold while the pipe gate is off. A
    // tag beside each stage marks a word taken since the pipe last started,
    // so the words held through a stop are stale.
    localparam int PIPE_DELAY = 12;

    logic [PIPE_DELAY-1:0] pipe_stages = '0;
    logic [PIPE_DELAY-1:0] pipe_tags = '0;
    logic                  pipe_clocked = 1'b0;
    int                    pipe_open_cycles = 0;

    always @(posedge clk) begin
        pipe_clocked <= pipe_enable;
        pipe_open_cycles <= pipe_enable ? pipe_open_cycles + 1 : 0;
        if (pipe_clocked) begin
            pipe_stages <= {pipe_stages[PIPE_DELAY-2:0],
                            source_frame_start[select_input] && rx_pixel_enable[select_input]};
            pipe_tags <= {pipe_tags[PIPE_DELAY-2:0], 1'b1};
        end else begin
            pipe_tags <= '0;
        end
    end

    assign fifo_sof = pipe_stages[PIPE_DELAY-1];

    // Event counts
    int event_count [6] = '{0, 0, 0, 0, 0, 0};

    always @(posedge clk) begin
        for (int b = 0; b < 6; b++) begin
            if (events[b]) begin
                event_count[b] <= event_count[b] + 1;
            end
        end
    end

    // Rules checked on every cycle
    logic       frame_start_before = 1'b0;
    logic       stream_before = 1'b0;
    logic [2:0] mode_before = 3'd0;
    logic [11:0] v_total_before = 12'd0;
    int         last_load = -100;
    int         change_pending_since = -1;
    int         frame_pending_since = -1;

    // The rules below hold from the first link training on
    logic started = 1'b0;

    always @(posedge clk) begin
        if (state == LINK_RESUME) begin
            started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && started) begin
            // stream_enable and panel_v_total change only after a frame start
            if (stream_enable != stream_before && !frame_start_before) begin
                $error("stream_enable changed outside a panel frame start (cycle %0d)", cycle);
                errors++;
            end
            if (panel_v_total != v_total_before && !frame_start_before && v_total_before != 12'd0
                && mode_before[2]) begin
                $error("panel_v_total changed outside a panel frame start (cycle %0d)", cycle);
                errors++;
            end

            // Loads at least eight cycles apart, after every change and
            // every frame start
            if (link_mode_load) begin
                if (cycle - last_load < 8) begin
                    $error("link_mode_load %0d cycles after the last (cycle %0d)", cycle - last_load, cycle);
                    errors++;
                end
                last_load = cycle;
                change_pending_since = -1;
                frame_pending_since = -1;
            end
            if (link_mode != mode_before && change_pending_since < 0 && !link_mode_load) begin
                change_pending_since = cycle;
            end
            if (panel_frame_start && frame_pending_since < 0) begin
                frame_pending_since = cycle;
            end
            if ((change_pending_since >= 0 && cycle - change_pending_since > 9)
                || (frame_pending_since >= 0 && cycle - frame_pending_since > 9)) begin
                $error("no link_mode_load after a mode change or frame start (cycle %0d)", cycle);
                errors++;
                change_pending_since = -1;
                frame_pending_since = -1;
            end

            // Clock gates, range and link mode follow the state
            if (!pipe_enable && state != SELF_REFRESH) begin
                $error("pipe gate off in state %0d (cycle %0d)", state, cycle);
                errors++;
            end
            if (read_enable != ((state != SELF_REFRESH) || stream_enable)) begin
                $error("read gate %b in state %0d (cycle %0d)", read_enable, state, cycle);
                errors++;
            end
            // The pixel gate opens 33 cycles after the pipe gate
            if (rx_pixel_enable != ((pipe_enable && pipe_open_cycles >= 33) ? (select_input ? 2'b10 : 2'b01) : 2'b00)) begin
                $error("rx_pixel_enable %b with pipe %b for %0d cycles, select %b (cycle %0d)",
                       rx_pixel_enable, pipe_enable, pipe_open_cycles, select_input, cycle);
                errors++;
            end
            if (wide_range != (state inside {SELF_REFRESH, SOURCE_CHANGE, PHASE_LOCK})) begin
                $error("wide_range %b in state %0d (cycle %0d)", wide_range, state, cycle);
                errors++;
            end
            case (state)
                NORMAL:       if (link_mode != 3'd4) begin $error("mode %0d in normal", link_mode); errors++; end
                PSR_ENTRY:    if (link_mode != 3'd5) begin $error("mode %0d in entry", link_mode); errors++; end
                LINK_RESUME:  if (link_mode > 3'd3) begin $error("mode %0d in resume", link_mode); errors++; end
                default:      if (link_mode != 3'd0) begin $error("mode %0d with link off", link_mode); errors++; end
            endcase
            if (state == NORMAL && stream_before && !stream_enable) begin
                $error("stream fell in normal (cycle %0d)", cycle);
                errors++;
            end
        end
        frame_start_before = panel_frame_start;
        stream_before = stream_enable;
        mode_before = link_mode;
        v_total_before = panel_v_total;
    end

    // Link mode history, for the resume sequence check
    logic [2:0] mode_history [$];
    int         mode_since = 0;
    int         mode_length [$];

    always @(posedge clk) begin
        if (rst_n && (mode_history.size() == 0 || mode_history[$] != link_mode)) begin
            if (mode_history.size() != 0) begin
                mode_length.push_back(cycle - mode_since);
            end
            mode_history.push_back(link_mode);
            mode_since = cycle;
        end
    end

    task automatic clear_history();
        mode_history.delete();
        mode_length.delete();
    endtask

    task automatic check_resume_modes(input string what);
        // The last TPS1, TPS2, idle, video run, with the training times as set
        int start;
        start = -1;
        for (int i = 0; i + 3 < mode_history.size(); i++) begin
            if (mode_history[i] == 3'd1 && mode_history[i+1] == 3'd2 && mode_history[i+2] == 3'd3
                && mode_history[i+3] == 3'd4) begin
                start = i;
            end
        end
        if (start < 0) begin
            $error("%s: no TPS1, TPS2, idle, video sequence", what);
            errors++;
        end else begin
            check({what, ": TPS1 cycles"}, mode_length[start], TPS_CYCLES);
            check({what, ": TPS2 cycles"}, mode_length[start + 1], TPS_CYCLES);
        end
    endtask

    // Length of the last visit to each state, in cycles and panel frame starts
    logic [2:0] state_before = 3'd0;
    int         state_entered = 0;
    int         frames_in_state = 0;
    int         visit_cycles [6];
    int         visit_frames [6];

    always @(posedge clk) begin
        if (state != state_before) begin
            visit_cycles[state_before] = cycle - state_entered;
            visit_frames[state_before] = frames_in_state;
            state_entered = cycle;
            frames_in_state = 0;
        end
        if (panel_frame_start) begin
            frames_in_state++;
        end
        state_before = state;
    end

    // Video resumes only after the pipe has written a frame start into the
    // FIFO since link resume began, and only while the loop is locked. The
    // messages name the run under way.
    string      run_name = "main";
    logic       written_since_resume = 1'b0;
    logic [2:0] resume_state_before = 3'd0;

    always @(posedge clk) begin
        if (state == LINK_RESUME && resume_state_before != LINK_RESUME) begin
            written_since_resume = 1'b0;
        end else if (fifo_sof && pipe_clocked && pipe_tags[PIPE_DELAY-1]) begin
            written_since_resume = 1'b1;
        end
        if (rst_n && started && state == NORMAL && resume_state_before == LINK_RESUME) begin
            if (source_present[select_input] && !written_since_resume) begin
                $error("%s: video resumed with no frame start written since link resume (cycle %0d)", run_name, cycle);
                errors++;
            end
            if (!locked) begin
                $error("%s: video resumed with the loop unlocked (cycle %0d)", run_name, cycle);
                errors++;
            end
        end
        if (rst_n && state == LINK_RESUME && resume_state_before == SELF_REFRESH && !locked) begin
            $error("%s: link resume started with the loop unlocked (cycle %0d)", run_name, cycle);
            errors++;
        end
        resume_state_before = state;
    end

    task automatic wait_state(input logic [2:0] wanted, input int limit, input string what);
        int waited;
        waited = 0;
        while (state != wanted && waited < limit) begin
            @(posedge clk);
            #1;
            waited++;
        end
        if (state != wanted) begin
            $error("%s: state %0d, expected %0d after %0d cycles", what, state, wanted, limit);
            errors++;
        end
    endtask

    task automatic request_switch(input logic target);
        @(negedge clk);
        switch_request = 1'b1;
        switch_target = target;
        @(negedge clk);
        switch_request = 1'b0;
    endtask

    task automatic expect_events(input string what, input int earlier [6], input logic [5:0] mask);
        for (int b = 0; b < 6; b++) begin
            check($sformatf("%s: event %0d", what, b), event_count[b] - earlier[b], mask[b] ? 1 : 0);
        end
    endtask

    int  earlier [6];
    int  restarts;
    int  stay;

    always @(posedge clk) begin
        if (lock_restart) begin
            restarts <= restarts + 1;
        end
    end

    // Requests that meet a state change in one cycle. The request is driven
    // in the cycle in which the sequencer's own strobe is high, which the
    // bench reads at the falling edge, and the meeting is counted at the
    // rising edge.
    int meetings = 0;

    always @(posedge clk) begin
        if (rst_n && (switch_request || psr_request)
            && (u_sequencer.enter_phase_lock || u_sequencer.lock_done || u_sequencer.resume_done
                || (state == PSR_ENTRY && sdp_sent))) begin
            meetings++;
        end
    end

    task automatic wait_strobe(input string what, ref logic strobe, input int limit);
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!strobe && waited < limit);
        if (!strobe) begin
            $error("%s: no strobe within %0d cycles", what, limit);
            errors++;
        end
    endtask

    task automatic switch_now(input logic target);
        switch_request = 1'b1;
        switch_target = target;
        @(negedge clk);
        switch_request = 1'b0;
    endtask

    task automatic expect_target(input string what, input logic target);
        @(posedge clk);
        #1;
        check({what, ": state a cycle after the request"}, int'(state), int'(SOURCE_CHANGE));
        check({what, ": new target selected"}, int'(select_input), int'(target));
    endtask

    // Switch request in the cycle that source change moves to phase lock:
    // source change restarts with the new target
    task automatic meet_switch_lock_start();
        string run = "meet_switch_lock_start";
        logic first;
        first = !select_input;
        repeat (4) @(posedge clk);
        earlier = event_count;
        meetings = 0;
        request_switch(first);
        wait_state(SOURCE_CHANGE, 2 * PANEL_FRAME, {run, ": first switch"});
        wait_strobe({run, ": phase lock entry"}, u_sequencer.enter_phase_lock, 8 * PANEL_FRAME);
        restarts = 0;
        switch_now(!first);
        check({run, ": request meets the phase lock entry"}, meetings, 1);
        check({run, ": state at the request"}, int'(state), int'(PHASE_LOCK));
        expect_target(run, !first);
        repeat (2) @(posedge clk);
        check({run, ": lock restarted"}, restarts, 1);
        wait_state(NORMAL, 12 * PANEL_FRAME, {run, ": restarted switch"});
        check({run, ": input shown"}, int'(select_input), int'(!first));
        repeat (2) @(posedge clk);
        expect_events(run, earlier, 6'b10_0001);
    endtask

    // Switch request in the cycle that phase lock ends: the sequencer takes
    // a request a cycle later, in link resume, so it is held until normal
    task automatic meet_switch_lock_end();
        string run = "meet_switch_lock_end";
        logic first;
        first = !select_input;
        repeat (4) @(posedge clk);
        earlier = event_count;
        meetings = 0;
        request_switch(first);
        wait_state(PHASE_LOCK, 8 * PANEL_FRAME, {run, ": first switch"});
        wait_strobe({run, ": lock done"}, u_sequencer.lock_done, 12 * PANEL_FRAME);
        switch_now(!first);
        check({run, ": request meets the end of phase lock"}, meetings, 1);
        check({run, ": link resume after the request"}, int'(state), int'(LINK_RESUME));
        wait_state(NORMAL, 3 * PANEL_FRAME, {run, ": first switch resumes"});
        check({run, ": first target shown"}, int'(select_input), int'(first));
        wait_state(PSR_ENTRY, 4, {run, ": held request"});
        wait_state(SOURCE_CHANGE, 3 * PANEL_FRAME, {run, ": held request taken in self-refresh"});
        #1;
        check({run, ": held target"}, int'(select_input), int'(!first));
        wait_state(NORMAL, 12 * PANEL_FRAME, {run, ": held switch"});
        repeat (2) @(posedge clk);
        for (int b = 0; b < 6; b++) begin
            check($sformatf("%s: event %0d", run, b), event_count[b] - earlier[b], (b == 0 || b == 5) ? 2 : 0);
        end
    endtask

    // Switch request in the cycle that link resume ends: held, and taken
    // through self-refresh entry from normal
    task automatic meet_switch_resume_end();
        string run = "meet_switch_resume_end";
        logic first;
        first = !select_input;
        meetings = 0;
        request_switch(first);
        wait_state(LINK_RESUME, 12 * PANEL_FRAME, {run, ": first switch"});
        wait_strobe({run, ": resume done"}, u_sequencer.resume_done, 3 * PANEL_FRAME);
        switch_now(!first);
        check({run, ": request meets the end of link resume"}, meetings, 1);
        check({run, ": normal after the request"}, int'(state), int'(NORMAL));
        check({run, ": first target shown"}, int'(select_input), int'(first));
        wait_state(PSR_ENTRY, 4, {run, ": held request"});
        wait_state(SOURCE_CHANGE, 3 * PANEL_FRAME, {run, ": held request taken in self-refresh"});
        #1;
        check({run, ": held target"}, int'(select_input), int'(!first));
        wait_state(NORMAL, 12 * PANEL_FRAME, {run, ": held switch"});
    endtask

    // Switch request in the cycle that self-refresh entry ends: held, and
    // taken in self-refresh with the latest target
    task automatic meet_switch_entry_end();
        string run = "meet_switch_entry_end";
        logic first;
        first = !select_input;
        meetings = 0;
        request_switch(first);
        wait_state(PSR_ENTRY, 4, {run, ": first request"});
        do begin
            @(negedge clk);
        end while (!(state == PSR_ENTRY && sdp_sent));
        switch_now(!first);
        check({run, ": request meets the end of self-refresh entry"}, meetings, 1);
        check({run, ": self-refresh after the request"}, int'(state), int'(SELF_REFRESH));
        expect_target(run, !first);
        wait_state(NORMAL, 12 * PANEL_FRAME, {run, ": switch"});
        check({run, ": latest target shown"}, int'(select_input), int'(!first));
    endtask

    // Self-refresh request in the cycle that phase lock ends: the switch
    // completes to self-refresh, which holds
    task automatic meet_psr_lock_end();
        string run = "meet_psr_lock_end";
        logic first;
        first = !select_input;
        repeat (4) @(posedge clk);
        earlier = event_count;
        meetings = 0;
        request_switch(first);
        wait_state(PHASE_LOCK, 8 * PANEL_FRAME, {run, ": switch"});
        wait_strobe({run, ": lock done"}, u_sequencer.lock_done, 12 * PANEL_FRAME);
        psr_request = 1'b1;
        @(negedge clk);
        check({run, ": request meets the end of phase lock"}, meetings, 1);
        check({run, ": self-refresh after the request"}, int'(state), int'(SELF_REFRESH));
        stay = 0;
        repeat (2 * PANEL_FRAME) begin
            @(posedge clk);
            stay += (state == SELF_REFRESH);
        end
        check({run, ": holds self-refresh"}, stay, 2 * PANEL_FRAME);
        check({run, ": target selected"}, int'(select_input), int'(first));
        expect_events(run, earlier, 6'b00_0001);
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(NORMAL, 3 * PANEL_FRAME, {run, ": resume"});
    endtask

    // Self-refresh request in a switch's link resume: held like a switch
    // request, so the resume ends in normal with switch done and the entry
    // follows with the stream on until its packet. The request comes once
    // in TPS2 and once in the last cycle of link resume.
    task automatic meet_psr_resume();
        string run = "meet_psr_resume";
        string where;
        logic first;
        int entry_cycles;
        int entry_streaming;

        for (int at_end = 0; at_end < 2; at_end++) begin
            where = at_end ? "last cycle" : "TPS2";
            first = !select_input;
            repeat (4) @(posedge clk);
            earlier = event_count;
            meetings = 0;
            request_switch(first);
            wait_state(LINK_RESUME, 12 * PANEL_FRAME, {run, ": ", where, ": switch"});

            if (at_end) begin
                wait_strobe({run, ": ", where, ": resume done"}, u_sequencer.resume_done, 3 * PANEL_FRAME);
                psr_request = 1'b1;
                @(negedge clk);
                check({run, ": ", where, ": request meets the end of link resume"}, meetings, 1);
                check({run, ": ", where, ": normal after the request"}, int'(state), int'(NORMAL));
            end else begin
                repeat (TPS_CYCLES + 5) @(posedge clk);
                @(negedge clk);
                check({run, ": ", where, ": request in TPS2"}, int'(link_mode), 2);
                psr_request = 1'b1;
                @(negedge clk);
                check({run, ": ", where, ": link resume after the request"}, int'(state), int'(LINK_RESUME));
                wait_state(NORMAL, 3 * PANEL_FRAME, {run, ": ", where, ": resume ends in normal"});
            end
            check({run, ": ", where, ": video in normal"}, int'(link_mode), 4);
            check({run, ": ", where, ": target shown"}, int'(select_input), int'(first));

            // Entry: the stream runs until the packet is sent
            @(posedge clk);
            #1;
            check({run, ": ", where, ": entry a cycle after normal"}, int'(state), int'(PSR_ENTRY));
            entry_cycles = 0;
            entry_streaming = 0;
            while (state == PSR_ENTRY && entry_cycles < 2 * PANEL_FRAME) begin
                entry_cycles++;
                entry_streaming += stream_enable;
                @(posedge clk);
                #1;
            end
            check({run, ": ", where, ": stream on through the entry"}, entry_streaming, entry_cycles);
            check({run, ": ", where, ": self-refresh after the packet"}, int'(state), int'(SELF_REFRESH));

            stay = 0;
            repeat (PANEL_FRAME + 4) begin
                @(posedge clk);
                stay += (state == SELF_REFRESH);
            end
            check({run, ": ", where, ": holds self-refresh"}, stay, PANEL_FRAME + 4);
            check({run, ": ", where, ": stream off in self-refresh"}, int'(stream_enable), 0);
            expect_events({run, ": ", where}, earlier, 6'b10_0001);

            @(negedge clk);
            psr_request = 1'b0;
            wait_state(NORMAL, 3 * PANEL_FRAME, {run, ": ", where, ": resume"});
        end
    endtask

    // Source frames of one input realigned to start offset cycles after the
    // panel's
    task automatic realign_source(input logic source, input int offset);
        realign_offset = offset;
        realign[source] = 1'b1;
        do begin
            @(negedge clk);
        end while (panel_count != 0);
        @(negedge clk);
        realign = 2'b00;
    endtask

    task automatic enter_psr(input string what);
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(SELF_REFRESH, 3 * PANEL_FRAME, what);
        repeat (PANEL_FRAME) @(posedge clk);
    endtask

    task automatic pulse_nominal();
        @(negedge clk);
        nominal_loaded = 1'b1;
        @(negedge clk);
        nominal_loaded = 1'b0;
    endtask

    // The link stays off in self-refresh until the loop locks
    task automatic expect_off_until_lock(input string what);
        int waited;
        waited = 0;
        while (!locked && waited < (LOCK_FRAMES + 2) * PANEL_FRAME) begin
            if (state != SELF_REFRESH || link_mode != 3'd0) begin
                $error("%s: state %0d, link mode %0d before lock (cycle %0d)", what, state, link_mode, cycle);
                errors++;
                break;
            end
            @(negedge clk);
            waited++;
        end
        check({what, ": locked again"}, int'(locked), 1);
    endtask

    // A restart that reaches the loop some cycles after CONTROL asks for the
    // return, as the copy of a commit made just before the CONTROL write
    // does. The link stays off until the loop has locked again.
    task automatic return_restart_late();
        int delays [4] = '{2, 10, 30, 56};
        run_name = "return_restart_late";
        foreach (delays[k]) begin
            enter_psr({run_name, ": self-refresh"});
            earlier = event_count;
            @(negedge clk);
            psr_request = 1'b0;
            repeat (delays[k] - 1) begin
                @(negedge clk);
                if (state != SELF_REFRESH || link_mode != 3'd0) begin
                    $error("%s: state %0d, link mode %0d before the restart %0d cycles after the request (cycle %0d)",
                           run_name, state, link_mode, delays[k], cycle);
                    errors++;
                end
            end
            nominal_loaded = 1'b1;
            @(negedge clk);
            nominal_loaded = 1'b0;
            expect_off_until_lock($sformatf("%s: restart %0d cycles after the request", run_name, delays[k]));
            wait_state(NORMAL, 3 * PANEL_FRAME, {run_name, ": resume"});
            repeat (2) @(posedge clk);
            expect_events(run_name, earlier, 6'b10_0000);
        end
        run_name = "main";
    endtask

    // A restart in link resume takes the link off again, and the return
    // starts over once the loop has locked
    task automatic return_restart_in_resume();
        run_name = "return_restart_in_resume";
        enter_psr({run_name, ": self-refresh"});
        earlier = event_count;
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(LINK_RESUME, RETURN_CYCLES, {run_name, ": return"});
        repeat (TPS_CYCLES + 5) @(posedge clk);
        @(negedge clk);
        check({run_name, ": restart in TPS2"}, int'(link_mode), 2);
        pulse_nominal();
        check({run_name, ": self-refresh after the restart"}, int'(state), int'(SELF_REFRESH));
        check({run_name, ": link off after the restart"}, int'(link_mode), 0);
        expect_off_until_lock(run_name);
        wait_state(NORMAL, 3 * PANEL_FRAME, {run_name, ": resume"});
        repeat (2) @(posedge clk);
        expect_events(run_name, earlier, 6'b10_0000);
        run_name = "main";
    endtask

    // A switch to a stopped input started while a return waits for lock. The
    // failure keeps the return, so the panel resumes once the loop locks.
    task automatic return_kept_after_failure();
        logic shown;
        run_name = "return_kept_after_failure";
        shown = select_input;
        enter_psr({run_name, ": self-refresh"});
        source_running[!shown] = 1'b0;
        earlier = event_count;
        pulse_nominal();
        @(negedge clk);
        psr_request = 1'b0;
        repeat (4) @(negedge clk);
        check({run_name, ": waiting in self-refresh"}, int'(state), int'(SELF_REFRESH));
        request_switch(!shown);
        wait_state(SOURCE_CHANGE, 4, {run_name, ": switch"});
        wait_state(SELF_REFRESH, 4 * PANEL_FRAME, {run_name, ": source time-out"});
        check({run_name, ": input shown"}, int'(select_input), int'(shown));
        expect_off_until_lock(run_name);
        wait_state(NORMAL, 3 * PANEL_FRAME, {run_name, ": resume"});
        repeat (2) @(posedge clk);
        expect_events(run_name, earlier, 6'b10_0010);
        source_running[!shown] = 1'b1;
        run_name = "main";
    endtask

    // The pipe stops for self-refresh a few cycles after a source frame
    // start, with that frame's sof still in it, and link resume starts just
    // after the next frame start. The stale sof comes out in the first
    // cycles, before a panel frame start, and video must still wait for a
    // frame start written since link resume began.
    task automatic resume_stale_sof();
        logic shown;
        int   start;
        run_name = "resume_stale_sof";
        shown = select_input;
        tps1_cycles = 16'd8;
        tps2_cycles = 16'd8;
        source_period[shown] = PANEL_FRAME;
        realign_source(shown, PANEL_VBLANK - 6);
        for (int k = 0; k < 3; k++) begin
            @(negedge clk);
            psr_request = 1'b1;
            wait_state(SELF_REFRESH, 3 * PANEL_FRAME, {run_name, ": self-refresh"});
            check({run_name, ": sof held in the pipe"}, int'(|pipe_stages), 1);
            repeat (PANEL_FRAME) @(posedge clk);
            wait (source_frame_start[shown]);
            @(negedge clk);
            start = cycle;
            while (cycle < start + PANEL_FRAME - 64 + 2 * k) @(negedge clk);
            psr_request = 1'b0;
            wait_state(LINK_RESUME, RETURN_CYCLES, {run_name, ": return"});
            wait_state(NORMAL, 3 * PANEL_FRAME, {run_name, ": resume"});
        end
        tps1_cycles = 16'(TPS_CYCLES);
        tps2_cycles = 16'(TPS_CYCLES);
        run_name = "main";
    endtask

    // A committed nominal length brings back PANEL_V after a switch has
    // loaded the measured total
    task automatic panel_total_after_commit();
        run_name = "panel_total_after_commit";
        request_switch(1'b1);
        wait_state(PSR_ENTRY, 4, {run_name, ": switch request"});
        wait_state(NORMAL, 14 * PANEL_FRAME, {run_name, ": switch"});
        check({run_name, ": measured total"}, int'(panel_v_total), 1650);
        enter_psr({run_name, ": self-refresh"});
        v_total_config = 12'd1700;
        repeat (PANEL_FRAME + 2) @(posedge clk);
        check({run_name, ": measured total kept without a commit"}, int'(panel_v_total), 1650);
        pulse_nominal();
        @(negedge clk);
        check({run_name, ": PANEL_V after the commit"}, int'(panel_v_total), 1700);
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(NORMAL, (LOCK_FRAMES + 4) * PANEL_FRAME, {run_name, ": resume"});
        repeat (PANEL_FRAME) @(posedge clk);
        check({run_name, ": PANEL_V in video"}, int'(panel_v_total), 1700);
        run_name = "main";
    endtask

    // The source frame start falls in the first cycles of link resume, and
    // the panel frame start a few cycles later, before the pipe has written
    // that frame start. Video must wait for a frame start written since
    // link resume began. Short training times put the idle step before the
    // panel frame start.
    task automatic resume_frame_written();
        logic shown;
        int   settle;
        int   start;
        int   target;
        int   entered;
        int   source_at;
        run_name = "resume_frame_written";
        shown = select_input;
        tps1_cycles = 16'd8;
        tps2_cycles = 16'd8;
        source_period[shown] = PANEL_FRAME;
        realign_source(shown, PANEL_FRAME - 8);
        settle = -1;
        for (int k = 0; k <= 14; k++) begin
            enter_psr({run_name, ": self-refresh"});
            wait (source_frame_start[shown]);
            @(negedge clk);
            start = cycle;
            // The first pass measures the return's wait, the others place
            // link resume k cycles before the next source frame start
            target = (settle < 0) ? start : start + PANEL_FRAME - k - settle;
            while (cycle < target) @(negedge clk);
            psr_request = 1'b0;
            start = cycle;
            while (state != LINK_RESUME) @(negedge clk);
            entered = cycle;
            while (!source_frame_start[shown]) @(negedge clk);
            source_at = cycle;
            if (settle < 0) begin
                settle = entered - start;
                check({run_name, ": cycles from the request to link resume"}, settle, 64);
            end else begin
                $display("%s: source frame start %0d cycles into link resume", run_name, source_at - entered);
            end
            wait_state(NORMAL, 3 * PANEL_FRAME, {run_name, ": resume"});
        end
        tps1_cycles = 16'(TPS_CYCLES);
        tps2_cycles = 16'(TPS_CYCLES);
        run_name = "main";
    endtask

    // A commit transferred in link resume a few cycles before the panel
    // frame start that would end it. The copy starts at once and is busy for
    // 28 cycles from the cycle after the commit, and a sideband
    // LINE_LENGTH_NOMINAL restarts the loop 10 cycles into it. Video must
    // wait for the copy, and a restart that lands after the frame start
    // takes the link off.
    localparam int COPY_BUSY_CYCLES = 28;
    localparam int COPY_RESTART     = 10;

    task automatic commit_at_resume_end(input int lead, input logic restart);
        string what;
        logic  resumed;
        what = $sformatf("%s: commit %0d cycles before the frame start", run_name, lead);
        if (restart) begin
            what = {what, " with a nominal length"};
        end
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(SELF_REFRESH, 3 * PANEL_FRAME, {what, ": self-refresh"});
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;

        // Return timed so that link resume starts just after a panel frame start
        while (panel_count != PANEL_FRAME - RETURN_CYCLES + 8) @(negedge clk);
        psr_request = 1'b0;
        wait_state(LINK_RESUME, RETURN_CYCLES, {what, ": return"});

        // Busy from the cycle after the commit
        while (!(state == LINK_RESUME && u_sequencer.step == 2'd3 && u_sequencer.fresh_frame
                 && panel_count == (PANEL_FRAME - lead + 1) % PANEL_FRAME)) begin
            if (state != LINK_RESUME) begin
                $error("%s: state %0d before the commit (cycle %0d)", what, state, cycle);
                errors++;
                return;
            end
            @(negedge clk);
        end
        copy_busy = 1'b1;
        nominal_busy = restart;
        resumed = 1'b0;
        for (int k = 1; k <= COPY_BUSY_CYCLES; k++) begin
            @(negedge clk);
            if (state == NORMAL && !resumed) begin
                $error("%s: video resumed %0d cycles into the copy (cycle %0d)", what, k, cycle);
                errors++;
                resumed = 1'b1;
            end
            if (restart && k == COPY_RESTART) begin
                nominal_loaded = 1'b1;
            end else if (nominal_loaded) begin
                nominal_loaded = 1'b0;
                check({what, ": self-refresh after the restart"}, int'(state), int'(SELF_REFRESH));
                check({what, ": link off after the restart"}, int'(link_mode), 0);
            end
        end
        copy_busy = 1'b0;
        nominal_busy = 1'b0;
        nominal_loaded = 1'b0;

        if (restart) begin
            expect_off_until_lock(what);
        end else begin
            check({what, ": link resume kept"}, int'(state), int'(LINK_RESUME));
        end
        wait_state(NORMAL, 3 * PANEL_FRAME, {what, ": resume"});
        repeat (2) @(posedge clk);
        expect_events(what, earlier, 6'b10_0000);
    endtask

    // Commits from 1 to 10 cycles before the frame start, and one that
    // changes no nominal length
    task automatic return_commit_resume();
        logic shown;
        run_name = "return_commit_resume";
        shown = select_input;
        source_period[shown] = PANEL_FRAME;
        realign_source(shown, 100);
        for (int lead = 1; lead <= 10; lead++) begin
            commit_at_resume_end(lead, 1'b1);
        end
        commit_at_resume_end(3, 1'b0);
        run_name = "main";
    endtask

    // A copy that loads no nominal length, busy for 28 cycles from a few
    // cycles before every panel frame start, as a configuration packet that
    // commits in every source frame leaves it. Link resume may pass over
    // one frame start for it and must end at the next.
    logic repeat_copy = 1'b0;
    int   repeat_lead = 0;

    always @(negedge clk) begin
        if (repeat_copy && panel_count == (PANEL_FRAME - repeat_lead + 1) % PANEL_FRAME) begin
            copy_busy = 1'b1;
        end else if (repeat_copy && panel_count == (PANEL_FRAME - repeat_lead + 1 + COPY_BUSY_CYCLES) % PANEL_FRAME) begin
            copy_busy = 1'b0;
        end
    end

    task automatic resume_copy_every_frame();
        int starts;
        string what;
        run_name = "resume_copy_every_frame";
        source_period[select_input] = PANEL_FRAME;
        realign_source(select_input, 100);
        for (int lead = 1; lead <= 10; lead += 3) begin
            what = $sformatf("%s: copy busy from %0d cycles before every frame start", run_name, lead);
            @(negedge clk);
            psr_request = 1'b1;
            wait_state(SELF_REFRESH, 3 * PANEL_FRAME, {what, ": self-refresh"});
            repeat (PANEL_FRAME) @(posedge clk);
            earlier = event_count;
            repeat_lead = lead;
            repeat_copy = 1'b1;
            @(negedge clk);
            psr_request = 1'b0;
            wait_state(LINK_RESUME, RETURN_CYCLES + PANEL_FRAME, {what, ": return"});

            // Frame starts in link resume's last step with a frame written
            starts = 0;
            while (state == LINK_RESUME && starts < 4) begin
                @(negedge clk);
                if (panel_frame_start && u_sequencer.step == 2'd3 && u_sequencer.fresh_frame) begin
                    starts++;
                end
            end
            check({what, ": normal"}, int'(state), int'(NORMAL));
            check({what, ": frame starts in link resume"}, starts, 2);
            repeat_copy = 1'b0;
            copy_busy = 1'b0;
            repeat (2) @(posedge clk);
            expect_events(what, earlier, 6'b10_0000);
        end
        run_name = "main";
    endtask

    // A copy that loads a nominal length holds every frame start while it is
    // busy, however long, and video follows at the frame start after it
    task automatic resume_nominal_held();
        string what;
        run_name = "resume_nominal_held";
        what = run_name;
        source_period[select_input] = PANEL_FRAME;
        realign_source(select_input, 100);
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(SELF_REFRESH, 3 * PANEL_FRAME, {what, ": self-refresh"});
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(LINK_RESUME, RETURN_CYCLES, {what, ": return"});
        copy_busy = 1'b1;
        nominal_busy = 1'b1;
        repeat (3 * PANEL_FRAME) @(posedge clk);
        @(negedge clk);
        check({what, ": link resume held"}, int'(state), int'(LINK_RESUME));
        copy_busy = 1'b0;
        nominal_busy = 1'b0;
        wait_state(NORMAL, PANEL_FRAME + 2, {what, ": resume"});
        repeat (2) @(posedge clk);
        expect_events(what, earlier, 6'b10_0000);
        run_name = "main";
    endtask

    initial begin
        timing_set[0] = timing(2720, 2560, 1646, 1600);
        timing_set[1] = timing(2720, 2560, 1650, 1600);
        restarts = 0;

        // After reset: a switch to input 0 from self-refresh, then normal
        repeat (3) @(posedge clk);
        check("state in reset", int'(state), int'(SELF_REFRESH));
        check("link mode in reset", int'(link_mode), 0);
        @(negedge clk);
        rst_n = 1'b1;
        earlier = event_count;
        wait_state(SOURCE_CHANGE, 3, "switch to input 0 after reset");
        wait_state(LINK_RESUME, 80 * PANEL_FRAME, "training after reset");
        wait_state(NORMAL, 3 * PANEL_FRAME, "after reset");
        repeat (2) @(posedge clk);
        check_resume_modes("after reset");
        expect_events("after reset", earlier, 6'b10_0001);
        check("stream after reset", int'(stream_enable), 1);
        check("trained", int'(status[11]), 1);
        check("panel_v_total from PANEL_V", int'(panel_v_total), 1646);
        check("select after reset", int'(select_input), 0);

        // Normal to self-refresh and back
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        clear_history();
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(PSR_ENTRY, 4, "self-refresh request");
        wait_state(SELF_REFRESH, 2 * PANEL_FRAME, "self-refresh packet sent");
        check("link off in self-refresh", int'(link_mode), 0);
        wait (panel_frame_start);
        repeat (3) @(posedge clk);
        #1;
        check("stream off in self-refresh", int'(stream_enable), 0);
        check("pipe gate off in self-refresh", int'(pipe_enable), 0);
        check("read gate off in self-refresh", int'(read_enable), 0);
        check("rx pixel gates off in self-refresh", int'(rx_pixel_enable), 0);
        check("wide range in self-refresh", int'(wide_range), 1);
        repeat (2 * PANEL_FRAME) @(posedge clk);
        check("holds self-refresh", int'(state), int'(SELF_REFRESH));
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(LINK_RESUME, RETURN_CYCLES, "self-refresh released");
        wait_state(NORMAL, 3 * PANEL_FRAME, "resume");
        repeat (2) @(posedge clk);
        check_resume_modes("self-refresh exit");
        expect_events("self-refresh and back", earlier, 6'b10_0000);

        // Switch with lock to input 1, whose total lines differ
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        clear_history();
        restarts = 0;
        request_switch(1'b1);
        wait_state(PSR_ENTRY, 4, "switch request");
        wait_state(SELF_REFRESH, 2 * PANEL_FRAME, "switch entry");
        wait_state(SOURCE_CHANGE, 4, "switch pending in self-refresh");
        @(posedge clk);
        #1;
        check("target selected", int'(select_input), 1);
        check("pipe on in source change", int'(pipe_enable), 1);
        repeat (34) @(posedge clk);
        #1;
        check("rx pixel gate of the target", int'(rx_pixel_enable), int'(2'b10));
        check("lock restarted", int'(restarts), 1);
        wait_state(PHASE_LOCK, 3 * PANEL_FRAME, "source change");
        check("panel_v_total from the target", int'(panel_v_total), 1650);
        wait_state(LINK_RESUME, 6 * PANEL_FRAME, "phase lock");
        check("pipe passes the target", int'(pipe_active), 1);
        wait_state(NORMAL, 3 * PANEL_FRAME, "resume after switch");
        repeat (2) @(posedge clk);
        check_resume_modes("switch");
        expect_events("switch with lock", earlier, 6'b10_0001);
        check("status after switch", int'(status[10:8]), 0);

        // Source time-out: input 0 stops, switch to it
        repeat (PANEL_FRAME) @(posedge clk);
        source_running[0] = 1'b0;
        earlier = event_count;
        restarts = 0;
        request_switch(1'b0);
        wait_state(SOURCE_CHANGE, 2 * PANEL_FRAME + 10, "switch to a stopped input");
        wait_state(SELF_REFRESH, 4 * PANEL_FRAME, "source time-out");
        repeat (2) @(posedge clk);
        expect_events("source time-out", earlier, 6'b00_0010);
        if (visit_cycles[SOURCE_CHANGE] < 2 * PANEL_FRAME || visit_cycles[SOURCE_CHANGE] > 3 * PANEL_FRAME + 2) begin
            $error("source time-out after %0d cycles, not within two to three panel frames",
                   visit_cycles[SOURCE_CHANGE]);
            errors++;
        end
        check("source time-out status", int'(status[10:8]), int'(3'b001));
        check("input restored", int'(select_input), 1);
        check("panel_v_total restored", int'(panel_v_total), 1650);
        check("lock restarted on entry and failure", int'(restarts), 2);
        stay = 0;
        repeat (3 * PANEL_FRAME) begin
            @(posedge clk);
            stay += (state == SELF_REFRESH);
        end
        check("stays in self-refresh after a failure", int'(stay), 3 * PANEL_FRAME);

        // Switch request during a switch: restart with the new target
        earlier = event_count;
        request_switch(1'b0);
        wait_state(SOURCE_CHANGE, 4, "second switch to the stopped input");
        repeat (PANEL_FRAME / 2) @(posedge clk);
        restarts = 0;
        request_switch(1'b1);
        repeat (3) @(posedge clk);
        #1;
        check("restart selects the new target", int'(select_input), 1);
        check("restart restarts the lock loop", int'(restarts), 1);
        check("still in source change", int'(state), int'(SOURCE_CHANGE));
        wait_state(NORMAL, 12 * PANEL_FRAME, "switch after restart");
        repeat (2) @(posedge clk);
        expect_events("restarted switch", earlier, 6'b10_0001);
        check("status cleared by the new switch", int'(status[10:8]), 0);

        // A request during self-refresh entry is held, and the latest wins
        source_running[0] = 1'b1;
        lockable[0] = 1'b0;
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        request_switch(1'b0);
        wait_state(PSR_ENTRY, 4, "switch request");
        request_switch(1'b1);
        wait_state(SOURCE_CHANGE, 2 * PANEL_FRAME, "held switch");
        #1;
        check("latest target taken", int'(select_input), 1);
        wait_state(NORMAL, 12 * PANEL_FRAME, "held switch completes");
        repeat (2) @(posedge clk);
        expect_events("held switch", earlier, 6'b10_0001);

        // Lock time-out: input 0 runs but never locks
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        request_switch(1'b0);
        wait_state(PHASE_LOCK, 4 * PANEL_FRAME, "switch to an input that does not lock");
        check("panel_v_total from input 0", int'(panel_v_total), 1646);
        wait_state(SELF_REFRESH, (int'(lock_timeout) + 2) * PANEL_FRAME, "lock time-out");
        repeat (2) @(posedge clk);
        expect_events("lock time-out", earlier, 6'b00_0100);
        check("panel frames in phase lock", visit_frames[PHASE_LOCK], int'(lock_timeout));
        check("lock time-out status", int'(status[10:8]), int'(3'b010));
        check("input restored after lock time-out", int'(select_input), 1);
        check("panel_v_total restored after lock time-out", int'(panel_v_total), 1650);

        // Unsupported source: input 0 with a narrower picture
        timing_set[0] = timing(2200, 1920, 1646, 1600);
        lockable[0] = 1'b1;
        repeat (2 * PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        request_switch(1'b0);
        wait_state(SOURCE_CHANGE, 4, "switch to an unsupported input");
        wait_state(SELF_REFRESH, 2 * PANEL_FRAME, "unsupported");
        repeat (2) @(posedge clk);
        expect_events("unsupported", earlier, 6'b00_1000);
        check("unsupported status", int'(status[10:8]), int'(3'b100));
        check("panel_v_total kept", int'(panel_v_total), 1650);
        check("input restored after unsupported", int'(select_input), 1);

        // A failed switch is left by CONTROL asking for self-refresh again.
        // The failure restarted the loop, so the return waits for lock.
        run_name = "failure_return";
        @(negedge clk);
        psr_request = 1'b1;
        repeat (5) @(posedge clk);
        check("held by the request", int'(state), int'(SELF_REFRESH));
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(NORMAL, (LOCK_FRAMES + 3) * PANEL_FRAME, "resume after a failure");
        run_name = "main";

        // Self-refresh requested during a switch: it completes to self-refresh
        timing_set[0] = timing(2720, 2560, 1646, 1600);
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        request_switch(1'b0);
        wait_state(SOURCE_CHANGE, 2 * PANEL_FRAME, "switch earlier the request");
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(SELF_REFRESH, 8 * PANEL_FRAME, "switch completes to self-refresh");
        repeat (2) @(posedge clk);
        expect_events("switch into self-refresh", earlier, 6'b00_0001);
        check("new input selected", int'(select_input), 0);
        repeat (PANEL_FRAME) @(posedge clk);
        check("holds self-refresh after the switch", int'(state), int'(SELF_REFRESH));
        earlier = event_count;
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(NORMAL, 3 * PANEL_FRAME, "resume after switch into self-refresh");
        repeat (2) @(posedge clk);
        expect_events("resume after switch into self-refresh", earlier, 6'b10_0000);

        // Link reset in normal
        repeat (PANEL_FRAME) @(posedge clk);
        earlier = event_count;
        clear_history();
        @(negedge clk);
        link_reset_drive = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check("link resume on a link reset", int'(state), int'(LINK_RESUME));
        check("link off during the reset", int'(link_mode), 0);
        check("trained cleared", int'(status[11]), 0);
        repeat (30) @(posedge clk);
        @(negedge clk);
        link_reset_drive = 1'b0;
        wait_state(NORMAL, 3 * PANEL_FRAME, "resume after link reset");
        repeat (2) @(posedge clk);
        check_resume_modes("link reset");
        expect_events("link reset", earlier, 6'b11_0000);
        check("trained again", int'(status[11]), 1);

        // Link reset during link resume restarts training
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(SELF_REFRESH, 3 * PANEL_FRAME, "self-refresh");
        clear_history();
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(LINK_RESUME, RETURN_CYCLES, "resume");
        repeat (TPS_CYCLES + 5) @(posedge clk);
        @(negedge clk);
        link_reset_drive = 1'b1;
        repeat (10) @(posedge clk);
        @(negedge clk);
        link_reset_drive = 1'b0;
        wait_state(NORMAL, 3 * PANEL_FRAME, "resume after a reset in resume");
        repeat (2) @(posedge clk);
        check_resume_modes("reset in resume");

        // A source frame start just after the panel's: the resume waits a
        // frame for it
        source_period[select_input] = PANEL_FRAME;
        realign_source(select_input, 20);
        @(negedge clk);
        psr_request = 1'b1;
        wait_state(SELF_REFRESH, 3 * PANEL_FRAME, "self-refresh before the late source");
        wait (source_frame_start[select_input]);
        repeat (5) @(posedge clk);
        @(negedge clk);
        psr_request = 1'b0;
        wait_state(LINK_RESUME, RETURN_CYCLES, "resume before the late source");
        wait_state(NORMAL, 3 * PANEL_FRAME, "resume with the late source");
        @(posedge clk);
        #1;
        if (visit_cycles[LINK_RESUME] <= PANEL_FRAME) begin
            $error("link resume took %0d cycles, so video started before the source frame",
                   visit_cycles[LINK_RESUME]);
            errors++;
        end

        // Requests that meet a state change in one cycle
        meet_switch_lock_start();
        meet_switch_lock_end();
        meet_switch_resume_end();
        meet_switch_entry_end();
        meet_psr_lock_end();
        meet_psr_resume();

        // Returns and restarts
        return_restart_late();
        return_restart_in_resume();
        return_kept_after_failure();
        resume_frame_written();
        resume_stale_sof();
        panel_total_after_commit();
        return_commit_resume();
        resume_copy_every_frame();
        resume_nominal_held();

        repeat (PANEL_FRAME) @(posedge clk);
        if (errors == 0) begin
            $display("ctrl_sequencer_tb PASS");
        end else begin
            $error("ctrl_sequencer_tb FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (200000) @(posedge clk);
        $error("ctrl_sequencer_tb timed out");
        $finish;
    end

endmodule
