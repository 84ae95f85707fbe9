#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FOURSTATE_OUT:-build/fourstate}
rtl=${FOURSTATE_RTL:-rtl}
runs=("+test=back_to_back +seed=6" "+test=resets +seed=8")
mkdir -p "$out"
echo "fourstate: RTL from $rtl, results in $out"

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  list=$out/$name.f
  log=$out/$name.log

  # Write the file list with this run's RTL and plusargs
  sed "s#^rtl/#$rtl/#" tests/fourstate/files.f > "$list"
  for word in $run +period_ns=0.943; do
    echo "$word" >> "$list"
  done

  # Run the simulator through the make include that holds its command
  echo "fourstate: $run"
  rm -f "$log"
  make -s --no-print-directory -f tools/tools.mk -f tests/tests.mk fourstate-run \
    FOURSTATE_LIST="$list" FOURSTATE_LOG="$log" > /dev/null 2>&1
  status=$?
  if [ ! -s "$log" ]; then
    echo "fourstate: FAIL $run: no log (make exit $status)"
    failed=$((failed + 1))
    continue
  fi
  grep -E '^fourstate:' "$log"

  # Judge the run on the exit code, the bench's verdict and the output check
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  check=$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [[ "$check" != "FOURSTATE PASS"* ]]; then
    echo "fourstate: FAIL $run: exit $status, '${verdict:-no bench verdict}', '${check:-no output check}'"
    grep -E 'BENCH ERROR|Error|error' "$log" | head -5
    failed=$((failed + 1))
  else
    echo "fourstate: pass $run: $check"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FOURSTATE FAIL: $failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "FOURSTATE PASS: ${#runs[@]} runs, no control output unknown after reset"
