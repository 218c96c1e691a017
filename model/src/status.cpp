// ============================================================================
// status.cpp
// Status and predictor names
// ============================================================================
#include "pv/status.hpp"

#include <cstring>

namespace pv {

static const char* const kStatusNames[] = {
    "new",       "converged",     "cap-reached", "out-of-patch", "singular",
    "template-lost", "short-frame", "camera-lost", "merged",
    "rejected",
};

const char* status_name(int status) {
  if (status < 0 || status > kLastStatus) return "invalid";
  return kStatusNames[status];
}

int status_from_name(const char* name) {
  for (int i = 0; i <= kLastStatus; ++i)
    if (std::strcmp(name, kStatusNames[i]) == 0) return i;
  return -1;
}

static const char* const kPredictorNames[] = {"mean", "off", "rows", "band"};

const char* predictor_name(Predictor predictor) { return kPredictorNames[static_cast<int>(predictor)]; }

bool predictor_from_name(const char* name, Predictor& predictor) {
  for (int i = 0; i < 4; ++i) {
    if (std::strcmp(name, kPredictorNames[i]) == 0) {
      predictor = static_cast<Predictor>(i);
      return true;
    }
  }
  return false;
}

}  // namespace pv
