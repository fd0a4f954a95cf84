#include <algorithm>
#include <cmath>
#include <cstdlib>

#include "common.h"
#include "harness.h"
#include "reference.h"

using namespace fixture;
using harness::format;

namespace {

struct Expected {
  int k, c, r;
  int xi, yi, fx, fy;
  int p00, p10, p01, p11;
  int dose;
};

// P(col, row) = (5*col + 3*row) mod 64, X0 = 10 px, Y0 = 16 px, PITCH = 100 px
int ramp(int col, int row) { return (5 * col + 3 * row) % 64; }

slm::Stripe ramp_stripe() { return make_stripe(400, 58, ramp); }

slm::StripeParams ramp_params(const slm::Stripe& s, int64_t x_fraction, int64_t y_fraction) {
  slm::StripeParams p = params_for(s);
  p.frames = 2;
  p.x0 = 10 * kOne + x_fraction;
  p.y0 = 16 * kOne + y_fraction;
  p.pitch = 100 * kOne;
  return p;
}

void check_expected(const slm::Stripe& s, const slm::StripeParams& p,
                    const std::vector<Expected>& table) {
  slm::Tables t = plain_tables(step_levels(130));
  slm::FrameResult frames[2] = {slm::run_frame(s, p, t, 0, 256),
                                slm::run_frame(s, p, t, 1, 256)};

  for (const Expected& e : table) {
    std::string where = format("k %d c %d r %d", e.k, e.c, e.r);
    slm::MirrorTrace m = slm::trace_mirror(s, p, t, e.k, e.c, e.r);
    CHECK_EQ_AT(m.x, (int64_t{e.xi} << 24) + (int64_t{e.fx} << 16), where);
    CHECK_EQ_AT(m.y, (int64_t{e.yi} << 24) + (int64_t{e.fy} << 16), where);
    CHECK_EQ_AT(m.xi, e.xi, where);
    CHECK_EQ_AT(m.yi, e.yi, where);
    CHECK_EQ_AT(m.fx, e.fx, where);
    CHECK_EQ_AT(m.fy, e.fy, where);
    CHECK_EQ_AT(m.p00, e.p00, where);
    CHECK_EQ_AT(m.p10, e.p10, where);
    CHECK_EQ_AT(m.p01, e.p01, where);
    CHECK_EQ_AT(m.p11, e.p11, where);
    CHECK_EQ_AT(m.dose, e.dose, where);
    CHECK_EQ_AT(m.corr, e.dose, where);
    CHECK_EQ_AT(m.a, std::min(e.dose, 4030), where);
    CHECK_EQ_AT(frames[e.k].corrected.at(e.r * 1024 + e.c), e.dose, where);
  }

  for (int k = 0; k < 2; ++k) {
    reference::Frame expected = reference::frame(s, p, t, k, 256);
    CHECK(frames[k].corrected == expected.corrected);
    CHECK(frames[k].codes == expected.codes);
    CHECK_EQ(frames[k].clamp_events, expected.clamp_events);
    CHECK_EQ(frames[k].max_abs_error, expected.max_abs_error);
  }
}

}  // namespace

TEST(zero_rotation_integer_origin) {
  slm::Stripe s = ramp_stripe();
  slm::StripeParams p = ramp_params(s, 0, 0);
  check_expected(s, p, {
      {0, 0, 0, 10, 16, 0, 0, 34, 39, 37, 42, 2210},
      {0, 127, 0, 137, 16, 0, 0, 29, 34, 32, 37, 1885},
      {0, 128, 5, 138, 21, 0, 0, 49, 54, 52, 57, 3185},
      {0, 500, 100, 510, 116, 0, 0, 18, 23, 21, 26, 1170},
      {0, 1023, 255, 1033, 271, 0, 0, 26, 31, 29, 34, 1690},
      {1, 0, 0, 10, 116, 0, 0, 14, 19, 17, 22, 910},
      {1, 127, 0, 137, 116, 0, 0, 9, 14, 12, 17, 585},
      {1, 128, 5, 138, 121, 0, 0, 29, 34, 32, 37, 1885},
      {1, 500, 100, 510, 216, 0, 0, 62, 3, 1, 6, 4030},
      {1, 1023, 255, 1033, 371, 0, 0, 6, 11, 9, 14, 390},
  });
}

TEST(zero_rotation_half_pixel_origin) {
  slm::Stripe s = ramp_stripe();
  check_expected(s, ramp_params(s, kHalf, kHalf), {
      {0, 0, 0, 10, 16, 128, 128, 34, 39, 37, 42, 2470},
      {0, 127, 0, 137, 16, 128, 128, 29, 34, 32, 37, 2145},
      {0, 128, 5, 138, 21, 128, 128, 49, 54, 52, 57, 3445},
      {0, 500, 100, 510, 116, 128, 128, 18, 23, 21, 26, 1430},
      {0, 1023, 255, 1033, 271, 128, 128, 26, 31, 29, 34, 1950},
      {1, 0, 0, 10, 116, 128, 128, 14, 19, 17, 22, 1170},
      {1, 127, 0, 137, 116, 128, 128, 9, 14, 12, 17, 845},
      {1, 128, 5, 138, 121, 128, 128, 29, 34, 32, 37, 2145},
      {1, 500, 100, 510, 216, 128, 128, 62, 3, 1, 6, 1170},
      {1, 1023, 255, 1033, 371, 128, 128, 6, 11, 9, 14, 650},
  });

  // half a pixel in X alone tells the two axes apart
  check_expected(s, ramp_params(s, kHalf, 0), {
      {0, 0, 0, 10, 16, 128, 0, 34, 39, 37, 42, 2373},
      {0, 127, 0, 137, 16, 128, 0, 29, 34, 32, 37, 2048},
      {0, 128, 5, 138, 21, 128, 0, 49, 54, 52, 57, 3348},
      {0, 500, 100, 510, 116, 128, 0, 18, 23, 21, 26, 1333},
      {0, 1023, 255, 1033, 271, 128, 0, 26, 31, 29, 34, 1853},
      {1, 0, 0, 10, 116, 128, 0, 14, 19, 17, 22, 1073},
      {1, 127, 0, 137, 116, 128, 0, 9, 14, 12, 17, 748},
      {1, 128, 5, 138, 121, 128, 0, 29, 34, 32, 37, 2048},
      {1, 500, 100, 510, 216, 128, 0, 62, 3, 1, 6, 2113},
      {1, 1023, 255, 1033, 371, 128, 0, 6, 11, 9, 14, 553},
  });
}

TEST(exact_levels_give_exact_codes) {
  // Even pixels times 65 land exactly on the 130-step levels, so no residue forms
  slm::Stripe s = make_stripe(400, 58, [](int col, int row) { return 2 * (ramp(col, row) % 32); });
  slm::StripeParams p = ramp_params(s, 0, 0);
  slm::Tables t = plain_tables(step_levels(130));
  slm::FrameResult f = slm::run_frame(s, p, t, 0, 256);

  CHECK_EQ(f.codes.at(0), 2);
  CHECK_EQ(f.codes.at(127), 29);
  CHECK_EQ(f.codes.at(5 * 1024 + 128), 17);
  CHECK_EQ(f.codes.at(255 * 1024 + 1023), 26);
  for (int r = 0; r < 256; ++r)
    for (int c = 0; c < 1024; ++c)
      CHECK_EQ_AT(int(f.codes[r * 1024 + c]), (5 * (c + 10) + 3 * (r + 16)) % 32,
                  format("c %d r %d", c, r));
  CHECK_EQ(f.clamp_events, 0);
  CHECK_EQ(f.max_abs_error, 0);

  slm::DoseStats stats = slm::dose_stats(f, t, 256);
  CHECK_EQ(stats.mean_error, 0.0);
  CHECK_EQ(stats.rms_error, 0.0);
  long total = 0;
  for (long count : stats.histogram) total += count;
  CHECK_EQ(total, 256L * 1024);
  CHECK_EQ(stats.histogram[0], 256L * 1024 / 32);
}

TEST(bilinear_corners) {
  CHECK_EQ(slm::bilinear(0, 0, 0, 0, 0, 0), 0);
  CHECK_EQ(slm::bilinear(63, 63, 63, 63, 255, 255), 4095);
  CHECK_EQ(slm::bilinear(63, 0, 0, 0, 0, 0), 4095);
  CHECK_EQ(slm::bilinear(1, 0, 0, 0, 0, 0), 65);
  CHECK_EQ(slm::bilinear(0, 63, 0, 63, 255, 0), 4079);
  CHECK_EQ(slm::bilinear(63, 0, 0, 0, 1, 1), 4063);
  CHECK_EQ(slm::bilinear(10, 20, 30, 41, 128, 128), 1641);
  CHECK_EQ(slm::bilinear(10, 20, 30, 41, 128, 0), 975);
  CHECK_EQ(slm::bilinear(10, 20, 30, 41, 0, 128), 1300);
  CHECK_EQ(slm::bilinear(0, 1, 0, 0, 1, 0), 0);
  CHECK_EQ(slm::bilinear(0, 1, 0, 0, 128, 0), 33);
}

TEST(fetch_pixel_zero_rules) {
  auto nonzero = [](int col, int row) { return 1 + (7 * col + 11 * row) % 63; };
  slm::Stripe s = make_stripe(100, 58, nonzero);
  slm::StripeParams p = params_for(s);
  p.frames = 2;
  p.y0 = 30 * kOne;
  p.pitch = 50 * kOne;
  p.row_ofs = -16;
  p.row_count = 40;
  CHECK_EQ(slm::window_start(p, 0), 14);
  CHECK_EQ(slm::window_start(p, 1), 64);

  // lane window
  for (int lane = 0; lane < 8; ++lane) {
    int first = 128 * lane, last = 128 * lane + 147;
    std::string where = format("lane %d", lane);
    CHECK_EQ_AT(slm::fetch_pixel(s, p, 0, lane, first, 20), nonzero(first, 20), where);
    CHECK_EQ_AT(slm::fetch_pixel(s, p, 0, lane, first - 1, 20), 0, where);
    if (last < 1044)
      CHECK_EQ_AT(slm::fetch_pixel(s, p, 0, lane, last, 20), nonzero(last, 20), where);
    if (lane < 7)
      CHECK_EQ_AT(slm::fetch_pixel(s, p, 0, lane, last + 1, 20), 0, where);
  }
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 7, 1043, 20), nonzero(1043, 20));
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 7, 1044, 20), 0);
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 0, -1, 20), 0);

  // row window of the frame
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 1, 200, 13), 0);
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 1, 200, 14), nonzero(200, 14));
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 1, 200, 53), nonzero(200, 53));
  CHECK_EQ(slm::fetch_pixel(s, p, 0, 1, 200, 54), 0);
  CHECK_EQ(slm::fetch_pixel(s, p, 1, 1, 200, 63), 0);
  CHECK_EQ(slm::fetch_pixel(s, p, 1, 1, 200, 64), nonzero(200, 64));

  // end of the stripe inside the row window
  CHECK_EQ(slm::fetch_pixel(s, p, 1, 1, 200, 99), nonzero(200, 99));
  CHECK_EQ(slm::fetch_pixel(s, p, 1, 1, 200, 100), 0);
  CHECK_EQ(slm::fetch_pixel(s, p, 1, 1, 200, 103), 0);

  // rows above the stripe inside the row window
  slm::StripeParams top = p;
  top.y0 = 5 * kOne;
  CHECK_EQ(slm::window_start(top, 0), -11);
  CHECK_EQ(slm::fetch_pixel(s, top, 0, 3, 400, -1), 0);
  CHECK_EQ(slm::fetch_pixel(s, top, 0, 3, 400, -11), 0);
  CHECK_EQ(slm::fetch_pixel(s, top, 0, 3, 400, 0), nonzero(400, 0));

  // window start rounds YB down
  slm::StripeParams below = p;
  below.y0 = -3 * kOne - 1;
  CHECK_EQ(slm::window_start(below, 0), -20);
  below.row_ofs = 5;
  below.y0 = 7 * kOne + kOne - 1;
  CHECK_EQ(slm::window_start(below, 0), 12);
  CHECK_EQ(slm::window_start(below, 1), 62);

  // words of the row stride, where the lane window would still allow the column
  slm::Stripe narrow = make_stripe(100, 57, nonzero);
  slm::StripeParams narrow_params = p;
  narrow_params.stripe_words = 57;
  CHECK_EQ(slm::fetch_pixel(narrow, narrow_params, 0, 7, 1025, 20), nonzero(1025, 20));
  CHECK_EQ(slm::fetch_pixel(narrow, narrow_params, 0, 7, 1026, 20), 0);
  CHECK_EQ(slm::fetch_pixel(narrow, narrow_params, 0, 7, 1043, 20), 0);

  slm::Stripe small = make_stripe(40, 8, nonzero);
  slm::StripeParams small_params = p;
  small_params.stripe_words = 8;
  small_params.stripe_rows = 40;
  CHECK_EQ(slm::fetch_pixel(small, small_params, 0, 0, 143, 20), nonzero(143, 20));
  CHECK_EQ(slm::fetch_pixel(small, small_params, 0, 0, 144, 20), 0);
  CHECK_EQ(slm::fetch_pixel(small, small_params, 0, 0, 147, 20), 0);

  CHECK_EQ(s.pixel(200, 64), nonzero(200, 64));
  CHECK_EQ(narrow.pixel(1025, 99), nonzero(1025, 99));
}

TEST(correct_saturates) {
  CHECK_EQ(slm::correct(4095, 65535, 32767), 4095);
  CHECK_EQ(slm::correct(2000, 65535, 0), 4095);
  CHECK_EQ(slm::correct(1000, 16384, 3096), 4095);
  CHECK_EQ(slm::correct(1000, 16384, 3095), 4095);
  CHECK_EQ(slm::correct(1000, 16384, 3094), 4094);
  CHECK_EQ(slm::correct(0, 65535, -1), 0);
  CHECK_EQ(slm::correct(4095, 65535, -32768), 0);
  CHECK_EQ(slm::correct(100, 16384, -100), 0);
  CHECK_EQ(slm::correct(100, 16384, -99), 1);
  CHECK_EQ(slm::correct(100, 16384, -101), 0);

  // rounding of the gain product
  CHECK_EQ(slm::correct(1, 8192, 0), 1);
  CHECK_EQ(slm::correct(1, 8191, 0), 0);
  CHECK_EQ(slm::correct(3, 24576, 0), 5);
  CHECK_EQ(slm::correct(4095, 16384, 0), 4095);
  CHECK_EQ(slm::correct(2048, 0, 17), 17);
  CHECK_EQ(slm::correct(1234, 20000, -7), 1499);
}

TEST(level_clamp_limits_dose) {
  // mirrors 0..499 see pixel 63, 500..699 see 0 and the rest see 20
  auto split = [](int col, int) { return col < 510 ? 63 : (col < 710 ? 0 : 20); };
  slm::Stripe s = make_stripe(300, 58, split);
  slm::StripeParams p = params_for(s);
  p.x0 = 10 * kOne;
  p.y0 = 16 * kOne;

  Levels levels{};
  levels[0] = 200;
  for (int q = 1; q < 32; ++q) levels[q] = 200 + q * 120;
  levels[31] = 4000;
  slm::Tables t = plain_tables(levels);

  slm::MirrorTrace bright = slm::trace_mirror(s, p, t, 0, 100, 10);
  CHECK_EQ(bright.dose, 4095);
  CHECK_EQ(bright.corr, 4095);
  CHECK_EQ(bright.a, 4000);

  slm::MirrorTrace dark = slm::trace_mirror(s, p, t, 0, 600, 10);
  CHECK_EQ(dark.dose, 0);
  CHECK_EQ(dark.corr, 0);
  CHECK_EQ(dark.a, 200);

  slm::MirrorTrace middle = slm::trace_mirror(s, p, t, 0, 800, 10);
  CHECK_EQ(middle.dose, 1300);
  CHECK_EQ(middle.corr, 1300);
  CHECK_EQ(middle.a, 1300);

  // corrected dose below L[0] through the offset
  t.offset[800] = -1200;
  middle = slm::trace_mirror(s, p, t, 0, 800, 10);
  CHECK_EQ(middle.corr, 100);
  CHECK_EQ(middle.a, 200);

  slm::FrameResult f = slm::run_frame(s, p, t, 0, 8);
  CHECK_EQ(f.corrected.at(3 * 1024 + 100), 4095);
  CHECK_EQ(f.corrected.at(3 * 1024 + 600), 0);
  CHECK_EQ(f.corrected.at(3 * 1024 + 800), 100);
  CHECK_EQ(int(f.codes.at(3 * 1024 + 100)), 31);
  CHECK_EQ(int(f.codes.at(3 * 1024 + 600)), 0);
}

TEST(bright_area_leaves_no_residue) {
  // dose 4095 on mirror rows 0..199, dark from row 200, L[31] = 4000
  slm::Stripe s = make_stripe(300, 58, [](int, int row) { return row < 216 ? 63 : 0; });
  slm::StripeParams p = params_for(s);
  p.x0 = 10 * kOne;
  p.y0 = 16 * kOne;
  Levels levels{};
  for (int q = 0; q < 32; ++q) levels[q] = 4000 * q / 31;
  slm::Tables t = plain_tables(levels);

  slm::FrameResult f = slm::run_frame(s, p, t, 0, 256);
  for (int r = 0; r < 256; ++r) {
    for (int c = 0; c < 1024; ++c) {
      std::string where = format("c %d r %d", c, r);
      CHECK_EQ_AT(f.corrected[r * 1024 + c], r < 200 ? 4095 : 0, where);
      CHECK_EQ_AT(int(f.codes[r * 1024 + c]), r < 200 ? 31 : 0, where);
    }
  }
  CHECK_EQ(f.clamp_events, 0);
  CHECK_EQ(f.max_abs_error, 0);

  // Without the level clamp the same lane would light dark rows, so the check above can see it.
  std::vector<int> unclamped(256 * 128);
  for (int r = 0; r < 256; ++r)
    for (int j = 0; j < 128; ++j) unclamped[r * 128 + j] = r < 200 ? 4095 : 0;
  reference::Halftone leak = reference::halftone(unclamped, 256, levels, false);
  int lit = 0;
  for (int i = 200 * 128; i < 256 * 128; ++i) lit += leak.codes[i] != 0;
  CHECK(lit > 0);
}

TEST(validate_accepts_limits) {
  slm::StripeParams p;
  p.stripe_rows = 300;
  slm::Tables t = plain_tables(step_levels(130));
  CHECK_EQ(slm::validate(p, t), std::string());

  for (int sin_t : {kMaxSin, -kMaxSin}) {
    for (int cos_t : {kMinCos, kMaxCos}) {
      slm::StripeParams edge = p;
      edge.sin_t = sin_t;
      edge.cos_t = cos_t;
      CHECK_EQ_AT(slm::validate(edge, t), std::string(), format("SIN %d COS %d", sin_t, cos_t));
    }
  }

  slm::Tables grid = t;
  for (size_t i = 0; i < grid.grid.size(); ++i) grid.grid[i] = i % 3 ? kMaxGrid : -kMaxGrid;
  CHECK_EQ(slm::validate(p, grid), std::string());
}

TEST(validate_rejects_bad_levels) {
  slm::StripeParams p;
  p.stripe_rows = 300;
  slm::Tables t = plain_tables(step_levels(130));

  slm::Tables swapped = t;
  std::swap(swapped.levels[10], swapped.levels[11]);
  CHECK(!slm::validate(p, swapped).empty());

  slm::Tables first = t;
  first.levels[0] = 131;
  CHECK(!slm::validate(p, first).empty());

  for (int q : {1, 11, 31}) {
    slm::Tables flat = t;
    flat.levels[q] = flat.levels[q - 1];
    CHECK_EQ_AT(slm::validate(p, flat).empty(), false, format("L[%d] = L[%d]", q, q - 1));
  }

  slm::Tables falling = t;
  for (int q = 0; q < 32; ++q) falling.levels[q] = 4030 - 130 * q;
  CHECK(!slm::validate(p, falling).empty());
}

TEST(validate_rejects_out_of_range_registers) {
  slm::StripeParams p;
  p.stripe_rows = 300;
  slm::Tables t = plain_tables(step_levels(130));

  for (int64_t sin_t : {int64_t{kMaxSin} + 1, -int64_t{kMaxSin} - 1, int64_t{1} << 24}) {
    slm::StripeParams bad = p;
    bad.sin_t = sin_t;
    CHECK_EQ_AT(slm::validate(bad, t).empty(), false, format("SIN %lld", (long long)sin_t));
  }
  for (int64_t cos_t : {int64_t{kMinCos} - 1, int64_t{kMaxCos} + 1, int64_t{0}}) {
    slm::StripeParams bad = p;
    bad.cos_t = cos_t;
    CHECK_EQ_AT(slm::validate(bad, t).empty(), false, format("COS %lld", (long long)cos_t));
  }
  for (int index : {0, 1, 300, 593}) {
    for (int value : {kMaxGrid + 1, -kMaxGrid - 1}) {
      slm::Tables bad = t;
      bad.grid[index] = value;
      CHECK_EQ_AT(slm::validate(p, bad).empty(), false, format("grid[%d] = %d", index, value));
    }
  }
}

TEST(thresholds_of_uneven_table) {
  Levels uneven = {0,    7,    20,   21,   100,  101,  350,  352,  700,  703,  1000,
                   1500, 1501, 1600, 1777, 1900, 2000, 2100, 2222, 2300, 2301, 2500,
                   2750, 2999, 3000, 3300, 3500, 3700, 3800, 3900, 4000, 4095};
  Levels expected = {0,    4,    14,   21,   61,   101,  226,  351,  526,  702,  852,
                     1250, 1501, 1551, 1689, 1839, 1950, 2050, 2161, 2261, 2301, 2401,
                     2625, 2875, 3000, 3150, 3400, 3600, 3750, 3850, 3950, 4048};
  Levels got = slm::thresholds(uneven);
  for (int q = 1; q < 32; ++q) CHECK_EQ_AT(got[q], expected[q], format("T[%d]", q));

  Levels linear = slm::thresholds(step_levels(130));
  for (int q = 1; q < 32; ++q) CHECK_EQ_AT(linear[q], 130 * q - 65, format("T[%d]", q));
}

TEST(quantize_ties_and_ends) {
  Levels uneven = {0,    7,    20,   21,   100,  101,  350,  352,  700,  703,  1000,
                   1500, 1501, 1600, 1777, 1900, 2000, 2100, 2222, 2300, 2301, 2500,
                   2750, 2999, 3000, 3300, 3500, 3700, 3800, 3900, 4000, 4095};
  CHECK_EQ(slm::quantize(4, uneven), 1);
  CHECK_EQ(slm::quantize(3, uneven), 0);
  CHECK_EQ(slm::quantize(0, uneven), 0);
  CHECK_EQ(slm::quantize(-20000, uneven), 0);
  CHECK_EQ(slm::quantize(21, uneven), 3);
  CHECK_EQ(slm::quantize(20, uneven), 2);
  CHECK_EQ(slm::quantize(101, uneven), 5);
  CHECK_EQ(slm::quantize(100, uneven), 4);
  CHECK_EQ(slm::quantize(2301, uneven), 20);
  CHECK_EQ(slm::quantize(2300, uneven), 19);
  CHECK_EQ(slm::quantize(4048, uneven), 31);
  CHECK_EQ(slm::quantize(4047, uneven), 30);
  CHECK_EQ(slm::quantize(4095, uneven), 31);
  CHECK_EQ(slm::quantize(20000, uneven), 31);

  Levels t = slm::thresholds(uneven);
  for (int q = 1; q < 32; ++q) {
    CHECK_EQ_AT(slm::quantize(t[q], uneven), q, format("U = T[%d]", q));
    CHECK_EQ_AT(slm::quantize(t[q] - 1, uneven), q - 1, format("U = T[%d] - 1", q));
  }
}

TEST(hand_worked_two_rows) {
  Levels levels = {0,    100,  250,  400,  600,  850,  970,  1090, 1210, 1330, 1450,
                   1570, 1690, 1810, 1930, 2050, 2170, 2290, 2410, 2530, 2650, 2770,
                   2890, 3010, 3130, 3250, 3370, 3490, 3610, 3730, 3850, 3970};
  std::vector<int> a(2 * 128, 0);
  a[0] = 130;
  a[1] = 260;
  a[2] = 480;
  a[3] = 90;
  a[125] = 300;
  a[127] = 700;
  a[128 + 0] = 34;
  a[128 + 1] = 169;
  a[128 + 2] = 60;
  a[128 + 126] = 120;
  a[128 + 127] = 57;

  Levels t = slm::thresholds(levels);
  CHECK_EQ(t[1], 50);
  CHECK_EQ(t[2], 175);
  CHECK_EQ(t[3], 325);
  CHECK_EQ(t[4], 500);
  CHECK_EQ(t[5], 725);
  CHECK_EQ(t[6], 910);

  // U, Q, E, R, DL, D, DR and B, row by row
  struct Row {
    int j;
    reference::Step step;
  };
  std::vector<Row> row0 = {
      {0, {130, 1, 30, 13, 5, 9, 3, 0}},     {1, {273, 2, 23, 10, 4, 7, 2, 0}},
      {2, {490, 3, 90, 39, 16, 28, 7, 0}},   {3, {129, 1, 29, 12, 5, 9, 3, 0}},
      {4, {12, 0, 12, 5, 2, 3, 2, 0}},       {5, {5, 0, 5, 2, 0, 1, 2, 0}},
      {6, {2, 0, 2, 0, 0, 0, 2, 0}},         {7, {0, 0, 0, 0, 0, 0, 0, 0}},
      {125, {300, 2, 50, 21, 9, 15, 5, 0}},  {126, {21, 0, 21, 9, 3, 6, 3, 0}},
      {127, {709, 4, 109, 47, 20, 34, 8, 0}},
  };
  std::vector<Row> row1 = {
      {0, {52, 1, -48, -21, -9, -15, -3, 18}},   {1, {174, 1, 74, 32, 13, 23, 6, 26}},
      {2, {127, 1, 27, 11, 5, 8, 3, 35}},        {3, {29, 0, 29, 12, 5, 9, 3, 18}},
      {4, {18, 0, 18, 7, 3, 5, 3, 6}},           {7, {4, 0, 4, 1, 0, 1, 2, 2}},
      {8, {1, 0, 1, 0, 0, 0, 1, 0}},             {124, {9, 0, 9, 3, 1, 2, 3, 9}},
      {125, {21, 0, 21, 9, 3, 6, 3, 18}},        {126, {160, 1, 60, 26, 11, 18, 5, 31}},
      {127, {175, 2, -75, -33, -15, -24, -3, 92}},
  };

  // the second implementation must agree with the hand-worked steps
  reference::Halftone traced = reference::halftone(a, 2, levels, true);
  for (int row = 0; row < 2; ++row) {
    for (const Row& expected : row ? row1 : row0) {
      const reference::Step& got = traced.steps[row * 128 + expected.j];
      std::string where = format("row %d j %d", row, expected.j);
      CHECK_EQ_AT(got.u, expected.step.u, where);
      CHECK_EQ_AT(got.q, expected.step.q, where);
      CHECK_EQ_AT(got.e, expected.step.e, where);
      CHECK_EQ_AT(got.right, expected.step.right, where);
      CHECK_EQ_AT(got.down_left, expected.step.down_left, where);
      CHECK_EQ_AT(got.down, expected.step.down, where);
      CHECK_EQ_AT(got.down_right, expected.step.down_right, where);
      CHECK_EQ_AT(got.b, expected.step.b, where);
    }
  }
  CHECK_EQ(traced.dropped[0], -11);
  CHECK_EQ(traced.dropped[1], 25);
  CHECK_EQ(traced.dropped[2], 19);
  CHECK_EQ(traced.dropped[3], 15);
  CHECK_EQ(traced.dropped[127], -55);

  std::vector<uint8_t> expected_codes(2 * 128, 0);
  expected_codes[0] = 1;
  expected_codes[1] = 2;
  expected_codes[2] = 3;
  expected_codes[3] = 1;
  expected_codes[125] = 2;
  expected_codes[127] = 4;
  expected_codes[128 + 0] = 1;
  expected_codes[128 + 1] = 1;
  expected_codes[128 + 2] = 1;
  expected_codes[128 + 126] = 1;
  expected_codes[128 + 127] = 2;
  CHECK(traced.codes == expected_codes);

  std::vector<uint8_t> codes;
  int clamp_events = -1, max_abs_error = -1;
  slm::halftone_lane(a, 2, levels, &codes, &clamp_events, &max_abs_error);
  CHECK_EQ(codes.size(), size_t{256});
  for (size_t i = 0; i < std::min(codes.size(), expected_codes.size()); ++i)
    CHECK_EQ_AT(int(codes[i]), int(expected_codes[i]), format("row %zu j %zu", i / 128, i % 128));
  CHECK_EQ(clamp_events, 0);
  CHECK_EQ(max_abs_error, 109);
}

TEST(lane_edge_folding_conserves_residue) {
  Levels uneven = {0,    7,    20,   21,   100,  101,  350,  352,  700,  703,  1000,
                   1500, 1501, 1600, 1777, 1900, 2000, 2100, 2222, 2300, 2301, 2500,
                   2750, 2999, 3000, 3300, 3500, 3700, 3800, 3900, 4000, 4095};
  struct Block {
    Levels levels;
    int a;
  };
  std::vector<Block> blocks = {
      {step_levels(130), 1234}, {step_levels(130), 65},  {step_levels(130), 4000},
      {step_levels(130), 4030}, {uneven, 1234},          {uneven, 3},
      {uneven, 2600},           {uneven, 4090},
  };

  const int rows = 64;
  for (const Block& block : blocks) {
    std::vector<int> a(rows * 128, block.a);
    std::vector<uint8_t> codes;
    int clamp_events = -1;
    slm::halftone_lane(a, rows, block.levels, &codes, &clamp_events);
    reference::Halftone traced = reference::halftone(a, rows, block.levels, true);
    std::string where = format("A %d L[1] %d", block.a, block.levels[1]);

    CHECK_EQ_AT(clamp_events, 0, where);
    CHECK_EQ_AT(traced.clamp_events, 0, where);
    CHECK_EQ_AT(codes == traced.codes, true, where);

    // error of the model's codes against the residue left below the block
    int64_t error = 0;
    for (size_t i = 0; i < std::min(codes.size(), a.size()); ++i)
      error += a[i] - block.levels[codes[i]];
    int64_t residue = 0;
    for (int share : traced.dropped) residue += share;
    CHECK_EQ_AT(error, residue, where);

    // the same holds after every row of the block
    int64_t running = 0;
    for (int row = 0; row + 1 < rows; ++row) {
      for (int j = 0; j < 128; ++j) running += a[row * 128 + j] - block.levels[traced.codes[row * 128 + j]];
      int64_t below = 0;
      for (int j = 0; j < 128; ++j) below += traced.steps[(row + 1) * 128 + j].b;
      CHECK_EQ_AT(running, below, where + format(" row %d", row));
    }
  }
}

TEST(halftone_matches_reference_on_random_input) {
  Random random(11);
  for (int trial = 0; trial < 400; ++trial) {
    // sensible tables and three with extreme steps
    Levels levels = random_levels(random);
    if (trial % 4 == 1) {
      levels[0] = 0;
      for (int q = 1; q < 32; ++q) levels[q] = 4064 + q;
    } else if (trial % 4 == 2) {
      for (int q = 0; q < 31; ++q) levels[q] = q;
      levels[31] = 4095;
    } else if (trial % 4 == 3) {
      levels[0] = 0;
      for (int q = 1; q < 31; ++q) levels[q] = 2000 + q;
      levels[31] = 4095;
    }

    int rows = random.pick(1, 24);
    int style = random.pick(0, 2);
    std::vector<int> a(rows * 128);
    for (size_t i = 0; i < a.size(); ++i) {
      int j = static_cast<int>(i % 128), row = static_cast<int>(i / 128);
      if (style == 0)
        a[i] = random.pick(levels[0], levels[31]);
      else if (style == 1)
        a[i] = random.pick(0, 1) ? levels[0] : levels[31];
      else
        a[i] = (row + j / 8) % 2 ? (levels[0] + levels[1]) / 2 : (levels[30] + levels[31]) / 2;
    }

    std::vector<uint8_t> codes;
    int clamp_events = -1, max_abs_error = -1;
    slm::halftone_lane(a, rows, levels, &codes, &clamp_events, &max_abs_error);
    reference::Halftone expected = reference::halftone(a, rows, levels, false);
    std::string where = format("trial %d rows %d", trial, rows);
    CHECK_EQ_AT(codes == expected.codes, true, where);
    CHECK_EQ_AT(clamp_events, expected.clamp_events, where);
    CHECK_EQ_AT(max_abs_error, expected.max_abs_error, where);
    CHECK_EQ_AT(max_abs_error <= 14564, true, where);
  }
}

TEST(random_frames_match_reference) {
  Random random(7);
  for (int trial = 0; trial < 10; ++trial) {
    int words = random.pick(50, 64);
    int rows = random.pick(40, 400);
    slm::Stripe s = make_stripe(rows, words, [&](int col, int row) {
      return (row / 9 + col / 13) % 3 ? random.pick(0, 63) : (col + row) % 64;
    });
    slm::StripeParams p = params_for(s);
    int frame_rows = 8 << random.pick(0, 3);
    p.frames = 3;
    p.cos_t = random.range(kMinCos, kMaxCos);
    p.sin_t = random.range(-kMaxSin, kMaxSin);
    p.x0 = random.range(8 * kOne, 12 * kOne);
    p.y0 = random.range(-20 * kOne, 60 * kOne);
    p.pitch = random.range((frame_rows - 2) * kOne, (frame_rows + 2) * kOne);
    p.row_ofs = random.pick(-20, 0);
    p.row_count = random.pick(frame_rows, frame_rows + 40);

    slm::Tables t = plain_tables(random_levels(random));
    for (int& value : t.grid) value = random.pick(-kMaxGrid, kMaxGrid);
    for (int c = 0; c < 1024; ++c) {
      t.gain[c] = random.pick(0, 7) ? random.pick(12000, 22000) : random.pick(0, 65535);
      t.offset[c] = random.pick(0, 7) ? random.pick(-300, 300) : random.pick(-5000, 5000);
    }
    std::string setup = format("trial %d", trial);
    CHECK_EQ_AT(slm::validate(p, t), std::string(), setup);

    for (int k = 0; k < p.frames; ++k) {
      std::string where = setup + format(" frame %d", k);
      slm::FrameResult got = slm::run_frame(s, p, t, k, frame_rows);
      reference::Frame expected = reference::frame(s, p, t, k, frame_rows);
      CHECK_EQ_AT(got.corrected == expected.corrected, true, where);
      CHECK_EQ_AT(got.codes == expected.codes, true, where);
      CHECK_EQ_AT(got.clamp_events, expected.clamp_events, where);
      CHECK_EQ_AT(got.max_abs_error, expected.max_abs_error, where);
      CHECK_EQ_AT(slm::window_start(p, k), reference::window_start(p, k), where);
    }

    for (int sample = 0; sample < 400; ++sample) {
      int k = random.pick(0, p.frames - 1);
      int c = random.pick(0, 1023);
      int r = random.pick(0, frame_rows - 1);
      std::string where = setup + format(" k %d c %d r %d", k, c, r);
      slm::MirrorTrace got = slm::trace_mirror(s, p, t, k, c, r);
      reference::Mirror expected = reference::mirror(s, p, t, k, c, r);
      CHECK_EQ_AT(got.x, expected.coord.x, where);
      CHECK_EQ_AT(got.y, expected.coord.y, where);
      CHECK_EQ_AT(got.xi, expected.xi, where);
      CHECK_EQ_AT(got.yi, expected.yi, where);
      CHECK_EQ_AT(got.fx, expected.fx, where);
      CHECK_EQ_AT(got.fy, expected.fy, where);
      CHECK_EQ_AT(got.p00, expected.p00, where);
      CHECK_EQ_AT(got.p10, expected.p10, where);
      CHECK_EQ_AT(got.p01, expected.p01, where);
      CHECK_EQ_AT(got.p11, expected.p11, where);
      CHECK_EQ_AT(got.dose, expected.dose, where);
      CHECK_EQ_AT(got.corr, expected.corrected, where);
      CHECK_EQ_AT(got.a, expected.a, where);

      int lane = random.pick(0, 7);
      int col = random.pick(128 * lane - 3, 128 * lane + 150);
      int row = random.pick(-5, rows + 5);
      CHECK_EQ_AT(slm::fetch_pixel(s, p, k, lane, col, row),
                  reference::pixel(s, p, k, lane, col, row),
                  where + format(" lane %d col %d row %d", lane, col, row));
    }
  }

  for (int sample = 0; sample < 20000; ++sample) {
    int p00 = random.pick(0, 63), p10 = random.pick(0, 63);
    int p01 = random.pick(0, 63), p11 = random.pick(0, 63);
    int fx = random.pick(0, 255), fy = random.pick(0, 255);
    CHECK_EQ_AT(slm::bilinear(p00, p10, p01, p11, fx, fy),
                reference::bilinear(p00, p10, p01, p11, fx, fy),
                format("%d %d %d %d %d %d", p00, p10, p01, p11, fx, fy));
    int dose = random.pick(0, 4095), gain = random.pick(0, 65535), offset = random.pick(-32768, 32767);
    CHECK_EQ_AT(slm::correct(dose, gain, offset), reference::correct(dose, gain, offset),
                format("%d %d %d", dose, gain, offset));
  }
}

TEST(validate_rejects_out_of_range_fields) {
  slm::StripeParams p;
  p.stripe_rows = 300;
  slm::Tables t = plain_tables(step_levels(130));

  auto rejects = [&](const slm::StripeParams& params, const slm::Tables& tables, const char* what) {
    CHECK_EQ_AT(slm::validate(params, tables).empty(), false, what);
  };
  slm::StripeParams bad = p;
  bad.frames = 0;
  rejects(bad, t, "FRAMES 0");
  bad.frames = 71;
  rejects(bad, t, "FRAMES 71");
  bad = p;
  bad.stripe_words = 0;
  rejects(bad, t, "STRIPE_WORDS 0");
  bad.stripe_words = 65;
  rejects(bad, t, "STRIPE_WORDS 65");
  bad = p;
  bad.row_count = 0;
  rejects(bad, t, "ROW_COUNT 0");
  bad.row_count = 1025;
  rejects(bad, t, "ROW_COUNT 1025");
  bad = p;
  bad.row_ofs = -32769;
  rejects(bad, t, "ROW_OFS -32769");
  bad = p;
  bad.x0 = int64_t{1} << 39;
  rejects(bad, t, "X0 2^39");

  slm::Tables table = t;
  table.levels[31] = 4096;
  rejects(p, table, "L[31] 4096");
  table = t;
  table.levels[0] = -1;
  rejects(p, table, "L[0] -1");
  table = t;
  table.gain[3] = 65536;
  rejects(p, table, "GAIN 65536");
  table = t;
  table.gain[3] = -1;
  rejects(p, table, "GAIN -1");
  table = t;
  table.offset[3] = 32768;
  rejects(p, table, "OFFSET 32768");
  table = t;
  table.offset[3] = -32769;
  rejects(p, table, "OFFSET -32769");
  table = t;
  table.grid.pop_back();
  rejects(p, table, "grid size");
}

TEST(dose_stats_of_known_frame) {
  slm::Tables t = plain_tables(step_levels(130));
  slm::FrameResult f;
  f.codes.assign(8 * 1024, 0);
  f.corrected.assign(8 * 1024, 100);
  for (int i = 0; i < 8 * 1024; ++i) f.codes[i] = i % 2 ? 1 : 2;

  slm::DoseStats stats = slm::dose_stats(f, t, 8);
  CHECK(std::abs(stats.mean_error - 95.0) < 1e-9);
  CHECK(std::abs(stats.rms_error - std::sqrt(13250.0)) < 1e-9);
  CHECK_EQ(stats.histogram[1], 4096L);
  CHECK_EQ(stats.histogram[2], 4096L);
  CHECK_EQ(stats.histogram[0], 0L);
  CHECK_EQ(stats.column_mean.size(), size_t{1024});
  if (stats.column_mean.size() == 1024) {
    CHECK(std::abs(stats.column_mean[0] - 260.0) < 1e-9);
    CHECK(std::abs(stats.column_mean[1] - 130.0) < 1e-9);
  }
}
