// ============================================================================
// crc32_byte.v : Ethernet CRC-32 update for one byte
// ============================================================================
`default_nettype none

module crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    integer bit_index;

    // Reflected polynomial 0xEDB88320, least significant bit first
    always @(*) begin
        crc_out = crc_in;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
    end

endmodule

`default_nettype wire
