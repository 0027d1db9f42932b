// eDP transmitter, four lanes of four 8b/10b symbols per link clock. Every
// register but the packet-sent pulse runs on the gated transmit clock, which
// passes one more edge after the mode goes off. At that edge the port
// registers load zeros, so the lanes stay at zero while the clock stands
// still, and the run tag keeps anything left in the stopped pipeline from
// being sent when the link comes back.
module edp_tx (
    input  logic         clk,
    input  logic         tx_clk,
    input  logic         rst_n,
    input  logic [2:0]   link_mode,
    input  logic [191:0] msa,
    input  logic         lf_valid,
    input  logic [99:0]  lf_word,
    output logic         lf_ready,
    output logic [39:0]  lane0_data,
    output logic [39:0]  lane1_data,
    output logic [39:0]  lane2_data,
    output logic [39:0]  lane3_data,
    output logic         tx_enable,
    output logic         sdp_sent
);

    // Run tag, advanced each time the link leaves off
    logic       link_on;
    logic [1:0] run_tag_last;
    logic [1:0] run_tag;

    assign run_tag = (link_mode != 3'd0 && !link_on) ? run_tag_last + 2'd1 : run_tag_last;

    always_ff @(posedge tx_clk or negedge rst_n) begin
        if (!rst_n) begin
            link_on <= 1'b0;
            run_tag_last <= 2'd0;
        end else begin
            link_on <= (link_mode != 3'd0);
            run_tag_last <= run_tag;
        end
    end

    // Link FIFO read side
    logic         framer_current;
    logic [1:0]   framer_tag;
    logic         store_enable;
    logic         store_any;
    logic         store_word;
    logic         push;
    logic         lf_sof;
    logic         buffer_full;
    logic         buffer_clear;
    logic [1:0]   pop_count;
    logic [99:0]  head_word;
    logic [99:0]  next_word;
    logic [4:0]   held_words;

    // A word is stored only once the framer has run in this link run, which
    // shows that its clock is on. Every other word is read and dropped.
    assign framer_current = (framer_tag == run_tag) && (link_mode != 3'd0);
    assign lf_sof = lf_word[96] && !lf_word[99];
    assign store_word = framer_current && store_enable && (store_any || lf_sof);
    assign lf_ready = !store_word || !buffer_full;
    assign push = lf_valid && store_word && !buffer_full;

    // The buffer holds one full transfer unit, 21 words or 63 symbols a lane,
    // which also limits what a unit can carry
    edp_link_buffer #(
        .LIMIT(21),
        .WIDTH(100)
    ) u_buffer (
        .clk       (tx_clk),
        .rst_n     (rst_n),
        .clear     (buffer_clear),
        .push      (push),
        .push_word (lf_word),
        .pop_count (pop_count),
        .head_word (head_word),
        .next_word (next_word),
        .held_words(held_words),
        .full      (buffer_full)
    );

    // Framer and scrambler
    logic                 scrambler_hold;
    logic                 scrambler_restart;
    logic                 plan_valid;
    logic [1:0]           plan_tag;
    logic                 plan_packet_end;
    logic [3:0]           plan_scramble;
    logic [3:0][3:0][8:0] plan_symbol;
    logic [3:0][7:0]      key;

    edp_framer u_framer (
        .clk              (tx_clk),
        .rst_n            (rst_n),
        .run_tag          (run_tag),
        .link_mode        (link_mode),
        .msa              (msa),
        .head_word        (head_word),
        .next_word        (next_word),
        .held_words       (held_words),
        .sof_stored       (push && lf_sof),
        .framer_tag       (framer_tag),
        .buffer_clear     (buffer_clear),
        .pop_count        (pop_count),
        .store_enable     (store_enable),
        .store_any        (store_any),
        .scrambler_hold   (scrambler_hold),
        .scrambler_restart(scrambler_restart),
        .plan_valid       (plan_valid),
        .plan_tag         (plan_tag),
        .plan_packet_end  (plan_packet_end),
        .plan_scramble    (plan_scramble),
        .plan_symbol      (plan_symbol)
    );

    edp_scrambler u_scrambler (
        .clk    (tx_clk),
        .rst_n  (rst_n),
        .hold   (scrambler_hold),
        .restart(scrambler_restart),
        .key    (key)
    );

    // 8b/10b
    logic                 code_valid;
    logic [1:0]           code_tag;
    logic                 code_packet_end;
    logic [3:0][3:0][9:0] code_negative;
    logic [3:0][3:0][9:0] code_positive;
    logic [3:0][3:0]      code_flip;

    edp_encoder_8b10b u_encoder (
        .clk            (tx_clk),
        .rst_n          (rst_n),
        .plan_valid     (plan_valid),
        .plan_tag       (plan_tag),
        .plan_packet_end(plan_packet_end),
        .plan_scramble  (plan_scramble),
        .key            (key),
        .plan_symbol    (plan_symbol),
        .code_valid     (code_valid),
        .code_tag       (code_tag),
        .code_packet_end(code_packet_end),
        .code_negative  (code_negative),
        .code_positive  (code_positive),
        .code_flip      (code_flip)
    );

    // Running disparity of what was sent, chained through the four symbols
    logic                 send;
    logic [3:0]           disparity;
    logic [3:0]           disparity_next;
    logic [3:0][39:0]     lane_next;

    assign send = (link_mode != 3'd0) && code_valid && (code_tag == run_tag);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic positive;
            positive = disparity[lane];
            for (int position = 0; position < 4; position++) begin
                lane_next[lane][10*position +: 10] = positive ? code_positive[lane][position] : code_negative[lane][position];
                positive = positive ^ code_flip[lane][position];
            end
            disparity_next[lane] = positive;
        end
    end

    // Port registers
    logic [3:0][39:0] lane_data;
    logic             packet_sent;

    always_ff @(posedge tx_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_data <= '0;
            tx_enable <= 1'b0;
            disparity <= 4'd0;
        end else begin
            lane_data <= send ? lane_next : '0;
            tx_enable <= send;
            if (send) begin
                disparity <= disparity_next;
            end
        end
    end

    // The packet-sent pulse keeps the link clock, because it must fall
    // again even if the mode goes off right after the packet, and its
    // crossing toggles at every edge that it is high.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_sent <= 1'b0;
            sdp_sent <= 1'b0;
        end else begin
            packet_sent <= send && code_packet_end;
            sdp_sent <= packet_sent;
        end
    end

    assign lane0_data = lane_data[0];
    assign lane1_data = lane_data[1];
    assign lane2_data = lane_data[2];
    assign lane3_data = lane_data[3];

endmodule
