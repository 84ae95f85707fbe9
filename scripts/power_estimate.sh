#!/usr/bin/env bash
# Lane power from a gate-level workload run

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

usage() {
  cat >&2 <<EOF
usage: scripts/power_estimate.sh [options] NETLIST
  --def FILE      DEF of the stage (default: NETLIST with .def)
  --spef FILE     parasitics (default: NETLIST with .spef where it exists)
  --no-spef       estimate the parasitics from the placement
  --vcd FILE      take the activity from an earlier dump instead of simulating
  --from-ns X     start of the window (default: start of the run)
  --to-ns Y       end of the window (default: end of the run)
  --scope PATH    lane instance in the dump (default: rpt_tb/dut/g_lane[0]/u_lane)
  --rev REV       sources from this revision, or "worktree" for the checkout (default: HEAD)
  --out DIR       output folder (default: build/power/STAGE)
  --threads N     threads for the simulator build and OpenROAD (default: 4)
EOF
  exit 2
}

log() {
  echo "power_estimate: $*"
}

fail() {
  echo "power_estimate: FAIL $*" >&2
  exit 1
}

# options
netlist=""
def=""
spef=""
no_spef=0
vcd=""
from_ns=""
to_ns=""
scope="rpt_tb/dut/g_lane[0]/u_lane"
rev=HEAD
out=""
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --vcd) vcd=$2; shift 2 ;;
    --from-ns) from_ns=$2; shift 2 ;;
    --to-ns) to_ns=$2; shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --rev) rev=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) echo "unknown option $1" >&2; usage ;;
    *) [ -z "$netlist" ] || usage; netlist=$1; shift ;;
  esac
done
[ -n "$netlist" ] || usage
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
stage=$(basename "$netlist" .v)
def=${def:-${netlist%.v}.def}
[ -f "$def" ] || fail "no DEF $def"
if [ $no_spef -eq 1 ]; then
  spef=""
elif [ -z "$spef" ] && [ -f "${netlist%.v}.spef" ]; then
  spef=${netlist%.v}.spef
fi
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
out=$(realpath -m "${out:-$root/build/power/$stage}")
sim=$out/sim
src=$sim/src
mkdir -p "$src"
start_time=$(date +%s)

# take the sources from the revision
# Taking them from a commit keeps the run apart from RTL that is being edited in the checkout.
if [ "$rev" != worktree ]; then
  commit=$(git -C "$root" rev-parse --verify --quiet --short "$rev^{commit}") || fail "no revision $rev"
  rev=$commit
fi
fetch() {
  mkdir -p "$src/$(dirname "$1")"
  if [ "$rev" = worktree ]; then
    cp "$root/$1" "$src/$1"
  else
    git -C "$root" show "$rev:$1" > "$src/$1" || fail "$1 is not in $rev"
  fi
}
log "sources from $rev"
fetch design.json
fetch constraints/rpt_lane_func.sdc
fetch signoff/rpt_lane.limits.toml
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$src/design.json")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$src/design.json")
if [ "$rev" = worktree ]; then
  mapfile -t model_files < <(cd "$root" && ls sim/*.sv)
else
  mapfile -t model_files < <(git -C "$root" ls-tree --name-only "$rev" sim/ | grep '\.sv$')
fi
[ ${#model_files[@]} -gt 0 ] || fail "no simulation models in sim/"
for file in "${design_files[@]}" "${model_files[@]}" "${bench_files[@]}"; do
  fetch "$file"
done
macro_mw=$(python3 -c '
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print(",".join(f"{cell}={mw}" for cell, mw in limits["power"]["macro_mw"].items()))' "$src/signoff/rpt_lane.limits.toml")

# threshold flavours in the netlist
vts="RVT LVT"
if grep -q '_ASAP7_75t_SL ' "$netlist"; then
  vts="$vts SLVT"
fi

if [ -z "$vcd" ]; then
  # replace the lane RTL with the netlist
  # The netlist keeps the module name, so all four lanes run it and lane 0 keeps its instance path.
  sources=()
  lane_rtl=""
  for file in "${design_files[@]}"; do
    if grep -qE '^\s*module\s+rpt_lane\b' "$src/$file"; then
      lane_rtl=$file
    else
      sources+=("$src/$file")
    fi
  done
  [ -n "$lane_rtl" ] || fail "no file of the design defines rpt_lane"
  for port in scan_en test_mode scan_in; do
    grep -qE "\b$port\b" "$src/$lane_rtl" || fail "$lane_rtl has no port $port"
  done
  for file in "${model_files[@]}" "${bench_files[@]}"; do
    sources+=("$src/$file")
  done

  # write the netlist and its cell models
  log "netlist $netlist"
  python3 - "$netlist" "$sim" "$platform/verilog/stdcell" "${model_files[@]/#/$src/}" <<'EOF'
import pathlib
import re
import sys

netlist, sim, kit_dir, *project_models = sys.argv[1:]
text = pathlib.Path(netlist).read_text()

# check the module and its scan inputs
modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
if modules != ["rpt_lane"]:
    sys.exit(f"power_estimate: FAIL {netlist} holds modules {modules}, expected rpt_lane alone")
header = text[:text.index(";")]
for port in ("scan_en", "test_mode", "scan_in"):
    if not re.search(rf"\b{port}\b", header):
        sys.exit(f"power_estimate: FAIL the netlist has no port {port}")

# drop fill and tap cells, which have no pins
kept = [line for line in text.splitlines(keepends=True)
        if not re.match(r"\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", line)]
pathlib.Path(sim, "lane_netlist.v").write_text("".join(kept))
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", "".join(kept), re.M))

# collect the kit's models, which come in the RVT flavour only
defined = set()
for path in project_models:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
kit = {}
for path in sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")):
    if "_SEQ_" not in path.name:
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.M | re.S):
            kit[match.group(1)] = match.group(0)


# Sequential cells get short models of their own, because the kit's table-based ones
# take the simulator build from 4 to 13 minutes for the same activity.
def sequential(base, name):
    family = re.match(r"(DFFHQN|DFFLQN|DFFHQ|DFFLQ|SDFH|SDFL|ICG)", base)
    if not family:
        return None
    family = family.group(1)
    edge = "negedge" if family in ("DFFLQN", "DFFLQ", "SDFL") else "posedge"
    if family in ("DFFHQN", "DFFLQN"):
        ports, update = "output reg QN, input D, input CLK", "QN <= ~D;"
    elif family in ("DFFHQ", "DFFLQ"):
        ports, update = "output reg Q, input D, input CLK", "Q <= D;"
    elif family in ("SDFH", "SDFL"):
        ports, update = "output reg QN, input D, input SE, input SI, input CLK", "QN <= ~(SE ? SI : D);"
    else:
        return (f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                "  // verilator tracing_off\n  reg enable;\n  // verilator tracing_on\n\n"
                "  always_latch\n    if (!CLK)\n      enable = ENA | SE;\n\n"
                "  assign GCLK = CLK & enable;\n\nendmodule\n")
    return f"module {name} ({ports});\n\n  always @({edge} CLK)\n    {update}\n\nendmodule\n"


# write a model for each cell of the netlist
# The inner wires stay out of the dump, since the activity is read at the cells' pins.
models = []
missing = []
for name in sorted(used - defined):
    base = re.match(r"(\w+)_ASAP7_75t_\w+$", name).group(1)
    model = sequential(base, name)
    if model is None and base in kit:
        lines = kit[base].replace(f"{base}_ASAP7_75t_R", name, 1).split("\n")
        last_port = max(index for index, line in enumerate(lines) if re.match(r"\s*(input|output)\b", line))
        lines.insert(last_port + 1, "\t// verilator tracing_off")
        lines.insert(len(lines) - 1, "\t// verilator tracing_on")
        model = "\n".join(lines) + "\n"
    if model is None:
        missing.append(name)
    else:
        models.append(model)
if missing:
    sys.exit("power_estimate: FAIL no simulation model for " + " ".join(missing))
pathlib.Path(sim, "cells.v").write_text("// Cell models of the lane netlist\n\n" + "\n".join(models))
print(f"power_estimate: {len(models)} cell models written, {len(used & defined)} taken from sim/")
EOF

  # dump lane 0 alone
  cat > "$sim/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "*"
tracing_on -scope "rpt_tb.dut.g_lane[0].u_lane*"
EOF
  cat > "$sim/dump.sv" <<EOF
module power_dump;
  initial begin
    \$dumpfile("$sim/lane.vcd");
    \$dumpvars;
  end
endmodule

bind rpt_tb power_dump u_power_dump ();
EOF

  # build the testbench
  # -fno-gate avoids an internal error of the simulator on the testbench's clock process once
  # tracing is on.
  log "building the testbench (about 4 minutes)"
  build_start=$(date +%s)
  rm -rf "$sim/obj"
  verilator --binary --timing --trace --trace-underscore -fno-gate -j "$threads" \
    -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
    --top-module rpt_tb -Mdir "$sim/obj" "$sim/trace.vlt" "${sources[@]}" \
    "$sim/cells.v" "$sim/lane_netlist.v" "$sim/dump.sv" > "$sim/build.log" 2>&1 \
    || { tail -20 "$sim/build.log"; fail "testbench build, see $sim/build.log"; }
  log "built in $(( $(date +%s) - build_start )) s"

  # run the workload
  log "running +test=workload +seed=1 +period_ns=0.943"
  run_start=$(date +%s)
  (cd "$sim" && ./obj/Vrpt_tb +test=workload +seed=1 +period_ns=0.943) > "$sim/run.log" 2>&1 \
    || { tail -20 "$sim/run.log"; fail "testbench run, see $sim/run.log"; }
  grep -q '^BENCH PASS' "$sim/run.log" || { tail -20 "$sim/run.log"; fail "the workload did not pass"; }
  log "ran in $(( $(date +%s) - run_start )) s, bench passed"

  # stamp the bench's progress lines in ns
  # The bench counts cycles at falling edges, and the clock starts low, so cycle N ends at N periods.
  period=$(sed -n 's/.*clock period \([0-9.]*\) ns.*/\1/p' "$sim/run.log")
  [ -n "$period" ] || fail "the run log gives no clock period"
  log "clock period in the run $period ns"
  awk -v period="$period" 'match($0, /^\[[0-9]+\]/) {
    printf "power_estimate: %9.1f ns  %s\n", substr($0, 2, RLENGTH - 2) * period, $0 }' "$sim/run.log"
  vcd=$sim/lane.vcd
  check_scan=1
else
  [ -f "$vcd" ] || fail "no dump $vcd"
  check_scan=0
fi

# check the scan inputs and cut the window
result=$out/full
if [ -n "$from_ns$to_ns" ]; then
  result=$out/window_${from_ns:-start}_${to_ns:-end}
fi
mkdir -p "$result"
power_vcd=$vcd
if [ -n "$from_ns$to_ns" ]; then
  power_vcd=$result/window.vcd
fi
python3 - "$vcd" "$power_vcd" "$check_scan" "${from_ns:-}" "${to_ns:-}" <<'EOF'
import re
import sys

source, target, check_scan, start_ns, end_ns = sys.argv[1:]
lane_scope = ["rpt_tb", "dut", "g_lane[0]", "u_lane"]
cut = target != source

with open(source) as vcd:
    # read the header
    header = []
    scope = []
    scan_ids = {}
    for line in vcd:
        header.append(line)
        words = line.split()
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"] and scope == lane_scope and words[4] in ("scan_en", "test_mode", "scan_in"):
            scan_ids[words[3]] = words[4]
        elif words[:1] == ["$enddefinitions"]:
            break
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
    if not match:
        sys.exit("power_estimate: FAIL the dump gives no timescale")
    ticks_per_ns = 1e-9 / (int(match.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[match.group(2)])
    check = sorted(scan_ids.values()) == ["scan_en", "scan_in", "test_mode"]
    if check_scan == "1" and not check:
        sys.exit("power_estimate: FAIL the dump lacks the lane's scan inputs")
    if not check:
        print("power_estimate: the dump holds no scan inputs of lane 0, so they are unchecked")
    if not check and not cut:
        sys.exit(0)

    start = round(float(start_ns) * ticks_per_ns) if start_ns else 0
    end = round(float(end_ns) * ticks_per_ns) if end_ns else None
    if end is not None and end <= start:
        sys.exit("power_estimate: FAIL the window ends before it starts")
    output = open(target, "w") if cut else None
    if cut:
        output.writelines(header)

    # Values up to the window's start become the initial values, so that the jump from the run's
    # start to the window's counts as no transition.
    state = {}
    writing = False
    time = 0
    for line in vcd:
        if line[0] == "#":
            time = int(line[1:])
            if cut and state is not None and time > start:
                output.write(f"#{start}\n$dumpvars\n")
                output.writelines(state.values())
                output.write("$end\n")
                state = None
                writing = True
            if writing and end is not None and time > end:
                output.write(f"#{end}\n")
                writing = False
            if writing:
                output.write(line)
            if not writing and state is None and not check:
                break
            continue
        if line[0] in "01xzXZ":
            ident, value = line[1:].strip(), line[0]
        elif line[0] in "bBrR":
            value, ident = line[1:].split()
        else:
            continue
        if check and ident in scan_ids and set(value) - {"0"}:
            sys.exit(f"power_estimate: FAIL the lane's {scan_ids[ident]} is {value} at {time / ticks_per_ns:.1f} ns, it must stay 0")
        if writing:
            output.write(line)
        elif state is not None:
            state[ident] = line
    run_end = time / ticks_per_ns
    if check:
        print(f"power_estimate: scan_en, test_mode and scan_in of lane 0 stay 0 through the run ({run_end:.1f} ns)")
    if cut:
        if state is not None:
            sys.exit(f"power_estimate: FAIL the window starts at or after the run's end at {run_end:.1f} ns")
        if end is not None and time < end:
            sys.exit(f"power_estimate: FAIL the window ends after the run's end at {run_end:.1f} ns")
        output.close()
        stop = end if end is not None else time
        print(f"power_estimate: window {start / ticks_per_ns:.1f} to {stop / ticks_per_ns:.1f} ns cut to {target}")
EOF

# estimate
log "power of $def${spef:+ with $spef}"
power_start=$(date +%s)
PLATFORM_DIR=$platform POWER_OUT=$result POWER_VTS=$vts POWER_DEF=$def POWER_SPEF=$spef \
  POWER_SDC=$src/constraints/rpt_lane_func.sdc POWER_VCD=$power_vcd POWER_SCOPE=$scope \
  POWER_TABLE=$result/instances.tsv POWER_MIN_COVERAGE=95 \
  openroad -no_init -exit -threads "$threads" "$root/scripts/power_estimate.tcl" > "$result/power.log" 2>&1 \
  || { grep '^power_estimate:' "$result/power.log" || tail -20 "$result/power.log"; fail "power analysis, see $result/power.log"; }
grep '^power_estimate:' "$result/power.log"
[ -s "$result/instances.tsv" ] || fail "no instance table written"
log "analysed in $(( $(date +%s) - power_start )) s"

# break the table down
python3 "$root/scripts/power_table.py" "$result/instances.tsv" --macro-mw "$macro_mw" --fold \
  --title "rpt_lane $stage" --csv "$result/breakdown.csv" > "$result/breakdown.rst"
with_allowance=$(awk -F, '$1 == "total" && $2 == "Total with allowance" { print $8 }' "$result/breakdown.csv")
[ -n "$with_allowance" ] || fail "the breakdown gives no total"
log "with the IR allowance of the limits ($macro_mw): $(printf '%.3f' "$with_allowance") mW"
log "breakdown in $result/breakdown.rst, $(( $(date +%s) - start_time )) s in all"
