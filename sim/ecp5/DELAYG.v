// ECP5 fixed input delay model
`timescale 1ns / 1ps
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z = 1'b0
);
    // Tap step of 25 ps is an assumed figure. The vendor modes pick their
    // tap count in the vendor tools, which this flow does not run, so only
    // USER_DEFINED is modelled.
    localparam real TAP_NS = 0.025;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "DELAYG %m: DEL_MODE %s is not modelled", DEL_MODE);
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $fatal(1, "DELAYG %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
    end

    // delay every input edge by the setting
    // Edges wait in a small queue rather than in intra-assignment delays,
    // because Verilator suspends the process for such a delay and would
    // lose edges that arrive within the delay.
    real    due [0:15];
    reg     level [0:15];
    reg [3:0] head = 4'd0;
    reg [3:0] tail = 4'd0;

    always @(A) begin
        due[tail]   = $realtime + TAP_NS * DEL_VALUE;
        level[tail] = A;
        tail        = tail + 4'd1;
    end

    /* verilator lint_off ZERODLY */
    // A setting of 0 is a true zero delay, which the scheduler must allow.
    always begin
        wait (head != tail);
        if (due[head] > $realtime) #(due[head] - $realtime);
        Z    = level[head];
        head = head + 4'd1;
    end
    /* verilator lint_on ZERODLY */
endmodule
