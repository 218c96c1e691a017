// ============================================================================
// evaluation.hpp
// Layer truth and rejection verdicts of tracks
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "pv/scene.hpp"

namespace pv {

// Visible layer of every pixel centre of one frame, row by row
using LayerMap = std::vector<uint8_t>;

bool read_layer_map(const std::string& path, LayerMap& map, std::string& error);
int visible_layer(const LayerMap& map, double x, double y);

// True position in frame N of a point seen at (x, y) in frame N - 1, moved
// with the layer visible there
struct TrueMotion {
  int layer = 0;
  double x = 0, y = 0;
};
TrueMotion true_motion(const Affine& before, const Affine& after, int layer, double x, double y);

// True when the 15x15 window, moved with the record's own layer, shows any
// other layer in either frame
bool window_disturbed(const LayerMap& before, const LayerMap& after, int layer, double x, double y, double true_x,
                      double true_y);

constexpr double kBadDistance = 1.0;
constexpr double kGoodToFloat = 0.1;
constexpr double kGoodToTruth = 0.5;

enum Verdict { kUnjudged = 0, kGood = 1, kBad = 2 };
Verdict rejection_verdict(double fixed_x, double fixed_y, double float_x, double float_y, double true_x,
                          double true_y);
const char* verdict_name(Verdict verdict);

}  // namespace pv
