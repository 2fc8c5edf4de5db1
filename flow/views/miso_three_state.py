"""Hand-off model with spi_miso as a three-state output of spi_cs_n and test_mode.

The tables of the enable and disable arcs come from timing_model.tcl's measurements through the
pad enable, on the loads of the model's own spi_miso data arc, from the early paths for the early
model and the late ones for the late model. As in the kit's
sg13g2_IOPadTriOut30mA, each arc has cell_rise, rise_transition, cell_fall and fall_transition.
The enable's rise is high impedance to 1 and its fall high impedance to 0. The disable's rise is
0 to high impedance and its fall 1 to high impedance.

Usage: miso_three_state.py LIBERTY MEASURED_ARCS LIBERTY_OUT
"""

import re
import sys
from pathlib import Path

THREE_STATE = "spi_cs_n & !test_mode"
TABLES = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")
MEASURED_ARCS = ("enable", "release")

# Arc, timing type and sense; the sense is that of the output enable, as in the kit's pad.
THREE_STATE_ARCS = (
    ("enable", "three_state_enable", "negative_unate"),
    ("release", "three_state_disable", "positive_unate"),
)


def fail(message):
    print(f"[FAIL] {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def subgroups(body, name_pattern):
    found = []
    for match in re.finditer(rf"\b({name_pattern})\(([^)]*)\)\s*\{{", body):
        found.append((match.group(1), match.group(2), match.start(), group_end(body, match.end() - 1)))
    return found


def attribute(group, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([\w]+)\"?\s*;", group)
    return match.group(1) if match else None


def pin_group(text, name):
    """Start and end of a pin's body in the cell."""
    pin = re.search(rf'pin\("{name}"\)\s*\{{', text)
    if not pin:
        fail(f"no pin {name} in the model")
    return pin.end(), group_end(text, pin.end() - 1) - 1


def one_table(group, name):
    """Template, index_1 text and values of the one table called name in a timing group."""
    tables = [group[start:end] for _, _, start, end in subgroups(group, name)]
    if len(tables) != 1:
        fail(f"{len(tables)} {name} tables in spi_miso's arc")
    template = re.match(rf"{name}\((\w+)\)", tables[0])
    index = re.search(r'index_1\("([^"]+)"\)', tables[0])
    values = re.search(r'values\("([^"]+)"\)', tables[0])
    if not (template and index and values) or "index_2" in tables[0]:
        fail(f"spi_miso's {name} table is not one row over the output load:\n{tables[0]}")
    return template.group(1), index.group(1), [float(value) for value in values.group(1).split(",")]


def read_measured(path, corner, side, loads):
    """(load, delay, transition) rows of each measured arc and spi_miso edge of one side."""
    if not path.is_file():
        fail(f"no {path}")
    measured = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (early|late) (\w+) (rise|fall) load ([\d.]+) delay ([\d.]+) transition ([\d.]+)",
                             line.strip())
        if not match or match.group(3) not in MEASURED_ARCS:
            fail(f"{path}: unparsed line '{line}'")
        if match.group(1) != corner:
            fail(f"{path}: measured at {match.group(1)}, the model is of {corner}")
        if match.group(2) != side:
            continue
        row = tuple(float(value) for value in match.group(5, 6, 7))
        measured.setdefault((match.group(3), match.group(4)), []).append(row)
    for arc in MEASURED_ARCS:
        for edge in ("rise", "fall"):
            rows = measured.get((arc, edge), [])
            if [round(row[0], 5) for row in rows] != [round(load, 5) for load in loads]:
                fail(f"{path}: {arc} {edge} measured at loads {[row[0] for row in rows]}, "
                     f"the model's tables are on {loads}")
            if any(row[1] <= 0 or row[2] <= 0 for row in rows):
                fail(f"{path}: {arc} {edge} has a delay or transition that is not positive")
    return measured


def main():
    source, measured_path, model_path = (Path(argument) for argument in sys.argv[1:4])
    text = source.read_text()
    library = re.search(r"^library \(dbf_chip_(\w+)_(early|late)\)", text, re.M)
    if not library:
        fail(f"{source}: no library dbf_chip_CORNER_early or dbf_chip_CORNER_late")
    corner, side = library.group(1, 2)

    for name in ("spi_cs_n", "test_mode"):
        start, end = pin_group(text, name)
        if attribute(text[start:end], "direction") != "input":
            fail(f"{source}: {name} is not an input")

    start, end = pin_group(text, "spi_miso")
    body = text[start:end]
    if re.search(r"\bthree_state\s*:", body):
        fail(f"{source}: spi_miso already has a three_state function")
    arcs = [body[arc_start:arc_end] for _, _, arc_start, arc_end in subgroups(body, "timing")]
    from_cs = [arc for arc in arcs if attribute(arc, "related_pin") == "spi_cs_n"]
    if from_cs:
        fail(f"{source}: spi_miso has {len(from_cs)} arcs from spi_cs_n; spi_cs_n should reach it only "
             "through the pad enable, which the raw model leaves out")
    if not arcs:
        fail(f"{source}: spi_miso has no timing arc")

    # The three-state tables take the loads of spi_miso's own data arc.
    tables = {name: one_table(arcs[0], name) for name in TABLES}
    template, index = tables["cell_rise"][:2]
    if any(tables[name][:2] != (template, index) for name in TABLES):
        fail(f"{source}: spi_miso's tables are on different templates or loads")
    loads = [float(load) for load in index.split(",")]
    measured = read_measured(measured_path, corner, side, loads)

    indent = re.search(r"\n(\s*)timing\(\)", body).group(1)
    groups = []
    for arc, timing_type, sense in THREE_STATE_ARCS:
        lines = [
            "timing() {",
            '  related_pin : "spi_cs_n";',
            f"  timing_sense : {sense};",
            f"  timing_type : {timing_type};",
        ]
        for name, edge, column in (("cell_rise", "rise", 1), ("rise_transition", "rise", 2),
                                   ("cell_fall", "fall", 1), ("fall_transition", "fall", 2)):
            values = ",".join(f"{row[column]:.5f}" for row in measured[(arc, edge)])
            lines.extend([f"  {name}({template}) {{", f'    index_1("{index}");', f'    values("{values}");', "  }"])
        lines.append("}")
        groups.append("\n".join(indent + line for line in lines))

    direction = re.search(r"\n(\s*)direction\s*:\s*output\s*;", body)
    if not direction:
        fail(f"{source}: spi_miso is not an output")
    new_body = (body[:direction.end()] + f'\n{direction.group(1)}three_state : "{THREE_STATE}";'
                + body[direction.end():].rstrip() + "\n" + "\n".join(groups) + "\n" + indent[:-2])
    model_path.write_text(text[:start] + new_body + text[end:])

    summary = ", ".join(f"{arc} {measured[(arc, 'rise')][0][1]:.3f}/{measured[(arc, 'fall')][0][1]:.3f} ns"
                        for arc, _, _ in THREE_STATE_ARCS)
    print(f"{model_path.name}: spi_miso three-state when {THREE_STATE}, {side} enable and disable arcs from "
          f"spi_cs_n on {len(loads)} loads ({summary} rise/fall at {loads[0]:g} pF)")


if __name__ == "__main__":
    main()
