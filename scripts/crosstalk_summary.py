#!/usr/bin/env python3
"""Table of the crosstalk bound reports, one row per mode and corner."""

import re
import sys

CASES = ("normal", "bound", "normal_at_bound", "uniform")
NUMBER = r"(-?\d+\.\d+)"
DESIGN = re.compile(rf"^(\S+) (\S+) wire_fF {NUMBER} coupling_fF {NUMBER} coupling_share {NUMBER}$")
PATH = re.compile(rf"^(\S+) (\S+) (setup|hold) +(\S+) +slack_ns {NUMBER} launch_ns {NUMBER} arrival_ns {NUMBER} "
                  rf"required_ns {NUMBER} from (\S+) to (\S+)$")
VIOLATORS = re.compile(rf"^(\S+) (\S+) (setup|hold) +bound_violators (\d+) total_negative_ns {NUMBER}$")
NET = re.compile(rf"^(\S+) (\S+) (setup|hold) +net (launch|data|capture) +total_fF {NUMBER} coupling_fF {NUMBER} "
                 rf"share {NUMBER} (\S+)$")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(name):
    try:
        text = open(name).read()
    except OSError as error:
        fail(f"{name}: {error}")
    # A report cut inside its last net name still parses, so it must end with a newline.
    if text and not text.endswith("\n"):
        fail(f"{name}: last line cut off")
    lines = text.splitlines()
    report = {"paths": {}, "nets": {"setup": [], "hold": []}, "violators": {}}
    for line in lines:
        if match := DESIGN.match(line):
            report["mode"], report["corner"] = match.group(1, 2)
            report["wire"], report["coupling"], report["share"] = map(float, match.group(3, 4, 5))
        elif match := PATH.match(line):
            kind, case = match.group(3, 4)
            slack, launch, arrival, required = map(float, match.group(5, 6, 7, 8))
            report["paths"][kind, case] = {"slack": slack, "launch": launch, "arrival": arrival,
                                           "required": required, "from": match.group(9), "to": match.group(10)}
        elif match := VIOLATORS.match(line):
            report["violators"][match.group(3)] = (int(match.group(4)), float(match.group(5)))
        elif match := NET.match(line):
            total, coupling, share = map(float, match.group(5, 6, 7))
            report["nets"][match.group(3)].append({"side": match.group(4), "total": total, "coupling": coupling,
                                                   "share": share, "name": match.group(8)})
        else:
            fail(f"{name}: unparsed line: {line}")
    if "mode" not in report:
        fail(f"{name}: no design line")
    for kind in ("setup", "hold"):
        if kind not in report["violators"]:
            fail(f"{name}: no {kind} count of violators")
        for case in CASES:
            if (kind, case) not in report["paths"]:
                fail(f"{name}: no {kind} {case} path")
        if not report["nets"][kind]:
            fail(f"{name}: no nets of the {kind} path")
    return report


def share(nets, sides):
    chosen = [net for net in nets if net["side"] in sides]
    total = sum(net["total"] for net in chosen)
    return sum(net["coupling"] for net in chosen) / total if total else 0.0


if len(sys.argv) < 2:
    fail("usage: crosstalk_summary.py REPORT...")
reports = [read_report(name) for name in sys.argv[1:]]

print("Worst slack in ns. Normal is timed on sign-off's parasitics as extracted. The bound counts each coupling")
print("capacitor twice on late paths and leaves it out on early ones, and uniform takes one factor on every path")
print("(2 for setup, 0 for hold). Coupling share is the coupling part of the total capacitance (pins and wire) of")
print("the nets on the bound's worst setup and hold paths, data and clock nets apart, and of all wire in the design.")
print()
header = ("mode", "corner", "setup", "bound", "uniform", "hold", "bound", "uniform",
          "setup data", "setup clock", "hold data", "hold clock", "design")
rows = []
for report in reports:
    paths = report["paths"]
    setup = report["nets"]["setup"]
    hold = report["nets"]["hold"]
    rows.append((report["mode"], report["corner"],
                 *(f"{paths['setup', case]['slack']:.3f}" for case in ("normal", "bound", "uniform")),
                 *(f"{paths['hold', case]['slack']:.3f}" for case in ("normal", "bound", "uniform")),
                 f"{share(setup, ('data',)):.2f}", f"{share(setup, ('launch', 'capture')):.2f}",
                 f"{share(hold, ('data',)):.2f}", f"{share(hold, ('launch', 'capture')):.2f}",
                 f"{report['share']:.2f}"))
widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).rjust(width) if column > 1 else str(cell).ljust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))))

failing = [(report, kind) for report in reports for kind in ("setup", "hold")
           if report["paths"][kind, "bound"]["slack"] < 0.0]
print()
print(f"Worst paths with negative slack on the bound: {len(failing)}")
for report, kind in failing:
    bound = report["paths"][kind, "bound"]
    normal = report["paths"][kind, "normal_at_bound"]
    print()
    count, total = report["violators"][kind]
    print(f"{report['mode']} {report['corner']} {kind} {bound['slack']:.3f} ns ({normal['slack']:.3f} on sign-off's "
          f"parasitics), {count} endpoints, total {total:.3f} ns")
    print(f"  from {bound['from']}")
    print(f"  to   {bound['to']}")
    print(f"  launch {normal['launch']:.3f} -> {bound['launch']:.3f}, "
          f"data {normal['arrival'] - normal['launch']:.3f} -> {bound['arrival'] - bound['launch']:.3f}, "
          f"required {normal['required']:.3f} -> {bound['required']:.3f}")
    # The clock nets that launch and capture share are left out, since reconvergence takes them back.
    nets = report["nets"][kind]
    shared = ({net["name"] for net in nets if net["side"] == "launch"}
              & {net["name"] for net in nets if net["side"] == "capture"})
    data = [net for net in nets if net["side"] == "data"]
    clock = [net for net in nets if net["side"] != "data" and net["name"] not in shared]
    for chosen, count in ((data, 3), (clock, 2)):
        for net in sorted(chosen, key=lambda net: -net["coupling"])[:count]:
            print(f"  {net['side']:7} {net['coupling']:7.2f} of {net['total']:7.2f} fF ({net['share']:.2f}) "
                  f"{net['name']}")

# Verdict
print()
for report, kind in failing:
    print(f"FAIL: crosstalk bound, {report['mode']} {report['corner']} {kind} "
          f"{report['paths'][kind, 'bound']['slack']:.3f} ns")
if failing:
    sys.exit(1)
worst = []
for kind in ("setup", "hold"):
    report = min(reports, key=lambda report: report["paths"][kind, "bound"]["slack"])
    worst.append(f"worst {kind} {report['paths'][kind, 'bound']['slack']:.3f} ns ({report['mode']} {report['corner']})")
print(f"PASS: crosstalk bound, {', '.join(worst)}, {len(reports)} reports")
