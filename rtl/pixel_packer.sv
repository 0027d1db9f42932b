// Pixel packer on the gated pixel clock. Pixels are packed four to a word from
// a window over the previous and the current group, starting at the lane where
// the line began. After the pixel clock has stopped, the packer drops out and
// waits for the next frame start, so it never emits the rest of a cut line.
module pixel_packer (
    input  logic         clk,
    input  logic         pixel_clk,
    input  logic         rst_n,
    input  logic [3:0]   video_de,
    input  logic [3:0]   video_sol,
    input  logic [3:0]   video_eol,
    input  logic [3:0]   video_sof,
    input  logic [95:0]  video_pixels,
    input  logic [1:0]   video_format,

    output logic         pix_valid,
    output logic [100:0] pix_word,
    input  logic         pix_ready,
    output logic         pixel_overflow
);

    logic        run_marker;
    logic        run_marker_seen;
    logic        resumed;

    logic [3:0]  prev_de;
    logic [3:0]  prev_sol;
    logic [3:0]  prev_eol;
    logic [3:0]  prev_sof;
    logic [95:0] prev_pixels;
    logic [1:0]  prev_format;

    logic        running;
    logic [1:0]  offset;
    logic [1:0]  line_lane;

    logic [7:0]   window_de;
    logic [7:0]   window_eol;
    logic [191:0] window_pixels;
    logic [95:0]  word_pixels;
    logic [3:0]   word_eol;
    logic         emit;

    logic         word_valid;
    logic         overflow_event;

    // Stop detection
    // The marker toggles on every pixel clock edge and is copied on every
    // clk edge, so the two are equal just before an edge exactly when the
    // pixel clock missed the edge before it.
    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_marker <= 1'b0;
        end else begin
            run_marker <= ~run_marker;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_marker_seen <= 1'b0;
        end else begin
            run_marker_seen <= run_marker;
        end
    end

    assign resumed = (run_marker == run_marker_seen);

    // Previous group
    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_de <= '0;
            prev_sol <= '0;
            prev_eol <= '0;
            prev_sof <= '0;
            prev_format <= 2'd0;
        end else begin
            prev_de <= video_de;
            prev_sol <= video_sol;
            prev_eol <= video_eol;
            prev_sof <= video_sof;
            prev_format <= video_format;
        end
    end

    always_ff @(posedge pixel_clk) begin
        prev_pixels <= video_pixels;
    end

    // Line offset and run state
    always_comb begin
        line_lane = offset;
        for (int lane = 3; lane >= 0; lane--) begin
            if (video_sol[lane]) begin
                line_lane = 2'(lane);
            end
        end
    end

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            offset <= 2'd0;
        end else begin
            running <= (|video_sof) | (running & ~resumed);
            offset <= line_lane;
        end
    end

    // Word assembly
    assign window_de = {video_de, prev_de};
    assign window_eol = {video_eol, prev_eol};
    assign window_pixels = {video_pixels, prev_pixels};

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic [2:0] position;

        assign position = {1'b0, offset} + 3'(slot);
        assign word_pixels[24*slot +: 24] = window_de[position] ? window_pixels[24*position +: 24] : 24'd0;
        assign word_eol[slot] = window_de[position] & window_eol[position];
    end

    assign emit = running & ~resumed & prev_de[offset];

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= emit;
        end
    end

    always_ff @(posedge pixel_clk) begin
        if (emit) begin
            pix_word <= {prev_format, |word_eol, prev_sol[offset], prev_sof[offset], word_pixels};
        end
    end

    // A word held over a stop was from a cut line, so it is never offered
    // on the first edge after the clock resumes.
    assign pix_valid = word_valid & ~resumed;

    // Overflow
    assign overflow_event = pix_valid & ~pix_ready;

    hdmi_event_pacer u_overflow_pacer (
        .clk   (pixel_clk),
        .rst_n (rst_n),
        .events({1'b0, overflow_event}),
        .pulse (pixel_overflow)
    );

endmodule
