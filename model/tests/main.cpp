// Unit test runner
#include <cstdio>

#include "check.hpp"

namespace check {

namespace {
int failures_in_case = 0;
}

std::vector<Case>& registry() {
  static std::vector<Case> cases;
  return cases;
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llX", (unsigned long long)value);
  return text;
}

void fail(const char* file, int line, const std::string& message) {
  // print the first few failures of a case only, a random loop can fail often
  if (failures_in_case < 5)
    std::printf("  %s:%d: %s\n", file, line, message.c_str());
  failures_in_case++;
}

}  // namespace check

int main() {
  int passed = 0;
  int failed = 0;
  for (const check::Case& item : check::registry()) {
    check::failures_in_case = 0;
    item.body();
    if (check::failures_in_case) {
      std::printf("FAIL %s (%d checks)\n", item.name, check::failures_in_case);
      failed++;
    } else {
      std::printf("ok   %s\n", item.name);
      passed++;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
