// ============================================================================
// pv_model.cpp
// Run the four-camera model on rendered frames
// ============================================================================
#include <sys/stat.h>

#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "pv/manager.hpp"
#include "pv/source_hash.hpp"

using namespace pv;

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: pv_model FRAMEDIR [options]\n"
               "  --scene FILE         scene description (default FRAMEDIR/scene.txt)\n"
               "  --out PREFIX         writes PREFIX.bin and PREFIX.txt (default FRAMEDIR/model)\n"
               "  --frames N           process the first N frames only\n"
               "  --threshold V        HARRIS_THRESHOLD reset value for this run\n"
               "  --predictor P        mean (built, follows PREDICTOR), off, rows or band\n"
               "  --dump DIR           write unit vectors into DIR\n"
               "  --dump-frames A:B    frames dumped (default all)\n"
               "  --dump-pyramid       pyramid levels, one hex file per camera, frame and level\n"
               "  --dump-harris ROWS   comma-separated image rows whose response is dumped\n"
               "  --dump-lk            LK vectors, one file per camera\n"
               "  --lk-detail          add per-level tensors and per-iteration values\n");
}

void write_plane(const std::string& path, const Plane& plane, int rows) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) return;
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < plane.width; ++x) std::fprintf(file, x ? " %02x" : "%02x", plane.at(x, y));
    std::fputc('\n', file);
  }
  std::fclose(file);
}

// Patch bytes as the engine receives them, words past the row end read 0
void write_patch(FILE* file, const Plane& plane, int row, int column, int rows, int words) {
  int first_word = column >> 2;
  for (int r = 0; r < rows; ++r) {
    for (int k = 0; k < 4 * words; ++k) {
      int x = 4 * first_word + k;
      int value = x < plane.width ? plane.at(x, row + r) : 0;
      std::fprintf(file, k ? " %02x" : "%02x", value);
    }
    std::fputc('\n', file);
  }
}

class Dumper : public TrackObserver {
 public:
  std::string dir;
  int first = 0, last = 1 << 30;
  bool pyramid = false, lk = false, detail = false;
  std::set<int> harris_rows;
  bool harris = false;
  FILE* lk_files[kCameras] = {nullptr, nullptr, nullptr, nullptr};

  bool wanted(uint32_t frame) const { return static_cast<int>(frame) >= first && static_cast<int>(frame) <= last; }

  std::string name(const char* kind, int camera, uint32_t frame, const char* tail) const {
    char text[128];
    std::snprintf(text, sizeof text, "/%s_c%d_f%04u%s", kind, camera, frame, tail);
    return dir + text;
  }

  void on_pyramid(int camera, uint32_t frame, const Pyramid& p) override {
    if (!pyramid || !wanted(frame)) return;
    for (int l = 0; l < kLevels; ++l) {
      char tail[16];
      std::snprintf(tail, sizeof tail, "_l%d.hex", l);
      write_plane(name("pyramid", camera, frame, tail), p.level[l], p.rows[l]);
    }
  }

  void on_harris(int camera, uint32_t frame, const HarrisResult& h, const uint16_t* masks, uint32_t threshold,
                 int rows) override {
    if (!harris || !wanted(frame)) return;
    FILE* file = std::fopen(name("harris", camera, frame, ".txt").c_str(), "w");
    if (!file) return;
    std::fprintf(file, "frame %u camera %d rows %d threshold %u\n", frame, camera, rows, threshold);
    for (int y : harris_rows) {
      if (y < 5 || y > 474) continue;
      std::fprintf(file, "response y=%d x=5..634", y);
      for (int x = 5; x <= 634; ++x) std::fprintf(file, " %lld", static_cast<long long>(h.at(x, y)));
      std::fputc('\n', file);
    }
    for (int g = 0; g < kGridRows; ++g) {
      std::fprintf(file, "grid_row %d mask 0x%04x reported %d\n", g, masks[g], h.grid_row_reported[g] ? 1 : 0);
      for (int k = 0; k < kGridColumns; ++k) {
        int cell = kGridColumns * g + k;
        if (!h.has_winner[cell]) continue;
        const Detection& d = h.winner[cell];
        bool reserved = (masks[g] >> k) & 1;
        std::fprintf(file, "winner cell=%d x=%d y=%d response=%lld strength=%d %s\n", cell, d.x, d.y,
                     static_cast<long long>(d.response), d.strength,
                     !h.grid_row_reported[g] ? "unreported" : (reserved ? "reserved" : "reported"));
      }
    }
    std::fclose(file);
  }

  void on_track(int camera, uint32_t frame, int cell, const TrackEntry& e, const LkConfig& config,
                const Pyramid& previous, const Pyramid& current, const LkTrace& trace,
                const LkResult& result) override {
    if (!lk || !wanted(frame)) return;
    FILE*& file = lk_files[camera];
    if (!file) {
      char tail[32];
      std::snprintf(tail, sizeof tail, "/lk_c%d.txt", camera);
      file = std::fopen((dir + tail).c_str(), "w");
      if (!file) return;
    }
    std::fprintf(file,
                 "track camera=%d frame=%u cell=%d id=%u prev=%d,%d pred=%d,%d cap=%d epsilon=%d min_trace=%u "
                 "reject=%d\n",
                 camera, frame, cell, e.id, e.prev_x, e.prev_y, e.pred_x, e.pred_y, config.cap, config.epsilon,
                 config.min_trace, config.reject);
    for (int l = kLevels - 1; l >= 0; --l) {
      const LkLevelTrace& lt = trace.level[l];
      std::fprintf(file, "template level=%d row=%d column=%d word=%d", l, lt.ty, lt.tx, lt.tx >> 2);
      if (lt.template_error) {
        std::fprintf(file, " error=%s\n", status_name(lt.template_error));
        continue;
      }
      std::fputc('\n', file);
      write_patch(file, previous.level[l], lt.ty, lt.tx, kTemplateRows, kTemplateWords);
    }
    for (int l = kLevels - 1; l >= 0; --l) {
      const LkLevelTrace& lt = trace.level[l];
      bool fetched = l == kLevels - 1 || lt.search_read;
      if (!fetched) continue;
      if (l == kLevels - 1 && trace.level[0].template_error + trace.level[1].template_error + trace.level[2].template_error)
        break;
      std::fprintf(file, "search level=%d row=%d column=%d word=%d", l, lt.sy, lt.sx, lt.sx >> 2);
      if (lt.search_error) {
        std::fprintf(file, " error=%s\n", status_name(lt.search_error));
        continue;
      }
      std::fputc('\n', file);
      write_patch(file, current.level[l], lt.sy, lt.sx, kSearchSize, kSearchWords);
    }
    if (detail) {
      for (int l = kLevels - 1; l >= 0; --l) {
        const LkLevelTrace& lt = trace.level[l];
        if (!lt.reached) continue;
        std::fprintf(file,
                     "level %d start=%d,%d sxx=%lld syy=%lld sxy=%lld sh=%d a=%lld c=%lld e=%lld det=%lld "
                     "q=%d recip=%lld singular=%d\n",
                     l, lt.start_x, lt.start_y, static_cast<long long>(lt.sxx), static_cast<long long>(lt.syy),
                     static_cast<long long>(lt.sxy), lt.sh, static_cast<long long>(lt.a),
                     static_cast<long long>(lt.c), static_cast<long long>(lt.e), static_cast<long long>(lt.det),
                     lt.q, static_cast<long long>(lt.recip), lt.singular ? 1 : 0);
        for (size_t k = 0; k < lt.iterations.size(); ++k) {
          const LkIterationTrace& it = lt.iterations[k];
          std::fprintf(file,
                       "iteration %d %zu q=%d,%d bx=%lld by=%lld bxs=%d bys=%d nx=%lld ny=%lld eta=%d,%d "
                       "abs_sum=%lld\n",
                       l, k + 1, it.qx, it.qy, static_cast<long long>(it.bx), static_cast<long long>(it.by),
                       it.bxs, it.bys, static_cast<long long>(it.nx), static_cast<long long>(it.ny), it.eta_x,
                       it.eta_y, static_cast<long long>(it.abs_sum));
        }
      }
    }
    std::fprintf(file, "result status=%s x=%d y=%d residual=%d iterations=%d residual_sum=%lld texture_sum=%lld\n",
                 status_name(result.status), result.x, result.y, result.residual, result.iterations,
                 static_cast<long long>(trace.residual_sum), static_cast<long long>(trace.texture_sum));
  }

  ~Dumper() override {
    for (FILE* file : lk_files)
      if (file) std::fclose(file);
  }
};

}  // namespace

int main(int argc, char** argv) {
  std::string frame_dir, scene_path, out_prefix;
  int frame_limit = -1;
  long long threshold = -1;
  Predictor predictor = Predictor::kMean;
  Dumper dumper;
  bool dumping = false;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        usage();
        std::exit(2);
      }
      return argv[++i];
    };
    if (arg == "--scene") {
      scene_path = value();
    } else if (arg == "--out") {
      out_prefix = value();
    } else if (arg == "--frames") {
      frame_limit = std::atoi(value().c_str());
    } else if (arg == "--threshold") {
      threshold = std::strtoll(value().c_str(), nullptr, 0);
    } else if (arg == "--predictor") {
      if (!predictor_from_name(value().c_str(), predictor)) {
        usage();
        return 2;
      }
    } else if (arg == "--dump") {
      dumper.dir = value();
      dumping = true;
    } else if (arg == "--dump-frames") {
      std::string range = value();
      if (std::sscanf(range.c_str(), "%d:%d", &dumper.first, &dumper.last) != 2) {
        usage();
        return 2;
      }
    } else if (arg == "--dump-pyramid") {
      dumper.pyramid = true;
    } else if (arg == "--dump-harris") {
      dumper.harris = true;
      std::string rows = value();
      size_t at = 0;
      while (at < rows.size()) {
        dumper.harris_rows.insert(std::atoi(rows.c_str() + at));
        size_t comma = rows.find(',', at);
        if (comma == std::string::npos) break;
        at = comma + 1;
      }
    } else if (arg == "--dump-lk") {
      dumper.lk = true;
    } else if (arg == "--lk-detail") {
      dumper.detail = true;
    } else if (arg == "-h" || arg == "--help") {
      usage();
      return 0;
    } else if (frame_dir.empty()) {
      frame_dir = arg;
    } else {
      usage();
      return 2;
    }
  }
  if (frame_dir.empty()) {
    usage();
    return 2;
  }
  if (scene_path.empty()) scene_path = frame_dir + "/scene.txt";
  if (out_prefix.empty()) out_prefix = frame_dir + "/model";

  Scene scene;
  std::string error;
  if (!load_scene(scene_path, scene, error)) {
    std::fprintf(stderr, "pv_model: %s\n", error.c_str());
    return 1;
  }
  if (scene.width != kWidth || scene.height != kHeight) {
    std::fprintf(stderr, "pv_model: the model runs on %dx%d frames only\n", kWidth, kHeight);
    return 1;
  }
  if (threshold >= 0) {
    RegisterWrite write;
    write.frame = 0;
    write.address = 0x020;
    write.value = static_cast<uint32_t>(threshold);
    scene.writes.insert(scene.writes.begin(), write);
  }
  int frames = scene.frames;
  if (frame_limit > 0 && frame_limit < frames) frames = frame_limit;
  if (dumping) mkdir(dumper.dir.c_str(), 0777);

  SystemModel model(scene);
  model.set_predictor(predictor);
  std::vector<Packet> packets;
  std::vector<uint32_t> words;
  FILE* listing = std::fopen((out_prefix + ".txt").c_str(), "w");
  if (!listing) {
    std::fprintf(stderr, "pv_model: cannot write %s.txt\n", out_prefix.c_str());
    return 1;
  }
  std::map<int, long> counts;
  long statistics = 0, image_rows = 0;
  for (int n = 0; n < frames; ++n) {
    Frame images[kCameras];
    const Frame* pointers[kCameras];
    for (int c = 0; c < kCameras; ++c) {
      char name[64];
      std::snprintf(name, sizeof name, "/cam%d_%04d.raw", c, n);
      images[c] = make_frame(kWidth, kHeight);
      if (!read_frame(frame_dir + name, images[c], error)) {
        std::fprintf(stderr, "pv_model: %s\n", error.c_str());
        return 1;
      }
      pointers[c] = &images[c];
    }
    packets.clear();
    if (!model.trigger(n, pointers, dumping ? &dumper : nullptr, packets, error)) {
      std::fprintf(stderr, "pv_model: frame %d: %s\n", n, error.c_str());
      return 1;
    }
    for (const Packet& packet : packets) {
      pack_packet(packet, words);
      if (packet.type == kPacketRecord) ++counts[packet.record.status];
      if (packet.type == kPacketStatistics) ++statistics;
      if (packet.type == kPacketImageRow) ++image_rows;
      std::fprintf(listing, "%s\n", format_packet(packet).c_str());
    }
  }
  std::fclose(listing);

  std::vector<uint8_t> bytes = words_to_bytes(words);
  FILE* binary = std::fopen((out_prefix + ".bin").c_str(), "wb");
  if (!binary || std::fwrite(bytes.data(), 1, bytes.size(), binary) != bytes.size()) {
    std::fprintf(stderr, "pv_model: cannot write %s.bin\n", out_prefix.c_str());
    return 1;
  }
  std::fclose(binary);

  std::printf("pv_model %s: %d frames, %zu words\n", PV_SOURCE_HASH, frames, words.size());
  for (const auto& count : counts) std::printf("  %-14s %ld\n", status_name(count.first), count.second);
  std::printf("  %-14s %ld\n  %-14s %ld\n", "statistics", statistics, "image rows", image_rows);
  return 0;
}
