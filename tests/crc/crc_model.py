"""Bitwise CRC-32C and GF(2) helpers used as the golden model of the block CRC units."""

import random
import sys

POLY = 0x82F63B78          # CRC-32C, reflected
ONE = 0x80000000           # x^0 in the reflected representation
CHECK = 0xE3069283         # CRC-32C of b"123456789"


# BITWISE CRC

def crc_bytes(state, data):
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ POLY if state & 1 else state >> 1
    return state


def crc32c(data):
    return crc_bytes(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def crc_words(state, words):
    for word in words:
        state = crc_bytes(state, word.to_bytes(4, "little"))
    return state


# GF(2) ARITHMETIC MODULO P, REFLECTED

def gf_mul(a, b):
    product = 0
    for bit in range(31, -1, -1):
        if a >> bit & 1:
            product ^= b
        b = (b >> 1) ^ POLY if b & 1 else b >> 1
    return product


def x_pow(n):
    result, base = ONE, ONE >> 1          # x^0, x^1
    while n:
        if n & 1:
            result = gf_mul(result, base)
        base = gf_mul(base, base)
        n >>= 1
    return result


def advance(value, words):
    """Multiply by x^(32 * words): the effect of that many zero words on a zero-init CRC."""
    return gf_mul(value, x_pow(32 * words))


def pre_image():
    """State that becomes 0xFFFFFFFF after one zero word."""
    # x^-1 is (P + 1) / x: drop the constant term and shift down one degree
    x_inv = (POLY << 1 | 1) & 0xFFFFFFFF
    inverse = ONE
    for _ in range(32):
        inverse = gf_mul(inverse, x_inv)
    return gf_mul(0xFFFFFFFF, inverse)


RESIDUE = crc_words(0xFFFFFFFF, [0])     # 0xFFFFFFFF * x^32
PRE_IMAGE = pre_image()


# BLOCK MERGE

def merged_syndrome(words, trailer, pieces):
    """XOR of per-piece results, each advanced to the end of the block's L + 1 words."""
    total = len(words) + 1
    region = list(words) + [trailer]
    syndrome = 0
    for start, count in pieces:
        init = 0xFFFFFFFF if start == 0 else 0
        value = crc_words(init, region[start:start + count])
        syndrome ^= advance(value, total - (start + count))
    return syndrome


def random_pieces(rng, total):
    cuts = sorted(rng.sample(range(1, total), min(total - 1, rng.randint(0, 6))))
    edges = [0] + cuts + [total]
    pieces = [(edges[i], edges[i + 1] - edges[i]) for i in range(len(edges) - 1)]
    rng.shuffle(pieces)
    return pieces


def self_test(seed=1, blocks=300):
    rng = random.Random(seed)
    failures = 0

    def expect(name, got, want):
        nonlocal failures
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got:#010x}, expected {want:#010x}")

    expect("check value", crc32c(b"123456789"), CHECK)
    expect("pre-image", crc_words(PRE_IMAGE, [0]), 0xFFFFFFFF)
    expect("x^32", x_pow(32), crc_words(ONE, [0]))

    for index in range(blocks):
        length = rng.choice([16, 17, 31, 64, 100, 1024, rng.randint(16, 4096)])
        words = [rng.getrandbits(32) for _ in range(length)]
        data = b"".join(word.to_bytes(4, "little") for word in words)
        trailer = crc32c(data)
        if index % 5 == 4:
            trailer ^= 1 << rng.randrange(32)
        pieces = random_pieces(rng, length + 1)
        good = merged_syndrome(words, trailer, pieces) == RESIDUE
        if good != (crc32c(data) == trailer):
            failures += 1
            print(f"FAIL merge of block {index}: length {length}, pieces {pieces}")

    print(f"crc_model self-test: {blocks} blocks, {failures} failures")
    print(f"constants: residue {RESIDUE:#010x}, pre-image {PRE_IMAGE:#010x}")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
