// Sideband register port. Every pin goes to or comes from a flop beside it,
// and a request reaches the registers in the cycle after the edge that
// accepted it. Writes that the registers refuse (shadowed writes behind a
// pending commit) wait in a two-entry queue, while reads pass them. The queue
// entries and the read data are clocked only in the cycles that load them.
module sideband_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Pins
    input  logic        sb_valid,
    output logic        sb_ready,
    input  logic        sb_write,
    input  logic [11:0] sb_addr,
    input  logic [31:0] sb_wdata,
    output logic        sb_rvalid,
    output logic [31:0] sb_rdata,
    output logic        sb_irq,

    // Registers
    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        resp_valid,
    input  logic [31:0] resp_rdata,
    input  logic        irq
);

    // Input port registers
    logic        pin_valid;
    logic        pin_ready;
    logic        pin_write;
    logic [11:0] pin_addr;
    logic [31:0] pin_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= sb_valid;
            pin_ready <= sb_ready;
        end
    end

    always_ff @(posedge clk) begin
        pin_write <= sb_write;
        pin_addr <= sb_addr;
        pin_wdata <= sb_wdata;
    end

    // Accepted request
    logic accepted;
    logic accepted_read;
    logic accepted_write;

    assign accepted = pin_valid && pin_ready;
    assign accepted_read = accepted && !pin_write;
    assign accepted_write = accepted && pin_write;

    // Queue of refused writes. An accepted write is always captured at the
    // write pointer, which is free whenever a request can be accepted, so
    // only the pointers wait for req_ready.
    logic        queue_write_pointer;
    logic        queue_read_pointer;
    logic [1:0]  queue_count;
    logic [1:0]  queue_count_next;
    logic [11:0] queue_addr [2];
    logic [31:0] queue_wdata [2];
    logic        queue_pop;
    logic        queue_push;
    logic        present_queue;
    logic        present_pin;

    // A read goes first so that its answer keeps its fixed latency. A write
    // goes behind any queued write, and into the queue when it is refused.
    assign present_pin = accepted_read || (accepted_write && (queue_count == 2'd0));
    assign present_queue = !accepted_read && (queue_count != 2'd0);
    assign queue_pop = present_queue && req_ready;
    assign queue_push = accepted_write && ((queue_count != 2'd0) || !req_ready);
    assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

    assign req_valid = present_pin || present_queue;
    assign req_write = present_queue || pin_write;
    assign req_addr = present_queue ? queue_addr[queue_read_pointer] : pin_addr;
    assign req_wdata = present_queue ? queue_wdata[queue_read_pointer] : pin_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_write_pointer <= 1'b0;
            queue_read_pointer <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            queue_write_pointer <= queue_write_pointer ^ queue_push;
            queue_read_pointer <= queue_read_pointer ^ queue_pop;
        end
    end

    logic queue_clk;

    clock_gate u_gate_queue (
        .clk        (clk),
        .enable     (accepted_write),
        .test_enable(scan_mode),
        .gclk       (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (accepted_write) begin
            queue_addr[queue_write_pointer] <= pin_addr;
            queue_wdata[queue_write_pointer] <= pin_wdata;
        end
    end

    // Output port registers. Ready stays low while a write waits, which also
    // leaves room for the one request that can arrive as it falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_ready <= 1'b0;
            sb_rvalid <= 1'b0;
            sb_irq <= 1'b0;
        end else begin
            sb_ready <= (queue_count_next == 2'd0);
            sb_rvalid <= resp_valid;
            sb_irq <= irq;
        end
    end

    // The read data falls back to 0 in the cycle after a response, so its
    // gate stays open while sb_rvalid is high. It also opens in reset, for a
    // simulator that starts with the reset already low.
    logic rdata_clk;

    clock_gate u_gate_rdata (
        .clk        (clk),
        .enable     (resp_valid || sb_rvalid || !rst_n),
        .test_enable(scan_mode),
        .gclk       (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_rdata <= 32'h0000_0000;
        end else begin
            sb_rdata <= resp_valid ? resp_rdata : 32'h0000_0000;
        end
    end

endmodule
