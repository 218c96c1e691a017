// ============================================================================
// pyramid_tb.cpp
// Pyramid builder against the model's pyramid vectors
// ============================================================================
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vpyramid_builder.h"
#include "pixel_stream.hpp"
#include "verilated.h"

using namespace unit;

namespace {

struct Entry {
  int tag;
  uint64_t payload;  // bits 33 .. 0
  uint64_t cycle;
};

struct Options {
  std::string case_path, frames_dir, vectors_dir, model_listing;
};

int failures = 0;
int printed = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  ++failures;
  if (printed++ >= 20) return;
  va_list args;
  va_start(args, format);
  std::vfprintf(stdout, format, args);
  va_end(args);
  std::fputc('\n', stdout);
}

// event flags of frame N from the header of frame N + 1 in the model listing
int model_flags(const std::string& listing, int camera, int frame) {
  std::ifstream in(listing);
  std::string line;
  char want[64];
  std::snprintf(want, sizeof want, "header cam=%d frame=%d ", camera, frame + 1);
  while (std::getline(in, line)) {
    if (line.compare(0, std::strlen(want), want) != 0) continue;
    size_t at = line.find("event_flags=");
    if (at == std::string::npos) return -1;
    return static_cast<int>(std::strtol(line.c_str() + at + 12, nullptr, 0));
  }
  return -1;
}

// ----------------------------------------------------------------------------
// Comparison of one frame
// ----------------------------------------------------------------------------

struct PassCount {
  int passed = 0, failed = 0;
};

void check_frame(const FramePlan& plan, const std::vector<Entry>& entries, const Options& options,
                 PassCount& count) {
  int before = failures;
  const int widths[3] = {640, 320, 160};
  const int word_counts[3] = {160, 80, 40};
  std::vector<std::vector<uint8_t>> expected[3];
  for (int l = 0; l < 3; ++l) {
    char tail[16];
    std::snprintf(tail, sizeof tail, "_l%d.hex", l);
    std::string path = frame_name(options.vectors_dir, "pyramid", plan.camera, plan.frame, tail);
    if (!load_hex_plane(path, widths[l], expected[l])) fail("missing or bad vector file %s", path.c_str());
  }
  int rows[3] = {plan.rows, plan.rows >> 1, plan.rows >> 2};
  for (int l = 0; l < 3; ++l)
    if (static_cast<int>(expected[l].size()) != rows[l])
      fail("frame %d: model level %d has %zu rows, case says %d", plan.frame, l, expected[l].size(), rows[l]);

  // entry sequence: start, rows, close
  size_t k = 0;
  if (entries.empty() || entries[0].tag != 2) {
    fail("frame %d: first entry is not a frame start", plan.frame);
  } else {
    if (entries[0].payload != static_cast<uint64_t>(plan.label & 0xFFFF))
      fail("frame %d: frame start payload 0x%llx", plan.frame, static_cast<unsigned long long>(entries[0].payload));
    k = 1;
  }
  int next_row[3] = {0, 0, 0};
  std::set<int> seen;
  while (k < entries.size() && entries[k].tag == 1) {
    const Entry& head = entries[k];
    int level = static_cast<int>((head.payload >> 9) & 3);
    int row = static_cast<int>(head.payload & 0x1FF);
    if (head.payload >> 11) fail("frame %d: row start 0x%llx has bits above 10 set", plan.frame,
                                 static_cast<unsigned long long>(head.payload));
    ++k;
    if (level > 2) {
      fail("frame %d: row start with level %d", plan.frame, level);
      continue;
    }
    if (row != next_row[level])
      fail("frame %d: level %d row %d arrives where row %d is next", plan.frame, level, row, next_row[level]);
    next_row[level] = row + 1;
    if (!seen.insert(level * 1000 + row).second) fail("frame %d: level %d row %d twice", plan.frame, level, row);
    int words = 0;
    while (k < entries.size() && entries[k].tag == 0) {
      const Entry& word = entries[k];
      if (word.payload >> 32)
        fail("frame %d: level %d row %d word %d has bits 33..32 set", plan.frame, level, row, words);
      if (row < static_cast<int>(expected[level].size()) && words < word_counts[level]) {
        for (int b = 0; b < 4; ++b) {
          int got = static_cast<int>((word.payload >> (8 * b)) & 0xFF);
          int want = expected[level][row][4 * words + b];
          if (got != want)
            fail("frame %d: level %d row %d x %d: got 0x%02x, model 0x%02x", plan.frame, level, row, 4 * words + b,
                 got, want);
        }
      }
      ++words;
      ++k;
    }
    if (words != word_counts[level])
      fail("frame %d: level %d row %d has %d words, expected %d", plan.frame, level, row, words, word_counts[level]);
    if (row >= rows[level]) fail("frame %d: level %d row %d beyond the %d committed rows", plan.frame, level, row,
                                 rows[level]);
  }
  for (int l = 0; l < 3; ++l)
    if (next_row[l] != rows[l])
      fail("frame %d: level %d ends after %d rows, model has %d", plan.frame, l, next_row[l], rows[l]);

  if (k >= entries.size() || entries[k].tag != 3) {
    fail("frame %d: no frame close after the rows (entry %zu of %zu)", plan.frame, k, entries.size());
  } else {
    uint64_t want = static_cast<uint64_t>(rows[0]) | (static_cast<uint64_t>(rows[1]) << 9) |
                    (static_cast<uint64_t>(rows[2]) << 17) | (static_cast<uint64_t>(plan.flags) << 24);
    if (entries[k].payload != want)
      fail("frame %d: frame close 0x%09llx, expected 0x%09llx", plan.frame,
           static_cast<unsigned long long>(entries[k].payload), static_cast<unsigned long long>(want));
    ++k;
  }
  if (k != entries.size()) fail("frame %d: %zu entries after the frame close", plan.frame, entries.size() - k);

  bool ok = failures == before;
  std::printf("%s frame %d camera %d rows %d: %zu entries\n", ok ? "PASS" : "FAIL", plan.frame, plan.camera,
              plan.rows, entries.size());
  (ok ? count.passed : count.failed) += 1;
}


// ----------------------------------------------------------------------------
// One stream of frames through a fresh builder
// ----------------------------------------------------------------------------

void run_stream(StreamCase& stream_case, const Options& options, PassCount& count, uint64_t& total_cycles) {
  int before_stream = failures;
  auto top = std::make_unique<Vpyramid_builder>();
  std::vector<FramePlan>& plans = stream_case.plans;
  PixelStream stream(&plans, stream_case.seed);
  top->clk_pix = 0;
  top->rst_pix_n = 0;
  top->pyr_wr_full = 0;
  top->eval();
  for (int i = 0; i < 8; ++i) {
    top->clk_pix = 1;
    top->eval();
    top->clk_pix = 0;
    top->eval();
  }
  top->rst_pix_n = 1;

  std::vector<std::vector<Entry>> per_frame(plans.size());
  std::vector<Entry> stray;
  int open_index = -1;
  size_t closed = 0;
  bool overflow = false;
  uint64_t cycle = 0;
  uint64_t tail = 0;
  while (cycle < 40000000ULL) {
    StreamSignals s = stream.step();
    top->px_valid = s.valid;
    top->px_data = s.data;
    top->px_col = s.col;
    top->px_row = s.row;
    top->px_frame = s.frame;
    top->px_sof = s.sof;
    top->px_eof = s.eof;
    top->px_rows = s.rows;
    top->px_flags = s.flags;
    top->eval();

    // FIFO write seen at this edge
    if (top->pyr_wr_en) {
      uint64_t data = top->pyr_wr_data;
      Entry entry{static_cast<int>((data >> 34) & 3), data & 0x3FFFFFFFFULL, cycle};
      if (entry.tag == 2) {
        if (open_index >= 0) fail("frame start while frame %d is open", plans[open_index].frame);
        open_index = static_cast<int>(closed);
        if (open_index >= static_cast<int>(plans.size())) {
          fail("frame start beyond the streamed frames");
          open_index = -1;
        }
      }
      if (open_index >= 0)
        per_frame[open_index].push_back(entry);
      else
        stray.push_back(entry);
      if (entry.tag == 3 && open_index >= 0) {
        open_index = -1;
        ++closed;
      }
    }
    if (top->pyr_overflow || top->pyr_lost) overflow = true;

    top->clk_pix = 1;
    top->eval();
    top->clk_pix = 0;
    top->eval();
    ++cycle;
    if (stream.done()) {
      if (++tail > 20000) break;
    }
  }
  if (!stream.done()) fail("stream did not finish");
  top->final();
  int during_run = failures - before_stream;

  for (size_t i = 0; i < plans.size(); ++i) check_frame(plans[i], per_frame[i], options, count);
  int before = failures;
  if (!stray.empty()) fail("%zu entries outside any frame, first tag %d", stray.size(), stray[0].tag);
  if (closed != plans.size()) fail("%zu of %zu frames closed", closed, plans.size());
  if (overflow) fail("pyr_overflow or pyr_lost asserted with the FIFO never full");
  bool ok = failures == before && during_run == 0;
  std::printf("%s stream of camera %d: sequencing\n", ok ? "PASS" : "FAIL", stream_case.camera);
  (ok ? count.passed : count.failed) += 1;
  total_cycles += cycle;
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int i = 1; i + 1 < argc; i += 2) {
    std::string key = argv[i];
    if (key == "--case") options.case_path = argv[i + 1];
    else if (key == "--frames") options.frames_dir = argv[i + 1];
    else if (key == "--vectors") options.vectors_dir = argv[i + 1];
    else if (key == "--listing") options.model_listing = argv[i + 1];
  }
  if (options.case_path.empty() || options.frames_dir.empty() || options.vectors_dir.empty()) {
    std::fprintf(stderr, "usage: Vpyramid_builder --case FILE --frames DIR --vectors DIR [--listing FILE]\n");
    std::printf("0 passed, 1 failed\n");
    return 2;
  }

  std::vector<StreamCase> streams;
  std::string error;
  if (!parse_case(options.case_path, options.frames_dir, streams, error)) {
    std::printf("%s\n0 passed, 1 failed\n", error.c_str());
    return 2;
  }
  if (!options.model_listing.empty()) {
    for (const StreamCase& stream : streams) {
      for (const FramePlan& plan : stream.plans) {
        int flags = model_flags(options.model_listing, plan.camera, plan.frame);
        if (flags >= 0 && flags != plan.flags) {
          std::printf("case flags 0x%02x of camera %d frame %d differ from the model's 0x%02x\n0 passed, 1 failed\n",
                      plan.flags, plan.camera, plan.frame, flags);
          return 2;
        }
      }
    }
  }

  PassCount count;
  uint64_t total_cycles = 0;
  for (StreamCase& stream : streams) run_stream(stream, options, count, total_cycles);
  std::printf("%llu cycles\n", static_cast<unsigned long long>(total_cycles));
  if (failures && !count.failed) {
    std::printf("FAIL %d findings outside the counted checks\n", failures);
    count.failed = 1;
  }
  std::printf("%d passed, %d failed\n", count.passed, count.failed);
  return count.failed ? 1 : 0;
}
