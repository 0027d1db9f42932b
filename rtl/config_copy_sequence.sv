// Steps through the committed writers at a vertical-blank start, the
// earliest commit first, so that a later commit overwrites an earlier one.
// The sideband takes 21 steps (one per shadowed register), a packet input
// three (one per list entry), 27 cycles in all.
module config_copy_sequence (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic [2:0] committed,
    input  logic       input0_after_sideband,
    input  logic       input1_after_sideband,
    input  logic       input1_after_input0,
    output logic       copying,
    output logic       last,
    output logic [2:0] copy_set,
    output logic [1:0] writer,
    output logic [4:0] step
);

    localparam logic [1:0] WRITER_SIDEBAND = 2'd0;
    localparam logic [1:0] WRITER_INPUT0   = 2'd1;
    localparam logic [1:0] WRITER_INPUT1   = 2'd2;

    // Place of each writer in commit order, input 1 taking the place left
    logic [1:0] sideband_place;
    logic [1:0] input0_place;
    logic [1:0] order_writer [3];

    assign sideband_place = {1'b0, !input0_after_sideband} + {1'b0, !input1_after_sideband};
    assign input0_place = {1'b0, input0_after_sideband} + {1'b0, !input1_after_input0};

    for (genvar k = 0; k < 3; k++) begin : g_order
        assign order_writer[k] = (sideband_place == 2'(k)) ? WRITER_SIDEBAND
                               : (input0_place == 2'(k)) ? WRITER_INPUT0
                               : WRITER_INPUT1;
    end

    // Slots and steps
    logic [1:0] slot;
    logic [1:0] slot_writer [3];
    logic       slot_end;

    assign writer = (slot == 2'd0) ? slot_writer[0]
                  : (slot == 2'd1) ? slot_writer[1]
                  : slot_writer[2];
    assign slot_end = (writer == WRITER_SIDEBAND) ? (step == 5'd20) : (step == 5'd2);
    assign last = copying && slot_end && (slot == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copying <= 1'b0;
            copy_set <= 3'b000;
            slot <= 2'd0;
            step <= 5'd0;
        end else if (!copying) begin
            if (start && (committed != 3'b000)) begin
                copying <= 1'b1;
                copy_set <= committed;
                slot <= 2'd0;
                step <= 5'd0;
            end
        end else if (slot_end) begin
            step <= 5'd0;
            if (slot == 2'd2) begin
                copying <= 1'b0;
            end else begin
                slot <= slot + 2'd1;
            end
        end else begin
            step <= step + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start && !copying) begin
            slot_writer <= order_writer;
        end
    end

endmodule
