// One level of carry-save adders over rows taken three at a time
module matrix_csa_level #(
    parameter int ROWS = 3,
    parameter int WIDTH = 28
) (
    input  logic [ROWS-1:0][WIDTH-1:0]                  rows_in,
    output logic [2*(ROWS/3)+ROWS%3-1:0][WIDTH-1:0] rows_out
);

    localparam int GROUPS = ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = rows_in[3*g];
        assign b = rows_in[3*g+1];
        assign c = rows_in[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign rows_out[2*g] = a ^ b ^ c;
        assign rows_out[2*g+1] = majority << 1;
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
        assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
    end

endmodule
