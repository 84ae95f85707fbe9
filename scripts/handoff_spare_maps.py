# Spare maps against the databases handed off

import hashlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    pairs = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        raise SystemExit("usage: handoff_spare_maps.py MAP=DATABASE ...")
    faults = 0
    for spare_map, database in pairs:
        try:
            with open(spare_map) as file:
                header = file.readline()
            actual = digest(database)
        except OSError as error:
            print(f"spare_maps: {error}")
            faults += 1
            continue
        match = re.search(r"sha256 ([0-9a-f]{16})", header)
        named = match.group(1) if match else "none"
        if named != actual:
            print(f"spare_maps: {spare_map} names database {named}, {database} is {actual}")
            faults += 1
        else:
            print(f"spare_maps: {spare_map} names {database} ({actual})")
    if faults:
        print(f"SPARE MAPS FAIL: {faults} of {len(pairs)} maps do not name the database handed off")
        return 1
    print(f"SPARE MAPS PASS: {len(pairs)} maps name the databases handed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
