from dataclasses import dataclass
from fractions import Fraction

# NUMBER FORMATS
CREDIT_BITS = 20
TIME_BITS = 20
TIME_PERIOD = 1 << TIME_BITS
TIME_MASK = TIME_PERIOD - 1
RATE_FRACTION_BITS = 15
BURST_UNIT = 2048                         # 128 bytes in credit units
CREDIT_PER_BYTE = 16
LEN_MASK = (1 << 14) - 1
WORD_MASK = 0xFFFFFFFF

CLOCK_PERIOD_NS = Fraction(15, 2)
CLOCK_HZ = 1e9 / float(CLOCK_PERIOD_NS)
LEAVES = 256
CLASSES = 4
DEFAULT_SUBSCRIBERS = 16
PORTS = 4

# HOLD STATES
OPEN = "OPEN"
HELD = "HELD"
AWAIT = "AWAIT"

# LEVEL CODES
LEVEL_LEAF = 0
LEVEL_SUBSCRIBER = 1
LEVEL_CLASS = 2
LEVEL_PORT = 3

# TOP REGISTERS
BLOCK_ID = 0x53485001
AGE_INTERVAL_RESET = 1800
CHECK_INTERVAL_RESET = 256
ADDRESS_ID = 0x0000
ADDRESS_TIME = 0x0001
ADDRESS_AGE_INTERVAL = 0x0002
ADDRESS_STATUS = 0x0003

# PARTITION LOCAL ADDRESSES
LOCAL_PROFILE_LO = 0x0000
LOCAL_PROFILE_HI = 0x0100
LOCAL_WORD_A = 0x0200
LOCAL_WORD_B = 0x0300
LOCAL_SUBSCRIBER = 0x0400
LOCAL_CLASS = 0x0500
LOCAL_PORT_NODE = 0x0540
LOCAL_HELD = 0x0600
LOCAL_AWAIT = 0x0608
LOCAL_CHECK_INTERVAL = 0x0700
NODE_FIELDS = 5
PROFILE_HI_MASK = (1 << 21) - 1           # profile bits 52:32


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def credit_field(credit):
    return credit & ((1 << CREDIT_BITS) - 1)


# RATE CODE
def rate_code(mantissa, exponent):
    if not 0 <= mantissa <= 255 or not 0 <= exponent <= 15:
        raise ValueError(f"rate fields out of range: m={mantissa} e={exponent}")
    return exponent << 8 | mantissa


def rate_fields(code):
    return code & 0xFF, (code >> 8) & 0xF


def rate_units_per_cycle(code):
    mantissa, exponent = rate_fields(code)
    return mantissa * 2 ** exponent / 2 ** RATE_FRACTION_BITS


def rate_bits_per_second(code, clock_hz=CLOCK_HZ):
    return rate_units_per_cycle(code) / CREDIT_PER_BYTE * 8 * clock_hz


def encode_rate(bits_per_second, clock_period_ns=CLOCK_PERIOD_NS):
    # Round up so that a configured rate is never short. The finest exponent
    # that still fits the mantissa gives the smallest excess. Exact fractions
    # keep a rate such as 10 Gb/s from rounding up by one step.
    scaled = (Fraction(bits_per_second) / 8 * CREDIT_PER_BYTE * Fraction(clock_period_ns) / 10 ** 9
              * 2 ** RATE_FRACTION_BITS)
    for exponent in range(16):
        mantissa = -(-scaled // 2 ** exponent)
        if mantissa <= 255:
            return rate_code(int(mantissa), exponent)
    raise ValueError(f"rate {bits_per_second} b/s is above the largest code")


# REFILL
def cumulative_credit(code, t):
    mantissa, exponent = rate_fields(code)
    return (mantissa * (t & TIME_MASK) << exponent) >> RATE_FRACTION_BITS


def period_credit(code):
    mantissa, exponent = rate_fields(code)
    return mantissa << (exponent + 5)


def refill(code, t0, t):
    amount = cumulative_credit(code, t) - cumulative_credit(code, t0)
    if (t & TIME_MASK) < (t0 & TIME_MASK):
        amount += period_credit(code)
    return amount


def bound(burst):
    return (burst & 0xFF) * BURST_UNIT


def refill_credit(credit, code, burst, t0, t):
    return min(credit + refill(code, t0, t), bound(burst))


def debit_amount(length, adjustment):
    return CREDIT_PER_BYTE * max(0, length + adjustment)


def in_deficit(committed, excess):
    return committed < 0 and excess < 0


def debit(committed, excess, amount):
    """Return the debited credits and whether the committed bucket paid."""
    if committed >= 0:
        return committed - amount, excess, True
    return committed, excess - amount, False


# LEAF WORDS AND PROFILE
def pack_word_a(committed, excess):
    return (credit_field(committed) >> 4) << 16 | credit_field(excess) >> 4


def pack_word_b(timestamp, committed, excess):
    return (timestamp & TIME_MASK) << 12 | (committed & 0xF) << 8 | (excess & 0xF) << 4


def unpack_leaf_words(word_a, word_b):
    committed = to_signed((word_a >> 16 & 0xFFFF) << 4 | word_b >> 8 & 0xF, CREDIT_BITS)
    excess = to_signed((word_a & 0xFFFF) << 4 | word_b >> 4 & 0xF, CREDIT_BITS)
    return committed, excess, word_b >> 12 & TIME_MASK


@dataclass
class LeafProfile:
    committed_rate: int = 0
    excess_rate: int = 0
    committed_burst: int = 0
    excess_burst: int = 0
    adjustment: int = 0
    subscriber: int = 0

    def pack(self):
        return ((self.committed_rate & 0xFFF)
                | (self.excess_rate & 0xFFF) << 12
                | (self.committed_burst & 0xFF) << 24
                | (self.excess_burst & 0xFF) << 32
                | (self.adjustment & 0xFF) << 40
                | (self.subscriber & 0x1F) << 48)

    @classmethod
    def unpack(cls, value):
        return cls(committed_rate=value & 0xFFF,
                   excess_rate=value >> 12 & 0xFFF,
                   committed_burst=value >> 24 & 0xFF,
                   excess_burst=value >> 32 & 0xFF,
                   adjustment=to_signed(value >> 40, 8),
                   subscriber=value >> 48 & 0x1F)


# UPPER NODES
@dataclass
class Node:
    committed_rate: int = 0
    excess_rate: int = 0
    committed_burst: int = 0
    excess_burst: int = 0
    class_index: int = 0                  # subscribers only
    committed: int = 0
    excess: int = 0
    timestamp: int = 0

    def read_field(self, number, is_subscriber):
        if number == 0:
            return self.committed_rate | self.excess_rate << 16
        if number == 1:
            value = self.committed_burst | self.excess_burst << 8
            if is_subscriber:
                value |= self.class_index << 16
            return value
        if number == 2:
            return self.committed & WORD_MASK
        if number == 3:
            return self.excess & WORD_MASK
        return self.timestamp

    def write_field(self, number, data, is_subscriber):
        if number == 0:
            self.committed_rate = data & 0xFFF
            self.excess_rate = data >> 16 & 0xFFF
        elif number == 1:
            self.committed_burst = data & 0xFF
            self.excess_burst = data >> 8 & 0xFF
            if is_subscriber:
                self.class_index = data >> 16 & 0x3
        elif number == 2:
            self.committed = to_signed(data, CREDIT_BITS)
        elif number == 3:
            self.excess = to_signed(data, CREDIT_BITS)
        else:
            self.timestamp = data & TIME_MASK


@dataclass
class Result:
    kind: str                             # "desc" or "release"
    leaf: int
    held: int = 0
    color: int = 0
    level: int = 0
    length: int = 0                       # res_len, the frame length of an eligible result


@dataclass
class PathEntry:
    level: int
    committed_rate: int
    excess_rate: int
    committed_burst: int
    excess_burst: int
    committed: int
    excess: int
    timestamp: int

    def refilled(self, t):
        committed = refill_credit(self.committed, self.committed_rate, self.committed_burst,
                                  self.timestamp, t)
        excess = refill_credit(self.excess, self.excess_rate, self.excess_burst,
                               self.timestamp, t)
        return committed, excess


class Partition:
    """One port: 256 leaves, the subscriber, class and port nodes, hold states."""

    def __init__(self, subscribers=DEFAULT_SUBSCRIBERS):
        if not 8 <= subscribers <= 32:
            raise ValueError("SUBSCRIBERS must be between 8 and 32")
        self.subscribers = subscribers
        self.reset()

    def reset(self):
        self.profile = [0] * LEAVES
        self.word_a = [0] * LEAVES
        self.word_b = [0] * LEAVES
        self.subscriber_nodes = [Node() for _ in range(self.subscribers)]
        self.class_nodes = [Node() for _ in range(CLASSES)]
        self.port_node = Node()
        self.hold = [OPEN] * LEAVES
        self.check_interval = CHECK_INTERVAL_RESET
        self.aging_pointer = 0

    # PATH
    def leaf_profile(self, leaf):
        return LeafProfile.unpack(self.profile[leaf])

    def leaf_credits(self, leaf):
        return unpack_leaf_words(self.word_a[leaf], self.word_b[leaf])

    def path(self, leaf):
        """Return (level, node or leaf index) from the leaf up to the port node."""
        subscriber = self.leaf_profile(leaf).subscriber % self.subscribers
        class_index = self.subscriber_nodes[subscriber].class_index
        return [(LEVEL_LEAF, leaf),
                (LEVEL_SUBSCRIBER, self.subscriber_nodes[subscriber]),
                (LEVEL_CLASS, self.class_nodes[class_index]),
                (LEVEL_PORT, self.port_node)]

    def _leaf_entry(self, leaf):
        profile = self.leaf_profile(leaf)
        committed, excess, timestamp = self.leaf_credits(leaf)
        return PathEntry(LEVEL_LEAF, profile.committed_rate, profile.excess_rate,
                         profile.committed_burst, profile.excess_burst,
                         committed, excess, timestamp)

    @staticmethod
    def _node_entry(level, node):
        return PathEntry(level, node.committed_rate, node.excess_rate,
                         node.committed_burst, node.excess_burst,
                         node.committed, node.excess, node.timestamp)

    def _refill_path(self, leaf, t):
        refilled = []
        for level, item in self.path(leaf):
            entry = self._leaf_entry(item) if level == LEVEL_LEAF else self._node_entry(level, item)
            refilled.append((level, item, *entry.refilled(t)))
        return refilled

    def _write_back(self, level, item, committed, excess, t):
        if level == LEVEL_LEAF:
            self.word_a[item] = pack_word_a(committed, excess)
            self.word_b[item] = pack_word_b(t, committed, excess)
        else:
            item.committed = committed
            item.excess = excess
            item.timestamp = t & TIME_MASK

    @staticmethod
    def deficit_level(refilled):
        levels = [level for level, _, committed, excess in refilled if in_deficit(committed, excess)]
        return max(levels) if levels else None

    def refilled_path(self, leaf, t):
        """(level, committed, excess) of every node on the path refilled to t. Changes nothing."""
        return [(level, committed, excess)
                for level, _, committed, excess in self._refill_path(leaf & 0xFF, t & TIME_MASK)]

    def path_deficit(self, leaf, t):
        """Highest level in deficit on the leaf's path at time t, or None. Changes nothing."""
        return self.deficit_level(self._refill_path(leaf & 0xFF, t & TIME_MASK))

    # OPERATIONS
    def descriptor(self, leaf, length, retry, t):
        leaf &= 0xFF
        length &= LEN_MASK
        t &= TIME_MASK
        refilled = self._refill_path(leaf, t)
        worst = self.deficit_level(refilled)

        state = self.hold[leaf]
        may_send = state == OPEN or (state == AWAIT and retry)

        if may_send and worst is None:
            amount = debit_amount(length, self.leaf_profile(leaf).adjustment)
            green = True
            for level, item, committed, excess in refilled:
                committed, excess, used_committed = debit(committed, excess, amount)
                green = green and used_committed
                self._write_back(level, item, committed, excess, t)
            self.hold[leaf] = OPEN
            return Result("desc", leaf, held=0, color=0 if green else 1, level=0, length=length)

        for level, item, committed, excess in refilled:
            self._write_back(level, item, committed, excess, t)
        if may_send:
            self.hold[leaf] = HELD
        return Result("desc", leaf, held=1, color=0, level=worst or 0, length=0)

    def check(self, leaf, t):
        """Scanner check. Returns the release record, or None when nothing happens."""
        leaf &= 0xFF
        if self.hold[leaf] != HELD:
            return None
        if self.path_deficit(leaf, t) is not None:
            return None
        self.hold[leaf] = AWAIT
        return Result("release", leaf)

    def memory_test(self):
        """A whole memory BIST: 0 in every word of the three SRAMs. The upper nodes, hold states and
        CHECK_INTERVAL are flops and keep their values."""
        self.profile = [0] * LEAVES
        self.word_a = [0] * LEAVES
        self.word_b = [0] * LEAVES

    def aging_nodes(self):
        return LEAVES + self.subscribers + CLASSES + 1

    def aging(self, node, t):
        """Age one node, numbered in visiting order: leaves, subscribers, classes, port."""
        t &= TIME_MASK
        if node < LEAVES:
            entry = self._leaf_entry(node)
            self._write_back(LEVEL_LEAF, node, *entry.refilled(t), t)
            return
        node -= LEAVES
        if node < self.subscribers:
            target = self.subscriber_nodes[node]
        elif node - self.subscribers < CLASSES:
            target = self.class_nodes[node - self.subscribers]
        elif node - self.subscribers == CLASSES:
            target = self.port_node
        else:
            raise ValueError("aging node out of range")
        self._write_back(None, target, *self._node_entry(None, target).refilled(t), t)

    def age_next(self, t):
        self.aging(self.aging_pointer, t)
        self.aging_pointer = (self.aging_pointer + 1) % self.aging_nodes()

    # REGISTERS
    def _upper_node(self, local):
        if LOCAL_SUBSCRIBER <= local < LOCAL_SUBSCRIBER + 8 * self.subscribers:
            offset = local - LOCAL_SUBSCRIBER
            return self.subscriber_nodes[offset // 8], offset % 8, True
        if LOCAL_CLASS <= local < LOCAL_CLASS + 8 * CLASSES:
            offset = local - LOCAL_CLASS
            return self.class_nodes[offset // 8], offset % 8, False
        if LOCAL_PORT_NODE <= local < LOCAL_PORT_NODE + 8:
            return self.port_node, local - LOCAL_PORT_NODE, False
        return None, None, False

    def _hold_word(self, word, state):
        value = 0
        for bit in range(32):
            if self.hold[32 * word + bit] == state:
                value |= 1 << bit
        return value

    def read(self, local):
        local &= 0x1FFF
        region, index = local & 0x1F00, local & 0xFF
        if region == LOCAL_PROFILE_LO:
            return self.profile[index] & WORD_MASK
        if region == LOCAL_PROFILE_HI:
            return self.profile[index] >> 32 & PROFILE_HI_MASK
        if region == LOCAL_WORD_A:
            return self.word_a[index]
        if region == LOCAL_WORD_B:
            return self.word_b[index]
        node, number, is_subscriber = self._upper_node(local)
        if node is not None:
            return node.read_field(number, is_subscriber) if number < NODE_FIELDS else 0
        if LOCAL_HELD <= local < LOCAL_HELD + 8:
            return self._hold_word(local - LOCAL_HELD, HELD)
        if LOCAL_AWAIT <= local < LOCAL_AWAIT + 8:
            return self._hold_word(local - LOCAL_AWAIT, AWAIT)
        if local == LOCAL_CHECK_INTERVAL:
            return self.check_interval
        return 0

    def write(self, local, data):
        local &= 0x1FFF
        data &= WORD_MASK
        region, index = local & 0x1F00, local & 0xFF
        if region == LOCAL_PROFILE_LO:
            self.profile[index] = self.profile[index] & ~WORD_MASK | data
        elif region == LOCAL_PROFILE_HI:
            self.profile[index] = self.profile[index] & WORD_MASK | (data & PROFILE_HI_MASK) << 32
        elif region == LOCAL_WORD_A:
            self.word_a[index] = data
        elif region == LOCAL_WORD_B:
            self.word_b[index] = data
        elif local == LOCAL_CHECK_INTERVAL:
            self.check_interval = data & 0xFFFF
        else:
            node, number, is_subscriber = self._upper_node(local)
            if node is not None and number < NODE_FIELDS:
                node.write_field(number, data, is_subscriber)

    # CONVENIENCE FOR TESTS
    def set_profile(self, leaf, profile):
        self.profile[leaf] = profile.pack()

    def set_leaf_credits(self, leaf, committed, excess, timestamp):
        self.word_a[leaf] = pack_word_a(committed, excess)
        self.word_b[leaf] = pack_word_b(timestamp, committed, excess)


class Top:
    """The four partitions with the time base, aging interval and OAM counters."""

    def __init__(self, subscribers=DEFAULT_SUBSCRIBERS):
        self.ports = [Partition(subscribers) for _ in range(PORTS)]
        self.bist_mode = False
        self.reset()

    def reset(self):
        for partition in self.ports:
            partition.reset()
        self.time_base = 0
        self.age_interval = AGE_INTERVAL_RESET
        self.frame_count = [[0] * LEAVES for _ in range(PORTS)]
        self.byte_count = [[0] * LEAVES for _ in range(PORTS)]
        self.capture = [None] * PORTS     # (leaf, byte count) taken by the port's last frame counter read
        # Initialisation is instant here, so STATUS bit 0 reads 1 at once.
        self.initialised = True

    # OPERATIONS
    def descriptor(self, port, leaf, length, retry, t):
        result = self.ports[port].descriptor(leaf, length, retry, t)
        if not result.held:
            self.frame_count[port][result.leaf] = (self.frame_count[port][result.leaf] + 1) & WORD_MASK
            self.byte_count[port][result.leaf] = (self.byte_count[port][result.leaf] + result.length) & WORD_MASK
        return result

    def check(self, port, leaf, t):
        return self.ports[port].check(leaf, t)

    def aging(self, port, node, t):
        self.ports[port].aging(node, t)

    def advance(self, cycles):
        self.time_base = (self.time_base + cycles) & WORD_MASK

    def set_bist_mode(self, active):
        """Enter or leave mbist. The memories' hold releases every capture on the way in and out. A whole
        test is memory_test(), and what a stopped one leaves is not modelled. Here mbist lasts to the end
        of the strips' hold, a few cycles after bist_mode falls, so a read whose first stage falls in the
        hold is a read in mbist, even where its reply comes after the hold."""
        self.bist_mode = active
        self.capture = [None] * PORTS

    def memory_test(self):
        """A whole memory BIST of every partition and counter SRAM, which leaves 0 in every word. The
        hold releases the captures."""
        for partition in self.ports:
            partition.memory_test()
        self.frame_count = [[0] * LEAVES for _ in range(PORTS)]
        self.byte_count = [[0] * LEAVES for _ in range(PORTS)]
        self.capture = [None] * PORTS

    # REGISTERS
    @staticmethod
    def _counter_address(address):
        if address & 0x3800:
            return None
        return address >> 9 & 0x3, address >> 8 & 0x1, address & 0xFF

    def read(self, address):
        address &= 0xFFFF
        if address & 0x8000:
            return self.ports[address >> 13 & 0x3].read(address & 0x1FFF)
        if address & 0x4000:
            decoded = self._counter_address(address)
            if decoded is None:
                return 0
            port, kind, leaf = decoded
            # A counter read in mbist returns no determined value and takes no capture, since its memory
            # read is held.
            if self.bist_mode:
                return None
            if not kind:
                self.capture[port] = (leaf, self.byte_count[port][leaf])
                return self.frame_count[port][leaf]
            if self.capture[port] is not None and self.capture[port][0] == leaf:
                return self.capture[port][1]
            return self.byte_count[port][leaf]
        if address == ADDRESS_ID:
            return BLOCK_ID
        if address == ADDRESS_TIME:
            return self.time_base
        if address == ADDRESS_AGE_INTERVAL:
            return self.age_interval
        if address == ADDRESS_STATUS:
            return int(self.initialised)
        return 0

    def write(self, address, data):
        address &= 0xFFFF
        data &= WORD_MASK
        if address & 0x8000:
            self.ports[address >> 13 & 0x3].write(address & 0x1FFF, data)
        elif address & 0x4000:
            decoded = self._counter_address(address)
            if decoded is not None and not self.bist_mode:
                port, kind, leaf = decoded
                (self.byte_count if kind else self.frame_count)[port][leaf] = data
                if self.capture[port] is not None and self.capture[port][0] == leaf:
                    self.capture[port] = None
        elif address == ADDRESS_TIME:
            self.time_base = data
        elif address == ADDRESS_AGE_INTERVAL:
            self.age_interval = data & 0xFFFF
