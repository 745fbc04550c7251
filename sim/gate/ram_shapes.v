// ============================================================================
// ram_shapes.v : the design's three block RAM shapes
// ============================================================================
`default_nettype none

module ram_shapes (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        write_18,
    input  wire [9:0]  write_address_18,
    input  wire [9:0]  read_address_18,
    input  wire [17:0] write_data_18,
    output reg  [17:0] read_data_18,
    input  wire        write_36,
    input  wire [8:0]  write_address_36,
    input  wire [8:0]  read_address_36,
    input  wire [35:0] write_data_36,
    input  wire        read_reset_36,
    output reg  [35:0] read_data_36,
    input  wire        write_9,
    input  wire [10:0] write_address_9,
    input  wire [10:0] read_address_9,
    input  wire [8:0]  write_data_9,
    output reg  [8:0]  read_data_9
);

    // 1,024 x 18, one clock
    (* no_rw_check *)
    reg [17:0] memory_18 [0:1023];

    always @(posedge clk_a) begin
        if (write_18)
            memory_18[write_address_18] <= write_data_18;
        read_data_18 <= memory_18[read_address_18];
    end

    // 512 x 36, two clocks, reset read register
    reg [35:0] memory_36 [0:511];

    always @(posedge clk_a)
        if (write_36)
            memory_36[write_address_36] <= write_data_36;

    always @(posedge clk_b or posedge read_reset_36)
        if (read_reset_36)
            read_data_36 <= 36'd0;
        else
            read_data_36 <= memory_36[read_address_36];

    // 2,048 x 9, one clock, read before write
    reg [8:0] memory_9 [0:2047];

    always @(posedge clk_b) begin
        if (write_9)
            memory_9[write_address_9] <= write_data_9;
        read_data_9 <= memory_9[read_address_9];
    end

endmodule

`default_nettype wire
