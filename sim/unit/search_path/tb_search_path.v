// ============================================================================
// tb_search_path.v : search_path testbench with camera and store models
// ============================================================================

`timescale 1ns / 1ps
`default_nettype none

module tb_search_path;

    parameter LINES      = 16;
    parameter MAX_FRAMES = 8;
    localparam WIDTH = 1280;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg rst = 1'b1;

    // ------------------------------------------------------------------------
    // device under test
    // ------------------------------------------------------------------------

    reg         frame_start  = 1'b0;
    reg  [15:0] frame_number = 16'd0;
    reg  [7:0]  frame_flags  = 8'd0;
    reg         line_start   = 1'b0;
    reg  [9:0]  line_number  = 10'd0;
    reg         line_pad     = 1'b0;
    reg         pix_valid    = 1'b0;
    reg  [11:0] pix_data     = 12'd0;
    reg         line_end     = 1'b0;
    reg         frame_end    = 1'b0;
    reg  [7:0]  frame_status = 8'd0;
    reg         frame_missed = 1'b0;
    wire        line_ready;

    wire        wr_line_start;
    wire [9:0]  wr_line;
    wire [15:0] wr_frame;
    wire        wr_parity;
    wire        wr_pix_valid;
    wire [11:0] wr_pix;
    wire        rd_req;
    wire [9:0]  rd_line;
    wire [15:0] rd_frame;
    wire        rd_parity;
    wire        rd_check;
    reg         rd_check_error = 1'b0;
    reg         rd_check_parity = 1'b0;
    reg         rd_pix_valid = 1'b0;
    reg  [11:0] rd_pix       = 12'd0;
    wire        rd_busy;

    wire        out_valid;
    wire [35:0] out_data;

    search_path #(.FRAME_LINES(LINES)) dut (
        .clk            (clk),
        .rst            (rst),
        .frame_start    (frame_start),
        .frame_number   (frame_number),
        .frame_flags    (frame_flags),
        .line_start     (line_start),
        .line_number    (line_number),
        .line_pad       (line_pad),
        .pix_valid      (pix_valid),
        .pix_data       (pix_data),
        .line_end       (line_end),
        .frame_end      (frame_end),
        .frame_status   (frame_status),
        .frame_missed   (frame_missed),
        .line_ready     (line_ready),
        .wr_line_start  (wr_line_start),
        .wr_line        (wr_line),
        .wr_frame       (wr_frame),
        .wr_parity      (wr_parity),
        .wr_pix_valid   (wr_pix_valid),
        .wr_pix         (wr_pix),
        .rd_req         (rd_req),
        .rd_line        (rd_line),
        .rd_frame       (rd_frame),
        .rd_parity      (rd_parity),
        .rd_check       (rd_check),
        .rd_check_error (rd_check_error),
        .rd_check_parity (rd_check_parity),
        .rd_pix_valid   (rd_pix_valid),
        .rd_pix         (rd_pix),
        .rd_busy        (rd_busy),
        .out_valid      (out_valid),
        .out_data       (out_data)
    );

    // ------------------------------------------------------------------------
    // cycle count and random numbers
    // ------------------------------------------------------------------------

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    reg [31:0] random_state = 32'h1234_5678;

    task next_random;
        output integer value;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            value = {1'b0, random_state[30:0]};
        end
    endtask

    task wait_until;
        input integer target;
        begin
            while (cycle < target)
                @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // stimulus file
    // ------------------------------------------------------------------------

    reg [11:0] luma [0:MAX_FRAMES*LINES*WIDTH-1];

    integer stim, mode, line_period, store_min, store_max, store_gap, scanned;
    integer errors = 0;
    reg [1023:0] path;

    // ------------------------------------------------------------------------
    // frame store model
    // ------------------------------------------------------------------------

    reg [11:0] store [0:2*LINES*WIDTH-1];
    integer write_line = 0, write_parity = 0, write_column = 0;

    always @(posedge clk) begin
        if (rst) begin
            write_column <= 0;
        end else if (wr_line_start) begin
            write_line   <= {22'd0, wr_line};
            write_parity <= {31'd0, wr_parity};
            write_column <= 0;
            if (write_column != 0 && write_column != WIDTH) begin
                $display("ERROR tb: store write line of %0d pixels", write_column);
                errors = errors + 1;
            end
        end else if (wr_pix_valid) begin
            if (write_column >= WIDTH) begin
                $display("ERROR tb: store write past the line end");
                errors = errors + 1;
            end else begin
                store[(write_parity * LINES + write_line) * WIDTH + write_column] <= wr_pix;
            end
            write_column <= write_column + 1;
        end
    end

    integer request_line [0:7];
    integer request_parity [0:7];
    integer request_frame [0:7];
    reg     request_check [0:7];
    integer request_in = 0, request_out = 0, outstanding = 0;

    // failing line of each stored frame, by the low bits of its number
    integer fault_line [0:7];
    integer fault_index;
    integer check_errors = 0;

    initial
        for (fault_index = 0; fault_index < 8; fault_index = fault_index + 1)
            fault_line[fault_index] = -1;

    assign rd_busy = (outstanding >= 2);

    always @(posedge clk) begin
        if (rst) begin
            request_out = request_in;
            outstanding = 0;
        end else if (rd_req) begin
            if (rd_busy) begin
                $display("ERROR tb: read request while the store is busy");
                errors = errors + 1;
            end
            request_line[request_in % 8]   = {22'd0, rd_line};
            request_parity[request_in % 8] = {31'd0, rd_parity};
            request_frame[request_in % 8]  = {16'd0, rd_frame};
            request_check[request_in % 8]  = rd_check;
            request_in  = request_in + 1;
            outstanding = outstanding + 1;
        end
    end

    integer serve_line, serve_parity, serve_frame, serve_column, serve_delay, draw;
    reg     serve_check;

    initial begin
        forever begin
            @(posedge clk);
            if (request_out != request_in) begin
                serve_line   = request_line[request_out % 8];
                serve_parity = request_parity[request_out % 8];
                serve_frame  = request_frame[request_out % 8];
                serve_check  = request_check[request_out % 8];
                request_out  = request_out + 1;
                next_random(draw);
                serve_delay = store_min + draw % (store_max - store_min + 1);
                while (serve_delay > 0 && !rst) begin
                    @(posedge clk);
                    serve_delay = serve_delay - 1;
                end
                serve_column = rst ? WIDTH : 0;
                while (serve_column < WIDTH && !rst) begin
                    next_random(draw);
                    if (draw % 100 >= store_gap) begin
                        rd_pix_valid <= 1'b1;
                        rd_pix       <= store[(serve_parity * LINES + serve_line) * WIDTH + serve_column];
                        serve_column = serve_column + 1;
                    end else begin
                        rd_pix_valid <= 1'b0;
                    end
                    @(posedge clk);
                end
                rd_pix_valid <= 1'b0;

                // a failing check is reported after the line, with the
                // parity of the frame read
                if (!rst && serve_check && fault_line[serve_frame % 8] == serve_line) begin
                    rd_check_error  <= 1'b1;
                    rd_check_parity <= serve_frame[0];
                    check_errors = check_errors + 1;
                    @(posedge clk);
                    rd_check_error  <= 1'b0;
                end
                if (!rst)
                    outstanding = outstanding - 1;
            end
        end
    end

    // read time, request to last pixel
    integer read_asked [0:7];
    integer read_asks = 0, read_served = 0, read_pixels = 0;
    integer read_time_min = 1 << 30, read_time_max = 0;

    always @(posedge clk) begin
        if (rst) begin
            read_served = read_asks;
            read_pixels = 0;
        end else begin
            if (rd_req) begin
                read_asked[read_asks % 8] = cycle;
                read_asks = read_asks + 1;
            end
            if (rd_pix_valid) begin
                read_pixels = read_pixels + 1;
                if (read_pixels == WIDTH) begin
                    if (cycle - read_asked[read_served % 8] < read_time_min)
                        read_time_min = cycle - read_asked[read_served % 8];
                    if (cycle - read_asked[read_served % 8] > read_time_max)
                        read_time_max = cycle - read_asked[read_served % 8];
                    read_served = read_served + 1;
                    read_pixels = 0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // camera line stream
    // ------------------------------------------------------------------------

    integer frame_index = 0;
    integer resets = 0;
    integer abort_at = 1 << 30;
    reg     aborted = 1'b0;
    reg     immediate = 1'b0;
    reg     ignore_ready = 1'b0;

    // held lines, offered at their LINE_END 32.1 us after the HEADER
    localparam MODE_HELD     = 2;
    localparam PUBLISH_DELAY = 2889;

    // A held line may wait its frame's limit plus HOLD_SLACK. The table of
    // waits is given to 0.1 us (5 cycles) and its row and flush times of
    // 36.2 and 14.3 us are 3,260 and 1,288 cycles (3 more). It leaves out
    // the census of the last line read, which ends about 10 cycles after
    // the pixel that ends R, the registered row start and credit (about 6),
    // the flush start once line_ready has fallen (2) and the registered
    // line_ready with the start a cycle later (2). That is 28 cycles, and 45
    // leaves a few cycles more for each step.
    localparam HOLD_SLACK = 45;

    reg     no_blank = 1'b0;
    integer hold_limit [0:2];
    integer offered_at [0:2];
    integer taken_at [0:2];
    integer line_wait [0:2];
    integer later_wait_max = 0;
    integer frame_base = 0, last_header = 0, offer, waited, limit;

    // flush rows and new lines at a frame boundary
    integer turnover_rows = -1;
    integer turnover_frame = 0;
    integer lines_before_last = 0;
    integer flush_end [0:3*MAX_FRAMES-1];
    integer taken_early [0:MAX_FRAMES-1];
    integer turnovers = 0;
    integer turnover_index;

    initial
        for (turnover_index = 0; turnover_index < MAX_FRAMES; turnover_index = turnover_index + 1) begin
            taken_early[turnover_index]       = -1;
            flush_end[3 * turnover_index]     = -1;
            flush_end[3 * turnover_index + 1] = -1;
            flush_end[3 * turnover_index + 2] = -1;
        end

    task pulse_line_start;
        input integer number;
        input         pad;
        begin
            @(posedge clk);
            line_start  <= 1'b1;
            line_number <= number[9:0];
            line_pad    <= pad;
            @(posedge clk);
            line_start  <= 1'b0;
        end
    endtask

    task pulse_line_end;
        begin
            pix_valid <= 1'b0;
            line_end  <= 1'b1;
            @(posedge clk);
            line_end  <= 1'b0;
        end
    endtask

    task camera_line;
        input integer number;
        input integer base;
        integer column, target;
        begin
            if (mode == MODE_HELD) begin
                // published whole, then taken at one pixel a cycle once
                // line_ready is seen
                offer = base + PUBLISH_DELAY;
                wait_until(offer);
                while (!line_ready && !ignore_ready && cycle - offer < 4 * line_period)
                    @(posedge clk);
                waited = cycle - offer;
                limit  = ((number < 3) ? hold_limit[number] : 0) + HOLD_SLACK;
                if (number < 3) begin
                    offered_at[number] = offer;
                    taken_at[number]   = cycle;
                    line_wait[number]  = waited;
                end else if (waited > later_wait_max) begin
                    later_wait_max = waited;
                end
                // Lines 3 and later should find their credit on arrival. A
                // late one is reported apart, as its own result.
                if (waited > limit && number < 3) begin
                    $display("ERROR tb: line %0d of frame %0d waited %0d cycles for line_ready, limit %0d",
                             number, frame_number, waited, limit);
                    errors = errors + 1;
                end else if (waited > limit) begin
                    $display("LATE tb: line %0d of frame %0d waited %0d cycles for line_ready, limit %0d",
                             number, frame_number, waited, limit);
                end

                // Driven at the falling edge, so that line_start follows the
                // cycle in which line_ready was seen, whatever order the
                // simulator gives to processes at the rising edge.
                @(negedge clk);
                line_start  <= 1'b1;
                line_number <= number[9:0];
                line_pad    <= 1'b0;
                @(negedge clk);
                line_start  <= 1'b0;
                for (column = 0; column < WIDTH; column = column + 1) begin
                    pix_valid <= 1'b1;
                    pix_data  <= luma[(frame_index * LINES + number) * WIDTH + column];
                    @(negedge clk);
                end
                pix_valid <= 1'b0;
                line_end  <= 1'b1;
                @(negedge clk);
                line_end  <= 1'b0;
                @(posedge clk);
            end else if (mode == 1) begin
                // held for its CRC, then sent at one pixel a cycle
                wait_until(base + 2890);
                pulse_line_start(number, 1'b0);
                for (column = 0; column < WIDTH && !aborted; column = column + 1) begin
                    aborted = (cycle >= abort_at);
                    pix_valid <= 1'b1;
                    pix_data  <= luma[(frame_index * LINES + number) * WIDTH + column];
                    @(posedge clk);
                end
            end else begin
                wait_until(base);
                pulse_line_start(number, 1'b0);
                column = 0;
                while (column < WIDTH && !aborted) begin
                    aborted = (cycle >= abort_at);
                    target = base + 3 + ((column + 1) * 9) / 4;
                    if (cycle >= target) begin
                        pix_valid <= 1'b1;
                        pix_data  <= luma[(frame_index * LINES + number) * WIDTH + column];
                        column = column + 1;
                    end else begin
                        pix_valid <= 1'b0;
                    end
                    @(posedge clk);
                end
            end
            if (mode != MODE_HELD)
                pulse_line_end;
        end
    endtask

    task pad_line;
        input integer number;
        integer column;
        begin
            @(posedge clk);
            while (!line_ready && !aborted) begin
                aborted = (cycle >= abort_at);
                @(posedge clk);
            end
            line_start  <= 1'b1;
            line_number <= number[9:0];
            line_pad    <= 1'b1;
            @(posedge clk);
            line_start  <= 1'b0;
            for (column = 0; column < WIDTH && !aborted; column = column + 1) begin
                aborted = (cycle >= abort_at);
                pix_valid <= 1'b1;
                pix_data  <= 12'd0;
                @(posedge clk);
            end
            pulse_line_end;
        end
    endtask

    task drive_frame;
        input integer number;
        input integer flags;
        input integer good;
        input integer status;
        input integer abort_after;
        input integer failing_line;
        integer n, base;
        begin
            if (!immediate)
                @(posedge clk);
            immediate = 1'b0;
            fault_line[(number + 7) % 8] = failing_line;

            // A held frame starts as its line 0 is published, and with no
            // blanking its line 0 HEADER follows the last one by a line period.
            if (mode == MODE_HELD) begin
                base = no_blank ? frame_base + LINES * line_period : cycle + 20;
                last_header = base - line_period;
                wait_until(base + PUBLISH_DELAY - 1);
            end
            for (n = 0; n < 3; n = n + 1)
                taken_at[n] = -1;

            abort_at = (abort_after < 0) ? (1 << 30) : cycle + abort_after;
            frame_start  <= 1'b1;
            frame_number <= number[15:0];
            frame_flags  <= flags[7:0];
            @(posedge clk);
            frame_start  <= 1'b0;
            if (mode != MODE_HELD)
                base = cycle + 20;
            frame_base = base;
            for (n = 0; n < good && !aborted; n = n + 1)
                camera_line(n, base + n * line_period);
            for (n = good; n < LINES && !aborted; n = n + 1)
                pad_line(n);
            if (aborted) begin
                // search domain reset in mid-line, then a frame start in the
                // first cycle after it
                pix_valid  <= 1'b0;
                line_start <= 1'b0;
                line_end   <= 1'b0;
                resets = resets + 1;
                rst        <= 1'b1;
                repeat (20) @(posedge clk);
                rst        <= 1'b0;
                immediate = 1'b1;
                aborted   = 1'b0;
                abort_at  = 1 << 30;
            end else begin
                @(posedge clk);
                frame_end    <= 1'b1;
                frame_status <= status[7:0];
                @(posedge clk);
                frame_end    <= 1'b0;
            end
            if (mode == MODE_HELD)
                report_waits(number);
            frame_index = frame_index + 1;
        end
    endtask

    task drive_missed;
        input integer number;
        input integer status;
        begin
            @(posedge clk);
            frame_missed <= 1'b1;
            frame_number <= number[15:0];
            frame_status <= status[7:0];
            @(posedge clk);
            frame_missed <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // checker stream capture
    // ------------------------------------------------------------------------

    integer out_file, entries = 0, last_output = 0;
    integer frame_end_at = -1, end_latency_max = 0;

    // frame_end in to FRAME_END out
    always @(posedge clk) begin
        if (frame_end)
            frame_end_at <= cycle;
        if (out_valid && out_data[35:34] == 2'd3 && !out_data[8] && frame_end_at >= 0
                && cycle - frame_end_at > end_latency_max)
            end_latency_max <= cycle - frame_end_at;
    end

    always @(posedge clk) begin
        if (rst && out_file != 0 && resets != 0) begin
            $fclose(out_file);
            out_file = $fopen(path, "w");
            entries <= 0;
        end else if (out_valid) begin
            $fwrite(out_file, "%09h\n", out_data);
            entries     <= entries + 1;
            last_output <= cycle;
        end
    end

    // frame starts queued before the searched frame's FRAME_END
    integer early_starts = 0;

    always @(posedge clk)
        if (!rst && frame_start && dut.state != 2'd0)
            early_starts <= early_starts + 1;

    // ------------------------------------------------------------------------
    // row timing and stripe slack
    // ------------------------------------------------------------------------

    integer row_began = -1, row_length_min = 1 << 30, row_length_max = 0;
    integer gap_min = 1 << 30, gap_max = 0, rows_searched = 0, row_ended = -1;
    integer done_at [0:255];
    integer slack_cur = 1 << 30, slack_prev = 1 << 30, slack_gated = 1 << 30, slack_prev_tail = 1 << 30;
    integer slack, k;
    reg     line_is_pad = 1'b0;

    always @(posedge clk)
        if (line_start)
            line_is_pad <= line_pad;

    initial
        for (k = 0; k < 256; k = k + 1)
            done_at[k] = -1;

    always @(posedge clk) begin
        if (!rst && dut.state == 2'd2 && dut.slot == 10'd0 && dut.phase == 3'd0) begin
            if (row_ended >= 0 && cycle - row_ended < gap_min)
                gap_min = cycle - row_ended;
            if (row_ended >= 0 && cycle - row_ended > gap_max && cycle - row_ended < 100)
                gap_max = cycle - row_ended;
            row_began = cycle;
        end
        if (rst) begin
            for (k = 0; k < 256; k = k + 1)
                done_at[k] = -1;
            row_began = -1;
            row_ended = -1;
        end
        if (!rst && dut.row_done) begin
            if (cycle + 1 - row_began < row_length_min)
                row_length_min = cycle + 1 - row_began;
            if (cycle + 1 - row_began > row_length_max)
                row_length_max = cycle + 1 - row_began;
            row_ended = cycle + 1;
            rows_searched = rows_searched + 1;
            done_at[dut.searched] = cycle + 1;
        end

        // first word of a census row against the search that freed its slot
        if (!rst && dut.live_desc_valid && !dut.u_stripe_cur.odd_column
                && dut.u_stripe_cur.write_word == 10'd0 && dut.rows_cur >= 8'd6) begin
            if (done_at[dut.rows_cur - 8'd6] >= 0) begin
                slack = cycle - done_at[dut.rows_cur - 8'd6];
                if (dut.u_live.flushing || line_is_pad) begin
                    if (slack < slack_gated)
                        slack_gated = slack;
                end else if (slack < slack_cur) begin
                    slack_cur = slack;
                end
            end else begin
                slack_cur = -1;
            end
        end
        if (!rst && dut.prev_desc_valid && !dut.u_stripe_prev.odd_column
                && dut.u_stripe_prev.write_word == 10'd0 && dut.rows_prev >= 8'd6) begin
            if (done_at[dut.rows_prev - 8'd6] >= 0) begin
                slack = cycle - done_at[dut.rows_prev - 8'd6];
                if (dut.u_prev.flushing) begin
                    if (slack < slack_prev_tail)
                        slack_prev_tail = slack;
                end else if (slack < slack_prev) begin
                    slack_prev = slack;
                end
            end else begin
                slack_prev = -1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // new lines between the flush lines
    // ------------------------------------------------------------------------

    // Census rows are counted on the live census output, the current
    // stripe's write stream. After the last line of a frame, which completes
    // row H-4, the next three rows are those of flushes 0 to 2, because lines
    // 0 to 2 of the next frame complete no row. A line is taken ahead of the
    // last flush when it starts before the first word of row H-1, since no
    // line starts while a flush runs. Results are kept by the index of the
    // frame that follows.
    reg     row_open = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            turnover_rows = -1;
            row_open      = 1'b0;
        end else begin
            if (line_start && line_number == LINES - 1) begin
                turnover_rows     = 0;
                turnover_frame    = (frame_index + 1) % MAX_FRAMES;
                lines_before_last = 0;
            end else if (line_start && turnover_rows >= 0 && turnover_rows < 4) begin
                lines_before_last = lines_before_last + 1;
            end
            if (dut.live_desc_valid && !row_open) begin
                row_open = 1'b1;
                if (turnover_rows >= 0)
                    turnover_rows = turnover_rows + 1;
                if (turnover_rows == 4)
                    taken_early[turnover_frame] = lines_before_last;
            end
            if (dut.live_desc_valid && dut.live_desc_last) begin
                row_open = 1'b0;
                if (turnover_rows >= 2)
                    flush_end[3 * turnover_frame + turnover_rows - 2] = cycle;
                if (turnover_rows == 4)
                    turnover_rows = -1;
            end
        end
    end

    // times in us from the previous frame's last HEADER
    function real since_header;
        input integer at;
        since_header = (at - last_header) / 90.0;
    endfunction

    task report_waits;
        input integer number;
        begin
            $display("line wait frame %0d: lines 0 to 2 waited %0d %0d %0d cycles (limits %0d %0d %0d + %0d), later lines %0d at most",
                     number, line_wait[0], line_wait[1], line_wait[2], hold_limit[0], hold_limit[1],
                     hold_limit[2], HOLD_SLACK, later_wait_max);
            if (no_blank) begin
                turnovers = turnovers + 1;
                turnover_index = frame_index % MAX_FRAMES;
                $display("turnover frame %0d (us from the last HEADER): flushes end %0.1f %0.1f %0.1f, lines 0 to 2 offered %0.1f %0.1f %0.1f, taken %0.1f %0.1f %0.1f, %0d taken before the last flush",
                         number, since_header(flush_end[3 * turnover_index]),
                         since_header(flush_end[3 * turnover_index + 1]),
                         since_header(flush_end[3 * turnover_index + 2]),
                         since_header(offered_at[0]), since_header(offered_at[1]), since_header(offered_at[2]),
                         since_header(taken_at[0]), since_header(taken_at[1]), since_header(taken_at[2]),
                         taken_early[turnover_index]);
                if (flush_end[3 * turnover_index + 2] < 0 || taken_early[turnover_index] < 1) begin
                    $display("ERROR tb: frame %0d took no line ahead of the last flush of the frame before", number);
                    errors = errors + 1;
                end
            end
            later_wait_max = 0;
        end
    endtask

    // Held lines start only in the cycle after line_ready, checked apart
    // from the camera model that waits for it. The other modes drive the
    // line at the rising edge and are left out.
    reg ready_seen = 1'b0;

    always @(posedge clk) begin
        ready_seen <= line_ready;
        if (!rst && mode == MODE_HELD && line_start && !ready_seen) begin
            $display("ERROR tb: line %0d started while line_ready was low (cycle %0d)", line_number, cycle);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // main sequence
    // ------------------------------------------------------------------------

    reg [7:0] kind;
    integer number, flags, good, status, gap, abort_after, failing, hold0, hold1, hold2;

    initial begin
        if (!$value$plusargs("stim=%s", path)) begin
            $display("ERROR tb: no +stim");
            $finish;
        end
        stim = $fopen(path, "r");
        if (stim == 0) begin
            $display("ERROR tb: cannot open stimulus");
            $finish;
        end
        if ($value$plusargs("luma=%s", path))
            $readmemh(path, luma);
        if (!$value$plusargs("out=%s", path)) begin
            $display("ERROR tb: no +out");
            $finish;
        end
        out_file = $fopen(path, "w");
        if ($value$plusargs("seed=%d", number))
            random_state = number + 32'h9E37_79B9;
        ignore_ready = $test$plusargs("ignore_ready");
        for (k = 0; k < 2 * LINES * WIDTH; k = k + 1)
            store[k] = 12'd0;

        scanned = $fscanf(stim, "%d %d %d %d %d\n", mode, line_period, store_min, store_max, store_gap);
        if (scanned != 5) begin
            $display("ERROR tb: bad stimulus header");
            $finish;
        end

        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (10) @(posedge clk);

        kind = "?";
        while (kind != "E") begin
            scanned = $fscanf(stim, " %c", kind);
            if (scanned != 1) begin
                $display("ERROR tb: stimulus ends without E");
                errors = errors + 1;
                kind = "E";
            end else if (kind == "F") begin
                scanned = $fscanf(stim, "%d %d %d %d %d %d %d %d %d %d\n", number, flags, good, status, gap,
                                  abort_after, failing, hold0, hold1, hold2);
                if (scanned != 10) begin
                    $display("ERROR tb: bad frame record");
                    errors = errors + 1;
                end
                // a gap of -1 leaves no vertical blanking
                no_blank      = (gap < 0);
                hold_limit[0] = hold0;
                hold_limit[1] = hold1;
                hold_limit[2] = hold2;
                if (no_blank && mode != MODE_HELD) begin
                    $display("ERROR tb: a frame without blanking needs held lines");
                    errors = errors + 1;
                end
                repeat (gap) @(posedge clk);
                drive_frame(number, flags, good, status, abort_after, failing);
            end else if (kind == "M") begin
                scanned = $fscanf(stim, "%d %d %d\n", number, status, gap);
                if (scanned != 3) begin
                    $display("ERROR tb: bad missed record");
                    errors = errors + 1;
                end
                repeat (gap) @(posedge clk);
                drive_missed(number, status);
            end else if (kind != "E") begin
                $display("ERROR tb: unknown stimulus record %c", kind);
                errors = errors + 1;
                kind = "E";
            end
        end

        // wait for the search to drain
        while (!(dut.state == 2'd0 && dut.event_count == 3'd0 && cycle - last_output > 2000))
            @(posedge clk);
        repeat (100) @(posedge clk);
        $fclose(out_file);

        $display("row length %0d..%0d cycles, back-to-back gap %0d..%0d cycles, line period %0d, rows %0d",
                 row_length_min, row_length_max, gap_min, gap_max, line_period, rows_searched);
        $display("stripe slack: current camera rows %0d cycles, current tail and pad rows %0d, previous rows %0d, previous tail %0d",
                 slack_cur, slack_gated, slack_prev, slack_prev_tail);
        $display("frame end latency %0d cycles", end_latency_max);
        $display("store faults: %0d line-check errors, %0d frame starts ahead of a FRAME_END",
                 check_errors, early_starts);
        $display("read time %0d..%0d cycles, frames without blanking %0d", read_time_min, read_time_max, turnovers);
        $display("TB DONE entries=%0d errors=%0d cycles=%0d", entries, errors, cycle);
        $finish;
    end

endmodule

`default_nettype wire
