// Refresh-rate check of the SDRAM model
`timescale 1ns / 1ps
module tb_refresh;
    logic        clk = 1'b0;
    logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
    logic [1:0]  ba = 2'd0;
    logic [12:0] a = 13'd0;
    wire  [31:0] dq;

    always #3.75 clk = !clk;

    sdram_model sdram (
        .sdram_clk(clk), .sdram_cke(1'b1), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n),
        .sdram_cas_n(cas_n), .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(4'hF),
        .sdram_dq(dq)
    );

    // Issue one command for one cycle, then NOPs
    task automatic issue(logic [2:0] command, logic [12:0] address);
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = {1'b0, command};
        a = address;
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    endtask

    task automatic idle(real ns);
        #(ns);
    endtask

    // Precharge all, two refreshes, mode register
    task automatic initialize();
        issue(3'b010, 13'h400);
        idle(30.0);
        issue(3'b001, 13'd0);
        idle(70.0);
        issue(3'b001, 13'd0);
        idle(70.0);
        issue(3'b000, 13'b000_0_00_011_0_111);
        idle(30.0);
    endtask

    task automatic refresh_for(real ns);
        automatic real stop_at = $realtime + ns;
        while ($realtime < stop_at) begin
            issue(3'b001, 13'd0);
            idle(7400.0);
        end
    endtask

    string mode = "reinit";
    int expected = 0;
    initial begin
        void'($value$plusargs("mode=%s", mode));
        idle(101000.0);
        initialize();
        refresh_for(50000.0);

        // Stop refreshing for 100 us, then go on as the mode says
        idle(100000.0);
        case (mode)
            "active": begin
                issue(3'b011, 13'd5);
                expected = 1;
            end
            "reinit": begin
                initialize();
                refresh_for(20000.0);
                issue(3'b011, 13'd5);
                idle(60.0);
                issue(3'b010, 13'h400);
            end
            "end": expected = 1;
            default: $fatal(1, "unknown mode %s", mode);
        endcase
        idle(100.0);
        sdram.report();
        if (sdram.errors == expected) $display("refresh check, mode %s: %0d errors as expected", mode, expected);
        else $display("refresh check, mode %s: %0d errors, %0d expected: FAIL", mode, sdram.errors, expected);
        $display("%0d passed, %0d failed", sdram.errors == expected, sdram.errors != expected);
        $finish;
    end
endmodule
