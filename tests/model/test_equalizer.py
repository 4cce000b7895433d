import numpy as np
import pytest

from mfmodel import cap
from mfmodel.equalizer import (
    BandConfig, Equalizer, derotate, slicer, step_term, tap_from_word, tap_word, window_bins)
from mfmodel.frontend import block_inputs, samples_to_words, words_to_samples


def random_words(seed, blocks, limit=60):
    rng = np.random.default_rng(seed)
    return samples_to_words(rng.integers(-limit, limit, 64 * blocks))


def unit_taps():
    return np.full(32, 1024), np.zeros(32, np.int64)


def equalizer_with(config, taps=None, lanes=6):
    equalizer = Equalizer(lanes)
    for band in range(3):
        equalizer.configure(band, config)
        equalizer.write_taps(band, *(taps or unit_taps()))
    return equalizer


def changed_blocks(result, band):
    taps = result.taps[0][:, band] + 1j * result.taps[1][:, band]
    return [k for k in range(1, len(taps)) if np.any(taps[k] != taps[k - 1])]


def test_register_words():
    assert BandConfig().word() == 0x1030_0100
    config = BandConfig(gain=0xABC, qam64=True, step=5, freeze=False)
    assert config.word() == 0x0051_0ABC
    assert BandConfig.from_word(config.word()) == config
    assert tap_word(-1, 5) == 0x0005_0FFF
    assert tap_from_word(0x0800_07FF) == (2047, -2048)


def test_words_and_blocks():
    samples = np.array([1, -1, 127, -128, 5, 6, 7, 8])
    words = samples_to_words(samples)
    assert words[0] == 0x80_7F_FF_01
    assert np.array_equal(words_to_samples(words), samples)
    x = block_inputs(np.arange(192) - 96)
    assert x.shape == (3, 128)
    assert np.all(x[0, :64] == 0)
    assert np.array_equal(x[2], (np.arange(64, 192) - 96) * 16)


def test_window_bins():
    spectrum = (np.arange(64)[None, :] + 100, np.zeros((1, 64), np.int64))
    window = window_bins(spectrum)[0][0]
    assert window[0, 0] == 112 and window[0, 15] == 127 and window[0, 16] == 0 and window[0, 31] == 111
    assert window[1, 0] == 132 and window[1, 16] == 116
    assert window[2, 11] == 163 and window[2, 12] == 0 and window[2, 16] == 136


def test_slicer():
    values = np.array([-128, -65, -64, -1, 0, 31, 32, 63, 64, 127])
    coarse, fine = slicer((values, values), np.array(False))[0], slicer((values, values), np.array(True))[0]
    assert list(coarse) == [-96, -96, -32, -32, 32, 32, 32, 32, 96, 96]
    assert list(fine) == [-112, -80, -48, -16, 16, 16, 48, 48, 80, 112]


def test_derotation():
    re = np.tile(np.array([10, 10, -128, 10, 10, 10, -128, 10]), (1, 3, 1))
    im = np.tile(np.array([20, 20, 5, 20, 20, 20, 5, 20]), (1, 3, 1))
    out_re, out_im = derotate((re, im))
    assert (out_re[0, 0, 1], out_im[0, 0, 1]) == (20, -10)
    assert (out_re[0, 0, 2], out_im[0, 0, 2]) == (127, -5)
    assert (out_re[0, 0, 3], out_im[0, 0, 3]) == (-20, 10)
    assert np.array_equal(out_re[0, 1], re[0, 1]) and np.array_equal(out_im[0, 1], im[0, 1])
    assert (out_re[0, 2, 1], out_im[0, 2, 1]) == (-20, 10)
    assert (out_re[0, 2, 6], out_im[0, 2, 6]) == (127, -5)


def test_step_term():
    value = np.array([-5, 3, 1000])
    assert list(step_term(value, 8)) == [-5, 3, 1000]
    assert list(step_term(value, 6)) == [-20, 12, 4000]
    assert list(step_term(value, 10)) == [-1, 1, 250]


def test_float_agreement():
    words = random_words(1, 60)
    result = equalizer_with(BandConfig(gain=0x200)).run(words)
    reference = cap.float_outputs(words_to_samples(words), np.ones(32), np.full(3, 2.0))
    output = result.output[0] + 1j * result.output[1]
    error = (output - reference)[1:]
    assert np.max(np.abs(error.real)) <= 3 and np.max(np.abs(error.imag)) <= 3
    assert np.std(reference.real) > 20


def test_validity():
    result = equalizer_with(BandConfig()).run(random_words(2, 5))
    assert list(result.valid) == [False, True, True, True, True]


def test_frozen_taps_stay():
    taps = (np.arange(32) * 50 - 800, np.arange(32) * -20 + 300)
    result = equalizer_with(BandConfig(gain=0x300), taps).run(random_words(3, 40))
    for band in range(3):
        assert np.all(result.taps[0][:, band] == taps[0]) and np.all(result.taps[1][:, band] == taps[1])


def test_release_and_freeze_timing():
    equalizer = equalizer_with(BandConfig(gain=0x300, step=2))
    for band in range(3):
        equalizer.configure(band, BandConfig(gain=0x300, step=2, freeze=False), block=20)
        equalizer.configure(band, BandConfig(gain=0x300, step=2, freeze=True), block=40)
    result = equalizer.run(random_words(4, 60))
    for band in range(3):
        changes = changed_blocks(result, band)
        # the first update released is the one from block 16, the last one from block 35
        assert changes[0] == 22 and changes[-1] <= 41
        assert len(changes) >= 15


def test_one_released_update():
    held = BandConfig(gain=0x300, step=5)
    equalizer = equalizer_with(held)
    equalizer.configure(1, BandConfig(gain=0x300, step=2, freeze=False), block=30)
    equalizer.configure(1, held, block=31)
    result = equalizer.run(random_words(9, 40), trace=True)
    assert changed_blocks(result, 1) == [32]

    # only the update from block 26 is applied, at block 32, with the step in force at boundary 30
    for part, gradient in zip(result.taps, result.trace["gradient"]):
        accumulator = (part[31, 1] << 12) + step_term(gradient[26, 1], 2)
        assert np.array_equal(part[32, 1], accumulator >> 12)


@pytest.mark.parametrize("switch", [20, 21, 25])
def test_event_has_one_switch_block(switch):
    words = random_words(10, 40)
    held = BandConfig(gain=0x300, step=5)
    before = equalizer_with(held).run(words)
    equalizer = equalizer_with(held)
    equalizer.configure(2, BandConfig(gain=0x280, step=3, freeze=False), block=switch)
    result = equalizer.run(words, trace=True)

    # gain from block s, freeze and step for the updates from blocks s - 4 on
    same = np.all(result.output[0][:, 2] == before.output[0][:, 2], axis=-1)
    assert np.all(same[:switch]) and not same[switch]
    assert changed_blocks(result, 2)[0] == switch + 2
    for part, gradient in zip(result.taps, result.trace["gradient"]):
        accumulator = (part[switch + 1, 2] << 12) + step_term(gradient[switch - 4, 2], 3)
        assert np.array_equal(part[switch + 2, 2], accumulator >> 12)
    assert np.array_equal(result.output[0][:, :2], before.output[0][:, :2])


def test_two_lanes_take_turns():
    equalizer = equalizer_with(BandConfig(gain=0x300, step=2), lanes=2)
    for band in range(3):
        equalizer.configure(band, BandConfig(gain=0x300, step=2, freeze=False), block=10)
    result = equalizer.run(random_words(5, 60))
    for band in range(3):
        changes = changed_blocks(result, band)
        assert changes and all((k - 6) % 3 == band for k in changes)


def test_tap_write_needs_freeze():
    equalizer = equalizer_with(BandConfig(gain=0x300, step=15))
    for band in (1, 2):
        equalizer.configure(band, BandConfig(gain=0x300, step=15, freeze=False), block=2)
    equalizer.configure(2, BandConfig(gain=0x300, step=15, freeze=True), block=5)
    for band in (1, 2):
        equalizer.write_taps(band, np.full(32, -7), np.full(32, 9), block=10)
    result = equalizer.run(random_words(6, 20))
    assert np.all(np.abs(result.taps[0][12, 1] - 1024) < 4)
    assert np.all(result.taps[0][12, 2] == -7) and np.all(result.taps[1][12, 2] == 9)
    assert np.all(result.taps[0][9, 2] != -7)


def test_gain_event_switches_at_block():
    words = random_words(7, 30)
    before = equalizer_with(BandConfig(gain=0x200)).run(words)
    equalizer = equalizer_with(BandConfig(gain=0x200))
    equalizer.configure(0, BandConfig(gain=0x280), block=17)
    after = equalizer.run(words)
    assert np.array_equal(before.output[0][:17], after.output[0][:17])
    assert not np.array_equal(before.output[0][17:, 0], after.output[0][17:, 0])
    assert np.array_equal(before.output[0][:, 1:], after.output[0][:, 1:])


def test_accumulator_saturates():
    equalizer = equalizer_with(BandConfig(gain=0xFFF, qam64=True, step=0, freeze=False))
    result = equalizer.run(random_words(8, 200, limit=128))
    assert result.taps[0].max() <= 2047 and result.taps[0].min() >= -2048
    assert np.any(np.abs(result.taps[0]) >= 2047) or np.any(np.abs(result.taps[1]) >= 2047)


@pytest.fixture(scope="module")
def link():
    return cap.Link(seed=5, blocks=300, qam64=(False, True, False), snr_db=40.0)


def run_link(link, step=None, release=60):
    equalizer = Equalizer()
    for band in range(3):
        config = BandConfig(gain=int(link.gains[band]), qam64=link.qam64[band], step=step or 8)
        equalizer.configure(band, config)
        equalizer.write_taps(band, *link.taps)
        if step is not None:
            equalizer.configure(band, BandConfig(config.gain, config.qam64, step, freeze=False), block=release)
    return equalizer.run(samples_to_words(link.samples))


def snr_db(result, link, band, blocks):
    expected = link.expected(len(result.valid))[band, blocks]
    output = result.output[0][blocks, band] + 1j * result.output[1][blocks, band]
    return 10 * np.log10(np.mean(np.abs(expected) ** 2) / np.mean(np.abs(output - expected) ** 2))


def test_outputs_are_sent_symbols(link):
    result = run_link(link)
    decided = derotate(result.decision)
    expected = link.expected(len(result.valid))
    for band in (0, 2):
        decisions = decided[0][1:, band] + 1j * decided[1][1:, band]
        assert np.array_equal(decisions, expected[band, 1:])
    assert snr_db(result, link, 1, slice(1, None)) > 19


def test_adaptation_converges(link):
    result = run_link(link, step=2)
    decided = derotate(result.decision)
    expected = link.expected(len(result.valid))
    for band in range(3):
        assert snr_db(result, link, band, slice(200, 300)) > snr_db(result, link, band, slice(1, 60)) + 2
        assert snr_db(result, link, band, slice(200, 300)) > 28
        decisions = decided[0][150:, band] + 1j * decided[1][150:, band]
        assert np.array_equal(decisions, expected[band, 150:])
