"""Pad map of the final layout, held to the pad map of the floorplan settings."""

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

import odb

SIDES = ("north", "west", "south", "east")
SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
BOND_PAD = "bondpad_70x70"
CORNER = "sg13g2_Corner"

# The settings are Tcl, so a Tcl shell reads them exactly as the floorplan stage does
SETTINGS_READER = r"""
source [lindex $argv 0]
foreach side [lrange $argv 1 end] {
    if {![info exists pad_map($side)]} {
        puts stderr "pad_map($side) is not set"
        exit 1
    }
    foreach group $pad_map($side) {
        if {[llength $group] != 3} {
            puts stderr "pad_map($side): '$group' is not a group {from to names}"
            exit 1
        }
        lassign $group from to names
        puts "group\t$side\t$from\t$to"
        foreach name $names {
            if {[regexp {\s} $name]} {
                puts stderr "pad_map($side): '$name' contains white space"
                exit 1
            }
            puts "pad\t$name"
        }
    }
}
"""


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def um(value, unit):
    return value / unit


# Pad map settings
def read_pad_map(settings):
    if not os.path.isfile(settings):
        fail(f"no settings file {settings}")
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        fail("tclsh is not installed, so the pad map settings cannot be read")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as reader:
        reader.write(SETTINGS_READER)
        reader.flush()
        result = subprocess.run([tclsh, reader.name, settings, *SIDES], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read the pad map from {settings}: {result.stderr.strip()}")

    groups = {side: [] for side in SIDES}
    group = None
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 4:
            group = {"from": float(fields[2]), "to": float(fields[3]), "names": []}
            groups[fields[1]].append(group)
        elif fields[0] == "pad" and len(fields) == 2 and group is not None:
            group["names"].append(fields[1])
        else:
            fail(f"{settings}: unexpected line from the settings reader: {line!r}")
    for side in SIDES:
        if not any(group["names"] for group in groups[side]):
            fail(f"{settings}: pad_map({side}) names no pad")
    return groups


# Pad cells, bond pads and corners of the layout
def is_pad(inst):
    return inst.getMaster().getName().startswith("sg13g2_IOPad")


def signal_port(pad):
    for iterm in pad.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
            ports = [bterm.getName() for bterm in iterm.getNet().getBTerms()]
            if len(ports) != 1:
                fail(f"pad {pad.getName()}: net {iterm.getNet().getName()} has {len(ports)} ports")
            return ports[0], iterm.getNet()
    return None, None


def pad_instance(block, name):
    """A name of the pad map is a supply pad instance or the port of a signal pad."""
    inst = block.findInst(name)
    if inst is not None:
        return inst
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        fail(f"the pad map names {name}, which is neither a pad instance nor a port")
    for iterm in port.getNet().getITerms():
        if iterm.getMTerm().getName() == "pad" and is_pad(iterm.getInst()):
            return iterm.getInst()
    fail(f"no pad on port {name}")


def abutting(bond, pad, side):
    """The bond pad lies against the outer edge of the pad and overlaps it along the side."""
    inner = {"north": bond.yMin() == pad.yMax(), "south": bond.yMax() == pad.yMin(),
             "east": bond.xMin() == pad.xMax(), "west": bond.xMax() == pad.xMin()}[side]
    if side in ("north", "south"):
        return inner and bond.xMin() < pad.xMax() and pad.xMin() < bond.xMax()
    return inner and bond.yMin() < pad.yMax() and pad.yMin() < bond.yMax()


def nearest_side(box, die):
    distance = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "east": die.xMax() - box.xMax(),
        "west": box.xMin() - die.xMin(),
    }
    return min(distance, key=distance.get)


def along(side, box):
    if side in ("north", "south"):
        return (box.xMin() + box.xMax()) / 2
    return (box.yMin() + box.yMax()) / 2


def collect(block):
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    pads = []
    bonds = []
    corners = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if is_pad(inst):
            pads.append(inst)
        elif master == BOND_PAD:
            bonds.append(inst)
        elif master == CORNER:
            corners.append(inst)
    if not pads:
        fail("the layout contains no sg13g2_IOPad cells")

    unplaced = [pad.getName() for pad in pads if not pad.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} pads are not placed: {' '.join(unplaced)}")
    unplaced = [bond.getName() for bond in bonds if not bond.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} bond pads are not placed: {' '.join(unplaced)}")
    if len(corners) != 4 or not all(corner.isPlaced() for corner in corners):
        fail(f"expected four placed {CORNER} cells, found {len(corners)}")

    # Bond pads against the outer pad edges
    sides = {pad.getName(): nearest_side(pad.getBBox(), die) for pad in pads}
    bond_of = {pad.getName(): [] for pad in pads}
    for bond in bonds:
        owners = []
        for pad in pads:
            side = sides[pad.getName()]
            if abutting(bond.getBBox(), pad.getBBox(), side):
                owners.append(pad)
        if not owners:
            fail(f"bond pad {bond.getName()} lies against the outer edge of no pad")
        if len(owners) > 1:
            names = " ".join(pad.getName() for pad in owners)
            fail(f"bond pad {bond.getName()} lies against the outer edge of {len(owners)} pads ({names})")
        bond_of[owners[0].getName()].append(bond)
    for pad in pads:
        found = bond_of[pad.getName()]
        if len(found) != 1:
            names = " ".join(bond.getName() for bond in found) or "none"
            fail(f"pad {pad.getName()} has {len(found)} bond pads ({names}), expected one")
        side = sides[pad.getName()]
        offset = along(side, found[0].getBBox()) - along(side, pad.getBBox())
        if offset != 0:
            fail(f"bond pad {found[0].getName()} is {um(offset, unit):.3f} um off the centre of pad {pad.getName()}")

    # Signal pads name their port, supply pads their rail and index
    rows = []
    for pad in pads:
        bond = bond_of[pad.getName()][0]
        master = pad.getMaster().getName()
        port, net = signal_port(pad)
        if port is not None:
            bond_nets = {iterm.getNet().getName() for iterm in bond.getITerms() if iterm.getNet() is not None}
            if bond_nets != {net.getName()}:
                fail(f"bond pad {bond.getName()} of pad {pad.getName()} is on {sorted(bond_nets)}, not {net.getName()}")
            function = f"``{port}``"
        elif master in SUPPLIES:
            index = re.search(r"_(\d+)$", pad.getName())
            if index is None:
                fail(f"supply pad {pad.getName()} has no index at the end of its name")
            function = f"{SUPPLIES[master]} {index.group(1)}"
        else:
            fail(f"pad {pad.getName()} ({master}) has neither a port nor a known supply")
        box = bond.getBBox()
        rows.append({
            "inst": pad,
            "side": sides[pad.getName()],
            "master": master,
            "function": function,
            "along": along(sides[pad.getName()], pad.getBBox()),
            "x": (box.xMin() + box.xMax()) / 2 - die.xMin(),
            "y": (box.yMin() + box.yMax()) / 2 - die.yMin(),
        })

    # The pad rows run between the corner cells
    low_x = min(corner.getBBox().xMax() for corner in corners)
    high_x = max(corner.getBBox().xMin() for corner in corners)
    low_y = min(corner.getBBox().yMax() for corner in corners)
    high_y = max(corner.getBBox().yMin() for corner in corners)
    spans = {"north": (low_x, high_x), "south": (low_x, high_x), "east": (low_y, high_y), "west": (low_y, high_y)}
    return rows, spans


# Layout against the settings
def check(rows, groups, spans, block, settings):
    by_inst = {row["inst"].getName(): row for row in rows}
    expected = {}
    span_of = {}
    for side in SIDES:
        expected[side] = []
        for group in groups[side]:
            for name in group["names"]:
                inst = pad_instance(block, name)
                label = name if name == inst.getName() else f"{name} ({inst.getName()})"
                if inst.getName() in span_of:
                    fail(f"{settings}: the pad map names pad {inst.getName()} twice")
                expected[side].append(inst.getName())
                span_of[inst.getName()] = (side, group["from"], group["to"], label)

    problems = []
    missing = sorted(set(by_inst) - set(span_of))
    if missing:
        problems.append(f"pads that the pad map does not name: {' '.join(missing)}")
    for name, (side, start, end, label) in span_of.items():
        if name not in by_inst:
            problems.append(f"the pad map names {label}, which is not a pad cell")
            continue
        row = by_inst[name]
        if row["side"] != side:
            problems.append(f"{label} is on the {row['side']} side, the pad map puts it on the {side} side")
            continue
        low, high = spans[side]
        if not low + start * (high - low) <= row["along"] <= low + end * (high - low):
            problems.append(f"{label} lies outside its span {start} to {end} of the {side} side")

    for side in SIDES:
        found = [row["inst"].getName() for row in sorted(rows, key=lambda row: row["along"]) if row["side"] == side]
        if len(found) != len(expected[side]):
            problems.append(f"{side}: {len(found)} pads in the layout, {len(expected[side])} in the pad map")
        if found != expected[side]:
            position = next((i for i, (a, b) in enumerate(zip(found, expected[side])) if a != b),
                            min(len(found), len(expected[side])))
            problems.append(f"{side}: order differs from the pad map at position {position + 1}:\n"
                            f"    layout:  {' '.join(found)}\n"
                            f"    pad map: {' '.join(expected[side])}")
    if problems:
        fail(f"the layout differs from the pad map of {settings}:\n  " + "\n  ".join(problems))
    return expected


# Document
def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def render(rows, expected, block):
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    by_inst = {row["inst"].getName(): row for row in rows}
    counts = ", ".join(f"{len(expected[side])} {side}" for side in SIDES)
    lines = []
    for side in SIDES:
        for order, name in enumerate(expected[side], start=1):
            row = by_inst[name]
            lines.append([side.capitalize(), str(order), f"``{name}``", row["master"], row["function"],
                          f"{um(row['x'], unit):.2f}", f"{um(row['y'], unit):.2f}"])
    header = ["Side", "Order", "Pad instance", "Pad cell", "Signal or supply", "Bond pad x (um)", "Bond pad y (um)"]
    summary = (f"The pad ring of ``{block.getName()}`` contains {len(rows)} pads ({counts}), each with a "
               f"{BOND_PAD} bond pad on its outer edge. North and south pads are numbered from west to east, "
               "east and west pads from south to north, and bond pad centres are given in um from the "
               f"lower-left corner of the {um(die.dx(), unit):.2f} x {um(die.dy(), unit):.2f} um die.")
    return "\n".join([
        ".. Generated by scripts/pad_map.py from the final layout. Do not edit by hand.",
        "",
        "Pad map",
        "=======",
        "",
        textwrap.fill(summary, width=80),
        "",
        table(header, lines),
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--settings", default="flow/settings/floorplan.tcl")
    parser.add_argument("--out", default="doc/pad_map.rst")
    parser.add_argument("--check", action="store_true", help="fail if --out differs from the layout")
    args = parser.parse_args()

    groups = read_pad_map(args.settings)
    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.odb} holds no design")
    block = db.getChip().getBlock()

    rows, spans = collect(block)
    expected = check(rows, groups, spans, block, args.settings)
    text = render(rows, expected, block)

    if args.check:
        with tempfile.NamedTemporaryFile("w", suffix=".rst", delete=False) as fresh:
            fresh.write(text)
        try:
            if not os.path.isfile(args.out):
                fail(f"no file {args.out}; run make pad-map")
            with open(args.out) as stream:
                committed = stream.read()
            with open(fresh.name) as stream:
                regenerated = stream.read()
        finally:
            os.unlink(fresh.name)
        if committed != regenerated:
            diff = difflib.unified_diff(committed.splitlines(), regenerated.splitlines(),
                                        f"{args.out} (current)", f"{args.out} (from {args.odb})", lineterm="")
            print("\n".join(diff))
            fail(f"{args.out} differs from the layout in {args.odb}; run make pad-map")
        print(f"PASS {args.out} matches {args.odb}")
        return

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"wrote {args.out}: {len(rows)} pads from {args.odb}")


if __name__ == "__main__":
    main()
