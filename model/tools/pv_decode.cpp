// ============================================================================
// pv_decode.cpp
// Decode a device-to-host byte stream into the text listing
// ============================================================================
#include <cstdio>
#include <string>
#include <vector>

#include "pv/source_hash.hpp"
#include "pv/stream.hpp"

using namespace pv;

int main(int argc, char** argv) {
  if (argc < 2 || argc > 4 || (argc == 3) || (argc == 4 && std::string(argv[2]) != "-o")) {
    std::fprintf(stderr, "usage: pv_decode STREAM [-o LISTING]\n");
    return 2;
  }
  FILE* in = std::fopen(argv[1], "rb");
  if (!in) {
    std::fprintf(stderr, "pv_decode: cannot open %s\n", argv[1]);
    return 1;
  }
  std::vector<uint8_t> bytes;
  unsigned char buffer[65536];
  size_t got;
  while ((got = std::fread(buffer, 1, sizeof buffer, in)) > 0) bytes.insert(bytes.end(), buffer, buffer + got);
  std::fclose(in);

  FILE* out = stdout;
  if (argc == 4) {
    out = std::fopen(argv[3], "w");
    if (!out) {
      std::fprintf(stderr, "pv_decode: cannot write %s\n", argv[3]);
      return 1;
    }
  }
  std::vector<Packet> packets;
  std::string error;
  bool ok = decode_stream(bytes, packets, error);
  for (const Packet& packet : packets) std::fprintf(out, "%s\n", format_packet(packet).c_str());
  if (out != stdout) std::fclose(out);
  if (!ok) {
    std::fprintf(stderr, "pv_decode %s: %s: %s\n", PV_SOURCE_HASH, argv[1], error.c_str());
    return 1;
  }
  return 0;
}
