// ============================================================================
// evaluation.cpp
// Layer truth and rejection verdicts of tracks
// ============================================================================
#include "pv/evaluation.hpp"

#include <cmath>
#include <cstdio>

namespace pv {

bool read_layer_map(const std::string& path, LayerMap& map, std::string& error) {
  FILE* file = std::fopen(path.c_str(), "rb");
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  map.assign(static_cast<size_t>(kWidth) * kHeight, 0);
  size_t got = std::fread(map.data(), 1, map.size(), file);
  int extra = std::fgetc(file);
  std::fclose(file);
  if (got != map.size() || extra != EOF) {
    error = path + ": size is not " + std::to_string(map.size()) + " bytes";
    return false;
  }
  return true;
}

int visible_layer(const LayerMap& map, double x, double y) {
  int ix = clamp_int(std::llround(x), 0, kWidth - 1);
  int iy = clamp_int(std::llround(y), 0, kHeight - 1);
  return map[static_cast<size_t>(iy) * kWidth + ix];
}

TrueMotion true_motion(const Affine& before, const Affine& after, int layer, double x, double y) {
  TrueMotion motion;
  motion.layer = layer;
  map_point(before, after, x, y, motion.x, motion.y);
  return motion;
}

bool window_disturbed(const LayerMap& before, const LayerMap& after, int layer, double x, double y, double true_x,
                      double true_y) {
  long long px = std::llround(x), py = std::llround(y);
  long long tx = std::llround(true_x), ty = std::llround(true_y);
  auto foreign = [&](const LayerMap& map, long long wx, long long wy) {
    return wx >= 0 && wx < kWidth && wy >= 0 && wy < kHeight && map[static_cast<size_t>(wy) * kWidth + wx] != layer;
  };
  for (int i = -7; i <= 7; ++i)
    for (int j = -7; j <= 7; ++j)
      if (foreign(before, px + j, py + i) || foreign(after, tx + j, ty + i)) return true;
  return false;
}

Verdict rejection_verdict(double fixed_x, double fixed_y, double float_x, double float_y, double true_x,
                          double true_y) {
  double to_truth = std::hypot(fixed_x - true_x, fixed_y - true_y);
  if (to_truth > kBadDistance) return kBad;
  if (std::hypot(fixed_x - float_x, fixed_y - float_y) <= kGoodToFloat && to_truth <= kGoodToTruth) return kGood;
  return kUnjudged;
}

const char* verdict_name(Verdict verdict) {
  return verdict == kGood ? "good" : (verdict == kBad ? "bad" : "neither");
}

}  // namespace pv
