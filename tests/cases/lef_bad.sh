#!/bin/bash
# Words: the block's LEF and the copy to write. The copy has apb_psel one
# pin pitch (1.68 um) lower on the west edge than the layout has it.
set -e
awk '
  $1 == "PIN" && $2 == "apb_psel" { inside = 1 }
  inside && $1 == "RECT" { $3 -= 1.68; $5 -= 1.68; moved++; $0 = "        " $0 }
  inside && $1 == "END" && $2 == "apb_psel" { inside = 0 }
  { print }
  END { if (moved != 1) exit 1 }
' "$1" > "$2"
