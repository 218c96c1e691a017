// ============================================================================
// lk_fixed.hpp
// Bit-exact pyramidal Lucas-Kanade tracker
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "pv/image.hpp"
#include "pv/status.hpp"

namespace pv {

constexpr int kTemplateSize = 17;
constexpr int kTemplateRows = 18;
constexpr int kTemplateWords = 6;
constexpr int kSearchSize = 25;
constexpr int kSearchWords = 7;

int32_t wrap20(int64_t value);
int sat_bits(int64_t value, int bits);
int bilinear_sample(const Plane& plane, int64_t x, int64_t y);
int normal_shift(int64_t sxx, int64_t syy);
int64_t round_shift(int64_t value, int shift);

struct LkConfig {
  int cap = 10;
  int epsilon = 3;
  uint32_t min_trace = 256;
  int reject = kDefaultLkReject;
  bool bias_free = false;
};

struct LkIterationTrace {
  int32_t qx = 0, qy = 0;
  int64_t bx = 0, by = 0;
  int bxs = 0, bys = 0;
  int64_t nx = 0, ny = 0;
  int eta_x = 0, eta_y = 0;
  int64_t abs_sum = 0;
  int64_t sum = 0;
  int64_t centred_sum = 0;
};

struct LkLevelTrace {
  bool reached = false;
  int32_t start_x = 0, start_y = 0;
  int tx = 0, ty = 0, sx = 0, sy = 0;
  int template_error = 0;
  int search_error = 0;
  int64_t sxx = 0, syy = 0, sxy = 0;
  int sh = 0;
  int64_t a = 0, c = 0, e = 0, det = 0;
  int q = 0;
  int64_t recip = 0;
  bool singular = false;
  bool search_read = false;
  bool out_of_patch = false;
  bool converged = false;
  std::vector<LkIterationTrace> iterations;
  int templ[kTemplateSize][kTemplateSize] = {};
};

// Rejection sums of level 0: R before the residual field's shift, A over
// the template gradients. Both stay 0 when level 0 is never reached. The
// bias-free sum takes abs(d - m), m the rounded mean of d in the iteration
// before (the last level-1 iteration for the first level-0 one); it is a
// model option that the engine does not build.
struct LkTrace {
  LkLevelTrace level[kLevels];
  int64_t residual_sum = 0;
  int64_t texture_sum = 0;
  int64_t bias_free_sum = 0;
};

struct LkResult {
  int status = kConverged;
  int32_t x = 0, y = 0;
  int residual = 0;
  int iterations = 0;
};

// Rounded mean of d over the 225 window positions, halves away from zero
int64_t window_mean(int64_t sum);

// 64 R > LK_REJECT x A, never with LK_REJECT 0
bool rejection_test(int64_t residual_sum, int64_t texture_sum, int reject);

// Previous pyramid supplies the templates, current pyramid the search
// patches. Rows beyond a pyramid's committed count fail their reads.
LkResult lk_fixed_track(const Pyramid& previous, const Pyramid& current, int32_t prev_x,
                        int32_t prev_y, int32_t pred_x, int32_t pred_y, const LkConfig& config,
                        LkTrace* trace);

}  // namespace pv
