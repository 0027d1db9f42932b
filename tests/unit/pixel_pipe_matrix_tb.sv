// Colour matrix alone: random sets and pixels against the contract's formula
module pixel_pipe_matrix_tb;

    parameter int PIXELS_PER_CYCLE = 4;

    localparam int PPC = PIXELS_PER_CYCLE;
    localparam int LATENCY = 5;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic              in_valid = 1'b0;
    logic [PPC*36-1:0] in_comps = '0;
    logic              in_sof = 1'b0;
    logic              in_sol = 1'b0;
    logic              in_eol = 1'b0;
    logic              in_ycbcr = 1'b0;
    logic              load_settings = 1'b0;
    logic [125:0]      coefficients = '0;
    logic [41:0]       offsets = '0;
    logic              out_valid;
    logic [PPC*36-1:0] out_rgb;
    logic              out_sof;
    logic              out_sol;
    logic              out_eol;

    color_matrix #(.PIXELS_PER_CYCLE(PPC)) u_matrix (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_comps     (in_comps),
        .in_sof       (in_sof),
        .in_sol       (in_sol),
        .in_eol       (in_eol),
        .in_ycbcr     (in_ycbcr),
        .load_settings(load_settings),
        .coefficients (coefficients),
        .offsets      (offsets),
        .out_valid    (out_valid),
        .out_rgb      (out_rgb),
        .out_sof      (out_sof),
        .out_sol      (out_sol),
        .out_eol      (out_eol)
    );

    // Set taken at the last load_settings
    logic [125:0] loaded_coefficients;
    logic [41:0]  loaded_offsets;

    function automatic logic [11:0] reference(input int k, input logic [35:0] pixel,
                                              input logic ycbcr);
        longint sum;
        longint result;

        sum = 512;
        for (int j = 0; j < 3; j++) begin
            longint coefficient;
            longint x;

            x = longint'(pixel[24 - 12*j +: 12]);
            coefficient = ycbcr ? longint'($signed(loaded_coefficients[14*(3*k+j) +: 14]))
                                : ((j == k) ? 1024 : 0);
            sum += coefficient * x;
        end
        result = (sum >>> 10) + (ycbcr ? longint'($signed(loaded_offsets[14*k +: 14])) : 0);
        return (result < 0) ? 12'd0 : (result > 4095) ? 12'd4095 : 12'(result);
    endfunction

    function automatic logic [11:0] random_component();
        case ($urandom_range(7))
            0: return 12'd0;
            1: return 12'd4095;
            default: return 12'($urandom);
        endcase
    endfunction

    // Expected output per cycle, LATENCY cycles ahead
    logic [PPC*36+3:0] expected [$];
    int                errors = 0;
    int                outputs = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            logic [PPC*36+3:0] entry;
            logic [PPC*36+3:0] wanted;

            entry = '0;
            entry[0] = in_valid;
            entry[3:1] = {in_sof, in_sol, in_eol};
            for (int p = 0; p < PPC; p++) begin
                for (int k = 0; k < 3; k++) begin
                    entry[4 + 36*p + 24 - 12*k +: 12] = reference(k, in_comps[36*p +: 36], in_ycbcr);
                end
            end
            expected.push_back(in_valid ? entry : '0);
            if (load_settings) begin
                loaded_coefficients = coefficients;
                loaded_offsets = offsets;
            end

            wanted = expected.pop_front();
            if (out_valid !== wanted[0]
                || (out_valid && {out_rgb, out_sof, out_sol, out_eol} !== wanted[PPC*36+3:1])) begin
                errors++;
                if (errors <= 10) begin
                    $error("set_loads: %0t: got %b %h %b%b%b, expected %b %h %b", $time, out_valid, out_rgb,
                           out_sof, out_sol, out_eol, wanted[0], wanted[PPC*36+3:4], wanted[3:1]);
                end
            end
            outputs += out_valid;
        end
    end

    int seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        void'($urandom(seed));
        for (int n = 0; n < LATENCY; n++) begin
            expected.push_back('0);
        end

        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Beats run on through every load, and only the cycle after a load
        // stays empty. The inputs carry a new random set in every cycle,
        // which the matrix may take only at a load.
        for (int set = 0; set < 60; set++) begin
            int range;

            range = (set % 3 == 0) ? 8192 : (set % 3 == 1) ? 2048 : 512;
            for (int cycle = 0; cycle < 1000; cycle++) begin
                load_settings = (cycle == 0);
                in_valid = (cycle != 1) && (set != 0 || cycle != 0) && ($urandom_range(3) != 0);
                in_ycbcr = ($urandom_range(7) != 0);
                {in_sof, in_sol, in_eol} = 3'($urandom);
                for (int n = 0; n < 9; n++) begin
                    coefficients[14*n +: 14] = 14'($urandom_range(2 * range - 1) - range);
                end
                for (int k = 0; k < 3; k++) begin
                    offsets[14*k +: 14] = 14'($urandom_range(16383));
                end
                for (int p = 0; p < PPC; p++) begin
                    in_comps[36*p +: 36] = {random_component(), random_component(), random_component()};
                end
                @(negedge clk);
            end
        end
        load_settings = 1'b0;
        in_valid = 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        $display("pixels %0d", outputs * PPC);
        if (errors == 0 && outputs > 0) begin
            $display("PASS pixel_pipe_matrix_tb PIXELS_PER_CYCLE=%0d", PPC);
        end else begin
            $fatal(1, "FAIL pixel_pipe_matrix_tb with %0d errors", errors);
        end
        $finish;
    end

endmodule
