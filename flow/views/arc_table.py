"""Table of the early and late clk to tx_clk and output bus arcs, and of spi_miso's early and late
enable and release arcs from spi_cs_n: hand-off models, layout, and sign-off.

The models must give the layout's delay under the same conditions within 2 ps at every corner,
early and late, and the session with sign-off's conditions must give the arrivals that sign-off's
own setup and hold reports print for the same paths within 0.5 ps.

Usage: arc_table.py VIEWS_DIR SIGNOFF_DIR
"""

import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SIDES = ["early", "late"]
PORTS = ["tx_clk", "tx_frame", "tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]"]
MISO_ARCS = [("enable", "rise"), ("enable", "fall"), ("release", "rise"), ("release", "fall")]
MODEL_TOLERANCE_NS = 0.002
SIGNOFF_TOLERANCE_NS = 0.0005

# Sign-off's setup report holds late data and an early capture clock, its hold report the reverse.
REPORT_SIDES = {"setup.rpt": ("late", "early"), "hold.rpt": ("early", "late")}


def fail(message):
    print(f"[FAIL] {message}", file=sys.stderr)
    sys.exit(1)


def read_session(views, session, corner):
    path = views / "logs" / f"arcs_{session}_{corner}.txt"
    if not path.is_file():
        fail(f"no {path}")
    arcs = {}
    miso = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\w+) (early|late) (\S+) (rise|fall) launch (rise|fall) (-?[\d.]+) "
                             r"arrival (-?[\d.]+) delay (-?[\d.]+)", line.strip())
        enable = re.fullmatch(r"(\w+) (\w+) (early|late) spi_miso (enable|release) (rise|fall) from (rise|fall) "
                              r"via (\S+) arrival (-?[\d.]+) delay (-?[\d.]+)", line.strip())
        if match and match.group(1) == session and match.group(2) == corner:
            arcs[match.group(3, 4, 5)] = (match.group(6), float(match.group(8)), float(match.group(9)))
        elif enable and enable.group(1) == session and enable.group(2) == corner:
            miso[enable.group(3, 4, 5)] = (enable.group(6), enable.group(7), float(enable.group(8)),
                                           float(enable.group(9)))
        else:
            fail(f"{path}: unparsed line '{line}'")
    missing = [f"{side} {arc} {edge}" for side in SIDES for arc, edge in MISO_ARCS if (side, arc, edge) not in miso]
    if missing:
        fail(f"{path}: no spi_miso {', '.join(missing)} arc")
    return arcs, miso


def report_paths(path):
    """(endpoint, data arrival, output edge, tx_clk arrival) of each path to a tx port in a sign-off report."""
    if not path.is_file():
        fail(f"no {path}")
    paths = []
    for block in path.read_text().split("Startpoint:")[1:]:
        endpoint = re.search(r"^Endpoint: (tx_\S+) \(output port", block, re.M)
        if not endpoint:
            continue
        port = re.escape(endpoint.group(1))
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
        edge = re.search(rf"\s(-?[\d.]+)\s+([\^v]) {port} \(out\)", block)
        clock = re.search(r"\s(-?[\d.]+)\s+\^ tx_clk \(out\)", block)
        if not (arrival and edge and clock):
            fail(f"{path}: path to {endpoint.group(1)} not parsed")
        paths.append((endpoint.group(1), float(arrival.group(1)), "rise" if edge.group(2) == "^" else "fall",
                      float(clock.group(1))))
    if not paths:
        fail(f"{path}: no path to a tx port")
    return paths


def enable_report_paths(path, drivers):
    """(spi_cs_n edge, spi_miso edge, pad enable driver, data arrival) of each path from spi_cs_n
    through one of the given pad enable drivers to spi_miso in a sign-off report."""
    paths = []
    for block in path.read_text().split("Startpoint:")[1:]:
        if not re.match(r"\s*spi_cs_n \(input port", block) or not re.search(r"^Endpoint: spi_miso \(output port", block, re.M):
            continue
        start = re.search(r"\s([\^v]) spi_cs_n \(in\)", block)
        end = re.search(r"\s([\^v]) spi_miso \(out\)", block)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
        if not (start and end and arrival):
            fail(f"{path}: path from spi_cs_n to spi_miso not parsed")
        driver = next((pin for pin in drivers if re.search(rf"\s[\^v] {re.escape(pin)} \(", block)), None)
        if driver:
            paths.append(("rise" if start.group(1) == "^" else "fall", "rise" if end.group(1) == "^" else "fall",
                          driver, float(arrival.group(1))))
    return paths


views, signoff = Path(sys.argv[1]), Path(sys.argv[2])
rows = []
miso_rows = []
worst = {}
for corner in CORNERS:
    model, model_miso = read_session(views, "model", corner)
    layout, layout_miso = read_session(views, "layout", corner)
    signed, signed_miso = read_session(views, "signoff", corner)

    # The sign-off session against sign-off's own reports
    timing = signoff / "timing" / "func" / corner
    compared = {side: 0 for side in SIDES}
    for report, (data_side, clock_side) in REPORT_SIDES.items():
        for port, arrival, edge, clock in report_paths(timing / report):
            own = signed.get((data_side, port, edge))
            if own is None or abs(own[1] - arrival) > SIGNOFF_TOLERANCE_NS:
                fail(f"{corner} {data_side} {port} {edge}: sign-off's {report} gives {arrival:.4f} ns, the session {own}")
            own = signed.get((clock_side, "tx_clk", "rise"))
            if own is None or abs(own[1] - clock) > SIGNOFF_TOLERANCE_NS:
                fail(f"{corner} {clock_side} tx_clk rise in the path to {port}: sign-off's {report} gives "
                     f"{clock:.4f} ns, the session {own}")
            compared[data_side] += 1
            compared[clock_side] += 1
    print(f"{corner}: {compared['early']} early and {compared['late']} late arrivals in sign-off's setup and hold "
          f"reports equal the sign-off session's")

    # Sign-off's reports keep only the worst paths of each group, and spi_cs_n has no hold check,
    # so they rarely hold a path through the pad enable. The arcs they lack are listed as not
    # compared.
    drivers = {via for _, via, _, _ in signed_miso.values()}
    for report, (side, _) in REPORT_SIDES.items():
        reported = enable_report_paths(timing / report, drivers)
        absent = []
        for arc, edge in MISO_ARCS:
            cs_edge, via, own, _ = signed_miso[(side, arc, edge)]
            found = [arrival for start, end, driver, arrival in reported if (start, end, driver) == (cs_edge, edge, via)]
            if not found:
                absent.append(f"{arc} {edge}")
            elif abs(found[0] - own) > SIGNOFF_TOLERANCE_NS:
                fail(f"{corner} {side} spi_miso {arc} {edge}: sign-off's {report} gives {found[0]:.4f} ns, "
                     f"the session {own:.4f} ns")
        if absent:
            print(f"{corner}: sign-off's {report} has no path from spi_cs_n through the pad enable for the {side} "
                  f"spi_miso {', '.join(absent)}, so these are not compared with sign-off")
        if len(absent) < len(MISO_ARCS):
            print(f"{corner}: {len(MISO_ARCS) - len(absent)} {side} spi_miso arrivals from spi_cs_n in sign-off's "
                  f"{report} equal the sign-off session's")

    # The models against the layout
    for side in SIDES:
        differences = {"clk": [], "spi_cs_n": []}
        for port in PORTS:
            for edge in ("rise", "fall"):
                if (side, port, edge) not in model or (side, port, edge) not in layout:
                    fail(f"{corner} {side} {port} {edge}: missing from the model or the layout session")
                launch, _, model_delay = model[(side, port, edge)]
                layout_launch, _, layout_delay = layout[(side, port, edge)]
                if launch != layout_launch or abs(model_delay - layout_delay) > MODEL_TOLERANCE_NS:
                    fail(f"{corner} {side} {port} {edge}: model {launch} {model_delay:.4f} ns, layout {layout_launch} "
                         f"{layout_delay:.4f} ns")
                differences["clk"].append(abs(model_delay - layout_delay))
                signed_delay = signed.get((side, port, edge), (None, None, None))[2]
                rows.append((corner, side, port, edge, launch, model_delay, layout_delay, signed_delay))
        for arc, edge in MISO_ARCS:
            cs_edge, _, _, model_delay = model_miso[(side, arc, edge)]
            layout_edge, _, _, layout_delay = layout_miso[(side, arc, edge)]
            if cs_edge != layout_edge or abs(model_delay - layout_delay) > MODEL_TOLERANCE_NS:
                fail(f"{corner} {side} spi_miso {arc} {edge}: model from spi_cs_n {cs_edge} {model_delay:.4f} ns, "
                     f"layout from spi_cs_n {layout_edge} {layout_delay:.4f} ns")
            differences["spi_cs_n"].append(abs(model_delay - layout_delay))
            miso_rows.append((corner, side, arc, edge, cs_edge, model_delay, layout_delay,
                              signed_miso[(side, arc, edge)][3]))
        worst[(corner, side)] = (len(differences["clk"]), len(differences["spi_cs_n"]),
                                 max(differences["clk"] + differences["spi_cs_n"]))

print()
print(f"{'corner':16} {'side':5} {'output':11} {'edge':5} {'from clk':8} {'model':>8} {'layout':>8} {'sign-off':>8}")
for corner, side, port, edge, launch, model_delay, layout_delay, signed_delay in rows:
    signed_text = f"{signed_delay:8.3f}" if signed_delay is not None else f"{'-':>8}"
    print(f"{corner:16} {side:5} {port:11} {edge:5} {launch:8} {model_delay:8.3f} {layout_delay:8.3f} {signed_text}")

print()
print(f"{'corner':16} {'side':5} {'spi_miso':8} {'edge':5} {'spi_cs_n':8} {'model':>8} {'layout':>8} {'sign-off':>8}")
for corner, side, arc, edge, cs_edge, model_delay, layout_delay, signed_delay in miso_rows:
    print(f"{corner:16} {side:5} {arc:8} {edge:5} {cs_edge:8} {model_delay:8.3f} {layout_delay:8.3f} {signed_delay:8.3f}")

print()
for (corner, side), (clock_arcs, miso_arcs, difference) in worst.items():
    print(f"{corner} {side}: model equals the layout on {clock_arcs} clk arcs and {miso_arcs} spi_cs_n arcs, "
          f"worst {difference * 1000:.2f} ps")
for side in SIDES:
    clock_arcs = sum(worst[(corner, side)][0] for corner in CORNERS)
    miso_arcs = sum(worst[(corner, side)][1] for corner in CORNERS)
    print(f"{side}: model equals the layout within {MODEL_TOLERANCE_NS * 1000:.0f} ps on all {clock_arcs} clk arcs "
          f"and all {miso_arcs} spi_cs_n arcs")
