// ============================================================================
// status.cpp
// Status names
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

}  // namespace pv
