// ============================================================================
// pyramid.cpp
// Level 0 rounding and [1 2 1] reduction
// ============================================================================
#include "pv/pyramid.hpp"

namespace pv {

uint8_t level0_pixel(uint16_t sensor) {
  int value = (sensor + 2) >> 2;
  return static_cast<uint8_t>(value > 255 ? 255 : value);
}

Plane reduce_level(const Plane& source, int committed_rows) {
  Plane out;
  out.width = source.width / 2;
  out.height = source.height / 2;
  out.pixels.assign(static_cast<size_t>(out.width) * out.height, 0);
  static const int weight[3] = {1, 2, 1};
  int rows = committed_rows >> 1;
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < out.width; ++x) {
      int sum = 0;
      for (int i = -1; i <= 1; ++i) {
        int sy = clamp_int(2 * y + i, 0, source.height - 1);
        for (int j = -1; j <= 1; ++j) {
          int sx = clamp_int(2 * x + j, 0, source.width - 1);
          sum += weight[i + 1] * weight[j + 1] * source.at(sx, sy);
        }
      }
      out.at(x, y) = static_cast<uint8_t>((sum + 8) >> 4);
    }
  }
  return out;
}

Pyramid build_pyramid(const Frame& frame, int rows, bool lost) {
  Pyramid pyramid;
  pyramid.valid = true;
  pyramid.lost = lost;
  Plane& base = pyramid.level[0];
  base.width = frame.width;
  base.height = frame.height;
  base.pixels.assign(static_cast<size_t>(frame.width) * frame.height, 0);
  for (int y = 0; y < rows; ++y)
    for (int x = 0; x < frame.width; ++x) base.at(x, y) = level0_pixel(frame.at(x, y));
  pyramid.rows[0] = rows;
  pyramid.level[1] = reduce_level(pyramid.level[0], rows);
  pyramid.rows[1] = rows >> 1;
  pyramid.level[2] = reduce_level(pyramid.level[1], pyramid.rows[1]);
  pyramid.rows[2] = pyramid.rows[1] >> 1;
  return pyramid;
}

}  // namespace pv
