// Lane and lane pair testbench, every result and fault against LaneAccumulator
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <type_traits>
#include <vector>

#include "lunette/model.hpp"
#include "verilated.h"

#ifdef LANE_PAIR
#include "Vlane_pair.h"
#include "Vlane_pair___024root.h"
using Dut = Vlane_pair;
#else
#include "Vlane.h"
#include "Vlane___024root.h"
using Dut = Vlane;
#endif

using namespace lunette;

namespace {

// Delays in cycles from the cycle that drives an input to the cycle in which
// the output shows it.
#ifdef LANE_PAIR
constexpr int kBenchLanes = 2;
#else
constexpr int kBenchLanes = 1;
#endif
constexpr int kLatency = 14;
constexpr int kFaultDelay = 3;
constexpr int kReadDelay = 2;
constexpr int kStep = 75;

uint32_t f(float value) { return to_bits(value); }

uint32_t make_float(unsigned sign, unsigned exponent, uint32_t fraction) {
  return sign << 31 | exponent << 23 | (fraction & 0x7FFFFF);
}

struct Expected {
  unsigned slot = 0;
  uint32_t result = 0;
  bool overflow = false;
  std::string what;
  Window window;
};

class Bench {
 public:
  Bench(int argc, char** argv) : context_(new VerilatedContext), dut_(nullptr) {
    context_->commandArgs(argc, argv);
    dut_.reset(new Dut{context_.get()});
    for (int l = 0; l < kBenchLanes; l++) memory_[l].assign(kCoefficientWords, 0);
    idle();
    dut_->rst = 1;
    for (int i = 0; i < 4; i++) tick();
    dut_->rst = 0;
  }

  ~Bench() { dut_->final(); }

  void print_coverage() const {
    std::printf("rows %d: %d overflowed, %d underflowed, %d renormalised preloads, "
                "%d with an Inf or NaN operand\n",
                rows_, overflows_, underflows_, renormalised_, term_faults_);
  }

  int passed() const { return passed_; }
  int failed() const { return failed_; }

  // The second lane of a pair runs the next mode, so the shared row end
  // sees different modes in consecutive cycles.
  void set_modes(unsigned slot1, unsigned slot2) {
    for (int l = 0; l < kBenchLanes; l++) {
      modes_[l][0] = (slot1 + unsigned(l)) & 3;
      modes_[l][1] = (slot2 + unsigned(l)) & 3;
    }
  }

  // host port, only used between steps; the second lane of a pair gets the
  // negated coefficient unless given its own
  void load(uint32_t word, uint32_t data) {
    uint32_t data_lanes[2] = {data, data ^ kSignBit};
    load_lanes(word, data_lanes);
  }

  // even parity of each byte, as the tile registers give it with the data
  static uint8_t byte_parity(uint32_t data) {
    uint8_t parity = 0;
    for (int b = 0; b < 4; b++)
      parity |= static_cast<uint8_t>(__builtin_parity((data >> (8 * b)) & 0xFFu) << b);
    return parity;
  }

  void load_lanes(uint32_t word, const uint32_t* data) {
    for (int l = 0; l < kBenchLanes; l++) {
      dut_->coef_we = 1u << l;
      dut_->coef_host_addr = word;
      dut_->coef_wdata = data[l];
      dut_->coef_wparity = byte_parity(data[l]);
      memory_[l][word] = data[l];
      tick();
    }
  }

  void read_back(uint32_t word) {
    dut_->coef_re = (1u << kBenchLanes) - 1;
    dut_->coef_host_addr = word;
    for (int l = 0; l < kBenchLanes; l++) reads_[l][cycle_ + kReadDelay] = memory_[l][word];
    tick();
  }

  // Flips one stored bit of a word behind the host port.
  void corrupt(int lane, uint32_t word, int bit);

  void step(unsigned topology, int columns, const std::vector<uint32_t>& operand,
            bool initial, const std::string& what) {
    uint64_t start = cycle_;
    for (unsigned slot = 0; slot < 2; slot++)
      row(slot, topology, columns, operand, initial, what);
    while (cycle_ < start + kStep) tick();
  }

  void reset(int cycles) {
    uint64_t begin = cycle_ + 1;
    for (int l = 0; l < kBenchLanes; l++) {
      results_[l].erase(results_[l].lower_bound(begin), results_[l].end());
      faults_[l].erase(faults_[l].lower_bound(begin), faults_[l].end());
      parity_[l].erase(parity_[l].lower_bound(begin), parity_[l].end());
      reads_[l].erase(reads_[l].lower_bound(begin), reads_[l].end());
      preload_[l][0] = preload_[l][1] = Window();
    }
    dut_->rst = 1;
    for (int i = 0; i < cycles; i++) tick();
    dut_->rst = 0;
  }

  void drain() {
    for (int i = 0; i < kStep; i++) tick();
  }

  // Issues both rows of a step and resets the lane offset cycles later.
  void step_cut(unsigned topology, int columns, const std::vector<uint32_t>& operand,
                int offset, int cycles) {
    for (unsigned slot = 0; slot < 2; slot++)
      row(slot, topology, columns, operand, false, "row cut by reset");
    for (int i = 0; i < offset; i++) tick();
    reset(cycles);
  }

  void finish() {
    drain();
    for (int l = 0; l < kBenchLanes; l++)
      for (const auto& item : results_[l])
        report(item.first, "lane " + std::to_string(l) + ", " + item.second.what +
                               ": no result");
  }

  uint32_t last_result(unsigned slot) const { return last_[0][slot]; }

 private:
  template <typename T>
  static T replicate(uint64_t value, int width) {
    uint64_t all = 0;
    for (int l = 0; l < kBenchLanes; l++) all |= value << (width * l);
    return T(all);
  }

  void drive_modes() {
    uint64_t slot1 = 0, slot2 = 0;
    for (int l = 0; l < kBenchLanes; l++) {
      slot1 |= uint64_t(modes_[l][0]) << (2 * l);
      slot2 |= uint64_t(modes_[l][1]) << (2 * l);
    }
    dut_->mode_slot1 = std::decay_t<decltype(dut_->mode_slot1)>(slot1);
    dut_->mode_slot2 = std::decay_t<decltype(dut_->mode_slot2)>(slot2);
  }

  void idle() {
    dut_->col_valid = 0;
    dut_->col_first = 0;
    dut_->col_last = 0;
    dut_->col_slot = 0;
    dut_->col_init = 0;
    dut_->coef_we = 0;
    dut_->coef_re = 0;
    drive_modes();
  }

  void row(unsigned slot, unsigned topology, int columns,
           const std::vector<uint32_t>& operand, bool initial,
           const std::string& what) {
    LaneAccumulator lane[kBenchLanes];
    for (int l = 0; l < kBenchLanes; l++) lane[l].start(initial ? Window() : preload_[l][slot]);
    int count = initial ? 1 : columns;
    for (int c = 0; c < count; c++) {
      uint32_t word = initial ? coefficient_word(0, slot, kInitialColumn)
                              : coefficient_word(topology, slot, unsigned(c));
      uint32_t x = initial ? kOne : operand[size_t(c)];
      dut_->col_valid = replicate<uint8_t>(1, 1);
      dut_->col_first = replicate<uint8_t>(c == 0, 1);
      dut_->col_last = replicate<uint8_t>(c == count - 1, 1);
      dut_->col_slot = replicate<uint8_t>(slot, 1);
      dut_->col_init = replicate<uint8_t>(initial, 1);
      dut_->coef_addr = replicate<std::decay_t<decltype(dut_->coef_addr)>>(word, 11);
      dut_->operand = replicate<std::decay_t<decltype(dut_->operand)>>(x, 32);
      for (int l = 0; l < kBenchLanes; l++) {
        if (make_term(memory_[l][word], x).fault) faults_[l].insert(cycle_ + kFaultDelay);
        if (corrupted_[l].count(word)) parity_[l].insert(cycle_ + kFaultDelay);
        lane[l].add(memory_[l][word], x);
      }
      tick();
    }
    // A pair needs the rows of a lane to end at least two cycles apart.
    if (kBenchLanes > 1 && count == 1) tick();

    for (int l = 0; l < kBenchLanes; l++) {
      RowResult result = lane[l].finish(modes_[l][slot]);
      RowEnd end = round_window(lane[l].window());
      rows_++;
      overflows_ += end.overflow;
      underflows_ += end.underflow;
      renormalised_ += result.preload.q > lane[l].window().q;
      term_faults_ += lane[l].fault();
      Expected expected;
      expected.slot = slot;
      expected.result = result.result;
      expected.overflow = end.overflow;
      expected.what = what;
      expected.window = lane[l].window();
      results_[l][cycle_ - 1 - (count == 1 ? kBenchLanes - 1 : 0) + kLatency] = expected;
      preload_[l][slot] = result.preload;
      last_[l][slot] = result.result;
    }
  }

  void tick() {
    drive_modes();
    dut_->clk = 0;
    dut_->eval();
    dut_->clk = 1;
    dut_->eval();
    cycle_++;
    for (int l = 0; l < kBenchLanes; l++) check(l, cycle_);
    context_->timeInc(1);
    idle();
  }

  void report(uint64_t cycle, const std::string& message) {
    failed_++;
    if (failed_ <= 30) std::printf("cycle %llu: %s\n", (unsigned long long)cycle, message.c_str());
  }

  // Runs after the cycle that ends cycle - 1, so the outputs are those of cycle.
  void check(int l, uint64_t cycle) {
    bool result_valid = (dut_->result_valid >> l) & 1;
    unsigned result_slot = (dut_->result_slot >> l) & 1;
    uint32_t result = uint32_t(uint64_t(dut_->result) >> (32 * l));
    bool arith_fault = (dut_->arith_fault >> l) & 1;
    bool parity_error = (dut_->parity_error >> l) & 1;
    bool coef_rvalid = (dut_->coef_rvalid >> l) & 1;
    uint32_t coef_rdata = uint32_t(uint64_t(dut_->coef_rdata) >> (32 * l));
    std::string who = kBenchLanes > 1 ? "lane " + std::to_string(l) + ", " : "";

    auto found = results_[l].find(cycle);
    bool fault = faults_[l].count(cycle) != 0;
    if (found != results_[l].end()) {
      const Expected& expected = found->second;
      fault = fault || expected.overflow;
      char text[256];
      bool good = result_valid && result_slot == expected.slot && result == expected.result;
      if (good) {
        passed_++;
      } else {
        std::snprintf(text, sizeof text,
                      "%s: slot %u result %08X valid %d, expected slot %u result %08X "
                      "(window %016llX%016llX q %d)",
                      expected.what.c_str(), result_slot, result, int(result_valid),
                      expected.slot, expected.result,
                      (unsigned long long)(uint64_t)(expected.window.value >> 64),
                      (unsigned long long)(uint64_t)expected.window.value,
                      expected.window.q);
        report(cycle, who + text);
      }
      results_[l].erase(found);
    } else if (result_valid) {
      report(cycle, who + "result_valid without a row ending " + std::to_string(kLatency) +
                        " cycles before");
    }

    if (arith_fault != fault)
      report(cycle, who + "arith_fault is " + (arith_fault ? "1" : "0") + ", expected " +
                        (fault ? "1" : "0"));
    faults_[l].erase(cycle);

    bool parity = parity_[l].count(cycle) != 0;
    if (parity_error != parity)
      report(cycle, who + "parity_error is " + (parity_error ? "1" : "0"));
    else if (parity)
      passed_++;
    parity_[l].erase(cycle);

    auto read = reads_[l].find(cycle);
    if (read != reads_[l].end()) {
      if (coef_rvalid && coef_rdata == read->second) {
        passed_++;
      } else {
        char text[128];
        std::snprintf(text, sizeof text, "host read %08X valid %d, expected %08X", coef_rdata,
                      int(coef_rvalid), read->second);
        report(cycle, who + text);
      }
      reads_[l].erase(read);
    } else if (coef_rvalid) {
      report(cycle, who + "coef_rvalid without a read");
    }
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Dut> dut_;
  uint64_t cycle_ = 0;
  unsigned modes_[kBenchLanes][2] = {};
  Window preload_[kBenchLanes][2];
  uint32_t last_[kBenchLanes][2] = {};
  std::vector<uint32_t> memory_[kBenchLanes];
  std::set<uint32_t> corrupted_[kBenchLanes];
  std::map<uint64_t, Expected> results_[kBenchLanes];
  std::set<uint64_t> faults_[kBenchLanes];
  std::set<uint64_t> parity_[kBenchLanes];
  std::map<uint64_t, uint32_t> reads_[kBenchLanes];
  int passed_ = 0;
  int failed_ = 0;
  int rows_ = 0;
  int overflows_ = 0;
  int underflows_ = 0;
  int renormalised_ = 0;
  int term_faults_ = 0;
};

#ifdef LANE_PAIR
#define COEF_BLOCK(lane, block)                                                          \
  &dut_->rootp                                                                           \
       ->lane_pair__DOT__g_lane__BRA__##lane##__KET____DOT__lane_unit__DOT__coef__DOT__g_block__BRA__##block##__KET____DOT__memory
#else
#define COEF_BLOCK(lane, block) \
  &dut_->rootp->lane__DOT__coef__DOT__g_block__BRA__##block##__KET____DOT__memory
#endif

void Bench::corrupt(int lane, uint32_t word, int bit) {
  corrupted_[lane].insert(word);
  if (bit < 32) memory_[lane][word] ^= 1u << bit;
  int block = bit < 32 ? bit / 8 : bit - 32;
  int position = bit < 32 ? bit % 8 : 8;
  VlUnpacked<SData, 2048>* blocks[2][4] = {
      {COEF_BLOCK(0, 0), COEF_BLOCK(0, 1), COEF_BLOCK(0, 2), COEF_BLOCK(0, 3)},
#ifdef LANE_PAIR
      {COEF_BLOCK(1, 0), COEF_BLOCK(1, 1), COEF_BLOCK(1, 2), COEF_BLOCK(1, 3)},
#endif
  };
  (*blocks[lane][block])[word] ^= SData(1u << position);
}

// Directed rows

std::vector<uint32_t> ones(int count) { return std::vector<uint32_t>(size_t(count), kOne); }

void load_row(Bench& bench, unsigned topology, unsigned slot,
              const std::vector<uint32_t>& coefficients) {
  for (size_t c = 0; c < coefficients.size(); c++)
    bench.load(coefficient_word(topology, slot, unsigned(c)), coefficients[c]);
}

void directed(Bench& bench) {
  // initial values, including a subnormal, a negative zero and an Inf
  const uint32_t initial[][2] = {{f(1.5f), f(-2.25f)},
                                 {0x00400000, kSignBit},
                                 {0x7F800000, f(3.0f)},
                                 {0x7F7FFFFF, 0x00800000}};
  for (const auto& pair : initial) {
    bench.load(coefficient_word(0, 0, kInitialColumn), pair[0]);
    bench.load(coefficient_word(0, 1, kInitialColumn), pair[1]);
    for (unsigned mode = 0; mode < 4; mode++) {
      bench.set_modes(mode, 3 - mode);
      bench.step(0, 0, {}, true, "initial step");
      bench.step(0, 3, ones(3), false, "after initial step");
    }
  }

  // ties to even and the significand carry
  const float ties[][2] = {{1.0f, 0x1p-24f},          {1.0f, 3 * 0x1p-24f},
                           {1.0f + 0x1p-23f, 0x1p-24f}, {2.0f - 0x1p-23f, 0x1p-24f},
                           {-1.0f, -0x1p-24f},        {-(2.0f - 0x1p-23f), -0x1p-24f}};
  bench.set_modes(0, kFeedback);
  for (const auto& pair : ties) {
    load_row(bench, 1, 0, {f(pair[0]), f(pair[1])});
    load_row(bench, 1, 1, {f(pair[1]), f(pair[0])});
    bench.step(1, 2, ones(2), false, "ties to even");
  }

  // cancellation that leaves the small terms
  bench.set_modes(0, 0);
  load_row(bench, 2, 0,
           {f(1048576.0f), f(-0.0009765625f), f(-1048576.0f), f(1.0f + 0x1p-23f),
            f(-2097152.0f), f(-1.0f), f(0x1p-20f)});
  load_row(bench, 2, 1, {f(0.1f), f(-0.3f), f(1e30f), f(-1e30f), f(1e-10f), 0, 0});
  bench.step(2, 7, {f(3.0f), f(7.0f), kOne, kOne, kOne, kOne, f(1.5f)}, false,
             "cancellation");
  bench.step(2, 7, {f(3.0f), kOne, kOne, kOne, kOne, kOne, kOne}, false,
             "cancellation and dropped term");

  // 32 columns of the largest terms, both signs, then overflow
  uint32_t a = make_float(0, 127 + 8, 0x7FFFFF);
  uint32_t x = make_float(0, 127 + 11, 0x7FFFFF);
  std::vector<uint32_t> positive(32, a), negative(32, a | kSignBit);
  load_row(bench, 3, 0, positive);
  load_row(bench, 3, 1, negative);
  for (unsigned mode = 0; mode < 4; mode++) {
    bench.set_modes(mode, mode);
    bench.step(3, 32, std::vector<uint32_t>(32, x), false, "32 largest terms");
    bench.step(3, 32, std::vector<uint32_t>(32, x), false, "32 largest terms again");
  }
  load_row(bench, 4, 0, std::vector<uint32_t>(32, 0x7F7FFFFF));
  load_row(bench, 4, 1, {0xFF7FFFFF, f(1.0f)});
  bench.set_modes(3, 1);
  bench.step(4, 2, {0x7F7FFFFF, f(2.0f)}, false, "overflow");
  bench.step(4, 32, std::vector<uint32_t>(32, 0x7F7FFFFF), false, "overflow full row");

  // underflow, then the window fed back until it becomes normal
  load_row(bench, 5, 0, {f(0x1p-64f)});
  load_row(bench, 5, 1, {f(-0x1p-100f)});
  bench.set_modes(kFeedback, kFeedback | kKeepState);
  for (int k = 0; k < 6; k++) bench.step(5, 1, {f(0x1p-64f)}, false, "underflow");
  bench.step(5, 1, {f(0x1p-40f)}, false, "underflow negative");

  // preload renormalisation
  load_row(bench, 6, 0, std::vector<uint32_t>(20, a));
  load_row(bench, 6, 1, std::vector<uint32_t>(20, a | kSignBit));
  bench.set_modes(3, 3);
  for (int k = 0; k < 4; k++)
    bench.step(6, 20, std::vector<uint32_t>(20, x), false, "renormalised preload");

  // A step followed by its echo with negated operands leaves the preload
  // alone in the window, so every bit of it reaches the result.
  for (int fine = 12; fine <= 15; fine++) {
    for (int count = 1; count <= 3; count++) {
      std::vector<uint32_t> row, operand, echo;
      for (int c = 0; c < count; c++) {
        row.push_back(make_float(unsigned(c == 2), unsigned(120 + fine),
                                 0x7FFFFF ^ uint32_t(c * 0x1235)));
        operand.push_back(x);
        echo.push_back(x ^ kSignBit);
      }
      row.push_back(f(1.0f + 0x1p-20f));
      operand.push_back(f(3.0f));
      echo.push_back(f(3.0f));
      load_row(bench, 12, 0, row);
      load_row(bench, 12, 1, row);
      for (unsigned mode = 0; mode < 4; mode++) {
        bench.set_modes(mode, 3 - mode);
        bench.step(12, count + 1, operand, false, "preload exposed, first");
        bench.step(12, count + 1, echo, false, "preload exposed, echo");
      }
    }
  }

  // special and subnormal operands and coefficients
  load_row(bench, 7, 0, {f(1.5f), 0x7FC00000, 0x00000001, f(2.0f)});
  load_row(bench, 7, 1, {f(-1.5f), f(1.0f), 0xFF800000, f(1.0f)});
  bench.set_modes(0, 0);
  bench.step(7, 4, {kOne, kOne, kOne, 0x007FFFFF}, false, "special coefficients");
  bench.step(7, 4, {0x7F800000, kOne, kOne, f(4.0f)}, false, "special operands");
  bench.step(7, 1, {0xFFFFFFFF}, false, "NaN operand alone");

  // both slots at C_max = 30 columns, the longest rows of a step, with
  // the previous results fed back as the first operands
  std::vector<uint32_t> wide[2];
  for (unsigned c = 0; c < 30; c++) {
    wide[0].push_back(make_float(c % 3 == 0, 112 + c % 9, 0x5A5A5 * (c + 1)));
    wide[1].push_back(make_float(c % 4 == 1, 118 - c % 7, 0x3C3C3 * (c + 3)));
  }
  load_row(bench, 13, 0, wide[0]);
  load_row(bench, 13, 1, wide[1]);
  bench.set_modes(kKeepState | kFeedback, kFeedback);
  for (int k = 0; k < 40; k++) {
    std::vector<uint32_t> operand = {bench.last_result(0), bench.last_result(1)};
    for (int c = 2; c < 30; c++) operand.push_back(make_float(c & 1, 126 + c % 4, 0x1234 * k));
    bench.step(13, 30, operand, false, "30 columns in both slots");
  }

  // slow state with A - I and feedback
  load_row(bench, 8, 0, {f(-1.493e-7f)});
  load_row(bench, 8, 1, {f(-1.493e-7f)});
  bench.load(coefficient_word(0, 0, kInitialColumn), f(700.0f));
  bench.load(coefficient_word(0, 1, kInitialColumn), f(-700.0f));
  bench.set_modes(kKeepState | kFeedback, kKeepState);
  bench.step(0, 0, {}, true, "slow state initial");
  for (int k = 0; k < 200; k++)
    bench.step(8, 1, {bench.last_result(0)}, false, "slow state");
  bench.drain();
}

// Random rows

uint32_t random_float(std::mt19937_64& random, int low, int high) {
  int exponent = low + int(random() % uint64_t(high - low + 1));
  return make_float(unsigned(random() & 1), unsigned(exponent), uint32_t(random()));
}

uint32_t random_coefficient(std::mt19937_64& random, unsigned flavor) {
  switch (flavor) {
    case 0:
      return random_float(random, 117, 137);
    case 1:
      return random_float(random, 1, 254);
    case 2:
      return random_float(random, 100, 130);
    case 3:
      return make_float(unsigned(random() & 1), 127 + 8 + unsigned(random() % 4) * 16,
                        0x7FFFFF ^ uint32_t(random() % 16));
    case 4:
      return random_float(random, 1, 40);
    case 5: {
      uint64_t roll = random() % 8;
      if (roll == 0) return uint32_t(random()) & 0x807FFFFF;
      if (roll == 1) return 0x7F800000 | (uint32_t(random()) & 0x807FFFFF);
      if (roll == 2) return uint32_t(random() & 1) << 31;
      return random_float(random, 90, 160);
    }
    default: {
      // discrete-system style, small A - I entries and B columns
      uint64_t roll = random() % 4;
      if (roll == 0) return 0;
      return random_float(random, 100, 120);
    }
  }
}

std::vector<uint32_t> random_operands(std::mt19937_64& random, int columns, unsigned kind,
                                      const Bench& bench) {
  std::vector<uint32_t> operand(static_cast<size_t>(columns));
  for (int c = 0; c < columns; c++) {
    switch (kind) {
      case 0:
        operand[size_t(c)] = random_float(random, 100, 154);
        break;
      case 1: {
        uint32_t bits = uint32_t(random());
        // most exponents of 0 and 255 are moved away so faults stay rare
        unsigned exponent = (bits >> 23) & 0xFF;
        if ((exponent == 0 || exponent == 255) && random() % 8) bits ^= 0x20000000;
        operand[size_t(c)] = bits;
        break;
      }
      case 2:
        operand[size_t(c)] = (c % 2) ? operand[size_t(c - 1)] ^ uint32_t(random() % 4)
                                     : random_float(random, 110, 144);
        break;
      default:
        operand[size_t(c)] = (c % 3 == 0)   ? bench.last_result(0)
                             : (c % 3 == 1) ? bench.last_result(1)
                                            : kOne;
        break;
    }
  }
  return operand;
}

void random_phase(Bench& bench, std::mt19937_64& random, int steps) {
  // The second lane of a pair draws from a shifted copy of the generator, so
  // the first lane sees the same rows as a lone lane.
  std::mt19937_64 other = random;
  other.discard(1000003);

  // every topology gets its own flavor, with paired columns for cancellation
  for (unsigned topology = 0; topology < 32; topology++) {
    unsigned flavor = topology % 7;
    for (unsigned slot = 0; slot < 2; slot++) {
      uint32_t previous[2] = {0, 0};
      for (unsigned c = 0; c < 32; c++) {
        uint32_t value[2] = {random_coefficient(random, flavor),
                             kBenchLanes > 1 ? random_coefficient(other, flavor) : 0};
        for (int l = 0; l < 2; l++)
          if (topology % 5 == 2 && (c % 2) == 1) value[l] = previous[l] ^ kSignBit;
        bench.load_lanes(coefficient_word(topology, slot, c), value);
        previous[0] = value[0];
        previous[1] = value[1];
      }
    }
  }

  int columns = 30;
  unsigned previous_topology = 0;
  std::vector<uint32_t> previous_operand;
  for (int k = 0; k < steps; k++) {
    if (k % 200 == 0) {
      columns = 1 + int(random() % 32);
      bench.set_modes(unsigned(random() % 4), unsigned(random() % 4));
    }
    if (k % 1000 == 999) {
      bench.step(0, 0, {}, true, "random initial step");
      continue;
    }
    unsigned topology = unsigned(random() % 32);
    std::vector<uint32_t> operand;
    if (random() % 4 == 0 && previous_operand.size() == size_t(columns)) {
      topology = previous_topology;
      for (uint32_t value : previous_operand) operand.push_back(value ^ kSignBit);
    } else {
      operand = random_operands(random, columns, unsigned(random() % 4), bench);
    }
    bench.step(topology, columns, operand, false,
               "random row, topology " + std::to_string(topology) + ", " +
                   std::to_string(columns) + " columns");
    previous_topology = topology;
    previous_operand = operand;
  }
  bench.drain();
}

void read_back_all(Bench& bench) {
  for (uint32_t word = 0; word < uint32_t(kCoefficientWords); word++) bench.read_back(word);
  bench.drain();
}

void resets(Bench& bench, std::mt19937_64& random) {
  bench.set_modes(3, 1);
  auto operands = [&](int n) { return random_operands(random, n, 0, bench); };

  // between steps, then a row in the first cycle after release
  bench.step(9, 5, operands(5), false, "before reset");
  bench.reset(1);
  bench.step(9, 5, operands(5), false, "first cycle after reset");
  bench.step(9, 5, operands(5), false, "second step after reset");

  // with rows in flight at every offset of the pipeline and the preload store
  for (int offset = 0; offset < 24; offset++) {
    bench.set_modes(unsigned(offset) % 4, 3);
    bench.step(10, 4, operands(4), false, "warm up");
    std::vector<uint32_t> operand = operands(6);
    bench.step_cut(10, 6, operand, offset, 1 + offset % 3);
    bench.step(10, 6, operand, false, "first cycle after reset in flight");
    bench.step(10, 6, operand, false, "second step after reset in flight");
  }
  bench.drain();
}

}  // namespace

int main(int argc, char** argv) {
  int steps = 20000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "--steps=", 8) == 0) steps = std::atoi(argv[i] + 8);
    if (std::strncmp(argv[i], "--seed=", 7) == 0) seed = std::strtoull(argv[i] + 7, nullptr, 10);
  }

  Bench bench(argc, argv);
  std::mt19937_64 random(seed);
  directed(bench);
  random_phase(bench, random, steps);
  read_back_all(bench);
  resets(bench, random);

  // parity errors on scheduled reads
  bench.set_modes(0, 0);
  bench.corrupt(0, coefficient_word(11, 0, 2), 33);
  bench.corrupt(kBenchLanes - 1, coefficient_word(11, 1, 0), 0);
  bench.step(11, 4, random_operands(random, 4, 0, bench), false, "parity");
  bench.finish();

  bench.print_coverage();
  std::printf("%d passed, %d failed\n", bench.passed(), bench.failed());
  return bench.failed() ? 1 : 0;
}
