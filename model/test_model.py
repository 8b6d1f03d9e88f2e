"""Hand-worked checks of the reference model (python3 -m unittest in model/)."""

import unittest

import twe_model as tm

ONE = 1 << 32


def leaf(key, x=0, y=0, z=0, mass=1):
    return tm.Cell(key, 0, True, x, y, z, mass)


def node(key, mask, x=0, y=0, z=0, mass=2):
    return tm.Cell(key, mask, False, x, y, z, mass)


class OpeningTest(unittest.TestCase):
    def test_sum_of_two_opens(self):
        self.assertEqual(tm.opening_sum(0x80000000, 0), 0x200000000)
        self.assertFalse(tm.accepts(0x80000000, 0, 3 * (ONE - 1) ** 2))

    def test_sum_just_below_two(self):
        total = tm.opening_sum(0x40000000, 0xFFFFFFFF)
        self.assertEqual(total, 0x1FFFFFFFF)
        self.assertEqual(total * total, 0x3FFFFFFFC00000001)
        self.assertFalse(tm.accepts(0x40000000, 0xFFFFFFFF, 3 * (ONE - 1) ** 2))

    def test_largest_distance_does_not_wrap(self):
        # A 34-bit sum would wrap to 0x028F5C25 here and accept a distant cell
        self.assertEqual(tm.opening_sum(0xFFFFFFFF, 0x028F5C29), 0x4028F5C25)
        self.assertFalse(tm.accepts(0xFFFFFFFF, 0x028F5C29, (ONE - 1) ** 2))

    def test_sum_just_below_one(self):
        self.assertEqual(tm.opening_sum(0x20000000, 0x7FFFFFFF), 0xFFFFFFFF)
        square = 0xFFFFFFFE00000001
        self.assertFalse(tm.accepts(0x20000000, 0x7FFFFFFF, square))
        self.assertTrue(tm.accepts(0x20000000, 0x7FFFFFFF, square + 1))

    def test_sum_of_one(self):
        self.assertEqual(tm.opening_sum(0x20000000, 0x80000000), ONE)
        self.assertFalse(tm.accepts(0x20000000, 0x80000000, (1 << 64) - 1))
        self.assertFalse(tm.accepts(0x20000000, 0x80000000, 1 << 64))
        self.assertTrue(tm.accepts(0x20000000, 0x80000000, (1 << 64) + 1))

    def test_zero_sum(self):
        self.assertFalse(tm.accepts(0, 0, 0))
        self.assertTrue(tm.accepts(0, 0, 1))

    def test_signed_differences(self):
        cell = leaf(1, x=0, y=ONE - 1, z=5)
        group = tm.Group(0, ONE - 1, 0, 7, 0)
        self.assertEqual(tm.square_distance(cell, group), 2 * (ONE - 1) ** 2 + 4)

    def test_theta_half(self):
        distances = tm.distances_for_theta(0.5)
        self.assertEqual(distances[0], 0x80000000)
        self.assertEqual(distances[1], 0x40000000)
        self.assertEqual(distances[14], 0x00020000)


class KeyAndHash(unittest.TestCase):
    def test_levels(self):
        self.assertEqual(tm.key_level(1), 0)
        self.assertEqual(tm.key_level(0o17), 1)
        self.assertEqual(tm.key_level((1 << 42) | 5), 14)
        for key in (0, 2, 4, 0o20 << 1, 1 << 43):
            self.assertIsNone(tm.key_level(key), hex(key))

    def test_child_key(self):
        self.assertEqual(tm.child_key(1, 6), 0o16)
        self.assertEqual(tm.key_of_path([4, 4]), 0o144)

    def test_hash(self):
        self.assertEqual(tm.hash_key(1), (1, 0))
        self.assertEqual(tm.hash_key(0x3FF), (3, 0xFF))
        self.assertEqual(tm.hash_key(0x400), (1, 0))
        self.assertEqual(tm.hash_key(0x12345), (1, 0xC3))
        self.assertEqual(tm.hash_key((1 << 43) - 1), (3, 1))

    def test_siblings_use_every_bank(self):
        for parent in (1, 0o17, 0x12345, (1 << 39) | 0x2AB):
            banks = {tm.hash_key(tm.child_key(parent, octant))[0] for octant in range(8)}
            self.assertEqual(banks, {0, 1, 2, 3})


class Cache(unittest.TestCase):
    # Nine level-10 keys that all fold to 1 (bank 1, slot 0)
    keys = [(1 << 30) ^ (value | value << 10) for value in range(9)]

    def test_same_home(self):
        self.assertEqual({tm.hash_key(key) for key in self.keys}, {(1, 0)})

    def test_probing_and_overwrite(self):
        cache = tm.SliceCache()
        for offset, key in enumerate(self.keys[:8]):
            self.assertEqual(cache.insert(key), offset)
        self.assertEqual(cache.lookup(self.keys[7]), (True, 8))
        self.assertEqual(cache.lookup(self.keys[8]), (False, 8))
        self.assertEqual(cache.insert(self.keys[3]), 3)

        self.assertEqual(cache.insert(self.keys[8]), 0)
        self.assertEqual(cache.overwrites, 1)
        self.assertEqual(cache.lookup(self.keys[0]), (False, 8))
        self.assertEqual(cache.lookup(self.keys[8]), (True, 1))
        self.assertEqual(cache.insert(self.keys[0]), 1)

    def test_miss_at_empty_slot(self):
        cache = tm.SliceCache()
        cache.insert(self.keys[0])
        self.assertEqual(cache.lookup(self.keys[1]), (False, 2))

    def test_fit(self):
        self.assertTrue(tm.fits_table(self.keys[:8]))
        self.assertFalse(tm.fits_table(self.keys))
        self.assertFalse(tm.fits_table(self.keys, order_free=False))


class Walk(unittest.TestCase):
    def setUp(self):
        self.tree = {1: node(1, 0b1000_0001, x=ONE // 2, mass=3),
                     0o10: leaf(0o10, x=10, mass=1),
                     0o17: node(0o17, 0b0000_0100, x=20, mass=2),
                     0o172: leaf(0o172, x=30, mass=2)}
        self.group = tm.Group(0x00AB, 0, 0, 0, 0)

    def kinds(self, result):
        return [record >> 144 & 3 for record in result.records]

    def test_every_non_leaf_opens(self):
        result = tm.walk(self.tree, self.group, [tm.MAX_DISTANCE] * 15)
        self.assertEqual(self.kinds(result), [1, 1, 2])
        self.assertEqual(result.tests, 4)
        self.assertEqual(result.keys, [1, 0o10, 0o17, 0o172])
        self.assertEqual(result.records[0], 10 | 1 << 96 | 0x00AB << 128 | 1 << 144)
        self.assertEqual(result.records[-1], 2 | 0x00AB << 128 | 2 << 144)

    def test_root_accepted(self):
        result = tm.walk(self.tree, self.group, [0] * 15)
        self.assertEqual(self.kinds(result), [0, 2])
        self.assertEqual(result.tests, 1)

    def test_malformed_start(self):
        for start in (0, 2, 4):
            group = tm.Group(1, 0, 0, 0, 0, start)
            result = tm.walk(self.tree, group, [0] * 15)
            self.assertEqual(result.records, [1 << 128 | 3 << 144])
            self.assertEqual(result.keys, [])

    def test_absent_child(self):
        del self.tree[0o172]
        result = tm.walk(self.tree, self.group, [tm.MAX_DISTANCE] * 15)
        self.assertEqual(self.kinds(result), [1, 3])
        self.assertEqual(result.records[-1] & 0xFFFFFFFF, 1)
        self.assertEqual(result.tests, 3)

    def test_non_leaf_at_deepest_level(self):
        deep = (1 << 42) | 7
        tree = {deep: node(deep, 1)}
        result = tm.walk(tree, tm.Group(5, 0, 0, 0, 0, deep), [tm.MAX_DISTANCE] * 15)
        self.assertEqual(self.kinds(result), [3])
        self.assertEqual(result.tests, 0)


if __name__ == "__main__":
    unittest.main()
