// ============================================================================
// pulse_sync.v : single-cycle pulse across clock domains
// ============================================================================
`default_nettype none

module pulse_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // Source toggle
    reg toggle;

    always @(posedge src_clk) begin
        if (src_rst)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;
    end

    // Destination edge detect
    wire toggle_sync;
    reg  toggle_seen;

    sync_bit #(.STAGES(3)) toggle_stage (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (toggle),
        .q   (toggle_sync)
    );

    always @(posedge dst_clk) begin
        if (dst_rst)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_sync;
    end

    // A source reset that lands on an odd toggle count gives one spurious
    // destination pulse, so event counters fed from here can gain one count
    // per source reset.
    assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule

`default_nettype wire
