#!/usr/bin/env python3
# Power breakdown of an instance table

import argparse
import csv
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64"]
KINDS = [f"SRAM {cell}" for cell in SRAMS] + [
    "Flip-flops",
    "Clock gates",
    "Clock buffers, leaf",
    "Clock buffers, other",
    "Hold and delay buffers",
    "Other logic",
    "Partitions, not broken down",
]
UNIT_COLUMNS = [
    ("SRAM", lambda kind: kind.startswith("SRAM ")),
    ("Flops", lambda kind: kind == "Flip-flops"),
    ("Clock gates", lambda kind: kind == "Clock gates"),
    ("Clock buffers", lambda kind: kind.startswith("Clock buffers")),
    ("Hold buffers", lambda kind: kind == "Hold and delay buffers"),
    ("Other", lambda kind: kind in ("Other logic", "Partitions, not broken down")),
]
TOP_LEVEL = "(top level)"


def fail(message):
    sys.exit(f"power_table: {message}")


def read_table(path):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power value is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: the total is not the sum of its parts")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def parse_pairs(text, option):
    pairs = {}
    for item in filter(None, (part.strip() for part in text.split(","))):
        name, equals, value = item.partition("=")
        if not equals or not name or not value:
            fail(f"{option} takes NAME=VALUE pairs, got '{item}'")
        pairs[name] = value
    return pairs


def kind_of(instance, cell, partitions):
    leaf = instance.rsplit(".", 1)[-1]
    if cell in SRAMS:
        return f"SRAM {cell}"
    if cell in partitions or "_ASAP7_" not in cell:
        return "Partitions, not broken down"
    if re.match(r"(DFF|SDF)", cell):
        return "Flip-flops"
    if cell.startswith("ICG"):
        return "Clock gates"
    if leaf.startswith("clkbuf_leaf_"):
        return "Clock buffers, leaf"
    if leaf.startswith("clkbuf_") or ".u_clock_mux." in f".{instance}":
        return "Clock buffers, other"
    if re.match(r"hold\d+$", leaf) or re.match(r"HB\d", cell):
        return "Hold and delay buffers"
    return "Other logic"


def unit_of(instance, partition, depth, fold):
    if partition:
        unit = partition
    else:
        parts = instance.split(".")[:-1][:depth]
        unit = ".".join(parts) if parts else TOP_LEVEL
    return re.sub(r"\[\d+\]", "[*]", unit) if fold else unit


def mw(value):
    return f"{value:.3f}"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        first, *rest = cells
        lines += [f"   * - {first}"] + [f"     - {cell}" for cell in rest]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Break an instance power table down by kind and unit.")
    parser.add_argument("table", help="instance table (TSV) of one level")
    parser.add_argument("--macro-mw", default="",
                        help="IR allowance per macro, e.g. fakeram_256x64=3.0,fakeregfile_128x64=2.0")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=TABLE",
                        help="count every instance of CELL with the rows of its own table")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit (default 2)")
    parser.add_argument("--fold", action="store_true", help="add up units that differ only in a generate index")
    parser.add_argument("--title", default="", help="caption prefix of the tables")
    parser.add_argument("--csv", help="also write the breakdown as CSV")
    args = parser.parse_args()

    allowance = {}
    for cell, value in parse_pairs(args.macro_mw, "--macro-mw").items():
        if cell not in SRAMS:
            fail(f"--macro-mw names {cell}, which is not one of {', '.join(SRAMS)}")
        try:
            allowance[cell] = float(value)
        except ValueError:
            fail(f"--macro-mw gives {cell} the value '{value}'")
    partition_tables = {}
    for item in args.partition:
        partition_tables.update(parse_pairs(item, "--partition"))

    # expand partitions
    partition_rows = {cell: read_table(path) for cell, path in partition_tables.items()}
    rows = []
    for instance, cell, *power in read_table(args.table):
        if cell in partition_rows:
            if power[3] != 0.0:
                fail(f"{instance} ({cell}) draws {power[3]} W of its own, which its table would replace")
            rows += [(f"{instance}.{inner[0]}", inner[1], instance, *inner[2:]) for inner in partition_rows[cell]]
        else:
            rows.append((instance, cell, "", *power))

    # sum by kind and unit
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]))
    left_out = 0
    for instance, cell, partition, *power in rows:
        if re.match(r"(FILLER|TAPCELL|DECAP)", cell) and power[3] == 0.0:
            left_out += 1
            continue
        kind = kind_of(instance, cell, partition_tables)
        unit = unit_of(instance, partition, args.depth, args.fold)
        for entry in (by_kind[kind], by_unit[unit][kind]):
            entry[0] += 1
            for index, value in enumerate(power, start=1):
                entry[index] += value * 1e3
    own_draw = sum(entry[4] for entry in by_kind.values())
    macros = {cell: by_kind[f"SRAM {cell}"][0] for cell in SRAMS if f"SRAM {cell}" in by_kind}
    allowance_mw = sum(allowance.get(cell, 0.0) * count for cell, count in macros.items())
    title = f"{args.title}: " if args.title else ""
    csv_rows = []

    # kind table
    table = []
    for kind in KINDS:
        if kind in by_kind:
            count, internal, switching, leakage, total = by_kind[kind]
            share = f"{100 * total / own_draw:.1f} %" if own_draw else "-"
            table.append([kind, str(count), mw(internal), mw(switching), mw(leakage), mw(total), share])
            csv_rows.append(["kind", kind, kind, count, internal, switching, leakage, total])
    table.append(["Own draw (Liberty)", str(sum(entry[0] for entry in by_kind.values())), "", "", "", mw(own_draw), ""])
    csv_rows.append(["total", "Own draw (Liberty)", "", "", "", "", "", own_draw])
    if allowance:
        counted = " + ".join(f"{macros.get(cell, 0)} x {allowance[cell]:.1f}" for cell in SRAMS if cell in allowance)
        table.append([f"IR allowance ({counted} mW)", "", "", "", "", mw(allowance_mw), ""])
        table.append(["Total with allowance", "", "", "", "", mw(own_draw + allowance_mw), ""])
        csv_rows.append(["total", "IR allowance", "", "", "", "", "", allowance_mw])
        csv_rows.append(["total", "Total with allowance", "", "", "", "", "", own_draw + allowance_mw])
    lines = list_table(f"{title}power by kind (mW)",
                       ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], table)

    # macro table
    table = []
    for cell, count in macros.items():
        _, internal, switching, leakage, total = by_kind[f"SRAM {cell}"]
        extra = allowance.get(cell, 0.0) * count
        table.append([cell, str(count), mw(internal), mw(switching), mw(leakage), mw(total), mw(extra), mw(total + extra)])
    if table:
        lines += list_table(f"{title}SRAM macros (mW)",
                            ["Macro", "Count", "Internal (clock pins)", "Switching (outputs)", "Leakage",
                             "Liberty", "Allowance", "With allowance"], table)

    # unit table
    table = []
    for unit in sorted(by_unit, key=lambda unit: (-sum(entry[4] for entry in by_unit[unit].values()), unit)):
        kinds = by_unit[unit]
        sums = [sum(entry[4] for kind, entry in kinds.items() if test(kind)) for _, test in UNIT_COLUMNS]
        table.append([unit] + [mw(value) for value in sums] + [mw(sum(sums))])
        for kind, entry in sorted(kinds.items()):
            csv_rows.append(["unit", unit, kind, *entry])
    lines += list_table(f"{title}power by unit (mW)", ["Unit"] + [name for name, _ in UNIT_COLUMNS] + ["Total"], table)

    lines.append(f"{len(rows)} instances read, {left_out} fill, tap and decap cells without power left out.")
    if partition_tables:
        lines.append("Each partition instance counts with the rows of its own table.")
    unexpanded = by_kind.get("Partitions, not broken down")
    if unexpanded:
        lines.append(f"{unexpanded[0]} partition instances count with {mw(unexpanded[4])} mW here, "
                     "since their power stands in their own tables (see --partition).")
    print("\n".join(lines))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["table", "name", "kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for row in csv_rows:
                writer.writerow([f"{value:.6f}" if isinstance(value, float) else value for value in row])


if __name__ == "__main__":
    main()
