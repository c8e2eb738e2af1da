import unittest

from zhpf import formats as f
from zhpf.adapter import Adapter
from zhpf.build import read_exchange, write_exchange


def enabled():
    model = Adapter()
    model.register_write("CTRL", 0x3)
    return model


def responses(model, port=0):
    return [(r["tag"], f.STATUS_NAMES[r["status"]], r["command"]) for r in model.responses[port]]


def must_bytes(model, serial):
    return sum(len(w["data"]) for w in model.writes if w["serial"] == serial and w["must"])


class GoodPathTest(unittest.TestCase):

    def test_write_in_order(self):
        model = enabled()
        ex = write_exchange(5, [[64, 128], [4096]], 0x10000, seed=1)
        model.command_block(0, ex.words())
        for frame in ex.frames([2048]):
            model.data_frame(0, frame)
        self.assertEqual(responses(model), [(5, "GOOD", 0)])
        self.assertEqual(model.responses[0][0]["residual"], (0, 0))
        self.assertEqual(must_bytes(model, 1), 64 + 128 + 4096)
        addresses = sorted((w["address"], len(w["data"])) for w in model.writes)
        self.assertEqual(addresses[0][0], 0x10000)

    def test_reversed_frames_in_window(self):
        model = enabled()
        ex = write_exchange(1, [[64] * 40], 0, seed=2)
        frames = ex.frames([160])
        self.assertEqual(len(frames), 17)
        model.command_block(0, ex.words())
        for frame in reversed(frames):
            model.data_frame(0, frame)
        self.assertEqual(responses(model), [(1, "GOOD", 0)])

    def test_read_response_carries_sequence(self):
        model = enabled()
        ex = read_exchange(9, [[1024, 64]], 0x2000)
        model.command_block(1, ex.words())
        response = model.responses[1][0]
        self.assertEqual(response["status"], f.GOOD)
        self.assertTrue(response["seq_valid"])
        stream = model.reads[1]["stream"]
        self.assertEqual(len(stream), 1024 + 4 + 64 + 4)
        self.assertEqual(stream[:8], f.fill_bytes(0x2000, 8))

    def test_read_sees_earlier_write(self):
        model = enabled()
        ex = write_exchange(1, [[64]], 0x4000, seed=3)
        model.command_block(0, ex.words())
        model.data_frame(0, ex.frames()[0])
        model.response_acked(0, 1)
        model.command_block(1, read_exchange(2, [[64]], 0x4000).words())
        self.assertEqual(model.reads[2]["stream"], ex.stream)

    def test_ack_closes_and_frees_pool(self):
        model = enabled()
        ex = write_exchange(3, [[64] * 20], 0, seed=4)
        model.command_block(0, ex.words())
        self.assertEqual(model.pool_free, f.POOL_CHUNKS - 2)
        for frame in ex.frames():
            model.data_frame(0, frame)
        model.response_acked(0, 3)
        self.assertEqual(model.pool_free, f.POOL_CHUNKS)
        self.assertEqual(model.status_records, [])


class TrailerTest(unittest.TestCase):

    def test_trailer_before_data(self):
        model = enabled()
        ex = write_exchange(2, [[1024]], 0, seed=5)
        frames = ex.frames([1024, 4])
        self.assertEqual(len(frames), 2)
        model.command_block(0, ex.words())
        model.data_frame(0, frames[1])
        model.data_frame(0, frames[0])
        self.assertEqual(responses(model), [(2, "GOOD", 0)])

    def test_trailer_split_from_last_byte(self):
        # a 4 KB block in two 2,048-byte frames, the second first
        model = enabled()
        ex = write_exchange(4, [[4096]], 0, seed=6)
        frames = ex.frames([2048, 2048, 4])
        model.command_block(0, ex.words())
        model.data_frame(0, frames[2])
        model.data_frame(0, frames[1])
        model.data_frame(0, frames[0])
        self.assertEqual(responses(model), [(4, "GOOD", 0)])

    def test_trailer_bytes_split_across_frames(self):
        model = enabled()
        ex = write_exchange(6, [[64, 64]], 0, seed=7)
        frames = ex.frames([60, 8, 64])
        model.command_block(0, ex.words())
        for frame in reversed(frames):
            model.data_frame(0, frame)
        self.assertEqual(responses(model), [(6, "GOOD", 0)])


class FailureTest(unittest.TestCase):

    def test_block_crc_fails_own_exchange_only(self):
        model = enabled()
        bad = write_exchange(1, [[64], [64, 64]], 0, seed=8, corrupt_blocks=(2,))
        good = write_exchange(2, [[64]], 0x8000, seed=9)
        model.command_block(0, bad.words())
        model.command_block(0, good.words())
        for frame in bad.frames([68]) + good.frames():
            model.data_frame(0, frame)
        self.assertEqual(responses(model), [(1, "BLOCK_CRC", 1), (2, "GOOD", 0)])
        self.assertEqual(model.responses[0][0]["residual"], (0, 68))
        model.response_acked(0, 1)
        self.assertEqual(model.status_records[0]["status"], f.BLOCK_CRC)
        self.assertTrue(model.status_records[0]["acked"])

    def test_gap_after_sixteen_frames(self):
        model = enabled()
        ex = write_exchange(1, [[64] * 4], 0, seed=10)
        other = write_exchange(2, [[64] * 40], 0x8000, seed=11)
        model.command_block(0, ex.words())
        model.command_block(0, other.words())
        frames = ex.frames([68])
        for frame in frames[:1] + frames[2:]:
            model.data_frame(0, frame)
        filler = other.frames([68])
        for index in range(15):
            model.data_frame(0, filler[index])
        self.assertEqual(responses(model), [])
        model.data_frame(0, filler[15])
        self.assertEqual(responses(model), [(1, "GAP", 0)])
        self.assertEqual(model.responses[0][0]["residual"], (ex.byte_count - 68,) * 2)

    def test_gap_by_timeout_on_idle_port(self):
        model = enabled()
        model.register_write("EXCH_TIMEOUT", 20)
        ex = write_exchange(1, [[64], [64]], 0, seed=12)
        model.command_block(0, ex.words(), time=0)
        frames = ex.frames([68])
        model.data_frame(0, frames[1], time=5)
        model.advance(24)
        self.assertEqual(responses(model), [])
        model.advance(26)
        self.assertEqual(responses(model), [(1, "GAP", 0)])

    def test_overlap(self):
        model = enabled()
        ex = write_exchange(1, [[64], [64]], 0, seed=13)
        model.command_block(0, ex.words())
        model.data_frame(0, f.data_frame(1, 0, ex.stream[:68]))
        model.data_frame(0, f.data_frame(1, 64, ex.stream[64:136], last=True))
        self.assertEqual(responses(model), [(1, "OVERLAP", 0)])

    def test_count_mismatch_in_block(self):
        model = enabled()
        ex = write_exchange(1, [[64], [64]], 0)
        ex.block.commands[1].byte_count = 64
        model.command_block(0, ex.words())
        ex = write_exchange(2, [[64], [64]], 0x1000)
        ex.block.byte_count = 100
        model.command_block(0, ex.words())
        self.assertEqual(responses(model), [(1, "COUNT_MISMATCH", 1), (2, "COUNT_MISMATCH", 1)])

    def test_count_mismatch_by_frames(self):
        model = enabled()
        beyond = write_exchange(1, [[64]], 0, seed=14)
        early = write_exchange(2, [[64], [64]], 0x1000, seed=15)
        read = read_exchange(3, [[64]], 0x2000)
        model.command_block(0, beyond.words())
        model.command_block(0, early.words())
        model.command_block(0, read.words(), read_completes=False)
        model.data_frame(0, f.data_frame(1, 0, beyond.stream + bytes(4)))
        model.data_frame(0, f.data_frame(2, 0, early.stream[:68], last=True))
        model.data_frame(0, f.data_frame(3, 0, bytes(68)))
        self.assertEqual(responses(model), [(1, "COUNT_MISMATCH", 0), (2, "COUNT_MISMATCH", 0),
                                            (3, "COUNT_MISMATCH", 0)])

    def test_failing_frame_writes_nothing(self):
        model = enabled()
        repeat = write_exchange(1, [[512]], 0, seed=16)
        early = write_exchange(2, [[64]], 0x1000, seed=17)
        model.command_block(0, repeat.words())
        model.command_block(0, early.words())
        model.data_frame(0, f.data_frame(1, 0, repeat.stream[:256]))
        model.data_frame(0, f.data_frame(1, 128, repeat.stream[128:256]))
        model.data_frame(0, f.data_frame(1, 256, repeat.stream[256:], last=True))
        model.data_frame(0, f.data_frame(2, 0, early.stream[:56], last=True))
        self.assertEqual(responses(model), [(1, "OVERLAP", 0), (2, "COUNT_MISMATCH", 0)])
        self.assertEqual([r["residual"] for r in model.responses[0]], [(260, 260), (68, 68)])
        self.assertEqual([(w["serial"], w["address"], len(w["data"])) for w in model.writes], [(1, 0, 256)])
        self.assertEqual(model.counters[0]["DROPPED"], 1)

    def test_forced_failure_names_command_0(self):
        model = enabled()
        ex = write_exchange(1, [[64], [4096]], 0, seed=18)
        model.command_block(0, ex.words())
        model.data_frame(0, f.data_frame(1, 68, ex.stream[68:2116]), fail=f.RESOURCE)
        self.assertEqual(responses(model), [(1, "RESOURCE", 0)])
        self.assertEqual(model.responses[0][0]["residual"], (ex.byte_count,) * 2)
        self.assertEqual(model.writes, [])

    def test_count_mismatch_names_command_of_first_byte(self):
        model = enabled()
        beyond = write_exchange(1, [[256], [256], [256]], 0, seed=19)
        read = read_exchange(2, [[256], [256], [256]], 0x1000)
        model.command_block(0, beyond.words())
        model.command_block(0, read.words(), read_completes=False)
        model.data_frame(0, f.data_frame(1, 520, beyond.stream[520:] + bytes(8), last=True))
        model.data_frame(0, f.data_frame(2, 300, bytes(64)))
        self.assertEqual(responses(model), [(1, "COUNT_MISMATCH", 2), (2, "COUNT_MISMATCH", 1)])

    def test_format(self):
        model = enabled()
        length = write_exchange(1, [[64]], 0)
        length.block.extra_words = 1
        counts = write_exchange(2, [[64, 64]], 0)
        counts.block.descriptor_count = 1
        counts.block.extra_words = -2
        short = write_exchange(3, [[64], [64]], 0)
        short.block.commands[1].descriptors[0].length = 32
        short.block.commands[1].byte_count = 36
        words = counts.words()[:-2]
        model.command_block(0, length.words())
        model.command_block(0, words)
        model.command_block(0, short.words())
        self.assertEqual(responses(model), [(1, "FORMAT", 0), (2, "FORMAT", 0), (3, "FORMAT", 1)])

    def test_open_tag_discarded(self):
        model = enabled()
        ex = write_exchange(1, [[64]], 0)
        model.command_block(0, ex.words())
        model.command_block(0, ex.words())
        self.assertEqual(model.counters[0]["DROPPED"], 1)
        self.assertEqual(model.counters[0]["EXCH_OPENED"], 1)

    def test_resource_on_pool_exhaustion(self):
        model = enabled()
        full = [[64] * 16] * 16
        for tag in range(f.POOL_CHUNKS // 16):
            model.command_block(0, write_exchange(tag, full, 0, with_data=False).words())
        self.assertEqual(model.pool_free, 0)
        model.command_block(0, write_exchange(1800, [[64]], 0).words())
        model.command_block(1, write_exchange(7, [[64]], 0).words())
        self.assertEqual(model.responses[0][-1]["status"], f.RESOURCE)
        self.assertEqual(model.responses[1][-1]["status"], f.RESOURCE)
        model.abort(0, 0)
        model.response_acked(0, 0)
        self.assertEqual(model.pool_free, 16)

    def test_abort_with_reads_outstanding(self):
        model = enabled()
        read = read_exchange(7, [[4096]], 0x3000)
        model.command_block(0, read.words(), read_completes=False)
        model.abort(0, 7)
        self.assertEqual(responses(model), [(7, "ABORTED", None)])
        self.assertFalse(model.reads[1]["complete"])
        model.response_acked(0, 7)
        model.command_block(0, read.words())
        self.assertEqual(model.responses[0][-1]["status"], f.GOOD)
        self.assertNotEqual(model.reads[1]["generation"], model.reads[2]["generation"])

    def test_abort_of_closed_tag_counted(self):
        model = enabled()
        model.abort(1, 12)
        self.assertEqual(model.counters[1]["DROPPED"], 1)


class ClockLossTest(unittest.TestCase):

    def test_link_lost_and_response_copy(self):
        model = enabled()
        done = write_exchange(1, [[64]], 0, seed=16)
        open_ = write_exchange(2, [[64], [64]], 0x1000, seed=17)
        failed = write_exchange(3, [[64]], 0x2000, seed=18, corrupt_blocks=(0,))
        for ex in (done, open_, failed):
            model.command_block(0, ex.words())
        model.data_frame(0, done.frames()[0])
        model.data_frame(0, open_.frames([68])[0])
        model.data_frame(0, failed.frames()[0])
        model.command_block(1, write_exchange(4, [[64]], 0x9000).words())
        model.clock_loss(0)
        records = sorted((r["ctx"], f.STATUS_NAMES[r["status"]], r["acked"])
                         for r in model.status_records)
        self.assertEqual(records, [(1, "GOOD", False), (2, "LINK_LOST", False),
                                   (3, "BLOCK_CRC", False)])
        self.assertEqual(model.counters[0]["CLOCK_LOSSES"], 1)
        self.assertEqual(model.open[0], {})
        self.assertIn(4, model.open[1])

    def test_released_writes_survive(self):
        model = enabled()
        ex = write_exchange(1, [[64], [64]], 0x100, seed=19)
        model.command_block(0, ex.words())
        model.data_frame(0, ex.frames([68])[0])
        model.clock_loss(0)
        self.assertEqual(must_bytes(model, 1), 64)
        self.assertEqual(model.status_records[0]["residual"], (0xFFFFFFFF, 0xFFFFFFFF))

    def test_port_disable_resets_without_counting_loss(self):
        model = enabled()
        model.command_block(1, write_exchange(1, [[64]], 0).words())
        model.register_write("CTRL", 0x1)
        self.assertEqual(model.status_records[0]["status"], f.LINK_LOST)
        self.assertEqual(model.counters[1]["CLOCK_LOSSES"], 0)
        self.assertIsNone(model.command_block(1, write_exchange(2, [[64]], 0).words()))


if __name__ == "__main__":
    unittest.main()
