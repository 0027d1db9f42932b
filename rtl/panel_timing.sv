// Panel line and frame counter in four-pixel slots. A Q16.16 accumulator adds
// h_total_slots each core cycle and advances the slot counter whenever it
// passes the line length, so a line takes line_length cycles on average.
// During active video of a streamed frame it reads the alignment FIFO once a
// slot and forwards the words, with their marks, to the link FIFO. The
// counters run on the ungated clock and the read side on the read branch,
// which stops in self-refresh. The local copies of the settings and the link
// FIFO word are clocked only when they change or are sent.
module panel_timing (
    input  logic        clk,
    input  logic        read_clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [11:0] h_active_slots,
    input  logic [11:0] h_total_slots,
    input  logic [11:0] v_active,
    input  logic [11:0] v_total,
    input  logic [31:0] line_length,
    input  logic        stream_enable,
    output logic [11:0] line,
    output logic [11:0] slot,
    output logic        frame_start,
    output logic        vblank,
    output logic        vblank_start,
    output logic        rd_req,
    output logic        rd_frame_start,
    input  logic        rd_valid,
    input  logic [95:0] rd_data,
    output logic        lf_valid,
    output logic [99:0] lf_word,
    input  logic        lf_ready
);

    localparam int READ_LATENCY = 3;

    // Local copies of the timing settings
    // The settings and the line length come from the other side of the
    // block, so they are registered here before they reach the accumulator.
    logic [31:0] length_q;
    logic        length_ready_q;
    logic [11:0] total_slots_q;
    logic [11:0] active_slots_q;
    logic [11:0] active_lines_q;
    logic [11:0] last_slot_q;
    logic [11:0] last_line_q;
    logic [11:0] last_active_slot_q;

    // The settings clock runs only in a cycle in which some copy would take
    // a new value, so the copies load exactly as if clocked every cycle.
    logic [104:0] settings_next;
    logic [104:0] settings_q;
    logic         settings_clk;

    assign settings_next = {line_length, line_length != '0, h_total_slots, h_active_slots, v_active,
                            h_total_slots - 12'd1, v_total - 12'd1, h_active_slots - 12'd1};
    assign settings_q = {length_q, length_ready_q, total_slots_q, active_slots_q, active_lines_q,
                         last_slot_q, last_line_q, last_active_slot_q};

    clock_gate u_gate_settings (
        .clk        (clk),
        .enable     ((settings_next != settings_q) || !rst_n),
        .test_enable(test_enable),
        .gclk       (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            length_q <= '0;
            length_ready_q <= 1'b0;
            total_slots_q <= '0;
            active_slots_q <= '0;
            active_lines_q <= '0;
            last_slot_q <= '0;
            last_line_q <= '0;
            last_active_slot_q <= '0;
        end else begin
            length_q <= line_length;
            length_ready_q <= (line_length != '0);
            total_slots_q <= h_total_slots;
            active_slots_q <= h_active_slots;
            active_lines_q <= v_active;
            last_slot_q <= h_total_slots - 12'd1;
            last_line_q <= v_total - 12'd1;
            last_active_slot_q <= h_active_slots - 12'd1;
        end
    end

    // Line length accumulator
    // The sum and the sum minus the line length are formed side by side. The
    // three operands of the difference go through one carry-save row first,
    // so each result has a single carry chain and the sign selects.
    logic [31:0] accumulator;
    logic [33:0] addend;
    logic [33:0] length_inverse;
    logic [33:0] save_sum;
    logic [32:0] save_carry;
    logic [31:0] step_sum;
    logic [33:0] wrap_sum;
    logic        unused_wrap_bit;
    logic        slot_due;
    logic        slot_advance;

    assign addend = {6'b0, total_slots_q, 16'b0};
    assign length_inverse = ~{2'b0, length_q};
    assign save_sum = {2'b0, accumulator} ^ addend ^ length_inverse;
    assign save_carry = ({1'b0, accumulator} & addend[32:0])
        | ({1'b0, accumulator} & length_inverse[32:0])
        | (addend[32:0] & length_inverse[32:0]);
    assign wrap_sum = save_sum + {save_carry, 1'b1};
    assign unused_wrap_bit = wrap_sum[32];
    assign step_sum = accumulator + addend[31:0];
    assign slot_due = length_ready_q && !wrap_sum[33];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            slot_advance <= 1'b0;
        end else begin
            if (length_ready_q) begin
                accumulator <= wrap_sum[33] ? step_sum : wrap_sum[31:0];
            end
            slot_advance <= slot_due;
        end
    end

    // Slot and line counters
    logic slot_wrap;
    logic line_wrap;
    logic position_new;

    assign slot_wrap = (slot >= last_slot_q);
    assign line_wrap = (line >= last_line_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= '0;
            line <= '0;
            position_new <= 1'b0;
        end else begin
            if (slot_advance) begin
                slot <= slot_wrap ? 12'd0 : slot + 12'd1;
                if (slot_wrap) begin
                    line <= line_wrap ? 12'd0 : line + 12'd1;
                end
            end
            position_new <= slot_advance;
        end
    end

    // Position decode
    logic line_active;
    logic slot_active;
    logic first_slot;
    logic first_line;
    logic frame_begin;

    assign line_active = (line < active_lines_q);
    assign slot_active = (slot < active_slots_q);
    assign first_slot = (slot == '0);
    assign first_line = (line == '0);
    assign frame_begin = position_new && first_line && first_slot;

    // Slot descriptors: read, marker, sof, sol, eol, first blank line
    localparam int READ = 5;
    localparam int MARKER = 4;
    localparam int SOF = 3;
    localparam int SOL = 2;
    localparam int EOL = 1;
    localparam int FIRST_BLANK = 0;

    logic [5:0] decoded_slot;
    logic [5:0] waiting_slot;
    logic       waiting_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            vblank <= 1'b0;
            vblank_start <= 1'b0;
            decoded_slot <= '0;
        end else begin
            frame_start <= frame_begin;
            if (position_new) begin
                vblank <= !line_active;
            end
            vblank_start <= position_new && first_slot && (line == active_lines_q);
            decoded_slot[READ] <= position_new && line_active && slot_active;
            decoded_slot[MARKER] <= position_new && !line_active && first_slot;
            decoded_slot[SOF] <= first_line && first_slot;
            decoded_slot[SOL] <= first_slot;
            decoded_slot[EOL] <= (slot == last_active_slot_q);
            decoded_slot[FIRST_BLANK] <= (line == active_lines_q);
        end
    end

    // Stream decision
    // Reads wait one cycle after frame_start, so that a stream_enable which
    // the sequencer registers on frame_start already counts for that frame.
    // From here on the registers are on the read branch. Its gate closes
    // only after the stream has stopped with nothing in flight, and the
    // stream restarts at least three cycles after it opens.
    logic streaming;
    logic streaming_now;
    logic read_now;
    logic marker_now;

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_slot <= '0;
            waiting_frame <= 1'b0;
        end else begin
            waiting_slot <= decoded_slot;
            waiting_frame <= frame_start;
        end
    end

    assign streaming_now = waiting_frame ? stream_enable : streaming;
    assign read_now = waiting_slot[READ] && streaming_now;
    assign marker_now = waiting_slot[MARKER] && streaming_now;

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            rd_req <= 1'b0;
            rd_frame_start <= 1'b0;
        end else begin
            streaming <= streaming_now;
            rd_req <= read_now;
            rd_frame_start <= read_now && waiting_slot[SOF];
        end
    end

    // Marks wait for the FIFO read latency
    logic [READ_LATENCY:0] due_read;
    logic [READ_LATENCY:0] due_marker;
    logic [READ_LATENCY:0] due_sof;
    logic [READ_LATENCY:0] due_sol;
    logic [READ_LATENCY:0] due_eol;
    logic [READ_LATENCY:0] due_first_blank;

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            due_read <= '0;
            due_marker <= '0;
        end else begin
            due_read <= {due_read[READ_LATENCY-1:0], read_now};
            due_marker <= {due_marker[READ_LATENCY-1:0], marker_now};
        end
    end

    always_ff @(posedge read_clk) begin
        due_sof <= {due_sof[READ_LATENCY-1:0], waiting_slot[SOF]};
        due_sol <= {due_sol[READ_LATENCY-1:0], waiting_slot[SOL]};
        due_eol <= {due_eol[READ_LATENCY-1:0], waiting_slot[EOL]};
        due_first_blank <= {due_first_blank[READ_LATENCY-1:0], waiting_slot[FIRST_BLANK]};
    end

    // Link FIFO words
    // A word that meets lf_ready low is dropped. The link FIFO is deep enough
    // that this does not happen at the rated pixel rate.
    logic unused_ready;

    assign unused_ready = lf_ready;

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            lf_valid <= 1'b0;
        end else begin
            lf_valid <= (due_read[READ_LATENCY] && rd_valid) || due_marker[READ_LATENCY];
        end
    end

    // The word is clocked only in the cycles that can send it
    logic word_clk;

    clock_gate u_gate_word (
        .clk        (read_clk),
        .enable     (due_read[READ_LATENCY] || due_marker[READ_LATENCY]),
        .test_enable(test_enable),
        .gclk       (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (due_marker[READ_LATENCY]) begin
            lf_word <= {1'b1, 2'b00, due_first_blank[READ_LATENCY], 96'b0};
        end else begin
            lf_word <= {1'b0, due_eol[READ_LATENCY], due_sol[READ_LATENCY],
                        due_sof[READ_LATENCY], rd_data};
        end
    end

endmodule
