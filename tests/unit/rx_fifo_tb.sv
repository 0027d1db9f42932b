// Receive pixel FIFO and its overflow crossing with the top level's clock
// gates and reset synchronizers
`timescale 1ns/1ps

module rx_fifo_tb;

    logic core_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;

    initial begin
        #0.3;
        forever begin
            core_clk = 1'b1;
            #5.0;
            core_clk = 1'b0;
            #5.0;
        end
    end

    initial begin
        #1.7;
        forever begin
            rx_clk = 1'b1;
            #7.448;
            rx_clk = 1'b0;
            #7.4496;
        end
    end

    // Resets and gates as the top level has them
    logic core_rst_sync_n;
    logic rx_rst_sync_n;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .scan_mode(1'b0),
        .rst_n_out(core_rst_sync_n)
    );

    reset_sync u_rx_reset (
        .clk      (rx_clk),
        .rst_n    (rx_rst_n),
        .scan_mode(1'b0),
        .rst_n_out(rx_rst_sync_n)
    );

    // The sequencer's enable flops, both loaded in one cycle
    logic pipe_on = 1'b0;
    logic pixel_on = 1'b0;
    logic pipe_enable;
    logic pixel_enable;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            pipe_enable <= 1'b0;
            pixel_enable <= 1'b0;
        end else begin
            pipe_enable <= pipe_on;
            pixel_enable <= pipe_on && pixel_on;
        end
    end

    logic pipe_clk;
    logic pixel_clk;
    logic pixel_edge;
    logic pixel_enable_sync;

    root_clock_gate u_gate_pipe (
        .clk      (core_clk),
        .rst_n    (core_rst_sync_n),
        .enable   (pipe_enable),
        .scan_mode(1'b0),
        .gclk     (pipe_clk),
        .enabled  ()
    );

    sync_cell #(
        .WIDTH(1)
    ) u_enable_sync (
        .clk  (rx_clk),
        .rst_n(rx_rst_sync_n),
        .d    (pixel_enable),
        .q    (pixel_enable_sync)
    );

    root_clock_gate u_gate_pixel (
        .clk      (rx_clk),
        .rst_n    (rx_rst_sync_n),
        .enable   (pixel_enable_sync),
        .scan_mode(1'b0),
        .gclk     (pixel_clk),
        .enabled  (pixel_edge)
    );

    // Crossings
    logic         wr_valid = 1'b0;
    logic [100:0] wr_data = '0;
    logic         wr_ready;
    logic         rd_valid;
    logic [100:0] rd_data;
    logic         rd_ready = 1'b1;
    logic         overflow = 1'b0;
    logic         overflow_seen;

    rx_pixel_fifo dut (
        .test_enable   (1'b0),
        .wr_clk        (pixel_clk),
        .wr_ungated_clk(rx_clk),
        .wr_rst_n      (rx_rst_sync_n),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .wr_ready      (wr_ready),
        .rd_clk        (pipe_clk),
        .rd_ungated_clk(core_clk),
        .rd_rst_n      (core_rst_sync_n),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_ready      (rd_ready)
    );

    pulse_sync u_overflow_sync (
        .src_clk  (rx_clk),
        .src_rst_n(rx_rst_sync_n),
        .src_pulse(overflow & pixel_edge),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_sync_n),
        .dst_pulse(overflow_seen)
    );

    // Checks
    // Only the first eight failed reads of a run are printed, and the run's
    // summary counts the rest.
    int errors = 0;
    int checks = 0;
    int run_read_errors = 0;
    string run_name = "start";

    function automatic void fail(input string message);
        errors++;
        $error("%s: %s at %0t", run_name, message, $time);
    endfunction

    function automatic void fail_read(input string message);
        run_read_errors++;
        if (run_read_errors <= 8) fail(message);
        else errors++;
    endfunction

    function automatic void expect_true(input bit condition, input string message);
        checks++;
        if (!condition) fail(message);
    endfunction

    task automatic start_run(input string name);
        run_name = name;
        run_read_errors = 0;
    endtask

    task automatic end_run();
        if (run_read_errors > 8) fail($sformatf("%0d failed reads in all", run_read_errors));
    endtask

    // A word carries the bench's reset count and its index since that reset
    int epoch = 0;
    int index = 0;

    function automatic logic [100:0] word_of(input int word_epoch, input int word_index);
        return {5'd0, 16'(word_epoch), 32'(word_index), 16'h5a3c, ~32'(word_index)};
    endfunction

    function automatic string describe(input logic [100:0] word);
        if (word === word_of(int'(word[95:80]), int'(word[79:48]))) begin
            return $sformatf("%0d after reset %0d", int'(word[79:48]), int'(word[95:80]));
        end
        return $sformatf("%h, never written", word);
    endfunction

    // Words taken by the write side and not yet read. Every word taken
    // before the end of the latest reset of either side is dropped from it,
    // so a read of such a word finds it missing.
    logic [100:0] pending [$];
    bit taken = 1'b0;
    int reads = 0;
    int stale_reads = 0;
    int overflow_events = 0;

    always @(posedge pixel_clk) begin
        if (rx_rst_sync_n === 1'b1 && wr_valid && wr_ready) begin
            pending.push_back(wr_data);
            taken = 1'b1;
        end
    end

    // A word further down the list means that the words before it were
    // lost, and a word not in it was never written since the latest reset
    always @(posedge pipe_clk) begin
        int position;
        if (core_rst_sync_n === 1'b1 && rd_valid && rd_ready) begin
            reads++;
            checks++;
            position = -1;
            foreach (pending[k]) begin
                if (position < 0 && rd_data === pending[k]) position = k;
            end
            if (position < 0) begin
                stale_reads++;
                fail_read($sformatf("read word %s, not written since the latest reset", describe(rd_data)));
            end else begin
                if (position > 0) fail_read($sformatf("%0d words lost before word %s", position, describe(rd_data)));
                repeat (position + 1) void'(pending.pop_front());
            end
        end
    end

    always @(posedge rx_rst_sync_n or posedge core_rst_sync_n) begin
        pending.delete();
    end

    always @(posedge core_clk) begin
        if (core_rst_sync_n === 1'b1 && overflow_seen) overflow_events++;
    end

    // The packer presents its next word after the falling edge that follows
    // a taken one
    bit write_on = 1'b0;

    always @(negedge rx_clk) begin
        if (taken) begin
            index++;
            taken = 1'b0;
        end
        wr_valid <= write_on;
        wr_data <= word_of(epoch, index);
    end

    // Stimulus helpers
    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic rx_cycles(input int count);
        repeat (count) @(negedge rx_clk);
    endtask

    task automatic new_epoch();
        epoch++;
        index = 0;
    endtask

    // Both domains reset together, then streaming with both gates open
    task automatic clean_start();
        write_on = 1'b0;
        pipe_on = 1'b0;
        pixel_on = 1'b0;
        core_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        #100;
        new_epoch();
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_cycles(10);
        pipe_on = 1'b1;
        pixel_on = 1'b1;
        core_cycles(10);
        write_on = 1'b1;
    endtask

    // The sequencer stops the pipe and the pixel path in one cycle
    task automatic close_gates();
        @(negedge core_clk);
        pipe_on = 1'b0;
        pixel_on = 1'b0;
        @(posedge core_clk);
    endtask

    task automatic open_gates();
        @(negedge core_clk);
        pipe_on = 1'b1;
        pixel_on = 1'b1;
    endtask

    task automatic pulse_overflow();
        @(negedge pixel_clk);
        overflow = 1'b1;
        @(negedge pixel_clk);
        overflow = 1'b0;
    endtask

    // After a restart every word written is read in order, and no overflow
    // event has arrived since the reset
    task automatic stream_after_restart(input string what, input int events_before);
        int reads_before;
        reads_before = reads;
        rx_cycles(150);
        write_on = 1'b0;
        core_cycles(40);
        expect_true(reads - reads_before >= 100,
                    $sformatf("%0d words read in 150 receive clocks after %s", reads - reads_before, what));
        expect_true(pending.size() == 0, $sformatf("%0d words written after %s never read", pending.size(), what));
        expect_true(overflow_events == events_before,
                    $sformatf("%0d overflow events since %s, none sent", overflow_events - events_before, what));
    endtask

    // Receive reset while both gates are closed, as in self-refresh
    task automatic far_write_reset();
        int stale_before;
        int events_before;
        start_run("far_write_reset");
        stale_before = stale_reads;
        clean_start();
        rx_cycles(40);
        close_gates();
        rx_cycles(20);
        expect_true(pending.size() > 0, "no word held when both gates closed, so the case tests nothing");
        $display("%s: %0d words held with the read clock stopped", run_name, pending.size());

        events_before = overflow_events;
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        #100;
        new_epoch();
        rx_rst_n = 1'b1;
        #1000;
        open_gates();
        write_on = 1'b1;
        stream_after_restart("the receive reset", events_before);
        $display("%s: %0d stale reads", run_name, stale_reads - stale_before);
        end_run();
    endtask

    // Core reset while both gates are closed, with an overflow event sent
    // before them
    task automatic far_core_reset();
        int stale_before;
        int events_before;
        start_run("far_core_reset");
        stale_before = stale_reads;
        clean_start();
        rx_cycles(20);
        events_before = overflow_events;
        pulse_overflow();
        rx_cycles(20);
        expect_true(overflow_events == events_before + 1,
                    $sformatf("%0d overflow events for one sent before the reset", overflow_events - events_before));
        close_gates();
        rx_cycles(20);
        expect_true(pending.size() > 0, "no word held when both gates closed, so the case tests nothing");
        $display("%s: %0d words held with the write clock stopped", run_name, pending.size());

        events_before = overflow_events;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        #100;
        new_epoch();
        @(negedge core_clk);
        core_rst_n = 1'b1;
        #1000;
        open_gates();
        write_on = 1'b1;
        stream_after_restart("the core reset", events_before);
        $display("%s: %0d stale reads", run_name, stale_reads - stale_before);
        end_run();
    endtask

    // Core reset at offsets from the cycle in which the sequencer closes
    // both gates, each after an overflow event. A reset within the three
    // receive clocks that the pixel gate takes to close meets its closing.
    task automatic far_core_reset_closing();
        string failing;
        int failed;
        start_run("far_core_reset_closing");
        failing = "";
        failed = 0;
        for (int offset = 1; offset <= 61; offset += 3) begin
            int stale_before;
            int errors_before;
            int events_before;
            stale_before = stale_reads;
            errors_before = errors;
            clean_start();
            rx_cycles(20);
            pulse_overflow();
            rx_cycles(20);
            events_before = overflow_events;
            close_gates();
            #(offset);
            core_rst_n = 1'b0;
            #100;
            new_epoch();
            @(negedge core_clk);
            core_rst_n = 1'b1;
            #1000;
            open_gates();
            write_on = 1'b1;
            stream_after_restart($sformatf("the core reset %0d ns after the gates closed", offset), events_before);
            if (errors != errors_before) begin
                failing = {failing, $sformatf(" %0d", offset)};
                failed++;
            end
            $display("%s: core reset %0d ns after the enables fell, %0d stale reads", run_name, offset,
                     stale_reads - stale_before);
        end
        $display("%s: %0d of 21 offsets failed (ns:%s)", run_name, failed, failing);
        end_run();
    endtask

    initial begin
        far_write_reset();
        far_core_reset();
        far_core_reset_closing();

        $display("rx_fifo_tb: %0d words read, %0d checks, %0d errors", reads, checks, errors);
        if (errors != 0) begin
            $error("rx_fifo_tb FAILED");
        end else begin
            $display("rx_fifo_tb PASSED");
        end
        $finish;
    end

endmodule
