// Scenarios of the domain resets written to CONTROL, PLL1 lock losses and the fence after a solver reset
#include <algorithm>
#include <cinttypes>
#include <map>
#include <string>
#include <vector>

#include "capture_check.hpp"
#include "scenarios.hpp"

namespace tb {

// the solver and capture reset requests held from the bench, in scenarios_units.cpp
namespace units {
extern int64_t reset_from, reset_until;
extern int reset_domains;

// the crossing boundary probes' record, laid out as scenarios_units.cpp defines it
struct Boundary {
  long ups = 0, offered = 0, taken = 0;
  int64_t time = -1;
  bool last_offered = false, last_taken = false;
};
extern std::map<std::string, Boundary> boundaries;
}  // namespace units

namespace resets {

// every change of a request at a synchronizer and of the reset it gives
struct Edge {
  int signal = 0;
  bool level = false;
  int64_t time = 0;
};
std::vector<Edge> edges;

// spans of time in which PLL1's lock is held low
std::vector<std::pair<int64_t, int64_t>> unlocked;

}  // namespace resets

namespace {

using namespace capture_reg;

constexpr int64_t kMicrosecond = 1000000;
constexpr int64_t kHold = 16 * kSysPeriod;
constexpr int64_t kSolPeriod = 40000 / 3;
constexpr int64_t kMemPeriod = 10000;

enum Signal { kSolRequest, kMemRequest, kNetRequest, kRxRequest, kRstSol, kRstMem, kRstNet, kRstRx, kPll1Lock };

const char* const kSignalNames[] = {"reset_sol", "reset_mem",   "reset_net", "reset_rx",   "rst_sol",
                                    "rst_mem",   "rst_net_sys", "rst_rx",    "pll1_locked"};

std::vector<resets::Edge> edges_between(int signal, int64_t from, int64_t to) {
  std::vector<resets::Edge> found;
  for (const resets::Edge& edge : resets::edges)
    if (edge.signal == signal && edge.time >= from && edge.time < to) found.push_back(edge);
  return found;
}

// the single pulse of a signal in a span, or -1 where it has not exactly one
struct Pulse {
  int64_t rise = -1, fall = -1;
  size_t edges = 0;
  bool single() const { return edges == 2 && rise >= 0 && fall > rise; }
};

Pulse pulse_between(int signal, int64_t from, int64_t to) {
  Pulse pulse;
  std::vector<resets::Edge> found = edges_between(signal, from, to);
  pulse.edges = found.size();
  if (found.size() == 2 && found[0].level && !found[1].level) {
    pulse.rise = found[0].time;
    pulse.fall = found[1].time;
  }
  return pulse;
}

std::string describe(int signal, const Pulse& pulse, int64_t origin) {
  if (!pulse.single()) return format("%s changed %zu times", kSignalNames[signal], pulse.edges);
  return format("%s high from %+.1f to %+.1f ns", kSignalNames[signal], (pulse.rise - origin) / 1000.0,
                (pulse.fall - origin) / 1000.0);
}

// CONTROL timing at the synchronizers

struct RequestCase {
  const char* name;
  std::vector<Write> writes;
  int refused = -1;  // index of the write that ends with error
};

void reset_requests(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  Check& check = bench.check("reset_request_timing");
  bench.run_steps(10);

  const uint32_t solver = 1u << lunette::kResetSolver, capture = 1u << lunette::kResetCapture,
                 network = 1u << lunette::kResetNetwork;
  const uint32_t clear = 1u << lunette::kClearTrip, commit = 1u << lunette::kCommit;
  const uint32_t live = lunette::reg::tile(0) + lunette::reg::live(15);
  const std::vector<RequestCase> cases = {
      {"solver", {{kControl, solver}}},
      {"capture", {{kControl, capture}}},
      {"solver and capture in one write", {{kControl, solver | capture}}},
      {"solver twice", {{kControl, solver}, {kControl, solver}}},
      {"capture twice", {{kControl, capture}, {kControl, capture}}},
      {"capture, then solver", {{kControl, capture}, {kControl, solver}}},
      {"solver, then capture", {{kControl, solver}, {kControl, capture}}},
      {"solver with commit", {{kControl, solver | commit}}},
      {"solver with clear", {{kControl, solver | clear}}},
      {"solver, then capture with clear and commit", {{kControl, solver}, {kControl, capture | clear | commit}}, 1},
      {"solver, then a live value", {{kControl, solver}, {live, 0x52535400}}, 1},
      {"capture, then TRIGGER_LEVEL", {{kControl, capture}, {kTriggerLevel, 0x1200}}, 1},
      {"solver, then network", {{kControl, solver}, {kControl, network}}},
      {"all three in one write", {{kControl, solver | capture | network}}},
  };
  const int bit_of[3] = {lunette::kResetSolver, lunette::kResetCapture, lunette::kResetNetwork};
  const int request_of[3] = {kSolRequest, kMemRequest, kNetRequest};
  const int reset_of[3] = {kRstSol, kRstMem, kRstNet};
  const int64_t period_of[3] = {kSolPeriod, kMemPeriod, kSysPeriod};

  long cases_held = 0;
  int64_t rise_offset = -1, gap_least = kNever, gap_most = -1, refusal_longest = -1;
  for (const RequestCase& item : cases) {
    bool network_case = false;
    for (const Write& write : item.writes) network_case = network_case || (write.addr == kControl && (write.data & network));

    int64_t sent = bench.step_start(bench.step_of(bench.now()) + 2);
    Expect judged;
    judged.judged_by_caller = true;
    judged.tries = 1;
    Packet request = write_request(host.epoch(), host.number(), item.writes);
    host.send_at(sent);
    Reply reply = host.call(request, judged, std::string("CONTROL ") + item.name);
    bench.advance(std::max(bench.now(), sent) + 20 * kMicrosecond);
    int64_t until = bench.now();

    // the reply, unless the bridge was reset
    bool held = true;
    if (network_case) {
      held = !reply.answered;
      check.expect(held, format("%s: a reply came from a reset bridge", item.name));
      host.forget();
      if (!host.open(std::string("open after ") + item.name)) return;
    } else {
      uint16_t status = item.refused >= 0 ? kBusError : kDone;
      uint16_t count = uint16_t(item.refused >= 0 ? item.refused : int(item.writes.size()));
      held = reply.answered && reply.bytes == expected_response(request, host.epoch(), status, count);
      check.expect(held, format("%s: reply %s, expected status %u with count %u", item.name,
                                reply.answered ? hex(reply.bytes).c_str() : "missing", status, count));
      if (reply.answered) host.set_number(host.number() + 1);
    }

    // every write of the request on the clk_sys bus, in order
    std::vector<Access> seen;
    for (const Access& access : accesses_after(bench, sent))
      if (seen.size() < item.writes.size() && access.addr == item.writes[seen.size()].addr &&
          access.data == item.writes[seen.size()].data)
        seen.push_back(access);
    bool complete = seen.size() == item.writes.size();
    held = held && complete;
    check.expect(complete, format("%s: %zu of %zu writes seen on the bus", item.name, seen.size(), item.writes.size()));
    if (!complete) continue;
    for (size_t i = 0; i < seen.size(); i++) {
      bool refusal = int(i) == item.refused;
      bool answered = seen[i].error == refusal && (!refusal || seen[i].end - seen[i].start <= 4 * kSysPeriod);
      check.expect(answered, format("%s: write %zu to %06X ended with%s error after %.0f ns", item.name, i,
                                    seen[i].addr, seen[i].error ? "" : "out", (seen[i].end - seen[i].start) / 1000.0));
      held = held && answered;
      if (refusal) refusal_longest = std::max(refusal_longest, seen[i].end - seen[i].start);
      if (i > 0) {
        gap_least = std::min(gap_least, seen[i].end - seen[i - 1].end);
        gap_most = std::max(gap_most, seen[i].end - seen[i - 1].end);
      }
    }

    // A write is answered in the cycle after its decision, so the request
    // must rise at the edge that ends that cycle and fall 16 cycles after the
    // last accepted write of its domain. The domain then leaves reset at the
    // third edge of its own clock.
    for (int domain = 0; domain < 3; domain++) {
      int64_t first = -1, last = -1;
      for (const Access& access : seen)
        if (access.addr == kControl && !access.error && (access.data >> bit_of[domain] & 1)) {
          if (first < 0) first = access.end;
          last = access.end;
        }
      Pulse request_pulse = pulse_between(request_of[domain], sent, until);
      Pulse reset_pulse = pulse_between(reset_of[domain], sent, until);
      if (first < 0) {
        bool quiet = request_pulse.edges == 0 && reset_pulse.edges == 0;
        check.expect(quiet, format("%s: %s and %s without a write", item.name,
                                   describe(request_of[domain], request_pulse, sent).c_str(),
                                   describe(reset_of[domain], reset_pulse, sent).c_str()));
        held = held && quiet;
        continue;
      }
      bool timed = request_pulse.single() && request_pulse.rise == first && request_pulse.fall == last + kHold;
      check.expect(timed, format("%s: %s after the answer to its first write, expected from 0.0 to %+.1f ns after the "
                                 "answer to its last",
                                 item.name, describe(request_of[domain], request_pulse, first).c_str(), kHold / 1000.0));
      int64_t release = reset_pulse.fall - request_pulse.fall;
      bool followed = reset_pulse.single() && reset_pulse.rise == request_pulse.rise &&
                      release > 2 * period_of[domain] && release <= 3 * period_of[domain] + 1;
      check.expect(followed, format("%s: %s, released %.1f ns after the request fell", item.name,
                                    describe(reset_of[domain], reset_pulse, first).c_str(), release / 1000.0));
      held = held && timed && followed;
      if (timed && rise_offset < 0) rise_offset = request_pulse.rise - first;
    }

    // A commit written with a solver reset is dropped by the reset, and none
    // of the others writes one.
    int64_t committed = bench.commit_step_after(sent);
    check.expect(committed < 0, format("%s: a commit reached clk_sol in step %" PRId64, item.name, committed));
    held = held && committed < 0;

    // the RXC copy of the network request equals the clk_sys one
    std::vector<resets::Edge> net = edges_between(kNetRequest, sent, until);
    std::vector<resets::Edge> rx = edges_between(kRxRequest, sent, until);
    bool copies = net.size() == rx.size();
    for (size_t i = 0; copies && i < net.size(); i++) copies = net[i].time == rx[i].time && net[i].level == rx[i].level;
    check.expect(copies, format("%s: reset_rx differs from reset_net (%zu and %zu changes)", item.name, rx.size(),
                                net.size()));
    held = held && copies;
    cases_held += held ? 1 : 0;
  }

  // tiles halted by the solver resets, so load again and run
  if (!bench.load_image(data.image) || !bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 60));
  expect_clear(bench, from, "the run after the resets");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches after the reload", stretch.new_failed()));
  check.summary(format("%ld of %zu requests as expected, each reset request rising %.0f ns after the answer to its "
                       "write and held 16 cycles from the last write of its domain, writes %.0f to %.0f ns apart, "
                       "accesses in the hold refused within %.0f ns, %ld frames after the reload",
                       cases_held, cases.size(), rise_offset / 1000.0, gap_least == kNever ? -1.0 : gap_least / 1000.0,
                       gap_most / 1000.0, refusal_longest / 1000.0, stretch.new_passed()));
}

// Reads met with the first cycle after a held request, network frames after
// a CONTROL request, and what the host reads while a domain is held

units::Boundary boundary_at(const std::string& part) {
  units::Boundary latest;
  for (const auto& [name, seen] : units::boundaries)
    if (name.find(part) != std::string::npos && seen.time > latest.time) latest = seen;
  return latest;
}

// A read of a register of the domain is moved towards the release of a held
// request one clk_sys cycle at a time, in several request phases, until one
// is taken in the first cycle in which the crossing takes transfers again.
void release_read_sweep(Bench& bench, Check& check, int domains, uint32_t addr, const std::string& where,
                        int phases) {
  Host& host = bench.host();
  host.send_at(bench.step_start(bench.step_of(bench.now()) + 2));
  Reply dry = host.read(addr, 1, "read without a reset");
  int64_t access_delay = -1, dry_length = -1;
  for (const Access& item : accesses_after(bench, dry.sent))
    if (item.addr == addr && access_delay < 0) {
      access_delay = item.start - dry.sent;
      dry_length = item.end - item.start;
    }
  check.expect(dry.answered && access_delay > 0, format("the read of %06X without a reset made no access", addr));
  if (access_delay <= 0) return;

  long attempts = 0, refused = 0, taken = 0, wrong = 0;
  int64_t slowest_refusal = -1;
  int hit = -1, hit_phase = -1;
  int phase = 0, shift = -40;
  bool taken_in_phase = false;
  units::reset_domains = domains;
  // a phase runs on after its hit to its first refusal
  for (int attempt = 0; phase < phases && !(hit >= 0 && hit_phase != phase); attempt++) {
    int64_t send = bench.step_start(bench.step_of(bench.now()) + 2) + phase * kSysPeriod;
    int64_t access = send + access_delay;
    units::reset_from = access - 360000 + shift * kSysPeriod;
    units::reset_until = units::reset_from + kHold;
    host.send_at(send);
    Expect judged;
    judged.judged_by_caller = true;
    Reply reply = host.read(addr, 1, "read near the end of a held reset", judged);
    bench.advance(bench.now() + 2 * kMicrosecond);
    attempts++;
    bool done = reply.answered && reply.packet.status == kDone && reply.packet.payload.size() == 4;
    bool refusal = reply.answered && reply.packet.status == kBusError && reply.packet.count == 0;
    check.expect(done || refusal, format("reply %s, expected status 0, or 3 with count 0",
                                         reply.answered ? hex(reply.bytes).c_str() : "missing"));
    const Access* read = nullptr;
    std::vector<Access> seen = accesses_after(bench, send);
    for (const Access& item : seen)
      if (!read && item.addr == addr) read = &item;
    if (refusal && read) slowest_refusal = std::max(slowest_refusal, read->end - read->start);
    if (done && get32(reply.packet.payload.data()) != 0) wrong++;
    refused += refusal ? 1 : 0;
    taken += done ? 1 : 0;
    units::Boundary seen_boundary = boundary_at(where);
    if (hit < 0 && done && seen_boundary.time >= send && seen_boundary.last_offered && seen_boundary.last_taken) {
      hit = shift;
      hit_phase = phase;
    }
    taken_in_phase = taken_in_phase || done;
    shift++;
    if ((refusal && taken_in_phase) || shift > 60) {
      phase++;
      shift = -40;
      taken_in_phase = false;
    }
  }
  units::reset_from = units::reset_until = -1;
  units::reset_domains = 1;
  check.expect(hit >= 0, format("no read of %06X taken in the first cycle after the release in %ld attempts", addr,
                                attempts));
  check.expect(refused > 0 && slowest_refusal >= 0 && slowest_refusal < dry_length,
               format("%ld reads refused, the slowest answered %.0f ns after it started, a read without a reset "
                      "%.0f ns", refused, slowest_refusal / 1000.0, dry_length / 1000.0));
  check.expect(wrong == 0, format("%ld reads after a reset returned other than the reset value 0", wrong));
  check.summary(format("%06X: %ld reads, %ld refused within %.0f ns (%.0f ns without a reset), %ld taken with the "
                       "reset value, one taken in the first cycle after the release at request phase %d and reset "
                       "shift %d",
                       addr, attempts, refused, slowest_refusal / 1000.0, dry_length / 1000.0, taken, hit_phase, hit));
}

struct Registers {
  bool ok = false;
  uint32_t status = 0, fault = 0;
};

Registers status_and_fault(Host& host, const std::string& what) {
  Registers read;
  Reply reply = host.read(lunette::reg::kStatus, 2, "STATUS and FAULT " + what);
  read.ok = reply.answered && reply.packet.status == kDone && reply.packet.payload.size() == 8;
  if (read.ok) {
    read.status = get32(reply.packet.payload.data());
    read.fault = get32(reply.packet.payload.data() + 4);
  }
  return read;
}

void reset_release_access(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  const uint32_t live = lunette::reg::tile(0) + lunette::reg::live(15);
  bench.run_steps(5);

  // STATUS, FAULT and refused reads while each domain is held in reset
  {
    Check& check = bench.check("status_in_reset");
    Expect refused;
    refused.status = kBusError;
    refused.count = 0;
    struct Held {
      int domains;
      uint32_t status;
      uint32_t refused_addr;
    };
    const std::vector<Held> holds = {{1, 0x1F, live}, {2, 0x2B, kTriggerLevel}, {3, 0x3F, live}};
    std::string report;
    for (const Held& item : holds) {
      if (bench.trip_pin() && !bench.clear_trip()) return;
      units::reset_domains = item.domains;
      units::reset_from = bench.now() + 2 * kMicrosecond;
      units::reset_until = units::reset_from + 60 * kMicrosecond;
      bench.advance(units::reset_from + kMicrosecond);
      Registers during = status_and_fault(host, format("while domains %d are held", item.domains));
      uint32_t fault_want = (item.domains & 1) ? 0x100 : 0;
      check.expect(during.ok && during.status == item.status && during.fault == fault_want,
                   format("domains %d held: STATUS %02X, FAULT %03X, expected %02X and %03X", item.domains,
                          during.status, during.fault, item.status, fault_want));
      host.read(item.refused_addr, 1, format("%06X while domains %d are held", item.refused_addr, item.domains),
                refused);
      Reply fence = host.read(kPostedStatus, 1, format("POSTED_STATUS while domains %d are held", item.domains));
      check.expect(fence.answered && fence.packet.status == kDone && fence.packet.payload.size() == 4 &&
                       get32(fence.packet.payload.data()) == 0,
                   format("domains %d held: POSTED_STATUS %s, expected 0", item.domains,
                          fence.answered ? hex(fence.bytes).c_str() : "not answered"));
      bool inside = bench.now() < units::reset_until;
      check.expect(inside, format("domains %d held: the reads ended %.1f us after the release", item.domains,
                                  (bench.now() - units::reset_until) / 1e6));
      bench.advance(units::reset_until + 2 * kMicrosecond);
      units::reset_from = units::reset_until = -1;
      units::reset_domains = 1;
      Registers after = status_and_fault(host, format("after domains %d were held", item.domains));
      uint32_t trip_bit = bench.trip_pin() ? 0x04 : 0;
      check.expect(after.ok && after.status == (0x0Bu | trip_bit),
                   format("after domains %d were held: STATUS %02X, expected %02X", item.domains, after.status,
                          0x0Bu | trip_bit));
      report += format("%s%d: %02X then %02X", report.empty() ? "" : ", ", item.domains, during.status, after.status);
    }
    check.summary("STATUS while held and after, by held domains (1 solver, 2 capture): " + report);
  }

  // reads in the first cycle after the release, held as a CONTROL write holds it
  if (!bench.clear_trip()) return;
  {
    Check& check = bench.check("release_read_capture");
    bench.advance(bench.now() + 300 * kMicrosecond);
    release_read_sweep(bench, check, 2, kTriggerLevel, "u_mem_crossing", 10);
  }
  {
    Check& check = bench.check("release_read_solver");
    release_read_sweep(bench, check, 1, live, "u_sol_crossing.u_boundary_probe", 5);
  }

  // network: an ARP request met with the release of a CONTROL reset, moved
  // 8 ns later at each attempt
  if (bench.trip_pin() && !bench.clear_trip()) return;
  {
    Check& check = bench.check("release_network_control");
    const uint32_t network = 1u << lunette::kResetNetwork;
    Bytes arp_request = wire(ethernet(kBroadcast, kHostMac, kTypeArp, arp(1, kHostMac, kHostIp, 0, kBoardIp)));
    int64_t release_delay = -1;
    int answered_at = -1;
    long attempts = 0, silent_resets = 0;
    int64_t gap = kNever;
    bool up_taken = false;
    for (int delay = -1; delay <= 120 && answered_at < 0; delay++) {
      bench.other_frames().clear();
      int64_t base = bench.step_start(bench.step_of(bench.now()) + 2);
      Packet request = write_request(host.epoch(), host.number(), {{kControl, network}});
      host.send_payload(encode(request), base);
      int frame = -1;
      if (delay >= 0) frame = bench.send_frame(arp_request, base + release_delay - 400000 + delay * kSysPeriod);
      bench.advance(base + 12 * kMicrosecond);
      Pulse reset_pulse = pulse_between(kRstNet, base, bench.now());
      silent_resets += reset_pulse.single() ? 1 : 0;
      bool replied = false;
      for (const Parsed& item : bench.other_frames())
        replied = replied || (item.kind == Parsed::kArp && item.arp_operation == 2 && item.target_ip == kHostIp);
      bench.datagrams().clear();
      host.forget();
      if (!host.open("open after a network reset")) return;
      if (delay < 0) {
        // the first reset only times the release from the request's frame
        release_delay = reset_pulse.single() ? reset_pulse.fall - base : -1;
        check.expect(release_delay > 0, "the network reset written to CONTROL never released");
        if (release_delay <= 0) return;
        continue;
      }
      attempts++;
      units::Boundary seen = boundary_at("u_net");
      if (!replied || seen.time < base) continue;
      answered_at = delay;
      up_taken = seen.last_offered && seen.last_taken;
      gap = bench.frame_end(frame) - bench.frame_length(arp_request.size()) - seen.time;
    }
    check.expect(silent_resets == attempts + 1, format("%ld of %ld CONTROL writes reset the network domain once",
                                                       silent_resets, attempts + 1));
    check.expect(answered_at > 0, format("first ARP request answered at attempt %d, expected earlier ones refused",
                                         answered_at));
    check.expect(up_taken, "the receive FIFO took no word in its first cycle after the release");
    check.expect(gap != kNever && gap <= 4 * kSysPeriod,
                 format("the first frame answered started %.0f ns after the first cycle of the receive FIFO",
                        gap == kNever ? -1.0 : gap / 1000.0));
    check.expect(!bench.trip_pin() && (bench.fault_register() & (1u << lunette::kPhyClockLost)) == 0,
                 format("trip %d, FAULT %03X after network resets", bench.trip_pin(), bench.fault_register()));
    check.summary(format("%ld CONTROL network resets, released %.0f ns after the request's frame started, the first "
                         "ARP request answered %.0f ns before the release plus %d clk_sys cycles, starting %.0f ns "
                         "after the first cycle of the receive FIFO",
                         attempts + 1, release_delay / 1000.0, 400.0, answered_at,
                         gap == kNever ? -1.0 : gap / 1000.0));
  }
  bench.run_steps(steps(options, 5));
}

// PLL1 lock loss alone and against a capture reset written to CONTROL

void pll1_lock_loss(Bench& bench, const Options& options) {
  Check& check = bench.check("pll1_lock_loss");
  CaptureCheck capture(bench, check);
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  capture.harvest();
  if (!capture.wait_initialized(400 * kMicrosecond)) return;
  Host& host = bench.host();
  Stretch stretch(bench);
  int64_t start = bench.now();
  const uint32_t capture_bit = 1u << lunette::kResetCapture;

  // the CONTROL write's own timing from its request's send
  int64_t send = bench.step_start(bench.step_of(bench.now()) + 2);
  host.send_at(send);
  if (!host.write({{kControl, capture_bit}}, "capture reset without a lock loss")) return;
  int64_t answer_delay = -1;
  for (const Access& item : accesses_after(bench, send))
    if (item.addr == kControl && answer_delay < 0) answer_delay = item.end - send;
  check.expect(answer_delay > 0, "the capture reset made no CONTROL write");
  if (answer_delay <= 0) return;

  struct LockCase {
    const char* name;
    int64_t from, to;  // lock low, from the answer to the CONTROL write
    bool write;        // a CONTROL capture reset at all
  };
  const std::vector<LockCase> cases = {
      {"lost in the hold, back in the hold", 5 * kSysPeriod, 10 * kSysPeriod, true},
      {"lost before the write, back in the hold", -2 * kMicrosecond, 5 * kSysPeriod, true},
      {"lost in the hold, back after it", 5 * kSysPeriod, 60 * kMicrosecond, true},
      {"lost in the last cycle of the hold, back after it", kHold - kSysPeriod, 3 * kMicrosecond, true},
      {"lost without a reset", 0, 5 * kMicrosecond, false},
  };
  Expect refused;
  refused.status = kBusError;
  refused.count = 0;
  long held = 0;
  for (const LockCase& item : cases) {
    capture.advance_to(bench.now() + 5 * kMicrosecond);
    send = bench.step_start(bench.step_of(bench.now()) + 2);
    int64_t answer = send + answer_delay;
    resets::unlocked = {{answer + item.from, answer + item.to}};
    if (answer + item.from < bench.now() + kMicrosecond) {
      check.fail(format("%s: the lock loss was asked for %.1f us ahead, less than the driver's wait", item.name,
                        (answer + item.from - bench.now()) / 1e6));
      return;
    }
    bool ok = true;
    if (item.write) {
      host.send_at(send);
      ok = host.write({{kControl, capture_bit}}, std::string("capture reset, lock ") + item.name);
    }
    capture.advance_to(std::max(bench.now(), answer + 5 * kMicrosecond));

    // What the host sees while the lock is still low
    if (item.to > 40 * kMicrosecond) {
      Registers during = status_and_fault(host, "while PLL1 is out of lock");
      check.expect(during.ok && during.status == 0x29 && during.fault == 0,
                   format("%s: STATUS %02X and FAULT %03X while PLL1 is out of lock, expected 29 and 000", item.name,
                          during.status, during.fault));
      std::vector<Write> level = {{kTriggerLevel, 0x1300}};
      Reply write = host.write_pairs(level, refused, "TRIGGER_LEVEL while PLL1 is out of lock");
      host.read(capture_reg::kStatus, 1, "CAPTURE_STATUS while PLL1 is out of lock", refused);
      ok = ok && write.answered && bench.now() < answer + item.to;
      check.expect(bench.now() < answer + item.to, format("%s: the accesses ended %.1f us after the lock returned",
                                                          item.name, (bench.now() - answer - item.to) / 1e6));
    }
    capture.advance_to(std::max(bench.now(), answer + item.to + 2 * kMicrosecond));
    resets::unlocked.clear();

    // The lock falls when asked and returns when the model next sets it. The
    // capture domain is held from the earlier of the request and the lock
    // loss until the later of the request's fall and the lock's return.
    int64_t window_from = std::min(send, answer + item.from);
    std::vector<resets::Edge> lock = edges_between(kPll1Lock, window_from, bench.now());
    bool lock_ok = lock.size() == 2 && !lock[0].level && lock[1].level && lock[0].time == answer + item.from &&
                   lock[1].time >= answer + item.to && lock[1].time <= answer + item.to + 40000;
    check.expect(lock_ok, format("%s: pll1_locked changed %zu times, expected low from %+.1f ns and back within 40 ns "
                                 "of %+.1f ns",
                                 item.name, lock.size(), item.from / 1000.0, item.to / 1000.0));
    if (!lock_ok) continue;
    Pulse request_pulse = pulse_between(kMemRequest, window_from, bench.now());
    Pulse reset_pulse = pulse_between(kRstMem, window_from, bench.now());
    int64_t rise = item.write ? std::min(answer, lock[0].time) : lock[0].time;
    int64_t fall = item.write ? std::max(answer + kHold, lock[1].time) : lock[1].time;
    bool request_ok = item.write ? request_pulse.single() && request_pulse.rise == answer &&
                                       request_pulse.fall == answer + kHold
                                 : request_pulse.edges == 0;
    // The model returns the lock on a clk_mem edge, which the synchronizer
    // counts as its first when the lock ends the reset.
    int64_t release = reset_pulse.fall - fall;
    int64_t shortest = fall == lock[1].time ? 2 * kMemPeriod : 2 * kMemPeriod + 1;
    bool reset_ok = reset_pulse.single() && reset_pulse.rise == rise && release >= shortest &&
                    release <= 3 * kMemPeriod;
    check.expect(request_ok, format("%s: %s", item.name, describe(kMemRequest, request_pulse, answer).c_str()));
    check.expect(reset_ok, format("%s: %s from the answer, expected from %+.1f ns to 2 or 3 clk_mem cycles after %+.1f ns",
                                  item.name, describe(kRstMem, reset_pulse, answer).c_str(), (rise - answer) / 1000.0,
                                  (fall - answer) / 1000.0));
    Registers after = status_and_fault(host, "after the lock returned");
    check.expect(after.ok && after.status == 0x0B && after.fault == 0,
                 format("%s: STATUS %02X and FAULT %03X after the lock returned, expected 0B and 000", item.name,
                        after.status, after.fault));
    held += ok && request_ok && reset_ok && after.status == 0x0B ? 1 : 0;
  }

  // a region 4 access in flight when the lock is lost ends with error
  {
    send = bench.step_start(bench.step_of(bench.now()) + 2);
    host.send_at(send);
    Reply dry = host.write_pairs({{kTriggerLevel, 0x1400}}, Expect(), "TRIGGER_LEVEL without a lock loss");
    int64_t access_delay = -1, access_length = -1;
    for (const Access& item : accesses_after(bench, send))
      if (item.addr == kTriggerLevel && access_delay < 0) {
        access_delay = item.start - send;
        access_length = item.end - item.start;
      }
    check.expect(dry.answered && access_delay > 0, "TRIGGER_LEVEL without a lock loss made no access");
    send = bench.step_start(bench.step_of(bench.now()) + 2);
    int64_t access = send + access_delay;
    resets::unlocked = {{access + 5 * kSysPeriod, access + 20 * kMicrosecond}};
    host.send_at(send);
    Expect lost;
    lost.status = kBusError;
    lost.count = 0;
    host.write_pairs({{kTriggerLevel, 0x1500}}, lost, "TRIGGER_LEVEL in flight at a lock loss");
    const Access* flight = nullptr;
    std::vector<Access> seen = accesses_after(bench, send);
    for (const Access& item : seen)
      if (!flight && item.addr == kTriggerLevel) flight = &item;
    bool ended = flight && flight->error && flight->start == access && flight->end - flight->start <= access_length;
    check.expect(ended, format("TRIGGER_LEVEL in flight at the lock loss: %s",
                               !flight ? "never seen"
                                       : format("started %+.0f ns from the dry run, ended with%s error after %.0f ns",
                                                (flight->start - access) / 1000.0, flight->error ? "" : "out",
                                                (flight->end - flight->start) / 1000.0)
                                             .c_str()));
    capture.advance_to(std::max(bench.now(), access + 22 * kMicrosecond));
    resets::unlocked.clear();
    held += ended ? 1 : 0;
  }

  // the capture domain works again after its power-up
  if (!capture.wait_initialized(400 * kMicrosecond)) return;
  capture.forget_ring();
  if (!capture.control(kArm, "arm after the lock losses")) return;
  int64_t armed_from = bench.step_of(capture.control_sent()), armed_to = bench.step_of(capture.control_answered());
  capture.run_steps(steps(options, 40));
  if (!capture.control(kStop, "stop after the lock losses")) return;
  CaptureRegisters stopped = capture.registers("capture registers after the stop");
  uint32_t last = stopped.write_position ? (stopped.write_position - 1) / kPacketSteps : 0;
  bool read = stopped.write_position > 0 && capture.read(0, last, "readout after the lock losses");
  bool aligned = read && capture.align(0, armed_from, armed_to);
  CaptureCheck::Match match;
  if (aligned) match = capture.compare(0, stopped.write_position);
  check.expect(aligned && match.mismatched == 0 && match.missing == 0 && match.compared > 0 &&
                   stopped.samples_lost == 0,
               format("after the lock losses: %ld ring steps match the pins, %ld differ, %ld missing, SAMPLES_LOST %u",
                      match.compared, match.mismatched, match.missing, stopped.samples_lost));
  expect_clear(bench, start, "the PLL1 lock losses");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches across the lock losses", stretch.new_failed()));
  check.summary(format("%ld of %zu lock losses as expected, the capture reset from the earlier of request and lock "
                       "loss to the later of their ends, STATUS 29 while out of lock, %ld ring steps after them match "
                       "the pins, no trip",
                       held, cases.size() + 1, match.compared));
}


// Posted writes lost in a solver reset and the fence that follows

// when the executor took the response of each write of a request, by address
std::vector<int64_t> landing_times(Bench& bench, int64_t from, const std::vector<uint32_t>& addrs) {
  std::vector<int64_t> times(addrs.size(), -1);
  for (const Landing& landing : bench.landings())
    if (landing.time >= from && landing.write)
      for (size_t i = 0; i < addrs.size(); i++)
        if (landing.addr == addrs[i] && times[i] < 0) times[i] = landing.done;
  return times;
}

void reset_fence(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  bench.run_steps(5);

  // coefficients are written only while the tiles are halted
  if (!host.write({{kControl, 1u << lunette::kResetSolver}}, "solver reset before the posted writes")) return;
  bench.advance(bench.now() + 2 * kMicrosecond);

  // Twelve writes in one request. The acknowledge of the fourth is held at
  // the tile, so three have run, one is running and eight wait in the queue
  // when the held solver reset comes.
  {
    Check& check = bench.check("fence_after_held_write");
    std::vector<Write> writes;
    std::vector<uint32_t> addrs;
    for (int i = 0; i < 12; i++) {
      addrs.push_back(lunette::reg::tile(0) + lunette::reg::coefficient(12, 1024 + i));
      writes.push_back({addrs.back(), 0x46454E00u + uint32_t(i)});
    }
    Packet request = write_request(host.epoch(), host.number(), writes);
    int64_t sent = bench.now();
    host.send_payload(encode(request), sent);
    auto landed = [&]() {
      long count = 0;
      for (int64_t time : landing_times(bench, sent, addrs)) count += time >= 0 ? 1 : 0;
      return count;
    };
    if (!bench.wait_for([&] { return landed() >= 3; }, 40 * kMicrosecond, "three posted writes landing")) return;
    bench.hold_register_ack(true);
    auto acknowledged = [&]() {
      size_t count = 0;
      for (const Access& access : accesses_after(bench, sent))
        for (const Write& write : writes) count += access.addr == write.addr && access.data == write.data ? 1 : 0;
      return count;
    };
    if (!bench.wait_for([&] { return acknowledged() == writes.size(); }, 20 * kMicrosecond, "every write acknowledged"))
      return;
    int64_t ran_before = landed();
    units::reset_domains = 1;
    units::reset_from = bench.now() + kSysPeriod;
    units::reset_until = units::reset_from + kHold;
    bench.advance(bench.now() + 40 * kSysPeriod);
    bench.hold_register_ack(false);
    units::reset_from = units::reset_until = -1;

    Packet reply;
    Bytes bytes;
    bool answered = host.receive(reply, bytes, 40 * kMicrosecond);
    bench.advance(bench.now() + 2 * kMicrosecond);
    std::vector<int64_t> times = landing_times(bench, sent, addrs);
    int first_not_run = -1;
    for (size_t i = 0; i < times.size() && first_not_run < 0; i++)
      if (times[i] < 0) first_not_run = int(i);
    long ran = 0;
    for (int64_t time : times) ran += time >= 0 ? 1 : 0;
    uint16_t count = answered ? reply.count : 0xFFFF;
    if (answered) host.set_number(host.number() + 1);
    check.expect(answered && reply.number == request.number &&
                     bytes == expected_response(request, host.epoch(), kBusError, uint16_t(first_not_run)),
                 format("reply %s, expected status 3 with count %d", answered ? hex(bytes).c_str() : "missing",
                        first_not_run));
    check.expect(ran == ran_before && ran == 3 && first_not_run == 3,
                 format("%ld writes ran before the hold was released and %ld in all, the first not run is %d, "
                        "expected 3",
                        ran_before, ran, first_not_run));
    check.summary(format("12 posted writes, the fourth held at the tile and the solver reset with eight queued: %ld "
                         "ran, the fence reported index %u and the first write that did not run is %d",
                         ran, count, first_not_run));
  }

  // A bulk write of 40 coefficients with the held reset moved one clk_sys
  // cycle at a time across word 24. Each fence must give k such that every
  // word below k ran, a word at k or above ran at most 60 ns before the
  // reset, and every word that ran earlier than that lies below k.
  {
    Check& check = bench.check("fence_after_bulk_write");
    const int words = 40, aim = 24;
    const int64_t recent = 60000;
    std::vector<uint32_t> data_words, addrs;
    for (int i = 0; i < words; i++) {
      addrs.push_back(lunette::reg::tile(0) + lunette::reg::coefficient(12, 1088 + i));
      data_words.push_back(0x42554C00u + uint32_t(i));
    }
    int64_t send = bench.step_start(bench.step_of(bench.now()) + 2);
    host.send_at(send);
    Packet dry_request = bulk_request(host.epoch(), host.number(), addrs[0], data_words);
    Reply dry = host.call(dry_request, Expect(), "bulk write without a reset");
    if (dry.answered && dry.packet.status == kDone) host.set_number(host.number() + 1);
    std::vector<int64_t> dry_times = landing_times(bench, send, addrs);
    check.expect(dry.answered && dry_times[aim] > 0, "the bulk write without a reset did not run");
    if (!dry.answered || dry_times[aim] <= 0) return;
    int64_t aim_offset = dry_times[aim] - send;

    long attempts = 0, exact = 0, held = 0;
    int least_k = words, most_k = -1, widest = 0;
    for (int shift = -10; shift <= 10; shift++) {
      send = bench.step_start(bench.step_of(bench.now()) + 2);
      units::reset_domains = 1;
      units::reset_from = send + aim_offset - 30000 + shift * kSysPeriod;
      units::reset_until = units::reset_from + kHold;
      host.send_at(send);
      Expect judged;
      judged.judged_by_caller = true;
      Packet request = bulk_request(host.epoch(), host.number(), addrs[0], data_words);
      Reply reply = host.call(request, judged, "bulk write across a solver reset");
      bench.advance(bench.now() + 2 * kMicrosecond);
      units::reset_from = units::reset_until = -1;
      attempts++;
      if (reply.answered) host.set_number(host.number() + 1);

      int64_t reset = bench.reset_rise_after(send);
      std::vector<int64_t> times = landing_times(bench, send, addrs);
      int k = reply.answered && reply.packet.status == kBusError ? int(reply.packet.count) : -1;
      bool shaped = k >= 0 && reply.bytes == expected_response(request, host.epoch(), kBusError, uint16_t(k));
      check.expect(shaped && reset != kNever,
                   format("shift %d: reply %s, expected status 3 with the index of a lost word", shift,
                          reply.answered ? hex(reply.bytes).c_str() : "missing"));
      if (!shaped || reset == kNever) continue;
      int first_not_run = words;
      for (int i = words - 1; i >= 0; i--)
        if (times[size_t(i)] < 0) first_not_run = i;
      std::string broken;
      int breaks = 0;
      for (int i = 0; i < words; i++) {
        int64_t time = times[size_t(i)];
        // a response taken at the edge that asserts the reset counts as running
        bool ran = time >= 0 && time <= reset;
        std::string fault;
        if (i < k && !ran) fault = format(" word %d below k did not run", i);
        if (i >= k && ran && time <= reset - recent)
          fault = format(" word %d at or above k answered %.1f ns before the reset", i, (reset - time) / 1000.0);
        if (time > reset) fault = format(" word %d ran after the reset", i);
        if (!fault.empty() && breaks++ < 3) broken += fault + ",";
      }
      bool rule = breaks == 0;
      check.expect(rule, format("shift %d, fence index %d, first word not run %d:%s %d words break the rule", shift, k,
                                first_not_run, broken.c_str(), breaks));
      held += rule ? 1 : 0;
      exact += k == first_not_run ? 1 : 0;
      least_k = std::min(least_k, k);
      most_k = std::max(most_k, k);
      widest = std::max(widest, first_not_run - k);
      bench.note(format("shift %d: fence index %d, first word not run %d", shift, k, first_not_run));
    }
    check.expect(least_k < aim && most_k > aim, format("the resets met words %d to %d only", least_k, most_k));
    check.summary(format("%ld bulk writes of %d words with a solver reset moved across word %d: %ld kept the rule, "
                         "fence index %d to %d, equal to the first word not run in %ld, at most %d below it",
                         attempts, words, aim, held, least_k, most_k, exact, widest));
  }

  // load again and run
  if (!bench.load_image(data.image) || !bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 40));
  expect_clear(bench, from, "the run after the fences");
  bench.check("fence_after_bulk_write")
      .expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
              format("%ld frame mismatches after the reload", stretch.new_failed()));
}

}  // namespace

Registration reset_scenarios({
    {"reset_requests", reset_requests},
    {"reset_release_access", reset_release_access},
    {"pll1_lock_loss", pll1_lock_loss},
    {"reset_fence", reset_fence},
});

}  // namespace tb

extern "C" void tb_reset_edge(int signal, int level, long long time) {
  tb::resets::edges.push_back({signal, level != 0, time});
}

extern "C" long long tb_pll1_lock_change(long long time) {
  long long next = time + 1000000;
  for (const auto& span : tb::resets::unlocked) {
    if (span.first > time) next = std::min<long long>(next, span.first);
    if (span.second > time) next = std::min<long long>(next, span.second);
  }
  return next;
}

extern "C" int tb_pll1_unlocked(long long time) {
  for (const auto& span : tb::resets::unlocked)
    if (time >= span.first && time < span.second) return 1;
  return 0;
}
