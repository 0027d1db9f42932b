// Words taken from the link FIFO, held for the transfer units. One word in
// and up to two out per clock. Entries alternate between two banks, so the
// two oldest words always sit in different banks and each bank needs one
// read port.
module edp_link_buffer #(
    parameter int LIMIT = 21,
    parameter int WIDTH = 100
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             push,
    input  logic [WIDTH-1:0] push_word,
    input  logic [1:0]       pop_count,
    output logic [WIDTH-1:0] head_word,
    output logic [WIDTH-1:0] next_word,
    output logic [4:0]       held_words,
    output logic             full
);

    // One spare entry keeps the count of entries even
    localparam int BANK_WORDS = (LIMIT + 2) / 2;
    localparam logic [3:0] BANK_LAST = 4'(BANK_WORDS - 1);

    logic [WIDTH-1:0] even_storage [BANK_WORDS];
    logic [WIDTH-1:0] odd_storage [BANK_WORDS];
    logic [WIDTH-1:0] even_word;
    logic [WIDTH-1:0] odd_word;
    logic             write_odd;
    logic [3:0]       write_index;
    logic             read_odd;
    logic [3:0]       read_index;
    logic [3:0]       read_index_next;
    logic [3:0]       even_index;

    function automatic logic [3:0] wrap_increment(input logic [3:0] index);
        wrap_increment = (index == BANK_LAST) ? 4'd0 : index + 4'd1;
    endfunction

    assign read_index_next = wrap_increment(read_index);
    assign full = (held_words == 5'(LIMIT));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_odd <= 1'b0;
            write_index <= 4'd0;
            read_odd <= 1'b0;
            read_index <= 4'd0;
            held_words <= 5'd0;
        end else if (clear) begin
            write_odd <= 1'b0;
            write_index <= 4'd0;
            read_odd <= 1'b0;
            read_index <= 4'd0;
            held_words <= 5'd0;
        end else begin
            if (push) begin
                write_odd <= !write_odd;
                if (write_odd) begin
                    write_index <= wrap_increment(write_index);
                end
            end
            case (pop_count)
                2'd1: begin
                    read_odd <= !read_odd;
                    if (read_odd) begin
                        read_index <= read_index_next;
                    end
                end
                2'd2: begin
                    read_index <= read_index_next;
                end
                default: begin
                end
            endcase
            held_words <= held_words + {4'd0, push} - {3'd0, pop_count};
        end
    end

    always_ff @(posedge clk) begin
        if (push && !write_odd) begin
            even_storage[write_index] <= push_word;
        end
        if (push && write_odd) begin
            odd_storage[write_index] <= push_word;
        end
    end

    // The even word of the two follows the odd one when the head is odd
    assign even_index = read_odd ? read_index_next : read_index;

    always_comb begin
        even_word = even_storage[0];
        odd_word = odd_storage[0];
        for (int i = 1; i < BANK_WORDS; i++) begin
            if (even_index == 4'(i)) begin
                even_word = even_storage[i];
            end
            if (read_index == 4'(i)) begin
                odd_word = odd_storage[i];
            end
        end
    end

    assign head_word = read_odd ? odd_word : even_word;
    assign next_word = read_odd ? even_word : odd_word;

endmodule
