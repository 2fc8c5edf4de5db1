#!/usr/bin/env python3
"""Workload and peak power at every corner, by group and by supply, from report_power_corners.tcl."""

import argparse
import csv
import json
import math
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
TYPICAL = "typ_1p20V_25C"
TOLERANCE_MW = 0.01
PEAK_MARGIN = 1.25
SIGNOFF_VOLTS = 1.2
WEIGHT_MACRO = re.compile(r"u_core\.u_weight_store\.g_slot\[\d+\]\.u_wgt\.u_macro$")
READING_PIN = "u_core.u_weight_store.reading$_DFF_PN0_.Q"
GROUPS = (("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational"),
          ("macro", "macros"), ("pad", "pads"))
# Output drivers take their internal power and their pad net's switching from IOVDD. The other pads
# draw only leakage there, and an input pad's internal power is drawn from VDD.
IOVDD_DRIVER = re.compile(r"sg13g2_IOPad(Out|TriOut|InOut)\d+mA$")
OTHER_PAD = re.compile(r"sg13g2_(IOPad(In|Vdd|Vss|IOVdd|IOVss)|Corner|Filler\d+)$")
TRAILER = re.compile(r"# corner (\S+) core_volts ([\d.]+) io_volts ([\d.]+) pins (\d+) unannotated (\d+) unmodelled (\d+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def read_corner(path):
    """Instance rows of one corner, in mW, and the session's trailer line."""
    rows = {}
    trailer = None
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            line = line.rstrip("\n")
            if trailer is not None:
                fail(f"{path} line {number}: a line after the trailer")
            if line.startswith("#"):
                trailer = TRAILER.match(line)
                if trailer is None:
                    fail(f"{path} line {number}: cannot parse '{line[:80]}'")
                continue
            fields = line.split("\t")
            try:
                name, cell, kind = fields[:3]
                internal, switching, leakage = (float(value) * 1e3 for value in fields[3:])
            except ValueError:
                fail(f"{path} line {number}: cannot parse '{line[:80]}'")
            if not all(math.isfinite(value) for value in (internal, switching, leakage)):
                fail(f"{path} line {number}: a power that is not a number")
            if kind not in ("cell", "macro", "pad") or name in rows:
                fail(f"{path} line {number}: kind '{kind}' or a second row of {name}")
            rows[name] = (cell, kind, internal, switching, leakage)
    if trailer is None:
        fail(f"{path}: no trailer line, so the session did not finish")
    return rows, trailer


def read_groups(path):
    """Register and clock-network instances as sign-off found them in the functional mode."""
    groups = {}
    finished = False
    with open(need(path)) as stream:
        for line in stream:
            if match := re.match(r"GROUP (sequential|clock) (\S+)$", line.rstrip("\n")):
                groups[match[2]] = match[1]
            finished |= line.startswith("SCRIPT FINISHED")
    if not finished or "clock" not in groups.values() or "sequential" not in groups.values():
        fail(f"{path}: no finished run with clock and register groups")
    return groups


def read_duties(path):
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    duties = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("set "):
                continue
            match = entry.match(line.rstrip("\n"))
            try:
                duties[re.sub(r"\\(.)", r"\1", match[1])] = float(match[3])
            except (TypeError, ValueError):
                fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    return duties


def read_map_power(path):
    """Total power of sign-off's VDD map in mW, and half a unit of its last printed digit."""
    with open(need(path)) as stream:
        match = re.search(r"^Total power\s*:\s*(\d+)\.(\d+)e([+-]\d+) W$", stream.read(), re.M)
    if match is None:
        fail(f"{path}: no total power")
    watts = float(f"{match[1]}.{match[2]}e{match[3]}")
    return watts * 1e3, 0.5 * 10 ** (int(match[3]) - len(match[2])) * 1e3


def peak_added(power, duties):
    """Power added when every weight macro reads in every cycle of a slot, as in check_supply_current.py."""
    if READING_PIN not in duties:
        fail(f"no activity of {READING_PIN}")
    added = 0.0
    macros = 0
    for name, total in power.items():
        if not WEIGHT_MACRO.match(name):
            continue
        enable = duties.get(name + ".A_MEN")
        if enable is None or enable <= 0:
            fail(f"no enable duty for {name}")
        macros += 1
        added += total * max(duties[READING_PIN] / enable - 1, 0.0)
    if macros == 0:
        fail("no weight macro")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the chip")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale-out", help="file for the supply check's current scale at the highest corner")
    parser.add_argument("tables", nargs="+", help="instance table of each corner")
    args = parser.parse_args()

    # Sign-off's run
    groups = read_groups(os.path.join(args.signoff, "power", "clocks.log"))
    duties = read_duties(os.path.join(args.signoff, "activity", "activity.tcl"))
    with open(need(os.path.join(args.signoff, "power", "unannotated.txt"))) as stream:
        signoff_unannotated = sum(1 for line in stream if line.strip())
    with open(need(os.path.join(args.signoff, "report.json"))) as stream:
        figures = json.load(stream).get("figures", {})
    names = ["power_mw"] + [f"{group}_power_mw" for group, _ in GROUPS]
    if missing := [name for name in names if not isinstance(figures.get(name), (int, float))]:
        fail(f"report.json: no figure {', '.join(missing)}")
    signoff_power = {}
    signoff_cell = {}
    with open(need(os.path.join(args.signoff, "power", "instances.tsv"))) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                signoff_power[row["instance"]] = float(row["total_w"]) * 1e3
                signoff_cell[row["instance"]] = row["cell"]
            except (KeyError, TypeError, ValueError):
                fail(f"instances.tsv: unreadable row {row}")
    map_mw, map_rounding = read_map_power(os.path.join(args.signoff, "ir", "VDD.log"))

    # Corners
    corners = {}
    for path in args.tables:
        rows, trailer = read_corner(path)
        corner = trailer[1]
        if corner not in CORNERS or corner in corners:
            fail(f"{path}: corner {corner} is unknown or given twice")
        if int(trailer[5]) > signoff_unannotated:
            fail(f"{corner}: {trailer[5]} pins without the workload's activity, sign-off had {signoff_unannotated}")
        if int(trailer[6]):
            fail(f"{corner}: {trailer[6]} driving cells without a Liberty model")
        if rows.keys() != signoff_power.keys():
            fail(f"{corner}: the instances differ from sign-off's table")
        share = {group: 0.0 for group, _ in GROUPS}
        total = {}
        vdd = iovdd = 0.0
        for name, (cell, kind, internal, switching, leakage) in rows.items():
            total[name] = internal + switching + leakage
            share[kind if kind != "cell" else groups.get(name, "combinational")] += total[name]
            if kind == "pad" and IOVDD_DRIVER.match(cell):
                iovdd += internal + switching
                vdd += leakage
            elif kind == "pad" and not OTHER_PAD.match(cell):
                fail(f"{corner}: no supply rule for pad master {cell}")
            else:
                vdd += total[name]
        corners[corner] = dict(share=share, total=sum(total.values()), vdd=vdd, iovdd=iovdd,
                               added=peak_added(total, duties), core_volts=float(trailer[2]),
                               io_volts=float(trailer[3]))
    if missing := [corner for corner in CORNERS if corner not in corners]:
        fail(f"no table of {', '.join(missing)}")

    # Typical corner against sign-off
    typical = corners[TYPICAL]
    checks = [("total", typical["total"], sum(signoff_power.values()), "instances.tsv")]
    checks += [(label, typical["share"][group], figures[f"{group}_power_mw"], "report.json") for group, label in GROUPS]
    misses = [name for name, here, there, _ in checks if abs(here - there) > TOLERANCE_MW]

    # Supply check's basis. Sign-off's VDD map holds every instance but the pads.
    core_mw = sum(power for name, power in signoff_power.items() if not signoff_cell[name].startswith("sg13g2_IOPad"))
    if abs(core_mw - map_mw) > map_rounding:
        fail(f"sign-off's VDD map holds {map_mw:g} mW, not the {core_mw:.3f} mW of the instances beside the pads")
    signoff_added = peak_added(signoff_power, duties)
    check_scale = PEAK_MARGIN * (core_mw + signoff_added) / core_mw
    basis_ma = check_scale * core_mw / SIGNOFF_VOLTS
    peak_ma = {corner: (values["vdd"] + values["added"]) / values["core_volts"] for corner, values in corners.items()}
    highest = max(peak_ma, key=peak_ma.get)
    corner_scale = PEAK_MARGIN * peak_ma[highest] / (core_mw / SIGNOFF_VOLTS)

    # Report
    def line(label, value, form):
        return f"{label:26s}" + "".join(f"{form.format(value(corners[corner])):>18s}" for corner in CORNERS)

    header = f"{'':26s}" + "".join(f"{corner:>18s}" for corner in CORNERS)
    lines = [f"Power of the final layout at each corner, on the workload's activity and at the peak, from "
             f"{os.path.normpath(args.signoff)}", "", "Workload, mW", header]
    lines += [line(label, lambda values, group=group: values["share"][group], "{:.3f}") for group, label in GROUPS]
    lines += [line("total", lambda values: values["total"], "{:.3f}"), ""]
    lines += ["Peak, mW (every weight macro read in every cycle of a slot)", header]
    for group, label in GROUPS:
        added = group == "macro"
        lines.append(line(label, lambda values, group=group, added=added:
                          values["share"][group] + (values["added"] if added else 0.0), "{:.3f}"))
    lines += [line("total", lambda values: values["total"] + values["added"], "{:.3f}"),
              line("of which weight reads", lambda values: values["added"], "{:.3f}"), ""]
    lines += ["Supplies", header,
              line("VDD volts", lambda values: values["core_volts"], "{:.2f}"),
              line("VDD workload mW", lambda values: values["vdd"], "{:.3f}"),
              line("VDD workload mA", lambda values: values["vdd"] / values["core_volts"], "{:.2f}"),
              line("VDD peak mW", lambda values: values["vdd"] + values["added"], "{:.3f}"),
              line("VDD peak mA", lambda values: (values["vdd"] + values["added"]) / values["core_volts"], "{:.2f}"),
              line("IOVDD volts", lambda values: values["io_volts"], "{:.2f}"),
              line("IOVDD mW", lambda values: values["iovdd"], "{:.3f}"),
              line("IOVDD mA", lambda values: values["iovdd"] / values["io_volts"], "{:.2f}"),
              "The output pads' internal power and the switching of their pad nets are counted on IOVDD, and",
              "everything else on VDD with the pads' leakage. The peak adds to VDD only.", ""]
    lines += [f"{TYPICAL} against sign-off, mW (tolerance {TOLERANCE_MW})"]
    lines += [f"{name:26s}{here:12.4f}{there:12.4f}{here - there:+12.6f}  {source}" for name, here, there, source in checks]
    lines += ["", "Supply check's basis",
              f"scale {check_scale:.3f} ({PEAK_MARGIN} x {core_mw + signoff_added:.2f} / {core_mw:.2f} mW, the pads "
              f"left out) on sign-off's VDD map of {core_mw:.3f} mW at {SIGNOFF_VOLTS} V: {basis_ma:.2f} mA",
              f"highest peak VDD current: {peak_ma[highest]:.2f} mA at {highest}, and {PEAK_MARGIN} times it "
              f"{PEAK_MARGIN * peak_ma[highest]:.2f} mA",
              f"the check's basis {'covers' if basis_ma >= peak_ma[highest] else 'does not cover'} the highest peak "
              f"VDD current ({basis_ma:.2f} against {peak_ma[highest]:.2f} mA)",
              f"scale of sign-off's VDD map for {PEAK_MARGIN} times the highest peak VDD current: {corner_scale:.3f}", ""]
    if misses:
        lines.append(f"FAIL: {TYPICAL}: {', '.join(misses)} differ from sign-off by more than {TOLERANCE_MW} mW")
    else:
        lines.append(f"PASS: {len(corners)} corners, {TYPICAL} within {TOLERANCE_MW} mW of sign-off")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.scale_out and os.path.exists(args.scale_out):
        os.remove(args.scale_out)
    if misses:
        sys.exit(1)
    if args.scale_out:
        with open(args.scale_out, "w") as stream:
            stream.write(f"{corner_scale:.4f}\n")


if __name__ == "__main__":
    main()
