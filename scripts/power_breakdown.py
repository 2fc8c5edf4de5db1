"""Core power of a sign-off run by clock tree, clock gate, unit, SRAM macro and pad."""

import argparse
import collections
import csv
import json
import os
import re
import sys

import odb

CLOCK_PORTS = ("clk", "rx_clk", "spi_sclk")
REGISTER_MASTER = re.compile(r"sg13g2_(dfr|sdf|dlh|dll)")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_s?lgcp")
HOLD_BUFFER = re.compile(r"hold\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|split|wire|place|max_cap|max_length|fanout|load_slew)\d")
SHARES = ("clock", "sequential", "combinational", "macro", "pad")
TOLERANCE_PCT = 2.0
TOLERANCE_MW = 0.2


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    power = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if missing := [column for column in columns if column not in (reader.fieldnames or [])]:
            fail(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            if row["instance"] in power:
                fail(f"{path}: {row['instance']} twice")
            try:
                parts = [float(row[column]) for column in columns[2:]]
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num}: unreadable row")
            power[row["instance"]] = parts[3] * 1e3
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_activity(path):
    """{pin or port: (toggles per second, duty)} as the workload's simulation gave it."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    code = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if code or line.startswith("foreach "):
                code.append(line)
                continue
            if not line.strip():
                continue
            match = entry.match(line)
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
            except (TypeError, ValueError):
                fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    # The loop at the end applies the table, and no entry may hide in it.
    if code and ("set_power_pin_activity" not in "".join(code) or any('"::so::activity(' in line for line in code)):
        fail(f"{path}: the lines after the table are not the loop that applies it")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as stream:
        try:
            figures = json.load(stream).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    names = ["power_mw"] + [f"{share}_power_mw" for share in SHARES]
    if missing := [name for name in names if not isinstance(figures.get(name), (int, float))]:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def unit_of(name):
    """Second level of the hierarchy, with generate indices folded, or top for cells outside the core."""
    parts = name.split(".")
    if parts[0] != "u_core":
        return "top"
    if len(parts) <= 2:
        return "u_core"
    return "u_core." + re.sub(r"\[\d+\]$", "[*]", parts[1])


def short(name):
    return re.sub(r"^u_core\.|\.u_(cell|macro)$", "", name)


def signal_terms(inst, direction):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        io = iterm.getIoType()
        if io == direction or io == "INOUT":
            yield iterm


def drivers_of(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")
            and iterm.getSigType() not in ("POWER", "GROUND")]


def table(rows, header, formats):
    """Aligned text columns; the first is left-justified."""
    cells = [header] + [[format_.format(value) if value is not None else "-" for format_, value in zip(formats, row)]
                        for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    return ["  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                      for column, (text, width) in enumerate(zip(line, widths))).rstrip()
            for line in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True, help="finished sign-off folder of the chip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    total_mw = figures["power_mw"]
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail("the activity gives no toggle rate for clk")
    cycles_per_second = activity["clk"][0] / 2

    if not os.path.isfile(args.odb):
        fail(f"no file {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    if extra := sorted(power.keys() - insts.keys()):
        fail(f"{len(extra)} instances of the power table are not in the database, such as {extra[0]}")
    if extra := sorted(insts.keys() - power.keys()):
        fail(f"{len(extra)} instances of the database are not in the power table, such as {extra[0]}")
    name_of = {inst.getId(): name for name, inst in insts.items()}

    # Instance classes
    kind = {}
    for name, inst in insts.items():
        master = inst.getMaster()
        if master.getType().startswith("PAD"):
            kind[name] = "pad"
        elif master.isBlock():
            kind[name] = "macro"
        elif REGISTER_MASTER.match(master.getName()) and any(term.getSigType() == "CLOCK" for term in master.getMTerms()):
            kind[name] = "register"
        else:
            kind[name] = "logic"

    # Clock trees from the pads' core side
    tree_of = {}
    level_of = {}
    parent_of = {}
    gate_above = {}
    sinks = collections.defaultdict(set)
    masters_met = collections.Counter()
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {port}")
        pads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
                if iterm.getMTerm().getName() == "pad" and kind[name_of[iterm.getInst().getId()]] == "pad"]
        root = pads[0].findITerm("p2c").getNet() if len(pads) == 1 and pads[0].findITerm("p2c") else None
        if root is None:
            fail(f"no pad with a core-side net on port {port}")
        queue = collections.deque([(root, None, 0)])
        while queue:
            net, driver, level = queue.popleft()
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                name = name_of[inst.getId()]
                gate = gate_above.get(driver)
                if kind[name] == "register":
                    if iterm.getSigType() == "CLOCK":
                        sinks[driver].add(name)
                        tree_of.setdefault(name, port)
                        gate_above.setdefault(name, gate)
                    continue
                if kind[name] != "logic":
                    sinks[driver].add(name)
                    continue
                outputs = list(signal_terms(inst, "OUTPUT"))
                if not outputs or name in tree_of:
                    continue
                if CLOCK_GATE_MASTER.match(inst.getMaster().getName()) and iterm.getMTerm().getName() != "CLK":
                    continue
                tree_of[name] = port
                level_of[name] = level + 1
                parent_of[name] = driver
                gate_above[name] = name if CLOCK_GATE_MASTER.match(inst.getMaster().getName()) else gate
                masters_met[inst.getMaster().getName()] += 1
                for term in outputs:
                    if term.getNet() is not None:
                        queue.append((term.getNet(), name, level + 1))
    clock_cells = [name for name in tree_of if kind[name] == "logic"]
    if not clock_cells:
        fail("no clock cell below the clock pads")
    for name in clock_cells:
        kind[name] = "clock"

    # Sinks below each clock cell
    sinks_below = collections.defaultdict(set)
    for driver, names in sinks.items():
        step = driver
        while step is not None:
            sinks_below[step] |= names
            step = parent_of.get(step)
    below = {name: collections.Counter(kind[sink] for sink in sinks_below[name]) for name in clock_cells}
    pads_below = {name: [sink for sink in sinks_below[name] if kind[sink] == "pad"] for name in clock_cells}

    # The output clock's own branch carries no register or macro.
    for name in clock_cells:
        if len(pads_below[name]) == 1 and not below[name]["register"] and not below[name]["macro"]:
            pad = insts[pads_below[name][0]]
            ports = [bterm.getName() for iterm in pad.getITerms() if iterm.getMTerm().getName() == "pad" and iterm.getNet()
                     for bterm in iterm.getNet().getBTerms()]
            tree_of[name] = f"{ports[0] if ports else short(name)} (from {tree_of[name]})"

    trees = [port for port in CLOCK_PORTS if port in tree_of.values()]
    trees += sorted(set(tree_of[name] for name in clock_cells) - set(trees))

    def percent(mw):
        return 100 * mw / total_mw

    lines = [f"Power breakdown of {os.path.basename(os.path.normpath(args.signoff))}: {total_mw:.3f} mW at the typical "
             f"corner, clk at {cycles_per_second / 1e6:.1f} MHz in the workload",
             f"Written by scripts/power_breakdown.py from {os.path.normpath(args.odb)} and {os.path.normpath(args.signoff)}", ""]

    # Clock network by tree
    clock_mw = sum(power[name] for name in clock_cells)
    rows = []
    for tree in trees:
        cells = [name for name in clock_cells if tree_of[name] == tree]
        gates = [name for name in cells if gate_above[name] == name]
        dummies = [name for name in cells if not any(term.getNet() for term in signal_terms(insts[name], "OUTPUT"))]
        registers = sum(1 for name in tree_of if kind[name] == "register" and tree_of[name] == tree)
        macros = len({sink for name in cells for sink in sinks[name] if kind[sink] == "macro"})
        mw = sum(power[name] for name in cells)
        rows.append((tree, len(cells), len(dummies), len(gates), sum(power[name] for name in gates), registers, macros,
                     mw, percent(mw)))
    rows.append(("all", len(clock_cells), *[sum(row[column] for row in rows) for column in range(2, 7)], clock_mw,
                 percent(clock_mw)))
    lines += ["1. Clock network"]
    lines += table(rows, ["tree", "cells", "dummy loads", "gates", "gates mW", "registers", "macros", "mW", "%"],
                   ["{}", "{}", "{}", "{}", "{:.3f}", "{}", "{}", "{:.3f}", "{:.1f}"])
    lines += ["Masters: " + ", ".join(f"{master.replace('sg13g2_', '')} {count}"
                                   for master, count in sorted(masters_met.items())),
              "A cell's power holds the switching of the net that it drives, so a leaf buffer carries its registers'",
              "clock pins.", ""]

    # By level
    depth = max(level_of[name] for name in clock_cells)
    rows = []
    for level in range(1, depth + 1):
        row = [level]
        for tree in trees:
            cells = [name for name in clock_cells if tree_of[name] == tree and level_of[name] == level]
            row += [len(cells) or None, sum(power[name] for name in cells) if cells else None]
        mw = sum(power[name] for name in clock_cells if level_of[name] == level)
        rows.append(row + [mw, percent(mw)])
    header = ["level"]
    for tree in trees:
        header += [f"{tree.split()[0]} cells", "mW"]
    lines += table(rows, header + ["all mW", "%"], ["{}"] + ["{}", "{:.3f}"] * len(trees) + ["{:.3f}", "{:.1f}"])
    lines += ["Levels count from the first cell after the pad, and in the tx_clk branch from the clk pad.", ""]

    # By clock gate
    gates = [name for name in clock_cells if gate_above[name] == name]
    subtree = collections.Counter()
    for name in clock_cells:
        step = name
        while step is not None:
            if gate_above.get(step) == step:
                subtree[step] += power[name]
            step = parent_of.get(step)
    rows = [(short(name), tree_of[name], level_of[name], power[name], subtree[name], below[name]["register"],
             percent(subtree[name])) for name in sorted(gates, key=lambda gate: -subtree[gate])]
    lines += table(rows, ["clock gate", "tree", "level", "gate mW", "subtree mW", "registers", "%"],
                   ["{}", "{}", "{}", "{:.3f}", "{:.3f}", "{}", "{:.2f}"])
    lines += ["A gate's subtree is the gate and the clock cells below it.", ""]

    # Registers by unit
    registers = [name for name in insts if kind[name] == "register"]
    unclocked = [name for name in registers if name not in tree_of]
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in registers:
        column = 0 if gate_above.get(name) else 2
        by_unit[unit_of(name)][column] += 1
        by_unit[unit_of(name)][column + 1] += power[name]
    rows = [(unit, *values, values[1] + values[3], percent(values[1] + values[3]))
            for unit, values in sorted(by_unit.items())]
    totals = [sum(row[column] for row in rows) for column in range(1, 6)]
    rows.append(("all", *totals, percent(totals[4])))
    register_mw = totals[4]
    masters = collections.Counter(insts[name].getMaster().getName() for name in registers)
    lines += ["2. Registers by unit"]
    lines += table(rows, ["unit", "gated", "gated mW", "ungated", "ungated mW", "mW", "%"],
                   ["{}", "{}", "{:.3f}", "{}", "{:.3f}", "{:.3f}", "{:.1f}"])
    lines += ["Masters: " + ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(masters.items()))]
    if unclocked:
        lines.append(f"{len(unclocked)} registers are on no clock tree and count as ungated, such as {unclocked[0]}")
    lines.append("")

    # SRAM macros
    macros = sorted(name for name in insts if kind[name] == "macro")
    rows = []
    estimates = set()
    for name in macros:
        duty = {}
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            if f"{name}.{pin}" not in activity:
                fail(f"the activity gives nothing for {name}.{pin}")
            duty[pin] = activity[f"{name}.{pin}"][1]
        # A write needs MEN, so WEN's duty is the write duty wherever it fits inside MEN's.
        if duty["A_WEN"] <= duty["A_MEN"]:
            write, estimate = duty["A_WEN"], "W"
        else:
            write, estimate = duty["A_MEN"] * duty["A_WEN"], "I"
        # REN is either WEN's complement or tied high, so every enabled cycle that does not write reads.
        if abs(duty["A_REN"] + duty["A_WEN"] - 1) < 0.01 or duty["A_REN"] > 0.999:
            read = duty["A_MEN"] - write
        else:
            read, estimate = duty["A_MEN"] * duty["A_REN"], "I"
        estimates.add(estimate)
        accesses = (read + write) * cycles_per_second
        energy = power[name] * 1e-3 / accesses * 1e12 if accesses else None
        size = re.sub(r"RM_IHPSG13_1P_(\d+x\d+).*", r"\1", insts[name].getMaster().getName())
        rows.append((short(name), size, power[name], percent(power[name]), 100 * duty["A_MEN"], 100 * duty["A_WEN"],
                     100 * duty["A_REN"], 100 * read, 100 * write, 100 * (1 - read - write), energy, estimate))
    macro_mw = sum(power[name] for name in macros)
    rows.append(("all", "", macro_mw, percent(macro_mw)) + (None,) * 8)
    lines += ["3. SRAM macros"]
    lines += table(rows, ["macro", "size", "mW", "%", "MEN %", "WEN %", "REN %", "read %", "write %", "idle %",
                          "pJ/access", "estimate"],
                   ["{}", "{}", "{:.3f}", "{:.1f}", "{:.2f}", "{:.3f}", "{:.2f}", "{:.2f}", "{:.3f}", "{:.2f}", "{:.1f}", "{}"])
    lines += ["Duty is the share of time, and so of clk cycles, that a pin is high. Estimate W takes write = duty(WEN),",
              "as WEN is high only within MEN (its duty is no more than MEN's), and read = duty(MEN) - write, as REN is",
              "WEN's complement or tied high. Estimate I would take MEN as independent of WEN and REN.",
              f"Estimate used: {', '.join(sorted(estimates))}. Energy per access includes the power of idle cycles, "
              "so it is high where accesses are few.", ""]

    # Combinational cells, each to the nearest endpoint that it feeds
    endpoints = collections.defaultdict(dict)
    for name, inst in insts.items():
        if kind[name] in ("register", "macro") or (kind[name] == "clock" and gate_above[name] == name):
            unit = unit_of(name)
        elif kind[name] == "pad" and inst.getMaster().getType() in ("PAD_OUTPUT", "PAD_INOUT"):
            unit = "top"
        else:
            continue
        for iterm in signal_terms(inst, "INPUT"):
            if iterm.getNet() is not None and iterm.getIoType() == "INPUT":
                endpoints[unit][iterm.getNet().getId()] = iterm.getNet()
    unit_of_cell = {}
    frontier = {}
    for unit, nets in endpoints.items():
        for net in nets.values():
            for driver in drivers_of(net):
                name = name_of[driver.getId()]
                if kind[name] == "logic" and unit < frontier.get(name, "\uffff"):
                    frontier[name] = unit
    while frontier:
        unit_of_cell.update(frontier)
        following = {}
        for name, unit in frontier.items():
            for iterm in signal_terms(insts[name], "INPUT"):
                if iterm.getNet() is None:
                    continue
                for driver in drivers_of(iterm.getNet()):
                    source = name_of[driver.getId()]
                    if kind[source] == "logic" and source not in unit_of_cell and unit < following.get(source, "\uffff"):
                        following[source] = unit
        frontier = following

    logic = [name for name in insts if kind[name] == "logic"]
    groups = collections.defaultdict(lambda: [0, 0.0])
    repair = [0, 0.0]
    for name in logic:
        if HOLD_BUFFER.match(name):
            group = "hold buffers"
        elif name in unit_of_cell:
            group = unit_of_cell[name]
        elif not any(True for _ in signal_terms(insts[name], "OUTPUT")):
            group = "no output (fill, antenna, bond pad)"
        else:
            group = "unattributed"
        groups[group][0] += 1
        groups[group][1] += power[name]
        if REPAIR_BUFFER.match(name):
            repair[0] += 1
            repair[1] += power[name]
    order = sorted(group for group in groups if group in endpoints) + \
        ["hold buffers", "unattributed", "no output (fill, antenna, bond pad)"]
    rows = [(group, *groups[group], percent(groups[group][1])) for group in order]
    logic_mw = sum(power[name] for name in logic)
    rows.append(("all", len(logic), logic_mw, percent(logic_mw)))
    rows.append(("of which repair buffers", repair[0], repair[1], percent(repair[1])))
    lines += ["4. Combinational cells by the unit of the nearest endpoint that they feed"]
    lines += table(rows, ["unit", "cells", "mW", "%"], ["{}", "{}", "{:.3f}", "{:.1f}"])
    lines += ["Endpoints are the data, scan, enable and reset inputs of registers, clock gates and macros, and the",
              "output pads (unit top). Hold buffers have their own row, and repair buffers stay in their units.", ""]

    # Pads
    pads = sorted((name for name in insts if kind[name] == "pad"), key=lambda name: -power[name])
    pad_mw = sum(power[name] for name in pads)
    rows = [(name, insts[name].getMaster().getName(), power[name], percent(power[name])) for name in pads[:5]]
    rest = pads[5:]
    fillers = [name for name in rest if insts[name].getMaster().getType() == "PAD_SPACER"]
    rest = [name for name in rest if name not in fillers]
    rows.append((f"other {len(rest)} pads", "", sum(power[name] for name in rest),
                 percent(sum(power[name] for name in rest))))
    rows.append((f"{len(fillers)} fillers and corners", "", sum(power[name] for name in fillers),
                 percent(sum(power[name] for name in fillers))))
    rows.append(("all", "", pad_mw, percent(pad_mw)))
    lines += ["5. Pads"]
    lines += table(rows, ["pad", "master", "mW", "%"], ["{}", "{}", "{:.3f}", "{:.1f}"])
    lines.append("")

    # Against the sign-off shares
    classes = {"clock": clock_mw, "sequential": register_mw, "combinational": logic_mw, "macro": macro_mw, "pad": pad_mw}
    rows = []
    misses = []
    for share in SHARES + ("total",):
        mw = sum(classes.values()) if share == "total" else classes[share]
        figure = total_mw if share == "total" else figures[f"{share}_power_mw"]
        difference = mw - figure
        within = abs(difference) <= TOLERANCE_MW and abs(difference) <= TOLERANCE_PCT / 100 * abs(figure)
        if not within:
            misses.append(share)
        rows.append((share, mw, figure, difference, "ok" if within else "differs"))
    lines += ["6. Classes against report.json"]
    lines += table(rows, ["class", "here mW", "report mW", "difference", "verdict"],
                   ["{}", "{:.3f}", "{:.3f}", "{:+.4f}", "{}"])
    lines += ["Clock cells are those that the trees above pass through, as in sign-off, where an instance is clock",
              "when an output carries a clock. Pads and macros stand apart whatever their pins carry."]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        fail(f"{', '.join(misses)} differ from report.json by more than {TOLERANCE_PCT}% or {TOLERANCE_MW} mW")
    print(f"PASS: the five classes add up to report.json's power within {TOLERANCE_PCT}% and {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
