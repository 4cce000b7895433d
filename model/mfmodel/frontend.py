import numpy as np

from .fft import fft64
from .split import split

SAMPLES_PER_WORD = 4
HOP = 64
WORDS_PER_BLOCK = HOP // SAMPLES_PER_WORD
INPUT_SHIFT = 4


def words_to_samples(words):
    words = np.asarray(words, dtype=np.int64)
    lanes = (words[:, None] >> (8 * np.arange(SAMPLES_PER_WORD))) & 0xFF
    return (lanes - ((lanes & 0x80) << 1)).reshape(-1)


def samples_to_words(samples):
    lanes = np.asarray(samples, dtype=np.int64).reshape(-1, SAMPLES_PER_WORD) & 0xFF
    return (lanes << (8 * np.arange(SAMPLES_PER_WORD))).sum(axis=1)


def block_inputs(samples):
    hops = np.asarray(samples, dtype=np.int64).reshape(-1, HOP) << INPUT_SHIFT

    # block 0 has no previous hop; zeros stand in for it
    previous = np.vstack((np.zeros((1, HOP), dtype=np.int64), hops[:-1]))
    return np.hstack((previous, hops))


def block_spectra(words):
    x = block_inputs(words_to_samples(words))
    return split(*fft64(x[:, 0::2], x[:, 1::2]))
