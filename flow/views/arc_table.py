"""Table of the clk to tx_clk and output bus arcs, and of spi_miso's enable and release arcs from
spi_cs_n: hand-off model, layout, and sign-off.

The model must give the layout's delay under the same conditions within 2 ps at every corner,
and the session with sign-off's conditions must give the arrivals that sign-off's own reports
print for the same paths within 0.5 ps.

Usage: arc_table.py VIEWS_DIR SIGNOFF_DIR
"""

import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PORTS = ["tx_clk", "tx_frame", "tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]"]
MISO_ARCS = [("enable", "rise"), ("enable", "fall"), ("release", "rise"), ("release", "fall")]
MODEL_TOLERANCE_NS = 0.002
SIGNOFF_TOLERANCE_NS = 0.0005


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
        match = re.fullmatch(r"(\w+) (\w+) (\S+) (rise|fall) launch (rise|fall) (-?[\d.]+) arrival (-?[\d.]+) "
                             r"delay (-?[\d.]+)", line.strip())
        enable = re.fullmatch(r"(\w+) (\w+) spi_miso (enable|release) (rise|fall) from (rise|fall) via (\S+) "
                              r"arrival (-?[\d.]+) delay (-?[\d.]+)", line.strip())
        if match and match.group(1) == session and match.group(2) == corner:
            arcs[(match.group(3), match.group(4))] = (match.group(5), float(match.group(7)), float(match.group(8)))
        elif enable and enable.group(1) == session and enable.group(2) == corner:
            miso[(enable.group(3), enable.group(4))] = (enable.group(5), enable.group(6), float(enable.group(7)),
                                                        float(enable.group(8)))
        else:
            fail(f"{path}: unparsed line '{line}'")
    missing = [f"{arc} {edge}" for arc, edge in MISO_ARCS if (arc, edge) not in miso]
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
for corner in CORNERS:
    model, model_miso = read_session(views, "model", corner)
    layout, layout_miso = read_session(views, "layout", corner)
    signed, signed_miso = read_session(views, "signoff", corner)

    # The sign-off session against sign-off's own reports
    timing = signoff / "timing" / "func" / corner
    compared = 0
    for port, arrival, edge, _ in report_paths(timing / "setup.rpt"):
        own = signed.get((port, edge))
        if own is None or abs(own[1] - arrival) > SIGNOFF_TOLERANCE_NS:
            fail(f"{corner} {port} {edge}: sign-off's report gives {arrival:.4f} ns, the session {own}")
        compared += 1
    for port, _, _, clock in report_paths(timing / "hold.rpt"):
        own = signed.get(("tx_clk", "rise"))
        if own is None or abs(own[1] - clock) > SIGNOFF_TOLERANCE_NS:
            fail(f"{corner} tx_clk rise in the path to {port}: sign-off's report gives {clock:.4f} ns, the session {own}")
        compared += 1
    print(f"{corner}: {compared} arrivals in sign-off's setup and hold reports equal the sign-off session's")

    # Sign-off's setup report keeps only the worst paths of each group, so it rarely holds one
    # through the pad enable, and the arcs it lacks are listed as not compared.
    drivers = {via for _, via, _, _ in signed_miso.values()}
    reported = enable_report_paths(timing / "setup.rpt", drivers)
    absent = []
    for arc, edge in MISO_ARCS:
        cs_edge, via, own, _ = signed_miso[(arc, edge)]
        found = [arrival for start, end, driver, arrival in reported if (start, end, driver) == (cs_edge, edge, via)]
        if not found:
            absent.append(f"{arc} {edge}")
        elif abs(found[0] - own) > SIGNOFF_TOLERANCE_NS:
            fail(f"{corner} spi_miso {arc} {edge}: sign-off's report gives {found[0]:.4f} ns, the session {own:.4f} ns")
    if absent:
        print(f"{corner}: sign-off's setup report has no path from spi_cs_n through the pad enable for spi_miso "
              f"{', '.join(absent)}, so these are not compared with sign-off")
    if len(absent) < len(MISO_ARCS):
        print(f"{corner}: {len(MISO_ARCS) - len(absent)} spi_miso arrivals from spi_cs_n in sign-off's setup report "
              f"equal the sign-off session's")

    for arc, edge in MISO_ARCS:
        cs_edge, _, _, model_delay = model_miso[(arc, edge)]
        layout_edge, _, _, layout_delay = layout_miso[(arc, edge)]
        if cs_edge != layout_edge or abs(model_delay - layout_delay) > MODEL_TOLERANCE_NS:
            fail(f"{corner} spi_miso {arc} {edge}: model from spi_cs_n {cs_edge} {model_delay:.4f} ns, "
                 f"layout from spi_cs_n {layout_edge} {layout_delay:.4f} ns")
        miso_rows.append((corner, arc, edge, cs_edge, model_delay, layout_delay, signed_miso[(arc, edge)][3]))

    for port in PORTS:
        for edge in ("rise", "fall"):
            if (port, edge) not in model or (port, edge) not in layout:
                fail(f"{corner} {port} {edge}: missing from the model or the layout session")
            launch, _, model_delay = model[(port, edge)]
            layout_launch, _, layout_delay = layout[(port, edge)]
            if launch != layout_launch or abs(model_delay - layout_delay) > MODEL_TOLERANCE_NS:
                fail(f"{corner} {port} {edge}: model {launch} {model_delay:.4f} ns, layout {layout_launch} "
                     f"{layout_delay:.4f} ns")
            signed_delay = signed.get((port, edge), (None, None, None))[2]
            rows.append((corner, port, edge, launch, model_delay, layout_delay, signed_delay))

print(f"{'corner':16} {'output':11} {'edge':5} {'from clk':8} {'model':>8} {'layout':>8} {'sign-off':>8}")
for corner, port, edge, launch, model_delay, layout_delay, signed_delay in rows:
    signed_text = f"{signed_delay:8.3f}" if signed_delay is not None else f"{'-':>8}"
    print(f"{corner:16} {port:11} {edge:5} {launch:8} {model_delay:8.3f} {layout_delay:8.3f} {signed_text}")

print()
print(f"{'corner':16} {'spi_miso':8} {'edge':5} {'spi_cs_n':8} {'model':>8} {'layout':>8} {'sign-off':>8}")
for corner, arc, edge, cs_edge, model_delay, layout_delay, signed_delay in miso_rows:
    print(f"{corner:16} {arc:8} {edge:5} {cs_edge:8} {model_delay:8.3f} {layout_delay:8.3f} {signed_delay:8.3f}")
print(f"model equals the layout within {MODEL_TOLERANCE_NS * 1000:.0f} ps on all {len(rows)} clk arcs "
      f"and all {len(miso_rows)} spi_cs_n arcs")
