// Verilator cross-check of the encoder against the bit-exact model
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "Vencoder.h"
#include "lunette/model.hpp"
#include "verilated.h"

namespace {

constexpr int kCycles = lunette::kStepCycles;
const uint32_t kStepAddress = lunette::reg::kOutput + lunette::reg::kEncoderStep;
const uint32_t kLinesAddress = lunette::reg::kOutput + lunette::reg::kEncoderLines;
const uint32_t kStatusAddress = lunette::reg::kOutput + lunette::reg::kEncoderStatus;
const uint32_t kDroppedAddress = lunette::reg::kOutput + lunette::reg::kEncoderDropped;

struct Write {
  int cycle = 0;
  bool lines = false;
  uint32_t data = 0;
};

struct Plan {
  bool commit = false;
  std::vector<Write> writes;
};

struct Observed {
  bool a = false, b = false, z = false;
};

struct Registers {
  bool overspeed = false;
  uint32_t dropped = 0;
};

unsigned phase_of(bool a, bool b) {
  static const unsigned phases[4] = {0, 1, 3, 2};
  return phases[(a ? 1 : 0) | (b ? 2 : 0)];
}

class Harness {
 public:
  Harness(uint64_t seed, int steps, bool saturate) : random_(seed), steps_(steps), saturate_(saturate) {}
  int run();

 private:
  Plan plan_step(int64_t step);
  uint32_t pick_lines();
  uint32_t pick_increment();
  void tick(int cycle, bool commit, const Write* write);
  void model_window(int64_t window);
  void compare(int64_t step);
  void compare_registers(int64_t step);
  void watch(const Observed& now, bool restart);
  bool restart_shown(int64_t step) const;

  std::mt19937_64 random_;
  int steps_;
  bool saturate_;
  Vencoder dut_;
  lunette::System model_;

  // the output unit's register copies on the DUT side
  uint32_t step_register_ = 0;
  uint32_t lines_register_ = 1024;

  std::vector<Plan> plans_;
  std::vector<std::vector<Observed>> observed_;
  std::vector<Registers> registers_;  // at the end of each step
  lunette::StepOutputs expected_;
  int64_t mismatches_ = 0;
  int64_t compared_ = 0;
  int64_t register_mismatches_ = 0;
  int64_t registers_compared_ = 0;

  // properties of the RTL lines alone
  bool have_previous_ = false;
  Observed previous_;
  int64_t cycle_ = 0;
  int64_t last_edge_ = -1000;
  int64_t shortest_ = 1000;
  int64_t skipped_ = 0;
  int64_t index_faults_ = 0;
  std::set<std::pair<int, int>> index_entries_;

  // coverage of the model side
  int64_t full_steps_ = 0;
  int64_t backlog_steps_ = 0;
  int64_t restarts_ = 0;
  int64_t commits_ = 0;
  int32_t backlog_low_ = 0;
  int32_t backlog_high_ = 0;
  int64_t dropping_steps_ = 0;
  int64_t overspeed_clears_ = 0;
  uint32_t dropped_high_ = 0;
};

uint32_t Harness::pick_lines() {
  switch (random_() % 7) {
    case 0:
    case 6:
      return 1 + uint32_t(random_() % 4);
    case 1:
      return 1024;
    case 2:
      return 5 + uint32_t(random_() % 60);
    case 3:
      return random_() % 8 == 0 ? 0 : 0xFFFF;
    default:
      return uint32_t(random_() % 0x10000);
  }
}

// An increment of about r counts a step at the lines now written, with r
// below 1, up to 8, just above 8, or far above
uint32_t Harness::pick_increment() {
  uint64_t counts_per_turn = 4 * uint64_t(lines_register_ ? lines_register_ : 1024);
  double rate = 0;
  switch (random_() % 8) {
    case 0:
    case 1:
      rate = double(random_() % 1000) / 1000.0;
      break;
    case 2:
    case 3:
    case 4:
      rate = double(random_() % 8001) / 1000.0;
      break;
    case 5:
    case 6:
      rate = 8.0 + double(random_() % 4000) / 1000.0;
      break;
    default:
      rate = random_() % 4 ? double(random_() % 40000) / 1000.0 : double(random_() % 2000000) / 1000.0;
      break;
  }
  double turn = 4294967296.0;
  double increment = rate * turn / double(counts_per_turn);
  if (increment >= turn / 2) increment = turn / 2 - 1;
  uint32_t value = uint32_t(increment);
  return random_() % 3 == 0 ? uint32_t(0) - value : value;
}

// The run opens with a sweep at 5 lines (20 counts a turn) of 1 to 8 counts a
// step, each forward and backward for 60 steps with a slow drift of phase, so
// that the index is entered at every cycle where a move can fall.
constexpr int64_t kSweepStart = 4;
constexpr int64_t kSweepSegment = 60;
constexpr int64_t kSweepEnd = kSweepStart + 16 * kSweepSegment;

// With --saturate, the sweep is followed by the largest step forward at
// 65,535 lines, about 131,000 counts dropped a step, until ENCODER_DROPPED
// has saturated.
constexpr int64_t kSaturateEnd = kSweepEnd + 34000;

Plan Harness::plan_step(int64_t step) {
  Plan plan;
  if (saturate_ && step >= kSweepEnd && step < kSaturateEnd) {
    plan.commit = step == kSweepEnd + 1;
    if (step == kSweepEnd) {
      plan.writes.push_back(Write{10, true, 0xFFFF});
      plan.writes.push_back(Write{20, false, 0x7FFFFFFF});
    }
    return plan;
  }
  if (step < kSweepEnd) {
    plan.commit = step > 0;
    if (step == 1) plan.writes.push_back(Write{10, true, 5});
    if (step >= kSweepStart && (step - kSweepStart) % kSweepSegment == 0) {
      int64_t segment = (step - kSweepStart) / kSweepSegment;
      uint32_t count = uint32_t((uint64_t(1) << 32) / 20);
      uint32_t increment = uint32_t(segment / 2 + 1) * count - count / 7;
      plan.writes.push_back(Write{20, false, segment % 2 ? uint32_t(0) - increment : increment});
    }
    return plan;
  }
  // a commit in step 0 would belong to a window before the model's first
  plan.commit = step > 0 && random_() % 4 == 0;
  int writes = random_() % 3 == 0 ? 1 + int(random_() % 2) : 0;
  for (int i = 0; i < writes; i++) {
    Write write;
    write.cycle = int(random_() % kCycles);
    write.lines = false;
    write.data = pick_increment();
    plan.writes.push_back(write);
  }
  if (random_() % 25 == 0) {
    Write write;
    write.cycle = int(random_() % kCycles);
    write.lines = true;
    write.data = pick_lines() | (random_() % 2 ? 0 : 0x12340000u);
    plan.writes.push_back(write);
  }
  std::sort(plan.writes.begin(), plan.writes.end(),
            [](const Write& x, const Write& y) { return x.cycle < y.cycle; });
  // one access per cycle, as on the register port
  for (size_t i = 1; i < plan.writes.size(); i++)
    if (plan.writes[i].cycle == plan.writes[i - 1].cycle) plan.writes[i].cycle = -1;
  plan.writes.erase(std::remove_if(plan.writes.begin(), plan.writes.end(),
                                   [](const Write& write) { return write.cycle < 0; }),
                    plan.writes.end());
  return plan;
}

void Harness::tick(int cycle, bool commit, const Write* write) {
  dut_.tb_cycle = uint8_t(cycle);
  dut_.commit = commit;
  dut_.step_shadow = step_register_;
  dut_.lines = uint16_t(lines_register_);
  dut_.lines_written = write && write->lines;
  dut_.clk = 0;
  dut_.eval();
  dut_.clk = 1;
  dut_.eval();
  if (write && write->lines) lines_register_ = write->data & 0xFFFF;
  if (write && !write->lines) step_register_ = write->data;
}

// Window k takes the step writes that landed in RTL step k, the commit of
// step k + 1 and the line writes of step k - 1, and its lines are shown in
// step k + 1.
void Harness::model_window(int64_t window) {
  for (const Write& write : plans_[size_t(window)].writes)
    if (!write.lines) model_.write(kStepAddress, write.data);
  if (plans_[size_t(window + 1)].commit) {
    model_.write(lunette::reg::kControl, 1u << lunette::kCommit);
    commits_++;
  }
  if (window >= 1)
    for (const Write& write : plans_[size_t(window - 1)].writes)
      if (write.lines) {
        if (model_.read(kStatusAddress).data) overspeed_clears_++;
        model_.write(kLinesAddress, write.data);
        restarts_++;
      }
  if (window >= 1) compare_registers(window - 1);
  uint32_t dropped_before = model_.read(kDroppedAddress).data;
  lunette::LegCount counts[lunette::kLegs] = {};
  expected_ = model_.step(counts);
  uint32_t dropped_after = model_.read(kDroppedAddress).data;
  if (dropped_after != dropped_before) dropping_steps_++;
  dropped_high_ = std::max(dropped_high_, dropped_after);
  int moves = 0;
  for (int c = 1; c < kCycles; c++)
    if (phase_of(expected_.encoder_cycle[c].a, expected_.encoder_cycle[c].b) !=
        phase_of(expected_.encoder_cycle[c - 1].a, expected_.encoder_cycle[c - 1].b))
      moves++;
  if (moves == lunette::kEncoderMovesMax) full_steps_++;
  if (expected_.encoder_backlog != 0) backlog_steps_++;
  backlog_low_ = std::min(backlog_low_, expected_.encoder_backlog);
  backlog_high_ = std::max(backlog_high_, expected_.encoder_backlog);
}

void Harness::compare(int64_t step) {
  for (int c = 0; c < kCycles; c++) {
    const Observed& got = observed_[size_t(step)][size_t(c)];
    const lunette::EncoderLines& want = expected_.encoder_cycle[c];
    compared_++;
    if (got.a != want.a || got.b != want.b || got.z != want.z) {
      if (mismatches_ < 10)
        std::printf("step %" PRId64 " cycle %d: RTL A%d B%d Z%d, model A%d B%d Z%d\n", step, c, got.a,
                    got.b, got.z, want.a, want.b, want.z);
      mismatches_++;
    }
  }
}

// The model has taken window k and the line writes of step k, which is what
// the RTL registers hold at the end of step k.
void Harness::compare_registers(int64_t step) {
  Registers want{model_.read(kStatusAddress).data != 0, model_.read(kDroppedAddress).data};
  const Registers& got = registers_[size_t(step)];
  registers_compared_++;
  if (got.overspeed != want.overspeed || got.dropped != want.dropped) {
    if (register_mismatches_ < 10)
      std::printf("step %" PRId64 " end: RTL overspeed %d dropped %u, model overspeed %d dropped %u\n",
                  step, got.overspeed, got.dropped, want.overspeed, want.dropped);
    register_mismatches_++;
  }
}

// Window k shows a restart when a line write landed in step k - 1, and the
// jump it makes is exempt from the checks on the lines alone.
bool Harness::restart_shown(int64_t step) const {
  int64_t writes_step = step - 2;
  if (writes_step < 0) return false;
  for (const Write& write : plans_[size_t(writes_step)].writes)
    if (write.lines) return true;
  return false;
}

void Harness::watch(const Observed& now, bool restart) {
  if (restart) {
    last_edge_ = cycle_ - 1000;
  } else if (have_previous_) {
    unsigned from = phase_of(previous_.a, previous_.b);
    unsigned to = phase_of(now.a, now.b);
    unsigned difference = (to - from) & 3;
    if (difference == 2) skipped_++;
    if (difference != 0) {
      shortest_ = std::min(shortest_, cycle_ - last_edge_);
      last_edge_ = cycle_;
    }
    if (now.z != previous_.z && difference == 0) index_faults_++;
    if (now.z && !previous_.z) index_entries_.insert({int(from), int(cycle_ % kCycles)});
  }
  if (now.z && (now.a || now.b) && !restart) index_faults_++;
  previous_ = now;
  have_previous_ = true;
  cycle_++;
}

int Harness::run() {
  dut_.rst = 1;
  dut_.clk = 0;
  dut_.tb_cycle = 0;
  dut_.eval();
  dut_.rst = 0;
  dut_.eval();

  plans_.reserve(size_t(steps_) + 2);
  plans_.push_back(plan_step(0));
  observed_.assign(size_t(steps_) + 2, std::vector<Observed>(kCycles));
  registers_.assign(size_t(steps_) + 2, Registers{});
  for (int64_t step = 0; step <= steps_; step++) {
    const Plan& plan = plans_[size_t(step)];
    if (step >= 1) model_window(step - 1);
    size_t next_write = 0;
    for (int c = 0; c < kCycles; c++) {
      const Write* write = nullptr;
      if (next_write < plan.writes.size() && plan.writes[next_write].cycle == c)
        write = &plan.writes[next_write++];
      tick(c, c == 0 && plan.commit, write);
      // the lines after this edge are those of the next cycle
      Observed now{bool(dut_.enc_a), bool(dut_.enc_b), bool(dut_.enc_z)};
      int64_t shown_step = c == kCycles - 1 ? step + 1 : step;
      int shown_cycle = (c + 1) % kCycles;
      observed_[size_t(shown_step)][size_t(shown_cycle)] = now;
      if (step >= 1 || c == kCycles - 1) watch(now, restart_shown(shown_step));
      if (c == kCycles - 2) plans_.push_back(plan_step(step + 1));
    }
    registers_[size_t(step)] = Registers{bool(dut_.overspeed), uint32_t(dut_.dropped)};
    if (step >= 1) compare(step);
  }

  int forward_entries = 0, backward_entries = 0;
  for (const auto& entry : index_entries_) (entry.first == 3 ? forward_entries : backward_entries)++;
  std::printf("%" PRId64 " cycles compared, %" PRId64 " mismatches\n", compared_, mismatches_);
  std::printf("commits %" PRId64 ", line writes %" PRId64 ", steps with 8 moves %" PRId64
              ", steps with a backlog %" PRId64 "\n",
              commits_, restarts_, full_steps_, backlog_steps_);
  std::printf("%" PRId64 " register reads compared, %" PRId64 " mismatches\n", registers_compared_,
              register_mismatches_);
  std::printf("backlog from %d to %d counts\n", backlog_low_, backlog_high_);
  std::printf("steps dropping counts %" PRId64 ", overspeed cleared %" PRId64 " times, most dropped %u\n",
              dropping_steps_, overspeed_clears_, dropped_high_);
  std::printf("index entered forward in %d and backward in %d distinct cycles of the step\n",
              forward_entries, backward_entries);
  std::printf("RTL lines alone: %" PRId64 " skipped states, %" PRId64
              " index faults, shortest edge spacing %" PRId64 " cycles\n",
              skipped_, index_faults_, shortest_);

  bool ok = mismatches_ == 0 && compared_ == int64_t(steps_) * kCycles && skipped_ == 0 &&
            register_mismatches_ == 0 && registers_compared_ == int64_t(steps_) - 1 &&
            index_faults_ == 0 && shortest_ >= 9;
  // every cycle in which some move count puts an edge, in both directions
  std::set<int> edge_cycles;
  for (int moves = 1; moves <= lunette::kEncoderMovesMax; moves++)
    for (int i = 1; i <= moves; i++) edge_cycles.insert((kCycles * i + moves - 1) / moves - 1);
  int all = int(edge_cycles.size());
  for (int direction : {3, 1})
    for (int cycle : edge_cycles)
      if (!index_entries_.count({direction, cycle}))
        std::printf("index never entered %s in cycle %d\n", direction == 3 ? "forward" : "backward", cycle);
  // the backlog left after a step's moves is at most the limit less 8
  int32_t backlog_left = lunette::kEncoderBacklogMax - lunette::kEncoderMovesMax;
  bool covered = full_steps_ > 0 && backlog_steps_ > 0 && forward_entries == all && backward_entries == all &&
                 restarts_ > 0 && commits_ > 0 && backlog_high_ == backlog_left &&
                 backlog_low_ == -backlog_left && dropping_steps_ > 0 && overspeed_clears_ > 0 &&
                 (!saturate_ || dropped_high_ == UINT32_MAX);
  if (!covered) std::printf("FAIL: coverage too thin for this run\n");
  std::printf("%s\n", ok && covered ? "PASS" : "FAIL");
  return ok && covered ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int steps = 20000;
  bool saturate = false;
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "--seed=", 7) == 0) seed = std::strtoull(argv[i] + 7, nullptr, 0);
    if (std::strncmp(argv[i], "--steps=", 8) == 0) steps = std::atoi(argv[i] + 8);
    if (std::strcmp(argv[i], "--saturate") == 0) saturate = true;
  }
  Harness harness(seed, steps, saturate);
  return harness.run();
}
