import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from zhpf import formats as f                                    # noqa: E402
from zhpf.adapter import Adapter                                 # noqa: E402
from zhpf.build import ExchangeSpec, simple_commands             # noqa: E402

LINK_BYTES_PER_US = 500.0
ACTORS = {0: "A", 1: "B"}

REGISTERS = {"ID": 0x0, "CTRL": 0x4, "EXCH_TIMEOUT": 0x8, "POOL_FREE": 0xC, "ECC_COUNT": 0x10,
             "STALE_READS": 0x14, "BAD_ACCESS": 0x18, "LOG_STATUS": 0x20, "LOG_POP": 0x24, "LOG_DATA": 0x28,
             "CLOCK_STATE": 0x2C, "BEI_CLOCK_LOSSES": 0x30}
PORT_REGISTERS = {"PORT_STATE": 0x100, "FRAMES_GOOD": 0x104, "FRAMES_BAD": 0x108, "REPLAYS": 0x10C,
                  "EXCH_OPENED": 0x110, "EXCH_FAILED": 0x114, "CLOCK_LOSSES": 0x118, "DROPPED": 0x11C,
                  "READ_TIMEOUTS": 0x120}


def hex_words(words):
    return "".join("%08x" % (w & 0xFFFFFFFF) for w in words)


def window_order(count, rng, window=16):
    """A permutation that moves each item only within its own group of window items."""
    order = []
    for start in range(0, count, window):
        group = list(range(start, min(start + window, count)))
        rng.shuffle(group)
        order += group
    return order


def ahead_order(frame_counts, ahead, rng, window=16):
    """Unit order of a front end that sends each exchange's command block as soon as the exchange
    is issued, in issue order, and its data frames later. The items are ("block", exchange) and
    ("frame", exchange, index). At most ahead exchanges have their block sent and data frames still
    to send; an exchange without data frames never counts. The data frames keep their exchanges'
    order, shuffled within each group of window frames (none when window is 0), and a frame moved
    ahead of its place takes its own exchange's block out first even past the ahead limit. With
    ahead and window 0 every block is followed at once by its frames."""
    frames = [(exchange, index) for exchange, count in enumerate(frame_counts) for index in range(count)]
    if window:
        frames = [frames[i] for i in window_order(len(frames), rng, window)]
    left = list(frame_counts)
    items, sent, waiting = [], 0, 0
    for exchange, index in frames:
        while sent < len(frame_counts) and (sent <= exchange or waiting < ahead):
            items.append(("block", sent))
            waiting += left[sent] > 0
            sent += 1
        items.append(("frame", exchange, index))
        left[exchange] -= 1
        waiting -= left[exchange] == 0
    items += [("block", i) for i in range(sent, len(frame_counts))]
    return items


class Builder:
    """Writes one scenario's script and runs the reference model on the same events in the order
    the adapter will process them. Cross-port ordering is fixed with marks where it matters."""

    def __init__(self, name, seed=1, loopback=False, limit_us=2000):
        self.name = name
        self.rng = random.Random(seed)
        self.loopback = loopback
        self.model = Adapter()
        self.lines = []
        self.next_address = 0x100000
        self.timing = False
        self.now = 0.0
        self.lower = {}            # register name -> lower bound instead of an exact value
        self.upper = {}
        self.latency = []          # (port, tag, limit in us)
        self.record_deadline = []  # (port, limit in us after its clock stopped)
        self.link_errors = [0, 0]
        self.expect_replies = []
        self.deadlines = []        # (start mark, end mark, limit in us)
        self.rates = []            # (start mark, end mark, bytes, minimum MB/s)
        self.measures = []         # figures from the traffic counts logged with the marks
        self.latency_all = []      # (port, limit in us) for every response of the port
        self.ignore_before = None  # mark after which results are compared
        self.link_minimum = {}     # link end name -> {statistic: minimum}
        self.rejects = [0, 0]
        self.status_expected = 0
        self.stale = (0, 0)            # STALE_READS range when finish is given none
        self.read_timeouts = []        # (port, tag, earliest and latest response in us after its first request)
        self.stopped_reads = []        # (port, tag, least spread of its requests in us)
        self.release_bound = None      # polls of POOL_FREE after a port's release, and its limit in us
        self.orphaned = []             # serials of reads ended by a port reset with requests still queued
        self.read_timer = None         # probed window from placement to timeout, and the requests expected
        self.commit_hold = None
        self.response_windows = []     # (port, tag, mark, earliest and latest response in us after it)
        self.figures = []              # (label, value, unit, reference) worked out by the scenario
        self.counter_splits = []       # (register, events in all, events that may fall between reads)
        self.late_events = False       # tracker events after an abort, probed and counted
        self.failures_counted = []     # ports whose EXCH_FAILED and error log must match their failing records
        self.link_watch = []           # training seen at a port's pins after a mark, and its limits
        self.latency_last_copy = []    # (port, limit in us) from the last copy sent of a write's last frame
        self.emit("S", "limit_us", limit_us)
        self.seed = seed

    # SCRIPT

    def emit(self, actor, command, *args):
        self.lines.append(" ".join([actor, command] + [str(a) for a in args]))

    def port_actor(self, port):
        return ACTORS[port]

    def lane_actor(self, port):
        """The port's second script, whose frames go out ahead of those the first one has queued."""
        return ACTORS[port].lower()

    def clock(self, port, nbytes):
        if self.timing:
            self.now += nbytes / LINK_BYTES_PER_US
        return self.now if self.timing else None

    def wait_us(self, port, us):
        self.emit(self.port_actor(port), "wait_us", us)
        if self.timing:
            self.now += us
            self.model.advance(self.now)

    def mark(self, actor, name):
        self.emit(actor, "mark", name)

    def wait_mark(self, actor, name):
        self.emit(actor, "wait_mark", name)

    # SETUP

    def setup(self, ports=(0, 1), timeout_us=None, status_all=False, ppm=(0, 0), wander=None,
              stop_latency=4, read_delay=(200, 600)):
        self.ports = ports
        self.emit("S", "reset", 1)
        self.mark("S", "reset_done")
        self.wait_mark("C", "reset_done")
        self.emit("C", "stop_latency", stop_latency)
        self.emit("C", "read_delay", *read_delay)
        ctrl = sum(1 << p for p in ports) | (0x4 if status_all else 0)
        self.reg_write("CTRL", ctrl)
        if timeout_us:
            self.reg_write("EXCH_TIMEOUT", timeout_us)
        self.reg_read("ID")
        self.emit("C", "wait_replies")
        self.mark("C", "configured")
        for port in ports:
            actor = self.port_actor(port)
            self.wait_mark(actor, "configured" if not self.loopback else "reset_done")
            if ppm[port]:
                self.emit(actor, "ppm", ppm[port], *(wander or ()))
            self.emit(actor, "enable")
            self.emit(actor, "wait_active")
            self.mark(actor, "%s_active" % actor)

    def reg_write(self, name, value):
        address = self.address_of(name)
        self.emit("C", "reg_write", "0x%x" % address, "0x%x" % value)
        self.model.register_write(name, value)

    def address_of(self, name):
        if name in REGISTERS:
            return REGISTERS[name]
        base, port = name[:-2], "AB".index(name[-1])
        return PORT_REGISTERS[base] + 0x100 * port

    def reg_read(self, name, expected=None, mask=None):
        self.emit("C", "reg_read", "0x%x" % self.address_of(name))
        reply = dict(name=name, address=self.address_of(name), value=expected)
        if mask is not None:
            reply["mask"] = mask
        self.expect_replies.append(reply)

    # EXCHANGES

    def allocate(self, nbytes):
        address = self.next_address
        self.next_address += (nbytes + 0xFFFF) & ~0xFFFF
        return address

    def commands(self, block_lengths, base=None, scatter=False):
        total = sum(sum(c) for c in block_lengths)
        if not scatter:
            return simple_commands(block_lengths, base if base is not None else self.allocate(total))
        # a 64-byte hole after every block, so that no two descriptors can be merged
        address = base if base is not None else self.allocate(total + 64 * sum(len(c) for c in block_lengths))
        commands = []
        for lengths in block_lengths:
            descriptors = []
            for length in lengths:
                descriptors.append(f.Descriptor(address, length))
                address += length + 64
            commands.append(f.Command(descriptors))
        return commands

    def write_spec(self, tag, block_lengths, corrupt_blocks=(), with_data=True, scatter=False):
        return ExchangeSpec(tag, f.WRITE, self.commands(block_lengths, scatter=scatter),
                            seed=self.rng.randrange(1 << 30), corrupt_blocks=corrupt_blocks,
                            with_data=with_data)

    def read_spec(self, tag, block_lengths, base=None, scatter=False):
        return ExchangeSpec(tag, f.READ, self.commands(block_lengths, base, scatter))

    def bulk(self, port, words, kind, fail=None, actor=None):
        self.emit(actor or self.port_actor(port), "bulk", hex_words(words))
        time = self.clock(port, 4 * len(words) + 12)
        if kind == "command":
            return self.model.command_block(port, words, time=time, read_completes=self.read_completes)
        return self.model.data_frame(port, words, time=time, fail=fail)

    read_completes = True

    def open(self, port, spec, words=None, read_completes=True, actor=None):
        self.read_completes = read_completes
        ex = self.bulk(port, words or spec.words(), "command", actor=actor)
        self.read_completes = True
        return ex

    def frame(self, port, words, fail=None):
        self.bulk(port, words, "data", fail)

    def frames(self, port, frames):
        for words in frames:
            self.frame(port, words)

    def send_ahead(self, port, exchanges, ahead, window=16, marks=None):
        """Sends (spec, frames) pairs in the order of ahead_order, with each name of marks, keyed by
        exchange, marked just before that exchange's command block."""
        marks = marks or {}
        for item in ahead_order([len(frames) for _, frames in exchanges], ahead, self.rng, window):
            spec, frames = exchanges[item[1]]
            if item[0] == "frame":
                self.frame(port, frames[item[2]])
                continue
            if item[1] in marks:
                self.mark(self.port_actor(port), marks[item[1]])
            self.open(port, spec)

    def abort(self, port, tag):
        self.emit(self.port_actor(port), "prio", hex_words(f.abort_request(tag)))
        self.model.abort(port, tag, time=self.clock(port, 16))

    def wait_response(self, port, tag, actor=None):
        self.emit(actor or self.port_actor(port), "wait_resp", tag)
        self.model.response_acked(port, tag)

    def wait_response_unacked(self, port, tag):
        """Wait for a response whose acknowledgement the front end withholds."""
        self.emit(self.port_actor(port), "wait_resp", tag)

    def clock_loss(self, port, cut_frame=None):
        actor = self.port_actor(port)
        if cut_frame is not None:
            self.emit(actor, "bulk", hex_words(cut_frame))
            self.emit(actor, "stop_mid_frame")
        else:
            self.emit(actor, "clock", "stop")
        self.model.clock_loss(port, time=self.clock(port, 0))
        self.emit(actor, "link_reset")
        self.emit(actor, "forget_all")
        self.record_deadline.append((port, 100, None))

    def relock(self, port, after_us=10):
        actor = self.port_actor(port)
        self.emit(actor, "wait_us", after_us)
        self.emit(actor, "clock", "start")
        self.emit(actor, "enable")
        self.emit(actor, "wait_active")

    def wait_all(self, port):
        """Wait for every open exchange of the port; each must have a response in the model."""
        self.emit(self.port_actor(port), "wait_all")
        for tag, ex in sorted(self.model.open[port].items()):
            if ex.response is None:
                raise RuntimeError("%s: port %d tag %d would never get a response" % (self.name, port, tag))
            self.model.response_acked(port, tag)

    def interleave(self, port, frame_lists, window=16):
        merged = []
        lists = [list(x) for x in frame_lists]
        while any(lists):
            for items in lists:
                if items:
                    merged.append(items.pop(0))
        order = window_order(len(merged), self.rng, window) if window else range(len(merged))
        return [merged[i] for i in order]

    def issue_ahead(self, port, specs, frames):
        """Exchanges issued one by one: the port's second script sends each command block as its
        exchange is issued, ahead of the data frames already queued, and the first script sends the
        data frames in the given order, each once its exchange has been issued."""
        actor, lane = self.port_actor(port), self.lane_actor(port)
        self.wait_mark(lane, "%s_active" % actor)
        for spec in specs:
            self.open(port, spec, actor=lane)
            self.mark(lane, "%s_issued_%d" % (actor, spec.tag))
        issued = set()
        for words in frames:
            tag = words[0] & 0x7FF
            if tag not in issued:
                self.wait_mark(actor, "%s_issued_%d" % (actor, tag))
                issued.add(tag)
            self.frame(port, words)

    def measure(self, label, start, end, counters, per="time", scale=1.0, unit="", minimum=None,
                maximum=None, reference=None):
        """A figure from the traffic counts between two marks: the counters' growth per second of
        simulated time, or per growth of the counters in per, times scale."""
        self.measures.append(dict(label=label, start=start, end=end, counters=list(counters),
                                  per=per if per == "time" else list(per), scale=scale, unit=unit,
                                  minimum=minimum, maximum=maximum, reference=reference))

    def poll_release(self, port, start_mark, count, period_us=10, limit_us=1000):
        """POOL_FREE and the port's PORT_STATE read every period from the mark on. The comparator
        times the pool's return to its baseline read from the last poll that saw the port in reset."""
        self.wait_mark("C", start_mark)
        for _ in range(count):
            self.reg_read("POOL_FREE")
            self.expect_replies[-1]["poll"] = "pool"
            self.reg_read("PORT_STATE_" + "AB"[port])
            self.expect_replies[-1]["poll"] = "state"
            self.emit("C", "wait_us", period_us)
        self.emit("C", "wait_replies")
        self.release_bound = dict(port=port, limit_us=limit_us, period_us=period_us)

    def pool_baseline(self):
        self.reg_read("POOL_FREE", self.model.pool_free)
        self.expect_replies[-1]["poll"] = "baseline"

    def restart_expectations(self, mark):
        """Compare only what is seen after the mark, against a fresh model."""
        self.model = Adapter()
        self.ignore_before = mark
        self.expect_replies = []
        self.link_errors = [0, 0]

    # LINK ERRORS, counted as lower bounds on the port counters

    def inject(self, port, kind, after=0):
        self.emit(self.port_actor(port), {"crc": "crc", "header": "header", "drop": "drop"}[kind], after)
        self.link_errors[port] += 1

    def header_error(self, port, bit):
        """The next bulk frame of the port goes out once with one bit of H0 (0 to 31) or H1 (32 to 63)
        flipped, and is replayed whole."""
        self.emit(self.port_actor(port), "header_bit", bit)
        self.link_errors[port] += 1

    def lose_lock(self, port, after_words, down_ns=None):
        """The front end's receiver loses alignment once a bulk frame has sent after_words words: it
        cuts the frame, trains with NOLOCK and resends the frame after training. Without down_ns it
        aligns again on the adapter's MARK, with it on its old word boundary after down_ns."""
        self.emit(self.port_actor(port), "lose_lock", after_words, *([down_ns] if down_ns else []))

    def watch_link(self, port, mark, trainings, retrains, limit_us, until=None):
        """From the mark to the until mark, or to the end of the run, the adapter may train at most
        trainings times at the port's pins and must never send NOLOCK, the front end must leave ACTIVE
        exactly retrains times, and the link may be out of ACTIVE at either end for at most limit_us
        in all."""
        self.link_watch.append(dict(port=port, mark=mark, until=until, trainings=trainings, retrains=retrains,
                                    limit_us=limit_us))

    def reject(self, port, after=0, copies=0):
        """The front end discards the adapter's next bulk frame as if its CRC were bad, and as many
        of that frame's later copies (replays, by sequence number) as copies says."""
        self.emit(self.port_actor(port), "reject", after, *([copies] if copies else []))
        self.rejects[port] += 1 + copies
        name = "front_end_" + "AB"[port]
        self.link_minimum.setdefault(name, {})["bad_frames"] = self.rejects[port]

    # FINISH

    def finish(self, ports=None, stale=None, extra_status=0):
        ports = ports if ports is not None else self.ports
        stale = stale if stale is not None else self.stale
        if self.loopback:
            for port in ports:
                self.wait_all(port)
                self.emit(self.port_actor(port), "wait_sent")
                self.mark(self.port_actor(port), "end")
            self.wait_mark("S", "end")
            self.wait_mark("C", "end")
            return
        for port in ports:
            actor = self.port_actor(port)
            self.wait_all(port)
            self.emit(actor, "wait_sent")
            self.mark(actor, "%s_done" % actor)
        for port in ports:
            self.wait_mark("C", "%s_done" % self.port_actor(port))
        self.model.stale_reads += stale[0]
        records = len(self.model.status_records) + extra_status
        self.emit("C", "wait_status", records)
        # The last acknowledgement can take a link control period (2 us) to reach the
        # adapter, and its close about 1 us more, before the counters are read.
        self.emit("C", "wait_us", 5)
        values = self.model.register_values()
        names = ["ID", "CTRL", "EXCH_TIMEOUT", "POOL_FREE", "ECC_COUNT", "STALE_READS", "BAD_ACCESS"]
        for port in (0, 1):
            names += ["%s_%s" % (n, "AB"[port]) for n in PORT_REGISTERS]
        for name in names:
            if name.startswith("PORT_STATE"):
                port = "AB".index(name[-1])
                expected = 0xFF06 if port in self.ports and values["CTRL"] & (1 << port) else None
            elif name.startswith("READ_TIMEOUTS"):
                # the comparator counts the requests of the timed-out reads
                port = "AB".index(name[-1])
                expected = None if any(t[0] == port for t in self.read_timeouts) else 0
            else:
                expected = values.get(name)
            self.reg_read(name, expected)
        # lower bounds where link errors can add events the model does not see
        for port in (0, 1):
            p = "AB"[port]
            self.lower["FRAMES_BAD_" + p] = self.link_errors[port]
            self.upper["FRAMES_BAD_" + p] = None
            self.lower["REPLAYS_" + p] = self.rejects[port]
            self.upper["REPLAYS_" + p] = None
        self.lower["STALE_READS"], self.upper["STALE_READS"] = stale
        self.emit("C", "wait_replies")
        self.mark("C", "end")
        self.wait_mark("S", "end")

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, self.name + ".script"), "w") as out:
            out.write("\n".join(self.lines) + "\n")
        expected = self.model.expected()
        for write in expected["writes"]:
            write["data"] = write["data"].hex()
        for read in expected["reads"].values():
            read["stream"] = read["stream"].hex()
        expected["reads"] = list(expected["reads"].values())
        for reply in self.expect_replies:
            name = reply["name"]
            if name in self.lower:
                reply["range"] = [self.lower[name], self.upper.get(name)]
        expected.update(name=self.name, loopback=self.loopback, latency=self.latency,
                        deadlines=self.deadlines, link_minimum=self.link_minimum, rates=self.rates,
                        measures=self.measures, latency_all=self.latency_all, ignore_before=self.ignore_before,
                        record_deadline=self.record_deadline, replies=self.expect_replies,
                        read_timeouts=self.read_timeouts, stopped_reads=self.stopped_reads,
                        release_bound=self.release_bound, orphaned=self.orphaned, read_timer=self.read_timer,
                        commit_hold=self.commit_hold, response_windows=self.response_windows,
                        figures=self.figures, counter_splits=self.counter_splits, late_events=self.late_events,
                        failures_counted=self.failures_counted, link_watch=self.link_watch,
                        latency_last_copy=self.latency_last_copy)
        with open(os.path.join(directory, self.name + ".expected.json"), "w") as out:
            json.dump(expected, out, indent=0)
