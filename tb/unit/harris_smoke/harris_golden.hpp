// ============================================================================
// harris_golden.hpp
// Frame-level Harris reference for the smoke test
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

namespace smoke {

constexpr int kWidth = 640;
constexpr int kHeight = 480;

struct Report {
  bool marker = false;
  int frame = 0;
  int cell = 0;
  int x = 0;
  int y = 0;
  int strength = 0;
};

struct HarrisFrame {
  std::vector<int64_t> response;  // 0 outside 5..634 x 5..474
  std::vector<Report> reports;    // detections and markers in report order
  int candidates = 0;
};

// Response after section 3.1, image rows beyond `rows` are never read for
// reported grid rows
inline void harris_response(const std::vector<uint16_t>& image, std::vector<int64_t>& response) {
  auto in = [&](int x, int y) { return static_cast<int>(image[static_cast<size_t>(y) * kWidth + x]); };
  std::vector<int> smooth(static_cast<size_t>(kWidth) * kHeight, 0);
  for (int y = 1; y < kHeight - 1; ++y)
    for (int x = 1; x < kWidth - 1; ++x) {
      int sum = in(x - 1, y - 1) + 2 * in(x, y - 1) + in(x + 1, y - 1) + 2 * in(x - 1, y) + 4 * in(x, y) +
                2 * in(x + 1, y) + in(x - 1, y + 1) + 2 * in(x, y + 1) + in(x + 1, y + 1);
      smooth[static_cast<size_t>(y) * kWidth + x] = (sum + 8) >> 4;
    }
  auto g = [&](int x, int y) { return smooth[static_cast<size_t>(y) * kWidth + x]; };
  std::vector<int64_t> pxx(smooth.size(), 0), pyy(smooth.size(), 0), pxy(smooth.size(), 0);
  for (int y = 2; y < kHeight - 2; ++y)
    for (int x = 2; x < kWidth - 2; ++x) {
      int ix = g(x + 1, y) - g(x - 1, y);
      int iy = g(x, y + 1) - g(x, y - 1);
      size_t k = static_cast<size_t>(y) * kWidth + x;
      pxx[k] = (ix * ix) >> 4;
      pyy[k] = (iy * iy) >> 4;
      pxy[k] = (ix * iy) >> 4;
    }
  response.assign(smooth.size(), 0);
  for (int y = 5; y <= 474; ++y)
    for (int x = 5; x <= 634; ++x) {
      int64_t sxx = 0, syy = 0, sxy = 0;
      for (int i = -3; i <= 3; ++i)
        for (int j = -3; j <= 3; ++j) {
          size_t k = static_cast<size_t>(y + i) * kWidth + x + j;
          sxx += pxx[k];
          syy += pyy[k];
          sxy += pxy[k];
        }
      int64_t a = sxx >> 5, b = syy >> 5, c = sxy >> 5;
      response[static_cast<size_t>(y) * kWidth + x] = a * b - c * c - (((a + b) * (a + b)) >> 4);
    }
}

inline bool grid_row_complete(int g, int rows) {
  return g == 11 ? rows >= 480 : rows >= 40 * g + 47;
}

inline HarrisFrame harris_frame(const std::vector<uint16_t>& image, int rows, uint32_t threshold,
                                const uint16_t masks[12], int frame) {
  HarrisFrame out;
  harris_response(image, out.response);
  auto r = [&](int x, int y) { return out.response[static_cast<size_t>(y) * kWidth + x]; };
  bool has[192] = {};
  Report best[192];
  int64_t best_r[192] = {};
  for (int y = 8; y <= 471; ++y)
    for (int x = 8; x <= 631; ++x) {
      int64_t centre = r(x, y);
      if (centre <= static_cast<int64_t>(threshold)) continue;
      bool peak = true;
      for (int i = -2; i <= 2 && peak; ++i)
        for (int j = -2; j <= 2; ++j) {
          if (i == 0 && j == 0) continue;
          bool earlier = i < 0 || (i == 0 && j < 0);
          int64_t other = r(x + j, y + i);
          if (earlier ? centre < other : centre <= other) {
            peak = false;
            break;
          }
        }
      if (!peak) continue;
      int cell = 16 * (y / 40) + x / 40;
      if (y / 40 * 40 + 47 > rows && !(y / 40 == 11 && rows >= 480)) continue;
      ++out.candidates;
      if (has[cell] && best_r[cell] >= centre) continue;
      has[cell] = true;
      best_r[cell] = centre;
      int64_t s = centre >> 16;
      best[cell] = {false, frame, cell, x, y, static_cast<int>(s > 65535 ? 65535 : (s < 0 ? 0 : s))};
    }
  for (int g = 0; g < 12; ++g) {
    if (grid_row_complete(g, rows))
      for (int k = 0; k < 16; ++k) {
        int cell = 16 * g + k;
        if (has[cell] && !((masks[g] >> k) & 1)) out.reports.push_back(best[cell]);
      }
    out.reports.push_back({true, frame, 16 * g, 0, 0, 0});
  }
  return out;
}

}  // namespace smoke
