// Delay element, both depth phases
(* keep_hierarchy *)
module delay_element (
    input  wire        clk,
    input  wire        shift,
    input  wire [45:0] shift_in,
    output wire [45:0] shift_out,
    input  wire        load,
    input  wire [8:0]  depth_pair,
    input  wire [12:0] offset,
    output wire [27:0] delay
);
    // Copy the broadcast controls. The hierarchy is kept so that the copies
    // in the 64 elements are not merged back into one high-fanout net.
    reg        shift_q;
    reg        load_q;
    reg [8:0]  depth_pair_q;
    reg [12:0] offset_q;

    always @(posedge clk) begin
        shift_q      <= shift;
        load_q       <= load;
        depth_pair_q <= depth_pair;
        offset_q     <= offset;
    end

    // Hold the next line's start values
    reg [45:0] shadow;

    always @(posedge clk)
        if (shift_q)
            shadow <= shift_in;

    assign shift_out = shadow;

    // Load the low bits shared by both phases
    reg [5:0] low_q;

    always @(posedge clk)
        if (load_q)
            low_q <= shadow[5:0];

    genvar phase;
    generate
        for (phase = 0; phase < 2; phase = phase + 1) begin : generator
            delay_generator #(.PHASE(phase)) depth_phase (
                .clk        (clk),
                .load       (load_q),
                .start      (shadow[6 + 20*phase +: 20]),
                .low        (low_q),
                .depth_pair (depth_pair_q),
                .offset     (offset_q),
                .delay      (delay[14*phase +: 14])
            );
        end
    endgenerate
endmodule
