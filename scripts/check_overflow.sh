#!/bin/bash
# Fails on any gcell edge over capacity in the global router's congestion
# report of the last incremental route, unless signoff/pending lists the
# overflow (key global_route_overflow), and on lines it cannot read.
# The router writes that report only when some edge is over capacity, so a
# missing report passes only when the stage's log shows the incremental route
# that was to write it and the stage's database written after it; the
# global-route recipe deletes old reports before the stage runs.
# Words: the report, the stage's log.
set -euo pipefail
report=$1
log=$2

if [[ ! -f $log ]]; then
  echo "check_overflow: no log $log"
  exit 1
fi
route_line=$(grep -n -- "^global_route -end_incremental .*-congestion_report_file $report\b" "$log" | tail -n 1 | cut -d: -f1 || true)
if [[ -z $route_line ]]; then
  echo "check_overflow: $log shows no incremental route writing $report"
  exit 1
fi
if ! tail -n +"$route_line" "$log" | grep -q '^write_db .*5_1_grt\.odb$'; then
  echo "check_overflow: $log shows no database written after the route that writes $report"
  exit 1
fi

if [[ ! -e $report ]]; then
  echo "check_overflow: no gcell edge over capacity (the last incremental route wrote no report $report)"
  exit 0
fi
if [[ ! -s $report ]]; then
  echo "check_overflow: no gcell edge over capacity in $report"
  exit 0
fi

edges=$(grep -c '^violation type: .* congestion$' "$report" || true)
if [[ $edges -eq 0 ]]; then
  echo "check_overflow: $report has lines but no congestion entry it can read"
  exit 1
fi
tracks=$(awk -F'congestion:' '/comment: capacity:/ {sum += $2} END {print sum + 0}' "$report")
echo "check_overflow: $edges gcell edges over capacity by $tracks tracks in $report"
if grep -Eq '^global_route_overflow[[:space:]]' signoff/pending 2>/dev/null; then
  echo "check_overflow: listed in signoff/pending, so detailed routing starts with it"
  exit 0
fi
exit 1
