// Trip clears written while the cause of a fault is still present
#include "scenarios.hpp"

namespace tb {
namespace {

bool safe_frame(const Case& data, const Frame& frame) {
  for (int i = 0; i < 4; i++) {
    unsigned channel = unsigned(4 * frame.group + i);
    uint32_t safe = image_value(data, lunette::reg::kOutput + lunette::reg::dac_safe(int(channel)), 0x8000);
    if (frame.word[i] != lunette::dac_frame(channel, uint16_t(safe))) return false;
  }
  return true;
}

// The last slot-2 column of tile 0 in every topology. Its read is the last
// of the solve, so its parity fault comes after the frame of the step has
// ended and before the next step scales its codes.
void flip_last_column(Bench& bench, int columns) {
  int64_t step = bench.step_of(bench.now()) + 1;
  bench.advance(bench.step_start(step) + 68 * 40000 / 3);
  for (int topology = 0; topology < 32; topology++)
    bench.inject_parity(0, topology << 6 | 1 << 5 | (columns - 1), 5);
}

// A parity error in every topology raises its fault in every step. Clears
// land in every cycle of the step, and no whole DAC frame may leave with
// live codes while the error is there. Once the error is repaired a clear
// must release the trip again.
void clear_under_cause(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "full_tile", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);

  int columns = int(image_value(data, 0x100000 + lunette::reg::kColumns, 28));
  flip_last_column(bench, columns);
  int64_t fault = bench.now();
  bench.run_steps(3);
  Check& check = bench.check("clear_under_cause");
  int64_t trip = bench.trip_fall_after(fault);
  check.expect(trip != kNever, "the parity error did not trip");
  if (trip == kNever) return;

  std::vector<int> cycles;
  for (int cycle = 0; cycle < 75; cycle++) cycles.push_back(cycle);
  long live = 0, safe = 0, releases = 0;
  std::string first_live;
  for (int cycle : cycles) {
    int64_t sent = bench.now();
    if (bench.send_timed({{kControl, 1u << lunette::kClearTrip}}, cycle, bench.step_of(sent) + 2,
                         "clear under cause") < 0)
      return;
    bench.run_steps(3);
    int64_t release = bench.trip_rise_after(sent);
    if (release != kNever) releases++;
    for (const Frame& frame : bench.frames()) {
      if (frame.start < sent) continue;
      if (safe_frame(data, frame)) {
        safe++;
        continue;
      }
      live++;
      if (first_live.empty())
        first_live = format("clear in cycle %d, group %d frame from %.1f ns to %.1f ns after the release", cycle,
                            frame.group, release == kNever ? -1.0 : (frame.start - release) / 1000.0,
                            release == kNever ? -1.0 : (frame.end - release) / 1000.0);
    }
  }
  check.expect(live == 0, format("%ld whole frames with live codes, the first at %s", live, first_live.c_str()));
  check.expect(releases == 0, format("trip released after %ld of %zu clears", releases, cycles.size()));

  // Repaired coefficients and a restart of both tiles let the trip go. The
  // restart is needed because states computed with the flipped coefficient
  // can run out of range and raise arithmetic faults of their own.
  flip_last_column(bench, columns);
  const uint32_t run0 = lunette::reg::tile(0) + lunette::reg::kRun, run1 = lunette::reg::tile(1) + lunette::reg::kRun;
  if (!bench.host().write({{run0, 0}, {run1, 0}}, "RUN cleared")) return;
  bench.host().commit("tiles halted");
  bench.run_steps(3);
  if (!bench.host().write({{run0, 1}, {run1, 1}}, "RUN set")) return;
  bench.host().commit("tiles started again");
  bench.run_steps(3);
  check.expect(bench.clear_trip(), format("trip not released after the repair, FAULT %03X", bench.fault_register()));
  int64_t cleared = bench.now();
  bench.run_steps(steps(options, 20));
  expect_clear(bench, cleared, "the run after the repair");
  check.summary(format("%zu clears under a parity error in column %d: %ld trip releases, %ld live and %ld safe whole "
                       "frames",
                       cycles.size(), columns - 1, releases, live, safe));
}

}  // namespace

static Registration fixes_scenarios({{"clear_under_cause", clear_under_cause}});

}  // namespace tb
