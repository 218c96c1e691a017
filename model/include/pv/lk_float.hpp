// ============================================================================
// lk_float.hpp
// Double-precision pyramidal Lucas-Kanade reference
// ============================================================================
#pragma once

#include <vector>

#include "pv/image.hpp"

namespace pv {

struct FloatPlane {
  int width = 0;
  int height = 0;
  std::vector<double> pixels;

  double at(int x, int y) const { return pixels[static_cast<size_t>(y) * width + x]; }
};

struct FloatPyramid {
  FloatPlane level[kLevels];
};

struct FloatConfig {
  int cap = 30;
  double epsilon = 0.01;
  double min_trace = 64.0;
};

struct FloatResult {
  bool converged = false;
  bool singular = false;
  double x = 0, y = 0;
  int iterations[kLevels] = {0, 0, 0};

  // Level-0 rejection sums in 8-bit units, A from undivided central
  // differences as in the fixed-point engine, so 64 R / A reads on the
  // LK_REJECT scale
  double residual_sum = 0;
  double texture_sum = 0;
  double rejection_ratio() const { return texture_sum > 0 ? 64.0 * residual_sum / texture_sum : 0.0; }
};

FloatPyramid build_float_pyramid(const Frame& frame);
double float_sample(const FloatPlane& plane, double x, double y);

// Positions in level-0 pixels
FloatResult lk_float_track(const FloatPyramid& previous, const FloatPyramid& current, double prev_x,
                           double prev_y, double pred_x, double pred_y, const FloatConfig& config);

}  // namespace pv
