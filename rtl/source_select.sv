// Passes one of the two receive streams into the pixel pipe. After a change
// of select, or after reset, nothing is passed until the wanted input shows a
// word with sof, and the input that is not passed is read and dropped every
// cycle. At two pixels per cycle each word leaves as two beats, so the passed
// input is read every second cycle. load_settings tells the matrix and the
// dither when to take the active set, so that a frame keeps one set.
module source_select #(
    parameter int PIXELS_PER_CYCLE = 4
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           select,
    input  logic                           hold_settings,
    input  logic                           in0_valid,
    input  logic [100:0]                   in0_word,
    output logic                           in0_ready,
    input  logic                           in1_valid,
    input  logic [100:0]                   in1_word,
    output logic                           in1_ready,
    output logic                           out_valid,
    output logic [PIXELS_PER_CYCLE*24-1:0] out_pixels,
    output logic                           out_sof,
    output logic                           out_sol,
    output logic                           out_eol,
    output logic [1:0]                     out_format,
    output logic                           active_input,
    output logic                           switched,
    output logic                           load_settings
);

    localparam int PPC = PIXELS_PER_CYCLE;

    if (PPC != 4 && PPC != 2) begin : g_bad_size
        pixels_per_cycle_must_be_2_or_4 u_stop ();
    end

    logic         passing;
    logic         continuing;
    logic         take;
    logic         word_valid;
    logic [100:0] word;

    assign word_valid = select ? in1_valid : in0_valid;
    assign word = select ? in1_word : in0_word;
    assign continuing = passing && (active_input == select);

    // Pass state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passing <= 1'b0;
            active_input <= 1'b0;
            switched <= 1'b0;
        end else begin
            passing <= take || continuing;
            switched <= take && !continuing;
            if (take) begin
                active_input <= select;
            end
        end
    end

    // Settings load
    // The set is taken with every sof beat that leaves here, and followed in
    // every cycle while nothing is passed. It is never taken while
    // hold_settings is high, because the configuration copy then has the
    // active set half written, so a frame that starts in a copy keeps the
    // set of the frame before.
    assign load_settings = !hold_settings && (out_sof || !passing);

    if (PPC == 4) begin : g_word

        assign in0_ready = 1'b1;
        assign in1_ready = 1'b1;
        assign take = word_valid && (continuing || word[96]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                out_valid <= 1'b0;
                out_sof <= 1'b0;
                out_sol <= 1'b0;
                out_eol <= 1'b0;
            end else begin
                out_valid <= take;
                out_sof <= take && word[96];
                out_sol <= take && word[97];
                out_eol <= take && word[98];
            end
        end

        always_ff @(posedge clk) begin
            out_pixels <= word[95:0];
            out_format <= word[100:99];
        end

    end else begin : g_half_word

        // The second half of a taken word waits here for one cycle. The
        // passed input is not read meanwhile, and a change of select drops
        // the waiting half at once.
        logic        second_pending;
        logic        second_valid;
        logic [47:0] second_pixels;
        logic        second_eol;
        logic [1:0]  second_format;

        assign second_valid = second_pending && continuing;
        assign take = word_valid && !second_valid && (continuing || word[96]);
        assign in0_ready = !(second_valid && !select);
        assign in1_ready = !(second_valid && select);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second_pending <= 1'b0;
                out_valid <= 1'b0;
                out_sof <= 1'b0;
                out_sol <= 1'b0;
                out_eol <= 1'b0;
            end else begin
                second_pending <= take;
                out_valid <= take || second_valid;
                out_sof <= take && word[96];
                out_sol <= take && word[97];
                out_eol <= second_valid && second_eol;
            end
        end

        always_ff @(posedge clk) begin
            if (take) begin
                second_pixels <= word[95:48];
                second_eol <= word[98];
                second_format <= word[100:99];
            end
            out_pixels <= second_valid ? second_pixels : word[47:0];
            out_format <= second_valid ? second_format : word[100:99];
        end

    end

endmodule
