# Router markers of a test window, and where its end-of-line keep-outs sit
import argparse
import collections
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="routed window")
parser.add_argument("--drc", required=True, help="marker report of detailed_route -output_drc")
parser.add_argument("--type", default="Lef58EolKeepOut")
parser.add_argument("--layer", default="M2")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# read the marker report
pattern = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
text = open(args.drc).read()
markers = []
for match in pattern.finditer(text):
    kind, sources, x0, y0, x1, y1, layer = match.groups()
    box = [int(round(float(value) * dbu)) for value in (x0, y0, x1, y1)]
    markers.append((kind.strip(), sources.split(), box, layer))
if text.count("violation type:") != len(markers):
    raise SystemExit(f"markers: read {len(markers)} of {text.count('violation type:')} markers")

print(f"markers: {len(markers)}")
for (kind, layer), count in sorted(collections.Counter((m[0], m[3]) for m in markers).items(), key=lambda item: -item[1]):
    print(f"  {kind:24} {layer:4} {count}")


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0)


def nearest_pin(net_name, box):
    net = block.findNet(net_name)
    best = None
    for iterm in net.getITerms() if net else []:
        pin = iterm.getBBox()
        distance = gap((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()), box)
        if best is None or distance < best[0]:
            best = (distance, iterm)
    return best[1] if best and best[0] <= 60 else None


def master_name(inst):
    return inst.getMaster().getName().replace("_ASAP7_75t_L", "")


# pair each conflict with the nearest pin of each of its nets
# The router gives each tip-to-tip conflict as a box and its two long edges, so
# only markers with height count as conflicts.
conflicts = collections.Counter()
same_cell = collections.Counter()
for kind, sources, box, layer in markers:
    if kind != args.type or layer != args.layer or box[1] == box[3]:
        continue
    pins = [nearest_pin(source[4:], box) for source in sources if source.startswith("net:")]
    pins = [pin for pin in pins if pin is not None]
    if len(pins) != 2:
        conflicts["other (V2 or wire only)"] += 1
    elif pins[0].getInst() == pins[1].getInst():
        conflicts["within one cell"] += 1
        same_cell[master_name(pins[0].getInst())] += 1
    else:
        conflicts["between two cells"] += 1

print(f"\n{args.type} on {args.layer}: {sum(conflicts.values())} conflicts")
for label, count in conflicts.most_common():
    print(f"  {label:24} {count}")

instances = collections.Counter(master_name(inst) for inst in block.getInsts())
print("conflicts within one cell, per instance of the master")
for master, count in same_cell.most_common(12):
    print(f"  {master:16} {count:4} / {instances[master]:5} = {count / instances[master]:.2f}")
