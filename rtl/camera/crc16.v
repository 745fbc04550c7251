// ============================================================================
// crc16.v : CRC-16/CCITT-FALSE step over one 16-bit word
// ============================================================================
`default_nettype none

module crc16 (
    input  wire [15:0] crc_in,
    input  wire [15:0] data,
    output reg  [15:0] crc_out
);

    // Polynomial 0x1021, data MSB first
    integer bit_index;
    reg     feedback;

    always @(*) begin
        crc_out = crc_in;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = crc_out[15] ^ data[bit_index];
            crc_out  = {crc_out[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
    end

endmodule

`default_nettype wire
