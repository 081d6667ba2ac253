# ============================================================================
# xeng_search.py : search for the worst table under the bank rule
# ============================================================================

import random

from xeng_function import BANKS, CHANNELS
from xeng_rate import simulate
from xeng_tables import BANK_LIMIT, all_slots, place


def assignment_table(assignment, merges, cadence):
    return place([(tile, slot, merges[(tile, slot)], cadence, bank)
                  for (tile, slot), bank in assignment.items()])


def assignment_fits(assignment, merges, limit):
    count = [0] * BANKS
    bins = [0] * BANKS
    for key, bank in assignment.items():
        count[bank] += 1
        bins[bank] += CHANNELS >> merges[key]
    return max(count) <= limit and max(bins) <= 256


def slots_in_use(merge):
    """All slots, or as many as the bins allow at this merge."""
    count = min(len(all_slots()), 2048 // (CHANNELS >> merge))
    return sorted(all_slots(), key=lambda item: (item[1], item[0]))[:count]


def seed_assignments(limit, lanes, merge=4):
    """Starting points: fill banks to the limit in several issue orders."""
    limit = min(limit, 256 // (CHANNELS >> merge))
    used = slots_in_use(merge)
    orders = {
        "pass": lambda item: (item[1] // lanes, item[0], item[1]),
        "tile": lambda item: (item[0], item[1]),
        "slot": lambda item: (item[1], item[0]),
        "pass_reversed": lambda item: (item[1] // lanes, -item[0], item[1]),
    }
    seeds = {}
    for name, key in orders.items():
        order = sorted(used, key=key)
        seeds[name] = {item: index // limit for index, item in enumerate(order)}
    seeds["even"] = {item: index % BANKS for index, item in enumerate(used)}
    return seeds


def score(result):
    # input stall first, then the smallest result-buffer slack
    return (result.input_stall_cycles + result.lane_stall_cycles, -result.group_slack)


def search(config, limit=BANK_LIMIT, merge=4, cadence=1, steps=60, seed=1, log=None):
    """Hill climb over bank assignments that keep the rule, from each seed.
    Returns (score, assignment, result) of the worst table found."""
    generator = random.Random(seed)
    merges = {item: merge for item in all_slots()}
    worst = None
    evaluations = 0
    for name, start in seed_assignments(limit, config.lanes, merge).items():
        current = dict(start)
        result = simulate(assignment_table(current, merges, cadence), config,
                          frames=config.warm_frames + config.measured_frames)
        evaluations += 1
        current_score = score(result)
        if log:
            log("seed %-14s stall %5d slack %4d" % (name, current_score[0], -current_score[1]))
        for _ in range(steps):
            trial = dict(current)
            first, second = generator.sample(sorted(current), 2)
            if generator.random() < 0.5:
                trial[first], trial[second] = trial[second], trial[first]
            else:
                trial[first] = generator.randrange(BANKS)
            if not assignment_fits(trial, merges, limit):
                continue
            trial_result = simulate(assignment_table(trial, merges, cadence), config,
                                    frames=config.warm_frames + config.measured_frames)
            evaluations += 1
            trial_score = score(trial_result)
            if trial_score >= current_score:
                current, current_score, result = trial, trial_score, trial_result
        if worst is None or current_score > worst[0]:
            worst = (current_score, current, result, name)
    if log:
        log("evaluations %d" % evaluations)
    return worst
