#!/usr/bin/env python3
"""Writes the testbench's cases into tests/cases/ (run with --check to compare them with a fresh run)."""

import argparse
import filecmp
import random
import shutil
import sys
import tempfile
from pathlib import Path

import twe_model as tm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
UNIT = 1 << 32


def fixed(value):
    """Nearest u0.32 value, kept inside the unit interval."""
    return min(UNIT - 1, max(0, round(value * UNIT)))


# Tree building

def build_tree(bodies):
    """Oct-tree of (x, y, z, mass) bodies, as a dict from key to cell.

    The child octant is 4 x + 2 y + z, taken from coordinate bit 31 - L of a
    level-L cell. A leaf holds one body, or several at level 14.
    """
    tree = {}

    def build(key, level, members):
        mass = sum(body[3] for body in members)
        center = [sum(body[axis] * body[3] for body in members) // mass for axis in range(3)]
        if len(members) == 1 or level == tm.DEEPEST_LEVEL:
            tree[key] = tm.Cell(key, 0, True, *center, mass)
            return
        shift = 31 - level
        octants = [[] for _ in range(8)]
        for body in members:
            octant = (body[0] >> shift & 1) << 2 | (body[1] >> shift & 1) << 1 | (body[2] >> shift & 1)
            octants[octant].append(body)
        mask = 0
        for octant, part in enumerate(octants):
            if part:
                mask |= 1 << octant
                build(tm.child_key(key, octant), level + 1, part)
        tree[key] = tm.Cell(key, mask, False, *center, mass)

    assert sum(body[3] for body in bodies) < UNIT
    build(1, 0, bodies)
    return tree


def uniform_bodies(rng, count, low=0.0, high=1.0):
    mass_limit = (UNIT - 1) // count
    return [(fixed(rng.uniform(low, high)),
             fixed(rng.uniform(low, high)),
             fixed(rng.uniform(low, high)),
             rng.randint(mass_limit // 2, mass_limit))
            for _ in range(count)]


def depth(tree):
    return max(tm.key_level(key) for key in tree)


def preorder(tree):
    order = []
    pending = [1]
    while pending:
        key = pending.pop()
        order.append(key)
        cell = tree[key]
        pending.extend(tm.child_key(key, octant) for octant in reversed(range(8))
                       if cell.mask >> octant & 1 and tm.child_key(key, octant) in tree)
    return order


def fits_in_any_order(tree, rng, orders=32):
    """Fit check for the warm-up's fill order (preorder) and for shuffled orders as margin."""
    keys = preorder(tree)
    if not tm.fits_table(keys, order_free=False):
        return False
    for _ in range(orders):
        rng.shuffle(keys)
        if not tm.fits_table(keys, order_free=False):
            return False
    return True


def random_group(rng, ident, radius_low, radius_high, start=1):
    return tm.Group(ident, fixed(rng.random()), fixed(rng.random()), fixed(rng.random()),
                    fixed(rng.uniform(radius_low, radius_high)), start)


# Case files

class Case:
    def __init__(self, name, tree, distances, walks):
        self.name = name
        self.tree = tree
        self.distances = distances
        self.walks = walks
        self.tree_after = None
        self.warm_distances = None
        self.warm_walks = []

    def results(self):
        warm_tree = self.tree
        tree = self.tree_after if self.tree_after is not None else self.tree
        warm = [tm.walk(warm_tree, group, self.warm_distances) for group in self.warm_walks]
        measured = [tm.walk(tree, group, self.distances) for group in self.walks]
        return warm, measured

    def write(self, folder):
        folder = folder / self.name
        folder.mkdir(parents=True)
        warm, measured = self.results()
        identities = [group.ident for group in self.warm_walks + self.walks]
        assert len(identities) == len(set(identities)), self.name

        write_tree(folder / "tree.mem", self.tree)
        if self.tree_after is not None:
            write_tree(folder / "tree_after.mem", self.tree_after)
        write_lines(folder / "distances.mem", [f"{value:08x}" for value in self.distances])
        if self.warm_distances is not None:
            write_lines(folder / "warm_distances.mem", [f"{value:08x}" for value in self.warm_distances])
        if self.warm_walks:
            write_lines(folder / "warm_walks.mem", [f"{group.pack():048x}" for group in self.warm_walks])
        write_lines(folder / "walks.mem", [f"{group.pack():048x}" for group in self.walks])

        lines = []
        for group, result in zip(self.warm_walks + self.walks, warm + measured):
            lines.extend(f"{group.ident:04x} {record:040x}" for record in result.records)
        write_lines(folder / "expect.mem", lines)

        tests = sum(result.tests for result in measured)
        write_lines(folder / "tests.mem", [f"{tests:08x}"])

        keys = sorted({key for result in warm + measured for key in result.keys})
        write_lines(folder / "requests.mem", [f"{key:011x}" for key in keys])

    def summary(self):
        warm, measured = self.results()
        records = sum(len(result.records) for result in warm + measured)
        interactions = sum(len(result.records) - 1 for result in measured)
        tests = sum(result.tests for result in measured)
        share = interactions / tests if tests else 0.0
        return (f"{self.name}: {len(self.tree)} cells, depth {depth(self.tree)}, "
                f"{len(self.warm_walks)} warm-up walks, {len(self.walks)} walks, "
                f"{records} records, {tests} tests, f {share:.3f}")


def write_tree(path, tree):
    write_lines(path, [f"{key:011x} {tree[key].pack():048x}" for key in sorted(tree)])


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# Cases

def lookup_probes(tree, walks, warm_keys):
    """Mean probes a lookup of the walks, in a slice table filled with warm_keys in order."""
    cache = tm.SliceCache()
    for key in warm_keys:
        cache.insert(key)
    probes = [cache.lookup(key)[1] for walk in walks for key in walk.keys]
    return sum(probes) / len(probes)


def workload_case():
    # The all-local workload of the throughput target: the first uniform tree of
    # 300 bodies (about 450 cells, 44% of a slice's table) that fits in the
    # warm-up order and whose lookups take 1.5 probes within 0.05, the plan's
    # figure, so the run is no best case.
    rng = random.Random(1001)
    distances = tm.distances_for_theta(0.5)
    warm_distances = [tm.MAX_DISTANCE] * tm.LEVELS
    for _ in range(200):
        bodies = uniform_bodies(rng, 300)
        tree = build_tree(bodies)
        if not tm.fits_table(preorder(tree), order_free=False):
            continue
        walks = [body_group(rng, 8 + index, bodies, 1 / 64) for index in range(WORKLOAD_WALKS)]
        results = [tm.walk(tree, group, distances) for group in walks]
        if abs(lookup_probes(tree, results, preorder(tree)) - 1.5) <= 0.05:
            break
    else:
        raise RuntimeError("no workload tree fits the table at 1.5 probes a lookup")

    case = Case("workload", tree, distances, walks)
    case.warm_distances = warm_distances
    case.warm_walks = [tm.Group(index, fixed(rng.random()), fixed(rng.random()), fixed(rng.random()),
                                fixed(0.01)) for index in range(8)]
    return case


WORKLOAD_WALKS = 400


def body_group(rng, ident, bodies, radius):
    body = rng.choice(bodies)
    return tm.Group(ident, body[0], body[1], body[2], fixed(radius))


def theta_tree():
    rng = random.Random(2002)
    bodies = uniform_bodies(rng, 40, 0.55, 0.95)

    # Light bodies at x = 1 - 2^-32 in the level-1 cell at x high, y and z low.
    # Two of them fill the level-2 cell at y low and split at level 3, so the
    # centers of mass are exact: (1 - 2^-32, 3/32, 1/16) for the level-2 cell
    # and (1 - 2^-32, 3/16, 1/16) for the level-1 cell.
    light = 1 << 20
    bodies.append((UNIT - 1, 0x08000000, 0x10000000, light))
    bodies.append((UNIT - 1, 0x28000000, 0x10000000, light))
    bodies.append((UNIT - 1, 0x48000000, 0x10000000, 2 * light))
    return build_tree(bodies)


CORNER_LEVEL_1 = tm.key_of_path([4])
CORNER_LEVEL_2 = tm.key_of_path([4, 4])


def corner_group(ident):
    return tm.Group(ident, fixed(0.05), fixed(0.05), fixed(0.05), fixed(0.02))


def sum_group(ident, tree, distance, total, start, y_offset):
    """Group at x = 0 beside the cell of start, whose radius makes s_L + r equal total.

    The square distance is (1 - 2^-32)^2 + y_offset^2 in units of 2^-64.
    """
    radius = total - (distance << 2)
    assert 0 <= radius < UNIT
    cell = tree[start]
    assert cell.x == UNIT - 1
    return tm.Group(ident, 0, cell.y + y_offset, cell.z, radius, start)


def theta_cases():
    tree = theta_tree()
    root = tree[1]
    assert all(abs(value - fixed(0.75)) < fixed(0.05) for value in (root.x, root.y, root.z))
    one = UNIT
    two = 2 * UNIT
    cases = []

    # theta 0.5, with s_L + r at 1 - 2^-32 and 1.0 on the level-2 cell
    distances = tm.distances_for_theta(0.5)
    s2 = distances[2]
    walks = [corner_group(0x0100),
             sum_group(0x0101, tree, s2, one - 1, CORNER_LEVEL_2, 1),
             sum_group(0x0102, tree, s2, one - 1, CORNER_LEVEL_2, 0),
             sum_group(0x0103, tree, s2, one, CORNER_LEVEL_2, 1),
             sum_group(0x0104, tree, s2, one, CORNER_LEVEL_2, 0)]
    rng = random.Random(2003)
    walks += [random_group(rng, 0x0110 + index, 0.005, 0.05) for index in range(6)]
    case = Case("theta", tree, distances, walks)

    # Maximum distances with r = 0.01 must open every non-leaf
    case.warm_distances = [tm.MAX_DISTANCE] * tm.LEVELS
    case.warm_walks = [tm.Group(0x0000, fixed(0.05), fixed(0.05), fixed(0.05), fixed(0.01)),
                       tm.Group(0x0001, 0, 0x30000000, 0x10000000, fixed(0.01), CORNER_LEVEL_1)]
    cases.append(case)

    # theta 0.4, with s_L + r at 2 - 2^-32 and 2.0 on the level-1 cell, seen from afar
    distances = tm.distances_for_theta(0.4)
    s1 = distances[1]
    far = [tm.Group(0x0201, 0, 0xE0000000, 0xE0000000, two - 1 - (s1 << 2), CORNER_LEVEL_1),
           tm.Group(0x0202, 0, 0xE0000000, 0xE0000000, two - (s1 << 2), CORNER_LEVEL_1)]
    walks = [corner_group(0x0200)] + far
    walks += [random_group(rng, 0x0210 + index, 0.005, 0.05) for index in range(6)]
    case = Case("theta_2", tree, distances, walks)
    cases.append(case)

    # theta 0.7, with s_0 + r at 2 - 2^-32 and 2.0 on the root, and s_1 + r near 1.0
    distances = tm.distances_for_theta(0.7)
    s0 = distances[0]
    s1 = distances[1]
    walks = [corner_group(0x0300),
             tm.Group(0x0301, 0, 0, 0, two - 1 - (s0 << 2)),
             tm.Group(0x0302, 0, 0, 0, two - (s0 << 2)),
             sum_group(0x0303, tree, s1, one - 1, CORNER_LEVEL_1, 1),
             sum_group(0x0304, tree, s1, one, CORNER_LEVEL_1, 1)]
    walks += [random_group(rng, 0x0310 + index, 0.005, 0.05) for index in range(6)]
    case = Case("theta_3", tree, distances, walks)
    cases.append(case)
    return cases


def absent_case():
    rng = random.Random(3003)
    bodies = uniform_bodies(rng, 48)

    # A close pair that stays together down to level 14
    pair = fixed(0.3)
    bodies.append((pair, pair, pair, bodies[0][3]))
    bodies.append((pair + 1, pair, pair, bodies[1][3]))
    tree = build_tree(bodies)

    deep = max(tree, key=tm.key_level)
    assert tm.key_level(deep) == tm.DEEPEST_LEVEL
    tree[deep].leaf = False
    tree[deep].mask = 0x01

    # Drop a level-3 cell far from the pair, keeping its parent's mask bit
    def far_from_pair(key):
        return min(abs(value - pair) for value in cell_center(key)) > fixed(0.25)

    missing = next(key for key in sorted(tree) if tm.key_level(key) == 3 and far_from_pair(key))
    for key in [key for key in tree if below(key, missing)]:
        del tree[key]

    distances = tm.distances_for_theta(0.5)
    middle = fixed(0.5)
    walks = [tm.Group(0x0000, middle, middle, middle, fixed(0.01), 0),
             tm.Group(0x0001, middle, middle, middle, fixed(0.01), 2),
             tm.Group(0x0002, *cell_center(missing), fixed(0.01)),
             tm.Group(0x0003, pair, pair, pair, fixed(0.01)),
             tm.Group(0x0004, pair, pair, pair, fixed(0.01), deep),
             tm.Group(0x0005, middle, middle, middle, fixed(0.01), missing)]
    for group in walks[2:4]:
        result = tm.walk(tree, group, distances)
        assert result.error and len(result.records) > 1

    # Normal walks touch neither the missing cell nor the level-14 non-leaf
    ident = 0x0010
    while ident < 0x0020:
        group = random_group(rng, ident, 0.005, 0.03)
        result = tm.walk(tree, group, distances)
        if not result.error:
            walks.append(group)
            ident += 1

    case = Case("absent", tree, distances, walks)

    # A walk that meets the level-14 non-leaf must also open it, so that the end
    # does not depend on whether the check comes before or after the opening test.
    for group in walks:
        if deep in tm.walk(tree, group, distances).keys:
            cell = tree[deep]
            assert not tm.accepts(distances[tm.DEEPEST_LEVEL], group.radius, tm.square_distance(cell, group))
    return case


def below(key, ancestor):
    shift = 3 * (tm.key_level(key) - tm.key_level(ancestor))
    return shift >= 0 and key >> shift == ancestor


def cell_center(key):
    """Center of the cell of a key, in u0.32."""
    level = tm.key_level(key)
    center = [0, 0, 0]
    for index in range(level):
        octant = key >> 3 * (level - 1 - index) & 7
        for axis in range(3):
            center[axis] |= (octant >> (2 - axis) & 1) << (31 - index)
    half = 1 << (31 - level)
    return [value + half for value in center]


def cold_case():
    rng = random.Random(4004)
    tree = build_tree(uniform_bodies(rng, 96))
    distances = tm.distances_for_theta(0.5)

    # Walks in a few tight clusters, so that slices miss on the same keys together
    spots = [(rng.random(), rng.random(), rng.random()) for _ in range(4)]
    walks = []
    for index in range(40):
        spot = spots[index % len(spots)]
        walks.append(tm.Group(index, *(fixed(value + rng.uniform(-0.02, 0.02)) for value in spot),
                              fixed(rng.uniform(0.005, 0.02))))
    return Case("cold", tree, distances, walks)


def flush_case():
    rng = random.Random(5005)
    bodies = uniform_bodies(rng, 64)
    tree = build_tree(bodies)
    distances = tm.distances_for_theta(0.5)
    groups = [random_group(rng, index, 0.005, 0.03) for index in range(16)]

    # Move bodies inside their own leaves, so every key stays and only bodies change
    before = [tm.walk(tree, group, distances) for group in groups]
    seen = {key for result in before for key in result.keys}
    moved = list(bodies)
    for index, body in enumerate(bodies):
        if index % 4 == 0:
            moved[index] = (body[0] ^ 0x10, body[1] ^ 0x20, body[2], body[3] + 1)
    after = build_tree(moved)
    assert sorted(after) == sorted(tree)
    changed = [key for key in tree if after[key] != tree[key] and key in seen]
    assert changed

    case = Case("flush", tree, distances, [])
    case.tree_after = after
    case.warm_distances = distances
    case.warm_walks = groups
    case.walks = [tm.Group(0x0100 + group.ident, group.x, group.y, group.z, group.radius) for group in groups]
    return case


def contention_case():
    rng = random.Random(6006)
    tree = build_tree(uniform_bodies(rng, 160))
    distances = tm.distances_for_theta(0.5)

    # Each warm-up walk caches one level-1 subtree, so the measured walks mix
    # hits, second probes and misses in every slice.
    walks = [random_group(rng, 0x0100 + index, 0.005, 0.03) for index in range(48)]
    case = Case("contention", tree, distances, walks)
    case.warm_distances = [tm.MAX_DISTANCE] * tm.LEVELS
    case.warm_walks = [tm.Group(octant, fixed(0.5), fixed(0.5), fixed(0.5), fixed(0.01), tm.child_key(1, octant))
                       for octant in range(8) if tree[1].mask >> octant & 1]
    return case


def returns_case():
    # A chain from the root to level 14 with a leaf sibling at every level, in
    # a higher octant than the child that goes on down. The walk pushes every
    # level it opens and comes back through the key stack one level at a time.
    rng = random.Random(7007)
    mass_limit = (UNIT - 1) // tm.LEVELS
    chain = []
    bodies = []
    for level in range(tm.DEEPEST_LEVEL):
        onward, sibling = sorted(rng.sample(range(8), 2))
        bodies.append((*cell_center(tm.key_of_path(chain + [sibling])), rng.randint(mass_limit // 2, mass_limit)))
        chain.append(onward)
    bodies.append((*cell_center(tm.key_of_path(chain)), rng.randint(mass_limit // 2, mass_limit)))
    tree = build_tree(bodies)
    assert depth(tree) == tm.DEEPEST_LEVEL and len(tree) == 2 * tm.DEEPEST_LEVEL + 1
    assert fits_in_any_order(tree, rng)

    distances = [tm.MAX_DISTANCE] * tm.LEVELS
    walks = [tm.Group(0x0000, fixed(0.5), fixed(0.5), fixed(0.5), fixed(0.01))]
    result = tm.walk(tree, walks[0], distances)
    assert not result.error and len(result.records) == tm.LEVELS + 1
    return Case("returns", tree, distances, walks)


def all_cases():
    return [workload_case(), *theta_cases(), absent_case(), cold_case(), flush_case(), contention_case(),
            returns_case()]


def generate(folder):
    cases = all_cases()
    for case in cases:
        case.write(folder)
    return cases


def same_tree(left, right):
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(Path(left) / name, Path(right) / name) for name in compare.common_dirs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh run")
    parser.add_argument("--summary", action="store_true", help="print the size of every case")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch) / "cases"
        cases = generate(fresh)
        if arguments.summary:
            for case in cases:
                print(case.summary())

        # Other folders of tests/cases hold the own checks' bad inputs, which the
        # generator does not write
        if arguments.check:
            differ = [case.name for case in cases
                      if not (CASES / case.name).is_dir() or not same_tree(fresh / case.name, CASES / case.name)]
            if differ:
                print(f"tests/cases differs from a fresh run of the generator in {' '.join(differ)}")
                return 1
            print("tests/cases matches a fresh run")
            return 0

        for case in cases:
            target = CASES / case.name
            if target.exists():
                shutil.rmtree(target)
            shutil.copytree(fresh / case.name, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
