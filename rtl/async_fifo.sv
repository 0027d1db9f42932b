// Asynchronous FIFO with Gray pointers and three-flop pointer synchronizers.
// Each side clears on its own reset and on the far side's reset, which it
// synchronizes on its ungated clock, so a reset of either domain alone
// empties the FIFO on both sides even while a side's own clock is stopped.
// With STORAGE_GATE set the storage is clocked only in the cycles that push.
module async_fifo #(
    parameter int WIDTH = 8,
    parameter int ADDR_BITS = 3,
    parameter bit STORAGE_GATE = 1'b0
) (
    input  logic             test_enable,
    input  logic             wr_clk,
    input  logic             wr_ungated_clk,
    input  logic             wr_rst_n,
    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_ready,
    input  logic             rd_clk,
    input  logic             rd_ungated_clk,
    input  logic             rd_rst_n,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data,
    input  logic             rd_ready
);

    localparam int DEPTH = 1 << ADDR_BITS;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [ADDR_BITS:0] wr_bin;
    logic [ADDR_BITS:0] wr_bin_next;
    logic [ADDR_BITS:0] wr_gray;
    logic [ADDR_BITS:0] wr_gray_next;
    logic [ADDR_BITS:0] wr_rd_gray_meta;
    logic [ADDR_BITS:0] wr_rd_gray;
    logic               wr_far_in_reset;
    logic               wr_clear_n;
    logic               wr_full;
    logic               wr_push;

    logic [ADDR_BITS:0] rd_bin;
    logic [ADDR_BITS:0] rd_bin_next;
    logic [ADDR_BITS:0] rd_gray;
    logic [ADDR_BITS:0] rd_gray_next;
    logic [ADDR_BITS:0] rd_wr_gray_meta;
    logic [ADDR_BITS:0] rd_wr_gray;
    logic               rd_far_in_reset;
    logic               rd_clear_n;
    logic               rd_empty;
    logic               rd_pop;

    // Write side clear
    // The far reset reaches the write side's flops through their reset pins,
    // because wr_clk may be a gated branch that is stopped for the whole far
    // reset. In scan mode only the own reset pin drives them.
    far_reset_sync u_wr_far (
        .clk         (wr_ungated_clk),
        .rst_n       (wr_rst_n),
        .far_rst_n   (rd_rst_n),
        .far_in_reset(wr_far_in_reset)
    );

    assign wr_clear_n = test_enable ? wr_rst_n : (wr_rst_n & ~wr_far_in_reset);

    // Write side
    sync_cell #(
        .WIDTH(ADDR_BITS + 1)
    ) u_wr_sync (
        .clk  (wr_clk),
        .rst_n(wr_clear_n),
        .d    (rd_gray),
        .q    (wr_rd_gray_meta)
    );

    assign wr_full = (wr_gray == {~wr_rd_gray[ADDR_BITS:ADDR_BITS-1], wr_rd_gray[ADDR_BITS-2:0]});
    assign wr_ready = ~wr_full & ~wr_far_in_reset;
    assign wr_push = wr_valid & wr_ready;
    assign wr_bin_next = wr_bin + 1'b1;
    assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

    always_ff @(posedge wr_clk or negedge wr_clear_n) begin
        if (!wr_clear_n) begin
            wr_bin <= '0;
            wr_gray <= '0;
            wr_rd_gray <= '0;
        end else begin
            wr_rd_gray <= wr_rd_gray_meta;
            if (wr_push) begin
                wr_bin <= wr_bin_next;
                wr_gray <= wr_gray_next;
            end
        end
    end

    // Storage clock
    logic storage_clk;

    if (STORAGE_GATE) begin : g_storage_gate
        clock_gate u_gate_storage (
            .clk        (wr_clk),
            .enable     (wr_push),
            .test_enable(test_enable),
            .gclk       (storage_clk)
        );
    end else begin : g_storage_clock
        assign storage_clk = wr_clk;
    end

    always_ff @(posedge storage_clk) begin
        if (wr_push) begin
            storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // Read side clear
    far_reset_sync u_rd_far (
        .clk         (rd_ungated_clk),
        .rst_n       (rd_rst_n),
        .far_rst_n   (wr_rst_n),
        .far_in_reset(rd_far_in_reset)
    );

    assign rd_clear_n = test_enable ? rd_rst_n : (rd_rst_n & ~rd_far_in_reset);

    // Read side
    sync_cell #(
        .WIDTH(ADDR_BITS + 1)
    ) u_rd_sync (
        .clk  (rd_clk),
        .rst_n(rd_clear_n),
        .d    (wr_gray),
        .q    (rd_wr_gray_meta)
    );

    assign rd_empty = (rd_gray == rd_wr_gray);
    assign rd_valid = ~rd_empty & ~rd_far_in_reset;
    assign rd_pop = rd_valid & rd_ready;
    assign rd_bin_next = rd_bin + 1'b1;
    assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
    assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

    always_ff @(posedge rd_clk or negedge rd_clear_n) begin
        if (!rd_clear_n) begin
            rd_bin <= '0;
            rd_gray <= '0;
            rd_wr_gray <= '0;
        end else begin
            rd_wr_gray <= rd_wr_gray_meta;
            if (rd_pop) begin
                rd_bin <= rd_bin_next;
                rd_gray <= rd_gray_next;
            end
        end
    end

endmodule
