// Frame ring reader
module frame_reader (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [33:0] fifo_data,
    output wire        fifo_ready,
    input  wire        fifo_hold,

    output wire        up_valid,
    output reg  [1:0]  up_tag = 2'd0,
    output reg  [31:0] up_data = 32'd0,
    input  wire        up_ready,

    input  wire        poll_request,
    output reg         poll_answer = 1'b0,
    output reg  [8:0]  taken_held = 9'd0
);
    localparam TAG_FIRST = 2'd1, TAG_LAST = 2'd2, TAG_ABORT = 2'd3;

    // Two-entry skid buffer: the port registers and a spare behind them. The
    // FIFO is read only while the spare is free, so fifo_ready never depends
    // on up_ready. Nothing is offered during a bridge reset, because the
    // bridge may still take words until its own copy of the reset arrives.
    reg        port_valid = 1'b0;
    reg        spare_valid = 1'b0;
    reg [33:0] spare = 34'd0;
    reg        cutting = 1'b0;
    reg        in_frame = 1'b0;

    assign fifo_ready = !spare_valid && !cutting && !rst && !fifo_hold;

    wire fetch = fifo_valid && fifo_ready;
    assign up_valid = port_valid && !rst;

    wire take = up_valid && up_ready;

    // frame state as the bridge sees it after this edge
    reg open_after;
    always @* begin
        open_after = in_frame;
        if (take && up_tag == TAG_FIRST) open_after = 1'b1;
        if (take && up_tag == TAG_LAST)  open_after = 1'b0;
    end

    // A hold flushes both entries along with the FIFO. The word on the port
    // in the cycle the hold arrives can still be taken. If the bridge is left
    // inside a frame, the port then offers the abort word instead.
    always @(posedge clk)
        if (rst) begin
            port_valid  <= 1'b0;
            spare_valid <= 1'b0;
            cutting     <= 1'b0;
            in_frame    <= 1'b0;
        end else if (cutting) begin
            if (up_ready) begin
                port_valid <= 1'b0;
                cutting  <= 1'b0;
            end
        end else if (fifo_hold) begin
            spare_valid <= 1'b0;
            in_frame    <= 1'b0;
            cutting     <= open_after;
            port_valid  <= open_after;
            up_tag      <= TAG_ABORT;
            up_data     <= 32'd0;
        end else begin
            in_frame <= open_after;
            if (!port_valid || up_ready) begin
                // refill the port from the spare, else from the FIFO
                port_valid  <= spare_valid || fetch;
                up_tag      <= spare_valid ? spare[33:32] : fifo_data[33:32];
                up_data     <= spare_valid ? spare[31:0] : fifo_data[31:0];
                spare_valid <= 1'b0;
            end else if (fetch) begin
                spare_valid <= 1'b1;
                spare       <= fifo_data;
            end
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
