#!/usr/bin/env python3
# Queue deadline search on a cycle model of the write arbiter

import argparse
import random
import sys
from collections import deque

ENGINES = 4

# Cycles relative to the tail start of the last block, which sits on engine 0
LAST_PUSH = -5
EARLIEST_READ = 14
TAILS = [(0, 0, 3), (-33, 3, 3), (-65, 2, 3)]
WINDOW = (-40, 24)

# Phase wait of the blocks after the last one, by context offset, when the last block waits 3 cycles
PHASE_SHIFT = {0: 0, 1: -3, 2: -2, 3: -1}

CONTEXTS = [(engine, offset) for engine in range(ENGINES) for offset in range(4) if (engine, offset) != (0, 0)]


def grants(pushes, variant, turn):
    """Cycle of every grant, following dematch_write_arbiter. pushes maps a cycle to (engine, word) pairs."""
    fifo = [deque() for _ in range(ENGINES)]
    boost_engine, boost_left = 0, 0
    tail_cycles = {start + 3 + word for start, _, words in TAILS for word in range(words)}
    tail_starts = {start: engine for start, engine, _ in TAILS}
    granted = {}
    for cycle in range(WINDOW[0] - 40, WINDOW[1] + 40):
        push = [None] * ENGINES
        for engine, word in pushes.get(cycle, []):
            push[engine] = word
        count = [len(entries) for entries in fifo]

        # Pick the boosted engine or the next one in turn
        turn_engine = next(((turn + step) % ENGINES for step in range(ENGINES) if count[(turn + step) % ENGINES]), None)
        boost = variant != "no boost" and boost_left != 0 and count[boost_engine] != 0
        grant_engine = None
        if cycle not in tail_cycles:
            grant_engine = boost_engine if boost else turn_engine

        # Update the turn and the boost
        if grant_engine is not None and not boost:
            turn = (grant_engine + 1) % ENGINES
        if cycle in tail_starts:
            started = [int(engine == tail_starts[cycle]) for engine in range(ENGINES)]
            picked = list(started)
            if variant == "mutant 99":
                picked[2] ^= 1
            for engine in range(ENGINES):
                if picked[engine]:
                    boost_engine = engine
                if started[engine]:
                    boost_left = count[engine] + (push[engine] is not None)
        elif boost and grant_engine == boost_engine:
            boost_left -= 1

        for engine in range(ENGINES):
            if grant_engine == engine:
                granted[fifo[engine].popleft()] = cycle
            if push[engine] is not None:
                fifo[engine].append(push[engine])
    return granted


def amplitude(context, cycle):
    """Amplitude at which the block in this context completes a word pushed in this cycle."""
    engine, offset = context
    later = 4 * offset + engine
    value = 509 + cycle - 32 * later - PHASE_SHIFT[offset]
    return value // 4


def choices(first):
    """Push cycles of each context: its phase, and a word at amplitude first to 126."""
    result = {}
    for engine, offset in CONTEXTS:
        cycles = [cycle for cycle in range(*WINDOW) if (cycle + 1 - offset) % 4 == 0]
        result[(engine, offset)] = [None] + [cycle for cycle in cycles if first <= amplitude((engine, offset), cycle) <= 126]
    return result


def last_grants(times, variant):
    pushes = {LAST_PUSH: [(0, "last")]}
    for context, cycle in times.items():
        if cycle is not None:
            pushes.setdefault(cycle, []).append((context[0], context))
    return [grants(pushes, variant, turn)["last"] for turn in range(ENGINES)]


def search(variant, turn, first, seed, iterations):
    """Local search for the push cycles that grant the last word latest at the given turn."""
    rng = random.Random(seed)
    allowed = choices(first)

    def score(values):
        return values[turn] * 10 + min(values)

    times = {context: rng.choice(allowed[context]) for context in CONTEXTS}
    current = score(last_grants(times, variant))
    best = (current, dict(times))
    for _ in range(iterations):
        trial = dict(times)
        for _ in range(rng.randint(1, 3)):
            context = rng.choice(CONTEXTS)
            trial[context] = rng.choice(allowed[context])
        value = score(last_grants(trial, variant))
        if value >= current or rng.random() < 0.02:
            times, current = trial, value
            if value > best[0]:
                best = (value, dict(trial))
    return best


def main():
    parser = argparse.ArgumentParser(description="Search push cycles that delay the last engine word of a block.")
    parser.add_argument("--first", type=int, default=10, help="earliest amplitude of a completed word")
    parser.add_argument("--turn", type=int, default=1, help="arbiter turn ahead of the pattern")
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--iterations", type=int, default=6000)
    arguments = parser.parse_args()

    for variant in ("mutant 99", "no boost"):
        print("searching for %s, turn %d, words from amplitude %d" % (variant, arguments.turn, arguments.first))
        best = max((search(variant, arguments.turn, arguments.first, seed, arguments.iterations)
                    for seed in range(arguments.seeds)), key=lambda result: result[0])
        times = best[1]
        pattern = [None] * 15
        for context, cycle in times.items():
            if cycle is not None:
                pattern[4 * context[1] + context[0] - 1] = amplitude(context, cycle)
        print("  amplitudes for blocks 1 to 15 after the last block: %s" % pattern)
        for arbiter in ("RTL", "mutant 99", "no boost"):
            granted = last_grants(times, arbiter)
            margins = [EARLIEST_READ - (cycle + 1) for cycle in granted]
            print("  %-9s last word granted in cycle %s after the tail start, margin %s at turns 0 to 3"
                  % (arbiter, granted, margins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
