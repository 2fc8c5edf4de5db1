"""Early or late hand-off model from the model with the tx_clk arc and timing_model.tcl's measurements.

Every table is replaced by the measured one. The clock-to-output tables take the early or the late
paths at sign-off's derates. Both models take the same setup and hold arcs, with late data and an
early clock for setup and the reverse for hold, and the same clock tree delays, the earliest at
the early derate and the latest at the late one. Before that, the measurements without derate
must give every table of the raw model.

Usage: derated_model.py LIBERTY MEASURED_ARCS early|late LIBERTY_OUT
"""

import re
import sys
from pathlib import Path

# The raw model puts the rising data arc of the three-state pad 0.72 ps below the layout's path at slow.
TOLERANCE_NS = 0.001
OUTPUT_TABLES = {"cell_rise": ("rise", "delay"), "rise_transition": ("rise", "transition"),
                 "cell_fall": ("fall", "delay"), "fall_transition": ("fall", "transition")}
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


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
        found.append((match.group(1), match.group(2).strip('"'), match.start(), group_end(body, match.end() - 1)))
    return found


def attribute(group, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([\w\[\]]+)\"?\s*;", group)
    return match.group(1) if match else None


def read_measured(path):
    """Measured values by kind and key, each a list of (load, delay, transition) or one value."""
    if not path.is_file():
        fail(f"no {path}")
    measured = {}
    for line in path.read_text().splitlines():
        output = re.fullmatch(r"output (\S+) (\w+) (rise|fall) (rise|fall) (raw|early|late) load ([\d.]+) "
                              r"delay (-?[\d.]+) transition ([\d.]+)", line)
        check = re.fullmatch(r"check (\S+) (rise|fall) (setup|hold) (\w+) (rise|fall) (raw|derated) value (-?[\d.]+)", line)
        tree = re.fullmatch(r"tree (\w+) (rise|fall) (rise|fall) (min|max) (raw|derated) value (-?[\d.]+)", line)
        if output:
            key = ("output",) + output.group(1, 2, 3, 4, 5)
            measured.setdefault(key, []).append(tuple(float(value) for value in output.group(6, 7, 8)))
        elif check:
            key = ("check",) + check.group(1, 2, 3, 4, 5, 6)
            if key in measured:
                fail(f"{path}: two values for {' '.join(key)}")
            measured[key] = float(check.group(7))
        elif tree:
            key = ("tree",) + tree.group(1, 2, 3, 4, 5)
            if key in measured:
                fail(f"{path}: two values for {' '.join(key)}")
            measured[key] = float(tree.group(6))
        else:
            fail(f"{path}: unparsed line '{line}'")
    return measured


class Writer:
    """Replaces the values of each table in turn, after comparing the raw ones with the measurement."""

    def __init__(self, measured, side):
        self.measured = measured
        self.side = side
        self.used = set()
        self.worst = 0.0
        self.counts = {"output": 0, "check": 0, "tree": 0}

    def take(self, key, what):
        if key not in self.measured:
            fail(f"no measurement of {what} ({' '.join(key)})")
        self.used.add(key)
        return self.measured[key]

    def compare(self, what, raw, measured):
        difference = abs(raw - measured)
        if difference > TOLERANCE_NS:
            fail(f"{what}: the raw model gives {raw:.5f} ns, the measurement without derate {measured:.5f} ns")
        self.worst = max(self.worst, difference)

    def output_table(self, table, pin, related, launch, name):
        edge, column = OUTPUT_TABLES[name]
        what = f"{pin} {name} from the {launch} of {related}"
        index = re.search(r'index_1\("([^"]+)"\)', table)
        values = re.search(r'values\("([^"]+)"\)', table)
        if not (index and values) or "index_2" in table:
            fail(f"{what} is not one row over the output load:\n{table}")
        loads = [float(load) for load in index.group(1).split(",")]
        raw = [float(value) for value in values.group(1).split(",")]
        column_of = {"delay": 1, "transition": 2}[column]
        rows = {}
        for label in ("raw", self.side):
            rows[label] = self.take(("output", pin, related, launch, edge, label), what)
            if [round(row[0], 5) for row in rows[label]] != [round(load, 5) for load in loads]:
                fail(f"{what}: measured at loads {[row[0] for row in rows[label]]}, the table is on {loads}")
        for raw_value, row in zip(raw, rows["raw"]):
            self.compare(what, raw_value, row[column_of])
        new = ",".join(f"{row[column_of]:.5f}" for row in rows[self.side])
        self.counts["output"] += 1
        return table[:values.start(1)] + new + table[values.end(1):]

    def scalar_table(self, table, what, raw_key, side_key, kind):
        values = re.search(r'values\("(-?[\d.]+)"\)', table)
        if not values or "index_1" in table:
            fail(f"{what} is not a single value:\n{table}")
        self.compare(what, float(values.group(1)), self.take(raw_key, what))
        self.counts[kind] += 1
        return table[:values.start(1)] + f"{self.take(side_key, what):.5f}" + table[values.end(1):]


def rewrite_tables(group, replace, names):
    """The group with each named table passed through replace(table text, table name)."""
    pieces = []
    last = 0
    for name, _, start, end in subgroups(group, "|".join(names)):
        pieces.append(group[last:start])
        pieces.append(replace(group[start:end], name))
        last = end
    pieces.append(group[last:])
    return "".join(pieces)


def rewrite_timing(writer, pin, group):
    related = attribute(group, "related_pin")
    kind = attribute(group, "timing_type") or "combinational"
    sense = attribute(group, "timing_sense")
    if kind in ("rising_edge", "falling_edge"):
        launch = "rise" if kind == "rising_edge" else "fall"
        return rewrite_tables(group, lambda table, name: writer.output_table(table, pin, related, launch, name),
                              OUTPUT_TABLES)
    if kind == "combinational" and sense in ("positive_unate", "negative_unate"):
        # An inverting arc from the clock takes its output rise from the falling clock edge.
        def launch_of(name):
            edge = OUTPUT_TABLES[name][0]
            return edge if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[edge]
        return rewrite_tables(group, lambda table, name: writer.output_table(table, pin, related, launch_of(name), name),
                              OUTPUT_TABLES)
    if kind in CHECK_TYPES:
        role, clock_edge = CHECK_TYPES[kind]
        def check(table, name):
            edge = {"rise_constraint": "rise", "fall_constraint": "fall"}[name]
            key = ("check", pin, edge, role, related, clock_edge)
            return writer.scalar_table(table, f"{pin} {kind} {name} to {related}", key + ("raw",),
                                       key + ("derated",), "check")
        return rewrite_tables(group, check, ("rise_constraint", "fall_constraint"))
    if kind in TREE_TYPES and sense in ("positive_unate", "negative_unate"):
        def tree(table, name):
            edge = {"cell_rise": "rise", "cell_fall": "fall"}[name]
            clock_edge = edge if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[edge]
            key = ("tree", pin, clock_edge, edge, TREE_TYPES[kind])
            return writer.scalar_table(table, f"{pin} {kind} {name}", key + ("raw",), key + ("derated",), "tree")
        return rewrite_tables(group, tree, ("cell_rise", "cell_fall"))
    fail(f"{pin}: timing group of type {kind}, sense {sense}, related to {related} is not handled")


def main():
    source, measured_path, side, model_path = sys.argv[1], Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
    if side not in ("early", "late"):
        fail(f"side {side}, expected early or late")
    if not Path(source).is_file():
        fail(f"no {source}")
    text = Path(source).read_text()
    library = re.search(r"^library \(dbf_chip_(\w+)\)", text, re.M)
    if not library:
        fail(f"{source}: no library dbf_chip_CORNER")
    measured = read_measured(measured_path)
    writer = Writer(measured, side)

    pieces = []
    last = 0
    for _, pin, pin_start, pin_end in subgroups(text, "pin"):
        pin_text = text[pin_start:pin_end]
        body = pin_text[pin_text.index("{") + 1:-1]
        if re.search(r"\bpin\(", body):
            fail(f"{source}: pin {pin} holds another pin")
        pieces.append(text[last:pin_start])
        pin_pieces = []
        pin_last = 0
        for _, _, start, end in subgroups(pin_text, "timing"):
            pin_pieces.append(pin_text[pin_last:start])
            pin_pieces.append(rewrite_timing(writer, pin, pin_text[start:end]))
            pin_last = end
        pin_pieces.append(pin_text[pin_last:])
        pieces.append("".join(pin_pieces))
        last = pin_end
    pieces.append(text[last:])
    model = "".join(pieces)

    unused = sorted(" ".join(key) for key in measured
                    if key not in writer.used and key[-1] in ("raw", side, "derated"))
    if unused:
        fail(f"measured arcs that the model does not have: {'; '.join(unused[:5])}")

    corner = library.group(1)
    model = model.replace(f"library (dbf_chip_{corner})", f"library (dbf_chip_{corner}_{side})", 1)
    model_path.write_text(model)
    print(f"{model_path.name}: {writer.counts['output']} tables of clock-to-output arcs from the {side} paths, "
          f"{writer.counts['check']} setup and hold values and {writer.counts['tree']} clock tree delays at "
          f"sign-off's derates; without derate the measurements equal the raw model within "
          f"{writer.worst * 1000:.2f} ps")


if __name__ == "__main__":
    main()
