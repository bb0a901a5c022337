// Conditioner into trace banks
module capture_path (
    input  wire              clk,
    input  wire              rst,
    input  wire              fire,
    input  wire              capture_start,
    input  wire              capture_open,
    input  wire              capture_buf,
    input  wire [63:0]       capture_mask,
    output wire [1:0]        side_done,
    output wire [15:0]       sat_count,
    input  wire              cond_wr,
    input  wire [5:0]        cond_idx,
    input  wire [31:0]       cond_wdata,
    output wire [31:0]       cond_rdata,
    input  wire [1:0]        cap_valid,
    input  wire [17:0]       cap_index,
    input  wire [767:0]      cap_data,
    output wire [1:0]        cap_ready,
    input  wire              rd_buf,
    input  wire [64*9-1:0]   rd_addr,
    output wire [64*36-1:0]  rd_data
);
    wire [3:0]       wr_en, wr_shift;
    wire             wr_buf;
    wire [8:0]       wr_addr;
    wire [16*12-1:0] wr_sample;

    conditioner conditioner (
        .clk(clk), .rst(rst),
        .fire(fire), .capture_start(capture_start), .capture_open(capture_open),
        .capture_buf(capture_buf), .capture_mask(capture_mask),
        .side_done(side_done), .sat_count(sat_count),
        .cond_wr(cond_wr), .cond_idx(cond_idx), .cond_wdata(cond_wdata), .cond_rdata(cond_rdata),
        .cap_valid(cap_valid), .cap_index(cap_index), .cap_data(cap_data), .cap_ready(cap_ready),
        .wr_en(wr_en), .wr_shift(wr_shift), .wr_buf(wr_buf), .wr_addr(wr_addr),
        .wr_sample(wr_sample));

    trace_banks banks (
        .clk(clk), .wr_en(wr_en), .wr_shift(wr_shift), .wr_buf(wr_buf), .wr_addr(wr_addr),
        .wr_sample(wr_sample), .rd_buf(rd_buf), .rd_addr(rd_addr), .rd_data(rd_data));
endmodule
