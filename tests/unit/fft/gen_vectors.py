#!/usr/bin/env python3
"""Write input words, block schedule and expected output words for the FFT unit benches."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from mfmodel.fft import bitrev, fft  # noqa: E402
from mfmodel.fixed import twiddle_table  # noqa: E402

BLOCKS = 48


def signed(value, bits=12):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_twiddle_rtl():
    text = (ROOT / "rtl" / "mf_fft_twiddle.sv").read_text()
    for size in (64, 32, 16, 8):
        body = text.split(f"g_size{size}")[1].split("endcase")[0]
        real, imag = twiddle_table(size)
        entries = re.findall(r"6'd(\d+): entry = \{1'b(\d), 12'h(\w+), 12'h(\w+)\}", body)
        assert len(entries) == size, size
        for exponent, unit, wi, wr in entries:
            e = int(exponent)
            if e == 0:
                assert (unit, signed(int(wr, 16)), signed(int(wi, 16))) == ("1", 1024, 0)
            else:
                assert unit == "0"
                assert (signed(int(wr, 16)), signed(int(wi, 16))) == (real[e], imag[e]), (size, e)


def block_points(rng, points, kind):
    low, high = -2048, 2047
    if kind == "random":
        return rng.integers(low, high + 1, points), rng.integers(low, high + 1, points)
    if kind == "corners":
        return rng.choice([low, high], points), rng.choice([low, high], points)
    if kind == "constant":
        return np.full(points, high), np.full(points, low)
    if kind == "negative":
        return np.full(points, low), np.full(points, low)
    if kind == "alternate":
        sign = np.where(np.arange(points) % 2 == 0, high, low)
        return sign, -sign - 1
    if kind == "impulse":
        re = np.zeros(points, dtype=np.int64)
        im = np.zeros(points, dtype=np.int64)
        re[rng.integers(points)] = low
        im[rng.integers(points)] = high
        return re, im
    if kind == "tone":
        n = np.arange(points)
        k = rng.integers(points)
        return (np.round(2047 * np.cos(2 * np.pi * k * n / points)).astype(np.int64),
                np.round(-2047 * np.sin(2 * np.pi * k * n / points)).astype(np.int64))
    return rng.integers(-16, 17, points), rng.integers(-16, 17, points)


def pack(points):
    word = 0
    for lane, (re, im) in enumerate(points):
        word |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * lane)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, choices=(64, 32), required=True)
    parser.add_argument("--inverse", type=int, choices=(0, 1), default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one input bit after computing the expected words, for a run that must fail")
    args = parser.parse_args()

    check_twiddle_rtl()
    rng = np.random.default_rng(args.seed + 100 * args.points + args.inverse)
    kinds = ["random", "corners", "constant", "negative", "alternate", "impulse", "tone", "small"]
    lanes = args.points // 16
    digits = 6 * lanes
    inputs, expected, schedule = [], [], []

    for block in range(BLOCKS):
        kind = kinds[block % len(kinds)] if block < 2 * len(kinds) else rng.choice(kinds)
        re, im = block_points(rng, args.points, kind)
        out_re, out_im = fft(re, im, bool(args.inverse))
        for t in range(16):
            if args.points == 64:
                index = (2 * t, 2 * t + 1, 2 * t + 32, 2 * t + 33)
            else:
                index = (t, t + 16)
            inputs.append(pack([(int(re[i]), int(im[i])) for i in index]))
        for u in range(16):
            if args.points == 64:
                index = [bitrev(4 * u + q, 6) for q in range(4)]
            else:
                m = bitrev(u, 4)
                index = (m, m + 16)
            expected.append(pack([(int(out_re[k]), int(out_im[k])) for k in index]))

        # idle cycles ahead of the block: none, or at least 8 (a start 17 to 23 cycles
        # after the previous one is outside the interface)
        gap = 0 if block == 0 or rng.random() < 0.4 else int(rng.choice([8, 9, 13, 16, 23, 40]))
        valid = 0 if block % 7 == 3 else 1
        schedule.append((gap << 1) | valid)

    if args.corrupt:
        # block 7 holds small values, so a flip of bit 8 saturates nowhere and reaches every bin
        inputs[7 * 16 + 3] ^= 1 << 8

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "inputs.hex").write_text("".join(f"{w:0{digits}x}\n" for w in inputs))
    (args.out / "expected.hex").write_text("".join(f"{w:0{digits}x}\n" for w in expected))
    (args.out / "schedule.hex").write_text("".join(f"{w:08x}\n" for w in schedule))


if __name__ == "__main__":
    main()
