#!/bin/bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

build=${SCAN_BUILD:-build}
out=${SCAN_OUT:-build/scan}
levels=${SCAN_LEVELS:-rpt_lane rpt_scatter rpt}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
lanes=4
mkdir -p "$out"
echo "scan: levels $levels, results in $out"

# Pick a level's routed netlist, else its placed one, unless one is named
netlist_of() {
  local name=SCAN_NETLIST_$1
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
  elif [ -f "$build/$1/final/final.v" ]; then
    echo "$build/$1/final/final.v"
  else
    echo "$build/$1/place/place.v"
  fi
}

# Print a level's chain lengths in chain order, as placement stitched them
lengths_of() {
  local log=$build/$1/place/place.log
  if [ ! -f "$log" ]; then
    echo "scan: no placement log $log" >&2
    return 1
  fi
  sed -n 's/^\[flow\] scan chain \([0-9]*\): \([0-9]*\) flops$/\1 \2/p' "$log" | sort -n | awk '{print $2}'
}

# Take the kit's RVT cell models and its empty models of the physical-only
# cells, and wrap them for the LVT and SLVT cells
kit_models=$(ls "$kit"/asap7sc7p5t_*.v "$kit"/empty.v 2>/dev/null)
if [ -z "$kit_models" ]; then
  echo "SCAN FAIL: no cell models in $kit"
  exit 1
fi
python3 tests/scan/flavour_cells.py "$out/flavour_cells.v" $kit_models || { echo "SCAN FAIL: cell wrappers"; exit 1; }

failed=0
for level in $levels; do
  list=$out/$level.f
  log=$out/$level.log
  case $level in
    rpt_lane) define=SCAN_LEVEL_LANE; parts="rpt_lane" ;;
    rpt_scatter) define=SCAN_LEVEL_SCATTER; parts="rpt_scatter" ;;
    rpt) define=SCAN_LEVEL_TOP; parts="rpt rpt_lane rpt_scatter" ;;
    *) echo "scan: FAIL unknown level $level"; failed=$((failed + 1)); continue ;;
  esac

  # Chain lengths at the level's ports. The top's ports take the lanes'
  # chains first, then the scatter partition's, then its own.
  if [ "$level" = rpt ]; then
    lane=$(lengths_of rpt_lane) && scatter=$(lengths_of rpt_scatter) && own=$(lengths_of rpt) || lane=""
    lengths=""
    if [ -n "$lane" ]; then
      lengths=$(for ((copy = 0; copy < lanes; copy++)); do echo "$lane"; done; echo "$scatter"; echo "$own")
    fi
  else
    lengths=$(lengths_of "$level")
  fi
  if [ -z "$lengths" ]; then
    echo "scan: FAIL $level: no stitched chain lengths"
    failed=$((failed + 1))
    continue
  fi
  chains=$(echo "$lengths" | wc -l)

  # Write the file list: options, cell and macro models, netlists, bench
  {
    echo "--timescale 1ns/1ps"
    echo "--threads ${SCAN_THREADS:-1}"
    echo "+nospecify"
    echo "+define+$define"
    echo "+define+SCAN_CHAINS=$chains"
    echo "$kit_models"
    echo "$out/flavour_cells.v"
    ls sim/fakeram*.sv sim/fakeregfile*.sv
  } > "$list"
  missing=0
  for part in $parts; do
    netlist=$(netlist_of "$part")
    if [ ! -f "$netlist" ]; then
      echo "scan: FAIL $level: no netlist $netlist"
      missing=1
    else
      echo "scan: $level uses $netlist"
      echo "$netlist" >> "$list"
    fi
  done
  if [ "$missing" -ne 0 ]; then
    failed=$((failed + 1))
    continue
  fi
  echo "tests/scan/rpt_scan_tb.sv" >> "$list"
  echo "$lengths" | awk '{printf "+length_%d=%d\n", NR - 1, $1}' >> "$list"

  # Run the simulator through the make include that holds its command
  echo "scan: $level, $chains chains"
  rm -f "$log"
  make -s --no-print-directory -f tools/tools.mk -f tests/scan.mk scan-run \
    SCAN_LIST="$list" SCAN_LOG="$log" > /dev/null 2>&1
  status=$?
  if [ ! -s "$log" ]; then
    echo "scan: FAIL $level: no log (make exit $status)"
    failed=$((failed + 1))
    continue
  fi
  grep -E '^scan:' "$log"

  # Judge the run on the exit code and the bench's verdict
  verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [[ "$verdict" != "SCAN PASS"* ]]; then
    echo "scan: FAIL $level: exit $status, '${verdict:-no verdict}'"
    grep -iE 'error|fatal' "$log" | grep -v '^scan:' | head -5
    failed=$((failed + 1))
  else
    echo "scan: pass $level: $verdict"
  fi
done

count=$(echo $levels | wc -w)
if [ "$failed" -ne 0 ]; then
  echo "SCAN FAIL: $failed of $count levels failed"
  exit 1
fi
echo "SCAN PASS: $count levels, every chain at its stitched length, no handshake output high after shift"
