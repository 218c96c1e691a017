// ============================================================================
// status.hpp
// Track statuses and tracking configuration
// ============================================================================
#pragma once

#include <cstdint>

namespace pv {

enum Status : int {
  kNew = 0,
  kConverged = 1,
  kCapReached = 2,
  kOutOfPatch = 3,
  kSingular = 4,
  kTemplateLost = 5,
  kShortFrame = 6,
  kCameraLost = 7,
  kMerged = 8,
  kRejected = 9,
};

constexpr int kLastStatus = kRejected;
constexpr int kDefaultLkReject = 17;

const char* status_name(int status);
int status_from_name(const char* name);

// Prediction of new detections. Mean is the built rule; rows and band are
// model options for comparison, and off gives release 1.1.
enum class Predictor { kMean, kOff, kRows, kBand };

const char* predictor_name(Predictor predictor);
bool predictor_from_name(const char* name, Predictor& predictor);

// Values of the configuration bank of one frame
struct FrameConfig {
  uint32_t harris_threshold = 0;
  int lk_cap = 10;
  int lk_epsilon = 3;
  uint32_t lk_min_trace = 256;
  int lk_reject = kDefaultLkReject;
  bool bias_free = false;
  bool predictor = true;
  Predictor predictor_candidate = Predictor::kMean;
  uint32_t exposure_offset = 0;
  uint32_t trig_period = 11111;
  uint32_t trigger_enable = 0xF;
  uint32_t image_control = 0;
};

}  // namespace pv
