#include <algorithm>
#include <climits>

#include "common.h"
#include "harness.h"
#include "reference.h"

using namespace fixture;
using harness::format;

namespace {

enum class Grid { positive, negative, checker, random };

struct Corner {
  int64_t sin_t;
  int64_t cos_t;
  Grid grid;
  bool fraction;
};

constexpr int kLastFrame = 69;
constexpr int kFrameRows = 256;

slm::Tables corner_tables(Grid grid) {
  slm::Tables t = plain_tables(step_levels(130));
  Random random(3);
  for (int gr = 0; gr < slm::kGridRows; ++gr) {
    for (int gc = 0; gc < slm::kGridCols; ++gc) {
      int sign = (gr + gc) % 2 ? 1 : -1;
      for (int component = 0; component < 2; ++component) {
        int value = 0;
        switch (grid) {
          case Grid::positive: value = kMaxGrid; break;
          case Grid::negative: value = -kMaxGrid; break;
          case Grid::checker: value = (component ? -sign : sign) * kMaxGrid; break;
          case Grid::random: value = random.pick(-kMaxGrid, kMaxGrid); break;
        }
        grid_node(t, component, gr, gc) = value;
      }
    }
  }
  return t;
}

// X0 = 10 px and Y0 = 20 px, plus almost a whole pixel when fraction is set
slm::StripeParams corner_params(const Corner& corner) {
  slm::StripeParams p;
  p.frames = kLastFrame + 1;
  p.cos_t = corner.cos_t;
  p.sin_t = corner.sin_t;
  p.x0 = 10 * kOne + (corner.fraction ? kOne - 1 : 0);
  p.y0 = 20 * kOne + (corner.fraction ? kOne - 1 : 0);
  p.pitch = 256 * kOne + kOne / 4;
  p.stripe_rows = static_cast<int>((21 * kOne + kLastFrame * p.pitch) >> 24) + 300;
  return p;
}

std::vector<Corner> corners() {
  std::vector<Corner> list;
  for (int64_t sin_t : {int64_t{kMaxSin}, -int64_t{kMaxSin}})
    for (int64_t cos_t : {int64_t{kMinCos}, int64_t{kMaxCos}})
      for (Grid grid : {Grid::positive, Grid::negative, Grid::checker, Grid::random})
        for (bool fraction : {false, true}) list.push_back({sin_t, cos_t, grid, fraction});
  return list;
}

std::string describe(const Corner& corner, int k) {
  return format("SIN %lld COS %lld grid %d fraction %d frame %d", (long long)corner.sin_t,
                (long long)corner.cos_t, int(corner.grid), int(corner.fraction), k);
}

// Adds COS per column, subtracts SIN per row and steps the grid sums, as the lanes do
std::vector<reference::Coord> accumulate(const slm::StripeParams& p, const slm::Tables& t,
                                         int k, int frame_rows) {
  std::vector<reference::Coord> out(static_cast<size_t>(frame_rows) * slm::kMirrorCols);
  std::array<std::array<int64_t, slm::kGridCols>, 2> column{};
  for (int component = 0; component < 2; ++component)
    for (int gc = 0; gc < slm::kGridCols; ++gc)
      column[component][gc] = 32 * int64_t{t.grid[gc * 2 + component]};

  int64_t row_x = p.x0;
  int64_t row_y = p.y0 + int64_t{k} * p.pitch;
  for (int r = 0; r < frame_rows; ++r) {
    int64_t x = row_x, y = row_y;
    int64_t dx = 32 * column[0][0], dy = 32 * column[1][0];
    for (int c = 0; c < slm::kMirrorCols; ++c) {
      out[static_cast<size_t>(r) * slm::kMirrorCols + c] = {x + 4 * dx, y + 4 * dy};
      int gc = c >> 5;
      x += p.cos_t;
      y += p.sin_t;
      dx += column[0][gc + 1] - column[0][gc];
      dy += column[1][gc + 1] - column[1][gc];
    }

    row_x -= p.sin_t;
    row_y += p.cos_t;
    int gr = r >> 5;
    if (gr + 1 >= slm::kGridRows) continue;
    for (int component = 0; component < 2; ++component)
      for (int gc = 0; gc < slm::kGridCols; ++gc)
        column[component][gc] += t.grid[((gr + 1) * slm::kGridCols + gc) * 2 + component] -
                                 t.grid[(gr * slm::kGridCols + gc) * 2 + component];
  }
  return out;
}

struct Reach {
  int64_t low_x = INT64_MAX, high_x = INT64_MIN;
  int64_t low_y = INT64_MAX, high_y = INT64_MIN;
};

// Counts neighbors outside the lane window, the row window or the stored stripe
long count_outside(const slm::StripeParams& p, int k, const std::vector<reference::Coord>& coords,
                   Reach* reach) {
  int64_t start = reference::window_start(p, k);
  int64_t base = (p.y0 + int64_t{k} * p.pitch) >> 24;
  long outside = 0;
  for (size_t i = 0; i < coords.size(); ++i) {
    int c = static_cast<int>(i % slm::kMirrorCols);
    int lane = c / slm::kLaneCols;
    int64_t xi = coords[i].x >> 24, yi = coords[i].y >> 24;
    bool inside = xi >= 128 * lane && xi + 1 <= 128 * lane + 147 &&
                  xi + 1 < slm::kPixelsPerWord * p.stripe_words && yi >= start &&
                  yi + 1 < start + p.row_count && yi >= 0 && yi + 1 < p.stripe_rows;
    outside += !inside;
    if (reach) {
      reach->low_x = std::min(reach->low_x, xi - 128 * lane);
      reach->high_x = std::max(reach->high_x, xi + 1 - 128 * lane);
      reach->low_y = std::min(reach->low_y, yi - base);
      reach->high_y = std::max(reach->high_y, yi + 1 - base);
    }
  }
  return outside;
}

}  // namespace

TEST(coordinates_match_incremental_accumulation) {
  for (const Corner& corner : corners()) {
    slm::StripeParams p = corner_params(corner);
    slm::Tables t = corner_tables(corner.grid);
    CHECK_EQ_AT(slm::validate(p, t), std::string(), describe(corner, 0));

    for (int k : {0, kLastFrame}) {
      std::vector<reference::Coord> stepped = accumulate(p, t, k, kFrameRows);
      long mismatches = 0;
      for (int r = 0; r < kFrameRows; ++r) {
        for (int c = 0; c < slm::kMirrorCols; ++c) {
          const reference::Coord& expected = stepped[static_cast<size_t>(r) * slm::kMirrorCols + c];
          int64_t x = 0, y = 0;
          slm::mirror_coord(p, t, k, c, r, &x, &y);
          reference::Coord direct = reference::coord(p, t, k, c, r);
          if (x != expected.x || y != expected.y || direct.x != expected.x ||
              direct.y != expected.y) {
            if (mismatches++ == 0)
              harness::fail(__FILE__, __LINE__,
                            format("c %d r %d: model (%lld, %lld), stepped (%lld, %lld), "
                                   "direct (%lld, %lld)", c, r, (long long)x, (long long)y,
                                   (long long)expected.x, (long long)expected.y,
                                   (long long)direct.x, (long long)direct.y) +
                                " at " + describe(corner, k));
          }
        }
      }
      CHECK_EQ_AT(mismatches, 0L, describe(corner, k));
    }
  }
}

TEST(default_row_window_covers_extremes) {
  Reach reach;
  slm::Stripe s;
  for (const Corner& corner : corners()) {
    slm::StripeParams p = corner_params(corner);
    slm::Tables t = corner_tables(corner.grid);
    CHECK_EQ(p.row_ofs, -16);
    CHECK_EQ(p.row_count, 288);
    if (s.rows != p.stripe_rows) s = make_stripe(p.stripe_rows, 58, [](int col, int row) { return col + row; });

    for (int k : {0, kLastFrame}) {
      std::vector<reference::Coord> coords(static_cast<size_t>(kFrameRows) * slm::kMirrorCols);
      for (int r = 0; r < kFrameRows; ++r)
        for (int c = 0; c < slm::kMirrorCols; ++c) {
          reference::Coord& coord = coords[static_cast<size_t>(r) * slm::kMirrorCols + c];
          slm::mirror_coord(p, t, k, c, r, &coord.x, &coord.y);
        }
      CHECK_EQ_AT(count_outside(p, k, coords, &reach), 0L, describe(corner, k));

      slm::WindowMisses misses = slm::window_misses(s, p, t, k, kFrameRows);
      CHECK_EQ_AT(misses.lane, 0L, describe(corner, k));
      CHECK_EQ_AT(misses.rows, 0L, describe(corner, k));
    }
  }

  // The corners reach rows -15 and 271, which the default window was sized for,
  // and columns 3 and 145 of the 148-column lane window.
  CHECK_EQ(reach.low_y, -15);
  CHECK_EQ(reach.high_y, 271);
  CHECK_EQ(reach.low_x, 3);
  CHECK_EQ(reach.high_x, 145);
}

TEST(short_windows_are_detected) {
  slm::Stripe s = make_stripe(400, 58, [](int col, int row) { return col + row; });
  struct Case {
    Corner corner;
    int row_ofs, row_count;
    int64_t x0;
    bool lane;
  };
  std::vector<Case> cases = {
      {{-kMaxSin, kMaxCos, Grid::negative, false}, -14, 288, 10 * kOne, false},
      {{kMaxSin, kMaxCos, Grid::positive, true}, -16, 286, 10 * kOne, false},
      {{-kMaxSin, kMaxCos, Grid::positive, false}, -16, 288, 13 * kOne + kHalf, true},
  };

  for (const Case& test : cases) {
    slm::StripeParams p = corner_params(test.corner);
    p.frames = 1;
    p.stripe_rows = 400;
    p.row_ofs = test.row_ofs;
    p.row_count = test.row_count;
    p.x0 = test.x0;
    slm::Tables t = corner_tables(test.corner.grid);
    std::string where = format("ROW_OFS %d ROW_COUNT %d", test.row_ofs, test.row_count);

    std::vector<reference::Coord> coords(static_cast<size_t>(kFrameRows) * slm::kMirrorCols);
    for (int r = 0; r < kFrameRows; ++r)
      for (int c = 0; c < slm::kMirrorCols; ++c)
        coords[static_cast<size_t>(r) * slm::kMirrorCols + c] = reference::coord(p, t, 0, c, r);
    CHECK_EQ_AT(count_outside(p, 0, coords, nullptr) > 0, true, where);

    slm::WindowMisses misses = slm::window_misses(s, p, t, 0, kFrameRows);
    CHECK_EQ_AT(misses.lane > 0, test.lane, where);
    CHECK_EQ_AT(misses.rows > 0, !test.lane, where);
  }
}
