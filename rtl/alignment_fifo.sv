// 2048-word alignment FIFO in four banks of three sram_512x32, one 96-bit
// word in and one out per core cycle. The write side records the pointer of
// every sof word, and a read that comes with rd_frame_start restarts reading
// there. Both clocks are gated copies of core_clk, so the pointers are used
// across the two sides without synchronizers.
module alignment_fifo (
    input  logic        write_clk,
    input  logic        read_clk,
    input  logic        rst_n,
    input  logic        wr_valid,
    input  logic [95:0] wr_data,
    input  logic        wr_sof,
    input  logic        rd_req,
    input  logic        rd_frame_start,
    output logic        rd_valid,
    output logic [95:0] rd_data,
    output logic        overflow,
    output logic        underflow,
    output logic [11:0] fill
);

    localparam int BANKS = 4;
    localparam int SLICES = 3;
    localparam logic [11:0] DEPTH = 12'h800;

    // Pointers
    logic [11:0] write_ptr;
    logic [11:0] written_ptr;
    logic [11:0] frame_ptr;
    logic [11:0] read_ptr;
    logic [11:0] read_ptr_next;
    logic [11:0] read_ptr_step;
    logic [11:0] frame_ptr_step;

    // Write side
    logic        full;
    logic        full_now;
    logic        full_after_step;
    logic        full_after_frame;
    logic        write_accept;

    // Read pipeline
    logic        frame_readable;
    logic        sequence_readable;
    logic [11:0] frame_level;
    logic [11:0] sequence_level;
    logic        stage1_valid;
    logic        stage1_empty;
    logic [1:0]  stage1_bank;
    logic        stage2_valid;
    logic        stage2_empty;
    logic [1:0]  stage2_bank;

    logic [SLICES*32-1:0] bank_data [BANKS];
    logic [95:0]          selected_data;

    assign read_ptr_step = read_ptr + 12'd1;
    assign frame_ptr_step = frame_ptr + 12'd1;

    always_comb begin
        read_ptr_next = read_ptr;
        if (rd_req) begin
            read_ptr_next = rd_frame_start ? frame_ptr_step : read_ptr_step;
        end
    end

    // Full check after this cycle's read
    // The read of this cycle is counted before the write, as a read and a
    // write of one address in one cycle are a cycle apart at the macro. The
    // three comparisons are formed from registers so that only the select
    // waits for rd_req, which comes from the far side of the array.
    assign full_now = (write_ptr == (read_ptr ^ DEPTH));
    assign full_after_step = (write_ptr == (read_ptr_step ^ DEPTH));
    assign full_after_frame = (write_ptr == (frame_ptr_step ^ DEPTH));

    always_comb begin
        full = full_now;
        if (rd_req) begin
            full = rd_frame_start ? full_after_frame : full_after_step;
        end
    end

    assign write_accept = wr_valid && !full;

    // Write pointers and frame record
    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            written_ptr <= '0;
            frame_ptr <= '0;
            overflow <= 1'b0;
        end else begin
            if (write_accept) begin
                write_ptr <= write_ptr + 12'd1;
            end
            if (write_accept && wr_sof) begin
                frame_ptr <= write_ptr;
            end
            written_ptr <= write_ptr;
            overflow <= wr_valid && full;
        end
    end

    // Readable levels
    // written_ptr follows write_ptr by the write register stage, so it counts
    // the words whose macro write edge has passed.
    assign sequence_level = written_ptr - read_ptr;
    assign frame_level = written_ptr - frame_ptr;
    assign sequence_readable = (sequence_level != '0)
        && (!sequence_level[11] || sequence_level == DEPTH);
    assign frame_readable = (frame_level != '0)
        && (!frame_level[11] || frame_level == DEPTH);

    // Read pointer and pipeline
    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
            stage1_valid <= 1'b0;
            stage1_empty <= 1'b0;
            stage1_bank <= '0;
            stage2_valid <= 1'b0;
            stage2_empty <= 1'b0;
            stage2_bank <= '0;
            rd_valid <= 1'b0;
            underflow <= 1'b0;
        end else begin
            read_ptr <= read_ptr_next;
            stage1_valid <= rd_req;
            if (rd_req) begin
                stage1_empty <= rd_frame_start ? !frame_readable : !sequence_readable;
                stage1_bank <= rd_frame_start ? frame_ptr[10:9] : read_ptr[10:9];
            end
            stage2_valid <= stage1_valid;
            stage2_empty <= stage1_empty;
            stage2_bank <= stage1_bank;
            rd_valid <= stage2_valid;
            underflow <= stage2_valid && stage2_empty;
        end
    end

    // Banks
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

            logic        write_enable_q;
            logic [8:0]  write_addr_q;
            logic [31:0] write_data_q;
            logic        read_select_q;
            logic [8:0]  read_addr_q;
            logic        read_issued_q;
            logic [31:0] capture_q;
            logic        read_enable;
            logic [8:0]  read_addr;
            logic [31:0] read_data;

            // Write registers beside port 0
            always_ff @(posedge write_clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_enable_q <= 1'b0;
                end else begin
                    write_enable_q <= write_accept && (write_ptr[10:9] == 2'(bank));
                end
            end

            always_ff @(posedge write_clk) begin
                if (wr_valid && (write_ptr[10:9] == 2'(bank))) begin
                    write_addr_q <= write_ptr[8:0];
                    write_data_q <= wr_data[32*slice +: 32];
                end
            end

            // Read address registers beside port 1
            // They copy the read pointer and so hold the next sequential
            // address. A frame-start read takes the recorded pointer through
            // the local select instead, so the macro still samples in the
            // cycle of rd_req.
            always_ff @(posedge read_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_select_q <= (bank == 0) ? 1'b1 : 1'b0;
                    read_addr_q <= '0;
                    read_issued_q <= 1'b0;
                end else begin
                    read_select_q <= (read_ptr_next[10:9] == 2'(bank));
                    read_addr_q <= read_ptr_next[8:0];
                    read_issued_q <= read_enable;
                end
            end

            assign read_enable = rd_req
                && (rd_frame_start ? (frame_ptr[10:9] == 2'(bank)) : read_select_q);
            assign read_addr = rd_frame_start ? frame_ptr[8:0] : read_addr_q;

            sram_512x32 u_sram (
                .write_clk   (write_clk),
                .write_enable(write_enable_q),
                .write_addr  (write_addr_q),
                .write_data  (write_data_q),
                .read_clk    (read_clk),
                .read_enable (read_enable),
                .read_addr   (read_addr),
                .read_data   (read_data)
            );

            // Capture registers beside the read data
            always_ff @(posedge read_clk) begin
                if (read_issued_q) begin
                    capture_q <= read_data;
                end
            end

            assign bank_data[bank][32*slice +: 32] = capture_q;

        end
    end

    // Bank select and output register
    always_comb begin
        selected_data = bank_data[stage2_bank];
        if (stage2_empty) begin
            selected_data = '0;
        end
    end

    always_ff @(posedge read_clk) begin
        if (stage2_valid) begin
            rd_data <= selected_data;
        end
    end

    assign fill = write_ptr - read_ptr;

endmodule
