// Beamformer with its trace banks
module engine_banks (
    input  wire             clk,
    input  wire             rst,
    input  wire             start,
    input  wire             raw,
    input  wire             buf_sel,
    input  wire [63:0]      mask,
    input  wire [18:0]      pitch,
    input  wire signed [12:0] offset,
    output wire             busy,
    output wire             done,
    input  wire [3:0]       wr_en,
    input  wire [3:0]       wr_shift,
    input  wire             wr_buf,
    input  wire [8:0]       wr_addr,
    input  wire [16*12-1:0] wr_sample,
    output wire             px_valid,
    output wire             px_first,
    output wire             px_last,
    output wire [6:0]       px_line,
    output wire [17:0]      px_s0,
    output wire [17:0]      px_s1,
    output wire [28:0]      px_q0,
    output wire [28:0]      px_q1,
    output wire [6:0]       px_n0,
    output wire [6:0]       px_n1,
    output wire             raw_valid,
    output wire [31:0]      raw_data
);
    wire             rd_buf;
    wire [64*9-1:0]  rd_addr;
    wire [64*36-1:0] rd_data;

    trace_banks banks (
        .clk(clk), .wr_en(wr_en), .wr_shift(wr_shift), .wr_buf(wr_buf), .wr_addr(wr_addr),
        .wr_sample(wr_sample), .rd_buf(rd_buf), .rd_addr(rd_addr), .rd_data(rd_data));

    beamformer engine (
        .clk(clk), .rst(rst), .start(start), .raw(raw), .buf_sel(buf_sel), .mask(mask),
        .pitch(pitch), .offset(offset), .busy(busy), .done(done), .rd_buf(rd_buf),
        .rd_addr(rd_addr), .rd_data(rd_data), .px_valid(px_valid), .px_first(px_first),
        .px_last(px_last), .px_line(px_line), .px_s0(px_s0), .px_s1(px_s1), .px_q0(px_q0),
        .px_q1(px_q1), .px_n0(px_n0), .px_n1(px_n1), .raw_valid(raw_valid),
        .raw_data(raw_data));
endmodule
