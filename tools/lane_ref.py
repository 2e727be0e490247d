#!/usr/bin/env python3
"""Big-integer reference of the lane arithmetic and the input-formation multiplier."""

import argparse
import random
import struct
import sys

WINDOW_BITS = 72
PRELOAD_LIMIT = 1 << 66
NORMAL_BITS = 23


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def decode(bits):
    """Return (sign, biased exponent, significand, special) with subnormals flushed."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, 0, 0, False
    if exponent == 255:
        return sign, 0, 0, True
    return sign, exponent, (1 << 23) | fraction, False


def shr(value, steps):
    if steps >= 5:
        return 0
    return value >> (16 * steps)


def term(coefficient, operand):
    """Window term t, coarse exponent q and fault flag of one product."""
    sign_a, exp_a, mant_a, special_a = decode(coefficient)
    sign_x, exp_x, mant_x, special_x = decode(operand)
    fault = special_a or special_x
    if fault or mant_a == 0 or mant_x == 0:
        return 0, 0, fault

    product = mant_a * mant_x
    biased = exp_a + exp_x
    q = (biased - 2) >> 4
    r = (biased - 2) & 15
    value = product << r
    if sign_a ^ sign_x:
        value = -value
    return value << 3, q, False


def accumulate(window, coarse, t, q):
    coarse_next = max(coarse, q)
    return shr(window, coarse_next - coarse) + shr(t, coarse_next - q), coarse_next


def round_window(window, coarse):
    """Row-end rounding: (result bits, residual, overflow)."""
    if window == 0:
        return 0, 0, False

    sign = 1 if window < 0 else 0
    magnitude = -window if sign else window
    lead = magnitude.bit_length() - 1
    residual_magnitude = 0
    if lead <= NORMAL_BITS:
        significand = magnitude << (NORMAL_BITS - lead)
    else:
        shift = lead - NORMAL_BITS
        significand = magnitude >> shift
        round_bit = (magnitude >> (shift - 1)) & 1
        sticky = (magnitude & ((1 << (shift - 1)) - 1)) != 0
        carry = 1 if round_bit and (sticky or (significand & 1)) else 0
        significand += carry
        residual_magnitude = (magnitude & ((1 << shift) - 1)) - (carry << shift)
        if significand == 1 << 24:
            significand = 1 << 23
            lead += 1

    exponent = lead + 16 * coarse - 174
    if exponent >= 255:
        return (sign << 31) | (255 << 23), 0, True
    if exponent <= 0:
        return 0, window, False
    residual = -residual_magnitude if sign else residual_magnitude
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF), residual, False


def next_preload(window, coarse, residual, overflow, keep_state, feedback):
    if overflow:
        return 0, 0
    if keep_state and feedback:
        preload = window
    elif keep_state:
        preload = window - residual
    elif feedback:
        preload = residual
    else:
        preload = 0

    if preload == 0:
        return 0, 0
    if abs(preload) >= PRELOAD_LIMIT:
        return preload >> 16, coarse + 1
    return preload, coarse


def run_row(coefficients, operands, preload=(0, 0), keep_state=False, feedback=False):
    """One row from its preload over all columns, as the lane computes it."""
    window, coarse = preload
    fault = False
    for coefficient, operand in zip(coefficients, operands):
        t, q, term_fault = term(coefficient, operand)
        fault |= term_fault
        window, coarse = accumulate(window, coarse, t, q)

    result, residual, overflow = round_window(window, coarse)
    return {
        "result": result,
        "window": window,
        "coarse": coarse,
        "residual": residual,
        "overflow": overflow,
        "fault": fault or overflow,
        "preload": next_preload(window, coarse, residual, overflow, keep_state, feedback),
    }


def fmul(a_bits, b_bits):
    """Input-formation product: (result bits, fault)."""
    sign_a, exp_a, mant_a, special_a = decode(a_bits)
    sign_b, exp_b, mant_b, special_b = decode(b_bits)
    sign = sign_a ^ sign_b
    fault = special_a or special_b
    if fault or mant_a == 0 or mant_b == 0:
        return sign << 31, fault

    product = mant_a * mant_b
    lead = product.bit_length() - 1
    shift = lead - NORMAL_BITS
    significand = product >> shift
    round_bit = (product >> (shift - 1)) & 1
    sticky = (product & ((1 << (shift - 1)) - 1)) != 0
    if round_bit and (sticky or (significand & 1)):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        lead += 1

    exponent = lead + exp_a + exp_b - 173
    if exponent >= 255:
        return (sign << 31) | (255 << 23), True
    if exponent <= 0:
        return sign << 31, False
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF), False


# random rows for the cross-check

def random_operand(generator, spread, center=127):
    roll = generator.random()
    if roll < 0.03:
        return 0
    if roll < 0.05:
        return generator.getrandbits(23)
    if roll < 0.052:
        return (255 << 23) | generator.getrandbits(23)
    exponent = max(1, min(254, center + int(generator.gauss(0, spread))))
    sign = generator.getrandbits(1)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def random_row(generator, columns=30, spread=12, center=127):
    coefficients = [random_operand(generator, spread, center) for _ in range(columns)]
    operands = [random_operand(generator, spread, center) for _ in range(columns)]
    if columns > 1 and generator.random() < 0.3:
        # cancel the running sum against a near copy of an earlier product
        index = generator.randrange(columns - 1)
        coefficients[index + 1] = coefficients[index] ^ (1 << 31)
        operands[index + 1] = operands[index] ^ generator.getrandbits(2)
    return coefficients, operands


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    generator = random.Random(args.seed)
    for _ in range(args.rows):
        coefficients, operands = random_row(generator)
        row = run_row(coefficients, operands)
        print(" ".join(f"{c:08x}:{x:08x}" for c, x in zip(coefficients, operands)),
              f"-> {row['result']:08x} residual {row['residual']:#x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
