// Exact sums in units of 2^-301 for checking the lane
#pragma once

#include <cstdint>

#include "lunette/model.hpp"

namespace exact {

using lunette::int128;

constexpr int kLimbs = 12;

struct Big {
  uint64_t limb[kLimbs] = {};

  static Big from(int128 value, int shift) {
    Big big;
    big.limb[0] = uint64_t(value);
    big.limb[1] = uint64_t(value >> 64);
    uint64_t fill = value < 0 ? ~uint64_t(0) : 0;
    for (int i = 2; i < kLimbs; i++) big.limb[i] = fill;
    return big.shifted(shift);
  }

  Big shifted(int shift) const {
    Big out;
    int words = shift / 64;
    int bits = shift % 64;
    for (int i = kLimbs - 1; i >= 0; i--) {
      int source = i - words;
      if (source < 0) continue;
      uint64_t value = limb[source] << bits;
      if (bits && source > 0) value |= limb[source - 1] >> (64 - bits);
      out.limb[i] = value;
    }
    return out;
  }

  Big& operator+=(const Big& other) {
    unsigned carry = 0;
    for (int i = 0; i < kLimbs; i++) {
      unsigned __int128 sum =
          (unsigned __int128)limb[i] + other.limb[i] + carry;
      limb[i] = uint64_t(sum);
      carry = unsigned(sum >> 64);
    }
    return *this;
  }

  Big operator-() const {
    Big out;
    for (int i = 0; i < kLimbs; i++) out.limb[i] = ~limb[i];
    Big one;
    one.limb[0] = 1;
    out += one;
    return out;
  }

  Big operator+(const Big& other) const {
    Big out = *this;
    out += other;
    return out;
  }

  Big operator-(const Big& other) const {
    Big out = *this;
    out += -other;
    return out;
  }

  bool negative() const { return limb[kLimbs - 1] >> 63; }

  bool zero() const {
    for (uint64_t value : limb)
      if (value) return false;
    return true;
  }

  bool operator==(const Big& other) const {
    for (int i = 0; i < kLimbs; i++)
      if (limb[i] != other.limb[i]) return false;
    return true;
  }

  bool operator<(const Big& other) const {
    Big difference = *this - other;
    return difference.negative();
  }

  int leading_one() const {
    for (int i = kLimbs - 1; i >= 0; i--)
      if (limb[i]) return 64 * i + 63 - __builtin_clzll(limb[i]);
    return -1;
  }

  bool bit(int position) const {
    if (position < 0) return false;
    return (limb[position / 64] >> (position % 64)) & 1;
  }

  bool any_below(int position) const {
    for (int i = 0; i < position; i++)
      if (bit(i)) return true;
    return false;
  }

  uint64_t bits(int low, int count) const {
    uint64_t value = 0;
    for (int i = 0; i < count; i++)
      value |= uint64_t(bit(low + i)) << i;
    return value;
  }
};

inline Big term(uint32_t a, uint32_t x) {
  unsigned exponent_a = (a >> 23) & 0xFF;
  unsigned exponent_x = (x >> 23) & 0xFF;
  if (exponent_a == 0 || exponent_x == 0 || exponent_a == 255 ||
      exponent_x == 255)
    return Big();
  uint64_t product = uint64_t((a & 0x7FFFFF) | 0x800000) *
                     uint64_t((x & 0x7FFFFF) | 0x800000);
  int128 value = int128(product);
  if ((a ^ x) >> 31) value = -value;
  return Big::from(value, int(exponent_a + exponent_x) + 1);
}

inline Big window(const lunette::Window& window) {
  return Big::from(window.value, 16 * window.q);
}

inline Big value_of(uint32_t bits) {
  unsigned exponent = (bits >> 23) & 0xFF;
  if (exponent == 0) return Big();
  int128 significand = (bits & 0x7FFFFF) | 0x800000;
  if (bits >> 31) significand = -significand;
  return Big::from(significand, int(exponent) + 151);
}

struct Rounded {
  uint32_t bits = 0;
  bool overflow = false;
  bool underflow = false;
};

// Round to nearest even, with the lane's overflow and underflow rules
inline Rounded round(const Big& sum) {
  Rounded out;
  if (sum.zero()) return out;
  bool negative = sum.negative();
  Big n = negative ? -sum : sum;
  int p = n.leading_one();
  uint64_t significand;
  if (p <= 23) {
    significand = n.bits(0, 24) << (23 - p);
  } else {
    int k = p - 23;
    significand = n.bits(k, 24);
    bool round_bit = n.bit(k - 1);
    bool sticky = n.any_below(k - 1);
    if (round_bit && (sticky || (significand & 1))) significand++;
    if (significand >> 24) {
      significand >>= 1;
      p++;
    }
  }
  int exponent = p - 174;
  uint32_t sign = negative ? 0x80000000u : 0;
  if (exponent >= 255) {
    out.overflow = true;
    out.bits = sign | 0x7F800000;
  } else if (exponent <= 0) {
    out.underflow = true;
  } else {
    out.bits = sign | uint32_t(exponent) << 23 | uint32_t(significand & 0x7FFFFF);
  }
  return out;
}

}  // namespace exact
