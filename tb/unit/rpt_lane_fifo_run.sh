#!/bin/sh
# Lane FIFO unit bench at every depth
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtl-scatter/lane_fifo}
rtl=${RTL:-$root/rtl}
status=0

for depth in 2 3 4 5 6; do
  # build with the depth under test
  work=$build/depth$depth
  mkdir -p "$work"
  sed "s/localparam int LANE_FIFO_DEPTH = [0-9]*;/localparam int LANE_FIFO_DEPTH = $depth;/" \
    "$rtl/rpt_pkg.sv" > "$work/rpt_pkg.sv"
  grep -q "LANE_FIFO_DEPTH = $depth;" "$work/rpt_pkg.sv"
  echo "building lane FIFO bench at depth $depth"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rpt_lane_fifo_tb \
    --Mdir "$work/obj" "$work/rpt_pkg.sv" "$rtl/rpt_clock_gate.sv" "$root/sim/asap7_cells.sv" "$rtl/rpt_lane_fifo.sv" \
    "$root/tb/unit/rpt_lane_fifo_tb.sv" \
    > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

  # run and keep the verdict
  "$work/obj/Vrpt_lane_fifo_tb" +verilator+seed+7 > "$work/run.log" 2>&1 || true
  cat "$work/run.log"
  grep -q "^PASS" "$work/run.log" || status=1
done

[ $status -eq 0 ] && echo "lane FIFO bench: PASS at depths 2 to 6" || echo "lane FIFO bench: FAIL"
exit $status
