// ============================================================================
// frame_store.v : SDRAM frame store for both cameras
// ============================================================================
`default_nettype none

module frame_store #(
    parameter INIT_WAIT        = 25000,
    parameter REFRESH_INTERVAL = 976,
    parameter READ_DELAY       = 5
) (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        search_clk,
    input  wire        search_rst,

    // Camera A, search domain
    input  wire        cam_a_wr_line_start,
    input  wire [9:0]  cam_a_wr_line,
    input  wire        cam_a_wr_parity,
    input  wire [15:0] cam_a_wr_frame,
    input  wire        cam_a_wr_pix_valid,
    input  wire [11:0] cam_a_wr_pix,
    input  wire        cam_a_rd_req,
    input  wire [9:0]  cam_a_rd_line,
    input  wire        cam_a_rd_parity,
    input  wire [15:0] cam_a_rd_frame,
    input  wire        cam_a_rd_check,
    output wire        cam_a_rd_pix_valid,
    output wire [11:0] cam_a_rd_pix,
    output wire        cam_a_rd_busy,
    output wire        cam_a_rd_check_error,
    output wire        cam_a_rd_check_parity,

    // Camera B, search domain
    input  wire        cam_b_wr_line_start,
    input  wire [9:0]  cam_b_wr_line,
    input  wire        cam_b_wr_parity,
    input  wire [15:0] cam_b_wr_frame,
    input  wire        cam_b_wr_pix_valid,
    input  wire [11:0] cam_b_wr_pix,
    input  wire        cam_b_rd_req,
    input  wire [9:0]  cam_b_rd_line,
    input  wire        cam_b_rd_parity,
    input  wire [15:0] cam_b_rd_frame,
    input  wire        cam_b_rd_check,
    output wire        cam_b_rd_pix_valid,
    output wire [11:0] cam_b_rd_pix,
    output wire        cam_b_rd_busy,
    output wire        cam_b_rd_check_error,
    output wire        cam_b_rd_check_parity,

    // Interface test result, sys domain
    output wire        test_done,
    output wire        test_pass,
    output wire [31:0] test_dq_fail,
    output wire [3:0]  test_dqm_fail,
    output wire [12:0] test_address_fail,
    output wire [1:0]  test_bank_fail,

    // SDRAM, towards the I/O registers
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_cke,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_out,
    output wire        sdram_dq_oe,
    input  wire [31:0] sdram_dq_in
);

    localparam DATA_DEPTH_LOG2 = 9;
    localparam LEVEL_BITS      = DATA_DEPTH_LOG2 + 1;

    // ========================================================================
    // Local resets
    // ========================================================================
    // Each domain reset is registered once more inside the store, and the
    // registers are kept apart, because synthesis merges equal reset copies
    // of different units into one register far from the store.
    /* verilator lint_off PROCASSINIT */
    reg sys_reset    = 1'b1;
    reg search_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always @(posedge sys_clk)    sys_reset    <= sys_rst;
    (* keep *) always @(posedge search_clk) search_reset <= search_rst;

    // ========================================================================
    // Ready and reset views
    // ========================================================================
    wire        store_ready_sys;
    wire        store_ready;
    wire [1:0]  write_fifo_reset;
    wire [1:0]  request_fifo_reset;
    wire [1:0]  read_fifo_reset;
    wire [1:0]  read_fifo_search_reset;
    wire        abort = |{write_fifo_reset, request_fifo_reset, read_fifo_reset};

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) ready_to_search (
        .clk (search_clk),
        .rst (search_reset),
        .d   (store_ready_sys),
        .q   (store_ready)
    );

    // ========================================================================
    // Search side, one port per camera
    // ========================================================================
    wire [1:0]  write_push;
    wire [65:0] write_push_entry;
    wire [1:0]  write_full;
    wire [1:0]  request_push;
    wire [21:0] request_push_entry;
    wire [1:0]  request_full;
    wire [63:0] read_head;
    wire [1:0]  read_empty;
    wire [1:0]  read_pop;

    store_port #(.CAMERA(0)) port_a (
        .clk            (search_clk),
        .rst            (search_reset),
        .store_ready    (store_ready),
        .read_reset     (read_fifo_search_reset[0]),
        .wr_line_start  (cam_a_wr_line_start),
        .wr_line        (cam_a_wr_line),
        .wr_parity      (cam_a_wr_parity),
        .wr_frame       (cam_a_wr_frame),
        .wr_pix_valid   (cam_a_wr_pix_valid),
        .wr_pix         (cam_a_wr_pix),
        .rd_req         (cam_a_rd_req),
        .rd_line        (cam_a_rd_line),
        .rd_parity      (cam_a_rd_parity),
        .rd_frame       (cam_a_rd_frame),
        .rd_check       (cam_a_rd_check),
        .rd_pix_valid   (cam_a_rd_pix_valid),
        .rd_pix         (cam_a_rd_pix),
        .rd_busy        (cam_a_rd_busy),
        .rd_check_error (cam_a_rd_check_error),
        .rd_check_parity (cam_a_rd_check_parity),
        .write_push     (write_push[0]),
        .write_entry    (write_push_entry[32:0]),
        .write_full     (write_full[0]),
        .request_push   (request_push[0]),
        .request_entry  (request_push_entry[10:0]),
        .request_full   (request_full[0]),
        .read_word      (read_head[31:0]),
        .read_empty     (read_empty[0]),
        .read_pop       (read_pop[0])
    );

    store_port #(.CAMERA(1)) port_b (
        .clk            (search_clk),
        .rst            (search_reset),
        .store_ready    (store_ready),
        .read_reset     (read_fifo_search_reset[1]),
        .wr_line_start  (cam_b_wr_line_start),
        .wr_line        (cam_b_wr_line),
        .wr_parity      (cam_b_wr_parity),
        .wr_frame       (cam_b_wr_frame),
        .wr_pix_valid   (cam_b_wr_pix_valid),
        .wr_pix         (cam_b_wr_pix),
        .rd_req         (cam_b_rd_req),
        .rd_line        (cam_b_rd_line),
        .rd_parity      (cam_b_rd_parity),
        .rd_frame       (cam_b_rd_frame),
        .rd_check       (cam_b_rd_check),
        .rd_pix_valid   (cam_b_rd_pix_valid),
        .rd_pix         (cam_b_rd_pix),
        .rd_busy        (cam_b_rd_busy),
        .rd_check_error (cam_b_rd_check_error),
        .rd_check_parity (cam_b_rd_check_parity),
        .write_push     (write_push[1]),
        .write_entry    (write_push_entry[65:33]),
        .write_full     (write_full[1]),
        .request_push   (request_push[1]),
        .request_entry  (request_push_entry[21:11]),
        .request_full   (request_full[1]),
        .read_word      (read_head[63:32]),
        .read_empty     (read_empty[1]),
        .read_pop       (read_pop[1])
    );

    // ========================================================================
    // Clock crossings
    // ========================================================================
    wire [65:0]             write_head;
    wire [1:0]              write_empty;
    wire [2*LEVEL_BITS-1:0] write_level;
    wire [1:0]              write_pop;
    wire [21:0]             request_head;
    wire [1:0]              request_empty;
    wire [1:0]              request_pop;
    wire [31:0]             read_word;
    wire [1:0]              read_push;
    wire [1:0]              read_full;
    wire [2*LEVEL_BITS-1:0] read_level;

    // Levels and reset flags that no engine needs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    genvar camera;
    generate
        for (camera = 0; camera < 2; camera = camera + 1) begin : crossing

            // Header and pixel words, one EBR
            async_fifo #(.WIDTH(33), .DEPTH_LOG2(DATA_DEPTH_LOG2)) write_fifo (
                .wr_clk   (search_clk),
                .wr_rst   (search_reset),
                .wr_en    (write_push[camera]),
                .wr_data  (write_push_entry[33*camera +: 33]),
                .wr_full  (write_full[camera]),
                .wr_level (),
                .wr_reset (),
                .rd_clk   (sys_clk),
                .rd_rst   (sys_reset),
                .rd_en    (write_pop[camera]),
                .rd_data  (write_head[33*camera +: 33]),
                .rd_empty (write_empty[camera]),
                .rd_level (write_level[LEVEL_BITS*camera +: LEVEL_BITS]),
                .rd_reset (write_fifo_reset[camera])
            );

            // Line requests, parity and line number
            async_fifo #(.WIDTH(11), .DEPTH_LOG2(2)) request_fifo (
                .wr_clk   (search_clk),
                .wr_rst   (search_reset),
                .wr_en    (request_push[camera]),
                .wr_data  (request_push_entry[11*camera +: 11]),
                .wr_full  (request_full[camera]),
                .wr_level (),
                .wr_reset (),
                .rd_clk   (sys_clk),
                .rd_rst   (sys_reset),
                .rd_en    (request_pop[camera]),
                .rd_data  (request_head[11*camera +: 11]),
                .rd_empty (request_empty[camera]),
                .rd_level (),
                .rd_reset (request_fifo_reset[camera])
            );

            // Read-back words, one EBR
            async_fifo #(.WIDTH(32), .DEPTH_LOG2(DATA_DEPTH_LOG2)) read_fifo (
                .wr_clk   (sys_clk),
                .wr_rst   (sys_reset),
                .wr_en    (read_push[camera]),
                .wr_data  (read_word),
                .wr_full  (read_full[camera]),
                .wr_level (read_level[LEVEL_BITS*camera +: LEVEL_BITS]),
                .wr_reset (read_fifo_reset[camera]),
                .rd_clk   (search_clk),
                .rd_rst   (search_reset),
                .rd_en    (read_pop[camera]),
                .rd_data  (read_head[32*camera +: 32]),
                .rd_empty (read_empty[camera]),
                .rd_level (),
                .rd_reset (read_fifo_search_reset[camera])
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Controller
    // ========================================================================
    sdram_ctrl #(
        .INIT_WAIT        (INIT_WAIT),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .READ_DELAY       (READ_DELAY),
        .LEVEL_BITS       (LEVEL_BITS)
    ) controller (
        .clk               (sys_clk),
        .rst               (sys_reset),
        .abort             (abort),
        .ready             (store_ready_sys),
        .test_done         (test_done),
        .test_pass         (test_pass),
        .test_dq_fail      (test_dq_fail),
        .test_dqm_fail     (test_dqm_fail),
        .test_address_fail (test_address_fail),
        .test_bank_fail    (test_bank_fail),
        .write_entry       (write_head),
        .write_empty       (write_empty),
        .write_level       (write_level),
        .write_pop         (write_pop),
        .request_entry     (request_head),
        .request_empty     (request_empty),
        .request_pop       (request_pop),
        .read_word         (read_word),
        .read_push         (read_push),
        .read_full         (read_full),
        .read_level        (read_level),
        .sdram_a           (sdram_a),
        .sdram_ba          (sdram_ba),
        .sdram_cs_n        (sdram_cs_n),
        .sdram_ras_n       (sdram_ras_n),
        .sdram_cas_n       (sdram_cas_n),
        .sdram_we_n        (sdram_we_n),
        .sdram_cke         (sdram_cke),
        .sdram_dqm         (sdram_dqm),
        .sdram_dq_out      (sdram_dq_out),
        .sdram_dq_oe       (sdram_dq_oe),
        .sdram_dq_in       (sdram_dq_in)
    );

endmodule

`default_nettype wire
