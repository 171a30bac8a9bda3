#!/usr/bin/env python3
# Writes a copy of a routed DEF in which the last flop of the first of the
# shortest chains is cut out: the scan output buffer takes the flop before it,
# so the chain is two flops shorter than the longest and one scan flop is in
# no chain.
# Words: the DEF, its scan chain description, the copy to write.
import re
import sys

layout, description, out = sys.argv[1:]
chains = {}
current = None
for line in open(description):
    head = re.match(r"chain (\d+) ", line)
    if head:
        current = int(head.group(1))
        chains[current] = []
    elif current is not None and line.split()[:1] == ["flop"]:
        chains[current].append(line.split()[-1])
if len({len(flops) for flops in chains.values()}) != 2:
    sys.exit(f"own_scan_chains_fault.py: expected chains of two lengths in {description}")
shortest = min(len(flops) for flops in chains.values())
CHAIN = min(chain for chain, flops in chains.items() if len(flops) == shortest)
flops = chains[CHAIN]
before, last = flops[-2], flops[-1]


def has(statement, component, pin):
    return re.search(r"\( " + re.escape(component) + r" " + pin + r" \)", statement) is not None


lines = open(layout).read().split("\n")
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
end = lines.index("END NETS")
statements = []
block = []
for line in lines[start + 1:end]:
    block.append(line)
    if line.rstrip().endswith(";"):
        statements.append("\n".join(block))
        block = []

buffer = None
changed = 0
for index, statement in enumerate(statements):
    if has(statement, last, "Q"):
        found = re.search(r"\( (scan_out_buffer_\d+) A \)", statement)
        if found is None:
            sys.exit(f"own_scan_chains_fault.py: {last} drives no scan output buffer")
        buffer = found.group(0)
        statements[index] = statement.replace(buffer, "")
        changed += 1
for index, statement in enumerate(statements):
    if has(statement, before, "Q"):
        scan_input = f"( {last} SCD )"
        statements[index] = statement.replace(scan_input, buffer)
        changed += statement.count(scan_input)
if changed != 2:
    sys.exit(f"own_scan_chains_fault.py: {changed} changes, expected 2")
with open(out, "w") as text:
    text.write("\n".join(lines[:start + 1] + statements + lines[end:]))
print(f"chain {CHAIN}: {last} is cut out, its scan output buffer now follows {before}")
