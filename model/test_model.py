#!/usr/bin/env python3
# Reference model self-test

import argparse
import itertools
import os
import random
import sys
import time
import traceback

MODEL = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL)

from engine_reference import EngineStatistics, engine_dematch  # noqa: E402
from firn_model import (  # noqa: E402
    BLOCK_LENGTH, BOUNDARIES, CHECK_SYNC, FULL_RANGE, HALF_RANGE, HEADER_SYNC, K_LIMIT, PROFILE_COUNT,
    PROFILE_MASK, Beat, Coder, Profile, Slice, block_beats, data_words, dematch, dematch_block,
    label_words, labels_from_words, match, max_k, packet, profile_packet, record_words,
    schedule_entry_packet, schedule_length_packet, schedule_restart_packet)

CASES = os.path.normpath(os.path.join(MODEL, "..", "tests", "cases"))
SET_NAMES = ("workload", "profiles", "misfit", "outq_worst", "edge", "carry", "boost", "port", "capture", "clear",
             "deadline")
SIZE_LIMIT = 1 << 20

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("  FAIL %s" % message)
    return condition


def random_value(rng, k):
    return rng.getrandbits(k) if k else 0


def random_counts(rng):
    cuts = sorted(rng.randint(0, BLOCK_LENGTH) for _ in range(3))
    return (cuts[0], cuts[1] - cuts[0], cuts[2] - cuts[1], BLOCK_LENGTH - cuts[2])


def composition_labels(counts):
    return [label for label in range(4) for _ in range(counts[label])]


# Reciprocal table

def test_reciprocal():
    narrowest = FULL_RANGE
    for total in range(1, BLOCK_LENGTH + 1):
        scale = BOUNDARIES[total]
        check(scale[0] == 0, "F(0) != 0 for N = %d" % total)
        check(scale[total] == FULL_RANGE, "F(N) != 2^16 for N = %d" % total)
        steps = [scale[count + 1] - scale[count] for count in range(total)]
        check(min(steps) > 0, "F does not rise strictly for N = %d" % total)
        narrowest = min(narrowest, min(steps))

    # floor(a + d) - floor(a) >= floor(d), with R >= 2^15
    width = HALF_RANGE * narrowest >> 16
    shifts = 0
    while width << shifts < HALF_RANGE:
        shifts += 1
    coder = Coder((1, 127, 0, 0))
    coder.step(0)
    print("  narrowest F step %d, so every label keeps at least %d units of R and a step shifts at most %d times"
          % (narrowest, width, shifts))
    check(narrowest >= 512, "narrowest F step %d below 512" % narrowest)
    check(shifts <= 8, "a step can shift %d times" % shifts)
    check(coder.shifts == 7, "a one-count label at N = 128 shifted %d times" % coder.shifts)


# Profile words and records

def test_formats(rng):
    for _ in range(200):
        word = rng.getrandbits(46)
        check(Profile.from_word(word).word == word, "profile word %012x does not round trip" % word)
    cases = [
        ((44, 36, 28, 20), 238, True),
        ((44, 36, 28, 20), 240, True),
        ((44, 36, 28, 20), 241, False),
        ((44, 36, 28, 19), 100, False),
        ((44, 36, 28, 21), 100, False),
        ((200, 100, 84, 0), 100, False),
        ((255, 255, 128, 2), 100, False),
        ((0, 0, 0, 0), 0, False),
        ((0, 0, 0, 128), 0, True),
    ]
    for counts, k, valid in cases:
        check(Profile.make(counts, k).valid == valid, "validity of %s k = %d" % (counts, k))

    # Hand-packed record
    signs = [amplitude % 3 == 0 for amplitude in range(BLOCK_LENGTH)]
    words = record_words(0b101, 3, [int(sign) for sign in signs])
    expected = 0b101
    for amplitude, sign in enumerate(signs):
        expected |= int(sign) << (3 + amplitude)
    check(words == [expected & ((1 << 64) - 1), (expected >> 64) & ((1 << 64) - 1), expected >> 128],
          "record of k = 3, u = 101b")
    for k, length in ((0, 2), (1, 3), (64, 3), (128, 4), (129, 5), (192, 5), (193, 6), (240, 6), (255, 6)):
        check(len(record_words(0, k, [0] * BLOCK_LENGTH)) == length, "record length for k = %d" % k)
        check(Profile.make((0, 0, 0, 0), k).record_length == length, "profile record length for k = %d" % k)

    # Data words are u most significant bit first, zero above k
    for k in (1, 63, 64, 65, 200, 240):
        value = random_value(rng, k) | 1 << (k - 1)
        words = data_words(value, k)
        field = sum(word << (64 * index) for index, word in enumerate(words))
        check(field >> k == 0, "data bits above k for k = %d" % k)
        check(field & 1 == 1, "first data bit is not the MSB of u for k = %d" % k)
        check(int(format(field, "0%db" % k)[::-1], 2) == value, "data field order for k = %d" % k)

    # Label words and beats
    labels = [rng.randrange(4) for _ in range(BLOCK_LENGTH)]
    words = label_words(labels)
    check(labels_from_words(words) == labels, "label words do not round trip")
    beats = block_beats(labels, [0] * BLOCK_LENGTH)
    for word in range(4):
        check(words[word] == beats[2 * word].label | beats[2 * word + 1].label << 32,
              "label word %d is not beats %d and %d" % (word, 2 * word, 2 * word + 1))


# max_k

def all_sequences(counts):
    rare = [label for label in range(4) if counts[label] < BLOCK_LENGTH // 2]
    common = [label for label in range(4) if label not in rare and counts[label]][0]
    placed = [label for label in rare for _ in range(counts[label])]
    for positions in itertools.permutations(range(BLOCK_LENGTH), len(placed)):
        labels = [common] * BLOCK_LENGTH
        for position, label in zip(positions, placed):
            labels[position] = label
        yield tuple(labels)


def test_max_k():
    for counts in ((127, 1, 0, 0), (0, 126, 0, 2), (1, 0, 126, 1)):
        k = max_k(counts)
        crowded = 0
        sequences = set(all_sequences(counts))
        for labels in sequences:
            coder = Coder(counts)
            for label in labels:
                coder.step(label)
            scale = 15 + coder.shifts
            first = -(-(coder.low << k) >> scale)
            beyond = -(-((coder.low + coder.range) << k) >> scale)
            if beyond - first > 1:
                crowded += 1
        print("  %s: %d sequences, max_k %d, %d intervals with two inputs" % (counts, len(sequences), k, crowded))
        check(crowded == 0, "max_k %d of %s is not one to one" % (k, counts))
    check(max_k((0, 0, 0, 128)) == 0, "max_k of a single label")
    check(max_k((32, 32, 32, 32)) == K_LIMIT, "max_k of the flat composition")
    check(max_k(Profile.make((44, 36, 28, 20), 100)) == 238, "max_k of a profile")


def test_round_trip(profiles, rng):
    loose = 0
    for word in sorted(profiles):
        profile = Profile.from_word(word)
        if not profile.valid:
            continue
        limit = max_k(profile.counts)
        if profile.k > limit:
            loose += 1
            continue
        for k in sorted({profile.k, limit}):
            trial = Profile.make(profile.counts, k)
            values = {0, (1 << k) - 1}
            if k:
                values |= {1 << (k - 1), (1 << (k - 1)) - 1}
            values |= {random_value(rng, k) for _ in range(4)}
            for value in sorted(values):
                result, misfit = dematch(match(value, trial), trial)
                check(not misfit and result == value,
                      "round trip of u = %x at k = %d for %s" % (value, k, profile.counts))
    print("  %d profile words, %d above their max_k (no round trip expected)" % (len(profiles), loose))


# Window engine against the big-integer definition

def engine_blocks(rng):
    fixed = [Profile.make((42, 36, 28, 22), 240), Profile.make((32, 32, 32, 32), 240),
             Profile.make((96, 24, 6, 2), 128), Profile.make((3, 3, 6, 116), 68),
             Profile.make((127, 1, 0, 0), 6), Profile.make((0, 0, 128, 0), 0)]
    randoms = []
    for _ in range(60):
        counts = random_counts(rng)
        randoms.append(Profile.make(counts, rng.randint(0, max_k(counts))))
        randoms.append(Profile.make(counts, rng.randint(0, K_LIMIT)))
    for profile in fixed + randoms:
        k = profile.k
        values = [0, (1 << k) - 1] + [random_value(rng, k) for _ in range(3)]
        if k >= 2:
            values += [1 << (k - 1), (1 << (k - 1)) - 1, (1 << (k - 1)) + 1]
            values += [(1 << (k - 1)) + (1 << rng.randrange(k - 1)), (1 << (k - 1)) - (1 << rng.randrange(k - 1))]
        for value in values:
            yield "matched", profile, match(value, profile)

        # Swapped labels keep the composition
        labels = match(random_value(rng, k), profile)
        spot = rng.randrange(BLOCK_LENGTH - 1)
        labels[spot], labels[spot + 1] = labels[spot + 1], labels[spot]
        yield "swapped", profile, labels

        labels = composition_labels(profile.counts)
        rng.shuffle(labels)
        yield "shuffled", profile, labels

        # Misfit and invalid profiles
        labels = [rng.randrange(4) for _ in range(BLOCK_LENGTH)]
        yield "random", profile, labels
        yield "invalid", Profile.make(profile.counts[:3] + (profile.counts[3] + 256,), k), labels


def upper_end_labels(profile, rng):
    while True:
        prefix = match(random_value(rng, profile.k), profile)[:rng.randrange(1, 6)]
        counts = list(profile.counts)
        for label in prefix:
            counts[label] -= 1
        present = [label for label in range(4) if counts[label]]
        if len(present) < 2:
            continue
        upper = rng.choice(present[1:])
        lower = max(label for label in present if label < upper)
        counts[lower] -= 1
        labels = prefix + [lower] + [label for label in (3, 2, 1, 0) for _ in range(counts[label])]
        coder = Coder(profile.counts)
        for label in labels:
            coder.step(label)
        excess = 15 + coder.shifts - profile.k
        if excess > 0 and -(-coder.low >> excess) << excess == coder.low + coder.range:
            return labels, coder.low >> excess


def test_upper_end(rng):
    # The top descendant of a branch keeps hi = R exactly, so its interval ends on
    # the next branch's boundary, which is a multiple of 2^-k when it lies early.
    for counts, k in (((44, 36, 28, 20), 238), ((60, 40, 20, 8), 200), ((96, 24, 6, 2), 128),
                      ((42, 36, 28, 22), 240), ((3, 3, 6, 116), 68)):
        profile = Profile.make(counts, k)
        for _ in range(4):
            labels, floor = upper_end_labels(profile, rng)
            check(dematch(labels, profile) == (floor, False), "upper end of %s k = %d is not the floor" % (counts, k))
            check(engine_dematch(labels, profile)[:2] == (floor, False), "engine at the upper end of %s" % (counts,))


def test_engine(rng):
    totals = EngineStatistics()
    kinds = {}
    for kind, profile, labels in engine_blocks(rng):
        expected = dematch(labels, profile)
        try:
            value, misfit, stats = engine_dematch(labels, profile)
        except AssertionError as error:
            check(False, "engine assertion on %s block %s k = %d: %s" % (kind, profile.counts, profile.k, error))
            continue
        totals.merge(stats)
        kinds[kind] = kinds.get(kind, 0) + 1
        check((value, misfit) == expected,
              "engine differs on %s block %s k = %d: %s against %s" % (kind, profile.counts, profile.k,
                                                                      (value, misfit), expected))
    print("  blocks: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
    print("  most shifts in one step          %d" % totals.most_step_shifts)
    print("  most carries between two shifts  %d" % totals.most_carries_between_shifts)
    print("  carries, into a run of ones      %d, %d" % (totals.carries, totals.carries_into_run))
    print("  longest run met by a carry       %d" % totals.longest_run_at_carry)
    print("  longest outstanding run P        %d" % totals.longest_run)
    print("  most shifts in one block (e)     %d" % totals.most_block_shifts)
    print("  final ceilings, into the group   %d, %d" % (totals.ceilings, totals.ceilings_into_group))
    print("  tail cases: %s" % ", ".join("%s %d" % item for item in sorted(totals.tail_cases.items())))
    check(totals.most_step_shifts <= 8, "more than 8 shifts in one step")
    check(totals.most_carries_between_shifts <= 1, "two carries between shifts")
    check(len(totals.tail_cases) == 4, "a tail case was never reached")


# Vector files

def read_set(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    count = words[0]
    check(len(words) == 1 + 9 * count, "%s holds %d words for %d blocks" % (path, len(words), count))
    return [words[1 + 9 * block:10 + 9 * block] for block in range(count)]


def test_vectors(directory):
    profiles = set()
    total = 0
    for name in SET_NAMES:
        path = os.path.join(directory, name + ".hex")
        if not check(os.path.isfile(path), "%s is missing" % path):
            continue
        total += os.path.getsize(path)
        blocks = read_set(path)
        indices = set()
        words_by_index = {}
        misfits = 0
        for number, block in enumerate(blocks):
            head = block[0]
            word = head & PROFILE_MASK
            index = (head >> 46) & 0x1F
            misfit_flag = head >> 63
            check((head >> 51) & 0xFFF == 0, "%s block %d: nonzero bits 62:51" % (name, number))
            labels = labels_from_words(block[1:5])
            result = dematch_block(labels, word)
            expected = data_words(0 if result.misfit else result.value, result.k)
            check(misfit_flag == result.misfit, "%s block %d: misfit flag" % (name, number))
            check(block[5:9] == expected, "%s block %d: data words" % (name, number))
            indices.add(index)
            words_by_index.setdefault(index, set()).add(word)
            misfits += result.misfit
            profiles.add(word)
        rewritten = sum(1 for words in words_by_index.values() if len(words) > 1)
        print("  %-10s %4d blocks, %3d misfit, %2d indices, %2d rewritten" % (name, len(blocks), misfits,
                                                                            len(indices), rewritten))
        if name == "workload":
            check(indices == set(range(8)), "workload does not use indices 0 to 7")
            check(all((block[0] >> 46) & 0x1F == number % 8 for number, block in enumerate(blocks)),
                  "workload does not follow the schedule 0 to 7")
        if name == "profiles":
            check(indices == set(range(PROFILE_COUNT)), "profiles does not use all 32 indices")
            check(rewritten >= 16, "profiles rewrites only %d indices" % rewritten)
        if name == "misfit":
            check(misfits >= 10, "misfit has only %d misfit blocks" % misfits)
        if name == "outq_worst":
            check(len(blocks) >= 64, "outq_worst has fewer than 64 blocks")
        if name == "capture":
            check(all(len(set(block[1:5])) == 1 for block in blocks[:-1]), "capture has a block with different label words")
            check(blocks[-1][5:9] == [0] * 4 and (blocks[-1][0] >> 32) & 0xFF > 192, "capture does not end with a u = 0 block of 4 data words")
            check(indices == {0}, "capture uses an index other than 0")
    print("  %d bytes in all" % total)
    check(total < SIZE_LIMIT, "vector files exceed 1 MB")
    return profiles


# Packets and the slice stream

def configure(slice_model, beats):
    for beat in beats:
        check(slice_model.accept(beat) is None, "a configuration beat produced a record")


def send_block(slice_model, labels, signs, before_last=()):
    beats = block_beats(labels, signs)
    for beat in beats[:-1]:
        check(slice_model.accept(beat) is None, "record before the last beat")
    configure(slice_model, before_last)
    return slice_model.accept(beats[-1])


def test_packets(rng):
    word = Profile.make((44, 36, 28, 20), 238, 5).word
    beats = profile_packet(7, word)
    check(len(beats) == 4, "profile packet length")
    check(beats[0] == Beat(0, 0x721, HEADER_SYNC), "profile packet header %s" % (beats[0],))
    check(beats[3].sign == CHECK_SYNC and beats[3].label == ~(0x721 ^ beats[1].label ^ beats[2].label) & 0xFFFFFFFF,
          "profile packet check beat")
    check(beats[1].label == word & 0xFFFFFFFF and beats[2].label == word >> 32, "profile packet payload")

    profiles = [Profile.make((44, 36, 28, 20), 238), Profile.make((96, 24, 6, 2), 128),
                Profile.make((124, 3, 1, 0), 20)]

    def fresh():
        slice_model = Slice()
        for index, profile in enumerate(profiles):
            configure(slice_model, profile_packet(index, profile.word))
        return slice_model

    def block_for(profile):
        value = random_value(rng, profile.k)
        return value, match(value, profile), [rng.randrange(2) for _ in range(BLOCK_LENGTH)]

    # Schedule 2, 0, 1
    slice_model = fresh()
    configure(slice_model, schedule_entry_packet(0, 2) + schedule_entry_packet(1, 0) + schedule_entry_packet(2, 1))
    configure(slice_model, schedule_length_packet(3))
    for number, index in enumerate((2, 0, 1, 2, 0)):
        value, labels, signs = block_for(profiles[index])
        record = send_block(slice_model, labels, signs)
        check(record.block == number and record.profile_index == index, "schedule order at block %d" % number)
        check(record.words == record_words(value, profiles[index].k, signs), "record of block %d" % number)

    # Restart clears the pointer only
    configure(slice_model, schedule_restart_packet())
    value, labels, signs = block_for(profiles[2])
    check(send_block(slice_model, labels, signs).profile_index == 2, "restart did not clear the pointer")

    # A write before the last beat applies to that block
    slice_model = fresh()
    value, labels, signs = block_for(profiles[1])
    record = send_block(slice_model, labels, signs, before_last=profile_packet(0, profiles[1].word))
    check(not record.misfit and record.words == record_words(value, profiles[1].k, signs),
          "write before the last beat did not apply")

    # Dropped packets leave the table alone
    good = profile_packet(0, profiles[2].word)
    bad_check = good[:3] + [good[3]._replace(label=good[3].label ^ 1)]
    bad_sync = good[:3] + [good[3]._replace(sign=0x3CA4)]
    dropped = {
        "wrong check label": bad_check,
        "wrong check sync": bad_sync,
        "header at the check beat": good[:3] + [Beat(0, good[3].label, HEADER_SYNC)],
        "unknown opcode": packet(5, 0, [profiles[2].word & 0xFFFFFFFF, profiles[2].word >> 32]),
        "length differs": packet(1, 0, [profiles[2].word & 0xFFFFFFFF, profiles[2].word >> 32, 0]),
        "reserved header bits": [good[0]._replace(label=good[0].label | 1 << 13)] + good[1:3] + [
            Beat(0, ~(good[0].label ^ 1 << 13 ^ good[1].label ^ good[2].label) & 0xFFFFFFFF, CHECK_SYNC)],
    }
    for name, beats in dropped.items():
        slice_model = fresh()
        configure(slice_model, beats)
        value, labels, signs = block_for(profiles[0])
        record = send_block(slice_model, labels, signs)
        check(record.words == record_words(value, profiles[0].k, signs), "packet with %s was applied" % name)

    for length in (0, 33, 63):
        slice_model = fresh()
        configure(slice_model, schedule_entry_packet(1, 1) + schedule_length_packet(length))
        results = []
        for _ in range(2):
            value, labels, signs = block_for(profiles[0])
            results.append(send_block(slice_model, labels, signs).profile_index)
        check(results == [0, 0], "schedule length %d was applied" % length)

    # A data beat ends the open packet and counts as data
    slice_model = fresh()
    value, labels, signs = block_for(profiles[0])
    beats = block_beats(labels, signs)
    configure(slice_model, good[:2])
    for beat in beats[:-1]:
        slice_model.accept(beat)
    configure(slice_model, good[2:])
    record = slice_model.accept(beats[-1])
    check(record is not None and record.words == record_words(value, profiles[0].k, signs),
          "data beat inside a packet")

    # A header beat inside a packet is payload
    slice_model = fresh()
    inner = packet(1, 0, [profiles[1].word & 0xFFFFFFFF, profiles[1].word >> 32], payload_sign=HEADER_SYNC)
    configure(slice_model, inner)
    value, labels, signs = block_for(profiles[1])
    check(send_block(slice_model, labels, signs).words == record_words(value, profiles[1].k, signs),
          "header sync on a payload beat broke the packet")

    # After BIST every profile is zero, so every block is a misfit
    slice_model = fresh()
    slice_model.bist()
    value, labels, signs = block_for(profiles[0])
    record = send_block(slice_model, labels, signs)
    check(record.misfit and record.words == record_words(0, 0, signs), "block after BIST")

    # Idle beats in a block change nothing
    slice_model = fresh()
    value, labels, signs = block_for(profiles[0])
    for beat in block_beats(labels, signs):
        configure(slice_model, [Beat(0, rng.getrandbits(32), 0x1234)])
        record = slice_model.accept(beat)
    check(record.words == record_words(value, profiles[0].k, signs), "idle beats inside a block")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model self-tests.")
    parser.add_argument("--cases", default=CASES, help="directory of the vector sets")
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    profiles = set()

    steps = [
        ("reciprocal table", lambda: test_reciprocal()),
        ("formats", lambda: test_formats(rng)),
        ("max_k by enumeration", lambda: test_max_k()),
        ("vector files", lambda: profiles.update(test_vectors(arguments.cases))),
        ("round trip of every profile word", lambda: test_round_trip(profiles, rng)),
        ("interval ends on a multiple of 2^-k", lambda: test_upper_end(rng)),
        ("window engine against the definition", lambda: test_engine(rng)),
        ("packets and records", lambda: test_packets(rng)),
    ]
    for title, step in steps:
        print("%s" % title)
        start = time.time()
        try:
            step()
        except Exception:
            traceback.print_exc()
            check(False, "%s crashed" % title)
        print("  done in %.1f s" % (time.time() - start))

    if failures:
        print("MODEL TEST FAIL: %d failures" % len(failures))
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
