// Phase of one source against the panel. At each source frame start the panel
// line and slot are sampled, turned into a slot position by a shift-and-add
// multiply over twelve cycles, and compared with the set point. The error is
// wrapped into half a panel frame either way. The unit also measures the
// source frame period in core cycles. Its storage is clocked only from a
// frame start pulse until the error is out.
module phase_compare (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        source_frame_start,
    input  logic [11:0] panel_line,
    input  logic [11:0] panel_slot,
    input  logic [11:0] h_total_slots,
    input  logic [11:0] v_total,
    input  logic [23:0] setpoint,
    output logic        error_valid,
    output logic [23:0] error,
    output logic [23:0] frame_period
);

    localparam int STEPS = 12;

    // Multiply control
    logic        busy;
    logic [3:0]  steps_left;
    logic        compare_due;
    logic        wrap_due;

    // Operands and products
    logic [11:0] multiplier;
    logic [23:0] line_operand;
    logic [23:0] total_operand;
    logic [23:0] position;
    logic [23:0] frame_slots;
    logic [23:0] target_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            steps_left <= '0;
            compare_due <= 1'b0;
            wrap_due <= 1'b0;
        end else begin
            compare_due <= 1'b0;
            if (source_frame_start) begin
                busy <= 1'b1;
                steps_left <= 4'(STEPS);
            end else if (busy) begin
                steps_left <= steps_left - 4'd1;
                if (steps_left == 4'd1) begin
                    busy <= 1'b0;
                    compare_due <= 1'b1;
                end
            end
            wrap_due <= compare_due;
        end
    end

    // Storage clock
    logic storage_clk;

    clock_gate u_gate_storage (
        .clk        (clk),
        .enable     (source_frame_start || busy || compare_due || wrap_due || !rst_n),
        .test_enable(test_enable),
        .gclk       (storage_clk)
    );

    // Shift and add
    // position = line * h_total_slots + slot, frame_slots = v_total * h_total_slots
    always_ff @(posedge storage_clk) begin
        if (source_frame_start) begin
            multiplier <= h_total_slots;
            line_operand <= {12'b0, panel_line};
            total_operand <= {12'b0, v_total};
            position <= {12'b0, panel_slot};
            frame_slots <= '0;
            target_offset <= setpoint;
        end else if (busy) begin
            multiplier <= multiplier >> 1;
            line_operand <= line_operand << 1;
            total_operand <= total_operand << 1;
            if (multiplier[0]) begin
                position <= position + line_operand;
                frame_slots <= frame_slots + total_operand;
            end
        end
    end

    // Raw error
    // raw = position - (frame_slots - setpoint), formed as one carry-save row
    // and one carry chain.
    logic [25:0] raw_a;
    logic [25:0] raw_b;
    logic [25:0] raw_c;
    logic [25:0] raw_sum;
    logic [24:0] raw_carry;
    logic [25:0] raw_error;
    logic [25:0] frame_wide;

    assign raw_a = {2'b0, position};
    assign raw_b = {2'b0, target_offset};
    assign raw_c = ~{2'b0, frame_slots};
    assign raw_sum = raw_a ^ raw_b ^ raw_c;
    assign raw_carry = (raw_a[24:0] & raw_b[24:0])
        | (raw_a[24:0] & raw_c[24:0])
        | (raw_b[24:0] & raw_c[24:0]);

    always_ff @(posedge storage_clk) begin
        if (compare_due) begin
            raw_error <= raw_sum + {raw_carry, 1'b1};
            frame_wide <= {2'b0, frame_slots};
        end
    end

    // Wrap into [-F/2, F/2)
    // Comparing twice the error with the frame length keeps the half exact
    // for an odd frame length.
    logic        at_or_above_half;
    logic        below_half;
    logic [25:0] error_less_frame;
    logic [25:0] error_plus_frame;
    logic [25:0] wrapped;

    assign at_or_above_half = ($signed({raw_error, 1'b0}) >= $signed({1'b0, frame_wide}));
    assign below_half = ($signed({raw_error, 1'b0}) < -$signed({1'b0, frame_wide}));
    assign error_less_frame = raw_error - frame_wide;
    assign error_plus_frame = raw_error + frame_wide;

    always_comb begin
        wrapped = raw_error;
        if (at_or_above_half) begin
            wrapped = error_less_frame;
        end else if (below_half) begin
            wrapped = error_plus_frame;
        end
    end

    logic [1:0] unused_wrapped;

    assign unused_wrapped = wrapped[25:24];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= wrap_due;
        end
    end

    always_ff @(posedge storage_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
        end else if (wrap_due) begin
            error <= wrapped[23:0];
        end
    end

    // Source frame period
    // The first frame start after reset only starts the count, so the period
    // reads 0 until two frame starts have been seen.
    logic [23:0] period_count;
    logic        period_started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= '0;
            period_started <= 1'b0;
        end else begin
            if (source_frame_start) begin
                period_count <= 24'd1;
                period_started <= 1'b1;
            end else if (period_count != '1) begin
                period_count <= period_count + 24'd1;
            end
        end
    end

    always_ff @(posedge storage_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_period <= '0;
        end else if (source_frame_start && period_started) begin
            frame_period <= period_count;
        end
    end

endmodule
