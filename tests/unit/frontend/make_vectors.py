import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from mfmodel import fft, split  # noqa: E402

HOP = 64
CYCLES = 16


def make_samples(blocks, rng):
    hops = []
    for hop in range(blocks):
        kind = hop % 8
        if kind == 3:
            hops.append(np.full(HOP, -128))
        elif kind == 5:
            hops.append(np.where(np.arange(HOP) % 2, 127, -128))
        elif kind == 6:
            hops.append(np.full(HOP, 127))
        else:
            hops.append(rng.integers(-128, 128, HOP))
    return np.concatenate(hops)


def extreme_spectrum(rng):
    choice = rng.integers(0, 4, (2, 64))
    values = np.where(choice == 0, -2048, np.where(choice == 1, 2047, rng.integers(-2048, 2048, (2, 64))))
    return values[0], values[1]


def pack(re, im):
    return ((np.asarray(im) & 0xFFF) << 12) | (np.asarray(re) & 0xFFF)


def words(values, width):
    """Join 24-bit values along the last axis, lowest index in the low bits."""
    result = np.zeros(values.shape[:-1], dtype=object)
    for position in range(values.shape[-1]):
        result = result + (values[..., position].astype(object) << (width * position))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bin")
    parser.add_argument(
        "--played-spectrum",
        action="store_true",
        help="replace every fifth spectrum with extreme values (for the bench's stand-in transform)",
    )
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    samples = make_samples(args.blocks, rng)
    adc = samples.reshape(-1, 4) & 0xFF
    adc_words = adc[:, 0] | (adc[:, 1] << 8) | (adc[:, 2] << 16) | (adc[:, 3] << 24)

    t = np.arange(CYCLES)
    point_order = np.stack((2 * t, 2 * t + 1, 2 * t + 32, 2 * t + 33), axis=1)
    r = np.array([fft.bitrev(u, 4) for u in t])
    spectrum_order = np.stack((r, r + 32, r + 16, r + 48), axis=1)
    bin_order = np.stack((t, 32 - t, 32 + t, 64 - t), axis=1)
    bin_order[0] = (0, 32, 48, 16)

    points = np.zeros((args.blocks, CYCLES, 4), dtype=np.int64)
    spectrum = np.zeros((args.blocks, CYCLES, 4), dtype=np.int64)
    bins = np.zeros((args.blocks, CYCLES, 4), dtype=np.int64)
    for block in range(1, args.blocks):
        x = samples[HOP * (block - 1) : HOP * (block + 1)] * 16
        z_re, z_im = x[0::2], x[1::2]
        big_re, big_im = fft.fft64(z_re, z_im)
        if args.played_spectrum and block % 5 == 4:
            big_re, big_im = extreme_spectrum(rng)
        bin_re, bin_im = split.split(big_re, big_im)
        points[block] = pack(z_re, z_im)[point_order]
        spectrum[block] = pack(big_re, big_im)[spectrum_order]
        bins[block] = pack(bin_re, bin_im)[bin_order]

    if args.corrupt:
        bins[args.blocks // 2, 5, 2] ^= 1

    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "adc.hex").write_text("".join(f"{w:08x}\n" for w in adc_words))
    for name, table in (("points", points), ("spectrum", spectrum), ("bins", bins)):
        lines = (f"{w:024x}\n" for w in words(table, 24).reshape(-1))
        (args.folder / f"{name}.hex").write_text("".join(lines))
    (args.folder / "blocks.hex").write_text(f"{args.blocks:08x}\n")


if __name__ == "__main__":
    main()
