// ============================================================================
// mdio_master.v : clause 22 MDIO master for one PHY
// ============================================================================
`default_nettype none

module mdio_master #(
    parameter HALF_CYCLES = 25
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 15:11 of the command register are reserved
    input  wire [31:0] command,     // [4:0] phy, [9:5] register, [10] read, [31:16] write data
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         busy,
    output reg  [15:0] read_data,
    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    reg [63:0] frame;
    wire       mdio_line;

    // MDIO is asynchronous to clk; the PHY drives it half an MDC period
    // ahead of the sampling edge, far more than the two-cycle delay
    sync_bit #(.STAGES(2)) mdio_stage (
        .clk (clk),
        .rst (rst),
        .d   (mdio_in),
        .q   (mdio_line)
    );
    reg [6:0]  bit_count;
    reg [7:0]  divider;
    reg        reading;

    // Frame bits are changed with the falling MDC edge and sampled by the
    // PHY on the rising edge; read data is sampled here on the rising edge.
    // The first bit is driven at the start, so a frame takes 64 MDC periods.
    always @(posedge clk) begin
        if (rst) begin
            frame     <= 64'd0;
            bit_count <= 7'd0;
            divider   <= 8'd0;
            reading   <= 1'b0;
            busy      <= 1'b0;
            read_data <= 16'd0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
        end else if (!busy) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                frame     <= {31'h7FFF_FFFF, 2'b01, command[10] ? 2'b10 : 2'b01,
                              command[4:0], command[9:5], 2'b10, command[31:16], 1'b0};
                reading   <= command[10];
                bit_count <= 7'd1;
                divider   <= HALF_CYCLES[7:0] - 1'b1;
                busy      <= 1'b1;
                mdio_oe   <= 1'b1;
                mdio_out  <= 1'b1;
            end
        end else if (divider != 0) begin
            divider <= divider - 1'b1;
        end else begin
            divider <= HALF_CYCLES[7:0] - 1'b1;
            mdc     <= ~mdc;

            if (!mdc) begin
                // Rising edge
                if (reading && bit_count >= 7'd48)
                    read_data <= {read_data[14:0], mdio_line};
            end else begin
                // Falling edge
                if (bit_count == 7'd64) begin
                    busy    <= 1'b0;
                    mdio_oe <= 1'b0;
                end else begin
                    mdio_out  <= frame[63];
                    mdio_oe   <= !(reading && bit_count >= 7'd46);
                    frame     <= {frame[62:0], 1'b0};
                    bit_count <= bit_count + 1'b1;
                end
            end
        end
    end

endmodule

`default_nettype wire
