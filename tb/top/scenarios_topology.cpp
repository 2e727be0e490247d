// Every topology of tile 0 selected from the gate pins
#include <algorithm>
#include <cinttypes>
#include <deque>
#include <set>

#include "scenarios.hpp"

namespace tb {

namespace {

constexpr size_t kTopologies = 32;

// TILE_STATUS takes the new topology at the end of cycle 6 and the group
// states at the end of cycle 4. A read that lands in cycles 8 to 70 sees
// exactly the window before its step, so only those are held against the model.
constexpr int kFirstSteadyCycle = 8;
constexpr int kLastSteadyCycle = 70;

struct StatusRead {
  int64_t window = 0;
  uint32_t status = 0;
};

void all_topologies(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "all_topologies", data)) return;
  if (!bring_up(bench, data)) return;
  Check& topologies = bench.check("topologies");
  Check& status_check = bench.check("tile_status");
  size_t compiled = data.file.reference[0].topologies.size();
  topologies.expect(compiled == kTopologies, format("the case holds %zu topologies on tile 0", compiled));

  const uint32_t address = lunette::reg::tile(0) + lunette::reg::kTileStatus;
  int64_t from = bench.now();
  int64_t first_window = bench.run_window() + 1;
  // The long load needs a longer run for live frames to outnumber the safe ones.
  int64_t until = std::max(bench.step_of(from) + steps(options, 1700), 2 * bench.step_of(from) + 20);
  std::set<unsigned> read_seen, model_seen;
  int64_t all_read_at = -1;
  int64_t next_model_window = first_window;
  std::deque<StatusRead> pending;
  long reads = 0, compared = 0;

  // A window's model output exists from cycle 24 of the step two after it
  // until eight more windows are stepped.
  auto settle = [&](bool final) {
    int64_t current = bench.step_of(bench.now());
    for (; next_model_window + 3 <= current; next_model_window++) {
      const lunette::StepOutputs* out = bench.model_output(next_model_window);
      if (out) model_seen.insert(out->topology[0]);
    }
    while (!pending.empty() && (final || pending.front().window + 3 <= current)) {
      StatusRead read = pending.front();
      pending.pop_front();
      const lunette::StepOutputs* out = bench.model_output(read.window);
      if (!out) {
        status_check.fail(format("model output of window %" PRId64 " is gone", read.window));
        continue;
      }
      unsigned topology = read.status >> 8 & 31;
      bool states_agree = true;
      for (int g = 0; g < lunette::kGroups; g++)
        states_agree = states_agree && (read.status >> (16 + 2 * g) & 3) == out->group_state[0][g];
      status_check.expect(topology == out->topology[0] && states_agree,
                          format("window %" PRId64 ": TILE_STATUS %08X, model topology %u and groups %u %u %u %u",
                                 read.window, read.status, out->topology[0], out->group_state[0][0],
                                 out->group_state[0][1], out->group_state[0][2], out->group_state[0][3]));
      compared++;
    }
  };

  // poll TILE_STATUS while the gates run through the pattern
  while (bench.step_of(bench.now()) < until) {
    size_t landed = bench.landings().size();
    uint32_t status = 0;
    if (!bench.host().read_word(address, status, "TILE_STATUS")) {
      topologies.fail(format("TILE_STATUS read %ld failed", reads));
      break;
    }
    reads++;
    read_seen.insert(status >> 8 & 31);
    if (all_read_at < 0 && read_seen.size() == kTopologies) all_read_at = bench.step_of(bench.now());

    const Landing* landing = nullptr;
    for (size_t i = landed; i < bench.landings().size(); i++)
      if (!bench.landings()[i].write && bench.landings()[i].addr == address) landing = &bench.landings()[i];
    if (!landing) {
      status_check.fail(format("TILE_STATUS read %ld never reached clk_sol", reads));
    } else if (landing->cycle >= kFirstSteadyCycle && landing->cycle <= kLastSteadyCycle) {
      pending.push_back({landing->step - 1, status});
    }
    settle(false);
  }
  bench.run_steps(4);
  settle(true);

  topologies.expect(read_seen.size() == kTopologies,
                    format("%zu of %zu topologies read from TILE_STATUS in %ld reads", read_seen.size(), kTopologies,
                           reads));
  topologies.expect(model_seen.size() == kTopologies,
                    format("the model selected %zu of %zu topologies", model_seen.size(), kTopologies));
  topologies.summary(format("%zu of %zu read from TILE_STATUS in %ld reads over %" PRId64
                            " steps, all by step %" PRId64 " of the run, the model selected %zu",
                            read_seen.size(), kTopologies, reads, bench.step_of(bench.now()) - first_window,
                            all_read_at < 0 ? -1 : all_read_at - first_window, model_seen.size()));
  status_check.summary(format("%ld reads in cycles %d to %d against the model's topology and group states",
                              compared, kFirstSteadyCycle, kLastSteadyCycle));

  // the case must fill the grown row, and every solve of the tile must run at it
  Check& columns = bench.check("columns");
  const uint32_t image_columns = image_value(data, lunette::reg::tile(0) + lunette::reg::kColumns, 0);
  long solves = 0, full = 0;
  std::set<int> solved;
  for (const Solve& solve : bench.solves(0)) {
    if (solve.first < bench.step_of(from) * lunette::kStepCycles) continue;
    solves++;
    if (solve.columns == int(lunette::kColumnLimit)) full++;
    solved.insert(solve.topology);
  }
  columns.expect(image_columns == lunette::kColumnLimit,
                 format("the image sets COLUMNS of tile 0 to %u, not %u", image_columns, lunette::kColumnLimit));
  columns.expect(solves > 0 && full == solves, format("%ld of %ld solves of tile 0 at %u columns", full, solves,
                                                      lunette::kColumnLimit));
  columns.summary(format("COLUMNS %u in the image, %ld of %ld solves at %u columns, %zu topologies solved", image_columns,
                         full, solves, lunette::kColumnLimit, solved.size()));

  expect_clear(bench, from, "the run");
  Check& majority = bench.check("live_majority");
  majority.expect(bench.live_frames() > bench.tripped_frames(),
                  format("%ld frames with live codes, %ld safe while tripped", bench.live_frames(),
                         bench.tripped_frames()));
  majority.summary(format("%ld frames with live codes, %ld safe while tripped, load %.0f us", bench.live_frames(),
                          bench.tripped_frames(), bench.load_time() / 1e6));
}

Registration topology_scenarios({
    {"all_topologies", all_topologies},
});

}  // namespace

}  // namespace tb
