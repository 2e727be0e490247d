// Scenarios of the network stack and the UDP bridge
#include <poll.h>
#include <unistd.h>

#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <map>
#include <nlohmann/json.hpp>

#include "scenarios.hpp"

namespace tb {

namespace {

using nlohmann::json;

const uint32_t kTarget = lunette::reg::tile(0) + lunette::reg::live(15);

struct Counters {
  uint32_t received = 0, dropped = 0, bad = 0, sent = 0;
  bool ok = false;
};

Counters read_counters(Bench& bench, const std::string& what) {
  Counters counters;
  Reply reply = bench.host().read(net_reg::kFramesReceived, 4, what);
  if (!reply.answered || reply.packet.status != kDone || reply.packet.payload.size() != 16) return counters;
  const uint8_t* data = reply.packet.payload.data();
  counters.received = get32(data);
  counters.dropped = get32(data + 4);
  counters.bad = get32(data + 8);
  counters.sent = get32(data + 12);
  counters.ok = true;
  return counters;
}

// frames of other kinds than the host's datagrams, up to a time
std::vector<Parsed> other_frames_until(Bench& bench, int64_t time) {
  bench.advance(std::max(bench.now(), time));
  std::vector<Parsed> found(bench.other_frames().begin(), bench.other_frames().end());
  bench.other_frames().clear();
  return found;
}

// ARP and ICMP answered

void arp_icmp(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.other_frames().clear();

  Check& arp_check = bench.check("arp_reply");
  bench.send_frame(wire(ethernet(kBroadcast, kHostMac, kTypeArp, arp(1, kHostMac, kHostIp, 0, kBoardIp))), 0);
  bench.send_frame(wire(ethernet(kBroadcast, kHostMac, kTypeArp, arp(1, kHostMac, kHostIp, 0, kBoardIp + 1))), 0);
  std::vector<Parsed> frames = other_frames_until(bench, bench.now() + 30 * 1000000);
  long replies = 0;
  for (const Parsed& frame : frames) {
    bool ok = frame.kind == Parsed::kArp && frame.arp_operation == 2 && frame.destination == kHostMac &&
              frame.sender_mac == kBoardMac && frame.sender_ip == kBoardIp && frame.target_mac == kHostMac &&
              frame.target_ip == kHostIp;
    arp_check.expect(ok, format("frame of kind %d, ARP operation %u to %012" PRIX64 " for %08X", int(frame.kind),
                                frame.arp_operation, frame.destination, frame.target_ip));
    replies++;
  }
  arp_check.expect(replies == 1, format("%ld replies to a request for the board and one for another address", replies));
  arp_check.summary(format("%ld reply to two requests", replies));

  Check& icmp = bench.check("icmp_echo");
  for (size_t size : {size_t(56), kMaxUdpPayload}) {
    Bytes payload(size);
    for (size_t i = 0; i < size; i++) payload[i] = uint8_t(i * 7 + size);
    uint16_t sequence = uint16_t(size);
    bench.send_frame(wire(ethernet(kBoardMac, kHostMac, kTypeIpv4,
                                   ipv4(kHostIp, kBoardIp, kProtocolIcmp, icmp_echo(8, 0x4C4E, sequence, payload)))),
                     0);
    frames = other_frames_until(bench, bench.now() + 60 * 1000000);
    bool found = false;
    for (const Parsed& frame : frames) {
      bool ok = frame.kind == Parsed::kIcmp && frame.icmp_type == 0 && frame.icmp_code == 0 &&
                frame.icmp_identifier == 0x4C4E && frame.icmp_sequence == sequence && frame.payload == payload &&
                frame.destination == kHostMac && frame.destination_ip == kHostIp;
      icmp.expect(ok, format("frame of kind %d, ICMP type %u, sequence %u, %zu data bytes", int(frame.kind),
                             frame.icmp_type, frame.icmp_sequence, frame.payload.size()));
      found = found || ok;
    }
    icmp.expect(found, format("no echo reply to an echo request of %zu data bytes", size));
  }
  icmp.summary("echo requests of 56 and 1,472 data bytes answered with their data");
  bench.run_steps(steps(options, 20));
}

// frames the stack must ignore, and its counters

void foreign_frames(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("foreign_frames");
  Counters before = read_counters(bench, "counters before");

  // a request that would write the marker, in frames that must not reach the bridge
  const uint32_t marker = 0x464F5200;
  auto request = [&](uint32_t tag) {
    return encode(write_request(bench.host().epoch(), bench.host().number(), {{kTarget, marker + tag}}));
  };
  Bytes other_mac = wire(ethernet(0x024C4E540002ull, kHostMac, kTypeIpv4,
                                  ipv4(kHostIp, kBoardIp, kProtocolUdp, udp(kHostIp, kBoardIp, kHostPort, kBoardPort,
                                                                            request(1)))));
  Bytes bad_fcs = host_datagram(request(2));
  bad_fcs.back() ^= 0x80;
  Bytes wrong_port = host_datagram(request(3), kHostPort, kBoardPort + 1);
  Bytes other_ip = wire(ethernet(kBoardMac, kHostMac, kTypeIpv4,
                                 ipv4(kHostIp, kBoardIp + 1, kProtocolUdp,
                                      udp(kHostIp, kBoardIp + 1, kHostPort, kBoardPort, request(4)))));
  int64_t sent = bench.now();
  for (const Bytes& frame : {other_mac, bad_fcs, wrong_port, other_ip}) bench.send_frame(frame, 0);
  bench.advance(bench.now() + 40 * 1000000);

  bool quiet = bench.host().quiet_for(10 * 1000000);
  long landed = 0;
  for (const Landing& landing : bench.landings())
    if (landing.time >= sent && (landing.data & 0xFFFFFF00) == marker) landed++;
  check.expect(quiet && landed == 0, format("%ld marker writes landed, %s", landed, quiet ? "no reply" : "a reply came"));

  // The second read is itself a good frame for us, and the first read's reply
  // has been sent by then. Wrong port and other IP are good frames for our MAC.
  Counters after = read_counters(bench, "counters after");
  check.expect(before.ok && after.ok, "the counters could not be read");
  check.expect(after.received - before.received == 3 && after.bad - before.bad == 1 &&
                   after.dropped == before.dropped && after.sent - before.sent == 1,
               format("received +%u, bad +%u, dropped +%u, sent +%u; expected +3, +1, +0, +1",
                      after.received - before.received, after.bad - before.bad, after.dropped - before.dropped,
                      after.sent - before.sent));
  check.summary(format("other MAC, bad FCS, wrong port and other IP ignored, FRAMES_RECEIVED %u, FRAMES_BAD %u, "
                       "FRAMES_SENT %u",
                       after.received, after.bad, after.sent));
  bench.run_steps(steps(options, 20));
}

// session rules, rejects, cache and malformed requests

void session_rules(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  Check& check = bench.check("session");

  Reply before = host.read(net_reg::kRequestsExecuted, 5, "protocol counters before");
  auto counter = [](const Reply& reply, int index) {
    return reply.packet.payload.size() >= size_t(4 * index + 4) ? get32(reply.packet.payload.data() + 4 * index) : 0u;
  };

  // a repeated nonce keeps the session, a new one advances the epoch
  uint32_t epoch = host.epoch();
  Reply again = host.open_nonce(host.nonce(), "open repeating the session's nonce");
  check.expect(again.answered && again.packet.epoch == epoch,
               format("open with the session's nonce answered with epoch %u, session epoch %u", again.packet.epoch, epoch));
  size_t landed = bench.landings().size();
  check.expect(host.write({{kTarget, 0x53455301}}, "write after the repeated open"),
               "the expected number changed on an open with the session's nonce");
  if (!host.open("open with a new nonce")) return;
  check.expect(host.epoch() != epoch, "a new nonce kept the epoch");

  // stale epoch
  Expect stale;
  stale.status = kStale;
  stale.count = 0;
  host.call(write_request(epoch, host.number(), {{kTarget, 0x53455302}}), stale, "request with the old epoch");

  // wrong number
  Expect wrong;
  wrong.status = kWrongNumber;
  wrong.count = 0;
  host.call(write_request(host.epoch(), host.number() + 5, {{kTarget, 0x53455303}}), wrong, "request ahead of its number");

  // cached repeat: the same bytes again and no second bus access
  Packet request = write_request(host.epoch(), host.number(), {{kTarget, 0x53455304}});
  Reply first = host.call(request, Expect(), "write to repeat");
  host.set_number(host.number() + 1);
  Reply repeat = host.call(request, Expect(), "repeated write");
  check.expect(first.answered && repeat.answered && first.bytes == repeat.bytes,
               "the repeated request got another reply than the first");

  // malformed requests leave the expected number
  Expect malformed_reply;
  malformed_reply.status = kMalformed;
  malformed_reply.count = 0;
  std::vector<Packet> bad;
  Packet unknown = commit_request(host.epoch(), host.number());
  unknown.kind = 0x09;
  bad.push_back(unknown);
  bad.push_back(read_request(host.epoch(), host.number(), lunette::reg::kId, 257));
  bad.push_back(read_request(host.epoch(), host.number(), lunette::reg::kId + 2, 1));
  Packet short_bulk = bulk_request(host.epoch(), host.number(), kTarget, {1, 2});
  short_bulk.count = 3;
  bad.push_back(short_bulk);
  bad.push_back(readout_request(host.epoch(), host.number(), 10, 9));
  bad.push_back(readout_request(host.epoch(), host.number(), 0, 256));
  for (const Packet& packet : bad) host.call(packet, malformed_reply, format("malformed request of kind %02X", packet.kind));

  // wrong magic and version get no reply
  Bytes magic = encode(write_request(host.epoch(), host.number(), {{kTarget, 0x53455305}}));
  magic[0] = 0x4D;
  Bytes version = encode(write_request(host.epoch(), host.number(), {{kTarget, 0x53455306}}));
  version[2] = 2;
  host.send_payload(magic);
  host.send_payload(version);
  check.expect(host.quiet_for(30 * 1000000), "a packet with a wrong magic or version was answered");

  check.expect(host.write({{kTarget, 0x53455307}}, "write after the malformed requests"),
               "the expected number moved on a malformed request");
  long marked = 0;
  std::vector<uint32_t> seen;
  for (size_t i = landed; i < bench.landings().size(); i++)
    if ((bench.landings()[i].data & 0xFFFFFF00) == 0x53455300) seen.push_back(bench.landings()[i].data & 0xFF);
  marked = long(seen.size());
  check.expect(seen == std::vector<uint32_t>({1, 4, 7}),
               format("%ld marked writes landed, expected those of 1, 4 and 7 once each", marked));

  // counters: executed, stale, number, malformed, cached
  Reply after = host.read(net_reg::kRequestsExecuted, 5, "protocol counters after");
  uint32_t executed = counter(after, 0) - counter(before, 0), stale_count = counter(after, 1) - counter(before, 1),
           number_count = counter(after, 2) - counter(before, 2), malformed_count = counter(after, 3) - counter(before, 3),
           cached = counter(after, 4) - counter(before, 4);
  // Executed are the first counter read, which is counted after it has read
  // the counters, and the writes 1, 4 and 7. The two opens count nowhere,
  // and the wrong magic and version count as malformed.
  size_t malformed_want = bad.size() + 2;
  check.expect(executed == 4 && stale_count == 1 && number_count == 1 && malformed_count == malformed_want &&
                   cached == 1,
               format("executed +%u, stale +%u, wrong number +%u, malformed +%u, cached +%u; expected +4, +1, +1, "
                      "+%zu, +1",
                      executed, stale_count, number_count, malformed_count, cached, malformed_want));
  check.summary(format("repeated and new nonce, stale, wrong number, cached repeat, %zu malformed and 2 undecodable "
                       "requests as the documents give",
                       bad.size()));
  bench.run_steps(steps(options, 20));
}

// power-on: nothing reaches the board until the PHY has a gigabit link

// FAULT, STATUS and NET_STATUS over the protocol
struct BoardState {
  uint32_t fault = 0, status = 0, net_status = 0;
  bool ok = false;
};

BoardState read_state(Bench& bench, const std::string& what) {
  BoardState state;
  Host& host = bench.host();
  state.ok = host.read_word(lunette::reg::kFault, state.fault, "FAULT " + what) &&
             host.read_word(lunette::reg::kStatus, state.status, "STATUS " + what) &&
             host.read_word(net_reg::kNetStatus, state.net_status, "NET_STATUS " + what);
  return state;
}

// An open sent without a link is dropped by the PHY, so no reply and no
// frame at all may come from the board.
bool unreachable(Bench& bench, int64_t wait) {
  bench.host().send_payload(encode(open_request(bench.host().next_nonce())));
  bench.advance(bench.now() + wait);
  bool silent = bench.datagrams().empty() && bench.other_frames().empty();
  bench.datagrams().clear();
  bench.other_frames().clear();
  return silent;
}

// the first poll after the link is read in full
bool wait_poll(Bench& bench, long polls) {
  long reads = (bench.mdio().reads() / 6 + polls) * 6;
  bool done = bench.wait_for([&] { return bench.mdio().reads() >= reads; }, 3 * kMillisecond, "a PHY status poll");
  bench.advance(bench.now() + 2 * kSysPeriod * 64);
  return done;
}

void power_on(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  Check& check = bench.check("power_on");
  MdioPhy& phy = bench.mdio();

  auto rxc_or_release = [&] { return bench.phy_reset_released() || bench.phy().last_rise() > 0; };
  if (!bench.wait_for(rxc_or_release, 12 * kMillisecond, "PHY reset release")) return;
  check.expect(bench.phy_reset_released(),
               format("RXC rose at %.3f us, while the PHY was in reset", bench.phy().last_rise() / 1e6));
  uint32_t fault_at_release = bench.fault_register();
  bench.advance(bench.now() + 100 * kStep);
  check.expect(unreachable(bench, 40 * kStep), "the board answered before the PHY had a link");
  if (!bench.wait_for([&] { return phy.link(); }, 4 * kMillisecond, "PHY link")) return;
  int64_t link = bench.now();
  check.expect(bench.trip_rise_after(0) == kNever && bench.trip_pin(), "trip released before the link came up");
  check.expect(phy.restarts() == 1 && phy.speed() == 1000,
               format("%ld restarts, link at %d Mb/s", phy.restarts(), phy.speed()));

  // The first poll after the restart ends about 300 us after it, so the
  // first requests still see NET_STATUS as it was reset.
  bench.advance(bench.now() + 2 * kStep);
  if (!bench.host().open("open once the link is up")) return;
  BoardState first = read_state(bench, "at the first contact");
  bool before_poll = phy.reads() < 6;
  check.expect(first.ok && first.fault == 0x140 && first.status == 0x0F && first.net_status == 0x16 && before_poll,
               format("FAULT %03X, STATUS %02X, NET_STATUS %02X at the first contact, %ld MDIO reads; expected 140, "
                      "0F and 16 before the first poll",
                      first.fault, first.status, first.net_status, phy.reads()));
  if (!wait_poll(bench, 1)) return;
  BoardState polled = read_state(bench, "after the first poll");
  check.expect(polled.ok && polled.fault == 0x140 && polled.net_status == 0x1D,
               format("FAULT %03X, NET_STATUS %02X after the first poll; expected 140 and 1D", polled.fault,
                      polled.net_status));

  // the clear takes once RXC runs
  bench.start_gates(data.file.pwm);
  if (!bench.load_image(data.image)) return;
  if (!bench.clear_trip()) return;
  bench.check("flow").expect(bench.run_window() >= 0, "the model never saw a tile start");
  BoardState cleared = read_state(bench, "after the clear");
  check.expect(cleared.ok && cleared.fault == 0 && cleared.status == 0x0B,
               format("FAULT %03X, STATUS %02X after the clear; expected 000 and 0B", cleared.fault, cleared.status));
  int64_t from = bench.now();
  bench.run_steps(steps(options, 50));
  expect_clear(bench, from, "the run after power-on");
  check.summary(format("FAULT %03X at the PHY reset release, link %.3f ms after it, FAULT %03X STATUS %02X NET_STATUS "
                       "%02X at the first contact, NET_STATUS %02X after the first poll, trip cleared",
                       fault_at_release, (link - bench.phy_reset_time()) / 1e9, first.fault, first.status,
                       first.net_status, polled.net_status));
}

// a partner without 1000BASE-T: no link, and the board is not reachable

void partner_without_gigabit(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  Check& check = bench.check("partner_100");
  MdioPhy& phy = bench.mdio();
  bench.set_partner(100);

  if (!bench.wait_for([&] { return bench.phy_reset_released(); }, 12 * kMillisecond, "PHY reset release")) return;
  if (!bench.wait_for([&] { return phy.negotiations() >= 1; }, 3 * kMillisecond, "a negotiation")) return;
  if (!wait_poll(bench, 1)) return;
  bool silent = unreachable(bench, 100 * kStep);
  if (!wait_poll(bench, 1)) return;
  check.expect(!phy.link() && phy.speed() == 0 && bench.phy().speed() == 0,
               format("link at %d Mb/s with a 100 Mb/s partner", phy.speed()));
  check.expect(phy.restricted() && phy.reg(5) == 0x41E1 && phy.reg(10) == 0x3000,
               format("registers 4, 9, 5 and 10 at %04X, %04X, %04X, %04X", phy.reg(4), phy.reg(9), phy.reg(5),
                      phy.reg(10)));
  check.expect(silent, "the board answered an open, or sent a frame, without a link");
  check.expect(bench.trip_rise_after(0) == kNever && bench.trip_pin() && bench.fault_register() == 0x140,
               format("trip %d, FAULT %03X without a link; expected asserted since power-on and 140", bench.trip_pin(),
                      bench.fault_register()));

  // A gigabit partner is then plugged in. The polls so far saw no link, so
  // NET_STATUS shows that until the next one.
  bench.set_partner(1000);
  if (!bench.wait_for([&] { return phy.link(); }, 100 * kStep, "PHY link with a gigabit partner")) return;
  bench.advance(bench.now() + 2 * kStep);
  if (!bench.host().open("open with a gigabit partner")) return;
  BoardState before = read_state(bench, "with a gigabit partner, before the next poll");
  long reads = phy.reads();
  check.expect(before.ok && before.fault == 0x140 && before.status == 0x0F && before.net_status == 0x1E,
               format("FAULT %03X, STATUS %02X, NET_STATUS %02X; expected 140, 0F and 1E", before.fault, before.status,
                      before.net_status));
  check.expect(reads % 6 == 0, format("a poll was under way (%ld reads) while the registers were read", reads));

  bench.start_gates(data.file.pwm);
  if (!bench.load_image(data.image)) return;
  if (!bench.clear_trip()) return;
  bench.check("flow").expect(bench.run_window() >= 0, "the model never saw a tile start");
  if (!wait_poll(bench, 1)) return;
  BoardState after = read_state(bench, "after the clear and a poll");
  check.expect(after.ok && after.fault == 0 && after.net_status == 0x1D,
               format("FAULT %03X, NET_STATUS %02X after the clear and a poll; expected 000 and 1D", after.fault,
                      after.net_status));
  int64_t from = bench.now();
  bench.run_steps(steps(options, 50));
  expect_clear(bench, from, "the run with a gigabit partner");

  // the 100 Mb/s partner again: the link drops and RXC falls to 2.5 MHz
  int64_t dropped = bench.now();
  bench.set_partner(100);
  bench.run_steps(3);
  int64_t trip = bench.trip_fall_after(dropped);
  check.expect(trip != kNever && trip - dropped <= kStep && bench.fault_register() == 0x040 && !phy.link(),
               format("trip %.0f ns after the link dropped, FAULT %03X; expected within 1 us and 040",
                      trip == kNever ? -1.0 : (trip - dropped) / 1000.0, bench.fault_register()));
  check.expect(unreachable(bench, 40 * kStep), "the board answered after the link dropped");
  check.summary(format("no link and no reply with a 100 Mb/s partner, trip asserted, FAULT 140, NET_STATUS %02X when "
                       "a gigabit partner came, %02X after the clear and a poll, trip %.0f ns after the link dropped "
                       "again",
                       before.net_status, after.net_status, trip == kNever ? -1.0 : (trip - dropped) / 1000.0));
}

// health registers

void health(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  Check& check = bench.check("health");

  // the first status poll follows the advertisement writes, a poll period after the PHY reset
  bool polled = bench.wait_for([&] { return bench.mdio().reads() >= 6; }, 3 * kMillisecond, "the first PHY status poll");
  bench.advance(bench.now() + 20 * 1000000);
  bench.check("mdio").expect(polled, format("%ld MDIO reads 3 ms after the PHY reset, one poll reads 6",
                                            bench.mdio().reads()));

  Expect fixed;
  fixed.words = {0x1D, kBoardIp, uint32_t(kBoardMac >> 32), uint32_t(kBoardMac)};
  fixed.words_known = true;
  Reply reply = host.read(net_reg::kNetStatus, 4, "NET_STATUS, IP_ADDRESS, MAC_HIGH and MAC_LOW", fixed);
  check.expect(reply.answered && reply.packet.status == kDone, "network status registers were not read");

  uint32_t epoch = 0, dropped = 0, bad = 0;
  host.read_word(net_reg::kEpoch, epoch, "EPOCH");
  host.read_word(net_reg::kFramesDropped, dropped, "FRAMES_DROPPED");
  host.read_word(net_reg::kFramesBad, bad, "FRAMES_BAD");
  check.expect(epoch == host.epoch(), format("EPOCH reads %u, the session's epoch is %u", epoch, host.epoch()));
  check.expect(dropped == 0 && bad == 0, format("FRAMES_DROPPED %u and FRAMES_BAD %u on a clean link", dropped, bad));

  // STATUS with both PLLs locked, the timebase aligned, no trip and no domain in reset
  Check& status_check = bench.check("status_register");
  uint32_t status = 0, fault = 0;
  bool read_ok = host.read_word(lunette::reg::kStatus, status, "STATUS") &&
                 host.read_word(lunette::reg::kFault, fault, "FAULT");
  status_check.expect(read_ok && !bench.trip_pin() && status == 0x0B && fault == 0,
                      format("STATUS %02X and FAULT %03X with the trip %s, expected STATUS 0B and FAULT 000", status,
                             fault, bench.trip_pin() ? "asserted" : "clear"));

  // every request and reply is one frame each way
  Counters first = read_counters(bench, "frame counters");
  Counters second = read_counters(bench, "frame counters again");
  check.expect(second.received - first.received == 1 && second.sent - first.sent == 1,
               format("one request and one reply between two reads moved FRAMES_RECEIVED by %u and FRAMES_SENT by %u",
                      second.received - first.received, second.sent - first.sent));
  check.expect(second.received >= uint32_t(host.requests()) && second.sent >= uint32_t(host.requests()) - 1,
               format("FRAMES_RECEIVED %u and FRAMES_SENT %u after %ld requests", second.received, second.sent,
                      host.requests()));

  // the IP address register moves the board, and power-on is its only reset
  check.summary(format("NET_STATUS %02X, EPOCH %u, FRAMES_RECEIVED %u, FRAMES_SENT %u",
                       reply.packet.payload.size() >= 4 ? get32(reply.packet.payload.data()) : 0, epoch,
                       second.received, second.sent));
  bench.run_steps(steps(options, 20));
}

// network reset in the middle of a bulk load and of a readout

bool reopen_after_reset(Bench& bench, Check& check, uint32_t old_epoch, const Packet& lost) {
  Expect stale;
  stale.status = kStale;
  stale.count = 0;
  Reply again = bench.host().call(lost, stale, "request repeated after the network reset");
  check.expect(again.answered && again.packet.status == kStale, "the request from before the reset was not refused as stale");
  bench.host().forget();
  if (!bench.host().open("open after the network reset")) return false;
  uint32_t epoch = 0;
  bench.host().read_word(net_reg::kEpoch, epoch, "EPOCH after the network reset");
  check.expect(bench.host().epoch() != old_epoch && epoch == bench.host().epoch(),
               format("epoch %u before the reset, %u after it, EPOCH reads %u", old_epoch, bench.host().epoch(), epoch));
  return true;
}

void network_reset_load(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bench.power_up()) return;
  bench.start_gates(data.file.pwm);
  Check& check = bench.check("network_reset_in_load");

  // Half of the image, then a bulk write of 256 zero coefficients to a
  // topology that the case does not use. The network reset is forced while
  // that request executes, so it cuts the request and not between two.
  std::vector<Write> writes;
  for (const lunette::ImageLine& line : data.image)
    if (!line.commit) writes.push_back({line.addr, line.data});
  std::vector<Write> half(writes.begin(), writes.begin() + long(writes.size() / 2));
  if (!bench.send(half, "first half of the image")) return;
  uint32_t old_epoch = bench.host().epoch();
  uint32_t base = lunette::reg::tile(0) + lunette::reg::coefficient(0, 1024);
  Packet reset = bulk_request(old_epoch, bench.host().number(), base, std::vector<uint32_t>(256, 0));
  size_t landed = bench.landings().size();
  int64_t sent = bench.now();
  bench.host().send_payload(encode(reset));
  bench.wait_for([&] { return bench.landings().size() >= landed + 40; }, 200 * 1000000, "the bulk write to execute");
  bench.pulse_network_reset();
  bool quiet = bench.host().quiet_for(60 * 1000000);
  long words = 0;
  for (size_t i = landed; i < bench.landings().size(); i++)
    words += bench.landings()[i].addr >= base && bench.landings()[i].addr < base + 1024 ? 1 : 0;
  check.expect(quiet && words >= 40 && words < 256,
               format("%ld of 256 words landed around the reset, %s", words, quiet ? "no reply" : "a reply came"));
  check.expect(bench.network_reset_after(sent) != kNever, "the network domain never went through a reset");
  // FAULT bit 6 is still latched from power-on, so the monitor itself is watched
  check.expect(bench.phy_lost_after(sent) == kNever,
               format("PHY clock lost %.3f us after a network reset", (bench.phy_lost_after(sent) - sent) / 1e6));
  if (!reopen_after_reset(bench, check, old_epoch, reset)) return;

  // load again from the start and run
  if (!bench.load_image(data.image)) return;
  if (!bench.clear_trip()) return;
  bench.check("flow").expect(bench.run_window() >= 0, "the model never saw a tile start");
  int64_t from = bench.now();
  Stretch stretch(bench);
  bench.run_steps(steps(options, 100));
  expect_clear(bench, from, "the run after the reload");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches after the reload", stretch.new_failed()));
  check.summary(format("reset after %zu of %zu image words and %ld of 256 bulk words, epoch %u to %u, %ld channel "
                       "frames after the reload",
                       half.size(), writes.size(), words, old_epoch, bench.host().epoch(), stretch.new_passed()));
}

void network_reset_readout(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(5);
  Check& check = bench.check("network_reset_in_readout");
  Host& host = bench.host();

  // a long readout, and the reset between two of its packets
  uint32_t old_epoch = host.epoch();
  Expect stream;
  stream.count = 256;
  Reply reply = host.call(readout_request(old_epoch, host.number(), 0, 255), stream, "readout of 256 packets");
  if (reply.answered && (reply.packet.status == kDone || reply.packet.status == kBusError))
    host.set_number(host.number() + 1);
  check.expect(reply.answered && reply.packet.status == kDone, "the readout of 256 packets was not started");
  if (!reply.answered || reply.packet.status != kDone) return;
  int64_t from = bench.now();
  bench.advance(bench.now() + 30 * 1000000);
  long before = 0;
  for (const Bytes& bytes : bench.datagrams()) before += bytes.size() > 3 && bytes[3] == kReadoutPacket ? 1 : 0;
  bench.datagrams().clear();

  Packet reset = write_request(old_epoch, host.number(), {{kControl, 1u << lunette::kResetNetwork}});
  Expect silent;
  silent.judged_by_caller = true;
  silent.tries = 1;
  int64_t sent = bench.now();
  Reply lost = host.call(reset, silent, "network reset in the readout");
  int64_t reset_time = bench.network_reset_after(sent);
  check.expect(!lost.answered && reset_time != kNever, "the network reset was answered or never happened");

  // A packet that started before the reset may still end, none may start after it.
  bench.advance(bench.now() + 50 * 1000000);
  long after = 0;
  for (const Bytes& bytes : bench.datagrams()) after += bytes.size() > 3 && bytes[3] == kReadoutPacket ? 1 : 0;
  bench.datagrams().clear();
  int64_t last = host.last_packet_time();
  check.expect(before > 0 && after == 0 && (last < 0 || reset_time == kNever || last <= reset_time + 9 * 1000000),
               format("%ld packets before the reset, %ld after it, the last ending %.1f us after the reset", before,
                      after, (last - reset_time) / 1e6));
  expect_clear(bench, from, "the readout and the network reset");
  check.expect(!bench.trip_pin() && (bench.fault_register() & (1u << lunette::kPhyClockLost)) == 0,
               format("trip %d and FAULT %03X after a network reset", bench.trip_pin(), bench.fault_register()));
  if (!reopen_after_reset(bench, check, old_epoch, reset)) return;

  // loading works again
  uint32_t source = lunette::reg::tile(0) + lunette::reg::live(0);
  uint32_t stepped = bits(value(image_value(data, source, 0)) * 1.05f);
  int64_t reload = bench.now();
  if (!bench.send({{source, stepped}}, "live value after the reset")) return;
  Reply commit = host.commit("commit after the reset");
  check.expect(commit.answered && bench.commit_step_after(reload) >= 0, "the commit after the reset was not taken");
  check.expect(host.readout(0, 3, "readout after the reset"), "a readout after the reset did not complete");
  bench.run_steps(steps(options, 40));
  expect_clear(bench, reload, "the run after the reset");
  check.summary(format("%ld packets before the reset, none after, epoch %u to %u", before, old_epoch, host.epoch()));
}

// host watchdog fed by requests alone, then silent

void watchdog_fed(Bench& bench, const Options&) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("watchdog_fed");
  int64_t from = bench.now();
  for (int i = 0; i < 8; i++) {
    bench.advance(bench.now() + 2 * kMillisecond);
    uint32_t step = 0;
    bench.host().read_word(lunette::reg::kStep, step, "STEP to feed the watchdog");
  }
  int64_t fed = bench.now();
  check.expect(bench.trip_fall_after(from) == kNever,
               format("trip asserted %.3f ms after the start of 16 ms of requests 2 ms apart",
                      (bench.trip_fall_after(from) - from) / 1e9));
  check.summary(format("%.1f ms of requests 2 ms apart without a trip", (fed - from) / 1e9));
}

// protocol counterexamples of the models, replayed at the top level

struct Expected {
  bool packet = false;
  Bytes bytes;        // replies, with the epoch filled in at arrival
  std::string epoch;  // name to bind, for an open reply
  uint32_t seq = 0, index = 0;
  std::string packet_epoch;
};

class Replay {
 public:
  Replay(Bench& bench, Check& check) : bench_(bench), check_(check) {}

  void run(const json& cases, const std::string& name);

 private:
  uint64_t nonce(const std::string& name) {
    auto found = nonces_.find(name);
    if (found != nonces_.end()) return found->second;
    return nonces_[name] = bench_.host().next_nonce();
  }
  uint32_t data(const std::string& name) {
    auto found = data_.find(name);
    if (found != data_.end()) return found->second;
    return data_[name] = 0x43580000 + uint32_t(data_.size()) + 1;
  }
  bool epoch(const std::string& name, uint32_t& out) {
    auto found = epochs_.find(name);
    if (found == epochs_.end()) return false;
    out = found->second;
    return true;
  }
  Packet request(const json& send);
  void expect(const json& list, const Packet& sent);
  void collect(int64_t timeout);
  void take(const Bytes& bytes);

  Bench& bench_;
  Check& check_;
  std::map<std::string, uint64_t> nonces_;
  std::map<std::string, uint32_t> data_;
  std::map<std::string, uint32_t> epochs_;
  std::deque<Expected> replies_;
  std::vector<Expected> packets_;
};

Packet Replay::request(const json& send) {
  std::string kind = send.at("kind");
  uint32_t number = send.value("seq", 0u);
  uint32_t epoch_value = 0;
  if (send.contains("epoch") && !epoch(send.at("epoch"), epoch_value))
    check_.fail("epoch " + send.at("epoch").get<std::string>() + " used before a reply bound it");
  if (kind == "open") return open_request(nonce(send.at("nonce")));
  if (kind == "write") return write_request(epoch_value, number, {{kTarget, data(send.at("data"))}});
  if (kind == "readout") return readout_request(epoch_value, number, send.at("first"), send.at("last"));
  check_.fail("unknown frame kind " + kind);
  return Packet();
}

void Replay::expect(const json& list, const Packet& sent) {
  for (const json& item : list) {
    std::string kind = item.at("kind");
    Expected want;
    if (kind == "packet") {
      want.packet = true;
      want.packet_epoch = item.at("epoch");
      want.seq = item.at("seq");
      want.index = item.at("index");
      packets_.push_back(want);
      continue;
    }
    if (kind == "open_reply") {
      want.bytes = expected_response(open_request(nonce(item.at("nonce"))), 0, kDone, 0);
      want.epoch = item.at("epoch");
    } else {
      // a reply answers the frame sent in this step, or a held one
      uint32_t epoch_value = 0;
      epoch(item.at("epoch"), epoch_value);
      Packet answered = sent;
      if (item.contains("data")) answered = write_request(epoch_value, item.at("seq"), {{kTarget, data(item.at("data"))}});
      if (item.value("op", "") == "readout") answered.number = item.at("seq");
      answered.epoch = epoch_value;
      uint16_t status = kind == "reject_stale" ? kStale : kind == "reject_number" ? kWrongNumber : kDone;
      int count = answered.kind == kReadout ? int(get32(answered.payload.data() + 4) - get32(answered.payload.data()) + 1)
                                            : answered.count;
      want.bytes = expected_response(answered, epoch_value, status, uint16_t(status == kDone ? count : 0));
    }
    replies_.push_back(want);
  }
}

void Replay::take(const Bytes& bytes) {
  Packet packet;
  std::string error;
  if (!decode(bytes, packet, error)) {
    check_.fail("reply does not decode: " + error);
    return;
  }
  if (packet.kind == kReadoutPacket) {
    uint32_t index = packet.payload.size() >= 4 ? get32(packet.payload.data()) : 0xFFFFFFFFu;
    for (size_t i = 0; i < packets_.size(); i++) {
      uint32_t epoch_value = 0;
      epoch(packets_[i].packet_epoch, epoch_value);
      if (packet.epoch == epoch_value && packet.number == packets_[i].seq && index == packets_[i].index) {
        check_.expect(packet.status == 0 && packet.count == 0 && packet.payload.size() == 4 + kReadoutBytes,
                      format("readout packet %u: status %u, count %u, %zu bytes", index, packet.status, packet.count,
                             packet.payload.size()));
        packets_.erase(packets_.begin() + long(i));
        return;
      }
    }
    check_.fail(format("readout packet of epoch %u, number %u, index %u that no step expects", packet.epoch,
                       packet.number, index));
    return;
  }
  if (replies_.empty()) {
    check_.fail("reply nobody expects: " + hex(bytes));
    return;
  }
  Expected want = replies_.front();
  replies_.pop_front();
  if (!want.epoch.empty()) {
    uint32_t bound = 0;
    if (epoch(want.epoch, bound)) {
      check_.expect(packet.epoch == bound, format("open reply with epoch %u, %s is %u", packet.epoch, want.epoch.c_str(), bound));
    } else {
      for (const auto& [name, other] : epochs_)
        check_.expect(other != packet.epoch, format("epoch %s equals %s (%u)", want.epoch.c_str(), name.c_str(), other));
      epochs_[want.epoch] = packet.epoch;
    }
    want.bytes[4] = uint8_t(packet.epoch >> 24);
    want.bytes[5] = uint8_t(packet.epoch >> 16);
    want.bytes[6] = uint8_t(packet.epoch >> 8);
    want.bytes[7] = uint8_t(packet.epoch);
  }
  check_.expect(bytes == want.bytes, "reply " + hex(bytes) + ", expected " + hex(want.bytes));
}

void Replay::collect(int64_t timeout) {
  int64_t deadline = bench_.now() + timeout;
  while (bench_.now() < deadline && (!replies_.empty() || !packets_.empty())) {
    if (bench_.wait_for([this] { return !bench_.datagrams().empty(); }, deadline - bench_.now(), "", true)) {
      take(bench_.datagrams().front());
      bench_.datagrams().pop_front();
    }
  }
}

void Replay::run(const json& cases, const std::string& name) {
  const json* found = nullptr;
  for (const json& item : cases.at("cases"))
    if (item.at("name") == name) found = &item;
  if (!found) {
    check_.fail("no case " + name + " in the counterexamples file");
    return;
  }
  const json& steps_list = found->at("steps");
  int64_t quiet = 40 * 1000000;

  // Bus writes are counted from the last step that judged them, because a
  // held write lands in a later step than the one that sent it.
  std::vector<uint32_t> bus_want;
  size_t bus_from = bench_.landings().size();
  bool bus_judged = false;

  for (size_t i = 0; i < steps_list.size(); i++) {
    const json& step = steps_list[i];
    const json* next = i + 1 < steps_list.size() ? &steps_list[i + 1] : nullptr;
    std::string next_timing = next ? next->value("timing", "") : "";
    Packet sent;
    if (step.contains("bus_writes")) {
      bus_judged = true;
      for (const json& name_item : step.at("bus_writes")) bus_want.push_back(data(name_item));
    }

    if (step.contains("event")) {
      std::string event = step.at("event");
      if (event.find("hold") == 0)
        bench_.hold_register_ack(true);
      else if (event.find("release") == 0)
        bench_.hold_register_ack(false);
      else if (event.find("reset the network") == 0)
        bench_.pulse_network_reset();
      else
        check_.fail("unknown event " + event);
    } else {
      sent = request(step.at("send"));
      bench_.host().send_payload(encode(sent));
      if (sent.kind != kOpen) bench_.request_sent(bench_.now());
    }
    if (step.contains("expect")) expect(step.at("expect"), sent);

    // The next frame goes out back to back, or once this step's reply (not
    // its packets) has arrived, as its timing asks.
    if (!next_timing.empty() && next_timing.find("readout") == std::string::npos &&
        next_timing.find("packet") == std::string::npos) {
      bench_.advance(bench_.now() + 1000000);
      continue;
    }
    if (!next_timing.empty()) {
      int64_t deadline = bench_.now() + quiet;
      size_t replies = replies_.size();
      while (bench_.now() < deadline && replies_.size() == replies && replies > 0) collect(1000000);
      if (replies_.size() == replies && replies > 0) check_.fail(format("step %zu: no reply before the next frame", i + 1));
      continue;
    }
    collect(quiet);
    bench_.advance(bench_.now() + 5 * 1000000);
    while (!bench_.datagrams().empty()) {
      take(bench_.datagrams().front());
      bench_.datagrams().pop_front();
    }
    for (const Expected& want : replies_) check_.fail(format("step %zu: missing reply %s", i + 1, hex(want.bytes).c_str()));
    for (const Expected& want : packets_)
      check_.fail(format("step %zu: missing readout packet %u of number %u", i + 1, want.index, want.seq));
    replies_.clear();
    packets_.clear();

    // the register bus writes of this step, and of the steps sent back to back before it
    if (bus_judged) {
      std::vector<uint32_t> got;
      for (size_t k = bus_from; k < bench_.landings().size(); k++)
        if (bench_.landings()[k].addr == kTarget) got.push_back(bench_.landings()[k].data);
      check_.expect(got == bus_want, format("step %zu: %zu writes of the test data reached clk_sol, expected %zu",
                                            i + 1, got.size(), bus_want.size()));
    }
    if (bus_judged) {
      bus_want.clear();
      bus_from = bench_.landings().size();
      bus_judged = false;
    }
  }

  // one epoch register write per new nonce
  uint32_t epoch_value = 0, last = 0;
  for (const auto& item : epochs_) last = std::max(last, item.second);
  bench_.host().forget();
  if (bench_.host().open("open after the replay") && bench_.host().read_word(net_reg::kEpoch, epoch_value, "EPOCH")) {
    check_.expect(epoch_value == last + 1 || epochs_.empty(),
                  format("EPOCH %u after the host's own open, last epoch of the replay %u", epoch_value, last));
  }
}

json counterexamples(Bench& bench) {
  std::string path = bench.options().cases + "/protocol_counterexamples.json";
  std::ifstream in(path);
  json cases;
  try {
    in >> cases;
  } catch (const std::exception& error) {
    bench.check("flow").fail(path + ": " + error.what());
    return json();
  }
  return cases;
}

const std::vector<std::string> kCounterexamples = {
    "late_open_copy",
    "late_request_after_host_restart",
    "reopen_with_session_nonce",
    "repeated_request_behind_waiting_response",
    "repeated_open_behind_waiting_response",
    "repeated_request_into_execute",
    "repeated_open_into_execute",
    "write_after_reset_with_access_in_flight",
};

void counterexample(Bench& bench, const Options& options, const std::string& name) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  json cases = counterexamples(bench);
  if (cases.is_null()) return;
  Check& check = bench.check("counterexample");
  Replay(bench, check).run(cases, name);

  // every case of the file has its scenario
  for (const json& item : cases.at("cases")) {
    std::string listed = item.at("name");
    check.expect(std::find(kCounterexamples.begin(), kCounterexamples.end(), listed) != kCounterexamples.end(),
                 "counterexample " + listed + " has no scenario");
  }
  bench.run_steps(steps(options, 20));
}

// Datagrams between standard input and output and the board. Each message
// is a 4-byte big-endian length and a UDP payload.

bool read_exactly(int fd, uint8_t* data, size_t size) {
  while (size > 0) {
    ssize_t got = ::read(fd, data, size);
    if (got <= 0) return false;
    data += got;
    size -= size_t(got);
  }
  return true;
}

bool write_message(int fd, const Bytes& payload) {
  Bytes message = {uint8_t(payload.size() >> 24), uint8_t(payload.size() >> 16), uint8_t(payload.size() >> 8),
                   uint8_t(payload.size())};
  message.insert(message.end(), payload.begin(), payload.end());
  const uint8_t* data = message.data();
  size_t size = message.size();
  while (size > 0) {
    ssize_t done = ::write(fd, data, size);
    if (done <= 0) return false;
    data += done;
    size -= size_t(done);
  }
  return true;
}

void host_pipe(Bench& bench, const Options& options) {
  std::string name = options.pipe_case.empty() ? "buck" : options.pipe_case;
  Case data;
  if (!read_case(bench, name, data)) return;
  if (!bench.power_up()) return;
  bench.start_gates(data.file.pwm);
  Check& check = bench.check("host_pipe");
  bench.check("load").expect(true, "");

  long requests = 0, responses = 0;
  bool input_open = true;
  int64_t last_activity = bench.now();
  while (true) {
    // requests waiting on standard input
    while (input_open) {
      pollfd poll_input = {0, POLLIN, 0};
      if (::poll(&poll_input, 1, 0) <= 0) break;
      uint8_t length[4];
      if (!read_exactly(0, length, 4)) {
        input_open = false;
        break;
      }
      size_t size = size_t(length[0]) << 24 | size_t(length[1]) << 16 | size_t(length[2]) << 8 | length[3];
      Bytes payload(size);
      if (size > kMaxUdpPayload || !read_exactly(0, payload.data(), size)) {
        check.fail(format("message of %zu bytes on standard input", size));
        input_open = false;
        break;
      }
      bench.host().send_payload(payload);
      bench.request_sent(bench.now());
      requests++;
      last_activity = bench.now();
    }

    bench.advance(bench.now() + 1000000);
    while (!bench.datagrams().empty()) {
      check.expect(write_message(options.pipe_output, bench.datagrams().front()), "standard output closed");
      bench.datagrams().pop_front();
      responses++;
      last_activity = bench.now();
    }
    if (!input_open && bench.now() - last_activity >= 100 * 1000000) break;
  }
  bench.check("flow").expect(bench.run_window() >= 0, "the model never saw a tile start");
  check.expect(requests > 0, "no request came on standard input");
  check.summary(format("%ld requests relayed, %ld datagrams back", requests, responses));
}

Registration network_scenarios({
    {"arp_icmp", arp_icmp},
    {"foreign_frames", foreign_frames},
    {"session_rules", session_rules},
    {"health", health},
    {"power_on", power_on},
    {"partner_100", partner_without_gigabit},
    {"network_reset_load", network_reset_load},
    {"network_reset_readout", network_reset_readout},
    {"cx_late_open_copy", [](Bench& b, const Options& o) { counterexample(b, o, "late_open_copy"); }},
    {"cx_late_request_after_host_restart",
     [](Bench& b, const Options& o) { counterexample(b, o, "late_request_after_host_restart"); }},
    {"cx_reopen_with_session_nonce", [](Bench& b, const Options& o) { counterexample(b, o, "reopen_with_session_nonce"); }},
    {"cx_repeated_request_behind_waiting_response",
     [](Bench& b, const Options& o) { counterexample(b, o, "repeated_request_behind_waiting_response"); }},
    {"cx_repeated_open_behind_waiting_response",
     [](Bench& b, const Options& o) { counterexample(b, o, "repeated_open_behind_waiting_response"); }},
    {"cx_repeated_request_into_execute",
     [](Bench& b, const Options& o) { counterexample(b, o, "repeated_request_into_execute"); }},
    {"cx_repeated_open_into_execute", [](Bench& b, const Options& o) { counterexample(b, o, "repeated_open_into_execute"); }},
    {"cx_write_after_reset_with_access_in_flight",
     [](Bench& b, const Options& o) { counterexample(b, o, "write_after_reset_with_access_in_flight"); }},
    {"watchdog_fed", watchdog_fed, true},
    {"host_pipe", host_pipe, true, true, true},
});

}  // namespace

}  // namespace tb
