// Encoder emulation: edge spreading, backlog, index and registers
#include <algorithm>
#include <cstdlib>
#include <random>
#include <vector>

#include "check.hpp"
#include "lunette/model.hpp"

using namespace lunette;

namespace {

const uint32_t kEncoderStep = reg::kOutput + reg::kEncoderStep;
const uint32_t kEncoderLines = reg::kOutput + reg::kEncoderLines;

unsigned phase_of(const EncoderLines& lines) {
  static const unsigned phases[4] = {0, 1, 3, 2};
  return phases[(lines.a ? 1 : 0) | (lines.b ? 2 : 0)];
}

// A quadrature decoder as a customer's drive would run it, clocked at
// every clk_sol cycle.
struct Decoder {
  int64_t count = 0;
  int errors = 0;
  int64_t last_edge = -1000;
  int64_t cycle = 0;
  int64_t shortest = 1000;
  int index_pulses = 0;
  int index_errors = 0;
  bool started = false;
  EncoderLines previous;

  void feed(const EncoderLines& lines) {
    if (started) {
      unsigned from = phase_of(previous), to = phase_of(lines);
      unsigned difference = (to - from) & 3;
      if (difference == 1) count++;
      if (difference == 3) count--;
      if (difference == 2) errors++;
      if (difference != 0) {
        shortest = std::min(shortest, cycle - last_edge);
        last_edge = cycle;
      }
      if (lines.z && !previous.z) index_pulses++;
      if (lines.z != previous.z && difference == 0) index_errors++;
    }
    if (lines.z && (lines.a || lines.b)) index_errors++;
    previous = lines;
    started = true;
    cycle++;
  }
};

void feed(Decoder& decoder, const EncoderStep& step) {
  for (const EncoderLines& lines : step.cycle) decoder.feed(lines);
}

void write(System& system, uint32_t addr, uint32_t data) {
  CHECK(!system.write(addr, data).error);
}

StepOutputs step(System& system) {
  LegCount counts[kLegs] = {};
  return system.step(counts);
}

int64_t wrapped(int64_t value, int64_t modulus) {
  value %= modulus;
  return value < 0 ? value + modulus : value;
}

}  // namespace

TEST(encoder_count_is_exact_product) {
  std::mt19937_64 random(7);
  for (int i = 0; i < 10000; i++) {
    uint32_t angle = uint32_t(random());
    uint32_t lines = uint32_t(random()) & 0xFFFF;
    uint64_t expected = (uint64_t(angle) * 4 * lines) >> 32;
    CHECK_EQ(encoder_count(angle, lines), uint32_t(expected));
  }
  CHECK_EQ(encoder_count(0xFFFFFFFF, 0xFFFF), 4u * 0xFFFF - 1);
}

TEST(encoder_eight_moves_at_fixed_cycles) {
  EncoderState state;
  EncoderStep first = encoder_step_lines(state, 0, 1024, true);
  CHECK_EQ(first.moves, 0);
  uint32_t eight_counts = 0x800000;  // 8 / 4096 of a turn
  EncoderStep next = encoder_step_lines(state, eight_counts, 1024, false);
  CHECK_EQ(next.moves, 8);
  CHECK_EQ(next.target, 8u);
  std::vector<int> edges;
  for (int c = 1; c < kStepCycles; c++)
    if (phase_of(next.cycle[c]) != phase_of(next.cycle[c - 1])) edges.push_back(c);
  const int expected[] = {9, 18, 28, 37, 46, 56, 65, 74};
  CHECK_EQ(edges.size(), 8u);
  for (size_t i = 0; i < edges.size() && i < 8; i++) CHECK_EQ(edges[i], expected[i]);
  CHECK_EQ(state.position, 8u);
}

TEST(encoder_no_skip_up_to_eight_counts) {
  std::mt19937_64 random(11);
  for (int trial = 0; trial < 200; trial++) {
    uint32_t lines = 5 + uint32_t(random() % 5000);
    // up to 8 counts a step either way
    uint64_t largest = (uint64_t(8) << 32) / (4 * lines);
    uint32_t increment = uint32_t(random() % (largest + 1));
    if (random() & 1) increment = uint32_t(0) - increment;
    uint32_t angle = uint32_t(random());
    EncoderState state;
    Decoder decoder;
    feed(decoder, encoder_step_lines(state, angle, lines, true));
    int64_t start = state.position;
    int64_t lag_seen = 0;
    for (int k = 0; k < 300; k++) {
      angle += increment;
      EncoderStep out = encoder_step_lines(state, angle, lines, false);
      feed(decoder, out);
      lag_seen = std::max<int64_t>(lag_seen, std::abs(state.backlog));
      CHECK_EQ(state.position, out.target);
    }
    CHECK_EQ(decoder.errors, 0);
    CHECK_EQ(decoder.index_errors, 0);
    CHECK(decoder.shortest >= 9);
    CHECK_EQ(lag_seen, 0);
    CHECK_EQ(wrapped(start + decoder.count, 4 * lines), int64_t(state.position));
  }
}

TEST(encoder_lags_and_catches_up_above_limit) {
  // 12 counts a step for 14 steps fills the backlog without dropping a count
  const uint32_t lines = 1024;
  uint32_t twelve_counts = 12u << 20;
  EncoderState state;
  Decoder decoder;
  uint32_t angle = 0;
  feed(decoder, encoder_step_lines(state, angle, lines, true));
  for (int k = 0; k < 14; k++) {
    angle += twelve_counts;
    EncoderStep out = encoder_step_lines(state, angle, lines, false);
    CHECK_EQ(out.moves, 8);
    feed(decoder, out);
  }
  CHECK_EQ(state.backlog, 56);
  int steps = 0;
  while (state.backlog != 0 && steps < 1000) {
    feed(decoder, encoder_step_lines(state, angle, lines, false));
    steps++;
  }
  CHECK_EQ(steps, 7);
  CHECK_EQ(state.position, encoder_count(angle, lines));
  CHECK_EQ(decoder.count, 168);
  CHECK_EQ(decoder.errors, 0);
  CHECK(decoder.shortest >= 9);
  CHECK_EQ(state.dropped, 0u);
  CHECK(!state.overspeed);
}

TEST(encoder_backlog_stops_at_limit) {
  // 100 steps of 12 counts: 800 shown, 56 waiting and 344 dropped
  const uint32_t lines = 1024;
  EncoderState state;
  uint32_t angle = 0;
  encoder_step_lines(state, angle, lines, true);
  int32_t largest = 0;
  uint32_t dropped = 0;
  for (int k = 0; k < 100; k++) {
    angle += 12u << 20;
    EncoderStep out = encoder_step_lines(state, angle, lines, false);
    CHECK_EQ(out.moves, 8);
    dropped += out.dropped;
    largest = std::max(largest, state.backlog + out.moves);
  }
  CHECK_EQ(largest, kEncoderBacklogMax);
  CHECK_EQ(kEncoderBacklogMax, 64);
  CHECK_EQ(state.backlog, 56);
  CHECK_EQ(state.dropped, 344u);
  CHECK_EQ(dropped, 344u);
  CHECK(state.overspeed);
  CHECK_EQ(state.position, uint32_t(800));

  // the same backward, at the largest step either way
  EncoderState backward;
  angle = 0;
  encoder_step_lines(backward, angle, 0xFFFF, true);
  for (int k = 0; k < 20; k++) {
    angle -= 0x7F000000;
    encoder_step_lines(backward, angle, 0xFFFF, false);
  }
  CHECK_EQ(backward.backlog, kEncoderBacklogMin + 8);
  CHECK_EQ(kEncoderBacklogMin, -64);
  CHECK(backward.overspeed);
}

TEST(encoder_dropped_count_saturates) {
  EncoderState state;
  encoder_step_lines(state, 0, 0xFFFF, true);
  state.dropped = 0xFFFF0000u;
  EncoderStep out = encoder_step_lines(state, 0x7F000000, 0xFFFF, false);
  CHECK(out.dropped > 0xFFFFu);
  CHECK_EQ(state.dropped, 0xFFFFFFFFu);
  out = encoder_step_lines(state, 0xFE000000, 0xFFFF, false);
  CHECK(out.dropped > 0);
  CHECK_EQ(state.dropped, 0xFFFFFFFFu);
}

TEST(encoder_stop_after_overspeed) {
  // 10,000 lines at 15,000 rpm is 10 counts a step
  const uint32_t lines = 10000;
  const uint32_t increment = 1073742;
  EncoderState state;
  Decoder decoder;
  uint32_t angle = 0;
  feed(decoder, encoder_step_lines(state, angle, lines, true));
  int64_t dropped = 0;
  for (int k = 0; k < 100000; k++) {
    angle += increment;
    EncoderStep out = encoder_step_lines(state, angle, lines, false);
    dropped += out.dropped;
    feed(decoder, out);
  }
  CHECK(state.overspeed);
  CHECK(dropped > 190000 && dropped < 200000);
  CHECK_EQ(int64_t(state.dropped), dropped);

  int last_moving = 0;
  for (int k = 1; k <= 100; k++) {
    EncoderStep out = encoder_step_lines(state, angle, lines, false);
    if (out.moves != 0) last_moving = k;
    feed(decoder, out);
  }
  CHECK(last_moving >= 1 && last_moving <= 8);
  CHECK_EQ(state.backlog, 0);
  CHECK_EQ(decoder.errors, 0);
  CHECK(decoder.shortest >= 9);

  // the lines stay behind the angle by exactly the dropped counts
  int64_t modulus = 4 * int64_t(lines);
  CHECK_EQ(int64_t(state.position),
           wrapped(int64_t(encoder_count(angle, lines)) - dropped, modulus));
}

TEST(encoder_reversal_after_overspeed) {
  // fill the backlog forward, then turn back slowly or fast
  for (uint32_t counts : {1u, 4u, 8u, 40u}) {
    const uint32_t lines = 1024;
    EncoderState state;
    Decoder decoder;
    uint32_t angle = 0;
    feed(decoder, encoder_step_lines(state, angle, lines, true));
    for (int k = 0; k < 50; k++) {
      angle += 12u << 20;
      feed(decoder, encoder_step_lines(state, angle, lines, false));
    }
    CHECK_EQ(state.backlog, 56);
    int reversed = 0;
    for (int k = 1; k <= 20; k++) {
      angle -= counts << 20;
      EncoderStep out = encoder_step_lines(state, angle, lines, false);
      feed(decoder, out);
      if (out.moves < 0 && reversed == 0) reversed = k;
    }
    CHECK(reversed >= 1 && reversed <= 8);
    CHECK_EQ(decoder.errors, 0);
  }
}

TEST(encoder_index_on_every_phase) {
  // Walk forward over the index and back again at 1 to 8 counts a step.
  for (uint32_t lines : {1u, 2u, 3u, 5u, 1024u}) {
    for (uint32_t counts = 1; counts <= 8; counts++) {
      uint32_t increment = uint32_t((uint64_t(counts) << 32) / (4 * lines));
      if (counts >= 2 * lines) continue;
      EncoderState state;
      Decoder decoder;
      uint32_t angle = uint32_t(0) - 24 * increment;
      feed(decoder, encoder_step_lines(state, angle, lines, true));
      for (int k = 0; k < 48; k++) {
        angle += increment;
        feed(decoder, encoder_step_lines(state, angle, lines, false));
      }
      for (int k = 0; k < 48; k++) {
        angle -= increment;
        feed(decoder, encoder_step_lines(state, angle, lines, false));
      }
      CHECK_EQ(decoder.errors, 0);
      CHECK_EQ(decoder.index_errors, 0);
      CHECK(decoder.index_pulses >= 2);
      CHECK_EQ(decoder.count, 0);
    }
  }
}

TEST(encoder_one_index_per_turn) {
  const uint32_t lines = 1024;
  EncoderState state;
  Decoder decoder;
  uint32_t angle = 0;
  feed(decoder, encoder_step_lines(state, angle, lines, true));
  int high_cycles = 0;
  uint32_t increment = 0x00418937;  // 60,000 rpm
  for (int k = 0; k < 3100; k++) {
    angle += increment;
    EncoderStep out = encoder_step_lines(state, angle, lines, false);
    CHECK(out.moves == 4 || out.moves == 5);
    for (const EncoderLines& lines_now : out.cycle) high_cycles += lines_now.z;
    feed(decoder, out);
  }
  // 3100 steps at 4.096 counts a step is 3.1 turns
  CHECK_EQ(decoder.index_pulses, 3);
  CHECK_EQ(decoder.count, int64_t(encoder_count(angle, lines)) + 3 * 4096);
  CHECK_EQ(decoder.errors, 0);
  CHECK(high_cycles >= 4 * 14 && high_cycles <= 4 * 20);
}

TEST(encoder_slow_turn) {
  // 3,000 rpm at 1,024 lines is 0.2048 counts a step
  EncoderState state;
  Decoder decoder;
  uint32_t angle = 0;
  feed(decoder, encoder_step_lines(state, angle, 1024, true));
  int moving = 0;
  for (int k = 0; k < 1000; k++) {
    angle += 214748;
    EncoderStep out = encoder_step_lines(state, angle, 1024, false);
    CHECK(out.moves == 0 || out.moves == 1);
    moving += out.moves;
    feed(decoder, out);
  }
  CHECK_EQ(moving, 204);
  CHECK_EQ(decoder.shortest, 300);
}

TEST(encoder_registers_and_restart) {
  System system;
  CHECK_EQ(system.read(kEncoderLines).data, 1024u);
  CHECK_EQ(system.read(kEncoderStep).data, 0u);

  // the step is a shadow, the lines take effect with a restart
  write(system, kEncoderStep, 3u << 20);
  CHECK_EQ(system.read(kEncoderStep).data, 3u << 20);
  StepOutputs out = step(system);
  CHECK_EQ(out.angle, 0u);
  CHECK(out.encoder.z);
  write(system, reg::kControl, 1u << kCommit);
  out = step(system);
  CHECK_EQ(out.angle, 0u);
  out = step(system);
  CHECK_EQ(out.angle, 3u << 20);
  CHECK_EQ(out.encoder_position, 3u);
  CHECK(out.encoder.b && !out.encoder.a && !out.encoder.z);

  // a write restarts at the target, even with the same line count
  write(system, kEncoderLines, 1024);
  out = step(system);
  CHECK_EQ(out.encoder_position, 6u);
  CHECK(phase_of(out.encoder_cycle[0]) == 2);
  CHECK(phase_of(out.encoder_cycle[74]) == 2);

  // zero lines hold every line low
  write(system, kEncoderLines, 0x10000);
  CHECK_EQ(system.read(kEncoderLines).data, 0u);
  out = step(system);
  for (const EncoderLines& lines : out.encoder_cycle) CHECK(!lines.a && !lines.b && !lines.z);
  write(system, kEncoderLines, 4);
  out = step(system);
  CHECK_EQ(out.encoder_position, encoder_count(out.angle, 4));
}

TEST(encoder_overspeed_registers) {
  const uint32_t status = reg::kOutput + reg::kEncoderStatus;
  const uint32_t dropped = reg::kOutput + reg::kEncoderDropped;
  System system;
  CHECK_EQ(system.read(status).data, 0u);
  CHECK_EQ(system.read(dropped).data, 0u);
  CHECK(system.write(status, 1).error);
  CHECK(system.write(dropped, 0).error);

  // 12 counts a step, one step of angle 0 and then 20 steps at speed
  write(system, kEncoderStep, 12u << 20);
  write(system, reg::kControl, 1u << kCommit);
  for (int k = 0; k < 21; k++) step(system);
  CHECK_EQ(system.read(status).data, 1u);
  CHECK_EQ(system.read(dropped).data, 24u);

  // the host stops the shaft and restarts the lines
  write(system, kEncoderStep, 0);
  write(system, reg::kControl, 1u << kCommit);
  write(system, kEncoderLines, 1024);
  CHECK_EQ(system.read(status).data, 0u);
  CHECK_EQ(system.read(dropped).data, 0u);
  StepOutputs out = step(system);
  for (int k = 0; k < 10; k++) out = step(system);
  CHECK_EQ(out.encoder_position, encoder_count(out.angle, 1024));
  CHECK_EQ(system.read(status).data, 0u);

  // a solver reset keeps both
  write(system, kEncoderStep, 12u << 20);
  write(system, reg::kControl, 1u << kCommit);
  for (int k = 0; k < 30; k++) step(system);
  uint32_t count = system.read(dropped).data;
  CHECK(count > 0);
  write(system, kEncoderStep, 0);
  write(system, reg::kControl, 1u << kCommit);
  write(system, reg::kControl, 1u << kResetSolver);
  step(system);
  CHECK_EQ(system.read(status).data, 1u);
  CHECK(system.read(dropped).data >= count);
}

TEST(encoder_survives_solver_reset) {
  System system;
  write(system, kEncoderStep, 1u << 20);
  write(system, reg::kControl, 1u << kCommit);
  step(system);
  step(system);
  write(system, reg::kControl, 1u << kResetSolver);
  StepOutputs out = step(system);
  CHECK_EQ(out.angle, 2u << 20);
  CHECK_EQ(out.encoder_position, 2u);
  CHECK_EQ(system.read(kEncoderStep).data, 1u << 20);
}
