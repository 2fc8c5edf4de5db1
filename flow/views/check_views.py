"""Read-back of the layout views in KLayout, the corner order and the early and late sides of the models,
the parasitics, and the manifest.

Usage: check_views.py VIEWS_DIR MODE...
"""

import re
import sys
from pathlib import Path

import klayout.db as db

SEAL_RING = (39, 4)
ACTIVE_FILL = (1, 22)
METAL1_FILL = (8, 22)
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SIDES = ["early", "late"]
MODELS = [f"dbf_chip_{corner}_{side}.lib" for corner in CORNERS for side in SIDES]
LONG_NETS = 5
CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
               "removal_rising", "removal_falling", "min_clock_tree_path", "max_clock_tree_path")


def views_list(modes):
    return [
        ("dbf_chip.gds", "final layout with pad ring, seal ring and fill (GDSII)"),
        ("dbf_chip.lef", "abstract with pins and obstructions (LEF)"),
        *[(f"dbf_chip_{corner}_{side}.lib", f"{side} timing model at {corner} with sign-off's derates, "
           "functional mode (Liberty)") for corner in CORNERS for side in SIDES],
        ("dbf_chip.v", "netlist without supply pins (Verilog)"),
        ("dbf_chip_pg.v", "netlist with supply pins (Verilog)"),
        *[(f"dbf_chip_{corner}.spef", f"parasitics at {corner} as extracted and timed by sign-off (SPEF)")
          for corner in CORNERS],
        *[(f"dbf_chip_{mode}.sdc", f"constraints of the {mode} mode after the clock tree (SDC)") for mode in modes],
    ]


def fail(message):
    print(f"[FAIL] {message}", file=sys.stderr)
    sys.exit(1)


def has_shapes(layout, cell, layer):
    shapes = cell.begin_shapes_rec(layout.layer(*layer))
    return not shapes.at_end()


def netlist_ports(path):
    ports = set()
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if not match:
            continue
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(5)}[{bit}]")
        else:
            ports.add(match.group(5))
    if not ports:
        fail(f"no ports found in {path}")
    return ports


def check_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["dbf_chip"]:
        fail(f"{path.name}: top cells {tops}, expected dbf_chip alone")
    top = layout.cell("dbf_chip")
    if top.bbox().empty() or not top.child_cells():
        fail(f"{path.name}: dbf_chip is empty")
    pads = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("sg13g2_IOPad"))
    if not pads:
        fail(f"{path.name}: no pad cells")
    for name, layer in (("seal ring", SEAL_RING), ("active fill", ACTIVE_FILL), ("Metal1 fill", METAL1_FILL)):
        if not has_shapes(layout, top, layer):
            fail(f"{path.name}: no {name} on {layer[0]}/{layer[1]}")
    box = top.dbbox()
    print(f"{path.name}: dbf_chip {box.width():.2f} x {box.height():.2f} um, {top.child_cells()} child cells, "
          f"pads {', '.join(pads)}, seal ring and fill present")


def check_lef(path, ports):
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell("dbf_chip"):
        fail(f"{path.name}: no macro dbf_chip")
    top = layout.cell("dbf_chip")
    pins = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            pins.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    missing = sorted(ports - pins)
    if missing:
        fail(f"{path.name}: ports without a pin: {' '.join(missing[:10])}")
    print(f"{path.name}: macro dbf_chip {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, {len(pins)} pins")


def lef_directions(path):
    """Direction of every pin of the abstract, supplies included, by port name."""
    directions = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", path.read_text(), re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+([A-Z ]+?)\s*;", body, re.M)
        if not direction:
            fail(f"{path.name}: PIN {name} has no DIRECTION")
        directions[name] = direction.group(1)
    if not directions:
        fail(f"{path.name}: no pins")
    return directions


def liberty_directions(path):
    """Direction of every pin and bus of a model, with OUTPUT TRISTATE for a three_state output."""
    directions = {}
    text = path.read_text()
    for match in re.finditer(r'^\s*(pin|bus)\("?([^")]+)"?\)\s*\{', text, re.M):
        depth, end = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            if not brace:
                fail(f"{path.name}: unbalanced braces after {match.group(0).strip()}")
            depth += 1 if brace.group(0) == "{" else -1
            end = brace.end()
        body = text[match.end():end]
        # Only the group's own attributes: nested groups are cut out
        own = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\{[^{}]*\}[^{}]*\}", "", body))
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", own, re.M)
        if not direction:
            continue
        value = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(direction.group(1))
        if value is None:
            fail(f"{path.name}: {match.group(2)} has direction {direction.group(1)}")
        if value == "OUTPUT" and re.search(r"^\s*three_state\s*:", own, re.M):
            value = "OUTPUT TRISTATE"
        directions.setdefault(match.group(2), value)
    if not directions:
        fail(f"{path.name}: no pins")
    return directions


# The abstract and every model give each port the same direction, three-state outputs included.
def check_directions(views):
    lef = lef_directions(views / "dbf_chip.lef")
    by_port = {}
    for name, direction in lef.items():
        by_port.setdefault(re.sub(r"\[\d+\]$", "", name), set()).add(direction)
    for port, directions in by_port.items():
        if len(directions) != 1:
            fail(f"dbf_chip.lef: bus {port} has bits of directions {sorted(directions)}")
    for name in MODELS:
        model = {}
        for pin, direction in liberty_directions(views / name).items():
            model.setdefault(re.sub(r"\[\d+\]$", "", pin), set()).add(direction)
        for port, directions in model.items():
            if len(directions) != 1:
                fail(f"{name}: {port} has bits of directions {sorted(directions)}")
            model[port] = directions.pop()
        if model.keys() != by_port.keys():
            fail(f"{name} and dbf_chip.lef differ in their ports: {' '.join(sorted(model.keys() ^ by_port.keys()))}")
        for port, direction in model.items():
            if by_port[port] != {direction}:
                fail(f"{port}: {direction} in {name}, {' '.join(sorted(by_port[port]))} in dbf_chip.lef")
    three_state = sorted(port for port, directions in by_port.items() if "OUTPUT TRISTATE" in directions)
    print(f"directions: dbf_chip.lef and the {len(MODELS)} models agree on {len(by_port)} ports; "
          f"three-state: {' '.join(three_state) or 'none'}")


# A model written with several corners loaded carries the slow corner's delays, so the clock to
# irq delay must fall from the slow to the fast corner on each side.
def check_corner_order(views):
    for side in SIDES:
        delays = {}
        for corner in CORNERS:
            text = (views / f"dbf_chip_{corner}_{side}.lib").read_text()
            pin = re.search(r'pin\("irq"\)\s*\{.*?related_pin\s*:\s*"clk".*?cell_rise\(\w+\)\s*\{.*?values\("([-\d.]+)',
                            text, re.S)
            if not pin:
                fail(f"dbf_chip_{corner}_{side}.lib: no clk to irq arc")
            delays[corner] = float(pin.group(1))
        values = [delays[corner] for corner in CORNERS]
        if not values[0] > values[1] > values[2]:
            fail(f"{side} clk to irq delays do not fall from slow to fast: {delays}")
        print(f"{side} clk to irq at the smallest load: "
              + ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in CORNERS))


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


def model_arcs(path):
    """Library name, and for each pin its timing groups as (related pin, type, sense, tables), where
    tables holds the index and values of each table by name."""
    text = path.read_text()
    library = re.search(r"^library \((\w+)\)", text, re.M)
    if not library:
        fail(f"{path.name}: no library")
    pins = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = text[pin.end():group_end(text, pin.end() - 1)]
        groups = []
        for timing in re.finditer(r"\btiming\(\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end() - 1)]
            fields = [re.search(rf"\b{name}\s*:\s*\"?(\w+)\"?\s*;", group) for name in
                      ("related_pin", "timing_type", "timing_sense")]
            tables = {}
            for table in re.finditer(r"\b(\w+)\((\w+)\)\s*\{", group):
                content = group[table.end():group_end(group, table.end() - 1)]
                index = re.search(r'index_1\("([^"]+)"\)', content)
                values = re.search(r'values\("([^"]+)"\)', content)
                if not values:
                    fail(f"{path.name}: table {table.group(1)} of {pin.group(1)} has no values")
                tables[table.group(1)] = (index.group(1) if index else None,
                                          [float(value) for value in values.group(1).split(",")])
            groups.append(tuple(field.group(1) if field else None for field in fields) + (tables,))
        pins[pin.group(1)] = groups
    if not pins:
        fail(f"{path.name}: no pins")
    return library.group(1), pins


# The early and late model of a corner hold the same arcs on the same loads. Their setup, hold and
# clock tree values are the same, each already with its own early and late derate, and no early
# delay lies above the late one.
def check_early_late(views):
    for corner in CORNERS:
        early_name, early = model_arcs(views / f"dbf_chip_{corner}_early.lib")
        late_name, late = model_arcs(views / f"dbf_chip_{corner}_late.lib")
        if (early_name, late_name) != (f"dbf_chip_{corner}_early", f"dbf_chip_{corner}_late"):
            fail(f"libraries {early_name} and {late_name} at {corner}")
        if early.keys() != late.keys():
            fail(f"early and late models at {corner} differ in their pins: {' '.join(sorted(early.keys() ^ late.keys()))}")
        arcs = 0
        ratios = []
        for pin, early_groups in early.items():
            late_groups = late[pin]
            if [group[:3] for group in early_groups] != [group[:3] for group in late_groups]:
                fail(f"{pin} at {corner}: early arcs {[group[:3] for group in early_groups]}, "
                     f"late arcs {[group[:3] for group in late_groups]}")
            for (related, kind, sense, early_tables), (_, _, _, late_tables) in zip(early_groups, late_groups):
                what = f"{pin} {kind or 'combinational'} from {related} at {corner}"
                if early_tables.keys() != late_tables.keys() or any(
                        early_tables[name][0] != late_tables[name][0] for name in early_tables):
                    fail(f"{what}: the early and late tables differ in their names or loads")
                arcs += 1
                for name, (_, early_values) in early_tables.items():
                    late_values = late_tables[name][1]
                    if kind in CHECK_TYPES:
                        if early_values != late_values:
                            fail(f"{what}: {name} is {early_values} early and {late_values} late")
                    elif name.startswith("cell_"):
                        for early_value, late_value in zip(early_values, late_values):
                            if early_value > late_value:
                                fail(f"{what}: {name} is {early_value} ns early and {late_value} ns late")
                            if early_value > 0:
                                ratios.append(late_value / early_value)
        if not ratios:
            fail(f"no delay tables in the models at {corner}")
        print(f"early and late models at {corner}: {arcs} arcs alike, setup, hold and clock tree values equal, "
              f"late delays {min(ratios):.3f} to {max(ratios):.3f} times the early ones")


def net_capacitances(path):
    """Capacitance unit in pF and total capacitance of every net in pF, by net name."""
    names = {}
    capacitances = {}
    scale = None
    units = {"PF": 1.0, "FF": 1e-3}
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                if scale is None:
                    fail(f"{path.name}: net before *C_UNIT")
                _, name, total = line.split()[:3]
                capacitances[names.get(name, name)] = float(total) * scale
            elif re.match(r"\*\d+ ", line) and not capacitances:
                index, name = line.split()[:2]
                names[index] = name
    if scale is None or not capacitances:
        fail(f"{path.name}: no unit or no nets")
    return scale, capacitances


# Sign-off may give its corners equal capacitance, so only the net lists must agree and the
# totals are printed.
def check_parasitics(views):
    units = {}
    capacitances = {}
    for corner in CORNERS:
        units[corner], capacitances[corner] = net_capacitances(views / f"dbf_chip_{corner}.spef")
    typical = capacitances["typ_1p20V_25C"]
    for corner in CORNERS:
        if capacitances[corner].keys() != typical.keys():
            fail(f"dbf_chip_{corner}.spef and dbf_chip_typ_1p20V_25C.spef differ in their nets")
    longest = sorted(typical, key=typical.get, reverse=True)[:LONG_NETS]
    rows = [("C_UNIT, pF", [units[corner] for corner in CORNERS])]
    rows += [(name, [capacitances[corner][name] for corner in CORNERS]) for name in longest]
    rows.append((f"all {len(typical)} nets", [sum(capacitances[corner].values()) for corner in CORNERS]))
    print(f"{'net capacitance, pF':<28}" + "".join(f"{corner:>18}" for corner in CORNERS))
    for name, values in rows:
        print(f"{name:<28}" + "".join(f"{value:>18.4f}" for value in values))


def main():
    views = Path(sys.argv[1])
    modes = sys.argv[2:]
    if not modes:
        fail("no modes given")
    views_of = views_list(modes)
    for name, _ in views_of:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    check_gds(views / "dbf_chip.gds")
    check_lef(views / "dbf_chip.lef", netlist_ports(views / "dbf_chip.v"))
    check_directions(views)
    check_corner_order(views)
    check_early_late(views)
    check_parasitics(views)

    lines = [f"{'file':<34} {'bytes':>11}  content"]
    for name, content in views_of:
        lines.append(f"{name:<34} {(views / name).stat().st_size:>11}  {content}")
    (views / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
