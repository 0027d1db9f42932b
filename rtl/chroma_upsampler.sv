// Turns raw pixels into 12-bit components and interpolates 4:2:2 chroma to
// 4:4:4. A beat waits in a hold register until the next beat of its line
// arrives, because its last pixel needs that beat's first chroma. An eol beat
// needs no neighbour and moves on one cycle after it arrives.
module chroma_upsampler #(
    parameter int PIXELS_PER_CYCLE = 4
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           in_valid,
    input  logic [PIXELS_PER_CYCLE*24-1:0] in_pixels,
    input  logic                           in_sof,
    input  logic                           in_sol,
    input  logic                           in_eol,
    input  logic [1:0]                     in_format,
    output logic                           out_valid,
    output logic [PIXELS_PER_CYCLE*36-1:0] out_comps,
    output logic                           out_sof,
    output logic                           out_sol,
    output logic                           out_eol,
    output logic                           out_ycbcr
);

    localparam int PPC = PIXELS_PER_CYCLE;

    if (PPC != 4 && PPC != 2) begin : g_bad_size
        pixels_per_cycle_must_be_2_or_4 u_stop ();
    end

    // Hold stage
    logic                 hold_valid;
    logic [PPC*24-1:0]    hold_pixels;
    logic                 hold_sof;
    logic                 hold_sol;
    logic                 hold_eol;
    logic [1:0]           hold_format;
    logic [11:0]          previous_chroma;
    logic [11:0]          incoming_first;
    logic [11:0]          hold_second;
    logic [11:0]          hold_next_to_last;
    logic [11:0]          hold_last;
    logic                 emit;
    logic                 right_edge;
    logic [11:0]          left_chroma;
    logic [11:0]          right_chroma;

    // 4:2:2 chroma, C[11:4] on ch2 and C[3:0] on ch0[7:4]
    assign incoming_first = {in_pixels[23:16], in_pixels[7:4]};
    assign hold_second = {hold_pixels[47:40], hold_pixels[31:28]};
    assign hold_next_to_last = {hold_pixels[(PPC-2)*24+16 +: 8], hold_pixels[(PPC-2)*24+4 +: 4]};
    assign hold_last = {hold_pixels[(PPC-1)*24+16 +: 8], hold_pixels[(PPC-1)*24+4 +: 4]};

    assign emit = hold_valid && (in_valid || hold_eol);

    // A new line also ends the held beat's line, which covers a line cut
    // short by a change of input.
    assign right_edge = hold_eol || in_sol;
    assign right_chroma = right_edge ? hold_next_to_last : incoming_first;
    assign left_chroma = hold_sol ? hold_second : previous_chroma;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (in_valid) begin
            hold_valid <= 1'b1;
        end else if (emit) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            hold_pixels <= in_pixels;
            hold_sof <= in_sof;
            hold_sol <= in_sol;
            hold_eol <= in_eol;
            hold_format <= in_format;
        end
        if (emit) begin
            previous_chroma <= hold_last;
        end
    end

    // Operand stage
    logic              operand_valid;
    logic [PPC*24-1:0] operand_pixels;
    logic [11:0]       operand_left;
    logic [11:0]       operand_right;
    logic              operand_sof;
    logic              operand_sol;
    logic              operand_eol;
    logic [1:0]        operand_format;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_sof <= 1'b0;
            operand_sol <= 1'b0;
            operand_eol <= 1'b0;
        end else begin
            operand_valid <= emit;
            operand_sof <= emit && hold_sof;
            operand_sol <= emit && hold_sol;
            operand_eol <= emit && hold_eol;
        end
    end

    always_ff @(posedge clk) begin
        operand_pixels <= hold_pixels;
        operand_left <= left_chroma;
        operand_right <= right_chroma;
        operand_format <= hold_format;
    end

    // Interpolation
    logic [PPC+1:0][11:0] chroma;
    logic [PPC*36-1:0]    comps;

    assign chroma[0] = operand_left;
    assign chroma[PPC+1] = operand_right;

    for (genvar p = 0; p < PPC; p++) begin : g_pixel
        logic [23:0] raw;
        logic [11:0] luma;
        logic [11:0] between;

        assign raw = operand_pixels[p*24 +: 24];
        assign chroma[p+1] = {raw[23:16], raw[7:4]};
        assign luma = {raw[15:8], raw[3:0]};
        assign between = 12'((13'(chroma[p]) + 13'(chroma[p+2]) + 13'd1) >> 1);

        // Cb on even pixels and Cr on odd ones, as the pixel index in the line
        always_comb begin
            if (operand_format != 2'd1) begin
                comps[p*36 +: 36] = {raw[23:16], 4'd0, raw[15:8], 4'd0, raw[7:0], 4'd0};
            end else if (p % 2 == 0) begin
                comps[p*36 +: 36] = {between, luma, chroma[p+1]};
            end else begin
                comps[p*36 +: 36] = {chroma[p+1], luma, between};
            end
        end
    end

    // Output stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sof <= 1'b0;
            out_sol <= 1'b0;
            out_eol <= 1'b0;
        end else begin
            out_valid <= operand_valid;
            out_sof <= operand_sof;
            out_sol <= operand_sol;
            out_eol <= operand_eol;
        end
    end

    always_ff @(posedge clk) begin
        out_comps <= comps;
        out_ycbcr <= (operand_format != 2'd0);
    end

endmodule
