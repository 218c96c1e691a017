// ============================================================================
// pyramid.hpp
// Three-level 8-bit image pyramid
// ============================================================================
#pragma once

#include "pv/image.hpp"

namespace pv {

uint8_t level0_pixel(uint16_t sensor);

// Levels of a frame closed with `rows` level-0 rows; uncommitted rows read 0
Pyramid build_pyramid(const Frame& frame, int rows, bool lost);

Plane reduce_level(const Plane& source, int committed_rows);

}  // namespace pv
