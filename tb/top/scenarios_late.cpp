// Late 31-column solves, a slot-2 read planted too early, and the column table
#include <algorithm>
#include <array>
#include <cinttypes>
#include <map>
#include <set>
#include <vector>

#include "scenarios.hpp"

namespace tb {

namespace {

constexpr uint32_t kLateCount = lunette::kColumnLimit + 1;
constexpr uint32_t kCommitWrite = 1u << lunette::kCommit;
constexpr int64_t kSolPeriodThirds = 40000;

uint32_t tile_register(int tile, uint32_t offset) { return lunette::reg::tile(tile) + offset; }

uint32_t compiled_columns(const Case& data, int tile) {
  return image_value(data, tile_register(tile, lunette::reg::kColumns), 0);
}

int cycles_between(int64_t from, int64_t to) {
  return int(((to - from) * 3 + kSolPeriodThirds / 2) / kSolPeriodThirds);
}

const Landing* landing_of(Bench& bench, int64_t from, uint32_t addr, uint32_t data) {
  for (const Landing& landing : bench.landings())
    if (landing.time >= from && landing.write && landing.addr == (addr & 0xFFFFFF) && landing.data == data)
      return &landing;
  return nullptr;
}

std::set<int64_t> event_steps(Bench& bench, int tile, int kind, int64_t from_step, int64_t to_step) {
  std::set<int64_t> found;
  for (const TileEvent& event : bench.tile_events())
    if (event.tile == tile && event.kind == kind && event.step >= from_step && event.step <= to_step)
      found.insert(event.step);
  return found;
}

std::string step_list(const std::set<int64_t>& list, int64_t origin) {
  std::string text;
  for (int64_t step : list) text += format("%s%+" PRId64, text.empty() ? "" : " ", step - origin);
  return text.empty() ? "none" : text;
}

// steps whose solve had C_max + 1 columns, from the probe
std::set<int64_t> late_steps(Bench& bench, int tile, int64_t from_step) {
  std::set<int64_t> found;
  for (const Solve& solve : bench.solves(tile))
    if (solve.columns == int(kLateCount) && solve.first / lunette::kStepCycles >= from_step)
      found.insert(solve.first / lunette::kStepCycles);
  return found;
}

bool read_status(Bench& bench, int tile, uint32_t& status) {
  return bench.host().read_word(tile_register(tile, lunette::reg::kTileStatus), status,
                                format("TILE_STATUS of tile %d", tile));
}

// An input that multiplies the other tile's export by 1.0 (operand b kind 0)
// holds the export itself, so each read of it that the probe reports is held
// to the model's input value bit for bit. The bench keeps only the model's
// last few windows, so the watch copies them after every short stretch, and
// no host exchange may take more than eight steps while the tiles run.
class ExportWatch {
 public:
  ExportWatch(Bench& bench, const Case& data) : bench_(bench) {
    for (int t = 0; t < lunette::kTiles; t++)
      for (int i = 0; i < lunette::kInputs; i++) {
        uint32_t config = image_value(data, tile_register(t, lunette::reg::input(i)), 0);
        if ((config & 3) == 1 && ((config >> 8) & 7) == 0) readers_.push_back({t, i});
      }
  }

  void collect() {
    int64_t latest = bench_.step_of(bench_.now());
    for (int64_t window = latest - 12; window <= latest; window++) {
      if (windows_.count(window)) continue;
      const lunette::StepOutputs* out = bench_.model_output(window);
      if (!out) continue;
      Window& copy = windows_[window];
      for (int t = 0; t < lunette::kTiles; t++) {
        copy.solved[t] = out->solved[t] && !out->initial[t];
        copy.initial[t] = out->initial[t];
        std::copy(out->input[t], out->input[t] + lunette::kInputs, copy.input[t].begin());
      }
    }

    const std::deque<TileEvent>& events = bench_.tile_events();
    std::vector<TileEvent> fresh;
    for (auto event = events.rbegin(); event != events.rend() && event->time > seen_; ++event)
      if (event->kind == TileEvent::kExchange && reader(event->tile, event->index)) fresh.push_back(*event);
    reads_.insert(reads_.end(), fresh.rbegin(), fresh.rend());
    seen_ = bench_.now();
  }

  void run(int64_t steps) {
    for (int64_t k = 0; k < steps; k++) {
      bench_.run_steps(1);
      collect();
    }
  }

  // The solve of step s uses window s - 1, and reads the export written in step s.
  void report(Check& check, int64_t from_step, const std::vector<std::pair<int64_t, int64_t>>& late_stretches) {
    long compared = 0, late = 0, initial = 0, missing = 0;
    int64_t last_window = windows_.empty() ? -1 : windows_.rbegin()->first;
    for (const TileEvent& read : reads_) {
      if (read.step < from_step || read.step - 1 > last_window) continue;
      auto found = windows_.find(read.step - 1);
      if (found == windows_.end()) {
        missing++;
        continue;
      }
      const Window& window = found->second;
      if (window.initial[read.tile]) {
        initial++;
        continue;
      }
      uint32_t want = window.input[read.tile][size_t(read.index)];
      check.expect(window.solved[read.tile] && read.value == want,
                   format("tile %d input %d read the export %08X in step %" PRId64 ", the model's input is %08X%s",
                          read.tile, read.index, read.value, read.step, want,
                          window.solved[read.tile] ? "" : " and the model does not solve that step"));
      compared++;
      for (const auto& stretch : late_stretches)
        if (read.step >= stretch.first && read.step <= stretch.second) late++;
    }
    check.expect(missing == 0, format("%ld reads of the export without a model window to compare", missing));
    check.expect(late > 0, "no read of the export in the late stretch was compared");
    std::string inputs;
    for (const auto& reader : readers_)
      inputs += format("%stile %d input %d", inputs.empty() ? "" : ", ", reader.first, reader.second);
    check.summary(format("%ld reads of the other tile's export compared (%s), %ld of them in the late stretch, %ld in "
                         "an initial step skipped",
                         compared, inputs.c_str(), late, initial));
  }

 private:
  struct Window {
    bool solved[lunette::kTiles] = {};
    bool initial[lunette::kTiles] = {};
    std::array<uint32_t, lunette::kInputs> input[lunette::kTiles] = {};
  };

  bool reader(int tile, int input) const {
    for (const auto& item : readers_)
      if (item.first == tile && item.second == input) return true;
    return false;
  }

  Bench& bench_;
  std::vector<std::pair<int, int>> readers_;
  std::map<int64_t, Window> windows_;
  std::vector<TileEvent> reads_;
  int64_t seen_ = 0;
};

// A register write request timed like Bench::send_timed, returning the
// clk_sol landing of its first pair, or null.
const Landing* send_landed(Bench& bench, ExportWatch& watch, const std::vector<Write>& writes, int cycle,
                           int64_t first_step, const std::string& what) {
  int64_t sent = bench.now();
  if (bench.send_timed(writes, cycle, first_step, what) < 0) return nullptr;
  watch.collect();
  const Landing* landing = landing_of(bench, sent, writes.front().addr, writes.front().data);
  if (!landing) bench.check("flow").fail(what + ": the first write never reached clk_sol");
  return landing;
}

// clear the trip after a late stretch and compare a whole run
void run_after(Bench& bench, ExportWatch& watch, const Options& options, const std::string& name,
               const std::string& what) {
  watch.run(2);
  if (!bench.clear_trip()) return;
  watch.collect();
  Stretch stretch(bench);
  int64_t from = bench.now();
  watch.run(steps(options, 300));
  expect_clear(bench, from, what);
  Check& after = bench.check(name);
  after.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in %s", stretch.new_failed(), what.c_str()));
  after.summary(format("%ld channel frames compared in %s", stretch.new_passed() + stretch.new_failed(), what.c_str()));
}

// Tile 0 of back_to_back exports row 3, a slot-1 row, which tile 1 reads
// with input 3. Four solves of 31 columns follow each other, and the export
// register must skip only the step after the first of them.
void late_slot1_export(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  const int tile = 0;
  const int64_t count = 4;
  const uint32_t address = tile_register(tile, lunette::reg::kColumns);
  const uint32_t export_row = image_value(data, tile_register(tile, lunette::reg::kExport), 0);
  ExportWatch watch(bench, data);
  if (!bring_up(bench, data)) return;
  watch.run(10);
  Check& check = bench.check("late_export");
  check.expect(export_row < uint32_t(lunette::kLanes),
               format("tile %d exports row %u, not a slot-1 row", tile, export_row));

  int64_t sent = bench.now();
  const Landing* raised = send_landed(bench, watch, {{address, kLateCount}}, 40, bench.step_of(sent) + 2, "COLUMNS 31");
  if (!raised) return;
  const int64_t first = raised->step + 1;
  const Landing* restored =
      send_landed(bench, watch, {{address, compiled_columns(data, tile)}}, 40, first + count - 1, "COLUMNS restored");
  if (!restored) return;
  watch.run(6);

  std::set<int64_t> late = late_steps(bench, tile, first - 2);
  std::set<int64_t> exports = event_steps(bench, tile, TileEvent::kExport, first - 2, restored->step + 4);
  std::set<int64_t> skipped;
  for (int64_t step = first - 2; step <= restored->step + 4; step++)
    if (!exports.count(step)) skipped.insert(step);
  int64_t trip = bench.trip_fall_after(sent);
  check.expect(late.size() == size_t(count) && *late.begin() == first && *late.rbegin() == first + count - 1,
               format("31-column solves in steps %s of the first", step_list(late, first).c_str()));
  check.expect(skipped == std::set<int64_t>{first + 1},
               format("export register not loaded in steps %s, expected only +1", step_list(skipped, first).c_str()));
  check.expect(trip != kNever && bench.step_of(trip) == first && (bench.fault_register() & (1u << tile)),
               format("trip in step %+" PRId64 ", FAULT %03X", trip == kNever ? -1 : bench.step_of(trip) - first,
                      bench.fault_register()));
  check.summary(format("tile %d export row %u, %zu solves of C = %u from step %" PRId64 ", the export register skipped "
                       "step %s only",
                       tile, export_row, late.size(), kLateCount, first, step_list(skipped, first).c_str()));

  run_after(bench, watch, options, "after_late", "the run after the late solves");
  watch.report(bench.check("export_values"), first - 5, {{first, first + count + 1}});
}

// Tile 1 of back_to_back, which exports the slot-2 row 13, is halted by a
// commit of RUN = 0 at the boundary after its third late solve. The halted
// tile exports that solve in the next step and then holds it, its rows stay
// on the DAC channels while the trip is clear, and it restarts with an
// initial step.
void late_then_halt(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  const int tile = 1;
  const uint32_t address = tile_register(tile, lunette::reg::kColumns);
  const uint32_t run = tile_register(tile, lunette::reg::kRun);
  ExportWatch watch(bench, data);
  if (!bring_up(bench, data)) return;
  watch.run(10);
  Check& check = bench.check("late_halt");

  int64_t sent = bench.now();
  const Landing* raised = send_landed(bench, watch, {{address, kLateCount}}, 40, bench.step_of(sent) + 2, "COLUMNS 31");
  if (!raised) return;
  const int64_t first = raised->step + 1;
  int64_t halt_sent = bench.now();
  if (!send_landed(bench, watch, {{run, 0}, {kControl, kCommitWrite}}, 40, first + 2, "RUN 0 and commit")) return;
  watch.run(4);
  const int64_t halt = bench.commit_step_after(halt_sent);

  check.expect(halt == first + 3, format("halted in step %+" PRId64 " of the first late solve", halt - first));
  uint32_t status = 0;
  if (!read_status(bench, tile, status)) return;
  watch.collect();
  check.expect((status & 0xF) == 0x2,
               format("TILE_STATUS %08X after the halt, expected halted with the overrun", status));

  // count restored while halted, then the trip cleared with no cause left
  if (!bench.send({{address, compiled_columns(data, tile)}}, "COLUMNS restored")) return;
  watch.run(2);
  if (!bench.clear_trip()) return;
  watch.collect();
  uint32_t fault = 0xFFFFFFFF, cleared_status = 0;
  if (!bench.host().read_word(lunette::reg::kFault, fault, "FAULT after the clear")) return;
  if (!read_status(bench, tile, cleared_status)) return;
  watch.collect();
  check.expect(fault == 0, format("FAULT %03X after the clear", fault));
  check.expect((cleared_status & 0xF) == 0x2,
               format("TILE_STATUS %08X after the clear, expected halted with the overrun kept", cleared_status));

  Stretch halted(bench);
  int64_t from = bench.now();
  watch.run(steps(options, 100));
  expect_clear(bench, from, "the halted stretch");
  Check& held = bench.check("halted_rows");
  held.expect(halted.new_passed() > 0 && halted.new_failed() == 0,
              format("%ld frame mismatches while tile %d was halted", halted.new_failed(), tile));
  held.summary(format("%ld channel frames with tile %d halted after its late solve", halted.new_passed(), tile));

  std::set<int64_t> exports = event_steps(bench, tile, TileEvent::kExport, first, bench.step_of(bench.now()));
  check.expect(exports == (std::set<int64_t>{first, first + 2, halt, halt + 1}),
               format("export register loaded in steps %s, expected +0 +2 +3 +4", step_list(exports, first).c_str()));

  // restart, which the interface allows once the halt has taken effect
  int64_t restart_sent = bench.now();
  if (!bench.send({{run, 1}}, "RUN 1") || !bench.host().commit("restart").answered) return;
  watch.run(2);
  int64_t restart = bench.commit_step_after(restart_sent);
  uint32_t restarted_status = 0;
  if (!read_status(bench, tile, restarted_status)) return;
  watch.collect();
  check.expect((restarted_status & 0xF) == 0x1,
               format("TILE_STATUS %08X after the restart, expected running with the overrun cleared",
                      restarted_status));

  Stretch resumed(bench);
  from = bench.now();
  watch.run(steps(options, 300));
  expect_clear(bench, from, "the run after the restart");
  Check& after = bench.check("after_restart");
  after.expect(resumed.new_passed() > 0 && resumed.new_failed() == 0,
               format("%ld frame mismatches after the restart", resumed.new_failed()));
  after.summary(format("%ld channel frames compared after the restart", resumed.new_passed()));

  // the probe closes a solve when the second one after it starts, so the
  // late ones before the halt are known only after the restart
  std::set<int64_t> late = late_steps(bench, tile, first - 2);
  check.expect(late == (std::set<int64_t>{first, first + 1, first + 2}),
               format("31-column solves in steps %s, expected +0 +1 +2", step_list(late, first).c_str()));
  check.summary(format("tile %d halted in step %+" PRId64 " after 31-column solves in steps %s, export loaded in steps "
                       "%s, TILE_STATUS %02X halted, %02X after the clear (FAULT %03X), %02X after the restart in step "
                       "%+" PRId64,
                       tile, halt - first, step_list(late, first).c_str(), step_list(exports, first).c_str(),
                       status & 0xF, cleared_status & 0xF, fault, restarted_status & 0xF, restart - first));
  watch.report(bench.check("export_values"), first - 5, {{first, halt + 4}});
}

// The pairs of a start request in the order sent: COLUMNS 31 and RUN 1 of
// each tile started, the commit, RUN 1 of every tile as filler, and the
// compiled counts. The filler is long enough for the compiled counts to land
// in the initial step, after its cycle 2 has sampled COLUMNS.
std::vector<Write> start_request(const Case& data, const std::vector<int>& tiles, int filler, bool late) {
  std::vector<Write> writes;
  for (int tile : tiles)
    writes.push_back({tile_register(tile, lunette::reg::kColumns), late ? kLateCount : compiled_columns(data, tile)});
  for (int tile : tiles) writes.push_back({tile_register(tile, lunette::reg::kRun), 1});
  writes.push_back({kControl, kCommitWrite});
  for (int k = 0; k < filler; k++) writes.push_back({tile_register(k % 2, lunette::reg::kRun), 1});
  for (int tile : tiles) writes.push_back({tile_register(tile, lunette::reg::kColumns), compiled_columns(data, tile)});
  return writes;
}

struct Start {
  int64_t step = -1;     // the commit's boundary, the initial step
  int restore_cycle = -1;
  int64_t restore_step = -1;
};

// Only the initial step may be late, so the compiled counts must land in it
// after cycle 2. A first request with running tiles and nothing changed
// measures where each pair lands, and gives the filler and the cycle to aim
// the first pair at.
bool plan_start(Bench& bench, ExportWatch& watch, const Case& data, const std::vector<int>& tiles, int& filler,
                int& cycle) {
  const int trial = 16;
  std::vector<Write> writes = start_request(data, tiles, trial, false);
  for (Write& write : writes)
    if ((write.addr & 0xFFFFF) == lunette::reg::kColumns) write = {tile_register(tiles[0], lunette::reg::kRun), 1};
  size_t landed = bench.landings().size();
  int64_t sent = bench.now();
  if (bench.send_timed(writes, 10, bench.step_of(sent) + 2, "start request timing") < 0) return false;
  watch.run(3);
  std::vector<int64_t> times;
  for (size_t i = landed; i < bench.landings().size(); i++) times.push_back(bench.landings()[i].time);
  if (times.size() != writes.size() - 1) {
    bench.check("flow").fail(format("start request timing: %zu of %zu writes landed", times.size(), writes.size() - 1));
    return false;
  }

  // the pair after the commit lands 10 cycles before the boundary, the
  // compiled counts about 40 cycles after it
  const size_t after_commit = 2 * tiles.size();
  const int lead = cycles_between(times[0], times[after_commit]);
  cycle = 65 - lead;
  double spacing = double(cycles_between(times[after_commit], times[after_commit + trial - 1])) / (trial - 1);
  filler = std::max(1, int(50.0 / spacing + 0.5));
  if (cycle < 4 || filler >= trial) {
    bench.check("flow").fail(format("start request timing: the commit lands %d cycles after the first pair, the filler "
                                    "%.1f cycles apart",
                                    lead, spacing));
    return false;
  }
  return true;
}

bool start_late(Bench& bench, ExportWatch& watch, const Case& data, const std::vector<int>& tiles, int filler,
                int cycle, Start& start) {
  std::vector<Write> writes = start_request(data, tiles, filler, true);
  int64_t sent = bench.now();
  if (bench.send_timed(writes, cycle, bench.step_of(sent) + 2, "late start") < 0) return false;
  watch.run(3);
  start.step = bench.commit_step_after(sent);
  const Landing* restore = landing_of(bench, sent, writes.back().addr, writes.back().data);
  if (restore) {
    start.restore_step = restore->step;
    start.restore_cycle = restore->cycle;
  }
  return start.step >= 0 && restore != nullptr;
}

// what the probe saw of a tile around an initial step of 31 columns
void judge_start(Bench& bench, Check& check, int tile, const Start& start, uint32_t compiled) {
  bool initial = false;
  for (const TileEvent& event : bench.tile_events())
    if (event.tile == tile && event.kind == TileEvent::kFirstColumn && event.step == start.step)
      initial = (event.index & 1) == 0 && event.value == kLateCount;
  int next_columns = -1;
  for (const Solve& solve : bench.solves(tile))
    if (solve.first / lunette::kStepCycles == start.step + 1) next_columns = solve.columns;
  std::set<int64_t> overruns = event_steps(bench, tile, TileEvent::kOverrun, start.step - 5, start.step + 6);
  std::set<int64_t> exports = event_steps(bench, tile, TileEvent::kExport, start.step - 1, start.step + 4);
  check.expect(initial, format("tile %d: no initial step of %u columns at the commit", tile, kLateCount));
  check.expect(start.restore_step == start.step && start.restore_cycle > 2,
               format("compiled count landed in cycle %d of step %+" PRId64 ", not in the initial step after cycle 2",
                      start.restore_cycle, start.restore_step - start.step));
  check.expect(next_columns == int(compiled),
               format("tile %d: first normal solve of %d columns, expected %u", tile, next_columns, compiled));
  check.expect(overruns == (std::set<int64_t>{start.step, start.step + 1}),
               format("tile %d: overrun in steps %s of the initial step, expected +0 +1", tile,
                      step_list(overruns, start.step).c_str()));
  check.expect(!exports.empty() && *exports.begin() == start.step + 2,
               format("tile %d: export register loaded in steps %s of the initial step, first expected in +2", tile,
                      step_list(exports, start.step).c_str()));
}

// A late solve as the first after a release. The solver domain reset leaves
// both tiles halted with COLUMNS at 0, and the reload starts both with
// 31 columns in their initial step, which is then the only late solve. Then
// tile 0 is halted and started again the same way from rows it kept.
void late_after_release(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  ExportWatch watch(bench, data);
  if (!bring_up(bench, data)) return;
  watch.run(10);
  const std::vector<int> both = {0, 1}, first_tile = {0};
  int filler_both = 0, cycle_both = 0, filler_one = 0, cycle_one = 0;
  if (!plan_start(bench, watch, data, both, filler_both, cycle_both)) return;
  if (!plan_start(bench, watch, data, first_tile, filler_one, cycle_one)) return;

  // solver reset and the reload without the RUN writes and the commit
  int64_t reset_sent = bench.now();
  if (!bench.send({{kControl, 1u << lunette::kResetSolver}}, "solver reset")) return;
  if (!bench.wait_for([&] { return bench.reset_fall_after(reset_sent) != kNever; }, 5 * kStep, "solver reset release"))
    return;
  bench.run_steps(2);
  std::vector<lunette::ImageLine> reload;
  for (const lunette::ImageLine& line : data.image) {
    bool run = (line.addr >> 20 == 1 || line.addr >> 20 == 2) && (line.addr & 0xFFFFF) == lunette::reg::kRun;
    if (!line.commit && !run) reload.push_back(line);
  }
  if (!bench.send_lines(reload, "reload after the reset")) return;
  watch.collect();

  Check& reset = bench.check("late_release_reset");
  Start after_reset;
  if (!start_late(bench, watch, data, both, filler_both, cycle_both, after_reset)) {
    reset.fail("the start after the reset was not taken");
    return;
  }
  for (int tile : both) judge_start(bench, reset, tile, after_reset, compiled_columns(data, tile));
  reset.summary(format("both tiles started %.1f us after the reset release with C = %u in the initial step "
                       "(step %" PRId64 "), compiled counts landed in its cycle %d, %d filler writes",
                       (bench.step_start(after_reset.step) - bench.reset_fall_after(reset_sent)) / 1e6, kLateCount,
                       after_reset.step, after_reset.restore_cycle, filler_both));
  run_after(bench, watch, options, "after_reset_start", "the run after the start from the reset");

  // halt tile 0, then its late initial step from the rows it holds
  const uint32_t run0 = tile_register(0, lunette::reg::kRun);
  if (!bench.send({{run0, 0}}, "RUN 0") || !bench.host().commit("halt tile 0").answered) return;
  watch.run(5);
  Check& halt = bench.check("late_release_halt");
  Start after_halt;
  if (!start_late(bench, watch, data, first_tile, filler_one, cycle_one, after_halt)) {
    halt.fail("the start after the halt was not taken");
    return;
  }
  judge_start(bench, halt, 0, after_halt, compiled_columns(data, 0));
  halt.summary(format("tile 0 started from its held rows with C = %u in the initial step (step %" PRId64
                      "), compiled count landed in its cycle %d, %d filler writes",
                      kLateCount, after_halt.step, after_halt.restore_cycle, filler_one));
  run_after(bench, watch, options, "after_halt_start", "the run after the start from the halt");
  watch.report(bench.check("export_values"), after_reset.step,
               {{after_reset.step, after_reset.step + 3}, {after_halt.step, after_halt.step + 3}});
}

// Planted fault of the slot2_margin check. Column 1 of tile 0 is made to
// read the first slot-2 row of full_tile with the tile at C_max columns, so
// the read is sampled at the edge that writes the last slot-2 result. The
// compiler refuses this schedule (its rule C3), so the image is reordered
// here. Only slot2_margin may fail, which make tb-slot2-planted requires.
void slot2_early(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "full_tile", data)) return;
  const int tile = 0;
  const unsigned early = 1;
  Check& planted = bench.check("planted_read");
  const uint32_t base = lunette::reg::tile(tile);

  unsigned moved = 0;
  uint32_t row = 0;
  for (unsigned c = early + 1; c < compiled_columns(data, tile) && !moved; c++) {
    uint32_t source = image_value(data, base + lunette::reg::column(int(c)), 0);
    if (source & 0x20) break;
    if (source >= uint32_t(lunette::kLanes) && source < uint32_t(lunette::kRows)) {
      moved = c;
      row = source;
    }
  }
  if (!moved) {
    planted.fail("no state column of tile 0 reads a slot-2 row");
    return;
  }

  // swap columns 1 and moved, table entries and coefficients alike
  auto swapped = [&](unsigned c) { return c == early ? moved : c == moved ? early : c; };
  for (lunette::ImageLine& line : data.image) {
    if (line.commit || line.addr >> 20 != uint32_t(tile + 1)) continue;
    uint32_t offset = line.addr & 0xFFFFF;
    if (offset >= lunette::reg::column(0) && offset < lunette::reg::column(32))
      line.addr = base + lunette::reg::column(int(swapped((offset - lunette::reg::column(0)) / 4)));
    else if (offset >= lunette::reg::coefficient(0, 0))
      line.addr = (line.addr & ~uint32_t(31 * 4)) | (swapped((offset / 4) & 31) * 4);
    else if (offset == lunette::reg::kColumns)
      line.data = lunette::kColumnLimit;
  }

  if (!bring_up(bench, data)) return;
  int64_t from = bench.now();
  bench.run_steps(steps(options, 100));

  long reads = 0, solves = 0, zero_margin = 0;
  for (const TileEvent& event : bench.tile_events())
    if (event.time >= from && event.kind == TileEvent::kSlot2Read && event.tile == tile && event.index == int(early) &&
        event.cycle == int(early) + 4)
      reads++;
  const std::vector<Solve>& list = bench.solves(tile);
  for (size_t i = 1; i < list.size(); i++) {
    if (list[i].first < bench.step_of(from) * lunette::kStepCycles || list[i].first_slot2_read < 0) continue;
    solves++;
    if (list[i].first_slot2_read == list[i - 1].last) zero_margin++;
  }
  planted.expect(reads > 0 && solves > 0 && zero_margin == solves,
                 format("column %u read a slot-2 row %ld times at the edge ending cycle %u, %ld of %ld solves at the "
                        "edge of the last slot-2 result",
                        early, reads, early + 4, zero_margin, solves));
  planted.summary(format("tile %d row %u moved from column %u to column %u, C = %u, read at the edge of the last "
                         "slot-2 result in %ld of %ld solves",
                         tile, row, moved, early, lunette::kColumnLimit, zero_margin, solves));
}

// Column table of both tiles against the register map: reset value 0, bits
// 5 to 0 kept, a bulk write and read of all 32 entries, an entry written
// twice in a row, a read as soon after a write as the bridge issues it, and
// the word after the table unmapped. The accesses are timed at the clk_sol
// side of the register crossing, which reaches the tile's register port
// through the region decode alone, so a gap of one access length there is
// the back-to-back case with no idle cycle.
void column_table(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  if (!bench.power_up()) return;
  Host& host = bench.host();
  Check& check = bench.check("column_table");
  Check& timing = bench.check("column_back_to_back");
  const uint32_t kept = 0x3F;

  auto table = [](int tile, int c) { return tile_register(tile, lunette::reg::column(c)); };
  auto read_table = [&](int tile, std::vector<uint32_t>& words, const std::string& what) {
    Reply reply = host.read(table(tile, 0), 32, what);
    words.clear();
    for (size_t i = 0; i + 4 <= reply.packet.payload.size(); i += 4)
      words.push_back(get32(reply.packet.payload.data() + i));
    return reply.answered && reply.packet.status == kDone && words.size() == 32;
  };
  auto expect_table = [&](int tile, const std::vector<uint32_t>& want, const std::string& what) {
    std::vector<uint32_t> words;
    if (!read_table(tile, words, what)) {
      check.fail(what + ": the read failed");
      return;
    }
    for (size_t c = 0; c < 32; c++)
      check.expect(words[c] == want[c], format("%s: tile %d COLUMN[%zu] reads %08X, expected %08X", what.c_str(), tile,
                                               c, words[c], want[c]));
  };
  // clk_sol cycles between successive landings of this tile's table after a time
  auto gaps = [&](int tile, int64_t from, bool writes) {
    std::vector<int> list;
    int64_t previous = -1;
    for (const Landing& landing : bench.landings()) {
      if (landing.time < from || landing.write != writes) continue;
      if (landing.addr < table(tile, 0) || landing.addr >= table(tile, 32)) continue;
      if (previous >= 0) list.push_back(cycles_between(previous, landing.time));
      previous = landing.time;
    }
    return list;
  };

  std::vector<uint32_t> expected[2];
  for (int tile = 0; tile < 2; tile++) {
    expected[tile].assign(32, 0);
    expect_table(tile, expected[tile], "after power-on");
  }

  // An entry written twice and its neighbors, held in the crossing's queue
  // until all are acknowledged at clk_sys, so that the tile takes them from
  // a full queue. This gives the access length of a back-to-back burst.
  int burst = -1;
  for (int tile = 0; tile < 2; tile++) {
    std::vector<Write> pairs = {{table(tile, 5), 0x13}, {table(tile, 5), 0x2A}, {table(tile, 6), 0xFFFFFF01},
                                {table(tile, 5), 0x0C}, {table(tile, 31), 0x3F}, {table(tile, 0), 0x25},
                                {table(tile, 31), 0x1D}};
    Packet request = write_request(host.epoch(), host.number(), pairs);
    int64_t sent = bench.now();
    bench.hold_register_ack(true);
    int frame = host.send_payload(encode(request));
    bench.request_sent(bench.frame_end(frame));
    bench.wait_for([&] { return accesses_after(bench, sent).size() >= pairs.size() + 1; }, 40 * 1000000,
                   "held pairs acknowledged at clk_sys");
    bench.hold_register_ack(false);
    Packet packet;
    Bytes bytes;
    bool answered = host.receive(packet, bytes, 40 * 1000000);
    Bytes want = expected_response(request, host.epoch(), kDone, uint16_t(pairs.size()));
    host.protocol().expect(answered && bytes == want,
                           format("held pairs of tile %d: reply %s, expected %s", tile,
                                  answered ? hex(bytes).c_str() : "missing", hex(want).c_str()));
    if (!answered) return;
    host.set_number(host.number() + 1);
    for (const Write& pair : pairs) expected[tile][(pair.addr - table(tile, 0)) / 4] = pair.data & kept;
    expect_table(tile, expected[tile], format("after the held pairs of tile %d", tile));

    // the first landing is seen when the hold begins, so its gap is left out
    std::vector<int> held = gaps(tile, sent, true);
    if (!held.empty()) held.erase(held.begin());
    bool even = held.size() == pairs.size() - 2 &&
                std::all_of(held.begin(), held.end(), [&](int gap) { return gap == held[0]; });
    timing.expect(even && (burst < 0 || held[0] == burst),
                  format("held pairs of tile %d land %d to %d cycles apart, tile 0 %d", tile,
                         held.empty() ? -1 : *std::min_element(held.begin(), held.end()),
                         held.empty() ? -1 : *std::max_element(held.begin(), held.end()), burst));
    if (even && burst < 0) burst = held[0];
  }
  if (burst < 0) return;

  // bulk write of the whole table with bits above 5 set, then a bulk read
  long bulk_back_to_back = 0, bulk_gaps = 0;
  for (int tile = 0; tile < 2; tile++) {
    std::vector<Write> writes;
    for (int c = 0; c < 32; c++) {
      uint32_t source = uint32_t((c * 11 + tile * 7 + 3) & 0x3F);
      writes.push_back({table(tile, c), 0xA5A5A5C0u ^ (uint32_t(c) << 24) ^ source});
      expected[tile][size_t(c)] = source;
    }
    int64_t sent = bench.now();
    check.expect(host.write(writes, format("bulk write of the table of tile %d", tile)),
                 format("bulk write of tile %d failed", tile));
    expect_table(tile, expected[tile], format("after the bulk write of tile %d", tile));
    for (int gap : gaps(tile, sent, true)) {
      bulk_gaps++;
      if (gap == burst) bulk_back_to_back++;
    }
  }
  // the queue fills from the second word on, because the bridge reads a word every 32 ns
  timing.expect(bulk_gaps == 62 && bulk_back_to_back >= bulk_gaps - 2,
                format("%ld of %ld successive bulk writes landed %d cycles apart", bulk_back_to_back, bulk_gaps,
                       burst));

  // a read as close behind a write as the bridge allows: two requests sent
  // back to back, so the read waits only for the bridge and the crossing
  int read_after_write[2] = {-1, -1};
  std::vector<int> read_gaps;
  for (int tile = 0; tile < 2; tile++) {
    Packet write = write_request(host.epoch(), host.number(), {{table(tile, 9), 0x31}});
    Packet read = read_request(host.epoch(), host.number() + 1, table(tile, 9), 2);
    int64_t sent = bench.now();
    host.send_payload(encode(write));
    int frame = host.send_payload(encode(read));
    bench.request_sent(bench.frame_end(frame));
    Packet packet;
    Bytes bytes;
    std::vector<Bytes> replies;
    while (replies.size() < 2 && host.receive(packet, bytes, 60 * 1000000)) replies.push_back(bytes);
    expected[tile][9] = 0x31;
    Bytes want_write = expected_response(write, host.epoch(), kDone, 1);
    Bytes want_read = expected_response(read, host.epoch(), kDone, 2, {expected[tile][9], expected[tile][10]});
    host.protocol().expect(replies.size() == 2 && replies[0] == want_write && replies[1] == want_read,
                           format("write and read of tile %d sent back to back: %zu replies, %s", tile, replies.size(),
                                  replies.empty() ? "" : hex(replies.back()).c_str()));
    check.expect(replies.size() == 2 && replies[1] == want_read,
                 format("tile %d COLUMN[9] read right after its write does not return %02X", tile, expected[tile][9]));
    host.set_number(host.number() + 2);
    const Landing* written = landing_of(bench, sent, table(tile, 9), 0x31);
    for (const Landing& landing : bench.landings())
      if (written && landing.time > written->time && !landing.write && landing.addr == table(tile, 9)) {
        read_after_write[tile] = cycles_between(written->time, landing.time);
        break;
      }
    for (int gap : gaps(tile, sent, false)) read_gaps.push_back(gap);
  }
  timing.expect(read_after_write[0] > 0 && read_after_write[1] > 0, "a read after the write was not seen at clk_sol");

  // the word after the table is unmapped
  Expect refused;
  refused.status = kBusError;
  refused.count = 0;
  Reply outside = host.write_pairs({{table(0, 32), 0x01}}, refused, "write after the table");
  check.expect(outside.answered && outside.packet.status == kBusError, "a write of offset 0x180 was not refused");
  Expect partial;
  partial.status = kBusError;
  partial.count = 1;
  partial.words = {expected[1][31]};
  partial.words_known = true;
  Reply across = host.read(table(1, 31), 2, "read across the end of the table", partial);
  check.expect(across.answered && across.packet.status == kBusError && across.packet.count == 1,
               "a read of COLUMN[31] and offset 0x180 did not end at the second word");
  expect_table(0, expected[0], "after the refused write");

  // a solver reset returns both tables to 0
  int64_t reset_sent = bench.now();
  if (!bench.send({{kControl, 1u << lunette::kResetSolver}}, "solver reset")) return;
  if (!bench.wait_for([&] { return bench.reset_fall_after(reset_sent) != kNever; }, 5 * kStep, "solver reset release"))
    return;
  bench.run_steps(2);
  for (int tile = 0; tile < 2; tile++) {
    expected[tile].assign(32, 0);
    expect_table(tile, expected[tile], "after a solver reset");
  }

  // the image's tables drive the solve, and read back while the tiles run
  bench.start_gates(data.file.pwm);
  if (!bench.load_image(data.image) || !bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  for (int tile = 0; tile < 2; tile++) {
    for (int c = 0; c < 32; c++) expected[tile][size_t(c)] = image_value(data, table(tile, c), 0) & kept;
    expect_table(tile, expected[tile], "while running");
  }
  bench.run_steps(steps(options, 100));
  expect_clear(bench, from, "the run after the table tests");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches with the image's tables", stretch.new_failed()));

  int smallest_read = read_gaps.empty() ? -1 : *std::min_element(read_gaps.begin(), read_gaps.end());
  timing.summary(format("a burst from a full queue lands %d clk_sol cycles apart (%.1f ns), %ld of %ld successive "
                        "bulk writes too; a read lands %d and %d cycles after the write before it at the earliest the "
                        "bridge issues it, reads of one request at least %d cycles apart",
                        burst, burst * kSolPeriodThirds / 3000.0, bulk_back_to_back, bulk_gaps, read_after_write[0],
                        read_after_write[1], smallest_read));
  check.summary(format("both tiles: reset value, bulk and pair writes with bits 31 to 6 dropped, an entry written "
                       "twice back to back, offset 0x180 refused, cleared by a solver reset, %ld channel frames with "
                       "the image's tables",
                       stretch.new_passed()));
}

Registration late_scenarios({
    {"late_slot1_export", late_slot1_export},
    {"late_halt", late_then_halt},
    {"late_after_release", late_after_release},
    {"column_table", column_table},
    {"slot2_early", slot2_early, false, true},
});

}  // namespace

}  // namespace tb
