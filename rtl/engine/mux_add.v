// Carry-chain add with a folded mux
module mux_add #(
    parameter WIDTH    = 13,
    parameter CARRY_IN = 0
) (
    input  wire [WIDTH-1:0] plain,
    input  wire [WIDTH-1:0] when_set,
    input  wire [WIDTH-1:0] when_clear,
    input  wire [WIDTH-1:0] select,
    output wire [WIDTH-1:0] sum
);
    // The propagate LUT forms (select ? when_set : when_clear) ^ plain. The
    // generate half reads INIT[3:0], where select and when_clear are both 0,
    // so it returns plain, which equals the mux output whenever propagate is 0.
    localparam [15:0] INIT = 16'h636C;

    localparam PAIRS = (WIDTH + 1) / 2;

    wire [2*PAIRS-1:0] a = {{(2*PAIRS-WIDTH){1'b0}}, when_set};
    wire [2*PAIRS-1:0] b = {{(2*PAIRS-WIDTH){1'b0}}, plain};
    wire [2*PAIRS-1:0] c = {{(2*PAIRS-WIDTH){1'b0}}, select};
    wire [2*PAIRS-1:0] d = {{(2*PAIRS-WIDTH){1'b0}}, when_clear};
    // The top carry and the pad bit of an odd width are left open
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*PAIRS-1:0] s;
    wire [PAIRS:0]     carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign carry[0] = CARRY_IN[0];

    genvar i;
    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : pair
            CCU2C #(
                .INIT0(INIT),
                .INIT1(INIT),
                .INJECT1_0("NO"),
                .INJECT1_1("NO")
            ) chain (
                .CIN(carry[i]),
                .A0(a[2*i]), .B0(b[2*i]), .C0(c[2*i]), .D0(d[2*i]),
                .A1(a[2*i+1]), .B1(b[2*i+1]), .C1(c[2*i+1]), .D1(d[2*i+1]),
                .S0(s[2*i]), .S1(s[2*i+1]),
                .COUT(carry[i+1])
            );
        end
    endgenerate

    assign sum = s[WIDTH-1:0];
endmodule
