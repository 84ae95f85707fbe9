# Gate count of a metal-only change

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_netlist
from handoff_netlist import display


def spare_cells(path):
    """Spare instances of a spare map, with their functions."""
    spares = {}
    with open(path) as file:
        rows = [line for line in file if not line.startswith("#")]
    for row in csv.DictReader(rows):
        spares[row["instance"]] = row["function"]
    if not spares:
        raise SystemExit(f"gate_count: FAIL, no spare cells in {path}")
    return spares


def connections(instance):
    return {pin: " ".join(bits) for pin, bits in instance.pins.items() if bits}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="netlist of revision A")
    parser.add_argument("second", help="netlist of revision B")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--spare-map", required=True, help="spare map of revision A's database")
    parser.add_argument("--change", required=True, help="name of the change, for the report")
    parser.add_argument("--limit", type=int, default=30, help="most spare gates the change may use")
    args = parser.parse_args()

    # Read both netlists without fill and taps, and the spare map
    modules = []
    for path in (args.first, args.second):
        found = handoff_netlist.read(path, keep_physical=False)
        if args.top not in found:
            raise SystemExit(f"gate_count: FAIL, no module {args.top} in {path}")
        modules.append(found[args.top])
        print(f"gate_count: read {path}, {len(found[args.top].instances)} cells in {args.top}")
    first, second = modules
    spares = spare_cells(args.spare_map)
    missing = [name for name in spares if name not in first.instances]
    if missing:
        print(f"GATE COUNT FAIL: {len(missing)} cells of {args.spare_map} not in {args.first}, first {missing[0]}")
        return 1

    # Sort the cells into new, removed, changed in master, and rewired
    added = sorted(set(second.instances) - set(first.instances))
    removed = sorted(set(first.instances) - set(second.instances))
    resized = []
    rewired = []

    # Take a spare that left under its own name and came back under another
    # with the same master as renamed, since a spare flop may take the name
    # of the register it stands for
    renamed = []
    for name in list(added):
        master = second.instances[name].master
        match = next((old for old in removed if old in spares and first.instances[old].master == master), None)
        if match is not None:
            removed.remove(match)
            added.remove(name)
            renamed.append((match, name))
            old, new = connections(first.instances[match]), connections(second.instances[name])
            pins = sorted(set(old) | set(new))
            rewired.append((match, master, [(pin, old.get(pin, "open"), new.get(pin, "open")) for pin in pins]))
    for name in sorted(set(first.instances) & set(second.instances)):
        before, after = first.instances[name], second.instances[name]
        if before.master != after.master:
            resized.append(name)
            continue
        old, new = connections(before), connections(after)
        pins = sorted(pin for pin in set(old) | set(new) if old.get(pin) != new.get(pin))
        if pins:
            rewired.append((name, after.master, [(pin, old.get(pin, "open"), new.get(pin, "open")) for pin in pins]))

    # List every rewired cell, spares first
    used = [entry for entry in rewired if entry[0] in spares]
    others = [entry for entry in rewired if entry[0] not in spares]
    print(f"gate_count: change '{args.change}' in {args.top}")
    for title, entries in (("spare", used), ("existing", others)):
        for name, master, pins in entries:
            function = spares.get(name, "")
            detail = ", ".join(f"{pin} {old} -> {new}" for pin, old, new in pins)
            print(f"gate_count:   {title} {display(name)} ({master}{', ' + function if function else ''}): {detail}")
    for old, new in renamed:
        print(f"gate_count:   spare {display(old)} now named {display(new)}")
    for name in added:
        print(f"gate_count:   new {display(name)} ({second.instances[name].master})")
    for name in removed:
        print(f"gate_count:   removed {display(name)} ({first.instances[name].master})")
    for name in resized:
        print(f"gate_count:   other master {display(name)} ({first.instances[name].master} -> {second.instances[name].master})")

    # Judge the change: spare gates within the limit, no cell new, removed or swapped
    gates = len(used)
    print(f"gate_count: {gates} spare cells used, {len(others)} existing cells rewired, "
          f"{len(added)} new, {len(removed)} removed, {len(resized)} with another master")
    faults = []
    if gates > args.limit:
        faults.append(f"{gates} spare gates, over {args.limit}")
    if added or removed or resized:
        faults.append(f"{len(added)} cells new, {len(removed)} removed and {len(resized)} swapped, "
                      "where a metal-only change keeps every cell")
    if faults:
        print(f"GATE COUNT FAIL: '{args.change}', {'; '.join(faults)}")
        return 1
    print(f"GATE COUNT PASS: '{args.change}', {gates} spare gates (limit {args.limit}), no cell new, removed or swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
