# Holds sb_ready low for one more cycle after a core reset
/^    \/\/ Output port registers\. Ready stays low/i\
    logic ready_started;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) ready_started <= 1'b0;\
        else ready_started <= 1'b1;\
    end\

s/^            sb_ready <= (queue_count_next == 2'd0);$/            sb_ready <= (queue_count_next == 2'd0) \&\& ready_started;/
