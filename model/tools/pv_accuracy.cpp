// ============================================================================
// pv_accuracy.cpp
// Fixed-point tracks against the floating-point reference
// ============================================================================
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "pv/lk_float.hpp"
#include "pv/manager.hpp"
#include "pv/source_hash.hpp"

using namespace pv;

namespace {

struct Evaluated {
  std::string scene;
  int camera = 0;
  uint32_t frame = 0;
  int cell = 0;
  int status = 0;
  int age = 0;
  double fixed_x = 0, fixed_y = 0;
  double prev_x = 0, prev_y = 0, pred_x = 0, pred_y = 0;
  FloatResult reference;
  double error = 0;
  bool has_truth = false;
  double true_x = 0, true_y = 0;
};

class Collector : public TrackObserver {
 public:
  std::vector<Evaluated>* out = nullptr;
  std::string scene;
  void on_track(int camera, uint32_t frame, int cell, const TrackEntry& e, const LkConfig&, const Pyramid&,
                const Pyramid&, const LkTrace&, const LkResult& result) override {
    Evaluated item;
    item.scene = scene;
    item.camera = camera;
    item.frame = frame;
    item.cell = cell;
    item.status = result.status;
    item.age = e.age;
    item.fixed_x = result.x / 256.0;
    item.fixed_y = result.y / 256.0;
    item.prev_x = e.prev_x / 256.0;
    item.prev_y = e.prev_y / 256.0;
    item.pred_x = e.pred_x / 256.0;
    item.pred_y = e.pred_y / 256.0;
    out->push_back(item);
  }
};

bool read_truth(const std::string& path, std::map<std::pair<int, int>, Affine>& truth, std::string& error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    int camera = 0, frame = 0;
    Affine m;
    if (!(fields >> camera >> frame >> m.a11 >> m.a12 >> m.a21 >> m.a22 >> m.bx >> m.by)) {
      error = path + ": unparsed line '" + line + "'";
      return false;
    }
    truth[{camera, frame}] = m;
  }
  return true;
}

// Converged, cap reached, or rejected after either
bool refined(int status) { return status == kConverged || status == kCapReached || status == kRejected; }

double percentile(std::vector<double> values, double fraction) {
  if (values.empty()) return 0;
  std::sort(values.begin(), values.end());
  size_t index = static_cast<size_t>(fraction * (values.size() - 1) + 0.5);
  return values[index];
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> dirs;
  int frame_limit = -1;
  double bar = 0.95;
  double tolerance = 0.1;
  long long threshold = -1;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--frames" && i + 1 < argc) {
      frame_limit = std::atoi(argv[++i]);
    } else if (arg == "--threshold" && i + 1 < argc) {
      threshold = std::strtoll(argv[++i], nullptr, 0);
    } else if (arg == "--bar" && i + 1 < argc) {
      bar = std::atof(argv[++i]);
    } else if (arg == "-h" || arg == "--help" || arg[0] == '-') {
      std::fprintf(stderr, "usage: pv_accuracy FRAMEDIR... [--frames N] [--threshold V] [--bar FRACTION]\n");
      return arg[0] == '-' && arg != "-h" && arg != "--help" ? 2 : 0;
    } else {
      dirs.push_back(arg);
    }
  }
  if (dirs.empty()) {
    std::fprintf(stderr, "usage: pv_accuracy FRAMEDIR... [--frames N] [--threshold V] [--bar FRACTION]\n");
    return 2;
  }

  std::printf("pv_accuracy %s\n", PV_SOURCE_HASH);
  std::vector<Evaluated> all;
  for (const std::string& dir : dirs) {
    Scene scene;
    std::string error;
    std::map<std::pair<int, int>, Affine> truth;
    if (!load_scene(dir + "/scene.txt", scene, error) || !read_truth(dir + "/truth.txt", truth, error)) {
      std::fprintf(stderr, "pv_accuracy: %s\n", error.c_str());
      return 1;
    }
    if (threshold >= 0) {
      RegisterWrite write;
      write.address = 0x020;
      write.value = static_cast<uint32_t>(threshold);
      scene.writes.insert(scene.writes.begin(), write);
    }
    int frames = scene.frames;
    if (frame_limit > 0 && frame_limit < frames) frames = frame_limit;
    SystemModel model(scene);
    Collector collector;
    collector.scene = dir;
    std::vector<Evaluated> items;
    collector.out = &items;
    FloatPyramid previous[kCameras], current[kCameras];
    for (int n = 0; n < frames; ++n) {
      Frame images[kCameras];
      const Frame* pointers[kCameras];
      for (int c = 0; c < kCameras; ++c) {
        char name[64];
        std::snprintf(name, sizeof name, "/cam%d_%04d.raw", c, n);
        images[c] = make_frame(kWidth, kHeight);
        if (!read_frame(dir + name, images[c], error)) {
          std::fprintf(stderr, "pv_accuracy: %s\n", error.c_str());
          return 1;
        }
        pointers[c] = &images[c];
        current[c] = build_float_pyramid(images[c]);
      }
      std::vector<Packet> packets;
      size_t first = items.size();
      if (!model.trigger(n, pointers, &collector, packets, error)) {
        std::fprintf(stderr, "pv_accuracy: %s\n", error.c_str());
        return 1;
      }
      for (size_t k = first; k < items.size(); ++k) {
        Evaluated& item = items[k];
        FloatConfig config;
        item.reference = lk_float_track(previous[item.camera], current[item.camera], item.prev_x, item.prev_y,
                                        item.pred_x, item.pred_y, config);
        item.error = std::hypot(item.fixed_x - item.reference.x, item.fixed_y - item.reference.y);
        auto from = truth.find({item.camera, n - 1});
        auto to = truth.find({item.camera, n});
        if (from != truth.end() && to != truth.end()) {
          item.has_truth = true;
          map_point(from->second, to->second, item.prev_x, item.prev_y, item.true_x, item.true_y);
        }
      }
      for (int c = 0; c < kCameras; ++c) previous[c] = std::move(current[c]);
    }
    all.insert(all.end(), items.begin(), items.end());
  }

  // Tracks that reached the engine with their data present
  long evaluated = 0, converged = 0, within = 0;
  std::map<int, long> by_status;
  std::vector<const Evaluated*> misses;
  std::vector<double> fixed_truth, float_truth, fixed_float;
  for (const Evaluated& item : all) {
    if (item.status < kConverged || (item.status > kSingular && item.status != kRejected)) continue;
    ++evaluated;
    ++by_status[item.status];
    if (!item.reference.converged) continue;
    ++converged;
    bool good = refined(item.status) && item.error <= tolerance;
    if (good) {
      ++within;
    } else {
      misses.push_back(&item);
    }
    if (refined(item.status)) {
      fixed_float.push_back(item.error);
      if (item.has_truth) {
        fixed_truth.push_back(std::hypot(item.fixed_x - item.true_x, item.fixed_y - item.true_y));
        float_truth.push_back(std::hypot(item.reference.x - item.true_x, item.reference.y - item.true_y));
      }
    }
  }

  std::printf("\nMisses (float converged, fixed not within %.2f px)\n", tolerance);
  std::printf("%-28s %3s %5s %4s %3s %-12s %9s %9s %9s %9s %8s %8s %8s\n", "scene", "cam", "frame", "cell", "age",
              "fixed", "fixed_x", "fixed_y", "float_x", "float_y", "error", "fix-true", "flt-true");
  for (const Evaluated* m : misses) {
    std::string name = m->scene.substr(m->scene.find_last_of('/') + 1);
    double fixed_true = m->has_truth ? std::hypot(m->fixed_x - m->true_x, m->fixed_y - m->true_y) : -1;
    double float_true = m->has_truth ? std::hypot(m->reference.x - m->true_x, m->reference.y - m->true_y) : -1;
    std::printf("%-28s %3d %5u %4d %3d %-12s %9.3f %9.3f %9.3f %9.3f %8.3f %8.3f %8.3f\n", name.c_str(), m->camera,
                m->frame, m->cell, m->age, status_name(m->status), m->fixed_x, m->fixed_y, m->reference.x,
                m->reference.y, m->error, fixed_true, float_true);
  }

  std::printf("\nFixed-point statuses of evaluated tracks\n");
  for (const auto& entry : by_status) std::printf("  %-14s %ld\n", status_name(entry.first), entry.second);
  std::printf("\nError against true motion, px (tracks converged or at cap in both)\n");
  std::printf("  %-22s %8s %8s %8s %8s\n", "", "mean", "median", "p95", "max");
  auto row = [](const char* name, const std::vector<double>& values) {
    double sum = 0;
    for (double v : values) sum += v;
    std::printf("  %-22s %8.4f %8.4f %8.4f %8.4f\n", name, values.empty() ? 0 : sum / values.size(),
                percentile(values, 0.5), percentile(values, 0.95), percentile(values, 1.0));
  };
  row("fixed vs truth", fixed_truth);
  row("float vs truth", float_truth);
  row("fixed vs float", fixed_float);

  std::printf("\nPer scene and camera\n");
  std::printf("  %-28s %3s %9s %9s %9s %8s\n", "scene", "cam", "evaluated", "float-ok", "within", "fraction");
  std::map<std::pair<std::string, int>, std::array<long, 3>> groups;
  for (const Evaluated& item : all) {
    if (item.status < kConverged || (item.status > kSingular && item.status != kRejected)) continue;
    std::array<long, 3>& g = groups[{item.scene.substr(item.scene.find_last_of('/') + 1), item.camera}];
    ++g[0];
    if (!item.reference.converged) continue;
    ++g[1];
    if (refined(item.status) && item.error <= tolerance) ++g[2];
  }
  for (const auto& g : groups)
    std::printf("  %-28s %3d %9ld %9ld %9ld %8.4f\n", g.first.first.c_str(), g.first.second, g.second[0],
                g.second[1], g.second[2], g.second[1] ? static_cast<double>(g.second[2]) / g.second[1] : 0.0);

  double fraction = converged ? static_cast<double>(within) / converged : 0.0;
  std::printf("\nSummary\n");
  std::printf("  scenes                 %zu\n", dirs.size());
  std::printf("  tracks evaluated       %ld\n", evaluated);
  std::printf("  float converged        %ld\n", converged);
  std::printf("  within %.2f px         %ld\n", tolerance, within);
  std::printf("  fraction               %.4f (bar %.2f)\n", fraction, bar);
  std::printf("  misses                 %zu\n", misses.size());
  if (converged == 0) {
    std::printf("FAIL: no float-converged tracks to evaluate\n");
    return 1;
  }
  if (fraction < bar) {
    std::printf("FAIL: fraction below the bar\n");
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
