// Line window of a receive path whose pixels are not used. A few groups after
// an active line starts, the window closes the receive clock branch and opens
// it again a margin before the predicted end of active video, taken from the
// last measured active width. The closed line is measured again as if it had
// run, and a line whose width or length then differs is a miss: the window
// stays open to the next frame start and closes again only after a new
// measurement. This module runs on the ungated rx clock.
module rx_line_window #(
    parameter int CLOSE_AFTER = 4,
    parameter int OPEN_MARGIN = 16,
    parameter int SHORTEST = 64
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       pixel_enable,
    input  logic       window_edge,

    input  logic       line_mark,
    input  logic       line_end_mark,
    input  logic       frame_mark,
    input  logic       length_mark,
    input  logic       check_miss,
    input  logic [13:0] active_width,

    output logic       window_open,
    output logic       line_checked,
    output logic       skip_load,
    output logic [11:0] skip_groups,
    output logic       window_miss
);

    logic        edge_last;
    logic        line_start;
    logic        line_end;
    logic        frame_start;
    logic        early_start;
    logic        miss_now;
    logic [11:0] position;
    logic [11:0] open_at;
    logic        width_fits;
    logic        ended;
    logic        ready;
    logic        hold;
    logic        allowed;
    logic        close_now;

    // Marks from the gated branch
    // A gated register holds its value while the branch is stopped, so a
    // mark counts only when the branch was clocked at the previous edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_last <= 1'b0;
        end else begin
            edge_last <= window_edge;
        end
    end

    assign line_start = line_mark & edge_last;
    assign line_end = line_end_mark & edge_last;
    assign frame_start = frame_mark & edge_last;

    // Misses
    // A line start before the closed line ended is held for one clock. It
    // then meets the length check of the same start, which video timing
    // registers, and the line counts one miss.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_start <= 1'b0;
        end else begin
            early_start <= line_start & line_checked & ~ended;
        end
    end

    assign miss_now = (check_miss & edge_last) | early_start;

    // Line position in groups since the line start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 12'd0;
        end else if (line_start) begin
            position <= 12'd1;
        end else if (position != 12'hFFF) begin
            position <= position + 12'd1;
        end
    end

    // Prediction
    assign open_at = active_width[13:2] - 12'(OPEN_MARGIN);
    assign width_fits = (active_width[13:2] >= 12'(SHORTEST));

    // Measurement state
    // ready needs a line end and a measured line length since the last reset
    // or miss, and hold keeps the window open from a miss to the next frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended <= 1'b0;
            ready <= 1'b0;
            hold <= 1'b0;
        end else begin
            if (line_start) begin
                ended <= 1'b0;
            end else if (line_end) begin
                ended <= 1'b1;
            end

            if (miss_now) begin
                ready <= 1'b0;
            end else if (length_mark && edge_last && ended) begin
                ready <= 1'b1;
            end

            if (miss_now) begin
                hold <= 1'b1;
            end else if (frame_start) begin
                hold <= 1'b0;
            end
        end
    end

    assign allowed = ready & ~hold & ~pixel_enable & width_fits;
    assign close_now = allowed & window_open & ~line_checked & (position == 12'(CLOSE_AFTER));

    // Window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b1;
            line_checked <= 1'b0;
        end else begin
            if (close_now) begin
                window_open <= 1'b0;
            end else if (!window_open && (pixel_enable || miss_now || position >= open_at)) begin
                window_open <= 1'b1;
            end

            // A miss ends the checks of its line, so a width miss at the
            // line end is not followed by a length miss at the next start.
            if (close_now) begin
                line_checked <= 1'b1;
            end else if (line_start || miss_now) begin
                line_checked <= 1'b0;
            end
        end
    end

    // Skipped groups
    // Every edge at which the branch was stopped counts one group. The total
    // goes to the line counters at the first clocked edge after the window
    // opens, so the closed line is measured in full.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_groups <= 12'd0;
            skip_load <= 1'b0;
            window_miss <= 1'b0;
        end else begin
            if (line_start) begin
                skip_groups <= 12'd0;
            end else if (!window_edge && skip_groups != 12'hFFF) begin
                skip_groups <= skip_groups + 12'd1;
            end
            skip_load <= window_edge & ~edge_last & line_checked;
            window_miss <= miss_now;
        end
    end

endmodule
