// Unit testbench of net_stack at its RGMII pins and bridge ports
#include <verilated.h>

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "Vnet_stack.h"

namespace {

using Bytes = std::vector<uint8_t>;

constexpr uint64_t kBoardMac = 0x024C4E540001ull;
constexpr uint32_t kBoardIp = 0xC0A80A14u;
constexpr uint16_t kBoardPort = 19534;
constexpr uint64_t kHostMac = 0x020000000010ull;
constexpr uint32_t kHostIp = 0xC0A80A01u;
constexpr uint16_t kHostPort = 50000;
constexpr int64_t kSysPeriod = 8000;

int failures = 0;

void check(bool pass, const std::string& name, const std::string& detail = "") {
  std::printf("%s %s%s%s\n", pass ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  if (!pass) failures++;
}

// frame building
uint32_t crc32(const uint8_t* data, size_t size) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < size; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

void put(Bytes& out, uint64_t value, int bytes) {
  for (int i = bytes - 1; i >= 0; i--) out.push_back(uint8_t(value >> (8 * i)));
}

uint64_t get(const Bytes& in, size_t at, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; i++) value = (value << 8) | in.at(at + i);
  return value;
}

uint16_t ones_sum(const Bytes& data, size_t from, size_t to) {
  uint32_t sum = 0;
  for (size_t i = from; i < to; i++) sum += (i - from) % 2 ? data[i] : data[i] << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

Bytes ethernet(uint64_t dst, uint64_t src, uint16_t type, const Bytes& body) {
  Bytes frame;
  put(frame, dst, 6);
  put(frame, src, 6);
  put(frame, type, 2);
  frame.insert(frame.end(), body.begin(), body.end());
  while (frame.size() < 60) frame.push_back(0);
  uint32_t fcs = crc32(frame.data(), frame.size());
  for (int b = 0; b < 4; b++) frame.push_back(uint8_t(fcs >> (8 * b)));
  return frame;
}

struct IpOptions {
  uint32_t dst = kBoardIp;
  uint8_t protocol = 17;
  uint16_t flags_offset = 0x4000;
  int option_words = 0;
  bool bad_checksum = false;
  int total_adjust = 0;
};

Bytes ipv4(const Bytes& payload, const IpOptions& options) {
  Bytes header;
  int ihl = 5 + options.option_words;
  put(header, 0x40 | ihl, 1);
  put(header, 0, 1);
  put(header, ihl * 4 + payload.size() + options.total_adjust, 2);
  put(header, 0x1234, 2);
  put(header, options.flags_offset, 2);
  put(header, 64, 1);
  put(header, options.protocol, 1);
  put(header, 0, 2);
  put(header, kHostIp, 4);
  put(header, options.dst, 4);
  for (int i = 0; i < options.option_words; i++) put(header, 0x01010101, 4);
  uint16_t sum = uint16_t(~ones_sum(header, 0, header.size()));
  if (options.bad_checksum) sum ^= 0x0100;
  header[10] = uint8_t(sum >> 8);
  header[11] = uint8_t(sum);
  header.insert(header.end(), payload.begin(), payload.end());
  return header;
}

Bytes udp(const Bytes& payload, uint16_t dst_port = kBoardPort, int length_adjust = 0) {
  Bytes datagram;
  put(datagram, kHostPort, 2);
  put(datagram, dst_port, 2);
  put(datagram, 8 + payload.size() + length_adjust, 2);
  put(datagram, 0, 2);
  datagram.insert(datagram.end(), payload.begin(), payload.end());
  return datagram;
}

Bytes echo_request(uint16_t identifier, uint16_t sequence, const Bytes& data) {
  Bytes message = {8, 0, 0, 0};
  put(message, identifier, 2);
  put(message, sequence, 2);
  message.insert(message.end(), data.begin(), data.end());
  uint16_t sum = uint16_t(~ones_sum(message, 0, message.size()));
  message[2] = uint8_t(sum >> 8);
  message[3] = uint8_t(sum);
  return message;
}

Bytes arp_request(uint32_t target, uint64_t sender_mac = kHostMac, uint32_t sender_ip = kHostIp) {
  Bytes body;
  put(body, 0x0001, 2);
  put(body, 0x0800, 2);
  put(body, 0x0604, 2);
  put(body, 1, 2);
  put(body, sender_mac, 6);
  put(body, sender_ip, 4);
  put(body, 0, 6);
  put(body, target, 4);
  return body;
}

Bytes pattern(size_t size, uint32_t seed) {
  Bytes data(size);
  std::mt19937 random(seed);
  for (auto& value : data) value = uint8_t(random());
  return data;
}

Bytes udp_frame(const Bytes& payload, uint64_t dst_mac = kBoardMac) {
  return ethernet(dst_mac, kHostMac, 0x0800, ipv4(udp(payload), IpOptions()));
}

// PHY receive side: one byte per RXC cycle, data set a quarter period
// before each edge
struct WireByte {
  uint8_t data = 0;
  bool dv = false;
  bool er = false;
};

class PhyModel {
 public:
  double period = 8000.0 * (1.0 - 100e-6);
  double phase = 1234.0;
  std::deque<WireByte> queue;
  uint64_t shifted = 0;

  // returns the wire position of the first preamble byte
  uint64_t send(const Bytes& frame, int gap = 12, int error_at = -1, int preamble = 7) {
    uint64_t start = shifted + queue.size();
    Bytes line(preamble, 0x55);
    line.push_back(0xD5);
    line.insert(line.end(), frame.begin(), frame.end());
    for (size_t i = 0; i < line.size(); i++) {
      WireByte byte;
      byte.data = line[i];
      byte.dv = true;
      byte.er = error_at >= 0 && int(i) - preamble - 1 == error_at;
      queue.push_back(byte);
    }
    for (int i = 0; i < gap; i++) queue.push_back(WireByte());
    return start;
  }
  bool idle() const { return queue.empty() && !current.dv; }

  // returns the time of the next quarter point
  int64_t next_time() const { return int64_t(std::llround(phase + quarter * period / 4.0)); }

  void fire(Vnet_stack& dut) {
    switch (quarter) {
      case 0: dut.clk_rx = 1; break;
      case 1:
        dut.rgmii_rxd = current.data >> 4;
        dut.rgmii_rx_ctl = current.dv != current.er;
        break;
      case 2: dut.clk_rx = 0; break;
      default:
        if (!queue.empty()) {
          current = queue.front();
          queue.pop_front();
          shifted++;
        } else {
          current = WireByte();
        }
        dut.rgmii_rxd = current.data & 15;
        dut.rgmii_rx_ctl = current.dv;
        break;
    }
    quarter++;
    if (quarter == 4) {
      quarter = 0;
      phase += period;
    }
  }

 private:
  int quarter = 0;
  WireByte current;
};

// frames seen on the transmit pins
struct SentFrame {
  Bytes line;
  int64_t start = 0;
  int64_t end = 0;
};

struct Received {
  Bytes payload;
  uint64_t mac = 0;
  uint32_t ip = 0;
  uint16_t port = 0;
  uint16_t length = 0;
  bool consistent = true;
};

struct Datagram {
  Bytes payload;
  uint64_t mac = kHostMac;
  uint32_t ip = kHostIp;
  uint16_t port = kHostPort;
};

class Bench {
 public:
  Vnet_stack dut;
  PhyModel phy;
  std::vector<SentFrame> sent;
  std::vector<Received> received;
  std::deque<Datagram> to_send;
  double ready_probability = 1.0;
  // a datagram of this length is taken three bytes in five cycles, as the
  // bridge takes a bulk write that follows the posted path into clk_sol
  size_t slow_length = 0;
  // The bridge stalls before byte `offset` of the datagram numbered `ordinal`
  // in `received` until the PHY has shifted out wire byte `wire`.
  struct Hold {
    size_t ordinal = 0;
    size_t offset = 0;
    uint64_t wire = 0;
    bool applied = false;
  };
  std::deque<Hold> holds;
  size_t holds_applied = 0;
  int64_t now = 0;
  std::mt19937 random{7};

  Bench() {
    dut.ip_address = kBoardIp;
    dut.rst_rx = 1;
    dut.rst_net = 1;
    dut.eval();
    run_cycles(20);
    release_resets();
    run_cycles(40);
  }

  void release_resets() {
    dut.rst_rx = 0;
    dut.rst_net = 0;
    dut.eval();
  }

  void assert_resets() {
    dut.rst_rx = 1;
    dut.rst_net = 1;
    dut.eval();
  }

  void clear_bridge() {
    to_send.clear();
    holds.clear();
    tx_index = 0;
    tx_active = false;
    rx_in_frame = false;
  }

  void run_cycles(int64_t cycles) { run_until(now + cycles * kSysPeriod); }

  // run until the wires and the bridge are quiet
  void settle(int64_t limit_cycles = 200000) {
    int64_t limit = now + limit_cycles * kSysPeriod;
    int quiet = 0;
    while (now < limit && quiet < 400) {
      run_cycles(1);
      bool busy = !phy.idle() || !to_send.empty() || tx_active || line_enable || dut.rx_valid;
      quiet = busy ? 0 : quiet + 1;
    }
  }

  void run_until(int64_t end) {
    while (true) {
      int64_t sys_next = next_sys_event();
      int64_t phy_next = phy.next_time();
      int64_t next = std::min(sys_next, phy_next);
      if (next > end) break;
      now = next;
      if (phy_next == next) {
        phy.fire(dut);
        dut.eval();
      }
      if (sys_next == next) sys_event();
    }
    now = end;
  }

 private:
  int sys_quarter = 0;
  int64_t sys_base = 0;
  bool line_enable = false;
  bool tx_active = false;
  size_t tx_index = 0;
  bool rx_in_frame = false;
  Received current;
  SentFrame building;
  uint8_t low_nibble = 0;
  bool low_enable = false;
  int slow_cycle = 0;

  int64_t next_sys_event() const { return sys_base + sys_quarter * kSysPeriod / 4; }

  void sys_event() {
    switch (sys_quarter) {
      case 0: sys_rise(); break;
      case 1:
        dut.clk_sys90 = 1;
        dut.eval();
        low_nibble = dut.rgmii_txd;
        low_enable = dut.rgmii_tx_ctl;
        break;
      case 2:
        dut.clk_sys = 0;
        dut.eval();
        break;
      default:
        dut.clk_sys90 = 0;
        dut.eval();
        line_byte(uint8_t(low_nibble | (dut.rgmii_txd << 4)), low_enable, dut.rgmii_tx_ctl);
        break;
    }
    sys_quarter++;
    if (sys_quarter == 4) {
      sys_quarter = 0;
      sys_base += kSysPeriod;
    }
  }

  void line_byte(uint8_t data, bool enable, bool second) {
    if (enable != second) check(false, "tx_ctl", "error signalled on the transmit pins");
    if (enable) {
      if (!line_enable) {
        building = SentFrame();
        building.start = now;
      }
      building.line.push_back(data);
    } else if (line_enable) {
      building.end = now;
      sent.push_back(building);
    }
    line_enable = enable;
  }

  void sys_rise() {
    // handshakes as seen before the edge
    if (dut.rx_valid && dut.rx_ready) {
      if (!rx_in_frame) {
        current = Received();
        current.mac = dut.rx_src_mac;
        current.ip = dut.rx_src_ip;
        current.port = dut.rx_src_port;
        current.length = dut.rx_length;
        rx_in_frame = true;
      }
      if (current.mac != dut.rx_src_mac || current.ip != dut.rx_src_ip ||
          current.port != dut.rx_src_port || current.length != dut.rx_length)
        current.consistent = false;
      current.payload.push_back(dut.rx_data);
      if (dut.rx_last) {
        received.push_back(current);
        rx_in_frame = false;
      }
    }
    bool took = dut.tx_valid && dut.tx_ready;
    bool last = dut.tx_last;

    dut.clk_sys = 1;
    dut.eval();

    // bridge inputs for the next cycle
    if (took) {
      tx_index++;
      if (last) {
        to_send.pop_front();
        tx_index = 0;
        tx_active = false;
      }
    }
    dut.rx_ready = std::uniform_real_distribution<double>(0, 1)(random) < ready_probability;
    if (slow_length != 0 && dut.rx_length == slow_length) {
      slow_cycle = (slow_cycle + 1) % 5;
      dut.rx_ready = slow_cycle < 3;
    }
    size_t taken = rx_in_frame ? current.payload.size() : 0;
    while (!holds.empty() && (holds.front().ordinal < received.size() ||
                              (holds.front().ordinal == received.size() && taken > holds.front().offset)))
      holds.pop_front();
    if (!holds.empty() && holds.front().ordinal == received.size() && taken == holds.front().offset &&
        phy.shifted < holds.front().wire) {
      dut.rx_ready = 0;
      if (!holds.front().applied) holds_applied++;
      holds.front().applied = true;
    }
    if (!to_send.empty()) {
      const Datagram& datagram = to_send.front();
      tx_active = true;
      dut.tx_valid = 1;
      dut.tx_data = datagram.payload[tx_index];
      dut.tx_last = tx_index + 1 == datagram.payload.size();
      dut.tx_dst_mac = datagram.mac;
      dut.tx_dst_ip = datagram.ip;
      dut.tx_dst_port = datagram.port;
      dut.tx_length = uint16_t(datagram.payload.size());
    } else {
      dut.tx_valid = 0;
      dut.tx_last = 0;
    }
    dut.eval();
  }
};

// transmitted frame checks
struct Parsed {
  bool fcs_ok = false;
  Bytes frame;  // without preamble and FCS
  std::string problem;
};

Parsed parse_line(const SentFrame& sent) {
  Parsed parsed;
  const Bytes& line = sent.line;
  if (line.size() < 8 + 64) {
    parsed.problem = "short frame of " + std::to_string(line.size()) + " bytes";
    return parsed;
  }
  for (int i = 0; i < 7; i++)
    if (line[i] != 0x55) parsed.problem = "bad preamble";
  if (line[7] != 0xD5) parsed.problem = "bad SFD";
  Bytes body(line.begin() + 8, line.end());
  uint32_t fcs = crc32(body.data(), body.size() - 4);
  uint32_t seen = uint32_t(get(body, body.size() - 4, 4));
  seen = __builtin_bswap32(seen);
  parsed.fcs_ok = fcs == seen;
  if (!parsed.fcs_ok) parsed.problem = "bad FCS";
  body.resize(body.size() - 4);
  parsed.frame = body;
  return parsed;
}

// checks an IPv4 frame from the board and returns its IP payload
bool check_ip(const Bytes& frame, uint64_t dst_mac, uint32_t dst_ip, uint8_t protocol, Bytes& payload,
              std::string& problem) {
  if (get(frame, 0, 6) != dst_mac) problem = "destination MAC";
  else if (get(frame, 6, 6) != kBoardMac) problem = "source MAC";
  else if (get(frame, 12, 2) != 0x0800) problem = "EtherType";
  else if (frame[14] != 0x45) problem = "version or IHL";
  else if (ones_sum(frame, 14, 34) != 0xFFFF) problem = "IPv4 header checksum";
  else if ((get(frame, 20, 2) & 0xFFFF) != 0x4000) problem = "flags, fragment offset";
  else if (frame[22] != 64) problem = "TTL";
  else if (frame[23] != protocol) problem = "protocol";
  else if (get(frame, 26, 4) != kBoardIp) problem = "source IP";
  else if (get(frame, 30, 4) != dst_ip) problem = "destination IP";
  else if (get(frame, 16, 2) + 14 > frame.size()) problem = "IP total length beyond the frame";
  else if (frame.size() > 60 && get(frame, 16, 2) + 14 != frame.size()) problem = "frame longer than the datagram";
  if (!problem.empty()) return false;
  payload.assign(frame.begin() + 34, frame.begin() + 14 + get(frame, 16, 2));
  return true;
}

bool check_udp_frame(const SentFrame& sent, const Datagram& datagram, std::string& problem) {
  Parsed parsed = parse_line(sent);
  if (!parsed.problem.empty()) {
    problem = parsed.problem;
    return false;
  }
  Bytes message;
  if (!check_ip(parsed.frame, datagram.mac, datagram.ip, 17, message, problem)) return false;
  if (get(message, 0, 2) != kBoardPort) problem = "UDP source port";
  else if (get(message, 2, 2) != datagram.port) problem = "UDP destination port";
  else if (get(message, 4, 2) != message.size()) problem = "UDP length";
  else if (get(message, 6, 2) != 0) problem = "UDP checksum not 0";
  else if (Bytes(message.begin() + 8, message.end()) != datagram.payload) problem = "payload";
  return problem.empty();
}

bool is_udp(const SentFrame& sent) {
  Parsed parsed = parse_line(sent);
  return parsed.frame.size() > 23 && get(parsed.frame, 12, 2) == 0x0800 && parsed.frame[23] == 17;
}

bool check_echo_reply(const SentFrame& sent, const Bytes& request, std::string& problem) {
  Parsed parsed = parse_line(sent);
  if (!parsed.problem.empty()) {
    problem = parsed.problem;
    return false;
  }
  Bytes message;
  if (!check_ip(parsed.frame, kHostMac, kHostIp, 1, message, problem)) return false;
  if (message.size() != request.size()) problem = "ICMP length";
  else if (message[0] != 0 || message[1] != 0) problem = "ICMP type or code";
  else if (ones_sum(message, 0, message.size()) != 0xFFFF) problem = "ICMP checksum";
  else if (Bytes(message.begin() + 4, message.end()) != Bytes(request.begin() + 4, request.end()))
    problem = "identifier, sequence or data";
  return problem.empty();
}

bool check_arp_reply(const SentFrame& sent, uint64_t mac, uint32_t ip, std::string& problem) {
  Parsed parsed = parse_line(sent);
  if (!parsed.problem.empty()) {
    problem = parsed.problem;
    return false;
  }
  const Bytes& f = parsed.frame;
  if (f.size() != 60) problem = "frame not padded to 60 bytes";
  else if (get(f, 0, 6) != mac) problem = "destination MAC";
  else if (get(f, 6, 6) != kBoardMac) problem = "source MAC";
  else if (get(f, 12, 2) != 0x0806) problem = "EtherType";
  else if (get(f, 14, 8) != 0x0001080006040002ull) problem = "ARP fixed fields";
  else if (get(f, 22, 6) != kBoardMac) problem = "sender MAC";
  else if (get(f, 28, 4) != kBoardIp) problem = "sender IP";
  else if (get(f, 32, 6) != mac) problem = "target MAC";
  else if (get(f, 38, 4) != ip) problem = "target IP";
  return problem.empty();
}

struct Counters {
  uint32_t received, dropped, bad, sent;
};

Counters counters(Bench& bench) {
  return {bench.dut.frames_received, bench.dut.frames_dropped, bench.dut.frames_bad,
          bench.dut.frames_sent};
}

std::string counter_text(const Counters& before, const Counters& after) {
  char text[160];
  std::snprintf(text, sizeof text, "received +%u, dropped +%u, bad +%u, sent +%u",
                after.received - before.received, after.dropped - before.dropped, after.bad - before.bad,
                after.sent - before.sent);
  return text;
}

bool counters_moved(const Counters& before, const Counters& after, uint32_t received, uint32_t dropped,
                    uint32_t bad) {
  return after.received - before.received == received && after.dropped - before.dropped == dropped &&
         after.bad - before.bad == bad;
}

// one received frame, expected to be dropped or delivered
void receive_case(Bench& bench, const std::string& name, const Bytes& frame, bool delivered,
                  uint32_t received, uint32_t bad, int error_at = -1) {
  Counters before = counters(bench);
  size_t received_before = bench.received.size();
  size_t sent_before = bench.sent.size();
  bench.phy.send(frame, 12, error_at);
  bench.settle();
  Counters after = counters(bench);
  size_t delivered_count = bench.received.size() - received_before;
  bool pass = delivered_count == (delivered ? 1u : 0u) && bench.sent.size() == sent_before &&
              counters_moved(before, after, received, 0, bad);
  std::string detail = counter_text(before, after) + ", delivered " + std::to_string(delivered_count);
  check(pass, name, detail);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;

  // good datagram to us, with stalls from the bridge
  {
    bench.ready_probability = 0.6;
    Bytes payload = pattern(100, 1);
    Counters before = counters(bench);
    bench.phy.send(udp_frame(payload));
    bench.settle();
    Counters after = counters(bench);
    bool pass = bench.received.size() == 1;
    std::string problem;
    if (pass) {
      const Received& r = bench.received[0];
      if (r.payload != payload) problem = "payload";
      else if (r.mac != kHostMac || r.ip != kHostIp || r.port != kHostPort) problem = "source fields";
      else if (r.length != payload.size()) problem = "rx_length";
      else if (!r.consistent) problem = "source fields changed during the datagram";
    } else {
      problem = "not delivered";
    }
    if (!counters_moved(before, after, 1, 0, 0)) problem += " " + counter_text(before, after);
    check(pass && problem.empty(), "udp_good", problem);
    bench.ready_probability = 1.0;
  }

  receive_case(bench, "udp_broadcast", udp_frame(pattern(20, 2), 0xFFFFFFFFFFFFull), true, 1, 0);

  {
    Bytes frame = udp_frame(pattern(64, 3));
    frame[40] ^= 0x10;
    receive_case(bench, "bad_fcs", frame, false, 0, 1);
  }
  receive_case(bench, "wrong_mac", udp_frame(pattern(64, 4), 0x024C4E540002ull), false, 0, 0);
  receive_case(bench, "receive_error", udp_frame(pattern(64, 5)), false, 0, 1, 50);
  {
    Bytes frame = udp_frame(pattern(4, 6));
    frame.resize(40);
    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int b = 0; b < 4; b++) frame.push_back(uint8_t(fcs >> (8 * b)));
    receive_case(bench, "runt", frame, false, 0, 1);
  }
  {
    Bytes frame = udp_frame(pattern(1600, 7));
    receive_case(bench, "oversize", frame, false, 0, 1);
  }
  {
    IpOptions options;
    options.option_words = 1;
    receive_case(bench, "ip_options",
                 ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 8)), options)), false, 1, 0);
  }
  {
    IpOptions options;
    options.flags_offset = 0x2000;
    receive_case(bench, "fragment_more",
                 ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 9)), options)), false, 1, 0);
    options.flags_offset = 0x0010;
    receive_case(bench, "fragment_offset",
                 ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 10)), options)), false, 1, 0);
  }
  receive_case(bench, "wrong_port",
               ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 11), 19535), IpOptions())), false,
               1, 0);
  {
    IpOptions options;
    options.dst = kBoardIp + 1;
    receive_case(bench, "wrong_ip",
                 ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 12)), options)), false, 1, 0);
    options = IpOptions();
    options.bad_checksum = true;
    receive_case(bench, "bad_ip_checksum",
                 ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 13)), options)), false, 1, 0);
  }
  receive_case(bench, "udp_length_mismatch",
               ethernet(kBoardMac, kHostMac, 0x0800, ipv4(udp(pattern(30, 14), kBoardPort, -2), IpOptions())),
               false, 1, 0);
  receive_case(bench, "other_ethertype", ethernet(kBoardMac, kHostMac, 0x86DD, pattern(60, 15)), false, 1, 0);

  // ARP
  auto arp_case = [&](const std::string& name, uint64_t dst_mac, uint32_t target, bool answered) {
    size_t sent_before = bench.sent.size();
    uint64_t sender = 0x020000000077ull;
    uint32_t sender_ip = 0xC0A80A63u;
    bench.phy.send(ethernet(dst_mac, kHostMac, 0x0806, arp_request(target, sender, sender_ip)));
    bench.settle();
    size_t replies = bench.sent.size() - sent_before;
    std::string problem;
    if (replies != (answered ? 1u : 0u)) problem = std::to_string(replies) + " replies";
    else if (answered) check_arp_reply(bench.sent.back(), sender, sender_ip, problem);
    check(problem.empty(), name, problem);
  };
  arp_case("arp_broadcast", 0xFFFFFFFFFFFFull, kBoardIp, true);
  arp_case("arp_unicast", kBoardMac, kBoardIp, true);
  arp_case("arp_other_ip", 0xFFFFFFFFFFFFull, kBoardIp + 1, false);

  // ICMP echo, small and largest
  auto echo_case = [&](const std::string& name, size_t data_size, bool corrupt) {
    size_t sent_before = bench.sent.size();
    Bytes request = echo_request(0x5A5A, uint16_t(data_size), pattern(data_size, uint32_t(data_size)));
    if (corrupt) request[10] ^= 1;
    IpOptions options;
    options.protocol = 1;
    bench.phy.send(ethernet(kBoardMac, kHostMac, 0x0800, ipv4(request, options)));
    bench.settle();
    size_t replies = bench.sent.size() - sent_before;
    std::string problem;
    if (replies != (corrupt ? 0u : 1u)) problem = std::to_string(replies) + " replies";
    else if (!corrupt) check_echo_reply(bench.sent.back(), request, problem);
    check(problem.empty(), name, problem);
  };
  echo_case("icmp_echo_56", 56, false);
  echo_case("icmp_echo_1472", 1472, false);
  echo_case("icmp_echo_odd", 33, false);
  echo_case("icmp_bad_checksum", 40, true);

  // back-to-back minimum frames at the shortest gap
  {
    Counters before = counters(bench);
    size_t first = bench.received.size();
    std::vector<Bytes> payloads;
    for (int i = 0; i < 40; i++) {
      payloads.push_back(pattern(1 + i % 18, 100 + i));
      bench.phy.send(udp_frame(payloads.back()));
    }
    bench.settle();
    Counters after = counters(bench);
    bool pass = bench.received.size() - first == payloads.size() && counters_moved(before, after, 40, 0, 0);
    for (size_t i = 0; pass && i < payloads.size(); i++) pass = bench.received[first + i].payload == payloads[i];
    check(pass, "back_to_back_minimum", counter_text(before, after));
  }

  // Pairs of datagrams at the shortest gap, each pair behind a datagram of 1
  // to 3 bytes and every fifth followed by an echo request of odd size. The
  // bridge holds back the last six bytes of the first datagram of a pair
  // until the payload of the second reaches the buffer, so the reader fetches
  // the last word of one frame while the writer fills the first bytes of the
  // next. A payload byte is written about seven byte times after it leaves
  // the PHY, and the release is swept from 4 to 11 byte times to cover that.
  //
  // A first datagram of more than about 62 bytes meets nothing at this gap.
  // The reader starts at the commit and fetches a byte a cycle, so it comes
  // to the last word only after the next payload has been written there.
  {
    const std::vector<int> release_offsets = {4, 5, 6, 7, 8, 9, 10, 11};
    const size_t payload_on_wire = 8 + 42;
    Counters before = counters(bench);
    size_t received_first = bench.received.size();
    size_t sent_before = bench.sent.size();
    size_t holds_before = bench.holds_applied;
    IpOptions icmp;
    icmp.protocol = 1;

    struct Expected {
      Bytes payload;
      int pair;
      int release;
    };
    std::vector<Expected> expected;
    std::vector<Bytes> echoes;
    int pair = 0;
    for (size_t length = 20; length <= 120; length++) {
      for (int release : release_offsets) {
        expected.push_back({pattern(1 + pair % 3, 3000 + 3 * pair), pair, release});
        bench.phy.send(udp_frame(expected.back().payload));

        expected.push_back({pattern(length, 3001 + 3 * pair), pair, release});
        bench.phy.send(udp_frame(expected.back().payload));
        size_t ordinal = received_first + expected.size() - 1;

        expected.push_back({pattern(37 + pair % 8, 3002 + 3 * pair), pair, release});
        uint64_t second = bench.phy.send(udp_frame(expected.back().payload));
        bench.holds.push_back({ordinal, length - 6, second + payload_on_wire + release});

        if (pair % 5 == 4) {
          size_t data_size = 1 + 2 * (pair / 5 % 20);
          echoes.push_back(echo_request(0x0D0D, uint16_t(pair), pattern(data_size, 5000 + pair)));
          bench.phy.send(ethernet(kBoardMac, kHostMac, 0x0800, ipv4(echoes.back(), icmp)));
        }
        pair++;
      }
    }
    bench.settle(400 * int64_t(pair) + 200000);
    Counters after = counters(bench);

    // every datagram delivered whole, every echo answered
    size_t delivered = bench.received.size() - received_first;
    size_t changed = 0;
    std::string first_changed;
    for (size_t i = 0; i < std::min(delivered, expected.size()); i++) {
      const Received& r = bench.received[received_first + i];
      const Expected& e = expected[i];
      if (r.payload == e.payload && r.length == e.payload.size() && r.consistent) continue;
      changed++;
      if (!first_changed.empty()) continue;
      size_t at = 0;
      while (at < std::min(r.payload.size(), e.payload.size()) && r.payload[at] == e.payload[at]) at++;
      const char* role = i % 3 == 0 ? "leading datagram" : i % 3 == 1 ? "first datagram" : "second datagram";
      char text[240];
      std::snprintf(text, sizeof text,
                    "pair %d (%s of %zu bytes, release %+d), %zu bytes with rx_length %u, first wrong byte %zu",
                    e.pair, role, e.payload.size(), e.release, r.payload.size(), r.length, at);
      first_changed = text;
    }
    std::string problem;
    if (delivered != expected.size())
      problem = std::to_string(delivered) + " of " + std::to_string(expected.size()) + " datagrams delivered";
    if (changed != 0)
      problem += (problem.empty() ? "" : ", ") + std::to_string(changed) + " changed, the first in " +
                 first_changed;
    size_t replies = bench.sent.size() - sent_before;
    size_t intact_replies = 0;
    for (size_t i = 0; i < std::min(replies, echoes.size()); i++) {
      std::string reply_problem;
      if (check_echo_reply(bench.sent[sent_before + i], echoes[i], reply_problem)) intact_replies++;
    }
    if (replies != echoes.size() || intact_replies != echoes.size())
      problem += (problem.empty() ? "" : ", ") + std::to_string(intact_replies) + " of " +
                 std::to_string(echoes.size()) + " echo replies intact";
    if (!counters_moved(before, after, uint32_t(expected.size() + echoes.size()), 0, 0))
      problem += (problem.empty() ? "" : ", ") + counter_text(before, after);
    std::string detail = std::to_string(pair) + " pairs, " + std::to_string(expected.size()) + " datagrams, " +
                         std::to_string(echoes.size()) + " echoes, bridge held " +
                         std::to_string(bench.holds_applied - holds_before) + " times";
    check(problem.empty(), "odd_frames_back_to_back", problem.empty() ? detail : detail + ", " + problem);
  }

  // A frame whose SFD comes straight after the end word of the one before,
  // with a one-byte gap and no preamble. IEEE 802.3 does not allow this, but
  // the second frame must still not be written over the first. The bridge
  // holds the first datagram until the second has left the PHY, so an
  // overwrite is seen whatever the reader's speed. A first frame with a bad
  // FCS is forgotten, and the second must then take its place.
  {
    Counters before = counters(bench);
    size_t received_first = bench.received.size();
    std::vector<Bytes> expected;
    int pairs = 0;
    std::string problem;
    for (size_t length = 17; length <= 24; length++) {
      for (int bad_first = 0; bad_first < 2; bad_first++) {
        Bytes first_payload = pattern(length, 4000 + pairs);
        Bytes first = udp_frame(first_payload);
        if (bad_first) first[30] ^= 0x40;
        else expected.push_back(first_payload);
        bench.phy.send(first, 1);

        expected.push_back(pattern(30 + pairs % 7, 4100 + pairs));
        Bytes second = udp_frame(expected.back());
        uint64_t start = bench.phy.send(second, 12, -1, 0);
        bench.holds.push_back({bench.received.size(), 0, start + second.size() + 12});
        bench.settle();
        pairs++;
      }
    }
    Counters after = counters(bench);
    size_t delivered = bench.received.size() - received_first;
    if (delivered != expected.size())
      problem = std::to_string(delivered) + " of " + std::to_string(expected.size()) + " datagrams delivered";
    for (size_t i = 0; problem.empty() && i < expected.size(); i++) {
      const Bytes& got = bench.received[received_first + i].payload;
      if (got == expected[i]) continue;
      size_t at = 0;
      while (at < std::min(got.size(), expected[i].size()) && got[at] == expected[i][at]) at++;
      problem = "datagram " + std::to_string(i) + " of " + std::to_string(expected[i].size()) +
                " bytes changed from byte " + std::to_string(at);
    }
    if (!counters_moved(before, after, uint32_t(expected.size()), 0, uint32_t(pairs / 2)))
      problem += (problem.empty() ? "" : ", ") + counter_text(before, after);
    check(problem.empty(), "sfd_after_end_word",
          std::to_string(pairs) + " pairs" + (problem.empty() ? "" : ", " + problem));
  }

  // Minimum frames back to back while a 256-word bulk write is delivered. The
  // bulk datagram holds delivery for 1,740 cycles (13.9 us), longer than the
  // posted path needs for it, and every frame behind it must be answered or
  // delivered.
  {
    const size_t bulk_length = 20 + 4 * 256;
    const int short_frames = 24;
    bench.slow_length = bulk_length;
    Counters before = counters(bench);
    size_t received_first = bench.received.size();
    size_t sent_before = bench.sent.size();
    Bytes bulk = pattern(bulk_length, 600);
    bench.phy.send(udp_frame(bulk));
    std::vector<Bytes> payloads;
    std::vector<Bytes> echoes;
    int arps = 0;
    IpOptions icmp;
    icmp.protocol = 1;
    for (int i = 0; i < short_frames; i++) {
      if (i % 3 == 0) {
        bench.phy.send(ethernet(kBoardMac, kHostMac, 0x0806, arp_request(kBoardIp)));
        arps++;
      } else if (i % 3 == 1) {
        echoes.push_back(echo_request(0x7100, uint16_t(i), pattern(18, 700 + i)));
        bench.phy.send(ethernet(kBoardMac, kHostMac, 0x0800, ipv4(echoes.back(), icmp)));
      } else {
        payloads.push_back(pattern(18, 800 + i));
        bench.phy.send(udp_frame(payloads.back()));
      }
    }
    bench.settle();
    bench.slow_length = 0;
    Counters after = counters(bench);

    std::string problem;
    size_t delivered = bench.received.size() - received_first;
    if (delivered != 1 + payloads.size()) problem = std::to_string(delivered) + " datagrams delivered";
    else if (bench.received[received_first].payload != bulk) problem = "bulk payload";
    for (size_t i = 0; problem.empty() && i < payloads.size(); i++)
      if (bench.received[received_first + 1 + i].payload != payloads[i]) problem = "datagram " + std::to_string(i);
    int arp_replies = 0;
    size_t echo_replies = 0;
    for (size_t i = sent_before; problem.empty() && i < bench.sent.size(); i++) {
      Parsed parsed = parse_line(bench.sent[i]);
      if (parsed.frame.size() > 13 && get(parsed.frame, 12, 2) == 0x0806) {
        if (check_arp_reply(bench.sent[i], kHostMac, kHostIp, problem)) arp_replies++;
      } else if (echo_replies < echoes.size()) {
        if (check_echo_reply(bench.sent[i], echoes[echo_replies], problem)) echo_replies++;
      }
    }
    if (problem.empty() && (arp_replies != arps || echo_replies != echoes.size()))
      problem = std::to_string(arp_replies) + " ARP and " + std::to_string(echo_replies) + " echo replies";
    if (!counters_moved(before, after, 1 + short_frames, 0, 0)) problem += " " + counter_text(before, after);
    check(problem.empty(), "short_frames_during_bulk",
          problem.empty() ? counter_text(before, after) : problem);
  }

  // two largest datagrams wait while the bridge stalls, the third is dropped
  {
    bench.ready_probability = 0.0;
    Counters before = counters(bench);
    size_t first = bench.received.size();
    std::vector<Bytes> payloads;
    for (int i = 0; i < 3; i++) {
      payloads.push_back(pattern(1472, 200 + i));
      bench.phy.send(udp_frame(payloads.back()));
    }
    bench.run_cycles(3 * 1600);
    bench.ready_probability = 1.0;
    bench.settle();
    Counters after = counters(bench);
    bool pass = bench.received.size() - first == 2 && counters_moved(before, after, 3, 1, 0) &&
                bench.received[first].payload == payloads[0] && bench.received[first + 1].payload == payloads[1];
    check(pass, "buffer_two_largest", counter_text(before, after) + ", delivered " +
                                          std::to_string(bench.received.size() - first));
  }

  // smallest datagram from the bridge, padded
  {
    size_t sent_before = bench.sent.size();
    Datagram datagram;
    datagram.payload = {0xA5};
    bench.to_send.push_back(datagram);
    bench.settle();
    std::string problem;
    if (bench.sent.size() - sent_before != 1) problem = "frames sent " + std::to_string(bench.sent.size() - sent_before);
    else if (bench.sent.back().line.size() != 8 + 64) problem = "line length " + std::to_string(bench.sent.back().line.size());
    else check_udp_frame(bench.sent.back(), datagram, problem);
    check(problem.empty(), "tx_smallest", problem);
  }

  // back-to-back readout datagrams, with an echo request in the middle
  {
    size_t sent_before = bench.sent.size();
    Counters before = counters(bench);
    std::vector<Datagram> datagrams;
    for (int i = 0; i < 24; i++) {
      Datagram datagram;
      datagram.payload = pattern(1044, 300 + i);
      datagram.port = uint16_t(50000 + i);
      datagrams.push_back(datagram);
      bench.to_send.push_back(datagram);
    }
    bench.run_cycles(20000);
    Bytes request = echo_request(0x0102, 7, pattern(200, 400));
    IpOptions options;
    options.protocol = 1;
    bench.phy.send(ethernet(kBoardMac, kHostMac, 0x0800, ipv4(request, options)));
    bench.settle();

    std::vector<SentFrame> udp_frames;
    std::string problem;
    int echoes = 0;
    for (size_t i = sent_before; i < bench.sent.size(); i++) {
      if (is_udp(bench.sent[i])) {
        udp_frames.push_back(bench.sent[i]);
      } else {
        echoes++;
        check_echo_reply(bench.sent[i], request, problem);
      }
    }
    if (echoes != 1) problem = std::to_string(echoes) + " echo replies";
    if (udp_frames.size() != datagrams.size()) problem = std::to_string(udp_frames.size()) + " datagrams";
    for (size_t i = 0; problem.empty() && i < datagrams.size(); i++)
      if (!check_udp_frame(udp_frames[i], datagrams[i], problem)) problem += " in datagram " + std::to_string(i);
    check(problem.empty(), "tx_datagrams_intact", problem);

    // gap and rate over the datagrams sent back to back
    int64_t shortest_gap = INT64_MAX;
    for (size_t i = sent_before + 1; i < bench.sent.size(); i++)
      shortest_gap = std::min(shortest_gap, bench.sent[i].start - bench.sent[i - 1].end);
    const SentFrame& first = bench.sent[sent_before];
    const SentFrame& last = bench.sent[sent_before + 9];
    double seconds = double(last.start - first.start) * 1e-12;
    double rate = 9.0 / seconds;
    double line_rate = 1e9 / 8.0 / (1044 + 42 + 4 + 8 + 12);
    char detail[200];
    std::snprintf(detail, sizeof detail, "%.0f datagrams/s, %.2f %% of line rate, shortest gap %.1f byte times",
                  rate, 100.0 * rate / line_rate, double(shortest_gap) / kSysPeriod);
    check(rate >= 0.99 * line_rate && shortest_gap >= 12 * kSysPeriod, "tx_rate", detail);
    Counters after = counters(bench);
    check(after.sent - before.sent == bench.sent.size() - sent_before, "frames_sent",
          counter_text(before, after));
  }

  // network reset in the middle of a received and a transmitted frame, and
  // a datagram offered in the first cycle after the release
  {
    Datagram datagram;
    datagram.payload = pattern(800, 500);
    bench.to_send.push_back(datagram);
    bench.phy.send(udp_frame(pattern(900, 501)));
    bench.run_cycles(400);
    bench.assert_resets();
    bench.clear_bridge();
    bench.phy.queue.clear();
    bench.run_cycles(16);
    size_t sent_before = bench.sent.size();
    bench.release_resets();
    bool cleared = bench.dut.frames_received == 0 && bench.dut.frames_sent == 0 &&
                   bench.dut.frames_bad == 0 && bench.dut.frames_dropped == 0;
    Datagram after_reset;
    after_reset.payload = pattern(300, 502);
    bench.to_send.push_back(after_reset);
    bench.run_cycles(100);
    size_t first = bench.received.size();
    Bytes payload = pattern(120, 503);
    bench.phy.send(udp_frame(payload));
    bench.settle();
    std::string problem;
    if (!cleared) problem = "counters not cleared";
    else if (bench.received.size() - first != 1 || bench.received.back().payload != payload)
      problem = "datagram after the reset not delivered";
    else if (bench.sent.size() - sent_before != 1) problem = "datagram after the reset not sent";
    else check_udp_frame(bench.sent.back(), after_reset, problem);
    check(problem.empty(), "network_reset", problem);
  }

  // With the bridge stalled, one datagram waits in delivery and 32 in the
  // descriptor queue, and the next one is dropped and counted.
  {
    bench.ready_probability = 0.0;
    Counters before = counters(bench);
    size_t first = bench.received.size();
    std::vector<Bytes> payloads;
    for (int i = 0; i < 34; i++) {
      payloads.push_back(pattern(18, 800 + uint32_t(i)));
      bench.phy.send(udp_frame(payloads.back()));
    }
    bench.run_cycles(34 * 90);
    bench.ready_probability = 1.0;
    bench.settle();
    Counters after = counters(bench);
    bool pass = bench.received.size() - first == 33 && counters_moved(before, after, 34, 1, 0);
    for (size_t i = 0; pass && i < 33; i++) pass = bench.received[first + i].payload == payloads[i];
    check(pass, "queue_full", counter_text(before, after) + ", delivered " +
                                   std::to_string(bench.received.size() - first));
  }

  bench.dut.final();
  std::printf("%s: %d failure(s)\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
