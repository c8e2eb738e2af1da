import random

from .formats import (Command, CommandBlock, Descriptor, READ, WRITE, data_frame, layout,
                      write_stream)


class ExchangeSpec:
    """An exchange as the front end sees it: its command block and its data stream."""

    def __init__(self, tag, direction, commands, seed=0, corrupt_blocks=(), with_data=True):
        self.tag = tag
        self.direction = direction
        self.block = CommandBlock(tag=tag, direction=direction, commands=commands)
        self.blocks = layout(commands)
        self.byte_count = self.blocks[-1].end
        rng = random.Random(seed)
        self.stream = None
        if direction == WRITE and with_data:
            self.stream = write_stream(
                self.blocks, lambda index, block: bytes(rng.randrange(256) for _ in range(block.length)),
                corrupt_blocks)

    def words(self):
        return self.block.words()

    def frames(self, sizes=None, order=None, last_flag=True):
        """Data frames covering the stream: sizes in bytes, sent in the given order."""
        sizes = sizes or [2048]
        pieces = []
        offset = 0
        index = 0
        while offset < self.byte_count:
            size = min(sizes[index % len(sizes)], self.byte_count - offset)
            pieces.append((offset, size))
            offset += size
            index += 1
        order = order if order is not None else range(len(pieces))
        out = []
        for i in order:
            start, size = pieces[i]
            last = last_flag and start + size == self.byte_count
            out.append(data_frame(self.tag, start, self.stream[start:start + size], last))
        return out


def simple_commands(block_lengths, base_address):
    """One command per list of block lengths, blocks placed one after another from base_address."""
    commands = []
    address = base_address
    for lengths in block_lengths:
        descriptors = []
        for length in lengths:
            descriptors.append(Descriptor(address, length))
            address += length
        commands.append(Command(descriptors))
    return commands


def write_exchange(tag, block_lengths, base_address, seed=0, corrupt_blocks=(), with_data=True):
    return ExchangeSpec(tag, WRITE, simple_commands(block_lengths, base_address), seed,
                        corrupt_blocks, with_data)


def read_exchange(tag, block_lengths, base_address):
    return ExchangeSpec(tag, READ, simple_commands(block_lengths, base_address))
