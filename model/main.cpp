// Command-line front end of the reference model
#include <chrono>
#include <cstdio>
#include <cstring>
#include <string>

#include "slm_model.h"

namespace {

const char kUsage[] =
    "usage: slm_model --case DIR [--frames A:B] [--codes OUT.hex] "
    "[--stats OUT.txt]\n"
    "\n"
    "Runs frames A to B-1 of the case in DIR (default: every frame) and\n"
    "prints one summary line a frame. --frames A runs frame A alone.\n"
    "\n"
    "Case folder:\n"
    "  params.txt    lines 'NAME value', decimal: STRIPE_NUM FRAMES STRIPE_ROWS\n"
    "                STRIPE_WORDS COS SIN X0 Y0 PITCH ROW_OFS ROW_COUNT\n"
    "                FRAME_ROWS (multiple of 8, at most 256)\n"
    "  stripe.hex    STRIPE_ROWS*STRIPE_WORDS lines, row-major, 27 hex digits\n"
    "                each (one 108-bit word, pixel p in bits 6p+5..6p)\n"
    "  grid.txt      594 decimal lines, index (gr*33 + gc)*2 + (0 GX, 1 GY)\n"
    "  gain.txt      1024 decimal lines, GAIN[c]\n"
    "  offset.txt    1024 decimal lines, OFFSET[c]\n"
    "  levels.txt    32 decimal lines, L[0..31]\n"
    "  yaw.txt       FRAMES decimal lines, YAW[k] in units of 2^-24 rad\n"
    "\n"
    "Codes file: per frame, per mirror row, one line of 1024 two-digit hex\n"
    "codes separated by single spaces (word (frame*FRAME_ROWS + row)*1024 +\n"
    "col for $readmemh, frame counted from A).\n"
    "\n"
    "Exit status: 0 done, 2 bad arguments or invalid case, 1 output error.\n";

int fail(const std::string& message) {
  std::fprintf(stderr, "slm_model: %s\n", message.c_str());
  return 2;
}

bool parse_count(const std::string& text, int* value) {
  if (text.empty() || text.size() > 6) return false;
  int v = 0;
  for (char ch : text) {
    if (ch < '0' || ch > '9') return false;
    v = v * 10 + (ch - '0');
  }
  *value = v;
  return true;
}

void write_stats_block(FILE* out, int k, int frame_rows,
                       const slm::FrameResult& f, const slm::DoseStats& d,
                       const slm::WindowMisses& w) {
  std::fprintf(out, "frame %d\n", k);
  std::fprintf(out, "  mirrors          %d\n", frame_rows * slm::kMirrorCols);
  std::fprintf(out, "  mean error       %.4f\n", d.mean_error);
  std::fprintf(out, "  rms error        %.4f\n", d.rms_error);
  std::fprintf(out, "  clamp events     %d\n", f.clamp_events);
  std::fprintf(out, "  max abs(E)       %d\n", f.max_abs_error);
  std::fprintf(out, "  window misses    lane %ld, rows %ld\n", w.lane, w.rows);

  std::fprintf(out, "  histogram\n");
  for (int q = 0; q < slm::kLevels; q += 8) {
    std::fprintf(out, "    %2d..%2d", q, q + 7);
    for (int i = q; i < q + 8; ++i) std::fprintf(out, " %7ld", d.histogram[i]);
    std::fprintf(out, "\n");
  }

  std::fprintf(out, "  column mean of L[Q], one line a lane\n");
  for (int lane = 0; lane < slm::kLanes; ++lane) {
    std::fprintf(out, "    lane %d", lane);
    for (int j = 0; j < slm::kLaneCols; ++j)
      std::fprintf(out, " %.1f", d.column_mean[lane * slm::kLaneCols + j]);
    std::fprintf(out, "\n");
  }
}

void write_codes(FILE* out, const slm::FrameResult& f, int frame_rows) {
  static const char kHex[] = "0123456789abcdef";
  std::string line(slm::kMirrorCols * 3, ' ');
  for (int r = 0; r < frame_rows; ++r) {
    for (int c = 0; c < slm::kMirrorCols; ++c) {
      const int q = f.codes[size_t(r) * slm::kMirrorCols + c];
      line[3 * c] = kHex[q >> 4];
      line[3 * c + 1] = kHex[q & 15];
    }
    line.back() = '\n';
    std::fwrite(line.data(), 1, line.size(), out);
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string case_dir, frames_arg, codes_path, stats_path;
  for (int i = 1; i < argc; ++i) {
    const std::string arg = argv[i];
    if (arg == "--help" || arg == "-h") {
      std::fputs(kUsage, stdout);
      return 0;
    }
    if (i + 1 >= argc) return fail("missing value after " + arg);
    const std::string value = argv[++i];
    if (arg == "--case")
      case_dir = value;
    else if (arg == "--frames")
      frames_arg = value;
    else if (arg == "--codes")
      codes_path = value;
    else if (arg == "--stats")
      stats_path = value;
    else
      return fail("unknown option " + arg + " (see --help)");
  }
  if (case_dir.empty()) return fail("--case DIR is required (see --help)");

  // case
  slm::StripeParams params;
  slm::Tables tables;
  slm::Stripe stripe;
  std::string error;
  int frame_rows = 0;
  if (!slm::load_frame_rows(case_dir, &frame_rows, &error)) return fail(error);
  if (!slm::load_case(case_dir, &params, &tables, &stripe, &error))
    return fail(error);
  error = slm::validate(params, tables);
  if (!error.empty()) return fail(case_dir + ": " + error);

  // frame range
  int first = 0, last = params.frames;
  if (!frames_arg.empty()) {
    const size_t colon = frames_arg.find(':');
    bool good;
    if (colon == std::string::npos) {
      good = parse_count(frames_arg, &first);
      last = first + 1;
    } else {
      good = parse_count(frames_arg.substr(0, colon), &first) &&
             parse_count(frames_arg.substr(colon + 1), &last);
    }
    if (!good || first >= last || last > params.frames)
      return fail("--frames " + frames_arg + " is not a range A:B with A < B <= " +
                  std::to_string(params.frames));
  }

  FILE* codes = nullptr;
  FILE* stats = nullptr;
  if (!codes_path.empty() && !(codes = std::fopen(codes_path.c_str(), "w"))) {
    std::fprintf(stderr, "slm_model: cannot write %s\n", codes_path.c_str());
    return 1;
  }
  if (!stats_path.empty() && !(stats = std::fopen(stats_path.c_str(), "w"))) {
    std::fprintf(stderr, "slm_model: cannot write %s\n", stats_path.c_str());
    return 1;
  }
  if (stats) {
    std::fprintf(stats, "case %s\n", case_dir.c_str());
    std::fprintf(stats, "stripe %d, frames %d to %d of %d, %d mirror rows a frame\n",
                 params.stripe, first, last - 1, params.frames, frame_rows);
    std::fprintf(stats, "levels");
    for (int level : tables.levels) std::fprintf(stats, " %d", level);
    std::fprintf(stats, "\n\n");
  }

  // frames
  const auto start = std::chrono::steady_clock::now();
  for (int k = first; k < last; ++k) {
    const slm::FrameResult f =
        slm::run_frame(stripe, params, tables, k, frame_rows);
    const slm::DoseStats d = slm::dose_stats(f, tables, frame_rows);
    const slm::WindowMisses w =
        slm::window_misses(stripe, params, tables, k, frame_rows);
    std::printf(
        "frame %d: mean error %.3f, rms %.3f, clamp events %d, max abs(E) %d, "
        "window misses %ld\n",
        k, d.mean_error, d.rms_error, f.clamp_events, f.max_abs_error,
        w.lane + w.rows);
    if (codes) write_codes(codes, f, frame_rows);
    if (stats) {
      write_stats_block(stats, k, frame_rows, f, d, w);
      std::fprintf(stats, "\n");
    }
  }
  const double seconds = std::chrono::duration<double>(
                             std::chrono::steady_clock::now() - start)
                             .count();
  std::printf("%d frames of %d x %d mirrors in %.2f s\n", last - first,
              slm::kMirrorCols, frame_rows, seconds);

  bool written = true;
  if (codes) written = std::fclose(codes) == 0 && written;
  if (stats) written = std::fclose(stats) == 0 && written;
  if (!written) {
    std::fprintf(stderr, "slm_model: error writing output files\n");
    return 1;
  }
  return 0;
}
