#include "reference.h"

#include <algorithm>
#include <cstdlib>

namespace reference {

namespace {

constexpr int kColumns = slm::kLaneCols;

int floor_shift(int64_t value, int bits) {
  int64_t divisor = int64_t{1} << bits;
  int64_t quotient = value / divisor;
  if (value % divisor != 0 && value < 0) --quotient;
  return static_cast<int>(quotient);
}

// Floor division by 2^24 without the shift operator
int64_t floor_q24(int64_t value) {
  int64_t quotient = value / (int64_t{1} << 24);
  if (quotient * (int64_t{1} << 24) > value) --quotient;
  return quotient;
}

int node(const std::vector<int>& grid, int component, int gr, int gc) {
  return grid.at((gr * slm::kGridCols + gc) * 2 + component);
}

}  // namespace

int64_t grid_offset(const std::vector<int>& grid, int component, int c, int r) {
  int gc = c / 32, fc = c % 32;
  int gr = r / 32, fr = r % 32;
  int64_t top = int64_t{node(grid, component, gr, gc)} * (32 - fc) +
                int64_t{node(grid, component, gr, gc + 1)} * fc;
  int64_t bottom = int64_t{node(grid, component, gr + 1, gc)} * (32 - fc) +
                   int64_t{node(grid, component, gr + 1, gc + 1)} * fc;
  return top * (32 - fr) + bottom * fr;
}

FrameValues frame_values(const slm::StripeParams& p, int k) {
  int64_t yaw = p.yaw.empty() ? 0 : p.yaw.at(k);
  FrameValues v;
  v.dc = floor_q24(yaw * p.cos_t);
  v.ds = floor_q24(yaw * p.sin_t);
  v.cos_t = p.cos_t - v.ds;
  v.sin_t = p.sin_t + v.dc;
  v.x0 = p.x0 + 512 * v.ds + 128 * v.dc;
  v.yb = p.y0 + int64_t{k} * p.pitch - 512 * v.dc + 128 * v.ds;
  return v;
}

Coord coord(const slm::StripeParams& p, const slm::Tables& t, int k, int c, int r) {
  FrameValues v = frame_values(p, k);
  Coord result;
  result.x = v.x0 + int64_t{c} * v.cos_t - int64_t{r} * v.sin_t +
             4 * grid_offset(t.grid, 0, c, r);
  result.y = v.yb + int64_t{c} * v.sin_t + int64_t{r} * v.cos_t +
             4 * grid_offset(t.grid, 1, c, r);
  return result;
}

int64_t window_start(const slm::StripeParams& p, int k) {
  int64_t yb = p.y0 + int64_t{k} * p.pitch;
  return floor_shift(yb, 24) + p.row_ofs;
}

int pixel(const slm::Stripe& s, const slm::StripeParams& p, int k, int lane,
          int col, int row) {
  int64_t start = reference::window_start(p, k);
  if (col < 128 * lane || col > 128 * lane + 147) return 0;
  if (col >= slm::kPixelsPerWord * p.stripe_words) return 0;
  if (row < start || row >= start + p.row_count) return 0;
  if (row < 0 || row >= p.stripe_rows) return 0;
  size_t index = (static_cast<size_t>(row) * s.words) * slm::kPixelsPerWord + col;
  return s.pixels.at(index);
}

int bilinear(int p00, int p10, int p01, int p11, int fx, int fy) {
  int64_t h0 = 256 * p00 + fx * (p10 - p00);
  int64_t h1 = 256 * p01 + fx * (p11 - p01);
  int64_t v = 256 * h0 + fy * (h1 - h0);
  return floor_shift(65 * v + 32768, 16);
}

int correct(int dose, int gain, int offset) {
  int64_t corr = floor_shift(int64_t{dose} * gain + 8192, 14) + offset;
  return static_cast<int>(std::clamp<int64_t>(corr, 0, 4095));
}

Levels thresholds(const Levels& levels) {
  Levels t{};
  for (int q = 1; q < slm::kLevels; ++q)
    t[q] = levels[q - 1] + floor_shift(levels[q] - levels[q - 1] + 1, 1);
  return t;
}

int quantize(int u, const Levels& levels) {
  Levels t = thresholds(levels);
  int q = 0;
  for (int level = 1; level < slm::kLevels; ++level)
    if (u >= t[level]) ++q;
  return q;
}

Mirror mirror(const slm::Stripe& s, const slm::StripeParams& p,
              const slm::Tables& t, int k, int c, int r) {
  Mirror m;
  m.coord = reference::coord(p, t, k, c, r);
  m.xi = floor_shift(m.coord.x, 24);
  m.yi = floor_shift(m.coord.y, 24);
  m.fx = floor_shift(m.coord.x, 16) & 255;
  m.fy = floor_shift(m.coord.y, 16) & 255;

  int lane = c / slm::kLaneCols;
  m.p00 = reference::pixel(s, p, k, lane, m.xi, m.yi);
  m.p10 = reference::pixel(s, p, k, lane, m.xi + 1, m.yi);
  m.p01 = reference::pixel(s, p, k, lane, m.xi, m.yi + 1);
  m.p11 = reference::pixel(s, p, k, lane, m.xi + 1, m.yi + 1);

  m.dose = bilinear(m.p00, m.p10, m.p01, m.p11, m.fx, m.fy);
  m.corrected = correct(m.dose, t.gain.at(c), t.offset.at(c));
  m.a = std::min(std::max(m.corrected, t.levels[0]), t.levels[31]);
  return m;
}

Halftone halftone(const std::vector<int>& a, int rows, const Levels& levels,
                  bool keep_steps) {
  Halftone out;
  out.codes.assign(static_cast<size_t>(rows) * kColumns, 0);
  if (keep_steps) out.steps.assign(static_cast<size_t>(rows) * kColumns, Step{});

  std::vector<int> b(kColumns, 0);
  std::vector<int> s(kColumns, 0);
  for (int row = 0; row < rows; ++row) {
    std::fill(s.begin(), s.end(), 0);
    int carry = 0;

    for (int j = 0; j < kColumns; ++j) {
      int u = a.at(static_cast<size_t>(row) * kColumns + j) + b[j] + carry;
      int q = quantize(u, levels);
      int e = u - levels[q];
      int right = floor_shift(7 * int64_t{e}, 4);
      int down_left = floor_shift(3 * int64_t{e}, 4);
      int down = floor_shift(5 * int64_t{e}, 4);
      int down_right = e - right - down_left - down;

      out.codes[static_cast<size_t>(row) * kColumns + j] = static_cast<uint8_t>(q);
      out.max_abs_error = std::max(out.max_abs_error, std::abs(e));
      if (keep_steps)
        out.steps[static_cast<size_t>(row) * kColumns + j] =
            Step{u, q, e, right, down_left, down, down_right, b[j]};

      // fold shares that would leave the lane
      int straight = down;
      if (j == 0)
        straight += down_left;
      else
        s[j - 1] += down_left;
      if (j == kColumns - 1) {
        straight += right + down_right;
        carry = 0;
      } else {
        s[j + 1] += down_right;
        carry = right;
      }
      s[j] += straight;
    }

    if (row == rows - 1) {
      out.dropped = s;
      break;
    }
    for (int j = 0; j < kColumns; ++j) {
      b[j] = std::min(std::max(s[j], -8192), 8191);
      if (b[j] != s[j]) ++out.clamp_events;
    }
  }
  return out;
}

Frame frame(const slm::Stripe& s, const slm::StripeParams& p,
            const slm::Tables& t, int k, int frame_rows) {
  Frame out;
  size_t mirrors = static_cast<size_t>(frame_rows) * slm::kMirrorCols;
  out.codes.assign(mirrors, 0);
  out.corrected.assign(mirrors, 0);

  for (int lane = 0; lane < slm::kLanes; ++lane) {
    std::vector<int> a(static_cast<size_t>(frame_rows) * kColumns);
    for (int r = 0; r < frame_rows; ++r) {
      for (int j = 0; j < kColumns; ++j) {
        int c = lane * kColumns + j;
        Mirror m = reference::mirror(s, p, t, k, c, r);
        out.corrected[static_cast<size_t>(r) * slm::kMirrorCols + c] = m.corrected;
        a[static_cast<size_t>(r) * kColumns + j] = m.a;
      }
    }

    Halftone h = halftone(a, frame_rows, t.levels, false);
    for (int r = 0; r < frame_rows; ++r)
      for (int j = 0; j < kColumns; ++j)
        out.codes[static_cast<size_t>(r) * slm::kMirrorCols + lane * kColumns + j] =
            h.codes[static_cast<size_t>(r) * kColumns + j];
    out.clamp_events += h.clamp_events;
    out.max_abs_error = std::max(out.max_abs_error, h.max_abs_error);
  }
  return out;
}

}  // namespace reference
