#!/usr/bin/env python3
"""Writes the functional patch of an ECO as Tcl for the router's database.

Arguments: the netlist synthesized from the patched RTL, the file that lists
the changed registers (one regular expression a line over instance names,
# comments), the
Liberty files that give pin directions, and the Tcl file to write.

For each changed register the fan-in cone of its data pin is traced in the
new netlist back to register and macro outputs, input ports and tie cells.
The Tcl lists the cone's cells and nets with an ECO prefix, the nets at the
cone's edge by the register, macro or port that drives them (their names
match in both databases), and the data pin of each changed register.
"""
import re
import sys

PREFIX = "eco1_"

netlist_file, registers_file, output = sys.argv[1], sys.argv[2], sys.argv[-1]
liberty_files = sys.argv[3:-1]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# PIN DIRECTIONS AND SEQUENTIAL CELLS
outputs = {}
sequential = set()
for liberty in liberty_files:
    text = open(liberty).read()
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        cell = cell_match.group(1)
        start = cell_match.end()
        following = re.search(r'\bcell\s*\(', text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        outputs[cell] = set()
        if re.search(r'\b(ff|latch|ff_bank|memory)\s*\(', body) or re.search(r'clock_gating_integrated_cell', body):
            sequential.add(cell)
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            after = body[pin_match.end():pin_match.end() + 400]
            if re.search(r'direction\s*:\s*"?output', after):
                outputs[cell].add(pin_match.group(1))
        for bus_match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            after = body[bus_match.end():bus_match.end() + 400]
            if re.search(r'direction\s*:\s*"?output', after):
                outputs[cell].add(bus_match.group(1))

# NETLIST
text = open(netlist_file).read()
module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
input_ports = set()
for declaration in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
    for name in declaration.group(1).split(","):
        input_ports.add(unescape(name))

instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
        pins[pin.group(1)] = unescape(pin.group(2)) if pin.group(2).strip() else None
    instances[name] = (master, pins)

driver = {}
for name, (master, pins) in instances.items():
    if master not in outputs:
        sys.exit(f"eco_cones: no Liberty view of {master} ({name})")
    for pin, net in pins.items():
        if net is not None and pin in outputs[master]:
            driver[net] = (name, pin)


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net)


# CHANGED REGISTERS
patterns = [line.split("#")[0].strip() for line in open(registers_file)]
patterns = [p for p in patterns if p]
registers = sorted(name for name in instances
                    if instances[name][0] in sequential and any(re.fullmatch(p, name) for p in patterns))
if not registers:
    sys.exit("eco_cones: no register matches " + registers_file)
for pattern in patterns:
    if not any(re.fullmatch(pattern, name) for name in registers):
        sys.exit(f"eco_cones: the pattern {pattern} matches no register of the new netlist")

# CONES
cone_cells = set()
edge_nets = {}
register_data = []
pending = []
for register in registers:
    net = instances[register][1].get("D")
    if net is None:
        sys.exit(f"eco_cones: register {register} has no D pin")
    register_data.append((register, net))
    pending.append(net)

seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in driver:
        cell, pin = driver[net]
        master = instances[cell][0]
        if master in sequential:
            edge_nets[net] = ("pin", cell, pin)
            continue
        cone_cells.add(cell)
        for input_pin, input_net in instances[cell][1].items():
            if input_pin not in outputs[master] and input_net is not None:
                pending.append(input_net)
    elif net in input_ports or bus_base(net) in input_ports:
        edge_nets[net] = ("port", net)
    elif net in ("1'h0", "1'h1", "1'b0", "1'b1"):
        sys.exit(f"eco_cones: a constant ({net}) feeds the cone; tie cells are not handled")
    else:
        sys.exit(f"eco_cones: net {net} has no driver in the new netlist")

internal_nets = sorted(seen - set(edge_nets))


# TCL
def brace(value):
    return "{" + value + "}"


with open(output, "w") as out:
    out.write(f"# Generated by scripts/eco_cones.py from {netlist_file} and {registers_file}.\n")
    out.write(f"# {len(registers)} changed registers, {len(cone_cells)} cells, "
              f"{len(internal_nets)} new nets, {len(edge_nets)} nets at the cones' edge.\n")
    out.write(f"set eco_prefix {PREFIX}\n")
    out.write("set eco_cells {\n")
    for cell in sorted(cone_cells):
        master, pins = instances[cell]
        connections = " ".join(f"{pin} {brace(net)}" for pin, net in sorted(pins.items()) if net is not None)
        out.write(f"  {{{brace(cell)} {master} {{{connections}}}}}\n")
    out.write("}\n")
    out.write("set eco_nets {\n")
    for net in internal_nets:
        out.write(f"  {brace(net)}\n")
    out.write("}\n")
    out.write("set eco_edge_nets {\n")
    for net, source in sorted(edge_nets.items()):
        out.write(f"  {{{brace(net)} {' '.join(brace(s) for s in source)}}}\n")
    out.write("}\n")
    out.write("set eco_registers {\n")
    for register, net in register_data:
        out.write(f"  {{{brace(register)} {brace(net)}}}\n")
    out.write("}\n")
print(f"eco_cones: {len(registers)} registers, {len(cone_cells)} cells, {len(internal_nets)} nets inside, "
      f"{len(edge_nets)} at the edge")
