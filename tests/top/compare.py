import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from zhpf.formats import GAP, STATUS_NAMES, parse_status_record  # noqa: E402

PS_PER_US = 1e6


def read_context(tag):
    """Context index of a 20-bit read tag {context, generation, entry}."""
    return tag >> 8


class Observed:
    def __init__(self, path):
        self.lines = defaultdict(list)
        self.marks = {}
        self.counts = {}
        self.unparsed = []
        with open(path) as source:
            for number, text in enumerate(source, 1):
                fields = text.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "mark":
                    self.marks.setdefault(fields[1], int(fields[2]))
                elif kind == "count":
                    try:
                        values = dict((k, int(v)) for k, v in (x.split("=") for x in fields[3:]))
                    except ValueError:
                        self.unparsed.append("%d: %s" % (number, text.strip()))
                        continue
                    self.counts.setdefault(fields[1], (int(fields[2]), values))
                elif kind in KNOWN:
                    self.lines[kind].append(fields[1:])
                else:
                    self.unparsed.append("%d: %s" % (number, text.strip()))


KNOWN = {"count", "linkstats", "resp", "rframe", "sent", "sentcmd", "write", "readreq", "readresp", "status", "reply",
         "error", "clockstop", "reset", "release", "note", "end", "rtimer", "hold", "late", "latetotal"}
KNOWN |= {"watch", "linkstate", "resent"}


class Compare:
    def __init__(self, expected, observed):
        self.e = expected
        self.o = observed
        self.failures = []
        self.notes = []
        self.figures = []
        mark = expected.get("ignore_before")
        self.start = observed.marks.get(mark, None) if mark else 0
        if mark and self.start is None:
            self.fail("run", "mark %s never reached" % mark)
            self.start = 0

    def fail(self, check, message):
        self.failures.append("%s: %s" % (check, message))

    def after(self, kind, time_field):
        return [f for f in self.o.lines[kind] if int(f[time_field]) >= self.start]

    # RUN

    def run_state(self):
        ends = self.o.lines["end"]
        if not ends:
            self.fail("run", "no end line: the simulation crashed or was killed")
        elif ends[-1][1] != "ok":
            self.fail("run", "ended with %s at %.3f us" % (ends[-1][1], int(ends[-1][0]) / PS_PER_US))
        for fields in self.o.lines["error"][:20]:
            self.fail("protocol", "%s at %.3f us: %s" % (fields[0], int(fields[1]) / PS_PER_US, " ".join(fields[2:])))
        for text in self.o.unparsed[:5]:
            self.fail("run", "unparsed result line %s" % text)

    # RESPONSES

    def responses(self):
        self.completion = {}
        self.response_seq = {}
        self.seq_from_frames = {}
        self.residual_seen = {}
        for port in (0, 1):
            expected = defaultdict(list)
            for r in self.e["responses"][port]:
                expected[r["tag"]].append(r)
            observed = defaultdict(list)
            for f in self.after("resp", 2):
                if int(f[0]) == port:
                    observed[int(f[3])].append(f)
            for tag in sorted(set(expected) | set(observed)):
                exp, obs = expected[tag], observed[tag]
                # a response still queued at a port reset is reported by its status record alone
                if len(obs) < len(exp):
                    exp = exp[:len(obs)] + [r for r in exp[len(obs):] if not r.get("may_be_lost")]
                if len(exp) != len(obs):
                    self.fail("responses", "port %s tag %d: %d responses expected, %d seen (%s)" % (
                        "AB"[port], tag, len(exp), len(obs),
                        ", ".join(STATUS_NAMES[int(o[4])] for o in obs) or "none"))
                for r, f in zip(exp, obs):
                    status, command, residual, seq, seq_valid = (int(x) for x in f[4:9])
                    where = "port %s tag %d" % ("AB"[port], tag)
                    self.completion[r["serial"]] = (int(f[1]), int(f[2]))
                    self.residual_seen[r["serial"]] = residual
                    if r["status"] is None:
                        if status == 0:
                            self.fail("responses", "%s: status GOOD, expected a failure" % where)
                            continue
                    elif status != r["status"]:
                        self.fail("responses", "%s: status %s, expected %s" % (
                            where, STATUS_NAMES[status] if status < 10 else status, STATUS_NAMES[r["status"]]))
                        continue
                    if r["command"] is not None and command != r["command"]:
                        self.fail("responses", "%s: failing command %d, expected %d" % (where, command, r["command"]))
                    if r["residual"] is not None and not r["residual"][0] <= residual <= r["residual"][1]:
                        self.fail("responses", "%s: residual %d, expected %s" % (where, residual, r["residual"]))
                    if r["seq_valid"] is None:
                        self.seq_from_frames[r["serial"]] = (seq_valid, seq)
                    elif bool(seq_valid) != r["seq_valid"]:
                        self.fail("responses", "%s: sequence valid bit %d" % (where, seq_valid))
                    if seq_valid:
                        self.response_seq[r["serial"]] = seq

    # READ DATA FRAMES AND READ REQUESTS

    def windows(self, serials):
        """Time window of each exchange on one tag: up to the completion of its response. A read
        orphaned by a port reset gets an empty window, and its requests are matched by address."""
        out = {}
        previous = self.start
        orphaned = set(self.e.get("orphaned", []))
        for serial in serials:
            if serial in orphaned:
                out[serial] = (previous, previous)
                continue
            done = self.completion.get(serial, (None, None))[1]
            out[serial] = (previous, done if done is not None else float("inf"))
            if done is not None:
                previous = done
        return out

    def reads(self):
        by_tag = defaultdict(list)
        for read in self.e["reads"]:
            by_tag[(read["port"], read["tag"])].append(read)
        all_serials = defaultdict(list)
        for ex in self.e["exchanges"]:
            all_serials[(ex["port"], ex["tag"])].append(ex["serial"])
        frames = defaultdict(list)
        for f in self.after("rframe", 1):
            frames[(int(f[0]), int(f[3]))].append(f)
        for key, observed in frames.items():
            if key not in by_tag:
                self.fail("read data", "port %s tag %d: %d data frames for an exchange that is not a read" % (
                    "AB"[key[0]], key[1], len(observed)))
        for key, reads in by_tag.items():
            windows = self.windows(all_serials[key])
            for read in reads:
                low, high = windows[read["serial"]]
                # A frame at a window's start belongs to the previous exchange of the tag.
                mine = [f for f in frames.get(key, []) if low < int(f[1]) <= high]
                self.check_stream(read, mine)
        self.read_requests(by_tag, all_serials)

    def check_stream(self, read, frames):
        stream = bytes.fromhex(read["stream"])
        where = "port %s tag %d" % ("AB"[read["port"]], read["tag"])
        position = 0
        last_seq = None
        for f in frames:
            seq, offset, count, last = int(f[2]), int(f[4]), int(f[5]), int(f[6])
            data = bytes.fromhex(f[7]) if f[7] != "-" else b""
            data = b"".join(data[i:i + 4][::-1] for i in range(0, len(data), 4))
            if offset != position:
                self.fail("read data", "%s: frame at offset %d, expected %d" % (where, offset, position))
                return
            if count > 1024 or count != len(data):
                self.fail("read data", "%s: frame of %d bytes" % (where, count))
                return
            if data != stream[offset:offset + count]:
                first = next(i for i in range(count) if i >= len(stream) - offset or data[i] != stream[offset + i])
                self.fail("read data", "%s: data differs at offset %d" % (where, offset + first))
                return
            position += count
            if bool(last) != (position == len(stream)):
                self.fail("read data", "%s: last flag %d on the frame ending at %d of %d" % (
                    where, last, position, len(stream)))
            last_seq = seq
        if read["serial"] in self.seq_from_frames:
            seq_valid, seq = self.seq_from_frames[read["serial"]]
            if last_seq is not None and (not seq_valid or seq != last_seq):
                self.fail("responses", "%s: stopped read's response names %s, its last data frame was %d" % (
                    where, "no frame" if not seq_valid else "frame %d" % seq, last_seq))
            if last_seq is None and seq_valid:
                self.fail("responses", "%s: stopped read with no data frame names frame %d" % (where, seq))
        # A read's residual is the byte count less the bytes sent in order, whatever its status.
        residual = self.residual_seen.get(read["serial"])
        if residual is not None and residual != len(stream) - position:
            self.fail("responses", "%s: residual %d, expected %d with %d bytes sent in order" % (
                where, residual, len(stream) - position, position))
        if read["complete"] and position != len(stream):
            self.fail("read data", "%s: %d of %d bytes delivered" % (where, position, len(stream)))
        if read["complete"] and read["serial"] in self.response_seq and last_seq is not None:
            if self.response_seq[read["serial"]] != last_seq:
                self.fail("responses", "%s: response names bulk frame %d, last data frame was %d" % (
                    where, self.response_seq[read["serial"]], last_seq))

    def read_requests(self, by_tag, all_serials):
        requests = defaultdict(list)
        for f in self.after("readreq", 0):
            tag, address, length = int(f[1]), int(f[2]), int(f[3])
            requests[tag >> 8].append((int(f[0]), (tag >> 5) & 7, address, length))
            if length > 1024:
                self.fail("read requests", "request of %d bytes" % length)
        orphaned = set(self.e.get("orphaned", []))
        for ctx, reqs in requests.items():
            key = (ctx >> 11, ctx & 0x7FF)
            if key not in by_tag:
                self.fail("read requests", "requests for context %d, which has no read exchange" % ctx)
                continue
            windows = self.windows(all_serials[key])
            opens = all_serials[key]
            for read in by_tag[key]:
                if read["serial"] not in orphaned:
                    continue
                ranges = merge(read["ranges"])
                inside = [r for r in reqs if any(a <= r[2] and r[2] + r[3] <= a + n for a, n in ranges)]
                reqs = [r for r in reqs if r not in inside]
            previous = None
            placed = set()
            for read in by_tag[key]:
                low, high = windows[read["serial"]]
                mine = [r for r in reqs if low <= r[0] <= high]
                placed.update(mine)
                generations = {r[1] for r in mine}
                if len(generations) > 1:
                    self.fail("read requests", "context %d: generations %s within one exchange" % (ctx, sorted(generations)))
                # the generation must change at the next open of the context; eight opens later it may repeat
                if generations and previous is not None and generations == {previous[1]} \
                        and opens.index(read["serial"]) - opens.index(previous[0]) == 1:
                    self.fail("read requests", "context %d: generation %d reused by the next exchange" % (ctx, previous[1]))
                if generations:
                    previous = (read["serial"], generations.pop())
                covered = []
                for _, _, address, length in mine:
                    inside = any(a <= address and address + length <= a + n for a, n in merge(read["ranges"]))
                    if not inside:
                        self.fail("read requests", "context %d: request %#x+%d outside its descriptors" % (ctx, address, length))
                    covered.append((address, length))
                if read["complete"]:
                    missing = subtract(merge(read["ranges"]), merge(covered))
                    if missing:
                        self.fail("read requests", "context %d: %d bytes never requested, first at %#x" % (
                            ctx, sum(n for _, n in missing), missing[0][0]))
            # The read stream can place one more request of a read that has just failed, which then
            # reaches the cache a little after the response (0.34 us in read_parity_error).
            ends = [windows[read["serial"]][1] for read in by_tag[key]]
            stray = [r for r in reqs if r not in placed and not any(0 <= r[0] - end <= PS_PER_US for end in ends)]
            if stray:
                self.fail("read requests", "context %d: %d requests in no read exchange, the first at %.3f us" % (
                    ctx, len(stray), stray[0][0] / PS_PER_US))

    # WRITES

    def writes(self):
        expected = defaultdict(list)
        for w in self.e["writes"]:
            data = bytes.fromhex(w["data"])
            for i in range(0, len(data), 4):
                expected[w["address"] + i].append((w["port"], w["ctx"], data[i:i + 4], w["must"]))
        observed = defaultdict(list)
        for f in self.after("write", 0):
            ctx, address = int(f[1]), int(f[2])
            data = bytes.fromhex(f[3]) if f[3] != "-" else b""
            for i in range(0, len(data), 4):
                observed[address + i].append((ctx, data[i:i + 4][::-1]))
            if len(data) > 16384:
                self.fail("writes", "write message of %d bytes" % len(data))
        problems = 0
        for address in sorted(set(expected) | set(observed)):
            for port in (0, 1):
                exp = [x for x in expected.get(address, []) if x[0] == port]
                obs = [x for x in observed.get(address, []) if x[0] >> 11 == port]
                message = match_writes(exp, obs)
                if message:
                    problems += 1
                    if problems <= 10:
                        self.fail("writes", "address %#x port %s: %s" % (address, "AB"[port], message))
        if problems > 10:
            self.fail("writes", "%d more addresses differ" % (problems - 10))

    # STATUS RECORDS

    def status_records(self):
        expected = defaultdict(list)
        for r in self.e["status_records"]:
            expected[r["ctx"]].append(r)
        observed = defaultdict(list)
        times = defaultdict(list)
        for f in self.after("status", 0):
            record = parse_status_record(int(f[1], 16))
            observed[record["ctx"]].append(record)
            times[record["ctx"]].append(int(f[0]))
        for ctx in sorted(set(expected) | set(observed)):
            exp, obs = expected[ctx], observed[ctx]
            if len(exp) != len(obs):
                self.fail("status records", "context %d: %d expected, %d seen" % (ctx, len(exp), len(obs)))
            for r, o in zip(exp, obs):
                for field in ("status", "acked", "direction"):
                    if field == "status" and r[field] == "any":
                        continue
                    if field == "status" and r[field] is None:
                        if o[field] == 0:
                            self.fail("status records", "context %d: status GOOD, expected a failure" % ctx)
                    elif r[field] != o[field]:
                        self.fail("status records", "context %d: %s %s, expected %s" % (ctx, field, o[field], r[field]))
                if r["command"] is not None and r["command"] != o["command"]:
                    self.fail("status records", "context %d: failing command %d, expected %d" % (ctx, o["command"], r["command"]))
                if r["residual"] is not None and not r["residual"][0] <= o["residual"] <= r["residual"][1]:
                    self.fail("status records", "context %d: residual %d, expected %s" % (ctx, o["residual"], r["residual"]))
        stops = defaultdict(list)
        for f in self.o.lines["clockstop"]:
            stops[int(f[0])].append(int(f[1]))
        used = defaultdict(int)
        for port, limit, mark in self.e["record_deadline"]:
            if mark:
                begin = self.o.marks.get(mark)
            else:
                begin = stops[port][used[port]] if used[port] < len(stops[port]) else None
                used[port] += 1
            if begin is None:
                self.fail("status records", "port %s: no clock stop or mark to time the records from" % "AB"[port])
                continue
            late = [t for ctx, ts in times.items() if ctx >> 11 == port for t in ts
                    if t >= begin and t - begin > limit * PS_PER_US]
            if late:
                self.fail("status records", "port %s: %d records later than %d us, the last at %.1f us" % (
                    "AB"[port], len(late), limit, (max(late) - begin) / PS_PER_US))
            else:
                last = max([t for ctx, ts in times.items() if ctx >> 11 == port for t in ts if t >= begin], default=begin)
                self.notes.append("port %s: last record %.1f us after the reset began" % ("AB"[port], (last - begin) / PS_PER_US))

    # REGISTERS

    def registers(self):
        observed = self.after("reply", 0)
        expected = self.e["replies"]
        if len(observed) != len(expected):
            self.fail("registers", "%d replies expected, %d seen" % (len(expected), len(observed)))
        for r, f in zip(expected, observed):
            address, value, undecoded = int(f[1]), int(f[2]), int(f[3])
            if address != r["address"]:
                self.fail("registers", "reply for %#x where %s was read" % (address, r["name"]))
                continue
            if r["name"] == "UNDECODED":
                if not undecoded or value:
                    self.fail("registers", "undecoded address %#x replied %#x, flag %d" % (address, value, undecoded))
                continue
            if undecoded:
                self.fail("registers", "%s reported as not decoded" % r["name"])
            if "range" in r:
                low, high = r["range"]
                if value < low or (high is not None and value > high):
                    self.fail("registers", "%s = %d, expected %d to %s" % (r["name"], value, low, high))
            elif "mask" in r:
                if value & r["mask"] != r["value"] & r["mask"]:
                    self.fail("registers", "%s = %#x, expected %#x under mask %#x" % (
                        r["name"], value, r["value"], r["mask"]))
            elif r["value"] is not None and value != r["value"]:
                self.fail("registers", "%s = %#x, expected %#x" % (r["name"], value, r["value"]))

    # READ TIMEOUT, READS BEHIND A STOP AND THE RELEASE BOUND

    def failures_counted(self):
        """With STATUS_ALL clear, every exchange that ends with a status other than GOOD posts one
        status record, at its acknowledgement or in a port reset. EXCH_FAILED must count them all,
        and the error log, popped at the end of the run, must hold an entry for each."""
        records = [parse_status_record(int(f[1], 16)) for f in self.after("status", 0)]
        popped = [int(f[2]) for r, f in zip(self.e["replies"], self.after("reply", 0)) if r["name"] == "LOG_POP"]
        for port in self.e.get("failures_counted", []):
            failing = [(r["status"], r["ctx"]) for r in records if r["ctx"] >> 11 == port and r["status"] != 0]
            name = "EXCH_FAILED_" + "AB"[port]
            value = self.reply_value(name)
            if value != len(failing):
                self.fail("failure count", "%s = %s, but %d failing status records were seen" % (
                    name, value, len(failing)))
            logged = [(word >> 28, (word >> 16) & 0xFFF) for word in popped if word]
            for status, ctx in failing:
                if (status, ctx) in logged:
                    logged.remove((status, ctx))
                else:
                    self.fail("error log", "context %d: no log entry for its %s record" % (
                        ctx, STATUS_NAMES[status] if status < len(STATUS_NAMES) else status))

    def requests_of(self, port, tag):
        context = port << 11 | tag
        return sorted(int(f[0]) for f in self.after("readreq", 0) if read_context(int(f[1])) == context)

    def reply_value(self, name):
        for r, f in zip(self.e["replies"], self.after("reply", 0)):
            if r["name"] == name:
                return int(f[2])
        return None

    def read_timeouts(self):
        timed_out = defaultdict(int)
        for port, tag, earliest, latest, command in self.e.get("read_timeouts", []):
            where = "port %s tag %d" % ("AB"[port], tag)
            requests = self.requests_of(port, tag)
            responses = [f for f in self.after("resp", 2) if int(f[0]) == port and int(f[3]) == tag]
            if not requests or len(responses) != 1:
                self.fail("read timeout", "%s: %d read requests and %d responses, nothing to time" % (
                    where, len(requests), len(responses)))
                continue
            status, failing = int(responses[0][4]), int(responses[0][5])
            elapsed = (int(responses[0][1]) - requests[0]) / PS_PER_US
            timed_out[port] += len(requests)
            self.notes.append("%s: GAP response %.2f us after the first of its %d read requests" % (
                where, elapsed, len(requests)))
            if status != GAP:
                self.fail("read timeout", "%s: status %s, expected GAP" % (
                    where, STATUS_NAMES[status] if status < len(STATUS_NAMES) else status))
            elif failing != command:
                self.fail("read timeout", "%s: failing command %d, expected %d" % (where, failing, command))
            if earliest is not None and not earliest <= elapsed <= latest:
                self.fail("read timeout", "%s: response %.2f us after the first read request, expected %.1f to %.1f" % (
                    where, elapsed, earliest, latest))
        # Where the timer is probed, the count must equal the requests it cancelled: the others of
        # an exchange that has already failed are cancelled by the read stream.
        probed = defaultdict(int)
        for f in self.o.lines["rtimer"]:
            probed[int(f[0])] += 1
        for port in sorted(timed_out):
            name = "READ_TIMEOUTS_" + "AB"[port]
            value = self.reply_value(name)
            if self.e.get("read_timer"):
                if value != probed[port]:
                    self.fail("read timeout", "%s = %s, but the timer cancelled %d requests" % (name, value, probed[port]))
            elif value != timed_out[port]:
                self.fail("read timeout", "%s = %s, but %d requests of the timed-out reads were seen" % (
                    name, value, timed_out[port]))

    def read_timer(self):
        """Each timed-out read request from its placement in the output order to its timeout,
        counted over time with beo_stop low, against the interface's window."""
        bound = self.e.get("read_timer")
        if not bound:
            return
        times = [int(f[4]) / PS_PER_US for f in self.o.lines["rtimer"]]
        if len(times) < bound["count"]:
            self.fail("read timer", "%d timed-out requests probed, expected at least %d" % (len(times), bound["count"]))
        if not times:
            return
        low, high = bound["window"]
        self.figure("read_timeout_shortest", min(times), "us", low, None, None)
        self.figure("read_timeout_longest", max(times), "us", None, high, None)
        outside = [t for t in times if not low <= t <= high]
        if outside:
            self.fail("read timer", "%d of %d requests timed out outside %.1f to %.1f us after placement, "
                      "from %.2f to %.2f us" % (len(outside), len(times), low, high, min(times), max(times)))

    def commit_hold(self):
        bound = self.e.get("commit_hold")
        if not bound:
            return
        holds = [f for f in self.o.lines["hold"] if int(f[0]) == bound["port"]]
        if not holds:
            self.fail("commit hold", "no commit hold probed on port %s" % "AB"[bound["port"]])
            return
        cycles = int(holds[-1][2])
        self.notes.append("port %s: longest commit hold %d core cycles from %.3f us" % (
            "AB"[bound["port"]], cycles, int(holds[-1][1]) / PS_PER_US))
        self.figure("commit_hold_%s" % "AB"[bound["port"]], cycles / 90.0, "us", None, None, bound.get("reference"))

    def late_events(self):
        """Tracker events for a context after its abort was taken: how often the race was hit."""
        if not self.e.get("late_events"):
            return
        totals = {int(f[0]): int(f[1]) for f in self.o.lines["latetotal"]}
        for port in (0, 1):
            if port not in totals:
                self.fail("late events", "no tracker events probed on port %s" % "AB"[port])
                continue
            self.figure("late_events_%s" % "AB"[port], totals[port], "-", None, None, None)
        for f in self.o.lines["late"][:12]:
            self.notes.append("port %s context %s: tracker event %.3f us after its abort was taken%s" % (
                "AB"[int(f[0])], f[1], (int(f[3]) - int(f[2])) / PS_PER_US,
                ", after the context opened again" if f[4] == "1" else ""))

    def response_windows(self):
        """Responses timed from a mark: the time of the response's arrival at the front end."""
        for port, tag, mark, earliest, latest in self.e.get("response_windows", []):
            where = "port %s tag %d" % ("AB"[port], tag)
            responses = [f for f in self.after("resp", 2) if int(f[0]) == port and int(f[3]) == tag]
            if mark not in self.o.marks or len(responses) != 1:
                self.fail("response time", "%s: mark %s reached %s, %d responses" % (
                    where, mark, mark in self.o.marks, len(responses)))
                continue
            elapsed = (int(responses[0][1]) - self.o.marks[mark]) / PS_PER_US
            self.notes.append("%s: response %.2f us after %s" % (where, elapsed, mark))
            if not self.figure("response_after_%s_%s" % (mark, "AB"[port]), elapsed, "us", earliest, latest, None):
                self.fail("response time", "%s: response %.2f us after %s, expected %.1f to %.1f" % (
                    where, elapsed, mark, earliest, latest))

    def counter_splits(self):
        """A counter read just before a clear and at the end of the run: the two add up to every
        event, less those that may fall between the read and the clear."""
        for name, total, slack in self.e.get("counter_splits", []):
            values = [int(f[2]) for r, f in zip(self.e["replies"], self.after("reply", 0)) if r["name"] == name]
            if len(values) < 2:
                self.fail("counter clear", "%s read %d times, expected a read before the clear and one at the end" % (
                    name, len(values)))
                continue
            seen = values[0] + values[-1]
            self.notes.append("%s: %d before the clear and %d after, of %d" % (name, values[0], values[-1], total))
            if not total - slack <= seen <= total:
                self.fail("counter clear", "%s: %d before the clear and %d after, expected %d to %d in all" % (
                    name, values[0], values[-1], total - slack, total))

    def fixed_figures(self):
        for label, value, unit, reference in self.e.get("figures", []):
            self.figure(label, value, unit, None, None, reference)

    def stopped_reads(self):
        for port, tag, spread in self.e.get("stopped_reads", []):
            requests = self.requests_of(port, tag)
            seen = (requests[-1] - requests[0]) / PS_PER_US if requests else 0.0
            self.notes.append("port %s tag %d: %d read requests over %.1f us" % ("AB"[port], tag, len(requests), seen))
            if seen < spread:
                self.fail("stopped reads", "port %s tag %d: requests spread over %.1f us, less than the %.1f us "
                          "the stop must hold one back" % ("AB"[port], tag, seen, spread))

    def release_time(self):
        bound = self.e.get("release_bound")
        if not bound:
            return
        observed = self.after("reply", 0)
        if len(observed) != len(self.e["replies"]):
            self.fail("release", "replies do not match the reads, so the polls can't be timed")
            return
        pairs = list(zip(self.e["replies"], observed))
        baseline = [int(f[2]) for r, f in pairs if r.get("poll") == "baseline"]
        polls = [(r["poll"], int(f[0]), int(f[2])) for r, f in pairs if r.get("poll") in ("pool", "state")]
        in_reset = [t for kind, t, value in polls if kind == "state" and value & 0x8]
        if len(baseline) != 1 or not in_reset:
            self.fail("release", "no baseline POOL_FREE, or no poll saw port %s in reset" % "AB"[bound["port"]])
            return
        released = max(in_reset)
        back = [t for kind, t, value in polls if kind == "pool" and t > released and value == baseline[0]]
        if not back:
            last = [value for kind, _, value in polls if kind == "pool"][-1]
            self.fail("release", "POOL_FREE %d at the last poll, %.1f us after the release, baseline %d" % (
                last, (polls[-1][1] - released) / PS_PER_US, baseline[0]))
            return
        elapsed = (back[0] - released) / PS_PER_US
        self.notes.append("port %s: POOL_FREE back at %d %.1f us after the last poll that saw the port in reset" % (
            "AB"[bound["port"]], baseline[0], elapsed))
        if not self.figure("release_time", elapsed, "us", None, bound["limit_us"], None):
            self.fail("release", "the release took %.1f us, limit %d us" % (elapsed, bound["limit_us"]))

    # TIMING

    def timing(self):
        sent = defaultdict(list)
        for f in self.o.lines["sent"]:
            sent[(int(f[0]), int(f[2]))].append(int(f[1]))
        received = defaultdict(list)
        for f in self.o.lines["rframe"]:
            received[(int(f[0]), int(f[3]))].append(int(f[1]))
        responses = defaultdict(list)
        for f in self.o.lines["resp"]:
            responses[(int(f[0]), int(f[3]))].append((int(f[1]), int(f[2])))
        # A tag listed again is timed against its next response, from the frames after the one before.
        # An exchange with no inbound data frame is a read ending good, timed from its last data
        # frame out, which the front end can accept after the response because the response may
        # overtake it. Any other is timed from its last frame in, which also covers a failing frame.
        used = defaultdict(int)
        worst = {}
        for port, tag, limit in self.e["latency"]:
            key = (port, tag)
            index = used[key]
            used[key] += 1
            arrivals = sorted(responses[key])
            if index >= len(arrivals):
                self.fail("latency", "port %s tag %d: no response to time" % ("AB"[port], tag))
                continue
            arrived, completed = arrivals[index]
            before = arrivals[index - 1][1] if index else -1
            ends = [t for t in sent[key] if before < t <= arrived]
            start = "last byte in"
            if not ends:
                ends = [t for t in received[key] if before < t <= completed]
                start = "last data frame out"
            if not ends:
                self.fail("latency", "port %s tag %d: no data frame to time the response from" % ("AB"[port], tag))
                continue
            latency = max(0, arrived - max(ends)) / PS_PER_US
            if latency > worst.get(port, (-1.0, 0, 0))[0]:
                worst[port] = (latency, tag, index)
            if latency > limit:
                self.fail("latency", "port %s tag %d%s: %.2f us from %s to response out, limit %.1f" % (
                    "AB"[port], tag, " (response %d)" % (index + 1) if index else "", latency, start, limit))
        for port, (latency, tag, index) in sorted(worst.items()):
            self.notes.append("port %s: worst response latency %.2f us (tag %d%s)" % (
                "AB"[port], latency, tag, ", response %d" % (index + 1) if index else ""))
        for start, end, limit in self.e["deadlines"]:
            if start not in self.o.marks or end not in self.o.marks:
                self.fail("timing", "marks %s or %s never reached" % (start, end))
            elif (self.o.marks[end] - self.o.marks[start]) / PS_PER_US > limit:
                self.fail("timing", "%s to %s took more than %.1f us" % (start, end, limit))
        for start, end, nbytes, minimum in self.e["rates"]:
            if start not in self.o.marks or end not in self.o.marks:
                self.fail("rate", "marks %s or %s never reached" % (start, end))
                continue
            rate = nbytes / ((self.o.marks[end] - self.o.marks[start]) / PS_PER_US)
            self.notes.append("%s to %s: %.1f MB/s (minimum %.1f)" % (start, end, rate, minimum))
            self.figure("%s_to_%s" % (start, end), rate, "MB/s", minimum, None, None)
            if rate < minimum:
                self.fail("rate", "%s to %s: %.1f MB/s, below %.1f" % (start, end, rate, minimum))
        self.measures()
        self.latency_every()

    def figure(self, label, value, unit, minimum, maximum, reference):
        limits = []
        if minimum is not None:
            limits.append("min=%g" % minimum)
        if maximum is not None:
            limits.append("max=%g" % maximum)
        if reference is not None:
            limits.append("ref=%s" % reference)
        met = (minimum is None or value >= minimum) and (maximum is None or value <= maximum)
        self.figures.append("FIGURE %s %s %.4g %s %s %s" % (
            self.e.get("name", "-"), label, value, unit or "-", ",".join(limits) or "-", "met" if met else "MISSED"))
        return met

    def measures(self):
        for m in self.e.get("measures", []):
            if m["start"] not in self.o.counts or m["end"] not in self.o.counts:
                self.fail("measure", "%s: no traffic counts at marks %s and %s" % (m["label"], m["start"], m["end"]))
                continue
            (t0, c0), (t1, c1) = self.o.counts[m["start"]], self.o.counts[m["end"]]
            missing = [k for k in m["counters"] + ([] if m["per"] == "time" else m["per"]) if k not in c0 or k not in c1]
            if missing or t1 <= t0:
                self.fail("measure", "%s: counters %s missing or an empty window" % (m["label"], missing))
                continue
            grown = sum(c1[k] - c0[k] for k in m["counters"])
            if m["per"] == "time":
                base = (t1 - t0) / 1e12
            else:
                base = sum(c1[k] - c0[k] for k in m["per"])
            if base <= 0:
                self.fail("measure", "%s: nothing to divide by" % m["label"])
                continue
            value = grown / base * m["scale"]
            self.notes.append("%s: %.4g %s over %.1f us" % (m["label"], value, m["unit"], (t1 - t0) / PS_PER_US))
            if not self.figure(m["label"], value, m["unit"], m["minimum"], m["maximum"], m["reference"]):
                self.fail("measure", "%s: %.4g %s, target %s to %s" % (
                    m["label"], value, m["unit"], m["minimum"], m["maximum"]))

    def latency_every(self):
        """Every response of a port against the last byte of its exchange: a write's last data
        frame sent, or a read's last data frame received, paired in order per tag. An entry with
        two marks times only the responses that arrive between them."""
        for entry in self.e.get("latency_all", []):
            port, limit, marks = entry[0], entry[1], entry[2:]
            low, high, label = None, None, "worst_latency_%s" % "AB"[port]
            if marks:
                if marks[0] not in self.o.marks or marks[1] not in self.o.marks:
                    self.fail("latency", "port %s: marks %s or %s never reached" % ("AB"[port], marks[0], marks[1]))
                    continue
                low, high = self.o.marks[marks[0]], self.o.marks[marks[1]]
                label = "worst_latency_%s_%s_to_%s" % ("AB"[port], marks[0], marks[1])
            ends = defaultdict(list)
            for f in self.o.lines["sent"]:
                if int(f[0]) == port and int(f[5]):
                    ends[("w", int(f[2]))].append(int(f[1]))
            for f in self.o.lines["rframe"]:
                if int(f[0]) == port and int(f[6]):
                    ends[("r", int(f[3]))].append(int(f[1]))
            used = defaultdict(int)
            worst, count, late = 0.0, 0, 0
            worst_kind = {"w": 0.0, "r": 0.0}
            for f in sorted((f for f in self.o.lines["resp"] if int(f[0]) == port), key=lambda f: int(f[1])):
                key = ("r" if int(f[8]) else "w", int(f[3]))
                if int(f[4]) != 0:
                    continue
                if used[key] >= len(ends[key]):
                    self.fail("latency", "port %s tag %d: a response with no last byte to time it from" % ("AB"[port], key[1]))
                    continue
                end = ends[key][used[key]]
                used[key] += 1
                if marks and not low <= int(f[1]) <= high:
                    continue
                latency = max(0, int(f[1]) - end) / PS_PER_US
                worst = max(worst, latency)
                worst_kind[key[0]] = max(worst_kind[key[0]], latency)
                count += 1
                if latency > limit:
                    late += 1
            where = " from %s to %s" % tuple(marks) if marks else ""
            self.notes.append("port %s%s: %d responses timed, worst %.2f us, %d over %.1f us" % (
                "AB"[port], where, count, worst, late, limit))
            self.figure(label, worst, "us", None, limit, None)
            self.notes.append("port %s%s: worst write %.2f us, worst read %.2f us" % (
                "AB"[port], where, worst_kind["w"], worst_kind["r"]))
            if not count:
                self.fail("latency", "port %s: no response timed" % "AB"[port])
            if late:
                self.fail("latency", "port %s%s: %d responses later than %.1f us, worst %.2f us" % (
                    "AB"[port], where, late, limit, worst))

    def link_stats(self):
        stats = {f[0]: dict(zip(("replays", "bad_frames", "naks", "retrains", "bulk_naks_in", "priority_naks_in"),
                                map(int, f[1:7])))
                 for f in self.o.lines["linkstats"]}
        for name, minimum in self.e.get("link_minimum", {}).items():
            for field, value in minimum.items():
                seen = stats.get(name, {}).get(field)
                if seen is None or seen < value:
                    self.fail("link", "%s %s = %s, expected at least %d" % (name, field, seen, value))
        for name, values in sorted(stats.items()):
            self.notes.append("%s: %s" % (name, ", ".join("%s %d" % kv for kv in values.items())))

    # LINK STATE AT THE PINS

    def link_watch(self):
        """The adapter's training periods as the front end's watch saw them at the pins, and the front
        end's own link state, from a mark to another mark or to the end of the run."""
        for watch in self.e.get("link_watch", []):
            port, mark, until = watch["port"], watch["mark"], watch.get("until")
            where = "port %s" % "AB"[port]
            if mark not in self.o.marks or (until and until not in self.o.marks) or not self.o.lines["end"]:
                self.fail("link watch", "%s: mark %s or %s, or the end line, never reached" % (where, mark, until))
                continue
            end = int(self.o.lines["end"][-1][0])
            start, stop = self.o.marks[mark], self.o.marks[until] if until else end
            window = "%s to %s" % (mark, until or "the end")
            events = [(int(f[1]), f[2]) for f in self.o.lines["watch"] if int(f[0]) == port]
            name = "front_end_" + "AB"[port]
            states = [(int(f[1]), f[2]) for f in self.o.lines["linkstate"] if f[0] == name]
            if not any(t < start and e == "active" for t, e in events):
                self.fail("link watch", "%s: no end of the adapter's training seen before %s, so the watch saw nothing"
                          % (where, mark))
                continue
            if not any(t < start and state == "ACTIVE" for t, state in states):
                self.fail("link watch", "%s: the front end was never ACTIVE before %s" % (where, mark))
                continue

            # adapter
            periods, begin = [], None
            for t, event in events:
                if event == "train":
                    begin = t
                elif event == "active" and begin is not None:
                    periods.append((begin, t))
                    begin = None
            if begin is not None:
                periods.append((begin, end))
            trainings = [p for p in periods if start <= p[0] < stop]
            text = ", ".join("at %.3f us for %.2f us" % (a / PS_PER_US, (b - a) / PS_PER_US) for a, b in trainings[:4])
            self.notes.append("%s: the adapter trained %d times from %s%s" % (
                where, len(trainings), window, " (%s)" % text if text else ""))
            if len(trainings) > watch["trainings"]:
                self.fail("link watch", "%s: the adapter trained %d times from %s, at most %d allowed (%s)" % (
                    where, len(trainings), window, watch["trainings"], text))
            nolock = [t for t, event in events if event == "nolock" and start <= t < stop]
            if nolock:
                self.fail("link watch", "%s: the adapter sent NOLOCK %d times from %s, first at %.3f us" % (
                    where, len(nolock), window, nolock[0] / PS_PER_US))

            # front end
            down, begin, retrains = [], None, 0
            for t, state in states:
                if state != "ACTIVE" and begin is None:
                    begin = t
                    retrains += start <= t < stop
                elif state == "ACTIVE" and begin is not None:
                    down.append((begin, t))
                    begin = None
            if begin is not None:
                down.append((begin, end))
            if retrains != watch["retrains"]:
                self.fail("link watch", "%s: the front end left ACTIVE %d times from %s, expected %d" % (
                    where, retrains, window, watch["retrains"]))
            if any(a <= stop and b >= stop for a, b in periods + down):
                self.fail("link watch", "%s: the link is not ACTIVE at %s" % (where, until or "the end of the run"))

            # time out of ACTIVE at either end
            total, reach = 0, start
            for a, b in sorted(periods + down):
                a, b = max(a, reach), min(b, stop)
                if b > a:
                    total += b - a
                    reach = b
            total /= PS_PER_US
            self.notes.append("%s: link out of ACTIVE for %.2f us from %s" % (where, total, window))
            label = "link_not_active_%s%s" % ("AB"[port], "_" + mark if until else "")
            if not self.figure(label, total, "us", None, watch["limit_us"], None):
                self.fail("link watch", "%s: link out of ACTIVE for %.2f us from %s, limit %.1f us" % (
                    where, total, window, watch["limit_us"]))

    def latency_last_copy(self):
        """Every good response of a port against its exchange's last byte: the last copy of a write's
        last frame sent before the response, replays included, or a read's last data frame received."""
        for port, limit in self.e.get("latency_last_copy", []):
            where = "port %s" % "AB"[port]
            copies = defaultdict(list)
            for kind in ("sent", "resent"):
                for f in self.o.lines[kind]:
                    if int(f[0]) == port and int(f[5]):
                        copies[("w", int(f[2]))].append(int(f[1]))
            for f in self.o.lines["rframe"]:
                if int(f[0]) == port and int(f[6]):
                    copies[("r", int(f[3]))].append(int(f[1]))
            previous = defaultdict(int)
            worst, count, late = 0.0, 0, []
            for f in sorted((f for f in self.o.lines["resp"] if int(f[0]) == port), key=lambda f: int(f[1])):
                key = ("r" if int(f[8]) else "w", int(f[3]))
                arrived = int(f[1])
                # a read's response may arrive before its last data frame is accepted
                ends = [t for t in copies[key] if previous[key] <= t <= (arrived if key[0] == "w" else int(f[2]))]
                previous[key] = int(f[2])
                if int(f[4]) != 0:
                    continue
                if not ends:
                    self.fail("latency", "%s tag %d: a response with no last frame to time it from" % (where, key[1]))
                    continue
                latency = max(0, arrived - max(ends)) / PS_PER_US
                worst = max(worst, latency)
                count += 1
                if latency > limit:
                    late.append("tag %d %.2f us" % (key[1], latency))
            self.notes.append("%s: %d responses timed from the last copy of their last frame, worst %.2f us" % (
                where, count, worst))
            self.figure("worst_latency_last_copy_%s" % "AB"[port], worst, "us", None, limit, None)
            if not count:
                self.fail("latency", "%s: no response timed" % where)
            if late:
                self.fail("latency", "%s: %d responses later than %.1f us (%s)" % (
                    where, len(late), limit, ", ".join(late[:6])))

    def run(self):
        self.run_state()
        self.link_stats()
        self.responses()
        self.reads()
        self.writes()
        if not self.e["loopback"]:
            self.status_records()
            self.registers()
        self.timing()
        if not self.e["loopback"]:
            self.read_timeouts()
            self.stopped_reads()
            self.release_time()
            self.read_timer()
            self.commit_hold()
            self.response_windows()
            self.counter_splits()
            self.late_events()
            self.failures_counted()
            self.fixed_figures()
            self.link_watch()
            self.latency_last_copy()
        return self.failures


def merge(ranges):
    out = []
    for address, length in sorted(ranges):
        if out and address <= out[-1][0] + out[-1][1]:
            end = max(out[-1][0] + out[-1][1], address + length)
            out[-1] = (out[-1][0], end - out[-1][0])
        else:
            out.append((address, length))
    return out


def subtract(ranges, covered):
    missing = []
    for address, length in ranges:
        position, end = address, address + length
        for c_address, c_length in covered:
            if c_address + c_length <= position or c_address >= end:
                continue
            if c_address > position:
                missing.append((position, c_address - position))
            position = max(position, c_address + c_length)
        if position < end:
            missing.append((position, end - position))
    return missing


def match_writes(expected, observed):
    """Observed writes to one word from one port, in bus order, against the model's writes in
    verdict order. Writes the model marks as optional may be absent."""
    position = 0
    for ctx, value in observed:
        while position < len(expected) and not (expected[position][1] == ctx and expected[position][2] == value):
            if expected[position][3]:
                return "write from context %d missing or out of order (saw %s from %d)" % (
                    expected[position][1], value.hex(), ctx)
            position += 1
        if position == len(expected):
            return "unexpected write of %s from context %d" % (value.hex(), ctx)
        position += 1
    for item in expected[position:]:
        if item[3]:
            return "write from context %d never reached the cache" % item[1]
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a testbench run with the reference model")
    parser.add_argument("case", help="path without extension: CASE.expected.json and CASE.observed")
    parser.add_argument("--loopback", action="store_true")
    args = parser.parse_args()
    name = os.path.basename(args.case)
    try:
        with open(args.case + ".expected.json") as source:
            expected = json.load(source)
        observed = Observed(args.case + ".observed")
    except OSError as error:
        print("FAIL %s: %s" % (name, error))
        return 1
    compare = Compare(expected, observed)
    failures = compare.run()
    for note in compare.notes:
        print("  %s: %s" % (name, note))
    for line in compare.figures:
        print(line)
    if failures:
        print("FAIL %s (%d problems)" % (name, len(failures)))
        for failure in failures[:40]:
            print("  " + failure)
        return 1
    print("PASS %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
