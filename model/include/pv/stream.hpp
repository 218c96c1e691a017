// ============================================================================
// stream.hpp
// Device-to-host packets, packing and decoding
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "pv/statistics.hpp"

namespace pv {

enum EventFlag : uint8_t {
  kFlagLost = 0x01,
  kFlagShort = 0x02,
  kFlagLongFrame = 0x04,
  kFlagLongLine = 0x08,
  kFlagShortLine = 0x10,
  kFlagNoFrame = 0x20,
  kFlagUntriggered = 0x40,
};

// header fault flags, P3 bits 2..0; the timing-free model raises none
enum FaultFlag : uint8_t {
  kFaultDetectionDrop = 0x01,
  kFaultPyramidOverflow = 0x02,
  kFaultLateMask = 0x04,
};

enum PacketType {
  kPacketHeader = 1,
  kPacketRecord = 2,
  kPacketImu = 3,
  kPacketRegister = 4,
  kPacketStatistics = 6,
  kPacketImageRow = 7,
};

constexpr int kNoCell = 255;
constexpr int kStatisticsLength = 3 + kBins;
constexpr int kImageRowWords = (kWidth + 2) / 3;
constexpr int kImageRowLength = 1 + kImageRowWords;

struct Header {
  int camera = 0;
  bool lost_now = false;
  uint32_t frame = 0;
  uint32_t timestamp = 0;
  uint32_t event_frame = 0;
  uint8_t event_flags = 0;
  uint32_t records_dropped = 0;
  uint32_t headers_dropped = 0;
  uint8_t fault_flags = 0;
};

struct Record {
  int camera = 0;
  int status = 0;
  int cell = 0;
  uint32_t frame = 0;
  uint32_t id = 0;
  int age = 0;
  int iterations = 0;
  int32_t x = 0, y = 0;
  int residual = 0;
  uint32_t timestamp = 0;
};

struct ImuSample {
  int sequence = 0;
  uint32_t time = 0;
  std::vector<uint8_t> bytes;
};

struct RegisterRead {
  uint32_t address = 0;
  uint32_t data = 0;
};

// The drop counters depend on the device's timing and are 0 in the model
struct Statistics {
  int camera = 0;
  int rows = 0;
  uint32_t frame = 0;
  uint32_t statistics_dropped = 0;
  uint8_t event_flags = 0;
  uint32_t rows_dropped = 0;
  FrameStatistics counts;
};

struct ImageRow {
  int camera = 0;
  int row = 0;
  uint32_t frame = 0;
  std::vector<uint16_t> pixels;
};

struct Packet {
  int type = 0;
  Header header;
  Record record;
  ImuSample imu;
  RegisterRead reg;
  Statistics statistics;
  ImageRow image;
};

void pack_header(const Header& header, std::vector<uint32_t>& words);
void pack_record(const Record& record, std::vector<uint32_t>& words);
void pack_statistics(const Statistics& statistics, std::vector<uint32_t>& words);
void pack_image_row(const ImageRow& row, std::vector<uint32_t>& words);
void pack_packet(const Packet& packet, std::vector<uint32_t>& words);
std::vector<uint8_t> words_to_bytes(const std::vector<uint32_t>& words);

// Stops at the first malformed packet and names it in `error`
bool decode_stream(const std::vector<uint8_t>& bytes, std::vector<Packet>& packets,
                   std::string& error);

// One line per packet; an image row is listed with the CRC-32 of its payload
// bytes in stream order instead of its pixels
std::string format_packet(const Packet& packet);

}  // namespace pv
