# Cascara-TIA reference model

from dataclasses import dataclass, field

MASK22 = (1 << 22) - 1
MASK23 = (1 << 23) - 1
MASK30 = (1 << 30) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

NO_BIN = 0x1FF

# Cycles from the read register loading word k to its first record in the
# dispatch register (Latency table of the plan).
DISPATCH_DELAY = 4


def queue_depth(transitions):
    """Items that the record queue holds, the one that it releases in the cycle included. A start or
    restart marker that waits is one of them."""
    if transitions == 1:
        return 2
    return 8 * (transitions - 1) + 1


# Partition registers: name, address, reset value, writable bits, kind
CHANNEL_REGISTERS = [
    ("STATUS", 0x00, 0x0000_0000, 0x0000_001F, "w1c"),
    ("CONTROL", 0x01, 0x0000_0003, 0x0000_0003, "rw"),
    ("PERIOD_CONFIG", 0x02, 0x0000_0000, 0xFFFF_FF0F, "rw"),
    ("JITTER_CONFIG", 0x03, 0x0000_0000, 0xFFFF_FF0F, "rw"),
    ("RECORD_COUNT", 0x04, 0x0000_0000, 0x0000_0000, "wclr"),
    ("QUEUE_DROPS", 0x05, 0x0000_0000, 0x0000_0000, "wclr"),
    ("STREAM_DROPS", 0x06, 0x0000_0000, 0x0000_0000, "wclr"),
    ("FIFO_LEVEL", 0x07, 0x0000_0000, 0x0000_0000, "ro"),
    ("PERIOD_ADDR", 0x10, 0x0000_0000, 0x0000_00FF, "rw"),
    ("JITTER_ADDR", 0x18, 0x0000_0000, 0x0000_00FF, "rw"),
]


# TB_STATUS bits
RUNNING = 1 << 0
RELEASED = 1 << 1
RESTARTED = 1 << 2

# ID: tile, REVISION and TRANSITIONS
ID_TILE = 0x71A0_0000
REVISION = 0x02


def tile_id(transitions):
    return ID_TILE | (REVISION << 8) | transitions


def tile_registers(transitions):
    return [
        ("ID", 0x0000, tile_id(transitions), 0, "ro"),
        ("RELEASE_COUNT", 0x0001, 0x0000_0010, 0x0000_FFFF, "rw"),
        ("TB_START_LOW", 0x0002, 0, MASK32, "rw"),
        ("TB_START_HIGH", 0x0003, 0, 0x0000_FFFF, "rw"),
        ("TB_NOW_HIGH", 0x0005, 0, 0, "ro"),
        ("TB_STATUS", 0x0006, 0, RESTARTED, "w1c"),
        ("SKEW_CONTROL", 0x0008, 0, 0x000F_0331, "rw"),
        ("RISE_ADDR", 0x0010, 0, 0x0000_00FF, "rw"),
        ("FALL_ADDR", 0x0018, 0, 0x0000_00FF, "rw"),
    ]


# STATUS bits
LANE_ERROR = 1 << 0
CROSSING_ERROR = 1 << 1
QUEUE_OVERFLOW = 1 << 2
STREAM_DROP = 1 << 3
EXCESS = 1 << 4


# Sample helpers

def bit(word, j):
    return (word >> j) & 1


def majority(a, b, c):
    return 1 if a + b + c >= 2 else 0


def extended_samples(previous, word, following):
    """Samples e[-5] to e[33] of a valid word as a dict.

    previous and following are the neighbouring words, or None when invalid.
    """
    e = {}
    for j in range(32):
        e[j] = bit(word, j)
    for j in range(-5, 0):
        e[j] = bit(previous, 32 + j) if previous is not None else e[0]
    for j in (32, 33):
        e[j] = bit(following, j - 32) if following is not None else e[31]
    return e


# Transition encoder

def encode(previous, word):
    """All transitions of a valid word as (position g, polarity), lowest index first."""
    e = extended_samples(previous, word, None)
    f = {i: majority(e[i - 1], e[i], e[i + 1]) for i in range(-2, 31)}
    found = []
    for g in range(-1, 31):
        if f[g - 1] != f[g]:
            found.append((g, f[g]))
    return found


# Interpolation

def fraction(previous, word, following, g, polarity):
    e = extended_samples(previous, word, following)
    window = [e[g - 4 + j] for j in range(8)]
    if polarity == 0:
        window = [1 - w for w in window]
    weights = (1, 2, 3, 4, 4, 3, 2, 1)
    s = sum(w * k for w, k in zip(window, weights))
    return min(max(12 - s, 0), 3)


def word_transitions(previous, word, following, transitions):
    """Kept transitions as (index, fraction, polarity), and the EXCESS flag."""
    if word is None:
        return [], False
    found = encode(previous, word)
    kept = []
    for g, polarity in found[:transitions]:
        kept.append((g + 1, fraction(previous, word, following, g, polarity), polarity))
    return kept, len(found) > transitions


# Records and markers

def edge_record(count, index, frac, polarity):
    return ((count & MASK23) << 8) | (index << 3) | (frac << 1) | polarity


def full_marker(count):
    return (1 << 31) | (((count >> 22) & 1) << 25) | ((count >> 23) & ((1 << 25) - 1))


def is_marker(item):
    return (item >> 31) & 1 == 1


def record_time(record):
    """Edge time in quarter samples, T = 128 count + 4 index + fraction (30 bits)."""
    return (record >> 1) & MASK30


def marker_needed(previous_count, count):
    """Full marker rule for one word; previous_count is None for the first word after a release."""
    if previous_count is not None and count == previous_count:
        return False
    if count & MASK22 == 0:
        return True
    return previous_count is None or count != (previous_count + 1) & MASK48


def restart_marker(previous_count, count):
    """True when the word's marker is a start or restart marker, which goes through the record queue.

    A count that is not the previous count plus one makes a restart marker even when its bits 21:0
    are zero.
    """
    if previous_count is None:
        return True
    return count != previous_count and count != (previous_count + 1) & MASK48


class Receiver:
    """Full-time rule of a receiver for one pin."""

    def __init__(self):
        self.high = 0
        self.low = 0

    def take(self, item):
        if is_marker(item):
            self.high = item & ((1 << 25) - 1)
            self.low = ((item >> 25) & 1) << 22
            return None
        count = (item >> 8) & MASK23
        if count < self.low:
            self.high = (self.high + 1) & ((1 << 25) - 1)
        self.low = count
        return (self.high << 23) | count

    def marker(self):
        """The full marker that holds H and bit 22 of L, as the edge FIFO writes it after a drop."""
        return (1 << 31) | (((self.low >> 22) & 1) << 25) | self.high


def owed_markers(items):
    """For each item of a pin's dispatch order, the marker owed just before it.

    Entry i is the marker that the receiver rule gives after items 0 to i - 1, which is what a
    drop or STREAM_EN marker written in place of item i - 1 holds.
    """
    receiver = Receiver()
    owed = []
    for item in items:
        owed.append(receiver.marker())
        receiver.take(item)
    return owed


# Histogram bins

def period_bin(period, config):
    shift = config & 0xF
    minimum = (config >> 8) & 0xFF_FFFF
    if period < minimum:
        return 0
    return min((period - minimum) >> shift, 255)


def jitter_bin(period, config):
    shift = config & 0xF
    nominal = (config >> 8) & 0xFF_FFFF
    return min(max(128 + ((period - nominal) >> shift), 0), 255)


def skew_bin(difference, shift):
    return min(max(128 + (difference >> shift), 0), 255)


def signed30(value):
    value &= MASK30
    return value - (1 << 30) if value >> 29 else value


# Channel cycle model

@dataclass
class Slot:
    """One read of the crossing FIFO: the word read (None when invalid) and its count.

    start is set on the first read after a release. Slots with active False are
    not read (core reset or before a release).
    """
    word: int = None
    count: int = 0
    active: bool = True
    start: bool = False


@dataclass
class ChannelConfig:
    transitions: int = 3
    control: int = 0x3
    period_config: int = 0
    jitter_config: int = 0
    # Queue capacity reading: "held" counts the record released in the same
    # cycle as still held when arrivals are accepted, "freed" lets an arrival
    # take its place.
    queue_rule: str = "held"


@dataclass
class Dispatch:
    edge: int
    item: int
    count: int
    period_bin: int = NO_BIN
    jitter_bin: int = NO_BIN


@dataclass
class ChannelResult:
    dispatches: list = field(default_factory=list)
    queue_drops: int = 0
    status: int = 0
    excess_slots: list = field(default_factory=list)
    drop_edges: list = field(default_factory=list)
    replaced_markers: list = field(default_factory=list)


def simulate_channel(slots, config, last_edge=None, control_schedule=()):
    """Run the core side of one partition over the slot timeline.

    Slot k is read at edge k and its records reach the queue at edge
    k + DISPATCH_DELAY. Returns every item loaded into the dispatch register
    with its edge, in order. A slot whose start flag is set resets the
    pipeline state as a release after a core reset does. control_schedule
    lists (edge, CONTROL) writes that take effect at that edge.

    A start or restart marker is offered one edge ahead of its word's records,
    behind the records that arrive at that edge, and cancels a wrap marker not
    yet sent. It is dispatched at once when nothing else is, and otherwise
    waits in the queue as an item, behind every earlier item, however many
    markers wait. It always finds a place, and the records of its edge share
    the places left. A wrap marker waits in the marker register for an edge
    with an empty queue and no arrival.
    """
    transitions = config.transitions
    depth = queue_depth(transitions)
    result = ChannelResult()
    queue = []
    marker = None
    previous_time = None
    hist_enable = config.control & 1
    if last_edge is None:
        last_edge = len(slots) + DISPATCH_DELAY + depth + 64

    # Sort the markers of the slots into restarts and wraps
    kinds = [None] * len(slots)
    previous_count = None
    for k, slot in enumerate(slots):
        if not slot.active:
            continue
        if slot.start:
            previous_count = None
        if marker_needed(previous_count, slot.count):
            kinds[k] = "restart" if restart_marker(previous_count, slot.count) else "wrap"
        previous_count = slot.count

    schedule = dict(control_schedule)
    for edge in range(last_edge + 1):
        if edge in schedule:
            enable = schedule[edge] & 1
            if enable and not hist_enable:
                previous_time = None
            hist_enable = enable
        k = edge - DISPATCH_DELAY
        arrivals = []
        new_marker = None
        slot = slots[k] if 0 <= k < len(slots) else None
        ahead = slots[k + 1] if 0 <= k + 1 < len(slots) else None

        # Restart the pipeline state at a release, one edge ahead of the first records
        if ahead is not None and ahead.active and ahead.start:
            queue = []
            marker = None
            previous_time = None

        # Stamp the records and the wrap marker of slot k
        if slot is not None and slot.active:
            previous = None
            if k > 0 and not slot.start and slots[k - 1].active:
                previous = slots[k - 1].word
            following = None
            if k + 1 < len(slots) and slots[k + 1].active and not slots[k + 1].start:
                following = slots[k + 1].word
            kept, excess = word_transitions(previous, slot.word, following, transitions)
            if excess:
                result.status |= EXCESS
                result.excess_slots.append(k)
            for index, frac, polarity in kept:
                arrivals.append((edge_record(slot.count, index, frac, polarity), slot.count))
            if kinds[k] == "wrap":
                new_marker = (full_marker(slot.count), slot.count)

        # Offer the start or restart marker of slot k + 1 behind them
        offered = None
        if ahead is not None and ahead.active and kinds[k + 1] == "restart":
            offered = (full_marker(ahead.count), ahead.count)
            arrivals.append(offered)
            marker = None
            new_marker = None

        # Load the dispatch register
        loaded = None
        held = len(queue)
        if queue:
            loaded = queue.pop(0)
        elif arrivals:
            loaded = arrivals.pop(0)
        elif marker is not None:
            loaded = marker
            marker = None
        room = depth - held
        if config.queue_rule == "freed" and held:
            room += 1

        # A queued start marker takes its place first
        dropped = []
        if offered is not None and offered in arrivals:
            room -= 1

        # Accept the arrivals that fit, markers always
        for a in arrivals:
            if is_marker(a[0]):
                queue.append(a)
            elif room > 0:
                queue.append(a)
                room -= 1
            else:
                dropped.append(a)
        if dropped:
            result.queue_drops += len(dropped)
            result.status |= QUEUE_OVERFLOW
            result.drop_edges.append((edge, len(dropped)))
        if new_marker is not None:
            marker = new_marker

        if loaded is None:
            continue
        item, count = loaded
        dispatch = Dispatch(edge, item, count)
        if not is_marker(item):
            if hist_enable and item & 1:
                time = record_time(item)
                if previous_time is not None:
                    period = (time - previous_time) & MASK30
                    dispatch.period_bin = period_bin(period, config.period_config)
                    dispatch.jitter_bin = jitter_bin(period, config.jitter_config)
                previous_time = time
        result.dispatches.append(dispatch)

    return result


# Skew unit

def skew_hits(pin_dispatches, selected, reference, shift):
    """Rise and fall skew histograms from the dispatches of every pin.

    pin_dispatches[p] lists Dispatch items of pin p. The skew unit is enabled
    before the first record.
    """
    latest = {0: None, 1: None}
    rise = {}
    fall = {}
    by_edge = {}
    for p in (reference, selected):
        for d in pin_dispatches[p]:
            if not is_marker(d.item):
                by_edge.setdefault(d.edge, {}).setdefault(p, d.item)
    for edge in sorted(by_edge):
        records = by_edge[edge]
        if reference in records:
            item = records[reference]
            latest[item & 1] = record_time(item)
        if selected in records:
            item = records[selected]
            polarity = item & 1
            if latest[polarity] is None:
                continue
            difference = signed30(record_time(item) - latest[polarity])
            b = skew_bin(difference, shift)
            target = rise if polarity else fall
            target[b] = target.get(b, 0) + 1
    return rise, fall


# Time base status

class TimeBaseStatus:
    """TB_STATUS of the time base, one core edge at a time.

    A tb_sync edge first sampled high at core edge e starts or restarts the count at edge e + 1, and
    sets RESTARTED at that edge on a restart. A register access is carried out at the core edge that
    samples it: a write acts at that edge, and a read returns the state present at it. Events of one
    edge act together: a restart sets RESTARTED even at the edge of a write that clears it. Only
    bit 2 takes writes.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.running = False
        self.released = False
        self.restarted = False

    def edge(self, start=False, write=None, release=False):
        """One core edge with a start or restart of the count, a TB_STATUS write, or the release."""
        # Set or clear RESTARTED
        restart = start and self.running
        clear = write is not None and write & RESTARTED != 0
        self.restarted = restart or (self.restarted and not clear)

        # Start the count
        if start:
            self.running = True
        if release and self.running:
            self.released = True

    def value(self):
        return ((RUNNING if self.running else 0) | (RELEASED if self.released else 0) |
                (RESTARTED if self.restarted else 0))

    def copy(self):
        other = TimeBaseStatus()
        other.running, other.released, other.restarted = self.running, self.released, self.restarted
        return other


def restart_at_write(status, restart_offset, data):
    """Time base status after a write of data carried out at one edge and a restart restart_offset
    edges after it, from the state of status before both."""
    trial = status.copy()
    for edge in range(min(restart_offset, 0), max(restart_offset, 0) + 1):
        trial.edge(start=edge == restart_offset, write=data if edge == 0 else None)
    return trial


def restart_at_read(status, restart_offset):
    """TB_STATUS as a read carried out at one edge returns it, with a restart restart_offset edges
    after that edge, and the time base status after both. The read returns the state present at its
    edge, before that edge acts."""
    trial = status.copy()
    value = None
    for edge in range(min(restart_offset, 0), max(restart_offset, 0) + 1):
        if edge == 0:
            value = trial.value()
        trial.edge(start=edge == restart_offset)
    return value, trial


# Histogram unit

# Cycles that a register operation waits for a held hit before it enters all the same
HISTOGRAM_WAIT = 3


class HistogramUnit:
    """Order in which one histogram retires its hits and register operations, one cycle at a time.

    An operation enters in the first cycle in which no displaced hit is held, whether or not a hit
    arrives. The hit of that cycle is displaced and retires in the next cycle together with a hit on
    the same bin, while a hit on another bin is held in its place. An operation that finds a hit held
    waits HISTOGRAM_WAIT cycles at most and then enters even if a hit is still held. The held hit then
    stays held and takes a hit of that cycle on its bin as a second hit (once); any other hit of that
    cycle is dropped.
    """

    def __init__(self, bins=None):
        self.bins = list(bins) if bins is not None else [0] * 256
        self.held = None
        self.held_hits = 0
        self.waited = 0
        self.dropped = 0

    def add(self, b, hits):
        self.bins[b] = min(self.bins[b] + hits, MASK32)

    def cycle(self, hit=None, operation=None):
        """One cycle with a hit (bin or None) and an operation (kind, bin) ready to enter, or None.

        kind is "read", "take" or "clear". Returns whether the operation entered, and the count that
        it read (None when it did not enter).
        """
        if operation is not None and (self.held is None or self.waited == HISTOGRAM_WAIT):
            kind, b = operation
            value = self.bins[b]
            if kind in ("take", "clear"):
                self.bins[b] = 0
            if self.held is None:
                self.held = hit
                self.held_hits = 1
            elif hit is not None:
                if hit == self.held and self.held_hits == 1:
                    self.held_hits = 2
                else:
                    self.dropped += 1
            self.waited = 0
            return True, value
        if operation is not None and self.held is not None:
            self.waited += 1

        # Retire the held hit, with a hit on its bin
        if self.held is not None:
            if hit == self.held and self.held_hits == 1:
                self.add(hit, 2)
                self.held = None
            else:
                self.add(self.held, self.held_hits)
                self.held = hit
                self.held_hits = 1
        elif hit is not None:
            self.add(hit, 1)
        return False, None


def run_histogram_unit(hits, requests, bins=None):
    """Serve register operations on one histogram against its hits.

    hits maps a cycle to the bin hit in it. requests lists (cycle, kind, bin) in order, with kind
    "read", "take", "clear" or "clear_all"; an operation may enter from its cycle on, and no earlier
    than the cycle after the previous one entered. "clear_all" sends clears of bins 0 to 255, each
    ready in the cycle after the one before entered. Returns, for each request, the cycles in which
    its first and last operation entered and the count it returned, and the bins at the end.
    """
    unit = HistogramUnit(bins)
    pending = []
    for index, (cycle, kind, b) in enumerate(requests):
        if kind == "clear_all":
            pending += [(index, "clear", target, target == 0, target == 255) for target in range(256)]
        else:
            pending.append((index, kind, b, True, True))
    outcomes = [[None, None, None] for _ in requests]
    ready = requests[0][0] if requests else 0
    cycle = min(list(hits) + [ready])
    last = max(list(hits) + [ready])
    while pending or cycle <= last:
        operation = None
        if pending:
            index = pending[0][0]
            if cycle >= max(ready, requests[index][0]):
                operation = (pending[0][1], pending[0][2])
        entered, value = unit.cycle(hits.get(cycle), operation)
        if entered:
            index, _, _, first, final = pending.pop(0)
            if first:
                outcomes[index][0] = cycle
            if final:
                outcomes[index][1] = cycle
            if requests[index][1] in ("read", "take"):
                outcomes[index][2] = value
            ready = cycle + 1
        cycle += 1
    return [tuple(o) for o in outcomes], unit.bins
