// ============================================================================
// lk_smoke.cpp
// Smoke testbench of lk_engine against the bit-exact model
// ============================================================================
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vlk_engine.h"
#include "pv/lk_fixed.hpp"
#include "pv/pyramid.hpp"
#include "verilated.h"

namespace {

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint32_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return static_cast<uint32_t>(state >> 11);
  }
  int range(int low, int high) { return low + static_cast<int>(next() % (high - low + 1)); }
  double unit() { return (next() & 0xFFFFFF) / double(0x1000000); }
};

// ----------------------------------------------------------------------------
// Pixel sources
// ----------------------------------------------------------------------------

// A read names the frame of its track; templates come from frame - 1
struct Source {
  virtual ~Source() = default;
  // returns the error code of the row read, fills 4 bytes per word
  virtual int read_row(bool templ, int frame, int level, int row, int word, int count,
                       std::vector<uint32_t>& words) = 0;
};

uint32_t pack_word(const pv::Plane& plane, int row, int word) {
  uint32_t value = 0;
  for (int k = 0; k < 4; ++k) {
    int x = 4 * word + k;
    uint32_t pixel = (x < plane.width) ? plane.at(x, row) : 0;
    value |= pixel << (8 * k);
  }
  return value;
}

// Two pyramids of one frame pair, with the model's read rule
struct PairSource : Source {
  pv::Pyramid previous, current;
  int frame = 1;
  int read_row(bool templ, int frame_number, int level, int row, int word, int count,
               std::vector<uint32_t>& words) override {
    if (frame_number != frame) return -1;
    const pv::Pyramid& pyramid = templ ? previous : current;
    if (row >= pyramid.rows[level]) return templ ? 2 : (pyramid.lost ? 3 : 1);
    words.clear();
    for (int w = 0; w < count; ++w) words.push_back(pack_word(pyramid.level[level], row, word + w));
    return 0;
  }
};

// Patches of the model's vector files placed into sparse planes
struct VectorSource : Source {
  struct Sparse {
    int width = 0;
    std::vector<int> pixels;
  };
  std::map<std::pair<int, int>, Sparse> planes;
  std::vector<std::string> problems;
  long unknown_reads = 0;

  Sparse& plane(int frame, int level) {
    Sparse& s = planes[{frame, level}];
    if (s.width == 0) {
      s.width = 640 >> level;
      s.pixels.assign(static_cast<size_t>(s.width) * (480 >> level), -1);
    }
    return s;
  }
  void put(int frame, int level, int row, int col, int value) {
    Sparse& s = plane(frame, level);
    if (col >= s.width) return;
    int& slot = s.pixels[static_cast<size_t>(row) * s.width + col];
    if (slot >= 0 && slot != value) problems.push_back("conflicting patch bytes");
    slot = value;
  }
  int read_row(bool templ, int frame_number, int level, int row, int word, int count,
               std::vector<uint32_t>& words) override {
    int source_frame = templ ? frame_number - 1 : frame_number;
    Sparse& s = plane(source_frame, level);
    words.clear();
    for (int w = 0; w < count; ++w) {
      uint32_t value = 0;
      for (int k = 0; k < 4; ++k) {
        int x = 4 * (word + w) + k;
        int pixel = s.pixels[static_cast<size_t>(row) * s.width + x];
        // The engine fetches the late search patch while the template
        // pass runs, so a track that then ends singular reads a patch
        // that the model never dumped. Those bytes are served as 0.
        if (pixel < 0) {
          ++unknown_reads;
          pixel = 0;
        }
        value |= static_cast<uint32_t>(pixel) << (8 * k);
      }
      words.push_back(value);
    }
    return 0;
  }
};

// ----------------------------------------------------------------------------
// Tracks
// ----------------------------------------------------------------------------

struct Track {
  int frame = 1;
  int cell = 0;
  int32_t px = 0, py = 0, qx = 0, qy = 0;
  int cap = 10, epsilon = 3;
  uint32_t min_trace = 256;
  int reject = pv::kDefaultLkReject;
  pv::LkResult expect;
  bool done = false;
  double true_x = 0, true_y = 0;
};

int32_t sign20(uint32_t value) {
  value &= 0xFFFFF;
  return (value & 0x80000) ? static_cast<int32_t>(value) - 0x100000 : static_cast<int32_t>(value);
}

// ----------------------------------------------------------------------------
// Memory port responder
// ----------------------------------------------------------------------------

struct Port {
  const char* name;
  CData* rq_valid;
  CData* rq_ready;
  CData* rq_template;
  SData* rq_frame;
  CData* rq_level;
  SData* rq_row;
  CData* rq_word;
  CData* rq_count;
  CData* rs_valid;
  IData* rs_data;
  CData* rs_last;
  CData* rs_error;

  enum { IDLE, WAIT, STREAM } state = IDLE;
  int delay = 0;
  size_t beat = 0;
  int error = 0;
  std::vector<uint32_t> words;
  bool held = false;
  uint32_t held_fields[7] = {};
  long requests = 0;
};

// Every bench starts its registers from random values of this seed.
int initial_seed = 1;

VerilatedContext* random_context() {
  VerilatedContext* context = new VerilatedContext;
  context->randReset(2);
  context->randSeed(initial_seed);
  return context;
}

struct Options {
  int latency_min = 2, latency_max = 12;
  int ready_percent = 80;
  int gap_percent = 10;
};

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vlk_engine> top;
  Port ports[4];
  Source* source = nullptr;
  Options options;
  Random random{1};
  long cycle = 0;
  std::vector<std::string> failures;

  Bench() : context(random_context()), top(new Vlk_engine(context.get())) {
#define PORT(i, p)                                                                       \
  ports[i] = Port{#p,           &top->p##_rq_valid, &top->p##_rq_ready, &top->p##_rq_template, \
                  &top->p##_rq_frame, &top->p##_rq_level, &top->p##_rq_row, &top->p##_rq_word,  \
                  &top->p##_rq_count, &top->p##_rs_valid, &top->p##_rs_data, &top->p##_rs_last, \
                  &top->p##_rs_error};
    PORT(0, l0_pf) PORT(1, l0_rf) PORT(2, l1_pf) PORT(3, l1_rf)
#undef PORT
  }

  void reset() {
    top->rst_core_n = 0;
    top->clk_core = 0;
    top->trk_valid = 0;
    top->res_ready = 0;
    for (Port& p : ports) {
      *p.rq_ready = 0;
      *p.rs_valid = 0;
      p.state = Port::IDLE;
    }
    for (int i = 0; i < 4; ++i) {
      top->clk_core = 0;
      top->eval();
      top->clk_core = 1;
      top->eval();
    }
    top->clk_core = 0;
    top->rst_core_n = 1;
    top->eval();
  }

  // drive port inputs for the coming edge
  void drive_port(Port& p) {
    *p.rs_valid = 0;
    *p.rs_last = 0;
    *p.rs_error = 0;
    *p.rs_data = random.next();
    *p.rq_ready = (p.state == Port::IDLE) && random.range(1, 100) <= options.ready_percent;
    if (p.state == Port::STREAM && random.range(1, 100) > options.gap_percent) {
      *p.rs_valid = 1;
      if (p.error) {
        *p.rs_error = static_cast<CData>(p.error);
        *p.rs_last = 1;
      } else {
        *p.rs_data = p.words[p.beat];
        *p.rs_last = (p.beat + 1 == p.words.size());
      }
    }
  }

  // port state after the edge; the handshake values are those before it
  void step_port(Port& p, bool request_taken, bool beat_sent, bool beat_last) {
    if (*p.rq_valid && !request_taken) {
      uint32_t fields[7] = {*p.rq_template, *p.rq_frame, *p.rq_level, *p.rq_row,
                            *p.rq_word,     *p.rq_count, 0};
      if (p.held && std::memcmp(fields, p.held_fields, sizeof(fields)) != 0)
        failures.push_back(std::string(p.name) + ": request changed while waiting");
      std::memcpy(p.held_fields, fields, sizeof(fields));
      p.held = true;
    } else {
      p.held = false;
    }
    if (request_taken) {
      ++p.requests;
      int count = *p.rq_count;
      if (count < 1 || count > 7) failures.push_back(std::string(p.name) + ": bad rq_count");
      int level = *p.rq_level;
      int width_words = 160 >> level;
      if (*p.rq_word + count > width_words || *p.rq_row >= (480 >> level))
        failures.push_back(std::string(p.name) + ": request outside the level");
      p.error = source->read_row(*p.rq_template, *p.rq_frame, level, *p.rq_row, *p.rq_word,
                                 count, p.words);
      if (p.error < 0) {
        failures.push_back(std::string(p.name) + ": request of an unknown frame");
        p.error = 3;
      }
      p.beat = 0;
      p.delay = random.range(options.latency_min, options.latency_max);
      p.state = Port::WAIT;
      return;
    }
    if (p.state == Port::WAIT) {
      if (--p.delay <= 0) p.state = Port::STREAM;
    } else if (p.state == Port::STREAM && beat_sent) {
      ++p.beat;
      if (beat_last) p.state = Port::IDLE;
    }
  }

  // Runs the tracks, compares every result, returns cycles used
  long run(std::vector<Track>& tracks, int dispatch_percent, long limit, bool one_at_a_time,
           std::vector<long>* latencies) {
    size_t next = 0;
    size_t received = 0;
    long start = cycle;
    long issued_at = 0;
    bool track_held = false;
    while (received < tracks.size()) {
      if (cycle - start > limit) {
        failures.push_back("time-out with " + std::to_string(tracks.size() - received) +
                           " tracks outstanding");
        return cycle - start;
      }
      // inputs
      bool may_send = next < tracks.size() && (!one_at_a_time || received == next);
      if (!track_held) {
        top->trk_valid = may_send && random.range(1, 100) <= dispatch_percent;
        if (top->trk_valid) {
          const Track& t = tracks[next];
          top->trk_frame = static_cast<SData>(t.frame);
          top->trk_cell = static_cast<CData>(t.cell);
          top->trk_prev_x = static_cast<IData>(t.px) & 0xFFFFF;
          top->trk_prev_y = static_cast<IData>(t.py) & 0xFFFFF;
          top->trk_pred_x = static_cast<IData>(t.qx) & 0xFFFFF;
          top->trk_pred_y = static_cast<IData>(t.qy) & 0xFFFFF;
          top->trk_cap = static_cast<CData>(t.cap);
          top->trk_epsilon = static_cast<CData>(t.epsilon);
          top->trk_min_trace = t.min_trace;
          top->trk_reject = static_cast<CData>(t.reject);
        }
      }
      top->res_ready = random.range(1, 100) <= 90;
      for (Port& p : ports) drive_port(p);
      top->eval();

      // handshakes seen before the edge
      bool taken[4], sent[4], last[4];
      for (int i = 0; i < 4; ++i) {
        taken[i] = *ports[i].rq_valid && *ports[i].rq_ready;
        sent[i] = *ports[i].rs_valid;
        last[i] = *ports[i].rs_last;
      }
      bool track_taken = top->trk_valid && top->trk_ready;
      track_held = top->trk_valid && !top->trk_ready;
      if (top->res_valid && top->res_ready) {
        int frame = top->res_frame, cell = top->res_cell;
        bool found = false;
        for (Track& t : tracks) {
          if (t.done || t.frame != frame || t.cell != cell) continue;
          found = true;
          t.done = true;
          ++received;
          if (latencies) latencies->push_back(cycle - issued_at);
          int32_t x = sign20(top->res_x), y = sign20(top->res_y);
          if (top->res_status != t.expect.status || x != t.expect.x || y != t.expect.y ||
              top->res_residual != t.expect.residual ||
              top->res_iterations != t.expect.iterations) {
            char line[320];
            std::snprintf(line, sizeof(line),
                          "cell %d P=(%d,%d) Q=(%d,%d): engine status=%d x=%d y=%d res=%d it=%d, "
                          "model status=%d x=%d y=%d res=%d it=%d",
                          cell, t.px, t.py, t.qx, t.qy, top->res_status, x, y, top->res_residual,
                          top->res_iterations, t.expect.status, t.expect.x, t.expect.y,
                          t.expect.residual, t.expect.iterations);
            failures.push_back(line);
          }
          break;
        }
        if (!found) failures.push_back("result for an unknown track, cell " + std::to_string(cell));
      }

      top->clk_core = 1;
      top->eval();
      ++cycle;
      for (int i = 0; i < 4; ++i) step_port(ports[i], taken[i], sent[i], last[i]);
      if (track_taken) {
        ++next;
        issued_at = cycle;
      }
      top->clk_core = 0;
      top->eval();
    }
    top->trk_valid = 0;
    return cycle - start;
  }
};

// ----------------------------------------------------------------------------
// Scenes
// ----------------------------------------------------------------------------

// Smooth random texture with corners, sampled at real coordinates
struct Texture {
  struct Blob {
    double x, y, r, a;
  };
  struct Box {
    double x0, y0, x1, y1, a;
  };
  std::vector<Blob> blobs;
  std::vector<Box> boxes;
  explicit Texture(uint64_t seed) {
    Random r(seed);
    for (int i = 0; i < 400; ++i)
      blobs.push_back({r.unit() * 700 - 30, r.unit() * 540 - 30, 3 + r.unit() * 14, r.unit() * 2 - 1});
    for (int i = 0; i < 160; ++i) {
      double x = r.unit() * 700 - 30, y = r.unit() * 540 - 30;
      boxes.push_back({x, y, x + 4 + r.unit() * 30, y + 4 + r.unit() * 30, r.unit() * 2 - 1});
    }
  }
  double value(double x, double y) const {
    double v = 0.5 + 0.08 * std::sin(x * 0.05) * std::cos(y * 0.07);
    for (const Blob& b : blobs) {
      double dx = x - b.x, dy = y - b.y;
      double d2 = (dx * dx + dy * dy) / (b.r * b.r);
      if (d2 < 9) v += 0.25 * b.a * std::exp(-d2);
    }
    for (const Box& b : boxes) {
      // soft edges, about one pixel wide
      double cx = std::min(1.0, std::max(0.0, std::min(x - b.x0, b.x1 - x) + 0.5));
      double cy = std::min(1.0, std::max(0.0, std::min(y - b.y0, b.y1 - y) + 0.5));
      v += 0.2 * b.a * cx * cy;
    }
    return v;
  }
};

pv::Frame render(const Texture& texture, double shift_x, double shift_y) {
  pv::Frame frame = pv::make_frame(640, 480);
  for (int y = 0; y < 480; ++y)
    for (int x = 0; x < 640; ++x) {
      double v = texture.value(x - shift_x, y - shift_y);
      int p = static_cast<int>(std::lround(64 + 896 * v));
      frame.pixels[static_cast<size_t>(y) * 640 + x] = static_cast<uint16_t>(std::min(1023, std::max(0, p)));
    }
  return frame;
}

void expect_all(std::vector<Track>& tracks, const pv::Pyramid& previous, const pv::Pyramid& current) {
  for (Track& t : tracks) {
    pv::LkConfig config;
    config.cap = t.cap;
    config.epsilon = t.epsilon;
    config.min_trace = t.min_trace;
    config.reject = t.reject;
    t.expect = pv::lk_fixed_track(previous, current, t.px, t.py, t.qx, t.qy, config, nullptr);
  }
}

int report(const char* name, Bench& bench, size_t tracks) {
  int shown = 0;
  for (const std::string& f : bench.failures)
    if (shown++ < 12) std::printf("  FAIL %s\n", f.c_str());
  std::printf("%s: %zu tracks, %zu failures\n", name, tracks, bench.failures.size());
  int bad = bench.failures.empty() ? 0 : 1;
  bench.failures.clear();
  return bad;
}

// ----------------------------------------------------------------------------
// Vector files of the model
// ----------------------------------------------------------------------------

int status_code(const std::string& name) {
  static const char* names[] = {"new",      "converged",     "cap_reached", "out_of_patch", "singular",
                                "template_lost", "short_frame", "camera_lost", "merged", "rejected"};
  static_assert(sizeof names / sizeof names[0] == pv::kLastStatus + 1, "status names");
  for (int i = 0; i <= pv::kLastStatus; ++i)
    if (name == names[i]) return i;
  std::string dashed = name;
  for (char& c : dashed)
    if (c == '-') c = '_';
  for (int i = 0; i <= pv::kLastStatus; ++i)
    if (dashed == names[i]) return i;
  return -1;
}

std::map<std::string, std::string> fields(const std::string& line) {
  std::map<std::string, std::string> out;
  std::istringstream in(line);
  std::string word;
  while (in >> word) {
    size_t eq = word.find('=');
    if (eq != std::string::npos) out[word.substr(0, eq)] = word.substr(eq + 1);
  }
  return out;
}

bool load_vectors(const std::string& path, VectorSource& source, std::vector<Track>& tracks,
                  int camera_frames_limit) {
  std::ifstream in(path);
  if (!in) return false;
  std::string line;
  Track current;
  bool have = false;
  while (std::getline(in, line)) {
    if (line.rfind("track ", 0) == 0) {
      auto f = fields(line);
      current = Track();
      current.frame = std::stoi(f["frame"]);
      current.cell = std::stoi(f["cell"]);
      std::sscanf(f["prev"].c_str(), "%d,%d", &current.px, &current.py);
      std::sscanf(f["pred"].c_str(), "%d,%d", &current.qx, &current.qy);
      current.cap = std::stoi(f["cap"]);
      current.epsilon = std::stoi(f["epsilon"]);
      current.min_trace = static_cast<uint32_t>(std::stoul(f["min_trace"]));
      current.reject = std::stoi(f["reject"]);
      have = true;
    } else if (line.rfind("template ", 0) == 0 || line.rfind("search ", 0) == 0) {
      bool templ = line[0] == 't';
      auto f = fields(line);
      if (f.count("error")) continue;
      int level = std::stoi(f["level"]);
      int row = std::stoi(f["row"]);
      int word = std::stoi(f["word"]);
      int rows = templ ? 18 : 25, bytes = templ ? 24 : 28;
      int frame = templ ? current.frame - 1 : current.frame;
      for (int r = 0; r < rows; ++r) {
        std::getline(in, line);
        std::istringstream bytes_in(line);
        for (int b = 0; b < bytes; ++b) {
          unsigned value = 0;
          bytes_in >> std::hex >> value;
          source.put(frame, level, row + r, 4 * word + b, static_cast<int>(value));
        }
      }
    } else if (line.rfind("result ", 0) == 0 && have) {
      auto f = fields(line);
      current.expect.status = status_code(f["status"]);
      current.expect.x = std::stoi(f["x"]);
      current.expect.y = std::stoi(f["y"]);
      current.expect.residual = std::stoi(f["residual"]);
      current.expect.iterations = std::stoi(f["iterations"]);
      if (current.frame <= camera_frames_limit) tracks.push_back(current);
      have = false;
    }
  }
  return true;
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  std::string vectors;
  int vector_frames = 3;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--vectors") && i + 1 < argc) vectors = argv[++i];
    if (!std::strcmp(argv[i], "--vector-frames") && i + 1 < argc) vector_frames = std::atoi(argv[++i]);
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) initial_seed = std::atoi(argv[++i]);
  }
  std::printf("random initial values, seed %d\n", initial_seed);
  int failed = 0;

  // textured scene shifted by a known sub-pixel amount
  const double shift_x = 3.37, shift_y = -1.62;
  Texture texture(7);
  pv::Frame frame0 = render(texture, 0, 0);
  pv::Frame frame1 = render(texture, shift_x, shift_y);
  PairSource pair;
  pair.previous = pv::build_pyramid(frame0, 480, false);
  pair.current = pv::build_pyramid(frame1, 480, false);

  // the same pair with independent noise, so that estimates keep moving
  PairSource noisy;
  {
    Random noise(3);
    pv::Frame n0 = frame0, n1 = frame1;
    for (uint16_t& p : n0.pixels) p = static_cast<uint16_t>(std::min(1023, std::max(0, p + noise.range(-12, 12))));
    for (uint16_t& p : n1.pixels) p = static_cast<uint16_t>(std::min(1023, std::max(0, p + noise.range(-12, 12))));
    noisy.previous = pv::build_pyramid(n0, 480, false);
    noisy.current = pv::build_pyramid(n1, 480, false);
  }

  Random place(11);
  auto make_tracks = [&](int count, int cap, int epsilon, int spread) {
    std::vector<Track> tracks;
    for (int i = 0; i < count; ++i) {
      Track t;
      t.cell = i;
      double x = 24 + place.unit() * 592, y = 24 + place.unit() * 432;
      t.px = static_cast<int32_t>(std::lround(x * 256));
      t.py = static_cast<int32_t>(std::lround(y * 256));
      t.qx = t.px + place.range(-spread, spread);
      t.qy = t.py + place.range(-spread, spread);
      t.cap = cap;
      t.epsilon = epsilon;
      t.true_x = x + shift_x;
      t.true_y = y + shift_y;
      tracks.push_back(t);
    }
    return tracks;
  };

  // 1. convergence on the known shift, bit-exact against the model
  {
    Bench bench;
    bench.source = &pair;
    bench.reset();
    std::vector<Track> tracks = make_tracks(60, 10, 3, 3 * 256);
    expect_all(tracks, pair.previous, pair.current);
    bench.run(tracks, 60, 4000000, false, nullptr);
    int converged = 0, near = 0;
    for (const Track& t : tracks) {
      if (t.expect.status != pv::kConverged) continue;
      ++converged;
      double ex = t.expect.x / 256.0 - t.true_x, ey = t.expect.y / 256.0 - t.true_y;
      if (std::sqrt(ex * ex + ey * ey) <= 0.25) ++near;
    }
    std::printf("shift (%.2f, %.2f): %d of %zu converged, %d within 0.25 px of the shift\n", shift_x,
                shift_y, converged, tracks.size(), near);
    if (converged < 40 || near < converged * 8 / 10) bench.failures.push_back("poor convergence");
    failed |= report("shift", bench, tracks.size());
  }

  // 2. cycles per track at the cap, epsilon 0
  {
    Bench bench;
    bench.source = &noisy;
    bench.options.latency_min = 1;
    bench.options.latency_max = 1;
    bench.options.ready_percent = 100;
    bench.options.gap_percent = 0;
    bench.reset();
    // keep only tracks that run LK_CAP iterations on all three levels
    std::vector<Track> tracks;
    int tried = 0;
    while (tracks.size() < 24 && tried < 20000) {
      ++tried;
      std::vector<Track> one = make_tracks(1, 10, 0, 5 * 256);
      pv::LkTrace trace;
      pv::LkConfig config;
      config.cap = 10;
      config.epsilon = 0;
      one[0].expect = pv::lk_fixed_track(noisy.previous, noisy.current, one[0].px, one[0].py,
                                         one[0].qx, one[0].qy, config, &trace);
      bool full = one[0].expect.status == pv::kCapReached;
      for (int l = 0; l < pv::kLevels; ++l)
        if (trace.level[l].iterations.size() != 10 || trace.level[l].converged) full = false;
      if (!full) continue;
      one[0].cell = static_cast<int>(tracks.size());
      tracks.push_back(one[0]);
    }
    std::printf("cap: %zu tracks at the cap on every level, found in %d tries\n", tracks.size(), tried);
    if (tracks.size() < 24) bench.failures.push_back("too few tracks at the cap on every level");
    long cycles = bench.run(tracks, 100, 4000000, false, nullptr);
    std::printf("cap: %ld cycles, %.0f cycles per track per lane (budget 8277)\n", cycles,
                cycles * 2.0 / tracks.size());
    if (cycles * 2.0 / tracks.size() > 8277) bench.failures.push_back("cycles per track above 8277");
    failed |= report("cap", bench, tracks.size());

    // the same tracks with a slower memory, where the late search fetch is
    // no longer hidden behind the template pass
    {
      Bench slow;
      slow.source = &noisy;
      slow.reset();
      std::vector<Track> again = tracks;
      for (Track& t : again) t.done = false;
      long slow_cycles = slow.run(again, 100, 4000000, false, nullptr);
      std::printf("cap, memory latency 2..12 with stalls: %.0f cycles per track per lane\n",
                  slow_cycles * 2.0 / again.size());
      failed |= report("cap slow memory", slow, again.size());
    }

    std::vector<Track> single(tracks.begin(), tracks.begin() + std::min<size_t>(4, tracks.size()));
    for (Track& t : single) t.done = false;
    std::vector<long> latencies;
    bench.run(single, 100, 400000, true, &latencies);
    for (size_t i = 0; i < single.size(); ++i)
      std::printf("  single track %zu: status %d, %d level-0 iterations, %ld cycles dispatch to result\n",
                  i, single[i].expect.status, single[i].expect.iterations, latencies[i]);
    failed |= report("cap single", bench, single.size());
  }

  // 3. borders, predictions far off, flat areas and odd settings
  {
    Bench bench;
    bench.source = &pair;
    bench.reset();
    std::vector<Track> tracks;
    Random r(5);
    for (int i = 0; i < 240; ++i) {
      Track t;
      t.cell = i;
      int kind = i % 4;
      if (kind == 0) {  // near a border
        t.px = (r.range(0, 1) ? r.range(-3 * 256, 12 * 256) : r.range(628 * 256, 642 * 256));
        t.py = (r.range(0, 1) ? r.range(-3 * 256, 12 * 256) : r.range(468 * 256, 482 * 256));
      } else {
        t.px = r.range(0, 639 * 256);
        t.py = r.range(0, 479 * 256);
      }
      int spread = (kind == 1) ? 40 * 256 : 6 * 256;
      t.qx = t.px + r.range(-spread, spread);
      t.qy = t.py + r.range(-spread, spread);
      t.cap = (kind == 2) ? r.range(0, 10) : 10;
      t.epsilon = r.range(0, 40);
      t.min_trace = (kind == 3) ? static_cast<uint32_t>(r.range(0, 1 << 22)) : 256;
      tracks.push_back(t);
    }
    expect_all(tracks, pair.previous, pair.current);
    bench.run(tracks, 50, 6000000, false, nullptr);
    int statuses[pv::kLastStatus + 1] = {};
    for (const Track& t : tracks) ++statuses[t.expect.status];
    std::printf("edge: statuses 1:%d 2:%d 3:%d 4:%d\n", statuses[1], statuses[2], statuses[3], statuses[4]);
    failed |= report("edge", bench, tracks.size());
  }

  // 4. read errors: short current frame, template rows missing, lost camera
  for (int variant = 0; variant < 3; ++variant) {
    PairSource broken;
    broken.previous = pv::build_pyramid(frame0, variant == 1 ? 300 : 480, false);
    broken.current = pv::build_pyramid(frame1, variant == 1 ? 480 : 330, variant == 2);
    Bench bench;
    bench.source = &broken;
    bench.reset();
    std::vector<Track> tracks = make_tracks(50, 10, 3, 2 * 256);
    expect_all(tracks, broken.previous, broken.current);
    bench.run(tracks, 70, 4000000, false, nullptr);
    int errors = 0;
    for (const Track& t : tracks)
      if (t.expect.status >= pv::kTemplateLost) ++errors;
    const char* names[] = {"short-frame", "template-lost", "camera-lost"};
    std::printf("%s: %d of %zu tracks end with a read error\n", names[variant], errors, tracks.size());
    if (errors == 0) bench.failures.push_back("no read error exercised");
    failed |= report(names[variant], bench, tracks.size());
  }

  // 4b. faint texture and a brightness step with LK_MIN_TRACE 0, so that
  // updates saturate and the speculative next pass is started again
  {
    Random faint(21);
    pv::Frame f0 = pv::make_frame(640, 480), f1 = pv::make_frame(640, 480);
    for (int y = 0; y < 480; ++y)
      for (int x = 0; x < 640; ++x) {
        int bump = ((x / 3 + y / 5) % 7 == 0) ? 2 : 0;
        int noise = faint.range(0, 1);
        f0.pixels[static_cast<size_t>(y) * 640 + x] = static_cast<uint16_t>(300 + bump + noise);
        f1.pixels[static_cast<size_t>(y) * 640 + x] = static_cast<uint16_t>(960 + bump + noise);
      }
    PairSource flat;
    flat.previous = pv::build_pyramid(f0, 480, false);
    flat.current = pv::build_pyramid(f1, 480, false);
    Bench bench;
    bench.source = &flat;
    bench.reset();
    std::vector<Track> tracks;
    Random r(8);
    for (int i = 0; i < 60; ++i) {
      Track t;
      t.cell = i;
      bool edge = (i % 2) == 0;
      t.px = edge ? (r.range(0, 1) ? r.range(0, 6 * 256) : r.range(633 * 256, 639 * 256)) : r.range(0, 639 * 256);
      t.py = r.range(0, 479 * 256);
      t.qx = t.px + r.range(-512, 512);
      t.qy = t.py + r.range(-512, 512);
      t.min_trace = 0;
      t.epsilon = r.range(0, 3);
      tracks.push_back(t);
    }
    expect_all(tracks, flat.previous, flat.current);
    bench.run(tracks, 70, 6000000, false, nullptr);
    int statuses[pv::kLastStatus + 1] = {};
    for (const Track& t : tracks) ++statuses[t.expect.status];
    std::printf("saturation: statuses 1:%d 2:%d 3:%d 4:%d\n", statuses[1], statuses[2], statuses[3],
                statuses[4]);
    failed |= report("saturation", bench, tracks.size());
  }

  // 5. negative test: one corrupted patch byte must show as a mismatch
  {
    PairSource corrupt;
    corrupt.previous = pair.previous;
    corrupt.current = pair.current;
    Bench bench;
    bench.source = &corrupt;
    bench.reset();
    std::vector<Track> tracks = make_tracks(6, 10, 3, 256);
    expect_all(tracks, pair.previous, pair.current);
    for (const Track& t : tracks) {
      int x = (t.expect.x >> 8), y = (t.expect.y >> 8);
      uint8_t& p = corrupt.current.level[0].at(x, y);
      p = static_cast<uint8_t>(p ^ 0x40);
    }
    bench.run(tracks, 100, 2000000, false, nullptr);
    size_t caught = bench.failures.size();
    std::printf("negative: %zu of %zu corrupted tracks flagged\n", caught, tracks.size());
    bench.failures.clear();
    if (caught == 0) bench.failures.push_back("corrupted patches went unnoticed");
    failed |= report("negative", bench, tracks.size());
  }

  // 6. the model's own vectors
  if (!vectors.empty()) {
    int total = 0;
    for (int camera = 0; camera < 4; ++camera) {
      VectorSource source;
      std::vector<Track> tracks;
      std::string path = vectors + "/lk_c" + std::to_string(camera) + ".txt";
      if (!load_vectors(path, source, tracks, vector_frames) || tracks.empty()) {
        std::printf("vectors: cannot read %s\n", path.c_str());
        failed = 1;
        continue;
      }
      Bench bench;
      bench.source = &source;
      bench.reset();
      // one frame at a time, since cells repeat across frames
      int first = tracks.front().frame, last = tracks.back().frame;
      for (int f = first; f <= last; ++f) {
        std::vector<Track> group;
        for (const Track& t : tracks)
          if (t.frame == f) group.push_back(t);
        if (!group.empty()) bench.run(group, 80, 20000000, false, nullptr);
      }
      for (const std::string& p : source.problems) bench.failures.push_back(p);
      if (source.unknown_reads)
        std::printf("camera %d: %ld bytes read outside the dumped patches\n", camera,
                    source.unknown_reads);
      total += static_cast<int>(tracks.size());
      std::string name = "vectors camera " + std::to_string(camera);
      failed |= report(name.c_str(), bench, tracks.size());
    }
    std::printf("vectors: %d tracks\n", total);
  }

  std::printf("%s\n", failed ? "lk_smoke FAILED" : "lk_smoke PASSED");
  return failed ? 1 : 0;
}
