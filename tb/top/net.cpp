// Ethernet, ARP, IPv4, ICMP and UDP frames and the host protocol packets
#include "net.hpp"

#include <cstdio>

namespace tb {

uint32_t crc32(const uint8_t* data, size_t size) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < size; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

uint16_t internet_checksum(const uint8_t* data, size_t size) {
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < size; i += 2) sum += uint32_t(data[i]) << 8 | data[i + 1];
  if (size & 1) sum += uint32_t(data[size - 1]) << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

void put16(Bytes& out, uint16_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

void put32(Bytes& out, uint32_t value) {
  put16(out, uint16_t(value >> 16));
  put16(out, uint16_t(value));
}

void put48(Bytes& out, uint64_t value) {
  put16(out, uint16_t(value >> 32));
  put32(out, uint32_t(value));
}

uint16_t get16(const uint8_t* data) { return uint16_t(data[0] << 8 | data[1]); }
uint32_t get32(const uint8_t* data) { return uint32_t(get16(data)) << 16 | get16(data + 2); }
uint64_t get48(const uint8_t* data) { return uint64_t(get16(data)) << 32 | get32(data + 2); }

// builders

Bytes ethernet(uint64_t destination, uint64_t source, uint16_t type, const Bytes& payload) {
  Bytes frame;
  put48(frame, destination);
  put48(frame, source);
  put16(frame, type);
  frame.insert(frame.end(), payload.begin(), payload.end());
  while (frame.size() < kMinFrame - 4) frame.push_back(0);
  uint32_t fcs = crc32(frame.data(), frame.size());
  for (int b = 0; b < 4; b++) frame.push_back(uint8_t(fcs >> (8 * b)));
  return frame;
}

Bytes wire(const Bytes& frame) {
  Bytes out(7, 0x55);
  out.push_back(0xD5);
  out.insert(out.end(), frame.begin(), frame.end());
  return out;
}

Bytes ipv4(uint32_t source, uint32_t destination, uint8_t protocol, const Bytes& payload, uint16_t identification) {
  Bytes packet;
  packet.push_back(0x45);
  packet.push_back(0);
  put16(packet, uint16_t(20 + payload.size()));
  put16(packet, identification);
  put16(packet, 0x4000);
  packet.push_back(64);
  packet.push_back(protocol);
  put16(packet, 0);
  put32(packet, source);
  put32(packet, destination);
  uint16_t sum = internet_checksum(packet.data(), 20);
  packet[10] = uint8_t(sum >> 8);
  packet[11] = uint8_t(sum);
  packet.insert(packet.end(), payload.begin(), payload.end());
  return packet;
}

Bytes udp(uint32_t source_ip, uint32_t destination_ip, uint16_t source_port, uint16_t destination_port,
          const Bytes& payload, bool checksum) {
  Bytes segment;
  put16(segment, source_port);
  put16(segment, destination_port);
  put16(segment, uint16_t(8 + payload.size()));
  put16(segment, 0);
  segment.insert(segment.end(), payload.begin(), payload.end());
  if (checksum) {
    Bytes pseudo;
    put32(pseudo, source_ip);
    put32(pseudo, destination_ip);
    put16(pseudo, kProtocolUdp);
    put16(pseudo, uint16_t(segment.size()));
    pseudo.insert(pseudo.end(), segment.begin(), segment.end());
    uint16_t sum = internet_checksum(pseudo.data(), pseudo.size());
    if (sum == 0) sum = 0xFFFF;
    segment[6] = uint8_t(sum >> 8);
    segment[7] = uint8_t(sum);
  }
  return segment;
}

Bytes arp(uint16_t operation, uint64_t sender_mac, uint32_t sender_ip, uint64_t target_mac, uint32_t target_ip) {
  Bytes packet;
  put16(packet, 1);
  put16(packet, kTypeIpv4);
  packet.push_back(6);
  packet.push_back(4);
  put16(packet, operation);
  put48(packet, sender_mac);
  put32(packet, sender_ip);
  put48(packet, target_mac);
  put32(packet, target_ip);
  return packet;
}

Bytes icmp_echo(uint8_t type, uint16_t identifier, uint16_t sequence, const Bytes& data) {
  Bytes message;
  message.push_back(type);
  message.push_back(0);
  put16(message, 0);
  put16(message, identifier);
  put16(message, sequence);
  message.insert(message.end(), data.begin(), data.end());
  uint16_t sum = internet_checksum(message.data(), message.size());
  message[2] = uint8_t(sum >> 8);
  message[3] = uint8_t(sum);
  return message;
}

Bytes host_datagram(const Bytes& payload, uint16_t source_port, uint16_t destination_port) {
  return wire(ethernet(kBoardMac, kHostMac, kTypeIpv4,
                       ipv4(kHostIp, kBoardIp, kProtocolUdp,
                            udp(kHostIp, kBoardIp, source_port, destination_port, payload))));
}

// parser

namespace {

bool fail(std::string& error, const char* pattern, long a = 0, long b = 0) {
  char text[160];
  std::snprintf(text, sizeof text, pattern, a, b);
  error = text;
  return false;
}

}  // namespace

bool parse_wire(const Bytes& bytes, Parsed& out, std::string& error) {
  out = Parsed();

  // preamble and SFD
  size_t at = 0;
  while (at < bytes.size() && bytes[at] == 0x55) at++;
  out.preamble = at;
  if (at != 7) return fail(error, "preamble of %ld bytes of 0x55, expected 7", long(at));
  if (at >= bytes.size() || bytes[at] != 0xD5)
    return fail(error, "SFD 0x%02lX, expected 0xD5", at < bytes.size() ? bytes[at] : -1);
  at++;

  // length and FCS
  const uint8_t* frame = bytes.data() + at;
  size_t length = bytes.size() - at;
  out.length = length;
  if (length < kMinFrame) return fail(error, "frame of %ld bytes, shorter than 64", long(length));
  if (length > kMaxFrame) return fail(error, "frame of %ld bytes, longer than 1518", long(length));
  uint32_t fcs = crc32(frame, length - 4);
  uint32_t got = uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 | uint32_t(frame[length - 2]) << 16 |
                 uint32_t(frame[length - 1]) << 24;
  if (fcs != got) return fail(error, "FCS %08lX, expected %08lX", long(got), long(fcs));
  size_t body = length - 4;

  out.destination = get48(frame);
  out.source = get48(frame + 6);
  out.type = get16(frame + 12);
  const uint8_t* data = frame + 14;
  size_t size = body - 14;

  if (out.type == kTypeArp) {
    out.kind = Parsed::kArp;
    if (size < 28) return fail(error, "ARP packet of %ld bytes", long(size));
    if (get16(data) != 1 || get16(data + 2) != kTypeIpv4 || data[4] != 6 || data[5] != 4)
      return fail(error, "ARP hardware type %ld or protocol type %04lX not Ethernet and IPv4", get16(data),
                  get16(data + 2));
    out.arp_operation = get16(data + 6);
    out.sender_mac = get48(data + 8);
    out.sender_ip = get32(data + 14);
    out.target_mac = get48(data + 18);
    out.target_ip = get32(data + 24);
    if (out.arp_operation != 1 && out.arp_operation != 2)
      return fail(error, "ARP operation %ld", out.arp_operation);
    return true;
  }
  if (out.type != kTypeIpv4) return fail(error, "EtherType %04lX", out.type);

  // IPv4 header
  if (size < 20) return fail(error, "IPv4 packet of %ld bytes", long(size));
  if (data[0] != 0x45) return fail(error, "IPv4 version and header length %02lX, expected 45", data[0]);
  size_t total = get16(data + 2);
  if (total < 20 || total > size) return fail(error, "IPv4 total length %ld in %ld bytes", long(total), long(size));
  if (size > total && size > 46) return fail(error, "%ld bytes after an IPv4 packet of %ld that needs no padding",
                                             long(size - total), long(total));
  if (internet_checksum(data, 20) != 0) return fail(error, "IPv4 header checksum %04lX is wrong", get16(data + 10));
  uint16_t fragment = get16(data + 6);
  if (fragment & 0x3FFF) return fail(error, "IPv4 fragment field %04lX", fragment);
  if (fragment & 0x8000) return fail(error, "IPv4 reserved flag set");
  out.identification = get16(data + 4);
  out.dont_fragment = fragment & 0x4000;
  out.ttl = data[8];
  if (out.ttl == 0) return fail(error, "IPv4 TTL 0");
  out.source_ip = get32(data + 12);
  out.destination_ip = get32(data + 16);
  const uint8_t* inner = data + 20;
  size_t inner_size = total - 20;

  if (data[9] == kProtocolIcmp) {
    out.kind = Parsed::kIcmp;
    if (inner_size < 8) return fail(error, "ICMP message of %ld bytes", long(inner_size));
    if (internet_checksum(inner, inner_size) != 0) return fail(error, "ICMP checksum %04lX is wrong", get16(inner + 2));
    out.icmp_type = inner[0];
    out.icmp_code = inner[1];
    out.icmp_identifier = get16(inner + 4);
    out.icmp_sequence = get16(inner + 6);
    out.payload.assign(inner + 8, inner + inner_size);
    return true;
  }
  if (data[9] != kProtocolUdp) return fail(error, "IPv4 protocol %ld", data[9]);

  // UDP
  out.kind = Parsed::kUdp;
  if (inner_size < 8) return fail(error, "UDP segment of %ld bytes", long(inner_size));
  out.source_port = get16(inner);
  out.destination_port = get16(inner + 2);
  size_t udp_length = get16(inner + 4);
  if (udp_length != inner_size)
    return fail(error, "UDP length %ld, IPv4 payload %ld", long(udp_length), long(inner_size));
  out.udp_checksum = get16(inner + 6);
  if (out.udp_checksum != 0) {
    Bytes pseudo;
    put32(pseudo, out.source_ip);
    put32(pseudo, out.destination_ip);
    put16(pseudo, kProtocolUdp);
    put16(pseudo, uint16_t(inner_size));
    pseudo.insert(pseudo.end(), inner, inner + inner_size);
    if (internet_checksum(pseudo.data(), pseudo.size()) != 0)
      return fail(error, "UDP checksum %04lX is wrong", out.udp_checksum);
  }
  out.payload.assign(inner + 8, inner + inner_size);
  return true;
}

// host protocol packets

Bytes encode(const Packet& packet) {
  Bytes out;
  put16(out, kMagic);
  out.push_back(packet.version);
  out.push_back(packet.kind);
  put32(out, packet.epoch);
  put32(out, packet.number);
  put16(out, packet.status);
  put16(out, packet.count);
  out.insert(out.end(), packet.payload.begin(), packet.payload.end());
  return out;
}

bool decode(const Bytes& bytes, Packet& packet, std::string& error) {
  packet = Packet();
  if (bytes.size() < kHeader) return fail(error, "packet of %ld bytes, shorter than the header", long(bytes.size()));
  if (get16(bytes.data()) != kMagic) return fail(error, "magic %04lX", get16(bytes.data()));
  packet.version = bytes[2];
  packet.kind = bytes[3];
  packet.epoch = get32(bytes.data() + 4);
  packet.number = get32(bytes.data() + 8);
  packet.status = get16(bytes.data() + 12);
  packet.count = get16(bytes.data() + 14);
  packet.payload.assign(bytes.begin() + kHeader, bytes.end());
  if (packet.version != 1) return fail(error, "version %ld", packet.version);
  return true;
}

Packet open_request(uint64_t nonce) {
  Packet packet;
  packet.kind = kOpen;
  put32(packet.payload, uint32_t(nonce >> 32));
  put32(packet.payload, uint32_t(nonce));
  return packet;
}

Packet read_request(uint32_t epoch, uint32_t number, uint32_t addr, unsigned words) {
  Packet packet;
  packet.kind = kRead;
  packet.epoch = epoch;
  packet.number = number;
  packet.count = uint16_t(words);
  put32(packet.payload, addr);
  return packet;
}

Packet write_request(uint32_t epoch, uint32_t number, const std::vector<Write>& pairs) {
  Packet packet;
  packet.kind = kWrite;
  packet.epoch = epoch;
  packet.number = number;
  packet.count = uint16_t(pairs.size());
  for (const Write& pair : pairs) {
    put32(packet.payload, pair.addr);
    put32(packet.payload, pair.data);
  }
  return packet;
}

Packet bulk_request(uint32_t epoch, uint32_t number, uint32_t addr, const std::vector<uint32_t>& words) {
  Packet packet;
  packet.kind = kBulk;
  packet.epoch = epoch;
  packet.number = number;
  packet.count = uint16_t(words.size());
  put32(packet.payload, addr);
  for (uint32_t word : words) put32(packet.payload, word);
  return packet;
}

Packet commit_request(uint32_t epoch, uint32_t number) {
  Packet packet;
  packet.kind = kCommitRequest;
  packet.epoch = epoch;
  packet.number = number;
  return packet;
}

Packet readout_request(uint32_t epoch, uint32_t number, uint32_t first, uint32_t last) {
  Packet packet;
  packet.kind = kReadout;
  packet.epoch = epoch;
  packet.number = number;
  put32(packet.payload, first);
  put32(packet.payload, last);
  return packet;
}

bool malformed(const Packet& request) {
  size_t size = request.payload.size();
  unsigned count = request.count;
  auto aligned = [&](size_t at) { return size >= at + 4 && (get32(request.payload.data() + at) & 3) == 0; };
  switch (request.kind) {
    case kOpen:
      return count != 0 || size != 8;
    case kRead:
      return count < 1 || count > 256 || size != 4 || !aligned(0);
    case kWrite:
      if (count < 1 || count > 128 || size != 8 * size_t(count)) return true;
      for (unsigned i = 0; i < count; i++)
        if (!aligned(8 * i)) return true;
      return false;
    case kBulk:
      return count < 1 || count > 256 || size != 4 + 4 * size_t(count) || !aligned(0);
    case kCommitRequest:
      return count != 0 || size != 0;
    case kReadout: {
      if (count != 0 || size != 8) return true;
      uint32_t first = get32(request.payload.data()), last = get32(request.payload.data() + 4);
      return first > last || last >= kReadoutPackets || last - first >= 256;
    }
    default:
      return true;
  }
}

Bytes expected_response(const Packet& request, uint32_t epoch, uint16_t status, uint16_t count,
                        const std::vector<uint32_t>& words) {
  Packet response;
  response.kind = uint8_t(request.kind + 0x80);
  response.epoch = status == kStale || status == kWrongNumber ? request.epoch : epoch;
  response.number = request.number;
  response.status = status;
  if (request.kind == kOpen && status == kDone) {
    response.payload = request.payload;
    return encode(response);
  }
  if (status == kDone || status == kBusError) {
    response.count = count;
    if (request.kind == kRead)
      for (uint32_t word : words) put32(response.payload, word);
  }
  return encode(response);
}

std::string hex(const Bytes& bytes, size_t limit) {
  std::string text;
  char item[4];
  for (size_t i = 0; i < bytes.size() && i < limit; i++) {
    std::snprintf(item, sizeof item, "%02X", bytes[i]);
    if (i) text += ' ';
    text += item;
  }
  if (bytes.size() > limit) text += " ...";
  return text;
}

std::vector<Batch> batches(const std::vector<Write>& writes) {
  std::vector<Batch> out;
  Batch scattered;
  auto flush = [&] {
    if (!scattered.pairs.empty()) out.push_back(scattered);
    scattered = Batch();
  };

  size_t i = 0;
  while (i < writes.size()) {
    size_t end = i + 1;
    while (end < writes.size() && writes[end].addr == writes[end - 1].addr + 4) end++;
    if (end - i >= kBulkRun) {
      flush();
      for (size_t start = i; start < end; start += kBulkWords) {
        Batch bulk;
        bulk.bulk = true;
        bulk.addr = writes[start].addr;
        for (size_t k = start; k < end && k < start + kBulkWords; k++) bulk.words.push_back(writes[k].data);
        out.push_back(bulk);
      }
    } else {
      for (size_t k = i; k < end; k++) {
        scattered.pairs.push_back(writes[k]);
        if (scattered.pairs.size() == kWritePairs) flush();
      }
    }
    i = end;
  }
  flush();
  return out;
}

}  // namespace tb
