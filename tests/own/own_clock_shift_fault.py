#!/usr/bin/env python3
# Bad input for the clock shift check of the ECO: a copy of a clock arrival
# report in which the first register's clock pin arrives 0.05 ns later. The
# check must fail on it.
import sys

SHIFT_NS = 0.05


def main():
    source, target = sys.argv[1:]
    done = False
    with open(target, "w") as out:
        for line in open(source):
            fields = line.split()
            if not done and not line.startswith("#") and len(fields) == 5 and fields[1] == "register":
                fields[4] = f"{float(fields[4]) + SHIFT_NS:.4f}"
                line = " ".join(fields) + "\n"
                done = True
            out.write(line)
    if not done:
        sys.exit(f"no register clock pin in {source}")


main()
