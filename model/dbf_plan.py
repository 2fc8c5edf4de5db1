"""Timed test plans for the chip-level testbench, with their expected results."""

import collections
import heapq
import itertools
import random

from dbf_model import (Chip, MASK32, CTRL, WIN_DELAY, WIN_LENGTH, GEOM, BANKS, STATUS, BIST,
                       COMB_EN, CORE_RESET, RX_RESET, RX_OVERFLOW, RECENTERED, WINDOW_OPEN,
                       sample_word, unpack_sample)

# times are integer picoseconds
P = 10_000
NS = 1_000
DRIVE = 3_000
SPI_SLOW = 100_000
SPI_FAST = 10_000
INF = float("inf")

# a word can launch no earlier than 7 cycles after its slot's nominal start, and lands by this after capture
LAT_HIGH = 40 * P
DEADLINE = 50 * P

# strobe detection, derived from the attachment rule for bit-times 4 to 7
DETECT_EARLY = 27 * P // 10
DETECT_LATE = 57 * P // 10

# March C- takes 10,240 operations, one a cycle, and done comes within this window after rst_n rises.
# The fail pin follows the first failing read within the run's overhead of about 60 cycles.
BIST_CYCLES = 10_300
BIST_DONE_EARLY = 10_240
BIST_DONE_LATE = 10_800
BIST_FAIL_SLACK = 60

# bench opcodes
OP_RST = 0x01
OP_BIST_MODE = 0x02
OP_PULSE = 0x03
OP_TILE = 0x04
OP_SEGMENT = 0x05
OP_RX_PERIOD = 0x06
OP_TEST_MODE = 0x07
OP_SPI = 0x10
OP_BARRIER = 0x20
OP_IRQ = 0x21
OP_MONITOR = 0x22
OP_LATENCY = 0x23
OP_FIGURE = 0x24
OP_FAULT = 0x25
OP_BIST_FAIL = 0x26
OP_END = 0x2F

FIGURES = {"peak_start_ns": 1, "peak_end_ns": 2, "cycles_per_sample": 3}

# output record flags
F_HEADER = 0x80
F_TRUNC = 0x40
F_FIRST = 0x20
G_PREFIX = 1
G_SUFFIX = 2


class PlanError(Exception):
    pass


# A stuck bit in one macro cell, removed at `until` (ns) if that is given. Macros are numbered as the
# BIST register's fail bits.
Fault = collections.namedtuple("Fault", "macro address bit value until")


def bist_first_read(fault):
    """March C- operation that first reads the stuck cell against its value.

    A cell stuck at 1 fails the r0 of the rising (r0, w1) element, and one stuck at 0 the r1 of the
    rising (r1, w0) element.
    """
    if fault.value:
        return 1024 + 2 * fault.address
    return 3 * 1024 + 2 * fault.address


class RxClock:
    """Rising edges of rx_clk: the first at the phase, then one period apart."""

    def __init__(self, phase, period):
        self.changes = [(0, phase, period)]

    def set_period(self, edge, period):
        self.changes.append((edge, self.time(edge), period))

    def time(self, edge):
        for index, start, period in reversed(self.changes):
            if edge >= index:
                return start + (edge - index) * period
        raise PlanError("edge %d before the first" % edge)

    def first_edge_after(self, t):
        index, start, period = self.changes[0]
        edge = max(0, (t - start) // period)
        while self.time(edge) > t and edge > 0:
            edge -= 1
        while self.time(edge) <= t:
            edge += 1
        return edge


class Xfer:
    """One SPI transfer as the bench drives it."""

    def __init__(self, start, write, addr, data, count, period, abort_bits):
        self.start = start
        self.write = write
        self.addr = addr
        self.data = [d & MASK32 for d in data]
        self.count = count
        self.period = period
        self.abort_bits = abort_bits
        self.nbits = abort_bits or 24 + 32 * count
        self.end = self.rise(self.nbits - 1) + period // 2 + 50 * NS
        self.expect = []
        self.preamble = False
        self.capture = False
        self.compare = False

    def rise(self, bit):
        return self.start + 50 * NS + bit * self.period

    def complete_words(self):
        return max(0, min(self.count, (self.nbits - 24) // 32))

    def word_last(self, word):
        return self.rise(24 + 32 * word + 31)

    def fetch_window(self, word):
        if word == 0:
            return self.rise(15), self.rise(23) + self.period // 2
        return self.rise(24 + 32 * (word - 1)), self.rise(24 + 32 * word - 1) + self.period // 2


class Run:
    """Builder of one bench run: stimuli in time order, then the expected results."""

    def __init__(self, name, slots, rx_phase, seed, rx_period=P):
        self.name = name
        self.slots = slots
        self.rx_phase = rx_phase
        self.rx_period = rx_period
        self.rx = RxClock(rx_phase, rx_period)
        self.rng = random.Random(seed)
        self.segments = []
        self.data = {}
        self.next_index = 0
        self.xfers = []
        self.events = []
        self.commands = []
        self.barriers = []
        self.irq_checks = []
        self.faults = []
        self.spi_free = 0
        self.rst_rise = 0
        self.end_time = None
        self.modulus = None
        self.pool = None
        self.preamble()

    def preamble(self):
        """Power-on resets, an empty transfer and the ID read, which the bench does itself."""
        for fall in (1 * NS, 201 * NS, 401 * NS):
            self.events.append((fall, "rst_fall", None))
            self.events.append((fall + 100 * NS, "rst_rise", None))
        self.rst_rise = 501 * NS
        self.spi_free = 801 * NS
        x = self.read(0x0000)
        x.preamble = True

    # receive stream

    def new_samples(self, count, amplitude=2047):
        rng = self.rng
        return [sample_word([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                             for _ in range(8)]) for _ in range(count)]

    def repeat_samples(self, modulus):
        """Reuse a pool of samples for long runs, so that the stimulus file stays small."""
        self.modulus = modulus
        self.pool = self.new_samples(modulus)

    def stream_edge(self, edge, count, amplitude=2047):
        """Send count samples with bit-time 0 of the first captured at rx edge `edge`."""
        first = self.next_index
        if self.pool is not None:
            words = [self.pool[(first + k) % self.modulus] for k in range(count)]
        else:
            words = self.new_samples(count, amplitude)
        for k, word in enumerate(words):
            self.data[first + k] = word
        self.segments.append((edge, first, count))
        self.next_index += count
        return list(range(first, first + count))

    def stream(self, t, count, amplitude=2047):
        return self.stream_edge(self.rx.first_edge_after(t), count, amplitude)

    def samples(self):
        """Complete samples as (index, capture edge); a new segment cuts the one before it."""
        ordered = sorted(self.segments)
        result = []
        for k, (edge, first, count) in enumerate(ordered):
            limit = ordered[k + 1][0] if k + 1 < len(ordered) else None
            for j in range(count):
                start = edge + 8 * j
                if limit is not None and start + 7 >= limit:
                    break
                result.append((first + j, start))
        return result

    def edge_of(self, index):
        for edge, first, count in self.segments:
            if first <= index < first + count:
                return edge + 8 * (index - first)
        raise PlanError("sample %d never sent" % index)

    def cap(self, index):
        return self.rx.time(self.edge_of(index))

    def end_of(self, index):
        """Time at which the sample's last bit-time has been captured."""
        return self.rx.time(self.edge_of(index) + 7)

    def start_rx(self, t):
        """Hold rx_clk low until t, keeping its phase to clk; its first rising edge is the first one after t."""
        if self.segments or len(self.rx.changes) > 1:
            raise PlanError("%s: rx_clk started after the stream" % self.name)
        self.rx_phase += max(0, t - self.rx_phase + self.rx_period - 1) // self.rx_period * self.rx_period
        self.rx = RxClock(self.rx_phase, self.rx_period)

    def set_rx_period(self, edge, period):
        self.rx.set_period(edge, period)
        self.command(0, OP_RX_PERIOD, edge, (period + 1) // 2, period // 2)

    # commands

    def command(self, t, op, a0=0, a1=0, a2=0, a3=0):
        self.commands.append((t, op, a0 & MASK32, a1 & MASK32, a2 & MASK32, a3 & MASK32))

    def spi(self, write, addr, data=None, count=None, at=None, period=SPI_SLOW, abort_bits=0, loose=False,
            capture=False, compare=False):
        data = list(data or [])
        count = len(data) if write else count
        earliest = max(self.spi_free, self.rst_rise + 100 * NS)
        start = earliest if at is None else at
        if start < earliest:
            raise PlanError("SPI transfer at %d before the bus is free at %d" % (start, earliest))
        x = Xfer(start, write, addr, data, count, period, abort_bits)
        x.loose = loose
        x.capture = capture
        x.compare = compare
        self.xfers.append(x)
        self.spi_free = x.end + 100 * NS
        return x

    def write(self, addr, data, **kw):
        return self.spi(True, addr, data if isinstance(data, list) else [data], **kw)

    def read(self, addr, count=1, **kw):
        return self.spi(False, addr, count=count, **kw)

    def pulse(self, index, wait=0.0, width=50 * NS):
        """Raise the pulse strobe in bit-time 5 of sample `index`, delayed by the slot wait."""
        t = self.rx.time(self.edge_of(index) + 5) + DRIVE + int(wait * P)
        return self.pulse_at(t, width)

    def pulse_at(self, t, width=50 * NS):
        self.events.append((t, "pulse", None))
        self.command(t, OP_PULSE, width)
        return t

    def tile(self, t, width=50 * NS):
        self.events.append((t, "tile", None))
        self.command(t, OP_TILE, width)
        return t

    def rst_low(self, t):
        self.events.append((t, "rst_fall", None))
        self.command(t, OP_RST, 0)

    def rst_high(self, t):
        self.events.append((t, "rst_rise", None))
        self.command(t, OP_RST, 1)
        self.rst_rise = t

    def reset_pulse(self, t, width=100 * NS):
        self.rst_low(t)
        self.rst_high(t + width)
        return t + width

    def bist_mode(self, t, value):
        self.events.append((t, "bist_mode", value))
        self.command(t, OP_BIST_MODE, value)

    def test_mode(self, t, test, scan=0):
        self.events.append((t, "test_mode", test))
        self.command(t, OP_TEST_MODE, test | scan << 1)

    def monitor(self, t, mode, done_min=0, done_max=0, fail=None):
        self.command(t, OP_MONITOR, mode, done_min // NS, done_max // NS)
        if fail is not None:
            self.command(t + 1, OP_BIST_FAIL, fail[0] // NS, fail[1] // NS)

    def fault(self, macro, address, bit, value, until=None):
        """A stuck bit for the whole run, or until a time in ns; the bench checks its plusarg."""
        if macro >= 6 + self.slots or address >= (256 if macro in (4, 5) else 1024):
            raise PlanError("%s: no cell %d in macro %d" % (self.name, address, macro))
        fault = Fault(macro, address, bit, value, until)
        self.command(0, OP_FAULT, len(self.faults), macro, address << 8 | bit << 1 | value, until or 0)
        self.faults.append(fault)
        return fault

    def bist_fail_window(self, rise):
        """Times at which the fail pin may first rise in a BIST run released at `rise`."""
        reads = [bist_first_read(f) for f in self.faults if f.until is None or f.until * NS > rise]
        if not reads:
            return None
        return rise + min(reads) * P, rise + (min(reads) + BIST_FAIL_SLACK) * P

    def drift(self, t, bound_cycles):
        self.command(t, OP_LATENCY, 1, int(bound_cycles * P))

    def barrier(self, t):
        self.barriers.append(t)
        self.command(t, OP_BARRIER, len(self.barriers) - 1)

    def check_irq(self, t):
        self.irq_checks.append(t)

    def figure(self, t, name, value):
        self.command(t, OP_FIGURE, FIGURES[name], value)

    def end(self, t):
        self.barrier(t)
        self.end_time = t
        self.command(t + 1, OP_END)

    # expected results

    def build(self):
        base = Simulation(self, {}).execute()
        keys = sorted(base.variant_candidates)
        if keys:
            results = []
            ranges = [range(len(base.variant_candidates[k])) for k in keys]
            for combo in itertools.product(*ranges):
                choice = {k: base.variant_candidates[k][c] for k, c in zip(keys, combo)}
                results.append(Simulation(self, choice).execute())
        else:
            results = [base]
        for x in self.xfers:
            if x.write:
                continue
            if x.capture or x.compare:
                # words left by a BIST run cut short: each all zeros or all ones, the same in every slot
                x.expect = [(0, MASK32, MASK32)] * x.count
                continue
            x.expect = []
            for w in range(x.count):
                outcomes = [r.read_expect.get((id(x), w), (0, 0, None)) for r in results]
                mask = MASK32
                for value, m, alt in outcomes:
                    mask &= m
                values = set()
                for value, m, alt in outcomes:
                    values.add(value & mask)
                    if alt is not None:
                        values.add(alt & mask)
                values = sorted(values)
                if len(values) > 2:
                    raise PlanError("read of 0x%04x has more than two outcomes" % (x.addr + w))
                if mask == 0 and not x.loose and w < x.complete_words():
                    raise PlanError("%s: read of 0x%04x at %d checks nothing" % (self.name, x.addr + w, x.start))
                x.expect.append((values[0], mask, values[-1]))
        self.irq_expect = results[0].irq_expect
        for r in results[1:]:
            if r.irq_expect != self.irq_expect:
                raise PlanError("irq check differs between variants")
        self.results = results
        return results


class Simulation:
    """One pass of a run through the chip model in time order."""

    def __init__(self, run, choice, faults=True):
        self.run = run
        self.choice = choice
        self.faults = run.faults if faults else []
        self.chip = Chip(run.slots)
        self.variant_candidates = {}
        self.queue = []
        self.counter = itertools.count()
        self.fifo = []
        self.core_free = 0
        self.core_blocked = 0
        self.rst_is_low = False
        self.rx_resets = []
        self.release_windows = []
        self.pending_strobe = None
        self.last_slot = -INF
        self.chain_start = None
        self.slot_log = []
        self.words = []
        self.status_changes = []
        self.banks_changes = []
        self.irq_changes = []
        self.swaps = []
        self.windows_open = []
        self.open_since = None
        self.read_expect = {}
        self.read_windows = {}
        self.write_log = []
        self.tile_log = []
        self.cuts = []
        self.bist_span = None
        self.bist_spans = []
        self.bist_changes = []
        self.maybe = {}
        self.unknown_history = False
        self.overflow_unsure = None
        self.overflow_sure = None
        self.drops = 0

    def push(self, t, kind, payload=None):
        heapq.heappush(self.queue, (t, next(self.counter), kind, payload))

    def prepare(self):
        run = self.run
        falls = sorted(t for t, kind, _ in run.events if kind == "rst_fall")
        rises = sorted(t for t, kind, _ in run.events if kind == "rst_rise")
        self.ignored = {}
        for x in run.xfers:
            ignored = None
            for fall in falls:
                if x.start <= fall < x.end:
                    ignored = fall
                    break
            for fall in falls:
                later = [r for r in rises if r > fall]
                if later and fall <= x.start < later[0] + 100 * NS:
                    ignored = x.start
            self.ignored[id(x)] = ignored
        timeline = [(f, None, None) for f in falls]
        for x in run.xfers:
            if not x.write:
                continue
            for w in range(x.complete_words()):
                last = x.word_last(w)
                ignored = self.ignored[id(x)]
                if x.addr + w == CTRL and (ignored is None or last + 10 * P < ignored):
                    timeline.append((last, x.data[w], (id(x), w)))
        value = 0
        self.ctrl_changes = []
        for t, data, key in sorted(timeline, key=lambda item: item[0]):
            if data is None:
                value = 0
                continue
            self.ctrl_changes.append((t, t + 10 * P, value, data & 7, key))
            value = data & 7

    def execute(self):
        run = self.run
        self.prepare()
        for index, edge in run.samples():
            c = run.rx.time(edge)
            self.push(c + 9 * P, "fifo_write", (index, c))
        for x in run.xfers:
            ignored = self.ignored[id(x)]
            for w in range(x.complete_words()):
                if x.write:
                    last = x.word_last(w)
                    if ignored is not None and last <= ignored <= last + 10 * P:
                        self.push(last, "maybe_write", (x, w))
                        continue
                    t = last + 5 * P
                    key = (id(x), w)
                    if key in self.choice:
                        t = self.choice[key]
                    self.push(t, "spi_write", (x, w))
                else:
                    self.push(x.fetch_window(w)[1], "spi_read", (x, w))
        for t, kind, value in run.events:
            if kind == "pulse":
                self.push(t + (DETECT_EARLY + DETECT_LATE) // 2, "pulse_det", t)
            elif kind == "tile":
                self.push(t + (DETECT_EARLY + DETECT_LATE) // 2, "tile_det", t)
            else:
                self.push(t, kind, value)
        while self.queue:
            t, _, kind, payload = heapq.heappop(self.queue)
            self.chip.faults = [(f.macro, f.address, f.bit, f.value) for f in self.faults
                                if f.until is None or t < f.until * NS]
            getattr(self, "on_" + kind)(t, payload)
        self.finish()
        return self

    # bookkeeping

    def state(self):
        return self.chip.status, self.chip.banks(), self.chip.irq()

    def track(self, before, early, late):
        status, banks, irq = self.state()
        if status != before[0]:
            self.status_changes.append((early, late, before[0] ^ status))
        if banks != before[1]:
            self.banks_changes.append((early, late, before[1] ^ banks))
        if irq != before[2]:
            self.irq_changes.append((early, late, irq))

    # receive side and slots

    def rx_lost(self, c):
        for start, end_early, end_late in self.rx_resets:
            if c + 9 * P < start:
                continue
            if end_early is None or c < end_early:
                return True
            if c < end_late:
                raise PlanError("%s: sample captured at %d while a receive reset ends" % (self.run.name, c))
        return False

    def on_fifo_write(self, t, payload):
        index, c = payload
        if self.rx_lost(c):
            return
        visible = c + 13 * P + P // 2
        for early, late in self.release_windows:
            if early <= visible <= late:
                raise PlanError("%s: sample %d arrives at %d as the core reset ends" % (self.run.name, index, visible))
        if self.core_blocked:
            return
        occupancy = len(self.fifo)
        if occupancy >= 3 and self.overflow_unsure is None:
            self.overflow_unsure = t
            self.unknown_history = True
        if occupancy >= 4:
            # the second nominal drop is one word beyond any timing error, so the overflow is certain
            self.drops += 1
            if self.drops >= 2 and self.overflow_sure is None:
                self.overflow_sure = t
                before = self.state()
                self.chip.status |= RX_OVERFLOW
                self.track(before, self.overflow_unsure, t)
            return
        self.fifo.append((visible, index, c))
        self.push(visible, "visible", None)

    def on_visible(self, t, payload):
        self.try_slot(t)

    def on_core_free(self, t, payload):
        self.try_slot(t)

    def on_core_unblock(self, t, payload):
        self.core_blocked &= ~payload
        self.try_slot(t)

    def try_slot(self, t):
        if self.core_blocked or t < self.core_free or not self.fifo:
            return
        visible, index, c = self.fifo[0]
        if visible > t:
            return
        self.fifo.pop(0)
        self.start_slot(t, visible, index, c)

    def comb_en_at(self, s):
        """COMB_EN at a slot start, or None when a CTRL write may land on either side of it."""
        for early, late, before, after, key in self.ctrl_changes:
            if early - P <= s <= late + P and (before ^ after) & COMB_EN:
                return None
        return self.chip.ctrl & COMB_EN

    def comb_en_final(self, s):
        for early, late, before, after, key in self.ctrl_changes:
            if early - P <= s <= late + P and (before ^ after) & COMB_EN:
                return after & COMB_EN
        raise PlanError("no CTRL write near %d" % s)

    def start_slot(self, s, visible, index, c):
        chip = self.chip
        strobe = False
        if self.pending_strobe is not None:
            pin = self.pending_strobe
            if s <= pin + DETECT_LATE + P // 2:
                raise PlanError("%s: slot at %d too near the strobe at %d" % (self.run.name, s, pin))
            if self.last_slot >= pin + DETECT_EARLY - P // 2:
                raise PlanError("%s: strobe at %d too near the slot at %d" % (self.run.name, pin, self.last_slot))
            strobe = True
            self.pending_strobe = None
        comb_en = self.comb_en_at(s)
        unsure = comb_en is None
        before = self.state()
        active = (chip.dem_active, chip.ang_active)
        saturated = chip.status & 0x20
        r, word, accepted = chip.slot(unpack_sample(self.run.data[index]), strobe, 1 if unsure else comb_en)
        if accepted:
            if (chip.dem_active, chip.ang_active) != active:
                self.swaps.append(s)
            wait = (s - visible) / P
            if 1.0 < wait < 3.5 and not self.exact_wait(wait):
                raise PlanError("%s: wait of %.2f cycles at the strobe at %d" % (self.run.name, wait, s))
            if wait >= 3.5:
                chip.status |= RECENTERED
                self.push(s + 8 * P, "flush", s + 8 * P)
        if unsure and (chip.status & 0x20) != saturated:
            raise PlanError("%s: saturation next to a COMB_EN change at %d" % (self.run.name, s))
        self.track(before, s, s + 30 * P)
        if s == visible:
            self.chain_start = c if self.core_free <= visible - P else None
        self.last_slot = s
        self.slot_log.append((s, accepted, r is not None))
        if r is not None and self.open_since is None:
            self.open_since = s
        if chip.window is None and self.open_since is not None:
            self.windows_open.append((self.open_since, s + 8 * P))
            self.open_since = None
        if word is not None:
            if self.unknown_history:
                raise PlanError("%s: output at %d after a possible overflow" % (self.run.name, s))
            self.words.append({"index": index, "word": word, "cap": c, "slot": s, "r": r,
                               "unsure": unsure, "group": None, "trunc": False})
        self.core_free = s + 8 * P
        self.push(s + 8 * P, "core_free", None)

    def exact_wait(self, wait):
        """True for a wait of exactly 2 cycles, which is not re-centered.

        The wait is exact when the busy slots since an idle start have gained exactly two cycles on their
        words, so that the word is captured at the same phase as the first one, and that phase is clear of
        the clk edge.
        """
        if wait != 2.0 or self.chain_start is None:
            return False
        return 2 * NS <= (self.chain_start - P // 2) % P <= 8 * NS

    def on_flush(self, t, limit):
        kept = []
        for visible, index, c in self.fifo:
            if abs(visible - limit) < 3 * P // 2:
                raise PlanError("%s: word visible at %d next to the flush at %d" % (self.run.name, visible, limit))
            if visible > limit:
                kept.append((visible, index, c))
        self.fifo = kept

    # strobes

    def on_pulse_det(self, t, pin):
        if self.rst_is_low or self.core_blocked & 2:
            raise PlanError("%s: pulse strobe at %d during rst_n" % (self.run.name, pin))
        for early, late, before, after, key in self.ctrl_changes:
            if (before ^ after) & CORE_RESET and early - 6 * P <= pin <= late + P:
                raise PlanError("%s: pulse strobe at %d next to a CORE_RESET change" % (self.run.name, pin))
        if self.core_blocked:
            return
        for start, end_early, end_late in self.rx_resets:
            if pin + 3 * P >= start and (end_late is None or pin <= end_late + 3 * P):
                raise PlanError("%s: pulse strobe at %d during a receive reset" % (self.run.name, pin))
        if self.pending_strobe is not None:
            raise PlanError("%s: two pulse strobes on one slot at %d" % (self.run.name, pin))
        self.pending_strobe = pin

    def on_tile_det(self, t, pin):
        before = self.state()
        self.chip.tile_strobe()
        self.track(before, pin + DETECT_EARLY, pin + DETECT_LATE)
        self.tile_log.append(pin)

    # SPI

    def on_spi_write(self, t, payload):
        x, w = payload
        chip = self.chip
        last = x.word_last(w)
        ignored = self.ignored[id(x)]
        if ignored is not None and last >= ignored:
            return
        addr = x.addr + w
        before = self.state()
        ctrl = chip.ctrl
        self.maybe.pop(addr, None)
        chip.write(addr, x.data[w])
        self.write_log.append((addr, last, last + 10 * P))
        self.track(before, last, last + 10 * P)
        if addr == CTRL:
            self.ctrl_effects(t, last, ctrl, chip.ctrl, (id(x), w))

    def on_maybe_write(self, t, payload):
        """A word completed just before rst_n fell: it may or may not be performed."""
        x, w = payload
        addr = x.addr + w
        if addr >= 0x1000 and self.chip.writable(addr):
            value, mask, error = self.chip.peek(addr)
            if mask != MASK32:
                raise PlanError("%s: uncertain write over an unloaded word 0x%04x" % (self.run.name, addr))
            self.maybe[addr] = (value, x.data[w])

    def ctrl_effects(self, t, last, before, after, key):
        chip = self.chip
        rising = after & ~before
        falling = before & ~after
        if rising & CORE_RESET:
            chip.core_reset()
            self.core_blocked |= 1
            self.fifo = []
            self.cuts.append((last, last + 10 * P))
            self.close_window(t)
        if falling & CORE_RESET:
            self.release_windows.append((last - P, last + 11 * P))
            self.push(t, "core_unblock", 1)
        if rising & RX_RESET:
            if key not in self.choice and not after & CORE_RESET:
                points = [last - P]
                for index, edge in self.run.samples():
                    visible = self.run.rx.time(edge) + 13 * P + P // 2
                    if last - P <= visible <= last + 11 * P:
                        points.append(visible + P // 2)
                self.variant_candidates[key] = points
            self.fifo = []
            self.rx_resets.append((t, None, None))
        if falling & RX_RESET:
            for k, (start, early, late) in enumerate(self.rx_resets):
                if early is None:
                    self.rx_resets[k] = (start, last, last + 13 * P)

    def close_window(self, t):
        if self.open_since is not None:
            self.windows_open.append((self.open_since, t))
            self.open_since = None

    def on_spi_read(self, t, payload):
        x, w = payload
        key = (id(x), w)
        opening, closing = x.fetch_window(w)
        ignored = self.ignored[id(x)]
        if ignored is not None and closing >= ignored:
            self.read_expect[key] = (0, 0, None)
            return
        addr = x.addr + w
        before = self.state()
        value, mask = self.chip.read(addr)
        alt = None
        if addr in self.maybe:
            value, alt = self.maybe[addr]
        self.read_expect[key] = (value, mask, alt)
        self.read_windows[key] = (addr, opening, closing)
        self.track(before, opening, closing + x.period)

    # resets and modes

    def on_rst_fall(self, t, payload):
        if self.bist_span and self.bist_span[1] is None:
            self.cut_bist(t)
        if self.pending_strobe is not None:
            raise PlanError("%s: reset next to a pulse strobe" % self.run.name)
        before = self.state()
        self.rst_is_low = True
        self.chip.reset()
        self.track(before, t, t)
        self.fifo = []
        self.core_blocked = 2
        self.rx_resets.append((t, None, None))
        self.cuts.append((t, t))
        self.close_window(t)

    def on_rst_rise(self, t, payload):
        self.rst_is_low = False
        # the receive reset ends on rx_clk edges, so a stopped rx_clk holds it
        release = max(t, self.run.rx.time(0))
        for k, (start, early, late) in enumerate(self.rx_resets):
            if early is None:
                self.rx_resets[k] = (start, release, release + 3 * P)
        self.push(t + 3 * P, "core_unblock", 2)
        chip = self.chip
        if chip.bist_mode:
            self.bist_span = [t + 3 * P, None, t]
            self.bist_spans.append(self.bist_span)
            chip.bist = 0
            for f in self.faults:
                if f.until is not None and f.until * NS <= t:
                    continue
                if f.until is not None and f.until * NS < t + BIST_DONE_LATE * P:
                    raise PlanError("%s: a fault is removed during a BIST run" % self.run.name)
                early = t + bist_first_read(f) * P
                self.push(early + BIST_FAIL_SLACK * P, "bist_detect", (t + 3 * P, early, f.macro))
            for bank in chip.dem:
                bank[:] = [None] * 4096
            for bank in chip.ang:
                bank[:] = [None] * 256
            for table in chip.wgt:
                table[:] = [None] * 1024
            self.push(t + BIST_CYCLES * P, "bist_done", t + 3 * P)

    def on_bist_done(self, t, payload):
        if self.bist_span is None or self.bist_span[0] != payload:
            return
        self.chip.bist_run()
        self.bist_span[1] = t

    def on_bist_detect(self, t, payload):
        start, early, macro = payload
        if self.bist_span is None or self.bist_span[0] != start:
            return
        before = self.chip.bist
        self.chip.bist |= 2 | 1 << (16 + macro)
        self.bist_changes.append((early, t, before ^ self.chip.bist))

    def cut_bist(self, t):
        """rst_n in a BIST run: the results stay cleared, and the tables hold what March C- had written.

        Weights are checked slot against slot by the bench. The angle macros hold ones if the cut falls in
        the second element beyond address 255, and the DEM words, whose macro addresses are not given,
        are left open.
        """
        operations = (t - self.bist_span[0]) // P
        if not 1024 + 2 * 300 <= operations <= 1024 + 2 * 1000:
            raise PlanError("%s: BIST cut outside the rising w1 element" % self.run.name)
        if self.faults:
            raise PlanError("%s: a cut BIST run with stuck bits" % self.run.name)
        for bank in self.chip.ang:
            bank[:] = [MASK32] * 256
        for bank in self.chip.dem:
            bank[:] = [None] * 4096
        for table in self.chip.wgt:
            table[:] = [None] * 1024
        self.chip.bist = 0
        self.bist_spans.remove(self.bist_span)
        self.bist_span = None

    def on_test_mode(self, t, value):
        if not self.rst_is_low:
            raise PlanError("%s: test_mode changed while rst_n is high" % self.run.name)

    def on_bist_mode(self, t, value):
        if not self.rst_is_low:
            raise PlanError("%s: bist_mode changed while rst_n is high" % self.run.name)
        self.chip.bist_mode = value

    # results

    def finish(self):
        if self.pending_strobe is not None:
            raise PlanError("%s: strobe at %d never attached" % (self.run.name, self.pending_strobe))
        if self.open_since is not None:
            self.windows_open.append((self.open_since, None))
        if self.overflow_unsure is not None and self.overflow_sure is None:
            self.status_changes.append((self.overflow_unsure, INF, RX_OVERFLOW))
            self.irq_changes.append((self.overflow_unsure, INF, None))
        self.check_writes()
        self.apply_cuts()
        self.apply_comb_groups()
        self.assign_barriers()
        self.finish_reads()
        self.irq_expect = {t: self.irq_at(t) for t in self.run.irq_checks}

    def check_writes(self):
        name = self.run.name
        for addr, early, late in self.write_log:
            for s, accepted, in_window in self.slot_log:
                near_strobe = accepted is not None and early - 2 * P <= s <= late + 2 * P
                if near_strobe and (addr in (WIN_DELAY, WIN_LENGTH, BANKS) or 0x1000 <= addr < 0x2200):
                    raise PlanError("%s: write of 0x%04x at %d next to a strobe slot" % (name, addr, early))
                if addr == GEOM and in_window and early - 17 * P <= s <= late + 9 * P:
                    raise PlanError("%s: GEOM write at %d next to a window slot" % (name, early))
        for pin in self.tile_log:
            for s, accepted, in_window in self.slot_log:
                if accepted and abs(s - pin - 4 * P) < 5 * P:
                    raise PlanError("%s: tile strobe at %d next to an accepted strobe" % (name, pin))

    def apply_cuts(self):
        kept = []
        for word in self.words:
            drop = False
            for k, (early, late) in enumerate(self.cuts):
                if word["slot"] > late + P:
                    continue
                if word["cap"] + LAT_HIGH + 8 * P <= early:
                    continue
                if word["slot"] + 7 * P < late:
                    word["group"] = ("cut", k)
                    word["trunc"] = True
                else:
                    drop = True
            if not drop:
                kept.append(word)
        self.words = kept

    def apply_comb_groups(self):
        previous = None
        for n, word in enumerate(self.words):
            if word["unsure"]:
                if word["group"] is not None:
                    raise PlanError("%s: COMB_EN change next to a reset" % self.run.name)
                same = previous is not None and previous["unsure"] and previous["index"] == word["index"] - 1
                key = previous["group"][1] if same else n
                word["group"] = ("comb_on" if self.comb_en_final(word["slot"]) else "comb_off", key)
            previous = word

    def assign_barriers(self):
        barriers = self.run.barriers
        for word in self.words:
            deadline = word["cap"] + DEADLINE
            ids = [k for k, b in enumerate(barriers) if b >= deadline]
            if not ids:
                raise PlanError("%s: output of sample %d after the last barrier" % (self.run.name, word["index"]))
            word["barrier"] = ids[0]

    def changed_bits(self, changes, opening, closing):
        bits = 0
        for early, late, diff in changes:
            if late >= opening and early <= closing:
                bits |= diff
        return bits

    def window_open_at(self, opening, closing):
        margin = 25 * P
        state = 0
        for start, end in self.windows_open:
            end = INF if end is None else end
            if start - margin <= closing and end + margin >= opening:
                if start + margin <= opening and end - margin >= closing:
                    state = 1
                else:
                    return None
        return state

    def finish_reads(self):
        for key, (addr, opening, closing) in self.read_windows.items():
            value, mask, alt = self.read_expect[key]
            if addr == STATUS:
                mask &= ~self.changed_bits(self.status_changes, opening, closing)
                openness = self.window_open_at(opening, closing)
                if openness is None:
                    mask &= ~WINDOW_OPEN
                else:
                    value = (value & ~WINDOW_OPEN) | (WINDOW_OPEN if openness else 0)
            elif addr == BANKS:
                mask &= ~self.changed_bits(self.banks_changes, opening, closing)
            elif addr == BIST:
                mask &= ~self.changed_bits(self.bist_changes, opening, closing)
                for start, done, rise in self.bist_spans:
                    late = INF if done is None else rise + BIST_DONE_LATE * P
                    if opening <= late and closing >= rise + BIST_DONE_EARLY * P:
                        mask &= ~1
            elif 0x1000 <= addr < 0x2200:
                for s in self.swaps:
                    if opening - 3 * P <= s <= closing + 3 * P:
                        mask = 0
            self.read_expect[key] = (value & mask, mask, None if alt is None else alt & mask)

    def irq_at(self, t):
        value = 0
        for early, late, irq in sorted(self.irq_changes, key=lambda change: change[:2]):
            if early - 5 * P <= t <= late + 5 * P:
                raise PlanError("%s: irq check at %d next to a status change" % (self.run.name, t))
            if late < t:
                value = irq
        return value
