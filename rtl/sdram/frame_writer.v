// Frame ring writer
module frame_writer (
    input  wire        clk,
    input  wire        rst,

    input  wire        frm_valid,
    input  wire [1:0]  frm_tag,
    input  wire [31:0] frm_data,
    output wire        frm_ready,
    output reg  [8:0]  ring_free = 9'd0,
    input  wire        ring_reserve,
    output reg         lost_pending = 1'b0,
    input  wire        lost_taken,
    output wire        sdram_ready,

    output wire        fifo_valid,
    output wire [35:0] fifo_data,
    input  wire        fifo_hold,
    input  wire [9:0]  fifo_level,

    input  wire [8:0]  credit_gray,
    input  wire        ring_ready,
    input  wire        loss_toggle
);
    localparam TAG_FIRST = 2'd1, TAG_LAST = 2'd2, TAG_ABORT = 2'd3;

    // crossings from the SDRAM domain, never reset
    wire [8:0] credit_gray_seen;
    wire       ready_seen, loss_seen;
    sync_bit #(.WIDTH(11)) from_ring (
        .clk(clk), .rst(1'b0),
        .d({credit_gray, ring_ready, loss_toggle}),
        .q({credit_gray_seen, ready_seen, loss_seen})
    );

    // convert the credit count to binary
    reg [8:0] credit_bin;
    reg [8:0] credit_seen = 9'd0;
    integer i;
    always @* begin
        credit_bin[8] = credit_gray_seen[8];
        for (i = 7; i >= 0; i = i - 1)
            credit_bin[i] = credit_bin[i+1] ^ credit_gray_seen[i];
    end

    // Count fires and compare with the credits returned. Both counts survive
    // a core reset because the ring still owes credits for frames it holds.
    // The fire of this cycle is counted at once, so ring_free is never high.
    // Both results are formed from registers and the fire only selects one.
    reg  [8:0] fired = 9'd0;
    wire       fire = ring_reserve && !rst;
    wire [8:0] outstanding = fired - credit_seen;
    wire [8:0] outstanding_fired = outstanding + 1'b1;
    wire [8:0] free_now = outstanding[8] && outstanding[7:0] != 8'd0 ? 9'd0 : 9'd256 - outstanding;
    wire [8:0] free_fired = outstanding_fired[8] && outstanding_fired[7:0] != 8'd0
                            ? 9'd0 : 9'd256 - outstanding_fired;

    always @(posedge clk) begin
        credit_seen <= credit_bin;
        fired       <= fired + {8'd0, fire};
        ring_free   <= fire ? free_fired : free_now;
    end

    // frame number at the port
    reg [8:0] port_seq = 9'd0;
    reg       in_frame = 1'b0;
    reg       cut = 1'b0;
    reg       sync_due = 1'b1;

    // Room is judged from the level a cycle old, which leaves out the two
    // words that may be on their way through the write register, to keep
    // the FIFO's pointer decode off the port.
    reg  space = 1'b0;
    always @(posedge clk) space <= fifo_level <= 10'd509;

    wire sync_push = sync_due && space && !fifo_hold && !rst;
    assign frm_ready = !rst && !fifo_hold && (cut || (space && !sync_due && ready_seen));

    wire take     = frm_valid && frm_ready;
    wire take_end = take && (frm_tag == TAG_LAST || frm_tag == TAG_ABORT);

    // Register the FIFO write to keep the framer's port off the FIFO's
    // pointers and full flag. The room test above leaves space for the word
    // in this register, and a word that meets a hold here is flushed along
    // with the FIFO.
    reg        push_valid = 1'b0;
    reg [35:0] push_data = 36'd0;
    always @(posedge clk) begin
        push_valid <= sync_push || (take && !cut);
        push_data  <= sync_push ? {1'b1, 26'd0, port_seq + {8'd0, cut}}
                                : {1'b0, frm_tag == TAG_ABORT, frm_tag == TAG_LAST, frm_tag == TAG_FIRST, frm_data};
    end

    assign fifo_valid = push_valid;
    assign fifo_data  = push_data;

    always @(posedge clk)
        if (rst) begin
            port_seq <= fired;
            in_frame <= 1'b0;
            cut      <= 1'b0;
            sync_due <= 1'b1;
        end else if (fifo_hold) begin
            // a hold flushes the FIFO, so a frame in progress is cut
            if (in_frame) cut <= 1'b1;
            in_frame <= 1'b0;
            sync_due <= 1'b1;
        end else begin
            if (sync_push) sync_due <= 1'b0;
            if (take && frm_tag == TAG_FIRST && !cut) in_frame <= 1'b1;
            if (take_end) begin
                port_seq <= port_seq + 1'b1;
                in_frame <= 1'b0;
                cut      <= 1'b0;
            end
        end

    // lost flag, kept across a core reset
    reg loss_last = 1'b0;
    always @(posedge clk) begin
        loss_last <= loss_seen;
        if (loss_seen != loss_last) lost_pending <= 1'b1;
        else if (lost_taken)        lost_pending <= 1'b0;
    end

    assign sdram_ready = ready_seen;
endmodule
