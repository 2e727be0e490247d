// Unit testbench of the UDP bridge: requests in, responses checked byte for byte
#include "Vudp_bridge.h"
#include "Vudp_bridge___024root.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

namespace {

constexpr uint32_t FENCE = 0x000058;
constexpr uint32_t CONTROL = 0x000010;
constexpr uint64_t HOST_MAC = 0x020000000010ull;
constexpr uint32_t HOST_IP = 0xC0A80A01;
constexpr uint16_t HOST_PORT = 50000;

int passed = 0;
int failed = 0;

// optional log of frames, accesses and packet requests, to compare two builds
std::FILE *trace = nullptr;

void check(bool ok, const std::string &name, const std::string &detail = "") {
    std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
                detail.c_str());
    (ok ? passed : failed)++;
}

void put32(Bytes &b, uint32_t v) {
    for (int i = 3; i >= 0; i--) b.push_back(uint8_t(v >> (8 * i)));
}
void put16(Bytes &b, uint16_t v) {
    b.push_back(uint8_t(v >> 8));
    b.push_back(uint8_t(v));
}
uint32_t get32(const Bytes &b, size_t at) {
    return uint32_t(b[at]) << 24 | uint32_t(b[at + 1]) << 16 | uint32_t(b[at + 2]) << 8 | b[at + 3];
}
uint16_t get16(const Bytes &b, size_t at) { return uint16_t(b[at] << 8 | b[at + 1]); }

// packet header of the interface document, section UDP host protocol
Bytes header(uint8_t kind, uint32_t epoch, uint32_t number, uint16_t status, uint16_t count) {
    Bytes b{0x4C, 0x4E, 0x01, kind};
    put32(b, epoch);
    put32(b, number);
    put16(b, status);
    put16(b, count);
    return b;
}

Bytes open_request(uint64_t nonce) {
    Bytes b = header(1, 0, 0, 0, 0);
    put32(b, uint32_t(nonce >> 32));
    put32(b, uint32_t(nonce));
    return b;
}
Bytes read_request(uint32_t e, uint32_t n, uint16_t count, uint32_t address) {
    Bytes b = header(2, e, n, 0, count);
    put32(b, address);
    return b;
}
Bytes write_request(uint32_t e, uint32_t n, const std::vector<std::pair<uint32_t, uint32_t>> &pairs) {
    Bytes b = header(3, e, n, 0, uint16_t(pairs.size()));
    for (auto &p : pairs) {
        put32(b, p.first);
        put32(b, p.second);
    }
    return b;
}
Bytes bulk_request(uint32_t e, uint32_t n, uint32_t address, const std::vector<uint32_t> &words) {
    Bytes b = header(4, e, n, 0, uint16_t(words.size()));
    put32(b, address);
    for (uint32_t w : words) put32(b, w);
    return b;
}
Bytes commit_request(uint32_t e, uint32_t n) { return header(5, e, n, 0, 0); }
Bytes readout_request(uint32_t e, uint32_t n, uint32_t first, uint32_t last) {
    Bytes b = header(6, e, n, 0, 0);
    put32(b, first);
    put32(b, last);
    return b;
}

Bytes open_reply(uint32_t epoch, uint64_t nonce) {
    Bytes b = header(0x81, epoch, 0, 0, 0);
    put32(b, uint32_t(nonce >> 32));
    put32(b, uint32_t(nonce));
    return b;
}

// readout port data: ring word i of packet p
uint32_t ring_word(uint32_t packet, uint32_t i) {
    uint32_t x = packet * 0x9E3779B1u + i * 0x85EBCA77u + 0x1234567u;
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    return x ^ (x >> 12);
}

Bytes packet_frame(uint32_t epoch, uint32_t number, uint32_t index) {
    Bytes b = header(0x87, epoch, number, 0, 0);
    put32(b, index);
    for (uint32_t i = 0; i < 256; i++) put32(b, ring_word(index, i));
    return b;
}

std::string hex(const Bytes &b, size_t limit = 24) {
    std::string s;
    char t[4];
    for (size_t i = 0; i < b.size() && i < limit; i++) {
        std::snprintf(t, sizeof t, "%02X ", b[i]);
        s += t;
    }
    if (b.size() > limit) s += "...";
    return s;
}

struct Frame {
    Bytes bytes;
    uint64_t cycle;
    uint32_t step;
    uint32_t ip = 0;
};

struct Access {
    bool write;
    uint32_t address;
    uint32_t data;
    int wait;
    bool abandoned;
};

class Bench {
public:
    Vudp_bridge top;
    uint64_t cycle = 0;
    uint32_t step = 0;
    uint32_t rng = 12345;

    // receive side
    std::deque<Bytes> rx_queue;
    std::deque<uint32_t> rx_sources;
    size_t rx_position = 0;

    // transmit side
    bool tx_hold = false;
    bool tx_stall = false;
    bool tx_in_frame = false;
    Bytes tx_bytes;
    uint16_t tx_length_held = 0;
    std::deque<Frame> frames;
    int tx_errors = 0;

    // register bus slave
    bool access_active = false;
    Access access{};
    bool rsp_pending = false;
    bool ack_hold = false;
    int latency = 2;
    int unstable = 0;
    std::map<uint32_t, uint32_t> memory;
    std::set<uint32_t> error_addresses;
    std::set<uint32_t> posted_error_addresses;
    std::vector<std::pair<uint32_t, uint32_t>> write_log;
    std::vector<uint64_t> control_ack_steps;
    uint32_t access_index = 0;
    bool posted_failed = false;
    uint32_t posted_index = 0;
    int fences = 0;

    // readout port
    bool available = true;
    int request_wait = -1;
    uint32_t words_left = 0;
    uint32_t word_packet = 0;
    uint32_t word_index = 0;
    std::vector<uint32_t> packets_requested;

    int request_pulses = 0;
    uint64_t epoch_changes = 0;
    uint32_t last_epoch = 0;

    // every value that EPOCH has shown since configuration
    std::set<uint32_t> epochs_seen{0};

    Bench() {
        top.clk = 0;
        top.rst = 1;
        top.tx_ready = 1;
        top.capture_available = 1;
        top.eval();
        for (int i = 0; i < 4; i++) tick();
        top.rst = 0;
        for (int i = 0; i < 4; i++) tick();
    }

    uint32_t random() {
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return rng;
    }

    uint32_t source_ip = HOST_IP;

    void send(const Bytes &b) {
        rx_queue.push_back(b);
        rx_sources.push_back(source_ip);
    }

    void tick() {
        // inputs for this edge
        bool rx_has = !rx_queue.empty();
        top.rx_in_valid = rx_has;
        if (rx_has) {
            const Bytes &d = rx_queue.front();
            top.rx_in_data = d[rx_position];
            top.rx_in_last = rx_position + 1 == d.size();
            top.rx_in_length = uint16_t(d.size());
            top.rx_in_src_mac = HOST_MAC;
            top.rx_in_src_ip = rx_sources.front();
            top.rx_in_src_port = HOST_PORT;
        } else {
            top.rx_in_data = 0;
            top.rx_in_last = 0;
        }
        top.tx_ready = !(tx_hold || (tx_stall && random() % 4 == 0));
        top.step_count = step;
        top.capture_available = available;
        top.readout_req_ready = request_wait == 0;
        bool word_valid = words_left > 0 && random() % 8 != 0;
        top.readout_word_valid = word_valid;
        top.readout_word = word_valid ? ring_word(word_packet, word_index) : 0;

        uint64_t rsp = 0;
        bool presenting = false;
        // a held acknowledge holds the request's own accesses, not its fences
        bool fence = !access.write && access.address == FENCE;
        if (access_active && access.wait <= 0 && (!ack_hold || fence)) {
            presenting = true;
            uint32_t rdata = 0;
            bool error = false;
            complete(rdata, error);
            rsp = (1ull << 33) | (uint64_t(error) << 32) | rdata;
        }
        top.bus_rsp_in = access_active && !access.abandoned && presenting ? rsp : 0;
        top.eval();

        // sample the handshakes of this edge
        bool rx_take = rx_has && top.rx_in_ready;
        bool tx_take = top.tx_valid && top.tx_ready;
        uint8_t tx_byte = top.tx_data;
        bool tx_end = top.tx_last;
        uint16_t tx_len = top.tx_length;
        uint32_t tx_ip = top.tx_dst_ip;
        if (tx_in_frame && !top.tx_valid) tx_errors++;
        uint64_t req = top.bus_req;
        bool req_valid = req >> 57 & 1;
        bool req_write = req >> 56 & 1;
        uint32_t req_address = uint32_t(req >> 32) & 0xFFFFFF;
        uint32_t req_data = uint32_t(req);
        bool out_req = top.readout_req_valid;
        uint32_t out_packet = top.readout_req_packet;
        bool word_take = word_valid && top.readout_word_ready;
        if (top.request_seen) request_pulses++;
        if (top.epoch != last_epoch) epoch_changes++;
        last_epoch = top.epoch;
        epochs_seen.insert(top.epoch);

        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
        cycle++;
        if (cycle % 125 == 0) step++;

        // receive
        if (rx_take) {
            if (++rx_position == rx_queue.front().size()) {
                rx_queue.pop_front();
                rx_sources.pop_front();
                rx_position = 0;
            }
        }

        // transmit
        if (tx_take) {
            if (!tx_in_frame) tx_length_held = tx_len;
            if (tx_len != tx_length_held) tx_errors++;
            tx_in_frame = true;
            tx_bytes.push_back(tx_byte);
            if (tx_end) {
                if (tx_bytes.size() != tx_length_held) tx_errors++;
                frames.push_back({tx_bytes, cycle, step, tx_ip});
                if (trace) {
                    std::fprintf(trace, "%llu frame", (unsigned long long)cycle);
                    for (uint8_t x : tx_bytes) std::fprintf(trace, " %02X", x);
                    std::fprintf(trace, "\n");
                }
                tx_bytes.clear();
                tx_in_frame = false;
            }
        }

        // bus
        if (presenting) {
            access_active = false;
        } else if (access_active) {
            access.wait--;
            if (!req_valid && !access.abandoned) access.abandoned = true;
            if (req_valid && !access.abandoned
                && (req_write != access.write || req_address != access.address
                    || (req_write && req_data != access.data)))
                unstable++;
        } else if (req_valid && !rsp_pending) {
            access = {req_write, req_address, req_data, latency, false};
            if (trace)
                std::fprintf(trace, "%llu access %d %06X %08X\n", (unsigned long long)cycle, req_write,
                             req_address, req_write ? req_data : 0);
            access_active = true;
        }
        rsp_pending = presenting && !access.abandoned;

        // readout port
        if (!available) {
            request_wait = -1;
            words_left = 0;
        } else if (request_wait == 0 && out_req) {
            request_wait = -1;
            words_left = 256;
            word_packet = out_packet;
            word_index = 0;
            packets_requested.push_back(out_packet);
            if (trace) std::fprintf(trace, "%llu packet %u\n", (unsigned long long)cycle, out_packet);
        } else if (request_wait > 0) {
            request_wait--;
        } else if (out_req && request_wait < 0 && words_left == 0) {
            request_wait = 3;
        }
        if (word_take) {
            word_index++;
            words_left--;
        }
    }

    // An access takes effect when it completes, as on the far side of the
    // crossing. The fence and the posted failures follow the system
    // registers: writes to posted error addresses are acknowledged, and the
    // fence reports the first of them.
    void complete(uint32_t &rdata, bool &error) {
        const Access &a = access;
        if (!a.write && a.address == FENCE) {
            rdata = (posted_failed ? 0x80000000u : 0) | posted_index;
            posted_failed = false;
            access_index = 0;
            fences++;
            return;
        }
        uint32_t index = access_index++;
        if (posted_failed) {
            error = !(a.write && a.address >= 0x100000 && a.address < 0x400000);
            return;
        }
        if (a.write && posted_error_addresses.count(a.address)) {
            posted_failed = true;
            posted_index = index;
            return;
        }
        if (error_addresses.count(a.address)) {
            error = true;
            return;
        }
        if (a.write) {
            memory[a.address] = a.data;
            write_log.push_back({a.address, a.data});
            if (a.address == CONTROL) control_ack_steps.push_back(step);
        } else {
            auto it = memory.find(a.address);
            rdata = it == memory.end() ? (a.address * 3 + 1) : it->second;
        }
    }

    bool run_until(const std::function<bool()> &done, uint64_t limit = 200000) {
        for (uint64_t i = 0; i < limit; i++) {
            if (done()) return true;
            tick();
        }
        return done();
    }

    void idle(uint64_t n) {
        for (uint64_t i = 0; i < n; i++) tick();
    }

    bool next_frame(Bytes &out, uint64_t limit = 200000) {
        if (!run_until([&] { return !frames.empty(); }, limit)) return false;
        out = frames.front().bytes;
        frames.pop_front();
        return true;
    }

    // A PLL0 lock loss as the bridge sees it in the top: rst_net_sys rises at
    // once, with clk_sys stopped, and falls at the third clk_sys edge after
    // PLL0 locks again. Frames in flight are lost.
    void lock_loss(int stopped_evals, int relock_cycles, const std::function<void()> &at_assertion = {}) {
        top.rst = 1;
        for (int i = 0; i < stopped_evals; i++) top.eval();
        if (at_assertion) at_assertion();
        rx_queue.clear();
        rx_sources.clear();
        rx_position = 0;
        tx_in_frame = false;
        tx_bytes.clear();
        for (int i = 0; i < relock_cycles; i++) tick();
        top.rst = 0;
        for (int i = 0; i < 4; i++) tick();
    }

    void network_reset() {
        top.rst = 1;
        tick();
        tick();
        top.rst = 0;
        rx_queue.clear();
        rx_sources.clear();
        rx_position = 0;
        tx_in_frame = false;
        tx_bytes.clear();
        for (int i = 0; i < 4; i++) tick();
    }
};

// one request, one response compared byte for byte
bool exchange(Bench &bench, const Bytes &request, const Bytes &expected, const std::string &name) {
    bench.send(request);
    Bytes got;
    bool arrived = bench.next_frame(got);
    bool ok = arrived && got == expected;
    check(ok, name, ok ? "" : (arrived ? "got " + hex(got) + " want " + hex(expected) : "no response"));
    return ok;
}

// ------------------------------------------------------------------
// directed tests

void test_session(Bench &b) {
    uint32_t e0 = b.top.epoch;
    exchange(b, open_request(0x1111222233334444ull), open_reply(e0 + 1, 0x1111222233334444ull),
             "open.new_session");
    check(b.top.epoch == e0 + 1, "open.epoch_advanced");
    exchange(b, open_request(0x1111222233334444ull), open_reply(e0 + 1, 0x1111222233334444ull),
             "open.repeated_nonce");
    check(b.top.epoch == e0 + 1, "open.repeated_nonce_keeps_epoch");
    exchange(b, open_request(0x5555666677778888ull), open_reply(e0 + 2, 0x5555666677778888ull),
             "open.new_nonce");
    uint32_t e = e0 + 2;

    // write, read, bulk
    exchange(b, write_request(e, 1, {{0x100400, 0x3F800000}, {0x100404, 0x40000000}, {0x000014, 1}}),
             header(0x83, e, 1, 0, 3), "write.three_pairs");
    check(b.memory[0x100400] == 0x3F800000 && b.memory[0x100404] == 0x40000000, "write.memory");
    Bytes want = header(0x82, e, 2, 0, 3);
    put32(want, 0x3F800000);
    put32(want, 0x40000000);
    put32(want, 0x100408 * 3 + 1);
    exchange(b, read_request(e, 2, 3, 0x100400), want, "read.three_words");

    std::vector<uint32_t> words;
    for (uint32_t i = 0; i < 256; i++) words.push_back(0xA0000000u + i);
    size_t log_before = b.write_log.size();
    Bytes bulk = bulk_request(e, 3, 0x180000, words);
    uint64_t start = b.cycle;
    exchange(b, bulk, header(0x84, e, 3, 0, 256), "bulk.256_words");
    uint64_t taken = b.cycle - start;
    bool all = b.write_log.size() - log_before == 256;
    for (uint32_t i = 0; all && i < 256; i++)
        all = b.write_log[log_before + i] == std::make_pair(0x180000 + 4 * i, 0xA0000000u + i);
    check(all, "bulk.words_in_order");
    std::printf("INFO bulk of 256 words answered after %llu cycles (bus latency %d)\n",
                (unsigned long long)taken, b.latency);

    // repeat of the last request: cached, byte for byte, not executed
    log_before = b.write_log.size();
    uint32_t cached = b.top.responses_cached;
    exchange(b, bulk, header(0x84, e, 3, 0, 256), "cache.repeat_bulk");
    check(b.write_log.size() == log_before, "cache.repeat_not_executed");
    check(b.top.responses_cached == cached + 1, "cache.counter");

    // cached read response carries its words again
    exchange(b, read_request(e, 4, 2, 0x100400), [&] {
        Bytes r = header(0x82, e, 4, 0, 2);
        put32(r, 0x3F800000);
        put32(r, 0x40000000);
        return r;
    }(), "read.two_words");
    b.memory[0x100400] = 0xDEADBEEF;
    exchange(b, read_request(e, 4, 2, 0x100400), [&] {
        Bytes r = header(0x82, e, 4, 0, 2);
        put32(r, 0x3F800000);
        put32(r, 0x40000000);
        return r;
    }(), "cache.repeat_read_same_bytes");

    // rejects
    uint32_t stale = b.top.rejected_stale, number = b.top.rejected_number;
    exchange(b, read_request(e - 1, 5, 1, 0), header(0x82, e - 1, 5, 1, 0), "reject.stale_epoch");
    exchange(b, read_request(e, 9, 1, 0), header(0x82, e, 9, 2, 0), "reject.wrong_number");
    exchange(b, read_request(e, 3, 1, 0), header(0x82, e, 3, 2, 0), "reject.older_number");
    check(b.top.rejected_stale == stale + 1 && b.top.rejected_number == number + 2, "reject.counters");
}

void test_malformed(Bench &b, uint32_t e, uint32_t &n) {
    uint32_t malformed = b.top.rejected_malformed;
    int pulses = b.request_pulses;
    exchange(b, read_request(e, n, 0, 0x100400), header(0x82, e, n, 4, 0), "malformed.count_zero");
    exchange(b, read_request(e, n, 257, 0x100400), header(0x82, e, n, 4, 0), "malformed.count_high");
    exchange(b, read_request(e, n, 1, 0x100402), header(0x82, e, n, 4, 0), "malformed.unaligned_read");
    exchange(b, write_request(e, n, {{0x100400, 1}, {0x100401, 2}}), header(0x83, e, n, 4, 0),
             "malformed.unaligned_pair");
    exchange(b, bulk_request(e, n, 0x100002, {1, 2}), header(0x84, e, n, 4, 0),
             "malformed.unaligned_bulk");
    Bytes longer = read_request(e, n, 1, 0x100400);
    longer.push_back(0);
    exchange(b, longer, header(0x82, e, n, 4, 0), "malformed.length");
    Bytes short_bulk = bulk_request(e, n, 0x100000, {1, 2, 3});
    short_bulk.resize(short_bulk.size() - 4);
    exchange(b, short_bulk, header(0x84, e, n, 4, 0), "malformed.bulk_length");
    exchange(b, readout_request(e, n, 5, 4), header(0x86, e, n, 4, 0), "malformed.readout_reversed");
    exchange(b, readout_request(e, n, 0, 256), header(0x86, e, n, 4, 0), "malformed.readout_257");
    exchange(b, readout_request(e, n, 31249, 31250), header(0x86, e, n, 4, 0),
             "malformed.readout_outside_ring");
    exchange(b, header(9, e, n, 0, 0), header(0x89, e, n, 4, 0), "malformed.unknown_kind");
    exchange(b, header(5, e, n, 0, 1), header(0x85, e, n, 4, 0), "malformed.commit_count");
    // dropped without a response
    Bytes magic = read_request(e, n, 1, 0);
    magic[0] = 0x4D;
    Bytes version = read_request(e, n, 1, 0);
    version[2] = 2;
    b.send(magic);
    b.send(version);
    b.send(Bytes{0x4C, 0x4E, 0x01});
    b.idle(400);
    check(b.frames.empty(), "malformed.wrong_magic_version_short_dropped");
    check(b.top.rejected_malformed == malformed + 15, "malformed.counter",
          std::to_string(b.top.rejected_malformed - malformed));
    check(b.request_pulses == pulses, "malformed.no_watchdog_pulse");
    // the expected number stays
    exchange(b, read_request(e, n, 1, 0x100404), [&] {
        Bytes r = header(0x82, e, n, 0, 1);
        put32(r, 0x40000000);
        return r;
    }(), "malformed.expected_number_stays");
    n++;
}

void test_bus_errors(Bench &b, uint32_t e, uint32_t &n) {
    // register write stops at the first error
    b.error_addresses = {0x100008};
    size_t before = b.write_log.size();
    exchange(b, write_request(e, n, {{0x100000, 1}, {0x100004, 2}, {0x100008, 3}, {0x10000C, 4}}),
             header(0x83, e, n, 3, 2), "error.write_index");
    check(b.write_log.size() - before == 2, "error.write_later_not_tried");
    n++;

    // bulk likewise, the rest of its data is drained
    b.error_addresses = {0x200014};
    before = b.write_log.size();
    std::vector<uint32_t> words(64);
    for (uint32_t i = 0; i < 64; i++) words[i] = i;
    exchange(b, bulk_request(e, n, 0x200000, words), header(0x84, e, n, 3, 5), "error.bulk_index");
    check(b.write_log.size() - before == 5, "error.bulk_later_not_tried");
    n++;

    // read returns the words before the error
    b.error_addresses = {0x100004};
    b.memory[0x100000] = 0x11111111;
    Bytes want = header(0x82, e, n, 3, 1);
    put32(want, 0x11111111);
    exchange(b, read_request(e, n, 4, 0x100000), want, "error.read_index");
    n++;

    // address beyond the 24-bit bus
    b.error_addresses.clear();
    exchange(b, write_request(e, n, {{0x000014, 1}, {0x01000000, 2}}), header(0x83, e, n, 3, 1),
             "error.address_above_bus");
    n++;

    // posted write failing in the far domain, reported by the fence
    b.posted_error_addresses = {0x10081C};
    before = b.write_log.size();
    std::vector<uint32_t> coef(32);
    for (uint32_t i = 0; i < 32; i++) coef[i] = 0x40000000 + i;
    exchange(b, bulk_request(e, n, 0x100800, coef), header(0x84, e, n, 3, 7), "error.posted_index");
    check(b.write_log.size() - before == 7, "error.posted_later_dropped");
    b.posted_error_addresses.clear();
    n++;
    exchange(b, write_request(e, n, {{0x100000, 9}}), header(0x83, e, n, 0, 1),
             "error.next_request_clean");
    n++;
}

void test_commit(Bench &b, uint32_t e, uint32_t &n) {
    b.control_ack_steps.clear();
    b.send(commit_request(e, n));
    Bytes got;
    bool arrived = b.next_frame(got);
    check(arrived && got == header(0x85, e, n, 0, 0), "commit.response", arrived ? hex(got) : "none");
    uint32_t answered = b.frames.empty() ? b.step : b.step;
    bool waited = !b.control_ack_steps.empty() && answered - b.control_ack_steps.back() >= 2;
    check(waited, "commit.after_two_steps",
          b.control_ack_steps.empty() ? "no CONTROL write"
                                      : std::to_string(answered - b.control_ack_steps.back()));
    check(!b.write_log.empty() && b.write_log.back() == std::make_pair(CONTROL, 0x10u), "commit.control_bit4");
    n++;
    b.error_addresses = {CONTROL};
    exchange(b, commit_request(e, n), header(0x85, e, n, 3, 0), "commit.refused");
    b.error_addresses.clear();
    n++;
}

bool is_packet(const Bytes &f) { return f.size() == 1044 && f[3] == 0x87; }

void test_readout(Bench &b, uint32_t e, uint32_t &n) {
    // plain stream with a register read in between
    b.send(readout_request(e, n, 10, 17));
    Bytes got;
    b.next_frame(got);
    check(got == header(0x86, e, n, 0, 8), "readout.reply", hex(got));
    uint32_t stream = n++;
    b.run_until([&] { return !b.frames.empty(); });
    b.memory[0x000018] = 0x77;
    b.send(read_request(e, n, 1, 0x000018));
    std::vector<Bytes> seen;
    b.run_until([&] {
        while (!b.frames.empty()) {
            seen.push_back(b.frames.front().bytes);
            b.frames.pop_front();
        }
        return seen.size() >= 9;
    });
    Bytes read_reply = header(0x82, e, n, 0, 1);
    put32(read_reply, 0x77);
    size_t at = seen.size();
    for (size_t i = 0; i < seen.size(); i++)
        if (seen[i] == read_reply) at = i;
    check(at < seen.size() && at <= 2, "readout.register_request_between_packets",
          "reply after " + std::to_string(at) + " packets");
    n++;
    bool packets_ok = true;
    uint32_t index = 10;
    for (auto &f : seen) {
        if (f == read_reply) continue;
        packets_ok = packets_ok && f == packet_frame(e, stream, index++);
    }
    check(packets_ok && index == 18, "readout.packets_in_order", std::to_string(index));

    // a stale request from a second host during a stream is answered to that
    // host, and the stream's packets still go to the first
    b.send(readout_request(e, n, 20, 27));
    b.next_frame(got);
    n++;
    b.run_until([&] { return !b.frames.empty(); });
    b.source_ip = HOST_IP + 1;
    b.send(read_request(e + 5, 1, 1, 0x000018));
    b.source_ip = HOST_IP;
    std::vector<Frame> mixed;
    b.run_until([&] {
        while (!b.frames.empty()) {
            mixed.push_back(b.frames.front());
            b.frames.pop_front();
        }
        return mixed.size() >= 9;
    });
    bool to_first = true, stale_to_second = false;
    for (auto &f : mixed) {
        if (f.bytes.size() > 16 && f.bytes[3] == 0x87) to_first = to_first && f.ip == HOST_IP;
        else if (f.bytes.size() >= 4 && f.bytes[3] == 0x82) stale_to_second = f.ip == HOST_IP + 1;
    }
    std::string kinds;
    for (auto &f : mixed)
        kinds += " " + std::to_string(f.bytes.size() > 3 ? f.bytes[3] : 0) + "@" + std::to_string(f.ip & 0xFF);
    check(to_first && stale_to_second, "readout.packets_follow_their_request",
          std::to_string(mixed.size()) + " frames:" + kinds);

    // a later readout replaces the stream
    b.send(readout_request(e, n, 100, 199));
    b.next_frame(got);
    check(got == header(0x86, e, n, 0, 100), "readout.long_reply");
    uint32_t old_stream = n++;
    b.next_frame(got);
    b.next_frame(got);
    b.send(readout_request(e, n, 5, 6));
    seen.clear();
    b.run_until([&] {
        while (!b.frames.empty()) {
            seen.push_back(b.frames.front().bytes);
            b.frames.pop_front();
        }
        return !seen.empty() && seen.back() == packet_frame(e, n, 6);
    });
    b.idle(20000);
    while (!b.frames.empty()) {
        seen.push_back(b.frames.front().bytes);
        b.frames.pop_front();
    }
    size_t reply_at = seen.size();
    for (size_t i = 0; i < seen.size(); i++)
        if (seen[i] == header(0x86, e, n, 0, 2)) reply_at = i;
    bool replaced = reply_at < seen.size() && seen.size() == reply_at + 3
                    && seen[reply_at + 1] == packet_frame(e, n, 5) && seen[reply_at + 2] == packet_frame(e, n, 6);
    for (size_t i = 0; i < reply_at && replaced; i++)
        replaced = seen[i] == packet_frame(e, old_stream, get32(seen[i], 16));
    check(replaced, "readout.replaced", std::to_string(seen.size()) + " frames, reply at " + std::to_string(reply_at));

    // a repeated readout request is answered from the cache, no restart
    exchange(b, readout_request(e, n, 5, 6), header(0x86, e, n, 0, 2), "readout.repeat_cached");
    b.idle(20000);
    check(b.frames.empty(), "readout.repeat_no_restart", std::to_string(b.frames.size()));
    b.frames.clear();
    n++;

    // refused while the ring is not available
    b.available = false;
    b.idle(4);
    exchange(b, readout_request(e, n, 0, 3), header(0x86, e, n, 3, 0), "readout.not_available");
    b.idle(20000);
    check(b.frames.empty(), "readout.not_available_no_packets");
    n++;

    // the stream ends when the ring goes away
    b.available = true;
    b.send(readout_request(e, n, 0, 50));
    b.next_frame(got);
    b.next_frame(got);
    b.available = false;
    b.idle(30000);
    size_t after = b.frames.size();
    check(after <= 1, "readout.ends_when_unavailable", std::to_string(after));
    b.frames.clear();
    b.available = true;
    n++;
}

void test_backpressure(Bench &b, uint32_t e, uint32_t &n) {
    b.tx_stall = true;
    b.send(readout_request(e, n, 3, 4));
    Bytes got;
    b.next_frame(got);
    bool ok = got == header(0x86, e, n, 0, 2);
    uint32_t stream = n++;
    b.send(read_request(e, n, 2, 0x100400));
    std::vector<Bytes> seen;
    b.run_until([&] {
        while (!b.frames.empty()) {
            seen.push_back(b.frames.front().bytes);
            b.frames.pop_front();
        }
        return seen.size() >= 3;
    });
    int packets = 0;
    for (auto &f : seen)
        if (is_packet(f)) packets += f == packet_frame(e, stream, get32(f, 16));
    check(ok && seen.size() == 3 && packets == 2, "transmit.stalls");
    b.tx_stall = false;
    n++;
}

void test_reset(Bench &b, uint32_t &e, uint32_t &n) {
    // reset in the middle of a bulk request
    std::vector<uint32_t> words(200, 5);
    uint32_t before = b.top.epoch;
    b.send(bulk_request(e, n, 0x180000, words));
    b.idle(300);
    b.network_reset();
    check(b.top.epoch == before + 1, "reset.epoch_advanced");
    check(b.top.requests_executed == 0 && b.top.rejected_stale == 0, "reset.counters_cleared");
    exchange(b, write_request(e, n, {{0x100000, 1}}), header(0x83, e, n, 1, 0), "reset.old_session_stale");
    exchange(b, open_request(0xABCDull), open_reply(before + 2, 0xABCDull), "reset.new_session");
    e = before + 2;
    n = 1;
    exchange(b, write_request(e, n, {{0x100000, 2}}), header(0x83, e, n, 0, 1), "reset.first_request");
    n++;

    // reset in the first cycle of a request after the release
    b.send(read_request(e, n, 1, 0x100000));
    b.network_reset();
    exchange(b, read_request(e, n, 1, 0x100000), header(0x82, e, n, 1, 0), "reset.request_after_release");
}

// A PLL0 lock loss between the first two sessions. A copy of an executed write of
// the first session, held in the network, and a retransmission of it both
// arrive after the host has opened a new session. Both are stale, and the
// host's own request 1 of the new session executes. LIVE[5] of tile 0 is at
// 0x100414.
void test_lock_loss(Bench &b) {
    constexpr uint32_t LIVE5 = 0x100414;
    uint64_t nonce = 0x0123456789ABCDEFull;
    uint32_t e = b.top.epoch + 1;
    exchange(b, open_request(nonce), open_reply(e, nonce), "lock_loss.first_open");
    Bytes held = write_request(e, 1, {{LIVE5, 0xAAAAAAAA}});
    exchange(b, held, header(0x83, e, 1, 0, 1), "lock_loss.first_write");
    check(b.memory[LIVE5] == 0xAAAAAAAA, "lock_loss.first_write_memory");
    std::set<uint32_t> before = b.epochs_seen;

    b.lock_loss(3, 20);
    uint32_t after = b.top.epoch;
    check(before.count(after) == 0, "lock_loss.epoch_new",
          "epoch " + std::to_string(after) + " after the lock loss, " + std::to_string(e) + " before");
    check(after == e + 1, "lock_loss.epoch_advanced_once", std::to_string(after));

    uint64_t nonce2 = 0xFEDCBA9876543210ull;
    uint32_t e2 = after + 1;
    exchange(b, open_request(nonce2), open_reply(e2, nonce2), "lock_loss.second_open");
    check(before.count(e2) == 0, "lock_loss.second_epoch_new", std::to_string(e2));
    size_t log_before = b.write_log.size();
    exchange(b, held, header(0x83, e, 1, 1, 0), "lock_loss.held_copy_stale");
    exchange(b, write_request(e2, 1, {{LIVE5, 0xBBBBBBBB}}), header(0x83, e2, 1, 0, 1),
             "lock_loss.second_write_executed");
    Bytes want = header(0x82, e2, 2, 0, 1);
    put32(want, 0xBBBBBBBB);
    exchange(b, read_request(e2, 2, 1, LIVE5), want, "lock_loss.read_back");
    exchange(b, held, header(0x83, e, 1, 1, 0), "lock_loss.retransmission_stale");
    check(b.write_log.size() == log_before + 1 && b.memory[LIVE5] == 0xBBBBBBBB, "lock_loss.one_write",
          std::to_string(b.write_log.size() - log_before) + " writes");

    // a second lock loss with no session open, then one with the clock
    // stopped longer: every epoch stays new
    std::set<uint32_t> seen = b.epochs_seen;
    b.lock_loss(1, 17);
    check(seen.count(b.top.epoch) == 0, "lock_loss.no_session_epoch_new", std::to_string(b.top.epoch));
    seen = b.epochs_seen;
    b.lock_loss(50, 40);
    uint32_t e3 = b.top.epoch + 1;
    exchange(b, open_request(nonce), open_reply(e3, nonce), "lock_loss.repeated_nonce_new_epoch");
    check(seen.count(e3) == 0 && seen.count(b.top.epoch - 1) == 0, "lock_loss.third_epoch_new",
          std::to_string(e3));
    exchange(b, write_request(e2, 3, {{LIVE5, 0xCCCCCCCC}}), header(0x83, e2, 3, 1, 0),
             "lock_loss.earlier_session_stale");
    check(b.memory[LIVE5] == 0xBBBBBBBB, "lock_loss.memory_kept");

    // A reset that rises in the setup window of a grant can leave the epoch
    // register a mix of old and new bits. The bench writes an epoch already
    // used into it while the reset is held, and the end of the reset must
    // still give a new epoch, from the Gray copy.
    seen = b.epochs_seen;
    uint32_t held_epoch = b.top.epoch;
    b.lock_loss(2, 20, [&] { b.top.rootp->udp_bridge__DOT__epoch_value = e; });
    check(b.top.epoch == held_epoch + 1 && seen.count(b.top.epoch) == 0, "lock_loss.mixed_epoch_restored",
          "epoch " + std::to_string(b.top.epoch) + " after the reset, " + std::to_string(held_epoch) + " before");
    uint32_t e4 = b.top.epoch + 1;
    exchange(b, open_request(nonce2), open_reply(e4, nonce2), "lock_loss.open_after_mixed_epoch");
    exchange(b, held, header(0x83, e, 1, 1, 0), "lock_loss.held_copy_stale_after_mixed_epoch");
}

// ------------------------------------------------------------------
// counterexamples

struct Replay {
    Bench &b;
    std::string name;
    std::map<std::string, uint64_t> symbols;
    std::set<uint64_t> epochs_used;
    std::vector<std::vector<std::string>> expected;
    std::vector<std::string> writes;
    bool writes_given = false;
    size_t log_start = 0;
    bool ok = true;
    std::string why;

    // Symbol values have their own generator, so they do not move with the
    // bench's cycle count.
    uint32_t rng = 2463534242u;
    uint32_t draw() {
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return rng;
    }

    uint64_t value(const std::string &s) {
        auto it = symbols.find(s);
        if (it != symbols.end()) return it->second;
        uint64_t v = s[0] == 'N' ? (uint64_t(draw()) << 32 | draw()) : draw();
        symbols[s] = v;
        return v;
    }

    Bytes request(const std::vector<std::string> &w) {
        if (w[1] == "open") return open_request(value(w[2]));
        uint32_t e = uint32_t(value(w[2]));
        uint32_t n = uint32_t(std::stoul(w[3]));
        if (w[1] == "write") return write_request(e, n, {{0x100400, uint32_t(value(w[4]))}});
        return readout_request(e, n, std::stoul(w[4]), std::stoul(w[5]));
    }

    // Binds an epoch symbol on first use, to a value no other symbol holds.
    bool epoch_matches(const std::string &s, uint32_t got) {
        auto it = symbols.find(s);
        if (it != symbols.end()) return uint32_t(it->second) == got;
        if (epochs_used.count(got)) return false;
        symbols[s] = got;
        epochs_used.insert(got);
        return true;
    }

    bool matches(const std::vector<std::string> &w, const Bytes &f) {
        const std::string &kind = w[1];
        if (f.size() < 16) return false;
        if (kind == "open_reply")
            return f.size() == 24 && f[3] == 0x81 && get16(f, 12) == 0
                   && (uint64_t(get32(f, 16)) << 32 | get32(f, 20)) == value(w[2])
                   && epoch_matches(w[3], get32(f, 4));
        uint32_t n = uint32_t(std::stoul(w[3]));
        if (kind == "packet")
            return is_packet(f) && get32(f, 8) == n && get32(f, 16) == std::stoul(w[4])
                   && f == packet_frame(get32(f, 4), n, get32(f, 16)) && epoch_matches(w[2], get32(f, 4));
        if (kind == "reply") {
            bool readout = w[4] == "readout";
            Bytes want = readout ? header(0x86, get32(f, 4), n, 0, 2) : header(0x83, get32(f, 4), n, 0, 1);
            return f == want && epoch_matches(w[2], get32(f, 4));
        }
        uint16_t status = kind == "reject_stale" ? 1 : 2;
        return f.size() == 16 && get32(f, 8) == n && get16(f, 12) == status && epoch_matches(w[2], get32(f, 4));
    }

    void fail(const std::string &s) {
        if (ok) why = s;
        ok = false;
    }

    void settle(uint64_t quiet_cycles) {
        b.tx_hold = false;
        // replies in order, packets of a readout in any order between them
        b.run_until([&] {
            while (!b.frames.empty() && ok) {
                Bytes f = b.frames.front().bytes;
                b.frames.pop_front();
                bool hit = false;
                for (size_t i = 0; i < expected.size() && !hit; i++) {
                    bool packet = expected[i][1] == "packet";
                    if (!packet) {
                        bool earlier = false;
                        for (size_t j = 0; j < i; j++) earlier |= expected[j][1] != "packet";
                        if (earlier) continue;
                    }
                    if (matches(expected[i], f)) {
                        expected.erase(expected.begin() + long(i));
                        hit = true;
                    }
                }
                if (!hit) fail("unexpected frame " + hex(f));
            }
            return expected.empty() || !ok;
        }, 400000);
        b.idle(quiet_cycles);
        if (!b.frames.empty()) fail("unexpected frame " + hex(b.frames.front().bytes));
        if (!expected.empty()) fail("missing " + expected.front()[1]);
        if (writes_given) {
            std::vector<uint32_t> want, got;
            for (auto &s : writes) want.push_back(uint32_t(value(s)));
            for (size_t i = log_start; i < b.write_log.size(); i++) got.push_back(b.write_log[i].second);
            if (want != got) fail("bus writes " + std::to_string(got.size()) + " want " + std::to_string(want.size()));
        }
        writes.clear();
        writes_given = false;
        log_start = b.write_log.size();
    }
};

void replay(Bench &b, const std::string &path) {
    std::ifstream in(path);
    if (!in) {
        check(false, "counterexamples.file", path);
        return;
    }
    std::string line;
    Replay *r = nullptr;
    int cases = 0;
    uint64_t epoch_start = 0;
    int resets = 0;
    while (std::getline(in, line)) {
        std::istringstream words(line);
        std::vector<std::string> w;
        for (std::string s; words >> s;) w.push_back(s);
        if (w.empty()) continue;
        if (w[0] == "case") {
            b.network_reset();
            r = new Replay{b, w[1]};
            r->log_start = b.write_log.size();
            epoch_start = b.epoch_changes;
            resets = 0;
            cases++;
            continue;
        }
        if (!r) {
            check(false, "counterexamples.parse", line);
            return;
        }
        if (w[0] == "send") {
            b.send(r->request(w));
        } else if (w[0] == "expect") {
            r->expected.push_back(w);
        } else if (w[0] == "writes") {
            r->writes_given = true;
            for (size_t i = 1; i < w.size(); i++) r->writes.push_back(w[i]);
        } else if (w[0] == "hold") {
            b.tx_hold = true;
        } else if (w[0] == "wait") {
            b.run_until([&] { return b.tx_in_frame && b.tx_bytes.size() >= 4 && b.tx_bytes[3] == 0x87; });
        } else if (w[0] == "event") {
            if (w[1] == "hold") b.ack_hold = true;
            if (w[1] == "release") b.ack_hold = false;
            if (w[1] == "reset") {
                b.network_reset();
                resets++;
            }
        } else if (w[0] == "settle") {
            r->settle(3000);
        } else if (w[0] == "quiet") {
            r->settle(30000);
        } else if (w[0] == "end") {
            // the epoch is written once per new nonce and once per reset
            int nonces = 0;
            for (auto &symbol : r->symbols) nonces += symbol.first[0] == 'N';
            if (b.epoch_changes - epoch_start != uint64_t(nonces + resets))
                r->fail("epoch written " + std::to_string(b.epoch_changes - epoch_start) + " times");
            check(r->ok, "counterexample." + r->name, r->why);
            delete r;
            r = nullptr;
        } else {
            check(false, "counterexamples.parse", line);
            return;
        }
    }
    check(cases == 8, "counterexamples.all_cases", std::to_string(cases));
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::string script = argc > 1 ? argv[1] : "";
    if (const char *path = std::getenv("BRIDGE_TRACE")) trace = std::fopen(path, "w");
    Bench b;

    // EPOCH reads 1 after power-on, because the power-on reset ends like any
    // other reset of the bridge
    check(b.top.epoch == 1, "power_on.epoch_one", std::to_string(b.top.epoch));
    // first, so that its first session is the first since configuration
    test_lock_loss(b);
    test_session(b);
    uint32_t e = b.top.epoch;
    uint32_t n = 5;
    test_malformed(b, e, n);
    test_bus_errors(b, e, n);
    test_commit(b, e, n);
    b.latency = 6;
    test_readout(b, e, n);
    test_backpressure(b, e, n);
    b.latency = 2;
    test_reset(b, e, n);
    check(b.unstable == 0, "bus.request_stable", std::to_string(b.unstable));
    check(b.tx_errors == 0, "transmit.protocol", std::to_string(b.tx_errors));
    if (script.empty())
        check(false, "counterexamples.file", "no script given");
    else
        replay(b, script);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
