#!/bin/bash
# Layout log checks

# Fail on any warning or error while the constraints are read, which is
# where a constraint that matches nothing or an empty exception shows, and
# on any warning of the timer's setup check (unconstrained endpoints,
# unclocked registers, missing port delays).
set -u
log=$1
check_setup=$2
status=0

echo "check_log: constraints in $log"
if [ ! -s "$log" ]; then
  echo "check_log: FAIL, no log $log"
  exit 1
fi
if ! grep -q '^\[flow\] constraints end' "$log"; then
  echo "check_log: FAIL, the constraints were not read to their end"
  status=1
fi
found=$(sed -n '/^\[flow\] constraints begin/,/^\[flow\] constraints end/p' "$log" | grep -E '\[(WARNING|ERROR) |^Warning|^Error' || true)
if [ -n "$found" ]; then
  echo "check_log: FAIL, messages while reading the constraints:"
  echo "$found" | head -20
  status=1
fi

echo "check_log: setup check in $check_setup"
if [ ! -e "$check_setup" ]; then
  echo "check_log: FAIL, no setup check report $check_setup"
  exit 1
fi
found=$(grep -E '^Warning|\[WARNING' "$check_setup" || true)
if [ -n "$found" ]; then
  echo "check_log: FAIL, the setup check reports:"
  echo "$found" | head -20
  status=1
fi

if [ $status -eq 0 ]; then
  echo "check_log: PASS"
fi
exit $status
