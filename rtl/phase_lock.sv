// Vertical phase loop. Each phase error sample trims the panel line length by
// a proportional and an integral term, both formed by shifts. The integrator
// holds an absolute line length and the output is clamped to a window around
// the nominal length (wide) or around the length held when the link starts
// streaming (narrow). The integrator stands still while the proportional term
// alone drives the output out of the window, so a long slew at the window edge
// does not wind it up. The filter is clocked only around a sample, a restart
// and a change of range, the cycles in which it loads.
module phase_lock (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        error_valid,
    input  logic [23:0] error,
    input  logic [11:0] h_total_slots,
    input  logic [31:0] line_length_nominal,
    input  logic        wide,
    input  logic        restart,
    input  logic [3:0]  kp_shift,
    input  logic [3:0]  ki_shift,
    input  logic [15:0] narrow_range,
    input  logic [15:0] wide_range,
    input  logic [7:0]  lock_frames,
    output logic [31:0] line_length,
    output logic        locked,
    output logic [23:0] last_error
);

    localparam int TERM = 27;
    localparam int WIDTH = 34;

    // Shift with saturation to TERM bits
    // A saturated term is still wider than any window, so the clamp gives
    // the same line length as the exact term would.
    function automatic logic [TERM-1:0] scaled(input logic [23:0] value, input logic [3:0] shift);
        logic [39:0] shifted;
        logic        fits;
        shifted = {{16{value[23]}}, value} << shift;
        fits = (shifted[39:TERM-1] == '0) || (shifted[39:TERM-1] == '1);
        if (fits) begin
            scaled = shifted[TERM-1:0];
        end else if (value[23]) begin
            scaled = {1'b1, {(TERM - 1){1'b0}}};
        end else begin
            scaled = {1'b0, {(TERM - 1){1'b1}}};
        end
    endfunction

    function automatic logic [WIDTH-1:0] widen(input logic [TERM-1:0] value);
        widen = {{(WIDTH - TERM){value[TERM-1]}}, value};
    endfunction

    // Sign of a + b + c + carry_in through one carry-save row
    function automatic logic sum_negative(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                          input logic [WIDTH-1:0] c, input logic carry_in);
        logic [WIDTH-1:0] save;
        logic [WIDTH-1:0] carry;
        logic [WIDTH-1:0] total;
        save = a ^ b ^ c;
        carry = {((a[WIDTH-2:0] & b[WIDTH-2:0])
                  | (a[WIDTH-2:0] & c[WIDTH-2:0])
                  | (b[WIDTH-2:0] & c[WIDTH-2:0])), carry_in};
        total = save + carry;
        sum_negative = total[WIDTH-1];
    endfunction

    // Loop start
    // The first cycle after reset acts as a restart, so the line length is
    // the nominal one before any sample arrives.
    logic start_q;
    logic begin_loop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 1'b1;
        end else begin
            start_q <= 1'b0;
        end
    end

    assign begin_loop = start_q || restart;

    // Filter clock
    // The window registers follow the settings only while the gate is open,
    // and they are read only in the two cycles after a sample, each of which
    // follows an open cycle. A restart opens the gate in its own cycle, so
    // the filter never runs on a state from before it.
    logic wide_q;
    logic scaled_valid;
    logic estimate_valid;
    logic filter_load;
    logic filter_clk;

    assign filter_load = begin_loop || error_valid || scaled_valid || estimate_valid
                         || (wide_q && !wide) || !rst_n;

    clock_gate u_gate_filter (
        .clk        (clk),
        .enable     (filter_load),
        .test_enable(test_enable),
        .gclk       (filter_clk)
    );

    // Trim window
    logic [31:0]      held_centre;
    logic [31:0]      centre;
    logic [23:0]      half_width;
    logic [WIDTH-1:0] window_low;
    logic [WIDTH-1:0] window_high;
    logic [WIDTH-1:0] low_inverse;
    logic [WIDTH-1:0] high_inverse;

    assign centre = wide ? line_length_nominal : held_centre;
    assign half_width = {(wide ? wide_range : narrow_range), 8'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wide_q <= 1'b1;
        end else begin
            wide_q <= wide;
        end
    end

    always_ff @(posedge filter_clk) begin
        if (begin_loop) begin
            held_centre <= line_length_nominal;
        end else if (wide_q && !wide) begin
            held_centre <= line_length;
        end
        window_low <= {2'b0, centre} - {10'b0, half_width};
        window_high <= {2'b0, centre} + {10'b0, half_width};
    end

    assign low_inverse = ~window_low;
    assign high_inverse = ~window_high;

    // Stage 1: scale the error
    logic            within_line;
    logic [TERM-1:0] proportional;
    logic [TERM-1:0] integral_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= error_valid && !begin_loop;
        end
    end

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            within_line <= 1'b0;
            last_error <= '0;
        end else begin
            if (error_valid) begin
                within_line <= ($signed(error) < $signed({12'b0, h_total_slots}))
                    && ($signed(error) > -$signed({12'b0, h_total_slots}));
                last_error <= error;
            end
        end
    end

    always_ff @(posedge filter_clk) begin
        if (error_valid) begin
            proportional <= scaled(error, kp_shift);
            integral_step <= scaled(error, ki_shift);
        end
    end

    // Stage 2: integrator
    // estimate + proportional is tested against the window, and the
    // integrated estimate is clamped to it, side by side.
    logic [WIDTH-1:0] estimate;
    logic [WIDTH-1:0] proportional_wide;
    logic [WIDTH-1:0] step_wide;
    logic [WIDTH-1:0] integrated;
    logic             hold_integrator;
    logic             integrated_above;
    logic             integrated_below;
    logic [TERM-1:0]  proportional_late;
    logic [7:0]       lock_count;

    assign proportional_wide = widen(proportional);
    assign step_wide = widen(integral_step);
    assign integrated = estimate + step_wide;
    assign hold_integrator = !sum_negative(estimate, proportional_wide, high_inverse, 1'b0)
        || sum_negative(estimate, proportional_wide, low_inverse, 1'b1);
    assign integrated_above = !sum_negative(estimate, step_wide, high_inverse, 1'b0);
    assign integrated_below = sum_negative(estimate, step_wide, low_inverse, 1'b1);

    always_ff @(posedge filter_clk) begin
        if (begin_loop) begin
            estimate <= {2'b0, line_length_nominal};
        end else if (scaled_valid && !hold_integrator) begin
            if (integrated_below) begin
                estimate <= window_low;
            end else if (integrated_above) begin
                estimate <= window_high;
            end else begin
                estimate <= integrated;
            end
        end
        if (scaled_valid) begin
            proportional_late <= proportional;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_valid <= 1'b0;
        end else begin
            estimate_valid <= scaled_valid && !begin_loop;
        end
    end

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_count <= '0;
        end else begin
            if (begin_loop) begin
                lock_count <= '0;
            end else if (scaled_valid) begin
                if (!within_line) begin
                    lock_count <= '0;
                end else if (lock_count != '1) begin
                    lock_count <= lock_count + 8'd1;
                end
            end
        end
    end

    // Stage 3: line length
    logic [WIDTH-1:0] late_wide;
    logic [WIDTH-1:0] trimmed;
    logic             trimmed_above;
    logic             trimmed_below;
    logic [7:0]       lock_threshold;
    logic [1:0]       unused_trimmed;

    assign late_wide = widen(proportional_late);
    assign trimmed = estimate + late_wide;
    assign unused_trimmed = trimmed[WIDTH-1:32];
    assign trimmed_above = !sum_negative(estimate, late_wide, high_inverse, 1'b0);
    assign trimmed_below = sum_negative(estimate, late_wide, low_inverse, 1'b1);
    assign lock_threshold = (lock_frames == '0) ? 8'd1 : lock_frames;

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_length <= '0;
        end else if (begin_loop) begin
            line_length <= line_length_nominal;
        end else if (estimate_valid) begin
            if (trimmed_below) begin
                line_length <= window_low[31:0];
            end else if (trimmed_above) begin
                line_length <= window_high[31:0];
            end else begin
                line_length <= trimmed[31:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
        end else begin
            locked <= !begin_loop && (lock_count >= lock_threshold);
        end
    end

endmodule
