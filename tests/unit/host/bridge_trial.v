// Bridge pin packing trial
module bridge_trial (
    input  wire        usb_clk,
    input  wire        trial_reset,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n
);
    // count out tagged frame words
    reg  [14:0] position = 15'd0;
    wire        up_ready;
    always @(posedge usb_clk)
        if (up_ready)
            position <= position == 15'd16391 ? 15'd0 : position + 1'b1;
    wire [1:0] tag = position == 15'd0 ? 2'd1 : position == 15'd16391 ? 2'd2 : 2'd0;

    // answer each command with itself
    wire        cmd_valid, cmd_rw, rsp_ready;
    wire [15:0] cmd_addr;
    wire [31:0] cmd_wdata;

    usb_bridge bridge (
        .usb_clk(usb_clk), .rst_usb(trial_reset), .por_usb(trial_reset),
        .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .up_valid(1'b1), .up_tag(tag), .up_data({17'd0, position}), .up_ready(up_ready), .up_sent(),
        .clk_core(usb_clk), .rst_core(trial_reset),
        .cmd_valid(cmd_valid), .cmd_rw(cmd_rw), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata),
        .cmd_ready(rsp_ready),
        .rsp_valid(cmd_valid), .rsp_addr(cmd_addr), .rsp_status(8'd0), .rsp_rw(cmd_rw),
        .rsp_data(cmd_wdata), .rsp_ready(rsp_ready)
    );
endmodule
