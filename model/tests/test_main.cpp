// ============================================================================
// test_main.cpp : runs every registered model unit test
// ============================================================================
#include <cstdio>
#include <exception>

#include "test_runner.h"

namespace unit {

namespace {
int current_failures = 0;
}

std::vector<TestCase>& registry()
{
    static std::vector<TestCase> tests;
    return tests;
}

void record_failure(const char* file, int line, const std::string& message)
{
    ++current_failures;
    std::printf("    %s:%d: %s\n", file, line, message.c_str());
}

}  // namespace unit

int main()
{
    int passed = 0;
    int failed = 0;

    for (const unit::TestCase& test : unit::registry()) {
        unit::current_failures = 0;
        std::printf("RUN  %s\n", test.name);
        try {
            test.body();
        } catch (const std::exception& error) {
            unit::record_failure(__FILE__, __LINE__, std::string("exception: ") + error.what());
        } catch (...) {
            unit::record_failure(__FILE__, __LINE__, "unknown exception");
        }

        if (unit::current_failures == 0) {
            ++passed;
            std::printf("PASS %s\n", test.name);
        } else {
            ++failed;
            std::printf("FAIL %s (%d checks)\n", test.name, unit::current_failures);
        }
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
