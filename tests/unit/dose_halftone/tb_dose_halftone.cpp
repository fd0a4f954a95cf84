// Random-stimulus testbench for dose_halftone against the specification's
// dose and halftone arithmetic
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "Vdose_halftone.h"
#include "verilated.h"

#ifdef WITH_MODEL
#include "slm_model.h"
#endif

#ifndef LANE
#define LANE 0
#endif

namespace {

constexpr int kCols = 128;
constexpr int kLatency = 11;
constexpr int kLevelSettle = 75;  // 1 us of 75 MHz cycles
constexpr int kSelGrid = 0, kSelGain = 1, kSelOffset = 2, kSelLevel = 3;

using Levels = std::array<int, 32>;

struct Bank {
  std::array<int, 1024> gain{};
  std::array<int, 1024> offset{};
  Levels levels{};
};

int floor_shift(int value, int bits) {
  return value >= 0 ? value >> bits : -((-value + (1 << bits) - 1) >> bits);
}

int clamp(int value, int low, int high) { return std::min(std::max(value, low), high); }

// Reference arithmetic, written from the specification
int corrected_dose(int dose, int gain, int offset, const Levels& levels) {
  int64_t product = int64_t(dose) * gain + 8192;
  int corr = int(product >> 14) + offset;
  int cs = clamp(corr, 0, 4095);
  return clamp(cs, levels[0], levels[31]);
}

void halftone(const std::vector<int>& a, int rows, const Levels& levels, std::vector<int>* codes,
              int* clamps) {
  std::array<int, 32> t{};
  for (int q = 1; q < 32; q++) t[q] = levels[q - 1] + ((levels[q] - levels[q - 1] + 1) >> 1);
  std::vector<int> b(kCols, 0);
  for (int r = 0; r < rows; r++) {
    std::vector<int> down(kCols), down_left(kCols), down_right(kCols);
    int rc = 0;
    for (int j = 0; j < kCols; j++) {
      int u = a[r * kCols + j] + b[j] + rc;
      int q = 0;
      for (int k = 1; k < 32; k++) q += u >= t[k];
      int e = u - levels[q];
      int right = floor_shift(7 * e, 4);
      int dl = floor_shift(3 * e, 4);
      int d = floor_shift(5 * e, 4);
      int dr = e - right - dl - d;
      codes->push_back(q);
      down[j] = d;
      down_left[j] = dl;
      down_right[j] = dr;
      rc = right;
      if (j == 0) {
        down[j] += dl;
        down_left[j] = 0;
      }
      if (j == kCols - 1) {
        down[j] += right + dr;
        down_right[j] = 0;
        rc = 0;
      }
    }
    for (int j = 0; j < kCols; j++) {
      int s = down[j];
      if (j + 1 < kCols) s += down_left[j + 1];
      if (j > 0) s += down_right[j - 1];
      if (s < -8192 || s > 8191) (*clamps)++;
      b[j] = clamp(s, -8192, 8191);
    }
  }
}

struct Mirror {
  int dose, col;
  bool first_row, bank;
};

struct TableWrite {
  int sel, bank, addr, data;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : rng_(seed) {
    dut_.clk = 0;
    dut_.rst = 1;
    dut_.ce = 1;
    dut_.in_valid = 0;
    dut_.tbl_we = 0;
    dut_.load = 0;
    for (int i = 0; i < 4; i++) tick();
    dut_.rst = 0;
  }

  int rand(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }
  bool chance(double p) { return std::bernoulli_distribution(p)(rng_); }

  // Table writes share the cycle with whatever the stream is doing
  void queue_table(int bank_index, const Bank& bank, bool levels_only) {
    if (!levels_only)
      for (int c = 0; c < 1024; c++) {
        writes_.push_back({kSelGain, bank_index, c, bank.gain[c]});
        writes_.push_back({kSelOffset, bank_index, c, bank.offset[c] & 0xFFFF});
        if (chance(0.05)) writes_.push_back({kSelGrid, bank_index, rand(0, 593), rand(0, 65535)});
      }
    for (int q = 0; q < 32; q++) writes_.push_back({kSelLevel, bank_index, q, bank.levels[q]});
  }

  void drain_tables() {
    while (!writes_.empty()) cycle(false, {});
    for (int i = 0; i < kLevelSettle; i++) cycle(false, {});
  }

  // Frame start loads the bank's derived levels, and no mirror may enter
  // before ready is back
  void start_frame(int bank, double stall) {
    load_bank_ = bank;
    load_pending_ = true;
    cycle(false, {}, stall);
    long waited = 0;
    while (!dut_.ready) {
      cycle(false, {}, stall);
      if (++waited > 100) {
        std::printf("ready still low %ld cycles after the load\n", waited);
        errors++;
        return;
      }
    }
  }

  // The first count mirrors of a frame, with random gaps and stalls
  void run_frame(const std::vector<Mirror>& mirrors, size_t count, double gap, double stall) {
    for (size_t i = 0; i < count; i++) {
      while (chance(gap)) cycle(false, {});
      cycle(true, mirrors[i], stall);
    }
  }

  void flush() {
    for (int i = 0; i < 3 * kLatency; i++) cycle(false, {});
  }

  std::vector<int> codes;
  long errors = 0;

 private:
  // Presents one mirror (or a gap) until a cycle with ce high takes it
  void cycle(bool valid, Mirror m, double stall = 0.0) {
    for (;;) {
      bool enable = !chance(stall);
      dut_.ce = enable;
      dut_.in_valid = valid;
      dut_.in_dose = m.dose;
      dut_.in_col = m.col;
      dut_.in_first_row = m.first_row;
      dut_.in_bank = m.bank;
      dut_.load = load_pending_;
      dut_.load_bank = load_bank_;
      load_pending_ = false;
      if (!writes_.empty() && chance(0.7)) {
        const TableWrite& w = writes_.front();
        dut_.tbl_we = 1;
        dut_.tbl = (uint32_t(w.sel) << 27) | (uint32_t(w.bank) << 26) | (uint32_t(w.addr) << 16) |
                   uint32_t(w.data);
        writes_.pop_front();
      } else {
        dut_.tbl_we = 0;
        dut_.tbl = rand(0, 0x7FFFFFF);
      }
      dut_.eval();
      if (enable) {
        if (dut_.out_valid) {
          if (taken_.empty() || taken_.front() + kLatency != enabled_) {
            if (errors++ < 10)
              std::printf("latency error at enabled cycle %ld\n", enabled_);
          }
          if (!taken_.empty()) taken_.pop_front();
          codes.push_back(dut_.out_code);
        }
        if (valid) taken_.push_back(enabled_);
        enabled_++;
      }
      tick();
      if (enable) return;
    }
  }

  void tick() {
    dut_.clk = 1;
    dut_.eval();
    dut_.clk = 0;
    dut_.eval();
  }

  Vdose_halftone dut_;
  std::mt19937 rng_;
  std::deque<TableWrite> writes_;
  std::deque<long> taken_;
  bool load_pending_ = false;
  int load_bank_ = 0;
  long enabled_ = 0;
};

Levels make_levels(Bench& bench, int kind) {
  Levels l{};
  switch (kind) {
    case 0:  // even spacing
      for (int q = 0; q < 32; q++) l[q] = q * 132;
      break;
    case 1: {  // uneven gaps
      std::vector<int> v;
      while (int(v.size()) < 32) {
        v.clear();
        int level = bench.rand(0, 200);
        for (int q = 0; q < 32 && level <= 4095; q++) {
          v.push_back(level);
          level += bench.chance(0.3) ? bench.rand(1, 5) : bench.rand(10, 400);
        }
      }
      std::copy(v.begin(), v.end(), l.begin());
      break;
    }
    case 2:  // saturated top level
      for (int q = 0; q < 31; q++) l[q] = 60 + q * 120;
      l[31] = 4000;
      break;
    case 3:  // one huge gap, drives the residue clamp
      for (int q = 0; q < 31; q++) l[q] = q;
      l[31] = 4095;
      break;
    default:  // consecutive levels in the middle
      for (int q = 0; q < 32; q++) l[q] = 2000 + q;
      break;
  }
  return l;
}

Bank make_bank(Bench& bench, int level_kind) {
  Bank b;
  for (int c = 0; c < 1024; c++) {
    b.gain[c] = bench.chance(0.1) ? bench.rand(0, 65535) : bench.rand(12000, 22000);
    b.offset[c] = bench.chance(0.1) ? bench.rand(-32768, 32767) : bench.rand(-300, 300);
  }
  b.levels = make_levels(bench, level_kind);
  return b;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = argc > 1 ? uint32_t(std::atoi(argv[1])) : 1;
  int frames = argc > 2 ? std::atoi(argv[2]) : 24;
  int rows = 8;
  Bench bench(seed);

  std::array<Bank, 2> banks = {make_bank(bench, 0), make_bank(bench, 1)};
  bench.queue_table(0, banks[0], false);
  bench.queue_table(1, banks[1], false);
  bench.drain_tables();

  std::vector<int> expected;
  std::vector<size_t> frame_first;
  int clamps = 0;
  long model_disagreements = 0;
  int bank = 0;
  for (int f = 0; f < frames; f++) {
    int kind = f % 6;
    std::vector<Mirror> mirrors;
    std::vector<int> a;
    for (int r = 0; r < rows; r++)
      for (int j = 0; j < kCols; j++) {
        int dose;
        switch (kind) {
          case 0: dose = bench.rand(0, 4095); break;
          case 1: dose = (j * 32 + r * 7) & 4095; break;
          case 2: dose = 4095; break;
          case 3: dose = bench.chance(0.5) ? 0 : 4095; break;
          case 4: dose = 2048 + bench.rand(-40, 40); break;
          default: dose = bench.rand(0, 4095); break;
        }
        int c = 128 * LANE + j;
        mirrors.push_back({dose, j, r == 0, bank == 1});
        a.push_back(corrected_dose(dose, banks[bank].gain[c], banks[bank].offset[c],
                                   banks[bank].levels));
      }
    std::vector<int> frame_codes;
    halftone(a, rows, banks[bank].levels, &frame_codes, &clamps);

    // Every fifth frame is cut short in mid-row, as by an abort, so the next
    // frame checks that column 0 starts with no carry
    size_t count = mirrors.size();
    if (f % 5 == 3) {
      count = size_t(bench.rand(1, rows * kCols - 2));
      if (count % kCols == 0) count++;
    }
    frame_first.push_back(expected.size());
    expected.insert(expected.end(), frame_codes.begin(), frame_codes.begin() + count);

#ifdef WITH_MODEL
    // The reference model must agree with the local reference
    std::vector<int> model_a;
    for (size_t i = 0; i < mirrors.size(); i++) {
      int c = 128 * LANE + mirrors[i].col;
      int cs = slm::correct(mirrors[i].dose, banks[bank].gain[c], banks[bank].offset[c]);
      model_a.push_back(clamp(cs, banks[bank].levels[0], banks[bank].levels[31]));
    }
    std::vector<uint8_t> model_codes;
    slm::halftone_lane(model_a, rows, banks[bank].levels, &model_codes);
    for (size_t i = 0; i < model_codes.size(); i++)
      if (model_codes[i] != frame_codes[i] || model_a[i] != a[i])
        model_disagreements++;
#endif

    // Rewrite the idle bank while this frame runs
    int idle = 1 - bank;
    bool levels_only = f % 2 == 1;
    if (levels_only)
      banks[idle].levels = make_levels(bench, bench.rand(0, 4));
    else
      banks[idle] = make_bank(bench, bench.rand(0, 4));
    bench.queue_table(idle, banks[idle], levels_only);
    double gap = f % 3 == 0 ? 0.0 : 0.2;
    double stall = f % 4 == 1 ? 0.25 : 0.0;
    bench.start_frame(bank, stall);
    bench.run_frame(mirrors, count, gap, stall);
    bench.drain_tables();
    if (f % 3 != 2) bank = idle;
  }
  bench.flush();

  long mismatches = 0;
  if (bench.codes.size() != expected.size()) {
    std::printf("FAIL: %zu codes out, %zu expected\n", bench.codes.size(), expected.size());
    return 1;
  }
  for (size_t i = 0; i < expected.size(); i++)
    if (bench.codes[i] != expected[i] && mismatches++ < 10) {
      size_t frame = std::upper_bound(frame_first.begin(), frame_first.end(), i) - frame_first.begin() - 1;
      size_t k = i - frame_first[frame];
      std::printf("mismatch at mirror %zu (frame %zu row %zu col %zu): %d, expected %d\n", i, frame,
                  k / kCols, k % kCols, bench.codes[i], expected[i]);
    }
  std::printf("lane %d seed %u: %zu mirrors, %ld mismatches, %ld latency errors, %d clamps\n",
              LANE, seed, expected.size(), mismatches, bench.errors, clamps);
#ifdef WITH_MODEL
  std::printf("reference model: %ld disagreements with the local reference\n", model_disagreements);
#endif
  return mismatches || bench.errors || model_disagreements ? 1 : 0;
}
