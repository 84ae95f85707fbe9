# Checksum table of the hand-off views

import os
import sys


def sums(folder):
    path = os.path.join(folder, "SHA256SUMS")
    table = {}
    with open(path) as file:
        for line in file:
            digest, name = line.split(maxsplit=1)
            table[name.strip().lstrip("*")] = digest
    if not table:
        raise SystemExit(f"handoff_table: {path} is empty")
    return table


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: handoff_table.py REVISION_FOLDER ...")
    folders = sys.argv[1:]
    columns = [sums(folder) for folder in folders]
    names = sorted(set().union(*columns))

    # Print a list table for the integration guide, a column per revision
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - File")
    for folder in folders:
        print(f"     - {os.path.basename(os.path.normpath(folder))} (sha256)")
    for name in names:
        print(f"   * - ``{name}``")
        for column in columns:
            print(f"     - ``{column[name]}``" if name in column else "     - not in this revision")
    return 0


if __name__ == "__main__":
    sys.exit(main())
