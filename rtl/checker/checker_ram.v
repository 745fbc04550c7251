// ============================================================================
// checker_ram.v : simple dual-port RAM, registered read
// ============================================================================
`default_nettype none

module checker_ram #(
    parameter WIDTH     = 18,
    parameter DEPTH     = 1024,
    parameter ADDR_BITS = 10
) (
    input  wire                 clk,
    input  wire                 wr_en,
    input  wire [ADDR_BITS-1:0] wr_addr,
    input  wire [WIDTH-1:0]     wr_data,
    input  wire [ADDR_BITS-1:0] rd_addr,
    output reg  [WIDTH-1:0]     rd_data
);

    // Every user keeps reads off the address written in the same cycle, or
    // discards such a read, so no collision bypass is built.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
        rd_data <= memory[rd_addr];
    end

endmodule

`default_nettype wire
