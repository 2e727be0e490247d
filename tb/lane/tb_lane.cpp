// Lane testbench, every result and fault against LaneAccumulator
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vlane.h"
#include "Vlane___024root.h"
#include "lunette/model.hpp"
#include "verilated.h"

using namespace lunette;

namespace {

// Delays in cycles from the cycle that drives an input to the cycle in which
// the output shows it.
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
  Bench(int argc, char** argv)
      : context_(new VerilatedContext), dut_(nullptr), memory_(kCoefficientWords, 0) {
    context_->commandArgs(argc, argv);
    dut_.reset(new Vlane{context_.get()});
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

  void set_modes(unsigned slot1, unsigned slot2) {
    modes_[0] = slot1 & 3;
    modes_[1] = slot2 & 3;
  }

  // host port, only used between steps
  void load(uint32_t word, uint32_t data) {
    dut_->coef_we = 1;
    dut_->coef_host_addr = word;
    dut_->coef_wdata = data;
    memory_[word] = data;
    tick();
  }

  void read_back(uint32_t word) {
    dut_->coef_re = 1;
    dut_->coef_host_addr = word;
    reads_[cycle_ + kReadDelay] = memory_[word];
    tick();
  }

  // Flips one stored bit of a word behind the host port.
  void corrupt(uint32_t word, int bit);

  void step(unsigned topology, int columns, const std::vector<uint32_t>& operand,
            bool initial, const std::string& what) {
    uint64_t start = cycle_;
    for (unsigned slot = 0; slot < 2; slot++)
      row(slot, topology, columns, operand, initial, what);
    while (cycle_ < start + kStep) tick();
  }

  void reset(int cycles) {
    uint64_t begin = cycle_ + 1;
    results_.erase(results_.lower_bound(begin), results_.end());
    faults_.erase(faults_.lower_bound(begin), faults_.end());
    parity_.erase(parity_.lower_bound(begin), parity_.end());
    reads_.erase(reads_.lower_bound(begin), reads_.end());
    dut_->rst = 1;
    for (int i = 0; i < cycles; i++) tick();
    dut_->rst = 0;
    preload_[0] = preload_[1] = Window();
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
    for (const auto& item : results_) report(item.first, item.second.what + ": no result");
  }

  uint32_t last_result(unsigned slot) const { return last_[slot]; }

 private:
  void idle() {
    dut_->col_valid = 0;
    dut_->col_first = 0;
    dut_->col_last = 0;
    dut_->col_slot = 0;
    dut_->col_init = 0;
    dut_->coef_we = 0;
    dut_->coef_re = 0;
    dut_->mode_slot1 = modes_[0];
    dut_->mode_slot2 = modes_[1];
  }

  void row(unsigned slot, unsigned topology, int columns,
           const std::vector<uint32_t>& operand, bool initial,
           const std::string& what) {
    LaneAccumulator lane;
    lane.start(initial ? Window() : preload_[slot]);
    int count = initial ? 1 : columns;
    for (int c = 0; c < count; c++) {
      uint32_t word = initial ? coefficient_word(0, slot, kInitialColumn)
                              : coefficient_word(topology, slot, unsigned(c));
      uint32_t x = initial ? kOne : operand[size_t(c)];
      dut_->col_valid = 1;
      dut_->col_first = c == 0;
      dut_->col_last = c == count - 1;
      dut_->col_slot = slot;
      dut_->col_init = initial;
      dut_->coef_addr = word;
      dut_->operand = x;
      if (make_term(memory_[word], x).fault) faults_.insert(cycle_ + kFaultDelay);
      if (corrupted_.count(word)) parity_.insert(cycle_ + kFaultDelay);
      lane.add(memory_[word], x);
      tick();
    }

    RowResult result = lane.finish(modes_[slot]);
    RowEnd end = round_window(lane.window());
    rows_++;
    overflows_ += end.overflow;
    underflows_ += end.underflow;
    renormalised_ += result.preload.q > lane.window().q;
    term_faults_ += lane.fault();
    Expected expected;
    expected.slot = slot;
    expected.result = result.result;
    expected.overflow = round_window(lane.window()).overflow;
    expected.what = what;
    expected.window = lane.window();
    results_[cycle_ - 1 + kLatency] = expected;
    preload_[slot] = result.preload;
    last_[slot] = result.result;
  }

  void tick() {
    dut_->mode_slot1 = modes_[0];
    dut_->mode_slot2 = modes_[1];
    dut_->clk = 0;
    dut_->eval();
    dut_->clk = 1;
    dut_->eval();
    cycle_++;
    check(cycle_);
    context_->timeInc(1);
    idle();
  }

  void report(uint64_t cycle, const std::string& message) {
    failed_++;
    if (failed_ <= 30) std::printf("cycle %llu: %s\n", (unsigned long long)cycle, message.c_str());
  }

  // Runs after the cycle that ends cycle - 1, so the outputs are those of cycle.
  void check(uint64_t cycle) {
    auto found = results_.find(cycle);
    bool fault = faults_.count(cycle) != 0;
    if (found != results_.end()) {
      const Expected& expected = found->second;
      fault = fault || expected.overflow;
      char text[256];
      bool good = dut_->result_valid && dut_->result_slot == expected.slot &&
                  dut_->result == expected.result;
      if (good) {
        passed_++;
      } else {
        std::snprintf(text, sizeof text,
                      "%s: slot %u result %08X valid %d, expected slot %u result %08X "
                      "(window %016llX%016llX q %d)",
                      expected.what.c_str(), unsigned(dut_->result_slot), dut_->result,
                      int(dut_->result_valid), expected.slot, expected.result,
                      (unsigned long long)(uint64_t)(expected.window.value >> 64),
                      (unsigned long long)(uint64_t)expected.window.value,
                      expected.window.q);
        report(cycle, text);
      }
      results_.erase(found);
    } else if (dut_->result_valid) {
      report(cycle, "result_valid without a row ending 14 cycles before");
    }

    if (bool(dut_->arith_fault) != fault)
      report(cycle, std::string("arith_fault is ") + (dut_->arith_fault ? "1" : "0") +
                       ", expected " + (fault ? "1" : "0"));
    faults_.erase(cycle);

    bool parity = parity_.count(cycle) != 0;
    if (bool(dut_->parity_error) != parity)
      report(cycle, std::string("parity_error is ") + (dut_->parity_error ? "1" : "0"));
    else if (parity)
      passed_++;
    parity_.erase(cycle);

    auto read = reads_.find(cycle);
    if (read != reads_.end()) {
      if (dut_->coef_rvalid && dut_->coef_rdata == read->second) {
        passed_++;
      } else {
        char text[128];
        std::snprintf(text, sizeof text, "host read %08X valid %d, expected %08X",
                      dut_->coef_rdata, int(dut_->coef_rvalid), read->second);
        report(cycle, text);
      }
      reads_.erase(read);
    } else if (dut_->coef_rvalid) {
      report(cycle, "coef_rvalid without a read");
    }
  }

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlane> dut_;
  uint64_t cycle_ = 0;
  unsigned modes_[2] = {0, 0};
  Window preload_[2];
  uint32_t last_[2] = {0, 0};
  std::vector<uint32_t> memory_;
  std::set<uint32_t> corrupted_;
  std::map<uint64_t, Expected> results_;
  std::set<uint64_t> faults_;
  std::set<uint64_t> parity_;
  std::map<uint64_t, uint32_t> reads_;
  int passed_ = 0;
  int failed_ = 0;
  int rows_ = 0;
  int overflows_ = 0;
  int underflows_ = 0;
  int renormalised_ = 0;
  int term_faults_ = 0;
};

void Bench::corrupt(uint32_t word, int bit) {
  corrupted_.insert(word);
  if (bit < 32) memory_[word] ^= 1u << bit;
  uint32_t block = word >> 9;
  uint32_t index = word & 511;
  VlUnpacked<QData, 512>* blocks[4] = {
      &dut_->rootp->lane__DOT__coef__DOT__g_block__BRA__0__KET____DOT__memory,
      &dut_->rootp->lane__DOT__coef__DOT__g_block__BRA__1__KET____DOT__memory,
      &dut_->rootp->lane__DOT__coef__DOT__g_block__BRA__2__KET____DOT__memory,
      &dut_->rootp->lane__DOT__coef__DOT__g_block__BRA__3__KET____DOT__memory};
  (*blocks[block])[index] ^= QData(1) << bit;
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
  // every topology gets its own flavor, with paired columns for cancellation
  for (unsigned topology = 0; topology < 32; topology++) {
    unsigned flavor = topology % 7;
    for (unsigned slot = 0; slot < 2; slot++) {
      uint32_t previous = 0;
      for (unsigned c = 0; c < 32; c++) {
        uint32_t value = random_coefficient(random, flavor);
        if (topology % 5 == 2 && (c % 2) == 1) value = previous ^ kSignBit;
        bench.load(coefficient_word(topology, slot, c), value);
        previous = value;
      }
    }
  }

  int columns = 28;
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
  bench.corrupt(coefficient_word(11, 0, 2), 33);
  bench.corrupt(coefficient_word(11, 1, 0), 0);
  bench.step(11, 4, random_operands(random, 4, 0, bench), false, "parity");
  bench.finish();

  bench.print_coverage();
  std::printf("%d passed, %d failed\n", bench.passed(), bench.failed());
  return bench.failed() ? 1 : 0;
}
