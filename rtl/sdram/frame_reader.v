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
    input  wire        up_sent,

    input  wire        poll_request,
    output reg         poll_answer = 1'b0,
    output reg  [8:0]  taken_held = 9'd0
);
    localparam TAG_FIRST = 2'd1, TAG_LAST = 2'd2, TAG_ABORT = 2'd3;

    // Offer words from a port register with a spare behind it. The FIFO is
    // read only while the spare is free, so fifo_ready never depends on
    // up_ready. Nothing is offered during a bridge reset, because the
    // bridge may still take words until its own copy of the reset arrives.
    wire       port_valid, spare_valid;
    reg        cutting = 1'b0;
    reg        in_frame = 1'b0;

    assign fifo_ready = !spare_valid && !cutting && !rst && !fifo_hold;

    wire fetch      = fifo_valid && fifo_ready;
    wire abort_load = cutting && !port_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(34)) port (
        .clk(clk), .flush(rst || (fifo_hold && !cutting)),
        .in_valid(fetch || abort_load), .in_data(cutting ? {TAG_ABORT, 32'd0} : fifo_data),
        .spare_valid(spare_valid), .spare_next(),
        .out_valid(port_valid), .out_data({up_tag, up_data}), .out_ready(up_ready)
    );
    /* verilator lint_on PINCONNECTEMPTY */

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
    // inside a frame, the port offers the abort word from the next cycle on
    // and keeps it through the hold until the bridge takes it.
    always @(posedge clk)
        if (rst) begin
            cutting  <= 1'b0;
            in_frame <= 1'b0;
        end else if (cutting) begin
            if (take) cutting <= 1'b0;
        end else if (fifo_hold) begin
            in_frame <= 1'b0;
            cutting  <= open_after;
        end else
            in_frame <= open_after;

    // Count the frames that the bridge reports sent, and answer each poll
    // with the count held until the next poll. None of this is reset, so a
    // bridge reset cannot lose a count.
    reg  [8:0] taken_count = 9'd0;
    wire       request_seen;
    sync_bit poll_sync (.clk(clk), .rst(1'b0), .d(poll_request), .q(request_seen));

    reg sent_q = 1'b0;
    reg last_q = 1'b0;
    always @(posedge clk) begin
        sent_q <= up_sent;
        last_q <= take && up_tag == TAG_LAST;
        if (sent_q) taken_count <= taken_count + 1'b1;
    end

    // Count the frames whose last word the bridge holds but has not sent.
    // A bridge reset drops them, and the bridge still reports a frame whose
    // trailer was on the pins when the reset came, at most 8 cycles after
    // rst rises. The count is cleared once rst has been low for 15 cycles.
    reg [3:0] unsent = 4'd0;
    reg [3:0] quiet = 4'd0;
    always @(posedge clk) begin
        if (rst)                 quiet <= 4'd0;
        else if (quiet != 4'd15) quiet <= quiet + 1'b1;

        if (quiet == 4'd14)        unsent <= 4'd0;
        else if (last_q && !sent_q) unsent <= unsent + 1'b1;
        else if (sent_q && !last_q) unsent <= unsent - 1'b1;
    end

    // After every hold, answer no poll until each frame the bridge took
    // before it is either sent or dropped, so the count that restarts the
    // ring is final and no frame is both resent and counted.
    reg settled = 1'b0;
    always @(posedge clk)
        if (rst || fifo_hold)
            settled <= 1'b0;
        else if (quiet == 4'd15 && unsent == 4'd0 && !last_q)
            settled <= 1'b1;

    always @(posedge clk)
        if (settled && request_seen != poll_answer) begin
            poll_answer <= request_seen;
            taken_held  <= taken_count;
        end
endmodule
