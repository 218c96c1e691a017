// ============================================================================
// pv_accuracy.cpp
// Fixed-point tracks against the reference and the truth
// ============================================================================
#include <algorithm>
#include <array>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "pv/evaluation.hpp"
#include "pv/lk_float.hpp"
#include "pv/manager.hpp"
#include "pv/source_hash.hpp"

using namespace pv;

namespace {

enum SceneKind { kAccuracyScene, kOcclusionScene, kExposureScene };

const char* kind_name(SceneKind kind) {
  return kind == kOcclusionScene ? "occlusion" : (kind == kExposureScene ? "exposure" : "accuracy");
}

struct Options {
  int frame_limit = -1;
  long long threshold = -1;
  int reject = -1;
  bool sweep = false;
  bool bias_free = false;
  Predictor predictor = Predictor::kMean;
  bool rejection = false;
  std::vector<Predictor> compare;
  std::string table;
  double bar = 0.95;
  double bad_bar = 0.90;
  double good_bar = 0.01;
  int threads = 1;
  std::string records;
};

struct Evaluated {
  std::string scene;
  int camera = 0;
  uint32_t frame = 0;
  int cell = 0;
  int status = 0;
  int age = 0;
  double fixed_x = 0, fixed_y = 0;
  double prev_x = 0, prev_y = 0, pred_x = 0, pred_y = 0;
  int64_t residual_sum = 0, texture_sum = 0, bias_free_sum = 0;
  FloatResult reference;
  double error = 0;
  bool has_truth = false;
  double true_x = 0, true_y = 0;
  int layer = 0;
  bool disturbed = false;
  bool step_frame = false;
  bool after_step = false;
  Verdict verdict = kUnjudged;

  bool bias_free = false;
  double ratio() const {
    return texture_sum > 0 ? 64.0 * (bias_free ? bias_free_sum : residual_sum) / texture_sum : 0.0;
  }
};

struct SceneRun {
  std::string dir;
  std::string name;
  Predictor predictor = Predictor::kMean;
  int lost_camera = -1;
  int rejoin_frame = -1;
  SceneKind kind = kAccuracyScene;
  int frames = 0;
  int reject = 0;
  std::vector<Evaluated> items;
  std::string error;
};

class Collector : public TrackObserver {
 public:
  std::vector<Evaluated>* out = nullptr;
  std::string scene;
  bool bias_free = false;
  void on_track(int camera, uint32_t frame, int cell, const TrackEntry& e, const LkConfig&, const Pyramid&,
                const Pyramid&, const LkTrace& trace, const LkResult& result) override {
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
    item.residual_sum = trace.residual_sum;
    item.texture_sum = trace.texture_sum;
    item.bias_free_sum = trace.bias_free_sum;
    item.bias_free = bias_free;
    out->push_back(item);
  }
};

using LayerMotions = std::map<std::array<int, 3>, Affine>;

bool read_motions(const std::string& path, bool layered, LayerMotions& motions, std::string& error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    int camera = 0, frame = 0, layer = 0;
    Affine m;
    bool ok = layered ? static_cast<bool>(fields >> camera >> frame >> layer) : static_cast<bool>(fields >> camera >> frame);
    if (!ok || !(fields >> m.a11 >> m.a12 >> m.a21 >> m.a22 >> m.bx >> m.by)) {
      error = path + ": unparsed line '" + line + "'";
      return false;
    }
    motions[{camera, frame, layer}] = m;
  }
  return true;
}

// Tracks that reached the engine with their data present
bool engine_outcome(int status) { return (status >= kConverged && status <= kSingular) || status == kRejected; }

// Converged, cap reached, or rejected after either
bool refined(int status) { return status == kConverged || status == kCapReached || status == kRejected; }

double percentile(std::vector<double> values, double fraction) {
  if (values.empty()) return 0;
  std::sort(values.begin(), values.end());
  size_t index = static_cast<size_t>(fraction * (values.size() - 1) + 0.5);
  return values[index];
}

double share(long part, long whole) { return whole ? static_cast<double>(part) / whole : 0.0; }

std::string base_name(const std::string& dir) {
  std::string name = dir;
  while (name.size() > 1 && name.back() == '/') name.pop_back();
  return name.substr(name.find_last_of('/') + 1);
}

// ----------------------------------------------------------------------------
// One scene
// ----------------------------------------------------------------------------

bool run_scene(SceneRun& run, const Options& options) {
  Scene scene;
  std::string& error = run.error;
  LayerMotions background, layers;
  if (!load_scene(run.dir + "/scene.txt", scene, error) || !read_motions(run.dir + "/truth.txt", false, background, error))
    return false;
  bool any_objects = false, any_gain = false;
  for (const CameraScene& camera : scene.camera) {
    any_objects = any_objects || !camera.objects.empty();
    any_gain = any_gain || camera.gain_frame >= 0;
  }
  run.kind = any_objects ? kOcclusionScene : (any_gain ? kExposureScene : kAccuracyScene);
  for (const SceneEvent& event : scene.events) {
    if (event.kind != "lost") continue;
    run.lost_camera = event.camera;
    run.rejoin_frame = event.until;
  }
  if (any_objects && !read_motions(run.dir + "/layers.txt", true, layers, error)) return false;

  if (options.threshold >= 0) {
    RegisterWrite write;
    write.address = 0x020;
    write.value = static_cast<uint32_t>(options.threshold);
    scene.writes.insert(scene.writes.begin(), write);
  }
  int reject = options.sweep ? 0 : options.reject;
  run.reject = kDefaultLkReject;
  if (reject >= 0) {
    RegisterWrite write;
    write.address = 0x038;
    write.value = static_cast<uint32_t>(reject);
    scene.writes.insert(scene.writes.begin(), write);
    run.reject = reject;
  }
  for (const RegisterWrite& write : scene.writes)
    if (write.address == 0x038 && write.frame > 0) run.reject = -1;
  run.frames = scene.frames;
  if (options.frame_limit > 0 && options.frame_limit < run.frames) run.frames = options.frame_limit;

  SystemModel model(scene);
  model.set_bias_free(options.bias_free);
  model.set_predictor(run.predictor);
  Collector collector;
  collector.scene = run.name;
  collector.bias_free = options.bias_free;
  collector.out = &run.items;
  FloatPyramid previous[kCameras], current[kCameras];
  LayerMap previous_map[kCameras], current_map[kCameras];
  for (int n = 0; n < run.frames; ++n) {
    Frame images[kCameras];
    const Frame* pointers[kCameras];
    for (int c = 0; c < kCameras; ++c) {
      char name[64];
      std::snprintf(name, sizeof name, "/cam%d_%04d.raw", c, n);
      images[c] = make_frame(kWidth, kHeight);
      if (!read_frame(run.dir + name, images[c], error)) return false;
      pointers[c] = &images[c];
      current[c] = build_float_pyramid(images[c]);
      if (!scene.camera[c].objects.empty()) {
        std::snprintf(name, sizeof name, "/layer%d_%04d.raw", c, n);
        if (!read_layer_map(run.dir + name, current_map[c], error)) return false;
      }
    }
    std::vector<Packet> packets;
    size_t first = run.items.size();
    if (!model.trigger(n, pointers, &collector, packets, error)) return false;
    for (size_t k = first; k < run.items.size(); ++k) {
      Evaluated& item = run.items[k];
      FloatConfig config;
      item.reference = lk_float_track(previous[item.camera], current[item.camera], item.prev_x, item.prev_y,
                                      item.pred_x, item.pred_y, config);
      item.error = std::hypot(item.fixed_x - item.reference.x, item.fixed_y - item.reference.y);
      const CameraScene& camera = scene.camera[item.camera];
      item.step_frame = camera.gain_frame >= 0 && n == camera.gain_frame;
      item.after_step = camera.gain_frame >= 0 && n == camera.gain_frame + 1;
      bool layered = !camera.objects.empty();
      int layer = layered ? visible_layer(previous_map[item.camera], item.prev_x, item.prev_y) : 0;
      const LayerMotions& motions = layered ? layers : background;
      auto from = motions.find({item.camera, n - 1, layer});
      auto to = motions.find({item.camera, n, layer});
      if (from == motions.end() || to == motions.end()) continue;
      TrueMotion truth = true_motion(from->second, to->second, layer, item.prev_x, item.prev_y);
      item.has_truth = true;
      item.layer = layer;
      item.true_x = truth.x;
      item.true_y = truth.y;
      if (layered)
        item.disturbed = window_disturbed(previous_map[item.camera], current_map[item.camera], layer, item.prev_x,
                                          item.prev_y, truth.x, truth.y);
      item.verdict = rejection_verdict(item.fixed_x, item.fixed_y, item.reference.x, item.reference.y, truth.x,
                                       truth.y);
    }
    for (int c = 0; c < kCameras; ++c) {
      previous[c] = std::move(current[c]);
      previous_map[c].swap(current_map[c]);
    }
  }
  return true;
}

// ----------------------------------------------------------------------------
// Reports
// ----------------------------------------------------------------------------

struct RejectionCount {
  long counted = 0, good = 0, good_rejected = 0, bad = 0, bad_rejected = 0, disturbed = 0, object_good = 0;

  void add(const Evaluated& item, bool rejected) {
    ++counted;
    disturbed += item.disturbed;
    if (item.verdict == kGood) {
      ++good;
      good_rejected += rejected;
      object_good += item.layer > 0;
    } else if (item.verdict == kBad) {
      ++bad;
      bad_rejected += rejected;
    }
  }
};

// Counted for rejection: outcome before the test converged or cap reached
bool counted(const Evaluated& item) { return refined(item.status) && item.has_truth; }

void print_record(const Evaluated& m) {
  double fixed_true = m.has_truth ? std::hypot(m.fixed_x - m.true_x, m.fixed_y - m.true_y) : -1;
  double float_true = m.has_truth ? std::hypot(m.reference.x - m.true_x, m.reference.y - m.true_y) : -1;
  std::printf("%-16s %3d %5u %4d %3d %-12s %9.3f %9.3f %9.3f %9.3f %8.3f %8.3f %8.3f %5d %8.2f %8.2f\n",
              m.scene.c_str(), m.camera, m.frame, m.cell, m.age, status_name(m.status), m.fixed_x, m.fixed_y,
              m.reference.x, m.reference.y, m.error, fixed_true, float_true, m.layer, m.ratio(),
              m.reference.rejection_ratio());
}

void print_record_heading() {
  std::printf("%-16s %3s %5s %4s %3s %-12s %9s %9s %9s %9s %8s %8s %8s %5s %8s %8s\n", "scene", "cam", "frame",
              "cell", "age", "fixed", "fixed_x", "fixed_y", "float_x", "float_y", "error", "fix-true", "flt-true",
              "layer", "ratio", "flt-rat");
}

bool write_records(const std::string& path, const std::vector<SceneRun>& runs) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) return false;
  std::fprintf(file,
               "# scene kind camera frame cell age status fixed_x fixed_y float_x float_y float_converged true_x "
               "true_y layer disturbed step verdict residual_sum texture_sum float_residual_sum float_texture_sum "
               "prev_x prev_y pred_x pred_y bias_free_sum\n");
  for (const SceneRun& run : runs) {
    for (const Evaluated& m : run.items) {
      if (!engine_outcome(m.status)) continue;
      std::fprintf(file,
                   "%s %s %d %u %d %d %d %.5f %.5f %.5f %.5f %d %.5f %.5f %d %d %d %s %lld %lld %.3f %.3f %.4f %.4f "
                   "%.4f %.4f %lld\n",
                   m.scene.c_str(), kind_name(run.kind), m.camera, m.frame, m.cell, m.age, m.status, m.fixed_x,
                   m.fixed_y, m.reference.x, m.reference.y, m.reference.converged ? 1 : 0, m.true_x, m.true_y,
                   m.layer, m.disturbed ? 1 : 0, m.step_frame ? 1 : (m.after_step ? 2 : 0),
                   verdict_name(m.verdict), static_cast<long long>(m.residual_sum),
                   static_cast<long long>(m.texture_sum), m.reference.residual_sum, m.reference.texture_sum, m.prev_x,
                   m.prev_y, m.pred_x, m.pred_y, static_cast<long long>(m.bias_free_sum));
    }
  }
  return std::fclose(file) == 0;
}

// Records that a scene's rejection bar is judged on
bool judged(const SceneRun& run, const Evaluated& item) {
  return counted(item) && (run.kind != kExposureScene || item.step_frame);
}

// ----------------------------------------------------------------------------
// Comparison of prediction candidates
// ----------------------------------------------------------------------------

struct Count {
  long part = 0, whole = 0;
  void add(bool hit) {
    ++whole;
    part += hit;
  }
  double value() const { return share(part, whole); }
};

// Age-0 track, a new detection in its first refinement, that ends converged
// or at the cap within 0.5 px of the truth
bool fresh_hit(const Evaluated& item) {
  return (item.status == kConverged || item.status == kCapReached) && item.has_truth &&
         std::hypot(item.fixed_x - item.true_x, item.fixed_y - item.true_y) <= kGoodToTruth;
}

struct RunFigures {
  Count within[kCameras];
  Count fresh[kCameras];
  std::map<uint32_t, Count> fresh_by_frame[kCameras];
  Count good_rejected;
  Count bad_rejected;
};

RunFigures run_figures(const SceneRun& run) {
  RunFigures f;
  for (const Evaluated& item : run.items) {
    if (engine_outcome(item.status) && item.reference.converged)
      f.within[item.camera].add(refined(item.status) && item.error <= kGoodToFloat);
    if (item.age == 0) {
      f.fresh[item.camera].add(fresh_hit(item));
      f.fresh_by_frame[item.camera][item.frame].add(fresh_hit(item));
    }
    if (!judged(run, item)) continue;
    if (item.verdict == kGood) f.good_rejected.add(item.status == kRejected);
    if (item.verdict == kBad) f.bad_rejected.add(item.status == kRejected);
  }
  return f;
}

// First frame after the rejoin from which the lost camera's age-0 share is
// at least the lowest share of the other cameras, in that frame and in the
// two after it; -1 when it never is
int recovery_frame(const SceneRun& run, const RunFigures& f) {
  auto level = [&](uint32_t frame, bool& known) {
    double lowest = 2.0;
    known = true;
    for (int c = 0; c < kCameras; ++c) {
      if (c == run.lost_camera) continue;
      auto it = f.fresh_by_frame[c].find(frame);
      if (it == f.fresh_by_frame[c].end() || !it->second.whole) {
        known = false;
        continue;
      }
      lowest = std::min(lowest, it->second.value());
    }
    return lowest;
  };
  for (int frame = run.rejoin_frame + 1; frame + 2 < run.frames; ++frame) {
    bool held = true;
    for (int k = 0; k < 3 && held; ++k) {
      bool known = false;
      double lowest = level(static_cast<uint32_t>(frame + k), known);
      auto it = f.fresh_by_frame[run.lost_camera].find(static_cast<uint32_t>(frame + k));
      double own = it == f.fresh_by_frame[run.lost_camera].end() ? 0.0 : it->second.value();
      held = known && own >= lowest;
    }
    if (held) return frame;
  }
  return -1;
}

std::string percent(const Count& c) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f%%", 100 * c.value());
  return text;
}

int compare_report(const std::vector<SceneRun>& runs, const Options& options) {
  std::vector<std::string> scenes;
  std::map<std::pair<std::string, int>, const SceneRun*> by_key;
  std::map<const SceneRun*, RunFigures> figures;
  for (const SceneRun& run : runs) {
    if (std::find(scenes.begin(), scenes.end(), run.name) == scenes.end()) scenes.push_back(run.name);
    by_key[{run.name, static_cast<int>(run.predictor)}] = &run;
    figures[&run] = run_figures(run);
  }
  const std::vector<Predictor>& candidates = options.compare;
  auto find = [&](const std::string& scene, Predictor p) { return by_key.at({scene, static_cast<int>(p)}); };

  std::string out;
  auto line = [&out](const char* format, auto... values) {
    char text[512];
    std::snprintf(text, sizeof text, format, values...);
    out += text;
  };
  auto heading = [&](const char* first, const char* second) {
    line("  %-14s %-10s", first, second);
    for (Predictor p : candidates) line(" %22s", predictor_name(p));
    line("\n");
  };
  auto cell = [&](const Count& c) { line(" %9s %12s", percent(c).c_str(), (std::to_string(c.part) + "/" + std::to_string(c.whole)).c_str()); };

  line("Prediction candidates against the bars\n");
  line("Generated by make -C model prediction (pv_accuracy --compare); not edited by hand.\n");
  line("Model source hash %s, LK_REJECT %d, every frame of every scene.\n", PV_SOURCE_HASH, kDefaultLkReject);
  line("Candidates: mean is the built rule (PREDICTOR 1), off is release 1.1, rows and band are\n"
       "measured only.\n\n");

  line("1. Float-converged tracks within 0.1 px of the floating-point tracker (bar 95%% per camera)\n\n");
  heading("scene", "camera");
  for (const std::string& scene : scenes) {
    if (find(scene, candidates[0])->kind != kAccuracyScene) continue;
    for (int c = 0; c < kCameras; ++c) {
      line("  %-14s %-10d", scene.c_str(), c);
      for (Predictor p : candidates) cell(figures[find(scene, p)].within[c]);
      line("\n");
    }
  }

  line("\n2. Age-0 tracks ending converged or at the cap within 0.5 px of the truth\n\n");
  heading("scene", "camera");
  for (const std::string& scene : scenes) {
    for (int c = 0; c < kCameras; ++c) {
      line("  %-14s %-10d", scene.c_str(), c);
      for (Predictor p : candidates) cell(figures[find(scene, p)].fresh[c]);
      line("\n");
    }
  }

  line("\n3. Rejection at LK_REJECT %d (good records of the accuracy scenes and of the step frame\n"
       "   rejected, bar at most 1%%; bad records of the occlusion scene rejected, reported)\n\n",
       kDefaultLkReject);
  heading("scene", "figure");
  for (const std::string& scene : scenes) {
    SceneKind kind = find(scene, candidates[0])->kind;
    line("  %-14s %-10s", scene.c_str(), kind == kOcclusionScene ? "bad-rej" : (kind == kExposureScene ? "step-good" : "good-rej"));
    for (Predictor p : candidates) {
      const RunFigures& f = figures[find(scene, p)];
      cell(kind == kOcclusionScene ? f.bad_rejected : f.good_rejected);
    }
    line("\n");
  }

  line("\n4. Overall accuracy, float-converged tracks within 0.1 px (bar 95%%)\n\n");
  heading("scenes", "");
  std::map<int, Count> overall, three;
  for (Predictor p : candidates) {
    for (const std::string& scene : scenes) {
      const SceneRun* run = find(scene, p);
      if (run->kind != kAccuracyScene) continue;
      for (int c = 0; c < kCameras; ++c) {
        const Count& w = figures[run].within[c];
        overall[static_cast<int>(p)].part += w.part;
        overall[static_cast<int>(p)].whole += w.whole;
        if (run->lost_camera >= 0) continue;
        three[static_cast<int>(p)].part += w.part;
        three[static_cast<int>(p)].whole += w.whole;
      }
    }
  }
  line("  %-14s %-10s", "accuracy", "all");
  for (Predictor p : candidates) cell(overall[static_cast<int>(p)]);
  line("\n  %-14s %-10s", "without loss", "all");
  for (Predictor p : candidates) cell(three[static_cast<int>(p)]);
  line("\n");

  for (const std::string& scene : scenes) {
    const SceneRun* first = find(scene, candidates[0]);
    if (first->lost_camera < 0 || first->kind != kAccuracyScene) continue;
    line("\n5. Recovery of camera %d of %s after its rejoin in frame %d\n\n", first->lost_camera, scene.c_str(),
         first->rejoin_frame);
    line("   Age-0 share per frame and camera; the camera has recovered at the first frame after the\n"
         "   rejoin from which its share is at least the lowest of the other cameras in that frame\n"
         "   and the two after it.\n\n");
    for (Predictor p : candidates) {
      const SceneRun* run = find(scene, p);
      const RunFigures& f = figures[run];
      int frame = recovery_frame(*run, f);
      line("  %-5s frame", predictor_name(p));
      for (int c = 0; c < kCameras; ++c) line("  %11s %d", "camera", c);
      line("\n");
      for (int n = run->rejoin_frame - 4; n <= run->rejoin_frame + 16 && n < run->frames; ++n) {
        line("  %-5s %5d", "", n);
        for (int c = 0; c < kCameras; ++c) {
          auto it = f.fresh_by_frame[c].find(static_cast<uint32_t>(n));
          if (it == f.fresh_by_frame[c].end()) {
            line("  %13s", "-");
          } else {
            line("  %6.1f%% %5ld", 100 * it->second.value(), it->second.whole);
          }
        }
        line("\n");
      }
      if (frame < 0)
        line("  %-5s not recovered\n\n", predictor_name(p));
      else
        line("  %-5s recovered at frame %d, %d frames after the rejoin\n\n", predictor_name(p), frame,
             frame - run->rejoin_frame);
    }
  }

  // Bars of the built candidate
  bool failed = false;
  line("\n6. Bars of the built candidate (mean)\n\n");
  auto judge = [&](const std::string& name, bool met, const std::string& figure) {
    line("  %-44s %-26s %s\n", name.c_str(), figure.c_str(), met ? "met" : "MISSED");
    failed = failed || !met;
  };
  bool have_mean = std::find(candidates.begin(), candidates.end(), Predictor::kMean) != candidates.end();
  int kinds[3] = {0, 0, 0};
  if (!have_mean) {
    line("  mean not among the candidates\n");
    failed = true;
  }
  for (const std::string& scene : scenes) {
    if (!have_mean) break;
    const SceneRun* run = find(scene, Predictor::kMean);
    const RunFigures& f = figures[run];
    ++kinds[run->kind];
    if (run->kind == kAccuracyScene) {
      for (int c = 0; c < kCameras; ++c)
        judge(scene + " camera " + std::to_string(c) + " within 0.1 px",
              f.within[c].whole > 0 && f.within[c].value() >= options.bar, percent(f.within[c]));
    }
    if (run->kind != kOcclusionScene)
      judge(scene + (run->kind == kExposureScene ? " step frame" : "") + " good rejected",
            f.good_rejected.whole > 0 && f.good_rejected.value() <= options.good_bar, percent(f.good_rejected));
    else
      line("  %-44s %-26s %s\n", (scene + " bad rejected").c_str(), percent(f.bad_rejected).c_str(), "reported");
  }
  if (have_mean)
    judge("overall accuracy", overall[static_cast<int>(Predictor::kMean)].value() >= options.bar,
          percent(overall[static_cast<int>(Predictor::kMean)]));
  for (int kind = 0; kind < 3; ++kind) {
    if (kinds[kind] || !have_mean) continue;
    line("  no %s scene given\n", kind_name(static_cast<SceneKind>(kind)));
    failed = true;
  }

  std::fputs(out.c_str(), stdout);
  if (!options.table.empty()) {
    FILE* file = std::fopen(options.table.c_str(), "w");
    if (!file || std::fputs(out.c_str(), file) < 0 || std::fclose(file) != 0) {
      std::fprintf(stderr, "pv_accuracy: cannot write %s\n", options.table.c_str());
      return 1;
    }
  }
  std::printf(failed ? "FAIL: the built candidate misses a bar\n" : "PASS\n");
  return failed ? 1 : 0;
}

void usage() {
  std::fprintf(stderr,
               "usage: pv_accuracy FRAMEDIR... [--frames N] [--threshold V] [--reject V] [--bar FRACTION]\n"
               "                   [--rejection] [--bad-bar FRACTION] [--good-bar FRACTION] [--sweep]\n"
               "                   [--records FILE] [--bias-free] [--predictor mean|off|rows|band] [-j THREADS]\n"
               "                   [--compare CANDIDATE,... [--table FILE]]\n");
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::vector<SceneRun> runs;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    bool more = i + 1 < argc;
    if (arg == "--frames" && more) {
      options.frame_limit = std::atoi(argv[++i]);
    } else if (arg == "--threshold" && more) {
      options.threshold = std::strtoll(argv[++i], nullptr, 0);
    } else if (arg == "--reject" && more) {
      options.reject = std::atoi(argv[++i]);
      if (options.reject < 0 || options.reject > 255) {
        std::fprintf(stderr, "pv_accuracy: --reject takes 0 to 255\n");
        return 2;
      }
    } else if (arg == "--bar" && more) {
      options.bar = std::atof(argv[++i]);
    } else if (arg == "--bad-bar" && more) {
      options.bad_bar = std::atof(argv[++i]);
    } else if (arg == "--good-bar" && more) {
      options.good_bar = std::atof(argv[++i]);
    } else if (arg == "--records" && more) {
      options.records = argv[++i];
    } else if (arg == "-j" && more) {
      options.threads = std::max(1, std::atoi(argv[++i]));
    } else if (arg == "--rejection") {
      options.rejection = true;
    } else if (arg == "--sweep") {
      options.sweep = true;
    } else if (arg == "--bias-free") {
      options.bias_free = true;
    } else if (arg == "--compare" && more) {
      std::string list = argv[++i];
      size_t at = 0;
      while (at <= list.size()) {
        size_t comma = list.find(',', at);
        std::string name = list.substr(at, comma == std::string::npos ? std::string::npos : comma - at);
        Predictor predictor = Predictor::kMean;
        if (!predictor_from_name(name.c_str(), predictor)) {
          std::fprintf(stderr, "pv_accuracy: unknown predictor '%s'\n", name.c_str());
          return 2;
        }
        options.compare.push_back(predictor);
        if (comma == std::string::npos) break;
        at = comma + 1;
      }
    } else if (arg == "--table" && more) {
      options.table = argv[++i];
    } else if (arg == "--predictor" && more) {
      if (!predictor_from_name(argv[++i], options.predictor)) {
        std::fprintf(stderr, "pv_accuracy: --predictor takes mean, off, rows or band\n");
        return 2;
      }
    } else if (arg == "-h" || arg == "--help") {
      usage();
      return 0;
    } else if (arg[0] == '-') {
      usage();
      return 2;
    } else {
      SceneRun run;
      run.dir = arg;
      run.name = base_name(arg);
      runs.push_back(run);
    }
  }
  if (runs.empty()) {
    usage();
    return 2;
  }
  if (options.sweep && options.reject > 0) {
    std::fprintf(stderr, "pv_accuracy: --sweep runs at LK_REJECT 0\n");
    return 2;
  }

  std::printf("pv_accuracy %s\n", PV_SOURCE_HASH);
  if (!options.compare.empty()) {
    std::vector<SceneRun> scenes;
    scenes.swap(runs);
    for (Predictor predictor : options.compare) {
      for (SceneRun run : scenes) {
        run.predictor = predictor;
        runs.push_back(run);
      }
    }
  } else {
    for (SceneRun& run : runs) run.predictor = options.predictor;
  }
  std::atomic<size_t> next_run{0};
  std::vector<std::thread> workers;
  for (int t = 0; t < options.threads; ++t) {
    workers.emplace_back([&runs, &options, &next_run]() {
      for (size_t k = next_run++; k < runs.size(); k = next_run++) run_scene(runs[k], options);
    });
  }
  for (std::thread& worker : workers) worker.join();
  for (const SceneRun& run : runs) {
    if (!run.error.empty()) {
      std::fprintf(stderr, "pv_accuracy: %s\n", run.error.c_str());
      return 1;
    }
  }
  if (!options.compare.empty()) {
    if (options.reject >= 0 || options.sweep) {
      std::fprintf(stderr, "pv_accuracy: --compare runs at the LK_REJECT reset value\n");
      return 2;
    }
    return compare_report(runs, options);
  }
  if (!options.records.empty() && !write_records(options.records, runs)) {
    std::fprintf(stderr, "pv_accuracy: cannot write %s\n", options.records.c_str());
    return 1;
  }

  std::printf("\nScenes (rejection residual %s, predictor %s)\n", options.bias_free ? "bias-free, a model option" : "as built",
              predictor_name(options.predictor));
  std::printf("  %-16s %-10s %6s %10s\n", "scene", "kind", "frames", "LK_REJECT");
  for (const SceneRun& run : runs) {
    std::string reject = run.reject < 0 ? std::string("written") : std::to_string(run.reject);
    std::printf("  %-16s %-10s %6d %10s\n", run.name.c_str(), kind_name(run.kind), run.frames, reject.c_str());
  }

  // Accuracy bar, on the accuracy scenes when rejection is judged
  auto accuracy_scene = [&](const SceneRun& run) { return !options.rejection || run.kind == kAccuracyScene; };
  long evaluated = 0, converged = 0, within = 0;
  std::map<int, long> by_status;
  std::vector<const Evaluated*> misses;
  std::vector<double> fixed_truth, float_truth, fixed_float;
  for (const SceneRun& run : runs) {
    if (!accuracy_scene(run)) continue;
    for (const Evaluated& item : run.items) {
      if (!engine_outcome(item.status)) continue;
      ++evaluated;
      ++by_status[item.status];
      if (!item.reference.converged) continue;
      ++converged;
      if (refined(item.status) && item.error <= kGoodToFloat) {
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
  }

  std::printf("\nMisses (float converged, fixed not within %.2f px)\n", kGoodToFloat);
  print_record_heading();
  for (const Evaluated* m : misses) print_record(*m);

  std::printf("\nFixed-point statuses of evaluated tracks\n");
  for (const auto& entry : by_status) std::printf("  %-14s %ld\n", status_name(entry.first), entry.second);
  std::printf("\nError against true motion, px (tracks converged, at cap or rejected, and float converged)\n");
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
  std::printf("  %-16s %3s %9s %9s %9s %8s\n", "scene", "cam", "evaluated", "float-ok", "within", "fraction");
  for (const SceneRun& run : runs) {
    std::array<long, 3> g[kCameras] = {};
    for (const Evaluated& item : run.items) {
      if (!engine_outcome(item.status)) continue;
      ++g[item.camera][0];
      if (!item.reference.converged) continue;
      ++g[item.camera][1];
      if (refined(item.status) && item.error <= kGoodToFloat) ++g[item.camera][2];
    }
    for (int c = 0; c < kCameras; ++c)
      std::printf("  %-16s %3d %9ld %9ld %9ld %8.4f\n", run.name.c_str(), c, g[c][0], g[c][1], g[c][2],
                  share(g[c][2], g[c][1]));
  }

  // Rejection by scene and camera
  std::printf("\nRejection per scene and camera (records converged, at cap or rejected)\n");
  std::printf("  %-16s %3s %8s %8s %8s %8s %8s %8s %8s %9s %9s\n", "scene", "cam", "counted", "disturb", "good",
              "good-rej", "bad", "bad-rej", "obj-good", "good-rej%", "bad-rej%");
  std::vector<RejectionCount> scene_counts(runs.size()), step_counts(runs.size()), return_counts(runs.size());
  for (size_t s = 0; s < runs.size(); ++s) {
    RejectionCount cameras[kCameras];
    for (const Evaluated& item : runs[s].items) {
      if (!counted(item)) continue;
      bool rejected = item.status == kRejected;
      cameras[item.camera].add(item, rejected);
      scene_counts[s].add(item, rejected);
      if (item.step_frame) step_counts[s].add(item, rejected);
      if (item.after_step) return_counts[s].add(item, rejected);
    }
    auto line = [&](const std::string& camera, const RejectionCount& r) {
      std::printf("  %-16s %3s %8ld %8ld %8ld %8ld %8ld %8ld %8ld %8.3f%% %8.3f%%\n", runs[s].name.c_str(),
                  camera.c_str(), r.counted, r.disturbed, r.good, r.good_rejected, r.bad, r.bad_rejected,
                  r.object_good, 100 * share(r.good_rejected, r.good), 100 * share(r.bad_rejected, r.bad));
    };
    for (int c = 0; c < kCameras; ++c) line(std::to_string(c), cameras[c]);
    line("all", scene_counts[s]);
    if (runs[s].kind == kExposureScene) {
      line("stp", step_counts[s]);
      line("ret", return_counts[s]);
    }
  }

  std::printf("\nRejection misses (bad records kept, good records rejected)\n");
  std::printf("%-4s ", "kind");
  print_record_heading();
  long rejection_misses = 0;
  for (const SceneRun& run : runs) {
    for (const Evaluated& item : run.items) {
      if (!counted(item)) continue;
      bool rejected = item.status == kRejected;
      bool miss = (item.verdict == kBad && !rejected) || (item.verdict == kGood && rejected);
      if (!miss) continue;
      ++rejection_misses;
      std::printf("%-4s ", item.verdict == kBad ? "kept" : "lost");
      print_record(item);
    }
  }

  // Table over LK_REJECT from the ratio of every record of the run at 0
  if (options.sweep) {
    std::printf("\nRejected shares over LK_REJECT, from the per-record ratio of the run at LK_REJECT 0\n");
    std::printf("  %9s", "LK_REJECT");
    for (const SceneRun& run : runs) {
      std::string heading = run.name + (run.kind == kOcclusionScene ? " bad" : " good");
      std::printf(" %16s", heading.c_str());
    }
    std::printf(" %5s\n", "bars");
    for (int reject = 0; reject <= 255; ++reject) {
      std::printf("  %9d", reject);
      bool met = true;
      for (const SceneRun& run : runs) {
        long whole = 0, part = 0;
        for (const Evaluated& item : run.items) {
          if (!judged(run, item)) continue;
          bool wanted = run.kind == kOcclusionScene ? item.verdict == kBad : item.verdict == kGood;
          if (!wanted) continue;
          ++whole;
          part += rejection_test(options.bias_free ? item.bias_free_sum : item.residual_sum, item.texture_sum, reject);
        }
        double value = share(part, whole);
        met = met && whole > 0 && (run.kind == kOcclusionScene ? value >= options.bad_bar : value <= options.good_bar);
        std::printf(" %15.3f%%", 100 * value);
      }
      std::printf(" %5s\n", met ? "met" : "-");
    }
  }

  double fraction = share(within, converged);
  std::printf("\nSummary\n");
  std::printf("  scenes                 %zu\n", runs.size());
  std::printf("  tracks evaluated       %ld\n", evaluated);
  std::printf("  float converged        %ld\n", converged);
  std::printf("  within %.2f px         %ld\n", kGoodToFloat, within);
  std::printf("  fraction               %.4f (bar %.2f)\n", fraction, options.bar);
  std::printf("  misses                 %zu\n", misses.size());
  std::printf("  rejection misses       %ld\n", rejection_misses);

  if (options.sweep) {
    std::printf("bars not judged in a sweep\n");
    return 0;
  }
  bool failed = false;
  if (converged == 0) {
    std::printf("FAIL: no float-converged tracks to evaluate\n");
    failed = true;
  } else if (fraction < options.bar) {
    std::printf("FAIL: fraction below the bar\n");
    failed = true;
  }
  if (options.rejection) {
    long bad = 0, bad_rejected = 0;
    int kinds[3] = {0, 0, 0};
    for (size_t s = 0; s < runs.size(); ++s) {
      ++kinds[runs[s].kind];
      if (runs[s].kind == kOcclusionScene) {
        bad += scene_counts[s].bad;
        bad_rejected += scene_counts[s].bad_rejected;
        continue;
      }
      const RejectionCount& r = runs[s].kind == kExposureScene ? step_counts[s] : scene_counts[s];
      double value = share(r.good_rejected, r.good);
      std::printf("  good rejected %-16s %ld of %ld, %.3f%% (bar at most %.2f%%)\n", runs[s].name.c_str(),
                  r.good_rejected, r.good, 100 * value, 100 * options.good_bar);
      if (r.good == 0) {
        std::printf("FAIL: no good records in %s\n", runs[s].name.c_str());
        failed = true;
      } else if (value > options.good_bar) {
        std::printf("FAIL: good records of %s rejected above the bar\n", runs[s].name.c_str());
        failed = true;
      }
    }
    double value = share(bad_rejected, bad);
    std::printf("  bad rejected, occlusion  %ld of %ld, %.3f%% (bar at least %.2f%%)\n", bad_rejected, bad,
                100 * value, 100 * options.bad_bar);
    for (int kind = 0; kind < 3; ++kind) {
      if (kinds[kind]) continue;
      std::printf("FAIL: no %s scene given\n", kind_name(static_cast<SceneKind>(kind)));
      failed = true;
    }
    if (kinds[kOcclusionScene] && (bad == 0 || value < options.bad_bar)) {
      std::printf("FAIL: bad records of the occlusion scenes rejected below the bar\n");
      failed = true;
    }
  }
  if (failed) return 1;
  std::printf("PASS\n");
  return 0;
}
