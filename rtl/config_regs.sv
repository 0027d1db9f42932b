// Register map of the bridge. The sideband and the packets of each input are
// three writers with pending sets of their own: the sideband keeps a copy of
// every shadowed register, a packet input a list of its last three writes.
// A commit marks the writer's changes, and from the next panel vertical-blank
// start a short copy sequence applies them to the active set in commit
// order, so the later commit wins. Immediate registers, status and counters
// are kept here too, and a read answers two cycles after its request. The
// pending sets, the active set and the read data sit behind clock gates that
// open only in the cycles that load them.
module config_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    // Sideband requests
    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [11:0]  req_addr,
    input  logic [31:0]  req_wdata,
    output logic         resp_valid,
    output logic [31:0]  resp_rdata,

    // Packet writes
    input  logic         cfg0_valid,
    input  logic [44:0]  cfg0_word,
    output logic         cfg0_ready,
    input  logic         cfg1_valid,
    input  logic [44:0]  cfg1_word,
    output logic         cfg1_ready,

    // Panel
    input  logic         vblank_start,

    // Status and events
    input  logic [2:0]   seq_state,
    input  logic [15:0]  seq_status,
    input  logic [5:0]   seq_events,
    input  logic         active_input,
    input  logic [1:0]   source_present,
    input  logic [1:0]   source_in_reset,
    input  logic [1:0]   packet_error,
    input  logic [1:0]   pixel_overflow,
    input  logic [1:0]   window_miss,
    input  logic [1:0]   fifo_errors,
    input  logic [23:0]  phase_error,
    input  logic [31:0]  line_length,
    input  logic [51:0]  source0_timing,
    input  logic [51:0]  source1_timing,
    input  logic [23:0]  source0_period,
    input  logic [23:0]  source1_period,

    // Active set
    output logic [11:0]  h_active_slots,
    output logic [11:0]  h_total_slots,
    output logic [11:0]  v_active,
    output logic [11:0]  v_total,
    output logic [31:0]  line_length_nominal,
    output logic         line_length_loaded,
    output logic [23:0]  setpoint,
    output logic [3:0]   kp_shift,
    output logic [3:0]   ki_shift,
    output logic [7:0]   lock_timeout,
    output logic [7:0]   lock_frames,
    output logic [15:0]  narrow_range,
    output logic [15:0]  wide_range,
    output logic [15:0]  tps1_cycles,
    output logic [15:0]  tps2_cycles,
    output logic [125:0] matrix,
    output logic [41:0]  offsets,
    output logic         dither_enable,
    output logic [191:0] msa,
    output logic         copying,
    output logic         copy_busy,
    output logic         nominal_busy,

    // Immediate controls
    output logic         psr_request,
    output logic         switch_request,
    output logic         switch_target,
    output logic         irq
);

    // Lock loop defaults for 2560x1600. The time-out covers the slew from
    // the worst phase of a source 1% off the panel rate.
    localparam logic [3:0] LOCK_KP_SHIFT = 4'd6;
    localparam logic [3:0] LOCK_KI_SHIFT = 4'd5;
    localparam logic [7:0] LOCK_TIMEOUT  = 8'd64;
    localparam logic [7:0] LOCK_FRAMES   = 8'd4;
    localparam logic [31:0] LOCK_RESET = {8'd0, LOCK_FRAMES, LOCK_TIMEOUT, LOCK_KI_SHIFT, LOCK_KP_SHIFT};

    // Immediate and read-only addresses
    localparam logic [11:0] ADDR_ID             = 12'h000;
    localparam logic [11:0] ADDR_CONTROL        = 12'h001;
    localparam logic [11:0] ADDR_SWITCH         = 12'h002;
    localparam logic [11:0] ADDR_STATUS         = 12'h003;
    localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h004;
    localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h005;
    localparam logic [11:0] ADDR_COMMIT         = 12'h00F;
    localparam logic [11:0] ADDR_WINDOW         = 12'h017;

    localparam logic [31:0] ID_VALUE = 32'h4B42_0001;

    // Shadowed registers
    localparam int NUM_SHADOW = 21;

    localparam int PANEL_H    = 0;
    localparam int PANEL_V    = 1;
    localparam int LINE_NOM   = 2;
    localparam int SETPOINT   = 3;
    localparam int LOCK       = 4;
    localparam int TRIM_RANGE = 5;
    localparam int LINK_TRAIN = 6;
    localparam int MATRIX0    = 7;
    localparam int PIPE       = 13;
    localparam int MSA_H      = 14;
    localparam int MSA_V      = 15;
    localparam int MSA_SYNC   = 16;
    localparam int MSA_SIZE   = 17;
    localparam int MSA_MVID   = 18;
    localparam int MSA_NVID   = 19;
    localparam int MSA_MISC   = 20;

    localparam logic [11:0] SHADOW_ADDRESS [NUM_SHADOW] = '{
        12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016,
        12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026,
        12'h030, 12'h031, 12'h032, 12'h033, 12'h034, 12'h035, 12'h036
    };

    localparam logic [31:0] SHADOW_MASK [NUM_SHADOW] = '{
        32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
        32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
        32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h3FFF_3FFF,
        32'h3FFF_3FFF, 32'h3FFF_3FFF, 32'h0000_0001,
        32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
        32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF
    };

    // Reset values describe a 2560x1600 panel at 60 Hz with reduced blanking.
    // The matrix converts BT.709 limited range to full-range RGB, with its
    // coefficients and offsets as 14-bit fields.
    localparam logic [31:0] SHADOW_RESET [NUM_SHADOW] = '{
        32'h02A8_0280, 32'h066E_0640, 32'h03F5_090F, 32'h0000_0440,
        LOCK_RESET,    32'h1443_0103, 32'h03E8_03E8,
        32'h04A8_072C, 32'h3DDE_0000, 32'h3F26_04A8, 32'h04A8_0000,
        32'h307E_0873, 32'h2DF0_04CE, 32'h0000_0001,
        32'h0070_0AA0, 32'h002B_066E, 32'h8006_0020, 32'h0640_0A00,
        32'h0000_7F4A, 32'h0000_8000, 32'h0000_0020
    };

    function automatic logic [NUM_SHADOW-1:0] shadow_hit(input logic [11:0] address);
        logic [NUM_SHADOW-1:0] hit;
        for (int r = 0; r < NUM_SHADOW; r++) begin
            hit[r] = (address == SHADOW_ADDRESS[r]);
        end
        return hit;
    endfunction

    // Same set as SHADOW_ADDRESS, in a form that decodes in few gates
    function automatic logic is_shadowed(input logic [11:0] address);
        return (address[11:6] == 6'd0) && (address[5:4] != 2'd0) && !address[3]
               && (address[2:0] != 3'd7);
    endfunction

    function automatic logic [4:0] shadow_index(input logic [NUM_SHADOW-1:0] hit);
        logic [4:0] index;
        index = 5'd0;
        for (int r = 0; r < NUM_SHADOW; r++) begin
            if (hit[r]) begin
                index = 5'(r);
            end
        end
        return index;
    endfunction

    // Sideband request decode
    logic [NUM_SHADOW-1:0] sideband_hit;
    logic                  sideband_commit_request;
    logic                  sideband_write;
    logic                  sideband_shadow_write;
    logic                  sideband_read;
    logic [2:0]            committed;

    assign sideband_hit = shadow_hit(req_addr);
    assign sideband_commit_request = (req_addr == ADDR_COMMIT) && req_wdata[0];

    // Writes to shadowed registers and commits wait while the commit is
    // pending. Reads are always taken, which the sideband port relies on.
    // Other writes are never refused, so they need not wait for req_ready.
    assign req_ready = !(req_write && committed[0]
                         && (is_shadowed(req_addr) || sideband_commit_request));
    assign sideband_write = req_valid && req_write;
    assign sideband_shadow_write = sideband_write && !committed[0];
    assign sideband_read = req_valid && !req_write;

    // Packet word decode
    logic [11:0]           input0_addr;
    logic [31:0]           input0_data;
    logic [11:0]           input1_addr;
    logic [31:0]           input1_data;
    logic [NUM_SHADOW-1:0] input0_hit;
    logic [NUM_SHADOW-1:0] input1_hit;
    logic                  input0_take;
    logic                  input1_take;
    logic                  input0_push;
    logic                  input1_push;

    assign input0_addr = cfg0_word[43:32];
    assign input0_data = cfg0_word[31:0];
    assign input1_addr = cfg1_word[43:32];
    assign input1_data = cfg1_word[31:0];
    assign input0_hit = shadow_hit(input0_addr);
    assign input1_hit = shadow_hit(input1_addr);

    // A packet word for a shadowed register waits in its FIFO during the
    // input's pending commit. Other words pass, and a last word then commits
    // nothing new.
    assign cfg0_ready = !(is_shadowed(input0_addr) && committed[1]);
    assign cfg1_ready = !(is_shadowed(input1_addr) && committed[2]);
    assign input0_take = cfg0_valid && cfg0_ready;
    assign input1_take = cfg1_valid && cfg1_ready;
    assign input0_push = cfg0_valid && !committed[1] && is_shadowed(input0_addr);
    assign input1_push = cfg1_valid && !committed[2] && is_shadowed(input1_addr);

    // Copy sequence
    logic       copy_last;
    logic [2:0] copy_set;
    logic [1:0] copy_writer;
    logic [4:0] copy_step;
    logic       input0_after_sideband;
    logic       input1_after_sideband;
    logic       input1_after_input0;

    // While the link sends no video nothing on the panel can tear, so a
    // commit is copied at once instead of at the next vertical blank
    logic streaming;
    logic copy_start;

    assign streaming = seq_status[7];
    assign copy_start = vblank_start || !streaming;

    config_copy_sequence u_copy (
        .clk                  (clk),
        .rst_n                (rst_n),
        .start                (copy_start),
        .committed            (committed),
        .input0_after_sideband(input0_after_sideband),
        .input1_after_sideband(input1_after_sideband),
        .input1_after_input0  (input1_after_input0),
        .copying              (copying),
        .last                 (copy_last),
        .copy_set             (copy_set),
        .writer               (copy_writer),
        .step                 (copy_step)
    );

    // Packet lists. A receive reset drops the writes of a packet that had
    // not reached its last write, so a later packet never commits them.
    logic [2:0]  input0_valid;
    logic [4:0]  input0_index [3];
    logic [31:0] input0_entry [3];
    logic [2:0]  input1_valid;
    logic [4:0]  input1_index [3];
    logic [31:0] input1_entry [3];

    config_packet_list u_input0_list (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_enable(scan_mode),
        .push       (input0_push),
        .push_index (shadow_index(input0_hit)),
        .push_data  (input0_data),
        .clear      ((copy_last && copy_set[1]) || (source_in_reset[0] && !committed[1])),
        .entry_valid(input0_valid),
        .entry_index(input0_index),
        .entry_data (input0_entry)
    );

    config_packet_list u_input1_list (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_enable(scan_mode),
        .push       (input1_push),
        .push_index (shadow_index(input1_hit)),
        .push_data  (input1_data),
        .clear      ((copy_last && copy_set[2]) || (source_in_reset[1] && !committed[2])),
        .entry_valid(input1_valid),
        .entry_index(input1_index),
        .entry_data (input1_entry)
    );

    // Copy bus: one sideband register or one list entry per cycle
    logic [NUM_SHADOW-1:0] sideband_changed;
    logic [31:0]           sideband_pending [NUM_SHADOW];
    logic                  apply_valid;
    logic [4:0]            apply_index;
    logic [31:0]           apply_data;

    always_comb begin
        apply_valid = 1'b0;
        apply_index = copy_step;
        apply_data = 32'h0000_0000;
        case (copy_writer)
            2'd0: begin
                for (int r = 0; r < NUM_SHADOW; r++) begin
                    if (copy_step == 5'(r)) begin
                        apply_valid = copy_set[0] && sideband_changed[r];
                        apply_data = sideband_pending[r];
                    end
                end
            end
            2'd1: begin
                for (int e = 0; e < 3; e++) begin
                    if (copy_step == 5'(e)) begin
                        apply_valid = copy_set[1] && input0_valid[e];
                        apply_index = input0_index[e];
                        apply_data = input0_entry[e];
                    end
                end
            end
            default: begin
                for (int e = 0; e < 3; e++) begin
                    if (copy_step == 5'(e)) begin
                        apply_valid = copy_set[2] && input1_valid[e];
                        apply_index = input1_index[e];
                        apply_data = input1_entry[e];
                    end
                end
            end
        endcase
        apply_valid = apply_valid && copying;
    end

    // Set clocks
    // Each gate opens in exactly the cycle that loads its set, so a write
    // takes the request of its own cycle. A registered enable would open one
    // cycle late and load the next request's data. Gates in front of flops
    // with a reset value also open during reset, because a simulator that
    // starts with the reset already low sees no edge to reset them.
    logic pending_load;
    logic pending_clk;
    logic value_clk;

    assign pending_load = sideband_shadow_write && (|sideband_hit);

    clock_gate u_gate_pending (
        .clk        (clk),
        .enable     (pending_load),
        .test_enable(scan_mode),
        .gclk       (pending_clk)
    );

    clock_gate u_gate_active (
        .clk        (clk),
        .enable     (apply_valid || !rst_n),
        .test_enable(scan_mode),
        .gclk       (value_clk)
    );

    // Shadowed registers
    logic [31:0] shadow_value [NUM_SHADOW];

    for (genvar r = 0; r < NUM_SHADOW; r++) begin : g_shadow
        config_shadow_register #(
            .MASK       (SHADOW_MASK[r]),
            .RESET_VALUE(SHADOW_RESET[r])
        ) u_register (
            .clk          (clk),
            .pending_clk  (pending_clk),
            .value_clk    (value_clk),
            .rst_n        (rst_n),
            .write        (sideband_shadow_write && sideband_hit[r]),
            .write_data   (req_wdata),
            .clear_changed(copy_last && copy_set[0]),
            .apply        (apply_valid && (apply_index == 5'(r))),
            .apply_data   (apply_data),
            .changed      (sideband_changed[r]),
            .pending      (sideband_pending[r]),
            .value        (shadow_value[r])
        );
    end

    // Nominal line length loaded
    // High for one cycle after a copy step loads LINE_LENGTH_NOMINAL, the
    // first cycle in which the new value is on line_length_nominal. The
    // phase lock loop restarts on it, so the estimate, the line length and
    // the window centre take the new value; a registered strobe also keeps
    // the copy's decode off the path into the loop filter's clock gate.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_length_loaded <= 1'b0;
        end else begin
            line_length_loaded <= apply_valid && (apply_index == 5'(LINE_NOM));
        end
    end

    // Commits
    logic [2:0] commit_request;
    logic [2:0] has_changes;
    logic [2:0] commit;

    assign commit_request[0] = sideband_shadow_write && sideband_commit_request;
    assign commit_request[1] = input0_take && cfg0_word[44];
    assign commit_request[2] = input1_take && cfg1_word[44];

    // Include the write made in the same cycle, as a packet's last word is
    assign has_changes[0] = |sideband_changed;
    assign has_changes[1] = (|input0_valid) || input0_push;
    assign has_changes[2] = (|input1_valid) || input1_push;

    assign commit = commit_request & has_changes & ~committed;

    // The copy takes the writers committed before the vertical-blank start,
    // and a committed writer can neither write nor commit until its copy
    // ends, so the copy and a new commit never meet on one writer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed <= 3'b000;
        end else begin
            committed <= (committed & ~({3{copy_last}} & copy_set)) | commit;
        end
    end

    // A commit made in link resume is copied at once. The sequencer keeps
    // the link off while a committed writer that holds a LINE_LENGTH_NOMINAL
    // write waits for its copy or is being copied, until the restart that
    // the copy brings, and defers the link for one frame start at most for
    // any other copy. A committed writer's writes can't change until its
    // copy ends, so both flags fall in the cycle after the copy's last step.
    logic [2:0] nominal_held;
    logic [2:0] input0_nominal;
    logic [2:0] input1_nominal;

    for (genvar e = 0; e < 3; e++) begin : g_nominal_entry
        assign input0_nominal[e] = input0_valid[e] && (input0_index[e] == 5'(LINE_NOM));
        assign input1_nominal[e] = input1_valid[e] && (input1_index[e] == 5'(LINE_NOM));
    end

    assign nominal_held = {|input1_nominal, |input0_nominal, sideband_changed[LINE_NOM]};
    assign copy_busy = copying || (|committed);
    assign nominal_busy = |(committed & nominal_held);

    // Commit order, applied as sideband, input 0, input 1 within a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input0_after_sideband <= 1'b0;
            input1_after_sideband <= 1'b0;
            input1_after_input0 <= 1'b0;
        end else begin
            if (commit[1]) begin
                input0_after_sideband <= 1'b1;
            end else if (commit[0]) begin
                input0_after_sideband <= 1'b0;
            end
            if (commit[2]) begin
                input1_after_sideband <= 1'b1;
            end else if (commit[0]) begin
                input1_after_sideband <= 1'b0;
            end
            if (commit[2]) begin
                input1_after_input0 <= 1'b1;
            end else if (commit[1]) begin
                input1_after_input0 <= 1'b0;
            end
        end
    end

    // Immediate register writes, the sideband first, then input 1, input 0
    logic [2:0] control_write;
    logic [2:0] switch_write;
    logic [2:0] enable_write;
    logic [7:0] irq_enable;
    logic [7:0] irq_status;
    logic [7:0] irq_set;
    logic [7:0] irq_clear;

    assign control_write[0] = sideband_write && (req_addr == ADDR_CONTROL);
    assign control_write[1] = input0_take && (input0_addr == ADDR_CONTROL);
    assign control_write[2] = input1_take && (input1_addr == ADDR_CONTROL);
    assign switch_write[0] = sideband_write && (req_addr == ADDR_SWITCH);
    assign switch_write[1] = input0_take && (input0_addr == ADDR_SWITCH);
    assign switch_write[2] = input1_take && (input1_addr == ADDR_SWITCH);
    assign enable_write[0] = sideband_write && (req_addr == ADDR_IRQ_ENABLE);
    assign enable_write[1] = input0_take && (input0_addr == ADDR_IRQ_ENABLE);
    assign enable_write[2] = input1_take && (input1_addr == ADDR_IRQ_ENABLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psr_request <= 1'b0;
            irq_enable <= 8'h00;
            switch_request <= 1'b0;
            switch_target <= 1'b0;
        end else begin
            if (control_write[0]) begin
                psr_request <= req_wdata[0];
            end else if (control_write[2]) begin
                psr_request <= input1_data[0];
            end else if (control_write[1]) begin
                psr_request <= input0_data[0];
            end

            if (enable_write[0]) begin
                irq_enable <= req_wdata[7:0];
            end else if (enable_write[2]) begin
                irq_enable <= input1_data[7:0];
            end else if (enable_write[1]) begin
                irq_enable <= input0_data[7:0];
            end

            switch_request <= |switch_write;
            if (switch_write[0]) begin
                switch_target <= req_wdata[0];
            end else if (switch_write[2]) begin
                switch_target <= input1_data[0];
            end else if (switch_write[1]) begin
                switch_target <= input0_data[0];
            end
        end
    end

    // FIFO errors count only while the link streams video. Outside it the
    // reader and writer run apart on purpose (phase lock, self-refresh),
    // and a pulse on a branch that has just stopped stays high.
    logic [1:0] stream_fifo_errors;
    logic [1:0] stream_pixel_overflow;

    assign stream_fifo_errors = streaming ? fifo_errors : 2'b00;
    assign stream_pixel_overflow = streaming ? pixel_overflow : 2'b00;

    // Interrupts; an event wins over a clear in the same cycle
    assign irq_set = {stream_fifo_errors[1],
                      stream_fifo_errors[0] || (|stream_pixel_overflow),
                      seq_events};
    assign irq_clear = (sideband_write && (req_addr == ADDR_IRQ_STATUS)) ? req_wdata[7:0] : 8'h00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 8'h00;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    assign irq = |(irq_status & irq_enable);

    // Error counters
    logic [7:0] input0_errors;
    logic [7:0] input1_errors;
    logic [7:0] overflow_count;
    logic [7:0] underflow_count;
    logic [1:0] overflow_events;

    assign overflow_events = {1'b0, stream_fifo_errors[0]}
                           + {1'b0, stream_pixel_overflow[0]}
                           + {1'b0, stream_pixel_overflow[1]};

    config_error_counter u_input0_errors (
        .clk      (clk),
        .rst_n    (rst_n),
        .increment({1'b0, packet_error[0]}),
        .count    (input0_errors)
    );

    config_error_counter u_input1_errors (
        .clk      (clk),
        .rst_n    (rst_n),
        .increment({1'b0, packet_error[1]}),
        .count    (input1_errors)
    );

    config_error_counter u_overflows (
        .clk      (clk),
        .rst_n    (rst_n),
        .increment(overflow_events),
        .count    (overflow_count)
    );

    config_error_counter u_underflows (
        .clk      (clk),
        .rst_n    (rst_n),
        .increment({1'b0, stream_fifo_errors[1]}),
        .count    (underflow_count)
    );

    // Line window misses
    // The counts saturate and clear only at reset. The sticky bits clear on
    // a sideband write of 1, and a miss in the same cycle wins.
    logic [7:0] input0_misses;
    logic [7:0] input1_misses;
    logic [1:0] miss_seen;
    logic [1:0] miss_clear;

    config_error_counter u_input0_misses (
        .clk      (clk),
        .rst_n    (rst_n),
        .increment({1'b0, window_miss[0]}),
        .count    (input0_misses)
    );

    config_error_counter u_input1_misses (
        .clk      (clk),
        .rst_n    (rst_n),
        .increment({1'b0, window_miss[1]}),
        .count    (input1_misses)
    );

    assign miss_clear = (sideband_write && (req_addr == ADDR_WINDOW)) ? req_wdata[17:16] : 2'b00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_seen <= 2'b00;
        end else begin
            miss_seen <= (miss_seen & ~miss_clear) | window_miss;
        end
    end

    // Status word; the sequencer leaves the bits known here at 0
    logic [15:0] status_word;

    assign status_word = seq_status
                       | {9'd0, source_present, 1'b0, active_input, seq_state};

    // Read clock
    // The read data returns to 0 in the cycle after its answer, so the gate
    // also opens while resp_valid is high.
    logic       read_valid;
    logic       read_clk;

    clock_gate u_gate_read (
        .clk        (clk),
        .enable     (sideband_read || read_valid || resp_valid || !rst_n),
        .test_enable(scan_mode),
        .gclk       (read_clk)
    );

    // Read, first cycle: register the address
    logic       read_in_map;
    logic [5:0] read_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= sideband_read;
        end
    end

    always_ff @(posedge read_clk) begin
        if (sideband_read) begin
            read_in_map <= (req_addr[11:6] == 6'd0);
            read_index <= req_addr[5:0];
        end
    end

    // Read, second cycle: select and register the data
    logic [31:0] read_data;

    always_comb begin
        read_data = 32'h0000_0000;
        case (read_index)
            ADDR_ID[5:0]:         read_data = ID_VALUE;
            ADDR_CONTROL[5:0]:    read_data = {31'd0, psr_request};
            ADDR_STATUS[5:0]:     read_data = {16'd0, status_word};
            ADDR_IRQ_STATUS[5:0]: read_data = {24'd0, irq_status};
            ADDR_IRQ_ENABLE[5:0]: read_data = {24'd0, irq_enable};
            6'h06: read_data = {underflow_count, overflow_count, input1_errors, input0_errors};
            6'h07: read_data = {8'd0, phase_error};
            6'h08: read_data = {2'd0, source0_timing[27:14], 2'd0, source0_timing[13:0]};
            6'h09: read_data = {4'd0, source0_timing[51:40], 4'd0, source0_timing[39:28]};
            6'h0A: read_data = {2'd0, source1_timing[27:14], 2'd0, source1_timing[13:0]};
            6'h0B: read_data = {4'd0, source1_timing[51:40], 4'd0, source1_timing[39:28]};
            6'h0C: read_data = {8'd0, source0_period};
            6'h0D: read_data = {8'd0, source1_period};
            6'h0E: read_data = line_length;
            ADDR_WINDOW[5:0]:     read_data = {14'd0, miss_seen, input1_misses, input0_misses};
            ADDR_COMMIT[5:0]:     read_data = {31'd0, committed[0]};
            default: begin
                for (int r = 0; r < NUM_SHADOW; r++) begin
                    if (read_index == SHADOW_ADDRESS[r][5:0]) begin
                        read_data = shadow_value[r];
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid <= 1'b0;
        end else begin
            resp_valid <= read_valid;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_rdata <= 32'h0000_0000;
        end else begin
            resp_rdata <= (read_valid && read_in_map) ? read_data : 32'h0000_0000;
        end
    end

    // Active set
    assign h_active_slots = shadow_value[PANEL_H][11:0];
    assign h_total_slots = shadow_value[PANEL_H][27:16];
    assign v_active = shadow_value[PANEL_V][11:0];
    assign v_total = shadow_value[PANEL_V][27:16];
    assign line_length_nominal = shadow_value[LINE_NOM];
    assign setpoint = shadow_value[SETPOINT][23:0];
    assign kp_shift = shadow_value[LOCK][3:0];
    assign ki_shift = shadow_value[LOCK][7:4];
    assign lock_timeout = shadow_value[LOCK][15:8];
    assign lock_frames = shadow_value[LOCK][23:16];
    assign narrow_range = shadow_value[TRIM_RANGE][15:0];
    assign wide_range = shadow_value[TRIM_RANGE][31:16];
    assign tps1_cycles = shadow_value[LINK_TRAIN][15:0];
    assign tps2_cycles = shadow_value[LINK_TRAIN][31:16];
    assign dither_enable = shadow_value[PIPE][0];

    // Coefficients C00 to C22 and then the offsets fill the six matrix
    // registers two 14-bit fields at a time
    for (genvar n = 0; n < 12; n++) begin : g_matrix_field
        localparam int REGISTER = MATRIX0 + n / 2;
        localparam int LOW = 16 * (n % 2);

        if (n < 9) begin : g_coefficient
            assign matrix[14*n+13:14*n] = shadow_value[REGISTER][LOW+13:LOW];
        end else begin : g_offset
            assign offsets[14*(n-9)+13:14*(n-9)] = shadow_value[REGISTER][LOW+13:LOW];
        end
    end

    assign msa = {shadow_value[MSA_MISC][15:0],
                  shadow_value[MSA_NVID][23:0],
                  shadow_value[MSA_MVID][23:0],
                  shadow_value[MSA_SIZE],
                  shadow_value[MSA_SYNC],
                  shadow_value[MSA_V],
                  shadow_value[MSA_H]};

endmodule
