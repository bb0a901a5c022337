// Dual-clock FIFO with joint reset
module cdc_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire             wr_hold,
    output wire [DEPTH_LOG2:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    output reg  [WIDTH-1:0] rd_data = {WIDTH{1'b0}},
    input  wire             rd_ready,
    output wire             rd_hold
);
    localparam DEPTH = 1 << DEPTH_LOG2;

    function [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] g);
        integer i;
        begin
            from_gray[DEPTH_LOG2] = g[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ g[i];
        end
    endfunction

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // A reset of either side holds both sides: the other side sees the request
    // and answers, and each side leaves the hold only after the other has seen
    // the request drop. A side clears its pointers only while it sees the other
    // side holding, so neither side ever observes a pointer jump. While a side
    // holds, its port takes and gives nothing. The read port is
    // first-word-fall-through.
    // reset handshake
    reg  w_req = 1'b1, r_req = 1'b1;
    reg  w_ack = 1'b0, r_ack = 1'b0;
    reg  w_hold_q = 1'b1, r_hold_q = 1'b1;
    wire r_req_at_w, r_ack_at_w, w_req_at_r, w_ack_at_r;

    sync_bit #(.WIDTH(2)) to_w (.clk(wr_clk), .rst(1'b0), .d({r_req, r_ack}), .q({r_req_at_w, r_ack_at_w}));
    sync_bit #(.WIDTH(2)) to_r (.clk(rd_clk), .rst(1'b0), .d({w_req, w_ack}), .q({w_req_at_r, w_ack_at_r}));

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            w_req    <= 1'b1;
            w_hold_q <= 1'b1;
        end else begin
            if (r_ack_at_w) w_req <= 1'b0;
            w_hold_q <= w_req || r_ack_at_w || r_req_at_w || w_ack;
        end

    always @(posedge wr_clk) w_ack <= r_req_at_w;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            r_req    <= 1'b1;
            r_hold_q <= 1'b1;
        end else begin
            if (w_ack_at_r) r_req <= 1'b0;
            r_hold_q <= r_req || w_ack_at_r || w_req_at_r || r_ack;
        end

    always @(posedge rd_clk) r_ack <= w_req_at_r;

    assign wr_hold = w_hold_q;
    assign rd_hold = r_hold_q;

    wire w_clear = w_hold_q && (r_ack_at_w || r_req_at_w);
    wire r_clear = r_hold_q && (w_ack_at_r || w_req_at_r);

    // pointers
    reg  [DEPTH_LOG2:0] w_bin = 0, w_gray = 0;
    reg  [DEPTH_LOG2:0] r_bin = 0, r_gray = 0;
    reg  [DEPTH_LOG2:0] r_gray_w1 = 0, r_gray_w2 = 0;
    reg  [DEPTH_LOG2:0] w_gray_r1 = 0, w_gray_r2 = 0;
    reg                 out_valid = 1'b0;

    // write side
    wire [DEPTH_LOG2:0] r_bin_at_w = from_gray(r_gray_w2);
    wire                write = wr_valid && wr_ready;
    reg  [DEPTH_LOG2:0] w_bin_plus = 1;
    reg  [DEPTH_LOG2:0] r_bin_w = 0;
    reg                 full = 1'b0;
    wire [DEPTH_LOG2:0] limit = r_bin_w ^ DEPTH[DEPTH_LOG2:0];

    assign wr_ready = !w_hold_q && !full;
    assign wr_level = w_bin - r_bin_at_w;

    always @(posedge wr_clk)
        if (write) mem[w_bin[DEPTH_LOG2-1:0]] <= wr_data;

    // Register the full flag from registered operands only, because wr_ready
    // fans out to every memory write enable. The read pointer it compares is
    // a cycle old, which only makes it conservative.
    always @(posedge wr_clk)
        if (w_clear) begin
            w_bin      <= 0;
            w_bin_plus <= 1;
            w_gray     <= 0;
            r_gray_w1  <= 0;
            r_gray_w2  <= 0;
            r_bin_w    <= 0;
            full       <= 1'b0;
        end else if (!w_hold_q) begin
            r_gray_w1 <= r_gray;
            r_gray_w2 <= r_gray_w1;
            r_bin_w   <= r_bin_at_w;
            full      <= write ? (w_bin_plus == limit) : (w_bin == limit);
            if (write) begin
                w_bin      <= w_bin_plus;
                w_bin_plus <= w_bin_plus + 1'b1;
                w_gray     <= to_gray(w_bin_plus);
            end
        end

    // read side
    wire empty = (r_gray == w_gray_r2);
    wire fetch = !r_hold_q && !empty && (!out_valid || rd_ready);

    assign rd_valid = out_valid && !r_hold_q;

    always @(posedge rd_clk)
        if (fetch) rd_data <= mem[r_bin[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk)
        if (r_clear) begin
            r_bin     <= 0;
            r_gray    <= 0;
            w_gray_r1 <= 0;
            w_gray_r2 <= 0;
            out_valid <= 1'b0;
        end else if (r_hold_q) begin
            out_valid <= 1'b0;
        end else begin
            w_gray_r1 <= w_gray;
            w_gray_r2 <= w_gray_r1;
            if (fetch) begin
                r_bin  <= r_bin + 1'b1;
                r_gray <= to_gray(r_bin + 1'b1);
            end
            if (fetch)         out_valid <= 1'b1;
            else if (rd_ready) out_valid <= 1'b0;
        end
endmodule
