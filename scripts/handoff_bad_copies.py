# Faulty copies of a GDS file or a netlist for the self-tests

import argparse
import os
import re
import shutil
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xor_gds import stack_layers

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|VIA)")


def site_width(lef):
    with open(lef) as file:
        match = re.search(r"^\s*SITE\s+\S+.*?SIZE\s+(\S+)\s+BY", file.read(), re.S | re.M)
    if not match:
        raise SystemExit(f"bad_copies: no SITE in {lef}")
    return float(match.group(1))


def gds_copies(source, folder, lef, technology):
    os.makedirs(folder, exist_ok=True)
    shutil.copyfile(source, os.path.join(folder, "same.gds"))
    print(f"bad_copies: {folder}/same.gds, a byte copy of {source}")

    # Move the first logic cell of the top cell by one site
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    instances = sorted((inst for inst in top.each_inst() if not PHYSICAL.match(inst.cell.name)
                        and "_ASAP7_" in inst.cell.name),
                       key=lambda inst: (inst.cell.name, inst.trans.disp.x, inst.trans.disp.y))
    if not instances:
        raise SystemExit(f"bad_copies: no logic cell in the top cell of {source}")
    instance = instances[0]
    step = int(round(site_width(lef) / layout.dbu))
    before = instance.trans.disp
    instance.transform(db.Trans(step, 0))
    layout.write(os.path.join(folder, "moved.gds"))
    print(f"bad_copies: {folder}/moved.gds, {instance.cell.name} at ({before.x * layout.dbu:.3f}, "
          f"{before.y * layout.dbu:.3f}) um moved by one site ({step * layout.dbu:.3f} um)")

    # Make one M1 shape of the top cell 8 nm taller
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    metal = layout.find_layer(stack_layers(technology)["M1"], 0)
    shapes = []
    if metal is not None:
        shapes = sorted((shape for shape in top.shapes(metal).each() if shape.is_box() or shape.is_polygon()
                         or shape.is_path()), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        raise SystemExit(f"bad_copies: no M1 shape in the top cell of {source}")
    shape = shapes[0]
    box = shape.bbox()
    shape.polygon = db.Polygon(box.enlarged(0, 16))
    layout.write(os.path.join(folder, "m1.gds"))
    print(f"bad_copies: {folder}/m1.gds, the M1 shape at ({box.left * layout.dbu:.3f}, "
          f"{box.bottom * layout.dbu:.3f}) um made 8 nm taller")


def netlist_copies(source, folder, spare_map):
    os.makedirs(folder, exist_ok=True)
    with open(source) as file:
        text = file.read()
    shutil.copyfile(source, os.path.join(folder, "same.v"))
    print(f"bad_copies: {folder}/same.v, a byte copy of {source}")
    spares = []
    with open(spare_map) as file:
        for line in file:
            fields = line.strip().split(",")
            if len(fields) > 3 and fields[0].isdigit() and fields[1] != "tie":
                spares.append(fields[2])
    if len(spares) < 31:
        raise SystemExit(f"bad_copies: {spare_map} lists {len(spares)} spare cells, the test needs 31")

    # Rewire spare cells: their first input onto a net of its own
    def rewire(text, names):
        for name in names:
            pattern = re.compile(r"(\s%s\s*\(\s*\.\w+\()([^)]*)\)" % re.escape(name))
            text, count = pattern.subn(lambda match: f"{match.group(1)}selftest_{name})", text, count=1)
            if count != 1:
                raise SystemExit(f"bad_copies: no spare {name} in {source}")
        return text

    module_end = text.rindex("endmodule")
    one = rewire(text, spares[:1])
    with open(os.path.join(folder, "one_spare.v"), "w") as file:
        file.write(one)
    print(f"bad_copies: {folder}/one_spare.v, spare {spares[0]} rewired")
    many = rewire(text, spares[:31])
    with open(os.path.join(folder, "many_spares.v"), "w") as file:
        file.write(many)
    print(f"bad_copies: {folder}/many_spares.v, 31 spare cells rewired")
    added = text[:module_end] + " INVx1_ASAP7_75t_R selftest_added (.A(selftest_input));\n" + text[module_end:]
    with open(os.path.join(folder, "added.v"), "w") as file:
        file.write(added)
    print(f"bad_copies: {folder}/added.v, one inverter added")

    # Cut one scan chain at the first SI pin that a chain net drives
    match = re.search(r"\.SI\(((?!spare_)[^)]*)\)", text)
    if not match:
        raise SystemExit(f"bad_copies: no SI pin in {source}")
    cut = text[:match.start(1)] + "selftest_open" + text[match.end(1):]
    with open(os.path.join(folder, "cut_chain.v"), "w") as file:
        file.write(cut)
    print(f"bad_copies: {folder}/cut_chain.v, the SI pin on {match.group(1)} left open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["gds", "netlist"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--lef", help="a cell LEF with the row site, for gds")
    parser.add_argument("--technology", help="the platform's KLayout technology (.lyt), for gds")
    parser.add_argument("--spare-map", help="the level's spare map, for netlist")
    args = parser.parse_args()
    if args.kind == "gds":
        if not args.lef or not args.technology:
            raise SystemExit("bad_copies: gds needs --lef and --technology")
        gds_copies(args.source, args.out, args.lef, args.technology)
    else:
        if not args.spare_map:
            raise SystemExit("bad_copies: netlist needs --spare-map")
        netlist_copies(args.source, args.out, args.spare_map)
    return 0


if __name__ == "__main__":
    sys.exit(main())
