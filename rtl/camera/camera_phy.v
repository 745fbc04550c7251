// ============================================================================
// camera_phy.v : ECP5 clocking and 7:1 deserializers, one camera
// ============================================================================
`default_nettype none

module camera_phy (
    input  wire        clk_pin,        // clock pair, dedicated PLL input
    input  wire [3:0]  data_pin,
    input  wire        pll_reset,      // asynchronous
    input  wire        phy_stop,       // edge clock stop, asynchronous
    input  wire        phy_reset,      // divider and IDDR reset, asynchronous
    output wire        pll_lock,       // asynchronous
    output wire        edge_clk,       // 140 MHz edge clock
    output wire        word_clk,       // 40 MHz camera domain clock
    input  wire        align,          // word_clk, one-cycle slip
    input  wire        bit_order,      // asynchronous, quasi-static, 1: Q0 first in time
    output wire [6:0]  clock_lane,     // word_clk, framing lane 3, first bit in [6]
    output wire [27:0] word            // word_clk, lane k on [7k+6:7k]
);

    // PLL: 40 MHz in, 560 MHz VCO, 140 MHz edge clock
    // CLKOP is the feedback and follows the clock pin, whose edges are bit
    // boundaries. The edge clock comes from CLKOS one VCO period (1.79 ns,
    // half a 280 Mb/s bit) later, so the cells sample mid-bit. The board skew
    // between clock and data lanes is taken as zero here.
    // Lint waiver: the secondary PLL outputs are left open.
    wire pll_clkop;
    wire pll_clkos;

    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "40" *)
    (* FREQUENCY_PIN_CLKOP = "140" *)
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
        .CLKI_DIV         (2),
        .CLKFB_DIV        (7),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP")
    ) pll (
        .CLKI         (clk_pin),
        .CLKFB        (pll_clkop),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (pll_reset),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_clkop),
        .CLKOS        (pll_clkos),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Edge clock and word clock

    ECLKSYNCB edge_sync (
        .ECLKI (pll_clkos),
        .STOP  (phy_stop),
        .ECLKO (edge_clk)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("3.5")
    ) word_divider (
        .CLKI    (edge_clk),
        .RST     (phy_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (word_clk)
    );

    // Data lane deserializers
    // The clock pin feeds the PLL only, because an IDDR71B must be the only
    // load of its pin. Lane 3 carries the framing pattern instead.
    wire [6:0] lane_bits [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : deserializer
            IDDR71B #(
                .GSR ("DISABLED")
            ) iddr (
                .D       (data_pin[lane]),
                .SCLK    (word_clk),
                .ECLK    (edge_clk),
                .RST     (phy_reset),
                .ALIGNWD (align),
                .Q6      (lane_bits[lane][6]),
                .Q5      (lane_bits[lane][5]),
                .Q4      (lane_bits[lane][4]),
                .Q3      (lane_bits[lane][3]),
                .Q2      (lane_bits[lane][2]),
                .Q1      (lane_bits[lane][1]),
                .Q0      (lane_bits[lane][0])
            );
        end
    endgenerate

    // Bit order select
    // The select is a configuration bit from another domain that changes only
    // at bring-up, so two stages suffice and no reset is needed. A change on a
    // running link lands on a word boundary and shows as ordinary link errors.
    wire order_reversed;

    sync_bit #(.STAGES(2)) order_sync (
        .clk (word_clk),
        .rst (1'b0),
        .d   (bit_order),
        .q   (order_reversed)
    );

    wire [6:0] lane_word [0:3];

    genvar position;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : order
            for (position = 0; position < 7; position = position + 1) begin : reverse
                assign lane_word[lane][position] = order_reversed ? lane_bits[lane][6 - position]
                                                                  : lane_bits[lane][position];
            end
        end
    endgenerate

    assign clock_lane = lane_word[3];
    assign word       = {lane_word[3], lane_word[2], lane_word[1], lane_word[0]};

endmodule

`default_nettype wire
