// ============================================================================
// config_cdc.v : quasi-static word crossing with toggle handshake
// ============================================================================
`default_nettype none

module config_cdc #(
    parameter WIDTH       = 32,
    parameter RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    // The handshake is kept through a source reset on purpose
    input  wire             src_rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [WIDTH-1:0] src_data,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_data
);

    // The handshake registers take their power-up values only and ignore
    // both resets. A reset of one side alone would otherwise move hold or
    // acknowledge while the other side samples them. The word is sent again
    // after every acknowledge, changed or not, so the destination follows
    // src_data within one round trip, also after its own reset.

    /* verilator lint_off PROCASSINIT */
    // Source hold register and request
    reg [WIDTH-1:0] hold        = RESET_VALUE;
    reg             request     = 1'b0;
    reg             acknowledge = 1'b0;
    (* async_reg = "true" *) reg acknowledge_meta = 1'b0;
    (* async_reg = "true" *) reg acknowledge_sync = 1'b0;

    always @(posedge src_clk) begin
        acknowledge_meta <= acknowledge;
        acknowledge_sync <= acknowledge_meta;
        if (request == acknowledge_sync) begin
            hold    <= src_data;
            request <= ~request;
        end
    end

    // Destination capture
    (* async_reg = "true" *) reg request_meta = 1'b0;
    (* async_reg = "true" *) reg request_mid  = 1'b0;
    (* async_reg = "true" *) reg request_sync = 1'b0;

    // hold is stable from one request toggle until its acknowledge returns,
    // so it is sampled here without a synchronizer.
    always @(posedge dst_clk) begin
        request_meta <= request;
        request_mid  <= request_meta;
        request_sync <= request_mid;
        if (request_sync != acknowledge) begin
            dst_data    <= hold;
            acknowledge <= request_sync;
        end else if (dst_rst) begin
            dst_data <= RESET_VALUE;
        end
    end

    /* verilator lint_on PROCASSINIT */

endmodule

`default_nettype wire
