#!/usr/bin/env python3
# Words: the release's and the ECO's clock arrival reports of one corner and a
# limit in ns. The ECO keeps the clock tree, so it must keep the tree's timing
# too. Coupling below the extraction's threshold and wires beside clock nets
# without the non-default rule change arrivals without showing in the
# coupling check, so every clock pin is compared here. The check fails when a
# pin moves by more than the limit, or is in only one of the reports.
import re
import statistics
import sys


def fail(message):
    print(f"CLOCK SHIFT FAIL: {message}")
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
        try:
            arrivals[(clock, kind, pin)] = float(time)
        except ValueError:
            fail(f"{path}:{number}: unparsed arrival: {line.rstrip()}")
    if corner is None or scenes is None:
        fail(f"{path} names no corner or no scenes in its header")
    if scenes != [corner]:
        fail(f"{path}: the {corner} corner was timed with the scenes {' '.join(scenes)} loaded")
    if not arrivals:
        fail(f"{path} holds no arrival")
    return corner, arrivals


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_clock_shift.py release_arrivals eco_arrivals limit_ns")
    release_path, eco_path, limit = sys.argv[1:]
    limit_ns = float(limit)
    release_corner, release = read_report(release_path)
    eco_corner, eco = read_report(eco_path)
    if release_corner != eco_corner:
        fail(f"{release_path} is at the {release_corner} corner and {eco_path} at the {eco_corner} corner")

    # Pins on one side only
    only_release = sorted(set(release) - set(eco))
    only_eco = sorted(set(eco) - set(release))
    if only_release:
        fail(f"{len(only_release)} clock pins of the release are not in the ECO, "
             f"among them {only_release[0][2]}")
    if only_eco:
        fail(f"{len(only_eco)} clock pins of the ECO are not in the release, among them {only_eco[0][2]}")

    # Shift by clock and kind
    print(f"{eco_corner} corner: arrival of the ECO less that of the release (ns)")
    groups = sorted({(clock, kind) for clock, kind, _ in release})
    for clock, kind in groups:
        shifts = [eco[key] - release[key] for key in release if key[:2] == (clock, kind)]
        print(f"  {clock:5s} {kind:9s} {len(shifts):6d} pins, mean {statistics.mean(shifts):+.4f}, "
              f"from {min(shifts):+.4f} to {max(shifts):+.4f}")
    worst = max(release, key=lambda key: abs(eco[key] - release[key]))
    shift = eco[worst] - release[worst]
    within = sum(1 for key in release if abs(eco[key] - release[key]) <= limit_ns / 4)
    print(f"  {within} of {len(release)} pins move by at most {limit_ns / 4:g} ns")
    if abs(shift) > limit_ns:
        fail(f"{worst[2]} ({worst[0]}) moves by {shift:+.4f} ns at the {eco_corner} corner, "
             f"against at most {limit_ns:g} ns")
    print(f"CLOCK SHIFT PASS: no clock pin moves by more than {limit_ns:g} ns at the {eco_corner} corner "
          f"(largest {shift:+.4f} ns, {worst[2]})")


main()
