// ============================================================================
// harris_tb.cpp
// Harris detector against the model's cell winners
// ============================================================================
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vharris_detector.h"
#include "pixel_stream.hpp"
#include "verilated.h"

using namespace unit;

namespace {

constexpr int kGridRows = 12;
constexpr int kGridColumns = 16;

int failures = 0;
int printed = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  ++failures;
  if (printed++ >= 25) return;
  va_list args;
  va_start(args, format);
  std::vfprintf(stdout, format, args);
  va_end(args);
  std::fputc('\n', stdout);
}

// ----------------------------------------------------------------------------
// Model vectors
// ----------------------------------------------------------------------------

struct Winner {
  int cell = 0, x = 0, y = 0, strength = 0;
  long long response = 0;
};

struct HarrisFile {
  int rows = 0;
  uint32_t threshold = 0;
  uint16_t mask[kGridRows] = {};
  bool reported[kGridRows] = {};
  bool has_grid[kGridRows] = {};
  std::vector<Winner> winners[kGridRows];  // every candidate cell, reported or not
  std::vector<Winner> model_reported[kGridRows];
};

bool load_harris(const std::string& path, HarrisFile& file, std::string& error) {
  std::ifstream in(path);
  if (!in) {
    error = "missing vector file " + path;
    return false;
  }
  std::string line;
  int grid = -1;
  bool header = false;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string kind;
    words >> kind;
    if (kind == "frame") {
      int frame = 0, camera = 0;
      std::string w;
      words >> frame >> w >> camera >> w >> file.rows >> w >> file.threshold;
      header = static_cast<bool>(words);
    } else if (kind == "response") {
      continue;
    } else if (kind == "grid_row") {
      std::string w, mask;
      int reported = 0;
      words >> grid >> w >> mask >> w >> reported;
      if (!words || grid < 0 || grid >= kGridRows) {
        error = "bad line in " + path + ": " + line;
        return false;
      }
      file.mask[grid] = static_cast<uint16_t>(std::strtoul(mask.c_str(), nullptr, 16));
      file.reported[grid] = reported != 0;
      file.has_grid[grid] = true;
    } else if (kind == "winner") {
      auto fields = parse_fields(words);
      Winner winner;
      winner.cell = static_cast<int>(field_number(fields, "cell", -1));
      winner.x = static_cast<int>(field_number(fields, "x", -1));
      winner.y = static_cast<int>(field_number(fields, "y", -1));
      winner.strength = static_cast<int>(field_number(fields, "strength", -1));
      winner.response = field_number(fields, "response", 0);
      if (grid < 0 || winner.cell / kGridColumns != grid || winner.x < 0 || winner.strength < 0) {
        error = "bad line in " + path + ": " + line;
        return false;
      }
      file.winners[grid].push_back(winner);
      if (fields.count("reported")) file.model_reported[grid].push_back(winner);
    } else if (!kind.empty()) {
      error = "bad line in " + path + ": " + line;
      return false;
    }
  }
  for (int g = 0; g < kGridRows; ++g)
    if (!file.has_grid[g]) {
      error = "grid row missing in " + path;
      return false;
    }
  if (!header) {
    error = "no header in " + path;
    return false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Expected report of one frame
// ----------------------------------------------------------------------------

struct Report {
  bool marker = false;
  int frame = 0, cell = 0, x = 0, y = 0, strength = 0;
  uint64_t cycle = 0;
  int grid = 0;
};

struct FrameCase {
  FramePlan* plan = nullptr;
  HarrisFile vectors;
  uint16_t mask[kGridRows] = {};
  int late_rows[kGridRows] = {};  // mask answered this many rows after it is due
  int late_cycles = 0;            // mask of grid row 11 answered this long after the close
  int hold_row = -1;              // grid row whose mask comes with that of grid row 11
  bool late = false;
  int drop_first = -1, drop_last = -1;  // grid rows dropped because a mask came late
  std::vector<Report> expected;
  uint64_t close_cycle = 0;
  bool closed = false;
  uint64_t due_cycle[kGridRows] = {};
  uint64_t available_cycle[kGridRows] = {};
};

bool grid_row_complete(int g, int rows) { return g == kGridRows - 1 ? rows >= kHeight : rows >= 40 * g + 47; }

void build_expected(FrameCase& fc) {
  const FramePlan& plan = *fc.plan;
  for (int g = 0; g < kGridRows; ++g) {
    if (grid_row_complete(g, plan.rows) != fc.vectors.reported[g])
      fail("frame %d: model reports grid row %d as %d with %d rows", plan.frame, g, fc.vectors.reported[g] ? 1 : 0,
           plan.rows);
    bool dropped = g >= fc.drop_first && g <= fc.drop_last;
    if (grid_row_complete(g, plan.rows) && !dropped) {
      for (const Winner& w : fc.vectors.winners[g]) {
        if ((fc.mask[g] >> (w.cell % kGridColumns)) & 1) continue;
        Report r;
        r.frame = plan.label & 0xFFFF;
        r.cell = w.cell;
        r.x = w.x;
        r.y = w.y;
        r.strength = w.strength;
        r.grid = g;
        fc.expected.push_back(r);
      }
    }
    if (!plan.fields.count("mask") && !dropped) {
      size_t first = fc.expected.size();
      while (first > 0 && !fc.expected[first - 1].marker) --first;
      const std::vector<Winner>& model = fc.vectors.model_reported[g];
      bool same = fc.expected.size() - first == model.size();
      for (size_t i = 0; same && i < model.size(); ++i) same = fc.expected[first + i].cell == model[i].cell;
      if (!same) fail("frame %d grid row %d: the model's reported winners differ from winners less mask", plan.frame, g);
    }
    Report marker;
    marker.marker = true;
    marker.frame = plan.label & 0xFFFF;
    marker.cell = 16 * g;
    marker.grid = g;
    fc.expected.push_back(marker);
  }
}

struct PassCount {
  int passed = 0, failed = 0;
};

struct Options {
  std::string case_path, frames_dir, vectors_dir;
};

// ----------------------------------------------------------------------------
// One stream of frames through a fresh detector
// ----------------------------------------------------------------------------

void run_stream(StreamCase& stream_case, const Options& options, PassCount& count, uint64_t& total_cycles) {
  int before_stream = failures;
  std::vector<FramePlan>& plans = stream_case.plans;
  std::vector<FrameCase> cases(plans.size());
  for (size_t i = 0; i < plans.size(); ++i) {
    FrameCase& fc = cases[i];
    FramePlan& plan = plans[i];
    fc.plan = &plan;
    std::string error;
    if (!load_harris(frame_name(options.vectors_dir, "harris", plan.camera, plan.frame, ".txt"), fc.vectors,
                     error)) {
      fail("%s", error.c_str());
      count.failed += 1;
      return;
    }
    if (fc.vectors.rows != plan.rows) fail("frame %d: model has %d rows, case %d", plan.frame, fc.vectors.rows, plan.rows);
    std::copy(fc.vectors.mask, fc.vectors.mask + kGridRows, fc.mask);

    // masks drawn by the bench instead of the model's
    auto it = plan.fields.find("mask");
    if (it != plan.fields.end()) {
      std::mt19937 random(static_cast<uint32_t>(std::strtoul(it->second.c_str(), nullptr, 0)));
      for (int g = 0; g < kGridRows; ++g) fc.mask[g] = static_cast<uint16_t>(random() & random());
    }
    if (plan.fields.count("late")) {
      int g = -1, amount = 0;
      if (std::sscanf(plan.fields["late"].c_str(), "%d:%d", &g, &amount) != 2 || g < 0 || g >= kGridRows - 1)
        fail("bad late field %s", plan.fields["late"].c_str());
      else
        fc.late_rows[g] = amount;
    }
    fc.late_cycles = static_cast<int>(field_number(plan.fields, "late_close", 0));
    fc.hold_row = static_cast<int>(field_number(plan.fields, "hold", -1));
    if (plan.fields.count("hold") && (fc.hold_row < 0 || fc.hold_row >= kGridRows - 1))
      fail("bad hold field %s", plan.fields["hold"].c_str());
    fc.late = plan.fields.count("late") || fc.late_cycles || fc.hold_row >= 0;
    if (plan.fields.count("drop") &&
        std::sscanf(plan.fields["drop"].c_str(), "%d:%d", &fc.drop_first, &fc.drop_last) != 2)
      fail("bad drop field %s", plan.fields["drop"].c_str());
    build_expected(fc);
  }

  // fault pulses: one late mask per dropped grid row that its frame
  // completes, and dropped candidates exactly when a case drops grid rows
  int want_late = 0;
  bool want_dropped = false;
  for (const FrameCase& fc : cases) {
    for (int g = std::max(fc.drop_first, 0); g <= fc.drop_last; ++g)
      if (grid_row_complete(g, fc.plan->rows)) ++want_late;
    if (fc.drop_first >= 0) want_dropped = true;
  }
  int late_pulses = 0, dropped_pulses = 0;

  bool setup_ok = failures == before_stream;
  std::printf("%s camera %d: vectors and case agree\n", setup_ok ? "PASS" : "FAIL", stream_case.camera);
  (setup_ok ? count.passed : count.failed) += 1;

  auto top = std::make_unique<Vharris_detector>();
  PixelStream stream(&plans, stream_case.seed);
  std::mt19937 noise(stream_case.seed * 7 + 1);
  top->clk_pix = 0;
  top->rst_pix_n = 0;
  top->threshold = plans.empty() ? 0 : cases[0].vectors.threshold;
  top->mask_query_ready = 0;
  top->mask_query_bits = 0;
  top->eval();
  for (int i = 0; i < 8; ++i) {
    top->clk_pix = 1;
    top->eval();
    top->clk_pix = 0;
    top->eval();
  }
  top->rst_pix_n = 1;

  std::vector<Report> got;
  uint64_t cycle = 0, tail = 0;
  int frame_index = -1;  // frame whose start was driven last
  uint32_t query_frame = 0xFFFFFFFF, query_row = 0;
  while (cycle < 60000000ULL) {
    // the threshold of a frame is presented from its start until the next start
    StreamSignals s = stream.step();
    if (s.sof) {
      ++frame_index;
      top->threshold = cases[frame_index].vectors.threshold;
    }
    top->px_valid = s.valid;
    top->px_data = s.data;
    top->px_col = s.col;
    top->px_row = s.row;
    top->px_frame = s.frame;
    top->px_sof = s.sof;
    top->px_eof = s.eof;
    top->px_rows = s.rows;
    top->px_flags = s.flags;
    if (s.eof) {
      cases[frame_index].closed = true;
      cases[frame_index].close_cycle = cycle;
    }

    // Masks are present from the start unless the case holds one back; a
    // late mask comes the given number of rows (or cycles after the close)
    // after the detector needs it.
    if (frame_index >= 0) {
      FrameCase& fc = cases[frame_index];
      int rows = stream.rows_delivered();
      for (int g = 0; g < kGridRows - 1; ++g) {
        if (!fc.due_cycle[g] && (rows >= 40 * g + 47 || fc.closed)) fc.due_cycle[g] = cycle + 1;
        if (g != fc.hold_row && !fc.available_cycle[g] && (rows >= 40 * g + 47 + fc.late_rows[g] || fc.closed))
          fc.available_cycle[g] = cycle + 1;
      }
      if (fc.closed) {
        if (!fc.due_cycle[kGridRows - 1]) fc.due_cycle[kGridRows - 1] = cycle + 1;
        if (!fc.available_cycle[kGridRows - 1]) fc.available_cycle[kGridRows - 1] = cycle + 1 + fc.late_cycles;
        if (fc.hold_row >= 0) fc.available_cycle[fc.hold_row] = fc.available_cycle[kGridRows - 1];
      }
    }

    // answer to the query held in the previous cycle
    top->mask_query_ready = 0;
    top->mask_query_bits = static_cast<uint16_t>(noise());
    for (FrameCase& fc : cases) {
      if (static_cast<uint32_t>(fc.plan->label & 0xFFFF) != query_frame) continue;
      if (query_row >= static_cast<uint32_t>(kGridRows)) break;
      uint64_t available = fc.available_cycle[query_row];
      bool held_back = fc.late && (query_row == kGridRows - 1 ? fc.late_cycles
                                                              : fc.late_rows[query_row] ||
                                                                    static_cast<int>(query_row) == fc.hold_row);
      if (!held_back || (available && available <= cycle)) {
        top->mask_query_ready = 1;
        top->mask_query_bits = fc.mask[query_row];
      }
      break;
    }
    top->eval();

    // outputs seen at this edge
    if (top->det_valid) {
      Report r;
      r.marker = top->det_marker;
      r.frame = top->det_frame;
      r.cell = top->det_cell;
      r.x = top->det_x;
      r.y = top->det_y;
      r.strength = top->det_strength;
      r.cycle = cycle;
      got.push_back(r);
    }
    query_frame = top->mask_query_frame;
    query_row = top->mask_query_row;

    top->clk_pix = 1;
    top->eval();
    if (top->mask_late) ++late_pulses;
    if (top->cand_dropped) ++dropped_pulses;
    top->clk_pix = 0;
    top->eval();
    ++cycle;
    if (stream.done() && ++tail > 60000) break;
  }
  top->final();
  total_cycles += cycle;

  // comparison by grid row: the detections of a grid row end with its marker
  std::vector<std::vector<Report>> groups(1);
  for (const Report& r : got) {
    groups.back().push_back(r);
    if (r.marker) groups.emplace_back();
  }
  size_t group = 0;
  for (FrameCase& fc : cases) {
    int before = failures;
    const FramePlan& plan = *fc.plan;
    int detections = 0;
    uint64_t worst_latency = 0;
    size_t k = 0;
    for (int g = 0; g < kGridRows; ++g) {
      std::vector<Report> want;
      while (k < fc.expected.size()) {
        want.push_back(fc.expected[k++]);
        if (want.back().marker) break;
      }
      if (group >= groups.size() || groups[group].empty()) {
        fail("frame %d: report ends before grid row %d", plan.frame, g);
        break;
      }
      const std::vector<Report>& have = groups[group++];
      const Report& marker = have.back();
      if (!marker.marker) {
        fail("frame %d grid row %d: %zu entries without a marker", plan.frame, g, have.size());
        break;
      }
      if (marker.frame != want.back().frame || marker.cell != want.back().cell)
        fail("frame %d grid row %d: marker frame=%d cell=%d, expected frame=%d cell=%d", plan.frame, g, marker.frame,
             marker.cell, want.back().frame, want.back().cell);
      for (size_t i = 0; i + 1 < std::max(have.size(), want.size()); ++i) {
        bool has_got = i + 1 < have.size(), has_want = i + 1 < want.size();
        const Report* r = has_got ? &have[i] : nullptr;
        const Report* w = has_want ? &want[i] : nullptr;
        if (r && w && r->frame == w->frame && r->cell == w->cell && r->x == w->x && r->y == w->y &&
            r->strength == w->strength) {
          ++detections;
          continue;
        }
        char text_got[96] = "nothing", text_want[96] = "nothing";
        if (r)
          std::snprintf(text_got, sizeof text_got, "frame=%d cell=%d x=%d y=%d strength=%d", r->frame, r->cell, r->x,
                        r->y, r->strength);
        if (w)
          std::snprintf(text_want, sizeof text_want, "frame=%d cell=%d x=%d y=%d strength=%d", w->frame, w->cell,
                        w->x, w->y, w->strength);
        fail("frame %d grid row %d detection %zu: got %s, model %s", plan.frame, g, i, text_got, text_want);
      }

      // A dropped grid row is marked as soon as the rows before it are out,
      // so only its content is checked.
      if (g >= fc.drop_first && g <= fc.drop_last) continue;

      // never ahead of the rows or of the mask, and out before the next grid row is due
      uint64_t due = fc.due_cycle[g];
      uint64_t available = fc.late ? fc.available_cycle[g] : 0;
      uint64_t first = have.front().cycle;
      if (!due || first < due)
        fail("frame %d grid row %d: reported at cycle %llu before its rows arrived (cycle %llu)", plan.frame, g,
             static_cast<unsigned long long>(first), static_cast<unsigned long long>(due));
      if (available && first < available)
        fail("frame %d grid row %d: reported at cycle %llu before its mask was given (cycle %llu)", plan.frame, g,
             static_cast<unsigned long long>(first), static_cast<unsigned long long>(available));
      uint64_t ready = std::max(due, available);
      if (due && marker.cycle >= ready) {
        uint64_t latency = marker.cycle - ready;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > 40 * 1111)
          fail("frame %d grid row %d: marker %llu cycles after rows and mask were there", plan.frame, g,
               static_cast<unsigned long long>(latency));
      }
    }
    bool ok = failures == before;
    std::printf("%s camera %d frame %d rows %d threshold 0x%x%s%s: %d detections, worst marker latency %llu cycles\n",
                ok ? "PASS" : "FAIL", plan.camera, plan.frame, plan.rows, fc.vectors.threshold,
                plan.fields.count("mask") ? ", bench masks" : "", fc.late ? ", late mask" : "", detections,
                static_cast<unsigned long long>(worst_latency));
    (ok ? count.passed : count.failed) += 1;
  }
  bool faults_ok = late_pulses == want_late && (dropped_pulses > 0) == want_dropped;
  std::printf("%s camera %d: %d late mask pulses (expected %d), %d dropped candidates (expected %s)\n",
              faults_ok ? "PASS" : "FAIL", stream_case.camera, late_pulses, want_late, dropped_pulses,
              want_dropped ? "some" : "none");
  (faults_ok ? count.passed : count.failed) += 1;

  size_t extra = 0;
  for (size_t i = group; i < groups.size(); ++i) extra += groups[i].size();
  if (extra) {
    const Report& r = groups[group].empty() ? groups[group + 1].front() : groups[group].front();
    fail("camera %d: %zu entries after the last expected one, first frame=%d cell=%d marker=%d", stream_case.camera,
         extra, r.frame, r.cell, r.marker ? 1 : 0);
    count.failed += 1;
  }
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
  }
  if (options.case_path.empty() || options.frames_dir.empty() || options.vectors_dir.empty()) {
    std::fprintf(stderr, "usage: Vharris_detector --case FILE --frames DIR --vectors DIR\n");
    std::printf("0 passed, 1 failed\n");
    return 2;
  }
  std::vector<StreamCase> streams;
  std::string error;
  if (!parse_case(options.case_path, options.frames_dir, streams, error)) {
    std::printf("%s\n0 passed, 1 failed\n", error.c_str());
    return 2;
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
