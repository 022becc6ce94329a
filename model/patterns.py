# ============================================================================
# patterns.py : pattern tables, tie orders and register words
# ============================================================================

from collections import namedtuple

# ----------------------------------------------------------------------------
# Commands and index bits
# ----------------------------------------------------------------------------

NO_PUSH          = 0
PUSH_CURRENT     = 1
PUSH_MOST_RECENT = 2
PUSH_DEFAULT     = 3

A_FIRST = 0
B_FIRST = 1

BIT_CUR_B   = 5
BIT_NEXT_B  = 4
BIT_EQ_PREV = 3
BIT_EQ_NEXT = 2
BIT_RUN_A   = 1
BIT_RUN_B   = 0

TABLE_ENTRIES = 64
TABLE_WORDS   = 8

Window = namedtuple("Window", "cur_b next_b eq_prev eq_next run_a run_b")


def table_index(cur_b, next_b, eq_prev, eq_next, run_a, run_b):
    return ((int(cur_b) << BIT_CUR_B)
            | (int(next_b) << BIT_NEXT_B)
            | (int(eq_prev) << BIT_EQ_PREV)
            | (int(eq_next) << BIT_EQ_NEXT)
            | (int(run_a) << BIT_RUN_A)
            | (int(run_b) << BIT_RUN_B))


def decode_index(index):
    return Window(*((index >> bit) & 1 for bit in range(5, -1, -1)))


def entry(a_command, b_command):
    return (a_command & 3) | ((b_command & 3) << 2)


def a_command(value):
    return value & 3


def b_command(value):
    return (value >> 2) & 3


# ----------------------------------------------------------------------------
# Pattern rules
# ----------------------------------------------------------------------------

# Each rule is (current side, condition, (A command, B command)). The first
# matching rule of the current side gives the entry, and an index that no rule
# names gives no result.

def _always(window):
    return True


RULES = {
    "union": (A_FIRST, [
        ("A", lambda w: w.eq_next and w.next_b, (NO_PUSH, NO_PUSH)),
        ("A", _always,                          (PUSH_CURRENT, PUSH_DEFAULT)),
        ("B", lambda w: w.run_a,                (PUSH_MOST_RECENT, PUSH_CURRENT)),
        ("B", _always,                          (PUSH_DEFAULT, PUSH_CURRENT)),
    ]),
    "intersection": (A_FIRST, [
        ("B", lambda w: w.run_a and not w.run_b, (PUSH_MOST_RECENT, PUSH_CURRENT)),
    ]),
    "inner_join": (A_FIRST, [
        ("B", lambda w: w.run_a,                (PUSH_MOST_RECENT, PUSH_CURRENT)),
    ]),
    "left_join": (B_FIRST, [
        ("A", lambda w: w.run_b,                (PUSH_CURRENT, PUSH_MOST_RECENT)),
        ("A", _always,                          (PUSH_CURRENT, PUSH_DEFAULT)),
    ]),
    "difference": (B_FIRST, [
        ("A", lambda w: not w.run_b,            (PUSH_CURRENT, PUSH_DEFAULT)),
    ]),
    "sort": (A_FIRST, [
        ("A", _always,                          (PUSH_CURRENT, PUSH_DEFAULT)),
        ("B", _always,                          (PUSH_DEFAULT, PUSH_CURRENT)),
    ]),
    "range_match": (A_FIRST, [
        ("B", _always,                          (PUSH_MOST_RECENT, PUSH_CURRENT)),
    ]),
}

PATTERNS = list(RULES)


# ----------------------------------------------------------------------------
# Tables and register words
# ----------------------------------------------------------------------------

def table(pattern):
    rules = RULES[pattern][1]
    entries = []
    for index in range(TABLE_ENTRIES):
        window = decode_index(index)
        side = "B" if window.cur_b else "A"
        value = entry(NO_PUSH, NO_PUSH)
        for rule_side, condition, commands in rules:
            if rule_side == side and condition(window):
                value = entry(*commands)
                break
        entries.append(value)
    return entries


def tie_order(pattern):
    return RULES[pattern][0]


def table_words(entries):
    words = []
    for word in range(TABLE_WORDS):
        value = 0
        for position in range(8):
            value |= (entries[8 * word + position] & 0xF) << (4 * position)
        words.append(value)
    return words


def slot_word_address(slot, word):
    return 0x00 + 16 * slot + word


def slot_tie_address(slot):
    return 0x08 + 16 * slot


if __name__ == "__main__":
    for name in PATTERNS:
        words = " ".join(f"{word:08x}" for word in table_words(table(name)))
        print(f"{name:13s} tie {tie_order(name)}  {words}")
