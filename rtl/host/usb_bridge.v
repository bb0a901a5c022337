// USB FIFO bridge
module usb_bridge (
    input  wire        usb_clk,
    input  wire        rst_usb,
    input  wire        por_usb,

    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output wire        usb_wr_n,
    output wire        usb_rd_n,
    output wire        usb_oe_n,

    input  wire        up_valid,
    input  wire [1:0]  up_tag,
    input  wire [31:0] up_data,
    output wire        up_ready,
    output wire        up_sent,

    input  wire        clk_core,
    input  wire        rst_core,
    output wire        cmd_valid,
    output wire        cmd_rw,
    output wire [15:0] cmd_addr,
    output wire [31:0] cmd_wdata,
    input  wire        cmd_ready,
    input  wire        rsp_valid,
    input  wire [15:0] rsp_addr,
    input  wire [7:0]  rsp_status,
    input  wire        rsp_rw,
    input  wire [31:0] rsp_data,
    output wire        rsp_ready
);
    wire [31:0] data_out, data_in;
    wire        write_stay, write_start, wr_n, rd_n, oe_n;
    wire        txe_q, rxf_q;

    usb_pins pins (
        .clk(usb_clk),
        .usb_data(usb_data), .usb_be(usb_be),
        .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n),
        .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .data_out(data_out), .write_stay(write_stay), .write_start(write_start),
        .wr_n(wr_n), .rd_n(rd_n), .oe_n(oe_n),
        .data_in(data_in), .txe_n_q(txe_q), .rxf_n_q(rxf_q)
    );

    usb_link link (
        .clk(usb_clk), .rst_usb(rst_usb), .por_usb(por_usb),
        .data_out(data_out), .write_stay(write_stay), .write_start(write_start),
        .wr_n(wr_n), .rd_n(rd_n), .oe_n(oe_n),
        .data_in(data_in), .txe_q(txe_q), .rxf_q(rxf_q),
        .up_valid(up_valid), .up_tag(up_tag), .up_data(up_data),
        .up_ready(up_ready), .up_sent(up_sent),
        .clk_core(clk_core), .rst_core(rst_core),
        .cmd_valid(cmd_valid), .cmd_rw(cmd_rw), .cmd_addr(cmd_addr),
        .cmd_wdata(cmd_wdata), .cmd_ready(cmd_ready),
        .rsp_valid(rsp_valid), .rsp_addr(rsp_addr), .rsp_status(rsp_status),
        .rsp_rw(rsp_rw), .rsp_data(rsp_data), .rsp_ready(rsp_ready)
    );
endmodule
