// Ethernet, ARP, IPv4, ICMP and UDP frames and the host protocol packets
#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;

// board defaults and the simulated host
constexpr uint64_t kBoardMac = 0x024C4E540001ull;
constexpr uint32_t kBoardIp = 0xC0A80A14;
constexpr uint16_t kBoardPort = 19534;
constexpr uint64_t kHostMac = 0x020000000010ull;
constexpr uint32_t kHostIp = 0xC0A80A01;
constexpr uint16_t kHostPort = 50000;
constexpr uint64_t kBroadcast = 0xFFFFFFFFFFFFull;

constexpr uint16_t kTypeIpv4 = 0x0800;
constexpr uint16_t kTypeArp = 0x0806;
constexpr uint8_t kProtocolIcmp = 1;
constexpr uint8_t kProtocolUdp = 17;

constexpr size_t kMinFrame = 64;    // destination address to FCS
constexpr size_t kMaxFrame = 1518;
constexpr size_t kMaxUdpPayload = 1472;

uint32_t crc32(const uint8_t* data, size_t size);
uint16_t internet_checksum(const uint8_t* data, size_t size);

void put16(Bytes& out, uint16_t value);
void put32(Bytes& out, uint32_t value);
void put48(Bytes& out, uint64_t value);
uint16_t get16(const uint8_t* data);
uint32_t get32(const uint8_t* data);
uint64_t get48(const uint8_t* data);

// Builders. ethernet() pads to 60 bytes and appends the FCS, wire() puts the
// preamble and SFD in front.
Bytes ethernet(uint64_t destination, uint64_t source, uint16_t type, const Bytes& payload);
Bytes wire(const Bytes& frame);
Bytes ipv4(uint32_t source, uint32_t destination, uint8_t protocol, const Bytes& payload,
           uint16_t identification = 0);
Bytes udp(uint32_t source_ip, uint32_t destination_ip, uint16_t source_port, uint16_t destination_port,
          const Bytes& payload, bool checksum = true);
Bytes arp(uint16_t operation, uint64_t sender_mac, uint32_t sender_ip, uint64_t target_mac, uint32_t target_ip);
Bytes icmp_echo(uint8_t type, uint16_t identifier, uint16_t sequence, const Bytes& data);

// a UDP datagram from the host to the board, on the wire
Bytes host_datagram(const Bytes& payload, uint16_t source_port = kHostPort, uint16_t destination_port = kBoardPort);

// One frame as seen on a wire, every layer checked. A frame that the board
// may never send (bad preamble, FCS, length, header or checksum) gives an
// error text.
struct Parsed {
  enum Kind { kArp, kIcmp, kUdp } kind = kUdp;
  size_t preamble = 0;
  size_t length = 0;  // destination address to FCS
  uint64_t destination = 0;
  uint64_t source = 0;
  uint16_t type = 0;

  uint16_t arp_operation = 0;
  uint64_t sender_mac = 0, target_mac = 0;
  uint32_t sender_ip = 0, target_ip = 0;

  uint32_t source_ip = 0, destination_ip = 0;
  uint8_t ttl = 0;
  uint16_t identification = 0;
  bool dont_fragment = false;

  uint8_t icmp_type = 0, icmp_code = 0;
  uint16_t icmp_identifier = 0, icmp_sequence = 0;

  uint16_t source_port = 0, destination_port = 0;
  uint16_t udp_checksum = 0;
  Bytes payload;  // UDP payload or ICMP echo data
};

bool parse_wire(const Bytes& wire, Parsed& out, std::string& error);

// Host protocol

enum Kind : uint8_t {
  kOpen = 0x01,
  kRead = 0x02,
  kWrite = 0x03,
  kBulk = 0x04,
  kCommitRequest = 0x05,
  kReadout = 0x06,
  kReadoutPacket = 0x87,
};

enum Status : uint16_t {
  kDone = 0,
  kStale = 1,
  kWrongNumber = 2,
  kBusError = 3,
  kMalformed = 4,
};

constexpr uint16_t kMagic = 0x4C4E;
constexpr size_t kHeader = 16;
constexpr size_t kReadoutBytes = 1024;
constexpr uint32_t kReadoutPackets = 31250;

struct Packet {
  uint8_t version = 1;
  uint8_t kind = 0;
  uint32_t epoch = 0;
  uint32_t number = 0;
  uint16_t status = 0;
  uint16_t count = 0;
  Bytes payload;
};

Bytes encode(const Packet& packet);
bool decode(const Bytes& bytes, Packet& packet, std::string& error);

struct Write {
  uint32_t addr = 0;
  uint32_t data = 0;
};

Packet open_request(uint64_t nonce);
Packet read_request(uint32_t epoch, uint32_t number, uint32_t addr, unsigned words);
Packet write_request(uint32_t epoch, uint32_t number, const std::vector<Write>& pairs);
Packet bulk_request(uint32_t epoch, uint32_t number, uint32_t addr, const std::vector<uint32_t>& words);
Packet commit_request(uint32_t epoch, uint32_t number);
Packet readout_request(uint32_t epoch, uint32_t number, uint32_t first, uint32_t last);

// The response the documents give for a request, with the outcome that only
// the board knows: the epoch it answers with, the status, the count of words
// or pairs done and the words read. A reject repeats the request's epoch.
Bytes expected_response(const Packet& request, uint32_t epoch, uint16_t status, uint16_t count,
                        const std::vector<uint32_t>& words = {});

// whether the documents call a request malformed
bool malformed(const Packet& request);

std::string hex(const Bytes& bytes, size_t limit = 48);

// Requests are split into bulk writes of consecutive words and register
// writes of scattered pairs, in the order given. A run of fewer than
// kBulkRun words joins the scattered pairs.
struct Batch {
  bool bulk = false;
  uint32_t addr = 0;
  std::vector<uint32_t> words;
  std::vector<Write> pairs;
};

constexpr size_t kBulkRun = 4;
constexpr size_t kBulkWords = 256;
constexpr size_t kWritePairs = 128;

std::vector<Batch> batches(const std::vector<Write>& writes);

}  // namespace tb
