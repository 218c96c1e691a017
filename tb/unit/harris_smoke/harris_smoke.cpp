// ============================================================================
// harris_smoke.cpp
// Harris detector smoke test against the reference
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <memory>
#include <string>
#include <vector>

#include "Vharris_detector.h"
#include "harris_golden.hpp"
#include "verilated.h"

namespace {

using smoke::kHeight;
using smoke::kWidth;

struct Rng {
  uint64_t state;
  explicit Rng(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint32_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return static_cast<uint32_t>(state >> 11);
  }
  int range(int low, int high) { return low + static_cast<int>(next() % static_cast<uint32_t>(high - low + 1)); }
};

// Test scenes
std::vector<uint16_t> make_image(int kind, uint64_t seed) {
  Rng rng(seed);
  std::vector<uint16_t> image(static_cast<size_t>(kWidth) * kHeight);
  for (int y = 0; y < kHeight; ++y)
    for (int x = 0; x < kWidth; ++x) {
      int base = kind == 0 ? 180 : 150 + (x + 2 * y) / 8;
      image[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>(base);
    }
  int squares = kind == 0 ? 24 : 60;
  for (int s = 0; s < squares; ++s) {
    int w = rng.range(6, 70), h = rng.range(6, 70);
    int x0 = rng.range(-20, kWidth - 10), y0 = rng.range(-20, kHeight - 10);
    int level = rng.range(0, 1023);
    for (int y = y0; y < y0 + h; ++y)
      for (int x = x0; x < x0 + w; ++x)
        if (x >= 0 && y >= 0 && x < kWidth && y < kHeight) image[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>(level);
  }
  if (kind == 2) {
    for (int y = 200; y < 300; ++y)
      for (int x = 260; x < 380; ++x)
        if (((x / 9) + (y / 9)) & 1) image[static_cast<size_t>(y) * kWidth + x] = 900;
  }
  if (kind != 0) {
    for (auto& p : image) {
      int v = p + rng.range(-6, 6);
      p = static_cast<uint16_t>(v < 0 ? 0 : (v > 1023 ? 1023 : v));
    }
  }
  // saturated corners at the image border
  image[0] = 1023;
  image[static_cast<size_t>(kHeight - 1) * kWidth + kWidth - 1] = 1023;
  return image;
}

struct FrameInput {
  std::vector<uint16_t> image;
  int rows = 480;
  uint32_t threshold = 0;
  uint16_t frame = 0;
  uint16_t masks[12] = {};
  int late_rows = 0;     // masks arrive this many rows after their grid row, 0 for at once
  int blanking = 600;    // maximum idle cycles after a row, 0 for back-to-back rows
  int gap = 400;         // idle cycles before the frame start
};

struct Cycle {
  bool valid = false, sof = false, eof = false;
  uint16_t data = 0, col = 0, row = 0, frame = 0, rows = 0;
  uint32_t threshold = 0;
};

bool same(const smoke::Report& a, const smoke::Report& b) {
  return a.marker == b.marker && a.frame == b.frame && a.cell == b.cell && a.x == b.x && a.y == b.y &&
         a.strength == b.strength;
}

void print_report(const char* label, const smoke::Report& r) {
  std::printf(" %s %s f=%d cell=%d x=%d y=%d s=%d", label, r.marker ? "marker" : "det", r.frame, r.cell, r.x, r.y,
              r.strength);
}

// Streams the frames through the detector and returns every report entry
std::vector<smoke::Report> run_frames(const std::vector<FrameInput>& frames, uint64_t seed) {
  Rng rng(seed);
  std::vector<Cycle> schedule;
  std::vector<std::vector<size_t>> mask_time(frames.size(), std::vector<size_t>(12, 0));
  for (size_t f = 0; f < frames.size(); ++f) {
    const FrameInput& in = frames[f];
    for (int i = 0; i < in.gap; ++i) schedule.push_back({});
    Cycle sof;
    sof.sof = true;
    sof.frame = in.frame;
    sof.threshold = in.threshold;
    schedule.push_back(sof);
    for (int i = 0; i < 40; ++i) schedule.push_back({});
    std::vector<size_t> row_start;
    for (int y = 0; y < in.rows; ++y) {
      row_start.push_back(schedule.size());
      for (int x = 0; x < kWidth; ++x) {
        while (rng.range(0, 99) < 35) schedule.push_back({});
        Cycle c;
        c.valid = true;
        c.data = in.image[static_cast<size_t>(y) * kWidth + x];
        c.col = static_cast<uint16_t>(x);
        c.row = static_cast<uint16_t>(y);
        c.frame = in.frame;
        schedule.push_back(c);
      }
      int blank = in.blanking ? rng.range(0, in.blanking) : 0;
      for (int i = 0; i < blank; ++i) schedule.push_back({});
    }
    schedule.push_back({});
    Cycle eof;
    eof.eof = true;
    eof.frame = in.frame;
    eof.rows = static_cast<uint16_t>(in.rows);
    schedule.push_back(eof);
    for (int g = 0; g < 12 && in.late_rows; ++g) {
      int row = 40 * g + 47 + in.late_rows;
      mask_time[f][g] = row < in.rows ? row_start[row] : schedule.size() + 3000;
    }
  }
  for (int i = 0; i < 60000; ++i) schedule.push_back({});

  auto dut = std::make_unique<Vharris_detector>();
  dut->clk_pix = 0;
  dut->rst_pix_n = 0;
  dut->eval();
  for (int i = 0; i < 4; ++i) {
    dut->clk_pix = 1;
    dut->eval();
    dut->clk_pix = 0;
    dut->eval();
  }
  dut->rst_pix_n = 1;

  std::vector<smoke::Report> got;
  unsigned prev_frame = 0, prev_row = 0;
  for (size_t t = 0; t < schedule.size(); ++t) {
    const Cycle& c = schedule[t];
    dut->px_valid = c.valid;
    dut->px_data = c.data;
    dut->px_col = c.col;
    dut->px_row = c.row;
    dut->px_frame = c.frame;
    dut->px_sof = c.sof;
    dut->px_eof = c.eof;
    dut->px_rows = c.rows;
    dut->px_flags = 0;
    dut->threshold = c.threshold;

    // answer the query of the previous cycle
    bool ready = false;
    uint16_t bits = 0xA5A5;
    for (size_t f = 0; f < frames.size(); ++f)
      if (frames[f].frame == prev_frame && prev_row < 12 && t >= mask_time[f][prev_row]) {
        ready = true;
        bits = frames[f].masks[prev_row];
      }
    dut->mask_query_ready = ready;
    dut->mask_query_bits = bits;

    dut->clk_pix = 1;
    dut->eval();
    dut->clk_pix = 0;
    dut->eval();

    prev_frame = dut->mask_query_frame;
    prev_row = dut->mask_query_row;
    if (dut->det_valid) {
      smoke::Report r;
      r.marker = dut->det_marker;
      r.frame = dut->det_frame;
      r.cell = dut->det_cell;
      r.x = r.marker ? 0 : dut->det_x;
      r.y = r.marker ? 0 : dut->det_y;
      r.strength = r.marker ? 0 : dut->det_strength;
      got.push_back(r);
    }
  }
  dut->final();
  return got;
}

int compare(const std::vector<smoke::Report>& expected, const std::vector<smoke::Report>& got) {
  int errors = 0;
  size_t n = std::max(got.size(), expected.size());
  for (size_t i = 0; i < n; ++i) {
    bool have_got = i < got.size(), have_exp = i < expected.size();
    if (have_got && have_exp && same(got[i], expected[i])) continue;
    if (errors++ < 20) {
      std::printf("entry %zu:", i);
      if (have_exp) print_report("expected", expected[i]);
      if (have_got) print_report("got", got[i]);
      std::printf("\n");
    }
  }
  return errors;
}


// ============================================================================
// Model vectors
// ============================================================================

// Reads the model's raw frame and Harris dump of one camera and frame. The
// expected list holds the reported winners and markers, and with all_winners
// every winner of a reported grid row, as seen with an empty mask.
bool load_model_frame(const std::string& dir, const std::string& vectors, int camera, int frame, FrameInput& in,
                      std::vector<smoke::Report>& expected, std::vector<smoke::Report>& all_winners,
                      std::vector<std::pair<int, std::vector<int64_t>>>& responses) {
  char name[256];
  std::snprintf(name, sizeof name, "%s/cam%d_%04d.raw", dir.c_str(), camera, frame);
  FILE* raw = std::fopen(name, "rb");
  if (!raw) {
    std::printf("harris_smoke: cannot open %s\n", name);
    return false;
  }
  std::vector<uint8_t> bytes(static_cast<size_t>(kWidth) * kHeight * 2);
  size_t got = std::fread(bytes.data(), 1, bytes.size(), raw);
  std::fclose(raw);
  if (got != bytes.size()) {
    std::printf("harris_smoke: short file %s\n", name);
    return false;
  }
  in.image.resize(static_cast<size_t>(kWidth) * kHeight);
  for (size_t i = 0; i < in.image.size(); ++i) in.image[i] = static_cast<uint16_t>(bytes[2 * i] | (bytes[2 * i + 1] << 8));

  std::snprintf(name, sizeof name, "%s/harris_c%d_f%04d.txt", vectors.c_str(), camera, frame);
  FILE* text = std::fopen(name, "r");
  if (!text) {
    std::printf("harris_smoke: cannot open %s\n", name);
    return false;
  }
  char line[16384];
  int header_frame = -1, header_camera = -1, rows = -1;
  unsigned threshold = 0;
  if (!std::fgets(line, sizeof line, text) ||
      std::sscanf(line, "frame %d camera %d rows %d threshold %u", &header_frame, &header_camera, &rows, &threshold) != 4) {
    std::printf("harris_smoke: bad header in %s\n", name);
    std::fclose(text);
    return false;
  }
  in.rows = rows;
  in.threshold = threshold;
  in.frame = static_cast<uint16_t>(frame);
  int grid = -1;
  bool reported[12] = {};
  std::vector<smoke::Report> winners[12];
  bool parsed = true;
  while (std::fgets(line, sizeof line, text)) {
    int g = 0, r = 0, cell = 0, x = 0, y = 0, strength = 0, y_row = 0;
    unsigned mask = 0;
    long long response = 0;
    char state[32];
    if (std::sscanf(line, "grid_row %d mask 0x%x reported %d", &g, &mask, &r) == 3) {
      grid = g;
      in.masks[g] = static_cast<uint16_t>(mask);
      reported[g] = r != 0;
    } else if (std::sscanf(line, "winner cell=%d x=%d y=%d response=%lld strength=%d %31s", &cell, &x, &y, &response,
                           &strength, state) == 6) {
      smoke::Report w{false, frame, cell, x, y, strength};
      if (grid < 0 || grid > 11) parsed = false;
      else {
        all_winners.push_back(w);
        if (std::string(state) == "reported") winners[grid].push_back(w);
      }
    } else if (std::sscanf(line, "response y=%d", &y_row) == 1) {
      std::vector<int64_t> values;
      const char* p = std::strstr(line, "634");
      p = p ? p + 3 : line;
      char* end = nullptr;
      for (;;) {
        long long v = std::strtoll(p, &end, 10);
        if (end == p) break;
        values.push_back(v);
        p = end;
      }
      responses.push_back({y_row, values});
    } else {
      parsed = false;
    }
  }
  std::fclose(text);
  if (!parsed) {
    std::printf("harris_smoke: unparsed line in %s\n", name);
    return false;
  }
  for (int g = 0; g < 12; ++g) {
    if (reported[g]) expected.insert(expected.end(), winners[g].begin(), winners[g].end());
    expected.push_back({true, frame, 16 * g, 0, 0, 0});
  }
  // winners of unreported grid rows are not part of the all-winner list
  std::vector<smoke::Report> kept;
  for (const auto& w : all_winners)
    if (w.frame != frame || reported[w.cell / 16]) kept.push_back(w);
  all_winners.swap(kept);
  return true;
}

int run_model(const std::string& dir, const std::string& vectors, int first, int last, int cameras) {
  std::vector<FrameInput> masked, open;
  std::vector<smoke::Report> expected_masked, expected_open;
  int errors = 0;
  size_t checked_rows = 0;
  for (int camera = 0; camera < cameras; ++camera) {
    for (int frame = first; frame <= last; ++frame) {
      FrameInput in;
      std::vector<smoke::Report> reported, winners;
      std::vector<std::pair<int, std::vector<int64_t>>> responses;
      if (!load_model_frame(dir, vectors, camera, frame, in, reported, winners, responses)) return 1;
      // frame numbers of different cameras are kept apart
      uint16_t number = static_cast<uint16_t>(frame + 64 * camera);
      in.frame = number;
      for (auto& r : reported) r.frame = number;
      masked.push_back(in);
      expected_masked.insert(expected_masked.end(), reported.begin(), reported.end());

      // the same frame with no reserved cells reports every winner
      FrameInput all = in;
      for (auto& m : all.masks) m = 0;
      all.frame = static_cast<uint16_t>(number + 32);
      open.push_back(all);
      size_t k = 0;
      for (int g = 0; g < 12; ++g) {
        for (; k < winners.size() && winners[k].cell / 16 == g; ++k) {
          smoke::Report w = winners[k];
          w.frame = all.frame;
          expected_open.push_back(w);
        }
        expected_open.push_back({true, all.frame, 16 * g, 0, 0, 0});
      }

      // the reference of this testbench against the model's response rows
      smoke::HarrisFrame golden = smoke::harris_frame(in.image, in.rows, in.threshold, in.masks, number);
      for (const auto& row : responses) {
        for (size_t i = 0; i < row.second.size(); ++i) {
          int64_t mine = golden.response[static_cast<size_t>(row.first) * kWidth + 5 + i];
          if (mine != row.second[i] && errors++ < 20)
            std::printf("response c%d f%d y=%d x=%zu: model %lld reference %lld\n", camera, frame, row.first, 5 + i,
                        static_cast<long long>(row.second[i]), static_cast<long long>(mine));
        }
        ++checked_rows;
      }
      int own = compare(reported, golden.reports);
      if (own) std::printf("harris_smoke: reference differs from the model in c%d f%d\n", camera, frame);
      errors += own;
    }
  }
  std::vector<smoke::Report> got_masked = run_frames(masked, 11);
  std::vector<smoke::Report> got_open = run_frames(open, 12);
  int masked_errors = compare(expected_masked, got_masked);
  int open_errors = compare(expected_open, got_open);
  size_t detections = 0;
  for (const auto& r : expected_open) detections += r.marker ? 0 : 1;
  std::printf("harris_smoke model: %zu frames, %zu response rows checked, %zu winners, %zu masked entries, "
              "%d reference errors, %d masked errors, %d open errors\n",
              masked.size(), checked_rows, detections, expected_masked.size(), errors, masked_errors, open_errors);
  errors += masked_errors + open_errors;
  std::printf("harris_smoke model: %s\n", errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}

// ============================================================================
// Synthetic scenes
// ============================================================================

int run_synthetic(bool inject_error) {
  struct Spec {
    int kind, rows;
    uint32_t threshold;
    int late_rows, blanking, gap;
  };
  const std::vector<Spec> specs = {
      {0, 480, 1u << 16, 0, 600, 400},  {1, 480, 1u << 22, 30, 600, 3000}, {2, 287, 1u << 20, 0, 300, 50},
      {1, 286, 1u << 20, 30, 0, 2},     {0, 0, 0, 0, 100, 500},            {2, 479, 1u << 18, 0, 500, 40},
      {1, 480, 0, 0, 40, 1000},
  };
  Rng rng(7);
  std::vector<FrameInput> frames;
  std::vector<smoke::Report> expected;
  int candidates = 0;
  for (size_t f = 0; f < specs.size(); ++f) {
    FrameInput in;
    in.image = make_image(specs[f].kind, 100 + f);
    in.rows = specs[f].rows;
    in.threshold = specs[f].threshold;
    in.frame = static_cast<uint16_t>(0xFFFE + f);  // wraps during the run
    for (auto& m : in.masks) m = static_cast<uint16_t>(rng.next() & rng.next());
    in.late_rows = specs[f].late_rows;
    in.blanking = specs[f].blanking;
    in.gap = specs[f].gap;
    frames.push_back(in);
    smoke::HarrisFrame golden = smoke::harris_frame(in.image, in.rows, in.threshold, in.masks, in.frame);
    candidates += golden.candidates;
    expected.insert(expected.end(), golden.reports.begin(), golden.reports.end());
  }
  if (inject_error) expected[expected.size() / 2].strength ^= 1;
  std::vector<smoke::Report> got = run_frames(frames, 3);
  int errors = compare(expected, got);
  size_t detections = 0;
  for (const auto& r : expected) detections += r.marker ? 0 : 1;
  std::printf("harris_smoke: %zu frames, %d candidates, %zu reported detections, %zu entries expected, %zu received\n",
              frames.size(), candidates, detections, expected.size(), got.size());
  std::printf("harris_smoke: %s\n", errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string mode = argc > 1 ? argv[1] : "";
  if (mode == "--model") {
    if (argc < 4) {
      std::printf("usage: Vharris_detector --model FRAMEDIR VECTORDIR [FIRST LAST CAMERAS]\n");
      return 2;
    }
    int first = argc > 4 ? std::atoi(argv[4]) : 0;
    int last = argc > 5 ? std::atoi(argv[5]) : 5;
    int cameras = argc > 6 ? std::atoi(argv[6]) : 1;
    return run_model(argv[2], argv[3], first, last, cameras);
  }
  return run_synthetic(mode == "--inject-error");
}
