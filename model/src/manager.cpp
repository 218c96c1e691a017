// ============================================================================
// manager.cpp
// Track tables, prediction, merge and the four-camera model
// ============================================================================
#include "pv/manager.hpp"

#include <algorithm>

#include "pv/pyramid.hpp"

namespace pv {

// ----------------------------------------------------------------------------
// Prediction and merge
// ----------------------------------------------------------------------------

namespace {

int64_t clamped_motion(int32_t position, int32_t previous) {
  return std::clamp<int64_t>(int64_t{position} - previous, -kVelocityClamp, kVelocityClamp);
}

bool carried_forward(int status) { return status == kConverged || status == kCapReached; }

}  // namespace

void predict(int32_t x, int32_t y, int32_t prev_x, int32_t prev_y, int64_t& pred_x, int64_t& pred_y) {
  pred_x = x + clamped_motion(x, prev_x);
  pred_y = y + clamped_motion(y, prev_y);
}

// ----------------------------------------------------------------------------
// Camera motion
// ----------------------------------------------------------------------------

int32_t motion_quotient(int64_t sum, int count) { return count ? static_cast<int32_t>(sum / count) : 0; }

void sum_row_motions(const TrackEntry table[kCells], const LkResult results[kCells], RowMotion rows[kGridRows]) {
  for (int g = 0; g < kGridRows; ++g) rows[g] = RowMotion();
  for (int cell = 0; cell < kCells; ++cell) {
    const TrackEntry& e = table[cell];
    if (!e.valid || !carried_forward(results[cell].status)) continue;
    RowMotion& row = rows[cell / kGridColumns];
    row.sum_x += clamped_motion(results[cell].x, e.prev_x);
    row.sum_y += clamped_motion(results[cell].y, e.prev_y);
    ++row.count;
  }
}

FrameMotion camera_motion(const RowMotion rows[kGridRows], int first, int last, bool lost) {
  FrameMotion motion;
  motion.lost = lost;
  if (lost) return motion;
  for (int g = std::max(0, first); g <= last && g < kGridRows; ++g) {
    motion.sum_x += rows[g].sum_x;
    motion.sum_y += rows[g].sum_y;
    motion.count += rows[g].count;
  }
  motion.x = motion_quotient(motion.sum_x, motion.count);
  motion.y = motion_quotient(motion.sum_y, motion.count);
  return motion;
}

bool inside_image(int64_t x, int64_t y) {
  int64_t ix = x >> 8;
  int64_t iy = y >> 8;
  return ix >= 0 && ix < kWidth && iy >= 0 && iy < kHeight;
}

bool keeps_cell(const TrackEntry& a, const TrackEntry& b) {
  if (a.age != b.age) return a.age > b.age;
  return a.prev_cell < b.prev_cell;
}

void sort_records(std::vector<Record>& records) {
  std::stable_sort(records.begin(), records.end(), [](const Record& a, const Record& b) {
    if (a.camera != b.camera) return a.camera < b.camera;
    if (a.frame != b.frame) return a.frame < b.frame;
    if (a.cell != b.cell) return a.cell < b.cell;
    if (a.status != b.status) return a.status < b.status;
    return a.id < b.id;
  });
}

// ----------------------------------------------------------------------------
// One camera
// ----------------------------------------------------------------------------

void CameraManager::process(uint32_t frame_number, const CameraFrame& input, const FrameConfig& config,
                            uint32_t timestamp, TrackObserver* observer, std::vector<Record>& records) {
  auto stamp = [&](Record& r) {
    r.camera = camera_;
    r.frame = frame_number;
    r.timestamp = timestamp;
  };
  for (Record r : carried_) {
    stamp(r);
    records.push_back(r);
  }
  carried_.clear();

  // Lost at the trigger: every pending track ends, no rows arrive
  if (input.lost_at_trigger) {
    for (int cell = 0; cell < kCells; ++cell) {
      const TrackEntry& e = table_[cell];
      if (!e.valid) continue;
      Record r;
      stamp(r);
      r.status = kCameraLost;
      r.cell = cell;
      r.id = e.id;
      r.age = e.age;
      r.x = e.pred_x;
      r.y = e.pred_y;
      records.push_back(r);
    }
    for (TrackEntry& e : table_) e = TrackEntry();
    previous_ = Pyramid();
    motion_ = FrameMotion();
    motion_.lost = true;
    if (observer) observer->on_motion(camera_, frame_number, motion_);
    return;
  }

  Pyramid current = build_pyramid(*input.frame, input.rows, input.closed_by_loss);
  if (observer) observer->on_pyramid(camera_, frame_number, current);

  // Refinement of the frame's table
  LkConfig lk;
  lk.cap = config.lk_cap;
  lk.epsilon = config.lk_epsilon;
  lk.min_trace = config.lk_min_trace;
  lk.reject = config.lk_reject;
  lk.bias_free = config.bias_free;
  LkResult results[kCells];
  for (int cell = 0; cell < kCells; ++cell) {
    const TrackEntry& e = table_[cell];
    if (!e.valid) continue;
    LkTrace trace;
    results[cell] = lk_fixed_track(previous_, current, e.prev_x, e.prev_y, e.pred_x, e.pred_y, lk, &trace);
    if (observer) observer->adjust_result(camera_, frame_number, cell, e, results[cell]);
    const LkResult& result = results[cell];
    if (observer) observer->on_track(camera_, frame_number, cell, e, lk, previous_, current, trace, result);
    Record r;
    stamp(r);
    r.status = result.status;
    r.cell = cell;
    r.id = e.id;
    r.age = e.age;
    r.iterations = result.iterations;
    r.x = result.x;
    r.y = result.y;
    r.residual = result.residual;
    records.push_back(r);
  }

  // Camera motion of the frame
  FrameMotion before = motion_;
  RowMotion rows[kGridRows];
  sum_row_motions(table_, results, rows);
  motion_ = camera_motion(rows, 0, kGridRows - 1, input.closed_by_loss);
  if (observer) observer->on_motion(camera_, frame_number, motion_);

  // Motion given to a new detection of grid row g. Detections of a frame
  // closed by loss keep v = 0 because the statuses of that frame's tracks
  // depend on when the loss is seen.
  auto detection_motion = [&](int g, int32_t& vx, int32_t& vy) {
    vx = vy = 0;
    if (!config.predictor || input.closed_by_loss || config.predictor_candidate == Predictor::kOff) return;
    vx = before.x;
    vy = before.y;
    if (config.predictor_candidate == Predictor::kMean) return;
    int first = config.predictor_candidate == Predictor::kBand ? g - 5 : 0;
    FrameMotion local = camera_motion(rows, first, g - 3, false);
    if (!local.count) return;
    vx = local.x;
    vy = local.y;
  };

  // Detection in the unreserved cells
  uint16_t masks[kGridRows] = {};
  for (int cell = 0; cell < kCells; ++cell)
    if (table_[cell].valid) masks[cell / kGridColumns] |= static_cast<uint16_t>(1u << (cell % kGridColumns));
  HarrisResult harris = harris_detect(*input.frame, input.rows, config.harris_threshold, masks);
  if (observer) observer->on_harris(camera_, frame_number, harris, masks, config.harris_threshold, input.rows);
  std::vector<TrackEntry> fresh;
  for (const Detection& d : harris.detections) {
    Record r;
    stamp(r);
    r.status = kNew;
    r.cell = d.cell;
    r.id = next_id_;
    r.x = d.x * 256;
    r.y = d.y * 256;
    r.residual = d.strength;
    records.push_back(r);
    int32_t vx = 0, vy = 0;
    detection_motion(d.cell / kGridColumns, vx, vy);
    TrackEntry e;
    e.valid = true;
    e.id = next_id_;
    e.age = 0;
    e.prev_x = d.x * 256;
    e.prev_y = d.y * 256;
    e.pred_x = e.prev_x + vx;
    e.pred_y = e.prev_y + vy;
    e.prev_cell = d.cell;
    fresh.push_back(e);
    next_id_ = (next_id_ + 1) & 0xFFFF;
  }

  // A frame closed by camera loss leaves an empty table, and every track it
  // carried forward ends camera-lost in the next frame
  TrackEntry next[kCells];
  if (input.closed_by_loss) {
    for (int cell = 0; cell < kCells; ++cell) {
      const TrackEntry& e = table_[cell];
      const LkResult& result = results[cell];
      if (!e.valid || !carried_forward(result.status)) continue;
      int64_t pred_x = 0, pred_y = 0;
      predict(result.x, result.y, e.prev_x, e.prev_y, pred_x, pred_y);
      Record r;
      r.status = kCameraLost;
      r.cell = inside_image(pred_x, pred_y) ? cell_of(static_cast<int>(pred_x >> 8), static_cast<int>(pred_y >> 8))
                                             : kNoCell;
      r.id = e.id;
      r.age = std::min(255, e.age + 1);
      r.x = static_cast<int32_t>(pred_x);
      r.y = static_cast<int32_t>(pred_y);
      carried_.push_back(r);
    }
    for (const TrackEntry& e : fresh) {
      Record r;
      r.status = kCameraLost;
      r.cell = e.prev_cell;
      r.id = e.id;
      r.age = e.age;
      r.x = e.prev_x;
      r.y = e.prev_y;
      carried_.push_back(r);
    }
  } else {
    std::vector<std::pair<int, TrackEntry>> claims;
    for (int cell = 0; cell < kCells; ++cell) {
      const TrackEntry& e = table_[cell];
      const LkResult& result = results[cell];
      if (!e.valid || !carried_forward(result.status)) continue;
      int64_t pred_x = 0, pred_y = 0;
      predict(result.x, result.y, e.prev_x, e.prev_y, pred_x, pred_y);
      int age = std::min(255, e.age + 1);
      if (!inside_image(pred_x, pred_y)) {
        Record r;
        r.status = kOutOfPatch;
        r.cell = kNoCell;
        r.id = e.id;
        r.age = age;
        r.x = static_cast<int32_t>(pred_x);
        r.y = static_cast<int32_t>(pred_y);
        carried_.push_back(r);
        continue;
      }
      TrackEntry moved;
      moved.valid = true;
      moved.id = e.id;
      moved.age = age;
      moved.prev_x = result.x;
      moved.prev_y = result.y;
      moved.pred_x = static_cast<int32_t>(pred_x);
      moved.pred_y = static_cast<int32_t>(pred_y);
      moved.prev_cell = cell;
      claims.emplace_back(cell_of(static_cast<int>(pred_x >> 8), static_cast<int>(pred_y >> 8)), moved);
    }
    for (const TrackEntry& e : fresh) {
      if (!inside_image(e.pred_x, e.pred_y)) {
        Record r;
        r.status = kOutOfPatch;
        r.cell = kNoCell;
        r.id = e.id;
        r.age = 0;
        r.x = e.pred_x;
        r.y = e.pred_y;
        carried_.push_back(r);
        continue;
      }
      claims.emplace_back(cell_of(e.pred_x >> 8, e.pred_y >> 8), e);
    }

    for (const auto& claim : claims) {
      int cell = claim.first;
      const TrackEntry& e = claim.second;
      TrackEntry loser = e;
      if (!next[cell].valid) {
        next[cell] = e;
        continue;
      }
      if (keeps_cell(e, next[cell])) {
        loser = next[cell];
        next[cell] = e;
      }
      Record r;
      r.status = kMerged;
      r.cell = cell;
      r.id = loser.id;
      r.age = loser.age;
      r.x = loser.pred_x;
      r.y = loser.pred_y;
      carried_.push_back(r);
    }
  }
  std::copy(next, next + kCells, table_);
  previous_ = std::move(current);
}

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------

RegisterFile::RegisterFile() {
  std::fill(values_, values_ + 32, 0u);
  values_[0x000 / 4] = 0x5056494F;
  values_[0x004 / 4] = 0x00010003;
  values_[0x008 / 4] = 0x1F;
  values_[0x010 / 4] = 11111;
  values_[0x014 / 4] = 100;
  values_[0x020 / 4] = kDefaultHarrisThreshold;
  values_[0x024 / 4] = 10;
  values_[0x028 / 4] = 3;
  values_[0x02C / 4] = 256;
  values_[0x030 / 4] = 0x00020C22;
  values_[0x038 / 4] = kDefaultLkReject;
  values_[0x03C / 4] = 1;
}

bool RegisterFile::write(uint32_t address, uint32_t value, std::string& /*error*/) {
  if (address & 3 || address >= 0x80) return true;
  switch (address) {
    case 0x008:
      value &= 0x1F;
      break;
    case 0x010:
      value = std::max<uint32_t>(value, 1000);
      break;
    case 0x024:
      value = std::clamp<uint32_t>(value, 1, 10);
      break;
    case 0x028:
    case 0x038:
      value &= 0xFF;
      break;
    case 0x03C:
      value &= 1;
      break;
    case 0x050:
      value &= kImageControlBits;
      break;
    case 0x014:
    case 0x018:
    case 0x020:
    case 0x02C:
    case 0x030:
      break;
    default:
      return true;
  }
  values_[address / 4] = value;
  return true;
}

uint32_t RegisterFile::read(uint32_t address) const {
  if (address & 3 || address >= 0x80) return 0;
  return values_[address / 4];
}

FrameConfig RegisterFile::config() const {
  FrameConfig config;
  config.harris_threshold = values_[0x020 / 4];
  config.lk_cap = static_cast<int>(values_[0x024 / 4]);
  config.lk_epsilon = static_cast<int>(values_[0x028 / 4]);
  config.lk_min_trace = values_[0x02C / 4];
  config.lk_reject = static_cast<int>(values_[0x038 / 4]);
  config.predictor = values_[0x03C / 4] & 1;
  config.exposure_offset = values_[0x018 / 4];
  config.trig_period = values_[0x010 / 4];
  config.trigger_enable = values_[0x008 / 4] & 0xF;
  config.image_control = values_[0x050 / 4];
  return config;
}

FrameConfig RegisterFile::bank() {
  FrameConfig config = this->config();
  uint32_t& image_control = values_[0x050 / 4];
  if (image_control & kImageOneShot) image_control &= ~(kImageOneShot | kImageMask);
  return config;
}

// ----------------------------------------------------------------------------
// Four cameras
// ----------------------------------------------------------------------------

CameraFrame SystemModel::camera_input(int camera, int frame_number, const Frame* frame, Frame& edited) const {
  CameraFrame input;
  input.frame = frame;
  input.rows = kHeight;
  bool edited_used = false;
  for (const SceneEvent& event : scene_.events) {
    if (event.camera != camera) continue;
    if (event.kind == "lost") {
      if (frame_number == event.frame) {
        input.rows = std::min(input.rows, event.rows);
        input.flags |= kFlagLost;
        input.closed_by_loss = true;
        input.lost_at_trigger = event.rows == 0;
      } else if (frame_number > event.frame && frame_number < event.until) {
        input.rows = 0;
        input.flags |= kFlagLost;
        input.closed_by_loss = true;
        input.lost_at_trigger = true;
      }
      continue;
    }
    if (event.frame != frame_number) continue;
    if (event.kind == "short") {
      input.rows = std::min(input.rows, event.rows);
      input.flags |= kFlagShort;
    } else if (event.kind == "no_frame") {
      input.rows = 0;
      input.flags |= kFlagNoFrame;
    } else if (event.kind == "long_frame") {
      input.flags |= kFlagLongFrame;
    } else if (event.kind == "long_line") {
      input.flags |= kFlagLongLine;
    } else if (event.kind == "untriggered") {
      input.flags |= kFlagUntriggered;
    } else if (event.kind == "short_line") {
      if (!edited_used) {
        edited = *frame;
        edited_used = true;
      }
      uint16_t last = edited.at(event.length - 1, event.row);
      for (int x = event.length; x < edited.width; ++x)
        edited.pixels[static_cast<size_t>(event.row) * edited.width + x] = last;
      input.flags |= kFlagShortLine;
    }
  }
  if (edited_used) input.frame = &edited;
  return input;
}

bool SystemModel::trigger(int frame_number, const Frame* const frames[kCameras], TrackObserver* observer,
                          std::vector<Packet>& packets, std::string& error) {
  for (const RegisterWrite& write : scene_.writes) {
    if (write.frame != frame_number) continue;
    if (!registers_.write(write.address, write.value, error)) return false;
  }
  FrameConfig config = registers_.bank();
  config.bias_free = bias_free_;
  config.predictor_candidate = predictor_;
  if (frame_number > 0) trigger_time_ += next_period_;
  next_period_ = config.trig_period;
  uint32_t timestamp = trigger_time_ + config.exposure_offset;

  Frame edited[kCameras];
  CameraFrame inputs[kCameras];
  for (int c = 0; c < kCameras; ++c) {
    inputs[c] = camera_input(c, frame_number, frames[c], edited[c]);

    // a camera without its trigger starts no frame
    if (!(config.trigger_enable >> c & 1) && !inputs[c].closed_by_loss) {
      inputs[c].rows = 0;
      inputs[c].flags = kFlagNoFrame;
    }

    Packet packet;
    packet.type = kPacketHeader;
    Header& h = packet.header;
    h.camera = c;
    h.lost_now = inputs[c].lost_at_trigger;
    h.frame = static_cast<uint32_t>(frame_number);
    h.timestamp = timestamp;
    h.event_frame = static_cast<uint32_t>(frame_number - 1) & 0xFFFF;
    h.event_flags = last_flags_[c];
    packets.push_back(packet);
  }
  for (int c = 0; c < kCameras; ++c) {
    if (!inputs[c].lost_at_trigger && !inputs[c].frame) {
      error = "no frame for camera " + std::to_string(c);
      return false;
    }
    std::vector<Record> records;
    cameras_[c].process(static_cast<uint32_t>(frame_number), inputs[c], config, timestamp, observer, records);
    sort_records(records);
    for (const Record& r : records) {
      Packet packet;
      packet.type = kPacketRecord;
      packet.record = r;
      packets.push_back(packet);
    }
    last_flags_[c] = inputs[c].flags;
  }

  // Image rows of a selected frame, then the frame's statistics
  for (int c = 0; c < kCameras; ++c) {
    const CameraFrame& input = inputs[c];
    uint32_t frame = static_cast<uint32_t>(frame_number);
    if (input.rows > 0 && image_selected(config.image_control, c, frame)) {
      for (int y = 0; y < input.rows; ++y) {
        Packet packet;
        packet.type = kPacketImageRow;
        packet.image.camera = c;
        packet.image.row = y;
        packet.image.frame = frame;
        auto first = input.frame->pixels.begin() + static_cast<std::ptrdiff_t>(y) * input.frame->width;
        packet.image.pixels.assign(first, first + kWidth);
        packets.push_back(std::move(packet));
      }
    }
    Packet packet;
    packet.type = kPacketStatistics;
    Statistics& s = packet.statistics;
    s.camera = c;
    s.frame = frame;
    s.rows = input.rows;
    // LONG_FRAME and UNTRIGGERED are seen only after the close, so they
    // reach the next header but not the statistics packet
    s.event_flags = input.flags & static_cast<uint8_t>(~(kFlagLongFrame | kFlagUntriggered));
    if (input.rows > 0) s.counts = frame_statistics(*input.frame, input.rows);
    packets.push_back(packet);
  }
  return true;
}

}  // namespace pv
