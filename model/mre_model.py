from collections import deque
from dataclasses import dataclass, field

# SIZES
NUM_SLICES = 4
MAX_CLASS_CODES = 16
GROUPS = 512
LIST_WORDS = 2048
FLOWS = 512
SUBSCRIBERS = 128
PROFILES = 128
CLASS_QUEUE_DEPTH = 2
EGRESS_DEPTH = 16
TOKEN_MAX = (1 << 20) - 1
AGE_MAX = 31
SHARE_ONE = 256

# COLORS
GREEN = 0
YELLOW = 1
RED = 2

# PIPELINE OFFSETS
# Cycles are numbered as in the trace, so a descriptor transfers at the edge that ends cycle a.
# Following the edge table it is granted in a + 1, issues its first word in a + 2 and shows its
# first enqueue valid in a + 13, which is 12 edges after the transfer edge.
GRANT_DELAY = 1
ISSUE_DELAY = 1
RESULT_DELAY = 10                                    # copy time t to slice result at egress
AGE_READ_DELAY = 3                                   # ages sampled in cycle t + 3
WRITE_BACK_DELAY = 9                                 # write-back lands at the edge ending t + 9
FORWARD_DISTANCE = WRITE_BACK_DELAY - AGE_READ_DELAY
ACCEPT_TO_ENQUEUE = GRANT_DELAY + ISSUE_DELAY + RESULT_DELAY + 1

# ADDRESS MAP
CTRL = 0x0000
STATUS = 0x0004
DROP_CLASS = 0x0008
DROP_GROUP = 0x000C
PARAMS = 0x0010
SHAPER_BASE = 0x0040
GROUP_BASE = 0x0800
LIST_BASE = 0x4000
SLICE_BASE = 0x8000
SLICE_STRIDE = 0x2000
SUB_OFFSET = 0x1000
PROFILE_OFFSET = 0x1400
COUNTER_OFFSET = 0x1800
SLICE_MAP_END = 0x1C00


class ModelError(Exception):
    pass


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# BUCKET ARITHMETIC
def burst_bytes(exponent, mantissa):
    return min(mantissa << exponent, TOKEN_MAX)


def stamp_at(time, shift):
    return (time >> shift) & 0xFF


@dataclass(frozen=True)
class Bucket:
    code: int
    burst: int
    rate: int

    @property
    def shift(self):
        if self.code > 29:
            raise ModelError(f"reserved unit code {self.code}")
        return self.code + 4

    @classmethod
    def from_fields(cls, code, exponent, mantissa, rate):
        return cls(code, burst_bytes(exponent, mantissa), rate)


def refill(tokens, stamp, time, bucket):
    elapsed = (stamp_at(time, bucket.shift) - stamp) & 0xFF
    return min(tokens + elapsed * bucket.rate, bucket.burst)


def age_at(write_cycle, read_cycle):
    # A write at the edge ending write_cycle wins over a step in that cycle.
    age = 0
    cycle = write_cycle + 1
    while age < AGE_MAX:
        period = 1 << (age + 9)
        step = -(-cycle // period) * period
        if step >= read_cycle:
            break
        age += 1
        cycle = step + 1
    return age


def color_of(committed, peak, subscriber, length):
    if peak < length or subscriber < length:
        return RED
    if committed < length:
        return YELLOW
    return GREEN


# STATE ENTRIES
@dataclass
class Profile:
    committed: Bucket
    peak: Bucket

    @classmethod
    def from_word(cls, word):
        peak = Bucket.from_fields(field_of(word, 59, 5), field_of(word, 55, 4),
                                  field_of(word, 48, 7), field_of(word, 32, 16))
        committed = Bucket.from_fields(field_of(word, 27, 5), field_of(word, 23, 4),
                                       field_of(word, 16, 7), field_of(word, 0, 16))
        return cls(committed, peak)


@dataclass
class FlowEntry:
    profile: int
    committed_tokens: int
    peak_tokens: int
    committed_stamp: int = 0
    peak_stamp: int = 0
    last_copy: int | None = None                     # None until the first copy after a software write

    @classmethod
    def from_word(cls, word):
        return cls(field_of(word, 56, 7), field_of(word, 0, 20), field_of(word, 20, 20))


@dataclass
class SubscriberEntry:
    bucket: Bucket
    tokens: int
    stamp: int = 0
    last_copy: int | None = None

    @classmethod
    def from_word(cls, word):
        bucket = Bucket.from_fields(field_of(word, 55, 5), field_of(word, 51, 4),
                                    field_of(word, 44, 7), field_of(word, 28, 16))
        return cls(bucket, field_of(word, 0, 20))


def taken_as_full(last_copy, time, code):
    # A software write is taken as long past, so the first copy after it sees a full bucket.
    if last_copy is None:
        return True
    if time - last_copy <= FORWARD_DISTANCE:
        return False
    age = age_at(last_copy + WRITE_BACK_DELAY, time + AGE_READ_DELAY)
    return age >= code + 2


def bucket_before_test(tokens, stamp, last_copy, time, bucket):
    if taken_as_full(last_copy, time, bucket.code):
        return bucket.burst
    return refill(tokens, stamp, time, bucket)


# POLICING SLICE
class Slice:
    def __init__(self, index, num_classes):
        self.index = index
        self.num_classes = num_classes
        self.flows = [None] * FLOWS
        self.subscribers = [None] * SUBSCRIBERS
        self.profiles = [None] * PROFILES
        self.packets = {}
        self.bytes = {}

    def write(self, space, entry, word):
        if space == 0:
            self.flows[entry] = None if word is None else FlowEntry.from_word(word)
        elif space == 1:
            self.subscribers[entry] = None if word is None else SubscriberEntry.from_word(word)
        elif space == 2:
            self.profiles[entry] = None if word is None else Profile.from_word(word)
        elif word is not None:
            self.write_counter(entry, word)

    def write_counter(self, index, word):
        class_code = index >> 3
        color = (index >> 1) & 3
        if color == 3 or class_code >= self.num_classes:
            return
        if index & 1:
            self.bytes[(class_code, color)] = word & ((1 << 48) - 1)
        else:
            self.packets[(class_code, color)] = word & 0xFFFFFFFF

    def counter(self, class_code, color):
        return self.packets.get((class_code, color), 0), self.bytes.get((class_code, color), 0)

    def police(self, flow_index, subscriber_index, length, class_code, time):
        flow = self.flows[flow_index]
        subscriber = self.subscribers[subscriber_index]
        if flow is None:
            raise ModelError(f"slice {self.index} flow {flow_index} read before it was written")
        if subscriber is None:
            raise ModelError(f"slice {self.index} subscriber {subscriber_index} read before it was written")
        profile = self.profiles[flow.profile]
        if profile is None:
            raise ModelError(f"slice {self.index} profile {flow.profile} read before it was written")

        # REFILL AND SATURATE
        committed = bucket_before_test(flow.committed_tokens, flow.committed_stamp, flow.last_copy, time,
                                       profile.committed)
        peak = bucket_before_test(flow.peak_tokens, flow.peak_stamp, flow.last_copy, time, profile.peak)
        aggregate = bucket_before_test(subscriber.tokens, subscriber.stamp, subscriber.last_copy, time,
                                       subscriber.bucket)

        # COLOR AND DEBIT
        color = color_of(committed, peak, aggregate, length)
        if color == GREEN:
            committed -= length
        if color != RED:
            peak -= length
            aggregate -= length

        # WRITE BACK
        flow.committed_tokens = committed
        flow.peak_tokens = peak
        flow.committed_stamp = stamp_at(time, profile.committed.shift)
        flow.peak_stamp = stamp_at(time, profile.peak.shift)
        flow.last_copy = time
        subscriber.tokens = aggregate
        subscriber.stamp = stamp_at(time, subscriber.bucket.shift)
        subscriber.last_copy = time

        # COUNTERS
        key = (class_code, color)
        self.packets[key] = (self.packets.get(key, 0) + 1) & 0xFFFFFFFF
        self.bytes[key] = (self.bytes.get(key, 0) + length) & ((1 << 48) - 1)
        return color


# CLASS SHAPER
class Shaper:
    def __init__(self, num_classes):
        self.num_classes = num_classes
        self.shares = [0] * num_classes
        self.limits = [0] * num_classes
        self.credits = [0] * num_classes            # taken as 0 after the main reset
        self.best = None                             # registered compare of the previous cycle

    def charge(self, active, walked):
        total = sum(self.shares[c] for c in range(self.num_classes) if active[c])
        residual = max(0, SHARE_ONE - total)
        first = active.index(True)
        for c in range(self.num_classes):
            if not active[c]:
                continue
            change = self.shares[c]
            if c == first:
                change += residual
            if c == walked:
                change -= SHARE_ONE
            # The net change is clamped once, not gain and charge separately.
            self.credits[c] = max(-self.limits[c], min(self.limits[c], self.credits[c] + change))

    def compare(self, occupied):
        best = None
        for c in range(self.num_classes):
            if occupied[c] and (best is None or self.credits[c] > self.credits[best]):
                best = c
        return best

    def choose(self, queues):
        if self.best is not None and queues[self.best]:
            return self.best
        for c in range(self.num_classes):
            if queues[c]:
                return c
        return None


# DESCRIPTORS AND ENQUEUE WORDS
@dataclass(frozen=True)
class Descriptor:
    data: int

    @property
    def class_code(self):
        return field_of(self.data, 55, 4)

    @property
    def length(self):
        return field_of(self.data, 41, 14)

    @property
    def pointer(self):
        return field_of(self.data, 9, 32)

    @property
    def group(self):
        return field_of(self.data, 0, 9)


def make_descriptor(class_code, length, pointer, group):
    return (class_code << 55) | (length << 41) | (pointer << 9) | group


def enqueue_word(flow, color, class_code, length, pointer):
    return (flow << 52) | (color << 50) | (class_code << 46) | (length << 32) | pointer


def decode_enqueue(word):
    return {
        "flow": field_of(word, 52, 9),
        "color": field_of(word, 50, 2),
        "class": field_of(word, 46, 4),
        "length": field_of(word, 32, 14),
        "pointer": field_of(word, 0, 32),
    }


def make_group(base, counts, enable=True):
    entry = base | (int(enable) << 31)
    for lane, count in enumerate(counts):
        entry |= count << (11 + 5 * lane)
    return entry


def make_list_word(entries):
    word = 0
    for lane, (flow, subscriber) in enumerate(entries):
        word |= (flow | (subscriber << 9)) << (16 * lane)
    return word


@dataclass
class Walk:
    descriptor: Descriptor
    entry: int
    index: int = 0

    @property
    def base(self):
        return field_of(self.entry, 0, 11)

    @property
    def counts(self):
        return [field_of(self.entry, 11 + 5 * lane, 5) for lane in range(NUM_SLICES)]

    @property
    def length(self):
        return max(self.counts)

    @property
    def enabled(self):
        return bool(self.entry >> 31) and self.length > 0


@dataclass
class CycleResult:
    accepted: int | None = None
    transfers: list = field(default_factory=list)
    issued: list = field(default_factory=list)


# ENGINE
class Engine:
    def __init__(self, num_classes=8, time=0):
        if not 4 <= num_classes <= 16:
            raise ModelError(f"NUM_CLASSES {num_classes} outside 4 to 16")
        self.num_classes = num_classes

        # T is not wrapped, because no rule reads above bit 40 and every age step period divides 2^41.
        self.time = time
        self.enable = False
        self.drop_class = 0
        self.drop_group = 0
        self.groups = [None] * GROUPS
        self.list_words = [None] * LIST_WORDS
        self.slices = [Slice(k, num_classes) for k in range(NUM_SLICES)]
        self.shaper = Shaper(num_classes)
        self.staged_low = None

        self.queues = [deque() for _ in range(num_classes)]
        self.walk = None
        self.outstanding = [0] * NUM_SLICES
        self.in_flight = deque()
        self.egress_queues = [deque() for _ in range(NUM_SLICES)]
        self.egress_output = [None] * NUM_SLICES

    # SOFTWARE WRITES
    def apb_write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.enable = bool(data & 1)
        elif address in (STATUS, PARAMS):
            pass                                     # read-only registers ignore writes
        elif address == DROP_CLASS:
            self.drop_class = data
        elif address == DROP_GROUP:
            self.drop_group = data
        elif SHAPER_BASE <= address < SHAPER_BASE + 4 * MAX_CLASS_CODES:
            self._write_shaper((address - SHAPER_BASE) >> 2, data)
        elif GROUP_BASE <= address < GROUP_BASE + 4 * GROUPS:
            self.groups[(address - GROUP_BASE) >> 2] = data
        elif LIST_BASE <= address < SLICE_BASE:
            self._write_half(address, data)
        elif address >= SLICE_BASE and (address - SLICE_BASE) % SLICE_STRIDE < SLICE_MAP_END:
            self._write_half(address, data)

    def _write_shaper(self, class_code, data):
        if class_code >= self.num_classes:
            return
        share = field_of(data, 0, 9)
        # Shares above 256 fit the 9-bit field but have no stated meaning.
        if share > SHARE_ONE:
            raise ModelError(f"share {share} of class {class_code} is above 256")
        self.shaper.shares[class_code] = share
        self.shaper.limits[class_code] = field_of(data, 16, 16)

    def _write_half(self, address, data):
        if not address & 4:
            self.staged_low = data
            return
        # The staging register has no stated reset value, so a word written without its low half is unknown.
        word = None if self.staged_low is None else (data << 32) | self.staged_low
        address &= ~7
        if address < SLICE_BASE:
            self.list_words[(address - LIST_BASE) >> 3] = word
            return
        slice_index = (address - SLICE_BASE) // SLICE_STRIDE
        offset = (address - SLICE_BASE) % SLICE_STRIDE
        if offset < SUB_OFFSET:
            space, entry = 0, offset >> 3
        elif offset < PROFILE_OFFSET:
            space, entry = 1, (offset - SUB_OFFSET) >> 3
        elif offset < COUNTER_OFFSET:
            space, entry = 2, (offset - PROFILE_OFFSET) >> 3
        else:
            space, entry = 3, (offset - COUNTER_OFFSET) >> 3
        self.slices[slice_index].write(space, entry, word)

    def write64(self, address, word):
        self.apb_write(address, word & 0xFFFFFFFF)
        self.apb_write(address + 4, word >> 32)

    # PORT OUTPUTS OF THE CURRENT CYCLE
    def desc_ready(self):
        # A ready bit is the registered not-full of its queue, so a full queue stays not ready in the cycle it pops.
        if not self.enable:
            return 0
        ready = 0
        for code in range(MAX_CLASS_CODES):
            if code >= self.num_classes or len(self.queues[code]) < CLASS_QUEUE_DEPTH:
                ready |= 1 << code
        return ready

    # ONE CLOCK CYCLE
    def step(self, desc_valid, desc_data, enq_ready):
        time = self.time
        result = CycleResult()
        # A class is active while its queue holds a descriptor at the start of the cycle, even one granted now.
        occupied = [len(queue) > 0 for queue in self.queues]

        # INGRESS
        accepted = None
        if desc_valid:
            descriptor = Descriptor(desc_data)
            if self.desc_ready() >> descriptor.class_code & 1:
                accepted = descriptor
                result.accepted = desc_data

        # WALKER
        walked_class = None
        boundary = self.walk is None
        if self.walk is not None:
            walk = self.walk
            # A dropped descriptor uses the cycle after its grant, and the next grant can come in that cycle.
            if not walk.enabled:
                self.drop_group = (self.drop_group + 1) & 0xFFFFFFFF
                self.walk = None
                boundary = True
            elif self._issue(walk, time, result):
                walked_class = walk.descriptor.class_code
                if walk.index == walk.length:
                    self.walk = None
                    boundary = True

        # GRANT
        # A walk stalled on its last word is not a descriptor boundary, so the grant waits for that issue.
        if boundary:
            class_code = self.shaper.choose(self.queues)
            if class_code is not None:
                descriptor = self.queues[class_code].popleft()
                entry = self.groups[descriptor.group]
                if entry is None:
                    raise ModelError(f"group {descriptor.group} read before it was written")
                self.walk = Walk(descriptor, entry)

        # EGRESS
        # A copy sent or dropped in this cycle gives its credit back to the walker from the next cycle.
        for port in range(NUM_SLICES):
            word = self.egress_output[port]
            if word is not None and enq_ready >> port & 1:
                result.transfers.append((port, word))
                self.egress_output[port] = None
                self.outstanding[port] -= 1
        while self.in_flight and self.in_flight[0][0] == time:
            _, port, word = self.in_flight.popleft()
            if word is None:
                self.outstanding[port] -= 1
            else:
                self.egress_queues[port].append(word)
        for port in range(NUM_SLICES):
            if self.egress_output[port] is None and self.egress_queues[port]:
                self.egress_output[port] = self.egress_queues[port].popleft()

        # SHAPER
        compare = self.shaper.compare(occupied)
        if walked_class is not None:
            active = [occupied[c] or c == walked_class for c in range(self.num_classes)]
            self.shaper.charge(active, walked_class)
        self.shaper.best = compare

        # CLASS QUEUES
        if accepted is not None:
            if accepted.class_code < self.num_classes:
                self.queues[accepted.class_code].append(accepted)
            else:
                self.drop_class = (self.drop_class + 1) & 0xFFFFFFFF

        self.time = time + 1
        return result

    def _issue(self, walk, time, result):
        counts = walk.counts
        lanes = [lane for lane in range(NUM_SLICES) if walk.index < counts[lane]]
        # Sixteen copies a port are counted from issue until sent or dropped, the output register included.
        if any(self.outstanding[lane] >= EGRESS_DEPTH for lane in lanes):
            return False
        address = (walk.base + walk.index) % LIST_WORDS
        word = self.list_words[address]
        if word is None:
            raise ModelError(f"list word {address} read before it was written")
        # A stalled word takes as its copy time t the cycle in which it finally issues.
        descriptor = walk.descriptor
        for lane in lanes:
            flow = field_of(word, 16 * lane, 9)
            subscriber = field_of(word, 16 * lane + 9, 7)
            color = self.slices[lane].police(flow, subscriber, descriptor.length, descriptor.class_code, time)
            data = None
            if color != RED:
                data = enqueue_word(flow, color, descriptor.class_code, descriptor.length, descriptor.pointer)
            self.in_flight.append((time + RESULT_DELAY, lane, data))
            self.outstanding[lane] += 1
            result.issued.append((lane, flow, subscriber, color))
        walk.index += 1
        return True
