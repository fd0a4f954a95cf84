// Bit-exact reference model of resampling and halftoning
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace slm {

constexpr int kMirrorCols = 1024;
constexpr int kLanes = 8;
constexpr int kLaneCols = 128;
constexpr int kWindowCols = 148;
constexpr int kPixelsPerWord = 18;
constexpr int kGridCols = 33;
constexpr int kGridRows = 9;
constexpr int kGridValues = kGridCols * kGridRows * 2;
constexpr int kLevels = 32;

struct StripeParams {
  int stripe = 0;           // STRIPE_NUM
  int frames = 1;           // FRAMES
  int stripe_rows = 0;      // STRIPE_ROWS
  int stripe_words = 58;    // STRIPE_WORDS
  int64_t cos_t = 1 << 24;  // COS, Q8.24
  int64_t sin_t = 0;        // SIN, Q8.24
  int64_t x0 = 0;           // X0, Q16.24
  int64_t y0 = 0;           // Y0, Q16.24
  int64_t pitch = 0;        // PITCH, Q16.24
  int row_ofs = -16;        // ROW_OFS
  int row_count = 288;      // ROW_COUNT
  std::vector<int> yaw;     // YAW[k] for k = 0..FRAMES-1, empty means all zero
};

struct Tables {
  std::vector<int> grid;            // kGridValues, index (gr*33 + gc)*2 + comp
  std::vector<int> gain;            // kMirrorCols, Q2.14
  std::vector<int> offset;          // kMirrorCols, signed
  std::array<int, kLevels> levels{};
};

struct Stripe {
  int rows = 0;
  int words = 0;
  std::vector<uint8_t> pixels;      // rows * words * 18, row-major
  int pixel(int col, int row) const;  // raw stored pixel, no window rules
};

// One mirror's intermediate values, for tests and debugging
struct MirrorTrace {
  int64_t x = 0, y = 0;     // Q.24 stripe coordinates
  int xi = 0, yi = 0, fx = 0, fy = 0;
  int p00 = 0, p10 = 0, p01 = 0, p11 = 0;
  int dose = 0;             // DOSE
  int corr = 0;             // CS, corrected and saturated to 12 bits
  int a = 0;                // A, clamped to the level range
};

struct FrameResult {
  std::vector<uint8_t> codes;       // frame_rows * 1024, row-major
  std::vector<int> corrected;       // CS for every mirror, same order
  int clamp_events = 0;             // times the row residue clamp acted
  int max_abs_error = 0;            // largest abs(E) seen
};

struct DoseStats {
  double mean_error = 0;            // mean of L[Q] - CS over the frame
  double rms_error = 0;
  std::vector<double> column_mean;  // mean L[Q] per mirror column
  std::array<long, kLevels> histogram{};
};

// Empty string when the parameters and tables are inside the specification's
// limits and the level table is strictly increasing; otherwise the reason.
std::string validate(const StripeParams& p, const Tables& t);

// Frame k's values after the stage-yaw correction, all Q.24
struct FrameCoords {
  int64_t dc = 0, ds = 0;        // DC, DS
  int64_t cos_t = 0, sin_t = 0;  // COS_k, SIN_k
  int64_t x0 = 0, yb = 0;        // X0_k, YB_k
};

// Pieces of the lane arithmetic, exposed for unit tests
FrameCoords frame_coords(const StripeParams& p, int k);
void mirror_coord(const StripeParams& p, const Tables& t, int k, int c, int r,
                  int64_t* x, int64_t* y);
int64_t window_start(const StripeParams& p, int k);          // WS(k)
int fetch_pixel(const Stripe& s, const StripeParams& p, int k, int lane,
                int col, int row);                           // P(col, row)
int bilinear(int p00, int p10, int p01, int p11, int fx, int fy);  // DOSE
int correct(int dose, int gain, int offset);                 // CS
std::array<int, kLevels> thresholds(const std::array<int, kLevels>& levels);
int quantize(int u, const std::array<int, kLevels>& levels); // Q

// Halftone one lane over a block of rows. a holds A for rows x 128 mirrors;
// codes receives Q. Residue starts at zero on the first row.
void halftone_lane(const std::vector<int>& a, int rows,
                   const std::array<int, kLevels>& levels,
                   std::vector<uint8_t>* codes, int* clamp_events = nullptr,
                   int* max_abs_error = nullptr);

MirrorTrace trace_mirror(const Stripe& s, const StripeParams& p,
                         const Tables& t, int k, int c, int r);

// Whole frame k with frame_rows mirror rows (256 on the board)
FrameResult run_frame(const Stripe& s, const StripeParams& p, const Tables& t,
                      int k, int frame_rows);

DoseStats dose_stats(const FrameResult& f, const Tables& t, int frame_rows);

// Neighbor fetches of frame k that fall inside the stored stripe but were
// turned to zero by the lane window or by the frame's row window
struct WindowMisses {
  long lane = 0;
  long rows = 0;
};

WindowMisses window_misses(const Stripe& s, const StripeParams& p,
                           const Tables& t, int k, int frame_rows);

// Case folder I/O (formats in the specification's section on model files)
bool load_case(const std::string& dir, StripeParams* p, Tables* t, Stripe* s,
               std::string* error);

// FRAME_ROWS from a case folder's params.txt
bool load_frame_rows(const std::string& dir, int* frame_rows,
                     std::string* error);

}  // namespace slm
