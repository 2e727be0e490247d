import math
import struct


def bits(value):
    """Binary32 bits of a double, rounded to nearest even."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def rounded(number):
    return value(bits(number))


def sine_table():
    # Build from a quarter wave by symmetry, as the tiles' table is, so that
    # entry 512 is +0.0 rather than sin(pi) of the library (1.2e-16).
    first = [rounded(math.sin(2.0 * math.pi * k / 1024.0)) for k in range(257)]
    table = first + [first[512 - k] for k in range(257, 513)]
    return table + [-table[k - 512] for k in range(513, 1024)]


def neighbour(number, direction):
    """Next binary32 value above (direction 1) or below (direction -1) a binary32 value."""
    word = bits(number)
    if number == 0.0:
        return value(1 << 23) * direction
    upward = (direction > 0) == (number > 0)
    return value(word + 1 if upward else word - 1)


def round_keeping_sum(numbers, reach=2):
    """Round to binary32 so that the sum of the rounded values stays closest to the exact sum.

    Each value moves at most reach steps from its nearest rounding. A tightly
    coupled row (a ladder of capacitors) needs this, because rounding every term
    on its own shifts the slow common mode by as much as its decay per step.
    """
    exact = [float(x) for x in numbers]
    nearest = [rounded(x) for x in exact]
    result = list(nearest)
    steps = [0] * len(result)
    target = sum(exact)
    for _ in range(4 * reach * len(result)):
        error = sum(result) - target
        best = None
        for j, x in enumerate(exact):
            if x == 0.0:
                continue
            for direction in (-1, 1):
                if abs(steps[j] + direction) > reach:
                    continue
                moved = neighbour(result[j], direction)
                if moved == 0.0 or (moved > 0) != (x > 0):
                    continue
                remaining = abs(error + moved - result[j])
                if best is None or remaining < best[0]:
                    best = (remaining, j, direction, moved)
        if best is None or best[0] >= abs(error):
            break
        _, j, direction, moved = best
        result[j] = moved
        steps[j] += direction
    return result
