// Edge clock placement probe
module probe_side #(
    parameter        SPLIT       = 0,
    parameter [16:0] SECOND_BANK = 17'd0
) (
    input  wire        fe_clk,
    input  wire [16:0] fe_lane,
    input  wire        move,
    input  wire        direction,
    input  wire        loadn,
    output reg  [3:0]  result = 4'd0
);
    // build the edge clocks
    // SPLIT 0 uses one ECLKSYNCB for both banks, SPLIT 1 one per bank
    // with a single CLKDIVF, SPLIT 2 bridges one edge clock with
    // ECLKBRIDGECS. Lanes set in SECOND_BANK take the second edge clock.
    wire eclk_a, eclk_b, sclk;
    ECLKSYNCB sync_a (.ECLKI(fe_clk), .STOP(1'b0), .ECLKO(eclk_a));
    generate
        if (SPLIT == 1) begin : gen_two
            ECLKSYNCB sync_b (.ECLKI(fe_clk), .STOP(1'b0), .ECLKO(eclk_b));
        end else if (SPLIT == 2) begin : gen_bridge
            ECLKBRIDGECS bridge (.CLK0(eclk_a), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(eclk_b));
        end else begin : gen_one
            assign eclk_b = eclk_a;
        end
    endgenerate
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_a), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    // capture every lane
    wire [67:0] bits;
    genvar k;
    generate
        for (k = 0; k < 17; k = k + 1) begin : gen_lane
            wire delayed;
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(fe_lane[k]), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
                .Z(delayed), .CFLAG()
            );
            IDDRX2F iddr (
                .D(delayed), .SCLK(sclk), .ECLK(SECOND_BANK[k] ? eclk_b : eclk_a), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(bits[4*k]), .Q1(bits[4*k+1]), .Q2(bits[4*k+2]), .Q3(bits[4*k+3])
            );
        end
    endgenerate

    // fold the bits so nothing is trimmed
    reg [67:0] bits_q = 68'd0;
    always @(posedge sclk) begin
        bits_q <= bits;
        result <= bits_q[3:0] ^ bits_q[7:4] ^ bits_q[11:8] ^ bits_q[15:12] ^ bits_q[19:16] ^
                  bits_q[23:20] ^ bits_q[27:24] ^ bits_q[31:28] ^ bits_q[35:32] ^ bits_q[39:36] ^
                  bits_q[43:40] ^ bits_q[47:44] ^ bits_q[51:48] ^ bits_q[55:52] ^ bits_q[59:56] ^
                  bits_q[63:60] ^ bits_q[67:64];
    end
endmodule
