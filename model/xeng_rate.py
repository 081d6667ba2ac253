# ============================================================================
# xeng_rate.py : cycle model of the update and record paths
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from xeng_function import (ANTENNAS, BANK_ROWS, BANKS, SAMPLES, SLOTS, TILES,
                           VECTORS_PER_FRAME, InterfaceModel, Record, compare_records,
                           random_vectors, signed32)
from xeng_tile import TopFunction


@dataclass
class RateConfig:
    lanes: int = 17
    groups: int = 2
    lane_latency: int = 4
    broadcast_delay: int = 3
    issue: str = "banked"
    update_queue: int = 8
    window: int = 8
    link_free: int = 3
    record_buffer: int = 12
    record_grant: str = "reserve"
    receive_queue: int = 4
    output_queue: int = 128
    output_buffer: int = 2
    bypass: bool = True
    vis_ready: object = None
    warm_frames: int = 1
    measured_frames: int = 2


@dataclass
class RateResult:
    cycles_per_vector: float = 0.0
    input_stall_cycles: int = 0
    lane_stall_cycles: int = 0
    bank_stall_cycles: int = 0
    records: int = 0
    cycles: int = 0
    peak: dict = field(default_factory=dict)
    group_slack: int = 0
    bypasses: int = 0
    errors: list = field(default_factory=list)


class CreditLink:
    """Valid/ready link with ready registered at both ends. A word sent in
    cycle t is captured by the port register at the end of cycle t + 1, and
    the sender sees the receiver's occupancy two cycles late."""

    def __init__(self, depth, free):
        self.depth = depth
        self.free = free
        self.queue = deque()
        self.flight = deque()
        self.ready_receiver = True
        self.ready_sender = True
        self.peak = 0
        self.overflows = 0

    def send(self, cycle, word):
        self.flight.append((cycle + 2, word))

    def arrive(self, cycle):
        flight = self.flight
        while flight and flight[0][0] == cycle:
            if len(self.queue) >= self.depth:
                self.overflows += 1
                flight.popleft()
                continue
            self.queue.append(flight.popleft()[1])
        if len(self.queue) > self.peak:
            self.peak = len(self.queue)

    def clock(self, cycle):
        # occupancy after the edge, counting the word captured at it
        held = len(self.queue)
        if self.flight and self.flight[0][0] == cycle + 1:
            held += 1
        self.ready_sender = self.ready_receiver
        self.ready_receiver = self.depth - held >= self.free

    def empty(self):
        return not self.queue and not self.flight


def simulate(tables, config=None, base_frames=1, seed=1, frames=None, flush=True):
    """Offer vectors continuously, flush after the last one, and run every
    update and record through the pipeline. Records on vis_data are checked
    against the interface function."""
    config = config or RateConfig()
    frames = frames if frames is not None else config.warm_frames + config.measured_frames
    vector_count = frames * VECTORS_PER_FRAME + 1
    re, im = random_vectors(vector_count, seed)
    sof = np.zeros(vector_count, dtype=bool)
    sof[::VECTORS_PER_FRAME] = True

    # Expected records and tile updates
    interface = InterfaceModel(tables, base_frames)
    expected = interface.vectors(re, im, sof)
    if flush:
        expected += interface.flush()
    top = TopFunction(tables, base_frames)
    block_updates = [[] for _ in range(TILES)]
    top.vectors(re, im, sof, block_updates)
    walk = [deque(top.tiles[tile].flush() if flush else []) for tile in range(TILES)]
    blocks = len(block_updates[0])
    passes = (SLOTS + config.lanes - 1) // config.lanes
    pass_updates = [[[[u for u in block if u.slot // config.lanes == number]
                      for number in range(passes)] for block in block_updates[tile]]
                    for tile in range(TILES)]

    result = RateResult()
    errors = result.errors
    in_order = config.issue == "in_order"

    # Tiles
    fill_reserved = [0] * TILES
    fill_arrived = [0] * TILES
    next_block = [0] * TILES
    proc_block = [None] * TILES
    proc_pass = [0] * TILES
    pass_end = [0] * TILES
    group_entries = [[None] * config.groups for _ in range(TILES)]
    group_valid = [[0] * config.groups for _ in range(TILES)]
    group_seq = [[0] * config.groups for _ in range(TILES)]
    group_free_at = [[0] * config.groups for _ in range(TILES)]
    sequence = [0] * TILES
    last_bank = [-1] * TILES
    result_peak = 0
    broadcast = deque()
    frame_start = []
    accepted = 0
    slack = None

    # Links and banks
    update_link = [CreditLink(config.update_queue, config.link_free) for _ in range(TILES)]
    record_link = [CreditLink(config.receive_queue, config.link_free) for _ in range(BANKS)]
    memory = [[(0, 0)] * BANK_ROWS for _ in range(BANKS)]
    last_grant = [-100] * BANKS
    last_row = [-1] * BANKS
    last_write = [(0, 0)] * BANKS
    in_flight = [deque() for _ in range(BANKS)]
    record_buffer = [deque() for _ in range(BANKS)]
    record_peak = 0
    record_lost = 0
    output_queue = deque()
    queue_landing = []
    queue_peak = 0
    output_buffer = deque()
    read_landing = []
    scheduler_pointer = 0
    delivered = []
    vis_ready = config.vis_ready
    limit = 400 * vector_count + 10000

    cycle = 0
    while True:
        # Arrivals
        while broadcast and broadcast[0] == cycle:
            broadcast.popleft()
            for tile in range(TILES):
                fill_arrived[tile] += 1
        for link in update_link:
            if link.flight:
                link.arrive(cycle)
        for link in record_link:
            if link.flight:
                link.arrive(cycle)
        if queue_landing:
            output_queue.extend(queue_landing)
            queue_landing = []
        if read_landing:
            output_buffer.extend(read_landing)
            read_landing = []

        # Bank arbitration
        # Each bank sees the oldest entry for it in every port queue, within the
        # window, and a port takes one grant a cycle. A window of 1 is the head
        # of queue alone.
        candidates = [[] for _ in range(BANKS)]
        for port in range(TILES):
            seen = 0
            for position, word in enumerate(update_link[port].queue):
                if position >= config.window:
                    break
                bank = word[0].bin // BANK_ROWS
                if not seen & (1 << bank):
                    seen |= 1 << bank
                    candidates[bank].append((port, word))
        port_granted = [False] * TILES
        bank_order = [(cycle + step) % BANKS for step in range(BANKS)]
        for bank in bank_order:
            requests = candidates[bank]
            if not requests:
                continue
            gap = cycle - last_grant[bank]
            granted = None
            if gap != 1 and gap != 3:
                held = len(record_buffer[bank])
                for step in range(TILES):
                    port = step
                    word = next((w for p, w in requests if p == port), None)
                    if word is None or port_granted[port]:
                        continue
                    update = word[0]
                    if config.record_grant == "reserve":
                        if update.ret and held >= config.record_buffer:
                            continue
                    elif held >= config.record_buffer:
                        break
                    granted = (port, word)
                    break
            if granted is None:
                continue
            port, word = granted
            port_granted[port] = True
            update_link[port].queue.remove(word)
            update = word[0]
            row = update.bin % BANK_ROWS
            bypass = gap == 2 and last_row[bank] == row
            result.bypasses += bypass
            bypass = bypass and config.bypass
            in_flight[bank].append([cycle, update, port, row, bypass, None, None])
            if update.ret and config.record_grant == "reserve":
                record_buffer[bank].append([None, None])
            last_grant[bank] = cycle
            last_row[bank] = row
        if any(update_link[port].queue and not port_granted[port] for port in range(TILES)):
            result.bank_stall_cycles += 1

        # Bank pipelines
        for bank in range(BANKS):
            pipe = in_flight[bank]
            if not pipe:
                continue
            reads = 0
            writes = 0
            for entry in pipe:
                age = cycle - entry[0]
                if age == 2:
                    reads += 1
                    entry[5] = memory[bank][entry[3]]
                elif age == 4:
                    update = entry[1]
                    old = last_write[bank] if entry[4] else entry[5]
                    if update.first:
                        new = (update.re, update.im)
                    else:
                        new = (signed32(old[0] + update.re), signed32(old[1] + update.im))
                    entry[6] = new
                    last_write[bank] = new
                    if update.ret:
                        record = Record(old[0], old[1], update.bin,
                                        (update.ant_p + 2 * entry[2]) % ANTENNAS,
                                        (update.ant_q + 2 * entry[2]) % ANTENNAS,
                                        update.flush, update.period)
                        if config.record_grant == "reserve":
                            for slot in record_buffer[bank]:
                                if slot[1] is None:
                                    slot[0] = cycle + 1
                                    slot[1] = record
                                    break
                        elif len(record_buffer[bank]) >= config.record_buffer:
                            record_lost += 1
                        else:
                            record_buffer[bank].append([cycle + 1, record])
                elif age == 5:
                    writes += 1
                    memory[bank][entry[3]] = entry[6]
            if reads and writes:
                errors.append("bank %d: read and write meet in cycle %d" % (bank, cycle))
            while pipe and cycle - pipe[0][0] >= 5:
                pipe.popleft()
            held = len(record_buffer[bank])
            if held > record_peak:
                record_peak = held

        # Record ports
        for bank in range(BANKS):
            buffer = record_buffer[bank]
            if buffer and buffer[0][1] is not None and buffer[0][0] <= cycle \
                    and record_link[bank].ready_sender:
                record_link[bank].send(cycle, buffer.popleft()[1])

        # Scheduler
        if len(output_queue) + len(queue_landing) < config.output_queue:
            for step in range(BANKS):
                bank = (scheduler_pointer + step) % BANKS
                if record_link[bank].queue:
                    queue_landing.append(record_link[bank].queue.popleft())
                    scheduler_pointer = (bank + 1) % BANKS
                    break
        if len(output_queue) > queue_peak:
            queue_peak = len(output_queue)

        # Output
        if output_buffer and (vis_ready is None or vis_ready(cycle)):
            delivered.append(output_buffer.popleft())
        if output_queue and len(output_buffer) + len(read_landing) < config.output_buffer:
            read_landing.append(output_queue.popleft())

        # Tiles
        for tile in range(TILES):
            entries = group_entries[tile]
            if update_link[tile].ready_sender:
                choice = None
                fallback = None
                for group in sorted((g for g in range(config.groups) if entries[g]),
                                    key=lambda g: group_seq[tile][g]):
                    if group_valid[tile][group] > cycle:
                        continue
                    if fallback is None:
                        fallback = (group, 0)
                        if in_order:
                            break
                    for index, update in enumerate(entries[group]):
                        if update.bin // BANK_ROWS != last_bank[tile]:
                            choice = (group, index)
                            break
                    if choice is not None:
                        break
                if in_order or choice is None:
                    choice = fallback

                # flush walk once the tile has no other work
                if choice is None and walk[tile] and next_block[tile] == blocks \
                        and proc_block[tile] is None and not any(entries):
                    update = walk[tile].popleft()
                    last_bank[tile] = update.bin // BANK_ROWS
                    update_link[tile].send(cycle, (update,))
                elif choice is not None:
                    group, index = choice
                    update = entries[group].pop(index)
                    last_bank[tile] = update.bin // BANK_ROWS
                    update_link[tile].send(cycle, (update,))
                    if not entries[group]:
                        entries[group] = None
                        group_free_at[tile][group] = cycle + 1

            # Pass end
            if proc_block[tile] is not None and cycle >= pass_end[tile]:
                updates = pass_updates[tile][proc_block[tile]][proc_pass[tile]]
                moved = True
                if updates:
                    free = [g for g in range(config.groups)
                            if entries[g] is None and group_free_at[tile][g] <= cycle]
                    if free:
                        group = min(free, key=lambda g: group_free_at[tile][g])
                        margin = cycle - group_free_at[tile][group]
                        slack = margin if slack is None else min(slack, margin)
                        entries[group] = list(updates)
                        group_valid[tile][group] = cycle + config.lane_latency
                        sequence[tile] += 1
                        group_seq[tile][group] = sequence[tile]
                    else:
                        moved = False
                        result.lane_stall_cycles += 1
                        slack = -1 if slack is None else min(slack, -1)
                if moved:
                    if proc_pass[tile] + 1 < passes:
                        proc_pass[tile] += 1
                        pass_end[tile] = cycle + SAMPLES
                    else:
                        proc_block[tile] = None
            held = sum(len(e) for e in entries if e)
            if held > result_peak:
                result_peak = held

            # Half swap
            if proc_block[tile] is None and fill_arrived[tile] == SAMPLES \
                    and next_block[tile] < blocks:
                proc_block[tile] = next_block[tile]
                next_block[tile] += 1
                proc_pass[tile] = 0
                pass_end[tile] = cycle + SAMPLES
                fill_arrived[tile] = 0
                fill_reserved[tile] = 0

        # Input
        if accepted < vector_count and all(count < SAMPLES for count in fill_reserved):
            if accepted % VECTORS_PER_FRAME == 0:
                frame_start.append(cycle)
            accepted += 1
            broadcast.append(cycle + config.broadcast_delay)
            for tile in range(TILES):
                fill_reserved[tile] += 1

        # Registered ready
        for link in update_link:
            link.clock(cycle)
        for link in record_link:
            link.clock(cycle)

        cycle += 1
        if accepted == vector_count and all(n == blocks for n in next_block) \
                and all(b is None for b in proc_block) \
                and all(e is None for entries in group_entries for e in entries) \
                and not any(walk) \
                and all(link.empty() for link in update_link) \
                and all(not pipe for pipe in in_flight) \
                and all(not buffer for buffer in record_buffer) \
                and all(link.empty() for link in record_link) \
                and not output_queue and not queue_landing and not output_buffer \
                and not read_landing:
            break
        if cycle > limit:
            errors.append("no progress by cycle %d" % cycle)
            break

    # Figures
    first = config.warm_frames
    last = first + config.measured_frames
    if len(frame_start) > last:
        window = frame_start[last] - frame_start[first]
        result.cycles_per_vector = window / (config.measured_frames * VECTORS_PER_FRAME)
        result.input_stall_cycles = window - 2 * config.measured_frames * VECTORS_PER_FRAME
    else:
        errors.append("input did not reach frame %d" % last)
    result.records = len(delivered)
    result.cycles = cycle
    result.group_slack = slack if slack is not None else 0
    result.peak = {
        "result_buffer": result_peak,
        "update_queue": max(link.peak for link in update_link),
        "record_buffer": record_peak,
        "receive_queue": max(link.peak for link in record_link),
        "output_queue": queue_peak,
    }
    overflows = sum(link.overflows for link in update_link + record_link)
    if overflows:
        errors.append("%d words written to a full receive queue" % overflows)
    if record_lost:
        errors.append("%d records lost at a full record buffer" % record_lost)
    problems = compare_records(expected, delivered)
    if problems:
        errors.append("records differ from the interface function: " + problems[0])
    return result
