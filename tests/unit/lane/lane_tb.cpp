// Lane array testbench: every code against the reference model
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlane_array_tb.h"
#include "slm_model.h"
#include "verilated.h"

namespace {

#ifndef FRAME_ROWS
#define FRAME_ROWS 16
#endif

constexpr int kFrameRows = FRAME_ROWS;
constexpr int kRingRows = 64;
constexpr int kGroupsPerFrame = kFrameRows * slm::kLaneCols / 8;

int failures = 0;

void fail(const std::string& text) {
  if (failures < 20) std::printf("FAIL: %s\n", text.c_str());
  ++failures;
}

// Packed fields in Verilator's word arrays, bit 0 first
template <typename Words>
void put(Words& words, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    const uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

template <typename Words>
uint64_t get(const Words& words, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

int64_t asr24(int64_t v) { return v >= 0 ? v >> 24 : ~((~v) >> 24); }

struct StripeCase {
  std::string name;
  int bank = 0;
  slm::StripeParams params;
  slm::Tables tables;
  slm::Stripe stripe;
  double send_rate = 1.0;     // chance a cycle that the sender offers a word
  double afull_rate = 0.0;    // chance a cycle that a lane's afull toggles
  int abort_after = -1;       // cycles into frame 0 before an abort, or -1
  bool row_misses = false;    // the case must reach the row-window zero rule
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    dut_ = std::make_unique<Vlane_array_tb>();
    dut_->clk = 0;
    dut_->rst = 1;
    for (int i = 0; i < 8; ++i) tick();
    dut_->rst = 0;
    tick();
  }

  void load_tables(const StripeCase& sc) {
    const auto& t = sc.tables;
    for (int i = 0; i < slm::kGridValues; ++i) table_write(0, sc.bank, i, t.grid[i]);
    for (int c = 0; c < slm::kMirrorCols; ++c) table_write(1, sc.bank, c, t.gain[c]);
    for (int c = 0; c < slm::kMirrorCols; ++c) table_write(2, sc.bank, c, t.offset[c]);
    for (int q = 0; q < slm::kLevels; ++q) table_write(3, sc.bank, q, t.levels[q]);
    dut_->tbl_we = 0;
    for (int i = 0; i < 8; ++i) tick();
  }

  void run_stripe(const StripeCase& sc) {
    std::printf("stripe %s: %d frames, bank %d\n", sc.name.c_str(), sc.params.frames, sc.bank);
    case_ = &sc;
    send_seq_ = 0;
    send_word_ = 0;
    fifo_.clear();

    dut_->stripe_clear = 1;
    tick();
    dut_->stripe_clear = 0;

    long row_misses = 0;
    for (int k = 0; k < sc.params.frames; ++k) {
      const slm::FrameResult expect =
          slm::run_frame(sc.stripe, sc.params, sc.tables, k, kFrameRows);
      const slm::WindowMisses misses =
          slm::window_misses(sc.stripe, sc.params, sc.tables, k, kFrameRows);
      if (misses.lane != 0) fail(sc.name + ": neighbors outside a lane window");
      row_misses += misses.rows;
      set_frame_params(k);
      for (auto& lane : lanes_) lane = LaneLog{};
      dut_->frame_start = 1;
      tick();
      dut_->frame_start = 0;

      long cycles = 0;
      bool aborted = false;
      while (!frame_done_seen_) {
        if (sc.abort_after >= 0 && k == 0 && cycles == sc.abort_after) {
          dut_->abort_frame = 1;
          tick();
          dut_->abort_frame = 0;
          aborted = true;
          break;
        }
        tick();
        if (++cycles > 200000) {
          fail(sc.name + ": frame " + std::to_string(k) + " did not finish");
          return;
        }
      }
      frame_done_seen_ = false;

      if (aborted) {
        check_abort(k);
        return;
      }
      check_frame(k, expect);
      if (sc.row_misses && k == sc.params.frames - 1 && row_misses == 0)
        fail(sc.name + ": no neighbor outside the row window");
      std::printf("  frame %d: %ld cycles, %ld neighbors outside the row window, %d lanes checked\n",
                  k, cycles, misses.rows, slm::kLanes);
    }
  }

  long cycles() const { return cycle_; }

 private:
  struct LaneLog {
    bool sof_seen = false;
    int stripe = -1, index = -1;
    std::vector<uint64_t> groups;
    std::vector<int> doses;
    long pushes_after_abort = 0;
  };

  void table_write(int sel, int bank, int addr, int data) {
    uint32_t word = uint32_t(data & 0xFFFF) | (uint32_t(addr & 0x3FF) << 16) |
                    (uint32_t(bank & 1) << 26) | (uint32_t(sel & 3) << 27);
    dut_->tbl = word;
    dut_->tbl_we = 1;
    tick();
  }

  void set_frame_params(int k) {
    const auto& p = case_->params;
    const int64_t ybase = p.y0 + int64_t(k) * p.pitch;
    const int64_t ws = asr24(ybase) + p.row_ofs;
    auto& fp = dut_->fp;
    put(fp, 0, 8, k);
    put(fp, 8, 16, p.stripe);
    put(fp, 24, 1, case_->bank);
    put(fp, 25, 24, uint64_t(k) * p.row_count);
    put(fp, 49, 7, p.stripe_words);
    put(fp, 56, 16, p.stripe_rows);
    put(fp, 72, 11, p.row_count);
    put(fp, 83, 17, uint64_t(ws));
    put(fp, 100, 32, uint64_t(p.sin_t));
    put(fp, 132, 32, uint64_t(p.cos_t));
    put(fp, 164, 40, uint64_t(ybase));
    put(fp, 204, 40, uint64_t(p.x0));
  }

  // Stripe buffer side: rows in sequence, each only once the ring has room
  void offer_words() {
    const auto& p = case_->params;
    const int total_rows = p.frames * p.row_count;
    if (fifo_.size() >= 32 || send_seq_ >= total_rows) return;
    if (send_seq_ >= released_ + kRingRows) return;
    if (std::uniform_real_distribution<>(0, 1)(random_) > case_->send_rate) return;

    const int k = send_seq_ / p.row_count, n = send_seq_ % p.row_count;
    const int64_t row = asr24(p.y0 + int64_t(k) * p.pitch) + p.row_ofs + n;
    Word word{};
    put(word.bits, 108, 6, send_word_);
    put(word.bits, 114, 10, n);
    put(word.bits, 124, 8, k);
    put(word.bits, 132, 1, 0);
    put(word.bits, 133, 1, send_word_ == p.stripe_words - 1);
    put(word.bits, 134, 1, n == 0 && send_word_ == 0);
    if (row >= 0 && row < p.stripe_rows)
      for (int pixel = 0; pixel < slm::kPixelsPerWord; ++pixel)
        put(word.bits, 6 * pixel, 6,
            case_->stripe.pixel(send_word_ * slm::kPixelsPerWord + pixel, int(row)));
    fifo_.push_back(word);
    if (++send_word_ == p.stripe_words) {
      send_word_ = 0;
      ++send_seq_;
    }
  }

  void tick() {
    if (case_ != nullptr) offer_words();

    dut_->row_empty = fifo_.empty();
    if (!fifo_.empty())
      for (int i = 0; i < 5; ++i) dut_->row_data[i] = fifo_.front().bits[i];

    if (case_ != nullptr && case_->afull_rate > 0) {
      for (int lane = 0; lane < 8; ++lane)
        if (std::uniform_real_distribution<>(0, 1)(random_) < case_->afull_rate)
          afull_ ^= 1u << lane;
    } else {
      afull_ = 0;
    }
    dut_->code_afull = afull_;
    for (int lane = 0; lane < 8; ++lane)
      if (!((afull_ >> lane) & 1)) pushes_in_afull_[lane] = 0;

    dut_->clk = 0;
    dut_->eval();

    // outputs of this cycle
    const bool pop = dut_->row_rd_en;
    if (pop && fifo_.empty()) fail("row_rd_en with an empty FIFO");
    for (int lane = 0; lane < 8; ++lane) {
      if (!((dut_->code_push >> lane) & 1)) continue;
      // Mirrors past the fetch stage still arrive after code_afull rises,
      // bounded by the room that the code FIFO keeps above its threshold.
      if ((afull_ >> lane) & 1 && ++pushes_in_afull_[lane] > kAfullPushes)
        fail("lane " + std::to_string(lane) + " pushed more than " +
             std::to_string(kAfullPushes) + " words after code_afull");
      const uint64_t word = get(dut_->code_words, 42 * lane, 42);
      record(lane, word);
    }
    for (int lane = 0; lane < 8; ++lane)
      if ((dut_->dose_taken >> lane) & 1)
        lanes_[lane].doses.push_back(int(get(dut_->dose, 12 * lane, 12)));
    if (dut_->frame_done) frame_done_seen_ = true;
    const uint32_t released = dut_->released_min;
    if (!dut_->rst && released < last_released_ && !dut_->stripe_clear)
      fail("released_min decreased");
    if (released > last_released_ + 1)
      fail("released_min stepped from " + std::to_string(last_released_) + " to " + std::to_string(released) + " at cycle " + std::to_string(cycle_));
    last_released_ = released;
    released_ = released;

    dut_->clk = 1;
    dut_->eval();
    ++cycle_;
    if (pop && !fifo_.empty()) fifo_.pop_front();
    if (dut_->stripe_clear) last_released_ = 0;
  }

  void record(int lane, uint64_t word) {
    const int kind = int(word >> 40);
    const uint64_t payload = word & ((uint64_t(1) << 40) - 1);
    LaneLog& log = lanes_[lane];
    if (kind == 2) {
      if (log.sof_seen) fail("lane " + std::to_string(lane) + ": second SOF in a frame");
      log.sof_seen = true;
      log.stripe = int((payload >> 24) & 0xFFFF);
      log.index = int((payload >> 16) & 0xFF);
    } else if (kind == 1) {
      if (!log.sof_seen) fail("lane " + std::to_string(lane) + ": codes before SOF");
      log.groups.push_back(payload);
    } else {
      fail("lane " + std::to_string(lane) + ": unknown code word kind");
    }
  }

  void check_frame(int k, const slm::FrameResult& expect) {
    for (int lane = 0; lane < 8; ++lane) {
      const LaneLog& log = lanes_[lane];
      const std::string where = case_->name + " frame " + std::to_string(k) + " lane " + std::to_string(lane);
      if (!log.sof_seen || log.stripe != case_->params.stripe || log.index != k)
        fail(where + ": missing or wrong SOF");
      if (int(log.groups.size()) != kGroupsPerFrame) {
        fail(where + ": " + std::to_string(log.groups.size()) + " groups");
        continue;
      }
      int mismatches = 0;
      for (size_t m = 0; m < log.doses.size() && m < size_t(kFrameRows * slm::kLaneCols); ++m) {
        const int r = int(m / slm::kLaneCols), c = lane * slm::kLaneCols + int(m % slm::kLaneCols);
        const slm::MirrorTrace trace =
            slm::trace_mirror(case_->stripe, case_->params, case_->tables, k, c, r);
        if (log.doses[m] != trace.dose && mismatches++ < 3)
          fail(where + ": mirror (" + std::to_string(c) + ", " + std::to_string(r) + ") DOSE " +
               std::to_string(log.doses[m]) + ", model " + std::to_string(trace.dose) +
               " (XI " + std::to_string(trace.xi) + " YI " + std::to_string(trace.yi) + ")");
      }
      if (log.doses.size() != size_t(kFrameRows * slm::kLaneCols))
        fail(where + ": " + std::to_string(log.doses.size()) + " doses");
      for (int g = 0; g < kGroupsPerFrame; ++g) {
        const int r = g / 16, first = (g % 16) * 8;
        for (int i = 0; i < 8; ++i) {
          const int code = int((log.groups[g] >> (5 * i)) & 31);
          const int c = lane * slm::kLaneCols + first + i;
          const int want = expect.codes[size_t(r) * slm::kMirrorCols + c];
          if (code != want && mismatches++ < 3)
            fail(where + ": mirror (" + std::to_string(c) + ", " + std::to_string(r) +
                 ") code " + std::to_string(code) + ", model " + std::to_string(want));
        }
      }
      if (mismatches > 3) fail(where + ": " + std::to_string(mismatches) + " codes differ");
    }
  }

  // After an abort: no further pushes, busy falls, every row of the frame released
  void check_abort(int k) {
    std::vector<size_t> counts;
    for (auto& lane : lanes_) counts.push_back(lane.groups.size());
    long waited = 0;
    const uint32_t frame_end = uint32_t((k + 1) * case_->params.row_count);
    while ((dut_->busy || released_ < frame_end) && waited < 5000) {
      tick();
      ++waited;
    }
    for (int lane = 0; lane < 8; ++lane)
      if (lanes_[lane].groups.size() != counts[lane]) fail("push after abort");
    if (dut_->busy) fail("busy after the abort drain");
    if (released_ < frame_end)
      fail("abort released " + std::to_string(released_) + " of " + std::to_string(frame_end) + " rows");
    std::printf("  frame %d aborted after %zu groups on lane 0, drained and released in %ld cycles\n",
                k, counts[0], waited);
  }

  struct Word { uint32_t bits[5] = {0, 0, 0, 0, 0}; };

  std::unique_ptr<Vlane_array_tb> dut_;
  std::mt19937 random_;
  const StripeCase* case_ = nullptr;
  std::deque<Word> fifo_;
  int send_seq_ = 0, send_word_ = 0;
  uint32_t released_ = 0, last_released_ = 0;
  uint8_t afull_ = 0;
  int pushes_in_afull_[8] = {};
  static constexpr int kAfullPushes = 5;
  bool frame_done_seen_ = false;
  LaneLog lanes_[8];
  long cycle_ = 0;
};

// Random tables inside the specification's limits
void random_tables(std::mt19937& random, slm::Tables* t, int gain_spread, int offset_spread) {
  std::uniform_int_distribution<> grid(-16384, 16384);
  std::uniform_int_distribution<> gain(16384 - gain_spread, 16384 + gain_spread);
  std::uniform_int_distribution<> offset(-offset_spread, offset_spread);
  t->grid.resize(slm::kGridValues);
  for (auto& v : t->grid) v = grid(random);
  t->gain.resize(slm::kMirrorCols);
  t->offset.resize(slm::kMirrorCols);
  for (auto& v : t->gain) v = gain(random);
  for (auto& v : t->offset) v = offset(random);
  int level = std::uniform_int_distribution<>(0, 60)(random);
  for (int q = 0; q < slm::kLevels; ++q) {
    t->levels[q] = level;
    level += std::uniform_int_distribution<>(60, 150)(random);
  }
}

void random_stripe(std::mt19937& random, slm::Stripe* s, int rows, int words) {
  s->rows = rows;
  s->words = words;
  s->pixels.resize(size_t(rows) * words * slm::kPixelsPerWord);
  for (auto& v : s->pixels) v = uint8_t(std::uniform_int_distribution<>(0, 63)(random));
}

int64_t px(double value) { return int64_t(value * (1 << 24)); }

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  for (int i = 1; i + 1 < argc; ++i)
    if (std::string(argv[i]) == "--seed") seed = uint32_t(std::strtoul(argv[i + 1], nullptr, 0));
  std::mt19937 random(seed);

  std::vector<StripeCase> cases(6);

  // positive rotation, frame 0 window starts above the stripe, frame 1 runs off its end
  StripeCase& a = cases[0];
  a.name = "A";
  a.bank = 0;
  a.params.stripe = 5;
  a.params.frames = 2;
  a.params.stripe_rows = 46;
  a.params.stripe_words = 58;
  a.params.sin_t = 150000;
  a.params.cos_t = 16776546;
  a.params.x0 = px(10.37);
  a.params.y0 = px(5.3);
  a.params.pitch = px(16.2);
  a.params.row_ofs = -12;
  a.params.row_count = 48;
  random_tables(random, &a.tables, 3000, 200);
  random_stripe(random, &a.stripe, a.params.stripe_rows, a.params.stripe_words);
  a.send_rate = 0.6;
  a.afull_rate = 0.01;

  // negative rotation, short rows that leave part of lane 7 dark, other bank
  StripeCase& b = cases[1];
  b.name = "B";
  b.bank = 1;
  b.params.stripe = 6;
  b.params.frames = 3;
  b.params.stripe_rows = 120;
  b.params.stripe_words = 56;
  b.params.sin_t = -167772;
  b.params.cos_t = 16776376;
  b.params.x0 = px(12.8);
  b.params.y0 = px(14.7);
  b.params.pitch = px(15.9);
  b.params.row_ofs = -12;
  b.params.row_count = 50;
  random_tables(random, &b.tables, 6000, 400);
  random_stripe(random, &b.stripe, b.params.stripe_rows, b.params.stripe_words);
  b.send_rate = 0.3;
  b.afull_rate = 0.05;

  // abort in the middle of frame 0, then the same stripe again from its start
  StripeCase& c = cases[2];
  c = a;
  c.name = "C";
  c.params.stripe = 7;
  c.abort_after = 3000;
  StripeCase& d = cases[3];
  d = a;
  d.name = "D";
  d.params.stripe = 8;
  d.send_rate = 1.0;
  d.afull_rate = 0.0;

  // rows rise by the least the limits allow (COS - 0.25 pixel a row), the
  // lowest YI sits at the right end of each lane, and the sender runs ahead
  // of the stalled lanes until the ring is full, so a row released one too
  // early is overwritten before its last use
  StripeCase& e = cases[4];
  e = b;
  e.name = "E";
  e.params.stripe = 9;
  e.params.frames = 4;
  e.params.x0 = px(9.6);
  random_tables(random, &e.tables, 2000, 100);
  for (int gc = 0; gc < 33; ++gc) {
    e.tables.grid[(0 * 33 + gc) * 2 + 1] = 16384;
    e.tables.grid[(1 * 33 + gc) * 2 + 1] = -16384;
  }
  random_stripe(random, &e.stripe, e.params.stripe_rows, e.params.stripe_words);
  e.send_rate = 1.0;
  e.afull_rate = 0.05;

  // a row window too short for the frame at both ends, so mirrors near the
  // top and bottom fall back to the zero rule of the frame's row window
  StripeCase& f = cases[5];
  f = a;
  f.name = "F";
  f.params.stripe = 10;
  f.params.row_ofs = -3;
  f.params.row_count = 28;
  f.send_rate = 0.8;
  f.afull_rate = 0.02;
  f.row_misses = true;

  // full-size frames with the default row window, every grid row in use
  StripeCase full;
  full.name = "full";
  full.bank = 1;
  full.params.stripe = 11;
  full.params.frames = 2;
  full.params.stripe_rows = 620;
  full.params.stripe_words = 58;
  full.params.sin_t = 160000;
  full.params.cos_t = 16776453;
  full.params.x0 = px(10.2);
  full.params.y0 = px(14.4);
  full.params.pitch = px(256.3);
  random_tables(random, &full.tables, 3000, 200);
  random_stripe(random, &full.stripe, full.params.stripe_rows, full.params.stripe_words);
  full.afull_rate = 0.0;

  std::vector<const StripeCase*> checked;
  if (kFrameRows > 16) checked = {&full};
  else for (const auto& sc : cases) checked.push_back(&sc);

  for (const StripeCase* sc : checked) {
    const std::string error = slm::validate(sc->params, sc->tables);
    if (!error.empty()) {
      std::printf("FAIL: case %s outside the limits: %s\n", sc->name.c_str(), error.c_str());
      return 1;
    }
  }

  Bench bench(seed);
  if (kFrameRows > 16) {
    bench.load_tables(full);
    bench.run_stripe(full);
  } else {
    bench.load_tables(a);
    bench.load_tables(b);
    for (int i = 0; i < 4; ++i) bench.run_stripe(cases[i]);
    bench.load_tables(e);
    bench.run_stripe(e);
    bench.run_stripe(f);
  }

  std::printf("%ld cycles, seed %u\n", bench.cycles(), seed);
  if (failures != 0) {
    std::printf("FAILED: %d errors\n", failures);
    return 1;
  }
  std::printf("PASSED\n");
  return 0;
}
