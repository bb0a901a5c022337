// Reset controller testbench
`timescale 1ns/1ps
module tb_reset_ctrl;
    reg clk_ref = 1'b0, clk_core = 1'b0, clk_sdram = 1'b0, usb_clk = 1'b0, sclk_l = 1'b0, sclk_r = 1'b0;
    always #20    clk_ref   = ~clk_ref;
    always #5.556 clk_core  = ~clk_core;
    always #3.75  clk_sdram = ~clk_sdram;
    always #5     usb_clk   = ~usb_clk;
    always #4.167 sclk_l    = ~sclk_l;
    always #4.2   sclk_r    = ~sclk_r;

    reg       lock_core = 1'b0, lock_sdram = 1'b0;
    reg [4:0] request = 5'd0;
    reg       return_l = 1'b0, return_r = 1'b0;
    wire      rst_left, rst_right, rst_sdram, rst_usb, rst_core, por_usb, usb_reset_n;

    reset_ctrl dut (
        .clk_ref(clk_ref), .pll_lock_core(lock_core), .pll_lock_sdram(lock_sdram),
        .clk_core(clk_core), .clk_sdram(clk_sdram), .usb_clk(usb_clk), .sclk_l(sclk_l), .sclk_r(sclk_r),
        .reset_request(request), .clock_return_l(return_l), .clock_return_r(return_r),
        .rst_left(rst_left), .rst_right(rst_right), .rst_sdram(rst_sdram), .rst_usb(rst_usb),
        .rst_core(rst_core), .por_usb(por_usb), .usb_reset_n(usb_reset_n)
    );

    wire [5:0] resets = {por_usb, rst_core, rst_usb, rst_sdram, rst_right, rst_left};

    integer errors = 0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    // shortest reset pulse seen per output
    realtime rise [0:5];
    realtime shortest [0:5];
    reg [5:0] resets_q = 6'b111111;
    reg [5:0] pulsed = 6'd0;
    integer k;
    initial for (k = 0; k < 6; k = k + 1) begin rise[k] = 0.0; shortest[k] = 1.0e9; end
    always @(resets) begin
        for (k = 0; k < 6; k = k + 1) begin
            if (resets[k] && !resets_q[k]) begin
                rise[k] = $realtime;
                pulsed[k] = 1'b1;
            end
            if (!resets[k] && resets_q[k] && rise[k] > 0.0 && $realtime - rise[k] < shortest[k])
                shortest[k] = $realtime - rise[k];
        end
        resets_q = resets;
    end

    // a request from the core domain, one core cycle long
    task core_request(input integer bit_index);
        begin
            pulsed = 6'd0;
            @(posedge clk_core) #1 request[bit_index] = 1'b1;
            @(posedge clk_core) #1 request = 5'd0;
            #3000;
        end
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 0);
        $display("tb_reset_ctrl: power-on waits for both locks");
        #2000;
        if (resets != 6'b111111 || usb_reset_n) fail("resets released before the PLLs locked");
        lock_core = 1'b1;
        #2000;
        if (resets != 6'b111111) fail("resets released with one PLL locked");
        lock_sdram = 1'b1;
        #2000;
        if (resets != 6'b000000 || !usb_reset_n) fail("resets not released after both locks");

        $display("tb_reset_ctrl: each domain alone");
        core_request(0);
        if (pulsed != 6'b000001) fail("left request reset other domains");
        core_request(1);
        if (pulsed != 6'b000010) fail("right request reset other domains");
        core_request(2);
        if (pulsed != 6'b000100) fail("SDRAM request reset other domains");
        core_request(3);
        if (pulsed != 6'b001000) fail("bridge request touched the power-on reset");
        core_request(4);
        if (pulsed != 6'b010000) fail("core request did not complete alone");
        if (rst_core) fail("core reset did not end");

        $display("tb_reset_ctrl: clock return");
        pulsed = 6'd0;
        @(posedge clk_ref) #1 return_l = 1'b1;
        @(posedge clk_ref) #1 return_l = 1'b0;
        #3000;
        @(posedge clk_ref) #1 return_r = 1'b1;
        @(posedge clk_ref) #1 return_r = 1'b0;
        #3000;
        if (pulsed != 6'b000011) fail("clock return reset the wrong domains");

        $display("tb_reset_ctrl: PLL lock lost");
        pulsed = 6'd0;
        lock_sdram = 1'b0;
        #1000;
        if (!rst_sdram || rst_core) fail("SDRAM PLL unlock handled wrong");
        lock_sdram = 1'b1;
        #2000;
        if (rst_sdram) fail("SDRAM reset did not end after relock");
        if (pulsed != 6'b000100) fail("SDRAM PLL unlock reset other domains");

        // every pulse lasts at least 16 reference cycles
        for (k = 0; k < 5; k = k + 1)
            if (shortest[k] < 16 * 40.0) begin
                $display("  reset %0d lasted %0.0f ns", k, shortest[k]);
                fail("reset pulse shorter than 16 reference cycles");
            end

        if (errors == 0)
            $display("PASS tb_reset_ctrl");
        else
            $display("FAIL tb_reset_ctrl: %0d errors", errors);
        $finish;
    end
endmodule
