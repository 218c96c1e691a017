// ============================================================================
// manager.hpp
// Track tables, prediction, merge and the four-camera model
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "pv/harris.hpp"
#include "pv/image.hpp"
#include "pv/lk_fixed.hpp"
#include "pv/scene.hpp"
#include "pv/statistics.hpp"
#include "pv/status.hpp"
#include "pv/stream.hpp"

namespace pv {

constexpr uint32_t kDefaultHarrisThreshold = 0x100000;
constexpr int32_t kVelocityClamp = 48 * 256;

struct TrackEntry {
  bool valid = false;
  uint32_t id = 0;
  int age = 0;
  int32_t prev_x = 0, prev_y = 0;
  int32_t pred_x = 0, pred_y = 0;
  int prev_cell = 0;
};

// Camera motion m(N) of one frame: sums and count of the clamped motions of
// the tracks that ended converged or cap reached, and their quotients. Every
// field is 0 for a frame closed by camera loss or lost at its trigger.
struct FrameMotion {
  int64_t sum_x = 0, sum_y = 0;
  int count = 0;
  int32_t x = 0, y = 0;
  bool lost = false;
};

// Sums of one grid row, from the tracks of that row's frame-N cells
struct RowMotion {
  int64_t sum_x = 0, sum_y = 0;
  int count = 0;
};

int32_t motion_quotient(int64_t sum, int count);
void sum_row_motions(const TrackEntry table[kCells], const LkResult results[kCells], RowMotion rows[kGridRows]);
// Motion over grid rows first to last; a lost frame gives zeros
FrameMotion camera_motion(const RowMotion rows[kGridRows], int first, int last, bool lost);

// Hooks for unit vectors; every method is optional
class TrackObserver {
 public:
  virtual ~TrackObserver() = default;
  virtual void on_pyramid(int, uint32_t, const Pyramid&) {}
  virtual void on_harris(int, uint32_t, const HarrisResult&, const uint16_t*, uint32_t, int) {}
  virtual void on_track(int, uint32_t, int, const TrackEntry&, const LkConfig&, const Pyramid&,
                        const Pyramid&, const LkTrace&, const LkResult&) {}
  virtual void on_motion(int, uint32_t, const FrameMotion&) {}
  // Called after each refinement, before anything reads the result. Unit
  // vectors use it to give the manager engine results that no scene yields.
  virtual void adjust_result(int, uint32_t, int, const TrackEntry&, LkResult&) {}
};

struct CameraFrame {
  const Frame* frame = nullptr;
  int rows = 0;
  uint8_t flags = 0;
  bool lost_at_trigger = false;
  bool closed_by_loss = false;
};

class CameraManager {
 public:
  explicit CameraManager(int camera) : camera_(camera) {}
  void process(uint32_t frame_number, const CameraFrame& input, const FrameConfig& config,
               uint32_t timestamp, TrackObserver* observer, std::vector<Record>& records);
  const TrackEntry* table() const { return table_; }
  const FrameMotion& motion() const { return motion_; }

 private:
  int camera_;
  TrackEntry table_[kCells];
  std::vector<Record> carried_;
  Pyramid previous_;
  uint32_t next_id_ = 0;
  FrameMotion motion_;
};

// Merge of two claims on one cell: true when `a` keeps the cell
bool keeps_cell(const TrackEntry& a, const TrackEntry& b);
void predict(int32_t x, int32_t y, int32_t prev_x, int32_t prev_y, int64_t& pred_x, int64_t& pred_y);
bool inside_image(int64_t x, int64_t y);

class RegisterFile {
 public:
  RegisterFile();
  // false for a register whose effect the model does not cover
  bool write(uint32_t address, uint32_t value, std::string& error);
  uint32_t read(uint32_t address) const;
  FrameConfig config() const;

  // Banks the registers for a trigger; a banked ONE_SHOT clears itself and
  // the camera mask
  FrameConfig bank();

 private:
  uint32_t values_[32];
};

class SystemModel {
 public:
  explicit SystemModel(const Scene& scene) : scene_(scene) {
    for (int c = 0; c < kCameras; ++c) cameras_.emplace_back(c);
  }
  bool trigger(int frame_number, const Frame* const frames[kCameras], TrackObserver* observer,
               std::vector<Packet>& packets, std::string& error);

  // Bias-free residual in the rejection test, a model option only
  void set_bias_free(bool enabled) { bias_free_ = enabled; }

  // Prediction rule of new detections, a model option only
  void set_predictor(Predictor predictor) { predictor_ = predictor; }

 private:
  CameraFrame camera_input(int camera, int frame_number, const Frame* frame, Frame& edited) const;

  Scene scene_;
  RegisterFile registers_;
  std::vector<CameraManager> cameras_;
  uint32_t trigger_time_ = 1000;
  uint32_t next_period_ = 0;
  uint8_t last_flags_[kCameras] = {0, 0, 0, 0};
  bool bias_free_ = false;
  Predictor predictor_ = Predictor::kMean;
};

void sort_records(std::vector<Record>& records);

}  // namespace pv
