"""Writes read-CRC test beats and the trailers expected from them."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crc_model import crc32c  # noqa: E402

FRAME_WORDS = 256          # 1,024-byte outbound frames
HEADER_WORDS = 3           # kind, offset and byte count precede the data


def build(rng, slots, blocks_per_slot):
    streams = []
    for slot in range(slots):
        stream = []        # (block length, position, word) for data words, None for trailers
        for _ in range(rng.randint(1, blocks_per_slot)):
            length = rng.choice([16, 17, 31, 64, 255]) if rng.random() < 0.8 else rng.randint(16, 4096)
            for position in range(length):
                stream.append((length, position, rng.getrandbits(32)))
            stream.append(None)
        streams.append(stream)

    frames = []
    for slot, stream in enumerate(streams):
        pieces = [stream[i:i + FRAME_WORDS] for i in range(0, len(stream), FRAME_WORDS)]
        frames.append([(slot, piece) for piece in pieces])

    order = []
    frames = [list(item) for item in frames]
    while frames:
        pick = rng.randrange(len(frames))
        order.append(frames[pick].pop(0))
        if not frames[pick]:
            frames.pop(pick)

    lines, expected = [], []
    running = {}
    for slot, piece in order:
        beats = {}
        for index, item in enumerate(piece):
            if item is None:
                continue
            position = HEADER_WORDS + index
            length, word_position, word = item
            beats.setdefault((position // 2, length), []).append((position % 2, word_position, word))
            data = running.setdefault(slot, [])
            if word_position == 0:
                data.clear()
            data.append(word)
            if word_position == length - 1:
                crc = crc32c(b"".join(w.to_bytes(4, "little") for w in data))
                expected.append((slot, crc))
        for (beat, length), words in sorted(beats.items(), key=lambda item: item[0][0]):
            lanes = {lane: word for lane, _, word in words}
            low = lanes.get(0, rng.getrandbits(32))
            high = lanes.get(1, rng.getrandbits(32))
            mask = (1 if 0 in lanes else 0) | (2 if 1 in lanes else 0)
            first = min(position for _, position, _ in words)
            lines.append(f"R {slot:x} {length:x} {first:x} {high:08x}{low:08x} {mask:x}")
    return lines, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    lines, expected = build(rng, 64, 6)
    with open(os.path.join(args.directory, "read.in"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.directory, "read.exp"), "w") as handle:
        handle.write("\n".join(f"T {slot:x} {crc:08x}" for slot, crc in expected) + "\n")
    print(f"read: {len(lines)} beats, {len(expected)} trailers")


if __name__ == "__main__":
    main()
