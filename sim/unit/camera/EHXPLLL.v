// ============================================================================
// EHXPLLL.v : behavioral PLL stand-in for the camera testbench
// ============================================================================
`timescale 1ps/1fs

module EHXPLLL #(
    parameter CLKI_DIV        = 1,
    parameter CLKFB_DIV       = 1,
    parameter CLKOP_DIV       = 8,
    parameter CLKOP_CPHASE    = 0,
    parameter CLKOP_FPHASE    = 0,
    parameter CLKOP_ENABLE    = "ENABLED",
    parameter CLKOS_DIV       = 8,
    parameter CLKOS_CPHASE    = 0,
    parameter CLKOS_FPHASE    = 0,
    parameter CLKOS_ENABLE    = "DISABLED",
    parameter FEEDBK_PATH     = "CLKOP",
    parameter PLLRST_ENA      = "DISABLED",
    parameter INTFB_WAKE      = "DISABLED",
    parameter STDBY_ENABLE    = "DISABLED",
    parameter DPHASE_SOURCE   = "DISABLED",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Testbench knobs
    // free_ratio sets the free-running output against nominal when the
    // reference stops; lock_drops makes LOCK fall then, else it stays high.
    real    free_ratio = 1.15;
    reg     lock_drops = 1'b0;

    // The output edges below are already placed mid-bit, where the design's
    // CLKOS puts the edge clock, so CLKOS follows CLKOP in this stand-in.
    assign CLKOS    = (CLKOS_ENABLE == "ENABLED") ? CLKOP : 1'b0;
    assign CLKOS2   = 1'b0;
    assign CLKOS3   = 1'b0;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    // Output edges per reference period (7 for 40 to 140 MHz)
    localparam integer TOGGLES = 2 * CLKFB_DIV / CLKI_DIV;

    real     period     = 0.0;
    real     last_rise  = -1.0;
    integer  stable     = 0;
    integer  toggle_index;
    event    burst;

    initial begin
        CLKOP = 1'b0;
        LOCK  = 1'b0;
        if (TOGGLES * CLKI_DIV != 2 * CLKFB_DIV)
            $display("EHXPLLL stand-in: ratio %0d/%0d not modelled", CLKFB_DIV, CLKI_DIV);
    end

    // Locked output
    // Edges are placed from every reference rising edge, half an output
    // half-period late, which puts the IDDR samples in the middle of the bits.
    always @(posedge CLKI) begin
        if (RST) begin
            stable = 0;
            LOCK   = 1'b0;
        end else begin
            if (last_rise >= 0.0) begin
                if (period > 0.0 && ($realtime - last_rise) > 0.99 * period
                                 && ($realtime - last_rise) < 1.01 * period)
                    stable = stable + 1;
                else
                    stable = 0;
                period = $realtime - last_rise;
            end
            last_rise = $realtime;
            if (stable >= 16)
                LOCK = 1'b1;
            if (stable >= 2)
                -> burst;
        end
    end

    always @(burst) begin
        #(period / (2.0 * TOGGLES));
        for (toggle_index = 0; toggle_index < TOGGLES; toggle_index = toggle_index + 1) begin
            CLKOP = ~CLKOP;
            if (toggle_index < TOGGLES - 1)
                #(period / TOGGLES);
        end
    end

    // Free running without reference
    initial begin
        forever begin
            #(25000.0 / TOGGLES / free_ratio);
            if (!RST && ($realtime - last_rise) > 60000.0) begin
                CLKOP  = ~CLKOP;
                stable = 0;
                if (lock_drops)
                    LOCK = 1'b0;
            end
        end
    end

    always @(posedge RST) LOCK = 1'b0;

endmodule
