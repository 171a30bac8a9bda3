#!/bin/bash
# Words: a mode's SDC and the copy to write. The copy names a test-mode
# register that the netlist does not have.
set -e
sed 's/u_tap\.test_mode/u_tap.test_mod/' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "$1 names no test-mode register to break"
  exit 1
fi
