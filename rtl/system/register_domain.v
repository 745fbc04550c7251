// ============================================================================
// register_domain.v : register bank, frame sync and management masters
// ============================================================================
`default_nettype none

module register_domain #(
    parameter SYNC_PULSE_CYCLES = 500,
    parameter I2C_QUARTER       = 123
) (
    input  wire         clk_reg,
    input  wire         reg_rst,
    input  wire         reg_rst_staged,     // reg_rst one stage on, for the logic

    // Command ports, one per Ethernet port
    input  wire [1:0]   request,
    input  wire [1:0]   request_write,
    input  wire [31:0]  request_address,
    input  wire [63:0]  request_data,
    output wire [1:0]   response,
    output wire [31:0]  response_data,
    output wire [1:0]   response_status,

    // Configuration
    output wire [3:0]   soft_reset,
    output wire [3:0]   threshold,
    output wire [3:0]   fill_min,
    output wire [1:0]   link_control,
    output wire [95:0]  mac_address,
    output wire [63:0]  ip_address,
    output wire [95:0]  dest_mac_address,
    output wire [63:0]  dest_ip_address,
    output wire [63:0]  udp_ports,

    // Status and event counts
    input  wire [3:0]   pll_locks,          // asynchronous
    input  wire [25:0]  link_state,
    input  wire [63:0]  camera_steps,
    input  wire [23:0]  network_steps,
    input  wire [7:0]   store_steps,

    // Frame store interface test, sys domain, quasi-static
    input  wire         store_test_done,
    input  wire [51:0]  store_test_result,  // {DQ [31:0], address A12..A0, DQM [3:0], bank [1:0], pass}

    // Frame sync
    output wire [1:0]   fsync,              // pin copies {camera B, camera A}
    output wire [15:0]  sync_count,

    // Camera I2C, PHY MDIO and PHY reset, {B, A}; a release is the pad's
    // tristate control
    output wire [1:0]   scl_release,
    output wire [1:0]   sda_release,
    input  wire [1:0]   scl_in,
    input  wire [1:0]   sda_in,
    output wire [1:0]   mdc,
    output wire [1:0]   mdio_out,
    output wire [1:0]   mdio_release,
    input  wire [1:0]   mdio_in,
    output wire [1:0]   phy_reset_n
);

    // Reset copies
    // The staged reset passes one more stage in the top band, and each part
    // takes its own copy of it, because the bank, the frame sync and the
    // masters spread over the width of the band.
    wire reg_stage;
    wire registers_rst, sync_rst, management_rst;

    reset_pipe #(.STAGES(1)) reg_entry        (.clk(clk_reg), .rst_in(reg_rst_staged), .rst(reg_stage));
    reset_pipe #(.STAGES(1)) registers_reset  (.clk(clk_reg), .rst_in(reg_stage),      .rst(registers_rst));
    reset_pipe #(.STAGES(1)) sync_reset       (.clk(clk_reg), .rst_in(reg_stage),      .rst(sync_rst));
    reset_pipe #(.STAGES(1)) management_reset (.clk(clk_reg), .rst_in(reg_stage),      .rst(management_rst));

    // ------------------------------------------------------------------------
    // Interface test result
    // ------------------------------------------------------------------------
    // The result lives in the sys domain, so its synchronizer takes no reset
    // and a reg reset alone leaves it readable from the first access on.
    wire store_done_sync;

    sync_bit store_done_crossing (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (store_test_done),
        .q   (store_done_sync)
    );

    // ------------------------------------------------------------------------
    // Register bank
    // ------------------------------------------------------------------------
    wire [31:0] sync_period;
    wire [3:0]  locks_sync;
    /* verilator lint_off UNUSEDSIGNAL */
    // I2C_COMMAND bits 30:24 are reserved
    wire [63:0] i2c_command;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  i2c_start;
    wire [31:0] i2c_status;
    wire [1:0]  phy_reset;
    wire [63:0] mdio_command;
    wire [1:0]  mdio_start;
    wire [63:0] mdio_status;

    register_bank registers (
        .clk               (clk_reg),
        .rst               (registers_rst),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .response          (response),
        .response_data     (response_data),
        .response_status   (response_status),
        .soft_reset        (soft_reset),
        .sync_period       (sync_period),
        .threshold         (threshold),
        .fill_min          (fill_min),
        .pll_locks         (locks_sync),
        .link_state        (link_state),
        .camera_steps      (camera_steps),
        .store_steps       (store_steps),
        .store_test_done   (store_done_sync),
        .store_test_result (store_test_result),
        .link_control      (link_control),
        .i2c_command       (i2c_command),
        .i2c_start         (i2c_start),
        .i2c_status        (i2c_status),
        .mac_address       (mac_address),
        .ip_address        (ip_address),
        .dest_mac_address  (dest_mac_address),
        .dest_ip_address   (dest_ip_address),
        .udp_ports         (udp_ports),
        .phy_reset         (phy_reset),
        .mdio_command      (mdio_command),
        .mdio_start        (mdio_start),
        .mdio_status       (mdio_status),
        .network_steps     (network_steps)
    );

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : lock_crossing
            sync_bit lock_stage (
                .clk (clk_reg),
                .rst (registers_rst),
                .d   (pll_locks[index]),
                .q   (locks_sync[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Frame sync
    // ------------------------------------------------------------------------
    wire sync_pulse;

    frame_sync #(.PULSE_CYCLES(SYNC_PULSE_CYCLES)) sync_generator (
        .clk         (clk_reg),
        .rst         (sync_rst),
        .sync_period (sync_period),
        .fsync       (sync_pulse),
        .sync_count  (sync_count)
    );

    // One register in each pin's I/O cell
    // The two registers are kept apart, because synthesis would merge them
    // into one that cannot sit in both I/O cells.
    //
    // Every pin register of this domain is cleared or preset by reg_rst
    // itself, asynchronously, and not by a pipelined copy. A loss of lock in
    // the lower-left PLL stops clk_reg, and a synchronous reset would leave
    // the pins as they stood until the PLL locks again.
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff *) reg fsync_a_pin = 1'b0;
    (* syn_useioff *) reg fsync_b_pin = 1'b0;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always @(posedge clk_reg or posedge reg_rst) begin
        if (reg_rst)
            fsync_a_pin <= 1'b0;
        else
            fsync_a_pin <= sync_pulse;
    end

    (* keep *) always @(posedge clk_reg or posedge reg_rst) begin
        if (reg_rst)
            fsync_b_pin <= 1'b0;
        else
            fsync_b_pin <= sync_pulse;
    end

    assign fsync = {fsync_b_pin, fsync_a_pin};

    // ------------------------------------------------------------------------
    // Management masters
    // ------------------------------------------------------------------------
    wire [1:0]  i2c_busy, i2c_nack, mdio_busy;
    wire [15:0] i2c_data;
    wire [31:0] mdio_data;

    generate
        for (index = 0; index < 2; index = index + 1) begin : management
            i2c_master #(.QUARTER_CYCLES(I2C_QUARTER)) camera_i2c (
                .clk         (clk_reg),
                .rst         (management_rst),
                .pin_rst     (reg_rst),
                .start       (i2c_start[index]),
                .command     (i2c_command[32*index +: 24]),
                .busy        (i2c_busy[index]),
                .nack        (i2c_nack[index]),
                .read_data   (i2c_data[8*index +: 8]),
                .scl_release (scl_release[index]),
                .sda_release (sda_release[index]),
                .scl_in      (scl_in[index]),
                .sda_in      (sda_in[index])
            );

            mdio_master phy_mdio (
                .clk          (clk_reg),
                .rst          (management_rst),
                .pin_rst      (reg_rst),
                .start        (mdio_start[index]),
                .command      (mdio_command[32*index +: 32]),
                .busy         (mdio_busy[index]),
                .read_data    (mdio_data[16*index +: 16]),
                .mdc          (mdc[index]),
                .mdio_out     (mdio_out[index]),
                .mdio_release (mdio_release[index]),
                .mdio_in      (mdio_in[index])
            );

            assign i2c_status[16*index +: 16]  = {i2c_data[8*index +: 8], 6'd0, i2c_nack[index], i2c_busy[index]};
            assign mdio_status[32*index +: 32] = {mdio_data[16*index +: 16], 15'd0, mdio_busy[index]};
        end
    endgenerate

    // PHY resets
    // A sys reset always comes with a reg reset, because the lower-right PLL
    // loses its lock with the lower-left one, so the reg reset alone holds
    // the PHYs. The register sits in the fabric.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] phy_reset_n_pin = 2'b00;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_reg or posedge reg_rst) begin
        if (reg_rst)
            phy_reset_n_pin <= 2'b00;
        else
            phy_reset_n_pin <= ~({2{management_rst}} | phy_reset);
    end

    assign phy_reset_n = phy_reset_n_pin;

endmodule

`default_nettype wire
