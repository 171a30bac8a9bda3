#!/bin/bash
# Words: the netlist, one mode's SDC, a work folder, then the Liberty files.
# The SDC is read against the netlist alone, as the SoC's timer reads it; any
# warning or error of the reader (an object not found, above all) fails it.
set -o pipefail
netlist=$1
sdc=$2
dir=$3
shift 3
for file in "$netlist" "$sdc" "$@"; do
  if [ ! -f "$file" ]; then
    echo "SDC FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$dir"
name=$(basename "$sdc" .sdc)
top=$(grep -m1 -oP '^module\s+\K\w+' "$netlist")
{
  for lib in "$@"; do
    echo "read_liberty $lib"
  done
  echo "read_verilog $netlist"
  echo "link_design $top"
  echo "read_sdc $sdc"
  echo "puts \"clocks: [llength [all_clocks]]\""
  echo "puts \"SDC READ\""
} > "$dir/$name.tcl"
${TIMER:-sta} -no_init -exit "$dir/$name.tcl" > "$dir/$name.log" 2>&1
status=$?
messages=$(grep -cE '^(\[?Warning|\[WARNING|\[ERROR|Error)' "$dir/$name.log")
if [ $status -ne 0 ] || [ "$messages" -ne 0 ] || ! grep -q '^SDC READ' "$dir/$name.log"; then
  grep -E '^(\[?Warning|\[WARNING|\[ERROR|Error)' "$dir/$name.log" | head -10
  echo "SDC FAIL: $sdc against $netlist: status $status, $messages warnings or errors (log $dir/$name.log)"
  exit 1
fi
echo "SDC PASS: $sdc read against $netlist with no warning ($(grep -m1 '^clocks:' "$dir/$name.log"), $(grep -c '^[a-z]' "$sdc") commands)"
