#!/usr/bin/env python3
# ============================================================================
# xeng_model.py : reference model checks, tables and expected records
# ============================================================================

import argparse
import os
import random
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from xeng_function import (ANTENNAS, SLOTS, TILES, VECTORS_PER_FRAME, InterfaceModel,
                           ModelError, Record, compare_records, pack_vector,
                           random_vectors, record_from_word, slot_pair, table_word,
                           unpack_vector)
from xeng_rate import RateConfig, simulate
from xeng_search import assignment_table, search, seed_assignments
from xeng_tables import (BANK_LIMIT, active_slots, bank_loads, bunched_table,
                         empty_tables, illegal_table, pack, pass_split_table,
                         read_table_file, records_per_frame, rollover_table,
                         straddle_table, table_lines, table_problems, workload_table)
from xeng_tile import TopFunction

FAULTS = ("slots", "known", "flush", "rule", "credit", "bypass", "records",
          "window", "review")


class Checks:
    def __init__(self, fault):
        self.fault = fault
        self.passed = 0
        self.failed = 0

    def result(self, name, problems):
        if problems:
            self.failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems[:3])))
        else:
            self.passed += 1
            print("PASS %s" % name)


def figure(name, value):
    if isinstance(value, float):
        print("FIGURE %s %.4f" % (name, value))
    else:
        print("FIGURE %s %s" % (name, value))


# ----------------------------------------------------------------------------
# Baseline cover
# ----------------------------------------------------------------------------

def cover_check(checks):
    pair = slot_pair
    if checks.fault == "slots":
        def pair(slot):
            return (9, 11) if slot == 9 else slot_pair(slot)
    owner = {}
    problems = []
    for tile in range(TILES):
        for slot in range(SLOTS):
            p, q = pair(slot)
            key = frozenset(((p + 2 * tile) % ANTENNAS, (q + 2 * tile) % ANTENNAS))
            if key in owner:
                problems.append("baseline %s from tile %d slot %d and tile %d slot %d"
                                % (sorted(key), *owner[key], tile, slot))
            owner[key] = (tile, slot)
    missing = [(i, j) for i in range(ANTENNAS) for j in range(i, ANTENNAS)
               if frozenset((i, j)) not in owner]
    if missing:
        problems.append("baselines not formed: %s" % missing[:4])

    # tile.slot of every baseline, antenna i down, antenna j across
    print("cover: tile.slot forming baseline {i, j}")
    print("     " + "".join("%5d" % j for j in range(ANTENNAS)))
    for i in range(ANTENNAS):
        cells = []
        for j in range(ANTENNAS):
            place = owner.get(frozenset((i, j)))
            cells.append("  .  " if j < i or place is None else " %d.%02d" % place)
        print("%4d " % i + "".join(cells))
    figure("baselines_formed", len(owner))
    checks.result("baseline cover", problems)


# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

def known_answer_check(checks):
    """Antenna 0 at 1+j and every other antenna at 1 give x_0 conj(x_8) = 1+j
    on every sample, so a bin of 16 channels over 2 frames holds 1024+1024j."""
    tables = empty_tables()
    tables[0][4] = table_word(100, 4, 2)
    count = 3 * VECTORS_PER_FRAME
    re = np.ones((count, ANTENNAS), dtype=np.int64)
    im = np.zeros((count, ANTENNAS), dtype=np.int64)
    im[:, 0] = -1 if checks.fault == "known" else 1
    sof = np.zeros(count, dtype=bool)
    sof[::VECTORS_PER_FRAME] = True
    model = InterfaceModel(tables, 1)
    records = model.vectors(re, im, sof)
    records += model.flush()
    expected = [Record(1024, 1024, 100, 0, 8, 0, 0), Record(1024, 1024, 101, 0, 8, 0, 0),
                Record(512, 512, 100, 0, 8, 1, 2), Record(512, 512, 101, 0, 8, 1, 2)]
    problems = compare_records(expected, records)
    word = Record(-5, 7, 2047, 15, 3, 1, 0xABCD).word()
    if word != (0xABCD << 84 | 1 << 83 | 15 << 79 | 3 << 75 | 2047 << 64
                | 0xFFFFFFFB << 32 | 7) or record_from_word(word) != Record(-5, 7, 2047, 15, 3, 1, 0xABCD):
        problems.append("record word format")
    row_re = np.arange(-8, 8)
    row_im = np.arange(7, -9, -1)
    if pack_vector(row_re, row_im) & 0xFF != 0x87:
        problems.append("antenna vector format")
    back_re, back_im = unpack_vector(pack_vector(row_re, row_im))
    if list(back_re) != list(row_re) or list(back_im) != list(row_im):
        problems.append("antenna vector round trip")
    checks.result("known answer and word formats", problems)


def random_table(generator):
    requests = []
    for tile in range(TILES):
        for slot in range(SLOTS):
            if generator.random() < 0.8:
                requests.append((tile, slot, generator.randrange(5), generator.randrange(1, 5)))
    while True:
        tables = pack(requests)
        if tables is not None:
            return tables
        requests.pop(generator.randrange(len(requests)))


def function_check(checks):
    """The tile slot states, update flags and bank semantics of the
    microarchitecture give the records of the interface, across flushes."""
    generator = random.Random(7)
    problems = []
    streams = 0
    records_total = 0
    for stream in range(10):
        tables = random_table(generator)
        base_frames = generator.choice((1, 1, 2, 3))
        interface = InterfaceModel(tables, base_frames)
        transaction = TopFunction(tables, base_frames, bin_reached_fault=checks.fault == "flush")
        expected = []
        observed = []
        for segment in range(3):
            lead = generator.randrange(0, 40)
            length = generator.choice((
                generator.randrange(0, 33),
                generator.randrange(1, 4) * VECTORS_PER_FRAME,
                generator.randrange(VECTORS_PER_FRAME, 5 * VECTORS_PER_FRAME)))
            re, im = random_vectors(lead + length, generator.randrange(1 << 30))
            sof = np.zeros(lead + length, dtype=bool)
            sof[lead::VECTORS_PER_FRAME] = True
            expected += interface.vectors(re, im, sof)
            observed += transaction.vectors(re, im, sof)
            expected += interface.flush()
            observed += transaction.flush()
            streams += 1
        records_total += len(expected)
        for problem in compare_records(expected, observed):
            problems.append("stream %d: %s" % (stream, problem))
    figure("function_streams", streams)
    figure("function_records", records_total)
    checks.result("interface function against tile and bank rules", problems)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def slot_major_table(merge, limit=BANK_LIMIT, cadence=1):
    assignment = seed_assignments(limit, 17, merge)["slot"]
    return assignment_table(assignment, {key: merge for key in assignment}, cadence)


def legal_tables():
    return {
        "workload": workload_table(),
        "rollover": rollover_table(),
        "bunched": bunched_table(),
        "slot_major_m4": slot_major_table(4),
        "slot_major_m2": slot_major_table(2),
        "slot_major_m1": slot_major_table(1),
        "straddle": straddle_table(),
    }


def table_check(checks, tables):
    problems = []
    candidates = dict(tables)
    if checks.fault == "rule":
        candidates["illegal"] = illegal_table()
    for name, table in candidates.items():
        if table is None:
            problems.append("%s: packer found no placement" % name)
            continue
        problems += ["%s: %s" % (name, problem) for problem in table_problems(table)]
        load = int(bank_loads(table).max())
        if load > BANK_LIMIT:
            problems.append("%s: %d updates to one bank in a block" % (name, load))
        figure("bank_load_%s" % name, load)
        figure("records_per_frame_%s" % name, records_per_frame(table))
    illegal_load = int(bank_loads(illegal_table()).max())
    figure("bank_load_illegal", illegal_load)
    if illegal_load <= BANK_LIMIT:
        problems.append("illegal table meets the rule")
    figure("bank_limit", BANK_LIMIT)
    checks.result("bank rule and table packer", problems)


# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------

def design_config(fault):
    config = RateConfig()
    if fault == "credit":
        config.link_free = 2
    if fault == "bypass":
        config.bypass = False
    if fault == "records":
        config.record_buffer = 8
    if fault == "window":
        config.window = 1
    return config


def stall_problems(name, result):
    problems = ["%s: %s" % (name, error) for error in result.errors]
    if result.input_stall_cycles or result.lane_stall_cycles:
        problems.append("%s: %.4f cycles per vector, %d input stall cycles"
                        % (name, result.cycles_per_vector, result.input_stall_cycles))
    return problems


def rate_check(checks, tables):
    config = design_config(checks.fault)
    problems = []
    peak = {}
    for name, table in tables.items():
        result = simulate(table, config)
        figure("cycles_per_vector_%s" % name, result.cycles_per_vector)
        figure("input_stall_cycles_%s" % name, result.input_stall_cycles)
        figure("bank_stall_cycles_%s" % name, result.bank_stall_cycles)
        figure("result_buffer_slack_%s" % name, result.group_slack)
        figure("bypasses_%s" % name, result.bypasses)
        for key, value in result.peak.items():
            peak[key] = max(peak.get(key, 0), value)
        problems += stall_problems(name, result)

    if not simulate(tables["straddle"], config).bypasses:
        problems.append("straddle: the bypass was never taken")

    # visibility output stalled across a rollover
    rollover = tables["rollover"]
    held = RateConfig(**{**config.__dict__, "vis_ready": lambda cycle: not 2100 <= cycle < 2400})
    result = simulate(rollover, held)
    figure("cycles_per_vector_rollover_vis_held_300", result.cycles_per_vector)
    figure("peak_output_queue_vis_held_300", result.peak["output_queue"])
    problems += stall_problems("rollover, vis_ready low 300 cycles", result)
    for key, value in result.peak.items():
        peak[key] = max(peak.get(key, 0), value)
    half = RateConfig(**{**config.__dict__, "vis_ready": lambda cycle: cycle % 2 == 0})
    result = simulate(rollover, half)
    figure("cycles_per_vector_rollover_vis_half", result.cycles_per_vector)
    problems += stall_problems("rollover, vis_ready every second cycle", result)

    # near one record a cycle a held output must stall the input
    result = simulate(tables["slot_major_m1"], held)
    figure("cycles_per_vector_slot_major_m1_vis_held_300", result.cycles_per_vector)
    figure("input_stall_cycles_slot_major_m1_vis_held_300", result.input_stall_cycles)
    if result.errors or not result.input_stall_cycles:
        problems.append("slot_major_m1, vis_ready low 300 cycles: %s"
                        % (result.errors or "no input stall"))

    for key in ("result_buffer", "update_queue", "record_buffer", "receive_queue", "output_queue"):
        figure("peak_%s" % key, peak.get(key, 0))
    for key in ("groups", "update_queue", "window", "record_buffer", "receive_queue", "output_queue"):
        figure("size_%s" % key, getattr(config, key))
    checks.result("full rate for legal tables", problems)

    illegal = simulate(illegal_table(), config)
    figure("cycles_per_vector_illegal", illegal.cycles_per_vector)
    figure("input_stall_cycles_illegal", illegal.input_stall_cycles)
    figure("bank_stall_cycles_illegal", illegal.bank_stall_cycles)
    problems = ["illegal: %s" % error for error in illegal.errors]
    if not 7.5 <= illegal.cycles_per_vector <= 8.5:
        problems.append("illegal table at %.3f cycles per vector, 8 expected"
                        % illegal.cycles_per_vector)
    checks.result("illegal table slows to the bank rate with correct records", problems)


def search_check(checks):
    config = design_config(checks.fault)
    config.measured_frames = 1
    started = time.time()
    worst = search(config, merge=2, steps=6, seed=3)
    result = worst[2]
    figure("search_worst_seed", worst[3])
    figure("search_worst_stall_cycles", worst[0][0])
    figure("search_worst_slack", result.group_slack)
    figure("search_seconds", round(time.time() - started, 1))
    checks.result("short search for a stalling legal table", stall_problems("search", result))


def review_check(checks):
    """Configurations that the design review showed to fail must still fail."""
    fixed = checks.fault == "review"
    spec_head = RateConfig(update_queue=4, window=1, record_buffer=8)
    reviewed = RateConfig(update_queue=4, window=1, record_buffer=2, issue="in_order")
    stopping = RateConfig(update_queue=4, window=1, record_buffer=2, issue="in_order",
                          record_grant="stop")
    cases = [
        ("finding_1_illegal", illegal_table(), RateConfig(update_queue=4, window=1,
                                                          record_buffer=8), "slow"),
        ("finding_2_rollover_in_order", rollover_table(), reviewed, "stall"),
        ("finding_3_pass_split_in_order", pass_split_table(),
         RateConfig(update_queue=4, window=1, record_buffer=8, issue="in_order"), "stall"),
        ("finding_4_stop_granting", bunched_table(), stopping, "lost"),
        ("head_of_queue_workload", workload_table(), spec_head, "stall"),
        ("head_of_queue_slot_major", slot_major_table(4), spec_head, "stall"),
    ]
    problems = []
    for name, table, config, expect in cases:
        if fixed:
            config = RateConfig()
        result = simulate(table, config)
        figure("cycles_per_vector_%s" % name, result.cycles_per_vector)
        figure("input_stall_cycles_%s" % name, result.input_stall_cycles)
        lost = any("lost" in error for error in result.errors)
        if expect == "slow" and result.cycles_per_vector < 7.5:
            problems.append("%s: %.3f cycles per vector" % (name, result.cycles_per_vector))
        if expect == "stall" and not result.input_stall_cycles:
            problems.append("%s: no input stall" % name)
        if expect == "lost" and not lost:
            problems.append("%s: no record lost" % name)
        if expect != "lost" and result.errors:
            problems.append("%s: %s" % (name, result.errors[0]))
    checks.result("design review failing cases reproduced", problems)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def command_check(arguments):
    started = time.time()
    checks = Checks(arguments.fault)
    if arguments.fault:
        print("fault injected: %s" % arguments.fault)
    cover_check(checks)
    known_answer_check(checks)
    function_check(checks)
    tables = legal_tables()
    table_check(checks, tables)
    rate_check(checks, tables)
    search_check(checks)
    review_check(checks)
    figure("check_seconds", round(time.time() - started, 1))
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


TABLE_KINDS = {
    "legal": workload_table,
    "workload": workload_table,
    "rollover": rollover_table,
    "illegal": illegal_table,
    "worst": lambda: slot_major_table(4),
    "bunched": bunched_table,
    "split": pass_split_table,
    "straddle": straddle_table,
}


def command_table(arguments):
    tables = TABLE_KINDS[arguments.kind]()
    with open(arguments.out, "w") as handle:
        handle.write("// generated by model/xeng_model.py table --kind %s\n" % arguments.kind)
        handle.write("\n".join(table_lines(tables)) + "\n")
    print("%s: %d slots in use, %d updates at most to one bank in a block"
          % (arguments.out, len(active_slots(tables)), int(bank_loads(tables).max())))
    return 0


def command_rate(arguments):
    tables = read_table_file(arguments.table)
    config = RateConfig()
    if arguments.spec:
        config = RateConfig(update_queue=4, window=1, record_buffer=8)
    result = simulate(tables, config, base_frames=arguments.base_frames)
    figure("cycles_per_vector", result.cycles_per_vector)
    figure("input_stall_cycles", result.input_stall_cycles)
    figure("bank_stall_cycles", result.bank_stall_cycles)
    figure("records", result.records)
    for key, value in result.peak.items():
        figure("peak_%s" % key, value)
    for error in result.errors:
        print("ERROR %s" % error)
    return 1 if result.errors else 0


def command_search(arguments):
    config = RateConfig(measured_frames=1)
    worst = search(config, limit=arguments.limit, merge=arguments.merge,
                   steps=arguments.steps, seed=arguments.seed, log=print)
    figure("worst_stall_cycles", worst[0][0])
    figure("worst_slack", worst[2].group_slack)
    figure("worst_cycles_per_vector", worst[2].cycles_per_vector)
    if arguments.out:
        merges = {key: arguments.merge for key in worst[1]}
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(table_lines(assignment_table(worst[1], merges, 1))) + "\n")
    return 0


def read_stimulus(path):
    """Lines: 32 hex digits and the in_sof bit for a vector, or flush."""
    steps = []
    for line in open(path):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "flush":
            steps.append(None)
        else:
            steps.append((int(fields[0], 16), int(fields[1])))
    return steps


def command_expect(arguments):
    model = InterfaceModel(read_table_file(arguments.table), arguments.base_frames)
    records = []
    pending = []

    def run_pending():
        if pending:
            rows = [unpack_vector(word) for word, _ in pending]
            re = np.array([row[0] for row in rows])
            im = np.array([row[1] for row in rows])
            records.extend(model.vectors(re, im, [sof for _, sof in pending]))
            pending.clear()

    for step in read_stimulus(arguments.vectors):
        if step is None:
            run_pending()
            records.extend(model.flush())
        else:
            pending.append(step)
    run_pending()
    with open(arguments.out, "w") as handle:
        for record in records:
            handle.write("%032x\n" % record.word())
    print("%s: %d records, %d in_sof errors" % (arguments.out, len(records), model.sof_errors))
    return 0


def command_stimulus(arguments):
    count = arguments.frames * VECTORS_PER_FRAME
    re, im = random_vectors(count, arguments.seed)
    with open(arguments.out, "w") as handle:
        for index in range(count):
            handle.write("%032x %d\n" % (pack_vector(re[index], im[index]),
                                         int(index % VECTORS_PER_FRAME == 0)))
        if arguments.flush:
            handle.write("flush\n")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="xeng_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="run every self-check and print figures")
    check.add_argument("--fault", choices=FAULTS, help="feed one check a bad input")

    table = commands.add_parser("table", help="write a table file")
    table.add_argument("--kind", choices=sorted(TABLE_KINDS), required=True)
    table.add_argument("--out", required=True)

    rate = commands.add_parser("rate", help="cycle model figures for a table file")
    rate.add_argument("--table", required=True)
    rate.add_argument("--base-frames", type=int, default=1)
    rate.add_argument("--spec", action="store_true",
                      help="head-of-queue arbitration, 4-entry update queues, 8-entry record buffers")

    worst = commands.add_parser("search", help="search for the worst table under the bank rule")
    worst.add_argument("--limit", type=int, default=BANK_LIMIT)
    worst.add_argument("--merge", type=int, default=4)
    worst.add_argument("--steps", type=int, default=30)
    worst.add_argument("--seed", type=int, default=1)
    worst.add_argument("--out")

    expect = commands.add_parser("expect", help="expected records for a stimulus file")
    expect.add_argument("--table", required=True)
    expect.add_argument("--vectors", required=True)
    expect.add_argument("--base-frames", type=int, default=1)
    expect.add_argument("--out", required=True)

    stimulus = commands.add_parser("stimulus", help="write random vectors")
    stimulus.add_argument("--frames", type=int, default=3)
    stimulus.add_argument("--seed", type=int, default=1)
    stimulus.add_argument("--flush", action="store_true")
    stimulus.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"check": command_check, "table": command_table, "rate": command_rate,
                "search": command_search, "expect": command_expect,
                "stimulus": command_stimulus}
    try:
        return handlers[arguments.command](arguments)
    except (ModelError, ValueError, OSError) as error:
        print("ERROR %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
