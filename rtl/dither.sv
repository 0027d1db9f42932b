// Ordered dither from 12 to 8 bits per component with a 4x4 Bayer threshold,
// or plain rounding (threshold 8) when disabled. The enable is taken on
// load_settings, with the matrix set. The pixel column and the line in the
// frame are counted from the sol and sof marks. The first stage keeps only
// the carry of the low four bits, the second adds it and saturates.
module dither #(
    parameter int PIXELS_PER_CYCLE = 4
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           load_settings,
    input  logic                           enable,
    input  logic                           in_valid,
    input  logic [PIXELS_PER_CYCLE*36-1:0] in_rgb,
    input  logic                           in_sof,
    input  logic                           in_sol,
    input  logic                           in_eol,
    output logic                           out_valid,
    output logic [PIXELS_PER_CYCLE*24-1:0] out_pixels,
    output logic                           out_sof,
    output logic                           out_sol,
    output logic                           out_eol
);

    localparam int PPC = PIXELS_PER_CYCLE;

    if (PPC != 4 && PPC != 2) begin : g_bad_size
        pixels_per_cycle_must_be_2_or_4 u_stop ();
    end

    function automatic logic [3:0] bayer(input logic [1:0] row, input logic [1:0] column);
        case ({row, column})
            4'h0: return 4'd0;
            4'h1: return 4'd8;
            4'h2: return 4'd2;
            4'h3: return 4'd10;
            4'h4: return 4'd12;
            4'h5: return 4'd4;
            4'h6: return 4'd14;
            4'h7: return 4'd6;
            4'h8: return 4'd3;
            4'h9: return 4'd11;
            4'ha: return 4'd1;
            4'hb: return 4'd9;
            4'hc: return 4'd15;
            4'hd: return 4'd7;
            4'he: return 4'd13;
            default: return 4'd5;
        endcase
    endfunction

    // Line and column phase
    logic       enable_q;
    logic [1:0] line_q;
    logic [1:0] line;
    logic       second_beat_q;
    logic       second_beat;

    assign line = in_sof ? 2'd0 : in_sol ? line_q + 2'd1 : line_q;
    assign second_beat = !in_sol && second_beat_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            line_q <= 2'd0;
            second_beat_q <= 1'b0;
        end else begin
            if (load_settings) begin
                enable_q <= enable;
            end
            if (in_valid) begin
                line_q <= line;
                second_beat_q <= !second_beat;
            end
        end
    end

    // Stage 1: carry of the low bits
    logic                      carry_valid;
    logic                      carry_sof;
    logic                      carry_sol;
    logic                      carry_eol;
    logic [PPC-1:0][2:0][7:0]  upper_q;
    logic [PPC-1:0][2:0]       carry_q;

    for (genvar p = 0; p < PPC; p++) begin : g_carry
        logic [1:0] column;
        logic [3:0] threshold;

        // At four pixels per cycle the column phase is the pixel's place
        if (PPC == 4) begin : g_four
            assign column = 2'(p);
        end else begin : g_two
            assign column = {second_beat, 1'(p)};
        end

        assign threshold = enable_q ? bayer(line, column) : 4'd8;

        for (genvar c = 0; c < 3; c++) begin : g_component
            logic [11:0] value;

            assign value = in_rgb[36*p + 12*c +: 12];

            always_ff @(posedge clk) begin
                upper_q[p][c] <= value[11:4];
                carry_q[p][c] <= ({1'b0, value[3:0]} + {1'b0, threshold}) >= 5'd16;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_valid <= 1'b0;
            carry_sof <= 1'b0;
            carry_sol <= 1'b0;
            carry_eol <= 1'b0;
        end else begin
            carry_valid <= in_valid;
            carry_sof <= in_valid && in_sof;
            carry_sol <= in_valid && in_sol;
            carry_eol <= in_valid && in_eol;
        end
    end

    // Stage 2: add and saturate
    for (genvar p = 0; p < PPC; p++) begin : g_round
        for (genvar c = 0; c < 3; c++) begin : g_component
            always_ff @(posedge clk) begin
                if (carry_q[p][c] && upper_q[p][c] != 8'hff) begin
                    out_pixels[24*p + 8*c +: 8] <= upper_q[p][c] + 8'd1;
                end else begin
                    out_pixels[24*p + 8*c +: 8] <= upper_q[p][c];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sof <= 1'b0;
            out_sol <= 1'b0;
            out_eol <= 1'b0;
        end else begin
            out_valid <= carry_valid;
            out_sof <= carry_sof;
            out_sol <= carry_sol;
            out_eol <= carry_eol;
        end
    end

endmodule
