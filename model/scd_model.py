# ===========================================================================
# scd_model.py : reference model of the connectivity decoder
# ===========================================================================

import bisect
from collections import namedtuple

NEURONS      = 1024
BANKS        = 16
LIST_WORDS   = 1024
WEIGHTS      = 16384
WEIGHT_WORDS = WEIGHTS // 8
WINDOWS      = 32

P_BASE = 0x0000
L_BASE = 0x1000
W_BASE = 0x2000
W_END  = 0x4000

Update   = namedtuple("Update", "spike index weight ts")
Emission = namedtuple("Emission", "targets words format_error")


# ---------------------------------------------------------------------------
# Table words
# ---------------------------------------------------------------------------

class Descriptor(namedtuple("Descriptor", "weight_base list_base length bitmap reserved")):

    @classmethod
    def decode(cls, word):
        return cls(word & 0x3FFF, (word >> 14) & 0x3FF, (word >> 24) & 0x3F,
                   bool((word >> 30) & 1), (word >> 31) & 1)

    def encode(self):
        return ((self.weight_base & 0x3FFF) | (self.list_base & 0x3FF) << 14 |
                (self.length & 0x3F) << 24 | int(self.bitmap) << 30 |
                (self.reserved & 1) << 31)


def descriptor(weight_base, list_base, length, bitmap=False, reserved=0):
    if not 0 <= length <= 63:
        raise ValueError("list length %d out of range" % length)
    return Descriptor(weight_base % WEIGHTS, list_base % LIST_WORDS, length,
                      bitmap, reserved).encode()


def segment(first, count, spare=0):
    if not 0 <= count <= 2047:
        raise ValueError("segment count %d out of range" % count)
    return (first % NEURONS) | count << 10 | (spare & 0x7FF) << 21


def bank_of(target):
    return target & 0xF


def index_of(target):
    return target >> 4


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

class Tables:

    def __init__(self):
        self.p = [0] * NEURONS
        self.l = [0] * LIST_WORDS
        self.w = [0] * WEIGHT_WORDS

    def locate(self, address):
        word = (address & 0xFFFF) >> 2
        if address < L_BASE:
            return self.p, word
        if address < W_BASE:
            return self.l, word - (L_BASE >> 2)
        if address < W_END:
            return self.w, word - (W_BASE >> 2)
        raise ValueError("address 0x%04x is not a table" % address)

    def write(self, address, data, strobes=0xF):
        table, offset = self.locate(address)
        mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
        table[offset] = (table[offset] & ~mask | data & mask) & 0xFFFFFFFF

    def read(self, address):
        table, offset = self.locate(address)
        return table[offset]

    def weight(self, index):
        index %= WEIGHTS
        return self.w[index >> 3] >> 4 * (index & 7) & 0xF

    def set_weight(self, index, value):
        index %= WEIGHTS
        shift = 4 * (index & 7)
        word = self.w[index >> 3]
        self.w[index >> 3] = word & ~(0xF << shift) | (value & 0xF) << shift


# ---------------------------------------------------------------------------
# List expansion
# ---------------------------------------------------------------------------

def emission(tables, source):
    fields = Descriptor.decode(tables.p[source % NEURONS])
    words = [tables.l[(fields.list_base + k) % LIST_WORDS] for k in range(fields.length)]
    per_word = []
    format_error = False

    if not fields.bitmap:
        for word in words:
            first = word & 0x3FF
            count = (word >> 10) & 0x7FF
            per_word.append([(first + i) % NEURONS for i in range(count)])
    elif words:
        mask = words[0]
        windows = [v for v in range(WINDOWS) if mask >> v & 1]
        per_word.append([])
        for k, word in enumerate(words[1:]):
            if k >= len(windows):
                format_error = True
                per_word.append([])
                continue
            base = 32 * windows[k]
            per_word.append([base + i for i in range(32) if word >> i & 1])

    targets = [t for group in per_word for t in group]
    return Emission(targets, per_word, format_error)


def spike_updates(tables, source, ts, spike=0):
    fields = Descriptor.decode(tables.p[source % NEURONS])
    targets = emission(tables, source).targets
    return [(t, Update(spike, index_of(t), tables.weight(fields.weight_base + j), ts & 0xF))
            for j, t in enumerate(targets)]


# ---------------------------------------------------------------------------
# Lane groups and collisions
# ---------------------------------------------------------------------------

def lane_groups(tables, source, lanes):
    fields = Descriptor.decode(tables.p[source % NEURONS])
    result = emission(tables, source)

    if fields.bitmap:
        chunks = result.words
    else:
        chunks = [result.targets]

    groups = []
    for chunk in chunks:
        for start in range(0, len(chunk), lanes):
            groups.append(chunk[start:start + lanes])
    return groups


def collision_cycles(group):
    if not group:
        return 0
    uses = [0] * BANKS
    for target in group:
        uses[bank_of(target)] += 1
    return max(uses) - 1


def word_ends(words):
    ends = []
    position = 0
    for word in words:
        position += len(word)
        ends.append(position)
    return ends


def collision_bounds(tables, source, lanes):
    # A run-length group can end short of W targets only where a list word
    # ends, so every such split is tried. Bitmap groups are fixed.
    fields = Descriptor.decode(tables.p[source % NEURONS])
    if fields.bitmap:
        cycles = sum(collision_cycles(group) for group in lane_groups(tables, source, lanes))
        return cycles, cycles

    result = emission(tables, source)
    targets = result.targets
    ends = word_ends(result.words)
    size = len(targets)
    fewest = [0] * (size + 1)
    most = [0] * (size + 1)
    for start in range(size - 1, -1, -1):
        stops = {min(start + lanes, size)}
        first = bisect.bisect_right(ends, start)
        while first < len(ends) and ends[first] < start + lanes:
            stops.add(ends[first])
            first += 1
        options = [(collision_cycles(targets[start:stop]), stop) for stop in stops]
        fewest[start] = min(cycles + fewest[stop] for cycles, stop in options)
        most[start] = max(cycles + most[stop] for cycles, stop in options)
    return fewest[0], most[0]


# ---------------------------------------------------------------------------
# Spike stream
# ---------------------------------------------------------------------------

class Result:

    def __init__(self):
        self.banks = [[] for _ in range(BANKS)]
        self.spike_updates = []
        self.spike_format = []
        self.spike_collisions = {}
        self.format_error = False

    @property
    def spikes(self):
        return len(self.spike_updates)

    @property
    def updates(self):
        return sum(self.spike_updates)

    def collisions(self, lanes):
        return (sum(low for low, _ in self.spike_collisions[lanes]),
                sum(high for _, high in self.spike_collisions[lanes]))


def run(tables, spikes, lanes_range=(4, 5, 6, 7, 8)):
    result = Result()
    for lanes in lanes_range:
        result.spike_collisions[lanes] = []

    bounds = {}
    for number, (source, ts) in enumerate(spikes):
        updates = spike_updates(tables, source, ts, number)
        for target, update in updates:
            result.banks[bank_of(target)].append(update)
        error = emission(tables, source).format_error
        result.spike_updates.append(len(updates))
        result.spike_format.append(error)
        result.format_error |= error
        for lanes in lanes_range:
            if (source, lanes) not in bounds:
                bounds[source, lanes] = collision_bounds(tables, source, lanes)
            result.spike_collisions[lanes].append(bounds[source, lanes])
    return result
