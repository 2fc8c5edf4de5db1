"""Generate the testbench plans in tests/cases from the reference model.

Usage: python3 model/dbf_cases.py [run ...]
"""

import os
import random
import sys

from dbf_model import (Chip, MASK32, ID, CTRL, WIN_DELAY, WIN_LENGTH, GEOM, BANKS, STATUS, IRQ_MASK, BIST,
                       DEM_BASE, ANG_BASE, WGT_BASE, COMB_EN, CORE_RESET, RX_RESET, weight_word, signed)
from dbf_plan import (Run, PlanError, P, NS, SPI_SLOW, SPI_FAST, DEADLINE, OP_SEGMENT, OP_SPI, OP_IRQ,
                      F_HEADER, F_TRUNC, F_FIRST, G_PREFIX, G_SUFFIX, BIST_CYCLES)

COMMAND = "python3 model/dbf_cases.py"
SLOT_CHOICES = (3, 4, 5)
PLAN_START = 6_100 * NS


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


def bins_used(heights, angle_words, geom_value, length):
    chip = Chip(4)
    for i, h in enumerate(heights):
        chip.dem[0][i] = h
    for p, w in enumerate(angle_words):
        chip.ang[0][p] = w
    chip.geom = geom_value
    return sorted({chip.geometry(r)[0] for r in range(length)})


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
        ]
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
        run.read(STATUS)
        run.check_irq(run.spi_free)
        run.read(BANKS)
        run.write(STATUS, 0x3F)
        run.read(STATUS)
        run.check_irq(run.spi_free)
        run.end(run.spi_free)
        return run

    return build


RUNS = {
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
    from dbf_plan import OP_RX_PERIOD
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
        commands.append((x.start, OP_SPI, int(x.write) << 31 | x.addr, x.count, offset,
                         (x.period // 2) << 16 | x.abort_bits))
    for t in run.irq_checks:
        commands.append((t, OP_IRQ, run.irq_expect[t], 0, 0, 0))
    for t, op, a0, a1, a2, a3 in commands:
        if op not in (OP_SEGMENT, OP_RX_PERIOD) and t < PLAN_START:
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
    modulus = run.modulus or run.next_index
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
