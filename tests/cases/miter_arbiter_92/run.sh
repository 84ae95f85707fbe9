#!/bin/bash
# Arbiter miter for mutant 92

set -uo pipefail
cd "$(dirname "$0")/../../.."
source tests/cases/miter_lib.sh

case_name=miter-arbiter-92
root=$(pwd)
here=tests/cases/miter_arbiter_92
time_limit=${MITER_TIME_LIMIT:-900}
mkdir -p "${MITER_OUT:-build/miters}/arbiter_92"
work=$(cd "${MITER_OUT:-build/miters}/arbiter_92" && pwd)
echo "$case_name: results in $work"

# Stick the pointer update's first != '0 at 1, as mutant 92 does
mutate rtl/rpt_arbiter.sv "$work/mutant_92.sv" "s/ && (first != '0))/ \&\& 1'b1)/" \
  || { echo "$case_name: FAIL mutant 92 not written"; exit 1; }

# Let the control mutant move the pointer while the port is closed
mutate rtl/rpt_arbiter.sv "$work/control.sv" "s/(open && (first != '0))/(first != '0)/" \
  || { echo "$case_name: FAIL control mutant not written"; exit 1; }

# Add the sources, because the mutants lie in the build folder
{
  cat "$here/miter.sby"
  echo
  echo "[files]"
  echo "rpt_pkg.sv $root/rtl/rpt_pkg.sv"
  echo "rpt_arbiter.sv $root/rtl/rpt_arbiter.sv"
  echo "miter.sv $root/$here/miter.sv"
  echo "mutant: rpt_arbiter_mutant.sv $work/mutant_92.sv"
  echo "control: rpt_arbiter_mutant.sv $work/control.sv"
} > "$work/miter.sby"

prove mutant PASS || { echo "$case_name: FAIL mutant 92 not proved equivalent"; exit 1; }
mutant_time=$elapsed
prove control FAIL || { echo "$case_name: FAIL control mutant not refuted"; exit 1; }

echo "$case_name: PASS mutant 92 equivalent by induction ($mutant_time s), control mutant refuted ($elapsed s)"
