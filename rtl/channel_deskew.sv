// Channel deskew over up to seven characters. The lead flags open a three-clock
// window that takes each channel's first guard-band position, and the latest
// channel keeps delay 0 while the others are delayed to meet it. New delays
// apply two clocks after the window closes, while the symbols still ahead of
// the measured guard band are preamble, so the measured period arrives whole.
// The values of channels 1 and 2 move on value_clk, the kinds all on clk.
module channel_deskew (
    input  logic         clk,
    input  logic         value_clk,
    input  logic         rst_n,
    input  logic [11:0]  lead,
    input  logic [179:0] symbols,
    output logic [179:0] aligned
);

    logic       window_open;
    logic [1:0] window_age;
    logic       window_done;
    logic [2:0] seen;
    logic [3:0] position [3];
    logic [2:0] delay [3];

    logic [2:0] lead_any;
    logic [1:0] lead_lane [3];
    logic [3:0] latest;
    logic [3:0] offset [3];
    logic       offsets_fit;

    logic [2:0]  kind_history [3][4][4];

    // First lead lane of each channel
    for (genvar channel = 0; channel < 3; channel++) begin : g_lead
        logic [3:0] flags;

        assign flags = lead[4*channel +: 4];
        assign lead_any[channel] = |flags;

        always_comb begin
            if (flags[0]) begin
                lead_lane[channel] = 2'd0;
            end else if (flags[1]) begin
                lead_lane[channel] = 2'd1;
            end else if (flags[2]) begin
                lead_lane[channel] = 2'd2;
            end else begin
                lead_lane[channel] = 2'd3;
            end
        end
    end

    // Measurement window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            window_age <= 2'd0;
            window_done <= 1'b0;
            seen <= '0;
            for (int channel = 0; channel < 3; channel++) begin
                position[channel] <= 4'd0;
            end
        end else begin
            window_done <= window_open & (window_age == 2'd2);

            if (!window_open) begin
                if (|lead_any) begin
                    window_open <= 1'b1;
                    window_age <= 2'd1;
                    seen <= lead_any;
                    for (int channel = 0; channel < 3; channel++) begin
                        position[channel] <= {2'd0, lead_lane[channel]};
                    end
                end
            end else begin
                window_age <= window_age + 2'd1;
                if (window_age == 2'd2) begin
                    window_open <= 1'b0;
                end
                for (int channel = 0; channel < 3; channel++) begin
                    if (lead_any[channel] && !seen[channel]) begin
                        seen[channel] <= 1'b1;
                        position[channel] <= {window_age, lead_lane[channel]};
                    end
                end
            end
        end
    end

    // Delays from the closed window
    always_comb begin
        latest = position[0];
        if (position[1] > latest) begin
            latest = position[1];
        end
        if (position[2] > latest) begin
            latest = position[2];
        end
    end

    always_comb begin
        offsets_fit = 1'b1;
        for (int channel = 0; channel < 3; channel++) begin
            offset[channel] = latest - position[channel];
            if (offset[channel] > 4'd7) begin
                offsets_fit = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < 3; channel++) begin
                delay[channel] <= 3'd0;
            end
        end else if (window_done && (&seen) && offsets_fit) begin
            for (int channel = 0; channel < 3; channel++) begin
                delay[channel] <= offset[channel][2:0];
            end
        end
    end

    // Symbol history, four groups deep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int channel = 0; channel < 3; channel++) begin
                for (int depth = 0; depth < 4; depth++) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        kind_history[channel][depth][lane] <= 3'd0;
                    end
                end
            end
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    kind_history[channel][0][lane] <= symbols[60*channel + 15*lane + 12 +: 3];
                end
                for (int depth = 1; depth < 4; depth++) begin
                    kind_history[channel][depth] <= kind_history[channel][depth-1];
                end
            end
        end
    end

    // Alignment select
    // Output lane j takes character 8 + j - delay of the stream formed by the
    // three oldest groups, oldest first, which is eight characters plus the
    // delay behind the newest input group.
    for (genvar channel = 0; channel < 3; channel++) begin : g_align
        logic        channel_clk;
        logic [11:0] value_history [4][4];
        logic [2:0]  stream_kind [12];
        logic [11:0] stream_value [12];
        logic [2:0]  out_kind [4];
        logic [11:0] out_value [4];

        assign channel_clk = (channel == 0) ? clk : value_clk;

        always_ff @(posedge channel_clk) begin
            for (int lane = 0; lane < 4; lane++) begin
                value_history[0][lane] <= symbols[60*channel + 15*lane +: 12];
            end
            for (int depth = 1; depth < 4; depth++) begin
                value_history[depth] <= value_history[depth-1];
            end
        end

        for (genvar index = 0; index < 12; index++) begin : g_stream
            assign stream_kind[index] = kind_history[channel][3 - index / 4][index % 4];
            assign stream_value[index] = value_history[3 - index / 4][index % 4];
        end

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            logic [3:0] select;

            assign select = 4'(8 + lane) - {1'b0, delay[channel]};

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    out_kind[lane] <= 3'd0;
                end else begin
                    out_kind[lane] <= stream_kind[select];
                end
            end

            always_ff @(posedge channel_clk) begin
                out_value[lane] <= stream_value[select];
            end

            assign aligned[60*channel + 15*lane +: 15] = {out_kind[lane], out_value[lane]};
        end
    end

endmodule
