// ============================================================================
// pyramid_smoke.cpp
// Pyramid builder smoke test against the reference
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <memory>
#include <string>
#include <vector>

#include "Vpyramid_builder.h"
#include "verilated.h"

namespace {

constexpr int kWidth = 640;
constexpr int kHeight = 480;

struct Rng {
  uint64_t state;
  explicit Rng(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint32_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return static_cast<uint32_t>(state >> 11);
  }
  int range(int low, int high) { return low + static_cast<int>(next() % static_cast<uint32_t>(high - low + 1)); }
};

struct Plane {
  int width = 0, height = 0;
  std::vector<int> pixels;
  int at(int x, int y) const { return pixels[static_cast<size_t>(y) * width + x]; }
};

// Reference after section 4: level 0 rounding, [1 2 1] reduction with clamping
Plane reduce(const Plane& in) {
  Plane out;
  out.width = in.width / 2;
  out.height = in.height / 2;
  out.pixels.assign(static_cast<size_t>(out.width) * out.height, 0);
  const int w[3] = {1, 2, 1};
  for (int y = 0; y < out.height; ++y)
    for (int x = 0; x < out.width; ++x) {
      int sum = 0;
      for (int i = -1; i <= 1; ++i)
        for (int j = -1; j <= 1; ++j) {
          int sy = std::min(std::max(2 * y + i, 0), in.height - 1);
          int sx = std::min(std::max(2 * x + j, 0), in.width - 1);
          sum += w[i + 1] * w[j + 1] * in.at(sx, sy);
        }
      out.pixels[static_cast<size_t>(y) * out.width + x] = (sum + 8) >> 4;
    }
  return out;
}

struct FrameInput {
  std::vector<uint16_t> image;
  int rows = 480;
  uint16_t frame = 0;
  uint8_t flags = 0;
  int blanking = 400;
  int gap = 300;
};

std::vector<uint64_t> entries_from_planes(const FrameInput& in, const Plane* levels[3]) {
  std::vector<uint64_t> out;
  out.push_back((2ull << 34) | in.frame);
  auto emit_row = [&](int level, int row) {
    out.push_back((1ull << 34) | (static_cast<uint64_t>(level) << 9) | static_cast<uint64_t>(row));
    const Plane& p = *levels[level];
    for (int w = 0; w < p.width / 4; ++w) {
      uint64_t word = 0;
      for (int k = 0; k < 4; ++k) word |= static_cast<uint64_t>(p.at(4 * w + k, row)) << (8 * k);
      out.push_back(word);
    }
  };
  for (int y = 0; y < in.rows; ++y) {
    emit_row(0, y);
    if (y & 1) emit_row(1, y >> 1);
    if ((y & 3) == 3) emit_row(2, y >> 2);
  }
  uint64_t rows = static_cast<uint64_t>(in.rows);
  out.push_back((3ull << 34) | (static_cast<uint64_t>(in.flags) << 24) | ((rows >> 2) << 17) | ((rows >> 1) << 9) | rows);
  return out;
}

std::vector<uint64_t> expected_entries(const FrameInput& in) {
  Plane l0;
  l0.width = kWidth;
  l0.height = kHeight;
  l0.pixels.resize(static_cast<size_t>(kWidth) * kHeight);
  for (size_t i = 0; i < l0.pixels.size(); ++i) {
    int v = (in.image[i] + 2) >> 2;
    l0.pixels[i] = v > 255 ? 255 : v;
  }
  Plane l1 = reduce(l0), l2 = reduce(l1);
  const Plane* levels[3] = {&l0, &l1, &l2};
  return entries_from_planes(in, levels);
}

// Model hex planes, one image row a line; returns the row count or -1
int read_hex_plane(const std::string& path, int width, int height, Plane& plane) {
  plane.width = width;
  plane.height = height;
  plane.pixels.assign(static_cast<size_t>(width) * height, 0);
  FILE* file = std::fopen(path.c_str(), "r");
  if (!file) return -1;
  int rows = 0;
  std::vector<char> line(static_cast<size_t>(width) * 3 + 16);
  while (rows < height && std::fgets(line.data(), static_cast<int>(line.size()), file)) {
    const char* p = line.data();
    for (int x = 0; x < width; ++x) {
      char* end = nullptr;
      long v = std::strtol(p, &end, 16);
      if (end == p) {
        std::fclose(file);
        return -1;
      }
      plane.pixels[static_cast<size_t>(rows) * width + x] = static_cast<int>(v);
      p = end;
    }
    ++rows;
  }
  std::fclose(file);
  return rows;
}

std::vector<uint16_t> make_image(uint64_t seed) {
  Rng rng(seed);
  std::vector<uint16_t> image(static_cast<size_t>(kWidth) * kHeight);
  for (int y = 0; y < kHeight; ++y)
    for (int x = 0; x < kWidth; ++x) image[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>((x * 3 + y * 5) & 1023);
  for (int s = 0; s < 40; ++s) {
    int w = rng.range(1, 90), h = rng.range(1, 90), x0 = rng.range(0, kWidth - 1), y0 = rng.range(0, kHeight - 1);
    int level = rng.range(0, 1023);
    for (int y = y0; y < std::min(y0 + h, kHeight); ++y)
      for (int x = x0; x < std::min(x0 + w, kWidth); ++x) image[static_cast<size_t>(y) * kWidth + x] = static_cast<uint16_t>(level);
  }
  for (auto& p : image)
    if (rng.range(0, 9) == 0) p = static_cast<uint16_t>(rng.range(0, 1023));
  image[0] = 1023;
  image[1] = 1022;
  image[static_cast<size_t>(kHeight) * kWidth - 1] = 1021;
  return image;
}

struct Result {
  std::vector<uint64_t> entries;
  bool overflow = false;
  size_t lost = 0;
};

// Streams the frames; the FIFO reads full while full_from <= t < full_until
Result run_frames(const std::vector<FrameInput>& frames, uint64_t seed, size_t full_from, size_t full_until) {
  Rng rng(seed);
  auto dut = std::make_unique<Vpyramid_builder>();
  dut->clk_pix = 0;
  dut->rst_pix_n = 0;
  dut->eval();
  for (int i = 0; i < 4; ++i) {
    dut->clk_pix = 1;
    dut->eval();
    dut->clk_pix = 0;
    dut->eval();
  }
  dut->rst_pix_n = 1;
  Result result;
  size_t t = 0;
  auto tick = [&](bool valid, bool sof, bool eof, uint16_t data, int col, int row, uint16_t frame, int rows,
                  uint8_t flags) {
    dut->px_valid = valid;
    dut->px_sof = sof;
    dut->px_eof = eof;
    dut->px_data = data;
    dut->px_col = static_cast<uint16_t>(col);
    dut->px_row = static_cast<uint16_t>(row);
    dut->px_frame = frame;
    dut->px_rows = static_cast<uint16_t>(rows);
    dut->px_flags = flags;
    dut->pyr_wr_full = (t >= full_from && t < full_until);
    dut->eval();
    if (dut->pyr_wr_en) result.entries.push_back(dut->pyr_wr_data);
    dut->clk_pix = 1;
    dut->eval();
    if (dut->pyr_lost) ++result.lost;
    dut->clk_pix = 0;
    dut->eval();
    ++t;
  };
  for (const auto& in : frames) {
    for (int i = 0; i < in.gap; ++i) tick(false, false, false, 0, 0, 0, 0, 0, 0);
    tick(false, true, false, 0, 0, 0, in.frame, 0, 0);
    for (int y = 0; y < in.rows; ++y) {
      for (int x = 0; x < kWidth; ++x) {
        while (rng.range(0, 99) < 30) tick(false, false, false, 0, 0, 0, in.frame, 0, 0);
        tick(true, false, false, in.image[static_cast<size_t>(y) * kWidth + x], x, y, in.frame, 0, 0);
      }
      int blank = in.blanking ? rng.range(0, in.blanking) : 0;
      for (int i = 0; i < blank; ++i) tick(false, false, false, 0, 0, 0, in.frame, 0, 0);
    }
    tick(false, false, true, 0, 0, 0, in.frame, in.rows, in.flags);
  }
  for (int i = 0; i < 3000; ++i) tick(false, false, false, 0, 0, 0, 0, 0, 0);
  result.overflow = dut->pyr_overflow;
  dut->final();
  return result;
}

int compare(const std::vector<uint64_t>& expected, const std::vector<uint64_t>& got) {
  int errors = 0;
  size_t n = std::max(expected.size(), got.size());
  for (size_t i = 0; i < n; ++i) {
    bool ok = i < expected.size() && i < got.size() && expected[i] == got[i];
    if (!ok && errors++ < 12) {
      std::printf("entry %zu:", i);
      if (i < expected.size()) std::printf(" expected %09llx", static_cast<unsigned long long>(expected[i]));
      if (i < got.size()) std::printf(" got %09llx", static_cast<unsigned long long>(got[i]));
      std::printf("\n");
    }
  }
  return errors;
}

bool is_subsequence(const std::vector<uint64_t>& part, const std::vector<uint64_t>& whole) {
  size_t j = 0;
  for (uint64_t e : part) {
    while (j < whole.size() && whole[j] != e) ++j;
    if (j == whole.size()) return false;
    ++j;
  }
  return true;
}

int run_model(const std::string& dir, const std::string& vectors, int first, int last, int cameras) {
  std::vector<FrameInput> frames;
  std::vector<uint64_t> expected;
  int own_errors = 0;
  for (int camera = 0; camera < cameras; ++camera)
    for (int frame = first; frame <= last; ++frame) {
      char name[512];
      std::snprintf(name, sizeof name, "%s/cam%d_%04d.raw", dir.c_str(), camera, frame);
      FILE* raw = std::fopen(name, "rb");
      std::vector<uint8_t> bytes(static_cast<size_t>(kWidth) * kHeight * 2);
      if (!raw || std::fread(bytes.data(), 1, bytes.size(), raw) != bytes.size()) {
        std::printf("pyramid_smoke: cannot read %s\n", name);
        if (raw) std::fclose(raw);
        return 1;
      }
      std::fclose(raw);
      FrameInput in;
      in.image.resize(static_cast<size_t>(kWidth) * kHeight);
      for (size_t k = 0; k < in.image.size(); ++k) in.image[k] = static_cast<uint16_t>(bytes[2 * k] | (bytes[2 * k + 1] << 8));
      Plane planes[3];
      int rows[3];
      for (int l = 0; l < 3; ++l) {
        std::snprintf(name, sizeof name, "%s/pyramid_c%d_f%04d_l%d.hex", vectors.c_str(), camera, frame, l);
        rows[l] = read_hex_plane(name, kWidth >> l, kHeight >> l, planes[l]);
        if (rows[l] < 0) {
          std::printf("pyramid_smoke: cannot read %s\n", name);
          return 1;
        }
      }
      in.rows = rows[0];
      in.frame = static_cast<uint16_t>(frame + 64 * camera);
      in.flags = static_cast<uint8_t>(0x10 * camera + frame);
      if (rows[1] != (rows[0] >> 1) || rows[2] != (rows[0] >> 2)) {
        std::printf("pyramid_smoke: row counts %d %d %d of c%d f%d do not follow R, R >> 1, R >> 2\n", rows[0],
                    rows[1], rows[2], camera, frame);
        ++own_errors;
      }
      const Plane* levels[3] = {&planes[0], &planes[1], &planes[2]};
      std::vector<uint64_t> e = entries_from_planes(in, levels);
      // the reference of this testbench against the model planes
      std::vector<uint64_t> mine = expected_entries(in);
      if (compare(e, mine)) {
        std::printf("pyramid_smoke: reference differs from the model in c%d f%d\n", camera, frame);
        ++own_errors;
      }
      frames.push_back(in);
      expected.insert(expected.end(), e.begin(), e.end());
    }
  Result got = run_frames(frames, 9, ~size_t(0), ~size_t(0));
  int errors = compare(expected, got.entries) + own_errors + (got.overflow ? 1 : 0);
  std::printf("pyramid_smoke model: %zu frames, %zu entries expected, %zu received, %d reference errors\n",
              frames.size(), expected.size(), got.entries.size(), own_errors);
  std::printf("pyramid_smoke model: %s\n", errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string mode = argc > 1 ? argv[1] : "";
  if (mode == "--model") {
    if (argc < 4) {
      std::printf("usage: Vpyramid_builder --model FRAMEDIR VECTORDIR [FIRST LAST CAMERAS]\n");
      return 2;
    }
    return run_model(argv[2], argv[3], argc > 4 ? std::atoi(argv[4]) : 0, argc > 5 ? std::atoi(argv[5]) : 5,
                     argc > 6 ? std::atoi(argv[6]) : 1);
  }
  bool inject = mode == "--inject-error";

  struct Spec {
    int rows, blanking, gap;
    uint8_t flags;
  };
  const std::vector<Spec> specs = {
      {480, 400, 200, 0x00}, {293, 0, 50, 0x11}, {0, 100, 30, 0x40}, {1, 100, 5, 0x11},
      {4, 0, 3, 0x11},      {479, 200, 20, 0x03}, {480, 0, 1000, 0x80},
  };
  std::vector<FrameInput> frames;
  std::vector<uint64_t> expected;
  for (size_t f = 0; f < specs.size(); ++f) {
    FrameInput in;
    in.image = make_image(20 + f);
    in.rows = specs[f].rows;
    in.frame = static_cast<uint16_t>(0xFFFD + f);
    in.flags = specs[f].flags;
    in.blanking = specs[f].blanking;
    in.gap = specs[f].gap;
    frames.push_back(in);
    std::vector<uint64_t> e = expected_entries(in);
    expected.insert(expected.end(), e.begin(), e.end());
  }
  if (inject) expected[expected.size() / 3] ^= 0x100;

  int errors = 0;
  Result normal = run_frames(frames, 5, ~size_t(0), ~size_t(0));
  errors += compare(expected, normal.entries);
  if (normal.overflow || normal.lost) {
    std::printf("overflow flag set or %zu lost pulses without a full FIFO\n", normal.lost);
    ++errors;
  }

  // a full FIFO drops entries and sets the sticky flag
  std::vector<FrameInput> first(frames.begin(), frames.begin() + 1);
  std::vector<uint64_t> first_expected = expected_entries(first[0]);
  Result dropped = run_frames(first, 6, 20000, 20400);
  // one lost pulse per dropped entry
  bool drop_ok = dropped.overflow && dropped.entries.size() < first_expected.size() &&
                 is_subsequence(dropped.entries, first_expected) &&
                 dropped.lost == first_expected.size() - dropped.entries.size();
  if (!drop_ok) {
    std::printf("full FIFO: overflow %d, %zu of %zu entries, %zu lost pulses\n", dropped.overflow ? 1 : 0,
                dropped.entries.size(), first_expected.size(), dropped.lost);
    ++errors;
  }

  std::printf("pyramid_smoke: %zu frames, %zu entries expected, %zu received, overflow check %s "
              "(%zu entries lost, %zu lost pulses)\n", frames.size(), expected.size(), normal.entries.size(),
              drop_ok ? "ok" : "failed", first_expected.size() - dropped.entries.size(), dropped.lost);
  std::printf("pyramid_smoke: %s\n", errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
