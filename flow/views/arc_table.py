"""Table of the clk to tx_clk and output bus arcs: hand-off model, layout, and sign-off.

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
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (\w+) (\S+) (rise|fall) launch (rise|fall) (-?[\d.]+) arrival (-?[\d.]+) "
                             r"delay (-?[\d.]+)", line.strip())
        if not match or match.group(1) != session or match.group(2) != corner:
            fail(f"{path}: unparsed line '{line}'")
        arcs[(match.group(3), match.group(4))] = (match.group(5), float(match.group(7)), float(match.group(8)))
    return arcs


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


views, signoff = Path(sys.argv[1]), Path(sys.argv[2])
rows = []
for corner in CORNERS:
    model = read_session(views, "model", corner)
    layout = read_session(views, "layout", corner)
    signed = read_session(views, "signoff", corner)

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
print(f"model equals the layout within {MODEL_TOLERANCE_NS * 1000:.0f} ps on all {len(rows)} arcs")
