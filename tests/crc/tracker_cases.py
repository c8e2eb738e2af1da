"""Writes write-tracker test cases and their expected results from a reference model.

Each case is a script of inputs (frame begins with segment beats, verdicts,
open and abort) and a list of expected outputs in order (commits, exchange
events, judged-block totals). The model judges each block by computing its
CRC directly, not by the merge the RTL does.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crc_model import crc32c  # noqa: E402

GOOD, BLOCK_CRC, GAP, OVERLAP, COUNT, RESOURCE = 0, 1, 2, 3, 4, 6
WAYS = 8
SLOTS = 16


def record_set(ctx, block):
    return (block & 63) ^ (ctx & 63) ^ ((ctx >> 6) & 31)


# EXCHANGES AND FRAMES

class Exchange:
    def __init__(self, rng, ctx, lengths, commands=None, bad_blocks=()):
        self.ctx = ctx
        self.blocks = []
        self.words = []            # stream words: data and trailers
        self.owner = []            # (block, position in the block's L + 1 words)
        commands = commands or [0] * len(lengths)
        for index, length in enumerate(lengths):
            data = [rng.getrandbits(32) for _ in range(length)]
            trailer = crc32c(b"".join(w.to_bytes(4, "little") for w in data))
            if index in bad_blocks:
                trailer ^= 1 << rng.randrange(32)
            command_end = index == len(lengths) - 1 or commands[index + 1] != commands[index]
            self.blocks.append({"length": length, "command": commands[index],
                                "command_end": command_end, "good": index not in bad_blocks})
            for position, word in enumerate(data + [trailer]):
                self.words.append(word)
                self.owner.append((index, position))
        self.total = len(self.words)

    def frames(self, rng, low=1, high=512):
        offset, result = 0, []
        while offset < self.total:
            count = min(rng.randint(low, high), self.total - offset)
            result.append(Frame(self, offset, count))
            offset += count
        return result

    def cut(self, edges):
        return [Frame(self, edges[i], edges[i + 1] - edges[i]) for i in range(len(edges) - 1)]


class Frame:
    def __init__(self, exchange, offset, count, good=True, last=None, total=None):
        self.exchange = exchange
        self.offset = offset
        self.count = count
        self.good = good
        stop = offset + count
        self.last = (stop == exchange.total) if last is None else last
        self.total = exchange.total if total is None else total

    def copy(self, **changes):
        frame = Frame(self.exchange, self.offset, self.count, self.good, self.last, self.total)
        frame.__dict__.update(changes)
        return frame

    def segments(self):
        """Segments in stream order: (block, command, length, start, words, trailer, first word,
        command end). Only a trailer segment can end a block, so only it can end a command."""
        result = []
        index = self.offset
        stop = min(self.offset + self.count, self.exchange.total)
        while index < stop:
            block, position = self.exchange.owner[index]
            length = self.exchange.blocks[block]["length"]
            if position == length:
                count = 1
            else:
                count = min(length - position, stop - index)
            trailer = position == length
            result.append((block, self.exchange.blocks[block]["command"], length, position,
                           count, trailer, index,
                           trailer and self.exchange.blocks[block]["command_end"]))
            index += count
        return result

    def entries(self):
        """Per-block pieces after the merge within a frame: (block, command, length, words)."""
        merged = []
        for block, command, length, _, count, _, _, _ in self.segments():
            if merged and merged[-1][0] == block:
                merged[-1][3] += count
            else:
                merged.append([block, command, length, count])
        return merged


# REFERENCE MODEL

class Tracker:
    def __init__(self):
        self.exchanges = {}
        self.records = {}
        self.fragments = [None] * SLOTS
        self.arrival = 0
        self.commits = []
        self.events = []
        self.good_blocks = 0
        self.bad_blocks = 0

    def exchange(self, ctx):
        return self.exchanges.setdefault(ctx, {"state": "closed", "mark": 0, "command": 0})

    def clear(self, ctx):
        for key in [key for key in self.records if key[0] == ctx]:
            del self.records[key]
        self.fragments = [f if f is None or f[0] != ctx else None for f in self.fragments]

    def control(self, ctx, is_open):
        entry = self.exchange(ctx)
        if entry["state"] in ("open", "failed"):
            self.clear(ctx)
        self.fragments = [f if f is None or f[0] != ctx else None for f in self.fragments]
        self.exchanges[ctx] = {"state": "open" if is_open else "closed", "mark": 0, "command": 0}

    def reset(self):
        self.exchanges = {}
        self.records = {}
        self.fragments = [None] * SLOTS
        self.arrival = 0

    def judge(self, good):
        if good:
            self.good_blocks += 1
        else:
            self.bad_blocks += 1
        return good

    def commit(self, frame, fail=None, arrival=0):
        events_before = len(self.events)
        self.judge_frame(frame, fail, arrival)
        # An event leaves only after the commit of its own frame has been taken.
        for index in range(events_before, len(self.events)):
            self.events[index] = self.events[index][:5] + (len(self.commits),)

    def forced(self, frame, fail, late):
        """A frame the stream found bad fails its exchange, if that is still open. A
        COUNT_MISMATCH names the command of the frame's first word unless the frame
        starts at or past the byte count, where the stream's command stands. A frame
        that comes too late for a fragment of its exchange fails it with GAP first."""
        ctx = frame.exchange.ctx
        entry = self.exchange(ctx)
        if entry["state"] != "open":
            self.commits.append((1, 0, None))
            return
        status, command = fail
        if late:
            status, command = GAP, entry["command"]
        elif status == COUNT and frame.offset < frame.total:
            command = frame.segments()[0][1]
        self.fragments = [f if f is None or f[0] != ctx else None for f in self.fragments]
        entry["state"] = "failed"
        self.events.append((ctx, 1, status, command, entry["mark"]))
        self.commits.append((2, 0, entry["mark"]))

    def expire(self, slot, ctx):
        """The gap rule for the slot of a frame's link position. Its occupant came 16
        or more positions earlier and can't be filled in time any more. False when
        the occupant is of the frame's own exchange, which then stores no fragment."""
        victim = self.fragments[slot]
        if victim is None:
            return True
        other = self.exchange(victim[0])
        if other["state"] == "open":
            other["state"] = "failed"
            self.events.append((victim[0], 1, GAP, other["command"], other["mark"]))
        self.fragments = [f if f is None or f[0] != victim[0] else None
                          for f in self.fragments]
        return victim[0] != ctx

    def judge_frame(self, frame, fail, arrival):
        if fail is None and not frame.good:
            self.commits.append((0, 0, 0))
            return
        slot = arrival % SLOTS
        ctx = frame.exchange.ctx
        entry = self.exchange(ctx)
        # a frame 17 or more positions after a fragment of its exchange is too late for it
        late = entry["state"] == "open" and any(
            f is not None and f[0] == ctx and arrival - f[4] >= 17 for f in self.fragments)
        if fail is not None:
            self.forced(frame, fail, late)
            self.expire(slot, ctx)
            return
        segments = frame.segments()
        # The mark's command is the one holding the word after the frame, which is
        # the next one when the frame ends the last block of its command.
        first_command = segments[0][1]
        last_command = segments[-1][1] + int(segments[-1][7])
        start, stop = frame.offset, frame.offset + frame.count
        insert = False
        if entry["state"] == "open":
            failed = None
            mismatch = (stop > frame.total or frame.last != (stop == frame.total)
                        or frame.total * 4 >= 1 << 25)
            overlap = start < entry["mark"] or any(
                f is not None and f[0] == ctx and start < f[2] and f[1] < stop
                for f in self.fragments)
            if late:
                failed = (GAP, entry["command"])
            elif mismatch:
                failed = (COUNT, first_command)
            elif overlap:
                failed = (OVERLAP, first_command)
            else:
                for block, command, length, words in frame.entries():
                    good = frame.exchange.blocks[block]["good"]
                    key = (ctx, block)
                    if words == length + 1:
                        if not self.judge(good):
                            failed = (BLOCK_CRC, command)
                            break
                        continue
                    if key in self.records:
                        self.records[key] += words
                        if self.records[key] == length + 1:
                            del self.records[key]
                            if not self.judge(good):
                                failed = (BLOCK_CRC, command)
                                break
                        continue
                    used = sum(1 for other in self.records if record_set(*other) == record_set(*key))
                    if used >= WAYS:
                        failed = (RESOURCE, command)
                        break
                    self.records[key] = words
                if not failed:
                    if start == entry["mark"]:
                        entry["mark"], entry["command"] = stop, last_command
                        merged = True
                        while merged:
                            merged = False
                            for index, f in enumerate(self.fragments):
                                if f is not None and f[0] == ctx and f[1] == entry["mark"]:
                                    entry["mark"], entry["command"] = f[2], f[3]
                                    self.fragments[index] = None
                                    merged = True
                    else:
                        insert = True
            if failed:
                self.fragments = [f if f is None or f[0] != ctx else None for f in self.fragments]
                entry["state"] = "failed"
                self.events.append((ctx, 1, failed[0], failed[1], entry["mark"]))
                self.commits.append((1, 0, entry["mark"]))
            else:
                if entry["mark"] == frame.total:
                    entry["state"] = "done"
                    self.events.append((ctx, 0, GOOD, 0, entry["mark"]))
                self.commits.append((1, 1, entry["mark"]))
        else:
            self.commits.append((1, 0, None))

        if not self.expire(slot, ctx):
            insert = False
        if insert:
            self.fragments[slot] = (ctx, start, stop, last_command, arrival)


# SCRIPT

class Script:
    def __init__(self, rng, lane=None):
        self.rng = rng
        self.lane = lane
        self.lines = []
        self.model = Tracker()

    def open(self, ctx):
        self.lines.append(f"O {ctx:x}")
        self.model.control(ctx, True)

    def abort(self, ctx):
        self.lines.append(f"A {ctx:x}")
        self.model.control(ctx, False)

    def abort_during_commit(self, ctx):
        """Abort accepted while the last frame of ctx commits. The commit finishes,
        but is not accepted, and no event of ctx may leave after the abort's acceptance."""
        self.lines.append(f"a {ctx:x}")
        model = self.model
        model.events[self.events_before:] = [event for event in model.events[self.events_before:]
                                             if event[0] != ctx]
        # the commit, not yet taken, loses its acceptance and counts as dropped
        good, accepted, covered = model.commits[-1]
        model.commits[-1] = (good, 0, None if accepted else covered)
        model.control(ctx, False)

    def port_reset(self):
        """Port reset after every earlier commit and event is out. Staged frames are lost."""
        model = self.model
        self.lines.append(f"R {len(model.commits):x} {len(model.events):x}")
        model.reset()

    def send(self, frame, verdict=True, cut_after=None, fail=None, arrival=None):
        """Frame begin and beats, then the verdict. Without a verdict the frame stays
        staged, and with cut_after it ends after that many beats."""
        rng = self.rng
        exchange = frame.exchange
        self.lines.append(f"F {exchange.ctx:x} {frame.offset * 4:x} {frame.count * 4:x} "
                          f"{int(frame.last)} {frame.total * 4:x}")
        first_beat = len(self.lines)
        # payload word 0 of a data frame is the kind word, so data starts in word 3
        lane = self.lane if self.lane is not None else rng.choice([1, 1, 0])
        segments = frame.segments()
        for number, (block, command, length, start, count, trailer, first,
                     command_end) in enumerate(segments):
            words = []
            for index in range(count):
                word = exchange.words[first + index]
                if not frame.good:
                    word = rng.getrandbits(32)
                words.append((lane + (first - frame.offset) + index, word))
            beats = {}
            for position, word in words:
                beats.setdefault(position // 2, {})[position % 2] = word
            keys = sorted(beats)
            for beat_index, key in enumerate(keys):
                lanes = beats[key]
                low = lanes.get(0, rng.getrandbits(32))
                high = lanes.get(1, rng.getrandbits(32))
                mask = (1 if 0 in lanes else 0) | (2 if 1 in lanes else 0)
                segment_end = beat_index == len(keys) - 1
                frame_end = segment_end and number == len(segments) - 1
                self.lines.append(
                    f"B {block:x} {command:x} {length:x} {start:x} {count:x} {int(trailer)} "
                    f"{high:08x}{low:08x} {mask:x} {int(segment_end)} {int(frame_end)} "
                    f"{int(command_end)}")
        if cut_after is not None:
            assert cut_after < len(self.lines) - first_beat
            del self.lines[first_beat + cut_after:]
        elif verdict:
            self.verdict(frame, fail, arrival)

    def verdict(self, frame, fail=None, arrival=None):
        """The verdict of a frame, in frame order. A verdict given after later frames
        is offered once the last of them is sent, right behind the verdict before it.
        A frame with a good link verdict carries its link position, by default the
        next one; arrival gives another."""
        model = self.model
        if frame.good or fail is not None:
            if arrival is None:
                arrival = model.arrival
            model.arrival = max(model.arrival, arrival + 1)
        else:
            arrival = 0
        if fail is None:
            self.lines.append(f"V {int(frame.good)} 0 0 0 {arrival % 256:x}")
        else:
            self.lines.append(f"V 0 1 {fail[0]:x} {fail[1]:x} {arrival % 256:x}")
        self.events_before = len(model.events)
        model.commit(frame, fail, arrival)

    def skip(self, count=1):
        """Link positions of good data frames that never reach the tracker, such as
        frames dropped at classification."""
        self.model.arrival += count

    def write(self, directory, name, stall):
        with open(os.path.join(directory, name + ".in"), "w") as handle:
            handle.write(f"S {stall}\n")
            handle.write("\n".join(self.lines) + "\nE\n")
        model = self.model
        with open(os.path.join(directory, name + ".exp"), "w") as handle:
            for good, accepted, covered in model.commits:
                dropped = int(good != 0 and covered is None)
                handle.write(f"C {dropped} {accepted} {(covered or 0) * 4:x} {int(covered is not None)}\n")
            for ctx, fail, status, command, covered, after in model.events:
                handle.write(f"X {ctx:x} {fail} {status:x} {command:x} {covered * 4:x} {after}\n")
            handle.write(f"T {model.good_blocks:x} {model.bad_blocks:x}\n")
        return model


def window_shuffle(rng, frames, window):
    keyed = [(index + rng.uniform(0, window), frame) for index, frame in enumerate(frames)]
    return [frame for _, frame in sorted(keyed, key=lambda item: item[0])]


def interleave(rng, lists):
    lists = [list(item) for item in lists if item]
    result = []
    while lists:
        pick = rng.randrange(len(lists))
        result.append(lists[pick].pop(0))
        if not lists[pick]:
            lists.pop(pick)
    return result


def random_lengths(rng, count):
    choices = [16, 17, 23, 32, 64, 100, 255, 256, 1024]
    return [rng.choice(choices) if rng.random() < 0.8 else rng.randint(16, 2048)
            for _ in range(count)]


def tag(rng, used):
    while True:
        ctx = rng.randrange(2048)
        if ctx not in used:
            used.add(ctx)
            return ctx


# CASES

def case_random(rng):
    script = Script(rng)
    used = set()
    exchanges = []
    for _ in range(40):
        count = rng.randint(1, 8)
        commands = sorted(rng.randrange(64) for _ in range(count))
        exchanges.append(Exchange(rng, tag(rng, used), random_lengths(rng, count), commands))
    for exchange in exchanges:
        script.open(exchange.ctx)
    frames = interleave(rng, [exchange.frames(rng, 1, 512) for exchange in exchanges])
    for frame in window_shuffle(rng, frames, 8):
        if rng.random() < 0.05:
            script.send(frame.copy(good=False))
        script.send(frame)
    return script


def case_large(rng):
    script = Script(rng)
    exchange = Exchange(rng, 0x2A5, [16384, 16, 16384], [3, 4, 5])
    other = Exchange(rng, 0x13, [1024] * 4, [1, 1, 2, 2])
    script.open(exchange.ctx)
    script.open(other.ctx)
    frames = interleave(rng, [exchange.frames(rng, 300, 512), other.frames(rng, 1, 512)])
    for frame in window_shuffle(rng, frames, 6):
        script.send(frame)
    return script


def case_trailer(rng):
    script = Script(rng)
    # trailer first: 4 KB block with its trailer in its own frame, sent first
    first = Exchange(rng, 0x101, [16, 1024], [0, 1])
    script.open(first.ctx)
    for frame in reversed(first.cut([0, 17, 529, 1041, 1042])):
        script.send(frame)
    # last data word ends one frame and the trailer opens the next, reversed
    second = Exchange(rng, 0x202, [1024, 16], [2, 3])
    script.open(second.ctx)
    for frame in reversed(second.cut([0, 512, 1024, 1042])):
        script.send(frame)
    # trailer alone in the middle of a frame sequence
    third = Exchange(rng, 0x303, [64, 64, 64], [0, 1, 2])
    script.open(third.ctx)
    for frame in [third.cut([64, 65])[0], third.cut([0, 64])[0], third.cut([65, 195])[0]]:
        script.send(frame)
    return script


def case_consecutive(rng):
    script = Script(rng)
    exchange = Exchange(rng, 0x44, [16, 17, 16, 33, 16], [0, 0, 1, 1, 2])
    script.open(exchange.ctx)
    # one- and two-word frames cut every block and trailer
    edges = [0]
    while edges[-1] < exchange.total:
        edges.append(min(exchange.total, edges[-1] + rng.choice([1, 1, 2, 3, 7])))
    for frame in exchange.cut(edges):
        script.send(frame)
    other = Exchange(rng, 0x45, [17, 16, 18], [0, 0, 0])
    script.open(other.ctx)
    for frame in other.cut([0, 17, 18, 19, 35, 36, 54]):
        script.send(frame)
    return script


def case_bad_verdict(rng):
    script = Script(rng)
    exchange = Exchange(rng, 0x77, [100, 100, 16], [0, 1, 2])
    script.open(exchange.ctx)
    frames = exchange.cut([0, 50, 150, 203, 219])
    script.send(frames[0])
    script.send(frames[1].copy(good=False))
    script.send(frames[2].copy(good=False))
    script.send(frames[1])
    script.send(frames[3].copy(good=False))
    script.send(frames[2])
    script.send(frames[3])
    return script


def case_block_crc(rng):
    script = Script(rng)
    inside = Exchange(rng, 0x500, [16, 16, 16], [0, 9, 10], bad_blocks={1})
    script.open(inside.ctx)
    for frame in inside.cut([0, 51]):
        script.send(frame)
    across = Exchange(rng, 0x501, [64, 64, 64], [4, 5, 6], bad_blocks={1})
    script.open(across.ctx)
    frames = across.cut([0, 40, 100, 195])
    script.send(frames[1])
    script.send(frames[0])
    script.send(frames[2])
    # a frame after the failure is ignored
    script.send(across.cut([100, 195])[0])
    return script


def case_overlap(rng):
    script = Script(rng)
    repeat = Exchange(rng, 0x600, [64, 64], [1, 2])
    script.open(repeat.ctx)
    frames = repeat.cut([0, 40, 130])
    script.send(frames[0])
    script.send(frames[0])
    fragment = Exchange(rng, 0x601, [64, 64], [3, 4])
    script.open(fragment.ctx)
    script.send(fragment.cut([60, 100])[0])
    script.send(fragment.cut([90, 120])[0])
    straddle = Exchange(rng, 0x602, [64, 64], [5, 6])
    script.open(straddle.ctx)
    script.send(straddle.cut([0, 40])[0])
    script.send(straddle.cut([30, 60])[0])
    return script


def case_gap(rng):
    script = Script(rng)
    used = {0x700, 0x701}
    lost = Exchange(rng, 0x700, [64, 64, 64], [0, 1, 2])
    late = Exchange(rng, 0x701, [64, 64, 64], [0, 1, 2])
    fillers = [Exchange(rng, tag(rng, used), [16], [0]) for _ in range(40)]
    script.open(lost.ctx)
    script.open(late.ctx)
    for filler in fillers:
        script.open(filler.ctx)
    lost_frames = lost.cut([0, 65, 130, 195])
    late_frames = late.cut([0, 65, 130, 195])
    script.send(lost_frames[0])
    script.send(lost_frames[2])          # the last frame; lost_frames[1] never comes
    for filler in fillers[:16]:
        script.send(filler.cut([0, 17])[0])
    script.send(late_frames[0])
    script.send(late_frames[2])
    for filler in fillers[16:31]:
        script.send(filler.cut([0, 17])[0])
    script.send(late_frames[1])          # 16th frame after the last: in time
    for filler in fillers[31:]:
        script.send(filler.cut([0, 17])[0])
    return script


def case_gap_command(rng):
    script = Script(rng)
    used = set(range(0xC00, 0xC04))
    layout = ([16, 16, 16, 16], [4, 4, 5, 6])
    # hole at a command boundary: the in-order part ends with command 4
    boundary = Exchange(rng, 0xC00, *layout)
    # hole at a block boundary inside command 4
    inside = Exchange(rng, 0xC01, *layout)
    # hole at the trailer of the last block of command 4
    trailer = Exchange(rng, 0xC02, *layout)
    # the in-order part reaches the command boundary through a held fragment
    merged = Exchange(rng, 0xC03, *layout)
    fillers = [Exchange(rng, tag(rng, used), [16], [0]) for _ in range(18)]
    for exchange in [boundary, inside, trailer, merged] + fillers:
        script.open(exchange.ctx)
    script.send(boundary.cut([0, 34])[0])
    script.send(boundary.cut([51, 68])[0])
    script.send(inside.cut([0, 17])[0])
    script.send(inside.cut([34, 68])[0])
    script.send(trailer.cut([0, 33])[0])
    script.send(trailer.cut([34, 68])[0])
    script.send(merged.cut([10, 34])[0])
    script.send(merged.cut([0, 10])[0])
    script.send(merged.cut([51, 68])[0])
    for filler in fillers:
        script.send(filler.cut([0, 17])[0])
    return script


def case_count(rng):
    script = Script(rng)
    beyond = Exchange(rng, 0x800, [64], [7])
    script.open(beyond.ctx)
    script.send(beyond.cut([0, 65])[0].copy(total=60, last=False))
    early = Exchange(rng, 0x801, [64, 64], [8, 9])
    script.open(early.ctx)
    script.send(early.cut([0, 65])[0].copy(last=True))
    missing = Exchange(rng, 0x802, [64, 64], [10, 11])
    script.open(missing.ctx)
    frames = missing.cut([0, 65, 130])
    script.send(frames[0])
    script.send(frames[1].copy(last=False))
    return script


def case_stream_fail(rng):
    # Frames the stream fails: the exchange fails with the stream's status, and its
    # later frames are dropped even with good verdicts, while another exchange goes on.
    script = Script(rng)
    failing = Exchange(rng, 0x611, [64, 64, 64], [0, 1, 2])
    other = Exchange(rng, 0x612, [32, 32], [0, 1])
    script.open(failing.ctx)
    script.open(other.ctx)
    frames = failing.cut([0, 40, 90, 150, 195])
    script.send(frames[0])
    script.send(other.cut([0, 33])[0])
    script.send(frames[1], fail=(COUNT, 0))
    script.send(frames[2])
    script.send(other.cut([33, 66])[0])
    script.send(frames[3])
    # a frame past the byte count keeps the stream's command, the last one
    beyond = Exchange(rng, 0x613, [16, 16], [3, 4])
    script.open(beyond.ctx)
    script.send(beyond.cut([0, 17])[0])
    script.send(beyond.cut([17, 34])[0].copy(total=17), fail=(COUNT, 4))
    # a walker error names its own command
    broken = Exchange(rng, 0x614, [16, 16], [5, 6])
    script.open(broken.ctx)
    script.send(broken.cut([0, 34])[0], fail=(5, 6))
    script.send(broken.cut([0, 34])[0])
    return script


def case_forced_next(rng):
    # Each frame the stream fails has the next frame's verdict right behind its own,
    # so the verdict register is loaded again while the failure is being committed.
    # The failure must keep its own status and command.
    script = Script(rng, lane=1)
    other = Exchange(rng, 0x632, [16] * 4)
    script.open(other.ctx)
    small = other.cut(list(range(0, other.total, 2)) + [other.total])
    # a last frame that runs one word past the byte count
    beyond = Exchange(rng, 0x631, [22, 21])
    script.open(beyond.ctx)
    script.send(beyond.cut([0, 26])[0])
    # a frame that starts at the byte count keeps the stream's command
    after = Exchange(rng, 0x633, [16, 16], [3, 4])
    script.open(after.ctx)
    script.send(after.cut([0, 17])[0])
    # a walker error names its own command
    broken = Exchange(rng, 0x634, [16, 16], [5, 6])
    script.open(broken.ctx)
    failures = [
        (Frame(beyond, 26, 20), (COUNT, 0)),
        (after.cut([17, 34])[0].copy(total=17), (COUNT, 4)),
        (broken.cut([0, 34])[0], (5, 6)),
    ]
    for number, (frame, fail) in enumerate(failures):
        for ahead in small[4 * number:4 * number + 3]:
            script.send(ahead)
        follower = small[4 * number + 3]
        script.send(frame, verdict=False)
        script.send(follower, verdict=False)
        script.verdict(frame, fail)
        script.verdict(follower)
    for frame in small[4 * len(failures):]:
        script.send(frame)
    return script


def case_resource(rng):
    script = Script(rng)
    exchanges = []
    for high in range(WAYS + 1):
        ctx = high << 6 | (high ^ 5)
        exchanges.append(Exchange(rng, ctx, [64, 16], [high, high]))
    for exchange in exchanges:
        script.open(exchange.ctx)
    for exchange in exchanges:
        script.send(exchange.cut([0, 30])[0])
    for exchange in exchanges:
        script.send(exchange.cut([30, 82])[0])
    return script


def case_stale(rng):
    script = Script(rng)
    # Eight exchanges hold records in every way of set 5. Three of them go stale
    # (two aborted, one aborted and opened again), so three more exchanges must
    # find those ways through the exchange table, and a fourth runs out.
    exchanges = []
    for high in range(WAYS + 4):
        ctx = high << 6 | (high ^ 5)
        exchanges.append(Exchange(rng, ctx, [64, 16], [high, high]))
    for exchange in exchanges:
        script.open(exchange.ctx)
    for exchange in exchanges[:WAYS]:
        script.send(exchange.cut([0, 30])[0])
    script.abort(exchanges[1].ctx)
    script.abort(exchanges[3].ctx)
    script.abort(exchanges[5].ctx)
    script.open(exchanges[5].ctx)
    for exchange in exchanges[WAYS:]:
        script.send(exchange.cut([0, 30])[0])
    for exchange in exchanges:
        script.send(exchange.cut([30, 82])[0])

    # A record left by an aborted life must be gone when the epoch of its
    # context comes round again after sixteen opens.
    reused = Exchange(rng, 0x5C3, [64, 16], [0, 0])
    script.open(reused.ctx)
    script.send(reused.cut([0, 30])[0])
    for _ in range(16):
        script.abort(reused.ctx)
        script.open(reused.ctx)
    again = Exchange(rng, 0x5C3, [64, 16], [1, 1])
    for frame in again.cut([0, 30, 82]):
        script.send(frame)
    return script


def case_abort(rng):
    script = Script(rng)
    used = {0x900}
    first = Exchange(rng, 0x900, [64, 64, 64], [0, 1, 2])
    script.open(first.ctx)
    frames = first.cut([0, 30, 100, 195])
    script.send(frames[0])
    script.send(frames[2])
    script.abort(first.ctx)
    script.send(frames[1])               # ignored: exchange closed
    second = Exchange(rng, 0x900, [64, 64, 64], [3, 4, 5])
    script.open(second.ctx)
    fillers = [Exchange(rng, tag(rng, used), [16], [0]) for _ in range(18)]
    for filler in fillers:
        script.open(filler.ctx)
    frames = second.cut([0, 30, 100, 195])
    script.send(frames[0])
    for filler in fillers:
        script.send(filler.cut([0, 17])[0])
    script.send(frames[1])
    script.send(frames[2])
    script.abort(second.ctx)
    script.open(second.ctx)
    return script


def case_abort_commit(rng):
    # The abort is accepted while the frame that completes the exchange commits,
    # so the exchange's complete event must not follow. The tag then opens again
    # and completes normally.
    script = Script(rng)
    first = Exchange(rng, 0x2c0, [64, 64, 64], [0, 1, 2])
    script.open(first.ctx)
    frames = first.cut([0, 30, 195])
    script.send(frames[0])
    script.send(frames[1])
    script.abort_during_commit(first.ctx)
    second = Exchange(rng, 0x2c0, [64, 64], [0, 0])
    script.open(second.ctx)
    for frame in second.cut([0, 70, 130]):
        script.send(frame)
    return script


def case_port_reset(rng):
    script = Script(rng)
    kept = Exchange(rng, 0xA10, [64, 64, 64], [0, 1, 2])
    lost = Exchange(rng, 0xA11, [64, 16], [3, 4])
    staged = Exchange(rng, 0xA12, [32], [8])
    for exchange in (kept, lost, staged):
        script.open(exchange.ctx)
    kept_frames = kept.cut([0, 30, 100, 195])
    lost_frames = lost.cut([0, 40, 82])
    # records and a fragment are held when the reset comes
    script.send(kept_frames[0])
    script.send(kept_frames[2])
    script.send(lost_frames[0])
    # three frames staged without verdicts and a fourth cut after two beats
    script.send(kept_frames[1], verdict=False)
    script.send(lost_frames[1], verdict=False)
    script.send(staged.cut([0, 33])[0], verdict=False)
    script.send(lost_frames[1], cut_after=2)
    script.port_reset()
    # The first frame begin and the open are presented in the first cycle after
    # the reset. The old records and fragment must be gone, so the same blocks
    # come in again with new data, and the exchange not opened again is ignored.
    again = Exchange(rng, 0xA10, [64, 64, 64], [5, 6, 7])
    script.open(again.ctx)
    frames = again.cut([0, 30, 100, 195])
    script.send(frames[0])
    script.send(lost_frames[1])
    script.send(frames[2])
    script.send(frames[1])
    return script


def case_long_frame(rng):
    script = Script(rng)
    # The status budget's case: a last frame of 2,048 bytes at 64-byte blocks.
    # It completes the block cut by the frame before it, then holds 30 whole ones.
    exchange = Exchange(rng, 0xB20, [16] * 62, [index // 2 for index in range(62)])
    script.open(exchange.ctx)
    for frame in exchange.cut([0, 542, 1054]):
        script.send(frame)
    return script


def rate_case(frame_words):
    """Eight exchanges of 60 blocks of 64 bytes in frames of one size, shuffled within
    a window of 16 and sent without stalls, for the cycle count the testbench prints."""
    def build(rng):
        script = Script(rng, lane=1)
        used = set()
        exchanges = [Exchange(rng, tag(rng, used), [16] * 60, [index // 4 for index in range(60)])
                     for _ in range(8)]
        for exchange in exchanges:
            script.open(exchange.ctx)
        frames = interleave(rng, [exchange.frames(rng, frame_words, frame_words)
                                  for exchange in exchanges])
        for frame in window_shuffle(rng, frames, 16):
            script.send(frame)
        return script
    return build


def case_gap_link_order(rng):
    # Frames reach the tracker out of link order, as the port streams pass a
    # parked frame with frames of other tags. The window is counted in link
    # positions, whatever the order of the verdicts.
    script = Script(rng)
    used = {0x600, 0x610, 0x620, 0x630}
    fillers = [Exchange(rng, tag(rng, used), [16], [0]) for _ in range(50)]
    parked = Exchange(rng, 0x630, [16], [0])
    held = Exchange(rng, 0x600, [64, 64, 64], [0, 1, 2])
    dropped = Exchange(rng, 0x610, [64, 64, 64], [0, 1, 2])
    passed = Exchange(rng, 0x620, [64, 64, 64], [0, 1, 2])
    for exchange in [held, dropped, passed, parked] + fillers:
        script.open(exchange.ctx)
    filler_frames = [filler.cut([0, 17])[0] for filler in fillers]

    # A parked frame at position 2 reaches the tracker after position 3, and the
    # hole behind position 3 is filled at position 19, the 16th after it: in time.
    script.send(held.cut([0, 65])[0])
    script.send(held.cut([65, 100])[0])
    script.send(held.cut([130, 195])[0], arrival=3)
    script.send(parked.cut([0, 17])[0], arrival=2)
    for frame in filler_frames[:15]:
        script.send(frame)
    script.send(held.cut([100, 130])[0])

    # The 16th position after a fragment never reaches the tracker, and the
    # hole is filled at the 17th: GAP.
    script.send(dropped.cut([0, 65])[0])
    script.send(dropped.cut([130, 195])[0])
    for frame in filler_frames[15:30]:
        script.send(frame)
    script.skip()
    script.send(dropped.cut([65, 130])[0])

    # The hole is filled at the 17th position, which reaches the tracker ahead
    # of the 16th: GAP.
    script.send(passed.cut([0, 65])[0])
    base = script.model.arrival
    script.send(passed.cut([130, 195])[0])
    for frame in filler_frames[30:45]:
        script.send(frame)
    script.send(passed.cut([65, 130])[0], arrival=base + 17)
    script.send(filler_frames[45], arrival=base + 16)
    for frame in filler_frames[46:]:
        script.send(frame)
    return script


CASES = {
    "random": case_random,
    "large": case_large,
    "trailer": case_trailer,
    "consecutive": case_consecutive,
    "bad_verdict": case_bad_verdict,
    "block_crc": case_block_crc,
    "overlap": case_overlap,
    "gap": case_gap,
    "gap_command": case_gap_command,
    "count": case_count,
    "resource": case_resource,
    "stream_fail": case_stream_fail,
    "abort": case_abort,
    "port_reset": case_port_reset,
    "long_frame": case_long_frame,
    "rate_160": rate_case(40),
    "rate_256": rate_case(64),
    "rate_2048": rate_case(512),
    "stale": case_stale,
    "abort_commit": case_abort_commit,
    "forced_next": case_forced_next,
    "gap_link_order": case_gap_link_order,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true",
                        help="flip a trailer bit in the random case but expect a good result")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    names = []
    for number, (name, build) in enumerate(CASES.items()):
        rng = random.Random(args.seed * 1000 + number)
        script = build(rng)
        stall = 0 if name in ("consecutive", "forced_next") or name.startswith("rate") else 30
        model = script.write(args.directory, name, stall)
        names.append(name)
        kinds = {}
        for event in model.events:
            label = "COMPLETE" if not event[1] else {1: "BLOCK_CRC", 2: "GAP", 3: "OVERLAP",
                                                    4: "COUNT_MISMATCH", 5: "DESCRIPTOR_ECC",
                                                    6: "RESOURCE"}[event[2]]
            kinds[label] = kinds.get(label, 0) + 1
        print(f"{name}: {len(model.commits)} frames, events {kinds}, "
              f"blocks good {model.good_blocks} bad {model.bad_blocks}")
    if args.plant:
        # flip one bit of the first trailer of the random case, keeping the expected results
        path = os.path.join(args.directory, "random.in")
        lines = open(path).read().splitlines()
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[0] == "B" and fields[6] == "1":
                flip = 1 if fields[8] in ("1", "3") else 1 << 32
                fields[7] = f"{int(fields[7], 16) ^ flip:016x}"
                lines[index] = " ".join(fields)
                break
        open(path, "w").write("\n".join(lines) + "\n")
        print("planted: one trailer bit of the random case flipped, expected results unchanged")
    with open(os.path.join(args.directory, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
