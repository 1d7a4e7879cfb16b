#!/usr/bin/env python3
# ============================================================================
# mie_crypto.py
# Reference model of pad cipher and line hash
# ============================================================================

import os
import random
import sys

MASK_56 = (1 << 56) - 1
MASK_64 = (1 << 64) - 1

KIND_DATA = 0x00
KIND_NODE = 0x10
NODE_LEVELS = 7
ADDRESS_BITS = 34

# ----------------------------------------------------------------------------
# DES tables (FIPS 46-3), bit 1 is the most significant bit
# ----------------------------------------------------------------------------

INITIAL_PERMUTATION = (
    58, 50, 42, 34, 26, 18, 10, 2,
    60, 52, 44, 36, 28, 20, 12, 4,
    62, 54, 46, 38, 30, 22, 14, 6,
    64, 56, 48, 40, 32, 24, 16, 8,
    57, 49, 41, 33, 25, 17, 9, 1,
    59, 51, 43, 35, 27, 19, 11, 3,
    61, 53, 45, 37, 29, 21, 13, 5,
    63, 55, 47, 39, 31, 23, 15, 7,
)

FINAL_PERMUTATION = (
    40, 8, 48, 16, 56, 24, 64, 32,
    39, 7, 47, 15, 55, 23, 63, 31,
    38, 6, 46, 14, 54, 22, 62, 30,
    37, 5, 45, 13, 53, 21, 61, 29,
    36, 4, 44, 12, 52, 20, 60, 28,
    35, 3, 43, 11, 51, 19, 59, 27,
    34, 2, 42, 10, 50, 18, 58, 26,
    33, 1, 41, 9, 49, 17, 57, 25,
)

EXPANSION = (
    32, 1, 2, 3, 4, 5,
    4, 5, 6, 7, 8, 9,
    8, 9, 10, 11, 12, 13,
    12, 13, 14, 15, 16, 17,
    16, 17, 18, 19, 20, 21,
    20, 21, 22, 23, 24, 25,
    24, 25, 26, 27, 28, 29,
    28, 29, 30, 31, 32, 1,
)

PERMUTATION = (
    16, 7, 20, 21,
    29, 12, 28, 17,
    1, 15, 23, 26,
    5, 18, 31, 10,
    2, 8, 24, 14,
    32, 27, 3, 9,
    19, 13, 30, 6,
    22, 11, 4, 25,
)

PERMUTED_CHOICE_1 = (
    57, 49, 41, 33, 25, 17, 9,
    1, 58, 50, 42, 34, 26, 18,
    10, 2, 59, 51, 43, 35, 27,
    19, 11, 3, 60, 52, 44, 36,
    63, 55, 47, 39, 31, 23, 15,
    7, 62, 54, 46, 38, 30, 22,
    14, 6, 61, 53, 45, 37, 29,
    21, 13, 5, 28, 20, 12, 4,
)

PERMUTED_CHOICE_2 = (
    14, 17, 11, 24, 1, 5,
    3, 28, 15, 6, 21, 10,
    23, 19, 12, 4, 26, 8,
    16, 7, 27, 20, 13, 2,
    41, 52, 31, 37, 47, 55,
    30, 40, 51, 45, 33, 48,
    44, 49, 39, 56, 34, 53,
    46, 42, 50, 36, 29, 32,
)

SHIFTS = (1, 1, 2, 2, 2, 2, 2, 2, 1, 2, 2, 2, 2, 2, 2, 1)

# Four rows of sixteen per box, the outer input bits select the row
SBOXES = (
    (
        (14, 4, 13, 1, 2, 15, 11, 8, 3, 10, 6, 12, 5, 9, 0, 7),
        (0, 15, 7, 4, 14, 2, 13, 1, 10, 6, 12, 11, 9, 5, 3, 8),
        (4, 1, 14, 8, 13, 6, 2, 11, 15, 12, 9, 7, 3, 10, 5, 0),
        (15, 12, 8, 2, 4, 9, 1, 7, 5, 11, 3, 14, 10, 0, 6, 13),
    ),
    (
        (15, 1, 8, 14, 6, 11, 3, 4, 9, 7, 2, 13, 12, 0, 5, 10),
        (3, 13, 4, 7, 15, 2, 8, 14, 12, 0, 1, 10, 6, 9, 11, 5),
        (0, 14, 7, 11, 10, 4, 13, 1, 5, 8, 12, 6, 9, 3, 2, 15),
        (13, 8, 10, 1, 3, 15, 4, 2, 11, 6, 7, 12, 0, 5, 14, 9),
    ),
    (
        (10, 0, 9, 14, 6, 3, 15, 5, 1, 13, 12, 7, 11, 4, 2, 8),
        (13, 7, 0, 9, 3, 4, 6, 10, 2, 8, 5, 14, 12, 11, 15, 1),
        (13, 6, 4, 9, 8, 15, 3, 0, 11, 1, 2, 12, 5, 10, 14, 7),
        (1, 10, 13, 0, 6, 9, 8, 7, 4, 15, 14, 3, 11, 5, 2, 12),
    ),
    (
        (7, 13, 14, 3, 0, 6, 9, 10, 1, 2, 8, 5, 11, 12, 4, 15),
        (13, 8, 11, 5, 6, 15, 0, 3, 4, 7, 2, 12, 1, 10, 14, 9),
        (10, 6, 9, 0, 12, 11, 7, 13, 15, 1, 3, 14, 5, 2, 8, 4),
        (3, 15, 0, 6, 10, 1, 13, 8, 9, 4, 5, 11, 12, 7, 2, 14),
    ),
    (
        (2, 12, 4, 1, 7, 10, 11, 6, 8, 5, 3, 15, 13, 0, 14, 9),
        (14, 11, 2, 12, 4, 7, 13, 1, 5, 0, 15, 10, 3, 9, 8, 6),
        (4, 2, 1, 11, 10, 13, 7, 8, 15, 9, 12, 5, 6, 3, 0, 14),
        (11, 8, 12, 7, 1, 14, 2, 13, 6, 15, 0, 9, 10, 4, 5, 3),
    ),
    (
        (12, 1, 10, 15, 9, 2, 6, 8, 0, 13, 3, 4, 14, 7, 5, 11),
        (10, 15, 4, 2, 7, 12, 9, 5, 6, 1, 13, 14, 0, 11, 3, 8),
        (9, 14, 15, 5, 2, 8, 12, 3, 7, 0, 4, 10, 1, 13, 11, 6),
        (4, 3, 2, 12, 9, 5, 15, 10, 11, 14, 1, 7, 6, 0, 8, 13),
    ),
    (
        (4, 11, 2, 14, 15, 0, 8, 13, 3, 12, 9, 7, 5, 10, 6, 1),
        (13, 0, 11, 7, 4, 9, 1, 10, 14, 3, 5, 12, 2, 15, 8, 6),
        (1, 4, 11, 13, 12, 3, 7, 14, 10, 15, 6, 8, 0, 5, 9, 2),
        (6, 11, 13, 8, 1, 4, 10, 7, 9, 5, 0, 15, 14, 2, 3, 12),
    ),
    (
        (13, 2, 8, 4, 6, 15, 11, 1, 10, 9, 3, 14, 5, 0, 12, 7),
        (1, 15, 13, 8, 10, 3, 7, 4, 12, 5, 6, 11, 0, 14, 9, 2),
        (7, 11, 4, 1, 9, 12, 14, 2, 0, 6, 10, 13, 15, 3, 5, 8),
        (2, 1, 14, 7, 4, 10, 8, 13, 15, 12, 9, 0, 3, 5, 6, 11),
    ),
)

# ----------------------------------------------------------------------------
# DES
# ----------------------------------------------------------------------------


def permute(value, table, width):
    result = 0
    for position in table:
        result = (result << 1) | ((value >> (width - position)) & 1)
    return result


def rotate_left_28(value, amount):
    return ((value << amount) | (value >> (28 - amount))) & 0xFFFFFFF


def round_keys(key):
    selected = permute(key, PERMUTED_CHOICE_1, 64)
    c_half = selected >> 28
    d_half = selected & 0xFFFFFFF
    keys = []
    for shift in SHIFTS:
        c_half = rotate_left_28(c_half, shift)
        d_half = rotate_left_28(d_half, shift)
        keys.append(permute((c_half << 28) | d_half, PERMUTED_CHOICE_2, 56))
    return keys


def feistel(right, round_key):
    mixed = permute(right, EXPANSION, 32) ^ round_key
    substituted = 0
    for box in range(8):
        chunk = (mixed >> (42 - 6 * box)) & 0x3F
        row = ((chunk >> 4) & 2) | (chunk & 1)
        column = (chunk >> 1) & 0xF
        substituted = (substituted << 4) | SBOXES[box][row][column]
    return permute(substituted, PERMUTATION, 32)


def des_block(block, keys):
    state = permute(block, INITIAL_PERMUTATION, 64)
    left = state >> 32
    right = state & 0xFFFFFFFF
    for round_key in keys:
        left, right = right, left ^ feistel(right, round_key)
    return permute((right << 32) | left, FINAL_PERMUTATION, 64)


def des_encrypt(key, block):
    return des_block(block, round_keys(key))


def des_decrypt(key, block):
    return des_block(block, round_keys(key)[::-1])


def tdea_encrypt(key1, key2, key3, block):
    block = des_encrypt(key1, block)
    block = des_decrypt(key2, block)
    return des_encrypt(key3, block)

# ----------------------------------------------------------------------------
# Pad cipher
# ----------------------------------------------------------------------------


def tweak_positions():
    positions = []
    position = 1
    while len(positions) < ADDRESS_BITS:
        if position % 8 != 0:
            positions.append(position)
        position += 1
    return positions


TWEAK_POSITIONS = tuple(tweak_positions())


def tweak64(address):
    tweak = 0
    for bit, position in enumerate(TWEAK_POSITIONS):
        tweak |= ((address >> bit) & 1) << position
    return tweak


def split_pad_key(key128):
    return (key128 >> 64) & MASK_64, key128 & MASK_64


def pad_plaintext(kind, counter):
    return ((kind & 0xFF) << 56) | (counter & MASK_56)


def tdes_block(key128, kind, counter, address):
    key1, key2 = split_pad_key(key128)
    key1 ^= tweak64(address)
    return tdea_encrypt(key1, key2, key1, pad_plaintext(kind, counter))


def tdes_pad(key128, kind, counter, address):
    return tdes_block(key128, kind, counter, address) & MASK_56


def node_kind(level):
    if not 0 <= level < NODE_LEVELS:
        raise ValueError("node level out of range: %d" % level)
    return KIND_NODE + level

# ----------------------------------------------------------------------------
# GF(2^64) hash, polynomial x^64 + x^4 + x^3 + x + 1
# ----------------------------------------------------------------------------

POLYNOMIAL = (1 << 64) | 0x1B


def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def gf_reduce(value):
    for bit in range(value.bit_length() - 1, 63, -1):
        if (value >> bit) & 1:
            value ^= POLYNOMIAL << (bit - 64)
    return value


def gf_mul(a, b):
    return gf_reduce(clmul(a & MASK_64, b & MASK_64))


def gf_pow(base, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf_mul(result, base)
        base = gf_mul(base, base)
        exponent >>= 1
    return result


def hash_powers(hash_key):
    return [gf_pow(hash_key, power) for power in range(1, 9)]


def line_words(line):
    return [(line >> (64 * index)) & MASK_64 for index in range(8)]


def words_line(words):
    line = 0
    for index, word in enumerate(words):
        line |= (word & MASK_64) << (64 * index)
    return line


def hpow_bus(hpow):
    # Hp[j] sits at bits 64*(j-1)+63 : 64*(j-1), as on the ring bus
    return words_line(hpow)


def hash_line(line, hpow):
    # hpow[j - 1] holds H^j for j = 1..8
    if len(hpow) != 8:
        raise ValueError("eight hash powers expected")
    total = 0
    for index, word in enumerate(line_words(line)):
        total ^= gf_mul(word, hpow[7 - index])
    return total


def mac(hash_value, pad):
    return (hash_value ^ pad) & MASK_56

# ----------------------------------------------------------------------------
# Line layouts
# ----------------------------------------------------------------------------


def pack_node(counters, node_mac):
    if len(counters) != 8:
        raise ValueError("eight counters expected")
    line = 0
    for index, counter in enumerate(counters):
        line |= (counter & MASK_56) << (56 * index)
    return line | ((node_mac & MASK_56) << 448)


def unpack_node(line):
    counters = [(line >> (56 * index)) & MASK_56 for index in range(8)]
    return counters, (line >> 448) & MASK_56


def node_hash_line(counters):
    # each counter hashed as the word {8'h00, c_i}
    return words_line([counter & MASK_56 for counter in counters])


def pack_mac_line(macs):
    if len(macs) != 8:
        raise ValueError("eight MACs expected")
    return words_line([value & MASK_56 for value in macs])


def unpack_mac_line(line):
    return [word & MASK_56 for word in line_words(line)]


def data_mac(key128, hpow, line, counter, address):
    pad = tdes_pad(key128, KIND_DATA, counter, address)
    return mac(hash_line(line, hpow), pad)


def node_mac(key128, hpow, counters, level, parent_counter, node_index):
    pad = tdes_pad(key128, node_kind(level), parent_counter, node_index)
    return mac(hash_line(node_hash_line(counters), hpow), pad)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KNOWN_ANSWERS = os.path.join(REPOSITORY, "tests", "fixtures",
                             "des_known_answers.txt")


def read_known_answers(path):
    vectors = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 5 or text[0] not in ("des", "tdea"):
                raise ValueError("%s:%d: malformed vector" % (path, number))
            algorithm, key, plaintext, ciphertext, source = text
            vectors.append((algorithm, int(key, 16), int(plaintext, 16),
                            int(ciphertext, 16), source, number))
    return vectors


def gf_mul_by_shifting(a, b):
    # Independent multiply that reduces after every step
    result = 0
    for _ in range(64):
        if b & 1:
            result ^= a
        b >>= 1
        carry = a >> 63
        a = (a << 1) & MASK_64
        if carry:
            a ^= 0x1B
    return result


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


def check_tables(tally):
    for box, rows in enumerate(SBOXES, 1):
        for row, values in enumerate(rows):
            tally.check(sorted(values) == list(range(16)),
                        "S%d row %d is no permutation" % (box, row))
    for block in (0x0123456789ABCDEF, 0xFEDCBA9876543210):
        there = permute(block, INITIAL_PERMUTATION, 64)
        tally.check(permute(there, FINAL_PERMUTATION, 64) == block,
                    "FP does not invert IP")
    tally.check(sum(SHIFTS) == 28, "shift schedule does not sum to 28")


def check_known_answers(tally, path):
    for algorithm, key, plaintext, ciphertext, source, number in \
            read_known_answers(path):
        label = "%s line %d (%s)" % (algorithm, number, source)
        if algorithm == "des":
            tally.check(des_encrypt(key, plaintext) == ciphertext,
                        label + " encrypt")
            tally.check(des_decrypt(key, ciphertext) == plaintext,
                        label + " decrypt")
        else:
            key1 = (key >> 128) & MASK_64
            key2 = (key >> 64) & MASK_64
            key3 = key & MASK_64
            tally.check(tdea_encrypt(key1, key2, key3, plaintext) ==
                        ciphertext, label + " encrypt")


def check_pad(tally, generator):
    tally.check(TWEAK_POSITIONS[0] == 1 and TWEAK_POSITIONS[7] == 9,
                "tweak starts at the wrong positions")
    tally.check(all(position % 8 for position in TWEAK_POSITIONS),
                "tweak touches a parity bit")
    tally.check(tweak64((1 << ADDRESS_BITS) - 1) ==
                sum(1 << position for position in TWEAK_POSITIONS),
                "tweak of all ones")

    # Two-key TDES with equal halves collapses to single DES
    key = generator.getrandbits(64)
    block = pad_plaintext(KIND_DATA, 0x123456789ABCDE)
    tally.check(tdes_block((key << 64) | key, KIND_DATA, 0x123456789ABCDE, 0)
                == des_encrypt(key, block), "TDES with K1 = K2")

    # Every address bit changes the pad
    for trial in range(4):
        key128 = generator.getrandbits(128)
        kind = generator.choice([KIND_DATA] + [node_kind(level)
                                               for level in range(7)])
        counter = generator.getrandbits(56)
        address = generator.getrandbits(ADDRESS_BITS)
        base = tdes_pad(key128, kind, counter, address)
        for bit in range(ADDRESS_BITS):
            flipped = tdes_pad(key128, kind, counter, address ^ (1 << bit))
            tally.check(flipped != base,
                        "address bit %d leaves the pad (trial %d)" %
                        (bit, trial))

    # Parity bits of K1 and K2 are ignored
    key128 = generator.getrandbits(128)
    parity = sum(1 << (8 * byte) for byte in range(16))
    tally.check(tdes_pad(key128, KIND_DATA, 5, 7) ==
                tdes_pad(key128 ^ parity, KIND_DATA, 5, 7),
                "parity bits change the pad")

    # Kind and counter both reach the pad
    tally.check(tdes_pad(key128, KIND_DATA, 5, 7) !=
                tdes_pad(key128, node_kind(0), 5, 7), "kind ignored")
    tally.check(tdes_pad(key128, KIND_DATA, 5, 7) !=
                tdes_pad(key128, KIND_DATA, 6, 7), "counter ignored")


def check_hash(tally, generator):
    tally.check(gf_mul(1 << 63, 2) == 0x1B, "x^64 does not reduce to 0x1B")
    tally.check(gf_reduce(POLYNOMIAL) == 0, "polynomial does not reduce")
    for trial in range(200):
        a = generator.getrandbits(64)
        b = generator.getrandbits(64)
        c = generator.getrandbits(64)
        tally.check(gf_mul(a, b) == gf_mul_by_shifting(a, b),
                    "multiply methods disagree (trial %d)" % trial)
        tally.check(gf_mul(a, b ^ c) == gf_mul(a, b) ^ gf_mul(a, c),
                    "multiply not linear (trial %d)" % trial)
    hash_key = generator.getrandbits(64)
    hpow = hash_powers(hash_key)
    tally.check(hpow[0] == hash_key and hpow[7] == gf_mul(hpow[3], hpow[3]),
                "hash powers")

    # Horner form of the same sum
    line = generator.getrandbits(512)
    horner = 0
    for word in line_words(line):
        horner = gf_mul(horner ^ word, hash_key)
    tally.check(hash_line(line, hpow) == horner, "hash against Horner form")

    tally.check(hash_line(1, hpow) == hpow[7], "word 0 takes H^8")
    tally.check(hash_line(1 << 448, hpow) == hpow[0], "word 7 takes H^1")
    tally.check(hash_line(line, [1] * 8) ==
                line_words(line)[0] ^ line_words(line)[1] ^
                line_words(line)[2] ^ line_words(line)[3] ^
                line_words(line)[4] ^ line_words(line)[5] ^
                line_words(line)[6] ^ line_words(line)[7],
                "hash with unit powers")


def check_layouts(tally, generator):
    counters = [generator.getrandbits(56) for _ in range(8)]
    node_value = generator.getrandbits(56)
    line = pack_node(counters, node_value)
    tally.check(unpack_node(line) == (counters, node_value), "node layout")
    tally.check(line >> 504 == 0, "node line top byte")
    tally.check((line >> 448) & MASK_56 == node_value, "node MAC position")
    words = line_words(node_hash_line(counters))
    tally.check(all(word == counter for word, counter in
                    zip(words, counters)), "node hash words")

    macs = [generator.getrandbits(56) for _ in range(8)]
    line = pack_mac_line(macs)
    tally.check(unpack_mac_line(line) == macs, "MAC line layout")
    tally.check(all(word >> 56 == 0 for word in line_words(line)),
                "MAC line spare bytes")

    key128 = generator.getrandbits(128)
    hpow = hash_powers(generator.getrandbits(64))
    data = generator.getrandbits(512)
    value = data_mac(key128, hpow, data, 9, 33)
    tally.check(value == (hash_line(data, hpow) ^
                          tdes_pad(key128, KIND_DATA, 9, 33)) & MASK_56,
                "data MAC")
    value = node_mac(key128, hpow, counters, 3, 77, 1000)
    tally.check(value == (hash_line(node_hash_line(counters), hpow) ^
                          tdes_pad(key128, 0x13, 77, 1000)) & MASK_56,
                "node MAC")


def self_test(path=KNOWN_ANSWERS):
    tally = Tally()
    generator = random.Random(7)
    check_tables(tally)
    check_known_answers(tally, path)
    check_pad(tally, generator)
    check_hash(tally, generator)
    check_layouts(tally, generator)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test(*sys.argv[1:2]) else 1)
