// ============================================================================
// mdio_master.v : clause 22 MDIO master for one PHY
// ============================================================================
`default_nettype none

module mdio_master #(
    parameter HALF_CYCLES = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        pin_rst,     // asynchronous, pin registers only
    input  wire        start,
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits 15:11 of the command register are reserved
    input  wire [31:0] command,     // [4:0] phy, [9:5] register, [10] read, [31:16] write data
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         busy,
    output reg  [15:0] read_data,
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_release,    // pad tristate control, 1 releases the line
    input  wire        mdio_in
);

    reg [63:0] frame;
    reg        clock_level;
    reg        data_out;
    reg        data_oe;
    wire       mdio_line;

    // Pin registers in the pins' own I/O registers
    // The release register feeds the pad's tristate control directly, so it
    // holds the inverted enable. pin_rst clears MDC and presets the others,
    // which share the set and reset input of the MDIO pin's I/O cell, so the
    // line is released even while the clock is stopped.
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff *) reg mdc_drive     = 1'b0;
    (* syn_useioff *) reg mdio_drive    = 1'b1;
    (* syn_useioff *) reg mdio_released = 1'b1;
    (* syn_useioff *) reg mdio_sample   = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst)
            mdc_drive <= 1'b0;
        else
            mdc_drive <= clock_level;
    end

    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            mdio_drive    <= 1'b1;
            mdio_released <= 1'b1;
            mdio_sample   <= 1'b1;
        end else begin
            mdio_drive    <= data_out;
            mdio_released <= !data_oe;
            mdio_sample   <= mdio_in;
        end
    end

    assign mdc          = mdc_drive;
    assign mdio_out     = mdio_drive;
    assign mdio_release = mdio_released;

    // The PHY may drive read data up to 300 ns after the rising MDC edge at
    // the pin. With 12 cycles a half period, the sample taken three cycles
    // after the pad still lands 100 ns after that limit.
    sync_bit #(.STAGES(2)) mdio_stage (
        .clk (clk),
        .rst (rst),
        .d   (mdio_sample),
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
            read_data   <= 16'd0;
            clock_level <= 1'b0;
            data_out    <= 1'b1;
            data_oe     <= 1'b0;
        end else if (!busy) begin
            clock_level <= 1'b0;
            data_oe     <= 1'b0;
            if (start) begin
                frame     <= {31'h7FFF_FFFF, 2'b01, command[10] ? 2'b10 : 2'b01,
                              command[4:0], command[9:5], 2'b10, command[31:16], 1'b0};
                reading   <= command[10];
                bit_count <= 7'd1;
                divider   <= HALF_CYCLES[7:0] - 1'b1;
                busy      <= 1'b1;
                data_oe   <= 1'b1;
                data_out  <= 1'b1;
            end
        end else if (divider != 0) begin
            divider <= divider - 1'b1;
        end else begin
            divider     <= HALF_CYCLES[7:0] - 1'b1;
            clock_level <= ~clock_level;

            if (!clock_level) begin
                // Rising edge
                if (reading && bit_count >= 7'd48)
                    read_data <= {read_data[14:0], mdio_line};
            end else begin
                // Falling edge
                if (bit_count == 7'd64) begin
                    busy    <= 1'b0;
                    data_oe <= 1'b0;
                end else begin
                    data_out  <= frame[63];
                    data_oe   <= !(reading && bit_count >= 7'd46);
                    frame     <= {frame[62:0], 1'b0};
                    bit_count <= bit_count + 1'b1;
                end
            end
        end
    end

endmodule

`default_nettype wire
