// Lane receiver
module lane_rx #(
    parameter [23:0] PATTERN = 24'hFFF000
) (
    input  wire        sclk,
    input  wire        eclk,
    input  wire        rst,
    input  wire        pad,

    // delay line
    input  wire        delay_loadn,
    input  wire        sweep_move,
    input  wire        centre_move,
    input  wire [6:0]  centre_count,

    // word boundary
    input  wire [2:0]  timer,
    input  wire        align_clear,
    input  wire        align_check,
    output reg  [23:0] word = 24'd0,
    output reg  [2:0]  phase = 3'd0,
    output reg         aligned = 1'b0,

    // eye search
    input  wire        eye_clear,
    input  wire        dwell_first,
    input  wire        dwell_check,
    input  wire        tap_end,
    input  wire [6:0]  tap,
    output reg         eye_found = 1'b0
);
    // delay and deserialize
    wire       delayed;
    wire       limit_flag;
    wire [3:0] nibble;
    reg        move = 1'b0;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(pad), .LOADN(delay_loadn), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG(limit_flag)
    );

    IDDRX2F deserializer (
        .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(nibble[3]), .Q1(nibble[2]), .Q2(nibble[1]), .Q3(nibble[0])
    );

    // shift in four bits a cycle at the bit offset
    reg [3:0]  nibble_prev = 4'd0;
    reg [1:0]  bit_offset = 2'd0;
    reg [23:0] shifter = 24'd0;
    wire [7:0] window = {nibble_prev, nibble};
    reg  [3:0] nibble_aligned;

    always @(*)
        case (bit_offset)
            2'd0: nibble_aligned = window[7:4];
            2'd1: nibble_aligned = window[6:3];
            2'd2: nibble_aligned = window[5:2];
            default: nibble_aligned = window[4:1];
        endcase

    always @(posedge sclk) begin
        nibble_prev <= nibble;
        shifter     <= {shifter[19:0], nibble_aligned};
    end

    // take the word at this lane's own phase
    always @(posedge sclk)
        if (timer == phase) word <= shifter;

    // slip one bit later on a mismatch
    always @(posedge sclk or posedge rst)
        if (rst) begin
            bit_offset <= 2'd0;
            phase      <= 3'd0;
            aligned    <= 1'b0;
        end else if (align_clear) begin
            bit_offset <= 2'd0;
            phase      <= 3'd0;
            aligned    <= 1'b0;
        end else if (align_check && !aligned) begin
            if (word == PATTERN) begin
                aligned <= 1'b1;
            end else begin
                bit_offset <= bit_offset + 2'd1;
                if (bit_offset == 2'd3) phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
            end
        end

    // track the widest run of taps with one steady word
    reg [23:0] reference = 24'd0;
    reg [23:0] last_reference = 24'd0;
    reg        same_word = 1'b0;
    reg        dirty = 1'b0;
    reg [6:0]  run_start = 7'd0;
    reg [7:0]  run_length = 8'd0;
    reg        run_done = 1'b0;
    reg [6:0]  best_start = 7'd0;
    reg [7:0]  best_length = 8'd0;
    reg [6:0]  next_start;
    reg [7:0]  next_length;

    // compare ahead of the tap end, the words are steady by then
    always @(posedge sclk)
        same_word <= reference == last_reference;

    always @(*) begin
        next_start  = run_start;
        next_length = 8'd0;
        if (!dirty && run_length != 8'd0 && same_word) begin
            next_length = run_length + 8'd1;
        end else if (!dirty) begin
            next_start  = tap;
            next_length = 8'd1;
        end
    end

    // extend the run, then compare it with the best one a cycle later
    always @(posedge sclk or posedge rst)
        if (rst) begin
            dirty       <= 1'b0;
            run_length  <= 8'd0;
            run_done    <= 1'b0;
            best_length <= 8'd0;
            eye_found   <= 1'b0;
        end else if (eye_clear) begin
            dirty       <= 1'b0;
            run_length  <= 8'd0;
            run_done    <= 1'b0;
            best_length <= 8'd0;
            eye_found   <= 1'b0;
        end else begin
            if (dwell_first) begin
                reference <= word;
                dirty     <= 1'b0;
            end else if (dwell_check && word != reference) begin
                dirty <= 1'b1;
            end

            run_done <= tap_end;
            if (tap_end) begin
                last_reference <= reference;
                run_start      <= next_start;
                run_length     <= next_length;
            end

            if (run_done && run_length > best_length) begin
                best_start  <= run_start;
                best_length <= run_length;
            end

            // require at least 8 taps (200 ps) of open eye
            eye_found <= best_length >= 8'd8;
        end

    // step the delay to the centre of the best run
    reg [7:0] target = 8'd0;
    always @(posedge sclk)
        target <= {1'b0, best_start} + {1'b0, best_length[7:1]};

    always @(posedge sclk)
        move <= sweep_move || (centre_move && {1'b0, centre_count} < target);
    wire unused = &{window[0], limit_flag, 1'b0};
endmodule
