#!/bin/bash
# Words: a Liberty view of the block and the copy to write. In the copy the
# clock-to-output tables of axi_wr_awvalid are 0.3 ns later.
set -e
python3 - "$1" "$2" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("axi_wr_awvalid")')
end = text.index("\n    pin(", start + 1)
later = lambda table: re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group()) + 0.3:.5f}", table.group())
block = re.sub(r"cell_(rise|fall)\([^)]*\)\s*\{[^}]*\}", later, text[start:end])
if block == text[start:end]:
    sys.exit("no clock-to-output table of axi_wr_awvalid to change")
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
PYTHON
