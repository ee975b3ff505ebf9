#!/usr/bin/env python3
# Tile bench cases

import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tia_model as tm  # noqa: E402


def design_transitions():
    """TRANSITIONS as the partition sets it, so that the cases follow the design."""
    with open(os.path.join(ROOT, "rtl", "tia_channel.v")) as f:
        found = re.search(r"parameter\s+TRANSITIONS\s*=\s*(\d+)", f.read())
    if not found:
        raise SystemExit("rtl/tia_channel.v sets no TRANSITIONS")
    return int(found.group(1))


TRANSITIONS = design_transitions()

ONES = (1 << 32) - 1
RELEASE_DEFAULT = 0x10

# The record queue's capacity reading is the model's: the record released in a cycle still counts against
# the depth when that cycle's arrivals are accepted.
QUEUE_RULE = tm.ChannelConfig().queue_rule
OTHER_RULE = "freed" if QUEUE_RULE == "held" else "held"

# Step codes of the bench
END = 0x00
WAIT_SLOT = 0x01
WAIT_CYCLES = 0x02
WAIT_QUIET = 0x03
WRITE = 0x10
READ = 0x11
READ_ADD = 0x12
CHECK_SUM = 0x13
SNAP = 0x14
READ_WINDOW = 0x15
READ_RISING = 0x16
READ_TIME = 0x17
READ_DROPS = 0x18
FIGURE_LOST = 0x19
READ_RECORDS = 0x1A
READ_SINCE = 0x1B
READ_STATUS = 0x1C
HITS = 0x1D
READ_BUSY = 0x1E
CHECK_PAIR = 0x1F
START = 0x20
TB_SYNC_NOW = 0x21
RESTART_AT_ACCESS = 0x22
SYNC_AT_RELEASE = 0x23
RESTART_AHEAD = 0x24
RESTART_AT = 0x25
READY = 0x30
MODE = 0x31
CHECK_DONE = 0x32
FIGURE_RATE = 0x33
FIGURE_SPREAD = 0x34
READY_AT = 0x35
PART = 0x36
CORE_RESET = 0x40
CORE_RELEASE = 0x41
CFG_RESET = 0x42
CFG_RELEASE = 0x43
LANE_RESET = 0x44
LANE_MARKER = 0x45
LANE_HOLD = 0x46
LANE_SLIP = 0x47
REQUEST = 0x50
REQUEST_WAIT = 0x51
NO_ACK = 0x52
LATENCY_PHASES = 0x60
LATENCY_START = 0x61
LATENCY_REPORT = 0x62
PHASES = 0x70

# TB_STATUS events
EVENT_RESET = 0
EVENT_FIRST_START = 1
EVENT_RELEASE = 2
EVENT_RESTART = 3
EVENT_WRITE = 4
EVENT_STREAM = 5
EVENT_CFG_RESET = 6
EVENT_CFG_REQUEST = 7
EVENT_CORE_RESET = 8
EVENT_START_AFTER_RESET = 9
EVENT_RESTART_BEFORE_RELEASE = 10
EVENT_CLEAN_BLOCK = 11
EVENT_RESTART_BLOCK = 12

# Read step flags
FIRST_CYCLE = 1
REPORT = 2

# Histogram access under hits: a take, a clear
BUSY_TAKE = 1 << 8
BUSY_CLEAR = 1 << 9

# Hit tracks: hits every second cycle, histogram group
STRIDE = 1 << 8
GROUP = 1 << 12

# Restart at an access: second phase window, a read
SECOND_WINDOW = 1 << 8
AT_READ = 1 << 9

# Stream check modes and item flags
EXACT = 0
DROPS = 1
GAPS = 2
IGNORE = 3
CUT = 1
RESUME = 2
LOSE = 4

# Addresses
ID = 0x0000
RELEASE_COUNT = 0x0001
TB_START_LOW = 0x0002
TB_START_HIGH = 0x0003
TB_NOW_LOW = 0x0004
TB_NOW_HIGH = 0x0005
TB_STATUS = 0x0006
SKEW_CONTROL = 0x0008
RISE = 0x0010
FALL = 0x0018
STATUS = 0x00
CONTROL = 0x01
PERIOD_CONFIG = 0x02
JITTER_CONFIG = 0x03
RECORD_COUNT = 0x04
QUEUE_DROPS = 0x05
STREAM_DROPS = 0x06
FIFO_LEVEL = 0x07
PERIOD = 0x10
JITTER = 0x18
HIST_ADDR = 0
HIST_DATA = 1
HIST_TAKE = 2
HIST_CLEAR = 3
HIST_CLEAR_ALL = 4

# Cycles from a case word's slot to its records on the stream, for waits only
STREAM_LAG = 40


def channel(p, offset):
    return 0x1000 + 0x1000 * p + offset


# Lane waveforms

class Wave:
    """Samples of one pin, word by word."""

    def __init__(self, level=0):
        self.level = level
        self.words = []

    def word(self, positions=(), bubbles=()):
        samples = []
        for j in range(32):
            if j in positions:
                self.level ^= 1
            samples.append(self.level)
        for b in bubbles:
            samples[b] ^= 1
        self.words.append(sum(s << j for j, s in enumerate(samples)))

    def idle(self, count=1):
        for _ in range(count):
            self.word()

    def pulse(self, rise, fall):
        """A word that starts and ends low, high from sample rise to sample fall - 1."""
        assert self.level == 0
        self.word((rise, fall))


def waves_from_edges(edges, length, level=0):
    """Words of a pin whose level toggles at the given global sample positions."""
    wave = Wave(level)
    marks = sorted(edges)
    for w in range(length):
        wave.word([m - 32 * w for m in marks if 32 * w <= m < 32 * w + 32])
    return wave.words


def transitions_per_word(words):
    counts = []
    previous = None
    for w in words:
        counts.append(len(tm.encode(previous, w)))
        previous = w
    return counts


def sustained_plan(rng, length, chance=0.1):
    """Transitions per word with a record dispatched every cycle and the envelope kept.

    Busy words carry 2 to TRANSITIONS transitions while the leaky bucket has room for them.
    """
    depth = 8 * (TRANSITIONS - 1)
    plan = []
    backlog = 0
    for _ in range(length):
        roll = rng.random()
        count = 1
        if roll < chance and TRANSITIONS > 1:
            count = rng.randint(2, TRANSITIONS)
            if backlog + count - 1 > depth:
                count = 1
        elif roll > 1 - chance and backlog > 0:
            count = 0
        backlog = max(backlog + count - 1, 0)
        plan.append(count)
    plan += [0] * backlog
    return plan


def bucket_peak(plan):
    """Largest backlog of the leaky bucket that drains one record a cycle."""
    backlog = 0
    peak = 0
    for count in plan:
        backlog = max(backlog + min(count, TRANSITIONS) - 1, 0)
        peak = max(peak, backlog)
    return peak


def close_low(plan, level=0):
    """Make the pin end low: the last single transition whose word has room becomes a pair, followed
    by an empty word."""
    if (level + sum(plan)) % 2 == 0:
        return plan
    depth = 8 * (TRANSITIONS - 1)
    for last in sorted((k for k, count in enumerate(plan) if count == 1), reverse=True):
        closed = plan[:last] + [2, 0] + plan[last + 1:]
        if bucket_peak(closed) <= max(depth, bucket_peak(plan)):
            return closed
    raise SystemExit("no word can close the pin low within the envelope")


def wave_from_plan(rng, plan, level=0, spacing=4, bubbles=0.0):
    """A pin with the planned number of transitions in each word, positions random."""
    wave = Wave(level)
    last = -100
    for w, count in enumerate(plan):
        for _ in range(500):
            positions = sorted(rng.sample(range(1, 31), count)) if count else []
            gaps = [b - a for a, b in zip(positions, positions[1:])]
            if all(g >= spacing for g in gaps) and (not positions or 32 * w + positions[0] - last >= spacing):
                break
        if positions:
            last = 32 * w + positions[-1]
        chosen = []
        if bubbles and rng.random() < bubbles:
            b = rng.randrange(3, 29)
            if all(abs(b - q) >= 4 for q in positions):
                chosen.append(b)
        wave.word(positions, chosen)
    return wave.words


# Cases

class Case:
    def __init__(self, name, phases_ps):
        self.name = name
        self.phases = phases_ps
        self.lanes = []
        self.steps = []
        self.items = []
        self.epoch = -1
        self.segment = None
        self.notes = []

    def step(self, code, a=0, b=0, c=0, d=0):
        self.steps.append((code, a & 0xFFFFFF, b & ONES, c & ONES, d & ONES))

    def write(self, address, value):
        self.step(WRITE, 0, address, value)

    def read(self, address, value, mask=ONES):
        self.step(READ, 0, address, value, mask)

    def add_words(self, lanes):
        """Append case words, one list per lane; returns the first index."""
        first = len(self.lanes)
        lanes = [list(words) for words in lanes]

        # End every lane low, since the bench drives 0 after a segment
        for words in lanes:
            if words and words[-1] >> 31:
                words += [0x0000_FFFF] + [0] * 8
        n = max(len(words) for words in lanes)
        for k in range(n):
            self.lanes.append([lanes[p][k] if k < len(lanes[p]) else 0 for p in range(4)])
        return first, n

    def start(self, lanes, tb_start, release=RELEASE_DEFAULT, reset_lead=0):
        """A segment with a release; the bench keeps word k of it at slot S + k.

        With reset_lead, the core reset is still asserted and the bench releases it so that tb_sync is
        sampled high at that edge after the release.
        """
        first, n = self.add_words(lanes)
        if reset_lead:
            assert tb_start == 0 and release == RELEASE_DEFAULT
        else:
            self.write(TB_START_LOW, tb_start & ONES)
            self.write(TB_START_HIGH, tb_start >> 32)
        if release != RELEASE_DEFAULT:
            self.write(RELEASE_COUNT, release)
        self.epoch += 1
        self.segment = Segment(self, first, n, (tb_start + release) & tm.MASK48)
        self.step(START, first, n, release, self.epoch | (reset_lead << 8))
        return self.segment

    def expect(self, pin, items, flags=None):
        for k, item in enumerate(items):
            flag = flags[k] if flags else 0
            self.items.append((pin, flag, self.epoch, item))

    def hist_clear_all(self, base):
        self.write(base + HIST_CLEAR_ALL, 0)

    def hist_check(self, base, bins, span=1, ends=False):
        """Read every bin with a count and its neighbours through ADDR and DATA.

        With ends set, bins holds the whole histogram, and the last and first bins are read as well,
        in that order, so that ADDR wraps from 255 to 0 between them. The fullest bin is read a second
        time, since a read must leave the count as it was.
        """
        wanted = set()
        for b in bins:
            for n in range(b - span, b + span + 1):
                if 0 <= n <= 255:
                    wanted.add(n)
        order = sorted(wanted - {0, 255} if ends else wanted)
        if ends:
            order = [255, 0] + order
        address = None
        for b in order:
            if address != b:
                self.write(base + HIST_ADDR, b)
            self.read(base + HIST_DATA, bins.get(b, 0))
            address = (b + 1) & 255

        # Read the fullest bin again
        if bins:
            fullest = max(sorted(bins), key=lambda b: bins[b])
            self.write(base + HIST_ADDR, fullest)
            self.read(base + HIST_DATA, bins[fullest])
        return len(order)

    def write_files(self, out):
        folder = os.path.join(out, self.name)
        os.makedirs(folder, exist_ok=True)
        title = "// Generated by tests/gen/tile_cases.py from the reference model, do not edit\n"
        a, b, c = self.phases[3], self.phases[0], self.phases[1]
        steps = [(PHASES, a, b, c, self.phases[2])] + self.steps + [(END, 0, 0, 0, 0)]
        with open(os.path.join(folder, "steps.hex"), "w") as f:
            f.write(title)
            for code, a, b, c, d in steps:
                f.write("%02x%06x%08x%08x%08x\n" % (code, a, b, c, d))
        with open(os.path.join(folder, "lanes.hex"), "w") as f:
            f.write(title)
            for words in self.lanes:
                f.write("%08x%08x%08x%08x\n" % (words[3], words[2], words[1], words[0]))
        with open(os.path.join(folder, "items.hex"), "w") as f:
            f.write(title)
            for pin, flag, epoch, item in self.items:
                f.write("%x%x%x%05x%08x\n" % (pin, flag, epoch, 0, item))
            f.write("f" * 16 + "\n")
        if len(self.lanes) > 32768 or len(self.items) > 65536 or len(steps) > 4096 or self.epoch > 15:
            raise SystemExit("case %s exceeds the bench's limits" % self.name)


class Segment:
    """Model results of the four partitions over one segment."""

    def __init__(self, case, first, n, first_count):
        self.case = case
        self.first = first
        self.n = n
        self.first_count = first_count
        self.results = None

    def words(self, pin):
        return [self.case.lanes[self.first + k][pin] for k in range(self.n)]

    def simulate(self, controls, period_configs, jitter_configs, rule=QUEUE_RULE, control_schedules=None, counts=None):
        """Model every pin. With counts, slot k carries counts[k], as restarts of the time base set it."""
        self.results = []
        if counts is None:
            counts = [(self.first_count + k) & tm.MASK48 for k in range(self.n)]
        for p in range(4):
            slots = [tm.Slot(w, counts[k], True, k == 0) for k, w in enumerate(self.words(p))]
            config = tm.ChannelConfig(TRANSITIONS, controls[p], period_configs[p], jitter_configs[p], rule)
            schedule = control_schedules[p] if control_schedules else ()
            self.results.append(tm.simulate_channel(slots, config, control_schedule=schedule))
        return self.results

    def no_drops(self):
        for p, result in enumerate(self.results):
            if result.queue_drops:
                raise SystemExit("case %s: pin %d drops records in the record queue" % (self.case.name, p))

    def stream(self, p, control):
        if not control & 2:
            return []
        return [d.item for d in self.results[p].dispatches]


def check_receiver(items, counts_by_record):
    """The receiver rule recovers every record's full count."""
    receiver = tm.Receiver()
    records = 0
    for item in items:
        full = receiver.take(item)
        if full is None:
            continue
        if full != counts_by_record[records]:
            raise SystemExit("receiver rule fails at record %d" % records)
        records += 1


def full_counts(result):
    return [d.count for d in result.dispatches if not tm.is_marker(d.item)]


def status_of(result):
    return result.status


def records_of(result):
    return [d for d in result.dispatches if not tm.is_marker(d.item)]


def histogram_of(dispatches, which):
    """Bin counts of the period or jitter hits of a partition."""
    bins = {}
    for d in dispatches:
        b = d.period_bin if which == "period" else d.jitter_bin
        if b != tm.NO_BIN:
            bins[b] = bins.get(b, 0) + 1
    return bins


# Runs

def run_workload(rng):
    case = Case("workload", [1000, 2400, 4100, 6200])
    period = [(100 << 8) | 1] * 4
    jitter = [(256 << 8) | 2] * 4
    for p in range(4):
        case.write(channel(p, PERIOD_CONFIG), period[p])
        case.write(channel(p, JITTER_CONFIG), jitter[p])
    case.write(SKEW_CONTROL, 1 | (1 << 4) | (0 << 8) | (1 << 16))
    lanes = []
    for p in range(4):
        plan = close_low([0] * 16 + sustained_plan(rng, 1500) + [0] * 24, p & 1)
        lanes.append(wave_from_plan(rng, plan, level=p & 1, bubbles=0.15))
    tb_start = 0x0000_1234_5670
    seg = case.start(lanes, tb_start)
    results = seg.simulate([3] * 4, period, jitter)
    seg.no_drops()
    for p in range(4):
        items = seg.stream(p, 3)
        case.expect(p, items)
        check_receiver(items, full_counts(results[p]))
        edges = [d.edge for d in results[p].dispatches if not tm.is_marker(d.item)]
        if edges[-1] - edges[0] + 1 != len(edges):
            raise SystemExit("workload pin %d is not sustained" % p)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    case.step(FIGURE_RATE)
    for p in range(4):
        r = results[p]
        case.read(channel(p, STATUS), status_of(r))
        case.read(channel(p, RECORD_COUNT), len(records_of(r)))
        case.read(channel(p, QUEUE_DROPS), r.queue_drops)
        case.read(channel(p, STREAM_DROPS), 0)
        case.read(channel(p, FIFO_LEVEL), 0)

    # Clear the record counts
    # A write elsewhere in the partition must leave the count, and a write to it must clear it.
    for p in range(4):
        case.write(channel(p, CONTROL), 3)
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
        case.write(channel(p, RECORD_COUNT), 0)
        case.read(channel(p, RECORD_COUNT), 0)
    return case


def run_phases(rng):
    case = Case("phases", [250, 7300, 2600, 4950])
    plan = [0] * 16
    for _ in range(40):
        burst = [TRANSITIONS] * rng.randrange(1, 9) + [0] * (8 * (TRANSITIONS - 1))
        plan += burst + [1] * rng.randrange(4, 20) + [0] * rng.randrange(0, 4)
    plan += [0] * 24
    words = wave_from_plan(rng, plan, bubbles=0.2)

    # Alternating samples, whose transitions lie on adjacent indices, at every place in the word
    for q in range(1, 27):
        for ones in ((q, q + 2), (q, q + 2, q + 4)):
            words += [sum(1 << j for j in ones), 0, 0]
    words += [0] * 24
    seg = case.start([words] * 4, 0x0000_0000_0100)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    case.step(FIGURE_SPREAD)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    return case


# Latency sets: kind, forwarded clock phases in ps, lanes whose phase is an offset from the release
# rule's boundary (the latest lane's phase at which its write plus 4.7 ns meets a core edge)
SPREAD = 0
BEFORE_EDGE = 1
AFTER_EDGE = 2
LATEST_LANE = 3
LATENCY_SETS = [
    (SPREAD, [250, 7300, 2600, 4950], 0x0),
    (SPREAD, [1000, 2900, 4800, 6700], 0x0),
    (BEFORE_EDGE, [-2500, -1700, -50, -900], 0xF),
    (AFTER_EDGE, [-2500, -1700, 50, -900], 0xF),
    (LATEST_LANE, [900, 1700, 2400, 6900], 0x0),
    (LATEST_LANE, [6900, 1700, 2400, 900], 0x0),
]


def run_latency(rng):
    """Pin to record latency at the partition taps for several sets of forwarded clock phases.

    Each set restarts the core and the lanes at its phases, and the bench sets RELEASE_COUNT by the
    release rule. Every word carries at most one transition, so no record waits in the queue and each
    word's first record gives the latency.
    """
    case = Case("latency", [1000, 2500, 4000, 5500])
    for number, (kind, phases, relative) in enumerate(LATENCY_SETS):
        plan = close_low([1] * 20 + [0] * 2 + [1] * 6)
        words = wave_from_plan(rng, plan, spacing=8)
        first, n = case.add_words([words] * 4)
        case.epoch += 1
        first_count = 0x100 + 0x1000 * number
        seg = Segment(case, first, n, first_count)
        packed = [p & 0xFFFF for p in phases]
        case.step(LATENCY_PHASES, number | (kind << 8), packed[0] | (packed[1] << 16), packed[2] | (packed[3] << 16),
                  relative)
        case.step(LATENCY_START, first, n, first_count, case.epoch)
        results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
        seg.no_drops()
        for p in range(4):
            case.expect(p, seg.stream(p, 3))
        case.step(WAIT_SLOT, n + STREAM_LAG)
        case.step(WAIT_QUIET, 20)
        case.step(CHECK_DONE)
        case.step(LATENCY_REPORT, number)
        case.notes.append("set %d kind %d phases %s relative %x, %d records a pin" % (
            number, kind, phases, relative, len(records_of(results[0]))))
    return case


def run_burst(rng):
    case = Case("burst", [5000, 5600, 4400, 5200])
    depth = 8 * (TRANSITIONS - 1)
    period = [(200 << 8) | 2] * 4
    jitter = [(256 << 8) | 3] * 4
    for p in range(4):
        case.write(channel(p, PERIOD_CONFIG), period[p])
        case.write(channel(p, JITTER_CONFIG), jitter[p])

    # Bursts at the envelope, then a quiet gap for the counters
    full = TRANSITIONS
    half = 4 * (TRANSITIONS - 1)
    plans = []
    for p in range(4):
        plan = [0] * 16
        for round_number in range(5):
            if p == 0:
                plan += [full] * 8 + [0] * (depth + 1)
            elif p == 1:
                plan += [1] * 10 + [full] * 8 + [1] * 12 + [0] * (depth + 1)
            elif p == 2:
                plan += [full] * 4 + [0] * half + [full] * 4 + [0] * half + [full] * 8 + [0] * (depth + 1)
            else:
                level = 0
                for _ in range(40):
                    count = rng.randint(0, full)
                    if level + count - 1 > depth:
                        count = rng.randint(0, 1)
                    level = max(level + count - 1, 0)
                    plan.append(count)
                plan += [0] * (level + 1)
            if bucket_peak(plan) > depth:
                raise SystemExit("burst pin %d leaves the envelope in round %d" % (p, round_number))
        plans.append(plan)
    envelope_words = max(len(plan) for plan in plans)
    gap = 520
    for p in range(4):
        plans[p] += [0] * (envelope_words - len(plans[p]) + gap)

    # Beyond the envelope
    for p in range(4):
        if p == 0:
            tail = [full] * 9 + [0] * (depth + 4) + [full] * 14 + [0] * (depth + 12)
        elif p == 1:
            tail = [full] * 8 + [0] * (depth + 4) + [full + 1] * 12 + [0] * (depth + 12)
        elif p == 2:
            tail = [full] * 80 + [0] * (depth + 14)
        else:
            tail = [full] * 8 + [0] * 2 + [full] * 8 + [0] * (depth + 14)
        # A long overflow on every pin moves the queue's tail through all of its entries while full
        if p != 2:
            tail += [full] * 30 + [0] * (depth + 14)
        plans[p] += tail + [0] * 24
    lanes = [wave_from_plan(rng, plan, spacing=3) for plan in plans]
    for p in range(4):
        found = transitions_per_word(lanes[p])
        if any(min(a, full + 1) != min(b, full + 1) for a, b in zip(found, plans[p])):
            raise SystemExit("burst lane %d does not follow its plan" % p)
    seg = case.start(lanes, 0x0000_0777_0000)
    results = seg.simulate([3] * 4, period, jitter)
    other = Segment(case, seg.first, seg.n, seg.first_count).simulate([3] * 4, period, jitter, rule=OTHER_RULE)
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
        if results[p].queue_drops != other[p].queue_drops:
            case.notes.append("pin %d drops %d records, and %d by the other reading of the queue depth" % (
                p, results[p].queue_drops, other[p].queue_drops))
        first_drop = min((edge for edge, _ in results[p].drop_edges), default=None)
        if first_drop is not None and first_drop < envelope_words + tm.DISPATCH_DELAY:
            raise SystemExit("burst pin %d drops records within the envelope" % p)
    case.step(WAIT_SLOT, envelope_words + STREAM_LAG)
    case.step(WAIT_QUIET, 20)
    case.step(FIGURE_LOST)
    case.step(WAIT_SLOT, envelope_words + gap - 5, 1)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for p in range(4):
        r = results[p]
        case.read(channel(p, QUEUE_DROPS), min(r.queue_drops, 0xFFFF))
        case.read(channel(p, STATUS), status_of(r))
        case.read(channel(p, RECORD_COUNT), len(records_of(r)))
        case.write(channel(p, STATUS), 0x1F)
        case.read(channel(p, STATUS), 0)
        case.write(channel(p, QUEUE_DROPS), 0)
        case.read(channel(p, QUEUE_DROPS), 0)
    return case


def skew_lanes(rng, length, windows, offsets, jitter):
    """Four pins that follow one edge list, each shifted and jittered in samples.

    Edges lie inside the windows of words, an even number in each, so every pin is low between them.
    """
    base = []
    for low, high in windows:
        edges = []
        position = 32 * low + rng.randrange(0, 32)
        while position < 32 * high:
            edges.append(position)
            position += rng.randrange(28, 80)
        if len(edges) % 2:
            edges.pop()
        base += edges
    lanes = []
    for p in range(4):
        edges = [e + offsets[p] + (rng.randrange(-jitter[p], jitter[p] + 1) if jitter[p] else 0) for e in base]
        lanes.append(waves_from_edges(edges, length))
    return lanes


def run_skew(rng):
    case = Case("skew", [1500, 3900, 800, 5300])
    controls = [3, 3, 1, 2]
    for p in range(4):
        if controls[p] != 3:
            case.write(channel(p, CONTROL), controls[p])
    case.hist_clear_all(RISE)
    case.hist_clear_all(FALL)
    case.step(READY, 2, 60)

    # Four selections, each over its own part of the case
    settings = [(0, 1, 0), (2, 0, 1), (3, 3, 0), (1, 2, 3)]
    part = 260
    gap = 120
    length = len(settings) * (part + gap) + 16
    windows = [(number * (part + gap) + 16, number * (part + gap) + part - 16) for number in range(len(settings))]
    lanes = skew_lanes(rng, length, windows, [0, 3, -2, 9], [0, 1, 1, 2])

    # A fifth part where pin 3, its own reference, overflows its record queue so that the skew unit
    # hits one bin of a histogram in consecutive cycles, rising first and falling after
    wave = Wave()
    for _ in range(3):
        for _ in range(40):
            wave.pulse(8, 8 + rng.randrange(6, 20))
        wave.idle(24)
    wave.word((10,))
    for _ in range(3):
        for _ in range(40):
            fall = rng.randrange(4, 14)
            wave.word((fall, fall + rng.randrange(6, 14)))
        wave.idle(24)
    wave.word((10,))
    wave.idle(gap)
    for p in range(3):
        lanes[p] += [0] * len(wave.words)
    lanes[3] += wave.words
    settings.append((3, 3, 0))
    windows.append((length, length + len(wave.words)))

    seg = case.start(lanes, 0x0000_0000_4000)
    results = seg.simulate(controls, [0] * 4, [0] * 4)
    rise_total = {}
    fall_total = {}
    for number, (reference, selected, shift) in enumerate(settings):
        low = number * (part + gap)
        high = low + part + gap if number < 4 else seg.n + 64
        dispatches = [[d for d in results[p].dispatches if low <= d.edge < high] for p in range(4)]
        rise, fall = tm.skew_hits(dispatches, selected, reference, shift)
        for b, n in rise.items():
            rise_total[b] = rise_total.get(b, 0) + n
        for b, n in fall.items():
            fall_total[b] = fall_total.get(b, 0) + n
        case.step(WAIT_SLOT, low, 1)
        case.write(SKEW_CONTROL, 1 | (selected << 4) | (reference << 8) | (shift << 16))
        if number < 4:
            case.step(WAIT_SLOT, high - gap + STREAM_LAG)
            case.write(SKEW_CONTROL, 0)
    if any(results[p].queue_drops for p in range(3)) or not results[3].queue_drops:
        raise SystemExit("skew run: only pin 3 should overflow its record queue")
    for p in range(4):
        case.expect(p, seg.stream(p, controls[p]))

    # Takes of the bins that are hit in consecutive cycles
    slot = length + 20
    while slot < seg.n - gap:
        case.step(WAIT_SLOT, slot)
        take(case, 3, RISE, 128)
        take(case, 4, FALL, 128)
        slot += 60
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    take(case, 3, RISE, 128)
    case.step(CHECK_SUM, 3, 0, rise_total[128])
    take(case, 4, FALL, 128)
    case.step(CHECK_SUM, 4, 0, fall_total[128])
    case.notes.append("rise bins %s" % sorted(rise_total.items()))
    case.notes.append("fall bins %s" % sorted(fall_total.items()))
    rise_total[128] = 0
    fall_total[128] = 0
    case.hist_check(RISE, rise_total, ends=True)
    case.hist_check(FALL, fall_total, ends=True)

    # Take and clear single bins
    top = max(rise_total, key=rise_total.get)
    case.write(RISE + HIST_ADDR, top)
    case.read(RISE + HIST_TAKE, rise_total[top])
    case.read(RISE + HIST_ADDR, (top + 1) & 255)
    case.write(RISE + HIST_ADDR, top)
    case.read(RISE + HIST_DATA, 0)
    top = max(fall_total, key=fall_total.get)
    case.write(FALL + HIST_ADDR, top)
    case.write(FALL + HIST_CLEAR, 0)
    case.read(FALL + HIST_ADDR, (top + 1) & 255)
    case.write(FALL + HIST_ADDR, top)
    case.read(FALL + HIST_DATA, 0)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))
    return case


def run_wrap(rng):
    case = Case("wrap", [6500, 6900, 6100, 7300])
    release = 24
    high = 0x1ABCDE5
    wrap_word = 200
    tb_start = ((high << 23) - wrap_word - release) & tm.MASK48
    case.write(RELEASE_COUNT, release)
    case.write(TB_START_LOW, tb_start & ONES)
    case.write(TB_START_HIGH, tb_start >> 32)
    # Pins 0 and 2 are idle across the wrap, so that their markers reach the receiver ahead of the
    # next record; pins 1 and 3 hold theirs back until the idle gap after it
    lanes = []
    for p in range(4):
        plan = [0] * 8 + [1] * 500 + [0] * 10 + [1] * 120 + [0] * 24
        if p % 2 == 0:
            plan[wrap_word - 6:wrap_word + 6] = [0] * 12
        plan = close_low(plan, p & 1)
        lanes.append(wave_from_plan(rng, plan, level=p & 1, bubbles=0.1))
    seg = case.start(lanes, tb_start, release)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        items = seg.stream(p, 3)
        case.expect(p, items)
        check_receiver(items, full_counts(results[p]))
        markers = [i for i, item in enumerate(items) if tm.is_marker(item)]
        case.notes.append("pin %d markers at items %s" % (p, markers))
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, QUEUE_DROPS), 0)
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    carry_restarts(case)
    return case


# Counts at which the time base's carry stops in byte 0, 1 or 2, the bytes that a record carries. No
# byte is 0x00 or 0xFF but those of the carry, and bits 21:0 of every count tried stay nonzero, so that
# no half wrap can make the marker.
CARRY_COUNTS = [0x3C5A_6B2E_417E, 0x3C5A_6B2E_52FF, 0x3C5A_6B2E_FFFF]
CARRY_SEGMENT_START = 0x3C5A_6B2E_1000

# Edges between restarts: the bench needs about 40 for each register write ahead of a restart
CARRY_LEAD_BASE = 24
CARRY_LEAD_PER_WRITE = 48
CARRY_TAIL = 40


def carry_restarts(case):
    """Restarts of the running time base at each carry count P.

    The time base runs through P to P + 1 once, which must make no marker. Then, once for each of the
    six bytes and each sign, a restart replaces P + 1 with a count one away from it in that byte, which
    must make a marker. A positioning restart ahead of each brings the count to P, and each pin has a
    pulse in the words of P and of the count after it.
    """
    release = RELEASE_DEFAULT
    start_high = CARRY_SEGMENT_START >> 32
    if tm.full_marker(CARRY_SEGMENT_START) != tm.full_marker(CARRY_SEGMENT_START + release):
        raise SystemExit("wrap run: the carry segment's first marker differs from its start's")

    # Plan the restarts, each a count to load and the edges since the previous start, and the pairs
    # of slots that carry P and the count after it
    restarts = []
    pairs = []
    slot = -release
    high = start_high
    shortest = 0
    for carry in CARRY_COUNTS:
        successor = (carry + 1) & tm.MASK48
        tried = [successor]
        for byte in range(6):
            for sign in (1, -1):
                value = ((successor >> (8 * byte)) + sign) & 0xFF
                tried.append((successor & ~(0xFF << (8 * byte))) | (value << (8 * byte)))
        for count in tried:
            if count & tm.MASK22 == 0:
                raise SystemExit("wrap run: count %012x is a half wrap" % count)

            # Bring the count to P
            lead = CARRY_LEAD_BASE + CARRY_LEAD_PER_WRITE * (1 if count >> 32 == high else 2)
            position = (carry - lead + 1) & tm.MASK48
            ahead = CARRY_LEAD_BASE + CARRY_LEAD_PER_WRITE * (1 if position >> 32 == high else 2)
            restarts.append((position, max(ahead, shortest)))
            slot += restarts[-1][1]
            high = position >> 32
            pairs.append((slot + lead - 1, carry, count))

            # Replace P + 1, or let the time base run through it
            if count == successor:
                shortest = lead + 16
            else:
                restarts.append((count, lead))
                slot += lead
                high = count >> 32
                shortest = 0

    # Slot counts
    n = slot + max(shortest, CARRY_TAIL)
    changes = {}
    slot = -release
    for value, lead in restarts:
        slot += lead
        changes[slot] = value
    counts = []
    count = CARRY_SEGMENT_START
    for k in range(-release, n):
        if k in changes:
            count = changes[k]
        elif k > -release:
            count = (count + 1) & tm.MASK48
        if k >= 0:
            counts.append(count)
    for k, carry, count in pairs:
        if counts[k] != carry or counts[k + 1] != count:
            raise SystemExit("wrap run: slot %d carries %012x, %012x" % (k, counts[k], counts[k + 1]))
    pulsed = {k for pair in pairs for k in (pair[0], pair[0] + 1)}
    lanes = []
    for p in range(4):
        wave = Wave()
        for k in range(n):
            if k in pulsed:
                wave.pulse(4 + 3 * p, 18 + 2 * p)
            else:
                wave.idle()
        lanes.append(wave.words)

    # Segment, restarts and the stream
    seg = case.start(lanes, CARRY_SEGMENT_START, release)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4, counts=counts)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    high = start_high
    for value, lead in restarts:
        if value >> 32 != high:
            case.write(TB_START_HIGH, value >> 32)
            high = value >> 32
        case.write(TB_START_LOW, value & ONES)
        case.step(RESTART_AHEAD, lead)
    markers = [sum(1 for d in results[p].dispatches if tm.is_marker(d.item)) for p in range(4)]
    case.notes.append("carry restarts: %d restarts over %d words, markers per pin %s" % (
        len(restarts), n, markers))
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)


def run_backpressure(rng):
    case = Case("backpressure", [3700, 3100, 4300, 3900])
    period = [(100 << 8) | 1] * 4
    jitter = [(200 << 8) | 2] * 4
    case.write(channel(0, PERIOD_CONFIG), period[0])
    case.write(channel(0, JITTER_CONFIG), jitter[0])
    case.hist_clear_all(channel(0, PERIOD))
    case.step(MODE, 0xF, DROPS)
    lanes = []
    for p in range(4):
        plan = close_low([0] * 16 + sustained_plan(rng, 1300, chance=0.05) + [0] * 40, p & 1)
        lanes.append(wave_from_plan(rng, plan, level=p & 1))
    seg = case.start(lanes, 0x0000_00AB_C000)
    results = seg.simulate([3] * 4, period, jitter)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))

    # Stall longer than the edge FIFO, then a random pattern
    case.step(WAIT_SLOT, 250)
    case.step(READY, 1)
    case.step(WAIT_SLOT, 250 + 300)
    case.read(channel(1, FIFO_LEVEL), 256)
    case.step(WAIT_SLOT, 250 + 450, 1)
    case.step(READY, 0)
    case.step(WAIT_SLOT, 900)
    case.step(READY, 2, 90)
    case.step(WAIT_SLOT, seg.n - 40)
    case.step(READY, 0)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for p in range(4):
        case.step(READ_DROPS, p)
        case.read(channel(p, STATUS), tm.STREAM_DROP | status_of(results[p]))
        case.read(channel(p, QUEUE_DROPS), 0)
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
        case.read(channel(p, FIFO_LEVEL), 0)
    hist = histogram_of(results[0].dispatches, "period")
    case.hist_check(channel(0, PERIOD), hist, span=0, ends=True)
    return case


def run_histogram(rng):
    case = Case("histogram", [300, 1900, 3500, 5100])
    period = [(96 << 8) | 3, (96 << 8) | 3, (64 << 8) | 2, (64 << 8) | 3]
    jitter = [(128 << 8) | 0, (128 << 8) | 4, (100 << 8) | 1, (128 << 8) | 5]
    controls = [3, 1, 3, 3]
    for p in range(4):
        if controls[p] != 3:
            case.write(channel(p, CONTROL), controls[p])
        case.write(channel(p, PERIOD_CONFIG), period[p])
        case.write(channel(p, JITTER_CONFIG), jitter[p])
        case.hist_clear_all(channel(p, PERIOD))
        case.hist_clear_all(channel(p, JITTER))

    # Pins 0 and 2 rise at one index in every word, pins 1 and 3 alternate two indices, and pin 3
    # changes its pair halfway, where its period histogram is cleared while it is hit every cycle
    lanes = [Wave(), Wave(), Wave(), Wave()]
    for wave in lanes:
        wave.idle(16)

    # Pin 3 first spreads its periods over many bins, so that the clear of every bin is seen
    for _ in range(120):
        lanes[3].pulse(rng.randrange(4, 16), rng.randrange(18, 28))
        lanes[3].idle(rng.randrange(0, 16))
    for wave in lanes[:3]:
        wave.idle(len(lanes[3].words) - len(wave.words))
    rounds = 30
    for round_number in range(rounds):
        burst = rng.randrange(30, 70)
        pair = (12, 20) if round_number < rounds // 2 else (8, 24)
        if round_number == rounds // 2:
            halfway = len(lanes[0].words)
        for k in range(burst):
            lanes[0].pulse(9, 9 + rng.randrange(6, 20))
            lanes[1].pulse(6 if k % 2 else 10, 22)
            lanes[2].pulse(17, 17 + rng.randrange(4, 12))
            lanes[3].pulse(pair[k % 2], 26)
        for wave in lanes:
            wave.idle(rng.randrange(20, 40))
    for wave in lanes:
        wave.idle(24)
    words = [wave.words for wave in lanes]
    n = max(len(w) for w in words)
    seg = case.start(words, 0x0000_0042_0000)
    results = seg.simulate(controls, period, jitter)
    totals = [(histogram_of(r.dispatches, "period"), histogram_of(r.dispatches, "jitter")) for r in results]
    for p in range(4):
        case.expect(p, seg.stream(p, controls[p]))
        case.notes.append("pin %d period %s jitter %s" % (p, sorted(totals[p][0].items()), sorted(totals[p][1].items())))

    # Bins that take hits in consecutive cycles
    main = []
    for p in range(4):
        bins = (max(totals[p][0], key=totals[p][0].get), max(totals[p][1], key=totals[p][1].get))
        main.append(bins)
        edges = [d.edge for d in results[p].dispatches if d.period_bin == bins[0]]
        every_cycle = sum(1 for x, y in zip(edges, edges[1:]) if y == x + 1)
        case.notes.append("pin %d period bin %d hit in consecutive cycles %d times" % (p, bins[0], every_cycle))
    for p in (0, 2):
        if totals[p][0][main[p][0]] != totals[p][1][main[p][1]]:
            raise SystemExit("histogram run: pin %d period and jitter bins do not pair" % p)
    rising = sorted(b for b in totals[1][1] if b != 255)
    first_half = histogram_of([d for d in results[3].dispatches if d.edge < halfway], "period")
    second_half = histogram_of([d for d in results[3].dispatches if d.edge >= halfway], "period")
    early_bins = sorted(b for b in first_half if b != 255 and b not in second_half)
    late_bins = sorted(b for b in second_half if b != 255)
    if len(early_bins) < 2 or len(late_bins) != 2:
        raise SystemExit("histogram run: pin 3 must change its period bins halfway")

    # Takes, reads and clears while the bins are hit
    round_number = 0
    slot = 60
    cleared_all = False
    while slot < n - 300:
        if not cleared_all and slot > halfway - 500:
            case.step(WAIT_SLOT, halfway + 30, 1)
            case.hist_clear_all(channel(3, PERIOD))
            cleared_all = True
            slot = halfway + 350
            continue
        case.step(WAIT_SLOT, slot)
        take(case, 0, channel(0, PERIOD), main[0][0])
        take(case, 1, channel(2, JITTER), main[2][1])
        if round_number == 1:
            case.step(SNAP, 0, 0)
            case.write(channel(0, JITTER + HIST_ADDR), main[0][1])
            case.write(channel(0, JITTER + HIST_CLEAR), 0)
            take(case, 0, channel(0, PERIOD), main[0][0])
            case.step(SNAP, 0, 1)
        if round_number == 2:
            case.step(SNAP, 1, 2)
            case.write(channel(2, PERIOD + HIST_ADDR), main[2][0])
            case.write(channel(2, PERIOD + HIST_CLEAR), 0)
            take(case, 1, channel(2, JITTER), main[2][1])
            case.step(SNAP, 1, 3)
        for index, b in enumerate(rising[:2]):
            case.write(channel(1, JITTER + HIST_ADDR), b)
            case.step(READ_RISING, index, channel(1, JITTER + HIST_DATA), totals[1][1][b])
        round_number += 1
        slot += 450
    if round_number < 3 or not cleared_all:
        raise SystemExit("histogram run: too short for its register operations (%d rounds)" % round_number)
    case.step(WAIT_SLOT, n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)

    # Sums of takes, the bins cleared while hit, and every other bin
    take(case, 0, channel(0, PERIOD), main[0][0])
    case.step(CHECK_SUM, 0, 0, totals[0][0][main[0][0]])
    take(case, 1, channel(2, JITTER), main[2][1])
    case.step(CHECK_SUM, 1, 0, totals[2][1][main[2][1]])
    for index, b in enumerate(late_bins):
        case.write(channel(3, PERIOD + HIST_ADDR), b)
        case.step(READ_RISING, 2 + index, channel(3, PERIOD + HIST_DATA), second_half[b])
    case.write(channel(0, JITTER + HIST_ADDR), main[0][1])
    case.step(READ_WINDOW, 0x10, channel(0, JITTER + HIST_DATA), totals[0][1][main[0][1]])
    case.write(channel(2, PERIOD + HIST_ADDR), main[2][0])
    case.step(READ_WINDOW, 0x32, channel(2, PERIOD + HIST_DATA), totals[2][0][main[2][0]])
    # Taken bins read 0; the bins cleared while hit were read above
    checks = [(0, PERIOD, totals[0][0], main[0][0], None), (0, JITTER, totals[0][1], None, main[0][1]),
              (2, PERIOD, totals[2][0], None, main[2][0]), (2, JITTER, totals[2][1], main[2][1], None),
              (1, PERIOD, totals[1][0], None, None), (1, JITTER, totals[1][1], None, None),
              (3, JITTER, totals[3][1], None, None)]
    for p, base, bins, taken, cleared in checks:
        wanted = {b: 0 if b == taken else c for b, c in bins.items() if b != cleared}
        case.hist_check(channel(p, base), wanted, span=0 if cleared is not None else 1, ends=cleared not in (0, 255))
    case.hist_check(channel(3, PERIOD), {b: 0 for b in early_bins}, span=0)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, QUEUE_DROPS), min(results[p].queue_drops, 0xFFFF))
    interval_block(case, controls, 4100)
    return case


# Interval block: words before the first measured rising edge, and idle words in which the register
# steps must end
BLOCK_LEAD = 16
BLOCK_BEFORE = 20
BLOCK_GAP = 3300


def interval_block(case, controls, periods, restart_inside=False):
    """Histograms disabled and enabled between two runs of edges, then one long measurement.

    Every pin rises in every second word, so each histogram hits one bin once a period, past the
    count at which every carry of the increment up to bit 12 has been taken. The edges before the
    gap leave a previous rising edge, which the first rising edge after HIST_EN rises must not
    measure against. Such an interval would be long and land in bin 255.

    The block follows the procedure for RESTARTED: histograms off, the flag cleared, histograms on
    and cleared, the measurement, the histograms read, and TB_STATUS read last. The block's own
    start is a restart, which the procedure clears. With restart_inside, the time base restarts in
    the middle of the measurement, the bins hold intervals across it, and the last read must show it.
    """
    if restart_inside:
        case.step(MODE, 0xF, IGNORE)
    period = [((16 * p) << 8) | 2 for p in range(4)]
    jitter = [(256 << 8) | p for p in range(4)]
    for p in range(4):
        case.write(channel(p, PERIOD_CONFIG), period[p])
        case.write(channel(p, JITTER_CONFIG), jitter[p])
    lanes = []
    for p in range(4):
        wave = Wave()
        wave.idle(BLOCK_LEAD)
        for _ in range(BLOCK_BEFORE // 2):
            wave.word((6 + 2 * p,))
            wave.word((22,))
        wave.idle(BLOCK_GAP)
        for _ in range(periods + 1):
            wave.word((6 + 2 * p,))
            wave.word((22,))
        wave.idle(24)
        lanes.append(wave.words)
    seg = case.start(lanes, 0x0000_00C0_0000)
    gap = BLOCK_LEAD + BLOCK_BEFORE
    off_edge = gap + 10 + tm.DISPATCH_DELAY
    on_edge = gap + 20 + tm.DISPATCH_DELAY
    schedules = [[(off_edge, controls[p] & ~1), (on_edge, controls[p])] for p in range(4)]
    results = seg.simulate(controls, period, jitter, control_schedules=schedules)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, controls[p]))

    # Find the bins of the measurement
    watched = []
    for p in range(4):
        measured = [d for d in results[p].dispatches if d.edge > on_edge]
        period_bins = histogram_of(measured, "period")
        jitter_bins = histogram_of(measured, "jitter")
        if len(period_bins) != 1 or len(jitter_bins) != 1 or 255 in period_bins:
            raise SystemExit("interval block: pin %d bins %s %s" % (p, period_bins, jitter_bins))
        if set(period_bins.values()) != {periods} or set(jitter_bins.values()) != {periods}:
            raise SystemExit("interval block: pin %d takes no %d hits on one bin" % (p, periods))
        period_bins[255] = 0
        watched.append((channel(p, PERIOD), period_bins))
        watched.append((channel(p, JITTER), jitter_bins))
        case.notes.append("interval block pin %d: period bin %d, jitter bin %d" % (
            p, min(period_bins), min(jitter_bins)))

    # Histograms off, flag cleared, histograms on and cleared
    # The skew unit is off throughout, so its histograms are left as they are.
    case.step(WAIT_SLOT, gap + 4)
    for p in range(4):
        case.write(channel(p, CONTROL), controls[p] & ~1)
    case.write(SKEW_CONTROL, 0)
    case.write(TB_STATUS, tm.RESTARTED)
    for p in range(4):
        case.write(channel(p, CONTROL), controls[p])
    for p in range(4):
        case.hist_clear_all(channel(p, PERIOD))
        case.hist_clear_all(channel(p, JITTER))
    case.step(WAIT_SLOT, gap + BLOCK_GAP - 4, 1)

    # Restart in the measurement
    if restart_inside:
        case.step(WAIT_SLOT, gap + BLOCK_GAP + periods)
        case.step(TB_SYNC_NOW)

    # Bins after the measurement, then TB_STATUS
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for base, bins in watched:
        for b in sorted(bins):
            if restart_inside and b == 255:
                continue
            case.write(base + HIST_ADDR, b)
            if restart_inside:
                case.read(base + HIST_DATA, 0, 0)
            else:
                case.read(base + HIST_DATA, bins[b])
    if restart_inside:
        case.step(READ_STATUS, EVENT_RESTART_BLOCK, 0, tm.RESTARTED, tm.RESTARTED)
    else:
        case.step(READ_STATUS, EVENT_CLEAN_BLOCK, 0, 0, tm.RESTARTED)


def take(case, number, base, b):
    """Take one bin through ADDR and TAKE, adding the count to a sum of the bench."""
    case.write(base + HIST_ADDR, b)
    case.step(READ_ADD, number, base + HIST_TAKE)


def run_registers(rng):
    case = Case("registers", [2200, 2900, 3600, 4300])
    transitions = TRANSITIONS

    # Reset values
    case.step(MODE, 0xF, IGNORE)
    tile = tm.tile_registers(transitions)
    for name, address, reset, writable, kind in tile:
        case.read(address, reset)
    case.read(TB_NOW_LOW, 0)
    for name, offset, reset, writable, kind in tm.CHANNEL_REGISTERS:
        for p in range(4):
            case.read(channel(p, offset), reset)

    # Writable bits, then the reset values again
    for name, address, reset, writable, kind in tile:
        if kind == "rw":
            case.write(address, ONES)
            case.read(address, writable)
            case.write(address, 0xA5C3_5A3C)
            case.read(address, 0xA5C3_5A3C & writable)
            case.write(address, reset)
        elif kind in ("ro", "w1c"):
            case.write(address, ONES)
            case.read(address, reset)
    for name, offset, reset, writable, kind in tm.CHANNEL_REGISTERS:
        p = rng.randrange(4)
        address = channel(p, offset)
        case.write(address, ONES)
        if kind == "rw":
            case.read(address, writable)
            case.write(address, 0x3C5A_C3A5)
            case.read(address, 0x3C5A_C3A5 & writable)
        else:
            case.read(address, reset)
        case.write(address, reset)
    for base in (RISE, FALL, channel(2, PERIOD), channel(3, JITTER)):
        case.write(base + HIST_ADDR, 0xFE)
        case.step(READ_ADD, 7, base + HIST_DATA)
        case.read(base + HIST_ADDR, 0xFF)
        case.step(READ_ADD, 7, base + HIST_TAKE)
        case.read(base + HIST_ADDR, 0x00)
        case.write(base + HIST_CLEAR, 0)
        case.read(base + HIST_ADDR, 0x01)
        case.write(base + HIST_DATA, 0x77)
        case.write(base + HIST_TAKE, 0x77)
        case.read(base + HIST_ADDR, 0x01)
        case.write(base + HIST_ADDR, 0)

    # Unused addresses read 0 and take no write
    unused = [0x0007, 0x0009, 0x000F, 0x0015, 0x0017, 0x001D, 0x0020, 0x00FF,
              0x0101, 0x0808, 0x0FFF, 0x5000, 0x8000, 0xFFFF]
    for p in (0, 3):
        unused += [channel(p, a) for a in (0x08, 0x0F, 0x15, 0x1D, 0x20, 0xFF, 0x101, 0xF01)]
    for address in unused:
        case.write(address, ONES)
        case.read(address, 0)
    for name, address, reset, writable, kind in tile:
        if kind == "rw":
            case.read(address, reset)
    for name, offset, reset, writable, kind in tm.CHANNEL_REGISTERS:
        if kind == "rw":
            for p in range(4):
                case.read(channel(p, offset), reset)

    # Traffic that sets a flag on its own pin
    status = tm.TimeBaseStatus()
    case.read(TB_STATUS, status.value())
    start = 0x1234_FFFF_FF00
    case.write(TB_START_LOW, start & ONES)
    case.write(TB_START_HIGH, start >> 32)
    quiet = 16 + 60 + 100
    plans = [[0] * 16 + [1] * 60 + [0] * 100 + [0] + [0] * 99 + [1] * 40 + [0] * 460 for _ in range(4)]
    plans[1][quiet] = TRANSITIONS + 1
    plans[1][quiet + 1] = 2 - (TRANSITIONS + 1) % 2
    lanes = [wave_from_plan(rng, plan) for plan in plans]
    case.step(MODE, 0xF, EXACT)
    seg = case.start(lanes, start)
    status.edge(start=True)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(LANE_MARKER, 2, 340 + 3)
    case.step(WAIT_CYCLES, 40)
    status.edge(release=True)
    case.read(TB_STATUS, status.value())
    case.step(READ_TIME, 0, start & ONES, start >> 32)

    # An extra marker on lane 2. On lane 3 a forwarded clock stopped for two laps, then markers
    # 3 words early from slot 381 on. The read side trails the writer by fewer entries than that
    # marker skips, so lane 3 reads stale entries once and is in step after a clear. On lane 2 the
    # regular marker after the extra one is misplaced as well, and the crossing stays in error
    # until the lane is reset.
    case.step(WAIT_SLOT, 316 + STREAM_LAG)
    case.step(MODE, 0xC, IGNORE)
    case.step(WAIT_SLOT, 360, 1)
    case.step(LANE_SLIP, 3, 381, 5)
    case.step(LANE_HOLD, 3, 1)
    case.step(WAIT_CYCLES, 16)
    case.step(LANE_HOLD, 3, 0)
    case.step(WAIT_SLOT, 400)
    case.read(channel(2, STATUS), tm.LANE_ERROR | tm.CROSSING_ERROR)
    case.read(channel(3, STATUS), tm.LANE_ERROR | tm.CROSSING_ERROR)
    case.write(channel(3, STATUS), tm.LANE_ERROR | tm.CROSSING_ERROR)
    case.read(channel(3, STATUS), 0)
    case.write(channel(2, STATUS), tm.LANE_ERROR)
    case.read(channel(2, STATUS), tm.CROSSING_ERROR, tm.LANE_ERROR | tm.CROSSING_ERROR)

    # A lane reset brings the crossing of lane 2 back in step
    case.step(WAIT_SLOT, 720, 1)
    case.step(LANE_RESET, 2, 730, 12, 2000)
    case.step(WAIT_SLOT, 780)
    case.write(channel(2, STATUS), tm.LANE_ERROR | tm.CROSSING_ERROR)
    case.step(WAIT_CYCLES, 30)
    case.read(channel(2, STATUS), 0)

    # Records, the flag of the word with too many transitions, and clears
    for p in range(2):
        case.step(READ_RECORDS, p)
        case.read(channel(p, STATUS), status_of(results[p]))
    case.read(channel(1, STATUS), tm.EXCESS)
    case.write(channel(1, STATUS), tm.EXCESS)
    case.read(channel(1, STATUS), 0)
    case.write(channel(0, RECORD_COUNT), 0)
    case.read(channel(0, RECORD_COUNT), 0)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 20)
    case.step(CHECK_DONE)

    # Restarts of the time base keep the release and set RESTARTED
    case.step(MODE, 0xF, IGNORE)
    case.step(TB_SYNC_NOW)
    status.edge(start=True)
    case.step(READ_TIME, 0, start & ONES, start >> 32)
    case.step(WAIT_CYCLES, 150)
    case.step(READ_TIME, 0, start & ONES, start >> 32)
    case.read(TB_STATUS, status.value())
    restart = 0x0000_0000_0042
    case.write(TB_START_LOW, restart & ONES)
    case.write(TB_START_HIGH, restart >> 32)
    case.step(TB_SYNC_NOW)
    status.edge(start=True)
    case.step(READ_TIME, 0, restart & ONES, restart >> 32)
    case.read(TB_STATUS, status.value())
    case.read(TB_NOW_HIGH, 0)
    uncleared_hits(case, rng)
    return case


def uncleared_hits(case, rng):
    """Hits on bins that no clear has reached since power-up.

    Such a bin holds an unknown count, which each hit raises by one up to saturation, and a core
    reset keeps it. Pin 3 is its own skew reference, so each of its edges hits bin 128 of the rise
    or the fall histogram. One transition a word, rising at one index and falling in turn, hits
    those bins and period bin 128 (a period of two words above a minimum of one word) in every
    second cycle, and a read of the fall bin enters in the cycle after a hit on it.
    """
    period = [0, 0, 0, 128 << 8]
    kept = [(0, FALL, 128), (1, RISE, 128), (2, channel(3, PERIOD), 128)]
    for number, base, b in kept:
        case.write(base + HIST_ADDR, b)
        case.step(READ_ADD, number, base + HIST_DATA)

    # Core reset, then one segment with the skew unit and the period minimum set before pin 3's
    # first record
    lead = 120
    wave = Wave()
    wave.idle(lead)
    for k in range(400):
        wave.word((12,) if k % 2 == 0 else (rng.randrange(6, 26),))
    wave.idle(24)
    lanes = [[0] * len(wave.words)] * 3 + [wave.words]
    case.step(MODE, 0xF, EXACT)
    case.step(CORE_RESET, 2700)
    case.step(WAIT_CYCLES, 8)
    seg = case.start(lanes, 0, reset_lead=6)
    case.write(SKEW_CONTROL, 1 | (3 << 4) | (3 << 8))
    case.write(channel(3, PERIOD_CONFIG), period[3])
    case.step(WAIT_SLOT, lead - 8, 1)
    results = seg.simulate([3] * 4, period, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    rise, fall = tm.skew_hits([r.dispatches for r in results], 3, 3, 0)
    periods = histogram_of(results[3].dispatches, "period")
    hits = {FALL: fall.get(128, 0), RISE: rise.get(128, 0), channel(3, PERIOD): periods.get(128, 0)}
    if set(fall) != {128} or set(rise) != {128} or set(periods) != {128} or min(hits.values()) < 150:
        raise SystemExit("registers run: pin 3 must hit only the kept bins, each often")
    case.notes.append("hits on bins kept from power-up %s" % sorted(hits.items()))

    # Reads while the bins are hit, then the final counts
    for slot in (lead + 120, lead + 260):
        case.step(WAIT_SLOT, slot)
        case.write(FALL + HIST_ADDR, 128)
        case.step(READ_SINCE, 0, FALL + HIST_DATA, hits[FALL], 1)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for number, base, b in kept:
        case.write(base + HIST_ADDR, b)
        case.step(READ_SINCE, number, base + HIST_DATA, hits[base])
    case.read(channel(3, STATUS), status_of(results[3]))


def pulses(rng, count, level=0):
    """Words that start and end low, each empty or holding one pulse well inside it, within the envelope."""
    wave = Wave(level)
    backlog = 0
    for _ in range(count):
        if rng.random() < 0.45 and backlog < 8 * (TRANSITIONS - 1) - 2:
            rise = rng.randrange(6, 16)
            wave.pulse(rise, rng.randrange(rise + 4, 26))
            backlog += 1
        else:
            wave.idle()
            backlog = max(backlog - 1, 0)
    return wave.words


def lane_pulse(rise, fall):
    """A word high from sample rise to sample fall - 1."""
    return ((1 << fall) - 1) ^ ((1 << rise) - 1)


def run_resets(rng):
    case = Case("resets", [2800, 900, 4700, 6600])
    case.write(channel(0, PERIOD_CONFIG), (64 << 8) | 2)

    # Lane resets in two rounds that release every lane one to eight slots ahead of its next marked
    # word. The first round releases 5.0 ns after the forwarded edge, after its falling edge, and the
    # second 3.1 ns after it.
    length = 800
    lanes = [pulses(rng, length) for _ in range(4)]
    resets = []
    for round_number in range(2):
        for p in range(4):
            assert_slot = 64 + 200 * round_number + 24 * p + 5
            distance = 1 + 4 * round_number + (p + 3 - 2 * round_number) % 4
            marked = (assert_slot + 18 + 7) // 8 * 8
            release_slot = marked - distance
            offset = 5000 if round_number == 0 else 3100
            resets.append((p, assert_slot, release_slot, marked, distance, offset, 0))

    # Two more rounds put the marked word of every lane at the first forwarded edge after the release,
    # where the lane is still in reset, and then at the second, whose word is the first written. The
    # marked word carries a pulse, so that both outcomes show on the stream.
    for round_number in range(2):
        for p in range(4):
            assert_slot = 464 + 100 * round_number + 24 * p + 5
            marked = (assert_slot + 18 + 7) // 8 * 8
            distance = 1 + round_number
            offset = 3100 if round_number == 0 else 5000
            lanes[p][marked] = lane_pulse(8 + 2 * p, 20)
            resets.append((p, assert_slot, marked - distance, marked, distance, offset, 0))

    # A lane 0 reset whose forwarded clock stops with the assertion and restarts after the release.
    # Its entries must turn invalid without a forwarded edge, so the words still held in them, which
    # carry pulses, must not be read again while the clock is stopped.
    assert_slot = 169
    marked = (assert_slot + 18 + 7) // 8 * 8
    if not any(lanes[0][assert_slot - 9:assert_slot - 1]):
        raise SystemExit("resets run: the entries of lane 0 hold no pulse when its clock stops")
    resets.append((0, assert_slot, marked - 3, marked, 3, 3100, 1))
    case.step(MODE, 0xF, GAPS, max(sum(1 for r in resets if r[0] == p) for p in range(4)))
    seg = case.start(lanes, 0x0000_0055_5500)
    results = seg.simulate([3] * 4, [(64 << 8) | 2, 0, 0, 0], [0] * 4)
    seg.no_drops()
    for p in range(4):
        records_by_word = {}
        items = seg.stream(p, 3)
        words = []
        for d in results[p].dispatches:
            words.append(d.count - seg.first_count)
        flags = [0] * len(items)
        for (lane, assert_slot, release_slot, marked, distance, offset, stop) in resets:
            if lane != p:
                continue
            resume = [marked + 8] if distance == 1 else [marked]
            seen_words = set()
            for k, item in enumerate(items):
                if tm.is_marker(item):
                    continue
                w = words[k]
                first_of_word = w not in seen_words
                seen_words.add(w)
                if first_of_word and assert_slot - 9 <= w < resume[-1]:
                    flags[k] |= CUT
                if assert_slot - 1 <= w < resume[0]:
                    flags[k] |= LOSE
            for r in resume:
                later = [k for k, item in enumerate(items) if not tm.is_marker(item) and words[k] >= r]
                if later:
                    flags[later[0]] |= RESUME
        case.expect(p, items, flags)
    for (lane, assert_slot, release_slot, marked, distance, offset, stop) in resets:
        case.step(LANE_RESET, lane | (stop << 8), assert_slot, release_slot - assert_slot, offset)
    case.notes.append("lane resets %s" % resets)

    # A cfg reset that meets a write already in the core, then an access in the first cycle after it
    case.step(WAIT_SLOT, 120)
    case.write(TB_START_LOW, 0x1111_0000)
    case.step(REQUEST, 1, TB_START_LOW, 0x2222_0000)
    case.step(CFG_RESET, 1000, 1)
    case.step(NO_ACK)
    case.step(REQUEST_WAIT)
    case.step(WAIT_CYCLES, 12)
    case.step(NO_ACK)
    case.step(CFG_RELEASE, 2300)
    case.read(TB_START_LOW, 0x2222_0000)
    case.read(ID, tm.tile_id(TRANSITIONS))

    # Lanes that started at different times after the release read without a lane or crossing error
    case.step(WAIT_SLOT, 372)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))

    # Core reset in mid traffic with a request waiting through it
    case.step(WAIT_SLOT, seg.n - 60, 1)
    case.step(CORE_RESET, 2100)
    case.step(WAIT_CYCLES, 4)
    case.step(REQUEST, 0, channel(1, CONTROL))
    case.step(TB_SYNC_NOW)
    case.step(WAIT_CYCLES, 60)
    case.step(NO_ACK)
    case.step(CORE_RELEASE, 4300)
    case.step(REQUEST_WAIT, 2, 0, 3, ONES)
    case.step(CHECK_DONE, 1)
    case.read(TB_STATUS, 0)
    case.read(TB_NOW_LOW, 0)
    case.read(channel(0, PERIOD_CONFIG), 0)
    case.read(TB_START_LOW, 0)

    # Core reset while CLEAR_ALL is in progress: the clear is carried out again
    bins = histogram_of(results[0].dispatches, "period")
    case.notes.append("pin 0 period bins before the clear %s" % sorted(bins.items()))
    case.step(REQUEST, 1, channel(0, PERIOD + HIST_CLEAR_ALL), 0)
    case.step(WAIT_CYCLES, 60)
    case.step(CORE_RESET, 1300)
    case.step(WAIT_CYCLES, 20)
    case.step(CORE_RELEASE, 5200)
    case.step(REQUEST_WAIT, 2)
    # Look at the bins with counts beyond those that the interrupted clear reached
    late = sorted(b for b in bins if b >= 40)[-12:]
    if len(late) < 6:
        raise SystemExit("resets run: too few period bins beyond the interrupted clear")
    case.hist_check(channel(0, PERIOD), {b: 0 for b in late + [0, 255]}, span=0)
    for p in (1, 2, 3):
        case.hist_clear_all(channel(p, PERIOD))

    # A new segment whose tb_sync comes a few cycles after a core reset ends, with a request waiting
    case.step(MODE, 0xF, EXACT)
    case.step(CORE_RESET, 2700)
    case.step(WAIT_CYCLES, 8)
    case.step(REQUEST, 0, ID)
    lanes = [pulses(rng, 200) for _ in range(4)]
    seg = case.start(lanes, 0, reset_lead=6)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(REQUEST_WAIT, 2, 0, tm.tile_id(TRANSITIONS), ONES)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for p in range(4):
        case.step(READ_RECORDS, p)
        case.read(channel(p, STATUS), 0)
        case.hist_check(channel(p, PERIOD), histogram_of(results[p].dispatches, "period"), span=0, ends=True)
    stream_after_reset(case, rng)
    return case


# Cycles of a segment, from its first word, by which the register steps of stream_after_reset end
STREAM_OFF_WORDS = 300


def stream_after_reset(case, rng):
    """STREAM_EN off across the first start after a core reset, on again before any record.

    The first word's own marker is dispatched while the stream is off. The marker owed when the
    stream returns follows the receiver rule over that item, so it equals the start marker.
    """
    case.step(CORE_RESET, 2700)
    case.step(WAIT_CYCLES, 8)
    case.step(CORE_RELEASE, 1900)
    for p in range(4):
        case.write(channel(p, CONTROL), 1)
    start = 0x1357_9BDF_0000
    lanes = [[0] * STREAM_OFF_WORDS + pulses(rng, 120) for _ in range(4)]
    seg = case.start(lanes, start)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()

    # Stream on after the first marker
    case.step(WAIT_SLOT, 40)
    for p in range(4):
        case.write(channel(p, CONTROL), 3)
    case.step(WAIT_SLOT, STREAM_OFF_WORDS - 20, 1)
    for p in range(4):
        dispatches = results[p].dispatches
        if not tm.is_marker(dispatches[0].item) or any(d.edge < STREAM_OFF_WORDS for d in dispatches[1:]):
            raise SystemExit("resets run: pin %d dispatches more than its first marker while the stream is off" % p)
        items = [d.item for d in dispatches]
        case.expect(p, [tm.owed_markers(items)[1]] + items[1:])
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    for p in range(4):
        case.step(READ_RECORDS, p)


def read_status(case, status, event, data=0, mask=ONES, first_cycle=False):
    """Read TB_STATUS and compare it with the model's value after an event."""
    case.step(READ_STATUS, event | (FIRST_CYCLE << 8 if first_cycle else 0), data, status.value(), mask)


def write_status(case, status, data):
    """Write TB_STATUS, in the model as well, and read it back."""
    case.write(TB_STATUS, data)
    status.edge(write=data)
    read_status(case, status, EVENT_WRITE, data)


# RELEASE_COUNT whose count down passes through every bit up to bit 12, and the cycles between the
# start and the read ahead of the release that are not spent waiting (two reads, with margin)
LONG_RELEASE = 0x1010
RELEASE_AHEAD = 160


def run_restart(rng):
    """RESTARTED in TB_STATUS, bit 2, across the first start, restarts, writes, both resets, and a
    clearing write that meets a restart at the same core edge."""
    case = Case("restart", [1300, 3400, 5500, 7000])
    status = tm.TimeBaseStatus()
    identity = tm.tile_id(TRANSITIONS)

    # Read the reset values
    case.step(READ, REPORT, ID, identity, ONES)
    read_status(case, status, EVENT_RESET)

    # Write before any start
    for data in (ONES, tm.RUNNING | tm.RELEASED):
        write_status(case, status, data)

    # Start the time base first
    first_start = 0x0000_0031_7000
    lanes = [[0] * 8 + pulses(rng, 240) for _ in range(4)]
    seg = case.start(lanes, first_start)
    status.edge(start=True)
    read_status(case, status, EVENT_FIRST_START, mask=tm.RUNNING | tm.RESTARTED)
    seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(WAIT_CYCLES, RELEASE_DEFAULT + 8)
    status.edge(release=True)
    read_status(case, status, EVENT_RELEASE)
    case.step(WAIT_SLOT, 120)
    read_status(case, status, EVENT_STREAM)
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)

    # Restart the running time base
    case.step(MODE, 0xF, IGNORE)
    case.step(TB_SYNC_NOW)
    status.edge(start=True)
    read_status(case, status, EVENT_RESTART)
    case.step(READ_TIME, 0, first_start & ONES, first_start >> 32)
    restart = 0x0000_0000_0500
    case.write(TB_START_LOW, restart & ONES)
    case.write(TB_START_HIGH, restart >> 32)
    for _ in range(2):
        case.step(TB_SYNC_NOW)
        status.edge(start=True)
        read_status(case, status, EVENT_RESTART)
    case.step(READ_TIME, 0, restart & ONES, restart >> 32)

    # Write each TB_STATUS field
    not_restarted = ONES & ~tm.RESTARTED
    for data in (0, tm.RUNNING | tm.RELEASED, not_restarted, tm.RESTARTED, tm.RUNNING | tm.RELEASED, 0, tm.RESTARTED):
        write_status(case, status, data)
    case.step(TB_SYNC_NOW)
    status.edge(start=True)
    read_status(case, status, EVENT_RESTART)
    write_status(case, status, ONES)
    case.step(TB_SYNC_NOW)
    status.edge(start=True)
    read_status(case, status, EVENT_RESTART)
    write_status(case, status, not_restarted)

    # Restart at a read
    for offset in (-1, 0):
        write_status(case, status, tm.RESTARTED)
        value, status = tm.restart_at_read(status, offset)
        case.step(RESTART_AT_ACCESS, (offset & 0xFF) | AT_READ, value, restart & ONES)
        case.notes.append("restart %+d edges from a read: TB_STATUS %x" % (offset, value))

    # Restart at a clearing write
    for window, offsets in ((0, (-1, 0, 1)), (1, (1, -1, 0))):
        for offset in offsets:
            write_status(case, status, tm.RESTARTED)
            status = tm.restart_at_write(status, offset, tm.RESTARTED)
            case.step(RESTART_AT_ACCESS, (offset & 0xFF) | (SECOND_WINDOW if window else 0), status.value(), restart & ONES,
                      tm.RESTARTED)
            case.notes.append("restart %+d edges from a write, window %d: TB_STATUS %x" % (
                offset, window, status.value()))
    case.step(READ_TIME, 0, restart & ONES, restart >> 32)

    # Pulse the register port reset
    read_status(case, status, EVENT_RESTART)
    case.step(CFG_RESET, 1000)
    case.step(WAIT_CYCLES, 12)
    case.step(NO_ACK)
    case.step(CFG_RELEASE, 2000, 1)
    read_status(case, status, EVENT_CFG_RESET, first_cycle=True)

    # Write during that reset
    case.step(CFG_RESET, 1000)
    case.step(REQUEST, 1, TB_STATUS, tm.RESTARTED)
    case.step(REQUEST_WAIT)
    case.step(WAIT_CYCLES, 12)
    case.step(CFG_RELEASE, 3100, 1)
    read_status(case, status, EVENT_CFG_REQUEST, tm.RESTARTED, first_cycle=True)

    # Clear RESTARTED
    write_status(case, status, tm.RESTARTED)

    # Restart with a new segment
    # Words ahead of the segment carry the restarted count from its first edge, and their marker
    # equals the one that the model puts at word 0.
    case.step(MODE, 0xF, EXACT)
    segment_start = 0x0000_0BAD_1000
    lanes = [[0] * 8 + pulses(rng, 400) for _ in range(4)]
    seg = case.start(lanes, segment_start)
    if tm.full_marker(segment_start) != tm.full_marker(segment_start + RELEASE_DEFAULT):
        raise SystemExit("restart run: the restart's marker differs from the segment's first")
    status.edge(start=True)
    seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(WAIT_SLOT, 80)
    read_status(case, status, EVENT_STREAM)
    case.step(READ_TIME, 0, segment_start & ONES, segment_start >> 32)

    # Reset the core in mid traffic
    # A TB_STATUS read waits through the reset, which ignores a tb_sync pulse, and is carried out in
    # the first core cycles after it. tb_sync rises three edges ahead of the release and stays high
    # for 24 edges, a level that starts nothing.
    case.step(WAIT_SLOT, 300, 1)
    case.step(CORE_RESET, 2100)
    status.core_reset()
    case.step(WAIT_CYCLES, 4)
    case.step(REQUEST, 0, TB_STATUS)
    case.step(TB_SYNC_NOW)
    case.step(WAIT_CYCLES, 40)
    case.step(NO_ACK)
    case.step(SYNC_AT_RELEASE, -3 & 0xFF, 24)
    case.step(REQUEST_WAIT, 2, 0, status.value(), ONES)
    case.step(CHECK_DONE, 1)
    read_status(case, status, EVENT_CORE_RESET)
    case.read(TB_NOW_LOW, 0)

    # Start again after the reset
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(MODE, 0xF, EXACT)
    start = 0x0000_0077_0000
    lanes = [[0] * 8 + pulses(rng, 160) for _ in range(4)]
    seg = case.start(lanes, start, release=LONG_RELEASE)
    status.edge(start=True)
    read_status(case, status, EVENT_START_AFTER_RESET)

    # Read again shortly ahead of the release
    case.step(WAIT_CYCLES, LONG_RELEASE - RELEASE_AHEAD)
    read_status(case, status, EVENT_START_AFTER_RESET)
    seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    status.edge(release=True)
    read_status(case, status, EVENT_RELEASE)
    restart_before_release(case, rng, status)

    # Measurement block by the procedure with a restart inside
    # The histogram run holds the block without a restart.
    interval_block(case, [3] * 4, BLOCK_PERIODS, restart_inside=True)
    status.edge(start=True)
    status.edge(write=tm.RESTARTED)
    status.edge(start=True)
    read_status(case, status, EVENT_RESTART_BLOCK)
    case.step(READ, REPORT, ID, identity, ONES)
    return case


# Release count of a start that a restart follows before the release, and the restart's edge after
# the first start's sampled tb_sync edge, late enough for a TB_START write and early enough for a
# TB_STATUS read before the release
AHEAD_RELEASE = 0x100
RESTART_LEAD = 96

# Periods of the measurement block in the restart run
BLOCK_PERIODS = 60


def restart_before_release(case, rng, status):
    """A restart after the first start that follows a core reset, before RELEASE_COUNT has ended.

    The restart sets RESTARTED, and the release still comes RELEASE_COUNT cycles after the first
    start. The first word read carries the restarted count RELEASE_COUNT - RESTART_LEAD cycles on.
    """
    case.step(CORE_RESET, 1700)
    status.core_reset()
    case.step(WAIT_CYCLES, 8)
    case.step(CORE_RELEASE, 2500)
    first = 0x0000_0022_0000
    restart = 0x0000_0A51_3000
    if first >> 32 != restart >> 32:
        raise SystemExit("restart run: the restart needs a TB_START_HIGH write")
    lanes = [[0] * 8 + pulses(rng, 160) for _ in range(4)]
    seg = case.start(lanes, first, release=AHEAD_RELEASE)
    status.edge(start=True)

    # Restart ahead of the release
    case.write(TB_START_LOW, restart & ONES)
    case.step(RESTART_AHEAD, RESTART_LEAD)
    status.edge(start=True)
    read_status(case, status, EVENT_RESTART_BEFORE_RELEASE)
    case.step(READ_TIME, 0, restart & ONES, restart >> 32)

    # Stream from the release on
    seg.first_count = (restart + AHEAD_RELEASE - RESTART_LEAD) & tm.MASK48
    seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    case.step(WAIT_SLOT, seg.n + STREAM_LAG)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)
    status.edge(release=True)
    read_status(case, status, EVENT_RELEASE)
    write_status(case, status, tm.RESTARTED)


# Full-rate run: the access limit of a histogram operation under hits, in cfg_clk cycles. An ordinary
# access takes about 10, and CLEAR_ALL adds up to 1,024 core cycles, which are 255 cfg_clk cycles.
BUSY_ACCESS_LIMIT = 16
BUSY_CLEAR_ALL_LIMIT = 271

# Restart offsets of the edge FIFO part, in core cycles from the edge that samples stream_ready high
# to the dispatch of the restart's first word
OWED_OFFSETS = [-14, -10, -7, -5, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 15]
OWED_FILL = 300
OWED_LOW = 30
OWED_HIGH = 70

# Bench edges from a word's slot to the dispatch of its first record, READ_AIM + DISPATCH_DELAY
SLOT_TO_DISPATCH = 6 + tm.DISPATCH_DELAY


def part(case, number, finish=False):
    case.step(PART, number, 1 if finish else 0)


def core_reset(case):
    case.step(CORE_RESET, 2700)
    case.step(WAIT_CYCLES, 8)
    case.step(CORE_RELEASE, 1900)


def segment_counts(first_count, n, restarts):
    """Counts of the words of a segment, where each restart (word, count) loads its count at that word."""
    changes = dict(restarts)
    counts = []
    count = first_count
    for k in range(n):
        if k in changes:
            count = changes[k]
        elif k:
            count = (count + 1) & tm.MASK48
        counts.append(count)
    return counts


def every_cycle(result, first, last):
    """The pin dispatches an item at every edge from first to last."""
    edges = {d.edge for d in result.dispatches}
    return all(e in edges for e in range(first, last + 1))


def check_streams(case, seg, results):
    for p in range(4):
        items = seg.stream(p, 3)
        case.expect(p, items)
        check_receiver(items, full_counts(results[p]))


def finish_segment(case, seg, tail=0):
    case.step(WAIT_SLOT, seg.n + STREAM_LAG + tail)
    case.step(WAIT_QUIET, 30)
    case.step(CHECK_DONE)


def full_rate_start(case, rng):
    """The first start after a reset, with records from its first word on.

    The start marker goes first, and pins 0 and 1 then dispatch a record in every cycle. Pin 2
    starts with a burst, and pin 3 with an empty word.
    """
    part(case, 1)
    plans = [[1] * 300, [1] * 300, [TRANSITIONS] * 4 + [1] * 40 + [0] * 20 + [1] * 236, [0] + [1] * 299]
    lanes = [wave_from_plan(rng, close_low(plan + [0] * 24)) for plan in plans]
    seg = case.start(lanes, 0x5A5A_1234_0000)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    seg.no_drops()
    check_streams(case, seg, results)
    for p in (0, 1):
        first = results[p].dispatches[0]
        if not tm.is_marker(first.item) or not every_cycle(results[p], first.edge, first.edge + 300):
            raise SystemExit("full-rate run: pin %d does not dispatch the start marker and then a record every cycle" % p)
    finish_segment(case, seg)
    for p in range(4):
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
        case.read(channel(p, STATUS), status_of(results[p]))
    part(case, 1, True)


def full_rate_restarts(case, rng):
    """Restarts of the time base while pins 0 and 1 dispatch a record in every cycle.

    The restarts move the high bits up and down, load a count with bits 21:0 at zero, cancel a wrap
    marker that waits for a free cycle, and run into the wrap of all 48 bits. Pin 2 has a backlog
    in its record queue at every restart, and pin 3 is idle around each restart and the first wrap.
    """
    part(case, 2)
    core_reset(case)
    lead = 16
    busy = 1100
    restarts = [(170, 0x0ABC_DE12_3456), (360, 0x0000_0100_0000), (550, 0x1111_1140_0000),
                (740, (0x12345 << 23) - 60), (880, 0xFFFF_FFFF_FFF0)]
    wrap_word = 740 + 60
    plans = [[0] * lead + [1] * busy for _ in range(4)]
    for k, _ in restarts:
        plans[2][k - 5:k] = [TRANSITIONS] * 5
        plans[2][k + 1:k + 13] = [0] * 12
        plans[3][k - 3:k + 4] = [0] * 7
    plans[3][wrap_word - 3:wrap_word + 4] = [0] * 7
    lanes = [wave_from_plan(rng, close_low(plan + [0] * 24)) for plan in plans]
    start = 0x0246_8000_0000
    seg = case.start(lanes, start)
    counts = segment_counts(seg.first_count, seg.n, restarts)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4, counts=counts)
    seg.no_drops()
    check_streams(case, seg, results)
    for p in (0, 1):
        if not every_cycle(results[p], lead + tm.DISPATCH_DELAY + 1, lead + busy):
            raise SystemExit("full-rate run: pin %d has a free cycle in its busy words" % p)

    # Restarts
    high = start >> 32
    for k, value in restarts:
        if value >> 32 != high:
            case.write(TB_START_HIGH, value >> 32)
            high = value >> 32
        case.write(TB_START_LOW, value & ONES)
        case.step(RESTART_AT, k)
    markers = [[d.edge for d in r.dispatches if tm.is_marker(d.item)] for r in results]
    case.notes.append("restarts at words %s, marker edges by pin %s" % ([k for k, _ in restarts], markers))
    finish_segment(case, seg)
    for p in range(4):
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    part(case, 2, True)


def full_rate_stream_enable(case, rng):
    """STREAM_EN off across the first start, whose count has nonzero bits 47:23, then on again.

    Pin 0 dispatches only its start marker while the stream is off, so the marker owed when it
    returns equals the start marker. Pin 1 dispatches a record in every cycle from early on, so the
    owed marker replaces one record, which STREAM_DROPS counts.
    """
    part(case, 3)
    core_reset(case)
    for p in (0, 1):
        case.write(channel(p, CONTROL), 1)
    quiet = 140
    plans = [[0] * quiet + [1] * 180, [0] * 8 + [1] * 312, [0] * 8 + [1] * 312, [0] * 8 + [1] * 312]
    lanes = [wave_from_plan(rng, close_low(plan + [0] * 24)) for plan in plans]
    case.step(MODE, 0x2, DROPS)
    start = 0x2468_ACE0_1357
    seg = case.start(lanes, start)
    results = seg.simulate([1, 1, 3, 3], [0] * 4, [0] * 4)
    seg.no_drops()
    check_streams(case, seg, results)
    first = results[0].dispatches
    if not tm.is_marker(first[0].item) or first[1].edge < quiet + tm.DISPATCH_DELAY:
        raise SystemExit("full-rate run: pin 0 dispatches more than its start marker while the stream is off")
    if first[0].item & 0x1FF_FFFF == 0:
        raise SystemExit("full-rate run: the start marker holds no high bits")

    # Stream on, pin 0 before its first record and pin 1 in mid traffic
    case.step(WAIT_SLOT, 40)
    case.write(channel(0, CONTROL), 3)
    case.write(channel(1, CONTROL), 3)
    case.step(WAIT_SLOT, quiet - 4, 1)
    finish_segment(case, seg)
    case.step(MODE, 0x2, EXACT)
    for p in range(4):
        drops = 1 if p == 1 else 0
        case.read(channel(p, STREAM_DROPS), drops)
        case.read(channel(p, STATUS), status_of(results[p]) | (tm.STREAM_DROP if drops else 0))
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    part(case, 3, True)


def full_rate_owed_marker(case, rng):
    """Edge FIFOs filled by stream_ready low, then stream_ready high around a restart.

    Every restart loads a count 56 words short of a wrap of bits 22:0, so the count before each
    restart has higher bits 47:23 than the one after it. Pin 0 dispatches a record in every cycle
    but for one idle word 40 words after each restart, which drains the restart marker's place.
    Pin 1 does the same but for four idle words around each restart, so that its restart marker
    never waits for a free cycle. Pin 2 averages 0.9 records a cycle, and pin 3 carries random
    pulses. The restart's first word is dispatched OWED_OFFSETS cycles after the edge that samples
    stream_ready high.
    """
    part(case, 4)
    core_reset(case)
    start = (0x48D159 << 23) + (1 << 23) - 56
    rounds = []
    low = 40
    high = low + OWED_FILL
    for offset in OWED_OFFSETS:
        word = high + 1 + offset - SLOT_TO_DISPATCH
        rounds.append((low, high, word))
        low = high + OWED_HIGH
        high = low + OWED_LOW
    n = rounds[-1][1] + 120
    plans = [[0] * 16 + [1] * (n - 16), [0] * 16 + [1] * (n - 16), [0] * 16, None]
    for _, _, word in rounds:
        plans[0][word + 40] = 0
        plans[1][word - 1:word + 3] = [0] * 4
    while len(plans[2]) < n:
        plans[2] += [2] + [1] * 7 + [0] * 2
    plans[2] = plans[2][:n]
    lanes = [wave_from_plan(rng, close_low(plan + [0] * 24)) for plan in plans[:3]]
    lanes.append(pulses(rng, n + 24))
    case.step(MODE, 0xF, DROPS)
    seg = case.start(lanes, start)
    restarts = [(word, start) for _, _, word in rounds]
    counts = segment_counts(seg.first_count, seg.n, restarts)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4, counts=counts)
    seg.no_drops()
    check_streams(case, seg, results)

    # Rounds of stream_ready low and high, each with its restart
    for low, high, word in rounds:
        case.step(READY_AT, low, 1)
        case.step(WAIT_SLOT, low + 1)
        case.step(READY_AT, high, 0)
        case.step(RESTART_AT, word)
        case.step(WAIT_SLOT, max(high, word + 2) + 2)
    case.notes.append("owed marker rounds (ready low, ready high, restart word) %s" % rounds)
    finish_segment(case, seg, 300)
    case.step(MODE, 0xF, EXACT)
    for p in range(4):
        case.step(READ_DROPS, p)
        mask = ONES if p < 2 else ONES & ~tm.STREAM_DROP
        case.read(channel(p, STATUS), status_of(results[p]) | (tm.STREAM_DROP if p < 2 else 0), mask)
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
        case.read(channel(p, FIFO_LEVEL), 0)
    part(case, 4, True)


def hit_run(edges):
    """Hits ahead of the longest run of one hit every cycle, and that run's first and last edge."""
    best_start, best_length = 0, 0
    start = 0
    for i in range(1, len(edges) + 1):
        if i == len(edges) or edges[i] != edges[i - 1] + 1:
            if i - start > best_length:
                best_start, best_length = start, i - start
            start = i
    if best_start + best_length != len(edges):
        raise SystemExit("full-rate run: a bin is hit after its run of hits in every cycle")
    return best_start, edges[best_start], edges[-1]


def busy(case, track, base, offset, flags=0, limit=BUSY_ACCESS_LIMIT):
    """One histogram operation under hits; a read or take goes to the bin that ADDR holds."""
    case.step(READ_BUSY, track | flags, base + offset, 0, limit)


def busy_bin(case, track, base, b, offset, flags=0):
    case.write(base + HIST_ADDR, b)
    busy(case, track, base, offset, flags)


def hit_tracks(case, tracks):
    """Hit runs of one bin each, from lists of hit edges, for the bench."""
    found = {}
    for track, edges in tracks.items():
        before, first, last = hit_run(edges)
        if last - first < 300:
            raise SystemExit("full-rate run: track %d has no long run of hits" % track)
        found[track] = (before, first, last, len(edges))
        case.step(HITS, track, before, first, last)
    case.notes.append("hit tracks (before, first, last, total) %s" % found)
    return found


def record_edges(result, polarity):
    return [d.edge for d in result.dispatches if not tm.is_marker(d.item) and d.item & 1 == polarity]


def busy_words(rng, lead, pattern, count, tail):
    """Lanes with one pattern word after another on lane 0 or 2 and random pulses on the others."""
    n = lead + count + tail
    busy = [0] * lead + [pattern] * count
    if pattern >> 31:
        busy.append(0x0000_FFFF)
    busy += [0] * (n - len(busy))
    if pattern >> 31:
        return [pulses(rng, n), pulses(rng, n), busy, pulses(rng, n)]
    return [busy, pulses(rng, n), pulses(rng, n), pulses(rng, n)]


def full_rate_histograms(case, rng):
    """Histogram operations while one bin is hit in every cycle.

    Every word of lane 0 holds four transitions, beyond the envelope, so once its record queue is
    full pin 0 keeps the first record of each word, a rising one, and its period and jitter
    histograms take a hit in every cycle. Pin 0 is its own skew reference, so its rise histogram
    takes the same hits in bin 128. Reads, takes and clears must be acknowledged within a bound,
    return counts between the hits before and after them, and leave every hit in place.
    """
    part(case, 5)
    core_reset(case)
    period_config = (64 << 8) | 2
    jitter_config = (128 << 8) | 0
    case.write(channel(0, PERIOD_CONFIG), period_config)
    case.write(channel(0, JITTER_CONFIG), jitter_config)
    for base in (channel(0, PERIOD), channel(0, JITTER), RISE):
        case.hist_clear_all(base)
    case.write(SKEW_CONTROL, 1)
    lanes = busy_words(rng, 40, 0x0FF0_0FF0, 2000, 160)
    seg = case.start(lanes, 0x0000_0333_0000)
    results = seg.simulate([3] * 4, [period_config, 0, 0, 0], [jitter_config, 0, 0, 0])
    if [bool(r.queue_drops) for r in results] != [True, False, False, False]:
        raise SystemExit("full-rate run: only pin 0 may overflow its record queue")
    for p in range(4):
        case.expect(p, seg.stream(p, 3))

    # Hit runs of the period, jitter and rise bins
    period_bin = (128 - 64) >> 2
    dispatches = results[0].dispatches
    rise, fall = tm.skew_hits([r.dispatches for r in results], 0, 0, 0)
    rise_edges = record_edges(results[0], 1)
    if set(rise) != {128} or rise[128] != len(rise_edges):
        raise SystemExit("full-rate run: the rise hits differ from pin 0's rising records")
    tracks = hit_tracks(case, {0: [d.edge for d in dispatches if d.period_bin == period_bin],
                               1: [d.edge for d in dispatches if d.jitter_bin == 128], 2: rise_edges})
    case.step(HITS, 7, 0, 0, -1)

    # Operations on pin 0's bins while they are hit in every cycle
    period_base = channel(0, PERIOD)
    jitter_base = channel(0, JITTER)
    case.step(WAIT_SLOT, tracks[0][1] + SLOT_TO_DISPATCH + 64)
    busy_bin(case, 0, period_base, period_bin, HIST_DATA)
    busy_bin(case, 1, jitter_base, 128, HIST_DATA)
    busy_bin(case, 2, RISE, 128, HIST_DATA)
    busy_bin(case, 0, period_base, period_bin, HIST_TAKE, BUSY_TAKE)
    busy_bin(case, 7, period_base, period_bin + 1, HIST_DATA)
    busy_bin(case, 1, jitter_base, 128, HIST_CLEAR, BUSY_CLEAR)
    busy_bin(case, 2, RISE, 128, HIST_TAKE, BUSY_TAKE)
    busy_bin(case, 0, period_base, period_bin, HIST_DATA)
    busy_bin(case, 1, jitter_base, 128, HIST_DATA)
    busy(case, 1, jitter_base, HIST_CLEAR_ALL, BUSY_CLEAR, BUSY_CLEAR_ALL_LIMIT)
    busy_bin(case, 2, RISE, 128, HIST_DATA)
    busy_bin(case, 0, period_base, period_bin, HIST_TAKE, BUSY_TAKE)
    busy_bin(case, 1, jitter_base, 128, HIST_DATA)
    case.step(WAIT_SLOT, tracks[0][2] + SLOT_TO_DISPATCH - 64, 1)

    # Final counts once the hits have stopped
    case.step(WAIT_SLOT, tracks[0][2] + SLOT_TO_DISPATCH + 64)
    busy_bin(case, 0, period_base, period_bin, HIST_DATA)
    busy_bin(case, 1, jitter_base, 128, HIST_DATA)
    busy_bin(case, 2, RISE, 128, HIST_DATA)
    periods = histogram_of(dispatches, "period")
    others = {b: c for b, c in periods.items() if b != period_bin}
    others.update({period_bin - 1: periods.get(period_bin - 1, 0), period_bin + 1: periods.get(period_bin + 1, 0)})
    case.hist_check(period_base, others, span=0)
    jitters = histogram_of(dispatches, "jitter")
    case.hist_check(jitter_base, {b: 0 for b in list(jitters) + [127, 129] if b != 128}, span=0)
    case.hist_check(RISE, {127: 0, 129: 0}, span=0)
    finish_segment(case, seg)
    case.read(channel(0, STATUS), status_of(results[0]))
    case.read(channel(0, QUEUE_DROPS), min(results[0].queue_drops, 0xFFFF))
    case.write(SKEW_CONTROL, 0)
    part(case, 5, True)


def full_rate_fall_histogram(case, rng):
    """The fall histogram while pin 2, its own skew reference, keeps a falling record of every word."""
    part(case, 6)
    core_reset(case)
    case.hist_clear_all(FALL)
    case.write(SKEW_CONTROL, 1 | (2 << 4) | (2 << 8))
    lanes = busy_words(rng, 40, 0xF00F_F00F, 600, 160)
    seg = case.start(lanes, 0x0000_0444_0000)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4)
    if [bool(r.queue_drops) for r in results] != [False, False, True, False]:
        raise SystemExit("full-rate run: only pin 2 may overflow its record queue")
    for p in range(4):
        case.expect(p, seg.stream(p, 3))
    rise, fall = tm.skew_hits([r.dispatches for r in results], 2, 2, 0)
    fall_edges = record_edges(results[2], 0)
    if set(fall) != {128} or fall[128] != len(fall_edges):
        raise SystemExit("full-rate run: the fall hits differ from pin 2's falling records")
    tracks = hit_tracks(case, {3: fall_edges})

    # Operations while the bin is hit in every cycle, then the final count
    case.step(WAIT_SLOT, tracks[3][1] + SLOT_TO_DISPATCH + 64)
    busy_bin(case, 3, FALL, 128, HIST_DATA)
    busy_bin(case, 3, FALL, 128, HIST_TAKE, BUSY_TAKE)
    busy_bin(case, 3, FALL, 128, HIST_DATA)
    busy_bin(case, 3, FALL, 128, HIST_TAKE, BUSY_TAKE)
    busy_bin(case, 3, FALL, 128, HIST_DATA)
    case.step(WAIT_SLOT, tracks[3][2] + SLOT_TO_DISPATCH - 64, 1)
    case.step(WAIT_SLOT, tracks[3][2] + SLOT_TO_DISPATCH + 64)
    busy_bin(case, 3, FALL, 128, HIST_DATA)
    case.hist_check(FALL, {127: 0, 129: 0}, span=0)
    finish_segment(case, seg)
    case.read(channel(2, STATUS), status_of(results[2]))
    case.write(SKEW_CONTROL, 0)
    part(case, 6, True)


def full_rate_restart_pairs(case, rng):
    """Two restarts a few words apart while pin 2 has a backlog ahead of the first marker.

    On pins 0 and 1 each restart marker leaves at once, ahead of its word's records. On pin 2 the
    second restart's marker waits in the queue behind the first marker and the records between them,
    and no record is dropped.
    """
    part(case, 7)
    core_reset(case)
    lead = 16
    pairs = [(120, 2), (260, 3), (400, 5)]
    busy = 520
    value = 0x0333_3333_3333
    plans = [[0] * lead + [1] * busy for _ in range(3)] + [[0] * (lead + busy)]
    restarts = []
    for k, spacing in pairs:
        plans[2][k - 6:k] = [TRANSITIONS] * 6
        plans[2][k + spacing + 1:k + spacing + 16] = [0] * 15
        restarts += [(k, value), (k + spacing, value)]
    lanes = [wave_from_plan(rng, close_low(plan + [0] * 24)) for plan in plans]
    start = 0x0111_1000_0000
    seg = case.start(lanes, start)
    counts = segment_counts(seg.first_count, seg.n, restarts)
    results = seg.simulate([3] * 4, [0] * 4, [0] * 4, counts=counts)
    if any(r.queue_drops for r in results):
        raise SystemExit("full-rate run: restart pairs drop records")
    check_streams(case, seg, results)
    case.write(TB_START_HIGH, value >> 32)
    case.write(TB_START_LOW, value & ONES)
    for k, _ in restarts:
        case.step(RESTART_AT, k)
    finish_segment(case, seg)
    for p in range(4):
        case.read(channel(p, QUEUE_DROPS), results[p].queue_drops)
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    case.notes.append("restart pairs: pin 2 holds both markers of each pair, %d records dropped" % results[2].queue_drops)
    part(case, 7, True)


def run_full_rate(rng):
    case = Case("full_rate", [1200, 2700, 4300, 5900])
    full_rate_start(case, rng)
    full_rate_restarts(case, rng)
    full_rate_stream_enable(case, rng)
    full_rate_owed_marker(case, rng)
    full_rate_histograms(case, rng)
    full_rate_fall_histogram(case, rng)
    full_rate_restart_pairs(case, rng)
    full_rate_held_histograms(case, rng)
    full_rate_restart_bursts(case, rng)
    return case


def alternate_track(edges, first, last):
    """Hits of one bin ahead of a run of one hit every second cycle within edges first to last, and
    that run's first and last edge."""
    inside = [e for e in edges if first <= e <= last]
    start = len(inside) - 1
    while start > 0 and inside[start] - inside[start - 1] == 2:
        start -= 1
    before = sum(1 for e in edges if e < inside[start])
    return before, inside[start], inside[-1]


def held_drops(hits, operations, trials, rng):
    """Hits dropped by operations on one histogram whose entry edges may each move by up to 40 cycles.

    Every trial must give the same count, so that the bench can expect it whatever the crossing adds.
    """
    counts = set()
    for _ in range(trials):
        unit = tm.HistogramUnit()
        pending = [(edge + rng.randrange(40), operation) for edge, operation in operations]
        for edge in range(min(hits), max(hits) + 1):
            ready = pending[0][1] if pending and edge >= pending[0][0] else None
            entered, _ = unit.cycle(hits.get(edge), ready)
            if entered:
                pending.pop(0)
        if pending:
            raise SystemExit("full-rate run: operations left after the hits")
        counts.add(unit.dropped)
    if len(counts) != 1:
        raise SystemExit("full-rate run: drops depend on the entry cycles (%s)" % sorted(counts))
    return counts.pop()


def full_rate_held_histograms(case, rng):
    """Histogram operations while pin 0's period and jitter histograms take a hit in every cycle on
    two bins in turn.

    Lane 0 words alternate 0x0FF0_0FF0 and 0x3FC0_3FC0, four transitions each, so once pin 0's record
    queue is full it keeps the first record of each word, a rise at sample 4 or 6, and the periods
    alternate between 34 and 30 samples. Every operation must be acknowledged within the access
    limit. The first operation of a run of such hits holds a hit, the next waits for it and then drops
    one, and so on in turn, so the takes and final counts of the period bins add to the hits less the
    drops.
    In a second stretch, a second read and a write of HIST_EN = 0 must get through.
    """
    part(case, 8)
    core_reset(case)
    period_config = (64 << 8) | 2
    jitter_config = (128 << 8) | 0
    case.write(channel(0, PERIOD_CONFIG), period_config)
    case.write(channel(0, JITTER_CONFIG), jitter_config)
    for base in (channel(0, PERIOD), channel(0, JITTER)):
        case.hist_clear_all(base)

    # Two stretches of alternating words on lane 0, random pulses on the others
    lead = 40
    first_length = 3000
    gap = 800
    second_length = 700
    tail = 160
    words = [0] * lead
    words += [0x0FF0_0FF0 if k % 2 == 0 else 0x3FC0_3FC0 for k in range(first_length)]
    second_start = len(words) + gap
    words += [0] * gap
    words += [0x0FF0_0FF0 if k % 2 == 0 else 0x3FC0_3FC0 for k in range(second_length)]
    words += [0] * tail
    n = len(words)
    lanes = [words, pulses(rng, n), pulses(rng, n), pulses(rng, n)]
    seg = case.start(lanes, 0x0000_0555_0000)
    results = seg.simulate([3] * 4, [period_config, 0, 0, 0], [jitter_config, 0, 0, 0])
    if [bool(r.queue_drops) for r in results] != [True, False, False, False]:
        raise SystemExit("full-rate run: only pin 0 may overflow its record queue")
    for p in range(4):
        case.expect(p, seg.stream(p, 3))

    # Bins of the two periods
    periods = (34 * 4, 30 * 4)
    period_bins = [tm.period_bin(value, period_config) for value in periods]
    jitter_bins = [tm.jitter_bin(value, jitter_config) for value in periods]
    dispatches = [d for d in results[0].dispatches if d.period_bin != tm.NO_BIN]
    first_end = lead + first_length + 60
    period_hits = {d.edge: d.period_bin for d in dispatches if d.edge <= first_end}
    jitter_hits = {d.edge: d.jitter_bin for d in dispatches if d.edge <= first_end}

    # Tracks of the first stretch: period bins in group 1, jitter bins in group 2
    tracks = {}
    for track, (hits, b, group) in enumerate([(period_hits, period_bins[0], 1), (period_hits, period_bins[1], 1),
                                              (jitter_hits, jitter_bins[0], 2), (jitter_hits, jitter_bins[1], 2)]):
        edges = sorted(e for e, hit in hits.items() if hit == b)
        before, first, last = alternate_track(edges, 0, first_end)
        if last - first < 2000:
            raise SystemExit("full-rate run: bin %d has no long run of hits every second cycle" % b)
        tracks[track] = (before, first, last, len(edges))
        case.step(HITS, track | 2 * STRIDE | group * GROUP, before, first, last)
    case.notes.append("held histograms: period bins %s, jitter bins %s, tracks (before, first, last, total) %s" % (
        period_bins, jitter_bins, tracks))

    # Operations of the first stretch, in the order of Input B first
    period_base = channel(0, PERIOD)
    jitter_base = channel(0, JITTER)
    case.step(WAIT_SLOT, max(t[1] for t in tracks.values()) + SLOT_TO_DISPATCH + 64)
    order = [(0, period_base, period_bins[0], HIST_DATA, 0), (0, period_base, period_bins[0], HIST_DATA, 0),
             (2, jitter_base, jitter_bins[0], HIST_DATA, 0), (0, period_base, period_bins[0], HIST_TAKE, BUSY_TAKE),
             (2, jitter_base, jitter_bins[0], HIST_DATA, 0), (1, period_base, period_bins[1], HIST_DATA, 0),
             (3, jitter_base, jitter_bins[1], HIST_CLEAR, BUSY_CLEAR), (1, period_base, period_bins[1], HIST_TAKE, BUSY_TAKE),
             (3, jitter_base, jitter_bins[1], HIST_DATA, 0), (0, period_base, period_bins[0], HIST_DATA, 0),
             (2, jitter_base, None, HIST_CLEAR_ALL, BUSY_CLEAR), (1, period_base, period_bins[1], HIST_DATA, 0),
             (2, jitter_base, jitter_bins[0], HIST_TAKE, BUSY_TAKE), (3, jitter_base, jitter_bins[1], HIST_DATA, 0),
             (0, period_base, period_bins[0], HIST_TAKE, BUSY_TAKE), (1, period_base, period_bins[1], HIST_DATA, 0)]
    for track, base, b, offset, flags in order:
        if offset == HIST_CLEAR_ALL:
            busy(case, track, base, offset, flags, BUSY_CLEAR_ALL_LIMIT)
        else:
            busy_bin(case, track, base, b, offset, flags)
    case.step(WAIT_SLOT, lead + first_length - 64, 1)

    # The drops follow from the order of the period operations alone
    period_operations = [(tracks[0][1] + 200 + 160 * k, ("take" if offset == HIST_TAKE else "read", b))
                         for k, (track, base, b, offset, flags) in enumerate(order) if base == period_base]
    drops = held_drops(period_hits, period_operations, 40, rng)
    total = tracks[0][3] + tracks[1][3]
    if drops != len(period_operations) // 2:
        raise SystemExit("full-rate run: %d period operations drop %d hits" % (len(period_operations), drops))
    case.notes.append("held histograms: %d period operations drop %d of %d hits" % (len(period_operations), drops, total))

    # Final counts of the first stretch, taken so that the second starts from zero
    case.step(WAIT_SLOT, first_end + 64)
    for index, b in enumerate(period_bins):
        case.write(period_base + HIST_ADDR, b)
        case.step(READ_ADD, index, period_base + HIST_TAKE)
    case.step(CHECK_PAIR, 0 | (1 << 4), 0, total - drops)
    busy_bin(case, 2, jitter_base, jitter_bins[0], HIST_DATA)
    busy_bin(case, 3, jitter_base, jitter_bins[1], HIST_DATA)
    case.step(WAIT_SLOT, second_start, 1)

    # Second stretch: a read, a second read that waits for the held hit, and HIST_EN = 0
    second_hits = {d.edge: d.period_bin for d in dispatches if d.edge > first_end}
    for track, b in ((4, period_bins[0]), (5, period_bins[1])):
        edges = sorted(e for e, hit in second_hits.items() if hit == b)
        before, first, last = alternate_track(edges, 0, 1 << 30)
        case.step(HITS, track | 2 * STRIDE | 3 * GROUP, before, first, last)
    case.step(WAIT_SLOT, second_start + 120)
    busy_bin(case, 4, period_base, period_bins[0], HIST_DATA)
    busy_bin(case, 4, period_base, period_bins[0], HIST_DATA)
    case.step(WRITE, BUSY_ACCESS_LIMIT, channel(0, CONTROL), 2)
    case.read(channel(0, CONTROL), 2)
    case.step(WAIT_SLOT, second_start + second_length - 64, 1)
    finish_segment(case, seg)
    case.write(channel(0, CONTROL), 3)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, QUEUE_DROPS), min(results[p].queue_drops, 0xFFFF))
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    full_rate_forced_entries(case)
    part(case, 8, True)


# Forced entries: CLEAR_ALL steps apart and the spread of their first entry after the step, in core
# cycles, and the words from a step to the first word of its episode
FORCED_SPACING = 420
FORCED_SPREAD = 48
FORCED_QUIET = 100

# Bench edges from a slot to the read of its word
READ_AIM = 6

# First rises of the words of one episode: a run of 32-sample periods that fills the record queue,
# then periods of 33 (A), 31 (B) and 32 (C) samples in the order A B A A C B C A, then C again
FORCED_FILL = 26
FORCED_RISES = [4] * FORCED_FILL + [5, 4, 5, 6, 6, 5, 5, 6] + [6] * 6


def rise_word(rise):
    """A word high from sample rise to rise + 7 and from rise + 16 to rise + 23."""
    return (0xFF << rise) | (0xFF << (rise + 16))


def clear_all_entries(hits, ready):
    """Bins of one histogram after a CLEAR_ALL ready from edge ready, and the hit that meets each
    operation entering with a hit held: "join" on the held bin, "drop" on another, "none"."""
    unit = tm.HistogramUnit()
    kinds = []
    target = 0
    for edge in range(min(min(hits), ready), max(hits) + 300):
        hit = hits.get(edge)
        operation = ("clear", target) if target < 256 and edge >= ready else None
        if operation and unit.held is not None and unit.waited == tm.HISTOGRAM_WAIT:
            kinds.append("none" if hit is None else "join" if hit == unit.held and unit.held_hits == 1 else "drop")
        entered, _ = unit.cycle(hit, operation)
        if entered:
            target += 1
    if target < 256:
        raise SystemExit("full-rate run: a CLEAR_ALL outlasts the hits")
    return unit.bins, kinds


def full_rate_forced_entries(case):
    """CLEAR_ALL on the period and the jitter histogram of every partition while its bins are hit in
    every cycle.

    Each lane carries two episodes of words with two pulses each, one episode for each of its
    partition's histograms. The words fill the record queue, so that the partition then keeps the first
    rise of each word and both histograms take a hit in every cycle. CLEAR_ALL starts while the lane is
    idle, so it has cleared the episode's bins before the first hit. While the queue fills, every third
    cycle brings no hit, so every clear meets the episode's hits in the same cycles whatever the
    crossing adds. Two clears then wait three cycles for a held hit and enter with it still held, the
    first meeting a hit on the held bin, which joins it, the second a hit on another bin, which is
    dropped. The final counts of every bin that is hit must be exact.
    """
    core_reset(case)
    period_config = (64 << 8) | 2
    jitter_config = (300 << 8) | 1
    for p in range(4):
        case.write(channel(p, PERIOD_CONFIG), period_config)
        case.write(channel(p, JITTER_CONFIG), jitter_config)

    # CLEAR_ALL slots: the period histograms of pins 0 to 3, then their jitter histograms
    lead = 40
    slots = [(k % 4, PERIOD if k < 4 else JITTER, lead + FORCED_SPACING * k) for k in range(8)]
    n = slots[-1][2] + FORCED_QUIET + len(FORCED_RISES) + 100
    lanes = [[0] * n for _ in range(4)]
    for p, _, slot in slots:
        start = slot + FORCED_QUIET
        lanes[p][start:start + len(FORCED_RISES)] = [rise_word(rise) for rise in FORCED_RISES]
    seg = case.start(lanes, 0x0000_0666_0000)
    results = seg.simulate([3] * 4, [period_config] * 4, [jitter_config] * 4)
    for p in range(4):
        case.expect(p, seg.stream(p, 3))

    # Each CLEAR_ALL, wherever it starts in its spread, must leave the same counts and meet a held
    # hit first with a hit on its bin and then with a hit on another bin
    finals = {}
    for p, offset, slot in slots:
        field = "period_bin" if offset == PERIOD else "jitter_bin"
        hits = {d.edge: getattr(d, field) for d in results[p].dispatches if getattr(d, field) != tm.NO_BIN}
        outcomes = set()
        for spread in range(FORCED_SPREAD):
            bins, kinds = clear_all_entries(hits, slot - READ_AIM + spread)
            outcomes.add((tuple(bins), tuple(kinds)))
        if len(outcomes) != 1:
            raise SystemExit("full-rate run: pin %d %s counts depend on the CLEAR_ALL's start" % (p, field))
        bins, kinds = outcomes.pop()
        if kinds != ("join", "drop"):
            raise SystemExit("full-rate run: pin %d %s forced entries meet %s" % (p, field, kinds))
        finals[(p, offset)] = {b: count for b, count in enumerate(bins) if count}
        case.notes.append("forced entries: pin %d %s, entries with a hit held meet %s, counts %s" % (
            p, field, ",".join(kinds), finals[(p, offset)]))

    # CLEAR_ALL at each slot, then the counts
    for p, offset, slot in slots:
        case.step(WAIT_SLOT, slot, 1)
        case.step(WRITE, BUSY_CLEAR_ALL_LIMIT, channel(p, offset + HIST_CLEAR_ALL), 0)
    for p in range(4):
        for offset in (PERIOD, JITTER):
            for b, count in sorted(finals[(p, offset)].items()):
                case.write(channel(p, offset + HIST_ADDR), b)
                case.step(READ, REPORT, channel(p, offset + HIST_DATA), count, ONES)
    finish_segment(case, seg)
    for p in range(4):
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, QUEUE_DROPS), min(results[p].queue_drops, 0xFFFF))


def full_rate_restart_bursts(case, rng):
    """Pairs of restarts two to six words apart while pin 0's record queue drains a backlog.

    Lane 0 carries eight words with a rise at sample 5 and a fall at 19, then words without
    transitions, so pin 0's queue backs up to eight records. The first restart of a pair comes at a
    word across the burst and its drain, and the second, which loads the same TB_START, comes two to
    six words later. Every record and both markers of each pair must arrive in order, and no record is
    dropped.
    """
    part(case, 9)
    core_reset(case)
    lead = 200
    period = 32
    pairs = []
    words = [0] * lead
    for number in range(48):
        burst = len(words)
        for _ in range(8):
            words.append(lane_pulse(5, 19))
        words += [0] * (period - 8)
        offset = number % 16
        spacing = 2 + number % 5
        pairs.append((burst + offset, burst + offset + spacing))
    words += [0] * 40
    n = len(words)

    # A pulse every fourth word on the other lanes, so that the markers keep them within the envelope
    lanes = [words]
    for _ in range(3):
        rises = [rng.randrange(4, 14) for _ in range(n)]
        lanes.append([lane_pulse(rises[k], rises[k] + rng.randrange(6, 16)) if k % 4 == 3 else 0 for k in range(n)])
    start = 0x0222_2000_0000
    value = 0x0666_6655_0100
    seg = case.start(lanes, start)
    restarts = [(k, value) for pair in pairs for k in pair]
    counts = segment_counts(seg.first_count, seg.n, restarts)
    results = seg.simulate([3] * 4, [(96 << 8) | 2] * 4, [(128 << 8) | 2] * 4, counts=counts)
    if any(r.queue_drops for r in results):
        raise SystemExit("full-rate run: the pairs drop records")
    check_streams(case, seg, results)

    # Pairs whose second marker is offered while the first one waits
    markers = [d for d in results[0].dispatches if tm.is_marker(d.item)]
    waiting = 0
    for number, (first, second) in enumerate(pairs):
        upper = pairs[number + 1][0] if number + 1 < len(pairs) else n
        dispatched = [d.edge for d in markers if d.count == value and first <= d.edge - tm.DISPATCH_DELAY + 1 < upper]
        if len(dispatched) != 2:
            raise SystemExit("full-rate run: the pair at words %d and %d gives markers at %s" % (first, second, dispatched))
        if dispatched[0] >= second + tm.DISPATCH_DELAY - 1:
            waiting += 1
    if waiting < 24:
        raise SystemExit("full-rate run: only %d pairs find the first marker waiting" % waiting)
    case.notes.append("restart bursts: %d pairs, %d with the second restart while the first marker waits" % (len(pairs), waiting))

    # Restarts, then the counters
    case.write(TB_START_HIGH, value >> 32)
    case.write(TB_START_LOW, value & ONES)
    for k, _ in restarts:
        case.step(RESTART_AT, k)
    finish_segment(case, seg)
    for p in range(4):
        case.read(channel(p, QUEUE_DROPS), 0)
        case.read(channel(p, STATUS), status_of(results[p]))
        case.read(channel(p, RECORD_COUNT), len(records_of(results[p])))
    part(case, 9, True)


RUNS = [run_workload, run_phases, run_burst, run_skew, run_wrap, run_backpressure, run_registers,
        run_resets, run_histogram, run_latency, run_restart, run_full_rate]


def main():
    global TRANSITIONS
    parser = argparse.ArgumentParser(description="Write the tile bench cases from the reference model")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "tile_bench"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--only", default="")
    parser.add_argument("--transitions", type=int, default=TRANSITIONS)
    args = parser.parse_args()
    TRANSITIONS = args.transitions
    for run in RUNS:
        name = run.__name__[4:]
        if args.only and name not in args.only.split(","):
            continue
        rng = random.Random("%d-%s" % (args.seed, name))
        case = run(rng)
        case.write_files(args.out)
        print("tile case %-13s %5d words %6d items %5d steps" % (case.name, len(case.lanes), len(case.items), len(case.steps)))
        for note in case.notes:
            print("  %s" % note)


if __name__ == "__main__":
    main()
