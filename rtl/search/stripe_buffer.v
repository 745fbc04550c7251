// ============================================================================
// stripe_buffer.v : ten-row census ring and window assembly
// ============================================================================

`default_nettype none

module stripe_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         desc_valid,
    input  wire         desc_last,
    input  wire [15:0]  desc_data,
    output reg  [7:0]   rows_written,
    output reg  [3:0]   write_slot,

    input  wire         read_valid,
    input  wire [2:0]   read_phase,
    input  wire [9:0]   read_word,
    input  wire [2:0]   half_even,
    input  wire [2:0]   half_odd,
    input  wire         read_swap,

    input  wire         slot_start,
    output wire [287:0] window,
    output wire [31:0]  centre_ref
);

    // ------------------------------------------------------------------------
    // row writer, two descriptors a word
    // ------------------------------------------------------------------------

    reg        odd_column;
    reg [9:0]  write_word;
    reg [15:0] even_desc;
    reg        store;
    reg        store_odd;
    reg [11:0] store_at;
    reg [31:0] store_data;

    // address registered ahead of the blocks
    always @(posedge clk) begin
        if (rst)
            store <= 1'b0;
        else
            store <= desc_valid && odd_column;
        store_odd  <= write_slot[0];
        store_at   <= {write_slot[3:1], 9'd0} + {2'd0, write_slot[3:1], 7'd0} + {2'd0, write_word};
        store_data <= {desc_data, even_desc};
    end

    always @(posedge clk) begin
        if (rst) begin
            odd_column   <= 1'b0;
            write_word   <= 10'd0;
            write_slot   <= 4'd0;
            rows_written <= 8'd0;
        end else if (desc_valid) begin
            odd_column <= !odd_column;
            if (odd_column)
                write_word <= write_word + 10'd1;
            if (desc_last) begin
                odd_column   <= 1'b0;
                write_word   <= 10'd0;
                write_slot   <= (write_slot == 4'd9) ? 4'd0 : write_slot + 4'd1;
                rows_written <= rows_written + 8'd1;
            end
        end
        if (desc_valid && !odd_column)
            even_desc <= desc_data;
    end

    // ------------------------------------------------------------------------
    // even and odd slot banks, seven blocks each
    // ------------------------------------------------------------------------

    reg [11:0] read_even;
    reg [11:0] read_odd;

    always @(posedge clk) begin
        read_even <= {half_even, 9'd0} + {2'd0, half_even, 7'd0} + {2'd0, read_word};
        read_odd  <= {half_odd, 9'd0}  + {2'd0, half_odd, 7'd0}  + {2'd0, read_word};
    end

    wire [223:0] part_even;
    wire [223:0] part_odd;

    // a block that is not addressed returns zero, so the bank output is an
    // OR; each block output is registered next to its block because the
    // block's own output delay leaves no room for logic at 120 MHz
    genvar e;
    generate
        for (e = 0; e < 7; e = e + 1) begin : block
            localparam DEPTH = (e == 6) ? 128 : 512;
            localparam BITS  = (e == 6) ? 7 : 9;
            (* no_rw_check *) reg [31:0] even_mem [0:DEPTH-1];
            (* no_rw_check *) reg [31:0] odd_mem  [0:DEPTH-1];
            reg [31:0] even_out;
            reg [31:0] odd_out;
            reg [31:0] even_held;
            reg [31:0] odd_held;
            always @(posedge clk) begin
                if (store && !store_odd && store_at[11:9] == e)
                    even_mem[store_at[BITS-1:0]] <= store_data;
                if (store && store_odd && store_at[11:9] == e)
                    odd_mem[store_at[BITS-1:0]] <= store_data;
                if (read_even[11:9] != e)
                    even_out <= 32'd0;
                else
                    even_out <= even_mem[read_even[BITS-1:0]];
                if (read_odd[11:9] != e)
                    odd_out <= 32'd0;
                else
                    odd_out <= odd_mem[read_odd[BITS-1:0]];
                even_held <= even_out;
                odd_held  <= odd_out;
            end
            assign part_even[32*e +: 32] = even_held;
            assign part_odd[32*e +: 32]  = odd_held;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // bank merge and window rows
    // ------------------------------------------------------------------------

    reg        tag_valid [0:2];
    reg [2:0]  tag_phase [0:2];
    reg        tag_swap  [0:2];

    always @(posedge clk) begin
        if (rst) begin
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
            tag_valid[2] <= 1'b0;
        end else begin
            tag_valid[0] <= read_valid;
            tag_valid[1] <= tag_valid[0];
            tag_valid[2] <= tag_valid[1];
        end
        tag_phase[0] <= read_phase;
        tag_phase[1] <= tag_phase[0];
        tag_phase[2] <= tag_phase[1];
        tag_swap[0]  <= read_swap;
        tag_swap[1]  <= tag_swap[0];
        tag_swap[2]  <= tag_swap[1];
    end

    // phase t fills window rows 2t and 2t+1
    wire [31:0] merged_even = part_even[31:0]    | part_even[63:32]   | part_even[95:64]
                            | part_even[127:96]  | part_even[159:128] | part_even[191:160]
                            | part_even[223:192];
    wire [31:0] merged_odd  = part_odd[31:0]     | part_odd[63:32]    | part_odd[95:64]
                            | part_odd[127:96]   | part_odd[159:128]  | part_odd[191:160]
                            | part_odd[223:192];
    wire [31:0] first  = tag_swap[2] ? merged_odd  : merged_even;
    wire [31:0] second = tag_swap[2] ? merged_even : merged_odd;

    reg [31:0] row [0:8];

    always @(posedge clk) begin
        if (tag_valid[2]) begin
            case (tag_phase[2])
                3'd0:    begin row[0] <= first; row[1] <= second; end
                3'd1:    begin row[2] <= first; row[3] <= second; end
                3'd2:    begin row[4] <= first; row[5] <= second; end
                3'd3:    begin row[6] <= first; row[7] <= second; end
                default: row[8] <= first;
            endcase
        end
    end

    assign window = {row[8], row[7], row[6], row[5], row[4],
                     row[3], row[2], row[1], row[0]};

    // ------------------------------------------------------------------------
    // centre row, six slots late, is the other engine's reference
    // ------------------------------------------------------------------------

    reg [31:0] centre_delay [0:5];
    integer d;

    always @(posedge clk) begin
        if (slot_start) begin
            centre_delay[0] <= row[4];
            for (d = 1; d < 6; d = d + 1)
                centre_delay[d] <= centre_delay[d - 1];
        end
    end

    assign centre_ref = centre_delay[5];

endmodule

`default_nettype wire
