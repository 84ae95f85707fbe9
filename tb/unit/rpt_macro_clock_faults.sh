#!/bin/sh
# Macro clock bench against clock gate faults

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtl-timing/macro_clock_faults}
status=0

# Build and run the bench on a copy of the RTL with one edit. An empty edit is the clean
# copy, which must pass, and every fault must make the bench report FAIL.
run_case() {
  name=$1
  file=$2
  edit=$3
  want=$4
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"

  # apply the fault and make sure that it changed the file
  if [ -n "$edit" ]; then
    sed "$edit" "$root/rtl/$file" > "$work/rtl/$file"
    if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
      echo "$name: the edit of $file matched nothing"
      status=1
      return
    fi
    diff "$root/rtl/$file" "$work/rtl/$file" | sed 's/^/  /'
  fi

  echo "$name: running the bench"
  RTL="$work/rtl" BUILD="$work" BENCHES=rpt_macro_clock_tb sh "$root/tb/unit/rpt_lane_run.sh" > "$work/out.log" 2>&1
  if grep -q "^macro clock bench: PASS" "$work/out.log"; then
    verdict=PASS
  elif grep -q "^macro clock bench: FAIL" "$work/out.log"; then
    verdict=FAIL
  else
    echo "$name: the bench did not run, see $work/out.log"
    tail -5 "$work/out.log"
    status=1
    return
  fi
  grep "^ERROR" "$work/out.log" | head -4 | sed 's/^/  /'
  if [ "$verdict" = "$want" ]; then
    echo "$name: bench $verdict as expected"
  else
    echo "$name: bench $verdict, expected $want"
    status=1
  fi
}

run_case clean "" "" PASS

# prefix table clock left running, a power fault only
run_case prefix_gate_stuck rpt_lookup.sv \
  "s/assign prefix_clock_enable = .*;/assign prefix_clock_enable = 1'b1;/" FAIL

# counter read port not clocked again at a held edge after a write
run_case counter_read_no_reread rpt_counter.sv \
  "s/(hold ? bypass_valid : (s7_kind.pair || s7_kind.counter_read))/(!hold \&\& (s7_kind.pair || s7_kind.counter_read))/" FAIL

# every FIFO entry clocked on every push
run_case fifo_entry_every_push rpt_lane_fifo.sv \
  "s/\.enable    (push \&\& write_pointer == POINTER_BITS'(entry))/.enable    (push)/" FAIL

# surviving mutants of the sign-off run: the counter read port clocked at every edge
run_case counter_read_always rpt_counter.sv \
  "s/assign read_clock_enable = .*;/assign read_clock_enable = 1'b1;/" FAIL

# surviving mutants of the sign-off run: the splitter table clocked for every splitter write
run_case splitter_write_any_index rpt_lookup.sv \
  "s/|| (s4_kind.splitter_write \&\& s4_splitter_index == 2'd3));/|| (s4_kind.splitter_write \&\& 1'b1));/" FAIL

# surviving mutant of the top's sign-off run: the prefix table clocked for every beat in S2
run_case prefix_read_term_stuck rpt_lookup.sv \
  "s/(s2_kind.pair || s2_kind.prefix_read || s2_kind.prefix_write)/(s2_kind.pair || 1'b1 || s2_kind.prefix_write)/" FAIL

[ $status -eq 0 ] && echo "macro clock faults: PASS, every fault seen to fail" || echo "macro clock faults: FAIL"
exit $status
