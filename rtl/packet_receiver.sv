// Data-island packet receiver. An island's first packet starts where channel 0
// bit 3 is low and further packets follow every 32 characters up to the
// trailing guard band. Each packet is taken as eight chunks of four
// characters, and the BCH parities and checksum are formed chunk by chunk, so
// the verdict is ready before the next packet's chunks overwrite the payload
// that the AVI and configuration decoders read.
// The island window, the chunk register, the packet state and the write slots
// each have a local clock gate that opens only in a clock that loads them.
module packet_receiver (
    input  logic        clk,
    input  logic        gate_clk,
    input  logic        gate_enable,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic [3:0]  island_valid,
    input  logic [3:0]  island_ok,
    input  logic [3:0]  island_guard,
    input  logic [47:0] island_data,

    output logic [1:0]  avi_format,
    output logic        cfg_valid,
    output logic [44:0] cfg_word,
    input  logic        cfg_ready,
    output logic        packet_error
);

    function automatic logic [7:0] bch_step(input logic [7:0] state, input logic data_bit);
        bch_step = (state >> 1) ^ ((state[0] ^ data_bit) ? 8'h83 : 8'h00);
    endfunction

    logic [3:0]  prev_valid;
    logic [3:0]  prev_ok;
    logic [47:0] prev_data;

    logic [7:0]  window_valid;
    logic [7:0]  window_ok;
    logic [95:0] window_data;

    logic [3:0]  start_candidate;
    logic [1:0]  start_lane;

    logic        active;
    logic [2:0]  chunk;
    logic [1:0]  offset;

    logic [3:0]  char_valid;
    logic [3:0]  char_ok;
    logic [3:0]  header_bits;
    logic [7:0]  sub_byte [4];
    logic        chunk_present;
    logic        abort;

    logic        taken;
    logic [2:0]  taken_index;
    logic        taken_ok;
    logic [3:0]  taken_header;
    logic [7:0]  taken_sub [4];
    logic        last_chunk;

    logic [23:0] header;
    logic [7:0]  header_bch;
    logic [7:0]  header_bch_next;
    logic        header_parity_low_ok;
    logic [7:0]  sub_bch [4];
    logic [7:0]  sub_bch_next [4];
    logic [7:0]  checksum;
    logic [7:0]  checksum_next;
    logic [7:0]  header_sum;
    logic        format_bad;
    // Indexed by payload byte number; PB0 is the checksum and is not kept
    logic [7:0]  payload [23];

    logic        header_ok;
    logic        sub_ok;
    logic [7:0]  checksum_total;
    logic        infoframe;
    logic        is_avi;
    logic        is_config;
    logic        count_ok;
    logic        packet_good;

    logic        verdict_bad;
    logic        verdict_avi;
    logic        verdict_config;
    logic        abort_seen;

    logic [44:0] slot [3];
    logic [1:0]  pending_count;
    logic        pending_free;
    logic        load;
    logic        drop;
    logic        handshake;
    logic [1:0]  error_events;

    logic        window_clk;
    logic        chunk_clk;
    logic        packet_clk;
    logic        slot_clk;
    logic        chunk_load;
    logic        slot_load;

    // Window over the previous and the current group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_valid <= '0;
            prev_ok <= '0;
        end else begin
            prev_valid <= island_valid;
            prev_ok <= island_ok;
        end
    end

    clock_gate u_gate_window (
        .clk        (gate_clk),
        .enable     ((|island_valid) & gate_enable),
        .test_enable(scan_mode),
        .gclk       (window_clk)
    );

    always_ff @(posedge window_clk) begin
        prev_data <= island_data;
    end

    assign window_valid = {island_valid, prev_valid};
    assign window_ok = {island_ok, prev_ok};
    assign window_data = {island_data, prev_data};

    // Packet start
    // Only guard band characters are kept out. A first character that is
    // not TERC4 on some channel still starts the packet, which the verdict
    // then drops and counts.
    for (genvar lane = 0; lane < 4; lane++) begin : g_start
        assign start_candidate[lane] = island_valid[lane] & ~island_guard[lane] & ~island_data[12*lane + 3];
    end

    always_comb begin
        start_lane = 2'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (start_candidate[lane]) begin
                start_lane = 2'(lane);
            end
        end
    end

    // Chunk extraction
    for (genvar index = 0; index < 4; index++) begin : g_char
        logic [2:0] position;
        logic       first_flag;

        assign position = {1'b0, offset} + 3'(index);
        assign char_valid[index] = window_valid[position];
        assign header_bits[index] = window_data[12*position + 2];
        assign first_flag = window_data[12*position + 3];

        // Channel 0 bit 3 is high after the first character of a packet.
        // Sources differ on the first character of the second and later
        // packets of an island, so either value is taken there.
        if (index == 0) begin : g_first
            assign char_ok[index] = window_ok[position] & (first_flag | (chunk == 3'd0));
        end else begin : g_rest
            assign char_ok[index] = window_ok[position] & first_flag;
        end
    end

    for (genvar sub = 0; sub < 4; sub++) begin : g_sub_byte
        for (genvar index = 0; index < 4; index++) begin : g_pair
            assign sub_byte[sub][2*index] = window_data[12*({1'b0, offset} + 3'(index)) + 4 + sub];
            assign sub_byte[sub][2*index+1] = window_data[12*({1'b0, offset} + 3'(index)) + 8 + sub];
        end
    end

    assign chunk_present = &char_valid;
    assign abort = active & ~chunk_present;

    // Packet framing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            chunk <= 3'd0;
            offset <= 2'd0;
        end else if (!active) begin
            if (|start_candidate) begin
                active <= 1'b1;
                chunk <= 3'd0;
                offset <= start_lane;
            end
        end else if (abort) begin
            active <= 1'b0;
        end else if (chunk == 3'd7) begin
            active <= island_valid[offset] & ~island_guard[offset];
            chunk <= 3'd0;
        end else begin
            chunk <= chunk + 3'd1;
        end
    end

    // Chunk register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            taken_index <= 3'd0;
        end else begin
            taken <= chunk_load;
            taken_index <= chunk;
        end
    end

    assign chunk_load = active & chunk_present;

    clock_gate u_gate_chunk (
        .clk        (gate_clk),
        .enable     (chunk_load & gate_enable),
        .test_enable(scan_mode),
        .gclk       (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
        taken_ok <= &char_ok;
        taken_header <= header_bits;
        for (int sub = 0; sub < 4; sub++) begin
            taken_sub[sub] <= sub_byte[sub];
        end
    end

    // Running parities and checksum
    always_comb begin
        header_bch_next = (taken_index == 3'd0) ? 8'd0 : header_bch;
        for (int index = 0; index < 4; index++) begin
            header_bch_next = bch_step(header_bch_next, taken_header[index]);
        end
    end

    for (genvar sub = 0; sub < 4; sub++) begin : g_sub_bch
        always_comb begin
            sub_bch_next[sub] = (taken_index == 3'd0) ? 8'd0 : sub_bch[sub];
            for (int index = 0; index < 8; index++) begin
                sub_bch_next[sub] = bch_step(sub_bch_next[sub], taken_sub[sub][index]);
            end
        end
    end

    assign checksum_next = ((taken_index == 3'd0) ? 8'd0 : checksum) + taken_sub[0] + taken_sub[1] + taken_sub[2] + taken_sub[3];

    clock_gate u_gate_packet (
        .clk        (gate_clk),
        .enable     (taken & gate_enable),
        .test_enable(scan_mode),
        .gclk       (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
        format_bad <= ((taken_index == 3'd0) ? 1'b0 : format_bad) | ~taken_ok;

        if (taken_index < 3'd6) begin
            for (int nibble = 0; nibble < 6; nibble++) begin
                if (taken_index == 3'(nibble)) begin
                    header[4*nibble +: 4] <= taken_header;
                end
            end
            header_bch <= header_bch_next;
        end
        if (taken_index == 3'd6) begin
            header_parity_low_ok <= (taken_header == header_bch[3:0]);
            header_sum <= header[7:0] + header[15:8] + header[23:16];
        end

        if (taken_index != 3'd7) begin
            checksum <= checksum_next;
            for (int sub = 0; sub < 4; sub++) begin
                sub_bch[sub] <= sub_bch_next[sub];
            end
        end

        // Subpacket s byte c is PB(7s + c), kept for PB1 to PB22
        for (int index = 1; index <= 22; index++) begin
            if (taken_index == 3'(index % 7)) begin
                payload[index] <= taken_sub[index / 7];
            end
        end
    end

    // Verdict on the last chunk
    assign last_chunk = taken & (taken_index == 3'd7);
    assign header_ok = header_parity_low_ok & (taken_header == header_bch[7:4]);
    assign sub_ok = (taken_sub[0] == sub_bch[0]) & (taken_sub[1] == sub_bch[1]) & (taken_sub[2] == sub_bch[2]) & (taken_sub[3] == sub_bch[3]);
    assign checksum_total = checksum + header_sum;
    assign infoframe = header[7];
    assign is_avi = (header[7:0] == 8'h82);
    assign is_config = (header == 24'h1B0181) & (payload[1] == 8'h42) & (payload[2] == 8'h4A) & (payload[3] == 8'h4B);
    assign count_ok = (payload[4] >= 8'd1) & (payload[4] <= 8'd3);
    assign packet_good = ~format_bad & taken_ok & header_ok & sub_ok & (~infoframe | (checksum_total == 8'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_bad <= 1'b0;
            verdict_avi <= 1'b0;
            verdict_config <= 1'b0;
            abort_seen <= 1'b0;
        end else begin
            verdict_bad <= last_chunk & (~packet_good | (is_config & ~count_ok));
            verdict_avi <= last_chunk & packet_good & is_avi;
            verdict_config <= last_chunk & packet_good & is_config & count_ok;
            abort_seen <= abort;
        end
    end

    // Colour format
    // Y1:Y0 = 3 is not an HDMI 1.4 format, so the previous format is kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            avi_format <= 2'd0;
        end else if (verdict_avi && (payload[1][6:5] != 2'd3)) begin
            avi_format <= payload[1][6:5];
        end
    end

    // Configuration writes
    // A packet's writes are loaded together, and a new configuration packet
    // is taken only once the last write of the previous one is accepted.
    assign handshake = cfg_valid & cfg_ready;
    assign pending_free = (pending_count == 2'd0) | ((pending_count == 2'd1) & cfg_ready);
    assign load = verdict_config & pending_free;
    assign drop = verdict_config & ~pending_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 2'd0;
        end else if (load) begin
            pending_count <= payload[4][1:0];
        end else if (handshake) begin
            pending_count <= pending_count - 2'd1;
        end
    end

    assign slot_load = load | handshake;

    clock_gate u_gate_slots (
        .clk        (gate_clk),
        .enable     (slot_load & gate_enable),
        .test_enable(scan_mode),
        .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (load) begin
            for (int index = 0; index < 3; index++) begin
                slot[index] <= {(payload[4][1:0] == 2'(index + 1)),
                                payload[6 + 6*index][3:0], payload[5 + 6*index],
                                payload[10 + 6*index], payload[9 + 6*index],
                                payload[8 + 6*index], payload[7 + 6*index]};
            end
        end else if (handshake) begin
            slot[0] <= slot[1];
            slot[1] <= slot[2];
        end
    end

    assign cfg_valid = (pending_count != 2'd0);
    assign cfg_word = slot[0];

    // Error pulses
    // A packet cut after its first character aborts in the clock of the
    // previous packet's verdict, so the two are counted apart. A verdict is
    // either bad or a drop, never both.
    assign error_events = {1'b0, verdict_bad | drop} + {1'b0, abort_seen};

    hdmi_event_pacer u_error_pacer (
        .clk   (clk),
        .rst_n (rst_n),
        .events(error_events),
        .pulse (packet_error)
    );

endmodule
