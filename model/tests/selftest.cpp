// ============================================================================
// selftest.cpp
// Hand-derived checks of the model arithmetic
// ============================================================================
#include <cmath>
#include <cstdio>
#include <algorithm>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "pv/evaluation.hpp"
#include "pv/harris.hpp"
#include "pv/lk_fixed.hpp"
#include "pv/lk_float.hpp"
#include "pv/manager.hpp"
#include "pv/pyramid.hpp"
#include "pv/scene.hpp"
#include "pv/statistics.hpp"
#include "pv/stream.hpp"

using namespace pv;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL: %s\n", name.c_str());
  }
}

Plane small_plane(int width, int height, const std::vector<int>& values) {
  Plane plane;
  plane.width = width;
  plane.height = height;
  for (int v : values) plane.pixels.push_back(static_cast<uint8_t>(v));
  return plane;
}

Frame constant_frame(uint16_t value) {
  Frame frame = make_frame(kWidth, kHeight);
  for (uint16_t& p : frame.pixels) p = value;
  return frame;
}

// Smooth blob pattern, shifted by (dx, dy) pixels
Frame blob_frame(double dx, double dy) {
  Frame frame = make_frame(kWidth, kHeight);
  for (int y = 0; y < kHeight; ++y) {
    for (int x = 0; x < kWidth; ++x) {
      double u = x - dx;
      double v = y - dy;
      double value = 512;
      for (int k = 0; k < 6; ++k) {
        double cx = 280 + 17 * k;
        double cy = 220 + 11 * ((k * 5) % 7);
        double r2 = (u - cx) * (u - cx) + (v - cy) * (v - cy);
        value += (k % 2 ? -300 : 300) * std::exp(-r2 / (2 * 9.0 * 9.0));
      }
      frame.pixels[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>(value + 0.5);
    }
  }
  return frame;
}

// Flat square of `size` pixels at (x0, y0) painted over a frame
Frame occluded(Frame frame, int x0, int y0, int size, uint16_t value) {
  for (int y = y0; y < y0 + size; ++y)
    for (int x = x0; x < x0 + size; ++x) frame.pixels[static_cast<size_t>(y) * kWidth + x] = value;
  return frame;
}

// Headers and track records only, the whole stream of releases 1.0 to 1.2
std::vector<Packet> tracking_packets(const std::vector<Packet>& packets) {
  std::vector<Packet> kept;
  for (const Packet& packet : packets)
    if (packet.type == kPacketHeader || packet.type == kPacketRecord) kept.push_back(packet);
  return kept;
}

uint64_t stream_hash(const std::vector<Packet>& packets) {
  std::vector<uint32_t> words;
  for (const Packet& packet : tracking_packets(packets)) pack_packet(packet, words);
  uint64_t hash = 14695981039346656037ull;
  for (uint8_t byte : words_to_bytes(words)) {
    hash ^= byte;
    hash *= 1099511628211ull;
  }
  return hash;
}

void test_bilinear() {
  Plane plane = small_plane(2, 2, {10, 20, 30, 50});
  check(bilinear_sample(plane, 0, 0) == (10 << 4), "bilinear at fx=fy=0 returns p00<<4");
  check(bilinear_sample(plane, 256, 256) == (50 << 4), "bilinear on the last pixel clamps to p11");
  check(bilinear_sample(plane, 128, 0) == 240, "bilinear half way between 10 and 20 gives 15.0");
  check(bilinear_sample(plane, 128, 128) == 440, "bilinear centre of four pixels gives 27.5");
  check(bilinear_sample(plane, -5 * 256, -3 * 256) == (10 << 4), "bilinear left of the image clamps");
  check(bilinear_sample(plane, 64, 0) == 200, "bilinear quarter step gives 12.5");
}

void test_pyramid() {
  check(level0_pixel(1023) == 255 && level0_pixel(1021) == 255, "level 0 saturates at 255");
  check(level0_pixel(1) == 0 && level0_pixel(2) == 1 && level0_pixel(5) == 1 && level0_pixel(6) == 2,
        "level 0 rounds (I + 2) >> 2");
  Pyramid pyramid = build_pyramid(constant_frame(800), kHeight, false);
  bool constant = true;
  for (int l = 0; l < kLevels; ++l)
    for (uint8_t p : pyramid.level[l].pixels) constant = constant && p == 200;
  check(constant, "pyramid of a constant image is constant on every level");
  check(pyramid.level[1].width == 320 && pyramid.level[2].height == 120, "level sizes");
  Pyramid short_pyramid = build_pyramid(constant_frame(800), 301, false);
  check(short_pyramid.rows[0] == 301 && short_pyramid.rows[1] == 150 && short_pyramid.rows[2] == 75,
        "short frame commits R, R>>1, R>>2 rows");

  // Level-1 pixel (0, 0) sees rows -1, 0, 1 clamped to 0, 0, 1
  Frame step = constant_frame(0);
  for (int x = 0; x < kWidth; ++x) step.pixels[kWidth + x] = 400;
  Pyramid stepped = build_pyramid(step, kHeight, false);
  check(stepped.level[1].at(0, 0) == 25 && stepped.level[1].at(0, 1) == 25, "reduction clamps the top row");
}

void test_harris() {
  std::vector<int64_t> response(static_cast<size_t>(kWidth) * kHeight, 0);
  auto set = [&](int x, int y, int64_t v) { response[static_cast<size_t>(y) * kWidth + x] = v; };
  set(20, 20, 100);
  set(21, 20, 100);
  set(20, 21, 100);
  set(21, 21, 100);
  int peaks = 0;
  for (int y = 18; y <= 23; ++y)
    for (int x = 18; x <= 23; ++x) peaks += harris_is_peak(response, x, y);
  check(peaks == 1 && harris_is_peak(response, 21, 21), "NMS keeps the last pixel of a plateau");
  set(22, 22, 101);
  check(!harris_is_peak(response, 21, 21) && harris_is_peak(response, 22, 22), "NMS drops a smaller neighbour");

  std::vector<int64_t> flat;
  harris_response(constant_frame(300), flat);
  bool zero = true;
  for (int64_t r : flat) zero = zero && r == 0;
  check(zero, "response of a constant image is 0");

  check(harris_grid_row_complete(0, 47) && !harris_grid_row_complete(0, 46), "grid row 0 needs 47 rows");
  check(!harris_grid_row_complete(11, 479) && harris_grid_row_complete(11, 480), "grid row 11 needs 480 rows");
  check(detection_strength(int64_t{1} << 40) == 65535 && detection_strength(0x30000) == 3, "strength");

  uint16_t masks[kGridRows] = {};
  masks[5] = 0xFFFF;
  uint16_t open[kGridRows] = {};
  HarrisResult all = harris_detect(blob_frame(0, 0), kHeight, 0, open);
  HarrisResult found = harris_detect(blob_frame(0, 0), kHeight, 0, masks);
  bool masked = true;
  for (const Detection& d : found.detections) masked = masked && d.cell / kGridColumns != 5;
  int in_row = 0;
  for (const Detection& d : all.detections) in_row += d.cell / kGridColumns == 5;
  check(in_row > 0 && masked && found.detections.size() + in_row == all.detections.size(),
        "reserved grid row gives no detections");
  HarrisResult strict = harris_detect(blob_frame(0, 0), kHeight, 0x100000, open);
  check(strict.detections.empty(), "weak blobs stay below the default threshold");
}

void test_lk_arithmetic() {
  check(wrap20(0x80000) == -524288 && wrap20(-524289) == 524287 && wrap20(1000) == 1000, "wrap20");
  check(sat_bits(40000, 16) == 32767 && sat_bits(-40000, 16) == -32768 && sat_bits(-5, 16) == -5, "sat16");
  check(sat_bits(1 << 20, 18) == 131071 && sat_bits(-(1 << 20), 18) == -131072, "sat18");
  check(normal_shift((1 << 17) - 1, 5) == 0 && normal_shift(1 << 17, 0) == 1 && normal_shift(0, 1 << 20) == 4,
        "sh normalisation");
  int s = 26 - 3;
  int64_t half = int64_t{1} << (s - 1);
  check(round_shift(-3 * half, s) == -1, "eta -1.5 rounds to -1");
  check(round_shift(-5 * half, s) == -2, "eta -2.5 rounds to -2");
  check(round_shift(-half, s) == 0 && round_shift(-half - 1, s) == -1, "eta -0.5 rounds to 0");
  check(round_shift(3 * half, s) == 2, "eta 1.5 rounds to 2");
}

void test_lk_tracks() {
  LkConfig config;
  Pyramid flat = build_pyramid(constant_frame(500), kHeight, false);
  LkResult result = lk_fixed_track(flat, flat, 320 << 8, 240 << 8, 320 << 8, 240 << 8, config, nullptr);
  check(result.status == kSingular && result.x == (320 << 8), "constant image is singular at level 2");

  Frame edge = constant_frame(100);
  for (int y = 0; y < kHeight; ++y)
    for (int x = 320; x < kWidth; ++x) edge.pixels[static_cast<size_t>(y) * kWidth + x] = 900;
  Pyramid edged = build_pyramid(edge, kHeight, false);
  LkTrace trace;
  result = lk_fixed_track(edged, edged, 320 << 8, 240 << 8, 320 << 8, 240 << 8, config, &trace);
  check(result.status == kSingular && trace.level[2].det <= 0, "straight edge has det <= 0");

  Pyramid before = build_pyramid(blob_frame(0, 0), kHeight, false);
  Pyramid after = build_pyramid(blob_frame(2.5, -1.75), kHeight, false);
  result = lk_fixed_track(before, after, 300 << 8, 240 << 8, 300 << 8, 240 << 8, config, nullptr);
  double ex = result.x / 256.0 - 302.5;
  double ey = result.y / 256.0 - 238.25;
  check(result.status == kConverged && ex * ex + ey * ey < 0.1 * 0.1, "blob shift of (2.5, -1.75) is found");
  check(result.iterations >= 1 && result.iterations <= config.cap && result.residual > 0, "level 0 counters");

  Pyramid short_before = build_pyramid(blob_frame(0, 0), 100, false);
  Pyramid short_after = build_pyramid(blob_frame(0, 0), 100, false);
  Pyramid lost_after = build_pyramid(blob_frame(0, 0), 100, true);
  result = lk_fixed_track(short_before, after, 300 << 8, 240 << 8, 300 << 8, 240 << 8, config, nullptr);
  check(result.status == kTemplateLost && result.x == (300 << 8), "template rows never committed");
  result = lk_fixed_track(before, short_after, 300 << 8, 240 << 8, 300 << 8, 240 << 8, config, nullptr);
  check(result.status == kShortFrame, "search rows never committed");
  result = lk_fixed_track(before, lost_after, 300 << 8, 240 << 8, 300 << 8, 240 << 8, config, nullptr);
  check(result.status == kCameraLost, "search rows of a lost frame");
  result = lk_fixed_track(short_before, short_after, 300 << 8, 240 << 8, 300 << 8, 240 << 8, config, nullptr);
  check(result.status == kTemplateLost, "template loss takes precedence over a short frame");
  result = lk_fixed_track(before, after, 300 << 8, 60 << 8, 300 << 8, 60 << 8, config, nullptr);
  check(result.status != kShortFrame && result.status != kTemplateLost, "rows above the frame end read fine");
}

void test_rejection() {
  check(!rejection_test(3, 64, 3) && rejection_test(4, 64, 3) && !rejection_test(918000, 1, 0),
        "rejection needs 64 R strictly above LK_REJECT x A, and LK_REJECT 0 disables it");

  // Clean shift: 64 R / A is about 3.5
  Pyramid before = build_pyramid(blob_frame(0, 0), kHeight, false);
  Frame shifted = blob_frame(2.5, -1.75);
  Pyramid after = build_pyramid(shifted, kHeight, false);
  LkConfig off;
  off.reject = 0;
  LkTrace reference;
  LkResult base = lk_fixed_track(before, after, 300 << 8, 240 << 8, 300 << 8, 240 << 8, off, &reference);
  int64_t texture = 0;
  for (int i = 1; i <= 15; ++i)
    for (int j = 1; j <= 15; ++j)
      texture += std::abs(reference.level[0].templ[i][j + 1] - reference.level[0].templ[i][j - 1]) +
                 std::abs(reference.level[0].templ[i + 1][j] - reference.level[0].templ[i - 1][j]);
  check(base.status == kConverged && reference.texture_sum == texture && reference.texture_sum > 0 &&
            reference.residual_sum == reference.level[0].iterations.back().abs_sum &&
            base.residual == std::min<int64_t>(65535, reference.residual_sum >> 4),
        "R and A of the level-0 window");

  // Floating-point sums on the same scale. Without noise the fixed-point R
  // is mostly the 8-bit rounding of level 0, so the ratios are compared
  // where an occluder dominates the residual.
  Frame covered_once = occluded(shifted, 295, 236, 9, 512);
  LkTrace covered_trace;
  lk_fixed_track(before, build_pyramid(covered_once, kHeight, false), 300 << 8, 240 << 8, 300 << 8, 240 << 8, off,
                 &covered_trace);
  FloatResult covered_float = lk_float_track(build_float_pyramid(blob_frame(0, 0)), build_float_pyramid(covered_once),
                                             300, 240, 300, 240, FloatConfig());
  double fixed_ratio = 64.0 * covered_trace.residual_sum / covered_trace.texture_sum;
  check(covered_float.converged && std::fabs(covered_float.texture_sum * 16 / covered_trace.texture_sum - 1) < 0.01 &&
            std::fabs(covered_float.rejection_ratio() / fixed_ratio - 1) < 0.05,
        "floating-point ratio on the LK_REJECT scale");

  // Every LK_REJECT changes the status only, and exactly by the rule
  auto sweep = [&](const Pyramid& search, int expected_base, const std::vector<int>& rejected_at,
                   const std::string& name) {
    LkTrace t;
    LkResult plain = lk_fixed_track(before, search, 300 << 8, 240 << 8, 300 << 8, 240 << 8, off, &t);
    bool ok = plain.status == expected_base;
    std::vector<int> seen;
    for (int reject = 0; reject <= 255; ++reject) {
      LkConfig config;
      config.reject = reject;
      LkResult r = lk_fixed_track(before, search, 300 << 8, 240 << 8, 300 << 8, 240 << 8, config, nullptr);
      bool expected = rejection_test(t.residual_sum, t.texture_sum, reject);
      ok = ok && r.status == (expected ? kRejected : plain.status) && r.x == plain.x && r.y == plain.y &&
           r.residual == plain.residual && r.iterations == plain.iterations;
      if (r.status == kRejected) seen.push_back(reject);
    }
    for (int reject : rejected_at) ok = ok && std::find(seen.begin(), seen.end(), reject) != seen.end();
    for (int reject : {0, 1, kDefaultLkReject, 255})
      if (std::find(rejected_at.begin(), rejected_at.end(), reject) == rejected_at.end())
        ok = ok && std::find(seen.begin(), seen.end(), reject) == seen.end();
    check(ok, name);
  };
  sweep(after, kConverged, {1, 3}, "clean shift rejected below its ratio only, never at 0, the default or 255");
  sweep(build_pyramid(occluded(shifted, 295, 236, 9, 512), kHeight, false), kConverged, {1, kDefaultLkReject},
        "flat occluder on a quarter of the window rejected at the default, kept at 255");
  sweep(build_pyramid(occluded(shifted, 300, 236, 9, 200), kHeight, false), kCapReached, {1, kDefaultLkReject, 255},
        "dark flat occluder at the cap rejected at 255");

  // Bias-free sum at LK_CAP 1 under a brightness offset takes m from level 1
  check(window_mean(112) == 0 && window_mean(113) == 1 && window_mean(-113) == -1 && window_mean(338) == 2 &&
            window_mean(-337) == -1,
        "window mean rounds to nearest");
  Frame brighter = shifted;
  for (uint16_t& p : brighter.pixels) p = static_cast<uint16_t>(std::min(1023, p + 8));
  Pyramid brighter_pyramid = build_pyramid(brighter, kHeight, false);
  LkConfig single;
  single.cap = 1;
  single.reject = 12;
  LkTrace offset_trace;
  LkResult offset_result =
      lk_fixed_track(before, brighter_pyramid, 300 << 8, 240 << 8, 300 << 8, 240 << 8, single, &offset_trace);
  int64_t level1_mean = window_mean(offset_trace.level[1].iterations.back().sum);
  int64_t centred = 0;
  for (int i = 1; i <= 15; ++i) {
    for (int j = 1; j <= 15; ++j) {
      int sample = bilinear_sample(brighter_pyramid.level[0], offset_trace.level[0].iterations[0].qx + 256 * (j - 8),
                                   offset_trace.level[0].iterations[0].qy + 256 * (i - 8));
      centred += std::abs(offset_trace.level[0].templ[i][j] - sample - level1_mean);
    }
  }
  check(offset_result.status == kRejected && offset_trace.level[0].iterations.size() == 1 && level1_mean < -20 &&
            offset_trace.bias_free_sum == centred && 3 * offset_trace.bias_free_sum < offset_trace.residual_sum,
        "bias-free sum at LK_CAP 1 takes the mean of the last level-1 iteration");
  single.bias_free = true;
  check(lk_fixed_track(before, brighter_pyramid, 300 << 8, 240 << 8, 300 << 8, 240 << 8, single, nullptr).status ==
            kCapReached,
        "bias-free form keeps the offset track that the plain form rejects");

  // Out-of-patch keeps its status whatever the residual
  LkConfig strict;
  strict.reject = 1;
  LkTrace lost;
  LkResult outside = lk_fixed_track(before, build_pyramid(occluded(shifted, 305, 236, 9, 200), kHeight, false),
                                    300 << 8, 240 << 8, 300 << 8, 240 << 8, strict, &lost);
  check(outside.status == kOutOfPatch && lost.texture_sum > 0 &&
            rejection_test(lost.residual_sum, lost.texture_sum, 255),
        "out-of-patch goes ahead of rejection");

  // Rejected tracks end, the same tracks with LK_REJECT 0 go on
  Frame covered = shifted;
  const int corners[4][2] = {{276, 218}, {312, 249}, {315, 288}, {327, 269}};
  for (const auto& corner : corners) covered = occluded(covered, corner[0] - 5, corner[1] - 4, 9, 512);
  std::set<uint32_t> rejected_ids;
  size_t seen_later[2] = {0, 0};
  for (int reject : {kDefaultLkReject, 0}) {
    CameraManager manager(0);
    FrameConfig config;
    config.lk_reject = reject;
    Frame first = blob_frame(0, 0);
    const Frame* sequence[3] = {&first, &covered, &covered};
    std::vector<Record> records[3];
    for (int frame = 0; frame < 3; ++frame) {
      CameraFrame input;
      input.frame = sequence[frame];
      input.rows = kHeight;
      manager.process(static_cast<uint32_t>(frame), input, config, 0, nullptr, records[frame]);
    }
    for (const Record& r : records[1])
      if (reject && r.status == kRejected) rejected_ids.insert(r.id);
    for (const Record& r : records[2]) seen_later[reject ? 0 : 1] += rejected_ids.count(r.id);
  }
  check(rejected_ids.size() >= 4 && seen_later[0] == 0 && seen_later[1] == rejected_ids.size(),
        "a rejected track is not predicted, and is with LK_REJECT 0");

  // Register and names
  RegisterFile registers;
  std::string error;
  uint32_t address = 0;
  check(registers.read(0x038) == 17 && registers.config().lk_reject == 17, "LK_REJECT reset value");
  registers.write(0x038, 0x1FF, error);
  check(registers.read(0x038) == 0xFF && registers.config().lk_reject == 255, "LK_REJECT keeps bits 7:0");
  check(register_address("LK_REJECT", address) && address == 0x038 && std::string(register_name(0x038)) == "LK_REJECT",
        "LK_REJECT register name");
  check(std::string(status_name(kRejected)) == "rejected" && status_from_name("rejected") == 9 &&
            std::string(status_name(10)) == "invalid",
        "status name rejected");

  // With LK_REJECT 0 and PREDICTOR 0 the stream is that of release 1.0. The
  // hash was taken from the model of release 1.0 on this scene without the
  // writes.
  Scene scene;
  check(parse_scene("size = 640x480\nframes = 4\nnoise = 1.0\n"
                    "camera0 = seed=501 motion=translation vx=2.5 vy=-1.25\n"
                    "camera1 = seed=602 motion=translation vx=-3.0 vy=2.0\n"
                    "camera2 = seed=703 motion=rotation rotation=0.8\n"
                    "camera3 = seed=804 motion=zoom zoom=1.01\n"
                    "write = frame=0 register=LK_REJECT value=0\n"
                    "write = frame=0 register=PREDICTOR value=0\n",
                    scene, error),
        "scene with LK_REJECT and PREDICTOR writes parses");
  Texture textures[kCameras];
  for (int c = 0; c < kCameras; ++c) textures[c].build(scene.camera[c].seed);
  SystemModel system(scene);
  std::vector<Packet> packets;
  bool ran = true;
  for (int frame = 0; frame < scene.frames && ran; ++frame) {
    Frame frames[kCameras];
    const Frame* pointers[kCameras];
    for (int c = 0; c < kCameras; ++c) {
      frames[c] = render_frame(scene, textures[c], c, frame);
      pointers[c] = &frames[c];
    }
    ran = system.trigger(frame, pointers, nullptr, packets, error);
  }
  check(ran && tracking_packets(packets).size() == 3153 && stream_hash(packets) == 0x8057c3a03cd7e9d1ull,
        "stream at LK_REJECT 0 and PREDICTOR 0 equals the release 1.0 stream");

  // With PREDICTOR 0 the stream is that of release 1.1, with a fast camera
  // and a camera loss. The hash was taken from the model of release 1.1 on
  // this scene without the write.
  const char* fast =
      "size = 640x480\nframes = 4\nnoise = 1.0\n"
      "camera0 = seed=501 motion=translation vx=2.5 vy=-1.25\n"
      "camera1 = seed=602 motion=translation vx=-3.0 vy=2.0\n"
      "camera2 = seed=703 motion=rotation rotation=0.8\n"
      "camera3 = seed=804 motion=translation vx=1.0 vy=24.0\n"
      "event = lost camera=1 frame=2 rows=200 until=3\n";
  uint64_t hashes[2] = {0, 0};
  size_t sizes[2] = {0, 0};
  for (int predictor = 0; predictor < 2; ++predictor) {
    check(parse_scene(std::string(fast) + "write = frame=0 register=PREDICTOR value=" + std::to_string(predictor) + "\n",
                      scene, error),
          "scene with a fast camera and a loss parses");
    SystemModel model(scene);
    packets.clear();
    ran = true;
    for (int frame = 0; frame < scene.frames && ran; ++frame) {
      Frame frames[kCameras];
      const Frame* pointers[kCameras];
      for (int c = 0; c < kCameras; ++c) {
        frames[c] = render_frame(scene, textures[c], c, frame);
        pointers[c] = &frames[c];
      }
      ran = model.trigger(frame, pointers, nullptr, packets, error);
    }
    hashes[predictor] = ran ? stream_hash(packets) : 0;
    sizes[predictor] = tracking_packets(packets).size();
  }
  check(sizes[0] == 3155 && hashes[0] == 0xe0c0cb6139c44bfdull, "stream at PREDICTOR 0 equals the release 1.1 stream");
  check(hashes[1] != hashes[0], "stream at PREDICTOR 1 differs from release 1.1 on the fast camera");
}

void test_manager() {
  TrackEntry older, younger;
  older.age = 5;
  older.prev_cell = 90;
  younger.age = 4;
  younger.prev_cell = 3;
  check(keeps_cell(older, younger) && !keeps_cell(younger, older), "higher age keeps the cell");
  TrackEntry low = older, high = older;
  low.prev_cell = 17;
  high.prev_cell = 18;
  check(keeps_cell(low, high) && !keeps_cell(high, low), "equal age, lower frame-N cell keeps the cell");

  int64_t px = 0, py = 0;
  predict(100 << 8, 100 << 8, 40 << 8, 130 << 8, px, py);
  check(px == (148 << 8) && py == (70 << 8), "velocity clamp of 48 px per component");
  predict(630 << 8, 10 << 8, 620 << 8, 10 << 8, px, py);
  check(!inside_image(px, py) && inside_image(639 << 8 | 255, 479 << 8), "prediction leaving the image");
  check(!inside_image(-1, 0), "negative fraction is outside");

  RegisterFile registers;
  std::string error;
  registers.write(0x024, 0, error);
  check(registers.config().lk_cap == 1, "LK_CAP 0 stores 1");
  registers.write(0x024, 11, error);
  check(registers.config().lk_cap == 10, "LK_CAP above 10 stores 10");
  registers.write(0x010, 10, error);
  registers.write(0x028, 0x104, error);
  check(registers.config().trig_period == 1000 && registers.config().lk_epsilon == 4, "TRIG_PERIOD and LK_EPSILON");
  registers.write(0x000, 7, error);
  check(registers.read(0x000) == 0x5056494F && registers.read(0x100) == 0, "read-only and unmapped");
  check(registers.write(0x008, 0x0D, error) && registers.config().trigger_enable == 0xD &&
            registers.read(0x008) == 0x0D,
        "CONTROL write stopping camera 1 and the IMU");

  // Camera 1 without its trigger for frame 1
  Scene scene;
  check(parse_scene("size = 640x480\nframes = 3\ncamera0 = seed=1\ncamera1 = seed=2\ncamera2 = seed=3\n"
                    "camera3 = seed=4\nwrite = frame=1 register=CONTROL value=0x1D\n"
                    "write = frame=2 register=CONTROL value=0x1F\n",
                    scene, error),
        "scene with CONTROL writes parses");
  SystemModel system(scene);
  Frame flat;
  flat.rows = kHeight;
  flat.pixels.assign(static_cast<size_t>(kWidth) * kHeight, 512);
  const Frame* frames[kCameras] = {&flat, &flat, &flat, &flat};
  std::vector<Packet> packets;
  bool ran = true;
  for (int frame = 0; frame < 3; ++frame) ran = ran && system.trigger(frame, frames, nullptr, packets, error);
  int flagged = 0, others = 0;
  for (const Packet& packet : packets) {
    if (packet.type != kPacketHeader || packet.header.frame != 2) continue;
    if (packet.header.camera == 1) flagged += packet.header.event_flags == kFlagNoFrame;
    else others += packet.header.event_flags != 0;
  }
  check(ran && flagged == 1 && others == 0, "disabled trigger gives a NO_FRAME frame for its camera only");

  // Flags seen after the close reach the next header but not the statistics
  Scene late_scene;
  check(parse_scene("size = 640x480\nframes = 2\ncamera0 = seed=1\ncamera1 = seed=2\ncamera2 = seed=3\n"
                    "camera3 = seed=4\nevent = long_frame camera=0 frame=0\n"
                    "event = untriggered camera=1 frame=0\nevent = long_line camera=2 frame=0\n",
                    late_scene, error),
        "scene with late flags parses");
  SystemModel late_system(late_scene);
  packets.clear();
  ran = late_system.trigger(0, frames, nullptr, packets, error) &&
        late_system.trigger(1, frames, nullptr, packets, error);
  uint8_t header_flags[kCameras] = {0, 0, 0, 0}, statistics_flags[kCameras] = {0, 0, 0, 0};
  for (const Packet& packet : packets) {
    if (packet.type == kPacketHeader && packet.header.frame == 1)
      header_flags[packet.header.camera] = packet.header.event_flags;
    if (packet.type == kPacketStatistics && packet.statistics.frame == 0)
      statistics_flags[packet.statistics.camera] = packet.statistics.event_flags;
  }
  check(ran && header_flags[0] == kFlagLongFrame && header_flags[1] == kFlagUntriggered &&
            header_flags[2] == kFlagLongLine && statistics_flags[0] == 0 && statistics_flags[1] == 0 &&
            statistics_flags[2] == kFlagLongLine,
        "LONG_FRAME and UNTRIGGERED in the next header only, LONG_LINE in both");
}

void test_stream(const std::string& build) {
  Header h;
  h.camera = 2;
  h.lost_now = true;
  h.frame = 77;
  h.timestamp = 856347;
  h.event_frame = 76;
  h.event_flags = kFlagShort | kFlagLongLine;
  Record r;
  r.camera = 3;
  r.status = kCapReached;
  r.cell = 191;
  r.frame = 77;
  r.id = 65535;
  r.age = 255;
  r.iterations = 10;
  r.x = -1234;
  r.y = 479 * 256 + 255;
  r.residual = 4321;
  r.timestamp = 856347;
  std::vector<uint32_t> words;
  pack_header(h, words);
  pack_record(r, words);
  check(words.size() == 12 && words[0] == 0xA1048001u && words[3] == 0x004C0A00u, "header words");
  check(words[5] == 0xA206C2BFu && words[7] == 0xFFFFFF0Au && words[8] == 0xFFFFFB2Eu, "record words");
  std::vector<uint8_t> bytes = words_to_bytes(words);
  check(bytes[0] == 0x01 && bytes[3] == 0xA1, "little-endian byte order");
  std::vector<Packet> packets;
  std::string error;
  bool ok = decode_stream(bytes, packets, error);
  check(ok && packets.size() == 2 && packets[1].record.x == -1234 && packets[1].record.id == 65535 &&
            packets[0].header.event_flags == (kFlagShort | kFlagLongLine),
        "stream round trip");

  // Corrupted streams must be reported
  std::vector<uint8_t> bad = bytes;
  bad[3] = 0xB1;
  packets.clear();
  check(!decode_stream(bad, packets, error) && error.find("sync") != std::string::npos, "bad sync is reported");
  bad = bytes;
  bad.resize(bytes.size() - 4);
  packets.clear();
  check(!decode_stream(bad, packets, error), "truncated packet is reported");
  bad = bytes;
  bad[21] = static_cast<uint8_t>((bad[21] & 0xF0) | 0x09);
  packets.clear();
  check(decode_stream(bad, packets, error) && packets[1].record.status == kRejected &&
            format_packet(packets[1]).find("rejected") != std::string::npos,
        "status 9 decodes as rejected");
  bad[21] = static_cast<uint8_t>((bad[21] & 0xF0) | 0x0A);
  packets.clear();
  check(!decode_stream(bad, packets, error), "status above 9 is reported");

  // The decoder tool itself must fail on the corrupted file
  std::string path = build + "/selftest_corrupt.bin";
  FILE* file = std::fopen(path.c_str(), "wb");
  bad = bytes;
  bad[23] = 0x52;
  if (file) {
    std::fwrite(bad.data(), 1, bad.size(), file);
    std::fclose(file);
  }
  std::string command = build + "/pv_decode " + path + " > /dev/null 2>&1";
  int status = std::system(command.c_str());
  check(file && status != 0 && status != -1, "pv_decode exits non-zero on a corrupted stream");
  std::string good_path = build + "/selftest_good.bin";
  file = std::fopen(good_path.c_str(), "wb");
  if (file) {
    std::fwrite(bytes.data(), 1, bytes.size(), file);
    std::fclose(file);
  }
  command = build + "/pv_decode " + good_path + " > /dev/null 2>&1";
  check(file && std::system(command.c_str()) == 0, "pv_decode accepts the good stream");
}

// Winner of every cell on the spot at the cell's lowest candidate row
bool spots_at_cell_bottoms(const Frame& frame) {
  uint16_t open[kGridRows] = {};
  HarrisResult found = harris_detect(frame, kHeight, 32768, open);
  for (int cell = 0; cell < kCells; ++cell) {
    int g = cell / kGridColumns;
    int c = cell % kGridColumns;
    if (!found.has_winner[cell] || found.winner[cell].x != 40 * c + 20 ||
        found.winner[cell].y != (g == 11 ? 471 : 40 * g + 39))
      return false;
  }
  return true;
}

void test_scene() {
  Scene scene;
  std::string error;
  bool ok = parse_scene(
      "size = 640x480\nframes = 2\n"
      "camera0 = seed=1 texture=cells vx=1.5 vy=-1 contrast=0.55 step_frame=1 step_contrast=1.045\n"
      "camera1 = seed=2 texture=cells contrast=0.5 step_frame=1 step_contrast=0.95\n"
      "camera2 = seed=3\ncamera3 = seed=4\n",
      scene, error);
  check(ok && scene.camera[0].texture == "cells" && scene.camera[0].step_frame == 1 &&
            scene.camera[2].texture == "procedural" && scene.camera[2].contrast == 1.0,
        "cells scene parses");
  Texture unused;
  Frame first = render_frame(scene, unused, 0, 0);
  check(spots_at_cell_bottoms(first), "cells texture puts every winner at its cell bottom");
  check(!spots_at_cell_bottoms(render_frame(scene, unused, 0, 1)), "moved spots leave the cell bottoms");

  // Contrast step about mid-scale, without motion
  Frame before = render_frame(scene, unused, 1, 0);
  Frame after = render_frame(scene, unused, 1, 1);
  int low = before.pixels[39 * kWidth + 20] - 512;
  int high = after.pixels[39 * kWidth + 20] - 512;
  check(low > 200 && std::abs(high * 10 - low * 19) <= 15, "contrast step scales about mid-scale");

  const char* bad[] = {
      "camera0 = seed=1 texture=bricks",
      "camera0 = seed=1 step_contrast=2",
      "camera0 = seed=1 contrast=0",
      "camera0 = seed=1 step_frame=-1 step_contrast=2",
  };
  for (const char* line : bad) {
    std::string text = std::string("size = 640x480\n") + line + "\ncamera1 = seed=2\ncamera2 = seed=3\ncamera3 = seed=4\n";
    check(!parse_scene(text, scene, error), std::string("scene rejected: ") + line);
  }

  // short_line lengths
  const std::string cameras =
      "size = 640x480\ncamera0 = seed=1\ncamera1 = seed=2\ncamera2 = seed=3\ncamera3 = seed=4\n";
  check(parse_scene(cameras + "event = short_line camera=0 frame=0 row=5 length=640\n", scene, error),
        "short_line of 640 pixels parses");
  for (const char* length : {"0", "641"}) {
    Scene rejected;
    std::string text = cameras + "event = short_line camera=0 frame=0 row=5 length=" + length + "\n";
    check(!parse_scene(text, rejected, error), std::string("short_line rejected: length ") + length);
  }
}

void test_objects() {
  Scene scene;
  std::string error;
  bool ok = parse_scene(
      "size = 640x480\nframes = 3\nnoise = 0\n"
      "camera0 = seed=11 motion=translation vx=1.0 vy=0.5\ncamera1 = seed=12 gain_frame=1 gain=1.03\n"
      "camera2 = seed=13\ncamera3 = seed=14\n"
      "object = camera=0 shape=disc diameter=120 x=320 y=240 vx=5.0 texture=procedural seed=77\n"
      "object = camera=0 shape=rectangle width=60 height=40 x=100 y=100 vy=-3 value=0.25\n"
      "object = camera=0 shape=rectangle width=100 height=100 x=500 y=330 vx=-14 value=0.5\n",
      scene, error);
  check(ok && scene.camera[0].objects.size() == 3 && scene.camera[0].objects[0].texture == "procedural" &&
            scene.camera[0].objects[1].height == 40 && scene.camera[1].gain_frame == 1 && scene.camera[1].gain == 1.03,
        "objects and gain parse");
  const char* bad[] = {
      "object = camera=4 shape=disc diameter=10 x=1 y=1",
      "object = camera=0 shape=disc width=10 x=1 y=1",
      "object = camera=0 shape=rectangle width=10 x=1 y=1",
      "object = camera=0 shape=disc diameter=10 x=1 y=1 texture=procedural value=0.3",
      "object = camera=0 shape=star diameter=10 x=1 y=1",
      "camera0 = seed=1 gain=1.03",
  };
  for (const char* line : bad) {
    std::string text = std::string("size = 640x480\ncamera0 = seed=1\ncamera1 = seed=2\ncamera2 = seed=3\n"
                                   "camera3 = seed=4\n") + line + "\n";
    Scene rejected;
    check(!parse_scene(text, rejected, error), std::string("scene rejected: ") + line);
  }

  // Flat object value, layer map and the gain about black
  Texture background;
  background.build(scene.camera[0].seed);
  std::vector<Texture> objects = build_object_textures(scene.camera[0]);
  LayerMap layers[2];
  Frame frames[2];
  for (int f = 0; f < 2; ++f) frames[f] = render_frame(scene, background, objects, 0, f, &layers[f]);
  check(frames[0].at(100, 100) == 288 && layers[0][100 * kWidth + 100] == 2 && layers[1][97 * kWidth + 100] == 2 &&
            layers[0][240 * kWidth + 320] == 1 && layers[1][240 * kWidth + 325] == 1 && layers[0][5 * kWidth + 5] == 0,
        "flat object value and layer map");
  Texture plain;
  plain.build(scene.camera[1].seed);
  Frame dim = render_frame(scene, plain, 1, 0);
  Frame bright = render_frame(scene, plain, 1, 1);
  bool scaled = true;
  for (size_t i = 0; i < dim.pixels.size(); i += 997)
    scaled = scaled && (bright.pixels[i] == 1023 || std::fabs(bright.pixels[i] - 1.03 * dim.pixels[i]) <= 1.02);
  check(scaled, "gain frame scales every value about black");
  double x = 0, y = 0;
  object_centre(scene.camera[0].objects[1], 200, x, y);
  check(y > -40 && y < kHeight + 40 && std::fabs(x - 100) < 1e-9, "object wraps once outside the image");

  // A correct track on a textured occluder counts as good, and a covered
  // background track as bad
  uint16_t open[kGridRows] = {};
  HarrisResult found = harris_detect(frames[0], kHeight, kDefaultHarrisThreshold, open);
  Pyramid before = build_pyramid(frames[0], kHeight, false);
  Pyramid after = build_pyramid(frames[1], kHeight, false);
  FloatPyramid float_before = build_float_pyramid(frames[0]);
  FloatPyramid float_after = build_float_pyramid(frames[1]);
  LkConfig config;
  int object_good = 0, object_tracks = 0, covered_bad_rejected = 0, covered = 0;
  for (const Detection& d : found.detections) {
    int layer = visible_layer(layers[0], d.x, d.y);
    Affine from = layer_transform(scene, 0, layer, 0);
    Affine to = layer_transform(scene, 0, layer, 1);
    TrueMotion truth = true_motion(from, to, layer, d.x, d.y);
    bool inside = !window_disturbed(layers[0], layers[1], layer, d.x, d.y, truth.x, truth.y);
    bool hidden = layer == 0 && visible_layer(layers[1], truth.x, truth.y) != 0;
    if (!(layer == 1 && inside) && !hidden) continue;
    LkResult r = lk_fixed_track(before, after, d.x * 256, d.y * 256, d.x * 256, d.y * 256, config, nullptr);
    FloatResult f = lk_float_track(float_before, float_after, d.x, d.y, d.x, d.y, FloatConfig());
    Verdict verdict = rejection_verdict(r.x / 256.0, r.y / 256.0, f.x, f.y, truth.x, truth.y);
    if (layer == 1) {
      ++object_tracks;
      object_good += verdict == kGood && r.status != kRejected;
    } else {
      ++covered;
      covered_bad_rejected += verdict == kBad && r.status == kRejected;
    }
  }
  check(object_tracks >= 3 && object_good == object_tracks, "tracks on a textured occluder count as good and stay");
  check(covered >= 1 && covered_bad_rejected >= 1, "a covered background track is bad and rejected");
}

// ----------------------------------------------------------------------------
// Prediction of new detections
// ----------------------------------------------------------------------------

// Table of `count` tracks, each moved by (dx, dy) in 1/256 px, with status
void motion_table(TrackEntry table[kCells], LkResult results[kCells], int count, int32_t dx, int32_t dy,
                  int status) {
  for (int cell = 0; cell < kCells; ++cell) {
    table[cell] = TrackEntry();
    results[cell] = LkResult();
    if (cell >= count) continue;
    table[cell].valid = true;
    table[cell].prev_x = 320 << 8;
    table[cell].prev_y = 240 << 8;
    results[cell].status = status;
    results[cell].x = (320 << 8) + dx;
    results[cell].y = (240 << 8) + dy;
  }
}

FrameMotion table_motion(const TrackEntry table[kCells], const LkResult results[kCells], bool lost) {
  RowMotion rows[kGridRows];
  sum_row_motions(table, results, rows);
  return camera_motion(rows, 0, kGridRows - 1, lost);
}

void test_motion_arithmetic() {
  TrackEntry table[kCells];
  LkResult results[kCells];

  motion_table(table, results, 2, -3, 3, kConverged);
  results[1].x -= 1;
  results[1].y += 1;
  FrameMotion m = table_motion(table, results, false);
  check(m.sum_x == -7 && m.sum_y == 7 && m.count == 2 && m.x == -3 && m.y == 3,
        "motion quotient rounds toward zero on a negative sum");

  motion_table(table, results, 5, 900, -900, kRejected);
  results[1].status = kOutOfPatch;
  results[2].status = kSingular;
  results[3].status = kShortFrame;
  m = table_motion(table, results, false);
  check(m.count == 0 && m.sum_x == 0 && m.x == 0 && m.y == 0 && motion_quotient(0, 0) == 0,
        "motion of a frame without a converged or cap-reached track is 0");

  motion_table(table, results, 1, 20000, -5, kCapReached);
  results[1] = results[0];
  results[1].status = kRejected;
  table[1] = table[0];
  m = table_motion(table, results, false);
  check(m.count == 1 && m.x == kVelocityClamp && m.y == -5, "count 1 gives the clamped motion itself");

  motion_table(table, results, kCells, 0, 0, kConverged);
  int64_t expected_x = 0, expected_y = 0;
  for (int cell = 0; cell < kCells; ++cell) {
    results[cell].x += cell * 37 - 4000;
    results[cell].y -= cell * 11;
    expected_x += cell * 37 - 4000;
    expected_y -= cell * 11;
  }
  m = table_motion(table, results, false);
  check(m.count == 192 && m.sum_x == expected_x && m.x == static_cast<int32_t>(expected_x / 192) &&
            m.y == static_cast<int32_t>(expected_y / 192) && m.x == -466 && m.y == -1050,
        "count 192 divides the sum of every cell");

  motion_table(table, results, kCells, -70 * 256, 70 * 256, kConverged);
  m = table_motion(table, results, false);
  check(m.sum_x == -2359296 && m.sum_y == 2359296 && m.x == -kVelocityClamp && m.y == kVelocityClamp,
        "largest sum magnitude, 192 clamped motions of 48 px");

  m = table_motion(table, results, true);
  check(m.lost && m.count == 0 && m.sum_x == 0 && m.x == 0 && m.y == 0, "motion of a frame closed by loss is 0");
}

// Gaussian spots on a flat frame, alternately bright and dark
struct Spot {
  int x, y;
  int first_frame;
};

Frame spot_frame(const std::vector<Spot>& spots, int frame, int step_x, int step_y) {
  Frame out = constant_frame(512);
  int k = 0;
  for (const Spot& spot : spots) {
    double sign = k++ % 2 ? -1.0 : 1.0;
    if (frame < spot.first_frame) continue;
    int cx = spot.x + step_x * (frame - spot.first_frame);
    int cy = spot.y + step_y * (frame - spot.first_frame);
    for (int y = std::max(0, cy - 12); y <= std::min(kHeight - 1, cy + 12); ++y) {
      for (int x = std::max(0, cx - 12); x <= std::min(kWidth - 1, cx + 12); ++x) {
        double r2 = (x - cx) * (x - cx) + (y - cy) * (y - cy);
        uint16_t& p = out.pixels[static_cast<size_t>(y) * kWidth + x];
        p = static_cast<uint16_t>(std::lround(p + sign * 400 * std::exp(-r2 / (2 * 2.5 * 2.5))));
      }
    }
  }
  return out;
}

const Record* find_record(const std::vector<Record>& records, int status, uint32_t id) {
  for (const Record& r : records)
    if (r.status == status && r.id == id) return &r;
  return nullptr;
}

const Record* new_record_at(const std::vector<Record>& records, int x, int y) {
  for (const Record& r : records)
    if (r.status == kNew && r.x == x * 256 && r.y == y * 256) return &r;
  return nullptr;
}

void test_prediction() {
  // Fourteen tracks from frame 0 move by (10, -5) px a frame. Five spots
  // appear in frame 2: a merging pair (A in cell 32, B in cell 33), C whose
  // prediction leaves the image, D predicted into the cell of an older
  // track, and E predicted into the next cell.
  const int step_x = 10, step_y = -5;
  std::vector<Spot> spots;
  for (int g : {5, 9})
    for (int k = 1; k <= 13; k += 2) spots.push_back({40 * k + 8, 40 * g + 30, 0});
  const Spot a = {34, 100, 2}, b = {44, 112, 2}, c = {631, 300, 2}, d = {195, 225, 2}, e = {395, 421, 2};
  for (const Spot& spot : {a, b, c, d, e}) spots.push_back(spot);
  Frame frames[4];
  for (int n = 0; n < 4; ++n) frames[n] = spot_frame(spots, n, step_x, step_y);

  auto run = [&](bool predictor, bool cut, FrameMotion& m1, FrameMotion& m2, std::vector<Record> records[4],
                 TrackEntry table[kCells]) {
    CameraManager manager(0);
    FrameConfig config;
    config.harris_threshold = 0x40000;
    config.predictor = predictor;
    for (int n = 0; n < 4; ++n) {
      CameraFrame input;
      input.frame = &frames[n];
      input.rows = kHeight;
      if (cut && n == 2) {
        input.rows = 300;
        input.closed_by_loss = true;
      }
      if (cut && n == 3) {
        input.rows = 0;
        input.closed_by_loss = true;
        input.lost_at_trigger = true;
      }
      manager.process(static_cast<uint32_t>(n), input, config, 0, nullptr, records[n]);
      if (n == 1) m1 = manager.motion();
      if (n == 2) {
        m2 = manager.motion();
        std::copy(manager.table(), manager.table() + kCells, table);
      }
    }
  };

  FrameMotion m1, m2;
  std::vector<Record> records[4];
  TrackEntry table[kCells];
  run(true, false, m1, m2, records, table);
  check(m1.count == 14 && std::abs(m1.x - step_x * 256) < 13 && std::abs(m1.y - step_y * 256) < 13,
        "spot tracks give a camera motion of (10, -5) px");
  const Record* ra = new_record_at(records[2], a.x, a.y);
  const Record* rb = new_record_at(records[2], b.x, b.y);
  const Record* rc = new_record_at(records[2], c.x, c.y);
  const Record* rd = new_record_at(records[2], d.x, d.y);
  const Record* re = new_record_at(records[2], e.x, e.y);
  check(ra && rb && rc && rd && re && ra->cell == 32 && rb->cell == 33 && rd->cell == 84 && re->cell == 169,
        "new records of frame 2 at their detection cells");
  if (!(ra && rb && rc && rd && re)) return;

  const TrackEntry& te = table[170];
  check(te.valid && te.id == re->id && te.age == 0 && te.prev_cell == 169 && te.prev_x == e.x * 256 &&
            te.prev_y == e.y * 256 && te.pred_x == e.x * 256 + m1.x && te.pred_y == e.y * 256 + m1.y,
        "new detection predicted to d + m(N - 1) in the cell of its prediction");
  check(!table[169].valid, "new detection leaves its own cell free");

  const Record* out = find_record(records[3], kOutOfPatch, rc->id);
  check(out && out->cell == kNoCell && out->age == 0 && out->x == c.x * 256 + m1.x && out->y == c.y * 256 + m1.y &&
            out->iterations == 0 && out->residual == 0 && out->frame == 3,
        "prediction outside the image ends out-of-patch with cell 255 and age 0");

  const Record* merged = find_record(records[3], kMerged, rb->id);
  check(table[33].valid && table[33].id == ra->id && merged && merged->cell == 33 && merged->age == 0 &&
            merged->x == b.x * 256 + m1.x && merged->y == b.y * 256 + m1.y,
        "two new predictions in one cell, the lower detection cell keeps it");

  const Record* lost_merge = find_record(records[3], kMerged, rd->id);
  check(table[85].valid && table[85].age == 2 && table[85].id != rd->id && lost_merge && lost_merge->cell == 85 &&
            lost_merge->age == 0 && lost_merge->x == d.x * 256 + m1.x && lost_merge->y == d.y * 256 + m1.y,
        "new detection loses its predicted cell to an older track");

  // Predictor bit 0 predicts every detection to d
  std::vector<Record> plain[4];
  TrackEntry plain_table[kCells];
  FrameMotion p1, p2;
  run(false, false, p1, p2, plain, plain_table);
  const Record* refined = find_record(plain[3], kOutOfPatch, rc->id);
  check(p1.x == m1.x && plain_table[169].valid && plain_table[169].pred_x == e.x * 256 &&
            plain_table[169].pred_y == e.y * 256 && (!refined || refined->cell == 127),
        "predictor bit 0 predicts a new detection to d");

  // Frame 2 cut by a loss after 300 rows
  std::vector<Record> cut[4];
  TrackEntry cut_table[kCells];
  FrameMotion c1, c2;
  run(true, true, c1, c2, cut, cut_table);
  bool at_detection = true;
  int lost_new = 0;
  for (const Spot& spot : {a, b, d}) {
    const Record* fresh = new_record_at(cut[2], spot.x, spot.y);
    const Record* lost = fresh ? find_record(cut[3], kCameraLost, fresh->id) : nullptr;
    at_detection = at_detection && lost && lost->cell == fresh->cell && lost->x == spot.x * 256 &&
                   lost->y == spot.y * 256 && lost->age == 0;
    lost_new += lost != nullptr;
  }
  check(c1.x != 0 && c2.lost && c2.count == 0 && c2.x == 0 && at_detection && lost_new == 3 &&
            !new_record_at(cut[2], c.x, c.y),
        "detections of a frame cut by a loss end camera-lost at d in their own cells, with m = 0");
}

void test_head_turn() {
  Scene scene;
  std::string error;
  bool ok = parse_scene("size = 640x480\nframes = 90\n"
                        "camera0 = seed=1 motion=turn speed=40 direction=225\n"
                        "camera1 = seed=2 motion=turn speed=40 direction=100 rotation=2\n"
                        "camera2 = seed=3\ncamera3 = seed=4\n",
                        scene, error);
  check(ok && scene.camera[1].motion.type == "turn" && scene.camera[1].motion.rest == 10 &&
            scene.camera[1].motion.turn == 30,
        "head turn scene parses with rest 10 and turn 30");
  const Motion& m = scene.camera[0].motion;
  check(turn_profile(m, 9) == 0 && turn_profile(m, 10) == 0 && std::fabs(turn_profile(m, 25) - 1) < 1e-12 &&
            std::fabs(turn_profile(m, 65) + 1) < 1e-12 && turn_profile(m, 40) == 0 && turn_profile(m, 80) == 0 &&
            std::fabs(turn_profile(m, 15) - 0.25) < 1e-12,
        "head turn profile rests, peaks at frame 25 and turns back at frame 65");

  // The image centre moves by the peak speed along the direction, also on
  // the rotating camera
  double x = 0, y = 0;
  map_point(camera_transform(scene, 0, 25), camera_transform(scene, 0, 26), 319.5, 239.5, x, y);
  bool straight = std::fabs(x - 319.5 + 40 * std::sqrt(0.5)) < 1e-9 && std::fabs(y - 239.5 + 40 * std::sqrt(0.5)) < 1e-9;
  map_point(camera_transform(scene, 1, 25), camera_transform(scene, 1, 26), 319.5, 239.5, x, y);
  double dx = x - 319.5, dy = y - 239.5;
  bool rotating = std::fabs(dx - 40 * std::cos(100 * M_PI / 180)) < 1e-9 && std::fabs(dy - 40 * std::sin(100 * M_PI / 180)) < 1e-9;
  double cx = 0, cy = 0;
  map_point(camera_transform(scene, 1, 25), camera_transform(scene, 1, 26), 319.5 + 100, 239.5, cx, cy);
  double turned = std::atan2(cy - dy - 239.5, cx - dx - 319.5) * 180 / M_PI;
  check(straight && rotating && std::fabs(std::fabs(turned) - 2) < 1e-9, "head turn moves 40 px along its direction and rotates 2 degrees");
  check(!parse_scene("size = 640x480\ncamera0 = seed=1 motion=turn turn=0\ncamera1 = seed=2\ncamera2 = seed=3\n"
                     "camera3 = seed=4\n",
                     scene, error),
        "scene rejected: turn of zero frames");
}

void test_predictor_register() {
  RegisterFile registers;
  std::string error;
  uint32_t address = 0;
  check(registers.read(0x03C) == 1 && registers.config().predictor, "PREDICTOR reset value 1");
  registers.write(0x03C, 0xFFFFFFFE, error);
  check(registers.read(0x03C) == 0 && !registers.config().predictor, "PREDICTOR stores bit 0 only");
  registers.write(0x03C, 3, error);
  check(registers.read(0x03C) == 1 && registers.config().predictor, "PREDICTOR write of 3 reads 1");
  check(register_address("PREDICTOR", address) && address == 0x03C && std::string(register_name(0x03C)) == "PREDICTOR",
        "PREDICTOR register name");
  Predictor predictor = Predictor::kMean;
  check(predictor_from_name("band", predictor) && predictor == Predictor::kBand &&
            std::string(predictor_name(Predictor::kRows)) == "rows" && !predictor_from_name("median", predictor),
        "predictor candidate names");
}


// ----------------------------------------------------------------------------
// Exposure statistics and image stream
// ----------------------------------------------------------------------------

Frame pattern_frame(uint16_t (*value)(int x, int y)) {
  Frame frame = make_frame(kWidth, kHeight);
  for (int y = 0; y < kHeight; ++y)
    for (int x = 0; x < kWidth; ++x) frame.pixels[static_cast<size_t>(y) * kWidth + x] = value(x, y);
  return frame;
}

// Bins listed as (bin, count), every other bin 0
bool only_bins(const FrameStatistics& s, const std::vector<std::pair<int, uint32_t>>& expected) {
  uint32_t wanted[kBins] = {};
  for (const auto& item : expected) wanted[item.first] = item.second;
  return std::equal(s.bins, s.bins + kBins, wanted);
}

void test_statistics() {
  FrameStatistics s = frame_statistics(constant_frame(512), kHeight);
  check(only_bins(s, {{32, 307200}}) && s.full == 0, "flat 512 fills bin 32");
  s = frame_statistics(constant_frame(1023), kHeight);
  check(only_bins(s, {{63, 307200}}) && s.full == 307200, "flat 1023 fills bin 63 and the full-scale count");
  s = frame_statistics(constant_frame(0), kHeight);
  check(only_bins(s, {{0, 307200}}) && s.full == 0, "flat 0 fills bin 0");

  // Neighbours on either side of a bin edge
  s = frame_statistics(pattern_frame([](int x, int y) -> uint16_t { return (x + y) % 2 ? 16 : 15; }), kHeight);
  check(only_bins(s, {{0, 153600}, {1, 153600}}) && s.full == 0, "checkerboard of 15 and 16 splits bins 0 and 1");
  s = frame_statistics(pattern_frame([](int x, int) -> uint16_t { return x % 2 ? 1023 : 1022; }), kHeight);
  check(only_bins(s, {{63, 307200}}) && s.full == 153600, "columns of 1022 and 1023 count 1023 only as full scale");
  s = frame_statistics(pattern_frame([](int x, int) -> uint16_t { return x % 2 ? 0x3F0 : 0x20F; }), kHeight);
  check(only_bins(s, {{32, 153600}, {63, 153600}}) && s.full == 0, "bin is pixel bits 9 to 4");

  // Rows past the delivered count are never counted
  Frame split = pattern_frame([](int, int y) -> uint16_t { return y < 300 ? 512 : 700; });
  s = frame_statistics(split, 300);
  check(only_bins(s, {{32, 192000}}) && s.full == 0, "short frame of 300 rows counts 192,000 pixels");
  s = frame_statistics(split, 1);
  check(only_bins(s, {{32, 640}}), "one row counts 640 pixels");
  s = frame_statistics(constant_frame(1023), 0);
  check(only_bins(s, {}) && s.full == 0, "zero rows count nothing");

  // Every delivered pixel lies in exactly one bin
  Frame blobs = blob_frame(3, 4);
  s = frame_statistics(blobs, 417);
  uint64_t total = 0;
  for (uint32_t count : s.bins) total += count;
  check(total == 417u * 640 && s.full <= s.bins[63], "bins of a textured frame add up to its pixels");
}

void test_image_packets(const std::string& build) {
  Statistics s;
  s.camera = 3;
  s.rows = 480;
  s.frame = 0xDEADBEEF;
  s.statistics_dropped = 300;
  s.event_flags = 0x7F;
  s.rows_dropped = 479;
  s.counts.full = 307200;
  for (int b = 0; b < kBins; ++b) s.counts.bins[b] = (b * 8209u + 11) & 0x7FFFF;
  ImageRow r;
  r.camera = 2;
  r.row = 479;
  r.frame = 77;
  for (int i = 0; i < kWidth; ++i) r.pixels.push_back(static_cast<uint16_t>((i * 37 + 5) % 1024));
  r.pixels[639] = 1023;

  std::vector<uint32_t> words;
  pack_statistics(s, words);
  check(words.size() == 68 && words[0] == 0xA643C1E0u && words[1] == 0xDEADBEEFu && words[2] == 0xFF7F01DFu &&
            words[3] == 307200 && words[4] == 11 && words[67] == ((63 * 8209u + 11) & 0x7FFFF),
        "statistics words");
  pack_image_row(r, words);
  uint32_t first = 5 | (42u << 10) | (79u << 20);
  check(words.size() == 284 && words[68] == 0xA7D781DFu && words[69] == 77 && words[70] == first &&
            words[283] == 1023,
        "image row words, three pixels a word and pixel 639 alone");

  std::vector<uint8_t> bytes = words_to_bytes(words);
  std::vector<Packet> packets;
  std::string error;
  bool ok = decode_stream(bytes, packets, error);
  const Statistics& ds = packets.size() == 2 ? packets[0].statistics : s;
  check(ok && packets.size() == 2 && packets[0].type == kPacketStatistics && ds.camera == 3 && ds.rows == 480 &&
            ds.frame == s.frame && ds.statistics_dropped == 255 && ds.event_flags == 0x7F && ds.rows_dropped == 479 &&
            ds.counts.full == 307200 && std::equal(ds.counts.bins, ds.counts.bins + kBins, s.counts.bins),
        "statistics round trip, the dropped count saturating at 255");
  check(ok && packets.size() == 2 && packets[1].type == kPacketImageRow && packets[1].image.camera == 2 &&
            packets[1].image.row == 479 && packets[1].image.frame == 77 && packets[1].image.pixels == r.pixels,
        "image row round trip");
  std::string listed = packets.size() == 2 ? format_packet(packets[1]) : "";
  check(listed == "image cam=2 frame=77 row=479 sum=326111 crc32=0x6DB8FCA4",
        "image row listed with the CRC-32 of its payload");
  listed = packets.size() == 2 ? format_packet(packets[0]) : "";
  check(listed.find("statistics cam=3 frame=3735928559 rows=480 event_flags=0x7F statistics_dropped=255 "
                    "rows_dropped=479 full=307200 bins=11,8220,") == 0 &&
            std::count(listed.begin(), listed.end(), ',') == kBins - 1,
        "statistics listed with its 64 counts");

  // Lengths and unused bits of both types
  auto rejected = [&](size_t word, uint32_t flip, const char* what) {
    std::vector<uint32_t> bad = words;
    bad[word] ^= flip;
    std::vector<Packet> out;
    std::string message;
    bool failed_decode = !decode_stream(words_to_bytes(bad), out, message);
    check(failed_decode && message.find(what) != std::string::npos,
          std::string("decoder reports ") + what + " (word " + std::to_string(word) + ")");
  };
  rejected(68, 0x00080000, "packet runs past");
  rejected(0, 0x00000400, "statistics unused bits");
  rejected(0, 0x000003E0 ^ 0x000001E1, "statistics rows above 480");
  rejected(2, 0x00000400, "statistics unused bits");
  rejected(2, 0x00800000, "undefined event flag");
  rejected(40, 0x00080000, "statistics count above 19 bits");
  rejected(68, 0x00000200, "image row unused bits");
  rejected(68, 0x000001DF ^ 0x000001E0, "image row above 479");
  rejected(70, 0x40000000, "image row unused bits");
  rejected(283, 0x00000400, "image row unused bits");
  std::vector<uint32_t> shorter(words.begin(), words.begin() + 67);
  shorter[0] -= 1u << 16;
  packets.clear();
  check(!decode_stream(words_to_bytes(shorter), packets, error) && error.find("statistics length") != std::string::npos,
        "statistics of 66 payload words is reported");
  shorter.assign(words.begin() + 68, words.end() - 1);
  shorter[0] -= 1u << 16;
  packets.clear();
  check(!decode_stream(words_to_bytes(shorter), packets, error) && error.find("image row length") != std::string::npos,
        "image row of 214 payload words is reported");

  // Every type through pack_packet
  Packet imu;
  imu.type = kPacketImu;
  imu.imu.sequence = 200;
  imu.imu.time = 123456;
  imu.imu.bytes = {0x11, 0x22, 0x33, 0x44, 0x55};
  Packet reply;
  reply.type = kPacketRegister;
  reply.reg.address = 0x050;
  reply.reg.data = 0x00010503;
  std::vector<uint32_t> mixed;
  pack_packet(imu, mixed);
  pack_packet(reply, mixed);
  packets.clear();
  check(mixed.size() == 6 && mixed[0] == 0xA303C805u && mixed[2] == 0x44332211u && mixed[3] == 0x55 &&
            decode_stream(words_to_bytes(mixed), packets, error) && packets.size() == 2 &&
            packets[0].imu.bytes == imu.imu.bytes && packets[1].reg.address == 0x050 &&
            packets[1].reg.data == 0x00010503,
        "pack_packet of an IMU sample and a register read");

  // The decoder tool on both types
  std::string path = build + "/selftest_image.bin";
  FILE* file = std::fopen(path.c_str(), "wb");
  if (file) {
    std::fwrite(bytes.data(), 1, bytes.size(), file);
    std::fclose(file);
  }
  std::string command = build + "/pv_decode " + path + " -o " + build + "/selftest_image.txt > /dev/null 2>&1";
  check(file && std::system(command.c_str()) == 0, "pv_decode accepts statistics and image rows");
  std::vector<uint32_t> bad = words;
  bad[200] |= 0x80000000;
  std::vector<uint8_t> bad_bytes = words_to_bytes(bad);
  file = std::fopen(path.c_str(), "wb");
  if (file) {
    std::fwrite(bad_bytes.data(), 1, bad_bytes.size(), file);
    std::fclose(file);
  }
  command = build + "/pv_decode " + path + " > /dev/null 2>&1";
  int status = std::system(command.c_str());
  check(file && status != 0 && status != -1, "pv_decode exits non-zero on an image row with an unused bit set");
}

void test_image_control() {
  RegisterFile registers;
  std::string error;
  uint32_t address = 0;
  check(registers.read(0x004) == 0x00010003 && registers.read(0x050) == 0, "VERSION 1.3 and IMAGE_CONTROL reset 0");
  check(register_address("IMAGE_CONTROL", address) && address == 0x050 &&
            std::string(register_name(0x050)) == "IMAGE_CONTROL",
        "IMAGE_CONTROL register name");
  registers.write(0x050, 0xFFFFFFFF, error);
  check(registers.read(0x050) == 0x0001FF0F, "IMAGE_CONTROL stores bits 3 to 0, 15 to 8 and 16");
  FrameConfig banked = registers.bank();
  FrameConfig next = registers.bank();
  check(banked.image_control == 0x0001FF0F && registers.read(0x050) == 0x0000FF00 && next.image_control == 0x0000FF00,
        "ONE_SHOT banked once, then cleared with the mask, K kept");
  registers.write(0x050, 0x00000205, error);
  registers.bank();
  check(registers.read(0x050) == 0x00000205 && registers.bank().image_control == 0x00000205,
        "IMAGE_CONTROL without ONE_SHOT stays banked");

  check(image_selected(0x1, 0, 0) && image_selected(0x1, 0, 1) && !image_selected(0x1, 1, 0),
        "K = 0 selects every frame of the masked cameras");
  check(image_selected(0x104, 2, 4) && !image_selected(0x104, 2, 5) && image_selected(0x104, 2, 0xFFFFFFFE),
        "K = 1 selects even frames");
  check(image_selected(0x208, 3, 6) && !image_selected(0x208, 3, 7) && !image_selected(0x208, 3, 8) &&
            !image_selected(0x208, 3, 0x10000) && image_selected(0x208, 3, 0x10002) &&
            image_selected(0xFF08, 3, 0xFFFFFF00) && !image_selected(0xFF08, 3, 0xFFFFFFFF),
        "K = 2 and K = 255 on 32-bit frame numbers");
  check(image_selected(0x10503, 1, 7) && !image_selected(0x10503, 2, 7), "ONE_SHOT selects any frame of the mask");
}

// Frame of trigger N, different in every frame, row and column
uint16_t ramp(int x, int y, int n) { return static_cast<uint16_t>((x + 3 * y + 101 * n) & 0x3FF); }

void test_image_stream() {
  // Selection over thirteen frames: K = 0 for camera 0, K = 1 for cameras
  // 1 and 2 from frame 2, K = 2 for camera 3 from frame 5, and a ONE_SHOT
  // of cameras 0 and 1 at frame 7 with K = 5 behind it
  Scene scene;
  std::string error;
  check(parse_scene("size = 640x480\nframes = 13\ncamera0 = seed=1\ncamera1 = seed=2\ncamera2 = seed=3\n"
                    "camera3 = seed=4\n"
                    "write = frame=0 register=IMAGE_CONTROL value=0x001\n"
                    "write = frame=2 register=IMAGE_CONTROL value=0x106\n"
                    "write = frame=5 register=IMAGE_CONTROL value=0x208\n"
                    "write = frame=7 register=IMAGE_CONTROL value=0x10503\n"
                    "write = frame=9 register=CONTROL value=0x1D\n"
                    "event = short camera=1 frame=4 rows=100\n"
                    "event = no_frame camera=2 frame=4\n"
                    "event = short_line camera=0 frame=1 row=5 length=10\n"
                    "event = short_line camera=1 frame=3 row=10 length=100\n"
                    "event = lost camera=3 frame=8 rows=0 until=10\n",
                    scene, error),
        "image stream scene parses");
  SystemModel model(scene);
  std::vector<Packet> packets;
  bool ran = true;
  Frame frames[13];
  for (int n = 0; n < 13 && ran; ++n) {
    frames[n] = make_frame(kWidth, kHeight);
    for (int y = 0; y < kHeight; ++y)
      for (int x = 0; x < kWidth; ++x) frames[n].pixels[static_cast<size_t>(y) * kWidth + x] = ramp(x, y, n);
    if (n == 3) {
      for (int x = 99; x < kWidth; ++x) frames[n].pixels[10 * kWidth + x] = x == 99 ? 1023 : 0;
    }
    const Frame* pointers[kCameras] = {&frames[n], &frames[n], &frames[n], &frames[n]};
    ran = model.trigger(n, pointers, nullptr, packets, error);
  }

  // Per camera: rows in order, then the statistics packet, once per frame
  const std::set<int> selected[kCameras] = {{0, 1, 7}, {2, 4, 7}, {2, 4}, {6}};
  bool ordered = true, once = true, rows_right = true, pixels_right = true, none_else = true;
  std::map<std::pair<int, int>, Statistics> statistics;
  for (int c = 0; c < kCameras; ++c) {
    int expected_frame = 0, next_row = 0;
    for (const Packet& packet : packets) {
      if (packet.type == kPacketImageRow && packet.image.camera == c) {
        const ImageRow& r = packet.image;
        ordered = ordered && static_cast<int>(r.frame) == expected_frame && r.row == next_row++;
        none_else = none_else && selected[c].count(static_cast<int>(r.frame));
        bool padded = c == 0 && r.frame == 1 && r.row == 5;
        for (int x = 0; x < kWidth && r.frame < 13; ++x)
          pixels_right = pixels_right && r.pixels[x] == frames[r.frame].at(padded && x > 9 ? 9 : x, r.row);
      } else if (packet.type == kPacketStatistics && packet.statistics.camera == c) {
        const Statistics& s = packet.statistics;
        once = once && static_cast<int>(s.frame) == expected_frame;
        int rows = selected[c].count(expected_frame) ? s.rows : 0;
        rows_right = rows_right && next_row == rows;
        statistics[{c, static_cast<int>(s.frame)}] = s;
        ++expected_frame;
        next_row = 0;
      }
    }
    once = once && expected_frame == 13;
  }
  check(ran && ordered && once, "rows of every camera in order, then one statistics packet per frame");
  check(rows_right && none_else, "rows of the selected frames only, every delivered row");
  check(pixels_right, "image rows carry the delivered pixels, short-line padding included");

  // Delivered rows and flags of the statistics
  auto stat = [&](int c, int n) { return statistics.count({c, n}) ? statistics[{c, n}] : Statistics(); };
  check(stat(1, 4).rows == 100 && stat(1, 4).event_flags == kFlagShort && stat(2, 4).rows == 0 &&
            stat(2, 4).event_flags == kFlagNoFrame && only_bins(stat(2, 4).counts, {}) && stat(2, 4).counts.full == 0,
        "statistics of a short and of a NO_FRAME frame");
  check(stat(3, 8).rows == 0 && stat(3, 9).rows == 0 && stat(3, 9).event_flags == kFlagLost &&
            only_bins(stat(3, 8).counts, {}) && stat(3, 10).rows == 480 && stat(1, 9).rows == 0 &&
            stat(1, 9).event_flags == kFlagNoFrame && only_bins(stat(1, 9).counts, {}),
        "zero-row statistics of a lost camera and of a disabled trigger");
  bool counted = true, undropped = true;
  for (const auto& item : statistics) {
    const Statistics& s = item.second;
    FrameStatistics direct = frame_statistics(frames[s.frame], s.rows);
    bool padded = (item.first.first == 0 && s.frame == 1) || (item.first.first == 1 && s.frame == 3);
    if (!padded)
      counted = counted && std::equal(s.counts.bins, s.counts.bins + kBins, direct.bins) && s.counts.full == direct.full;
    undropped = undropped && s.statistics_dropped == 0 && s.rows_dropped == 0;
  }
  check(counted && undropped, "statistics of every unpadded frame equal frame_statistics, drop counts 0");

  // Row 10 of frame 3 ends in 1023 at column 99 and 0 beyond; camera 1
  // pads it from column 100 with 1023, the others deliver the zeros
  FrameStatistics plain = stat(0, 3).counts;
  FrameStatistics padded = stat(1, 3).counts;
  bool moved = padded.full == plain.full + 540 && padded.bins[63] == plain.bins[63] + 540 &&
               padded.bins[0] == plain.bins[0] - 540;
  for (int b = 1; b < 63; ++b) moved = moved && padded.bins[b] == plain.bins[b];
  check(moved, "short-line padding counted as delivered");
}

void test_tracking_unchanged() {
  // Every camera streamed: headers and records stay those of release 1.0
  Scene scene;
  std::string error;
  check(parse_scene("size = 640x480\nframes = 4\nnoise = 1.0\n"
                    "camera0 = seed=501 motion=translation vx=2.5 vy=-1.25\n"
                    "camera1 = seed=602 motion=translation vx=-3.0 vy=2.0\n"
                    "camera2 = seed=703 motion=rotation rotation=0.8\n"
                    "camera3 = seed=804 motion=zoom zoom=1.01\n"
                    "write = frame=0 register=LK_REJECT value=0\n"
                    "write = frame=0 register=PREDICTOR value=0\n"
                    "write = frame=0 register=IMAGE_CONTROL value=0xF\n",
                    scene, error),
        "streaming scene parses");
  Texture textures[kCameras];
  for (int c = 0; c < kCameras; ++c) textures[c].build(scene.camera[c].seed);
  SystemModel system(scene);
  std::vector<Packet> packets;
  bool ran = true;
  for (int frame = 0; frame < scene.frames && ran; ++frame) {
    Frame frames[kCameras];
    const Frame* pointers[kCameras];
    for (int c = 0; c < kCameras; ++c) {
      frames[c] = render_frame(scene, textures[c], c, frame);
      pointers[c] = &frames[c];
    }
    ran = system.trigger(frame, pointers, nullptr, packets, error);
  }
  size_t rows =
      std::count_if(packets.begin(), packets.end(), [](const Packet& p) { return p.type == kPacketImageRow; });
  check(ran && rows == 4 * 4 * 480 && tracking_packets(packets).size() == 3153 &&
            stream_hash(packets) == 0x8057c3a03cd7e9d1ull,
        "headers and records with every camera streamed equal the release 1.0 stream");
}

}  // namespace

int main(int argc, char** argv) {
  std::string build = argc > 1 ? argv[1] : ".";
  test_bilinear();
  test_pyramid();
  test_harris();
  test_lk_arithmetic();
  test_lk_tracks();
  test_rejection();
  test_manager();
  test_stream(build);
  test_scene();
  test_objects();
  test_motion_arithmetic();
  test_prediction();
  test_predictor_register();
  test_head_turn();
  test_statistics();
  test_image_packets(build);
  test_image_control();
  test_image_stream();
  test_tracking_unchanged();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
