import numpy as np

from . import fixed


def split(re, im, arithmetic=fixed):
    bins = np.arange(64)
    mirror = (64 - bins) % 64

    # the conjugate is folded into the butterfly, so it is exact
    a = (re, im)
    b = (re[..., mirror], -im[..., mirror])
    total, difference = arithmetic.butterfly(a, b)
    turned = arithmetic.times_minus_j(arithmetic.twiddle_multiply(difference, bins, 128))
    spectrum, _ = arithmetic.butterfly(total, turned)
    return spectrum
