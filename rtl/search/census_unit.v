// ============================================================================
// census_unit.v : 16-bit census of one pixel, registered
// ============================================================================

`default_nettype none

module census_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire         in_last,
    input  wire [11:0]  center,
    input  wire [191:0] neighbor,      // bit b = 4*i + j at [12*b +: 12]
    input  wire [15:0]  in_image,
    output reg          out_valid,
    output reg          out_last,
    output reg  [15:0]  out_desc
);

    // neighbour > centre is the carry out of neighbour + ~centre, which
    // maps to a bare carry chain with the inversion shared by all sixteen
    wire [11:0] center_inverted = ~center;
    reg  [12:0] sum [0:15];
    reg  [15:0] greater;
    integer b;
    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            sum[b]     = {1'b0, neighbor[12*b +: 12]} + {1'b0, center_inverted};
            greater[b] = in_image[b] && sum[b][12];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_last  <= in_valid && in_last;
        end
        out_desc <= greater;
    end

endmodule

`default_nettype wire
