// Input multiplier against the host's binary32 multiply
#include <cmath>
#include <random>

#include "check.hpp"
#include "lunette/model.hpp"

using namespace lunette;

namespace {

uint32_t flush(uint32_t bits) {
  return ((bits >> 23) & 0xFF) == 0 ? bits & kSignBit : bits;
}

// Rounds the exact product with an unbounded exponent, then applies the
// range rules. The host's float conversion rounds the significand.
uint32_t oracle(uint32_t a, uint32_t b, bool* fault) {
  *fault = false;
  uint32_t sign = (a ^ b) & kSignBit;
  if (((a >> 23) & 0xFF) == 0xFF || ((b >> 23) & 0xFF) == 0xFF) {
    *fault = true;
    return sign;
  }
  double product = double(to_float(flush(a))) * double(to_float(flush(b)));
  if (product == 0) return sign;
  int exponent;
  double fraction = std::frexp(std::fabs(product), &exponent);
  float rounded = float(fraction);
  double value = std::ldexp(double(rounded), exponent);
  int biased;
  std::frexp(value, &biased);
  biased += 126;
  if (biased >= 255) {
    *fault = true;
    return sign | 0x7F800000;
  }
  if (biased <= 0) return sign;
  return sign | to_bits(float(value));
}

}  // namespace

TEST(fmul_random_against_host) {
  std::mt19937_64 random(3);
  int compared_with_host = 0;
  for (int i = 0; i < 200000; i++) {
    uint32_t a = uint32_t(random());
    uint32_t b = uint32_t(random());
    if (i % 2) {
      // products near the normal range boundaries
      a = (a & 0x807FFFFF) | uint32_t(1 + random() % 254) << 23;
      unsigned target = (random() & 1) ? 1 + random() % 6 : 250 + random() % 8;
      int exponent_b = int(target) + 127 - int((a >> 23) & 0xFF);
      if (exponent_b < 1 || exponent_b > 254) continue;
      b = (b & 0x807FFFFF) | uint32_t(exponent_b) << 23;
    }
    bool fault = false;
    uint32_t result = fmul(a, b, &fault);
    bool expected_fault;
    uint32_t expected = oracle(a, b, &expected_fault);
    CHECK_EQ(result, expected);
    CHECK(fault == expected_fault);

    float host = to_float(flush(a)) * to_float(flush(b));
    if (std::isnormal(host) && ((expected >> 23) & 0xFF) != 0 &&
        ((expected >> 23) & 0xFF) != 0xFF) {
      CHECK_EQ(result, to_bits(host));
      compared_with_host++;
    }
  }
  CHECK(compared_with_host > 100000);
}

TEST(fmul_directed) {
  bool fault = false;
  CHECK_EQ(fmul(to_bits(1.5f), to_bits(-2.0f), &fault), to_bits(-3.0f));
  CHECK(!fault);
  CHECK_EQ(fmul(to_bits(125.0f), to_bits(0.008f), &fault),
           to_bits(125.0f * 0.008f));

  // subnormal operand and signed zeros
  CHECK_EQ(fmul(0x00000001, to_bits(1e30f), &fault), 0u);
  CHECK_EQ(fmul(0x80000001, to_bits(1e30f), &fault), kSignBit);
  CHECK_EQ(fmul(to_bits(-0.0f), to_bits(5.0f), &fault), kSignBit);
  CHECK(!fault);

  // underflow to a signed zero, the smallest normal survives
  CHECK_EQ(fmul(to_bits(0x1p-70f), to_bits(-0x1p-60f), &fault), kSignBit);
  CHECK_EQ(fmul(to_bits(0x1p-70f), to_bits(0x1p-56f), &fault), 0x00800000u);
  CHECK(!fault);

  // rounded up from just below the smallest normal
  CHECK_EQ(fmul(to_bits(1.0f - 0x1p-23f), 0x00800001, &fault), 0x00800000u);
  // exactly representable below it, where subnormal rounding would give 2^-126
  CHECK_EQ(fmul(to_bits(1.0f - 0x1p-24f), to_bits(0x1p-126f), &fault), 0u);
  CHECK(!fault);

  // overflow and special operands
  CHECK_EQ(fmul(to_bits(0x1p100f), to_bits(-0x1p30f), &fault), 0xFF800000u);
  CHECK(fault);
  fault = false;
  CHECK_EQ(fmul(0x7F800000, to_bits(2.0f), &fault), 0u);
  CHECK(fault);
  fault = false;
  CHECK_EQ(fmul(to_bits(-2.0f), 0x7FC00000, &fault), kSignBit);
  CHECK(fault);
  fault = false;
  CHECK_EQ(fmul(0x7FC00000, 0, &fault), 0u);
  CHECK(fault);

  // ties to even in the product
  fault = false;
  uint32_t a = to_bits(1.0f + 0x1p-23f);
  uint32_t b = to_bits(1.0f + 0x1p-1f);
  CHECK_EQ(fmul(a, b, &fault), to_bits(to_float(a) * to_float(b)));
}
