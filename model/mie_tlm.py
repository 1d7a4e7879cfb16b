#!/usr/bin/env python3
# ============================================================================
# mie_tlm.py
# Transaction-level model of the integrity engine
# ============================================================================

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mie_crypto as crypto

LINE_MASK = (1 << 34) - 1
ZERO_LINE = 0
SETS = 128
WAYS = 4
ROOTS = 256
NODE_OFFSETS = (
    1 << 26,
    1 << 27,
    (1 << 27) + (1 << 23),
    (1 << 27) + (1 << 23) + (1 << 20),
    (1 << 27) + (1 << 23) + (1 << 20) + (1 << 17),
    (1 << 27) + (1 << 23) + (1 << 20) + (1 << 17) + (1 << 14),
    (1 << 27) + (1 << 23) + (1 << 20) + (1 << 17) + (1 << 14) + (1 << 11),
)
MAC_KIND = 7

STATUS_BITS = ("tree_error", "write_dropped", "range_error", "axi_error",
               "load_rejected")


class NodeFailure(Exception):
    pass


class CacheLine:
    def __init__(self, key, values):
        self.key = key
        self.values = list(values)
        self.dirty = False


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------


class MieTlm:
    """One request at a time, each run to completion.

    Keys are (kind, index): kind 0 to 6 is a node level, kind 7 a MAC line.
    The memory image maps a 34-bit line address to a 512-bit integer.
    """

    def __init__(self, key128, hpow, region_base=0, meta_base=1 << 32,
                 depth=2, memory=None):
        self.memory = {} if memory is None else memory
        self.status = dict((name, False) for name in STATUS_BITS)
        self.data_reads = []
        self.meta_reads = []
        self.forwarded_updates = 0
        self.forward_direct = True
        self.base_rule = False
        self.victims = []
        self.load(key128, hpow, region_base, meta_base, depth)

    # -- session ------------------------------------------------------------

    def load(self, key128, hpow, region_base, meta_base, depth):
        self.key = key128
        self.hpow = list(hpow)
        self.region_base = region_base & LINE_MASK
        self.meta_base = meta_base & LINE_MASK
        self.depth = min(max(depth, 1), 7)
        self.roots = [0] * ROOTS
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.round_robin = [0] * SETS
        self.pinned = set()
        self.held = None

    def reset(self):
        for name in STATUS_BITS:
            self.status[name] = False
        self.base_rule = False
        self.load(self.key, self.hpow, self.region_base, self.meta_base,
                  self.depth)

    # -- addresses ----------------------------------------------------------

    def line_number(self, address):
        return ((address >> 6) - self.region_base) & LINE_MASK

    def data_address(self, line):
        return (self.region_base + line) & LINE_MASK

    def meta_address(self, key):
        kind, index = key
        if kind == MAC_KIND:
            return (self.meta_base + index) & LINE_MASK
        return (self.meta_base + NODE_OFFSETS[kind] + index) & LINE_MASK

    def in_region(self, line):
        return line < 256 * 8 ** self.depth

    @staticmethod
    def set_of(key):
        kind, index = key
        if kind == MAC_KIND or kind == 0:
            return index & 0x7F
        return (index & 0x7F) ^ ((kind & 7) << 4)

    # -- cache --------------------------------------------------------------

    def lookup(self, key):
        for entry in self.sets[self.set_of(key)]:
            if entry is not None and entry.key == key:
                return entry
        return None

    def choose_victim(self, set_index):
        ways = self.sets[set_index]
        for way, entry in enumerate(ways):
            if entry is None:
                return way
        for step in range(WAYS):
            way = (self.round_robin[set_index] + step) % WAYS
            if ways[way].key not in self.pinned:
                self.round_robin[set_index] = (way + 1) % WAYS
                return way
        raise RuntimeError("every way of set %d pinned" % set_index)

    def install(self, key, values):
        if self.lookup(key) is not None:
            raise RuntimeError("line %r filled twice" % (key,))
        set_index = self.set_of(key)
        way = self.choose_victim(set_index)
        self.held = (key, list(values))
        victim = self.sets[set_index][way]
        self.sets[set_index][way] = None
        if victim is not None:
            self.victims.append(victim.key)
        if victim is not None and victim.dirty:
            self.write_back(victim)
        key, values = self.held
        self.held = None
        self.sets[set_index][way] = CacheLine(key, values)
        return self.sets[set_index][way]

    # -- counters -----------------------------------------------------------

    def parent_of(self, key):
        kind, index = key
        if kind == self.depth - 1:
            return None, index
        return (kind + 1, index >> 3), index & 7

    def parent_counter(self, key):
        parent, slot = self.parent_of(key)
        if parent is None:
            return self.roots[slot]
        entry = self.lookup(parent)
        if entry is None:
            raise RuntimeError("parent of %r not cached" % (key,))
        return entry.values[slot]

    def fetch_node(self, key, counter):
        if counter == 0:
            return [0] * 8
        kind, index = key
        address = self.meta_address(key)
        self.meta_reads.append(address)
        counters, stored = crypto.unpack_node(self.memory.get(address, 0))
        expected = crypto.node_mac(self.key, self.hpow, counters, kind,
                                   counter, index)
        if stored != expected:
            raise NodeFailure(key)
        return counters

    def store_node(self, key, counters, counter):
        kind, index = key
        value = crypto.node_mac(self.key, self.hpow, counters, kind,
                                counter, index)
        self.memory[self.meta_address(key)] = crypto.pack_node(counters,
                                                               value)

    # -- eviction -----------------------------------------------------------

    def write_back(self, victim):
        if victim.key[0] == MAC_KIND:
            self.memory[self.meta_address(victim.key)] = \
                crypto.pack_mac_line(victim.values)
            return
        parent, slot = self.parent_of(victim.key)
        if parent is None:
            self.roots[slot] = (self.roots[slot] + 1) & crypto.MASK_56
            self.store_node(victim.key, victim.values, self.roots[slot])
            return
        entry = self.lookup(parent)
        if entry is not None:
            entry.values[slot] = (entry.values[slot] + 1) & crypto.MASK_56
            entry.dirty = True
            self.store_node(victim.key, victim.values, entry.values[slot])
            return
        try:
            counter = self.direct_update(parent, slot)
        except NodeFailure:
            self.status["tree_error"] = True
            return
        self.store_node(victim.key, victim.values, counter)

    def direct_update(self, key, slot):
        # Missing nodes from the parent up to the nearest cached ancestor
        path = [(key, slot)]
        while True:
            parent, parent_slot = self.parent_of(path[-1][0])
            if parent is None or self.lookup(parent) is not None:
                break
            path.append((parent, parent_slot))
        top, top_slot = self.parent_of(path[-1][0])
        entry = None if top is None else self.lookup(top)
        old = self.roots[top_slot] if entry is None else entry.values[top_slot]

        # First pass, which raises on a failing node before anything changes
        counter = old
        for node, node_slot in reversed(path):
            counter = self.fetch_node(node, counter)[node_slot]

        # Second pass
        new = (old + 1) & crypto.MASK_56
        if entry is None:
            self.roots[top_slot] = new
        else:
            entry.values[top_slot] = new
            entry.dirty = True
        for node, node_slot in reversed(path):
            counters = self.fetch_node(node, old)
            old = counters[node_slot]
            counters[node_slot] = (old + 1) & crypto.MASK_56
            self.store_node(node, counters, new)
            new = counters[node_slot]
            # The node held for a fill takes the rewritten copy
            if (self.forward_direct and self.held is not None and
                    self.held[0] == node):
                self.held = (node, list(counters))
                self.forwarded_updates += 1
        return new

    # -- ordering rule ------------------------------------------------------

    def order_stall(self, write, line, entry, replay=False):
        """True when a request at S4 waits for one ordering-table entry.

        entry is ("fill", group, slot) or ("eviction", group).
        """
        if entry[1] != line >> 3:
            return False
        if entry[0] == "eviction":
            return True
        if replay:
            return False
        return self.base_rule or write or entry[2] == line & 7

    def present(self, group):
        return (self.lookup((0, group)) is not None and
                self.lookup((MAC_KIND, group)) is not None)

    # -- walk ---------------------------------------------------------------

    def walk(self, group):
        leaf = (0, group)
        mac_key = (MAC_KIND, group)
        self.pinned = {leaf, mac_key}
        try:
            if self.lookup(leaf) is None:
                path = [leaf]
                while True:
                    parent, _ = self.parent_of(path[-1])
                    if parent is None or self.lookup(parent) is not None:
                        break
                    path.append(parent)
                for key in reversed(path):
                    counters = self.fetch_node(key, self.parent_counter(key))
                    self.install(key, counters)
            if self.lookup(mac_key) is None:
                counters = self.lookup(leaf).values
                if any(counters):
                    address = self.meta_address(mac_key)
                    self.meta_reads.append(address)
                    macs = crypto.unpack_mac_line(self.memory.get(address, 0))
                else:
                    macs = [0] * 8
                self.install(mac_key, macs)
        finally:
            self.pinned = set()
        return self.lookup(leaf), self.lookup(mac_key)

    # -- ports --------------------------------------------------------------

    def write(self, address, ciphertext):
        line = self.line_number(address)
        if not self.in_region(line):
            self.status["range_error"] = True
            return False
        try:
            leaf, mac_line = self.walk(line >> 3)
        except NodeFailure:
            self.status["tree_error"] = True
            self.status["write_dropped"] = True
            return False
        slot = line & 7
        counter = (leaf.values[slot] + 1) & crypto.MASK_56
        leaf.values[slot] = counter
        leaf.dirty = True
        self.memory[self.data_address(line)] = ciphertext
        mac_line.values[slot] = crypto.data_mac(self.key, self.hpow,
                                                ciphertext, counter, line)
        mac_line.dirty = True
        return True

    def read(self, address, tag=0, rresp_error=False):
        line = self.line_number(address)
        if not self.in_region(line):
            return tag, ZERO_LINE, True
        try:
            leaf, mac_line = self.walk(line >> 3)
        except NodeFailure:
            self.status["tree_error"] = True
            return tag, ZERO_LINE, True
        slot = line & 7
        counter = leaf.values[slot]
        if counter == 0:
            return tag, ZERO_LINE, False
        self.data_reads.append(self.data_address(line))
        ciphertext = self.memory.get(self.data_address(line), 0)
        expected = crypto.data_mac(self.key, self.hpow, ciphertext, counter,
                                   line)
        if rresp_error or expected != mac_line.values[slot]:
            return tag, ZERO_LINE, True
        return tag, ciphertext, False

    # -- checks on the image ------------------------------------------------

    def evict_all(self):
        # Leaves first, so that a parent is still cached for its children
        entries = [entry for ways in self.sets for entry in ways if entry]
        entries.sort(key=lambda entry: (entry.key[0] == MAC_KIND,
                                        entry.key[0]))
        for entry in entries:
            set_index = self.set_of(entry.key)
            way = self.sets[set_index].index(entry)
            self.sets[set_index][way] = None
            if entry.dirty:
                self.write_back(entry)

    def tree_verifies(self, line):
        # Check the path of a data line from its root, with nothing cached
        key = (self.depth - 1, line >> (3 * self.depth))
        counter = self.roots[key[1]]
        while True:
            counters = self.fetch_node(key, counter)
            kind, index = key
            if kind == 0:
                return counters[line & 7]
            shift = 3 * kind
            child = (kind - 1, line >> shift)
            counter = counters[child[1] & 7]
            key = child


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, label):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s" % label)


def engine(generator, depth=2, memory=None):
    key = generator.getrandbits(128)
    hpow = crypto.hash_powers(generator.getrandbits(64))
    return MieTlm(key, hpow, region_base=0x1000, meta_base=0x4000_0000,
                  depth=depth, memory=memory)


def byte_address(tlm, line):
    return tlm.data_address(line) << 6


def flip(tlm, address, bit=0):
    tlm.memory[address] = tlm.memory.get(address, 0) ^ (1 << bit)


def tree_counts(tlm, lines):
    try:
        return [tlm.tree_verifies(line) for line in lines]
    except NodeFailure:
        return None


def check_basic(tally, generator):
    tlm = engine(generator)
    tally.check(tlm.read(byte_address(tlm, 5), 3) == (3, 0, False),
                "never-written line reads zeros")
    tally.check(tlm.data_reads == [], "never-written read issues no AR")

    first = generator.getrandbits(512)
    second = generator.getrandbits(512)
    tlm.write(byte_address(tlm, 5), first)
    tally.check(tlm.read(byte_address(tlm, 5)) == (0, first, False),
                "write then read")
    tlm.write(byte_address(tlm, 5), second)
    tally.check(tlm.read(byte_address(tlm, 5))[1:] == (second, False),
                "later write wins")
    tally.check(tlm.memory[tlm.data_address(5)] == second,
                "memory holds the later write")
    tally.check(tlm.read(byte_address(tlm, 4)) == (0, 0, False),
                "sibling line still never written")

    limit = 256 * 8 ** tlm.depth
    tally.check(tlm.read(byte_address(tlm, limit))[2], "read out of range")
    tally.check(not tlm.write(byte_address(tlm, limit), first) and
                tlm.status["range_error"], "write out of range dropped")
    tally.check(tlm.read(byte_address(tlm, 5), rresp_error=True)[1:] ==
                (0, True), "RRESP error fails the read")


def same_set_groups(count, base=3):
    return [base + 128 * index for index in range(count)]


def check_evictions(tally, generator):
    tlm = engine(generator)
    expected = {}
    # Seven groups in one set force dirty leaves and MAC lines out
    for round_number in range(3):
        for group in same_set_groups(7):
            for slot in (0, 5):
                line = group * 8 + slot
                value = generator.getrandbits(512)
                tlm.write(byte_address(tlm, line), value)
                expected[line] = value
    bad = [line for line, value in expected.items()
           if tlm.read(byte_address(tlm, line))[1:] != (value, False)]
    tally.check(not bad, "reads after evictions (%d wrong)" % len(bad))

    tlm.evict_all()
    tally.check(tree_counts(tlm, expected) == [3] * len(expected),
                "written-back tree verifies from the roots")
    before = len(tlm.meta_reads)
    bad = [line for line, value in expected.items()
           if tlm.read(byte_address(tlm, line))[1:] != (value, False)]
    tally.check(not bad, "cold reads verify (%d wrong)" % len(bad))
    tally.check(len(tlm.meta_reads) > before, "cold reads walked memory")
    tally.check(not tlm.status["tree_error"], "no tree error")


def check_parent_in_own_set(tally, generator):
    # Leaf (0, 18) and its parent (1, 2) share set 0x12 at depth 2
    tlm = engine(generator)
    tally.check(tlm.set_of((0, 18)) == tlm.set_of((1, 2)) == 0x12,
                "index function puts a leaf beside its parent")
    expected = {}
    groups = [18, 146, 17, 274, 402, 530, 19]
    for round_number in range(4):
        for group in groups:
            line = group * 8 + round_number % 8
            value = generator.getrandbits(512)
            tlm.write(byte_address(tlm, line), value)
            expected[line] = value
    bad = [line for line, value in expected.items()
           if tlm.read(byte_address(tlm, line))[1:] != (value, False)]
    tally.check(not bad, "reads with leaf and parent in one set")
    tally.check(tlm.forwarded_updates > 0,
                "direct update rewrote the node held for a fill")
    tlm.evict_all()
    counts = tree_counts(tlm, expected)
    tally.check(counts is not None and all(counts),
                "tree verifies after forwarded updates")

    # Without the forward the fill installs a stale parent, and line 8 x 18
    # reads as never written
    for forward in (True, False):
        tlm = engine(generator)
        tlm.forward_direct = forward
        for group in (18, 146, 17):
            tlm.write(byte_address(tlm, group * 8), group + 1)
        response = tlm.read(byte_address(tlm, 18 * 8))[1:]
        if forward:
            tally.check(response == (19, False), "forwarded parent keeps data")
        else:
            tally.check(response == (0, False),
                        "stale parent loses the write (as written)")


def check_tamper(tally, generator):
    tlm = engine(generator)
    lines = [8 * 40 + 1, 8 * 40 + 2, 8 * 41 + 1]
    values = dict((line, generator.getrandbits(512)) for line in lines)
    for line, value in values.items():
        tlm.write(byte_address(tlm, line), value)
    tlm.evict_all()

    flip(tlm, tlm.data_address(lines[0]), 100)
    tally.check(tlm.read(byte_address(tlm, lines[0]))[1:] == (0, True),
                "tampered data line fails")
    tally.check(tlm.read(byte_address(tlm, lines[1]))[1:] ==
                (values[lines[1]], False), "sibling of tampered line passes")
    tlm.write(byte_address(tlm, lines[0]), values[lines[0]])
    tally.check(tlm.read(byte_address(tlm, lines[0]))[1:] ==
                (values[lines[0]], False), "rewrite heals the line")

    tlm.evict_all()
    flip(tlm, tlm.meta_address((MAC_KIND, 40)), 64 * 2 + 7)
    tally.check(tlm.read(byte_address(tlm, lines[1]))[2],
                "tampered MAC slot fails")
    tally.check(not tlm.read(byte_address(tlm, lines[0]))[2],
                "other MAC slot passes")

    tlm.evict_all()
    flip(tlm, tlm.meta_address((0, 41)), 3)
    tally.check(tlm.read(byte_address(tlm, lines[2]))[1:] == (0, True),
                "tampered leaf fails its lines")
    tally.check(tlm.status["tree_error"], "leaf failure sets tree_error")
    tally.check(not tlm.write(byte_address(tlm, lines[2]), 1) and
                tlm.status["write_dropped"], "write under a failed leaf dropped")
    tally.check(not tlm.read(byte_address(tlm, lines[0]))[2],
                "other group still passes")

    tlm.reset()
    tally.check(not tlm.status["tree_error"], "reset clears the sticky bits")


def check_parent_tamper(tally, generator):
    tlm = engine(generator)
    lines = [8 * 64 + 0, 8 * 65 + 0, 8 * 72 + 0]
    for line in lines:
        tlm.write(byte_address(tlm, line), line)
    tlm.evict_all()
    flip(tlm, tlm.meta_address((1, 8)), 7)
    tally.check(tlm.read(byte_address(tlm, lines[0]))[2] and
                tlm.read(byte_address(tlm, lines[1]))[2],
                "tampered level-1 node fails every line below it")
    tally.check(tlm.read(byte_address(tlm, lines[2]))[1:] == (lines[2], False),
                "line under another level-1 node passes")


def evict(tlm, key):
    ways = tlm.sets[tlm.set_of(key)]
    entry = tlm.lookup(key)
    ways[ways.index(entry)] = None
    if entry.dirty:
        tlm.write_back(entry)


def check_direct_update(tally, generator, depth, cached_ancestor):
    # Three groups below level-1 node m. The dirty leaves of two of them are
    # evicted while m is missing, so each goes through a direct update, the
    # second one with m tampered.
    tlm = engine(generator, depth=depth)
    label = "depth %d below %s" % (
        depth, "a cached node" if cached_ancestor else "the root store")
    middle = (1, generator.randrange(256 * 8 ** (depth - 2)))
    above, _ = tlm.parent_of(middle)
    keep, update, drop = [middle[1] * 8 + slot for slot in (1, 2, 3)]

    expected = {}
    for group in (keep, update, drop):
        for slot in range(8):
            line = group * 8 + slot
            expected[line] = generator.getrandbits(512)
            tlm.write(byte_address(tlm, line), expected[line])
    tlm.evict_all()
    for group in (update, drop):
        expected[group * 8] = generator.getrandbits(512)
        tlm.write(byte_address(tlm, group * 8), expected[group * 8])

    path = [tlm.meta_address(middle)]
    evict(tlm, middle)
    if above is not None and not cached_ancestor:
        path.insert(0, tlm.meta_address(above))
        evict(tlm, above)
    tally.check(tlm.lookup(middle) is None and
                (above is not None and
                 tlm.lookup(above) is not None) == cached_ancestor and
                tlm.lookup((0, update)).dirty and tlm.lookup((0, drop)).dirty,
                "%s: dirty leaves with their parent missing" % label)

    # Update without a fault
    start = len(tlm.meta_reads)
    evict(tlm, (0, update))
    tally.check(tlm.meta_reads[start:] == path * 2,
                "%s: each missing node read in both passes" % label)
    tally.check(not tlm.status["tree_error"],
                "%s: update without a fault" % label)

    # Update whose first pass fails on m
    address = tlm.meta_address(middle)
    flip(tlm, address, 5)
    roots = list(tlm.roots)
    image = dict(tlm.memory)
    ancestor = tlm.lookup(above) if cached_ancestor else None
    counters = list(ancestor.values) if cached_ancestor else None
    start = len(tlm.meta_reads)
    evict(tlm, (0, drop))
    tally.check(tlm.status["tree_error"] and tlm.meta_reads[start:] == path,
                "%s: first pass fails on m and sets tree_error" % label)
    tally.check(tlm.roots == roots and tlm.memory == image and
                (ancestor is None or ancestor.values == counters) and
                tlm.lookup((0, drop)) is None,
                "%s: failed first pass changes nothing, victim dropped" %
                label)

    # m set right, as after a transient fault
    flip(tlm, address, 5)
    lines = [group * 8 + slot for group in (keep, update) for slot in range(8)]
    wrong = [line for line in lines
             if tlm.read(byte_address(tlm, line))[1:] !=
             (expected[line], False)]
    tally.check(not wrong, "%s: kept and updated groups verify (%d wrong)" %
                (label, len(wrong)))
    older = [drop * 8 + slot for slot in range(1, 8)]
    tally.check(all(tlm.read(byte_address(tlm, line))[1:] ==
                    (expected[line], False) for line in older) and
                tlm.read(byte_address(tlm, drop * 8))[2],
                "%s: dropped leaf's older lines verify, its newer one fails" %
                label)


def check_replay(tally, generator):
    tlm = engine(generator)
    line = 8 * 9 + 4
    tlm.write(byte_address(tlm, line), 111)
    tlm.evict_all()
    saved = dict(tlm.memory)
    tlm.write(byte_address(tlm, line), 222)
    tlm.evict_all()
    tlm.memory.clear()
    tlm.memory.update(saved)
    tally.check(tlm.read(byte_address(tlm, line))[2],
                "replayed old data and metadata fail")

    tlm = engine(generator)
    tlm.write(byte_address(tlm, line), 333)
    tlm.evict_all()
    saved = dict(tlm.memory)
    tlm.load(tlm.key, tlm.hpow, tlm.region_base, tlm.meta_base, tlm.depth)
    tally.check(tlm.read(byte_address(tlm, line)) == (0, 0, False),
                "new session reads never written")
    tlm.write(byte_address(tlm, line + 1), 444)
    tlm.memory[tlm.data_address(line)] = saved[tlm.data_address(line)]
    tlm.write(byte_address(tlm, line), 555)
    tlm.evict_all()
    tlm.memory[tlm.data_address(line)] = saved[tlm.data_address(line)]
    tally.check(tlm.read(byte_address(tlm, line))[2],
                "old session data fails after a new write")


def check_random(tally, generator, depth, operations):
    tlm = engine(generator, depth=depth)
    expected = {}
    lines = [group * 8 + slot
             for group in same_set_groups(6, base=generator.randrange(128))
             for slot in (0, 1, 7)]
    lines = [line for line in lines if tlm.in_region(line)]
    wrong = 0
    for _ in range(operations):
        line = generator.choice(lines)
        if generator.random() < 0.5:
            value = generator.getrandbits(512)
            tlm.write(byte_address(tlm, line), value)
            expected[line] = value
        else:
            response = tlm.read(byte_address(tlm, line))
            if response[1:] != (expected.get(line, 0), False):
                wrong += 1
        if generator.random() < 0.05:
            tlm.evict_all()
    tally.check(wrong == 0, "random traffic at depth %d (%d wrong)" %
                (depth, wrong))
    tlm.evict_all()
    tally.check(tree_counts(tlm, expected) is not None,
                "random traffic tree at depth %d" % depth)


# ----------------------------------------------------------------------------
# Completion order under the ordering rule
# ----------------------------------------------------------------------------


class SameSlotPass(MieTlm):
    """Wrong rule, in which reads pass every fill entry of their group."""

    def order_stall(self, write, line, entry, replay=False):
        if entry[0] == "fill" and not write and entry[1] == line >> 3:
            return False
        return MieTlm.order_stall(self, write, line, entry, replay)


def execute(tlm, request):
    write, line, value = request
    if write:
        return tlm.write(byte_address(tlm, line), value)
    return tlm.read(byte_address(tlm, line))[1:]


def pipe_order_run(tlm, requests, generator, rule_changes, passes):
    # A miss at S4 queues a walk. The walker first fills the oldest walk's
    # lines and later replays its initiator, and requests that reach S4 in
    # between meet its fill and eviction entries.
    responses = [None] * len(requests)
    walks = []
    filled = None
    evictions = []
    position = 0
    while position < len(requests) or walks or filled:
        if rule_changes and generator.random() < 0.15:
            tlm.base_rule = not tlm.base_rule
        walker_step = (position == len(requests) or
                       ((walks or filled) and generator.random() < 0.3))
        if not walker_step:
            write, line, _ = requests[position]
            fills = [("fill", other[1] >> 3, other[1] & 7)
                     for _, other in walks + ([filled] if filled else [])]
            entries = fills + evictions
            group_fill = any(entry[1] == line >> 3 for entry in fills)
            if any(tlm.order_stall(write, line, entry) for entry in entries):
                walker_step = True
            elif tlm.present(line >> 3):
                responses[position] = execute(tlm, requests[position])
                passes[0] += group_fill
                position += 1
            elif len(walks) < 4:
                walks.append((position, requests[position]))
                passes[1] += group_fill
                position += 1
            else:
                walker_step = True
        if not walker_step:
            continue

        # Walker: replay the filled walk, else fill the oldest queued one
        if filled:
            index, request = filled
            responses[index] = execute(tlm, request)
            filled = None
            evictions = []
            continue
        index, request = walks.pop(0)
        tlm.victims = []
        try:
            tlm.walk(request[1] >> 3)
        except NodeFailure:
            responses[index] = execute(tlm, request)
            continue
        evictions = [("eviction", key[1]) for key in tlm.victims
                     if key[0] in (0, MAC_KIND)]
        filled = (index, request)
    return responses


def order_case(generator, model_class):
    # Groups 3, 131 and 259 share set 3, so walks evict each other
    lines = [3 * 8 + 0, 3 * 8 + 1, 3 * 8 + 2, 131 * 8 + 0, 131 * 8 + 5,
             259 * 8 + 7]
    key = generator.getrandbits(128)
    hpow = crypto.hash_powers(generator.getrandbits(64))
    tlm = model_class(key, hpow, region_base=0x1000, meta_base=0x4000_0000,
                      depth=2)
    for line in lines:
        if generator.random() < 0.6:
            tlm.write(byte_address(tlm, line), generator.getrandbits(512))
    tlm.evict_all()
    damage = generator.random()
    if damage < 0.15:
        flip(tlm, tlm.meta_address((0, generator.choice((3, 131)))), 9)
    elif damage < 0.3:
        flip(tlm, tlm.data_address(generator.choice(lines)), 200)
    requests = []
    for number in range(12):
        write = generator.random() < 0.4
        value = generator.getrandbits(512) if write else None
        requests.append((write, generator.choice(lines), value))
    return tlm, lines, requests


def order_mismatches(generator, model_class, cases, rule_changes, passes):
    wrong = 0
    for _ in range(cases):
        tlm, lines, requests = order_case(generator, model_class)
        reference = copy.deepcopy(tlm)
        expected = [execute(reference, request) for request in requests]
        tlm.base_rule = generator.random() < 0.5 if rule_changes else False
        answered = pipe_order_run(tlm, requests, generator, rule_changes,
                                  passes)
        image = [tlm.memory.get(tlm.data_address(line)) for line in lines]
        reference_image = [reference.memory.get(reference.data_address(line))
                           for line in lines]
        if (answered != expected or image != reference_image or
                tlm.status != reference.status):
            wrong += 1
    return wrong


def check_eco_order(tally, generator):
    tlm = engine(generator)
    rows = [
        (False, 8 * 6 + 1, ("fill", 6, 1), False, True, True),
        (False, 8 * 6 + 1, ("fill", 6, 2), False, False, True),
        (True, 8 * 6 + 1, ("fill", 6, 2), False, True, True),
        (False, 8 * 6 + 1, ("fill", 7, 1), False, False, False),
        (False, 8 * 6 + 1, ("eviction", 6), False, True, True),
        (True, 8 * 6 + 1, ("eviction", 6), False, True, True),
        (True, 8 * 6 + 1, ("fill", 6, 2), True, False, False),
        (False, 8 * 6 + 1, ("eviction", 6), True, True, True),
    ]
    table = []
    for write, line, entry, replay, eco, base in rows:
        tlm.base_rule = False
        eco_stall = tlm.order_stall(write, line, entry, replay)
        tlm.base_rule = True
        base_stall = tlm.order_stall(write, line, entry, replay)
        table.append((eco_stall, base_stall) == (eco, base))
    tally.check(all(table), "ordering rule matches the outcome table")
    tlm.reset()
    tally.check(not tlm.base_rule, "core reset restores the ECO rule")

    for rule_changes in (False, True):
        passes = [0, 0]
        wrong = order_mismatches(generator, MieTlm, 150, rule_changes, passes)
        label = "base_rule toggled" if rule_changes else "ECO rule"
        tally.check(wrong == 0, "%s: reads ahead of fills of other slots "
                    "(%d of 150 cases wrong)" % (label, wrong))
        tally.check(passes[0] > 0 and passes[1] > 0,
                    "%s: reads passed fills with a hit and with a miss" %
                    label)
        print("%s: reads passed a fill entry %d times with a hit and %d "
              "times with a miss" % (label, passes[0], passes[1]))

    wrong = order_mismatches(generator, SameSlotPass, 150, False, [0, 0])
    tally.check(wrong > 0, "a read passing a fill of its own slot is caught")
    print("read passing a fill of its own slot: %d of 150 cases wrong" % wrong)


def self_test():
    tally = Tally()
    generator = random.Random(11)
    check_basic(tally, generator)
    check_evictions(tally, generator)
    check_parent_in_own_set(tally, generator)
    check_tamper(tally, generator)
    check_parent_tamper(tally, generator)
    check_replay(tally, generator)
    for depth in (1, 2, 3):
        check_random(tally, generator, depth, 150)
    check_eco_order(tally, generator)
    for depth, cached_ancestor in ((2, False), (3, False), (3, True)):
        check_direct_update(tally, generator, depth, cached_ancestor)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
