// Pending shadowed writes of one packet input, the oldest in entry 0. A
// packet carries at most three writes and commits with its last, so three
// entries are enough, and a fourth write before a commit pushes one out.
module config_packet_list (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        push,
    input  logic [4:0]  push_index,
    input  logic [31:0] push_data,
    input  logic        clear,
    output logic [2:0]  entry_valid,
    output logic [4:0]  entry_index [3],
    output logic [31:0] entry_data [3]
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 3'b000;
        end else if (push) begin
            entry_valid <= {1'b1, entry_valid[2:1] & {2{!clear}}};
        end else if (clear) begin
            entry_valid <= 3'b000;
        end
    end

    // Entries clocked only on a push
    logic entry_clk;

    clock_gate u_gate_entries (
        .clk        (clk),
        .enable     (push),
        .test_enable(test_enable),
        .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        if (push) begin
            entry_index[0] <= entry_index[1];
            entry_index[1] <= entry_index[2];
            entry_index[2] <= push_index;
            entry_data[0] <= entry_data[1];
            entry_data[1] <= entry_data[2];
            entry_data[2] <= push_data;
        end
    end

endmodule
