"""Routed nets that an ECO made longer.

Compares each signal net's routed wire length in the final database with the
same net's in the start database, and lists the nets that grew by more than
--ratio times and --grow um. Exits 1 when any net did, 2 when a database can't
be read or holds no routed wire.

    openroad -exit -no_init -no_splash -python scripts/wire_growth.py \
        --start START.odb --final FINAL.odb [--list GROWN.txt]
"""

import argparse
import sys

import odb


def wire_lengths(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"wire_growth: can't read {path}")
    block = db.getChip().getBlock()
    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            lengths[net.getName()] = wire.getLength() / 1000.0
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--ratio", type=float, default=1.5)
    parser.add_argument("--grow", type=float, default=20.0, help="um")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--list", help="file to write the names of the nets over the bounds into")
    args = parser.parse_args()

    start = wire_lengths(args.start)
    final = wire_lengths(args.final)
    if not start or not final:
        print("wire_growth: a database holds no routed wire")
        sys.exit(2)
    common = [name for name in final if name in start]
    changed = [name for name in common if abs(final[name] - start[name]) > 0.001]
    grown = sorted(common, key=lambda name: final[name] - start[name], reverse=True)
    over = [name for name in grown
            if final[name] > args.ratio * start[name] and final[name] - start[name] > args.grow]
    print(f"wire_growth: {len(final)} routed nets, {len(common)} also in the start, "
          f"{len(changed)} with another length, {len(final) - len(common)} new")
    print(f"wire_growth: {sum(final[n] for n in common) - sum(start[n] for n in common):+.1f} um "
          f"on the nets in both")
    for name in grown[:args.top]:
        print(f"wire_growth: {name} {final[name]:.1f} um, was {start[name]:.1f} um")
    print(f"wire_growth: {len(over)} nets over {args.ratio} times and {args.grow} um longer")
    if args.list:
        with open(args.list, "w") as handle:
            handle.writelines(f"{name}\n" for name in over)
    sys.exit(1 if over else 0)


main()
