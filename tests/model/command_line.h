// Running the model's command line from the tests
#pragma once

#include <sys/wait.h>

#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <string>
#include <vector>

#include "harness.h"

namespace command_line {

namespace fs = std::filesystem;

inline fs::path scratch(const std::string& name) {
  std::string root = harness::options().scratch;
  return fs::absolute(fs::path(root.empty() ? "." : root) / name);
}

inline std::string quoted(const fs::path& path) { return "'" + path.string() + "'"; }

// Exit status of the model, or -1 when it could not be run
inline int run_model(const std::string& arguments, const fs::path& log) {
  const std::string& binary = harness::options().model_binary;
  if (binary.empty() || !fs::exists(binary)) {
    harness::fail(__FILE__, __LINE__, "model binary not found: '" + binary + "'");
    return -1;
  }
  std::string command = "'" + binary + "' " + arguments + " > '" + log.string() + "' 2>&1";
  int status = std::system(command.c_str());
  if (status == -1 || !WIFEXITED(status)) return -1;
  return WEXITSTATUS(status);
}

template <typename T>
void write_lines(const fs::path& path, const std::vector<T>& lines) {
  std::ofstream out(path);
  for (const T& line : lines) out << line << '\n';
}

// Codes file: two hex digits a code, separated by single spaces
inline std::vector<std::vector<int>> read_codes(const fs::path& path) {
  std::vector<std::vector<int>> rows;
  std::ifstream in(path);
  std::string line;
  while (std::getline(in, line)) {
    std::vector<int> row;
    size_t position = 0;
    while (position < line.size()) {
      size_t end = line.find(' ', position);
      if (end == std::string::npos) end = line.size();
      row.push_back(std::stoi(line.substr(position, end - position), nullptr, 16));
      position = end + 1;
    }
    rows.push_back(row);
  }
  return rows;
}

}  // namespace command_line
