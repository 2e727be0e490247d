// Minimal test registry for the model unit tests
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace check {

struct Case {
  const char* name;
  void (*body)();
};

std::vector<Case>& registry();
void fail(const char* file, int line, const std::string& message);
std::string hex(uint64_t value);

struct Register {
  Register(const char* name, void (*body)()) {
    registry().push_back(Case{name, body});
  }
};

}  // namespace check

#define TEST(name)                                     \
  static void name();                                  \
  static check::Register register_##name(#name, name); \
  static void name()

#define CHECK(condition)                                         \
  do {                                                           \
    if (!(condition)) check::fail(__FILE__, __LINE__, #condition); \
  } while (0)

#define CHECK_EQ(actual, expected)                                        \
  do {                                                                    \
    auto actual_value = (actual);                                         \
    auto expected_value = (expected);                                     \
    if (!(actual_value == expected_value))                                \
      check::fail(__FILE__, __LINE__,                                     \
                  std::string(#actual " == " #expected ": got ") +        \
                      check::hex(uint64_t(actual_value)) + ", expected " + \
                      check::hex(uint64_t(expected_value)));              \
  } while (0)
