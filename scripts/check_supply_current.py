"""Static IR drop and supply current density per rail at 1.25 times the peak power.

Runs under 'openroad -python'. The per-segment currents and the cell voltages are sign-off's
(ir/NET.current.csv and ir/NET.voltage.csv) on the workload. The workload's slots mostly take
their weights from the weight cache, so the peak is a workload whose bin changes in every slot,
with every weight macro read in every cycle of a slot; its power is the workload's with each
weight macro's power scaled up from its own enable duty to the slots' reading duty. Sign-off's
current map carries the core cells and macros alone, so the currents are scaled by 1.25 times
the ratio of their peak power to their workload power, the pad cells left out of both; --scale
gives another factor, such as the highest corner's peak current against the map's. Each wire
segment is matched to the supply shape that carries it for its width, and each via to its cut
count, and the current density is held to 70% of the technology LEF's DCCURRENTDENSITY.
"""

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import sys

import odb

PEAK_MARGIN = 1.25
WEIGHT_MACRO = re.compile(r"u_core\.u_weight_store\.g_slot\[\d+\]\.u_wgt\.u_macro$")
READING_PIN = "u_core.u_weight_store.reading$_DFF_PN0_.Q"
SHARE = 0.70
DROP_LIMIT_PCT = 2.0
BUCKET_UM = 50.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE per layer: mA per um of width, or mA per cut."""
    limits = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if match := re.match(r"LAYER\s+(\S+)", line):
                layer = match.group(1)
            elif re.match(r"END\s+", line):
                layer = None
            elif layer and (match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)):
                limits[layer] = float(match.group(1))
    return limits


def activity_duties(path):
    """Duty of every pin in sign-off's activity table."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    duties = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            match = entry.match(line.rstrip("\n"))
            try:
                duties[re.sub(r"\\(.)", r"\1", match[1])] = float(match[3])
            except (TypeError, ValueError):
                fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    return duties


def peak_scale(reports):
    """Current scale for 1.25 times the peak power, from sign-off's power table and activity."""
    report_path = os.path.join(reports, "report.json")
    table_path = os.path.join(reports, "power", "instances.tsv")
    if not os.path.isfile(report_path) or not os.path.isfile(table_path):
        fail(f"no report.json or power/instances.tsv under {reports}")
    with open(report_path) as stream:
        workload_mw = json.load(stream).get("figures", {}).get("power_mw")
    if not workload_mw:
        fail(f"{report_path}: no figure power_mw")
    duties = activity_duties(os.path.join(reports, "activity", "activity.tcl"))
    if READING_PIN not in duties:
        fail(f"no activity of {READING_PIN}")
    reading = duties[READING_PIN]
    added_mw = 0.0
    pads_mw = 0.0
    macros = 0
    with open(table_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row.get("cell", "").startswith("sg13g2_IOPad"):
                pads_mw += 1e3 * float(row["total_w"])
            if not WEIGHT_MACRO.match(row.get("instance", "")):
                continue
            enable = duties.get(row["instance"] + ".A_MEN")
            if enable is None or enable <= 0:
                fail(f"no enable duty for {row['instance']}")
            macros += 1
            added_mw += 1e3 * float(row["total_w"]) * max(reading / enable - 1, 0.0)
    if macros == 0:
        fail(f"{table_path}: no weight macro")
    if pads_mw <= 0:
        fail(f"{table_path}: no pad cell")
    peak_mw = workload_mw + added_mw
    core_mw = workload_mw - pads_mw
    print(f"peak: {peak_mw:.2f} mW with the {macros} weight macros read in {100 * reading:.1f}% of the cycles, "
          f"against the workload's {workload_mw:.2f} mW; without the pads' {pads_mw:.2f} mW, "
          f"{core_mw + added_mw:.2f} against {core_mw:.2f} mW; currents scaled by {PEAK_MARGIN} x "
          f"{(core_mw + added_mw) / core_mw:.3f}")
    return PEAK_MARGIN * (core_mw + added_mw) / core_mw


def newest(paths):
    return max(paths, key=os.path.getmtime) if paths else None


class Shapes:
    """Supply wires and vias of one net, bucketed on a grid for point look-up."""

    def __init__(self, block, net_name):
        net = block.findNet(net_name)
        if net is None:
            fail(f"no net {net_name} in the database")
        self.unit = block.getDbUnitsPerMicron()
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        self.enclosures = collections.defaultdict(list)
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    cuts = sum(1 for shape in via.getBoxes()
                               if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "CUT")
                    cut_layer = next((shape.getTechLayer().getName() for shape in via.getBoxes()
                                      if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "CUT"), None)
                    self._add(self.vias, frozenset(layers), rect, (rect, cuts, cut_layer))
                    for layer in layers:
                        self._add(self.enclosures, layer, rect, rect)
                else:
                    self._add(self.wires, box.getTechLayer().getName(), rect, rect)
        self.cells = collections.defaultdict(list)
        for inst in block.getInsts():
            box = inst.getBBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            self._add(self.cells, "cell", rect, rect)

    def _keys(self, rect):
        step = BUCKET_UM * self.unit
        for i in range(int(rect[0] // step), int(rect[2] // step) + 1):
            for j in range(int(rect[1] // step), int(rect[3] // step) + 1):
                yield i, j

    def _add(self, table, layer, rect, item):
        for key in self._keys(rect):
            table[layer, key].append(item)

    def _near(self, table, layer, x, y):
        step = BUCKET_UM * self.unit
        return table.get((layer, (int(x // step), int(y // step))), [])

    def wire_width(self, layer, start, end):
        """Width across the segment of the narrowest wire that holds both ends, in um."""
        widths = []
        for rect in self._near(self.wires, layer, *start):
            if all(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in (start, end)):
                across = rect[3] - rect[1] if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else rect[2] - rect[0]
                widths.append(across / self.unit)
        return min(widths) if widths else None

    def _inside(self, table, layer, point):
        return any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]
                   for rect in self._near(table, layer, *point))

    def in_cell(self, layer, start, end):
        """Each end lies in a cell or macro or on a supply wire, so the segment is part of a supply pin."""
        return all(self._inside(self.cells, "cell", point) or self._inside(self.wires, layer, point)
                   for point in (start, end))

    def in_via(self, layer, start, end):
        """Both ends lie in the metal of one via, which is judged by its cuts."""
        return any(all(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in (start, end))
                   for rect in self._near(self.enclosures, layer, *start))

    def via_cuts(self, layers, start, end):
        """Cut count and cut layer of the via under either end of a segment between two layers.

        Where the analysis put the two nodes of a via on neighbouring grid points of its layers, as
        at the TopMetal1 to TopMetal2 vias of the east supply straps in a trial of release 1.3, neither
        end lies in the via; the via is then the one that overlaps the box between the two ends,
        if there is exactly one."""
        found = [(cuts, cut_layer) for point in (start, end)
                 for rect, cuts, cut_layer in self._near(self.vias, frozenset(layers), *point)
                 if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]]
        if found:
            return min(found)
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        between = {(rect, cuts, cut_layer) for point in (start, end)
                   for rect, cuts, cut_layer in self._near(self.vias, frozenset(layers), *point)
                   if rect[0] <= high_x and rect[2] >= low_x and rect[1] <= high_y and rect[3] >= low_y}
        if len(between) == 1:
            _, cuts, cut_layer = next(iter(between))
            return cuts, cut_layer
        return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--reports", required=True, help="sign-off folder of the level")
    parser.add_argument("--nets", default="VDD=1.2,VSS=0", help="rails and their nominal volts")
    parser.add_argument("--limit", action="append", default=[],
                        help="LAYER=VALUE for a layer that the LEF gives no DC limit")
    parser.add_argument("--scale", type=float, help="current scale in place of 1.25 times the typical peak's")
    args = parser.parse_args()

    for path in (args.odb, args.lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    limits = lef_limits(args.lef)
    for entry in args.limit:
        layer, value = entry.split("=")
        if layer in limits:
            fail(f"--limit {layer}: the LEF gives {limits[layer]} already")
        limits[layer] = float(value)
        print(f"note: {layer} has no DC limit in the LEF; {value} is used")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    scale = peak_scale(args.reports)
    basis = f"{PEAK_MARGIN} times the typical peak"
    if args.scale is not None:
        if args.scale <= 0:
            fail(f"--scale {args.scale} is not a positive factor")
        print(f"currents scaled by {args.scale:.3f} as given, in place of {scale:.3f}")
        scale = args.scale
        basis = "the given scale"
    failures = 0
    for entry in args.nets.split(","):
        net, nominal = entry.split("=")
        nominal = float(nominal)
        current_file = newest(glob.glob(os.path.join(args.reports, "**", "ir", f"{net}.current.csv"), recursive=True))
        voltage_file = newest(glob.glob(os.path.join(args.reports, "**", "ir", f"{net}.voltage.csv"), recursive=True))
        if current_file is None or voltage_file is None:
            fail(f"no sign-off IR report for {net} under {args.reports} (run signoff with the layout group first)")
        print(f"{net}: {current_file}")

        # Static drop
        worst = None
        with open(voltage_file) as stream:
            rows = list(csv.DictReader(stream))
        for row in rows:
            # Fill cells draw no current; the drop is judged at the cells that do.
            if row.get("Instance", "").startswith("FILLER_"):
                continue
            try:
                drop = abs(float(row["Voltage"]) - nominal)
            except (KeyError, ValueError):
                fail(f"{voltage_file}: unreadable row {row}")
            if worst is None or drop > worst[0]:
                worst = (drop, row)
        if worst is None:
            fail(f"{voltage_file} holds no voltages")
        supply = 1.2 if nominal == 0 else nominal
        drop_pct = 100 * scale * worst[0] / supply
        print(f"  drop at {scale:.3f}x: {1e3 * scale * worst[0]:.2f} mV, {drop_pct:.2f}% of {supply} V "
              f"(limit {DROP_LIMIT_PCT}%) at {worst[1]['Instance']}")
        if drop_pct > DROP_LIMIT_PCT:
            failures += 1

        # Current density
        shapes = Shapes(block, net)
        worst_by_layer = {}
        unmatched = 0
        unmatched_rows = []
        in_pins = 0
        in_vias = 0
        segments = 0
        with open(current_file) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                fail(f"{current_file}: unexpected header {header}")
            for row in reader:
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = row
                    start = (round(float(x0) * unit), round(float(y0) * unit))
                    end = (round(float(x1) * unit), round(float(y1) * unit))
                    milliamps = scale * abs(float(amps)) * 1e3
                except ValueError:
                    fail(f"{current_file}: unreadable row {row}")
                segments += 1
                if layer0 == layer1:
                    if start == end:
                        continue
                    width = shapes.wire_width(layer0, start, end)
                    if width is None:
                        if shapes.in_via(layer0, start, end):
                            in_vias += 1
                        elif shapes.in_cell(layer0, start, end):
                            in_pins += 1
                        else:
                            unmatched += 1
                            unmatched_rows.append(row)
                        continue
                    layer, density, what = layer0, milliamps / width, f"{width:.2f} um wide"
                else:
                    cuts, cut_layer = shapes.via_cuts((layer0, layer1), start, end)
                    if cuts is None or cuts == 0:
                        if shapes.in_cell(layer0, start, end) and shapes.in_cell(layer1, start, end):
                            in_pins += 1
                        else:
                            unmatched += 1
                            unmatched_rows.append(row)
                        continue
                    layer, density, what = cut_layer, milliamps / cuts, f"{cuts} cuts"
                if layer not in limits:
                    fail(f"{layer} carries supply current and has no DC limit")
                ratio = density / limits[layer]
                if layer not in worst_by_layer or ratio > worst_by_layer[layer][0]:
                    worst_by_layer[layer] = (ratio, density, what, float(x0), float(y0))
        if unmatched:
            for row in unmatched_rows[:10]:
                print(f"  unmatched: {','.join(row)}")
            fail(f"{net}: {unmatched} of {segments} segments match no supply shape of the database")
        print(f"  {segments} segments: {in_vias} in via metal, judged by the cuts, and {in_pins} in the supply pins"
              " of cells and macros, not judged")
        for layer in sorted(worst_by_layer, key=lambda name: -worst_by_layer[name][0]):
            ratio, density, what, x, y = worst_by_layer[layer]
            unit_name = "mA/cut" if "cuts" in what else "mA/um"
            verdict = "over" if ratio > SHARE else "ok"
            print(f"  {layer:10s} {density:9.4f} {unit_name} ({what}) at ({x:.1f}, {y:.1f}): "
                  f"{100 * ratio:5.1f}% of {limits[layer]:g}, {verdict}")
            if ratio > SHARE:
                failures += 1

    if failures:
        fail(f"{failures} drop or current-density misses at {basis}, a current scale of {scale:.3f}")
    print(f"PASS: drop and current density within limits at {basis}, a current scale of {scale:.3f}")


if __name__ == "__main__":
    main()
