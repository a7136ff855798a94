import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import shaper_model as m  # noqa: E402

FASTEST = m.rate_code(255, 15)
CASES = ROOT / "tests" / "cases"
REPLAY = ROOT / "tests" / "replay_trace.py"


def open_upper_nodes(partition, rate=FASTEST, burst=0xFF):
    for node in partition.subscriber_nodes + partition.class_nodes + [partition.port_node]:
        node.committed_rate = node.excess_rate = rate
        node.committed_burst = node.excess_burst = burst


def leaf_setup(partition, leaf, committed_rate=0, excess_rate=0, committed_burst=0,
               excess_burst=0, adjustment=0, subscriber=0):
    partition.set_profile(leaf, m.LeafProfile(committed_rate, excess_rate, committed_burst,
                                              excess_burst, adjustment, subscriber))


def snapshot(partition):
    nodes = [(n.committed, n.excess, n.timestamp)
             for n in partition.subscriber_nodes + partition.class_nodes + [partition.port_node]]
    return list(partition.word_a), list(partition.word_b), list(partition.profile), nodes


# RATE CODE
def test_rate_code_extremes():
    assert m.encode_rate(64e3) == m.rate_code(32, 0)
    assert abs(m.rate_bits_per_second(m.encode_rate(64e3)) / 64e3 - 1) < 0.03

    ten_gig = m.encode_rate(10e9)
    assert m.rate_fields(ten_gig) == (150, 15)
    assert m.rate_units_per_cycle(ten_gig) == 150
    assert m.rate_bits_per_second(ten_gig) == pytest.approx(10e9)

    assert m.rate_units_per_cycle(FASTEST) == 255
    assert 16.9e9 < m.rate_bits_per_second(FASTEST) < 17.1e9

    smallest = m.rate_code(1, 0)
    assert m.cumulative_credit(smallest, 32767) == 0
    assert m.cumulative_credit(smallest, 32768) == 1
    assert m.cumulative_credit(FASTEST, m.TIME_MASK) == 255 * m.TIME_MASK
    assert m.period_credit(ten_gig) == 150 * m.TIME_PERIOD


def test_cumulative_floor_values():
    code = m.rate_code(77, 3)
    for t in (0, 1, 53, 54, 4095, 99999, m.TIME_MASK):
        assert m.cumulative_credit(code, t) == (77 * 8 * t) // 32768


# REFILL
def test_refill_additivity_low_rate():
    # 5 Mb/s earns 0.075 unit a cycle, so an update every 9 cycles must not
    # lose the fraction each time.
    code = m.encode_rate(5e6)
    assert m.refill(code, 0, 9) == 0

    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 3, committed_rate=code, committed_burst=0xFF)
    steps = 10000
    for step in range(1, steps + 1):
        assert not partition.descriptor(3, 0, 0, 9 * step).held
    committed, _, timestamp = partition.leaf_credits(3)

    assert timestamp == 9 * steps
    assert committed == m.refill(code, 0, 9 * steps)
    assert committed >= int(m.rate_units_per_cycle(code) * 9 * steps) - 1


def test_refill_wraps_across_period():
    code = m.rate_code(201, 9)
    start = m.TIME_PERIOD - 100
    continuous = (201 * 2 ** 9 * (m.TIME_PERIOD + 50)) // 2 ** 15 - (201 * 2 ** 9 * start) // 2 ** 15
    assert m.refill(code, start, 50) == continuous

    times = [start, m.TIME_PERIOD - 7, m.TIME_PERIOD - 1, 0, 1, 13, 50]
    chained = sum(m.refill(code, a, b) for a, b in zip(times, times[1:]))
    assert chained == continuous

    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 9, excess_rate=code, excess_burst=0xFF)
    partition.set_leaf_credits(9, 0, -200000, start)
    for t in times[1:]:
        partition.descriptor(9, 0, 0, t)
    assert partition.leaf_credits(9)[1] == -200000 + continuous


def test_refill_is_capped_by_bound():
    code = m.rate_code(255, 15)
    assert m.refill_credit(0, code, 3, 0, 100000) == 3 * 2048
    assert m.refill_credit(-5000, m.rate_code(0, 0), 3, 0, 100000) == -5000
    assert m.bound(0xFF) == 522240


def test_bound_lowering():
    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 1, committed_rate=FASTEST, committed_burst=10)
    partition.descriptor(1, 0, 0, 3000)
    assert partition.leaf_credits(1)[0] == 10 * 2048

    leaf_setup(partition, 1, committed_rate=FASTEST, committed_burst=2)
    assert partition.leaf_credits(1)[0] == 10 * 2048
    partition.descriptor(1, 0, 0, 3000)
    assert partition.leaf_credits(1)[0] == 2 * 2048

    subscriber = partition.subscriber_nodes[0]
    assert subscriber.committed == 522240
    partition.write(m.LOCAL_SUBSCRIBER + 1, 0x0000FF05)
    partition.descriptor(1, 0, 0, 3000)
    assert subscriber.committed == 5 * 2048
    assert subscriber.excess == 522240

    partition.write(m.LOCAL_PORT_NODE + 2, 0x0007FFFF)
    assert partition.port_node.committed == 524287
    partition.descriptor(1, 0, 0, 3001)
    assert partition.port_node.committed == 522240


# DEBIT
def test_most_negative_credit():
    partition = m.Partition()
    open_upper_nodes(partition)
    subscriber = partition.subscriber_nodes[0]
    subscriber.committed_rate = subscriber.committed_burst = 0
    leaf_setup(partition, 2, adjustment=127, excess_burst=0xFF, excess_rate=FASTEST)

    result = partition.descriptor(2, m.LEN_MASK, 0, 3000)
    assert (result.held, result.color) == (0, 0)
    assert m.debit_amount(m.LEN_MASK, 127) == 264160
    assert partition.leaf_credits(2)[0] == -264160
    assert subscriber.committed == -264160
    assert partition.read(m.LOCAL_SUBSCRIBER + 2) == 0xFFFBF820
    assert partition.read(m.LOCAL_WORD_A + 2) >> 16 == 0xBF82
    assert partition.read(m.LOCAL_WORD_B + 2) >> 8 & 0xF == 0

    result = partition.descriptor(2, m.LEN_MASK, 0, 3000)
    assert (result.held, result.color) == (0, 1)
    assert partition.leaf_credits(2)[1] == 522240 - 264160
    assert subscriber.excess == 522240 - 264160

    assert m.debit_amount(10, -128) == 0
    assert m.to_signed(m.credit_field(-264160), 20) == -264160


def test_deficit_needs_both_buckets_negative():
    assert not m.in_deficit(-1, 0)
    assert not m.in_deficit(0, -1)
    assert m.in_deficit(-1, -1)
    assert m.debit(0, -5, 16) == (-16, -5, True)
    assert m.debit(-1, 7, 16) == (-1, -9, False)


def test_color_and_debit_per_node():
    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 4, committed_burst=0xFF, committed_rate=FASTEST)
    partition.descriptor(4, 0, 0, 5000)

    result = partition.descriptor(4, 100, 0, 5000)
    assert (result.held, result.color, result.level) == (0, 0, 0)
    assert partition.class_nodes[0].committed == 522240 - 1600

    partition.class_nodes[0].committed = -1
    result = partition.descriptor(4, 100, 0, 5000)
    assert (result.held, result.color) == (0, 1)
    assert partition.class_nodes[0].committed == -1
    assert partition.class_nodes[0].excess == 522240 - 1600
    assert partition.subscriber_nodes[0].committed == 522240 - 3200
    assert partition.leaf_credits(4)[0] == 522240 - 3200


def test_refused_frame_debits_nothing():
    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 6, committed_rate=m.rate_code(100, 4), committed_burst=0xFF)
    partition.set_leaf_credits(6, 1000, 0, 10)
    partition.subscriber_nodes[0].committed = -10
    partition.subscriber_nodes[0].excess = -10
    partition.subscriber_nodes[0].committed_rate = 0
    partition.subscriber_nodes[0].excess_rate = 0

    result = partition.descriptor(6, 64, 0, 2000)
    assert (result.held, result.color, result.level) == (1, 0, m.LEVEL_SUBSCRIBER)
    committed, excess, timestamp = partition.leaf_credits(6)
    assert committed == 1000 + m.refill(m.rate_code(100, 4), 10, 2000)
    assert (excess, timestamp) == (0, 2000)
    assert (partition.subscriber_nodes[0].committed, partition.subscriber_nodes[0].timestamp) == (-10, 2000)
    assert partition.port_node.committed == 255 * 2000


@pytest.mark.parametrize("levels, expected", [
    ((0,), 0), ((1,), 1), ((2,), 2), ((3,), 3), ((0, 2), 2), ((0, 1), 1), ((1, 3), 3), ((0, 1, 2, 3), 3),
], ids=["leaf", "subscriber", "class", "port", "leaf_class", "leaf_subscriber", "subscriber_port", "all"])
def test_level_codes(levels, expected):
    partition = m.Partition()
    open_upper_nodes(partition, rate=0)
    leaf_setup(partition, 8, subscriber=5)
    partition.subscriber_nodes[5].class_index = 2
    nodes = {1: partition.subscriber_nodes[5], 2: partition.class_nodes[2], 3: partition.port_node}
    for level in levels:
        if level == 0:
            partition.set_leaf_credits(8, -1, -1, 0)
        else:
            nodes[level].committed = nodes[level].excess = -1

    result = partition.descriptor(8, 64, 0, 10)
    assert (result.held, result.color, result.level) == (1, 0, expected)


def test_subscriber_index_modulo():
    partition = m.Partition(subscribers=12)
    open_upper_nodes(partition)
    leaf_setup(partition, 0, subscriber=29, committed_burst=1, committed_rate=FASTEST)
    partition.subscriber_nodes[5].committed = partition.subscriber_nodes[5].excess = -1
    partition.subscriber_nodes[5].committed_rate = partition.subscriber_nodes[5].excess_rate = 0
    assert partition.descriptor(0, 0, 0, 1).level == m.LEVEL_SUBSCRIBER


# HOLD STATE
def test_hold_state_machine():
    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 7, committed_rate=m.rate_code(128, 12), committed_burst=1)
    partition.set_leaf_credits(7, -100, -1, 0)

    assert partition.descriptor(7, 64, 1, 0).held == 1
    assert partition.hold[7] == m.HELD

    result = partition.descriptor(7, 64, 1, 100)
    assert (result.held, result.level) == (1, 0)
    assert partition.hold[7] == m.HELD
    committed, _, timestamp = partition.leaf_credits(7)
    assert (committed, timestamp) == (-100 + 1600, 100)

    release = partition.check(7, 101)
    assert release == m.Result("release", 7)
    assert partition.hold[7] == m.AWAIT
    assert partition.check(7, 102) is None

    result = partition.descriptor(7, 64, 0, 102)
    assert (result.held, result.level) == (1, 0)
    assert partition.hold[7] == m.AWAIT

    result = partition.descriptor(7, 64, 1, 103)
    assert (result.held, result.color) == (0, 0)
    assert partition.hold[7] == m.OPEN

    assert partition.descriptor(7, 64, 1, 104).held == 0
    assert partition.hold[7] == m.OPEN


def test_retry_refused_goes_back_to_held():
    partition = m.Partition()
    open_upper_nodes(partition)
    leaf_setup(partition, 7)
    partition.hold[7] = m.AWAIT
    partition.port_node.committed = partition.port_node.excess = -1
    partition.port_node.committed_rate = partition.port_node.excess_rate = 0

    result = partition.descriptor(7, 64, 1, 5)
    assert (result.held, result.level) == (1, m.LEVEL_PORT)
    assert partition.hold[7] == m.HELD


# CHECKS
def test_checks_write_nothing():
    partition = m.Partition()
    open_upper_nodes(partition)
    code = m.encode_rate(50e6)
    leaf_setup(partition, 11, committed_rate=code, committed_burst=0xFF)
    leaf_setup(partition, 12, committed_rate=code, committed_burst=0xFF, subscriber=1)
    partition.descriptor(11, 1500, 0, 0)
    partition.descriptor(11, 1500, 0, 1)
    partition.descriptor(11, 1500, 0, 2)
    assert partition.hold[11] == m.HELD
    partition.write(m.LOCAL_WORD_B + 12, 0x0000000F)
    before = snapshot(partition)

    # A held low-rate leaf checked every cycle must be released when one check would release it.
    committed, excess, timestamp = partition.leaf_credits(11)
    assert excess < 0
    expected = next(t for t in range(3, 200000) if m.refill_credit(committed, code, 0xFF, timestamp, t) >= 0)
    released = None
    for t in range(3, 200000):
        assert partition.check(12, t) is None
        if partition.check(11, t) is not None:
            released = t
            break
    assert released == expected
    assert snapshot(partition) == before
    assert partition.hold[11] == m.AWAIT


# AGING
def random_partition(seed):
    generator = random.Random(seed)
    partition = m.Partition()
    for node in partition.subscriber_nodes + partition.class_nodes + [partition.port_node]:
        node.committed_rate = generator.randrange(0x400, 0x1000)
        node.excess_rate = generator.randrange(0x400, 0x1000)
        node.committed_burst = generator.randrange(1, 256)
        node.excess_burst = generator.randrange(1, 256)
        node.class_index = generator.randrange(4)
    for leaf in range(16):
        leaf_setup(partition, leaf, generator.randrange(0x300, 0xD00), generator.randrange(0x300, 0xD00),
                   generator.randrange(256), generator.randrange(256), generator.randrange(-128, 128),
                   generator.randrange(32))
    return partition


def test_aging_is_invisible():
    plain = random_partition(1)
    aged = random_partition(1)
    generator = random.Random(2)
    t = m.TIME_PERIOD - 300000
    plain_results = []
    aged_results = []

    for _ in range(3000):
        gap = generator.randrange(0, 1500)
        offsets = sorted(generator.randrange(0, gap + 1) for _ in range(generator.randrange(0, 5)))
        for offset in offsets:
            if generator.random() < 0.5:
                aged.age_next(t + offset)
            else:
                aged.aging(generator.randrange(aged.aging_nodes()), t + offset)
        t += gap
        leaf = generator.randrange(16)
        if generator.random() < 0.2:
            plain_results.append(plain.check(leaf, t))
            aged_results.append(aged.check(leaf, t))
        else:
            length = generator.randrange(0, 2000)
            retry = generator.randrange(2)
            plain_results.append(plain.descriptor(leaf, length, retry, t))
            aged_results.append(aged.descriptor(leaf, length, retry, t))

    assert t > m.TIME_PERIOD
    assert aged_results == plain_results
    assert {r.held for r in plain_results if r} == {0, 1}
    assert {r.color for r in plain_results if r} == {0, 1}
    assert any(r and r.kind == "release" for r in plain_results)
    for leaf in range(16):
        assert aged.refilled_path(leaf, t) == plain.refilled_path(leaf, t)


def test_aging_writes_back_node():
    partition = m.Partition()
    leaf_setup(partition, 0, committed_rate=FASTEST, committed_burst=1)
    partition.write(m.LOCAL_WORD_B + 0, 0x00000007)
    partition.aging(0, 500)
    assert partition.leaf_credits(0) == (2048, 0, 500)
    assert partition.read(m.LOCAL_WORD_B + 0) & 0xF == 0

    partition.port_node.committed_rate = FASTEST
    partition.port_node.committed_burst = 0xFF
    partition.aging(m.LEAVES + partition.subscribers + m.CLASSES, 1000)
    assert (partition.port_node.committed, partition.port_node.timestamp) == (255000, 1000)
    assert partition.hold == [m.OPEN] * m.LEAVES


# REGISTERS
def test_leaf_profile_halves():
    partition = m.Partition()
    partition.write(m.LOCAL_PROFILE_LO + 17, 0x12345678)
    partition.write(m.LOCAL_PROFILE_HI + 17, 0xFFFFFFFF)
    assert partition.read(m.LOCAL_PROFILE_LO + 17) == 0x12345678
    assert partition.read(m.LOCAL_PROFILE_HI + 17) == 0x001FFFFF
    partition.write(m.LOCAL_PROFILE_LO + 17, 0xCAFEF00D)
    assert partition.read(m.LOCAL_PROFILE_HI + 17) == 0x001FFFFF
    partition.write(m.LOCAL_PROFILE_HI + 17, 0x0013FF80)
    assert partition.read(m.LOCAL_PROFILE_LO + 17) == 0xCAFEF00D

    profile = partition.leaf_profile(17)
    assert profile == m.LeafProfile(0x00D, 0xFEF, 0xCA, 0x80, -1, 19)
    assert m.LeafProfile.unpack(profile.pack()) == profile


def test_leaf_word_round_trip():
    partition = m.Partition()
    partition.write(m.LOCAL_WORD_A + 200, 0x8000FFFF)
    partition.write(m.LOCAL_WORD_B + 200, 0xABCDE5A3)
    assert partition.read(m.LOCAL_WORD_A + 200) == 0x8000FFFF
    assert partition.read(m.LOCAL_WORD_B + 200) == 0xABCDE5A3
    assert partition.leaf_credits(200) == (-524288 + 5, -16 + 10, 0xABCDE)

    for committed, excess in ((-264160, 522240), (-1, 0), (123457, -98765)):
        word_a = m.pack_word_a(committed, excess)
        word_b = m.pack_word_b(77, committed, excess)
        assert m.unpack_leaf_words(word_a, word_b) == (committed, excess, 77)
        assert word_b & 0xF == 0


def test_node_fields():
    partition = m.Partition()
    subscriber = m.LOCAL_SUBSCRIBER + 8 * 15
    partition.write(subscriber + 0, 0xFFFFFFFF)
    partition.write(subscriber + 1, 0xFFFFFFFF)
    partition.write(subscriber + 2, 0x00080000)
    partition.write(subscriber + 3, 0xFFFFFFFF)
    partition.write(subscriber + 4, 0xFFFFFFFF)
    for field in (5, 6, 7):
        partition.write(subscriber + field, 0xFFFFFFFF)
    assert [partition.read(subscriber + f) for f in range(8)] == [
        0x0FFF0FFF, 0x0003FFFF, 0xFFF80000, 0xFFFFFFFF, 0x000FFFFF, 0, 0, 0]
    node = partition.subscriber_nodes[15]
    assert (node.committed, node.excess, node.class_index) == (-524288, -1, 3)

    partition.write(subscriber + 2, 0x0007FFFF)
    assert partition.read(subscriber + 2) == 0x0007FFFF

    partition.write(m.LOCAL_CLASS + 8 * 3 + 1, 0xFFFFFFFF)
    partition.write(m.LOCAL_PORT_NODE + 3, 0x000FFFF0)
    assert partition.read(m.LOCAL_CLASS + 8 * 3 + 1) == 0x0000FFFF
    assert partition.read(m.LOCAL_PORT_NODE + 3) == 0xFFFFFFF0
    assert partition.port_node.excess == -16


def test_subscriber_window_follows_parameter():
    small = m.Partition(subscribers=16)
    large = m.Partition(subscribers=32)
    address = m.LOCAL_SUBSCRIBER + 8 * 16
    small.write(address, 0x123)
    large.write(address, 0x123)
    assert small.read(address) == 0
    assert large.read(address) == 0x123


def test_hold_and_interval_registers():
    partition = m.Partition()
    partition.hold[0] = m.HELD
    partition.hold[33] = m.AWAIT
    partition.hold[255] = m.HELD
    assert partition.read(m.LOCAL_HELD + 0) == 1
    assert partition.read(m.LOCAL_HELD + 7) == 1 << 31
    assert partition.read(m.LOCAL_AWAIT + 1) == 2
    partition.write(m.LOCAL_HELD + 0, 0)
    partition.write(m.LOCAL_AWAIT + 1, 0)
    assert partition.hold[0] == m.HELD and partition.hold[33] == m.AWAIT

    assert partition.read(m.LOCAL_CHECK_INTERVAL) == 256
    partition.write(m.LOCAL_CHECK_INTERVAL, 0x12345678)
    assert partition.read(m.LOCAL_CHECK_INTERVAL) == 0x5678

    for local in (0x0545, 0x0547, 0x0520, 0x0610, 0x0701, 0x0800, 0x1FFF):
        partition.write(local, 0xFFFFFFFF)
        assert partition.read(local) == 0


def test_top_registers_and_decode():
    top = m.Top()
    assert top.read(0x0000) == 0x53485001
    assert top.read(0x0002) == 1800
    assert top.read(0x0003) == 1
    top.write(0x0001, 0xFFFFFFFE)
    top.advance(3)
    assert top.read(0x0001) == 1
    top.write(0x0002, 0xABCD1234)
    assert top.read(0x0002) == 0x1234
    top.write(0x0000, 5)
    assert top.read(0x0000) == 0x53485001
    for address in (0x0004, 0x3FFF, 0x4800, 0x7FFF):
        top.write(address, 0xFFFFFFFF)
        assert top.read(address) == 0

    for port in range(4):
        top.write(0x8000 | port << 13 | 0x0200 + port, 0x100 + port)
    for port in range(4):
        assert top.ports[port].word_a[port] == 0x100 + port
        assert top.read(0x8000 | port << 13 | 0x0200 + port) == 0x100 + port
        assert top.ports[port ^ 1].word_a[port] == 0


def test_oam_counters():
    top = m.Top()
    open_upper_nodes(top.ports[2])
    top.ports[2].set_profile(9, m.LeafProfile(committed_rate=FASTEST, committed_burst=0xFF, adjustment=-20))
    top.write(0x4000 + 0x200 * 2 + 0x100 + 9, 0xFFFFFF00)

    assert not top.descriptor(2, 9, 0x200, 0, 10).held
    assert top.read(0x4000 + 0x200 * 2 + 9) == 1
    assert top.read(0x4000 + 0x200 * 2 + 0x100 + 9) == 0x100

    top.ports[2].hold[9] = m.HELD
    assert top.descriptor(2, 9, 0x200, 0, 11).held
    assert top.check(2, 9, 12).kind == "release"
    assert top.read(0x4000 + 0x200 * 2 + 9) == 1
    assert top.read(0x4000 + 0x200 * 2 + 0x100 + 9) == 0x100
    assert top.read(0x4000 + 0x200 * 3 + 9) == 0

    top.write(0x4000 + 0x200 * 2 + 9, 0xFFFFFFFF)
    top.descriptor(2, 9, 1, 1, 13)
    assert top.read(0x4000 + 0x200 * 2 + 9) == 0


def test_core_reset():
    top = m.Top()
    partition = top.ports[1]
    partition.write(0x0005, 0xFFFFFFFF)
    partition.write(0x0305, 0xFFFFFFFF)
    partition.write(0x0541, 0xFFFF)
    partition.write(0x0700, 5)
    partition.hold[5] = m.HELD
    partition.age_next(0)
    top.write(0x0001, 1234)
    top.write(0x0002, 7)
    top.write(0x4000 + 0x200 + 5, 9)

    top.reset()
    fresh = m.Top()
    assert snapshot(partition) == snapshot(fresh.ports[1])
    assert partition.port_node == m.Node()
    assert partition.hold == [m.OPEN] * m.LEAVES
    assert (partition.check_interval, partition.aging_pointer) == (256, 0)
    assert [top.read(a) for a in (0x0001, 0x0002, 0x4205, 0x0003)] == [0, 1800, 0, 1]


# COUNTER PAIRS
def frames(port, leaf):
    return 0x4000 + 0x200 * port + leaf


def bytes_(port, leaf):
    return 0x4000 + 0x200 * port + 0x100 + leaf


@pytest.fixture
def top():
    top = m.Top()
    for partition in top.ports:
        open_upper_nodes(partition)
        for leaf in range(8):
            leaf_setup(partition, leaf, FASTEST, FASTEST, 0xFF, 0xFF)
    top.t = 100
    return top


def send(top, port, leaf, length):
    top.t += 3
    assert not top.descriptor(port, leaf, length, 0, top.t).held


def test_byte_read_returns_the_frame_reads_sample(top):
    send(top, 1, 3, 100)
    send(top, 1, 3, 40)
    assert top.read(frames(1, 3)) == 2
    send(top, 1, 3, 7)
    assert top.byte_count[1][3] == 147
    assert top.read(bytes_(1, 3)) == 140
    send(top, 1, 3, 9)
    assert top.read(bytes_(1, 3)) == 140
    assert top.read(frames(1, 3)) == 4
    assert top.read(bytes_(1, 3)) == 156


def test_byte_read_without_capture_is_live(top):
    send(top, 0, 2, 64)
    assert top.read(bytes_(0, 2)) == 64
    send(top, 0, 2, 64)
    assert top.read(bytes_(0, 2)) == 128


@pytest.mark.parametrize("kind", [0, 1], ids=["frames", "bytes"])
def test_write_of_the_leaf_releases(top, kind):
    send(top, 2, 5, 300)
    top.read(frames(2, 5))
    send(top, 2, 5, 20)
    address = bytes_(2, 5) if kind else frames(2, 5)
    top.write(address, 0x1000)
    send(top, 2, 5, 1)
    assert top.read(bytes_(2, 5)) == (0x1001 if kind else 321)


def test_other_leaves_and_ports_keep_the_capture(top):
    for port, leaf in ((0, 4), (0, 5), (3, 4)):
        send(top, port, leaf, 50 + leaf)
    top.read(frames(0, 4))
    send(top, 0, 4, 10)

    assert top.read(bytes_(0, 5)) == 55
    top.write(frames(0, 5), 7)
    top.write(bytes_(0, 5), 8)
    assert top.read(frames(3, 4)) == 1
    assert top.read(bytes_(3, 4)) == 54
    top.write(bytes_(3, 4), 9)
    assert top.read(bytes_(0, 4)) == 54
    assert top.byte_count[0][4] == 64


def test_frame_read_of_another_leaf_replaces(top):
    send(top, 1, 0, 70)
    top.read(frames(1, 0))
    send(top, 1, 0, 30)
    send(top, 1, 1, 5)
    top.read(frames(1, 1))
    send(top, 1, 1, 6)
    assert top.read(bytes_(1, 0)) == 100
    assert top.read(bytes_(1, 1)) == 5


def test_refused_frames_and_releases_leave_the_sample(top):
    send(top, 0, 6, 80)
    top.read(frames(0, 6))
    top.ports[0].hold[6] = m.HELD
    assert top.descriptor(0, 6, 500, 0, top.t + 1).held
    assert top.check(0, 6, top.t + 2).kind == "release"
    assert top.read(bytes_(0, 6)) == 80
    assert top.byte_count[0][6] == 80


def test_core_reset_releases_the_capture(top):
    send(top, 2, 1, 90)
    top.read(frames(2, 1))
    top.reset()
    assert top.capture == [None] * 4
    top.byte_count[2][1] = 33
    assert top.read(bytes_(2, 1)) == 33


def test_mbist_releases_and_takes_nothing(top):
    send(top, 3, 2, 120)
    send(top, 3, 7, 11)
    top.read(frames(3, 2))
    send(top, 3, 2, 5)

    top.set_bist_mode(True)
    assert top.read(frames(3, 7)) is None
    assert top.read(bytes_(3, 2)) is None
    top.write(bytes_(3, 2), 0xABCD)
    top.set_bist_mode(False)

    assert top.read(bytes_(3, 2)) == 125
    assert top.read(bytes_(3, 7)) == 11
    assert top.read(0x0000) == 0x53485001


@pytest.mark.parametrize("port", [0, 1], ids=["north", "south"])
def test_frame_read_split_in_the_hold_takes_no_capture(top, port):
    # The read's split falls in the hold's last cycles and its reply comes after the hold, and frames of the
    # leaf are counted before the byte read, which must return the live count.
    send(top, port, 4, 200)
    top.set_bist_mode(True)
    assert top.read(frames(port, 4)) is None
    top.set_bist_mode(False)
    assert top.capture[port] is None
    send(top, port, 4, 33)
    send(top, port, 4, 44)
    assert top.read(bytes_(port, 4)) == 277
    assert top.read(bytes_(port, 4)) == 277


@pytest.mark.parametrize("port", [2, 3], ids=["north", "south"])
def test_frame_read_after_the_hold_takes_its_capture(top, port):
    send(top, port, 4, 200)
    top.set_bist_mode(True)
    top.set_bist_mode(False)
    assert top.read(frames(port, 4)) == 1
    send(top, port, 4, 33)
    assert top.read(bytes_(port, 4)) == 200
    assert top.byte_count[port][4] == 233


def test_other_registers_keep_the_capture(top):
    send(top, 2, 3, 70)
    top.read(frames(2, 3))
    top.write(0x8000 | 2 << 13 | 0x0700, 77)
    assert top.read(0x8000 | 2 << 13 | 0x0700) == 77
    assert top.read(0x4800) == 0
    top.write(0x4800, 5)
    top.write(0x0002, 9)
    assert top.capture == [None, None, (3, 70), None]


# TRACE REPLAY
def run_replay(path):
    return subprocess.run([sys.executable, str(REPLAY), str(path)], capture_output=True, text=True, timeout=60)


def test_replay_good_trace_passes():
    outcome = run_replay(CASES / "trace_good.txt")
    assert outcome.returncode == 0, outcome.stdout
    assert outcome.stdout.strip().splitlines()[-1] == "15 passed, 0 failed"


@pytest.mark.parametrize("name, line", [("trace_bad_color.txt", 18), ("trace_bad_release.txt", 21)],
                         ids=["color", "release"])
def test_replay_bad_trace_fails(name, line):
    outcome = run_replay(CASES / name)
    assert outcome.returncode == 1
    assert outcome.stdout.startswith(f"line {line}: MISMATCH")
    assert outcome.stdout.strip().splitlines()[-1].endswith("failed") and " 0 failed" not in outcome.stdout


GOOD_RECORD = "TRACE OP port=3 time=5 kind=desc leaf=200 len=0 retry=0 held=0 color=0 level=0\n"


@pytest.mark.parametrize("text", [
    "",
    "bench finished\n",
    "TRACE RESET\n",
    "TRACE OP port=0 time=5 kind=desc leaf=1 len=64 retry=0 held=0 color=0\n" + GOOD_RECORD,
    "TRACE OP port=0 time=5 kind=desc leaf=1 len=64 retry=0 held=0 color=0 level=0 extra=1\n" + GOOD_RECORD,
    "TRACE OP port=4 time=5 kind=desc leaf=1 len=64 retry=0 held=0 color=0 level=0\n" + GOOD_RECORD,
    "TRACE OP port=0 time=5 kind=drop leaf=1\n" + GOOD_RECORD,
    "TRACE WRITE addr=0x8000 data=zero\n" + GOOD_RECORD,
    GOOD_RECORD + "TRACE NOISE\n",
], ids=["empty", "no_trace", "nothing_checked", "missing_field", "unknown_field", "port_range", "unknown_kind",
        "letters", "unknown_record"])
def test_replay_rejects_unusable_input(tmp_path, text):
    trace = tmp_path / "trace.txt"
    trace.write_text(text)
    outcome = run_replay(trace)
    assert outcome.returncode == 1, outcome.stdout
    assert outcome.stdout.strip().splitlines()[-1].endswith("failed")


def test_replay_reads_standard_input():
    text = (CASES / "trace_good.txt").read_text()
    outcome = subprocess.run([sys.executable, str(REPLAY)], input=text, capture_output=True, text=True, timeout=60)
    assert outcome.returncode == 0


def test_replay_fails_on_missing_file(tmp_path):
    outcome = run_replay(tmp_path / "missing.txt")
    assert outcome.returncode == 1


# MEMORY BIST
def test_whole_memory_test_leaves_zero_words(top):
    partition = top.ports[2]
    send(top, 2, 5, 300)
    partition.write(0x0200 + 6, 0x003E007D)
    partition.write(0x0300 + 6, 0x002BD000)
    partition.write(0x0700, 40)
    partition.hold[6] = m.HELD
    top.read(frames(2, 5))
    nodes = [(n.committed, n.excess, n.timestamp) for n in partition.subscriber_nodes + [partition.port_node]]

    top.set_bist_mode(True)
    top.memory_test()
    top.set_bist_mode(False)

    assert top.capture == [None] * m.PORTS
    for leaf in (5, 6):
        assert [partition.read(region + leaf) for region in (0x0000, 0x0100, 0x0200, 0x0300)] == [0, 0, 0, 0]
        assert [top.read(frames(2, leaf)), top.read(bytes_(2, leaf))] == [0, 0]
    assert partition.hold[6] == m.HELD
    assert partition.read(0x0700) == 40
    assert [(n.committed, n.excess, n.timestamp)
            for n in partition.subscriber_nodes + [partition.port_node]] == nodes


def test_operations_after_memory_test_use_zero_words(top):
    partition = top.ports[0]
    leaf_setup(partition, 3, FASTEST, 0, 8)
    partition.set_leaf_credits(3, -200000, -16, 90)
    assert top.descriptor(0, 3, 64, 0, 100).held
    top.memory_test()

    # the zero words hold no deficit, so the check releases and the retry frame is debited from credit 0
    assert top.check(0, 3, 120) == m.Result("release", 3)
    assert not top.descriptor(0, 3, 64, 1, 130).held
    assert partition.leaf_credits(3) == (-1024, 0, 130)
