// Scenarios where two requests meet on one register or resource
#include <cinttypes>

#include "capture_check.hpp"
#include "scenarios.hpp"

namespace tb {

namespace {

constexpr int64_t kMicrosecond = 1000000;
constexpr uint16_t kOtherPort = kHostPort + 1;

long readout_packets(Bench& bench) {
  long count = 0;
  for (const Bytes& bytes : bench.datagrams()) count += bytes.size() > 3 && bytes[3] == kReadoutPacket ? 1 : 0;
  bench.datagrams().clear();
  return count;
}

bool capture_initialized(Bench& bench) {
  int64_t deadline = bench.now() + 400 * kMicrosecond;
  while (bench.now() < deadline) {
    uint32_t status = 0;
    if (bench.host().read_word(capture_reg::kStatus, status, "CAPTURE_STATUS until initialized") &&
        (status & capture_reg::kInitialized))
      return true;
    bench.advance(bench.now() + 20 * kMicrosecond);
  }
  bench.check("flow").fail("the SDRAM was not initialized within 400 us");
  return false;
}

// bulk and register writes of one coefficient, executed in request order

void coefficient_order(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bench.power_up()) return;
  bench.start_gates(data.file.pwm);
  Host& host = bench.host();
  Check& check = bench.check("coefficient_order");

  // lane 3 of tile 1, topology 30, before the case is loaded and while both tiles are halted
  const uint32_t base = lunette::reg::tile(1) + lunette::reg::coefficient(3, int(lunette::coefficient_word(30, 0, 0)));
  Reply bulk = host.call(bulk_request(host.epoch(), host.number(), base, {bits(1.0f), bits(2.0f), bits(3.0f), bits(4.0f)}),
                         Expect(), "bulk write of four coefficients");
  if (bulk.answered) host.set_number(host.number() + 1);
  host.write_pairs({{base + 4, bits(-5.0f)}}, Expect(), "register write of the second coefficient");
  host.write_pairs({{base + 8, bits(6.0f)}, {base + 8, bits(-7.0f)}}, Expect(),
                   "two writes of the third coefficient in one request");
  Reply last = host.call(bulk_request(host.epoch(), host.number(), base + 12, {bits(8.0f)}), Expect(),
                         "bulk write of the fourth coefficient");
  if (last.answered) host.set_number(host.number() + 1);

  Expect want;
  want.words = {bits(1.0f), bits(-5.0f), bits(-7.0f), bits(8.0f)};
  want.words_known = true;
  Reply reply = host.read(base, 4, "the four coefficients read back", want);
  check.expect(reply.answered && reply.bytes == expected_response(read_request(host.epoch(), host.number() - 1, base, 4),
                                                                  host.epoch(), kDone, 4, want.words),
               "the coefficients do not hold the value of the request executed last");
  check.summary("bulk then register write, two pairs to one word, register then bulk write, read back in order");

  // the case loaded over them and run, so the tiles see the words the load left
  if (!bench.load_image(data.image)) return;
  if (!bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 20));
  expect_clear(bench, from, "the run after the coefficient writes");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches after the load", stretch.new_failed()));
}

// a second host on another UDP port, during the first host's stream

void two_hosts(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  if (!capture_initialized(bench)) return;
  Host& host = bench.host();
  Check& check = bench.check("two_hosts");
  bench.other_frames().clear();

  auto send_other = [&](const Packet& request) {
    bench.send_frame(host_datagram(encode(request), kOtherPort), 0);
    bench.request_sent(bench.now());
  };
  auto other_reply = [&](Packet& packet, Bytes& bytes) {
    bool found = bench.wait_for(
        [&] {
          for (const Parsed& frame : bench.other_frames())
            if (frame.kind == Parsed::kUdp && frame.destination_port == kOtherPort) return true;
          return false;
        },
        60 * kMicrosecond, "a reply to the second host", true);
    if (!found) return false;
    for (auto item = bench.other_frames().begin(); item != bench.other_frames().end(); ++item) {
      if (item->kind != Parsed::kUdp || item->destination_port != kOtherPort) continue;
      bytes = item->payload;
      bench.other_frames().erase(item);
      std::string error;
      return decode(bytes, packet, error);
    }
    return false;
  };
  auto stray_packets = [&] {
    long count = 0;
    for (const Parsed& frame : bench.other_frames())
      count += frame.kind == Parsed::kUdp && frame.payload.size() > 3 && frame.payload[3] == kReadoutPacket ? 1 : 0;
    return count;
  };

  // stale request of the second host while the first host's stream runs
  Expect stream;
  stream.count = 32;
  Reply started = host.call(readout_request(host.epoch(), host.number(), 0, 31), stream, "readout of 32 packets");
  if (started.answered) host.set_number(host.number() + 1);
  bench.advance(bench.now() + 20 * kMicrosecond);
  long before = readout_packets(bench);
  Packet stale = write_request(host.epoch() + 100, 1, {{lunette::reg::tile(0) + lunette::reg::live(15), 0x484F5301}});
  send_other(stale);
  Packet packet;
  Bytes bytes;
  bool answered = other_reply(packet, bytes);
  check.expect(answered && bytes == expected_response(stale, stale.epoch, kStale, 0),
               "stale request of the second host: " + (answered ? hex(bytes) : std::string("no reply")));
  bench.advance(bench.now() + 400 * kMicrosecond);
  long after = readout_packets(bench);
  check.expect(before > 0 && after > 0 && before + after == 32 && stray_packets() == 0,
               format("%ld packets to the first host before the second host's request and %ld after it, %ld to the "
                      "second host, expected all 32 to the first host",
                      before, after, stray_packets()));

  // the second host opens during another stream, which stops it
  uint32_t first_epoch = host.epoch();
  stream.count = 256;
  started = host.call(readout_request(host.epoch(), host.number(), 0, 255), stream, "readout of 256 packets");
  if (started.answered) host.set_number(host.number() + 1);
  bench.advance(bench.now() + 20 * kMicrosecond);
  long streamed = readout_packets(bench);
  Packet open = open_request(0x484F535400000002ull);
  send_other(open);
  answered = other_reply(packet, bytes);
  uint32_t second_epoch = packet.epoch;
  check.expect(answered && packet.kind == (kOpen | 0x80) && second_epoch != first_epoch &&
                   bytes == expected_response(open, second_epoch, kDone, 0),
               format("open of the second host answered %s with epoch %u, the first host's epoch is %u",
                      answered ? hex(bytes).c_str() : "nothing", second_epoch, first_epoch));
  int64_t opened = bench.now();
  bench.advance(bench.now() + 100 * kMicrosecond);
  long late = readout_packets(bench);
  check.expect(streamed > 0 && late <= 1 && streamed + late < 256,
               format("%ld packets before the second host's open, %ld after its reply, expected at most the one on the "
                      "wire",
                      streamed, late));

  // the first host is stale now, and its write has no effect
  size_t landed = bench.landings().size();
  Expect refused;
  refused.status = kStale;
  refused.count = 0;
  Reply rejected = host.write_pairs({{lunette::reg::tile(0) + lunette::reg::live(15), 0x484F5302}}, refused,
                                    "write of the first host after the second host's open");
  check.expect(rejected.answered && rejected.packet.status == kStale && bench.landings().size() == landed,
               "the first host's write after the second host's open was not rejected as stale without effect");

  // the first host takes the session back, and the second host is stale
  host.forget();
  if (!host.open("the first host opens again")) return;
  Packet second = write_request(second_epoch, 1, {{lunette::reg::tile(0) + lunette::reg::live(15), 0x484F5303}});
  send_other(second);
  answered = other_reply(packet, bytes);
  check.expect(answered && bytes == expected_response(second, second_epoch, kStale, 0) &&
                   bench.landings().size() == landed,
               "request of the second host after the first host opened again: " +
                   (answered ? hex(bytes) : std::string("no reply")));
  check.expect(stray_packets() == 0, format("%ld readout packets went to the second host", stray_packets()));
  check.summary(format("packets %ld and %ld around a stale request of the second host, %ld then %ld around its open "
                       "(%.1f us), epochs %u, %u and %u",
                       before, after, streamed, late, (opened - started.received) / 1e6, first_epoch, second_epoch,
                       host.epoch()));
  bench.run_steps(steps(options, 10));
}

// host trigger while a readout stream runs

void trigger_in_readout(Bench& bench, const Options& options) {
  using namespace capture_reg;
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  if (!capture_initialized(bench)) return;
  Host& host = bench.host();
  Check& check = bench.check("trigger_in_readout");

  const uint32_t post = 100;
  if (!host.write({{kTriggerMode, 0}, {kPostTrigger, post}, {kCaptureControl, kArm}}, "arm")) return;
  bench.run_steps(steps(options, 100));
  uint32_t position = 0;
  if (!host.read_word(kWritePosition, position, "WRITE_POSITION before the readout")) return;
  int64_t position_step = bench.step_of(bench.now());

  Expect stream;
  stream.count = 32;
  Reply started = host.call(readout_request(host.epoch(), host.number(), 0, 31), stream, "readout of 32 packets");
  if (started.answered) host.set_number(host.number() + 1);
  bench.advance(bench.now() + 30 * kMicrosecond);
  long before = readout_packets(bench);
  size_t taken = host.packets().size();
  Reply trigger = host.write_pairs({{kCaptureControl, kTriggerNow}}, Expect(), "host trigger in the stream");
  long during = long(host.packets().size() - taken);
  bench.advance(bench.now() + 400 * kMicrosecond);
  long after = readout_packets(bench);
  check.expect(trigger.answered && before > 0 && after > 0 && before + during + after == 32,
               format("%ld packets before the trigger's request, %ld while it was answered and %ld after, expected 32 "
                      "with the reply between two",
                      before, during, after));

  // the trigger marks the step of its write and the ring stops post steps later
  int64_t deadline = bench.now() + (post + 50) * kStep;
  uint32_t status = 0;
  while (host.read_word(kStatus, status, "CAPTURE_STATUS until done") && !(status & kFinished) &&
         bench.now() < deadline)
    bench.run_steps(10);
  Reply registers = host.read(kWritePosition, 3, "positions after the trigger");
  if (!registers.answered || registers.packet.payload.size() != 12) {
    check.fail("WRITE_POSITION, TRIGGER_POSITION and STEPS_WRITTEN were not read");
    return;
  }
  uint32_t written = get32(registers.packet.payload.data());
  uint32_t triggered = get32(registers.packet.payload.data() + 4);
  int64_t earliest = int64_t(position) + bench.step_of(trigger.sent) - position_step - 1;
  int64_t latest = int64_t(position) + bench.step_of(trigger.received) - position_step + 2;
  check.expect(status == (kTriggered | kFinished | kInitialized),
               format("CAPTURE_STATUS %02X after the trigger", status));
  check.expect(int64_t(triggered) >= earliest && int64_t(triggered) <= latest && written == triggered + post + 1,
               format("TRIGGER_POSITION %u, expected %" PRId64 " to %" PRId64 ", WRITE_POSITION %u", triggered,
                      earliest, latest, written));
  expect_clear(bench, started.sent, "the readout and the trigger");
  check.summary(format("%ld, %ld and %ld packets around the trigger, TRIGGER_POSITION %u, WRITE_POSITION %u", before,
                       during, after, triggered, written));
}

// a readout that replaces a running stream, and its repeat

void readout_in_readout(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  if (!capture_initialized(bench)) return;
  Host& host = bench.host();
  Check& check = bench.check("readout_in_readout");

  Expect first;
  first.count = 64;
  Reply started = host.call(readout_request(host.epoch(), host.number(), 0, 63), first, "readout of 64 packets");
  if (started.answered) host.set_number(host.number() + 1);
  bench.advance(bench.now() + 30 * kMicrosecond);
  long before = readout_packets(bench);

  // The second readout's reply and packets pass through the host, which
  // keeps every packet of either readout by its index.
  Expect second;
  second.count = 4;
  Packet replacing = readout_request(host.epoch(), host.number(), 100, 103);
  long stray = host.stray_packets();
  Reply replaced = host.call(replacing, second, "readout of 4 packets during the stream");
  if (replaced.answered) host.set_number(host.number() + 1);
  bench.advance(bench.now() + 100 * kMicrosecond);
  Packet packet;
  Bytes bytes;
  check.expect(!host.receive(packet, bytes, 1), "a reply came after the second readout");
  long old_during = 0, new_packets = 0;
  for (const auto& [index, payload] : host.packets()) {
    old_during += index < 64 ? 1 : 0;
    new_packets += index >= 100 && index <= 103 ? 1 : 0;
  }
  long old_after = host.stray_packets() - stray;
  check.expect(before > 0 && before + old_during < 64 && old_after == 0 && new_packets == 4,
               format("%ld packets of the first readout before the second, %ld while it was answered, %ld after its "
                      "reply, and %ld of the 4 packets of the second",
                      before, old_during, old_after, new_packets));

  // a repeat of the second readout gets its cached reply and no packets
  Reply repeated = host.call(replacing, second, "the second readout repeated");
  bench.advance(bench.now() + 60 * kMicrosecond);
  long again = readout_packets(bench) + host.stray_packets() - stray;
  check.expect(repeated.answered && repeated.bytes == replaced.bytes && again == 0,
               format("the repeated readout %s and was followed by %ld packets",
                      repeated.answered && repeated.bytes == replaced.bytes ? "got the cached reply" : "got another reply",
                      again));
  check.summary(format("%ld packets of the first readout, %ld of the second, %ld after its repeat",
                       before + old_during, new_packets, again));
  bench.run_steps(steps(options, 5));
}

// COLUMNS above the step's room, written to a running tile

void columns_running(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);
  Check& check = bench.check("columns_running");
  const uint32_t address = lunette::reg::tile(0) + lunette::reg::kColumns;
  const uint32_t columns = image_value(data, address, 0);
  const uint32_t over = lunette::kColumnLimit + 1;

  int64_t sent = bench.now();
  if (bench.send_timed({{address, over}}, 40, bench.step_of(sent) + 2, format("COLUMNS %u on the running tile", over)) < 0)
    return;
  bench.run_steps(4);
  int64_t landed = -1;
  for (const Landing& landing : bench.landings())
    if (landing.time >= sent && landing.addr == address && landing.data == over) landed = landing.step;
  int64_t trip = bench.trip_fall_after(sent);
  uint32_t fault = bench.fault_register();
  check.expect(landed >= 0 && trip != kNever && bench.step_of(trip) == landed + 1 &&
                   (fault & (1u << lunette::kOverrun0)),
               format("COLUMNS write landed in step %" PRId64 ", trip in step %" PRId64 ", FAULT %03X, expected the "
                      "overrun in the next step",
                      landed, trip == kNever ? -1 : bench.step_of(trip), fault));

  // the column count restored, the fault clears and the run goes on
  if (!bench.send({{address, columns}}, "COLUMNS restored")) return;
  bench.run_steps(2);
  if (!bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 40));
  expect_clear(bench, from, "the run after COLUMNS was restored");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches after COLUMNS was restored", stretch.new_failed()));
  check.summary(format("COLUMNS %u (%u before) landed in step %" PRId64 ", trip in step %" PRId64
                       ", %ld channel frames after the restore",
                       over, columns, landed, trip == kNever ? -1 : bench.step_of(trip), stretch.new_passed()));
}

Registration meet_scenarios({
    {"coefficient_order", coefficient_order},
    {"two_hosts", two_hosts},
    {"trigger_in_readout", trigger_in_readout},
    {"readout_in_readout", readout_in_readout},
    {"columns_running", columns_running},
});

}  // namespace

}  // namespace tb
