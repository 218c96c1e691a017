// ============================================================================
// frame_stats_tb.cpp
// Frame statistics against the model, with timing rules
// ============================================================================
#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vframe_stats.h"
#include "pv/image.hpp"
#include "pv/statistics.hpp"
#include "verilated.h"

namespace {

constexpr int kBins = 64;
constexpr int kWidth = pv::kWidth;
constexpr int kHeight = pv::kHeight;

// The first frame opens this long after a reset, except in the first_cycle
// case. The design opens its first frame 1000 us after the pix reset.
int g_settle = 200;

// ----------------------------------------------------------------------------
// Checks and reporting
// ----------------------------------------------------------------------------

long g_checks = 0;
long g_failed = 0;
int g_printed = 0;

void fail(const char* format, ...) {
  ++g_failed;
  if (g_printed >= 30) return;
  ++g_printed;
  std::va_list args;
  va_start(args, format);
  std::printf("MISMATCH ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

struct Input {
  uint8_t valid = 0, sof = 0, eof = 0, reset = 0;
  uint16_t data = 0, frame = 0, rows = 0;
  uint8_t flags = 0;
};

// pixel spacing inside a row
enum class Spacing { kBurst, kGaps, kMixed, kWide };

struct FramePlan {
  uint16_t number = 0;
  int rows = 0;
  uint8_t flags = 0;
  pv::Frame frame;
  Spacing spacing = Spacing::kGaps;
  int lead = 1000;       // cycles from the previous eof (or the reset) to sof
  int first = 5;         // cycles from sof to the first pixel
  int burst_start = 0;   // pixels at the start of the frame sent back to back
  int reset_at = -1;     // pix reset after this many pixels, the frame never closes
  int reset_after_eof = -1;  // pix reset this many cycles after eof
  int padded_tail = 0;       // last pixels of the frame one a cycle, then eof
  bool close_at_once = false;  // eof in the cycle after sof
};

class Stimulus {
 public:
  explicit Stimulus(uint32_t seed) : random_(seed) {}

  std::vector<Input> cycles;

  void idle(int count, bool reset = false) {
    Input in;
    in.reset = reset;
    in.frame = last_frame_;
    for (int i = 0; i < count; ++i) cycles.push_back(in);
  }

  void add(const FramePlan& plan) {
    idle(plan.lead - 1);
    last_frame_ = plan.number;
    Input sof;
    sof.sof = 1;
    sof.frame = plan.number;
    cycles.push_back(sof);
    idle(plan.first - 1);
    int sent = 0;
    for (int y = 0; y < plan.rows; ++y) {
      for (int x = 0; x < kWidth; ++x) {
        if (sent == plan.reset_at) {
          idle(3 + static_cast<int>(random_() % 20), true);
          idle(g_settle);
          return;
        }
        Input px;
        px.valid = 1;
        px.data = plan.frame.at(x, y);
        px.frame = plan.number;
        cycles.push_back(px);
        ++sent;
        bool back_to_back = sent < plan.burst_start ||
                            sent + plan.padded_tail >= static_cast<long>(plan.rows) * kWidth;
        if (!back_to_back && x + 1 < kWidth) idle(gap(plan.spacing));
      }
      bool padding = plan.padded_tail > kWidth * (plan.rows - 1 - y);
      if (y + 1 < plan.rows && !padding) idle(row_blank(plan.spacing));
    }
    if (plan.padded_tail == 0 && !plan.close_at_once)
      idle(plan.rows > 0 ? 1 + static_cast<int>(random_() % 3) : static_cast<int>(random_() % 8));
    Input eof;
    eof.eof = 1;
    eof.frame = plan.number;
    eof.rows = static_cast<uint16_t>(plan.rows);
    eof.flags = plan.flags;
    cycles.push_back(eof);
    if (plan.reset_after_eof >= 0) {
      idle(plan.reset_after_eof);
      idle(4, true);
      idle(g_settle - 1);
    }
  }

 private:
  // about 0.39 idle cycles a pixel on average, as 36 MHz pixels into 50 MHz
  int gap(Spacing spacing) {
    uint32_t draw = random_() % 100;
    switch (spacing) {
      case Spacing::kBurst:
        return 0;
      case Spacing::kGaps:
        return draw < 66 ? 0 : draw < 91 ? 1 : draw < 98 ? 2 : 4;
      case Spacing::kMixed:
        if (mixed_left_ == 0) {
          mixed_burst_ = !mixed_burst_;
          mixed_left_ = 1 + static_cast<int>(random_() % 120);
        }
        --mixed_left_;
        return mixed_burst_ ? 0 : static_cast<int>(draw % 3);
      case Spacing::kWide:
        return static_cast<int>(draw % 8);
    }
    return 0;
  }

  int row_blank(Spacing spacing) {
    if (spacing == Spacing::kBurst) return 1 + static_cast<int>(random_() % 4);
    return 1 + static_cast<int>(random_() % 250);
  }

  std::mt19937 random_;
  uint16_t last_frame_ = 0;
  int mixed_left_ = 0;
  bool mixed_burst_ = false;
};

// ----------------------------------------------------------------------------
// Pixel patterns
// ----------------------------------------------------------------------------

uint16_t in_bin(int bin, std::mt19937& random) { return static_cast<uint16_t>(bin * 16 + random() % 16); }

pv::Frame blank_frame() { return pv::make_frame(kWidth, kHeight); }

void fill_flat(pv::Frame& frame, uint16_t value) {
  std::fill(frame.pixels.begin(), frame.pixels.end(), value);
}

void fill_random(pv::Frame& frame, std::mt19937& random) {
  for (auto& p : frame.pixels) {
    uint32_t draw = random() % 16;
    // full scale and a few crowded bins, so counts and forwarding both work
    if (draw == 0)
      p = 1023;
    else if (draw < 4)
      p = in_bin(static_cast<int>(random() % 3) + 30, random);
    else
      p = static_cast<uint16_t>(random() % 1024);
  }
}

// Row y repeats a pattern in which one bin comes back after exactly
// distance pixels with no pixel of that bin between. Even rows use two bins
// (A, then distance - 1 pixels of B), odd rows cycle through distance
// different bins, so every bin of the row recurs at that distance.
void fill_alternation(pv::Frame& frame, std::mt19937& random) {
  for (int y = 0; y < kHeight; ++y) {
    int distance = 1 + (y / 2) % 5;
    int base = static_cast<int>(random() % 56);
    for (int x = 0; x < kWidth; ++x) {
      int phase = x % distance;
      int bin;
      if (y % 2 == 0)
        bin = phase == 0 ? base : base + 7;
      else
        bin = base + phase;
      uint16_t value = in_bin(bin, random);
      if (bin == 63 && random() % 4 == 0) value = 1023;
      frame.pixels[static_cast<size_t>(y) * kWidth + x] = value;
    }
  }
}

// ----------------------------------------------------------------------------
// Expected results
// ----------------------------------------------------------------------------

struct Expected {
  uint16_t number = 0;
  int rows = 0;
  uint8_t flags = 0;
  uint32_t full = 0;
  std::array<uint32_t, kBins> counts{};
};

Expected expect(const FramePlan& plan) {
  Expected e;
  e.number = plan.number;
  e.rows = plan.rows;
  e.flags = plan.flags;
  pv::FrameStatistics model = pv::frame_statistics(plan.frame, plan.rows);
  e.full = model.full;
  for (int b = 0; b < kBins; ++b) e.counts[b] = model.bins[b];
  return e;
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

struct Case {
  std::vector<FramePlan> frames;
};

FramePlan plan_of(uint16_t number, int rows, Spacing spacing, std::mt19937& random) {
  FramePlan p;
  p.number = number;
  p.rows = rows;
  p.flags = static_cast<uint8_t>(random());
  p.spacing = spacing;
  p.frame = blank_frame();
  p.lead = 300 + static_cast<int>(random() % 1500);
  p.first = 1 + static_cast<int>(random() % 40);
  return p;
}

bool build_case(const std::string& name, std::mt19937& random, Case& c) {
  uint16_t number = static_cast<uint16_t>(random());
  auto next = [&](int rows, Spacing spacing) {
    c.frames.push_back(plan_of(number++, rows, spacing, random));
    return &c.frames.back();
  };

  if (name == "flat") {
    fill_flat(next(kHeight, Spacing::kGaps)->frame, 1023);
    fill_flat(next(kHeight, Spacing::kBurst)->frame, 16);
    FramePlan* p = next(kHeight, Spacing::kMixed);
    fill_flat(p->frame, 1023);
    p->lead = 1;
    p->first = 1;
  } else if (name == "alternation") {
    fill_alternation(next(60, Spacing::kBurst)->frame, random);
    fill_alternation(next(60, Spacing::kGaps)->frame, random);
    fill_alternation(next(60, Spacing::kWide)->frame, random);
    fill_alternation(next(60, Spacing::kMixed)->frame, random);
  } else if (name == "random") {
    fill_random(next(kHeight, Spacing::kGaps)->frame, random);
    fill_random(next(kHeight, Spacing::kMixed)->frame, random);
    fill_random(next(97, Spacing::kBurst)->frame, random);
  } else if (name == "back_to_back") {
    // eof and the next sof in consecutive cycles, the next frame's first
    // pixels back to back while the counts of the previous one leave
    fill_random(next(kHeight, Spacing::kGaps)->frame, random);
    int rows[] = {12, 3, 40, 1, 9};
    for (int r : rows) {
      FramePlan* p = next(r, Spacing::kGaps);
      fill_random(p->frame, random);
      p->lead = 1;
      p->first = 1;
      p->burst_start = 40 + static_cast<int>(random() % 200);
    }
    FramePlan* p = next(6, Spacing::kBurst);
    fill_alternation(p->frame, random);
    p->lead = 1;
    p->first = 1;
  } else if (name == "zero_rows") {
    // the first frame of each bank after the reset has no rows, so a bank
    // that is not cleared shows its random start
    next(0, Spacing::kGaps);
    next(0, Spacing::kGaps);
    fill_random(next(20, Spacing::kGaps)->frame, random);
    FramePlan* p = next(0, Spacing::kGaps);
    p->lead = 1;
    p->first = 1;
    fill_random(next(33, Spacing::kBurst)->frame, random);
    next(0, Spacing::kGaps)->lead = 300;
    next(0, Spacing::kGaps);
  } else if (name == "cut_short") {
    int rows[] = {3, 1, 479, 17, 2};
    for (int r : rows) {
      FramePlan* p = next(r, Spacing::kGaps);
      fill_random(p->frame, random);
      p->flags = static_cast<uint8_t>(p->flags | 0x02);
    }
  } else if (name == "lost_at_trigger") {
    // The camera is lost in a frame's last row just before a trigger. The
    // row is padded at one pixel a cycle, the frame closes, and the next
    // frame opens and closes with no rows in the two cycles after.
    FramePlan* p = next(25, Spacing::kGaps);
    fill_random(p->frame, random);
    p->padded_tail = 400;
    p->flags = 0x11;
    for (int i = 0; i < 3; ++i) {
      p = next(0, Spacing::kGaps);
      p->lead = 1;
      p->first = 1;
      p->flags = 0x01;
      p->close_at_once = true;
      p = next(0, Spacing::kGaps);
      p->flags = 0x01;
      p->close_at_once = true;
      p = next(30 + 100 * i, Spacing::kMixed);
      fill_random(p->frame, random);
      p->padded_tail = 1 + static_cast<int>(random() % 639);
      p->flags = 0x10;
    }
  } else if (name == "first_cycle") {
    // sof in the first cycle after the power-up reset, after a reset in
    // mid-row and after one in a readout
    g_settle = 0;
    FramePlan* p = next(30, Spacing::kBurst);
    fill_random(p->frame, random);
    p->lead = 1;
    p->first = 1;
    p->reset_at = 17 * kWidth + 99;
    p = next(20, Spacing::kGaps);
    fill_random(p->frame, random);
    p->lead = 1;
    p->first = 1;
    p->reset_after_eof = 10;
    p = next(20, Spacing::kBurst);
    fill_flat(p->frame, 1023);
    p->lead = 1;
    p->first = 1;
    fill_alternation(next(20, Spacing::kGaps)->frame, random);
  } else if (name == "reset") {
    // a frame cut by a pix reset in mid-row, one caught in its readout, and
    // then frames that must count from zero
    FramePlan* p = next(30, Spacing::kGaps);
    fill_random(p->frame, random);
    p->reset_at = 11 * kWidth + 301;
    fill_flat(next(25, Spacing::kBurst)->frame, 1023);
    p = next(40, Spacing::kGaps);
    fill_random(p->frame, random);
    p->reset_after_eof = 30;
    fill_random(next(25, Spacing::kGaps)->frame, random);
    next(0, Spacing::kGaps);
    fill_alternation(next(25, Spacing::kBurst)->frame, random);
  } else {
    return false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

struct Readout {
  Expected expected;
  long summary = -1;        // cycle of st_valid
  long start = -1;          // summary, or the last count of the frame before
  int counted = 0;          // counts seen
  long pixels = 0;          // pixels delivered since the start
};

class Bench {
 public:
  Bench(const Case& c, const Stimulus& s) : case_(c), stimulus_(s), dut_(new Vframe_stats) {}

  int run() {
    // reset from the random start, asserted asynchronously
    apply(Input{}, false);
    dut_->clk_pix = 0;
    dut_->eval();
    apply(Input{}, true);
    dut_->eval();
    for (int i = 0; i < 8; ++i) step(Input{}, true);
    for (int i = 0; i < g_settle; ++i) step(Input{}, false);

    for (const Input& in : stimulus_.cycles) step(in, in.reset);
    for (int i = 0; i < 200 + 3 * kWidth; ++i) step(Input{}, false);

    if (!waiting_.empty() || !readouts_.empty())
      fail("run ended with %zu frames unsummarized and %zu readouts open", waiting_.size(), readouts_.size());
    if (closed_ != expected_closed_)
      fail("%d frames closed, %d expected", closed_, expected_closed_);
    dut_->final();
    std::printf("frames %d, checks %ld, failures %ld\n", closed_, g_checks, g_failed);
    return g_failed ? 1 : 0;
  }

  void count_expected() {
    for (const FramePlan& p : case_.frames)
      if (p.reset_at < 0) ++expected_closed_;
  }

 private:
  void apply(const Input& in, bool reset) {
    dut_->rst_pix_n = !reset;
    dut_->px_valid = in.valid;
    dut_->px_data = in.data;
    dut_->px_sof = in.sof;
    dut_->px_eof = in.eof;
    dut_->px_frame = in.frame;
    dut_->px_rows = in.rows;
    dut_->px_flags = in.flags;
  }

  // Inputs are set after a falling edge, the outputs read before the next
  // rising edge are what a consumer samples at that edge.
  void step(const Input& in, bool reset) {
    apply(in, reset);
    dut_->eval();
    check(in, reset);
    dut_->clk_pix = 1;
    dut_->eval();
    dut_->clk_pix = 0;
    dut_->eval();
    ++cycle_;
  }

  void check(const Input& in, bool reset) {
    if (reset) {
      // a frame in flight is lost with its readout
      waiting_.clear();
      readouts_.clear();
      if (in.eof) fail("bench: eof during reset");
      open_ = nullptr;
      if (dut_->st_valid || dut_->count_valid) {
        if (!reset_noise_) fail("cycle %ld: st_valid or count_valid during reset", cycle_);
        reset_noise_ = true;
      }
      return;
    }

    // frame bookkeeping of the inputs
    if (in.sof) {
      frame_pixels_ = 0;
      open_ = frame_of(in.frame);
    }
    if (in.valid) {
      ++frame_pixels_;
      if (!readouts_.empty() && readouts_.front().start >= 0) ++readouts_.front().pixels;
    }
    if (in.eof) {
      if (!open_) {
        fail("bench: eof of frame %u without a plan", in.frame);
      } else {
        Readout r;
        r.expected = expect(*open_);
        if (frame_pixels_ != static_cast<long>(open_->rows) * kWidth)
          fail("bench: frame %u delivered %ld pixels for %d rows", in.frame, frame_pixels_, open_->rows);
        waiting_.push_back({cycle_, r});
      }
      open_ = nullptr;
    }

    // summary within two cycles of px_eof
    if (dut_->st_valid) {
      ++g_checks;
      if (waiting_.empty()) {
        fail("cycle %ld: st_valid of frame %u with no frame closed", cycle_, dut_->st_frame);
      } else {
        long eof_cycle = waiting_.front().first;
        Readout r = waiting_.front().second;
        waiting_.pop_front();
        long delay = cycle_ - eof_cycle;
        if (delay < 1 || delay > 2) fail("frame %u: st_valid %ld cycles after px_eof", r.expected.number, delay);
        if (dut_->st_frame != r.expected.number)
          fail("frame %u: st_frame %u", r.expected.number, dut_->st_frame);
        if (dut_->st_rows != static_cast<uint32_t>(r.expected.rows))
          fail("frame %u: st_rows %u, expected %d", r.expected.number, dut_->st_rows, r.expected.rows);
        if (dut_->st_flags != r.expected.flags)
          fail("frame %u: st_flags 0x%02X, expected 0x%02X", r.expected.number, dut_->st_flags, r.expected.flags);
        if (dut_->st_full != r.expected.full)
          fail("frame %u: st_full %u, expected %u", r.expected.number, dut_->st_full, r.expected.full);
        r.summary = cycle_;
        readouts_.push_back(r);
        ++closed_;
      }
    }
    for (auto& w : waiting_)
      if (cycle_ - w.first > 2) {
        fail("frame %u: no st_valid within two cycles of px_eof", w.second.expected.number);
        w.first = cycle_;
      }

    // Counts in bin order, each frame's after its summary and after the
    // counts of the frame before. Two frames can close a few cycles apart
    // (a camera lost at a trigger), so the time allowed for a frame's counts
    // runs from its summary or from the last count of the frame before,
    // whichever is later.
    Readout* front = readouts_.empty() ? nullptr : &readouts_.front();
    if (front && front->start < 0) {
      front->start = std::max(front->summary, previous_end_);
      front->pixels = 0;
    }
    if (dut_->count_valid) {
      ++g_checks;
      if (!front || front->summary >= cycle_) {
        fail("cycle %ld: count_valid with no readout open", cycle_);
      } else {
        int bin = front->counted++;
        if (dut_->count_data != front->expected.counts[bin])
          fail("frame %u bin %d: count %u, expected %u", front->expected.number, bin, dut_->count_data,
               front->expected.counts[bin]);
        if (dut_->count_last != (bin == kBins - 1))
          fail("frame %u bin %d: count_last %d", front->expected.number, bin, dut_->count_last);
      }
    } else if (dut_->count_last) {
      fail("cycle %ld: count_last without count_valid", cycle_);
    }

    // last count within 64 cycles plus the pixels delivered meanwhile
    if (front && front->counted < kBins && cycle_ > front->start + kBins + front->pixels) {
      fail("frame %u: %d of 64 counts %ld cycles after st_valid with %ld pixels meanwhile", front->expected.number,
           front->counted, cycle_ - front->summary, front->pixels);
      front->counted = kBins;
    }
    if (front && front->counted == kBins) {
      previous_end_ = cycle_;
      readouts_.pop_front();
    }
  }

  const FramePlan* frame_of(uint16_t number) {
    for (size_t i = next_plan_; i < case_.frames.size(); ++i)
      if (case_.frames[i].number == number) {
        next_plan_ = i + 1;
        return &case_.frames[i];
      }
    fail("bench: sof of frame %u without a plan", number);
    return nullptr;
  }

  const Case& case_;
  const Stimulus& stimulus_;
  std::unique_ptr<Vframe_stats> dut_;
  long cycle_ = 0;
  size_t next_plan_ = 0;
  const FramePlan* open_ = nullptr;
  bool reset_noise_ = false;
  long frame_pixels_ = 0;
  std::deque<std::pair<long, Readout>> waiting_;
  std::deque<Readout> readouts_;
  long previous_end_ = 0;
  int closed_ = 0;
  int expected_closed_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  // registers and memories start from random values (+verilator+rand+reset+2)
  Verilated::commandArgs(argc, argv);
  std::string name;
  uint32_t seed = 1;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--case" && i + 1 < argc)
      name = argv[++i];
    else if (arg == "--seed" && i + 1 < argc)
      seed = static_cast<uint32_t>(std::strtoul(argv[++i], nullptr, 0));
    else if (arg.rfind("+verilator", 0) != 0) {
      std::printf("ERROR unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  std::mt19937 random(seed);
  Case c;
  if (!build_case(name, random, c)) {
    std::printf("ERROR no case named '%s'\n", name.c_str());
    return 2;
  }
  Stimulus stimulus(seed * 7 + 1);
  for (const FramePlan& p : c.frames) stimulus.add(p);
  std::printf("case %s, seed %u, %zu frames, %zu cycles, random start mode %d seed %d\n", name.c_str(), seed,
              c.frames.size(), stimulus.cycles.size(), Verilated::threadContextp()->randReset(),
              Verilated::threadContextp()->randSeed());
  Bench bench(c, stimulus);
  bench.count_expected();
  return bench.run();
}
