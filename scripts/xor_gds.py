# Layer XOR of two GDS files through M1

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def stack_layers(technology):
    """Layer numbers of the routing stack by name, from the technology's LEF/DEF layer map."""
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    numbers = {}
    for name, layer in re.findall(r"'(\w+)\s*:\s*(\d+)/\d+'", text):
        numbers[name] = int(layer)
    return numbers


def layer_names(technology):
    """Names of the layers in the technology's layer properties, by layer and datatype."""
    root = ElementTree.parse(technology).getroot()
    properties = root.findtext("layer-properties_file")
    names = {}
    if not properties:
        return names
    path = os.path.join(os.path.dirname(technology), properties)
    if not os.path.exists(path):
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            text = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            if text:
                names[(int(match.group(1)), int(match.group(2)))] = text
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"XOR FAIL: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"XOR FAIL: {path} has {len(tops)} top cells")
    return layout


def texts(layout, layer):
    flat = db.Texts(layout.top_cell().begin_shapes_rec(layer))
    return {(text.string, text.x, text.y) for text in flat.each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the reference, revision A")
    parser.add_argument("second", help="GDS to compare, revision B")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--top-metal", default="M1", help="the highest layer compared")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()

    # Leave out the vias and metals above the top metal, and compare every other layer
    stack = stack_layers(args.technology)
    if args.top_metal not in stack:
        raise SystemExit(f"XOR FAIL: no layer {args.top_metal} in {args.technology}")
    highest = int(args.top_metal[1:])
    above = {number for name, number in stack.items()
             if (re.fullmatch(r"M(\d+)", name) and int(name[1:]) > highest)
             or (re.fullmatch(r"V(\d+)", name) and int(name[1:]) >= highest)}
    names = layer_names(args.technology)
    print(f"xor_gds: layers above {args.top_metal} left out: {', '.join(str(number) for number in sorted(above))}")

    # Read both files and see that they describe the same top cell
    first = read_layout(args.first)
    second = read_layout(args.second)
    print(f"xor_gds: read {args.first} and {args.second} ({time.time() - started:.0f} s)")
    faults = []
    if first.top_cell().name != second.top_cell().name:
        faults.append(f"top cells differ: {first.top_cell().name} and {second.top_cell().name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        faults.append(f"database units differ: {first.dbu} and {second.dbu}")

    # Pair the layers at or below the top metal, and fail on one that only one file holds
    layers = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in above:
                layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for key, pair in sorted(layers.items()):
        if None in pair:
            holder = args.first if pair[0] is not None else args.second
            faults.append(f"layer {key[0]}/{key[1]} only in {holder}")
    compared = sorted(key for key, pair in layers.items() if None not in pair)
    print(f"xor_gds: {len(compared)} layers compared flat, in tiles of {args.tile:g} um on {args.threads} threads:")
    for key in compared:
        print(f"xor_gds:   {key[0]}/{key[1]} {names.get(key, 'not in the layer properties')}")
    if faults:
        for fault in faults:
            print(f"xor_gds: {fault}")
        print(f"XOR FAIL: {len(faults)} faults before the XOR")
        return 1

    # XOR every layer flat, tile by tile, in one pass over the hierarchy
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = {}
    script = []
    for number, key in enumerate(compared):
        first_index, second_index = layers[key]
        processor.input(f"a{number}", first, first.top_cell().cell_index(), first_index)
        processor.input(f"b{number}", second, second.top_cell().cell_index(), second_index)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    print(f"xor_gds: polygons compared ({time.time() - started:.0f} s)")

    # Report each layer's difference, polygons and texts
    differing = []
    for key in compared:
        region = results[key].merged()
        area = region.area() * first.dbu * first.dbu
        first_index, second_index = layers[key]
        text_difference = len(texts(first, first_index) ^ texts(second, second_index))
        state = "identical" if region.is_empty() and text_difference == 0 else "DIFFERS"
        print(f"xor_gds: {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {area:.6f} um2 in {region.count()} polygons, "
              f"{text_difference} texts differ, {state}")
        if state != "identical":
            box = region.bbox()
            if not region.is_empty():
                print(f"xor_gds:   first difference near ({box.left * first.dbu:.3f}, {box.bottom * first.dbu:.3f}) um")
            differing.append(f"{key[0]}/{key[1]}")

    elapsed = time.time() - started
    if differing:
        print(f"XOR FAIL: {len(differing)} of {len(compared)} layers differ ({', '.join(differing)}), {elapsed:.0f} s")
        return 1
    print(f"XOR PASS: {len(compared)} layers at or below {args.top_metal} identical, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
