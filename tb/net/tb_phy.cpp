// Unit testbench of phy_manager against a clause 22 PHY model
#include <verilated.h>

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <string>
#include <utility>
#include <vector>

#include "Vphy_manager.h"

namespace {

constexpr int kResetCycles = 100;
constexpr int kPhyAddress = 1;
constexpr int kHoldOffPolls = 4;

// a poll at its shortest, the wait and six MDIO frames of 65 bits at 64 cycles
constexpr uint64_t kPollCycles = 2000 + 6 * 65 * 64;

int failures = 0;

void check(bool pass, const std::string& name, const std::string& detail = "") {
  std::printf("%s %s%s%s\n", pass ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  if (!pass) failures++;
}

// PHY side of the management interface, sampling on the rising edge of MDC
// and driving its bits just after it
// How a link partner is connected, for the PHY model's negotiation
enum class Partner { none, autonegotiating, forced_100 };

struct PhyModel {
  uint16_t registers[32] = {};
  bool present = true;
  bool accept_writes = true;
  bool link_latched_low = false;
  bool driving = false;
  bool drive_value = true;
  int reads = 0;
  bool format_error = false;
  std::vector<std::pair<int, uint16_t>> writes;
  std::vector<int> reads_at_write;
  int reads_at_first_write = -1;

  // With negotiation on, a BMCR write starts a negotiation or powers the PHY
  // down, and the link is resolved from registers 4 and 9 when it ends. A
  // partner that forces 100 Mb/s is taken by parallel detection whatever the
  // advertisement holds. With keep_advertisement, writes to 4 and 9 are lost.
  bool negotiation = false;
  bool keep_advertisement = false;
  Partner partner = Partner::none;
  bool partner_gigabit = false;
  uint16_t partner_ability = 0;
  uint64_t negotiation_cycles = 60000;
  uint64_t negotiation_end = 0;
  bool negotiating = false;
  bool powered_down = false;
  bool link = false;
  std::vector<uint64_t> restarts;
  int power_downs = 0;

  void restart(uint64_t now) {
    link = false;
    registers[1] = 0x7949;
    registers[10] = 0;
    negotiating = true;
    negotiation_end = now + negotiation_cycles;
    restarts.push_back(now);
  }

  void control_write(uint16_t value, uint64_t now) {
    if (value & 0x0800) {
      if (!powered_down) power_downs++;
      powered_down = true;
      negotiating = false;
      link = false;
      registers[1] = 0x7949;
    } else if ((value & 0x0200) || powered_down) {
      powered_down = false;
      restart(now);
    }
  }

  void tick(uint64_t now) {
    if (!negotiation || !negotiating || now < negotiation_end) return;
    negotiating = false;
    uint16_t common = registers[4] & partner_ability & 0x03E0;
    if (partner == Partner::autonegotiating && partner_gigabit && (registers[9] & 0x0200)) {
      link = true;
      registers[10] = 0x3C00;
      registers[5] = partner_ability;
    } else if (partner == Partner::autonegotiating && common) {
      link = true;
      registers[5] = partner_ability;
    } else if (partner == Partner::forced_100) {
      link = true;
      registers[5] = 0x0080;
    } else {
      link = false;
      registers[5] = partner == Partner::autonegotiating ? partner_ability : 0;
    }
    registers[1] = link ? 0x796D : 0x7969;
  }

  // a partner plugged in or changed restarts the negotiation
  void connect(Partner kind, bool gigabit, uint16_t ability, uint64_t now) {
    partner = kind;
    partner_gigabit = gigabit;
    partner_ability = ability;
    if (!powered_down) restart(now);
  }

  uint64_t now = 0;
  uint64_t shift = 0;
  int ones = 0;
  int bit = -1;  // bit period of the frame after the preamble, -1 while hunting
  bool writing = false;
  int register_address = 0;
  int phy_address = 0;
  uint16_t data = 0;

  void rising(bool line) {
    if (bit < 0) {
      if (line) {
        ones++;
      } else {
        if (ones >= 32) bit = 0;
        ones = 0;
      }
      if (bit < 0) return;
    }
    if (bit >= 0 && bit <= 13) {
      shift = (shift << 1) | (line ? 1 : 0);
      if (bit == 13) {
        // start 01, then read 10 or write 01
        unsigned operation = (shift >> 10) & 3;
        if (((shift >> 12) & 3) != 1 || (operation != 1 && operation != 2)) format_error = true;
        writing = operation == 1;
        phy_address = int((shift >> 5) & 31);
        register_address = int(shift & 31);
      }
    }
    bit++;
    // bit now counts periods from the start bits, 14 and 15 are the turnaround
    if (writing) {
      if ((bit == 15 && !line) || (bit == 16 && line)) format_error = true;
      if (bit >= 17 && bit <= 32) data = uint16_t(data << 1 | (line ? 1 : 0));
      if (bit == 32) {
        if (present && phy_address == kPhyAddress) {
          if (writes.empty()) reads_at_first_write = reads;
          writes.push_back({register_address, data});
          reads_at_write.push_back(reads);
          bool kept = keep_advertisement && (register_address == 4 || register_address == 9);
          if (accept_writes && !kept)
            registers[register_address] = uint16_t(data & (register_address == 0 ? 0xFDFF : 0xFFFF));
          if (accept_writes && negotiation && register_address == 0) control_write(data, now);
        }
        bit = -1;
      }
      return;
    }
    if (!present || phy_address != kPhyAddress) {
      driving = false;
      if (bit >= 32) bit = -1;
      return;
    }
    if (bit == 15) {
      data = registers[register_address];
      if (register_address == 1 && link_latched_low) {
        data &= uint16_t(~4u);
        link_latched_low = false;
      }
      reads++;
      driving = true;
      drive_value = false;
    } else if (bit >= 16 && bit < 32) {
      drive_value = (data >> (31 - bit)) & 1;
    } else if (bit == 32) {
      driving = false;
      bit = -1;
    }
  }
};

struct Bench {
  Vphy_manager dut;
  PhyModel phy;
  uint64_t cycle = 0;
  bool contention = false;
  int64_t last_mdc_rise = -1;
  int64_t shortest_mdc_period = 1 << 30;
  int64_t reset_low_cycles = 0;
  uint64_t link_cycles = 0;
  uint64_t link_rise = 0;
  uint64_t longest_link = 0;
  bool link_before = false;

  void step() {
    bool line = dut.mdio_oe ? dut.mdio_out : phy.driving ? phy.drive_value : true;
    if (dut.mdio_oe && phy.driving) contention = true;
    dut.mdio_in = line;
    if (!dut.rst && !dut.phy_reset_n) reset_low_cycles++;
    bool mdc_before = dut.mdc;
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
    cycle++;
    phy.now = cycle;
    phy.tick(cycle);
    if (phy.link) link_cycles++;
    if (phy.link && !link_before) link_rise = cycle;
    if (phy.link) longest_link = std::max<uint64_t>(longest_link, cycle - link_rise + 1);
    link_before = phy.link;
    if (dut.mdc && !mdc_before) {
      if (last_mdc_rise >= 0) shortest_mdc_period = std::min<int64_t>(shortest_mdc_period, cycle - last_mdc_rise);
      last_mdc_rise = int64_t(cycle);
      bool sampled = dut.mdio_oe ? dut.mdio_out : phy.driving ? phy.drive_value : true;
      phy.rising(sampled);
    }
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) step();
  }

  // runs until count more polls have been answered, and their last data bits
  void polls(int count) {
    int target = phy.reads + 6 * count;
    uint64_t limit = cycle + uint64_t(count) * 40000;
    while (phy.reads < target && cycle < limit) step();
    run(20 * 64);
  }
};

void expect_status(Bench& bench, const std::string& name, bool link, int speed, bool valid) {
  char detail[96];
  std::snprintf(detail, sizeof detail, "link %d speed %d valid %d", bench.dut.link_up, bench.dut.link_speed,
                bench.dut.status_valid);
  check(bench.dut.link_up == link && bench.dut.link_speed == speed && bench.dut.status_valid == valid, name,
        detail);
}

// Fresh managers against a PHY model that negotiates. Its negotiation takes
// 60,000 cycles, longer than a poll with the advertisement writes, so it can
// only finish if nothing is written to the PHY in between.
Bench* start_bench(bool keep_advertisement) {
  Bench* bench = new Bench;
  PhyModel& phy = bench->phy;
  phy.negotiation = true;
  phy.keep_advertisement = keep_advertisement;
  phy.registers[1] = 0x7949;
  phy.registers[4] = 0x01E1;
  phy.registers[9] = 0x0300;
  bench->dut.rst = 1;
  bench->run(5);
  bench->dut.rst = 0;
  return bench;
}

std::string link_text(const Bench& bench, uint64_t from) {
  char text[200];
  std::snprintf(text, sizeof text, "link up %.1f %% of %llu cycles, at most %llu in a row, %zu restarts, %d power-downs",
                100.0 * double(bench.link_cycles) / double(bench.cycle - from),
                (unsigned long long)(bench.cycle - from), (unsigned long long)bench.longest_link,
                bench.phy.restarts.size(), bench.phy.power_downs);
  return text;
}

void negotiation_cases() {
  // A partner with auto-negotiation off, forcing 100 Mb/s, comes up by
  // parallel detection on a PHY that took the writes. It must see the link
  // for no longer than the two polls that find it and power the PHY down.
  {
    Bench* bench = start_bench(false);
    bench->phy.connect(Partner::forced_100, false, 0, bench->cycle);
    bench->run(40 * kPollCycles);
    uint64_t from = bench->cycle;
    bench->link_cycles = 0;
    bench->longest_link = 0;
    bench->run(40 * kPollCycles);
    check(bench->longest_link <= 2 * (kPollCycles + 3 * 65 * 64) && bench->link_cycles * 4 < bench->cycle - from &&
              bench->phy.power_downs >= 2,
          "forced_100_partner", link_text(*bench, from));

    // a gigabit partner plugged in instead comes up and stays up
    bench->phy.connect(Partner::autonegotiating, true, 0x01E1, bench->cycle);
    bench->run(uint64_t(kHoldOffPolls + 4) * kPollCycles + 60000);
    size_t restarts = bench->phy.restarts.size();
    int power_downs = bench->phy.power_downs;
    bench->run(3 * uint64_t(kHoldOffPolls) * kPollCycles);
    check(bench->phy.link && bench->phy.restarts.size() == restarts && bench->phy.power_downs == power_downs,
          "forced_100_then_gigabit", link_text(*bench, from));
    expect_status(*bench, "forced_100_then_gigabit_status", true, 2, true);
    delete bench;
  }

  // A PHY that loses the writes to registers 4 and 9 but obeys the restart
  // bit. The writes that do not take must wait out the hold-off, so that the
  // negotiation with a gigabit partner finishes.
  {
    Bench* bench = start_bench(true);
    bench->phy.connect(Partner::autonegotiating, true, 0x01E1, bench->cycle);
    uint64_t from = bench->cycle;
    bench->run(30 * kPollCycles);
    uint64_t shortest = ~0ull;
    const auto& restarts = bench->phy.restarts;
    for (size_t i = 2; i < restarts.size(); i++) shortest = std::min(shortest, restarts[i] - restarts[i - 1]);
    check(bench->phy.link && bench->longest_link > 10 * kPollCycles, "advertisement_ignored",
          link_text(*bench, from));
    expect_status(*bench, "advertisement_ignored_status", true, 2, true);

    // a partner without gigabit then gets a link that is powered down, and
    // the restarts that follow stay a hold-off apart
    bench->phy.connect(Partner::autonegotiating, false, 0x01E1, bench->cycle);
    size_t restarts_before = restarts.size();
    from = bench->cycle;
    bench->link_cycles = 0;
    bench->longest_link = 0;
    bench->run(40 * kPollCycles);
    shortest = ~0ull;
    for (size_t i = restarts_before + 1; i < restarts.size(); i++)
      shortest = std::min(shortest, restarts[i] - restarts[i - 1]);
    check(restarts.size() > restarts_before + 1 && shortest >= uint64_t(kHoldOffPolls) * kPollCycles &&
              bench->link_cycles * 4 < bench->cycle - from,
          "advertisement_ignored_hundred",
          link_text(*bench, from) + ", restarts at least " + std::to_string(shortest) + " cycles apart");
    delete bench;
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  PhyModel& phy = bench.phy;

  // a gigabit link partner
  phy.registers[1] = 0x796D;
  phy.registers[4] = 0x01E1;
  phy.registers[5] = 0xC1E1;
  phy.registers[9] = 0x0300;
  phy.registers[10] = 0x3C00;

  bench.dut.rst = 1;
  bench.run(5);
  bench.dut.rst = 0;
  bench.run(kResetCycles + 50);
  check(bench.reset_low_cycles == kResetCycles && bench.dut.phy_reset_n, "phy_reset",
        std::to_string(bench.reset_low_cycles) + " cycles low");
  expect_status(bench, "before_first_poll", false, 3, false);

  // the advertisement is restricted before the first read
  const std::vector<std::pair<int, uint16_t>> restrict = {{9, 0x0200}, {4, 0x0001}, {0, 0x1340}};
  bench.polls(1);
  check(phy.writes == restrict && phy.reads_at_first_write == 0, "advertisement_first",
        std::to_string(phy.writes.size()) + " writes, the first after " + std::to_string(phy.reads_at_first_write) +
            " reads");
  expect_status(bench, "gigabit", true, 2, true);
  bench.polls(2);
  check(phy.writes.size() == 3, "advertisement_kept", std::to_string(phy.writes.size()) + " writes");

  // A PHY that lost its advertisement and ignores writes resolves to the
  // partner's 100 and 10 Mb/s, which is reported as read. A link at any speed
  // but 1000 Mb/s is met with a power-down write after the poll that saw it.
  phy.accept_writes = false;
  phy.registers[4] = 0x01E1;
  phy.registers[9] = 0x0300;
  phy.registers[10] = 0x0000;
  phy.registers[5] = 0x4181;
  size_t writes = phy.writes.size();
  bench.polls(2);
  expect_status(bench, "hundred", true, 1, true);
  const std::pair<int, uint16_t> power_down = {0, 0x1940};
  check(phy.writes.size() > writes && phy.writes.back() == power_down &&
            std::count(phy.writes.begin() + long(writes), phy.writes.end(), power_down) ==
                long(phy.writes.size() - writes),
        "power_down_at_hundred", std::to_string(phy.writes.size() - writes) + " writes, all power-down");

  phy.registers[5] = 0x4061;
  bench.polls(2);
  expect_status(bench, "ten", true, 0, true);

  // Once the link is gone and the writes take, the advertisement is written
  // again only after the hold-off, and a partner without gigabit leaves no
  // common speed.
  phy.accept_writes = true;
  phy.registers[1] = 0x7969;
  phy.registers[5] = 0x41E1;
  writes = phy.writes.size();
  int reads_before = phy.reads;
  bench.polls(kHoldOffPolls + 3);
  expect_status(bench, "partner_without_gigabit", false, 3, true);
  check(phy.registers[4] == 0x0001 && phy.registers[9] == 0x0200, "advertisement_restricted");
  {
    size_t first = writes;
    while (first < phy.writes.size() && phy.writes[first] == power_down) first++;
    int polls_before = first < phy.writes.size() ? (phy.reads_at_write[first] - reads_before) / 6 : -1;
    check(first + 3 == phy.writes.size() && polls_before >= kHoldOffPolls - 1, "advertisement_after_hold_off",
          std::to_string(phy.writes.size() - first) + " writes after " + std::to_string(polls_before) +
              " polls without a link");
  }
  writes = phy.writes.size();
  bench.polls(2);
  check(phy.writes.size() == writes, "advertisement_kept_restricted",
        std::to_string(phy.writes.size() - writes) + " writes");

  // a link that dropped and came back reads as up, because BMSR is read twice
  phy.registers[1] = 0x796D;
  phy.registers[10] = 0x3C00;
  phy.link_latched_low = true;
  bench.polls(1);
  expect_status(bench, "latched_low_read_twice", true, 2, true);

  phy.registers[1] = 0x7969;
  bench.polls(2);
  expect_status(bench, "link_down", false, 3, true);

  phy.registers[1] = 0x796D;
  phy.present = false;
  bench.run(40000);
  expect_status(bench, "no_answer", false, 3, true);

  char detail[64];
  std::snprintf(detail, sizeof detail, "%lld clk cycles, %.2f MHz at 125 MHz",
                (long long)bench.shortest_mdc_period, 125.0 / double(bench.shortest_mdc_period));
  check(125.0 / double(bench.shortest_mdc_period) <= 2.5, "mdc_rate", detail);
  check(!bench.contention && !phy.format_error, "mdio_frames", bench.contention ? "both ends drove MDIO" : "");

  negotiation_cases();

  std::printf("%s: %d failure(s)\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
