// TX_PHASE settings measured at the RGMII transmit pins
#include <cstdlib>

#include "scenarios.hpp"

namespace tb {

namespace {

constexpr uint32_t kTxPhase = 0x00001C;
constexpr uint32_t kStatus = 0x000008;
constexpr uint32_t kDefaultSetting = 12;

// One eighth of the 750 MHz VCO period is 500/3 ps. The PLL model places its
// ticks on whole picoseconds, rounded down, and clk_sys edges fall on ticks.
int64_t expected_lead(uint32_t setting) { return int64_t(setting) * 500 / 3; }

// Polls TX_PHASE until the steps have reached the setting, then measures TXC
// against the data over the frame that answers one more read.
bool measure(Bench& bench, Check& check, uint32_t setting) {
  Host& host = bench.host();
  uint32_t value = 0;
  bool reached = false;
  for (int poll = 0; poll < 20 && !reached; poll++) {
    if (!host.read_word(kTxPhase, value, format("TX_PHASE while stepping to %u", setting))) break;
    reached = (value & 31) == setting && (value >> 8 & 31) == setting;
  }
  check.expect(reached, format("TX_PHASE reads 0x%04X, setting and reached delay %u expected", value, setting));
  if (!reached) return false;

  bench.phy_tx().clear_leads();
  host.read(kStatus, 1, format("STATUS, whose answer carries TXC at setting %u", setting));
  RgmiiTx::Leads leads = bench.phy_tx().leads();
  int64_t expected = expected_lead(setting);
  bool ok = leads.count >= 20 && std::llabs(leads.least - expected) <= 2 && std::llabs(leads.most - expected) <= 2;
  check.expect(ok, format("setting %u: TXC %lld to %lld ps after the data change over %ld edges, %lld ps expected",
                          setting, (long long)leads.least, (long long)leads.most, leads.count,
                          (long long)expected));
  return ok;
}

// The board runs the buck case throughout, so every frame check of the bench
// still holds while TXC moves.
void txc_phase(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;
  Host& host = bench.host();
  Check& check = bench.check("txc_phase");

  // reset value and the default phase
  Expect reset;
  reset.words = {0x0C0C};
  reset.words_known = true;
  host.read(kTxPhase, 1, "TX_PHASE after power-on", reset);
  long measured = measure(bench, check, kDefaultSetting) ? 1 : 0;

  // The second write lands while the first one's steps run, so the sequence
  // turns round on its way down to 0 and ends at 16.
  host.write_pairs({{kTxPhase, 0}, {kTxPhase, 16}}, Expect(), "TX_PHASE 0 and then 16 in one request");
  measured += measure(bench, check, 16) ? 1 : 0;

  host.write_pairs({{kTxPhase, 9}}, Expect(), "TX_PHASE 9");
  measured += measure(bench, check, 9) ? 1 : 0;

  // a setting past 23 is refused and changes nothing
  Expect refused;
  refused.status = kBusError;
  refused.count = 0;
  host.write_pairs({{kTxPhase, 24}}, refused, "TX_PHASE 24");
  Expect kept;
  kept.words = {0x0909};
  kept.words_known = true;
  host.read(kTxPhase, 1, "TX_PHASE after the refused write", kept);

  host.write_pairs({{kTxPhase, kDefaultSetting}}, Expect(), "TX_PHASE back to 12");
  measured += measure(bench, check, kDefaultSetting) ? 1 : 0;

  bench.run_steps(steps(options, 20));
  check.summary(format("%ld of 4 settings (12, 16, 9, 12) measured at the pins within 2 ps", measured));
}

static Registration txphase_list({{"txc_phase", txc_phase}});

}  // namespace

}  // namespace tb
