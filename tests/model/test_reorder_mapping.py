from mfmodel.fft import bitrev


def bank(word):
    return (word + (word >> 4)) & 1


def words_written(cycle):
    # the forward FFT delivers Z[r], Z[r+32], Z[r+16], Z[r+48] with r = bitrev4(cycle)
    first = int(bitrev(cycle, 4))
    return first, first + 16


def words_read(cycle):
    if cycle == 0:
        return 0, 16
    return cycle, 32 - cycle


def points(word):
    return word, word + 32


def broadcast_bins(cycle):
    if cycle == 0:
        return 0, 32, 48, 16
    return cycle, 32 - cycle, 32 + cycle, 64 - cycle


def test_writes_use_both_banks():
    written = []
    for cycle in range(16):
        low, high = words_written(cycle)
        assert bank(low) != bank(high)
        written += [low, high]
    assert sorted(written) == list(range(32))


def test_reads_use_both_banks_and_pair_mirrors():
    bins = []
    for cycle in range(16):
        first, second = words_read(cycle)
        assert bank(first) != bank(second)
        held = set(points(first)) | set(points(second))
        # every bin of the cycle finds Z[k] and Z[64-k] among the points read
        for k in broadcast_bins(cycle):
            assert k % 64 in held and (64 - k) % 64 in held
        bins += broadcast_bins(cycle)
    assert sorted(bins) == list(range(64))
