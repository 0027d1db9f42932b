// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module kalij_bridge_scan_tb;

    localparam int CHAINS = 16;
    localparam realtime SHIFT_PERIOD = 40.0;
    localparam int MARGIN = 16;

    // Chain lengths as stitched, one plusarg a chain (+chain_length3=1843),
    // and the falling-edge flops at a chain's head (+chain_falling0=120)
    int expected_length [CHAINS];
    int falling_length [CHAINS];
    int expected_cycles [CHAINS];
    int longest = 0;

    logic shift_clk = 1'b0;
    logic [15:0] scan_in = 16'h0000;
    logic [15:0] scan_out;

    logic [39:0] edp_lane0_data;
    logic [39:0] edp_lane1_data;
    logic [39:0] edp_lane2_data;
    logic [39:0] edp_lane3_data;
    logic        edp_tx_enable;
    logic        sb_ready;
    logic        sb_rvalid;
    logic [31:0] sb_rdata;
    logic        sb_irq;

    always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

    // Every clock pin gets the shift clock and every reset stays inactive
    kalij_bridge dut (
        .core_clk      (shift_clk),
        .core_rst_n    (1'b1),
        .rx0_clk       (shift_clk),
        .rx0_rst_n     (1'b1),
        .hdmi0_ch0_data(40'd0),
        .hdmi0_ch1_data(40'd0),
        .hdmi0_ch2_data(40'd0),
        .rx1_clk       (shift_clk),
        .rx1_rst_n     (1'b1),
        .hdmi1_ch0_data(40'd0),
        .hdmi1_ch1_data(40'd0),
        .hdmi1_ch2_data(40'd0),
        .link_clk      (shift_clk),
        .link_rst_n    (1'b1),
        .edp_lane0_data(edp_lane0_data),
        .edp_lane1_data(edp_lane1_data),
        .edp_lane2_data(edp_lane2_data),
        .edp_lane3_data(edp_lane3_data),
        .edp_tx_enable (edp_tx_enable),
        .sb_valid      (1'b0),
        .sb_ready      (sb_ready),
        .sb_write      (1'b0),
        .sb_addr       (12'd0),
        .sb_wdata      (32'd0),
        .sb_rvalid     (sb_rvalid),
        .sb_rdata      (sb_rdata),
        .sb_irq        (sb_irq),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Patterns
    // Zeros fill every chain, a single one then walks through it, and an
    // alternating pattern follows. Inputs change a quarter period after the
    // rising edge, clear of both edges, and scan_out is sampled there before
    // the next input, so the bit driven at sample k leaves a chain of length
    // L at sample k + L. A chain that starts with falling-edge flops and goes
    // on with rising-edge ones passes its bit on half a period early at each
    // end of the falling part, so it takes L - 1 samples.
    int walk_start;
    int alternate_start;
    int total;
    logic [15:0] driven [$];
    logic [15:0] sampled [$];

    function automatic logic [15:0] pattern(input int sample);
        if (sample == walk_start) return 16'hFFFF;
        if (sample > alternate_start) return (sample % 2) ? 16'hFFFF : 16'h0000;
        return 16'h0000;
    endfunction

    // Results
    int failures = 0;

    task automatic check_chain(input int chain);
        int length;
        int ones;
        int unknown_at;
        int wrong;
        int first_wrong;
        logic polarity;

        if (expected_length[chain] <= 0) begin
            $display("SCAN chain %0d: no length given", chain);
            failures++;
            return;
        end

        // Unknowns once the chain is full
        unknown_at = -1;
        for (int sample = expected_cycles[chain]; sample < total; sample++) begin
            if (unknown_at < 0 && $isunknown(sampled[sample][chain])) unknown_at = sample;
        end
        if (unknown_at >= 0) begin
            $display("SCAN chain %0d: scan_out unknown at sample %0d", chain, unknown_at);
            failures++;
            return;
        end

        // Length from the walking one
        polarity = sampled[walk_start][chain];
        length = 0;
        ones = 0;
        for (int sample = walk_start + 1; sample < alternate_start; sample++) begin
            if (sampled[sample][chain] !== polarity) begin
                ones++;
                if (length == 0) length = sample - walk_start;
            end
        end
        if (ones != 1 || length != expected_cycles[chain]) begin
            $display("SCAN chain %0d: walking one seen %0d times, after %0d samples, expected %0d",
                     chain, ones, length, expected_cycles[chain]);
            failures++;
            return;
        end

        // Content
        wrong = 0;
        first_wrong = -1;
        for (int sample = length; sample < total; sample++) begin
            if (sampled[sample][chain] !== (driven[sample - length][chain] ^ polarity)) begin
                wrong++;
                if (first_wrong < 0) first_wrong = sample;
            end
        end
        if (wrong != 0) begin
            $display("SCAN chain %0d: %0d bits differ, first at sample %0d", chain, wrong, first_wrong);
            failures++;
            return;
        end

        $display("SCAN chain %0d: length %0d, %0d falling-edge flops, %0d samples%s, %0d bits compared",
                 chain, expected_length[chain], falling_length[chain], length,
                 polarity ? ", inverted" : "", total - length);
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected_length[chain] = 0;
            void'($value$plusargs($sformatf("chain_length%0d=%%d", chain), expected_length[chain]));
            falling_length[chain] = 0;
            void'($value$plusargs($sformatf("chain_falling%0d=%%d", chain), falling_length[chain]));
            expected_cycles[chain] = expected_length[chain];
            if (falling_length[chain] > 0 && falling_length[chain] < expected_length[chain]) expected_cycles[chain]--;
            if (expected_length[chain] > longest) longest = expected_length[chain];
        end
        walk_start = longest + MARGIN;
        alternate_start = 2 * walk_start;
        total = alternate_start + walk_start;

        for (int sample = 0; sample < total; sample++) begin
            @(posedge shift_clk);
            #(SHIFT_PERIOD / 4.0);
            sampled.push_back(scan_out);
            scan_in = pattern(sample);
            driven.push_back(scan_in);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end
        if (failures != 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        end else begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, total);
        end
        $finish;
    end

endmodule
