// Frame control
module frame_ctrl (
    input  wire               clk,
    input  wire               rst,

    input  wire               fire,
    input  wire [1:0]         fire_lambda,
    input  wire [31:0]        fire_pulse_index,
    input  wire               fire_raw,

    input  wire [18:0]        set_pitch,
    input  wire [11:0]        set_delay_offset,
    input  wire [3:0]         set_window,
    input  wire [3:0]         set_out_shift,
    input  wire [63:0]        set_mask,
    input  wire [15:0]        set_seq,

    output reg                fire_out,
    input  wire               fire_info_valid,
    input  wire [7:0]         fire_nf,
    input  wire [2:0]         fire_phase,

    input  wire [1:0]         side_clk_ok,
    input  wire [1:0]         side_lane_fault,
    input  wire [1:0]         side_trained,
    input  wire [31:0]        side_parity_errors,

    output reg                capture_start,
    output reg                capture_open,
    output reg                capture_buf,
    output reg  [63:0]        capture_mask,
    input  wire [1:0]         side_done,
    input  wire [15:0]        sat_count,

    output reg                bf_start,
    output reg                bf_raw,
    output reg                bf_buf,
    output reg  [63:0]        bf_mask,
    output reg  [18:0]        bf_pitch,
    output reg signed [12:0]  bf_offset,
    input  wire               bf_busy,
    input  wire               bf_done,

    output reg                frm_start,
    output reg  [1:0]         hdr_lambda,
    output reg  [1:0]         hdr_type,
    output reg  [7:0]         hdr_flags,
    output reg  [15:0]        hdr_seq,
    output reg  [31:0]        hdr_pulse,
    output reg  [7:0]         hdr_ns,
    output reg  [2:0]         hdr_phase,
    output reg signed [15:0]  hdr_offset,
    output reg  [31:0]        hdr_time,
    output reg  [15:0]        hdr_sat,
    output reg  [15:0]        hdr_parity,
    output reg                frm_zero_payload,
    output reg  [3:0]         frm_out_shift,
    output reg  [3:0]         frm_window,
    input  wire               frm_done,

    output reg                fault_deadline,
    output reg                fault_overrun
);
    localparam [11:0] DEADLINE = 12'd2700;

    // Register the inputs that arrive from far away
    reg  [1:0]  clock_ok_seen, lane_fault_seen, trained_seen, done_seen;
    reg         info_valid_seen;
    reg  [7:0]  nf_seen;
    reg  [2:0]  phase_seen;
    reg  [31:0] parity_seen;
    reg  [15:0] sat_seen;
    reg         bf_busy_seen, bf_done_seen;

    always @(posedge clk) begin
        clock_ok_seen   <= side_clk_ok;
        lane_fault_seen <= side_lane_fault;
        trained_seen    <= side_trained;
        done_seen       <= side_done;
        info_valid_seen <= fire_info_valid;
        nf_seen         <= fire_nf;
        phase_seen      <= fire_phase;
        parity_seen     <= side_parity_errors;
        sat_seen        <= sat_count;
        bf_busy_seen    <= bf_busy;
        bf_done_seen    <= bf_done;
    end

    // Count core cycles
    reg [31:0] cycle;

    always @(posedge clk)
        if (rst) cycle <= 32'd0;
        else     cycle <= cycle + 32'd1;

    // Frame record fields
    localparam F_LAMBDA = 0,   F_RAW   = 2,   F_FLAGS  = 3,   F_SEQ    = 11,  F_PULSE = 27;
    localparam F_NS     = 59,  F_PHASE = 67,  F_OFFSET = 70,  F_TIME   = 83,  F_SAT   = 115;
    localparam F_PARITY = 131, F_ZERO  = 147, F_BUF    = 148, F_SHIFT  = 149, F_WINDOW = 153;
    localparam F_PITCH  = 157, F_MASK  = 176, RECORD   = 240;

    // Capture settings
    reg         capturing;
    reg  [1:0]  buf_busy;
    reg         last_buf;
    reg  [1:0]  cap_lambda;
    reg  [31:0] cap_pulse;
    reg         cap_raw;
    reg  [31:0] cap_time;
    reg  [18:0] cap_pitch;
    reg  [11:0] cap_delay_offset;
    reg  [3:0]  cap_window;
    reg  [3:0]  cap_out_shift;
    reg  [15:0] cap_seq;
    reg  [31:0] cap_parity_start;
    reg  [11:0] elapsed;
    reg         late;
    reg         info_seen;
    reg  [7:0]  cap_ns;
    reg  [2:0]  cap_phase;
    reg  [12:0] cap_offset;
    reg  [1:0]  clock_lost;
    reg  [1:0]  lane_lost;
    reg  [2:0]  records;
    reg         refused;

    // Choose the write buffer
    wire prefer     = !last_buf;
    wire queue_room = records != 3'd4;
    wire accept     = fire && !capturing && queue_room && (!buf_busy[prefer] || !buf_busy[!prefer]);
    wire target     = !buf_busy[prefer] ? prefer : !prefer;
    wire refuse     = fire && !accept;
    wire record_now = refuse && !capturing && queue_room;

    // Convert the fire phase to eighths, round(8p/6)
    // Codes 6 and 7 never occur and continue the same rounding.
    function [3:0] phase_eighths(input [2:0] p);
        case (p)
            3'd0: phase_eighths = 4'd0;
            3'd1: phase_eighths = 4'd1;
            3'd2: phase_eighths = 4'd3;
            3'd3: phase_eighths = 4'd4;
            3'd4: phase_eighths = 4'd5;
            3'd5: phase_eighths = 4'd7;
            3'd6: phase_eighths = 4'd8;
            default: phase_eighths = 4'd9;
        endcase
    endfunction

    // Close conditions
    wire [1:0] clock_now = clock_lost | ~clock_ok_seen;
    wire [1:0] lane_now  = lane_lost | lane_fault_seen | ~trained_seen;
    wire       faulted   = |{clock_now, lane_now};
    wire       complete  = done_seen == 2'b11 && info_seen;
    wire       close     = capturing && (faulted || complete || late);
    wire       invalid   = faulted || !complete;

    // Difference parity counters over the capture
    // A capture that closes in its first cycle counts from the same sample.
    wire [31:0] parity_start = capture_start ? parity_seen : cap_parity_start;
    wire [15:0] left_errors  = parity_seen[15:0]  - parity_start[15:0];
    wire [15:0] right_errors = parity_seen[31:16] - parity_start[31:16];
    wire [16:0] both_errors  = {1'b0, left_errors} + {1'b0, right_errors};
    wire [15:0] parity_sum   = both_errors[16] ? 16'hFFFF : both_errors[15:0];

    // Flag order: invalid, overrun, lost, deadline, clock lost L/R, lane fault L/R
    wire [7:0] close_flags = {lane_now[1], lane_now[0], clock_now[1], clock_now[0],
                              !faulted && !complete, 1'b0, 1'b0, invalid};

    always @(posedge clk)
        if (rst) begin
            capturing      <= 1'b0;
            capture_open   <= 1'b0;
            capture_start  <= 1'b0;
            fire_out       <= 1'b0;
            last_buf       <= 1'b1;
            refused        <= 1'b0;
            fault_deadline <= 1'b0;
            fault_overrun  <= 1'b0;
        end else begin
            capture_start  <= accept;
            fire_out       <= accept;
            refused        <= record_now;
            fault_deadline <= close && !faulted && !complete;
            fault_overrun  <= refuse;

            // Open a capture
            if (accept) begin
                capturing    <= 1'b1;
                capture_open <= 1'b1;
                last_buf     <= target;
            end

            // Close the capture
            if (close) begin
                capturing    <= 1'b0;
                capture_open <= 1'b0;
            end
        end

    // Follow the frame settings until a capture opens
    // Loading in every idle cycle keeps the fire decision off these
    // enables, and the values of the fire cycle are held once it opens.
    always @(posedge clk)
        if (!capturing) begin
            capture_buf      <= target;
            capture_mask     <= set_mask;
            cap_lambda       <= fire_lambda;
            cap_pulse        <= fire_pulse_index;
            cap_raw          <= fire_raw;
            cap_time         <= cycle;
            cap_pitch        <= set_pitch;
            cap_delay_offset <= set_delay_offset;
            cap_window       <= set_window;
            cap_out_shift    <= set_out_shift;
            cap_seq          <= set_seq;
        end

    // Watch the capture
    always @(posedge clk)
        if (!capturing) begin
            elapsed    <= 12'd1;
            info_seen  <= 1'b0;
            cap_ns     <= 8'd0;
            cap_phase  <= 3'd0;
            cap_offset <= 13'd0;
            clock_lost <= 2'b00;
            lane_lost  <= 2'b00;
        end else begin
            elapsed    <= elapsed + 12'd1;
            clock_lost <= clock_now;
            lane_lost  <= lane_now;

            // Skip the fire cycle's answer, as the port did not take it either
            if (info_valid_seen && !info_seen && !capture_start) begin
                info_seen  <= 1'b1;
                cap_ns     <= nf_seen + 8'd4;
                cap_phase  <= phase_seen;
                cap_offset <= {cap_delay_offset[11], cap_delay_offset} + {9'd0, phase_eighths(phase_seen)};
            end
        end

    // Flag the deadline a cycle after its count
    // The inputs it is judged with arrive through a register, so both are a
    // cycle late and the capture still closes on the port's 2,700th cycle.
    always @(posedge clk)
        late <= capturing && elapsed == DEADLINE;

    always @(posedge clk)
        if (capture_start) cap_parity_start <= parity_seen;

    // Assemble a record every cycle
    // A refused fire is recorded a cycle late, from the settings held since its fire.
    reg              push;
    reg [RECORD-1:0] push_record;

    always @(posedge clk) begin
        push_record <= {capture_mask, cap_pitch, cap_window, cap_out_shift,
                        refused ? 2'b01 : {capture_buf, invalid},
                        refused ? 32'd0 : {parity_sum, sat_seen},
                        cap_time,
                        refused ? 24'd0 : {cap_offset, cap_phase, cap_ns},
                        cap_pulse, cap_seq,
                        refused ? 8'b0000_0010 : close_flags,
                        cap_raw, cap_lambda};
        push <= !rst && (close || refused);
    end

    // Queue four records
    // Each record moves down a slot when the slot below is free, so the head
    // is always slot 0 and no read multiplexer is needed. Every move and the
    // pop are decided a cycle ahead from the state that the moves under way
    // leave, so the wide slot enables all leave flip-flops. A record still
    // falls one slot a cycle.
    reg  [RECORD-1:0] slot [0:3];
    reg  [3:0]        slot_valid;
    reg  [2:0]        slot_move;
    reg               pop;
    wire [3:0]        valid_next;

    assign valid_next[0] = slot_move[0] || (slot_valid[0] && !pop);
    assign valid_next[1] = slot_move[1] || (slot_valid[1] && !slot_move[0]);
    assign valid_next[2] = slot_move[2] || (slot_valid[2] && !slot_move[1]);
    assign valid_next[3] = push || (slot_valid[3] && !slot_move[2]);

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : queue
            always @(posedge clk)
                if (slot_move[i]) slot[i] <= slot[i+1];
        end
    endgenerate

    always @(posedge clk)
        if (push) slot[3] <= push_record;

    // Start the engine and the framer in fire order
    reg  framer_busy;
    reg  engine_busy;
    reg  engine_buf;
    wire [RECORD-1:0] head = slot[0];
    wire head_payload = !head[F_ZERO];

    always @(posedge clk)
        if (rst) begin
            slot_valid <= 4'b0000;
            slot_move  <= 3'b000;
            pop        <= 1'b0;
            records    <= 3'd0;
        end else begin
            slot_valid <= valid_next;
            slot_move  <= valid_next[3:1] & ~valid_next[2:0];
            pop        <= valid_next[0] && !pop && !framer_busy && !engine_busy && !bf_busy_seen;
            records    <= records + {2'd0, close || record_now} - {2'd0, pop};
        end

    always @(posedge clk)
        if (rst) begin
            framer_busy <= 1'b0;
            engine_busy <= 1'b0;
            frm_start   <= 1'b0;
            bf_start    <= 1'b0;
        end else begin
            frm_start <= pop;
            bf_start  <= pop && head_payload;

            if (pop)           framer_busy <= 1'b1;
            else if (frm_done) framer_busy <= 1'b0;

            if (pop && head_payload) engine_busy <= 1'b1;
            else if (bf_done_seen)   engine_busy <= 1'b0;
        end

    // Hold the frame fields until the next start
    always @(posedge clk)
        if (rst) begin
            bf_raw           <= 1'b0;
            bf_buf           <= 1'b0;
            bf_mask          <= 64'd0;
            bf_pitch         <= 19'd0;
            bf_offset        <= 13'sd0;
            engine_buf       <= 1'b0;
            hdr_lambda       <= 2'd0;
            hdr_type         <= 2'd0;
            hdr_flags        <= 8'd0;
            hdr_seq          <= 16'd0;
            hdr_pulse        <= 32'd0;
            hdr_ns           <= 8'd0;
            hdr_phase        <= 3'd0;
            hdr_offset       <= 16'sd0;
            hdr_time         <= 32'd0;
            hdr_sat          <= 16'd0;
            hdr_parity       <= 16'd0;
            frm_zero_payload <= 1'b0;
            frm_out_shift    <= 4'd0;
            frm_window       <= 4'd0;
        end else if (pop) begin
            bf_raw           <= head[F_RAW];
            bf_buf           <= head[F_BUF];
            bf_mask          <= head[F_MASK +: 64];
            bf_pitch         <= head[F_PITCH +: 19];
            bf_offset        <= head[F_OFFSET +: 13];
            engine_buf       <= head[F_BUF];
            hdr_lambda       <= head[F_LAMBDA +: 2];
            hdr_type         <= {1'b0, head[F_RAW]};
            hdr_flags        <= head[F_FLAGS +: 8];
            hdr_seq          <= head[F_SEQ +: 16];
            hdr_pulse        <= head[F_PULSE +: 32];
            hdr_ns           <= head[F_NS +: 8];
            hdr_phase        <= head[F_PHASE +: 3];
            hdr_offset       <= {{3{head[F_OFFSET+12]}}, head[F_OFFSET +: 13]};
            hdr_time         <= head[F_TIME +: 32];
            hdr_sat          <= head[F_SAT +: 16];
            hdr_parity       <= head[F_PARITY +: 16];
            frm_zero_payload <= head[F_ZERO];
            frm_out_shift    <= head[F_SHIFT +: 4];
            frm_window       <= head[F_WINDOW +: 4];
        end

    // Free a buffer when its frame is done or dropped
    always @(posedge clk)
        if (rst)
            buf_busy <= 2'b00;
        else begin
            if (accept) buf_busy[target] <= 1'b1;
            if (close && invalid) buf_busy[capture_buf] <= 1'b0;
            if (bf_done_seen && engine_busy) buf_busy[engine_buf] <= 1'b0;
        end
endmodule
