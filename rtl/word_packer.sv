// Forms 96-bit FIFO words of four pixels. At two pixels per cycle the first
// beat of a word waits for the second, and a sol beat always starts a new word,
// so the half word left by a line cut short is dropped.
module word_packer #(
    parameter int PIXELS_PER_CYCLE = 4
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           in_valid,
    input  logic [PIXELS_PER_CYCLE*24-1:0] in_pixels,
    input  logic                           in_sof,
    input  logic                           in_sol,
    output logic                           out_valid,
    output logic [95:0]                    out_data,
    output logic                           out_sof
);

    localparam int PPC = PIXELS_PER_CYCLE;

    if (PPC != 4 && PPC != 2) begin : g_bad_size
        pixels_per_cycle_must_be_2_or_4 u_stop ();
    end

    if (PPC == 4) begin : g_word

        // Every beat is a whole word, so sol is not needed
        logic unused_sol;

        assign unused_sol = in_sol;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                out_valid <= 1'b0;
                out_sof <= 1'b0;
            end else begin
                out_valid <= in_valid;
                out_sof <= in_valid && in_sof;
            end
        end

        always_ff @(posedge clk) begin
            out_data <= in_pixels;
        end

    end else begin : g_join

        logic        first_valid;
        logic [47:0] first_pixels;
        logic        first_sof;
        logic        complete;

        assign complete = in_valid && first_valid && !in_sol;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_valid <= 1'b0;
                out_valid <= 1'b0;
                out_sof <= 1'b0;
            end else begin
                if (in_valid) begin
                    first_valid <= !complete;
                end
                out_valid <= complete;
                out_sof <= complete && first_sof;
            end
        end

        always_ff @(posedge clk) begin
            if (in_valid && !complete) begin
                first_pixels <= in_pixels;
                first_sof <= in_sof;
            end
            out_data <= {in_pixels, first_pixels};
        end

    end

endmodule
