import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from builder import ahead_order  # noqa: E402


def lead(items, counts):
    """Most exchanges at once with their block sent and frames still to send."""
    left, waiting, most = list(counts), set(), 0
    for item in items:
        if item[0] == "block":
            if counts[item[1]]:
                waiting.add(item[1])
        else:
            left[item[1]] -= 1
            if not left[item[1]]:
                waiting.discard(item[1])
        most = max(most, len(waiting))
    return most


class AheadOrder(unittest.TestCase):
    def test_block_then_frame(self):
        items = ahead_order([1, 0, 2, 1], 0, random.Random(1), window=0)
        self.assertEqual(items, [("block", 0), ("frame", 0, 0), ("block", 1), ("block", 2), ("frame", 2, 0),
                                 ("frame", 2, 1), ("block", 3), ("frame", 3, 0)])

    def test_blocks_ahead_and_frames_shuffled(self):
        counts = [1, 0] * 400 + [3] * 50
        items = ahead_order(counts, 64, random.Random(7), window=16)
        blocks = [item[1] for item in items if item[0] == "block"]
        self.assertEqual(blocks, list(range(len(counts))))
        self.assertEqual(lead(items, counts), 64)
        seen = set()
        frames = []
        for item in items:
            if item[0] == "block":
                seen.add(item[1])
            else:
                self.assertIn(item[1], seen)
                frames.append(item[1:])
        # every frame stays within its own group of 16
        ordered = sorted(frames)
        self.assertNotEqual(frames, ordered)
        for position, frame in enumerate(frames):
            self.assertEqual(ordered.index(frame) // 16, position // 16)

    def test_frame_ahead_of_the_limit_takes_its_block(self):
        items = ahead_order([1] * 32, 2, random.Random(3), window=16)
        sent = set()
        for item in items:
            if item[0] == "block":
                sent.add(item[1])
            else:
                self.assertIn(item[1], sent)


if __name__ == "__main__":
    unittest.main()
