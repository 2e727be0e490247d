// Unit testbench of the posted clk_sol crossing behind the system registers
#include "Vposted_bench.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <utility>
#include <vector>

namespace {

// Time runs in thirds of a nanosecond, so that both periods are whole:
// clk_sys 8 ns (24 units) and clk_sol 13.333 ns (40 units).
constexpr uint64_t SYS_PERIOD = 24;
constexpr uint64_t SOL_PERIOD = 40;
constexpr uint64_t STEP = 4;

constexpr uint32_t ID_ADDRESS = 0x000000;
constexpr uint32_t ID_VALUE = 0x4C4E5431;
constexpr uint32_t FENCE = 0x000058;
constexpr uint32_t FAILED = 0x80000000u;

int passed = 0;
int failed = 0;

void check(bool ok, const std::string &name, const std::string &detail = "") {
    std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
                detail.c_str());
    (ok ? passed : failed)++;
}

std::string hex(uint32_t v) {
    char t[16];
    std::snprintf(t, sizeof t, "%08X", v);
    return t;
}

struct Response {
    bool error;
    uint32_t rdata;
    uint64_t cycles;  // clk_sys cycles from valid to ready
};

struct Write {
    int region;
    uint32_t offset;
    uint32_t data;
    uint64_t time;
};

class Bench {
public:
    Vposted_bench top;
    uint64_t time = 0;
    uint64_t sys_cycles = 0;
    uint64_t sol_cycles = 0;

    // master
    bool got = false;
    uint64_t got_rsp = 0;

    // region port model with the tile's access sequence
    enum { IDLE, DECODE, RESPOND, DONE } state = IDLE;
    uint64_t held_req = 0;
    int held_region = 0;
    bool held_error = false;
    uint32_t held_rdata = 0;
    std::map<std::pair<int, uint32_t>, uint32_t> memory;
    std::set<std::pair<int, uint32_t>> error_addresses;
    std::vector<Write> log;

    std::vector<std::pair<uint64_t, std::function<void()>>> events;

    Bench() {
        top.clk_sys = 0;
        top.clk_sol = 0;
        top.rst_sys = 1;
        top.rst_sol = 1;
        top.bus_req = 0;
        top.sol_rsp = 0;
        top.eval();
        run_sys(4);
        top.rst_sys = 0;
        top.rst_sol = 0;
        run_sys(20);
    }

    void at(uint64_t when, std::function<void()> f) { events.push_back({when, f}); }

    void advance() {
        time += STEP;
        for (size_t i = 0; i < events.size();) {
            if (events[i].first <= time) {
                auto f = events[i].second;
                events.erase(events.begin() + long(i));
                f();
            } else {
                i++;
            }
        }
        bool sys_rise = time % SYS_PERIOD == 0, sys_fall = time % SYS_PERIOD == SYS_PERIOD / 2;
        bool sol_rise = time % SOL_PERIOD == 0, sol_fall = time % SOL_PERIOD == SOL_PERIOD / 2;
        if (!(sys_rise || sys_fall || sol_rise || sol_fall)) {
            top.eval();
            return;
        }
        uint64_t rsp = top.bus_rsp;
        uint64_t sol_req = top.sol_req;
        int sol_region = top.sol_region;
        if (sys_rise) top.clk_sys = 1;
        if (sys_fall) top.clk_sys = 0;
        if (sol_rise) top.clk_sol = 1;
        if (sol_fall) top.clk_sol = 0;
        top.eval();
        if (sys_rise) {
            sys_cycles++;
            bool valid = top.bus_req >> 57 & 1;
            if (valid && (rsp >> 33 & 1)) {
                got = true;
                got_rsp = rsp;
                top.bus_req = 0;
            }
        }
        if (sol_rise) {
            sol_cycles++;
            region_port(sol_req, sol_region);
        }
        top.eval();
    }

    // one clk_sol edge of the region port model, from the request seen before it
    void region_port(uint64_t req, int region) {
        bool valid = req >> 53 & 1;
        if (top.rst_sol) {
            state = IDLE;
            top.sol_rsp = 0;
            return;
        }
        switch (state) {
        case IDLE:
            if (valid) {
                held_req = req;
                held_region = region;
                state = DECODE;
            }
            break;
        case DECODE: {
            bool write = held_req >> 52 & 1;
            uint32_t offset = uint32_t(held_req >> 32) & 0xFFFFF;
            uint32_t data = uint32_t(held_req);
            auto key = std::make_pair(held_region, offset);
            held_error = error_addresses.count(key) > 0;
            held_rdata = 0;
            if (!held_error && write) {
                memory[key] = data;
                log.push_back({held_region, offset, data, time});
            } else if (!held_error) {
                auto it = memory.find(key);
                held_rdata = it == memory.end() ? 0 : it->second;
            }
            state = RESPOND;
            break;
        }
        case RESPOND:
            top.sol_rsp = (1ull << 33) | (uint64_t(held_error) << 32) | held_rdata;
            state = DONE;
            break;
        case DONE:
            top.sol_rsp = 0;
            state = IDLE;
            break;
        }
    }

    void run_sys(uint64_t n) {
        uint64_t end = sys_cycles + n;
        while (sys_cycles < end) advance();
    }

    void run_until(const std::function<bool()> &done, uint64_t limit = 100000) {
        uint64_t end = sys_cycles + limit;
        while (!done() && sys_cycles < end) advance();
    }

    Response access(bool write, uint32_t address, uint32_t data = 0, uint64_t limit = 20000) {
        got = false;
        top.bus_req = (1ull << 57) | (uint64_t(write) << 56) | (uint64_t(address & 0xFFFFFF) << 32) | data;
        top.eval();
        uint64_t start = sys_cycles;
        run_until([&] { return got; }, limit);
        if (!got) {
            top.bus_req = 0;
            return {true, 0xDEADDEAD, ~0ull};
        }
        return {bool(got_rsp >> 32 & 1), uint32_t(got_rsp), sys_cycles - start};
    }

    Response write(uint32_t address, uint32_t data) { return access(true, address, data); }
    Response read(uint32_t address) { return access(false, address); }
    Response fence() { return read(FENCE); }
};

uint32_t address(int region, uint32_t offset) { return uint32_t(region) << 20 | offset; }

// writes arrive in issue order, each once
bool in_order(const std::vector<Write> &log, size_t from, const std::vector<Write> &want) {
    if (log.size() - from != want.size()) return false;
    for (size_t i = 0; i < want.size(); i++) {
        const Write &a = log[from + i], &b = want[i];
        if (a.region != b.region || a.offset != b.offset || a.data != b.data) return false;
    }
    return true;
}

// The fence after a clk_sol reset reports the first write of a batch that the
// clk_sys side had not seen complete. Every write before it ran, it is not
// later than the first write that did not run, and every write whose response
// was taken 60 ns or more before the reset lies before it. The batch starts at
// bus index base, and the log holds its writes from entry from on.
bool loss_fits(const Bench &b, size_t from, uint32_t base, uint64_t reset_time, uint32_t rdata,
               std::string &detail) {
    uint32_t ran = 0, settled = 0;
    for (size_t k = from; k < b.log.size(); k++) {
        if (b.log[k].time >= reset_time) break;
        ran++;
        // the executor takes the response two clk_sol edges after the write
        if (b.log[k].time + 2 * SOL_PERIOD + 180 <= reset_time) settled++;
    }
    uint32_t index = rdata & 0x1FF;
    detail = hex(rdata) + ", " + std::to_string(ran) + " ran, " + std::to_string(settled) + " settled";
    return (rdata & FAILED) && (rdata & 0x7FFFFE00u) == 0 && index >= base + settled && index <= base + ran;
}

// ------------------------------------------------------------------

void test_order(Bench &b) {
    b.fence();
    size_t from = b.log.size();
    std::vector<Write> want;
    // the first writes fill the queue and are acknowledged in the cycle after valid
    bool fast = true, clean = true;
    for (uint32_t i = 0; i < 48; i++) {
        int region = 1 + int(i % 3);
        uint32_t offset = 0x200 + 4 * i;
        uint32_t data = 0x5A000000u + i * 0x10101u;
        Response r = b.write(address(region, offset), data);
        if (i < 12) fast = fast && r.cycles <= 2;
        clean = clean && !r.error;
        want.push_back({region, offset, data, 0});
    }
    check(fast && clean, "order.acknowledged_at_once");
    Response f = b.fence();
    check(!f.error && f.rdata == 0, "order.fence_clean", hex(f.rdata));
    check(in_order(b.log, from, want), "order.in_issue_order",
          std::to_string(b.log.size() - from) + " writes");
}

void test_error(Bench &b) {
    b.fence();
    size_t from = b.log.size();
    b.error_addresses = {{2, 0x31C}};
    std::vector<Write> want;
    bool acknowledged = true;
    for (uint32_t i = 0; i < 20; i++) {
        uint32_t offset = 0x300 + 4 * i;
        Response r = b.write(address(2, offset), i);
        acknowledged = acknowledged && !r.error;
        if (i < 7) want.push_back({2, offset, i, 0});
    }
    check(acknowledged, "error.failed_write_acknowledged");
    Response f = b.fence();
    check(!f.error && f.rdata == (FAILED | 7), "error.fence_index", hex(f.rdata));
    check(in_order(b.log, from, want), "error.later_writes_dropped",
          std::to_string(b.log.size() - from) + " writes");

    // the fence cleared the record
    b.error_addresses.clear();
    from = b.log.size();
    b.write(address(2, 0x300), 0x77);
    b.write(address(2, 0x304), 0x78);
    f = b.fence();
    check(f.rdata == 0 && b.log.size() - from == 2, "error.cleared_by_fence", hex(f.rdata));

    // second failure reports its own index, refused accesses until the fence
    b.error_addresses = {{1, 0x400}};
    b.write(address(1, 0x404), 1);
    b.write(address(1, 0x400), 2);
    b.write(address(1, 0x408), 3);
    Response id = b.read(ID_ADDRESS);
    Response tile = b.read(address(1, 0x404));
    Response mem = b.read(0x400004);
    check(id.error && tile.error && mem.error, "error.later_accesses_refused");
    f = b.fence();
    check(f.rdata == (FAILED | 1), "error.fence_index_second", hex(f.rdata));
    id = b.read(ID_ADDRESS);
    check(!id.error && id.rdata == ID_VALUE, "error.region0_after_fence", hex(id.rdata));
    b.error_addresses.clear();
}

void test_read_after_write(Bench &b) {
    b.fence();
    b.write(address(1, 0x500), 0x11111111);
    b.write(address(3, 0x010), 0x33333333);
    b.write(address(1, 0x500), 0x22222222);
    Response r1 = b.read(address(1, 0x500));
    Response r3 = b.read(address(3, 0x010));
    check(!r1.error && r1.rdata == 0x22222222, "read.sees_posted_data", hex(r1.rdata));
    check(!r3.error && r3.rdata == 0x33333333, "read.sees_posted_data_region3", hex(r3.rdata));

    // region 0 and region 4 wait for the queue
    size_t before = b.log.size();
    for (uint32_t i = 0; i < 24; i++) b.write(address(2, 0x600 + 4 * i), i);
    Response id = b.read(ID_ADDRESS);
    check(!id.error && id.rdata == ID_VALUE && b.log.size() == before + 24, "read.region0_waits",
          std::to_string(b.log.size() - before) + " writes done, " + std::to_string(id.cycles) + " cycles");
    before = b.log.size();
    for (uint32_t i = 0; i < 24; i++) b.write(address(2, 0x600 + 4 * i), i + 100);
    Response mem = b.read(0x400004);
    check(!mem.error && mem.rdata == 0x4D454D00 && b.log.size() == before + 24, "read.region4_waits",
          std::to_string(b.log.size() - before) + " writes done, " + std::to_string(mem.cycles) + " cycles");
    b.fence();
}

void test_reset_sol(Bench &b) {
    b.fence();
    size_t from = b.log.size();
    uint64_t reset_start = 0, reset_end = 0;
    int refused = 0, refused_slow = 0;
    bool reset_seen = false;
    std::vector<uint32_t> accepted;
    for (uint32_t i = 0; i < 80; i++) {
        if (i == 20) {
            // mid-burst, queue full
            reset_start = b.time;
            b.top.rst_sol = 1;
            b.at(b.time + 12 * SOL_PERIOD, [&] { b.top.rst_sol = 0; reset_end = b.time; });
            reset_seen = true;
        }
        Response r = b.write(address(1, 0x800 + 4 * i), 0xC0DE0000u + i);
        if (r.error) {
            refused++;
            if (r.cycles > 2) refused_slow++;
        } else {
            accepted.push_back(i);
        }
    }
    Response f = b.fence();
    check(reset_seen && refused > 0 && refused_slow == 0, "reset_sol.writes_refused_at_once",
          std::to_string(refused) + " refused, " + std::to_string(refused_slow) + " slow");
    std::string detail;
    bool fits = loss_fits(b, from, 0, reset_start, f.rdata, detail);
    check(fits && (f.rdata & 0x1FF) > 0, "reset_sol.fence_reports_loss", detail);

    // every write ran at most once and in order, none queued before the reset
    // ran after it, and the accepted writes after it all ran
    bool ordered = true, replayed = false;
    uint32_t last = 0;
    bool any = false;
    size_t after_reset = 0;
    for (size_t k = from; k < b.log.size(); k++) {
        uint32_t i = b.log[k].data - 0xC0DE0000u;
        if (any && i <= last) ordered = false;
        last = i;
        any = true;
        if (b.log[k].time > reset_start && i < 20) replayed = true;
        if (b.log[k].time > reset_end) after_reset++;
    }
    size_t accepted_after = 0;
    for (uint32_t i : accepted)
        if (i >= 20) accepted_after++;
    check(ordered && !replayed, "reset_sol.no_replay", std::to_string(b.log.size() - from) + " ran");
    check(accepted_after > 0 && after_reset == accepted_after, "reset_sol.writes_after_reset_run",
          std::to_string(after_reset) + " of " + std::to_string(accepted_after));
    f = b.fence();
    check(f.rdata == 0, "reset_sol.fence_clean_after_report", hex(f.rdata));
}

void test_fence_in_reset(Bench &b) {
    b.fence();
    b.read(ID_ADDRESS);
    size_t from = b.log.size();
    for (uint32_t i = 0; i < 30; i++) b.write(address(3, 0xA00 + 4 * i), i);
    uint64_t reset_time = b.time;
    b.top.rst_sol = 1;
    b.run_sys(4);
    Response id = b.read(ID_ADDRESS);
    Response f = b.fence();
    Response again = b.fence();
    check(id.error, "reset_sol.region0_refused_before_report");
    std::string detail;
    bool fits = loss_fits(b, from, 1, reset_time, f.rdata, detail);
    check(!f.error && fits && f.cycles <= 3 && again.rdata == 0,
          "reset_sol.fence_in_reset_reports_loss", detail + " then " + hex(again.rdata));
    b.top.rst_sol = 0;
    b.run_sys(40);
    b.fence();
}

// A clk_sol reset that comes while a region 0 access waits for the queue
// takes the queued writes with it, so the access must be refused.
void test_reset_while_waiting(Bench &b) {
    b.fence();
    size_t from = b.log.size();
    for (uint32_t i = 0; i < 30; i++) b.write(address(3, 0xB00 + 4 * i), i);
    size_t queued = b.log.size();
    uint64_t reset_time = b.time + 3 * SYS_PERIOD;
    b.at(reset_time, [&] { b.top.rst_sol = 1; });
    Response id = b.read(ID_ADDRESS);
    bool waited = b.log.size() - queued < 10;
    b.top.rst_sol = 0;
    b.run_sys(40);
    Response f = b.fence();
    std::string detail;
    bool fits = loss_fits(b, from, 0, reset_time, f.rdata, detail);
    check(waited && id.error && fits,
          "reset_sol.waiting_access_refused",
          std::string(id.error ? "refused" : "taken") + ", fence " + detail);
}

// A write that failed and has not been reported yet is still reported after a
// clk_sol reset, although the queue had drained before it.
void test_failure_across_reset(Bench &b) {
    b.fence();
    b.error_addresses = {{1, 0xC08}};
    for (uint32_t i = 0; i < 6; i++) b.write(address(1, 0xC00 + 4 * i), i);
    b.run_sys(200);
    b.error_addresses.clear();
    b.top.rst_sol = 1;
    b.run_sys(12);
    b.top.rst_sol = 0;
    b.run_sys(40);
    Response id = b.read(ID_ADDRESS);
    Response f = b.fence();
    Response again = b.fence();
    check(id.error && f.rdata == (FAILED | 2) && again.rdata == 0, "reset_sol.failure_kept",
          std::string(id.error ? "refused" : "taken") + ", fence " + hex(f.rdata) + " then " +
              hex(again.rdata));
}

void test_reset_sys(Bench &b) {
    b.fence();
    size_t from = b.log.size();
    for (uint32_t i = 0; i < 30; i++) b.write(address(2, 0x900 + 4 * i), 0xB0000000u + i);
    // the queue holds about a FIFO's worth, reset the source side now
    uint64_t reset_time = b.time;
    size_t ran_before = b.log.size() - from;
    b.top.rst_sys = 1;
    b.run_sys(3);
    b.top.rst_sys = 0;
    b.run_sys(40);
    size_t ran_after = b.log.size() - from - ran_before;
    bool late = false;
    for (size_t k = from; k < b.log.size(); k++)
        if (b.log[k].time > reset_time + 5 * SOL_PERIOD) late = true;
    // the access on the port when the reset came may finish, nothing else
    check(ran_after <= 1 && !late, "reset_sys.queue_dropped",
          std::to_string(ran_before) + " before, " + std::to_string(ran_after) + " after");
    Response id = b.read(ID_ADDRESS);
    b.write(address(2, 0x9F0), 0x1234);
    Response r = b.read(address(2, 0x9F0));
    Response f = b.fence();
    check(!id.error && !r.error && r.rdata == 0x1234 && f.rdata == 0, "reset_sys.works_after_reset",
          hex(r.rdata) + " " + hex(f.rdata));
}

void test_throughput(Bench &b, uint64_t gap, const std::string &name) {
    b.fence();
    size_t from = b.log.size();
    uint64_t start = b.time;
    for (uint32_t i = 0; i < 256; i++) {
        b.write(address(1, 0x1000 + 4 * i), i);
        b.run_sys(gap);
    }
    uint64_t queued = b.time;
    Response f = b.fence();
    uint64_t end = b.time;
    double us = double(end - start) / 3000.0;
    double per_word = double(end - start) / 3.0 / 256.0;
    char text[160];
    std::snprintf(text, sizeof text, "%.2f us to the fence, %.1f ns a word, queued in %.2f us", us,
                  per_word, double(queued - start) / 3000.0);
    check(f.rdata == 0 && b.log.size() - from == 256 && per_word < 56.0, name, text);
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Bench b;
    test_order(b);
    test_error(b);
    test_read_after_write(b);
    test_reset_sol(b);
    test_fence_in_reset(b);
    test_reset_while_waiting(b);
    test_failure_across_reset(b);
    test_reset_sys(b);
    test_throughput(b, 0, "throughput.bulk_256_back_to_back");
    test_throughput(b, 2, "throughput.bulk_256_bridge_pace");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
