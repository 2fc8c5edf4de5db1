"""Hand-off model from write_timing_model's raw model, with tx_clk as an inverting arc from clk.

The raw model gives tx_clk a rising_edge and a falling_edge arc from clk, each with both output
edges. tx_clk is clk inverted, so only the falling output of the rising_edge arc and the rising
output of the falling_edge arc are paths; the other two tables are offsets from the wrong clock
edge. The hand-off model keeps those two as one combinational negative_unate arc, through which
the integrator's timer can propagate clk to a generated clock on tx_clk.

Usage: forward_clock_arc.py RAW_LIBERTY LIBERTY
"""

import re
import sys
from pathlib import Path


def fail(message):
    print(f"[FAIL] {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, open_brace):
    """Index just after the brace that closes the one at open_brace."""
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
    """(name, argument, start, end) of each group directly named by name_pattern in body."""
    found = []
    for match in re.finditer(rf"\b({name_pattern})\(([^)]*)\)\s*\{{", body):
        end = group_end(body, match.end() - 1)
        found.append((match.group(1), match.group(2), match.start(), end))
    return found


def attribute(group, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([\w]+)\"?\s*;", group)
    return match.group(1) if match else None


def table(group, name):
    tables = [group[start:end] for table_name, _, start, end in subgroups(group, name)]
    if len(tables) != 1:
        fail(f"{len(tables)} {name} tables in a tx_clk arc")
    return tables[0]


raw_path, model_path = (Path(argument) for argument in sys.argv[1:3])
text = raw_path.read_text()

pin = re.search(r'pin\("tx_clk"\)\s*\{', text)
if not pin:
    fail(f"{raw_path}: no pin tx_clk")
pin_end = group_end(text, pin.end() - 1)
body = text[pin.end():pin_end - 1]

arcs = {}
for _, _, start, end in subgroups(body, "timing"):
    group = body[start:end]
    related, kind = attribute(group, "related_pin"), attribute(group, "timing_type")
    if related != "clk" or kind not in ("rising_edge", "falling_edge") or kind in arcs:
        fail(f"{raw_path}: tx_clk arc related to {related}, type {kind}; expected one rising_edge and "
             "one falling_edge arc from clk")
    arcs[kind] = group
if sorted(arcs) != ["falling_edge", "rising_edge"]:
    fail(f"{raw_path}: tx_clk arcs {sorted(arcs)}; expected rising_edge and falling_edge from clk")

# Output falls after the rising clk edge and rises after the falling one.
indent = re.search(r"\n(\s*)timing\(\)", body).group(1)
lines = [
    "timing() {",
    '  related_pin : "clk";',
    "  timing_sense : negative_unate;",
    "  timing_type : combinational;",
]
for name, source in (("cell_rise", "falling_edge"), ("rise_transition", "falling_edge"),
                     ("cell_fall", "rising_edge"), ("fall_transition", "rising_edge")):
    rows = [line.strip() for line in table(arcs[source], name).splitlines()]
    lines.extend(("  " if row in (rows[0], rows[-1]) else "    ") + row for row in rows)
lines.append("}")
arc = "\n".join(indent + line for line in lines)

first = body.index("timing()")
new_body = body[:first].rstrip() + "\n" + arc + "\n" + indent[:-2]
model = text[:pin.end()] + new_body + text[pin_end - 1:]
model_path.write_text(model)
print(f"{model_path.name}: tx_clk modelled as one negative_unate arc from clk "
      f"(cell_rise from the falling_edge arc, cell_fall from the rising_edge arc)")
