#!/usr/bin/env python3
# Cell models for the other threshold flavours

import re
import sys

FLAVOURS = ("L", "SL")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: flavour_cells.py OUTPUT KIT_MODEL...")
    output = sys.argv[1]
    cells = 0
    lines = []

    # Wrap every RVT model once per flavour, since the kit ships models of
    # the RVT cells only and the flavours differ in timing alone
    for path in sys.argv[2:]:
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S):
            base, ports, body = match.group(1), match.group(2), match.group(3)
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            declarations = re.findall(r"^\s*((?:input|output|inout)\s+[^;]+);", body, re.M)
            for flavour in FLAVOURS:
                if not ports:
                    lines.append(f"module {base}_ASAP7_75t_{flavour};")
                    lines.append("endmodule")
                    lines.append("")
                    continue
                lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                for declaration in declarations:
                    lines.append(f"  {declaration};")
                lines.append(f"  {base}_ASAP7_75t_R rvt_cell ({', '.join(ports)});")
                lines.append("endmodule")
                lines.append("")
            cells += 1

    if cells == 0:
        sys.exit("flavour_cells: no RVT cell models found")
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n".join(lines))
    print(f"flavour_cells: {cells} cells wrapped in {len(FLAVOURS)} flavours into {output}")


if __name__ == "__main__":
    main()
