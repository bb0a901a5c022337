// Laser sequencer testbench
`timescale 1ns/1ps
module tb_laser_seq;
    reg clk = 1'b0;
    always #5.556 clk = ~clk;
    reg rst = 1'b1;

    reg         arm = 1'b0, kick = 1'b0, raw_request = 1'b0;
    reg  [15:0] pulse_period = 16'd36000, lambda_settle = 16'd900;
    reg  [1:0]  wavelengths = 2'd2;
    reg  [7:0]  fire_width = 8'd9;
    reg  [23:0] watchdog_timeout = 24'd250000;
    reg         interlock_n = 1'b0;
    reg         trained_l = 1'b1, trained_r = 1'b1, present_l = 1'b1, present_r = 1'b1;
    reg         lane_fault_l = 1'b0, lane_fault_r = 1'b0;
    reg  [8:0]  ring_free = 9'd256;

    wire        laser_fire;
    wire [1:0]  laser_lambda, fire_lambda;
    wire        fire, fire_raw, raw_taken, ring_reserve, disarm;
    wire [31:0] fire_pulse_index, pulse_index;
    wire        interlock_closed, watchdog_alive, ring_room, fire_permitted;
    wire [5:0]  fault_events;

    laser_seq dut (
        .clk(clk), .rst(rst),
        .arm(arm), .pulse_period(pulse_period), .wavelengths(wavelengths),
        .lambda_settle(lambda_settle), .fire_width(fire_width), .watchdog_timeout(watchdog_timeout),
        .watchdog_kick(kick), .raw_request(raw_request),
        .interlock_n(interlock_n), .trained_l(trained_l), .trained_r(trained_r),
        .clock_present_l(present_l), .clock_present_r(present_r),
        .lane_fault_l(lane_fault_l), .lane_fault_r(lane_fault_r),
        .ring_free(ring_free), .fire_kill(1'b0), .core_stopped(1'b0),
        .laser_fire(laser_fire), .laser_lambda(laser_lambda),
        .fire(fire), .fire_lambda(fire_lambda), .fire_pulse_index(fire_pulse_index),
        .fire_raw(fire_raw), .raw_taken(raw_taken), .ring_reserve(ring_reserve),
        .pulse_index(pulse_index), .interlock_closed(interlock_closed),
        .watchdog_alive(watchdog_alive), .ring_room(ring_room), .fire_permitted(fire_permitted),
        .disarm(disarm), .fault_events(fault_events)
    );

    integer errors = 0, inject = 0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    // collect fault events
    reg [5:0] events_seen = 6'd0;
    always @(posedge clk) events_seen <= events_seen | fault_events;

    // the host register: a disarm clears arm
    always @(posedge clk)
        if (disarm)
            arm <= 1'b0;

    // record every fire
    integer cycle = 0;
    integer fires = 0, last_fire_cycle = -1, last_index = -1;
    integer period_seen = 0, width_count = 0, width_seen = 0;
    integer lambda_change_cycle = -1, settle_seen = -1;
    reg [1:0] lambda_log [0:63];
    integer   index_log [0:63];
    reg       fire_q = 1'b0;
    reg [1:0] laser_lambda_q = 2'd0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        laser_lambda_q <= laser_lambda;
        if (laser_lambda != laser_lambda_q)
            lambda_change_cycle = cycle;

        fire_q <= laser_fire;
        if (laser_fire)
            width_count = width_count + 1;
        if (!laser_fire && fire_q) begin
            width_seen = width_count;
            width_count = 0;
        end

        if (laser_fire && !fire_q) begin
            if (!fire)
                fail("fire output not aligned with the fire pin");
            if (last_fire_cycle >= 0)
                period_seen = cycle - last_fire_cycle;
            last_fire_cycle = cycle;
            settle_seen = lambda_change_cycle >= 0 ? cycle - lambda_change_cycle : -1;
            if (laser_lambda != fire_lambda)
                fail("wavelength pin differs from the fire's wavelength");
        end
        if (fire) begin
            if (!laser_fire)
                fail("fire without the fire pin");
            if (fires < 64) begin
                lambda_log[fires] = fire_lambda;
                index_log[fires] = fire_pulse_index;
            end
            fires = fires + 1;
            last_index = fire_pulse_index;
        end
    end

    // watchdog kicks while kicking is on
    reg kicking = 1'b1;
    always @(posedge clk) kick <= kicking && (cycle % 9000 == 0);

    // return two cycles after a slot, once its fire has been counted
    task wait_slots(input integer slots);
        repeat (slots) begin
            @(negedge clk);
            while (!dut.slot) @(negedge clk);
            repeat (2) @(negedge clk);
        end
    endtask

    // return in the cycle of the next fire of the given wavelength
    task wait_fire(input [1:0] lambda);
        begin
            @(posedge clk);
            while (!(fire && fire_lambda == lambda)) @(posedge clk);
            #1;
        end
    endtask

    integer first, k, fires_before, index_before, expiry_cycle;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        if ($test$plusargs("inject"))
            inject = 1;
        repeat (5) @(posedge clk);
        #1 rst = 1'b0;
        arm = 1'b1;

        // period, width, settle and alternation with two wavelengths
        $display("tb_laser_seq: period, width, settle, two wavelengths");
        wait_slots(6);
        repeat (50) @(posedge clk);
        if (period_seen != 36000) fail("period wrong");
        if (width_seen != 9) fail("fire width wrong");
        if (settle_seen != (inject ? 901 : 900)) fail("settle time wrong");
        if (fires != 6) fail("expected six fires");
        for (k = 0; k < 6 && k < fires; k = k + 1) begin
            if (lambda_log[k] != k % 2) fail("wavelengths do not alternate");
            if (index_log[k] != k) fail("pulse index not consecutive");
        end

        // clamp and new settings
        $display("tb_laser_seq: clamped period, three wavelengths, width 20, settle 5000");
        pulse_period = 16'd1000;
        wavelengths = 2'd3;
        fire_width = 8'd20;
        lambda_settle = 16'd5000;
        wait_slots(2);
        first = fires;
        wait_slots(6);
        repeat (50) @(posedge clk);
        if (period_seen != 36000) fail("period not clamped to 36000");
        if (width_seen != 20) fail("fire width wrong");
        if (settle_seen != 5000 && settle_seen != -1) fail("settle time wrong");
        for (k = first; k < fires - 1; k = k + 1)
            if (lambda_log[k + 1] != (lambda_log[k] + 1) % 3) fail("three wavelengths do not cycle");
        pulse_period = 16'd40000;
        wait_slots(3);
        repeat (50) @(posedge clk);
        if (period_seen != 40000) fail("period 40000 wrong");

        // one wavelength
        $display("tb_laser_seq: one wavelength");
        wavelengths = 2'd1;
        wait_slots(2);
        first = fires;
        wait_slots(3);
        for (k = first; k < fires; k = k + 1)
            if (lambda_log[k] != 0) fail("one wavelength must stay at zero");

        // ring hold-off at a group start leaves a gap in the index
        $display("tb_laser_seq: ring hold-off");
        wavelengths = 2'd2;
        pulse_period = 16'd36000;
        wait_slots(3);
        while (dut.group_pos != 0) wait_slots(1);
        ring_free = 9'd1;
        fires_before = fires;
        index_before = pulse_index;
        wait_slots(3);
        if (fires != fires_before) fail("fired without ring room for a group");
        ring_free = 9'd2;
        wait_slots(1);
        repeat (10) @(posedge clk);
        if (fires != fires_before + 1) fail("no fire after ring room returned");
        if (last_index != index_before + 3) fail("pulse index gap wrong after a ring hold-off");
        if (lambda_log[fires - 1] != 0) fail("group must restart at wavelength zero");
        ring_free = 9'd256;

        // untrained side
        $display("tb_laser_seq: untrained side");
        wait_slots(2);
        trained_r = 1'b0;
        fires_before = fires;
        wait_slots(3);
        if (fires != fires_before) fail("fired with an untrained side");
        trained_r = 1'b1;
        wait_slots(2);
        if (fires == fires_before) fail("no fire after training");

        // a clock lost and back between two slots still holds off the next
        $display("tb_laser_seq: clock lost between slots");
        wait_slots(1);
        repeat (1000) @(posedge clk);
        present_l = 1'b0;
        repeat (100) @(posedge clk);
        present_l = 1'b1;
        fires_before = fires;
        wait_slots(1);
        repeat (10) @(posedge clk);
        if (fires != fires_before) fail("fired after a clock loss");
        wait_slots(2);
        if (fires == fires_before) fail("no fire after the clock returned");

        // lane fault
        $display("tb_laser_seq: lane fault");
        wait_slots(1);
        repeat (1000) @(posedge clk);
        lane_fault_r = 1'b1;
        repeat (10) @(posedge clk);
        lane_fault_r = 1'b0;
        fires_before = fires;
        wait_slots(1);
        repeat (10) @(posedge clk);
        if (fires != fires_before) fail("fired after a lane fault");
        if (events_seen[5:2] != 4'b1001) fail("clock loss or lane fault not reported");

        // interlock opening disarms
        $display("tb_laser_seq: interlock");
        wait_slots(2);
        interlock_n = 1'b1;
        repeat (10) @(posedge clk);
        if (arm) fail("interlock opening did not disarm");
        if (!events_seen[1]) fail("interlock opening not reported");
        interlock_n = 1'b0;
        fires_before = fires;
        wait_slots(3);
        if (fires != fires_before) fail("fired after the interlock opened without re-arming");
        arm = 1'b1;
        wait_slots(3);
        if (fires == fires_before) fail("no fire after re-arming");

        // watchdog expiry stops fire within one period
        $display("tb_laser_seq: watchdog");
        watchdog_timeout = 24'd200;
        kicking = 1'b0;
        @(posedge clk) while (watchdog_alive) @(posedge clk);
        expiry_cycle = cycle;
        fires_before = fires;
        repeat (10) @(posedge clk);
        if (arm) fail("watchdog expiry did not disarm");
        if (!events_seen[0]) fail("watchdog expiry not reported");
        wait_slots(3);
        if (fires != fires_before) fail("fired after a watchdog expiry");
        if (last_fire_cycle > expiry_cycle) fail("fire after the expiry");
        kicking = 1'b1;
        watchdog_timeout = 24'd250000;
        repeat (20000) @(posedge clk);
        arm = 1'b1;
        wait_slots(3);
        if (fires == fires_before) fail("no fire after kick and re-arm");

        // Settings written in mid-slot take effect from the next slot. The
        // pin must match the fire's wavelength at every fire (checked above).
        $display("tb_laser_seq: settle raised in mid-slot");
        wavelengths = 2'd2;
        fire_width = 8'd9;
        pulse_period = 16'd36000;
        lambda_settle = 16'd900;
        wait_slots(3);
        wait_fire(0);
        repeat (8438) @(posedge clk);
        lambda_settle = 16'd34000;
        wait_fire(1);
        if (period_seen != 36000 || settle_seen != 900) fail("slot in progress lost its period or settle time");
        wait_fire(0);
        if (period_seen != 36000 || settle_seen != 34000) fail("new settle time not taken in the next slot");

        $display("tb_laser_seq: period lowered in mid-slot");
        pulse_period = 16'd40000;
        lambda_settle = 16'd900;
        wait_slots(3);
        wait_fire(0);
        repeat (36500) @(posedge clk);
        pulse_period = 16'd36000;
        wait_fire(1);
        if (period_seen != 40000 || settle_seen != 900) fail("slot in progress lost its period or settle time");
        wait_fire(0);
        if (period_seen != 36000 || settle_seen != 900) fail("new period not taken in the next slot");

        $display("tb_laser_seq: width and wavelengths written in mid-slot");
        wait_fire(1);
        repeat (20000) @(posedge clk);
        fire_width = 8'd30;
        wavelengths = 2'd3;
        wait_fire(0);
        repeat (40) @(posedge clk);
        if (width_seen != 9) fail("slot in progress lost its fire width");
        wait_fire(1);
        repeat (40) @(posedge clk);
        if (width_seen != 30) fail("new fire width not taken in the next slot");
        wait_fire(2);
        fire_width = 8'd9;

        // writes in the cycles around a slot's end, each of which must
        // give either the old or the new setting, never a mixture
        $display("tb_laser_seq: writes around the end of a slot");
        for (k = 0; k < 12; k = k + 1) begin
            @(posedge clk) while (!fire) @(posedge clk);
            repeat (pulse_period - 8 + k) @(posedge clk);
            if (k % 2 == 0) pulse_period = pulse_period == 16'd36000 ? 16'd36400 : 16'd36000;
            else            lambda_settle = lambda_settle == 16'd900 ? 16'd3000 : 16'd900;
            wait_slots(2);
            repeat (20) @(posedge clk);
            if (period_seen != 36000 && period_seen != 36400) fail("period is neither setting");
            if (settle_seen != 900 && settle_seen != 3000) fail("settle time is neither setting");
            if (k % 2 == 0 && settle_seen != lambda_settle) fail("settle time moved with the period");
        end

        // raw request rides on the fire
        $display("tb_laser_seq: raw request");
        raw_request = 1'b1;
        @(posedge clk) while (!fire) @(posedge clk);
        if (!fire_raw || !raw_taken) fail("raw request not taken at the fire");

        $display("tb_laser_seq: %0d fires, pulse index %0d", fires, pulse_index);
        if (errors == 0)
            $display("PASS tb_laser_seq");
        else
            $display("FAIL tb_laser_seq: %0d errors", errors);
        $finish;
    end
endmodule
