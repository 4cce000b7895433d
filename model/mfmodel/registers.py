import numpy as np

from .equalizer import BAND_COUNT

ID_PREFIX = 0x4D46
REVISION = 1
REFUSED_BITS = 0x7
CLIP_SHIFT = 3
STATUS_BITS = 0x3F


def id_value(lanes, revision=REVISION):
    return ID_PREFIX << 16 | revision << 8 | lanes


# clip bits that each output cycle sets, bit b for band b, indexed by block and symbol
def clip_words(result):
    events = result.clip & result.valid[:, None, None]
    weights = 1 << np.arange(BAND_COUNT)
    return (events * weights[:, None]).sum(axis=1)


class Status:
    def __init__(self):
        self.value = 0

    def reset(self):
        self.value = 0

    # one clk cycle, in which a set wins over a clear of the same bit
    def cycle(self, refused=0, clips=0, write=None):
        clear = 0 if write is None else write & STATUS_BITS
        self.value = (self.value & ~clear) | (refused & REFUSED_BITS) | (clips << CLIP_SHIFT & STATUS_BITS)
        return self.value

    def clips(self):
        return self.value >> CLIP_SHIFT & 0x7
