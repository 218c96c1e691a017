// ============================================================================
// track_tb.cpp
// Track manager and packer against the bit-exact model
// ============================================================================
#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <iterator>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "Vtrack_unit_top.h"
#include "verilated.h"

namespace {

constexpr int kCameras = 4;
constexpr int kGridRows = 12;
constexpr int kCells = 192;
constexpr int kHeight = 480;
constexpr int kLanes = 2;

constexpr int kCameraLost = 7;

// ----------------------------------------------------------------------------
// Checks and reporting
// ----------------------------------------------------------------------------

long g_passed = 0;
long g_failed = 0;
int g_printed = 0;
int g_print_limit = 25;

void pass() { ++g_passed; }

void fail(const char* format, ...) {
  ++g_failed;
  if (g_printed >= g_print_limit) return;
  ++g_printed;
  std::va_list args;
  va_start(args, format);
  std::printf("MISMATCH ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

// ----------------------------------------------------------------------------
// Model vectors
// ----------------------------------------------------------------------------

struct Trigger {
  bool seen = false;
  uint32_t time = 0;
  int cap = 0, epsilon = 0, reject = 0, predictor = 0;
  uint32_t min_trace = 0, lost_now = 0, event_frame = 0, flags = 0;
};

struct Winner {
  bool valid = false;
  int x = 0, y = 0, strength = 0;
};

struct CameraFrame {
  bool seen = false;
  int rows = 0, flags = 0;
  bool loss = false, lost_at_trigger = false;
  bool harris = false;
  uint16_t mask[kGridRows] = {};
  bool reported[kGridRows] = {};
  Winner winner[kCells];
};

struct Track {
  int camera = 0, frame = 0, cell = 0;
  int32_t px = 0, py = 0, qx = 0, qy = 0;
  int cap = 0, epsilon = 0, reject = 0;
  uint32_t min_trace = 0, id = 0;
  int age = 0, status = 0;
  int32_t x = 0, y = 0;
  int residual = 0, iterations = 0;
  int dispatched = 0;
};

struct Header {
  int camera = 0;
  uint32_t frame = 0;
  int lost_now = 0;
  uint32_t time = 0, event_frame = 0, event_flags = 0;
  uint32_t records_dropped = 0, headers_dropped = 0;
  uint32_t fault_flags = 0;
};

struct Record {
  int camera = 0;
  uint32_t frame = 0;
  int cell = 0, status = 0;
  uint32_t id = 0;
  int age = 0, iterations = 0;
  int32_t x = 0, y = 0;
  int residual = 0;
  uint32_t time = 0;

  auto tie() const { return std::tie(camera, frame, cell, status, id, age, iterations, x, y, residual, time); }
  bool operator==(const Record& o) const { return tie() == o.tie(); }
  bool operator<(const Record& o) const { return tie() < o.tie(); }
};

std::string text(const Record& r) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer,
                "cam=%d frame=%u cell=%d status=%d id=%u age=%d iter=%d x=%d y=%d residual=%d time=%u", r.camera,
                r.frame, r.cell, r.status, r.id, r.age, r.iterations, r.x, r.y, r.residual, r.time);
  return buffer;
}

std::string text(const Header& h) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer,
                "cam=%d frame=%u lost_now=%d time=%u event_frame=%u event_flags=0x%02X drops=%u/%u faults=0x%X",
                h.camera, h.frame, h.lost_now, h.time, h.event_frame, h.event_flags, h.records_dropped,
                h.headers_dropped, h.fault_flags);
  return buffer;
}

struct Model {
  int frames = 0;
  std::vector<Trigger> triggers;
  std::vector<std::array<CameraFrame, kCameras>> camera_frames;
  std::map<std::tuple<int, int, int>, Track> tracks;
  std::vector<Header> headers;
  std::vector<Record> records;
};

bool load_model(const std::string& path, Model& model) {
  std::ifstream file(path);
  if (!file) {
    std::printf("ERROR cannot read %s\n", path.c_str());
    return false;
  }
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    std::istringstream in(line);
    std::string kind;
    in >> kind;
    bool ok = true;
    if (kind == "frames") {
      in >> model.frames;
      model.triggers.resize(model.frames);
      model.camera_frames.resize(model.frames);
    } else if (kind == "trigger") {
      int n;
      Trigger t;
      in >> n >> t.time >> t.cap >> t.epsilon >> t.min_trace >> t.lost_now >> t.event_frame >> t.flags >> t.reject >>
          t.predictor;
      ok = in && n >= 0 && n < model.frames && (t.predictor == 0 || t.predictor == 1);
      if (ok) {
        t.seen = true;
        model.triggers[n] = t;
      }
    } else if (kind == "frame") {
      int c, n, loss, lost;
      CameraFrame f;
      in >> c >> n >> f.rows >> f.flags >> loss >> lost;
      ok = in && c >= 0 && c < kCameras && n >= 0 && n < model.frames;
      if (ok) {
        CameraFrame& target = model.camera_frames[n][c];
        target.seen = true;
        target.rows = f.rows;
        target.flags = f.flags;
        target.loss = loss;
        target.lost_at_trigger = lost;
      }
    } else if (kind == "mask") {
      int c, n, g, reported;
      unsigned bits;
      in >> c >> n >> g >> bits >> reported;
      ok = in && c >= 0 && c < kCameras && n >= 0 && n < model.frames && g >= 0 && g < kGridRows;
      if (ok) {
        CameraFrame& target = model.camera_frames[n][c];
        target.harris = true;
        target.mask[g] = static_cast<uint16_t>(bits);
        target.reported[g] = reported;
      }
    } else if (kind == "winner") {
      int c, n, cell;
      Winner w;
      in >> c >> n >> cell >> w.x >> w.y >> w.strength;
      ok = in && c >= 0 && c < kCameras && n >= 0 && n < model.frames && cell >= 0 && cell < kCells;
      if (ok) {
        w.valid = true;
        model.camera_frames[n][c].winner[cell] = w;
      }
    } else if (kind == "track") {
      Track t;
      in >> t.camera >> t.frame >> t.cell >> t.px >> t.py >> t.qx >> t.qy >> t.cap >> t.epsilon >> t.min_trace >>
          t.id >> t.age >> t.status >> t.x >> t.y >> t.residual >> t.iterations >> t.reject;
      ok = static_cast<bool>(in);
      if (ok) model.tracks[{t.camera, t.frame, t.cell}] = t;
    } else if (kind == "header") {
      Header h;
      in >> h.camera >> h.frame >> h.lost_now >> h.time >> h.event_frame >> h.event_flags;
      ok = static_cast<bool>(in);
      if (ok) model.headers.push_back(h);
    } else if (kind == "record") {
      Record r;
      in >> r.camera >> r.frame >> r.cell >> r.status >> r.id >> r.age >> r.iterations >> r.x >> r.y >> r.residual >>
          r.time;
      ok = static_cast<bool>(in);
      if (ok) model.records.push_back(r);
    } else {
      ok = false;
    }
    if (!ok) {
      std::printf("ERROR %s line %d not understood: %s\n", path.c_str(), number, line.c_str());
      return false;
    }
  }
  if (model.frames <= 0) {
    std::printf("ERROR %s holds no frames\n", path.c_str());
    return false;
  }
  for (int n = 0; n < model.frames; ++n) {
    bool complete = model.triggers[n].seen;
    for (int c = 0; c < kCameras; ++c)
      complete = complete && model.camera_frames[n][c].seen &&
                 (model.camera_frames[n][c].harris || model.camera_frames[n][c].lost_at_trigger);
    if (!complete) {
      std::printf("ERROR %s: frame %d incomplete\n", path.c_str(), n);
      return false;
    }
  }
  return true;
}

// ----------------------------------------------------------------------------
// Port bit access
// ----------------------------------------------------------------------------

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& w, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    value |= static_cast<uint64_t>((w[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

template <std::size_t N>
void put_bits(VlWide<N>& w, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      w[bit / 32] |= mask;
    else
      w[bit / 32] &= ~mask;
  }
}

uint64_t get_bits(uint64_t word, int lsb, int width) {
  return (word >> lsb) & ((width >= 64) ? ~0ull : ((1ull << width) - 1));
}

template <typename T>
void put_field(T& word, int lsb, int width, uint64_t value) {
  uint64_t mask = ((1ull << width) - 1) << lsb;
  word = static_cast<T>((static_cast<uint64_t>(word) & ~mask) | ((value << lsb) & mask));
}

int32_t sign_extend(uint64_t value, int width) {
  uint64_t sign = 1ull << (width - 1);
  return static_cast<int32_t>(static_cast<int64_t>((value ^ sign) - sign));
}

// ----------------------------------------------------------------------------
// Event entries (72 bits)
// ----------------------------------------------------------------------------

struct Entry {
  uint32_t word[3] = {0, 0, 0};

  void set(int lsb, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
      int bit = lsb + i;
      uint32_t mask = 1u << (bit % 32);
      if ((value >> i) & 1)
        word[bit / 32] |= mask;
      else
        word[bit / 32] &= ~mask;
    }
  }
};

Entry make_entry(int kind, int camera) {
  Entry e;
  e.set(68, 4, kind);
  e.set(66, 2, camera);
  return e;
}

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------

struct Options {
  std::string vectors;
  std::string name = "run";
  uint32_t seed = 1;
  long period = 150000;
  int stall_from = -1;
  int stall_until = -1;
  bool spoil = false;
  int faults = 0;
  long late_bank = 0;
  std::set<int> late_frames;
};

bool parse_options(int argc, char** argv, Options& o) {
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : std::string(); };
    if (arg == "--vectors")
      o.vectors = value();
    else if (arg == "--name")
      o.name = value();
    else if (arg == "--seed")
      o.seed = static_cast<uint32_t>(std::strtoul(value().c_str(), nullptr, 0));
    else if (arg == "--period")
      o.period = std::strtol(value().c_str(), nullptr, 0);
    else if (arg == "--stall")
      std::sscanf(value().c_str(), "%d:%d", &o.stall_from, &o.stall_until);
    else if (arg == "--spoil")
      o.spoil = true;
    else if (arg == "--faults")
      o.faults = std::atoi(value().c_str());
    else if (arg == "--late-bank")
      o.late_bank = std::atol(value().c_str());
    else if (arg == "--late-detections") {
      std::istringstream list(value());
      std::string item;
      while (std::getline(list, item, ',')) o.late_frames.insert(std::atoi(item.c_str()));
    }
    else if (arg == "--print")
      g_print_limit = std::atoi(value().c_str());
    else if (arg.rfind("+verilator", 0) == 0)
      continue;
    else {
      std::printf("ERROR unknown option %s\n", arg.c_str());
      return false;
    }
  }
  if (o.vectors.empty()) {
    std::printf("usage: track_tb --vectors FILE [--name N] [--seed S] [--period CYCLES] [--stall A:B] [--spoil] "
                "[--faults N] [--late-bank N] [--late-detections F,...]\n");
    return false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

struct Job {
  int frame = 0, cell = 0;
  long done = 0;
  int status = 0;
  int32_t x = 0, y = 0;
  int residual = 0, iterations = 0;
};

struct Engine {
  std::vector<Job> lanes;
  bool presenting = false;
  size_t presented = 0;
};

struct FixedEvent {
  long time;
  long order;
  Entry entry;
  bool operator<(const FixedEvent& o) const { return std::tie(time, order) < std::tie(o.time, o.order); }
};

struct CloseEvent {
  long time;
  int camera, frame, flags;
};

struct MaskSeen {
  bool valid = false;
  long time = 0;
  uint16_t bits = 0;
};

struct Item {
  int kind = 0, camera = 0;
  long cycle = 0;
  std::vector<uint32_t> words;
};

struct Fault {
  long cycle;
  int camera;
  uint32_t bits;
};

class Bench {
 public:
  Bench(const Options& options, const Model& model) : o_(options), m_(model), random_(options.seed) {
    top_ = std::make_unique<Vtrack_unit_top>();
    tracks_ = m_.tracks;
    frames_ = m_.frames;
    masks_.assign(static_cast<size_t>(frames_ + 2) * kCameras * kGridRows, MaskSeen());
    plan();
  }

  int run();

 private:
  // timeline, in core cycles
  long trigger_time(int n) const { return start_ + static_cast<long>(n) * o_.period; }
  long frame_start(int c, int n) const { return trigger_time(n) + offset_[n][c]; }
  long row_time(int c, int n, int rows) const { return frame_start(c, n) + static_cast<long>(rows) * row_period_; }
  long close_time(int c, int n) const;
  long row_due(int c, int n, int g) const;
  bool row_complete(int c, int n, int g) const;
  bool loss_named(int c, int n) const;

  void plan();
  void core_inputs();
  void core_sample();
  void usb_inputs();
  void usb_sample();
  void detector_poll();
  void accept_track(int c);
  void take_mask(int c);
  void take_item();
  bool quiet() const;

  void check_end();
  void check_stream();
  MaskSeen& mask_seen(int c, int n, int g) { return masks_[(static_cast<size_t>(n) * kCameras + c) * kGridRows + g]; }

  uint32_t rand_below(uint32_t n) { return n ? random_() % n : 0; }
  bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }

  Options o_;
  const Model& m_;
  std::mt19937 random_;
  std::unique_ptr<Vtrack_unit_top> top_;
  std::map<std::tuple<int, int, int>, Track> tracks_;
  int frames_ = 0;

  long now_ = 0;
  long start_ = 400;
  long row_period_ = 0;
  std::vector<std::array<long, kCameras>> offset_;
  std::vector<FixedEvent> fixed_;
  size_t fixed_next_ = 0;
  std::deque<CloseEvent> closes_;
  std::deque<Entry> fifo_;
  long last_activity_ = 0;

  // detector per camera: next frame and grid row to report
  int det_frame_[kCameras] = {};
  int det_row_[kCameras] = {};

  // mask consumer
  std::vector<MaskSeen> masks_;
  int mask_next_frame_[kCameras];
  int mask_next_row_[kCameras] = {};
  bool mask_started_[kCameras] = {};
  long masks_compared_ = 0;
  long mask_restarts_ = 0;

  // CAM_LOST entries as (time, camera, frame)
  std::vector<std::array<long, 3>> losses_;

  Engine engines_[kCameras];
  bool spoiled_ = false;
  long tails_ = 0;
  long mask_waits_ = 0;
  long late_reports_ = 0;
  long late_bank_ = 0;
  std::set<std::pair<int, int>> held_;
  long dispatches_ = 0;

  // fault pulses: planned per cycle, and applied in order
  std::map<long, uint16_t> fault_plan_;
  std::vector<Fault> faults_;
  long fault_last_ = 0;

  // core stream
  std::vector<Item> items_;
  std::vector<uint64_t> stream_;
  bool stream_enable_ = true;

  // pre-edge samples
  bool ev_pop_ = false;
  uint8_t trk_ready_ = 0, res_valid_ = 0, mx_ready_ = 0;
  int mask_quiet_[kCameras] = {0, 0, 0, 0};
  bool rd_en_ = false;
};

long Bench::close_time(int c, int n) const {
  const CameraFrame& f = m_.camera_frames[n][c];
  if (f.lost_at_trigger) return trigger_time(n) + 50;
  if (f.rows == 0) return trigger_time(n + 1) + 20;
  if (f.loss) return row_time(c, n, f.rows) + 160;
  return row_time(c, n, f.rows) + 10;
}

// a CAM_LOST entry naming frame n of camera c has entered the FIFO
bool Bench::loss_named(int c, int n) const {
  for (const auto& loss : losses_)
    if (loss[0] <= now_ && loss[1] == c && loss[2] == n) return true;
  return false;
}

bool Bench::row_complete(int c, int n, int g) const {
  const CameraFrame& f = m_.camera_frames[n][c];
  if (f.lost_at_trigger) return false;
  if (g == kGridRows - 1) return f.rows >= kHeight;
  return f.rows >= 40 * g + 47;
}

long Bench::row_due(int c, int n, int g) const {
  if (!row_complete(c, n, g)) return close_time(c, n) + 1;
  int rows = (g == kGridRows - 1) ? kHeight : 40 * g + 47;
  return row_time(c, n, rows) + 40;
}

void Bench::plan() {
  // 480 rows fill about 85% of the frame, cameras start apart
  row_period_ = (o_.period * 85 / 100 - 8000) / kHeight;
  offset_.resize(frames_ + 1);
  for (int n = 0; n <= frames_; ++n)
    for (int c = 0; c < kCameras; ++c) offset_[n][c] = 1000 + rand_below(6000);

  long order = 0;
  auto add = [&](long time, const Entry& e) { fixed_.push_back({time, order++, e}); };
  for (int n = 0; n < frames_; ++n) {
    const Trigger& t = m_.triggers[n];
    Entry trig = make_entry(1, 0);
    trig.set(32, 32, static_cast<uint32_t>(n));
    trig.set(0, 32, t.time);
    Entry cfg = make_entry(2, 0);
    cfg.set(32, 32, t.min_trace);
    cfg.set(28, 4, t.cap);
    cfg.set(20, 8, t.epsilon);
    cfg.set(12, 8, t.reject);
    cfg.set(4, 1, t.predictor);
    cfg.set(0, 4, t.lost_now);
    Entry events = make_entry(3, 0);
    events.set(48, 16, t.event_frame & 0xFFFF);
    events.set(0, 32, t.flags);
    add(trigger_time(n), trig);
    add(trigger_time(n), cfg);
    add(trigger_time(n), events);

    for (int c = 0; c < kCameras; ++c) {
      const CameraFrame& f = m_.camera_frames[n][c];
      // loss seen at the close of the frame it cut
      if (f.loss && !f.lost_at_trigger) {
        Entry lost = make_entry(6, c);
        lost.set(50, 16, n);
        add(close_time(c, n), lost);
        losses_.push_back({close_time(c, n), c, n});
      }
      if (f.loss && f.lost_at_trigger && (n == 0 || !m_.camera_frames[n - 1][c].loss)) {
        Entry lost = make_entry(6, c);
        lost.set(50, 16, n);
        add(trigger_time(n) - 200, lost);
        losses_.push_back({trigger_time(n) - 200, c, n});
      }
      // rejoin at the first frame start after the loss
      if (!f.loss && n > 0 && m_.camera_frames[n - 1][c].loss) {
        Entry rejoin = make_entry(7, c);
        rejoin.set(50, 16, n);
        add(frame_start(c, n) - 20, rejoin);
      }
      closes_.push_back({close_time(c, n) + 30, c, n, f.flags});
    }
  }
  std::stable_sort(fixed_.begin(), fixed_.end());
  std::sort(closes_.begin(), closes_.end(),
            [](const CloseEvent& a, const CloseEvent& b) { return a.time < b.time; });
  for (int c = 0; c < kCameras; ++c) mask_next_frame_[c] = 0xFFFF;

  // fault pulses up to the last trigger, so a later header reports each
  fault_last_ = trigger_time(frames_ - 1) - 1;
  for (int i = 0; i < o_.faults; ++i) {
    long cycle = trigger_time(0) + static_cast<long>(rand_below(static_cast<uint32_t>(fault_last_ - trigger_time(0))));
    fault_plan_[cycle] |= static_cast<uint16_t>((1 + rand_below(7)) << (3 * rand_below(kCameras)));
  }
}

// Reports of a grid row wait for its mask, as in the detector
void Bench::detector_poll() {
  for (int c = 0; c < kCameras; ++c) {
    while (det_frame_[c] < frames_) {
      int n = det_frame_[c];
      int g = det_row_[c];
      if (now_ < row_due(c, n, g)) break;
      const CameraFrame& f = m_.camera_frames[n][c];
      if (row_complete(c, n, g)) {
        MaskSeen& mask = mask_seen(c, n, g);
        if (!mask.valid || now_ < mask.time + 12) {
          if (now_ == row_due(c, n, g)) ++mask_waits_;
          break;
        }
        for (int k = 0; k < 16; ++k) {
          int cell = 16 * g + k;
          const Winner& w = f.winner[cell];
          if (!w.valid || ((mask.bits >> k) & 1)) continue;
          Entry e = make_entry(4, c);
          e.set(50, 16, n);
          e.set(42, 8, cell);
          e.set(32, 10, w.x);
          e.set(23, 9, w.y);
          e.set(0, 16, w.strength);
          fifo_.push_back(e);
          // the bank of the next trigger, already taken, holds the other predictor bit
          if (n + 1 < frames_ && now_ >= trigger_time(n + 1) &&
              m_.triggers[n + 1].predictor != m_.triggers[n].predictor)
            ++late_bank_;
        }
      }
      if (now_ >= trigger_time(n + 1)) ++late_reports_;
      Entry marker = make_entry(5, c);
      marker.set(50, 16, n);
      marker.set(0, 4, g);
      fifo_.push_back(marker);
      if (++det_row_[c] == kGridRows) {
        det_row_[c] = 0;
        ++det_frame_[c];
      }
    }
  }
}

void Bench::core_inputs() {
  while (fixed_next_ < fixed_.size() && fixed_[fixed_next_].time <= now_) fifo_.push_back(fixed_[fixed_next_++].entry);
  detector_poll();

  top_->fault_set = 0;
  auto fault = fault_plan_.find(now_);
  if (fault != fault_plan_.end()) {
    top_->fault_set = fault->second;
    for (int c = 0; c < kCameras; ++c)
      if ((fault->second >> (3 * c)) & 7) faults_.push_back({now_, c, (fault->second >> (3u * c)) & 7u});
    fault_plan_.erase(fault);
  }

  top_->ev_rd_empty = fifo_.empty();
  if (!fifo_.empty())
    for (int i = 0; i < 3; ++i) top_->ev_rd_data[i] = fifo_.front().word[i];

  top_->close_valid = 0;
  if (!closes_.empty() && closes_.front().time <= now_) {
    top_->close_valid = 1;
    top_->close_camera = closes_.front().camera;
    top_->close_frame = closes_.front().frame & 0xFFFF;
    top_->close_flags = closes_.front().flags;
    closes_.pop_front();
  }

  trk_ready_ = 0;
  res_valid_ = 0;
  for (int c = 0; c < kCameras; ++c) {
    Engine& engine = engines_[c];
    if (static_cast<int>(engine.lanes.size()) < kLanes && chance(0.8)) trk_ready_ |= 1 << c;
    if (!engine.presenting) {
      long best = -1;
      for (size_t i = 0; i < engine.lanes.size(); ++i)
        if (engine.lanes[i].done <= now_ && (best < 0 || engine.lanes[i].done < engine.lanes[best].done))
          best = static_cast<long>(i);
      if (best >= 0) {
        engine.presenting = true;
        engine.presented = static_cast<size_t>(best);
      }
    }
    if (engine.presenting) {
      const Job& job = engine.lanes[engine.presented];
      res_valid_ |= 1 << c;
      put_field(top_->res_frame, 16 * c, 16, job.frame & 0xFFFF);
      put_field(top_->res_cell, 8 * c, 8, job.cell);
      put_field(top_->res_status, 4 * c, 4, job.status);
      put_bits(top_->res_x, 20 * c, 20, static_cast<uint32_t>(job.x) & 0xFFFFF);
      put_bits(top_->res_y, 20 * c, 20, static_cast<uint32_t>(job.y) & 0xFFFFF);
      put_field(top_->res_residual, 16 * c, 16, job.residual);
      put_field(top_->res_iterations, 4 * c, 4, job.iterations);
    }
  }
  top_->trk_ready = trk_ready_;
  top_->res_valid = res_valid_;

  // the crossing's ready stays low for two cycles after a transfer
  mx_ready_ = 0;
  for (int c = 0; c < kCameras; ++c) {
    if (mask_quiet_[c] > 0)
      --mask_quiet_[c];
    else if (chance(0.6))
      mx_ready_ |= 1 << c;
  }
  top_->mx_ready = mx_ready_;
}

void Bench::accept_track(int c) {
  int frame_low = static_cast<int>(get_bits(top_->trk_frame, 16 * c, 16));
  int cell = static_cast<int>(get_bits(top_->trk_cell, 8 * c, 8));
  int32_t px = sign_extend(get_bits(top_->trk_prev_x, 20 * c, 20), 20);
  int32_t py = sign_extend(get_bits(top_->trk_prev_y, 20 * c, 20), 20);
  int32_t qx = sign_extend(get_bits(top_->trk_pred_x, 20 * c, 20), 20);
  int32_t qy = sign_extend(get_bits(top_->trk_pred_y, 20 * c, 20), 20);
  int cap = static_cast<int>(get_bits(top_->trk_cap, 4 * c, 4));
  int epsilon = static_cast<int>(get_bits(top_->trk_epsilon, 8 * c, 8));
  uint32_t min_trace = static_cast<uint32_t>(get_bits(top_->trk_min_trace, 32 * c, 32));
  int reject = static_cast<int>(get_bits(top_->trk_reject, 8 * c, 8));
  ++dispatches_;
  last_activity_ = now_;

  Job job;
  job.frame = frame_low;
  job.cell = cell;
  auto found = tracks_.find({c, frame_low, cell});
  long earliest = now_;
  if (found == tracks_.end()) {
    fail("dispatch cam=%d frame=%d cell=%d P=%d,%d Q=%d,%d: no such track in the model", c, frame_low, cell, px, py,
         qx, qy);
    job.status = 4;
    job.x = qx;
    job.y = qy;
  } else {
    Track& t = found->second;
    if (t.dispatched++)
      fail("dispatch cam=%d frame=%d cell=%d: dispatched %d times", c, frame_low, cell, t.dispatched);
    if (px != t.px || py != t.py || qx != t.qx || qy != t.qy || cap != t.cap || epsilon != t.epsilon ||
        min_trace != t.min_trace || reject != t.reject)
      fail("dispatch cam=%d frame=%d cell=%d: got P=%d,%d Q=%d,%d cap=%d eps=%d min_trace=%u reject=%d, model "
           "P=%d,%d Q=%d,%d cap=%d eps=%d min_trace=%u reject=%d",
           c, frame_low, cell, px, py, qx, qy, cap, epsilon, min_trace, reject, t.px, t.py, t.qx, t.qy, t.cap,
           t.epsilon, t.min_trace, t.reject);
    else
      pass();
    job.status = t.status;
    job.x = t.x;
    job.y = t.y;
    job.residual = t.residual;
    job.iterations = t.iterations;
    if (o_.spoil && !spoiled_ && t.frame >= 1 && t.status == 1) {
      spoiled_ = true;
      job.x += 1;
      std::printf("spoiled: cam=%d frame=%d cell=%d x %d -> %d\n", c, t.frame, cell, t.x, job.x);
    }
    // the engine cannot finish before the rows it searches have arrived
    if (t.frame < frames_) {
      int reach = std::min(kHeight, (t.qy >> 8) + 60);
      const CameraFrame& f = m_.camera_frames[t.frame][c];
      earliest = reach <= f.rows ? row_time(c, t.frame, std::max(reach, 1)) : close_time(c, t.frame);
    }
  }

  long delay;
  double pick = std::uniform_real_distribution<double>(0, 1)(random_);
  if (pick < 0.88)
    delay = 20 + rand_below(380);
  else if (pick < 0.98)
    delay = 400 + rand_below(2600);
  else
    delay = o_.period / 4 + rand_below(static_cast<uint32_t>(o_.period / 4));
  job.done = std::max(now_, earliest) + delay;

  // One result per camera of the frame before a listed frame is held past
  // the trigger after that frame, so every mask of the listed frame waits
  // and its detections are reported under the next frame's bank.
  if (found != tracks_.end() && o_.late_frames.count(frame_low + 1) && frame_low + 2 <= frames_ &&
      held_.insert({c, frame_low}).second) {
    job.done = std::max(job.done, trigger_time(frame_low + 2) + 2000);
    std::printf("%s: result cam=%d frame=%d cell=%d held to cycle %ld\n", o_.name.c_str(), c, frame_low, cell,
                job.done);
  }
  engines_[c].lanes.push_back(job);
}

void Bench::take_mask(int c) {
  int frame = static_cast<int>(get_bits(top_->mx_frame, 16 * c, 16));
  int row = static_cast<int>(get_bits(top_->mx_row, 4 * c, 4));
  uint16_t bits = static_cast<uint16_t>(get_bits(top_->mx_bits, 16 * c, 16));
  last_activity_ = now_;

  // A loss sends the masks of the frame after the lost one again from row
  // 0. Each replaced row must not have been reported by the detector yet.
  int current = mask_next_row_[c] == 0 ? ((mask_next_frame_[c] - 1) & 0xFFFF) : mask_next_frame_[c];
  bool next = frame == mask_next_frame_[c] && row == mask_next_row_[c];
  if (!next && row == 0 && frame == current && frame < frames_ + 2 && loss_named(c, (frame - 1) & 0xFFFF)) {
    ++mask_restarts_;
    for (int g = 0; g < kGridRows; ++g) {
      MaskSeen& old = mask_seen(c, frame, g);
      if (old.valid && (det_frame_[c] > frame || (det_frame_[c] == frame && det_row_[c] > g)))
        fail("mask cam=%d frame=%d row=%d replaced after its grid row was reported", c, frame, g);
      old.valid = false;
    }
  } else if (!next) {
    fail("mask cam=%d: got frame=%d row=%d, expected frame=%d row=%d next", c, frame, row, mask_next_frame_[c],
         mask_next_row_[c]);
  }
  mask_next_frame_[c] = frame;
  mask_next_row_[c] = row + 1;
  if (mask_next_row_[c] == kGridRows) {
    mask_next_row_[c] = 0;
    mask_next_frame_[c] = (frame + 1) & 0xFFFF;
  }
  if (row >= kGridRows) {
    fail("mask cam=%d frame=%d: row %d out of range", c, frame, row);
    return;
  }

  if (frame == 0xFFFF) {
    if (bits) fail("mask cam=%d frame=65535 row=%d: bits 0x%04X, expected 0", c, row, bits);
    return;
  }
  if (frame >= frames_ + 2) {
    fail("mask cam=%d frame=%d row=%d: frame beyond the run", c, frame, row);
    return;
  }
  MaskSeen& seen = mask_seen(c, frame, row);
  if (seen.valid) fail("mask cam=%d frame=%d row=%d sent twice", c, frame, row);
  seen.valid = true;
  seen.time = now_;
  seen.bits = bits;
}

void Bench::take_item() {
  Item item;
  item.kind = top_->pk_kind;
  item.camera = top_->pk_camera;
  uint32_t camera = top_->pk_camera;
  if (item.kind == 1) {
    item.words = {0xA1040000u | (camera << 14) | (top_->pk_lost_now & 1u), top_->pk_frame, top_->pk_timestamp,
                  (static_cast<uint32_t>(top_->pk_event_frame) << 16) | (static_cast<uint32_t>(top_->pk_event_flags) << 8)};
  } else if (item.kind == 0) {
    item.words = {0xA2060000u | (camera << 14) | (static_cast<uint32_t>(top_->pk_status) << 8) | top_->pk_cell,
                  top_->pk_frame,
                  (static_cast<uint32_t>(top_->pk_id) << 16) | (static_cast<uint32_t>(top_->pk_age) << 8) |
                      top_->pk_iterations,
                  static_cast<uint32_t>(sign_extend(top_->pk_x, 21)), static_cast<uint32_t>(sign_extend(top_->pk_y, 21)),
                  static_cast<uint32_t>(top_->pk_residual) << 16, top_->pk_timestamp};
  }
  item.cycle = now_;
  items_.push_back(item);
  last_activity_ = now_;

  // a fault of the same camera while this header is written belongs to the next one
  if (o_.faults && item.kind == 1 && now_ + 10 < fault_last_ && chance(0.5))
    fault_plan_[now_ + 1 + rand_below(10)] |= static_cast<uint16_t>((1 + rand_below(7)) << (3 * camera));
}

void Bench::core_sample() {
  ev_pop_ = top_->ev_rd_en && !fifo_.empty();
  if (top_->ev_rd_en && fifo_.empty()) fail("ev_rd_en asserted while the event FIFO is empty (cycle %ld)", now_);
  if (ev_pop_) {
    fifo_.pop_front();
    last_activity_ = now_;
  }

  for (int c = 0; c < kCameras; ++c) {
    if (((top_->trk_valid >> c) & 1) && ((trk_ready_ >> c) & 1)) accept_track(c);
    if (((res_valid_ >> c) & 1) && ((top_->res_ready >> c) & 1)) {
      Engine& engine = engines_[c];
      if (now_ >= trigger_time(engine.lanes[engine.presented].frame + 1)) ++tails_;
      engine.lanes.erase(engine.lanes.begin() + static_cast<long>(engine.presented));
      engine.presenting = false;
      last_activity_ = now_;
    }
    if (((top_->mx_valid >> c) & 1) && ((mx_ready_ >> c) & 1)) {
      take_mask(c);
      mask_quiet_[c] = 2;
    }
  }
  if (top_->pk_valid && top_->pk_ready) take_item();
}

void Bench::usb_inputs() {
  stream_enable_ = true;
  if (o_.stall_from >= 0 && now_ >= trigger_time(o_.stall_from) && now_ < trigger_time(o_.stall_until))
    stream_enable_ = false;
  rd_en_ = stream_enable_ && !top_->stream_rd_empty && chance(0.75);
  top_->stream_rd_en = rd_en_;
}

void Bench::usb_sample() {
  if (rd_en_ && !top_->stream_rd_empty) stream_.push_back(top_->stream_rd_data);
}

bool Bench::quiet() const {
  if (fixed_next_ < fixed_.size() || !closes_.empty() || !fifo_.empty()) return false;
  for (int c = 0; c < kCameras; ++c)
    if (det_frame_[c] < frames_ || !engines_[c].lanes.empty()) return false;
  return now_ > trigger_time(frames_) && now_ - last_activity_ > 20000;
}

int Bench::run() {
  top_->clk_core = 0;
  top_->clk_usb = 0;
  top_->rst_core_n = 0;
  top_->rst_stream_core_n = 0;
  top_->rst_stream_usb_n = 0;
  top_->ev_rd_empty = 1;
  top_->eval();

  // core 8 ns, usb 10 ns, in ps
  const long core_half = 4000, usb_half = 5000;
  long t_core = core_half, t_usb = usb_half;
  const long limit = trigger_time(frames_ + 3) + 1000000;
  bool timed_out = false;
  while (true) {
    long t = std::min(t_core, t_usb);
    bool core_edge = t == t_core, usb_edge = t == t_usb;
    bool core_rise = core_edge && !top_->clk_core;
    bool usb_rise = usb_edge && !top_->clk_usb;

    if (core_rise) {
      if (now_ == 8) top_->rst_core_n = 1;
      if (now_ == 12) {
        top_->rst_stream_core_n = 1;
        top_->rst_stream_usb_n = 1;
      }
      if (top_->rst_core_n) core_inputs();
    }
    if (usb_rise && top_->rst_stream_usb_n) usb_inputs();
    top_->eval();
    if (core_rise && top_->rst_core_n) core_sample();
    if (usb_rise && top_->rst_stream_usb_n) usb_sample();
    if (core_edge) top_->clk_core = !top_->clk_core;
    if (usb_edge) top_->clk_usb = !top_->clk_usb;
    top_->eval();
    if (core_edge) t_core += core_half;
    if (usb_edge) t_usb += usb_half;

    if (core_rise) {
      ++now_;
      if (quiet()) break;
      if (now_ > limit) {
        timed_out = true;
        break;
      }
    }
  }

  if (timed_out) {
    fail("time-out at cycle %ld: detector frames %d/%d/%d/%d, event FIFO %zu, engine jobs %zu/%zu/%zu/%zu", now_,
         det_frame_[0], det_frame_[1], det_frame_[2], det_frame_[3], fifo_.size(), engines_[0].lanes.size(),
         engines_[1].lanes.size(), engines_[2].lanes.size(), engines_[3].lanes.size());
  }
  check_end();
  check_stream();
  std::printf("%s: %ld cycles, %ld dispatches, %ld masks compared, %ld mask restarts, %zu packer items, "
              "%zu stream words\n",
              o_.name.c_str(), now_, dispatches_, masks_compared_, mask_restarts_, items_.size(), stream_.size());
  std::printf("%s: %ld results after the next trigger, %ld grid rows waited for their mask, "
              "%ld grid rows reported after the next trigger\n",
              o_.name.c_str(), tails_, mask_waits_, late_reports_);
  std::printf("%s: %ld detections reported after a trigger whose predictor bit differs from their frame's\n",
              o_.name.c_str(), late_bank_);
  if (late_bank_ < o_.late_bank)
    fail("%ld detections reported under the other predictor bit, %ld required", late_bank_, o_.late_bank);
  std::printf("%s: %ld passed, %ld failed\n", o_.name.c_str(), g_passed, g_failed);
  return g_failed ? 1 : 0;
}

// ----------------------------------------------------------------------------
// End checks: every track dispatched, every mask sent
// ----------------------------------------------------------------------------

void Bench::check_end() {
  for (const auto& entry : tracks_) {
    const Track& t = entry.second;
    if (t.dispatched) continue;
    // a track of a frame cut by a camera loss may end camera-lost without running
    if (m_.camera_frames[t.frame][t.camera].loss) continue;
    fail("track cam=%d frame=%d cell=%d id=%u never dispatched", t.camera, t.frame, t.cell, t.id);
  }
  // The last mask sent for each row is compared, because a loss may
  // replace the first. No detector reads the mask of a frame lost at its
  // trigger.
  for (int n = 0; n < frames_; ++n)
    for (int c = 0; c < kCameras; ++c)
      for (int g = 0; g < kGridRows; ++g) {
        const MaskSeen& seen = mask_seen(c, n, g);
        const CameraFrame& f = m_.camera_frames[n][c];
        if (!seen.valid) {
          fail("mask cam=%d frame=%d row=%d never sent", c, n, g);
        } else if (f.harris) {
          ++masks_compared_;
          if (seen.bits != f.mask[g])
            fail("mask cam=%d frame=%d row=%d: got 0x%04X, model 0x%04X", c, n, g, seen.bits, f.mask[g]);
          else
            pass();
        }
      }
  if (o_.spoil && !spoiled_) fail("no converged track to spoil");
}

// ----------------------------------------------------------------------------
// Stream: decode, headers, records, drop accounting
// ----------------------------------------------------------------------------

void Bench::check_stream() {
  struct Packet {
    int type = 0;
    std::vector<uint32_t> words;
  };
  std::vector<Packet> packets;
  size_t at = 0;
  bool framing_ok = true;
  while (at < stream_.size()) {
    uint32_t head = static_cast<uint32_t>(stream_[at]);
    size_t length = (head >> 16) & 0xFF;
    int type = (head >> 24) & 0xF;
    if ((head >> 28) != 0xA || !((type == 1 && length == 4) || (type == 2 && length == 6))) {
      fail("stream word %zu: bad packet word 0x%08X", at, head);
      framing_ok = false;
      break;
    }
    if (at + length >= stream_.size()) {
      fail("stream word %zu: packet cut off", at);
      framing_ok = false;
      break;
    }
    Packet p;
    p.type = type;
    for (size_t i = 0; i <= length; ++i) {
      uint64_t entry = stream_[at + i];
      bool last = (entry >> 32) & 1;
      if ((entry >> 33) != 0 || last != (i == length)) {
        fail("stream word %zu: entry 0x%09" PRIX64 " has a wrong last flag or upper bits", at + i, entry);
        framing_ok = false;
      }
      p.words.push_back(static_cast<uint32_t>(entry));
    }
    packets.push_back(p);
    at += length + 1;
  }
  if (framing_ok) pass();

  // packer items matched in order, headers without their drop word
  std::vector<int> received(items_.size(), 0);
  std::vector<size_t> item_of(packets.size(), SIZE_MAX);
  size_t j = 0;
  for (size_t i = 0; i < items_.size() && j < packets.size(); ++i) {
    const Item& item = items_[i];
    if (item.kind > 1) continue;
    const Packet& p = packets[j];
    size_t compare = item.kind == 1 ? 4 : 7;
    if (p.words.size() < compare) continue;
    if (std::equal(item.words.begin(), item.words.end(), p.words.begin())) {
      received[i] = 1;
      item_of[j] = i;
      ++j;
    }
  }
  if (j != packets.size())
    fail("stream packet %zu (0x%08X) matches no packer item in order", j, packets[j].words[0]);
  else
    pass();

  // Drop counts and fault flags carried by each header. A fault pulse
  // belongs to the first header of its camera taken in the same or a later
  // cycle that is sent; a dropped header leaves it pending.
  uint32_t record_drops[kCameras] = {}, header_drops[kCameras] = {};
  uint32_t fault_pending[kCameras] = {};
  size_t fault_next = 0;
  long fault_headers = 0, fault_carried = 0;
  for (size_t i = 0; i < items_.size(); ++i) {
    const Item& item = items_[i];
    int c = item.camera;
    if (item.kind == 1) {
      while (fault_next < faults_.size() && faults_[fault_next].cycle <= item.cycle) {
        const Fault& f = faults_[fault_next++];
        fault_pending[f.camera] |= f.bits;
      }
    }
    if (!received[i]) {
      if (item.kind == 1)
        header_drops[c] = std::min<uint32_t>(header_drops[c] + 1, 0xFF);
      else
        record_drops[c] = std::min<uint32_t>(record_drops[c] + 1, 0xFFFF);
      continue;
    }
    if (item.kind != 1) continue;
    size_t packet = std::find(item_of.begin(), item_of.end(), i) - item_of.begin();
    uint32_t p3 = packets[packet].words[4];
    uint32_t expected = (record_drops[c] << 16) | (header_drops[c] << 8) | fault_pending[c];
    if (p3 != expected)
      fail("header cam=%d frame=%u: drop word 0x%08X, expected 0x%08X (records %u, headers %u, faults 0x%X)", c,
           packets[packet].words[1], p3, expected, record_drops[c], header_drops[c], fault_pending[c]);
    else
      pass();
    if (fault_pending[c]) ++fault_headers;
    record_drops[c] = header_drops[c] = fault_pending[c] = 0;

    // faults that arrived after this header was taken must wait for the next one
    for (size_t k = fault_next; k < faults_.size() && faults_[k].cycle <= item.cycle + 12; ++k)
      if (faults_[k].camera == c) ++fault_carried;
  }
  long unreported = 0;
  for (int c = 0; c < kCameras; ++c) unreported += record_drops[c] + header_drops[c];
  if (unreported) fail("%ld drops after the last header of their camera, never reported", unreported);
  for (size_t k = fault_next; k < faults_.size(); ++k)
    fail("fault cam=%d bits 0x%X at cycle %ld after the last header of its camera", faults_[k].camera,
         faults_[k].bits, faults_[k].cycle);
  for (int c = 0; c < kCameras; ++c)
    if (fault_pending[c]) fail("faults 0x%X of camera %d after its last header, never reported", fault_pending[c], c);
  if (o_.faults) {
    std::printf("%s: %zu fault pulses, %ld headers carried flags, %ld pulses arrived while their header was written\n",
                o_.name.c_str(), faults_.size(), fault_headers, fault_carried);
    if (fault_headers == 0 || fault_carried == 0) fail("fault case exercised no flag or no carry-over");
  }

  // decoded headers and records
  std::vector<Header> headers;
  std::vector<Record> records;
  std::map<std::pair<int, uint32_t>, size_t> header_position;
  long records_before_header = 0;
  for (size_t k = 0; k < packets.size(); ++k) {
    const std::vector<uint32_t>& w = packets[k].words;
    if (packets[k].type == 1) {
      Header h;
      h.camera = (w[0] >> 14) & 3;
      h.lost_now = w[0] & 1;
      h.frame = w[1];
      h.time = w[2];
      h.event_frame = w[3] >> 16;
      h.event_flags = (w[3] >> 8) & 0xFF;
      h.records_dropped = w[4] >> 16;
      h.headers_dropped = (w[4] >> 8) & 0xFF;
      h.fault_flags = w[4] & 7;
      if ((w[0] & 0x3FFE) || (w[3] & 0xFF) || (w[4] & 0xF8)) fail("header %s: unused bits set", text(h).c_str());
      if (h.records_dropped || h.headers_dropped) std::printf("%s: header %s\n", o_.name.c_str(), text(h).c_str());
      headers.push_back(h);
      header_position[{h.camera, h.frame}] = k;
    } else {
      Record r;
      r.camera = (w[0] >> 14) & 3;
      r.status = (w[0] >> 8) & 0xF;
      r.cell = w[0] & 0xFF;
      r.frame = w[1];
      r.id = w[2] >> 16;
      r.age = (w[2] >> 8) & 0xFF;
      r.iterations = w[2] & 0xF;
      r.x = static_cast<int32_t>(w[3]);
      r.y = static_cast<int32_t>(w[4]);
      r.residual = w[5] >> 16;
      r.time = w[6];
      if ((w[0] & 0x3000) || (w[2] & 0xF0) || (w[5] & 0xFFFF)) fail("record %s: unused bits set", text(r).c_str());
      if (!header_position.count({r.camera, r.frame})) ++records_before_header;
      records.push_back(r);
    }
  }

  // headers: camera order per trigger, bit exact, a subsequence when some were dropped
  {
    size_t i = 0;
    bool order_ok = true;
    for (const Header& h : headers) {
      while (i < m_.headers.size() && !(m_.headers[i].camera == h.camera && m_.headers[i].frame == h.frame)) ++i;
      if (i == m_.headers.size()) {
        fail("header %s out of order or not in the model", text(h).c_str());
        order_ok = false;
        break;
      }
      const Header& e = m_.headers[i];
      if (h.lost_now != e.lost_now || h.time != e.time || h.event_frame != e.event_frame ||
          h.event_flags != e.event_flags)
        fail("header got %s, model %s", text(h).c_str(), text(e).c_str());
      else
        pass();
      ++i;
    }
    if (order_ok) pass();
    long dropped = 0;
    for (const Header& h : headers) dropped += h.headers_dropped;
    if (headers.size() + dropped != m_.headers.size())
      fail("headers: %zu received + %ld dropped, model has %zu", headers.size(), dropped, m_.headers.size());
    else
      pass();
  }
  if (records_before_header) {
    // allowed only for records whose header itself was dropped
    long orphans = 0;
    for (const Record& r : records) {
      if (header_position.count({r.camera, r.frame})) continue;
      bool header_dropped = false;
      for (size_t i = 0; i < items_.size(); ++i)
        if (items_[i].kind == 1 && items_[i].camera == r.camera && items_[i].words[1] == r.frame && !received[i])
          header_dropped = true;
      if (!header_dropped) ++orphans;
    }
    if (orphans) fail("%ld records arrive before the header of their frame", orphans);
  }

  // records: grouped by camera and frame, sets keyed by cell and status
  std::map<std::pair<int, uint32_t>, std::vector<Record>> got, want;
  for (const Record& r : records) got[{r.camera, r.frame}].push_back(r);
  for (const Record& r : m_.records) want[{r.camera, r.frame}].push_back(r);
  long missing_total[kCameras] = {};
  long dropped_total[kCameras] = {};
  for (const Header& h : headers) dropped_total[h.camera] += h.records_dropped;
  bool drops_seen = false;
  for (int c = 0; c < kCameras; ++c) drops_seen = drops_seen || dropped_total[c];

  std::set<std::pair<int, uint32_t>> keys;
  for (const auto& g : got) keys.insert(g.first);
  for (const auto& g : want) keys.insert(g.first);
  long accepted_lost = 0;
  long extra_total = 0;
  for (const auto& key : keys) {
    std::vector<Record> a = got[key], b = want[key];
    std::sort(a.begin(), a.end());
    std::sort(b.begin(), b.end());
    std::vector<Record> extra, missing;
    std::set_difference(a.begin(), a.end(), b.begin(), b.end(), std::back_inserter(extra));
    std::set_difference(b.begin(), b.end(), a.begin(), a.end(), std::back_inserter(missing));

    // a frame cut by a camera loss may end a track camera-lost at its prediction
    int camera = key.first;
    uint32_t frame = key.second;
    if (frame < static_cast<uint32_t>(frames_) && m_.camera_frames[frame][camera].loss) {
      for (auto it = extra.begin(); it != extra.end();) {
        bool matched = false;
        if (it->status == kCameraLost) {
          auto t = tracks_.find({camera, static_cast<int>(frame), it->cell});
          for (auto mt = missing.begin(); t != tracks_.end() && mt != missing.end(); ++mt) {
            if (mt->cell != it->cell || mt->id != it->id || mt->status == 0 || mt->status == 8) continue;
            Record alternative = *mt;
            alternative.status = kCameraLost;
            alternative.x = t->second.qx;
            alternative.y = t->second.qy;
            alternative.residual = 0;
            alternative.iterations = 0;
            if (alternative == *it) {
              missing.erase(mt);
              matched = true;
              ++accepted_lost;
              break;
            }
          }
        }
        it = matched ? extra.erase(it) : it + 1;
      }
    }

    missing_total[camera] += static_cast<long>(missing.size());
    extra_total += static_cast<long>(extra.size());
    if (extra.empty() && (missing.empty() || drops_seen)) {
      pass();
      continue;
    }
    // pair the differences by cell and status for the report
    for (const Record& r : extra) {
      const Record* near = nullptr;
      for (const Record& m : missing)
        if (m.cell == r.cell && m.status == r.status) near = &m;
      if (near)
        fail("record got   %s\n         model %s", text(r).c_str(), text(*near).c_str());
      else
        fail("record got   %s, not in the model", text(r).c_str());
    }
    if (!drops_seen)
      for (const Record& m : missing) {
        bool paired = false;
        for (const Record& r : extra) paired = paired || (m.cell == r.cell && m.status == r.status);
        if (!paired) fail("record missing %s", text(m).c_str());
      }
  }
  for (int c = 0; c < kCameras; ++c) {
    if (missing_total[c] != dropped_total[c])
      fail("camera %d: %ld model records not received, headers count %ld dropped", c, missing_total[c],
           dropped_total[c]);
    else
      pass();
  }
  long dropped_all = 0;
  for (int c = 0; c < kCameras; ++c) dropped_all += dropped_total[c];
  long missing_all = 0;
  for (int c = 0; c < kCameras; ++c) missing_all += missing_total[c];
  std::printf("%s: %zu headers, %zu records received, %ld not in the model, %ld model records missing, "
              "%ld records dropped, %ld camera-lost ends accepted\n",
              o_.name.c_str(), headers.size(), records.size(), extra_total, missing_all, dropped_all, accepted_lost);
  if (o_.stall_from >= 0) {
    if (dropped_all == 0)
      fail("stall case dropped no records");
    else
      pass();
  }
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  // Registers start random unless the arguments say otherwise, and the
  // model must be constructed after this, since it draws them at once.
  Verilated::threadContextp()->randReset(2);
  Verilated::threadContextp()->randSeed(1);
  Verilated::commandArgs(argc, argv);
  std::printf("random start: mode %d seed %d\n", Verilated::threadContextp()->randReset(),
              Verilated::threadContextp()->randSeed());
  Options options;
  if (!parse_options(argc, argv, options)) return 2;
  Model model;
  if (!load_model(options.vectors, model)) return 2;
  // drops are reported by the next header, so a stall must end before the last trigger
  if (options.stall_from >= 0 &&
      (options.stall_from >= options.stall_until || options.stall_until > model.frames - 2)) {
    std::printf("ERROR stall %d:%d must end by trigger %d\n", options.stall_from, options.stall_until,
                model.frames - 2);
    return 2;
  }
  Bench bench(options, model);
  int status = bench.run();
  return status;
}
