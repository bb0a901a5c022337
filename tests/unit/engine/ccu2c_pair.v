// One carry cell as the mux adder sets it
module ccu2c_pair (
    input  wire CIN,
    input  wire A0, B0, C0, D0,
    input  wire A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);
    CCU2C #(.INIT0(16'h636C), .INIT1(16'h636C), .INJECT1_0("NO"), .INJECT1_1("NO")) chain (
        .CIN(CIN), .A0(A0), .B0(B0), .C0(C0), .D0(D0), .A1(A1), .B1(B1), .C1(C1), .D1(D1),
        .S0(S0), .S1(S1), .COUT(COUT));
endmodule
