// Core clock monitor testbench
`timescale 1ns/1ps
module tb_osc_monitor;
    reg clk_core = 1'b0, clk_osc = 1'b0;
    reg core_running = 1'b1;
    real osc_half = 12.9;
    always #5.556 if (core_running) clk_core = ~clk_core;
    always #(osc_half) clk_osc = ~clk_osc;

    reg  rst = 1'b1;
    wire fire_kill, core_stopped;
    wire laser_fire, fire;
    wire [5:0] fault_events;

    osc_monitor monitor (
        .clk_core(clk_core), .clk_osc(clk_osc), .fire_kill(fire_kill), .core_stopped(core_stopped)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    laser_seq sequencer (
        .clk(clk_core), .rst(rst),
        .arm(1'b1), .pulse_period(16'd36000), .wavelengths(2'd2), .lambda_settle(16'd900),
        .fire_width(8'd255), .watchdog_timeout(24'd250000), .watchdog_kick(1'b1), .raw_request(1'b0),
        .interlock_n(1'b0), .trained_l(1'b1), .trained_r(1'b1),
        .clock_present_l(1'b1), .clock_present_r(1'b1), .lane_fault_l(1'b0), .lane_fault_r(1'b0),
        .ring_free(9'd256), .fire_kill(fire_kill), .core_stopped(core_stopped),
        .laser_fire(laser_fire), .laser_lambda(),
        .fire(fire), .fire_lambda(), .fire_pulse_index(), .fire_raw(), .raw_taken(), .ring_reserve(),
        .pulse_index(), .interlock_closed(), .watchdog_alive(), .ring_room(), .fire_permitted(),
        .disarm(), .fault_events(fault_events)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    integer errors = 0, fires = 0, kills = 0;
    reg fire_q = 1'b0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    always @(posedge clk_core) if (fire) fires = fires + 1;
    always @(posedge fire_kill) kills = kills + 1;

    realtime stop_time, clear_time;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        #100 rst = 1'b0;

        // no false alarm at either end of the oscillator range
        $display("tb_osc_monitor: running core, oscillator at 44.6 MHz");
        osc_half = 11.2;
        #1000000;
        $display("tb_osc_monitor: running core, oscillator at 33 MHz");
        osc_half = 15.15;
        #1000000;
        if (kills != 0) fail("monitor fired while the core clock ran");
        if (fires < 4) fail("sequencer did not fire");

        // stop the core clock in the middle of a fire pulse
        $display("tb_osc_monitor: core clock stops with the fire pin high");
        osc_half = 12.9;
        @(posedge laser_fire);
        #200 core_running = 1'b0;
        stop_time = $realtime;
        if (!laser_fire) fail("fire pin fell before the clock stopped");
        wait (!laser_fire);
        clear_time = $realtime;
        $display("tb_osc_monitor: fire pin cleared %0.0f ns after the core clock stopped",
                 clear_time - stop_time);
        if (clear_time - stop_time > 5000.0) fail("fire pin not cleared within 5 us");
        #20000;
        if (laser_fire) fail("fire pin rose again with the core clock stopped");

        // the clock comes back
        $display("tb_osc_monitor: core clock returns");
        core_running = 1'b1;
        #20000;
        if (fire_kill) fail("monitor did not release after the clock returned");
        fires = 0;
        #900000;
        if (fires == 0) fail("no fire after the core clock returned");

        if (errors == 0)
            $display("PASS tb_osc_monitor");
        else
            $display("FAIL tb_osc_monitor: %0d errors", errors);
        $finish;
    end
endmodule
