// Stripes, tables and parameters shared by the model tests
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "slm_model.h"

namespace fixture {

using Levels = std::array<int, slm::kLevels>;

constexpr int64_t kOne = int64_t{1} << 24;
constexpr int64_t kHalf = int64_t{1} << 23;
constexpr int kUnityGain = 16384;
constexpr int kMaxSin = 167772;
constexpr int kMinCos = 16776376;
constexpr int kMaxCos = 16777216;
constexpr int kMaxGrid = 16384;

inline Levels step_levels(int step) {
  Levels levels{};
  for (int q = 0; q < slm::kLevels; ++q) levels[q] = step * q;
  return levels;
}

inline slm::Tables plain_tables(const Levels& levels) {
  slm::Tables t;
  t.grid.assign(slm::kGridValues, 0);
  t.gain.assign(slm::kMirrorCols, kUnityGain);
  t.offset.assign(slm::kMirrorCols, 0);
  t.levels = levels;
  return t;
}

inline int& grid_node(slm::Tables& t, int component, int gr, int gc) {
  return t.grid.at((gr * slm::kGridCols + gc) * 2 + component);
}

template <typename Pattern>
slm::Stripe make_stripe(int rows, int words, Pattern pattern) {
  slm::Stripe s;
  s.rows = rows;
  s.words = words;
  int cols = words * slm::kPixelsPerWord;
  s.pixels.assign(static_cast<size_t>(rows) * cols, 0);
  for (int row = 0; row < rows; ++row)
    for (int col = 0; col < cols; ++col)
      s.pixels[static_cast<size_t>(row) * cols + col] =
          static_cast<uint8_t>(pattern(col, row) & 63);
  return s;
}

inline slm::StripeParams params_for(const slm::Stripe& s) {
  slm::StripeParams p;
  p.stripe_rows = s.rows;
  p.stripe_words = s.words;
  return p;
}

// xorshift64*, so that random cases repeat on every platform
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}

  uint64_t next() {
    state_ ^= state_ >> 12;
    state_ ^= state_ << 25;
    state_ ^= state_ >> 27;
    return state_ * 0x2545F4914F6CDD1Dull;
  }

  int64_t range(int64_t low, int64_t high) {
    uint64_t span = static_cast<uint64_t>(high - low) + 1;
    return low + static_cast<int64_t>(next() % span);
  }

  int pick(int low, int high) { return static_cast<int>(range(low, high)); }

 private:
  uint64_t state_;
};

inline Levels random_levels(Random& random) {
  Levels levels{};
  for (;;) {
    levels[0] = random.pick(0, 300);
    for (int q = 1; q < slm::kLevels; ++q)
      levels[q] = levels[q - 1] + random.pick(1, random.pick(0, 3) ? 150 : 400);
    if (levels[31] <= 4095) return levels;
  }
}

}  // namespace fixture
