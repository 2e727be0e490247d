// Lane accumulator: directed cases and random rows against exact sums
#include <cmath>
#include <random>

#include "check.hpp"
#include "exact.hpp"

using namespace lunette;

namespace {

uint32_t f(float value) { return to_bits(value); }

uint32_t make_float(unsigned sign, unsigned exponent, uint32_t fraction) {
  return sign << 31 | exponent << 23 | (fraction & 0x7FFFFF);
}

struct Row {
  Window preload;
  std::vector<std::pair<uint32_t, uint32_t>> terms;
};

RowResult run_row(const Row& row, unsigned mode, Window* final_window) {
  LaneAccumulator lane;
  lane.start(row.preload);
  for (const auto& term : row.terms) lane.add(term.first, term.second);
  if (final_window) *final_window = lane.window();
  return lane.finish(mode);
}

exact::Big exact_sum(const Row& row) {
  exact::Big sum = exact::window(row.preload);
  for (const auto& term : row.terms) sum += exact::term(term.first, term.second);
  return sum;
}

// Every row: the result is the correctly rounded final window, the residual
// is the window minus the result, and the loss to truncation is bounded.
void check_row(const Row& row, bool expect_exact) {
  Window window;
  RowResult result = run_row(row, kFeedback, &window);
  RowEnd end = round_window(window);
  exact::Big in_window = exact::window(window);
  exact::Big sum = exact_sum(row);
  exact::Rounded rounded = exact::round(in_window);

  CHECK_EQ(result.result, rounded.bits);
  CHECK(end.overflow == rounded.overflow);
  if (expect_exact) {
    CHECK(in_window == sum);
    CHECK_EQ(result.result, exact::round(sum).bits);
  }

  exact::Big loss = sum - in_window;
  if (loss.negative()) loss = -loss;
  exact::Big bound = exact::Big::from(int128(2 * 33), 16 * window.q);
  CHECK(loss < bound);

  if (!end.overflow && !end.underflow) {
    exact::Big rounded_window =
        exact::Big::from(window.value - end.residual, 16 * window.q);
    CHECK(rounded_window == exact::value_of(result.result));
  }
  if (end.underflow) CHECK(end.residual == window.value);
}

uint32_t random_operand(std::mt19937_64& random, int exponent_low,
                        int exponent_high) {
  std::uniform_int_distribution<int> exponent(exponent_low, exponent_high);
  return make_float(unsigned(random() & 1), unsigned(exponent(random)),
                    uint32_t(random()));
}

}  // namespace

TEST(lane_single_products_match_host) {
  std::mt19937_64 random(1);
  for (int i = 0; i < 20000; i++) {
    uint32_t a = random_operand(random, 1, 254);
    uint32_t x = random_operand(random, 1, 254);
    Row row;
    row.terms.push_back({a, x});
    Window window;
    RowResult result = run_row(row, 0, &window);
    double product = double(to_float(a)) * double(to_float(x));
    float host = float(product);
    if (std::isinf(host) || std::fabs(product) < 0x1p-126) continue;
    CHECK_EQ(result.result, to_bits(host));
  }
}

TEST(lane_term_format) {
  Term term = make_term(kOne, kOne);
  CHECK_EQ(term.q, 15);
  CHECK(term.value == int128(uint64_t(1) << 46) << (12 + 3));
  CHECK(!term.fault);

  Term negative = make_term(f(-1.0f), kOne);
  CHECK(negative.value == -term.value);

  Term smallest = make_term(make_float(0, 1, 0), make_float(0, 1, 0));
  CHECK_EQ(smallest.q, 0);
  CHECK(smallest.value == int128(uint64_t(1) << 46) << 3);

  Term largest = make_term(0x7F7FFFFF, 0x7F7FFFFF);
  CHECK_EQ(largest.q, 31);
  CHECK(largest.value < int128(1) << 66);
  CHECK(largest.value > 0);
}

TEST(lane_flushes_subnormal_operands) {
  uint32_t subnormal = make_float(0, 0, 0x400000);
  Term term = make_term(subnormal, f(3.0f));
  CHECK(term.value == 0);
  CHECK_EQ(term.q, 0);
  CHECK(!term.fault);

  Row row;
  row.terms = {{subnormal, kOne}, {f(2.5f), kOne}, {kOne, make_float(1, 0, 1)}};
  RowResult result = run_row(row, 0, nullptr);
  CHECK_EQ(result.result, f(2.5f));
  CHECK(!result.fault);
}

TEST(lane_inf_and_nan_fault_and_count_as_zero) {
  const uint32_t specials[] = {0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                               0xFFFFFFFF};
  for (uint32_t special : specials) {
    Row row;
    row.terms = {{f(1.5f), kOne}, {special, kOne}, {f(0.25f), f(2.0f)}};
    RowResult result = run_row(row, 0, nullptr);
    CHECK_EQ(result.result, f(2.0f));
    CHECK(result.fault);

    Row operand;
    operand.terms = {{f(1.5f), special}, {0, special}};
    RowResult second = run_row(operand, 0, nullptr);
    CHECK_EQ(second.result, 0u);
    CHECK(second.fault);
  }
}

TEST(lane_cancellation_heavy_rows) {
  // big terms cancel exactly and leave the small ones
  Row row;
  row.terms = {{f(1048576.0f), f(3.0f)},     {f(-0.0009765625f), f(7.0f)},
               {f(-1048576.0f), f(1.0f)},    {f(1.0f + 0x1p-23f), f(1.0f)},
               {f(-2097152.0f), f(1.0f)},    {f(-1.0f), f(1.0f)},
               {f(0x1p-20f), f(1.5f)}};
  check_row(row, true);
  Window window;
  RowResult result = run_row(row, 0, &window);
  double expected = 0x1p-23 - 0.0009765625 * 7.0 + 0x1p-20 * 1.5;
  CHECK_EQ(result.result, to_bits(float(expected)));

  // near cancellation of two rounded products, exact in the window
  Row near;
  near.terms = {{f(0.1f), f(3.0f)}, {f(-0.3f), f(1.0f)}};
  check_row(near, true);
  CHECK_EQ(run_row(near, 0, nullptr).result,
           to_bits(float(double(0.1f) * 3.0 - double(0.3f))));

  // a term 8 coarse steps below the running maximum is dropped
  Row dropped;
  dropped.terms = {{f(1e30f), kOne}, {f(-1e30f), kOne}, {f(1e-10f), kOne}};
  CHECK_EQ(run_row(dropped, 0, nullptr).result, 0u);
  Row first;
  first.terms = {{f(1e-10f), kOne}, {f(1e30f), kOne}, {f(-1e30f), kOne}};
  CHECK_EQ(run_row(first, 0, nullptr).result, 0u);
}

TEST(lane_full_rows_at_largest_magnitudes) {
  // 32 terms of the largest significand product with the largest fine shift
  uint32_t a = make_float(0, 127 + 8, 0x7FFFFF);
  uint32_t x = make_float(0, 127 + 11, 0x7FFFFF);
  CHECK_EQ((int(((a >> 23) & 0xFF) + ((x >> 23) & 0xFF)) - 2) & 15, 15);
  for (unsigned sign = 0; sign < 2; sign++) {
    Row row;
    for (int c = 0; c < 32; c++) row.terms.push_back({a | sign << 31, x});
    check_row(row, true);
    Window window;
    run_row(row, 0, &window);
    int128 magnitude = window.value < 0 ? -window.value : window.value;
    CHECK(magnitude > int128(31) << 66);
    CHECK(magnitude < int128(1) << 71);
  }

  // largest terms overflow
  Row big;
  for (int c = 0; c < 32; c++) big.terms.push_back({0x7F7FFFFF, 0x7F7FFFFF});
  RowResult overflow = run_row(big, kKeepState | kFeedback, nullptr);
  CHECK_EQ(overflow.result, 0x7F800000u);
  CHECK(overflow.fault);
  CHECK(overflow.preload.value == 0);
  CHECK_EQ(overflow.preload.q, 0);

  // sixteen terms just under 2^123 sum to just under 2^127, no overflow
  Row top;
  for (int c = 0; c < 16; c++)
    top.terms.push_back({make_float(0, 127 + 61, 0x7FFFFF),
                         make_float(0, 127 + 61, 0)});
  check_row(top, true);
  RowResult below = run_row(top, 0, nullptr);
  CHECK(!below.fault);
  CHECK_EQ(below.result, make_float(0, 127 + 126, 0x7FFFFF));

  // one more carries the sum over 2^128
  top.terms.push_back({make_float(0, 127 + 127, 0), kOne});
  RowResult over = run_row(top, 0, nullptr);
  CHECK(over.fault);
  CHECK_EQ(over.result, 0x7F800000u);

  Row negative;
  negative.terms = {{0xFF7FFFFF, 0x40000000}};
  RowResult negative_overflow = run_row(negative, 0, nullptr);
  CHECK_EQ(negative_overflow.result, 0xFF800000u);
  CHECK(negative_overflow.fault);
}

TEST(lane_underflow_gives_positive_zero_and_keeps_window) {
  Row row;
  row.terms = {{f(-0x1p-100f), f(0x1p-40f)}};
  Window window;
  RowResult result = run_row(row, kFeedback, &window);
  CHECK_EQ(result.result, 0u);
  CHECK(!result.fault);
  RowEnd end = round_window(window);
  CHECK(end.underflow);
  CHECK(end.residual == window.value);
  CHECK(result.preload.value == window.value);

  // the smallest normal result is not an underflow
  Row smallest;
  smallest.terms = {{f(0x1p-63f), f(0x1p-63f)}};
  CHECK_EQ(run_row(smallest, 0, nullptr).result, 0x00800000u);

  // a sum just below it rounds up across the boundary
  Row boundary;
  boundary.terms = {{f(0x1p-63f), f(0x1p-63f)},
                    {f(-0x1p-76f), f(0x1p-76f)}};
  check_row(boundary, true);
  CHECK_EQ(run_row(boundary, 0, nullptr).result, 0x00800000u);

  // the underflowed window feeds back until the row becomes normal
  LaneAccumulator lane;
  Window preload;
  uint32_t last = 0;
  int steps = 0;
  for (; steps < 10 && last == 0; steps++) {
    lane.start(preload);
    lane.add(f(0x1p-64f), f(0x1p-64f));
    RowResult next = lane.finish(kFeedback);
    preload = next.preload;
    last = next.result;
  }
  CHECK_EQ(steps, 4);
  CHECK_EQ(last, 0x00800000u);
}

TEST(lane_ties_to_even) {
  struct Case {
    float high;
    float low;
    uint32_t expected;
  };
  const Case cases[] = {
      {1.0f, 0x1p-24f, f(1.0f)},
      {1.0f, 3 * 0x1p-24f, f(1.0f + 0x1p-22f)},
      {1.0f + 0x1p-23f, 0x1p-24f, f(1.0f + 0x1p-22f)},
      {1.0f, 0x1p-24f + 0x1p-40f, f(1.0f + 0x1p-23f)},
      {2.0f - 0x1p-23f, 0x1p-24f, f(2.0f)},
      {-1.0f, -0x1p-24f, f(-1.0f)},
      {-(2.0f - 0x1p-23f), -0x1p-24f, f(-2.0f)},
  };
  for (const Case& item : cases) {
    Row row;
    row.terms = {{f(item.high), kOne}, {f(item.low), kOne}};
    check_row(row, true);
    CHECK_EQ(run_row(row, 0, nullptr).result, item.expected);
  }

  // the carry out of the significand moves the residual to the new exponent
  Row carry;
  carry.terms = {{f(2.0f - 0x1p-23f), kOne}, {f(0x1p-24f), kOne}};
  Window window;
  run_row(carry, 0, &window);
  RowEnd end = round_window(window);
  CHECK(exact::Big::from(end.residual, 16 * window.q) ==
        exact::value_of(f(-0x1p-24f)));
}

TEST(lane_residual_feedback_on_and_off) {
  // an increment of a quarter ulp per step on a kept state
  const uint32_t increment = f(0x1p-25f);
  for (unsigned mode : {unsigned(kKeepState), unsigned(kKeepState | kFeedback)}) {
    LaneAccumulator lane;
    lane.start();
    lane.add(kOne, kOne);
    Window preload = lane.finish(mode).preload;
    uint32_t result = 0;
    for (int n = 1; n <= 1000; n++) {
      lane.start(preload);
      lane.add(increment, kOne);
      RowResult row = lane.finish(mode);
      preload = row.preload;
      result = row.result;
      if (mode & kFeedback) {
        double exact_value = 1.0 + n * 0x1p-25;
        CHECK_EQ(result, to_bits(float(exact_value)));
      } else {
        CHECK_EQ(result, kOne);
      }
    }
  }

  // feedback alone keeps the running sum of the results within an ulp
  LaneAccumulator lane;
  Window preload;
  double total = 0;
  const float value = 0.1f;
  for (int n = 1; n <= 5000; n++) {
    lane.start(preload);
    lane.add(f(value), f(1.0f / 3.0f));
    RowResult row = lane.finish(kFeedback);
    preload = row.preload;
    total += double(to_float(row.result));
    double exact_total = n * double(value) * double(1.0f / 3.0f);
    CHECK(std::fabs(total - exact_total) <= 0x1p-27);
  }

  // without feedback the residual is dropped
  lane.start();
  lane.add(f(value), f(1.0f / 3.0f));
  RowResult plain = lane.finish(0);
  CHECK(plain.preload.value == 0);
  CHECK_EQ(plain.preload.q, 0);
}

TEST(lane_keep_state_preload) {
  const uint32_t values[] = {f(1.0f), f(-3.75f), f(1e-30f), f(6.02e23f),
                             0x00800000, 0x7F7FFFFF, f(-0.0f)};
  for (uint32_t value : values) {
    LaneAccumulator lane;
    lane.start();
    lane.add(value, kOne);
    RowResult initial = lane.finish(kKeepState);
    uint32_t expected = value == f(-0.0f) ? 0u : value;
    CHECK_EQ(initial.result, expected);
    lane.start(initial.preload);
    RowResult again = lane.finish(kKeepState);
    CHECK_EQ(again.result, expected);
    CHECK(exact::window(again.preload) == exact::value_of(expected));
  }

  // keep-state preload of a rounded row is the rounded result, not the window
  LaneAccumulator lane;
  lane.start();
  lane.add(f(1.0f), kOne);
  lane.add(f(0x1p-25f), kOne);
  RowResult row = lane.finish(kKeepState);
  CHECK_EQ(row.result, kOne);
  CHECK(exact::window(row.preload) == exact::value_of(kOne));
  RowResult full = lane.finish(kKeepState | kFeedback);
  CHECK(exact::window(full.preload) ==
        exact::value_of(kOne) + exact::value_of(f(0x1p-25f)));
}

TEST(lane_preload_renormalisation) {
  const int128 limit = int128(1) << 66;
  struct Case {
    int128 value;
    bool shifted;
  };
  const Case cases[] = {{limit - 1, false}, {limit, true},
                        {-limit + 1, false}, {-limit, true},
                        {limit * 31 + 12345, true}, {-(limit * 17) - 1, true}};
  for (const Case& item : cases) {
    Window window = renormalise(item.value, 7);
    if (item.shifted) {
      CHECK_EQ(window.q, 8);
      CHECK(window.value == item.value >> 16);
    } else {
      CHECK_EQ(window.q, 7);
      CHECK(window.value == item.value);
    }
  }
  Window zero = renormalise(0, 9);
  CHECK_EQ(zero.q, 0);
  CHECK(zero.value == 0);

  // a full row with keep and feedback renormalises its preload
  uint32_t a = make_float(0, 127 + 8, 0x7FFFFF);
  uint32_t x = make_float(0, 127 + 11, 0x7FFFFF);
  LaneAccumulator lane;
  lane.start();
  for (int c = 0; c < 20; c++) lane.add(a, x);
  Window window = lane.window();
  RowResult row = lane.finish(kKeepState | kFeedback);
  CHECK_EQ(row.preload.q, window.q + 1);
  CHECK(row.preload.value == window.value >> 16);

  // a cancelled keep-state row preloads zero at coarse exponent 0
  lane.start();
  lane.add(a, x);
  lane.add(a ^ kSignBit, x);
  RowResult cancelled = lane.finish(kKeepState | kFeedback);
  CHECK(cancelled.preload.value == 0);
  CHECK_EQ(cancelled.preload.q, 0);
}

TEST(lane_shift_rules) {
  const int128 value = -(int128(0x123456789ABCDEFll) << 20) - 77;
  for (int d = 0; d <= 4; d++) CHECK(shr(value, d) == value >> (16 * d));
  CHECK(shr(value, 5) == 0);
  CHECK(shr(value, 31) == 0);
  CHECK(shr(int128(-1), 4) == -1);
  CHECK(wrap72(int128(1) << 71) == -(int128(1) << 71));
  CHECK(wrap72((int128(1) << 71) - 1) == (int128(1) << 71) - 1);
}

TEST(lane_random_rows_same_coarse_exponent) {
  std::mt19937_64 random(7);
  for (int i = 0; i < 100000; i++) {
    int q = int(random() % 32);
    Row row;
    int count = 1 + int(random() % 32);
    for (int c = 0; c < count; c++) {
      int sum = std::min(508, 16 * q + 2 + int(random() % 16));
      int low = std::max(1, sum - 254);
      int high = std::min(254, sum - 1);
      int exponent_a = low + int(random() % uint64_t(high - low + 1));
      uint32_t a = make_float(unsigned(random() & 1), unsigned(exponent_a),
                              uint32_t(random()));
      uint32_t x = make_float(unsigned(random() & 1),
                              unsigned(sum - exponent_a), uint32_t(random()));
      if (random() % 4 == 0 && !row.terms.empty()) {
        // cancel an earlier term up to its last few bits
        a = row.terms.back().first ^ kSignBit;
        x = row.terms.back().second ^ uint32_t(random() % 8);
      }
      row.terms.push_back({a, x});
    }
    if (count < 32 && random() % 2) {
      row.preload.q = q;
      row.preload.value = int128(random() >> 1) << int(random() % 3);
      if (random() & 1) row.preload.value = -row.preload.value;
    }
    check_row(row, true);
  }
}

TEST(lane_random_rows_mixed_exponents) {
  std::mt19937_64 random(11);
  for (int i = 0; i < 100000; i++) {
    Row row;
    int count = 1 + int(random() % 32);
    int centre = 20 + int(random() % 215);
    int spread = 1 + int(random() % 40);
    for (int c = 0; c < count; c++) {
      int kind = int(random() % 16);
      uint32_t a = random_operand(random, std::max(1, centre - spread),
                                  std::min(254, centre + spread));
      uint32_t x = random_operand(random, 100, 154);
      if (kind == 0) x = 0;
      if (kind == 1) a = make_float(unsigned(random() & 1), 0, uint32_t(random()));
      if (kind == 2) x = kOne;
      row.terms.push_back({a, x});
    }
    if (count < 32 && random() % 3 == 0) {
      row.preload.q = int(random() % 32);
      row.preload.value = int128(random() >> 2) << int(random() % 3);
      if (random() & 1) row.preload.value = -row.preload.value;
    }
    check_row(row, false);
  }
}

TEST(lane_slow_state_drift_needs_feedback) {
  // 700 V on a bleeder decaying by 1.493e-7 per step, stored as A - I
  const double decay = -1.493e-7;
  const uint32_t coefficient = to_bits(float(decay));
  const double full_scale = 700.0;
  double worst[2] = {};
  for (int feedback = 0; feedback < 2; feedback++) {
    unsigned mode = kKeepState | (feedback ? unsigned(kFeedback) : 0u);
    LaneAccumulator lane;
    lane.start();
    lane.add(to_bits(700.0f), kOne);
    RowResult row = lane.finish(mode);
    double reference = 700.0;
    for (int step = 0; step < 100000; step++) {
      lane.start(row.preload);
      lane.add(coefficient, row.result);
      row = lane.finish(mode);
      reference += decay * reference;
      double error = std::fabs(double(to_float(row.result)) - reference);
      worst[feedback] = std::max(worst[feedback], error / full_scale);
    }
  }
  CHECK(worst[1] < 1e-6);
  CHECK(worst[0] > 1e-4);
}
