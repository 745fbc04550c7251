// ============================================================================
// gray_sync.v : binary counter crossing through Gray code
// ============================================================================
`default_nettype none

module gray_sync #(
    parameter WIDTH = 16
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_count,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_count
);

    // Source Gray register
    reg [WIDTH-1:0] gray;

    always @(posedge src_clk) begin
        if (src_rst)
            gray <= {WIDTH{1'b0}};
        else
            gray <= src_count ^ (src_count >> 1);
    end

    // Destination synchronizer
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_sync_q;

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            gray_meta   <= {WIDTH{1'b0}};
            gray_sync_q <= {WIDTH{1'b0}};
        end else begin
            gray_meta   <= gray;
            gray_sync_q <= gray_meta;
        end
    end

    // Gray to binary
    // Each bit is the parity of the bits above it, written as a reduction so
    // that synthesis builds a tree. The running form mapped to a chain of
    // nine LUTs in the whole design.
    integer bit_index;
    reg [WIDTH-1:0] binary;

    always @(*) begin
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
            binary[bit_index] = ^(gray_sync_q >> bit_index);
    end

    always @(posedge dst_clk) begin
        if (dst_rst)
            dst_count <= {WIDTH{1'b0}};
        else
            dst_count <= binary;
    end

endmodule

`default_nettype wire
