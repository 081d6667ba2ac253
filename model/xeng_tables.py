# ============================================================================
# xeng_tables.py : baseline tables, bank rule and table packer
# ============================================================================

import numpy as np

from xeng_function import (BANK_ROWS, BANKS, BINS, CHANNELS, SLOTS, TABLE_ROWS,
                           TILES, baseline, table_fields, table_word)

BANK_LIMIT = 20


def empty_tables():
    return [[0] * TABLE_ROWS for _ in range(TILES)]


def active_slots(tables):
    slots = []
    for tile in range(TILES):
        for slot in range(SLOTS):
            base, merge, cadence, enable = table_fields(tables[tile][slot])
            if enable:
                slots.append((tile, slot, base, merge, cadence))
    return slots


# Table rules

def table_problems(tables):
    problems = []
    owner = [None] * BINS
    for tile in range(TILES):
        for slot in range(TABLE_ROWS):
            word = tables[tile][slot]
            base, merge, cadence, enable = table_fields(word)
            if word >> 19:
                problems.append("tile %d slot %d: reserved bits set" % (tile, slot))
            if merge > 4 or base + (31 >> min(merge, 4)) > BINS - 1:
                problems.append("tile %d slot %d: bins out of range" % (tile, slot))
                continue
            if not enable or slot >= SLOTS:
                continue
            for offset in range(CHANNELS >> merge):
                if owner[base + offset] is not None:
                    problems.append("tile %d slot %d: bin %d also used by %s"
                                    % (tile, slot, base + offset, owner[base + offset]))
                    break
                owner[base + offset] = (tile, slot)
    return problems


def bank_loads(tables):
    """Updates that each bank receives from the block of each channel."""
    loads = np.zeros((CHANNELS, BANKS), dtype=np.int64)
    for tile, slot, base, merge, cadence in active_slots(tables):
        for channel in range(CHANNELS):
            loads[channel][(base + (channel >> merge)) // BANK_ROWS] += 1
    return loads


def bank_rule_holds(tables, limit=BANK_LIMIT):
    return int(bank_loads(tables).max()) <= limit


def records_per_frame(tables):
    return sum(CHANNELS >> merge for _, _, _, merge, _ in active_slots(tables))


# Packer

def pack(requests, limit=BANK_LIMIT):
    """Assign pool bases to (tile, slot, merge, cadence) requests so that no bank
    takes more than limit updates from a block. Each slot is kept inside one
    bank and aligned to its own size, largest first, into the least loaded bank
    that has room. Returns tables, or None when the mix does not fit."""
    tables = empty_tables()
    free = [[True] * BANK_ROWS for _ in range(BANKS)]
    count = [0] * BANKS
    order = sorted(requests, key=lambda request: (request[2], request[0], request[1]))
    for tile, slot, merge, cadence in order:
        size = CHANNELS >> merge
        placed = False
        for bank in sorted(range(BANKS), key=lambda index: (count[index], index)):
            if count[bank] >= limit:
                continue
            for row in range(0, BANK_ROWS, size):
                if all(free[bank][row:row + size]):
                    for offset in range(size):
                        free[bank][row + offset] = False
                    tables[tile][slot] = table_word(bank * BANK_ROWS + row, merge, cadence)
                    count[bank] += 1
                    placed = True
                    break
            if placed:
                break
        if not placed:
            return None
    return tables


def place(assignments):
    """Assign bases for (tile, slot, merge, cadence, bank) with the bank given."""
    tables = empty_tables()
    free = [[True] * BANK_ROWS for _ in range(BANKS)]
    for tile, slot, merge, cadence, bank in sorted(assignments, key=lambda item: item[2]):
        size = CHANNELS >> merge
        for row in range(0, BANK_ROWS, size):
            if all(free[bank][row:row + size]):
                for offset in range(size):
                    free[bank][row + offset] = False
                tables[tile][slot] = table_word(bank * BANK_ROWS + row, merge, cadence)
                break
        else:
            raise ValueError("bank %d has no room for tile %d slot %d" % (bank, tile, slot))
    return tables


# Table kinds

def all_slots():
    return [(tile, slot) for tile in range(TILES) for slot in range(SLOTS)]


def workload_table():
    """Merge and cadence by baseline length, taken as the antenna index distance."""
    requests = []
    for tile, slot in all_slots():
        ant_i, ant_j = baseline(tile, slot)
        distance = abs(ant_i - ant_j)
        if distance == 0:
            merge, cadence = 4, 16
        elif distance <= 2:
            merge, cadence = 3, 8
        elif distance <= 4:
            merge, cadence = 2, 4
        elif distance <= 7:
            merge, cadence = 1, 2
        else:
            merge, cadence = 0, 1
        requests.append((tile, slot, merge, cadence))
    return pack(requests)


def rollover_table():
    return pack([(tile, slot, 4, 1) for tile, slot in all_slots()])


def illegal_table():
    tables = empty_tables()
    for index, (tile, slot) in enumerate(all_slots()):
        tables[tile][slot] = table_word(2 * index, 4, 1)
    return tables


def pass_split_table(lanes=17):
    """Every pass of a tile aims at one bank of its own."""
    assignments = []
    for tile, slot in all_slots():
        assignments.append((tile, slot, 4, 16, 2 * tile + slot // lanes))
    return place(assignments)


def bunched_table(lanes=17, limit=BANK_LIMIT, merge=4, cadence=1):
    """Fill banks to the limit in issue order: pass 0 of every tile first, so
    the rollover records of a pass pile into as few banks as the rule allows."""
    order = sorted(all_slots(), key=lambda item: (item[1] // lanes, item[0], item[1]))
    assignments = []
    for index, (tile, slot) in enumerate(order):
        assignments.append((tile, slot, merge, cadence, index // limit))
    return place(assignments)


def straddle_table():
    """A pass 1 slot whose two bins lie in banks 0 and 1, so that the flush
    walk updates bin 256 two cycles after the last data update to it."""
    tables = empty_tables()
    tables[0][17] = table_word(255, 4, 1)
    tables[1][0] = table_word(0, 0, 1)
    return tables


def table_lines(tables):
    return ["%07x" % tables[tile][row] for tile in range(TILES) for row in range(TABLE_ROWS)]


def read_table_file(path):
    words = [int(line.split()[0], 16) for line in open(path) if line.strip() and not line.startswith("//")]
    if len(words) != TILES * TABLE_ROWS:
        raise ValueError("%s: %d words, expected %d" % (path, len(words), TILES * TABLE_ROWS))
    return [words[tile * TABLE_ROWS:(tile + 1) * TABLE_ROWS] for tile in range(TILES)]
