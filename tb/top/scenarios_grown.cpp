// Scenarios at the tightest points of the grown schedule
#include <algorithm>
#include <cinttypes>
#include <map>

#include "scenarios.hpp"

namespace tb {

namespace {

constexpr int kColumnMax = int(lunette::kColumnLimit);
constexpr uint32_t kTileSize = 0x100000;
constexpr uint32_t kCoefficientBase = 0x80000;

uint32_t tile_of(uint32_t addr) { return addr / kTileSize - 1; }
bool in_tile(uint32_t addr) { return addr >= kTileSize && addr < 3 * kTileSize; }
uint32_t offset_of(uint32_t addr) { return addr % kTileSize; }

bool is_column(uint32_t addr) {
  return in_tile(addr) && offset_of(addr) >= lunette::reg::column(0) && offset_of(addr) < lunette::reg::column(32);
}

bool is_coefficient(uint32_t addr) { return in_tile(addr) && offset_of(addr) >= kCoefficientBase; }

// the column of a coefficient word {topology, slot, column}
unsigned coefficient_column(uint32_t addr) { return ((offset_of(addr) - kCoefficientBase) / 4) & 31u; }

uint32_t with_column(uint32_t addr, unsigned column) { return (addr & ~uint32_t(31 * 4)) | (column * 4); }

// Columns of one tile put in a new order: column c of the result is column
// order[c] of the image. Coefficients move with their column, in every lane,
// slot and topology, so the rows sum the same products in another order.
void reorder_columns(Case& data, int tile, const std::vector<unsigned>& order) {
  std::vector<unsigned> position(32);
  for (unsigned c = 0; c < 32; c++) position[c] = c;
  for (unsigned c = 0; c < order.size(); c++) position[order[c]] = c;
  for (lunette::ImageLine& line : data.image) {
    if (line.commit || !in_tile(line.addr) || int(tile_of(line.addr)) != tile) continue;
    if (is_column(line.addr)) {
      unsigned c = (offset_of(line.addr) - lunette::reg::column(0)) / 4;
      line.addr = lunette::reg::tile(tile) + lunette::reg::column(int(position[c]));
    } else if (is_coefficient(line.addr)) {
      line.addr = with_column(line.addr, position[coefficient_column(line.addr)]);
    }
  }

  // the moved coefficients sorted back into address order in their own
  // places, so that the load still finds long bulk runs
  std::vector<size_t> places;
  std::vector<lunette::ImageLine> moved;
  for (size_t i = 0; i < data.image.size(); i++) {
    const lunette::ImageLine& line = data.image[i];
    if (line.commit || !is_coefficient(line.addr) || int(tile_of(line.addr)) != tile) continue;
    places.push_back(i);
    moved.push_back(line);
  }
  std::stable_sort(moved.begin(), moved.end(),
                   [](const lunette::ImageLine& a, const lunette::ImageLine& b) { return a.addr < b.addr; });
  for (size_t k = 0; k < places.size(); k++) data.image[places[k]] = moved[k];
}

// the source that the image gives each column of a tile
std::map<unsigned, uint32_t> column_sources(const Case& data, int tile) {
  std::map<unsigned, uint32_t> sources;
  for (unsigned c = 0; c < 32; c++)
    sources[c] = image_value(data, lunette::reg::tile(tile) + lunette::reg::column(int(c)), 0);
  return sources;
}

uint32_t columns_of(const Case& data, int tile) {
  return image_value(data, lunette::reg::tile(tile) + lunette::reg::kColumns, 0);
}

void set_columns(Case& data, int tile, uint32_t columns) {
  for (lunette::ImageLine& line : data.image)
    if (!line.commit && line.addr == lunette::reg::tile(tile) + lunette::reg::kColumns) line.data = columns;
}

int64_t solve_length(const Solve& solve) { return solve.last - solve.first + 1; }

// A solve of C_max columns, whose last result is written at the edge that
// ends cycle OUT_START - 1 of the next step, one edge before the export and
// the first DAC rows read it. A tile of the case with fewer columns is
// padded with columns of zero coefficients up to C_max.
void solve_at_step_end(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "full_tile", data)) return;
  uint32_t compiled[2] = {columns_of(data, 0), columns_of(data, 1)};
  for (int tile = 0; tile < 2; tile++) set_columns(data, tile, uint32_t(kColumnMax));
  if (!bring_up(bench, data)) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(steps(options, 200));
  expect_clear(bench, from, "the run");

  Check& check = bench.check("solve_74");
  long full = 0, late = 0;
  int64_t last_cycle = -1;
  for (int tile = 0; tile < 2; tile++)
    for (const Solve& solve : bench.solves(tile)) {
      if (solve.first < bench.step_of(from) * lunette::kStepCycles || solve.columns != kColumnMax) continue;
      full++;
      int64_t end_step = solve.first / lunette::kStepCycles + 1;
      int64_t written = solve.last - end_step * lunette::kStepCycles;
      last_cycle = written;
      bool ok = solve_length(solve) == 2 * kColumnMax + lunette::kLaneLatency && written == kOutStart - 1;
      if (!ok) late++;
      check.expect(ok, format("tile %d solve from cycle %" PRId64 ": %" PRId64 " cycles, last result written at the "
                              "edge ending cycle %" PRId64 " of the next step",
                              tile, solve.first % lunette::kStepCycles, solve_length(solve), written));
    }
  check.expect(full > 0, "no solve of the full column count was seen");
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in the run", stretch.new_failed()));
  check.summary(format("%ld solves of C = %d (image %u and %u), %d of %d cycles each, last result at the edge ending "
                       "cycle %" PRId64 ", read from cycle %d, %ld channel frames",
                       full, kColumnMax, compiled[0], compiled[1], 2 * kColumnMax + lunette::kLaneLatency,
                       lunette::kStepCycles, last_cycle, kOutStart, stretch.new_passed()));
}

// Input 0 of a tile reads the other tile's export (operand a kind 1), which
// is registered one edge before input 0 samples it. Inputs cannot be moved
// to fix this, because input i sits in column 12 + i or above.
void export_at_input_zero(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  Check& check = bench.check("export_one_edge");
  int reader = -1;
  for (int tile = 0; tile < 2; tile++)
    if ((image_value(data, lunette::reg::tile(tile) + lunette::reg::input(0), 0) & 3) == 1) reader = tile;
  if (reader < 0) {
    check.fail("input 0 of neither tile reads the other tile's export");
    return;
  }
  if (!bring_up(bench, data)) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  Check& margin = bench.check("export_margin");
  long before = margin.passed();
  bench.run_steps(steps(options, 200));
  expect_clear(bench, from, "the run");

  // export_margin holds every read to the export written in its own step
  long reads = margin.passed() - before;
  long one_edge = 0;
  for (const TileEvent& event : bench.tile_events()) {
    if (event.time < from || event.kind != TileEvent::kExchange || event.tile != reader || event.index != 0) continue;
    if (event.cycle == kOutStart + 1) one_edge++;
  }
  check.expect(reads > 0 && margin.failed() == 0,
               format("%ld reads of the export checked, %ld failed", reads, margin.failed()));
  check.expect(one_edge > 0, format("tile %d input 0 never read the export at the edge ending cycle %d", reader,
                                    kOutStart + 1));
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in the run", stretch.new_failed()));
  check.summary(format("tile %d input 0 read the export %ld times at the edge ending cycle %d, one edge after tile %d "
                       "wrote it, %ld channel frames",
                       reader, one_edge, kOutStart + 1, 1 - reader, stretch.new_passed()));
}

// The first slot-2 row is moved to state column 2, the smallest n1 that the
// compiler allows, so that its read is sampled one edge after the last
// slot-2 result of the solve before is written.
void slot2_at_column_two(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "full_tile", data)) return;
  Check& check = bench.check("slot2_n1");
  const unsigned n1 = 2;
  int moved_tile = -1;
  unsigned moved_from = 0;
  uint32_t moved_row = 0;
  for (int tile = 0; tile < 2; tile++) {
    std::map<unsigned, uint32_t> sources = column_sources(data, tile);
    unsigned columns = columns_of(data, tile);
    for (unsigned c = n1; c < columns; c++) {
      uint32_t source = sources[c];
      if (source & 0x20) break;
      if (source >= uint32_t(lunette::kLanes) && source < uint32_t(lunette::kRows)) {
        if (c > n1) {
          std::vector<unsigned> order;
          for (unsigned k = 0; k < columns; k++)
            if (k != c) order.push_back(k);
          order.insert(order.begin() + n1, c);
          reorder_columns(data, tile, order);
        }
        moved_tile = tile;
        moved_from = c;
        moved_row = source;
        break;
      }
    }
  }
  if (moved_tile < 0) {
    check.fail("no state column of the case reads a slot-2 row");
    return;
  }
  // the one-edge margin needs the full row as well
  uint32_t compiled = columns_of(data, moved_tile);
  set_columns(data, moved_tile, uint32_t(kColumnMax));
  if (!bring_up(bench, data)) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  long failed_before = bench.check("slot2_margin").failed();
  bench.run_steps(steps(options, 200));
  expect_clear(bench, from, "the run");

  long at_n1 = 0;
  for (const TileEvent& event : bench.tile_events())
    if (event.time >= from && event.kind == TileEvent::kSlot2Read && event.tile == moved_tile &&
        event.index == int(n1) && event.cycle == int(n1) + 4)
      at_n1++;
  long solves = 0, one_edge = 0;
  const std::vector<Solve>& list = bench.solves(moved_tile);
  for (size_t i = 1; i < list.size(); i++) {
    if (list[i].first < bench.step_of(from) * lunette::kStepCycles || list[i].first_slot2_read < 0) continue;
    solves++;
    if (list[i].first_slot2_read - list[i - 1].last == 1) one_edge++;
  }
  check.expect(bench.check("slot2_margin").failed() == failed_before, "a slot-2 row was read before it was written");
  check.expect(at_n1 > 0 && one_edge > 0,
               format("column %u read a slot-2 row %ld times at the edge ending cycle %u, %ld of %ld solves one "
                      "edge after the last slot-2 result",
                      n1, at_n1, n1 + 4, one_edge, solves));
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in the run", stretch.new_failed()));
  check.summary(format("tile %d row %u moved from column %u to column %u, C = %d (image %u), read at the edge ending "
                       "cycle %u in %ld of %ld solves, one edge after the last slot-2 result, %ld channel frames",
                       moved_tile, moved_row, moved_from, n1, kColumnMax, compiled, n1 + 4, one_edge, solves,
                       stretch.new_passed()));
}

// A commit taken at the boundary of a step whose solve also switches the
// topology. Each commit is aimed after a window whose gates end in another
// state than the window before, and the probe shows whether the topology
// changed in the solve that took it.
void commit_at_switch(Bench& bench, const Options& options) {
  Case data;
  if (!read_case(bench, "all_topologies", data)) return;
  if (!bring_up(bench, data)) return;
  Check& check = bench.check("commit_switch");
  Stretch stretch(bench);
  int64_t from = bench.now();
  const uint32_t live = lunette::reg::tile(0) + lunette::reg::live(0);
  const float present = value(image_value(data, live, 0));
  check.expect(present != 0.0f, "LIVE[0] of tile 0 is zero in the image, so a commit of it changes nothing");
  bench.run_steps(150);

  auto topology_at = [&](int64_t step) -> int {
    for (const Solve& solve : bench.solves(0))
      if (solve.first / lunette::kStepCycles == step) return solve.topology;
    return -1;
  };

  // A leg group switches in the solve after its gates change, while a group
  // whose state also follows its sense rows may take a few steps more. The
  // delay of each kind of gate change is learned from the run so far, and
  // kept only when every change of that kind gave the same delay.
  struct Change {
    uint32_t mask, level;
    bool operator<(const Change& other) const {
      return mask != other.mask ? mask < other.mask : level < other.level;
    }
  };
  auto change_at = [&](int64_t window) {
    uint32_t before = bench.gates_at_window_end(window - 1), after = bench.gates_at_window_end(window);
    return Change{before ^ after, after & (before ^ after)};
  };
  std::map<Change, int64_t> delays;
  const int64_t seen_until = bench.step_of(bench.now()) - 2;
  for (int64_t window = bench.step_of(from) + 2; window + 8 < seen_until; window++) {
    Change change = change_at(window);
    if (change.mask == 0) continue;
    int64_t delay = 1;
    while (delay <= 8 && topology_at(window + delay) == topology_at(window + delay - 1)) delay++;
    auto found = delays.find(change);
    if (found == delays.end())
      delays[change] = delay;
    else if (found->second != delay)
      found->second = 0;
  }

  long met = 0, tries = 0;
  for (int round = 0; round < steps(options, 12); round++) {
    // the next window whose last gate sample differs from the one before,
    // which moves a leg group and with it the topology
    int64_t window = bench.step_of(bench.now()) + 3, delay = 0;
    for (; delay == 0 && window < bench.step_of(bench.now()) + 200; window++) {
      auto found = delays.find(change_at(window));
      if (found != delays.end() && found->second <= 8) delay = found->second;
    }
    if (delay == 0) {
      check.fail(format("no gate change of a learned delay ahead of step %" PRId64, bench.step_of(bench.now())));
      break;
    }
    int64_t target = window - 1 + delay;

    // the live value changes with every other commit, so a commit that the
    // model took one window off would show in the frames
    tries++;
    int64_t sent = bench.now();
    float next_value = present * (round % 2 ? 1.0f : 1.0625f);
    if (bench.send_timed({{live, bits(next_value)}, {kControl, 1u << lunette::kCommit}}, 40, target - 1,
                         "live value and commit before a switch") < 0)
      break;
    bench.advance(std::max(bench.now(), bench.step_start(target + 4)));
    int64_t commit = bench.commit_step_after(sent);
    int before = topology_at(commit - 1), after = topology_at(commit);
    if (commit == target && before >= 0 && after >= 0 && before != after) met++;
    check.expect(commit == target, format("commit taken at step %" PRId64 ", aimed at %" PRId64, commit, target));
  }
  bench.run_steps(10);
  expect_clear(bench, from, "the run");
  check.expect(met * 2 > tries, format("%ld of %ld commits met a topology switch", met, tries));
  check.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in the run", stretch.new_failed()));
  check.summary(format("%ld of %ld commits taken at the boundary of the solve that switches the topology, %zu kinds of "
                       "gate change learned, %ld channel frames",
                       met, tries, delays.size(), stretch.new_passed()));
}

// COLUMNS of C_max + 1 on a running tile. The solve that takes it trips in
// cycle 2 of its step, and the trip pin and a safe frame on every link must
// follow within one step of that check.
void overrun_in_step(Bench& bench, const Options&) {
  Case data;
  if (!read_case(bench, "back_to_back", data)) return;
  if (!bring_up(bench, data)) return;
  bench.run_steps(10);
  Check& check = bench.check("overrun_trip");
  const uint32_t address = lunette::reg::tile(1) + lunette::reg::kColumns;
  const uint32_t over = uint32_t(kColumnMax) + 1;

  int64_t sent = bench.now();
  if (bench.send_timed({{address, over}}, 40, bench.step_of(sent) + 2, "COLUMNS above C_max") < 0) return;
  bench.run_steps(4);
  int64_t landed = -1;
  for (const Landing& landing : bench.landings())
    if (landing.time >= sent && landing.addr == address && landing.data == over) landed = landing.step;
  if (landed < 0) {
    check.fail("the COLUMNS write never reached the tile");
    return;
  }

  // the check of the next step's cycle 2 ends at the edge that ends cycle 2
  const int64_t cause = bench.step_start(landed + 1) + 3 * 40000 / 3;
  int64_t trip = bench.trip_fall_after(sent);
  int64_t safe_end[4] = {kNever, kNever, kNever, kNever};
  for (const Frame& frame : bench.frames()) {
    if (frame.start < trip || safe_end[frame.group] != kNever) continue;
    bool safe = true;
    for (int i = 0; i < 4; i++) {
      int channel = 4 * frame.group + i;
      uint16_t code = uint16_t(image_value(data, lunette::reg::kOutput + lunette::reg::dac_safe(channel), 0));
      safe = safe && frame.word[i] == lunette::dac_frame(unsigned(channel), code);
    }
    if (safe) safe_end[frame.group] = frame.end;
  }
  int64_t last_safe = *std::max_element(safe_end, safe_end + 4);
  uint32_t fault = bench.fault_register();
  check.expect(trip != kNever && trip > cause && trip - cause <= kStep,
               format("trip %.1f ns after the check", trip == kNever ? -1.0 : (trip - cause) / 1e3));
  check.expect(last_safe != kNever && last_safe - cause <= kStep,
               format("safe frames end %.1f ns after the check", last_safe == kNever ? -1.0 : (last_safe - cause) / 1e3));
  check.expect((fault & (1u << (lunette::kOverrun0 + 1))) != 0, format("FAULT %03X without the tile 1 overrun", fault));

  // The column count is restored and the trip cleared. The run after it
  // has a fixed length, so that the short and the long run compare the
  // same 300 steps, in which the states carry the late solves' rows.
  if (!bench.send({{address, columns_of(data, 1)}}, "COLUMNS restored")) return;
  bench.run_steps(2);
  if (!bench.clear_trip()) return;
  Stretch stretch(bench);
  int64_t from = bench.now();
  bench.run_steps(300);
  expect_clear(bench, from, "the run after COLUMNS was restored");
  Check& after = bench.check("after_overrun");
  after.expect(stretch.new_passed() > 0 && stretch.new_failed() == 0,
               format("%ld frame mismatches in the 300 steps after COLUMNS was restored", stretch.new_failed()));
  after.summary(format("%ld channel frames compared after the restore", stretch.new_passed() + stretch.new_failed()));
  check.summary(format("COLUMNS %u landed in step %" PRId64 ", trip pin %.1f ns and the last safe frame end %.1f ns "
                       "after the check in cycle 2 of step %" PRId64 ", FAULT %03X",
                       over, landed, (trip - cause) / 1e3, (last_safe - cause) / 1e3, landed + 1, fault));
}

Registration grown_scenarios({
    {"solve_74", solve_at_step_end},
    {"export_input_zero", export_at_input_zero},
    {"slot2_column_two", slot2_at_column_two},
    {"commit_at_switch", commit_at_switch},
    {"overrun_in_step", overrun_in_step},
});

}  // namespace

}  // namespace tb
