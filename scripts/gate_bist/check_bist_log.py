#!/usr/bin/env python3
"""Checks one gate-level BIST run of the testbench from its log: March C- at every macro, result on the pins."""

import re
import sys

# Fail bits of the BIST register, from bit 16 up
REGISTER_ORDER = ["u_dem_a0", "u_dem_a1", "u_dem_b0", "u_dem_b1", "u_ang_a", "u_ang_b"]
WEIGHT = re.compile(r"g_slot\[(\d+)\]\.u_wgt")

MARCH = re.compile(r"^MARCH (\S.*?): run from (\d+) ns, (\d+) words, (\d+) of (\d+) operations (in order|before a wrong "
                   r"operation), (\d+) reads, (?:no read differed|(\d+) reads differed, first at address (\d+), bits "
                   r"([0-9a-f]+))$")
REGISTER = re.compile(r"^BIST register ([0-9a-f]{8}) read at (\d+) ns$")
FAULT_LOADED = re.compile(r"^SRAM fault in (\S.*?): address (\d+) bit (\d+) stuck at ([01])")


def failure(reason):
    print("FAIL: " + reason)
    sys.exit(1)


def plain(path):
    """Hierarchical name without escapes, testbench prefix or the model's own levels."""
    path = path.replace("\\", "").replace(" ", "")
    path = re.sub(r"^dbf_chip_tb\.dut\.", "", path)
    return re.sub(r"\.u_(march|array)\..*$", "", path)


def names_part(path, part):
    return re.search(r"(^|\.)" + re.escape(part) + r"(\.|$)", path) is not None


def register_bit(path):
    for index, name in enumerate(REGISTER_ORDER):
        if names_part(path, name):
            return 16 + index
    weight = WEIGHT.search(path)
    if weight is None:
        failure("no BIST register bit for macro " + path)
    return 16 + len(REGISTER_ORDER) + int(weight.group(1))


def short_name(path):
    return re.sub(r"^u_core\.u_\w+_store\.|\.u_macro$", "", path)


log_path, netlist_path = sys.argv[1:3]
plusargs = sys.argv[3:]

# Macros of the netlist
macros = {}
for line in open(netlist_path):
    found = re.match(r"\s*RM_IHPSG13_1P_(\d+)x32_c2_bm_bist\s+\\?(\S+)", line)
    if found:
        macros[found.group(2)] = int(found.group(1))
if not macros:
    failure("no SRAM macro in " + netlist_path)

# Planned faults: INSTANCE:ADDRESS:BIT:VALUE[:UNTIL_NS]
faults = []
for argument in plusargs:
    found = re.match(r"\+sram_fault\d+=(.*)$", argument)
    if not found:
        continue
    fields = found.group(1).split(":")
    targets = [path for path in macros if names_part(path, fields[0])]
    if len(targets) != 1:
        failure("fault %s names %d macros of the netlist" % (found.group(1), len(targets)))
    until = float(fields[4]) if len(fields) == 5 else float("inf")
    faults.append({"macro": targets[0], "address": int(fields[1]), "bit": int(fields[2]), "until": until,
                   "text": found.group(1)})

# Log
try:
    lines = [line.rstrip("\n") for line in open(log_path)]
except OSError:
    failure("no log " + log_path)
for line in lines:
    if line.startswith(("BENCH FAIL", "%Error", "%Fatal", "MARCH ERROR")) or "Assertion failed" in line:
        failure("log line: " + line)
ending = [line for line in lines if line.strip() and not line.startswith(("- ", "MARCH "))]
if not ending or ending[-1] != "BENCH PASS":
    failure("the testbench did not end with BENCH PASS: " + (ending[-1] if ending else "empty log"))

# Faults as the macro models took them
loaded = []
for line in lines:
    found = FAULT_LOADED.match(line)
    if found:
        loaded.append((plain(found.group(1)), int(found.group(2)), int(found.group(3))))
if sorted(loaded) != sorted((fault["macro"], fault["address"], fault["bit"]) for fault in faults):
    failure("the macro models took the faults %s, the plusargs give %s" % (loaded, [f["text"] for f in faults]))

# March runs at each macro
runs = {}
for line in lines:
    found = MARCH.match(line)
    if not found:
        if line.startswith("MARCH"):
            failure("unparsed line: " + line)
        continue
    path = plain(found.group(1))
    if path not in macros:
        failure("March report from %s, which is no macro of the netlist" % path)
    start = int(found.group(2))
    runs.setdefault(start, {})
    if path in runs[start]:
        failure("two runs from %d ns at %s" % (start, path))
    runs[start][path] = {
        "words": int(found.group(3)), "operations": int(found.group(4)), "total": int(found.group(5)),
        "in_order": found.group(6) == "in order", "reads": int(found.group(7)),
        "differed": int(found.group(8) or 0), "address": int(found.group(9) or 0),
        "bits": int(found.group(10) or "0", 16)}
if not runs:
    failure("no March report in the log")

done_lines = [line for line in lines if re.match(r"^BIST done after \d+ cycles$", line)]
fail_lines = [line for line in lines if re.match(r"^BIST fail after \d+ cycles$", line)]
readings = [(int(found.group(2)), int(found.group(1), 16)) for found in map(REGISTER.match, lines) if found]

# Each BIST run
starts = sorted(runs)
complete_runs = 0
faulty_runs = 0
problems = []
for number, start in enumerate(starts):
    reports = runs[start]
    end = starts[number + 1] if number + 1 < len(starts) else float("inf")
    complete = all(report["operations"] == report["total"] for report in reports.values())
    print("BIST run %d from %d ns: %s" % (number + 1, start, "complete" if complete else "cut short"))
    print("  %-16s %6s %11s %6s  %s" % ("macro", "words", "operations", "reads", "reads differing"))
    expected_mask = 0
    for path in sorted(macros):
        report = reports.get(path)
        if report is None:
            problems.append("run %d never reached %s" % (number + 1, path))
            continue
        active = [fault for fault in faults if fault["macro"] == path and fault["until"] > start]
        if report["words"] != macros[path] or report["total"] != 10 * macros[path]:
            problems.append("run %d at %s covers %d words" % (number + 1, path, report["words"]))
        if not report["in_order"]:
            problems.append("run %d at %s left March C- order" % (number + 1, path))
        if complete and report["operations"] != report["total"]:
            problems.append("run %d at %s ended early" % (number + 1, path))
        seen = "none" if report["differed"] == 0 else "%d, first at address %d, bits %08x" % (
            report["differed"], report["address"], report["bits"])
        print("  %-16s %6d %5d/%-5d %6d  %s%s" % (short_name(path), report["words"], report["operations"],
                                                 report["total"], report["reads"], seen,
                                                 "  (stuck bit " + active[0]["text"] + ")" if active else ""))
        if active:
            expected_mask |= 1 << register_bit(path)
            fault = active[0]
            if complete and (report["differed"] == 0 or report["address"] != fault["address"]
                             or report["bits"] != 1 << fault["bit"]):
                problems.append("run %d at %s did not read the stuck bit %s" % (number + 1, path, fault["text"]))
        elif report["differed"] != 0:
            problems.append("run %d at %s read wrong data with no stuck bit" % (number + 1, path))
    if not complete:
        continue

    # Result on the pins: done and fail on tx_data, then the BIST register over SPI
    complete_runs += 1
    faulty_runs += expected_mask != 0
    expected = 1 | (2 if expected_mask else 0) | expected_mask
    final = [value for time, value in readings if start < time < end and value & 1]
    print("  BIST register after done: %s, expected %08x" % (" ".join("%08x" % value for value in final) or "not read",
                                                            expected))
    if not final:
        problems.append("run %d: the BIST register was not read after done" % (number + 1))
    elif any(value != expected for value in final):
        problems.append("run %d: the BIST register reads %08x, expected %08x" % (number + 1, final[-1], expected))

for line in done_lines + fail_lines:
    print("  tx_data: " + line)
if len(done_lines) != complete_runs:
    problems.append("tx_data[0] showed done %d times for %d complete runs" % (len(done_lines), complete_runs))
if len(fail_lines) != faulty_runs:
    problems.append("tx_data[1] showed fail %d times for %d runs with a stuck bit" % (len(fail_lines), faulty_runs))
if complete_runs == 0:
    problems.append("no complete BIST run")

for problem in problems:
    print("FAIL: " + problem)
if problems:
    sys.exit(1)
print("March C- complete on all %d macros in %d run(s), %d with stuck bits found and reported; testbench passed"
      % (len(macros), complete_runs, faulty_runs))
