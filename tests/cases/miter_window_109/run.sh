#!/bin/bash
# Window miter for mutant 109

set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/cases/miter_lib.sh

case_name=miter-window-109
root=$(pwd)
here=tests/cases/miter_window_109
time_limit=${MITER_TIME_LIMIT:-900}
mkdir -p "${MITER_OUT:-build/miters}/window_109"
work=$(cd "${MITER_OUT:-build/miters}/window_109" && pwd)
echo "$case_name: results in $work"

# Load the arriving entry into position 3 on every in_valid, as mutant 109 does
mutate rtl/rpt_window.sv "$work/mutant_109.sv" \
  "s/in_valid && (remaining == COUNT_BITS'(position))/in_valid \&\& ((position == 3) || (remaining == COUNT_BITS'(position)))/" \
  || { echo "$case_name: FAIL mutant 109 not written"; exit 1; }

# Add the sources, because the mutant lies in the build folder
{
  cat "$here/miter.sby"
  echo
  echo "[files]"
  echo "rpt_pkg.sv $root/rtl/rpt_pkg.sv"
  echo "asap7_cells.sv $root/sim/asap7_cells.sv"
  echo "rpt_clock_gate.sv $root/rtl/rpt_clock_gate.sv"
  echo "rpt_window.sv $root/rtl/rpt_window.sv"
  echo "rpt_window_mutant.sv $work/mutant_109.sv"
  echo "miter.sv $root/$here/miter.sv"
} > "$work/miter.sby"

prove reach PASS || { echo "$case_name: FAIL the lane keeping its credits does not reach the mutated load"; exit 1; }
reach_time=$elapsed
prove mutant PASS || { echo "$case_name: FAIL mutant 109 not proved equivalent with the lane keeping its credits"; exit 1; }
mutant_time=$elapsed
prove control FAIL || { echo "$case_name: FAIL mutant 109 not refuted with the lane ignoring its credits"; exit 1; }

echo "$case_name: PASS mutant 109 equivalent by PDR with the lane keeping its credits ($mutant_time s), refuted with the lane ignoring them ($elapsed s), mutated load reached ($reach_time s)"
