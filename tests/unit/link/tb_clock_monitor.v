// Clock monitor testbench
`timescale 1ns / 1ps
module tb_clock_monitor;
    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*56-1:0] name);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("%t PASS %0s", $realtime, name);
            end else begin
                failed = failed + 1;
                $display("%t FAIL %0s", $realtime, name);
            end
        end
    endtask

    reg clk_ref = 1'b0;
    reg clk_core = 1'b0;
    always #20.0 clk_ref = ~clk_ref;
    always #5.5556 clk_core = ~clk_core;

    // left side runs at 120 MHz, the right side is steered by the test
    reg  [1:0] sclk = 2'b00;
    real       half_r = 4.1667;
    reg        run_r = 1'b0;
    reg        chatter = 1'b0;
    integer    chatter_seed = 5;
    always #4.1667 sclk[0] = ~sclk[0];
    always begin
        if (!run_r) begin
            wait (run_r);
        end else if (chatter) begin
            #(0.5 + ($random(chatter_seed) & 15) * 0.9);
            sclk[1] = ~sclk[1];
        end else begin
            #(half_r);
            sclk[1] = ~sclk[1];
        end
    end

    reg        rst_ref = 1'b1;
    reg        rst_core = 1'b1;
    wire [1:0] clk_ok, clk_return, core_clk_ok, core_clk_return;
    clock_monitor dut (
        .clk_ref(clk_ref), .rst_ref(rst_ref), .rst_core(rst_core), .sclk(sclk), .clk_core(clk_core),
        .clk_ok(clk_ok), .clk_return(clk_return), .core_clk_ok(core_clk_ok), .core_clk_return(core_clk_return)
    );

    // count the return events of each side
    integer returns_ref = 0;
    integer returns_core = 0;
    always @(posedge clk_ref) if (clk_return[1]) returns_ref = returns_ref + 1;
    always @(posedge clk_core) if (core_clk_return[1]) returns_core = returns_core + 1;

    // note whether the right clock ever looked present in a stretch
    reg seen_present = 1'b0;
    always @(posedge clk_ref) if (clk_ok[1]) seen_present <= 1'b1;

    real t_event;

    initial begin
        $display("clock monitor testbench start");
        #200;
        rst_ref  = 1'b0;
        rst_core = 1'b0;

        // a clock at 120 MHz becomes present after four windows
        run_r = 1'b1;
        #7000;
        check(clk_ok == 2'b11 && core_clk_ok == 2'b11, "120 MHz present on both sides");
        check(returns_ref == 1 && returns_core == 1, "one return event in each domain");

        // a stopped clock is absent within two windows
        #1000;
        run_r   = 1'b0;
        t_event = $realtime;
        wait (!clk_ok[1]);
        $display("%t stop seen after %0.2f us", $realtime, ($realtime - t_event) / 1000.0);
        check($realtime - t_event <= 2560.0, "stopped clock absent within two windows");
        check(clk_ok[0], "other side unaffected");

        // a chattering input never counts as a clock
        seen_present = 1'b0;
        chatter      = 1'b1;
        run_r        = 1'b1;
        #40000;
        check(!seen_present && returns_ref == 1, "chattering input never present");

        // a clock off by more than the window is absent
        chatter      = 1'b0;
        half_r       = 5.5556;
        seen_present = 1'b0;
        #20000;
        check(!seen_present, "90 MHz clock never present");
        half_r       = 3.3;
        seen_present = 1'b0;
        #20000;
        check(!seen_present, "150 MHz clock never present");

        // the return of a good clock is announced once
        half_r = 4.1667;
        #8000;
        check(clk_ok[1] && returns_ref == 2 && returns_core == 2, "return announced once");

        // a reference reset alone clears presence until four windows pass
        rst_ref = 1'b1;
        #100;
        check(clk_ok == 2'b00, "nothing present during a reference reset");
        rst_ref = 1'b0;
        #7000;
        check(clk_ok == 2'b11, "present again after the reset");

        $display("clock_monitor: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
