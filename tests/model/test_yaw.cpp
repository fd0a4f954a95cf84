#include <sys/wait.h>

#include <algorithm>
#include <climits>
#include <filesystem>
#include <fstream>
#include <utility>

#include "command_line.h"
#include "common.h"
#include "harness.h"
#include "reference.h"

using namespace command_line;
using namespace fixture;
using harness::format;
namespace fs = std::filesystem;

namespace {

constexpr int kMaxYaw = 16777;
constexpr int kFrameRows = 256;

// X0 = 10 px, Y0 = 16 px, PITCH = 256 px
constexpr int64_t kX0 = 10 * kOne;
constexpr int64_t kY0 = 16 * kOne;
constexpr int64_t kPitch = 256 * kOne;

// X0 limits of the lane window, rounded inwards
constexpr int64_t kLowX0 = 114085069;   // 6.8 px
constexpr int64_t kHighX0 = 223136972;  // 13.3 px

slm::StripeParams yaw_params(int64_t cos_t, int64_t sin_t, const std::vector<int>& yaw) {
  slm::StripeParams p;
  p.frames = static_cast<int>(yaw.size());
  p.stripe_rows = 600;
  p.cos_t = cos_t;
  p.sin_t = sin_t;
  p.x0 = kX0;
  p.y0 = kY0;
  p.pitch = kPitch;
  p.yaw = yaw;
  return p;
}

slm::Tables random_grid_tables(uint64_t seed) {
  slm::Tables t = plain_tables(step_levels(130));
  Random random(seed);
  for (int& value : t.grid) value = random.pick(-kMaxGrid, kMaxGrid);
  return t;
}

// Pixels never 0, so a zeroed fetch always shows
int busy_pixel(int col, int row) { return 1 + (7 * col + 3 * row) % 63; }

std::string text(const slm::FrameCoords& v) {
  return format("DC %lld DS %lld COS_k %lld SIN_k %lld X0_k %lld YB_k %lld", (long long)v.dc,
                (long long)v.ds, (long long)v.cos_t, (long long)v.sin_t, (long long)v.x0,
                (long long)v.yb);
}

bool same(const slm::FrameCoords& got, const reference::FrameValues& expected) {
  return got.dc == expected.dc && got.ds == expected.ds && got.cos_t == expected.cos_t &&
         got.sin_t == expected.sin_t && got.x0 == expected.x0 && got.yb == expected.yb;
}

slm::FrameCoords as_coords(const reference::FrameValues& v) {
  return {v.dc, v.ds, v.cos_t, v.sin_t, v.x0, v.yb};
}

void check_values(const slm::FrameCoords& got, const reference::FrameValues& expected,
                  const std::string& where) {
  if (!same(got, expected))
    harness::fail(__FILE__, __LINE__,
                  "got " + text(got) + ", expected " + text(as_coords(expected)) + " at " + where);
}

// Case folder for the command line

struct CaseFiles {
  std::vector<std::pair<std::string, long long>> params = {
      {"STRIPE_NUM", 7},    {"FRAMES", 2},       {"STRIPE_ROWS", 40},   {"STRIPE_WORDS", 58},
      {"COS", kOne},        {"SIN", 0},          {"X0", 10 * kOne},     {"Y0", 4 * kOne},
      {"PITCH", 16 * kOne}, {"ROW_OFS", -16},    {"ROW_COUNT", 288},    {"FRAME_ROWS", 8},
  };
  std::vector<std::string> yaw = {"0", "0"};
  bool write_yaw = true;
};

std::string word_hex(const int* pixels) {
  std::string hex;
  for (int nibble = 26; nibble >= 0; --nibble) {
    int value = 0;
    for (int bit = 0; bit < 4; ++bit) {
      int position = 4 * nibble + bit;
      value |= ((pixels[position / 6] >> (position % 6)) & 1) << bit;
    }
    hex += "0123456789abcdef"[value];
  }
  return hex;
}

void write_case(const fs::path& dir, const CaseFiles& files) {
  fs::remove_all(dir);
  fs::create_directories(dir);
  std::ofstream params(dir / "params.txt");
  for (const auto& [name, value] : files.params) params << name << ' ' << value << '\n';
  params.close();

  std::vector<std::string> stripe;
  for (int row = 0; row < 40; ++row)
    for (int word = 0; word < 58; ++word) {
      int pixels[18];
      for (int p = 0; p < 18; ++p) pixels[p] = busy_pixel(word * 18 + p, row);
      stripe.push_back(word_hex(pixels));
    }
  write_lines(dir / "stripe.hex", stripe);
  write_lines(dir / "grid.txt", std::vector<int>(slm::kGridValues, 0));
  write_lines(dir / "gain.txt", std::vector<int>(slm::kMirrorCols, kUnityGain));
  write_lines(dir / "offset.txt", std::vector<int>(slm::kMirrorCols, 0));
  Levels levels = step_levels(130);
  write_lines(dir / "levels.txt", std::vector<int>(levels.begin(), levels.end()));
  if (files.write_yaw) write_lines(dir / "yaw.txt", files.yaw);
}

}  // namespace

// Codes, doses, clamp events and largest error of two runs of one frame
#define CHECK_SAME_FRAME(got, expected, where)                            \
  do {                                                                    \
    CHECK_EQ_AT((got).codes == (expected).codes, true, where);            \
    CHECK_EQ_AT((got).corrected == (expected).corrected, true, where);    \
    CHECK_EQ_AT((got).clamp_events, (expected).clamp_events, where);      \
    CHECK_EQ_AT((got).max_abs_error, (expected).max_abs_error, where);    \
  } while (0)

TEST(yaw_frame_values_hand_worked) {
  struct Worked {
    int yaw;
    int64_t cos_t, sin_t;
    int k;
    int64_t dc, ds, cos_k, sin_k, x0_k, yb_k;
  };

  // YB(1) = 272 px = 4,563,402,752 and X0 = 167,772,160
  std::vector<Worked> table = {
      // the specification's example, 1 mrad with no rotation
      {kMaxYaw, kOne, 0, 1, 16777, 0, 16777216, 16777, 169919616, 4554812928},

      // negative products round down
      {-1, kMinCos, kMaxSin, 1, -1, -1, 16776377, 167771, 167771520, 4563403136},
      {-1, kOne, 0, 0, -1, 0, 16777216, -1, 167772032, 268435968},
      {1, kMinCos, -kMaxSin, 2, 0, -1, 16776377, -167772, 167771648, 8858369920},

      // largest yaw with the largest rotation, YAW*COS = +-281,457,260,152
      // and YAW*SIN = +-2,814,710,844
      {kMaxYaw, kMinCos, kMaxSin, 1, 16776, 167, 16776209, 184548, 170004992, 4554834816},
      {kMaxYaw, kMinCos, -kMaxSin, 1, 16776, -168, 16776544, -150996, 169833472, 4554791936},
      {-kMaxYaw, kMinCos, kMaxSin, 1, -16777, -168, 16776544, 150995, 165538688, 4571971072},
      {-kMaxYaw, kMinCos, -kMaxSin, 1, -16777, 167, 16776209, -184549, 165710208, 4572013952},

      // exact multiples of 2^24 take no rounding step
      {-kMaxYaw, kOne, 0, 1, -16777, 0, 16777216, -16777, 165624704, 4571992576},
      {-384, kOne, 131072, 1, -384, -3, 16777219, 130688, 167721472, 4563598976},
      {16384, kMinCos, 131072, 1, 16383, 128, 16776248, 147455, 169934720, 4555031040},
  };

  for (const Worked& w : table) {
    // other frames get entries of their own, so a wrong index shows
    std::vector<int> yaw = {9999, -9999, 4321};
    yaw[w.k] = w.yaw;
    slm::StripeParams p = yaw_params(w.cos_t, w.sin_t, yaw);
    std::string where = format("YAW %d COS %lld SIN %lld k %d", w.yaw, (long long)w.cos_t,
                               (long long)w.sin_t, w.k);
    CHECK_EQ_AT(slm::validate(p, plain_tables(step_levels(130))), std::string(), where);

    reference::FrameValues expected{w.dc, w.ds, w.cos_k, w.sin_k, w.x0_k, w.yb_k};
    check_values(slm::frame_coords(p, w.k), expected, where);
    check_values(as_coords(reference::frame_values(p, w.k)), expected, "reference " + where);
  }

  // 1 mrad with no rotation moves the rows by -0.512 px at the left edge and
  // +0.511 px at the right edge, and X by (128 - r)*DC
  slm::StripeParams p = yaw_params(kOne, 0, {kMaxYaw});
  slm::StripeParams flat = yaw_params(kOne, 0, {0});
  slm::Tables t = plain_tables(step_levels(130));
  struct Move {
    int c, r;
    int64_t dx, dy;
  };
  for (const Move& m : std::vector<Move>{{0, 0, 2147456, -8589824},
                                         {1023, 0, 2147456, 8573047},
                                         {0, 255, -2130679, -8589824},
                                         {1023, 255, -2130679, 8573047},
                                         {512, 128, 0, 0}}) {
    int64_t x = 0, y = 0, x_flat = 0, y_flat = 0;
    slm::mirror_coord(p, t, 0, m.c, m.r, &x, &y);
    slm::mirror_coord(flat, t, 0, m.c, m.r, &x_flat, &y_flat);
    std::string where = format("c %d r %d", m.c, m.r);
    CHECK_EQ_AT(x - x_flat, m.dx, where);
    CHECK_EQ_AT(y - y_flat, m.dy, where);
  }
}

TEST(yaw_frame_values_random) {
  Random random(17);
  long mismatches = 0;
  for (int draw = 0; draw < 20000; ++draw) {
    slm::StripeParams p;
    p.frames = random.pick(1, 70);
    p.cos_t = random.range(kMinCos, kMaxCos);
    p.sin_t = random.range(-kMaxSin, kMaxSin);
    if (random.pick(0, 3) == 0) p.cos_t = random.pick(0, 1) ? kMinCos : kMaxCos;
    if (random.pick(0, 3) == 0) p.sin_t = random.pick(0, 1) ? kMaxSin : -kMaxSin;
    p.x0 = random.range(-(int64_t{1} << 36), int64_t{1} << 36);
    p.y0 = random.range(-(int64_t{1} << 36), int64_t{1} << 36);
    p.pitch = random.range(0, 300 * kOne);
    for (int k = 0; k < p.frames; ++k) {
      int pick = random.pick(0, 7);
      int yaw = random.pick(-kMaxYaw, kMaxYaw);
      if (pick == 0) yaw = kMaxYaw;
      if (pick == 1) yaw = -kMaxYaw;
      if (pick == 2) yaw = random.pick(-3, 3);
      p.yaw.push_back(yaw);
    }
    int k = random.pick(0, p.frames - 1);
    slm::FrameCoords got = slm::frame_coords(p, k);
    if (!same(got, reference::frame_values(p, k)) && mismatches++ < 4)
      check_values(got, reference::frame_values(p, k),
                   format("draw %d YAW %d COS %lld SIN %lld k %d", draw, p.yaw[k],
                          (long long)p.cos_t, (long long)p.sin_t, k));
  }
  CHECK_EQ(mismatches, 0L);
}

TEST(yaw_zero_table_gives_release_one_values) {
  Random random(23);
  for (int draw = 0; draw < 200; ++draw) {
    slm::StripeParams p;
    p.frames = 70;
    p.cos_t = random.range(kMinCos, kMaxCos);
    p.sin_t = random.range(-kMaxSin, kMaxSin);
    p.x0 = random.range(kLowX0, kHighX0);
    p.y0 = random.range(0, 100 * kOne);
    p.pitch = random.range(0, 300 * kOne);
    int k = random.pick(0, 69);
    for (bool empty : {true, false}) {
      p.yaw.assign(empty ? 0 : 70, 0);
      slm::FrameCoords v = slm::frame_coords(p, k);
      std::string where = format("draw %d empty %d", draw, int(empty));
      check_values(v, {0, 0, p.cos_t, p.sin_t, p.x0, p.y0 + k * p.pitch}, where);
    }
  }

  // Whole frames with an empty table, an all-zero one and the release 1.0
  // arithmetic of the reference
  slm::Stripe s = make_stripe(900, 58, busy_pixel);
  struct Setup {
    int64_t cos_t, sin_t;
    uint64_t grid_seed;
  };
  for (const Setup& setup : std::vector<Setup>{{kOne, 0, 0}, {kMinCos, -kMaxSin, 5}}) {
    slm::StripeParams p = yaw_params(setup.cos_t, setup.sin_t, std::vector<int>(3, 0));
    p.stripe_rows = s.rows;
    p.x0 += 0x5a5a5a;
    p.y0 += 0xc3c3c3;
    slm::Tables t = setup.grid_seed ? random_grid_tables(setup.grid_seed)
                                    : plain_tables(step_levels(130));
    t.offset[300] = 900;
    t.gain[700] = 20000;

    for (int k = 0; k < 3; ++k) {
      std::string where = format("SIN %lld frame %d", (long long)setup.sin_t, k);
      slm::StripeParams empty = p;
      empty.yaw.clear();
      slm::FrameResult zero_run = slm::run_frame(s, p, t, k, 64);
      slm::FrameResult empty_run = slm::run_frame(s, empty, t, k, 64);
      reference::Frame expected = reference::frame(s, empty, t, k, 64);
      CHECK_SAME_FRAME(zero_run, expected, where);
      CHECK_SAME_FRAME(empty_run, zero_run, where);
      CHECK_EQ_AT(empty_run.max_abs_error, zero_run.max_abs_error, where);

      slm::DoseStats zero_stats = slm::dose_stats(zero_run, t, 64);
      slm::DoseStats empty_stats = slm::dose_stats(empty_run, t, 64);
      CHECK_EQ_AT(zero_stats.mean_error, empty_stats.mean_error, where);
      CHECK_EQ_AT(zero_stats.rms_error, empty_stats.rms_error, where);
      CHECK_EQ_AT(zero_stats.histogram == empty_stats.histogram, true, where);
      CHECK_EQ_AT(zero_stats.column_mean == empty_stats.column_mean, true, where);

      slm::WindowMisses zero_misses = slm::window_misses(s, p, t, k, 64);
      slm::WindowMisses empty_misses = slm::window_misses(s, empty, t, k, 64);
      CHECK_EQ_AT(zero_misses.lane, empty_misses.lane, where);
      CHECK_EQ_AT(zero_misses.rows, empty_misses.rows, where);
    }
  }
}

TEST(yaw_mirror_coordinates_follow_formulas) {
  struct Rotation {
    int64_t cos_t, sin_t;
  };
  std::vector<Rotation> rotations = {
      {kMinCos, kMaxSin}, {kMaxCos, -kMaxSin}, {kOne, 0}, {16776704, 131072}};
  // sign and size change from frame to frame
  std::vector<int> yaw = {kMaxYaw, -kMaxYaw, 1, -1, 0, 9001, -12345, 16384};
  std::vector<std::pair<int, int>> points = {{0, 0}, {1023, 0}, {0, 255}, {1023, 255}, {512, 128}};
  slm::Tables t = random_grid_tables(9);
  slm::Stripe s = make_stripe(2400, 58, busy_pixel);

  for (const Rotation& rotation : rotations) {
    slm::StripeParams p = yaw_params(rotation.cos_t, rotation.sin_t, yaw);
    p.stripe_rows = s.rows;
    p.x0 += 0x5a5a5a;
    p.y0 = 20 * kOne + 0x3c3c3c;
    p.pitch = 256 * kOne + kOne / 4;
    slm::StripeParams flat = p;
    flat.yaw.clear();
    CHECK_EQ(slm::validate(p, t), std::string());

    for (int k = 0; k < p.frames; ++k) {
      reference::FrameValues v = reference::frame_values(p, k);
      for (auto [c, r] : points) {
        std::string where = format("SIN %lld YAW %d k %d c %d r %d", (long long)rotation.sin_t,
                                   yaw[k], k, c, r);
        int64_t dx = 4 * reference::grid_offset(t.grid, 0, c, r);
        int64_t dy = 4 * reference::grid_offset(t.grid, 1, c, r);
        int64_t x_expected = v.x0 + c * v.cos_t - r * v.sin_t + dx;
        int64_t y_expected = v.yb + c * v.sin_t + r * v.cos_t + dy;

        int64_t x = 0, y = 0, x_flat = 0, y_flat = 0;
        slm::mirror_coord(p, t, k, c, r, &x, &y);
        slm::mirror_coord(flat, t, k, c, r, &x_flat, &y_flat);
        CHECK_EQ_AT(x, x_expected, where);
        CHECK_EQ_AT(y, y_expected, where);

        slm::MirrorTrace m = slm::trace_mirror(s, p, t, k, c, r);
        CHECK_EQ_AT(m.x, x_expected, where);
        CHECK_EQ_AT(m.y, y_expected, where);

        // a frame turns about mirror (512, 128), which does not move
        CHECK_EQ_AT(x - x_flat, (512 - c) * v.ds + (128 - r) * v.dc, where);
        CHECK_EQ_AT(y - y_flat, (c - 512) * v.dc + (128 - r) * v.ds, where);
        if (c == 512 && r == 128) {
          CHECK_EQ_AT(x, p.x0 + 512 * p.cos_t - 128 * p.sin_t + dx, where);
          CHECK_EQ_AT(y, p.y0 + k * p.pitch + 512 * p.sin_t + 128 * p.cos_t + dy, where);
        }
      }

      long mismatches = 0;
      for (int r = 0; r < kFrameRows; ++r)
        for (int c = 0; c < slm::kMirrorCols; ++c) {
          int64_t x = 0, y = 0;
          slm::mirror_coord(p, t, k, c, r, &x, &y);
          reference::Coord expected = reference::coord(p, t, k, c, r);
          mismatches += x != expected.x || y != expected.y;
        }
      CHECK_EQ_AT(mismatches, 0L, format("SIN %lld frame %d", (long long)rotation.sin_t, k));
    }

    // whole frames against the reference, on short frames to keep the run short
    for (int k : {0, 1, 3, 6}) {
      std::string where = format("SIN %lld frame %d", (long long)rotation.sin_t, k);
      slm::FrameResult got = slm::run_frame(s, p, t, k, 32);
      reference::Frame expected = reference::frame(s, p, t, k, 32);
      CHECK_SAME_FRAME(got, expected, where);
    }
  }
}

TEST(yaw_never_moves_row_window) {
  // Y0 = 16 rows and PITCH = 256 rows put YB(1) on row 272 exactly, and any
  // positive yaw takes YB_1 just below it
  slm::Stripe s = make_stripe(600, 58, busy_pixel);
  slm::Tables t = plain_tables(step_levels(130));

  for (int yaw : {kMaxYaw, 1, -1, -kMaxYaw}) {
    slm::StripeParams p = yaw_params(kOne, 0, {0, yaw});
    slm::StripeParams flat = yaw_params(kOne, 0, {0, 0});
    std::string where = format("YAW[1] %d", yaw);
    CHECK_EQ_AT(slm::validate(p, t), std::string(), where);
    CHECK_EQ_AT(slm::window_start(p, 1), int64_t{256}, where);
    CHECK_EQ_AT(slm::frame_coords(p, 1).yb, 272 * kOne - 512 * ((yaw * kOne) >> 24), where);

    // default window, rows 256 to 543
    for (int lane : {0, 7}) {
      int col = 128 * lane + 40;
      CHECK_EQ_AT(slm::fetch_pixel(s, p, 1, lane, col, 255), 0, where);
      CHECK_EQ_AT(slm::fetch_pixel(s, p, 1, lane, col, 256), busy_pixel(col, 256), where);
      CHECK_EQ_AT(slm::fetch_pixel(s, p, 1, lane, col, 543), busy_pixel(col, 543), where);
      CHECK_EQ_AT(slm::fetch_pixel(s, p, 1, lane, col, 544), 0, where);
    }

    // Rows 272 to 528 hold the frame without yaw. The yaw tilts row 0 across
    // row 272, and those fetches must be zeroed exactly as the reference counts them.
    for (int row_ofs : {0, -16}) {
      p.row_ofs = flat.row_ofs = row_ofs;
      p.row_count = flat.row_count = row_ofs == 0 ? 257 : 288;
      std::string window = where + format(" ROW_OFS %d", row_ofs);
      CHECK_EQ_AT(slm::window_start(p, 1), slm::window_start(flat, 1), window);

      long misses = 0;
      int64_t start = reference::window_start(p, 1);
      for (int r = 0; r < kFrameRows; ++r)
        for (int c = 0; c < slm::kMirrorCols; ++c) {
          int yi = static_cast<int>(reference::coord(p, t, 1, c, r).y >> 24);
          for (int row : {yi, yi + 1}) misses += 2 * (row < start || row >= start + p.row_count);
        }
      slm::WindowMisses got = slm::window_misses(s, p, t, 1, kFrameRows);
      CHECK_EQ_AT(got.rows, misses, window);
      CHECK_EQ_AT(got.lane, 0L, window);
      if (row_ofs == 0) CHECK_EQ_AT(misses > 0, true, window);

      slm::FrameResult frame = slm::run_frame(s, p, t, 1, 8);
      reference::Frame expected = reference::frame(s, p, t, 1, 8);
      CHECK_EQ_AT(frame.codes == expected.codes, true, window);
      CHECK_EQ_AT(frame.corrected == expected.corrected, true, window);
    }
  }
}

TEST(yaw_limits_in_validate) {
  slm::Tables t = plain_tables(step_levels(130));
  struct Table {
    int frames;
    std::vector<int> yaw;
    bool accepted;
  };
  std::vector<Table> tables = {
      {1, {kMaxYaw}, true},
      {1, {-kMaxYaw}, true},
      {1, {kMaxYaw + 1}, false},
      {1, {-kMaxYaw - 1}, false},
      {3, {0, 0, kMaxYaw + 1}, false},
      {3, {-kMaxYaw - 1, 0, 0}, false},
      {70, std::vector<int>(70, -kMaxYaw), true},
      {2, {kMaxYaw, -kMaxYaw, kMaxYaw + 1}, true},
      {2, {0, 0, -40000, 40000}, true},
      {3, {0, 0}, false},
      {70, std::vector<int>(69, 0), false},
      {3, {}, true},
  };
  for (const Table& table : tables) {
    slm::StripeParams p = yaw_params(kMinCos, kMaxSin, table.yaw);
    p.frames = table.frames;
    std::string reason = slm::validate(p, t);
    std::string where = format("FRAMES %d, %zu entries, first %d, last %d", table.frames,
                               table.yaw.size(), table.yaw.empty() ? 0 : table.yaw.front(),
                               table.yaw.empty() ? 0 : table.yaw.back());
    CHECK_EQ_AT(reason.empty(), table.accepted, where + ": '" + reason + "'");
  }

  // the yaw limit is not summed with SIN
  slm::StripeParams p = yaw_params(kMinCos, -kMaxSin, {kMaxYaw, -kMaxYaw, 200});
  CHECK_EQ(slm::validate(p, t), std::string());
}

TEST(yaw_limits_on_command_line) {
  struct Accepted {
    const char* name;
    std::vector<std::string> yaw;
  };
  for (const Accepted& good : std::vector<Accepted>{{"pos", {"16777", "-3"}},
                                                    {"neg", {"-16777", "16777"}}}) {
    CaseFiles files;
    files.yaw = good.yaw;
    fs::path dir = scratch(std::string("yaw_good_") + good.name);
    write_case(dir, files);
    fs::path codes = scratch(std::string("yaw_good_") + good.name + ".hex");
    fs::remove(codes);
    CHECK_EQ_AT(run_model("--case " + quoted(dir) + " --codes " + quoted(codes),
                          scratch(std::string("yaw_good_") + good.name + ".log")),
                0, good.name);

    slm::StripeParams p;
    slm::Tables t;
    slm::Stripe s;
    std::string error;
    CHECK_EQ_AT(slm::load_case(dir.string(), &p, &t, &s, &error), true, good.name);
    std::vector<int> expected_yaw;
    for (const std::string& entry : good.yaw) expected_yaw.push_back(std::stoi(entry));
    CHECK_EQ_AT(p.yaw == expected_yaw, true, good.name);

    std::vector<std::vector<int>> lines = read_codes(codes);
    CHECK_EQ_AT(lines.size(), size_t{16}, good.name);
    for (int k = 0; k < 2 && lines.size() == 16; ++k) {
      p.yaw = expected_yaw;
      slm::FrameResult frame = slm::run_frame(s, p, t, k, 8);
      reference::Frame expected = reference::frame(s, p, t, k, 8);
      CHECK_EQ_AT(frame.codes == expected.codes, true, good.name);
      for (int r = 0; r < 8; ++r) {
        std::vector<int> row(expected.codes.begin() + r * 1024,
                             expected.codes.begin() + (r + 1) * 1024);
        CHECK_EQ_AT(lines[k * 8 + r] == row, true, format("%s frame %d row %d", good.name, k, r));
      }
    }
  }

  struct Fault {
    const char* name;
    void (*apply)(CaseFiles&);
  };
  std::vector<Fault> faults = {
      {"over_positive", [](CaseFiles& f) { f.yaw = {"0", "16778"}; }},
      {"over_negative", [](CaseFiles& f) { f.yaw = {"-16778", "0"}; }},
      {"over_16_bits", [](CaseFiles& f) { f.yaw = {"70000", "0"}; }},
      {"short", [](CaseFiles& f) { f.yaw = {"0"}; }},
      {"long", [](CaseFiles& f) { f.yaw = {"0", "0", "0"}; }},
      {"empty", [](CaseFiles& f) { f.yaw = {}; }},
      {"missing", [](CaseFiles& f) { f.write_yaw = false; }},
      {"not_a_number", [](CaseFiles& f) { f.yaw = {"0", "1.5"}; }},
  };
  for (const Fault& fault : faults) {
    CaseFiles files;
    fault.apply(files);
    fs::path dir = scratch(std::string("yaw_bad_") + fault.name);
    write_case(dir, files);
    fs::path log = scratch(std::string("yaw_bad_") + fault.name + ".log");
    CHECK_EQ_AT(run_model("--case " + quoted(dir), log), 2, fault.name);
    CHECK_EQ_AT(fs::exists(log) && fs::file_size(log) > 0, true,
                std::string("reason for ") + fault.name);
  }
}

TEST(yaw_worst_case_stays_in_windows) {
  enum class Grid { positive, negative, checker, random };
  slm::Stripe s = make_stripe(600, 58, busy_pixel);
  int64_t low_y = INT64_MAX, high_y = INT64_MIN, low_x = INT64_MAX, high_x = INT64_MIN;

  for (int64_t sin_t : {int64_t{kMaxSin}, -int64_t{kMaxSin}})
    for (int64_t cos_t : {int64_t{kMinCos}, int64_t{kMaxCos}})
      for (Grid grid : {Grid::positive, Grid::negative, Grid::checker, Grid::random})
        for (int64_t x0 : {kLowX0, kHighX0})
          for (bool fraction : {false, true}) {
            slm::Tables t = random_grid_tables(31);
            for (int gr = 0; gr < slm::kGridRows; ++gr)
              for (int gc = 0; gc < slm::kGridCols; ++gc)
                for (int component = 0; component < 2; ++component) {
                  int sign = (gr + gc + component) % 2 ? 1 : -1;
                  int& value = grid_node(t, component, gr, gc);
                  if (grid == Grid::positive) value = kMaxGrid;
                  if (grid == Grid::negative) value = -kMaxGrid;
                  if (grid == Grid::checker) value = sign * kMaxGrid;
                }

            // frame 0 and frame 1 take 1 mrad of opposite sign
            slm::StripeParams p = yaw_params(cos_t, sin_t, {kMaxYaw, -kMaxYaw});
            p.x0 = x0;
            p.y0 = 20 * kOne + (fraction ? kOne - 1 : 0);
            p.pitch = 256 * kOne + kOne / 4;
            p.stripe_rows = s.rows;
            std::string where = format("SIN %lld COS %lld grid %d X0 %lld fraction %d",
                                       (long long)sin_t, (long long)cos_t, int(grid),
                                       (long long)x0, int(fraction));
            CHECK_EQ_AT(slm::validate(p, t), std::string(), where);

            for (int k = 0; k < 2; ++k) {
              int64_t base = (p.y0 + k * p.pitch) >> 24;
              long outside = 0, mismatches = 0;
              for (int r = 0; r < kFrameRows; ++r)
                for (int c = 0; c < slm::kMirrorCols; ++c) {
                  int64_t x = 0, y = 0;
                  slm::mirror_coord(p, t, k, c, r, &x, &y);
                  reference::Coord expected = reference::coord(p, t, k, c, r);
                  mismatches += x != expected.x || y != expected.y;

                  int lane = c / slm::kLaneCols;
                  int64_t xi = (x >> 24) - 128 * lane, yi = (y >> 24) - base;
                  outside += xi < 0 || xi + 1 > 147 || yi < -15 || yi > 270;
                  low_x = std::min(low_x, xi);
                  high_x = std::max(high_x, xi + 1);
                  low_y = std::min(low_y, yi);
                  high_y = std::max(high_y, yi);
                }
              CHECK_EQ_AT(mismatches, 0L, where + format(" frame %d", k));
              CHECK_EQ_AT(outside, 0L, where + format(" frame %d", k));

              slm::WindowMisses misses = slm::window_misses(s, p, t, k, kFrameRows);
              CHECK_EQ_AT(misses.lane, 0L, where + format(" frame %d", k));
              CHECK_EQ_AT(misses.rows, 0L, where + format(" frame %d", k));
            }
          }

  // The corners reach both ends of the row range and both edges of the lane
  // window, so the margins are used and not just met.
  CHECK_EQ(low_y, int64_t{-15});
  CHECK_EQ(high_y, int64_t{270});
  CHECK_EQ(low_x, int64_t{0});
  CHECK_EQ(high_x, int64_t{147});
}
