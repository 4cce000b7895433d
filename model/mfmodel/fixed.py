import numpy as np

DATA_WIDTH = 12
TWIDDLE_FRACTION = 11


def rshift(value, shift):
    value = np.asarray(value, dtype=np.int64)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    return np.clip(np.asarray(value, dtype=np.int64), low, -low - 1)


def butterfly(a, b, halve=True):
    if not halve:
        total = tuple(sat(x + y, DATA_WIDTH) for x, y in zip(a, b))
        difference = tuple(sat(x - y, DATA_WIDTH) for x, y in zip(a, b))
        return total, difference
    total = tuple(sat(rshift(x + y, 1), DATA_WIDTH) for x, y in zip(a, b))
    difference = tuple(sat(rshift(x - y, 1), DATA_WIDTH) for x, y in zip(a, b))
    return total, difference


def times_minus_j(x, width=DATA_WIDTH):
    return x[1], sat(-x[0], width)


def times_plus_j(x, width=DATA_WIDTH):
    return sat(-x[1], width), x[0]


def twiddle_table(size):
    angle = 2 * np.pi * np.arange(size) / size
    scale = 1 << TWIDDLE_FRACTION
    real = np.floor(scale * np.cos(angle) + 0.5).astype(np.int64)
    imag = np.floor(-scale * np.sin(angle) + 0.5).astype(np.int64)
    return sat(real, DATA_WIDTH), sat(imag, DATA_WIDTH)


def twiddle_multiply(x, exponent, size, inverse=False):
    exponent = np.asarray(exponent, dtype=np.int64) % size
    table_re, table_im = twiddle_table(size)
    wr = table_re[exponent]
    wi = -table_im[exponent] if inverse else table_im[exponent]

    # general product, then the exact cases
    pr = x[0] * wr - x[1] * wi
    pi = x[0] * wi + x[1] * wr
    out_re = sat(rshift(pr, TWIDDLE_FRACTION), DATA_WIDTH)
    out_im = sat(rshift(pi, TWIDDLE_FRACTION), DATA_WIDTH)

    quarter = times_plus_j(x) if inverse else times_minus_j(x)
    is_one = exponent == 0
    is_quarter = exponent == size // 4
    out_re = np.where(is_one, x[0], np.where(is_quarter, quarter[0], out_re))
    out_im = np.where(is_one, x[1], np.where(is_quarter, quarter[1], out_im))
    return out_re, out_im
