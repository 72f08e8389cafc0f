#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "vpu_ref.h"

namespace check {

struct Case {
    const char* name;
    std::function<void()> body;
};

std::vector<Case>& registry();
extern int failures_in_case;

struct Register {
    Register(const char* name, std::function<void()> body) { registry().push_back({name, std::move(body)}); }
};

}  // namespace check

#define TEST_CASE(name)                                          \
    static void name();                                          \
    static check::Register register_##name(#name, name);         \
    static void name()

#define CHECK(cond)                                                              \
    do {                                                                         \
        if (!(cond)) {                                                           \
            std::printf("  %s:%d: CHECK(%s) failed\n", __FILE__, __LINE__, #cond); \
            ++check::failures_in_case;                                           \
        }                                                                        \
    } while (0)

#define CHECK_EQ(actual, expected)                                                             \
    do {                                                                                       \
        long long actual_value = (long long)(actual), expected_value = (long long)(expected);  \
        if (actual_value != expected_value) {                                                  \
            std::printf("  %s:%d: %s is 0x%llx, expected 0x%llx\n", __FILE__, __LINE__, #actual, \
                        actual_value, expected_value);                                         \
            ++check::failures_in_case;                                                         \
        }                                                                                      \
    } while (0)
