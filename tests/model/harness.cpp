#include "harness.h"

#include <exception>

namespace harness {

namespace {

Options parsed;
int failures = 0;
int printed = 0;
constexpr int kPrintLimit = 8;

}  // namespace

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

bool add(const char* name, void (*body)()) {
  registry().push_back({name, body});
  return true;
}

void fail(const char* file, int line, const std::string& message) {
  ++failures;
  if (printed++ < kPrintLimit) std::printf("    %s:%d: %s\n", file, line, message.c_str());
}

std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

const Options& options() { return parsed; }

}  // namespace harness

int main(int argc, char** argv) {
  using namespace harness;

  std::vector<std::string> selected;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--model" && i + 1 < argc)
      parsed.model_binary = argv[++i];
    else if (arg == "--scratch" && i + 1 < argc)
      parsed.scratch = argv[++i];
    else if (!arg.empty() && arg[0] == '-') {
      std::fprintf(stderr, "usage: %s --model SLM_MODEL --scratch DIR [TEST...]\n", argv[0]);
      return 2;
    } else
      selected.push_back(arg);
  }

  int passed = 0, failed = 0;
  for (const TestCase& test : registry()) {
    bool wanted = selected.empty();
    for (const std::string& name : selected) wanted = wanted || name == test.name;
    if (!wanted) continue;

    failures = 0;
    printed = 0;
    try {
      test.body();
    } catch (const std::exception& error) {
      fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
    }
    if (printed > kPrintLimit)
      std::printf("    (%d more failures)\n", printed - kPrintLimit);
    std::printf("%s %s\n", failures ? "FAIL" : "pass", test.name);
    if (failures)
      ++failed;
    else
      ++passed;
  }

  if (passed + failed == 0) {
    std::printf("no test matched\n");
    ++failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
