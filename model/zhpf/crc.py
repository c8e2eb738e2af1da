POLY = 0x82F63B78
ONE = 0x80000000           # x^0 in the reflected representation


def _table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


TABLE = _table()


def raw(data, crc=0):
    """Register update over data with no initial value or final XOR."""
    for byte in data:
        crc = TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc


def crc32c(data):
    return raw(data, 0xFFFFFFFF) ^ 0xFFFFFFFF


# GF(2) ARITHMETIC MOD P

def multiply(a, b):
    product = 0
    mask = ONE
    while mask:
        if a & mask:
            product ^= b
        b = (b >> 1) ^ POLY if b & 1 else b >> 1
        mask >>= 1
    return product


def x_power_8n(count):
    """x^(8 * count) mod P, by square and multiply."""
    result = ONE
    square = multiply(ONE >> 8, ONE)    # x^8
    while count:
        if count & 1:
            result = multiply(result, square)
        square = multiply(square, square)
        count >>= 1
    return result


def advance(crc, zero_bytes):
    """Raw CRC of the same data followed by zero_bytes zero bytes."""
    return multiply(x_power_8n(zero_bytes), crc)


def length_term(length):
    """Initial value and final XOR contribution, which depend on the length only."""
    return advance(0xFFFFFFFF, length) ^ 0xFFFFFFFF


# OUT-OF-ORDER BLOCK ACCUMULATOR

class BlockCheck:
    """Merges segments of one block in any order, judged once every byte is present."""

    def __init__(self, length):
        self.length = length
        self.accumulator = 0
        self.data_bytes = 0
        self.trailer = [None] * 4

    def add_data(self, start, data):
        end = start + len(data)
        assert 0 <= start and end <= self.length
        self.accumulator ^= advance(raw(data), self.length - end)
        self.data_bytes += len(data)

    def add_trailer(self, start, data):
        for index, byte in enumerate(data):
            self.trailer[start + index] = byte

    def complete(self):
        return self.data_bytes == self.length and None not in self.trailer

    def value(self):
        return self.accumulator ^ length_term(self.length)

    def good(self):
        expected = int.from_bytes(bytes(self.trailer), "little")
        return self.value() == expected


# HEADER CHECK

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc
