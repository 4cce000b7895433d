import numpy as np

from .equalizer import CENTERS, TAP_FRACTION, WINDOW
from .fixed import sat

SAMPLE_RATE = 5.64e9
GRID = 128
SAMPLES_PER_SYMBOL = 8
SYMBOL_RATE = SAMPLE_RATE / SAMPLES_PER_SYMBOL
ROLL_OFF = 0.05
BIN_SPACING = SAMPLE_RATE / GRID

# symbols sit exactly on the slicer levels
LEVELS = {
    False: np.array([-96, -32, 32, 96]),
    True: np.arange(-112, 113, 32),
}

# the receive filter is centred this many samples into the block
FILTER_DELAY = 32
SYMBOL_LAG = FILTER_DELAY // SAMPLES_PER_SYMBOL

# the inverse 32-point FFT gives IDFT/16, twice numpy's ifft
INVERSE_GAIN = 2


def rrc_response(frequency):
    edge = SYMBOL_RATE / 2
    low = (1 - ROLL_OFF) * edge
    high = (1 + ROLL_OFF) * edge
    magnitude = np.abs(frequency)
    ramp = np.sqrt(0.5 * (1 + np.cos(np.pi * (magnitude - low) / (high - low))))
    return np.where(magnitude <= low, 1.0, np.where(magnitude <= high, ramp, 0.0))


def random_symbols(rng, count, qam64):
    levels = LEVELS[qam64]
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def transmit(symbols):
    count = symbols.shape[-1]
    length = count * SAMPLES_PER_SYMBOL
    frequency = np.fft.fftfreq(length, 1 / SAMPLE_RATE)
    spectrum = np.zeros(length, complex)
    for center, band_symbols in zip(CENTERS, symbols):
        stuffed = np.zeros(length, complex)
        stuffed[::SAMPLES_PER_SYMBOL] = band_symbols
        spectrum += np.fft.fft(stuffed) * rrc_response(frequency - center * BIN_SPACING)
    return np.fft.ifft(spectrum).real


def optics_response(frequency, bandwidth, delay):
    roll_off = np.exp(-np.log(2) / 2 * (frequency / bandwidth) ** 2)
    return roll_off * np.exp(-2j * np.pi * frequency * delay)


def channel(signal, rng, bandwidth=3.0e9, delay=0.05 / SAMPLE_RATE, snr_db=30.0):
    frequency = np.fft.rfftfreq(len(signal), 1 / SAMPLE_RATE)
    received = np.fft.irfft(np.fft.rfft(signal) * optics_response(frequency, bandwidth, delay), len(signal))
    noise_rms = np.sqrt(np.mean(received**2) / 10 ** (snr_db / 10))
    return received + rng.normal(0, noise_rms, len(signal))


def quantize(signal, rms=32.0):
    scaled = np.round(signal * rms / np.sqrt(np.mean(signal**2)))
    return np.clip(scaled, -128, 127).astype(np.int64)


def window_offsets():
    slot = np.arange(WINDOW)
    return np.where(slot < WINDOW // 2, slot, slot - WINDOW)


def matched_response(peak=1.0):
    offsets = window_offsets()
    shape = rrc_response(offsets * BIN_SPACING)

    # delay the filter into the half block that overlap-save keeps
    phase = np.exp(-2j * np.pi * offsets * FILTER_DELAY / GRID)
    return peak * shape * phase


def quantize_taps(response):
    scale = 1 << TAP_FRACTION
    re = sat(np.round(response.real * scale).astype(np.int64), 12)
    im = sat(np.round(response.imag * scale).astype(np.int64), 12)
    return re, im


def expected_outputs(symbols, block_count):
    # output symbol i of block b is the symbol sent at 8 b + i - SYMBOL_LAG
    index = np.arange(block_count)[:, None] * 8 + np.arange(8) - SYMBOL_LAG
    return symbols[..., index % symbols.shape[-1]]


def float_outputs(samples, taps, gains):
    x = np.asarray(samples, float).reshape(-1, 64) * 16
    previous = np.vstack((np.zeros((1, 64)), x[:-1]))
    spectrum = np.fft.fft(np.hstack((previous, x)), axis=-1)[:, :64] / GRID
    bins = np.arange(64)
    window = np.zeros((len(x), len(CENTERS), WINDOW), complex)
    for band, center in enumerate(CENTERS):
        index = center + window_offsets()
        inside = (index >= 0) & (index < 64)
        window[:, band, inside] = spectrum[:, bins[index[inside]]]
    weighted = window * np.asarray(gains)[:, None] * taps
    time = np.fft.ifft(weighted, axis=-1)[..., WINDOW // 2 :: 2] * INVERSE_GAIN
    turns = np.array([-1, 0, 1])[:, None] * np.arange(8)
    return time * 1j**turns


def level_gains(samples, taps, symbols, first_block=1):
    # gain of an ideal level control: unit-gain float receive, then 1/|alpha|
    outputs = float_outputs(samples, taps, np.ones(len(CENTERS)))[first_block:]
    expected = expected_outputs(symbols, len(outputs) + first_block)[:, first_block:]
    gains = []
    for band in range(len(CENTERS)):
        alpha = np.vdot(expected[band], outputs[:, band]) / np.vdot(expected[band], expected[band])
        gains.append(1 / abs(alpha))
    return np.array(gains)


class Link:
    def __init__(self, seed, blocks, qam64=(False, True, False), snr_db=30.0, adc_rms=32.0,
                 bandwidth=3.0e9, delay=0.05 / SAMPLE_RATE, tap_peak=1.5):
        rng = np.random.default_rng(seed)
        count = blocks * 8
        self.qam64 = qam64
        self.symbols = np.array([random_symbols(rng, count, q) for q in qam64])
        received = channel(transmit(self.symbols), rng, bandwidth, delay, snr_db)
        self.samples = quantize(received, adc_rms)
        self.taps = quantize_taps(matched_response(tap_peak))
        tap_values = (self.taps[0] + 1j * self.taps[1]) / (1 << TAP_FRACTION)
        self.float_gains = level_gains(self.samples, tap_values, self.symbols)
        self.gains = np.round(self.float_gains * 256).astype(np.int64)

    def expected(self, block_count):
        return expected_outputs(self.symbols, block_count)
