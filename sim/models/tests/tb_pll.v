// ============================================================================
// tb_pll.v : PLL model frequencies, phases, lock and free run
// ============================================================================
`timescale 1ps/1fs

module tb_pll;

    // +bad feeds 26 MHz where 25 MHz is expected
    real input_half;
    reg  clock_in;
    reg  input_on;

    initial begin
        input_half = $test$plusargs("bad") ? 19230.77 : 20000.0;
        clock_in   = 1'b0;
        input_on   = 1'b1;
        forever begin
            #(input_half);
            if (input_on)
                clock_in = !clock_in;
        end
    end

    wire clock_op, clock_os, clock_os2, clock_os3, lock;

    // Board PLL settings: 125 MHz, 125 MHz 4 ns later, 125 MHz 2 ns later, 25 MHz
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (4),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (5),
        .CLKOS_CPHASE  (6),
        .CLKOS_FPHASE  (4),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (5),
        .CLKOS2_CPHASE (5),
        .CLKOS2_FPHASE (2),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOS3_DIV    (25),
        .CLKOS3_CPHASE (24)
    ) pll (
        .CLKI (clock_in), .CLKFB (clock_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
        .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
        .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
        .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (clock_op), .CLKOS (clock_os),
        .CLKOS2 (clock_os2), .CLKOS3 (clock_os3), .LOCK (lock), .INTLOCK (),
        .REFCLK (), .CLKINTFB ()
    );

    // Edge times
    real op_rise, op_period, os_rise, os2_rise, os3_rise, os3_period;

    always @(posedge clock_op) begin
        op_period = $realtime - op_rise;
        op_rise   = $realtime;
    end
    always @(posedge clock_os)  os_rise  = $realtime;
    always @(posedge clock_os2) os2_rise = $realtime;
    always @(posedge clock_os3) begin
        os3_period = $realtime - os3_rise;
        os3_rise   = $realtime;
    end

    integer failures;

    task expect_near;
        input real value;
        input real wanted;
        input real tolerance;
        input [8*32-1:0] name;
        begin
            if (value < wanted - tolerance || value > wanted + tolerance) begin
                failures = failures + 1;
                $display("FAIL pll %0s: %f ps, expected %f", name, value, wanted);
            end
        end
    endtask

    initial begin
        failures = 0;
        op_rise  = 0.0;
        os3_rise = 0.0;

        // Locked
        #(10.0e6);
        if (!lock) begin
            failures = failures + 1;
            $display("FAIL pll: no lock after 10 us");
        end
        @(posedge clock_op);
        #(1.0);
        expect_near(op_period, 8000.0, 2.0, "CLKOP period");
        @(posedge clock_os);
        #(1.0);
        expect_near(os_rise - op_rise, 4000.0, 2.0, "CLKOS delay");
        @(posedge clock_os2);
        #(1.0);
        expect_near(os2_rise - op_rise, 2000.0, 2.0, "CLKOS2 delay");
        @(posedge clock_os3);
        @(posedge clock_os3);
        #(1.0);
        expect_near(os3_period, 40000.0, 5.0, "CLKOS3 period");

        // Input stops: free run 20 % slow, LOCK low
        input_on = 1'b0;
        #(2.0e6);
        if (lock) begin
            failures = failures + 1;
            $display("FAIL pll: LOCK stays high without input");
        end
        @(posedge clock_op);
        @(posedge clock_op);
        #(1.0);
        expect_near(op_period, 9600.0, 10.0, "free-running CLKOP period");

        // Input back: lock again
        input_on = 1'b1;
        #(10.0e6);
        if (!lock) begin
            failures = failures + 1;
            $display("FAIL pll: no lock after the input returned");
        end
        @(posedge clock_op);
        @(posedge clock_op);
        #(1.0);
        expect_near(op_period, 8000.0, 2.0, "CLKOP period after relock");

        if (failures == 0)
            $display("PASS pll");
        $finish;
    end

endmodule
