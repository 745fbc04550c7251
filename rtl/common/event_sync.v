// ============================================================================
// event_sync.v : event count crossing through a Gray counter
// ============================================================================
`default_nettype none

module event_sync #(
    parameter WIDTH = 4
) (
    input  wire             src_clk,
    input  wire             src_event,
    input  wire             dst_clk,
    output reg  [WIDTH-1:0] dst_step
);

    // Every register takes its power-up value only. The source count runs
    // through every reset of either side and the destination follows it, so
    // a reset neither adds nor loses an event. A burst of events closer than
    // the destination period arrives as one step of several counts.

    /* verilator lint_off PROCASSINIT */
    // Source count and its Gray copy
    reg [WIDTH-1:0] count = {WIDTH{1'b0}};
    reg [WIDTH-1:0] gray  = {WIDTH{1'b0}};

    always @(posedge src_clk) begin
        if (src_event)
            count <= count + 1'b1;
        gray <= count ^ (count >> 1);
    end

    // Destination synchronizer and difference
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta = {WIDTH{1'b0}};
    (* async_reg = "true" *) reg [WIDTH-1:0] gray_sync = {WIDTH{1'b0}};
    reg [WIDTH-1:0] seen = {WIDTH{1'b0}};

    /* verilator lint_on PROCASSINIT */

    function [WIDTH-1:0] to_binary(input [WIDTH-1:0] code);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                to_binary[bit_index] = ^(code >> bit_index);
        end
    endfunction

    wire [WIDTH-1:0] binary = to_binary(gray_sync);

    initial dst_step = {WIDTH{1'b0}};

    always @(posedge dst_clk) begin
        gray_meta <= gray;
        gray_sync <= gray_meta;
        seen      <= binary;
        dst_step  <= binary - seen;
    end

endmodule

`default_nettype wire
