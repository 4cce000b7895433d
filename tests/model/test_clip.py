from pathlib import Path

import numpy as np
import pytest

import make_cases
from mfmodel.equalizer import DEROTATION, BandConfig, derotate
from mfmodel.registers import Status, clip_words, id_value
from test_cases import read_hex
from test_equalizer import equalizer_with, random_words

CASE = Path(__file__).resolve().parents[1] / "cases" / "clip"


def kept_samples(result):
    return tuple(part[..., 16::2] for part in result.trace["time"])


def negated_parts(band):
    turns = DEROTATION[band] * np.arange(8) % 4
    return (turns == 2) | (turns == 3), (turns == 1) | (turns == 2)


def test_clip_is_a_saturated_soft_symbol():
    result = equalizer_with(BandConfig(gain=0x700)).run(random_words(21, 40, limit=100), trace=True)
    re, im = kept_samples(result)
    outside = (re < -128) | (re > 127) | (im < -128) | (im > 127)
    assert np.array_equal(result.clip, outside)
    assert 0 < np.count_nonzero(outside[1:]) < outside[1:].size
    unchanged = (result.soft[0] == re) & (result.soft[1] == im)
    assert np.array_equal(unchanged, ~result.clip)


def test_block_zero_sets_no_flag():
    result = equalizer_with(BandConfig(gain=0xFFF)).run(random_words(22, 6, limit=128))
    words = clip_words(result)
    assert result.clip[0].any() and not words[0].any()
    assert np.array_equal(words[1:] >> 1 & 1, result.clip[1:, 1].astype(np.int64))


def test_status_flags():
    status = Status()
    status.cycle(refused=0b010, clips=0b101)
    assert status.value == 0b101_010 and status.clips() == 0b101
    status.cycle()
    assert status.value == 0b101_010

    # write 1 to clear, a set of the same bit in that cycle wins
    status.cycle(write=0b001_000)
    assert status.clips() == 0b100
    status.cycle(clips=0b100, write=0b111_000)
    assert status.value == 0b100_010
    status.cycle(clips=0b001, write=0b100_000)
    assert status.value == 0b001_010
    status.cycle(write=0xFFFF_FFC0)
    assert status.value == 0b001_010
    status.reset()
    assert status.value == 0


def test_identity():
    assert id_value(2) == 0x4D46_0102
    assert id_value(6) == 0x4D46_0106
    assert id_value(2, revision=0) == 0x4D46_0002


@pytest.fixture(scope="module")
def clip_result():
    case = next(case for case in make_cases.all_cases() if case.name == "clip")
    return case.run(0)


def test_case_clips_one_band():
    meta = read_hex(CASE / "meta.hex")
    blocks, first = meta[1], meta[2]
    words = read_hex(CASE / "clip.hex")
    assert len(words) == meta[3] * blocks * 8 and np.all(words < 8)
    words = words.reshape(-1, blocks, 8)
    assert not words[:, 0].any()

    # band 0 clips before and after the first compared block, bands 1 and 2 never
    clipped = [np.count_nonzero(words >> band & 1) for band in range(3)]
    assert clipped[0] > 0 and clipped[1] == clipped[2] == 0
    assert np.any(words[:, :first] & 1) and np.any(words[:, first:] & 1)
    assert BandConfig.from_word(int(meta[10])).gain > BandConfig.from_word(int(meta[11])).gain


def test_case_clips_the_rotation_hides():
    meta = read_hex(CASE / "meta.hex")
    blocks, first = meta[1], meta[2]
    clipped = (read_hex(CASE / "clip.hex").reshape(blocks, 8) & 1).astype(bool)
    output = read_hex(CASE / "expected_b0.hex").reshape(blocks, 8)
    parts = np.stack([output & 0xFF, output >> 8])
    extreme = np.any((parts == 0x7F) | (parts == 0x80), axis=0)
    assert np.any(clipped[first:] & ~extreme[first:])


def test_case_rotation_saturates_without_clip(clip_result):
    result = clip_result
    band = 2
    negated_re, negated_im = negated_parts(band)
    soft_re, soft_im = (part[1:, band] for part in result.soft)
    rotated = ((soft_re == -128) & negated_re) | ((soft_im == -128) & negated_im)
    assert rotated.any() and not result.clip[1:, band].any()
    assert np.any(np.nonzero(rotated)[0] + 1 >= make_cases.CLIP_FIRST_COMPARED)
    output = derotate(result.soft)
    shown = (output[0][1:, band] == 127) | (output[1][1:, band] == 127)
    assert np.any(rotated & shown & (soft_re != 127) & (soft_im != 127))


def test_case_flags_over_the_stream(clip_result):
    result = clip_result
    words = clip_words(result)
    events = list(zip(*np.nonzero(words)))
    status = Status()

    # cleared after the first clip, then a clear that meets the next clip leaves the bit set
    block, index = events[0]
    for k in range(block * 8 + index + 1):
        status.cycle(clips=int(words.flat[k]))
    assert status.clips() == 0b001
    status.cycle(write=0b111_000)
    assert status.clips() == 0
    block, index = events[1]
    status.cycle(clips=int(words[block, index]), write=0b111_000)
    assert status.clips() == 0b001
