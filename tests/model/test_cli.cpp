#include <sys/wait.h>

#include <filesystem>
#include <fstream>
#include <utility>

#include "command_line.h"
#include "common.h"
#include "harness.h"

using namespace command_line;
using namespace fixture;
using harness::format;
namespace fs = std::filesystem;

namespace {

constexpr int kCaseFrames = 2;
constexpr int kCaseRows = 8;

struct CaseFiles {
  std::vector<std::pair<std::string, long long>> params = {
      {"STRIPE_NUM", 5},          {"FRAMES", kCaseFrames}, {"STRIPE_ROWS", 40},
      {"STRIPE_WORDS", 58},       {"COS", kOne},           {"SIN", 0},
      {"X0", 10 * kOne},          {"Y0", 4 * kOne},        {"PITCH", 16 * kOne},
      {"ROW_OFS", -16},           {"ROW_COUNT", 288},      {"FRAME_ROWS", kCaseRows},
  };
  std::vector<std::string> stripe;
  std::vector<int> grid = std::vector<int>(slm::kGridValues, 0);
  std::vector<int> gain = std::vector<int>(slm::kMirrorCols, kUnityGain);
  std::vector<int> offset = std::vector<int>(slm::kMirrorCols, 0);
  std::vector<int> levels;
};

// Even pixels on the 130-step levels, so every code is exactly pixel / 2
int case_pixel(int col, int row) { return 2 * ((5 * col + 3 * row) % 32); }

int case_code(int k, int c, int r) { return (5 * (c + 10) + 3 * (r + 4 + 16 * k)) % 32; }

std::string word_hex(const int* pixels) {
  std::string hex(27, '0');
  for (int nibble = 0; nibble < 27; ++nibble) {
    int value = 0;
    for (int bit = 0; bit < 4; ++bit) {
      int position = 4 * nibble + bit;
      value |= ((pixels[position / 6] >> (position % 6)) & 1) << bit;
    }
    hex[26 - nibble] = "0123456789abcdef"[value];
  }
  return hex;
}

CaseFiles good_case() {
  CaseFiles files;
  for (int row = 0; row < 40; ++row) {
    for (int word = 0; word < 58; ++word) {
      int pixels[18];
      for (int p = 0; p < 18; ++p) pixels[p] = case_pixel(word * 18 + p, row);
      files.stripe.push_back(word_hex(pixels));
    }
  }
  for (int q = 0; q < slm::kLevels; ++q) files.levels.push_back(130 * q);
  return files;
}

void write_case(const fs::path& dir, const CaseFiles& files) {
  fs::remove_all(dir);
  fs::create_directories(dir);
  std::ofstream params(dir / "params.txt");
  for (const auto& [name, value] : files.params) params << name << ' ' << value << '\n';
  params.close();
  write_lines(dir / "stripe.hex", files.stripe);
  write_lines(dir / "grid.txt", files.grid);
  write_lines(dir / "gain.txt", files.gain);
  write_lines(dir / "offset.txt", files.offset);
  write_lines(dir / "levels.txt", files.levels);
  write_lines(dir / "yaw.txt", std::vector<int>(kCaseFrames, 0));
}

void set_param(CaseFiles& files, const std::string& name, long long value) {
  for (auto& entry : files.params)
    if (entry.first == name) entry.second = value;
}

}  // namespace

TEST(command_line_case) {
  fs::path dir = scratch("good");
  write_case(dir, good_case());

  fs::path codes = scratch("good_codes.hex");
  fs::path stats = scratch("good_stats.txt");
  fs::remove(codes);
  fs::remove(stats);
  CHECK_EQ(run_model("--case " + quoted(dir) + " --codes " + quoted(codes) + " --stats " +
                         quoted(stats), scratch("good.log")),
           0);
  CHECK(fs::exists(stats) && fs::file_size(stats) > 0);

  std::vector<std::vector<int>> lines = read_codes(codes);
  CHECK_EQ(lines.size(), size_t{kCaseFrames * kCaseRows});
  for (size_t line = 0; line < lines.size(); ++line) {
    int k = static_cast<int>(line) / kCaseRows, r = static_cast<int>(line) % kCaseRows;
    CHECK_EQ_AT(lines[line].size(), size_t{1024}, format("line %zu", line));
    for (int c = 0; c < std::min<int>(1024, lines[line].size()); ++c)
      CHECK_EQ_AT(lines[line][c], case_code(k, c, r), format("frame %d row %d col %d", k, r, c));
  }
  CHECK_EQ(lines.at(0).at(0), 30);
  CHECK_EQ(lines.at(8).at(1023), 9);

  // the library reads the same folder to the same codes
  slm::StripeParams p;
  slm::Tables t;
  slm::Stripe s;
  std::string error;
  CHECK(slm::load_case(dir.string(), &p, &t, &s, &error));
  CHECK_EQ(error, std::string());
  int frame_rows = 0;
  CHECK(slm::load_frame_rows(dir.string(), &frame_rows, &error));
  CHECK_EQ(frame_rows, kCaseRows);
  CHECK_EQ(p.stripe, 5);
  CHECK_EQ(p.frames, 2);
  CHECK_EQ(p.x0, 10 * kOne);
  CHECK_EQ(p.pitch, 16 * kOne);
  CHECK_EQ(s.pixel(123, 17), case_pixel(123, 17));
  CHECK_EQ(s.pixel(1043, 39), case_pixel(1043, 39));
  slm::FrameResult frame = slm::run_frame(s, p, t, 1, kCaseRows);
  for (int r = 0; r < kCaseRows; ++r)
    for (int c = 0; c < 1024; ++c)
      CHECK_EQ_AT(int(frame.codes.at(r * 1024 + c)), case_code(1, c, r), format("row %d col %d", r, c));

  // one frame alone
  fs::path single = scratch("single_codes.hex");
  CHECK_EQ(run_model("--case " + quoted(dir) + " --frames 1:2 --codes " + quoted(single),
                     scratch("single.log")),
           0);
  std::vector<std::vector<int>> second = read_codes(single);
  CHECK_EQ(second.size(), size_t{kCaseRows});
  for (size_t line = 0; line < second.size() && line + kCaseRows < lines.size(); ++line)
    CHECK_EQ_AT(second[line] == lines[line + kCaseRows], true, format("line %zu", line));
}

TEST(command_line_rejects_bad_cases) {
  struct Fault {
    const char* name;
    void (*apply)(CaseFiles&);
  };
  std::vector<Fault> faults = {
      {"levels_falling", [](CaseFiles& f) { std::swap(f.levels[10], f.levels[11]); }},
      {"levels_repeated", [](CaseFiles& f) { f.levels[5] = f.levels[4]; }},
      {"levels_short", [](CaseFiles& f) { f.levels.pop_back(); }},
      {"param_unknown", [](CaseFiles& f) { f.params.push_back({"GAMMA", 1}); }},
      {"param_missing", [](CaseFiles& f) { f.params.erase(f.params.begin() + 8); }},
      {"param_repeated", [](CaseFiles& f) { f.params.push_back({"SIN", 0}); }},
      {"stripe_short", [](CaseFiles& f) { f.stripe.pop_back(); }},
      {"sin_range", [](CaseFiles& f) { set_param(f, "SIN", kMaxSin + 1); }},
      {"cos_range", [](CaseFiles& f) { set_param(f, "COS", kMinCos - 1); }},
      {"grid_range", [](CaseFiles& f) { f.grid[100] = kMaxGrid + 1; }},
      {"frame_rows", [](CaseFiles& f) { set_param(f, "FRAME_ROWS", 12); }},
  };

  for (const Fault& fault : faults) {
    CaseFiles files = good_case();
    fault.apply(files);
    fs::path dir = scratch(std::string("bad_") + fault.name);
    write_case(dir, files);
    CHECK_EQ_AT(run_model("--case " + quoted(dir), scratch(std::string("bad_") + fault.name + ".log")),
                2, fault.name);
  }

  fs::path missing = scratch("bad_missing_gain");
  write_case(missing, good_case());
  fs::remove(missing / "gain.txt");
  CHECK_EQ(run_model("--case " + quoted(missing), scratch("bad_missing_gain.log")), 2);
  CHECK_EQ(run_model("--case " + quoted(scratch("no_such_case")), scratch("bad_no_case.log")), 2);
}
