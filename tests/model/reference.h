// Second implementation of the lane arithmetic, kept apart from the model
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "slm_model.h"

namespace reference {

using Levels = std::array<int, slm::kLevels>;

struct Coord {
  int64_t x = 0;
  int64_t y = 0;
};

struct Mirror {
  Coord coord;
  int xi = 0, yi = 0, fx = 0, fy = 0;
  int p00 = 0, p10 = 0, p01 = 0, p11 = 0;
  int dose = 0;
  int corrected = 0;
  int a = 0;
};

// One halftoner step, kept when a trace is asked for
struct Step {
  int u = 0, q = 0, e = 0;
  int right = 0, down_left = 0, down = 0, down_right = 0;
  int b = 0;
};

struct Halftone {
  std::vector<uint8_t> codes;
  std::vector<Step> steps;            // rows * 128 when traced
  std::vector<int> dropped;           // S after the last row, before the clamp
  int clamp_events = 0;
  int max_abs_error = 0;
};

struct Frame {
  std::vector<uint8_t> codes;
  std::vector<int> corrected;
  int clamp_events = 0;
  int max_abs_error = 0;
};

// Frame k's values after the stage yaw, all Q.24
struct FrameValues {
  int64_t dc = 0, ds = 0;
  int64_t cos_t = 0, sin_t = 0;
  int64_t x0 = 0, yb = 0;
};

FrameValues frame_values(const slm::StripeParams& p, int k);
int64_t grid_offset(const std::vector<int>& grid, int component, int c, int r);
Coord coord(const slm::StripeParams& p, const slm::Tables& t, int k, int c, int r);
int64_t window_start(const slm::StripeParams& p, int k);
int pixel(const slm::Stripe& s, const slm::StripeParams& p, int k, int lane,
          int col, int row);
int bilinear(int p00, int p10, int p01, int p11, int fx, int fy);
int correct(int dose, int gain, int offset);
Levels thresholds(const Levels& levels);
int quantize(int u, const Levels& levels);
Mirror mirror(const slm::Stripe& s, const slm::StripeParams& p,
              const slm::Tables& t, int k, int c, int r);
Halftone halftone(const std::vector<int>& a, int rows, const Levels& levels,
                  bool keep_steps);
Frame frame(const slm::Stripe& s, const slm::StripeParams& p,
            const slm::Tables& t, int k, int frame_rows);

}  // namespace reference
