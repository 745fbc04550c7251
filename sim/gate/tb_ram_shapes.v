// ============================================================================
// tb_ram_shapes.v : DP16KD stand-in against RTL memories
// ============================================================================
`timescale 1ps/1fs

module tb_ram_shapes;

    reg clk_a = 1'b0;
    reg clk_b = 1'b0;

    always #5000 clk_a = !clk_a;
    always #7300 clk_b = !clk_b;

    reg         write_18, write_36, write_9, read_reset_36;
    reg  [9:0]  write_address_18, read_address_18;
    reg  [17:0] write_data_18;
    reg  [8:0]  write_address_36, read_address_36;
    reg  [35:0] write_data_36;
    reg  [10:0] write_address_9, read_address_9;
    reg  [8:0]  write_data_9;
    wire [17:0] rtl_18, netlist_18;
    wire [35:0] rtl_36, netlist_36;
    wire [8:0]  rtl_9, netlist_9;

    ram_shapes rtl (
        clk_a, clk_b,
        write_18, write_address_18, read_address_18, write_data_18, rtl_18,
        write_36, write_address_36, read_address_36, write_data_36, read_reset_36, rtl_36,
        write_9, write_address_9, read_address_9, write_data_9, rtl_9
    );

    ram_shapes_netlist netlist (
        clk_a, clk_b,
        write_18, write_address_18, read_address_18, write_data_18, netlist_18,
        write_36, write_address_36, read_address_36, write_data_36, read_reset_36, netlist_36,
        write_9, write_address_9, read_address_9, write_data_9, netlist_9
    );

    // Random traffic on few addresses, so that reads often hit written words
    integer cycle;
    integer compared;
    integer errors;

    initial begin
        compared      = 0;
        errors        = 0;
        write_18      = 1'b0;
        write_36      = 1'b0;
        write_9       = 1'b0;
        read_reset_36 = 1'b1;
        #20000;
        for (cycle = 0; cycle < 100000; cycle = cycle + 1) begin
            @(negedge clk_a);
            write_18         = $random;
            write_address_18 = {$random} % 24 + (cycle[4] ? 10'd1000 : 10'd0);
            read_address_18  = {$random} % 24 + (cycle[4] ? 10'd1000 : 10'd0);
            write_data_18    = $random;
            write_36         = $random;
            write_address_36 = {$random} % 24 + (cycle[5] ? 9'd488 : 9'd0);
            read_address_36  = {$random} % 24 + (cycle[5] ? 9'd488 : 9'd0);
            write_data_36    = {$random, $random};
            write_9          = $random;
            write_address_9  = {$random} % 24 + (cycle[6] ? 11'd2024 : 11'd0);
            read_address_9   = {$random} % 24 + (cycle[6] ? 11'd2024 : 11'd0);
            write_data_9     = $random;
            read_reset_36    = cycle % 5000 == 4999;

            // reads of the word written in the same cycle are left out, as
            // the design's no_rw_check memory asks
            if (read_address_18 == write_address_18)
                read_address_18 = read_address_18 + 10'd1;

            if (cycle > 4) begin
                compared = compared + 1;
                if (rtl_18 !== netlist_18 || rtl_36 !== netlist_36 || rtl_9 !== netlist_9) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("differ at cycle %0d: 18 %h %h, 36 %h %h, 9 %h %h", cycle,
                                 rtl_18, netlist_18, rtl_36, netlist_36, rtl_9, netlist_9);
                end
            end
        end
        $display("%0d passed, %0d failed", compared - errors, errors);
        $finish;
    end

endmodule
