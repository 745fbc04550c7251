// ============================================================================
// clock_reset.v : board PLLs and per-domain reset release
// ============================================================================
`default_nettype none

module clock_reset #(
    // Output shifts in eighths of a 625 MHz VCO period (9 degrees at 125 MHz)
    parameter SDRAM_CLOCK_SHIFT = 17,
    parameter TX_CLOCK_SHIFT    = 10
) (
    input  wire clk_25m,
    input  wire reset_n,             // board pin, asynchronous
    input  wire search_soft_reset,   // clk_reg level
    input  wire check_soft_reset,    // clk_reg level

    output wire clk_sys,
    output wire clk_sdram,
    output wire clk_rgmii_tx,
    output wire clk_search,
    output wire clk_check,
    output wire clk_reg,

    output wire sys_pll_lock,        // asynchronous
    output wire core_pll_lock,       // asynchronous

    output wire sys_rst,
    output wire reg_rst,
    output wire search_rst,
    output wire check_rst
);

    // Unused PLL outputs are left open.
    /* verilator lint_off PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Lower-left PLL
    // ------------------------------------------------------------------------
    //   PFD 25 MHz, VCO 25 x 5 x 5 = 625 MHz
    //   CLKOP  /5  125 MHz  sys, feedback
    //   CLKOS  /5  125 MHz  SDRAM clock pin, shifted
    //   CLKOS2 /5  125 MHz  RGMII transmit clock, shifted
    //   CLKOS3 /25  25 MHz  cascade to the lower-right PLL
    //
    // A CPHASE of DIV - 1 is no shift. The SDRAM clock defaults to 3.4 ns (153 degrees)
    // and the transmit clock to 90 degrees, both after sys.
    wire clk_cascade;

    (* LOC = "EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4 + SDRAM_CLOCK_SHIFT / 8),
        .CLKOS_FPHASE     (SDRAM_CLOCK_SHIFT % 8),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (5),
        .CLKOS2_CPHASE    (4 + TX_CLOCK_SHIFT / 8),
        .CLKOS2_FPHASE    (TX_CLOCK_SHIFT % 8),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (25),
        .CLKOS3_CPHASE    (24),
        .CLKOS3_FPHASE    (0)
    ) sys_pll (
        .CLKI         (clk_25m),
        .CLKFB        (clk_sys),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_sys),
        .CLKOS        (clk_sdram),
        .CLKOS2       (clk_rgmii_tx),
        .CLKOS3       (clk_cascade),
        .LOCK         (sys_pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ------------------------------------------------------------------------
    // Lower-right PLL
    // ------------------------------------------------------------------------
    //   PFD 25 MHz, VCO 25 x 3 x 6 = 450 MHz
    //   CLKOP  /6  75 MHz  checker, feedback
    //   CLKOS  /5  90 MHz  search
    //   CLKOS2 /9  50 MHz  register bus and management
    //
    // The cascade clock is not stable until the lower-left PLL locks, so this
    // PLL is held in reset until then.
    (* LOC = "EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "75" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("ENABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (3),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (9),
        .CLKOS2_CPHASE    (8),
        .CLKOS2_FPHASE    (0)
    ) core_pll (
        .CLKI         (clk_cascade),
        .CLKFB        (clk_check),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (~sys_pll_lock),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_check),
        .CLKOS        (clk_search),
        .CLKOS2       (clk_reg),
        .CLKOS3       (),
        .LOCK         (core_pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    // Soft resets into their own domains
    wire search_soft_sync;
    wire check_soft_sync;

    sync_bit #(.STAGES(2)) search_soft_cdc (
        .clk (clk_search),
        .rst (1'b0),
        .d   (search_soft_reset),
        .q   (search_soft_sync)
    );

    sync_bit #(.STAGES(2)) check_soft_cdc (
        .clk (clk_check),
        .rst (1'b0),
        .d   (check_soft_reset),
        .q   (check_soft_sync)
    );

    // Asynchronous assert, synchronous release
    reset_sync sys_reset (
        .clk  (clk_sys),
        .arst (~reset_n | ~sys_pll_lock),
        .rst  (sys_rst)
    );

    reset_sync reg_reset (
        .clk  (clk_reg),
        .arst (~reset_n | ~core_pll_lock),
        .rst  (reg_rst)
    );

    reset_sync search_reset (
        .clk  (clk_search),
        .arst (~reset_n | ~core_pll_lock | search_soft_sync),
        .rst  (search_rst)
    );

    reset_sync check_reset (
        .clk  (clk_check),
        .arst (~reset_n | ~core_pll_lock | check_soft_sync),
        .rst  (check_rst)
    );

endmodule

`default_nettype wire
