// ============================================================================
// harris.hpp
// Harris response, NMS and per-cell winners
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "pv/image.hpp"

namespace pv {

struct Detection {
  int x = 0, y = 0;
  int cell = 0;
  int64_t response = 0;
  int strength = 0;
};

struct HarrisResult {
  std::vector<int64_t> response;  // kWidth x kHeight, 0 outside 5..634 x 5..474
  bool has_winner[kCells] = {};
  Detection winner[kCells];
  bool grid_row_reported[kGridRows] = {};
  std::vector<Detection> detections;  // report order

  int64_t at(int x, int y) const { return response[static_cast<size_t>(y) * kWidth + x]; }
};

bool harris_grid_row_complete(int grid_row, int rows);
int detection_strength(int64_t response);
void harris_response(const Frame& frame, std::vector<int64_t>& response);
bool harris_is_peak(const std::vector<int64_t>& response, int x, int y);

// masks[g] holds the reserved cells of grid row g, bit k for column k
HarrisResult harris_detect(const Frame& frame, int rows, uint32_t threshold,
                           const uint16_t masks[kGridRows]);

}  // namespace pv
