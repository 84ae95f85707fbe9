# A copy of a finished DEF with the via onto M2 taken off one spare output
# pin's own net, for the self-test of the layout checks' spare pins item

import argparse
import re
import sys

# A spare output's own net, in SPECIALNETS or NETS, up to its closing ';'
NET = re.compile(r"\n(\s*- (spare_\d+_[a-z_]+_(?:Y|QN)) (?:\( \S+ \S+ \) )?\+ USE SIGNAL)(.*?);", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="finished DEF")
    parser.add_argument("--out", required=True, help="faulty copy to write")
    args = parser.parse_args()
    with open(args.source) as file:
        text = file.read()

    # Split the first such net's wiring into its paths and drop the path
    # that holds the VIA12, keeping the M2 stub
    for match in NET.finditer(text):
        head, name, wiring = match.group(1), match.group(2), match.group(3)
        parts = re.split(r"(\+ ROUTED |NEW )", wiring)
        paths = [parts[i + 1] for i in range(1, len(parts) - 1, 2)]
        kept = [path for path in paths if "VIA12" not in path]
        if not paths or len(kept) == len(paths) or not kept:
            continue
        body = parts[0] + "+ ROUTED " + "NEW ".join(kept)
        text = text[:match.start()] + "\n" + head + body.rstrip() + " ;" + text[match.end():]
        with open(args.out, "w") as file:
            file.write(text)
        print(f"spare_pins_bad_copy: {args.out}, {args.source} without the via of {name}")
        return
    sys.exit(f"spare_pins_bad_copy: no spare output net with a via and a stub in {args.source}")


if __name__ == "__main__":
    main()
