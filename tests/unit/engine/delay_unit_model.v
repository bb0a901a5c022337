// Behavioural delay unit
module delay_unit #(
    parameter TABLE_CYCLES = 1200,
    parameter SETUP_CYCLES = 200,
    parameter RUN_LATENCY  = 9
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [18:0]        pitch,
    input  wire signed [12:0] offset,
    input  wire               frame_start,
    output wire               frame_ready,
    input  wire               setup_start,
    input  wire [6:0]         setup_line,
    output wire               setup_busy,
    input  wire               run_start,
    output reg                d_valid,
    output reg                d_first,
    output reg                d_last,
    output reg  [6:0]         d_line,
    output reg  [128*14-1:0]  d_delay
);
    integer protocol_errors = 0;

    reg        ready_q = 1'b0;
    reg        busy_q  = 1'b0;
    integer    table_count = 0;
    integer    setup_count = 0;
    integer    run_count   = 0;
    integer    since_run   = 1000;
    reg  [6:0] pending_line, prepared_line, running_line;
    reg        prepared = 1'b0;
    reg        running  = 1'b0;
    reg  [RUN_LATENCY-1:0]   launch = {RUN_LATENCY{1'b0}};
    reg  [7*RUN_LATENCY-1:0] launch_lines;
    reg [63:0] area [0:63];

    assign frame_ready = ready_q;
    assign setup_busy  = busy_q;

    // Round-to-nearest square root
    function [13:0] rounded_root;
        input [63:0] radicand;
        reg   [63:0] root;
        integer      b;
        begin
            root = 0;
            for (b = 13; b >= 0; b = b - 1)
                if ((root + (64'd1 << b)) * (root + (64'd1 << b)) <= radicand)
                    root = root + (64'd1 << b);
            if (radicand > root * root + root)
                root = root + 1;
            rounded_root = root[13:0];
        end
    endfunction

    // Squared lateral distance in eighths squared
    function [63:0] lateral;
        input integer line;
        input integer element;
        reg signed [63:0] distance;
        begin
            distance = (line - 2 * element) * $signed({45'd0, pitch});
            lateral  = (distance * distance + (64'sd1 <<< 27)) >>> 28;
        end
    endfunction

    integer e, depth;
    reg [63:0] root0, root1;
    reg signed [13:0] value0, value1;

    always @(posedge clk) begin
        // Check the rules of use
        if (!rst) begin
            if (setup_start && (busy_q || !ready_q)) begin
                protocol_errors = protocol_errors + 1;
                $display("delay_unit: setup_start while busy or before frame_ready");
            end
            if (run_start && (busy_q || !prepared)) begin
                protocol_errors = protocol_errors + 1;
                $display("delay_unit: run_start without a completed setup");
            end
            if (run_start && since_run < 264) begin
                protocol_errors = protocol_errors + 1;
                $display("delay_unit: run_start %0d cycles after the previous one", since_run);
            end
        end

        since_run <= since_run + 1;

        // Build the frame tables
        if (frame_start) begin
            ready_q     <= 1'b0;
            table_count <= TABLE_CYCLES;
        end else if (!ready_q && table_count > 0) begin
            table_count <= table_count - 1;
            if (table_count == 1)
                ready_q <= 1'b1;
        end

        // Prepare a line
        if (setup_start) begin
            busy_q       <= 1'b1;
            pending_line <= setup_line;
            setup_count  <= SETUP_CYCLES;
        end else if (busy_q) begin
            setup_count <= setup_count - 1;
            if (setup_count == 1) begin
                busy_q        <= 1'b0;
                prepared      <= 1'b1;
                prepared_line <= pending_line;
            end
        end

        // Launch a run after the fixed latency
        launch       <= {launch[RUN_LATENCY-2:0], run_start};
        launch_lines <= {launch_lines[7*(RUN_LATENCY-1)-1:0], prepared_line};
        if (run_start) begin
            prepared  <= 1'b0;
            since_run <= 1;
        end

        if (launch[RUN_LATENCY-1]) begin
            running      <= 1'b1;
            running_line <= launch_lines[7*(RUN_LATENCY-1) +: 7];
            run_count    <= 0;
            for (e = 0; e < 64; e = e + 1)
                area[e] <= lateral(launch_lines[7*(RUN_LATENCY-1) +: 7], e);
        end else if (running) begin
            run_count <= run_count + 1;
            if (run_count == 255)
                running <= 1'b0;
        end

        d_valid <= 1'b0;
        d_first <= 1'b0;
        d_last  <= 1'b0;
        if (running) begin
            depth = 2 * run_count;
            for (e = 0; e < 64; e = e + 1) begin
                root0  = rounded_root(area[e] + 64 * depth * depth);
                root1  = rounded_root(area[e] + 64 * (depth + 1) * (depth + 1));
                value0 = $signed({1'b0, root0[12:0]}) + offset;
                value1 = $signed({1'b0, root1[12:0]}) + offset;
                d_delay[(2*e)*14 +: 14]   <= value0;
                d_delay[(2*e+1)*14 +: 14] <= value1;
            end
            d_valid <= 1'b1;
            d_first <= run_count == 0;
            d_last  <= run_count == 255;
            d_line  <= running_line;
        end

        if (rst) begin
            ready_q   <= 1'b0;
            busy_q    <= 1'b0;
            prepared  <= 1'b0;
            running   <= 1'b0;
            launch    <= {RUN_LATENCY{1'b0}};
            d_valid   <= 1'b0;
            since_run <= 1000;
            table_count <= 0;
        end
    end
endmodule
