// Bridge protocol and packet framing
module usb_link (
    input  wire        clk,
    input  wire        rst_usb,
    input  wire        por_usb,

    output wire [31:0] data_out,
    output wire        write_stay,
    output wire        write_start,
    output wire        wr_n,
    output wire        rd_n,
    output wire        oe_n,
    input  wire [31:0] data_in,
    input  wire        txe_q,
    input  wire        rxf_q,

    input  wire        up_valid,
    input  wire [1:0]  up_tag,
    input  wire [31:0] up_data,
    output wire        up_ready,
    output reg         up_sent = 1'b0,

    input  wire        clk_core,
    input  wire        rst_core,
    output wire        cmd_valid,
    output wire        cmd_rw,
    output wire [15:0] cmd_addr,
    output wire [31:0] cmd_wdata,
    input  wire        cmd_ready,
    input  wire        rsp_valid,
    input  wire [15:0] rsp_addr,
    input  wire [7:0]  rsp_status,
    input  wire        rsp_rw,
    input  wire [31:0] rsp_data,
    output wire        rsp_ready
);
    localparam [14:0] FRAME_LENGTH    = 15'd16393;
    localparam [14:0] RESPONSE_LENGTH = 15'd3;
    localparam [31:0] FRAME_HEADER    = {8'hA5, 4'd1, 5'd0, FRAME_LENGTH};
    localparam [31:0] RESPONSE_HEADER = {8'hA5, 4'd2, 5'd0, RESPONSE_LENGTH};

    localparam TAG_FIRST = 2'd1;
    localparam TAG_LAST  = 2'd2;
    localparam TAG_ABORT = 2'd3;

    // word kinds, as confirmed at the pins
    localparam [2:0] KIND_NONE          = 3'd0;
    localparam [2:0] KIND_BODY          = 3'd1;
    localparam [2:0] KIND_FRAME_HEADER  = 3'd2;
    localparam [2:0] KIND_RESPONSE_HEADER = 3'd3;
    localparam [2:0] KIND_TRAILER       = 3'd4;
    localparam [2:0] KIND_FRAME_TRAILER = 3'd5;

    localparam WRITE_DWELL = 9'd511;
    localparam READ_DWELL  = 9'd31;

    // Synchronize both resets so that they assert on a clock edge. The pin
    // registers have no reset, and the word tracking must agree with what
    // the pins really did on the edge where the reset arrives. A third stage
    // lets the registered ready flags drop in the first cycle of the reset.
    wire reset_soon, por_soon;
    sync_bit #(.WIDTH(2), .INIT(2'b11)) reset_s (
        .clk(clk), .rst(1'b0), .d({rst_usb | por_usb, por_usb}), .q({reset_soon, por_soon})
    );

    reg reset = 1'b1, por = 1'b1;
    always @(posedge clk) begin
        reset <= reset_soon;
        por   <= por_soon;
    end

    // ------------------------------------------------------------------
    // Command and response FIFOs
    // ------------------------------------------------------------------
    wire        command_push;
    wire [48:0] command_word;
    wire        command_ready;
    wire [4:0]  command_level;

    // Qualify each read side with its hold flag. When the write side is
    // reset, the read side can show one stale word in the cycle it enters
    // the hold.
    wire        command_valid, command_hold;
    wire [48:0] command_out;

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(49), .DEPTH_LOG2(4), .REGISTERED_LEVEL(1)) command_fifo (
        .wr_clk(clk), .wr_rst(rst_usb),
        .wr_valid(command_push), .wr_data(command_word),
        .wr_ready(command_ready), .wr_hold(), .wr_level(command_level),
        .rd_clk(clk_core), .rd_rst(rst_core),
        .rd_valid(command_valid), .rd_data(command_out),
        .rd_ready(cmd_ready), .rd_hold(command_hold)
    );

    assign cmd_valid = command_valid && !command_hold;
    assign {cmd_rw, cmd_addr, cmd_wdata} = command_out;

    // The response FIFO is read only into an empty response slot, and the
    // slot flag is its read enable, so the FIFO's read decision depends on
    // no framing logic.
    wire        response_fifo_valid, response_hold;
    wire [56:0] response_word;
    reg         response_open = 1'b0;

    cdc_fifo #(.WIDTH(57), .DEPTH_LOG2(4)) response_fifo (
        .wr_clk(clk_core), .wr_rst(rst_core),
        .wr_valid(rsp_valid), .wr_data({rsp_addr, rsp_status, rsp_rw, rsp_data}),
        .wr_ready(rsp_ready), .wr_hold(), .wr_level(),
        .rd_clk(clk), .rd_rst(rst_usb),
        .rd_valid(response_fifo_valid), .rd_data(response_word),
        .rd_ready(response_open), .rd_hold(response_hold)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire response_arrives = response_fifo_valid && !response_hold && response_open;

    // ------------------------------------------------------------------
    // Frame word input buffer
    // ------------------------------------------------------------------
    // Take frame words into a skid buffer, so that up_ready is a register
    // and the framing decision sees only local registers.
    reg         up_open = 1'b0;
    wire        head_valid, spare_next;
    wire [1:0]  head_tag;
    wire [31:0] head_data;
    reg         take_up;

    wire up_arrives = up_valid && up_open;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(.WIDTH(34)) up_buffer (
        .clk(clk), .flush(reset),
        .in_valid(up_arrives), .in_data({up_tag, up_data}),
        .spare_valid(), .spare_next(spare_next),
        .out_valid(head_valid), .out_data({head_tag, head_data}), .out_ready(take_up)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk)
        up_open <= !reset_soon && !spare_next;

    assign up_ready = up_open;

    // ------------------------------------------------------------------
    // Replay buffer
    // ------------------------------------------------------------------
    reg [31:0] replay_data [0:7];
    reg [2:0]  replay_kind [0:7];
    reg [3:0]  alloc_ptr = 4'd0, fill_ptr = 4'd0, ack_ptr = 4'd0;
    reg [2:0]  send_ptr = 3'd0;

    // Judge the room from last cycle's pointers and keep one entry in hand
    // for a word made in that cycle.
    reg replay_room = 1'b0;
    always @(posedge clk)
        replay_room <= alloc_ptr - ack_ptr < 4'd7;

    // Keep the send pointer's compare with fill_ptr as a registered flag, so
    // the launch decision starts from registers. send_plus holds the whole
    // send pointer plus one, and send_ptr only addresses the buffer.
    reg       replay_ready = 1'b0;
    reg [3:0] send_plus = 4'd1;
    wire      last_queued = send_plus == fill_ptr;

    // power-on-only word tracking, one kind per cycle from launch to result
    reg [11:0] flight = 12'd0;
    wire [2:0] flight_old = flight[11:9];
    reg [14:0] owed = 15'd0;
    reg [7:0]  sequence_done = 8'd0;

    wire accepted = flight_old != KIND_NONE && !txe_q;
    wire rejected = flight_old != KIND_NONE && txe_q;

    // ------------------------------------------------------------------
    // Bus direction
    // ------------------------------------------------------------------
    // one-hot bus state, so each pin strobe is a short function
    reg in_write = 1'b0, in_release = 1'b0, in_open = 1'b0, in_read = 1'b0;
    reg in_close = 1'b1, in_settle = 1'b0;
    reg [8:0] dwell = 9'd0;
    reg       dwell_done = 1'b0;

    // Judge the command room in two steps. The FIFO's level uses its
    // registered read pointer and is registered here, and a command pushed
    // in the last cycle is added back, so the level is never understated.
    // Reads by the core are seen up to two cycles later than in the FIFO's
    // own level.
    reg [4:0] command_fill = 5'd0;
    reg       command_pushed = 1'b0;
    reg       command_room = 1'b0;

    always @(posedge clk) begin
        command_fill   <= command_level;
        command_pushed <= command_push;
        command_room   <= command_ready && command_fill < (command_pushed ? 5'd9 : 5'd10);
    end

    // Offer one word at a time after a refusal, launched without looking at
    // usb_txe_n, until a word is accepted. A word launched on a sampled low
    // flag reaches the pins four edges after that flag, so it misses every
    // low stretch of four edges or fewer. The probe spacing alternates
    // between 5 and 6 cycles, so successive probes drift across the phases
    // of a regular flag pattern. send_low and probe_due are formed a cycle
    // ahead, to keep the launch decision on registers.
    reg       probe = 1'b0, probe_due = 1'b0, probe_slow = 1'b0;
    reg [2:0] probe_wait = 3'd0;
    reg       send_low = 1'b0;

    // End a read on a high usb_rxf_n only when the read strobes were low at
    // the pins on that flag's edge and on the edge before (read_live[4]).
    // The strobes reach the pins six edges after the flag that opened the
    // read, so ending on any high flag would miss every short low stretch.
    // This way the strobes stay low for at least five edges in a row.
    reg [4:0] read_live = 5'd0;

    // Every bus state is cleared a cycle ahead of the link reset, so none
    // needs the reset again at its outputs.
    wire write_waiting = send_low && !txe_q;
    wire leave_write = !rxf_q && command_room && (!write_waiting || dwell_done);
    wire leave_read  = (rxf_q && read_live[4]) || !command_room || (write_waiting && dwell_done);
    wire stay_write  = in_write && !leave_write;
    wire stay_read   = in_read && !leave_read;
    wire live        = !reset && !reset_soon;

    always @(posedge clk) begin
        in_write   <= live && (in_settle || stay_write);
        in_release <= live && in_write && leave_write;
        in_open    <= live && in_release;
        in_read    <= live && (in_open || stay_read);
        in_close   <= reset || (in_read && leave_read);
        in_settle  <= live && in_close;
    end

    // count the dwell, with its end flagged a cycle ahead
    always @(posedge clk)
        if (!stay_write && !stay_read) begin
            dwell      <= 9'd0;
            dwell_done <= 1'b0;
        end else if (!dwell_done) begin
            dwell      <= dwell + 1'b1;
            dwell_done <= in_write ? dwell == WRITE_DWELL - 1'b1 : dwell == READ_DWELL - 1'b1;
        end

    // launch one word a cycle while the bridge has room, or a due probe
    wire launch = stay_write && (write_waiting || probe_due);

    assign data_out    = replay_data[send_ptr];
    assign wr_n        = !launch;
    assign write_stay  = stay_write;
    assign write_start = in_settle;
    assign oe_n        = !(in_release || in_open || stay_read);
    assign rd_n        = !((in_open || stay_read) && command_room);

    // Track each launched word until the flag of the edge that takes it
    // comes back. A refused word rewinds the replay buffer, and the three
    // words launched behind it are refused too because usb_txe_n stays high
    // for at least four edges.
    always @(posedge clk)
        if (por)
            flight <= 12'd0;
        else
            flight <= {rejected ? 9'd0 : flight[8:0],
                       launch ? replay_kind[send_ptr] : KIND_NONE};

    // count the words the host has really received
    always @(posedge clk)
        if (por) begin
            owed          <= 15'd0;
            sequence_done <= 8'd0;
        end else if (accepted) begin
            case (flight_old)
            KIND_FRAME_HEADER:    owed <= FRAME_LENGTH;
            KIND_RESPONSE_HEADER: owed <= RESPONSE_LENGTH;
            KIND_TRAILER, KIND_FRAME_TRAILER: begin
                owed          <= 15'd0;
                sequence_done <= sequence_done + 1'b1;
            end
            default:              owed <= owed - 1'b1;
            endcase
        end

    // ------------------------------------------------------------------
    // Packet framing
    // ------------------------------------------------------------------
    // The words left in the packet are counted in left, and the counts the
    // framing tests are kept as flags, set a cycle ahead from the count.
    reg [14:0] left = 15'd0;
    reg        left_two = 1'b0, left_three = 1'b0;
    reg        left_full = 1'b0;
    reg        frame_packet = 1'b0;
    reg        cut = 1'b0, abort = 1'b0, padded = 1'b0;
    reg [7:0]  sequence_next = 8'd0;
    reg        response_waiting = 1'b0, response_held = 1'b0;
    reg [31:0] response_info = 32'd0, response_data = 32'd0;

    reg        make;
    reg [31:0] make_word;
    reg [2:0]  make_kind;
    reg        cut_now, abort_now, pad_now;
    reg        last_now, drop_now;
    reg        carries_last = 1'b0;

    // Keep the framing step one-hot, formed a cycle ahead from the next
    // count and flags. It is low in every reset cycle, so the decisions below
    // need no reset term.
    reg step_start = 1'b0, step_trailer = 1'b0, step_pad = 1'b0;
    reg step_response = 1'b0, step_frame = 1'b0;

    wire [31:0] trailer = {8'h5A, sequence_next, 14'd0, padded, abort};

    always @* begin
        make      = 1'b0;
        make_word = 32'd0;
        make_kind = KIND_BODY;
        take_up   = 1'b0;
        cut_now   = 1'b0;
        abort_now = 1'b0;
        pad_now   = 1'b0;
        last_now  = 1'b0;
        drop_now  = 1'b0;

        if (step_start) begin
            // start a packet, responses first
            if (response_waiting) begin
                make      = 1'b1;
                make_word = RESPONSE_HEADER;
                make_kind = KIND_RESPONSE_HEADER;
            end else if (head_valid && head_tag == TAG_FIRST) begin
                make      = 1'b1;
                make_word = FRAME_HEADER;
                make_kind = KIND_FRAME_HEADER;
            end else begin
                // drop the rest of a frame that was cut
                take_up  = head_valid;
                drop_now = 1'b1;
            end
        end

        if (step_trailer) begin
            make      = 1'b1;
            make_word = trailer;
            make_kind = carries_last ? KIND_FRAME_TRAILER : KIND_TRAILER;
        end

        if (step_pad) begin
            make     = 1'b1;
            pad_now  = 1'b1;
            take_up  = head_valid && head_tag != TAG_FIRST;
            drop_now = 1'b1;
        end

        if (step_response) begin
            make      = 1'b1;
            make_word = left_three ? response_info : response_data;
        end

        if (step_frame && head_valid) begin
            if (head_tag == TAG_ABORT || (head_tag == TAG_FIRST && !left_full)) begin
                // source cut off: pad from here
                make      = 1'b1;
                pad_now   = 1'b1;
                cut_now   = 1'b1;
                abort_now = 1'b1;
                take_up   = head_tag == TAG_ABORT && replay_room;
            end else begin
                make      = 1'b1;
                make_word = head_data;
                take_up   = replay_room;
                last_now  = head_tag == TAG_LAST;
                // short frame: pad the rest
                if (head_tag == TAG_LAST && !left_two) begin
                    cut_now   = 1'b1;
                    abort_now = 1'b1;
                end
                // long frame: the rest is dropped after the trailer
                if (head_tag != TAG_LAST && left_two)
                    abort_now = 1'b1;
            end
        end
    end

    wire made = make && replay_room;

    // Step to the state the counts below will hold. A body word leaves the
    // packet open, so left_two and the cut decide what follows it.
    wire cut_next = cut || cut_now;

    always @(posedge clk)
        if (reset_soon) begin
            step_start    <= 1'b0;
            step_trailer  <= 1'b0;
            step_pad      <= 1'b0;
            step_response <= 1'b0;
            step_frame    <= 1'b0;
        end else if (reset) begin
            step_start    <= owed == 15'd0;
            step_trailer  <= owed == 15'd1;
            step_pad      <= owed != 15'd0 && owed != 15'd1;
            step_response <= 1'b0;
            step_frame    <= 1'b0;
        end else if (made) begin
            step_start    <= step_trailer;
            step_trailer  <= !step_start && !step_trailer && left_two;
            step_pad      <= !step_start && !step_trailer && !left_two && cut_next;
            step_response <= step_start ? response_waiting : !step_trailer && !left_two && !cut_next && !frame_packet;
            step_frame    <= step_start ? !response_waiting : !step_trailer && !left_two && !cut_next && frame_packet;
        end

    always @(posedge clk)
        if (reset) begin
            // reopen the packet the host has not finished, as padding
            left          <= owed;
            left_two      <= owed == 15'd2;
            left_three    <= owed == 15'd3;
            left_full     <= owed == FRAME_LENGTH;
            cut           <= owed != 15'd0;
            abort         <= owed != 15'd0;
            padded        <= 1'b0;
            sequence_next <= sequence_done;
        end else if (made) begin
            if (step_start && response_waiting) begin
                left         <= RESPONSE_LENGTH;
                left_three   <= 1'b1;
                frame_packet <= 1'b0;
                cut          <= 1'b0;
                abort        <= 1'b0;
                padded       <= 1'b0;
            end else if (step_start) begin
                left         <= FRAME_LENGTH;
                left_full    <= 1'b1;
                frame_packet <= 1'b1;
                cut          <= 1'b0;
                abort        <= 1'b0;
                padded       <= 1'b0;
            end else if (step_trailer) begin
                left          <= 15'd0;
                sequence_next <= sequence_next + 1'b1;
            end else begin
                left       <= left - 1'b1;
                left_two   <= left_three;
                left_three <= left == 15'd4;
                left_full  <= 1'b0;
                cut        <= cut | cut_now;
                abort      <= abort | abort_now;
                padded     <= padded | pad_now;
            end
        end

    // Mark a packet that holds its frame's last word, so that its trailer
    // reports the frame sent. A reset clears the mark, because the trailer
    // made after it carries the abort flag.
    always @(posedge clk)
        if (reset || (made && step_start))
            carries_last <= 1'b0;
        else if (made && last_now)
            carries_last <= 1'b1;

    // Report each frame whose last word has gone: its trailer accepted at
    // the pins, in the power-on-only tracking so that a trailer on the pins
    // at a reset still counts, or the word dropped between packets (a frame
    // longer than its packet). Two reports in one cycle leave one owed.
    wire      trailer_sent = accepted && flight_old == KIND_FRAME_TRAILER;
    wire      last_dropped = take_up && drop_now && head_tag == TAG_LAST;
    reg [1:0] reports_owed = 2'd0;
    wire [1:0] reports = reports_owed + {1'b0, trailer_sent} + {1'b0, last_dropped};

    always @(posedge clk)
        if (por) begin
            up_sent      <= 1'b0;
            reports_owed <= 2'd0;
        end else begin
            up_sent      <= reports != 2'd0;
            reports_owed <= reports - {1'b0, reports != 2'd0};
        end

    // Hold each response in its slot until its data word is made. The slot
    // opens again a cycle later, and never while the bridge is in reset.
    wire response_done = made && step_response && left_two;
    wire response_held_next = !reset && (response_arrives || (response_held && !response_done));

    always @(posedge clk) begin
        response_held <= response_held_next;
        response_open <= !reset_soon && !response_held_next;
        if (reset || (made && step_start && response_waiting))
            response_waiting <= 1'b0;
        else if (response_arrives)
            response_waiting <= 1'b1;
        if (response_arrives) begin
            response_info <= {response_word[56:41], response_word[40:33], 7'd0, response_word[32]};
            response_data <= response_word[31:0];
        end
    end

    // Write each made word a cycle later, from registers, so that the write
    // ports of the distributed RAM see no framing logic.
    reg        fill_valid = 1'b0;
    reg [31:0] fill_word = 32'd0;
    reg [2:0]  fill_kind = KIND_NONE;

    always @(posedge clk) begin
        fill_valid <= made;
        fill_word  <= make_word;
        fill_kind  <= make_kind;
    end

    always @(posedge clk)
        if (fill_valid) begin
            replay_data[fill_ptr[2:0]] <= fill_word;
            replay_kind[fill_ptr[2:0]] <= fill_kind;
        end

    // allocate, fill, send and acknowledge pointers
    always @(posedge clk)
        if (reset) begin
            alloc_ptr <= 4'd0;
            fill_ptr  <= 4'd0;
            send_ptr  <= 3'd0;
            send_plus <= 4'd1;
            ack_ptr   <= 4'd0;
        end else begin
            if (made)
                alloc_ptr <= alloc_ptr + 1'b1;
            if (fill_valid)
                fill_ptr <= fill_ptr + 1'b1;
            if (rejected) begin
                send_ptr  <= ack_ptr[2:0];
                send_plus <= ack_ptr + 1'b1;
            end else if (launch) begin
                send_ptr  <= send_plus[2:0];
                send_plus <= send_plus + 1'b1;
            end
            if (accepted)
                ack_ptr <= ack_ptr + 1'b1;
        end

    // Update the ready flag from the same events. A refused word was filled
    // and is not yet acknowledged, so after the rewind a word always waits.
    // This needs the word tracking to be empty when a reset ends, which the
    // five-cycle minimum of rst_usb gives.
    wire replay_ready_next = !reset && (rejected || fill_valid || (replay_ready && !(launch && last_queued)));

    always @(posedge clk)
        replay_ready <= replay_ready_next;

    // Enter probing on a refusal and leave it when the probe is accepted.
    // Only the probe is in flight then, so its flag decides.
    wire probe_next = !reset && (rejected || (probe && !accepted));

    always @(posedge clk) begin
        probe     <= probe_next;
        send_low  <= replay_ready_next && !probe_next;
        probe_due <= probe_next && replay_ready_next && !launch && probe_wait <= 3'd1;
    end

    // time the next probe from the last launch
    always @(posedge clk)
        if (launch) begin
            probe_wait <= probe_slow ? 3'd5 : 3'd4;
            probe_slow <= !probe_slow;
        end else if (probe_wait != 3'd0) begin
            probe_wait <= probe_wait - 1'b1;
        end

    // ------------------------------------------------------------------
    // Command deframing
    // ------------------------------------------------------------------
    reg        phase = 1'b0, stale = 1'b0;
    reg        first_rw = 1'b0;
    reg [15:0] first_addr = 16'd0;

    // line up the read strobe with the sampled data
    always @(posedge clk)
        read_live <= {read_live[3:0], !rd_n && !oe_n};

    wire word_in = read_live[3] && !rxf_q;

    // The word phase only clears at power-on. A reset between the two words
    // of a command marks the held first word stale, so the data word that
    // follows is dropped rather than taken as the next command's first word.
    always @(posedge clk)
        if (por) begin
            phase <= 1'b0;
            stale <= 1'b0;
        end else if (word_in) begin
            phase <= !phase;
            stale <= !phase && reset;
        end else if (reset && phase) begin
            stale <= 1'b1;
        end

    always @(posedge clk)
        if (word_in && !phase) begin
            first_rw   <= data_in[31];
            first_addr <= data_in[15:0];
        end

    assign command_push = word_in && phase && !stale && !reset;
    assign command_word = {first_rw, first_addr, data_in};
endmodule
