// ============================================================================
// crossing_case.v : two receive clocks and one synchronized flag
// ============================================================================
`default_nettype none

module crossing_case (
    input  wire eth_a_rxc,
    input  wire eth_b_rxc,
    input  wire eth_a_rx_ctl,
    output wire led
);

    // Source flag
    reg flag = 1'b0;

    always @(posedge eth_a_rxc)
        flag <= eth_a_rx_ctl;

    // Two-stage synchronizer
    (* async_reg = "true" *) reg flag_meta = 1'b0;
    (* async_reg = "true" *) reg flag_sync = 1'b0;
    reg flag_seen = 1'b0;

    always @(posedge eth_b_rxc) begin
        flag_meta <= flag;
        flag_sync <= flag_meta;
        flag_seen <= flag_sync;
    end

`ifdef UNSYNCHRONIZED
    // Planted fault: the flag is also sampled with no synchronizer
    reg flag_direct = 1'b0;

    always @(posedge eth_b_rxc)
        flag_direct <= ~flag;

    assign led = flag_seen ^ flag_direct;
`else
    assign led = flag_seen;
`endif

endmodule

`default_nettype wire
