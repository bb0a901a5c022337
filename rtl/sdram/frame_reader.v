// Frame ring reader
module frame_reader (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [33:0] fifo_data,
    output wire        fifo_ready,
    input  wire        fifo_hold,

    output wire        up_valid,
    output wire [1:0]  up_tag,
    output wire [31:0] up_data,
    input  wire        up_ready,

    input  wire        poll_request,
    output reg         poll_answer = 1'b0,
    output reg  [8:0]  taken_held = 9'd0
);
    localparam TAG_FIRST = 2'd1, TAG_LAST = 2'd2, TAG_ABORT = 2'd3;

    wire word_valid = fifo_valid && !rst;

    // close a frame that an SDRAM reset cut off
    reg in_frame = 1'b0;
    reg cutting = 1'b0;

    assign up_valid   = word_valid || cutting;
    assign up_tag     = cutting ? TAG_ABORT : fifo_data[33:32];
    assign up_data    = cutting ? 32'd0 : fifo_data[31:0];
    assign fifo_ready = up_ready && !cutting && !rst && !fifo_hold;

    wire take = up_valid && up_ready;

    always @(posedge clk)
        if (rst) begin
            in_frame <= 1'b0;
            cutting  <= 1'b0;
        end else if (cutting) begin
            if (up_ready) cutting <= 1'b0;
        end else if (fifo_hold) begin
            cutting  <= in_frame;
            in_frame <= 1'b0;
        end else if (take) begin
            if (up_tag == TAG_FIRST) in_frame <= 1'b1;
            if (up_tag == TAG_LAST)  in_frame <= 1'b0;
        end

    // Count frames the bridge has taken whole, and answer each poll with the
    // count held until the next poll. None of this is reset, so a bridge
    // reset cannot lose a count.
    reg  [8:0] taken_count = 9'd0;
    wire       request_seen;
    sync_bit poll_sync (.clk(clk), .rst(1'b0), .d(poll_request), .q(request_seen));

    reg last_taken = 1'b0;
    always @(posedge clk) begin
        last_taken <= take && !cutting && up_tag == TAG_LAST;
        if (last_taken) taken_count <= taken_count + 1'b1;
        if (request_seen != poll_answer) begin
            poll_answer <= request_seen;
            taken_held  <= taken_count;
        end
    end
endmodule
