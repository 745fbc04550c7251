// ============================================================================
// tb_check.vh : pass and fail bookkeeping for unit testbenches
// ============================================================================
// Included inside a testbench module. A test is a named group of checks; it
// passes when none of its checks fails.

integer tests_passed = 0;
integer tests_failed = 0;
integer test_errors  = 0;
integer test_checks  = 0;
string  test_name    = "";

task automatic test_begin(input string name);
    begin
        test_name   = name;
        test_errors = 0;
        test_checks = 0;
        $display("RUN  %s", name);
    end
endtask

task automatic check(input bit condition, input string message);
    begin
        test_checks = test_checks + 1;
        if (!condition) begin
            test_errors = test_errors + 1;
            if (test_errors <= 12)
                $display("  FAIL %s at %0t: %s", test_name, $time, message);
        end
    end
endtask

task automatic test_end;
    begin
        if (test_checks == 0) begin
            $display("  FAIL %s: no check ran", test_name);
            test_errors = 1;
        end
        if (test_errors == 0) begin
            tests_passed = tests_passed + 1;
            $display("PASS %s (%0d checks)", test_name, test_checks);
        end else begin
            tests_failed = tests_failed + 1;
            $display("FAIL %s (%0d of %0d checks)", test_name, test_errors, test_checks);
        end
    end
endtask

task automatic report;
    begin
        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        if (tests_failed != 0 || tests_passed == 0)
            $fatal(1, "unit test failures");
        $finish;
    end
endtask
