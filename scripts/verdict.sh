#!/bin/bash
# ----------------------------------------------------------------------------
# verdict.sh
# Result lines of one check run
# ----------------------------------------------------------------------------

# A run passes when it exits 0, prints at least one PASS line and no FAIL
# line. Anything else, a crash or a silent run included, fails.
name=$1
log=$2
status=$3

if [ ! -f "$log" ]; then
  echo "FAIL $name: no log $log"
  exit 1
fi

grep -E '^(PASS|FAIL|note:) ' "$log" || true

if grep -q '^FAIL ' "$log"; then
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS ' "$log"; then
  echo "FAIL $name: exit $status without a verdict, see $log"
  tail -n 5 "$log" | sed 's/^/  /'
  exit 1
fi
