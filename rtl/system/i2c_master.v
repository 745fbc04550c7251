// ============================================================================
// i2c_master.v : single-register I2C master for a camera head
// ============================================================================
`default_nettype none

module i2c_master #(
    // A bit takes four quarters of QUARTER_CYCLES + 1 and the four cycles in
    // which a released SCL is read back, 500 cycles (100 kHz at 50 MHz).
    parameter QUARTER_CYCLES = 123,
    parameter STRETCH_LIMIT  = 50000
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        pin_rst,     // asynchronous, pin registers only
    input  wire        start,
    input  wire [23:0] command,     // [7:1] device, [0] read, [15:8] register, [23:16] write data
    output reg         busy,
    output reg         nack,
    output reg  [7:0]  read_data,
    output wire        scl_release, // open drain: 0 pulls the line low
    output wire        sda_release,
    input  wire        scl_in,
    input  wire        sda_in
);

    localparam [2:0] IDLE    = 3'd0,
                     START   = 3'd1,
                     BYTE    = 3'd2,
                     RESTART = 3'd3,
                     STOP    = 3'd4,
                     CLEAR   = 3'd5;

    localparam DIVIDER_BITS = $clog2(QUARTER_CYCLES + 1);
    localparam STRETCH_BITS = $clog2(STRETCH_LIMIT + 1);

    reg [2:0]              state;
    reg [1:0]              quarter;
    reg [DIVIDER_BITS-1:0] divider;
    reg [3:0]              bit_index;
    reg [1:0]              byte_index;
    reg [8:0]              shift;
    reg                    reading;
    reg                    read_phase;
    reg [23:1]             held;
    reg [STRETCH_BITS-1:0] stretch_count;
    reg                    bus_cleared;
    reg                    clearing;
    reg                    second_half;

    wire tick = divider == 0;

    reg scl_low;
    reg sda_low;

    // Pin registers
    // Each is placed in the pin's own I/O register, so it drives or samples
    // the pad with no fabric routing in between. The release registers feed
    // the pad's tristate control, which is high for a released line, so
    // they hold the inverted drive and no LUT sits before the pad. The
    // output copies lag the state machine by one cycle, which the quarter
    // timing absorbs.
    //
    // pin_rst presets all four, so both lines are released from
    // configuration on and whenever the clock has stopped in a reset. The
    // sample registers take the preset too, because the registers of one
    // I/O cell share its set and reset input.
    /* verilator lint_off PROCASSINIT */
    (* syn_useioff *) reg scl_sample   = 1'b1;
    (* syn_useioff *) reg sda_sample   = 1'b1;
    (* syn_useioff *) reg scl_released = 1'b1;
    (* syn_useioff *) reg sda_released = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            scl_sample   <= 1'b1;
            sda_sample   <= 1'b1;
            scl_released <= 1'b1;
            sda_released <= 1'b1;
        end else begin
            scl_sample   <= scl_in;
            sda_sample   <= sda_in;
            scl_released <= !scl_low;
            sda_released <= !sda_low;
        end
    end

    assign scl_release = scl_released;
    assign sda_release = sda_released;

    // Bus lines are asynchronous to clk
    wire scl_line;
    wire sda_line;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) scl_stage (
        .clk (clk),
        .rst (rst),
        .d   (scl_sample),
        .q   (scl_line)
    );

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sda_stage (
        .clk (clk),
        .rst (rst),
        .d   (sda_sample),
        .q   (sda_line)
    );

    // Byte to send for each position
    function [8:0] byte_word(input [1:0] position, input [23:1] word, input phase);
        case (position)
            2'd0:    byte_word = {word[7:1], phase, 1'b1};
            2'd1:    byte_word = {word[15:8], 1'b1};
            2'd2:    byte_word = {word[23:16], 1'b1};
            default: byte_word = 9'h1FF;
        endcase
    endfunction

    wire read_byte = read_phase && byte_index == 2'd1;

    // Clock stretching: the high quarters wait while a head holds SCL low,
    // for at most STRETCH_LIMIT cycles
    wire stretched    = (quarter >= 2'd2) && !scl_line && !scl_low;
    wire stretch_over = stretched && stretch_count == STRETCH_LIMIT[STRETCH_BITS-1:0];

    // Doubled quarters
    // One quarter is shorter than the Standard-mode START hold, repeated
    // START setup and STOP setup, so the quarters that set them run twice.
    wire start_state  = state == START || state == RESTART;
    wire long_quarter = start_state && quarter[1] || state == STOP && quarter == 2'd2;

    // Bus not freed
    wire stop_failed  = state == STOP && quarter == 2'd3 && !sda_line && bit_index == 4'd9;
    wire start_failed = state == START && quarter == 2'd2 && second_half && !(sda_line && bus_cleared) && clearing;
    wire give_up      = stretch_over || (tick && !stretched && (stop_failed || start_failed));

    always @(posedge clk) begin
        if (rst) begin
            state         <= IDLE;
            quarter       <= 2'd0;
            divider       <= {DIVIDER_BITS{1'b0}};
            stretch_count <= {STRETCH_BITS{1'b0}};
            bus_cleared   <= 1'b0;
            clearing      <= 1'b0;
            second_half   <= 1'b0;
            bit_index     <= 4'd0;
            byte_index    <= 2'd0;
            shift         <= 9'h1FF;
            reading       <= 1'b0;
            read_phase    <= 1'b0;
            held          <= 23'd0;
            busy          <= 1'b0;
            nack          <= 1'b0;
            read_data     <= 8'd0;
            scl_low       <= 1'b0;
            sda_low       <= 1'b0;
        end else if (give_up) begin
            // Stretch timeout or busy bus: release both lines, report a nack
            // and recover before the next START
            state         <= IDLE;
            busy          <= 1'b0;
            nack          <= 1'b1;
            scl_low       <= 1'b0;
            sda_low       <= 1'b0;
            stretch_count <= {STRETCH_BITS{1'b0}};
            bus_cleared   <= 1'b0;
            second_half   <= 1'b0;
        end else if (state == IDLE) begin
            scl_low <= 1'b0;
            sda_low <= 1'b0;
            if (start) begin
                held       <= command[23:1];
                reading    <= command[0];
                read_phase <= 1'b0;
                busy       <= 1'b1;
                nack       <= 1'b0;
                quarter    <= 2'd0;
                divider    <= QUARTER_CYCLES[DIVIDER_BITS-1:0];
                bit_index  <= 4'd0;
                clearing   <= 1'b0;
                state      <= START;
            end
        end else if (!tick || stretched) begin
            if (stretched)
                stretch_count <= stretch_count + 1'b1;
            else
                divider <= divider - 1'b1;
        end else if (long_quarter && !second_half) begin
            divider       <= QUARTER_CYCLES[DIVIDER_BITS-1:0];
            second_half   <= 1'b1;
            stretch_count <= {STRETCH_BITS{1'b0}};
        end else begin
            divider       <= QUARTER_CYCLES[DIVIDER_BITS-1:0];
            quarter       <= quarter + 1'b1;
            second_half   <= 1'b0;
            stretch_count <= {STRETCH_BITS{1'b0}};

            case (state)
                // Recovery entry
                CLEAR: begin
                    scl_low <= 1'b1;
                    state   <= STOP;
                end

                // SDA falls while SCL is high, then SCL falls
                START, RESTART: begin
                    case (quarter)
                        2'd0: begin sda_low <= 1'b0; scl_low <= (state == RESTART); end
                        2'd1: scl_low <= 1'b0;
                        2'd2: begin
                            // SDA low here means that a head is still in a
                            // transfer and would take the bytes as its data.
                            // A START recovers the bus first, and a repeated
                            // START ends the read with a nack.
                            if (sda_line && bus_cleared) begin
                                sda_low <= 1'b1;
                            end else begin
                                if (state == RESTART)
                                    nack <= 1'b1;
                                else
                                    clearing <= 1'b1;
                                state <= CLEAR;
                            end
                        end
                        2'd3: begin
                            scl_low    <= 1'b1;
                            clearing   <= 1'b0;
                            state      <= BYTE;
                            bit_index  <= 4'd0;
                            byte_index <= 2'd0;
                            shift      <= byte_word(2'd0, held, read_phase);
                        end
                    endcase
                end

                // Nine bits: eight out or in, then acknowledge
                BYTE: begin
                    case (quarter)
                        2'd0: sda_low <= !shift[8];
                        2'd1: scl_low <= 1'b0;
                        2'd2: begin
                            shift <= {shift[7:0], sda_line};
                            if (bit_index == 4'd8 && sda_line && !read_byte)
                                nack <= 1'b1;
                        end
                        2'd3: begin
                            scl_low <= 1'b1;
                            if (bit_index != 4'd8) begin
                                bit_index <= bit_index + 1'b1;
                            end else begin
                                bit_index <= 4'd0;
                                if (read_byte) begin
                                    read_data <= shift[8:1];
                                    state     <= STOP;
                                end else if (nack) begin
                                    state <= STOP;
                                end else if (read_phase) begin
                                    // Read byte with SDA released, ending in a NACK
                                    byte_index <= 2'd1;
                                    shift      <= 9'h1FF;
                                end else if (byte_index == 2'd1 && reading) begin
                                    read_phase <= 1'b1;
                                    state      <= RESTART;
                                end else if (byte_index == 2'd2) begin
                                    state <= STOP;
                                end else begin
                                    byte_index <= byte_index + 1'b1;
                                    shift      <= byte_word(byte_index + 1'b1, held, read_phase);
                                end
                            end
                        end
                    endcase
                end

                // SDA rises while SCL is high
                // SDA seen high before SCL falls proves the STOP. Otherwise a
                // head held SDA for an acknowledge or a read bit, the attempt
                // was one more clock for it, and the next attempt follows.
                // Ten attempts cover a head that has just taken a read address,
                // which holds SDA for its acknowledge and a byte of zeros.
                STOP: begin
                    case (quarter)
                        2'd0: sda_low <= 1'b1;
                        2'd1: scl_low <= 1'b0;
                        2'd2: sda_low <= 1'b0;
                        2'd3: begin
                            if (sda_line) begin
                                bus_cleared <= 1'b1;
                                if (clearing) begin
                                    state <= START;
                                end else begin
                                    state <= IDLE;
                                    busy  <= 1'b0;
                                end
                            end else begin
                                scl_low   <= 1'b1;
                                bit_index <= bit_index + 1'b1;
                            end
                        end
                    endcase
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
