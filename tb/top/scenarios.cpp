// Testbench scenarios
#include "scenarios.hpp"

#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstring>
#include <stdexcept>

#include "bench.hpp"
#include "lunette/reference.hpp"

namespace tb {

// the solver reset request held from the bench, in scenarios_units.cpp
namespace units {
extern int64_t reset_from, reset_until;
}

std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

uint32_t bits(float value) {
  uint32_t word;
  std::memcpy(&word, &value, 4);
  return word;
}

float value(uint32_t word) {
  float result;
  std::memcpy(&result, &word, 4);
  return result;
}

bool read_case(Bench& bench, const std::string& name, Case& out) {
  std::string path = bench.options().cases + "/" + name + ".json";
  try {
    out.file = lunette::load_case(path);
    out.image = lunette::read_image(out.file.image);
  } catch (const std::exception& error) {
    bench.check("flow").fail(error.what());
    return false;
  }
  if (out.image.empty()) {
    bench.check("flow").fail("load image " + out.file.image + " is empty");
    return false;
  }
  return true;
}

// last value the image writes to an address, or the given default
uint32_t image_value(const Case& data, uint32_t addr, uint32_t otherwise) {
  uint32_t result = otherwise;
  for (const lunette::ImageLine& line : data.image)
    if (!line.commit && line.addr == addr) result = line.data;
  return result;
}

bool bring_up(Bench& bench, const Case& data) {
  if (!bench.power_up()) return false;
  bench.start_gates(data.file.pwm);
  if (!bench.load_image(data.image)) return false;
  if (!bench.clear_trip()) return false;
  bench.check("flow").expect(bench.run_window() >= 0, "the model never saw a tile start");
  return true;
}

Stretch::Stretch(Bench& bench) : bench(bench) {
  Check& frames = bench.check("frames");
  passed = frames.passed();
  failed = frames.failed();
}

long Stretch::new_passed() { return bench.check("frames").passed() - passed; }
long Stretch::new_failed() { return bench.check("frames").failed() - failed; }

int64_t steps(const Options& options, int64_t count) { return count * options.scale; }

// the trip stays clear over a stretch that expects no fault
void expect_clear(Bench& bench, int64_t from, const std::string& what) {
  int64_t trip = bench.trip_fall_after(from);
  bench.check("trip_clear")
      .expect(trip == kNever, format("trip asserted %.3f us into %s, FAULT %03X at the end", (trip - from) / 1e6,
                                     what.c_str(), bench.fault_register()));
}

// accesses issued after a time, as the clk_sys side of the bus saw them end
std::vector<Access> accesses_after(Bench& bench, int64_t from) {
  std::vector<Access> found;
  for (const Access& access : bench.accesses())
    if (access.start >= from) found.push_back(access);
  return found;
}

const Access* find_access(const std::vector<Access>& list, uint32_t addr, uint32_t data) {
  for (const Access& access : list)
    if (access.addr == addr && access.data == data) return &access;
  return nullptr;
}

// the clk_sol side of a write, where a posted write shows its error
const Landing* find_landing(Bench& bench, int64_t from, uint32_t addr, uint32_t data) {
  for (const Landing& landing : bench.landings())
    if (landing.time >= from && landing.addr == (addr & 0xFFFFFF) && landing.data == data) return &landing;
  return nullptr;
}

std::vector<Scenario>& registry() {
  static std::vector<Scenario> list;
  return list;
}

Registration::Registration(std::initializer_list<Scenario> list) {
  registry().insert(registry().end(), list.begin(), list.end());
}

const std::vector<Scenario>& scenarios() { return registry(); }

namespace {

// Case events lie at step 50,000 and beyond, out of reach of a short run, so
// they are all moved by one shift that puts the first at this step of the run.
constexpr int64_t kEventStep = 100;

// whole cases, with their events

void run_case(Bench& bench, const Options& options, const std::string& name, int64_t count) {
  Case data;
  if (!read_case(bench, name, data)) return;
  if (!bring_up(bench, data)) return;
  int64_t from = bench.now();
  int64_t started = bench.run_window() + 1;
  int64_t until = bench.step_of(from) + steps(options, count);

  if (!data.file.events.empty()) {
    Check& events = bench.check("events");
    int64_t first = data.file.events.front().step;
    for (const lunette::CaseEvent& event : data.file.events) first = std::min(first, event.step);
    for (const lunette::CaseEvent& event : data.file.events) {
      int64_t at = started + kEventStep + event.step - first;
      events.expect(bench.step_of(bench.now()) < at, format("event of step %" PRId64 " is due in step %" PRId64
                                                            ", already passed", event.step, at));
      bench.advance(std::max(bench.now(), bench.step_start(at)));
      size_t landed = bench.landings().size();
      int64_t sent = bench.now();
      bool ok = bench.send_lines(event.writes, format("event of step %" PRId64, event.step));
      bench.run_steps(3);
      long writes = 0, seen = 0;
      for (const lunette::ImageLine& line : event.writes) {
        if (line.commit) continue;
        writes++;
        for (size_t i = landed; i < bench.landings().size(); i++)
          if (bench.landings()[i].addr == line.addr && bench.landings()[i].data == line.data) {
            seen++;
            break;
          }
      }
      bool committed = true;
      for (const lunette::ImageLine& line : event.writes)
        if (line.commit) committed = bench.commit_step_after(sent) >= 0;
      events.expect(ok && seen == writes && committed,
                    format("event of step %" PRId64 ": %ld of %ld writes landed, commit %s", event.step, seen, writes,
                           committed ? "taken" : "lost"));
      until = std::max(until, at + 50);
    }
    events.summary(format("%zu events moved from step %" PRId64 " to step %" PRId64 " of the run",
                          data.file.events.size(), first, kEventStep));
  }

  // Live frames must outnumber the safe frames sent before the trip was
  // cleared, so a case with a long load runs longer.
  until = std::max(until, 2 * bench.step_of(from) + 20);
  bench.advance(std::max(bench.now(), bench.step_start(until)));
  expect_clear(bench, from, "the run");
  Check& majority = bench.check("live_majority");
  majority.expect(bench.live_frames() > bench.tripped_frames(),
                  format("%ld frames with live codes, %ld safe while tripped", bench.live_frames(), bench.tripped_frames()));
  majority.summary(format("%ld frames with live codes, %ld safe while tripped, load %.0f us", bench.live_frames(),
                          bench.tripped_frames(), bench.load_time() / 1e6));
}

// worst gate edge, 1 ps after the first sample of every window

void latency_probe(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "tb_latency", data)) return;
  if (!bring_up(bench, data)) return;
  // let the frames scaled while the trip was being cleared go by
  bench.run_steps(4);
  Stretch stretch(bench);
  int64_t measured = bench.edge_latency_steps();
  int64_t from = bench.now();
  bench.run_steps(steps(options, 200));
  expect_clear(bench, from, "the probe run");
  measured = bench.edge_latency_steps() - measured;

  // every compared step must carry an edge just after its first sample
  Check& probe = bench.check("r4_worst_edge");
  probe.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in the probe run", stretch.new_failed()));
  probe.expect(measured * 16 == stretch.new_passed(),
               format("%" PRId64 " steps with an edge measured, %ld channel frames compared", measured,
                      stretch.new_passed()));
  probe.expect(bench.worst_edge_latency() <= kLatencyLimit &&
                   bench.worst_edge_latency() > bench.structural_latency() - kSysPeriod,
               format("worst edge latency %.3f us, structural %.3f us", bench.worst_edge_latency() / 1e6,
                      bench.structural_latency() / 1e6));
  probe.summary(format("%" PRId64 " steps, worst gate edge to frame end %.3f us", measured,
                       bench.worst_edge_latency() / 1e6));
}

// eight live values across a step boundary, then a commit

void commit_across_boundary(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  if (!bring_up(bench, data)) return;
  int64_t from = bench.now();
  bench.run_steps(20);

  const uint32_t tile0 = 0x100000, tile1 = 0x200000;
  auto scaled = [&](uint32_t addr, float factor) {
    return Write{addr, bits(value(image_value(data, addr, 0)) * factor)};
  };
  std::vector<Write> writes = {
      scaled(tile0 + 0x400, 1.25f),
      {tile0 + 0x414, bits(1.5f)},
      {tile0 + 0x418, bits(-2.0f)},
      {tile0 + 0x440, image_value(data, tile0 + 0x440, 0) + 0x100000},
      {tile1 + 0x440, image_value(data, tile1 + 0x440, 0) + 0x100000},
      {tile1 + 0x414, bits(3.0f)},
      {tile1 + 0x418, bits(0.25f)},
      scaled(tile1 + 0x400, 1.25f),
      {kControl, 1u << lunette::kCommit},
  };

  // One pass with the present values measures the spacing of these writes,
  // then the boundary is aimed between the fourth and the fifth.
  std::vector<Write> present(writes.begin(), writes.end() - 1);
  for (Write& write : present) write.data = image_value(data, write.addr, 0);
  size_t landed = bench.landings().size();
  if (!bench.send(present, "present live values")) return;
  double spacing = 150000;
  if (bench.landings().size() - landed == 8)
    spacing = double(bench.landings().back().time - bench.landings()[landed].time) / 7.0;
  bench.run_steps(2);

  landed = bench.landings().size();
  int64_t sent = bench.now();
  int cycle = 75 - int(std::lround(3.5 * spacing * 75.0 / double(kStep)));
  Stretch stretch(bench);
  int64_t planned = bench.send_timed(writes, cycle, bench.step_of(bench.now()) + 2, "eight live values");
  Check& r5 = bench.check("r5_commit");
  if (planned < 0) {
    r5.fail("the live values were not sent");
    return;
  }
  bench.run_steps(steps(options, 30));
  expect_clear(bench, from, "the commit run");

  std::vector<Landing> live(bench.landings().begin() + long(landed), bench.landings().end());
  int64_t first = live.empty() ? -1 : live.front().step, last = live.empty() ? -1 : live.back().step;
  r5.expect(live.size() == 8, format("%zu of the eight writes reached clk_sol", live.size()));
  r5.expect(first >= 0 && last > first,
            format("the writes landed in steps %" PRId64 " to %" PRId64 ", not across a boundary", first, last));
  int64_t commit = bench.commit_step_after(sent);
  r5.expect(commit > last, format("commit took effect in step %" PRId64 ", last write landed in step %" PRId64,
                                  commit, last));
  r5.expect(stretch.new_failed() == 0 && stretch.new_passed() > 0,
            format("%ld frame mismatches after the commit", stretch.new_failed()));
  r5.summary(format("writes landed in steps %" PRId64 " to %" PRId64 " (cycles %d to %d), commit in step %" PRId64,
                    first, last, live.empty() ? -1 : live.front().cycle, live.empty() ? -1 : live.back().cycle,
                    commit));
}

// solver reset in the middle of register traffic

void solver_reset(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);
  Check& latency = bench.check("latency");
  long latency_before = latency.passed();

  // An odd number of writes leaves the crossing toggles at 1, a clear-trip
  // pulse sits in its own crossing, and tile 1 RUN is the last access.
  const uint32_t tile0 = 0x100000, tile1 = 0x200000;
  // All of them go in one register write request, which the first refused
  // write ends with a bus error.
  std::vector<Write> writes;
  for (int i = 0; i < 13; i++) writes.push_back({tile0 + 0x408 + 4u * uint32_t(i % 13), bits(float(i))});
  writes.push_back({kControl, 1u << lunette::kClearTrip});
  writes.push_back({tile1, 1});
  writes.push_back({kControl, 1u << lunette::kResetSolver});
  for (int i = 0; i < 48; i++) writes.push_back({tile0 + 0x43C, bits(float(100 + i))});

  int64_t sent = bench.now();
  size_t accessed = bench.accesses().size();
  Expect judged;
  judged.judged_by_caller = true;
  uint32_t reset_number = bench.host().number();
  Reply reply = bench.host().write_pairs(writes, judged, "reset in traffic");

  // The next request follows the reply at once. It cannot be aimed at the
  // first cycle after the release, because the reply comes later.
  Reply next = bench.host().write_pairs({{tile0 + 0x43C, bits(1.0f)}}, Expect(), "first write after the reset");
  bench.run_steps(2);

  Check& r6 = bench.check("r6_reset");
  uint16_t done = reply.packet.count;
  r6.expect(reply.answered && reply.packet.status == kBusError && done >= 16 && done < writes.size(),
            format("reply %s, expected status 3 with the index of the first write refused in the reset",
                   reply.answered ? hex(reply.bytes).c_str() : "missing"));
  if (reply.answered)
    bench.host().protocol().expect(
        reply.bytes == expected_response(write_request(bench.host().epoch(), reset_number, writes),
                                         bench.host().epoch(), kBusError, done),
        "reply to the writes across the solver reset: " + hex(reply.bytes));
  int64_t reset = bench.reset_rise_after(sent);
  int64_t release = bench.reset_fall_after(sent);
  int64_t assert_time = bench.trip_fall_after(sent);
  r6.expect(reset != kNever && release != kNever, "the solver domain never went through a reset");
  if (reset == kNever || release == kNever) return;
  r6.expect(assert_time <= reset + 20000,
            format("trip asserted %.1f ns after the solver reset", (assert_time - reset) / 1000.0));
  long during = 0;
  for (const Frame& frame : bench.frames()) {
    if (frame.start < reset || frame.start > release) continue;
    during++;
    for (int i = 0; i < 4; i++)
      r6.expect(frame.word[i] == lunette::dac_frame(unsigned(4 * frame.group + i), 0x8000),
                format("frame ending %.3f us during the reset carries %06X", frame.end / 1e6, frame.word[i]));
  }
  r6.expect(bench.trip_pin(), "trip released after the solver reset without a clear");

  // first access issued after the release
  // a copy, because the reload below grows the list of accesses
  Access first_access;
  const Access* first = nullptr;
  long refused = 0;
  for (size_t i = accessed; i < bench.accesses().size(); i++) {
    const Access& access = bench.accesses()[i];
    if (access.in_reset) refused++;
    if (!first && release != kNever && access.start > release && access.addr >> 20 != 0) {
      first_access = access;
      first = &first_access;
    }
  }
  r6.expect(refused > 0, "no access met the solver domain in reset");
  r6.expect(first != nullptr, "no access after the release");
  if (first) r6.expect(first->end - first->start < 2000000, "the first access after the release hung");

  // reload and run on
  if (!bench.load_image(data.image)) return;
  r6.expect(bench.trip_pin(), "trip released before the host cleared it");
  if (!bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 100));
  expect_clear(bench, from, "the run after the reset");

  Check& r7 = bench.check("r7_latency_after_reset");
  r7.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
            format("%ld frame mismatches after the reset", stretch.new_failed()));
  r7.expect(latency.passed() > latency_before && latency.failed() == 0,
            "latency differs after the reset or was not measured");
  r7.summary(format("%ld channel frames after the reload", stretch.new_passed()));
  r6.summary(format("reset %.0f ns, %ld frames during it, %ld writes refused, reply %.1f us and next request %.1f us "
                    "after the release, first access %.0f ns after the release ended with %s",
                    (release - reset) / 1000.0, during, refused, (reply.received - release) / 1e6,
                    (next.sent - release) / 1e6,
                    first ? (first->start - release) / 1000.0 : -1.0, !first ? "nothing" : first->error ? "error" : "success"));
}

// RXC stops at offsets within a frame

void rxc_stop(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(5);

  std::vector<int> offsets = {3, 12, 14, 16, 25, 40, 42, 47};
  if (options.scale > 1) {
    offsets.clear();
    for (int cycle = 0; cycle < 50; cycle++) offsets.push_back(cycle);
  }

  for (size_t index = 0; index < offsets.size(); index++) {
    int offset = offsets[index];
    Check& check = bench.check(format("r10_rxc_stop_%02d", offset));
    if (bench.trip_pin()) {
      check.fail("trip already asserted before RXC stopped");
      continue;
    }
    int64_t step = bench.step_of(bench.now()) + 2;
    int64_t fine = int64_t(index * 3 % 8) * 1000;
    bench.advance(bench.dac_step_start(step) + offset * kDacPeriod + fine);
    bench.phy().stop();
    bench.advance(bench.now() + 8000);
    int64_t event = bench.phy().last_rise();
    bench.advance(event + 2 * kStep);

    int64_t trip = bench.trip_fall_after(event);
    check.expect(trip != kNever, "trip never asserted");
    int64_t safe_end = 0;
    for (int g = 0; g < 4 && trip != kNever; g++) {
      int64_t end = kNever;
      for (const Frame& frame : bench.frames()) {
        if (frame.group != g || frame.start < trip) continue;
        bool safe = true;
        for (int i = 0; i < 4; i++) {
          int channel = 4 * g + i;
          safe = safe && frame.word[i] == lunette::dac_frame(unsigned(channel), 0x8000);
        }
        if (safe) {
          end = frame.end;
          break;
        }
      }
      safe_end = std::max(safe_end, end);
    }
    if (trip != kNever) {
      check.expect(trip - event <= kStep, format("trip asserted %.1f ns after the last RXC edge", (trip - event) / 1000.0));
      check.expect(safe_end != kNever && safe_end - event <= kStep,
                   format("safe frames ended %.1f ns after the last RXC edge", (safe_end - event) / 1000.0));
      check.summary(format("trip %.1f ns, safe frame end %.1f ns after the last RXC edge", (trip - event) / 1000.0,
                           safe_end == kNever ? -1.0 : (safe_end - event) / 1000.0));
    }

    bench.phy().resume(bench.now() + 1000);
    bench.run_steps(1);
    if (!bench.clear_trip()) return;
    bench.run_steps(3);
  }
  bench.run_steps(steps(options, 20));
}

// RXC off by 100 ppm for a whole run

void rxc_drift(Bench& bench, const Options& options, double ppm) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  bench.phy().set_period(8000.0 * (1.0 + ppm * 1e-6));
  if (!bring_up(bench, data)) return;
  int64_t cleared = bench.now();
  bench.run_steps(steps(options, 300));
  Check& check = bench.check("r11_no_false_trip");
  check.expect(bench.trip_fall_after(cleared) == kNever,
               format("trip asserted at %.3f us with RXC at %+.0f ppm", bench.trip_fall_after(cleared) / 1e6, ppm));
  check.summary(format("RXC period %.1f ps", bench.phy().period()));
}

// a tile fault must trip within the step that computes with it

void expect_trip_in_step(Bench& bench, Check& check, int64_t sent, unsigned fault_bit) {
  check.expect(bench.trip_fall_after(sent) != kNever && bench.trip_rise_after(sent) == kNever &&
                   !bench.trip_level_at(sent),
               "trip was not clear before the fault");
  int64_t window = -1;
  for (int64_t w = bench.step_of(sent) - 2; w <= bench.step_of(bench.now()); w++) {
    const lunette::StepOutputs* out = bench.model_output(w);
    if (out && (out->faults >> fault_bit & 1)) {
      window = w;
      break;
    }
  }
  check.expect(window >= 0, "the model raised no fault");
  if (window < 0) return;
  int64_t solve = bench.step_start(window + 1);
  int64_t trip = bench.trip_fall_after(solve);
  check.expect(trip != kNever && trip < solve + kStep,
               format("model fault in window %" PRId64 ", trip %.1f ns after its solve step began", window,
                      trip == kNever ? -1.0 : (trip - solve) / 1000.0));
  if (trip == kNever) return;

  // the slot frame of the faulty window must be safe
  int64_t safe_end = kNever;
  for (const Frame& frame : bench.frames()) {
    if (frame.start < trip || frame.group != 0) continue;
    bool safe = true;
    for (int i = 0; i < 4; i++) safe = safe && frame.word[i] == lunette::dac_frame(unsigned(i), 0x8000);
    if (safe) {
      safe_end = frame.end;
      break;
    }
  }
  int64_t slot_end = bench.dac_step_start(window + 2) + kFrameEndCycle * kDacPeriod;
  check.expect(safe_end <= slot_end, format("first safe frame ends %.1f ns after the slot of the faulty window",
                                            (safe_end - slot_end) / 1000.0));
  check.summary(format("fault in window %" PRId64 ", trip %.1f ns into the solve step, safe frame ends %.1f ns into it",
                       window, (trip - solve) / 1000.0, safe_end == kNever ? -1.0 : (safe_end - solve) / 1000.0));
}

void faults(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);

  // arithmetic: an infinite live value reaches input formation
  const uint32_t live0 = 0x100400;
  uint32_t original = image_value(data, live0, 0);
  int64_t sent = bench.now();
  if (bench.send_timed({{live0, 0x7F800000}, {kControl, 1u << lunette::kCommit}}, 30, bench.step_of(sent) + 2,
                       "infinite live value") < 0)
    return;
  bench.run_steps(3);
  expect_trip_in_step(bench, bench.check("arithmetic_trip"), sent, lunette::kArithmetic0);

  if (!bench.send({{live0, original}, {kControl, 1u << lunette::kCommit}}, "live value restored")) return;
  bench.run_steps(2);
  if (!bench.clear_trip()) return;
  bench.run_steps(steps(options, 20));

  // parity: one data bit of column 0, slot 1, lane 0 in every topology
  int64_t step = bench.step_of(bench.now()) + 1;
  bench.advance(bench.step_start(step) + 68 * 40000 / 3);
  sent = bench.now();
  for (int topology = 0; topology < 32; topology++) bench.inject_parity(0, topology << 6, 5);
  bench.run_steps(3);
  expect_trip_in_step(bench, bench.check("parity_trip"), sent, lunette::kParity0);
  bench.run_steps(5);
}

// host silent for 10 ms with the watchdog enabled

void host_silence(Bench& bench, const Options&) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;

  // The watchdog stays cleared while the trip is asserted, so the last
  // request comes after the trip has been released.
  bench.run_steps(2);
  uint32_t step = 0;
  bench.host().read_word(lunette::reg::kStep, step, "last request");
  int64_t last = bench.last_request();
  bench.advance(last + 10 * kMillisecond + 2 * kStep);
  Check& check = bench.check("host_silence_trip");
  check.expect(!bench.trip_level_at(last), "trip already asserted when the host fell silent");
  int64_t trip = bench.trip_fall_after(last);
  int64_t limit = last + 1250000 * kSysPeriod;
  check.expect(trip != kNever && trip >= limit - 2 * kSysPeriod && trip <= limit + kStep,
               format("trip %.3f us after the 10 ms limit", trip == kNever ? -1.0 : (trip - limit) / 1e6));
  check.summary(format("trip %.1f ns after the 10 ms limit", trip == kNever ? -1.0 : (trip - limit) / 1000.0));
}

// network domain reset alone, in the middle of a load frame

void network_reset(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);
  Check& latency = bench.check("latency");
  long latency_before = latency.passed();

  // Live values 12 to 15 are read by no input, so these writes change no
  // frame. The ones after the reset carry a marker, so that a landing shows them.
  const uint32_t tile0 = 0x100000, tile1 = 0x200000;
  const uint32_t marker = 0x4E455400;
  std::vector<Write> writes;
  for (int i = 0; i < 12; i++) writes.push_back({tile1 + lunette::reg::live(12 + i % 4), bits(float(i))});
  writes.push_back({kControl, 1u << lunette::kResetNetwork});
  for (int i = 0; i < 20; i++) writes.push_back({tile0 + lunette::reg::live(15), marker + uint32_t(i)});

  // The request is answered by nobody, because the bridge resets while it
  // executes the reset write.
  int64_t sent = bench.now();
  Stretch stretch(bench);
  uint32_t old_epoch = bench.host().epoch(), old_number = bench.host().number();
  Expect silent;
  silent.judged_by_caller = true;
  silent.tries = 1;
  bench.send_timed(writes, 20, bench.step_of(sent) + 2, "network reset in traffic", silent);
  bench.run_steps(3);

  Check& reset = bench.check("network_reset");
  long landed = 0, marked = 0;
  for (const Landing& landing : bench.landings()) {
    if (landing.time < sent) continue;
    landed++;
    if ((landing.data & 0xFFFFFF00) == marker) marked++;
  }
  reset.expect(landed == 12 && marked == 0,
               format("%ld writes of the reset frame reached clk_sol, %ld of them after the reset; expected the 12 "
                      "before it and none after",
                      landed, marked));
  expect_clear(bench, sent, "the network reset");
  reset.expect(!bench.trip_pin() && (bench.fault_register() & (1u << lunette::kPhyClockLost)) == 0,
               format("FAULT %03X and trip %d after a network reset alone, expected no PHY clock lost and no trip",
                      bench.fault_register(), bench.trip_pin()));

  reset.expect(bench.network_reset_after(sent) != kNever, "the network domain never went through a reset");

  // the host sends the request again and is told that its session is gone
  Expect stale;
  stale.status = kStale;
  stale.count = 0;
  Reply again = bench.host().call(write_request(old_epoch, old_number, writes), stale, "request repeated after the reset");
  reset.expect(again.answered && again.packet.status == kStale, "the repeated request was not rejected as stale");
  bench.host().forget();
  if (!bench.host().open("open after the network reset")) return;
  uint32_t epoch = 0;
  bench.host().read_word(net_reg::kEpoch, epoch, "EPOCH after the network reset");
  reset.expect(bench.host().epoch() != old_epoch && epoch == bench.host().epoch(),
               format("epoch %u before the reset, %u in the open reply, EPOCH reads %u", old_epoch,
                      bench.host().epoch(), epoch));

  // loading works again, and the model follows a 5 % step of live value 0
  uint32_t source = tile0 + lunette::reg::live(0);
  uint32_t stepped = bits(value(image_value(data, source, 0)) * 1.05f);
  int64_t reload = bench.now();
  if (!bench.send({{source, stepped}, {kControl, 1u << lunette::kCommit}}, "live value after the network reset"))
    return;
  const Landing* live = nullptr;
  for (const Landing& landing : bench.landings())
    if (landing.time >= reload && landing.addr == source) live = &landing;
  reset.expect(live && live->data == stepped, "the live value sent after the network reset never reached clk_sol");
  int64_t from = bench.now();
  bench.run_steps(steps(options, 60));
  reset.expect(bench.commit_step_after(reload) >= 0, "the commit sent after the network reset never reached clk_sol");
  expect_clear(bench, from, "the run after the network reset");

  Check& after = bench.check("latency_after_network_reset");
  after.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches from the reset on", stretch.new_failed()));
  after.expect(latency.passed() > latency_before && latency.failed() == 0,
               "latency differs after the network reset or was not measured");
  after.summary(format("%ld channel frames from the reset on", stretch.new_passed()));
  reset.summary(format("%ld writes of the reset request landed, %ld of them after the reset, FAULT %03X, a live "
                       "value %s and its commit %s after it",
                       landed, marked, bench.fault_register(), live ? "landed" : "was lost",
                       bench.commit_step_after(reload) >= 0 ? "taken" : "lost"));
}

// refused register accesses while the tiles run

void register_rules(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "full_tile", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);
  expect_clear(bench, bench.now() - 8 * kStep, "the run before the refused writes");

  // COLUMNS outside 13 to 31 on both tiles, one request each because the
  // first refused write ends a request. The last request writes the present
  // values in the step after the writes of 12.
  const uint32_t tile0 = 0x100000, tile1 = 0x200000;
  const uint32_t at0 = tile0 + lunette::reg::kColumns, at1 = tile1 + lunette::reg::kColumns;
  uint32_t columns0 = image_value(data, at0, 0);
  uint32_t columns1 = image_value(data, at1, 0);
  std::vector<std::vector<Write>> frames = {
      {{at0, 0}}, {{at0, 32}}, {{at1, 0}}, {{at1, 32}}, {{at0, 12}}, {{at1, 12}}, {{at0, columns0}, {at1, columns1}},
  };
  int64_t sent = bench.now();
  Stretch stretch(bench);
  for (const std::vector<Write>& frame : frames) {
    Expect expect;
    if (frame.size() == 1) {
      expect.status = kBusError;
      expect.count = 0;
    }
    if (bench.send_timed(frame, 6, bench.step_of(bench.now()) + 1, "COLUMNS writes", expect) < 0) return;
  }
  bench.run_steps(steps(options, 20));
  long columns_passed = stretch.new_passed(), columns_failed = stretch.new_failed();

  // a coefficient of every topology that the first and the last lane read in column 0
  std::vector<Write> coefficients;
  for (int lane : {0, lunette::kLanes - 1})
    for (unsigned topology = 0; topology < 32; topology++)
      coefficients.push_back({tile0 + lunette::reg::coefficient(lane, int(lunette::coefficient_word(topology, 0, 0))),
                              bits(1000.0f)});
  Stretch after(bench);
  Expect refusal;
  refusal.status = kBusError;
  refusal.count = 0;
  for (const Write& item : coefficients) bench.host().write_pairs({item}, refusal, "coefficient write to a running tile");
  bench.run_steps(steps(options, 30));
  expect_clear(bench, sent, "the run after the refused writes");

  Check& check = bench.check("columns_refused");
  long as_expected = 0;
  for (const std::vector<Write>& frame : frames)
    for (const Write& item : frame) {
      const Landing* access = find_landing(bench, sent, item.addr, item.data);
      bool want = item.data < 13 || item.data > 31;
      as_expected += access && access->error == want ? 1 : 0;
      check.expect(access && access->error == want,
                   format("COLUMNS write %06X=%u: %s in clk_sol, expected %s", item.addr, item.data,
                          !access ? "never seen" : access->error ? "ended with error" : "ended without error",
                          want ? "error" : "no error"));
    }
  check.expect(columns_passed > 0 && columns_failed == 0,
               format("%ld frame mismatches after the COLUMNS writes; the model kept COLUMNS at %u and %u",
                      columns_failed, columns0, columns1));
  check.summary(format("%ld of 8 writes (0, 12 and 32 refused, present value taken, both tiles) as expected on the "
                       "clk_sol side, %ld channel frames after them match the model with COLUMNS kept at %u and %u",
                       as_expected, columns_passed, columns0, columns1));

  Check& write = bench.check("coefficient_write_refused");
  long refused = 0;
  for (const Write& item : coefficients) {
    const Landing* access = find_landing(bench, sent, item.addr, item.data);
    write.expect(access && access->error,
                 format("coefficient write %06X while the tile runs: %s in clk_sol", item.addr,
                        !access ? "never seen" : access->error ? "ended with error" : "ended without error"));
    refused += access && access->error ? 1 : 0;
  }
  write.expect(after.new_passed() > 0 && after.new_failed() == 0,
               format("%ld frame mismatches after the refused coefficient writes", after.new_failed()));
  write.summary(format("%ld of %zu writes ended with error in clk_sol, %ld channel frames after them match "
                       "the model",
                       refused, coefficients.size(), after.new_passed()));

  // coefficient reads of the words that the lanes read in column 0
  Check& read = bench.check("coefficient_read_refused");
  int64_t reads_sent = bench.now();
  Stretch during(bench);
  long refused_reads = 0, tried = 0;
  for (int lane : {0, lunette::kLanes - 1})
    for (unsigned topology : {0u, 5u, 31u}) {
      uint32_t addr = tile0 + lunette::reg::coefficient(lane, int(lunette::coefficient_word(topology, 0, 0)));
      Reply reply = bench.host().read(addr, 1, format("coefficient read %06X while the tile runs", addr), refusal);
      tried++;
      refused_reads += reply.answered && reply.packet.status == kBusError && reply.packet.count == 0 ? 1 : 0;
    }
  bench.run_steps(steps(options, 20));
  long bus_errors = 0;
  for (const Landing& landing : bench.landings())
    if (landing.time >= reads_sent && !landing.write && (landing.addr & 0xFFFFF) >= 0x80000 && landing.error)
      bus_errors++;
  read.expect(refused_reads == tried && bus_errors == tried,
              format("%ld of %ld reads answered with status 3 and count 0, %ld ended with error on the bus",
                     refused_reads, tried, bus_errors));
  read.expect(during.new_passed() > 0 && during.new_failed() == 0,
              format("%ld frame mismatches after the coefficient reads", during.new_failed()));
  read.summary(format("%ld of %ld reads refused with status 3, %ld channel frames after them match the model",
                      refused_reads, tried, during.new_passed()));
}

// CONTROL clear and commit while the solver domain is held in reset

void control_in_reset(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(steps(options, 30));

  // Each refused write follows its own reset request in the same frame, a few
  // clk_sys cycles later, because the domain is held for only 16 cycles.
  Check& check = bench.check("control_refused_in_reset");
  const uint32_t commit = 1u << lunette::kCommit, clear = 1u << lunette::kClearTrip;
  int64_t first = bench.now();
  long refused = 0;
  for (uint32_t bits_set : {commit, clear, commit | clear}) {
    int64_t sent = bench.now();
    Expect second_refused;
    second_refused.status = kBusError;
    second_refused.count = 1;
    if (bench.send_timed({{kControl, 1u << lunette::kResetSolver}, {kControl, bits_set}}, 20,
                         bench.step_of(sent) + 2, "CONTROL in solver reset", second_refused) < 0)
      return;
    bench.run_steps(3);
    check.expect(bench.reset_rise_after(sent) != kNever && bench.reset_fall_after(sent) != kNever,
                 "the solver domain never went through a reset");
    std::vector<Access> seen = accesses_after(bench, sent);
    const Access* access = find_access(seen, kControl, bits_set);
    bool ok = access && access->in_reset && access->error && access->end - access->start <= 2 * kSysPeriod;
    check.expect(ok, format("CONTROL write %02X in the solver reset: %s", bits_set,
                            !access ? "never seen on the clk_sys bus"
                                    : format("%s, ended with%s error after %" PRId64 " ns",
                                             access->in_reset ? "issued in the reset" : "issued outside the reset",
                                             access->error ? "" : "out", (access->end - access->start) / 1000)
                                          .c_str()));
    refused += ok ? 1 : 0;
  }
  int64_t committed = bench.commit_step_after(first);
  check.expect(committed < 0, format("a commit reached clk_sol in step %" PRId64, committed));
  check.expect(bench.trip_pin(), "trip released after the solver resets, so a clear was taken");
  check.summary(format("%ld of 3 writes (commit, clear, both) refused with error on the clk_sys bus within one "
                       "cycle while rst_sol was asserted, %s, trip %s",
                       refused, committed < 0 ? "no commit pulse in clk_sol" : "a commit pulse in clk_sol",
                       bench.trip_pin() ? "held" : "released"));
}

// RUN refused while COLUMNS is below 13, over the protocol

void run_before_columns(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bench.power_up()) return;
  bench.start_gates(data.file.pwm);
  Host& host = bench.host();
  Check& check = bench.check("run_refused_before_columns");

  // COLUMNS is 0 after power-on and after every solver reset
  const uint32_t tiles[2] = {lunette::reg::tile(0), lunette::reg::tile(1)};
  Expect refused;
  refused.status = kBusError;
  refused.count = 0;
  Expect halted;
  halted.words = {0, 0, 0};
  halted.words_known = true;
  auto refuse_run = [&](const std::string& when) {
    int64_t sent = bench.now();
    long as_expected = 0;
    for (int tile = 0; tile < 2; tile++) {
      std::string what = format("RUN of tile %d %s", tile, when.c_str());
      Reply reply = host.write_pairs({{tiles[tile] + lunette::reg::kRun, 1}}, refused, what);
      host.read(tiles[tile] + lunette::reg::kRun, 3, "RUN, TILE_STATUS and COLUMNS after the " + what, halted);
      const Landing* landing = find_landing(bench, sent, tiles[tile] + lunette::reg::kRun, 1);
      bool ok = reply.answered && reply.packet.status == kBusError && landing && landing->error;
      check.expect(ok, format("%s: %s, %s in clk_sol", what.c_str(),
                              reply.answered ? hex(reply.bytes).c_str() : "no reply",
                              !landing ? "never seen" : landing->error ? "ended with error" : "ended without error"));
      as_expected += ok ? 1 : 0;
    }
    return as_expected;
  };

  long after_power_on = refuse_run("after power-on");
  if (!bench.load_image(data.image) || !bench.clear_trip()) return;
  bench.check("flow").expect(bench.run_window() >= 0, "the model never saw a tile start");
  bench.run_steps(20);

  // a solver reset takes COLUMNS back to 0
  int64_t reset_sent = bench.now();
  if (!bench.send({{kControl, 1u << lunette::kResetSolver}}, "solver reset")) return;
  bench.run_steps(3);
  check.expect(bench.reset_fall_after(reset_sent) != kNever, "the solver domain never left its reset");
  long after_reset = refuse_run("after a solver reset");
  if (!bench.load_image(data.image) || !bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 50));
  expect_clear(bench, from, "the run after the reload");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches after the reload", stretch.new_failed()));
  check.summary(format("%ld of 2 RUN writes refused with status 3 after power-on and %ld of 2 after a solver reset, "
                       "RUN and COLUMNS read 0, %ld channel frames after the reload match the model",
                       after_power_on, after_reset, stretch.new_passed()));
}

// commit requests swept across the end of a solver reset

void commit_across_reset(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  Check& check = bench.check("commit_across_reset");
  const uint32_t commit_bit = 1u << lunette::kCommit;
  bench.run_steps(steps(options, 30));

  // the commit's own timing, without a reset
  host.send_at(bench.step_start(bench.step_of(bench.now()) + 2));
  Reply dry = host.commit("commit without a reset");
  int64_t access_delay = -1;
  for (const Access& item : accesses_after(bench, dry.sent))
    if (item.addr == kControl && item.data == commit_bit && access_delay < 0) access_delay = item.start - dry.sent;
  check.expect(dry.answered && access_delay > 0, "the commit without a reset made no CONTROL write");
  if (access_delay <= 0) return;

  // The reset request is held for 16 clk_sys cycles, as a CONTROL write
  // holds it, and moves one cycle later at each attempt, so the commit's
  // CONTROL write meets the release ever closer. Each of the five request
  // phases ends at the first refusal after an accepted commit.
  long attempts = 0, accepted = 0, refused = 0, fenced = 0, crossings = 0;
  int64_t closest_accepted = kNever, latest_refused = -kNever;
  for (int phase = 0; phase < 5; phase++) {
    bool accepted_in_phase = false;
    for (int shift = -12; shift <= 24; shift++) {
      int64_t send = bench.step_start(bench.step_of(bench.now()) + 2) + phase * kSysPeriod;
      int64_t access = send + access_delay;
      units::reset_from = access - 360000 + shift * kSysPeriod;
      units::reset_until = units::reset_from + 16 * kSysPeriod;
      host.send_at(send);
      Expect judged;
      judged.judged_by_caller = true;
      Packet request = commit_request(host.epoch(), host.number());
      Reply reply = host.call(request, judged, "commit near the end of a solver reset");
      bench.run_steps(3);
      int64_t held_from = units::reset_from;
      units::reset_from = units::reset_until = -1;
      attempts++;

      bool done = reply.answered && reply.packet.status == kDone;
      bool refusal = reply.answered && reply.packet.status == kBusError;
      if (done || refusal) host.set_number(host.number() + 1);
      if (reply.answered)
        host.protocol().expect(reply.bytes == expected_response(request, host.epoch(), reply.packet.status, 0),
                               "reply to a commit near a solver reset: " + hex(reply.bytes));
      check.expect(done || refusal, format("reply %s, expected status 0 or 3",
                                           reply.answered ? hex(reply.bytes).c_str() : "missing"));

      int64_t release = bench.reset_fall_after(held_from);
      const Access* control = nullptr;
      std::vector<Access> seen = accesses_after(bench, send);
      for (const Access& item : seen)
        if (!control && item.addr == kControl && item.data == commit_bit) control = &item;
      bool committed = bench.commit_step_after(send) >= 0;
      check.expect(done == committed, format("commit answered %.0f ns after the release: status %u, %s clk_sol",
                                             control ? (control->end - release) / 1000.0 : -1.0,
                                             reply.packet.status, committed ? "reached" : "never reached"));
      if (!control) {
        check.expect(refusal, "a commit answered with status 0 made no CONTROL write");
        fenced++;
        continue;
      }
      // The answer comes one cycle after the decision, which waits 16 cycles
      // after the two synchronizer flops have seen the release.
      int64_t offset = control->end - release;
      bench.note(format("commit issued %.0f ns and answered %.0f ns after the release, status %u",
                        (control->start - release) / 1000.0, offset / 1000.0, reply.packet.status));
      check.expect(control->error == refusal, format("CONTROL write answered %.0f ns after the release ended with%s "
                                                     "error, reply status %u",
                                                     offset / 1000.0, control->error ? "" : "out", reply.packet.status));
      if (done) {
        accepted++;
        accepted_in_phase = true;
        if (offset >= 0) closest_accepted = std::min(closest_accepted, offset);
        check.expect(offset < 0 || offset > 18 * kSysPeriod,
                     format("commit accepted %.0f ns after the release, while it stays refused", offset / 1000.0));
      } else if (refusal) {
        refused++;
        latest_refused = std::max(latest_refused, offset);
        check.expect(offset <= 21 * kSysPeriod,
                     format("commit refused %.0f ns after the release, after it should be taken", offset / 1000.0));
        if (accepted_in_phase) {
          crossings++;
          break;
        }
      }
    }
  }
  check.expect(crossings == 5, format("%ld of 5 request phases went from an accepted to a refused commit", crossings));
  check.summary(format("%ld commits, %ld accepted and in clk_sol, %ld refused (%ld at the fence) and not, closest "
                       "accepted %.0f ns and latest refused %.0f ns after the release of rst_sol, to the answer",
                       attempts, accepted, refused, fenced, closest_accepted == kNever ? -1.0 : closest_accepted / 1000.0,
                       latest_refused == -kNever ? -1.0 : latest_refused / 1000.0));
  bench.run_steps(steps(options, 5));
}

Registration solver_scenarios({
    {"buck", [](Bench& b, const Options& o) { run_case(b, o, "buck", 300); }},
    {"inverter_rl", [](Bench& b, const Options& o) { run_case(b, o, "inverter_rl", 300); }},
    {"back_to_back", [](Bench& b, const Options& o) { run_case(b, o, "back_to_back", 300); }},
    {"buck_load_step", [](Bench& b, const Options& o) { run_case(b, o, "buck_load_step", 300); }},
    {"inverter_load_step", [](Bench& b, const Options& o) { run_case(b, o, "inverter_load_step", 300); }},
    {"ladder", [](Bench& b, const Options& o) { run_case(b, o, "ladder", 300); }},
    {"ladder_exact", [](Bench& b, const Options& o) { run_case(b, o, "ladder_exact", 200); }},
    {"full_tile", [](Bench& b, const Options& o) { run_case(b, o, "full_tile", 300); }},
    {"full_tile_link_sums", [](Bench& b, const Options& o) { run_case(b, o, "full_tile_link_sums", 200); }},
    {"lcl_drive", [](Bench& b, const Options& o) { run_case(b, o, "lcl_drive", 300); }},
    {"grown_tile_link_sums", [](Bench& b, const Options& o) { run_case(b, o, "grown_tile_link_sums", 200); }},
    {"latency", latency_probe},
    {"commit", commit_across_boundary},
    {"solver_reset", solver_reset},
    {"rxc_stop", rxc_stop},
    {"rxc_plus_100ppm", [](Bench& b, const Options& o) { rxc_drift(b, o, 100.0); }},
    {"rxc_minus_100ppm", [](Bench& b, const Options& o) { rxc_drift(b, o, -100.0); }},
    {"faults", faults},
    {"network_reset", network_reset},
    {"register_rules", register_rules},
    {"control_in_reset", control_in_reset},
    {"run_before_columns", run_before_columns},
    {"commit_across_reset", commit_across_reset},
    {"host_silence", host_silence, true},
});

}  // namespace

}  // namespace tb
