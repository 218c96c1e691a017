// ============================================================================
// stream.cpp
// Device-to-host packets, packing and decoding
// ============================================================================
#include "pv/stream.hpp"

#include <cstdio>

#include "pv/status.hpp"

namespace pv {

namespace {

uint32_t packet_word(int type, int length, uint32_t field) {
  return (0xAu << 28) | (static_cast<uint32_t>(type) << 24) | (static_cast<uint32_t>(length) << 16) |
         (field & 0xFFFF);
}

uint32_t saturate(uint32_t value, uint32_t limit) { return value > limit ? limit : value; }

uint32_t crc32(const std::vector<uint8_t>& bytes) {
  uint32_t crc = 0xFFFFFFFF;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int k = 0; k < 8; ++k) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

}  // namespace

void pack_header(const Header& h, std::vector<uint32_t>& words) {
  words.push_back(packet_word(kPacketHeader, 4, (static_cast<uint32_t>(h.camera) << 14) | (h.lost_now ? 1u : 0u)));
  words.push_back(h.frame);
  words.push_back(h.timestamp);
  words.push_back(((h.event_frame & 0xFFFF) << 16) | (static_cast<uint32_t>(h.event_flags) << 8));
  words.push_back((saturate(h.records_dropped, 0xFFFF) << 16) | (saturate(h.headers_dropped, 0xFF) << 8) |
                  (h.fault_flags & 0x07u));
}

void pack_record(const Record& r, std::vector<uint32_t>& words) {
  words.push_back(packet_word(kPacketRecord, 6,
                              (static_cast<uint32_t>(r.camera) << 14) |
                                  (static_cast<uint32_t>(r.status & 0xF) << 8) |
                                  static_cast<uint32_t>(r.cell & 0xFF)));
  words.push_back(r.frame);
  words.push_back(((r.id & 0xFFFF) << 16) | (static_cast<uint32_t>(r.age & 0xFF) << 8) |
                  static_cast<uint32_t>(r.iterations & 0xF));
  words.push_back(static_cast<uint32_t>(r.x));
  words.push_back(static_cast<uint32_t>(r.y));
  words.push_back(static_cast<uint32_t>(r.residual & 0xFFFF) << 16);
  words.push_back(r.timestamp);
}

void pack_statistics(const Statistics& s, std::vector<uint32_t>& words) {
  words.push_back(packet_word(kPacketStatistics, kStatisticsLength,
                              (static_cast<uint32_t>(s.camera) << 14) | (static_cast<uint32_t>(s.rows) & 0x3FF)));
  words.push_back(s.frame);
  words.push_back((saturate(s.statistics_dropped, 0xFF) << 24) | (static_cast<uint32_t>(s.event_flags) << 16) |
                  saturate(s.rows_dropped, 0x3FF));
  words.push_back(s.counts.full & 0x7FFFF);
  for (int b = 0; b < kBins; ++b) words.push_back(s.counts.bins[b] & 0x7FFFF);
}

void pack_image_row(const ImageRow& r, std::vector<uint32_t>& words) {
  words.push_back(packet_word(kPacketImageRow, kImageRowLength,
                              (static_cast<uint32_t>(r.camera) << 14) | (static_cast<uint32_t>(r.row) & 0x1FF)));
  words.push_back(r.frame);
  for (int k = 0; k < kImageRowWords; ++k) {
    uint32_t word = 0;
    for (int i = 3 * k; i < 3 * k + 3 && i < kWidth; ++i) {
      uint32_t pixel = i < static_cast<int>(r.pixels.size()) ? r.pixels[i] & 0x3FF : 0;
      word |= pixel << (10 * (i % 3));
    }
    words.push_back(word);
  }
}

void pack_packet(const Packet& packet, std::vector<uint32_t>& words) {
  switch (packet.type) {
    case kPacketHeader:
      pack_header(packet.header, words);
      break;
    case kPacketRecord:
      pack_record(packet.record, words);
      break;
    case kPacketImu: {
      size_t count = packet.imu.bytes.size();
      words.push_back(packet_word(kPacketImu, static_cast<int>(1 + (count + 3) / 4),
                                  (static_cast<uint32_t>(packet.imu.sequence & 0xFF) << 8) | (count & 0xFF)));
      words.push_back(packet.imu.time);
      for (size_t i = 0; i < count; i += 4) {
        uint32_t word = 0;
        for (size_t k = i; k < i + 4 && k < count; ++k)
          word |= static_cast<uint32_t>(packet.imu.bytes[k]) << (8 * (k % 4));
        words.push_back(word);
      }
      break;
    }
    case kPacketRegister:
      words.push_back(packet_word(kPacketRegister, 1, packet.reg.address));
      words.push_back(packet.reg.data);
      break;
    case kPacketStatistics:
      pack_statistics(packet.statistics, words);
      break;
    case kPacketImageRow:
      pack_image_row(packet.image, words);
      break;
  }
}

std::vector<uint8_t> words_to_bytes(const std::vector<uint32_t>& words) {
  std::vector<uint8_t> bytes;
  bytes.reserve(words.size() * 4);
  for (uint32_t word : words)
    for (int k = 0; k < 4; ++k) bytes.push_back(static_cast<uint8_t>(word >> (8 * k)));
  return bytes;
}

bool decode_stream(const std::vector<uint8_t>& bytes, std::vector<Packet>& packets,
                   std::string& error) {
  if (bytes.size() % 4) {
    error = "stream length " + std::to_string(bytes.size()) + " is not a whole number of words";
    return false;
  }
  std::vector<uint32_t> words(bytes.size() / 4);
  for (size_t i = 0; i < words.size(); ++i)
    words[i] = bytes[4 * i] | (bytes[4 * i + 1] << 8) | (bytes[4 * i + 2] << 16) |
               (static_cast<uint32_t>(bytes[4 * i + 3]) << 24);

  size_t at = 0;
  char text[160];
  auto fail = [&](const char* what) {
    std::snprintf(text, sizeof text, "word %zu (0x%08X): %s", at, at < words.size() ? words[at] : 0u, what);
    error = text;
    return false;
  };
  while (at < words.size()) {
    uint32_t head = words[at];
    if ((head >> 28) != 0xA) return fail("bad sync");
    int type = (head >> 24) & 0xF;
    size_t length = (head >> 16) & 0xFF;
    uint32_t field = head & 0xFFFF;
    if (at + 1 + length > words.size()) return fail("packet runs past the end of the stream");
    const uint32_t* p = &words[at + 1];
    Packet packet;
    packet.type = type;
    if (type == kPacketHeader) {
      if (length != 4) return fail("header length is not 4");
      if (field & 0x3FFE) return fail("header unused bits set");
      if ((p[2] & 0xFF) || (p[3] & 0xF8)) return fail("header unused bits set");
      Header& h = packet.header;
      h.camera = field >> 14;
      h.lost_now = field & 1;
      h.frame = p[0];
      h.timestamp = p[1];
      h.event_frame = p[2] >> 16;
      h.event_flags = static_cast<uint8_t>(p[2] >> 8);
      h.records_dropped = p[3] >> 16;
      h.headers_dropped = (p[3] >> 8) & 0xFF;
      h.fault_flags = static_cast<uint8_t>(p[3] & 0x07);
      if (h.event_flags & 0x80) return fail("undefined event flag");
    } else if (type == kPacketRecord) {
      if (length != 6) return fail("record length is not 6");
      if (field & 0x3000) return fail("record unused bits set");
      if ((p[1] & 0xF0) || (p[4] & 0xFFFF)) return fail("record unused bits set");
      Record& r = packet.record;
      r.camera = field >> 14;
      r.status = (field >> 8) & 0xF;
      r.cell = field & 0xFF;
      r.frame = p[0];
      r.id = p[1] >> 16;
      r.age = (p[1] >> 8) & 0xFF;
      r.iterations = p[1] & 0xF;
      r.x = static_cast<int32_t>(p[2]);
      r.y = static_cast<int32_t>(p[3]);
      r.residual = p[4] >> 16;
      r.timestamp = p[5];
      if (r.status > kLastStatus) return fail("undefined status");
      if (r.cell >= 192 && r.cell != kNoCell) return fail("cell index out of range");
      if (r.x < -(1 << 20) || r.x >= (1 << 20) || r.y < -(1 << 20) || r.y >= (1 << 20))
        return fail("position out of range");
    } else if (type == kPacketImu) {
      size_t count = field & 0xFF;
      if (length != 1 + (count + 3) / 4) return fail("IMU sample length does not match its byte count");
      packet.imu.sequence = field >> 8;
      packet.imu.time = p[0];
      for (size_t i = 0; i < count; ++i) packet.imu.bytes.push_back(static_cast<uint8_t>(p[1 + i / 4] >> (8 * (i % 4))));
    } else if (type == kPacketRegister) {
      if (length != 1) return fail("register read length is not 1");
      packet.reg.address = field;
      packet.reg.data = p[0];
    } else if (type == kPacketStatistics) {
      if (length != kStatisticsLength) return fail("statistics length is not 67");
      if ((field & 0x3C00) || (p[1] & 0xFC00)) return fail("statistics unused bits set");
      for (int k = 2; k < kStatisticsLength; ++k)
        if (p[k] & 0xFFF80000) return fail("statistics count above 19 bits");
      Statistics& s = packet.statistics;
      s.camera = field >> 14;
      s.rows = field & 0x3FF;
      s.frame = p[0];
      s.statistics_dropped = p[1] >> 24;
      s.event_flags = static_cast<uint8_t>(p[1] >> 16);
      s.rows_dropped = p[1] & 0x3FF;
      s.counts.full = p[2];
      for (int b = 0; b < kBins; ++b) s.counts.bins[b] = p[3 + b];
      if (s.rows > kHeight) return fail("statistics rows above 480");
      if (s.event_flags & 0x80) return fail("undefined event flag");
    } else if (type == kPacketImageRow) {
      if (length != kImageRowLength) return fail("image row length is not 215");
      if (field & 0x3E00) return fail("image row unused bits set");
      if (p[kImageRowLength - 1] & 0xFFFFFC00) return fail("image row unused bits set");
      for (int k = 1; k < kImageRowLength; ++k)
        if (p[k] & 0xC0000000) return fail("image row unused bits set");
      ImageRow& r = packet.image;
      r.camera = field >> 14;
      r.row = field & 0x1FF;
      r.frame = p[0];
      if (r.row >= kHeight) return fail("image row above 479");
      r.pixels.resize(kWidth);
      for (int i = 0; i < kWidth; ++i) r.pixels[i] = (p[1 + i / 3] >> (10 * (i % 3))) & 0x3FF;
    } else {
      return fail("unknown packet type");
    }
    packets.push_back(packet);
    at += 1 + length;
  }
  return true;
}

std::string format_packet(const Packet& packet) {
  char text[256];
  if (packet.type == kPacketHeader) {
    const Header& h = packet.header;
    std::snprintf(text, sizeof text,
                  "header cam=%d frame=%u lost_now=%d time=%u event_frame=%u event_flags=0x%02X "
                  "records_dropped=%u headers_dropped=%u faults=0x%02X",
                  h.camera, h.frame, h.lost_now ? 1 : 0, h.timestamp, h.event_frame, h.event_flags,
                  h.records_dropped, h.headers_dropped, h.fault_flags);
  } else if (packet.type == kPacketRecord) {
    const Record& r = packet.record;
    std::snprintf(text, sizeof text,
                  "record cam=%d frame=%u cell=%d status=%s id=%u age=%d iter=%d x=%d y=%d "
                  "residual=%d time=%u",
                  r.camera, r.frame, r.cell, status_name(r.status), r.id, r.age, r.iterations, r.x, r.y,
                  r.residual, r.timestamp);
  } else if (packet.type == kPacketImu) {
    std::string data;
    for (uint8_t byte : packet.imu.bytes) {
      char pair[4];
      std::snprintf(pair, sizeof pair, "%02X", byte);
      data += pair;
    }
    std::snprintf(text, sizeof text, "imu seq=%d time=%u bytes=%zu data=%s", packet.imu.sequence,
                  packet.imu.time, packet.imu.bytes.size(), data.c_str());
  } else if (packet.type == kPacketStatistics) {
    const Statistics& s = packet.statistics;
    std::snprintf(text, sizeof text,
                  "statistics cam=%d frame=%u rows=%d event_flags=0x%02X statistics_dropped=%u "
                  "rows_dropped=%u full=%u bins=",
                  s.camera, s.frame, s.rows, s.event_flags, s.statistics_dropped, s.rows_dropped, s.counts.full);
    std::string line = text;
    for (int b = 0; b < kBins; ++b) line += (b ? "," : "") + std::to_string(s.counts.bins[b]);
    return line;
  } else if (packet.type == kPacketImageRow) {
    const ImageRow& r = packet.image;
    std::vector<uint32_t> words;
    pack_image_row(r, words);
    words.erase(words.begin());
    uint64_t sum = 0;
    for (uint16_t pixel : r.pixels) sum += pixel;
    std::snprintf(text, sizeof text, "image cam=%d frame=%u row=%d sum=%llu crc32=0x%08X", r.camera, r.frame,
                  r.row, static_cast<unsigned long long>(sum), crc32(words_to_bytes(words)));
  } else {
    std::snprintf(text, sizeof text, "register address=0x%03X data=0x%08X", packet.reg.address,
                  packet.reg.data);
  }
  return text;
}

}  // namespace pv
