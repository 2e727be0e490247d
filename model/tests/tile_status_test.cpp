// Sense rows, sticky tile status and the overrun step
#include "check.hpp"
#include "lunette/model.hpp"

using namespace lunette;

namespace {

constexpr uint32_t T0 = reg::tile(0);
constexpr uint32_t T1 = reg::tile(1);
constexpr uint32_t kStatusFaults = 0xE;

void write(System& system, uint32_t addr, uint32_t data) {
  if (system.write(addr, data).error)
    check::fail(__FILE__, __LINE__, "write of " + check::hex(addr) + " failed");
}

uint32_t read(const System& system, uint32_t addr) {
  BusResult result = system.read(addr);
  if (result.error)
    check::fail(__FILE__, __LINE__, "read of " + check::hex(addr) + " failed");
  return result.data;
}

StepOutputs step(System& system) {
  static const LegCount idle[kLegs] = {};
  return system.step(idle);
}

void run(System& system, uint32_t tile, bool on) {
  write(system, tile + reg::kRun, on ? 1 : 0);
  write(system, reg::kControl, 1u << kCommit);
}

uint32_t group_word(unsigned current, unsigned low, unsigned high) {
  return kLeg | current << 8 | low << 16 | high << 24;
}

}  // namespace

TEST(sense_row_outside_slot_one_refused) {
  System system;
  write(system, T0 + reg::group_config(1), group_word(12, 3, 0));
  CHECK_EQ(read(system, T0 + reg::group_config(1)), group_word(12, 3, 0));

  const uint32_t outside[] = {group_word(13, 0, 0), group_word(0, 25, 0),
                              group_word(0, 0, 31)};
  for (uint32_t word : outside) {
    CHECK(system.write(T0 + reg::group_config(1), word).error);
    CHECK_EQ(read(system, T0 + reg::group_config(1)), group_word(12, 3, 0));
  }

  // thresholds are plain words
  write(system, T0 + reg::group_current(1), 0xFFFFFFFF);
}

TEST(tile_status_sticky_until_start) {
  System system;
  write(system, reg::kControl, 1u << kClearTrip);

  // an infinite live value through input 0 raises the arithmetic fault
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::input(0), 0u | 0u << 2 | 4u << 8);
  write(system, T0 + reg::live(0), 0x7F800000);
  run(system, T0, true);
  step(system);
  CHECK_EQ(step(system).faults, 1u << kArithmetic0);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & kStatusFaults, 0x8u);
  CHECK_EQ(read(system, T1 + reg::kTileStatus) & kStatusFaults, 0u);

  // a clear of the trip leaves the status bits, and they do not follow FAULT
  write(system, T0 + reg::live(0), 0);
  write(system, reg::kControl, 1u << kCommit | 1u << kClearTrip);
  CHECK_EQ(step(system).faults, 0u);
  CHECK_EQ(read(system, reg::kFault), 0u);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & kStatusFaults, 0x8u);

  // halting keeps them, and the next start clears them
  run(system, T0, false);
  step(system);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & kStatusFaults, 0x8u);
  run(system, T0, true);
  CHECK(step(system).initial[0]);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & kStatusFaults, 0u);

  // a solver reset clears them too
  write(system, T0 + reg::live(0), 0x7F800000);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & kStatusFaults, 0x8u);
  write(system, reg::kControl, 1u << kResetSolver);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & kStatusFaults, 0u);
}

TEST(overrun_in_the_step_of_the_solve) {
  System system;
  write(system, reg::kControl, 1u << kClearTrip);
  write(system, T1 + reg::kColumns, 30);
  run(system, T1, true);
  step(system);
  CHECK_EQ(step(system).faults, 0u);

  // a COLUMNS change above 30 trips in the step that solves with it
  write(system, T1 + reg::kColumns, 31);
  StepOutputs out = step(system);
  CHECK_EQ(out.faults, 1u << (kOverrun0 + 1));
  CHECK_EQ(read(system, T1 + reg::kTileStatus) & kStatusFaults, 0x2u);

  // its last results are still missing at the next step's check
  write(system, T1 + reg::kColumns, 30);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK_EQ(step(system).faults, 1u << (kOverrun0 + 1));
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK_EQ(step(system).faults, 0u);

  // a step that halts the tile does not check the previous solve
  write(system, T1 + reg::kColumns, 31);
  CHECK_EQ(step(system).faults, 1u << (kOverrun0 + 1));
  write(system, T1 + reg::kColumns, 30);
  run(system, T1, false);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK_EQ(step(system).faults, 0u);
  step(system);
  run(system, T1, true);
  CHECK_EQ(step(system).faults, 0u);
  CHECK_EQ(step(system).faults, 0u);

  // an initial step with too many columns trips as well
  run(system, T1, false);
  step(system);
  write(system, T1 + reg::kColumns, 31);
  run(system, T1, true);
  out = step(system);
  CHECK(out.initial[1]);
  CHECK_EQ(out.faults, 1u << (kOverrun0 + 1));
}

TEST(run_refused_before_columns_written) {
  System system;

  // COLUMNS is 0 after reset, and a start with it would end rows one cycle apart
  CHECK(system.write(T0 + reg::kRun, 1).error);
  CHECK_EQ(read(system, T0 + reg::kRun), 0u);
  CHECK(!system.write(T0 + reg::kRun, 0).error);

  write(system, T0 + reg::kColumns, 13);
  CHECK(!system.write(T0 + reg::kRun, 1).error);
  CHECK_EQ(read(system, T0 + reg::kRun), 1u);
}
