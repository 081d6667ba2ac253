# ============================================================================
# xeng_function.py : records of the slice from vectors and tables
# ============================================================================

from typing import NamedTuple

import numpy as np

ANTENNAS = 16
TILES = 4
SLOTS = 34
TABLE_ROWS = 64
SAMPLES = 32
CHANNELS = 32
VECTORS_PER_FRAME = SAMPLES * CHANNELS
BINS = 2048
BANKS = 8
BANK_ROWS = 256
MASK32 = (1 << 32) - 1
PERIOD_MASK = 0xFFFF


class ModelError(Exception):
    pass


# Slot pairs and baselines

def slot_pair(slot):
    if slot < 4:
        antenna = (0, 1, 8, 9)[slot]
        return antenna, antenna
    if slot < 6:
        return slot - 4, slot + 4
    distance = (slot - 6) // 4 + 1
    first = (0, 8, 1, 9)[(slot - 6) % 4]
    return first, (first + distance) % ANTENNAS


def baseline(tile, slot):
    p, q = slot_pair(slot)
    return (p + 2 * tile) % ANTENNAS, (q + 2 * tile) % ANTENNAS


# Table word

def table_word(base, merge, cadence, enable=1):
    return base | (merge << 11) | ((cadence - 1) << 14) | (enable << 18)


def table_fields(word):
    return word & 0x7FF, (word >> 11) & 7, ((word >> 14) & 15) + 1, (word >> 18) & 1


# Antenna vector

def pack_vector(re_row, im_row):
    word = 0
    for k in range(ANTENNAS):
        word |= (((int(re_row[k]) & 15) << 4) | (int(im_row[k]) & 15)) << (8 * k)
    return word


def unpack_vector(word):
    re_row = np.zeros(ANTENNAS, dtype=np.int64)
    im_row = np.zeros(ANTENNAS, dtype=np.int64)
    for k in range(ANTENNAS):
        byte = (word >> (8 * k)) & 0xFF
        re_row[k] = ((byte >> 4) ^ 8) - 8
        im_row[k] = ((byte & 15) ^ 8) - 8
    return re_row, im_row


def random_vectors(count, seed):
    generator = np.random.default_rng(seed)
    re = generator.integers(-8, 8, size=(count, ANTENNAS), dtype=np.int64)
    im = generator.integers(-8, 8, size=(count, ANTENNAS), dtype=np.int64)
    return re, im


def block_sums(re, im):
    # sum over the block of x_i conj(x_j), indexed [i][j]
    sum_re = re.T @ re + im.T @ im
    sum_im = im.T @ re - re.T @ im
    return sum_re, sum_im


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


# Record

class Record(NamedTuple):
    re: int
    im: int
    bin: int
    ant_i: int
    ant_j: int
    flush: int
    period: int

    def word(self):
        return ((self.im & MASK32)
                | ((self.re & MASK32) << 32)
                | (self.bin << 64)
                | (self.ant_j << 75)
                | (self.ant_i << 79)
                | (self.flush << 83)
                | ((self.period & PERIOD_MASK) << 84))


def record_from_word(word):
    return Record(signed32(word >> 32), signed32(word), (word >> 64) & 0x7FF,
                  (word >> 79) & 15, (word >> 75) & 15, (word >> 83) & 1,
                  (word >> 84) & PERIOD_MASK)


def compare_records(expected, observed):
    """Return a list of differences: the multisets must match and each bin's
    records must come in the same order."""
    problems = []
    by_bin_expected = {}
    by_bin_observed = {}
    for record in expected:
        by_bin_expected.setdefault(record.bin, []).append(record)
    for record in observed:
        by_bin_observed.setdefault(record.bin, []).append(record)
    for bin_index in sorted(set(by_bin_expected) | set(by_bin_observed)):
        left = by_bin_expected.get(bin_index, [])
        right = by_bin_observed.get(bin_index, [])
        if left != right:
            problems.append("bin %d: expected %d records, got %d, first difference %s"
                            % (bin_index, len(left), len(right),
                               next(((a, b) for a, b in zip(left, right) if a != b),
                                    "in length")))
    return problems


# Interface function

class InterfaceModel:
    """Records as the interface defines them (sections 4 and 5)."""

    def __init__(self, tables, base_frames=1):
        self.tables = [list(rows) for rows in tables]
        self.base_frames = base_frames
        self.bin_re = [0] * BINS
        self.bin_im = [0] * BINS
        self.sof_errors = 0
        self.reset()

    def reset(self):
        self.aligned = False
        self.count = 0
        self.block_re = []
        self.block_im = []
        self.reached = [None] * BINS
        self.current = {}
        self.slots = []

    def write_table(self, tile, slot, word):
        # Table changes inside a stream give periods the interface leaves open.
        if self.aligned:
            raise ModelError("table write inside a stream is not modelled")
        self.tables[tile][slot] = word

    def set_base_frames(self, frames):
        if self.aligned:
            raise ModelError("BASE_FRAMES change inside a stream is not modelled")
        self.base_frames = frames

    def _align(self):
        self.aligned = True
        self.count = 0
        self.slots = []
        for tile in range(TILES):
            for slot in range(SLOTS):
                base, merge, cadence, enable = table_fields(self.tables[tile][slot])
                if enable:
                    ant_i, ant_j = baseline(tile, slot)
                    self.slots.append((tile, slot, base, merge, cadence, ant_i, ant_j))

    def vectors(self, re, im, sof):
        records = []
        for index in range(len(sof)):
            if not self.aligned:
                if not sof[index]:
                    continue
                self._align()
            if bool(sof[index]) != (self.count % VECTORS_PER_FRAME == 0):
                self.sof_errors += 1
            self.block_re.append(re[index])
            self.block_im.append(im[index])
            self.count += 1
            if len(self.block_re) == SAMPLES:
                block = (self.count - 1) // SAMPLES
                sums = block_sums(np.array(self.block_re), np.array(self.block_im))
                self.block_re = []
                self.block_im = []
                records += self._block(block // CHANNELS, block % CHANNELS, sums)
        return records

    def _block(self, frame, channel, sums):
        records = []
        sum_re, sum_im = sums
        base_period = frame // self.base_frames
        opens_base = frame % self.base_frames == 0
        for tile, slot, base, merge, cadence, ant_i, ant_j in self.slots:
            start = base_period - base_period % cadence
            bin_index = base + (channel >> merge)
            value_re = int(sum_re[ant_i][ant_j])
            value_im = int(sum_im[ant_i][ant_j])
            first = opens_base and base_period % cadence == 0 and channel % (1 << merge) == 0
            if first:
                if start > 0:
                    if self.reached[bin_index] != start - cadence:
                        raise ModelError("bin %d skipped a period" % bin_index)
                    records.append(Record(self.bin_re[bin_index], self.bin_im[bin_index],
                                          bin_index, ant_i, ant_j, 0,
                                          (start - cadence) & PERIOD_MASK))
                self.bin_re[bin_index] = value_re
                self.bin_im[bin_index] = value_im
                self.reached[bin_index] = start
            else:
                if self.reached[bin_index] != start:
                    raise ModelError("bin %d accumulated without a first update" % bin_index)
                self.bin_re[bin_index] = signed32(self.bin_re[bin_index] + value_re)
                self.bin_im[bin_index] = signed32(self.bin_im[bin_index] + value_im)
            self.current[(tile, slot)] = start
        return records

    def flush(self):
        records = []
        for tile, slot, base, merge, cadence, ant_i, ant_j in self.slots:
            start = self.current.get((tile, slot))
            if start is None:
                continue
            for offset in range(CHANNELS >> merge):
                bin_index = base + offset
                value = (self.bin_re[bin_index], self.bin_im[bin_index])
                if self.reached[bin_index] == start:
                    records.append(Record(*value, bin_index, ant_i, ant_j, 1,
                                          start & PERIOD_MASK))
                elif start > 0:
                    records.append(Record(*value, bin_index, ant_i, ant_j, 0,
                                          (start - cadence) & PERIOD_MASK))
        self.reset()
        return records
