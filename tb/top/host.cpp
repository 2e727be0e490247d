// Host side of the UDP protocol, driven through the bench's PHY model
#include "host.hpp"

#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <algorithm>

#include "bench.hpp"

namespace tb {

namespace {

std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

const char* status_name(uint16_t status) {
  switch (status) {
    case kDone:
      return "done";
    case kStale:
      return "stale epoch";
    case kWrongNumber:
      return "wrong number";
    case kBusError:
      return "bus error";
    case kMalformed:
      return "malformed";
    default:
      return "unknown status";
  }
}

// words or pairs a request names
int request_count(const Packet& request) {
  if (request.kind == kReadout && request.payload.size() == 8)
    return int(get32(request.payload.data() + 4) - get32(request.payload.data()) + 1);
  return request.kind == kCommitRequest || request.kind == kOpen ? 0 : request.count;
}

}  // namespace

Host::Host(Bench& bench) : bench_(bench) {}

Check& Host::protocol() { return bench_.check("protocol"); }

int64_t Host::timeout_for(const Packet& request) const {
  int64_t time = 40 * 1000000 + int64_t(request.count) * 400000;
  if (request.kind == kCommitRequest) time += 4 * kStep;
  if (request.kind == kWrite)
    for (size_t i = 0; i + 8 <= request.payload.size(); i += 8)
      if (get32(request.payload.data() + i) == kControl) time += 4 * kStep;
  return time;
}

int Host::send_payload(const Bytes& payload, int64_t not_before) {
  return bench_.send_frame(host_datagram(payload), not_before);
}

bool Host::receive(Packet& packet, Bytes& bytes, int64_t timeout) {
  while (true) {
    if (!bench_.wait_for([this] { return !bench_.datagrams().empty(); }, timeout, "", true)) return false;
    bytes = bench_.datagrams().front();
    bench_.datagrams().pop_front();
    std::string error;
    if (!decode(bytes, packet, error)) {
      protocol().fail("datagram from the board does not decode: " + error + ": " + hex(bytes));
      continue;
    }
    if (packet.kind == kReadoutPacket) {
      take_packet(packet, bytes);
      continue;
    }
    return true;
  }
}

bool Host::quiet_for(int64_t time) {
  Packet packet;
  Bytes bytes;
  bool quiet = true;
  int64_t until = bench_.now() + time;
  while (bench_.now() < until) {
    if (!receive(packet, bytes, until - bench_.now())) break;
    quiet = false;
    protocol().fail(format("unexpected reply kind %02X, number %u, status %u while none was due", packet.kind,
                           packet.number, packet.status));
  }
  return quiet;
}

void Host::take_packet(const Packet& packet, const Bytes& bytes) {
  last_packet_time_ = bench_.now();
  bool latest = open_ && packet.epoch == epoch_ && packet.number == readout_number_ && readout_number_ != 0;
  uint32_t index = packet.payload.size() >= 4 ? get32(packet.payload.data()) : 0xFFFFFFFFu;
  if (!latest) {
    // host rules: packets of earlier readouts of the session are dropped
    bool earlier = open_ && packet.epoch == epoch_ && packet.number < readout_number_;
    if (!earlier) protocol().fail(format("readout packet of epoch %u number %u, not of the session's readouts",
                                         packet.epoch, packet.number));
    stray_packets_++;
    return;
  }
  Packet want = packet;
  want.status = 0;
  want.count = 0;
  bool shape = encode(want) == bytes && packet.payload.size() == 4 + kReadoutBytes;
  protocol().expect(shape && index >= readout_first_ && index <= readout_last_,
                    format("readout packet %u of %u bytes, status %u, count %u, range %u to %u", index,
                           unsigned(bytes.size()), packet.status, packet.count, readout_first_, readout_last_));
  if (shape) packets_[index] = Bytes(packet.payload.begin() + 4, packet.payload.end());
}

Reply Host::open_nonce(uint64_t nonce, const std::string& what) {
  Packet request = open_request(nonce);
  Reply reply;
  Bytes payload = encode(request);
  for (int attempt = 1; attempt <= 3 && !reply.answered; attempt++) {
    reply.tries = attempt;
    reply.sent = bench_.now();
    int frame = send_payload(payload, reply.sent);
    int64_t deadline = bench_.now() + timeout_for(request) + 20 * 1000000;
    Packet packet;
    Bytes bytes;
    while (bench_.now() < deadline && receive(packet, bytes, deadline - bench_.now())) {
      bool match = packet.kind == (kOpen | 0x80) && packet.payload == request.payload;
      if (!match) {
        // a reply of the old session may still arrive
        bool earlier = open_ && packet.epoch == epoch_;
        if (!earlier) protocol().fail(format("%s: reply kind %02X number %u while opening", what.c_str(), packet.kind,
                                             packet.number));
        continue;
      }
      reply.answered = true;
      reply.packet = packet;
      reply.bytes = bytes;
      reply.received = bench_.now();
      bench_.request_sent(bench_.frame_end(frame));
      break;
    }
    if (!reply.answered) retransmissions_++;
  }
  requests_++;
  if (!reply.answered) {
    protocol().fail(what + ": no reply to the open");
    return reply;
  }
  Bytes want = expected_response(request, reply.packet.epoch, kDone, 0);
  protocol().expect(reply.bytes == want,
                    what + ": open reply " + hex(reply.bytes) + ", expected " + hex(want));
  return reply;
}

bool Host::open(const std::string& what) {
  uint32_t previous = epoch_;
  bool had_epoch = nonce_ != 0;
  nonce_ = next_nonce();
  Reply reply = open_nonce(nonce_, what);
  if (!reply.answered) return false;
  if (had_epoch)
    protocol().expect(reply.packet.epoch != previous,
                      format("%s: a new nonce kept epoch %u", what.c_str(), previous));
  open_ = true;
  epoch_ = reply.packet.epoch;
  number_ = 1;
  return true;
}

Reply Host::call(Packet request, const Expect& expect, const std::string& what) {
  int tries = expect.tries;
  Reply reply;
  Bytes payload = encode(request);
  for (int attempt = 1; attempt <= tries && !reply.answered; attempt++) {
    reply.tries = attempt;
    reply.sent = std::max(bench_.now(), not_before_);
    not_before_ = 0;
    int frame = send_payload(payload, reply.sent);
    int64_t deadline = reply.sent + bench_.frame_length(payload.size() + 54) + timeout_for(request);
    Packet packet;
    Bytes bytes;
    while (bench_.now() < deadline && receive(packet, bytes, deadline - bench_.now())) {
      if (packet.kind != uint8_t(request.kind + 0x80) || packet.number != request.number) {
        bool earlier = packet.number < request.number && packet.kind != (kOpen | 0x80);
        if (!earlier)
          protocol().fail(format("%s: reply kind %02X number %u status %u while waiting for number %u", what.c_str(),
                                 packet.kind, packet.number, packet.status, request.number));
        continue;
      }
      reply.answered = true;
      reply.packet = packet;
      reply.bytes = bytes;
      reply.received = bench_.now();
      reply.frame_end = bench_.frame_end(frame);
      if (!malformed(request)) bench_.request_sent(reply.frame_end);
      break;
    }
    if (!reply.answered) {
      retransmissions_++;
      if (!expect.judged_by_caller)
        protocol().fail(format("%s: no reply to number %u within %.1f us, sent again", what.c_str(), request.number,
                               (deadline - reply.sent) / 1e6));
    }
  }
  requests_++;
  if (request.kind == kReadout && reply.answered && reply.packet.status == kDone) {
    readout_number_ = request.number;
    readout_first_ = get32(request.payload.data());
    readout_last_ = get32(request.payload.data() + 4);
  }
  if (expect.judged_by_caller) return reply;
  if (!reply.answered) {
    protocol().fail(what + ": no reply");
    return reply;
  }

  int count = expect.count >= 0 ? expect.count : request_count(request);
  std::vector<uint32_t> words = expect.words;
  if (!expect.words_known && request.kind == kRead) {
    words.clear();
    for (size_t i = 0; i + 4 <= reply.packet.payload.size(); i += 4) words.push_back(get32(reply.packet.payload.data() + i));
    if (expect.status == kDone || expect.status == kBusError) words.resize(size_t(count));
  }
  Bytes want = expected_response(request, epoch_, expect.status, uint16_t(count), words);
  protocol().expect(reply.bytes == want,
                    format("%s: reply %s (%s), expected %s (%s)", what.c_str(), hex(reply.bytes).c_str(),
                           status_name(reply.packet.status), hex(want).c_str(), status_name(expect.status)));
  return reply;
}

Reply Host::write_pairs(const std::vector<Write>& pairs, const Expect& expect, const std::string& what) {
  Reply reply = call(write_request(epoch_, number_, pairs), expect, what);
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError)) number_++;
  return reply;
}

bool Host::write(const std::vector<Write>& writes, const std::string& what) {
  first_end_ = -1;
  for (const Batch& batch : batches(writes)) {
    Packet request = batch.bulk ? bulk_request(epoch_, number_, batch.addr, batch.words)
                                : write_request(epoch_, number_, batch.pairs);
    Reply reply = call(request, Expect(), what);
    if (!reply.answered) return false;
    if (first_end_ < 0) first_end_ = reply.frame_end;
    if (reply.packet.status == kDone || reply.packet.status == kBusError) number_++;
    if (reply.packet.status != kDone) return false;
  }
  return true;
}

Reply Host::read(uint32_t addr, unsigned words, const std::string& what, const Expect& expect) {
  Reply reply = call(read_request(epoch_, number_, addr, words), expect, what);
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError)) number_++;
  return reply;
}

bool Host::read_word(uint32_t addr, uint32_t& value, const std::string& what) {
  Reply reply = read(addr, 1, what);
  if (!reply.answered || reply.packet.status != kDone || reply.packet.payload.size() != 4) return false;
  value = get32(reply.packet.payload.data());
  return true;
}

Reply Host::commit(const std::string& what) {
  Reply reply = call(commit_request(epoch_, number_), Expect(), what);
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError)) number_++;
  return reply;
}

bool Host::readout(uint32_t first, uint32_t last, const std::string& what, int rounds) {
  packets_.clear();
  uint32_t from = first, to = last;
  for (int round = 0; round < rounds; round++) {
    Expect expect;
    expect.count = int(to - from + 1);
    Reply reply = call(readout_request(epoch_, number_, from, to), expect, what);
    if (!reply.answered) return false;
    if (reply.packet.status == kDone || reply.packet.status == kBusError) number_++;
    if (reply.packet.status != kDone) return false;

    // packets follow the reply, about 9 us apiece on the wire
    int64_t quiet = 30 * 1000000;
    Packet packet;
    Bytes bytes;
    while (receive(packet, bytes, quiet))
      protocol().fail(format("%s: reply kind %02X number %u during the readout stream", what.c_str(), packet.kind,
                             packet.number));

    bool missing = false;
    for (uint32_t index = first; index <= last; index++)
      if (!packets_.count(index)) {
        if (!missing) from = index;
        missing = true;
        to = index;
      }
    if (!missing) return true;
  }
  return false;
}

}  // namespace tb
