// Bridge timing wrapper
module usb_link_timing (
    input  wire        clk,
    input  wire        rst_usb,
    input  wire        por_usb,
    input  wire [31:0] pad_in,
    input  wire        pad_txe_n,
    input  wire        pad_rxf_n,
    output reg  [31:0] pad_out = 32'd0,
    output reg         pad_release = 1'b1,
    output reg         pad_wr_n = 1'b1,
    output reg         pad_rd_n = 1'b1,
    output reg         pad_oe_n = 1'b1,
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
    // Fabric registers stand in for the I/O cell registers, so the paths
    // from and to the pins are timed as register to register.
    reg  [31:0] data_in = 32'd0;
    reg         txe_q = 1'b1, rxf_q = 1'b1;
    wire [31:0] data_out;
    wire        write_stay, write_start, wr_n, rd_n, oe_n;

    always @(posedge clk) begin
        data_in     <= pad_in;
        txe_q       <= pad_txe_n;
        rxf_q       <= pad_rxf_n;
        pad_out     <= data_out;
        pad_release <= !(write_stay || write_start);
        pad_wr_n    <= wr_n;
        pad_rd_n    <= rd_n;
        pad_oe_n    <= oe_n;
    end

    usb_link link (
        .clk(clk), .rst_usb(rst_usb), .por_usb(por_usb),
        .data_out(data_out), .write_stay(write_stay), .write_start(write_start), .wr_n(wr_n), .rd_n(rd_n), .oe_n(oe_n),
        .data_in(data_in), .txe_q(txe_q), .rxf_q(rxf_q),
        .up_valid(up_valid), .up_tag(up_tag), .up_data(up_data), .up_ready(up_ready), .up_sent(up_sent),
        .clk_core(clk_core), .rst_core(rst_core),
        .cmd_valid(cmd_valid), .cmd_rw(cmd_rw), .cmd_addr(cmd_addr), .cmd_wdata(cmd_wdata),
        .cmd_ready(cmd_ready),
        .rsp_valid(rsp_valid), .rsp_addr(rsp_addr), .rsp_status(rsp_status), .rsp_rw(rsp_rw),
        .rsp_data(rsp_data), .rsp_ready(rsp_ready)
    );
endmodule
