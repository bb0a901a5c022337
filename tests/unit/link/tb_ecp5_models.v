// ECP5 primitive model testbench
`timescale 1ns / 1ps
module tb_ecp5_models;
    integer passed = 0;
    integer failed = 0;

    task check(input ok, input [8*48-1:0] name);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // reference clock 25 MHz
    reg clk_ref = 1'b0;
    reg ref_run = 1'b1;
    always #20.0 if (ref_run) clk_ref = ~clk_ref;

    // PLL A of the core clock
    reg  pll_rst = 1'b1;
    wire pll_op, pll_os, pll_lock;
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(8), .CLKOP_CPHASE(7),
        .CLKOS_DIV(16), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(19), .CLKOS_FPHASE(0)
    ) pll (
        .CLKI(clk_ref), .CLKFB(pll_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // internal oscillator
    wire osc;
    OSCG #(.DIV(8)) oscillator (.OSC(osc));

    // edge clock path
    reg  eclk_in = 1'b0;
    reg  eclk_run = 1'b1;
    reg  stop = 1'b0;
    reg  div_rst = 1'b1;
    reg  align = 1'b0;
    wire eclk, sclk;
    always #2.0833 if (eclk_run) eclk_in = ~eclk_in;
    ECLKSYNCB eclk_sync (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(align), .CDIVX(sclk));

    // delay line
    reg  delay_in = 1'b0;
    reg  loadn = 1'b0;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire delay_out, cflag;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(2)) delay (
        .A(delay_in), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delay_out), .CFLAG(cflag)
    );

    // x2 input register fed with a known bit stream
    reg  serial = 1'b0;
    wire q0, q1, q2, q3;
    IDDRX2F iddr2 (.D(serial), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
                   .Q3(q3), .Q2(q2), .Q1(q1), .Q0(q0));

    // x1 output looped into an x1 input
    reg  d0 = 1'b0, d1 = 1'b0;
    wire loop, r0, r1;
    ODDRX1F oddr (.SCLK(sclk), .RST(div_rst), .D0(d0), .D1(d1), .Q(loop));
    IDDRX1F iddr1 (.D(loop), .SCLK(sclk), .RST(div_rst), .Q0(r0), .Q1(r1));

    reg op_last = 1'b0, os_last = 1'b0, osc_last = 1'b0, sclk_last = 1'b0;

    real op_rise = 0.0;
    always @(posedge pll_op) op_rise = $realtime;

    // count rising edges over a window
    task count_edges(input integer which, input real window, output integer edges);
        real t_end;
        begin
            edges = 0;
            op_last = pll_op;
            os_last = pll_os;
            osc_last = osc;
            sclk_last = sclk;
            t_end = $realtime + window;
            while ($realtime < t_end) begin
                #0.1;
                case (which)
                    0: if (pll_op && !op_last) edges = edges + 1;
                    1: if (pll_os && !os_last) edges = edges + 1;
                    2: if (osc && !osc_last) edges = edges + 1;
                    default: if (sclk && !sclk_last) edges = edges + 1;
                endcase
                op_last = pll_op;
                os_last = pll_os;
                osc_last = osc;
                sclk_last = sclk;
            end
        end
    endtask

    integer edges;
    integer i;
    real    t_rise_in, t_rise_out;
    reg [23:0] pattern;
    reg [159:0] stream;
    reg        found;


    initial begin
        $display("ECP5 model checks start");

        // check PLL lock and frequencies
        #200 pll_rst = 1'b0;
        wait (pll_lock);
        check($realtime < 3000.0, "PLL locks after 32 steady periods");
        found = 1'b0;
        repeat (6) begin
            @(posedge clk_ref);
            #0.01;
            if ($realtime - op_rise < 0.02) found = 1'b1;
        end
        check(found, "PLL CLKOP aligned to CLKI at zero phase");
        count_edges(0, 1000.0, edges);
        check(edges >= 89 && edges <= 91, "PLL CLKOP 90 MHz");
        count_edges(1, 1000.0, edges);
        check(edges >= 44 && edges <= 46, "PLL CLKOS 45 MHz");

        // check the oscillator
        count_edges(2, 1000.0, edges);
        check(edges >= 38 && edges <= 39, "OSCG DIV 8 about 38.75 MHz");

        // check lock loss on a stopped reference
        ref_run = 1'b0;
        #500;
        check(!pll_lock && !pll_op, "PLL loses lock when the reference stops");
        ref_run = 1'b1;
        wait (pll_lock);
        check(1'b1, "PLL locks again");

        // check the divider
        div_rst = 1'b0;
        count_edges(3, 1000.0, edges);
        check(edges >= 119 && edges <= 121, "CLKDIVF DIV 2.0 gives 120 MHz");

        // check ALIGNWD moves the divided clock by one edge clock cycle
        @(posedge sclk);
        t_rise_in = $realtime;
        @(negedge eclk);
        align = 1'b1;
        @(negedge eclk);
        @(negedge eclk);
        align = 1'b0;
        repeat (4) @(posedge sclk);
        t_rise_out = $realtime;
        check(((t_rise_out - t_rise_in) / 4.1666) > 8.5 && ((t_rise_out - t_rise_in) / 4.1666) < 9.5,
              "CLKDIVF ALIGNWD slips one edge clock");

        // check STOP holds the edge clock low
        @(posedge eclk_in);
        stop = 1'b1;
        repeat (4) @(posedge eclk_in);
        #1.0;
        check(eclk == 1'b0, "ECLKSYNCB STOP holds ECLKO low");
        count_edges(3, 100.0, edges);
        check(edges == 0, "ECLKSYNCB STOP stops the divided clock");
        stop = 1'b0;
        repeat (4) @(posedge eclk_in);

        // check the delay taps
        #1.0 loadn = 1'b1;
        #5.0 delay_in = 1'b1;
        t_rise_in = $realtime;
        @(posedge delay_out);
        t_rise_out = $realtime;
        check(t_rise_out - t_rise_in > 0.045 && t_rise_out - t_rise_in < 0.055, "DELAYF starts at DEL_VALUE taps");
        direction = 1'b0;
        for (i = 0; i < 10; i = i + 1) begin
            #2 move = 1'b1;
            #2 move = 1'b0;
        end
        #5.0 delay_in = 1'b0;
        t_rise_in = $realtime;
        @(negedge delay_out);
        t_rise_out = $realtime;
        check(t_rise_out - t_rise_in > 0.295 && t_rise_out - t_rise_in < 0.305, "DELAYF steps 25 ps a tap");
        for (i = 0; i < 130; i = i + 1) begin
            #2 move = 1'b1;
            #2 move = 1'b0;
        end
        check(cflag, "DELAYF CFLAG at tap 127 moving up");
        direction = 1'b1;
        #1;
        check(!cflag, "DELAYF CFLAG clear moving down");
        loadn = 1'b0;
        #2 loadn = 1'b1;
        #5.0 delay_in = 1'b1;
        t_rise_in = $realtime;
        @(posedge delay_out);
        check($realtime - t_rise_in > 0.045 && $realtime - t_rise_in < 0.055, "DELAYF LOADN restores DEL_VALUE");

        // check the x2 bit order, bits sent half an edge clock period apart
        pattern = 24'hA5C3E1;
        found = 1'b0;
        @(posedge eclk);
        #1.0;
        fork
            begin : send
                for (i = 0; i < 200; i = i + 1) begin
                    serial = pattern[23 - (i % 24)];
                    #2.0833;
                end
            end
            begin : watch
                repeat (40) begin
                    @(posedge sclk);
                    #0.5;
                    stream = {stream[155:0], q0, q1, q2, q3};
                end
                for (i = 0; i <= 136; i = i + 1)
                    if (stream[i +: 24] == pattern) found = 1'b1;
            end
        join
        check(found, "IDDRX2F Q0 is the first bit in time");

        // check the x1 loop back
        @(negedge sclk);
        d0 = 1'b1;
        d1 = 1'b0;
        repeat (4) @(posedge sclk);
        #0.5;
        check(r0 == 1'b1 && r1 == 1'b0, "ODDRX1F to IDDRX1F keeps D0 before D1");
        @(negedge sclk);
        d0 = 1'b0;
        d1 = 1'b1;
        repeat (4) @(posedge sclk);
        #0.5;
        check(r0 == 1'b0 && r1 == 1'b1, "ODDRX1F to IDDRX1F second pattern");

        $display("ecp5_models: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
