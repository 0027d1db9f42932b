// Applies the 3x3 matrix with offsets to every pixel of a beat, or the identity
// for RGB beats. The set is taken into the input registers on load_settings
// and Booth-recoded, and each output gets one constant term that holds the
// rounding, the offset and the corrections of the negative partial products.
// The input stage picks programmed or identity digits per beat, and the
// constant a cycle later, because matrix_channel adds it in its second stage.
module color_matrix #(
    parameter int PIXELS_PER_CYCLE = 4
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           in_valid,
    input  logic [PIXELS_PER_CYCLE*36-1:0] in_comps,
    input  logic                           in_sof,
    input  logic                           in_sol,
    input  logic                           in_eol,
    input  logic                           in_ycbcr,
    input  logic                           load_settings,
    input  logic [125:0]                   coefficients,
    input  logic [41:0]                    offsets,
    output logic                           out_valid,
    output logic [PIXELS_PER_CYCLE*36-1:0] out_rgb,
    output logic                           out_sof,
    output logic                           out_sol,
    output logic                           out_eol
);

    localparam int PPC = PIXELS_PER_CYCLE;
    localparam int LATENCY = 5;

    if (PPC != 4 && PPC != 2) begin : g_bad_size
        pixels_per_cycle_must_be_2_or_4 u_stop ();
    end

    // Programmed set of the frame
    logic [125:0] coefficient_q;
    logic [41:0]  offset_q;

    always_ff @(posedge clk) begin
        if (load_settings) begin
            coefficient_q <= coefficients;
            offset_q <= offsets;
        end
    end

    // Booth digits of the programmed set and of the identity
    logic [2:0][2:0][20:0] programmed_digits;
    logic [2:0][2:0][20:0] identity_digits;

    for (genvar k = 0; k < 3; k++) begin : g_recode_row
        for (genvar j = 0; j < 3; j++) begin : g_recode
            matrix_booth_recode u_recode (
                .coefficient(coefficient_q[14*(3*k+j) +: 14]),
                .digits     (programmed_digits[k][j])
            );

            // 1024 is a single +1 digit in position 5
            assign identity_digits[k][j] = (k == j) ? 21'h1 << 15 : 21'h0;
        end
    end

    // Constant term per output: 512 + 1024 * offset + (1 - 8192) * negatives,
    // where negatives sums neg * 4^i over the row's 21 digits (16383 at most).
    // It takes two stages and lags the digits by one, so a beat in the cycle
    // after load_settings would mix two sets. No beat may enter then. In the
    // pipe the load comes with the frame's sof at the select output, at least
    // three cycles before that beat arrives here.
    logic [2:0][13:0] negative_sum;
    logic [2:0][13:0] offset_delayed;
    logic [2:0][27:0] constant_term;

    for (genvar k = 0; k < 3; k++) begin : g_constant
        logic [2:0][12:0] negatives;

        for (genvar j = 0; j < 3; j++) begin : g_negatives
            for (genvar i = 0; i < 7; i++) begin : g_digit
                assign negatives[j][2*i] = coefficient_q[14*(3*k+j) + 2*i + 1];
                if (i < 6) begin : g_gap
                    assign negatives[j][2*i+1] = 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            negative_sum[k] <= 14'(negatives[0]) + 14'(negatives[1]) + 14'(negatives[2]);
            offset_delayed[k] <= offset_q[14*k +: 14];
            constant_term[k] <= 28'd512
                              + {{4{offset_delayed[k][13]}}, offset_delayed[k], 10'd0}
                              + 28'(negative_sum[k])
                              - 28'({negative_sum[k], 13'd0});
        end
    end

    // Input stage
    logic [PPC-1:0][2:0][11:0] operand_q;
    logic [2:0][2:0][20:0]     digit_q;
    logic                      ycbcr_q;
    logic [2:0][27:0]          constant_q;

    always_ff @(posedge clk) begin
        for (int p = 0; p < PPC; p++) begin
            for (int c = 0; c < 3; c++) begin
                operand_q[p][c] <= in_comps[36*p + 24 - 12*c +: 12];
            end
        end
        digit_q <= in_ycbcr ? programmed_digits : identity_digits;
        ycbcr_q <= in_ycbcr;
        for (int k = 0; k < 3; k++) begin
            constant_q[k] <= ycbcr_q ? constant_term[k] : 28'd512;
        end
    end

    // Arithmetic
    for (genvar p = 0; p < PPC; p++) begin : g_pixel
        for (genvar k = 0; k < 3; k++) begin : g_output
            matrix_channel u_channel (
                .clk          (clk),
                .operands     (operand_q[p]),
                .digits       (digit_q[k]),
                .constant_term(constant_q[k]),
                .result       (out_rgb[36*p + 24 - 12*k +: 12])
            );
        end
    end

    // Valid and marks
    logic [LATENCY-1:0] valid_pipe;
    logic [LATENCY-1:0] sof_pipe;
    logic [LATENCY-1:0] sol_pipe;
    logic [LATENCY-1:0] eol_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            sof_pipe <= '0;
            sol_pipe <= '0;
            eol_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
            sof_pipe <= {sof_pipe[LATENCY-2:0], in_valid && in_sof};
            sol_pipe <= {sol_pipe[LATENCY-2:0], in_valid && in_sol};
            eol_pipe <= {eol_pipe[LATENCY-2:0], in_valid && in_eol};
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];
    assign out_sof = sof_pipe[LATENCY-1];
    assign out_sol = sol_pipe[LATENCY-1];
    assign out_eol = eol_pipe[LATENCY-1];

endmodule
