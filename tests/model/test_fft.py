import numpy as np
import pytest

from mfmodel import exact, fixed
from mfmodel.fft import bitrev, fft, fft_stages
from mfmodel.frontend import block_spectra, samples_to_words
from mfmodel.split import split


def complex_of(pair):
    return pair[0] + 1j * pair[1]


def reference(z, size, inverse):
    # the inverse 32-point result is IDFT/16
    return np.fft.ifft(z) * 2 if inverse else np.fft.fft(z) / size


def test_rounding_and_saturation():
    assert list(fixed.rshift([3, -3, -1, 5, -5, 6], 1)) == [2, -1, 0, 3, -2, 3]
    assert list(fixed.rshift([5, -6, 2, -2], 2)) == [1, -1, 1, 0]
    assert list(fixed.sat([2047, 2048, -2048, -2049], 12)) == [2047, 2047, -2048, -2048]
    assert list(fixed.sat([-129, 128], 8)) == [-128, 127]


def test_butterfly_and_quarter_turns():
    total, difference = fixed.butterfly((np.array([2047]), np.array([-3])), (np.array([2047]), np.array([0])))
    assert (total[0][0], total[1][0], difference[0][0], difference[1][0]) == (2047, -1, 0, -1)
    assert fixed.times_minus_j((np.array(5), np.array(-2048))) == (-2048, -5)
    assert fixed.times_minus_j((np.array(-2048), np.array(3))) == (3, 2047)
    assert fixed.times_plus_j((np.array(5), np.array(-2048))) == (2047, 5)


def test_twiddle_table():
    wr, wi = fixed.twiddle_table(64)
    assert (wr[0], wi[0]) == (2047, 0)
    assert (wr[8], wi[8]) == (1448, -1448)
    assert (wr[16], wi[16]) == (0, -2048)
    assert (wr[4], wi[4]) == (1892, -784)
    wr, wi = fixed.twiddle_table(128)
    assert (wr[31], wi[31]) == (100, -2046)


def test_twiddle_exact_cases():
    x = (np.array([2047, -2048, 7]), np.array([-2048, 2047, -3]))
    assert np.array_equal(np.stack(fixed.twiddle_multiply(x, 0, 64)), np.stack(x))
    turned = fixed.twiddle_multiply(x, 16, 64)
    assert np.array_equal(np.stack(turned), np.stack(fixed.times_minus_j(x)))
    turned = fixed.twiddle_multiply(x, 16, 64, inverse=True)
    assert np.array_equal(np.stack(turned), np.stack(fixed.times_plus_j(x)))


def test_bitrev():
    assert [bitrev(p, 6) for p in (0, 1, 2, 3, 48)] == [0, 32, 16, 48, 3]
    assert [bitrev(p, 5) for p in (1, 3, 16)] == [16, 24, 1]


@pytest.mark.parametrize("size, inverse", [(64, False), (32, False), (32, True)])
def test_structure_without_rounding(size, inverse):
    rng = np.random.default_rng(size + inverse)
    z = rng.normal(size=(20, size)) + 1j * rng.normal(size=(20, size))
    y = complex_of(fft(z.real, z.imag, inverse, exact))
    assert np.max(np.abs(y - reference(z, size, inverse))) < 1e-9


def test_split_without_rounding():
    rng = np.random.default_rng(7)
    x = rng.normal(size=(20, 128))
    spectrum = fft(x[:, 0::2], x[:, 1::2], arithmetic=exact)
    bins = complex_of(split(*spectrum, arithmetic=exact))
    assert np.max(np.abs(bins - np.fft.fft(x)[:, :64] / 128)) < 1e-9


def split_reference(z):
    out = []
    for k in range(64):
        (ar, ai), (zr, zi) = z[k], z[(64 - k) % 64]
        total = (fixed.sat(fixed.rshift(ar + zr, 1), 12), fixed.sat(fixed.rshift(ai - zi, 1), 12))
        difference = (fixed.sat(fixed.rshift(ar - zr, 1), 12), fixed.sat(fixed.rshift(ai + zi, 1), 12))
        tr, ti = fixed.twiddle_multiply(tuple(np.array(v) for v in difference), k, 128)
        turned = (ti, fixed.sat(-tr, 12))
        out.append(tuple(fixed.sat(fixed.rshift(t + c, 1), 12) for t, c in zip(total, turned)))
    return out


def test_split_folds_conjugate():
    rng = np.random.default_rng(8)
    extremes = np.array([-2048, -2047, -1, 0, 1, 2046, 2047])
    re = rng.choice(extremes, (50, 64))
    im = rng.choice(extremes, (50, 64))
    re[0], im[0] = 0, 0
    im[0, 0] = -2048
    re[0, 1], im[0, 1], im[0, 63] = 0, 1, -2048
    x_re, x_im = split(re, im)
    for row in range(50):
        expected = split_reference(list(zip(re[row], im[row])))
        assert [(x_re[row, k], x_im[row, k]) for k in range(64)] == expected

    # a saturated conjugate would give -1023
    assert (x_re[0, 0], x_im[0, 0]) == (-1024, 0)


def random_points(seed, shape, limit=2047):
    rng = np.random.default_rng(seed)
    return rng.integers(-limit, limit // 2, shape), rng.integers(-limit // 2, limit, shape)


@pytest.mark.parametrize("size, inverse", [(64, False), (32, False), (32, True)])
def test_fixed_point_error(size, inverse):
    re, im = random_points(size, (2000, size), 1023 if inverse else 2047)
    y = complex_of(fft(re, im, inverse))
    error = y - reference(re + 1j * im, size, inverse)
    assert np.max(np.abs(error.real)) < 4 and np.max(np.abs(error.imag)) < 4
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.0

    # round half up leaves a bias of about +1/2 LSB, truncation would leave -1
    assert 0.3 < np.mean(error.real) < 0.7 and 0.3 < np.mean(error.imag) < 0.7


def test_fixed_spectrum_error():
    rng = np.random.default_rng(3)
    samples = rng.integers(-128, 128, 64 * 2001)
    bins = complex_of(block_spectra(samples_to_words(samples)))[1:]
    blocks = np.lib.stride_tricks.sliding_window_view(samples * 16, 128)[::64]
    error = bins - np.fft.fft(blocks)[:, :64] / 128
    assert np.max(np.abs(error.real)) < 6 and np.max(np.abs(error.imag)) < 6
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.0
    assert np.max(np.abs(np.mean(error, axis=0))) < 1.5


def test_inverse_first_stage_keeps_scale():
    picked = [0, 1, 16, 17]
    re = np.zeros((1, 32), np.int64)
    im = np.zeros((1, 32), np.int64)
    re[0, picked] = [1500, -3, 700, 2]
    im[0, picked] = [-1500, 1, 700, 1]
    expected = {
        True: ([2047, -1, 800, -5], [-800, 2, -2048, 0]),
        False: ([1100, 0, 400, -2], [-400, 1, -1100, 0]),
    }
    for inverse, (want_re, want_im) in expected.items():
        name, (y_re, y_im) = fft_stages(re, im, inverse)[1][0]
        assert name == "group32_a"
        assert list(y_re[0, picked]) == want_re and list(y_im[0, picked]) == want_im


def test_stages_end_in_result():
    re, im = random_points(11, (4, 32))
    y, stages = fft_stages(re, im)
    assert [name for name, _ in stages] == [
        "group32_a", "group32_b", "group32_twiddle", "group8_a", "group8_b", "group8_twiddle", "span1"]
    assert np.array_equal(np.stack(stages[-1][1]), np.stack(y))
    _, stages = fft_stages(*random_points(12, (4, 64)))
    assert len(stages) == 8 and stages[-1][0] == "group4_b"


def test_saturation_at_full_scale():
    re = np.full((1, 64), 2047)
    im = np.full((1, 64), -2048)
    y = fft(re, im)
    assert y[0][0, 0] == 2047 and y[1][0, 0] == -2048
    assert np.all(np.abs(y[0][0, 1:]) <= 1) and np.all(np.abs(y[1][0, 1:]) <= 1)
