// Register map semantics and tile steps
#include <cmath>

#include "check.hpp"
#include "lunette/model.hpp"

using namespace lunette;

namespace {

uint32_t f(float value) { return to_bits(value); }

constexpr uint32_t T0 = reg::tile(0);
constexpr uint32_t T1 = reg::tile(1);

void write(System& system, uint32_t addr, uint32_t data) {
  BusResult result = system.write(addr, data);
  if (result.error)
    check::fail(__FILE__, __LINE__, "write of " + check::hex(addr) + " failed");
}

uint32_t read(const System& system, uint32_t addr) {
  BusResult result = system.read(addr);
  if (result.error)
    check::fail(__FILE__, __LINE__, "read of " + check::hex(addr) + " failed");
  return result.data;
}

uint32_t input_config(unsigned a_kind, unsigned a_index, unsigned b_kind,
                      unsigned b_index = 0, unsigned b_second = 0) {
  return a_kind | a_index << 2 | b_kind << 8 | b_index << 12 | b_second << 16;
}

void coefficient(System& system, uint32_t tile, int row, unsigned topology,
                 unsigned column, float value) {
  write(system, tile + reg::coefficient(row % kLanes,
                                        int(coefficient_word(
                                            topology, unsigned(row / kLanes),
                                            column))),
        f(value));
}

StepOutputs step(System& system, const LegCount* counts = nullptr) {
  static const LegCount idle[kLegs] = {};
  return system.step(counts ? counts : idle);
}

float row(const StepOutputs& out, int tile, int r) {
  return to_float(out.row[tile][r]);
}

// Row 0 of tile 0 reads input 0 through column 0 with a unit coefficient.
void pass_through(System& system, uint32_t input) {
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::column(0), 0x20);
  write(system, T0 + reg::input(0), input);
  coefficient(system, T0, 0, 0, 0, 1.0f);
}

}  // namespace

TEST(registers_power_on) {
  System system;
  CHECK_EQ(read(system, reg::kId), 0x4C4E5431u);
  CHECK_EQ(read(system, reg::kVersion), 0x00010000u);
  CHECK_EQ(read(system, reg::kFault), 1u << kSolverReset);
  CHECK_EQ(read(system, reg::kStatus) & 0xF, 0xFu);
  CHECK_EQ(read(system, reg::kWatchdog), 1u);
  CHECK_EQ(read(system, reg::kOutput + reg::dac_offset(3)), 0x8000u);
  CHECK_EQ(read(system, reg::kOutput + reg::dac_safe(15)), 0x8000u);

  write(system, reg::kOutput + reg::dac_safe(2), 0x1111);
  StepOutputs out = step(system);
  CHECK(out.trip);
  CHECK_EQ(out.code[2], 0x1111);
  CHECK_EQ(out.frame[2], 0x321111u);
  CHECK_EQ(out.frame[0], 0x308000u);

  write(system, reg::kControl, 1u << kClearTrip);
  CHECK_EQ(read(system, reg::kFault), 0u);
  CHECK_EQ(read(system, reg::kStatus) & 0x4, 0u);
  CHECK(!step(system).trip);
  CHECK_EQ(read(system, reg::kStep), 2u);
}

TEST(registers_rejected_accesses) {
  System system;
  CHECK(system.write(T0 + 2, 1).error);
  CHECK(system.read(T0 + reg::kColumns + 1).error);
  CHECK(system.write(reg::kId, 1).error);
  CHECK(system.write(reg::kFault, 0).error);
  CHECK(system.write(reg::kStep, 0).error);
  CHECK(system.write(T0 + reg::kTileStatus, 0).error);
  CHECK(system.read(0x00001C).error);
  CHECK(system.read(0x400000).error);
  CHECK(system.write(0x500000, 0).error);
  CHECK(system.write(0x1000000, 0).error);
  CHECK(system.write(T1 + reg::coefficient(kLanes, 0), 0).error);
  CHECK(system.write(T0 + 0x050C, 0).error);
  CHECK(system.write(T0 + reg::row_mode(kRows), 0).error);
  CHECK(system.write(T0 + reg::map(kMapKeys), 0).error);
  CHECK(system.write(reg::kOutput + 0x0108, 0).error);
  CHECK(!system.read(reg::kControl).error);
}

TEST(registers_field_masks) {
  System system;
  write(system, T1 + reg::kColumns, 0xFFFFFF9F);
  CHECK_EQ(read(system, T1 + reg::kColumns), 0x1Fu);
  CHECK(system.write(T1 + reg::kColumns, 0).error);
  CHECK(system.write(T1 + reg::kColumns, 12).error);
  CHECK(system.write(T1 + reg::kColumns, 32).error);
  CHECK_EQ(read(system, T1 + reg::kColumns), 0x1Fu);
  write(system, T1 + reg::input(7), 0xFFFFFFFF);
  CHECK_EQ(read(system, T1 + reg::input(7)), 0x000FF7FFu);
  write(system, T1 + reg::group_config(3), 0xEBEBEBFF);
  CHECK_EQ(read(system, T1 + reg::group_config(3)), 0x0B0B0BFFu);
  write(system, T1 + reg::group_voltage(3), 0x3F800001);
  CHECK_EQ(read(system, T1 + reg::group_voltage(3)), 0x3F800001u);
  write(system, T1 + reg::map(255), 0xFF);
  CHECK_EQ(read(system, T1 + reg::map(255)), 31u);
  write(system, T1 + reg::row_mode(25), 7);
  CHECK_EQ(read(system, T1 + reg::row_mode(25)), 3u);
  write(system, reg::kOutput + reg::dac_source(9), 0xFF);
  CHECK_EQ(read(system, reg::kOutput + reg::dac_source(9)), 0x3Fu);
  write(system, T1 + reg::coefficient(12, 2047), 0xDEADBEEF);
  CHECK_EQ(read(system, T1 + reg::coefficient(12, 2047)), 0xDEADBEEFu);
}

TEST(coefficient_write_to_running_tile_rejected) {
  System system;
  uint32_t addr = T0 + reg::coefficient(3, 100);
  write(system, addr, 0x11111111);
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  BusResult rejected = system.write(addr, 0x22222222);
  CHECK(rejected.error);
  CHECK(system.read(addr).error);

  // the other tile is halted and accepts
  write(system, T1 + reg::coefficient(3, 100), 0x33333333);

  step(system);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & 1, 1u);
  CHECK(system.write(addr, 0x22222222).error);

  // halted only at the next step boundary
  write(system, T0 + reg::kRun, 0);
  write(system, reg::kControl, 1u << kCommit);
  CHECK(system.write(addr, 0x22222222).error);
  step(system);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & 1, 0u);
  write(system, addr, 0x44444444);
  CHECK_EQ(read(system, addr), 0x44444444u);

  // tables stay writable while running
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  CHECK(!system.write(T0 + reg::column(5), 3).error);
  CHECK(!system.write(T0 + reg::map(7), 3).error);
  CHECK(!system.write(T0 + reg::live(2), 3).error);
}

TEST(initial_step_loads_column_31) {
  System system;
  for (int r = 0; r < kRows; r++)
    coefficient(system, T0, r, 0, kInitialColumn, float(r) - 5.5f);
  coefficient(system, T0, 7, 0, 0, 99.0f);
  write(system, T0 + reg::group_config(1), kLeg | 2u << 6);
  write(system, T0 + reg::group_config(2), kDiode | 1u << 6);
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);

  StepOutputs out = step(system);
  CHECK(out.initial[0] && out.solved[0]);
  CHECK(!out.solved[1]);
  for (int r = 0; r < kRows; r++) CHECK(row(out, 0, r) == float(r) - 5.5f);
  CHECK_EQ(out.group_state[0][1], 2);
  CHECK_EQ(out.group_state[0][2], 1);
  CHECK_EQ(out.topology[0], 0);

  // no keep state and no columns: rows go to zero
  out = step(system);
  CHECK(!out.initial[0]);
  CHECK_EQ(out.row[0][3], 0u);

  // cleared and set again before the commit takes effect: no change
  write(system, T0 + reg::kRun, 0);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  out = step(system);
  CHECK(!out.initial[0] && out.solved[0]);

  // halted for one step, then started again with the initial step
  write(system, T0 + reg::kRun, 0);
  write(system, reg::kControl, 1u << kCommit);
  out = step(system);
  CHECK(!out.solved[0]);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  out = step(system);
  CHECK(out.initial[0]);
  CHECK(row(out, 0, 3) == -2.5f);
}

TEST(keep_state_rows_integrate) {
  System system;
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::column(0), 0);
  write(system, T0 + reg::column(1), 0x20);
  write(system, T0 + reg::input(0), input_config(0, 0, 0));
  write(system, T0 + reg::row_mode(0), kKeepState | kFeedback);
  write(system, T0 + reg::row_mode(12), kKeepState);
  coefficient(system, T0, 0, 0, kInitialColumn, 1.0f);
  coefficient(system, T0, 0, 0, 0, -0.25f);
  coefficient(system, T0, 0, 0, 1, 0.5f);
  coefficient(system, T0, 12, 0, kInitialColumn, 3.0f);
  coefficient(system, T0, 12, 0, 1, 1.0f);
  write(system, T0 + reg::live(0), f(2.0f));
  write(system, reg::kControl, 1u << kCommit);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);

  step(system);
  double x = 1.0, y = 3.0;
  for (int k = 0; k < 20; k++) {
    StepOutputs out = step(system);
    x = x - 0.25 * x + 0.5 * 2.0;
    y = y + 2.0;
    CHECK(std::fabs(row(out, 0, 0) - x) < 1e-6);
    CHECK(row(out, 0, 12) == float(y));
  }
}

TEST(live_values_take_effect_at_commit) {
  System system;
  pass_through(system, input_config(0, 5, 4, 9));
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  step(system);

  write(system, T0 + reg::live(5), f(3.0f));
  write(system, T0 + reg::live(9), f(7.0f));
  CHECK_EQ(read(system, T0 + reg::live(5)), f(3.0f));
  CHECK_EQ(step(system).row[0][0], 0u);

  // a set spread over a step boundary lands in one step after the commit
  write(system, T0 + reg::live(5), f(-1.5f));
  CHECK_EQ(step(system).row[0][0], 0u);
  write(system, reg::kControl, 1u << kCommit);
  write(system, T0 + reg::live(9), f(4.0f));
  StepOutputs out = step(system);
  CHECK(row(out, 0, 0) == -6.0f);
  CHECK(row(step(system), 0, 0) == -6.0f);
  write(system, reg::kControl, 1u << kCommit);
  CHECK(row(step(system), 0, 0) == -6.0f);
}

TEST(operand_kinds_and_phase) {
  System system;
  write(system, T0 + reg::kColumns, 13);
  for (int c = 0; c < 5; c++) write(system, T0 + reg::column(c), 0x20u | unsigned(c));
  for (int r = 0; r < 5; r++) coefficient(system, T0, r, 0, unsigned(r), 1.0f);
  write(system, T0 + reg::input(0), input_config(1, 0, 0));
  write(system, T0 + reg::input(1), input_config(2, 12, 0));
  write(system, T0 + reg::input(2), input_config(0, 0, 2, 4, 6));
  write(system, T0 + reg::input(3), input_config(0, 0, 3, 3));
  write(system, T0 + reg::input(4), input_config(3, 0, 0));
  write(system, T0 + reg::live(0), f(2.0f));
  write(system, T0 + reg::kPhaseStep, 0x01000000);
  coefficient(system, T0, 12, 0, kInitialColumn, 8.0f);
  write(system, T0 + reg::row_mode(12), kKeepState);

  write(system, T1 + reg::kExport, 2);
  coefficient(system, T1, 2, 0, kInitialColumn, -4.0f);
  write(system, T1 + reg::row_mode(2), kKeepState);
  write(system, reg::kControl, 1u << kCommit);
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  write(system, T1 + reg::kColumns, 13);
  write(system, T1 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);

  LegCount counts[kLegs] = {};
  counts[4] = LegCount{30, 90, 5, false, true};
  counts[6] = LegCount{100, 20, 5, true, false};
  step(system, counts);
  for (int k = 0; k < 3; k++) {
    StepOutputs out = step(system, counts);
    CHECK(row(out, 0, 0) == -4.0f);
    CHECK(row(out, 0, 1) == 8.0f);
    CHECK(row(out, 0, 2) == 2.0f * (30 - 100));
    CHECK_EQ(out.row[0][3], fmul(f(2.0f), kSineTable[(0x40000000u + k * 0x01000000u) >> 22], nullptr));
    CHECK_EQ(out.row[0][4], 0u);
  }
  CHECK_EQ(system.tile(0).phase, 0x03000000u);
}

TEST(groups_select_topology) {
  System system;
  // group 0 is leg 3 with current sense row 1, group 1 a diode
  write(system, T0 + reg::group_config(0), kLeg | 3u << 2 | 1u << 8);
  write(system, T0 + reg::group_current(0), f(0.1f));
  write(system, T0 + reg::group_config(1), kDiode | 2u << 8 | 2u << 24);
  write(system, T0 + reg::group_current(1), f(0.0f));
  write(system, T0 + reg::group_voltage(1), f(0.7f));
  for (int key = 0; key < kMapKeys; key++)
    write(system, T0 + reg::map(key), uint32_t(key % 32));
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::column(0), 1);
  coefficient(system, T0, 1, 0, kInitialColumn, 2.0f);
  coefficient(system, T0, 2, 0, kInitialColumn, 1.0f);
  write(system, T0 + reg::row_mode(1), kKeepState);
  write(system, T0 + reg::row_mode(2), kKeepState);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  step(system);

  LegCount counts[kLegs] = {};
  counts[3] = LegCount{0, 120, 5, false, true};
  StepOutputs out = step(system, counts);
  CHECK_EQ(out.group_state[0][0], kLower);
  CHECK_EQ(out.group_state[0][1], kUpper);
  CHECK_EQ(out.topology[0], (kLower | kUpper << 2) % 32);
  uint32_t status = read(system, T0 + reg::kTileStatus);
  CHECK_EQ((status >> 8) & 31, (kLower | kUpper << 2) % 32u);
  CHECK_EQ((status >> 16) & 3, kLower);
  CHECK_EQ((status >> 18) & 3, kUpper);

  // both gates off: the lower diode keeps the positive current
  counts[3] = LegCount{0, 0, 125, false, false};
  out = step(system, counts);
  CHECK_EQ(out.group_state[0][0], kLower);
}

TEST(dead_time_counts_follow_current_sign) {
  System system;
  write(system, T0 + reg::group_config(0), kLeg | 3u << 2 | 1u << 8);
  pass_through(system, input_config(0, 0, 1, 3));
  write(system, T0 + reg::live(0), f(1.0f));
  write(system, reg::kControl, 1u << kCommit);
  write(system, T0 + reg::row_mode(1), kKeepState);
  coefficient(system, T0, 1, 0, kInitialColumn, -1.0f);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  write(system, T1 + reg::group_config(0), kLeg | 3u << 2 | 1u << 8);
  step(system);

  LegCount counts[kLegs] = {};
  counts[3] = LegCount{40, 75, 10, false, true};
  CHECK(row(step(system, counts), 0, 0) == 50.0f);
  write(system, T0 + reg::kRun, 0);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  write(system, T0 + reg::coefficient(1, kInitialColumn), f(1.0f));
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  CHECK(row(step(system, counts), 0, 0) == 40.0f);
}

TEST(faults_latch_trip_and_clear) {
  System system;
  write(system, reg::kControl, 1u << kClearTrip);
  pass_through(system, input_config(0, 0, 0));
  write(system, reg::kOutput + reg::dac_gain(0), f(100.0f));
  write(system, reg::kOutput + reg::dac_safe(0), 0x0123);
  write(system, T0 + reg::live(0), f(2.0f));
  write(system, reg::kControl, 1u << kCommit);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  StepOutputs out = step(system);
  CHECK(!out.trip);
  CHECK_EQ(out.code[0], 0x8000 + 200);

  // an input overflow sets the arithmetic fault, safe codes follow
  write(system, T0 + reg::live(0), 0x7F000000);
  write(system, T0 + reg::input(0), input_config(0, 0, 4, 0));
  write(system, reg::kControl, 1u << kCommit);
  out = step(system);
  CHECK(out.trip);
  CHECK_EQ(out.faults, 1u << kArithmetic0);
  CHECK_EQ(out.code[0], 0x0123);
  CHECK_EQ(out.frame[0], 0x300123u);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & 0xE, 0x8u);

  // cleared once the cause has gone
  write(system, T0 + reg::input(0), input_config(0, 0, 0));
  write(system, reg::kControl, 1u << kClearTrip);
  out = step(system);
  CHECK(!out.trip);
  CHECK_EQ(out.code[0], 65535u);

  // a row overflow on a DAC source sets the output fault too
  write(system, T1 + reg::kColumns, 13);
  write(system, T1 + reg::column(0), 0x20);
  coefficient(system, T1, 0, 0, 0, 1.0f);
  coefficient(system, T1, 0, 0, kInitialColumn, 3e38f);
  write(system, T1 + reg::row_mode(0), kKeepState);
  write(system, T1 + reg::live(0), f(3e38f));
  write(system, reg::kControl, 1u << kCommit);
  write(system, reg::kOutput + reg::dac_source(1), 1);
  write(system, T1 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  CHECK(!step(system).trip);
  out = step(system);
  CHECK_EQ(out.row[1][0], 0x7F800000u);
  CHECK_EQ(out.faults, 1u << (kArithmetic0 + 1) | 1u << kOutputArithmetic);
  write(system, T1 + reg::kRun, 0);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK(step(system).trip);

  // a halted tile holds its rows, so the channel must move away
  write(system, reg::kOutput + reg::dac_source(1), 0);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK(!step(system).trip);

  // parity error on a scheduled read
  write(system, T0 + reg::kRun, 0);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  system.corrupt_coefficient(0, 0, 0, 33);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  CHECK_EQ(step(system).faults, 0u);
  CHECK_EQ(step(system).faults, 1u << kParity0);
  write(system, T0 + reg::kRun, 0);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  write(system, reg::kControl, 1u << kClearTrip);

  // overrun above 30 columns
  write(system, T1 + reg::live(0), 0);
  write(system, reg::kControl, 1u << kCommit);
  write(system, T1 + reg::kColumns, 31);
  write(system, T1 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  CHECK_EQ(step(system).faults, 1u << (kOverrun0 + 1));
  CHECK_EQ(step(system).faults, 1u << (kOverrun0 + 1));
  write(system, T1 + reg::kColumns, 30);
  write(system, reg::kControl, 1u << kClearTrip);
  // the last step with 31 columns still has its results missing
  CHECK_EQ(step(system).faults, 1u << (kOverrun0 + 1));
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK_EQ(step(system).faults, 0u);

  // a present external cause survives a clear
  system.set_external_fault(kHostSilent, true);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK(step(system).trip);
  system.set_external_fault(kHostSilent, false);
  CHECK(step(system).trip);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK(!step(system).trip);
}

TEST(dac_channels_and_encoder) {
  System system;
  write(system, reg::kControl, 1u << kClearTrip);
  coefficient(system, T1, 13, 0, kInitialColumn, -0.5f);
  write(system, T1 + reg::row_mode(13), kKeepState);
  write(system, T1 + reg::kColumns, 13);
  write(system, T1 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  write(system, reg::kOutput + reg::dac_source(6), 1u | 13u << 1);
  write(system, reg::kOutput + reg::dac_gain(6), f(1000.0f));
  write(system, reg::kOutput + reg::dac_offset(6), 100);
  StepOutputs out = step(system);
  CHECK_EQ(out.code[6], 0u);
  CHECK_EQ(out.frame[6], 0x320000u);
  CHECK_EQ(out.code[5], 0x8000u);
  CHECK_EQ(out.angle, 0u);

  // the encoder step is a shadow too
  write(system, reg::kOutput + reg::kEncoderStep, 0x10000000);
  write(system, reg::kOutput + reg::kEncoderLines, 4);
  out = step(system);
  CHECK_EQ(out.angle, 0u);

  write(system, reg::kOutput + reg::dac_offset(6), 0x9000);
  write(system, reg::kControl, 1u << kCommit);
  out = step(system);
  CHECK_EQ(out.code[6], 0x9000u - 500u);
  CHECK_EQ(out.angle, 0u);
  CHECK(out.encoder.z);
  out = step(system);
  CHECK_EQ(out.angle, 0x10000000u);
  CHECK(out.encoder.a && !out.encoder.b && !out.encoder.z);
}

TEST(solver_reset_keeps_coefficients) {
  System system;
  write(system, reg::kControl, 1u << kClearTrip);
  write(system, T0 + reg::coefficient(2, 9), 0x12345678);
  write(system, T0 + reg::map(4), 9);
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  write(system, reg::kControl, 1u << kResetSolver);
  CHECK_EQ(read(system, reg::kFault), 1u << kSolverReset);
  CHECK_EQ(read(system, T0 + reg::kRun), 0u);
  CHECK_EQ(read(system, T0 + reg::kColumns), 0u);
  CHECK_EQ(read(system, T0 + reg::map(4)), 9u);
  CHECK_EQ(read(system, T0 + reg::coefficient(2, 9)), 0x12345678u);
  CHECK(step(system).trip);
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK(!step(system).trip);
}

TEST(rows_and_export_after_a_late_solve) {
  System system;
  const int counter = kLanes;
  write(system, T0 + reg::kColumns, 13);
  write(system, T0 + reg::column(0), 0x20);
  write(system, T0 + reg::column(1), 0x21);
  write(system, T0 + reg::column(2), uint32_t(counter));
  write(system, T0 + reg::input(0), input_config(2, unsigned(counter), 0));
  write(system, T0 + reg::input(1), input_config(0, 0, 0));
  write(system, T0 + reg::kExport, uint32_t(counter));
  write(system, T0 + reg::row_mode(counter), kKeepState);
  coefficient(system, T0, counter, 0, 1, 1.0f);
  coefficient(system, T0, 1, 0, 2, 1.0f);
  coefficient(system, T0, counter + 1, 0, 2, 1.0f);
  coefficient(system, T0, 2, 0, 0, 1.0f);
  write(system, T0 + reg::live(0), f(1.0f));
  write(system, T0 + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);

  // the counter row gains 1 every solve
  step(system);
  for (int k = 1; k <= 3; k++) {
    StepOutputs out = step(system);
    CHECK(row(out, 0, counter) == float(k));
    CHECK(row(out, 0, 1) == float(k - 1));
    CHECK(row(out, 0, 2) == float(k - 1));
    CHECK(to_float(system.tile(0).exported) == float(k));
  }

  // two late solves, counter 4 and 5: the export holds, then lags one solve
  write(system, T0 + reg::kColumns, 31);
  step(system);
  CHECK(to_float(system.tile(0).exported) == 3.0f);
  StepOutputs out = step(system);
  CHECK(row(out, 0, counter) == 5.0f);
  CHECK(row(out, 0, 1) == 3.0f);
  CHECK(row(out, 0, counter + 1) == 4.0f);
  CHECK(to_float(system.tile(0).exported) == 4.0f);
  write(system, T0 + reg::kColumns, 13);

  // the solve after a late one reads its slot-2 rows early in slot-1 columns
  // 0 to 3 and input 0 as they stood before it, and in slot 2 as written
  out = step(system);
  CHECK(row(out, 0, counter) == 6.0f);
  CHECK(row(out, 0, 1) == 4.0f);
  CHECK(row(out, 0, counter + 1) == 5.0f);
  CHECK(row(out, 0, 2) == 4.0f);
  CHECK(to_float(system.tile(0).exported) == 6.0f);
}
