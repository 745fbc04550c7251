// ============================================================================
// camera_path.v : one camera from link pins to checked vectors
// ============================================================================
`default_nettype none

module camera_path #(
    parameter FRAME_LINES = 800,
    parameter LOCK_WORDS  = 1000
) (
    // Link pins
    input  wire        clk_pin,
    input  wire [3:0]  data_pin,

    // Register domain
    input  wire        clk_reg,
    input  wire        reg_rst,
    input  wire        soft_reset,
    input  wire        bit_order,

    // Search domain
    input  wire        clk_search,
    input  wire        search_rst,
    input  wire [15:0] sync_count,
    input  wire        check_reset,

    // Checker domain
    input  wire        clk_check,
    input  wire        check_rst,
    input  wire [3:0]  threshold,
    input  wire [3:0]  fill_min,

    // Frame store, search domain
    output wire        wr_line_start,
    output wire [9:0]  wr_line,
    output wire [15:0] wr_frame,
    output wire        wr_parity,
    output wire        wr_pix_valid,
    output wire [11:0] wr_pix,
    output wire        rd_req,
    output wire [9:0]  rd_line,
    output wire [15:0] rd_frame,
    output wire        rd_parity,
    output wire        rd_check,
    input  wire        rd_check_error,
    input  wire        rd_check_parity,
    input  wire        rd_pix_valid,
    input  wire [11:0] rd_pix,
    input  wire        rd_busy,

    // Checked vectors, checker domain
    output wire        flow_valid,
    output wire [35:0] flow_data,
    input  wire        flow_ready,

    // Link clocks, brought out so that their constraints find them by name
    output wire        edge_clock,
    output wire        word_clock,

    // Status, register domain
    output wire        pll_lock,
    output wire [31:0] event_steps,     // 4 bits each: clock, missed, timeout, sequence, tag, crc,
                                        // flagged, good
    output wire [3:0]  store_steps,     // line check failures
    output wire [12:0] link_state
);

    // ========================================================================
    // Reset copies
    // ========================================================================
    // Each domain reset enters the camera's region through one stage, and
    // every unit takes its own copy of that stage, so that each copy is
    // placed by the logic it resets. A copy lags the domain reset by two
    // cycles. The checker path takes the stages and registers its copies
    // itself, beside its FIFO.
    wire reg_stage, search_stage, check_stage;

    reset_pipe #(.STAGES(1)) reg_entry    (.clk(clk_reg),    .rst_in(reg_rst),    .rst(reg_stage));
    reset_pipe #(.STAGES(1)) search_entry (.clk(clk_search), .rst_in(search_rst), .rst(search_stage));
    reset_pipe #(.STAGES(1)) check_entry  (.clk(clk_check),  .rst_in(check_rst),  .rst(check_stage));

    // Unit copies
    // Lint waiver: monitor_rst also clears the clock monitor's edge counter
    // and the camera FIFO's write pointers asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    wire monitor_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire link_state_rst;
    wire record_rst, link_rst, search_path_rst;

    reset_pipe #(.STAGES(1)) monitor_reset     (.clk(clk_reg),    .rst_in(reg_stage),    .rst(monitor_rst));
    reset_pipe #(.STAGES(1)) link_state_reset  (.clk(clk_reg),    .rst_in(reg_stage),    .rst(link_state_rst));
    reset_pipe #(.STAGES(1)) record_reset      (.clk(clk_search), .rst_in(search_stage), .rst(record_rst));
    reset_pipe #(.STAGES(1)) link_reset        (.clk(clk_search), .rst_in(search_stage), .rst(link_rst));
    reset_pipe #(.STAGES(1)) search_path_reset (.clk(clk_search), .rst_in(search_stage), .rst(search_path_rst));

    // The camera PLL reset and the camera-down flag take reg_rst itself,
    // which is asserted while clk_reg is stopped, and not its copy.

    // ========================================================================
    // Link PHY and clock monitor
    // ========================================================================
    wire        word_clk;
    wire        align;
    wire [6:0]  framing_lane;
    wire [27:0] word;
    wire        phy_stop;
    wire        phy_reset;
    wire        camera_rst;
    wire        pattern_lost;
    wire        clock_lost;
    wire        loss_event;

    // camera_down asserts the camera domain reset asynchronously and is
    // synchronized into the search domain, so it is flopped both ways.
    /* verilator lint_off SYNCASYNCNET */
    wire        camera_down;
    /* verilator lint_on SYNCASYNCNET */
    wire [2:0]  link_events;        // timeout, sequence, crc; camera domain

    assign word_clock = word_clk;

    camera_phy phy (
        .clk_pin    (clk_pin),
        .data_pin   (data_pin),
        .pll_reset  (reg_rst),
        .phy_stop   (phy_stop),
        .phy_reset  (phy_reset),
        .pll_lock   (pll_lock),
        .edge_clk   (edge_clock),
        .word_clk   (word_clk),
        .align      (align),
        .bit_order  (bit_order),
        .clock_lane (framing_lane),
        .word       (word)
    );

    clock_monitor #(.GOOD_WORDS(LOCK_WORDS)) monitor (
        .reg_clk      (clk_reg),
        .reg_rst      (monitor_rst),
        .reg_arst     (reg_rst),
        .soft_reset   (soft_reset),
        .word_clk     (word_clk),
        .pll_lock     (pll_lock),
        .pattern_lost (pattern_lost),
        .phy_stop     (phy_stop),
        .phy_reset    (phy_reset),
        .camera_rst   (camera_rst),
        .camera_down  (camera_down),
        .clock_lost   (clock_lost),
        .loss_event   (loss_event)
    );

    // ========================================================================
    // Receiver and camera FIFO
    // ========================================================================
    wire        record_valid;
    wire [17:0] record;
    wire        record_commit;
    wire        fifo_valid;
    wire [17:0] fifo_data;
    wire        fifo_empty;
    wire        fifo_pop;

    camera_rx #(.FRAME_LINES(FRAME_LINES)) receiver (
        .clk           (word_clk),
        .rst           (camera_rst),
        .clock_lane    (framing_lane),
        .word          (word),
        .align         (align),
        .aligned       (),
        .pattern_lost  (pattern_lost),
        .event_crc      (link_events[0]),
        .event_sequence (link_events[1]),
        .event_timeout  (link_events[2]),
        .record_valid  (record_valid),
        .record        (record),
        .record_commit (record_commit)
    );

    camera_fifo #(.DEPTH_LOG2(11)) record_fifo (
        .wr_clk    (word_clk),
        .wr_init   (monitor_rst),
        .wr_rst    (camera_rst),
        .wr_en     (record_valid),
        .wr_data   (record),
        .wr_commit (record_commit),
        .rd_clk    (clk_search),
        .rd_rst    (record_rst),
        .rd_pop    (fifo_pop),
        .rd_data   (fifo_data),
        .rd_valid  (fifo_valid),
        .rd_empty  (fifo_empty)
    );

    // ========================================================================
    // Link check
    // ========================================================================
    wire        frame_start;
    wire [15:0] frame_number;
    wire [7:0]  frame_flags;
    wire        line_start;
    wire [9:0]  line_number;
    wire        line_pad;
    wire        pix_valid;
    wire [11:0] pix_data;
    wire        line_end;
    wire        frame_end;
    wire [7:0]  frame_status;
    wire        frame_missed;
    wire        line_ready;
    wire [4:0]  search_events;      // missed, sequence, tag, flagged, good
    wire [12:0] link_state_search;

    link_check #(.FRAME_LINES(FRAME_LINES)) link (
        .clk                 (clk_search),
        .rst                 (link_rst),
        .record_valid        (fifo_valid),
        .record              (fifo_data),
        .record_empty        (fifo_empty),
        .record_pop          (fifo_pop),
        .sync_count          (sync_count),
        .camera_down         (camera_down),
        .clock_lost          (clock_lost),
        .line_ready          (line_ready),
        .checker_reset       (check_reset),
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .frame_flags         (frame_flags),
        .line_start          (line_start),
        .line_number         (line_number),
        .line_pad            (line_pad),
        .pix_valid           (pix_valid),
        .pix_data            (pix_data),
        .line_end            (line_end),
        .frame_end           (frame_end),
        .frame_status        (frame_status),
        .frame_missed        (frame_missed),
        .event_tag           (search_events[2]),
        .event_sequence      (search_events[3]),
        .event_missed        (search_events[4]),
        .event_frame_good    (search_events[0]),
        .event_frame_flagged (search_events[1]),
        .link_state          (link_state_search)
    );

    // ========================================================================
    // Census, stripes and search engines
    // ========================================================================
    wire        search_valid;
    wire [35:0] search_data;

    search_path #(.FRAME_LINES(FRAME_LINES)) search (
        .clk            (clk_search),
        .rst            (search_path_rst),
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
        .out_valid      (search_valid),
        .out_data       (search_data)
    );

    // ========================================================================
    // Consistency check and hole fill
    // ========================================================================
    checker_path #(.FRAME_LINES(FRAME_LINES)) consistency (
        .search_clk    (clk_search),
        .search_rst    (search_stage),
        .in_valid      (search_valid),
        .in_data       (search_data),
        .in_full       (),
        .overflow      (),
        .clk           (clk_check),
        .rst           (check_stage),
        .threshold     (threshold),
        .fill_min      (fill_min),
        .out_valid     (flow_valid),
        .out_data      (flow_data),
        .out_ready     (flow_ready),
        .dropped_entry (),
        .dropped_row   ()
    );

    // ========================================================================
    // Status into the register domain
    // ========================================================================
    // Events are counted beside their source and the count crosses in Gray
    // code. A receiver can raise a sequence error every second word, closer
    // than a toggle synchronizer at the reg clock can separate.
    wire [19:0] search_steps;
    wire [11:0] link_steps;

    genvar index;
    generate
        for (index = 0; index < 5; index = index + 1) begin : search_event_crossing
            event_sync crossing (
                .src_clk   (clk_search),
                .src_event (search_events[index]),
                .dst_clk   (clk_reg),
                .dst_step  (search_steps[4*index +: 4])
            );
        end

        for (index = 0; index < 3; index = index + 1) begin : link_event_crossing
            event_sync crossing (
                .src_clk   (word_clk),
                .src_event (link_events[index]),
                .dst_clk   (clk_reg),
                .dst_step  (link_steps[4*index +: 4])
            );
        end
    endgenerate

    event_sync store_error_crossing (
        .src_clk   (clk_search),
        .src_event (rd_check_error),
        .dst_clk   (clk_reg),
        .dst_step  (store_steps)
    );

    // Counter order of the register bank. Receiver and link-check sequence
    // errors share one counter.
    assign event_steps = {3'd0, loss_event,
                          search_steps[19:16],
                          link_steps[11:8],
                          link_steps[7:4] + search_steps[15:12],
                          search_steps[11:8],
                          link_steps[3:0],
                          search_steps[7:4],
                          search_steps[3:0]};

    wire [12:0] link_state_copy;

    config_cdc #(.WIDTH(13)) link_state_crossing (
        .src_clk  (clk_search),
        .src_rst  (link_rst),
        .src_data (link_state_search),
        .dst_clk  (clk_reg),
        .dst_rst  (link_state_rst),
        .dst_data (link_state_copy)
    );

    // Clock loss is known first in the register domain
    assign link_state = {link_state_copy[12:2], clock_lost ? 2'd3 : link_state_copy[1:0]};

endmodule

`default_nettype wire
