#!/usr/bin/env python3
"""Power shares of a sign-off run, with the hold buffers apart from the other combinational cells."""
import csv
import json
import re
import sys

signoff_dir = sys.argv[1]
report = json.load(open(f"{signoff_dir}/report.json"))
figures = report["figures"]
shares = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
missing = [name for name in shares + ["power_mw"] if name not in figures]
if missing:
    sys.exit(f"FAIL: no {', '.join(missing)} in {signoff_dir}/report.json")

hold_mw = 0.0
hold_cells = 0
with open(f"{signoff_dir}/power/instances.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if re.match(r"hold\d+$", row["instance"]):
            hold_mw += float(row["total_w"]) * 1e3
            hold_cells += 1
if hold_cells == 0:
    sys.exit("FAIL: no hold buffer in the instance table")

rows = [
    ("clock", figures["clock_power_mw"]),
    ("registers", figures["sequential_power_mw"]),
    ("combinational, hold buffers apart", figures["combinational_power_mw"] - hold_mw),
    (f"hold buffers ({hold_cells})", hold_mw),
    ("SRAM macros", figures["macro_power_mw"]),
    ("pads", figures["pad_power_mw"]),
]
total = sum(value for _, value in rows)
for name, value in rows:
    print(f"{name:36s} {value:8.2f} mW {100 * value / figures['power_mw']:5.1f}%")
print(f"{'total':36s} {figures['power_mw']:8.2f} mW (shares add to {total:.2f})")
