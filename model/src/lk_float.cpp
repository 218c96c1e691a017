// ============================================================================
// lk_float.cpp
// Double-precision pyramidal Lucas-Kanade reference
// ============================================================================
#include "pv/lk_float.hpp"

#include <cmath>

namespace pv {

FloatPyramid build_float_pyramid(const Frame& frame) {
  FloatPyramid pyramid;
  FloatPlane& base = pyramid.level[0];
  base.width = frame.width;
  base.height = frame.height;
  base.pixels.resize(frame.pixels.size());
  for (size_t i = 0; i < frame.pixels.size(); ++i) base.pixels[i] = frame.pixels[i] / 4.0;
  static const double weight[3] = {1, 2, 1};
  for (int l = 1; l < kLevels; ++l) {
    const FloatPlane& source = pyramid.level[l - 1];
    FloatPlane& out = pyramid.level[l];
    out.width = source.width / 2;
    out.height = source.height / 2;
    out.pixels.resize(static_cast<size_t>(out.width) * out.height);
    for (int y = 0; y < out.height; ++y) {
      for (int x = 0; x < out.width; ++x) {
        double sum = 0;
        for (int i = -1; i <= 1; ++i) {
          int sy = clamp_int(2 * y + i, 0, source.height - 1);
          for (int j = -1; j <= 1; ++j) {
            int sx = clamp_int(2 * x + j, 0, source.width - 1);
            sum += weight[i + 1] * weight[j + 1] * source.at(sx, sy);
          }
        }
        out.pixels[static_cast<size_t>(y) * out.width + x] = sum / 16.0;
      }
    }
  }
  return pyramid;
}

double float_sample(const FloatPlane& plane, double x, double y) {
  double fx0 = std::floor(x);
  double fy0 = std::floor(y);
  double fx = x - fx0;
  double fy = y - fy0;
  long long ix = static_cast<long long>(fx0);
  long long iy = static_cast<long long>(fy0);
  int x0 = clamp_int(ix, 0, plane.width - 1);
  int x1 = clamp_int(ix + 1, 0, plane.width - 1);
  int y0 = clamp_int(iy, 0, plane.height - 1);
  int y1 = clamp_int(iy + 1, 0, plane.height - 1);
  double top = plane.at(x0, y0) + fx * (plane.at(x1, y0) - plane.at(x0, y0));
  double bottom = plane.at(x0, y1) + fx * (plane.at(x1, y1) - plane.at(x0, y1));
  return top + fy * (bottom - top);
}

FloatResult lk_float_track(const FloatPyramid& previous, const FloatPyramid& current, double prev_x,
                           double prev_y, double pred_x, double pred_y, const FloatConfig& config) {
  FloatResult result;
  double qx = pred_x / 4.0;
  double qy = pred_y / 4.0;
  for (int l = kLevels - 1; l >= 0; --l) {
    if (l < kLevels - 1) {
      qx *= 2;
      qy *= 2;
    }
    double scale = 1.0 / (1 << l);
    double ux = prev_x * scale;
    double uy = prev_y * scale;
    double templ[17][17];
    for (int i = 0; i < 17; ++i)
      for (int j = 0; j < 17; ++j) templ[i][j] = float_sample(previous.level[l], ux + j - 8, uy + i - 8);
    double gx[17][17], gy[17][17];
    double sxx = 0, syy = 0, sxy = 0;
    for (int i = 1; i <= 15; ++i) {
      for (int j = 1; j <= 15; ++j) {
        gx[i][j] = 0.5 * (templ[i][j + 1] - templ[i][j - 1]);
        gy[i][j] = 0.5 * (templ[i + 1][j] - templ[i - 1][j]);
        sxx += gx[i][j] * gx[i][j];
        syy += gy[i][j] * gy[i][j];
        sxy += gx[i][j] * gy[i][j];
      }
    }
    if (l == 0) {
      for (int i = 1; i <= 15; ++i)
        for (int j = 1; j <= 15; ++j) result.texture_sum += 2.0 * (std::fabs(gx[i][j]) + std::fabs(gy[i][j]));
    }
    double det = sxx * syy - sxy * sxy;
    double trace = sxx + syy;
    if (trace < config.min_trace || det <= 0 || det * 64 < trace * trace) {
      result.singular = true;
      result.x = qx / scale;
      result.y = qy / scale;
      return result;
    }
    bool converged = false;
    for (int k = 0; k < config.cap; ++k) {
      double bx = 0, by = 0, abs_sum = 0;
      for (int i = 1; i <= 15; ++i) {
        for (int j = 1; j <= 15; ++j) {
          double d = templ[i][j] - float_sample(current.level[l], qx + j - 8, qy + i - 8);
          bx += d * gx[i][j];
          by += d * gy[i][j];
          abs_sum += std::fabs(d);
        }
      }
      if (l == 0) result.residual_sum = abs_sum;
      double eta_x = (syy * bx - sxy * by) / det;
      double eta_y = (sxx * by - sxy * bx) / det;
      qx += eta_x;
      qy += eta_y;
      result.iterations[l] = k + 1;
      if (std::fabs(eta_x) < config.epsilon && std::fabs(eta_y) < config.epsilon) {
        converged = true;
        break;
      }
    }
    if (l == 0) result.converged = converged;
  }
  result.x = qx;
  result.y = qy;
  return result;
}

}  // namespace pv
