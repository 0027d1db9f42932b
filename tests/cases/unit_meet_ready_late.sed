# sb_ready rises a cycle later after the reset
s/sb_ready <= (queue_count_next == 2'd0);/sb_ready <= (queue_count_next == 2'd0) \&\& out_of_reset;/
/^    \/\/ Output port registers/i\
    logic out_of_reset;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            out_of_reset <= 1'b0;\
        end else begin\
            out_of_reset <= 1'b1;\
        end\
    end\

