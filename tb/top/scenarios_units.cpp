// Scenarios of the capture, encoder and reset units
#include <algorithm>
#include <cinttypes>
#include <map>
#include <vector>

#include "capture_check.hpp"
#include "encoder_check.hpp"
#include "scenarios.hpp"

namespace tb {

namespace units {
unsigned refreshes = 0;

struct Boundary {
  long ups = 0, offered = 0, taken = 0;
  int64_t time = -1;
  bool last_offered = false, last_taken = false;
};
std::map<std::string, Boundary> boundaries;

// solver reset request held over this span of time
int64_t reset_from = -1, reset_until = -1;
// bit 0 the solver domain, bit 1 the capture domain
int reset_domains = 1;

// spans of time in which the code FIFO is made to refuse a step
std::vector<std::pair<int64_t, int64_t>> refusals;

// SDRAM rows as the model's pins show them: the last ACTIVE, rows closed by
// PRECHARGE ALL (a capture reset) and CKE sampled low with a row open
int64_t last_active = -1;
long rows_closed_at_reset = 0, cke_low_with_row = 0;
}  // namespace units

namespace {

using namespace capture_reg;

constexpr int64_t kMicrosecond = 1000000;
const uint32_t kLive0 = lunette::reg::tile(0) + lunette::reg::live(0);

// ID and VERSION over the protocol, against the model
void identity(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("identity");
  Expect expect;
  expect.words = {0x4C4E5431, 0x00020001};
  expect.words_known = true;
  Reply reply = bench.host().read(lunette::reg::kId, 2, "ID and VERSION", expect);
  check.expect(reply.answered && reply.packet.status == kDone, "ID and VERSION were not read");
  bench.run_steps(steps(options, 20));
}

// capture helpers

struct Armed {
  int64_t from = -1, to = -1;
};

bool capture_ready(Bench& bench, CaptureCheck& capture, Case& data) {
  if (!read_case(bench, "buck", data)) return false;
  if (!bring_up(bench, data)) return false;
  capture.harvest();
  return capture.wait_initialized(400 * kMicrosecond);
}

bool arm(Bench& bench, CaptureCheck& capture, Armed& armed, const std::string& what) {
  capture.forget_ring();
  if (!capture.control(kArm, what)) return false;
  armed.from = bench.step_of(capture.control_sent());
  armed.to = bench.step_of(capture.control_answered());
  return true;
}

// whole packets of ring steps 0 to count - 1
bool read_steps(CaptureCheck& capture, uint32_t count, const std::string& what) {
  if (count == 0) return true;
  uint32_t last = (count - 1) / kPacketSteps;
  for (uint32_t first = 0; first <= last; first += 256)
    if (!capture.read(first, std::min(last, first + 255), what)) return false;
  return true;
}

bool wait_finished(CaptureCheck& capture, CaptureRegisters& registers, int64_t timeout_steps) {
  int64_t deadline = capture.bench().now() + timeout_steps * kStep;
  while (true) {
    registers = capture.registers("CAPTURE_STATUS until done");
    if (!registers.ok) return false;
    if (registers.status & kFinished) return true;
    if (capture.bench().now() >= deadline) return false;
    capture.run_steps(16);
  }
}

// A finished capture: status, end position, writing stopped and every
// step of the ring against the pins
bool settle(CaptureCheck& capture, Check& check, const Armed& armed, uint32_t post, CaptureRegisters& registers,
            const std::string& what) {
  if (!wait_finished(capture, registers, post + 400)) {
    check.fail(format("%s: capture not done, CAPTURE_STATUS %02X, WRITE_POSITION %u", what.c_str(), registers.status,
                      registers.write_position));
    return false;
  }
  uint32_t want_status = kTriggered | kFinished | kInitialized;
  check.expect(registers.status == want_status,
               format("%s: CAPTURE_STATUS %02X when done, expected %02X", what.c_str(), registers.status, want_status));
  check.expect(registers.post == post, format("%s: POST_TRIGGER reads %u, written %u", what.c_str(), registers.post, post));
  check.expect(registers.write_position == (registers.trigger_position + post + 1) % kRingSteps,
               format("%s: WRITE_POSITION %u, TRIGGER_POSITION %u and POST_TRIGGER %u", what.c_str(),
                      registers.write_position, registers.trigger_position, post));
  check.expect(registers.steps_written == registers.write_position && registers.samples_lost == 0,
               format("%s: STEPS_WRITTEN %u, WRITE_POSITION %u, SAMPLES_LOST %u", what.c_str(), registers.steps_written,
                      registers.write_position, registers.samples_lost));

  capture.run_steps(6);
  CaptureRegisters later = capture.registers("capture registers after done");
  check.expect(later.write_position == registers.write_position && later.steps_written == registers.steps_written,
               format("%s: writing went on after done, WRITE_POSITION %u then %u", what.c_str(),
                      registers.write_position, later.write_position));

  if (!read_steps(capture, registers.write_position, what + " readout")) return false;
  if (!capture.align(0, armed.from, armed.to)) return false;
  CaptureCheck::Match match = capture.compare(0, registers.write_position);
  check.expect(match.mismatched == 0 && match.missing == 0 && match.compared + match.unchecked == registers.write_position &&
                   match.compared > 0,
               format("%s: %ld of %u ring steps match the pins, %ld differ, %ld missing, %ld without a slot frame",
                      what.c_str(), match.compared, registers.write_position, match.mismatched, match.missing,
                      match.unchecked));
  return true;
}

std::string position_text(const CaptureCheck& capture, const CaptureRegisters& registers) {
  return format("TRIGGER_POSITION %u (step %" PRId64 "), WRITE_POSITION %u", registers.trigger_position,
                capture.origin() + registers.trigger_position, registers.write_position);
}

// free capture, readout while it runs, stop

void capture_ring(Bench& bench, const Options& options) {
  Check& check = bench.check("capture_ring");
  CaptureCheck capture(bench, check);
  Case data;
  if (!capture_ready(bench, capture, data)) return;

  CaptureRegisters idle = capture.registers("capture registers after power-up");
  check.expect(idle.status == kInitialized && idle.mode == 0 && idle.level == 0 && idle.post == kPostTriggerReset &&
                   idle.write_position == 0 && idle.trigger_position == 0 && idle.steps_written == 0 &&
                   idle.samples_lost == 0,
               format("after power-up: status %02X, mode %X, level %X, post %u, positions %u %u, written %u, lost %u",
                      idle.status, idle.mode, idle.level, idle.post, idle.write_position, idle.trigger_position,
                      idle.steps_written, idle.samples_lost));

  Armed armed;
  unsigned refreshes = units::refreshes;
  int64_t armed_at = bench.now();
  if (!arm(bench, capture, armed, "arm")) return;
  capture.run_steps(steps(options, 200));

  // registers and packets while capture runs
  CaptureRegisters running = capture.registers("capture registers while armed");
  int64_t elapsed = bench.step_of(running.read_at) - armed.to;
  check.expect(running.status == (kArmed | kInitialized),
               format("CAPTURE_STATUS %02X while armed", running.status));
  check.expect(running.steps_written >= running.write_position && running.steps_written <= running.write_position + 1 &&
                   running.samples_lost == 0,
               format("while armed: WRITE_POSITION %u, STEPS_WRITTEN %u, SAMPLES_LOST %u", running.write_position,
                      running.steps_written, running.samples_lost));
  check.expect(std::abs(int64_t(running.write_position) - elapsed) <= 3,
               format("WRITE_POSITION %u after %" PRId64 " steps armed", running.write_position, elapsed));
  uint32_t whole = running.write_position / kPacketSteps;
  if (whole < 2 || !capture.read(0, whole - 1, "readout while capture runs")) return;
  if (!capture.align(0, armed.from, armed.to)) return;
  CaptureCheck::Match during = capture.compare(0, whole * kPacketSteps);
  check.expect(during.mismatched == 0 && during.missing == 0 && during.compared > 0,
               format("read while armed: %ld ring steps match, %ld differ, %ld missing", during.compared,
                      during.mismatched, during.missing));

  // stop
  capture.run_steps(steps(options, 50));
  if (!capture.control(kStop, "stop")) return;
  int64_t stop_from = bench.step_of(capture.control_sent()), stop_to = bench.step_of(capture.control_answered());
  CaptureRegisters stopped = capture.registers("capture registers after stop");
  check.expect((stopped.status & (kArmed | kTriggered | kLost | kWrapped)) == 0 && (stopped.status & kInitialized),
               format("CAPTURE_STATUS %02X after stop", stopped.status));
  check.expect(stopped.steps_written == stopped.write_position && stopped.samples_lost == 0,
               format("after stop: WRITE_POSITION %u, STEPS_WRITTEN %u, SAMPLES_LOST %u", stopped.write_position,
                      stopped.steps_written, stopped.samples_lost));
  int64_t last_step = capture.origin() + stopped.write_position - 1;
  check.expect(last_step >= stop_from - 1 && last_step <= stop_to + 1,
               format("the last step written is step %" PRId64 ", the stop was sent in step %" PRId64
                      " and answered in step %" PRId64,
                      last_step, stop_from, stop_to));
  capture.run_steps(6);
  CaptureRegisters later = capture.registers("capture registers after stop, later");
  check.expect(later.write_position == stopped.write_position,
               format("WRITE_POSITION %u then %u after stop", stopped.write_position, later.write_position));

  capture.forget_ring();
  if (!read_steps(capture, stopped.write_position, "readout after stop")) return;
  CaptureCheck::Match match = capture.compare(0, stopped.write_position);
  check.expect(match.mismatched == 0 && match.missing == 0 && match.compared + match.unchecked == stopped.write_position,
               format("after stop: %ld of %u ring steps match, %ld differ, %ld missing, %ld without a slot frame",
                      match.compared, stopped.write_position, match.mismatched, match.missing, match.unchecked));
  unsigned refreshed = units::refreshes - refreshes;
  int64_t span = bench.now() - armed_at;
  check.expect(refreshed >= unsigned(span / (8 * kMicrosecond)),
               format("%u SDRAM refreshes in %.0f us of capture and readout", refreshed, span / 1e6));
  expect_clear(bench, armed_at, "the capture");
  check.summary(format("%u steps written from step %" PRId64 ", %ld match the pins, %ld packets read, %u refreshes",
                       stopped.write_position, capture.origin(), match.compared, capture.packets_received(), refreshed));
}

// triggers

// first ring step from 1 on where the level trigger condition holds
int64_t first_crossing(const CaptureCheck& capture, uint32_t count, int channel, uint16_t level, bool falling) {
  Codes previous, codes;
  for (uint32_t r = 1; r < count; r++) {
    if (!capture.ring_step(r - 1, previous) || !capture.ring_step(r, codes)) return -1;
    uint16_t before = previous[size_t(channel)], after = codes[size_t(channel)];
    bool hit = falling ? before >= level && after < level : before < level && after >= level;
    if (hit) return r;
  }
  return -1;
}

void capture_triggers(Bench& bench, const Options& options) {
  Check& flow = bench.check("capture_flow");
  CaptureCheck capture(bench, flow);
  Case data;
  if (!capture_ready(bench, capture, data)) return;
  flow.expect(true, "");
  int64_t from = bench.now();

  // host trigger
  {
    Check& check = bench.check("capture_host_trigger");
    const uint32_t post = 40;
    Armed armed;
    if (!capture.write({{kTriggerMode, 0}, {kPostTrigger, post}}, "host trigger setup")) return;
    if (!arm(bench, capture, armed, "arm for the host trigger")) return;
    capture.run_steps(steps(options, 60));
    if (!capture.control(kTriggerNow, "host trigger")) return;
    int64_t sent = bench.step_of(capture.control_sent()), answered = bench.step_of(capture.control_answered());
    CaptureRegisters registers;
    if (settle(capture, check, armed, post, registers, "host trigger")) {
      int64_t trigger = capture.origin() + registers.trigger_position;
      check.expect(trigger >= sent && trigger <= answered + 1,
                   format("trigger step %" PRId64 ", the trigger was sent in step %" PRId64 " and answered in step %" PRId64,
                          trigger, sent, answered));
      check.summary(position_text(capture, registers) + format(", trigger sent in step %" PRId64, sent));
    }
  }

  // trip trigger, from an infinite live value
  {
    Check& check = bench.check("capture_trip_trigger");
    const uint32_t post = 20;
    Armed armed;
    if (!capture.write({{kTriggerMode, kTripEnable}, {kPostTrigger, post}}, "trip trigger setup")) return;
    if (!arm(bench, capture, armed, "arm for the trip trigger")) return;
    capture.run_steps(steps(options, 40));
    uint32_t original = image_value(data, kLive0, 0);
    int64_t sent = bench.now();
    if (bench.send_timed({{kLive0, 0x7F800000}, {kControl, 1u << lunette::kCommit}}, 30, bench.step_of(sent) + 2,
                         "infinite live value") < 0)
      return;
    capture.run_steps(3);
    int64_t trip = bench.trip_fall_after(sent);
    check.expect(trip != kNever, "the infinite live value did not trip");
    CaptureRegisters registers;
    if (trip != kNever && settle(capture, check, armed, post, registers, "trip trigger")) {
      int64_t trigger = capture.origin() + registers.trigger_position;
      int64_t want = capture.bank_step_after(trip);
      check.expect(trigger == want, format("trigger step %" PRId64 ", the trip asserted %.1f ns into step %" PRId64
                                           " so the first bank with it is in step %" PRId64,
                                           trigger, (trip - bench.step_start(bench.step_of(trip))) / 1000.0,
                                           bench.step_of(trip), want));
      check.summary(position_text(capture, registers) +
                    format(", trip %.1f ns into step %" PRId64, (trip - bench.step_start(bench.step_of(trip))) / 1000.0,
                           bench.step_of(trip)));
    }
    if (!bench.send({{kLive0, original}, {kControl, 1u << lunette::kCommit}}, "live value restored")) return;
    capture.run_steps(2);
    if (!bench.clear_trip()) return;
    capture.run_steps(4);
  }

  // Level triggers on a channel whose gain is set to 0, so that its code is
  // its offset. An offset step crosses the level upward, and the offset
  // restored crosses it downward.
  const int channel = 7;
  const uint32_t gain_address = lunette::reg::kOutput + lunette::reg::dac_gain(channel);
  const uint32_t offset_address = lunette::reg::kOutput + lunette::reg::dac_offset(channel);
  uint32_t gain = 0, offset = 0;
  if (!bench.host().read_word(gain_address, gain, "DAC gain") ||
      !bench.host().read_word(offset_address, offset, "DAC offset"))
    return;
  uint32_t low = offset <= 0xD000 ? offset : offset - 0x2000, high = low + 0x2000;
  const uint16_t level = uint16_t(low + 0x1000);
  if (bench.send_timed({{gain_address, 0}, {offset_address, low}}, 40, bench.step_of(bench.now()) + 2,
                       "level channel gain 0") < 0)
    return;
  capture.run_steps(4);
  for (bool falling : {false, true}) {
    Check& check = bench.check(falling ? "capture_level_falling" : "capture_level_rising");
    const uint32_t post = 30;
    uint32_t mode = kLevelEnable | level_channel(channel) | (falling ? kFalling : 0);
    Armed armed;
    if (!capture.write({{kTriggerMode, mode}, {kTriggerLevel, level}, {kPostTrigger, post}}, "level trigger setup"))
      return;
    if (!arm(bench, capture, armed, "arm for the level trigger")) return;
    capture.run_steps(steps(options, 30));
    uint32_t moved = falling ? low : high;
    int64_t sent = bench.now();
    if (bench.send_timed({{offset_address, moved}}, 40, bench.step_of(sent) + 2, "DAC offset step") < 0) return;
    int64_t landed = -1;
    for (const Landing& landing : bench.landings())
      if (landing.time >= sent && landing.addr == offset_address && landing.data == moved) landed = landing.step;
    CaptureRegisters registers;
    if (settle(capture, check, armed, post, registers, falling ? "falling level" : "rising level")) {
      int64_t want = first_crossing(capture, registers.write_position, channel, level, falling);
      check.expect(int64_t(registers.trigger_position) == want,
                   format("TRIGGER_POSITION %u, the ring first crosses %04X on channel %d at step %" PRId64,
                          registers.trigger_position, level, channel, want));
      int64_t trigger = capture.origin() + registers.trigger_position;
      const PinStep* before = capture.pins(trigger - 1);
      const PinStep* at = capture.pins(trigger);
      bool crossed = before && at && (before->known >> channel & 1) && (at->known >> channel & 1) &&
                     (falling ? before->code[size_t(channel)] >= level && at->code[size_t(channel)] < level
                              : before->code[size_t(channel)] < level && at->code[size_t(channel)] >= level);
      check.expect(crossed, format("the pins of channel %d do not cross %04X between steps %" PRId64 " and %" PRId64,
                                   channel, level, trigger - 1, trigger));
      check.expect(trigger == landed + 1,
                   format("trigger step %" PRId64 ", the offset write landed in step %" PRId64, trigger, landed));
      check.summary(position_text(capture, registers) +
                    format(", channel %d level %04X, offset written in step %" PRId64, channel, level, landed));
    }
  }
  if (bench.send_timed({{gain_address, gain}, {offset_address, offset}}, 40, bench.step_of(bench.now()) + 2,
                       "level channel restored") < 0)
    return;
  capture.run_steps(4);
  expect_clear(bench, bench.now() - 20 * kStep, "the end of the level triggers");
  flow.summary(format("%ld packets read over %.3f ms", capture.packets_received(), (bench.now() - from) / 1e9));
}

// 20 ms of capture with readout at 31,250 packets a second

void capture_long(Bench& bench, const Options&) {
  Check& check = bench.check("capture_rate");
  CaptureCheck capture(bench, check);
  Case data;
  if (!capture_ready(bench, capture, data)) return;
  Armed armed;
  unsigned refreshes = units::refreshes;
  if (!arm(bench, capture, armed, "arm")) return;
  int64_t armed_at = bench.now();
  CaptureRegisters first = capture.registers("capture registers at the start");
  int64_t busiest = 0;

  // 32 packets every 1.024 ms, each range written whole before it is asked for
  const int64_t period = 1024 * kMicrosecond;
  const uint32_t chunk = 32;
  const int chunks = 20;
  int64_t start = armed_at + period + 100 * kMicrosecond;
  int64_t read_from = -1;
  long compared = 0, mismatched = 0, missing = 0, unchecked = 0;
  for (int k = 0; k < chunks; k++) {
    capture.advance_to(start + k * period);
    if (read_from < 0) read_from = bench.now();
    uint32_t packet = uint32_t(k) * chunk;
    int64_t asked = bench.now();
    if (!capture.read(packet, packet + chunk - 1, format("readout %d", k))) break;
    busiest = std::max(busiest, capture.last_packet() - asked);
    if (k == 0 && !capture.align(0, armed.from, armed.to)) break;
    CaptureCheck::Match match = capture.compare(packet * kPacketSteps, chunk * kPacketSteps);
    compared += match.compared;
    mismatched += match.mismatched;
    missing += match.missing;
    unchecked += match.unchecked;
  }
  // the rate over whole periods, each of which must have had its packets
  int64_t read_to = start + chunks * period;
  check.expect(capture.last_packet() <= read_to, format("the last packet came %.1f us after the last period",
                                                        (capture.last_packet() - read_to) / 1e6));
  capture.advance_to(read_to);
  CaptureRegisters last = capture.registers("capture registers at the end");
  double capture_seconds = double(last.read_at - first.read_at) / 1e12;
  double capture_rate = double(last.steps_written - first.steps_written) * 32.0 / capture_seconds / 1e6;
  double read_seconds = double(read_to - read_from) / 1e12;
  double packets_per_second = double(capture.packets_received()) / read_seconds;
  std::printf("# capture_long: capture %.3f MB/s over %.3f ms, readout %.1f packets/s (%.3f MB/s) over %.3f ms, "
              "32 packets in %.1f us at most\n",
              capture_rate, capture_seconds * 1e3, packets_per_second, packets_per_second * 1024 / 1e6,
              read_seconds * 1e3, busiest / 1e6);
  check.expect(capture.packets_received() == long(chunks) * chunk,
               format("%ld of %ld packets received", capture.packets_received(), long(chunks) * chunk));
  check.expect(mismatched == 0 && missing == 0 && compared + unchecked == long(chunks) * chunk * kPacketSteps,
               format("%ld ring steps match the pins, %ld differ, %ld missing, %ld without a slot frame", compared,
                      mismatched, missing, unchecked));
  check.expect(last.samples_lost == 0 && last.status == (kArmed | kInitialized),
               format("CAPTURE_STATUS %02X, SAMPLES_LOST %u at the end", last.status, last.samples_lost));
  check.expect(capture_rate > 31.9 && capture_rate < 32.1, format("capture at %.3f MB/s", capture_rate));
  check.expect(read_seconds * 1e3 >= 20.0 && packets_per_second >= 31250 - 1,
               format("readout at %.1f packets a second over %.3f ms", packets_per_second, read_seconds * 1e3));
  expect_clear(bench, armed_at, "the long capture");
  check.summary(format("capture %.3f MB/s, readout %.0f packets/s (%.3f MB/s), %ld steps compared, %u refreshes",
                       capture_rate, packets_per_second, packets_per_second * 1024 / 1e6, compared,
                       units::refreshes - refreshes));
}

// The whole ring of one second, written past its wrap. A register read every
// 5 ms keeps the host watchdog fed. Packets 0 to 19 then hold the steps after
// the wrap, which are matched with the pins, and the last packet the steps
// just before it.
void capture_wrap(Bench& bench, const Options&) {
  Check& check = bench.check("capture_wrap");
  CaptureCheck capture(bench, check);
  Case data;
  if (!capture_ready(bench, capture, data)) return;
  Armed armed;
  if (!arm(bench, capture, armed, "arm")) return;
  int64_t armed_at = bench.now();
  capture.advance_to(armed_at + 1200 * kMicrosecond);
  if (!capture.read(0, 0, "first packet")) return;
  if (!capture.align(0, armed.from, armed.to)) return;

  const uint32_t after = 20 * kPacketSteps;
  CaptureRegisters regs;
  do {
    capture.advance_to(bench.now() + 5 * kMillisecond);
    regs = capture.registers("capture registers during the second");
  } while (regs.ok && regs.steps_written < kRingSteps + after + kPacketSteps);
  if (!regs.ok) return;
  check.expect(regs.status == (kArmed | kWrapped | kInitialized) && regs.samples_lost == 0,
               format("CAPTURE_STATUS %02X, SAMPLES_LOST %u after the wrap", regs.status, regs.samples_lost));
  // Capture still runs, and the read takes WRITE_POSITION a few accesses
  // before STEPS_WRITTEN, so one step may be written between the two.
  uint32_t behind = (regs.steps_written - regs.write_position) % kRingSteps;
  check.expect(behind <= 1, format("WRITE_POSITION %u after %u steps", regs.write_position, regs.steps_written));

  capture.forget_ring();
  if (!capture.read(0, after / kPacketSteps - 1, "packets after the wrap")) return;
  if (!capture.read(kRingSteps / kPacketSteps - 1, kRingSteps / kPacketSteps - 1, "last packet before the wrap"))
    return;
  long compared = 0, mismatched = 0, unchecked = 0, missing = 0;
  auto match = [&](uint32_t ring_step, int64_t pin_step) {
    Codes codes;
    if (!capture.ring_step(ring_step, codes)) {
      missing++;
      return;
    }
    const PinStep* seen = capture.pins(pin_step);
    if (!seen || seen->known == 0) {
      unchecked++;
      return;
    }
    bool same = true;
    for (int n = 0; n < 16; n++)
      if ((seen->known >> n & 1) && codes[size_t(n)] != seen->code[size_t(n)]) same = false;
    (same ? compared : mismatched)++;
  };
  for (uint32_t s = 0; s < after; s++) match(s, capture.origin() + kRingSteps + s);
  for (uint32_t s = kRingSteps - kPacketSteps; s < kRingSteps; s++) match(s, capture.origin() + s);
  check.expect(mismatched == 0 && missing == 0,
               format("%ld ring steps around the wrap match the pins, %ld differ, %ld missing, %ld without a slot frame",
                      compared, mismatched, missing, unchecked));
  expect_clear(bench, armed_at, "the one-second capture");
  check.summary(format("%u steps written, %ld steps around the wrap compared", regs.steps_written, compared));
}

// capture reset in the middle of a capture and a readout stream

void capture_reset(Bench& bench, const Options& options) {
  Check& check = bench.check("capture_reset");
  CaptureCheck capture(bench, check);
  Case data;
  if (!capture_ready(bench, capture, data)) return;
  Host& host = bench.host();

  Armed armed;
  if (!capture.write({{kTriggerMode, kTripEnable}, {kPostTrigger, 1234}}, "capture setup")) return;
  if (!arm(bench, capture, armed, "arm")) return;
  capture.run_steps(steps(options, 60));

  // a long stream, and the reset between two of its packets
  uint32_t epoch = host.epoch();
  Expect stream;
  stream.count = 200;
  Reply reply = host.call(readout_request(epoch, host.number(), 0, 199), stream, "readout of 200 packets");
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError))
    host.set_number(host.number() + 1);
  if (!reply.answered || reply.packet.status != kDone) {
    check.fail("the readout of 200 packets was not started");
    return;
  }
  capture.advance_to(bench.now() + 40 * kMicrosecond);
  Stretch stretch(bench);
  int64_t sent = bench.now();
  if (!bench.host().write({{kControl, 1u << lunette::kResetCapture}}, "capture reset")) {
    check.fail("the capture reset write was not answered with status 0");
    return;
  }
  int64_t reset_at = bench.now();

  // Straight after the reset the SDRAM is not initialized, readout is refused
  // and the registers hold their reset values.
  CaptureRegisters after = capture.registers("capture registers after the reset");
  check.expect(after.status == 0 && after.mode == 0 && after.post == kPostTriggerReset && after.write_position == 0 &&
                   after.steps_written == 0,
               format("after the capture reset: status %02X, mode %X, post %u, WRITE_POSITION %u, STEPS_WRITTEN %u",
                      after.status, after.mode, after.post, after.write_position, after.steps_written));
  Reply refused = capture.read_refused(0, 0, "readout before the SDRAM is initialized again");
  check.expect(refused.answered && refused.packet.status == kBusError && refused.packet.count == 0,
               "a readout while the SDRAM is not initialized was not refused with status 3 and count 0");
  capture.advance_to(bench.now() + 20 * kMicrosecond);
  int64_t last = std::max(host.last_packet_time(), capture.last_packet());
  long streamed = 0;
  for (const Bytes& bytes : bench.datagrams()) streamed += bytes.size() > 3 && bytes[3] == kReadoutPacket ? 1 : 0;
  bench.datagrams().clear();
  check.expect(streamed == 0 && last <= reset_at + 10 * kMicrosecond,
               format("%ld packets of the stream after the reset, the last received %.1f us after the reset was "
                      "answered",
                      streamed, (last - reset_at) / 1e6));

  uint32_t epoch_after = 0;
  host.read_word(net_reg::kEpoch, epoch_after, "EPOCH after the capture reset");
  check.expect(epoch_after == epoch && host.epoch() == epoch,
               format("epoch %u before the capture reset, EPOCH reads %u after it", epoch, epoch_after));

  // power-up again, then capture works
  if (!capture.wait_initialized(400 * kMicrosecond)) return;
  int64_t initialized = bench.now();
  if (!arm(bench, capture, armed, "arm after the reset")) return;
  capture.run_steps(steps(options, 40));
  if (!capture.control(kStop, "stop after the reset")) return;
  CaptureRegisters stopped = capture.registers("capture registers after the stop");
  check.expect(stopped.samples_lost == 0 && stopped.steps_written == stopped.write_position,
               format("after the reset: WRITE_POSITION %u, STEPS_WRITTEN %u, SAMPLES_LOST %u", stopped.write_position,
                      stopped.steps_written, stopped.samples_lost));
  if (!read_steps(capture, stopped.write_position, "readout after the reset")) return;
  if (!capture.align(0, armed.from, armed.to)) return;
  CaptureCheck::Match match = capture.compare(0, stopped.write_position);
  check.expect(match.mismatched == 0 && match.missing == 0 && match.compared > 0,
               format("after the reset: %ld ring steps match the pins, %ld differ, %ld missing", match.compared,
                      match.mismatched, match.missing));
  long closed_at_host_reset = units::rows_closed_at_reset;

  // A second capture reset, asserted within 40 ns of an ACTIVE, finds the row
  // open. The row must be closed before CKE falls, and the SDRAM model checks
  // tRAS max through the power-up that follows.
  if (!arm(bench, capture, armed, "arm before the reset with a row open")) return;
  units::last_active = -1;
  int64_t give_up = bench.now() + 20 * kMicrosecond;
  while (bench.now() < give_up && (units::last_active < 0 || bench.now() - units::last_active > 20000))
    capture.advance_to(bench.now() + 10000);
  if (units::last_active < 0 || bench.now() >= give_up) {
    check.fail("no ACTIVE on the SDRAM pins within 20 us of capture");
    return;
  }
  int64_t active_at = units::last_active;
  int64_t forced_at = bench.now();
  units::reset_domains = 2;
  units::reset_from = forced_at;
  units::reset_until = bench.now() + 16 * kSysPeriod;
  capture.advance_to(bench.now() + 2 * kMicrosecond);
  units::reset_from = units::reset_until = -1;
  units::reset_domains = 1;
  check.expect(units::rows_closed_at_reset == closed_at_host_reset + 1 && units::cke_low_with_row == 0,
               format("capture reset %.0f ns after an ACTIVE: %ld rows closed by PRECHARGE ALL, CKE low %ld times with "
                      "a row open",
                      (forced_at - active_at) / 1e3, units::rows_closed_at_reset - closed_at_host_reset,
                      units::cke_low_with_row));
  if (!capture.wait_initialized(400 * kMicrosecond)) return;

  // nothing else moved
  expect_clear(bench, sent, "the capture reset");
  check.expect(!bench.trip_pin() && bench.fault_register() == 0,
               format("trip %d, FAULT %03X after a capture reset", bench.trip_pin(), bench.fault_register()));
  check.expect(stretch.new_failed() == 0 && stretch.new_passed() > 0,
               format("%ld frame mismatches from the capture reset on", stretch.new_failed()));
  check.summary(format("stream cut after %ld packets, SDRAM initialized again %.1f us after the reset, %u steps "
                       "captured after it, %s row open at the host's reset, %ld closed at the forced reset",
                       capture.packets_received() + long(host.packets().size()), (initialized - reset_at) / 1e6,
                       stopped.write_position, closed_at_host_reset ? "a" : "no",
                       units::rows_closed_at_reset - closed_at_host_reset));
}

// capture reset between the bulk writes of an image load

void capture_reset_load(Bench& bench, const Options& options) {
  Check& check = bench.check("capture_reset_in_load");
  CaptureCheck capture(bench, check);
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bench.power_up()) return;
  bench.start_gates(data.file.pwm);
  if (!capture.wait_initialized(400 * kMicrosecond)) return;

  std::vector<Write> writes;
  for (const lunette::ImageLine& line : data.image)
    if (!line.commit) writes.push_back({line.addr, line.data});
  std::vector<Write> first(writes.begin(), writes.begin() + long(writes.size() / 2));
  if (!bench.send(first, "first half of the image")) return;
  uint32_t epoch = bench.host().epoch();
  if (!bench.host().write({{kControl, 1u << lunette::kResetCapture}}, "capture reset in the load")) {
    check.fail("the capture reset write was not answered with status 0");
    return;
  }
  uint32_t status = 0xFFFFFFFF;
  bench.host().read_word(kStatus, status, "CAPTURE_STATUS after the reset");
  check.expect(status == 0, format("CAPTURE_STATUS %02X straight after the capture reset", status));

  // the whole image again, as a host does after any interruption, and a run
  if (!bench.load_image(data.image)) return;
  if (!bench.clear_trip()) return;
  check.expect(bench.run_window() >= 0, "the model never saw a tile start");
  check.expect(bench.host().epoch() == epoch, "the session changed across a capture reset");
  Stretch stretch(bench);
  int64_t from = bench.now();
  capture.run_steps(steps(options, 60));
  expect_clear(bench, from, "the run after the load");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches after the load", stretch.new_failed()));

  // power-up again and a capture
  if (!capture.wait_initialized(400 * kMicrosecond)) return;
  Armed armed;
  if (!arm(bench, capture, armed, "arm after the reset")) return;
  capture.run_steps(steps(options, 40));
  if (!capture.control(kStop, "stop")) return;
  CaptureRegisters stopped = capture.registers("capture registers after the stop");
  if (!read_steps(capture, stopped.write_position, "readout after the reset")) return;
  if (!capture.align(0, armed.from, armed.to)) return;
  CaptureCheck::Match match = capture.compare(0, stopped.write_position);
  check.expect(match.mismatched == 0 && match.missing == 0 && match.compared > 0 && stopped.samples_lost == 0,
               format("%ld ring steps match the pins, %ld differ, %ld missing, SAMPLES_LOST %u", match.compared,
                      match.mismatched, match.missing, stopped.samples_lost));
  check.summary(format("reset after %zu of %zu words, %ld channel frames after the load, %u steps captured after it",
                       first.size(), writes.size(), stretch.new_passed(), stopped.write_position));
}

// Steps lost on purpose: one alone, then two in a row. The code FIFO is
// made to refuse them around their code bank, and each must leave the
// lost-step mark at its own ring position with every other step in place.

void capture_lost(Bench& bench, const Options& options) {
  Check& check = bench.check("capture_lost");
  CaptureCheck capture(bench, check);
  Case data;
  if (!capture_ready(bench, capture, data)) return;
  Armed armed;
  if (!arm(bench, capture, armed, "arm")) return;
  capture.run_steps(40);

  int64_t next = bench.step_of(bench.now()) + 5;
  std::vector<int64_t> lost = {next, next + 12, next + 13};
  for (int64_t step : lost)
    units::refusals.push_back({capture.bank_edge(step) - 40000, capture.bank_edge(step) + 60000});
  capture.run_steps(steps(options, 40));
  units::refusals.clear();
  if (!capture.control(kStop, "stop")) return;

  CaptureRegisters stopped = capture.registers("capture registers after the stop");
  check.expect(stopped.status == (kLost | kInitialized) && stopped.samples_lost == lost.size() &&
                   stopped.steps_written == stopped.write_position,
               format("CAPTURE_STATUS %02X, SAMPLES_LOST %u, STEPS_WRITTEN %u, WRITE_POSITION %u after %zu lost steps",
                      stopped.status, stopped.samples_lost, stopped.steps_written, stopped.write_position,
                      lost.size()));
  if (!read_steps(capture, stopped.write_position, "readout")) return;
  if (!capture.align(0, armed.from, armed.to)) return;
  CaptureCheck::Match match = capture.compare(0, stopped.write_position, long(lost.size()));
  std::vector<uint32_t> expected;
  for (int64_t step : lost) expected.push_back(uint32_t(step - capture.origin()));
  std::string marked;
  for (uint32_t r : match.marked) marked += format(" %u", r);
  check.expect(match.marked == expected,
               format("lost steps %" PRId64 ", %" PRId64 " and %" PRId64 " belong at ring steps %u, %u and %u, marks at%s",
                      lost[0], lost[1], lost[2], expected[0], expected[1], expected[2],
                      marked.empty() ? " none" : marked.c_str()));
  check.expect(match.mismatched == 0 && match.missing == 0 &&
                   match.compared + match.unchecked + long(match.marked.size()) == long(stopped.write_position),
               format("%ld of %u ring steps match the pins, %ld differ, %ld missing, %ld without a slot frame",
                      match.compared, stopped.write_position, match.mismatched, match.missing, match.unchecked));
  check.summary(format("%zu marks at ring steps%s, %ld of %u ring steps match the pins", match.marked.size(),
                       marked.c_str(), match.compared, stopped.write_position));
}

// solver and network resets while capture runs: capture goes on

void capture_other_resets(Bench& bench, const Options& options) {
  Check& check = bench.check("capture_across_resets");
  CaptureCheck capture(bench, check);
  Case data;
  if (!capture_ready(bench, capture, data)) return;
  Host& host = bench.host();

  Armed armed;
  if (!arm(bench, capture, armed, "arm")) return;
  capture.run_steps(steps(options, 40));

  // solver reset: trip, capture goes on with safe codes
  int64_t solver_sent = bench.now();
  if (!bench.send({{kControl, 1u << lunette::kResetSolver}}, "solver reset")) return;
  int64_t solver_reset = bench.reset_rise_after(solver_sent);
  capture.run_steps(10);
  CaptureRegisters solver = capture.registers("capture registers after the solver reset");
  check.expect(solver.status == (kArmed | kInitialized) && solver.samples_lost <= 1,
               format("after the solver reset: CAPTURE_STATUS %02X, SAMPLES_LOST %u", solver.status,
                      solver.samples_lost));
  if (!bench.load_image(data.image)) return;
  if (!bench.clear_trip()) return;
  capture.run_steps(10);

  // network reset in the middle of a readout stream
  uint32_t old_epoch = host.epoch();
  Expect stream;
  stream.count = 100;
  Reply reply = host.call(readout_request(old_epoch, host.number(), 0, 99), stream, "readout of 100 packets");
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError))
    host.set_number(host.number() + 1);
  capture.advance_to(bench.now() + 30 * kMicrosecond);
  Packet reset = write_request(old_epoch, host.number(), {{kControl, 1u << lunette::kResetNetwork}});
  Expect silent;
  silent.judged_by_caller = true;
  silent.tries = 1;
  int64_t network_sent = bench.now();
  host.call(reset, silent, "network reset in the readout");
  bench.datagrams().clear();
  check.expect(bench.network_reset_after(network_sent) != kNever, "the network domain never went through a reset");
  host.forget();
  if (!host.open("open after the network reset")) return;
  check.expect(host.epoch() != old_epoch, format("epoch %u kept across the network reset", old_epoch));
  check.expect((bench.fault_register() & (1u << lunette::kPhyClockLost)) == 0 && !bench.trip_pin(),
               format("FAULT %03X and trip %d after the network reset", bench.fault_register(), bench.trip_pin()));
  capture.run_steps(10);

  if (!capture.control(kStop, "stop")) return;
  CaptureRegisters stopped = capture.registers("capture registers after the stop");
  int64_t last_step = bench.step_of(capture.control_answered());
  check.expect(stopped.status == kInitialized && stopped.steps_written == stopped.write_position,
               format("CAPTURE_STATUS %02X, WRITE_POSITION %u, STEPS_WRITTEN %u after both resets", stopped.status,
                      stopped.write_position, stopped.steps_written));
  if (!read_steps(capture, stopped.write_position, "readout after both resets")) return;
  if (!capture.align(0, armed.from, armed.to)) return;

  // A step in flight at the solver reset may hold stale codes, and a step
  // lost there leaves the lost-step mark in its place.
  int64_t reset_ring = solver_reset == kNever ? -1 : bench.step_of(solver_reset) - capture.origin();
  CaptureCheck::Match before = capture.compare(0, uint32_t(std::max<int64_t>(reset_ring - 1, 0)));
  uint32_t resume = uint32_t(std::max<int64_t>(reset_ring + 2, 0));
  CaptureCheck::Match rest;
  if (resume < stopped.write_position)
    rest = capture.compare(resume, stopped.write_position - resume, long(stopped.samples_lost));
  long marks = 0;
  for (uint32_t r = 0; r < stopped.write_position; r++) {
    Codes codes;
    if (capture.ring_step(r, codes) && is_lost_mark(codes)) marks++;
  }
  check.expect(before.mismatched == 0 && before.missing == 0 && rest.mismatched == 0 && rest.missing == 0 &&
                   marks == long(stopped.samples_lost) && stopped.samples_lost <= 1,
               format("%ld ring steps before the solver reset and %ld after it match the pins, %ld differ, %ld missing, "
                      "%ld marked of SAMPLES_LOST %u",
                      before.compared, rest.compared, before.mismatched + rest.mismatched, before.missing + rest.missing,
                      marks, stopped.samples_lost));
  int64_t written_to = capture.origin() + stopped.write_position - 1;
  check.expect(written_to >= last_step - 1 && written_to <= last_step + 1,
               format("capture wrote up to step %" PRId64 ", stopped in step %" PRId64, written_to, last_step));
  check.summary(format("%u steps across a solver reset in ring step %" PRId64 " and a network reset, %ld match the pins,"
                       " %u lost",
                       stopped.write_position, reset_ring, before.compared + rest.compared, stopped.samples_lost));
}

// encoder lines against the model at every clk_sol cycle

void encoder_lines(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("encoder");
  EncoderCheck encoder(bench, check);
  const uint32_t step_address = lunette::reg::kOutput + lunette::reg::kEncoderStep;
  const uint32_t lines_address = lunette::reg::kOutput + lunette::reg::kEncoderLines;
  bench.run_steps(3);
  encoder.start(bench.step_of(bench.now()) + 1);

  auto speed = [&](uint32_t value, const std::string& what) {
    return bench.send_timed({{step_address, value}, {kControl, 1u << lunette::kCommit}}, 40,
                            bench.step_of(bench.now()) + 2, what) >= 0;
  };
  auto lines = [&](uint32_t value, const std::string& what) {
    return bench.send_timed({{lines_address, value}}, 40, bench.step_of(bench.now()) + 2, what);
  };

  if (lines(1024, "1,024 lines") < 0) return;
  bench.run_steps(6);
  if (!speed(214748, "3,000 rpm")) return;
  bench.run_steps(steps(options, 60));
  long low_edges = encoder.edges();
  if (!speed(8u << 20, "8 counts a step")) return;
  bench.run_steps(steps(options, 30));
  if (!speed(12u << 20, "12 counts a step")) return;
  bench.run_steps(steps(options, 20));
  if (!speed(0, "stopped, backlog caught up")) return;
  bench.run_steps(steps(options, 25));

  // restart through 0 lines to 1 line
  // All lines are low at 0 lines and never all low at 1 line, so the step in
  // which the restart shows can be seen at the pins at any angle.
  if (lines(0, "0 lines") < 0) return;
  bench.run_steps(4);
  if (lines(1, "1 line") < 0) return;
  bench.run_steps(4);
  int64_t landed = -1;
  for (const Landing& landing : bench.landings())
    if (landing.write && landing.addr == lines_address && landing.data == 1) landed = landing.step;
  const StepLines* before = landed < 0 ? nullptr : encoder.history(landed + 1);
  const StepLines* after = landed < 0 ? nullptr : encoder.history(landed + 2);
  bool low_before = before && std::all_of(before->begin(), before->end(), [](uint8_t zba) { return zba == 0; });
  bool high_after = after && std::none_of(after->begin(), after->end(), [](uint8_t zba) { return zba == 0; });
  check.expect(low_before && high_after,
               format("ENCODER_LINES = 1 landed in step %" PRId64 ", lines %s low in the next step and %s low in the "
                      "one after",
                      landed, low_before ? "all" : "not all", high_after ? "never" : "at times"));

  // 16 lines, 64 counts a turn, so the index passes every few steps
  if (lines(16, "16 lines") < 0) return;
  bench.run_steps(6);
  if (!speed(uint32_t(-(3 << 26)), "3 counts a step backward")) return;
  bench.run_steps(steps(options, 50));
  if (!speed(uint32_t(5 << 26), "5 counts a step forward")) return;
  bench.run_steps(steps(options, 30));
  if (!speed(0, "stopped")) return;
  bench.run_steps(4);
  encoder.stop();

  Expect registers;
  registers.words = {0, 16};
  registers.words_known = true;
  Reply reply = bench.host().read(step_address, 2, "ENCODER_STEP and ENCODER_LINES", registers);
  check.expect(reply.answered && reply.packet.status == kDone, "ENCODER_STEP and ENCODER_LINES were not read back");
  check.expect(encoder.most_moves() == lunette::kEncoderMovesMax,
               format("at most %d moves in a step, expected 8", encoder.most_moves()));
  check.expect(low_edges > 0 && encoder.index_pulses() >= 4,
               format("%ld edges at 3,000 rpm, %ld index pulses", low_edges, encoder.index_pulses()));
  check.expect(encoder.shortest_gap() >= 9, format("A or B edges %d clk_sol cycles apart", encoder.shortest_gap()));
  check.expect(encoder.steps() >= 200, format("%ld steps compared", encoder.steps()));
  expect_clear(bench, bench.now() - 200 * kStep, "the encoder run");
  check.summary(format("%ld steps (%ld clk_sol cycles) compared, %ld differ, %ld A or B edges, %ld index pulses, up to "
                       "%d moves a step, edges at least %d cycles apart",
                       encoder.steps(), encoder.cycles(), encoder.mismatches(), encoder.edges(), encoder.index_pulses(),
                       encoder.most_moves(), encoder.shortest_gap()));
}

// First cycle after each domain reset

// crossings and FIFOs whose path contains a part, summed
units::Boundary boundary(const std::string& part) {
  units::Boundary sum;
  for (const auto& [name, seen] : units::boundaries)
    if (name.find(part) != std::string::npos) {
      sum.ups += seen.ups;
      sum.offered += seen.offered;
      sum.taken += seen.taken;
      if (seen.time > sum.time) {
        sum.time = seen.time;
        sum.last_offered = seen.last_offered;
        sum.last_taken = seen.last_taken;
      }
    }
  return sum;
}

std::string boundary_names(const std::string& part) {
  std::string names;
  for (const auto& [name, seen] : units::boundaries)
    if (name.find(part) != std::string::npos) names += (names.empty() ? "" : ", ") + name;
  return names.empty() ? "none" : names;
}

void reset_boundaries(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();

  // capture: TRIGGER_LEVEL through the clk_mem crossing, read back after
  {
    Check& check = bench.check("boundary_capture");
    // The posted writes leave no access of a request slower than another by
    // less than a whole write, so the capture reset is held from the bench,
    // as for the solver below, and moved a clk_sys cycle at a time.
    const std::string where = "u_mem_crossing";
    units::Boundary start = boundary(where);
    host.send_at(bench.step_start(bench.step_of(bench.now()) + 2));
    Reply dry = host.write_pairs({{kTriggerLevel, 0x1200}}, Expect(), "TRIGGER_LEVEL without a reset");
    int64_t access_delay = -1;
    for (const Access& item : bench.accesses())
      if (item.addr == kTriggerLevel && item.data == 0x1200) access_delay = item.start - dry.sent;
    check.expect(dry.answered && access_delay > 0, "TRIGGER_LEVEL without a reset was not written");

    long attempts = 0, refused = 0, accepted = 0;
    int hit = -1, hit_phase = -1;
    uint32_t last_taken = 0x1200;
    int phase = 0, shift = -40;
    bool taken_in_phase = false;
    units::reset_domains = 2;
    for (int attempt = 0; phase < 10 && hit < 0 && access_delay > 0; attempt++) {
      uint32_t value = 0x1300 + uint32_t(attempt & 0xFF);
      int64_t send = bench.step_start(bench.step_of(bench.now()) + 2) + phase * kSysPeriod;
      int64_t access = send + access_delay;
      units::reset_from = access - 360000 + shift * kSysPeriod;
      units::reset_until = units::reset_from + 16 * kSysPeriod;
      host.send_at(send);
      Expect judged;
      judged.judged_by_caller = true;
      Reply reply = host.write_pairs({{kTriggerLevel, value}}, judged, "TRIGGER_LEVEL near the end of a capture reset");
      bench.advance(bench.now() + 2 * kMicrosecond);
      attempts++;
      bool done = reply.answered && reply.packet.status == kDone && reply.packet.count == 1;
      bool refused_write = reply.answered && reply.packet.status == kBusError && reply.packet.count == 0;
      check.expect(done || refused_write, format("reply %s, expected status 0, or 3 with count 0",
                                                 reply.answered ? hex(reply.bytes).c_str() : "missing"));
      refused += refused_write ? 1 : 0;
      accepted += done ? 1 : 0;
      if (done) last_taken = value;
      units::Boundary seen = boundary(where);
      if (done && seen.time >= send && seen.last_offered && seen.last_taken) {
        hit = shift;
        hit_phase = phase;
      }
      taken_in_phase = taken_in_phase || done;
      shift++;
      if ((refused_write && taken_in_phase) || shift > 60) {
        phase++;
        shift = -40;
        taken_in_phase = false;
      }
    }
    units::reset_from = units::reset_until = -1;
    units::reset_domains = 1;
    units::Boundary end = boundary(where);
    check.expect(hit >= 0, format("no write taken in the first cycle after the release in %ld attempts (%ld releases, "
                                  "%ld with an access offered, probes %s)",
                                  attempts, end.ups - start.ups, end.offered - start.offered,
                                  boundary_names(where).c_str()));
    check.summary(format("%ld attempts, %ld refused, %ld taken, one taken in the first cycle after the release at "
                         "request phase %d and reset shift %d",
                         attempts, refused, accepted, hit_phase, hit));

    // a capture reset clears TRIGGER_LEVEL, so the last taken write must read back
    bench.advance(bench.now() + 300 * kMicrosecond);
    uint32_t level = 0;
    host.read_word(kTriggerLevel, level, "TRIGGER_LEVEL after the sweep");
    check.expect(level == last_taken, format("TRIGGER_LEVEL reads %X, the last taken write was %X", level, last_taken));
    check.expect(!bench.trip_pin(), "trip asserted by capture resets");
  }

  // network: ARP requests at later and later times after a network reset.
  // Words offered before the receive FIFO is up again are refused, and the
  // first frame answered must start right after the cycle in which the FIFO
  // takes words again.
  {
    Check& check = bench.check("boundary_network");
    units::Boundary start = boundary("u_net");
    Bytes request = wire(ethernet(kBroadcast, kHostMac, kTypeArp, arp(1, kHostMac, kHostIp, 0, kBoardIp)));
    int answered_at = -1;
    long attempts = 0;
    int64_t gap = kNever;
    bool up_taken = false;
    for (int delay = 0; delay <= 80 && answered_at < 0; delay++) {
      bench.other_frames().clear();
      int64_t base = bench.step_start(bench.step_of(bench.now()) + 2);
      bench.advance(base);
      bench.pulse_network_reset();
      int frame = bench.send_frame(request, base + delay * 8000);
      bench.advance(bench.now() + 4 * kMicrosecond);
      attempts++;
      bool reply = false;
      for (const Parsed& item : bench.other_frames())
        reply = reply || (item.kind == Parsed::kArp && item.arp_operation == 2 && item.target_ip == kHostIp);
      units::Boundary seen = boundary("u_net");
      if (!reply || seen.time < base) continue;
      answered_at = delay;
      up_taken = seen.last_offered && seen.last_taken;
      gap = bench.frame_end(frame) - bench.frame_length(request.size()) - seen.time;
    }
    units::Boundary end = boundary("u_net");
    check.expect(end.ups > start.ups, format("no release seen at the receive FIFO (probes: %s)",
                                             boundary_names("u_net").c_str()));
    check.expect(answered_at > 0, format("first ARP request answered at %d ns after the reset request, expected the "
                                         "earlier ones refused",
                                         answered_at * 8));
    check.expect(up_taken, "the receive FIFO took no word in its first cycle after the release");
    check.expect(gap != kNever && gap <= 4 * kSysPeriod,
                 format("the first frame answered started %.0f ns after the first cycle of the receive FIFO",
                        gap == kNever ? -1.0 : gap / 1000.0));
    check.expect(!bench.trip_pin() && (bench.fault_register() & (1u << lunette::kPhyClockLost)) == 0,
                 format("trip %d, FAULT %03X after network resets", bench.trip_pin(), bench.fault_register()));
    check.summary(format("%ld resets, first frame answered %d ns after the reset request, starting %.0f ns after the "
                         "first cycle of the receive FIFO",
                         attempts, answered_at * 8, gap == kNever ? -1.0 : gap / 1000.0));
    bench.other_frames().clear();
    bench.datagrams().clear();
    host.forget();
    if (!host.open("open after the network resets")) return;
  }

  // solver: a live value through the clk_sol crossing, last because it
  // halts the tiles. The bench holds the solver reset request for 16 clk_sys
  // cycles, as a CONTROL write does, and moves it one cycle later at each
  // attempt until the write meets the first cycle after the release.
  {
    Check& check = bench.check("boundary_solver");
    // The posted crossing takes a write into its staging register in the
    // first cycle, and its queue one cycle later, so the probe of the
    // crossing itself marks the boundary.
    const std::string where = "u_sol_crossing.u_boundary_probe";
    const uint32_t target = lunette::reg::tile(0) + lunette::reg::live(15);
    units::Boundary start = boundary(where);

    // the write's own timing, without a reset
    host.send_at(bench.step_start(bench.step_of(bench.now()) + 2));
    Reply dry = host.write_pairs({{target, 0x53544500}}, Expect(), "live value without a reset");
    int64_t access_delay = -1;
    for (const Access& item : bench.accesses())
      if (item.addr == target && item.data == 0x53544500) access_delay = item.start - dry.sent;
    check.expect(dry.answered && access_delay > 0, "the live value without a reset was not written");

    long attempts = 0, refused = 0, accepted = 0, landed = 0;
    int hit = -1, hit_phase = -1;
    // The release reaches clk_sys through a clk_sol flop, so it lands on
    // three of every five clk_sys edges, and the write is moved over five
    // request phases to meet one of them. In each phase the reset moves
    // later until the write is refused.
    int phase = 0, shift = -40;
    bool taken_in_phase = false;
    for (int attempt = 0; phase < 5 && hit < 0 && access_delay > 0; attempt++) {
      uint32_t marker = 0x53544600 + uint32_t(attempt);
      int64_t send = bench.step_start(bench.step_of(bench.now()) + 2) + phase * kSysPeriod;
      int64_t access = send + access_delay;
      units::reset_from = access - 360000 + shift * kSysPeriod;
      units::reset_until = units::reset_from + 16 * kSysPeriod;
      host.send_at(send);
      Expect judged;
      judged.judged_by_caller = true;
      Reply reply = host.write_pairs({{target, marker}}, judged, "live value near the end of a solver reset");
      bench.advance(bench.now() + 2 * kMicrosecond);
      attempts++;
      bool done = reply.answered && reply.packet.status == kDone && reply.packet.count == 1;
      bool refused_write = reply.answered && reply.packet.status == kBusError && reply.packet.count == 0;
      check.expect(done || refused_write, format("reply %s, expected status 0, or 3 with count 0",
                                                 reply.answered ? hex(reply.bytes).c_str() : "missing"));
      refused += refused_write ? 1 : 0;
      accepted += done ? 1 : 0;
      bool arrived = false;
      for (const Landing& item : bench.landings())
        arrived = arrived || (item.time >= send && item.addr == target && item.data == marker);
      landed += arrived ? 1 : 0;
      check.expect(done == arrived, format("live value %08X ended with status %u but %s clk_sol", marker,
                                           reply.packet.status, arrived ? "reached" : "never reached"));
      units::Boundary seen = boundary(where);
      if (done && seen.time >= send && seen.last_offered && seen.last_taken) {
        hit = shift;
        hit_phase = phase;
      }
      taken_in_phase = taken_in_phase || done;
      shift++;
      if ((refused_write && taken_in_phase) || shift > 60) {
        phase++;
        shift = -40;
        taken_in_phase = false;
      }
    }
    units::reset_from = units::reset_until = -1;
    units::Boundary end = boundary(where);
    check.expect(hit >= 0, format("no write taken in the first cycle after the release in %ld attempts (%ld releases, "
                                  "%ld with an access offered, probes %s)",
                                  attempts, end.ups - start.ups, end.offered - start.offered,
                                  boundary_names(where).c_str()));
    check.summary(format("%ld attempts, %ld refused, %ld taken and landed in clk_sol, one taken in the first cycle "
                         "after the release at request phase %d and reset shift %d",
                         attempts, refused, landed, hit_phase, hit));
  }
  bench.run_steps(steps(options, 5));
}

}  // namespace

Registration unit_scenarios({
    {"identity", identity},
    {"capture_ring", capture_ring},
    {"capture_triggers", capture_triggers},
    {"capture_reset", capture_reset},
    {"capture_reset_load", capture_reset_load},
    {"capture_across_resets", capture_other_resets},
    {"capture_lost", capture_lost},
    {"encoder", encoder_lines},
    {"reset_boundaries", reset_boundaries},
    {"capture_long", capture_long, true},
    {"capture_wrap", capture_wrap, true, true},
});

}  // namespace tb

extern "C" void tb_sdram_refreshes(int count) { tb::units::refreshes = unsigned(count); }

extern "C" int tb_solver_reset_request(long long time) {
  return time >= tb::units::reset_from && time < tb::units::reset_until ? tb::units::reset_domains : 0;
}

extern "C" void tb_sdram_row(int event_kind, long long time) {
  if (event_kind == 0) tb::units::last_active = time;
  if (event_kind == 1) tb::units::rows_closed_at_reset++;
  if (event_kind == 2) tb::units::cke_low_with_row++;
}

extern "C" int tb_capture_refuse(long long time) {
  for (const auto& span : tb::units::refusals)
    if (time >= span.first && time < span.second) return 1;
  return 0;
}

extern "C" void tb_boundary(const char* where, long long time, int offered, int taken) {
  tb::units::Boundary& seen = tb::units::boundaries[where];
  seen.ups++;
  seen.offered += offered ? 1 : 0;
  seen.taken += taken ? 1 : 0;
  seen.time = time;
  seen.last_offered = offered != 0;
  seen.last_taken = taken != 0;
}
