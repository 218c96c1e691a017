// ============================================================================
// track_vectors.cpp
// Model vectors for the track manager unit test
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <string>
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

class Recorder : public TrackObserver {
 public:
  FILE* out = nullptr;
  int harris_rows[kCameras] = {-1, -1, -1, -1};
  LkConfig config;
  bool config_seen = false;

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
    std::fprintf(out, "track %d %u %d %d %d %d %d %d %d %u %u %d %d %d %d %d %d %d\n", camera, frame, cell,
                 e.prev_x, e.prev_y, e.pred_x, e.pred_y, lk.cap, lk.epsilon, lk.min_trace, e.id, e.age,
                 r.status, r.x, r.y, r.residual, r.iterations, lk.reject);
  }
};

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: track_vectors FRAMEDIR OUTFILE\n");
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
  std::vector<Packet> packets;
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
      }
    }
  }
  std::fclose(out);
  return 0;
}
