// ============================================================================
// checker_out_fifo.v : small output FIFO with registered head
// ============================================================================
`default_nettype none

module checker_out_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 5
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]    memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0] wr_pointer;
    reg [DEPTH_LOG2:0] rd_pointer;

    wire memory_empty = wr_pointer == rd_pointer;
    wire load_head    = !memory_empty && (!out_valid || out_ready);

    always @(posedge clk) begin
        if (wr_en)
            memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge clk) begin
        if (load_head)
            out_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];
    end

    always @(posedge clk) begin
        if (rst) begin
            wr_pointer <= {(DEPTH_LOG2+1){1'b0}};
            rd_pointer <= {(DEPTH_LOG2+1){1'b0}};
            out_valid  <= 1'b0;
        end else begin
            if (wr_en)
                wr_pointer <= wr_pointer + 1'b1;
            if (load_head) begin
                rd_pointer <= rd_pointer + 1'b1;
                out_valid  <= 1'b1;
            end else if (out_ready) begin
                out_valid  <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
