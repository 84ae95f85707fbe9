# A copy of a finished DEF with the via onto M2 taken off one spare output
# pin's own net, for the self-test of the layout checks' spare pins item

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="finished DEF")
    parser.add_argument("--out", required=True, help="faulty copy to write")
    args = parser.parse_args()
    with open(args.source) as file:
        text = file.read()

    # The first spare output net in SPECIALNETS: its wiring starts with the
    # via on the pin, followed by the M2 stub. Keep the stub, drop the via.
    pattern = re.compile(r"(\n\s*- (spare_\d+_[a-z_]+_(?:Y|QN)) \+ USE SIGNAL\n\s*\+ ROUTED )M1 0 \( -?\d+ -?\d+ \) VIA12\n\s*NEW (M2 )")
    match = pattern.search(text)
    if not match:
        sys.exit(f"spare_pins_bad_copy: no spare output net with a via in {args.source}")
    text = text[:match.start()] + match.group(1) + match.group(3) + text[match.end():]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"spare_pins_bad_copy: {args.out}, {args.source} without the via of {match.group(2)}")


if __name__ == "__main__":
    main()
