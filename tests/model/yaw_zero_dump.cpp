// Per-frame results of a case folder as text, for yaw_zero_compare.sh
#include <cstdio>
#include <string>

#include "slm_model.h"

int main(int argc, char** argv) {
#ifdef WITH_YAW
  const char* usage = "usage: %s CASE zero|empty\n";
  const int arguments = 3;
#else
  const char* usage = "usage: %s CASE\n";
  const int arguments = 2;
#endif
  if (argc != arguments) {
    std::fprintf(stderr, usage, argv[0]);
    return 2;
  }

  slm::StripeParams p;
  slm::Tables t;
  slm::Stripe s;
  std::string error;
  int frame_rows = 0;
  if (!slm::load_case(argv[1], &p, &t, &s, &error) ||
      !slm::load_frame_rows(argv[1], &frame_rows, &error)) {
    std::fprintf(stderr, "%s: %s\n", argv[1], error.c_str());
    return 2;
  }

#ifdef WITH_YAW
  // the case's own table must already be all zero
  if (p.yaw.size() != static_cast<size_t>(p.frames)) {
    std::fprintf(stderr, "%s: %zu yaw entries for %d frames\n", argv[1], p.yaw.size(), p.frames);
    return 1;
  }
  for (int yaw : p.yaw)
    if (yaw != 0) {
      std::fprintf(stderr, "%s: yaw entry %d is not zero\n", argv[1], yaw);
      return 1;
    }
  std::string table = argv[2];
  if (table == "empty")
    p.yaw.clear();
  else if (table != "zero") {
    std::fprintf(stderr, usage, argv[0]);
    return 2;
  }
#endif

  for (int k = 0; k < p.frames; ++k) {
    slm::FrameResult f = slm::run_frame(s, p, t, k, frame_rows);
    std::printf("frame %d clamp_events %d max_abs_error %d\n", k, f.clamp_events,
                f.max_abs_error);

    for (int r = 0; r < frame_rows; ++r) {
      std::printf("codes %d", r);
      for (int c = 0; c < slm::kMirrorCols; ++c)
        std::printf(" %d", f.codes[r * slm::kMirrorCols + c]);
      std::printf("\ncorrected %d", r);
      for (int c = 0; c < slm::kMirrorCols; ++c)
        std::printf(" %d", f.corrected[r * slm::kMirrorCols + c]);
      std::printf("\n");
    }

    // %a keeps every bit of the statistics
    slm::DoseStats stats = slm::dose_stats(f, t, frame_rows);
    std::printf("mean_error %a rms_error %a\nhistogram", stats.mean_error, stats.rms_error);
    for (long count : stats.histogram) std::printf(" %ld", count);
    std::printf("\ncolumn_mean");
    for (double mean : stats.column_mean) std::printf(" %a", mean);

    slm::WindowMisses misses = slm::window_misses(s, p, t, k, frame_rows);
    std::printf("\nwindow_misses %ld %ld\n", misses.lane, misses.rows);
  }
  return 0;
}
