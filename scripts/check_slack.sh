#!/bin/bash
# Fails when the flow's own timing report shows negative setup or hold slack
# that no row of signoff/pending lists, under the keys STAGE:setup and
# STAGE:hold. Words: the report, the stage.
set -euo pipefail
report=$1
stage=$2

worst() {
  local value
  value=$(sed -n "s/^worst slack $1 //p" "$report")
  if [[ -z $value ]]; then
    echo "check_slack: no '$1' slack in $report" >&2
    exit 1
  fi
  echo "$value"
}

failed=0
for side in max min; do
  slack=$(worst $side)
  check=setup
  [[ $side == min ]] && check=hold
  if awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
    if grep -Eq "^${stage}:${check}[[:space:]]" signoff/pending 2>/dev/null; then
      echo "check_slack: $check slack $slack ns, listed in signoff/pending"
    else
      echo "check_slack: $check slack $slack ns, and signoff/pending does not list it"
      failed=1
    fi
  else
    echo "check_slack: $check slack $slack ns"
  fi
done
exit $failed
