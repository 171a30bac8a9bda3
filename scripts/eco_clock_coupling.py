#!/usr/bin/env python3
# Words: the release's DEF and SPEF, the ECO's SPEF and a limit in fF. The
# clock trunk nets carry a non-default rule (wider spacing) so that signal
# wires couple little to them. An ECO that routes new wires beside them at the
# default spacing adds coupling capacitance to the clock. For every net with a
# non-default rule in the release's DEF, this check sums the net's coupling
# capacitance in both SPEF files and fails when the ECO adds more than the
# limit to any of them. It prints the largest gains with the aggressor nets.
import re
import sys


def fail(message):
    print(f"CLOCK COUPLING FAIL: {message}")
    sys.exit(1)


def ndr_nets(path):
    nets = set()
    in_nets = False
    try:
        text = open(path)
    except OSError as error:
        fail(f"no DEF ({error})")
    statement = ""
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        fields = statement.split()
        statement = ""
        if fields and fields[0] == "-" and "NONDEFAULTRULE" in fields:
            nets.add(fields[1].replace("\\", ""))
    if not in_nets:
        fail(f"{path} has no NETS section")
    return nets


def coupling(path, nets):
    """Coupling capacitance (pF) of each of the given nets, by aggressor."""
    names = {}
    result = {}
    unit = None
    section = None
    current = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"no SPEF ({error})")
    for number, line in enumerate(text, 1):
        fields = line.split()
        if not fields or fields[0].startswith("//"):
            continue
        key = fields[0]
        if key == "*C_UNIT":
            unit = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
            if unit is None or len(fields) != 3:
                fail(f"{path}:{number}: unparsed unit: {line.rstrip()}")
            unit *= float(fields[1])
            continue
        if key == "*NAME_MAP":
            section = "names"
            continue
        if key == "*D_NET":
            section = "net"
            name = names.get(fields[1], fields[1]).replace("\\", "")
            current = result.setdefault(name, {}) if name in nets else None
            continue
        if key == "*END":
            section = None
            current = None
            continue
        if key in ("*CAP", "*RES", "*CONN"):
            section = key
            continue
        if section == "names":
            if key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
                continue
            section = None
        if section == "*CAP" and current is not None:
            if len(fields) == 4:
                other = fields[2].split(":")[0]
                other = names.get(other, other).replace("\\", "")
                current[other] = current.get(other, 0.0) + float(fields[3])
            elif len(fields) != 3:
                fail(f"{path}:{number}: unparsed capacitance: {line.rstrip()}")
    if unit is None:
        fail(f"{path} gives no capacitance unit")
    missing = nets - set(result)
    if missing:
        fail(f"{path} has no parasitics for {len(missing)} nets with a non-default rule, "
             f"among them {sorted(missing)[0]}")
    return {net: {other: value * unit for other, value in aggressors.items()}
            for net, aggressors in result.items()}


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_clock_coupling.py release.def release.spef eco.spef limit_fF")
    release_def, release_spef, eco_spef, limit = sys.argv[1:]
    limit_ff = float(limit)
    nets = ndr_nets(release_def)
    if not nets:
        fail(f"{release_def} has no net with a non-default rule")
    before = coupling(release_spef, nets)
    after = coupling(eco_spef, nets)
    gains = []
    for net in sorted(nets):
        total_before = sum(before[net].values()) * 1e3
        total_after = sum(after[net].values()) * 1e3
        aggressors = sorted(((after[net].get(other, 0.0) - before[net].get(other, 0.0)) * 1e3, other)
                            for other in set(before[net]) | set(after[net]))
        if not aggressors:
            aggressors = [(0.0, "none")]
        gains.append((total_after - total_before, net, total_before, total_after, aggressors[-1]))
    gains.sort(reverse=True)
    print(f"{len(nets)} nets with a non-default rule; coupling capacitance in fF, "
          f"release and ECO, largest gains first")
    for gain, net, total_before, total_after, (top, other) in gains[:10]:
        line = f"  {net:28s} {total_before:8.2f} {total_after:8.2f} {gain:+8.2f}"
        if top > 0:
            line += f"   largest gain from {other} {top:+.2f}"
        print(line)
    worst = gains[0]
    if worst[0] > limit_ff:
        fail(f"{worst[1]} gains {worst[0]:.2f} fF of coupling against at most {limit_ff:g} fF")
    print(f"CLOCK COUPLING PASS: no net with a non-default rule gains more than "
          f"{limit_ff:g} fF of coupling (largest {worst[0]:+.2f} fF, {worst[1]})")


main()
