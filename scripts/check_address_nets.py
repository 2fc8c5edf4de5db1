"""Routed length against pin distance on the weight macros' address nets."""

import argparse
import os
import re
import sys

import odb

SLOTS = 5
MACRO = "u_core.u_weight_store.g_slot[{}].u_wgt.u_macro"
MACRO_MASTER = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
ADDRESS_BITS = 10
PIN_GROUPS = ("A_ADDR", "A_BIST_ADDR")
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)")
TIE = re.compile(r"sg13g2_tie")
DIODE = re.compile(r"sg13g2_antenna")
WORST_PATHS = 5


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def routed_length(wire):
    """Centre-line length of the wire's segments in database units."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    total = 0
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return total
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if previous is not None:
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = (point[0], point[1])


def signal_terms(inst, direction):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if iterm.getIoType() in (direction, "INOUT"):
            yield iterm


class Net:
    """Driver, sinks and routing of one signal net."""

    def __init__(self, net, unit):
        self.name = plain(net.getName())
        self.problem = None
        self.driver = None
        self.sinks = []
        drivers = []
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = (plain(iterm.getInst().getName()), master, iterm.getMTerm().getName(), centre(iterm.getBBox()))
            if iterm.getIoType() in ("OUTPUT", "INOUT"):
                drivers.append(pin)
            elif not DIODE.match(master):
                self.sinks.append(pin)
        for bterm in net.getBTerms():
            pin = (bterm.getName(), "port", bterm.getName(), centre(bterm.getBBox()))
            (drivers if bterm.getIoType() == "INPUT" else self.sinks).append(pin)
        if len(drivers) != 1:
            self.problem = f"{len(drivers)} drivers"
            return
        self.driver = drivers[0]
        self.tied = net.getSigType() in ("POWER", "GROUND") or bool(TIE.match(self.driver[1]))
        if not self.sinks:
            self.problem = "no sink"
            return
        self.distance = max(manhattan(self.driver[3], sink[3]) for sink in self.sinks) / unit
        wire = net.getWire()
        self.length = routed_length(wire) / unit if wire is not None else 0.0
        if wire is None:
            self.problem = "no routing (no dbWire)"
        elif self.length == 0:
            self.problem = "no routing (the dbWire holds no segment)"
        elif self.distance == 0:
            self.problem = "zero distance from driver to farthest sink"
        else:
            self.ratio = self.length / self.distance


def table(rows, header, text_columns):
    """Aligned columns, text on the left and figures on the right."""
    cells = [header] + rows
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    return ["  ".join(text.ljust(width) if column < text_columns else text.rjust(width)
                      for column, (text, width) in enumerate(zip(line, widths))).rstrip()
            for line in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=1.5, help="largest routed length over farthest distance")
    parser.add_argument("--out")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"no file {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.odb} holds no block")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    # Macro pins
    nets = {}
    pins = []
    notes = []
    for slot in range(SLOTS):
        name = MACRO.format(slot)
        inst = block.findInst(escaped(name)) or block.findInst(name)
        if inst is None:
            fail(f"no instance {name}")
        if inst.getMaster().getName() != MACRO_MASTER:
            fail(f"{name} is a {inst.getMaster().getName()}, not a {MACRO_MASTER}")
        for group in PIN_GROUPS:
            for bit in range(ADDRESS_BITS):
                pin_name = f"{group}[{bit}]"
                iterm = inst.findITerm(pin_name)
                if iterm is None:
                    fail(f"{name} has no pin {pin_name}")
                net = iterm.getNet()
                if net is None:
                    if group == "A_ADDR":
                        fail(f"{name}/{pin_name} is not connected")
                    notes.append(f"{slot} {pin_name} unconnected")
                    continue
                if net.getId() not in nets:
                    nets[net.getId()] = Net(net, unit)
                record = nets[net.getId()]
                if record.driver is not None and record.tied:
                    if group == "A_ADDR":
                        fail(f"{name}/{pin_name} is tied by {record.driver[0]} ({record.driver[1]})")
                    notes.append(f"{slot} {pin_name} tied")
                    continue
                pins.append((slot, pin_name, iterm, record))

    checked = {id(record): record for _, _, _, record in pins}.values()
    problems = [f"{record.name}: {record.problem}" for record in checked if record.problem]
    measured = sorted((record for record in checked if not record.problem), key=lambda record: -record.ratio)
    signal_counts = {group: sum(1 for _, pin_name, _, _ in pins if pin_name.startswith(group + "["))
                     for group in PIN_GROUPS}

    lines = [f"Address nets of the weight macros in {args.odb}, written by scripts/check_address_nets.py",
             f"{SLOTS} macros {MACRO_MASTER}: "
             + ", ".join(f"{count} {group} pins on signals" for group, count in signal_counts.items())
             + f", {len(checked)} nets, limit {args.limit:g}"]
    if notes:
        lines.append("Not checked: " + ", ".join(notes))
    lines.append("")

    # Per net
    rows = []
    for record in measured:
        driven = {}
        for slot, pin_name, _, owner in pins:
            if owner is record:
                driven.setdefault(pin_name, []).append(str(slot))
        macro_pins = " ".join(f"{pin_name}:{','.join(slots)}" for pin_name, slots in driven.items())
        rows.append([record.name, record.driver[0], record.driver[1], macro_pins,
                     str(len(record.sinks)), f"{record.distance:.1f}", f"{record.length:.1f}", f"{record.ratio:.2f}"])
    lines.append("Per net, worst first (macro pins as PIN:SLOTS)")
    lines += table(rows, ["net", "driver", "master", "macro pins", "sinks", "farthest um", "routed um", "ratio"], 4)
    lines.append("")

    # Paths from the register
    paths = []
    for slot, pin_name, iterm, record in pins:
        if record.problem or not pin_name.startswith("A_ADDR["):
            continue
        net = iterm.getNet()
        sink = centre(iterm.getBBox())
        length = 0.0
        hops = 0.0
        stages = 0
        seen = set()
        while True:
            if net.getId() in seen:
                problems.append(f"{slot} {pin_name}: the path back from the pin loops at {plain(net.getName())}")
                break
            seen.add(net.getId())
            if net.getId() not in nets:
                nets[net.getId()] = Net(net, unit)
            upstream = nets[net.getId()]
            if upstream.problem:
                problems.append(f"{upstream.name}, on the path to {slot} {pin_name}: {upstream.problem}")
                break
            length += upstream.length
            hops += manhattan(upstream.driver[3], sink) / unit
            inst = block.findInst(escaped(upstream.driver[0])) or block.findInst(upstream.driver[0])
            if upstream.driver[1] == "port" or inst is None or not REPEATER.match(upstream.driver[1]):
                distance = manhattan(upstream.driver[3], centre(iterm.getBBox())) / unit
                if distance == 0:
                    problems.append(f"{slot} {pin_name}: zero distance from {upstream.driver[0]}")
                else:
                    paths.append((length / distance, slot, pin_name, upstream.driver, stages, distance, hops, length))
                break
            inputs = list(signal_terms(inst, "INPUT"))
            if len(inputs) != 1:
                problems.append(f"{upstream.driver[0]} ({upstream.driver[1]}) has {len(inputs)} connected inputs")
                break
            net = inputs[0].getNet()
            sink = centre(inputs[0].getBBox())
            stages += 1
    paths.sort(key=lambda path: -path[0])
    rows = [[f"{slot} {pin_name}", f"{driver[0]}/{driver[2]}", driver[1], str(stages), f"{distance:.1f}",
             f"{hops:.1f}", f"{length:.1f}", f"{hops / distance:.2f}", f"{ratio:.2f}"]
            for ratio, slot, pin_name, driver, stages, distance, hops, length in paths[:WORST_PATHS]]
    lines.append(f"A_ADDR paths from the first driver other than a buffer or inverter, "
                 f"{WORST_PATHS} worst of {len(paths)}")
    lines += table(rows, ["macro pin", "from", "master", "repeaters", "distance um", "stages um", "routed um",
                          "stages ratio", "ratio"], 3)
    lines.append("Stages add the pin-to-pin distances along the string. Routed adds up the whole nets,")
    lines.append("branches to other sinks included.")
    lines.append("")

    # Verdict
    over = [record for record in measured if record.ratio > args.limit]
    if measured:
        lines.append(f"Worst ratio {measured[0].ratio:.2f} on {measured[0].name}, "
                     f"driven by {measured[0].driver[0]} ({measured[0].driver[1]})")
    lines += [f"FAIL: {problem}" for problem in problems]
    if over:
        lines.append(f"FAIL: {len(over)} of {len(checked)} nets over the ratio limit of {args.limit:g}")
    if not problems and not over:
        lines.append(f"PASS: all {len(checked)} nets within the ratio limit of {args.limit:g}")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems or over else 0)


if __name__ == "__main__":
    main()
