// ============================================================================
// crc32_byte.v : Ethernet CRC-32 update for one byte
// ============================================================================
`default_nettype none

module crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // Reflected polynomial 0xEDB88320, least significant bit first
    function [31:0] serial(input [31:0] crc, input [7:0] byte_in);
        integer bit_index;
        begin
            serial = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                serial = (serial >> 1) ^ ((serial[0] ^ byte_in[bit_index]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // Each result bit is the parity of the inputs that the serial form maps
    // onto it. Written out this way the parity trees are balanced, where the
    // eight serial steps leave a chain twice as deep.
    genvar result_bit;
    genvar input_bit;
    generate
        for (result_bit = 0; result_bit < 32; result_bit = result_bit + 1) begin : result
            wire [39:0] taps;
            for (input_bit = 0; input_bit < 40; input_bit = input_bit + 1) begin : tap
                localparam [39:0] UNIT  = 40'd1 << input_bit;
                localparam [31:0] IMAGE = serial(UNIT[31:0], UNIT[39:32]);
                assign taps[input_bit] = IMAGE[result_bit];
            end
            assign crc_out[result_bit] = ^({data, crc_in} & taps);
        end
    endgenerate

endmodule

`default_nettype wire
