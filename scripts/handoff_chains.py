# Scan chains of a netlist hierarchy

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_netlist

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class Level:
    """One module of the hierarchy with its nets joined through assigns."""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        # Index every pin bit by its net
        self.loads = {}
        self.pins = {}
        for instance in module.instances.values():
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if child is not None:
                    names = child.bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise SystemExit(f"chains: FAIL, {len(bits)} bits on {pin} of {handoff_netlist.display(instance.name)}, "
                                     f"which has {len(names)}")
                for name, net in zip(names, bits):
                    self.loads.setdefault(self.find(net), []).append((instance, name))
                    self.pins[(instance.name, name)] = self.find(net)

        self.scan_outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output" and port.startswith("scan_out"):
                for bit in module.bits(port):
                    self.scan_outputs[self.find(bit)] = bit

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[right] = left


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def display_path(frame, name):
    return "/".join([handoff_netlist.display(part) for part in frame] + [handoff_netlist.display(name)])


def scan_loads(levels, modules, top, frame, net):
    """Scan inputs and scan output ports that a net reaches through repeaters,
    into partitions by their scan inputs and out of them by their scan outputs."""
    found = []
    seen = set()
    queue = [(frame, net, 0)]
    while queue:
        frame, net, inversions = queue.pop()
        stack = [modules[top]]
        for name in frame:
            stack.append(modules[stack[-1].instances[name].master])
        level = levels[stack[-1].name]
        net = level.find(net)
        if (frame, net, inversions % 2) in seen:
            continue
        seen.add((frame, net, inversions % 2))

        if net in level.scan_outputs:
            port = level.scan_outputs[net]
            if not frame:
                found.append(("port", frame, port, inversions))
            else:
                parent = levels[stack[-2].name]
                outer = parent.pins.get((frame[-1], port))
                if outer is not None:
                    queue.append((frame[:-1], outer, inversions))

        for instance, pin in level.loads.get(net, []):
            if instance.master in modules:
                if pin.startswith("scan_in"):
                    queue.append((frame + (instance.name,), pin, inversions))
            elif SCAN_FLOP.match(instance.master) and pin == "SI":
                found.append(("flop", frame, instance, inversions))
            elif REPEATER.match(instance.master) and pin == "A":
                output = instance.pins.get("Y")
                if output:
                    step = 1 if INVERTER.match(instance.master) else 0
                    queue.append((frame, output[0], inversions + step))
    return found


def all_scan_flops(modules, top, frame=()):
    module = modules[top]
    for name, instance in module.instances.items():
        if instance.master in modules:
            yield from all_scan_flops(modules, instance.master, frame + (name,))
        elif SCAN_FLOP.match(instance.master) and not handoff_netlist.display(name).startswith("spare_"):
            yield display_path(frame, name)


def trace(modules, top):
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top_module = modules[top]
    flops = set(all_scan_flops(modules, top))
    print(f"chains: {len(flops)} scan flops in the hierarchy of {top}, spare flops aside")

    inputs = [bit for port in top_module.ports if port.startswith("scan_in")
              and top_module.directions.get(port) == "input" for bit in top_module.bits(port)]
    inputs.sort(key=bit_index)
    if not inputs:
        raise SystemExit(f"chains: FAIL, {top} has no scan input")

    chains = []
    placed = {}
    faults = []
    for index, port in enumerate(inputs):
        frame, net, inversions = (), port, 0
        members = []
        end = None
        while len(members) <= len(flops):
            loads = scan_loads(levels, modules, top, frame, net)
            distinct = {(kind, frame_of, item if kind == "port" else item.name, count % 2)
                        for kind, frame_of, item, count in loads}
            if len(distinct) != 1:
                faults.append(f"{port}: {len(distinct)} scan loads after {len(members)} flops")
                break
            kind, frame, item, count = loads[0]
            inversions += count
            if kind == "port":
                end = item
                break
            name = display_path(frame, item.name)
            if name in placed:
                faults.append(f"{name} on chains {placed[name]} and {index}")
                break
            placed[name] = index
            members.append((name, item.master, inversions))
            net = item.pins.get("QN", [None])[0]
            if net is None:
                faults.append(f"{name} has no QN net")
                break
            inversions += 1
        if end is None and not faults:
            faults.append(f"{port} does not reach a scan output")
        partitions = sorted({name.split("/")[0] for name, _, _ in members if "/" in name})
        chains.append({"port": port, "end": end, "members": members, "inversions": inversions,
                       "partitions": partitions})
        print(f"chains: chain {index}, {port} to {end}, {len(members)} flops, {inversions} inversions")

    missed = flops - set(placed)
    if missed:
        faults.append(f"{len(missed)} scan flops on no chain, first {sorted(missed)[0]}")
    return chains, faults


def write(chains, chains_path, order_path, sources):
    names = " ".join(os.path.basename(source) for source in sources)
    note = f"# Generated by scripts/handoff_chains.py from {names}. Do not edit by hand."
    with open(chains_path, "w", newline="") as file:
        file.write(note + "\n")
        table = csv.writer(file)
        table.writerow(["chain", "scan_in", "scan_out", "length", "inversions", "scan_out_polarity", "partition"])
        for index, chain in enumerate(chains):
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            table.writerow([index, chain["port"], chain["end"], len(chain["members"]), chain["inversions"],
                            polarity, " ".join(chain["partitions"]) or "top"])
    with open(order_path, "w", newline="") as file:
        file.write(note + "\n")
        file.write("# Position 1 is next to scan_in. Inversions count from scan_in to the flop's SI pin.\n")
        table = csv.writer(file)
        table.writerow(["chain", "position", "instance", "master", "inversions_before"])
        for index, chain in enumerate(chains):
            for position, (name, master, inversions) in enumerate(chain["members"], start=1):
                table.writerow([index, position, name, master, inversions])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="name of the top module")
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist and those of its partitions")
    parser.add_argument("--chains", required=True, help="CSV of the chains")
    parser.add_argument("--order", required=True, help="CSV of the flops in chain order")
    args = parser.parse_args()

    # Read every level, then trace from each scan input of the top
    modules = {}
    for path in args.netlists:
        found = handoff_netlist.read(path, keep_physical=False)
        for name in found:
            if name in modules:
                raise SystemExit(f"chains: FAIL, module {name} in two netlists")
        modules.update(found)
        print(f"chains: read {path} ({', '.join(found)})")
    if args.top not in modules:
        raise SystemExit(f"chains: FAIL, no module {args.top}")
    chains, faults = trace(modules, args.top)
    if faults:
        for fault in faults:
            print(f"chains: {fault}")
        print(f"CHAINS FAIL: {len(faults)} faults in the chains of {args.top}")
        return 1

    write(chains, args.chains, args.order, args.netlists)
    lengths = sorted({len(chain["members"]) for chain in chains})
    total = sum(len(chain["members"]) for chain in chains)
    print(f"CHAINS PASS: {len(chains)} chains of {', '.join(map(str, lengths))} flops, {total} in all, "
          f"written to {args.chains} and {args.order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
