import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import compare       # noqa: E402
import scenarios     # noqa: E402
from builder import f  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "top")


def perfect_run(builder):
    """Result lines that a correct adapter could give for the builder's scenario."""
    expected = builder.model.expected()
    lines = []
    seq = [0, 0]
    time = 1000
    completion = {}
    for port in (0, 1):
        for r in expected["responses"][port]:
            read = expected["reads"].get(r["serial"])
            last_seq = 0
            if read is not None:
                stream = read["stream"]
                generation = read["generation"] & 7
                for offset in range(0, len(stream) if read["complete"] else 0, 1024):
                    piece = stream[offset:offset + 1024]
                    words = "".join(piece[i:i + 4][::-1].hex() for i in range(0, len(piece), 4))
                    last = int(offset + len(piece) == len(stream))
                    lines.append("rframe %d %d %d %d %d %d %d %s" % (
                        port, time, seq[port], r["tag"], offset, len(piece), last, words))
                    last_seq = seq[port]
                    seq[port] += 1
                    time += 10
                for address, length in read["ranges"]:
                    for low in range(0, length, 1024):
                        tag = (r["ctx"] << 8) | (generation << 5)
                        lines.append("readreq %d %d %d %d" % (time, tag, address + low, min(1024, length - low)))
            residual = r["residual"][0] if r["residual"] else 0
            if read is not None and not read["complete"]:
                residual = len(read["stream"])
            command = r["command"] if r["command"] is not None else 0
            lines.append("resp %d %d %d %d %d %d %d %d %d" % (
                port, time, time, r["tag"], r["status"], command, residual, last_seq, int(bool(r["seq_valid"]))))
            completion[r["serial"]] = time
            time += 10
    for w in expected["writes"]:
        if w["must"]:
            data = w["data"]
            words = "".join(data[i:i + 4][::-1].hex() for i in range(0, len(data), 4))
            lines.append("write %d %d %d %s" % (time, w["ctx"], w["address"], words))
    for r in expected["status_records"]:
        residual = r["residual"][0] if r["residual"] else 0
        header = ((7 << 61) | (r["status"] << 57) | (r["ctx"] << 45) | ((r["command"] or 0) << 39)
                  | (int(r["acked"]) << 38) | (r["direction"] << 37) | residual)
        lines.append("status %d %016x" % (time, header))
    for reply in builder.expect_replies:
        if reply["name"] == "UNDECODED":
            lines.append("reply %d %d 0 1" % (time, reply["address"]))
            continue
        value = reply["value"] if reply["value"] is not None else 0
        if "range" in reply:
            value = reply["range"][0]
        lines.append("reply %d %d %d 0" % (time, reply["address"], value))
    lines.append("end %d ok 1" % time)
    return lines


class CompareTest(unittest.TestCase):

    def setUp(self):
        self.builder = scenarios.build("smoke_mixed")
        self.expected = self.builder.model.expected()
        import json
        self.expected_json = json.loads(json.dumps(self.serializable()))
        self.lines = perfect_run(self.builder)

    def serializable(self):
        e = dict(self.expected)
        e["writes"] = [dict(w, data=w["data"].hex()) for w in e["writes"]]
        e["reads"] = [dict(r, stream=r["stream"].hex()) for r in e["reads"].values()]
        e.update(loopback=False, latency=[], deadlines=[], rates=[], record_deadline=[],
                 ignore_before=None, replies=self.builder.expect_replies, link_minimum={})
        return e

    def failures(self, lines, counts=None):
        observed = compare.Observed.__new__(compare.Observed)
        observed.lines = compare.defaultdict(list)
        observed.marks = {}
        observed.counts = counts or {}
        observed.unparsed = []
        for text in lines:
            fields = text.split()
            observed.lines[fields[0]].append(fields[1:])
        return compare.Compare(self.expected_json, observed).run()

    def test_perfect_run_passes(self):
        self.assertEqual(self.failures(self.lines), [])

    def test_missing_write_fails(self):
        index = next(i for i, t in enumerate(self.lines) if t.startswith("write"))
        failures = self.failures(self.lines[:index] + self.lines[index + 1:])
        self.assertTrue(any("never reached the cache" in x for x in failures), failures)

    def test_corrupt_read_data_fails(self):
        index = next(i for i, t in enumerate(self.lines) if t.startswith("rframe"))
        fields = self.lines[index].split()
        fields[8] = ("0" if fields[8][0] != "0" else "1") + fields[8][1:]
        lines = list(self.lines)
        lines[index] = " ".join(fields)
        self.assertTrue(any("data differs" in x for x in self.failures(lines)))

    def test_wrong_status_fails(self):
        index = next(i for i, t in enumerate(self.lines) if t.startswith("resp") and t.split()[5] == "0")
        fields = self.lines[index].split()
        fields[5] = str(f.GAP)
        lines = list(self.lines)
        lines[index] = " ".join(fields)
        self.assertTrue(any("status GAP" in x for x in self.failures(lines)))

    def test_missing_status_record_fails(self):
        lines = [t for t in self.lines if not t.startswith("status")]
        self.assertTrue(any(x.startswith("status records") for x in self.failures(lines)))

    def test_timeout_fails(self):
        lines = self.lines[:-1] + ["end 5 timeout 1"]
        self.assertTrue(any("timeout" in x for x in self.failures(lines)))

    def test_missing_end_fails(self):
        self.assertTrue(any("no end line" in x for x in self.failures(self.lines[:-1])))

    def test_write_outside_exchange_fails(self):
        lines = self.lines + ["write 5 1 64 00000000"]
        self.assertTrue(any("unexpected write" in x for x in self.failures(lines)))

    def rate(self, sent):
        self.expected_json["name"] = "smoke_mixed"
        self.expected_json["measures"] = [dict(label="inbound_A", start="begin", end="end", counters=["sent_A"],
                                               per="time", scale=1e-6, unit="MB/s", minimum=450.0, maximum=None,
                                               reference=None)]
        # 1 ms of simulated time between the marks
        return {"begin": (0, {"sent_A": 0}), "end": (10 ** 9, {"sent_A": sent})}

    def test_rate_at_target_passes(self):
        self.assertEqual(self.failures(self.lines, self.rate(450000)), [])

    def test_rate_below_target_fails(self):
        failures = self.failures(self.lines, self.rate(449000))
        self.assertTrue(any("inbound_A: 449 MB/s" in x for x in failures), failures)

    def test_rate_without_counts_fails(self):
        self.rate(0)
        self.assertTrue(any("no traffic counts" in x for x in self.failures(self.lines)))

    def test_stopped_read_must_name_its_frame(self):
        read = next(r for r in self.expected_json["reads"] if not r["complete"])
        stream = bytes.fromhex(read["stream"])[:64]
        words = "".join(stream[i:i + 4][::-1].hex() for i in range(0, 64, 4))
        index = next(i for i, t in enumerate(self.lines)
                     if t.startswith("resp %d " % read["port"]) and t.split()[4] == str(read["tag"]))
        time = int(self.lines[index].split()[2]) - 1
        frame = "rframe %d %d 77 %d 0 64 0 %s" % (read["port"], time, read["tag"], words)
        failures = self.failures(self.lines[:index] + [frame] + self.lines[index:])
        self.assertTrue(any("stopped read's response names no frame" in x for x in failures), failures)

    def stopped_read_with_frame(self, residual):
        orphaned = self.expected_json.get("orphaned", [])
        reads = [r for r in self.expected_json["reads"] if not r["complete"] and r["serial"] not in orphaned]
        self.assertTrue(reads, "the fixture has no stopped read with a response")
        read = reads[0]
        stream = bytes.fromhex(read["stream"])[:64]
        words = "".join(stream[i:i + 4][::-1].hex() for i in range(0, 64, 4))
        index = next(i for i, t in enumerate(self.lines)
                     if t.startswith("resp %d " % read["port"]) and t.split()[4] == str(read["tag"]))
        fields = self.lines[index].split()
        fields[7:10] = [str(residual(len(bytes.fromhex(read["stream"])))), "77", "1"]
        frame = "rframe %d %d 77 %d 0 64 0 %s" % (read["port"], int(fields[2]) - 1, read["tag"], words)
        return self.failures(self.lines[:index] + [frame, " ".join(fields)] + self.lines[index + 1:])

    def test_stopped_read_residual_counts_bytes_sent(self):
        self.assertEqual(self.stopped_read_with_frame(lambda count: count - 64), [])

    def test_stopped_read_residual_of_whole_count_fails(self):
        failures = self.stopped_read_with_frame(lambda count: count)
        self.assertTrue(any("with 64 bytes sent in order" in x for x in failures), failures)

    def test_masked_register_mismatch_fails(self):
        self.expected_json["replies"] = [dict(name="PORT_STATE_A", address=0x100, value=0x5, mask=0xF)]
        lines = [t for t in self.lines if not t.startswith("reply")] + ["reply 5 256 4 0"]
        self.assertTrue(any("under mask" in x for x in self.failures(lines)))

    # read timeout and release bound, each checked on its own

    def single_check(self, method, lines):
        observed = compare.Observed.__new__(compare.Observed)
        observed.lines = compare.defaultdict(list)
        observed.marks, observed.counts, observed.unparsed = {}, {}, []
        for text in lines:
            fields = text.split()
            observed.lines[fields[0]].append(fields[1:])
        check = compare.Compare(self.expected_json, observed)
        getattr(check, method)()
        return check

    def timed_out_read(self, after_us, status=f.GAP, counted=2):
        self.expected_json["read_timeouts"] = [[0, 40, 45.5, 61.2, 0]]
        self.expected_json["replies"] = [dict(name="READ_TIMEOUTS_A", address=0x120, value=None)]
        tag = 40 << 8 | 3 << 5
        first = 10 ** 6
        lines = ["readreq %d %d 4096 128" % (first, tag | 1), "readreq %d %d 4224 128" % (first + 7500, tag | 2)]
        arrived = first + int(after_us * 10 ** 6)
        lines.append("resp 0 %d %d 40 %d 0 0 0 0" % (arrived, arrived, status))
        lines.append("reply %d 288 %d 0" % (arrived + 10 ** 6, counted))
        return self.single_check("read_timeouts", lines).failures

    def test_read_timeout_in_window_passes(self):
        self.assertEqual(self.timed_out_read(50.0), [])

    def test_read_timeout_too_early_fails(self):
        failures = self.timed_out_read(44.0)
        self.assertTrue(any("expected 45.5 to 61.2" in x for x in failures), failures)

    def test_read_timeout_wrong_status_fails(self):
        failures = self.timed_out_read(50.0, status=f.BLOCK_CRC)
        self.assertTrue(any("expected GAP" in x for x in failures), failures)

    def test_read_timeout_count_fails(self):
        failures = self.timed_out_read(50.0, counted=1)
        self.assertTrue(any("READ_TIMEOUTS_A = 1" in x for x in failures), failures)

    def release(self, back_us):
        self.expected_json["release_bound"] = dict(port=0, limit_us=1000, period_us=10)
        replies = [dict(name="POOL_FREE", address=0xC, value=None, poll="baseline")]
        lines = ["reply 0 12 27628 0"]
        for step in range(130):
            time = (step * 10 + 5) * 10 ** 6
            released = step >= 3
            pool = 27628 if released and (step - 3) * 10 >= back_us else 25580
            replies += [dict(name="POOL_FREE", address=0xC, value=None, poll="pool"),
                        dict(name="PORT_STATE_A", address=0x100, value=None, poll="state")]
            lines += ["reply %d 12 %d 0" % (time, pool), "reply %d 256 %d 0" % (time + 1, 6 if released else 8)]
        self.expected_json["replies"] = replies
        self.expected_json["name"] = "release"
        return self.single_check("release_time", lines)

    def test_release_within_bound_passes(self):
        check = self.release(700)
        self.assertEqual(check.failures, [])
        self.assertTrue(any(x.startswith("FIGURE release release_time 710 us") for x in check.figures), check.figures)

    def test_release_past_bound_fails(self):
        self.assertTrue(any("limit 1000 us" in x for x in self.release(1100).failures))

    def test_release_never_done_fails(self):
        self.assertTrue(any("at the last poll" in x for x in self.release(5000).failures))

    # probed read timer, commit hold and responses timed from a mark

    def case_lines(self, name):
        with open(os.path.join(CASES, name)) as source:
            return [line for line in source.read().splitlines() if line]

    def test_read_timer_in_window_passes(self):
        self.expected_json["read_timer"] = dict(window=[45.5, 57.2], count=1)
        check = self.single_check("read_timer", self.case_lines("read_timer_outside.observed")[:1])
        self.assertEqual(check.failures, [])

    def test_read_timer_outside_fails(self):
        self.expected_json["read_timer"] = dict(window=[45.5, 57.2], count=3)
        failures = self.single_check("read_timer", self.case_lines("read_timer_outside.observed")).failures
        self.assertTrue(any("2 of 3 requests timed out outside" in x for x in failures), failures)

    def test_read_timer_without_probe_fails(self):
        self.expected_json["read_timer"] = dict(window=[45.5, 57.2], count=1)
        failures = self.single_check("read_timer", []).failures
        self.assertTrue(any("0 timed-out requests probed" in x for x in failures), failures)

    def test_commit_hold_without_probe_fails(self):
        self.expected_json["commit_hold"] = dict(port=0)
        self.assertTrue(any("no commit hold" in x for x in self.single_check("commit_hold", []).failures))

    def test_response_after_mark_late_fails(self):
        self.expected_json["response_windows"] = [[0, 3, "credits_back", 45.5, 110.0]]
        check = self.single_check("response_windows", ["resp 0 190000000 190000000 3 0 0 0 0 0"])
        self.assertTrue(any("mark credits_back reached False" in x for x in check.failures), check.failures)
        check.o.marks["credits_back"] = 10 ** 7
        check.failures = []
        check.response_windows()
        self.assertTrue(any("180.00 us after credits_back" in x for x in check.failures), check.failures)

    def test_latency_between_marks(self):
        # tag 5 answered 9 us after its last byte at 10 us, tag 6 1 us after its last byte at 21 us
        self.expected_json["latency_all"] = [[0, 4.0, "begin", "end"]]
        lines = ["sent 0 1000000 5 0 68 1", "resp 0 10000000 10000000 5 0 0 0 0 0",
                 "sent 0 20000000 6 0 68 1", "resp 0 21000000 21000000 6 0 0 0 0 0"]
        check = self.single_check("latency_every", lines)
        self.assertTrue(any("marks begin or end never reached" in x for x in check.failures), check.failures)
        check.o.marks.update(begin=15000000, end=30000000)
        check.failures, check.figures = [], []
        check.latency_every()
        self.assertEqual(check.failures, [])
        self.assertTrue(any("worst_latency_A_begin_to_end 1 us" in x for x in check.figures), check.figures)
        check.o.marks["begin"] = 5000000
        check.failures = []
        check.latency_every()
        self.assertTrue(any("from begin to end: 1 responses later than 4.0 us, worst 9.00 us" in x
                            for x in check.failures), check.failures)

    def test_counter_counted_twice_fails(self):
        self.expected_json["counter_splits"] = [["FRAMES_GOOD_B", 24, 1]]
        self.expected_json["replies"] = [dict(name="FRAMES_GOOD_B", address=0x204, value=None)] * 2
        lines = self.case_lines("counter_clear_twice.observed")
        failures = self.single_check("counter_splits", lines).failures
        self.assertTrue(any("13 before the clear and 12 after" in x for x in failures), failures)
        self.assertEqual(self.single_check("counter_splits", lines[:1] + ["reply 9 516 11 0"]).failures, [])

    def test_response_lost_in_reset_only_where_allowed(self):
        index = next(i for i, t in enumerate(self.lines) if t.startswith("resp 0 "))
        tag = int(self.lines[index].split()[4])
        lines = self.lines[:index] + self.lines[index + 1:]
        missing = "port A tag %d: " % tag
        self.assertTrue(any(missing in x and "responses expected" in x for x in self.failures(lines)))
        for response in self.expected_json["responses"][0]:
            if response["tag"] == tag:
                response["may_be_lost"] = True
        self.assertFalse(any(missing in x and "responses expected" in x for x in self.failures(lines)))

    def failures_counted(self, counted, logged):
        self.expected_json["failures_counted"] = [0]
        self.expected_json["replies"] = ([dict(name="EXCH_FAILED_A", address=0x114, value=None)]
                                         + [dict(name="LOG_POP", address=0x24, value=None)] * 3)
        ctx = 1707
        lost = (7 << 61) | (f.LINK_LOST << 57) | (ctx << 45) | (1 << 37) | 0xFFFFFFFF
        crc = (7 << 61) | (f.BLOCK_CRC << 57) | (12 << 45) | (1 << 38) | (1 << 37) | 64
        lines = ["status 10 %016x" % lost, "status 11 %016x" % crc, "reply 20 276 %d 0" % counted]
        words = [f.BLOCK_CRC << 28 | 12 << 16] + ([f.LINK_LOST << 28 | ctx << 16] if logged else []) + [0, 0]
        lines += ["reply %d 36 %d 0" % (21 + i, word) for i, word in enumerate(words[:3])]
        return self.single_check("failures_counted", lines).failures

    def test_failures_counted_passes(self):
        self.assertEqual(self.failures_counted(2, True), [])

    def test_link_lost_not_counted_fails(self):
        failures = self.failures_counted(1, False)
        self.assertTrue(any("EXCH_FAILED_A = 1, but 2 failing status records" in x for x in failures), failures)
        self.assertTrue(any("context 1707: no log entry for its LINK_LOST record" in x for x in failures), failures)

    def timing_failures(self, latency, lines):
        self.expected_json["latency"] = latency
        return self.single_check("timing", lines)

    def test_read_timed_from_its_last_frame_out(self):
        frames = ["rframe 0 %d %d 5 %d 1024 %d 00" % (t * 10 ** 6, i, 1024 * i, int(i == 1))
                  for i, t in enumerate((10, 12))]
        check = self.timing_failures([[0, 5, 4.0]], frames + ["resp 0 15500000 15500000 5 0 0 0 1 1"])
        self.assertEqual(check.failures, [])
        self.assertIn("port A: worst response latency 3.50 us (tag 5)", check.notes)
        failures = self.timing_failures([[0, 5, 4.0]], frames + ["resp 0 16500000 16500000 5 0 0 0 1 1"]).failures
        self.assertTrue(any("port A tag 5: 4.50 us from last data frame out" in x for x in failures), failures)

    def test_response_overtaking_its_read_frame_is_not_late(self):
        # the response arrives before the last frame and is held until that frame is accepted
        frames = ["rframe 0 10000000 0 5 0 1024 0 00", "rframe 0 15000000 1 5 1024 1024 1 00"]
        check = self.timing_failures([[0, 5, 4.0]], frames + ["resp 0 14500000 15000000 5 0 0 0 1 1"])
        self.assertEqual(check.failures, [])

    def test_failing_frame_on_read_is_the_start_point(self):
        lines = ["rframe 0 10000000 0 5 0 1024 0 00", "sent 0 11000000 5 300 64 0",
                 "rframe 0 12000000 1 5 1024 1024 0 00", "resp 0 15500000 15500000 5 4 1 0 1 1"]
        failures = self.timing_failures([[0, 5, 4.0]], lines).failures
        self.assertTrue(any("port A tag 5: 4.50 us from last byte in" in x for x in failures), failures)

    def test_reused_tag_timed_against_each_response(self):
        lines = ["sent 1 1000000 9 0 68 1", "resp 1 3000000 3000000 9 0 0 0 0 0",
                 "sent 1 20000000 9 0 68 1", "resp 1 26000000 26000000 9 0 0 0 0 0"]
        failures = self.timing_failures([[1, 9, 4.0], [1, 9, 4.0]], lines).failures
        self.assertEqual(failures, ["latency: port B tag 9 (response 2): 6.00 us from last byte in to response out, "
                                    "limit 4.0"])
        failures = self.timing_failures([[1, 9, 4.0], [1, 9, 4.0]], lines[:3]).failures
        self.assertEqual(failures, ["latency: port B tag 9: no response to time"])


class OrphanedReadTest(CompareTest):
    """A read ended by a port reset while its headers wait behind a stopped bus: its requests
    may reach the cache after the tag has been reopened, but its data must never appear."""

    # its scenario has no stopped read with a response, and the base class runs those two cases
    test_stopped_read_residual_counts_bytes_sent = None
    test_stopped_read_residual_of_whole_count_fails = None

    def setUp(self):
        self.builder = scenarios.build("s14_reset_stale_read")
        self.expected = self.builder.model.expected()
        import json
        self.expected_json = json.loads(json.dumps(self.serializable()))
        self.expected_json["orphaned"] = self.builder.orphaned
        self.lines = perfect_run(self.builder)
        old = next(r for r in self.expected_json["reads"] if r["serial"] in self.builder.orphaned)
        new = [r for r in self.expected_json["reads"] if r["serial"] not in self.builder.orphaned][-1]
        self.old, self.new = old, new
        # the old requests leave after the reopen, with the generation the new read has again
        time = int(next(t for t in self.lines if t.startswith("readreq")).split()[1]) - 1
        tag = (old["ctx"] << 8) | ((new["generation"] & 7) << 5)
        self.lines = ["readreq %d %d %d 128" % (time, tag, old["ranges"][0][0] + 128 * i) for i in range(4)] + self.lines

    def test_stopped_read_must_name_its_frame(self):
        # the orphaned read has no response; a request of the context after every exchange is caught
        tag = (self.old["ctx"] << 8) | ((self.new["generation"] & 7) << 5)
        lines = self.lines + ["readreq %d %d %d 128" % (10 ** 9, tag, 0x7F000000)]
        self.assertTrue(any("requests in no read exchange" in x for x in self.failures(lines)))

    def test_old_data_in_new_read_fails(self):
        stream = bytes.fromhex(self.old["stream"])
        index = next(i for i, t in enumerate(self.lines) if t.startswith("rframe"))
        fields = self.lines[index].split()
        count = int(fields[6])
        fields[8] = "".join(stream[i:i + 4][::-1].hex() for i in range(0, count, 4))
        lines = list(self.lines)
        lines[index] = " ".join(fields)
        self.assertTrue(any("data differs at offset 0" in x for x in self.failures(lines)), self.failures(lines))


US = 1000000
TRAINED = ["watch 1 %d train" % (1 * US), "watch 1 %d nolock" % (1 * US), "watch 1 %d locked" % (30 * US),
           "watch 1 %d active" % (31 * US), "linkstate front_end_B %d TRAIN" % (2 * US),
           "linkstate front_end_B %d ACTIVE" % (31 * US)]


class LinkWatchTest(unittest.TestCase):
    """The link watch and the latency from the last copy of a frame, on result lines written here."""

    def check(self, lines, method, **expected):
        observed = compare.Observed.__new__(compare.Observed)
        observed.lines = compare.defaultdict(list)
        observed.marks = {"event": 40 * US, "later": 80 * US}
        observed.counts = {}
        observed.unparsed = []
        for text in lines + ["end %d ok 1" % (100 * US)]:
            fields = text.split()
            observed.lines[fields[0]].append(fields[1:])
        result = compare.Compare(expected, observed)
        getattr(result, method)()
        return result.failures

    def watch(self, lines, trainings=0, retrains=0, limit_us=0.0, until=None):
        rule = dict(port=1, mark="event", until=until, trainings=trainings, retrains=retrains, limit_us=limit_us)
        return self.check(TRAINED + lines, "link_watch", link_watch=[rule])

    def test_quiet_link_passes(self):
        self.assertEqual(self.watch([]), [])

    def test_nothing_watched_fails(self):
        failures = self.check([], "link_watch", link_watch=[dict(port=1, mark="event", trainings=0, retrains=0,
                                                                 limit_us=0.0)])
        self.assertTrue(any("the watch saw nothing" in x for x in failures), failures)

    def test_missing_mark_fails(self):
        failures = self.watch([], until="never")
        self.assertTrue(any("never reached" in x for x in failures), failures)

    def test_retrain_with_locked_within_bound_passes(self):
        lines = ["linkstate front_end_B %d TRAIN" % (50 * US), "watch 1 %d train" % (52 * US),
                 "watch 1 %d locked" % (52 * US), "linkstate front_end_B %d ACTIVE" % (55 * US),
                 "watch 1 %d active" % (55 * US)]
        self.assertEqual(self.watch(lines, trainings=1, retrains=1, limit_us=8.4), [])

    def test_nolock_fails(self):
        lines = ["watch 1 %d train" % (50 * US), "watch 1 %d nolock" % (50 * US),
                 "watch 1 %d locked" % (51 * US), "watch 1 %d active" % (52 * US)]
        failures = self.watch(lines, trainings=1, limit_us=8.4)
        self.assertTrue(any("sent NOLOCK 1 times" in x for x in failures), failures)

    def test_second_training_fails(self):
        lines = ["watch 1 %d train" % (50 * US), "watch 1 %d locked" % (50 * US), "watch 1 %d active" % (51 * US),
                 "watch 1 %d train" % (60 * US), "watch 1 %d locked" % (60 * US), "watch 1 %d active" % (61 * US)]
        failures = self.watch(lines, trainings=1, limit_us=8.4)
        self.assertTrue(any("trained 2 times" in x for x in failures), failures)

    def test_front_end_retrain_fails(self):
        lines = ["linkstate front_end_B %d TRAIN" % (50 * US), "linkstate front_end_B %d ACTIVE" % (50.5 * US)]
        failures = self.watch(lines, limit_us=8.4)
        self.assertTrue(any("left ACTIVE 1 times" in x for x in failures), failures)

    def test_long_outage_fails(self):
        lines = ["linkstate front_end_B %d TRAIN" % (50 * US), "watch 1 %d train" % (52 * US),
                 "watch 1 %d locked" % (52 * US), "linkstate front_end_B %d ACTIVE" % (77 * US),
                 "watch 1 %d active" % (77 * US)]
        failures = self.watch(lines, trainings=1, retrains=1, limit_us=8.4)
        self.assertTrue(any("out of ACTIVE for 27.00 us" in x for x in failures), failures)

    def test_outage_after_until_is_not_counted(self):
        lines = ["linkstate front_end_B %d TRAIN" % (85 * US), "linkstate front_end_B %d ACTIVE" % (95 * US)]
        self.assertEqual(self.watch(lines, until="later"), [])

    def test_down_at_the_end_fails(self):
        lines = ["linkstate front_end_B %d TRAIN" % (90 * US)]
        failures = self.watch(lines, retrains=1, limit_us=20.0)
        self.assertTrue(any("not ACTIVE at the end" in x for x in failures), failures)

    def latency(self, lines):
        return self.check(lines, "latency_last_copy", latency_last_copy=[[1, 4.0]])

    def test_replayed_last_frame_is_timed_from_its_replay(self):
        lines = ["sent 1 %d 5 0 2048 1" % (10 * US), "resent 1 %d 5 0 2048 1" % (20 * US),
                 "resp 1 %d %d 5 0 0 0 0 0" % (22 * US, 22 * US)]
        self.assertEqual(self.latency(lines), [])

    def test_late_write_response_fails(self):
        lines = ["sent 1 %d 5 0 2048 1" % (10 * US), "resp 1 %d %d 5 0 0 0 0 0" % (22 * US, 22 * US)]
        failures = self.latency(lines)
        self.assertTrue(any("tag 5 12.00 us" in x for x in failures), failures)

    def test_read_response_before_its_last_frame_passes(self):
        lines = ["rframe 1 %d 3 7 0 1024 1 00" % (23 * US), "resp 1 %d %d 7 0 0 0 3 1" % (22 * US, 23 * US)]
        self.assertEqual(self.latency(lines), [])

    def test_response_without_frame_fails(self):
        failures = self.latency(["resp 1 %d %d 5 0 0 0 0 0" % (22 * US, 22 * US)])
        self.assertTrue(any("no last frame" in x for x in failures), failures)


if __name__ == "__main__":
    unittest.main()
