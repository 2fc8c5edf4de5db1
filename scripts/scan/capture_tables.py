#!/usr/bin/env python3
# Flop tables and probes for the scan capture testbench, from the netlist and its chain file
import collections
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: capture_tables.py NETLIST CHAIN_FILE WORK_FOLDER")
netlist_path, chains_path, work = sys.argv[1:]
CLOCKS = ["clk", "rx_clk", "spi_sclk"]
SCAN_OUTS = ["tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]", "spi_miso", "irq"]


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


# Cell pins and kinds from the simulation models
directions = {}
sequential = set()
models = [work + "/cells.v", work + "/pads.v", work + "/macros.v",
          os.path.join(os.path.dirname(os.path.abspath(__file__)), "sg13g2_slgcp_1.v")]
for path in models:
    text = open(path).read()
    for module in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, flags=re.M | re.S):
        name, body = module.groups()
        directions[name] = {pin: kind for kind, pin in
                            re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, flags=re.M)}
        if "always" in body:
            sequential.add(name)
macros = {name for name in directions if name.startswith("RM_IHPSG13_")}

# Netlist, one flat module of cell instances
text = open(netlist_path).read()
header = re.match(r"\s*module\s+dbf_chip\s*\(.*?\);", text, flags=re.S)
if not header:
    fail("no module dbf_chip in " + netlist_path)
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]")
instances = {}
for statement in text[header.end():].split(";"):
    statement = statement.strip()
    if statement in ("", "endmodule") or re.match(r"(input|output|wire)\b", statement):
        continue
    match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
    if not match or match.group(1) not in directions:
        fail("unparsed netlist statement: " + " ".join(statement.split())[:120])
    cell, name, connections = match.groups()
    pins = {}
    pin_pattern = r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)"
    if re.sub(pin_pattern + r"\s*(,|$)", "", connections).strip():
        fail("unparsed connections of %s: %s" % (name, " ".join(connections.split())[:120]))
    for pin, expression in re.findall(pin_pattern, connections):
        parts = expression[1:-1].split(",") if expression.startswith("{") else [expression] if expression else []
        nets = [part.strip() for part in parts if part.strip()]
        if len(nets) != len(parts) or not all(token.fullmatch(net) for net in nets):
            fail("unparsed connection %s.%s: %s" % (name, pin, expression))
        pins[pin] = nets
    instances[name.lstrip("\\")] = (cell, pins)

drivers = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if directions[cell].get(pin) == "output":
            for net in nets:
                drivers[net.lstrip("\\")] = (name, pin)

# Chain file
chains = {}
links = collections.defaultdict(list)
for number, line in enumerate(open(chains_path), 1):
    fields = line.split()
    if not fields or fields[0] == "#":
        continue
    if fields[0] == "chain" and len(fields) == 7 and all(field.isdigit() for field in fields[1:2] + fields[5:]):
        chains[int(fields[1])] = (fields[2], fields[3], fields[4], int(fields[5]), int(fields[6]))
    elif len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit() and fields[2] in ("flop", "lockup") \
            and fields[4] in ("Q", "Q_N"):
        links[int(fields[0])].append((int(fields[1]), fields[2], fields[3].replace("\\", ""), fields[4]))
    else:
        fail("unparsed line %d of %s: %s" % (number, chains_path, line.strip()))
if sorted(chains) != list(range(len(SCAN_OUTS))) or sorted(links) != sorted(chains):
    fail("chains %s listed, flops for chains %s, expected 0 to %d"
         % (sorted(chains), sorted(links), len(SCAN_OUTS) - 1))


# Clock root, edge and clock gates of a clock pin: only buffers, inverters and clock gates may lie
# between a pin and its clock pad, and no inverter ahead of a gate, whose enable is then sampled
# before the pad clock's rising edge.
def clock_path(net):
    inverted = False
    gates = []
    while True:
        if net not in drivers:
            fail("clock net %s has no driver" % net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell == "sg13g2_IOPadIn":
            port = pins["pad"][0]
            if port not in CLOCKS:
                fail("clock net %s comes from pad %s" % (net, port))
            return port, inverted, tuple(gates)
        if cell == "sg13g2_slgcp_1":
            gates.append(name)
            net = pins["CLK"][0].lstrip("\\")
        elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", cell):
            if cell.startswith("sg13g2_inv") and gates:
                fail("inverter %s ahead of clock gate %s" % (name, gates[-1]))
            inverted ^= cell.startswith("sg13g2_inv")
            net = pins["A"][0].lstrip("\\")
        else:
            fail("cell %s (%s) on the clock path of net %s" % (name, cell, net))


# Combinational cone of a net: does it reach a macro's read data, a flop that is on no chain or an
# undriven net? Those values are not set by the scan load.
chain_cells = set()
unknown_net = {}


def reaches_unknown(start):
    stack = [start]
    while stack:
        net = stack[-1]
        if net in unknown_net:
            stack.pop()
            continue
        if re.fullmatch(r"\d+'[bB][01]", net):
            unknown_net[net] = False
            stack.pop()
            continue
        if net not in drivers:
            unknown_net[net] = True
            stack.pop()
            continue
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell in macros or (cell in sequential and name not in chain_cells):
            unknown_net[net] = True
            stack.pop()
            continue
        if name in chain_cells or cell == "sg13g2_IOPadIn":
            unknown_net[net] = False
            stack.pop()
            continue
        inputs = [other.lstrip("\\") for input_pin, nets in pins.items()
                  if directions[cell].get(input_pin) == "input" for other in nets]
        pending = [other for other in inputs if other not in unknown_net]
        if pending:
            stack.extend(pending)
        else:
            unknown_net[net] = any(unknown_net[other] for other in inputs)
            stack.pop()
    return unknown_net[start]


# Flops in chain order, with the inverting links on the way in and out
flops = []
for index in sorted(chains):
    clock, scan_in, scan_out, length, inversions = chains[index]
    if clock not in CLOCKS or scan_in != "rx_data[%d]" % index or scan_out != SCAN_OUTS[index]:
        fail("chain %d: clock %s, scan in %s, scan out %s" % (index, clock, scan_in, scan_out))
    order = [entry[0] for entry in links[index]]
    if order != list(range(len(order))):
        fail("chain %d: positions are not 0 to %d in order" % (index, len(order) - 1))
    chain_flops = [entry for entry in links[index] if entry[1] == "flop"]
    if len(chain_flops) != length or sum(entry[3] == "Q_N" for entry in chain_flops) != inversions:
        fail("chain %d: %d flops and %d inverting links listed, header says %d and %d"
             % (index, len(chain_flops), sum(entry[3] == "Q_N" for entry in chain_flops), length, inversions))
    for _, kind, name, output in links[index]:
        if name not in instances:
            fail("chain %d: no instance %s in the netlist" % (index, name))
        cell, pins = instances[name]
        wanted = {"flop": {"CLK", "D", "SCD", "SCE", output}, "lockup": {"GATE_N", "D", "Q"}}[kind]
        if cell not in sequential or not wanted <= {pin for pin, nets in pins.items() if len(nets) == 1}:
            fail("chain %d: %s is a %s, not a scan %s" % (index, name, cell, kind))
        chain_cells.add(name)
    parity = 0
    for position, (_, _, name, output) in enumerate(chain_flops):
        root, falling, gates = clock_path(instances[name][1]["CLK"][0].lstrip("\\"))
        if root != clock:
            fail("chain %d: %s is clocked by %s" % (index, name, root))
        flops.append({"chain": index, "position": position, "name": name, "load_invert": parity,
                      "clock": CLOCKS.index(root), "falling": int(falling), "gates": gates})
        parity ^= output == "Q_N"
    for flop in flops[-length:]:
        flop["unload_invert"] = parity ^ flop["load_invert"]

listed = {name for name in chain_cells if instances[name][0].startswith("sg13g2_sdf")}
unlisted = [name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf") and name not in listed]
if unlisted:
    fail("%d scan flops on no chain, first %s" % (len(unlisted), unlisted[0]))

# Unknown capture values
# A capture value is unknown where a flop's D, or the enable of a clock gate ahead of it, depends on
# macro read data. The falling-edge flop also sees its own clock's rising-edge flops after they captured.
gate_paths = sorted({flop["gates"] for flop in flops if flop["gates"]})
gate_unknown = [int(any(reaches_unknown(instances[name][1]["GATE"][0].lstrip("\\")) for name in path))
                for path in gate_paths]
for flop in flops:
    flop["unknown"] = int(reaches_unknown(instances[flop["name"]][1]["D"][0].lstrip("\\")))
by_name = {flop["name"]: flop for flop in flops}
for flop in flops:
    if flop["falling"] and not flop["unknown"]:
        seen = set()
        stack = [instances[flop["name"]][1]["D"][0].lstrip("\\")]
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            name, _ = drivers[net]
            cell, pins = instances[name]
            if name in by_name:
                source = by_name[name]
                if source["clock"] == flop["clock"] and not source["falling"]:
                    flop["unknown"] |= source["unknown"]
                    if source["gates"]:
                        flop["unknown"] |= gate_unknown[gate_paths.index(source["gates"])]
            elif cell not in sequential and cell not in macros:
                stack.extend(other.lstrip("\\") for input_pin, nets in pins.items()
                             if directions[cell].get(input_pin) == "input" for other in nets)
for flop in flops:
    flop["gate_path"] = gate_paths.index(flop["gates"]) if flop["gates"] else -1

# Testbench tables
count = len(flops)
lengths = [chains[index][3] for index in sorted(chains)]


def table(kind, name, values):
    return "localparam %s %s [FLOPS] = '{%s};\n" % (kind, name, ", ".join(str(value) for value in values))


with open(work + "/capture_tables.svh", "w") as out:
    out.write("localparam int CHAINS = %d;\n" % len(lengths))
    out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
    out.write("localparam int CHAIN_CLOCK [CHAINS] = '{%s};\n"
              % ", ".join(str(CLOCKS.index(chains[index][0])) for index in sorted(chains)))
    out.write("localparam int MAX_LENGTH = %d;\n" % max(lengths))
    out.write("localparam int FLOPS = %d;\n" % count)
    out.write("localparam int GATE_PATHS = %d;\n" % max(len(gate_paths), 1))
    out.write(table("string", "NAME", ['"%s"' % flop["name"] for flop in flops]))
    out.write(table("int", "CHAIN", [flop["chain"] for flop in flops]))
    out.write(table("int", "POSITION", [flop["position"] for flop in flops]))
    out.write(table("bit", "LOAD_INVERT", [flop["load_invert"] for flop in flops]))
    out.write(table("bit", "UNLOAD_INVERT", [flop["unload_invert"] for flop in flops]))
    out.write(table("int", "CLOCK", [flop["clock"] for flop in flops]))
    out.write(table("bit", "FALLING", [flop["falling"] for flop in flops]))
    out.write(table("int", "GATE_PATH", [flop["gate_path"] for flop in flops]))
    out.write(table("bit", "DATA_UNKNOWN", [flop["unknown"] for flop in flops]))
    out.write("localparam bit GATE_UNKNOWN [GATE_PATHS] = '{%s};\n"
              % ", ".join(str(value) for value in gate_unknown or [0]))


def reference(name, pin):
    return "dut.%s.%s" % (name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " ", pin)


# Probes: every flop's D and Q, and the enable of every clock-gate path, sampled by hierarchical reference
with open(work + "/capture_probes.svh", "w") as out:
    out.write("task automatic sample_data(output bit data [FLOPS]);\n")
    out.writelines("  data[%d] = %s;\n" % (i, reference(flop["name"], "D")) for i, flop in enumerate(flops))
    out.write("endtask\n\ntask automatic sample_state(output bit state [FLOPS]);\n")
    out.writelines("  state[%d] = %s;\n" % (i, reference(flop["name"], "Q")) for i, flop in enumerate(flops))
    out.write("endtask\n\ntask automatic sample_gates(output bit open [GATE_PATHS]);\n")
    if not gate_paths:
        out.write("  open[0] = 1'b1;\n")
    for i, path in enumerate(gate_paths):
        out.write("  open[%d] = %s;\n" % (i, " & ".join(reference(name, "GATE") for name in path)))
    out.write("endtask\n")

# Pins
with open(work + "/capture_pins.svh", "w") as out:
    for index, pin in enumerate(SCAN_OUTS):
        out.write("assign scan_out[%d] = %s;\n" % (index, pin))
    for bit in range(24):
        source = "scan_in[%d]" % bit if bit < len(SCAN_OUTS) else "rx_functional[%d]" % bit
        out.write("assign rx_data[%d] = %s;\n" % (bit, source))

# Summary
for index, clock in enumerate(CLOCKS):
    own = [flop for flop in flops if flop["clock"] == index]
    gated = [flop for flop in own if flop["gates"]]
    print("%s: %d flops, %d behind %d clock gates, %d falling-edge, %d with D and %d with a gate enable from macro read data"
          % (clock, len(own), len(gated), len({flop["gates"] for flop in gated}), sum(flop["falling"] for flop in own),
             sum(flop["unknown"] for flop in own), sum(gate_unknown[flop["gate_path"]] for flop in gated)))
with open(work + "/unknown_flops.txt", "w") as out:
    for flop in flops:
        if flop["unknown"] or (flop["gate_path"] >= 0 and gate_unknown[flop["gate_path"]]):
            out.write("%s %s %s\n" % (CLOCKS[flop["clock"]], "D" if flop["unknown"] else "gate", flop["name"]))
