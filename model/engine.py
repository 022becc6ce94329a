# ============================================================================
# engine.py : bit-exact function of one merge engine
# ============================================================================

from dataclasses import dataclass
from typing import Optional

import fp32
import patterns

ADD    = 0
MIN    = 1
MAX    = 2
SELECT = 3
FADD   = 4

SIDE_A = 0
SIDE_B = 1

GROUP_RECORDS = 4
OUTPUT_SLOTS  = 4

# Records per merge step, which is the engine's LANES parameter
lanes = 4


def set_lanes(count):
    global lanes
    if count not in (2, 4):
        raise ValueError(f"LANES must be 2 or 4, not {count}")
    lanes = count
MASK32        = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Records, events and beats
# ----------------------------------------------------------------------------

# A record is (key, value), the key a tuple of K 32-bit fields, field 0 first.

@dataclass(frozen=True)
class Event:
    key: tuple
    side: int
    value: int


@dataclass(frozen=True)
class Result:
    event: int
    key: tuple
    value: int


@dataclass(frozen=True)
class InputBeat:
    last: int
    valid: int
    low: int
    high: int


@dataclass(frozen=True)
class OutputBeat:
    last: int
    valid: int
    elements: tuple


@dataclass
class EngineJob:
    table: list
    tie_b_first: int
    operation: int
    k: int
    default_a: int = 0
    default_b: int = 0
    lower: Optional[tuple] = None
    upper: Optional[tuple] = None


def pattern_job(pattern, operation, k, default_a=0, default_b=0, lower=None, upper=None):
    return EngineJob(patterns.table(pattern), patterns.tie_order(pattern), operation, k,
                     default_a, default_b, lower, upper)


def element(field, value):
    return ((field & MASK32) << 32) | (value & MASK32)


# ----------------------------------------------------------------------------
# Merged event stream
# ----------------------------------------------------------------------------

def merge(a_records, b_records, tie_b_first):
    events = []
    a_index = 0
    b_index = 0
    while a_index < len(a_records) or b_index < len(b_records):
        if b_index == len(b_records):
            take_a = True
        elif a_index == len(a_records):
            take_a = False
        else:
            a_key = a_records[a_index][0]
            b_key = b_records[b_index][0]
            take_a = a_key < b_key or (a_key == b_key and not tie_b_first)
        if take_a:
            key, value = a_records[a_index]
            events.append(Event(tuple(key), SIDE_A, value & MASK32))
            a_index += 1
        else:
            key, value = b_records[b_index]
            events.append(Event(tuple(key), SIDE_B, value & MASK32))
            b_index += 1
    return events


# ----------------------------------------------------------------------------
# Zip machine
# ----------------------------------------------------------------------------

def operand(command, side, event, most_recent, default):
    if command == patterns.PUSH_CURRENT:
        return event.value if event.side == side else default
    if command == patterns.PUSH_MOST_RECENT:
        return default if most_recent is None else most_recent
    return default


def zip_events(job, events):
    results = []
    most_recent = [None, None]
    run_a = False
    run_b = False
    for position, event in enumerate(events):
        previous = events[position - 1] if position > 0 else None
        following = events[position + 1] if position + 1 < len(events) else None
        eq_prev = previous is not None and previous.key == event.key
        eq_next = following is not None and following.key == event.key
        next_b = following is not None and following.side == SIDE_B

        # Run state before the current event
        if eq_prev:
            run_a = run_a or previous.side == SIDE_A
            run_b = run_b or previous.side == SIDE_B
        else:
            run_a = False
            run_b = False

        index = patterns.table_index(event.side == SIDE_B, next_b, eq_prev, eq_next, run_a, run_b)
        value = job.table[index]
        a_command = patterns.a_command(value)
        b_command = patterns.b_command(value)

        if a_command != patterns.NO_PUSH and b_command != patterns.NO_PUSH:
            a = operand(a_command, SIDE_A, event, most_recent[SIDE_A], job.default_a)
            b = operand(b_command, SIDE_B, event, most_recent[SIDE_B], job.default_b)
            a_present = a_command in (patterns.PUSH_CURRENT, patterns.PUSH_MOST_RECENT)
            results.append(Result(position, event.key,
                                  fp32.lane_op(job.operation, a, b, a_present)))

        most_recent[event.side] = event.value
    return results


# ----------------------------------------------------------------------------
# Bounds and output beats
# ----------------------------------------------------------------------------

def in_bounds(job, key):
    above = job.lower is None or key >= tuple(job.lower)
    below = job.upper is None or key < tuple(job.upper)
    return above and below


def output_beats(job, results, event_count):
    # The results of one merge step (LANES records) leave as K beats.
    groups = {}
    for result in results:
        groups.setdefault(result.event // lanes, []).append(result)

    group_count = (event_count + lanes - 1) // lanes
    beats = []
    for group in range(group_count):
        members = groups.get(group, [])
        is_last = group == group_count - 1
        if not members:
            continue
        valid = (1 << len(members)) - 1
        for field in range(job.k):
            elements = [element(result.key[field], result.value) for result in members]
            elements += [0] * (OUTPUT_SLOTS - len(elements))
            last = int(is_last and field == job.k - 1)
            beats.append(OutputBeat(last, valid, tuple(elements)))

    if group_count == 0 or not groups.get(group_count - 1):
        beats.append(OutputBeat(1, 0, (0,) * OUTPUT_SLOTS))
    return beats


def run(job, a_records, b_records):
    for key, _ in list(a_records) + list(b_records):
        if len(key) != job.k:
            raise ValueError(f"key {key} does not have {job.k} fields")
    events = merge(a_records, b_records, job.tie_b_first)
    results = [result for result in zip_events(job, events) if in_bounds(job, result.key)]
    return results, output_beats(job, results, len(events))


# ----------------------------------------------------------------------------
# Input beats
# ----------------------------------------------------------------------------

def input_beats(records, k):
    # A beat with last ends its row, and every row of the last group ends
    # with one, so rows of a partial group need no padding beats.
    if not records:
        return [InputBeat(1, 0, 0, 0)]
    beats = []
    last_start = (len(records) - 1) // GROUP_RECORDS * GROUP_RECORDS
    for start in range(0, len(records), GROUP_RECORDS):
        group = records[start:start + GROUP_RECORDS]
        for field in range(k):
            row = [element(key[field], value) for key, value in group]
            for half in range(0, len(row), 2):
                pair = row[half:half + 2]
                valid = 0b11 if len(pair) == 2 else 0b01
                high = pair[1] if len(pair) == 2 else 0
                row_end = half + 2 >= len(row)
                last = int(start == last_start and row_end)
                beats.append(InputBeat(last, valid, pair[0], high))
    return beats
