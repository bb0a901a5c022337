// Laser pulse sequencer
module laser_seq #(
    parameter CYCLES_PER_US = 90
) (
    input  wire        clk,
    input  wire        rst,

    // settings
    input  wire        arm,
    input  wire [15:0] pulse_period,
    input  wire [1:0]  wavelengths,
    input  wire [15:0] lambda_settle,
    input  wire [7:0]  fire_width,
    input  wire [23:0] watchdog_timeout,
    input  wire        watchdog_kick,
    input  wire        raw_request,

    // fire conditions
    input  wire        interlock_n,
    input  wire        trained_l,
    input  wire        trained_r,
    input  wire        clock_present_l,
    input  wire        clock_present_r,
    input  wire        lane_fault_l,
    input  wire        lane_fault_r,
    input  wire [8:0]  ring_free,
    input  wire        fire_kill,
    input  wire        core_stopped,

    // pins
    output wire        laser_fire,
    output wire [1:0]  laser_lambda,

    // to the frame controller and buffer
    output reg         fire = 1'b0,
    output reg  [1:0]  fire_lambda = 2'd0,
    output reg  [31:0] fire_pulse_index = 32'd0,
    output wire        fire_raw,
    output wire        raw_taken,
    output wire        ring_reserve,

    // status
    output reg  [31:0] pulse_index = 32'd0,
    output wire        interlock_closed,
    output wire        watchdog_alive,
    output wire        ring_room,
    output wire        fire_permitted,
    output reg         disarm = 1'b0,
    output reg  [5:0]  fault_events = 6'd0
);
    localparam [15:0] PERIOD_MIN = 16'd36000;

    // synchronize the pin and the side flags
    wire interlock_open;
    wire trained_l_s, trained_r_s, present_l_s, present_r_s, lane_fault_l_s, lane_fault_r_s;

    sync_bit #(.WIDTH(1), .INIT(1'b1)) interlock_s (
        .clk(clk), .rst(1'b0), .d(interlock_n), .q(interlock_open)
    );
    sync_bit #(.WIDTH(6)) side_s (
        .clk(clk), .rst(1'b0),
        .d({trained_l, trained_r, clock_present_l, clock_present_r, lane_fault_l, lane_fault_r}),
        .q({trained_l_s, trained_r_s, present_l_s, present_r_s, lane_fault_l_s, lane_fault_r_s})
    );

    // clamp the settings
    reg [15:0] period = PERIOD_MIN;
    reg [15:0] settle = 16'd0;
    reg [1:0]  group_size = 2'd2;
    reg [7:0]  width = 8'd9;

    always @(posedge clk) begin
        period     <= pulse_period < PERIOD_MIN ? PERIOD_MIN : pulse_period;
        settle     <= lambda_settle;
        group_size <= wavelengths == 2'd0 ? 2'd1 : wavelengths;
        width      <= fire_width == 8'd0 ? 8'd1 : fire_width;
    end

    // watchdog in microseconds
    reg [6:0]  prescale = 7'd0;
    reg [23:0] quiet_us = 24'd0;
    reg        alive_q = 1'b1;

    always @(posedge clk)
        if (rst || watchdog_kick) begin
            prescale <= 7'd0;
            quiet_us <= 24'd0;
        end else if (prescale == CYCLES_PER_US - 1) begin
            prescale <= 7'd0;
            if (quiet_us < watchdog_timeout)
                quiet_us <= quiet_us + 1'b1;
        end else begin
            prescale <= prescale + 1'b1;
        end

    assign watchdog_alive = quiet_us < watchdog_timeout;

    // fault events
    reg closed_q = 1'b0;
    reg present_l_q = 1'b0, present_r_q = 1'b0;
    reg lane_fault_l_q = 1'b0, lane_fault_r_q = 1'b0;

    assign interlock_closed = !interlock_open;

    wire [5:0] event_now = {
        lane_fault_r_s && !lane_fault_r_q,
        lane_fault_l_s && !lane_fault_l_q,
        present_r_q && !present_r_s,
        present_l_q && !present_l_s,
        closed_q && interlock_open,
        alive_q && !watchdog_alive
    };

    always @(posedge clk)
        if (rst) begin
            closed_q       <= 1'b0;
            alive_q        <= 1'b1;
            present_l_q    <= 1'b0;
            present_r_q    <= 1'b0;
            lane_fault_l_q <= 1'b0;
            lane_fault_r_q <= 1'b0;
            fault_events   <= 6'd0;
            disarm         <= 1'b0;
        end else begin
            closed_q       <= interlock_closed;
            alive_q        <= watchdog_alive;
            present_l_q    <= present_l_s;
            present_r_q    <= present_r_s;
            lane_fault_l_q <= lane_fault_l_s;
            lane_fault_r_q <= lane_fault_r_s;
            fault_events   <= event_now;
            disarm         <= event_now[0] || event_now[1];
        end

    // Register the inputs that arrive from other units
    reg arm_seen = 1'b0;
    reg [8:0] ring_free_seen = 9'd0;

    always @(posedge clk) begin
        arm_seen       <= arm;
        ring_free_seen <= ring_free;
    end

    // slot timing
    reg [15:0] count = 16'd0;
    reg        slot = 1'b0;

    // Take the slot's length, wavelength point and fire width as it starts.
    // A write in mid-slot could otherwise move the wavelength point behind
    // the count or end the slot at once, and the slot would fire with the
    // previous wavelength on the pin. The wavelength count needs no copy,
    // because it only steps the position at the end of the slot.
    reg [15:0] slot_last = PERIOD_MIN - 16'd1;
    reg [15:0] lambda_point = 16'd0;
    reg [7:0]  slot_width = 8'd9;

    always @(posedge clk)
        if (rst || slot) begin
            slot_last    <= period - 16'd1;
            lambda_point <= {1'b0, settle} + 17'd2 > {1'b0, period} ? 16'd0 : period - 16'd2 - settle;
            slot_width   <= width;
        end
    reg [1:0]  group_pos = 2'd0;
    reg        suppress = 1'b0;
    reg [1:0]  lambda_next = 2'd0;
    reg [7:0]  fire_left = 8'd0;
    reg        fire_go = 1'b0;
    reg        fire_pin_next = 1'b0;

    wire [15:0] count_next = slot ? 16'd0 : count + 1'b1;

    assign ring_room      = ring_free_seen >= {7'd0, group_size};
    assign fire_permitted = arm_seen && interlock_closed && watchdog_alive
                            && trained_l_s && trained_r_s && present_l_s && present_r_s;

    // Decide a slot's fire in the cycle before its last
    // The decision and the pin input then leave flip-flops. A fault since
    // the last slot holds off this one even if the side has recovered, and a
    // fault in the last cycle itself holds off the next, so a fire never
    // follows a fault by more than one period.
    wire slot_ahead = !slot && count_next >= slot_last;
    wire fire_now   = slot_ahead && fire_permitted && !suppress && event_now == 6'd0
                      && !core_stopped && (group_pos != 2'd0 || ring_room);
    wire pin_ahead  = fire_go ? slot_width > 8'd1 : fire_left > 8'd2;

    always @(posedge clk)
        if (rst) begin
            count       <= 16'd0;
            slot        <= 1'b0;
            group_pos   <= 2'd0;
            suppress    <= 1'b0;
            pulse_index <= 32'd0;
            fire_go     <= 1'b0;
            fire        <= 1'b0;
            lambda_next <= 2'd0;
        end else begin
            count    <= count_next;
            slot     <= slot_ahead;
            suppress <= (suppress && !slot) || event_now != 6'd0;
            fire_go  <= fire_now;
            fire     <= fire_go;

            // count every slot, fired or held off
            if (slot) begin
                pulse_index      <= pulse_index + 1'b1;
                fire_pulse_index <= pulse_index;
                fire_lambda      <= group_pos;
                if (!fire_go)
                    group_pos <= 2'd0;
                else if (group_pos + 2'd1 >= group_size)
                    group_pos <= 2'd0;
                else
                    group_pos <= group_pos + 1'b1;
            end

            // select the next wavelength ahead of its slot
            if (count == lambda_point)
                lambda_next <= group_pos;
        end

    assign fire_raw     = raw_request;
    assign raw_taken    = fire && raw_request;
    assign ring_reserve = fire;

    // fire pulse width
    always @(posedge clk)
        if (rst)
            fire_left <= 8'd0;
        else if (fire_go)
            fire_left <= slot_width;
        else if (fire_left != 8'd0)
            fire_left <= fire_left - 1'b1;

    // Register the pin input a cycle ahead
    always @(posedge clk)
        if (rst) fire_pin_next <= 1'b0;
        else     fire_pin_next <= !core_stopped && (fire_now || pin_ahead);

    // The fire register sits in its I/O cell and is cleared asynchronously
    // by the oscillator monitor, so a stopped core clock cannot hold it high.
    // Its input is held low while the monitor's flag is seen in the core, so
    // the clear is never released with a one at the input.
    (* keep *) OFS1P3DX fire_reg (
        .D(fire_pin_next), .SP(1'b1), .SCLK(clk), .CD(fire_kill | rst), .Q(laser_fire)
    );

    genvar i;
    generate for (i = 0; i < 2; i = i + 1) begin : lambda_pin
        (* keep *) OFS1P3DX lambda_reg (
            .D(lambda_next[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(laser_lambda[i])
        );
    end endgenerate
endmodule
