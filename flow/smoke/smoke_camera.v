// ============================================================================
// smoke_camera.v : 7:1 receive clocking for the pinout smoke test
// ============================================================================
`default_nettype none

module smoke_camera (
    input  wire       clk_pin,
    input  wire [3:0] data_pin,
    output wire       clk_edge,
    output wire       clk_word,
    output wire       pll_lock,
    output reg        activity
);

    // PLL: 40 MHz in, PFD 20 MHz, VCO 560 MHz, 140 MHz edge clock
    wire pll_clkop;

    /* verilator lint_off PINCONNECTEMPTY */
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
        .CLKI_DIV         (2),
        .CLKFB_DIV        (7),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0)
    ) pll (
        .CLKI         (clk_pin),
        .CLKFB        (pll_clkop),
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
        .CLKOP        (pll_clkop),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Edge clock and word clock
    wire phy_reset = ~pll_lock;

    ECLKSYNCB edge_sync (
        .ECLKI (pll_clkop),
        .STOP  (1'b0),
        .ECLKO (clk_edge)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("3.5")
    ) word_divider (
        .CLKI    (clk_edge),
        .RST     (phy_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_word)
    );

    // Data lane deserializers
    // The clock lane has no IDDR71B. nextpnr accepts an IDDR71B only as the
    // sole load of its pin, and the clock pin already drives the PLL.
    wire [27:0] lane_bits;
    reg         align;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : deserializer
            IDDR71B #(
                .GSR ("DISABLED")
            ) iddr (
                .D       (data_pin[lane]),
                .SCLK    (clk_word),
                .ECLK    (clk_edge),
                .RST     (phy_reset),
                .ALIGNWD (align),
                .Q6      (lane_bits[7 * lane + 6]),
                .Q5      (lane_bits[7 * lane + 5]),
                .Q4      (lane_bits[7 * lane + 4]),
                .Q3      (lane_bits[7 * lane + 3]),
                .Q2      (lane_bits[7 * lane + 2]),
                .Q1      (lane_bits[7 * lane + 1]),
                .Q0      (lane_bits[7 * lane + 0])
            );
        end
    endgenerate

    // Word alignment on the code bits of lane 3
    wire       word_rst;
    wire [6:0] code_lane = lane_bits[27:21];
    reg  [1:0] slip_wait;
    reg [27:0] word;

    reset_sync word_reset (
        .clk  (clk_word),
        .arst (phy_reset),
        .rst  (word_rst)
    );

    always @(posedge clk_word) begin
        if (word_rst) begin
            align     <= 1'b0;
            slip_wait <= 2'd0;
            word      <= 28'd0;
            activity  <= 1'b0;
        end else begin
            align     <= 1'b0;
            slip_wait <= slip_wait + 2'd1;
            if ((code_lane & 7'b1100111) != 7'd0)
                align <= slip_wait == 2'd3;
            word     <= lane_bits;
            activity <= activity ^ (^word);
        end
    end

endmodule

`default_nettype wire
