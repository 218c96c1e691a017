// ============================================================================
// statistics.cpp
// Exposure statistics and image stream selection
// ============================================================================
#include "pv/statistics.hpp"

#include <algorithm>

namespace pv {

FrameStatistics frame_statistics(const Frame& frame, int rows) {
  FrameStatistics statistics;
  rows = std::clamp(rows, 0, frame.height);
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < kWidth; ++x) {
      uint16_t value = frame.at(x, y) & 0x3FF;
      ++statistics.bins[value >> 4];
      statistics.full += value == kFullScale;
    }
  }
  return statistics;
}

bool image_selected(uint32_t image_control, int camera, uint32_t frame) {
  if (!(image_control >> camera & 1)) return false;
  if (image_control & kImageOneShot) return true;
  uint32_t decimation = (image_control & kImageDecimation) >> 8;
  return frame % (decimation + 1) == 0;
}

}  // namespace pv
