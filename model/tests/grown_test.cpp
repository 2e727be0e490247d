// Rows of the lone lane and rows of 30 columns
#include "check.hpp"
#include "lunette/model.hpp"

using namespace lunette;

namespace {

uint32_t f(float value) { return to_bits(value); }

constexpr uint32_t T0 = reg::tile(0);
constexpr uint32_t T1 = reg::tile(1);
constexpr int kLoneLane = kLanes - 1;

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

// Coefficients are addressed by lane and slot here, not by row, so that the
// row numbering of the model is checked rather than assumed.
void coefficient(System& system, uint32_t tile, int lane, unsigned slot,
                 unsigned column, float value) {
  write(system,
        tile + reg::coefficient(lane, int(coefficient_word(0, slot, column))),
        f(value));
}

StepOutputs step(System& system) {
  static const LegCount idle[kLegs] = {};
  return system.step(idle);
}

float row(const StepOutputs& out, int tile, int r) {
  return to_float(out.row[tile][r]);
}

void start(System& system, uint32_t tile) {
  write(system, tile + reg::kRun, 1);
  write(system, reg::kControl, 1u << kCommit);
}

}  // namespace

TEST(lone_lane_holds_rows_12_and_25) {
  CHECK_EQ(kLanes, 13);
  CHECK_EQ(kRows, 26);
  CHECK_EQ(kColumnLimit, 30u);

  System system;
  write(system, reg::kControl, 1u << kClearTrip);
  CHECK(!system.write(T0 + reg::row_mode(25), kKeepState).error);
  CHECK(system.write(T0 + reg::row_mode(26), 0).error);
  CHECK(!system.write(T0 + reg::coefficient(kLoneLane, 2047), 0).error);
  CHECK(system.write(T0 + reg::coefficient(kLanes, 0), 0).error);

  // rows 12 and 25 feed each other, and row 25 takes input 0 as well
  write(system, T0 + reg::kColumns, 14);
  write(system, T0 + reg::column(0), 0);
  write(system, T0 + reg::column(1), 12);
  write(system, T0 + reg::column(2), 25);
  write(system, T0 + reg::column(12), 0x20);
  write(system, T0 + reg::column(13), 0x21);
  write(system, T0 + reg::input(0), 0u | 0u << 2 | 4u << 8 | 1u << 12);
  write(system, T0 + reg::input(1), 2u | 25u << 2);
  write(system, T0 + reg::live(0), f(4.0f));
  write(system, T0 + reg::live(1), f(1.0f));
  write(system, T0 + reg::row_mode(12), kKeepState);
  write(system, T0 + reg::row_mode(25), kKeepState);
  coefficient(system, T0, kLoneLane, 0, kInitialColumn, 2.0f);
  coefficient(system, T0, kLoneLane, 1, kInitialColumn, 3.0f);
  coefficient(system, T0, kLoneLane, 0, 2, 1.0f);
  coefficient(system, T0, kLoneLane, 1, 1, 0.5f);
  coefficient(system, T0, kLoneLane, 1, 12, 1.0f);
  coefficient(system, T0, 0, 0, 13, 1.0f);

  // tile 1 imports row 25 of tile 0 into its row 0
  write(system, T0 + reg::kExport, 25);
  write(system, T1 + reg::kColumns, 13);
  write(system, T1 + reg::column(12), 0x20);
  write(system, T1 + reg::input(0), 1u);
  coefficient(system, T1, 0, 0, 12, 1.0f);

  write(system, reg::kOutput + reg::dac_source(4), 0u | 25u << 1);
  write(system, reg::kOutput + reg::dac_gain(4), f(256.0f));
  write(system, reg::kOutput + reg::dac_source(5), 0u | 12u << 1);
  write(system, reg::kOutput + reg::dac_gain(5), f(256.0f));

  write(system, T1 + reg::kRun, 1);
  start(system, T0);
  StepOutputs out = step(system);
  CHECK(out.initial[0]);
  CHECK(row(out, 0, 12) == 2.0f);
  CHECK(row(out, 0, 25) == 3.0f);

  double lone_first = 2.0, lone_second = 3.0;
  double previous_second = lone_second;
  for (int k = 0; k < 12; k++) {
    out = step(system);
    double first = lone_first + lone_second;
    double second = lone_second + 0.5 * lone_first + 4.0;
    previous_second = lone_second;
    lone_first = first;
    lone_second = second;
    CHECK(row(out, 0, 12) == float(lone_first));
    CHECK(row(out, 0, 25) == float(lone_second));
    CHECK(row(out, 0, 0) == float(previous_second));
    CHECK(row(out, 1, 0) == float(previous_second));
    CHECK_EQ(out.code[4], dac_code(out.row[0][25], f(256.0f), 0x8000).code);
    CHECK_EQ(out.code[5], dac_code(out.row[0][12], f(256.0f), 0x8000).code);
  }
  CHECK_EQ(out.faults, 0u);
}

TEST(thirty_columns_reach_every_row) {
  System system;
  write(system, reg::kControl, 1u << kClearTrip);

  // 22 state rows around row 12, read by columns 0 to 21, inputs in 22 to 29
  int states[22];
  for (int k = 0; k < 22; k++) states[k] = k < 12 ? k : k + 1;
  write(system, T0 + reg::kColumns, 30);
  for (int c = 0; c < 22; c++)
    write(system, T0 + reg::column(c), uint32_t(states[c]));
  for (int i = 0; i < kInputs; i++) {
    write(system, T0 + reg::column(22 + i), 0x20u | uint32_t(i));
    write(system, T0 + reg::input(i),
          0u | uint32_t(i) << 2 | 4u << 8 | 8u << 12);
    write(system, T0 + reg::live(i), f(float(100 + i)));
  }
  write(system, T0 + reg::live(8), f(1.0f));
  for (int r : states) {
    write(system, T0 + reg::row_mode(r), kKeepState);
    coefficient(system, T0, r % kLanes, unsigned(r / kLanes), kInitialColumn,
                float(r + 1));
  }

  // rows 12 and 25 weigh column c by c + 1, and a word in column 30 must stay unread
  for (int slot = 0; slot < 2; slot++) {
    for (int c = 0; c < 30; c++)
      coefficient(system, T0, kLoneLane, unsigned(slot), unsigned(c),
                  float(c + 1) * float(slot + 1));
    coefficient(system, T0, kLoneLane, unsigned(slot), 30, 1000.0f);
  }
  double weighted = 0.0;
  for (int c = 0; c < 22; c++) weighted += double(c + 1) * double(states[c] + 1);
  for (int i = 0; i < kInputs; i++)
    weighted += double(23 + i) * double(100 + i);

  start(system, T0);
  StepOutputs out = step(system);
  CHECK(out.initial[0]);
  for (int k = 0; k < 3; k++) {
    out = step(system);
    for (int r : states) CHECK(row(out, 0, r) == float(r + 1));
    CHECK(row(out, 0, 12) == float(weighted));
    CHECK(row(out, 0, 25) == float(2.0 * weighted));
  }
  CHECK_EQ(out.faults, 0u);
  CHECK_EQ(read(system, T0 + reg::kTileStatus) & 0xEu, 0u);
}
