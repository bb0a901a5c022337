// Core clock monitor
module osc_monitor #(
    parameter QUIET_LOG2 = 7
) (
    input  wire clk_core,
    input  wire clk_osc,
    output reg  fire_kill = 1'b0,
    output wire core_stopped
);
    // Toggle the heartbeat every 16 core cycles. A slow toggle stays visible
    // to the oscillator whatever the ratio of the two clocks.
    reg [4:0] beat = 5'd0;
    always @(posedge clk_core)
        beat <= beat + 1'b1;

    // watch for a change on the oscillator
    wire beat_osc;
    sync_bit beat_s (.clk(clk_osc), .rst(1'b0), .d(beat[4]), .q(beat_osc));

    reg                beat_seen = 1'b0;
    reg [QUIET_LOG2:0] quiet = {(QUIET_LOG2 + 1){1'b0}};

    always @(posedge clk_osc) begin
        beat_seen <= beat_osc;
        if (beat_osc != beat_seen)
            quiet <= {(QUIET_LOG2 + 1){1'b0}};
        else if (!quiet[QUIET_LOG2])
            quiet <= quiet + 1'b1;
        fire_kill <= quiet[QUIET_LOG2];
    end

    // flag for the core
    sync_bit stopped_s (.clk(clk_core), .rst(1'b0), .d(fire_kill), .q(core_stopped));
endmodule
