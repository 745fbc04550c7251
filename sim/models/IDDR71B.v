// ============================================================================
// IDDR71B.v : behavioural 7:1 deserializer with word slip
// ============================================================================
`timescale 1ps/1fs

module IDDR71B #(
    parameter GSR = "ENABLED",

    // Model settings: sampling window around each edge clock edge, ps
    parameter real MODEL_SETUP = 200.0,
    parameter real MODEL_HOLD  = 200.0
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q6,
    output reg  Q5,
    output reg  Q4,
    output reg  Q3,
    output reg  Q2,
    output reg  Q1,
    output reg  Q0
);

    // ------------------------------------------------------------------------
    // Sampling with a setup and hold check
    // ------------------------------------------------------------------------
    // A change of D in the same time step as the edge is taken as after the
    // edge, whichever process runs first, so the result never depends on the
    // simulator's ordering. The check reports it either way, except in reset,
    // where the samples are discarded.
    real    change_time;
    real    sample_time;
    reg     value_before;
    reg     d_seen;
    integer violations;

    initial begin
        change_time  = -1.0e9;
        sample_time  = -1.0e9;
        value_before = 1'b0;
        d_seen       = 1'b0;
        violations   = 0;
    end

    always @(D) begin
        value_before = d_seen;
        d_seen       = D;
        change_time  = $realtime;
        if ($realtime > 0.0 && RST !== 1'b1 && $realtime - sample_time < MODEL_HOLD)
            report_violation("hold");
    end

    task report_violation;
        input [8*5-1:0] kind;
        begin
            violations = violations + 1;
            if (violations <= 3)
                $display("MODEL ERROR: %m IDDR71B %0s window hit at %0.3f ns (data edge %0.3f ns)",
                         kind, $realtime / 1000.0, change_time / 1000.0);
        end
    endtask

    // Newest sample in bit 0
    reg [13:0] history;
    reg        sample;

    initial history = 14'd0;

    always @(posedge ECLK or negedge ECLK) begin
        if ($realtime > 0.0 && (ECLK === 1'b1 || ECLK === 1'b0)) begin
            if (change_time == $realtime) begin
                sample = value_before;
                if (RST !== 1'b1)
                    report_violation("setup");
            end else begin
                sample = D;
                if (RST !== 1'b1 && $realtime - change_time < MODEL_SETUP)
                    report_violation("setup");
            end
            sample_time = $realtime;
            history     = {history[12:0], sample};
        end
    end

    // ------------------------------------------------------------------------
    // Word output, Q6 first in time
    // ------------------------------------------------------------------------
    integer slip;

    initial slip = 0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            slip = 0;
            {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= 7'd0;
        end else begin
            if (ALIGNWD)
                slip = (slip == 6) ? 0 : slip + 1;
            {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= history[slip +: 7];
        end
    end

endmodule
