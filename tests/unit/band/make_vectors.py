"""Broadcast blocks, settings, taps and expected band outputs for the band unit bench."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from mfmodel import equalizer  # noqa: E402
from mfmodel.fft import fft32  # noqa: E402

BINS = 64
BANDS = equalizer.BAND_COUNT
WINDOW = equalizer.WINDOW
SYMBOLS = equalizer.SYMBOLS_PER_BLOCK


def make_spectra(blocks, rng):
    shape = (blocks, BINS)
    re = np.rint(rng.normal(0, 220, shape)).astype(np.int64)
    im = np.rint(rng.normal(0, 220, shape)).astype(np.int64)

    # every seventh block at full scale, to reach every saturation
    loud = np.arange(blocks) % 7 == 3
    re[loud] = rng.integers(-2048, 2048, (loud.sum(), BINS))
    im[loud] = rng.integers(-2048, 2048, (loud.sum(), BINS))
    re[5, :] = -2048
    im[5, :] = 2047
    return np.clip(re, -2048, 2047), np.clip(im, -2048, 2047)


def make_settings(blocks, rng):
    gain = rng.integers(128, 640, (blocks, BANDS))
    gain[rng.random((blocks, BANDS)) < 0.1] = 4095
    gain[rng.random((blocks, BANDS)) < 0.05] = 0
    qam64 = rng.random((blocks, BANDS)) < 0.5
    return gain, qam64


def make_taps(rng, extremes):
    angle = rng.uniform(0, 2 * np.pi, (BANDS, WINDOW))
    magnitude = rng.uniform(700, 1400, (BANDS, WINDOW))
    re = np.rint(magnitude * np.cos(angle)).astype(np.int64)
    im = np.rint(magnitude * np.sin(angle)).astype(np.int64)
    if extremes:
        re[:, 3] = -2048
        im[:, 3] = -2048
        re[:, 20] = 2047
        im[:, 20] = -2048
    return re, im


def band_outputs(spectra, gain, qam64, taps):
    window = equalizer.window_bins(spectra)
    blocks = window[0].shape[0]
    tap_blocks = tuple(np.broadcast_to(part, (blocks, BANDS, WINDOW)) for part in taps)
    scaled = equalizer.apply_gain(window, gain)
    weighted = equalizer.apply_taps(scaled, tap_blocks)
    time = fft32(*weighted, inverse=True)
    soft = equalizer.soft_symbols(time)
    decision = equalizer.slicer(soft, qam64)
    error = equalizer.error_words(decision, soft)
    output = equalizer.derotate(soft)
    return output, error


def pack(re, im, width):
    mask = (1 << width) - 1
    return ((np.asarray(im) & mask) << width) | (np.asarray(re) & mask)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in np.asarray(values).reshape(-1):
            handle.write(f"{int(value):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--blocks", type=int, default=160)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected symbol")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    spectra = make_spectra(args.blocks, rng)
    gain, qam64 = make_settings(args.blocks, rng)
    taps = {"a": make_taps(rng, True), "b": make_taps(rng, False)}

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "spectra.hex", pack(*spectra, 12), 6)
    write_hex(args.out / "gain.hex", gain, 3)
    write_hex(args.out / "qam64.hex", qam64.astype(int), 1)
    for name, (re, im) in taps.items():
        write_hex(args.out / f"taps_{name}.hex", pack(re, im, 12), 6)
        output, error = band_outputs(spectra, gain, qam64, (re, im))
        symbols = pack(*output, 8)
        if args.corrupt and name == "a":
            symbols[40, 1, 5] ^= 0x0100
        write_hex(args.out / f"symbols_{name}.hex", symbols, 4)
        write_hex(args.out / f"errors_{name}.hex", pack(*error, 12), 6)

    with open(args.out / "blocks.txt", "w") as handle:
        handle.write(f"{args.blocks}\n")


if __name__ == "__main__":
    main()
