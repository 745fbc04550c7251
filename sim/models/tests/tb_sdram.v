// ============================================================================
// tb_sdram.v : scripted commands against the SDRAM model
// ============================================================================
`timescale 1ps/1fs
`ifndef SDRAM_T_RC
`define SDRAM_T_RC 8
`endif
`ifndef SDRAM_T_RETURN
`define SDRAM_T_RETURN 4550.0
`endif

module tb_sdram;

    localparam real PERIOD = 8000.0;

    reg         clk;
    reg         cke;
    reg  [3:0]  command;          // {cs_n, ras_n, cas_n, we_n}
    reg  [1:0]  ba;
    reg  [12:0] a;
    reg  [3:0]  dqm;
    reg  [31:0] dq_out;
    reg         dq_oe;
    wire [31:0] dq;

    assign dq = dq_oe ? dq_out : 32'bz;

    sdram_model #(
        .INIT_WAIT_CYCLES (100),
        .INIT_REFRESHES   (8),
        .ROWS_STORED      (16),
        .T_RC             (`SDRAM_T_RC),
        .T_RETURN         (`SDRAM_T_RETURN)
    ) sdram (
        .clk   (clk),
        .cke   (cke),
        .cs_n  (command[3]),
        .ras_n (command[2]),
        .cas_n (command[1]),
        .we_n  (command[0]),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    (dq)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    localparam [3:0] NOP = 4'b0111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100,
                     PRECHARGE = 4'b0010, REFRESH = 4'b0001, MODE = 4'b0000;

    // Commands change at the falling edge, half a period before the model samples
    task issue;
        input [3:0]  kind;
        input [1:0]  bank;
        input [12:0] address;
        begin
            @(negedge clk);
            command = kind;
            ba      = bank;
            a       = address;
        end
    endtask

    task idle;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                issue(NOP, 2'd0, 13'd0);
        end
    endtask

    // The design samples read data on clk_sys, which leads the SDRAM clock by
    // SDRAM_CLOCK_SHIFT 17 (3.4 ns), so 4.6 ns after each edge from CL 3 on.
    // T_RETURN leaves each beat on the net for 2.65 ns either side of that.
    localparam real SAMPLE = 4600.0;
    localparam real SIDE   = 2650.0;

    reg [8*16-1:0] violation;
    integer        errors;
    integer        beat;
    reg [31:0]     expected;

    task probe;
        input       in_window;
        input real  offset;
        begin
            if ((dq === expected) !== in_window) begin
                errors = errors + 1;
                $display("FAIL read beat %0d at %0.2f ns after its edge: %h, %0s the window", beat,
                         offset / 1000.0, dq, in_window ? "inside" : "outside");
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("violation=%s", violation))
            violation = "none";
        errors  = 0;
        cke     = 1'b1;
        command = NOP;
        ba      = 2'd0;
        a       = 13'd0;
        dqm     = 4'hF;
        dq_out  = 32'd0;
        dq_oe   = 1'b0;

        // Initialization
        if (violation == "init")
            issue(ACTIVE, 2'd0, 13'd1);
        idle(110);
        issue(PRECHARGE, 2'd0, 13'h0400);
        idle(3);
        for (beat = 0; beat < 8; beat = beat + 1) begin
            issue(REFRESH, 2'd0, 13'd0);
            idle(9);
        end
        issue(MODE, 2'd0, 13'h033);
        idle(2);

        // Write a burst of eight to bank 1, row 5, byte 0 of beat 2 masked
        if (violation == "noactive") begin
            issue(READ, 2'd1, 13'd8);
        end
        issue(ACTIVE, 2'd1, 13'd5);
        if (violation == "trcd")
            idle(1);
        else
            idle(2);
        issue(WRITE, 2'd1, 13'd8);
        for (beat = 0; beat < 8; beat = beat + 1) begin
            if (beat > 0)
                issue(NOP, 2'd0, 13'd0);
            dq_oe  = 1'b1;
            dq_out = 32'h1000_0000 * beat + 32'h0102_0304;
            dqm    = (beat == 2) ? 4'b0001 : 4'b0000;
        end
        if (violation == "twr") begin
            issue(PRECHARGE, 2'd1, 13'd0);
            dq_oe = 1'b0;
            dqm   = 4'h0;
            idle(3);
            issue(ACTIVE, 2'd1, 13'd5);
            idle(2);
        end
        issue(NOP, 2'd0, 13'd0);
        dq_oe = 1'b0;
        dqm   = 4'h0;
        idle(1);

        // Read it back, each beat inside its window and not beyond it
        issue(READ, 2'd1, 13'd8);
        issue(NOP, 2'd0, 13'd0);
        if (violation == "contention") begin
            idle(1);
            dq_oe  = 1'b1;
            dq_out = 32'hFFFF_FFFF;
        end
        @(posedge clk);
        @(posedge clk);
        for (beat = 0; beat < 8; beat = beat + 1) begin
            @(posedge clk);
            expected = 32'h1000_0000 * beat + 32'h0102_0304 - ((beat == 2) ? 32'h04 : 32'h0);
            #(SAMPLE - SIDE - 50.0) probe(1'b0, SAMPLE - SIDE - 50.0);
            #(100.0)                probe(1'b1, SAMPLE - SIDE + 50.0);
            #(SIDE - 50.0)          probe(1'b1, SAMPLE);
            #(SIDE - 50.0)          probe(1'b1, SAMPLE + SIDE - 50.0);
            #(100.0)                probe(1'b0, SAMPLE + SIDE + 50.0);
        end
        idle(1);

        // Row cycle rules
        if (violation == "tras") begin
            issue(ACTIVE, 2'd2, 13'd1);
            idle(2);
            issue(PRECHARGE, 2'd2, 13'd0);
        end
        if (violation == "trc") begin
            issue(ACTIVE, 2'd2, 13'd1);
            idle(5);
            issue(PRECHARGE, 2'd2, 13'd0);
            idle(2);
            issue(ACTIVE, 2'd2, 13'd1);
            idle(5);
            issue(PRECHARGE, 2'd2, 13'd0);
            idle(2);
        end
        issue(PRECHARGE, 2'd1, 13'd0);
        if (violation == "trp")
            issue(ACTIVE, 2'd1, 13'd6);
        idle(3);
        issue(REFRESH, 2'd0, 13'd0);
        if (violation == "trfc") begin
            idle(4);
            issue(ACTIVE, 2'd0, 13'd1);
            idle(5);
            issue(PRECHARGE, 2'd0, 13'd0);
        end
        idle(9);

        // Refresh kept up for 30 intervals, or not at all
        for (beat = 0; beat < 30; beat = beat + 1) begin
            idle(960);
            if (violation != "refresh") begin
                issue(REFRESH, 2'd0, 13'd0);
                idle(9);
            end
        end

        if (errors == 0 && sdram.errors == 0)
            $display("PASS sdram %0s: %0d commands, %0d refreshes", violation, sdram.commands, sdram.refreshes);
        else
            $display("FAIL sdram %0s: %0d read errors", violation, errors);
        $finish;
    end

endmodule
