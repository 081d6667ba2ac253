# ============================================================================
# xeng_tile.py : tile updates and bank semantics by transaction
# ============================================================================

from typing import NamedTuple

import numpy as np

from xeng_function import (ANTENNAS, BINS, CHANNELS, PERIOD_MASK, SAMPLES,
                           SLOTS, TILES, VECTORS_PER_FRAME, Record, block_sums,
                           signed32, slot_pair, table_fields)

NONE, FIRST_PERIOD, LATER_PERIOD = 0, 1, 2


class Update(NamedTuple):
    slot: int
    bin: int
    re: int
    im: int
    first: int
    ret: int
    flush: int
    ant_p: int
    ant_q: int
    period: int


class TileUpdates:
    """One tile as the microarchitecture describes it. It sees the rotated
    vector and never its own index."""

    def __init__(self, table):
        self.table = list(table)
        self.reset()

    def reset(self):
        self.phase = [0] * SLOTS
        self.state = [NONE] * SLOTS
        self.base_count = 0
        self.started = False
        self.sample = 0
        self.channel = 0
        self.block_re = []
        self.block_im = []
        self.pending_sop = False
        self.frame_sop = False
        self.channels_done = 0

    def vector(self, re_row, im_row, sof, sop):
        if sof:
            self.sample = 0
            self.channel = 0
            self.pending_sop = bool(sop)
        self.block_re.append(re_row)
        self.block_im.append(im_row)
        self.sample += 1
        if self.sample < SAMPLES:
            return None
        channel = self.channel
        sums = block_sums(np.array(self.block_re), np.array(self.block_im))
        self.block_re = []
        self.block_im = []
        self.sample = 0
        self.channel = (self.channel + 1) % CHANNELS
        return self._block(channel, self.pending_sop, sums)

    def _block(self, channel, sop, sums):
        sum_re, sum_im = sums
        if channel == 0:
            self.frame_sop = sop
            self.channels_done = 0
            if sop:
                if self.started:
                    self.base_count = (self.base_count + 1) & PERIOD_MASK
                self.started = True
        updates = []
        for slot in range(SLOTS):
            base, merge, cadence, enable = table_fields(self.table[slot])
            if not enable:
                continue
            if channel == 0 and sop:
                if self.state[slot] == NONE:
                    self.state[slot] = FIRST_PERIOD
                    self.phase[slot] = 0
                else:
                    self.phase[slot] += 1
                    if self.phase[slot] == cadence:
                        self.phase[slot] = 0
                        self.state[slot] = LATER_PERIOD
            if self.state[slot] == NONE:
                continue
            first = int(sop and self.phase[slot] == 0 and channel % (1 << merge) == 0)
            ret = int(first and self.state[slot] == LATER_PERIOD)
            period = (self.base_count - self.phase[slot] - cadence) & PERIOD_MASK if first else 0
            p, q = slot_pair(slot)
            updates.append(Update(slot, base + (channel >> merge), int(sum_re[p][q]),
                                  int(sum_im[p][q]), first, ret, 0, p, q, period))
        self.channels_done = channel + 1
        return updates

    def flush(self, bin_reached_fault=False):
        updates = []
        for slot in range(SLOTS):
            base, merge, cadence, enable = table_fields(self.table[slot])
            if not enable or self.state[slot] == NONE:
                continue
            p, q = slot_pair(slot)
            for offset in range(CHANNELS >> merge):
                first_channel = offset << merge
                last_channel = self.channels_done - (0 if bin_reached_fault else 1)
                not_reached = (self.phase[slot] == 0 and self.frame_sop
                               and self.channels_done < CHANNELS
                               and first_channel > last_channel)
                if not_reached:
                    ret = int(self.state[slot] == LATER_PERIOD)
                    updates.append(Update(slot, base + offset, 0, 0, 1, ret, 0, p, q,
                                          (self.base_count - cadence) & PERIOD_MASK))
                else:
                    updates.append(Update(slot, base + offset, 0, 0, 1, 1, 1, p, q,
                                          (self.base_count - self.phase[slot]) & PERIOD_MASK))
        self.reset()
        return updates


class AccumulatorFunction:
    """Bank semantics without timing."""

    def __init__(self):
        self.re = [0] * BINS
        self.im = [0] * BINS

    def apply(self, update, port):
        ant_i = (update.ant_p + 2 * port) % ANTENNAS
        ant_j = (update.ant_q + 2 * port) % ANTENNAS
        record = None
        if update.first:
            if update.ret:
                record = Record(self.re[update.bin], self.im[update.bin], update.bin,
                                ant_i, ant_j, update.flush, update.period)
            self.re[update.bin] = update.re
            self.im[update.bin] = update.im
        else:
            self.re[update.bin] = signed32(self.re[update.bin] + update.re)
            self.im[update.bin] = signed32(self.im[update.bin] + update.im)
        return record


class TopFunction:
    """Alignment, rotation and broadcast of the top level, driving four tiles
    and the accumulator by transaction."""

    def __init__(self, tables, base_frames=1, bin_reached_fault=False):
        self.tiles = [TileUpdates(tables[tile]) for tile in range(TILES)]
        self.accumulator = AccumulatorFunction()
        self.base_frames = base_frames
        self.bin_reached_fault = bin_reached_fault
        self.aligned = False
        self.count = 0

    def vectors(self, re, im, sof, block_updates=None):
        records = []
        for index in range(len(sof)):
            if not self.aligned:
                if not sof[index]:
                    continue
                self.aligned = True
                self.count = 0
            frame_start = self.count % VECTORS_PER_FRAME == 0
            frame = self.count // VECTORS_PER_FRAME
            sop = frame_start and frame % self.base_frames == 0
            self.count += 1
            for tile in range(TILES):
                rotated_re = np.roll(re[index], -2 * tile)
                rotated_im = np.roll(im[index], -2 * tile)
                updates = self.tiles[tile].vector(rotated_re, rotated_im, frame_start, sop)
                if updates is None:
                    continue
                if block_updates is not None:
                    block_updates[tile].append(updates)
                for update in updates:
                    record = self.accumulator.apply(update, tile)
                    if record is not None:
                        records.append(record)
        return records

    def flush(self):
        records = []
        for tile in range(TILES):
            for update in self.tiles[tile].flush(self.bin_reached_fault):
                record = self.accumulator.apply(update, tile)
                if record is not None:
                    records.append(record)
        self.aligned = False
        return records
