// Switch groups, counts, sine table, parity, DAC scaling and encoder
#include <cmath>
#include <random>

#include "check.hpp"
#include "lunette/model.hpp"

using namespace lunette;

namespace {

uint32_t f(float value) { return to_bits(value); }

LegCount count(int n_up, int n_lo, int n_off, bool up_end, bool lo_end) {
  return LegCount{uint8_t(n_up), uint8_t(n_lo), uint8_t(n_off), up_end, lo_end};
}

unsigned leg(unsigned previous, const LegCount& counts, float current,
             float low, float high) {
  GroupConfig config = GroupConfig::decode(kLeg, f(0.5f), f(1.0f));
  return next_group_state(config, previous, counts, f(current), f(low),
                          f(high));
}

unsigned diode(unsigned previous, float current, float high) {
  GroupConfig config = GroupConfig::decode(kDiode, f(0.5f), f(1.0f));
  return next_group_state(config, previous, count(0, 0, 125, false, false),
                          f(current), 0, f(high));
}

}  // namespace

TEST(group_leg_rules_in_order) {
  const LegCount idle = count(0, 0, 125, false, false);
  CHECK_EQ(leg(kBlocked, count(60, 60, 5, true, false), 9, -9, 9), kUpper);
  CHECK_EQ(leg(kUpper, count(60, 60, 5, false, true), -9, -9, 9), kLower);
  CHECK_EQ(leg(kLower, count(0, 0, 0, true, true), 0, 0, 0), kUpper);

  CHECK_EQ(leg(kUpper, idle, 0.6f, -9, 9), kLower);
  CHECK_EQ(leg(kLower, idle, 0.6f, -9, 9), kLower);
  CHECK_EQ(leg(kLower, idle, -0.6f, -9, 9), kUpper);
  CHECK_EQ(leg(kUpper, idle, 0.5f, -9, 9), kBlocked);
  CHECK_EQ(leg(kUpper, idle, -0.5f, -9, 9), kBlocked);
  CHECK_EQ(leg(kUpper, count(10, 0, 115, false, false), 0, -9, 9), kBlocked);

  CHECK_EQ(leg(kBlocked, idle, 9, -1.5f, 9), kLower);
  CHECK_EQ(leg(kBlocked, idle, 9, -1.0f, 1.5f), kUpper);
  CHECK_EQ(leg(kBlocked, idle, 9, -1.0f, 1.0f), kBlocked);
  CHECK_EQ(leg(kBlocked, count(3, 2, 120, false, false), 0, 0, 0), kLower);
  CHECK_EQ(leg(kBlocked, count(0, 2, 123, false, false), 0, 0, 0), kUpper);
  CHECK_EQ(leg(kBlocked, idle, 0, 0, 0), kBlocked);
}

TEST(group_zero_never_passes_a_threshold) {
  GroupConfig config = GroupConfig::decode(kLeg, 0, 0);
  const LegCount idle = count(0, 0, 125, false, false);
  for (uint32_t zero : {0u, kSignBit}) {
    CHECK_EQ(next_group_state(config, kUpper, idle, zero, zero, zero),
             kBlocked);
    CHECK_EQ(next_group_state(config, kBlocked, idle, zero, zero, zero),
             kBlocked);
  }
  GroupConfig lone = GroupConfig::decode(kDiode, 0, 0);
  CHECK_EQ(next_group_state(lone, kUpper, idle, kSignBit, 0, kSignBit),
           kBlocked);
  CHECK_EQ(next_group_state(lone, kBlocked, idle, 0, 0, 0), kBlocked);
  CHECK_EQ(next_group_state(lone, kBlocked, idle, 0, 0, 1), kUpper);
}

TEST(group_diode_and_unused) {
  CHECK_EQ(diode(kUpper, 0.6f, 0), kUpper);
  CHECK_EQ(diode(kUpper, 0.5f, 9), kBlocked);
  CHECK_EQ(diode(kBlocked, 9, 1.5f), kUpper);
  CHECK_EQ(diode(kBlocked, 9, 1.0f), kBlocked);
  GroupConfig unused = GroupConfig::decode(kUnused, 0, 0);
  CHECK_EQ(next_group_state(unused, kUpper, count(125, 0, 0, true, false), 0,
                            0, 0),
           kBlocked);
}

TEST(group_config_fields_and_key) {
  uint32_t word = 1u | 7u << 2 | 2u << 6 | 19u << 8 | 21u << 16 | 23u << 24;
  GroupConfig config = GroupConfig::decode(word, 1, 2);
  CHECK_EQ(config.kind, 1u);
  CHECK_EQ(config.leg, 7u);
  CHECK_EQ(config.initial, 2u);
  CHECK_EQ(config.current_row, 19u);
  CHECK_EQ(config.low_row, 21u);
  CHECK_EQ(config.high_row, 23u);
  unsigned states[kGroups] = {1, 2, 0, 2};
  CHECK_EQ(group_key(states), 0x89u);
}

TEST(dead_time_corrected_counts) {
  LegCount counts = count(40, 75, 10, false, true);
  CHECK_EQ(corrected_count(counts, 1.0f), 40);
  CHECK_EQ(corrected_count(counts, 0.0f), 40);
  CHECK_EQ(corrected_count(counts, -0.0f), 40);
  CHECK_EQ(corrected_count(counts, -1e-30f), 50);
  CHECK_EQ(corrected_count(counts, -2.0), 50);
}

TEST(sine_table_entries) {
  CHECK_EQ(kSineTable[0], 0u);
  CHECK_EQ(kSineTable[256], kOne);
  CHECK_EQ(kSineTable[512], 0u);
  CHECK_EQ(kSineTable[768], kOne | kSignBit);
  for (int k = 0; k < kSineEntries; k++) {
    double exact = std::sin(2.0 * M_PI * k / kSineEntries);
    double entry = double(to_float(kSineTable[k]));
    double ulp = std::ldexp(1.0, std::ilogb(std::fabs(exact) + 1e-300) - 23);
    CHECK(std::fabs(entry - exact) <= 0.5 * ulp + 1e-15);
  }
  CHECK_EQ(sine_at(0x40000000, 0), kOne);
  CHECK_EQ(sine_at(0, 3), kOne);
  CHECK_EQ(sine_at(0, 1), kSineTable[341]);
  CHECK_EQ(sine_at(0, 2), kSineTable[682]);
  CHECK_EQ(sine_at(0x003FFFFF, 0), kSineTable[0]);
  CHECK_EQ(sine_at(0xFFC00000, 3), kSineTable[255]);
}

TEST(coefficient_parity) {
  CHECK_EQ(parity_word(0), 0ull);
  CHECK_EQ(parity_word(0x01000000), 0x801000000ull);
  CHECK_EQ(parity_word(0x03070F01), 0x503070F01ull);
  std::mt19937 random(5);
  for (int i = 0; i < 1000; i++) {
    uint64_t word = parity_word(uint32_t(random()));
    CHECK(parity_ok(word));
    CHECK(!parity_ok(word ^ (uint64_t(1) << (random() % 36))));
  }
}

TEST(dac_scaling_edges) {
  const uint16_t mid = 0x8000;
  CHECK_EQ(dac_code(f(1.0f), f(1000.0f), mid).code, 0x8000 + 1000);
  CHECK_EQ(dac_code(f(-1.0f), f(1000.0f), mid).code, 0x8000 - 1000);
  CHECK_EQ(dac_code(f(1.0f), f(-1000.0f), mid).code, 0x8000 - 1000);
  CHECK_EQ(dac_code(f(1.0f), f(1000.0f) | 0x3F, mid).code, 0x8000 + 1000);

  // half up in the rounding shift
  CHECK_EQ(dac_code(f(1.0f), f(2.5f), mid).code, 0x8000 + 3);
  CHECK_EQ(dac_code(f(-1.0f), f(2.5f), mid).code, 0x8000 - 3);
  CHECK_EQ(dac_code(f(1.0f), f(2.4999f), mid).code, 0x8000 + 2);

  // zero, flushed and tiny values give the offset
  CHECK_EQ(dac_code(0, f(1000.0f), mid).code, mid);
  CHECK_EQ(dac_code(kSignBit, f(1000.0f), mid).code, mid);
  CHECK_EQ(dac_code(f(5.0f), 0, 1234).code, 1234);
  CHECK_EQ(dac_code(0x00400000, f(1e30f), mid).code, mid);
  CHECK_EQ(dac_code(f(1e-30f), f(1.0f), mid).code, mid);
  uint32_t at_limit = 100u << 23, gain_at_limit = 125u << 23;
  CHECK_EQ(dac_code(at_limit, gain_at_limit, mid).code, mid);

  // shift of zero or more saturates, and the code clamps
  CHECK_EQ(dac_code(f(1.0f), 161u << 23, mid).code, 65535);
  CHECK_EQ(dac_code(f(-1.0f), 161u << 23, mid).code, 0);
  CHECK_EQ(dac_code(f(1.0f), f(40000.0f), mid).code, 65535);
  CHECK_EQ(dac_code(f(-1.0f), f(40000.0f), mid).code, 0);
  CHECK_EQ(dac_code(f(-1.0f), f(1.0f), 0).code, 0);
  CHECK_EQ(dac_code(f(1.0f), f(1.0f), 65535).code, 65535);
  CHECK_EQ(dac_code(f(1.0f), f(1.0f), 65534).code, 65535);

  // non-numbers
  CHECK(dac_code(0x7F800000, f(1.0f), mid).fault);
  CHECK(dac_code(0xFFC00000, f(1.0f), mid).fault);
  CHECK(dac_code(f(1.0f), 0x7F800000, mid).fault);
  CHECK(!dac_code(0x7F7FFFFF, f(1.0f), mid).fault);
  CHECK_EQ(dac_code(0x7F7FFFFF, f(1.0f), mid).code, 65535);

  // random values against the truncated product in double
  std::mt19937 random(9);
  for (int i = 0; i < 100000; i++) {
    uint32_t x = uint32_t(random()) & 0xBFFFFFFF;
    x = (x & 0x807FFFFF) | uint32_t(100 + random() % 60) << 23;
    uint32_t g = (uint32_t(random()) & 0x807FFFFF) | uint32_t(120 + random() % 30) << 23;
    uint16_t offset = uint16_t(random());
    double truncated_x = std::ldexp(double(((x & 0x7FFFFF) | 0x800000) >> 6),
                                    int((x >> 23) & 0xFF) - 144);
    double truncated_g = std::ldexp(double(((g & 0x7FFFFF) | 0x800000) >> 6),
                                    int((g >> 23) & 0xFF) - 144);
    double magnitude = std::floor(truncated_x * truncated_g + 0.5);
    if (int(((x >> 23) & 0xFF) + ((g >> 23) & 0xFF)) - 288 >= 0) magnitude = 1e9;
    double value = ((x ^ g) & kSignBit) ? offset - magnitude : offset + magnitude;
    double expected = std::min(65535.0, std::max(0.0, value));
    CHECK_EQ(dac_code(x, g, offset).code, uint16_t(expected));
  }
}

TEST(dac_frame_word) {
  CHECK_EQ(dac_frame(0, 0x8000), 0x308000u);
  CHECK_EQ(dac_frame(5, 0x1234), 0x311234u);
  CHECK_EQ(dac_frame(15, 0xFFFF), 0x33FFFFu);
}

TEST(encoder_quadrature) {
  const uint32_t lines = 1000;
  auto angle_of = [&](uint64_t count) {
    return uint32_t(((count << 32) + 4 * lines - 1) / (4 * lines));
  };
  const bool a[4] = {false, true, true, false};
  const bool b[4] = {false, false, true, true};
  for (uint64_t c = 0; c < 12; c++) {
    EncoderLines out = encoder_lines(angle_of(c), lines);
    CHECK(out.a == a[c % 4]);
    CHECK(out.b == b[c % 4]);
    CHECK(out.z == (c == 0));
    EncoderLines before = encoder_lines(angle_of(c + 1) - 1, lines);
    CHECK(before.a == a[c % 4]);
  }
  EncoderLines last = encoder_lines(0xFFFFFFFF, lines);
  CHECK(!last.a && last.b && !last.z);
  EncoderLines off = encoder_lines(0, 0);
  CHECK(!off.a && !off.b && !off.z);
}
