#!/bin/bash
# Words: the folder for the runs. Runs the RTL testbench's workload and
# rotated runs with the fill-to-pixel monitors bound in.
set -euo pipefail
dir=$1
: "${OWN_SIMULATOR:?the simulator is not set; run through make}"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$dir"
{
  printf '%s\n' "+define+FUNCTIONAL" \
    "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "-y rtl" "+libext+.sv" "+incdir+tb"
  python3 -c 'import json, os; d = json.load(open(os.environ.get("DESIGN_JSON", "design.json"))); print("\n".join(d["files"] + d["bench"]["files"]))'
  echo tests/own/own_fill_monitor.sv
} > "$dir/files.f"
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["clocks"][0]["period_ns"])')
runs=("workload" "rotated" "geometry +seed=8" "random +seed=10")
for run in "${runs[@]}"; do
  read -r test seed <<< "$run"
  name=$test${seed:+_${seed#+seed=}}
  status=0
  # shellcheck disable=SC2086
  $OWN_SIMULATOR "$dir/files.f" svc_tb,own_fill_binds "$dir/$name.log" "+test=$test" $seed "+period_ns=$period" \
    > /dev/null || status=$?
  grep "^FIGURE" "$dir/$name.log" | sed "s/^/  $name: /"
  [ $status -eq 0 ] || echo "  $name: the simulator ended with status $status"
done
