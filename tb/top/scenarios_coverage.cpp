// Register reads that no other scenario makes
#include "scenarios.hpp"

namespace tb {

namespace {

// WATCHDOG read and written back unchanged, an unmapped system register,
// and the tile registers of a running tile read back against the image
void register_reads(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("register_reads");
  int64_t from = bench.now();

  uint32_t watchdog = 0;
  bool read = bench.host().read_word(lunette::reg::kWatchdog, watchdog, "WATCHDOG");
  check.expect(read, "WATCHDOG was not read");
  if (read)
    check.expect(bench.host().write({{lunette::reg::kWatchdog, watchdog}}, "WATCHDOG written back"),
                 "WATCHDOG was not written");

  Expect refusal;
  refusal.status = kBusError;
  refusal.count = 0;
  Reply reply = bench.host().read(0x00005C, 1, "unmapped system register", refusal);
  check.expect(reply.answered && reply.packet.status == kBusError, "the unmapped system register was not refused");

  const uint32_t tile0 = lunette::reg::tile(0);
  struct Expected {
    uint32_t addr;
    uint32_t value;
  };
  std::vector<Expected> expected = {
      {tile0 + lunette::reg::kRun, 1},
      {tile0 + lunette::reg::kColumns, image_value(data, tile0 + lunette::reg::kColumns, 0)},
      {tile0 + lunette::reg::map(0), image_value(data, tile0 + lunette::reg::map(0), 0)},
  };
  for (const Expected& item : expected) {
    uint32_t value = 0;
    bool done = bench.host().read_word(item.addr, value, format("tile register %06X", item.addr));
    check.expect(done && value == item.value, format("tile register %06X read %s%08X, the image gives %08X",
                                                     item.addr, done ? "" : "failed, ", value, item.value));
  }

  bench.run_steps(steps(options, 20));
  expect_clear(bench, from, "the register reads");
}

// Tile 0 halted by a RUN write and a commit, coefficients that the image
// loads into the first and the last lane read back through the lanes, then RUN set again
void coefficient_readback(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("coefficient_readback");
  const uint32_t tile0 = lunette::reg::tile(0);

  std::vector<lunette::ImageLine> words;
  for (int lane : {0, lunette::kLanes - 1}) {
    int taken = 0;
    for (const lunette::ImageLine& line : data.image) {
      uint32_t first = tile0 + lunette::reg::coefficient(lane, 0);
      if (line.commit || line.addr < first || line.addr >= first + 0x2000 || taken == 3) continue;
      words.push_back(line);
      taken++;
    }
  }
  check.expect(words.size() == 6, format("the image loads %zu of the 6 coefficients wanted", words.size()));

  check.expect(bench.host().write({{tile0 + lunette::reg::kRun, 0}}, "RUN cleared"), "RUN was not cleared");
  bench.host().commit("tile 0 halted");
  bench.run_steps(3);

  long matched = 0;
  for (const lunette::ImageLine& word : words) {
    uint32_t value = 0;
    bool done = bench.host().read_word(word.addr, value, format("coefficient %06X of the halted tile", word.addr));
    uint32_t want = image_value(data, word.addr, word.data);
    matched += done && value == want ? 1 : 0;
    check.expect(done && value == want, format("coefficient %06X read %s%08X, the image gives %08X", word.addr,
                                               done ? "" : "failed, ", value, want));
  }

  check.expect(bench.host().write({{tile0 + lunette::reg::kRun, 1}}, "RUN set"), "RUN was not set again");
  bench.host().commit("tile 0 started again");
  bench.run_steps(steps(options, 50));
  check.summary(format("%ld of %zu coefficients read back from the halted tile", matched, words.size()));
}

}  // namespace

Registration coverage_scenarios({
    {"register_reads", register_reads},
    {"coefficient_readback", coefficient_readback},
});

}  // namespace tb
