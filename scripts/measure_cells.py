# Cell mix and utilization

import argparse
import json
import os
import re
import sys

import odb

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_TYPES = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill"}
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


parser = argparse.ArgumentParser(description="Threshold voltage mix and utilization of a placed database")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True, help="folder for cells.json")
args = parser.parse_args()

result_path = os.path.join(args.out, "cells.json")
if os.path.exists(result_path):
    os.remove(result_path)

print(f"reading {args.odb}", flush=True)
block = read_block(args.odb)
micron = block.getDbUnitsPerMicron()

# Sort instances into logic, physical-only cells and macros
print(f"sorting {len(block.getInsts())} instances", flush=True)
flavors = {name: {"count": 0, "area": 0.0} for name in FLAVORS.values()}
physical = {name: {"count": 0, "area": 0.0} for name in ("taps", "fill", "decap")}
macros = {"count": 0, "area": 0.0}
unknown = {}
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / micron**2
    kind = master.getType()
    if master.isBlock():
        macros["count"] += 1
        macros["area"] += area
    elif kind in PHYSICAL_TYPES:
        group = "decap" if master.getName().startswith("DECAP") else PHYSICAL_TYPES[kind]
        physical[group]["count"] += 1
        physical[group]["area"] += area
    else:
        flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        if kind not in LOGIC_TYPES or flavor is None or flavor.group(1) not in FLAVORS:
            unknown[master.getName()] = unknown.get(master.getName(), 0) + 1
            continue
        flavors[FLAVORS[flavor.group(1)]]["count"] += 1
        flavors[FLAVORS[flavor.group(1)]]["area"] += area
        if not inst.isPlaced():
            unplaced += 1

# Refuse what cannot be measured
cell_count = sum(entry["count"] for entry in flavors.values())
cell_area = sum(entry["area"] for entry in flavors.values())
if unknown:
    names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:8])
    fail(f"{sum(unknown.values())} instances of {len(unknown)} masters have no known threshold voltage flavour: {names}")
if cell_count == 0:
    fail(f"{args.odb} holds no standard cells")
if unplaced:
    fail(f"{unplaced} of {cell_count} standard cells in {args.odb} are not placed")

core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron**2
if core_area <= 0:
    fail(f"{args.odb} has no core area")

# Report the flavour mix
print()
print(f"{'flavour':<10} {'cells':>8} {'% cells':>8} {'area um2':>11} {'% area':>7}")
for name, entry in flavors.items():
    entry["count_pct"] = share(entry["count"], cell_count)
    entry["area_pct"] = share(entry["area"], cell_area)
    print(f"{name:<10} {entry['count']:>8} {entry['count_pct']:>8.1f} {entry['area']:>11.1f} {entry['area_pct']:>7.1f}")
print(f"{'total':<10} {cell_count:>8} {100.0:>8.1f} {cell_area:>11.1f} {100.0:>7.1f}")

# Report the utilization
used = cell_area + physical["taps"]["area"] + macros["area"]
utilization = share(used, core_area)
print()
print(f"{'area':<26} {'count':>8} {'um2':>11}")
rows = [
    ("standard cells", cell_count, cell_area),
    ("taps", physical["taps"]["count"], physical["taps"]["area"]),
    ("macros", macros["count"], macros["area"]),
    ("fill, not counted", physical["fill"]["count"], physical["fill"]["area"]),
    ("decap, not counted", physical["decap"]["count"], physical["decap"]["area"]),
    ("core", "", core_area),
]
for label, count, area in rows:
    print(f"{label:<26} {count:>8} {area:>11.1f}")
print(f"utilization (cells + taps + macros) / core: {utilization:.2f}%")

# Write the figures
os.makedirs(args.out, exist_ok=True)
with open(result_path, "w") as handle:
    json.dump({
        "database": os.path.abspath(args.odb),
        "unit": "um2",
        "flavors": flavors,
        "standard_cells": {"count": cell_count, "area": cell_area},
        "physical_only": physical,
        "macros": macros,
        "core_area": core_area,
        "utilization_pct": utilization,
    }, handle, indent=2)
    handle.write("\n")
print(f"\nwrote {result_path}", flush=True)
