from dataclasses import dataclass, field

from . import crc

# PAYLOAD KINDS
KIND_COMMAND = 1
KIND_DATA = 2
KIND_RESPONSE = 3
KIND_ABORT = 4

# STATUS CODES
GOOD = 0
BLOCK_CRC = 1
GAP = 2
OVERLAP = 3
COUNT_MISMATCH = 4
DESCRIPTOR_ECC = 5
RESOURCE = 6
FORMAT = 7
ABORTED = 8
LINK_LOST = 9

STATUS_NAMES = ["GOOD", "BLOCK_CRC", "GAP", "OVERLAP", "COUNT_MISMATCH",
                "DESCRIPTOR_ECC", "RESOURCE", "FORMAT", "ABORTED", "LINK_LOST"]

WRITE = 0
READ = 1

# SIZES
TAGS_PER_PORT = 2048
LIST_LIMIT = 256
CHUNK_DESCRIPTORS = 16
POOL_CHUNKS = 27648
GAP_FRAMES = 16
MAX_INBOUND_FRAME = 2048
MAX_OUTBOUND_FRAME = 1024
READ_SLOT_BYTES = 1024


def words_to_bytes(words):
    return b"".join((w & 0xFFFFFFFF).to_bytes(4, "little") for w in words)


def bytes_to_words(data):
    assert len(data) % 4 == 0
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


# CACHE CONTENTS BEFORE ANY WRITE

def fill_word(word_address):
    value = (word_address * 0x9E3779B1 + (word_address >> 32) * 0x85EBCA6B) & 0xFFFFFFFF
    return value ^ (value >> 15)


def fill_bytes(address, length):
    assert address % 4 == 0 and length % 4 == 0
    return words_to_bytes(fill_word((address >> 2) + i) for i in range(length // 4))


# COMMAND BLOCK

@dataclass
class Descriptor:
    address: int          # byte address, multiple of 4
    length: int           # data bytes, 64 to 65,536


@dataclass
class Command:
    descriptors: list
    code: int = 0x25
    byte_count: int = None     # None: the correct value

    def correct_count(self):
        return sum(d.length + 4 for d in self.descriptors)


@dataclass
class CommandBlock:
    tag: int
    direction: int
    commands: list
    byte_count: int = None                 # None: the correct value
    descriptor_count: int = None           # overrides word 2, for malformed blocks
    extra_words: int = 0                   # appended to make the length wrong

    def words(self):
        descriptors = [d for c in self.commands for d in c.descriptors]
        counts = [c.byte_count if c.byte_count is not None else c.correct_count()
                  for c in self.commands]
        total = self.byte_count if self.byte_count is not None else sum(counts)
        count_field = (self.descriptor_count if self.descriptor_count is not None
                       else len(descriptors)) - 1
        out = [(KIND_COMMAND << 28) | (self.direction << 27)
               | ((len(self.commands) - 1) << 11) | self.tag,
               total & 0xFFFFFFFF,
               count_field & 0xFF]
        for command, count in zip(self.commands, counts):
            out.append(((len(command.descriptors) - 1) << 8) | command.code)
            out.append(count & 0xFFFFFFFF)
        for d in descriptors:
            word_address = d.address >> 2
            out.append(word_address & 0xFFFFFFFF)
            out.append(((d.length // 4 - 1) & 0x3FFF) << 4 | ((word_address >> 32) & 0xF))
        out.extend([0] * self.extra_words)
        return out


@dataclass
class Block:
    start: int            # stream offset of the first data byte
    length: int
    address: int
    command: int

    @property
    def end(self):        # first offset past the trailer
        return self.start + self.length + 4


def layout(commands):
    """Place each command's blocks in the exchange's stream, trailers counted."""
    blocks = []
    offset = 0
    for index, command in enumerate(commands):
        for d in command.descriptors:
            blocks.append(Block(offset, d.length, d.address, index))
            offset += d.length + 4
    return blocks


@dataclass
class ParsedBlock:
    tag: int
    direction: int
    byte_count: int
    commands: list = field(default_factory=list)
    status: int = GOOD
    failing_command: int = 0
    descriptor_total: int = 0


def parse_command_block(words):
    """Decode and check a command block in the order the specification lists the checks."""
    w0 = words[0]
    parsed = ParsedBlock(tag=w0 & 0x7FF, direction=(w0 >> 27) & 1,
                         byte_count=words[1] if len(words) > 1 else 0)
    command_count = ((w0 >> 11) & 0x3F) + 1
    if len(words) < 3:
        parsed.status = FORMAT
        return parsed
    descriptor_count = (words[2] & 0xFF) + 1
    parsed.descriptor_total = descriptor_count

    # length and descriptor counts
    if len(words) != 3 + 2 * command_count + 2 * descriptor_count:
        parsed.status = FORMAT
        return parsed
    entries = [(words[3 + 2 * i], words[4 + 2 * i]) for i in range(command_count)]
    per_command = [((e[0] >> 8) & 0xFF) + 1 for e in entries]
    if sum(per_command) != descriptor_count:
        parsed.status = FORMAT
        return parsed

    # block lengths
    base = 3 + 2 * command_count
    descriptors = []
    for i in range(descriptor_count):
        low, high = words[base + 2 * i], words[base + 2 * i + 1]
        length = (((high >> 4) & 0x3FFF) + 1) * 4
        address = ((low | ((high & 0xF) << 32)) << 2)
        descriptors.append(Descriptor(address, length))
    position = 0
    for index, count in enumerate(per_command):
        command = Command(descriptors[position:position + count], code=entries[index][0] & 0xFF,
                          byte_count=entries[index][1])
        position += count
        parsed.commands.append(command)
    for index, command in enumerate(parsed.commands):
        for d in command.descriptors:
            if not 64 <= d.length <= 65536:
                parsed.status, parsed.failing_command = FORMAT, index
                return parsed

    # byte counts
    for index, command in enumerate(parsed.commands):
        if command.byte_count != command.correct_count():
            parsed.status, parsed.failing_command = COUNT_MISMATCH, index
            return parsed
    if sum(c.byte_count for c in parsed.commands) != parsed.byte_count:
        parsed.status, parsed.failing_command = COUNT_MISMATCH, command_count - 1
    return parsed


# DATA STREAM

def write_stream(blocks, data_of_block, corrupt_blocks=()):
    """Bytes of an exchange's stream: each block's data then its CRC-32C trailer."""
    out = bytearray()
    for index, block in enumerate(blocks):
        data = data_of_block(index, block)
        assert len(data) == block.length
        out += data
        value = crc.crc32c(data)
        if index in corrupt_blocks:
            value ^= 0x00010000
        out += value.to_bytes(4, "little")
    return bytes(out)


def data_frame(tag, offset, payload, last=False):
    assert offset % 4 == 0 and len(payload) % 4 == 0
    return [(KIND_DATA << 28) | (int(last) << 27) | tag, offset, len(payload)] + bytes_to_words(payload)


def parse_data_frame(words):
    w0 = words[0]
    count = words[2] & 0xFFF
    if count == 0:
        count = 4096
    return dict(tag=w0 & 0x7FF, last=bool((w0 >> 27) & 1), offset=words[1],
                data=words_to_bytes(words[3:]), count=count)


def abort_request(tag):
    return [(KIND_ABORT << 28) | tag]


def parse_response(words):
    w0 = words[0]
    return dict(tag=w0 & 0x7FF, status=(w0 >> 24) & 0xF, command=(w0 >> 18) & 0x3F,
                residual=words[1], seq=words[2] & 0xFFF, seq_valid=bool((words[2] >> 12) & 1))


# BACK-END STATUS RECORD

def parse_status_record(header):
    return dict(status=(header >> 57) & 0xF, ctx=(header >> 45) & 0xFFF,
                command=(header >> 39) & 0x3F, acked=bool((header >> 38) & 1),
                direction=(header >> 37) & 1, residual=header & 0xFFFFFFFF)
