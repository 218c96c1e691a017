// ============================================================================
// track_vectors.cpp
// Model vectors for the track manager unit test
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "pv/manager.hpp"

using namespace pv;

namespace {

// ----------------------------------------------------------------------------
// Frame inputs as the capture unit delivers them
// ----------------------------------------------------------------------------

struct FrameInput {
  int rows = kHeight;
  int flags = 0;
  bool closed_by_loss = false;
  bool lost_at_trigger = false;
};

FrameInput frame_input(const Scene& scene, int camera, int frame) {
  FrameInput input;
  for (const SceneEvent& event : scene.events) {
    if (event.camera != camera) continue;
    if (event.kind == "lost") {
      if (frame == event.frame) {
        input.rows = std::min(input.rows, event.rows);
        input.flags |= kFlagLost;
        input.closed_by_loss = true;
        input.lost_at_trigger = event.rows == 0;
      } else if (frame > event.frame && frame < event.until) {
        input.rows = 0;
        input.flags |= kFlagLost;
        input.closed_by_loss = true;
        input.lost_at_trigger = true;
      }
      continue;
    }
    if (event.frame != frame) continue;
    if (event.kind == "short") {
      input.rows = std::min(input.rows, event.rows);
      input.flags |= kFlagShort;
    } else if (event.kind == "no_frame") {
      input.rows = 0;
      input.flags |= kFlagNoFrame;
    } else if (event.kind == "long_frame") {
      input.flags |= kFlagLongFrame;
    } else if (event.kind == "long_line") {
      input.flags |= kFlagLongLine;
    } else if (event.kind == "untriggered") {
      input.flags |= kFlagUntriggered;
    } else if (event.kind == "short_line") {
      input.flags |= kFlagShortLine;
    }
  }
  return input;
}

// ----------------------------------------------------------------------------
// Observer
// ----------------------------------------------------------------------------

constexpr int32_t kClamp = 48 * 256;

struct Seen {
  int32_t px, py, qx, qy;
  int age, status, prev_cell;
};

class Recorder : public TrackObserver {
 public:
  FILE* out = nullptr;
  int harris_rows[kCameras] = {-1, -1, -1, -1};
  LkConfig config;
  bool config_seen = false;
  std::string adjust;
  long adjusted = 0;

  // what the coverage count reads
  std::map<std::pair<int, uint32_t>, FrameMotion> motions;
  std::map<std::tuple<int, uint32_t, int>, Seen> tracks;

  void adjust_result(int camera, uint32_t frame, int cell, const TrackEntry& e, LkResult& r) override {
    bool changed = false;
    if (adjust == "extremes") changed = extremes(camera, frame, cell, e, r);
    if (adjust == "lost_motion") changed = lost_motion(camera, frame, e, r);
    adjusted += changed;
  }

 private:
  int kept_[kCameras][3] = {{-1, -1, -1}, {-1, -1, -1}, {-1, -1, -1}, {-1, -1, -1}};

  // Frame 1 of camera 0 ends every track converged at or beyond +48 px in
  // x and -48 px in y, camera 1 the mirror image, so a full table gives the
  // largest sums. Camera 2 keeps one track in frames 1 and 2 and ends the
  // others with other statuses. Camera 3 keeps no track of grid rows 0 to 3,
  // 8 and 9 in frame 1.
  bool extremes(int camera, uint32_t frame, int cell, const TrackEntry& e, LkResult& r) {
    if (frame == 1 && camera < 2) {
      int32_t beyond = (cell & 1) ? 37 * cell : 0;
      int32_t sign = camera == 0 ? 1 : -1;
      r.status = kConverged;
      r.x = e.prev_x + sign * (kClamp + beyond);
      r.y = e.prev_y - sign * (kClamp + 3 * beyond / 2);
      return true;
    }
    if (camera == 2 && (frame == 1 || frame == 2)) {
      int& kept = kept_[camera][frame];
      if (kept < 0 && cell >= 100) kept = cell;
      if (cell == kept) {
        r.status = frame == 1 ? kConverged : kCapReached;
        r.x = e.prev_x + (frame == 1 ? -1234 : 5000);
        r.y = e.prev_y + (frame == 1 ? 777 : -3333);
      } else {
        static const int ends[4] = {kRejected, kSingular, kTemplateLost, kOutOfPatch};
        r.status = ends[cell % 4];
      }
      return true;
    }
    int row = cell / kGridColumns;
    if (camera == 3 && frame == 1 && (row <= 3 || row == 8 || row == 9) &&
        (r.status == kConverged || r.status == kCapReached)) {
      r.status = (cell & 1) ? kRejected : kSingular;
      return true;
    }
    return false;
  }

  // Frame 2 of camera 2 moves every carried track by (-30, +20) px, so the
  // detections of frame 3, which the loss cuts, would land in other cells.
  bool lost_motion(int camera, uint32_t frame, const TrackEntry& e, LkResult& r) {
    if (camera != 2 || frame != 2 || (r.status != kConverged && r.status != kCapReached)) return false;
    r.x = e.prev_x - 30 * 256;
    r.y = e.prev_y + 20 * 256;
    return true;
  }

 public:
  void on_motion(int camera, uint32_t frame, const FrameMotion& m) override { motions[{camera, frame}] = m; }

  void on_harris(int camera, uint32_t frame, const HarrisResult& h, const uint16_t* masks, uint32_t,
                 int rows) override {
    harris_rows[camera] = rows;
    for (int g = 0; g < kGridRows; ++g) {
      std::fprintf(out, "mask %d %u %d %u %d\n", camera, frame, g, masks[g], h.grid_row_reported[g] ? 1 : 0);
      for (int k = 0; k < kGridColumns; ++k) {
        int cell = kGridColumns * g + k;
        if (!h.has_winner[cell]) continue;
        const Detection& d = h.winner[cell];
        std::fprintf(out, "winner %d %u %d %d %d %d\n", camera, frame, cell, d.x, d.y, d.strength);
      }
    }
  }

  void on_track(int camera, uint32_t frame, int cell, const TrackEntry& e, const LkConfig& lk, const Pyramid&,
                const Pyramid&, const LkTrace&, const LkResult& r) override {
    config = lk;
    config_seen = true;
    tracks[{camera, frame, cell}] = {e.prev_x, e.prev_y, e.pred_x, e.pred_y, e.age, r.status, e.prev_cell};
    std::fprintf(out, "track %d %u %d %d %d %d %d %d %d %u %u %d %d %d %d %d %d %d\n", camera, frame, cell,
                 e.prev_x, e.prev_y, e.pred_x, e.pred_y, lk.cap, lk.epsilon, lk.min_trace, e.id, e.age,
                 r.status, r.x, r.y, r.residual, r.iterations, lk.reject);
  }
};

// ----------------------------------------------------------------------------
// Coverage of the prediction of new detections
// ----------------------------------------------------------------------------

// Counts the situations that the manager's prediction of new detections
// meets in the model's run, so run.sh can require each case it is built for.
// The motion v of each new detection is checked against the rule of the
// specification as the counts read it.
struct Coverage {
  std::map<std::string, long> counts;
  std::vector<std::string> errors;
};

Coverage count_cases(const Recorder& recorder, const std::vector<Record>& records, const std::vector<int>& predictor,
                     const std::map<std::pair<int, int>, FrameInput>& inputs) {
  Coverage coverage;
  for (const char* name : {"moved", "moved_cell", "count_one", "count_full", "sum_extreme", "toward_zero", "clamp",
                           "idle_row", "bank_own", "left_image", "detection_merge", "track_merge", "lost_moved"})
    coverage.counts[name] = 0;
  auto& count = coverage.counts;
  auto motion = [&](int camera, int frame) {
    auto found = recorder.motions.find({camera, static_cast<uint32_t>(frame)});
    return found == recorder.motions.end() ? FrameMotion() : found->second;
  };
  auto remainder = [](int64_t sum, int n) { return n > 0 && sum < 0 && sum % n != 0; };

  // grid rows of a frame with tracks, none of them converged or cap reached
  std::set<std::pair<int, int>> idle;
  {
    std::map<std::tuple<int, int, int>, std::pair<int, int>> rows;
    for (const auto& entry : recorder.tracks) {
      auto [camera, frame, cell] = entry.first;
      auto& row = rows[{camera, static_cast<int>(frame), cell / kGridColumns}];
      ++row.first;
      row.second += entry.second.status == kConverged || entry.second.status == kCapReached;
    }
    for (const auto& row : rows)
      if (row.second.first > 0 && row.second.second == 0)
        idle.insert({std::get<0>(row.first), std::get<1>(row.first)});
  }

  for (const auto& entry : recorder.tracks) {
    auto [camera, frame, cell] = entry.first;
    const Seen& t = entry.second;
    int detected = static_cast<int>(frame) - 1;
    if (t.age != 0 || detected < 0) continue;
    FrameMotion m = detected >= 1 ? motion(camera, detected - 1) : FrameMotion();
    int32_t want_x = predictor[detected] ? m.x : 0;
    int32_t want_y = predictor[detected] ? m.y : 0;
    int32_t vx = t.qx - t.px, vy = t.qy - t.py;
    if (vx != want_x || vy != want_y) {
      char text[160];
      std::snprintf(text, sizeof text, "camera %d frame %u cell %d: detection moved by %d,%d, rule gives %d,%d",
                    camera, frame, cell, vx, vy, want_x, want_y);
      coverage.errors.push_back(text);
    }
    bool other_bank = predictor[detected] != predictor[detected + 1] ||
                      (detected >= 1 && predictor[detected] != predictor[detected - 1]);
    if (other_bank && (m.x || m.y)) ++count["bank_own"];
    if (!vx && !vy) continue;
    ++count["moved"];
    count["moved_cell"] += cell != t.prev_cell;
    count["count_one"] += m.count == 1;
    count["count_full"] += m.count == kCells;
    count["sum_extreme"] += std::llabs(m.sum_x) == int64_t{kCells} * kClamp || std::llabs(m.sum_y) == int64_t{kCells} * kClamp;
    count["toward_zero"] += remainder(m.sum_x, m.count) || remainder(m.sum_y, m.count);
    count["clamp"] += std::abs(vx) == kClamp || std::abs(vy) == kClamp;
    count["idle_row"] += idle.count({camera, detected - 1});
  }

  for (const Record& r : records) {
    int frame = static_cast<int>(r.frame);
    if (r.status == kOutOfPatch && r.age == 0 && r.cell == kNoCell) ++count["left_image"];
    if (r.status == kMerged && r.age == 0) {
      auto winner = recorder.tracks.find({r.camera, r.frame, r.cell});
      if (winner != recorder.tracks.end()) ++count[winner->second.age == 0 ? "detection_merge" : "track_merge"];
    }
    auto input = inputs.find({r.camera, frame});
    if (r.status == kNew && frame >= 1 && predictor[frame] && input != inputs.end() && input->second.closed_by_loss &&
        !input->second.lost_at_trigger) {
      FrameMotion m = motion(r.camera, frame - 1);
      int64_t qx = int64_t{r.x} + m.x, qy = int64_t{r.y} + m.y;
      if (!inside_image(qx, qy) || cell_of(static_cast<int>(qx >> 8), static_cast<int>(qy >> 8)) != r.cell)
        ++count["lost_moved"];
    }
  }
  return coverage;
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  std::string adjust;
  std::vector<std::string> required;
  for (int i = 3; i + 1 < argc; i += 2) {
    if (!std::strcmp(argv[i], "--adjust"))
      adjust = argv[i + 1];
    else if (!std::strcmp(argv[i], "--require"))
      required.push_back(argv[i + 1]);
    else
      argc = 0;
  }
  if (argc < 3 || argc % 2 == 0 || (!adjust.empty() && adjust != "extremes" && adjust != "lost_motion")) {
    std::fprintf(stderr, "usage: track_vectors FRAMEDIR OUTFILE [--adjust extremes|lost_motion] [--require CASE]...\n");
    return 2;
  }
  std::string frame_dir = argv[1];
  Scene scene;
  std::string error;
  if (!load_scene(frame_dir + "/scene.txt", scene, error)) {
    std::fprintf(stderr, "track_vectors: %s\n", error.c_str());
    return 1;
  }
  FILE* out = std::fopen(argv[2], "w");
  if (!out) {
    std::fprintf(stderr, "track_vectors: cannot write %s\n", argv[2]);
    return 1;
  }
  std::fprintf(out, "frames %d\n", scene.frames);

  SystemModel model(scene);
  RegisterFile registers;
  Recorder recorder;
  recorder.out = out;
  recorder.adjust = adjust;
  std::vector<Packet> packets;
  std::vector<Record> records;
  std::vector<int> predictor;
  std::map<std::pair<int, int>, FrameInput> inputs;
  for (int n = 0; n < scene.frames; ++n) {
    Frame images[kCameras];
    const Frame* pointers[kCameras];
    for (int c = 0; c < kCameras; ++c) {
      char name[64];
      std::snprintf(name, sizeof name, "/cam%d_%04d.raw", c, n);
      images[c] = make_frame(kWidth, kHeight);
      if (!read_frame(frame_dir + name, images[c], error)) {
        std::fprintf(stderr, "track_vectors: %s\n", error.c_str());
        return 1;
      }
      pointers[c] = &images[c];
    }

    // configuration bank of the trigger
    for (const RegisterWrite& write : scene.writes)
      if (write.frame == n && !registers.write(write.address, write.value, error)) {
        std::fprintf(stderr, "track_vectors: %s\n", error.c_str());
        return 1;
      }
    FrameConfig config = registers.config();

    packets.clear();
    for (int c = 0; c < kCameras; ++c) recorder.harris_rows[c] = -1;
    recorder.config_seen = false;
    if (!model.trigger(n, pointers, &recorder, packets, error)) {
      std::fprintf(stderr, "track_vectors: frame %d: %s\n", n, error.c_str());
      return 1;
    }
    if (recorder.config_seen &&
        (recorder.config.cap != config.lk_cap || recorder.config.epsilon != config.lk_epsilon ||
         recorder.config.min_trace != config.lk_min_trace || recorder.config.reject != config.lk_reject)) {
      std::fprintf(stderr, "track_vectors: frame %d: register bank differs from the model's\n", n);
      return 1;
    }

    // trigger line from the four headers
    unsigned lost_now = 0, flags = 0, time = 0, event_frame = 0;
    for (const Packet& p : packets) {
      if (p.type != kPacketHeader) continue;
      const Header& h = p.header;
      if (h.lost_now) lost_now |= 1u << h.camera;
      flags |= static_cast<unsigned>(h.event_flags) << (8 * h.camera);
      time = h.timestamp;
      event_frame = h.event_frame;
    }
    std::fprintf(out, "trigger %d %u %d %d %u %u %u %u %d %d\n", n, time, config.lk_cap, config.lk_epsilon,
                 config.lk_min_trace, lost_now, event_frame, flags, config.lk_reject, config.predictor ? 1 : 0);
    predictor.push_back(config.predictor ? 1 : 0);

    for (int c = 0; c < kCameras; ++c) {
      FrameInput input = frame_input(scene, c, n);
      bool header_lost = (lost_now >> c) & 1;
      if (header_lost != input.lost_at_trigger ||
          (!input.lost_at_trigger && recorder.harris_rows[c] != input.rows)) {
        std::fprintf(stderr, "track_vectors: camera %d frame %d: frame input differs from the model's\n", c, n);
        return 1;
      }
      std::fprintf(out, "frame %d %d %d %d %d %d\n", c, n, input.rows, input.flags, input.closed_by_loss ? 1 : 0,
                   input.lost_at_trigger ? 1 : 0);
      inputs[{c, n}] = input;
    }

    for (const Packet& p : packets) {
      if (p.type == kPacketHeader) {
        const Header& h = p.header;
        std::fprintf(out, "header %d %u %d %u %u %u\n", h.camera, h.frame, h.lost_now ? 1 : 0, h.timestamp,
                     h.event_frame, h.event_flags);
      } else if (p.type == kPacketRecord) {
        const Record& r = p.record;
        std::fprintf(out, "record %d %u %d %d %u %d %d %d %d %d %u\n", r.camera, r.frame, r.cell, r.status, r.id,
                     r.age, r.iterations, r.x, r.y, r.residual, r.timestamp);
        records.push_back(r);
      }
    }
  }
  std::fclose(out);

  // cases met, and those the caller requires
  predictor.push_back(predictor.empty() ? 1 : predictor.back());
  Coverage coverage = count_cases(recorder, records, predictor, inputs);
  std::printf("track_vectors: %ld engine results adjusted (%s)\n", recorder.adjusted,
              adjust.empty() ? "none asked" : adjust.c_str());
  std::printf("track_vectors: cases");
  for (const auto& count : coverage.counts) std::printf(" %s=%ld", count.first.c_str(), count.second);
  std::printf("\n");
  int status = 0;
  for (const std::string& text : coverage.errors) {
    std::printf("track_vectors: %s\n", text.c_str());
    status = 1;
  }
  if (!adjust.empty() && recorder.adjusted == 0) {
    std::printf("track_vectors: --adjust %s changed no engine result\n", adjust.c_str());
    status = 1;
  }
  for (const std::string& name : required) {
    auto found = coverage.counts.find(name);
    if (found == coverage.counts.end()) {
      std::printf("track_vectors: unknown case %s\n", name.c_str());
      status = 1;
    } else if (found->second == 0) {
      std::printf("track_vectors: required case %s not met\n", name.c_str());
      status = 1;
    }
  }
  return status;
}
