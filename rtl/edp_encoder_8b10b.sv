// Scrambles the planned symbols and forms both 8b/10b codes of each, with
// the flag that tells whether the code turns the running disparity around.
// The choice between the codes is made at the output register, which holds
// the running disparity of what was really sent.
module edp_encoder_8b10b (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  plan_valid,
    input  logic [1:0]            plan_tag,
    input  logic                  plan_packet_end,
    input  logic [3:0]            plan_scramble,
    input  logic [3:0][7:0]       key,
    input  logic [3:0][3:0][8:0]  plan_symbol,
    output logic                  code_valid,
    output logic [1:0]            code_tag,
    output logic                  code_packet_end,
    output logic [3:0][3:0][9:0]  code_negative,
    output logic [3:0][3:0][9:0]  code_positive,
    output logic [3:0][3:0]       code_flip
);

    logic [3:0][3:0][9:0] negative_next;
    logic [3:0][3:0][9:0] positive_next;
    logic [3:0][3:0]      flip_next;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        for (genvar position = 0; position < 4; position++) begin : g_position
            logic [7:0] scrambled;

            assign scrambled = plan_symbol[lane][position][7:0] ^ (plan_scramble[position] ? key[position] : 8'h00);

            enc_8b10b u_code (
                .control      (plan_symbol[lane][position][8]),
                .data         (scrambled),
                .code_negative(negative_next[lane][position]),
                .code_positive(positive_next[lane][position]),
                .flip         (flip_next[lane][position])
            );
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
            code_tag <= 2'd0;
            code_packet_end <= 1'b0;
        end else begin
            code_valid <= plan_valid;
            code_tag <= plan_tag;
            code_packet_end <= plan_packet_end;
        end
    end

    always_ff @(posedge clk) begin
        code_negative <= negative_next;
        code_positive <= positive_next;
        code_flip <= flip_next;
    end

endmodule
