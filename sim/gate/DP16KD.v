// ============================================================================
// DP16KD.v : behavioural EBR as synth_ecp5 instantiates it
// ============================================================================
`timescale 1ps/1fs

// Covers the shapes that the yosys block RAM mapping writes: both ports 9 or
// 18 bits wide, or 36 bits written on port A and read on port B, no output
// register and chip selects unused. The 9- and 18-bit shapes may also have
// the output register (OUTREG), as async_fifo instantiates it. Any other
// setting is reported and ends the run, because the installed ECP5 library
// has no DP16KD behaviour.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0,
    parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0,
    parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0,
    parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0,
    parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0,
    parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0,
    parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0,
    parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0,
    parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0,
    parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0,
    parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0,
    parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0,
    parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0,
    parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0,
    parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0,
    parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0,
    parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0,
    parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0,
    parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0,
    parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0,
    parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0,
    parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0,
    parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0,
    parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0,
    parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0,
    parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0,
    parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0,
    parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0,
    parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0,
    parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0,
    parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0,
    parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0,
    parameter [319:0] INITVAL_3F = 320'd0,
    parameter INIT_DATA           = "STATIC"
) (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    // Pins as vectors
    wire [17:0] data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_a    = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire        clock_b    = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire        selected_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        selected_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire        wide       = DATA_WIDTH_A == 36;
    reg  [35:0] data_out_a;
    reg  [35:0] data_out_b;
    reg  [35:0] register_a;
    reg  [35:0] register_b;
    wire [35:0] port_a     = (REGMODE_A == "OUTREG") ? register_a : data_out_a;
    wire [35:0] port_b     = (REGMODE_B == "OUTREG") ? register_b : data_out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0}
        = wide ? data_out_b[17:0] : port_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0}
        = wide ? data_out_b[35:18] : port_b[17:0];

    // Storage in 9-bit bytes, loaded as 1,024 words of 18 bits
    localparam [20479:0] INIT = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [8:0] bytes [0:2047];
    integer   index;

    initial begin
        for (index = 0; index < 1024; index = index + 1) begin
            bytes[2 * index]     = INIT[20 * index +: 9];
            bytes[2 * index + 1] = INIT[20 * index + 9 +: 9];
        end
        data_out_a = 36'd0;
        data_out_b = 36'd0;
        register_a = 36'd0;
        register_b = 36'd0;
        if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)
              || (DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18)))
            || !(REGMODE_A == "NOREG" || (REGMODE_A == "OUTREG" && !wide))
            || !(REGMODE_B == "NOREG" || (REGMODE_B == "OUTREG" && !wide))
            || CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
            $display("MODEL ERROR: %m DP16KD widths %0d and %0d, %0s %0s, %0s %0s are not modelled",
                     DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, CSDECODE_A, CSDECODE_B);
            $finish;
        end
    end

    // Byte of an address and a lane, and the word at an address
    function [10:0] byte_index(input [13:0] address, input [1:0] lane);
        case (DATA_WIDTH_A)
            9:       byte_index = address[13:3];
            18:      byte_index = {address[13:4], lane[0]};
            default: byte_index = {address[13:5], lane};
        endcase
    endfunction

    function [35:0] word_at(input [13:0] address);
        word_at = {bytes[byte_index(address, 2'd3)], bytes[byte_index(address, 2'd2)],
                   bytes[byte_index(address, 2'd1)], bytes[byte_index(address, 2'd0)]};
        if (DATA_WIDTH_A == 9)
            word_at[35:9] = 27'd0;
        else if (DATA_WIDTH_A == 18)
            word_at[35:18] = 18'd0;
    endfunction

    // Writes
    // Byte enables sit on the low address pins in the 18- and 36-bit shapes.
    // A synchronous read reset blocks the write of its port, as the yosys
    // mapping assumes. Port B never writes in the 36-bit shape.
    wire [3:0]  enable_a = (DATA_WIDTH_A == 9) ? 4'b0001 : wide ? address_a[3:0] : {2'b00, address_a[1:0]};
    wire [3:0]  enable_b = (DATA_WIDTH_B == 9) ? 4'b0001 : {2'b00, address_b[1:0]};
    wire [35:0] write_a  = {data_in_b, data_in_a};
    wire [35:0] write_b  = {18'd0, data_in_b};
    wire        blocked_a = RESETMODE == "SYNC" && RSTA;
    wire        blocked_b = RESETMODE == "SYNC" && RSTB;
    integer     lane_a;
    integer     lane_b;

    always @(posedge clock_a)
        if (CEA && selected_a && WEA && !blocked_a)
            for (lane_a = 0; lane_a < 4; lane_a = lane_a + 1)
                if (enable_a[lane_a])
                    bytes[byte_index(address_a, lane_a[1:0])] <= write_a[9 * lane_a +: 9];

    always @(posedge clock_b)
        if (CEB && selected_b && WEB && !blocked_b && !wide)
            for (lane_b = 0; lane_b < 4; lane_b = lane_b + 1)
                if (enable_b[lane_b])
                    bytes[byte_index(address_b, lane_b[1:0])] <= write_b[9 * lane_b +: 9];

    // Reads
    // The writes above are nonblocking, so a read in a write cycle sees the
    // old word, which is READBEFOREWRITE. NORMAL keeps the output, and
    // WRITETHROUGH shows the written word.
    wire [35:0] next_a = (WEA && WRITEMODE_A == "NORMAL")       ? data_out_a
                       : (WEA && WRITEMODE_A == "WRITETHROUGH") ? write_a
                       : word_at(address_a);
    wire [35:0] next_b = (WEB && !wide && WRITEMODE_B == "NORMAL")       ? data_out_b
                       : (WEB && !wide && WRITEMODE_B == "WRITETHROUGH") ? write_b
                       : word_at(address_b);

    // The output register takes the array output on OCE and is cleared with
    // it by RST. A reset in ASYNC mode also acts between clock edges.
    wire event_a = RESETMODE == "ASYNC" && RSTA;
    wire event_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clock_a or posedge event_a)
        if (RSTA) begin
            data_out_a <= 36'd0;
            register_a <= 36'd0;
        end else begin
            if (CEA && selected_a)
                data_out_a <= next_a;
            if (OCEA)
                register_a <= data_out_a;
        end

    always @(posedge clock_b or posedge event_b)
        if (RSTB) begin
            data_out_b <= 36'd0;
            register_b <= 36'd0;
        end else begin
            if (CEB && selected_b)
                data_out_b <= next_b;
            if (OCEB)
                register_b <= data_out_b;
        end

endmodule
