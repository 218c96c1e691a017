// ============================================================================
// lk_tb.cpp
// Lucas-Kanade engine against the model's track results
// ============================================================================
#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlk_engine.h"
#include "pv/lk_fixed.hpp"
#include "pv/pyramid.hpp"
#include "pv/status.hpp"
#include "verilated.h"

namespace {

constexpr int kWidths[3] = {640, 320, 160};
constexpr int kHeights[3] = {480, 240, 120};

int failures = 0;
int printed = 0;
int disagreements = 0;  // dumped results that the model library does not reproduce

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));
void fail(const char* format, ...) {
  ++failures;
  if (printed++ >= 30) return;
  va_list args;
  va_start(args, format);
  std::vfprintf(stdout, format, args);
  va_end(args);
  std::fputc('\n', stdout);
}

std::map<std::string, std::string> parse_fields(std::istringstream& in) {
  std::map<std::string, std::string> fields;
  std::string item;
  while (in >> item) {
    size_t eq = item.find('=');
    if (eq == std::string::npos)
      fields[item] = "";
    else
      fields[item.substr(0, eq)] = item.substr(eq + 1);
  }
  return fields;
}

long long number(const std::map<std::string, std::string>& fields, const std::string& key, long long fallback) {
  auto it = fields.find(key);
  return it == fields.end() ? fallback : std::strtoll(it->second.c_str(), nullptr, 0);
}

// ----------------------------------------------------------------------------
// Model data: pyramids and dumped tracks
// ----------------------------------------------------------------------------

struct Options {
  std::string case_path, vectors_dir, listing;
  bool all = false;
};

std::map<std::pair<int, int>, std::shared_ptr<pv::Pyramid>> pyramids;

// event flags of frame N come with the header of frame N + 1
int listing_flags(const std::string& listing, int camera, int frame) {
  std::ifstream in(listing);
  std::string line;
  char want[64];
  std::snprintf(want, sizeof want, "header cam=%d frame=%d ", camera, frame + 1);
  while (std::getline(in, line)) {
    if (line.compare(0, std::strlen(want), want) != 0) continue;
    size_t at = line.find("event_flags=");
    if (at != std::string::npos) return static_cast<int>(std::strtol(line.c_str() + at + 12, nullptr, 0));
  }
  return -1;
}

std::shared_ptr<pv::Pyramid> load_pyramid(const Options& options, int camera, int frame) {
  auto key = std::make_pair(camera, frame);
  auto found = pyramids.find(key);
  if (found != pyramids.end()) return found->second;
  pv::Pyramid pyramid;
  pyramid.valid = true;
  for (int l = 0; l < 3; ++l) {
    char name[64];
    std::snprintf(name, sizeof name, "/pyramid_c%d_f%04d_l%d.hex", camera, frame, l);
    std::ifstream in(options.vectors_dir + name);
    if (!in) {
      fail("missing vector file %s%s", options.vectors_dir.c_str(), name);
      return nullptr;
    }
    pv::Plane& plane = pyramid.level[l];
    plane.width = kWidths[l];
    plane.height = kHeights[l];
    plane.pixels.assign(static_cast<size_t>(plane.width) * plane.height, 0);
    std::string line;
    int row = 0;
    while (std::getline(in, line)) {
      if (line.empty()) continue;
      std::istringstream items(line);
      std::string item;
      int x = 0;
      while (items >> item && x < plane.width && row < plane.height)
        plane.at(x++, row) = static_cast<uint8_t>(std::strtoul(item.c_str(), nullptr, 16));
      if (x != plane.width || row >= plane.height) {
        fail("bad row %d in %s", row, name);
        return nullptr;
      }
      ++row;
    }
    pyramid.rows[l] = row;
  }
  int flags = listing_flags(options.listing, camera, frame);
  if (flags < 0) std::printf("note: no model header after camera %d frame %d, taken as not lost\n", camera, frame);
  pyramid.lost = flags > 0 && (flags & 1);
  auto shared = std::make_shared<pv::Pyramid>(std::move(pyramid));
  pyramids[key] = shared;
  return shared;
}

struct Track {
  int camera = 0, frame = 0, cell = 0;
  int32_t px = 0, py = 0, qx = 0, qy = 0;
  pv::LkConfig config;
  pv::LkResult expected;
  bool dumped = false;
  std::string kind;

  // served data of the template and search frames
  std::shared_ptr<pv::Pyramid> previous, current;
  pv::LkTrace trace;

  // virtual frame number on the engine, templates come from frame - 1
  int engine_frame = 0;

  // template rows below this count of a level read as overwritten
  int overwritten[3] = {0, 0, 0};

  // bench records
  long long dispatched = -1, resulted = -1;
  int lane = -1;
  long long prefetch_done = -1;
  long long late_first[3] = {-1, -1, -1}, late_last[3] = {-1, -1, -1};
  bool got = false;
  pv::LkResult result;
  int errors_served = 0;
};

int status_code(const std::string& name) { return pv::status_from_name(name.c_str()); }

bool load_dumped(const Options& options, int camera, std::vector<Track>& tracks) {
  char name[32];
  std::snprintf(name, sizeof name, "/lk_c%d.txt", camera);
  std::ifstream in(options.vectors_dir + name);
  if (!in) {
    fail("missing vector file %s%s", options.vectors_dir.c_str(), name);
    return false;
  }
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string kind;
    words >> kind;
    if (kind == "track") {
      auto f = parse_fields(words);
      Track t;
      t.camera = static_cast<int>(number(f, "camera", -1));
      t.frame = static_cast<int>(number(f, "frame", -1));
      t.cell = static_cast<int>(number(f, "cell", -1));
      if (std::sscanf(f["prev"].c_str(), "%d,%d", &t.px, &t.py) != 2 ||
          std::sscanf(f["pred"].c_str(), "%d,%d", &t.qx, &t.qy) != 2) {
        fail("bad track line: %s", line.c_str());
        return false;
      }
      t.config.cap = static_cast<int>(number(f, "cap", -1));
      t.config.epsilon = static_cast<int>(number(f, "epsilon", -1));
      t.config.min_trace = static_cast<uint32_t>(number(f, "min_trace", -1));
      t.config.reject = static_cast<int>(number(f, "reject", -1));
      if (t.config.reject < 0) {
        fail("track line without reject: %s", line.c_str());
        return false;
      }
      t.dumped = true;
      t.kind = "model";
      tracks.push_back(t);
    } else if (kind == "result") {
      auto f = parse_fields(words);
      if (tracks.empty()) {
        fail("result before track in %s", name);
        return false;
      }
      pv::LkResult& r = tracks.back().expected;
      r.status = status_code(f["status"]);
      r.x = static_cast<int32_t>(number(f, "x", 0));
      r.y = static_cast<int32_t>(number(f, "y", 0));
      r.residual = static_cast<int>(number(f, "residual", -1));
      r.iterations = static_cast<int>(number(f, "iterations", -1));
      if (r.status < 0 || !f.count("x") || !f.count("y") || r.residual < 0 || r.iterations < 0) {
        fail("bad result line: %s", line.c_str());
        return false;
      }
    }
  }
  return true;
}

// ----------------------------------------------------------------------------
// Memory responder, one per read port
// ----------------------------------------------------------------------------

struct Beat {
  uint32_t data = 0;
  bool last = false;
  int error = 0;
};

struct Timing {
  int ready_percent = 70;   // rq_ready offered when idle
  int delay_max = 40;       // cycles before the first beat
  int long_percent = 3;     // share of requests that wait much longer
  int long_delay = 400;
  int gap_percent = 15;     // idle cycles between beats
};

struct Request {
  bool template_read = false;
  int frame = 0, level = 0, row = 0, word = 0, count = 0;
};

std::map<int, Track*> by_engine_frame;  // search frame number to track

struct Port {
  const char* name = "";
  int lane = 0;
  bool refine = false;
  bool busy = false;
  int delay = 0;
  std::deque<Beat> beats;
  bool offered_ready = false;
  bool presented = false;
  bool held = false;
  Request last_valid;
  int requests = 0;
  Track* track = nullptr;  // owner of the request being answered
  bool template_read = false;
  int level = 0;
};

// every track runs under its own frame number, so the frame names the track
Track* owner(const Request& r) {
  auto it = by_engine_frame.find(r.frame);
  return it == by_engine_frame.end() ? nullptr : it->second;
}

void answer(Port& port, const Request& r, long long cycle, std::mt19937& random, const Timing& timing) {
  port.busy = true;
  port.beats.clear();
  ++port.requests;
  port.delay = static_cast<int>(random() % (timing.delay_max + 1));
  if (static_cast<int>(random() % 100) < timing.long_percent) port.delay += timing.long_delay;

  Track* track = owner(r);
  port.track = track;
  port.template_read = r.template_read;
  port.level = r.level & 3;
  if (!track) {
    fail("%s: request for frame %d matches no dispatched track", port.name, r.frame);
    port.beats.push_back(Beat{0, true, 1});
    return;
  }
  if (track->resulted >= 0)
    fail("%s: request template=%d level=%d row=%d for %s camera %d frame %d cell %d, %lld cycles after its result "
         "(%s)",
         port.name, r.template_read, r.level, r.row, track->kind.c_str(), track->camera, track->frame, track->cell,
         cycle - track->resulted, pv::status_name(track->result.status));
  if (track->lane < 0) track->lane = port.lane;
  if (track->lane != port.lane)
    fail("%s: frame %d read from lane %d and lane %d", port.name, r.frame, track->lane, port.lane);

  // shape of the read (specification, patch fetch sizes)
  const pv::LkLevelTrace& lt = track->trace.level[r.level < 3 ? r.level : 0];
  bool shape = r.level <= 2 && r.count >= 1 && r.count <= 7 && r.row < kHeights[r.level < 3 ? r.level : 0] &&
               r.word + r.count <= kWidths[r.level < 3 ? r.level : 0] / 4;
  if (shape && r.template_read) {
    shape = !port.refine && r.row >= lt.ty && r.row < lt.ty + 18 && r.word == (lt.tx >> 2) &&
            r.word + r.count - 1 >= ((lt.tx + 17) >> 2) && r.count <= 6;
  } else if (shape) {
    // search origin from the level's start estimate
    int32_t qx = r.level == 2 ? (track->qx >> 2) : track->trace.level[r.level].start_x;
    int32_t qy = r.level == 2 ? (track->qy >> 2) : track->trace.level[r.level].start_y;
    bool known = r.level == 2 || track->trace.level[r.level].reached;
    int sx = pv::clamp_int((qx >> 8) - 12, 0, kWidths[r.level] - 25);
    int sy = pv::clamp_int((qy >> 8) - 12, 0, kHeights[r.level] - 25);
    shape = known && (r.level == 2) != port.refine && r.row >= sy && r.row < sy + 25 && r.word == (sx >> 2) &&
            r.count == 7;
  }
  if (!shape)
    fail("%s: track %s frame %d cell %d: request template=%d level=%d row=%d word=%d count=%d is outside its patch",
         port.name, track->kind.c_str(), track->frame, track->cell, r.template_read, r.level, r.row, r.word, r.count);
  if (!r.template_read && r.level < 2) {
    if (track->late_first[r.level] < 0) track->late_first[r.level] = cycle;
  }

  const pv::Pyramid& source = r.template_read ? *track->previous : *track->current;
  int level = r.level < 3 ? r.level : 0;
  bool overwritten = r.template_read && r.row < track->overwritten[level];
  if (r.row >= source.rows[level] || overwritten || !shape) {
    int error = r.template_read ? 2 : (source.lost ? 3 : 1);
    port.beats.push_back(Beat{0, true, error});
    ++track->errors_served;
    return;
  }
  const pv::Plane& plane = source.level[level];
  for (int k = 0; k < r.count; ++k) {
    uint32_t word = 0;
    for (int b = 0; b < 4; ++b) {
      int x = 4 * (r.word + k) + b;
      uint32_t value = x < plane.width ? plane.at(x, r.row) : 0;
      word |= value << (8 * b);
    }
    port.beats.push_back(Beat{word, k == r.count - 1, 0});
  }
}

// ----------------------------------------------------------------------------
// Track preparation
// ----------------------------------------------------------------------------

int next_virtual = 2;

bool prepare(const Options& options, Track& t) {
  if (!t.previous) t.previous = load_pyramid(options, t.camera, t.frame - 1);
  if (!t.current) t.current = load_pyramid(options, t.camera, t.frame);
  if (!t.previous || !t.current) return false;
  pv::LkResult model = pv::lk_fixed_track(*t.previous, *t.current, t.px, t.py, t.qx, t.qy, t.config, &t.trace);
  if (t.dumped) {
    if (model.status != t.expected.status || model.x != t.expected.x || model.y != t.expected.y ||
        model.residual != t.expected.residual || model.iterations != t.expected.iterations)
    {
      ++disagreements;
      std::printf("camera %d frame %d cell %d: dumped result differs from the model library run\n", t.camera, t.frame,
                  t.cell);
    }
  } else {
    t.expected = model;
  }
  t.engine_frame = next_virtual;
  next_virtual += 2;
  return true;
}

int32_t random_position(std::mt19937& random, int size, bool edge) {
  int integer;
  if (edge) {
    int band = static_cast<int>(random() % 12);
    integer = (random() & 1) ? band : size - 1 - band;
  } else {
    integer = static_cast<int>(random() % size);
  }
  return integer * 256 + static_cast<int>(random() % 256);
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

struct Bench {
  std::unique_ptr<Vlk_engine> top;
  Port ports[4];
  std::mt19937 random{1};
  Timing timing;
  long long cycle = 0;
  int res_ready_percent = 85;
  int dispatch_percent = 60;
  bool res_hold = false;
  uint64_t res_last = 0;

  void init() {
    top = std::make_unique<Vlk_engine>();
    const char* names[4] = {"lane0 pf", "lane0 rf", "lane1 pf", "lane1 rf"};
    for (int p = 0; p < 4; ++p) {
      ports[p] = Port();
      ports[p].name = names[p];
      ports[p].lane = p / 2;
      ports[p].refine = p & 1;
    }
    top->clk_core = 0;
    top->rst_core_n = 0;
    top->eval();
    for (int i = 0; i < 8; ++i) tick();
    top->rst_core_n = 1;
  }

  void tick() {
    top->clk_core = 1;
    top->eval();
    top->clk_core = 0;
    top->eval();
  }

#define PORT_IO(PREFIX)                                      \
  void drive_##PREFIX(Port& port) {                             \
    top->PREFIX##_rq_ready = port.offered_ready;                \
    top->PREFIX##_rs_valid = port.presented;                    \
    const Beat beat = port.presented ? port.beats.front() : Beat{}; \
    top->PREFIX##_rs_data = port.presented ? beat.data : static_cast<uint32_t>(random()); \
    top->PREFIX##_rs_last = port.presented ? beat.last : (random() & 1); \
    top->PREFIX##_rs_error = port.presented ? beat.error : (random() & 3); \
  }                                                             \
  bool sample_##PREFIX(Request& r) {                            \
    r.template_read = top->PREFIX##_rq_template;                \
    r.frame = top->PREFIX##_rq_frame;                           \
    r.level = top->PREFIX##_rq_level;                           \
    r.row = top->PREFIX##_rq_row;                               \
    r.word = top->PREFIX##_rq_word;                             \
    r.count = top->PREFIX##_rq_count;                           \
    return top->PREFIX##_rq_valid;                              \
  }

  PORT_IO(l0_pf)
  PORT_IO(l0_rf)
  PORT_IO(l1_pf)
  PORT_IO(l1_rf)

  void drive(int p) {
    switch (p) {
      case 0: drive_l0_pf(ports[0]); break;
      case 1: drive_l0_rf(ports[1]); break;
      case 2: drive_l1_pf(ports[2]); break;
      default: drive_l1_rf(ports[3]); break;
    }
  }
  bool sample(int p, Request& r) {
    switch (p) {
      case 0: return sample_l0_pf(r);
      case 1: return sample_l0_rf(r);
      case 2: return sample_l1_pf(r);
      default: return sample_l1_rf(r);
    }
  }

  // Runs the tracks through the engine; returns when every result is in
  void run(std::vector<Track*>& order, long long limit) {
    size_t next = 0;
    size_t done = 0;
    long long idle = 0;
    bool offered = false;
    while (done < order.size()) {
      // inputs of this cycle
      for (int p = 0; p < 4; ++p) {
        Port& port = ports[p];
        port.offered_ready = !port.busy && static_cast<int>(random() % 100) < timing.ready_percent;
        port.presented = false;
        if (port.busy && !port.beats.empty()) {
          if (port.delay > 0)
            --port.delay;
          else
            port.presented = static_cast<int>(random() % 100) >= timing.gap_percent;
        }
        drive(p);
      }
      if (!offered && next < order.size() && static_cast<int>(random() % 100) < dispatch_percent) offered = true;
      Track* head = next < order.size() ? order[next] : nullptr;
      top->trk_valid = offered && head;
      if (head) {
        top->trk_frame = static_cast<uint16_t>(head->engine_frame);
        top->trk_cell = static_cast<uint8_t>(head->cell);
        top->trk_prev_x = static_cast<uint32_t>(head->px) & 0xFFFFF;
        top->trk_prev_y = static_cast<uint32_t>(head->py) & 0xFFFFF;
        top->trk_pred_x = static_cast<uint32_t>(head->qx) & 0xFFFFF;
        top->trk_pred_y = static_cast<uint32_t>(head->qy) & 0xFFFFF;
        top->trk_cap = static_cast<uint8_t>(head->config.cap);
        top->trk_epsilon = static_cast<uint8_t>(head->config.epsilon);
        top->trk_min_trace = head->config.min_trace;
        top->trk_reject = static_cast<uint8_t>(head->config.reject);
      }
      bool res_ready = static_cast<int>(random() % 100) < res_ready_percent;
      top->res_ready = res_ready;
      top->eval();

      // handshakes at this edge
      for (int p = 0; p < 4; ++p) {
        Port& port = ports[p];
        Request r;
        bool valid = sample(p, r);
        if (port.held && !valid) fail("%s: rq_valid dropped before rq_ready", port.name);
        if (port.held && valid &&
            (r.template_read != port.last_valid.template_read || r.frame != port.last_valid.frame ||
             r.level != port.last_valid.level || r.row != port.last_valid.row || r.word != port.last_valid.word ||
             r.count != port.last_valid.count))
          fail("%s: request changed while waiting for rq_ready", port.name);
        port.held = valid && !port.offered_ready;
        port.last_valid = r;
        if (port.presented) {
          Beat beat = port.beats.front();
          port.beats.pop_front();
          if (beat.last) {
            port.busy = false;
            if (port.track) {
              if (port.refine && port.level < 3) port.track->late_last[port.level] = cycle;
              else if (!port.template_read && port.level == 2) port.track->prefetch_done = cycle;
            }
          }
        }
        if (valid && port.offered_ready) answer(port, r, cycle, random, timing);
      }
      if (top->trk_valid && top->trk_ready) {
        head->dispatched = cycle;
        by_engine_frame[head->engine_frame & 0xFFFF] = head;
        ++next;
        offered = false;
      }
      if (res_hold) {
        uint64_t now = result_word();
        if (!top->res_valid || now != res_last) fail("result changed while res_ready was low");
      }
      res_hold = top->res_valid && !res_ready;
      res_last = result_word();
      if (top->res_valid && res_ready) {
        take_result();
        ++done;
        idle = 0;
      }

      tick();
      ++cycle;
      if (++idle > limit) {
        fail("no result for %lld cycles, %zu of %zu tracks done", limit, done, order.size());
        for (Track* t : order)
          if (t->dispatched >= 0 && !t->got)
            fail("  pending: %s camera %d frame %d cell %d", t->kind.c_str(), t->camera, t->frame, t->cell);
        return;
      }
    }
  }

  uint64_t result_word() {
    return (static_cast<uint64_t>(top->res_frame) << 48) ^ (static_cast<uint64_t>(top->res_cell) << 40) ^
           (static_cast<uint64_t>(top->res_status) << 36) ^ (static_cast<uint64_t>(top->res_x) << 16) ^
           (static_cast<uint64_t>(top->res_y) << 2) ^ (static_cast<uint64_t>(top->res_residual) << 20) ^
           top->res_iterations;
  }

  void take_result() {
    auto it = by_engine_frame.find(top->res_frame);
    Track* t = it == by_engine_frame.end() ? nullptr : it->second;
    if (t && t->cell != top->res_cell) {
      fail("result for frame %d carries cell %d, dispatched with cell %d", top->res_frame, top->res_cell, t->cell);
      t = nullptr;
    }
    if (!t) {
      fail("result for frame %d cell %d matches no pending track", top->res_frame, top->res_cell);
      return;
    }
    if (t->got) fail("second result for frame %d cell %d", top->res_frame, top->res_cell);
    t->got = true;
    t->resulted = cycle;
    t->result.status = top->res_status;
    t->result.x = static_cast<int32_t>(top->res_x << 12) >> 12;
    t->result.y = static_cast<int32_t>(top->res_y << 12) >> 12;
    t->result.residual = top->res_residual;
    t->result.iterations = top->res_iterations;
  }
};


// ----------------------------------------------------------------------------
// Case building
// ----------------------------------------------------------------------------

const char* const kInjectKinds[] = {"template",    "prefetch-search", "template+search",
                                    "late-level1", "late-level0",     "template-overwritten",
                                    "late-search-singular"};
constexpr int kInjectKindCount = 7;

// Error responses on chosen rows. The frame served to the engine keeps
// fewer committed rows of one level, which the model sees the same way.
// Overwritten template rows fail from the top of the frame instead; the
// model is given a cut at the template's first row, which has the same
// outcome (template-lost at the prediction).
bool inject(Track& t, int kind, std::mt19937& random) {
  const pv::LkTrace& base = t.trace;
  int level = static_cast<int>(random() % 3);
  bool lost = random() & 1;
  bool template_cut = kind == 0 || kind == 2;
  int search_level = kind == 3 ? 1 : (kind == 4 ? 0 : 2);
  if ((kind == 3 || kind == 4) && !base.level[search_level].search_read) return false;
  if (kind == 5) {
    t.overwritten[level] = base.level[level].ty + 1 + static_cast<int>(random() % 18);
    auto copy = std::make_shared<pv::Pyramid>(*t.previous);
    copy->rows[level] = base.level[level].ty;
    t.previous = copy;
    lost = false;
  } else if (kind == 6) {
    // a late search read that fails on the level whose tensor is singular
    int singular_level = -1;
    for (int l = 0; l < 2; ++l)
      if (base.level[l].singular) singular_level = l;
    if (singular_level < 0) return false;
    int32_t qx = base.level[singular_level].start_x;
    int32_t qy = base.level[singular_level].start_y;
    (void)qx;
    int sy = pv::clamp_int((qy >> 8) - 12, 0, kHeights[singular_level] - 25);
    auto copy = std::make_shared<pv::Pyramid>(*t.current);
    copy->rows[singular_level] = sy + static_cast<int>(random() % 25);
    copy->lost = lost;
    t.current = copy;
  } else {
    if (template_cut) {
      auto copy = std::make_shared<pv::Pyramid>(*t.previous);
      copy->rows[level] = base.level[level].ty + static_cast<int>(random() % 18);
      t.previous = copy;
    }
    if (kind != 0) {
      auto copy = std::make_shared<pv::Pyramid>(*t.current);
      copy->rows[search_level] = base.level[search_level].sy + static_cast<int>(random() % 25);
      copy->lost = lost;
      t.current = copy;
    }
  }
  t.kind = std::string("inject-") + kInjectKinds[kind] + (lost && kind ? "-lost" : "");
  t.dumped = false;
  return true;
}

// ----------------------------------------------------------------------------
// Directed pictures
// ----------------------------------------------------------------------------

// A picture is a pair of frames drawn from case lines. Level-0 drawings come
// first, then level 1 is reduced from level 0 and takes its own drawings,
// and level 2 likewise. A coarse level may thus differ from the reduction of
// the level below, which the engine cannot tell.
struct Picture {
  std::vector<std::map<std::string, std::string>> draws;
  std::shared_ptr<pv::Pyramid> previous, current;
};

std::map<std::string, Picture> pictures;

uint32_t hash_point(uint32_t seed, int32_t x, int32_t y) {
  uint32_t h = seed * 0x9E3779B1u ^ static_cast<uint32_t>(x) * 0x85EBCA77u ^ static_cast<uint32_t>(y) * 0xC2B2AE3Du;
  h ^= h >> 15;
  h *= 0x2C1B3C6Du;
  h ^= h >> 12;
  h *= 0x297A2D39u;
  h ^= h >> 15;
  return h;
}

int floor_div(int value, int divisor) { return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor); }

// smooth value noise on a lattice of `cell` pixels, low to high
int noise_value(uint32_t seed, int x, int y, int cell, int low, int high) {
  int cx = floor_div(x, cell), cy = floor_div(y, cell);
  double fx = static_cast<double>(x - cx * cell) / cell, fy = static_cast<double>(y - cy * cell) / cell;
  auto corner = [&](int i, int j) { return static_cast<double>(hash_point(seed, cx + i, cy + j) % 1024) / 1023.0; };
  double top = corner(0, 0) + fx * (corner(1, 0) - corner(0, 0));
  double bottom = corner(0, 1) + fx * (corner(1, 1) - corner(0, 1));
  double value = top + fy * (bottom - top);
  return pv::clamp_int(std::lround(low + value * (high - low)), 0, 255);
}

bool draw_shape(pv::Plane& plane, std::map<std::string, std::string>& f) {
  const std::string shape = f["shape"];
  int x0 = static_cast<int>(number(f, "x0", 0)), y0 = static_cast<int>(number(f, "y0", 0));
  int x1 = static_cast<int>(number(f, "x1", plane.width)), y1 = static_cast<int>(number(f, "y1", plane.height));
  x0 = pv::clamp_int(x0, 0, plane.width);
  x1 = pv::clamp_int(x1, 0, plane.width);
  y0 = pv::clamp_int(y0, 0, plane.height);
  y1 = pv::clamp_int(y1, 0, plane.height);
  int value = static_cast<int>(number(f, "value", 0));
  int low = static_cast<int>(number(f, "low", 0)), high = static_cast<int>(number(f, "high", 255));
  int dx = static_cast<int>(number(f, "dx", 0)), dy = static_cast<int>(number(f, "dy", 0));
  if (shape == "fill" || shape == "rect") {
    for (int y = y0; y < y1; ++y)
      for (int x = x0; x < x1; ++x) plane.at(x, y) = static_cast<uint8_t>(value);
  } else if (shape == "checker") {
    // blocks of `block` pixels, phase taken from the picture coordinates
    int block = static_cast<int>(number(f, "block", 2));
    int phase = static_cast<int>(number(f, "phase", 0));
    if (block < 1) return false;
    for (int y = y0; y < y1; ++y)
      for (int x = x0; x < x1; ++x)
        plane.at(x, y) =
            static_cast<uint8_t>(((floor_div(x - dx, block) + floor_div(y - dy, block) + phase) & 1) ? high : low);
  } else if (shape == "noise") {
    // texture moved by dx, dy with its region given in this frame
    int cell = static_cast<int>(number(f, "cell", 4));
    uint32_t seed = static_cast<uint32_t>(number(f, "seed", 1));
    if (cell < 1) return false;
    for (int y = y0; y < y1; ++y)
      for (int x = x0; x < x1; ++x)
        plane.at(x, y) = static_cast<uint8_t>(noise_value(seed, x - dx, y - dy, cell, low, high));
  } else if (shape == "spot") {
    // Gaussian spot blended into the plane, cut at three sigma
    double cx = std::strtod(f["x"].c_str(), nullptr), cy = std::strtod(f["y"].c_str(), nullptr);
    double sigma = f.count("sigma") ? std::strtod(f["sigma"].c_str(), nullptr) : 2.0;
    if (sigma <= 0) return false;
    int reach = static_cast<int>(std::ceil(3 * sigma));
    for (int y = static_cast<int>(cy) - reach; y <= static_cast<int>(cy) + reach; ++y)
      for (int x = static_cast<int>(cx) - reach; x <= static_cast<int>(cx) + reach; ++x) {
        if (x < 0 || y < 0 || x >= plane.width || y >= plane.height) continue;
        double r2 = (x - cx) * (x - cx) + (y - cy) * (y - cy);
        if (r2 > 9 * sigma * sigma) continue;
        double weight = std::exp(-r2 / (2 * sigma * sigma));
        long blended = std::lround(plane.at(x, y) + weight * (value - plane.at(x, y)));
        plane.at(x, y) = static_cast<uint8_t>(pv::clamp_int(blended, 0, 255));
      }
  } else {
    return false;
  }
  return true;
}

std::shared_ptr<pv::Pyramid> build_picture(Picture& picture, const std::string& frame_name) {
  pv::Pyramid pyramid;
  pyramid.valid = true;
  for (int l = 0; l < 3; ++l) {
    pv::Plane& plane = pyramid.level[l];
    if (l == 0) {
      plane.width = kWidths[0];
      plane.height = kHeights[0];
      plane.pixels.assign(static_cast<size_t>(plane.width) * plane.height, 0);
    } else {
      plane = pv::reduce_level(pyramid.level[l - 1], kHeights[l - 1]);
    }
    pyramid.rows[l] = kHeights[l];
    for (auto& f : picture.draws) {
      if (number(f, "level", 0) != l || (f["frame"] != "both" && f["frame"] != frame_name)) continue;
      if (!draw_shape(plane, f)) {
        fail("bad drawing of picture %s: shape %s", f["picture"].c_str(), f["shape"].c_str());
        return nullptr;
      }
    }
  }
  return std::make_shared<pv::Pyramid>(std::move(pyramid));
}

int32_t position(const std::string& text, int index) {
  size_t comma = text.find(',');
  std::string part = index == 0 ? text.substr(0, comma) : (comma == std::string::npos ? "" : text.substr(comma + 1));
  return static_cast<int32_t>(std::llround(std::strtod(part.c_str(), nullptr) * 256));
}

// The two level-0 sums of the rejection test, taken from the model's trace
struct Sums {
  bool valid = false;
  int64_t residual = 0, texture = 0;
};

Sums level0_sums(const pv::LkTrace& trace) {
  const pv::LkLevelTrace& lt = trace.level[0];
  Sums sums;
  if (!lt.reached || lt.iterations.empty()) return sums;
  for (int i = 1; i <= 15; ++i)
    for (int j = 1; j <= 15; ++j)
      sums.texture +=
          std::abs(lt.templ[i][j + 1] - lt.templ[i][j - 1]) + std::abs(lt.templ[i + 1][j] - lt.templ[i - 1][j]);
  sums.residual = lt.iterations.back().abs_sum;
  sums.valid = true;
  return sums;
}

// What a directed track is built to show, checked on the model's outcome
struct Intent {
  std::string name;
  Track* track = nullptr;
  int status = -1, base = -1;
  long long above = -1, below = -1, texture = -1, residual = -1;
  bool outside = false;
};

bool check_intent(const Intent& intent) {
  Track& t = *intent.track;
  pv::LkConfig open = t.config;
  open.reject = 0;
  pv::LkTrace trace;
  pv::LkResult base = pv::lk_fixed_track(*t.previous, *t.current, t.px, t.py, t.qx, t.qy, open, &trace);
  Sums sums = level0_sums(t.trace);
  std::string problems;
  auto problem = [&](const std::string& text) { problems += (problems.empty() ? "" : ", ") + text; };
  if (intent.status >= 0 && t.expected.status != intent.status)
    problem(std::string("status ") + pv::status_name(t.expected.status) + ", not " + pv::status_name(intent.status));
  if (intent.base >= 0 && base.status != intent.base)
    problem(std::string("status without the test ") + pv::status_name(base.status) + ", not " +
            pv::status_name(intent.base));
  if ((intent.above >= 0 || intent.below >= 0 || intent.texture >= 0 || intent.residual >= 0) && !sums.valid)
    problem("no level-0 iteration");
  if (sums.valid && (sums.residual != t.trace.residual_sum || sums.texture != t.trace.texture_sum))
    problem("model trace gives R=" + std::to_string(t.trace.residual_sum) +
            " A=" + std::to_string(t.trace.texture_sum));
  if (sums.valid) {
    if (intent.above >= 0 && !(64 * sums.residual > intent.above * sums.texture))
      problem("64 R <= " + std::to_string(intent.above) + " A");
    if (intent.below >= 0 && !(64 * sums.residual <= intent.below * sums.texture))
      problem("64 R > " + std::to_string(intent.below) + " A");
    if (intent.texture >= 0 && sums.texture != intent.texture) problem("A = " + std::to_string(sums.texture));
    if (intent.residual >= 0 && sums.residual != intent.residual) problem("R = " + std::to_string(sums.residual));
  }
  if (intent.outside) {
    // ended by the image check on the final position, not by a window check
    bool window = false;
    for (int l = 0; l < 3; ++l) window = window || t.trace.level[l].out_of_patch;
    bool inside = (t.expected.x >> 8) >= 0 && (t.expected.x >> 8) < kWidths[0] && (t.expected.y >> 8) >= 0 &&
                  (t.expected.y >> 8) < kHeights[0];
    if (window || inside) problem(window ? "ended by a window check" : "final position inside the image");
  }
  char figures[160];
  if (sums.valid)
    std::snprintf(figures, sizeof figures, "R=%lld A=%lld 64R/A=%.2f", static_cast<long long>(sums.residual),
                  static_cast<long long>(sums.texture),
                  sums.texture ? 64.0 * static_cast<double>(sums.residual) / static_cast<double>(sums.texture) : 0.0);
  else
    std::snprintf(figures, sizeof figures, "no level-0 sums");
  std::printf("%s intent %s: reject=%d %s (without the test %s) iterations=%d %s%s%s\n",
              problems.empty() ? "PASS" : "FAIL", intent.name.c_str(), t.config.reject,
              pv::status_name(t.expected.status), pv::status_name(base.status), t.expected.iterations, figures,
              problems.empty() ? "" : ": ", problems.c_str());
  return problems.empty();
}

struct Summary {
  int passed = 0, failed = 0;
};

struct Phase {
  std::string name = "mixed";
  Timing timing;
  int result_percent = 85, dispatch_percent = 60;
  uint32_t seed = 1;
  std::vector<Track*> tracks;
};

void compare(const std::vector<Track*>& order, const char* phase, Summary& summary) {
  std::map<std::string, std::pair<int, int>> by_kind;
  std::map<std::string, int> errors;
  for (const Track* t : order) {
    const pv::LkResult& e = t->expected;
    const pv::LkResult& r = t->result;
    bool ok = t->got && r.status == e.status && (r.x & 0xFFFFF) == (e.x & 0xFFFFF) &&
              (r.y & 0xFFFFF) == (e.y & 0xFFFFF) && r.residual == e.residual && r.iterations == e.iterations;
    auto& tally = by_kind[t->kind + " " + pv::status_name(e.status)];
    errors[t->kind + " " + pv::status_name(e.status)] += t->errors_served;
    (ok ? tally.first : tally.second) += 1;
    (ok ? summary.passed : summary.failed) += 1;
    if (!ok) {
      if (!t->got)
        fail("%s: %s camera %d frame %d cell %d: no result", phase, t->kind.c_str(), t->camera, t->frame, t->cell);
      else
        fail("%s: %s camera %d frame %d cell %d P=%d,%d Q=%d,%d cap=%d eps=%d trace=%u: got %s x=%d y=%d residual=%d "
             "iterations=%d, model %s x=%d y=%d residual=%d iterations=%d",
             phase, t->kind.c_str(), t->camera, t->frame, t->cell, t->px, t->py, t->qx, t->qy, t->config.cap,
             t->config.epsilon, t->config.min_trace, pv::status_name(r.status), r.x, r.y, r.residual, r.iterations,
             pv::status_name(e.status), e.x, e.y, e.residual, e.iterations);
    }
  }
  for (auto& entry : by_kind)
    std::printf("  %-40s %4d passed %4d failed %5d error responses\n", entry.first.c_str(), entry.second.first,
                entry.second.second, errors[entry.first]);
}

// read port and handshake rules seen during a run
void protocol(int before, const char* phase, Summary& summary) {
  bool ok = failures == before;
  std::printf("%s %s: port protocol and patch shapes (%d findings)\n", ok ? "PASS" : "FAIL", phase, failures - before);
  (ok ? summary.passed : summary.failed) += 1;
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::printf("initial values: rand reset %d, seed %d\n", Verilated::defaultContextp()->randReset(),
              Verilated::defaultContextp()->randSeed());
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string key = argv[i];
    if (key == "--all") options.all = true;
    else if (i + 1 < argc && key == "--case") options.case_path = argv[++i];
    else if (i + 1 < argc && key == "--vectors") options.vectors_dir = argv[++i];
    else if (i + 1 < argc && key == "--listing") options.listing = argv[++i];
  }
  if (options.case_path.empty() || options.vectors_dir.empty() || options.listing.empty()) {
    std::fprintf(stderr, "usage: Vlk_engine --case FILE --vectors DIR --listing FILE [--all]\n");
    std::printf("0 passed, 1 failed\n");
    return 2;
  }

  std::map<int, std::vector<Track>> dumped;
  std::deque<Track> storage;
  std::vector<Phase> phases(1);
  std::vector<Track*> capped;
  std::vector<Intent> intents;
  long long cap_budget = 8277;

  std::ifstream in(options.case_path);
  if (!in) {
    std::printf("missing case file %s\n0 passed, 1 failed\n", options.case_path.c_str());
    return 2;
  }
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string kind;
    if (!(words >> kind) || kind[0] == '#') continue;
    auto f = parse_fields(words);
    int camera = static_cast<int>(number(f, "camera", 0));
    int frame = static_cast<int>(number(f, "frame", 1));
    int count = static_cast<int>(number(f, "count", 0));
    std::mt19937 random(static_cast<uint32_t>(number(f, "seed", 1)));
    if (kind == "timing") {
      // a timing line opens a phase of its own
      if (!phases.back().tracks.empty() || phases.size() > 1 || f.count("name")) phases.emplace_back();
      Phase& phase = phases.back();
      Timing& timing = phase.timing;
      phase.name = f.count("name") ? f["name"] : "mixed";
      timing.ready_percent = static_cast<int>(number(f, "ready", timing.ready_percent));
      timing.delay_max = static_cast<int>(number(f, "delay", timing.delay_max));
      timing.long_percent = static_cast<int>(number(f, "long", timing.long_percent));
      timing.long_delay = static_cast<int>(number(f, "long_delay", timing.long_delay));
      timing.gap_percent = static_cast<int>(number(f, "gap", timing.gap_percent));
      phase.result_percent = static_cast<int>(number(f, "result", phase.result_percent));
      phase.dispatch_percent = static_cast<int>(number(f, "dispatch", phase.dispatch_percent));
      phase.seed = static_cast<uint32_t>(number(f, "seed", phase.seed));
      continue;
    }
    std::vector<Track*>& mixed = phases.back().tracks;
    if (kind == "draw") {
      // drawings of a picture, in file order
      Picture& picture = pictures[f["picture"]];
      if (picture.previous) fail("drawing after the first use of picture %s: %s", f["picture"].c_str(), line.c_str());
      if (!f.count("shape") || !f.count("frame")) fail("bad draw line: %s", line.c_str());
      picture.draws.push_back(f);
      continue;
    }
    if (kind == "directed") {
      // one track on a picture, with the outcome it is built for
      auto found = pictures.find(f["picture"]);
      if (found == pictures.end() || !f.count("p") || !f.count("q") || !f.count("name")) {
        fail("bad directed line: %s", line.c_str());
        continue;
      }
      Picture& picture = found->second;
      if (!picture.previous) {
        picture.previous = build_picture(picture, "previous");
        picture.current = build_picture(picture, "current");
        if (!picture.previous || !picture.current) continue;
      }
      Track t;
      t.kind = "directed " + f["name"];
      t.px = position(f["p"], 0);
      t.py = position(f["p"], 1);
      t.qx = position(f["q"], 0);
      t.qy = position(f["q"], 1);
      t.cell = pv::cell_of(pv::clamp_int(t.px >> 8, 0, 639), pv::clamp_int(t.py >> 8, 0, 479));
      t.config.cap = static_cast<int>(number(f, "cap", t.config.cap));
      t.config.epsilon = static_cast<int>(number(f, "epsilon", t.config.epsilon));
      t.config.min_trace = static_cast<uint32_t>(number(f, "min_trace", t.config.min_trace));
      t.config.reject = static_cast<int>(number(f, "reject", t.config.reject));
      t.previous = picture.previous;
      t.current = picture.current;
      storage.push_back(t);
      if (!prepare(options, storage.back())) break;
      mixed.push_back(&storage.back());
      Intent intent;
      intent.name = f["name"];
      intent.track = &storage.back();
      intent.status = f.count("expect") ? status_code(f["expect"]) : -1;
      intent.base = f.count("base") ? status_code(f["base"]) : -1;
      intent.above = number(f, "above", -1);
      intent.below = number(f, "below", -1);
      intent.texture = number(f, "texture", -1);
      intent.residual = number(f, "residual", -1);
      intent.outside = number(f, "outside", 0) != 0;
      if (intent.status < 0 || (f.count("base") && intent.base < 0))
        fail("directed line without a known expected status: %s", line.c_str());
      intents.push_back(intent);
      continue;
    }
    if (!dumped.count(camera) && kind != "synthetic") {
      if (!load_dumped(options, camera, dumped[camera])) break;
    }
    if (kind == "tracks") {
      // the model's tracks of one frame, optionally of one status
      int limit = options.all ? 1 << 30 : static_cast<int>(number(f, "limit", 1 << 30));
      int want = f.count("status") ? status_code(f["status"]) : -1;
      int taken = 0;
      for (Track& t : dumped[camera]) {
        if (t.frame != frame || (want >= 0 && t.expected.status != want) || taken >= limit) continue;
        storage.push_back(t);
        if (!prepare(options, storage.back())) break;
        mixed.push_back(&storage.back());
        ++taken;
      }
      if (!taken) fail("no model track for: %s", line.c_str());
    } else if (kind == "synthetic") {
      // positions drawn by the bench, results from the model library
      bool edge = number(f, "edge", 0) != 0;
      int reach = static_cast<int>(number(f, "reach", 8));
      bool random_config = f.count("config") && f["config"] == "random";
      std::mt19937 reject_random(static_cast<uint32_t>(number(f, "seed", 1)) + 7919);
      for (int k = 0; k < count; ++k) {
        Track t;
        t.camera = camera;
        t.frame = frame;
        t.cell = static_cast<int>(random() % 192);
        t.kind = edge ? "synthetic-edge" : "synthetic";
        bool edge_x = edge && (random() % 3) != 0;
        bool edge_y = edge && (!edge_x || (random() % 2) != 0);
        t.px = random_position(random, 640, edge_x);
        t.py = random_position(random, 480, edge_y);
        int span = 2 * reach * 256 + 1;
        t.qx = std::clamp<int32_t>(t.px + static_cast<int32_t>(random() % span) - reach * 256, 0, 640 * 256 - 1);
        t.qy = std::clamp<int32_t>(t.py + static_cast<int32_t>(random() % span) - reach * 256, 0, 480 * 256 - 1);
        if (random_config) {
          t.config.cap = 1 + static_cast<int>(random() % 10);
          t.config.epsilon = static_cast<int>(random() % 12);
          static const uint32_t traces[4] = {0, 256, 300000, 600000};
          t.config.min_trace = traces[random() % 4];
          static const int rejects[6] = {0, 1, 24, 32, 64, 255};
          t.config.reject = (reject_random() & 1) ? rejects[reject_random() % 6]
                                                  : static_cast<int>(reject_random() % 256);
        }
        storage.push_back(t);
        if (!prepare(options, storage.back())) break;
        mixed.push_back(&storage.back());
      }
    } else if (kind == "inject") {
      // error responses on chosen rows of tracks that otherwise finish
      std::vector<Track*> bases;
      bool singular = f.count("base") && f["base"] == "singular";
      for (Track& t : dumped[camera]) {
        if (t.frame != frame) continue;
        if (singular ? t.expected.status == pv::kSingular
                     : (t.expected.status == pv::kConverged || t.expected.status == pv::kCapReached))
          bases.push_back(&t);
      }
      if (bases.empty()) fail("no base track for: %s", line.c_str());
      for (int k = 0; k < count && !bases.empty(); ++k) {
        Track t = *bases[random() % bases.size()];
        if (!prepare(options, t)) break;
        int kind_index = singular ? 6 : k % (kInjectKindCount - 1);
        if (!inject(t, kind_index, random)) continue;
        storage.push_back(t);
        Track& placed = storage.back();
        placed.trace = pv::LkTrace();
        if (!prepare(options, placed)) break;
      }
      for (size_t k = storage.size(); k-- > 0;) {
        if (storage[k].kind.compare(0, 7, "inject-") != 0) break;
        if (std::find(mixed.begin(), mixed.end(), &storage[k]) == mixed.end()) mixed.push_back(&storage[k]);
      }
    } else if (kind == "cap") {
      // tracks whose every level runs the cap, for the cycle count
      int taken = 0;
      for (Track& t : dumped[camera]) {
        if (t.frame != frame || taken >= count) continue;
        Track probe = t;
        if (!prepare(options, probe)) break;
        bool full = true;
        for (int l = 0; l < 3; ++l)
          full = full && static_cast<int>(probe.trace.level[l].iterations.size()) == probe.config.cap &&
                 probe.config.cap == 10 && probe.config.epsilon == 0;
        if (!full) continue;
        storage.push_back(probe);
        capped.push_back(&storage.back());
        ++taken;
      }
      if (taken < 4) fail("only %d tracks at the cap on every level for: %s", taken, line.c_str());
      cap_budget = number(f, "budget", cap_budget);
    } else {
      fail("bad case line: %s", line.c_str());
    }
  }
  if (failures) {
    std::printf("%d passed, %d failed\n", 0, 1);
    return 2;
  }

  Summary summary;
  for (const Intent& intent : intents) (check_intent(intent) ? summary.passed : summary.failed) += 1;

  Bench bench;
  for (Phase& phase : phases) {
    if (phase.tracks.empty()) continue;

    // model tracks in file order, the bench's own spread among them
    std::vector<Track*>& mixed = phase.tracks;
    std::mt19937 shuffle_random(phase.seed);
    std::stable_partition(mixed.begin(), mixed.end(), [](const Track* t) { return t->dumped; });
    std::vector<Track*> own(std::find_if(mixed.begin(), mixed.end(), [](const Track* t) { return !t->dumped; }),
                            mixed.end());
    mixed.erase(mixed.end() - static_cast<long>(own.size()), mixed.end());
    for (Track* t : own) {
      size_t at = mixed.empty() ? 0 : shuffle_random() % (mixed.size() + 1);
      mixed.insert(mixed.begin() + static_cast<long>(at), t);
    }

    // every kind of track with random memory timing
    bench.random.seed(phase.seed);
    bench.timing = phase.timing;
    bench.res_ready_percent = phase.result_percent;
    bench.dispatch_percent = phase.dispatch_percent;
    bench.init();
    long long start = bench.cycle;
    int before_run = failures;
    bench.run(mixed, 200000);
    std::printf("%s tracks: %zu in %lld cycles\n", phase.name.c_str(), mixed.size(), bench.cycle - start);
    protocol(before_run, phase.name.c_str(), summary);
    compare(mixed, phase.name.c_str(), summary);
  }

  // phase 2: cap tracks back to back with an immediate memory
  if (!capped.empty()) {
    Timing fast;
    fast.ready_percent = 100;
    fast.delay_max = 0;
    fast.long_percent = 0;
    fast.gap_percent = 0;
    bench.timing = fast;
    bench.res_ready_percent = 100;
    bench.dispatch_percent = 100;
    bench.init();
    long long start = bench.cycle;
    int before_run = failures;
    bench.run(capped, 200000);
    std::printf("cap tracks: %zu in %lld cycles\n", capped.size(), bench.cycle - start);
    protocol(before_run, "cap", summary);
    int before = failures;
    compare(capped, "cap", summary);

    // a track's cost on its lane: from the previous result of that lane,
    // counted only when its prefetch had finished by then
    long long worst = -1, sum = 0;
    int counted = 0;
    long long late_worst = 0;
    for (int lane = 0; lane < 2; ++lane) {
      long long previous = -1;
      for (Track* t : capped) {
        if (t->lane != lane || !t->got) continue;
        if (previous >= 0 && t->prefetch_done >= 0 && t->prefetch_done <= previous) {
          long long cost = t->resulted - previous;
          worst = std::max(worst, cost);
          sum += cost;
          ++counted;
        }
        for (int l = 0; l < 2; ++l)
          if (t->late_first[l] >= 0 && t->late_last[l] >= t->late_first[l])
            late_worst = std::max(late_worst, t->late_last[l] - t->late_first[l] + 1);
        previous = t->resulted;
      }
    }
    const Track* first = capped.front();
    std::printf("cap cycles per track (prefetched, result to result on a lane): %lld worst, %.1f mean over %d tracks\n",
                worst, counted ? static_cast<double>(sum) / counted : 0.0, counted);
    std::printf("cap first track, dispatch to result with its prefetch: %lld cycles\n",
                first->got ? first->resulted - first->dispatched : -1);
    std::printf("late search fetch, first request to last beat: %lld cycles worst\n", late_worst);
    // The budget allows the part of each late fetch (levels 1 and 0) that
    // the 289-sample template pass of its level does not hide.
    long long share = 2 * std::max(0LL, late_worst - 289);
    std::printf("cap budget: %lld cycles + late-fetch share 2 x max(0, %lld - 289) = %lld cycles\n", cap_budget,
                late_worst, cap_budget + share);
    if (counted == 0) fail("no cap track was measured with its prefetch done");
    else if (worst > cap_budget + share) fail("cap track took %lld cycles, budget %lld", worst, cap_budget + share);
    if (failures != before) {
      std::printf("FAIL cap cycle count\n");
      summary.failed += 1;
    } else {
      std::printf("PASS cap cycle count\n");
      summary.passed += 1;
    }
  }

  bench.top->final();
  if (disagreements) {
    std::printf("FAIL %d dumped results differ from the model library\n", disagreements);
    summary.failed += 1;
  }
  if (failures && !summary.failed) {
    std::printf("FAIL %d findings outside the counted checks\n", failures);
    summary.failed = 1;
  }
  std::printf("%d passed, %d failed\n", summary.passed, summary.failed);
  return summary.failed ? 1 : 0;
}
