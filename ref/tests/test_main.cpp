#include "check.h"

#include <exception>

namespace check {

std::vector<Case>& registry() {
    static std::vector<Case> cases;
    return cases;
}

int failures_in_case = 0;

}  // namespace check

int main() {
    int passed = 0, failed = 0;
    for (const auto& test : check::registry()) {
        check::failures_in_case = 0;
        try {
            test.body();
        } catch (const std::exception& error) {
            std::printf("  exception: %s\n", error.what());
            ++check::failures_in_case;
        }
        if (check::failures_in_case) {
            std::printf("FAIL %s\n", test.name);
            ++failed;
        } else {
            std::printf("ok   %s\n", test.name);
            ++passed;
        }
    }
    if (passed + failed == 0) std::printf("no test cases registered\n");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed || passed == 0 ? 1 : 0;
}
