#!/bin/bash
# Fails on any marker in the router's design-rule report, on a missing
# report, and on a report whose lines it cannot read. Words: the report.
set -euo pipefail
report=$1

if [[ ! -f $report ]]; then
  echo "check_route: no report $report"
  exit 1
fi
if [[ ! -s $report ]]; then
  echo "check_route: 0 violations in $report"
  exit 0
fi

markers=$(grep -c '^violation type:' "$report" || true)
if [[ $markers -eq 0 ]]; then
  echo "check_route: $report has lines but no violation it can read"
  exit 1
fi
echo "check_route: $markers violations in $report"
grep '^violation type:' "$report" | sort | uniq -c | sort -rn | head -10
exit 1
