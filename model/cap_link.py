import argparse

import numpy as np

from mfmodel.cap import Link, float_outputs
from mfmodel.equalizer import BAND_COUNT, BandConfig, Equalizer, derotate
from mfmodel.frontend import samples_to_words

WINDOW_BLOCKS = 50


def run_model(link, step, release, lanes):
    equalizer = Equalizer(lanes)
    for band in range(BAND_COUNT):
        held = BandConfig(gain=int(link.gains[band]), qam64=link.qam64[band], step=step, freeze=True)
        equalizer.configure(band, held)
        equalizer.write_taps(band, *link.taps)
        if release is not None:
            equalizer.configure(band, BandConfig(held.gain, held.qam64, step, freeze=False), block=release)
    return equalizer.run(samples_to_words(link.samples), trace=True)


def snr_db(outputs, expected):
    return 10 * np.log10(np.mean(np.abs(expected) ** 2) / np.mean(np.abs(outputs - expected) ** 2))


def band_figures(result, link, band, release):
    count = len(result.valid)
    expected = link.expected(count)[band]
    outputs = result.output[0][:, band] + 1j * result.output[1][:, band]
    decided = derotate(result.decision)
    decisions = decided[0][:, band] + 1j * decided[1][:, band]

    windows = (count - release) // WINDOW_BLOCKS
    starts = release + WINDOW_BLOCKS * np.arange(windows)
    mse = [np.mean(np.abs(outputs[s : s + WINDOW_BLOCKS] - expected[s : s + WINDOW_BLOCKS]) ** 2) for s in starts]
    curve = [snr_db(outputs[s : s + WINDOW_BLOCKS], expected[s : s + WINDOW_BLOCKS]) for s in starts]
    final = np.mean(curve[-max(1, windows // 4) :])
    settled = next(i for i, value in enumerate(curve) if value > final - 1.0)
    tail = slice(count // 2, count)

    # blocks in which a bin ahead of the inverse FFT saturated
    weighted = result.trace["weighted"]
    clipped = np.any((np.abs(weighted[0][:, band]) >= 2047) | (np.abs(weighted[1][:, band]) >= 2047), axis=-1)
    wrong = np.any(decisions != expected, axis=-1)
    return {
        "mse": mse,
        "clipped": int(np.sum(clipped[tail])),
        "wrong_clipped": int(np.sum(wrong[tail] & clipped[tail])),
        "wrong": int(np.sum(wrong[tail])),
        "frozen": snr_db(outputs[1:release], expected[1:release]),
        "curve": curve,
        "final": final,
        "settled": (settled + 1) * WINDOW_BLOCKS,
        "errors": int(np.sum(decisions[tail] != expected[tail])),
        "symbols": expected[tail].size,
        "taps": (result.taps[0][-1, band], result.taps[1][-1, band]),
    }


def implementation_loss(link):
    result = run_model(link, 8, None, 6)
    taps = (link.taps[0] + 1j * link.taps[1]) / 1024
    reference = float_outputs(link.samples, taps, link.gains / 256)
    expected = link.expected(len(result.valid))
    rows = []
    for band in range(BAND_COUNT):
        fixed = result.output[0][1:, band] + 1j * result.output[1][1:, band]
        rows.append((snr_db(reference[1:, band], expected[band, 1:]), snr_db(fixed, expected[band, 1:])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=3000)
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--adc-rms", type=float, default=32.0)
    parser.add_argument("--release", type=int, default=50)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--steps", default="0,1,2,3,4,5,6,8,10")
    parser.add_argument("--curve", action="store_true")
    args = parser.parse_args()

    link = Link(args.seed, args.blocks, snr_db=args.snr, adc_rms=args.adc_rms)
    print(f"adc rms {np.std(link.samples):.1f} LSB, clipped {np.mean(np.abs(link.samples) >= 127):.1e}")
    print("gain registers", [f"0x{g:03x}" for g in link.gains], "tap peak", np.max(link.taps[0]))
    for band, (reference, fixed) in enumerate(implementation_loss(link)):
        print(f"band {band} matched taps, frozen: float {reference:.2f} dB, model {fixed:.2f} dB")

    print("step band qam  frozen  final  settled  errors/symbols  clipped blocks  blocks with errors (clipped)")
    for step in (int(s) for s in args.steps.split(",")):
        result = run_model(link, step, args.release, args.lanes)
        for band in range(BAND_COUNT):
            f = band_figures(result, link, band, args.release)
            qam = 64 if link.qam64[band] else 16
            print(f"{step:4d} {band:4d} {qam:3d} {f['frozen']:7.2f} {f['final']:6.2f} {f['settled']:8d}"
                  f"  {f['errors']}/{f['symbols']}  {f['clipped']}  {f['wrong']} ({f['wrong_clipped']})")
            if args.curve:
                print("     mse per 50 blocks", " ".join(f"{v:.1f}" for v in f["mse"]))
                print("     snr per 50 blocks", " ".join(f"{v:.1f}" for v in f["curve"]))


if __name__ == "__main__":
    main()
