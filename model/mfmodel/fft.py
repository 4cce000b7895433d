import numpy as np

from . import fixed

QUARTER_ORDER = np.array([0, 2, 1, 3])


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev_order(size):
    bits = size.bit_length() - 1
    return np.array([bitrev(p, bits) for p in range(size)])


def butterfly_stage(x, span, arithmetic, halve=True):
    shape = x[0].shape
    blocks = [part.reshape(shape[:-1] + (-1, 2, span)) for part in x]
    total, difference = arithmetic.butterfly(
        tuple(part[..., 0, :] for part in blocks),
        tuple(part[..., 1, :] for part in blocks),
        halve,
    )
    return tuple(
        np.stack((t, d), axis=-2).reshape(shape) for t, d in zip(total, difference)
    )


def rotate_last_quarter(x, group, inverse, arithmetic):
    position = np.arange(x[0].shape[-1]) % group
    last = position >= 3 * group // 4
    turn = arithmetic.times_plus_j if inverse else arithmetic.times_minus_j
    return tuple(np.where(last, r, v) for r, v in zip(turn(x), x))


def group_twiddle(x, group, inverse, arithmetic):
    position = np.arange(x[0].shape[-1]) % group
    quarter = group // 4
    exponent = (position % quarter) * QUARTER_ORDER[position // quarter]
    return arithmetic.twiddle_multiply(x, exponent, group, inverse)


def fft_stages(re, im, inverse=False, arithmetic=fixed):
    x = (np.asarray(re), np.asarray(im))
    size = x[0].shape[-1]
    if size == 64:
        groups, final_span = [64, 16, 4], None
    elif size == 32:
        groups, final_span = [32, 8], 1
    else:
        raise ValueError(f"no radix-2^2 plan for {size} points")
    stages = []

    for group in groups:
        # the inverse first stage does not halve, so the bins ahead of it need only half the gain
        halve = not (inverse and group == size)
        x = butterfly_stage(x, group // 2, arithmetic, halve)
        x = rotate_last_quarter(x, group, inverse, arithmetic)
        stages.append((f"group{group}_a", x))
        x = butterfly_stage(x, group // 4, arithmetic)
        stages.append((f"group{group}_b", x))
        if group > 4:
            x = group_twiddle(x, group, inverse, arithmetic)
            stages.append((f"group{group}_twiddle", x))

    if final_span:
        x = butterfly_stage(x, final_span, arithmetic)
        stages.append((f"span{final_span}", x))
    return x, stages


def natural_order(y):
    order = bitrev_order(y[0].shape[-1])
    return tuple(part[..., order] for part in y)


def fft(re, im, inverse=False, arithmetic=fixed):
    y, _ = fft_stages(re, im, inverse, arithmetic)
    return natural_order(y)


def fft64(re, im, arithmetic=fixed):
    return fft(re, im, False, arithmetic)


def fft32(re, im, inverse=False, arithmetic=fixed):
    return fft(re, im, inverse, arithmetic)
