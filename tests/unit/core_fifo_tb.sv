// Alignment FIFO unit testbench with the kit's SRAM model
`timescale 1ns/1ps

module core_fifo_tb;

    localparam int DEPTH = 2048;

    logic        core_clk;
    logic        rst_n;
    logic        write_on;
    logic        read_on;
    logic        write_gate;
    logic        read_gate;
    logic        write_clk;
    logic        read_clk;

    logic        wr_valid;
    logic [95:0] wr_data;
    logic        wr_sof;
    logic        rd_req;
    logic        rd_frame_start;
    logic        rd_valid;
    logic [95:0] rd_data;
    logic        overflow;
    logic        underflow;
    logic [11:0] fill;

    int errors;
    int checks;
    int seen_overflows;
    int seen_underflows;
    int seen_frame_reads;
    int seen_stopped_edges;

    // Clock and gates
    // The gates latch their enable while the clock is low, as the kit's
    // clock gate cell does.
    initial begin
        core_clk = 1'b0;
        forever #5 core_clk = ~core_clk;
    end

    always_latch begin
        if (!core_clk) begin
            write_gate = write_on;
            read_gate = read_on;
        end
    end

    assign write_clk = core_clk & write_gate;
    assign read_clk = core_clk & read_gate;

    alignment_fifo dut (
        .write_clk     (write_clk),
        .read_clk      (read_clk),
        .rst_n         (rst_n),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .wr_sof        (wr_sof),
        .rd_req        (rd_req),
        .rd_frame_start(rd_frame_start),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .overflow      (overflow),
        .underflow     (underflow),
        .fill          (fill)
    );

    // Quiet SRAM models
    defparam dut.g_bank[0].g_slice[0].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[0].g_slice[1].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[0].g_slice[2].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[1].g_slice[0].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[1].g_slice[1].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[1].g_slice[2].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[2].g_slice[0].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[2].g_slice[1].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[2].g_slice[2].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[3].g_slice[0].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[3].g_slice[1].u_sram.u_macro.VERBOSE = 0;
    defparam dut.g_bank[3].g_slice[2].u_sram.u_macro.VERBOSE = 0;

    // Chip select probes
    logic [11:0] read_selects;
    logic [11:0] write_selects;
    logic [11:0] same_address;

    for (genvar bank = 0; bank < 4; bank++) begin : g_probe_bank
        for (genvar slice = 0; slice < 3; slice++) begin : g_probe_slice
            assign read_selects[3*bank+slice] = dut.g_bank[bank].g_slice[slice].read_enable;
            assign write_selects[3*bank+slice] = dut.g_bank[bank].g_slice[slice].write_enable_q;
            assign same_address[3*bank+slice] = dut.g_bank[bank].g_slice[slice].read_addr
                == dut.g_bank[bank].g_slice[slice].write_addr_q;
        end
    end

    function automatic logic one_bank(input logic [11:0] selects);
        one_bank = (selects == 12'h000) || (selects == 12'h007) || (selects == 12'h038)
            || (selects == 12'h1c0) || (selects == 12'he00);
    endfunction

    // Reference model
    // The model applies the read of an edge before its write, takes a word
    // as readable from the second edge after its write was accepted, and
    // delivers the read three edges after the request.
    logic [95:0] model_memory [DEPTH];
    logic [11:0] model_write;
    logic [11:0] model_written;
    logic [11:0] model_read;
    logic [11:0] model_frame;
    logic        model_overflow;
    logic [2:0]  model_valid;
    logic [2:0]  model_empty;
    logic [95:0] model_data [3];
    logic        checking;

    always @(posedge core_clk or negedge rst_n) begin
        logic [11:0] address;
        logic [11:0] level;
        logic        readable;
        if (!rst_n) begin
            model_write = '0;
            model_written = '0;
            model_read = '0;
            model_frame = '0;
            model_overflow = 1'b0;
            model_valid = '0;
            model_empty = '0;
        end else begin
            if (read_gate) begin
                model_valid[2] = model_valid[1];
                model_empty[2] = model_empty[1];
                model_data[2] = model_data[1];
                model_valid[1] = model_valid[0];
                model_empty[1] = model_empty[0];
                model_data[1] = model_data[0];
                model_valid[0] = rd_req;
                if (rd_req) begin
                    seen_frame_reads += (checking && rd_frame_start);
                    address = rd_frame_start ? model_frame : model_read;
                    level = model_written - address;
                    readable = (level >= 12'd1) && (level <= 12'(DEPTH));
                    model_empty[0] = !readable;
                    seen_underflows += (checking && !readable);

                    // A macro may see a read and a write of one word on one
                    // edge only for a read that underflows.
                    if (readable && ((read_selects & write_selects & same_address) != '0) && write_gate) begin
                        errors++;
                        $error("read and write of one word on one edge at %0t", $time);
                    end
                    model_data[0] = readable ? model_memory[address[10:0]] : '0;
                    model_read = address + 12'd1;
                end
            end
            seen_stopped_edges += (checking && !(write_gate && read_gate));
            if (write_gate) begin
                model_written = model_write;
                model_overflow = wr_valid && ((model_write - model_read) == 12'(DEPTH));
                seen_overflows += (checking && model_overflow);
                if (wr_valid && !model_overflow) begin
                    model_memory[model_write[10:0]] = wr_data;
                    if (wr_sof) begin
                        model_frame = model_write;
                    end
                    model_write = model_write + 12'd1;
                end
            end
        end
    end

    always @(negedge core_clk) begin
        if (rst_n && checking) begin
            checks++;
            if (rd_valid !== model_valid[2]) begin
                errors++;
                $error("rd_valid %b, model %b at %0t", rd_valid, model_valid[2], $time);
            end else if (rd_valid && (rd_data !== model_data[2])) begin
                errors++;
                $error("rd_data %h, model %h at %0t", rd_data, model_data[2], $time);
            end
            if (underflow !== (model_valid[2] && model_empty[2])) begin
                errors++;
                $error("underflow %b, model %b at %0t", underflow, model_valid[2] && model_empty[2], $time);
            end
            if (overflow !== model_overflow) begin
                errors++;
                $error("overflow %b, model %b at %0t", overflow, model_overflow, $time);
            end
            if (fill !== (model_write - model_read)) begin
                errors++;
                $error("fill %0d, model %0d at %0t", fill, model_write - model_read, $time);
            end
        end
        if (rst_n) begin
            if (!one_bank(read_selects) || (rd_req && (read_selects == '0))) begin
                errors++;
                $error("read chip selects %b with rd_req %b at %0t", read_selects, rd_req, $time);
            end
            if (!one_bank(write_selects)) begin
                errors++;
                $error("write chip selects %b at %0t", write_selects, $time);
            end
        end
    end

    // Stimulus helpers
    int word_count;

    function automatic logic [95:0] pattern(input int index);
        pattern = {32'(index), ~32'(index), 32'(index) ^ 32'ha5c3_0f69};
    endfunction

    task automatic idle();
        wr_valid <= 1'b0;
        wr_sof <= 1'b0;
        rd_req <= 1'b0;
        rd_frame_start <= 1'b0;
    endtask

    task automatic step();
        @(negedge core_clk);
    endtask

    task automatic put(input logic sof);
        wr_valid <= 1'b1;
        wr_sof <= sof;
        wr_data <= pattern(word_count);
        word_count++;
    endtask

    task automatic expect_equal(input string what, input logic [95:0] seen, input logic [95:0] wanted);
        checks++;
        if (seen !== wanted) begin
            errors++;
            $error("%s: %h, expected %h at %0t", what, seen, wanted, $time);
        end
    endtask

    task automatic restart();
        idle();
        write_on <= 1'b1;
        read_on <= 1'b1;
        rst_n <= 1'b0;
        word_count = 0;
        repeat (3) step();
        rst_n <= 1'b1;
        step();
    endtask

    // Read one word with a lone request and return what comes back
    task automatic read_one(input logic frame, output logic [95:0] data, output logic empty, output int latency);
        rd_req <= 1'b1;
        rd_frame_start <= frame;
        step();
        rd_req <= 1'b0;
        rd_frame_start <= 1'b0;
        latency = 0;
        data = '0;
        empty = 1'b0;
        for (int wait_cycles = 1; wait_cycles <= 6; wait_cycles++) begin
            if (rd_valid && latency == 0) begin
                latency = wait_cycles;
                data = rd_data;
                empty = underflow;
            end
            step();
        end
    endtask

    // Directed cases
    task automatic latency_case();
        logic [95:0] data;
        logic        empty;
        int          latency;
        restart();
        for (int i = 0; i < 4; i++) begin
            put(1'b0);
            step();
        end
        idle();
        repeat (3) step();
        read_one(1'b0, data, empty, latency);
        expect_equal("read latency", 96'(latency), 96'd3);
        expect_equal("first word", data, pattern(0));
        expect_equal("first word underflow", 96'(empty), 96'd0);
        read_one(1'b0, data, empty, latency);
        expect_equal("second word", data, pattern(1));
    endtask

    task automatic readable_case();
        logic [95:0] data;
        logic        empty;
        int          latency;
        restart();

        // Read on the edge after the write: too early
        put(1'b0);
        step();
        idle();
        read_one(1'b0, data, empty, latency);
        expect_equal("early read latency", 96'(latency), 96'd3);
        expect_equal("early read underflow", 96'(empty), 96'd1);
        expect_equal("early read data", data, '0);

        // Read on the second edge after the write
        put(1'b0);
        step();
        idle();
        step();
        read_one(1'b0, data, empty, latency);
        expect_equal("second edge underflow", 96'(empty), 96'd0);
        expect_equal("second edge data", data, pattern(1));
    endtask

    // A read of a word in the cycle that it is presented, and in the cycle
    // that the macro writes it. Both underflow with zeros, and the word is
    // readable from the cycle after.
    int macro_meetings;

    always @(posedge core_clk) begin
        if (rst_n && read_gate && write_gate && ((read_selects & write_selects & same_address) != '0)) begin
            macro_meetings++;
        end
    end

    task automatic meet_fifo_word();
        logic [95:0] data;
        logic        empty;
        int          latency;
        restart();

        // Read in the cycle of the write
        put(1'b0);
        rd_req <= 1'b1;
        step();
        idle();
        empty = 1'b0;
        data = 'x;
        for (int wait_cycles = 1; wait_cycles <= 6; wait_cycles++) begin
            if (rd_valid) begin
                data = rd_data;
                empty = underflow;
            end
            step();
        end
        expect_equal("meet_fifo_word: read in the write cycle underflows", 96'(empty), 96'd1);
        expect_equal("meet_fifo_word: read in the write cycle data", data, '0);

        // Read in the cycle of the macro's write edge
        macro_meetings = 0;
        put(1'b0);
        step();
        idle();
        read_one(1'b0, data, empty, latency);
        expect_equal("meet_fifo_word: read and write of one word at the macro", 96'(macro_meetings), 96'd1);
        expect_equal("meet_fifo_word: read at the write edge underflows", 96'(empty), 96'd1);
        expect_equal("meet_fifo_word: read at the write edge data", data, '0);

        // Read in the cycle after the macro's write edge
        put(1'b0);
        step();
        idle();
        step();
        read_one(1'b0, data, empty, latency);
        expect_equal("meet_fifo_word: read after the write edge underflows", 96'(empty), 96'd0);
        expect_equal("meet_fifo_word: read after the write edge data", data, pattern(2));
    endtask

    task automatic frame_case();
        logic [95:0] data;
        logic        empty;
        int          latency;
        restart();
        for (int i = 0; i < 60; i++) begin
            put(i == 40);
            step();
        end
        idle();
        for (int i = 0; i < 5; i++) begin
            read_one(1'b0, data, empty, latency);
            expect_equal("word before realignment", data, pattern(i));
        end
        read_one(1'b1, data, empty, latency);
        expect_equal("frame start word", data, pattern(40));
        read_one(1'b0, data, empty, latency);
        expect_equal("word after frame start", data, pattern(41));
        for (int i = 0; i < 20; i++) begin
            put(i == 5);
            step();
        end
        idle();
        step();
        read_one(1'b1, data, empty, latency);
        expect_equal("second frame start word", data, pattern(65));
        expect_equal("fill after realignment", 96'(fill), 96'd14);
    endtask

    task automatic overflow_case();
        int overflows;
        int underflows;
        int index;
        restart();
        overflows = 0;
        for (int i = 0; i < DEPTH + 1; i++) begin
            put(1'b0);
            step();
            overflows += overflow;
        end
        idle();
        step();
        overflows += overflow;
        expect_equal("overflow pulses", 96'(overflows), 96'd1);
        expect_equal("fill when full", 96'(fill), 96'(DEPTH));

        // A write in the cycle of a read still fits
        rd_req <= 1'b1;
        put(1'b0);
        step();
        idle();
        step();
        expect_equal("overflow with a read", 96'(overflow), 96'd0);
        expect_equal("fill after read and write", 96'(fill), 96'(DEPTH));

        // Drain: word 2048 was dropped, word 2049 went in after word 2047
        // The read in the cycle of the write returns word 0 first
        underflows = 0;
        index = 0;
        for (int i = 0; i < DEPTH + 4; i++) begin
            rd_req <= (i < DEPTH + 1);
            step();
            if (rd_valid) begin
                if (underflow) begin
                    underflows++;
                    expect_equal("underflow word", rd_data, '0);
                end else begin
                    expect_equal("drained word", rd_data, pattern(index == DEPTH ? DEPTH + 1 : index));
                    index++;
                end
            end
        end
        idle();
        expect_equal("underflow pulses", 96'(underflows), 96'd1);
        expect_equal("fill after underflow", 96'(fill), 96'hfff);
    endtask

    task automatic gating_case();
        logic [11:0] held_fill;
        restart();
        for (int i = 0; i < 10; i++) begin
            put(1'b0);
            step();
        end
        write_on <= 1'b0;
        step();
        held_fill = fill;
        for (int i = 0; i < 10; i++) begin
            put(1'b0);
            step();
        end
        expect_equal("fill with the write clock stopped", 96'(fill), 96'(held_fill));
        idle();
        write_on <= 1'b1;
        step();
        read_on <= 1'b0;
        step();
        for (int i = 0; i < 5; i++) begin
            step();
        end
        expect_equal("fill with the read clock stopped", 96'(fill), 96'(held_fill));
        read_on <= 1'b1;
        step();
    endtask

    // Random traffic against the model
    task automatic random_case(input int cycles, input int seed);
        int write_percent;
        int read_percent;
        int frame_words;
        int written_in_frame;
        logic frame_due;
        logic next_read_on;
        void'($urandom(seed));
        restart();
        next_read_on = 1'b1;
        checking = 1'b1;
        frame_words = 700;
        written_in_frame = 0;
        frame_due = 1'b0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle % 3000 == 0) begin
                write_percent = 10 + $urandom_range(0, 90);
                read_percent = $urandom_range(0, 100);
            end
            // Branches stop for about 50 cycles every 1000
            if ($urandom_range(0, 999) < (write_on ? 1 : 20)) begin
                write_on <= !write_on;
            end
            if ($urandom_range(0, 999) < (next_read_on ? 1 : 20)) begin
                next_read_on = !next_read_on;
                read_on <= next_read_on;
            end
            if ($urandom_range(0, 99) < write_percent) begin
                put(written_in_frame == 0);
                written_in_frame = (written_in_frame + 1) % frame_words;
            end else begin
                wr_valid <= 1'b0;
                wr_sof <= 1'b0;
            end

            // rd_req only while the read clock runs, as the sequencer keeps it
            if (next_read_on && $urandom_range(0, 99) < read_percent) begin
                rd_req <= 1'b1;
                if ($urandom_range(0, 999) == 0) begin
                    frame_due = 1'b1;
                end
                rd_frame_start <= frame_due;
                frame_due = 1'b0;
            end else begin
                rd_req <= 1'b0;
                rd_frame_start <= 1'b0;
            end
            step();
        end
        idle();
        write_on <= 1'b1;
        read_on <= 1'b1;
        repeat (6) step();
        checking = 1'b0;
    endtask

    initial begin
        errors = 0;
        checks = 0;
        seen_overflows = 0;
        seen_underflows = 0;
        seen_frame_reads = 0;
        seen_stopped_edges = 0;
        checking = 1'b0;
        rst_n = 1'b0;
        write_on = 1'b1;
        read_on = 1'b1;
        wr_valid = 1'b0;
        wr_data = '0;
        wr_sof = 1'b0;
        rd_req = 1'b0;
        rd_frame_start = 1'b0;
        word_count = 0;

        latency_case();
        readable_case();
        meet_fifo_word();
        frame_case();
        overflow_case();
        gating_case();
        random_case(40000, 1);
        random_case(40000, 7);

        $display("core_fifo_tb: random traffic had %0d overflows, %0d underflows, %0d frame-start reads, %0d edges with a branch stopped",
            seen_overflows, seen_underflows, seen_frame_reads, seen_stopped_edges);
        $display("core_fifo_tb: %0d checks, %0d errors", checks, errors);
        if (errors != 0) begin
            $error("core_fifo_tb FAILED");
        end else begin
            $display("core_fifo_tb PASSED");
        end
        $finish;
    end

endmodule
