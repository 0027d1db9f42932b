// Four-state check that no control output is unknown after reset
`timescale 1ns / 1ps

module kalij_bridge_xcheck_tb #(
    parameter int PIXELS_PER_CYCLE = 4
);

    localparam realtime CORE_PERIOD = 10.0;
    localparam realtime RX_PERIOD = 14.8976;
    localparam realtime LINK_PERIOD = 14.8148;
    localparam int RESET_CYCLES = 20;
    localparam int CHECK_CYCLES = 6000;
    localparam int REPORT_LIMIT = 20;
    localparam int READ_FIRST = 12'h000;
    localparam int READ_LAST = 12'h03F;

    // TMDS control token with both control bits low, four characters a clock
    localparam logic [39:0] CONTROL_TOKENS = {4{10'b1101010100}};

    logic core_clk = 1'b0;
    logic rx0_clk = 1'b0;
    logic rx1_clk = 1'b0;
    logic link_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx0_rst_n = 1'b0;
    logic rx1_rst_n = 1'b0;
    logic link_rst_n = 1'b0;

    logic        sb_valid = 1'b0;
    logic        sb_write = 1'b0;
    logic [11:0] sb_addr = 12'd0;
    logic [31:0] sb_wdata = 32'd0;
    logic        sb_ready;
    logic        sb_rvalid;
    logic [31:0] sb_rdata;
    logic        sb_irq;

    logic [39:0] edp_lane0_data;
    logic [39:0] edp_lane1_data;
    logic [39:0] edp_lane2_data;
    logic [39:0] edp_lane3_data;
    logic        edp_tx_enable;
    logic [15:0] scan_out;

    // Clocks
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(RX_PERIOD / 2.0) rx0_clk = ~rx0_clk;
    always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;

    // rx1 starts a quarter period later, so the two inputs never share an edge
    initial begin
        #(RX_PERIOD / 4.0);
        forever #(RX_PERIOD / 2.0) rx1_clk = ~rx1_clk;
    end

    kalij_bridge #(
        .PIXELS_PER_CYCLE(PIXELS_PER_CYCLE)
    ) dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .rx0_clk       (rx0_clk),
        .rx0_rst_n     (rx0_rst_n),
        .hdmi0_ch0_data(CONTROL_TOKENS),
        .hdmi0_ch1_data(CONTROL_TOKENS),
        .hdmi0_ch2_data(CONTROL_TOKENS),
        .rx1_clk       (rx1_clk),
        .rx1_rst_n     (rx1_rst_n),
        .hdmi1_ch0_data(CONTROL_TOKENS),
        .hdmi1_ch1_data(CONTROL_TOKENS),
        .hdmi1_ch2_data(CONTROL_TOKENS),
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .edp_lane0_data(edp_lane0_data),
        .edp_lane1_data(edp_lane1_data),
        .edp_lane2_data(edp_lane2_data),
        .edp_lane3_data(edp_lane3_data),
        .edp_tx_enable (edp_tx_enable),
        .sb_valid      (sb_valid),
        .sb_ready      (sb_ready),
        .sb_write      (sb_write),
        .sb_addr       (sb_addr),
        .sb_wdata      (sb_wdata),
        .sb_rvalid     (sb_rvalid),
        .sb_rdata      (sb_rdata),
        .sb_irq        (sb_irq),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out)
    );

    // Checks
    // Outputs are sampled at the falling edge of their own clock, half a
    // period after the edge that launched them.
    bit checking = 1'b0;
    int unknowns = 0;
    int reports = 0;
    int core_checks = 0;
    int link_checks = 0;
    int responses = 0;

    function automatic void unknown(input string name, input string value);
        unknowns++;
        if (reports < REPORT_LIMIT) begin
            $display("XCHECK unknown %s = %s at %0.1f ns", name, value, $realtime);
        end
        reports++;
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            core_checks++;
            if ($isunknown(sb_ready)) unknown("sb_ready", $sformatf("%b", sb_ready));
            if ($isunknown(sb_rvalid)) unknown("sb_rvalid", $sformatf("%b", sb_rvalid));
            if ($isunknown(sb_irq)) unknown("sb_irq", $sformatf("%b", sb_irq));
            if ($isunknown(sb_rdata)) unknown("sb_rdata", $sformatf("%b", sb_rdata));
            if (sb_rvalid === 1'b1) responses++;
        end
    end

    always @(negedge link_clk) begin
        if (checking) begin
            link_checks++;
            if ($isunknown(edp_tx_enable)) unknown("edp_tx_enable", $sformatf("%b", edp_tx_enable));
            if ($isunknown(edp_lane0_data)) unknown("edp_lane0_data", $sformatf("%b", edp_lane0_data));
            if ($isunknown(edp_lane1_data)) unknown("edp_lane1_data", $sformatf("%b", edp_lane1_data));
            if ($isunknown(edp_lane2_data)) unknown("edp_lane2_data", $sformatf("%b", edp_lane2_data));
            if ($isunknown(edp_lane3_data)) unknown("edp_lane3_data", $sformatf("%b", edp_lane3_data));
        end
    end

    // Register reads
    // Every address of the register map is read once, so that registers
    // without a reset show up on sb_rdata.
    task automatic read_registers();
        int waited;
        for (int address = READ_FIRST; address <= READ_LAST; address++) begin
            @(negedge core_clk);
            sb_valid = 1'b1;
            sb_addr = 12'(address);
            waited = 0;
            do begin
                @(posedge core_clk);
                waited++;
            end while (sb_ready !== 1'b1 && waited < 100);
            @(negedge core_clk);
            sb_valid = 1'b0;
        end
    endtask

    // Reset and run
    // Every reset is asserted with all clocks running, then released one
    // domain at a time.
    initial begin
        repeat (RESET_CYCLES) @(posedge rx1_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
        repeat (3) @(negedge link_clk);
        link_rst_n = 1'b1;
        repeat (2) @(negedge rx0_clk);
        rx0_rst_n = 1'b1;
        repeat (2) @(negedge rx1_clk);
        rx1_rst_n = 1'b1;
        checking = 1'b1;

        repeat (200) @(posedge core_clk);
        read_registers();
        wait (core_checks >= CHECK_CYCLES);
        checking = 1'b0;

        $display("XCHECK cycles checked: core_clk %0d, link_clk %0d", core_checks, link_checks);
        $display("XCHECK register reads: %0d answered of %0d", responses, READ_LAST - READ_FIRST + 1);
        if (unknowns != 0) begin
            $error("XCHECK FAIL: %0d unknown output samples", unknowns);
        end else if (responses != READ_LAST - READ_FIRST + 1) begin
            $error("XCHECK FAIL: register reads went unanswered");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(CORE_PERIOD * (CHECK_CYCLES + 4000));
        $error("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
