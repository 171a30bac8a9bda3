#!/bin/bash
# Fails on any gcell edge over capacity in the global router's congestion
# report of the last incremental route, unless signoff/pending lists the
# overflow (key global_route_overflow), and on a missing report and lines it
# cannot read. Words: the report.
set -euo pipefail
report=$1

if [[ ! -f $report ]]; then
  echo "check_overflow: no report $report"
  exit 1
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
