// Test top for the hand-off views: one kalij_bridge, ports straight through

module kalij_bridge_top (
    core_clk,
    core_rst_n,
    rx0_clk,
    rx0_rst_n,
    hdmi0_ch0_data,
    hdmi0_ch1_data,
    hdmi0_ch2_data,
    rx1_clk,
    rx1_rst_n,
    hdmi1_ch0_data,
    hdmi1_ch1_data,
    hdmi1_ch2_data,
    link_clk,
    link_rst_n,
    edp_lane0_data,
    edp_lane1_data,
    edp_lane2_data,
    edp_lane3_data,
    edp_tx_enable,
    sb_valid,
    sb_ready,
    sb_write,
    sb_addr,
    sb_wdata,
    sb_rvalid,
    sb_rdata,
    sb_irq,
    scan_mode,
    scan_en,
    scan_in,
    scan_out
);

    input core_clk;
    input core_rst_n;
    input rx0_clk;
    input rx0_rst_n;
    input [39:0] hdmi0_ch0_data;
    input [39:0] hdmi0_ch1_data;
    input [39:0] hdmi0_ch2_data;
    input rx1_clk;
    input rx1_rst_n;
    input [39:0] hdmi1_ch0_data;
    input [39:0] hdmi1_ch1_data;
    input [39:0] hdmi1_ch2_data;
    input link_clk;
    input link_rst_n;
    output [39:0] edp_lane0_data;
    output [39:0] edp_lane1_data;
    output [39:0] edp_lane2_data;
    output [39:0] edp_lane3_data;
    output edp_tx_enable;
    input sb_valid;
    output sb_ready;
    input sb_write;
    input [11:0] sb_addr;
    input [31:0] sb_wdata;
    output sb_rvalid;
    output [31:0] sb_rdata;
    output sb_irq;
    input scan_mode;
    input scan_en;
    input [15:0] scan_in;
    output [15:0] scan_out;

    kalij_bridge u_bridge (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .rx0_clk(rx0_clk),
        .rx0_rst_n(rx0_rst_n),
        .hdmi0_ch0_data(hdmi0_ch0_data),
        .hdmi0_ch1_data(hdmi0_ch1_data),
        .hdmi0_ch2_data(hdmi0_ch2_data),
        .rx1_clk(rx1_clk),
        .rx1_rst_n(rx1_rst_n),
        .hdmi1_ch0_data(hdmi1_ch0_data),
        .hdmi1_ch1_data(hdmi1_ch1_data),
        .hdmi1_ch2_data(hdmi1_ch2_data),
        .link_clk(link_clk),
        .link_rst_n(link_rst_n),
        .edp_lane0_data(edp_lane0_data),
        .edp_lane1_data(edp_lane1_data),
        .edp_lane2_data(edp_lane2_data),
        .edp_lane3_data(edp_lane3_data),
        .edp_tx_enable(edp_tx_enable),
        .sb_valid(sb_valid),
        .sb_ready(sb_ready),
        .sb_write(sb_write),
        .sb_addr(sb_addr),
        .sb_wdata(sb_wdata),
        .sb_rvalid(sb_rvalid),
        .sb_rdata(sb_rdata),
        .sb_irq(sb_irq),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
