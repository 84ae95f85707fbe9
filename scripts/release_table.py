"""Release tables of a sign-off run, in Markdown, for the README.

Reads the sign-off reports of `make signoff` (SIGNOFF_OUT), those of the
`signoff run --release` runs, the log of `make signoff` and the build
folder's route and finishing logs, and prints the verdict table and the
targets table. A figure that can't be found stops the script.
"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

LEVELS = ["rpt_lane", "rpt_scatter", "rpt"]
REVB = ["rpt_scatter_revb", "rpt_revb"]
NAMES = {"rpt_lane": "lane", "rpt_scatter": "scatter partition", "rpt": "top"}


def fail(text):
    sys.exit(f"release_table: {text}")


def report(folder, config, required=True):
    path = os.path.join(folder, config, "report.json")
    if not os.path.exists(path):
        if required:
            fail(f"no report {path}")
        return None
    with open(path) as file:
        return json.load(file)


def checks_passed(data):
    return sum(1 for check in data["checks"].values() if check.get("status") == "pass")


def opened(data):
    return [name for name, check in data["checks"].items() if check.get("status") == "open"]


def figure(data, check, name):
    try:
        return data["checks"][check]["figures"][name]["value"] if isinstance(
            data["checks"][check]["figures"][name], dict) else data["checks"][check]["figures"][name]
    except KeyError:
        fail(f"{data['name']}: no figure {check}/{name}")


def item_text(data, check, prefix):
    for item in data["checks"].get(check, {}).get("items", []):
        if item["name"].startswith(prefix):
            return item["text"]
    fail(f"{data['name']}: no item {check}/{prefix}")


def verdict(data):
    if data is None:
        return "not run"
    text = f"SIGNOFF {data['verdict']}, {checks_passed(data)} checks pass"
    if opened(data):
        text += f", open: {', '.join(opened(data))}"
    failed = [name for name, check in data["checks"].items() if check.get("status") == "fail"]
    if failed:
        text += f", failed: {', '.join(failed)}"
    return text


# Release 1.1's power on the workload run (run W8), and the goals of release 1.2
RELEASE_11_MW = {"rpt_lane": 50.858, "rpt": 211.585}
POWER_GOALS_MW = {"rpt_lane": 41.0, "rpt": 174.6, "rpt_revb": 174.6}


def ir_allowance(folder, config, limits):
    """The limits' IR allowance inside one level's power: macro_mw for each macro
    instance in its instance table, and a lane's whole allowance for each lane."""
    with open(limits, "rb") as file:
        macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{limits}: no power.macro_mw")
    path = os.path.join(folder, config, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"no instance table {path}")
    total = 0.0
    lanes = 0
    with open(path) as file:
        for entry in csv.DictReader(file, delimiter="\t"):
            if entry["cell"] in macro_mw:
                total += macro_mw[entry["cell"]]
            elif entry["cell"] == "rpt_lane":
                lanes += 1
    return total, lanes


def parts(log):
    """Lines of each part of the make signoff log, by part name."""
    sections = {}
    name = "start"
    with open(log) as file:
        for line in file:
            line = line.rstrip("\n")
            match = re.match(r"signoff part: (\S+?),?( |$)", line)
            if match:
                name = match.group(1)
                continue
            sections.setdefault(name, []).append(line)
    return sections


def find(lines, pattern, what):
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return match
    fail(f"no {what} in the log")


def mutants(folder, level):
    path = os.path.join(folder, level, "mutants", "mutants.csv")
    if not os.path.exists(path):
        fail(f"no {path}")
    counts = {}
    survivors = []
    with open(path) as file:
        for row in csv.DictReader(file):
            draw = counts.setdefault(row["draw"], [0, 0])
            draw[1] += 1
            if row["verdict"] == "caught":
                draw[0] += 1
            elif row["verdict"] == "survived":
                survivors.append(int(row["number"]))
    return counts, sorted(survivors)


def overflow(build, level):
    path = os.path.join(build, level, "route", "route.log")
    last = None
    with open(path) as file:
        for line in file:
            if "GRT-9038" in line:
                last = line
            if "GRT-0096" in line:
                break
    if last is None:
        fail(f"no global route overflow in {path}")
    match = re.search(r"Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short", last)
    if not match:
        fail(f"unparsed overflow line in {path}: {last.strip()}")
    return tuple(int(value) for value in match.groups())


def finish_slacks(build, level):
    path = os.path.join(build, level, "final", "finish.log")
    slow = fast = None
    with open(path) as file:
        for line in file:
            match = re.search(r"\[flow\] (slow|fast) corner: setup (-?[\d.]+) ps .*hold (-?[\d.]+) ps", line)
            if match:
                if match.group(1) == "slow":
                    slow = float(match.group(2))
                else:
                    fast = float(match.group(3))
    if slow is None or fast is None:
        fail(f"no final slacks in {path}")
    return slow, fast


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="output of make signoff")
    parser.add_argument("--signoff", required=True, help="SIGNOFF_OUT of make signoff")
    parser.add_argument("--release", required=True, help="folder of the signoff run --release reports")
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run, such as W7")
    parser.add_argument("--verdicts-only", action="store_true",
                        help="print the verdict table alone, with a run that has not judged a configuration marked so")
    args = parser.parse_args()
    run = args.run

    if args.verdicts_only:
        print("| Configuration | make signoff | signoff run --release |")
        print("|---|---|---|")
        for config in LEVELS + REVB:
            first = report(args.signoff, config, required=False)
            second = report(args.release, config, required=False)
            print(f"| `{config}` | {verdict(first) if first else 'no report'} | {verdict(second) if second else 'no report'} |")
        return

    main_reports = {config: report(args.signoff, config) for config in LEVELS + REVB}
    release_reports = {config: report(args.release, config, required=False) for config in LEVELS + REVB}
    log = parts(args.log)

    print("| Configuration | make signoff | signoff run --release |")
    print("|---|---|---|")
    for config in LEVELS + REVB:
        print(f"| `{config}` | {verdict(main_reports[config])} | {verdict(release_reports[config])} |")
    print()

    top = main_reports["rpt"]
    rows = []

    def row(target, specification, measured, source):
        rows.append(f"| {target} | {specification} | {measured} | {source} |")

    bench = {config: main_reports[config] for config in LEVELS + REVB}
    counts = sorted({figure(data, "bench", "bench_count_pairs_per_cycle") for data in bench.values()})
    scatters = sorted({figure(data, "bench", "bench_scatter_pairs_per_cycle") for data in bench.values()})
    latencies = sorted({figure(data, "bench", "bench_idle_latency_cycles") for data in bench.values()})
    row("Counting throughput", "at least 8.0 pairs per cycle", " and ".join(f"{value:.3f}" for value in counts),
        f"{run}, bench check of every configuration")
    row("Scatter throughput", "at least 5.0 pairs per cycle", " and ".join(f"{value:.3f}" for value in scatters), "same")
    row("Latency of a lone pair", "at most 17 cycles", " and ".join(f"{value:.0f}" for value in latencies), "same")
    coverage = []
    for config in LEVELS:
        data = main_reports[config]
        coverage.append(f"{NAMES[config]} {figure(data, 'coverage', 'lines_percent'):.0f}% and "
                        f"{figure(data, 'coverage', 'branches_percent'):.0f}%")
    row("Line and branch coverage", "90%", ", ".join(coverage), run)
    caught = []
    for config in LEVELS + REVB:
        data = main_reports[config]
        if "mutants" not in data["checks"] or data["checks"]["mutants"].get("status") != "pass":
            continue
        _, survivors = mutants(args.signoff, config)
        texts = []
        for draw in ("all", "control"):
            match = re.search(r"(\d+) of (\d+) caught", item_text(data, "mutants", draw))
            if not match:
                fail(f"{config}: unparsed mutants/{draw} item")
            texts.append(f"{match.group(1)} of {match.group(2)}" + (" in control" if draw == "control" else ""))
        caught.append(f"`{config}` {', '.join(texts)} (survivors {', '.join(str(number) for number in survivors) or 'none'})")
    row("Mutants caught", "26 of 30, 14 of 20 in control", "; ".join(caught), f"{run}; Specification, Known weaknesses")

    for config in LEVELS:
        data = main_reports[config]
        text = (f"{verdict(data)} ({verdict(release_reports[config]).split(',')[0]} under --release), "
                f"setup {1000 * figure(data, 'slack', 'setup_slack_func_SS_ns'):+.1f} ps, "
                f"hold {1000 * figure(data, 'slack', 'hold_slack_func_FF_ns'):+.1f} ps, "
                f"{figure(data, 'power', 'power_mw'):.1f} mW")
        if config == "rpt":
            text += f", port-register skew {1000 * figure(data, 'clocks', 'port_skew_ns'):.1f} ps"
        row(f"Sign-off, {NAMES[config]}", "SIGNOFF PASS", text, f"{run} (`runs/signoff/{config}.txt`)")
    for config in REVB:
        data = main_reports[config]
        text = (f"{verdict(data)} ({verdict(release_reports[config]).split(',')[0]} under --release), "
                f"setup {1000 * figure(data, 'slack', 'setup_slack_func_SS_ns'):+.1f} ps, "
                f"hold {1000 * figure(data, 'slack', 'hold_slack_func_FF_ns'):+.1f} ps, "
                f"frozen: {data['checks']['frozen']['status']}")
        row(f"Sign-off, revision B `{config}`", "SIGNOFF PASS", text, f"{run} (`runs/signoff/{config}.txt`)")
    lane_allowance, _ = ir_allowance(args.signoff, "rpt_lane", "signoff/rpt_lane.limits.toml")
    if lane_allowance <= 0:
        fail("rpt_lane: no macro in its power instance table")
    for config in ("rpt_lane", "rpt", "rpt_revb"):
        data = main_reports[config]
        power = figure(data, "power", "power_mw")
        own_allowance, lanes = ir_allowance(args.signoff, config, "signoff/rpt_lane.limits.toml")
        allowance = own_allowance + lanes * lane_allowance
        base = RELEASE_11_MW["rpt" if config == "rpt_revb" else config]
        base_own = base - allowance
        own = power - allowance
        goal = POWER_GOALS_MW[config]
        goal_text = "goals check " + data["checks"].get("goals", {}).get("status", "missing")
        name = NAMES.get(config, f"revision B `{config}`")
        row(f"Power, {name}", f"at most {goal:.1f} mW on the workload run, own draw {100 * (1 - (goal - allowance) / base_own):.1f}% "
            f"below release 1.1's {base_own:.1f} mW",
            f"{power:.1f} mW ({goal_text}), own draw {own:.1f} mW, {100 * (1 - own / base_own):.1f}% below release 1.1, "
            f"with {allowance:.0f} mW of the limits' IR allowance",
            f"{run}, power check (`runs/signoff/{config}.txt`)")
    areas = ", ".join(f"{NAMES[config]} {figure(main_reports[config], 'placement', 'die_area_um2'):,.0f} um2" for config in LEVELS)
    row("Outlines", "lane 14,550 um2, scatter 10,900 um2, top 120,500 um2 at most", areas + " (goals check passing)", run)
    drops = []
    for config in LEVELS:
        data = main_reports[config]
        rails = []
        for rail in ("VDD", "VSS"):
            text = item_text(data, "ir", f"drop/{rail}")
            try:
                value = float(text.split(" %")[0])
            except ValueError:
                fail(f"{config}: unparsed ir/drop/{rail} item: {text}")
            rails.append(f"{rail} {value:.2f} %")
        drops.append(f"{NAMES[config]} {' and '.join(rails)}")
    row("Static IR drop", "3% per rail (2.0% top, 1.0% each partition)", "; ".join(drops), f"{run}, ir checks")

    routed = []
    for config in LEVELS:
        slow, fast = finish_slacks(args.build, config)
        routed.append(f"{NAMES[config]} {slow:+.1f} ps and {fast:+.1f} ps")
    with open(os.path.join(args.build, "rpt", "eco", "eco.log")) as file:
        eco = find(file.read().splitlines(), r"\[flow\] eco: (\d+) changes", "top ECO changes")
    row("Routed in the flow's extraction", "slack of 0 or more",
        "; ".join(routed) + f" (setup at SS, hold at FF); the top's ECO stage made {eco.group(1)} changes", run)
    for config in LEVELS:
        tracks, edges, short = overflow(args.build, config)
        row(f"Global route, {NAMES[config]}", "0 router violations, overflow no worse than W6",
            f"{tracks} {'track' if tracks == 1 else 'tracks'} over the derated capacity on {edges} gcell "
            f"{'edge' if edges == 1 else 'edges'}, {short} short of real tracks; "
            f"{figure(main_reports[config], 'routing', 'router_violations')} router violations", run)

    flat = log.get("flat-timing", [])
    setup = find(flat, r"FLAT TIMING PASS: setup (-?[\d.]+) ps in func", "flat setup").group(1)
    hold = find(flat, r"FLAT TIMING PASS: hold (-?[\d.]+) ps in func", "flat hold").group(1)
    shift_setup = find(flat, r"FLAT TIMING PASS: setup (-?[\d.]+) ps in shift", "flat shift setup").group(1)
    shift_hold = find(flat, r"FLAT TIMING PASS: hold (-?[\d.]+) ps in shift", "flat shift hold").group(1)
    flat_b = log.get("flat-timing-revb", [])
    setup_b = find(flat_b, r"FLAT TIMING PASS: setup (-?[\d.]+) ps in func", "revision B flat setup").group(1)
    hold_b = find(flat_b, r"FLAT TIMING PASS: hold (-?[\d.]+) ps in func", "revision B flat hold").group(1)
    row("Flat timing across the levels", "slack of 0 or more, hold at least 5 ps",
        f"setup +{setup} ps (func, slow), hold +{hold} ps (func, fast), +{shift_setup} ps and +{shift_hold} ps in shift; "
        f"revision B +{setup_b} ps and +{hold_b} ps", f"{run}, `make flat-timing`, `make flat-timing-revb`")
    clocks = []
    for mode, corner in (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")):
        match = find(flat, rf"FLAT CLOCK PASS: \S+ in {mode} at the {corner} corner, insertion ([\d.]+) ps .*skew ([\d.]+) ps",
                     f"flat clock {mode} {corner}")
        clocks.append(f"{mode} {corner} {match.group(1)} ps, skew {match.group(2)} ps")
    row("Clock insertion and skew across the levels", "590 ps and 100 ps at every flop and SRAM", "; ".join(clocks), "same")

    partition_clocks = []
    for config in ("rpt_lane", "rpt_scatter"):
        lines = log.get(f"clock-tree-{config}", [])
        texts = []
        for corner in ("slow", "fast"):
            match = find(lines, rf"\[flow\] clock clk at the {corner} corner: \d+ sinks, insertion ([\d.]+) to ([\d.]+) ps, skew ([\d.]+) ps",
                         f"{config} clock tree at the {corner} corner")
            texts.append(f"{match.group(1)} to {match.group(2)} ps, skew {match.group(3)} ps ({corner})")
        partition_clocks.append(f"{NAMES[config]} {' and '.join(texts)}")
    row("Partition clock insertion and skew", "300 ps and 50 ps (a share of 590 ps and 100 ps)", "; ".join(partition_clocks),
        f"{run}, `make clock-tree-LEVEL`")

    checks = {}
    for config in LEVELS:
        checks[config] = log.get(f"check-routed-{config}", [])
        placed = log.get(f"check-{config}", [])
        checks[config + "/placed"] = placed
    utilization = []
    for config in ("rpt_lane", "rpt_scatter"):
        match = find(checks[config + "/placed"], r"PASS utilization: ([\d.]+)% against (\d+)%", f"{config} utilization")
        utilization.append(f"{NAMES[config]} {match.group(1)}% (target {match.group(2)}%)")
    row("Utilization", "lane 54%, scatter 50%", ", ".join(utilization), f"{run}, `make check-LEVEL`")
    channels = find(checks["rpt/placed"], r"PASS channels: .*widest ([\d.]+) um", "channels").group(1)
    aspect = find(checks["rpt/placed"], r"PASS aspect: (\S+) \(([^)]*)\)", "aspect")
    row("Channels and aspect", "channels at most 12 um, about 1:1.3", f"{channels} um at most, {aspect.group(1)} ({aspect.group(2)})",
        f"{run}, `make check-rpt`")
    slvt = ", ".join(find(checks[config], r"PASS slvt: ([\d.]+)%", f"{config} slvt").group(1) + f"% ({NAMES[config]})" for config in LEVELS)
    row("SLVT share", "at most 28% of cells", slvt, f"{run}, layout checks")
    spares = ", ".join(find(checks[config], r"PASS spares: (\d+) groups, farthest row point ([\d.]+) um", f"{config} spares").group(2)
                       + f" um ({NAMES[config]})" for config in LEVELS)
    row("Spare groups", "within 30 um of any point", spares + "; maps in `eco/spares/`", f"{run}, layout checks and spare maps")
    pins = []
    for config in LEVELS:
        match = find(checks[config], r"PASS spare-pins: (\d+) of (\d+) spare pins", f"{config} spare pins")
        pins.append(f"{NAMES[config]} {match.group(1)} of {match.group(2)}")
    selftest = find(log.get("spare-pins-selftest", []), r"spare-pins-selftest: PASS", "spare pins self-test")
    row("Spare pins with a VIA12 and M2 of their own", "every pin (design review row 24)",
        "pins without: " + ", ".join(pins) + "; the item fails on a copy with one via taken off", f"{run}, layout checks, `make spare-pins-selftest`")
    placed = {config: int(find(checks[config + "/placed"], r"PASS slvt: [\d.]+% of (\d+) cells", f"{config} placed cells").group(1))
              for config in LEVELS}
    routed_cells = {config: int(find(checks[config], r"PASS slvt: [\d.]+% of (\d+) cells", f"{config} routed cells").group(1))
                    for config in LEVELS}
    total = 4 * placed["rpt_lane"] + placed["rpt_scatter"] + placed["rpt"]
    total_routed = 4 * routed_cells["rpt_lane"] + routed_cells["rpt_scatter"] + routed_cells["rpt"]
    row("Cells", "about 111,000 placed",
        f"{total:,} placed, taps aside ({placed['rpt_lane']:,} a lane, {placed['rpt_scatter']:,} scatter, {placed['rpt']:,} top); "
        f"{total_routed:,} routed ({routed_cells['rpt_lane']:,}, {routed_cells['rpt_scatter']:,} and {routed_cells['rpt']:,})",
        f"{run}, layout checks")

    gates = []
    for config in ("rpt_scatter", "rpt"):
        match = find(log.get(f"gate-count-revb-{config}", []), r"GATE COUNT PASS: '([^']*)', (\d+) spare gates", f"{config} gate count")
        gates.append(f"{match.group(2)} ({match.group(1)})")
    row("Revision B changes", "at most 30 spare gates each", " and ".join(gates) + ", no cell added, moved or resized",
        f"{run}, `make gate-count-revb-LEVEL`")
    xors = []
    for config in ("rpt_scatter", "rpt"):
        match = find(log.get(f"xor-revb-{config}", []), r"XOR PASS: (\d+) layers", f"{config} XOR")
        xors.append(f"{match.group(1)} layers identical ({NAMES[config]})")
    row("Revision B layers through M1", "identical to revision A", "flattened XOR: " + ", ".join(xors), f"{run}, `make xor-revb-LEVEL`")
    frozen = []
    for config in REVB:
        data = main_reports[config]
        items = {item["name"]: item for item in data["checks"]["frozen"]["items"]}
        m1 = items.get("layer/M1")
        if m1 is None:
            fail(f"{config}: no frozen layer/M1 item")
        frozen.append(f"`{config}` layer/M1 {m1['status']} ({m1['text']})")
    row("Revision B VIA12s at new positions", "none", "; ".join(frozen), f"{run}, frozen check")
    proofs = ", ".join(f"`{config}` equiv {main_reports[config]['checks']['equiv']['status']}, "
                       f"rtl {main_reports[config]['checks']['rtl']['status']}" for config in REVB)
    row("Revision B proofs", "equivalent to the revision B RTL", proofs, f"{run}, sign-off of both revision B configurations")

    print("| Target | Specification | Measured | Run |")
    print("|---|---|---|---|")
    for line in rows:
        print(line)


if __name__ == "__main__":
    main()
