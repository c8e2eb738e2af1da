import random
import unittest

from zhpf import crc


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(crc.crc32c(b"123456789"), 0xE3069283)

    def test_advance_equals_zero_append(self):
        rng = random.Random(7)
        for _ in range(50):
            value = rng.getrandbits(32)
            count = rng.randrange(0, 300)
            self.assertEqual(crc.advance(value, count), crc.raw(bytes(count), value))

    def test_merge_any_order(self):
        rng = random.Random(1)
        for _ in range(200):
            length = 4 * rng.randrange(16, 600)
            data = bytes(rng.randrange(256) for _ in range(length))
            cuts = sorted(rng.sample(range(4, length, 4), rng.randrange(0, 8)))
            bounds = [0] + cuts + [length]
            segments = list(zip(bounds, bounds[1:]))
            rng.shuffle(segments)
            check = crc.BlockCheck(length)
            trailer = crc.crc32c(data).to_bytes(4, "little")
            position = rng.randrange(len(segments) + 1)
            for index, (start, end) in enumerate(segments):
                if index == position:
                    check.add_trailer(0, trailer)
                check.add_data(start, data[start:end])
            if position == len(segments):
                check.add_trailer(0, trailer)
            self.assertTrue(check.complete())
            self.assertEqual(check.value(), crc.crc32c(data))
            self.assertTrue(check.good())

    def test_incomplete_until_trailer(self):
        data = bytes(range(64))
        check = crc.BlockCheck(64)
        check.add_data(0, data)
        self.assertFalse(check.complete())
        check.add_trailer(2, crc.crc32c(data).to_bytes(4, "little")[2:])
        self.assertFalse(check.complete())
        check.add_trailer(0, crc.crc32c(data).to_bytes(4, "little")[:2])
        self.assertTrue(check.good())

    def test_bad_trailer_detected(self):
        data = bytes(range(64))
        check = crc.BlockCheck(64)
        check.add_data(32, data[32:])
        check.add_data(0, data[:32])
        check.add_trailer(0, (crc.crc32c(data) ^ 1).to_bytes(4, "little"))
        self.assertTrue(check.complete())
        self.assertFalse(check.good())

    def test_header_check(self):
        # CRC-8/SMBUS check value
        self.assertEqual(crc.crc8(b"123456789"), 0xF4)


if __name__ == "__main__":
    unittest.main()
