from dataclasses import dataclass

import numpy as np

from .fft import fft32
from .fixed import rshift, sat
from .frontend import WORDS_PER_BLOCK, block_spectra

CENTERS = (12, 32, 52)
BAND_COUNT = len(CENTERS)
WINDOW = 32
SYMBOLS_PER_BLOCK = 8
GAIN_FRACTION = 8
TAP_FRACTION = 10
TAP_WIDTH = 12
ACCUMULATOR_WIDTH = 24
ACCUMULATOR_FRACTION = ACCUMULATOR_WIDTH - TAP_WIDTH
SYMBOL_WIDTH = 8
ERROR_SCALE = 16

STEP_OFFSET = 8
TAP_DELAY_BLOCKS = 6
CONFIG_LATCH_BLOCKS = 4
RESET_STEP = 3

# quarter turns (units of +j) that take the soft symbol i to the output symbol
DEROTATION = (-1, 0, 1)


@dataclass(frozen=True)
class BandConfig:
    gain: int = 0x100
    qam64: bool = False
    step: int = RESET_STEP
    freeze: bool = True

    def word(self):
        return self.gain | self.qam64 << 16 | self.step << 20 | self.freeze << 28

    @classmethod
    def from_word(cls, word):
        return cls(
            gain=word & 0xFFF,
            qam64=bool(word >> 16 & 1),
            step=word >> 20 & 0xF,
            freeze=bool(word >> 28 & 1),
        )


def tap_word(re, im):
    return (int(re) & 0xFFF) | (int(im) & 0xFFF) << 16


def tap_from_word(word):
    def signed(value):
        return value - ((value & 0x800) << 1)

    return signed(word & 0xFFF), signed(word >> 16 & 0xFFF)


def window_bins(spectrum):
    slot = np.arange(WINDOW)
    offset = np.where(slot < WINDOW // 2, slot, slot - WINDOW)
    bins = np.array(CENTERS)[:, None] + offset
    inside = (bins >= 0) & (bins < 64)
    index = np.clip(bins, 0, 63)
    return tuple(np.where(inside, part[..., index], 0) for part in spectrum)


def apply_gain(x, gain):
    gain = np.asarray(gain)[..., None]
    return tuple(sat(rshift(part * gain, GAIN_FRACTION), TAP_WIDTH) for part in x)


def apply_taps(y, taps):
    pr = y[0] * taps[0] - y[1] * taps[1]
    pi = y[0] * taps[1] + y[1] * taps[0]
    return sat(rshift(pr, TAP_FRACTION), TAP_WIDTH), sat(rshift(pi, TAP_FRACTION), TAP_WIDTH)


def soft_symbols(time):
    kept = slice(WINDOW // 2, WINDOW, 2)
    return tuple(sat(part[..., kept], SYMBOL_WIDTH) for part in time)


def symbol_clips(time):
    kept = slice(WINDOW // 2, WINDOW, 2)
    return np.any([part[..., kept] != value for part, value in zip(time, soft_symbols(time))], axis=0)


def slice_axis(value, qam64):
    qam64 = np.asarray(qam64)[..., None]
    coarse = np.clip(64 * (value // 64) + 32, -96, 96)
    fine = np.clip(32 * (value // 32) + 16, -112, 112)
    return np.where(qam64, fine, coarse)


def slicer(soft, qam64):
    return tuple(slice_axis(part, qam64) for part in soft)


def error_words(decision, soft):
    return tuple(sat(ERROR_SCALE * (d - s), TAP_WIDTH) for d, s in zip(decision, soft))


def error_spectrum(error):
    shape = error[0].shape[:-1] + (WINDOW,)
    frame = []
    for part in error:
        values = np.zeros(shape, dtype=np.int64)
        values[..., WINDOW // 2 :: 2] = part
        frame.append(values)
    return fft32(*frame)


def gradient(x, error_bins):
    gr = x[0] * error_bins[0] + x[1] * error_bins[1]
    gi = x[0] * error_bins[1] - x[1] * error_bins[0]
    return gr, gi


def step_term(value, step):
    if step <= STEP_OFFSET:
        return value << (STEP_OFFSET - step)
    return rshift(value, step - STEP_OFFSET)


def quarter_turn(x, turns, width=SYMBOL_WIDTH):
    turns = turns % 4
    re, im = x
    turned = {
        0: (re, im),
        1: (sat(-im, width), re),
        2: (sat(-re, width), sat(-im, width)),
        3: (im, sat(-re, width)),
    }
    out_re = np.select([turns == t for t in range(4)], [turned[t][0] for t in range(4)])
    out_im = np.select([turns == t for t in range(4)], [turned[t][1] for t in range(4)])
    return out_re, out_im


def derotate(soft):
    turns = np.array(DEROTATION)[:, None] * np.arange(SYMBOLS_PER_BLOCK)
    return quarter_turn(soft, turns)


def updates_from(block, band, lanes):
    if block < 1:
        return False
    return lanes == 6 or block % BAND_COUNT == band


class Result:
    def __init__(self, count):
        shape = (count, BAND_COUNT, SYMBOLS_PER_BLOCK)
        self.valid = np.arange(count) >= 1
        self.output = (np.zeros(shape, np.int64), np.zeros(shape, np.int64))
        self.soft = (np.zeros(shape, np.int64), np.zeros(shape, np.int64))
        self.decision = (np.zeros(shape, np.int64), np.zeros(shape, np.int64))
        self.clip = np.zeros(shape, bool)
        tap_shape = (count, BAND_COUNT, WINDOW)
        self.taps = (np.zeros(tap_shape, np.int64), np.zeros(tap_shape, np.int64))
        self.trace = {}

    def record(self, name, blocks, value):
        if name not in self.trace:
            count = self.valid.shape[0]
            self.trace[name] = tuple(
                np.zeros((count,) + part.shape[1:], np.int64) for part in value
            )
        for store, part in zip(self.trace[name], value):
            store[blocks] = part


class Equalizer:
    def __init__(self, lanes=6):
        if lanes not in (2, 6):
            raise ValueError("lanes must be 2 or 6")
        self.lanes = lanes
        self.config_events = [[(0, BandConfig())] for _ in range(BAND_COUNT)]
        self.tap_writes = [[] for _ in range(BAND_COUNT)]

    def configure(self, band, config, block=0):
        self.config_events[band].append((block, config))
        self.config_events[band].sort(key=lambda event: event[0])

    def write_taps(self, band, re, im, block=0):
        self.tap_writes[band].append((block, np.asarray(re, np.int64), np.asarray(im, np.int64)))

    def config(self, band, block):
        current = self.config_events[band][0][1]
        for start, config in self.config_events[band]:
            if start <= block:
                current = config
        return current

    def config_table(self, count):
        table = [[self.config(band, block) for band in range(BAND_COUNT)] for block in range(count)]
        gain = np.array([[c.gain for c in row] for row in table], np.int64)
        qam64 = np.array([[c.qam64 for c in row] for row in table], bool)
        return table, gain, qam64

    def boundary(self, block, table, accumulator, gradients):
        source = block - TAP_DELAY_BLOCKS
        for band in range(BAND_COUNT):
            # freeze and step are latched at boundary source + 4, ahead of the accumulator reads
            config = table[max(source + CONFIG_LATCH_BLOCKS, 0)][band]
            if source >= 0 and updates_from(source, band, self.lanes) and not config.freeze:
                for part, g in zip(accumulator, gradients[source]):
                    part[band] = sat(part[band] + step_term(g[band], config.step), ACCUMULATOR_WIDTH)

            for start, re, im in self.tap_writes[band]:
                if start == block and table[block][band].freeze:
                    accumulator[0][band] = re << ACCUMULATOR_FRACTION
                    accumulator[1][band] = im << ACCUMULATOR_FRACTION

    def run(self, words, trace=False):
        words = np.asarray(words, dtype=np.int64)
        count = len(words) // WORDS_PER_BLOCK
        spectrum = block_spectra(words[: count * WORDS_PER_BLOCK])
        windows = window_bins(spectrum)
        table, gain, qam64 = self.config_table(count)
        result = Result(count)
        accumulator = (np.zeros((BAND_COUNT, WINDOW), np.int64), np.zeros((BAND_COUNT, WINDOW), np.int64))
        gradients = {}

        for start in range(0, count, TAP_DELAY_BLOCKS):
            blocks = np.arange(start, min(start + TAP_DELAY_BLOCKS, count))
            for block in blocks:
                self.boundary(block, table, accumulator, gradients)
                for store, part in zip(result.taps, accumulator):
                    store[block] = part >> ACCUMULATOR_FRACTION

            # the taps of a whole chunk are known, so its blocks run together
            x = tuple(part[blocks] for part in windows)
            taps = tuple(part[blocks] for part in result.taps)
            scaled = apply_gain(x, gain[blocks])
            weighted = apply_taps(scaled, taps)
            time = fft32(*weighted, inverse=True)
            soft = soft_symbols(time)
            decision = slicer(soft, qam64[blocks])
            error = error_words(decision, soft)
            error_bins = error_spectrum(error)
            gradient_bins = gradient(x, error_bins)

            for index, block in enumerate(blocks):
                gradients[block] = tuple(part[index] for part in gradient_bins)
            gradients = {b: g for b, g in gradients.items() if b > start - TAP_DELAY_BLOCKS}
            for store, value in ((result.soft, soft), (result.decision, decision), (result.output, derotate(soft))):
                for part, new in zip(store, value):
                    part[blocks] = new
            result.clip[blocks] = symbol_clips(time)
            if trace:
                for name, value in (("window", x), ("gain", scaled), ("weighted", weighted), ("time", time),
                                    ("error", error), ("error_bins", error_bins), ("gradient", gradient_bins)):
                    result.record(name, blocks, value)

        return result
