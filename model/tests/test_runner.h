// ============================================================================
// test_runner.h : minimal unit test registry and checks
// ============================================================================
#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace unit {

struct TestCase {
    const char* name;
    std::function<void()> body;
};

std::vector<TestCase>& registry();
void record_failure(const char* file, int line, const std::string& message);

struct Registrar {
    Registrar(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

inline std::string show(long long value)
{
    char text[64];
    std::snprintf(text, sizeof text, "%lld (0x%llX)", value, static_cast<unsigned long long>(value));
    return text;
}

template <typename A, typename B>
void check_equal(const A& actual, const B& expected, const char* text, const char* file, int line)
{
    if (actual == expected)
        return;
    record_failure(file, line, std::string(text) + ": expected " +
                                   show(static_cast<long long>(expected)) + ", actual " +
                                   show(static_cast<long long>(actual)));
}

}  // namespace unit

#define UNIT_JOIN2(a, b) a##b
#define UNIT_JOIN(a, b) UNIT_JOIN2(a, b)

#define TEST(name)                                                                  \
    static void name();                                                             \
    static unit::Registrar UNIT_JOIN(registrar_, name)(#name, name);                \
    static void name()

#define CHECK(condition)                                                            \
    do {                                                                            \
        if (!(condition))                                                           \
            unit::record_failure(__FILE__, __LINE__, "check failed: " #condition);  \
    } while (0)

#define CHECK_EQ(actual, expected) \
    unit::check_equal((actual), (expected), #actual, __FILE__, __LINE__)
