#!/usr/bin/env python3
# ============================================================================
# check_model.py : engine model against a plain merge
# ============================================================================

import argparse
import random
import sys

import engine
import fp32
import patterns
import split

MASK32 = 0xFFFFFFFF

# Tie order of each pattern, from the definitions of the operations.
PLAIN_B_FIRST = {
    "union":        False,
    "intersection": False,
    "inner_join":   False,
    "left_join":    True,
    "difference":   True,
    "sort":         False,
    "range_match":  False,
}

UNIQUE_KEYS = {"union", "intersection"}

SPECIAL_FLOATS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFC00001, 0x33800000, 0xB3000000, 0x3F800001,
]


# ----------------------------------------------------------------------------
# Plain merge
# ----------------------------------------------------------------------------

def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def plain_operation(operation, a, b, a_present):
    if operation == 1:
        return a if signed(a) <= signed(b) else b
    if operation == 2:
        return a if signed(a) >= signed(b) else b
    if operation == 3:
        return a if a_present else b
    if operation == 4:
        return fp32.fadd(a, b)
    return (a + b) & MASK32


def plain_merge(pattern, operation, a_records, b_records, default_a, default_b,
                lower=None, upper=None):
    """Return [(merged position, key, value)] of the delivered results."""
    a_rank, b_rank = (1, 0) if PLAIN_B_FIRST[pattern] else (0, 1)
    order = sorted([(tuple(key), a_rank, index, "A") for index, (key, _) in enumerate(a_records)]
                   + [(tuple(key), b_rank, index, "B") for index, (key, _) in enumerate(b_records)])
    position = {(side, index): place for place, (_, _, index, side) in enumerate(order)}

    a_last = {}
    for key, value in a_records:
        a_last[tuple(key)] = value
    b_last = {}
    for key, value in b_records:
        b_last[tuple(key)] = value

    def op(a, b, a_present):
        return plain_operation(operation, a, b, a_present)

    found = []
    if pattern == "union":
        for index, (key, value) in enumerate(a_records):
            if tuple(key) not in b_last:
                found.append((position["A", index], key, op(value, default_b, True)))
        for index, (key, value) in enumerate(b_records):
            if tuple(key) in a_last:
                found.append((position["B", index], key, op(a_last[tuple(key)], value, True)))
            else:
                found.append((position["B", index], key, op(default_a, value, False)))
    elif pattern in ("intersection", "inner_join"):
        for index, (key, value) in enumerate(b_records):
            if tuple(key) in a_last:
                found.append((position["B", index], key, op(a_last[tuple(key)], value, True)))
    elif pattern == "left_join":
        for index, (key, value) in enumerate(a_records):
            partner = b_last.get(tuple(key), default_b)
            found.append((position["A", index], key, op(value, partner, True)))
    elif pattern == "difference":
        for index, (key, value) in enumerate(a_records):
            if tuple(key) not in b_last:
                found.append((position["A", index], key, op(value, default_b, True)))
    elif pattern == "sort":
        for index, (key, value) in enumerate(a_records):
            found.append((position["A", index], key, op(value, default_b, True)))
        for index, (key, value) in enumerate(b_records):
            found.append((position["B", index], key, op(default_a, value, False)))
    elif pattern == "range_match":
        for index, (key, value) in enumerate(b_records):
            starts = [start_value for start_key, start_value in a_records
                      if tuple(start_key) <= tuple(key)]
            start = starts[-1] if starts else default_a
            found.append((position["B", index], key, op(start, value, True)))

    delivered = [(place, tuple(key), value) for place, key, value in found
                 if (lower is None or tuple(key) >= lower) and (upper is None or tuple(key) < upper)]
    return sorted(delivered), len(order)


def plain_beats(results, event_count, k, step):
    groups = {}
    for place, key, value in results:
        groups.setdefault(place // step, []).append((key, value))
    last_group = (event_count - 1) // step
    beats = []
    for group in sorted(groups):
        members = groups[group]
        for field in range(k):
            elements = [(key[field] << 32) | value for key, value in members] + [0] * (4 - len(members))
            last = int(group == last_group and field == k - 1)
            beats.append((last, (1 << len(members)) - 1, tuple(elements)))
    if event_count == 0 or last_group not in groups:
        beats.append((1, 0, (0, 0, 0, 0)))
    return beats


def decode_input(beats, k, count):
    """Rebuild the records of one side from its row halves."""
    if count == 0:
        assert len(beats) == 1 and beats[0].last == 1 and beats[0].valid == 0, "empty side beat"
        return []
    records = []
    position = 0
    for start in range(0, count, 4):
        size = min(4, count - start)
        rows = []
        for field in range(k):
            row = []
            halves = (size + 1) // 2
            for half in range(halves):
                beat = beats[position]
                position += 1
                assert beat.valid in (0b01, 0b11), "valid pattern"
                row_end = half == halves - 1
                final_group = start + 4 >= count
                assert beat.last == int(final_group and row_end), "last flag"
                row.append(beat.low)
                if beat.valid == 0b11:
                    row.append(beat.high)
            assert len(row) == size, "row length"
            rows.append(row)
        for slot in range(size):
            values = {rows[field][slot] & MASK32 for field in range(k)}
            assert len(values) == 1, "value repeated in every row"
            key = tuple(rows[field][slot] >> 32 for field in range(k))
            records.append((key, values.pop()))
    assert position == len(beats), "beat count"
    return records


# ----------------------------------------------------------------------------
# Random inputs
# ----------------------------------------------------------------------------

def random_field(rng, span):
    choice = rng.random()
    if choice < 0.08:
        return 0
    if choice < 0.16:
        return MASK32
    return rng.randrange(span)


def random_key(rng, k, span):
    # Leading fields come from a small set so that compares often go to the last field.
    leading = [rng.choice((0, 1, 0x80000000, MASK32)) for _ in range(k - 1)]
    return tuple(leading + [random_field(rng, span)])


def random_value(rng, operation):
    if operation == engine.FADD and rng.random() < 0.3:
        return rng.choice(SPECIAL_FLOATS)
    if operation == engine.FADD:
        return (rng.getrandbits(1) << 31) | (rng.randrange(0x60, 0x9F) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def random_side(rng, k, count, span, unique, operation):
    keys = [random_key(rng, k, span) for _ in range(count)]
    if unique:
        keys = list(set(keys))
    keys.sort()
    return [(key, random_value(rng, operation)) for key in keys]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Tally:
    def __init__(self, verbose_limit=12):
        self.passed = 0
        self.failed = 0
        self.verbose_limit = verbose_limit

    def record(self, name, problem):
        if problem is None:
            self.passed += 1
            return
        self.failed += 1
        if self.failed <= self.verbose_limit:
            print(f"FAIL {name}: {problem}")


def first_difference(got, expected):
    for index, (left, right) in enumerate(zip(got, expected)):
        if left != right:
            return f"item {index}: model {left} plain {right}"
    if len(got) != len(expected):
        return f"model gives {len(got)} items, plain gives {len(expected)}"
    return None


def check_single(tally, name, pattern, operation, k, a_records, b_records, default_a, default_b):
    job = engine.pattern_job(pattern, operation, k, default_a, default_b)
    results, beats = engine.run(job, a_records, b_records)
    expected, event_count = plain_merge(pattern, operation, a_records, b_records, default_a, default_b)

    problem = first_difference([(r.event, r.key, r.value) for r in results], expected)
    if problem is None:
        problem = first_difference([(b.last, b.valid, b.elements) for b in beats],
                                   plain_beats(expected, event_count, k, engine.lanes))
    if problem is None:
        for side, records in (("A", a_records), ("B", b_records)):
            try:
                rebuilt = decode_input(engine.input_beats(records, k), k, len(records))
            except (AssertionError, IndexError) as error:
                problem = f"side {side} input beats: {error}"
                break
            if rebuilt != [(tuple(key), value) for key, value in records]:
                problem = f"side {side} input beats do not rebuild the records"
                break
    tally.record(name, problem)


def check_split(tally, name, pattern, operation, k, a_records, b_records, stride_log_a,
                stride_log_b, count_a, count_b, default_a, default_b):
    a_keys = [key for key, _ in a_records]
    b_keys = [key for key, _ in b_records]
    samples_a = split.samples(a_keys, stride_log_a, count_a)
    samples_b = split.samples(b_keys, stride_log_b, count_b)
    splitters = split.splitter_keys(samples_a, samples_b, stride_log_a, stride_log_b)
    regions_a = split.regions(samples_a, splitters)
    regions_b = split.regions(samples_b, splitters)

    joined = []
    for p, (lower, upper) in enumerate(split.engine_bounds(splitters)):
        a_start, a_stop = regions_a[p].span(len(a_records), 1 << stride_log_a)
        b_start, b_stop = regions_b[p].span(len(b_records), 1 << stride_log_b)
        job = engine.pattern_job(pattern, operation, k, default_a, default_b, lower, upper)
        results, _ = engine.run(job, a_records[a_start:a_stop], b_records[b_start:b_stop])
        joined += [(r.key, r.value) for r in results]

    whole = engine.pattern_job(pattern, operation, k, default_a, default_b)
    results, _ = engine.run(whole, a_records, b_records)
    problem = first_difference(joined, [(r.key, r.value) for r in results])
    if problem is None and splitters != sorted(splitters):
        problem = f"splitter keys out of order {splitters}"
    tally.record(name, problem)


def directed_checks(tally):
    def side(keys, base):
        return [((key,), base + index) for index, key in enumerate(keys)]

    review_r3_a = side([1, 2, 3, 100, 101, 102, 103, 104], 0x100)
    review_r3_b = side(range(4, 12), 0x200)
    for pattern in ("sort", "union"):
        check_single(tally, f"R3 {pattern}", pattern, engine.ADD, 1, review_r3_a, review_r3_b, 0, 0)

    check_single(tally, "R4 join A={3}", "inner_join", engine.ADD, 1,
                 side([3], 0x10), side([5, 5], 0x20), 0x7, 0x9)
    check_single(tally, "R4 join A={5}", "inner_join", engine.ADD, 1,
                 side([5], 0x10), side([5, 5], 0x20), 0x7, 0x9)
    check_single(tally, "R4 difference", "difference", engine.ADD, 1,
                 side([5, 5], 0x10), side([5], 0x20), 0x7, 0x9)
    check_single(tally, "R10 union", "union", engine.ADD, 1,
                 side([7, MASK32], 0x10), side([9], 0x20), 0x7, 0x9)

    for pattern in patterns.PATTERNS:
        check_single(tally, f"empty {pattern}", pattern, engine.ADD, 1, [], [], 1, 2)
        check_single(tally, f"empty B {pattern}", pattern, engine.SELECT, 1,
                     side([1, 2, 3], 0x30), [], 1, 2)


def random_checks(tally, rng, rounds):
    for round_number in range(rounds):
        for pattern in patterns.PATTERNS:
            for k in range(1, 5):
                for operation in range(8):
                    unique = pattern in UNIQUE_KEYS
                    span = rng.choice((8, 24, 200))
                    a_records = random_side(rng, k, rng.randrange(0, 30), span, unique, operation)
                    b_records = random_side(rng, k, rng.randrange(0, 30), span, unique, operation)
                    default_a = random_value(rng, operation)
                    default_b = random_value(rng, operation)
                    name = f"{pattern} k={k} op={operation} round={round_number}"
                    check_single(tally, name, pattern, operation, k, a_records, b_records,
                                 default_a, default_b)


def split_checks(tally, rng, rounds):
    for round_number in range(rounds):
        pattern = rng.choice(patterns.PATTERNS)
        operation = rng.randrange(5)
        k = rng.randrange(1, 5)
        unique = pattern in UNIQUE_KEYS
        span = rng.choice((50, 400, 5000))
        a_records = random_side(rng, k, rng.randrange(1, 1500), span, unique, operation)
        b_records = random_side(rng, k, rng.randrange(1, 1500), span, unique, operation)
        if not a_records or not b_records:
            continue
        stride_log_a = rng.randrange(0, 5)
        stride_log_b = rng.randrange(0, 5)
        count_a = split.sample_count(len(a_records), stride_log_a)
        count_b = split.sample_count(len(b_records), stride_log_b)
        if rng.random() < 0.25:
            count_a = rng.randrange(1, count_a + 1)
            count_b = rng.randrange(1, count_b + 1)
        name = (f"split {pattern} k={k} op={operation} strides={stride_log_a},{stride_log_b} "
                f"samples={count_a},{count_b} round={round_number}")
        check_split(tally, name, pattern, operation, k, a_records, b_records, stride_log_a,
                    stride_log_b, count_a, count_b, random_value(rng, operation),
                    random_value(rng, operation))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

SELF_TEST_PATTERN = "union"
SELF_TEST_INDEX   = patterns.table_index(1, 0, 1, 0, 1, 0)


def corrupt_table():
    # B after an equal-key A, with the A value replaced by the default operand.
    original = patterns.table

    def corrupted(pattern):
        entries = original(pattern)
        if pattern == SELF_TEST_PATTERN:
            entries[SELF_TEST_INDEX] = patterns.entry(patterns.PUSH_DEFAULT, patterns.PUSH_CURRENT)
        return entries

    patterns.table = corrupted


def main():
    parser = argparse.ArgumentParser(description="Check the engine model against a plain merge.")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--split-rounds", type=int, default=150)
    parser.add_argument("--self-test", action="store_true",
                        help="corrupt one union table entry and expect failures")
    arguments = parser.parse_args()

    if arguments.self_test:
        corrupt_table()
        print(f"self-test: {SELF_TEST_PATTERN} entry {SELF_TEST_INDEX} set to (Default, Current)")

    tally = Tally()
    for lanes in (4, 2):
        engine.set_lanes(lanes)
        rng = random.Random(arguments.seed)
        directed_checks(tally)
        random_checks(tally, rng, arguments.rounds)
        split_checks(tally, rng, arguments.split_rounds)

    if arguments.self_test:
        detected = tally.failed > 0
        print("self-test: corrupted entry detected" if detected
              else "self-test: corrupted entry NOT detected")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 0 if detected else 1

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
