"""Spectra, errors, settings and expected accumulator writes for the lane pair unit bench."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from mfmodel import equalizer  # noqa: E402

BANDS = equalizer.BAND_COUNT
WINDOW = equalizer.WINDOW
SYMBOLS = equalizer.SYMBOLS_PER_BLOCK
DELAY = equalizer.TAP_DELAY_BLOCKS
FRACTION = equalizer.ACCUMULATOR_FRACTION

def complex_word(re, im, width):
    mask = (1 << width) - 1
    return (int(im) & mask) << width | (int(re) & mask)


def make_spectra(blocks, rng):
    shape = (blocks, BANDS, WINDOW)
    re = np.rint(rng.normal(0, 400, shape)).astype(np.int64)
    im = np.rint(rng.normal(0, 400, shape)).astype(np.int64)

    # some blocks at full scale, so that products and sums reach their limits
    loud = np.arange(blocks) % 5 == 2
    re[loud] = rng.integers(-2048, 2048, (loud.sum(), BANDS, WINDOW))
    im[loud] = rng.integers(-2048, 2048, (loud.sum(), BANDS, WINDOW))
    re[7] = -2048
    im[7] = -2048
    return np.clip(re, -2048, 2047), np.clip(im, -2048, 2047)


def make_errors(blocks, rng):
    shape = (blocks, BANDS, SYMBOLS)

    # scaled decision errors, e between -128 and 127 in steps of the symbol LSB
    re = equalizer.sat(16 * rng.integers(-40, 41, shape), 12)
    im = equalizer.sat(16 * rng.integers(-40, 41, shape), 12)
    wide = np.arange(blocks) % 4 == 1
    re[wide] = rng.integers(-2048, 2048, (wide.sum(), BANDS, SYMBOLS))
    im[wide] = rng.integers(-2048, 2048, (wide.sum(), BANDS, SYMBOLS))
    re[7] = 2047
    im[7] = -2048
    return re, im


def make_settings(blocks, shared):
    """Freeze and step in force at each boundary of the bench, per band."""
    freeze = np.zeros((blocks, BANDS), bool)
    step = np.full((blocks, BANDS), 8, np.int64)

    # a freeze of two boundaries, a step change per band, frozen for the last boundaries
    freeze[11:13, 0] = True
    freeze[14, 1] = True
    freeze[9:16, 2] = bool(shared)
    freeze[blocks - 3:, :] = True
    step[6:, 0] = 12
    step[15:, 0] = 0
    step[10:, 1] = 15
    step[17:, 1] = 3
    step[8:, 2] = 9
    step[13:, 2] = 0 if shared else 6
    return freeze, step


def model_updates(gradients, initial, freeze, step, lanes):
    """Accumulators after every update that the model performs, per band, in order."""
    blocks = freeze.shape[0]
    model = equalizer.Equalizer(lanes)
    table = [[equalizer.BandConfig(step=int(step[min(entry, blocks - 1), band]),
                                   freeze=bool(freeze[min(entry, blocks - 1), band]))
              for band in range(BANDS)] for entry in range(blocks + DELAY)]

    accumulator = (initial[0].copy(), initial[1].copy())
    writes = [[] for _ in range(BANDS)]
    for block in range(blocks + DELAY):
        before = (accumulator[0].copy(), accumulator[1].copy())
        model.boundary(block, table, accumulator, gradients)
        source = block - DELAY
        for band in range(BANDS):
            latched = table[max(source + equalizer.CONFIG_LATCH_BLOCKS, 0)][band]
            if source >= 0 and equalizer.updates_from(source, band, lanes) and not latched.freeze:
                writes[band].append((source, accumulator[0][band].copy(), accumulator[1][band].copy()))
            else:
                assert np.array_equal(before[0][band], accumulator[0][band])
                assert np.array_equal(before[1][band], accumulator[1][band])
    return writes


def tap_banks(initial, writes):
    taps = [initial[0] >> FRACTION, initial[1] >> FRACTION]
    banks = [[(taps[0][band].copy(), taps[1][band].copy()) for _ in range(2)] for band in range(BANDS)]
    active = [0] * BANDS
    for band in range(BANDS):
        for _, re, im in writes[band]:
            banks[band][1 - active[band]] = (re >> FRACTION, im >> FRACTION)
            active[band] ^= 1
    return banks, active


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--shared", type=int, choices=(0, 1), default=0)
    parser.add_argument("--blocks", type=int, default=30)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--corrupt", action="store_true", help="change one error word after the model has run")
    args = parser.parse_args()

    blocks = args.blocks
    lanes = 2 if args.shared else 6
    rng = np.random.default_rng(args.seed + args.shared)
    x = make_spectra(blocks, rng)
    error = make_errors(blocks, rng)
    freeze, step = make_settings(blocks, args.shared)

    initial = tuple(rng.integers(-(1 << 23), 1 << 23, (BANDS, WINDOW)) for _ in range(2))
    initial[0][1, 3] = (1 << 23) - 1
    initial[1][1, 3] = -(1 << 23)

    error_bins = equalizer.error_spectrum(error)
    gradient_bins = equalizer.gradient(x, error_bins)
    gradients = {block: tuple(part[block] for part in gradient_bins) for block in range(blocks)}
    writes = model_updates(gradients, initial, freeze, step, lanes)
    banks, active = tap_banks(initial, writes)
    most = max(len(w) for w in writes)

    if args.corrupt:
        source = writes[1][2][0]
        error[0][source, 1, 3] ^= 0x10

    args.out.mkdir(parents=True, exist_ok=True)
    half = WINDOW // 2
    write_hex(args.out / "spectrum.hex", [
        complex_word(complex_word(x[0][n, b, m], x[1][n, b, m], 12),
                     complex_word(x[0][n, b, m + half], x[1][n, b, m + half], 12), 24)
        for n in range(blocks) for b in range(BANDS) for m in range(half)], 16)
    write_hex(args.out / "errors.hex", [
        complex_word(error[0][n, b, i], error[1][n, b, i], 12)
        for n in range(blocks) for b in range(BANDS) for i in range(SYMBOLS)], 6)
    write_hex(args.out / "settings.hex", [
        int(freeze[n, b]) << 4 | int(step[n, b]) for n in range(blocks) for b in range(BANDS)], 2)
    write_hex(args.out / "initial.hex", [
        complex_word(initial[0][b, m], initial[1][b, m], 24) for b in range(BANDS) for m in range(WINDOW)], 12)

    expected = []
    for b in range(BANDS):
        for k in range(most):
            for m in range(WINDOW):
                if k < len(writes[b]):
                    expected.append(complex_word(writes[b][k][1][m], writes[b][k][2][m], 24))
                else:
                    expected.append(0)
    write_hex(args.out / "writes.hex", expected, 12)
    write_hex(args.out / "banks.hex", [
        complex_word(complex_word(banks[b][bank][0][m], banks[b][bank][1][m], 12),
                     complex_word(banks[b][bank][0][m + half], banks[b][bank][1][m + half], 12), 24)
        for b in range(BANDS) for bank in range(2) for m in range(half)], 16)
    meta = [blocks, most] + [len(w) for w in writes] + active
    write_hex(args.out / "meta.hex", meta, 8)
    print(f"lanes vectors: {blocks} blocks, updates per band {[len(w) for w in writes]}, lanes {lanes}")


if __name__ == "__main__":
    main()
