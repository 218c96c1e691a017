// ============================================================================
// harris.cpp
// Harris response, NMS and per-cell winners
// ============================================================================
#include "pv/harris.hpp"

namespace pv {

// NMS of row 40g + 39 needs sensor rows up to 40g + 46. Grid row 11 is only
// reported when the frame closes with all 480 rows.
bool harris_grid_row_complete(int grid_row, int rows) {
  if (grid_row == kGridRows - 1) return rows >= kHeight;
  return rows >= kCellSize * grid_row + 47;
}

int detection_strength(int64_t response) {
  int64_t value = response >> 16;
  if (value > 65535) value = 65535;
  if (value < 0) value = 0;
  return static_cast<int>(value);
}

void harris_response(const Frame& frame, std::vector<int64_t>& response) {
  const int w = kWidth;
  const int h = kHeight;
  std::vector<int> smooth(static_cast<size_t>(w) * h, 0);
  for (int y = 1; y < h - 1; ++y) {
    for (int x = 1; x < w - 1; ++x) {
      int sum = 0;
      static const int weight[3] = {1, 2, 1};
      for (int i = -1; i <= 1; ++i)
        for (int j = -1; j <= 1; ++j) sum += weight[i + 1] * weight[j + 1] * frame.at(x + j, y + i);
      smooth[static_cast<size_t>(y) * w + x] = (sum + 8) >> 4;
    }
  }
  auto g = [&](int x, int y) { return smooth[static_cast<size_t>(y) * w + x]; };

  // Products where both gradients exist (x, y in 2 .. size - 3)
  std::vector<int> pxx(static_cast<size_t>(w) * h, 0), pyy(pxx.size(), 0), pxy(pxx.size(), 0);
  for (int y = 2; y < h - 2; ++y) {
    for (int x = 2; x < w - 2; ++x) {
      int ix = g(x + 1, y) - g(x - 1, y);
      int iy = g(x, y + 1) - g(x, y - 1);
      size_t k = static_cast<size_t>(y) * w + x;
      pxx[k] = (ix * ix) >> 4;
      pyy[k] = (iy * iy) >> 4;
      pxy[k] = (ix * iy) >> 4;
    }
  }

  // 7x7 sums, columns first
  std::vector<int64_t> cxx(pxx.size(), 0), cyy(pxx.size(), 0), cxy(pxx.size(), 0);
  for (int y = 5; y < h - 5; ++y) {
    for (int x = 2; x < w - 2; ++x) {
      int64_t sxx = 0, syy = 0, sxy = 0;
      for (int i = -3; i <= 3; ++i) {
        size_t k = static_cast<size_t>(y + i) * w + x;
        sxx += pxx[k];
        syy += pyy[k];
        sxy += pxy[k];
      }
      size_t k = static_cast<size_t>(y) * w + x;
      cxx[k] = sxx;
      cyy[k] = syy;
      cxy[k] = sxy;
    }
  }
  response.assign(static_cast<size_t>(w) * h, 0);
  for (int y = 5; y < h - 5; ++y) {
    for (int x = 5; x < w - 5; ++x) {
      int64_t sxx = 0, syy = 0, sxy = 0;
      for (int j = -3; j <= 3; ++j) {
        size_t k = static_cast<size_t>(y) * w + x + j;
        sxx += cxx[k];
        syy += cyy[k];
        sxy += cxy[k];
      }
      int64_t a = sxx >> 5;
      int64_t b = syy >> 5;
      int64_t c = sxy >> 5;
      response[static_cast<size_t>(y) * w + x] = a * b - c * c - (((a + b) * (a + b)) >> 4);
    }
  }
}

// Ties go to the earlier pixel in raster order
bool harris_is_peak(const std::vector<int64_t>& response, int x, int y) {
  int64_t centre = response[static_cast<size_t>(y) * kWidth + x];
  for (int i = -2; i <= 2; ++i) {
    for (int j = -2; j <= 2; ++j) {
      if (i == 0 && j == 0) continue;
      int64_t other = response[static_cast<size_t>(y + i) * kWidth + x + j];
      bool earlier = i < 0 || (i == 0 && j < 0);
      if (earlier ? centre < other : centre <= other) return false;
    }
  }
  return true;
}

HarrisResult harris_detect(const Frame& frame, int rows, uint32_t threshold,
                           const uint16_t masks[kGridRows]) {
  HarrisResult result;
  harris_response(frame, result.response);
  int64_t limit = static_cast<int64_t>(threshold);
  for (int y = 8; y <= 471; ++y) {
    for (int x = 8; x <= 631; ++x) {
      int64_t r = result.at(x, y);
      if (r <= limit || !harris_is_peak(result.response, x, y)) continue;
      int cell = cell_of(x, y);
      if (result.has_winner[cell] && result.winner[cell].response >= r) continue;
      result.has_winner[cell] = true;
      Detection& d = result.winner[cell];
      d.x = x;
      d.y = y;
      d.cell = cell;
      d.response = r;
      d.strength = detection_strength(r);
    }
  }
  for (int g = 0; g < kGridRows; ++g) {
    if (!harris_grid_row_complete(g, rows)) continue;
    result.grid_row_reported[g] = true;
    for (int k = 0; k < kGridColumns; ++k) {
      int cell = kGridColumns * g + k;
      if (result.has_winner[cell] && !((masks[g] >> k) & 1)) result.detections.push_back(result.winner[cell]);
    }
  }
  return result;
}

}  // namespace pv
