// ECP5 CCU2C carry cell
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0, B0, C0, D0,
    input  wire A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);
    // Propagate from the full LUT, generate from INIT[3:0]
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = (INJECT1_0 == "YES") ? 1'b0 : INIT0[{2'b00, B0, A0}];
    wire carry0_in  = (INJECT1_0 == "YES") ? 1'b0 : CIN;
    wire carry0     = propagate0 ? CIN : generate0;

    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = (INJECT1_1 == "YES") ? 1'b0 : INIT1[{2'b00, B1, A1}];
    wire carry1_in  = (INJECT1_1 == "YES") ? 1'b0 : carry0;

    assign S0   = propagate0 ^ carry0_in;
    assign S1   = propagate1 ^ carry1_in;
    assign COUT = propagate1 ? carry0 : generate1;
endmodule
