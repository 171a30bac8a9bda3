#!/usr/bin/env python3
# Words: clock arrival reports, one a corner. Core-domain skew against the
# specification's 0.7 ns, over the registers and over every sink of the core
# clock, macro clock pins included, with the macro clock offset beside it, and
# a table of every corner when several are given. The skew over every sink is
# a miss of this layout; it passes as open only while signoff/pending (or the
# file in OWN_PENDING) lists it under core_skew_all_sinks.
import os
import re
import statistics
import sys

LIMIT_NS = 0.7
PLANNED_LEAD_NS = 0.8
PENDING_KEY = "core_skew_all_sinks"


def listed_as_pending():
    path = os.environ.get("OWN_PENDING", "signoff/pending")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the pending list ({error})")
    return any(line.split()[:1] == [PENDING_KEY] for line in lines)


def fail(message):
    print(f"SKEW FAIL: {message}")
    sys.exit(1)


def read_report(path):
    arrivals = {}
    corner = None
    scenes = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"no clock arrival report ({error})")
    for number, line in enumerate(text, 1):
        if line.startswith("#"):
            match = re.search(r"at the (\S+) corner", line)
            if match:
                corner = match.group(1)
            if line.startswith("# scenes:"):
                scenes = line.split()[2:]
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
        clock, kind, _, pin, time = fields
        arrivals.setdefault((clock, kind), []).append((float(time), pin))
    if corner is None or scenes is None:
        fail(f"{path} names no corner or no scenes in its header")

    # Each corner must be timed alone, because a session with several corners
    # loaded can mix their delays.
    if scenes != [corner]:
        fail(f"{path}: the {corner} corner was timed with the scenes {' '.join(scenes)} loaded")
    return corner, arrivals


def spread(times):
    values = [time for time, _ in times]
    return statistics.mean(values), values[0], values[-1]


summary = []
verdicts = []
if len(sys.argv) < 2:
    sys.exit("usage: own_skew.py ARRIVALS...")
for path in sys.argv[1:]:
    corner, arrivals = read_report(path)
    if corner in (row[0] for row in summary):
        fail(f"two reports of the {corner} corner")
    registers = sorted(arrivals.get(("clk", "register"), []))
    macros = sorted(arrivals.get(("clk", "macro"), []))
    if len(registers) < 1000 or len(macros) != 40:
        fail(f"{path}: {len(registers)} core registers and {len(macros)} macro clock pins in the report, "
             "expected thousands and 40")

    print(f"{corner} corner ({path})")
    row = {}
    for clock in ("pclk", "tck"):
        times = sorted(arrivals.get((clock, "register"), []))
        if not times:
            fail(f"{path}: no {clock} registers in the report")
        row[clock] = spread(times)
        print(f"{clock}: {len(times)} registers, arrival {times[0][0]:.3f} to {times[-1][0]:.3f} ns, "
              f"mean {row[clock][0]:.3f} ns, skew {times[-1][0] - times[0][0]:.3f} ns")

    skew = registers[-1][0] - registers[0][0]
    row["clk"] = spread(registers)
    row["macro"] = spread(macros)
    lead = row["clk"][0] - row["macro"][0]
    print(f"clk: {len(registers)} registers, arrival {registers[0][0]:.3f} ns ({registers[0][1]}) to "
          f"{registers[-1][0]:.3f} ns ({registers[-1][1]}), mean {row['clk'][0]:.3f} ns")
    print(f"clk: {len(macros)} macro clock pins, arrival {macros[0][0]:.3f} to {macros[-1][0]:.3f} ns, "
          f"mean {row['macro'][0]:.3f} ns")
    print(f"macro clock offset: {lead:.3f} ns ahead of the registers' mean "
          f"(planned about {PLANNED_LEAD_NS} ns)")
    verdict = "PASS" if skew <= LIMIT_NS else "FAIL"
    verdicts.append(verdict)
    print(f"SKEW {verdict}: core-domain skew over the registers {skew:.3f} ns against at most {LIMIT_NS} ns")

    # EVERY SINK
    sinks = sorted(registers + macros)
    skew_all = sinks[-1][0] - sinks[0][0]
    text = (f"core-domain skew over every sink of the core clock ({len(registers)} registers and "
            f"{len(macros)} macro clock pins) {skew_all:.3f} ns against at most {LIMIT_NS} ns")
    if skew_all <= LIMIT_NS:
        print(f"SKEW PASS: {text}")
    elif listed_as_pending():
        print(f"SKEW OPEN: {text}, listed in the pending list under {PENDING_KEY}")
    else:
        verdicts.append("FAIL")
        print(f"SKEW FAIL: {text}, and the pending list does not list it")
    summary.append((corner, row, lead))

# CORNER TABLE
if len(summary) > 1:
    print()
    print(f"{'corner':8} {'clock':6} {'mean':>7} {'min':>7} {'max':>7}   (ns, clock pins of the registers)")
    for corner, row, _ in summary:
        for clock in ("clk", "pclk", "tck"):
            mean, low, high = row[clock]
            print(f"{corner:8} {clock:6} {mean:7.3f} {low:7.3f} {high:7.3f}")
    print(f"{'corner':8} {'macros':>7} {'min':>7} {'max':>7} {'lead':>7}   (ns, macro clock pins against the clk registers' mean)")
    for corner, row, lead in summary:
        mean, low, high = row["macro"]
        print(f"{corner:8} {mean:7.3f} {low:7.3f} {high:7.3f} {lead:7.3f}")
sys.exit(0 if all(verdict == "PASS" for verdict in verdicts) else 1)
