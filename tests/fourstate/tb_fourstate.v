// Four-state check of the top level after reset
`timescale 1ns / 1ps
module tb_fourstate;
    // Board clocks
    reg clk_ref = 1'b0;
    reg usb_clk = 1'b0;
    reg fe_clk  = 1'b0;
    always #20.0  clk_ref = ~clk_ref;
    always #5.0   usb_clk = ~usb_clk;
    always #2.083 fe_clk  = ~fe_clk;

    // Quiet front end, idle bridge, interlock closed
    reg         interlock_n = 1'b1;
    reg  [15:0] fe_data = 16'd0;
    reg         fe_frame = 1'b0;
    wire        fe_spi_sclk, fe_spi_mosi, fe_spi_cs_n, fe_reset_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    wire        usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n;
    wire        laser_fire;
    wire [1:0]  laser_lambda, status_led;

    // Hold undriven board nets low, as the board's terminations would
    pulldown dq_pull [31:0] (sdram_dq);
    pulldown data_pull [31:0] (usb_data);
    pulldown be_pull [3:0] (usb_be);

    gmunden_top dut (
        .clk_ref(clk_ref),
        .fe_l_clk(fe_clk), .fe_l_frame(fe_frame), .fe_l_data(fe_data),
        .fe_r_clk(fe_clk), .fe_r_frame(fe_frame), .fe_r_data(fe_data),
        .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_miso(1'b0),
        .fe_spi_cs_n(fe_spi_cs_n), .fe_reset_n(fe_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_txe_n(1'b1),
        .usb_rxf_n(1'b1), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
        .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n),
        .laser_fire(laser_fire), .laser_lambda(laser_lambda), .interlock_n(interlock_n),
        .status_led(status_led)
    );

    wire [42:0] control = {fe_spi_sclk, fe_spi_mosi, fe_spi_cs_n, fe_reset_n,
                           sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                           sdram_we_n, sdram_ba, sdram_a, sdram_dqm, usb_wr_n, usb_rd_n,
                           usb_oe_n, usb_reset_n, usb_wakeup_n, laser_fire, laser_lambda,
                           status_led};
    // The bridge data bus counts only while it is strobed, because its idle
    // value is free
    wire [67:0] buses = {sdram_dq, usb_wr_n ? 36'd0 : {usb_data, usb_be}};

    // Start checking once every domain has left reset
    wire in_reset = dut.rst_left | dut.rst_right | dut.rst_sdram | dut.rst_usb | dut.rst_core;
    reg  checking = 1'b0;
    always @(negedge in_reset)
        if (!checking) begin
            checking = 1'b1;
            $display("fourstate: every domain out of reset at %0t", $realtime);
        end

    // Count each change to an unknown control output or bus value
    integer unknown = 0;
    always @(control or buses)
        if (checking && (^control === 1'bx || ^buses === 1'bx)) begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("fourstate: unknown output at %0t: control %b buses %h", $time, control, buses);
        end

    // Plant an unknown on the laser pin's register when asked
    initial
        if ($test$plusargs("plant")) begin
            #5000;
            $display("fourstate: planting an unknown on the laser pin register");
            force dut.sequencer.fire_pin_next = 1'bx;
            #100;
            release dut.sequencer.fire_pin_next;
        end

    // Run for the time given in microseconds
    integer run_us;
    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("run_us=%d", run_us)) run_us = 150;
        #(run_us * 1000.0);
        if (!checking) begin
            $display("fourstate: FAIL, the design never left reset");
            $fatal(1);
        end
        $display("fourstate: %0d us run, %0d unknown control or bus values after reset", run_us, unknown);
        if (unknown != 0) begin
            $display("fourstate: FAIL");
            $fatal(1);
        end
        $display("fourstate: PASS");
        $finish;
    end
endmodule
