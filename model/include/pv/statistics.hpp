// ============================================================================
// statistics.hpp
// Exposure statistics and image stream selection
// ============================================================================
#pragma once

#include <cstdint>

#include "pv/image.hpp"

namespace pv {

constexpr int kBins = 64;
constexpr uint16_t kFullScale = 1023;

struct FrameStatistics {
  uint32_t bins[kBins] = {};
  uint32_t full = 0;
};

// Rows 0 to rows - 1 of the frame as delivered, 640 pixels each
FrameStatistics frame_statistics(const Frame& frame, int rows);

// IMAGE_CONTROL fields
constexpr uint32_t kImageMask = 0x0000000F;
constexpr uint32_t kImageDecimation = 0x0000FF00;
constexpr uint32_t kImageOneShot = 0x00010000;
constexpr uint32_t kImageControlBits = kImageMask | kImageDecimation | kImageOneShot;

// Selection of frame N of a camera under the IMAGE_CONTROL banked at trigger N
bool image_selected(uint32_t image_control, int camera, uint32_t frame);

}  // namespace pv
