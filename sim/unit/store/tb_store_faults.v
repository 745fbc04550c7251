// ============================================================================
// tb_store_faults.v : interface test and line check against SDRAM faults
// ============================================================================
`timescale 1ns/1ps

module tb_store_faults;

    parameter integer INIT_WAIT   = 2000;
    parameter real    SDRAM_PHASE = 3.4;

    localparam integer FRAME_LINES = 8;
    localparam integer LINE_PIXELS = 1280;
    localparam integer LINE_BURSTS = 61;
    localparam real    TEST_LIMIT  = 100000.0;   // ns, interface test from MODE to done

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg sys_clk    = 1'b0;
    reg search_clk = 1'b0;
    reg sdram_clk  = 1'b0;
    reg sys_rst    = 1'b1;
    reg search_rst = 1'b1;

    always #4.0 sys_clk = !sys_clk;
    always #5.5556 search_clk = !search_clk;
    always @(sys_clk) sdram_clk <= #(SDRAM_PHASE) sys_clk;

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
    wire [1:0]  rd_check_parity;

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
        .INIT_WAIT (INIT_WAIT)
    ) dut (
        .sys_clk               (sys_clk),
        .sys_rst               (sys_rst),
        .search_clk            (search_clk),
        .search_rst            (search_rst),
        .cam_a_wr_line_start   (wr_line_start[0]),
        .cam_a_wr_line         (wr_line[0]),
        .cam_a_wr_parity       (wr_parity[0]),
        .cam_a_wr_frame        (wr_frame[0]),
        .cam_a_wr_pix_valid    (wr_pix_valid[0]),
        .cam_a_wr_pix          (wr_pix[0]),
        .cam_a_rd_req          (rd_req[0]),
        .cam_a_rd_line         (rd_line[0]),
        .cam_a_rd_parity       (rd_parity[0]),
        .cam_a_rd_frame        (rd_frame[0]),
        .cam_a_rd_check        (rd_check[0]),
        .cam_a_rd_pix_valid    (rd_pix_valid[0]),
        .cam_a_rd_pix          (rd_pix[0]),
        .cam_a_rd_busy         (rd_busy[0]),
        .cam_a_rd_check_error  (rd_check_error[0]),
        .cam_a_rd_check_parity (rd_check_parity[0]),
        .cam_b_wr_line_start   (wr_line_start[1]),
        .cam_b_wr_line         (wr_line[1]),
        .cam_b_wr_parity       (wr_parity[1]),
        .cam_b_wr_frame        (wr_frame[1]),
        .cam_b_wr_pix_valid    (wr_pix_valid[1]),
        .cam_b_wr_pix          (wr_pix[1]),
        .cam_b_rd_req          (rd_req[1]),
        .cam_b_rd_line         (rd_line[1]),
        .cam_b_rd_parity       (rd_parity[1]),
        .cam_b_rd_frame        (rd_frame[1]),
        .cam_b_rd_check        (rd_check[1]),
        .cam_b_rd_pix_valid    (rd_pix_valid[1]),
        .cam_b_rd_pix          (rd_pix[1]),
        .cam_b_rd_busy         (rd_busy[1]),
        .cam_b_rd_check_error  (rd_check_error[1]),
        .cam_b_rd_check_parity (rd_check_parity[1]),
        .test_done             (test_done),
        .test_pass             (test_pass),
        .test_dq_fail          (test_dq_fail),
        .test_dqm_fail         (test_dqm_fail),
        .test_address_fail     (test_address_fail),
        .test_bank_fail        (test_bank_fail),
        .sdram_a               (sdram_a),
        .sdram_ba              (sdram_ba),
        .sdram_cs_n            (sdram_cs_n),
        .sdram_ras_n           (sdram_ras_n),
        .sdram_cas_n           (sdram_cas_n),
        .sdram_we_n            (sdram_we_n),
        .sdram_cke             (sdram_cke),
        .sdram_dqm             (sdram_dqm),
        .sdram_dq_out          (sdram_dq_out),
        .sdram_dq_oe           (sdram_dq_oe),
        .sdram_dq_in           (sdram_dq_in)
    );

    // ========================================================================
    // Pin registers and the SDRAM with its faults
    // ========================================================================
    // The pads connect to the model as on the board of the top-level bench,
    // whose T_RETURN stands for the clock's way out and the data's way back.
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

    sdram_model #(
        .INIT_WAIT_CYCLES (INIT_WAIT),
        .INIT_REFRESHES   (2),
        .ROWS_STORED      (16),
        .SPARE_ROWS       (96),
        .STOP_ON_ERROR    (0)
    ) sdram (
        .clk   (pad_clk),
        .cke   (pad_cke),
        .cs_n  (pad_cs_n),
        .ras_n (pad_ras_n),
        .cas_n (pad_cas_n),
        .we_n  (pad_we_n),
        .ba    (pad_ba),
        .a     (pad_a),
        .dqm   (pad_dqm),
        .dq    (pad_dq)
    );

    // ========================================================================
    // Check bookkeeping
    // ========================================================================
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*80-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %t", name, $realtime);
            end
        end
    endtask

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

    // Check word by its definition: CRC-32, polynomial 0x04C11DB7, start
    // 0xFFFFFFFF, no final inversion, most significant bit first, over the
    // descriptor {frame, 4'b0000, bank, line} and the line's 480 words
    function [31:0] crc_word(input [31:0] crc, input [31:0] data);
        integer i;
        begin
            crc_word = crc;
            for (i = 31; i >= 0; i = i - 1)
                crc_word = {crc_word[30:0], 1'b0} ^ ((crc_word[31] ^ data[i]) ? 32'h04C11DB7 : 32'd0);
        end
    endfunction

    reg [15359:0] line_bits;

    function [31:0] check_word(input integer c, input integer f, input integer n);
        integer i;
        begin
            for (i = 0; i < LINE_PIXELS; i = i + 1)
                line_bits[12*i +: 12] = pixel_value(c, f, n, i);
            check_word = crc_word(32'hFFFFFFFF, {f[15:0], 4'b0000, c[0], f[0], n[9:0]});
            for (i = 0; i < 480; i = i + 1)
                check_word = crc_word(check_word, line_bits[32*i +: 32]);
        end
    endfunction

    // ========================================================================
    // Search side
    // ========================================================================
    integer cam;

    initial begin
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

    // Line write, PIXELS of 1,280 pixels, one per cycle
    integer x;

    task write_line(input integer c, input integer f, input integer n, input integer pixels);
        begin
            @(negedge search_clk);
            wr_line_start[c] = 1'b1;
            wr_line[c]       = n;
            wr_parity[c]     = f % 2;
            wr_frame[c]      = f;
            @(negedge search_clk);
            wr_line_start[c] = 1'b0;
            for (x = 0; x < pixels; x = x + 1) begin
                wr_pix_valid[c] = 1'b1;
                wr_pix[c]       = pixel_value(c, f, n, x);
                @(negedge search_clk);
            end
            wr_pix_valid[c] = 1'b0;
        end
    endtask

    // Write bursts that reached the SDRAM
    integer write_target;
    integer waited;

    task write_frame(input integer c, input integer f, input integer short_line);
        integer n;
        begin
            for (n = 0; n < FRAME_LINES; n = n + 1) begin
                // a short line's last burst waits for the next line's header
                write_target = sdram.writes + (n == short_line ? 23 : LINE_BURSTS);
                write_line(c, f, n, n == short_line ? 500 : LINE_PIXELS);
                waited = 0;
                while (sdram.writes < write_target && waited < 20000) begin
                    @(negedge search_clk);
                    waited = waited + 1;
                end
            end
            // the line after a short one closes it
            repeat (2000) @(negedge search_clk);
        end
    endtask

    // Check errors and pixels of each line read, one request at a time
    integer errors_seen [0:1];
    integer pulse_cycles [0:1];
    integer pixels_seen [0:1];
    integer pixel_column [0:1];
    integer pixel_errors [0:1];
    integer pixel_other [0:1];
    integer read_frame [0:1];
    integer read_line [0:1];
    reg     read_parity [0:1];
    integer unknown_error = 0;
    integer parity_errors = 0;

    initial begin
        for (cam = 0; cam < 2; cam = cam + 1) begin
            errors_seen[cam]  = 0;
            pulse_cycles[cam] = 0;
            pixels_seen[cam]  = 0;
            pixel_column[cam] = 0;
            pixel_errors[cam] = 0;
            pixel_other[cam]  = 0;
            read_frame[cam]   = 0;
            read_line[cam]    = 0;
        end
    end

    integer watch;

    always @(posedge search_clk) begin
        for (watch = 0; watch < 2; watch = watch + 1) begin
            if (!search_rst && rd_check_error[watch] === 1'bx)
                unknown_error = unknown_error + 1;
            if (!search_rst && rd_check_error[watch] === 1'b1) begin
                errors_seen[watch] = errors_seen[watch] + 1;
                if (rd_check_parity[watch] !== read_parity[watch])
                    parity_errors = parity_errors + 1;
            end
            if (rd_pix_valid[watch] === 1'b1) begin
                if (rd_pix[watch] !== pixel_value(watch, read_frame[watch], read_line[watch], pixel_column[watch]))
                    pixel_errors[watch] = pixel_errors[watch] + 1;
                if (rd_pix[watch] !== pixel_value(1 - watch, read_frame[watch], read_line[watch], pixel_column[watch]))
                    pixel_other[watch] = pixel_other[watch] + 1;
                pixel_column[watch] = pixel_column[watch] + 1;
                pixels_seen[watch]  = pixels_seen[watch] + 1;
            end
        end
    end

    // One line read: its errors and pixel mismatches, and those that the
    // pixels of the other camera would give
    integer line_errors;
    integer line_pixel_errors;
    integer line_other_errors;

    task read_line_checked(input integer c, input integer f, input integer n, input integer expected_frame,
                           input check_enable);
        integer errors_before;
        integer cycles;
        begin
            @(negedge search_clk);
            cycles = 0;
            while (rd_busy[c] && cycles < 20000) begin
                @(negedge search_clk);
                cycles = cycles + 1;
            end
            read_frame[c]   = expected_frame;
            read_line[c]    = n;
            pixel_column[c] = 0;
            pixel_errors[c] = 0;
            pixel_other[c]  = 0;
            pixels_seen[c]  = 0;
            errors_before   = errors_seen[c];
            rd_req[c]   = 1'b1;
            rd_line[c]  = n;
            rd_parity[c] = f % 2;
            rd_frame[c] = f;
            rd_check[c] = check_enable;
            read_parity[c] = f % 2;
            @(negedge search_clk);
            rd_req[c]   = 1'b0;
            cycles = 0;
            while (pixels_seen[c] < LINE_PIXELS && cycles < 40000) begin
                @(negedge search_clk);
                cycles = cycles + 1;
            end
            check(pixels_seen[c] == LINE_PIXELS, "every pixel of a line read");
            repeat (300) @(negedge search_clk);
            line_errors       = errors_seen[c] - errors_before;
            line_pixel_errors = pixel_errors[c];
            line_other_errors = pixel_other[c];
        end
    endtask

    // A frame read with its check enable, against the lines expected to fail
    reg [8*40-1:0] case_name;
    reg [31:0]     failing;
    integer        n;

    integer frame_pixel_errors;
    integer frame_other_errors;

    task read_frame_case(input integer c, input integer f, input check_enable, input [FRAME_LINES-1:0] fail_lines,
                         input integer wrong_frame_line);
        reg [FRAME_LINES-1:0] seen_lines;
        begin
            seen_lines         = 0;
            frame_pixel_errors = 0;
            frame_other_errors = 0;
            for (n = 0; n < FRAME_LINES; n = n + 1) begin
                read_line_checked(c, n == wrong_frame_line ? f + 2 : f, n, f, check_enable);
                frame_pixel_errors = frame_pixel_errors + line_pixel_errors;
                frame_other_errors = frame_other_errors + line_other_errors;
                if (line_errors != 0)
                    seen_lines[n] = 1'b1;
                if (line_errors > 1)
                    check(1'b0, "one error pulse per line read");
            end
            $display("line check %0s: camera %0d frame %0d check %0d, error lines %b, expected %b",
                     case_name, c, f, check_enable, seen_lines, check_enable ? fail_lines : {FRAME_LINES{1'b0}});
            check(seen_lines == (check_enable ? fail_lines : {FRAME_LINES{1'b0}}), case_name);
        end
    endtask

    // ========================================================================
    // Interface test cases
    // ========================================================================
    // Each case line holds the fault (name, line, other line, start) and the
    // result that the specification's rules give: done, pass, DQ, DQM,
    // address and bank masks. A fault with start 1 begins after the DQ
    // step's eight reads, before the DQM step's first write.
    integer        cases;
    integer        fields;
    reg [8*16-1:0] fault_name;
    integer        fault_line;
    integer        fault_other;
    integer        fault_start;
    reg            want_done;
    reg            want_pass;
    reg [31:0]     want_dq;
    reg [3:0]      want_dqm;
    reg [12:0]     want_address;
    reg [1:0]      want_bank;
    reg [8*256-1:0] case_file;
    integer        case_count;
    real           mode_time;
    real           test_time;
    real           test_time_max;
    reg [8*80-1:0] label;

    task power_up;
        input [8*16-1:0] name;
        input integer    line;
        input integer    other;
        integer          word;
        begin
            sys_rst    = 1'b1;
            search_rst = 1'b1;
            repeat (20) @(posedge sys_clk);
            check({test_done, test_pass, test_dq_fail, test_dqm_fail, test_address_fail, test_bank_fail} === 53'd0,
                  "test result cleared by the sys reset");
            for (word = 0; word < (4 * 16 + 96) * 512; word = word + 1)
                sdram.memory[word] = 32'd0;
            sdram.spares_used = 0;
            for (word = 0; word < 96; word = word + 1)
                sdram.spare_key[word] = -1;
            sdram.inject(name, line, other, $realtime * 1000.0);
            @(posedge sys_clk);
            sys_rst <= 1'b0;
            repeat (10) @(negedge search_clk);
            search_rst = 1'b0;
        end
    endtask

    reg        done_before_ready;
    reg [52:0] result_word;

    integer reads_before;

    task run_interface_case;
        begin
            reads_before = sdram.reads;
            power_up(fault_start ? "none" : fault_name, fault_line, fault_other);
            if (fault_start) begin
                wait (sdram.reads >= reads_before + 8);
                repeat (16) @(posedge sys_clk);
                sdram.inject(fault_name, fault_line, fault_other, $realtime * 1000.0);
            end
            done_before_ready = 1'b1;
            waited = 0;
            while (!(test_done === 1'b1) && waited < 60000) begin
                @(negedge search_clk);
                if (rd_busy !== 2'b11)
                    done_before_ready = 1'b0;
                waited = waited + 1;
            end
            test_time = $realtime;
            mode_time = sdram.last_mode * 8.0;
            result_word = {test_done, test_pass, test_dq_fail, test_dqm_fail, test_address_fail, test_bank_fail};
            $display("interface test %0s %0d %0d %0d: done %b pass %b dq %h dqm %h address %h bank %h (expected %b %b %h %h %h %h)",
                     fault_name, fault_line, fault_other, fault_start, test_done, test_pass, test_dq_fail, test_dqm_fail,
                     test_address_fail, test_bank_fail, want_done, want_pass, want_dq, want_dqm, want_address,
                     want_bank);
            $sformat(label, "interface test result, %0s %0d %0d %0d", fault_name, fault_line, fault_other, fault_start);
            check(result_word === {want_done, want_pass, want_dq, want_dqm, want_address, want_bank}, label);
            $sformat(label, "store not ready before the test ends, %0s", fault_name);
            check(done_before_ready, label);

            // held until the next sys reset, and the store runs on
            repeat (2000) @(negedge search_clk);
            $sformat(label, "test result held, %0s", fault_name);
            check({test_done, test_pass, test_dq_fail, test_dqm_fail, test_address_fail, test_bank_fail} === result_word,
                  label);
            $sformat(label, "store ready after the test, %0s", fault_name);
            check(rd_busy === 2'b00, label);
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================
    integer frame_a;
    integer definition_errors;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_store_faults.vcd");
            $dumpvars(0, tb_store_faults);
        end
        test_time_max = 0.0;
        case_count    = 0;

        // --------------------------------------------------------------------
        // Interface test, one initialization per fault
        // --------------------------------------------------------------------
        if (!$value$plusargs("cases=%s", case_file)) begin
            check(1'b0, "case file given with +cases");
        end else begin
            cases = $fopen(case_file, "r");
            check(cases != 0, "case file opened");
            while (cases != 0 && !$feof(cases)) begin
                fields = $fscanf(cases, "%s %d %d %d %b %b %h %h %h %h\n", fault_name, fault_line, fault_other,
                                 fault_start, want_done, want_pass, want_dq, want_dqm, want_address, want_bank);
                if (fields == 10) begin
                    run_interface_case;
                    case_count = case_count + 1;
                    if (test_time - mode_time > test_time_max)
                        test_time_max = test_time - mode_time;
                end else if (fields > 0) begin
                    check(1'b0, "case line parsed");
                end
            end
            if (cases != 0)
                $fclose(cases);
        end
        $display("interface test: %0d cases, at most %0.2f us from the mode register load to done",
                 case_count, test_time_max / 1000.0);
        check(case_count > 0, "interface test cases run");
        check(test_time_max > 0.0 && test_time_max < TEST_LIMIT, "interface test well under 100 us");

        // --------------------------------------------------------------------
        // Line check, healthy pins
        // --------------------------------------------------------------------
        if (!$test$plusargs("interface_only")) begin
            power_up("none", 0, 0);
            wait (test_done === 1'b1);
            check(test_pass === 1'b1, "healthy interface test passes before the line check");
            repeat (200) @(negedge search_clk);

            // Clean frame, odd, with every frame bit of the descriptor used
            frame_a = 16'hA5C3;
            write_frame(0, frame_a, -1);
            write_frame(1, frame_a, -1);
            definition_errors = 0;
            for (cam = 0; cam < 2; cam = cam + 1)
                for (n = 0; n < FRAME_LINES; n = n + 1)
                    if (sdram.memory[((2 * cam + 1) * 16 + n) * 512 + 480] !== check_word(cam, frame_a, n))
                        definition_errors = definition_errors + 1;
            $display("line check: 16 stored check words against their definition, %0d differ", definition_errors);
            check(definition_errors == 0, "stored check words equal their definition");
            case_name = "clean frame A";
            read_frame_case(0, frame_a, 1'b1, 8'b0000_0000, -1);
            check(frame_pixel_errors == 0, "clean frame read back");
            case_name = "clean frame B";
            read_frame_case(1, frame_a, 1'b1, 8'b0000_0000, -1);

            // A stored bit flipped: camera A, line 2, word 100
            if (!$test$plusargs("skip_flip"))
                sdram.flip_bit(1, 2, 100, 3);
            case_name = "flipped bit";
            read_frame_case(0, frame_a, 1'b1, 8'b0000_0100, -1);
            read_frame_case(0, frame_a, 1'b0, 8'b0000_0100, -1);
            case_name = "flipped bit, other camera";
            read_frame_case(1, frame_a, 1'b1, 8'b0000_0000, -1);

            // Stale lines: burst 10 of line 3 dropped, then the check burst
            // of line 5, in the frame after next of the same bank
            sdram.drop_write(1, 3, 80, 0.0);
            for (n = 0; n < FRAME_LINES; n = n + 1) begin
                if (n == 4)
                    sdram.drop_write(1, 5, 480, 0.0);
                write_target = sdram.writes + LINE_BURSTS;
                write_line(0, frame_a + 2, n, LINE_PIXELS);
                waited = 0;
                while (sdram.writes < write_target && waited < 20000) begin
                    @(negedge search_clk);
                    waited = waited + 1;
                end
            end
            check(sdram.drops == 2, "two write bursts dropped");
            write_frame(1, frame_a + 2, -1);
            case_name = "dropped write bursts";
            read_frame_case(0, frame_a + 2, 1'b1, 8'b0010_1000, -1);
            read_frame_case(0, frame_a + 2, 1'b0, 8'b0010_1000, -1);

            // A request for another frame number, line 6
            case_name = "wrong frame number";
            read_frame_case(1, frame_a + 2, 1'b1, 8'b0100_0000, 6);
            read_frame_case(1, frame_a + 2, 1'b0, 8'b0100_0000, 6);

            // A line cut short, camera B line 4, even frame
            write_frame(0, frame_a + 3, -1);
            write_frame(1, frame_a + 3, 4);
            case_name = "line cut short";
            read_frame_case(1, frame_a + 3, 1'b1, 8'b0001_0000, -1);
            read_frame_case(1, frame_a + 3, 1'b0, 8'b0001_0000, -1);
            case_name = "line cut short, other camera";
            read_frame_case(0, frame_a + 3, 1'b1, 8'b0000_0000, -1);

            // BA1 stuck at 0 after initialization: camera B writes over
            // camera A's bank, with valid lines of its own
            write_frame(0, frame_a + 4, -1);
            sdram.inject("bank_stuck0", 1, 1, $realtime * 1000.0);
            write_frame(1, frame_a + 4, -1);
            case_name = "other camera's lines";
            read_frame_case(0, frame_a + 4, 1'b1, 8'b1111_1111, -1);
            check(frame_pixel_errors != 0 && frame_other_errors == 0, "camera A reads camera B's lines");
            read_frame_case(0, frame_a + 4, 1'b0, 8'b1111_1111, -1);
            case_name = "own lines in the other bank";
            read_frame_case(1, frame_a + 4, 1'b1, 8'b0000_0000, -1);
            check(frame_pixel_errors == 0, "camera B reads its own lines");
            sdram.inject("none", 0, 0, $realtime * 1000.0);
        end

        check(unknown_error == 0, "no unknown check error output");
        check(parity_errors == 0, "every check error with its request's frame parity");
        $display("sdram: %0d model errors, %0d effects of address faults, %0d drops, %0d flips",
                 sdram.errors, sdram.fault_effects, sdram.drops, sdram.flips);
        check(sdram.errors == 0, "SDRAM model timing and protocol");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #(40.0 * 1000.0 * 1000.0);
        $display("FAIL watchdog");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
