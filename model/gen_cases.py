#!/usr/bin/env python3
# Partition bench cases

import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tia_model as tm  # noqa: E402

ONES = (1 << 32) - 1
KIND_CODE = {"rw": 0, "ro": 1, "w1c": 2, "wclr": 3}

# Flags whose events fall this many cycles or fewer from the clear or the read of STATUS are left
# uncompared, because the cycle in which an event reaches STATUS is not fixed
FLAG_WINDOW = 10

# Edges between a write that sets STREAM_EN and the next dispatched item, so that the marker it owes
# replaces no item whatever the write's own latency
QUIET_SWITCH = 12


def design_transitions():
    """TRANSITIONS as the partition sets it, so that the cases follow the design."""
    with open(os.path.join(ROOT, "rtl", "tia_channel.v")) as f:
        found = re.search(r"parameter\s+TRANSITIONS\s*=\s*(\d+)", f.read())
    if not found:
        raise SystemExit("rtl/tia_channel.v sets no TRANSITIONS")
    return int(found.group(1))


# Pin waveforms

class Pin:
    """Builds the sample stream of one pin word by word."""

    def __init__(self, rng, level=0):
        self.rng = rng
        self.level = level
        self.words = []
        self.last_edge = -100

    def word(self, positions, bubbles=()):
        """Append a word with transitions at the given sample positions."""
        samples = []
        edges = sorted(positions)
        for j in range(32):
            if j in edges:
                self.level ^= 1
            samples.append(self.level)
        for b in bubbles:
            samples[b] ^= 1
        value = 0
        for j, s in enumerate(samples):
            value |= s << j
        self.words.append(value)
        return value

    def idle(self, count=1):
        for _ in range(count):
            self.word([])

    def raw(self, value):
        self.words.append(value & ONES)
        self.level = (value >> 31) & 1

    def random_word(self, transitions, bubble_rate=0.0, spacing=3):
        """Transitions at random positions at least spacing apart, and isolated bubbles.

        A level change at sample 31 is found in the next word, so positions stop at 30.
        """
        positions = []
        global_base = len(self.words) * 32
        tries = 0
        while len(positions) < transitions and tries < 200:
            tries += 1
            p = self.rng.randrange(31)
            if all(abs(p - q) >= spacing for q in positions) and global_base + p - self.last_edge >= spacing:
                positions.append(p)
        positions.sort()
        if positions:
            self.last_edge = global_base + positions[-1]
        bubbles = []
        if bubble_rate and self.rng.random() < bubble_rate:
            for _ in range(self.rng.randrange(1, 3)):
                b = self.rng.randrange(32)
                if all(abs(b - q) >= 3 for q in positions) and all(abs(b - q) >= 3 for q in bubbles):
                    if 3 <= b <= 28:
                        bubbles.append(b)
        return self.word(positions, bubbles)


# Case container

class Case:
    def __init__(self, name, transitions):
        self.name = name
        self.transitions = transitions
        self.words = []
        self.counts = []
        self.events = []
        self.control = 0x3
        self.period_config = 0
        self.jitter_config = 0
        self.phase = 1000
        self.window = (0, 0)
        self.expect_stream_drops = 0
        self.lane_resets = []
        self.core_resets = []
        self.control_schedule = []
        self.variants = ["held"]
        self.status_checks = []
        self.keep_power_up = 0
        self.histogram_operations = []

    def event(self, code, position, argument=0, value=0):
        self.events.append((code, position, argument, value))

    def histogram_operation(self, edge, which, kind, target, calibrate=False):
        """A histogram register operation whose request is sampled at one edge.

        which is 0 for the period and 1 for the jitter histogram, kind the register offset (DATA,
        TAKE, CLEAR or CLEAR_ALL) and target the bin. A calibrating operation, made while no hit
        arrives, gives the bench that access's acknowledge latency.
        """
        index = len(self.histogram_operations)
        self.histogram_operations.append((edge, which, kind, target))
        argument = (int(calibrate) << 24) | (which << 16) | (kind << 8) | target
        self.event(12, edge, argument, index)

    def status_check(self, clear_edge, read_edge, flags):
        """Clear STATUS flags at one edge and read them at a later one."""
        self.event(7, clear_edge, 0x00, flags)
        self.status_checks.append((clear_edge, read_edge, flags))


def build_slots(case):
    """Slot timeline of the lane: which words are read valid, and the counts."""
    words = case.words
    n = len(words)
    delivered = [True] * n
    for assert_slot, first_word in case.lane_resets:
        resume = (first_word + 7) // 8 * 8
        for i in range(assert_slot + 1, min(resume, n)):
            delivered[i] = False
    slots = []
    for k in range(n):
        slots.append(tm.Slot(words[k] if delivered[k] else None, case.counts[k], True, k == 0))
    for reset_edge, release_edge, restart_slot in case.core_resets:
        for k in range(reset_edge, restart_slot):
            if k < n:
                slots[k].active = False
        if restart_slot < n:
            slots[restart_slot].start = True
    return slots


def marker_count(marker):
    """The count that a full marker stands for, bits 47:22 with 21:0 at zero."""
    return ((marker & ((1 << 25) - 1)) << 23) | (((marker >> 25) & 1) << 22)


def lane_expectation(case, rule):
    """Tap, stream and histogram expectations of the lane under one queue rule."""
    slots = build_slots(case)
    config = tm.ChannelConfig(case.transitions, case.control, case.period_config, case.jitter_config, rule)
    result = tm.simulate_channel(slots, config, control_schedule=case.control_schedule)
    windows = [(x, restart + tm.DISPATCH_DELAY - 1) for x, _, restart in case.core_resets]
    last_restart = windows[-1][1] if windows else 0

    # Sort the dispatches against the core reset windows, with the marker owed ahead of each
    taps = []
    stream = []
    receiver = tm.Receiver()
    pending_resets = sorted(x for x, _ in windows)
    for d in result.dispatches:
        optional = any(x <= d.edge <= x + 2 for x, _ in windows)
        lost = any(x + 2 < d.edge < restart for x, restart in windows)
        uncertain = any(x - 12 <= d.edge <= x + 2 for x, _ in windows)
        before_reset = any(d.edge <= x + 2 for x, _ in windows)
        if lost:
            continue
        while pending_resets and d.edge > pending_resets[0] + 2:
            receiver = tm.Receiver()
            pending_resets.pop(0)
        if not tm.is_marker(d.item):
            flags = (int(optional) << 24) | (int(uncertain and d.period_bin != tm.NO_BIN) << 25)
            taps.append((d.edge, flags, d.period_bin, d.jitter_bin, d.item, d))
        stream.append((d.item, d.count, before_reset, d.edge, receiver.marker()))
        receiver.take(d.item)

    # Registers after the last core reset
    record_count = sum(1 for d in result.dispatches if d.edge >= last_restart and not tm.is_marker(d.item))
    queue_drops = 0
    status = 0
    for edge, dropped in result.drop_edges:
        if edge >= last_restart:
            queue_drops += dropped
            status |= tm.QUEUE_OVERFLOW
    for k in result.excess_slots:
        if k + tm.DISPATCH_DELAY >= last_restart:
            status |= tm.EXCESS

    # Items written to the edge FIFO while STREAM_EN is 1, and the marker owed when it returns. That
    # marker holds the receiver rule's state after every item dispatched before it.
    written = []
    stream_on = case.control & 2
    schedule = sorted(case.control_schedule)
    resets = sorted(x for x, _ in windows)
    for item, count, before_reset, edge, owed in stream:
        while resets and edge > resets[0] + 2:
            stream_on = case.control & 2
            schedule = [entry for entry in schedule if entry[0] > resets[0]]
            resets.pop(0)
        while schedule and schedule[0][0] <= edge:
            switch_edge, control = schedule.pop(0)
            turned_on = control & 2
            if turned_on and not stream_on:
                if edge - switch_edge < QUIET_SWITCH:
                    raise SystemExit("case %s: item at edge %d too close to STREAM_EN at edge %d" % (
                        case.name, edge, switch_edge))
                written.append((owed, marker_count(owed), before_reset, owed))
            stream_on = turned_on
        if stream_on:
            written.append((item, count, before_reset, owed))

    # Stream items and the receiver check
    stream_lines = []
    if written:
        receiver = tm.Receiver()
        restarted = False
        for item, count, before_reset, owed in written:
            flags = 0
            if before_reset:
                flags |= 1
            if tm.is_marker(item):
                flags |= 2
            if windows and not before_reset and not restarted:
                flags |= 4
                restarted = True
                receiver = tm.Receiver()
            full = receiver.take(item)
            if full is not None and full != count:
                flags |= 8
            stream_lines.append((count, flags, item, owed))

    # Histograms from the taps that certainly count
    hist = {}
    for edge, flags, pbin, jbin, item, d in taps:
        if flags & (1 << 25) or pbin == tm.NO_BIN:
            continue
        hist[(0, pbin)] = hist.get((0, pbin), 0) + 1
        hist[(1, jbin)] = hist.get((1, jbin), 0) + 1
    return {
        "taps": taps,
        "stream": stream_lines,
        "hist": hist,
        "status": status,
        "record_count": record_count,
        "queue_drops": queue_drops,
        "result": result,
    }


# File writing

def header(path):
    return "// Generated by model/gen_cases.py, do not edit (%s)\n" % os.path.basename(path)


def write_lines(path, lines):
    with open(path, "w") as f:
        f.write(header(path))
        for line in lines:
            f.write(line + "\n")


# Case files
#
# config.hex, 32-bit words by index:
#   0 format (1)               1 TRANSITIONS            2 lanes (1)
#   3 words (N)                4 CONTROL                5 PERIOD_CONFIG
#   6 JITTER_CONFIG            8 lane phase in ps       12 events
#   13 histograms keep their power-up counts (1) instead of a clear
#   14 histogram operations    15 bins in bins.hex       16 entry offset
#   17 variants (1 or 2)       18 first and 19 last edge of the sustained window
#   22 expect stream drops     others 0
# The lane phase is the time from a core rising edge to the forwarded edge
# that launches a word. Edge E means core edge E(0) + E, where E(0) loads
# slot 0 (word 0) into the read register.
#
# words0.hex, 36 bits: bit 32 marker, bits 31:0 data (bit 0 earliest), word i
#   launched at the forwarded edge F(i). The lane repeats the last word after N.
# counts.hex, 48 bits: tb_count that the partition samples with slot k
#   (the edge before E(k)); the count adds 1 per cycle outside the list.
# events.hex, 96 bits: code 95:88, position 87:64, argument 63:32, value 31:0
#   01 lane reset asserts at E(pos) + half a period (argument: lane)
#   02 lane reset releases at F(pos - 2) + half a period (argument: lane)
#   03 core reset: core_rst_n is sampled low first at edge pos
#   04 core reset ends: core_rst_n is sampled high first at edge pos, with a
#      register read of CONTROL (expect value) in that cycle
#   05 read_release is sampled high first at edge pos - 1 (slot pos)
#   06 rec_ready from edge pos: argument 0 low, 1 high, 2 random (value/256 high)
#   07 register write at edge pos (argument: address, value)
#   08 register read at edge pos, expect value (argument: address in bits 7:0,
#      bits 15:8 mask the STATUS flags that are not compared)
#   09 histogram operations from edge pos to edge argument
#   0A reads and takes of every bin of both histograms from edge pos to edge argument
#   0B register read at edge pos (argument: address), value 1 expects what the
#      previous 0B read of that address returned, value 0 only keeps the result
#   0C histogram operation whose request is sampled at edge pos, operation
#      number value; argument 24 calibrates the latency, 16 histogram (0 period,
#      1 jitter), 15:8 register offset (1 DATA, 2 TAKE, 3 CLEAR, 4 CLEAR_ALL),
#      7:0 bin. The bench writes ADDR before it and checks ADDR after it.
# outcomes.hex, 64 bits: one line per operation, 63:48 cycles from the earliest
#   entry to the entry of its last clear (CLEAR_ALL) or its own entry, 47:32 flags
#   (1 value not compared), 31:0 value counted from an empty bin; then one line per
#   bin of bins.hex with the bin's final count in 31:0, counted the same way. In a
#   case that keeps the power-up counts, a bin not yet cleared adds its power-up
#   count, saturating.
# bins.hex, 16 bits: 15:8 histogram, 7:0 bin, the bins that the operations and
#   hits leave nonzero; every other bin must read 0 (or its power-up count) at the end
# Variant 1 (files ending _alt) follows the record queue's other capacity
# reading (tia_model.ChannelConfig.queue_rule); most runs have variant 0 only.
# lane0.hex, 32 bits, per variant V at 12 V + index:
#   0 tap entries  1 stream items  2 histogram entries  3 STATUS
#   4 RECORD_COUNT 5 QUEUE_DROPS
# tap0.hex (tap0_alt.hex), 96 bits per edge record at the tap:
#   95:64 edge, 57 histogram hit may be lost by a core reset, 56 optional
#   (near a core reset), 49:41 period bin, 40:32 jitter bin (0x1FF: no hit),
#   31:0 record
# stream0.hex (stream0_alt.hex), 128 bits per item in stream order:
#   127:96 the full marker owed ahead of the item (the receiver rule's state after
#   every item dispatched before it), 95:48 full 48-bit count,
#   35 receiver rule may not resolve it, 34 first item after a release,
#   33 marker, 32 may be lost by a core reset, 31:0 item
# hist0.hex (hist0_alt.hex), 64 bits: 47:40 histogram (0 period, 1 jitter),
#   39:32 bin, 31:0 count, for every nonzero bin
# registers.hex, 96 bits: 95:80 address, 79:64 kind (0 rw, 1 ro, 2 w1c,
#   3 write clears), 63:32 reset value, 31:0 writable bits


def flag_events(result, flag):
    """Edges at which the model raises one STATUS flag."""
    if flag == tm.QUEUE_OVERFLOW:
        return [edge for edge, _ in result.drop_edges]
    if flag == tm.EXCESS:
        return [k + tm.DISPATCH_DELAY for k in result.excess_slots]
    return []


def status_reads(case, expectations):
    """Register reads of STATUS after each clear, with the flags whose events lie near either access
    left uncompared."""
    reads = []
    for clear_edge, read_edge, flags in case.status_checks:
        value = 0
        ignored = 0
        for flag in (tm.QUEUE_OVERFLOW, tm.EXCESS):
            if not flags & flag:
                ignored |= flag
                continue
            for exp in expectations:
                for edge in flag_events(exp["result"], flag):
                    if abs(edge - clear_edge) <= FLAG_WINDOW or abs(edge - read_edge) <= FLAG_WINDOW:
                        ignored |= flag
                    elif clear_edge < edge < read_edge:
                        value |= flag
        reads.append((8, read_edge, (ignored << 8) | 0x00, value & ~ignored))
    return reads


def write_case(case, out):
    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    n = len(case.words)
    expectations = [lane_expectation(case, rule) for rule in case.variants]

    # Lane stimulus and expectations
    lines = []
    for i, w in enumerate(case.words):
        lines.append("%09x" % ((int(i % 8 == 0) << 32) | w))
    write_lines(os.path.join(folder, "words0.hex"), lines)
    summary = []
    for v, exp in enumerate(expectations):
        suffix = "" if v == 0 else "_alt"
        taps = ["%08x%08x%08x" % (edge, flags | (pbin << 9) | jbin, item)
                for edge, flags, pbin, jbin, item, d in exp["taps"]]
        stream = ["%08x%012x%04x%08x" % (owed, count, flags, item) for count, flags, item, owed in exp["stream"]]
        hist = ["%04x%02x%02x%08x" % (0, which, b, c) for (which, b), c in sorted(exp["hist"].items())]
        write_lines(os.path.join(folder, "tap0%s.hex" % suffix), taps)
        write_lines(os.path.join(folder, "stream0%s.hex" % suffix), stream)
        write_lines(os.path.join(folder, "hist0%s.hex" % suffix), hist)
        block = [len(taps), len(stream), len(hist), exp["status"], exp["record_count"] & ONES,
                 min(exp["queue_drops"], 0xFFFF)]
        summary += block + [0] * (12 - len(block))
    write_lines(os.path.join(folder, "lane0.hex"), ["%08x" % v for v in summary])

    # Time base and events
    write_lines(os.path.join(folder, "counts.hex"), ["%012x" % c for c in case.counts])
    events = sorted(case.events + status_reads(case, expectations), key=lambda e: e[1])
    write_lines(os.path.join(folder, "events.hex"),
                ["%02x%06x%08x%08x" % (code, pos, arg, value) for code, pos, arg, value in events])

    config = [0] * 24
    config[0] = 1
    config[1] = case.transitions
    config[2] = 1
    config[3] = n
    config[4] = case.control
    config[5] = case.period_config
    config[6] = case.jitter_config
    config[8] = case.phase
    config[12] = len(events)
    config[13] = case.keep_power_up
    config[17] = len(case.variants)
    config[18], config[19] = case.window
    config[22] = case.expect_stream_drops

    # Outcomes of the histogram operations
    if case.histogram_operations:
        operations, checked, lines = operation_outcomes(case, expectations[0]["result"])
        write_lines(os.path.join(folder, "outcomes.hex"), lines)
        write_lines(os.path.join(folder, "bins.hex"), ["%02x%02x" % (which, b) for which, b in checked])
        config[14] = operations
        config[15] = len(checked)
        config[16] = ENTRY_OFFSET & ONES
    write_lines(os.path.join(folder, "config.hex"), ["%08x" % v for v in config])
    return expectations


def write_registers(out):
    os.makedirs(out, exist_ok=True)
    lines = ["%04x%04x%08x%08x" % (addr, KIND_CODE[kind], reset, mask)
             for _, addr, reset, mask, kind in tm.CHANNEL_REGISTERS]
    write_lines(os.path.join(out, "registers.hex"), lines)


# Histogram operations
#
# A request sampled at edge E is high at the partition port in cycle E - 1, so it reaches the unit
# three cycles later, in the cycle in which the hits of the record at the tap in cycle E - 1 arrive.
# On the scale of the tap edges the operation may therefore enter from edge E - 1 on.
ENTRY_OFFSET = -1
OPERATION_KINDS = {1: "read", 2: "take", 3: "clear", 4: "clear_all"}
HISTOGRAM_NAMES = ("period", "jitter")
NOT_COMPARED = 1


def operation_outcomes(case, result, entry_offset=ENTRY_OFFSET):
    """Rows of outcomes.hex and the bins that the final reads check."""
    hits = ({}, {})
    for d in result.dispatches:
        if d.period_bin != tm.NO_BIN:
            hits[0][d.edge] = d.period_bin
            hits[1][d.edge] = d.jitter_bin
    operations = case.histogram_operations
    flags = [NOT_COMPARED if kind in (3, 4) else 0 for _, _, kind, _ in operations]

    # Serve the operations of each histogram against its hits
    rows = [None] * len(operations)
    finals = []
    for which in (0, 1):
        chosen = [j for j, op in enumerate(operations) if op[1] == which]
        requests = [(operations[j][0] + entry_offset, OPERATION_KINDS[operations[j][2]], operations[j][3])
                    for j in chosen]
        outcomes, bins = tm.run_histogram_unit(hits[which], requests)
        for j, request, (_, last, value) in zip(chosen, requests, outcomes):
            rows[j] = (last - request[0], value or 0)
        finals.append(bins)

    # Write the rows
    checked = sorted((w, b) for w in (0, 1) for b in range(256) if finals[w][b])
    lines = ["%04x%04x%08x" % (wait & 0xFFFF, flags[j], value) for j, (wait, value) in enumerate(rows)]
    lines += ["%04x%04x%08x" % (0, 0, finals[w][b]) for w, b in checked]
    return len(operations), checked, lines


# Traffic helpers

def sustained_counts(rng, length, transitions, burst_chance=0.08, excess_every=0):
    """Transitions per word with one record a cycle on average and the queue never idle.

    Busy words carry 2 to TRANSITIONS transitions while the leaky bucket has room. Every
    excess_every words, when it has room, a word carries one transition more than are kept.
    """
    depth = 8 * (transitions - 1)
    counts = []
    backlog = 0
    for i in range(length):
        a = 1
        kept = 1
        roll = rng.random()
        if excess_every and i % excess_every == excess_every // 2 and backlog + transitions - 1 <= depth:
            a = transitions + 1
            kept = transitions
        elif transitions >= 2 and roll < burst_chance:
            a = rng.randint(2, transitions)
            if backlog + a - 1 > depth:
                a = 1
            kept = a
        elif roll > 1 - burst_chance and backlog >= 1:
            a = 0
            kept = 0
        backlog = max(backlog + kept - 1, 0)
        counts.append(a)
    while backlog > 0:
        counts.append(0)
        backlog -= 1
    return counts


def counts_from(start, n):
    return [(start + k) & tm.MASK48 for k in range(n)]


def busy_window(result, first_edge=0):
    """Longest run of consecutive edges that dispatch a record."""
    edges = sorted(d.edge for d in result.dispatches if not tm.is_marker(d.item) and d.edge >= first_edge)
    best = (0, 0)
    run_start = None
    previous = None
    for e in edges:
        if previous is None or e != previous + 1:
            run_start = e
        previous = e
        if e - run_start > best[1] - best[0]:
            best = (run_start, e)
    return best


# Runs

def run_workload(t, rng):
    case = Case("workload", t)
    case.period_config = (100 << 8) | 1
    case.jitter_config = (256 << 8) | 2
    case.phase = 1000
    pin = Pin(rng)
    pin.idle(16)
    for a in sustained_counts(rng, 1400, t, excess_every=97):
        pin.random_word(a, bubble_rate=0.2)
    pin.idle(16)
    case.words = pin.words
    case.counts = counts_from(0x0000_1234_5670, len(pin.words))
    case.event(5, 0)
    case.event(6, 300, 2, 200)
    case.event(6, 900, 1)
    case.event(8, len(pin.words) + 400, 0x07, 0)
    exp = lane_expectation(case, "held")
    case.window = busy_window(exp["result"])
    return case


def run_latency(t, rng):
    case = Case("latency", t)
    case.phase = 2950
    case.control = 0x0
    pin = Pin(rng)
    pin.idle(8)
    for i in range(60):
        pin.random_word(1 if i % 4 else min(2, t))
        pin.idle(5)

        # Enable the histograms and the stream in a quiet stretch
        if i == 29:
            pin.idle(40)
            enable_edge = len(pin.words) - 30
            case.event(7, enable_edge, 0x01, 0x3)
            case.control_schedule.append((enable_edge, 0x3))
    pin.idle(8)
    case.words = pin.words
    case.counts = counts_from(0x0000_1A5A_0100, len(pin.words))
    case.event(5, 0)
    return case


def run_burst(t, rng):
    case = Case("burst", t)
    case.phase = 5000
    case.period_config = (200 << 8) | 2
    case.jitter_config = (256 << 8) | 3
    case.variants = ["held", "freed"]
    depth = 8 * (t - 1)
    pin = Pin(rng)
    pin.idle(16)

    # Bursts at the envelope after idle
    for _ in range(6):
        for _ in range(8):
            pin.random_word(t, spacing=3)
        pin.idle(depth + 2)

    # Envelope reached within sustained traffic
    for _ in range(3):
        for _ in range(20):
            pin.random_word(1)
        for _ in range(depth):
            pin.random_word(2 if t >= 2 else 1)
        for _ in range(30):
            pin.random_word(1)
        pin.idle(depth + 2)
    check_edge = len(pin.words) + tm.DISPATCH_DELAY + 8

    # Beyond the envelope, with QUEUE_OVERFLOW cleared before each burst and read after it
    pin.idle(8)
    for burst in (9, 12, 20):
        first = len(pin.words)
        for _ in range(burst):
            pin.random_word(t)
        pin.idle(2 * depth + 16)
        case.status_check(first - 2, len(pin.words) - 10, tm.QUEUE_OVERFLOW)
    for _ in range(10):
        pin.random_word(t + 1)
    pin.idle(2 * depth + 16)
    case.words = pin.words
    case.counts = counts_from(0x0000_0777_0000, len(pin.words))
    case.event(5, 0)
    case.event(8, check_edge, 0x05, 0)
    case.status_check(8, check_edge - 10, tm.QUEUE_OVERFLOW | tm.EXCESS)
    return case


def run_histogram(t, rng):
    case = Case("histogram", t)
    case.phase = 0
    case.control = 0x1
    case.period_config = (0 << 8) | 2
    case.jitter_config = (0 << 8) | 15
    pin = Pin(rng)
    pin.idle(16)
    start = len(pin.words)

    # Rising records in consecutive cycles. Each word holds one transition more than
    # are kept, so the last kept one and the next word's first are both rising.
    for _ in range(170):
        for _ in range(3):
            pin.word(sorted(rng.sample(range(1, 31, 3), t + 1)))
        pin.idle(max(3 * t - 3, 1))

    # Rising records two cycles apart
    for _ in range(12):
        for _ in range(8):
            pin.random_word(t)
        pin.idle(8 * (t - 1) + 2)
    end = len(pin.words)

    # Rising records in every cycle with periods that alternate between two bins. Each word holds
    # a pulse, and once the record queue is full only the rising record of a word fits. Every bin
    # of both histograms is read and taken meanwhile.
    if pin.level:
        pin.word([rng.randrange(4, 28)])
    pin.idle(16)
    sweep_start = len(pin.words)
    for _ in range(104):
        for k in range(40):
            pin.word([6 if k % 2 else 10, 22])
        pin.idle(24)
    sweep_end = len(pin.words)
    pin.idle(24)
    case.words = pin.words
    case.counts = counts_from(0x0000_0042_0000, len(pin.words))
    case.event(5, 0)
    case.event(9, start + 8, end + 4)
    case.event(10, sweep_start, sweep_end)
    return case


def run_wrap(t, rng):
    case = Case("wrap", t)
    case.phase = 6500
    case.period_config = (120 << 8) | 1
    case.jitter_config = (128 << 8) | 1
    high = 0x0ABCDE5
    pin = Pin(rng)
    counts = []
    count = (high << 23) | 0x3FFF00
    n_before = 256 + 64

    # Half wrap, two forward jumps, a stopped time base and the full wrap
    jumps = {n_before: (high << 23) | 0x600000, n_before + 160: (high << 23) | 0x7FFF00}
    stop = range(n_before + 100, n_before + 106)
    total = n_before + 160 + 256 + 200
    for k in range(total):
        if k in jumps:
            count = jumps[k]
        elif k in stop:
            pass
        elif k > 0:
            count = (count + 1) & tm.MASK48
        counts.append(count)

    # Keep the pin idle across the half wrap and the full wrap, so that each marker goes out at
    # once and reaches the receiver ahead of the next record
    idle_slots = set()
    for k, c in enumerate(counts):
        if c & tm.MASK22 == 0:
            idle_slots.update(range(k - 6, k + 5))
    pin.idle(8)
    for k in range(8, total - 24):
        if k == 300 or k in idle_slots:
            pin.idle()
        else:
            pin.random_word(1, bubble_rate=0.1)
    pin.idle(24)

    # Restart pairs behind a backlog, after the full wrap
    pairs = restart_pairs(case, pin, counts)
    case.words = pin.words
    case.counts = counts
    case.event(5, 0)
    check_restart_pairs(case, pairs)
    return case


def run_backpressure(t, rng):
    case = Case("backpressure", t)
    case.phase = 3700
    case.period_config = (100 << 8) | 1
    case.jitter_config = (200 << 8) | 2
    case.expect_stream_drops = 1
    pin = Pin(rng)
    pin.idle(8)

    # Fill the edge FIFO exactly, then turn the stream off and on while it is full
    for _ in range(255):
        pin.word([rng.randrange(31)])
    fill_end = len(pin.words)
    pin.idle(70)
    off_edge = fill_end + 20
    on_edge = fill_end + 35
    case.event(6, 0, 0)
    case.event(8, off_edge - 4, 0x07, 256)
    case.event(7, off_edge, 0x01, 0x1)
    case.event(7, on_edge, 0x01, 0x3)
    case.event(8, on_edge + 8, 0x07, 256)
    case.event(6, fill_end + 50, 1)
    case.control_schedule += [(off_edge, 0x1), (on_edge, 0x3)]

    # Stalls longer than the edge FIFO, the first ending in a quiet stretch
    base = len(pin.words)
    for length in (480, 1000):
        for a in sustained_counts(rng, length, t, burst_chance=0.05):
            pin.random_word(a)
        pin.idle(40)
    case.event(6, base + 100, 0)
    case.event(8, base + 420, 0x07, 256)
    case.event(6, base + 800, 2, 110)
    case.event(6, base + 1300, 1)
    case.words = pin.words
    case.counts = counts_from(0x0000_00AB_C000, len(pin.words))
    case.event(5, 0)
    exp = lane_expectation(case, "held")
    assert sum(1 for d in exp["result"].dispatches if d.edge < off_edge) == 256

    # Restart the time base in the quiet stretch, while the FIFO is still full
    last_record = max(d.edge for d in exp["result"].dispatches
                      if not tm.is_marker(d.item) and d.edge < base + 520)
    restart_word = last_record + 6
    count = case.counts[restart_word] + 0x800
    assert count >> 22 == case.counts[-1] >> 22
    case.counts[restart_word:] = counts_from(count, len(pin.words) - restart_word)

    # A marker that finds no room is not a stream drop
    case.event(11, last_record + 2, 0x06, 0)
    case.event(11, restart_word + tm.DISPATCH_DELAY + 4, 0x06, 1)
    case.event(6, max(base + 520, restart_word + tm.DISPATCH_DELAY + 12), 1)
    exp = lane_expectation(case, "held")
    assert [tm.is_marker(d.item) for d in exp["result"].dispatches if d.edge > last_record][0]
    return case


def run_resets(t, rng):
    case = Case("resets", t)
    case.phase = 4900
    case.period_config = (64 << 8) | 2
    case.jitter_config = (300 << 8) | 3
    pin = Pin(rng)
    pin.idle(16)
    resets = []

    # Lane resets releasing at each of the eight word phases
    for phase in range(8):
        for _ in range(40 + 8 * (phase % 2)):
            pin.random_word(1 if rng.random() < 0.7 else 0, bubble_rate=0.1)
        position = len(pin.words)
        assert_slot = position - 10
        marked = (assert_slot + 30 + 7) // 8 * 8
        first_word = marked - phase
        resets.append((assert_slot, first_word))
        while len(pin.words) < marked + 2:
            pin.random_word(1 if rng.random() < 0.5 else 0)

    # Every lane start has been read without a lane or crossing error
    pin.idle(30)
    case.event(8, len(pin.words) - 10, 0x00, 0)

    # Stream off in a quiet stretch, then a core reset in mid traffic
    stream_off_edge = len(pin.words) - 20
    for _ in range(60):
        pin.random_word(1, bubble_rate=0.1)
    reset_edge = len(pin.words) - 20
    release_edge = reset_edge + 12
    restart = (release_edge + 24 + 7) // 8 * 8
    while len(pin.words) < restart:
        pin.random_word(1 if rng.random() < 0.8 else 0, bubble_rate=0.1)

    # Quiet words at the restart leave a free cycle for any stale marker
    pin.idle(2)
    while len(pin.words) < restart + 200:
        pin.random_word(1 if rng.random() < 0.8 else 0, bubble_rate=0.1)
    pin.idle(24)
    n = len(pin.words)
    case.words = pin.words
    case.event(5, 0)
    for assert_slot, first_word in resets:
        case.lane_resets.append((assert_slot, first_word))
        case.event(1, assert_slot, 0)
        case.event(2, first_word, 0)

    # Half wrap shortly before the core reset, so that its marker is still held
    half_wrap_slot = reset_edge - 30
    counts = counts_from((0x155 << 22) - half_wrap_slot, restart)
    counts += counts_from(0x0000_0012_3400, n - restart)
    case.counts = counts
    case.event(7, stream_off_edge, 0x01, 0x1)
    case.control_schedule.append((stream_off_edge, 0x1))
    case.core_resets.append((reset_edge, release_edge, restart))
    case.event(3, reset_edge)
    case.event(4, release_edge, 0x01, case.control)
    case.event(5, restart)
    return case


def boundary_words(pin, rng):
    """Three words with a transition near a word boundary and bubbles beside it."""
    level = pin.level
    stream = [level] * 96
    boundary = rng.choice([32, 64])
    edge_at = boundary + rng.randrange(-4, 4)
    for j in range(edge_at, 96):
        stream[j] = level ^ 1
    for _ in range(rng.randrange(1, 4)):
        b = edge_at + rng.choice([-5, -4, -3, -2, -1, 1, 2, 3, 4])
        stream[b] ^= 1
    for i in range(3):
        pin.raw(sum(s << j for j, s in enumerate(stream[32 * i:32 * i + 32])))


def run_bubbles(t, rng):
    case = Case("bubbles", t)
    case.phase = 4400
    case.period_config = (50 << 8) | 3
    case.jitter_config = (4000 << 8) | 0
    pin = Pin(rng)
    pin.idle(16)

    # Rise at sample 2 after a bubble at sample 31
    pin.raw(1 << 31)
    pin.raw(ONES ^ 0b11)
    pin.idle(6)
    pin.raw(ONES ^ (1 << 31))
    pin.raw(0b11)
    pin.idle(6)
    for _ in range(120):
        boundary_words(pin, rng)
        pin.idle(3)

    # Windows that reach into the next word
    for _ in range(40):
        p = rng.choice([27, 28, 29, 30, 31])
        pin.word([p])
        nxt = ONES if pin.level else 0
        nxt ^= rng.choice([0b1, 0b10, 0b11, 0b100, 0])
        pin.raw(nxt)
        pin.raw(ONES if pin.level else 0)
        pin.idle(3)

    # Many transitions in one word
    for _ in range(60):
        pin.random_word(rng.randrange(2, 9), spacing=3)
        pin.idle(2)
    for _ in range(50):
        pin.raw(rng.getrandbits(32))
        pin.idle(max(t, 2))

    # Few transitions anywhere, as close as two samples
    for _ in range(100):
        pin.random_word(rng.randrange(1, 5), spacing=2)
        pin.idle(max(t - 1, 1))

    # Alternating samples that leave transitions one sample apart, alone or followed by
    # a level change, swept across every position and the boundary
    for motif, gap in (((0, 1, 0, 1), 2), ((0, 1, 0, 1), 4), ((0, 1, 0, 1, 0, 1), None)):
        for level in (0, 1):
            for p in range(-3, 32):
                samples = [level] * 69
                for j, b in enumerate(motif):
                    if 0 <= 32 + p + j < 69:
                        samples[32 + p + j] = b ^ level
                if gap is not None:
                    for j in range(32 + p + len(motif) + gap, 69):
                        samples[j] ^= 1
                pin.raw(sum(v << j for j, v in enumerate(samples[:32])))
                pin.raw(sum(v << j for j, v in enumerate(samples[32:64])))
                for _ in range(max(2 * t - 2, 2)):
                    pin.raw(ONES if samples[63] else 0)

    # EXCESS word by word, cleared before each and read after it
    pin.idle(24)
    for _ in range(60):
        k = len(pin.words)
        pin.random_word(rng.randrange(t, t + 4), spacing=2)
        pin.idle(24)
        case.status_check(k - 4, k + 14, tm.EXCESS | tm.QUEUE_OVERFLOW)

    # Alternating samples and dense bubbles
    pin.raw(0x5555_5555)
    pin.idle(4)
    pin.raw(0x0F0F_0F0F)
    pin.idle(4)
    pin.raw(0x6DB6_DB6D)
    pin.idle(20)
    case.words = pin.words
    case.counts = counts_from(0x0000_0321_0000, len(pin.words))
    case.event(5, 0)
    return case


def run_powerup(t, rng):
    case = Case("powerup", t)
    case.phase = 1800
    case.period_config = (0 << 8) | 1
    case.jitter_config = (256 << 8) | 2
    case.keep_power_up = 1
    pin = Pin(rng)
    pin.idle(16)

    # Rising edges two, three and four words apart, for three busy bins in each histogram
    for spacing, pulses in ((2, 40), (3, 30), (4, 24)):
        for _ in range(pulses):
            pin.word([8, 20])
            pin.idle(spacing - 1)
    pin.idle(24)

    # Reads while both histograms take a hit on one new bin in every cycle. Each read displaces a hit,
    # which retires in the next cycle with that cycle's hit as one update of two on the power-up count
    # plus the earlier hits. When the SRAM starts with ones, every such update must leave all ones.
    period_bin = tm.period_bin(128, case.period_config)
    jitter_bin = tm.jitter_bin(128, case.jitter_config)
    quiet = len(pin.words)
    pin.idle(60)
    case.histogram_operation(quiet + 20, 0, 1, period_bin, True)
    case.histogram_operation(quiet + 40, 1, 1, jitter_bin, True)
    busy = len(pin.words)
    for _ in range(400):
        pin.raw(0x00FF_FF00)
    for n in range(8):
        which = n % 2
        case.histogram_operation(busy + 40 + 40 * n, which, 1, jitter_bin if which else period_bin)
    pin.idle(40)
    case.words = pin.words
    case.counts = counts_from(0x0000_0C4A_0000, len(pin.words))
    case.event(5, 0)
    return case


def run_start_marker(t, rng):
    case = Case("start_marker", t)
    case.phase = 2300
    case.period_config = (200 << 8) | 2
    case.jitter_config = (256 << 8) | 2
    pin = Pin(rng)

    # A square wave of 32 samples a half period gives one record in every word from the release on
    for _ in range(6000):
        pin.word([16])

    # A backlog of 14 records in the record queue, two restarts two words apart behind it, and a half
    # wrap three words after the second while its marker still waits. The traffic stays within the
    # envelope, with each marker counted as a record.
    pin.idle(8)
    backlog = len(pin.words)
    for _ in range(7):
        pin.word([4, 12, 20])
    for _ in range(40):
        pin.word([16])
    pin.idle(24)

    # Wraps and half wraps in the word before a restart, so that the wrap marker is created in the
    # cycle in which the restart marker is offered. The words around them are idle, hold a record, or
    # follow a backlog, and idle words after each leave free cycles for a marker that was not cancelled.
    jumps = {}
    wrap_words = []
    for n, (before, wrap_word, after, boundary) in enumerate([
            (0, [], [], 0x40_0000), (0, [16], [16], 0x80_0000), (0, [16], [], 0x40_0000),
            (0, [], [16], 0x80_0000), (5, [4, 12, 20], [4, 12, 20], 0x40_0000), (5, [], [16], 0x80_0000)]):
        jumps[len(pin.words)] = ((0x00A1 + n) << 23) + boundary - 6 - before
        pin.idle(6)
        for _ in range(before):
            pin.word([4, 12, 20])
        wrap_words.append(len(pin.words))
        pin.word(wrap_word)
        jumps[len(pin.words)] = ((0x0123_4000 + 0x100 * n) << 23) | (0x10_0000 * n)
        pin.word(after)
        pin.idle(30)

    # Beyond the envelope, a restart in a burst of three records a word. Its marker waits behind eight
    # records while the queue fills, and is dispatched in place of a release in a cycle whose arrivals
    # find the queue full.
    beyond = len(pin.words)
    beyond_restart = 0x0077_1234_0000
    for k in range(16):
        if k == 4:
            jumps[len(pin.words)] = beyond_restart
        pin.word([4, 12, 20])
    pin.idle(40)
    case.words = pin.words

    # Start a few cycles past a count with bits 21:0 at zero, and restart 3,000 words later
    restart = 3000
    case.counts = counts_from(0x0169_4000_0000 + 5, restart)
    case.counts += counts_from(0x003C_3000_3039, backlog + 7 - restart)
    case.counts += counts_from(0x0052_0000_1234, 2)
    case.counts += counts_from(0x0052_7FBF_FFFD, len(pin.words) - len(case.counts))
    for k in range(backlog + 9, len(pin.words)):
        if k in jumps:
            case.counts[k:] = counts_from(jumps[k], len(pin.words) - k)
    case.event(5, 0)

    # The second restart's marker waits behind the first one's and the records between them, and no
    # record is dropped within the envelope
    exp = lane_expectation(case, "held")
    result = exp["result"]
    early_drops = sum(n for edge, n in result.drop_edges if edge < beyond + tm.DISPATCH_DELAY)
    restart_counts = [case.counts[backlog + 7], case.counts[backlog + 9]]
    order = [d.count for d in result.dispatches if tm.is_marker(d.item) and d.count in restart_counts]
    if order != restart_counts or early_drops != 0:
        raise SystemExit("case start_marker: restart markers %s, %d records dropped" % (
            ["%012x" % c for c in order], early_drops))

    # Every wrap marker created with a restart's offer is cancelled
    marker_counts = [d.count for d in result.dispatches if tm.is_marker(d.item)]
    for k in wrap_words:
        if case.counts[k] & tm.MASK22 or case.counts[k] in marker_counts:
            raise SystemExit("case start_marker: word %d holds no wrap, or its marker was not cancelled" % k)

    # The marker of the restart beyond the envelope leaves with arrivals dropped in its cycle
    marker_edge = [d.edge for d in result.dispatches if tm.is_marker(d.item) and d.count == beyond_restart]
    if len(marker_edge) != 1 or marker_edge[0] not in dict(result.drop_edges):
        raise SystemExit("case start_marker: the marker beyond the envelope leaves at %s, drops at %s" % (
            marker_edge, result.drop_edges))
    return case


def run_owed_marker(t, rng):
    case = Case("owed_marker", t)
    case.phase = 3100
    case.control = 0x1
    case.period_config = (0 << 8) | 3
    case.jitter_config = (256 << 8) | 2
    case.expect_stream_drops = 1
    pin = Pin(rng)
    restarts = {}

    # Stream off before the release, so that the start marker is dispatched unwritten, then one
    # edge in every word after STREAM_EN returns
    pin.idle(130)
    case.event(7, 100, 0x01, 0x3)
    case.control_schedule.append((100, 0x3))
    for _ in range(200):
        pin.word([2 * rng.randrange(2, 14)])

    # Stream off again across a restart and a half wrap, with a record in every word meanwhile
    pin.idle(24)
    case.event(7, len(pin.words) - 14, 0x01, 0x1)
    case.control_schedule.append((len(pin.words) - 14, 0x1))
    restarts[len(pin.words)] = (((0x1234_0000_0005 >> 23) + 0x1000) << 23) + 0x40_0000 - 40
    for _ in range(100):
        pin.word([2 * rng.randrange(2, 14)])
    pin.idle(30)
    case.event(7, len(pin.words) - 14, 0x01, 0x3)
    case.control_schedule.append((len(pin.words) - 14, 0x3))

    # Move the count away from the half wrap, which a later stall crosses too
    restarts[len(pin.words)] = (((0x1234_0000_0005 >> 23) + 0x1001) << 23) + 0x30_0000

    # Drops with an owed marker, the time base restarting k edges from the end of each stall. The
    # last two stalls each hold a half wrap or a full wrap of the low count instead.
    high = 0x1234_0000_0005 >> 23
    stalls = [("restart", k) for k in range(-6, 10)] + [("half", 0), ("full", 0)]
    low_edge = len(pin.words) + 20
    for n, (kind, k) in enumerate(stalls):
        high = (high + 0x2B3 + n) & ((1 << 25) - 1)
        length = 700 if n == 0 else 150
        ready_edge = low_edge + length
        case.event(6, low_edge, 0)
        case.event(6, ready_edge, 1)
        if kind == "restart":
            low = (rng.randrange(2) << 22) | (0x10000 * (n + 1)) | rng.randrange(0x1000)
            restarts[ready_edge + k - tm.DISPATCH_DELAY] = (high << 23) | low
        else:
            boundary = 0x40_0000 if kind == "half" else 0x80_0000
            restarts[low_edge + 4] = ((high << 23) + boundary - 116) & tm.MASK48
        low_edge = ready_edge + 90

    # Odd sample positions keep these records apart from the ones above after the full wrap
    while len(pin.words) < low_edge + 200:
        pin.word([2 * rng.randrange(1, 14) + 1])
        pin.idle()
    pin.idle(40)
    case.words = pin.words

    # Time base from TB_START + RELEASE_COUNT, with the restarts
    count = 0x1234_0000_0005 + 16
    for k in range(len(pin.words)):
        if k in restarts:
            count = restarts[k]
        elif k > 0:
            count = (count + 1) & tm.MASK48
        case.counts.append(count)
    case.event(5, 0)
    return case


def run_histogram_access(t, rng):
    case = Case("histogram_access", t)
    case.phase = 1500
    case.period_config = (0 << 8) | 4
    case.jitter_config = (128 << 8) | 3
    pin = Pin(rng)
    period_bin = tm.period_bin(128, case.period_config)
    jitter_bin = tm.jitter_bin(128, case.jitter_config)

    # Latency of each access while no hit arrives
    pin.idle(900)
    for n, (which, kind) in enumerate([(0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3)]):
        case.histogram_operation(40 + 40 * n, which, kind, jitter_bin if which else period_bin, True)
    case.histogram_operation(300, 1, 4, 0)

    # A rise at sample 8 and a fall at sample 24 in every word fill the record queue, after which
    # only the rising record of each word fits and both histograms take a hit on one bin every cycle
    start = len(pin.words)
    for _ in range(1450):
        pin.raw(0x00FF_FF00)
    sequence = [(0, 1), (0, 1), (0, 2), (0, 2), (0, 3), (0, 2), (0, 3), (0, 1), (0, 2),
                (1, 1), (1, 2), (1, 3), (1, 2), (1, 1)]
    edge = start + 60
    for which, kind in sequence:
        case.histogram_operation(edge, which, kind, jitter_bin if which else period_bin)
        edge += 40
    case.histogram_operation(edge, 1, 4, 0)
    edge += 600
    case.histogram_operation(edge, 1, 2, jitter_bin)
    case.histogram_operation(edge + 40, 1, 1, jitter_bin)
    case.histogram_operation(edge + 80, 0, 2, period_bin)

    # Reads of CLEAR and CLEAR_ALL return 0 and leave the bins and the address alone
    case.event(8, edge + 110, 0x13, 0)
    case.event(8, edge + 125, 0x14, 0)
    case.event(8, edge + 140, 0x10, (period_bin + 1) % 256)

    # Periods alternating between two bins every cycle. A read displaces a hit, and the take after it
    # finds a hit held, waits the longest wait, and drops the hit of the cycle in which it enters.
    alternation = len(pin.words)
    for n in range(200):
        pin.raw(0x00FF_FF00 if n % 2 == 0 else 0x0FFF_F000)
    case.histogram_operation(alternation + 40, 0, 1, tm.period_bin(112, case.period_config))
    case.histogram_operation(alternation + 80, 0, 2, tm.period_bin(144, case.period_config))
    pin.idle(150)

    # Longer alternation with a read right after a read, takes, clears and CLEAR_ALL of both histograms
    first = held_operations(case, pin)
    held_end = len(case.histogram_operations)

    # CLEAR_ALL of each histogram meeting rises that lane resets put into consecutive cycles, then
    # meeting a run of hits on one bin after a hit on another
    start_count = 0x0000_0A11_0000
    for which in (0, 1):
        lane_reset_run(case, pin, which, start_count)
    for which in (0, 1):
        joined_run(case, pin, which, start_count)
    case.words = pin.words
    case.counts = counts_from(start_count, len(pin.words))
    case.event(5, 0)
    check_held_operations(case, first, held_end)
    return case


def held_operations(case, pin):
    """Operations while both histograms take a hit in every cycle on two bins in turn.

    Lane words alternate 0x000F_FFF0 and 0x0FFF_F000. Each holds a pulse, so once the record queue is
    full only the rising record of a word fits, and the periods alternate between 40 and 24 samples.
    A read is followed by a second read of the same register, which finds the first one's hit still
    held. The operations after them alternate between entering at once and waiting for the held hit,
    and each one that enters after the longest wait drops a hit. Returns the index of the first read.
    """
    periods = (160, 96)
    period_bins = [tm.period_bin(p, case.period_config) for p in periods]
    jitter_bins = [tm.jitter_bin(p, case.jitter_config) for p in periods]
    first = len(case.histogram_operations)
    start = len(pin.words)
    for n in range(3100):
        pin.raw(0x000F_FFF0 if n % 2 == 0 else 0x0FFF_F000)
    sequence = [(0, 1, period_bins[0]), (0, 1, period_bins[0]), (0, 2, period_bins[0]), (0, 1, period_bins[1]),
                (0, 3, period_bins[1]), (0, 1, period_bins[1]), (0, 2, period_bins[1]), (1, 1, jitter_bins[0]),
                (1, 1, jitter_bins[0]), (1, 2, jitter_bins[1]), (1, 3, jitter_bins[0]), (1, 1, jitter_bins[1])]
    edge = start + 80
    for which, kind, target in sequence:
        case.histogram_operation(edge, which, kind, target)
        edge += 40
    for which in (0, 1):
        case.histogram_operation(edge, which, 4, 0)
        edge += 1100
        for target in (period_bins if which == 0 else jitter_bins):
            case.histogram_operation(edge, which, 1, target)
            edge += 40
    if edge > start + 3000:
        raise SystemExit("case %s: operations overrun the alternating words" % case.name)
    pin.idle(150)

    # Reads of both bins once the hits have stopped
    edge = len(pin.words) - 100
    for which, bins in ((0, period_bins), (1, jitter_bins)):
        for target in bins:
            case.histogram_operation(edge, which, 1, target)
            edge += 40
    pin.idle(100)
    return first


def check_held_operations(case, first, end):
    """The second read waits the longest wait and enters with a hit still held, and CLEAR_ALL waits too."""
    result = lane_expectation(case, "held")["result"]
    hits = {d.edge: d.period_bin for d in result.dispatches if d.period_bin != tm.NO_BIN}
    chosen = [j for j, op in enumerate(case.histogram_operations) if op[1] == 0]
    requests = [(case.histogram_operations[j][0] + ENTRY_OFFSET, OPERATION_KINDS[case.histogram_operations[j][2]],
                 case.histogram_operations[j][3]) for j in chosen]
    outcomes, _ = tm.run_histogram_unit(hits, requests)
    waits = [last - request[0] for j, request, (_, last, _) in zip(chosen, requests, outcomes) if first <= j < end]
    if waits[0] != 0 or waits[1] != tm.HISTOGRAM_WAIT or max(waits[2:]) < 256:
        raise SystemExit("case %s: period operations under alternating hits wait %s" % (case.name, waits))


class NotedUnit(tm.HistogramUnit):
    """The model's histogram unit, noting what each cycle did"""

    def __init__(self):
        super().__init__()
        self.notes = []

    def cycle(self, hit=None, operation=None):
        held, held_hits, dropped = self.held, self.held_hits, self.dropped
        entered, value = super().cycle(hit, operation)
        forced = entered and held is not None
        self.notes.append({
            "hit": hit,
            "held": held,
            "entered": entered,
            "forced": forced,
            "joined": forced and hit is not None and hit == held and held_hits == 1,
            "dropped": self.dropped > dropped,
        })
        return entered, value


def clear_all_notes(hits, ready):
    """What each cycle did while a CLEAR_ALL that may enter from cycle ready on met one histogram's hits.

    Each clear may enter from the cycle after the one before it, and no hit is held at first.
    """
    unit = NotedUnit()
    notes = {}
    target = 0
    cycle = ready
    while target < 256:
        unit.cycle(hits.get(cycle), ("clear", target))
        note = unit.notes[-1]
        note["target"] = target
        notes[cycle] = note
        if note["entered"]:
            target += 1
        cycle += 1
    return notes


def histogram_hits(result, which):
    """Bins hit in one histogram, by the tap edge of their record"""
    return {d.edge: d.jitter_bin if which else d.period_bin for d in result.dispatches if d.period_bin != tm.NO_BIN}


def model_so_far(case, pin, start_count):
    """Model result of the words written so far"""
    case.words = pin.words
    case.counts = counts_from(start_count, len(pin.words))
    return lane_expectation(case, "held")["result"]


def last_entry(case, result, index):
    """Cycle in which operation index enters last, as the case's outcomes have it"""
    which = case.histogram_operations[index][1]
    chosen = [j for j, op in enumerate(case.histogram_operations) if op[1] == which]
    requests = [(case.histogram_operations[j][0] + ENTRY_OFFSET, OPERATION_KINDS[case.histogram_operations[j][2]],
                 case.histogram_operations[j][3]) for j in chosen]
    outcomes, _ = tm.run_histogram_unit(histogram_hits(result, which), requests)
    return outcomes[chosen.index(index)][1]


def timed_clear_all(case, result, which, ready, notes):
    """Add a CLEAR_ALL that may enter from cycle ready on, checked against the notes of its search"""
    index = len(case.histogram_operations)
    case.histogram_operation(ready - ENTRY_OFFSET, which, 4, 0)
    last = last_entry(case, result, index)
    if last != max(cycle for cycle, note in notes.items() if note["entered"]):
        raise SystemExit("case %s: CLEAR_ALL of operation %d ends at %d, its notes disagree" % (case.name, index, last))
    return last


def read_bins(case, pin, which, bins, edge):
    """Reads of some bins of one histogram from an edge on, with idle words past the last"""
    for b in bins:
        case.histogram_operation(edge, which, 1, b)
        edge += 40
    while len(pin.words) < edge + 40:
        pin.idle()


def lane_reset_run(case, pin, which, start_count):
    """A CLEAR_ALL of one histogram meets rising records that two lane resets put into consecutive cycles.

    A burst of eight words of three edges backs the record queue up to 16 records, at the traffic
    envelope. The burst's last word A ends with a rise. After a lane reset the next marked word B holds
    one rise, and after a second lane reset the next marked word C starts with a rise. Invalid words give
    no boundary transition, so the rises of A, B and C leave in consecutive cycles. The CLEAR_ALL is
    timed so that a clear enters on the hit of A and the next one waits through the hits of B and C,
    after the clears of their bins.
    """
    quiet = len(pin.words)

    # Idle at the high level, so that the eighth word of the burst starts low, with A one word after a
    # marked word
    if not pin.level:
        pin.word([16])
    pin.idle(300)
    while len(pin.words) % 8 != 2:
        pin.idle()
    burst = len(pin.words)
    for _ in range(8):
        pin.word([4, 14, 24])
    a = len(pin.words) - 1
    b = a + 7
    c = b + 8

    # Words B and C each start low after idle words at the high level
    pin.idle(b - a - 1)
    pin.level = 0
    pin.word([16])
    pin.idle(c - b - 1)
    pin.level = 0
    pin.word([4, 14, 24])
    pin.idle(40)

    # Reset the lane after A and after B. At this lane phase a release six words after the reset's
    # word comes more than a period after the assertion, and lets the next marked word in.
    for assert_slot in (a, b):
        case.lane_resets.append((assert_slot, assert_slot + 6))
        case.event(1, assert_slot, 0)
        case.event(2, assert_slot + 6, 0)

    # Hold the words from the burst on to the traffic envelope, counting the records that the queue takes
    # or drops
    result = model_so_far(case, pin, start_count)
    taken = {}
    for d in result.dispatches:
        if d.count >= case.counts[burst]:
            taken[d.count] = taken.get(d.count, 0) + 1
    dropped = dict(result.drop_edges)
    level = 0
    for k in range(burst, len(pin.words)):
        level = max(level + taken.get(case.counts[k], 0) + dropped.get(k + tm.DISPATCH_DELAY, 0) - 1, 0)
        if level > 8 * (case.transitions - 1):
            raise SystemExit("case %s: word %d leaves the traffic envelope" % (case.name, k))

    # Find the rises of A, B and C at the tap
    rises = {}
    for d in result.dispatches:
        if not tm.is_marker(d.item) and d.item & 1:
            rises.setdefault(d.count, []).append(d.edge)
    run = [rises.get(case.counts[a], [None])[-1], rises.get(case.counts[b], [None])[0],
           rises.get(case.counts[c], [None])[0]]
    first = run[0]
    hits = histogram_hits(result, which)
    drops = [edge for edge, _ in result.drop_edges if edge >= burst]
    if None in run or run != [first, first + 1, first + 2] or any(edge not in hits for edge in run) or drops:
        raise SystemExit("case %s: rises of words %d, %d and %d at edges %s, record drops at %s" % (
            case.name, a, b, c, run, drops))
    length = 3
    while first + length in hits:
        length += 1

    # Time the CLEAR_ALL: a clear enters on the hit of A and the next waits through B and C, whose bins
    # are cleared already. A wait of one cycle would force that clear in on C's hit and drop it.
    run_bins = [hits[edge] for edge in run]
    for lead in range(1, 400):
        notes = clear_all_notes(hits, first - lead)
        if first + 2 not in notes or run_bins[2] == run_bins[1]:
            continue
        if (notes[first]["entered"] and notes[first]["hit"] is not None and not notes[first + 1]["entered"] and
                not notes[first + 2]["entered"] and notes[first + 1]["target"] > max(run_bins)):
            break
    else:
        raise SystemExit("case %s: no CLEAR_ALL of the %s histogram meets the run at edge %d" % (
            case.name, HISTOGRAM_NAMES[which], first))
    ready = first - lead
    if ready - ENTRY_OFFSET < quiet + 20:
        raise SystemExit("case %s: CLEAR_ALL at edge %d too close to the operations before" % (case.name, ready))
    waited = 0
    while not notes[first + 1 + waited]["entered"]:
        waited += 1
    dropped = sum(1 for note in notes.values() if note["dropped"])
    if dropped:
        raise SystemExit("case %s: CLEAR_ALL drops %d hits within the envelope" % (case.name, dropped))
    last = timed_clear_all(case, result, which, ready, notes)
    print("case %s: lane resets give a run of %d %s hits from edge %d on bins %s; the clear of bin %d waits %d "
          "cycles behind the hit of edge %d, none dropped" % (
              case.name, length, HISTOGRAM_NAMES[which], first, run_bins, notes[first + 1]["target"], waited, first))

    # Read the run's bins once the hits and the CLEAR_ALL are over
    read_bins(case, pin, which, sorted(set(run_bins)), max(last + 40, len(pin.words)))


def joined_run(case, pin, which, start_count):
    """A CLEAR_ALL of one histogram meets hits in every cycle on two bins in turn, one hit on a third bin and
    then a run on a fourth, so that a clear forced in after the longest wait takes the run's second hit
    into the held one.

    Each word holds a pulse, so once the record queue is full only the rising record of a word fits and
    every cycle brings a hit. Rises at samples 12 and 20 in turn give periods of 40 and 24 samples, a rise
    at sample 2 then 14 or 22 samples, and rises at sample 2 after it a run of 32-sample periods. The number
    of alternating words sets the cycle in which a clear is forced in, and is chosen so that this is the
    cycle of the run's second hit.
    """
    quiet = len(pin.words)
    if pin.level:
        pin.word([16])
    pin.idle(200)
    base = len(pin.words)

    # Clear the run's bins before the run, the jitter bins near the middle later
    lead = 30 if which == 0 else 150
    for count in range(40, 52):
        del pin.words[base:]
        for n in range(count):
            pin.raw(0x0FFF_F000 if n % 2 == 0 else 0x0FF0_0000)
        run_word = len(pin.words)
        for _ in range(24):
            pin.raw(0x0003_FFFC)
        pin.idle(40)

        # The run's first hit and the cycle before it
        result = model_so_far(case, pin, start_count)
        hits = histogram_hits(result, which)
        edges = {d.count: d.edge for d in result.dispatches if not tm.is_marker(d.item) and d.item & 1}
        start = edges.get(case.counts[run_word + 1])
        if start is None or edges.get(case.counts[run_word]) != start - 1 or start not in hits:
            raise SystemExit("case %s: the run's rises are not dispatched in consecutive cycles" % case.name)
        ready = min(edges[k] for k in edges if k >= case.counts[base]) - lead
        notes = clear_all_notes(hits, ready)
        run_bin = hits[start]
        joined = start + 1 in notes and notes[start + 1]["joined"]
        lost = sum(1 for note in notes.values() if note["dropped"] and note["hit"] == run_bin)
        if joined and not lost and notes[start]["target"] > max(run_bin, hits[start - 1]):
            break
    else:
        raise SystemExit("case %s: no forced clear of the %s histogram takes the run's second hit" % (
            case.name, HISTOGRAM_NAMES[which]))
    if ready - ENTRY_OFFSET < quiet + 20:
        raise SystemExit("case %s: CLEAR_ALL at edge %d too close to the operations before" % (case.name, ready))
    forced = sum(1 for note in notes.values() if note["forced"])
    dropped = sum(1 for note in notes.values() if note["dropped"])
    last = timed_clear_all(case, result, which, ready, notes)
    print("case %s: %d alternating words; %s CLEAR_ALL forced in %d times with %d hits dropped, and at edge %d "
          "with the run's hit on bin %d joining the held one after a hit on bin %d; no hit of the run dropped" % (
              case.name, count, HISTOGRAM_NAMES[which], forced, dropped, start + 1, run_bin, hits[start - 1]))

    # Read the run's bin and the bin before it once the hits and the CLEAR_ALL are over
    read_bins(case, pin, which, sorted({run_bin, hits[start - 1]}), max(last + 40, len(pin.words)))


def restart_pairs(case, pin, counts):
    """Pairs of count jumps two to six words apart while the record queue drains a backlog.

    Bursts of eight words with a rise at sample 5 and a fall at 19 back the queue up to eight records.
    The count jumps at a word across the burst and its drain, and jumps to the same count again two to
    six words later, as a restart pair that keeps TB_START does. Returns the pairs.
    """
    pairs = []
    base = len(pin.words)
    pin.idle(40)
    for number in range(48):
        burst = len(pin.words)
        for _ in range(8):
            pin.word([5, 19])
        pin.idle(24)
        offset = number % 16
        spacing = 2 + number % 5
        pairs.append((burst + offset, burst + offset + spacing, 0x0000_6600_0100 + 0x1000 * number))
    pin.idle(40)
    counts += counts_from(0x0000_0D33_0000, len(pin.words) - base)
    for first, second, count in pairs:
        counts[first:] = counts_from(count, len(pin.words) - first)
        counts[second:] = counts_from(count, len(pin.words) - second)
    return pairs


def check_restart_pairs(case, pairs):
    """Both markers of every pair leave in order, and no record is dropped."""
    result = lane_expectation(case, "held")["result"]
    if result.queue_drops:
        raise SystemExit("case %s: %d records dropped" % (case.name, result.queue_drops))
    waiting = 0
    for number, (first, second, count) in enumerate(pairs):
        upper = pairs[number + 1][0] if number + 1 < len(pairs) else len(case.words)
        edges = [d.edge for d in result.dispatches
                 if tm.is_marker(d.item) and d.count == count and first <= d.edge - tm.DISPATCH_DELAY + 1 < upper]
        if len(edges) != 2:
            raise SystemExit("case %s: the pair at words %d and %d gives markers at %s" % (case.name, first, second, edges))
        if edges[0] >= second + tm.DISPATCH_DELAY - 1:
            waiting += 1
    if waiting < 24:
        raise SystemExit("case %s: only %d pairs find the first marker waiting" % (case.name, waiting))
    print("case %s: %d restart pairs, %d with the second jump while the first marker waits" % (case.name, len(pairs),
                                                                                             waiting))

RUNS = [run_workload, run_latency, run_burst, run_histogram, run_wrap, run_backpressure, run_resets, run_bubbles,
        run_powerup, run_start_marker, run_owed_marker, run_histogram_access]


def main():
    parser = argparse.ArgumentParser(description="Write the partition bench cases from the reference model")
    parser.add_argument("--transitions", type=int, default=design_transitions())
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "channel"))
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = [run(args.transitions, rng) for run in RUNS]
    write_registers(args.out)
    for case in cases:
        exp = write_case(case, args.out)[0]
        print("case %-13s words %5d taps %5d items %5d drops %3d status %02x" % (
            case.name, len(case.words), len(exp["taps"]), len(exp["stream"]), exp["queue_drops"], exp["status"]))


if __name__ == "__main__":
    main()
