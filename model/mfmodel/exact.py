import numpy as np


def butterfly(a, b, halve=True):
    scale = 0.5 if halve else 1.0
    total = tuple((x + y) * scale for x, y in zip(a, b))
    difference = tuple((x - y) * scale for x, y in zip(a, b))
    return total, difference


def times_minus_j(x):
    return x[1], -x[0]


def times_plus_j(x):
    return -x[1], x[0]


def twiddle_multiply(x, exponent, size, inverse=False):
    sign = 1 if inverse else -1
    w = np.exp(sign * 2j * np.pi * np.asarray(exponent) / size)
    product = (x[0] + 1j * x[1]) * w
    return product.real, product.imag
