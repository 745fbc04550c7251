// ============================================================================
// tb_frame_store.v : frame store testbench with SDRAM and camera traffic
// ============================================================================
`timescale 1ns/1ps

module tb_frame_store;

    parameter integer FRAME_LINES      = 8;
    parameter integer INIT_WAIT        = 2000;
    parameter integer REFRESH_INTERVAL = 976;
    parameter integer READ_DELAY       = 5;
    parameter integer MODEL_T_RCD      = 3;
    parameter real    SDRAM_PHASE      = 3.4;
    parameter real    BOARD_DELAY      = 2.275;

    localparam integer LINE_CYCLES   = 3600;
    localparam integer LINE_PIXELS   = 1280;
    localparam integer WINDOW        = 5000;
    localparam integer REFRESH_SLACK = 40;
    localparam real    REFRESH_LIMIT = 976.5;
    localparam real    LINE_PERIOD   = 40000.0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg sys_clk    = 1'b0;
    reg search_clk = 1'b0;
    reg sdram_clk  = 1'b0;
    reg sys_rst    = 1'b1;
    reg search_rst = 1'b1;
    reg search_rst_next = 1'b1;

    always #4.0 sys_clk = !sys_clk;
    always #5.5556 search_clk = !search_clk;
    always @(sys_clk) sdram_clk <= #(SDRAM_PHASE) sys_clk;

    // The traffic generator looks at search_rst_next, so it can drive a
    // transfer that meets the first edge after the reset ends.
    always @(posedge search_clk) search_rst <= search_rst_next;

    // ========================================================================
    // Device under test
    // ========================================================================
    reg  [1:0]  wr_line_start;
    reg  [9:0]  wr_line [0:1];
    reg  [1:0]  wr_parity;
    reg  [15:0] wr_frame [0:1];
    reg  [1:0]  wr_pix_valid;
    reg  [11:0] wr_pix [0:1];
    reg  [1:0]  rd_req;
    reg  [9:0]  rd_line [0:1];
    reg  [1:0]  rd_parity;
    reg  [15:0] rd_frame [0:1];
    reg  [1:0]  rd_check;
    wire [1:0]  rd_pix_valid;
    wire [11:0] rd_pix [0:1];
    wire [1:0]  rd_busy;
    wire [1:0]  rd_check_error;

    wire        test_done;
    wire        test_pass;
    wire [31:0] test_dq_fail;
    wire [3:0]  test_dqm_fail;
    wire [12:0] test_address_fail;
    wire [1:0]  test_bank_fail;

    wire [12:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire        sdram_cke;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;
    wire [31:0] sdram_dq_in;

    frame_store #(
        .INIT_WAIT        (INIT_WAIT),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .READ_DELAY       (READ_DELAY)
    ) dut (
        .sys_clk              (sys_clk),
        .sys_rst              (sys_rst),
        .search_clk           (search_clk),
        .search_rst           (search_rst),
        .cam_a_wr_line_start  (wr_line_start[0]),
        .cam_a_wr_line        (wr_line[0]),
        .cam_a_wr_parity      (wr_parity[0]),
        .cam_a_wr_frame       (wr_frame[0]),
        .cam_a_wr_pix_valid   (wr_pix_valid[0]),
        .cam_a_wr_pix         (wr_pix[0]),
        .cam_a_rd_req         (rd_req[0]),
        .cam_a_rd_line        (rd_line[0]),
        .cam_a_rd_parity      (rd_parity[0]),
        .cam_a_rd_frame       (rd_frame[0]),
        .cam_a_rd_check       (rd_check[0]),
        .cam_a_rd_pix_valid   (rd_pix_valid[0]),
        .cam_a_rd_pix         (rd_pix[0]),
        .cam_a_rd_busy        (rd_busy[0]),
        .cam_a_rd_check_error (rd_check_error[0]),
        .cam_b_wr_line_start  (wr_line_start[1]),
        .cam_b_wr_line        (wr_line[1]),
        .cam_b_wr_parity      (wr_parity[1]),
        .cam_b_wr_frame       (wr_frame[1]),
        .cam_b_wr_pix_valid   (wr_pix_valid[1]),
        .cam_b_wr_pix         (wr_pix[1]),
        .cam_b_rd_req         (rd_req[1]),
        .cam_b_rd_line        (rd_line[1]),
        .cam_b_rd_parity      (rd_parity[1]),
        .cam_b_rd_frame       (rd_frame[1]),
        .cam_b_rd_check       (rd_check[1]),
        .cam_b_rd_pix_valid   (rd_pix_valid[1]),
        .cam_b_rd_pix         (rd_pix[1]),
        .cam_b_rd_busy        (rd_busy[1]),
        .cam_b_rd_check_error (rd_check_error[1]),
        .test_done            (test_done),
        .test_pass            (test_pass),
        .test_dq_fail         (test_dq_fail),
        .test_dqm_fail        (test_dqm_fail),
        .test_address_fail    (test_address_fail),
        .test_bank_fail       (test_bank_fail),
        .sdram_a              (sdram_a),
        .sdram_ba             (sdram_ba),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_cke            (sdram_cke),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq_out         (sdram_dq_out),
        .sdram_dq_oe          (sdram_dq_oe),
        .sdram_dq_in          (sdram_dq_in)
    );

    // ========================================================================
    // Pin registers, board and SDRAM
    // ========================================================================
    // Every pin is delayed by BOARD_DELAY in each direction, which stands for
    // the pad buffers and the board, so a read returns 2 x BOARD_DELAY late.
    // Each direction of the data bus is delayed on its own, as a transport
    // delay, driven by the side whose buffer is on.
    wire [12:0] pad_a;
    wire [1:0]  pad_ba;
    wire        pad_cs_n;
    wire        pad_ras_n;
    wire        pad_cas_n;
    wire        pad_we_n;
    wire        pad_cke;
    wire [3:0]  pad_dqm;
    wire [31:0] pad_dq;
    wire        pad_clk;
    wire [31:0] dq;

    sdram_pins pins (
        .clk         (sys_clk),
        .clk_sdram   (sdram_clk),
        .a           (sdram_a),
        .ba          (sdram_ba),
        .cs_n        (sdram_cs_n),
        .ras_n       (sdram_ras_n),
        .cas_n       (sdram_cas_n),
        .we_n        (sdram_we_n),
        .cke         (sdram_cke),
        .dqm         (sdram_dqm),
        .dq_out      (sdram_dq_out),
        .dq_oe       (sdram_dq_oe),
        .dq_in       (sdram_dq_in),
        .sdram_clk   (pad_clk),
        .sdram_a     (pad_a),
        .sdram_ba    (pad_ba),
        .sdram_cs_n  (pad_cs_n),
        .sdram_ras_n (pad_ras_n),
        .sdram_cas_n (pad_cas_n),
        .sdram_we_n  (pad_we_n),
        .sdram_cke   (pad_cke),
        .sdram_dqm   (pad_dqm),
        .sdram_dq    (pad_dq)
    );

    wire        pin_dq_oe = !pins.dq_tristate_q[0];
    wire [12:0] pin_a;
    wire [1:0]  pin_ba;
    wire        pin_cs_n;
    wire        pin_ras_n;
    wire        pin_cas_n;
    wire        pin_we_n;
    wire        pin_cke;
    wire [3:0]  pin_dqm;
    wire        pin_clk;

    assign #(BOARD_DELAY) pin_a     = pad_a;
    assign #(BOARD_DELAY) pin_ba    = pad_ba;
    assign #(BOARD_DELAY) pin_cs_n  = pad_cs_n;
    assign #(BOARD_DELAY) pin_ras_n = pad_ras_n;
    assign #(BOARD_DELAY) pin_cas_n = pad_cas_n;
    assign #(BOARD_DELAY) pin_we_n  = pad_we_n;
    assign #(BOARD_DELAY) pin_cke   = pad_cke;
    assign #(BOARD_DELAY) pin_dqm   = pad_dqm;
    assign #(BOARD_DELAY) pin_clk   = pad_clk;
    reg [31:0] dq_to_sdram = 32'bz;
    reg [31:0] dq_to_pins  = 32'bz;

    always @(pin_dq_oe or pad_dq)      dq_to_sdram <= #(BOARD_DELAY) pin_dq_oe ? pad_dq : 32'bz;
    always @(sdram.drive_en or dq)     dq_to_pins  <= #(BOARD_DELAY) sdram.drive_en ? dq : 32'bz;

    assign dq     = dq_to_sdram;
    assign pad_dq = dq_to_pins;

    sdram_model #(
        .ROWS     (64),
        .POWER_UP (INIT_WAIT),
        .T_RCD    (MODEL_T_RCD)
    ) sdram (
        .clk   (pin_clk),
        .cke   (pin_cke),
        .cs_n  (pin_cs_n),
        .ras_n (pin_ras_n),
        .cas_n (pin_cas_n),
        .we_n  (pin_we_n),
        .ba    (pin_ba),
        .a     (pin_a),
        .dqm   (pin_dqm),
        .dq    (dq)
    );

    // ========================================================================
    // Check bookkeeping
    // ========================================================================
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %t", name, $realtime);
            end
        end
    endtask

    // Pixel value written by camera cam, frame f, line n, column x
    function [11:0] pixel_value(input integer cam, input integer f, input integer n, input integer x);
        reg [31:0] h;
        begin
            h = cam * 32'h9E3779B1 + f * 32'h85EBCA77 + n * 32'hC2B2AE3D + x * 32'h27D4EB2F;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            h = h ^ (h >> 12);
            pixel_value = h[11:0];
        end
    endfunction

    // Check word of a line as the specification defines it, one bit at a time
    function [31:0] crc_step(input [31:0] crc, input [31:0] word);
        integer i;
        begin
            crc_step = crc;
            for (i = 31; i >= 0; i = i - 1)
                crc_step = {crc_step[30:0], 1'b0} ^ ((crc_step[31] ^ word[i]) ? 32'h04C1_1DB7 : 32'd0);
        end
    endfunction

    reg [15359:0] line_bits;

    function [31:0] check_word(input integer cam, input integer f, input integer n);
        integer x;
        integer j;
        begin
            for (x = 0; x < LINE_PIXELS; x = x + 1)
                line_bits[12*x +: 12] = pixel_value(cam, f, n, x);
            check_word = crc_step(32'hFFFF_FFFF, {f[15:0], 4'b0000, cam[0], f[0], n[9:0]});
            for (j = 0; j < 480; j = j + 1)
                check_word = crc_step(check_word, line_bits[32*j +: 32]);
        end
    endfunction

    // Frame whose line sits in each bank row, or -1 when not known
    integer written [0:1][0:1][0:FRAME_LINES-1];

    // ========================================================================
    // Camera traffic, search domain
    // ========================================================================
    reg     traffic_on = 1'b0;
    reg     full_rate  = 1'b0;
    reg     double_req = 1'b0;
    reg     busy_probe = 1'b0;

    integer frame [0:1];
    integer line [0:1];
    integer phase [0:1];
    integer column [0:1];
    integer pace [0:1];
    reg     line_clean [0:1];
    reg     line_dropped [0:1];
    integer line_end_time [0:1];

    // Pending requests, not yet taken by the port
    integer pend_line [0:1][0:7];
    integer pend_parity [0:1][0:7];
    integer pend_frame [0:1][0:7];
    integer pend_count [0:1];

    // Requests taken, in order
    integer out_line [0:1][0:7];
    integer out_frame [0:1][0:7];
    real    out_time [0:1][0:7];
    integer out_count [0:1];
    integer out_column [0:1];
    integer out_errors [0:1];

    integer lines_checked = 0;
    integer lines_unchecked = 0;
    integer lines_bad = 0;
    integer unexpected_pixels = 0;
    integer lines_cut = 0;
    integer busy_with_two = 0;
    integer busy_with_two_seen = 0;
    integer check_errors = 0;
    integer stored_checked = 0;
    integer stored_bad = 0;
    integer checks_on = 0;
    integer refused = 0;
    real    latency_max = 0.0;
    real    latency_sum = 0.0;
    integer latency_count = 0;

    integer cam;
    integer q;
    integer x;
    integer prev;

    task queue_request(input integer c, input integer n, input integer f);
        begin
            pend_line[c][pend_count[c]]   = n;
            pend_parity[c][pend_count[c]] = f % 2;
            pend_frame[c][pend_count[c]]  = f;
            pend_count[c] = pend_count[c] + 1;
        end
    endtask

    task drop_outstanding;
        integer c;
        begin
            for (c = 0; c < 2; c = c + 1) begin
                out_count[c]  = 0;
                out_column[c] = 0;
                out_errors[c] = 0;
            end
        end
    endtask

    initial begin
        for (cam = 0; cam < 2; cam = cam + 1) begin
            frame[cam]        = 0;
            line[cam]         = 0;
            phase[cam]        = 0;
            column[cam]       = LINE_PIXELS;
            pace[cam]         = 0;
            line_clean[cam]   = 1'b0;
            line_dropped[cam] = 1'b0;
            line_end_time[cam] = 0;
            pend_count[cam]   = 0;
            out_count[cam]    = 0;
            out_column[cam]   = 0;
            out_errors[cam]   = 0;
            for (q = 0; q < 2; q = q + 1)
                for (x = 0; x < FRAME_LINES; x = x + 1)
                    written[cam][q][x] = -1;
        end
        wr_line_start = 2'd0;
        wr_parity     = 2'd0;
        wr_pix_valid  = 2'd0;
        rd_req        = 2'd0;
        rd_parity     = 2'd0;
        rd_check      = 2'd0;
        for (cam = 0; cam < 2; cam = cam + 1) begin
            wr_line[cam]  = 10'd0;
            wr_frame[cam] = 16'd0;
            wr_pix[cam]   = 12'd0;
            rd_line[cam]  = 10'd0;
            rd_frame[cam] = 16'd0;
        end
    end

    always @(posedge search_clk) begin
        for (cam = 0; cam < 2; cam = cam + 1) begin

            // Two outstanding must show busy, except in the cycle that
            // carries the last pixel, which the port has already retired
            if (out_count[cam] == 2 && !search_rst
                && !(rd_pix_valid[cam] && out_column[cam] == LINE_PIXELS - 1)) begin
                if (rd_busy[cam])
                    busy_with_two = busy_with_two + 1;
                else
                    busy_with_two = -1000000;
            end

            // Request taken on this edge
            if (rd_req[cam] && rd_busy[cam] && !search_rst)
                refused = refused + 1;
            if (rd_req[cam] && !rd_busy[cam] && !search_rst) begin
                out_line[cam][out_count[cam]]  = pend_line[cam][0];
                prev = written[cam][pend_parity[cam][0]][pend_line[cam][0]];
                out_frame[cam][out_count[cam]] = prev;
                out_time[cam][out_count[cam]]  = $realtime;
                out_count[cam] = out_count[cam] + 1;
                for (q = 0; q < 7; q = q + 1) begin
                    pend_line[cam][q]   = pend_line[cam][q+1];
                    pend_parity[cam][q] = pend_parity[cam][q+1];
                    pend_frame[cam][q]  = pend_frame[cam][q+1];
                end
                pend_count[cam] = pend_count[cam] - 1;
                if (out_count[cam] == 2)
                    busy_with_two_seen = busy_with_two_seen + 1;
            end

            // Line check result
            if (rd_check_error[cam] && !search_rst)
                check_errors = check_errors + 1;

            // Read-back pixel
            if (rd_pix_valid[cam]) begin
                if (out_count[cam] == 0) begin
                    unexpected_pixels = unexpected_pixels + 1;
                end else begin
                    if (out_frame[cam][0] >= 0
                        && rd_pix[cam] !== pixel_value(cam, out_frame[cam][0], out_line[cam][0], out_column[cam]))
                        out_errors[cam] = out_errors[cam] + 1;
                    out_column[cam] = out_column[cam] + 1;
                    if (out_column[cam] == LINE_PIXELS) begin
                        if (out_frame[cam][0] < 0)
                            lines_unchecked = lines_unchecked + 1;
                        else if (out_errors[cam] == 0)
                            lines_checked = lines_checked + 1;
                        else begin
                            lines_bad = lines_bad + 1;
                            if (lines_bad <= 8)
                                $display("read-back mismatch camera %0d line %0d frame %0d: %0d pixels",
                                         cam, out_line[cam][0], out_frame[cam][0], out_errors[cam]);
                        end
                        if ($realtime - out_time[cam][0] > latency_max)
                            latency_max = $realtime - out_time[cam][0];
                        latency_sum   = latency_sum + ($realtime - out_time[cam][0]);
                        latency_count = latency_count + 1;
                        for (q = 0; q < 7; q = q + 1) begin
                            out_line[cam][q]  = out_line[cam][q+1];
                            out_frame[cam][q] = out_frame[cam][q+1];
                            out_time[cam][q]  = out_time[cam][q+1];
                        end
                        out_count[cam]  = out_count[cam] - 1;
                        out_column[cam] = 0;
                        out_errors[cam] = 0;
                    end
                end
            end

        end

        // Stimulus for the next cycle
        for (cam = 0; cam < 2; cam = cam + 1) begin
            wr_line_start[cam] <= 1'b0;
            wr_pix_valid[cam]  <= 1'b0;
            rd_req[cam]        <= 1'b0;
            if (traffic_on && !search_rst_next) begin
                if (phase[cam] == 0) begin
                    // Line start with the read of the same line of the last frame
                    wr_line_start[cam] <= 1'b1;
                    wr_line[cam]       <= line[cam];
                    wr_parity[cam]     <= frame[cam] % 2;
                    wr_frame[cam]      <= frame[cam];
                    column[cam]        = 0;
                    pace[cam]          = 0;
                    line_clean[cam]    = !line_dropped[cam];
                    if (!line_dropped[cam])
                        written[cam][frame[cam] % 2][line[cam]] = -1;
                    if (frame[cam] >= 1) begin
                        queue_request(cam, line[cam], frame[cam] - 1);
                        if (double_req)
                            queue_request(cam, (line[cam] + 1) % FRAME_LINES, frame[cam] - 1);
                    end
                end else if (busy_probe && phase[cam] == 100) begin
                    queue_request(cam, (line[cam] + 2) % FRAME_LINES, frame[cam] - 1);
                end
                if (phase[cam] != 0 && column[cam] < LINE_PIXELS) begin
                    pace[cam] = pace[cam] + 4;
                    if (full_rate || pace[cam] >= 9) begin
                        if (!full_rate)
                            pace[cam] = pace[cam] - 9;
                        wr_pix_valid[cam] <= 1'b1;
                        wr_pix[cam]       <= pixel_value(cam, frame[cam], line[cam], column[cam]);
                        column[cam]        = column[cam] + 1;
                        // Camera B cuts one line short; the next line must survive
                        if (cam == 1 && frame[cam] == 2 && line[cam] == 5 && column[cam] == 500) begin
                            phase[cam]  = LINE_CYCLES - 1;
                            column[cam] = LINE_PIXELS;
                            lines_cut   = lines_cut + 1;
                        end
                        if (column[cam] == LINE_PIXELS && !(cam == 1 && frame[cam] == 2 && line[cam] == 5)) begin
                            if (line_clean[cam])
                                written[cam][frame[cam] % 2][line[cam]] = frame[cam];
                            line_end_time[cam] = $realtime;
                        end
                    end
                end

                if (pend_count[cam] != 0) begin
                    rd_req[cam]    <= 1'b1;
                    rd_line[cam]   <= pend_line[cam][0];
                    rd_parity[cam] <= pend_parity[cam][0];
                    rd_frame[cam]  <= pend_frame[cam][0];
                    // The check is asked for only where the bench knows the
                    // line was written whole by that frame
                    rd_check[cam]  <= written[cam][pend_parity[cam][0]][pend_line[cam][0]] == pend_frame[cam][0];
                end

                phase[cam] = phase[cam] + 1;
                if (phase[cam] == LINE_CYCLES) begin
                    phase[cam]        = 0;
                    line_dropped[cam] = 1'b0;
                    line[cam]         = line[cam] + 1;
                    if (line[cam] == FRAME_LINES) begin
                        line[cam]  = 0;
                        frame[cam] = frame[cam] + 1;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Bus and FIFO monitors, sys domain
    // ========================================================================
    integer contention = 0;
    integer headers_in_burst = 0;
    integer write_level_max = 0;
    integer read_level_max = 0;
    integer unknown_outputs = 0;
    integer window_cycles = 0;
    integer window_data = 0;
    integer window_busy = 0;
    integer data_max = 0;
    integer busy_max = 0;
    integer data_total = 0;
    integer busy_total = 0;
    integer write_busy_gaps = 0;
    integer pops_extra = 0;
    integer pops_held = 0;
    reg [1:0] pop_decoded;
    reg [1:0] request_decoded;
    integer request_pops_extra = 0;
    integer request_pops_held = 0;
    reg       burst_cut = 1'b0;
    reg       burst_take;
    integer pop_camera;
    integer cycles_total = 0;
    integer windows = 0;
    reg     measure = 1'b0;
    reg     sys_was_reset = 1'b1;
    integer last_beats = 0;
    integer beats_now;

    always @(posedge sys_clk) begin
        if (dut.crossing[0].write_fifo.rd_level > write_level_max)
            write_level_max = dut.crossing[0].write_fifo.rd_level;
        if (dut.crossing[1].write_fifo.rd_level > write_level_max)
            write_level_max = dut.crossing[1].write_fifo.rd_level;
        if (dut.crossing[0].read_fifo.wr_level > read_level_max)
            read_level_max = dut.crossing[0].read_fifo.wr_level;
        if (dut.crossing[1].read_fifo.wr_level > read_level_max)
            read_level_max = dut.crossing[1].read_fifo.wr_level;

        if (dut.controller.beat_header === 1'b1)
            headers_in_burst = headers_in_burst + 1;

        // A burst and a counted column each hold their camera's write_busy
        if (!sys_rst && ((dut.controller.write_burst && !dut.controller.write_busy[dut.controller.beat_camera])
                         || (dut.controller.write_issued & ~dut.controller.write_busy) != 2'd0))
            write_busy_gaps = write_busy_gaps + 1;

        // Write pops against their decoded form, with the testbench's own
        // record of a burst cut by a refused beat or by the check word
        for (pop_camera = 0; pop_camera < 2; pop_camera = pop_camera + 1)
            pop_decoded[pop_camera] = !dut.controller.ready
                            || (!dut.controller.halt_pop
                                && ((!dut.controller.write_busy[pop_camera] && !dut.controller.write_open[pop_camera]
                                     && !dut.controller.header_held[pop_camera])
                                    || (dut.controller.write_burst && !burst_cut
                                        && dut.controller.beat_camera == pop_camera)));
        burst_take = dut.controller.write_burst && !burst_cut && !dut.controller.halt_pop
                     && !dut.controller.write_empty[dut.controller.beat_camera]
                     && !dut.controller.head[dut.controller.beat_camera][32];
        if (dut.controller.rst || dut.controller.do_write)
            burst_cut = 1'b0;
        else if (dut.controller.write_burst)
            burst_cut = burst_cut || !burst_take || dut.controller.beat_check;
        if (!sys_rst) begin
            if ((dut.controller.write_pop & ~pop_decoded) != 2'd0)
                pops_extra = pops_extra + 1;
            if ((pop_decoded & ~dut.controller.write_pop) != 2'd0)
                pops_held = pops_held + 1;
        end

        // Request pops against theirs
        for (pop_camera = 0; pop_camera < 2; pop_camera = pop_camera + 1)
            request_decoded[pop_camera] = !dut.controller.ready
                            || (!dut.controller.halt_pop && !dut.controller.read_busy[pop_camera]
                                && !dut.controller.read_open[pop_camera]);
        if (!sys_rst) begin
            if ((dut.controller.request_pop & ~request_decoded) != 2'd0)
                request_pops_extra = request_pops_extra + 1;
            if ((request_decoded & ~dut.controller.request_pop) != 2'd0)
                request_pops_held = request_pops_held + 1;
        end

        if (!sys_rst && !sys_was_reset) begin
            if (^{sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke,
                  sdram_dq_oe, sdram_dqm, sdram_ba, sdram_a} === 1'bx)
                unknown_outputs = unknown_outputs + 1;
        end
        sys_was_reset = sys_rst;

        // Occupancy per line period
        if (measure) begin
            beats_now = sdram.write_beats + sdram.read_beats;
            window_data = window_data + (beats_now - last_beats);
            last_beats = beats_now;
            if (dut.controller.job_valid || dut.controller.write_burst
                || dut.controller.read_beats != 0)
                window_busy = window_busy + 1;
            window_cycles = window_cycles + 1;
            if (window_cycles == WINDOW) begin
                if (window_data > data_max) data_max = window_data;
                if (window_busy > busy_max) busy_max = window_busy;
                data_total   = data_total + window_data;
                busy_total   = busy_total + window_busy;
                cycles_total = cycles_total + WINDOW;
                windows      = windows + 1;
                window_cycles = 0;
                window_data   = 0;
                window_busy   = 0;
            end
        end else begin
            last_beats = sdram.write_beats + sdram.read_beats;
        end
    end

    // Interface test length and result after each initialization
    integer test_cycles = 0;
    integer tests_seen = 0;
    integer tests_passed = 0;
    integer test_cycle_count = 0;
    reg     test_was_done = 1'b0;

    always @(posedge sys_clk) begin
        if (dut.controller.test_run === 1'b1)
            test_cycle_count = test_cycle_count + 1;
        if (test_done === 1'b1 && !test_was_done) begin
            test_cycles = test_cycle_count;
            tests_seen  = tests_seen + 1;
            if (test_pass === 1'b1 && {test_dq_fail, test_dqm_fail, test_address_fail, test_bank_fail} === 51'd0)
                tests_passed = tests_passed + 1;
            else
                $display("interface test failed: DQ %h, DQM %h, address %h, bank %h",
                         test_dq_fail, test_dqm_fail, test_address_fail, test_bank_fail);
            test_cycle_count = 0;
        end
        test_was_done = test_done === 1'b1;
    end

    always @(dq or pin_dq_oe or sdram.drive_en) begin
        if (pin_dq_oe && sdram.drive_en)
            contention = contention + 1;
    end

    always @(posedge search_clk) begin
        if (!search_rst && ^{rd_busy, rd_pix_valid, rd_check_error} === 1'bx)
            unknown_outputs = unknown_outputs + 1;
        if (!search_rst && dut.port_a.compare_due && dut.port_a.head_check)
            checks_on = checks_on + 1;
        if (!search_rst && dut.port_b.compare_due && dut.port_b.head_check)
            checks_on = checks_on + 1;
    end

    // ========================================================================
    // Scenario
    // ========================================================================
    task wait_line_phase(input integer f, input integer n, input integer p);
        begin
            @(negedge search_clk);
            while (!(frame[0] == f && line[0] == n && phase[0] == p))
                @(negedge search_clk);
        end
    endtask

    task mark_recent_unknown(input real span);
        integer c;
        integer n;
        begin
            for (c = 0; c < 2; c = c + 1) begin
                line_clean[c] = 1'b0;
                if ($realtime - line_end_time[c] < span) begin
                    n = (line[c] + FRAME_LINES - 1) % FRAME_LINES;
                    if (line[c] == 0)
                        written[c][(frame[c] + 1) % 2][n] = -1;
                    else
                        written[c][frame[c] % 2][n] = -1;
                end
            end
        end
    endtask

    // The interface test writes bank 0 rows 0 and 2^k, and row 0 of banks 1
    // and 2, which hold lines of camera A and of camera B parity 0
    task forget_test_rows;
        integer n;
        begin
            written[0][0][0] = -1;
            written[0][1][0] = -1;
            written[1][0][0] = -1;
            for (n = 1; n < FRAME_LINES; n = n * 2)
                written[0][0][n] = -1;
        end
    endtask

    integer refreshes_start;
    real    refresh_time_start;
    integer expected_refreshes;
    integer search_first_busy;
    integer sys_first_busy;
    integer cycle_count;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_frame_store.vcd");
            $dumpvars(0, tb_frame_store);
        end

        // Power-up
        repeat (20) @(posedge sys_clk);
        sys_rst <= 1'b0;
        repeat (10) @(negedge search_clk);
        search_rst_next = 1'b0;
        wait (dut.store_ready === 1'b1);
        repeat (10) @(posedge search_clk);
        check(sdram.inits == 1, "initialization sequence seen once");
        $display("interface test: %0d cycles from the mode register load to ready", test_cycles);

        // --------------------------------------------------------------------
        // Camera pace, both cameras aligned, four frames
        // --------------------------------------------------------------------
        @(negedge search_clk);
        traffic_on = 1'b1;
        measure    = 1'b1;
        refreshes_start    = sdram.refreshes;
        refresh_time_start = $realtime;
        wait_line_phase(2, 0, 0);
        if ($test$plusargs("corrupt")) begin
            // One flipped bit in camera A, frame 1, line 2, word 100
            sdram.memory[(1 * 64 + 2) * 512 + 100] = sdram.memory[(1 * 64 + 2) * 512 + 100] ^ 32'h0000_0100;
        end
        wait_line_phase(4, 0, 0);
        measure = 1'b0;

        // Stored check words of frame 3 against the definition, but for its
        // last line, which may still be on its way
        for (cam = 0; cam < 2; cam = cam + 1)
            for (x = 0; x < FRAME_LINES - 1; x = x + 1)
                if (written[cam][1][x] == 3) begin
                    stored_checked = stored_checked + 1;
                    if (sdram.memory[((2 * cam + 1) * 64 + x) * 512 + 480] !== check_word(cam, 3, x))
                        stored_bad = stored_bad + 1;
                end
        $display("line check: %0d stored check words of frame 3 compared with the definition, %0d differ",
                 stored_checked, stored_bad);
        check(stored_checked >= 2 * (FRAME_LINES - 2) && stored_bad == 0, "stored check words as defined");
        expected_refreshes = ($realtime - refresh_time_start) / (8.0 * REFRESH_LIMIT);
        $display("camera pace: data beats %0d max %0d per %0d cycles (%0.1f%% avg, %0.1f%% peak), busy %0.1f%% avg %0.1f%% peak",
                 data_total / (windows > 0 ? windows : 1), data_max, WINDOW,
                 100.0 * data_total / (cycles_total > 0 ? cycles_total : 1), 100.0 * data_max / WINDOW,
                 100.0 * busy_total / (cycles_total > 0 ? cycles_total : 1), 100.0 * busy_max / WINDOW);
        $display("camera pace: read latency max %0.2f us, mean %0.2f us over %0d lines",
                 latency_max / 1000.0, latency_sum / 1000.0 / (latency_count > 0 ? latency_count : 1), latency_count);
        $display("camera pace: write FIFO level max %0d, read FIFO level max %0d", write_level_max, read_level_max);
        check(sdram.refreshes - refreshes_start >= expected_refreshes - 1, "refresh count at camera pace");
        $display("camera pace: %0d refreshes, %0d needed at 7.8 us", sdram.refreshes - refreshes_start, expected_refreshes);
        check(latency_max < LINE_PERIOD, "read latency within a line period");
        check(lines_checked >= 2 * 3 * FRAME_LINES - 1, "lines checked at camera pace");
        check(lines_cut == 1, "one line cut short");
        check(headers_in_burst == 1, "header met inside a burst once");

        // --------------------------------------------------------------------
        // Full rate, two requests outstanding, a third held off by rd_busy
        // --------------------------------------------------------------------
        full_rate  = 1'b1;
        double_req = 1'b1;
        data_total = 0; busy_total = 0; cycles_total = 0; windows = 0; data_max = 0; busy_max = 0;
        window_cycles = 0; window_data = 0; window_busy = 0;
        latency_max = 0.0;
        write_level_max = 0; read_level_max = 0;
        measure = 1'b1;
        wait_line_phase(5, 2, 0);
        busy_probe = 1'b1;
        wait_line_phase(5, 4, 0);
        busy_probe = 1'b0;
        wait_line_phase(6, 0, 0);
        measure = 1'b0;
        $display("full rate: data beats %0d max %0d per %0d cycles (%0.1f%% avg, %0.1f%% peak), busy %0.1f%% avg %0.1f%% peak",
                 data_total / (windows > 0 ? windows : 1), data_max, WINDOW,
                 100.0 * data_total / (cycles_total > 0 ? cycles_total : 1), 100.0 * data_max / WINDOW,
                 100.0 * busy_total / (cycles_total > 0 ? cycles_total : 1), 100.0 * busy_max / WINDOW);
        $display("full rate: read latency max %0.2f us", latency_max / 1000.0);
        $display("full rate: write FIFO level max %0d, read FIFO level max %0d", write_level_max, read_level_max);
        $display("full rate: %0d request cycles refused while busy", refused);
        check(write_level_max < 512, "write FIFO never full at full rate");
        check(busy_with_two > 0, "rd_busy held with two outstanding");
        check(busy_with_two_seen > 0, "two requests outstanding reached");
        check(refused > 0, "request held off while busy");
        check(latency_max < LINE_PERIOD, "read latency within a line period at full rate");
        full_rate  = 1'b0;
        double_req = 1'b0;

        // --------------------------------------------------------------------
        // Search reset mid-line, line start and request in its first cycle
        // --------------------------------------------------------------------
        wait_line_phase(7, 3, 800);
        search_rst_next = 1'b1;
        repeat (3) @(negedge search_clk);
        for (cam = 0; cam < 2; cam = cam + 1) begin
            line_clean[cam] = 1'b0;
            pend_count[cam] = 0;
        end
        drop_outstanding;
        repeat (40) @(negedge search_clk);
        for (cam = 0; cam < 2; cam = cam + 1) begin
            phase[cam]        = 0;
            line[cam]         = line[cam] + 1;
            line_dropped[cam] = 1'b1;
        end
        search_rst_next = 1'b0;
        @(negedge search_clk);
        search_first_busy = rd_busy;
        check(search_first_busy == 3, "rd_busy in the first cycle after a search reset");
        wait_line_phase(9, 0, 0);

        // --------------------------------------------------------------------
        // Sys reset mid-line, released as a line starts
        // --------------------------------------------------------------------
        wait_line_phase(9, 3, 2600);
        @(posedge sys_clk);
        sys_rst <= 1'b1;
        repeat (50) @(negedge search_clk);
        drop_outstanding;
        mark_recent_unknown(3000.0);
        forget_test_rows;
        wait_line_phase(9, 4, 0);
        for (cam = 0; cam < 2; cam = cam + 1)
            line_dropped[cam] = 1'b1;
        @(negedge search_clk);
        sys_rst = 1'b0;
        sys_first_busy = rd_busy;
        check(sys_first_busy == 3, "rd_busy in the first cycle after a sys reset");
        wait (dut.store_ready === 1'b1);
        repeat (10) @(posedge sys_clk);
        check(sdram.inits == 2, "initialization repeated after a sys reset");
        wait_line_phase(12, 0, 0);

        // --------------------------------------------------------------------
        // Drain and close
        // --------------------------------------------------------------------
        traffic_on = 1'b0;
        cycle_count = 0;
        while ((out_count[0] != 0 || out_count[1] != 0 || pend_count[0] != 0 || pend_count[1] != 0)
               && cycle_count < 20000) begin
            @(posedge search_clk);
            cycle_count = cycle_count + 1;
        end
        repeat (100) @(posedge search_clk);

        $display("read-back lines: %0d matched, %0d mismatched, %0d not checkable", lines_checked, lines_bad, lines_unchecked);
        $display("refresh: %0d in normal operation, largest gap %0d cycles", sdram.refreshes, sdram.refresh_gap_max);
        $display("sdram: %0d activates, %0d write beats, %0d read beats, %0d model errors",
                 sdram.activates, sdram.write_beats, sdram.read_beats, sdram.errors);
        $display("line check: %0d lines compared with the check on, %0d errors", checks_on, check_errors);
        check(tests_seen == 2 && tests_passed == 2, "interface test passes after each initialization");
        check(lines_bad == 0, "every read-back pixel matches");
        check(check_errors == 0, "no line check error on lines written whole");
        check(checks_on >= 2 * 8 * FRAME_LINES, "enough lines compared with the check on");
        check(lines_checked >= 2 * 8 * FRAME_LINES, "enough lines checked");
        check(unexpected_pixels == 0, "no pixel without a request");
        check(out_count[0] == 0 && out_count[1] == 0 && pend_count[0] == 0 && pend_count[1] == 0,
              "every request answered");
        check(sdram.errors == 0, "SDRAM model timing and protocol");
        check(contention == 0, "no data bus contention");
        check(sdram.refresh_gap_max <= 976 + REFRESH_SLACK, "refresh gap");
        check(unknown_outputs == 0, "no unknown control output after reset");
        check(write_busy_gaps == 0, "write_busy held over every burst and column count");
        $display("sdram: write pops beyond the decoded form in %0d cycles, held back in %0d", pops_extra, pops_held);
        check(pops_extra == 0, "no write pop beyond its decoded form");
        $display("sdram: request pops beyond the decoded form in %0d cycles, held back in %0d",
                 request_pops_extra, request_pops_held);
        check(request_pops_extra == 0, "no request pop beyond its decoded form");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #(20.0 * 1000.0 * 1000.0);
        $display("FAIL watchdog");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
