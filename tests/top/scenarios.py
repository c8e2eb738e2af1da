from builder import Builder, ExchangeSpec, f, hex_words, window_order
from zhpf import crc

SCENARIOS = {}


def scenario(group, limit_us=2000):
    def register(function):
        SCENARIOS[function.__name__] = (function, group, limit_us)
        return function
    return register


def build(name, seed=1, loopback=False):
    function, group, limit_us = SCENARIOS[name]
    builder = Builder(name, seed=seed, loopback=loopback or group == "loopback", limit_us=limit_us)
    function(builder)
    return builder


def names(group):
    return [n for n, (_, g, _) in SCENARIOS.items() if g == group]


def ctx(port, tag):
    return (port << 11) | tag


# LOOPBACK BRING-UP, against the testbench's own stand-in

@scenario("loopback", 400)
def loopback_good(b):
    b.setup(ports=(0,))
    writes = [b.write_spec(1 + i, [[64, 128], [256]]) for i in range(4)]
    for spec in writes:
        b.open(0, spec)
    b.frames(0, b.interleave(0, [s.frames([128]) for s in writes]))
    for i in range(3):
        b.open(0, b.read_spec(10 + i, [[1024, 64], [2048]]))
    b.emit("C", "reverse_reads", 3)
    b.open(0, b.read_spec(20, [[3072]]))
    b.finish()


@scenario("loopback", 600)
def loopback_errors(b):
    b.setup(ports=(0,))
    b.emit("A", "ppm", 150, 40, 30)
    specs = [b.write_spec(1 + i, [[64] * 8]) for i in range(6)]
    for spec in specs:
        b.open(0, spec)
    b.inject(0, "crc", 2)
    b.inject(0, "header", 5)
    b.inject(0, "drop", 9)
    b.reject(0, 1)
    b.link_minimum["stand_in"] = {"bad_frames": 3}
    b.frames(0, b.interleave(0, [s.frames([256]) for s in specs]))
    b.emit("A", "credits", "hold")
    b.open(0, b.read_spec(30, [[2048], [1024]]))
    b.emit("A", "wait_us", 20)
    b.emit("A", "credits", "release")
    b.emit("A", "prio_ack", "hold")
    b.open(0, b.read_spec(31, [[512]]))
    b.emit("A", "wait_us", 20)
    b.emit("A", "prio_ack", "release")
    b.finish()


# SMOKE

@scenario("smoke", 800)
def smoke_mixed(b):
    b.setup(ppm=(100, -100), wander=(20, 60))
    b.emit("C", "random_stall", 10, 6)
    b.emit("C", "hold_reads", ctx(0, 40))
    b.reg_write("ID", 0)
    b.emit("C", "reg_read", "0x3000")
    b.expect_replies.append(dict(name="UNDECODED", address=0x3000, value=0))

    # port A: writes out of order, a bad block CRC, a bad frame CRC on the link
    writes = [b.write_spec(1 + i, [[64, 128], [512]], corrupt_blocks=(1,) if i == 2 else ())
              for i in range(4)]
    for spec in writes:
        b.open(0, spec)
    b.inject(0, "crc", 3)
    b.frames(0, b.interleave(0, [s.frames([256]) for s in writes]))

    # port B: reads and short-frame writes
    for i in range(2):
        b.open(1, b.read_spec(20 + i, [[1024], [64, 64]]))
    shorts = [b.write_spec(30 + i, [[64] * 4]) for i in range(2)]
    for spec in shorts:
        b.open(1, spec)
    b.frames(1, b.interleave(1, [s.frames([68]) for s in shorts]))

    # port A: a read aborted while its read requests are outstanding
    b.open(0, b.read_spec(40, [[512]]), read_completes=False)
    b.emit("C", "wait_readreq", ctx(0, 40))
    b.mark("C", "read40_issued")
    b.wait_mark("A", "read40_issued")
    b.abort(0, 40)
    b.finish(stale=(1, 4))


# FULL LIST

@scenario("full")
def short_frames(b):
    b.setup()
    for port in (0, 1):
        specs = [b.write_spec(1 + i, [[64] * 4]) for i in range(6)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([4, 8, 20, 36]) for s in specs], window=0))
        b.open(port, b.read_spec(50, [[64] * 6]))
    b.finish()


@scenario("full")
def out_of_order_window(b):
    b.setup()
    for port in (0, 1):
        specs = [b.write_spec(1 + i, [[64, 512], [2048, 256]]) for i in range(16)]
        for spec in specs:
            b.open(port, spec)
        frames = []
        for spec in specs:
            sizes = [b.rng.choice([128, 256, 512, 1024, 2048]) for _ in range(8)]
            frames.append(spec.frames(sizes))
        b.frames(port, b.interleave(port, frames))
    b.finish()


@scenario("full", 4000)
def interleave_64(b):
    b.setup()
    for port in (0, 1):
        specs = [b.write_spec(i, [[256, 256], [256]]) for i in range(64)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([256]) for s in specs]))
        b.wait_all(port)
        for i in range(64):
            b.open(port, b.read_spec(100 + i, [[512, 512]]))
    b.finish()


@scenario("full", 3000)
def backend_stalls(b):
    b.setup(read_delay=(200, 3000))
    b.emit("C", "random_stall", 30, 12)
    for port in (0, 1):
        specs = [b.write_spec(1 + i, [[1024], [512, 64]]) for i in range(8)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([1024]) for s in specs]))
        for i in range(8):
            b.open(port, b.read_spec(20 + i, [[2048, 1024]]))
    for _ in range(6):
        b.emit("C", "wait_us", 20)
        b.emit("C", "stall", 5)
    b.finish()


@scenario("full", 3000)
def frame_crc_replay(b):
    b.setup()
    for port in (0, 1):
        actor = b.port_actor(port)
        specs = [b.write_spec(1 + i, [[256] * 4]) for i in range(8)]
        for spec in specs:
            b.open(port, spec)
        b.inject(port, "crc", 1)
        b.inject(port, "crc", 6)
        b.inject(port, "header", 12)
        b.inject(port, "drop", 20)
        b.frames(port, b.interleave(port, [s.frames([512]) for s in specs]))
        b.reject(port, 2)
        for i in range(4):
            b.open(port, b.read_spec(30 + i, [[1024, 1024]]))
    b.finish()


@scenario("full")
def block_crc(b):
    b.setup()
    for port in (0, 1):
        specs = [
            b.write_spec(1, [[64], [128, 256]], corrupt_blocks=(2,)),
            b.write_spec(2, [[1024]], corrupt_blocks=(0,)),
            b.write_spec(3, [[64] * 3, [64] * 3]),
            b.write_spec(4, [[2048], [2048]], corrupt_blocks=(0,)),
        ]
        for spec in specs:
            b.open(port, spec)
        frames = specs[0].frames([68, 132, 260])
        frames += list(reversed(specs[1].frames([1024, 4])))       # trailer first
        frames += specs[2].frames([100])
        frames += list(reversed(specs[3].frames([2048])))
        b.frames(port, frames)
    b.finish()


@scenario("full")
def gap_frames(b):
    # R8: a frame dropped in mid-exchange, other exchanges interleaved
    b.setup()
    gap = b.write_spec(1, [[256] * 4, [256] * 4])
    others = [b.write_spec(2 + i, [[256] * 8]) for i in range(3)]
    b.open(0, gap)
    for spec in others:
        b.open(0, spec)
    frames = gap.frames([520])
    del frames[2]
    b.frames(0, frames)
    b.frames(0, b.interleave(0, [s.frames([260]) for s in others], window=0))
    specs = [b.write_spec(10 + i, [[512] * 2]) for i in range(4)]
    for spec in specs:
        b.open(1, spec)
    b.frames(1, b.interleave(1, [s.frames([256]) for s in specs]))
    b.finish()


@scenario("full")
def gap_idle_port(b):
    # R8: a frame dropped in mid-exchange and nothing after it on the port
    b.timing = True
    b.setup(timeout_us=20)
    gap = b.write_spec(1, [[256] * 4])
    b.open(0, gap)
    frames = gap.frames([256])
    del frames[1]
    b.frames(0, frames)
    b.wait_us(0, 70)
    b.finish()


@scenario("full")
def gap_last_frame_never(b):
    # the last frame never arrives while the port stays busy: the exchange timeout
    b.timing = True
    b.setup(timeout_us=30)
    gap = b.write_spec(1, [[512] * 4])
    b.open(0, gap)
    b.frames(0, gap.frames([512])[:-1])
    for i in range(40):
        spec = b.write_spec(100 + i, [[1024]])
        b.open(0, spec)
        b.frames(0, spec.frames([1028]))
        b.wait_response(0, 100 + i)
    b.wait_us(0, 40)
    b.finish()


@scenario("full")
def overlap(b):
    b.setup()
    for port in (0, 1):
        repeat = b.write_spec(1, [[512], [512]])
        partial = b.write_spec(2, [[1024]])
        good = b.write_spec(3, [[256, 256]])
        for spec in (repeat, partial, good):
            b.open(port, spec)
        frames = repeat.frames([256])
        b.frames(port, frames[:2] + [frames[1]])
        b.frame(port, f.data_frame(2, 0, partial.stream[:512]))
        b.frame(port, f.data_frame(2, 256, partial.stream[256:1028], last=True))
        b.frames(port, good.frames([200]))
    b.finish()


@scenario("full")
def count_mismatch(b):
    b.setup()
    port = 0
    wrong_command = b.write_spec(1, [[64], [128]])
    wrong_command.block.commands[0].byte_count = 64
    wrong_total = b.write_spec(2, [[64], [128]])
    wrong_total.block.byte_count = 1000
    beyond = b.write_spec(3, [[256]])
    early_last = b.write_spec(4, [[256], [256]])
    for spec in (wrong_command, wrong_total, beyond, early_last):
        b.open(port, spec)
    b.frame(port, f.data_frame(3, 0, beyond.stream + bytes(8)))
    b.frame(port, f.data_frame(4, 0, early_last.stream[:260], last=True))

    # format errors and a block for an open tag
    long_block = b.write_spec(5, [[64]])
    long_block.block.extra_words = 2
    bad_counts = b.write_spec(6, [[64, 64]])
    bad_counts.block.commands[0].descriptors = bad_counts.block.commands[0].descriptors[:1]
    bad_counts.block.descriptor_count = 1
    words = bad_counts.words()
    words[3] = (words[3] & ~0xFF00) | (1 << 8)
    short_block = b.write_spec(7, [[64], [64]])
    short_block.block.commands[1].descriptors[0].length = 32
    short_block.block.commands[1].byte_count = 36
    b.open(port, long_block)
    b.open(port, bad_counts, words=words)
    b.open(port, short_block)
    dup = b.write_spec(8, [[64]])
    b.open(port, dup)
    b.open(port, dup)
    b.frames(port, dup.frames())

    # a data frame on a read exchange that is still waiting for its data
    b.emit("C", "hold_reads", ctx(1, 9))
    b.open(1, b.read_spec(9, [[512]]), read_completes=False)
    b.emit("C", "wait_readreq", ctx(1, 9))
    b.mark("C", "read9_issued")
    b.wait_mark("B", "read9_issued")
    b.frame(1, f.data_frame(9, 0, bytes(64)))
    b.finish(stale=(1, 4))


@scenario("full", 3000)
def reset_global(b):
    # the whole adapter reset in mid-traffic, with accesses in the first cycle after it
    b.setup(stop_latency=1)
    for port in (0, 1):
        actor = b.port_actor(port)
        specs = [b.write_spec(1 + i, [[1024] * 4]) for i in range(6)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([1024]) for s in specs]))
        b.mark(actor, "%s_queued" % actor)
        b.wait_mark(actor, "reset_begin")
        b.emit(actor, "link_reset")
        b.emit(actor, "forget_all")
    b.wait_mark("S", "A_queued")
    b.wait_mark("S", "B_queued")
    b.emit("S", "wait_us", 8)
    b.mark("S", "reset_begin")
    b.emit("S", "reset", 2)
    b.mark("S", "reset2_done")

    # the expected results restart from here
    b.restart_expectations("reset2_done")
    b.wait_mark("C", "reset_begin")
    b.emit("C", "wait_replies")
    b.reg_write("CTRL", 0x3)
    b.reg_read("ID", 0x7A480001)
    b.emit("C", "wait_replies")
    b.mark("C", "configured2")
    for port in (0, 1):
        actor = b.port_actor(port)
        b.wait_mark(actor, "configured2")
        b.emit(actor, "enable")
        b.emit(actor, "wait_active")
        spec = b.write_spec(1, [[512, 512]])
        b.open(port, spec)
        b.frames(port, spec.frames([1024]))
        b.open(port, b.read_spec(2, [[1024]]))
    b.finish()


@scenario("full", 3000)
def reset_port_disable(b):
    # port B reset alone by its enable, in mid-traffic, then a command block as soon as it links
    b.setup()
    stay = [b.write_spec(1 + i, [[1024] * 8]) for i in range(8)]
    for spec in stay:
        b.open(0, spec)
    b.frames(0, b.interleave(0, [s.frames([2048]) for s in stay]))
    b.open(0, b.read_spec(20, [[4096] * 8]))

    lost = [b.write_spec(1 + i, [[512] * 4]) for i in range(4)]
    opened = [b.open(1, spec) for spec in lost]
    for spec in lost:
        b.frames(1, spec.frames([516])[:2])
    # The last frame reaches the port about 0.4 us before the disable, and its writes are released
    # only once the tracker has accepted it, so they may be dropped with the port's staging.
    for write in b.model.writes:
        if write["serial"] == opened[-1].serial and write["address"] >= opened[-1].blocks[1].address:
            write["must"] = False
    b.emit("B", "wait_sent")
    b.mark("B", "B_partial")
    b.wait_mark("C", "B_partial")
    b.reg_write("CTRL", 0x1)
    b.reg_read("CTRL", 0x1)
    b.emit("C", "wait_replies")
    b.mark("C", "B_disabled")
    b.record_deadline.append((1, 100, "B_partial"))
    b.wait_mark("B", "B_disabled")
    b.emit("B", "link_reset")
    b.emit("B", "forget_all")
    b.emit("C", "wait_us", 20)
    b.reg_write("CTRL", 0x3)
    b.emit("C", "wait_replies")
    b.mark("C", "B_enabled")
    b.wait_mark("B", "B_enabled")
    b.emit("B", "enable")
    b.emit("B", "wait_active")
    spec = b.write_spec(1, [[256]])
    b.open(1, spec)
    b.frames(1, spec.frames())
    b.finish()


@scenario("full", 3000)
def clock_drift(b):
    b.setup(ppm=(100, -100), wander=(50, 200))
    b.emit("S", "ref_ppm", 50)
    b.emit("C", "ppm", -80)
    for port in (0, 1):
        for round_ in range(4):
            specs = [b.write_spec(1 + i, [[2048], [1024, 1024]]) for i in range(8)]
            for spec in specs:
                b.open(port, spec)
            b.frames(port, b.interleave(port, [s.frames([2048]) for s in specs]))
            for i in range(4):
                b.open(port, b.read_spec(20 + i, [[2048, 2048]]))
            b.wait_all(port)
    b.finish()


@scenario("full", 4000)
def r2_credits_withheld(b):
    # port B's peer withholds credits while port A reads at full rate
    b.setup(read_delay=(100, 300))
    b.emit("B", "credits", "hold")
    for i in range(8):
        b.open(1, b.read_spec(1 + i, [[4096]]))
    b.emit("B", "wait_us", 5)
    b.mark("B", "B_held")
    b.wait_mark("A", "B_held")
    b.mark("A", "A_reads_start")
    for i in range(32):
        b.open(0, b.read_spec(1 + i, [[4096]]))
    b.wait_all(0)
    b.mark("A", "A_reads_done")
    b.wait_mark("B", "A_reads_done")
    b.emit("B", "credits", "release")
    # 128 KB of read data at no less than 90 % of the payload rate
    b.rates.append(("A_reads_start", "A_reads_done", 32 * 4100, 405.0))
    b.finish()


@scenario("full", 3000)
def r2_abort_reuse(b):
    # abort with reads outstanding, then the same tag reopened at once
    b.setup()
    b.emit("C", "hold_reads", ctx(0, 7))
    first = b.read_spec(7, [[8192]])
    b.open(0, first, read_completes=False)
    b.emit("C", "wait_readreq", ctx(0, 7))
    b.mark("C", "read7_issued")
    b.wait_mark("A", "read7_issued")
    b.abort(0, 7)
    b.wait_response(0, 7)
    b.open(0, b.read_spec(7, [[2048, 2048]]))
    b.open(0, b.read_spec(8, [[1024]], base=first.blocks[0].address))
    b.finish(stale=(1, 32))


@scenario("full", 3000)
def r3_latency_read_frame(b):
    # response latency with a 2,048-byte last frame while 1,024-byte read frames are in progress
    b.setup(read_delay=(100, 200))
    b.open(0, b.read_spec(1, [[65536], [65536]]))
    b.wait_us(0, 10)
    for i in range(6):
        spec = b.write_spec(10 + i, [[2044], [2044]])
        b.open(0, spec)
        b.frames(0, spec.frames([2048]))
        b.latency.append((0, 10 + i, 4.0))
        b.wait_response(0, 10 + i)
        b.wait_us(0, 5)
    b.finish()


@scenario("full", 3000)
def r3_latency_replay(b):
    # the same with a bulk replay toward the front end in progress
    b.setup(read_delay=(100, 200))
    b.open(0, b.read_spec(1, [[65536], [65536]]))
    b.wait_us(0, 10)
    for i in range(6):
        spec = b.write_spec(10 + i, [[2044], [2044]])
        b.open(0, spec)
        frames = spec.frames([2048])
        b.frames(0, frames[:-1])
        b.reject(0)
        b.frame(0, frames[-1])
        b.latency.append((0, 10 + i, 4.0))
        b.wait_response(0, 10 + i)
        b.wait_us(0, 5)
    b.finish()


@scenario("full", 6000)
def r4_lanes_oldest_last(b):
    # more open exchanges than a port's lanes hold, the oldest one's data last
    b.setup(timeout_us=20000)
    specs = [b.write_spec(i, [[64]] * 64) for i in range(130)]
    for spec in specs:
        b.open(0, spec)
    for spec in reversed(specs):
        b.frames(0, spec.frames([2048]))
    spec = b.write_spec(1, [[1024]] * 4)
    b.open(1, spec)
    b.frames(1, spec.frames([2048]))
    b.finish()


@scenario("full", 6000)
def sram_single_bit_errors(b):
    # single-bit errors on SRAM reads while lists overflow the lanes and chunks are loaded back:
    # every error is corrected and counted, and every exchange ends good
    b.setup(timeout_us=20000)
    b.emit("S", "sram_flip", "0x0", "0xFFFFF", 400)
    specs = [b.write_spec(i, [[64]] * 64) for i in range(130)]
    for spec in specs:
        b.open(0, spec)
    for spec in reversed(specs):
        b.frames(0, spec.frames([2048]))
    b.lower["ECC_COUNT"], b.upper["ECC_COUNT"] = 1, 0xFFFF
    b.finish()


@scenario("full")
def r4_max_block(b):
    # a 64-command block of 128 descriptors, written and read back on each port
    b.setup()
    for port in (0, 1):
        spec = b.write_spec(5, [[64, 64]] * 64)
        b.open(port, spec)
        b.frames(port, spec.frames([2048]))
        b.wait_response(port, 5)
        read = b.read_spec(6, [[64, 64]] * 64, base=spec.blocks[0].address)
        b.open(port, read)
    b.finish()


@scenario("full", 40000)
def r4_pool_exhaustion(b):
    # port A exhausts the descriptor pool while port B's open exchanges go on
    b.setup(timeout_us=1048575)
    running = [b.write_spec(1 + i, [[1024] * 4]) for i in range(8)]
    for spec in running:
        b.open(1, spec)
    b.mark("B", "B_opened")
    b.wait_mark("A", "B_opened")
    full = [[64] * 4] * 64
    count = 0
    while b.model.pool_free >= 16:
        b.open(0, b.write_spec(count, full, with_data=False))
        count += 1
    b.open(0, b.write_spec(count, full, with_data=False))            # RESOURCE
    small = b.write_spec(count + 1, [[64]] * 8)
    b.open(0, small)                                                 # fits in the remainder
    b.frames(0, small.frames())
    # port B frees its chunks only once A's blocks have been opened, or one more of A's would fit
    b.wait_response(0, count)
    b.wait_response(0, count + 1)
    b.mark("A", "A_full")
    b.wait_mark("B", "A_full")
    b.frames(1, b.interleave(1, [s.frames([1024]) for s in running]))
    b.wait_all(1)
    for tag in range(count):
        b.abort(0, tag)
    b.finish()


@scenario("full")
def r5_trailer(b):
    b.setup()
    for port in (0, 1):
        before = b.write_spec(1, [[1024], [1024]])
        split = b.write_spec(2, [[2048, 2048], [2048]])
        reversed_window = b.write_spec(3, [[64] * 32])
        bad_first = b.write_spec(4, [[1024]], corrupt_blocks=(0,))
        for spec in (before, split, reversed_window, bad_first):
            b.open(port, spec)
        frames = before.frames([1024, 4])
        b.frames(port, [frames[1], frames[0], frames[3], frames[2]])
        b.frames(port, list(reversed(split.frames([2048]))))
        b.frames(port, list(reversed(reversed_window.frames([136]))))
        b.frames(port, list(reversed(bad_first.frames([1024, 4]))))
    b.finish()


@scenario("full", 3000)
def r7_clock_stop_mid_frame(b):
    # port A's clock stops in mid-frame and relocks; port B runs on
    b.setup()
    specs = [b.write_spec(1 + i, [[1024] * 4]) for i in range(4)]
    for spec in specs:
        b.open(0, spec)
    for spec in specs:
        b.frames(0, spec.frames([2048])[:1])
    b.emit("A", "wait_sent")
    b.clock_loss(0, cut_frame=specs[0].frames([2048])[1])
    b.relock(0, after_us=15)
    spec = b.write_spec(1, [[512]])
    b.open(0, spec)
    b.frames(0, spec.frames())
    for i in range(12):
        other = b.write_spec(20 + i, [[2048] * 2])
        b.open(1, other)
        b.frames(1, other.frames([2048]))
    b.finish()


@scenario("full", 3000)
def r11_clock_loss_2048(b):
    # clock loss with 2,048 open exchanges while the other port writes at full rate;
    # the exchange timeout is set to its maximum so that all stay open until the loss
    b.setup(timeout_us=1048575)

    # Port B's exchanges open first and their responses stay unacknowledged until the polls
    # are over, so that they keep their chunks and POOL_FREE moves with port A's release only.
    b.emit("B", "prio_ack", "hold")
    busy = [b.write_spec(1 + i, [[2048] * 16]) for i in range(20)]
    for spec in busy:
        b.open(1, spec)
    b.emit("B", "wait_sent")
    b.wait_us(1, 20)
    b.mark("B", "B_opened")
    b.wait_mark("C", "B_opened")
    b.pool_baseline()
    b.emit("C", "wait_replies")
    b.mark("C", "baseline")

    b.wait_mark("A", "baseline")
    for tag in range(2048):
        b.open(0, b.write_spec(tag, [[64]], with_data=False))
    b.emit("A", "wait_sent")
    # Acknowledged command blocks may still wait in the receive buffer, and a port
    # reset discards them unopened; give the adapter time to open them all.
    b.wait_us(0, 200)
    b.mark("A", "A_loaded")

    # 640 KB on port B, about 1.3 ms of link time, so that it runs through the whole release
    b.wait_mark("B", "A_loaded")
    for i, spec in enumerate(busy):
        b.frames(1, spec.frames([2048]))
        if i == 1:
            b.mark("B", "B_busy")
    b.wait_mark("A", "B_busy")
    b.clock_loss(0)
    b.mark("A", "A_lost")
    b.relock(0)

    # the release must free everything within 1 ms of the port's release
    b.poll_release(0, "A_lost", 120)
    b.mark("C", "polled")
    b.wait_mark("B", "polled")
    b.emit("B", "prio_ack", "release")
    b.finish()


@scenario("full", 3000)
def clock_loss_backend_stalled(b):
    # released writes reach the cache although the output bus was held off at the clock loss
    b.setup()
    specs = [b.write_spec(1 + i, [[1024] * 2]) for i in range(4)]
    for spec in specs:
        b.open(0, spec)
    b.emit("A", "wait_sent")
    b.mark("A", "A_opened")
    b.wait_mark("C", "A_opened")
    b.emit("C", "stall", "on")
    b.mark("C", "stalled")
    b.wait_mark("A", "stalled")
    for spec in specs:
        b.frames(0, spec.frames([1028])[:1])
    b.emit("A", "wait_sent")
    b.clock_loss(0)
    b.mark("A", "A_lost")
    b.wait_mark("C", "A_lost")
    b.emit("C", "wait_us", 30)
    b.emit("C", "stall", "off")
    b.relock(0)
    b.finish()


@scenario("full")
def reads_out_of_order_4k(b):
    # four 1 KB read responses of one 4 KB block, returned in reverse order
    b.setup()
    for port in (0, 1):
        actor = b.port_actor(port)
        b.emit(actor, "wait_mark", "C_reverse_%d" % port)
        b.open(port, b.read_spec(3, [[4096]]))
        b.wait_all(port)
        b.mark(actor, "%s_read_done" % actor)
        b.emit("C", "reverse_reads", 4)
        b.mark("C", "C_reverse_%d" % port)
        b.wait_mark("C", "%s_read_done" % actor)
    b.finish()


@scenario("full")
def read_last_frame_corrupted(b):
    # the read's only data frame is lost, so its response overtakes the replay
    b.setup()
    for port in (0, 1):
        actor = b.port_actor(port)
        for i in range(4):
            b.reject(port)
            b.open(port, b.read_spec(1 + i, [[1016]]))
            b.wait_all(port)
    b.finish()


@scenario("full", 3000)
def clock_loss_response_unacked(b):
    # responses queued but not acknowledged when the clock stops
    b.setup()
    good = b.write_spec(1, [[512]])
    bad = b.write_spec(2, [[512]], corrupt_blocks=(0,))
    open_ = b.write_spec(3, [[512], [512]])
    b.emit("A", "prio_ack", "hold")
    for spec in (good, bad, open_):
        b.open(0, spec)
    b.frames(0, good.frames())
    b.frames(0, bad.frames())
    b.frames(0, open_.frames([516])[:1])
    b.wait_response_unacked(0, 1)
    b.wait_response_unacked(0, 2)
    b.emit("A", "wait_sent")
    b.clock_loss(0)
    b.emit("A", "prio_ack", "release")
    b.relock(0)
    spec = b.write_spec(1, [[256]])
    b.open(0, spec)
    b.frames(0, spec.frames())
    b.finish()


# DIRECTED MEASUREMENT
# Not in any list: run it by name. The notes give the time per exchange.

@scenario("measure", 4000)
def one_block_exchanges(b):
    # back-to-back one-block writes, then one-block reads, on port A alone
    b.setup(ports=(0,), read_delay=(100, 100))
    actor = b.port_actor(0)
    count = 300
    b.mark(actor, "writes_start")
    for tag in range(count):
        spec = b.write_spec(tag, [[64]])
        b.open(0, spec)
        b.frames(0, spec.frames([2048]))
    b.wait_all(0)
    b.mark(actor, "writes_stop")
    b.rates.append(("writes_start", "writes_stop", count * 68, 0.0))
    b.mark(actor, "reads_start")
    for tag in range(count, 2 * count):
        b.open(0, b.read_spec(tag, [[64]]))
    b.wait_all(0)
    b.mark(actor, "reads_stop")
    b.rates.append(("reads_start", "reads_stop", count * 68, 0.0))
    # The last closes can take more than the 5 us that finish allows before the
    # pool count is read (25 us was not enough), so the port waits 100 us more.
    b.emit(actor, "wait_us", 100)
    b.finish()


# REGISTERS, ERROR LOG AND LINK SUPERVISOR

READ_ONLY = ["ID", "POOL_FREE", "ECC_COUNT", "STALE_READS", "BAD_ACCESS", "LOG_STATUS", "LOG_POP", "LOG_DATA"]
PORT_READ_ONLY = ["PORT_STATE", "FRAMES_GOOD", "FRAMES_BAD", "REPLAYS", "EXCH_OPENED", "EXCH_FAILED",
                  "CLOCK_LOSSES", "DROPPED", "READ_TIMEOUTS"]


@scenario("full", 3000)
def registers_map(b):
    # every register read during traffic, the writable ones written and read back, and writes
    # to the read-only ones ignored and counted
    b.setup()
    b.reg_write("CTRL", 0xB)
    b.reg_read("CTRL", 0x3)
    b.reg_write("CTRL", 0x7)
    b.reg_read("CTRL", 0x7)
    b.reg_write("CTRL", 0x3)
    b.reg_read("CTRL", 0x3)
    b.emit("C", "wait_replies")
    b.mark("C", "traffic")
    for port in (0, 1):
        actor = b.port_actor(port)
        b.wait_mark(actor, "traffic")
        specs = [b.write_spec(1 + i, [[1024] * 4]) for i in range(8)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([1024]) for s in specs]))
        for i in range(4):
            b.open(port, b.read_spec(20 + i, [[2048, 2048]]))
    everything = READ_ONLY + ["CTRL", "EXCH_TIMEOUT"] + ["%s_%s" % (n, p) for p in "AB" for n in PORT_READ_ONLY]
    for name in READ_ONLY + ["%s_%s" % (n, p) for p in "AB" for n in PORT_READ_ONLY]:
        b.reg_write(name, 0x5A5A5A5A)
    for value in (16, 1048575, 5000):
        b.reg_write("EXCH_TIMEOUT", value)
        b.reg_read("EXCH_TIMEOUT", value)
    for round_ in range(3):
        for name in everything:
            if name in ("LOG_POP", "LOG_DATA"):
                continue
            known = {"ID": 0x7A480001, "CTRL": 0x3, "EXCH_TIMEOUT": 5000, "LOG_STATUS": 0}
            b.reg_read(name, known.get(name))
        b.emit("C", "wait_replies")
        b.emit("C", "wait_us", 10)
    b.finish()


@scenario("full", 3000)
def error_log_overflow(b):
    # 20 failures fill the 16-entry log past its end; the overflow bit is seen once and cleared
    b.setup()
    for tag in range(20):
        spec = b.write_spec(1 + tag, [[64], [64]], corrupt_blocks=(tag % 2,))
        b.open(0, spec)
        b.frames(0, spec.frames())
        b.wait_response(0, 1 + tag)
    b.mark("A", "failed")
    b.wait_mark("C", "failed")
    entries = b.model.log[-16:]
    b.reg_read("LOG_STATUS", 0x110)
    b.reg_read("LOG_STATUS", 0x010)
    for status, context, command in entries:
        word = status << 28 | context << 16 | (command or 0) << 8
        b.reg_read("LOG_POP", word, mask=0xFFFF3F00 if command is not None else 0xFFFF0000)
        b.reg_read("LOG_DATA")
    b.reg_read("LOG_STATUS", 0)
    b.emit("C", "wait_replies")
    b.mark("C", "log_read")
    b.wait_mark("A", "log_read")
    b.finish()


def supervisor_walk(b, port):
    # one port's link supervisor walked through active, disabled, training, clock lost and back
    actor, state = b.port_actor(port), "PORT_STATE_" + "AB"[port]
    b.setup()
    b.mark(actor, "up")
    b.wait_mark("C", "up")
    b.reg_read(state, 0xFF06)
    b.reg_write("CTRL", 0x3 & ~(1 << port))
    b.mark("C", "disabled")
    b.wait_mark(actor, "disabled")
    b.emit(actor, "link_reset")
    b.emit(actor, "disable")
    b.emit("C", "wait_us", 5)
    b.reg_read(state, 0x8, mask=0xB)
    b.reg_write("CTRL", 0x3)
    b.emit("C", "wait_us", 30)
    b.reg_read(state, 0x5, mask=0xF)
    b.emit("C", "wait_us", 120)
    b.reg_read(state, 0xFF05, mask=0xFF0F)
    b.emit("C", "wait_replies")
    b.mark("C", "training")
    b.wait_mark(actor, "training")
    b.emit(actor, "enable")
    b.emit(actor, "wait_active")
    # the adapter's side goes active on the front end's first IDLE, a few words later
    b.emit(actor, "wait_us", 2)
    b.mark(actor, "active2")
    b.wait_mark("C", "active2")
    b.reg_read(state, 0xFF06)
    b.emit("C", "wait_replies")
    b.mark("C", "read2")
    b.wait_mark(actor, "read2")
    spec = b.write_spec(1, [[512]])
    b.open(port, spec)
    b.frames(port, spec.frames())
    b.wait_response(port, 1)
    # the acknowledgement reaches the adapter within a link control period and closes the exchange
    b.wait_us(port, 5)
    b.clock_loss(port)
    b.mark(actor, "lost")
    b.wait_mark("C", "lost")
    b.emit("C", "wait_us", 5)
    b.reg_read(state, 0x8, mask=0xF)
    b.emit("C", "wait_replies")
    b.mark("C", "read3")
    b.wait_mark(actor, "read3")
    b.relock(port)
    b.emit(actor, "wait_us", 2)
    b.mark(actor, "active3")
    b.wait_mark("C", "active3")
    b.reg_read(state, 0xFF06)
    b.emit("C", "wait_replies")
    b.finish()


@scenario("full", 3000)
def supervisor_states(b):
    supervisor_walk(b, 0)


@scenario("full", 3000)
def supervisor_states_b(b):
    supervisor_walk(b, 1)


# READ TIMEOUT, STOPPED READS AND CONTEXT ITEM 1

READ_TIMEOUT = (45.5, 57.2)     # us of beo_stop low from a request's placement
STATUS_PATH = 4.0


def read_lost(b, step):
    # Tag 5's responses are lost or can't be routed, tag 6's are held until its exchange has
    # closed. Both fail with GAP after the read timeout, tag 6's late responses count as stale,
    # and the port then reads on with its remaining entries.
    b.setup(timeout_us=100000)
    for port in (0, 1):
        actor = b.port_actor(port)
        b.emit("C", step, ctx(port, 5))
        b.emit("C", "hold_reads", ctx(port, 6))
        for tag in (5, 6):
            b.open(port, b.read_spec(tag, [[512]]), read_completes=False)
            b.model.read_timeout(port, tag)
            b.read_timeouts.append((port, tag, READ_TIMEOUT[0], READ_TIMEOUT[1] + STATUS_PATH, 0))
        b.wait_response(port, 5)
        b.wait_response(port, 6)
        b.mark(actor, "%s_timed_out" % actor)
        for i in range(8):
            b.open(port, b.read_spec(10 + i, [[1024] * 2]))
    b.wait_mark("C", "A_timed_out")
    b.wait_mark("C", "B_timed_out")
    # four 128-byte requests of tag 6 on each port
    b.stale = (8, 8)
    return b


@scenario("full", 4000)
def read_response_lost(b):
    read_lost(b, "drop_reads")
    b.finish()


@scenario("full", 4000)
def read_tag_parity(b):
    read_lost(b, "tag_parity")
    # each discarded header counts as a parity error on the input bus; the 512-byte
    # read goes out as four requests of 128 bytes on each port
    b.model.bad_access += 2 * 4
    b.finish()


@scenario("full", 3000)
def s7_reads_behind_stop(b):
    # The cache holds beo_stop for 60 us just after a read's first request has reached it, so
    # that requests placed before the stop wait behind it longer than the read timeout. The
    # timers count only while beo_stop is low, so the read completes good.
    b.setup()
    for port in (0, 1):
        actor = b.port_actor(port)
        b.open(port, b.read_spec(1, [[4096]]))
        b.emit("C", "wait_readreq", ctx(port, 1))
        b.emit("C", "stall", 60)
        b.stopped_reads.append((port, 1, READ_TIMEOUT[1]))
        b.wait_all(port)
        b.mark(actor, "%s_stopped_read" % actor)
        b.wait_mark("C", "%s_stopped_read" % actor)
        b.open(port, b.read_spec(2, [[1024] * 4]))
        if port == 0:
            b.wait_mark("B", "A_stopped_read")
    b.finish()


@scenario("full", 3000)
def read_parity_error(b):
    # a data parity error in a read response fails the read with BLOCK_CRC, naming the command of
    # the block, and counts in BAD_ACCESS
    b.setup()
    for port in (0, 1):
        spec = b.read_spec(6, [[1024, 1024], [1024, 1024]])
        block = spec.blocks[2]
        b.emit("C", "parity", block.address, block.address + block.length)
        b.open(port, spec, read_completes=False)
        b.model.read_parity_error(port, 6, 1)
        b.wait_response(port, 6)
        b.open(port, b.read_spec(7, [[2048]]))
    b.finish(stale=(0, 64))


@scenario("full", 3000)
def read_abort_names_frame(b):
    # a read stopped by an abort after some of its data has gone out names its last data frame
    b.setup()
    for port in (0, 1):
        actor = b.port_actor(port)
        b.open(port, b.read_spec(3, [[4096] * 8]), read_completes=False)
        b.emit(actor, "wait_rframe", 3)
        b.abort(port, 3)
        b.wait_response(port, 3)
        b.open(port, b.read_spec(4, [[1024]]))
    b.finish(stale=(0, 64))


@scenario("full", 6000)
def context_covered_count(b):
    # item 1 of a write context holds the bytes covered in order when frames arrive out of order,
    # and is cleared when the tag opens again; both are read at the SRAM after the context is evicted
    b.setup(timeout_us=1048575)
    spec = b.write_spec(7, [[512] * 4])
    b.open(0, spec)
    frames = spec.frames([516])
    b.frames(0, [frames[2], frames[0], frames[3]])
    covered = 516
    parked = []
    for i in range(1040):
        port, tag = (0, 8 + i) if i < 1000 else (1, i)
        parked.append((port, tag))
        b.open(port, b.write_spec(tag, [[64]], with_data=False))
    b.emit("A", "wait_sent")
    b.emit("B", "wait_sent")
    b.mark("A", "evicted")
    b.mark("B", "evicted_b")
    b.wait_mark("S", "evicted")
    b.wait_mark("S", "evicted_b")
    b.emit("S", "wait_us", 100)
    b.emit("S", "sram_item", ctx(0, 7), 1, 0x1FFFFFF, covered)
    b.mark("S", "checked")
    b.wait_mark("A", "checked")
    b.frame(0, frames[1])
    b.wait_response(0, 7)
    again = b.write_spec(7, [[512] * 4])
    b.open(0, again)
    b.emit("A", "wait_sent")
    b.mark("A", "reopened")

    # The cache replaces slots in turn, so the reopened context is written back only after
    # 1,024 further installs. Port B has 1,008 tags left and port A gives the rest, and port B
    # must wait for the reopen or its opens land before it.
    b.wait_mark("B", "reopened")
    for i in range(1040):
        port, tag = (1, 1040 + i) if i < 1008 else (0, i)
        parked.append((port, tag))
        b.open(port, b.write_spec(tag, [[64]], with_data=False))
    b.emit("A", "wait_sent")
    b.emit("B", "wait_sent")
    b.mark("A", "evicted2")
    b.mark("B", "evicted2_b")
    b.wait_mark("S", "evicted2")
    b.wait_mark("S", "evicted2_b")
    b.emit("S", "wait_us", 100)
    b.emit("S", "sram_item", ctx(0, 7), 1, 0x1FFFFFF, 0)
    b.mark("S", "checked2")
    b.wait_mark("A", "checked2")
    b.frames(0, again.frames([516]))
    b.wait_mark("B", "checked2")
    for port, tag in parked:
        b.abort(port, tag)
    b.finish()


# READ ENTRIES ACROSS A PORT RESET, THE READ TIMEOUT'S ENDS AND A STOPPED CACHE CLOCK

@scenario("full", 3000)
def s14_reset_stale_read(b):
    # Port A's read headers wait behind a stopped output bus across a port reset. The tag is then
    # reopened seven times as one-block writes, so that the next read has the generation and the
    # entries of the first one, and it must get only its own data. A fixed cache delay keeps the
    # old responses ahead of the new ones.
    b.setup(read_delay=(300, 300))
    tag = 5
    b.emit("C", "stall", "on")
    b.mark("C", "stopped")
    b.wait_mark("A", "stopped")
    old = b.open(0, b.read_spec(tag, [[512]]), read_completes=False)
    b.orphaned.append(old.serial)
    b.emit("A", "wait_sent")
    b.wait_us(0, 5)
    b.clock_loss(0)
    b.relock(0)
    for _ in range(7):
        spec = b.write_spec(tag, [[64]])
        b.open(0, spec)
        b.frames(0, spec.frames())
        b.wait_response(0, tag)
    b.open(0, b.read_spec(tag, [[512]]))
    b.emit("A", "wait_sent")
    b.wait_us(0, 5)
    b.mark("A", "reopened")
    b.wait_mark("C", "reopened")
    b.mark("C", "released")
    b.emit("C", "stall", "off")

    # The cache holds the records back with the bus, so their 100 us are counted from the release.
    # The old headers may leave or be dropped, and any response to them is stale.
    b.record_deadline[-1] = (0, 100, "released")
    b.finish(stale=(0, 4))


def timed_reads(b, port, tag, blocks, held=False):
    if not held:
        b.emit("C", "hold_reads", ctx(port, tag))
    b.open(port, b.read_spec(tag, [[64] * blocks], scatter=True), read_completes=False)
    b.model.read_timeout(port, tag)


@scenario("full", 3000)
def s15_timeout_late(b):
    # Reads of eight scattered blocks whose responses are held, placed at eight points of a timer
    # tick in each of three rounds, so that some are stamped just after a tick begins and several
    # entries expire together and queue their cancels behind the sweep.
    b.setup(timeout_us=100000, read_delay=(200, 200))
    b.emit("S", "probe", "read_timer")
    tick = 1024 / 90.0                  # us of unstopped output bus per timer tick
    tries, blocks, requests, reads = 8, 8, 0, 0
    b.wait_mark("C", "A_active")
    b.wait_mark("C", "B_active")
    for round_, offset in enumerate((0.0, tick / 24, tick / 12)):
        b.emit("C", "wait_us", offset)
        for k in range(tries):
            port, tag = k % 2, 10 + round_ * tries + k
            # the hold goes ahead of the mark, so that no request of the read is answered
            b.emit("C", "hold_reads", ctx(port, tag))
            b.mark("C", "r%dt%d" % (round_, k))
            b.emit("C", "wait_us", tick / tries)
            b.wait_mark(b.port_actor(port), "r%dt%d" % (round_, k))
            timed_reads(b, port, tag, blocks, held=True)
            b.read_timeouts.append((port, tag, READ_TIMEOUT[0], READ_TIMEOUT[1] + STATUS_PATH, 0))
            requests += blocks
            reads += 1
        for port in (0, 1):
            for k in range(port, tries, 2):
                b.wait_response(port, 10 + round_ * tries + k)
            b.mark(b.port_actor(port), "%s_round%d" % (b.port_actor(port), round_))
            b.wait_mark("C", "%s_round%d" % (b.port_actor(port), round_))
        b.emit("C", "wait_us", 5)
    # every request of a failed read is stale when its held response comes back
    b.read_timer = dict(window=READ_TIMEOUT, count=reads)
    b.stale = (requests, requests)
    b.finish()


@scenario("full", 3000)
def s15_timeout_early(b):
    # The cache stops the output bus while the other port fills the output order with 20 write
    # runs, the first one of 257 beats, which is more than the order and the sender hold. A
    # one-block read is then acknowledged, and its header waits for room after the stop ends. The timer is frozen during each stop, so the twelve
    # tries fall at twelve points of a tick.
    b.setup(timeout_us=100000, read_delay=(200, 200))
    b.emit("S", "probe", "read_timer")
    tick = 1024 / 90.0                  # us of unstopped output bus per timer tick
    tries, requests, write_tag = 4, 0, 200
    for round_, offset in enumerate((0.0, tick / 12, tick / 6)):
        b.emit("C", "wait_us", offset)
        for k in range(tries):
            reader, filler = k % 2, 1 - k % 2
            tag = 10 + round_ * tries + k
            name = "r%dt%d" % (round_, k)
            b.emit("C", "stall", "on")
            b.mark("C", name + "_stop")
            b.wait_mark(b.port_actor(filler), name + "_stop")
            specs = [b.write_spec(write_tag, [[2044]])] + [b.write_spec(write_tag + 1 + i, [[64]]) for i in range(19)]
            write_tag += 20
            for spec in specs:
                b.open(filler, spec)
                b.frames(filler, spec.frames())
            b.emit(b.port_actor(filler), "wait_sent")
            b.wait_us(filler, 3)
            b.mark(b.port_actor(filler), name + "_full")
            b.wait_mark(b.port_actor(reader), name + "_full")
            timed_reads(b, reader, tag, 1)
            b.read_timeouts.append((reader, tag, None, None, 0))
            requests += 1
            b.emit(b.port_actor(reader), "wait_sent")
            b.wait_us(reader, 3)
            b.mark(b.port_actor(reader), name + "_read")
            b.wait_mark("C", name + "_read")
            b.emit("C", "stall", "off")
            # the fill drains in about 3 us, and each try moves the tick's phase by the gap
            b.emit("C", "wait_us", 4.5)
        for port in (0, 1):
            for k in range(port, tries, 2):
                b.wait_response(port, 10 + round_ * tries + k)
            for spec_tag in range(write_tag - 20 * tries, write_tag):
                if spec_tag in b.model.open[port]:
                    b.wait_response(port, spec_tag)
            b.mark(b.port_actor(port), "%s_round%d" % (b.port_actor(port), round_))
            b.wait_mark("C", "%s_round%d" % (b.port_actor(port), round_))
        b.emit("C", "wait_us", 5)
    b.read_timer = dict(window=READ_TIMEOUT, count=requests)
    b.stale = (requests, requests)
    b.finish()


@scenario("full", 3000)
def bei_stop_read_waiting(b):
    # Port A's peer withholds credit, so a 32 KB read fills the link's buffer and the four slots
    # and waits. The cache chip's clock stops, credit returns, and the read's next request is left
    # waiting for the input side. The read must fail with GAP after the read timeout, before the
    # clock returns.
    b.setup(timeout_us=100000, read_delay=(200, 300))
    b.emit("A", "credits", "hold")
    b.open(0, b.read_spec(3, [[1024] * 32]), read_completes=False)
    b.model.read_timeout(0, 3)
    b.model.responses[0][-1]["status"] = f.GAP
    b.wait_us(0, 30)
    b.mark("A", "slots_full")
    b.wait_mark("C", "slots_full")
    b.emit("C", "bei_clock", "stop")
    b.emit("C", "wait_us", 2)
    b.mark("C", "bei_stopped")
    b.emit("C", "wait_us", 150)
    b.emit("C", "bei_clock", "start")
    b.emit("C", "wait_us", 2)
    b.wait_mark("A", "bei_stopped")
    b.mark("A", "credits_back")
    b.emit("A", "credits", "release")
    # The link drains its 8 KB before a slot frees, so the waiting request is ready within about
    # 20 us of the credit; the clock stays stopped well past that and the read timeout.
    b.response_windows.append((0, 3, "credits_back", READ_TIMEOUT[0], 110.0))
    b.lower["READ_TIMEOUTS_A"], b.upper["READ_TIMEOUTS_A"] = 0, 32
    b.finish(stale=(0, 32))


@scenario("full", 3000)
def credit_withheld_seen(b):
    # The credit figure of r6_short_reversed must see credit run out: port A writes while the
    # cache holds the output bus for 40 us, so the staging, the streams and the receive buffer fill.
    b.setup()
    specs = [b.write_spec(1 + i, [[2044] * 4]) for i in range(12)]
    b.wait_mark("C", "A_active")
    b.emit("C", "stall", "on")
    b.mark("C", "held")
    b.wait_mark("A", "held")
    for spec in specs:
        b.open(0, spec)
        b.frames(0, spec.frames([2048]))
    b.emit("C", "wait_us", 40)
    b.mark("C", "freed")
    b.emit("C", "stall", "off")
    b.measure("credit_withheld_A", "held", "freed", ["credit_wait_A"], scale=8e-7, unit="%", minimum=20.0)
    b.finish()


# WRITE STREAM AND TRACKER ORDERS

@scenario("full")
def fragment_search_worst(b):
    # Frames 1 to 15 of one exchange arrive in order and frame 0 last, so each of the fifteen
    # passes of the fragment search finds its fragment in the last slot it probes
    b.setup()
    b.emit("S", "probe", "commit_hold")
    spec = b.write_spec(1, [[124] * 16])
    b.open(0, spec)
    frames = spec.frames([128])
    b.frames(0, frames[1:] + frames[:1])
    b.latency.append((0, 1, 4.0))
    b.commit_hold = dict(port=0, reference="4.1us")
    b.finish()


@scenario("full", 3000)
def tracker_abort_reopen(b):
    # An abort arriving while the tracker commits a 2,040-byte frame of 30 blocks of the exchange,
    # at several delays, then the tag reopened at once. The new exchange must end good. In the
    # second half the frame's last block is bad, so the commit ends with a failure event that can
    # reach the command unit after the abort. The probe counts the tracker's events for a context
    # between its abort and its next open.
    b.setup()
    b.emit("S", "probe", "late_event")
    b.late_events = True
    delays = (0, 0.1, 0.2, 0.3, 0.4, 0.6, 0.8, 1.2)
    for port in (0, 1):
        actor = b.port_actor(port)
        for k, (bad, delay) in enumerate([(False, d) for d in delays] + [(True, d) for d in delays]):
            tag = 20 + k
            spec = b.write_spec(tag, [[64] * 30, [1024]], corrupt_blocks=(29,) if bad else ())
            ex = b.open(port, spec)
            b.frame(port, spec.frames([2040])[0])
            # the priority channel would otherwise overtake the frame at the next boundary
            b.emit(actor, "wait_bulk_out")
            if delay:
                b.emit(actor, "wait_us", delay)
            b.abort(port, tag)
            if bad:
                # BLOCK_CRC or ABORTED, whichever the command unit takes first; the abort that
                # loses is counted in DROPPED
                ex.response.update(status=None, command=None, residual=None)
            else:
                # the abort may be taken before or after the tracker accepts the frame, which
                # writes its covered count and releases its writes
                ex.response["residual"] = (ex.response["residual"][0], spec.byte_count)
                for write in b.model.writes:
                    if write["serial"] == ex.serial:
                        write["must"] = False
            b.wait_response(port, tag)
            again = b.write_spec(tag, [[64] * 8, [512]])
            b.open(port, again)
            b.frames(port, again.frames([272]))
            b.wait_response(port, tag)

        # Frames 1 to 15 in order and a bad frame 0 last, so that the fragment search holds the
        # commit about 4 us and its failure event can come after the tag has opened again
        for k in range(4):
            tag = 40 + k
            spec = b.write_spec(tag, [[124] * 16], corrupt_blocks=(0,))
            ex = b.open(port, spec)
            frames = spec.frames([128])
            b.frames(port, frames[1:])
            b.emit(actor, "wait_bulk_out")
            b.frame(port, frames[0])
            b.emit(actor, "wait_bulk_out")
            b.emit(actor, "wait_us", 0.5 * k)
            b.abort(port, tag)
            ex.response.update(status=None, command=None, residual=None)
            # the last good frames may still wait for the tracker when the abort is taken, and
            # then lose their writes with their count
            for write in b.model.writes:
                if write["serial"] == ex.serial and write["address"] >= ex.blocks[14].address:
                    write["must"] = False
            b.wait_response(port, tag)
            again = b.write_spec(tag, [[64] * 8, [512]])
            b.open(port, again)
            b.frames(port, again.frames([272]))
            b.wait_response(port, tag)
    # An abort counts in DROPPED when it loses to the failure, and a frame it overtakes in the
    # tracker counts there when it is dropped with its writes.
    values = b.model.register_values()
    for port in "AB":
        b.lower["DROPPED_" + port] = values["DROPPED_" + port] - len(delays) - 4
        b.upper["DROPPED_" + port] = values["DROPPED_" + port] + 2 * len(delays) + 8
    b.finish()


# WHERE REQUESTS MEET

@scenario("full", 3000)
def contention_same_address(b):
    # one cache address written and read from two exchanges and from both ports
    b.setup(read_delay=(200, 600))
    shared = b.allocate(4096)

    def write_at(tag, address, length):
        return ExchangeSpec(tag, f.WRITE, b.commands([[length]], base=address), seed=b.rng.randrange(1 << 30))

    # a write from one port, then a read of the same address from the other
    for writer, reader, tag in ((0, 1, 1), (1, 0, 2)):
        spec = write_at(tag, shared, 512)
        b.open(writer, spec)
        b.frames(writer, spec.frames())
        b.wait_response(writer, tag)
        b.mark(b.port_actor(writer), "written%d" % tag)
        b.wait_mark(b.port_actor(reader), "written%d" % tag)
        b.open(reader, b.read_spec(10 + tag, [[512]], base=shared))
        b.wait_all(reader)
        b.mark(b.port_actor(reader), "read%d" % tag)
        b.wait_mark(b.port_actor(writer), "read%d" % tag)

    # two exchanges of one port on the same address, in verdict order
    first, second = write_at(3, shared + 1024, 256), write_at(4, shared + 1024, 256)
    b.open(0, first)
    b.open(0, second)
    b.frames(0, first.frames())
    b.frames(0, second.frames())
    b.wait_response(0, 3)
    b.wait_response(0, 4)
    b.open(0, b.read_spec(13, [[256]], base=shared + 1024))
    b.wait_all(0)
    b.mark("A", "ordered")

    # both ports read one address at once
    b.wait_mark("B", "ordered")
    for port in (0, 1):
        b.open(port, b.read_spec(20 + port, [[1024]], base=shared))
    b.finish()


@scenario("full", 3000)
def contention_register_writes(b):
    # STATUS_ALL set between port A's exchanges: those that close after the write post a status
    # record although they are good, those that closed before do not. Then the counters are
    # cleared while port B's frames arrive.
    b.setup()
    first = [b.write_spec(1 + i, [[512, 512]]) for i in range(4)]
    later = [b.write_spec(10 + i, [[512, 512]]) for i in range(4)]
    for spec in first:
        b.open(0, spec)
        b.frames(0, spec.frames([1028]))
    for spec in first:
        b.wait_response(0, spec.tag)
    b.wait_us(0, 5)
    b.mark("A", "closed")
    b.wait_mark("C", "closed")
    b.reg_write("CTRL", 0x7)
    b.reg_read("CTRL", 0x7)
    b.emit("C", "wait_replies")
    b.mark("C", "status_all")
    b.wait_mark("A", "status_all")
    for spec in later:
        b.open(0, spec)
        b.frames(0, spec.frames([1028]))
    for spec in later:
        b.wait_response(0, spec.tag)
    b.wait_us(0, 5)
    b.mark("A", "closed_later")

    # Port B's frames keep arriving while the counters are cleared. A read just before the clear
    # and the read at the end must add up to every event, less at most one between the two
    # register messages, so that no event is lost or counted on both sides.
    b.wait_mark("B", "closed_later")
    busy = [b.write_spec(20 + i, [[2044] * 2]) for i in range(8)]
    for i, spec in enumerate(busy):
        b.open(1, spec)
        b.frames(1, spec.frames([2048]))
        if i == 3:
            b.mark("B", "B_half")
    b.wait_mark("C", "B_half")
    for name in ("FRAMES_GOOD_B", "EXCH_OPENED_B"):
        b.reg_read(name)
    b.reg_write("CTRL", 0xF)
    b.reg_read("CTRL", 0x7)
    b.emit("C", "wait_replies")
    b.counter_splits = [("FRAMES_GOOD_B", 24, 1), ("EXCH_OPENED_B", 8, 1)]
    for name, total, _ in b.counter_splits:
        b.lower[name], b.upper[name] = 0, total
    b.finish()


@scenario("full", 3000)
def contention_bus_share(b):
    # Both ports write 2,048-byte frames at their link rate while the cache stops the output bus
    # about a third of the time, so the bus is the limit. Each port must get a fair share.
    b.setup(timeout_us=100000)
    b.emit("C", "random_stall", 20, 6)
    exchanges = 24
    for port in (0, 1):
        actor = b.port_actor(port)
        for i in range(exchanges):
            if i == exchanges // 8:
                b.mark(actor, "%s_begin" % actor)
            if i == exchanges - exchanges // 8:
                b.mark(actor, "%s_end" % actor)
            spec = b.write_spec(1 + i, [[2044] * 4])
            b.open(port, spec)
            b.frames(port, spec.frames([2048]))
    window(b, "begin", "end")
    for port in "AB":
        b.measure("write_share_%s" % port, "begin", "end", ["write_beats_" + port],
                  per=["write_beats_A", "write_beats_B"], scale=100.0, unit="%", minimum=45.0)
    b.measure("output_bus_load", "begin", "end", ["beo_beats"], per=["beo_cycles"], scale=100.0, unit="%")
    b.finish()


# EVERY RESET ALONE

def port_reset_run(b, port, trigger):
    """Port in mid-traffic reset alone while the other port runs, then a command block as soon
    as its link is active again."""
    b.setup()
    actor, other = b.port_actor(port), 1 - port
    lost = [b.write_spec(1 + i, [[512] * 4]) for i in range(4)]
    for spec in lost:
        b.open(port, spec)
    for spec in lost:
        b.frames(port, spec.frames([516])[:2])
    # a read with its requests held at the cache, so that it is still open at the reset
    b.emit("C", "hold_reads", ctx(port, 9))
    b.open(port, b.read_spec(9, [[4096] * 4]), read_completes=False)
    b.emit("C", "wait_readreq", ctx(port, 9))
    b.mark("C", "read_issued")
    b.wait_mark(actor, "read_issued")
    trigger(b, port, lost)
    # the held responses return 2 us into the reset, after the read has been orphaned
    b.mark(actor, "port_reset")
    b.wait_mark("C", "port_reset")
    b.emit("C", "wait_us", 2)
    b.emit("C", "release_reads", ctx(port, 9))
    b.emit(actor, "wait_active")
    spec = b.write_spec(1, [[512]])
    b.open(port, spec)
    b.frames(port, spec.frames())
    b.open(port, b.read_spec(2, [[1024]]))
    for i in range(12):
        spec = b.write_spec(20 + i, [[2048] * 2])
        b.open(other, spec)
        b.frames(other, spec.frames([2048]))
        b.open(other, b.read_spec(40 + i, [[1024, 1024]]))
    b.finish(stale=(1, 32))


def clock_stop(b, port, lost):
    b.clock_loss(port, cut_frame=lost[0].frames([516])[2])
    b.relock(port, after_us=15)


def disable(b, port, lost):
    actor = b.port_actor(port)
    b.emit(actor, "wait_sent")
    b.mark(actor, "partial")
    b.wait_mark("C", "partial")
    b.reg_write("CTRL", 0x3 & ~(1 << port))
    b.emit("C", "wait_us", 1)
    b.mark("C", "disabled")
    b.record_deadline.append((port, 100, "disabled"))
    b.wait_mark(actor, "disabled")
    b.emit(actor, "link_reset")
    b.emit(actor, "forget_all")
    b.emit("C", "wait_us", 20)
    b.reg_write("CTRL", 0x3)
    b.emit("C", "wait_replies")
    b.mark("C", "enabled")
    b.wait_mark(actor, "enabled")
    b.emit(actor, "enable")


def transmit_pll(b, port, lost):
    # the port's transmit PLL loses lock for 2 us: a reset of its tx domain, widened to the port
    actor = b.port_actor(port)
    b.emit(actor, "wait_sent")
    b.mark(actor, "partial")
    b.wait_mark("S", "partial")
    b.mark("S", "pll_lost")
    b.emit("S", "pll", ("left", "right")[port], 2)
    b.model.port_reset(port)
    b.record_deadline.append((port, 100, "pll_lost"))
    b.wait_mark(actor, "pll_lost")
    b.emit(actor, "link_reset")
    b.emit(actor, "forget_all")
    b.emit(actor, "wait_us", 5)
    b.emit(actor, "enable")


@scenario("full", 3000)
def reset_port_b_clock(b):
    port_reset_run(b, 1, clock_stop)


@scenario("full", 3000)
def reset_port_a_disable(b):
    port_reset_run(b, 0, disable)


@scenario("full", 3000)
def reset_pll_left(b):
    port_reset_run(b, 0, transmit_pll)


def adapter_reset_run(b, trigger):
    """The whole adapter reset in mid-traffic by something other than the reset pin, then register
    accesses and link traffic in the first cycle allowed after it."""
    b.setup(stop_latency=1)
    for port in (0, 1):
        actor = b.port_actor(port)
        specs = [b.write_spec(1 + i, [[1024] * 4]) for i in range(6)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([1024]) for s in specs]))
        b.mark(actor, "%s_queued" % actor)
        b.wait_mark(actor, "reset_begin")
        b.emit(actor, "link_reset")
        b.emit(actor, "forget_all")
    b.wait_mark("S", "A_queued")
    b.wait_mark("S", "B_queued")
    b.emit("S", "wait_us", 8)
    b.mark("S", "reset_begin")
    # The cache chip is told of an adapter reset only by the shared reset pin, so a message
    # on the output bus cut by any other reset is accepted as cut.
    b.wait_mark("C", "reset_begin")
    b.emit("C", "cut_ok")
    trigger(b)
    b.mark("S", "reset2_done")

    b.restart_expectations("reset2_done")
    b.wait_mark("C", "reset2_done")
    b.reg_write("CTRL", 0x3)
    b.reg_read("ID", 0x7A480001)
    b.reg_read("EXCH_OPENED_A", 0)
    b.emit("C", "wait_replies")
    b.mark("C", "configured2")
    for port in (0, 1):
        actor = b.port_actor(port)
        b.wait_mark(actor, "configured2")
        b.emit(actor, "enable")
        b.emit(actor, "wait_active")
        spec = b.write_spec(1, [[512, 512]])
        b.open(port, spec)
        b.frames(port, spec.frames([1024]))
        b.open(port, b.read_spec(2, [[1024]]))
    b.finish()


def pll_loss(name):
    def trigger(b):
        b.emit("S", "pll", name, 2)
        b.emit("S", "wait_us", 2)
    return trigger


@scenario("full", 3000)
def reset_pll_core(b):
    adapter_reset_run(b, pll_loss("core"))


@scenario("full", 3000)
def reset_pll_right(b):
    # PLL R drives port B's transmitter and the SRAM, so the reset is widened to the adapter
    adapter_reset_run(b, pll_loss("right"))


@scenario("full", 3000)
def reset_pll_bottom(b):
    adapter_reset_run(b, pll_loss("bottom"))


@scenario("full", 3000)
def reset_bei_clock(b):
    # The cache chip's forwarded clock stops for 5 us in mid-traffic. Only the input bus is
    # held off, so both links, the writes and the output bus run on through the stop.
    b.setup(stop_latency=1)
    for port in (0, 1):
        actor = b.port_actor(port)
        specs = [b.write_spec(1 + i, [[1024] * 4]) for i in range(6)]
        for spec in specs:
            b.open(port, spec)
        b.frames(port, b.interleave(port, [s.frames([1024]) for s in specs]))
        b.mark(actor, "%s_queued" % actor)
    b.wait_mark("C", "A_queued")
    b.wait_mark("C", "B_queued")
    b.emit("C", "wait_us", 8)
    b.emit("C", "bei_clock", "stop")
    b.emit("C", "wait_us", 5)
    b.emit("C", "bei_clock", "start")

    # Beats sent before the cache chip sees bei_stop again after the return may be discarded,
    # so the accesses wait until bei_stop has fallen.
    b.emit("C", "wait_us", 2)
    b.reg_read("BEI_CLOCK_LOSSES", 1)
    b.reg_read("CLOCK_STATE", 1, mask=0x1)
    b.reg_write("CTRL", 0x3)
    b.reg_read("CTRL", 0x3)
    b.emit("C", "wait_replies")
    b.mark("C", "bei_back")

    # reads need the input bus, so they follow its return
    for port in (0, 1):
        actor = b.port_actor(port)
        b.wait_mark(actor, "bei_back")
        spec = b.write_spec(7, [[512, 512]])
        b.open(port, spec)
        b.frames(port, spec.frames([1024]))
        b.open(port, b.read_spec(8, [[1024]]))
    b.finish()


# LONG RATE RUNS

PAYLOAD = 450.0            # MB/s of transport payload per port and direction
CORE_MHZ = 90.0


def window(b, begin, end):
    """Both ports mark begin and end; the measured window runs from the later begin to the later end."""
    for name in (begin, end):
        b.wait_mark("C", "A_" + name)
        b.wait_mark("C", "B_" + name)
        b.mark("C", name)


def payload_measures(b, start, end, inbound=True, outbound=True):
    for port in "AB":
        if inbound:
            b.measure("inbound_%s" % port, start, end, ["sent_" + port], scale=1e-6, unit="MB/s", minimum=PAYLOAD)
        if outbound:
            b.measure("outbound_%s" % port, start, end, ["received_" + port], scale=1e-6, unit="MB/s",
                      minimum=PAYLOAD)


def bus_measures(b, start, end, reference):
    b.measure("output_bus_load", start, end, ["beo_beats"], per=["beo_cycles"], scale=100.0, unit="%",
              reference=reference)
    b.measure("write_beats", start, end, ["write_beats"], scale=1e-6, unit="M/s")
    b.measure("read_request_beats", start, end, ["readreq_beats"], scale=1e-6, unit="M/s")
    b.measure("input_bus_load", start, end, ["bei_beats"], per=["bei_cycles"], scale=100.0, unit="%")


class Tags:
    """Tags of one port in turn; a tag is reused only after its last exchange has been acknowledged."""

    def __init__(self, b, port, first, count, actor=None):
        self.b, self.port, self.first, self.count, self.used = b, port, first, count, 0
        self.actor = actor

    def next(self):
        tag = self.first + self.used % self.count
        if self.used >= self.count:
            self.b.wait_response(self.port, tag, actor=self.actor)
        self.used += 1
        return tag


def rate_run(b, block, writes, scatter=True, extra_read=5, read_delay=(2000, 2000)):
    # Both ports write and read at once. An exchange has 16 commands of four blocks (below 1 KB)
    # or one command of four, scattered in the cache unless told otherwise, and a write goes out
    # in 2,048-byte frames with the rest in its last frame. Reads are opened 6 to 5 against writes
    # (a second read after every fifth write), all on one queue as fast as credit allows and each
    # tag once, so reads are offered faster than they are carried and the reads open on a port
    # grow through the window. The cache answers every read in the specification's assumed 2 us.
    b.setup(timeout_us=100000, read_delay=read_delay)
    blocks = [[block] * 4] * (16 if block < 1024 else 1)
    for port in (0, 1):
        actor = b.port_actor(port)
        write_tags, read_tags = Tags(b, port, 0, 1024), Tags(b, port, 1024, 1024)
        for i in range(writes):
            if i == writes // 8:
                b.mark(actor, "%s_begin" % actor)
            if i == writes - writes // 8:
                b.mark(actor, "%s_end" % actor)
            spec = b.write_spec(write_tags.next(), blocks, scatter=scatter)
            b.open(port, spec)
            b.frames(port, spec.frames([2048]))
            b.open(port, b.read_spec(read_tags.next(), blocks, scatter=scatter))
            if extra_read and i % extra_read == extra_read - 1:
                b.open(port, b.read_spec(read_tags.next(), blocks, scatter=scatter))
    window(b, "begin", "end")
    payload_measures(b, "begin", "end")
    return b


# a cache that answers in 100 to 300 ns, which takes most of the read round trip out of the outbound figure
FAST_CACHE = (100, 300)


@scenario("long", 100000)
def r1_rate_64(b):
    rate_run(b, 64, 160)
    bus_measures(b, "begin", "end", "99.9%")
    b.finish()


@scenario("long", 100000)
def r1_rate_64_fast_cache(b):
    rate_run(b, 64, 160, read_delay=FAST_CACHE)
    bus_measures(b, "begin", "end", "99.9%")
    b.finish()


@scenario("long", 100000)
def r1_rate_128(b):
    rate_run(b, 128, 80)
    bus_measures(b, "begin", "end", "92.4%")
    b.finish()


@scenario("long", 100000)
def r1_rate_128_fast_cache(b):
    rate_run(b, 128, 80, read_delay=FAST_CACHE)
    bus_measures(b, "begin", "end", "92.4%")
    b.finish()


@scenario("long", 100000)
def rate_4k_contiguous(b):
    # the same with 4 KB contiguous blocks and one read a write, which leaves out the per-block
    # costs and keeps the read slots' lifetime
    rate_run(b, 4096, 40, scatter=False, extra_read=0)
    bus_measures(b, "begin", "end", None)
    b.finish()


def rate_12_reads(b, reuse):
    # Both ports write and read at once, every exchange four commands of 16 scattered 64-byte
    # blocks. Writes go out in 2,048-byte frames as fast as credit allows. A second script per port
    # keeps 12 reads open: a read opens once the oldest of the 12 before it has its response, and
    # its command block goes out ahead of the write frames already queued.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    blocks = [[64] * 16] * 4
    writes, reads = 160, 240
    for port in (0, 1):
        actor, lane = b.port_actor(port), b.lane_actor(port)
        write_tags = Tags(b, port, 0, 1024)
        for i in range(writes):
            if i == writes // 8:
                b.mark(actor, "%s_begin" % actor)
            if i == writes - writes // 8:
                b.mark(actor, "%s_end" % actor)
            spec = b.write_spec(write_tags.next(), blocks, scatter=True)
            b.open(port, spec)
            b.frames(port, spec.frames([2048]))
        read_tags, open_reads = Tags(b, port, 1024, 12 if reuse else 1024, actor=lane), []
        for i in range(reads):
            if len(open_reads) == 12:
                oldest = open_reads.pop(0)
                if not reuse:
                    b.wait_response(port, oldest, actor=lane)
            open_reads.append(read_tags.next())
            b.open(port, b.read_spec(open_reads[-1], blocks, scatter=True), actor=lane)
        b.mark(lane, "%s_last_read" % actor)
        # the window must close while the reads still run
        b.deadlines.append(("%s_last_read" % actor, "end", 0.0))
    window(b, "begin", "end")
    payload_measures(b, "begin", "end")
    for port in "AB":
        # the inbound figure counts command blocks too, this one the data frames alone
        b.measure("data_frames_in_%s" % port, "begin", "end", ["data_sent_" + port], scale=1e-6, unit="MB/s")
        b.measure("credit_withheld_%s" % port, "begin", "end", ["credit_wait_" + port], scale=8e-7, unit="%")
    bus_measures(b, "begin", "end", "99.9%")
    b.finish()


@scenario("long", 100000)
def rate_64_both_12_reads(b):
    # each read on the next of the port's read tags, none reused in the run
    rate_12_reads(b, reuse=False)


@scenario("long", 3000)
def rate_64_both_12_reads_reused(b):
    # The same on 12 read tags in turn, each reused as soon as its response is accepted, so the
    # acknowledgement often travels in H1 of the reusing block's own frame. The run has a 3 ms
    # limit instead of the long runs' 100 ms.
    rate_12_reads(b, reuse=True)


@scenario("long", 100000)
def r6_short_reversed(b):
    # 160-byte frames reversed in each window of 16, two exchanges interleaved per group
    b.setup(timeout_us=100000)
    groups = 120
    for port in (0, 1):
        actor = b.port_actor(port)
        b.mark(actor, "%s_start" % actor)
        total = link = 0
        for group in range(groups):
            if group == groups // 8:
                b.mark(actor, "%s_begin" % actor)
            if group == groups - groups // 8:
                b.mark(actor, "%s_end" % actor)
            specs = [b.write_spec(group * 2 + i, [[64] * 20]) for i in range(2)]
            for spec in specs:
                b.open(port, spec)
                link += 4 * len(spec.words()) + 12
            frames = b.interleave(port, [s.frames([160]) for s in specs], window=0)
            order = []
            for start in range(0, len(frames), 16):
                order += list(reversed(range(start, min(start + 16, len(frames)))))
            b.frames(port, [frames[i] for i in order])
            link += sum(4 * len(frame) + 12 for frame in frames)
            total += sum(s.byte_count for s in specs)
        b.wait_all(port)
        b.mark(actor, "%s_stop" % actor)
        # 160 data bytes in a frame of 172 payload bytes and 12 of link overhead
        b.rates.append(("%s_start" % actor, "%s_stop" % actor, total, 0.9 * 500 * 160 / 184))
        # The command blocks and the 80-byte tail frames share the link, so a full link carries
        # this much data and no more. The target above counts the data frames alone.
        b.figures.append(("data_ceiling_%s" % actor, 500.0 * total / link, "MB/s",
                          "%d/%dB" % (total // groups, link // groups)))
    window(b, "begin", "end")
    for port in "AB":
        b.measure("inbound_%s" % port, "begin", "end", ["sent_" + port], scale=1e-6, unit="MB/s",
                  minimum=0.9 * 500 * 172 / 184)
        # share of link words in which the front end had a frame ready and no credit for it
        b.measure("credit_withheld_%s" % port, "begin", "end", ["credit_wait_" + port], scale=8e-7, unit="%",
                  maximum=0.0)
    b.finish()


@scenario("long", 100000)
def read_scattered_64(b):
    # scattered 64-byte reads on both ports, with the cache latency the staging is sized for (2 us)
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    exchanges = 64
    for port in (0, 1):
        actor = b.port_actor(port)
        for i in range(exchanges):
            if i == exchanges // 8:
                b.mark(actor, "%s_begin" % actor)
            if i == exchanges - exchanges // 8:
                b.mark(actor, "%s_end" % actor)
            b.open(port, b.read_spec(i, [[64] * 4] * 16, scatter=True))
    window(b, "begin", "end")
    payload_measures(b, "begin", "end", inbound=False)
    b.finish()


def small_io(b, reads=True, minimum=None, offered=None):
    # One 64-byte block an exchange, a write in one data frame, the cache answering in 2 us, and
    # command blocks offered at a fixed rate, by default 2 % above one per 23.4 core cycles. Both
    # ports open 3,200 tags in all against 1,024 cached contexts, so the window opens at 3/8 of
    # the run, once every open of a new tag writes back a victim. Earlier the rate is higher.
    target = CORE_MHZ / 23.4
    offered = offered or target * 1.02
    minimum = minimum or round(target, 3)
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    exchanges = 1600
    for port in (0, 1):
        actor = b.port_actor(port)
        b.emit(actor, "pace", 1000.0 / offered)
        for i in range(exchanges):
            if i == exchanges * 3 // 8:
                b.mark(actor, "%s_begin" % actor)
            if i == exchanges - exchanges // 8:
                b.mark(actor, "%s_end" % actor)
            if reads and i % 2:
                b.open(port, b.read_spec(i, [[64]], scatter=True))
            else:
                spec = b.write_spec(i, [[64]], scatter=True)
                b.open(port, spec)
                b.frames(port, spec.frames())
        b.latency_all.append((port, 4.0))
    window(b, "begin", "end")
    for port in "AB":
        b.measure("exchange_rate_%s" % port, "begin", "end", ["responses_" + port], scale=1e-6, unit="M/s",
                  minimum=minimum)
    b.finish()


@scenario("long", 100000)
def small_io_rate(b):
    # one-block writes and reads in turn
    small_io(b)


@scenario("long", 100000)
def small_io_rate_2_8(b):
    # the same offered at 2.8 M/s per port, a load the design carries within the status bound
    small_io(b, minimum=round(0.98 * 2.8, 3), offered=2.8)


@scenario("long", 100000)
def small_io_writes(b):
    # One-block writes alone, which separates the open rate from the read staging. A write takes
    # 132 link bytes inbound (a 40-byte command block unit and a 92-byte data frame unit), so the
    # link carries at most 3.79 M/s; 2 % is left for link control units.
    small_io(b, reads=False, minimum=round(0.98 * 500 / 132, 3))


@scenario("long", 100000)
def small_io_writes_2_8(b):
    # one-block writes alone offered at 2.8 M/s per port
    small_io(b, reads=False, minimum=round(0.98 * 2.8, 3), offered=2.8)


def one_block(b, reads, minimum, ahead=0, shuffle=0):
    # One 64-byte block an exchange, a write in one data frame, the cache answering in 2 us and
    # command blocks offered at 3.923 M/s a port. Each port uses its tags 0 to 1,599 once, in
    # order, and the window runs from its 700th exchange to its 1,500th. With ahead and shuffle 0
    # every write's command block is followed at once by its data frame. Otherwise each block goes
    # out as its exchange is issued, up to ahead writes before their data frames, and the frames
    # are shuffled within groups of shuffle frames.
    offered = CORE_MHZ / 23.4 * 1.02
    order = "ahead_%d_window_%d" % (ahead, shuffle) if ahead or shuffle else "block_then_frame"
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    exchanges, begin, end = 1600, 700, 1500
    for port in (0, 1):
        actor = b.port_actor(port)
        b.emit(actor, "pace", 1000.0 / offered)
        issued = []
        for i in range(exchanges):
            if reads and i % 2:
                issued.append((b.read_spec(i, [[64]], scatter=True), []))
            else:
                spec = b.write_spec(i, [[64]], scatter=True)
                issued.append((spec, spec.frames()))
        b.send_ahead(port, issued, ahead, shuffle, marks={begin: "%s_begin" % actor, end: "%s_end" % actor})
        b.latency_all.append((port, 4.0))
        b.latency_all.append((port, 4.0, "begin", "end"))
    window(b, "begin", "end")
    for port in "AB":
        b.measure("exchange_rate_%s_%s" % (port, order), "begin", "end", ["responses_" + port], scale=1e-6,
                  unit="M/s", minimum=minimum)
        # share of link words in which the front end sent IDLE, and in which it had a unit and no credit
        b.measure("link_idle_%s_%s" % (port, order), "begin", "end", ["link_idle_" + port], scale=8e-7, unit="%")
        b.measure("credit_withheld_%s_%s" % (port, order), "begin", "end", ["credit_wait_" + port], scale=8e-7,
                  unit="%")
    b.finish()


WRITES_3_92 = round(0.98 * 500 / 132, 3)
MIXED_3_92 = round(CORE_MHZ / 23.4, 3)


@scenario("long", 100000)
def one_block_writes_3_92(b):
    # each write's command block followed at once by its data frame
    one_block(b, reads=False, minimum=WRITES_3_92)


@scenario("long", 100000)
def one_block_mixed_3_92(b):
    # writes and reads in turn, each write's command block followed at once by its data frame
    one_block(b, reads=True, minimum=MIXED_3_92)


@scenario("long", 100000)
def one_block_writes_3_92_ahead(b):
    # The same writes with each command block sent as its exchange is issued, up to 64 writes
    # ahead of their data frames, and the frames shuffled in windows of 16. Both are the most the
    # interface allows a port.
    one_block(b, reads=False, minimum=WRITES_3_92, ahead=64, shuffle=16)


@scenario("long", 100000)
def one_block_mixed_3_92_ahead(b):
    # writes and reads in turn, blocks up to 64 writes ahead, frames shuffled in windows of 16
    one_block(b, reads=True, minimum=MIXED_3_92, ahead=64, shuffle=16)


def opened_ahead(b, opened, sent, ports=(0, 1)):
    # Each port opens one-block writes (blocks of 64 to 128 bytes) and holds their data. Then the
    # first ones opened on each port get their data, one frame each, back to back. The other
    # exchanges are aborted.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    specs = [[], []]
    for port in ports:
        actor = b.port_actor(port)
        for tag in range(opened):
            spec = b.write_spec(tag, [[b.rng.randrange(64, 132, 4)]], scatter=True)
            specs[port].append(spec)
            b.open(port, spec)
        b.emit(actor, "wait_sent")
        # acknowledged blocks can still wait in the receive buffer for the parser
        b.wait_us(port, 50)
        b.mark(actor, "%s_begin" % actor)
    for port in ports:
        actor = b.port_actor(port)
        for other in ports:
            b.wait_mark(actor, "%s_begin" % b.port_actor(other))
        for spec in specs[port][:sent]:
            b.frames(port, spec.frames())
        # the aborts' responses would queue ahead of the writes' on the priority channel
        for spec in specs[port][:sent]:
            b.wait_response(port, spec.tag)
        b.mark(actor, "%s_end" % actor)
        for spec in specs[port][sent:]:
            b.abort(port, spec.tag)
        b.latency_all.append((port, 4.0))
    for name in ("begin", "end"):
        for port in ports:
            b.wait_mark("C", "%s_%s" % (b.port_actor(port), name))
        b.mark("C", name)
    b.finish()


@scenario("long", 100000)
def one_block_writes_opened_ahead(b):
    # 560 a port, 1,120 contexts against the cache's 1,024 and ten times the 64 lines of a port's
    # walkers, so each of the 64 frames a port waits for its context and its list from the SRAM
    opened_ahead(b, 560, 64)


@scenario("full", 2000)
def one_block_writes_cold(b):
    # 513 a port, two contexts more than the cache holds. The slots are replaced in turn, so each
    # fill evicts the context of a frame still to come, and every one of the 64 frames a port meets
    # a cold context and a cold walker line. At 512 a port every context stays cached.
    opened_ahead(b, 513, 64)


@scenario("full", 2000)
def one_block_writes_cold_one_port(b):
    # Port A alone opens 1,026, two contexts more than the cache holds, so each of its 64 frames
    # meets a cold context and a cold walker line as in one_block_writes_cold. Port B is enabled
    # and idle, so port A has the context unit to itself.
    opened_ahead(b, 1026, 64, ports=(0,))


@scenario("full", 2000)
def one_block_writes_cold_32(b):
    # one_block_writes_cold with the data of 32 exchanges a port sent back to back instead of 64
    opened_ahead(b, 513, 32)


@scenario("long", 100000)
def one_block_writes_opened_ahead_lists(b):
    # Each port opens 560 one-block writes (blocks of 64 to 128 bytes) and six writes of 64
    # commands of four 64-byte blocks, all with their data held, so that contexts and lists go to
    # the SRAM. Then the data of 64 exchanges of one port at a time, oldest opened first, one
    # frame each, shuffled in windows of 16 and sent back to back, ports A and B in turn, each
    # batch once the one before is answered. The other exchanges are aborted.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    batches, size = 4, 64
    specs, held = [[], []], [[], []]
    for port in (0, 1):
        actor = b.port_actor(port)
        for tag in range(560):
            specs[port].append(b.write_spec(tag, [[b.rng.randrange(64, 132, 4)]], scatter=True))
            b.open(port, specs[port][-1])
        for tag in range(560, 566):
            held[port].append(b.write_spec(tag, [[64] * 4] * 64, scatter=True))
            b.open(port, held[port][-1])
        b.emit(actor, "wait_sent")
        # acknowledged blocks can still wait in the receive buffer for the parser
        b.wait_us(port, 50)
        b.mark(actor, "%s_opened" % actor)
    previous = None
    for batch in range(batches):
        for port in (0, 1):
            actor = b.port_actor(port)
            for other in (0, 1):
                b.wait_mark(actor, "%s_opened" % b.port_actor(other))
            if previous:
                b.wait_mark(actor, previous)
            sent = specs[port][batch * size:(batch + 1) * size]
            frames = [spec.frames()[0] for spec in sent]
            b.frames(port, [frames[i] for i in window_order(len(frames), b.rng)])
            # the aborts' responses would queue ahead of the writes' on the priority channel
            for spec in sent:
                b.wait_response(port, spec.tag)
            previous = "%s_batch_%d" % (actor, batch)
            b.mark(actor, previous)
    for port in (0, 1):
        actor = b.port_actor(port)
        b.wait_mark(actor, previous)
        for spec in specs[port][batches * size:] + held[port]:
            b.abort(port, spec.tag)
        b.latency_all.append((port, 4.0))
    b.finish()


@scenario("long", 100000)
def sram_corner(b):
    # 4,096 open exchanges of 16 blocks of 64 bytes, the context cache and the lanes full, while
    # each port reads at full rate and writes to exchanges spread over all of them, with the cache
    # answering every read in 2 us
    b.setup(timeout_us=1048575, read_delay=(2000, 2000))
    parked, active, reads = 1920, 96, 128
    blocks = [[64] * 16]
    specs = [[], []]
    for port in (0, 1):
        actor = b.port_actor(port)
        for tag in range(parked):
            spec = b.write_spec(tag, blocks, scatter=True)
            specs[port].append(spec)
            b.open(port, spec)
        b.emit(actor, "wait_sent")
        b.mark(actor, "%s_opened" % actor)
    for port in (0, 1):
        actor = b.port_actor(port)
        b.wait_mark(actor, "A_opened")
        b.wait_mark(actor, "B_opened")
        # the data of every 20th parked exchange, in halves, so that each frame meets a cold context
        chosen = specs[port][::parked // active][:active]
        halves = [spec.frames([544]) for spec in chosen]
        read_tags = Tags(b, port, parked, reads)
        b.mark(actor, "%s_begin" % actor)
        # three reads to five write frames load both directions of the link about equally
        sent = 0
        for half in (0, 1):
            for frames in halves:
                b.frame(port, frames[half])
                if sent % 5 in (0, 2, 4):
                    b.open(port, b.read_spec(read_tags.next(), blocks))
                sent += 1
        b.mark(actor, "%s_end" % actor)
        for spec in specs[port]:
            if spec not in chosen:
                b.abort(port, spec.tag)
    window(b, "begin", "end")
    payload_measures(b, "begin", "end")
    b.measure("sram_accesses", "begin", "end", ["sram_accesses"], scale=1e-6, unit="M/s", maximum=125.0)
    b.measure("sram_load", "begin", "end", ["sram_accesses"], per=["sram_cycles"], scale=100.0, unit="%",
              reference="96.7%")
    b.finish()


# WALKER STALLS, BEI_CLK STOPS, READ ENTRIES, LINK REALIGNMENT AND FAILURE COUNTS

@scenario("full", 600)
def read_abort_walker_maps(b):
    # A read of four 4 KB blocks is aborted 1 us after its command block's link ACK, while its
    # descriptor look-ups wait for the cache's 2 us answers. A write on the same port 50 us later
    # must still get its map and its response within the status bound.
    b.setup(timeout_us=100, read_delay=(2000, 2000))
    b.open(0, b.read_spec(1, [[4096] * 4]), read_completes=False)
    b.emit("A", "wait_sent")
    b.wait_us(0, 1)
    b.abort(0, 1)
    b.wait_response(0, 1)
    b.wait_us(0, 50)
    spec = b.write_spec(2, [[512, 512]])
    b.open(0, spec)
    b.frames(0, spec.frames([1032]))
    b.latency.append((0, 2, 4.0))
    b.finish(stale=(0, 32))


@scenario("full", 600)
def read_write_abort_pairs(b):
    # A read and a half-sent write aborted together, four times on each port. Every abort posts its
    # record and frees its chunks, a later write failed by a bad block posts its own record, and
    # each aborted write's tag opens again and ends good.
    b.setup(timeout_us=100, read_delay=(2000, 2000))
    for round_ in range(4):
        for port in (0, 1):
            actor = b.port_actor(port)
            read_tag, write_tag = 10 + round_, 20 + round_
            write = b.write_spec(write_tag, [[512], [512]])
            b.open(port, b.read_spec(read_tag, [[4096] * 4]), read_completes=False)
            ex = b.open(port, write)
            b.frames(port, write.frames([516])[:1])
            b.emit(actor, "wait_sent")
            b.wait_us(port, 1)
            b.abort(port, read_tag)
            b.abort(port, write_tag)
            # the abort may be taken before or after the first frame's covered count is written
            ex.response["residual"] = (516, 1032)
            b.wait_response(port, read_tag)
            b.wait_response(port, write_tag)
    for port in (0, 1):
        b.wait_us(port, 50)
        bad = b.write_spec(30, [[512]], corrupt_blocks=(0,))
        b.open(port, bad)
        b.frames(port, bad.frames())
        b.wait_response(port, 30)
        for round_ in range(4):
            again = b.write_spec(20 + round_, [[256]])
            b.open(port, again)
            b.frames(port, again.frames())
    b.finish(stale=(0, 256))


@scenario("full", 1200)
def mixed_write_latency(b):
    # Rounds of eight mixed exchanges on both ports, below line rate: 40 % reads, 1 to 6 commands
    # of one or two blocks of 64 bytes to 4 KB, write frames of 4 to 2,048 bytes shuffled in
    # windows of 16. Every write's response must leave within 4 us of its last byte.
    b.setup(timeout_us=100000, read_delay=(200, 2000))
    sizes = [4, 64, 132, 516, 1024, 2048]
    for round_ in range(7):
        for port in (0, 1):
            writes = []
            for i in range(8):
                tag = 8 * round_ + i
                read = b.rng.random() < 0.4
                blocks = [[4 * int(16 * 2 ** b.rng.uniform(0, 6)) for _ in range(b.rng.randint(1, 2))]
                          for _ in range(b.rng.randint(1, 6))]
                if read:
                    b.open(port, b.read_spec(tag, blocks))
                    continue
                spec = b.write_spec(tag, blocks)
                b.open(port, spec)
                writes.append(spec.frames([b.rng.choice(sizes) for _ in range(6)]))
                b.latency.append((port, tag, 4.0))
            b.frames(port, b.interleave(port, writes))
        for port in (0, 1):
            b.wait_all(port)
    b.finish()


@scenario("full", 600)
def bei_stop_whole_response(b):
    # The cache stops bei_clk for 4 us 0 or 1 cycles after the last beat of a one-request read's
    # response, then sends a register read. The response was whole, so the read ends good. Then
    # the same with nothing sent after the clock returns, and reads of both ports 10 us later.
    b.setup(timeout_us=100000)
    for tag, cycles in ((1, 0), (2, 1)):
        b.emit("C", "bei_stop_after", ctx(0, tag), cycles, 4)
        b.mark("C", "armed%d" % tag)
        b.wait_mark("A", "armed%d" % tag)
        b.open(0, b.read_spec(tag, [[128]]))
        b.emit("C", "wait_bei_stops", tag)
        b.emit("C", "wait_us", 2)
        b.reg_read("ID", 0x7A480001)
        b.emit("C", "wait_replies")
        b.wait_response(0, tag)

    b.emit("C", "bei_stop_after", ctx(0, 3), 0, 4)
    b.mark("C", "armed3")
    b.wait_mark("A", "armed3")
    b.open(0, b.read_spec(3, [[128]]))
    b.wait_response(0, 3)
    b.wait_us(0, 10)
    b.mark("A", "silent_done")
    b.wait_mark("B", "silent_done")
    for port in (0, 1):
        b.open(port, b.read_spec(10, [[1024, 1024]]))
    b.finish()


@scenario("full", 600)
def bei_stop_cut_response(b):
    # A read response cut by a 4 us stop of bei_clk after its header and one data beat, then after
    # its header alone. The next header, a register read sent after the clock returns, must end
    # it, and the read fails with BLOCK_CRC before any read timeout.
    b.setup(timeout_us=100000)
    for tag, beats in ((1, 2), (2, 1)):
        b.emit("C", "bei_cut", ctx(0, tag), beats, 4)
        b.mark("C", "armed%d" % tag)
        b.wait_mark("A", "armed%d" % tag)
        ex = b.open(0, b.read_spec(tag, [[512, 512]]), read_completes=False)
        b.model.read_timeout(0, tag)
        ex.response.update(status=f.BLOCK_CRC, command=0)
        b.emit("C", "wait_bei_stops", tag)
        b.emit("C", "wait_us", 2)
        b.reg_read("ID", 0x7A480001)
        b.emit("C", "wait_replies")
        b.wait_response(0, tag)
    b.open(0, b.read_spec(3, [[1024]]))
    b.finish(stale=(0, 32))


@scenario("full", 400)
def bei_stop_cut_silent(b):
    # A one-request read's response cut after its header and four data beats, and nothing sent
    # after the clock returns. The read ends GAP at its read timeout, and reads of both ports
    # must then be placed and end good.
    b.setup(timeout_us=100000)
    b.emit("C", "bei_cut", ctx(0, 1), 5, 4)
    b.mark("C", "armed")
    b.wait_mark("A", "armed")
    ex = b.open(0, b.read_spec(1, [[128]]), read_completes=False)
    b.model.read_timeout(0, 1)
    ex.response["status"] = f.GAP
    b.read_timeouts.append((0, 1, READ_TIMEOUT[0], READ_TIMEOUT[1] + STATUS_PATH, 0))
    b.wait_response(0, 1)
    b.mark("A", "timed_out")
    b.wait_mark("B", "timed_out")
    for port in (0, 1):
        b.open(port, b.read_spec(10, [[1024, 1024]]))
    # the rest of the cut response may be counted as stale when the timeout ends it
    b.finish(stale=(0, 1))


@scenario("full", 1000)
def read_tag_parity_all_entries(b):
    # 32 one-request reads on port B whose responses carry a tag parity error: each is discarded
    # and counted, and each read ends GAP at its read timeout. A read of two blocks after them
    # must still be answered.
    b.setup(timeout_us=100000)
    for tag in range(1, 33):
        b.emit("C", "tag_parity", ctx(1, tag))
    b.mark("C", "parity_set")
    b.wait_mark("B", "parity_set")
    for tag in range(1, 33):
        ex = b.open(1, b.read_spec(tag, [[64]]), read_completes=False)
        b.model.read_timeout(1, tag)
        ex.response["status"] = f.GAP
        b.read_timeouts.append((1, tag, READ_TIMEOUT[0], READ_TIMEOUT[1] + STATUS_PATH, 0))
    b.model.bad_access += 32
    for tag in range(1, 33):
        b.wait_response(1, tag)
    b.open(1, b.read_spec(40, [[1024], [1024]]))
    b.finish()


@scenario("full", 600)
def rx_word_slip_retrain(b):
    # Port A's transmitter inserts one stray byte, on a quiet link and then in mid-traffic, so that
    # every later word reaches the adapter rotated by a byte. The adapter must leave ACTIVE, retrain
    # with NOLOCK and take the writes.
    b.setup()
    b.emit("A", "stray_byte", 1)
    b.wait_us(0, 2)
    spec = b.write_spec(1, [[256]])
    b.open(0, spec)
    b.frames(0, spec.frames())
    b.wait_response(0, 1)
    specs = [b.write_spec(2 + i, [[8188]]) for i in range(4)]
    for i, spec in enumerate(specs):
        b.open(0, spec)
        b.frames(0, spec.frames([2048]))
        if i == 1:
            b.emit("A", "stray_byte", 1)
    b.finish()


def rotated_header_write(b, tag, block_lengths, word, false_length, number):
    """A write whose first data frame, seen a byte late as {word[23:0], previous word[31:24]},
    holds at payload words word and word + 1 a legal bulk header of false_length words numbered
    number. Payload words word - 1 and word are set, both inside the first block's data."""
    spec = b.write_spec(tag, block_lengths)
    data = bytearray(spec.stream[:block_lengths[0][0]])
    at = 4 * (word - 3)
    here = int.from_bytes(data[at:at + 4], "little")
    later = int.from_bytes(data[at + 4:at + 8], "little")
    h1 = ((later & 0xFFFFFF) << 8) | (here >> 24)
    h0 = (1 << 30) | (false_length << 20) | number      # unit type 01, a bulk frame
    h0 |= crc.crc8(h0.to_bytes(4, "little") + h1.to_bytes(4, "little")) << 12
    data[at - 1] = h0 & 0xFF
    data[at:at + 3] = (h0 >> 8).to_bytes(3, "little")
    old = spec.stream
    spec.stream = f.write_stream(
        spec.blocks, lambda index, block: bytes(data) if index == 0 else old[block.start:block.start + block.length])
    return spec


@scenario("full", 600)
def rx_byte_slip_long_writes(b):
    # Port A is idle when one stray byte reaches the adapter's receive pins, and every later word
    # arrives rotated by a byte. Eight writes of four 2,048-byte blocks then follow in 2,048-byte
    # data frames back to back. Seen a byte late, words 300 and 301 of each write's first frame
    # pass as a legal bulk header of 500 words, so every resend of that frame brings the same false
    # unit, whose length runs over the next resend's first headers. The adapter must take the word
    # boundary as lost under this load, retrain and take every write.
    b.setup()
    b.wait_us(0, 2)
    b.emit("A", "stray_byte", 1)
    for i in range(8):
        spec = rotated_header_write(b, 1 + i, [[2048] * 4], 300, 500, 3000 + i)
        b.open(0, spec)
        b.frames(0, spec.frames([2048]))
    b.finish()


@scenario("full", 1500)
def port_disable_link_lost_count(b):
    # Port A's peer withholds priority ACKs, so the port's 511 response queue entries fill and the
    # next write to end waits with its response not queued. Three more writes are held open. Port A
    # is then disabled for 30 us: every exchange reported LINK_LOST must be counted in EXCH_FAILED
    # and logged.
    b.setup(timeout_us=100000)
    held = [b.write_spec(1000 + i, [[512], [512]]) for i in range(3)]
    for spec in held:
        b.open(0, spec)
        b.frames(0, spec.frames([516])[:1])
    b.emit("A", "prio_ack", "hold")
    for tag in range(513):
        spec = b.write_spec(tag, [[64]])
        b.open(0, spec)
        b.frames(0, spec.frames())
    b.emit("A", "wait_sent")
    b.wait_us(0, 20)
    b.mark("A", "queued")
    b.wait_mark("C", "queued")
    b.reg_write("CTRL", 0x2)
    b.reg_read("CTRL", 0x2)
    b.emit("C", "wait_replies")
    b.mark("C", "disabled")
    b.record_deadline.append((0, 100, "queued"))
    b.wait_mark("A", "disabled")
    b.emit("A", "link_reset")
    b.emit("A", "forget_all")
    b.emit("A", "prio_ack", "release")
    b.emit("C", "wait_us", 30)
    b.reg_write("CTRL", 0x3)
    b.emit("C", "wait_replies")
    b.mark("C", "enabled")
    b.wait_mark("A", "enabled")
    b.emit("A", "enable")
    b.emit("A", "wait_active")
    spec = b.write_spec(1, [[256]])
    b.open(0, spec)
    b.frames(0, spec.frames())
    b.wait_response(0, 1)
    b.wait_us(0, 5)
    b.mark("A", "relinked")

    # Only the responses inside the priority channel's window leave before the reset. One that had
    # not entered the queue is LINK_LOST, which timing alone decides, so the records of the written
    # exchanges may carry either status. The count must match the records. The background release
    # of the port's chunks can take up to 1 ms, longer than the run.
    for response in b.model.responses[0]:
        if response["tag"] < 513:
            response["may_be_lost"] = True
    for record in b.model.status_records:
        if record["ctx"] >> 11 == 0 and record["status"] == f.GOOD:
            record.update(status="any", residual=None)
    b.failures_counted = [0]
    b.lower["EXCH_FAILED_A"], b.upper["EXCH_FAILED_A"] = 0, None
    b.lower["POOL_FREE"], b.upper["POOL_FREE"] = 0, None
    b.wait_mark("C", "relinked")
    b.reg_read("LOG_STATUS")
    for _ in range(16):
        b.reg_read("LOG_POP")
        b.reg_read("LOG_DATA")
    b.emit("C", "wait_replies")
    b.finish()


# FRAMES AFTER A FAILURE, AND RESPONSE FIELDS

@scenario("full", 400)
def write_overlap_no_rewrite(b):
    # A repeated frame, and a frame reaching into a held fragment: OVERLAP, and no byte is
    # written a second time, nor any byte of the failing frame
    b.setup()
    repeat = b.write_spec(1, [[512]])
    b.open(0, repeat)
    b.frame(0, f.data_frame(1, 0, repeat.stream[:256]))
    b.frame(0, f.data_frame(1, 128, repeat.stream[128:256]))
    b.frame(0, f.data_frame(1, 256, repeat.stream[256:], last=True))
    b.wait_response(0, 1)

    held = b.write_spec(2, [[512]])
    b.open(0, held)
    b.frame(0, f.data_frame(2, 256, held.stream[256:], last=True))
    b.frame(0, f.data_frame(2, 0, held.stream[:128]))
    b.frame(0, f.data_frame(2, 192, held.stream[192:320]))
    b.wait_response(0, 2)
    b.finish()


@scenario("full", 400)
def write_early_last_residual(b):
    # a last flag short of the byte count: COUNT_MISMATCH with nothing covered and nothing written
    b.setup()
    spec = b.write_spec(1, [[68]])
    b.open(0, spec)
    b.frame(0, f.data_frame(1, 0, spec.stream[:56], last=True))
    b.frame(0, f.data_frame(1, 56, spec.stream[56:], last=True))
    b.wait_response(0, 1)
    b.finish()


@scenario("full", 600)
def write_resource_residual(b):
    # Block 0 of tags 0, 65, ... 520 of port A falls in one set of the tracker's open-block
    # records, which has eight ways, so the ninth split block finds no record
    b.setup()
    specs = [b.write_spec(65 * k, [[4096]]) for k in range(9)]
    for spec in specs:
        b.open(0, spec)
    frames = [spec.frames([2048]) for spec in specs]
    for k, pieces in enumerate(frames):
        b.frame(0, pieces[0], fail=f.RESOURCE if k == 8 else None)
    for pieces in frames:
        b.frames(0, pieces[1:])
    b.finish()


@scenario("full", 600)
def write_frames_after_failure(b):
    # Two blocks of 772 and 512 bytes in the order below, with reads and other writes of port A
    # running. The sixth frame repeats bytes of the fifth, and none of it nor of the four frames
    # sent right behind it may be written.
    b.setup()
    target = b.write_spec(1, [[772, 512]])
    others = [b.write_spec(2 + i, [[512] * 4]) for i in range(3)]
    b.open(0, target)
    for spec in others:
        b.open(0, spec)
    for i in range(2):
        b.open(0, b.read_spec(10 + i, [[2048] * 4]))
    order = [(632, 164), (796, 252), (1288, 4), (1096, 192), (512, 120), (512, 28),
             (0, 184), (1048, 48), (184, 208), (392, 120)]
    background = b.interleave(0, [s.frames([516]) for s in others], window=0)
    for index, (start, size) in enumerate(order):
        last = start + size == target.byte_count
        b.frame(0, f.data_frame(1, start, target.stream[start:start + size], last=last))
        if index < 5:
            b.frame(0, background.pop(0))
    b.frames(0, background)
    b.finish()


@scenario("full", 1000)
def write_timeout_frames_late(b):
    # The output bus is held while five exchanges send frames. The third frame of one stalls in
    # the write stream behind the full staging ring, and the rest of four one-chunk exchanges is
    # classified and mapped behind it. Every exchange timeout (16 us) expires and every exchange
    # closes before the bus is released. None of those frames may then be written, no SRAM read
    # may touch an index or pool word never written, and the tags' next exchanges write their own blocks.
    b.timing = True
    b.setup(timeout_us=16)
    b.emit("S", "sram_watch", "index", "pool")
    behind = [b.write_spec(tag, [[64] * 16]) for tag in (1, 3, 4, 5)]
    stalled = b.write_spec(2, [[2044] * 3])
    for spec in behind + [stalled]:
        b.open(0, spec)
    for spec in behind:
        b.frame(0, f.data_frame(spec.tag, 0, spec.stream[:68]))
    b.emit("A", "wait_sent")
    b.mark("A", "first_sent")
    b.wait_mark("C", "first_sent")
    b.emit("C", "wait_us", 5)
    b.emit("C", "stall", "on")
    b.mark("C", "stalled")
    b.wait_mark("A", "stalled")

    # the model takes the late frames after the timeouts, where the adapter takes their verdicts
    frames = stalled.frames([2048])
    b.frames(0, frames[:2])
    late = [frames[2]] + [f.data_frame(spec.tag, 68, spec.stream[68:], last=True) for spec in behind]
    for words in late:
        b.emit("A", "bulk", hex_words(words))
        b.clock(0, 4 * len(words) + 12)
    b.mark("A", "late_sent")
    b.wait_mark("C", "late_sent")
    b.emit("C", "wait_us", 150)
    b.emit("C", "stall", "off")
    b.mark("C", "released")
    b.now += 150
    for words in late:
        b.model.data_frame(0, words, time=b.now)
    for spec in behind + [stalled]:
        b.wait_response(0, spec.tag)

    b.wait_mark("A", "released")
    for spec in behind + [stalled]:
        again = b.write_spec(spec.tag, [[1024]])
        b.open(0, again)
        b.frames(0, again.frames([1028]))
    b.finish()


@scenario("full", 800)
def write_late_repeat_reuse(b):
    # A 4-byte frame repeating bytes of a completed exchange, 0 to 3 us and 4 us after its last byte, then
    # the tag opened again 20 us later: the repeat is dropped and the new write lands in its own block
    b.setup()
    for tag, delay in enumerate([0.25 * k for k in range(13)] + [4], 5):
        spec = b.write_spec(tag, [[796] * 3])
        b.open(0, spec)
        b.frames(0, spec.frames([832]))
        b.emit("A", "wait_bulk_out")
        if delay:
            b.emit("A", "wait_us", delay)
        b.frame(0, f.data_frame(tag, 1000, spec.stream[1000:1004]))
        b.emit("A", "wait_us", 20)
        b.wait_response(0, tag)
        again = b.write_spec(tag, [[68]])
        b.open(0, again)
        b.frames(0, again.frames())
        b.wait_response(0, tag)
    b.finish()


@scenario("full", 600)
def count_mismatch_command(b):
    # COUNT_MISMATCH on a data frame names the command holding the frame's first byte
    b.setup()
    beyond = b.write_spec(1, [[256], [256], [256]])
    b.open(0, beyond)
    b.frame(0, f.data_frame(1, 0, beyond.stream[:260]))
    b.frame(0, f.data_frame(1, 260, beyond.stream[260:520]))
    b.frame(0, f.data_frame(1, 520, beyond.stream[520:] + bytes(8), last=True))

    early = b.write_spec(2, [[256], [256], [256]])
    b.open(0, early)
    b.frame(0, f.data_frame(2, 0, early.stream[:260]))
    b.frame(0, f.data_frame(2, 260, early.stream[260:400], last=True))

    b.emit("C", "hold_reads", ctx(0, 3))
    b.open(0, b.read_spec(3, [[256], [256], [256]]), read_completes=False)
    b.emit("C", "wait_readreq", ctx(0, 3))
    b.mark("C", "read3_issued")
    b.wait_mark("A", "read3_issued")
    b.frame(0, f.data_frame(3, 300, bytes(64)))
    b.finish(stale=(1, 8))


@scenario("full", 1000)
def read_abort_residual(b):
    # Reads of eight 1,020-byte blocks stopped after some of their data went out, by aborts 4 to
    # 12 us after the command block and by a data frame: the residual counts the bytes sent
    b.setup(read_delay=(1000, 1000))
    for k, delay in enumerate((4, 8, 12)):
        tag = 10 + k
        b.open(0, b.read_spec(tag, [[1020] * 8]), read_completes=False)
        b.emit("A", "wait_bulk_out")
        b.emit("A", "wait_us", delay)
        b.abort(0, tag)
        b.wait_response(0, tag)
    b.open(0, b.read_spec(20, [[1020] * 8]), read_completes=False)
    b.emit("A", "wait_rframe", 20)
    b.frame(0, f.data_frame(20, 0, bytes(64)))
    b.wait_response(0, 20)
    b.finish(stale=(0, 64))



# A FAILED FRAME'S STATUS AMONG CLOSE VERDICTS, AND A WRITE'S TIMER ON A REUSED TAG

def short_frame_sizes(b, nbytes, count):
    """count frame sizes of 4 and 8 bytes adding up to nbytes, in a seeded order."""
    eights = nbytes // 4 - count
    sizes = [8] * eights + [4] * (count - eights)
    b.rng.shuffle(sizes)
    return sizes


def failing_frame_among_short(b, early):
    # Write X (blocks of 88 and 84 bytes, 180 in all) sends 0+104, and later a last frame from 104
    # that ends 4 bytes past its count, or 4 bytes short of it. Write Y (four 64-byte blocks) sends
    # its 47 frames of 4 and 8 bytes around it, so that Y's verdicts follow X's failing one within
    # a few cycles. X must end COUNT_MISMATCH naming command 0 with residual 76, and none of its
    # failing frame may be written; Y must end good. Three rounds move the failing frame along Y.
    b.setup()
    for round_, split in enumerate((6, 16, 30)):
        x_tag, y_tag = 1 + 2 * round_, 2 + 2 * round_
        x = b.write_spec(x_tag, [[88, 84]])
        y = b.write_spec(y_tag, [[64] * 4])
        b.open(0, x)
        b.open(0, y)
        y_frames = y.frames(short_frame_sizes(b, y.byte_count, 47))

        if early:
            failing = f.data_frame(x_tag, 104, x.stream[104:176], last=True)
        else:
            failing = f.data_frame(x_tag, 104, x.stream[104:] + bytes(4), last=True)
        b.frame(0, f.data_frame(x_tag, 0, x.stream[:104]))
        b.frames(0, y_frames[:split])
        b.frame(0, failing)
        b.frames(0, y_frames[split:])
        b.wait_response(0, x_tag)
        b.wait_response(0, y_tag)
    b.finish()


@scenario("full", 400)
def write_fail_status_held(b):
    failing_frame_among_short(b, early=False)


@scenario("full", 400)
def write_fail_status_held_early(b):
    failing_frame_among_short(b, early=True)


def link_bytes(words):
    return 4 * len(words) + 12


def place_before_short(frames, inserted, reach):
    """Insert a write's four frames: the last just ahead of the first 4-byte data frame found
    after reach link bytes, the other three every other frame over the six before it."""
    sent, place = 0, 0
    while sent < reach:
        sent += link_bytes(frames[place])
        place += 1
    place = next(i for i in range(place, len(frames)) if frames[i][2] & 0xFFF == 4)
    out = frames[:place - 6]
    for k, words in enumerate(inserted[:3]):
        out += [words] + frames[place - 6 + 2 * k:place - 4 + 2 * k]
    return out + [inserted[3]] + frames[place:]


@scenario("full", 1000)
def write_fail_status_after_stop(b):
    # Six rounds of mixed traffic on both ports, each starting with the cache holding beo_stop for
    # 40 us, so that port A's frames wait behind the full staging and its decisions then follow
    # each other closely. Port A has two writes of 1,324 bytes (commands of 512 and 804-byte
    # blocks) whose last frame 1276+96 runs 48 bytes past the count, one placed about 3 KB into the
    # round and one about 7 KB in, and a third whose last frame 1276+44 ends 4 bytes short. Each
    # failing frame goes just ahead of a 4-byte frame of another write. All three must end
    # COUNT_MISMATCH naming command 1 with residual 48, with nothing of the failing frame written.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    sizes = [4, 8, 36, 68, 132, 260, 516, 1028]
    for round_ in range(6):
        base = 40 * round_
        frames = {}
        for port in (0, 1):
            lists = []
            for i in range(10):
                blocks = [[4 * int(16 * 2 ** b.rng.uniform(0, 5)) for _ in range(b.rng.randint(1, 2))]
                          for _ in range(b.rng.randint(1, 3))]
                if i in (3, 7):
                    b.open(port, b.read_spec(base + i, blocks))
                    continue
                spec = b.write_spec(base + i, blocks)
                b.open(port, spec)
                lists.append(spec.frames([b.rng.choice(sizes) for _ in range(6)]))
            runner = b.write_spec(base + 10, [[64, 64]])
            b.open(port, runner)
            lists.append(runner.frames([4]))
            frames[port] = b.interleave(port, lists, window=0)

        past = [b.write_spec(base + tag, [[512], [804]]) for tag in (20, 22)]
        early = b.write_spec(base + 21, [[512], [804]])
        for spec in past + [early]:
            b.open(0, spec)
        b.mark("A", "round%d" % round_)
        b.wait_mark("C", "round%d" % round_)
        b.emit("C", "stall", 40)

        merged = frames[0]
        for spec, reach in zip(past, (3000, 7000)):
            tail = f.data_frame(spec.tag, 1276, spec.stream[1276:] + bytes(48), last=True)
            merged = place_before_short(merged, spec.frames([516, 516, 244])[:3] + [tail], reach)
        tail = f.data_frame(early.tag, 1276, early.stream[1276:1320], last=True)
        merged = place_before_short(merged, early.frames([516, 516, 244])[:3] + [tail], 9000)
        b.frames(0, merged)
        b.frames(1, frames[1])
        for port in (0, 1):
            b.wait_all(port)
    b.finish()


@scenario("full", 600)
def exchange_timer_tag_reuse_read(b):
    # With EXCH_TIMEOUT at 40 us, a one-frame write on tag 1171 ends good and is acknowledged, and
    # 2 us later the tag opens a read of sixteen 4 KB blocks, which sends data for about 150 us. The
    # exchange timeout does not run for a read, so it must end good with all 65,600 bytes.
    b.setup(timeout_us=40, read_delay=(2000, 2000))
    write = b.write_spec(1171, [[256]])
    b.open(0, write)
    b.frames(0, write.frames())
    b.wait_response(0, 1171)
    b.wait_us(0, 2)
    b.open(0, b.read_spec(1171, [[4096] * 16]))
    b.finish()


@scenario("full", 1200)
def exchange_timer_tag_reuse_mixed(b):
    # EXCH_TIMEOUT at 120 us. On each port, two groups of eight tags write, and as soon as a
    # group's responses are in, its tags open reads of 0.5 to 36 KB, which run for longer than the
    # timeout while the other group writes. The second round reuses the read tags for writes, and
    # then for reads again. Every exchange must end good.
    b.setup(timeout_us=120, read_delay=(2000, 2000))
    sizes = [68, 260, 516, 1028, 2048]
    for round_ in range(2):
        for port in (0, 1):
            for group in (range(0, 8), range(8, 16)):
                tags = [tag + 100 * port for tag in group]
                lists = []
                for tag in tags:
                    blocks = [[4 * int(16 * 2 ** b.rng.uniform(0, 5)) for _ in range(b.rng.randint(1, 2))]
                              for _ in range(b.rng.randint(1, 3))]
                    spec = b.write_spec(tag, blocks)
                    b.open(port, spec)
                    lists.append(spec.frames([b.rng.choice(sizes) for _ in range(6)]))
                b.frames(port, b.interleave(port, lists))
                for tag in tags:
                    b.wait_response(port, tag)
                for tag in tags:
                    blocks = [[b.rng.choice([512, 1024, 2048, 4096]) for _ in range(b.rng.randint(1, 3))]
                              for _ in range(b.rng.randint(1, 3))]
                    b.open(port, b.read_spec(tag, blocks))
        for port in (0, 1):
            b.wait_all(port)
# LINK OUTAGE AFTER A HEADER ERROR OR A RETRAIN BY THE PEER

RETRAIN_LIMIT_US = 8.4      # out of ACTIVE after a retrain that needs no scan (Verification, Link outages)


def undisturbed_port_a(b):
    spec = b.write_spec(30, [[2044], [2044]])
    b.open(0, spec)
    b.frames(0, spec.frames())
    b.open(0, b.read_spec(31, [[1024] * 4]))


@scenario("full", 800)
def header_error_hunt(b):
    # Port B writes and reads while one 40-word data frame goes out with bit 25 of H0, a length
    # bit, flipped. The adapter must hunt and ask for both replays without leaving ACTIVE, and answer
    # every exchange within 4 us, the write whose last frame arrived just before the error included.
    b.setup()
    undisturbed_port_a(b)
    b.open(1, b.read_spec(20, [[1024] * 8]))
    before = b.write_spec(1, [[2044, 2044]])
    victim = b.write_spec(2, [[132]])
    after = [b.write_spec(3 + i, [[1020, 1020]]) for i in range(3)]
    for spec in [before, victim] + after:
        b.open(1, spec)
    b.open(1, b.read_spec(21, [[1024] * 4]))
    b.frames(1, before.frames())
    b.mark("B", "header_error")
    b.header_error(1, 25)
    b.frames(1, victim.frames())
    b.frames(1, b.interleave(1, [s.frames([1024]) for s in after], window=0))
    b.latency.append((1, 1, 4.0))
    b.link_minimum["front_end_B"] = dict(bulk_naks_in=1, priority_naks_in=1)
    for port in (0, 1):
        b.latency_last_copy.append((port, 4.0))
        b.watch_link(port, "header_error", 0, 0, 0.0)
    b.finish()


def false_header_write(b, tag, length, word, false_length, number):
    """A one-block write sent in one data frame, whose payload words word and word + 1 pass the
    header check as a legal bulk header of false_length words numbered number."""
    spec = b.write_spec(tag, [[length]])
    data = bytearray(spec.stream[:length])
    at = 4 * (word - 3)
    h0 = (1 << 30) | (false_length << 20) | number      # unit type 01, a bulk frame
    h0 |= crc.crc8(h0.to_bytes(4, "little") + data[at + 4:at + 8]) << 12
    data[at:at + 4] = h0.to_bytes(4, "little")
    spec.stream = f.write_stream(spec.blocks, lambda index, block: bytes(data))
    return spec


@scenario("full", 1200)
def header_error_false_header(b):
    # As header_error_hunt, with a data frame of 514 payload words whose words 300 and 301 pass as
    # a legal bulk header of 500 words. Its first copy goes out with a bad header check, so the
    # adapter's hunt finds that false header and its length runs over the header of the resend.
    # The adapter must take the resend, stay ACTIVE, and answer every exchange within 4 us of the
    # last copy of its last frame.
    b.setup()
    undisturbed_port_a(b)
    b.open(1, b.read_spec(20, [[1024] * 8]))
    before = b.write_spec(1, [[2044, 2044]])
    victim = false_header_write(b, 2, 2040, 300, 500, 3000)
    after = [b.write_spec(3 + i, [[1020, 1020]]) for i in range(3)]
    for spec in [before, victim] + after:
        b.open(1, spec)
    b.open(1, b.read_spec(21, [[1024] * 4]))
    b.frames(1, before.frames())
    b.mark("B", "header_error")
    b.header_error(1, 12)
    b.frames(1, victim.frames())
    b.frames(1, b.interleave(1, [s.frames([1024]) for s in after], window=0))
    b.latency.append((1, 1, 4.0))
    b.link_minimum["front_end_B"] = dict(bulk_naks_in=1, priority_naks_in=1)
    for port in (0, 1):
        b.latency_last_copy.append((port, 4.0))
        b.watch_link(port, "header_error", 0, 0, 0.0)
    b.finish()


def cut_round(b, first_tag, read_tag, mark, after_words, down_ns=None):
    b.open(1, b.read_spec(read_tag, [[1024] * 8]))
    specs = [b.write_spec(first_tag + i, [[2044, 2044]]) for i in range(3)]
    for spec in specs:
        b.open(1, spec)
    frames = b.interleave(1, [s.frames() for s in specs], window=0)
    b.frames(1, frames[:2])
    b.mark("B", mark)
    b.lose_lock(1, after_words, down_ns)
    b.frames(1, frames[2:])
    for spec in specs:
        b.wait_response(1, spec.tag)
    b.wait_us(1, 5)


@scenario("full", 800)
def peer_retrain_cut_frame(b):
    # Port B's front end retrains twice in the middle of a 2,048-byte data frame, which it cuts and
    # sends again after training. First its receiver loses the word boundary 200 words into the
    # frame and finds it again on the adapter's MARK, so the adapter must train once, with LOCKED.
    # Then the receiver drops out for 500 ns 40 words into a frame and comes back on its old
    # boundary, so the training and the frame sent again reach the adapter while the rest of the
    # cut frame is still due. The adapter's receiver keeps its alignment throughout and must never
    # send NOLOCK, and every exchange must end as the model says.
    b.setup()
    undisturbed_port_a(b)
    cut_round(b, 1, 20, "lost_boundary", 200)
    cut_round(b, 10, 21, "short_drop", 40, 500)
    b.watch_link(0, "lost_boundary", 0, 0, 0.0)
    b.watch_link(1, "lost_boundary", 1, 1, RETRAIN_LIMIT_US, until="short_drop")
    b.watch_link(1, "short_drop", 1, 1, RETRAIN_LIMIT_US)
    b.latency_last_copy.append((0, 4.0))
    b.finish()


# The interface gives status no allowance for a retrain, so a response due in one may take its
# 4 us plus the retrain bound.
RETRAIN_STATUS_US = 4.0 + RETRAIN_LIMIT_US


@scenario("full", 800)
def peer_retrain_cut_responses(b):
    # Port B opens six one-block writes of 64 to 124 bytes, a read of one 512-byte block and a
    # write of two 2,044-byte blocks, then sends the short writes' frames, with the read's block
    # among them, and the long write's first 2,048-byte frame. The front end's receiver loses its
    # word boundary 40 words into that frame, which it cuts with training and NOLOCK, so the
    # responses of the short writes and of the read are due while the adapter's receiver still
    # takes the training for the rest of the cut frame. Every other unit is shorter than 40 words,
    # so the cut always falls in the long frame. The long write's second frame follows 90 us later,
    # so no later response can draw a NAK for a response lost in that window.
    b.setup()
    shorts = [b.write_spec(1 + i, [[4 * b.rng.randint(16, 31)]]) for i in range(6)]
    held = b.write_spec(30, [[2044], [2044]])
    for spec in shorts + [held]:
        b.open(1, spec)
    b.emit("B", "wait_sent")
    for spec in shorts[:3]:
        b.frames(1, spec.frames())
    b.open(1, b.read_spec(20, [[512]]))
    for spec in shorts[3:]:
        b.frames(1, spec.frames())
    long_frames = held.frames([2048])
    b.frames(1, long_frames[:1])
    b.mark("B", "cut_frame")
    b.lose_lock(1, 40)
    b.wait_us(1, 90)
    b.frames(1, long_frames[1:])
    for tag in [spec.tag for spec in shorts] + [20]:
        b.latency.append((1, tag, RETRAIN_STATUS_US))
    b.latency.append((1, held.tag, 4.0))
    b.watch_link(1, "cut_frame", 1, 1, RETRAIN_LIMIT_US)
    b.finish()


# WRITE DATA THAT LOOKS LIKE TRAINING

TRAINING_WORDS = [0x00FF00FF, 0x000000FF, 0x00FF00FF]     # EYE, MARK, NOLOCK


def training_word_write(b, tag, block_lengths, repeat):
    """A write whose every block begins with EYE, MARK and NOLOCK, or repeats them throughout."""
    spec = b.write_spec(tag, block_lengths)
    rng = b.rng

    def block_data(index, block):
        words = [rng.randrange(1 << 32) for _ in range(block.length // 4)]
        for i in range(len(words) if repeat else 3):
            words[i] = TRAINING_WORDS[i % 3]
        return f.words_to_bytes(words)

    spec.stream = f.write_stream(spec.blocks, block_data)
    return spec


@scenario("full", 800)
def write_training_words(b):
    # Each port writes one 256-byte block in one frame whose data begins with EYE, MARK and NOLOCK,
    # between two short writes and two short reads. The words are data, so the adapter must not
    # train, and every response leaves within 4 us.
    b.setup()
    for port in (0, 1):
        actor = b.port_actor(port)
        # The adapter can still be finishing its last training sequence when the front end goes
        # ACTIVE, so the watch starts a little later.
        b.wait_us(port, 2)
        b.mark(actor, "%s_training_words" % actor)
        shorts = [b.write_spec(1 + i, [[128, 64]]) for i in range(2)]
        victim = training_word_write(b, 3, [[256]], repeat=False)
        for spec in shorts[:1] + [victim] + shorts[1:]:
            b.open(port, spec)
        for i in range(2):
            b.open(port, b.read_spec(10 + i, [[512]]))
        b.frames(port, shorts[0].frames([96]))
        b.frames(port, victim.frames())
        b.frames(port, shorts[1].frames([96]))
    for port in (0, 1):
        b.watch_link(port, "%s_training_words" % b.port_actor(port), 0, 0, 0.0)
        b.latency_all.append((port, 4.0))
        b.latency_last_copy.append((port, 4.0))
    b.finish()


@scenario("full", 1500)
def write_training_words_repeat(b):
    # Port A opens four writes of four 2,048-byte blocks whose data repeats EYE, MARK and NOLOCK,
    # and four reads of the same size, then sends the writes in 2,048-byte frames. No training is
    # allowed and every response leaves within 4 us.
    b.setup()
    b.wait_us(0, 2)
    b.mark("A", "training_words")
    writes = [training_word_write(b, 1 + i, [[2048] * 4], repeat=True) for i in range(4)]
    for i, spec in enumerate(writes):
        b.open(0, spec)
        b.open(0, b.read_spec(10 + i, [[2048] * 4]))
    for spec in writes:
        b.frames(0, spec.frames([2048]))
    b.watch_link(0, "training_words", 0, 0, 0.0)
    b.latency_all.append((0, 4.0))
    b.latency_last_copy.append((0, 4.0))
    b.finish()
# STATUS LATENCY BEHIND COMMAND-BLOCK BURSTS, AND DATA FRAMES ON A READ EXCHANGE

def timed_burst(b, port, specs, frame_sizes):
    """Every command block of the port back to back, then the writes' frames interleaved over all
    of them in windows of 16; every response is timed from its start point. frame_sizes holds a
    list of sizes for each write, used in turn."""
    for spec in specs:
        b.open(port, spec)
    writes = [spec.frames(sizes) for spec, sizes in zip(specs, frame_sizes) if spec.direction == f.WRITE]
    b.frames(port, b.interleave(port, writes))
    for spec in specs:
        b.latency.append((port, spec.tag, 4.0))


def small_writes(b, tags):
    # one to three commands of one or two blocks of 64 to 400 bytes, frames of 160 to 256 bytes
    specs, sizes = [], []
    for tag in tags:
        blocks = [[4 * b.rng.randint(16, 100) for _ in range(b.rng.randint(1, 2))]
                  for _ in range(b.rng.randint(1, 3))]
        specs.append(b.write_spec(tag, blocks))
        sizes.append([4 * b.rng.randint(40, 64) for _ in range(8)])
    return specs, sizes


@scenario("full", 1500)
def latency_block_burst(b):
    # Both ports open 64 writes at once and send their frames after the last command block. The
    # cache answers in 2 us and never stops the output bus.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    for port in (0, 1):
        timed_burst(b, port, *small_writes(b, sorted(b.rng.sample(range(2048), 64))))
    b.finish()


def start_burst_shapes(b, count):
    # Every fifth exchange is a small write of one block of 64 to 252 bytes in one frame. The
    # others are 40 % reads, one to six commands of one or two blocks of 64 bytes to 20 KB, and
    # write frames of 4 to 2,048 bytes.
    shapes = []
    for index in range(count):
        if index % 5 == 2:
            shapes.append((False, [[4 * b.rng.randint(16, 63)]], [2048]))
            continue
        read = b.rng.random() < 0.4
        blocks = [[4 * int(16 * 320 ** b.rng.random()) for _ in range(b.rng.randint(1, 2))]
                  for _ in range(b.rng.randint(1, 6))]
        sizes = [b.rng.choice([4, 64, 132, 516, 1024, 2048]) for _ in range(8)]
        shapes.append((read, blocks, sizes))
    return shapes


def start_burst(b, port, shapes):
    specs = [b.read_spec(tag, blocks) if read else b.write_spec(tag, blocks)
             for tag, (read, blocks, _) in enumerate(shapes)]
    timed_burst(b, port, specs, [sizes for _, _, sizes in shapes])
    return specs


START_EXCHANGES = 40


@scenario("full", 4000)
def latency_start_burst(b):
    # As at the start of traffic: both ports open 40 exchanges together, each port with the same
    # shapes at its own addresses
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    shapes = start_burst_shapes(b, START_EXCHANGES)
    for port in (0, 1):
        start_burst(b, port, shapes)
    b.finish()


@scenario("full", 6000)
def latency_start_burst_relock(b):
    # The same burst, then port B's clock stops for 15 us with nothing open. Once B is active
    # again both ports send their exchanges again under the same tags.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    shapes = start_burst_shapes(b, START_EXCHANGES)
    bursts = [start_burst(b, port, shapes) for port in (0, 1)]
    for port in (0, 1):
        b.wait_all(port)
    # the last acknowledgements must have closed their exchanges before the clock stops
    b.emit("B", "wait_us", 10)
    b.clock_loss(1)
    b.relock(1, after_us=15)
    b.mark("B", "B_relocked")
    b.wait_mark("A", "B_relocked")
    for port in (0, 1):
        timed_burst(b, port, bursts[port], [sizes for _, _, sizes in shapes])
    b.finish()


@scenario("full", 1500)
def read_data_frame_fails(b):
    # Reads of four 4 KB blocks, the cache answering in 2 us and the output bus never stopped.
    # A data frame on a read must fail it with COUNT_MISMATCH within 4 us of the frame's last
    # byte: right behind the command block, 1 us after its link ACK, after the first data frame
    # out, 18 us after it (about 14 us before the last), and 10 and 14 us after it behind a burst
    # of 64 command blocks that the port must take first.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    cases = [("behind", 2 * 4100 + 512, 2), ("acked", 300, 0), ("first", 4 * 4100, 3), ("late", 4100 + 64, 1),
             ("burst", 3 * 4100 + 4, 3), ("burst_late", 2 * 4100 + 2000, 2)]
    for port in (0, 1):
        actor = b.port_actor(port)
        for tag, (when, offset, command) in enumerate(cases, 1):
            ex = b.open(port, b.read_spec(tag, [[4096]] * 4), read_completes=False)
            if when == "acked":
                b.emit(actor, "wait_sent")
                b.emit(actor, "wait_us", 1)
            elif when != "behind":
                b.emit(actor, "wait_rframe", tag)
                b.emit(actor, "wait_us", {"first": 0, "late": 18, "burst": 10, "burst_late": 14}[when])
            burst = when.startswith("burst")
            if burst:
                specs, sizes = small_writes(b, range(100 * tag, 100 * tag + 64))
                for spec in specs:
                    b.open(port, spec)
            b.frame(port, f.data_frame(tag, offset, bytes(64)))
            assert ex.response["status"] == f.COUNT_MISMATCH and ex.response["command"] == command
            b.latency.append((port, tag, 4.0))
            if burst:
                b.frames(port, b.interleave(port, [spec.frames(s) for spec, s in zip(specs, sizes)]))
                for spec in specs:
                    b.latency.append((port, spec.tag, 4.0))
            b.wait_response(port, tag)
    b.finish(stale=(0, 1024))


@scenario("full", 600)
def count_mismatch_read_command(b):
    # Reads of three commands of one 256-byte block each (780 bytes with trailers), the cache
    # answering in 8 us. A data frame 1 us after each command block's link ACK fails its read with
    # COUNT_MISMATCH, naming the command holding the frame's first byte, or the last command for
    # a frame at or past the byte count.
    b.setup(read_delay=(8000, 8000))
    for port in (0, 1):
        actor = b.port_actor(port)
        for tag, (offset, command) in enumerate(((300, 1), (780, 2), (1024, 2), (100, 0)), 1):
            ex = b.open(port, b.read_spec(tag, [[256]] * 3), read_completes=False)
            b.emit(actor, "wait_sent")
            b.emit(actor, "wait_us", 1)
            b.frame(port, f.data_frame(tag, offset, bytes(64)))
            assert ex.response["status"] == f.COUNT_MISMATCH and ex.response["command"] == command
            b.latency.append((port, tag, 4.0))
            b.wait_response(port, tag)
    b.finish(stale=(0, 48))
# COMMAND-BLOCK BURSTS

@scenario("full", 3000)
def open_burst_rounds(b):
    # Five rounds a port of 64 writes opened together, each of one to three commands of one block
    # of 64 to 400 bytes, their frames of 160 to 256 bytes interleaved over all 64 in windows of
    # 16. The next round's blocks follow the last frames at once. Every response within 4 us of the
    # last byte of the exchange's last frame to arrive.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    for round_ in range(5):
        for port in (0, 1):
            actor = b.port_actor(port)
            specs = []
            if round_ == 2:
                b.mark(actor, "%s_burst" % actor)
            for i in range(64):
                blocks = [[4 * b.rng.randint(16, 100)] for _ in range(b.rng.randint(1, 3))]
                spec = b.write_spec(64 * round_ + i, blocks)
                b.open(port, spec)
                specs.append(spec)
                b.latency.append((port, 64 * round_ + i, 4.0))
            if round_ == 2:
                b.mark(actor, "%s_frames" % actor)
            sizes = [4 * b.rng.randint(40, 64) for _ in range(8)]
            b.frames(port, b.interleave(port, [s.frames(sizes) for s in specs]))
            if round_ == 2:
                b.mark(actor, "%s_round" % actor)
    for port in (0, 1):
        b.wait_all(port)
    b.finish()


# FRAMES BEHIND A FRAME WHOSE BLOCK IS NOT YET OPEN

def mixed_shape(b):
    # 40 % reads, one to six commands of one or two blocks of 64 bytes to 20 KB, write frames of
    # 4 to 2,048 bytes
    read = b.rng.random() < 0.4
    blocks = [[4 * int(16 * 320 ** b.rng.random()) for _ in range(b.rng.randint(1, 2))]
              for _ in range(b.rng.randint(1, 6))]
    sizes = [b.rng.choice([4, 64, 132, 516, 1024, 2048]) for _ in range(8)]
    return read, blocks, sizes


def behind(frames, tag, leader):
    """The frames with the given tag moved to right behind the first frame of the leader's tag."""
    moved = [w for w in frames if w[0] & 0x7FF == tag]
    rest = [w for w in frames if w[0] & 0x7FF != tag]
    at = next(i for i, w in enumerate(rest) if w[0] & 0x7FF == leader) + 1
    return rest[:at] + moved + rest[at:]


@scenario("full", 3000)
def latency_start_interleaved(b):
    # Port B starts 32 exchanges at once and sends each command block as the exchange is issued,
    # ahead of the data frames, which follow in shuffled windows of 16. Tag 354 is a write of one
    # 68-byte block issued sixth, and its frame follows right behind the 64-byte first frame of
    # tag 316, a 9,408-byte write issued last, whose block still waits behind the burst. Port A
    # carries the same shapes with its frames in issue order.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    shapes = [mixed_shape(b) for _ in range(32)]
    shapes[0] = (True, [[16384, 4096], [8192]], None)
    shapes[1] = (True, [[4096] * 2] * 3, None)
    shapes[2] = (True, [[20480]], None)
    shapes[5] = (False, [[68]], [2048])
    shapes[31] = (False, [[2348]] * 4, [64, 2048])
    tags = [400 + 2 * i for i in range(32)]
    tags[5], tags[31] = 354, 316
    for port in (0, 1):
        specs, writes = [], []
        for tag, (read, blocks, sizes) in zip(tags, shapes):
            spec = b.read_spec(tag, blocks) if read else b.write_spec(tag, blocks)
            specs.append(spec)
            if not read:
                writes.append(spec.frames(sizes))
            b.latency.append((port, tag, 4.0))
        frames = b.interleave(port, writes)
        if port == 1:
            first = next(w for w in frames if w[0] & 0x7FF == 316 and w[1] == 0)
            frames = [first] + [w for w in frames if w is not first]
            frames = behind(frames, 354, 316)
        b.issue_ahead(port, specs, frames)
    b.finish()


def round_shapes(b, count):
    # Every third exchange is a write of one block of 64 to 252 bytes in one frame. The others
    # are 40 % reads, one to eight commands of one or two blocks of 64 to 1,024 bytes, and write
    # frames of 4 to 2,048 bytes.
    shapes = []
    for index in range(count):
        if index % 3 == 2:
            shapes.append((False, [[4 * b.rng.randint(16, 63)]], [2048]))
            continue
        read = b.rng.random() < 0.4
        blocks = [[4 * round(16 * 16 ** b.rng.random()) for _ in range(b.rng.randint(1, 2))]
                  for _ in range(b.rng.randint(1, 8))]
        sizes = [4 * b.rng.randint(1, 512) for _ in range(8)]
        shapes.append((read, blocks, sizes))
    return shapes


@scenario("full", 3000)
def latency_interleaved_mixed_12(b):
    # Forty rounds of twelve exchanges started together on both ports, each round on fresh tags
    # once every exchange of the round before has its response. Each command block is sent as its
    # exchange is issued, ahead of the data frames. The front ends take the exchanges for data
    # newest first, one exchange's frames after another, shuffled in windows of 16, so the first
    # frames after a round's blocks often belong to blocks at the back of the burst. The cache
    # answers within 2 us and never stops the output bus. Every response within 4 us of its start
    # point.
    b.setup(timeout_us=100000, read_delay=(200, 2000))
    rounds, count = 40, 12
    tags = [b.rng.sample(range(2048), rounds * count) for _ in (0, 1)]
    for round_ in range(rounds):
        for port in (0, 1):
            specs, writes = [], []
            for tag, (read, blocks, sizes) in zip(tags[port][round_ * count:], round_shapes(b, count)):
                spec = b.read_spec(tag, blocks) if read else b.write_spec(tag, blocks)
                specs.append(spec)
                if not read:
                    writes.append(spec.frames(sizes))
                b.latency.append((port, tag, 4.0))
            if round_:
                for other in (0, 1):
                    b.wait_mark(b.lane_actor(port), "%s_round_%d" % (b.port_actor(other), round_))
            frames = [words for write in writes[::-1] for words in write]
            b.issue_ahead(port, specs, [frames[i] for i in window_order(len(frames), b.rng)])
        for port in (0, 1):
            b.wait_all(port)
            b.mark(b.port_actor(port), "%s_round_%d" % (b.port_actor(port), round_ + 1))
    b.finish()


@scenario("full", 1500)
def latency_open_burst_64(b):
    # Both ports open 64 writes together, each of one to three commands of one block of 64 to
    # 400 bytes, and then send their frames of 160 to 256 bytes interleaved over all 64 in
    # windows of 16. The front ends take the exchanges for data in their own order, port A at
    # random and port B newest first, so early frames belong to blocks at the back of the burst.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    for port in (0, 1):
        specs = []
        for tag in sorted(b.rng.sample(range(2048), 64)):
            blocks = [[4 * b.rng.randint(16, 100)] for _ in range(b.rng.randint(1, 3))]
            specs.append(b.write_spec(tag, blocks))
            b.open(port, specs[-1])
            b.latency.append((port, tag, 4.0))
        data_order = specs[::-1] if port else b.rng.sample(specs, len(specs))
        sizes = [4 * b.rng.randint(40, 64) for _ in range(8)]
        b.frames(port, b.interleave(port, [spec.frames(sizes) for spec in data_order]))
    b.finish()


def open_burst_small(b, count):
    # Both ports open count writes together, each of one command of one to three 64-byte blocks,
    # and then send their frames of 64 to 128 bytes interleaved over all of them in windows of 16,
    # port A taking the exchanges at random and port B newest first. Every response is timed.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    for port in (0, 1):
        specs = []
        for tag in sorted(b.rng.sample(range(2048), count)):
            specs.append(b.write_spec(tag, [[64] * b.rng.randint(1, 3)]))
            b.open(port, specs[-1])
            b.latency.append((port, tag, 4.0))
        data_order = specs[::-1] if port else b.rng.sample(specs, len(specs))
        sizes = [4 * b.rng.randint(16, 32) for _ in range(8)]
        b.frames(port, b.interleave(port, [spec.frames(sizes) for spec in data_order]))
    b.finish()


@scenario("full", 1500)
def latency_open_burst_64_small(b):
    open_burst_small(b, 64)


@scenario("full", 1500)
def latency_open_burst_32_small(b):
    open_burst_small(b, 32)


@scenario("full", 1500)
def latency_outbound_errors(b):
    # Port B reads while its front end rejects one of the adapter's bulk frames and the next two
    # copies of it. The second copy finds the NAK still outstanding, so each replay waits for the
    # front end's NAK repeat, and the bulk channel stands for about 66 us. Meanwhile a write of
    # one 76-byte block is checked, three reads follow it, and then a write whose frame goes out
    # ahead of the first write's frame. The responses travel on the priority channel, which the
    # replays do not stop, so both writes must still be answered within 4 us of their last byte.
    # Four rounds start the rejects at different frames.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    undisturbed_port_a(b)
    for round_ in range(4):
        tag = 100 * round_ + 1
        for read in (tag, tag + 1):
            b.open(1, b.read_spec(read, [[4096] * 4]))
        b.emit("B", "wait_rframe", tag)
        b.reject(1, round_, copies=2)
        b.emit("B", "wait_us", 12)
        b.mark("B", "replays_%d" % round_)
        checked = b.write_spec(tag + 10, [[76]])
        b.open(1, checked)
        for read in (tag + 2, tag + 3, tag + 4):
            b.open(1, b.read_spec(read, [[1024] * 4]))
        queued = b.write_spec(tag + 11, [[252]])
        b.open(1, queued)
        b.frames(1, queued.frames())
        b.frames(1, checked.frames())
        for write in (tag + 10, tag + 11):
            b.latency.append((1, write, 4.0))
        b.wait_all(1)
    b.finish()


@scenario("full", 1000)
def read_data_frame_mixed(b):
    # Port A: a read of one 120-byte block, whose cache responses are held, is sent a 64-byte data
    # frame right behind the first frame of the last of a burst of 40 writes, while reads and
    # writes of both ports run. The frame fails the read with COUNT_MISMATCH on command 0. The
    # cache releases the read 10 us after the frame is queued in the first round and 6 us in the
    # second. With at most eight units queued ahead of it, the frame's last byte is in less than
    # 2 us after it is queued, so the read cannot give its data to the link within 4 us of the
    # frame, and the failure must reach the front end within 4 us of the frame.
    b.setup(timeout_us=100000, read_delay=(2000, 2000))
    undisturbed_port_a(b)
    background = b.write_spec(40, [[2044]] * 3)
    b.open(1, background)
    b.open(1, b.read_spec(41, [[4096]] * 2))
    b.frames(1, background.frames([1024]))
    for round_, release_us in enumerate((10, 6)):
        b.open(0, b.read_spec(32 + round_, [[2048]] * 2))
        tag = 37 + round_
        b.emit("C", "hold_reads", ctx(0, tag))
        read = b.open(0, b.read_spec(tag, [[120]]), read_completes=False)
        b.emit("A", "wait_sent")
        b.emit("A", "wait_us", 1)
        specs, sizes = small_writes(b, range(100 + 50 * round_, 140 + 50 * round_))
        for spec in specs:
            b.open(0, spec)
        frames = b.interleave(0, [spec.frames(s) for spec, s in zip(specs, sizes)])
        first = next(w for w in frames if w[0] & 0x7FF == specs[-1].tag and w[1] == 0)
        frames = [first] + [w for w in frames if w is not first]
        b.frames(0, frames[:1])
        b.frame(0, f.data_frame(tag, 0, bytes(64)))
        assert read.response["status"] == f.COUNT_MISMATCH and read.response["command"] == 0
        b.mark("A", "read_frame_%d" % round_)
        b.latency.append((0, tag, 4.0))
        b.frames(0, frames[1:])
        b.wait_mark("C", "read_frame_%d" % round_)
        b.emit("C", "wait_us", release_us)
        b.emit("C", "release_reads", ctx(0, tag))
        b.wait_all(0)
    b.finish(stale=(0, 8))


@scenario("full")
def gap_window_parked_frame(b):
    # Write tag 1's missing frame 3 is the 16th data frame after its last one on the link, so it
    # is in time. Ahead of that last frame, tag 13's frame arrives while its block waits behind
    # three other blocks, so the adapter holds it back while the frames behind pass it.
    b.setup()
    first = b.write_spec(1, [[256] * 4])
    others = [b.write_spec(2 + i, [[256] * 5]) for i in range(3)]
    b.open(0, first)
    for spec in others:
        b.open(0, spec)
    b.wait_us(0, 5)
    frames = first.frames([260])
    b.frames(0, [frames[0], frames[1]])
    burst = [b.write_spec(10 + i, [[64]]) for i in range(4)]
    for spec in burst:
        b.open(0, spec)
    b.frames(0, burst[3].frames([68]))
    b.frames(0, [frames[3]])
    b.frames(0, b.interleave(0, [spec.frames([260]) for spec in others], window=0))
    b.frames(0, [frames[2]])
    for spec in burst[:3]:
        b.frames(0, spec.frames([68]))
    b.finish()


# GAP WINDOW IN LINK ORDER, WITH SEVERAL PARKED FRAMES

def parked_ahead_of_last(b, first, parked=2, bad_copy=None):
    """Port A: tag 1 and three writes of five 260-byte frames are opened ahead. The front end
    sends tag 1's first two frames, six one-block write blocks (tags 10 to 15), the 68-byte frames
    of the newest blocks, as many as parked says and newest first, which arrive while their blocks
    wait behind the others, and tag 1's last frame. It returns tag 1's frames, the one-block writes whose frames
    are still to send, and the 15 frames of the other writes, to be sent next. With bad_copy the
    window frame of that index first goes out with a bad frame CRC, and the front end sends
    nothing behind it until its copy sent again is acknowledged."""
    others = [b.write_spec(2 + i, [[256] * 5]) for i in range(3)]
    b.open(0, first)
    for spec in others:
        b.open(0, spec)
    b.emit("A", "wait_sent")
    frames = first.frames([260])
    burst = [b.write_spec(10 + i, [[64]]) for i in range(6)]
    if bad_copy is not None:
        # bulk units from here: two frames of tag 1, the blocks, the parked frames, the last frame
        b.inject(0, "crc", 2 + len(burst) + parked + 1 + bad_copy)
    b.frames(0, frames[:2])
    for spec in burst:
        b.open(0, spec)
    for spec in reversed(burst[len(burst) - parked:]):
        b.frames(0, spec.frames([68]))
    b.frames(0, frames[-1:])
    window = b.interleave(0, [spec.frames([260]) for spec in others], window=0)
    return frames, burst[:len(burst) - parked], window


def gap_window_16th(b, parked):
    b.setup()
    first = b.write_spec(1, [[256] * 4])
    frames, waiting, window = parked_ahead_of_last(b, first, parked)
    b.frames(0, window)
    b.frames(0, frames[2:3])
    assert b.model.open[0][1].response["status"] == f.GOOD
    for spec in waiting:
        b.frames(0, spec.frames([68]))
    b.latency.append((0, 1, 4.0))
    b.finish()


@scenario("full")
def gap_window_parked_16th(b):
    # Two frames are parked ahead of tag 1's last frame, and tag 1's missing frame 3 is exactly
    # the 16th data frame after the last on the link, so tag 1 must end GOOD.
    gap_window_16th(b, parked=2)


@scenario("full")
def gap_window_parked_three_16th(b):
    # the same with three frames parked
    gap_window_16th(b, parked=3)


@scenario("full")
def gap_window_parked_17th(b):
    # The same with tag 1 of five frames: after the 15 frames of the other writes, tag 1's frame 4
    # is the 16th data frame after the last, and tag 1 must end GAP, timed from that frame's last
    # byte. The front end pauses for 20 us before that frame, so a GAP declared earlier is timed
    # from the last frame and misses, and again before the missing frame 3, which follows as the
    # 17th and is dropped.
    b.setup()
    first = b.write_spec(1, [[256] * 5])
    frames, waiting, window = parked_ahead_of_last(b, first)
    b.frames(0, window)
    b.wait_us(0, 20)
    before = len(b.model.writes)
    b.frames(0, frames[3:4])
    response = b.model.open[0][1].response
    assert response["status"] == f.GAP and response["residual"] == (780, 780)
    # The interface does not say whether the frame that proves a gap has its own writes released
    # or is dropped with its exchange, so either is taken.
    for write in b.model.writes[before:]:
        write["must"] = False
    b.lower["DROPPED_A"], b.upper["DROPPED_A"] = 1, 2
    b.wait_us(0, 20)
    b.frames(0, frames[2:3])
    for spec in waiting:
        b.frames(0, spec.frames([68]))
    b.latency.append((0, 1, 4.0))
    b.finish()


def gap_window_bad_copy(b, parked):
    b.setup()
    first = b.write_spec(1, [[256] * 4])
    frames, waiting, window = parked_ahead_of_last(b, first, parked, bad_copy=7)
    b.frames(0, window[:8])
    b.emit("A", "wait_sent")
    b.frames(0, window[8:])
    b.frames(0, frames[2:3])
    assert b.model.open[0][1].response["status"] == f.GOOD
    for spec in waiting:
        b.frames(0, spec.frames([68]))
    b.latency.append((0, 1, 4.0))
    b.finish()


@scenario("full")
def gap_window_parked_bad_copy(b):
    # gap_window_parked_16th with the eighth of the 15 frames between tag 1's last frame and its
    # missing frame sent first with a bad frame CRC and then again. The bad copy is not a good data
    # frame, so the missing frame is still the 16th and tag 1 must end GOOD.
    gap_window_bad_copy(b, parked=2)


@scenario("full")
def gap_window_bad_copy_16th(b):
    # the same with no frame parked, so that only the bad copy could move the window
    gap_window_bad_copy(b, parked=0)


# GAP WINDOW, A TAG'S FRAME PARKED AS ITS PARKED FRAME LEAVES

def stale_park_round(b, tags, size, ahead=16, between=8):
    """One round on port A, all tags fresh: ahead one-block writes, the target write of one 256-byte
    block, its second piece P of size bytes (parked behind the target's block), between one-block
    write blocks, a late one-block write whose first piece Z is parked behind its own block, the
    target's first piece C, and the first pieces of the ahead writes. The command unit falls behind
    on the blocks, so the target's block is taken near the moment C arrives, and the blocks between
    hold Z while the ahead writes' pieces pass. C is the second good data frame after P, so the
    target must end GOOD whatever the adapter parks."""
    passers = [b.write_spec(next(tags), [[64]]) for _ in range(ahead)]
    target = b.write_spec(next(tags), [[256]])
    blocks = [b.write_spec(next(tags), [[64]]) for _ in range(between)]
    late = b.write_spec(next(tags), [[64]])
    pieces = target.frames([4, size, 260])
    passer_pieces = [spec.frames([4, 64]) for spec in passers]
    late_pieces = late.frames([4, 64])

    for spec in passers:
        b.open(0, spec)
    b.open(0, target)
    b.frames(0, pieces[1:2])
    for spec in blocks:
        b.open(0, spec)
    b.open(0, late)
    b.frames(0, late_pieces[:1])
    b.frames(0, pieces[:1])
    b.frames(0, [p[0] for p in passer_pieces])

    b.emit("A", "wait_sent")
    b.wait_us(0, 2)
    b.frames(0, pieces[2:])
    b.latency.append((0, target.tag, 4.0))
    b.frames(0, late_pieces[1:])
    b.frames(0, [p[1] for p in passer_pieces])
    for spec in blocks:
        b.frames(0, spec.frames([68]))
    assert b.model.open[0][target.tag].response["status"] == f.GOOD
    b.wait_all(0)
    b.wait_us(0, 2)


@scenario("full", 3000)
def gap_window_stale_park(b):
    # Two sweeps of stale_park_round, with 16 and then 17 blocks ahead of the target's, the target's
    # second piece 4 to 120 bytes long, so that its first piece reaches the dispatch a link word
    # later in each round. In some rounds of each sweep it arrives in the cycle after the second
    # piece has left the block queue, and every target must still end GOOD.
    b.setup(ports=(0,))
    tags = iter(range(1, 2048))
    for ahead in (16, 17):
        for size in range(4, 124, 4):
            stale_park_round(b, tags, size, ahead)
    b.finish()
