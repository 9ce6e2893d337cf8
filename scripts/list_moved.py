import argparse
import sys

import odb


def cells(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None:
        print(f"FAIL cannot read {path}")
        sys.exit(1)
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            for inst in db.getChip().getBlock().getInsts()}


def main():
    parser = argparse.ArgumentParser(description="cells of a start database that a later one moved, resized or removed")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start = cells(args.start)
    final = cells(args.final)
    moved = sorted(name for name, (_, location, orient) in start.items()
                   if name in final and (final[name][1], final[name][2]) != (location, orient))
    resized = sorted(name for name, (master, _, _) in start.items() if name in final and final[name][0] != master)
    removed = sorted(name for name in start if name not in final)
    added = len(final.keys() - start.keys())
    print(f"{len(resized)} resized, {len(moved)} moved, {len(removed)} removed, {added} added")
    for name in resized:
        print(f"resized {name} {start[name][0]} -> {final[name][0]}{' (moved)' if name in moved else ''}")
    for name in removed:
        print(f"removed {name}")
    # the [frozen] except list of the sign-off configuration
    print("except = [" + ", ".join(f'"{name}"' for name in moved + removed) + "]")
    return 0


sys.exit(main())
