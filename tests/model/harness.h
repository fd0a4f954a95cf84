// Minimal named-test harness
#pragma once

#include <cstdarg>
#include <cstdio>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

namespace harness {

struct TestCase {
  const char* name;
  void (*body)();
};

std::vector<TestCase>& registry();
bool add(const char* name, void (*body)());
void fail(const char* file, int line, const std::string& message);
std::string format(const char* pattern, ...);

struct Options {
  std::string model_binary;
  std::string scratch;
};
const Options& options();

template <typename T>
std::string text(const T& value) {
  std::ostringstream out;
  if constexpr (sizeof(T) == 1 && std::is_integral_v<T>)
    out << static_cast<int>(value);
  else
    out << value;
  return out.str();
}

}  // namespace harness

#define TEST(name)                                                 \
  static void name();                                              \
  static const bool name##_added = harness::add(#name, name);      \
  static void name()

#define CHECK(condition)                                           \
  do {                                                             \
    if (!(condition)) harness::fail(__FILE__, __LINE__, #condition); \
  } while (0)

#define CHECK_EQ(got, expected)                                           \
  do {                                                                    \
    auto got_value = (got);                                               \
    auto expected_value = (expected);                                     \
    if (!(got_value == expected_value))                                   \
      harness::fail(__FILE__, __LINE__,                                   \
                    std::string(#got) + " is " + harness::text(got_value) + \
                        ", expected " + harness::text(expected_value));   \
  } while (0)

// where is only evaluated on a mismatch, so it can format freely
#define CHECK_EQ_AT(got, expected, where)                                 \
  do {                                                                    \
    auto got_value = (got);                                               \
    auto expected_value = (expected);                                     \
    if (!(got_value == expected_value))                                   \
      harness::fail(__FILE__, __LINE__,                                   \
                    std::string(#got) + " is " + harness::text(got_value) + \
                        ", expected " + harness::text(expected_value) +   \
                        " at " + (where));                                \
  } while (0)
