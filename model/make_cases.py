import argparse
import random
from collections import Counter
from itertools import product
from pathlib import Path

from art_model import (
    BANKS, KIND_LEAF, KIND_NODE4, KIND_NODE16, KIND_NODE48, KIND_NODE256,
    REGION_OFFCHIP, REGION_ONCHIP, STATUS_BUS_ERROR, STATUS_FAULT, STATUS_HIT, STATUS_MISS,
    STATUS_NAMES, Memory, Region, Tree, encode_leaf, encode_node4, encode_node16, encode_node48,
    encode_node256, key_to_int, line_to_int, lookup, make_pointer, region_of, walk_tree,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANE_ENABLE = 0x1F


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def write_case(directory, name, region, root, memory, keys):
    results = [lookup(memory, root, key) for key in keys]
    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)

    config = [root, region.onchip_base, region.offchip_low, region.offchip_high, region.axi_high, LANE_ENABLE]
    files = {
        "config": ["%08x" % value for value in config],
        "onchip": ["%064x" % line_to_int(data) for data in memory.onchip],
        "offchip": ["%064x" % line_to_int(data) for data in memory.offchip],
        "lookups": ["%034x" % (((index % 256) << 128) | key_to_int(key)) for index, key in enumerate(keys)],
        "expect": ["%012x" % ((result.status << 38) | result.value) for result in results],
        "count": ["%08x" % len(keys)],
    }
    for stem, lines in files.items():
        (folder / (stem + ".hex")).write_text("\n".join(lines) + "\n")

    statuses = Counter(STATUS_NAMES[result.status] for result in results)
    onchip_used = sum(1 for data in memory.onchip if any(data))
    offchip_used = sum(1 for data in memory.offchip if any(data))
    print("%-14s %5d lookups  %-45s on-chip lines %4d  off-chip lines %4d" % (
        name, len(keys), " ".join("%s %d" % item for item in sorted(statuses.items())), onchip_used, offchip_used))
    return results


# workload

def workload_case(directory):
    rng = random.Random(1001)
    region = Region()
    branches = [rng.sample(range(256), 4) for _ in range(4)]
    keys = []
    for first, second, third, fourth in product(*branches):
        keys.append(bytes([0x5A, first, 0x11, second, third, 0x22, 0x33, fourth]) + random_bytes(rng, 8))

    def by_level(node, level, allocator):
        return allocator.take(node.size(), REGION_ONCHIP, bank=level)

    tree = Tree(region, by_level, rng)
    for key in keys:
        tree.insert(key, rng.getrandbits(38))
    tree.layout()
    memory = tree.memory()

    order = list(keys)
    rng.shuffle(order)
    lookups = [order[index % len(order)] for index in range(1200)]
    results = write_case(directory, "workload", region, tree.root_pointer(), memory, lookups)
    for result in results:
        assert result.status == STATUS_HIT
        assert [line & 7 for line in result.lines] == [0, 1, 2, 3, 4]


# one case per bank

def bank_case(directory, bank):
    rng = random.Random(2000 + bank)
    region = Region()
    line = (31 * bank + 7) * BANKS + bank
    key = random_bytes(rng, 16)
    memory = Memory(region)
    memory.write(line, encode_leaf(key, rng.getrandbits(38)))
    results = write_case(directory, "bank%d" % bank, region, make_pointer(KIND_LEAF, line), memory, [key] * 64)
    for result in results:
        assert result.status == STATUS_HIT and result.lines == [line]


# random trees

def mixed_keys(rng):
    keys = []

    def group(prefix, count):
        for _ in range(count):
            keys.append(prefix + random_bytes(rng, 16 - len(prefix)))

    group(b"", 220)
    group(random_bytes(rng, 2), 70)
    group(random_bytes(rng, 3), 30)
    group(random_bytes(rng, 5), 10)
    group(random_bytes(rng, 1), 4)

    # prefixes longer than the 8 stored bytes
    long_prefix = random_bytes(rng, 12)
    group(long_prefix, 6)
    group(long_prefix[:10] + random_bytes(rng, 1), 3)
    group(random_bytes(rng, 13), 3)

    # nested groups and a branch at the last key byte
    nested = random_bytes(rng, 4)
    group(nested, 8)
    group(nested + random_bytes(rng, 6), 5)
    group(nested + random_bytes(rng, 10), 3)
    group(random_bytes(rng, 15), 3)
    return list(dict.fromkeys(keys))


def mixed_lookups(rng, keys, count, favoured):
    lookups = list(favoured)
    while len(lookups) < count:
        choice = rng.random()
        key = bytearray(rng.choice(keys))
        if choice < 0.55:
            pass
        elif choice < 0.65:
            key = bytearray(random_bytes(rng, 16))
        elif choice < 0.85:
            key[rng.randrange(16)] ^= 1 << rng.randrange(8)
        elif choice < 0.95:
            key[rng.randrange(9, 16)] ^= 0xFF
        else:
            key[15] = (key[15] + 1) & 0xFF
        lookups.append(bytes(key))
    rng.shuffle(lookups)
    return lookups


def check_against_tree(tree, lookups, results):
    for key, result in zip(lookups, results):
        value = tree.get(key)
        if value is None:
            assert result.status == STATUS_MISS, (key.hex(), result)
        else:
            assert result.status == STATUS_HIT and result.value == value, (key.hex(), result)


def node_kinds(tree):
    return Counter(node.kind for node, _, _ in walk_tree(tree.root))


def onchip_mixed_case(directory):
    rng = random.Random(3001)
    region = Region()

    def spread(node, level, allocator):
        return allocator.take(node.size(), REGION_ONCHIP, spread=True)

    tree = Tree(region, spread, rng)
    keys = mixed_keys(rng)
    for key in keys:
        tree.insert(key, rng.getrandbits(38))
    tree.layout()
    kinds = node_kinds(tree)
    assert all(kinds[kind] for kind in (KIND_NODE4, KIND_NODE16, KIND_NODE48, KIND_NODE256)), kinds
    assert any(len(node.prefix) > 8 for node, _, _ in walk_tree(tree.root) if node.kind != KIND_LEAF)

    lookups = mixed_lookups(rng, keys, 1000, [])
    results = write_case(directory, "onchip_mixed", region, tree.root_pointer(), tree.memory(), lookups)
    check_against_tree(tree, lookups, results)


def offchip_mixed_case(directory):
    rng = random.Random(4001)

    # the off-chip window runs from below the on-chip lines to above them, so nodes can cross either way
    region = Region(onchip_base=0x5, offchip_low=0x2400, offchip_high=0x33FF, axi_high=0x2A)

    def mixed(node, level, allocator):
        size = node.size()
        if size > 1 and level >= 1 and len(allocator.straddles) < 2:
            base = allocator.take_straddle(size)
            if base is not None:
                return base
        if level <= 1 or rng.random() < 0.4:
            return allocator.take(size, REGION_ONCHIP, spread=True)
        return allocator.take(size, REGION_OFFCHIP, spread=True)

    tree = Tree(region, mixed, rng)
    keys = mixed_keys(rng)
    for key in keys:
        tree.insert(key, rng.getrandbits(38))
    tree.layout()
    kinds = node_kinds(tree)
    assert all(kinds[kind] for kind in (KIND_NODE4, KIND_NODE16, KIND_NODE48, KIND_NODE256)), kinds
    straddles = tree.allocator.straddles
    assert {region_of(base, region) for base in straddles} == {REGION_ONCHIP, REGION_OFFCHIP}, straddles

    # every key below a node that crosses regions is looked up
    favoured = []
    for node, _, _ in walk_tree(tree.root):
        if node.base in straddles:
            favoured += [leaf.key for leaf, _, _ in walk_tree(node) if leaf.kind == KIND_LEAF]

    lookups = mixed_lookups(rng, keys, 1000, favoured)
    results = write_case(directory, "offchip_mixed", region, tree.root_pointer(), tree.memory(), lookups)
    check_against_tree(tree, lookups, results)
    read = {line for result in results for line in result.lines}
    for node, _, _ in walk_tree(tree.root):
        if node.base in straddles:
            lines = set(range(node.base, node.base + node.size())) & read
            assert {region_of(line, region) for line in lines} == {REGION_ONCHIP, REGION_OFFCHIP}, hex(node.base)


# hand-made faults and edge cases

class HandTree:
    def __init__(self, region, rng):
        self.region = region
        self.rng = rng
        self.memory = Memory(region)
        self.next_onchip = 0x040
        self.next_offchip = region.offchip_low
        self.lookups = []

    def lines(self, lines, base=None, offchip=False):
        if base is None and offchip:
            base = self.next_offchip
            self.next_offchip += len(lines)
        elif base is None:
            base = self.next_onchip
            self.next_onchip += len(lines)
        for offset, data in enumerate(lines):
            self.memory.write(base + offset, data)
        return base

    def leaf(self, key, offchip=False):
        return make_pointer(KIND_LEAF, self.lines([encode_leaf(key, self.rng.getrandbits(38))], offchip=offchip))

    def key(self, start):
        return bytes(start) + random_bytes(self.rng, 16 - len(start))

    def expect(self, key, status):
        self.lookups.append((bytes(key), status))


def changed(key, position):
    key = bytearray(key)
    key[position] ^= 0xFF
    return bytes(key)


def faults_case(directory):
    rng = random.Random(5001)
    region = Region(onchip_base=0, offchip_low=0x1000, offchip_high=0x2FFF, axi_high=0x01)
    hand = HandTree(region, rng)

    # line 0x1000 is kept for the leaf at the start of the window
    hand.next_offchip += 1
    root = [0] * 256
    branch = iter(range(1, 256))

    # invalid kinds and pointers with no region
    for pointer, status in [
        (make_pointer(6, 0x123), STATUS_FAULT),
        (make_pointer(7, 0x055), STATUS_FAULT),
        (make_pointer(KIND_LEAF, 0x900), STATUS_FAULT),
        (make_pointer(KIND_NODE4, 0x3000), STATUS_FAULT),
        (make_pointer(KIND_LEAF, 0x0ABC800), STATUS_FAULT),
        (make_pointer(KIND_NODE16, 0x2100), STATUS_BUS_ERROR),
    ]:
        first = next(branch)
        root[first] = pointer
        hand.expect(hand.key([first]), status)

    # node48 index bytes 0, 1..48 and above 48
    first = next(branch)
    index = [0] * 256
    slots = [0] * 48
    for second, entry, status in [(0x10, 1, STATUS_HIT), (0x11, 0, STATUS_MISS), (0x12, 49, STATUS_FAULT),
                                  (0x33, 255, STATUS_FAULT), (0x34, 48, STATUS_HIT), (0x35, 200, STATUS_FAULT),
                                  (0x70, 20, STATUS_HIT)]:
        key = hand.key([first, second])
        index[second] = entry
        if status == STATUS_HIT:
            slots[entry - 1] = hand.leaf(key, offchip=second == 0x70)
        hand.expect(key, status)
    root[first] = make_pointer(KIND_NODE48, hand.lines(encode_node48(0, b"", index, slots)))

    # prefix of 14 bytes ends at key byte 15
    first = next(branch)
    key = hand.key([first])
    node = encode_node4(14, key[1:15], [key[15]], [hand.leaf(key)])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    hand.expect(key, STATUS_HIT)
    hand.expect(changed(key, 12), STATUS_MISS)
    hand.expect(changed(key, 3), STATUS_MISS)
    hand.expect(changed(key, 15), STATUS_MISS)

    # prefix of 15 bytes runs past key byte 15, which is reported before a prefix mismatch
    first = next(branch)
    key = hand.key([first])
    node = encode_node4(15, key[1:16], [key[15]], [hand.leaf(key)])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    hand.expect(key, STATUS_FAULT)
    hand.expect(changed(key, 2), STATUS_FAULT)

    # a node that branches at key byte 15
    first = next(branch)
    key = hand.key([first])
    lower = hand.lines([encode_node4(0, b"", [key[15]], [hand.leaf(key)])])
    node = encode_node4(13, key[1:14], [key[14]], [make_pointer(KIND_NODE4, lower)])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    hand.expect(key, STATUS_HIT)

    # an inner node at depth 16
    first = next(branch)
    key = hand.key([first])
    lower = hand.lines([encode_node4(0, b"", [key[15]], [hand.leaf(key)])])
    node = encode_node4(14, key[1:15], [key[15]], [make_pointer(KIND_NODE4, lower)])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    hand.expect(key, STATUS_FAULT)

    # node16 whose second pointer line has no region
    first = next(branch)
    keys = [hand.key([first, 0x40 + slot]) for slot in range(12)]
    pointers = [hand.leaf(key) for key in keys]
    base = hand.lines(encode_node16(0, b"", [key[1] for key in keys], pointers)[:2], base=0x7FE)
    root[first] = make_pointer(KIND_NODE16, base)
    for slot, key in enumerate(keys):
        hand.expect(key, STATUS_HIT if slot < 8 else STATUS_FAULT)

    # off-chip node48 whose upper pointer lines answer with a bus error
    first = next(branch)
    keys = [hand.key([first, 0x60 + slot]) for slot in range(20)]
    index = [0] * 256
    slots = [0] * 48
    for slot, key in enumerate(keys):
        index[key[1]] = slot + 1
        slots[slot] = hand.leaf(key, offchip=slot % 2 == 1)
    lines = encode_node48(0, b"", index, slots)
    base = 0x1FF5
    hand.lines(lines[:11], base=base)
    root[first] = make_pointer(KIND_NODE48, base)
    for slot, key in enumerate(keys):
        hand.expect(key, STATUS_HIT if slot < 16 else STATUS_BUS_ERROR)

    # node4 counts above 4 and below the filled slots, and a count of zero
    for count in (7, 2, 0):
        first = next(branch)
        keys = [hand.key([first, 0x20 + slot]) for slot in range(4)]
        node = encode_node4(0, b"", [key[1] for key in keys], [hand.leaf(key) for key in keys], count=count)
        root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
        for slot, key in enumerate(keys):
            hand.expect(key, STATUS_HIT if slot < min(count, 4) else STATUS_MISS)

    # the first matching slot wins
    first = next(branch)
    keys = [hand.key([first, 0x20]), hand.key([first, 0x20]), hand.key([first, 0x21])]
    node = encode_node4(0, b"", [key[1] for key in keys], [hand.leaf(key) for key in keys])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    hand.expect(keys[0], STATUS_HIT)
    hand.expect(keys[1], STATUS_MISS)
    hand.expect(keys[2], STATUS_HIT)

    # node16 counts above 16 and below the filled slots
    for count, filled in ((20, 16), (3, 6)):
        first = next(branch)
        keys = [hand.key([first, 0x80 + 3 * slot]) for slot in range(filled)]
        pointers = [hand.leaf(key) for key in keys]
        lines = encode_node16(0, b"", [key[1] for key in keys], pointers, count=count)
        root[first] = make_pointer(KIND_NODE16, hand.lines(lines))
        for slot, key in enumerate(keys):
            hand.expect(key, STATUS_HIT if slot < min(count, 16) else STATUS_MISS)

    # bad child pointers in a node4, a node16 and a node48
    first = next(branch)
    children = [(make_pointer(6, 0x044), STATUS_FAULT), (0, STATUS_MISS),
                (make_pointer(7, 0x7FF), STATUS_FAULT), (make_pointer(KIND_LEAF, 0x1ABCDE), STATUS_FAULT)]
    keys = [hand.key([first, 0x30 + slot]) for slot in range(4)]
    node = encode_node4(0, b"", [key[1] for key in keys], [pointer for pointer, _ in children])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    for key, (_, status) in zip(keys, children):
        hand.expect(key, status)

    first = next(branch)
    keys = [hand.key([first, 0x50 + slot]) for slot in range(10)]
    pointers = [hand.leaf(key) for key in keys]
    pointers[9] = make_pointer(6, 0x0FF)
    root[first] = make_pointer(KIND_NODE16, hand.lines(encode_node16(0, b"", [key[1] for key in keys], pointers)))
    for slot, key in enumerate(keys):
        hand.expect(key, STATUS_FAULT if slot == 9 else STATUS_HIT)

    first = next(branch)
    keys = [hand.key([first, 0x90 + slot]) for slot in range(3)]
    index = [0] * 256
    slots = [0] * 48
    for slot, key in enumerate(keys):
        index[key[1]] = slot + 1
        slots[slot] = hand.leaf(key)
    slots[1] = make_pointer(7, 0x00)
    root[first] = make_pointer(KIND_NODE48, hand.lines(encode_node48(0, b"", index, slots), offchip=True))
    for slot, key in enumerate(keys):
        hand.expect(key, STATUS_FAULT if slot == 1 else STATUS_HIT)

    # node256 below the root
    first = next(branch)
    pointers = [0] * 256
    for second, status in [(0x00, STATUS_FAULT), (0x01, STATUS_MISS), (0x02, STATUS_HIT), (0x03, STATUS_FAULT),
                           (0xFF, STATUS_HIT), (0x7E, STATUS_HIT)]:
        key = hand.key([first, second])
        if second == 0x00:
            pointers[second] = make_pointer(7, 0x123)
        elif second == 0x03:
            pointers[second] = make_pointer(KIND_LEAF, 0xC00)
        elif status == STATUS_HIT:
            pointers[second] = hand.leaf(key, offchip=second == 0x02)
        hand.expect(key, status)
    root[first] = make_pointer(KIND_NODE256, hand.lines(encode_node256(0, b"", pointers), offchip=True))

    # prefix of 10 bytes, stored in part
    first = next(branch)
    key = hand.key([first])
    node = encode_node4(10, key[1:11], [key[11]], [hand.leaf(key)])
    root[first] = make_pointer(KIND_NODE4, hand.lines([node]))
    hand.expect(key, STATUS_HIT)
    hand.expect(changed(key, 8), STATUS_MISS)
    hand.expect(changed(key, 10), STATUS_MISS)
    hand.expect(changed(key, 11), STATUS_MISS)

    # a leaf at the start of the off-chip window, a leaf mismatch and an empty root slot
    first = next(branch)
    key = hand.key([first])
    root[first] = make_pointer(KIND_LEAF, hand.lines([encode_leaf(key, 0x3FFFFFFFFF)], base=0x1000))
    hand.expect(key, STATUS_HIT)
    hand.expect(changed(key, 15), STATUS_MISS)
    hand.expect(hand.key([0xFF]), STATUS_MISS)

    root_base = hand.lines(encode_node256(0, b"", root), base=0x000)
    root_pointer = make_pointer(KIND_NODE256, root_base)
    assert hand.next_onchip <= 0x7FE and hand.next_offchip <= 0x1FF5
    keys = [key for key, _ in hand.lookups]
    results = write_case(directory, "faults", region, root_pointer, hand.memory, keys)
    for (key, status), result in zip(hand.lookups, results):
        assert result.status == status, (key.hex(), STATUS_NAMES[status], result)


# root pointers that end a lookup at intake

def root_cases(directory):
    rng = random.Random(6001)
    region = Region(onchip_base=0, offchip_low=0x1000, offchip_high=0x2FFF)
    key = random_bytes(rng, 16)
    for name, pointer, status in [("root_empty", make_pointer(0, 0x040), STATUS_MISS),
                                  ("root_invalid", make_pointer(6, 0x040), STATUS_FAULT),
                                  ("root_outside", make_pointer(KIND_LEAF, 0x900), STATUS_FAULT)]:
        memory = Memory(region)
        memory.write(0x040, encode_leaf(key, rng.getrandbits(38)))
        keys = [key if index % 2 == 0 else random_bytes(rng, 16) for index in range(16)]
        results = write_case(directory, name, region, pointer, memory, keys)
        assert all(result.status == status and not result.lines for result in results)


def main():
    parser = argparse.ArgumentParser(description="Write the test case files.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the cases")
    arguments = parser.parse_args()
    workload_case(arguments.out)
    onchip_mixed_case(arguments.out)
    offchip_mixed_case(arguments.out)
    faults_case(arguments.out)
    root_cases(arguments.out)
    for bank in range(BANKS):
        bank_case(arguments.out, bank)


if __name__ == "__main__":
    main()
