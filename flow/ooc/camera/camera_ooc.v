// ============================================================================
// camera_ooc.v : out-of-context top for one camera path
// ============================================================================
`default_nettype none

module camera_ooc (
    input  wire        word_clk,
    input  wire        sys_clk,
    input  wire        search_clk,
    input  wire        sys_rst,
    input  wire        search_rst,
    input  wire        soft_reset,
    input  wire        checker_reset,
    input  wire        pll_lock,
    input  wire [6:0]  clock_lane,
    input  wire [27:0] word,
    input  wire [15:0] sync_count,
    input  wire        line_ready,
    output wire        align,
    output wire        aligned,
    output wire        phy_stop,
    output wire        phy_reset,
    output wire        loss_event,
    output wire        frame_start,
    output wire [15:0] frame_number,
    output wire [7:0]  frame_flags,
    output wire        line_start,
    output wire [9:0]  line_number,
    output wire        line_pad,
    output wire        pix_valid,
    output wire [11:0] pix_data,
    output wire        line_end,
    output wire        frame_end,
    output wire [7:0]  frame_status,
    output wire        frame_missed,
    output wire [2:0]  camera_events,
    output wire [4:0]  events,
    output wire [12:0] link_state
);

    // The units take the parameters of their instances in camera_path, which
    // run_ooc.sh sets on the modules, so no instance here overrides one.

    wire camera_rst;
    wire camera_down;
    wire clock_lost;
    wire pattern_lost;

    clock_monitor monitor (
        .reg_clk      (sys_clk),
        .reg_rst      (sys_rst),
        .reg_arst     (sys_rst),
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

    wire        record_valid;
    wire [17:0] record;
    wire        record_commit;

    camera_rx rx (
        .clk           (word_clk),
        .rst           (camera_rst),
        .clock_lane    (clock_lane),
        .word          (word),
        .align         (align),
        .aligned       (aligned),
        .pattern_lost  (pattern_lost),
        .event_crc      (camera_events[0]),
        .event_sequence (camera_events[1]),
        .event_timeout  (camera_events[2]),
        .record_valid  (record_valid),
        .record        (record),
        .record_commit (record_commit)
    );

    wire        fifo_valid;
    wire [17:0] fifo_data;
    wire        fifo_empty;
    wire        fifo_pop;

    camera_fifo fifo (
        .wr_clk    (word_clk),
        .wr_init   (sys_rst),
        .wr_rst    (camera_rst),
        .wr_en     (record_valid),
        .wr_data   (record),
        .wr_commit (record_commit),
        .rd_clk    (search_clk),
        .rd_rst    (search_rst),
        .rd_pop    (fifo_pop),
        .rd_data   (fifo_data),
        .rd_valid  (fifo_valid),
        .rd_empty  (fifo_empty)
    );

    link_check link (
        .clk                 (search_clk),
        .rst                 (search_rst),
        .record_valid        (fifo_valid),
        .record              (fifo_data),
        .record_empty        (fifo_empty),
        .record_pop          (fifo_pop),
        .sync_count          (sync_count),
        .camera_down         (camera_down),
        .clock_lost          (clock_lost),
        .line_ready          (line_ready),
        .checker_reset       (checker_reset),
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
        .event_tag           (events[0]),
        .event_sequence      (events[1]),
        .event_missed        (events[2]),
        .event_frame_good    (events[3]),
        .event_frame_flagged (events[4]),
        .link_state          (link_state)
    );

endmodule

`default_nettype wire
