// ============================================================================
// pixel_stream.hpp
// Camera pixel stream and case files for unit benches
// ============================================================================
#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace unit {

constexpr int kWidth = 640;
constexpr int kHeight = 480;

// ----------------------------------------------------------------------------
// Small helpers
// ----------------------------------------------------------------------------

inline std::map<std::string, std::string> parse_fields(std::istringstream& in) {
  std::map<std::string, std::string> fields;
  std::string item;
  while (in >> item) {
    size_t eq = item.find('=');
    if (eq == std::string::npos)
      fields[item] = "";
    else
      fields[item.substr(0, eq)] = item.substr(eq + 1);
  }
  return fields;
}

inline long long field_number(const std::map<std::string, std::string>& fields, const std::string& key,
                              long long fallback, bool required = false) {
  auto it = fields.find(key);
  if (it == fields.end()) {
    if (required) {
      std::fprintf(stderr, "missing field %s\n", key.c_str());
      std::exit(2);
    }
    return fallback;
  }
  return std::strtoll(it->second.c_str(), nullptr, 0);
}

inline std::string frame_name(const std::string& dir, const char* kind, int camera, int frame,
                              const char* tail) {
  char text[96];
  std::snprintf(text, sizeof text, "/%s_c%d_f%04d%s", kind, camera, frame, tail);
  return dir + text;
}

// Raw 10-bit frame as written by pv_scene
inline bool load_raw(const std::string& path, std::vector<uint16_t>& pixels) {
  FILE* file = std::fopen(path.c_str(), "rb");
  if (!file) return false;
  pixels.assign(static_cast<size_t>(kWidth) * kHeight, 0);
  std::vector<uint8_t> bytes(pixels.size() * 2);
  size_t got = std::fread(bytes.data(), 1, bytes.size(), file);
  std::fclose(file);
  if (got != bytes.size()) return false;
  for (size_t k = 0; k < pixels.size(); ++k) pixels[k] = static_cast<uint16_t>(bytes[2 * k] | (bytes[2 * k + 1] << 8));
  return true;
}

// One image row per line, pixels as hex bytes
inline bool load_hex_plane(const std::string& path, int width, std::vector<std::vector<uint8_t>>& rows) {
  std::ifstream in(path);
  if (!in) return false;
  rows.clear();
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    std::istringstream items(line);
    std::vector<uint8_t> row;
    std::string item;
    while (items >> item) row.push_back(static_cast<uint8_t>(std::strtoul(item.c_str(), nullptr, 16)));
    if (static_cast<int>(row.size()) != width) {
      std::fprintf(stderr, "%s: row %zu has %zu pixels, expected %d\n", path.c_str(), rows.size(), row.size(),
                   width);
      return false;
    }
    rows.push_back(row);
  }
  return true;
}

// ----------------------------------------------------------------------------
// Frame plan
// ----------------------------------------------------------------------------

struct FramePlan {
  int camera = 0;
  int frame = 0;
  int rows = kHeight;
  int flags = 0;
  int gap = 2000;       // cycles from the previous close (or start) to this frame start
  int fv_delay = 1500;  // cycles from frame start to the first pixel
  bool cut = false;     // last row ends in a back-to-back burst, close follows at once
  int label = 0;        // frame number driven on px_frame
  std::map<std::string, std::string> fields;
  std::vector<uint16_t> pixels;
};

struct StreamCase {
  int camera = 0;
  uint32_t seed = 1;
  std::vector<FramePlan> plans;
};

// Case file: "stream camera=C seed=S" lines, each followed by its frames,
// "frame N rows=R [flags=F] [gap=G] [fv_delay=D] [cut] [as=L] ..."
inline bool parse_case(const std::string& path, const std::string& frames_dir, std::vector<StreamCase>& streams,
                       std::string& error) {
  std::ifstream in(path);
  if (!in) {
    error = "missing case file " + path;
    return false;
  }
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string kind;
    if (!(words >> kind) || kind[0] == '#') continue;
    if (kind == "stream") {
      auto fields = parse_fields(words);
      StreamCase stream;
      stream.camera = static_cast<int>(field_number(fields, "camera", 0, true));
      stream.seed = static_cast<uint32_t>(field_number(fields, "seed", 1));
      streams.push_back(stream);
    } else if (kind == "frame" && !streams.empty()) {
      FramePlan plan;
      int number = -1;
      words >> number;
      auto fields = parse_fields(words);
      plan.camera = streams.back().camera;
      plan.frame = number;
      plan.label = static_cast<int>(field_number(fields, "as", number));
      plan.rows = static_cast<int>(field_number(fields, "rows", kHeight, true));
      plan.flags = static_cast<int>(field_number(fields, "flags", 0));
      plan.gap = static_cast<int>(field_number(fields, "gap", 2000));
      plan.fv_delay = static_cast<int>(field_number(fields, "fv_delay", 1500));
      plan.cut = fields.count("cut") != 0;
      plan.fields = fields;
      char name[64];
      std::snprintf(name, sizeof name, "/cam%d_%04d.raw", plan.camera, number);
      if (number < 0 || !load_raw(frames_dir + name, plan.pixels)) {
        error = "missing frame " + frames_dir + name;
        return false;
      }
      streams.back().plans.push_back(std::move(plan));
    } else {
      error = "bad case line: " + line;
      return false;
    }
  }
  if (streams.empty()) {
    error = "no stream in " + path;
    return false;
  }
  return true;
}

struct StreamSignals {
  bool valid = false;
  uint16_t data = 0;
  uint16_t col = 0;
  uint16_t row = 0;
  uint16_t frame = 0;
  bool sof = false;
  bool eof = false;
  uint16_t rows = 0;
  uint8_t flags = 0;
};

// Pixels at 36 MHz into 50 MHz: 640 active pixels spread over 889 cycles
// of an 1111-cycle line, the rest of the line blank.
class PixelStream {
 public:
  PixelStream(std::vector<FramePlan>* plans, uint32_t seed) : plans_(plans), random_(seed) {}

  bool done() const { return index_ >= plans_->size() && state_ == kGap; }

  // Signals of the next cycle
  StreamSignals step() {
    StreamSignals s;
    s.frame = frame_;
    s.data = static_cast<uint16_t>(random_() & 0x3FF);
    s.col = static_cast<uint16_t>(random_() & 0x3FF);
    s.row = static_cast<uint16_t>(random_() & 0x1FF);
    s.rows = static_cast<uint16_t>(random_() & 0x3FF);
    s.flags = static_cast<uint8_t>(random_());
    ++cycle_;
    switch (state_) {
      case kGap:
        if (index_ >= plans_->size()) break;
        if (--wait_ > 0) break;
        plan_ = &(*plans_)[index_];
        s.sof = true;
        frame_ = static_cast<uint16_t>(plan_->label);
        s.frame = frame_;
        start_cycle_ = cycle_;
        row_ = 0;
        column_ = 0;
        wait_ = plan_->fv_delay;
        state_ = plan_->rows ? kDelay : kEmpty;
        break;
      case kEmpty:
        if (--wait_ > 0) break;
        close(s);
        break;
      case kDelay:
        if (--wait_ > 0) break;
        state_ = kLine;
        line_cycle_ = 0;
        phase_ = 0;
        break;
      case kLine: {
        bool burst = plan_->cut && row_ == plan_->rows - 1 && column_ >= kWidth / 2;
        bool emit = burst;
        if (!burst) {
          phase_ += 36;
          if (phase_ >= 50) {
            phase_ -= 50;
            emit = true;
          }
          // hold a pixel now and then, it comes back to back later
          if (emit && (random_() % 16) == 0) {
            held_ += 1;
            emit = false;
          } else if (!emit && held_ > 0) {
            held_ -= 1;
            emit = true;
          }
        }
        ++line_cycle_;
        if (emit) {
          s.valid = true;
          s.data = plan_->pixels[static_cast<size_t>(row_) * kWidth + column_];
          s.col = static_cast<uint16_t>(column_);
          s.row = static_cast<uint16_t>(row_);
          if (++column_ == kWidth) {
            column_ = 0;
            held_ = 0;
            if (++row_ == plan_->rows) {
              if (plan_->cut) {
                state_ = kCloseNext;
              } else {
                state_ = kEmpty;
                wait_ = 3;
              }
            } else {
              state_ = kBlank;
              wait_ = 1111 - line_cycle_;
              if (wait_ < 1) wait_ = 1;
            }
          }
        }
        break;
      }
      case kBlank:
        if (--wait_ > 0) break;
        state_ = kLine;
        line_cycle_ = 0;
        break;
      case kCloseNext:
        close(s);
        break;
    }
    return s;
  }

  uint64_t cycle() const { return cycle_; }
  int rows_delivered() const { return row_; }
  const FramePlan* current() const { return plan_; }

 private:
  enum State { kGap, kEmpty, kDelay, kLine, kBlank, kCloseNext };

  void close(StreamSignals& s) {
    s.eof = true;
    s.rows = static_cast<uint16_t>(plan_->rows);
    s.flags = static_cast<uint8_t>(plan_->flags);
    ++index_;
    state_ = kGap;
    if (index_ < plans_->size()) wait_ = (*plans_)[index_].gap;
  }

  std::vector<FramePlan>* plans_;
  std::mt19937 random_;
  size_t index_ = 0;
  State state_ = kGap;
  int wait_ = 20;
  FramePlan* plan_ = nullptr;
  uint16_t frame_ = 0xFFFF;
  int row_ = 0, column_ = 0;
  int line_cycle_ = 0;
  int phase_ = 0;
  int held_ = 0;
  uint64_t cycle_ = 0;
  uint64_t start_cycle_ = 0;
};

}  // namespace unit
