// Lane accumulator and input multiplier
#include "lunette/model.hpp"

#include <algorithm>
#include <cstring>

namespace lunette {

namespace {

using uint128 = unsigned __int128;

int leading_one(uint128 value) {
  uint64_t high = uint64_t(value >> 64);
  if (high) return 127 - __builtin_clzll(high);
  return 63 - __builtin_clzll(uint64_t(value));
}

uint128 magnitude(int128 value) {
  return value < 0 ? uint128(0) - uint128(value) : uint128(value);
}

}  // namespace

float to_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

uint32_t to_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

Term make_term(uint32_t a, uint32_t x) {
  Term term;
  unsigned exponent_a = (a >> 23) & 0xFF;
  unsigned exponent_x = (x >> 23) & 0xFF;
  if (exponent_a == 0xFF || exponent_x == 0xFF) {
    term.fault = true;
    return term;
  }
  if (exponent_a == 0 || exponent_x == 0) return term;

  uint64_t significand_a = (a & 0x7FFFFF) | 0x800000;
  uint64_t significand_x = (x & 0x7FFFFF) | 0x800000;
  uint64_t product = significand_a * significand_x;
  int exponent = int(exponent_a + exponent_x) - 2;
  int fine = exponent & 15;
  term.q = exponent >> 4;

  int128 value = int128(uint128(product << fine) << 3);
  term.value = ((a ^ x) & kSignBit) ? -value : value;
  return term;
}

int128 shr(int128 value, int coarse) {
  if (coarse >= 5) return 0;
  return value >> (16 * coarse);
}

int128 wrap72(int128 value) {
  return int128(uint128(value) << 56) >> 56;
}

void accumulate(Window& window, const Term& term) {
  int q = std::max(window.q, term.q);
  window.value =
      wrap72(shr(window.value, q - window.q) + shr(term.value, q - term.q));
  window.q = q;
}

RowEnd round_window(const Window& window) {
  RowEnd end;
  if (window.value == 0) return end;

  bool negative = window.value < 0;
  uint128 n = magnitude(window.value);
  int p = leading_one(n);
  uint32_t significand;
  int128 residual = 0;
  if (p <= 23) {
    significand = uint32_t(n << (23 - p));
  } else {
    int k = p - 23;
    significand = uint32_t(n >> k);
    uint128 below = n & ((uint128(1) << k) - 1);
    bool round = (n >> (k - 1)) & 1;
    bool sticky = (n & ((uint128(1) << (k - 1)) - 1)) != 0;
    bool increment = round && (sticky || (significand & 1));
    residual = int128(below);
    if (increment) {
      significand++;
      residual -= int128(uint128(1) << k);
    }
    if (significand == (1u << 24)) {
      significand = 1u << 23;
      p++;
    }
    if (negative) residual = -residual;
  }

  int exponent = p + 16 * window.q - 174;
  uint32_t sign = negative ? kSignBit : 0;
  if (exponent >= 255) {
    end.overflow = true;
    end.result = sign | 0x7F800000;
    return end;
  }
  if (exponent <= 0) {
    end.underflow = true;
    end.residual = window.value;
    return end;
  }
  end.result = sign | uint32_t(exponent) << 23 | (significand & 0x7FFFFF);
  end.residual = residual;
  return end;
}

Window renormalise(int128 value, int q) {
  Window window;
  if (value == 0) return window;
  if (magnitude(value) >= (uint128(1) << 66)) {
    window.value = value >> 16;
    window.q = q + 1;
  } else {
    window.value = value;
    window.q = q;
  }
  return window;
}

Window next_preload(const Window& window, const RowEnd& end, unsigned mode) {
  if (end.overflow) return Window();
  bool keep = mode & kKeepState;
  bool feedback = mode & kFeedback;
  int128 value = 0;
  if (keep && feedback)
    value = window.value;
  else if (keep)
    value = window.value - end.residual;
  else if (feedback)
    value = end.residual;
  return renormalise(value, window.q);
}

void LaneAccumulator::start(const Window& preload) {
  window_ = preload;
  fault_ = false;
}

void LaneAccumulator::add(uint32_t a, uint32_t x) {
  Term term = make_term(a, x);
  fault_ = fault_ || term.fault;
  accumulate(window_, term);
}

RowResult LaneAccumulator::finish(unsigned mode) const {
  RowEnd end = round_window(window_);
  RowResult row;
  row.result = end.result;
  row.preload = next_preload(window_, end, mode);
  row.fault = fault_ || end.overflow;
  return row;
}

// A zero product keeps the sign of a * b, so a flushed or faulted operand
// gives a signed zero.
uint32_t fmul(uint32_t a, uint32_t b, bool* fault) {
  uint32_t sign = (a ^ b) & kSignBit;
  unsigned exponent_a = (a >> 23) & 0xFF;
  unsigned exponent_b = (b >> 23) & 0xFF;
  if (exponent_a == 0xFF || exponent_b == 0xFF) {
    if (fault) *fault = true;
    return sign;
  }
  if (exponent_a == 0 || exponent_b == 0) return sign;

  uint64_t product = uint64_t((a & 0x7FFFFF) | 0x800000) *
                     uint64_t((b & 0x7FFFFF) | 0x800000);
  int exponent = int(exponent_a + exponent_b) - 127;
  int shift = 23;
  if (product >> 47) {
    shift = 24;
    exponent++;
  }
  uint64_t significand = product >> shift;
  uint64_t remainder = product & ((uint64_t(1) << shift) - 1);
  uint64_t half = uint64_t(1) << (shift - 1);
  if (remainder > half || (remainder == half && (significand & 1)))
    significand++;
  if (significand >> 24) {
    significand >>= 1;
    exponent++;
  }

  if (exponent >= 255) {
    if (fault) *fault = true;
    return sign | 0x7F800000;
  }
  if (exponent <= 0) return sign;
  return sign | uint32_t(exponent) << 23 | uint32_t(significand & 0x7FFFFF);
}

}  // namespace lunette
