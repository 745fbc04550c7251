// ============================================================================
// tb_top.v : self-checking top-level testbench, two cameras
// ============================================================================
`timescale 1ps/1fs

`ifndef CASE_DIR
`define CASE_DIR "build/simtop"
`endif
`ifndef FRAMES
`define FRAMES 8
`endif
`ifndef SDRAM_T_AC
`define SDRAM_T_AC 5400.0
`endif
`ifndef SDRAM_T_OH
`define SDRAM_T_OH 2700.0
`endif
`ifndef SDRAM_INIT_REFRESHES
`define SDRAM_INIT_REFRESHES 2
`endif
`ifndef FRAME_LINES
`define FRAME_LINES 16
`endif
`ifndef SYNC_PERIOD
`define SYNC_PERIOD 100000
`endif
// Register bus: SYNC_PERIOD counts its cycles, and its domain's reset is
// the one that a command meets.
`ifndef REG_CYCLE_PS
`define REG_CYCLE_PS 20000.0
`endif
`ifndef REG_CLOCK
`define REG_CLOCK dut.clk_reg
`endif
`ifndef REG_RESET
`define REG_RESET dut.reg_rst
`endif
`ifndef SDRAM_INIT_CYCLES
`define SDRAM_INIT_CYCLES 2000
`endif
`ifndef CAMERA_LOCK_WORDS
`define CAMERA_LOCK_WORDS 100
`endif

module tb_top;

    localparam FRAME_LINES       = `FRAME_LINES;
    localparam SDRAM_INIT_CYCLES = `SDRAM_INIT_CYCLES;
    localparam CAMERA_LOCK_WORDS = `CAMERA_LOCK_WORDS;
    localparam SYNC_PERIOD       = `SYNC_PERIOD;
    localparam real REG_CYCLE_PS = `REG_CYCLE_PS;
    localparam FRAMES            = `FRAMES;
    localparam SDRAM_ROWS        = (FRAME_LINES > 32) ? FRAME_LINES : 32;

    // ------------------------------------------------------------------------
    // Board
    // ------------------------------------------------------------------------
    reg clk_25m;
    reg reset_n;

    initial begin
        clk_25m = 1'b0;
        forever #(20000.0 * (1.0 - 20.0e-6)) clk_25m = !clk_25m;
    end

    wire        led;
    wire        cam_a_clk_p, cam_b_clk_p;
    wire [3:0]  cam_a_data_p, cam_b_data_p;
    wire        cam_a_fsync, cam_b_fsync;
    tri1        cam_a_scl, cam_a_sda, cam_b_scl, cam_b_sda;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        eth_a_rxc, eth_a_rx_ctl, eth_a_txc, eth_a_tx_ctl, eth_a_mdc, eth_a_reset_n;
    wire [3:0]  eth_a_rxd, eth_a_txd;
    wire        eth_b_rxc, eth_b_rx_ctl, eth_b_txc, eth_b_tx_ctl, eth_b_mdc, eth_b_reset_n;
    wire [3:0]  eth_b_rxd, eth_b_txd;
    tri1        eth_a_mdio, eth_b_mdio;

    risnjak_top #(
        .FRAME_LINES       (FRAME_LINES),
        .SDRAM_INIT_CYCLES (SDRAM_INIT_CYCLES),
        .CAMERA_LOCK_WORDS (CAMERA_LOCK_WORDS)
    ) dut (
        .clk_25m       (clk_25m),
        .reset_n       (reset_n),
        .led           (led),
        .cam_a_clk_p   (cam_a_clk_p),
        .cam_a_data_p  (cam_a_data_p),
        .cam_a_fsync   (cam_a_fsync),
        .cam_a_scl     (cam_a_scl),
        .cam_a_sda     (cam_a_sda),
        .cam_b_clk_p   (cam_b_clk_p),
        .cam_b_data_p  (cam_b_data_p),
        .cam_b_fsync   (cam_b_fsync),
        .cam_b_scl     (cam_b_scl),
        .cam_b_sda     (cam_b_sda),
        .sdram_clk     (sdram_clk),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq),
        .eth_a_rxc     (eth_a_rxc),
        .eth_a_rxd     (eth_a_rxd),
        .eth_a_rx_ctl  (eth_a_rx_ctl),
        .eth_a_txc     (eth_a_txc),
        .eth_a_txd     (eth_a_txd),
        .eth_a_tx_ctl  (eth_a_tx_ctl),
        .eth_a_mdc     (eth_a_mdc),
        .eth_a_mdio    (eth_a_mdio),
        .eth_a_reset_n (eth_a_reset_n),
        .eth_b_rxc     (eth_b_rxc),
        .eth_b_rxd     (eth_b_rxd),
        .eth_b_rx_ctl  (eth_b_rx_ctl),
        .eth_b_txc     (eth_b_txc),
        .eth_b_txd     (eth_b_txd),
        .eth_b_tx_ctl  (eth_b_tx_ctl),
        .eth_b_mdc     (eth_b_mdc),
        .eth_b_mdio    (eth_b_mdio),
        .eth_b_reset_n (eth_b_reset_n)
    );

    // ------------------------------------------------------------------------
    // Models
    // ------------------------------------------------------------------------
`ifndef RELEASE_RUN
    // Camera A's head sends each lane bit 0 first (LINK_CONTROL A set to 1)
    initial #1 camera_a.send_reversed = 1'b1;
`endif

    camera_head_model #(
        .NAME            ("A"),
        .FRAME_LINES     (FRAME_LINES),
        .LUMA_FILE       ({`CASE_DIR, "/camera_a.hex"}),
        .LUMA_FRAMES     (FRAMES),
        .PPM             (150.0),
        .DRIFT_PPM       (40.0),
        .DRIFT_PERIOD_US (3000.0),
        .FRAME_DELAY_US  (30.0),
        .I2C_ADDRESS     (7'h3C)
    ) camera_a (
        .fsync  (cam_a_fsync),
        .clk_p  (cam_a_clk_p),
        .data_p (cam_a_data_p),
        .scl    (cam_a_scl),
        .sda    (cam_a_sda)
    );

    camera_head_model #(
        .NAME            ("B"),
        .FRAME_LINES     (FRAME_LINES),
        .LUMA_FILE       ({`CASE_DIR, "/camera_b.hex"}),
        .LUMA_FRAMES     (FRAMES),
        .PPM             (-120.0),
        .DRIFT_PPM       (60.0),
        .DRIFT_PERIOD_US (1700.0),
        .FRAME_DELAY_US  (45.0),
        .I2C_ADDRESS     (7'h3D)
    ) camera_b (
        .fsync  (cam_b_fsync),
        .clk_p  (cam_b_clk_p),
        .data_p (cam_b_data_p),
        .scl    (cam_b_scl),
        .sda    (cam_b_sda)
    );

    sdram_model #(
        .INIT_WAIT_CYCLES (SDRAM_INIT_CYCLES),
        .INIT_REFRESHES   (`SDRAM_INIT_REFRESHES),
        .ROWS_STORED      (SDRAM_ROWS),
        .T_AC             (`SDRAM_T_AC),
        .T_OH             (`SDRAM_T_OH)
    ) sdram (
        .clk   (sdram_clk),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .ba    (sdram_ba),
        .a     (sdram_a),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    rgmii_phy_model #(
        .NAME          ("A"),
        .DATAGRAM_FILE ({`CASE_DIR, "/received_a.txt"}),
        .RX_PPM        (60.0),
        .UNIT_MAC      (48'h02_52_46_00_00_00),
        .UNIT_IP       (32'hC0A8010A)
    ) phy_a (
        .txc    (eth_a_txc),
        .txd    (eth_a_txd),
        .tx_ctl (eth_a_tx_ctl),
        .rxc    (eth_a_rxc),
        .rxd    (eth_a_rxd),
        .rx_ctl (eth_a_rx_ctl)
    );

    rgmii_phy_model #(
        .NAME          ("B"),
        .DATAGRAM_FILE ({`CASE_DIR, "/received_b.txt"}),
        .RX_PPM        (-45.0),
        .UNIT_MAC      (48'h02_52_46_00_00_01),
        .UNIT_IP       (32'hC0A8010B)
    ) phy_b (
        .txc    (eth_b_txc),
        .txd    (eth_b_txd),
        .tx_ctl (eth_b_tx_ctl),
        .rxc    (eth_b_rxc),
        .rxd    (eth_b_rxd),
        .rx_ctl (eth_b_rx_ctl)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    integer passed;
    integer failed;

    initial begin
        passed = 0;
        failed = 0;
        $timeformat(-9, 3, " ns", 0);
    end

    task check;
        input         condition;
        input [8*96-1:0] name;
        input [31:0]  seen;
        input [31:0]  wanted;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("@@CHECK PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("@@CHECK FAIL %0s: seen %h, expected %h at %0t", name, seen, wanted, $realtime);
            end
        end
    endtask

    // Register access, port 0 = A
    reg [31:0] result;
    reg [7:0]  status;
    reg [31:0] result_b;
    reg [7:0]  status_b;

    task read_register;
        input         port;
        input  [15:0] address;
        output [31:0] value;
        output [7:0]  reply_status;
        begin
            if (port)
                phy_b.access(8'd1, address, 32'd0, value, reply_status);
            else
                phy_a.access(8'd1, address, 32'd0, value, reply_status);
        end
    endtask

    task write_register;
        input         port;
        input  [15:0] address;
        input  [31:0] value;
        output [7:0]  reply_status;
        reg    [31:0] echo;
        begin
            if (port)
                phy_b.access(8'd2, address, value, echo, reply_status);
            else
                phy_a.access(8'd2, address, value, echo, reply_status);
        end
    endtask

    task expect_read;
        input         port;
        input  [15:0] address;
        input  [31:0] wanted;
        input  [31:0] mask;
        input  [8*96-1:0] name;
        begin
            read_register(port, address, result, status);
            check(status == 8'd0 && (result & mask) == (wanted & mask), name, result, wanted);
        end
    endtask

    task expect_write;
        input         port;
        input  [15:0] address;
        input  [31:0] value;
        input  [8*96-1:0] name;
        begin
            write_register(port, address, value, status);
            check(status == 8'd0, name, {24'd0, status}, 32'd0);
        end
    endtask

    // Port B access running beside the main sequence
    reg        port_b_busy;
    reg [7:0]  port_b_op;
    reg [15:0] port_b_address;
    reg [31:0] port_b_data;
    reg [31:0] port_b_result;
    reg [7:0]  port_b_status;

    initial port_b_busy = 1'b0;

    task port_b_job;
        input [7:0]  op;
        input [15:0] address;
        input [31:0] data;
        begin
            port_b_op      = op;
            port_b_address = address;
            port_b_data    = data;
            port_b_busy    = 1'b1;
        end
    endtask

    always begin
        wait (port_b_busy);
        phy_b.access(port_b_op, port_b_address, port_b_data, port_b_result, port_b_status);
        port_b_busy = 1'b0;
    end

    // Frame-sync periods seen on the pin
    integer period;

    initial period = 0;

    always @(posedge cam_a_fsync)
        period = period + 1;

    task wait_period;
        input integer target;
        input real    offset_us;
        begin
            wait (period >= target);
            #(offset_us * 1.0e6);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------
    reg [8*16-1:0] scenario;
    real           time_limit_ms;
    reg [31:0]     clock_stops;
    integer        sys_reset_periods;

`ifndef XCHECK
`include "store_watch.vh"
`include "fifo_watch.vh"

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "ci";
        time_limit_ms = SYNC_PERIOD * REG_CYCLE_PS * 1.0e-9 * (FRAMES + 6) + 1.0;
        #(time_limit_ms * 1.0e9);
        check(1'b0, "time-out", period, FRAMES);
        finish_run;
    end

    // Counters of both cameras and ports, for the log
    integer dump_index;

    task dump_counters;
        begin
            for (dump_index = 0; dump_index < 9; dump_index = dump_index + 1) begin
                read_register(1'b0, 16'h0100 + 4 * dump_index, result, status);
                read_register(1'b0, 16'h0200 + 4 * dump_index, result_b, status_b);
                $display("@@REG camera +%02h: A %h (%0d)  B %h (%0d)", 4 * dump_index,
                         result, status, result_b, status_b);
            end
            for (dump_index = 9; dump_index < 12; dump_index = dump_index + 1) begin
                read_register(1'b0, 16'h0300 + 4 * dump_index, result, status);
                read_register(1'b0, 16'h0400 + 4 * dump_index, result_b, status_b);
                $display("@@REG port +%02h: A %h (%0d)  B %h (%0d)", 4 * dump_index,
                         result, status, result_b, status_b);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Interface-test result and line-check counters
    // ------------------------------------------------------------------------
    // Every read is logged for the comparison, which holds the expected
    // values of each scenario. STORE_TEST reads 0 until the synchronized done
    // bit is seen, so a read that should find the result waits for done.
    reg [31:0] store_test_word;
    reg [31:0] store_test_dq;
    reg [31:0] store_errors_a;
    reg [31:0] store_errors_b;
    reg [7:0]  store_status_a;
    reg [7:0]  store_status_b;

    task store_status;
        input [8*24-1:0] tag;
        integer          tries;
        begin
            tries = 0;
            read_register(1'b0, 16'h0020, store_test_word, store_status_a);
            while (store_status_a == 8'd0 && !store_test_word[0] && tries < 20) begin
                #(10.0e6);
                read_register(1'b0, 16'h0020, store_test_word, store_status_a);
                tries = tries + 1;
            end
            read_register(1'b1, 16'h0024, store_test_dq, store_status_b);
            check(store_status_a == 8'd0 && store_status_b == 8'd0 && store_test_word[0],
                  {"STORE_TEST done, ", tag}, store_test_word, 32'd1);
            read_register(1'b0, 16'h0130, store_errors_a, store_status_a);
            read_register(1'b1, 16'h0230, store_errors_b, store_status_b);
            check(store_status_a == 8'd0 && store_status_b == 8'd0, {"STORE_ERRORS read, ", tag},
                  {store_status_a, store_status_b}, 32'd0);
            $display("@@STORE tag=%0s period=%0d epoch=%0d test=%h dq=%h errors_a=%0d errors_b=%0d at %0t",
                     tag, period, epoch, store_test_word, store_test_dq, store_errors_a, store_errors_b, $realtime);
        end
    endtask

    // Datagrams that a sys reset may cut, one per port
    integer cut_a;
    integer cut_b;

    initial begin
        cut_a = 0;
        cut_b = 0;
    end

    task finish_run;
        begin
            check(sdram.errors == 0, "SDRAM model errors", sdram.errors, 0);
            check(phy_a.errors_total(0) == cut_a, "PHY A frame errors", phy_a.errors_total(0), cut_a);
            check(phy_b.errors_total(0) == cut_b, "PHY B frame errors", phy_b.errors_total(0), cut_b);
            check(phy_a.txc_edges > 0 && phy_a.tx_timing_errors(0) == 0, "PHY A transmit setup and hold",
                  phy_a.tx_timing_errors(0), 0);
            check(phy_b.txc_edges > 0 && phy_b.tx_timing_errors(0) == 0, "PHY B transmit setup and hold",
                  phy_b.tx_timing_errors(0), 0);
            check(phy_a.flow_datagrams > 0, "PHY A received datagrams", phy_a.flow_datagrams, 1);
            check(phy_b.flow_datagrams > 0, "PHY B received datagrams", phy_b.flow_datagrams, 1);
            if ($test$plusargs("dump_sdram"))
                $writememh({`CASE_DIR, "/sdram.hex"}, sdram.memory);
            $display("@@BENCH %0d passed, %0d failed", passed, failed);
            $finish;
        end
    endtask

`ifdef RELEASE_RUN
    // ------------------------------------------------------------------------
    // Release run: full frames, no faults
    // ------------------------------------------------------------------------
    localparam [1:0] SEARCH_RUN  = 2'd2;
    localparam [1:0] ENTRY_PAIR  = 2'd0;
    localparam [1:0] ENTRY_ROW   = 2'd1;
    localparam [1:0] ENTRY_START = 2'd2;
    localparam       ROW_PAIRS   = 1280;
    localparam       LINE_CYCLES = 3600;       // 40 us line period at 90 MHz
    localparam real  DRAIN_US    = 2500.0;     // past the 2 ms vector deadline

    // Search row times, camera A at 0 and B at 1
    integer search_cycle;
    integer row_begin      [0:2047];
    integer row_current    [0:1];
    integer row_pairs      [0:1];
    integer rows_timed     [0:1];
    integer row_time_max   [0:1];
    integer row_time_row   [0:1];
    integer row_time_frame [0:1];
    integer active_row     [0:1];
    integer active_begin   [0:1];
    integer rows_busy      [0:1];
    integer row_busy_max   [0:1];
    integer frames_started [0:1];
    integer last_begin     [0:1];
    reg     last_in_tail   [0:1];
    reg     in_tail        [0:1];
    integer tail_gaps      [0:1];
    integer tail_gap_max   [0:1];
    integer fifo_peak      [0:1];
    integer camera;

    initial begin
        search_cycle = 0;
        for (camera = 0; camera < 2; camera = camera + 1) begin
            row_pairs[camera]      = 0;
            row_current[camera]    = 0;
            rows_timed[camera]     = 0;
            row_time_max[camera]   = 0;
            row_time_row[camera]   = 0;
            row_time_frame[camera] = 0;
            active_row[camera]     = -1;
            active_begin[camera]   = 0;
            rows_busy[camera]      = 0;
            row_busy_max[camera]   = 0;
            frames_started[camera] = 0;
            last_begin[camera]     = 0;
            last_in_tail[camera]   = 1'b0;
            in_tail[camera]        = 1'b0;
            tail_gaps[camera]      = 0;
            tail_gap_max[camera]   = 0;
            fifo_peak[camera]      = 0;
        end
    end

    // A row starts in the first cycle of its slot 0. It is busy until the
    // row register moves on, and done at its last PAIR on the search path
    // output, which comes a few slots later.
    task row_watch;
        input integer index;
        input [1:0]   state;
        input [9:0]   slot;
        input [2:0]   phase;
        input [9:0]   row;
        input         frame_end;
        input         out_valid;
        input [35:0]  out_data;
        input [10:0]  fifo_level;
        integer       elapsed;
        begin
            if (active_row[index] >= 0 && {22'd0, row} != active_row[index]) begin
                rows_busy[index] = rows_busy[index] + 1;
                if (search_cycle - active_begin[index] > row_busy_max[index])
                    row_busy_max[index] = search_cycle - active_begin[index];
                active_row[index] = -1;
            end

            if (state == SEARCH_RUN && slot == 10'd0 && phase == 3'd0) begin
                if (in_tail[index] && last_in_tail[index] && row != 10'd0) begin
                    tail_gaps[index] = tail_gaps[index] + 1;
                    if (search_cycle - last_begin[index] > tail_gap_max[index])
                        tail_gap_max[index] = search_cycle - last_begin[index];
                end
                row_begin[1024 * index + row] = search_cycle;
                active_row[index]   = {22'd0, row};
                active_begin[index] = search_cycle;
                last_begin[index]   = search_cycle;
                last_in_tail[index] = in_tail[index];
            end
            if (frame_end)
                in_tail[index] = 1'b1;

            if (out_valid) begin
                case (out_data[35:34])
                    ENTRY_START: begin
                        frames_started[index] = frames_started[index] + 1;
                        in_tail[index]        = 1'b0;
                        last_in_tail[index]   = 1'b0;
                    end
                    ENTRY_ROW: begin
                        row_current[index] = out_data[9:0];
                        row_pairs[index]   = 0;
                    end
                    ENTRY_PAIR: begin
                        row_pairs[index] = row_pairs[index] + 1;
                        if (row_pairs[index] == ROW_PAIRS) begin
                            elapsed = search_cycle - row_begin[1024 * index + row_current[index]];
                            rows_timed[index] = rows_timed[index] + 1;
                            if (elapsed > row_time_max[index]) begin
                                row_time_max[index]   = elapsed;
                                row_time_row[index]   = row_current[index];
                                row_time_frame[index] = frames_started[index];
                            end
                        end
                    end
                    default: ;
                endcase
            end

            if (fifo_level > fifo_peak[index])
                fifo_peak[index] = fifo_level;
        end
    endtask

    always @(posedge dut.clk_search) begin
        search_cycle = search_cycle + 1;
        row_watch(0, dut.camera_a.search.state, dut.camera_a.search.slot, dut.camera_a.search.phase,
                  dut.camera_a.search.row, dut.camera_a.search.frame_end, dut.camera_a.search.out_valid,
                  dut.camera_a.search.out_data, dut.camera_a.consistency.fifo_write_level);
        row_watch(1, dut.camera_b.search.state, dut.camera_b.search.slot, dut.camera_b.search.phase,
                  dut.camera_b.search.row, dut.camera_b.search.frame_end, dut.camera_b.search.out_valid,
                  dut.camera_b.search.out_data, dut.camera_b.consistency.fifo_write_level);
    end

    task report_rows;
        input integer    index;
        input [7:0]      name;
        begin
            $display("@@ROWTIME %0s rows %0d, start to last PAIR max %0d cycles (%0.2f us, frame %0d row %0d), busy max %0d cycles, limit %0d, tail period max %0d cycles over %0d rows, checker FIFO peak %0d",
                     name, rows_timed[index], row_time_max[index], row_time_max[index] / 90.0,
                     row_time_frame[index], row_time_row[index], row_busy_max[index], LINE_CYCLES,
                     tail_gap_max[index], tail_gaps[index], fifo_peak[index]);
            check(rows_timed[index] >= FRAMES * FRAME_LINES && rows_busy[index] >= FRAMES * FRAME_LINES,
                  {"search rows timed ", name}, rows_timed[index], FRAMES * FRAME_LINES);
            check(row_time_max[index] > 0 && row_time_max[index] <= LINE_CYCLES,
                  {"search row time within the line, ", name}, row_time_max[index], LINE_CYCLES);
            check(row_busy_max[index] > 0 && row_busy_max[index] <= LINE_CYCLES,
                  {"search row busy within the line, ", name}, row_busy_max[index], LINE_CYCLES);
            check(tail_gaps[index] > 0 && tail_gap_max[index] <= LINE_CYCLES,
                  {"tail row period within the line, ", name}, tail_gap_max[index], LINE_CYCLES);
        end
    endtask

    // Counters after the run, camera base 0x100 or 0x200
    task expect_counters;
        input [15:0]     base;
        input [7:0]      name;
        input integer    frames_ended;
        begin
            expect_read(1'b0, base, 32'h0000_1000, 32'h0000_1013, {"link up, not recovering ", name});
            read_register(1'b0, base + 16'h0004, result, status);
            read_register(1'b1, base + 16'h0008, result_b, status_b);
            check(status == 8'd0 && status_b == 8'd0 && result + result_b == frames_ended,
                  {"every frame closed ", name}, result + result_b, frames_ended);
            expect_read(1'b0, base + 16'h000C, 32'd0, 32'hFFFFFFFF, {"CRC_ERRORS ", name});
            expect_read(1'b1, base + 16'h0010, 32'd0, 32'hFFFFFFFF, {"TAG_ERRORS ", name});
            expect_read(1'b0, base + 16'h0014, 32'd0, 32'hFFFFFFFF, {"SEQUENCE_ERRORS ", name});
            expect_read(1'b1, base + 16'h0018, 32'd0, 32'hFFFFFFFF, {"LINE_TIMEOUTS ", name});
            expect_read(1'b0, base + 16'h001C, 32'd0, 32'hFFFFFFFF, {"MISSED_FRAMES ", name});
            expect_read(1'b1, base + 16'h0020, 32'd0, 32'hFFFFFFFF, {"CLOCK_LOSSES ", name});
        end
    endtask

    integer frames_ended_a;
    integer frames_ended_b;

`include "latency_cases.vh"

    initial begin
        reset_n = 1'b0;
        #(2.0e6);
        reset_n = 1'b1;

        #(10.0e6);
        expect_write(1'b0, 16'h000C, SYNC_PERIOD, "write SYNC_PERIOD");
        expect_read(1'b0, 16'h0000, 32'h52464F31, 32'hFFFFFFFF, "ID on port A");
        expect_read(1'b1, 16'h0004, 32'h00020100, 32'hFFFFFFFF, "VERSION on port B");
        expect_read(1'b1, 16'h000C, SYNC_PERIOD, 32'hFFFFFFFF, "SYNC_PERIOD on port B");

        // Every frame of both cameras, then the last datagrams
        while (camera_a.frames_sent < FRAMES || camera_a.in_frame
               || camera_b.frames_sent < FRAMES || camera_b.in_frame)
            #(10.0e6);
        #(DRAIN_US * 1.0e6);

        frames_ended_a = camera_a.frames_sent - camera_a.in_frame;
        frames_ended_b = camera_b.frames_sent - camera_b.in_frame;
        dump_counters;
        if (fault_set == "") begin
            expect_counters(16'h0100, "A", frames_ended_a);
            expect_counters(16'h0200, "B", frames_ended_b);
        end else begin
            expect_fault_counters;
        end
        store_status("end");
        check(store_test_word == 32'h3 && store_test_dq == 32'd0, "interface test passed", store_test_word, 32'h3);
        check(store_errors_a == 32'd0 && store_errors_b == 32'd0, "no line-check error",
              store_errors_a + store_errors_b, 0);
        report_rows(0, "A");
        report_rows(1, "B");
        check(!dut.camera_a.consistency.overflow, "checker FIFO never full A",
              dut.camera_a.consistency.overflow, 0);
        check(!dut.camera_b.consistency.overflow, "checker FIFO never full B",
              dut.camera_b.consistency.overflow, 0);
        finish_run;
    end
`else
`include "reset_cases.vh"
`include "register_cases.vh"
`include "store_cases.vh"
`include "line_break_cases.vh"

    // Faults of the CI scenario, set after the models' own defaults
    real skew;

    initial begin
        #(1.0e6);
        // Data lanes later than the clock lane, a diagnostic setting only
        if ($value$plusargs("camera_skew_ps=%f", skew)) begin
            camera_a.data_skew_ps = skew;
            camera_b.data_skew_ps = skew;
        end

        // Store scenarios: camera B misses the sync pulse of period 2, and
        // its tag is one behind after it, so periods 2 and 3 are MISSED
        if (scenario == "store_test" || scenario == "store_check")
            camera_b.miss_sync_period = 2;

        if (scenario == "ci" || scenario == "long") begin
            // camera A: CRC error on line 5 of period 4
            camera_a.crc_period = 4;
            camera_a.crc_line   = 5;
            // camera B: clock stop mid-frame in period 3, line 6, for 300 us
            camera_b.clock_stop_period = 3;
            camera_b.clock_stop_word   = 6 * 1600 + 700;
            camera_b.clock_stop_us     = 300.0;
        end

        // Longer run: the other link faults
        if (scenario == "long") begin
            camera_a.tag_period        = 16;
            camera_a.tag_line          = 3;
            camera_a.skip_period       = 18;
            camera_a.skip_line         = 6;
            camera_a.drop_period       = 20;
            camera_a.lines_stop_period = 22;
            camera_a.lines_stop_line   = 10;
            camera_b.miss_sync_period  = 16;
            camera_b.reboot_period     = 20;
            wait (period == 23);
            camera_b.clock_stop_period = 24;
            camera_b.clock_stop_word   = FRAME_LINES * 1600 + 8000;
            camera_b.clock_stop_us     = 200.0;
        end
    end

    initial begin
        reset_n = 1'b0;
        #(2.0e6);
        reset_n = 1'b1;
        if (scenario == "store_check")
            store_check_run;
        if (scenario == "store_test")
            store_test_run;
        if (scenario == "line_break")
            line_break_run;

        // Registers after reset, short sync period. Camera A's head sends
        // each lane bit 0 first, so LINK_CONTROL A selects that order before
        // the first frame; camera B keeps the reset order.
        #(10.0e6);
        expect_write(1'b0, 16'h012C, 32'd1, "LINK_CONTROL A, bit 0 first");
        expect_read(1'b1, 16'h012C, 32'd1, 32'hFFFFFFFF, "LINK_CONTROL A on port B");
        expect_read(1'b1, 16'h022C, 32'd0, 32'hFFFFFFFF, "LINK_CONTROL B at reset");
        expect_write(1'b0, 16'h000C, SYNC_PERIOD, "write SYNC_PERIOD");
        expect_read(1'b0, 16'h0000, 32'h52464F31, 32'hFFFFFFFF, "ID on port A");
        expect_read(1'b1, 16'h0004, 32'h00020100, 32'hFFFFFFFF, "VERSION on port B");
        expect_read(1'b1, 16'h000C, SYNC_PERIOD, 32'hFFFFFFFF, "SYNC_PERIOD on port B");
        read_register(1'b0, 16'h0FF0, result, status);
        check(status == 8'd1 && result == 32'd0, "unmapped address", {status, result[23:0]}, 32'h01000000);
        store_status("power-up");

        // Two commands at once on the two ports
        wait_period(2, 300.0);
        port_b_job(8'd2, 16'h0018, 32'h9ABC_DEF0);
        write_register(1'b0, 16'h0018, 32'h1234_5678, status);
        wait (!port_b_busy);
        status_b = port_b_status;
        check(status == 8'd0 && status_b == 8'd0, "two writes at once", {status, status_b}, 0);
        port_b_job(8'd1, 16'h0018, 32'd0);
        read_register(1'b0, 16'h0018, result, status);
        wait (!port_b_busy);
        result_b = port_b_result;
        status_b = port_b_status;
        check(result == result_b && (result == 32'h1234_5678 || result == 32'h9ABC_DEF0),
              "one write wins on both ports", result, result_b);

        // Camera I2C through the register bank
        expect_write(1'b1, 16'h0124, 32'h8055_0278, "I2C write camera A");
        #(400.0e6);
        check(camera_a.registers[2] == 8'h55, "I2C register written", camera_a.registers[2], 8'h55);
        expect_write(1'b0, 16'h0224, 32'h8000_037B, "I2C read camera B");
        #(500.0e6);
        expect_read(1'b0, 16'h0228, {16'd0, 8'hA3, 8'h00}, 32'h0000FF03, "I2C read data");

        // Register map, MDIO and bad command frames
        if (scenario == "long")
            register_cases;

        // Soft reset of each domain alone, mid-frame, each followed at once
        // by a register access
        if (FRAMES >= 11) begin
            domain_reset(6, MID_FRAME_US, SEARCH, "search");
            store_status("after the search reset");
            domain_reset(8, MID_FRAME_US, CHECK, "check");
            store_status("after the check reset");
            domain_reset(10, MID_FRAME_US, CAMERA_A, "camera A");
            store_status("after the camera A reset");
            domain_reset(11, MID_FRAME_US, CAMERA_B, "camera B");
            store_status("after the camera B reset");
        end
        if (scenario == "long") begin
            domain_reset(25, TAIL_US, SEARCH, "search, tail");
            domain_reset(26, BLANKING_US, CAMERA_B, "camera B, blanking");
            domain_reset(27, BLANKING_US, CHECK, "check, blanking");
            store_status("after the long run's resets");
        end

        // Link state and counters after the faults
        wait_period(FRAMES, 900.0);
        dump_counters;
        store_status("end");
        clock_stops = (scenario == "long") ? 2 : 1;
        expect_read(1'b0, 16'h010C, 32'd1, 32'hFFFFFFFF, "CRC_ERRORS A");
        expect_read(1'b1, 16'h0220, clock_stops, 32'hFFFFFFFF, "CLOCK_LOSSES B");
        expect_read(1'b1, 16'h010C, 32'd1, 32'hFFFFFFFF, "CRC_ERRORS A from port B");
        expect_read(1'b0, 16'h0220, clock_stops, 32'hFFFFFFFF, "CLOCK_LOSSES B from port A");
        expect_read(1'b0, 16'h0120, 32'd0, 32'hFFFFFFFF, "CLOCK_LOSSES A");

        // Sys reset mid-frame, by the pin in CI and by the PLL lock in the
        // longer run, then the periods in which the links recover
        sys_reset_periods = (scenario == "long") ? 3 : 2;
        sys_reset_case(FRAMES + 1, MID_FRAME_US, scenario == "long");
        wait_period(FRAMES + 1 + sys_reset_periods, 1200.0);
        store_status("end, after the sys reset");
        $display("@@EPOCH periods=%0d", sys_reset_periods);
        finish_run;
    end
`endif
`else
    // ------------------------------------------------------------------------
    // Four-state run: no unknown output once the domains are out of reset
    // ------------------------------------------------------------------------
    localparam real SETTLE_US = 8.0;
    localparam real RUN_US    = 60.0;

    wire [6:0]  misc_out  = {led, cam_a_fsync, cam_b_fsync, cam_a_scl, cam_a_sda, cam_b_scl, cam_b_sda};
    wire [25:0] sdram_out = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             sdram_ba, sdram_a, sdram_dqm};
    wire [15:0] eth_out   = {eth_a_txc, eth_a_txd, eth_a_tx_ctl, eth_a_mdc, eth_a_mdio, eth_a_reset_n,
                             eth_b_txc, eth_b_txd, eth_b_tx_ctl, eth_b_mdc, eth_b_mdio, eth_b_reset_n};
    reg         watching;
    integer     unknown_misc, unknown_sdram, unknown_eth;

    initial begin
        watching      = 1'b0;
        unknown_misc  = 0;
        unknown_sdram = 0;
        unknown_eth   = 0;
    end

    always @(misc_out or sdram_out or eth_out or posedge watching) begin
        if (watching && ^misc_out === 1'bx) begin
            unknown_misc = unknown_misc + 1;
            if (unknown_misc == 1) $display("@@X misc outputs %b at %0t", misc_out, $realtime);
        end
        if (watching && ^sdram_out === 1'bx) begin
            unknown_sdram = unknown_sdram + 1;
            if (unknown_sdram == 1) $display("@@X SDRAM outputs %b at %0t", sdram_out, $realtime);
        end
        if (watching && ^eth_out === 1'bx) begin
            unknown_eth = unknown_eth + 1;
            if (unknown_eth == 1) $display("@@X Ethernet outputs %b at %0t", eth_out, $realtime);
        end
    end

`include "oscillator_cases.vh"

    initial begin
        reset_n = 1'b0;
        #(2.0e6);
        reset_n = 1'b1;
        #(SETTLE_US * 1.0e6);
        watching = 1'b1;
        expect_read(1'b0, 16'h0000, 32'h52464F31, 32'hFFFFFFFF, "ID on port A, four-state");
`ifdef XCHECK_PLANT
        // planted unknown, to see the check fail
        force sdram_cs_n = 1'bx;
        #(1.0e6);
        release sdram_cs_n;
`endif
        #(RUN_US * 1.0e6);
        check(unknown_misc == 0, "no unknown LED, sync or I2C output", unknown_misc, 0);
        check(unknown_sdram == 0, "no unknown SDRAM control output", unknown_sdram, 0);
        check(unknown_eth == 0, "no unknown Ethernet output", unknown_eth, 0);
        check(sdram.commands > 0, "SDRAM initialized", sdram.commands, 1);
        $display("@@BENCH %0d passed, %0d failed", passed, failed);
        $finish;
    end
`endif

endmodule
