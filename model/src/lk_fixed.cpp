// ============================================================================
// lk_fixed.cpp
// Bit-exact pyramidal Lucas-Kanade tracker
// ============================================================================
#include "pv/lk_fixed.hpp"

#include <algorithm>
#include <cstdlib>

namespace pv {

int32_t wrap20(int64_t value) {
  int64_t low = value & 0xFFFFF;
  return static_cast<int32_t>(low >= 0x80000 ? low - 0x100000 : low);
}

int sat_bits(int64_t value, int bits) {
  int64_t high = (int64_t{1} << (bits - 1)) - 1;
  int64_t low = -(int64_t{1} << (bits - 1));
  return static_cast<int>(value > high ? high : (value < low ? low : value));
}

int bilinear_sample(const Plane& plane, int64_t x, int64_t y) {
  int64_t ix = x >> 8;
  int64_t iy = y >> 8;
  int fx = static_cast<int>(x & 255);
  int fy = static_cast<int>(y & 255);
  int x0 = clamp_int(ix, 0, plane.width - 1);
  int x1 = clamp_int(ix + 1, 0, plane.width - 1);
  int y0 = clamp_int(iy, 0, plane.height - 1);
  int y1 = clamp_int(iy + 1, 0, plane.height - 1);
  int p00 = plane.at(x0, y0);
  int p01 = plane.at(x1, y0);
  int p10 = plane.at(x0, y1);
  int p11 = plane.at(x1, y1);
  int64_t top = (int64_t{p00} << 8) + fx * (p01 - p00);
  int64_t bot = (int64_t{p10} << 8) + fx * (p11 - p10);
  int64_t val = (top << 8) + fy * (bot - top);
  return static_cast<int>((val + 2048) >> 12);
}

int normal_shift(int64_t sxx, int64_t syy) {
  int64_t peak = std::max(sxx, syy);
  int shift = 0;
  while ((peak >> shift) >= (int64_t{1} << 17)) ++shift;
  return shift;
}

int64_t round_shift(int64_t value, int shift) {
  return (value + (int64_t{1} << (shift - 1))) >> shift;
}

int64_t window_mean(int64_t sum) {
  int64_t magnitude = (std::abs(sum) * 2 + 225) / 450;
  return sum < 0 ? -magnitude : magnitude;
}

bool rejection_test(int64_t residual_sum, int64_t texture_sum, int reject) {
  return reject != 0 && 64 * residual_sum > int64_t{reject} * texture_sum;
}

namespace {

int highest_bit(int64_t value) {
  int bit = -1;
  while (value) {
    value >>= 1;
    ++bit;
  }
  return bit;
}

// Every row of the patch must be committed, else the read fails
bool rows_present(int first, int count, int committed) { return first + count <= committed; }

int search_error(const Pyramid& current) { return current.lost ? kCameraLost : kShortFrame; }

}  // namespace

LkResult lk_fixed_track(const Pyramid& previous, const Pyramid& current, int32_t prev_x,
                        int32_t prev_y, int32_t pred_x, int32_t pred_y, const LkConfig& config,
                        LkTrace* trace) {
  LkTrace local;
  LkTrace& t = trace ? *trace : local;
  t = LkTrace();
  LkResult result;

  // Prefetch reads: three template source patches and the level-2 search patch
  int template_x[kLevels], template_y[kLevels];
  bool template_failed = false;
  for (int l = kLevels - 1; l >= 0; --l) {
    const Plane& plane = previous.level[l];
    int32_t ux = prev_x >> l;
    int32_t uy = prev_y >> l;
    template_x[l] = clamp_int((ux >> 8) - 8, 0, plane.width - kTemplateRows);
    template_y[l] = clamp_int((uy >> 8) - 8, 0, plane.height - kTemplateRows);
    t.level[l].tx = template_x[l];
    t.level[l].ty = template_y[l];
    if (!rows_present(template_y[l], kTemplateRows, previous.rows[l])) {
      t.level[l].template_error = kTemplateLost;
      template_failed = true;
    }
  }

  int32_t qx = pred_x >> 2;
  int32_t qy = pred_y >> 2;
  const Plane& top_plane = current.level[2];
  int first_sx = clamp_int((qx >> 8) - 12, 0, top_plane.width - kSearchSize);
  int first_sy = clamp_int((qy >> 8) - 12, 0, top_plane.height - kSearchSize);
  t.level[2].sx = first_sx;
  t.level[2].sy = first_sy;
  bool first_search_failed = !rows_present(first_sy, kSearchSize, current.rows[2]);
  if (first_search_failed) t.level[2].search_error = search_error(current);

  // Prefetch errors end the track at its prediction
  if (template_failed || first_search_failed) {
    result.status = template_failed ? kTemplateLost : search_error(current);
    result.x = pred_x;
    result.y = pred_y;
    return result;
  }

  bool iterated = false;
  int64_t previous_mean = 0;
  for (int l = kLevels - 1; l >= 0; --l) {
    LkLevelTrace& lt = t.level[l];
    const Plane& tplane = previous.level[l];
    const Plane& splane = current.level[l];
    lt.reached = true;
    if (l < kLevels - 1) {
      qx = wrap20(int64_t{qx} * 2);
      qy = wrap20(int64_t{qy} * 2);
    }
    lt.start_x = qx;
    lt.start_y = qy;

    // Template pass
    int32_t ux = prev_x >> l;
    int32_t uy = prev_y >> l;
    int (&templ)[kTemplateSize][kTemplateSize] = lt.templ;
    for (int i = 0; i < kTemplateSize; ++i)
      for (int j = 0; j < kTemplateSize; ++j)
        templ[i][j] = bilinear_sample(tplane, int64_t{ux} + 256 * (j - 8), int64_t{uy} + 256 * (i - 8));

    int gx[kTemplateSize][kTemplateSize] = {};
    int gy[kTemplateSize][kTemplateSize] = {};
    int64_t sxx = 0, syy = 0, sxy = 0, texture = 0;
    for (int i = 1; i <= 15; ++i) {
      for (int j = 1; j <= 15; ++j) {
        gx[i][j] = templ[i][j + 1] - templ[i][j - 1];
        gy[i][j] = templ[i + 1][j] - templ[i - 1][j];
        sxx += int64_t{gx[i][j]} * gx[i][j];
        syy += int64_t{gy[i][j]} * gy[i][j];
        sxy += int64_t{gx[i][j]} * gy[i][j];
        texture += std::abs(gx[i][j]) + std::abs(gy[i][j]);
      }
    }
    if (l == 0) t.texture_sum = texture;
    int sh = normal_shift(sxx, syy);
    int64_t a = sxx >> sh;
    int64_t c = syy >> sh;
    int64_t e = sxy >> sh;
    int64_t det = a * c - e * e;
    int64_t tr = a + c;
    lt.sxx = sxx;
    lt.syy = syy;
    lt.sxy = sxy;
    lt.sh = sh;
    lt.a = a;
    lt.c = c;
    lt.e = e;
    lt.det = det;

    bool singular = static_cast<uint64_t>((sxx + syy) >> 8) < config.min_trace || det <= 0 ||
                    (det << 6) < tr * tr;
    if (singular) {
      lt.singular = true;
      result.status = kSingular;
      if (iterated) {
        result.x = wrap20(int64_t{qx} * (1 << l));
        result.y = wrap20(int64_t{qy} * (1 << l));
      } else {
        result.x = pred_x;
        result.y = pred_y;
      }
      return result;
    }
    int q = highest_bit(det) - 17;
    int64_t dn = q >= 0 ? det >> q : det << -q;
    int64_t recip = (int64_t{1} << 35) / dn;
    lt.q = q;
    lt.recip = recip;

    // Late search patch of levels 1 and 0
    int sx = clamp_int((qx >> 8) - 12, 0, splane.width - kSearchSize);
    int sy = clamp_int((qy >> 8) - 12, 0, splane.height - kSearchSize);
    lt.sx = sx;
    lt.sy = sy;
    lt.search_read = true;
    if (l < kLevels - 1 && !rows_present(sy, kSearchSize, current.rows[l])) {
      lt.search_error = search_error(current);
      result.status = lt.search_error;
      result.x = wrap20(int64_t{qx} * (1 << l));
      result.y = wrap20(int64_t{qy} * (1 << l));
      return result;
    }

    // Iterations
    int shift = 26 + q;
    auto window_inside = [&]() {
      int ix = qx >> 8;
      int iy = qy >> 8;
      int c0 = clamp_int(ix - 7, 0, splane.width - 1);
      int c1 = clamp_int(ix + 8, 0, splane.width - 1);
      int r0 = clamp_int(iy - 7, 0, splane.height - 1);
      int r1 = clamp_int(iy + 8, 0, splane.height - 1);
      return c0 >= sx && c1 <= sx + kSearchSize - 1 && r0 >= sy && r1 <= sy + kSearchSize - 1;
    };
    auto end_out_of_patch = [&]() {
      lt.out_of_patch = true;
      result.status = kOutOfPatch;
      result.x = wrap20(int64_t{qx} * (1 << l));
      result.y = wrap20(int64_t{qy} * (1 << l));
      return result;
    };
    for (int k = 0; k < config.cap; ++k) {
      if (!window_inside())
        return end_out_of_patch();
      LkIterationTrace it;
      it.qx = qx;
      it.qy = qy;
      int64_t bx = 0, by = 0, abs_sum = 0, sum = 0, centred_sum = 0;
      for (int i = 1; i <= 15; ++i) {
        for (int j = 1; j <= 15; ++j) {
          int sample = bilinear_sample(splane, int64_t{qx} + 256 * (j - 8), int64_t{qy} + 256 * (i - 8));
          int d = templ[i][j] - sample;
          bx += int64_t{d} * gx[i][j];
          by += int64_t{d} * gy[i][j];
          abs_sum += std::abs(d);
          sum += d;
          centred_sum += std::abs(d - previous_mean);
        }
      }
      previous_mean = window_mean(sum);
      int bxs = sat_bits(bx >> sh, 18);
      int bys = sat_bits(by >> sh, 18);
      int64_t nx = c * bxs - e * bys;
      int64_t ny = a * bys - e * bxs;
      int eta_x = sat_bits(round_shift(nx * recip, shift), 16);
      int eta_y = sat_bits(round_shift(ny * recip, shift), 16);
      qx = wrap20(int64_t{qx} + eta_x);
      qy = wrap20(int64_t{qy} + eta_y);
      iterated = true;
      it.bx = bx;
      it.by = by;
      it.bxs = bxs;
      it.bys = bys;
      it.nx = nx;
      it.ny = ny;
      it.eta_x = eta_x;
      it.eta_y = eta_y;
      it.abs_sum = abs_sum;
      it.sum = sum;
      it.centred_sum = centred_sum;
      lt.iterations.push_back(it);
      if (l == 0) {
        result.iterations = k + 1;
        result.residual = static_cast<int>(std::min<int64_t>(65535, abs_sum >> 4));
        t.residual_sum = abs_sum;
        t.bias_free_sum = centred_sum;
      }
      if (std::abs(eta_x) <= config.epsilon && std::abs(eta_y) <= config.epsilon) {
        lt.converged = true;
        break;
      }
    }

    // Final estimate of the level
    if (!window_inside())
      return end_out_of_patch();
  }

  // Final position inside the image
  if ((qx >> 8) < 0 || (qx >> 8) >= current.level[0].width ||
      (qy >> 8) < 0 || (qy >> 8) >= current.level[0].height) {
    result.status = kOutOfPatch;
    result.x = qx;
    result.y = qy;
    return result;
  }

  result.status = t.level[0].converged ? kConverged : kCapReached;
  result.x = qx;
  result.y = qy;

  // Rejection, after every other outcome
  if (rejection_test(config.bias_free ? t.bias_free_sum : t.residual_sum, t.texture_sum, config.reject))
    result.status = kRejected;
  return result;
}

}  // namespace pv
