import bisect

from . import crc
from .formats import (ABORTED, BLOCK_CRC, CHUNK_DESCRIPTORS, COUNT_MISMATCH, FORMAT, GAP,
                      GAP_FRAMES, GOOD, LINK_LOST, LIST_LIMIT, OVERLAP, POOL_CHUNKS, READ,
                      RESOURCE, WRITE, fill_bytes, layout, parse_command_block,
                      parse_data_frame)

PORT_COUNTERS = ["FRAMES_GOOD", "FRAMES_BAD", "REPLAYS", "EXCH_OPENED", "EXCH_FAILED",
                 "CLOCK_LOSSES", "DROPPED"]
REGISTER_ID = 0x7A480001


class Coverage:
    """Byte ranges received, kept as sorted disjoint [start, end) pairs."""

    def __init__(self):
        self.starts = []
        self.ends = []

    def overlap(self, start, end):
        """First byte of [start, end) already present, or None."""
        index = bisect.bisect_right(self.starts, start) - 1
        if index >= 0 and self.ends[index] > start:
            return start
        index += 1
        if index < len(self.starts) and self.starts[index] < end:
            return self.starts[index]
        return None

    def add(self, start, end):
        index = bisect.bisect_left(self.starts, start)
        self.starts.insert(index, start)
        self.ends.insert(index, end)
        merged_starts, merged_ends = [], []
        for s, e in zip(self.starts, self.ends):
            if merged_ends and merged_ends[-1] == s:
                merged_ends[-1] = e
            else:
                merged_starts.append(s)
                merged_ends.append(e)
        self.starts, self.ends = merged_starts, merged_ends

    def prefix(self):
        return self.ends[0] if self.starts and self.starts[0] == 0 else 0

    def complete(self, total):
        return self.prefix() >= total


class Exchange:
    def __init__(self, serial, port, parsed, generation, time):
        self.serial = serial
        self.port = port
        self.tag = parsed.tag
        self.ctx = (port << 11) | parsed.tag
        self.direction = parsed.direction
        self.byte_count = parsed.byte_count
        self.commands = parsed.commands
        self.blocks = layout(parsed.commands)
        self.block_starts = [b.start for b in self.blocks]
        self.generation = generation
        self.chunks = 0
        self.coverage = Coverage()
        self.checks = {}
        self.response = None          # queued response, once the exchange has ended
        self.closed = False
        self.last_frame_count = None
        self.last_activity = time
        self.read_open = False

    def block_at(self, offset):
        return bisect.bisect_right(self.block_starts, offset) - 1

    def command_at(self, offset):
        index = self.block_at(offset)
        return self.blocks[index].command if index >= 0 else len(self.commands) - 1

    def first_missing(self):
        return self.coverage.prefix()


class Adapter:
    """Transaction-level model of the adapter as seen at its pins and registers."""

    def __init__(self):
        self.now = 0.0
        self.serial = 0
        self.registers = {"CTRL": 0, "EXCH_TIMEOUT": 1000}
        self.counters = [{name: 0 for name in PORT_COUNTERS} for _ in range(2)]
        self.stale_reads = 0
        self.bad_access = 0
        self.pool_free = POOL_CHUNKS
        self.open = [{}, {}]                  # tag -> Exchange, until acknowledged
        self.generations = {}
        self.frames = [0, 0]                  # good bulk frames per port
        self.memory = {}                      # word address -> 4 bytes
        self.log = []

        # expected results
        self.exchanges = []
        self.responses = [[], []]
        self.status_records = []
        self.writes = []
        self.reads = {}

    # TIME AND TIMEOUTS

    def advance(self, time):
        if time is None:
            return
        limit = self.registers["EXCH_TIMEOUT"]
        while True:
            due = [ex for port in (0, 1) for ex in self.open[port].values()
                   if ex.response is None and ex.direction == WRITE
                   and ex.last_activity + limit < time]
            if not due:
                break
            ex = min(due, key=lambda e: e.last_activity)
            self.now = ex.last_activity + limit
            self._fail(ex, GAP, ex.command_at(ex.first_missing()))
        self.now = max(self.now, time)

    # REGISTERS

    def register_write(self, name, value, time=None):
        self.advance(time)
        if name == "CTRL":
            previous = self.registers["CTRL"]
            if value & 0x8:
                for port in (0, 1):
                    for key in self.counters[port]:
                        self.counters[port][key] = 0
                self.stale_reads = self.bad_access = 0
            self.registers["CTRL"] = value & 0x7
            for port in (0, 1):
                if previous & (1 << port) and not value & (1 << port):
                    self._port_reset(port, clock_loss=False)
        elif name == "EXCH_TIMEOUT":
            self.registers["EXCH_TIMEOUT"] = value
        else:
            self.bad_access += 1

    def register_values(self):
        values = {"ID": REGISTER_ID, "CTRL": self.registers["CTRL"],
                  "EXCH_TIMEOUT": self.registers["EXCH_TIMEOUT"],
                  "POOL_FREE": self.pool_free, "ECC_COUNT": 0,
                  "STALE_READS": self.stale_reads, "BAD_ACCESS": self.bad_access}
        for port in (0, 1):
            for name, value in self.counters[port].items():
                values["%s_%s" % (name, "AB"[port])] = value
        return values

    # MEMORY

    def memory_read(self, address, length):
        out = bytearray(fill_bytes(address, length))
        for i in range(0, length, 4):
            word = self.memory.get((address + i) >> 2)
            if word is not None:
                out[i:i + 4] = word
        return bytes(out)

    def _write(self, ex, address, data, must):
        self.writes.append(dict(serial=ex.serial, port=ex.port, ctx=ex.ctx, address=address,
                                data=data, must=must))
        if must:
            for i in range(0, len(data), 4):
                self.memory[(address + i) >> 2] = data[i:i + 4]

    # EXCHANGE END AND CLOSE

    def _record(self, ex, **fields):
        entry = dict(serial=ex.serial, port=ex.port, tag=ex.tag, ctx=ex.ctx,
                     direction=ex.direction, byte_count=ex.byte_count)
        entry.update(fields)
        self.exchanges.append(entry)

    def _residual(self, ex):
        if ex.direction == READ:
            return None
        remaining = ex.byte_count - ex.coverage.prefix()
        return (remaining, remaining)

    def _end(self, ex, status, command, residual):
        ex.response = dict(serial=ex.serial, tag=ex.tag, ctx=ex.ctx, status=status,
                           command=command, residual=residual,
                           seq_valid=ex.direction == READ and status == GOOD,
                           time=self.now)
        self.responses[ex.port].append(ex.response)
        if status != GOOD:
            self.counters[ex.port]["EXCH_FAILED"] += 1
            self.log.append((status, ex.ctx, command))

    def _fail(self, ex, status, command, other=None):
        """End a failed exchange; other is a second residual that the timing allows."""
        residual = self._residual(ex)
        if residual is not None and other is not None:
            residual = (min(residual[0], other), max(residual[1], other))
        self._end(ex, status, command, residual)
        if ex.direction == READ:
            self._finish_read(ex, complete=False)
            # A failed read that has sent data names its last data frame, which only the run shows.
            ex.response["seq_valid"] = None

    def _close(self, ex, acked):
        ex.closed = True
        del self.open[ex.port][ex.tag]
        self.pool_free += ex.chunks
        response = ex.response
        if response is None:
            self.counters[ex.port]["EXCH_FAILED"] += 1
            self.log.append((LINK_LOST, ex.ctx, None))
            # A LINK_LOST record carries an all-ones residual (interface specification, status record).
            response = dict(status=LINK_LOST, command=None, residual=(0xFFFFFFFF, 0xFFFFFFFF))
        if response["status"] != GOOD or self.registers["CTRL"] & 0x4 or not acked:
            self.status_records.append(dict(serial=ex.serial, ctx=ex.ctx,
                                            status=response["status"],
                                            command=response["command"],
                                            acked=acked, direction=ex.direction,
                                            residual=response["residual"]))

    def response_acked(self, port, tag, time=None):
        self.advance(time)
        ex = self.open[port].get(tag)
        assert ex is not None and ex.response is not None, "ack for port %d tag %d" % (port, tag)
        self._close(ex, acked=True)

    # INBOUND BULK FRAMES

    def _count_frame(self, port, data=False):
        # The gap rule counts good data frames only.
        if data:
            self.frames[port] += 1
        self.counters[port]["FRAMES_GOOD"] += 1

    def bad_frame(self, port, count=1):
        self.counters[port]["FRAMES_BAD"] += count

    def command_block(self, port, words, good=True, time=None, read_completes=True):
        self.advance(time)
        if not good or not self._port_enabled(port):
            return None
        self._count_frame(port)
        parsed = parse_command_block(words)
        if parsed.tag in self.open[port]:
            self.counters[port]["DROPPED"] += 1
            self._gap_check(port)
            return None

        self.serial += 1
        generation = self.generations.get((port, parsed.tag), 0) + 1
        self.generations[(port, parsed.tag)] = generation
        ex = Exchange(self.serial, port, parsed, generation, self.now)
        self.open[port][parsed.tag] = ex
        self.counters[port]["EXCH_OPENED"] += 1
        self._record(ex, commands=len(parsed.commands))

        if parsed.status != GOOD:
            self._end(ex, parsed.status, parsed.failing_command, (ex.byte_count, ex.byte_count)
                      if ex.direction == WRITE else None)
        else:
            chunks = -(-parsed.descriptor_total // CHUNK_DESCRIPTORS)
            if parsed.descriptor_total > LIST_LIMIT or chunks > self.pool_free:
                self._end(ex, RESOURCE, 0, (ex.byte_count, ex.byte_count)
                          if ex.direction == WRITE else None)
            else:
                ex.chunks = chunks
                self.pool_free -= chunks
                if ex.direction == READ:
                    self._start_read(ex)
                    if read_completes:
                        self.read_finish(port, ex.tag)
        self._gap_check(port)
        return ex

    def data_frame(self, port, words, good=True, time=None, fail=None):
        """fail: a status that fails the exchange at this frame for a reason the model does not
        track, such as a full set of the tracker's open-block records."""
        self.advance(time)
        if not good or not self._port_enabled(port):
            return
        self._count_frame(port, data=True)
        frame = parse_data_frame(words)
        ex = self.open[port].get(frame["tag"])
        if ex is None or ex.response is not None:
            self.counters[port]["DROPPED"] += 1
            self._gap_check(port)
            return
        ex.last_activity = self.now
        start, data = frame["offset"], frame["data"]
        end = start + len(data)
        before = ex.byte_count - ex.coverage.prefix()
        # the command holding the frame's first byte, or the last one past the byte count
        command = ex.command_at(start) if start < ex.byte_count else len(ex.commands) - 1

        # A frame that fails its exchange releases no write and leaves the covered count alone.
        if ex.direction == READ:
            self._fail(ex, COUNT_MISMATCH, command)
        elif fail is not None:
            self._fail(ex, fail, 0)
        elif end > ex.byte_count or (frame["last"] and end != ex.byte_count):
            self._fail(ex, COUNT_MISMATCH, command)
        elif ex.coverage.overlap(start, end) is not None:
            self._fail(ex, OVERLAP, ex.command_at(ex.coverage.overlap(start, end)))
        else:
            ex.coverage.add(start, end)
            bad = self._track(ex, start, data)
            self._frame_writes(ex, start, data, must=bad is None)
            if frame["last"]:
                ex.last_frame_count = self.frames[port]
            if bad is not None:
                self._fail(ex, BLOCK_CRC, ex.blocks[bad].command, before)
            elif ex.coverage.complete(ex.byte_count):
                self._end(ex, GOOD, 0, (0, 0))
        self._gap_check(port)

    def _segments(self, ex, start, data):
        """Split a frame into (block, is_trailer, offset in part, bytes) pieces."""
        end = start + len(data)
        index = ex.block_at(start)
        while index < len(ex.blocks) and ex.blocks[index].start < end:
            block = ex.blocks[index]
            data_end = block.start + block.length
            low, high = max(start, block.start), min(end, data_end)
            if low < high:
                yield index, False, low - block.start, data[low - start:high - start]
            low, high = max(start, data_end), min(end, block.end)
            if low < high:
                yield index, True, low - data_end, data[low - start:high - start]
            index += 1

    def _frame_writes(self, ex, start, data, must):
        for index, trailer, offset, piece in self._segments(ex, start, data):
            if not trailer:
                self._write(ex, ex.blocks[index].address + offset, piece, must)

    def _track(self, ex, start, data):
        """Merge the frame into its blocks' records; the first block judged bad, or None."""
        bad = None
        for index, trailer, offset, piece in self._segments(ex, start, data):
            check = ex.checks.setdefault(index, crc.BlockCheck(ex.blocks[index].length))
            if trailer:
                check.add_trailer(offset, piece)
            else:
                check.add_data(offset, piece)
            if check.complete():
                if not check.good() and bad is None:
                    bad = index
                del ex.checks[index]
        return bad

    def _gap_check(self, port):
        for ex in list(self.open[port].values()):
            if (ex.response is None and ex.last_frame_count is not None
                    and self.frames[port] - ex.last_frame_count >= GAP_FRAMES):
                self._fail(ex, GAP, ex.command_at(ex.first_missing()))

    # PRIORITY FRAMES

    def abort(self, port, tag, time=None):
        self.advance(time)
        ex = self.open[port].get(tag)
        if ex is None or ex.response is not None:
            self.counters[port]["DROPPED"] += 1
            return
        self._fail(ex, ABORTED, None)

    def read_timeout(self, port, tag, time=None):
        """A read whose response never arrives, or can't be routed, fails its exchange after the
        read timeout. The interface specification gives no status for it yet, so any failure is
        taken."""
        self.advance(time)
        ex = self.open[port].get(tag)
        if ex is not None and ex.read_open:
            self._fail(ex, None, None)

    # READ EXCHANGES

    def _start_read(self, ex):
        stream = bytearray()
        ranges = []
        for block in ex.blocks:
            data = self.memory_read(block.address, block.length)
            ranges.append((block.address, block.length))
            stream += data + crc.crc32c(data).to_bytes(4, "little")
        ex.read_open = True
        self.reads[ex.serial] = dict(serial=ex.serial, port=ex.port, tag=ex.tag, ctx=ex.ctx,
                                     generation=ex.generation, stream=bytes(stream),
                                     ranges=ranges, complete=None)

    def _finish_read(self, ex, complete):
        ex.read_open = False
        self.reads[ex.serial]["complete"] = complete

    def read_finish(self, port, tag, time=None):
        """The read's last data frame has been queued for the link."""
        self.advance(time)
        ex = self.open[port].get(tag)
        if ex is None or not ex.read_open:
            return
        self._finish_read(ex, complete=True)
        self._end(ex, GOOD, 0, (0, 0))

    def read_parity_error(self, port, tag, command, time=None):
        self.advance(time)
        self.bad_access += 1
        ex = self.open[port].get(tag)
        if ex is not None and ex.read_open:
            self._fail(ex, BLOCK_CRC, command)

    def stale_read(self, count=1):
        self.stale_reads += count

    # PORT RESET

    def _port_enabled(self, port):
        return bool(self.registers["CTRL"] & (1 << port))

    def _port_reset(self, port, clock_loss):
        for ex in sorted(self.open[port].values(), key=lambda e: e.serial):
            if ex.read_open:
                self._finish_read(ex, complete=False)
            self._close(ex, acked=False)
        self.frames[port] = 0
        if clock_loss:
            self.counters[port]["CLOCK_LOSSES"] += 1

    def clock_loss(self, port, time=None):
        self.advance(time)
        self._port_reset(port, clock_loss=True)

    def port_reset(self, port, time=None):
        """A port reset that its receive clock did not cause, such as its transmit PLL losing lock."""
        self.advance(time)
        self._port_reset(port, clock_loss=False)

    # RESULTS

    def expected(self):
        return dict(exchanges=self.exchanges, responses=self.responses,
                    status_records=self.status_records, writes=self.writes,
                    reads=self.reads, registers=self.register_values(),
                    log=self.log)
