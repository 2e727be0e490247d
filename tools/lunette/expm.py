"""Matrix exponential by scaling and squaring with a degree-13 Pade approximant."""

import math

import numpy as np

PADE_13 = (
    64764752532480000.0, 32382376266240000.0, 7771770303897600.0,
    1187353796428800.0, 129060195264000.0, 10559470521600.0,
    670442572800.0, 33522128640.0, 1323241920.0, 40840800.0,
    960960.0, 16380.0, 182.0, 1.0,
)
THETA_13 = 5.371920351148152


def expm(matrix):
    matrix = np.asarray(matrix, dtype=float)
    size = matrix.shape[0]
    identity = np.eye(size)
    norm = np.abs(matrix).sum(axis=0).max() if size else 0.0
    squarings = 0
    if norm > THETA_13:
        squarings = int(math.ceil(math.log2(norm / THETA_13)))
    scaled = matrix / 2.0 ** squarings

    b = PADE_13
    a2 = scaled @ scaled
    a4 = a2 @ a2
    a6 = a4 @ a2
    odd = scaled @ (a6 @ (b[13] * a6 + b[11] * a4 + b[9] * a2)
                    + b[7] * a6 + b[5] * a4 + b[3] * a2 + b[1] * identity)
    even = (a6 @ (b[12] * a6 + b[10] * a4 + b[8] * a2)
            + b[6] * a6 + b[4] * a4 + b[2] * a2 + b[0] * identity)
    result = np.linalg.solve(even - odd, even + odd)
    for _ in range(squarings):
        result = result @ result
    return result


def discretize(a_continuous, b_continuous, step):
    """Zero-order-hold discretization, returning (A - I, B).

    A - I is formed as h Ac phi1(h Ac) from one augmented exponential, so a
    diagonal of 1 - 1e-7 keeps its small part to full double precision.
    """
    a_continuous = np.asarray(a_continuous, dtype=float)
    b_continuous = np.asarray(b_continuous, dtype=float)
    size = a_continuous.shape[0]
    augmented = np.zeros((2 * size, 2 * size))
    augmented[:size, :size] = a_continuous * step
    augmented[:size, size:] = np.eye(size)
    phi = expm(augmented)[:size, size:]
    return step * a_continuous @ phi, step * phi @ b_continuous
