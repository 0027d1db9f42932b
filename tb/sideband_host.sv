// Sideband requester with the read-response and IRQ checks
module sideband_host (
    input  logic        clk,
    input  logic        rst_n,
    output logic        sb_valid,
    input  logic        sb_ready,
    output logic        sb_write,
    output logic [11:0] sb_addr,
    output logic [31:0] sb_wdata,
    input  logic        sb_rvalid,
    input  logic [31:0] sb_rdata,
    input  logic        sb_irq
);

    localparam int REPORT_LIMIT = 12;
    localparam int RESPONSE_DELAY = 3;

    realtime half_period = 5.0;

    int errors = 0;
    int reports = 0;
    longint cycle = 0;
    longint due [$];
    logic [31:0] read_data [$];
    bit busy = 1'b0;
    bit armed = 1'b0;
    int reset_edges = 0;
    int ready_wait = 0;
    longint last_transfer = 0;
    longint burst_first = 0;
    int burst_waits = 0;

    // IRQ monitor
    int irq_rises = 0;
    realtime irq_rise_time = 0.0;
    logic irq_seen = 1'b0;

    initial begin
        sb_valid = 1'b0;
        sb_write = 1'b0;
        sb_addr = 12'd0;
        sb_wdata = 32'd0;
    end

    function automatic void fail(input string message);
        errors++;
        if (reports < REPORT_LIMIT) $display("BENCH FAIL sideband at %0t: %s", $time, message);
        reports++;
    endfunction

    always @(posedge clk) cycle <= cycle + 1;

    // Responses come exactly three edges after the transfer, in order
    always @(negedge clk) begin
        if (!rst_n) begin
            armed <= 1'b1;
            reset_edges <= reset_edges + 1;
            while (due.size() > 0) begin
                void'(due.pop_front());
                read_data.push_back(32'hXXXX_XXXX);
            end
            if (armed && reset_edges >= 1 && (sb_rvalid !== 1'b0 || sb_ready !== 1'b0 || sb_irq !== 1'b0 || sb_rdata !== 32'd0)) begin
                fail($sformatf("sideband outputs in core reset: sb_ready %b sb_rvalid %b sb_rdata %08h sb_irq %b",
                               sb_ready, sb_rvalid, sb_rdata, sb_irq));
            end
            irq_seen <= 1'b0;
        end else if (armed) begin
            reset_edges <= 0;
            if (sb_rvalid === 1'b1) begin
                if (due.size() == 0) begin
                    fail("read response without a read");
                end else if (due[0] != cycle) begin
                    fail($sformatf("read response %0d cycles after the transfer, expected %0d",
                                   cycle - due[0] + RESPONSE_DELAY, RESPONSE_DELAY));
                    void'(due.pop_front());
                    read_data.push_back(sb_rdata);
                end else begin
                    void'(due.pop_front());
                    read_data.push_back(sb_rdata);
                end
            end else begin
                if (sb_rvalid !== 1'b0) fail("sb_rvalid unknown");
                if (sb_rdata !== 32'd0) fail($sformatf("sb_rdata %08h while sb_rvalid is low", sb_rdata));
                if (due.size() > 0 && due[0] < cycle) begin
                    fail("read response missing");
                    void'(due.pop_front());
                    read_data.push_back(32'hDEAD_BEEF);
                end
            end
            if (sb_irq === 1'b1 && irq_seen !== 1'b1) begin
                irq_rises++;
                irq_rise_time = $realtime;
            end
            if (sb_irq !== 1'b0 && sb_irq !== 1'b1) fail("sb_irq unknown");
            irq_seen <= sb_irq;
        end
    end

    // One request, driven at a falling edge and held until a rising edge
    // with sb_ready high. Ready is sampled just before the rising edge.
    task automatic request(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(negedge clk);
        sb_valid = 1'b1;
        sb_write = write;
        sb_addr = address;
        sb_wdata = data;
        ready_wait = 0;
        forever begin
            #(half_period - 0.5);
            if (sb_ready === 1'b1 && rst_n === 1'b1) break;
            @(negedge clk);
            ready_wait++;
        end
        last_transfer = cycle + 1;
        if (!write) due.push_back(cycle + 1 + RESPONSE_DELAY);
        @(negedge clk);
        sb_valid = 1'b0;
        sb_write = 1'b0;
        sb_addr = 12'd0;
        sb_wdata = 32'd0;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        while (busy) @(negedge clk);
        busy = 1'b1;
        request(1'b1, address, data);
        busy = 1'b0;
    endtask

    // Writes in consecutive cycles, each held only while sb_ready is low
    task automatic write_burst(input logic [11:0] address [$], input logic [31:0] data [$]);
        while (busy) @(negedge clk);
        busy = 1'b1;
        burst_waits = 0;
        @(negedge clk);
        foreach (address[i]) begin
            sb_valid = 1'b1;
            sb_write = 1'b1;
            sb_addr = address[i];
            sb_wdata = data[i];
            ready_wait = 0;
            forever begin
                #(half_period - 0.5);
                if (sb_ready === 1'b1 && rst_n === 1'b1) break;
                @(negedge clk);
                ready_wait++;
            end
            burst_waits += ready_wait;
            last_transfer = cycle + 1;
            if (i == 0) burst_first = last_transfer;
            @(negedge clk);
        end
        sb_valid = 1'b0;
        sb_write = 1'b0;
        sb_addr = 12'd0;
        sb_wdata = 32'd0;
        busy = 1'b0;
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        while (busy) @(negedge clk);
        busy = 1'b1;
        read_data.delete();
        request(1'b0, address, 32'd0);
        while (read_data.size() == 0) @(negedge clk);
        data = read_data.pop_front();
        busy = 1'b0;
    endtask

endmodule
