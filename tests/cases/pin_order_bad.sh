#!/bin/bash
# Words: the pin order file and the copy to write. The copy swaps the names
# of tdi and tdo, which are neighbours on the west edge.
set -e
python3 - "$1" "$2" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines(keepends=True)
names = [line.split()[2] if not line.startswith("#") and len(line.split()) == 8 else None for line in lines]
first, second = names.index("tdi"), names.index("tdo")
lines[first], lines[second] = (lines[first].replace(" tdi ", " tdo ", 1), lines[second].replace(" tdo ", " tdi ", 1))
open(sys.argv[2], "w").write("".join(lines))
PYTHON
