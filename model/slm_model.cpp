// Bit-exact reference model of resampling and halftoning
#include "slm_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <limits>
#include <map>
#include <sstream>

namespace slm {

namespace {

constexpr int kDoseMax = 4095;
constexpr int kResidueMin = -8192;
constexpr int kResidueMax = 8191;
constexpr int kFrameRowsMax = 256;
constexpr int kMaxAbsError = 14564;
constexpr int kYawMax = 16777;
constexpr int64_t kCoordMin = -(int64_t(1) << 39);
constexpr int64_t kCoordMax = (int64_t(1) << 39) - 1;

[[noreturn]] void internal_error(const std::string& what) {
  std::fprintf(stderr, "slm_model: internal check failed: %s\n", what.c_str());
  std::abort();
}

// Floor division by 2^n, independent of how the compiler shifts negatives
int64_t asr(int64_t v, int n) { return v >= 0 ? v >> n : ~((~v) >> n); }
int asr(int v, int n) { return v >= 0 ? v >> n : ~((~v) >> n); }

int clamp(int v, int lo, int hi) { return std::min(std::max(v, lo), hi); }

std::string str(int64_t v) { return std::to_string(v); }

// Distortion offset in Q.22 pixels, comp 0 for DX and 1 for DY
int64_t grid_offset(const Tables& t, int c, int r, int comp) {
  const int gc = c >> 5, fc = c & 31, gr = r >> 5, fr = r & 31;
  auto node = [&](int row, int col) -> int64_t {
    return t.grid[(row * kGridCols + col) * 2 + comp];
  };
  return (node(gr, gc) * (32 - fc) + node(gr, gc + 1) * fc) * (32 - fr) +
         (node(gr + 1, gc) * (32 - fc) + node(gr + 1, gc + 1) * fc) * fr;
}

void check_tables(const Tables& t) {
  if (t.grid.size() != size_t(kGridValues))
    internal_error("grid table needs " + str(kGridValues) + " values");
  if (t.gain.size() != size_t(kMirrorCols) ||
      t.offset.size() != size_t(kMirrorCols))
    internal_error("gain and offset tables need " + str(kMirrorCols) +
                   " values");
}

int level_count(int u, const std::array<int, kLevels>& thresh) {
  int q = 0;
  for (int i = 1; i < kLevels; ++i) q += (u >= thresh[i]);
  return q;
}

}  // namespace

int Stripe::pixel(int col, int row) const {
  if (col < 0 || row < 0 || row >= rows || col >= words * kPixelsPerWord)
    return 0;
  const size_t index = size_t(row) * size_t(words) * kPixelsPerWord + col;
  if (index >= pixels.size()) return 0;
  return pixels[index] & 63;
}

// Limits

std::string validate(const StripeParams& p, const Tables& t) {
  if (t.grid.size() != size_t(kGridValues))
    return "grid has " + str(t.grid.size()) + " values, needs " +
           str(kGridValues);
  if (t.gain.size() != size_t(kMirrorCols))
    return "gain table has " + str(t.gain.size()) + " values, needs 1024";
  if (t.offset.size() != size_t(kMirrorCols))
    return "offset table has " + str(t.offset.size()) + " values, needs 1024";

  if (p.stripe < 0 || p.stripe > 65535)
    return "STRIPE_NUM " + str(p.stripe) + " is outside 0..65535";
  if (p.frames < 1 || p.frames > 70)
    return "FRAMES " + str(p.frames) + " is outside 1..70";
  if (p.stripe_words < 1 || p.stripe_words > 64)
    return "STRIPE_WORDS " + str(p.stripe_words) + " is outside 1..64";
  const int rows_max = std::min(65535, (1 << 20) / p.stripe_words);
  if (p.stripe_rows < 0 || p.stripe_rows > rows_max)
    return "STRIPE_ROWS " + str(p.stripe_rows) + " is outside 0.." +
           str(rows_max) + " for STRIPE_WORDS " + str(p.stripe_words);
  if (p.row_count < 1 || p.row_count > 1024)
    return "ROW_COUNT " + str(p.row_count) + " is outside 1..1024";
  if (p.row_ofs < -32768 || p.row_ofs > 32767)
    return "ROW_OFS " + str(p.row_ofs) + " is outside -32768..32767";

  if (p.sin_t < -167772 || p.sin_t > 167772)
    return "SIN " + str(p.sin_t) + " is outside -167772..167772";
  if (p.cos_t < 16776376 || p.cos_t > 16777216)
    return "COS " + str(p.cos_t) + " is outside 16776376..16777216";
  if (!p.yaw.empty() && p.yaw.size() < size_t(p.frames))
    return "yaw table has " + str(p.yaw.size()) + " entries, needs FRAMES = " +
           str(p.frames);
  for (int k = 0; k < p.frames && size_t(k) < p.yaw.size(); ++k) {
    if (p.yaw[k] < -kYawMax || p.yaw[k] > kYawMax)
      return "YAW[" + str(k) + "] " + str(p.yaw[k]) +
             " is outside -16777..16777";
  }
  if (p.x0 < kCoordMin || p.x0 > kCoordMax)
    return "X0 " + str(p.x0) + " does not fit 40 bits";
  if (p.y0 < kCoordMin || p.y0 > kCoordMax)
    return "Y0 " + str(p.y0) + " does not fit 40 bits";
  if (p.pitch < kCoordMin || p.pitch > kCoordMax)
    return "PITCH " + str(p.pitch) + " does not fit 40 bits";

  int gx_min = 0, gx_max = 0, gy_min = 0, gy_max = 0;
  for (int i = 0; i < kGridValues; ++i) {
    const int v = t.grid[i];
    if (v < -16384 || v > 16384)
      return "grid value " + str(v) + " at index " + str(i) +
             " is outside -16384..16384";
    int& lo = (i & 1) ? gy_min : gx_min;
    int& hi = (i & 1) ? gy_max : gx_max;
    lo = std::min(lo, v);
    hi = std::max(hi, v);
  }
  for (int c = 0; c < kMirrorCols; ++c) {
    if (t.gain[c] < 0 || t.gain[c] > 65535)
      return "gain " + str(t.gain[c]) + " of column " + str(c) +
             " is outside 0..65535";
    if (t.offset[c] < -32768 || t.offset[c] > 32767)
      return "offset " + str(t.offset[c]) + " of column " + str(c) +
             " is outside -32768..32767";
  }
  for (int q = 0; q < kLevels; ++q) {
    if (t.levels[q] < 0 || t.levels[q] > kDoseMax)
      return "level " + str(q) + " = " + str(t.levels[q]) +
             " is outside 0..4095";
    if (q > 0 && t.levels[q] <= t.levels[q - 1])
      return "levels are not strictly increasing at level " + str(q) + " (" +
             str(t.levels[q - 1]) + ", " + str(t.levels[q]) + ")";
  }

  // Coordinates must stay inside the 40-bit datapath for every mirror of a
  // full frame, so the model and the RTL cannot part ways by a wrap. The yaw
  // gives each frame its own X0_k, YB_k, COS_k and SIN_k, so every frame is
  // checked.
  const int64_t rows = kFrameRowsMax - 1;
  const int64_t cols = kMirrorCols - 1;
  for (int k = 0; k < p.frames; ++k) {
    const FrameCoords f = frame_coords(p, k);
    const int64_t x_lo = f.x0 + std::min<int64_t>(0, cols * f.cos_t) +
                         std::min<int64_t>(0, -rows * f.sin_t) +
                         4096 * int64_t(gx_min);
    const int64_t x_hi = f.x0 + std::max<int64_t>(0, cols * f.cos_t) +
                         std::max<int64_t>(0, -rows * f.sin_t) +
                         4096 * int64_t(gx_max);
    if (f.x0 < kCoordMin || f.x0 > kCoordMax || x_lo < kCoordMin ||
        x_hi > kCoordMax)
      return "X leaves the 40-bit range in frame " + str(k);
    const int64_t y_lo = f.yb + std::min<int64_t>(0, cols * f.sin_t) +
                         std::min<int64_t>(0, rows * f.cos_t) +
                         4096 * int64_t(gy_min);
    const int64_t y_hi = f.yb + std::max<int64_t>(0, cols * f.sin_t) +
                         std::max<int64_t>(0, rows * f.cos_t) +
                         4096 * int64_t(gy_max);
    if (f.yb < kCoordMin || f.yb > kCoordMax || y_lo < kCoordMin ||
        y_hi > kCoordMax)
      return "Y leaves the 40-bit range in frame " + str(k);
  }
  return "";
}

// Coordinates

// First-order turn of frame k about mirror (512, 128). The row window keeps
// YB(k) without yaw, so only the coordinates use these values.
FrameCoords frame_coords(const StripeParams& p, int k) {
  int64_t yaw = 0;
  if (!p.yaw.empty()) {
    if (k < 0 || size_t(k) >= p.yaw.size())
      internal_error("no YAW entry for frame " + str(k));
    yaw = p.yaw[k];
  }
  FrameCoords f;
  f.dc = asr(yaw * p.cos_t, 24);
  f.ds = asr(yaw * p.sin_t, 24);
  f.cos_t = p.cos_t - f.ds;
  f.sin_t = p.sin_t + f.dc;
  f.x0 = p.x0 + 512 * f.ds + 128 * f.dc;
  f.yb = p.y0 + int64_t(k) * p.pitch - 512 * f.dc + 128 * f.ds;
  return f;
}

void mirror_coord(const StripeParams& p, const Tables& t, int k, int c, int r,
                  int64_t* x, int64_t* y) {
  check_tables(t);
  if (c < 0 || c >= kMirrorCols || r < 0 || r >= kFrameRowsMax)
    internal_error("mirror (" + str(c) + ", " + str(r) + ") out of range");
  const FrameCoords f = frame_coords(p, k);
  *x = f.x0 + int64_t(c) * f.cos_t - int64_t(r) * f.sin_t +
       4 * grid_offset(t, c, r, 0);
  *y = f.yb + int64_t(c) * f.sin_t + int64_t(r) * f.cos_t +
       4 * grid_offset(t, c, r, 1);
}

int64_t window_start(const StripeParams& p, int k) {
  return asr(p.y0 + int64_t(k) * p.pitch, 24) + p.row_ofs;
}

// Pixel fetch

int fetch_pixel(const Stripe& s, const StripeParams& p, int k, int lane,
                int col, int row) {
  if (col < kLaneCols * lane || col > kLaneCols * lane + kWindowCols - 1)
    return 0;
  if (col < 0 || col >= kPixelsPerWord * p.stripe_words) return 0;
  const int64_t ws = window_start(p, k);
  if (row < ws || row >= ws + p.row_count) return 0;
  if (row < 0 || row >= p.stripe_rows) return 0;
  return s.pixel(col, row);
}

int bilinear(int p00, int p10, int p01, int p11, int fx, int fy) {
  const int h0 = 256 * p00 + fx * (p10 - p00);
  const int h1 = 256 * p01 + fx * (p11 - p01);
  const int v = 256 * h0 + fy * (h1 - h0);
  return asr(65 * v + 32768, 16);
}

// Dose correction

int correct(int dose, int gain, int offset) {
  const int corr = asr(dose * gain + 8192, 14) + offset;
  return clamp(corr, 0, kDoseMax);
}

std::array<int, kLevels> thresholds(const std::array<int, kLevels>& levels) {
  std::array<int, kLevels> t{};
  for (int q = 1; q < kLevels; ++q)
    t[q] = levels[q - 1] + asr(levels[q] - levels[q - 1] + 1, 1);
  return t;
}

int quantize(int u, const std::array<int, kLevels>& levels) {
  return level_count(u, thresholds(levels));
}

// Error diffusion

void halftone_lane(const std::vector<int>& a, int rows,
                   const std::array<int, kLevels>& levels,
                   std::vector<uint8_t>* codes, int* clamp_events,
                   int* max_abs_error) {
  if (rows < 0 || a.size() < size_t(rows) * kLaneCols)
    internal_error("halftone_lane needs rows x 128 doses");
  const std::array<int, kLevels> thresh = thresholds(levels);
  codes->assign(size_t(rows) * kLaneCols, 0);

  std::array<int, kLaneCols> residue{};
  std::array<int, kLaneCols> down{}, down_left{}, down_right{};
  int clamps = 0;
  int worst = 0;
  for (int row = 0; row < rows; ++row) {
    int carry = 0;
    for (int j = 0; j < kLaneCols; ++j) {
      const int u = a[size_t(row) * kLaneCols + j] + residue[j] + carry;
      if (std::abs(u) >= 32768)
        internal_error("abs(U) = " + str(std::abs(u)) + " at row " +
                       str(row) + ", j " + str(j));
      const int q = level_count(u, thresh);
      const int e = u - levels[q];
      // The floor of 7E/16 lets abs(E) reach 14564 (not just below it)
      // when B stays at -8192, so the bound is inclusive.
      if (std::abs(e) > kMaxAbsError)
        internal_error("abs(E) = " + str(std::abs(e)) + " at row " +
                       str(row) + ", j " + str(j));
      worst = std::max(worst, std::abs(e));
      (*codes)[size_t(row) * kLaneCols + j] = uint8_t(q);

      const int right = asr(7 * e, 4);
      const int dl = asr(3 * e, 4);
      const int d = asr(5 * e, 4);
      const int dr = e - right - dl - d;
      down[j] = d;
      down_left[j] = dl;
      down_right[j] = dr;
      if (j == 0) down[j] += dl;
      if (j == kLaneCols - 1)
        down[j] += right + dr;
      else
        carry = right;
    }

    // residue for the next row, none after the last
    if (row == rows - 1) break;
    for (int j = 0; j < kLaneCols; ++j) {
      int sum = down[j];
      if (j + 1 < kLaneCols) sum += down_left[j + 1];
      if (j > 0) sum += down_right[j - 1];
      residue[j] = clamp(sum, kResidueMin, kResidueMax);
      if (residue[j] != sum) ++clamps;
    }
  }
  if (clamp_events) *clamp_events = clamps;
  if (max_abs_error) *max_abs_error = worst;
}

// Whole mirrors and frames

MirrorTrace trace_mirror(const Stripe& s, const StripeParams& p,
                         const Tables& t, int k, int c, int r) {
  MirrorTrace m;
  mirror_coord(p, t, k, c, r, &m.x, &m.y);
  m.xi = int(asr(m.x, 24));
  m.yi = int(asr(m.y, 24));
  m.fx = int(asr(m.x, 16) & 255);
  m.fy = int(asr(m.y, 16) & 255);
  const int lane = c / kLaneCols;
  m.p00 = fetch_pixel(s, p, k, lane, m.xi, m.yi);
  m.p10 = fetch_pixel(s, p, k, lane, m.xi + 1, m.yi);
  m.p01 = fetch_pixel(s, p, k, lane, m.xi, m.yi + 1);
  m.p11 = fetch_pixel(s, p, k, lane, m.xi + 1, m.yi + 1);
  m.dose = bilinear(m.p00, m.p10, m.p01, m.p11, m.fx, m.fy);
  m.corr = correct(m.dose, t.gain[c], t.offset[c]);
  m.a = clamp(m.corr, t.levels[0], t.levels[kLevels - 1]);
  return m;
}

FrameResult run_frame(const Stripe& s, const StripeParams& p, const Tables& t,
                      int k, int frame_rows) {
  if (frame_rows < 1 || frame_rows > kFrameRowsMax)
    internal_error("frame_rows " + str(frame_rows) + " outside 1..256");
  FrameResult f;
  const size_t mirrors = size_t(frame_rows) * kMirrorCols;
  f.codes.assign(mirrors, 0);
  f.corrected.assign(mirrors, 0);

  std::vector<std::vector<int>> lane_doses(
      kLanes, std::vector<int>(size_t(frame_rows) * kLaneCols));
  for (int r = 0; r < frame_rows; ++r) {
    for (int c = 0; c < kMirrorCols; ++c) {
      const MirrorTrace m = trace_mirror(s, p, t, k, c, r);
      f.corrected[size_t(r) * kMirrorCols + c] = m.corr;
      lane_doses[c / kLaneCols][size_t(r) * kLaneCols + c % kLaneCols] = m.a;
    }
  }

  std::vector<uint8_t> lane_codes;
  for (int lane = 0; lane < kLanes; ++lane) {
    int clamps = 0, worst = 0;
    halftone_lane(lane_doses[lane], frame_rows, t.levels, &lane_codes, &clamps,
                  &worst);
    f.clamp_events += clamps;
    f.max_abs_error = std::max(f.max_abs_error, worst);
    for (int r = 0; r < frame_rows; ++r)
      std::copy_n(lane_codes.begin() + size_t(r) * kLaneCols, kLaneCols,
                  f.codes.begin() + size_t(r) * kMirrorCols + lane * kLaneCols);
  }
  return f;
}

DoseStats dose_stats(const FrameResult& f, const Tables& t, int frame_rows) {
  const size_t mirrors = size_t(frame_rows) * kMirrorCols;
  if (frame_rows < 1 || f.codes.size() != mirrors ||
      f.corrected.size() != mirrors)
    internal_error("dose_stats: frame size does not match frame_rows");
  DoseStats d;
  d.column_mean.assign(kMirrorCols, 0.0);
  double sum = 0, sum_sq = 0;
  for (int r = 0; r < frame_rows; ++r) {
    for (int c = 0; c < kMirrorCols; ++c) {
      const size_t i = size_t(r) * kMirrorCols + c;
      const int q = f.codes[i];
      const int level = t.levels[q];
      const double err = double(level - f.corrected[i]);
      sum += err;
      sum_sq += err * err;
      d.column_mean[c] += level;
      ++d.histogram[q];
    }
  }
  d.mean_error = sum / double(mirrors);
  d.rms_error = std::sqrt(sum_sq / double(mirrors));
  for (double& v : d.column_mean) v /= frame_rows;
  return d;
}

WindowMisses window_misses(const Stripe& s, const StripeParams& p,
                           const Tables& t, int k, int frame_rows) {
  WindowMisses w;
  const int64_t ws = window_start(p, k);
  const int cols = kPixelsPerWord * s.words;
  for (int r = 0; r < frame_rows; ++r) {
    for (int c = 0; c < kMirrorCols; ++c) {
      int64_t x, y;
      mirror_coord(p, t, k, c, r, &x, &y);
      const int64_t xi = asr(x, 24), yi = asr(y, 24);
      const int lane = c / kLaneCols;
      for (int dy = 0; dy < 2; ++dy) {
        for (int dx = 0; dx < 2; ++dx) {
          const int64_t col = xi + dx, row = yi + dy;
          if (col < 0 || col >= cols || row < 0 || row >= s.rows)
            continue;
          if (col < kLaneCols * lane || col >= kLaneCols * lane + kWindowCols)
            ++w.lane;
          else if (row < ws || row >= ws + p.row_count)
            ++w.rows;
        }
      }
    }
  }
  return w;
}

// Case folder I/O

namespace {

bool read_lines(const std::string& path, std::vector<std::string>* lines,
                std::string* error) {
  std::ifstream in(path, std::ios::binary);
  if (!in) {
    *error = path + ": cannot open";
    return false;
  }
  std::stringstream buffer;
  buffer << in.rdbuf();
  const std::string text = buffer.str();
  lines->clear();
  size_t start = 0;
  while (start < text.size()) {
    size_t end = text.find('\n', start);
    if (end == std::string::npos) end = text.size();
    std::string line = text.substr(start, end - start);
    while (!line.empty() && (line.back() == '\r' || line.back() == ' ' ||
                             line.back() == '\t'))
      line.pop_back();
    lines->push_back(line);
    start = end + 1;
  }
  return true;
}

bool parse_int(const std::string& text, int64_t* value) {
  if (text.empty()) return false;
  size_t i = 0;
  bool negative = false;
  if (text[0] == '-' || text[0] == '+') {
    negative = text[0] == '-';
    i = 1;
  }
  if (i == text.size() || text.size() - i > 15) return false;
  int64_t v = 0;
  for (; i < text.size(); ++i) {
    if (text[i] < '0' || text[i] > '9') return false;
    v = v * 10 + (text[i] - '0');
  }
  *value = negative ? -v : v;
  return true;
}

bool read_values(const std::string& path, size_t count, std::vector<int>* out,
                 std::string* error) {
  std::vector<std::string> lines;
  if (!read_lines(path, &lines, error)) return false;
  if (lines.size() != count) {
    *error = path + ": " + str(lines.size()) + " lines, expected " + str(count);
    return false;
  }
  out->assign(count, 0);
  for (size_t i = 0; i < count; ++i) {
    int64_t v;
    if (!parse_int(lines[i], &v) || v < std::numeric_limits<int>::min() ||
        v > std::numeric_limits<int>::max()) {
      *error = path + ":" + str(i + 1) + ": not a decimal integer: '" +
               lines[i] + "'";
      return false;
    }
    (*out)[i] = int(v);
  }
  return true;
}

const char* const kParamNames[] = {
    "STRIPE_NUM", "FRAMES", "STRIPE_ROWS", "STRIPE_WORDS", "COS",
    "SIN",        "X0",     "Y0",          "PITCH",        "ROW_OFS",
    "ROW_COUNT",  "FRAME_ROWS"};

bool read_params(const std::string& dir, std::map<std::string, int64_t>* out,
                 std::string* error) {
  const std::string path = dir + "/params.txt";
  std::vector<std::string> lines;
  if (!read_lines(path, &lines, error)) return false;
  out->clear();
  for (size_t i = 0; i < lines.size(); ++i) {
    const std::string where = path + ":" + str(i + 1) + ": ";
    std::istringstream fields(lines[i]);
    std::string name, value, extra;
    if (!(fields >> name >> value) || (fields >> extra)) {
      *error = where + "expected 'NAME value': '" + lines[i] + "'";
      return false;
    }
    if (std::find(std::begin(kParamNames), std::end(kParamNames), name) ==
        std::end(kParamNames)) {
      *error = where + "unknown parameter " + name;
      return false;
    }
    if (out->count(name)) {
      *error = where + name + " given twice";
      return false;
    }
    int64_t v;
    if (!parse_int(value, &v)) {
      *error = where + "not a decimal integer: '" + value + "'";
      return false;
    }
    (*out)[name] = v;
  }
  return true;
}

bool in_int_range(int64_t v) {
  return v >= std::numeric_limits<int>::min() &&
         v <= std::numeric_limits<int>::max();
}

int hex_digit(char ch) {
  if (ch >= '0' && ch <= '9') return ch - '0';
  if (ch >= 'a' && ch <= 'f') return ch - 'a' + 10;
  if (ch >= 'A' && ch <= 'F') return ch - 'A' + 10;
  return -1;
}

}  // namespace

bool load_frame_rows(const std::string& dir, int* frame_rows,
                     std::string* error) {
  std::map<std::string, int64_t> values;
  if (!read_params(dir, &values, error)) return false;
  auto it = values.find("FRAME_ROWS");
  if (it == values.end()) {
    *error = dir + "/params.txt: FRAME_ROWS missing";
    return false;
  }
  if (it->second < 8 || it->second > kFrameRowsMax || it->second % 8 != 0) {
    *error = dir + "/params.txt: FRAME_ROWS " + str(it->second) +
             " is not a multiple of 8 in 8..256";
    return false;
  }
  *frame_rows = int(it->second);
  return true;
}

bool load_case(const std::string& dir, StripeParams* p, Tables* t, Stripe* s,
               std::string* error) {
  std::map<std::string, int64_t> values;
  if (!read_params(dir, &values, error)) return false;
  for (const char* name : kParamNames) {
    if (std::string(name) == "FRAME_ROWS") continue;
    if (!values.count(name)) {
      *error = dir + "/params.txt: " + name + " missing";
      return false;
    }
  }
  for (const char* name : {"STRIPE_NUM", "FRAMES", "STRIPE_ROWS",
                           "STRIPE_WORDS", "ROW_OFS", "ROW_COUNT"}) {
    if (!in_int_range(values[name])) {
      *error = dir + "/params.txt: " + name + " out of range";
      return false;
    }
  }
  p->stripe = int(values["STRIPE_NUM"]);
  p->frames = int(values["FRAMES"]);
  p->stripe_rows = int(values["STRIPE_ROWS"]);
  p->stripe_words = int(values["STRIPE_WORDS"]);
  p->cos_t = values["COS"];
  p->sin_t = values["SIN"];
  p->x0 = values["X0"];
  p->y0 = values["Y0"];
  p->pitch = values["PITCH"];
  p->row_ofs = int(values["ROW_OFS"]);
  p->row_count = int(values["ROW_COUNT"]);
  if (p->stripe_words < 1 || p->stripe_words > 64 || p->stripe_rows < 0 ||
      p->stripe_rows > (1 << 20) / p->stripe_words) {
    *error = dir + "/params.txt: STRIPE_ROWS " + str(p->stripe_rows) +
             " x STRIPE_WORDS " + str(p->stripe_words) +
             " does not fit a buffer half";
    return false;
  }

  if (!read_values(dir + "/grid.txt", kGridValues, &t->grid, error) ||
      !read_values(dir + "/gain.txt", kMirrorCols, &t->gain, error) ||
      !read_values(dir + "/offset.txt", kMirrorCols, &t->offset, error))
    return false;
  std::vector<int> levels;
  if (!read_values(dir + "/levels.txt", kLevels, &levels, error)) return false;
  std::copy(levels.begin(), levels.end(), t->levels.begin());

  // one YAW[k] a frame, always present, zeros for no correction
  if (p->frames < 1 || p->frames > 70) {
    *error = dir + "/params.txt: FRAMES " + str(p->frames) +
             " is outside 1..70";
    return false;
  }
  if (!read_values(dir + "/yaw.txt", size_t(p->frames), &p->yaw, error))
    return false;

  // stripe words, pixel p in bits 6p+5..6p
  const std::string path = dir + "/stripe.hex";
  std::vector<std::string> lines;
  if (!read_lines(path, &lines, error)) return false;
  const size_t words = size_t(p->stripe_rows) * p->stripe_words;
  if (lines.size() != words) {
    *error = path + ": " + str(lines.size()) + " lines, expected " +
             str(words) + " (STRIPE_ROWS x STRIPE_WORDS)";
    return false;
  }
  s->rows = p->stripe_rows;
  s->words = p->stripe_words;
  s->pixels.assign(words * kPixelsPerWord, 0);
  for (size_t i = 0; i < words; ++i) {
    const std::string& line = lines[i];
    bool good = line.size() == 27;
    uint8_t nibbles[27] = {};
    for (size_t d = 0; good && d < 27; ++d) {
      const int v = hex_digit(line[d]);
      good = v >= 0;
      nibbles[26 - d] = uint8_t(v);
    }
    if (!good) {
      *error = path + ":" + str(i + 1) + ": expected 27 hex digits: '" +
               line + "'";
      return false;
    }
    for (int px = 0; px < kPixelsPerWord; ++px) {
      int v = 0;
      for (int b = 0; b < 6; ++b) {
        const int bit = 6 * px + b;
        v |= ((nibbles[bit >> 2] >> (bit & 3)) & 1) << b;
      }
      s->pixels[i * kPixelsPerWord + px] = uint8_t(v);
    }
  }
  return true;
}

}  // namespace slm
