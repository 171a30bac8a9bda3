#!/bin/bash
# Words: the folder for the runs, then what to simulate: "rtl", a netlist, or "rtl-fault",
# the RTL with one control register left unreset, which the check must catch.
set -euo pipefail
dir=$1
shift
: "${OWN_SIMULATOR:?the simulator is not set; run through make}"
[ $# -gt 0 ] || { echo "own_reset_sim.sh: nothing to simulate" >&2; exit 1; }
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "+define+FUNCTIONAL"
  "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)
mkdir -p "$dir"

failed=0
for design in "$@"; do
  name=$(basename "$design" .v)
  files=$dir/$name.f
  printf '%s\n' "${models[@]}" > "$files"
  case $design in
    rtl|rtl-fault)
      rtl_files=$(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
      if [ "$design" = rtl-fault ]; then
        tests/own/own_reset_fault.sh rtl/axi_rd.sv "$dir/fault/axi_rd.sv"
        rtl_files=$(sed "s|^.*rtl/axi_rd.sv$|$dir/fault/axi_rd.sv|" <<< "$rtl_files")
      fi
      printf '%s\n' "-y rtl" "+libext+.sv" "$rtl_files" >> "$files"
      ;;
    *)
      [ -f "$design" ] || { echo "own_reset_sim.sh: missing $design" >&2; exit 1; }
      echo "$design" >> "$files"
      ;;
  esac
  echo tests/own/own_reset_tb.sv >> "$files"

  status=0
  $OWN_SIMULATOR "$files" own_reset_tb "$dir/$name.log" > /dev/null || status=$?
  grep "^UNKNOWN\|^known\|OWN " "$dir/$name.log" | sed "s/^/  $name: /"
  if [ "$design" = rtl-fault ]; then
    # Only the injected fault counts here, whatever else the RTL shows.
    if grep -q "^UNKNOWN axi_rd_arvalid" "$dir/$name.log"; then
      echo "  $name: FAIL on the unreset ARVALID (log $dir/$name.log)"
      failed=1
    fi
  elif [ $status -ne 0 ] || ! grep -q "^OWN PASS reset" "$dir/$name.log"; then
    echo "  $name: FAIL (log $dir/$name.log)"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "RESET X FAIL: a control output is unknown after reset, or a run did not finish"
  exit 1
fi
echo "RESET X PASS: every control output is known after reset in $*"
