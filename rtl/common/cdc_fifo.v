// Dual-clock FIFO with joint reset
module cdc_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4,
    // 1: empty flag formed a cycle ahead, block RAM output register (depth up to 1,024)
    parameter REGISTERED_READ = 0,
    // 1: level taken from the registered read pointer, a cycle older
    parameter REGISTERED_LEVEL = 0,
    // N > 0: every N data bits get their own registered write address, read
    // address and load flag, and a word reaches the output register a cycle
    // after its fetch (distributed RAM only). rd_valid then tells a cycle
    // early that rd_data will hold an unread word.
    parameter GROUP_WIDTH = 0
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
    output wire [WIDTH-1:0] rd_data,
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

    wire r_hold_next = r_req || w_ack_at_r || w_req_at_r || r_ack;

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            r_req    <= 1'b1;
            r_hold_q <= 1'b1;
        end else begin
            if (w_ack_at_r) r_req <= 1'b0;
            r_hold_q <= r_hold_next;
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
    wire [DEPTH_LOG2:0] r_gray_cross;

    // write side
    wire [DEPTH_LOG2:0] r_bin_at_w = from_gray(r_gray_w2);
    wire                write = wr_valid && wr_ready;
    reg  [DEPTH_LOG2:0] w_bin_plus = 1;
    reg  [DEPTH_LOG2:0] r_bin_w = 0;
    reg                 full = 1'b0;
    wire [DEPTH_LOG2:0] limit = r_bin_w ^ DEPTH[DEPTH_LOG2:0];

    assign wr_ready = !w_hold_q && !full;
    // An older read pointer can only overstate the level.
    assign wr_level = w_bin - (REGISTERED_LEVEL ? r_bin_w : r_bin_at_w);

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
            r_gray_w1 <= r_gray_cross;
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
    wire                fetch;
    wire [DEPTH_LOG2:0] r_bin_next;

    generate
        if (REGISTERED_READ == 0 && GROUP_WIDTH == 0) begin : inferred
            reg [WIDTH-1:0] mem [0:DEPTH-1];
            reg [WIDTH-1:0] word = {WIDTH{1'b0}};
            wire            empty = (r_gray == w_gray_r2);

            assign fetch        = !r_hold_q && !empty && (!out_valid || rd_ready);
            assign rd_valid     = out_valid && !r_hold_q;
            assign rd_data      = word;
            assign r_gray_cross = r_gray;
            assign r_bin_next   = r_bin + 1'b1;

            always @(posedge wr_clk)
                if (write) mem[w_bin[DEPTH_LOG2-1:0]] <= wr_data;

            always @(posedge rd_clk)
                if (fetch) word <= mem[r_bin[DEPTH_LOG2-1:0]];

            always @(posedge rd_clk)
                if (r_clear || r_hold_q) out_valid <= 1'b0;
                else if (fetch)          out_valid <= 1'b1;
                else if (rd_ready)       out_valid <= 1'b0;
        end else begin : early
            // Compare the next read pointer with the write pointer a cycle
            // older than the one it will meet, because the synchronizer's
            // first flop must not feed logic. The flag can only be late. In
            // the grouped form no fetch follows a fetch, so there the flag
            // formed from r_gray_plus is replaced before anything uses it.
            reg [DEPTH_LOG2:0] r_bin_plus = 1;
            reg [DEPTH_LOG2:0] r_gray_plus = 1;
            reg                empty = 1'b1;

            // use the top read pointer bit only through r_bin_plus
            wire unused = r_bin[DEPTH_LOG2];

            assign r_bin_next = r_bin_plus;

            always @(posedge rd_clk)
                if (r_clear) begin
                    r_bin_plus  <= 1;
                    r_gray_plus <= 1;
                    empty       <= 1'b1;
                end else if (!r_hold_q) begin
                    empty <= fetch ? r_gray_plus == w_gray_r2 : r_gray == w_gray_r2;
                    if (fetch) begin
                        r_bin_plus  <= r_bin_plus + 1'b1;
                        r_gray_plus <= to_gray(r_bin_plus + 1'b1);
                    end
                end

            if (REGISTERED_READ == 0) begin : grouped
                // The fetch only decides. Each group loads its bits a cycle
                // later from its own copies of the read address and the load
                // flag, so no decision net reaches the whole output register.
                // A fetch waits until the output register is empty or being
                // read and no load is in flight, so the register holds no word
                // for at least one cycle after every word read. The slot is
                // released to the write side on the edge that loads it.
                localparam GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
                reg  [DEPTH_LOG2:0] r_gray_released = 0;
                reg                 loading = 1'b0;
                wire [WIDTH-1:0]    word;
                wire                out_next = !r_hold_q && (loading || (out_valid && !rd_ready));

                assign fetch        = !r_hold_q && !empty && !loading && (!out_valid || rd_ready);
                assign rd_data      = word;
                assign r_gray_cross = r_gray_released;

                // tell a cycle ahead that rd_data will hold an unread word
                // A reader of several FIFOs can then register the AND of
                // their flags instead of routing one FIFO's state to the others.
                assign rd_valid = out_next && !r_hold_next;

                always @(posedge rd_clk)
                    if (r_clear)        r_gray_released <= 0;
                    else if (!r_hold_q) r_gray_released <= r_gray;

                always @(posedge rd_clk) begin
                    loading   <= fetch;
                    out_valid <= out_next;
                end

                // one memory per group, each with its own address copies
                genvar g;
                for (g = 0; g < GROUPS; g = g + 1) begin : group
                    localparam LOW  = g * GROUP_WIDTH;
                    localparam BITS = (WIDTH - LOW < GROUP_WIDTH) ? WIDTH - LOW : GROUP_WIDTH;

                    reg  [BITS-1:0]       mem [0:DEPTH-1];
                    reg  [BITS-1:0]       part = {BITS{1'b0}};
                    wire [DEPTH_LOG2-1:0] write_address;
                    wire [DEPTH_LOG2-1:0] read_address;
                    wire                  load;

                    // follow the write pointer
                    cdc_fifo_copy #(.WIDTH(DEPTH_LOG2)) write_copy (
                        .clk(wr_clk), .clear(w_clear), .enable(write),
                        .d(w_bin_plus[DEPTH_LOG2-1:0]), .q(write_address)
                    );

                    // take the slot that the last cycle's fetch chose
                    cdc_fifo_copy #(.WIDTH(DEPTH_LOG2 + 1)) read_copy (
                        .clk(rd_clk), .clear(1'b0), .enable(1'b1),
                        .d({fetch, r_bin[DEPTH_LOG2-1:0]}), .q({load, read_address})
                    );

                    always @(posedge wr_clk)
                        if (write) mem[write_address] <= wr_data[LOW +: BITS];

                    always @(posedge rd_clk)
                        if (load) part <= mem[read_address];

                    assign word[LOW +: BITS] = part;
                end
            end else begin : registered
                // The word passes the block RAM's latch and then its output
                // register, each with a valid flag of its own, so the fetch
                // never waits for the compare of the pointers or for the
                // RAM's slow latch output.
                reg  latch_valid = 1'b0;
                reg  blocked = 1'b0;
                wire unload = !out_valid || rd_ready;
                wire latch_next = fetch || (latch_valid && !unload);
                wire out_next = unload ? latch_valid : out_valid;

                assign fetch        = !r_hold_q && !empty && (!blocked || rd_ready);
                assign rd_valid     = out_valid && !r_hold_q;
                assign r_gray_cross = r_gray;

                always @(posedge rd_clk)
                    if (r_clear || r_hold_q) begin
                        latch_valid <= 1'b0;
                        out_valid   <= 1'b0;
                        blocked     <= 1'b0;
                    end else begin
                        latch_valid <= latch_next;
                        out_valid   <= out_next;
                        blocked     <= latch_next && out_next;
                    end

                // 1,024 x 18 blocks side by side
                localparam BLOCKS = (WIDTH + 17) / 18;
                wire [18*BLOCKS-1:0] write_word = {{18*BLOCKS-WIDTH{1'b0}}, wr_data};
                wire [18*BLOCKS-1:0] read_word;
                wire [9:0]           write_address = {{10-DEPTH_LOG2{1'b0}}, w_bin[DEPTH_LOG2-1:0]};
                wire [9:0]           read_address = {{10-DEPTH_LOG2{1'b0}}, r_bin[DEPTH_LOG2-1:0]};

                assign rd_data = read_word[WIDTH-1:0];

                genvar b;
                for (b = 0; b < BLOCKS; b = b + 1) begin : block
                    wire [17:0] din = write_word[18*b +: 18];
                    wire [17:0] dout;
                    /* verilator lint_off UNUSEDSIGNAL */ // port A only writes
                    wire [17:0] write_port_out;
                    /* verilator lint_on UNUSEDSIGNAL */

                    DP16KD #(
                        .DATA_WIDTH_A(18),
                        .DATA_WIDTH_B(18),
                        .REGMODE_A("NOREG"),
                        .REGMODE_B("OUTREG"),
                        .RESETMODE("SYNC"),
                        .WRITEMODE_A("NORMAL"),
                        .WRITEMODE_B("NORMAL"),
                        .GSR("DISABLED")
                    ) ram (
                        .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
                        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                        .ADA13(write_address[9]), .ADA12(write_address[8]), .ADA11(write_address[7]),
                        .ADA10(write_address[6]), .ADA9(write_address[5]), .ADA8(write_address[4]),
                        .ADA7(write_address[3]), .ADA6(write_address[2]), .ADA5(write_address[1]),
                        .ADA4(write_address[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
                        .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]),
                        .DIA13(din[13]), .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]),
                        .DIA9(din[9]), .DIA8(din[8]), .DIA7(din[7]), .DIA6(din[6]),
                        .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]), .DIA2(din[2]),
                        .DIA1(din[1]), .DIA0(din[0]),
                        .DOA17(write_port_out[17]), .DOA16(write_port_out[16]), .DOA15(write_port_out[15]),
                        .DOA14(write_port_out[14]), .DOA13(write_port_out[13]), .DOA12(write_port_out[12]),
                        .DOA11(write_port_out[11]), .DOA10(write_port_out[10]), .DOA9(write_port_out[9]),
                        .DOA8(write_port_out[8]), .DOA7(write_port_out[7]), .DOA6(write_port_out[6]),
                        .DOA5(write_port_out[5]), .DOA4(write_port_out[4]), .DOA3(write_port_out[3]),
                        .DOA2(write_port_out[2]), .DOA1(write_port_out[1]), .DOA0(write_port_out[0]),

                        .CLKB(rd_clk), .CEB(fetch), .OCEB(unload), .WEB(1'b0), .RSTB(1'b0),
                        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                        .ADB13(read_address[9]), .ADB12(read_address[8]), .ADB11(read_address[7]),
                        .ADB10(read_address[6]), .ADB9(read_address[5]), .ADB8(read_address[4]),
                        .ADB7(read_address[3]), .ADB6(read_address[2]), .ADB5(read_address[1]),
                        .ADB4(read_address[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
                        .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
                        .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
                        .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                        .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]),
                        .DOB13(dout[13]), .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]),
                        .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]),
                        .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]),
                        .DOB1(dout[1]), .DOB0(dout[0])
                    );

                    assign read_word[18*b +: 18] = dout;
                end
            end
        end
    endgenerate

    // read pointers
    always @(posedge rd_clk)
        if (r_clear) begin
            r_bin     <= 0;
            r_gray    <= 0;
            w_gray_r1 <= 0;
            w_gray_r2 <= 0;
        end else if (!r_hold_q) begin
            w_gray_r1 <= w_gray;
            w_gray_r2 <= w_gray_r1;
            if (fetch) begin
                r_bin  <= r_bin_next;
                r_gray <= to_gray(r_bin_next);
            end
        end
endmodule

// Register copy of the dual-clock FIFO
// The hierarchy is kept, so that synthesis never merges the copies of
// separate memory groups back into one register.
(* keep_hierarchy *)
module cdc_fifo_copy #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             clear,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q = {WIDTH{1'b0}}
);
    always @(posedge clk)
        if (clear)       q <= {WIDTH{1'b0}};
        else if (enable) q <= d;
endmodule
