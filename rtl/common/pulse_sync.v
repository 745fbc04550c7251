// ============================================================================
// pulse_sync.v : single-cycle pulse across clock domains
// ============================================================================
`default_nettype none

module pulse_sync (
    input  wire src_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    // The toggle is kept through a source reset on purpose
    input  wire src_rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // The toggle and the detector take their power-up values only. A reset
    // that moved either one would make or lose an event, so a reset of one
    // side alone now neither adds nor drops a pulse. Pulses sent while the
    // destination is in reset are absorbed.

    /* verilator lint_off PROCASSINIT */
    // Source toggle
    reg toggle = 1'b0;

    always @(posedge src_clk) begin
        if (src_pulse)
            toggle <= ~toggle;
    end

    // Destination edge detect
    (* async_reg = "true" *) reg toggle_meta = 1'b0;
    (* async_reg = "true" *) reg toggle_mid  = 1'b0;
    (* async_reg = "true" *) reg toggle_sync = 1'b0;
    reg toggle_seen = 1'b0;

    always @(posedge dst_clk) begin
        toggle_meta <= toggle;
        toggle_mid  <= toggle_meta;
        toggle_sync <= toggle_mid;
        toggle_seen <= toggle_sync;
    end

    assign dst_pulse = (toggle_sync ^ toggle_seen) && !dst_rst;

    /* verilator lint_on PROCASSINIT */

endmodule

`default_nettype wire
