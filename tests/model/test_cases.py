import filecmp
from pathlib import Path

import numpy as np
import pytest

import make_cases
from mfmodel.equalizer import BandConfig

CASES = Path(__file__).resolve().parents[1] / "cases"
NAMES = [case.name for case in make_cases.all_cases()]


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    return np.array([int(line, 16) for line in lines[1:]], np.int64)


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    for case in make_cases.all_cases():
        make_cases.write_case(case, root)
    return root


def test_every_committed_case_is_generated():
    assert sorted(p.name for p in CASES.iterdir()) == sorted(NAMES)


@pytest.mark.parametrize("name", NAMES)
def test_committed_cases_reproduce(regenerated, name):
    files = sorted(p.name for p in (CASES / name).iterdir())
    assert files == sorted(p.name for p in (regenerated / name).iterdir())
    match, mismatch, errors = filecmp.cmpfiles(CASES / name, regenerated / name, files, shallow=False)
    assert not mismatch and not errors


@pytest.mark.parametrize("name", NAMES)
def test_case_format(name):
    meta = read_hex(CASES / name / "meta.hex")
    assert len(meta) == 17
    words, blocks, first, alternatives = meta[:4]
    assert words == 16 * blocks and first >= 40 and meta[16] in (2, 6)
    assert len(read_hex(CASES / name / "adc.hex")) == words
    assert len(read_hex(CASES / name / "taps.hex")) == 96
    for band in range(3):
        assert BandConfig.from_word(int(meta[10 + band])).freeze
        expected = read_hex(CASES / name / f"expected_b{band}.hex").reshape(alternatives, blocks, 8)
        assert np.all(expected[:, :first] == 0)
        if meta[7 + band] == 0xFFFF_FFFF:
            assert np.all(expected == expected[0])
        else:
            assert first <= meta[4 + band] < meta[7 + band] // 16


def test_gain_alternatives_switch_once():
    meta = read_hex(CASES / "config" / "meta.hex")
    blocks, alternatives = meta[1], meta[3]
    expected = read_hex(CASES / "config" / "expected_b0.hex").reshape(alternatives, blocks, 8)
    switch = meta[4]
    for a in range(1, alternatives):
        differs = np.any(expected[a] != expected[a - 1], axis=1)
        assert list(np.nonzero(differs)[0]) == [switch + a - 1]
