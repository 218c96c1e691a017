// ============================================================================
// image.cpp
// Raw frame files and cell indexing
// ============================================================================
#include "pv/image.hpp"

#include <cstdio>

namespace pv {

Frame make_frame(int width, int height) {
  Frame frame;
  frame.width = width;
  frame.height = height;
  frame.rows = height;
  frame.pixels.assign(static_cast<size_t>(width) * height, 0);
  return frame;
}

// Raw files hold little-endian 16-bit pixels in raster order
bool read_frame(const std::string& path, Frame& frame, std::string& error) {
  FILE* file = std::fopen(path.c_str(), "rb");
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  size_t count = static_cast<size_t>(frame.width) * frame.height;
  std::vector<uint8_t> bytes(count * 2);
  size_t got = std::fread(bytes.data(), 1, bytes.size(), file);
  int extra = std::fgetc(file);
  std::fclose(file);
  if (got != bytes.size() || extra != EOF) {
    error = path + ": size is not " + std::to_string(bytes.size()) + " bytes";
    return false;
  }
  frame.pixels.resize(count);
  for (size_t i = 0; i < count; ++i) {
    uint16_t value = static_cast<uint16_t>(bytes[2 * i] | (bytes[2 * i + 1] << 8));
    if (value > 1023) {
      error = path + ": pixel above 1023";
      return false;
    }
    frame.pixels[i] = value;
  }
  frame.rows = frame.height;
  return true;
}

bool write_frame(const std::string& path, const Frame& frame, std::string& error) {
  FILE* file = std::fopen(path.c_str(), "wb");
  if (!file) {
    error = "cannot create " + path;
    return false;
  }
  std::vector<uint8_t> bytes(frame.pixels.size() * 2);
  for (size_t i = 0; i < frame.pixels.size(); ++i) {
    bytes[2 * i] = static_cast<uint8_t>(frame.pixels[i] & 0xFF);
    bytes[2 * i + 1] = static_cast<uint8_t>(frame.pixels[i] >> 8);
  }
  bool ok = std::fwrite(bytes.data(), 1, bytes.size(), file) == bytes.size();
  ok = (std::fclose(file) == 0) && ok;
  if (!ok) error = "write failed: " + path;
  return ok;
}

int cell_of(int x, int y) { return kGridColumns * (y / kCellSize) + x / kCellSize; }

}  // namespace pv
