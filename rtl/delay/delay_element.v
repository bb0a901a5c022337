// Delay element, both depth phases
(* keep_hierarchy *)
module delay_element (
    input  wire        clk,
    input  wire        shift,
    input  wire [53:0] shift_in,
    output wire [53:0] shift_out,
    input  wire        load,
    input  wire [19:0] step,
    input  wire [12:0] offset,
    output wire [27:0] delay
);
    // Copy the broadcast controls. The hierarchy is kept so that the copies
    // in the 64 elements are not merged back into one high-fanout net.
    reg        shift_q;
    reg        load_q;
    reg [19:0] step_q;
    reg [12:0] offset_q;

    always @(posedge clk) begin
        shift_q  <= shift;
        load_q   <= load;
        step_q   <= step;
        offset_q <= offset;
    end

    // Hold the next line's start values
    reg [53:0] shadow;

    always @(posedge clk)
        if (shift_q)
            shadow <= shift_in;

    assign shift_out = shadow;

    genvar phase;
    generate
        for (phase = 0; phase < 2; phase = phase + 1) begin : generator
            delay_generator depth_phase (
                .clk       (clk),
                .load      (load_q),
                .start     (shadow[27*phase +: 27]),
                .step      (step_q[10*phase +: 10]),
                .offset    (offset_q),
                .delay     (delay[14*phase +: 14])
            );
        end
    endgenerate
endmodule
