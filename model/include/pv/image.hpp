// ============================================================================
// image.hpp
// Frame, plane and pyramid types
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace pv {

constexpr int kWidth = 640;
constexpr int kHeight = 480;
constexpr int kCameras = 4;
constexpr int kCellSize = 40;
constexpr int kGridColumns = 16;
constexpr int kGridRows = 12;
constexpr int kCells = kGridColumns * kGridRows;
constexpr int kLevels = 3;

// 10-bit sensor frame, rows beyond `rows` were never delivered
struct Frame {
  int width = kWidth;
  int height = kHeight;
  int rows = 0;
  std::vector<uint16_t> pixels;

  uint16_t at(int x, int y) const { return pixels[static_cast<size_t>(y) * width + x]; }
};

struct Plane {
  int width = 0;
  int height = 0;
  std::vector<uint8_t> pixels;

  uint8_t at(int x, int y) const { return pixels[static_cast<size_t>(y) * width + x]; }
  uint8_t& at(int x, int y) { return pixels[static_cast<size_t>(y) * width + x]; }
};

// Pyramid of one frame with the committed row count of every level
struct Pyramid {
  Plane level[kLevels];
  int rows[kLevels] = {0, 0, 0};
  bool lost = false;
  bool valid = false;
};

Frame make_frame(int width, int height);
bool read_frame(const std::string& path, Frame& frame, std::string& error);
bool write_frame(const std::string& path, const Frame& frame, std::string& error);

int cell_of(int x, int y);

inline int clamp_int(long long value, long long low, long long high) {
  return static_cast<int>(value < low ? low : (value > high ? high : value));
}

}  // namespace pv
