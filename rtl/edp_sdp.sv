// Bytes of the VSC self-refresh packet for each lane, parity included
module edp_sdp (
    output logic [3:0][6:0][7:0] packet_byte
);

    localparam logic [3:0][7:0] HEADER = {8'h08, 8'h02, 8'h07, 8'h00};
    localparam logic [15:0][7:0] PAYLOAD = {{15{8'h00}}, 8'h01};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [31:0] group;
        logic [7:0]  header_parity;
        logic [7:0]  group_parity;

        assign group = {PAYLOAD[12 + lane], PAYLOAD[8 + lane], PAYLOAD[4 + lane], PAYLOAD[lane]};

        enc_rs_parity #(
            .BYTES(1)
        ) u_header_parity (
            .message(HEADER[lane]),
            .parity (header_parity)
        );

        enc_rs_parity #(
            .BYTES(4)
        ) u_group_parity (
            .message(group),
            .parity (group_parity)
        );

        // HB, its parity, four data bytes, their parity, in wire order
        assign packet_byte[lane][0] = HEADER[lane];
        assign packet_byte[lane][1] = header_parity;
        assign packet_byte[lane][2] = group[7:0];
        assign packet_byte[lane][3] = group[15:8];
        assign packet_byte[lane][4] = group[23:16];
        assign packet_byte[lane][5] = group[31:24];
        assign packet_byte[lane][6] = group_parity;
    end

endmodule
