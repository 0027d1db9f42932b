// Window testbench with a value-change dump of the design over one window
`timescale 1ns / 1ps

module window_power_tb;

    kalij_bridge_window_tb bench ();

    // Clock edges in the window
    bit counting = 1'b0;
    int core_edges = 0;
    int rx0_edges = 0;
    int rx1_edges = 0;
    int link_edges = 0;

    always @(posedge bench.core_clk) if (counting) core_edges++;
    always @(posedge bench.rx0_clk) if (counting) rx0_edges++;
    always @(posedge bench.rx1_clk) if (counting) rx1_edges++;
    always @(posedge bench.link_clk) if (counting) link_edges++;

    initial begin
        realtime start_ns;
        realtime end_ns;
        string dump_file;
        if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_start_ns=%f", start_ns)
                || !$value$plusargs("dump_end_ns=%f", end_ns) || end_ns <= start_ns) begin
            $display("POWER FAIL: no window, give +dump_file, +dump_start_ns and a later +dump_end_ns");
            $finish;
        end

        // The whole design is dumped down to the cell models, because a dump
        // of its top level alone runs about ten times slower.
        #(start_ns);
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
        counting = 1'b1;
        #(end_ns - start_ns);
        $dumpflush;
        $display("POWER window %0.0f %0.0f", start_ns, end_ns);
        $display("POWER clock core_clk %0d", core_edges);
        $display("POWER clock rx0_clk %0d", rx0_edges);
        $display("POWER clock rx1_clk %0d", rx1_edges);
        $display("POWER clock link_clk %0d", link_edges);
        $finish;
    end

endmodule
