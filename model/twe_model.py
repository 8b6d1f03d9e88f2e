"""Bit-exact reference model of the oct-tree walk, its opening test and the slice's cell cache."""

from dataclasses import dataclass

KEY_BITS = 43
DEEPEST_LEVEL = 14
LEVELS = 15
BANKS = 4
SLOTS = 256
PROBE_LIMIT = 8
HASH_BITS = 10
MAX_DISTANCE = 0xFFFFFFFF

KIND_CELL = 0
KIND_LEAF = 1
KIND_END = 2
KIND_ERROR = 3

WORD = 0xFFFFFFFF


# Keys

def key_level(key):
    """Level of a well-formed key, or None when its leading 1 is not at bit 3L."""
    if key <= 0 or key >= 1 << KEY_BITS:
        return None
    top = key.bit_length() - 1
    if top % 3:
        return None
    return top // 3


def child_key(key, octant):
    return (key << 3) | octant


def key_of_path(octants):
    key = 1
    for octant in octants:
        key = child_key(key, octant)
    return key


# Hash

def hash_key(key):
    """Table address of a key as (bank, slot)."""
    folded = 0
    while key:
        folded ^= key & ((1 << HASH_BITS) - 1)
        key >>= HASH_BITS
    return folded & (BANKS - 1), folded >> 2


# Records

@dataclass
class Cell:
    key: int
    mask: int
    leaf: bool
    x: int
    y: int
    z: int
    mass: int

    def body(self):
        return self.x | self.y << 32 | self.z << 64 | self.mass << 96

    def pack(self, absent=False):
        return (self.key
                | self.mask << 43
                | int(self.leaf) << 51
                | int(absent) << 52
                | self.body() << 64)


@dataclass
class Group:
    ident: int
    x: int
    y: int
    z: int
    radius: int
    start: int = 1

    def pack(self):
        return (self.x
                | self.y << 32
                | self.z << 64
                | self.radius << 96
                | self.ident << 128
                | self.start << 144)


def interaction(body, ident, kind):
    return body | ident << 128 | kind << 144


def end_record(ident, count, error=False):
    kind = KIND_ERROR if error else KIND_END
    return interaction(count & WORD, ident, kind)


# Opening test

def opening_sum(distance, radius):
    """s_L + r in 35 bits with 32 fraction bits (s_L is u2.30, r is u0.32)."""
    return ((distance << 2) + radius) & ((1 << 35) - 1)


def square_distance(cell, group):
    dx = cell.x - group.x
    dy = cell.y - group.y
    dz = cell.z - group.z
    return dx * dx + dy * dy + dz * dz


def accepts(distance, radius, d):
    """True when the cell becomes an interaction, False when it is opened."""
    total = opening_sum(distance, radius)
    if total >> 33:
        return False
    return d > total * total


# Walk

@dataclass
class WalkResult:
    records: list
    tests: int
    keys: list
    error: bool


def walk(tree, group, distances):
    """Records of one walk, in order, with its test count and the keys it looked up.

    A non-leaf at level 14 ends the walk with kind 3 as soon as its record is seen,
    before the opening test, and is not counted as a test.
    """
    records = []
    keys = []
    tests = 0
    count = 0

    def finish(error):
        records.append(end_record(group.ident, count, error))
        return WalkResult(records, tests, keys, error)

    if key_level(group.start) is None:
        return finish(True)

    stack = [iter([group.start])]
    while stack:
        key = next(stack[-1], None)
        if key is None:
            stack.pop()
            continue

        keys.append(key)
        cell = tree.get(key)
        if cell is None:
            return finish(True)
        level = key_level(key)
        if not cell.leaf and level == DEEPEST_LEVEL:
            return finish(True)

        tests += 1
        if cell.leaf:
            records.append(interaction(cell.body(), group.ident, KIND_LEAF))
            count += 1
            continue
        if accepts(distances[level], group.radius, square_distance(cell, group)):
            records.append(interaction(cell.body(), group.ident, KIND_CELL))
            count += 1
            continue

        children = [child_key(key, octant) for octant in range(8) if cell.mask >> octant & 1]
        stack.append(iter(children))

    return finish(False)


# Cell cache of one slice

class SliceCache:
    def __init__(self):
        self.banks = [[0] * SLOTS for _ in range(BANKS)]
        self.counters = [0] * BANKS
        self.overwrites = 0

    def lookup(self, key):
        """(hit, probes) for a lookup. A miss ends at an empty slot or after 8 probes."""
        bank, home = hash_key(key)
        for probe in range(PROBE_LIMIT):
            stored = self.banks[bank][(home + probe) % SLOTS]
            if stored == key:
                return True, probe + 1
            if stored == 0:
                return False, probe + 1
        return False, PROBE_LIMIT

    def insert(self, key):
        """Slot offset that the key was written to. A full window overwrites the round-robin slot."""
        bank, home = hash_key(key)
        for probe in range(PROBE_LIMIT):
            slot = (home + probe) % SLOTS
            if self.banks[bank][slot] in (0, key):
                self.banks[bank][slot] = key
                return probe
        offset = self.counters[bank]
        self.banks[bank][(home + offset) % SLOTS] = key
        self.counters[bank] = (offset + 1) % PROBE_LIMIT
        self.overwrites += 1
        return offset


def fits_table(keys, order_free=True):
    """Whether the keys can all stay in one slice's table within the 8-probe windows.

    With order_free, every maximal run of occupied slots (filled without a limit,
    which gives the same runs for any order) must be at most 8 slots long, so no
    insertion order can push a key past its window. Otherwise the keys are inserted
    in the given order and no overwrite may happen.
    """
    keys = list(dict.fromkeys(keys))
    if not order_free:
        cache = SliceCache()
        for key in keys:
            cache.insert(key)
        return cache.overwrites == 0

    for bank in range(BANKS):
        homes = sorted(hash_key(key)[1] for key in keys if hash_key(key)[0] == bank)
        if len(homes) >= SLOTS:
            return False
        occupied = [False] * SLOTS
        for home in homes:
            slot = home
            while occupied[slot]:
                slot = (slot + 1) % SLOTS
            occupied[slot] = True
        start = occupied.index(False)
        run = 0
        for step in range(1, SLOTS + 1):
            if occupied[(start + step) % SLOTS]:
                run += 1
                if run > PROBE_LIMIT:
                    return False
            else:
                run = 0
    return True


# Opening distances

def distances_for_theta(theta):
    """s_L = (cell size at level L) / theta in u2.30, rounded, for L = 0 to 14."""
    return [min(MAX_DISTANCE, round((1 << 30) * 2.0 ** -level / theta)) for level in range(LEVELS)]
