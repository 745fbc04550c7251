// ============================================================================
// sdram_pins.v : SDRAM pin registers and clock output
// ============================================================================
`default_nettype none

module sdram_pins (
    input  wire        clk,
    input  wire        clk_sdram,

    // Controller side
    input  wire [12:0] a,
    input  wire [1:0]  ba,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire        cke,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    output wire [31:0] dq_in,

    // Pads
    output wire        sdram_clk,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_cke,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // ========================================================================
    // Pin registers
    // ========================================================================
    // Every register sits in the IOLOGIC of its own pin, so its delay to or
    // from the pad does not depend on placement; nextpnr stops with an error
    // when one cannot be packed there. The registers take no reset and no
    // clock enable, because the input, output and tristate registers of a
    // DQ pin share both. Each bit is kept on its own, because the tristate
    // and mask bits carry equal values and would otherwise be merged. The
    // tristate registers power up set, so the data pins float from
    // configuration to the first clock edge.
    localparam OUTPUTS = 88;

    wire [OUTPUTS-1:0] out_next = {{32{!dq_oe}}, dq_out, dqm, cke, we_n, cas_n, ras_n, cs_n, ba, a};
    wire [31:0]        dq_pad_in;

    /* verilator lint_off PROCASSINIT */
    (* syn_useioff, ioff_dir = "output" *) reg [OUTPUTS-1:0] out_q = {{32{1'b1}}, 56'd0};
    /* verilator lint_on PROCASSINIT */
    (* syn_useioff, ioff_dir = "input"  *) reg [31:0]        dq_in_q;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < OUTPUTS; bit_index = bit_index + 1) begin : out_register
            (* keep *) always @(posedge clk) out_q[bit_index] <= out_next[bit_index];
        end
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : in_register
            (* keep *) always @(posedge clk) dq_in_q[bit_index] <= dq_pad_in[bit_index];
        end
    endgenerate

    wire [31:0] dq_out_q      = out_q[55:24];
    wire [31:0] dq_tristate_q = out_q[87:56];

    assign sdram_a     = out_q[12:0];
    assign sdram_ba    = out_q[14:13];
    assign sdram_cs_n  = out_q[15];
    assign sdram_ras_n = out_q[16];
    assign sdram_cas_n = out_q[17];
    assign sdram_we_n  = out_q[18];
    assign sdram_cke   = out_q[19];
    assign sdram_dqm   = out_q[23:20];
    assign dq_in       = dq_in_q;

    // Data buffers
    // The buffers are instantiated because an inferred tristate reaches T
    // through an inverter LUT, which keeps the tristate register out of the
    // IOLOGIC. The register holds the inverted enable (T high is high
    // impedance).
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq_pin
            BB buffer (
                .I (dq_out_q[bit_index]),
                .T (dq_tristate_q[bit_index]),
                .O (dq_pad_in[bit_index]),
                .B (sdram_dq[bit_index])
            );
        end
    endgenerate

    // ========================================================================
    // SDRAM clock
    // ========================================================================
    ODDRX1F clock_cell (
        .SCLK (clk_sdram),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

endmodule

`default_nettype wire
