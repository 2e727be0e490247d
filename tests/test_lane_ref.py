import os
import random
import subprocess
import sys

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "tools"))

import lane_ref  # noqa: E402
from lane_ref import float_bits as bits  # noqa: E402

ONE = 0x3F800000
INF = 0x7F800000
NAN = 0x7FC00000
UNIT_Q15 = 2.0 ** -61


def row(pairs, **options):
    return lane_ref.run_row([a for a, _ in pairs], [x for _, x in pairs], **options)


# terms

def test_term_of_one_times_one():
    t, q, fault = lane_ref.term(ONE, ONE)
    assert (t, q, fault) == (1 << 61, 15, False)


def test_term_sign_and_fine_shift():
    # 2.0 * -4.0: E = 257, q = 15, r = 15, M = 2^46
    t, q, _ = lane_ref.term(bits(2.0), bits(-4.0))
    assert q == 15
    assert t == -(1 << (46 + 15 + 3))


def test_shift_drops_beyond_five_steps():
    assert lane_ref.shr(-(1 << 70), 4) == -(1 << 6)
    assert lane_ref.shr(-1, 1) == -1
    assert lane_ref.shr(1 << 70, 5) == 0


# rounding

def test_exact_sum_is_not_rounded():
    result = row([(ONE, ONE), (bits(0.5), ONE)])
    assert result["result"] == bits(1.5)
    assert result["residual"] == 0


def test_tie_rounds_to_even_down():
    # 1 + 2^-24 lies halfway between 1 and 1 + 2^-23, whose significand is odd
    result = row([(ONE, ONE), (bits(2.0 ** -24), ONE)])
    assert result["result"] == ONE
    assert result["coarse"] == 15
    assert result["residual"] == 1 << 37


def test_tie_rounds_to_even_up():
    result = row([(ONE, ONE), (bits(3 * 2.0 ** -24), ONE)])
    assert result["result"] == 0x3F800002
    assert result["residual"] == -(1 << 37)


def test_sticky_bit_breaks_the_tie():
    result = row([(ONE, ONE), (bits(2.0 ** -24), ONE), (bits(2.0 ** -40), ONE)])
    assert result["result"] == 0x3F800001
    assert result["residual"] == (1 << 37) + (1 << 21) - (1 << 38)


def test_carry_out_of_the_significand():
    # (2 - 2^-23) + 2^-23 rounds up into the next binade
    result = row([(bits(2.0 - 2.0 ** -23), ONE), (bits(2.0 ** -24), ONE)])
    assert result["result"] == bits(2.0)


# overflow, underflow, special operands

def test_overflow_gives_inf_and_fault():
    result = row([(bits(2.0), 0x7F000000)])
    assert result["result"] == INF
    assert result["overflow"] and result["fault"]
    assert result["preload"] == (0, 0)


def test_overflow_after_rounding():
    # (2 - 2^-23) 2^127 + 2^103 is a tie with an odd significand, so it rounds to 2^128
    result = row([(0x7F7FFFFF, ONE), (bits(2.0 ** 103), ONE)])
    assert result["result"] == INF
    assert result["overflow"]


def test_negative_overflow_keeps_sign():
    result = row([(bits(-2.0), 0x7F000000)])
    assert result["result"] == INF | 0x80000000


def test_underflow_gives_zero_and_keeps_window():
    result = row([(bits(2.0 ** -100), bits(2.0 ** -30))], feedback=True)
    assert result["result"] == 0
    assert result["residual"] == result["window"] != 0
    assert result["preload"] == (result["window"], result["coarse"])


def test_smallest_normal_is_kept():
    result = row([(bits(2.0 ** -100), bits(2.0 ** -26))])
    assert result["result"] == 0x00800000


def test_subnormal_operand_is_flushed():
    result = row([(0x00000001, ONE), (ONE, 0x007FFFFF)])
    assert result["result"] == 0 and not result["fault"]


def test_inf_and_nan_operands_fault_and_count_as_zero():
    for special in (INF, NAN, INF | 0x80000000):
        result = row([(special, ONE), (ONE, ONE)])
        assert result["result"] == ONE
        assert result["fault"]


def test_zero_window_is_positive_zero():
    result = row([(ONE, ONE), (bits(-1.0), ONE)])
    assert result["result"] == 0
    assert result["preload"] == (0, 0)


# cancellation

def test_cancellation_within_the_window_is_exact():
    big = bits(2.0 ** 40)
    result = row([(big, ONE), (big | 0x80000000, ONE), (ONE, ONE)])
    assert result["result"] == ONE


def test_cancellation_to_one_ulp():
    result = row([(bits(1.0 + 2.0 ** -23), ONE), (bits(-1.0), ONE)])
    assert result["result"] == bits(2.0 ** -23)
    assert result["residual"] == 0


def test_terms_below_five_coarse_steps_are_dropped():
    big = bits(2.0 ** 100)
    for order in ([big, big | 0x80000000, ONE], [ONE, big, big | 0x80000000]):
        result = lane_ref.run_row(order, [ONE] * 3)
        assert result["result"] == 0


def test_growth_bits_hold_thirty_two_largest_terms():
    # r = 15 and both significands all ones give the largest term, just below 2^66
    largest, operand = 0x7F7FFFFF, 0x41FFFFFF
    t, q, _ = lane_ref.term(largest, operand)
    assert (1 << 65) < t < (1 << 66) and q == 23
    result = row([(largest, operand)] * 32)
    assert result["window"] == 32 * t
    assert result["overflow"]


# preload modes

def test_preload_modes():
    pairs = [(ONE, ONE), (bits(2.0 ** -24), ONE)]
    window = (1 << 61) + (1 << 37)
    expected = {
        (False, False): (0, 0),
        (False, True): (1 << 37, 15),
        (True, False): (1 << 61, 15),
        (True, True): (window, 15),
    }
    for (keep, feedback), preload in expected.items():
        assert row(pairs, keep_state=keep, feedback=feedback)["preload"] == preload


def test_preload_is_renormalised_above_two_to_the_66():
    # two products of 3.9999998 and 7.9999995 give W = 2^67 - 2^44 + 2^19 at Q = 15
    pairs = [(0x407FFFFF, 0x40FFFFFF)] * 2
    both = row(pairs, keep_state=True, feedback=True)
    assert both["window"] == (1 << 67) - (1 << 44) + (1 << 19)
    assert both["result"] == 0x427FFFFE
    assert both["residual"] == 1 << 19
    assert both["preload"] == ((1 << 51) - (1 << 28) + (1 << 3), 16)
    keep = row(pairs, keep_state=True)
    assert keep["preload"] == ((1 << 51) - (1 << 28), 16)


def test_keep_state_adds_old_value_exactly():
    # the preload of a kept row plus -1 times its own result gives zero
    first = row([(bits(0.1), bits(3.0)), (bits(1e-9), bits(7.0))], keep_state=True)
    second = lane_ref.run_row([bits(-1.0)], [first["result"]], first["preload"], keep_state=True)
    assert second["result"] == 0


def test_residual_feedback_removes_bias():
    # a state decaying by 1.37 ulp per step: feedback keeps the mean error near zero
    value = 700.0
    decay = -1.37 * 2.0 ** -14 / value
    words = {}
    for feedback in (False, True):
        preload = (0, 0)
        state = bits(value)
        result = lane_ref.run_row([ONE], [state], keep_state=True, feedback=feedback)
        preload, state = result["preload"], result["result"]
        for _ in range(2000):
            result = lane_ref.run_row([bits(decay)], [state], preload, True, feedback)
            preload, state = result["preload"], result["result"]
        words[feedback] = lane_ref.bits_float(state)
    exact = value * (1.0 + decay) ** 2000
    assert abs(words[True] - exact) < 2.0 ** -13
    assert abs(words[False] - exact) > 100 * 2.0 ** -14


# input formation

def test_fmul_exact_and_rounded():
    assert lane_ref.fmul(bits(3.0), bits(5.0)) == (bits(15.0), False)
    product = np.float32(0.1) * np.float32(3.0)
    assert lane_ref.fmul(bits(0.1), bits(3.0))[0] == bits(float(product))


def test_fmul_ties_to_even():
    # (1 + 2^-23) * 1.5 = 1.5 + 1.5 ulp, halfway between an odd and an even significand
    assert lane_ref.fmul(0x3F800001, bits(1.5)) == (0x3FC00002, False)


def test_fmul_overflow_and_underflow():
    assert lane_ref.fmul(bits(2.0), 0x7F000000) == (INF, True)
    assert lane_ref.fmul(bits(-2.0 ** -100), bits(2.0 ** -30)) == (0x80000000, False)


def test_fmul_rounds_before_the_range_check():
    # (1 + 2^-23) 2^-63 times (2 - 2^-22) 2^-64 is just below 2^-126 and rounds up to it
    assert lane_ref.fmul(0x20000001, 0x1FFFFFFE) == (0x00800000, False)


def test_fmul_special_and_subnormal_operands():
    assert lane_ref.fmul(NAN, ONE) == (0, True)
    assert lane_ref.fmul(bits(-1.0), INF) == (0x80000000, True)
    assert lane_ref.fmul(0x00000010, bits(4.0)) == (0, False)


def test_counts_convert_exactly():
    for count in range(-125, 126):
        assert lane_ref.bits_float(bits(float(count))) == count
        assert lane_ref.fmul(bits(float(count)), ONE)[0] == bits(float(count))


# cross-check against the C++ model library

HARNESS = r"""
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include "lunette/model.hpp"
using namespace lunette;

static int128 parse(const char* text) {
  bool negative = text[0] == '-';
  int128 value = 0;
  for (const char* p = text + (negative ? 1 : 0); *p; p++)
    value = value * 16 + (*p <= '9' ? *p - '0' : (*p | 32) - 'a' + 10);
  return negative ? -value : value;
}

static std::string hex(int128 value) {
  bool negative = value < 0;
  unsigned __int128 magnitude = negative ? -(unsigned __int128)value : value;
  std::string digits;
  do {
    digits.insert(digits.begin(), "0123456789abcdef"[int(magnitude & 15)]);
    magnitude >>= 4;
  } while (magnitude);
  return (negative ? "-" : "") + digits;
}

int main() {
  char kind[4];
  while (std::scanf("%3s", kind) == 1) {
    if (kind[0] == 'M') {
      unsigned a, b;
      std::scanf("%x %x", &a, &b);
      bool fault = false;
      unsigned product = fmul(a, b, &fault);
      std::printf("%08x %d\n", product, int(fault));
      continue;
    }
    unsigned mode, count;
    char preload[64];
    int q;
    std::scanf("%u %63s %d %u", &mode, preload, &q, &count);
    LaneAccumulator lane;
    Window start;
    start.value = parse(preload);
    start.q = q;
    lane.start(start);
    for (unsigned i = 0; i < count; i++) {
      unsigned a, x;
      std::scanf("%x %x", &a, &x);
      lane.add(a, x);
    }
    RowEnd end = round_window(lane.window());
    RowResult result = lane.finish(mode);
    std::printf("%08x %s %s %d %d\n", result.result, hex(end.residual).c_str(),
                hex(result.preload.value).c_str(), result.preload.q, int(result.fault));
  }
  return 0;
}
"""


def signed_hex(value):
    return f"-{-value:x}" if value < 0 else f"{value:x}"


@pytest.fixture(scope="module")
def harness():
    library = os.path.join(REPOSITORY, "build", "model", "liblunette_model.a")
    assert os.path.exists(library), f"{library} is missing, run make -C model first"
    folder = os.path.join(REPOSITORY, "build", "compiler", "lane_harness")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "harness.cpp")
    with open(source, "w") as handle:
        handle.write(HARNESS)
    binary = os.path.join(folder, "harness")
    subprocess.run(["g++", "-std=c++17", "-O1", "-I", os.path.join(REPOSITORY, "model", "include"),
                    source, library, "-o", binary], check=True, timeout=120)
    return binary


def random_rows(count, seed):
    generator = random.Random(seed)
    rows = []
    preload = (0, 0)
    for _ in range(count):
        coefficients, operands = lane_ref.random_row(generator, generator.randint(1, 31),
                                                     generator.choice((2, 8, 30)),
                                                     generator.choice((127, 127, 64, 190)))
        mode = generator.randrange(4)
        rows.append((mode, preload, coefficients, operands))
        result = lane_ref.run_row(coefficients, operands, preload, mode & 1, mode >> 1)
        preload = result["preload"] if generator.random() < 0.7 else (0, 0)
    return rows


@pytest.mark.crosscheck
def test_rows_match_the_model_library(harness):
    rows = random_rows(4000, seed=11)
    # rows of C_max = 30 columns, the longest that a grown tile runs
    generator = random.Random(30)
    rows += [(mode, (0, 0), *lane_ref.random_row(generator, 30)) for mode in range(4)
             for _ in range(50)]
    rows += [(3, (0, 0), [0x407FFFFF] * 2, [0x40FFFFFF] * 2),
             (3, (0, 0), [0x7F7FFFFF] * 32, [0x3F7FFFFF] * 32),
             (2, (0, 0), [bits(2.0 ** -100)], [bits(2.0 ** -30)])]
    lines = []
    for mode, (window, coarse), coefficients, operands in rows:
        pairs = " ".join(f"{a:08x} {x:08x}" for a, x in zip(coefficients, operands))
        lines.append(f"R {mode} {signed_hex(window)} {coarse} {len(coefficients)} {pairs}")
    output = subprocess.run([harness], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, check=True, timeout=120).stdout.split("\n")

    mismatches = []
    for index, (mode, preload, coefficients, operands) in enumerate(rows):
        expected = lane_ref.run_row(coefficients, operands, preload, mode & 1, mode >> 1)
        residual = 0 if expected["overflow"] else expected["residual"]
        want = (f"{expected['result']:08x} {signed_hex(residual)} "
                f"{signed_hex(expected['preload'][0])} {expected['preload'][1]} "
                f"{int(expected['fault'])}")
        if output[index] != want:
            mismatches.append((index, output[index], want))
    assert not mismatches, mismatches[:5]


@pytest.mark.crosscheck
def test_products_match_the_model_library(harness):
    generator = random.Random(5)
    pairs = [(lane_ref.random_operand(generator, 40), lane_ref.random_operand(generator, 40))
             for _ in range(20000)]
    pairs += [(0x20000001, 0x1FFFFFFE), (0x3F800001, bits(1.5)), (NAN, ONE),
              (bits(2.0), 0x7F000000)]
    lines = [f"M {a:08x} {b:08x}" for a, b in pairs]
    output = subprocess.run([harness], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, check=True, timeout=120).stdout.split("\n")
    mismatches = []
    for index, (a, b) in enumerate(pairs):
        product, fault = lane_ref.fmul(a, b)
        if output[index] != f"{product:08x} {int(fault)}":
            mismatches.append((f"{a:08x} {b:08x}", output[index], f"{product:08x} {int(fault)}"))
    assert not mismatches, mismatches[:5]
