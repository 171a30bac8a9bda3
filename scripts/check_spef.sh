#!/bin/bash
# Words: a hand-off SPEF and the SPEF that sign-off timed the same corner with.
# They must be equal but for the date line.
if [ ! -f "$1" ] || [ ! -f "$2" ]; then
  echo "SPEF FAIL: $1 or $2 is missing"
  exit 1
fi
if ! cmp -s <(grep -v '^\*DATE' "$1") <(grep -v '^\*DATE' "$2"); then
  cmp <(grep -v '^\*DATE' "$1") <(grep -v '^\*DATE' "$2") | head -1
  echo "SPEF FAIL: $1 differs from $2"
  exit 1
fi
echo "SPEF PASS: $1 equals $2 but for the date ($(grep -m1 '^\*C_UNIT' "$1"), $(grep -c '^\*D_NET' "$1") nets)"
