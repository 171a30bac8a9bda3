#!/usr/bin/env python3
# Bad input for the clock coupling check of the ECO: a copy of a SPEF file
# in which the clock root net clknet_0_clk gets one more coupling capacitor,
# of 0.01 in the file's capacitance unit, to another net. The check must
# fail on it.
import sys

NET = "clknet_0_clk"
EXTRA = 0.01


def main():
    source, target = sys.argv[1:]
    names = {}
    reverse = {}
    out = open(target, "w")
    state = None
    done = False
    other = None
    for line in open(source):
        fields = line.split()
        if fields and fields[0] == "*NAME_MAP":
            state = "names"
        elif state == "names" and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
            reverse[fields[1]] = fields[0]
            if other is None and fields[1].startswith("net"):
                other = fields[0]
        elif fields and fields[0] == "*D_NET":
            state = "net" if names.get(fields[1]) == NET else None
        elif state == "net" and fields and fields[0] == "*CAP":
            out.write(line)
            out.write(f"999999 {reverse[NET]}:1 {other}:1 {EXTRA}\n")
            state = None
            done = True
            continue
        out.write(line)
    out.close()
    if not done or other is None:
        sys.exit(f"no capacitance section of {NET} in {source}")


main()
