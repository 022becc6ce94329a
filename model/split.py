# ============================================================================
# split.py : splitter keys and engine regions of a split job
# ============================================================================

from bisect import bisect_right
from dataclasses import dataclass

ENGINES       = 4
MAXIMUM_COUNT = 256


@dataclass(frozen=True)
class Region:
    first: int
    last: int
    to_end: int

    def word(self):
        return self.first | (self.last << 8) | (self.to_end << 16)

    def span(self, length, stride):
        start = self.first * stride
        stop = length if self.to_end else self.last * stride + 1
        return start, stop


def sample_count(length, stride_log):
    stride = 1 << stride_log
    return min(MAXIMUM_COUNT, (length + stride - 1) // stride)


def samples(keys, stride_log, count):
    stride = 1 << stride_log
    return [tuple(keys[index * stride]) for index in range(count)]


# ----------------------------------------------------------------------------
# Splitter keys
# ----------------------------------------------------------------------------

def splitter_keys(samples_a, samples_b, stride_log_a, stride_log_b):
    weight_a = 1 << stride_log_a
    weight_b = 1 << stride_log_b
    sorted_a = sorted(samples_a)
    sorted_b = sorted(samples_b)

    def weighted_count(key):
        return weight_a * bisect_right(sorted_a, key) + weight_b * bisect_right(sorted_b, key)

    total = weight_a * len(samples_a) + weight_b * len(samples_b)
    candidates = sorted(set(samples_a) | set(samples_b))
    keys = []
    for j in range(1, ENGINES):
        target = j * total // ENGINES
        keys.append(next(key for key in candidates if weighted_count(key) >= target))
    return keys


def engine_bounds(splitters):
    bounds = [None] + list(splitters) + [None]
    return [(bounds[p], bounds[p + 1]) for p in range(ENGINES)]


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def regions(side_samples, splitters):
    count = len(side_samples)
    result = []
    for p, (lower, upper) in enumerate(engine_bounds(splitters)):
        if lower is None:
            first = 0
        else:
            below = [index for index, key in enumerate(side_samples) if key < lower]
            first = below[-1] if below else 0

        above = [] if upper is None else [index for index, key in enumerate(side_samples) if key >= upper]
        if p == ENGINES - 1 or not above:
            result.append(Region(first, count - 1, 1))
        else:
            result.append(Region(first, above[0], 0))
    return result
