#!/bin/sh
# Counter, lane, macro clock and top unit benches

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtl-timing/unit}
rtl=${RTL:-$root/rtl}
status=0

lane_files="$rtl/rpt_pkg.sv $rtl/rpt_clock_gate.sv $rtl/rpt_reset_register.sv $rtl/rpt_sram_256x64.sv
  $rtl/rpt_sram_64x256.sv $rtl/rpt_regfile_128x64.sv $rtl/rpt_lane_input.sv $rtl/rpt_key_transform.sv
  $rtl/rpt_lookup.sv $rtl/rpt_compare.sv $rtl/rpt_counter.sv $rtl/rpt_lane_fifo.sv $rtl/rpt_lane.sv"
top_files="$rtl/rpt_window.sv $rtl/rpt_arbiter.sv $rtl/rpt_crossbar.sv $rtl/rpt_write_port.sv $rtl/rpt_scatter.sv
  $rtl/rpt_clock_mux.sv $rtl/rpt_reset_sync.sv $rtl/rpt_command.sv $rtl/rpt_hold.sv $rtl/rpt_prefix.sv
  $rtl/rpt_response.sv $rtl/rpt.sv"

benches=${BENCHES:-"rpt_counter_tb rpt_lane_tb rpt_macro_clock_tb rpt_top_tb"}

for bench in $benches; do
  case $bench in
    rpt_counter_tb) files="$rtl/rpt_pkg.sv $rtl/rpt_clock_gate.sv $rtl/rpt_regfile_128x64.sv $rtl/rpt_counter.sv" ;;
    rpt_lane_tb | rpt_macro_clock_tb) files="$lane_files" ;;
    rpt_top_tb) files="$lane_files $top_files" ;;
  esac

  # build
  work=$build/$bench
  mkdir -p "$work"
  echo "building $bench from $rtl"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $bench --Mdir "$work/obj" \
    $files "$root"/sim/*.sv "$root/tb/unit/$bench.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

  # run and keep the verdict
  echo "running $bench"
  "$work/obj/V$bench" +verilator+seed+7 > "$work/run.log" 2>&1 || status=1
  grep -v "^- " "$work/run.log"
  grep -q "bench: PASS" "$work/run.log" || status=1
done

[ $status -eq 0 ] && echo "counter, lane, macro clock and top benches: PASS" || echo "counter, lane, macro clock and top benches: FAIL"
exit $status
