// ============================================================================
// live_census.v : luma line buffers and census of a line stream
// ============================================================================

`default_nettype none

module live_census #(
    parameter FRAME_LINES = 800,
    parameter EARLY_LINES = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        line_start,
    input  wire [9:0]  line_number,
    input  wire        pix_valid,
    input  wire [11:0] pix_data,

    input  wire        flush_permit,
    input  wire        start_soon,
    output wire        ready,

    output wire        desc_valid,
    output wire        desc_last,
    output wire [15:0] desc_data
);

    localparam WIDTH  = 1280;
    localparam GROUPS = 427;
    localparam [10:0] LINES = FRAME_LINES;

    // ------------------------------------------------------------------------
    // line sequencing
    // ------------------------------------------------------------------------

    reg        in_line;
    reg [10:0] line_index;
    reg [10:0] column_in;
    reg [8:0]  group_in;
    reg [1:0]  sub_in;
    reg [1:0]  flush_left;
    reg [1:0]  early;
    reg [1:0]  offset;
    reg [3:0]  drain;
    reg        flushing;

    // Flush lines only read the line buffers, so with EARLY_LINES set lines
    // 0 to 2 of the next frame can be taken between them. Line k is taken
    // once flush k is done, because it overwrites the oldest row that flush
    // k reads. A flush waits for a line that may start in this cycle or the
    // next.
    localparam [2:0] WAIT_LIMIT = (EARLY_LINES != 0) ? 3'd3 : 3'd1;

    wire [2:0] waiting   = {1'b0, flush_left} + {1'b0, early};
    wire       flush_due = (flush_left != 2'd0) && !in_line && (drain == 4'd0) && flush_permit;
    wire       flush_go  = flush_due && !line_start && !start_soon;
    wire       start     = line_start || flush_go;
    wire       take      = in_line && (flushing || pix_valid);
    wire       take_last = take && (column_in == WIDTH - 1);
    wire [11:0] take_data = flushing ? 12'd0 : pix_data;

    assign ready = !in_line && (drain == 4'd0) && (waiting < WAIT_LIMIT) && !flush_due;

    always @(posedge clk) begin
        if (rst) begin
            in_line    <= 1'b0;
            flushing   <= 1'b0;
            flush_left <= 2'd0;
            early      <= 2'd0;
            offset     <= 2'd0;
            drain      <= 4'd0;
            line_index <= 11'd0;
            column_in  <= 11'd0;
            group_in   <= 9'd0;
            sub_in     <= 2'd0;
        end else begin
            if (drain != 4'd0)
                drain <= drain - 4'd1;

            if (start) begin
                in_line   <= 1'b1;
                flushing  <= flush_go;
                column_in <= 11'd0;
                group_in  <= 9'd0;
                sub_in    <= 2'd0;
                if (flush_go) begin
                    line_index <= LINES + 11'd3 - {9'd0, flush_left};
                    offset     <= 2'd3 - flush_left - early;
                end else begin
                    line_index <= {1'b0, line_number};
                    offset     <= 2'd0;
                    if (flush_left != 2'd0)
                        early <= early + 2'd1;
                end
            end else if (take) begin
                column_in <= column_in + 11'd1;
                if (sub_in == 2'd2) begin
                    sub_in   <= 2'd0;
                    group_in <= group_in + 9'd1;
                end else begin
                    sub_in <= sub_in + 2'd1;
                end
                if (take_last) begin
                    in_line <= 1'b0;
                    drain   <= 4'd8;
                    if (flushing)
                        flush_left <= flush_left - 2'd1;
                    else if (line_index == LINES - 11'd1) begin
                        flush_left <= 2'd3;
                        early      <= 2'd0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // line buffers, ages 1 to 6
    // ------------------------------------------------------------------------

    reg        fetch_pixel;
    reg        fetch_last;
    reg [11:0] fetch_data;
    reg [1:0]  fetch_sub;
    reg [8:0]  fetch_group;
    reg        step_pixel;
    reg        step_last;
    reg [11:0] step_data;
    reg [1:0]  step_sub;
    reg [8:0]  step_group;
    reg [23:0] assembly;

    wire        read_en    = take && (sub_in == 2'd0);
    wire        write_en   = step_pixel && ((step_sub == 2'd2) || step_last) && !flushing;
    wire [35:0] write_word = (step_sub == 2'd2) ? {step_data, assembly}
                                                : {12'd0, step_data, assembly[11:0]};

    wire [35:0] age_word [1:6];

    genvar a;
    generate
        for (a = 1; a <= 6; a = a + 1) begin : age
            (* no_rw_check *) reg [35:0] mem [0:GROUPS-1];
            reg  [35:0] word;
            reg  [35:0] held;
            wire [35:0] fill;
            if (a == 1) begin : first
                assign fill = write_word;
            end else begin : older
                assign fill = age_word[a - 1];
            end
            always @(posedge clk) begin
                if (write_en)
                    mem[step_group] <= fill;
                if (read_en)
                    word <= mem[group_in];
                if (fetch_pixel && fetch_sub == 2'd0)
                    held <= word;
            end
            assign age_word[a] = held;
        end
    endgenerate

    // block outputs are registered before any logic, one stage per pixel
    always @(posedge clk) begin
        if (rst) begin
            fetch_pixel <= 1'b0;
            step_pixel  <= 1'b0;
        end else begin
            fetch_pixel <= take;
            step_pixel  <= fetch_pixel;
        end
        fetch_last  <= take_last;
        fetch_data  <= take_data;
        fetch_sub   <= sub_in;
        fetch_group <= group_in;
        step_last   <= fetch_last;
        step_data   <= fetch_data;
        step_sub    <= fetch_sub;
        step_group  <= fetch_group;
        if (step_pixel && step_sub == 2'd0)
            assembly[11:0] <= step_data;
        if (step_pixel && step_sub == 2'd1)
            assembly[23:12] <= step_data;
    end

    // ------------------------------------------------------------------------
    // column window
    // ------------------------------------------------------------------------

    // three steps past the last pixel bring columns 1277 to 1279 to centre
    reg [1:0]  trail;
    reg [10:0] column_step;

    wire step = step_pixel || (trail != 2'd0);

    always @(posedge clk) begin
        if (rst) begin
            trail       <= 2'd0;
            column_step <= 11'd0;
        end else begin
            if (step_pixel && step_last)
                trail <= 2'd3;
            else if (trail != 2'd0)
                trail <= trail - 2'd1;

            if (start)
                column_step <= 11'd0;
            else if (step)
                column_step <= column_step + 11'd1;
        end
    end

    function [11:0] pick;
        input [35:0] packed_word;
        input [1:0]  sub;
        begin
            case (sub)
                2'd0:    pick = packed_word[11:0];
                2'd1:    pick = packed_word[23:12];
                default: pick = packed_word[35:24];
            endcase
        end
    endfunction

    // A flush taken after k lines of the next frame finds its rows k ages
    // older than a camera line does.
    function [11:0] age_pick;
        input [11:0] word0;
        input [11:0] word1;
        input [11:0] word2;
        input [1:0]  shift;
        begin
            case (shift)
                2'd0:    age_pick = word0;
                2'd1:    age_pick = word1;
                default: age_pick = word2;
            endcase
        end
    endfunction

    wire [11:0] pixel_age [1:6];

    generate
        for (a = 1; a <= 6; a = a + 1) begin : age_pixel
            assign pixel_age[a] = pick(age_word[a], step_sub);
        end
    endgenerate

    wire [11:0] pixel_up3 = age_pick(pixel_age[6], pixel_age[5], pixel_age[4], offset);
    wire [11:0] pixel_up1 = age_pick(pixel_age[4], pixel_age[3], pixel_age[2], offset);
    wire [11:0] pixel_mid = age_pick(pixel_age[3], pixel_age[2], pixel_age[1], offset);
    wire [11:0] pixel_dn1 = age_pick(pixel_age[2], pixel_age[1], pixel_age[1], offset);

    reg [83:0] row_up3;
    reg [83:0] row_up1;
    reg [83:0] row_dn1;
    reg [83:0] row_dn3;
    reg [47:0] row_mid;

    always @(posedge clk) begin
        if (step) begin
            row_up3 <= {pixel_up3, row_up3[83:12]};
            row_up1 <= {pixel_up1, row_up1[83:12]};
            row_mid <= {pixel_mid, row_mid[47:12]};
            row_dn1 <= {pixel_dn1, row_dn1[83:12]};
            row_dn3 <= {step_data,                   row_dn3[83:12]};
        end
    end

    // ------------------------------------------------------------------------
    // census of centre column
    // ------------------------------------------------------------------------

    reg        centre_valid;
    reg        centre_last;
    reg [10:0] centre_x;

    always @(posedge clk) begin
        if (rst)
            centre_valid <= 1'b0;
        else
            centre_valid <= step && (column_step >= 11'd3) && (line_index >= 11'd3);
        centre_x    <= column_step - 11'd3;
        centre_last <= (column_step == WIDTH + 2);
    end

    wire [3:0] row_ok = {line_index <= LINES - 11'd1,
                         line_index <= LINES + 11'd1,
                         line_index >= 11'd4,
                         line_index >= 11'd6};
    wire [3:0] column_ok = {centre_x <= 11'd1276,
                            centre_x <= 11'd1278,
                            centre_x >= 11'd1,
                            centre_x >= 11'd3};

    wire [83:0] rows [0:3];
    assign rows[0] = row_up3;
    assign rows[1] = row_up1;
    assign rows[2] = row_dn1;
    assign rows[3] = row_dn3;

    wire [191:0] neighbor;
    wire [15:0]  in_image;

    genvar i, j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : dy
            for (j = 0; j < 4; j = j + 1) begin : dx
                assign neighbor[12*(4*i + j) +: 12] = rows[i][24*j +: 12];
                assign in_image[4*i + j] = row_ok[i] && column_ok[j];
            end
        end
    endgenerate

    census_unit u_census (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (centre_valid),
        .in_last   (centre_last),
        .center    (row_mid[11:0]),
        .neighbor  (neighbor),
        .in_image  (in_image),
        .out_valid (desc_valid),
        .out_last  (desc_last),
        .out_desc  (desc_data)
    );

    // ------------------------------------------------------------------------
    // stream checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && line_start && (in_line || drain != 4'd0 || waiting >= WAIT_LIMIT))
            $display("ERROR %m: line_start while the previous line, its tail or a flush it needs is in progress (t=%0t)",
                     $time);
        if (!rst && flush_go && waiting > 3'd3)
            $display("ERROR %m: flush %0d with %0d lines of the next frame taken (t=%0t)",
                     2'd3 - flush_left, early, $time);
        if (!rst && pix_valid && !(in_line && !flushing))
            $display("ERROR %m: pixel outside a line (t=%0t)", $time);
    end
`endif

endmodule

`default_nettype wire
