#!/bin/sh
# Scatter partition unit bench

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtl-scatter/scatter}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

# build
echo "building scatter bench from $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rpt_scatter_tb --Mdir "$build/obj" \
  "$rtl/rpt_pkg.sv" "$root/sim/asap7_cells.sv" "$rtl/rpt_clock_gate.sv" "$rtl/rpt_reset_register.sv" \
  "$rtl/rpt_window.sv" "$rtl/rpt_arbiter.sv" "$rtl/rpt_crossbar.sv" "$rtl/rpt_write_port.sv" \
  "$rtl/rpt_scatter.sv" "$root/tb/unit/rpt_scatter_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# run
"$build/obj/Vrpt_scatter_tb" +verilator+seed+11 > "$build/run.log" 2>&1
cat "$build/run.log"
if grep -q "^PASS" "$build/run.log"; then
  echo "scatter bench: PASS"
else
  echo "scatter bench: FAIL"
  exit 1
fi
