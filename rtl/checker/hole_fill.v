// ============================================================================
// hole_fill.v : 3x3 hole fill over the checked map
// ============================================================================
`default_nettype none

module hole_fill #(
    parameter WIDTH = 1280
) (
    input  wire        clk,
    input  wire        rst,

    // column stream, row c of the checked map
    input  wire        col_valid,
    input  wire        col_first,
    input  wire        col_last,
    input  wire        col_emit,
    input  wire        col_checked,
    input  wire [10:0] col_x,
    input  wire [8:0]  col_vector,
    input  wire [4:0]  col_margin,

    // pass and frame settings
    input  wire        top_ok,
    input  wire        center_pad,
    input  wire [3:0]  fill_min,

    // vectors of row c-1
    output reg         vector_valid,
    output reg  [15:0] vector_word,
    output wire        busy
);

    localparam [8:0] INVALID = 9'h010;

    // ------------------------------------------------------------------------
    // Checked-map delay rows
    // ------------------------------------------------------------------------
    // Row c-1 sits in the near RAM and row c-2 in the far RAM. Each column
    // reads both, then writes row c into the near RAM and the old row c-1
    // into the far RAM at the same address. An entry is {margin, vector},
    // so a filled vector takes its neighbour's margin with it.
    reg        h1_valid;
    reg        h1_first;
    reg        h1_last;
    reg        h1_emit;
    reg        h1_checked;
    reg [10:0] h1_x;
    reg [13:0] h1_vector;

    wire [13:0] near_q;
    wire [13:0] far_q;
    wire        row_write = h1_valid && !h1_last;

    checker_ram #(.WIDTH(14), .DEPTH(WIDTH), .ADDR_BITS(11)) near_row (
        .clk     (clk),
        .wr_en   (row_write),
        .wr_addr (h1_x),
        .wr_data (h1_vector),
        .rd_addr (col_x),
        .rd_data (near_q)
    );

    checker_ram #(.WIDTH(14), .DEPTH(WIDTH), .ADDR_BITS(11)) far_row (
        .clk     (clk),
        .wr_en   (row_write),
        .wr_addr (h1_x),
        .wr_data (near_q),
        .rd_addr (col_x),
        .rd_data (far_q)
    );

    always @(posedge clk) begin
        if (rst)
            h1_valid <= 1'b0;
        else
            h1_valid <= col_valid;
        h1_first   <= col_first;
        h1_last    <= col_last;
        h1_emit    <= col_emit;
        h1_checked <= col_checked;
        h1_x       <= col_x;
        h1_vector  <= {col_margin, col_vector};
    end

    // row outputs registered straight from the RAMs
    reg        h2_valid;
    reg        h2_first;
    reg        h2_last;
    reg        h2_emit;
    reg        h2_checked;
    reg [13:0] h2_vector;
    reg [13:0] near_word;
    reg [13:0] far_word;

    always @(posedge clk) begin
        if (rst)
            h2_valid <= 1'b0;
        else
            h2_valid <= h1_valid;
        h2_first   <= h1_first;
        h2_last    <= h1_last;
        h2_emit    <= h1_emit;
        h2_checked <= h1_checked;
        h2_vector  <= h1_vector;
        near_word  <= near_q;
        far_word   <= far_q;
    end

    // ------------------------------------------------------------------------
    // 3x3 window
    // ------------------------------------------------------------------------
    wire new_top_ok    = top_ok && !h2_last && far_word[8:0] != INVALID;
    wire new_middle_ok = !h2_last && near_word[8:0] != INVALID;

    reg        w_valid;
    reg        w_emit;
    reg [2:0]  top_ok_bits;
    reg [2:0]  middle_ok_bits;
    reg [2:0]  bottom_ok_bits;
    reg [13:0] top_left,    top_middle,    top_right;
    reg [13:0] middle_left, middle_middle, middle_right;
    reg [13:0] bottom_left, bottom_middle, bottom_right;

    always @(posedge clk) begin
        if (rst)
            w_valid <= 1'b0;
        else
            w_valid <= h2_valid;
        w_emit <= h2_emit;

        if (h2_valid) begin
            top_right    <= far_word;
            middle_right <= near_word;
            bottom_right <= h2_vector;
            top_middle    <= top_right;
            middle_middle <= middle_right;
            bottom_middle <= bottom_right;
            top_left      <= top_middle;
            middle_left   <= middle_middle;
            bottom_left   <= bottom_middle;

            // column -1 is outside the image
            if (h2_first) begin
                top_ok_bits    <= {new_top_ok,    2'b00};
                middle_ok_bits <= {new_middle_ok, 2'b00};
                bottom_ok_bits <= {h2_checked,    2'b00};
            end else begin
                top_ok_bits    <= {new_top_ok,    top_ok_bits[2:1]};
                middle_ok_bits <= {new_middle_ok, middle_ok_bits[2:1]};
                bottom_ok_bits <= {h2_checked,    bottom_ok_bits[2:1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour count and priority
    // ------------------------------------------------------------------------
    // order W, E, N, S, NW, NE, SW, SE
    wire [7:0] neighbour_ok = {bottom_ok_bits[2], bottom_ok_bits[0],
                               top_ok_bits[2],    top_ok_bits[0],
                               bottom_ok_bits[1], top_ok_bits[1],
                               middle_ok_bits[2], middle_ok_bits[0]};

    reg [13:0] first_vector;
    always @(*) begin
        casez (neighbour_ok)
            8'b???????1: first_vector = middle_left;
            8'b??????10: first_vector = middle_right;
            8'b?????100: first_vector = top_middle;
            8'b????1000: first_vector = bottom_middle;
            8'b???10000: first_vector = top_left;
            8'b??100000: first_vector = top_right;
            8'b?1000000: first_vector = bottom_left;
            default:     first_vector = bottom_right;
        endcase
    end

    wire [3:0] neighbour_count = {3'd0, neighbour_ok[0]} + {3'd0, neighbour_ok[1]}
                               + {3'd0, neighbour_ok[2]} + {3'd0, neighbour_ok[3]}
                               + {3'd0, neighbour_ok[4]} + {3'd0, neighbour_ok[5]}
                               + {3'd0, neighbour_ok[6]} + {3'd0, neighbour_ok[7]};

    reg        h3_valid;
    reg        h3_center_ok;
    reg [13:0] h3_center;
    reg [13:0] h3_first;
    reg [3:0]  h3_count;

    always @(posedge clk) begin
        if (rst)
            h3_valid <= 1'b0;
        else
            h3_valid <= w_valid && w_emit;
        h3_center_ok <= middle_ok_bits[1];
        h3_center    <= middle_middle;
        h3_first     <= first_vector;
        h3_count     <= neighbour_count;
    end

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------
    wire fill = fill_min != 4'd0 && h3_count >= fill_min;

    always @(posedge clk) begin
        if (rst)
            vector_valid <= 1'b0;
        else
            vector_valid <= h3_valid;

        if (center_pad)
            vector_word <= 16'h0000;
        else if (h3_center_ok)
            vector_word <= {h3_center[13:9], 2'b01, h3_center[8:0]};
        else if (fill)
            vector_word <= {h3_first[13:9], 2'b10, h3_first[8:0]};
        else
            vector_word <= 16'h0000;
    end

    assign busy = h1_valid || h2_valid || w_valid || h3_valid || vector_valid;

endmodule

`default_nettype wire
