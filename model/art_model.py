import random
from collections import namedtuple

LINE_BYTES = 32
KEY_BYTES = 16
LINE_BITS = 29
LINE_MASK = (1 << LINE_BITS) - 1
VALUE_MASK = (1 << 38) - 1
ONCHIP_BITS = 11
ONCHIP_LINES = 1 << ONCHIP_BITS
OFFCHIP_WINDOW = 4096
BANKS = 8
PREFIX_STORED = 8

KIND_EMPTY = 0
KIND_LEAF = 1
KIND_NODE4 = 2
KIND_NODE16 = 3
KIND_NODE48 = 4
KIND_NODE256 = 5

STATUS_HIT = 0
STATUS_MISS = 1
STATUS_FAULT = 2
STATUS_BUS_ERROR = 3
STATUS_NAMES = {STATUS_HIT: "HIT", STATUS_MISS: "MISS", STATUS_FAULT: "FAULT", STATUS_BUS_ERROR: "BUS_ERROR"}

REGION_ONCHIP = 0
REGION_OFFCHIP = 1
REGION_NONE = 2

NODE_LINES = {KIND_LEAF: 1, KIND_NODE4: 1, KIND_NODE16: 3, KIND_NODE48: 15, KIND_NODE256: 33}
NODE_CAPACITY = {KIND_NODE4: 4, KIND_NODE16: 16, KIND_NODE48: 48, KIND_NODE256: 256}
EMPTY_LINE = bytes(LINE_BYTES)


# child pointers

def make_pointer(kind, line):
    return ((kind & 7) << LINE_BITS) | (line & LINE_MASK)


def pointer_kind(pointer):
    return (pointer >> LINE_BITS) & 7


def pointer_line(pointer):
    return pointer & LINE_MASK


# regions

class Region:
    def __init__(self, onchip_base=0, offchip_low=0x800, offchip_high=LINE_MASK, axi_high=0):
        self.onchip_base = onchip_base & 0x3FFFF
        self.offchip_low = offchip_low & LINE_MASK
        self.offchip_high = offchip_high & LINE_MASK
        self.axi_high = axi_high & 0x3F

    def onchip_line(self, number):
        return (self.onchip_base << ONCHIP_BITS) | number


def region_of(line, region):
    if line >> ONCHIP_BITS == region.onchip_base:
        return REGION_ONCHIP
    if region.offchip_low <= line <= region.offchip_high:
        return REGION_OFFCHIP
    return REGION_NONE


def onchip_number(line):
    return line & (ONCHIP_LINES - 1)


def bank_of(line):
    return line & (BANKS - 1)


def row_of(line):
    return onchip_number(line) >> 3


def axi_address(line, region):
    return (region.axi_high << 34) | (line << 5)


# line and key conversion

def line_to_int(data):
    return int.from_bytes(data, "little")


def int_to_line(value):
    return value.to_bytes(LINE_BYTES, "little")


def key_to_int(key):
    return int.from_bytes(key, "big")


def int_to_key(value):
    return value.to_bytes(KEY_BYTES, "big")


def line_word(data, index):
    return int.from_bytes(data[4 * index:4 * index + 4], "little")


def put_word(line, index, value):
    line[4 * index:4 * index + 4] = value.to_bytes(4, "little")


# node formats

def encode_header(prefix_length, count, prefix):
    line = bytearray(LINE_BYTES)
    line[0] = prefix_length
    line[1] = count
    stored = bytes(prefix[:PREFIX_STORED])
    line[2:2 + len(stored)] = stored
    return line


def decode_header(data):
    prefix_length = data[0]
    count = data[1]
    prefix = bytes(data[2:2 + min(prefix_length, PREFIX_STORED)])
    return prefix_length, count, prefix


def encode_pointer_line(pointers):
    line = bytearray(LINE_BYTES)
    for index, pointer in enumerate(pointers):
        put_word(line, index, pointer)
    return bytes(line)


def decode_pointer_line(data):
    return [line_word(data, index) for index in range(8)]


def encode_node4(prefix_length, prefix, keys, pointers, count=None):
    if count is None:
        count = len(keys)
    line = encode_header(prefix_length, count, prefix)
    for slot, key_byte in enumerate(keys):
        line[10 + slot] = key_byte
    for slot, pointer in enumerate(pointers):
        put_word(line, 4 + slot, pointer)
    return bytes(line)


def decode_node4(data):
    prefix_length, count, prefix = decode_header(data)
    keys = list(data[10:14])
    pointers = [line_word(data, 4 + slot) for slot in range(4)]
    return prefix_length, count, prefix, keys, pointers


def encode_node16_keys(prefix_length, prefix, keys, count=None):
    if count is None:
        count = len(keys)
    line = encode_header(prefix_length, count, prefix)
    for slot, key_byte in enumerate(keys):
        line[16 + slot] = key_byte
    return bytes(line)


def decode_node16_keys(data):
    prefix_length, count, prefix = decode_header(data)
    return prefix_length, count, prefix, list(data[16:32])


def encode_node16(prefix_length, prefix, keys, pointers, count=None):
    slots = list(pointers) + [0] * (16 - len(pointers))
    return [encode_node16_keys(prefix_length, prefix, keys, count),
            encode_pointer_line(slots[0:8]),
            encode_pointer_line(slots[8:16])]


def encode_node48(prefix_length, prefix, index, pointers, count=None):
    if count is None:
        count = sum(1 for entry in index if entry)
    lines = [bytes(encode_header(prefix_length, count, prefix))]
    for part in range(8):
        lines.append(bytes(index[32 * part:32 * part + 32]))
    slots = list(pointers) + [0] * (48 - len(pointers))
    for part in range(6):
        lines.append(encode_pointer_line(slots[8 * part:8 * part + 8]))
    return lines


def decode_node48(lines):
    prefix_length, count, prefix = decode_header(lines[0])
    index = b"".join(lines[1:9])
    pointers = []
    for part in range(6):
        pointers += decode_pointer_line(lines[9 + part])
    return prefix_length, count, prefix, list(index), pointers


def encode_node256(prefix_length, prefix, pointers, count=None):
    if count is None:
        count = min(sum(1 for pointer in pointers if pointer_kind(pointer) != KIND_EMPTY), 255)
    lines = [bytes(encode_header(prefix_length, count, prefix))]
    for part in range(32):
        lines.append(encode_pointer_line(pointers[8 * part:8 * part + 8]))
    return lines


def decode_node256(lines):
    prefix_length, count, prefix = decode_header(lines[0])
    pointers = []
    for part in range(32):
        pointers += decode_pointer_line(lines[1 + part])
    return prefix_length, count, prefix, pointers


def encode_leaf(key, value):
    line = bytearray(LINE_BYTES)
    line[0:16] = key
    line[16:21] = (value & VALUE_MASK).to_bytes(5, "little")
    return bytes(line)


def decode_leaf(data):
    return bytes(data[0:16]), int.from_bytes(data[16:21], "little") & VALUE_MASK


# memory images

class Memory:
    def __init__(self, region):
        self.region = region
        self.onchip = [EMPTY_LINE] * ONCHIP_LINES
        self.offchip = [EMPTY_LINE] * OFFCHIP_WINDOW

    def in_window(self, line):
        return 0 <= line - self.region.offchip_low < OFFCHIP_WINDOW

    def write(self, line, data):
        where = region_of(line, self.region)
        if where == REGION_ONCHIP:
            self.onchip[onchip_number(line)] = bytes(data)
        elif where == REGION_OFFCHIP and self.in_window(line):
            self.offchip[line - self.region.offchip_low] = bytes(data)
        else:
            raise ValueError("line %#x is outside both images" % line)

    def read(self, line):
        if region_of(line, self.region) == REGION_ONCHIP:
            return self.onchip[onchip_number(line)]
        return self.offchip[line - self.region.offchip_low]


# lookup walk

Result = namedtuple("Result", "status value lines")


class _WalkEnd(Exception):
    def __init__(self, status, value):
        super().__init__(status, value)
        self.status = status
        self.value = value


def lookup(memory, root, key):
    lines = []

    def fetch(address):
        address &= LINE_MASK
        where = region_of(address, memory.region)
        if where == REGION_NONE:
            raise _WalkEnd(STATUS_FAULT, address)
        lines.append(address)
        if where == REGION_OFFCHIP and not memory.in_window(address):
            raise _WalkEnd(STATUS_BUS_ERROR, address)
        return memory.read(address)

    pointer = root
    depth = 0
    try:
        while True:
            kind = pointer_kind(pointer)
            base = pointer_line(pointer)
            if kind == KIND_EMPTY:
                return Result(STATUS_MISS, 0, lines)
            if kind > KIND_NODE256:
                return Result(STATUS_FAULT, base, lines)
            data = fetch(base)

            # leaf
            if kind == KIND_LEAF:
                stored_key, value = decode_leaf(data)
                if stored_key == bytes(key):
                    return Result(STATUS_HIT, value, lines)
                return Result(STATUS_MISS, 0, lines)

            # header: prefix, then the branch byte
            prefix_length, count, prefix = decode_header(data)
            if depth + prefix_length > 15:
                return Result(STATUS_FAULT, base, lines)
            if prefix != bytes(key[depth:depth + len(prefix)]):
                return Result(STATUS_MISS, 0, lines)
            branch = key[depth + prefix_length]
            depth += prefix_length + 1

            if kind == KIND_NODE4:
                keys = data[10:10 + min(count, 4)]
                if branch not in keys:
                    return Result(STATUS_MISS, 0, lines)
                pointer = line_word(data, 4 + keys.index(branch))
            elif kind == KIND_NODE16:
                keys = data[16:16 + min(count, 16)]
                if branch not in keys:
                    return Result(STATUS_MISS, 0, lines)
                slot = keys.index(branch)
                pointer = line_word(fetch(base + 1 + (slot >> 3)), slot & 7)
            elif kind == KIND_NODE48:
                index_line = (base + 1 + (branch >> 5)) & LINE_MASK
                entry = fetch(index_line)[branch & 31]
                if entry == 0:
                    return Result(STATUS_MISS, 0, lines)
                if entry > 48:
                    return Result(STATUS_FAULT, index_line, lines)
                slot = entry - 1
                pointer = line_word(fetch(base + 9 + (slot >> 3)), slot & 7)
            else:
                pointer = line_word(fetch(base + 1 + (branch >> 3)), branch & 7)
    except _WalkEnd as end:
        return Result(end.status, end.value, lines)


# tree objects

class Leaf:
    kind = KIND_LEAF

    def __init__(self, key, value):
        self.key = bytes(key)
        self.value = value & VALUE_MASK
        self.base = None

    def size(self):
        return 1


class Inner:
    def __init__(self, kind, prefix, children=None, slots=None):
        self.kind = kind
        self.prefix = bytes(prefix)
        self.children = dict(children or {})
        self.slots = dict(slots or {})
        self.base = None

    def size(self):
        return NODE_LINES[self.kind]

    def copy(self):
        return Inner(self.kind, self.prefix, self.children, self.slots)

    def order(self):
        if self.kind == KIND_NODE48:
            return sorted(self.children, key=lambda branch: self.slots[branch])
        return sorted(self.children)

    def slot_of(self, branch):
        if self.kind == KIND_NODE48:
            return self.slots[branch]
        if self.kind == KIND_NODE256:
            return branch
        return self.order().index(branch)

    def add(self, branch, child):
        if len(self.children) == NODE_CAPACITY[self.kind]:
            self.kind += 1
            if self.kind == KIND_NODE48:
                self.slots = {byte: slot for slot, byte in enumerate(sorted(self.children))}
        self.children[branch] = child
        if self.kind == KIND_NODE48:
            used = set(self.slots.values())
            self.slots[branch] = min(slot for slot in range(48) if slot not in used)


def pointer_to(node):
    if node is None:
        return 0
    return make_pointer(node.kind, node.base)


def node_lines(node):
    if isinstance(node, Leaf):
        return [encode_leaf(node.key, node.value)]
    prefix_length = len(node.prefix)
    order = node.order()
    pointers = [pointer_to(node.children[branch]) for branch in order]
    if node.kind == KIND_NODE4:
        return [encode_node4(prefix_length, node.prefix, order, pointers)]
    if node.kind == KIND_NODE16:
        return encode_node16(prefix_length, node.prefix, order, pointers)
    if node.kind == KIND_NODE48:
        index = [0] * 256
        slots = [0] * 48
        for branch in order:
            index[branch] = node.slots[branch] + 1
            slots[node.slots[branch]] = pointer_to(node.children[branch])
        return encode_node48(prefix_length, node.prefix, index, slots)
    slots = [0] * 256
    for branch in order:
        slots[branch] = pointer_to(node.children[branch])
    return encode_node256(prefix_length, node.prefix, slots)


def pointer_line_of(node, branch):
    slot = node.slot_of(branch)
    if node.kind == KIND_NODE4:
        return 0
    if node.kind == KIND_NODE16:
        return 1 + (slot >> 3)
    if node.kind == KIND_NODE48:
        return 9 + (slot >> 3)
    return 1 + (branch >> 3)


def common_length(first, second):
    length = 0
    while length < len(first) and first[length] == second[length]:
        length += 1
    return length


def insert(node, key, value, depth=0):
    """Return the subtree with key inserted, leaving every existing node unchanged."""
    key = bytes(key)
    if node is None:
        return Leaf(key, value)

    # leaf: replace the value or split into a node4
    if isinstance(node, Leaf):
        if node.key == key:
            return Leaf(key, value)
        shared = common_length(node.key[depth:], key[depth:])
        split = Inner(KIND_NODE4, key[depth:depth + shared])
        split.add(node.key[depth + shared], node)
        split.add(key[depth + shared], Leaf(key, value))
        return split

    # prefix mismatch: a node4 above a shortened copy
    shared = common_length(node.prefix, key[depth:depth + len(node.prefix)])
    if shared < len(node.prefix):
        lower = node.copy()
        lower.prefix = node.prefix[shared + 1:]
        split = Inner(KIND_NODE4, node.prefix[:shared])
        split.add(node.prefix[shared], lower)
        split.add(key[depth + shared], Leaf(key, value))
        return split

    # branch: add a child or descend
    branch = key[depth + len(node.prefix)]
    updated = node.copy()
    if branch in node.children:
        updated.children[branch] = insert(node.children[branch], key, value, depth + len(node.prefix) + 1)
    else:
        updated.add(branch, Leaf(key, value))
    return updated


def walk_tree(node, depth=0, level=0):
    """Yield (node, depth, level) in post-order, children before their parent."""
    if isinstance(node, Inner):
        below = depth + len(node.prefix) + 1
        for branch in node.order():
            yield from walk_tree(node.children[branch], below, level + 1)
    if node is not None:
        yield node, depth, level


def tree_get(node, key):
    depth = 0
    while isinstance(node, Inner):
        if node.prefix != bytes(key[depth:depth + len(node.prefix)]):
            return None
        depth += len(node.prefix)
        node = node.children.get(key[depth])
        depth += 1
    if node is not None and node.key == bytes(key):
        return node.value
    return None


# line allocation

class Allocator:
    def __init__(self, region, rng=None):
        self.region = region
        self.rng = rng or random.Random(0)
        self.onchip = [region.onchip_line(number) for number in range(ONCHIP_LINES)]
        self.offchip = [region.offchip_low + index for index in range(OFFCHIP_WINDOW)
                        if region_of(region.offchip_low + index, region) == REGION_OFFCHIP]
        self.usable = set(self.onchip) | set(self.offchip)
        self.free = set(self.usable)
        self.straddles = []

    def fits(self, base, size):
        return all((base + index) in self.free for index in range(size))

    def claim(self, base, size):
        for index in range(size):
            self.free.remove(base + index)
        return base

    def release(self, base, size):
        for index in range(size):
            self.free.add(base + index)

    def take(self, size, where=REGION_ONCHIP, bank=None, spread=False):
        lines = self.onchip if where == REGION_ONCHIP else self.offchip
        if bank is not None:
            lines = [line for line in lines if bank_of(line) == bank]
        if spread:
            for _ in range(64):
                base = self.rng.choice(lines)
                if self.fits(base, size):
                    return self.claim(base, size)
        for base in lines:
            if self.fits(base, size):
                return self.claim(base, size)
        raise MemoryError("no %d free lines in region %d bank %s" % (size, where, bank))

    def take_straddle(self, size):
        """Claim lines for a node that crosses between the on-chip and off-chip regions, or return None."""
        candidates = []
        for line in sorted(self.usable):
            after = line + 1
            if after not in self.usable:
                continue
            if region_of(line, self.region) == region_of(after, self.region):
                continue
            candidates += [base for base in range(line - size + 2, line + 1) if self.fits(base, size)]
        if not candidates:
            return None
        base = self.rng.choice(candidates)
        self.straddles.append(base)
        return self.claim(base, size)


# trees in memory

Write = namedtuple("Write", "line data")
RootWrite = namedtuple("RootWrite", "pointer")


class Tree:
    def __init__(self, region, policy, rng=None):
        self.region = region
        self.policy = policy
        self.allocator = Allocator(region, rng)
        self.root = None

    def insert(self, key, value):
        self.root = insert(self.root, key, value)

    def get(self, key):
        return tree_get(self.root, key)

    def root_pointer(self):
        return pointer_to(self.root)

    def place(self, node, depth=0, level=0):
        """Place every node below node that has no lines yet and return their line writes, children first."""
        fresh = [(item, item_level) for item, _, item_level in walk_tree(node, depth, level) if item.base is None]

        # large nodes first, so that scattered small ones cannot fragment the lines
        for item, item_level in sorted(fresh, key=lambda entry: -entry[0].size()):
            item.base = self.policy(item, item_level, self.allocator)

        writes = []
        for item, _ in fresh:
            for offset, data in enumerate(node_lines(item)):
                writes.append(Write(item.base + offset, data))
        return writes

    def layout(self):
        return self.place(self.root)

    def memory(self):
        memory = Memory(self.region)
        for node, _, _ in walk_tree(self.root):
            for offset, data in enumerate(node_lines(node)):
                memory.write(node.base + offset, data)
        return memory

    def insert_writes(self, key, value):
        """Insert key into a placed tree as firmware would, and return (writes, freed lines).

        New nodes and copies of changed multi-line nodes are written first, then the one line
        (or the root register) that links them in. The freed lines may be reused only after every
        lookup accepted before the last write has returned its result.
        """
        key = bytes(key)
        parent = None
        branch = None
        node = self.root
        depth = 0
        level = 0
        while isinstance(node, Inner):
            prefix = key[depth:depth + len(node.prefix)]
            if prefix != node.prefix or key[depth + len(node.prefix)] not in node.children:
                break
            parent = node
            branch = key[depth + len(node.prefix)]
            depth += len(node.prefix) + 1
            level += 1
            node = node.children[branch]

        replacement = insert(node, key, value, depth)
        freed = []

        # a one-line node of unchanged kind is rewritten in place, its new leaf first
        if node is not None and replacement.kind == node.kind and node.size() == 1:
            replacement.base = node.base
            writes = self.place(replacement, depth, level)
            writes.append(Write(node.base, node_lines(replacement)[0]))
            self.link(parent, branch, replacement)
            return writes, freed

        writes = self.place(replacement, depth, level)
        if node is not None and replacement is not node and not self.reachable(replacement, node):
            freed = [node.base + offset for offset in range(node.size())]
        self.link(parent, branch, replacement)
        if parent is None:
            writes.append(RootWrite(pointer_to(replacement)))
        else:
            line = pointer_line_of(parent, branch)
            writes.append(Write(parent.base + line, node_lines(parent)[line]))
        return writes, freed

    def link(self, parent, branch, node):
        if parent is None:
            self.root = node
        else:
            parent.children[branch] = node

    @staticmethod
    def reachable(top, target):
        return any(item is target for item, _, _ in walk_tree(top))


def apply_writes(memory, writes, root):
    """Apply line and root writes to memory and return the final root pointer."""
    for write in writes:
        if isinstance(write, RootWrite):
            root = write.pointer
        else:
            memory.write(write.line, write.data)
    return root
