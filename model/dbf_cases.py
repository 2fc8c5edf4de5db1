"""Generate the testbench plans in tests/cases from the reference model.

Usage: python3 model/dbf_cases.py [run ...]
"""

import collections
import os
import random
import sys

from dbf_model import (Chip, MASK32, RX_OVERFLOW, ID, CTRL, WIN_DELAY, WIN_LENGTH, GEOM, BANKS, STATUS, IRQ_MASK, BIST,
                       DEM_BASE, ANG_BASE, WGT_BASE, COMB_EN, CORE_RESET, RX_RESET, ANG_MACRO, WGT_MACRO, weight_word)
from dbf_plan import (Run, Simulation, PlanError, P, NS, SPI_SLOW, SPI_FAST, DEADLINE, BIST_DONE_EARLY,
                      BIST_DONE_LATE, OP_SEGMENT, OP_RX_PERIOD, OP_SPI, OP_IRQ, OP_FAULT, F_HEADER, F_TRUNC, F_FIRST,
                      G_PREFIX, G_SUFFIX)

COMMAND = "python3 model/dbf_cases.py"
SLOT_CHOICES = (3, 4, 5)
PLAN_START = 6_700 * NS
FAULT_END_NS = 600_000


def geom(dem_shift, post_shift, out_shift):
    return dem_shift | post_shift << 4 | out_shift << 8


class Tables:
    """Table contents of one run, independent of the number of slots."""

    def __init__(self, seed):
        self.rng = random.Random(seed * 7919 + 17)
        rng = self.rng
        self.weights = [[weight_word(rng.randint(-2047, 2047), rng.randint(-2047, 2047), rng.randint(0, 255))
                         for _ in range(1024)] for _ in range(5)]

    def terrain(self, count, level=0, roughness=400, low=-32768, high=32767):
        heights = []
        h = level
        for _ in range(count + (count & 1)):
            h = min(max(h + self.rng.randint(-roughness, roughness), low), high)
            heights.append(h)
        return heights

    def angles(self, count, start, step, slope_range):
        words = []
        for p in range(count):
            base = min(max(start + p * step + self.rng.randint(-step // 4, step // 4) if step else start, 0), 65535)
            slope = self.rng.randint(-slope_range, slope_range)
            words.append((slope & 0xFFFF) << 16 | base)
        return words


def dem_words(heights):
    return [(heights[2 * j + 1] & 0xFFFF) << 16 | (heights[2 * j] & 0xFFFF) for j in range(len(heights) // 2)]


def geometry_chip(heights, angle_words, geom_value):
    chip = Chip(4)
    for i, h in enumerate(heights):
        chip.dem[0][i] = h
    for p, w in enumerate(angle_words):
        chip.ang[0][p] = w
    chip.geom = geom_value
    return chip


def bins_used(heights, angle_words, geom_value, length):
    chip = geometry_chip(heights, angle_words, geom_value)
    return sorted({chip.geometry(r)[0] for r in range(length)})


def angle_span(heights, angle_words, geom_value, length):
    """Lowest and highest angle before clamping."""
    chip = geometry_chip(heights, angle_words, geom_value)
    sums = [chip.angle_sum(r) for r in range(length)]
    return min(sums), max(sums)


def load_weights(run, tables, bins, period=SPI_FAST, at=None):
    low, high = min(bins), max(bins)
    for k in range(5):
        words = tables.weights[k][8 * low:8 * (high + 1)]
        run.write(WGT_BASE + 0x400 * k + 8 * low, words, period=period, at=at)
        at = None


def setup(run, tables, heights, angle_words, bins, registers, at=PLAN_START, period=SPI_FAST):
    """Load bank B and the weights, write the registers from CTRL on, and mark both banks ready.

    The first accepted pulse strobe then makes bank B active.
    """
    # bulk loads run spi_sclk at 100 MHz, ten times the specified rate, to keep the runs short;
    # every other transfer runs at 10 MHz
    run.write(DEM_BASE[1], dem_words(heights), period=period, at=at)
    run.write(ANG_BASE[1], angle_words, period=period)
    load_weights(run, tables, bins, period=period)
    run.write(CTRL, registers[:4] + [3] + registers[4:])
    return run.tile(run.spi_free)


def index_after(run, t):
    """First stream sample whose bit-time 0 is captured after t."""
    best = None
    for index, edge in run.samples():
        if run.rx.time(edge) > t and (best is None or index < best):
            best = index
    if best is None:
        raise PlanError("no sample after %d" % t)
    return best


def window(run, index, delay, length):
    """Strobe on sample `index`; return the last sample of the window (or of its delay)."""
    run.pulse(index)
    return index + max(delay, 2) + length - 1


# runs

def phase_run(name, phase_ps, seed):
    """Frequency lock at one rx_clk phase: several windows and settings, latency constant."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        tables = Tables(seed)
        heights = tables.terrain(300, level=1500, roughness=300)
        angle_words = tables.angles(256, 0x6800, 24, 900)
        configs = [
            (2, 40, geom(2, 3, 11)),
            (7, 24, geom(0, 12, 7)),
            (3, 1, geom(7, 0, 0)),
            (0, 12, geom(1, 1, 20)),
            (5, 0, geom(2, 3, 11)),
            (2, 33, geom(3, 2, 10)),
            (2, 30, geom(3, 2, 2)),
            (3, 30, geom(2, 1, 1)),
        ]
        quiet = len(configs) - 2
        bins = sorted(set().union(*[bins_used(heights, angle_words, g, length) for _, length, g in configs]))
        delay, length, g = configs[0]
        setup(run, tables, heights, angle_words, bins, [COMB_EN, delay, length, g, 0x3F, 0x20])
        stream_start = run.spi_free
        samples = run.stream(stream_start, 1400)
        index = index_after(run, run.spi_free) + 10
        for k, (delay, length, g) in enumerate(configs):
            last = window(run, index, delay, length)
            after = run.end_of(last) + 20 * P
            run.barrier(run.cap(last) + DEADLINE + P)
            if k + 1 < len(configs):
                delay, length, g = configs[k + 1]
                run.write(WIN_DELAY, [delay, length, g], at=max(after, run.spi_free))
                index = index_after(run, run.spi_free) + 3
                if k + 1 == quiet:
                    # small samples, so that rounding meets exact halves; the new frame cuts a word
                    start = run.rx.time(run.edge_of(index) + 3)
                    index = run.stream(start, 600, amplitude=6)[10]
        run.read(STATUS)
        run.check_irq(run.spi_free)
        run.read(BANKS)
        run.write(STATUS, 0x3F)
        run.read(STATUS)
        run.check_irq(run.spi_free)
        run.end(run.spi_free)
        return run

    return build


def workload_run(name, phase_ps, seed):
    """Peak workload: back-to-back windows sweeping all 128 bins while bank A refills over SPI."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        tables = Tables(seed)
        run.repeat_samples(2048)
        # a post spans 16 samples and one bin, so the sweep reads 130 posts of each angle bank
        posts = 130
        interval = 16 * posts + 4
        delay, length = 2, interval - 4
        g = geom(6, 4, 11)
        heights_b = tables.terrain((length >> 6) + 4, level=0, roughness=1500)
        heights_a = tables.terrain((length >> 6) + 4, level=-2000, roughness=1500)
        rising = []
        falling = []
        for p in range(posts):
            rising.append((tables.rng.randint(-40, 40) & 0xFFFF) << 16 | min(512 * p + tables.rng.randint(128, 383), 65535))
            falling.append((tables.rng.randint(-40, 40) & 0xFFFF) << 16 | max(65535 - 512 * p - tables.rng.randint(128, 383), 0))
        # the first post drives the angle below 0 on the rising sweep and above 65535 on the falling one
        rising[0] = ((-1024 if heights_b[0] > 0 else 1024) & 0xFFFF) << 16
        falling[0] = ((1024 if heights_a[0] > 0 else -1024) & 0xFFFF) << 16 | 65535
        for words, heights in ((rising, heights_b), (falling, heights_a)):
            if bins_used(heights, words, g, length) != list(range(128)):
                raise PlanError("%s: the sweep misses a bin" % name)
        if angle_span(heights_b, rising, g, length)[0] >= 0 or angle_span(heights_a, falling, g, length)[1] <= 65535:
            raise PlanError("%s: the angle never clamps" % name)

        # every transfer runs spi_sclk at its specified 10 MHz, because the power analysis takes this run
        run.write(DEM_BASE[1], dem_words(heights_b), at=PLAN_START)
        run.write(ANG_BASE[1], rising)
        # all five weight tables in one transfer, so that rx_clk starts at the same time for every slot count
        run.write(WGT_BASE, sum(tables.weights, []))
        run.write(CTRL, [COMB_EN, delay, 0, g, 3, 0x3F, 0x20])
        run.tile(run.spi_free)

        # rx_clk stays low through the table loads, as a digitizer's would before the chip is set up,
        # which saves a third of the run's simulation wall time
        run.start_rx(run.spi_free)
        first = run.stream(run.spi_free + 200 * NS, 24)
        window(run, first[12], delay, 0)
        run.write(ANG_BASE[0], falling, at=run.end_of(first[-1]) + 40 * P)
        run.write(WIN_LENGTH, length)
        samples = run.stream(run.spi_free + 200 * NS, 2 * interval + 60)
        start = samples[20]
        peak_start = run.pulse(start)
        refill = dem_words(heights_a) + dem_words(tables.terrain(2 * 30, level=300, roughness=900))
        run.write(DEM_BASE[0], refill, at=run.cap(start + 12))
        run.write(BANKS, 3)
        run.tile(run.spi_free)
        if run.spi_free > run.cap(start + interval - 20):
            raise PlanError("%s: the refill outlasts the first window" % name)
        run.pulse(start + interval)
        last = start + 2 * interval - 4 + delay - 1
        run.barrier(run.cap(last) + DEADLINE + P)
        peak_end = run.cap(last) + 40 * P
        run.read(STATUS, at=peak_end + 100 * NS)
        run.read(BANKS)
        run.figure(run.spi_free, "peak_start_ns", peak_start // NS)
        run.figure(run.spi_free, "peak_end_ns", peak_end // NS)
        run.figure(run.spi_free, "cycles_per_sample", 0)
        run.end(run.spi_free)
        if any(x.period != SPI_SLOW for x in run.xfers):
            raise PlanError("%s: spi_sclk above 10 MHz in the power run" % name)
        return run

    return build


def recenter_run(name, phase_ps, seed):
    """rx_clk 100 ppm fast: windows of 6,200 samples re-centered at each strobe, then an overflow."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed, rx_period=9_999)
        tables = Tables(seed)
        run.repeat_samples(2048)
        interval = 6250
        delay, length = 2, 6200
        g = geom(0, 0, 11)
        heights = tables.terrain(4096, level=0, roughness=120)
        angle_words = tables.angles(256, 0x5000, 8, 300)
        bins = bins_used(heights, angle_words, g, length)

        # bulk loads run the SPI clock at 100 MHz
        setup(run, tables, heights, angle_words, bins, [COMB_EN, delay, 3700, g, 0x3F, RX_OVERFLOW])
        run.drift(run.spi_free, 2 + 8 * 1.0001e-4 * (delay + length) + 1)
        samples = run.stream(run.spi_free + 200 * NS, 3 * interval + 1200)
        first = samples[0]
        # 2,500 samples after the idle start the words have gained exactly 2 cycles, a wait that is
        # not re-centered; each later strobe sees a wait of about 5 cycles and drops the next sample
        strobes = [first + 2500, first + 60 + interval, first + 60 + 2 * interval]
        run.pulse(strobes[0], wait=2.0)
        run.write(WIN_LENGTH, length, at=run.cap(strobes[0] + 100))
        run.read(STATUS, at=run.cap(strobes[0] + 3000))
        run.pulse(strobes[1], wait=0.0008 * (strobes[1] - first))
        run.read(STATUS, at=run.cap(strobes[1] + 1000))
        run.write(STATUS, 0x3F)
        run.read(STATUS)
        run.pulse(strobes[2] + 1, wait=0.0008 * (strobes[2] - strobes[1] - 1))
        run.read(STATUS, at=run.cap(strobes[2] + 1000))
        last = strobes[2] + 1 + delay + length
        run.barrier(run.cap(last) + DEADLINE + P)

        # then 1% fast and no strobes, so that the FIFO overflows
        edge = run.edge_of(last + 20)
        run.set_rx_period(edge, 9_900)
        run.read(STATUS, at=run.cap(last + 80))
        run.check_irq(run.spi_free)
        run.read(STATUS, at=run.cap(last + 1100))
        run.check_irq(run.spi_free)
        run.end(run.spi_free)
        return run

    return build


def swaps_run(name, phase_ps, seed):
    """Bank swaps: tile strobes before and after READY, early strobes, writes during windows."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        tables = Tables(seed)
        run.repeat_samples(2048)
        g = geom(3, 3, 11)
        length = 560
        terrains = [tables.terrain(76, level=level, roughness=700) for level in (0, 3000, -3000)]
        angle_sets = [tables.angles(72, 0x4000, 40, 500), tables.angles(72, 0x5200, 40, 500)]
        bins = sorted(set().union(*[bins_used(h, a, g, length) for h in terrains for a in angle_sets]))
        setup(run, tables, terrains[0], angle_sets[0], bins, [COMB_EN, 2, length, g, 0x3F, 0x02])
        run.stream(run.spi_free + 200 * NS, 7000)

        def gap(t, samples=0):
            return index_after(run, t) + samples

        # W1 on bank B; then bank A is loaded while inactive
        w1 = gap(run.spi_free, 10)
        run.pulse(w1)
        run.write(DEM_BASE[0], dem_words(terrains[1]), period=SPI_FAST, at=run.cap(w1 + 5))
        run.write(ANG_BASE[0], angle_sets[1], period=SPI_FAST)

        # a tile strobe before DEM A is ready is remembered, and a second one changes nothing
        run.tile(run.spi_free)
        run.read(BANKS, at=run.spi_free + 200 * NS)
        run.tile(run.spi_free)
        run.read(BANKS, at=run.spi_free + 200 * NS)
        w2 = max(gap(run.spi_free, 5), w1 + length + 10)
        run.pulse(w2)
        run.write(BANKS, 1, at=run.cap(w2 + 40))
        run.read(BANKS)
        run.barrier(run.cap(w2 + length + 1) + DEADLINE + P)

        # the swap became pending only when READY was written, and takes effect now
        w3 = max(gap(run.spi_free, 5), w2 + length + 10)
        run.pulse(w3)
        run.read(BANKS, at=run.cap(w3 + 20))
        run.write(DEM_BASE[1], dem_words(terrains[2]), period=SPI_FAST, at=run.spi_free)
        run.write(BANKS, 1)
        run.barrier(run.cap(w3 + length + 1) + DEADLINE + P)

        # W4: tile strobe mid-window with bank B ready, angle A marked ready, an early strobe,
        # a weight write while enabled, and new window settings for the next strobe
        # a strobe on the last window sample is early, and one on the next sample is accepted
        run.pulse(w3 + 2 + length - 1)
        w4 = w3 + 2 + length
        if run.spi_free > run.cap(w4 - 5):
            raise PlanError("%s: W3 too short" % name)
        run.pulse(w4)
        run.tile(run.cap(w4 + 60))
        run.write(BANKS, 2, at=run.cap(w4 + 70))
        run.pulse(w4 + 150)
        run.read(BANKS, at=run.cap(w4 + 160))
        used = bins_used(terrains[1], angle_sets[0], g, length)[0]
        run.write(WGT_BASE + 8 * used + 3, 0x00123456)
        run.read(STATUS)
        run.write(WIN_DELAY, [30, 300])
        if run.spi_free > run.cap(w4 + length):
            raise PlanError("%s: W4 too short" % name)
        run.barrier(run.cap(w4 + length + 1) + DEADLINE + P)

        # W5 swaps both banks; an early strobe in its delay is ignored; COMB_EN off and on
        w5 = w4 + length + 3
        run.pulse(w5)
        run.pulse(w5 + 15)
        run.write(CTRL, 0, at=run.cap(w5 + 80))
        run.write(WGT_BASE + 0x400 + 8 * bins_used(terrains[2], angle_sets[1], g, 300)[-1] + 1, 0x00FFF001)
        run.write(CTRL, COMB_EN)
        if run.spi_free > run.cap(w5 + 30 + 280):
            raise PlanError("%s: W5 too short" % name)
        run.barrier(run.cap(w5 + 30 + 300) + DEADLINE + P)
        run.read(BANKS, at=run.cap(w5 + 340))
        run.read(STATUS)
        run.check_irq(run.spi_free)
        run.write(STATUS, 0x3F)
        run.read(STATUS)
        run.check_irq(run.spi_free)
        run.end(run.spi_free)
        return run

    return build


def tables_run(name, phase_ps, seed):
    """Register and table access over SPI, access rules, bank swaps and resets that keep tables."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        rng = random.Random(seed)

        def values(count):
            return [rng.getrandbits(32) for _ in range(count)]

        # reset values, then all ones into every register
        run.read(ID, 9, at=PLAN_START, loose=True)
        run.write(ID, [MASK32] * 5 + [0] + [MASK32] * 3)
        run.read(ID, 9, loose=True)
        run.write(CTRL, [0, 0xFFFF0000, 0x0001ABCD, 0x00000123])
        run.read(CTRL, 4)

        # single-word writes back to back, each followed by the minimum spi_cs_n high time
        singles = [(DEM_BASE[1] + j, v) for j, v in enumerate(values(12))]
        singles += [(ANG_BASE[1] + j, v) for j, v in enumerate(values(6))]
        singles += [(WGT_BASE + 0x400 * k + 37 * k + 5, v) for k, v in enumerate(values(5))]
        singles += [(WIN_DELAY, 0x1234), (WIN_LENGTH, 0x0056), (GEOM, 0x0A35), (IRQ_MASK, 0x15)]
        rng.shuffle(singles)
        for addr, value in singles:
            run.write(addr, value)
        for addr, value in reversed(singles):
            run.read(addr)
        run.read(DEM_BASE[1], 12)

        # a burst whose last word is cut short by spi_cs_n
        run.write(DEM_BASE[1] + 8, values(3), abort_bits=24 + 64 + 17)
        run.read(DEM_BASE[1] + 7, 5)

        # outside the map: ignored writes and zero reads, also where a loose decoder would alias
        outside = [0x0009, 0x0010, 0x00FF, 0x0100, 0x0805, 0x0FFF, 0x2205, 0x2305, 0x3105, 0x4C05, 0x5005,
                   0x5405, 0x6005, 0x7FFF]
        for addr in outside:
            run.write(addr, rng.getrandbits(32))
        for addr in outside:
            run.read(addr)
        run.read(DEM_BASE[1], 8)
        run.read(ANG_BASE[1], 6)
        run.read(WGT_BASE + 5, 1)

        # the active bank refuses writes and reads; irq follows TABLE_ERR
        run.write(IRQ_MASK, 0x04)
        run.write(DEM_BASE[0] + 3, 0x11112222)
        run.check_irq(run.spi_free)
        run.read(STATUS)
        run.write(STATUS, 0x3F)
        run.check_irq(run.spi_free)
        run.read(DEM_BASE[0] + 3)
        run.read(ANG_BASE[0], 2)
        run.read(STATUS)
        run.write(STATUS, 0x04)

        # weights only while COMB_EN is clear
        run.write(CTRL, COMB_EN)
        run.write(WGT_BASE + 5, 0xCAFE0123)
        run.read(WGT_BASE + 5)
        run.read(STATUS)
        run.write(CTRL, [0])
        run.read(WGT_BASE + 5)
        run.write(STATUS, 0x3F)

        # READY cannot be unmarked and stops writes; a ready bank still reads
        run.write(BANKS, 1)
        run.write(BANKS, 0)
        run.read(BANKS)
        run.write(DEM_BASE[1] + 2, 0x33334444)
        run.read(DEM_BASE[1], 4)
        run.read(STATUS)
        run.write(STATUS, 0x3F)

        # swap with a short stream: bank B active, so bank A takes writes
        run.write(WIN_DELAY, [2, 0])
        run.tile(run.spi_free)
        burst = run.stream(run.spi_free + 200 * NS, 20)
        run.pulse(burst[10])
        run.read(BANKS, at=run.end_of(burst[-1]) + 20 * P)
        run.write(DEM_BASE[0], values(6))
        run.write(ANG_BASE[0] + 7, values(2))
        run.read(DEM_BASE[0], 6)
        run.read(DEM_BASE[1], 2)
        run.read(STATUS)
        run.write(STATUS, 0x3F)
        run.write(BANKS, 2)
        run.read(BANKS)
        burst = run.stream(run.spi_free + 200 * NS, 20)
        run.pulse(burst[10])
        run.read(BANKS, at=run.end_of(burst[-1]) + 20 * P)
        run.read(ANG_BASE[1], 8)

        # table contents survive each reset
        run.write(CTRL, CORE_RESET | RX_RESET)
        run.write(DEM_BASE[0] + 6, 0x0BADF00D)
        run.write(CTRL, 0)
        run.read(DEM_BASE[0], 7)
        done = run.reset_pulse(run.spi_free)
        run.read(BANKS, at=done + 100 * NS)
        run.read(DEM_BASE[1], 12)
        run.read(WGT_BASE + 5, 1)
        run.read(ID, 8)
        run.end(run.spi_free)
        return run

    return build


def bist_run(name, phase_ps, seed):
    """Scan mode under rst_n, March C- in BIST mode entered and left through rst_n, a second run cut short,
    then a functional workload."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        tables = Tables(seed)

        # scan mode and a shift of 20 cycles under rst_n, before the tables hold anything
        t = PLAN_START
        run.rst_low(t)
        run.monitor(t + 10 * NS, 2)
        run.test_mode(t + 20 * NS, 1)
        run.test_mode(t + 40 * NS, 1, scan=1)
        run.test_mode(t + 240 * NS, 1)
        run.test_mode(t + 260 * NS, 0)

        # enter BIST mode while rst_n is low; done must come after the 10,240 accesses of March C-
        rise = t + 380 * NS
        run.monitor(t + 270 * NS, 1, rise + 10_240 * P, rise + 10_800 * P)
        run.bist_mode(t + 280 * NS, 1)
        run.rst_high(rise)
        run.read(ID, at=rise + 100 * NS)
        run.read(BIST)
        run.write(DEM_BASE[1] + 3, 0x12345678)
        run.write(WIN_DELAY, 0x5A5A)
        run.read(WIN_DELAY)
        run.read(BIST, at=rise + 11_000 * P)
        run.write(DEM_BASE[1] + 4, 0x87654321)
        run.write(WGT_BASE + 4, 0x87654321)
        run.read(BIST)

        # back to functional mode: results kept, tables left at zero by the last March element
        t = run.spi_free
        run.rst_low(t)
        run.bist_mode(t + 20 * NS, 0)
        run.monitor(t + 30 * NS, 0)
        rise = t + 100 * NS
        run.rst_high(rise)
        run.read(BIST, at=rise + 100 * NS)
        run.read(DEM_BASE[1], 8)
        run.read(ANG_BASE[1], 4)
        run.read(WGT_BASE, 8)
        run.read(WGT_BASE + 0x800 + 0x3F8, 8)
        run.read(STATUS)

        # a second BIST run cut by rst_n in the rising (r0, w1) element, near address 516; every
        # macro steps in lockstep, so each weight slot must hold the same words around the cut
        t = run.spi_free
        run.rst_low(t)
        run.monitor(t + 10 * NS, 1)
        run.bist_mode(t + 20 * NS, 1)
        rise = t + 100 * NS
        run.rst_high(rise)
        t = rise + (1024 + 2 * 516 + 3) * P
        run.rst_low(t)
        run.bist_mode(t + 20 * NS, 0)
        run.monitor(t + 30 * NS, 0)
        rise = t + 100 * NS
        run.rst_high(rise)
        run.read(BIST, at=rise + 100 * NS)
        run.read(ANG_BASE[1], 4)
        run.read(WGT_BASE + 484, 64, period=SPI_FAST, capture=True)
        for k in range(1, slots):
            run.read(WGT_BASE + 0x400 * k + 484, 64, period=SPI_FAST, compare=True)

        # functional workload on the tables that the cut run left
        g = geom(2, 2, 10)
        heights = tables.terrain(80, level=-500, roughness=600)
        angle_words = tables.angles(64, 0x9000, 200, 800)
        bins = bins_used(heights, angle_words, g, 200)
        setup(run, tables, heights, angle_words, bins, [COMB_EN, 3, 200, g, 0x3F, 0], at=run.spi_free)
        samples = run.stream(run.spi_free + 200 * NS, 520)
        last = window(run, samples[30], 3, 200)
        last = window(run, last + 5, 3, 200)
        run.barrier(run.cap(last) + DEADLINE + P)
        run.read(BIST, at=run.cap(last) + 60 * P)
        run.read(BANKS)
        run.end(run.spi_free)
        return run

    return build


def bist_fault_run(name, phase_ps, seed):
    """March C- with stuck bits in a weight, a DEM and an angle macro, the results kept through rst_n, the
    stuck weight bit in two windows, then a fault-free BIST run that clears the results."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        tables = Tables(seed)
        g = geom(2, 2, 10)
        length = 200
        heights = tables.terrain(80, level=-500, roughness=600)
        angle_words = tables.angles(64, 0x9000, 200, 800)
        bins = bins_used(heights, angle_words, g, length)

        # The weight fault sits in wi bit 8 of tap 3 of the bin that most window samples use, stuck against
        # the loaded value. The DEM and angle faults sit in bank A, which no window reads.
        chip = geometry_chip(heights, angle_words, g)
        uses = collections.Counter(chip.geometry(r)[0] for r in range(length))
        weight_bin = max(bins, key=lambda b: (uses[b], -b))
        if uses[weight_bin] == length:
            raise PlanError("%s: every window sample uses one bin" % name)
        weight_address = 8 * weight_bin + 3
        weight_bit = 20
        stuck = 1 - (tables.weights[1][weight_address] >> weight_bit & 1)
        run.fault(WGT_MACRO + 1, weight_address, weight_bit, stuck, FAULT_END_NS)
        run.fault(1, 700, 30, 1, FAULT_END_NS)
        run.fault(ANG_MACRO, 200, 5, 0, FAULT_END_NS)

        # faulty BIST run, in which fail rises at the first failing read and the register gains each
        # macro's bit as its fault is found
        t = PLAN_START
        run.rst_low(t)
        run.bist_mode(t + 20 * NS, 1)
        rise = t + 100 * NS
        run.monitor(t + 30 * NS, 1, rise + BIST_DONE_EARLY * P, rise + BIST_DONE_LATE * P,
                    fail=run.bist_fail_window(rise))
        run.rst_high(rise)
        run.read(BIST, at=rise + 100 * NS)
        run.read(BIST, at=rise + 3_000 * P)
        run.read(BIST, at=rise + 4_000 * P)
        run.read(BIST, at=rise + 6_000 * P)
        run.read(BIST, at=rise + 12_000 * P)

        # functional mode keeps the results
        t = run.spi_free
        run.rst_low(t)
        run.bist_mode(t + 20 * NS, 0)
        run.monitor(t + 30 * NS, 0)
        rise = t + 100 * NS
        run.rst_high(rise)
        run.read(BIST, at=rise + 100 * NS)

        # two windows over the stuck weight, then the weight read back with the combiner off
        setup(run, tables, heights, angle_words, bins, [COMB_EN, 3, length, g, 0x3F, 0], at=run.spi_free)
        samples = run.stream(run.spi_free + 200 * NS, 520)
        last = window(run, samples[30], 3, length)
        last = window(run, last + 5, 3, length)
        run.barrier(run.cap(last) + DEADLINE + P)
        run.write(CTRL, 0, at=run.cap(last) + 60 * P)
        run.read(WGT_BASE + 0x400 + 8 * weight_bin, 8)
        run.read(STATUS)
        if run.spi_free > FAULT_END_NS * NS:
            raise PlanError("%s: the functional checks end at %d, after the faults" % (name, run.spi_free))

        # fault-free BIST run, which clears the results
        t = FAULT_END_NS * NS + 1_000 * NS
        run.rst_low(t)
        run.bist_mode(t + 20 * NS, 1)
        rise = t + 100 * NS
        run.monitor(t + 30 * NS, 1, rise + BIST_DONE_EARLY * P, rise + BIST_DONE_LATE * P)
        run.rst_high(rise)
        run.read(BIST, at=rise + 100 * NS)
        run.read(BIST, at=rise + 12_000 * P)
        t = run.spi_free
        run.rst_low(t)
        run.bist_mode(t + 20 * NS, 0)
        run.monitor(t + 30 * NS, 0)
        rise = t + 100 * NS
        run.rst_high(rise)
        run.read(BIST, at=rise + 100 * NS)
        run.read(WGT_BASE + 0x400 + weight_address)
        run.end(run.spi_free)
        return run

    return build


def first_rx_access(run, rise, count=1):
    """A frame at the first rx_clk edge after the 3-cycle release of the receive reset."""
    return run.stream_edge(run.rx.first_edge_after(rise + 3 * P), count)


def reprogram(run, registers):
    """After rst_n: registers from CTRL on with both banks marked ready, then a tile strobe."""
    run.write(CTRL, registers[:4] + [3] + registers[4:])
    run.tile(run.spi_free)


def reset_each_run(name, phase_ps, seed):
    """Each reset alone in mid-traffic, each followed by an access in its first cycle."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        run.repeat_samples(2048)
        tables = Tables(seed)
        rng = random.Random(seed)
        g = geom(2, 3, 11)
        delay, length = 2, 160
        heights = tables.terrain(50, level=800, roughness=600)
        angle_words = tables.angles(24, 0x3000, 300, 600)
        bins = bins_used(heights, angle_words, g, length)
        registers = [COMB_EN, delay, length, g, 0x3F, 0]
        setup(run, tables, heights, angle_words, bins, registers)
        samples = run.stream(run.spi_free + 200 * NS, 4000)

        # W1 makes bank B active; bank A gets known words for the interrupted writes
        w1 = samples[12]
        run.pulse(w1)
        old = [rng.getrandbits(32) for _ in range(12)]
        run.write(DEM_BASE[0] + 20, old, at=run.cap(w1 + 3))
        run.barrier(run.cap(w1 + delay + length) + DEADLINE)

        # rst_n alone, in the middle of a window, with the SPI bus idle
        w2 = index_after(run, run.spi_free) + 4
        run.pulse(w2)
        fall = run.cap(w2 + delay + 50) + 3_300
        rise = run.reset_pulse(fall)
        first_rx_access(run, rise)
        run.read(ID, 8, at=rise + 100 * NS)
        reprogram(run, registers)
        resumed = run.stream(run.spi_free + 100 * NS, 4000)
        run.pulse(resumed[0])
        run.barrier(run.cap(resumed[0] + delay + length) + DEADLINE)

        # rst_n in the middle of the second data word of a write to bank A, with spi_sclk running
        w3 = resumed[0]
        new = [rng.getrandbits(32) for _ in range(3)]
        x = run.write(DEM_BASE[0] + 20, new, at=run.cap(w3 + 20))
        fall = x.rise(24 + 32 + 16) + 20 * NS
        rise = run.reset_pulse(fall)
        first_rx_access(run, rise)
        run.spi_free = x.end + 100 * NS
        reprogram(run, registers)
        resumed = run.stream(run.spi_free + 100 * NS, 4000)
        run.pulse(resumed[0])
        run.read(DEM_BASE[0] + 20, 3, at=run.cap(resumed[0] + 20))
        run.barrier(run.cap(resumed[0] + delay + length) + DEADLINE)

        # CTRL.RX_RESET alone in a window, held over a read; the first frame follows its release
        w5 = index_after(run, run.spi_free) + 40
        run.pulse(w5)
        run.write(CTRL, COMB_EN | RX_RESET, at=run.cap(w5 + delay + 40) - 56 * SPI_SLOW)
        run.read(STATUS)
        x = run.write(CTRL, COMB_EN)
        resumed = run.stream_edge(run.rx.first_edge_after(x.word_last(0) + 13 * P), 4000)
        run.barrier(run.cap(resumed[0] + length) + DEADLINE)
        run.read(STATUS, at=run.cap(resumed[0] + length + 10))
        run.write(STATUS, 0x3F)

        # CTRL.CORE_RESET alone in a window, held over two transfers, with strobes that it must
        # ignore (pulse) and keep (tile); the first word after its release starts a window
        w6 = index_after(run, run.spi_free) + 40
        run.pulse(w6)
        x = run.write(CTRL, COMB_EN | CORE_RESET, at=run.cap(w6 + delay + 40) - 56 * SPI_SLOW)
        run.pulse_at(x.end + 500 * NS)
        run.tile(x.end + 2_000 * NS)
        run.read(STATUS)
        x = run.write(CTRL, COMB_EN)
        release = x.word_last(0)
        run.stream_edge(run.rx.first_edge_after(release - 22 * P), 0)
        resumed = run.stream_edge(run.rx.first_edge_after(release - 2 * P), 4000)
        run.pulse(resumed[1])
        run.read(STATUS, at=run.cap(resumed[0] + delay + length + 10))
        run.read(BANKS)
        run.barrier(run.spi_free)

        # spi_cs_n alone: a write and a read cut inside a data word, each followed by a transfer
        w7 = index_after(run, run.spi_free) + 4
        run.pulse(w7)
        run.write(DEM_BASE[0] + 30, 0x5555AAAA, at=run.cap(w7 + 10), abort_bits=24 + 20)
        run.write(DEM_BASE[0] + 31, 0x0F0F0F0F)
        run.read(DEM_BASE[0] + 31, 2, abort_bits=24 + 32 + 10)
        run.read(DEM_BASE[0] + 29, 3)
        run.barrier(run.cap(w7 + delay + length) + DEADLINE)
        run.read(STATUS, at=run.spi_free)
        run.end(run.spi_free)
        return run

    return build


def reset_sweep_run(name, phase_ps, seed):
    """All resets together at their minimum lengths, with rst_n stepped a cycle at a time across an
    SPI word hand-over and across the bit-times of an rx word; each case ends with first accesses."""

    def build(slots):
        run = Run(name, slots, phase_ps, seed)
        run.repeat_samples(2048)
        tables = Tables(seed)
        rng = random.Random(seed)
        heights = tables.terrain(70, level=-1200, roughness=500)
        angle_words = tables.angles(70, 0xB000, 150, 700)
        configs = [(rng.randint(2, 5), rng.randint(200, 260), geom(2, 2, rng.randint(8, 13))) for _ in range(17)]
        bins = sorted(set().union(*[bins_used(heights, angle_words, g, length) for _, length, g in configs]))
        delay, length, g = configs[0]
        setup(run, tables, heights, angle_words, bins, [COMB_EN, delay, length, g, 0x3F, 0])
        samples = run.stream(run.spi_free + 200 * NS, 4000)
        run.pulse(samples[10])
        old = [rng.getrandbits(32) for _ in range(16)]
        run.write(DEM_BASE[0] + 40, old, at=run.cap(samples[14]))
        window_start = samples[10]
        for k in range(16):
            # random state: window settings, READY of bank A, IRQ_MASK, maybe an early strobe
            if rng.random() < 0.5:
                run.pulse(window_start + delay + 20)
            extra = [(BANKS, 1)] if rng.random() < 0.3 else []
            for addr, value in extra + [(IRQ_MASK, rng.getrandbits(6))]:
                run.write(addr, value, at=max(run.spi_free, run.cap(window_start + 6)))
            run.write(CTRL, COMB_EN | CORE_RESET | RX_RESET)

            # the SPI word whose hand-over the reset crosses, and the rx word it falls in
            offset = (k - 4) * 10 * NS + 3_300
            i = index_after(run, run.spi_free + 6_000 * NS)
            fall = run.cap(i) + (k % 8) * P + 5 * NS
            last = fall - offset
            x = run.write(DEM_BASE[0] + 40 + k, rng.getrandbits(32), at=last - 50 * NS - 55 * SPI_SLOW)
            rise = run.reset_pulse(fall)
            first_rx_access(run, rise)
            run.spi_free = max(run.spi_free, x.end + 100 * NS)
            delay, length, g = configs[k + 1]
            reprogram(run, [COMB_EN, delay, length, g, 0x3F, 0])
            resumed = run.stream(run.spi_free + 100 * NS, 1500)
            window_start = resumed[0]
            run.pulse(window_start)
            run.barrier(run.cap(window_start + delay + 5) + DEADLINE)
        run.barrier(run.cap(window_start + delay + length) + DEADLINE)
        run.read(DEM_BASE[0] + 40, 16, at=run.spi_free)
        run.read(ID, 8)
        run.end(run.spi_free)
        return run

    return build


RUNS = {
    "bist_fault": bist_fault_run("bist_fault", 4_700, 63),
    "reset_sweep": reset_sweep_run("reset_sweep", 4_300, 81),
    "reset_each": reset_each_run("reset_each", 6_100, 71),
    "bist": bist_run("bist", 8_200, 61),
    "tables": tables_run("tables", 1_300, 51),
    "swaps": swaps_run("swaps", 5_100, 41),
    "recenter": recenter_run("recenter", 2_500, 31),
    "workload": workload_run("workload", 3_300, 21),
    "phase_a": phase_run("phase_a", 700, 11),
    "phase_b": phase_run("phase_b", 9_300, 12),
}


# files

def hex_file(path, width, values):
    with open(path, "w") as f:
        f.write("// Generated by %s; do not edit\n" % COMMAND)
        for value in values:
            f.write("%0*x\n" % (width, value))


def plan_lines(run):
    commands = list(run.commands)
    for edge, first, count in run.segments:
        if run.rx.time(edge) < PLAN_START:
            raise PlanError("%s: stream before the plan starts" % run.name)
        commands.append((0, OP_SEGMENT, edge, first, count, 0))
    spi = []
    for x in run.xfers:
        if x.preamble:
            continue
        offset = len(spi)
        if x.write:
            spi += [d << 64 for d in x.data]
        else:
            spi += [v << 64 | m << 32 | a for v, m, a in x.expect]
        flags = int(x.write) << 31 | int(x.capture) << 30 | int(x.compare) << 29
        commands.append((x.start, OP_SPI, flags | x.addr, x.count, offset,
                         (x.period // 2) << 16 | x.abort_bits))
    for t in run.irq_checks:
        commands.append((t, OP_IRQ, run.irq_expect[t], 0, 0, 0))
    for t, op, a0, a1, a2, a3 in commands:
        if op not in (OP_SEGMENT, OP_RX_PERIOD, OP_FAULT) and t < PLAN_START:
            raise PlanError("%s: command %02x at %d before the plan starts" % (run.name, op, t))
    commands.sort(key=lambda c: (c[0], c[1] != OP_SEGMENT))
    lines = [t << 144 | op << 136 | a0 << 96 | a1 << 64 | a2 << 32 | a3 for t, op, a0, a1, a2, a3 in commands]
    return lines, spi


def out_lines(run):
    lines = []
    group_ids = {}
    for result in run.results:
        lines.append(F_HEADER << 72 | len(result.words))
        for word in result.words:
            flags = 0
            group = 0
            if word["trunc"]:
                flags |= F_TRUNC
            if word["r"] == 0:
                flags |= F_FIRST
            if word["group"] is not None:
                kind = word["group"][0]
                flags |= (G_SUFFIX if kind == "comb_on" else G_PREFIX) << 3
                group = group_ids.setdefault(word["group"], len(group_ids) % 255 + 1)
            lines.append(flags << 72 | group << 64 | word["barrier"] << 52 | word["index"] << 32 | word["word"])
    return lines


def rx_lines(run):
    if run.next_index > 131072:
        raise PlanError("%s: %d stream samples, more than the bench records" % (run.name, run.next_index))
    modulus = run.modulus or run.next_index
    if modulus > 4096:
        raise PlanError("%s: %d distinct samples, more than the bench holds" % (run.name, modulus))
    header = [run.rx_phase, (run.rx_period + 1) // 2, run.rx_period // 2, modulus]
    return header + [run.data[i] for i in range(min(modulus, run.next_index))]


def emit(name, outdir):
    rx = None
    for slots in SLOT_CHOICES:
        run = RUNS[name](slots)
        run.build()
        lines = rx_lines(run)
        if rx is None:
            rx = lines
            hex_file(os.path.join(outdir, "%s_rx.hex" % name), 48, lines)
        elif lines != rx:
            raise PlanError("%s: receive stream depends on the slot count" % name)
        plan, spi = plan_lines(run)
        prefix = os.path.join(outdir, "%s_s%d" % (name, slots))
        hex_file(prefix + "_plan.hex", 48, plan)
        hex_file(prefix + "_spi.hex", 24, spi)
        hex_file(prefix + "_out.hex", 20, out_lines(run))
        words = [len(r.words) for r in run.results]
        if run.faults:
            # the stuck bits must change some output words and leave others
            clean = Simulation(run, {}, faults=False).execute().words
            faulty = run.results[0].words
            changed = sum(a["word"] != b["word"] for a, b in zip(faulty, clean))
            if len(clean) != len(faulty) or not 0 < changed < len(faulty):
                raise PlanError("%s: stuck bits change %d of %d words" % (name, changed, len(faulty)))
            print("%s S=%d: %d of %d words carry a stuck bit" % (name, slots, changed, len(faulty)))
        print("%s S=%d: %d commands, %d SPI words, %d variants, %s words, ends at %.1f us"
              % (name, slots, len(plan), len(spi), len(run.results), words, run.end_time / 1e6))


def main(argv):
    outdir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(outdir, exist_ok=True)
    names = argv or sorted(RUNS)
    for name in names:
        emit(name, outdir)


if __name__ == "__main__":
    main(sys.argv[1:])
