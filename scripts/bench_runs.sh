#!/bin/bash
# Words: the folder for the logs, then extra simulator arguments.
set -uo pipefail
dir=$1
shift
design=${DESIGN_JSON:-design.json}
jobs=${BENCH_JOBS:-4}
: "${OWN_SIMULATOR:?the simulator is not set; run through make}"
if [ ! -f "$design" ]; then
  echo "BENCH RUNS FAIL: no design description $design"
  exit 1
fi
rm -rf "$dir"
mkdir -p "$dir"

# FILE LIST
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
  printf '%s\n' "+define+FUNCTIONAL" \
    "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  python3 - "$design" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for folder in design["inc"] + bench["inc"]:
    print("+incdir+" + folder)
print("\n".join(design["files"] + bench["files"]))
EOF
} > "$dir/files.f" || { echo "BENCH RUNS FAIL: cannot read $design"; exit 1; }
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "BENCH RUNS FAIL: $design lists no bench runs"
  exit 1
fi

# RUN NAMES
# One log per run, named by its plusargs (+test=random +seed=11 +frames=8
# gives random_11_frames8).
names=()
for run in "${runs[@]}"; do
  name=$(sed -e 's/+test=//' -e 's/+seed=//' -e 's/+\([a-z_]*\)=/\1/g' -e 's/ /_/g' <<< "$run")
  names+=("$name")
done

# RUNS
# Each run leaves its exit status beside its log, so a run that dies before
# writing it counts as failed.
run_one() {
  local name=$1 plusargs=$2 status=0
  shift 2
  # shellcheck disable=SC2086
  $OWN_SIMULATOR "$dir/files.f" "$top" "$dir/$name.log" $plusargs "+period_ns=$period" "$@" > /dev/null || status=$?
  echo $status > "$dir/$name.status"
}

for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "${names[$index]}" "${runs[$index]}" "$@" &
done
wait

# VERDICTS
failed=0
for index in "${!runs[@]}"; do
  name=${names[$index]}
  log=$dir/$name.log
  reason=""
  if [ ! -s "$log" ]; then
    reason="no log"
  elif [ "$(cat "$dir/$name.status" 2>/dev/null)" != 0 ]; then
    reason="simulator exit status $(cat "$dir/$name.status" 2>/dev/null || echo unknown)"
  elif grep -q "BENCH FAIL" "$log"; then
    reason=$(grep -m 1 "BENCH FAIL" "$log")
  elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    reason="last line: $(tail -n 1 "$log")"
  fi
  if [ -z "$reason" ]; then
    printf 'PASS  %-22s %s\n' "$name" "${runs[$index]}"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-22s %s\n' "$name" "${runs[$index]}"
    printf '      %s\n' "$reason"
    case $reason in
      "BENCH FAIL"*) ;;
      *) grep -m 1 "BENCH FAIL" "$log" 2>/dev/null | sed 's/^/      /' ;;
    esac
  fi
done

# SUMMARY
if [ $failed -eq 0 ]; then
  echo "BENCH RUNS PASS: ${#runs[@]} of ${#runs[@]} runs of $design pass ($dir)"
else
  echo "BENCH RUNS FAIL: $failed of ${#runs[@]} runs of $design fail ($dir)"
  exit 1
fi
