// ============================================================================
// image_path_tb.cpp
// Image chains and host bridge against the interface rules
// ============================================================================
#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vimage_path_top.h"
#include "pv/image.hpp"
#include "pv/statistics.hpp"
#include "verilated.h"

namespace {

constexpr int kCameras = 4;
constexpr int kWidth = pv::kWidth;
constexpr int kBins = 64;
constexpr int kFifoWords = 1024;
constexpr int kRowWords = 216;
constexpr int kStatsWords = 68;
constexpr int kRowPeriod = 1111;  // pix cycles of a 22.22 us line

constexpr long kPixHalf = 10000;  // ps
constexpr int kSettleMax = 40;

// ----------------------------------------------------------------------------
// Checks and reporting
// ----------------------------------------------------------------------------

long g_checks = 0;
long g_failed = 0;
int g_printed = 0;
double g_now_us = 0;

void fail(const char* format, ...) {
  ++g_failed;
  if (g_printed >= 40) return;
  ++g_printed;
  std::va_list args;
  va_start(args, format);
  std::printf("MISMATCH %9.3f us: ", g_now_us);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

void note(const char* format, ...) {
  std::va_list args;
  va_start(args, format);
  std::printf("%9.3f us: ", g_now_us);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

uint64_t field(uint64_t word, int lsb, int width) { return (word >> lsb) & ((1ull << width) - 1); }

template <std::size_t N>
uint64_t wide(const VlWide<N>& w, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    value |= static_cast<uint64_t>((w[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

template <std::size_t N>
void put_wide(VlWide<N>& w, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      w[bit / 32] |= mask;
    else
      w[bit / 32] &= ~mask;
  }
}

void put(uint64_t& word, int lsb, int width, uint64_t value) {
  uint64_t mask = ((1ull << width) - 1) << lsb;
  word = (word & ~mask) | ((value << lsb) & mask);
}

// packet payload length of a packet word
int payload_length(uint32_t word) {
  switch (field(word, 24, 4)) {
    case 1: return 4;
    case 2: return 6;
    case 3: return 1 + static_cast<int>((field(word, 0, 8) + 3) / 4);
    case 4: return 1;
    case 5: return 0;
    case 6: return 67;
    case 7: return 215;
  }
  return -1;
}

// ----------------------------------------------------------------------------
// Pixels and expected packets
// ----------------------------------------------------------------------------

uint32_t g_pixel_seed = 1;

uint16_t pixel(int camera, uint32_t frame, int row, int x) {
  uint64_t h = (static_cast<uint64_t>(g_pixel_seed) << 40) ^ (static_cast<uint64_t>(camera) << 36) ^
               (static_cast<uint64_t>(frame & 0xFFFF) << 20) ^ (static_cast<uint64_t>(row) << 10) ^
               static_cast<uint64_t>(x);
  h ^= h >> 33;
  h *= 0xff51afd7ed558ccdull;
  h ^= h >> 33;
  h *= 0xc4ceb9fe1a85ec53ull;
  h ^= h >> 33;
  uint32_t draw = static_cast<uint32_t>(h);
  switch (draw % 16) {
    case 0: return 1023;
    case 1:
    case 2: return static_cast<uint16_t>(0x1F0 + ((draw >> 8) % 32));  // bins 31 and 32
    default: return static_cast<uint16_t>((draw >> 8) % 1024);
  }
}

std::vector<uint64_t> row_packet(int camera, uint32_t frame, int row) {
  std::vector<uint64_t> words;
  words.push_back((0xAull << 28) | (7ull << 24) | (215ull << 16) | (static_cast<uint64_t>(camera) << 14) |
                  static_cast<uint64_t>(row));
  words.push_back(frame);
  for (int k = 0; k < 214; ++k) {
    uint64_t w = 0;
    for (int j = 0; j < 3; ++j) {
      int x = 3 * k + j;
      if (x < kWidth) w |= static_cast<uint64_t>(pixel(camera, frame, row, x)) << (10 * j);
    }
    words.push_back(w);
  }
  words.back() |= 1ull << 32;
  return words;
}

struct Statistics {
  uint32_t full = 0;
  std::array<uint32_t, kBins> counts{};
};

// the model's statistics of the rows the driver delivered
Statistics statistics_of(int camera, uint32_t frame, int rows) {
  pv::Frame image = pv::make_frame(pv::kWidth, pv::kHeight);
  image.rows = rows;
  for (int y = 0; y < rows; ++y)
    for (int x = 0; x < kWidth; ++x) image.pixels[static_cast<size_t>(y) * kWidth + x] = pixel(camera, frame, y, x);
  pv::FrameStatistics model = pv::frame_statistics(image, rows);
  Statistics s;
  s.full = model.full;
  for (int b = 0; b < kBins; ++b) s.counts[b] = model.bins[b];
  return s;
}

std::vector<uint64_t> stats_packet(int camera, uint32_t frame, int rows, int stats_dropped, int flags,
                                   int rows_dropped) {
  Statistics s = statistics_of(camera, frame, rows);
  std::vector<uint64_t> words;
  words.push_back((0xAull << 28) | (6ull << 24) | (67ull << 16) | (static_cast<uint64_t>(camera) << 14) |
                  static_cast<uint64_t>(rows));
  words.push_back(frame);
  words.push_back((static_cast<uint64_t>(std::min(stats_dropped, 255)) << 24) |
                  (static_cast<uint64_t>(flags) << 16) | static_cast<uint64_t>(rows_dropped));
  words.push_back(s.full);
  for (int b = 0; b < kBins; ++b) words.push_back(s.counts[b]);
  words.back() |= 1ull << 32;
  return words;
}

// ----------------------------------------------------------------------------
// Plans
// ----------------------------------------------------------------------------

struct CameraFrame {
  bool present = false;
  int rows = 0;
  uint8_t flags = 0;
  int sof_delay = 5;        // cycles from the trigger to sof
  int first_row = 200;      // cycles from sof to the first row
  int row_period = kRowPeriod;
};

struct Trigger {
  long cycle = 0;           // pix cycle
  uint32_t number = 0;
  uint8_t mask = 0;
  int settle = 20;
  std::array<CameraFrame, kCameras> camera;
};

enum class Source { kCore, kPix, kImage0, kImage1, kImage2, kImage3, kNone };

const char* source_name(Source s) {
  static const char* names[] = {"core", "pix", "image0", "image1", "image2", "image3", "none"};
  return names[static_cast<int>(s)];
}

struct Packet {
  std::vector<uint64_t> words;  // with bit 32 on the last
};

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

struct RowStart {
  uint32_t frame = 0;
  int row = 0;
  long cycle = 0;
  long last_pixel = -1;
  bool settled = false, selected = false, stats_writing = false;
  bool stats_pending = false;  // a closed frame's statistics packet not yet written
  int level_low = 0, level_high = 0;  // wr_level range around the first pixel
  long written_at_start = 0;          // words of the camera written before it
  bool up_all = true, up_any = false;
  bool decided = false, recorded = false;
  bool admitted = false, cut = false;
};

struct WriterFrame {
  uint32_t number = 0;  // 32-bit frame number
  int rows = 0;
  uint8_t flags = 0;
  bool selected = false, selection_known = false;
  long sof = -1, eof = -1;
  std::vector<RowStart> starts;
  bool stats_started = false, stats_done = false;
  long pixels_after_eof = 0;
};

struct WriterPacket {
  std::vector<uint64_t> expected;
  std::vector<uint64_t> words;
  bool stats = false;
  int row = -1;
  uint32_t frame = 0;
};

// a packet as the bridge took it from a source
struct Taken {
  std::vector<uint64_t> words;
  int length = 0;               // words in the whole packet
  bool lost = false;            // its source was reset before the last word
  long first_cycle = 0;
};

struct Command {
  int kind = 0;
  uint16_t address = 0;
  uint32_t data = 0;
  bool lossy = false;  // read before a usb reset, may be lost
};

class Bench;
using Hook = std::function<void(Bench&)>;

class Bench {
 public:
  explicit Bench(uint32_t seed, double usb_ppm) : random_(seed), top_(new Vimage_path_top) {
    usb_half_ = static_cast<long>(5000.0 / (1.0 + usb_ppm * 1e-6) + 0.5);
    next_usb_ = 3100;
    next_pix_ = kPixHalf;
  }

  // ---- case interface ------------------------------------------------------

  std::mt19937 random_;
  std::vector<Trigger> triggers;
  std::vector<Hook> pix_hooks;   // called after every pix rising edge
  std::vector<Hook> usb_hooks;   // called after every usb rising edge
  std::function<bool(int camera, int row)> hold_row;
  std::vector<Trigger> post_reset_triggers;  // cycles counted from the release
  long end_cycle = 0;            // pix cycle to stop at
  int stall_percent = 0;
  int stall_max = 12;

  long pix_cycle() const { return pix_cycle_; }
  long usb_cycle() const { return usb_cycle_; }
  bool pix_in_reset() const { return !top_->rst_pix_n; }
  bool usb_in_reset() const { return !top_->rst_usb_n; }
  int level(int c) const { return static_cast<int>(field(top_->wr_level, 11 * c, 11)); }
  bool up(int c) const { return (top_->wr_up >> c) & 1; }
  long words_read(int c) const { return image_reads_[c]; }
  long words_written(int c) const { return written_words_[c]; }
  bool host_stopped() const { return host_stop_; }
  bool host_inside() const { return host_left_ > 0; }
  const std::deque<Taken>& taken(Source s) const { return taken_[static_cast<int>(s)]; }
  int void_notices() const { return void_notices_; }
  const WriterPacket* writing(int c) const { return open_[c] ? &open_packet_[c] : nullptr; }
  int host_packets(Source s) const { return host_count_[static_cast<int>(s)]; }
  int late_stats() const { return late_stats_; }
  const std::vector<std::pair<Source, long>>& host_log() const { return host_log_; }

  void stop_host(bool at_boundary) {
    host_stop_ = true;
    stop_at_boundary_ = at_boundary;
  }
  void start_host() {
    host_stop_ = false;
    stop_at_boundary_ = false;
    release_ = 0;
    started_ = true;
  }
  // let the host take exactly this many more words, then stop
  void release_words(int words) {
    host_stop_ = true;
    stop_at_boundary_ = false;
    release_ = words;
  }
  int released_left() const { return release_; }

  void push_core(int type, int length) { push_stream(core_, type, length); }
  void push_pix(int type, int length) { push_stream(pix_, type, length); }
  void send_read(uint16_t address) { host_queue_.push_back({0x52000000u | address, 0xF}); }
  void send_write(uint16_t address, uint32_t data) {
    host_queue_.push_back({0x57000000u | address, 0xF});
    host_queue_.push_back({data, 0xF});
  }
  int host_words_waiting() const { return static_cast<int>(host_queue_.size()); }

  void reset_pix(long at_ps_from_now, long length_ps) {
    pix_reset_at_ = now_ + at_ps_from_now;
    pix_reset_end_ = pix_reset_at_ + length_ps;
  }
  void reset_usb(long at_ps_from_now, long length_ps) {
    usb_reset_at_ = now_ + at_ps_from_now;
    usb_reset_end_ = usb_reset_at_ + length_ps;
  }
  long now_ps() const { return now_; }

  // Rows of selected frames are expected dropped only where the rules force
  // it; cases read these to check their own point.
  std::vector<RowStart> decided_rows[kCameras];
  std::vector<WriterPacket> finished_stats[kCameras];

  int run();

 private:
  // ---- clocking -------------------------------------------------------------

  void step() {
    long t = std::min(next_pix_, next_usb_);
    if (pix_reset_at_ >= 0 && pix_reset_at_ <= t) {
      now_ = pix_reset_at_;
      pix_reset_at_ = -1;
      assert_pix_reset();
      return;
    }
    if (usb_reset_at_ >= 0 && usb_reset_at_ <= t) {
      now_ = usb_reset_at_;
      usb_reset_at_ = -1;
      assert_usb_reset();
      return;
    }
    now_ = t;
    g_now_us = now_ * 1e-6;
    if (next_pix_ == t) {
      next_pix_ += kPixHalf;
      if (!top_->clk_pix)
        pix_rise();
      else {
        top_->clk_pix = 0;
        top_->eval();
      }
    } else {
      next_usb_ += usb_half_;
      if (!top_->clk_usb)
        usb_rise();
      else
        usb_fall();
    }
  }

  void pix_rise();
  void usb_rise();
  void usb_fall();
  void assert_pix_reset();
  void assert_usb_reset();

  // ---- pix side -------------------------------------------------------------

  void drive_pixels();
  void drive_triggers();
  void watch_writer(int c);
  void decide_row(int c, RowStart& r);
  void writer_word(int c, uint64_t word);
  void close_frame_check(int c);
  WriterFrame* frame_of(int c, uint32_t number16);

  // ---- usb side -------------------------------------------------------------

  void push_stream(std::deque<Packet>& stream, int type, int length);
  void stream_outputs();
  void watch_reads();
  void host_word(uint32_t word);
  void host_packet(const std::vector<uint32_t>& packet, bool voided);
  void host_received(const std::vector<uint32_t>& packet);
  Source source_of(uint32_t packet_word) const;
  void priority_check(Source s);

  // ---- state ---------------------------------------------------------------

  std::unique_ptr<Vimage_path_top> top_;
  long now_ = 0, next_pix_ = 0, next_usb_ = 0, usb_half_ = 5000;
  long pix_cycle_ = 0, usb_cycle_ = 0;
  long pix_reset_at_ = -1, pix_reset_end_ = -1, usb_reset_at_ = -1, usb_reset_end_ = -1;
  bool post_reset_pending_ = false;

  // triggers and selection
  size_t next_trigger_ = 0;
  uint32_t trigger_number_ = 0;
  bool settled_ = false;
  uint16_t select_frame_ = 0;
  uint8_t select_mask_ = 0;
  long settle_at_ = -1;
  uint8_t pending_mask_ = 0;
  uint32_t pending_number_ = 0;

  // pixel drivers
  struct Driver {
    bool active = false;
    CameraFrame plan;
    uint32_t number = 0;
    long sof_at = 0, eof_at = -1;
    int row = 0, col = 0;
    long row_at = 0;       // earliest start of the next row
    bool in_row = false;
    long next_pixel = 0;
  } driver_[kCameras];
  CameraFrame waiting_[kCameras];
  uint32_t waiting_number_[kCameras] = {};
  long waiting_since_[kCameras] = {};
  struct PixelInput {
    bool valid = false, sof = false, eof = false;
    uint16_t data = 0, col = 0, row = 0, rows = 0;
    uint16_t frame = 0;
    uint8_t flags = 0;
  } applied_[kCameras], next_input_[kCameras];

  // writer view
  std::deque<WriterFrame> frames_[kCameras];
  bool open_[kCameras] = {};
  WriterPacket open_packet_[kCameras];
  bool up_seen_[kCameras] = {};
  int up_low_cycles_[kCameras] = {};
  std::deque<int> level_history_[kCameras];
  std::deque<bool> up_history_[kCameras];
  int stats_missed_[kCameras] = {};
  long written_words_[kCameras] = {};
  int late_stats_ = 0;

  // image FIFO contents as written, packets in order, since the last reset
  struct Stored {
    std::vector<uint64_t> words;
    bool complete = false;
    long complete_ps = 0;
  };
  std::deque<Stored> stored_[kCameras];
  size_t read_index_[kCameras] = {};  // words of the front packet read
  long image_reads_[kCameras] = {};
  long last_word_read_[kCameras] = {};
  bool img_up_seen_[kCameras] = {};
  std::deque<bool> whole_history_[kCameras];

  // sources as the bridge took them
  std::deque<Packet> core_, pix_;
  size_t core_read_ = 0, pix_read_ = 0;
  bool core_up_ = false, pix_up_ = false;
  int core_up_delay_ = 0, pix_up_delay_ = 0;
  std::deque<Taken> taken_[6];
  std::deque<bool> core_busy_history_, pix_busy_history_;
  long core_head_since_ = -1;
  int core_head_reads_ = 0;
  bool core_head_stalled_ = false;
  int last_image_ = -1;  // none served since the bridge reset

  // FT601 host
  struct HostWord {
    uint32_t word;
    uint8_t be;
  };
  std::deque<HostWord> host_queue_;
  bool txe_n_ = true, rxf_n_ = true, host_drive_ = false, oe_n_seen_ = true;
  bool host_stop_ = false, stop_at_boundary_ = false;
  int release_ = 0;
  int random_stall_ = 0;
  std::vector<uint32_t> host_packet_;
  int host_left_ = 0;
  std::vector<uint32_t> pending_packet_;
  bool pending_ = false;
  int host_count_[7] = {};
  int void_notices_ = 0;
  std::vector<std::pair<Source, long>> host_log_;
  std::deque<bool> rxf_history_;
  bool command_due_ = false;
  bool started_ = false;

  // commands
  bool data_next_ = false;
  uint16_t write_address_ = 0;
  bool repeat_allowed_ = false;
  std::deque<Command> commands_;
  Command last_command_;
  bool last_command_valid_ = false;
  std::deque<uint16_t> reply_addresses_;

  friend int main(int, char**);
};

// ----------------------------------------------------------------------------
// Triggers, selection and pixels (pix)
// ----------------------------------------------------------------------------

void Bench::drive_triggers() {
  if (settle_at_ >= 0 && pix_cycle_ >= settle_at_) {
    settled_ = true;
    select_frame_ = static_cast<uint16_t>(pending_number_);
    select_mask_ = pending_mask_;
    settle_at_ = -1;
    for (int c = 0; c < kCameras; ++c)
      for (auto& f : frames_[c])
        if (static_cast<uint16_t>(f.number) == select_frame_ && !f.selection_known) {
          f.selection_known = true;
          f.selected = (select_mask_ >> c) & 1;
        }
  }
  while (next_trigger_ < triggers.size() && triggers[next_trigger_].cycle <= pix_cycle_) {
    const Trigger& t = triggers[next_trigger_++];
    trigger_number_ = t.number;
    settled_ = false;
    pending_number_ = t.number;
    pending_mask_ = t.mask;
    settle_at_ = pix_cycle_ + t.settle;
    for (int c = 0; c < kCameras; ++c) {
      if (!t.camera[c].present) continue;
      Driver& d = driver_[c];
      if (d.active) {
        // the open frame closes first, and this one opens in the cycle after
        if (waiting_[c].present) fail("bench: camera %d has two frames waiting", c);
        waiting_[c] = t.camera[c];
        waiting_number_[c] = t.number;
        waiting_since_[c] = pix_cycle_;
        continue;
      }
      d = Driver();
      d.active = true;
      d.plan = t.camera[c];
      d.number = t.number;
      d.sof_at = pix_cycle_ + d.plan.sof_delay;
    }
  }
}

// Sets the inputs for the next rising edge. A pixel follows the previous one
// after 0 or 1 idle cycles, 1.39 cycles a pixel on average.
void Bench::drive_pixels() {
  for (int c = 0; c < kCameras; ++c) {
    PixelInput in;
    in.frame = applied_[c].frame;
    Driver& d = driver_[c];
    if (d.active && !pix_in_reset()) {
      in.frame = static_cast<uint16_t>(d.number);
      if (pix_cycle_ + 1 == d.sof_at) {
        in.sof = true;
        d.row_at = d.sof_at + d.plan.first_row;
      } else if (pix_cycle_ + 1 > d.sof_at) {
        if (!d.in_row && d.row < d.plan.rows && pix_cycle_ + 1 >= d.row_at && !(hold_row && hold_row(c, d.row))) {
          d.in_row = true;
          d.col = 0;
          d.next_pixel = pix_cycle_ + 1;
          d.row_at = pix_cycle_ + 1 + d.plan.row_period;
        }
        if (d.in_row && pix_cycle_ + 1 >= d.next_pixel) {
          in.valid = true;
          in.col = static_cast<uint16_t>(d.col);
          in.row = static_cast<uint16_t>(d.row);
          in.data = pixel(c, d.number, d.row, d.col);
          ++d.col;
          d.next_pixel = pix_cycle_ + 2 + (random_() % 100 < 39 ? 1 : 0);
          if (d.col == kWidth) {
            d.in_row = false;
            ++d.row;
            if (d.row == d.plan.rows) d.eof_at = pix_cycle_ + 3;
          }
        } else if (d.plan.rows == 0 && d.eof_at < 0) {
          d.eof_at = pix_cycle_ + 1 + 2;
        }
        if (!in.valid && d.eof_at >= 0 && pix_cycle_ + 1 >= d.eof_at) {
          in.eof = true;
          in.rows = static_cast<uint16_t>(d.plan.rows);
          in.flags = d.plan.flags;
          d.active = false;
          if (waiting_[c].present) {
            d = Driver();
            d.active = true;
            d.plan = waiting_[c];
            d.number = waiting_number_[c];
            d.sof_at = std::max(waiting_since_[c] + d.plan.sof_delay, pix_cycle_ + 2);
            waiting_[c] = CameraFrame();
          }
        }
      }
    }
    next_input_[c] = in;
  }

  uint64_t valid = 0, sof = 0, eof = 0, data = 0, col = 0, row = 0, frame = 0, rows = 0, flags = 0;
  for (int c = 0; c < kCameras; ++c) {
    const PixelInput& in = next_input_[c];
    put(valid, c, 1, in.valid);
    put(sof, c, 1, in.sof);
    put(eof, c, 1, in.eof);
    put(data, 10 * c, 10, in.data);
    put(col, 10 * c, 10, in.col);
    put(row, 9 * c, 9, in.row);
    put(frame, 16 * c, 16, in.frame);
    put(rows, 10 * c, 10, in.rows);
    put(flags, 8 * c, 8, in.flags);
  }
  top_->px_valid = static_cast<uint8_t>(valid);
  top_->px_sof = static_cast<uint8_t>(sof);
  top_->px_eof = static_cast<uint8_t>(eof);
  top_->px_data = data;
  top_->px_col = col;
  top_->px_row = row;
  top_->px_frame = frame;
  top_->px_rows = rows;
  top_->px_flags = static_cast<uint32_t>(flags);
  top_->trigger_number = trigger_number_;
  top_->select_settled = settled_;
  top_->select_frame = select_frame_;
  top_->select_mask = select_mask_;
}

// ----------------------------------------------------------------------------
// Writer, statistics and the write side of the FIFO (pix)
// ----------------------------------------------------------------------------

WriterFrame* Bench::frame_of(int c, uint32_t number16) {
  for (auto& f : frames_[c])
    if ((f.number & 0xFFFF) == (number16 & 0xFFFF)) return &f;
  return nullptr;
}

// Admission of a row at its first pixel (interface, section 4.8): the
// selection is settled, no statistics packet is being written, 216 + 68
// words fit as seen from the pix side and the crossing is out of reset.
// Levels and wr_up are taken from two cycles before the first pixel to one
// after, the level less the row's own words; a row whose inputs change
// inside that window may go either way.
void Bench::decide_row(int c, RowStart& r) {
  WriterFrame* f = frame_of(c, r.frame);
  if (!f) return;
  bool selected = f->selection_known ? f->selected : false;
  bool must_drop = false;
  if (!r.settled) {
    must_drop = true;
  } else if (!selected) {
    must_drop = true;
  } else {
    int free_high = kFifoWords - r.level_low, free_low = kFifoWords - r.level_high;
    if (free_high < kRowWords + kStatsWords) must_drop = true;
    if (!r.up_any) must_drop = true;
    if (r.stats_writing) must_drop = true;
    bool sure = free_low >= kRowWords + kStatsWords && r.up_all && !r.stats_pending;
    if (!must_drop && sure) {
      if (!r.admitted)
        fail("camera %d frame %u row %d: dropped with %d words free and the crossing up", c, f->number, r.row,
             free_low);
    }
  }
  if (must_drop && r.admitted)
    fail("camera %d frame %u row %d: admitted (settled %d, selected %d, %d to %d words free, up %d/%d, statistics "
         "writing %d)",
         c, f->number, r.row, r.settled, selected, kFifoWords - r.level_high, kFifoWords - r.level_low, r.up_any,
         r.up_all, r.stats_writing);
  ++g_checks;
}

void Bench::writer_word(int c, uint64_t word) {
  ++written_words_[c];
  WriterPacket& p = open_packet_[c];
  if (!open_[c]) {
    // a packet word
    uint32_t w = static_cast<uint32_t>(word);
    if (field(w, 28, 4) != 0xA || (field(w, 24, 4) != 6 && field(w, 24, 4) != 7)) {
      fail("camera %d: word 0x%09" PRIX64 " written where a packet word is due", c, word);
      return;
    }
    if (field(w, 14, 2) != static_cast<uint64_t>(c)) fail("camera %d: packet word 0x%08X names another camera", c, w);
    p = WriterPacket();
    p.stats = field(w, 24, 4) == 6;
    open_[c] = true;
    stored_[c].push_back(Stored());
    if (!p.stats) {
      p.row = static_cast<int>(field(w, 0, 9));
      // the row is the one whose first pixel came last
      WriterFrame* f = nullptr;
      for (auto& fr : frames_[c])
        for (auto& s : fr.starts)
          if (s.row == p.row && !s.decided && !s.admitted) f = &fr;
      if (!f) {
        fail("camera %d: row packet of row %d with no such row started", c, p.row);
        p.expected.clear();
      } else {
        for (auto& s : f->starts)
          if (s.row == p.row && !s.decided) s.admitted = true;
        p.frame = f->number;
        p.expected = row_packet(c, f->number, p.row);
        for (auto& fr : frames_[c])
          if (&fr != f && fr.eof >= 0 && !fr.stats_started && fr.number != f->number && fr.sof < f->sof)
            fail("camera %d: row %d of frame %u written before the statistics packet of frame %u", c, p.row,
                 f->number, fr.number);
      }
    } else {
      // statistics packet of the oldest closed frame without one
      WriterFrame* f = nullptr;
      for (auto& fr : frames_[c])
        if (fr.eof >= 0 && !fr.stats_started) {
          f = &fr;
          break;
        }
      if (!f) {
        fail("camera %d: statistics packet with no frame closed", c);
      } else {
        f->stats_started = true;
        if (f->number != trigger_number_) ++late_stats_;
        p.frame = f->number;
        int dropped = 0;
        if (!f->selection_known) fail("camera %d frame %u: closed with its selection never settled", c, f->number);
        if (f->selected)
          for (auto& s : f->starts)
            if (!s.admitted || s.cut) ++dropped;
        for (auto& s : f->starts)
          if (!s.decided) fail("camera %d frame %u: statistics packet before row %d was decided", c, f->number, s.row);
        p.expected = stats_packet(c, f->number, f->rows, stats_missed_[c], f->flags, dropped);
      }
    }
  }
  size_t i = p.words.size();
  p.words.push_back(word);
  stored_[c].back().words.push_back(word);
  ++g_checks;
  if (i < p.expected.size() && word != p.expected[i]) {
    const char* what = p.stats ? "statistics" : "row";
    fail("camera %d frame %u %s packet %d word %zu: 0x%09" PRIX64 ", expected 0x%09" PRIX64, c, p.frame, what,
         p.row, i, word, p.expected[i]);
  }
  if (i >= p.expected.size() && !p.expected.empty()) fail("camera %d: packet longer than %zu words", c, p.expected.size());
  if (field(word, 32, 1)) {
    stored_[c].back().complete = true;
    stored_[c].back().complete_ps = now_;
    open_[c] = false;
    if (p.words.size() != p.expected.size() && !p.expected.empty())
      fail("camera %d frame %u: packet ended after %zu of %zu words", c, p.frame, p.words.size(), p.expected.size());
    if (p.stats) {
      WriterFrame* f = nullptr;
      for (auto& fr : frames_[c])
        if (fr.number == p.frame) f = &fr;
      if (f) f->stats_done = true;
      stats_missed_[c] = 0;
      finished_stats[c].push_back(p);
    }
  }
}

void Bench::watch_writer(int c) {
  const PixelInput& in = applied_[c];
  bool wr_en = (top_->wr_en >> c) & 1;
  uint64_t word = wide(top_->wr_data, 36 * c, 36);
  bool up_now = up(c);
  long written_before = written_words_[c];

  // level and up history, newest last
  level_history_[c].push_back(level(c));
  up_history_[c].push_back(up_now);
  if (level_history_[c].size() > 5) level_history_[c].pop_front();
  if (up_history_[c].size() > 5) up_history_[c].pop_front();

  // crossing reset: the FIFO loses its contents, a packet being written is cut
  if (!up_now && up_seen_[c]) {
    stored_[c].clear();
    read_index_[c] = 0;
    if (open_[c]) {
      WriterPacket& p = open_packet_[c];
      if (p.stats) {
        ++stats_missed_[c];
        for (auto& fr : frames_[c])
          if (fr.number == p.frame) fr.stats_done = true;
      } else {
        for (auto& fr : frames_[c])
          if (fr.number == p.frame)
            for (auto& s : fr.starts)
              if (s.row == p.row) s.cut = true;
      }
      open_[c] = false;
    }
  }
  if (!up_now) ++up_low_cycles_[c]; else up_low_cycles_[c] = 0;
  up_seen_[c] = up_now;

  if (wr_en && !up_now) {
    // a write decided in the cycle before wr_up fell is not taken
    if (up_low_cycles_[c] > 1) fail("camera %d: wr_en while the write side of the FIFO is in reset", c);
  } else if (wr_en) {
    writer_word(c, word);
  }

  // frames
  if (in.sof) {
    WriterFrame f;
    f.number = trigger_number_;
    if ((f.number & 0xFFFF) != in.frame) fail("bench: sof of frame %u under trigger %u", in.frame, trigger_number_);
    f.sof = pix_cycle_;
    f.rows = driver_[c].plan.rows;
    f.flags = driver_[c].plan.flags;
    if (settled_ && select_frame_ == in.frame) {
      f.selection_known = true;
      f.selected = (select_mask_ >> c) & 1;
    }
    frames_[c].push_back(f);
  }
  WriterFrame* current = frames_[c].empty() ? nullptr : &frames_[c].back();
  if (in.valid && in.col == 0 && current) {
    RowStart r;
    r.frame = current->number;
    r.row = in.row;
    r.cycle = pix_cycle_;
    bool match = settled_ && select_frame_ == in.frame;
    r.settled = match || current->selection_known;
    r.selected = match ? ((select_mask_ >> c) & 1) : (current->selection_known && current->selected);
    r.stats_writing = open_[c] && open_packet_[c].stats;
    for (auto& fr : frames_[c])
      if (&fr != current && fr.eof >= 0 && !fr.stats_done) r.stats_pending = true;
    r.written_at_start = written_before;
    current->starts.push_back(r);
  }
  if (in.valid && in.col == kWidth - 1 && current && !current->starts.empty())
    current->starts.back().last_pixel = pix_cycle_;
  if (in.eof && current) current->eof = pix_cycle_;
  for (auto& fr : frames_[c])
    if (fr.eof >= 0 && fr.eof < pix_cycle_ && in.valid) ++fr.pixels_after_eof;

  // decide rows once the window around the first pixel is complete
  for (auto& fr : frames_[c])
    for (auto& s : fr.starts) {
      if (s.recorded) continue;
      long age = pix_cycle_ - s.cycle;
      if (age <= 1) {
        int lv = level_history_[c].back() - static_cast<int>(written_before - s.written_at_start);
        bool u = up_history_[c].back();
        if (age == 0) {
          // the two cycles before the first pixel
          s.level_low = s.level_high = lv;
          s.up_all = u;
          s.up_any = u;
          for (size_t i = 0; i + 1 < level_history_[c].size() && i < 2; ++i) {
            int l = level_history_[c][level_history_[c].size() - 2 - i];
            bool v = up_history_[c][up_history_[c].size() - 2 - i];
            s.level_low = std::min(s.level_low, l);
            s.level_high = std::max(s.level_high, l);
            s.up_all = s.up_all && v;
            s.up_any = s.up_any || v;
          }
        } else {
          s.level_low = std::min(s.level_low, lv);
          s.level_high = std::max(s.level_high, lv);
          s.up_all = s.up_all && u;
          s.up_any = s.up_any || u;
        }
      }
      // the packet word may follow the first pixel by a few cycles, and a
      // cut is known once the row is over
      if (!s.decided && age >= 16) {
        decide_row(c, s);
        s.decided = true;
      }
      if (s.decided && !s.recorded && s.last_pixel >= 0 && pix_cycle_ >= s.last_pixel + 8) {
        s.recorded = true;
        decided_rows[c].push_back(s);
      }
    }

  close_frame_check(c);
}

// Every frame that closes gives a statistics packet once its counts have
// left, unless the crossing is in reset, and its rows all come first.
void Bench::close_frame_check(int c) {
  while (!frames_[c].empty()) {
    WriterFrame& f = frames_[c].front();
    if (f.stats_done) {
      frames_[c].pop_front();
      continue;
    }
    if (f.eof < 0) break;
    long limit = f.eof + 2 + kBins + f.pixels_after_eof + 40;
    if (f.stats_started || pix_cycle_ <= limit) break;
    bool up_throughout = true;  // approximated by the present state and no cut
    if (!up(c) || up_low_cycles_[c] > 0) up_throughout = false;
    if (up_throughout && !open_[c])
      fail("camera %d frame %u: no statistics packet %ld cycles after px_eof", c, f.number, pix_cycle_ - f.eof);
    ++stats_missed_[c];
    frames_[c].pop_front();
  }
}

// ----------------------------------------------------------------------------
// Streams, FIFO read side and host (usb)
// ----------------------------------------------------------------------------

void Bench::push_stream(std::deque<Packet>& stream, int type, int length) {
  Packet p;
  uint32_t tag = static_cast<uint32_t>(random_() & 0xFFFF);
  if (type == 3) {
    int bytes = 4 * (length - 1);
    tag = (tag & 0xFF00) | static_cast<uint32_t>(bytes);
  }
  p.words.push_back((0xAull << 28) | (static_cast<uint64_t>(type) << 24) | (static_cast<uint64_t>(length) << 16) |
                    tag);
  for (int i = 0; i < length; ++i) p.words.push_back(random_());
  p.words.back() |= 1ull << 32;
  stream.push_back(p);
}

void Bench::stream_outputs() {
  auto head = [](const std::deque<Packet>& s, size_t index) -> uint64_t {
    return s.empty() ? 0 : s.front().words[index];
  };
  top_->cs_rd_empty = core_.empty() || !core_up_;
  top_->cs_rd_data = head(core_, core_read_);
  top_->cs_up = core_up_;
  top_->ps_rd_empty = pix_.empty() || !pix_up_;
  top_->ps_rd_data = head(pix_, pix_read_);
  top_->ps_up = pix_up_;
}

Source Bench::source_of(uint32_t w) const {
  switch (field(w, 24, 4)) {
    case 1:
    case 2: return Source::kCore;
    case 3:
    case 4: return Source::kPix;
    case 6:
    case 7: return static_cast<Source>(static_cast<int>(Source::kImage0) + field(w, 14, 2));
  }
  return Source::kNone;
}

// Interface, section 4.1: core before pix before the image FIFOs, the image
// FIFOs in turn after the one served last, an image FIFO only with a whole
// packet. A source counts as waiting when it was ready for the last four
// cycles, so a packet that arrives as the bridge decides is no fault.
void Bench::priority_check(Source s) {
  auto waited = [](const std::deque<bool>& h) {
    if (h.size() < 4) return false;
    for (bool b : h)
      if (!b) return false;
    return true;
  };
  ++g_checks;
  if (s != Source::kCore && waited(core_busy_history_))
    fail("%s packet started while the core stream held a packet", source_name(s));
  if (s != Source::kCore && s != Source::kPix && waited(pix_busy_history_))
    fail("%s packet started while the pix stream held a packet", source_name(s));
  if (s >= Source::kImage0 && s <= Source::kImage3) {
    int c = static_cast<int>(s) - static_cast<int>(Source::kImage0);
    for (int k = 1; k < kCameras && last_image_ >= 0; ++k) {
      int d = (last_image_ + k) % kCameras;
      if (d == c) break;
      if (waited(whole_history_[d]))
        fail("image FIFO %d served while FIFO %d, which comes first after FIFO %d, held a whole packet", c, d,
             last_image_);
    }
    last_image_ = c;
  }
}

void Bench::watch_reads() {
  // core and pix streams
  auto take = [&](std::deque<Packet>& stream, size_t& index, bool enable, bool source_up, Source s) {
    if (!enable) return;
    if (stream.empty() || !source_up) {
      fail("%s stream read while empty or in reset", source_name(s));
      return;
    }
    auto& taken = taken_[static_cast<int>(s)];
    if (index == 0) {
      priority_check(s);
      Taken t;
      t.length = static_cast<int>(stream.front().words.size());
      t.first_cycle = usb_cycle_;
      taken.push_back(t);
      if (s == Source::kCore) {
        if (core_head_since_ >= 0 && !core_head_stalled_) {
          long waited = usb_cycle_ - core_head_since_;
          long bound = 3 * kRowWords + 12 * core_head_reads_ + 60;
          if (waited > bound)
            fail("core packet waited %ld usb cycles with the host reading, more than one row packet (%ld)", waited,
                 bound);
        }
      }
    }
    taken.back().words.push_back(stream.front().words[index]);
    ++index;
    if (index == stream.front().words.size()) {
      stream.pop_front();
      index = 0;
      if (s == Source::kCore) core_head_since_ = -1;
    }
  };
  take(core_, core_read_, top_->cs_rd_en, core_up_, Source::kCore);
  take(pix_, pix_read_, top_->ps_rd_en, pix_up_, Source::kPix);

  // image FIFOs
  for (int c = 0; c < kCameras; ++c) {
    bool enable = (top_->img_rd_en >> c) & 1;
    bool empty = (top_->img_rd_empty >> c) & 1;
    bool whole = (top_->img_rd_whole >> c) & 1;
    bool upc = (top_->img_up >> c) & 1;
    uint64_t data = wide(top_->img_rd_data, 36 * c, 36);

    // rd_whole only with a whole packet not yet read, and soon after one
    int complete = 0;
    long oldest = -1;
    for (auto& p : stored_[c])
      if (p.complete) {
        ++complete;
        if (oldest < 0) oldest = p.complete_ps;
      }
    ++g_checks;
    if (whole && complete == 0 && upc && usb_cycle_ > last_word_read_[c] + 3)
      fail("image FIFO %d: rd_whole with no whole packet held", c);
    if (!whole && complete > 0 && upc && now_ - oldest > 40 * 10000)
      fail("image FIFO %d: rd_whole low 40 usb cycles after a whole packet was written", c);

    if (!enable) continue;
    if (!upc) {
      fail("image FIFO %d read while its read side is in reset", c);
      continue;
    }
    if (empty) {
      fail("image FIFO %d read while empty", c);
      continue;
    }
    ++image_reads_[c];
    if (stored_[c].empty() || read_index_[c] >= stored_[c].front().words.size()) {
      fail("image FIFO %d: word 0x%09" PRIX64 " read that was never written", c, data);
      continue;
    }
    Stored& front = stored_[c].front();
    uint64_t expected = front.words[read_index_[c]];
    if (data != expected)
      fail("image FIFO %d: read 0x%09" PRIX64 ", written 0x%09" PRIX64, c, data, expected);
    auto& taken = taken_[static_cast<int>(Source::kImage0) + c];
    if (read_index_[c] == 0) {
      if (!front.complete || front.complete_ps >= now_)
        fail("image FIFO %d: packet 0x%08" PRIX64 " started before its last word was written", c,
             front.words[0] & 0xFFFFFFFFull);
      priority_check(static_cast<Source>(static_cast<int>(Source::kImage0) + c));
      Taken t;
      t.length = 1 + payload_length(static_cast<uint32_t>(front.words[0]));
      t.first_cycle = usb_cycle_;
      taken.push_back(t);
    }
    if (!taken.empty()) taken.back().words.push_back(data);
    ++read_index_[c];
    if (front.complete && read_index_[c] == front.words.size()) {
      last_word_read_[c] = usb_cycle_;
      stored_[c].pop_front();
      read_index_[c] = 0;
    }
  }
}

// A packet as the host received it, with voided set when a void notice
// followed it.
void Bench::host_packet(const std::vector<uint32_t>& packet, bool voided) {
  Source s = source_of(packet[0]);
  if (s == Source::kNone) return;
  auto& taken = taken_[static_cast<int>(s)];
  ++g_checks;
  if (taken.empty()) {
    fail("host received a %s packet 0x%08X that the bridge never took", source_name(s), packet[0]);
    return;
  }
  Taken t = taken.front();
  taken.pop_front();
  for (size_t i = 0; i < packet.size(); ++i) {
    uint32_t expected = i < t.words.size() ? static_cast<uint32_t>(t.words[i]) : 0;
    if (voided && i >= t.words.size()) expected = 0;
    if (packet[i] != expected) {
      fail("host %s packet 0x%08X word %zu: 0x%08X, the bridge took 0x%08X%s", source_name(s), packet[0], i,
           packet[i], expected, voided ? " (voided)" : "");
      break;
    }
  }
  if (voided && !t.lost) fail("host: void notice after a whole %s packet 0x%08X", source_name(s), packet[0]);
  if (!voided && t.lost) fail("host: %s packet 0x%08X padded without a void notice", source_name(s), packet[0]);
  if (!voided && t.words.size() != packet.size())
    fail("host: %s packet of %zu words, the bridge took %zu", source_name(s), packet.size(), t.words.size());
}

void Bench::host_received(const std::vector<uint32_t>& packet) {
  Source s = source_of(packet[0]);
  ++host_count_[static_cast<int>(s)];
  host_log_.push_back({s, usb_cycle_});
  pending_packet_ = packet;
  pending_ = true;
}

// every word the host takes, checked for sync and length
void Bench::host_word(uint32_t word) {
  if (host_left_ == 0) {
    ++g_checks;
    if (field(word, 28, 4) != 0xA) {
      fail("host: word 0x%08X where a packet word is due (sync 0x%X)", word, static_cast<int>(field(word, 28, 4)));
      return;
    }
    int length = payload_length(word);
    if (length < 0 || field(word, 16, 8) != static_cast<uint64_t>(length)) {
      fail("host: packet word 0x%08X with a wrong type or length", word);
      return;
    }
    if (field(word, 24, 4) == 5) {
      if (!pending_) {
        fail("host: void notice 0x%08X with no packet before it", word);
      } else {
        if (field(word, 0, 4) != field(pending_packet_[0], 24, 4) || field(word, 4, 12) != 0)
          fail("host: void notice 0x%08X after a packet of type %d", word,
               static_cast<int>(field(pending_packet_[0], 24, 4)));
        host_packet(pending_packet_, true);
        ++void_notices_;
        pending_ = false;
      }
      return;
    }
    if (pending_) host_packet(pending_packet_, false);
    pending_ = false;
    host_packet_.assign(1, word);
    host_left_ = length;
    if (host_left_ == 0) host_received(host_packet_);
    if (command_due_) fail("host: packet 0x%08X started while command words waited at a packet boundary", word);
    return;
  }
  host_packet_.push_back(word);
  if (--host_left_ == 0) host_received(host_packet_);
}

// ----------------------------------------------------------------------------
// Edges
// ----------------------------------------------------------------------------

void Bench::pix_rise() {
  top_->eval();

  // commands at the register port
  if (top_->cmd_valid && top_->cmd_ready) {
    if (pix_in_reset()) fail("command transfer during the pix reset");
    Command got{top_->cmd_kind, top_->cmd_address, top_->cmd_data};
    ++g_checks;
    // a command caught by a pix reset before its acknowledge is sent again
    bool duplicate = last_command_valid_ && repeat_allowed_ && got.kind == last_command_.kind &&
                     got.address == last_command_.address && got.data == last_command_.data;
    repeat_allowed_ = false;
    while (!commands_.empty() && commands_.front().lossy &&
           (commands_.front().kind != got.kind || commands_.front().address != got.address ||
            commands_.front().data != got.data))
      commands_.pop_front();
    if (commands_.empty()) {
      if (!duplicate) fail("command kind %d address 0x%04X that the host never sent", got.kind, got.address);
    } else {
      Command want = commands_.front();
      if (want.kind != got.kind || want.address != got.address || want.data != got.data) {
        if (!duplicate)
          fail("command kind %d address 0x%04X data 0x%08X, expected kind %d address 0x%04X data 0x%08X", got.kind,
               got.address, got.data, want.kind, want.address, want.data);
      } else {
        commands_.pop_front();
        if (got.kind == 2) reply_addresses_.push_back(got.address);
      }
    }
    if (duplicate && got.kind == 2) reply_addresses_.push_back(got.address);
    last_command_ = got;
    last_command_valid_ = true;
  }

  for (int c = 0; c < kCameras; ++c) {
    applied_[c] = next_input_[c];
    watch_writer(c);
  }

  top_->clk_pix = 1;
  top_->eval();
  ++pix_cycle_;
  if (pix_reset_end_ >= 0 && pix_in_reset() && now_ >= pix_reset_end_) {
    top_->rst_pix_n = 1;
    pix_reset_end_ = -1;
    if (post_reset_pending_) {
      triggers = post_reset_triggers;
      for (auto& t : triggers) t.cycle += pix_cycle_;
      next_trigger_ = 0;
      post_reset_pending_ = false;
    }
  }
  for (auto& hook : pix_hooks) hook(*this);
  drive_triggers();
  drive_pixels();
  top_->cmd_ready = !pix_in_reset() && (random_() % 4 != 0);
  top_->eval();
}

void Bench::usb_rise() {
  top_->eval();

  bool reset_n = top_->usb_reset_n;
  bool wr_n = top_->usb_wr_n, rd_n = top_->usb_rd_n, oe_n = top_->usb_oe_n;
  bool took_write = reset_n && !wr_n && !txe_n_;
  bool took_read = reset_n && !rd_n && !rxf_n_;
  if (reset_n && !wr_n && !oe_n) fail("WR_N low while OE_N gives the bus to the FT601");
  if (reset_n && !rd_n && oe_n) fail("RD_N low without OE_N");
  if (top_->bus_drive && host_drive_) fail("bus driven by the bridge and the FT601 at once");
  if (took_read && (pix_in_reset() || usb_in_reset())) fail("command word taken while the pix or usb domain is in reset");
  if (took_write && usb_in_reset()) fail("word written while the usb domain is in reset");

  // commands first at a packet boundary
  rxf_history_.push_back(!rxf_n_);
  if (rxf_history_.size() > 4) rxf_history_.pop_front();
  if (took_read) {
    command_due_ = false;
    if (core_head_since_ >= 0) ++core_head_reads_;
    HostWord hw = host_queue_.front();
    host_queue_.pop_front();
    // one command word at a time: read, or write with its data word next
    if (data_next_) {
      commands_.push_back({1, write_address_, hw.word});
      data_next_ = false;
    } else if ((hw.word >> 24) == 0x52) {
      commands_.push_back({2, static_cast<uint16_t>(hw.word & 0xFFFF), 0});
    } else if ((hw.word >> 24) == 0x57) {
      data_next_ = true;
      write_address_ = static_cast<uint16_t>(hw.word & 0xFFFF);
    }
  }
  if (took_write) {
    uint32_t word = top_->bus_data;
    if (top_->bus_be != 0xF) fail("device word with a byte enable cleared");
    bool last = host_left_ == 1 || (host_left_ == 0 && payload_length(word) == 0);
    host_word(word);
    if (release_ > 0 && --release_ == 0) host_stop_ = true;
    if (last && stop_at_boundary_) host_stop_ = true;
    // Waiting command words at this boundary must be read before the next
    // packet, unless the bridge's own buffer holds commands still to cross.
    bool waiting = rxf_history_.size() == 4;
    for (bool b : rxf_history_) waiting = waiting && b;
    if (last && waiting && commands_.size() <= 1) command_due_ = true;
  }
  if (started_) {
    started_ = false;
    bool waiting = rxf_history_.size() == 4;
    for (bool b : rxf_history_) waiting = waiting && b;
    if (waiting && host_left_ == 0) command_due_ = true;
  }
  oe_n_seen_ = oe_n;

  // bridge reads of its sources
  watch_reads();

  // readiness histories for the priority check
  core_busy_history_.push_back(!top_->cs_rd_empty);
  pix_busy_history_.push_back(!top_->ps_rd_empty);
  if (core_busy_history_.size() > 4) core_busy_history_.pop_front();
  if (pix_busy_history_.size() > 4) pix_busy_history_.pop_front();
  for (int c = 0; c < kCameras; ++c) {
    whole_history_[c].push_back((top_->img_rd_whole >> c) & 1);
    if (whole_history_[c].size() > 4) whole_history_[c].pop_front();
  }
  if (core_head_since_ >= 0 && txe_n_) core_head_stalled_ = true;

  top_->clk_usb = 1;
  top_->eval();
  ++usb_cycle_;
  if (usb_reset_end_ >= 0 && usb_in_reset() && now_ >= usb_reset_end_) {
    top_->rst_usb_n = 1;
    usb_reset_end_ = -1;
  }

  // the streams come up some cycles after the usb reset, as their crossings do
  if (usb_in_reset()) {
    core_up_ = pix_up_ = false;
    core_up_delay_ = pix_up_delay_ = 6;
  } else {
    if (!core_up_ && --core_up_delay_ <= 0) core_up_ = true;
    if (!pix_up_ && !pix_in_reset() && --pix_up_delay_ <= 0) pix_up_ = true;
  }
  if (pix_in_reset()) {
    pix_up_ = false;
    pix_up_delay_ = 12;
  }
  if (core_head_since_ < 0 && !core_.empty() && core_up_) {
    core_head_since_ = usb_cycle_;
    core_head_reads_ = 0;
    core_head_stalled_ = false;
  }
  for (auto& hook : usb_hooks) hook(*this);

  // register read replies enter the pix stream
  while (!reply_addresses_.empty()) {
    uint16_t address = reply_addresses_.front();
    reply_addresses_.pop_front();
    if (!pix_up_) continue;
    Packet p;
    p.words.push_back((0xAull << 28) | (4ull << 24) | (1ull << 16) | address);
    p.words.push_back((1ull << 32) | (0x5A000000u ^ address));
    pix_.push_back(p);
  }
  stream_outputs();
  top_->eval();
}

void Bench::usb_fall() {
  bool reset_n = top_->usb_reset_n;
  if (random_stall_ > 0) {
    --random_stall_;
  } else if (stall_percent > 0 && static_cast<int>(random_() % 100) < stall_percent) {
    random_stall_ = 1 + static_cast<int>(random_() % stall_max);
  }
  bool stall = random_stall_ > 0 && release_ == 0;
  txe_n_ = !reset_n || host_stop_ || stall;
  if (release_ > 0) txe_n_ = !reset_n;
  rxf_n_ = !reset_n || host_queue_.empty();
  host_drive_ = !oe_n_seen_;
  top_->usb_txe_n = txe_n_;
  top_->usb_rxf_n = rxf_n_;
  top_->host_drive = host_drive_;
  top_->host_data = host_queue_.empty() ? 0 : host_queue_.front().word;
  top_->host_be = host_queue_.empty() ? 0 : host_queue_.front().be;
  top_->clk_usb = 0;
  top_->eval();
}

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

// Sources whose reset catches a packet the bridge has begun: the rest of the
// packet is lost, and the host must see it padded and voided.
static void lose_open(std::deque<Taken>& taken) {
  if (!taken.empty() && static_cast<int>(taken.back().words.size()) < taken.back().length) taken.back().lost = true;
}

void Bench::assert_pix_reset() {
  note("pix reset asserted");
  top_->rst_pix_n = 0;
  top_->eval();
  repeat_allowed_ = true;
  for (int c = 0; c < kCameras; ++c) {
    driver_[c] = Driver();
    waiting_[c] = CameraFrame();
    frames_[c].clear();
    open_[c] = false;
    stats_missed_[c] = 0;
    stored_[c].clear();
    read_index_[c] = 0;
    lose_open(taken_[static_cast<int>(Source::kImage0) + c]);
  }
  if (pix_read_ > 0) lose_open(taken_[static_cast<int>(Source::kPix)]);
  pix_.clear();
  pix_read_ = 0;
  reply_addresses_.clear();
  next_trigger_ = triggers.size();
  settled_ = false;
  settle_at_ = -1;
  trigger_number_ = 0;
  post_reset_pending_ = !post_reset_triggers.empty();
}

void Bench::assert_usb_reset() {
  note("usb reset asserted");
  top_->rst_usb_n = 0;
  top_->eval();
  if (host_left_ > 0) fail("bench: usb reset while the host was inside a packet");
  // The bridge restarts, so packets it had begun never reach the host.
  for (auto& t : taken_) {
    if (!t.empty() && static_cast<int>(t.back().words.size()) < t.back().length) t.pop_back();
  }
  core_.clear();
  pix_.clear();
  core_read_ = pix_read_ = 0;
  core_head_since_ = -1;
  reply_addresses_.clear();
  for (auto& cmd : commands_) cmd.lossy = true;
  last_image_ = -1;
  data_next_ = false;
  for (int c = 0; c < kCameras; ++c) {
    stored_[c].clear();
    read_index_[c] = 0;
  }
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

int Bench::run() {
  // power-up reset of both domains from the random start, asserted
  // asynchronously
  top_->rst_pix_n = 1;
  top_->rst_usb_n = 1;
  top_->clk_pix = 0;
  top_->clk_usb = 0;
  top_->usb_txe_n = 1;
  top_->usb_rxf_n = 1;
  top_->eval();
  top_->rst_pix_n = 0;
  top_->rst_usb_n = 0;
  top_->eval();
  pix_reset_end_ = 400000;
  usb_reset_end_ = 300000;
  std::sort(triggers.begin(), triggers.end(), [](const Trigger& a, const Trigger& b) { return a.cycle < b.cycle; });
  while (pix_cycle_ < end_cycle) step();

  // everything taken must have reached the host
  if (pending_) host_packet(pending_packet_, false);
  pending_ = false;
  if (host_left_ > 0) fail("host: packet open at the end of the run");
  for (int s = 0; s < 6; ++s)
    if (!taken_[s].empty())
      fail("%zu %s packets taken by the bridge never reached the host", taken_[s].size(),
           source_name(static_cast<Source>(s)));
  if (!core_.empty() || !pix_.empty()) fail("core or pix stream not drained at the end of the run");
  for (int c = 0; c < kCameras; ++c) {
    if (!stored_[c].empty()) fail("image FIFO %d not drained at the end of the run", c);
    for (auto& f : frames_[c])
      if (!f.stats_done) fail("camera %d frame %u: no statistics packet by the end of the run", c, f.number);
  }
  for (auto& cmd : commands_)
    if (!cmd.lossy) fail("command kind %d address 0x%04X never executed", cmd.kind, cmd.address);
  if (!host_queue_.empty()) fail("%zu host words never read", host_queue_.size());
  top_->final();
  return 0;
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

Trigger trigger_at(long cycle, uint32_t number, uint8_t mask) {
  Trigger t;
  t.cycle = cycle;
  t.number = number;
  t.mask = mask;
  return t;
}

CameraFrame frame_with(int rows, std::mt19937& random) {
  CameraFrame f;
  f.present = true;
  f.rows = rows;
  f.flags = static_cast<uint8_t>(random());
  f.sof_delay = 2 + static_cast<int>(random() % 60);
  f.first_row = 40 + static_cast<int>(random() % 400);
  return f;
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

using Final = std::function<void(Bench&)>;

void expect_true(bool condition, const char* what) {
  ++g_checks;
  if (!condition) fail("case: %s", what);
}

const RowStart* decided(const Bench& b, int camera, uint32_t frame, int row) {
  for (const auto& r : b.decided_rows[camera])
    if (r.frame == frame && r.row == row) return &r;
  return nullptr;
}

// P1 of the statistics packet of one frame, or -1
int64_t stats_p1(const Bench& b, int camera, uint32_t frame) {
  for (const auto& p : b.finished_stats[camera])
    if (p.frame == frame && p.words.size() > 2) return static_cast<int64_t>(p.words[2] & 0xFFFFFFFFull);
  return -1;
}

// Triggers every period cycles from start, the cameras of mask selected and
// those of present delivering rows.
void add_frames(Bench& b, int count, long start, long period, uint32_t first, uint8_t mask, uint8_t present,
                int rows) {
  for (int n = 0; n < count; ++n) {
    Trigger t = trigger_at(start + n * period, first + static_cast<uint32_t>(n), mask);
    for (int c = 0; c < kCameras; ++c)
      if ((present >> c) & 1) t.camera[c] = frame_with(rows, b.random_);
    b.triggers.push_back(t);
  }
}

bool build_case(const std::string& name, Bench& b, std::vector<Final>& finals) {
  if (name == "row_rate") {
    // A row is written at pixel rate while a header and an IMU sample
    // wait; both must leave before the row's last word is written.
    add_frames(b, 2, 200, 9000, 0, 0x1, 0xF, 6);
    b.end_cycle = 2 * 9000 + 4000;
    struct State {
      int row = -1;
      long core_due = 0, pix_due = 0;
      int checked = 0;
    };
    auto state = std::make_shared<State>();
    b.pix_hooks.push_back([state](Bench& bench) {
      const WriterPacket* p = bench.writing(0);
      if (p && !p->stats && p->row != state->row && p->words.size() >= 20) {
        state->row = p->row;
        bench.push_core(1, 4);
        bench.push_pix(3, 4);
        state->core_due = bench.host_packets(Source::kCore) + 1;
        state->pix_due = bench.host_packets(Source::kPix) + 1;
      }
      if (state->row >= 0 && (!p || p->row != state->row)) {
        ++g_checks;
        if (bench.host_packets(Source::kCore) < state->core_due || bench.host_packets(Source::kPix) < state->pix_due)
          fail("case: header or IMU sample held behind the incomplete row %d of camera 0", state->row);
        ++state->checked;
        state->row = -1;
      }
    });
    finals.push_back([state](Bench&) { expect_true(state->checked >= 10, "ten rows written with packets waiting"); });
    return true;
  }

  if (name == "priority") {
    // Every source holds packets while the host is stopped; on release the
    // command words go first, then core, pix and the image FIFOs in turn.
    add_frames(b, 1, 200, 9000, 0, 0xF, 0xF, 2);
    b.triggers[0].camera[3].rows = 3;
    b.stop_host(false);
    struct State {
      bool released = false;
      size_t log_at = 0;
      long wait = 0;
    };
    auto state = std::make_shared<State>();
    b.usb_hooks.push_back([state](Bench& bench) {
      if (state->released || bench.pix_cycle() < 6000) return;
      for (int i = 0; i < 3; ++i) bench.push_core(i == 0 ? 1 : 2, i == 0 ? 4 : 6);
      for (int i = 0; i < 2; ++i) bench.push_pix(3, 4);
      bench.send_read(0x0004);
      bench.send_read(0x0050);
      state->released = true;
    });
    b.usb_hooks.push_back([state](Bench& bench) {
      if (state->released && bench.host_stopped() && ++state->wait == 20) {
        state->log_at = bench.host_log().size();
        bench.start_host();
      }
    });
    // register reads while the image packets stream, so host words meet
    // packet boundaries
    b.usb_hooks.push_back([state](Bench& bench) {
      if (state->released && !bench.host_stopped() && bench.host_words_waiting() == 0 &&
          bench.random_() % 400 == 0)
        bench.send_read(0x0010);
    });
    b.end_cycle = 12000;
    finals.push_back([state](Bench& bench) {
      const auto& log = bench.host_log();
      std::string order;
      for (size_t i = state->log_at; i < log.size(); ++i) {
        order += source_name(log[i].first);
        order += ' ';
      }
      std::printf("order after release: %s\n", order.c_str());
      bool ok = log.size() >= state->log_at + 5;
      for (size_t i = 0; ok && i < 3; ++i) ok = log[state->log_at + i].first == Source::kCore;
      for (size_t i = 3; ok && i < 5; ++i) ok = log[state->log_at + i].first == Source::kPix;
      expect_true(ok, "three core packets, then two pix packets first after the release");
      int rotation = -1;
      int images = 0;
      bool turn = true;
      for (size_t i = state->log_at; i < log.size(); ++i) {
        int s = static_cast<int>(log[i].first) - static_cast<int>(Source::kImage0);
        if (s < 0) continue;
        if (rotation >= 0 && images < 8 && s != (rotation + 1) % kCameras) turn = false;
        rotation = s;
        ++images;
      }
      expect_true(turn && images >= 8, "the first eight image packets in turn over the four FIFOs");
    });
    return true;
  }

  if (name == "full_fifo") {
    // The host stops for eight rows of camera 0, so rows are dropped and
    // counted, the statistics packet still fits and later rows are sent.
    add_frames(b, 1, 200, 30000, 5, 0x1, 0x1, 14);
    b.triggers[0].camera[0].first_row = 100;
    b.stop_host(true);
    b.pix_hooks.push_back([](Bench& bench) {
      if (bench.pix_cycle() == 200 + 100 + 9 * kRowPeriod) bench.start_host();
    });
    b.end_cycle = 200 + 16 * kRowPeriod + 3000;
    finals.push_back([](Bench& bench) {
      int dropped = 0, later = 0;
      for (const auto& r : bench.decided_rows[0]) {
        if (!r.admitted) ++dropped;
        if (r.admitted && dropped > 0) ++later;
      }
      std::printf("camera 0: %d rows dropped, %d admitted after the first drop\n", dropped, later);
      expect_true(dropped >= 3, "at least three rows dropped while the host stopped");
      expect_true(later >= 3, "rows sent again once they fit");
      int64_t p1 = stats_p1(bench, 0, 5);
      expect_true(p1 >= 0 && (p1 & 0x3FF) == dropped, "statistics packet counts the dropped rows");
    });
    return true;
  }

  if (name == "admission") {
    // The host takes single words until the FIFO holds exactly 741 words
    // (283 free) at the start of row 4 and 740 (284 free) at row 5. Row 6
    // finds 68 free, and the statistics packet fills the FIFO to 1024.
    add_frames(b, 1, 200, 60000, 9, 0x1, 0x1, 7);
    b.triggers[0].camera[0].first_row = 100;
    b.stop_host(false);
    struct State {
      int target = -1;
      long last_read_change = 0;
      long reads = -1;
      int steady_level = -1;
      int max_level = 0;
    };
    auto state = std::make_shared<State>();
    b.hold_row = [state](int camera, int row) {
      if (camera != 0) return false;
      int target = row == 4 ? 741 : row == 5 ? 740 : -1;
      bool hold = target >= 0 && state->steady_level != target;
      state->target = hold ? target : -1;
      return hold;
    };
    // The level is the one the write side sees, which also counts out the
    // words the read side has fetched ahead of the bridge.
    b.usb_hooks.push_back([state](Bench& bench) {
      long reads = bench.words_read(0);
      if (reads != state->reads) {
        state->reads = reads;
        state->last_read_change = bench.usb_cycle();
      }
      int level = bench.level(0);
      bool quiet = bench.usb_cycle() - state->last_read_change > 60 && bench.released_left() == 0;
      state->steady_level = quiet ? level : -1;
      if (state->target >= 0 && quiet && level > state->target) {
        bench.release_words(1);
        state->last_read_change = bench.usb_cycle();
      }
      if (state->target >= 0 && quiet && level < state->target) {
        fail("case: the FIFO level passed %d words (%d)", state->target, level);
        state->target = -1;
      }
    });
    b.pix_hooks.push_back([state](Bench& bench) {
      state->max_level = std::max(state->max_level, bench.level(0));
      if (!bench.finished_stats[0].empty() && bench.host_stopped()) bench.start_host();
    });
    b.end_cycle = 200 + 17 * kRowPeriod;
    finals.push_back([state](Bench& bench) {
      const RowStart* r4 = decided(bench, 0, 9, 4);
      const RowStart* r5 = decided(bench, 0, 9, 5);
      const RowStart* r6 = decided(bench, 0, 9, 6);
      if (r4) std::printf("row 4: %d to %d words held, admitted %d\n", r4->level_low, r4->level_high, r4->admitted);
      if (r5) std::printf("row 5: %d to %d words held, admitted %d\n", r5->level_low, r5->level_high, r5->admitted);
      expect_true(r4 && r4->level_low == 741 && r4->level_high == 741 && !r4->admitted,
                  "row 4 with exactly 283 words free dropped");
      expect_true(r5 && r5->level_low == 740 && r5->level_high == 740 && r5->admitted,
                  "row 5 with exactly 284 words free admitted");
      expect_true(r6 && !r6->admitted, "row 6 with 68 words free dropped");
      std::printf("highest level %d\n", state->max_level);
      expect_true(state->max_level == kFifoWords, "the statistics packet fills the FIFO to 1024 words");
      int64_t p1 = stats_p1(bench, 0, 9);
      expect_true(p1 >= 0 && (p1 & 0x3FF) == 2, "statistics packet counts rows 4 and 6");
    });
    return true;
  }

  if (name == "frame_wrap") {
    // Frame numbers across a wrap of their low half. Each trigger comes
    // during the last row of the frame before, so that frame closes after
    // the next trigger and its statistics packet must carry its own 32-bit
    // number. The selected frame 0x20000 of camera 3 has no rows.
    uint32_t first = 0x1FFFE;
    long start = 200;
    for (int n = 0; n < 4; ++n) {
      Trigger t = trigger_at(start, first + static_cast<uint32_t>(n), 0xF);
      for (int c = 0; c < kCameras; ++c) {
        t.camera[c] = frame_with(3, b.random_);
        t.camera[c].sof_delay = 2 + 9 * c;
        t.camera[c].first_row = 200;
      }
      if (n == 2) t.camera[3].rows = 0;
      b.triggers.push_back(t);
      start += 2 + 200 + 2 * kRowPeriod + 500 + (n == 0 ? 0 : 40);
    }
    b.end_cycle = start + 3 * kRowPeriod + 4000;
    finals.push_back([first](Bench& bench) {
      std::printf("statistics packets written after the next trigger: %d\n", bench.late_stats());
      expect_true(bench.late_stats() >= 9, "statistics packets of frames closed after the next trigger");
      for (int c = 0; c < kCameras; ++c)
        for (uint32_t n = first; n < first + 4; ++n) {
          int64_t p1 = stats_p1(bench, c, n);
          expect_true(p1 >= 0 && (p1 & 0x3FF) == 0, "a statistics packet of every frame, no row dropped");
        }
    });
    return true;
  }

  if (name == "selection") {
    // Rows only for the selected cameras and frames. In the last frame the
    // selection settles 40 cycles after the trigger, after the first pixel
    // of cameras 0, 2 and 3 and before that of camera 1.
    uint8_t masks[] = {0x5, 0x0, 0xA, 0xF};
    for (int n = 0; n < 4; ++n) {
      Trigger t = trigger_at(200 + n * 6000, 30 + n, masks[n]);
      for (int c = 0; c < kCameras; ++c) t.camera[c] = frame_with(3, b.random_);
      if (n == 1 || n == 3) {
        t.settle = kSettleMax;
        for (int c = 0; c < kCameras; ++c) {
          t.camera[c].sof_delay = 2;
          t.camera[c].first_row = c == 1 ? 60 : 5 + c;
        }
      }
      b.triggers.push_back(t);
    }
    b.end_cycle = 200 + 4 * 6000 + 3000;
    finals.push_back([](Bench& bench) {
      for (int c = 0; c < kCameras; ++c) {
        int64_t p1 = stats_p1(bench, c, 33);
        int expect = c == 1 ? 0 : 1;
        std::printf("camera %d frame 33: %d rows dropped\n", c, p1 < 0 ? -1 : static_cast<int>(p1 & 0x3FF));
        expect_true(p1 >= 0 && (p1 & 0x3FF) == expect, "rows before the settled selection counted when selected");
        int64_t q1 = stats_p1(bench, c, 31);
        expect_true(q1 >= 0 && (q1 & 0x3FF) == 0, "no rows counted in an unselected frame");
      }
      expect_true(bench.host_packets(Source::kImage0) == 4 + 1 + 1 + 3 &&
                      bench.host_packets(Source::kImage1) == 1 + 1 + 4 + 4,
                  "rows and statistics packets of cameras 0 and 1 as selected");
    });
    return true;
  }

  if (name == "usb_reset_row" || name == "usb_reset_stats") {
    bool row = name == "usb_reset_row";
    struct State {
      bool armed = true;
      long fire_at = -1;
      bool fired = false;
      bool was_reset = false;
      bool up_after = false;
      long released_usb = -1;
    };
    auto state = std::make_shared<State>();
    // the camera whose first row waits for the crossing to come up again
    int first = row ? 1 : 2;
    if (row) {
      // camera 0's row 2 is cut 5 us into its writing by a 2 us usb reset
      add_frames(b, 2, 200, 9000, 0, 0x3, 0x3, 6);
      b.triggers[0].camera[1].rows = 2;
      b.pix_hooks.push_back([state](Bench& bench) {
        const WriterPacket* p = bench.writing(0);
        if (state->armed && p && !p->stats && p->row == 2 && p->frame == 0) {
          state->armed = false;
          state->fire_at = bench.pix_cycle() + 250;
        }
        if (state->fire_at == bench.pix_cycle()) {
          bench.reset_usb(3000, 2000000);
          state->fired = true;
        }
      });
    } else {
      // camera 1's statistics packet is cut 10 cycles into its writing by a
      // 0.5 us usb reset, while the host holds camera 0's rows unread
      add_frames(b, 2, 200, 9000, 0, 0x5, 0x7, 3);
      b.triggers[0].camera[1].rows = 0;
      b.triggers[0].camera[1].sof_delay = 4000;
      b.triggers[0].camera[2].rows = 2;
      b.stop_host(true);
      b.pix_hooks.push_back([state](Bench& bench) {
        const WriterPacket* p = bench.writing(1);
        if (state->armed && p && p->stats) {
          state->armed = false;
          state->fire_at = bench.pix_cycle() + 10;
        }
        if (state->fire_at == bench.pix_cycle()) {
          bench.reset_usb(3000, 500000);
          state->fired = true;
        }
      });
    }
    // after the reset: a command word and a core packet in the first usb
    // cycle, and the held camera's row in the first pix cycle with wr_up high
    b.usb_hooks.push_back([state, row](Bench& bench) {
      if (bench.usb_in_reset() && state->fired && !state->was_reset) {
        state->was_reset = true;
        bench.push_core(1, 4);
      }
      if (state->was_reset && !bench.usb_in_reset() && state->released_usb < 0) {
        state->released_usb = bench.usb_cycle();
        bench.send_read(0x0050);
        if (!row) bench.start_host();
      }
    });
    b.pix_hooks.push_back([state, first](Bench& bench) {
      if (state->was_reset && !bench.up(first)) state->up_after = true;
    });
    b.hold_row = [state, first, &b](int camera, int r) {
      if (camera != first || r != 0 || b.pix_cycle() > 9000) return false;
      return !(state->up_after && b.up(first));
    };
    b.end_cycle = 2 * 9000 + 6000;
    finals.push_back([state, row, first](Bench& bench) {
      expect_true(state->fired, "the reset was applied");
      const RowStart* held = decided(bench, first, 0, 0);
      expect_true(held && held->admitted, "row in the first cycle after the crossing is up admitted");
      if (row) {
        const RowStart* cut = decided(bench, 0, 0, 2);
        expect_true(cut && cut->admitted && cut->cut, "row 2 of camera 0 cut");
        const RowStart* next = decided(bench, 0, 0, 3);
        expect_true(next && next->admitted && !next->cut, "row 3 of camera 0 sent");
        int64_t p1 = stats_p1(bench, 0, 0);
        expect_true(p1 >= 0 && (p1 & 0x3FF) == 1, "the cut row counted as dropped");
      } else {
        int64_t p1 = stats_p1(bench, 1, 1);
        expect_true(p1 >= 0 && ((p1 >> 24) & 0xFF) == 1, "the cut statistics packet counted in the next one");
        int64_t q1 = stats_p1(bench, 0, 1);
        expect_true(q1 >= 0 && ((q1 >> 24) & 0xFF) == 0 && (q1 & 0x3FF) == 0,
                    "packets lost in the FIFO not counted");
      }
    });
    return true;
  }

  if (name == "pix_reset") {
    // A pix reset while the host takes a row of camera 2 and an IMU sample
    // waits: both padded and voided. Frames restart at 0, camera 3 opens
    // in the first pix cycle after the reset and starts a row in the first
    // cycle with wr_up high.
    add_frames(b, 2, 200, 9000, 20, 0x7, 0x7, 5);
    for (int n = 0; n < 2; ++n) {
      Trigger t = trigger_at(n * 9000, static_cast<uint32_t>(n), 0xF);
      for (int c = 0; c < kCameras; ++c) t.camera[c] = frame_with(3, b.random_);
      if (n == 0) t.camera[3].sof_delay = 1;
      b.post_reset_triggers.push_back(t);
    }
    struct State {
      bool fired = false;
      bool released = false;
      bool up_after = false;
    };
    auto state = std::make_shared<State>();
    b.usb_hooks.push_back([state](Bench& bench) {
      const auto& t = bench.taken(Source::kImage2);
      if (!state->fired && bench.pix_cycle() > 9000 && !t.empty() && t.back().words.size() == 60 &&
          t.back().length == kRowWords) {
        bench.push_pix(3, 4);
        bench.reset_pix(2000, 2000000);
        state->fired = true;
      }
      if (state->fired && !state->released && !bench.pix_in_reset()) {
        state->released = true;
        bench.send_read(0x0008);
      }
    });
    b.pix_hooks.push_back([state](Bench& bench) {
      if (state->fired && !bench.up(3)) state->up_after = true;
    });
    b.hold_row = [state, &b](int camera, int r) {
      if (camera != 3 || r != 0 || !state->fired) return false;
      return !(state->up_after && b.up(3));
    };
    b.end_cycle = 9000 + 2500 + 2 * 9000 + 4000;
    finals.push_back([state](Bench& bench) {
      expect_true(state->fired, "the reset was applied");
      std::printf("void notices %d\n", bench.void_notices());
      expect_true(bench.void_notices() >= 1, "the row on the bus voided");
      const RowStart* first = decided(bench, 3, 0, 0);
      expect_true(first && first->admitted, "camera 3 row in the first cycle after the crossing is up admitted");
      for (int c = 0; c < kCameras; ++c) {
        int64_t p1 = stats_p1(bench, c, 0);
        expect_true(p1 >= 0, "a statistics packet of frame 0 after the reset");
      }
    });
    return true;
  }

  if (name == "three_cameras" || name == "four_cameras") {
    // Cameras at every frame with the host reading at the link rate. Three
    // cameras drop no row; four exceed the link and drop rows, counted.
    bool four = name == "four_cameras";
    uint8_t cameras = four ? 0xF : 0x7;
    add_frames(b, 2, 200, 16 * kRowPeriod, 100, cameras, 0xF, 14);
    for (auto& t : b.triggers)
      for (int c = 0; c < kCameras; ++c) t.camera[c].first_row = 50 + 37 * c;
    if (four) {
      b.stall_percent = 3;
      b.stall_max = 40;
    }
    b.usb_hooks.push_back([](Bench& bench) {
      uint32_t draw = bench.random_() % 20000;
      if (draw < 6) bench.push_core(draw < 2 ? 1 : 2, draw < 2 ? 4 : 6);
      else if (draw < 8) bench.push_pix(3, 4);
      else if (draw < 9 && bench.host_words_waiting() == 0) bench.send_read(0x001C);
    });
    b.end_cycle = 200 + 2 * 16 * kRowPeriod + 10000;
    finals.push_back([four](Bench& bench) {
      int dropped = 0, rows = 0;
      for (int c = 0; c < kCameras; ++c)
        for (const auto& r : bench.decided_rows[c])
          if (r.selected) {
            ++rows;
            if (!r.admitted) ++dropped;
          }
      std::printf("%d selected rows, %d dropped\n", rows, dropped);
      if (four)
        expect_true(dropped > 0, "four cameras drop rows");
      else
        expect_true(dropped == 0 && rows == 3 * 28, "three cameras drop no row");
    });
    return true;
  }

  return false;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string name;
  uint32_t seed = 1;
  double ppm = 150.0;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    if (arg == "--case" && i + 1 < argc)
      name = argv[++i];
    else if (arg == "--seed" && i + 1 < argc)
      seed = static_cast<uint32_t>(std::strtoul(argv[++i], nullptr, 0));
    else if (arg == "--ppm" && i + 1 < argc)
      ppm = std::atof(argv[++i]);
    else if (arg.rfind("+verilator", 0) != 0) {
      std::printf("ERROR unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  g_pixel_seed = seed;
  Bench bench(seed, ppm);
  std::vector<std::function<void(Bench&)>> finals;
  if (!build_case(name, bench, finals)) {
    std::printf("ERROR no case named '%s'\n", name.c_str());
    return 2;
  }
  std::printf("case %s, seed %u, usb clock %+.0f ppm, random start mode %d seed %d\n", name.c_str(), seed, ppm,
              Verilated::threadContextp()->randReset(), Verilated::threadContextp()->randSeed());
  bench.run();
  for (auto& f : finals) f(bench);
  std::printf("host packets: core %d, pix %d, image %d %d %d %d\n", bench.host_packets(Source::kCore),
              bench.host_packets(Source::kPix), bench.host_packets(Source::kImage0),
              bench.host_packets(Source::kImage1), bench.host_packets(Source::kImage2),
              bench.host_packets(Source::kImage3));
  std::printf("checks %ld, failures %ld\n", g_checks, g_failed);
  return g_failed ? 1 : 0;
}
