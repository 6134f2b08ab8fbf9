import random
import unittest

from art_model import (
    KIND_EMPTY, KIND_LEAF, KIND_NODE4, KIND_NODE16, KIND_NODE48, KIND_NODE256, REGION_NONE,
    REGION_OFFCHIP, REGION_ONCHIP, STATUS_BUS_ERROR, STATUS_FAULT, STATUS_HIT, STATUS_MISS, Memory,
    Region, RootWrite, Tree, apply_writes, axi_address, bank_of, decode_header, decode_leaf,
    decode_node4, decode_node16_keys, decode_node48, decode_node256, decode_pointer_line, encode_leaf,
    encode_node4, encode_node16, encode_node48, encode_node256, line_to_int, lookup, make_pointer,
    pointer_kind, pointer_line, region_of, row_of, walk_tree,
)


def key_of(*start):
    return bytes(start) + bytes(range(0xA0, 0xA0 + 16 - len(start)))


def first_fit(node, level, allocator):
    return allocator.take(node.size())


class Formats(unittest.TestCase):
    def test_pointer(self):
        pointer = make_pointer(KIND_NODE48, 0x1234567)
        self.assertEqual(pointer, 0x81234567)
        self.assertEqual(pointer_kind(pointer), KIND_NODE48)
        self.assertEqual(pointer_line(pointer), 0x1234567)

    def test_regions(self):
        region = Region(onchip_base=0x5, offchip_low=0x2400, offchip_high=0x33FF, axi_high=0x2A)
        self.assertEqual(region_of(0x2800, region), REGION_ONCHIP)
        self.assertEqual(region_of(0x2FFF, region), REGION_ONCHIP)
        self.assertEqual(region_of(0x27FF, region), REGION_OFFCHIP)
        self.assertEqual(region_of(0x3000, region), REGION_OFFCHIP)
        self.assertEqual(region_of(0x3400, region), REGION_NONE)
        self.assertEqual(region_of(0x23FF, region), REGION_NONE)
        self.assertEqual(axi_address(0x3001, region), 0xA8_0006_0020)
        self.assertEqual(bank_of(0x2800 + 8 * 37 + 5), 5)
        self.assertEqual(row_of(0x2800 + 8 * 37 + 5), 37)

    def test_leaf(self):
        key = bytes(range(16))
        line = encode_leaf(key, 0x2A_1234_5678)
        self.assertEqual(line_to_int(line) & 0xFF, 0x00)
        self.assertEqual((line_to_int(line) >> 8 * 15) & 0xFF, 0x0F)
        self.assertEqual((line_to_int(line) >> 128) & ((1 << 38) - 1), 0x2A_1234_5678)
        self.assertEqual(line_to_int(line) >> 166, 0)
        self.assertEqual(decode_leaf(line), (key, 0x2A_1234_5678))

    def test_node4(self):
        prefix = bytes(range(1, 12))
        line = encode_node4(11, prefix, [7, 9], [0x40000010, 0x20000020])
        self.assertEqual(line[0:2], bytes([11, 2]))
        self.assertEqual(line[2:10], prefix[:8])
        self.assertEqual(line[10:16], bytes([7, 9, 0, 0, 0, 0]))
        self.assertEqual(line[16:20], bytes([0x10, 0, 0, 0x40]))
        self.assertEqual(decode_node4(line), (11, 2, prefix[:8], [7, 9, 0, 0], [0x40000010, 0x20000020, 0, 0]))

    def test_node16(self):
        keys = list(range(100, 110))
        pointers = [make_pointer(KIND_LEAF, 0x100 + slot) for slot in range(10)]
        lines = encode_node16(2, b"\x33\x44", keys, pointers)
        self.assertEqual(decode_header(lines[0]), (2, 10, b"\x33\x44"))
        self.assertEqual(lines[0][10:16], bytes(6))
        self.assertEqual(decode_node16_keys(lines[0])[3][:10], keys)
        self.assertEqual(decode_pointer_line(lines[1]), pointers[:8])
        self.assertEqual(decode_pointer_line(lines[2])[:2], pointers[8:])
        self.assertEqual(lines[2][4:8], (0x20000109).to_bytes(4, "little"))

    def test_node48(self):
        index = [0] * 256
        pointers = [0] * 48
        index[0x41] = 48
        pointers[47] = make_pointer(KIND_LEAF, 0x77)
        lines = encode_node48(0, b"", index, pointers)
        self.assertEqual(len(lines), 15)
        self.assertEqual(lines[1 + (0x41 >> 5)][0x41 & 31], 48)
        self.assertEqual(decode_pointer_line(lines[9 + (47 >> 3)])[47 & 7], pointers[47])
        self.assertEqual(decode_node48(lines), (0, 1, b"", index, pointers))

    def test_node256(self):
        pointers = [0] * 256
        pointers[0xC5] = make_pointer(KIND_NODE4, 0x55)
        lines = encode_node256(1, b"\x99", pointers)
        self.assertEqual(len(lines), 33)
        self.assertEqual(decode_pointer_line(lines[1 + (0xC5 >> 3)])[0xC5 & 7], pointers[0xC5])
        self.assertEqual(decode_node256(lines), (1, 1, b"\x99", pointers))


class HandTree(unittest.TestCase):
    """A node4 at the root, then a node16, a node48 and a node256 above the leaves."""

    def setUp(self):
        self.region = Region(onchip_base=0, offchip_low=0x800, offchip_high=0x1FFF)
        memory = Memory(self.region)
        self.key = key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77)
        self.other = key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x78)

        memory.write(0x300, encode_leaf(self.key, 12345))
        memory.write(0x301, encode_leaf(self.other, 678))
        node256 = [0] * 256
        node256[0x77] = make_pointer(KIND_LEAF, 0x300)
        node256[0x78] = make_pointer(KIND_LEAF, 0x301)
        node256[0x79] = make_pointer(6, 0x10)
        node256[0x7A] = make_pointer(KIND_LEAF, 0x2000)
        node256[0x7B] = make_pointer(KIND_LEAF, 0x1800)
        for offset, data in enumerate(encode_node256(1, b"\x66", node256)):
            memory.write(0x800 + offset, data)

        index = [0] * 256
        slots = [0] * 48
        index[0x55] = 30
        slots[29] = make_pointer(KIND_NODE256, 0x800)
        index[0x56] = 49
        for offset, data in enumerate(encode_node48(0, b"", index, slots)):
            memory.write(0x100 + offset, data)

        node16_keys = [0x40 + slot for slot in range(12)]
        pointers = [0] * 12
        pointers[4] = make_pointer(KIND_NODE48, 0x100)
        for offset, data in enumerate(encode_node16(1, b"\x33", node16_keys, pointers)):
            memory.write(0x200 + offset, data)

        memory.write(0x010, encode_node4(1, b"\x11", [0x01, 0x22], [0, make_pointer(KIND_NODE16, 0x200)]))
        self.memory = memory
        self.root = make_pointer(KIND_NODE4, 0x010)

    def walk(self, key):
        return lookup(self.memory, self.root, key)

    def test_hit_reads_each_kind(self):
        result = self.walk(self.key)
        self.assertEqual(result.status, STATUS_HIT)
        self.assertEqual(result.value, 12345)
        self.assertEqual(result.lines, [0x010, 0x200, 0x201, 0x100, 0x103, 0x10C, 0x800, 0x80F, 0x300])
        self.assertEqual(self.walk(self.other).value, 678)

    def test_misses(self):
        self.assertEqual(self.walk(key_of(0x12)).status, STATUS_MISS)
        self.assertEqual(self.walk(key_of(0x11, 0x22, 0x34)).status, STATUS_MISS)
        self.assertEqual(self.walk(key_of(0x11, 0x01)).status, STATUS_MISS)
        self.assertEqual(self.walk(key_of(0x11, 0x22, 0x33, 0x50)).status, STATUS_MISS)
        self.assertEqual(self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x57)).status, STATUS_MISS)
        self.assertEqual(self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x65)).status, STATUS_MISS)
        self.assertEqual(self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x76)).status, STATUS_MISS)
        near = bytearray(self.key)
        near[15] ^= 1
        self.assertEqual(self.walk(bytes(near)), (STATUS_MISS, 0, self.walk(self.key).lines))

    def test_faults(self):
        result = self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x56))
        self.assertEqual((result.status, result.value), (STATUS_FAULT, 0x103))
        result = self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x79))
        self.assertEqual((result.status, result.value), (STATUS_FAULT, 0x10))
        result = self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x7A))
        self.assertEqual((result.status, result.value, result.lines[-1]), (STATUS_FAULT, 0x2000, 0x810))
        result = self.walk(key_of(0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x7B))
        self.assertEqual((result.status, result.value, result.lines[-1]), (STATUS_BUS_ERROR, 0x1800, 0x1800))
        self.assertEqual(lookup(self.memory, make_pointer(7, 0x10), self.key), (STATUS_FAULT, 0x10, []))
        self.assertEqual(lookup(self.memory, make_pointer(KIND_EMPTY, 0x10), self.key), (STATUS_MISS, 0, []))

    def test_depth_overflow(self):
        key = key_of(0x01)
        self.memory.write(0x020, encode_node4(16, key[0:16], [0], [0]))
        result = lookup(self.memory, make_pointer(KIND_NODE4, 0x020), key_of(0x02))
        self.assertEqual((result.status, result.value), (STATUS_FAULT, 0x020))
        self.memory.write(0x021, encode_leaf(key, 5))
        self.memory.write(0x022, encode_node4(15, key[0:15], [key[15]], [make_pointer(KIND_LEAF, 0x021)]))
        self.assertEqual(lookup(self.memory, make_pointer(KIND_NODE4, 0x022), key), (STATUS_HIT, 5, [0x022, 0x021]))


class Builder(unittest.TestCase):
    def build(self, keys, policy=first_fit, seed=1):
        tree = Tree(Region(), policy, random.Random(seed))
        for value, key in enumerate(keys):
            tree.insert(key, value)
        tree.layout()
        return tree

    def test_random_keys_and_growth(self):
        rng = random.Random(7)
        keys = [bytes(rng.getrandbits(8) for _ in range(16)) for _ in range(400)]
        keys += [b"\x42\x42" + bytes([child]) + bytes(13) for child in range(60)]
        keys += [b"\x43\x43\x43" + bytes([child]) + bytes(12) for child in range(20)]
        keys += [b"\x44" * 5 + bytes([child]) + bytes(10) for child in range(6)]
        tree = self.build(keys, lambda node, level, allocator: allocator.take(node.size(), spread=True))
        kinds = {node.kind for node, _, _ in walk_tree(tree.root)}
        self.assertEqual(kinds, {KIND_LEAF, KIND_NODE4, KIND_NODE16, KIND_NODE48, KIND_NODE256})
        memory = tree.memory()
        for value, key in enumerate(keys):
            self.assertEqual(lookup(memory, tree.root_pointer(), key)[:2], (STATUS_HIT, value))

    def test_long_prefix(self):
        shared = bytes(range(1, 13))
        keys = [shared + bytes([0, 0, 0, 1]), shared + bytes([0, 0, 0, 2])]
        tree = self.build(keys)
        self.assertEqual(tree.root.kind, KIND_NODE4)
        self.assertEqual(len(tree.root.prefix), 15)
        memory = tree.memory()
        header = memory.read(tree.root.base)
        self.assertEqual(decode_header(header), (15, 2, shared[:8]))
        near = bytearray(keys[0])
        near[10] ^= 0xFF
        result = lookup(memory, tree.root_pointer(), bytes(near))
        self.assertEqual((result.status, len(result.lines)), (STATUS_MISS, 2))

    def test_levels_in_banks(self):
        keys = [bytes([a, 0, b, c]) + bytes(12) for a in range(4) for b in range(4) for c in range(4)]
        tree = self.build(keys, lambda node, level, allocator: allocator.take(node.size(), bank=level))
        memory = tree.memory()
        for key in keys:
            self.assertEqual([bank_of(line) for line in lookup(memory, tree.root_pointer(), key).lines], [0, 1, 2, 3])

    def test_offchip_and_straddle(self):
        region = Region(onchip_base=0x5, offchip_low=0x2400, offchip_high=0x33FF)

        def policy(node, level, allocator):
            if node.size() > 1 and level > 0:
                base = allocator.take_straddle(node.size())
                if base is not None:
                    return base
            return allocator.take(node.size(), REGION_OFFCHIP if level > 1 else REGION_ONCHIP)

        tree = Tree(region, policy, random.Random(3))
        keys = [bytes([1, child]) + bytes(14) for child in range(40)]
        keys += [bytes([2, child]) + bytes(14) for child in range(10)]
        for value, key in enumerate(keys):
            tree.insert(key, value)
        tree.layout()
        self.assertEqual(len(tree.allocator.straddles), 2)
        memory = tree.memory()
        for value, key in enumerate(keys):
            result = lookup(memory, tree.root_pointer(), key)
            self.assertEqual(result[:2], (STATUS_HIT, value))


class Inserts(unittest.TestCase):
    def check_insert(self, tree, memory, root, key, value, probes):
        before = {probe: lookup(memory, root, probe)[:2] for probe in probes + [key]}
        writes, freed = tree.insert_writes(key, value)
        for count in range(len(writes) + 1):
            image = Memory(memory.region)
            image.onchip = list(memory.onchip)
            image.offchip = list(memory.offchip)
            partial_root = apply_writes(image, writes[:count], root)
            for probe in probes:
                self.assertEqual(lookup(image, partial_root, probe)[:2], before[probe])
            if count < len(writes):
                self.assertEqual(lookup(image, partial_root, key)[:2], before[key])
        root = apply_writes(memory, writes, root)
        self.assertEqual(lookup(memory, root, key)[:2], (STATUS_HIT, value))
        reachable = {node.base + offset for node, _, _ in walk_tree(tree.root) for offset in range(node.size())}
        self.assertFalse(reachable & set(freed))
        for line in freed:
            tree.allocator.release(line, 1)
        return root

    def test_every_kind_of_change(self):
        rng = random.Random(11)
        tree = Tree(Region(), lambda node, level, allocator: allocator.take(node.size(), spread=True), rng)
        memory = Memory(tree.region)
        root = 0
        keys = []
        plan = [key_of(9)]
        plan += [key_of(9, 0, child) for child in range(20)]
        plan += [key_of(9, 0, 0, 7), key_of(9, 0, 1)]
        plan += [key_of(9, 1)] + [key_of(9, 0, child) for child in range(20, 60)]
        plan += [bytes(rng.getrandbits(8) for _ in range(16)) for _ in range(30)]
        for value, key in enumerate(plan):
            probes = [probe for probe in keys if probe != key]
            root = self.check_insert(tree, memory, root, key, value + 1, probes)
            if key not in keys:
                keys.append(key)
        for value, key in enumerate(plan):
            if plan.index(key) == value:
                expected = max(index for index, other in enumerate(plan) if other == key) + 1
                self.assertEqual(lookup(memory, root, key)[:2], (STATUS_HIT, expected))
        self.assertIsInstance(tree.insert_writes(key_of(200), 1)[0][-1], RootWrite)


if __name__ == "__main__":
    unittest.main()
