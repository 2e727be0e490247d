// Capture ring read back through the protocol and matched with the DAC pins
#include "capture_check.hpp"

#include <cinttypes>

#include "scenarios.hpp"

namespace tb {

namespace {

// The code bank is written at the clk_sol edge that ends cycle OUT_BANK, and
// the trip state travels with it.
constexpr int64_t kBankEdge = (kOutBank + 1) * 40000 / 3;

constexpr int64_t kSlotEnd = kFrameEndCycle * kDacPeriod;

int64_t floor_div(int64_t value, int64_t divisor) {
  int64_t quotient = value / divisor;
  return (value % divisor != 0 && (value < 0) != (divisor < 0)) ? quotient - 1 : quotient;
}

}  // namespace

bool is_lost_mark(const Codes& codes) {
  for (size_t n = 0; n < codes.size(); n++)
    if (codes[n] != uint16_t(kLostMark | n)) return false;
  return true;
}

std::string hex_codes(const Codes& codes) {
  std::string text;
  for (size_t n = 0; n < codes.size(); n++) text += format(n ? " %04X" : "%04X", codes[n]);
  return text;
}

CaptureCheck::CaptureCheck(Bench& bench, Check& check) : bench_(bench), check_(check) {}

// pins

void CaptureCheck::harvest() {
  const std::vector<Frame>& frames = bench_.frames();
  size_t index = frames.size();
  while (index > 0 && frames[index - 1].end > harvested_) index--;
  int64_t origin = bench_.dac_step_start(0);
  for (; index < frames.size(); index++) {
    const Frame& frame = frames[index];
    harvested_ = frame.end;
    int64_t step = floor_div(frame.end - origin, kStep);
    int64_t in_step = frame.end - origin - step * kStep;
    if (in_step != kSlotEnd || frame.start != frame.end - 26 * kDacPeriod) continue;
    PinStep& pins = pins_[step];
    for (int i = 0; i < 4; i++) {
      int channel = 4 * frame.group + i;
      pins.code[size_t(channel)] = uint16_t(frame.word[i] & 0xFFFF);
      pins.known = uint16_t(pins.known | 1u << channel);
    }
  }
}

const PinStep* CaptureCheck::pins(int64_t step) const {
  auto found = pins_.find(step);
  return found == pins_.end() ? nullptr : &found->second;
}

void CaptureCheck::advance_to(int64_t time) {
  while (bench_.now() < time) {
    bench_.advance(std::min(time, bench_.now() + 4000000));
    harvest();
  }
}

void CaptureCheck::run_steps(int64_t steps) { advance_to(bench_.now() + steps * kStep); }

int64_t CaptureCheck::bank_step_after(int64_t time) const {
  int64_t step = bench_.step_of(time);
  return bench_.step_start(step) + kBankEdge - 2 > time ? step : step + 1;
}

int64_t CaptureCheck::bank_edge(int64_t step) const { return bench_.step_start(step) + kBankEdge; }

// registers

CaptureRegisters CaptureCheck::registers(const std::string& what) {
  CaptureRegisters result;
  Reply reply = bench_.host().read(capture_reg::kStatus, 8, what);
  harvest();
  if (!reply.answered || reply.packet.status != kDone || reply.packet.payload.size() != 32) {
    check_.fail(what + ": capture registers were not read");
    return result;
  }
  const uint8_t* data = reply.packet.payload.data();
  result.status = get32(data);
  result.mode = get32(data + 4);
  result.level = get32(data + 8);
  result.post = get32(data + 12);
  result.write_position = get32(data + 16);
  result.trigger_position = get32(data + 20);
  result.steps_written = get32(data + 24);
  result.samples_lost = get32(data + 28);
  result.read_at = reply.received;
  result.ok = true;
  return result;
}

bool CaptureCheck::write(const std::vector<Write>& writes, const std::string& what, uint16_t status) {
  Expect expect;
  expect.status = status;
  if (status != kDone) expect.count = 0;
  Reply reply = bench_.host().write_pairs(writes, expect, what);
  control_sent_ = reply.sent;
  control_answered_ = reply.received;
  harvest();
  bool ok = reply.answered && reply.packet.status == status;
  if (!ok) check_.fail(format("%s: %s", what.c_str(), reply.answered ? hex(reply.bytes).c_str() : "no reply"));
  return ok;
}

bool CaptureCheck::control(uint32_t bits, const std::string& what) {
  return write({{capture_reg::kCaptureControl, bits}}, what);
}

bool CaptureCheck::wait_initialized(int64_t timeout) {
  int64_t deadline = bench_.now() + timeout;
  while (bench_.now() < deadline) {
    uint32_t status = 0;
    if (!bench_.host().read_word(capture_reg::kStatus, status, "CAPTURE_STATUS")) break;
    harvest();
    if (status & capture_reg::kInitialized) return true;
    run_steps(20);
  }
  check_.fail(format("SDRAM not initialized within %.0f us", timeout / 1e6));
  return false;
}

// readout

void CaptureCheck::take_datagrams(uint32_t number) {
  Host& host = bench_.host();
  std::deque<Bytes>& datagrams = bench_.datagrams();
  while (!datagrams.empty()) {
    Bytes bytes = datagrams.front();
    datagrams.pop_front();
    Packet packet;
    std::string error;
    if (!decode(bytes, packet, error)) {
      host.protocol().fail("datagram from the board does not decode: " + error);
      continue;
    }
    if (packet.kind != kReadoutPacket) {
      host.protocol().fail(format("reply kind %02X number %u during a readout stream", packet.kind, packet.number));
      continue;
    }
    if (packet.epoch != host.epoch() || packet.number != number) {
      // packets of an earlier readout of the session may still arrive
      if (packet.epoch != host.epoch() || packet.number > number)
        host.protocol().fail(format("readout packet of epoch %u number %u, the readout is %u of epoch %u",
                                    packet.epoch, packet.number, number, host.epoch()));
      continue;
    }
    if (packet.status != 0 || packet.count != 0 || packet.payload.size() != 4 + kReadoutBytes) {
      host.protocol().fail(format("readout packet with status %u, count %u and %zu payload bytes", packet.status,
                                  packet.count, packet.payload.size()));
      continue;
    }
    uint32_t index = get32(packet.payload.data());
    const uint8_t* data = packet.payload.data() + 4;
    for (uint32_t s = 0; s < kPacketSteps; s++) {
      Codes codes;
      for (size_t n = 0; n < 16; n++) codes[n] = uint16_t(data[32 * s + 2 * n] << 8 | data[32 * s + 2 * n + 1]);
      ring_[index * kPacketSteps + s] = codes;
    }
    arrived_[index] = bench_.now();
    packets_++;
    last_packet_ = bench_.now();
  }
}

bool CaptureCheck::read(uint32_t first, uint32_t last, const std::string& what, int64_t timeout) {
  Host& host = bench_.host();
  Expect expect;
  expect.count = int(last - first + 1);
  uint32_t number = host.number();
  int64_t asked = bench_.now();
  Reply reply = host.call(readout_request(host.epoch(), number, first, last), expect, what);
  harvest();
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError))
    host.set_number(number + 1);
  if (!reply.answered || reply.packet.status != kDone) {
    check_.fail(format("%s: readout of packets %u to %u refused", what.c_str(), first, last));
    return false;
  }

  int64_t deadline = bench_.now() + timeout;
  while (true) {
    take_datagrams(number);
    bool complete = true;
    for (uint32_t index = first; index <= last && complete; index++) {
      auto found = arrived_.find(index);
      complete = found != arrived_.end() && found->second >= asked;
    }
    if (complete) return true;
    if (bench_.now() >= deadline) break;
    bench_.advance(bench_.now() + 4000000);
    harvest();
  }
  long missing = 0;
  for (uint32_t index = first; index <= last; index++) {
    auto found = arrived_.find(index);
    missing += found == arrived_.end() || found->second < asked ? 1 : 0;
  }
  check_.fail(format("%s: %ld of packets %u to %u missing after %.0f us", what.c_str(), missing, first, last,
                     timeout / 1e6));
  return false;
}

Reply CaptureCheck::read_refused(uint32_t first, uint32_t last, const std::string& what) {
  Host& host = bench_.host();
  Expect expect;
  expect.status = kBusError;
  expect.count = 0;
  uint32_t number = host.number();
  Reply reply = host.call(readout_request(host.epoch(), number, first, last), expect, what);
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError))
    host.set_number(number + 1);
  harvest();
  return reply;
}

// ring against pins

bool CaptureCheck::ring_step(uint32_t step, Codes& codes) const {
  auto found = ring_.find(step % kRingSteps);
  if (found == ring_.end()) return false;
  codes = found->second;
  return true;
}

static bool same(const Codes& ring, const PinStep& pins) {
  for (size_t n = 0; n < 16; n++)
    if ((pins.known >> n & 1) && ring[n] != pins.code[n]) return false;
  return true;
}

bool CaptureCheck::align(uint32_t first_step, int64_t from_step, int64_t to_step) {
  std::vector<int64_t> found;
  for (int64_t origin = from_step - 1; origin <= to_step + 2; origin++) {
    long compared = 0;
    bool ok = true;
    for (uint32_t r = first_step; r < first_step + 32 && ok; r++) {
      Codes codes;
      const PinStep* seen = pins(origin + r);
      if (!ring_step(r, codes) || !seen || seen->known != 0xFFFF) continue;
      ok = same(codes, *seen);
      compared++;
    }
    if (ok && compared >= 8) found.push_back(origin);
  }
  if (found.size() != 1) {
    Codes codes;
    ring_step(first_step, codes);
    check_.fail(format("ring steps from %u match the pins from %zu starts between steps %" PRId64 " and %" PRId64
                       ", ring step %u holds %s",
                       first_step, found.size(), from_step - 1, to_step + 2, first_step, hex_codes(codes).c_str()));
    return false;
  }
  origin_ = found.front();
  check_.expect(origin_ >= from_step && origin_ <= to_step + 1,
                format("ring step 0 holds the codes of step %" PRId64 ", the arm was sent in step %" PRId64
                       " and answered in step %" PRId64,
                       origin_, from_step, to_step));
  return true;
}

CaptureCheck::Match CaptureCheck::compare(uint32_t first_step, uint32_t count, long marks_allowed) {
  Match match;
  if (origin_ < 0) {
    check_.fail("ring compared before it was aligned with the pins");
    return match;
  }
  for (uint32_t r = first_step; r < first_step + count; r++) {
    Codes codes;
    if (!ring_step(r, codes)) {
      match.missing++;
      continue;
    }
    int64_t step = origin_ + r;
    if (is_lost_mark(codes) && long(match.marked.size()) < marks_allowed) {
      match.marked.push_back(r);
      continue;
    }
    const PinStep* seen = pins(step);
    if (!seen || seen->known == 0) {
      match.unchecked++;
      continue;
    }
    if (same(codes, *seen)) {
      match.compared++;
      continue;
    }
    match.mismatched++;
    check_.fail(format("ring step %u holds %s, step %" PRId64 " carried %s on the pins", r, hex_codes(codes).c_str(),
                       step, hex_codes(seen->code).c_str()));
  }
  return match;
}

}  // namespace tb
