// ============================================================================
// checker_path.v : per-camera consistency checker and hole fill
// ============================================================================
`default_nettype none

module checker_path #(
    parameter FRAME_LINES = 800,
    parameter WIDTH       = 1280
) (
    // search domain
    input  wire        search_clk,
    input  wire        search_rst,
    input  wire        in_valid,
    input  wire [35:0] in_data,
    output wire        in_full,
    output reg         overflow,

    // checker domain
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  threshold,
    input  wire [3:0]  fill_min,
    output wire        out_valid,
    output wire [35:0] out_data,
    input  wire        out_ready,
    output wire        dropped_entry,
    output wire        dropped_row
);

    // ------------------------------------------------------------------------
    // Reset copy
    // ------------------------------------------------------------------------
    // The resets come one stage ahead of the units. The checker registers
    // its own copy, and the FIFO registers one beside each side, so the
    // FIFO's read side and the checker leave reset on the same edge.
    /* verilator lint_off PROCASSINIT */
    reg checker_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always @(posedge clk)
        checker_rst <= rst;

    // ------------------------------------------------------------------------
    // Search to checker crossing
    // ------------------------------------------------------------------------
    wire        fifo_empty;
    wire        fifo_reset;

    wire        fifo_write_reset;

    // the levels are not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] fifo_write_level;
    wire [10:0] fifo_read_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fifo_pop;
    wire [35:0] fifo_data;

    async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) search_fifo (
        .wr_clk   (search_clk),
        .wr_rst   (search_rst),
        .wr_en    (in_valid),
        .wr_data  (in_data),
        .wr_full  (in_full),
        .wr_level (fifo_write_level),
        .wr_reset (fifo_write_reset),
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_en    (fifo_pop),
        .rd_data  (fifo_data),
        .rd_empty (fifo_empty),
        .rd_level (fifo_read_level),
        .rd_reset (fifo_reset)
    );

    // Writes refused while either side is in reset are not counted, because
    // that loss is the reset's, not a shortage of depth.
    always @(posedge search_clk) begin
        if (search_rst)
            overflow <= 1'b0;
        else if (in_valid && in_full && !fifo_write_reset)
            overflow <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Check and fill
    // ------------------------------------------------------------------------
    wire        col_valid;
    wire        col_first;
    wire        col_last;
    wire        col_emit;
    wire        col_checked;
    wire [10:0] col_x;
    wire [8:0]  col_vector;
    wire [4:0]  col_margin;
    wire        pass_top_ok;
    wire        pass_center_pad;
    wire [3:0]  frame_fill_min;
    wire        fill_busy;
    wire        record_valid;
    wire [35:0] record_data;
    wire        vector_valid;
    wire [15:0] vector_word;
    wire        out_pop = out_valid && out_ready;

    consistency_checker #(.FRAME_LINES(FRAME_LINES), .WIDTH(WIDTH)) consistency (
        .clk             (clk),
        .rst             (checker_rst),
        .in_empty        (fifo_empty),
        .in_reset        (fifo_reset),
        .in_data         (fifo_data),
        .in_pop          (fifo_pop),
        .threshold       (threshold),
        .fill_min        (fill_min),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_last        (col_last),
        .col_emit        (col_emit),
        .col_checked     (col_checked),
        .col_x           (col_x),
        .col_vector      (col_vector),
        .col_margin      (col_margin),
        .pass_top_ok     (pass_top_ok),
        .pass_center_pad (pass_center_pad),
        .frame_fill_min  (frame_fill_min),
        .fill_busy       (fill_busy),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .out_pop         (out_pop),
        .dropped_entry   (dropped_entry),
        .dropped_row     (dropped_row)
    );

    hole_fill #(.WIDTH(WIDTH)) hole (
        .clk          (clk),
        .rst          (checker_rst),
        .col_valid    (col_valid),
        .col_first    (col_first),
        .col_last     (col_last),
        .col_emit     (col_emit),
        .col_checked  (col_checked),
        .col_x        (col_x),
        .col_vector   (col_vector),
        .col_margin   (col_margin),
        .top_ok       (pass_top_ok),
        .center_pad   (pass_center_pad),
        .fill_min     (frame_fill_min),
        .vector_valid (vector_valid),
        .vector_word  (vector_word),
        .busy         (fill_busy)
    );

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    // Records are written only while the vector pipeline is empty, so the
    // two writers never meet.
    wire        queue_write = record_valid || vector_valid;
    wire [35:0] queue_data  = record_valid ? record_data : {20'd0, vector_word};

    checker_out_fifo #(.WIDTH(36), .DEPTH_LOG2(5)) out_queue (
        .clk       (clk),
        .rst       (checker_rst),
        .wr_en     (queue_write),
        .wr_data   (queue_data),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready)
    );

endmodule

`default_nettype wire
