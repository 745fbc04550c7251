// ============================================================================
// smoke_top.v : every board pin, clock and PLL, no function
// ============================================================================
`default_nettype none

module smoke_top (
    input  wire        clk_25m,
    input  wire        reset_n,
    output wire        led,

    input  wire        cam_a_clk_p,
    input  wire [3:0]  cam_a_data_p,
    output wire        cam_a_fsync,
    inout  wire        cam_a_scl,
    inout  wire        cam_a_sda,
    input  wire        cam_b_clk_p,
    input  wire [3:0]  cam_b_data_p,
    output wire        cam_b_fsync,
    inout  wire        cam_b_scl,
    inout  wire        cam_b_sda,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    input  wire        eth_a_rxc,
    input  wire [3:0]  eth_a_rxd,
    input  wire        eth_a_rx_ctl,
    output wire        eth_a_txc,
    output wire [3:0]  eth_a_txd,
    output wire        eth_a_tx_ctl,
    output wire        eth_a_mdc,
    inout  wire        eth_a_mdio,
    output wire        eth_a_reset_n,
    input  wire        eth_b_rxc,
    input  wire [3:0]  eth_b_rxd,
    input  wire        eth_b_rx_ctl,
    output wire        eth_b_txc,
    output wire [3:0]  eth_b_txd,
    output wire        eth_b_tx_ctl,
    output wire        eth_b_mdc,
    inout  wire        eth_b_mdio,
    output wire        eth_b_reset_n
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire clk_sys;
    wire clk_sdram;
    wire clk_rgmii_tx;
    wire clk_search;
    wire clk_check;
    wire clk_reg;
    wire sys_pll_lock;
    wire core_pll_lock;
    wire sys_rst;
    wire reg_rst;
    wire search_rst;
    wire check_rst;
    reg  [63:0] sys_state;

    clock_reset clock_reset (
        .clk_25m           (clk_25m),
        .reset_n           (reset_n),
        .search_soft_reset (sys_state[60] & sys_state[61] & sys_state[62]),
        .check_soft_reset  (sys_state[61] & sys_state[62] & sys_state[63]),
        .clk_sys           (clk_sys),
        .clk_sdram         (clk_sdram),
        .clk_rgmii_tx      (clk_rgmii_tx),
        .clk_search        (clk_search),
        .clk_check         (clk_check),
        .clk_reg           (clk_reg),
        .sys_pll_lock      (sys_pll_lock),
        .core_pll_lock     (core_pll_lock),
        .sys_rst           (sys_rst),
        .reg_rst           (reg_rst),
        .search_rst        (search_rst),
        .check_rst         (check_rst)
    );

    // ------------------------------------------------------------------------
    // Camera receivers
    // ------------------------------------------------------------------------
    // Clock nets carry the names of the LPF clock constraints.
    /* verilator lint_off UNUSEDSIGNAL */
    wire cam_a_clk_edge;
    wire cam_a_clk_word;
    wire cam_b_clk_edge;
    wire cam_b_clk_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire cam_a_pll_lock;
    wire cam_a_activity;
    wire cam_b_pll_lock;
    wire cam_b_activity;

    smoke_camera camera_a (
        .clk_pin  (cam_a_clk_p),
        .data_pin (cam_a_data_p),
        .clk_edge (cam_a_clk_edge),
        .clk_word (cam_a_clk_word),
        .pll_lock (cam_a_pll_lock),
        .activity (cam_a_activity)
    );

    smoke_camera camera_b (
        .clk_pin  (cam_b_clk_p),
        .data_pin (cam_b_data_p),
        .clk_edge (cam_b_clk_edge),
        .clk_word (cam_b_clk_word),
        .pll_lock (cam_b_pll_lock),
        .activity (cam_b_activity)
    );

    // ------------------------------------------------------------------------
    // Search and checker domains
    // ------------------------------------------------------------------------
    reg [15:0] search_count;
    reg [15:0] check_count;

    always @(posedge clk_search)
        if (search_rst)
            search_count <= 16'd0;
        else
            search_count <= search_count + 16'd1;

    always @(posedge clk_check)
        if (check_rst)
            check_count <= 16'd0;
        else
            check_count <= check_count + 16'd1;

    // ------------------------------------------------------------------------
    // RGMII receive on the PCLK inputs
    // ------------------------------------------------------------------------
    wire [9:0] eth_a_rx_bits;
    wire [9:0] eth_b_rx_bits;
    reg        eth_a_rx_activity;
    reg        eth_b_rx_activity;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : rgmii_rx
            IDDRX1F #(.GSR ("DISABLED")) rx_a (
                .D    (bit_index == 4 ? eth_a_rx_ctl : eth_a_rxd[bit_index % 4]),
                .SCLK (eth_a_rxc),
                .RST  (1'b0),
                .Q0   (eth_a_rx_bits[2 * bit_index]),
                .Q1   (eth_a_rx_bits[2 * bit_index + 1])
            );
            IDDRX1F #(.GSR ("DISABLED")) rx_b (
                .D    (bit_index == 4 ? eth_b_rx_ctl : eth_b_rxd[bit_index % 4]),
                .SCLK (eth_b_rxc),
                .RST  (1'b0),
                .Q0   (eth_b_rx_bits[2 * bit_index]),
                .Q1   (eth_b_rx_bits[2 * bit_index + 1])
            );
        end
    endgenerate

    always @(posedge eth_a_rxc)
        eth_a_rx_activity <= eth_a_rx_activity ^ (^eth_a_rx_bits);

    always @(posedge eth_b_rxc)
        eth_b_rx_activity <= eth_b_rx_activity ^ (^eth_b_rx_bits);

    // ------------------------------------------------------------------------
    // Crossings into the sys domain
    // ------------------------------------------------------------------------
    wire [7:0] far_bits = {cam_a_activity, cam_b_activity, eth_a_rx_activity,
                           eth_b_rx_activity, search_count[15], check_count[15],
                           cam_a_pll_lock & cam_b_pll_lock & sys_pll_lock, core_pll_lock};
    wire [7:0] far_sync;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : to_sys
            sync_bit #(.STAGES (2)) cdc (
                .clk (clk_sys),
                .rst (1'b0),
                .d   (far_bits[bit_index]),
                .q   (far_sync[bit_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sys domain pattern source
    // ------------------------------------------------------------------------
    reg reg_toggle;

    always @(posedge clk_reg)
        reg_toggle <= reg_rst ? 1'b0 : !reg_toggle;

    wire [31:0] sdram_dq_in = sdram_dq;
    wire        pin_inputs  = (^sdram_dq_in) ^ cam_a_scl ^ cam_a_sda ^ cam_b_scl ^
                              cam_b_sda ^ eth_a_mdio ^ eth_b_mdio ^ reg_toggle;

    always @(posedge clk_sys)
        if (sys_rst)
            sys_state <= 64'h1;
        else
            sys_state <= {sys_state[62:0],
                          sys_state[63] ^ sys_state[62] ^ sys_state[60] ^ sys_state[59] ^
                          pin_inputs ^ (^far_sync)};

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign led           = sys_state[0];
    assign cam_a_fsync   = sys_state[1];
    assign cam_b_fsync   = sys_state[2];
    assign cam_a_scl     = sys_state[3] ? 1'b0 : 1'bz;
    assign cam_a_sda     = sys_state[4] ? 1'b0 : 1'bz;
    assign cam_b_scl     = sys_state[5] ? 1'b0 : 1'bz;
    assign cam_b_sda     = sys_state[6] ? 1'b0 : 1'bz;

    assign sdram_cke     = sys_state[7];
    assign sdram_cs_n    = sys_state[8];
    assign sdram_ras_n   = sys_state[9];
    assign sdram_cas_n   = sys_state[10];
    assign sdram_we_n    = sys_state[11];
    assign sdram_ba      = sys_state[13:12];
    assign sdram_a       = sys_state[26:14];
    assign sdram_dqm     = sys_state[30:27];
    assign sdram_dq      = sys_state[31] ? sys_state[63:32] : 32'bz;

    assign eth_a_mdc     = sys_state[32];
    assign eth_a_mdio    = sys_state[33] ? sys_state[34] : 1'bz;
    assign eth_a_reset_n = sys_state[35];
    assign eth_b_mdc     = sys_state[36];
    assign eth_b_mdio    = sys_state[37] ? sys_state[38] : 1'bz;
    assign eth_b_reset_n = sys_state[39];

    // Forwarded clocks
    ODDRX1F #(.GSR ("DISABLED")) sdram_clock_out (
        .SCLK (clk_sdram),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    ODDRX1F #(.GSR ("DISABLED")) eth_a_clock_out (
        .SCLK (clk_rgmii_tx),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_a_txc)
    );

    ODDRX1F #(.GSR ("DISABLED")) eth_b_clock_out (
        .SCLK (clk_rgmii_tx),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_b_txc)
    );

    // RGMII transmit data
    wire [4:0] eth_a_tx_pins;
    wire [4:0] eth_b_tx_pins;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : rgmii_tx
            ODDRX1F #(.GSR ("DISABLED")) tx_a (
                .SCLK (clk_sys),
                .RST  (1'b0),
                .D0   (sys_state[40 + bit_index]),
                .D1   (sys_state[45 + bit_index]),
                .Q    (eth_a_tx_pins[bit_index])
            );
            ODDRX1F #(.GSR ("DISABLED")) tx_b (
                .SCLK (clk_sys),
                .RST  (1'b0),
                .D0   (sys_state[50 + bit_index]),
                .D1   (sys_state[55 + bit_index]),
                .Q    (eth_b_tx_pins[bit_index])
            );
        end
    endgenerate

    assign eth_a_txd    = eth_a_tx_pins[3:0];
    assign eth_a_tx_ctl = eth_a_tx_pins[4];
    assign eth_b_txd    = eth_b_tx_pins[3:0];
    assign eth_b_tx_ctl = eth_b_tx_pins[4];

endmodule

`default_nettype wire
