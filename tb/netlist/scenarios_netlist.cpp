// Smoke scenario of the synthesized netlist
#include "scenarios.hpp"

namespace tb {

namespace {

// The buck image loaded over UDP, ID and VERSION read back, then live steps
// with every frame against the model.
void netlist_smoke(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "buck", data)) return;
  if (!bring_up(bench, data)) return;

  Expect expect;
  expect.words = {0x4C4E5431, 0x00020001};
  expect.words_known = true;
  Reply reply = bench.host().read(lunette::reg::kId, 2, "ID and VERSION", expect);
  bench.check("identity").expect(reply.answered && reply.packet.status == kDone, "ID and VERSION were not read");

  bench.run_steps(steps(options, 300));
}

}  // namespace

Registration netlist_scenarios({{"netlist_smoke", netlist_smoke}});

}  // namespace tb
